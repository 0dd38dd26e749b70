  // SETUP

  task automatic setup_chain(int x0, int y0, int x1, int y1);
    start_up();
    reg_write(1, REG_CONFIG, 32'h1);
    reg_expect(0, REG_CONFIG, 32'h0);
    set_origins(x0, y0, x1, y1);
  endtask

  // Every view keeps its bins in order, and the next view joins the mix when one runs out.
  task automatic mixed_rays(int first_slot, int views, int width);
    int          active[$];
    int          next_bin[$];
    int          pick, added;
    view_entry_t e;
    added = 0;
    while (added < views || active.size() > 0) begin
      while (active.size() < width && added < views) begin
        active.push_back(first_slot + added);
        next_bin.push_back(0);
        added++;
      end
      pick = int'(host.rng.range(0, active.size() - 1));
      e = host.model.entries[host.model.slot_entry(active[pick])];
      host.push_ray(active[pick], e.cfg.first + next_bin[pick], RAY_TRACK);
      next_bin[pick]++;
      if (next_bin[pick] == e.cfg.count) begin
        active.delete(pick);
        next_bin.delete(pick);
      end
    end
  endtask

  // Sloped views whose bins run from beyond one edge of the pair to beyond the other. Coordinates
  // are relative to u_north's tile, and along is the axis on which the two tiles lie side by side.
  task automatic sloped_views(int first_entry, int views, int bin_count, bit along, int first_base);
    longint slope, pitch, scale, middle;
    bit     axis;
    for (int s = 0; s < views; s++) begin
      axis = s[0];
      slope = host.rng.range(-900, 900);
      pitch = host.rng.range(1024, 1137);
      if (host.rng.chance(50)) pitch = -pitch;
      scale = longint'($floor(16384.0 * $sqrt(1.0 + (real'(slope) / 1024.0) ** 2) + 0.5));
      if (axis == along) begin
        // the rays cross both tiles; bin centre at the seam, about mid-tile across
        middle = 1024 * host.rng.range(24, 40) - 64 * slope;
      end else begin
        // the rays run beside the seam, centred within 16 voxels of it
        middle = 1024 * host.rng.range(48, 80) - 32 * slope;
      end
      write_view(first_entry + s, host.chain_view(middle - (bin_count / 2) * pitch, axis, pitch, slope, scale,
                                                  int'(host.rng.range(0, 1900)), bin_count,
                                                  first_base + bin_count * s));
    end
  endtask

  // Counts the rays of the given slots that hit neither engine, u_north alone, u_south alone and both.
  task automatic hit_classes(int first_slot, int views, output int classes[4]);
    view_entry_t e;
    int          k;
    classes = '{0, 0, 0, 0};
    for (int s = first_slot; s < first_slot + views; s++) begin
      e = host.model.entries[host.model.slot_entry(s)];
      for (int b = 0; b < e.cfg.count; b++) begin
        k = 2 * int'(host.south.is_hit(s, e.cfg.first + b)) + int'(host.north.is_hit(s, e.cfg.first + b));
        classes[k]++;
      end
    end
  endtask

  // CHAIN

  // Tiles side by side in x. The first subset is the budget workload of one engine as seen by
  // u_south: 2,048 rays at half-voxel offsets, all hits there. Its x-dominant views cross both
  // tiles; its y-dominant views lie over u_south's columns, and their first bin (x = 63.5 for
  // u_north) also hits u_north's last column. The second subset mixes sloped views whose rays
  // hit one tile, both or neither, and ends with five rays of one view that hit both, so that
  // the marker reaches u_north while their group is still open.
  task automatic run_chain();
    int classes[4];
    int count;
    setup_chain(192, 320, 256, 320);
    for (int s = 0; s < 32; s++)
      write_view(s, host.chain_view(s[0] ? 64 * 1024 - 512 : -512, s[0], 1024, 0, 16384, 13 * s,
                                    (s < 31) ? 65 : 33, 65 * s));
    sloped_views(32, 12, 120, 1'b0, 0);
    write_view(44, host.chain_view(20 * 1024 + 300, 1'b0, 1024, 0, 16384, 2000, 5, 1440));
    set_subset(0, 32);
    load_tiles(0, 65535, 0, 65535);
    set_exponents(2, 3);

    host.first_res_cycle = -1;
    for (int s = 0; s < 32; s++) host.push_view_rays(s, RAY_TRACK);
    host.check(host.north_hits == 16 * 65 + 16 && host.south_hits == 2048,
               $sformatf("chain: the first subset gives %0d and %0d hits", host.north_hits, host.south_hits));
    host.push_marker(1, host.tail_residuals);
    host.push_unload_tile(0, 0);
    host.push_unload_tile(1, 0);
    drain("first subset");
    wait_south_idle("first subset");
    check_cycles("subset_cycles", "head_subset_cycles");
    check_counters(1, 2048);
    reg_expect(0, REG_SUBSET, 32'h0000_2020);
    reg_expect(1, REG_SUBSET, 32'h0000_2020);
    check_errors("first subset");

    set_subset(32, 13);
    hit_classes(0, 13, classes);
    $display("second subset: %0d rays hit neither engine, %0d u_north alone, %0d u_south alone, %0d both",
             classes[0], classes[1], classes[2], classes[3]);
    host.check(classes[0] > 0 && classes[1] > 0 && classes[2] > 0 && classes[3] > 0,
               "chain: the second subset lacks a class of rays");
    host.first_res_cycle = -1;
    mixed_rays(0, 12, 3);
    host.push_view_rays(12, RAY_TRACK);
    count = host.tail_residuals;
    host.push_marker(2, count);
    host.push_unload_tile(0, 1);
    host.push_unload_tile(1, 1);
    drain("second subset");
    wait_south_idle("second subset");
    check_counters(2, count);
    reg_expect(0, REG_SUBSET, 32'h0000_0D2D);
    reg_expect(1, REG_SUBSET, 32'h0000_0D2D);
    check_errors("chain");
  endtask

  // CHAIN STRESS

  task automatic ring_expect_pass(bit [7:0] bytes[$], bit [7:0] expected[$], string what);
    ring_packet packet;
    stray_check(0);
    ring_send(bytes);
    ring_wait(packet, 40);
    if (packet == null) begin
      host.fail({what, ": packet did not leave the chain"});
      return;
    end
    if (packet.bytes != expected) host.fail({what, ": packet left the chain changed"});
    ring_quiet_check(40, what);
  endtask

  // Tiles one above the other. Register traffic for each engine and for beyond the tail, a
  // subset with words for busy engines, words past the tail and a bin outside its view, then a
  // clean subset, both under backpressure at ray_out and with residual words arriving at res_in.
  task automatic run_chainstress();
    bit [7:0]  bytes[$], passed[$];
    bit [31:0] value;
    int        classes[4];
    int        count, index;
    view_entry_t e;
    setup_chain(64, 128, 64, 192);

    for (int hop = 0; hop < 2; hop++) begin
      reg_expect(hop, REG_ID, ID_VALUE);
      reg_expect(hop, REG_TIMEOUT, TIMEOUT_RESET);
      reg_expect(hop, REG_ORIGIN, (hop == 0) ? 32'h0080_0040 : 32'h00C0_0040);
    end
    reg_expect(1, REG_CONFIG, 32'h1);
    ring_bytes(bytes, ring_header(0, 1, 2), REG_ID, 32'h0, 0);
    passed = bytes;
    passed[0] = ring_header(0, 1, 0);
    ring_expect_pass(bytes, passed, "read with hop count 2");
    ring_bytes(bytes, ring_header(0, 0, 4), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    passed = bytes;
    passed[0] = ring_header(0, 0, 2);
    ring_expect_pass(bytes, passed, "write with hop count 4");
    ring_bytes(bytes, ring_header(1, 1, 0), REG_ORIGIN, 32'h0, 0);
    ring_expect_pass(bytes, bytes, "broadcast read");
    ring_bytes(bytes, ring_header(0, 2, 1), REG_ORIGIN, 32'h1234_5678, 1);
    ring_expect_pass(bytes, bytes, "answer");
    reg_expect(0, REG_ORIGIN, 32'h0080_0040);
    reg_expect(1, REG_ORIGIN, 32'h00C0_0040);

    sloped_views(0, 8, 40, 1'b1, 0);
    set_subset(0, 8);
    load_tiles(0, 65535, 20000, 65535);
    set_exponents(4, 1);
    host.out_ready_percent = 35;
    host.res_noise = 1;

    // A bin just past view 3 misses u_north, so u_south has left IDLE before the words behind it.
    e = host.model.entries[3];
    host.push_ray(3, e.cfg.first + e.cfg.count, RAY_TRACK);
    host.push_load(0, 1'b0, 9, host.rng.next());
    host.push_unload(0, 1'b0, 9);
    host.push_unload(1, 1'b1, 300);
    host.push_load(2, 1'b0, 4, host.rng.next());
    host.push_unload(2, 1'b0, 4);
    host.push_unload(7, 1'b1, 5);
    host.push_unload(30, 1'b0, 6);
    host.push_unload(31, 1'b1, 7);
    host.check(host.north_errors == 4'b1000 && host.expected_errors == 4'b1110,
               "chainstress: the error cases were not all set up");
    hit_classes(0, 8, classes);
    $display("stress subset: %0d rays hit neither engine, %0d u_north alone, %0d u_south alone, %0d both",
             classes[0], classes[1], classes[2], classes[3]);
    host.check(classes[1] > 0 && classes[2] > 0 && classes[3] > 0, "chainstress: a class of rays is missing");
    mixed_rays(0, 8, 4);
    // Simulators differ in the order in which they evaluate operands, so each draw is a statement.
    for (int k = 0; k < 40; k++) begin
      index = 40 * int'(host.rng.range(0, 7));
      index += int'(host.rng.range(0, 39));
      host.push_foreign_res(index, host.rng.range(-(1 << 30), 1 << 30), 1);
    end
    count = host.tail_residuals;
    host.push_marker(30, count);
    host.push_unload_tile(0, 0);
    host.push_unload_tile(1, 0);
    drain("stress subset");
    wait_south_idle("stress subset");
    check_counters(30, count);
    check_errors("stress subset");
    clear_errors(0);
    clear_errors(1);
    check_errors("after clearing");

    // a clean subset on the same views
    set_subset(0, 8);
    mixed_rays(0, 8, 2);
    count = host.tail_residuals;
    host.push_marker(31, count);
    host.push_unload_tile(1, 1);
    host.push_unload_tile(0, 1);
    drain("second stress subset");
    wait_south_idle("second stress subset");
    check_counters(31, count);
    reg_expect(0, REG_SUBSET, 32'h0000_0808);
    reg_expect(1, REG_SUBSET, 32'h0000_0808);
    check_errors("chainstress");
  endtask

  // HELPERS OF THE WIDER RUNS

  task automatic load_saved_tiles();
    host.push_saved_tile(0);
    host.push_saved_tile(1);
    drain("tile loads");
  endtask

  task automatic random_tiles(int zero_percent, int denom_low, int denom_high);
    for (int hop = 0; hop < 2; hop++) begin
      host.random_image(0, 65535);
      host.random_denoms(zero_percent, denom_low, denom_high);
      host.save_tile(hop);
    end
    load_saved_tiles();
  endtask

  task automatic unload_both(bit with_denoms);
    host.push_unload_tile(0, with_denoms);
    host.push_unload_tile(1, with_denoms);
    drain("unloads");
  endtask

  task automatic push_wide_view(int slot, int spread);
    view_entry_t e;
    e = host.model.entries[host.model.slot_entry(slot)];
    for (int b = 0; b < e.cfg.count; b++) host.push_word(host.make_wide_ray(slot, e.cfg.first + b, spread));
  endtask

  // As mixed_rays, with residuals far from zero.
  task automatic mixed_wide_rays(int first_slot, int views, int width, int spread);
    int          active[$];
    int          next_bin[$];
    int          pick, added;
    view_entry_t e;
    added = 0;
    while (added < views || active.size() > 0) begin
      while (active.size() < width && added < views) begin
        active.push_back(first_slot + added);
        next_bin.push_back(0);
        added++;
      end
      pick = int'(host.rng.range(0, active.size() - 1));
      e = host.model.entries[host.model.slot_entry(active[pick])];
      host.push_word(host.make_wide_ray(active[pick], e.cfg.first + next_bin[pick], spread));
      next_bin[pick]++;
      if (next_bin[pick] == e.cfg.count) begin
        active.delete(pick);
        next_bin.delete(pick);
      end
    end
  endtask

  function automatic longint path_scale(longint slope);
    return longint'($floor(16384.0 * $sqrt(1.0 + (real'(slope) / 1024.0) ** 2) + 0.5));
  endfunction

  // Ends a subset that both engines complete, and checks its counters and the cycle figures.
  task automatic finish_subset(int sequence_number, string what);
    int count;
    count = host.tail_residuals;
    host.push_marker(sequence_number, count);
    drain(what);
    wait_south_idle(what);
    check_cycles("", "");
    check_counters(sequence_number, count);
  endtask

  // Hop 0 is read first, so that a marker still on its way cannot lie between the two readings.
  task automatic wait_all_idle(string what, output int rounds);
    bit [31:0] value;
    bit        idle;
    idle = 0;
    rounds = 0;
    while (!idle && rounds < 300) begin
      reg_read(0, REG_STATUS, value);
      idle = value[2:0] == 3'd0;
      if (idle) begin
        reg_read(1, REG_STATUS, value);
        idle = value[2:0] == 3'd0;
      end
      if (!idle) repeat (40) @(posedge ring_clk);
      rounds++;
    end
    host.check(idle, {what, ": the engines did not all return to IDLE"});
  endtask

  // RESET OF ONE ENGINE ALONE

  int        lone_timeout = 8000;
  int        lone_origins[2][2] = '{'{192, 320}, '{256, 320}};
  int        lone_exponents[2] = '{2, 3};
  view_cfg_t lone_views[8];
  ray_word_t lone_words[$];

  // Tiles side by side in x. Four sloped x-dominant views cross both tiles and four y-dominant
  // views lie over u_south's columns, so u_south has the longer forward projection and its
  // residual words still cross the seam after the marker has left u_north.
  task automatic lone_setup();
    longint slope, pitch;
    setup_chain(lone_origins[0][0], lone_origins[0][1], lone_origins[1][0], lone_origins[1][1]);
    for (int hop = 0; hop < 2; hop++) reg_write(hop, REG_TIMEOUT, 32'(lone_timeout));
    set_exponents(lone_exponents[0], lone_exponents[1]);
    for (int s = 0; s < 8; s++) begin
      slope = host.rng.range(-600, 600);
      pitch = host.rng.range(1024, 1137);
      if (s[1]) pitch = -pitch;
      if (s[0] == 1'b0)
        lone_views[s] = host.chain_view(32 * 1024 - 64 * slope - 20 * pitch, 1'b0, pitch, slope, path_scale(slope),
                                        int'(host.rng.range(0, 1900)), 40, 40 * s);
      else
        lone_views[s] = host.chain_view(96 * 1024 - 32 * slope - 20 * pitch, 1'b1, pitch, slope, path_scale(slope),
                                        int'(host.rng.range(0, 1900)), 40, 40 * s);
      write_view_each(s, lone_views[s]);
    end
    set_subset(0, 8);
    random_tiles(2, 1, 65535);
  endtask

  task automatic lone_reset(int engine, int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    lone_engine = engine;
    lone_fall_cycle = host.cycle;
    lone_rise_cycle = -1;
    lone_last_edge = -1;
    lone_first_edge = -1;
    if (engine == 0) begin
      north_alone_n = 1'b0;
      north_reset_seen = 1;
    end else begin
      south_alone_n = 1'b0;
    end
    host.enter_undefined();
    repeat (low_cycles) @(posedge clk);
    #(period_ns * 0.3);
    lone_rise_cycle = host.cycle;
    if (engine == 0) north_alone_n = 1'b1;
    else south_alone_n = 1'b1;
  endtask

  task automatic wait_trigger(bit residual_phase, longint start, string what);
    longint rays;
    rays = seam_rays;
    while (host.cycle - start < 40000) begin
      @(posedge clk);
      if (!residual_phase && seam_rays >= rays + 60 && seam_ray_cycle == host.cycle) return;
      if (residual_phase && seam_marker_cycle > start && seam_last_res == host.cycle) return;
    end
    host.fail({what, ": the traffic to reset in did not come"});
  endtask

  // The recovery of the interface page, section "Resets", step by step.
  task automatic lone_recovery(int engine, int sequence_number);
    bit [31:0] value, north_error, south_error;
    int        other, rounds, base;
    longint    start;
    other = 1 - engine;
    wait_core(lone_rise_cycle + 4);

    // step 2: a marker with N = 0 once the reset has ended
    host.recovery_marker = marker_word(sequence_number, 0);
    host.recovery_marker_out = 0;
    host.push_raw(host.recovery_marker);
    start = host.cycle;
    while ((host.send_q.size() > 0 || host.offering) && host.cycle - start < 60000) @(posedge clk);
    host.check(host.send_q.size() == 0 && !host.offering, "recovery: u_north did not take the marker with N = 0");

    // step 3: STATUS of every engine until all are in IDLE
    wait_all_idle("recovery", rounds);
    host.check(host.recovery_marker_out, "recovery: the marker with N = 0 did not leave ray_out");

    // the other engine kept its registers, and the reset one is at its reset values
    reg_expect(other, REG_ID, ID_VALUE);
    reg_expect(other, REG_CONFIG, 32'(other));
    reg_expect(other, REG_ORIGIN, {16'(lone_origins[other][1]), 16'(lone_origins[other][0])});
    reg_expect(other, REG_EXPONENT, 32'(lone_exponents[other]));
    reg_expect(other, REG_TIMEOUT, 32'(lone_timeout));
    reg_read(other, REG_SUBSET, value);
    base = int'(value[5:0]);
    host.check(value[13:8] == 6'd8 && (base == 0 || base == 8 || base == 16),
               $sformatf("recovery: SUBSET of the engine that ran on reads %08h", value));
    reg_expect(engine, REG_CONFIG, 32'h0);
    reg_expect(engine, REG_ORIGIN, 32'h0);
    reg_expect(engine, REG_EXPONENT, 32'h0);
    reg_expect(engine, REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(engine, REG_SUBSET, 32'h0);
    reg_read(0, REG_ERROR, north_error);
    reg_read(1, REG_ERROR, south_error);
    $display("recovery after the reset of hop %0d: marker taken %0d cycles after the release, engines idle after %0d reads, ERROR %04b and %04b, %0d words left ray_out",
             engine, start - lone_rise_cycle, rounds, north_error[3:0], south_error[3:0], host.loose_words);
    host.leave_undefined();
    if (engine == 0) host.north.core_reset();
    else host.south.core_reset();

    // step 4: the reset engine set up again
    reg_write(engine, REG_CONFIG, 32'(engine));
    if (engine == 1) host.south.tail = 1;
    reg_write(engine, REG_ORIGIN, {16'(lone_origins[engine][1]), 16'(lone_origins[engine][0])});
    if (engine == 0) host.north.set_origin({16'(lone_origins[0][1]), 16'(lone_origins[0][0])});
    else host.south.set_origin({16'(lone_origins[1][1]), 16'(lone_origins[1][0])});
    reg_write(engine, REG_EXPONENT, 32'(lone_exponents[engine]));
    if (engine == 0) host.north.exponent = lone_exponents[0];
    else host.south.exponent = lone_exponents[1];
    reg_write(engine, REG_TIMEOUT, 32'(lone_timeout));
    for (int s = 0; s < 8; s++) write_view_to(engine, s, lone_views[s]);

    // step 5: SUBSET in every engine
    set_subset(0, 8);

    // step 6: every tile and its denominators from the host's copy, then ERROR
    load_saved_tiles();
    clear_errors(0);
    clear_errors(1);
  endtask

  task automatic lone_case(int engine, bit residual_phase, int low_cycles, int sequence_number);
    string  what;
    longint start;
    what = $sformatf("reset of hop %0d alone while rays cross the seam", engine);
    if (residual_phase) what = $sformatf("reset of hop %0d alone while residual words cross the seam", engine);
    seam_taken.delete();
    north_reset_seen = 0;
    lone_words.delete();
    for (int s = 0; s < 8; s++) begin
      view_entry_t e;
      e = host.model.entries[s];
      for (int b = 0; b < e.cfg.count; b++) lone_words.push_back(host.make_wide_ray(s, e.cfg.first + b, 2048));
    end

    // the subset that the reset interrupts
    host.first_res_cycle = -1;
    foreach (lone_words[i]) host.push_word(lone_words[i]);
    host.subset_completes = 0;
    host.push_marker(sequence_number, host.tail_residuals);
    host.subset_completes = 1;
    start = host.cycle;
    wait_trigger(residual_phase, start, what);
    host.loose_words = 0;
    host.loose_rays = 0;
    lone_reset(engine, low_cycles);
    wait_core(lone_rise_cycle + 8);
    $display("%s: pin low for %0d cycles from cycle %0d; last transfer at its ports at edge %0d after the fall, first at edge %0d after the release",
             what, low_cycles, lone_fall_cycle, lone_last_edge, lone_first_edge);
    host.check(lone_first_edge < 0 || lone_first_edge >= 4,
               $sformatf("%s: a transfer at edge %0d after the release", what, lone_first_edge));
    lone_recovery(engine, sequence_number + 1);
    if (engine == 1 && !residual_phase)
      host.check(host.loose_rays > 0, {what, ": u_south forwarded no descriptor after its reset"});

    // step 7: the interrupted subset again, against the models
    seam_taken.delete();
    north_reset_seen = 0;
    host.first_res_cycle = -1;
    foreach (lone_words[i]) host.push_word(lone_words[i]);
    finish_subset(sequence_number + 2, {what, ", subset sent again"});
    reg_expect(0, REG_SUBSET, 32'h0000_0808);
    reg_expect(1, REG_SUBSET, 32'h0000_0808);
    unload_both(1'b0);
    check_errors(what);
    set_subset(0, 8);
  endtask

  task automatic run_resetalone();
    lone_setup();
    lone_case(0, 1'b0, 4, 100);
    lone_case(1, 1'b0, 6, 110);
    lone_case(0, 1'b1, 4, 120);
    lone_case(1, 1'b1, 11, 130);
    $display("resetalone: %0d ray words and %0d residual words crossed the seam", seam_rays, seam_residuals);
  endtask

  // CHAIN ANGLES

  // Tiles side by side in x at negative and zero x. Twelve x-dominant views cross both tiles and
  // twelve y-dominant views cover the columns of both, at slopes from -1 to 1 and with pitch of
  // either sign. They take entries 20 to 43, so entries both below and above 32 are in use, and
  // their 2,016 rays cover residual indices 0 to 2015. Rays of up to six views are mixed, and
  // residuals far from zero with random denominators over the whole 16-bit range make the update
  // move most voxels. Both tiles are unloaded with their denominators straight after the load
  // and again after the update.
  task automatic run_chainangles();
    longint slope, pitch, centre;
    int     count, base, classes[4];
    int     split_words[12] = '{4, 5, 10, 11, 30, 31, 512, 513, 700, 701, 1022, 1023};
    setup_chain(-64, 128, 0, 128);
    base = 0;
    for (int s = 0; s < 24; s++) begin
      slope = -1024 + (2048 * (s >> 1)) / 11;
      pitch = host.rng.range(1024, 1137);
      if ((s >> 2) % 2 == 1) pitch = -pitch;
      if (s[0] == 1'b0) begin
        count = 64;
        centre = 32 * 1024 - 64 * slope;
      end else begin
        count = 104;
        centre = 64 * 1024 - 32 * slope;
      end
      write_view_each(20 + s, host.chain_view(centre - (count / 2) * pitch, s[0], pitch, slope, path_scale(slope),
                                              int'(host.rng.range(0, 1900)), count, base));
      base += count;
    end
    set_subset(20, 24);
    random_tiles(2, 1, 65535);
    set_exponents(1, 2);
    unload_both(1'b1);

    // denominator pairs split in each engine, then the words around them unloaded
    for (int hop = 0; hop < 2; hop++) begin
      host.push_load(hop, 1'b1, 5, host.rng.next());
      host.push_load(hop, 1'b1, 10, host.rng.next());
      host.push_load(hop, 1'b1, 31, host.rng.next());
      host.push_load(hop, 1'b1, 512, host.rng.next());
      host.push_load(hop, 1'b1, 700, host.rng.next());
      host.push_load(hop, 1'b1, 701, host.rng.next());
      host.push_load(hop, 1'b1, 1023, host.rng.next());
    end
    for (int hop = 0; hop < 2; hop++)
      foreach (split_words[i]) host.push_unload(hop, 1'b1, split_words[i]);
    drain("split denominator pairs");

    hit_classes(0, 24, classes);
    $display("angle subset: %0d rays hit neither engine, %0d u_north alone, %0d u_south alone, %0d both",
             classes[0], classes[1], classes[2], classes[3]);
    host.check(classes[1] > 0 && classes[2] > 0 && classes[3] > 0, "chainangles: a class of rays is missing");
    host.first_res_cycle = -1;
    mixed_wide_rays(0, 24, 6, 2048);
    finish_subset(50, "angle subset");
    unload_both(1'b1);
    reg_expect(0, REG_SUBSET, 32'h0000_182C);
    reg_expect(1, REG_SUBSET, 32'h0000_182C);
    check_errors("chainangles");
  endtask

  // CHAIN EDGES

  // Eight bins 1/1024 voxel apart, with bin 4 on one limit of the hit test of the engine at hop:
  // c + min(0, 63 SLOPE) = 65536 for the upper limit, c + max(0, 63 SLOPE) = -1024 for the lower.
  function automatic view_cfg_t limit_view(int hop, bit axis, longint slope, bit upper, longint pitch, int first,
                                           int base);
    view_cfg_t v;
    longint    at;
    if (upper) at = 65536 - ((slope < 0) ? 63 * slope : 0);
    else at = -1024 - ((slope > 0) ? 63 * slope : 0);
    v.c0 = global_c0(at - 4 * pitch, axis, slope, (hop == 0) ? host.north.x0 : host.south.x0,
                     (hop == 0) ? host.north.y0 : host.south.y0);
    v.axis = axis;
    v.pitch = pitch;
    v.slope = slope;
    v.scale = path_scale(slope);
    v.first = first;
    v.count = 8;
    v.base = base;
    return v;
  endfunction

  // Tiles one above the other. Each engine gets eight views whose bins straddle a limit of its hit
  // test, at slopes from -1 to 1 on both axes. Eight more views have a pitch just under one voxel
  // or exactly one (each ray then forms a group of its own, or joins at exactly 1024), and their
  // rays come in rising, falling and shuffled bin order, so that consecutive coordinates rise and
  // fall by about one voxel in each engine.
  task automatic run_chainedges();
    longint slopes[8] = '{-1024, -700, -517, -1, 0, 1, 517, 1024};
    longint pitches[8] = '{1017, 1019, 1021, 1023, -1018, -1020, -1022, 1024};
    int     base, order[$];
    longint slope, low;
    view_entry_t e;
    setup_chain(64, 0, 64, 64);
    base = 0;
    for (int hop = 0; hop < 2; hop++)
      for (int k = 0; k < 8; k++) begin
        write_view_each(8 * hop + k, limit_view(hop, k[0], slopes[(k + 3 * hop) % 8], k != 2 && k != 5,
                                                (k[1] ^ hop[0]) ? -1 : 1, int'(host.rng.range(0, 2000)), base));
        base += 8;
      end
    // six y-dominant views cross both tiles, and one x-dominant view lies over each tile
    for (int k = 0; k < 8; k++) begin
      slope = host.rng.range(-600, 600);
      if (k < 6) low = 1024 * host.rng.range(10, 14);
      else low = 1024 * ((k == 6) ? 12 : 76);
      low += host.rng.range(0, 1023);
      write_view_each(16 + k, host.chain_view(low - 32 * slope, (k < 6) ? 1'b1 : 1'b0, pitches[k], slope,
                                              path_scale(slope), int'(host.rng.range(0, 1900)), 40, base));
      base += 40;
    end
    set_subset(0, 24);
    random_tiles(2, 1, 65535);
    set_exponents(2, 0);

    host.first_res_cycle = -1;
    for (int s = 0; s < 16; s++) push_wide_view(s, 2048);
    for (int s = 16; s < 24; s++) begin
      e = host.model.entries[s];
      order.delete();
      for (int b = 0; b < e.cfg.count; b++) order.push_back(b);
      case (s % 3)
        0: ;
        1: order.reverse();
        default: order.shuffle();
      endcase
      foreach (order[i]) host.push_word(host.make_wide_ray(s, e.cfg.first + order[i], 2048));
    end
    $display("edge subset: u_north %0d hits, u_south %0d hits of %0d rays", host.north_hits, host.south_hits,
             host.subset_rays);
    finish_subset(60, "edge subset");
    unload_both(1'b0);

    // the views that cross both tiles again, with positive residuals large enough to saturate the
    // scaled residual and the gradient, and E = 15 so that the update still moves the voxels
    set_subset(16, 6);
    set_exponents(15, 15);
    host.first_res_cycle = -1;
    for (int s = 0; s < 6; s++) begin
      e = host.model.entries[16 + s];
      for (int b = 0; b < e.cfg.count; b++) host.push_word(host.make_big_ray(s, e.cfg.first + b));
    end
    finish_subset(61, "saturating subset");
    unload_both(1'b0);
    host.check(host.south.clipped_rs > 0 && host.south.clipped_g > 0,
               "chainedges: no scaled residual or gradient saturated");
    check_errors("chainedges");
  endtask

  // GROUPS AND THE MARKER

  // One view of 8 rays forms one group and one of 9 rays two, in forward projection and in
  // backprojection, so the engine's subset of 9 rays takes at least 128 cycles more. Rays of
  // 4 or 7 form one group that the marker flushes, and its subset may take at most 2 cycles
  // more than the full group's. The rays of hop 0's views hit u_north alone, those of hop 1's
  // u_south alone.
  task automatic run_groups();
    int        sizes[4] = '{4, 7, 8, 9};
    bit [31:0] cycles[2][4];
    int        entry;
    setup_chain(0, 0, 0, 64);
    for (int hop = 0; hop < 2; hop++)
      for (int k = 0; k < 4; k++)
        write_view_each(4 * hop + k, host.chain_view((10 + 64 * hop) * 1024 + 512, 1'b0, 1024, 0, 16384,
                                                     100 * (4 * hop + k), sizes[k], 16 * (4 * hop + k)));
    random_tiles(2, 1, 65535);
    set_exponents(1, 1);
    for (int hop = 0; hop < 2; hop++)
      for (int k = 0; k < 4; k++) begin
        entry = 4 * hop + k;
        set_subset(entry, 1);
        host.first_res_cycle = -1;
        push_wide_view(0, 2048);
        finish_subset(70 + entry, $sformatf("group of %0d rays in hop %0d", sizes[k], hop));
        reg_read(hop, REG_CYCLES, cycles[hop][k]);
      end
    unload_both(1'b0);
    for (int hop = 0; hop < 2; hop++) begin
      $display("hop %0d: subsets of 4, 7, 8 and 9 rays took %0d, %0d, %0d and %0d cycles", hop, cycles[hop][0],
               cycles[hop][1], cycles[hop][2], cycles[hop][3]);
      host.check(cycles[hop][3] >= cycles[hop][2] + 128,
                 $sformatf("hop %0d: 9 rays took %0d cycles, 8 rays %0d", hop, cycles[hop][3], cycles[hop][2]));
      for (int k = 0; k < 2; k++)
        host.check(cycles[hop][k] <= cycles[hop][2] + 2,
                   $sformatf("hop %0d: %0d rays took %0d cycles, 8 rays %0d", hop, sizes[k], cycles[hop][k],
                             cycles[hop][2]));
    end

    timeout_edges();
    check_errors("groups");
  endtask

  // TIMEOUT AT THE MARKER'S DEPARTURE

  // Eight rays that hit the tail alone, and their marker 40 cycles after the last of them, so that
  // the path to the tail is empty and the marker reaches it in the third cycle after u_north took
  // it. A marker behind no word passes an engine in three cycles, so for either engine as the tail
  // the marker spends b - t - 3 cycles in its DRAIN, t and b being the cycles in which it crosses
  // the pair's north and south pins.
  task automatic tail_subset(int sequence_number, bit raw);
    view_entry_t e;
    longint      start;
    e = host.model.entries[host.model.slot_entry(0)];
    if (host.north_tail) e = host.north.entries[host.north.slot_entry(0)];
    for (int b = 0; b < e.cfg.count; b++) begin
      if (raw) host.push_raw(host.make_wide_ray(0, e.cfg.first + b, 2048));
      else host.push_word(host.make_wide_ray(0, e.cfg.first + b, 2048));
    end
    start = host.cycle;
    while ((host.send_q.size() > 0 || host.offering) && host.cycle - start < 20000) @(posedge clk);
    wait_core(host.cycle + 40);
    if (raw) begin
      host.recovery_marker = marker_word(sequence_number, e.cfg.count);
      host.push_raw(host.recovery_marker);
    end else begin
      host.push_marker(sequence_number, host.tail_residuals);
    end
  endtask

  // TIMEOUT from drain - 6 to drain in the tail; the other engine gets 400 cycles, so that it gives
  // up soon on residual words that an abandoned tail did not send.
  task automatic timeout_scan(int tail_hop, int entry, int sequence_number, output int drain_cycles,
                              output int boundary);
    bit [31:0] value;
    int        rounds;
    bit        kept[$];
    set_subset(entry, 1);
    tail_subset(sequence_number, 1'b0);
    drain("tail subset");
    wait_south_idle("tail subset");
    drain_cycles = int'(host.marker_out_cycle - host.marker_accept_cycle - 3);
    reg_write(1 - tail_hop, REG_TIMEOUT, 32'd400);
    boundary = -1;
    for (int limit = drain_cycles - 6; limit <= drain_cycles; limit++) begin
      set_subset(entry, 1);
      reg_write(tail_hop, REG_TIMEOUT, 32'(limit));
      host.enter_undefined();
      tail_subset(sequence_number + limit, 1'b1);
      wait_core(host.cycle + 200);
      wait_all_idle("timeout scan", rounds);
      reg_read(tail_hop, REG_ERROR, value);
      kept.push_back(!value[ERR_TIMEOUT]);
      if (!value[ERR_TIMEOUT] && boundary < 0) boundary = limit;
      host.leave_undefined();
      clear_errors(0);
      clear_errors(1);
    end
    reg_write(0, REG_TIMEOUT, TIMEOUT_RESET);
    reg_write(1, REG_TIMEOUT, TIMEOUT_RESET);
    $display("hop %0d as the tail: marker %0d cycles in DRAIN at the pins; TIMEOUT %0d to %0d kept the subset: %p",
             tail_hop, drain_cycles, drain_cycles - 6, drain_cycles, kept);
    host.check(!kept[0], $sformatf("hop %0d: TIMEOUT %0d did not expire on a marker %0d cycles in DRAIN", tail_hop,
                                   drain_cycles - 6, drain_cycles));
    host.check(kept[6], $sformatf("hop %0d: TIMEOUT %0d expired on a marker %0d cycles in DRAIN", tail_hop,
                                  drain_cycles, drain_cycles));
    foreach (kept[i])
      if (i > 0 && kept[i - 1] && !kept[i])
        host.fail($sformatf("hop %0d: TIMEOUT %0d kept the subset and TIMEOUT %0d did not", tail_hop,
                            drain_cycles - 6 + i - 1, drain_cycles - 6 + i));
  endtask

  // Both engines as the tail in the same situation must give up at the same TIMEOUT, counted
  // from the cycles that the marker spends in DRAIN.
  task automatic timeout_edges();
    int drain_cycles[2], boundary[2];
    timeout_scan(1, 6, 300, drain_cycles[1], boundary[1]);
    load_saved_tiles();
    reg_write(1, REG_CONFIG, 32'h0);
    reg_write(0, REG_CONFIG, 32'h1);
    host.set_north_tail(1);
    host.feed_south = 1;
    timeout_scan(0, 2, 400, drain_cycles[0], boundary[0]);
    host.feed_south = 0;
    host.check(drain_cycles[0] - boundary[0] == drain_cycles[1] - boundary[1],
               $sformatf("TIMEOUT kept a marker %0d cycles in DRAIN from %0d on in u_north, one %0d cycles in DRAIN from %0d on in u_south",
                         drain_cycles[0], boundary[0], drain_cycles[1], boundary[1]));
  endtask

  // NORTH TAIL

  // u_north is made the tail after the tile loads, so descriptors end there and u_south only sees
  // the marker and the unload words that u_north passes on. Its residual words come to u_south's
  // res_in from the bench, with the values u_north sends north, and u_south backprojects them.
  task automatic run_northtail();
    longint slope, pitch;
    int     count, rays;
    setup_chain(-64, 0, 0, 0);
    for (int s = 0; s < 12; s++) begin
      slope = host.rng.range(-1024, 1024);
      pitch = host.rng.range(1024, 1137);
      if (s[1]) pitch = -pitch;
      if (s % 3 == 0)
        write_view_each(s, host.chain_view(32 * 1024 - 64 * slope - 24 * pitch, 1'b0, pitch, slope,
                                           path_scale(slope), int'(host.rng.range(0, 1900)), 48, 48 * s));
      else
        write_view_each(s, host.chain_view(((s % 3 == 1) ? 32 : 96) * 1024 - 32 * slope - 24 * pitch, 1'b1, pitch,
                                           slope, path_scale(slope), int'(host.rng.range(0, 1900)), 48, 48 * s));
    end
    set_subset(0, 12);
    random_tiles(2, 1, 65535);
    set_exponents(2, 1);
    reg_write(1, REG_CONFIG, 32'h0);
    reg_write(0, REG_CONFIG, 32'h1);
    host.set_north_tail(1);
    host.feed_south = 1;

    host.first_res_cycle = -1;
    mixed_wide_rays(0, 12, 4, 2048);
    rays = host.subset_rays;
    count = host.tail_residuals;
    $display("north tail subset: %0d rays, %0d hits in u_north", rays, host.north_hits);
    host.push_marker(90, count);
    drain("north tail subset");
    wait_south_idle("north tail subset");
    check_head_cycles();
    reg_expect(0, REG_RAYS, 32'(rays));
    reg_expect(0, REG_HITS, 32'(host.north_hits));
    reg_expect(1, REG_RAYS, 32'h0);
    reg_expect(1, REG_HITS, 32'h0);
    for (int hop = 0; hop < 2; hop++) begin
      reg_expect(hop, REG_MARKER, {16'd90, 4'd0, 12'(count)});
      reg_expect(hop, REG_RESIDUALS, 32'd0);
      reg_expect(hop, REG_STATUS, 32'd0);
      reg_expect(hop, REG_SUBSET, 32'h0000_0C0C);
    end
    host.feed_south = 0;
    unload_both(1'b1);

    // a load word for u_south now runs past the tail
    host.push_load(1, 1'b0, 5, host.rng.next());
    drain("load word past u_north");
    host.check(host.north_errors == 4'b0010, "northtail: the load word past the tail was not set up");
    check_errors("northtail");
    clear_errors(0);
    check_errors("northtail after clearing");
  endtask

  task automatic check_head_cycles();
    bit [31:0] value;
    reg_read(0, REG_CYCLES, value);
    if (host.last_subset_cycles < 0 || longint'(value) > host.last_subset_cycles + 4 ||
        longint'(value) + 4 < host.last_subset_cycles)
      host.fail($sformatf("u_north's CYCLES reads %0d, the bench measured %0d", value, host.last_subset_cycles));
  endtask
