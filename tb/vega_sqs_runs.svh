  // WORKLOAD

  // Axis-aligned views offset half a voxel, so each full view has 65 hits: 31 x 65 + 33 = 2048.
  task automatic run_workload();
    int bin_count;
    start_up();
    configure(1, 192, 320, 2, 0, 32);
    for (int s = 0; s < 32; s++) begin
      bin_count = (s < 31) ? 65 : 33;
      write_view(s, host.make_view(-512, s[0], 1024, 0, 16384, 13 * s, bin_count, 65 * s));
    end
    host.random_image(0, 65535);
    host.random_denoms(3, 1, 2000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    table_settle();

    for (int s = 0; s < 32; s++) host.push_view_rays(s, RAY_TRACK);
    host.push_marker(1);
    host.push_unload_all(1);
    drain("workload subset");
    check_cycles("subset_cycles");
    check_counters(2048, 2048, 1, 2048);
    reg_expect(REG_SUBSET, 32'h0000_2020);
    check_errors("workload");
  endtask

  // ANGLES

  // Parallel-beam views at slopes from -1 to 1 on both axes, pitch 1 to 1.11 voxels,
  // half of them with intercepts that fall as the bin rises.
  task automatic run_angles();
    longint slope, pitch, scale, centre;
    int     first, hits;
    start_up();
    configure(1, -64, 128, 4, 0, 32);
    for (int s = 0; s < 32; s++) begin
      slope = -1024 + (2048 * (s >> 1)) / 15;
      pitch = host.rng.range(1024, 1137) * (((s >> 1) % 2 == 1) ? -1 : 1);
      scale = longint'($floor(16384.0 * $sqrt(1.0 + (real'(slope) / 1024.0) ** 2) + 0.5));
      centre = 32256 - (63 * slope) / 2;
      first = int'(host.rng.range(0, 1984));
      write_view(s, host.make_view(centre - (63 * pitch) / 2, s[0], pitch, slope, scale, first, 64, 64 * s));
    end
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 8000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    table_settle();

    host.res_noise = 1;
    host.out_ready_percent = 60;
    hits = 0;
    for (int s = 0; s < 32; s++) begin
      host.push_view_rays(s, RAY_TRACK);
      hits += host.model.hits_of(s);
    end
    host.push_marker(2);
    host.push_unload_all(0);
    drain("angle subset");
    check_cycles("angle_cycles");
    check_counters(2048, hits, 2, 2048);

    // eight of the views again, with the rays of up to five views mixed so that groups fill side by side
    set_subset(0, 8);
    hits = 0;
    for (int s = 0; s < 8; s++) hits += host.model.hits_of(s);
    mixed_view_rays(8, 5);
    host.push_marker(3);
    host.push_unload_all(0);
    drain("mixed angle subset");
    check_counters(512, hits, 3, 512);
    check_errors("angles");
  endtask

  // Every view keeps its bins in order, and the next view joins the mix when one runs out.
  task automatic mixed_view_rays(int views, int width);
    int          active[$];
    int          next_bin[$];
    int          pick, added;
    view_entry_t e;
    added = 0;
    while (added < views || active.size() > 0) begin
      while (active.size() < width && added < views) begin
        active.push_back(added);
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

  // SPAN

  // Pitches of 11/4, 11/2 and 11 voxels make groups of 5, 3 and 2 rays whose span is exactly
  // 11 voxels; the lowest member of the first group sits at voxel alignment 0 to 3.
  task automatic run_span();
    longint slopes[4] = '{0, 1024, -1024, 517};
    longint pitches[3] = '{2816, 5632, 11264};
    int     counts[3] = '{10, 6, 4};
    int     group[3] = '{5, 3, 2};
    longint low, pitch, c0t;
    int     entry, kind;
    start_up();
    configure(1, 320, 0, 1, 0, 32);
    for (int half = 0; half < 2; half++)
      for (int s = 0; s < 32; s++) begin
        entry = 32 * half + s;
        kind = s % 3;
        pitch = pitches[kind] * ((s >= 16) ? -1 : 1);
        low = 1024 * (4 * host.rng.range(4, 6) + (s % 4));
        case (host.rng.range(0, 3))
          0: low += 0;
          1: low += 1023;
          2: low += 512;
          default: low += host.rng.range(1, 1022);
        endcase
        c0t = (pitch > 0) ? low : low + (group[kind] - 1) * pitches[kind];
        write_view(entry, host.make_view(c0t, half[0], pitch, slopes[(s / 4) % 4], host.rng.range(12000, 23170),
                                    int'(host.rng.range(0, 2000)), counts[kind], 10 * entry));
      end
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    table_settle();
    host.res_noise = 1;

    for (int half = 0; half < 2; half++) begin
      for (int s = 0; s < 32; s++) host.push_view_rays(s, RAY_TRACK);
      host.push_marker(100 + half);
      host.push_unload_all(0);
      drain($sformatf("span subset %0d", half));
    end
    reg_expect(REG_SUBSET, 32'h0000_2000);
    check_errors("span");
    last_group_timing();
  endtask

  // LAST GROUP TIMING

  // One view of 8 rays fills its group. The same view with 7 rays leaves the group open until
  // the marker in forward projection and the end of generation in backprojection, and either must
  // issue it at once, so the subset of 7 rays may take at most 2 cycles longer than the full one.
  task automatic last_group_timing();
    bit [31:0] cycles[2][2];
    for (int axis = 0; axis < 2; axis++) begin
      for (int rays = 7; rays <= 8; rays++) begin
        write_view(rays - 7, host.make_view(20 * 1024 + 512, axis[0], 1024, (axis == 0) ? 300 : -300, 16384,
                                            100 * rays, rays, 20 * rays));
        table_settle();
        set_subset(rays - 7, 1);
        host.push_view_rays(0, RAY_TRACK);
        host.push_marker(110 + 2 * axis + rays);
        host.push_unload_all(0);
        drain($sformatf("subset of %0d rays", rays));
        reg_read(REG_CYCLES, cycles[axis][rays - 7]);
      end
      host.check(cycles[axis][0] <= cycles[axis][1] + 2,
                 $sformatf("last group timing, axis %0d: 7 rays took %0d cycles, 8 rays %0d", axis, cycles[axis][0],
                           cycles[axis][1]));
    end
    check_errors("last group timing");
  endtask

  // PASSTHROUGH

  // One-ray groups (pitch a quarter voxel) keep the lanes busy while misses, foreign load and
  // unload words and residual words pass through.
  task automatic run_passthrough();
    int        slots[$];
    int        bin_list[$];
    int        pick, count, rays, hits, index;
    view_entry_t e;
    start_up();
    configure(0, 64, 0, 3, 0, 8);
    host.latency_check = 1;
    host.idle_junk = 1;
    host.res_spacing_max = 3;
    for (int s = 0; s < 4; s++)
      write_view(s, host.make_view(1024 * host.rng.range(8, 40) + host.rng.range(0, 1023), s[0], 256,
                                   host.rng.range(-1024, 1024), 16384, int'(host.rng.range(0, 1900)), 48,
                                   100 * s));
    write_view(4, host.make_view(-20 * 1024 - 300, 0, 1024, 0, 16384, 1000, 40, 600));
    write_view(5, host.make_view(44 * 1024 + 77, 1, 1024, -200, 20000, 1500, 40, 700));
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    table_settle();

    for (int s = 0; s < 6; s++) begin
      e = host.model.entries[s];
      for (int b = 0; b < e.cfg.count; b++) begin
        slots.push_back(s);
        bin_list.push_back(e.cfg.first + b);
      end
    end
    for (int k = 0; k < 60; k++) begin
      slots.push_back(6 + k % 2);
      bin_list.push_back(int'(host.rng.range(0, 2047)));
    end
    rays = 0;
    hits = 0;
    while (slots.size() > 0) begin
      pick = int'(host.rng.range(0, slots.size() - 1));
      if (host.model.is_hit(slots[pick], bin_list[pick])) hits++;
      host.push_ray(slots[pick], bin_list[pick], RAY_TRACK);
      rays++;
      slots.delete(pick);
      bin_list.delete(pick);
      if (host.rng.chance(5))
        host.push_load(int'(host.rng.range(1, 29)), host.rng.chance(50), int'(host.rng.range(0, 1023)),
                       host.rng.next());
      if (host.rng.chance(3))
        host.push_unload(int'(host.rng.range(1, 31)), host.rng.chance(50), int'(host.rng.range(0, 1023)));
    end

    // residuals: half during forward projection, the rest after the marker, with repeats
    // of one index and pairs that share a bank word
    host.plan_window_residuals(RES_SMALL, 0);
    for (int k = 0; k < 12; k++) begin
      index = int'(host.rng.range(0, 1023));
      host.plan_res(index, host.rng.range(-4096, 4096), 0);
      host.plan_res(index + 1024, host.rng.range(-4096, 4096), 0);
      host.plan_res(index, host.rng.range(-4096, 4096), 1);
    end
    host.plan_window_residuals(RES_SMALL, 1);
    count = host.res_since_update;
    host.push_marker(7);
    host.push_unload_all(0);
    drain("passthrough subset");
    check_counters(rays, hits, 7, count);
    check_errors("passthrough");
  endtask

  // BACK TO BACK

  // Tile load, subset A, its marker, unloads, subset B and its marker are offered without a
  // gap, so the engine alone decides when its input closes and opens again.
  task automatic run_backtoback();
    int rays, hits, count;
    start_up();
    configure(0, 0, 64, 2, 0, 4);
    host.idle_junk = 1;
    for (int s = 0; s < 8; s++)
      write_view(s, host.make_view(s[1] ? host.rng.range(50 * 1024, 60 * 1024) : host.rng.range(-512, 2048),
                                   s[0], host.rng.range(1024, 1137) * (s[1] ? -1 : 1), host.rng.range(-400, 400),
                                   host.rng.range(16384, 20000), int'(host.rng.range(0, 1900)), 48, 48 * s));
    table_settle();
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);

    for (int n = 0; n < 1024; n++) begin
      host.push_load(0, 1'b0, n, {host.image_buf[word_x(n)][word_y(n, 3)], host.image_buf[word_x(n)][word_y(n, 2)],
                             host.image_buf[word_x(n)][word_y(n, 1)], host.image_buf[word_x(n)][word_y(n, 0)]});
      if (n % 16 == 5)
        host.push_load(int'(host.rng.range(1, 29)), host.rng.chance(50), int'(host.rng.range(0, 1023)),
                       host.rng.next());
      if (n % 64 == 9) host.push_unload(int'(host.rng.range(1, 30)), 1'b0, int'(host.rng.range(0, 1023)));
      if (n % 64 == 41) host.push_unload(31, 1'b1, int'(host.rng.range(0, 1023)));
    end
    host.push_denoms();

    for (int s = 0; s < 4; s++) begin
      host.push_view_rays(s, RAY_TRACK);
      host.push_load(int'(host.rng.range(1, 29)), 1'b0, int'(host.rng.range(0, 1023)), host.rng.next());
    end
    host.plan_window_residuals(RES_SMALL, 1);
    host.push_marker(10);

    for (int k = 0; k < 64; k++) host.push_unload(0, 1'b0, int'(host.rng.range(0, 1023)));
    for (int k = 0; k < 8; k++) host.push_unload(0, 1'b1, int'(host.rng.range(0, 1023)));
    host.push_load(3, 1'b1, 17, host.rng.next());

    for (int s = 0; s < 4; s++) host.push_view_rays(s, RAY_TRACK);
    rays = host.subset_rays;
    hits = host.subset_hits;
    host.plan_window_residuals(RES_SMALL, 1);
    count = host.res_since_update;
    host.push_marker(11);
    host.push_unload_all(1);
    drain("back-to-back traffic");
    check_counters(rays, hits, 11, count);
    reg_expect(REG_SUBSET, 32'h0000_0408);
    check_errors("backtoback");
  endtask

  // EDGES

  // Slope-0 rays every half voxel from -1 to 64 on both axes, and corner rays that just touch
  // or just miss the tile at the steepest slopes.
  task automatic run_edges();
    start_up();
    configure(1, 128, 448, 2, 0, 8);
    write_view(0, host.make_view(-1024, 0, 512, 0, 16384, 0, 131, 0));
    write_view(1, host.make_view(-1024, 1, 512, 0, 16384, 200, 131, 131));
    write_view(2, host.make_view(-1024 - 64512 - 2, 0, 1, 1024, 23170, 400, 4, 262));
    write_view(3, host.make_view(130048 - 2, 1, 1, -1024, 23170, 500, 4, 266));
    write_view(4, host.make_view(63 * 1024, 0, 512, 0, 16384, 600, 4, 270));
    write_view(5, host.make_view(-19926, 1, 1, 300, 17000, 700, 4, 274));
    write_view(6, host.make_view(70000, 0, -700, -517, 18000, 800, 100, 278));
    write_view(7, host.make_view(-64512 - 20 * 1024, 1, 1024, 1024, 23170, 900, 90, 378));
    host.check(host.model.entries[0].win_lo == 1 && host.model.entries[0].win_hi == 129,
               "edges: window of the half-voxel view");
    host.check(host.model.entries[2].win_lo == 3 && host.model.entries[2].win_hi == 3,
               "edges: window of the lower corner view");
    host.check(host.model.entries[3].win_lo == 0 && host.model.entries[3].win_hi == 1,
               "edges: window of the upper corner view");
    host.check(host.model.entries[5].win_lo == 3, "edges: window of the sloped lower view");
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    table_settle();
    host.res_noise = 1;

    for (int s = 0; s < 8; s++) host.push_view_rays(s, RAY_TRACK);
    host.push_marker(3);
    host.push_unload_all(0);
    drain("edge subset");
    check_errors("edges");
  endtask

  // RESETS

  task automatic small_views(int x0, int y0);
    configure(1, x0, y0, 2, 0, 4);
    for (int s = 0; s < 4; s++)
      write_view(s, host.make_view(-512 + 1024 * host.rng.range(0, 20), s[0], host.rng.range(1024, 1137),
                                   host.rng.range(-300, 300), 16384, int'(host.rng.range(0, 1900)), 40, 40 * s));
    table_settle();
  endtask

  task automatic full_subset(int sequence_number, string what);
    set_subset(0, 4);
    for (int s = 0; s < 4; s++) host.push_view_rays(s, RAY_TRACK);
    host.push_marker(sequence_number);
    host.push_unload_all(0);
    drain(what);
  endtask

  // The descriptor accepted after a reset opened FORWARD in an engine with no valid entries; a
  // marker with N = 0 closes it, and its update leaves the image unknown until the next load.
  task automatic close_after_reset();
    drain("first word after a reset");
    if (!host.in_forward) return;
    host.subset_completes = 0;
    host.push_marker(90, 0);
    host.subset_completes = 1;
    drain("marker after a reset");
    host.model.forget_image();
  endtask

  task automatic wait_accepted(longint words);
    longint target;
    target = host.accepted_words + words;
    while (host.accepted_words < target) @(posedge clk);
  endtask

  // A packet that starts in the first ring cycle after a ring reset is ignored; the next one is served.
  task automatic ring_after_release(string what);
    bit [7:0] bytes[$];
    ring_bytes(bytes, ring_header(0, 1, 0), REG_ID, 32'h0, 0);
    ring_send(bytes);
    ring_quiet_check(60, {what, ": packet in the first cycle after the ring reset"});
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic run_resets();
    bit [31:0]  value, old_value, new_value;
    bit [7:0]   bytes[$];
    ring_packet packet;
    longint     reset_ring_cycle, release_cycle;
    bit         answered;
    bit [127:0] junk;

    // random start: both resets released from time zero and every input toggling
    host.drive_pins = 0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (60) begin
      @(posedge clk);
      junk = {host.noise.next(), host.noise.next()};
      ray_in_valid <= junk[100];
      {ray_in_kind, ray_in_data} <= junk[81:0];
      res_in_valid <= junk[101];
      {res_in_index, res_in_data} <= junk[124:82];
      ray_out_ready <= junk[125];
      ring_in_valid <= junk[126];
      ring_in_data <= junk[99:92];
    end

    // both resets at their minimum length, a load word waiting through them
    fork
      both_resets(4, 4);
      begin
        wait (rst_n === 1'b0 && ring_rst_n === 1'b0);
        host.monitors_on = 1;
        ring_rx.delete();
        #(period_ns * 2.0);
        host.drive_pins = 1;
        host.push_load(0, 1'b0, 77, 64'h1234_8765_ABCD_0F0F);
      end
    join
    ring_after_release("start");
    wait_core(host.cycle + 8);
    host.check(host.first_ready_cycle >= 0 &&
               host.last_accept_word == memory_word(KIND_LOAD, 0, 1'b0, 77, 64'h1234_8765_ABCD_0F0F),
               "resets: the load word waiting through the reset was not the first word accepted");
    host.push_unload(0, 1'b0, 77);
    drain("unload after the first release");
    reg_expect(REG_CONFIG, 32'h0);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_STATUS, 32'h0);
    check_errors("after the first release");

    // core reset alone in forward projection; the descriptor still offered meets a fresh engine
    small_views(64, 0);
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    host.latency_check = 1;
    for (int s = 0; s < 4; s++) host.push_view_rays(s, RAY_TRACK);
    host.subset_completes = 0;
    host.push_marker(40);
    host.subset_completes = 1;
    wait_accepted(60);
    core_reset_pulse(4);
    close_after_reset();
    reg_expect(REG_CONFIG, 32'h0);
    reg_expect(REG_ORIGIN, 32'h0);
    reg_expect(REG_SUBSET, 32'h0);
    check_errors("after a core reset");

    // ring requests made while the core is held in reset are answered after it
    reg_write(REG_CONFIG, 32'h1);
    host.set_tail_mode(1);
    fork
      core_reset_pulse(300);
      begin
        wait (rst_n === 1'b0);
        reg_write(REG_ORIGIN, 32'h0007_0003);
        host.check(rst_n === 1'b1, "resets: a write was answered during the core reset");
        release_cycle = host.cycle;
      end
    join
    reg_expect(REG_ORIGIN, 32'h0007_0003);
    reg_write(REG_CONFIG, 32'h1);
    host.set_tail_mode(1);
    fork
      core_reset_pulse(200);
      begin
        wait (rst_n === 1'b0);
        reg_expect(REG_CONFIG, 32'h0);
        host.check(rst_n === 1'b1, "resets: a read was answered during the core reset");
      end
    join

    // recovery: the image is reloaded, the denominators are kept
    small_views(0, 192);
    host.random_image(0, 65535);
    host.push_image();
    drain("image reload");
    full_subset(41, "subset after the core resets");

    // ring reset alone in the middle of a subset and of a ring read
    set_subset(0, 4);
    for (int s = 0; s < 4; s++) host.push_view_rays(s, RAY_TRACK);
    host.push_marker(42);
    host.push_unload_all(0);
    wait_accepted(30);
    fork
      begin
        ring_bytes(bytes, ring_header(0, 1, 0), REG_STATUS, 32'h0, 0);
        ring_send(bytes);
      end
      begin
        repeat (2) @(posedge ring_clk);
        ring_reset_pulse(4);
      end
    join
    ring_rx.delete();
    ring_after_release("ring reset in a subset");
    drain("subset across a ring reset");

    // both resets together in forward projection
    set_subset(0, 4);
    for (int s = 0; s < 4; s++) host.push_view_rays(s, RAY_TRACK);
    host.subset_completes = 0;
    host.push_marker(43);
    host.subset_completes = 1;
    wait_accepted(50);
    both_resets(4, 4);
    ring_after_release("both resets");
    close_after_reset();
    small_views(-64, 64);
    host.random_image(0, 65535);
    host.push_image();
    drain("image reload");
    full_subset(44, "subset after both resets");

    // ring reset in each cycle of a register write
    reg_read(REG_ORIGIN, old_value);
    for (int k = 0; k < 28; k++) begin
      new_value = {16'(k + 1), 16'(host.noise.next())};
      ring_rx.delete();
      reset_ring_cycle = 0;
      fork
        begin
          ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, new_value, 1);
          ring_send(bytes);
        end
        begin
          repeat (k) @(posedge ring_clk);
          reset_ring_cycle = ring_cycle + 1;
          ring_reset_pulse(4);
        end
      join
      repeat (8) @(posedge ring_clk);
      answered = 0;
      while (ring_rx.size() > 0) begin
        packet = ring_rx.pop_front();
        if (packet.start >= reset_ring_cycle)
          host.fail($sformatf("ring reset at cycle %0d of a write: a packet left ring_out after the reset", k));
        else if (packet.bytes.size() == 6 && packet.bytes[0] == 8'h40 && packet.bytes[1] == 8'(REG_ORIGIN) &&
                 {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]} == new_value)
          answered = 1;
        else host.fail($sformatf("ring reset at cycle %0d of a write: malformed packet", k));
      end
      reg_read(REG_ORIGIN, value);
      if (answered) host.check(value == new_value, $sformatf("ring reset at cycle %0d: answered write lost", k));
      else host.check(value == new_value || value == old_value,
                 $sformatf("ring reset at cycle %0d of a write: ORIGIN reads %08h", k, value));
      old_value = value;
    end

    // core reset in each cycle of a register write
    for (int k = 0; k < 20; k++) begin
      new_value = {16'(k + 100), 16'(host.noise.next())};
      ring_rx.delete();
      fork
        begin
          ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, new_value, 1);
          ring_send(bytes);
        end
        begin
          repeat (k) @(posedge ring_clk);
          reset_ring_cycle = ring_cycle + 1;
          core_reset_pulse(4);
        end
      join
      ring_wait(packet, 300);
      if (packet == null) begin
        host.fail($sformatf("core reset at cycle %0d of a write: no answer", k));
      end else begin
        host.check(packet.bytes.size() == 6 && packet.bytes[0] == 8'h40 && packet.bytes[1] == 8'(REG_ORIGIN) &&
              {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]} == new_value,
              $sformatf("core reset at cycle %0d of a write: malformed answer", k));
        ring_quiet_check(40, $sformatf("core reset at cycle %0d of a write", k));
        reg_read(REG_ORIGIN, value);
        if (packet.start + 6 <= reset_ring_cycle)
          host.check(value == 0, $sformatf("core reset at cycle %0d after the answer: ORIGIN reads %08h", k, value));
        else
          host.check(value == 0 || value == new_value,
                $sformatf("core reset at cycle %0d of a write: ORIGIN reads %08h", k, value));
      end
    end
    check_errors("resets");
  endtask

  // RESET IN BACKPROJECTION

  task automatic run_bpreset();
    bit [31:0] value;
    int        views;
    start_up();
    configure(1, 0, 0, 3, 0, 16);
    for (int s = 0; s < 16; s++)
      write_view(s, host.make_view(-512, s[0], 1024, s[1] ? 0 : host.rng.range(-200, 200), 16384, 20 * s, 65, 65 * s));
    table_settle();
    host.random_image(0, 65535);
    host.random_denoms(2, 1, 4000);
    host.push_image();
    host.push_denoms();
    drain("tile load");

    for (int s = 0; s < 16; s++) host.push_view_rays(s, RAY_TRACK);
    host.subset_completes = 0;
    host.push_marker(50);
    host.subset_completes = 1;
    while (host.marker_out_epoch < host.epoch - 1) @(posedge clk);
    wait_core(host.cycle + 300);
    reg_read(REG_STATUS, value);
    host.check(value[2:0] == 3'd4, $sformatf("bpreset: PHASE is %0d before the reset, not BACK", value[2:0]));
    core_reset_pulse(4);
    wait_core(host.cycle + 8);

    configure(1, 0, 0, 3, 0, 16);
    for (int s = 0; s < 16; s++)
      write_view(s, host.make_view(-512, s[0], 1024, s[1] ? 0 : host.rng.range(-200, 200), 16384, 20 * s, 65, 65 * s));
    table_settle();
    host.random_image(0, 65535);
    host.push_image();
    drain("image reload");
    for (int s = 0; s < 16; s++) host.push_view_rays(s, RAY_TRACK);
    host.push_marker(51);
    host.push_unload_all(1);
    drain("subset after the reset in backprojection");
    check_errors("bpreset");
  endtask

  // STRESS

  task automatic stress_views(int first_entry, bit ties);
    longint slope, pitch, centre;
    for (int s = 0; s < 8; s++) begin
      if (ties) begin
        write_view(first_entry + s, host.make_view(1024 * host.rng.range(0, 30) + 512, s[0], 1024, 0, 16384,
                                              int'(host.rng.range(0, 1900)), 32, 400 + 32 * s));
      end else begin
        slope = host.rng.range(-1024, 1024);
        pitch = host.rng.range(1024, 1137) * (host.rng.chance(50) ? -1 : 1);
        centre = 32256 - (63 * slope) / 2;
        write_view(first_entry + s, host.make_view(centre - (31 * pitch) / 2, s[0], pitch, slope,
                                              host.rng.range(16384, 65535), int'(host.rng.range(0, 1900)), 32, 32 * s));
      end
    end
    table_settle();
  endtask

  task automatic run_stress();
    vega_model  copy;
    ray_word_t  words[$];
    longint     g;
    view_entry_t e;
    start_up();

    // p at the top of its range, residuals near +2^31 then near -2^31, E = 15, backpressure
    configure(0, 0, 0, 15, 0, 8);
    host.out_ready_percent = 35;
    stress_views(0, 0);
    host.random_image(40000, 65535);
    host.random_denoms(10, 1, 65535);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    for (int s = 0; s < 8; s++) host.push_view_rays(s, RAY_HIGH);
    host.plan_window_residuals(RES_POSMAX, 1);
    host.push_marker(20);
    host.push_unload_all(0);
    drain("positive saturation subset");

    set_subset(0, 8);
    for (int s = 0; s < 8; s++) host.push_view_rays(s, RAY_HIGH);
    host.plan_window_residuals(RES_NEGMAX, 1);
    host.push_marker(21);
    host.push_unload_all(0);
    drain("negative saturation subset");

    // tail: residuals beyond +2^31, E = 0
    reg_write(REG_CONFIG, 32'h1);
    host.set_tail_mode(1);
    set_exponent(0);
    set_subset(0, 8);
    host.random_image(0, 65535);
    host.push_image();
    drain("image reload");
    for (int s = 0; s < 8; s++) host.push_view_rays(s, RAY_SATPOS);
    host.push_marker(22);
    host.push_unload_all(0);
    drain("residual saturation subset");

    // ties in the share, the residual, the interpolation split and the update
    stress_views(8, 1);
    set_subset(8, 8);
    host.random_image(0, 65535);
    host.push_image();
    drain("image reload");
    for (int s = 0; s < 8; s++) begin
      e = host.model.entries[8 + s];
      for (int b = 0; b < e.cfg.count; b++) words.push_back(host.make_ray(s, e.cfg.first + b, RAY_TIES));
    end
    copy = new host.model;
    foreach (words[i]) void'(copy.descriptor(words[i]));
    copy.backproject();
    for (int x = 0; x < tile_side; x++)
      for (int y = 0; y < tile_side; y++) begin
        g = copy.grad[x][y];
        if (g != 0 && g >= -32767 && g <= 32767 && host.rng.chance(60))
          host.denom_buf[x][y] = 16'(2 * ((g < 0) ? -g : g));
        else host.denom_buf[x][y] = host.rng.chance(5) ? 16'd0 : 16'(host.rng.range(1, 65535));
      end
    host.push_denoms();
    foreach (words[i]) host.push_word(words[i]);
    host.push_marker(23);
    host.push_unload_all(1);
    drain("tie subset");

    host.check(host.model.clipped_p > 0, "stress: no ray saturated p");
    host.check(host.model.clipped_r > 0, "stress: no residual saturated");
    host.check(host.model.clipped_rs > 0, "stress: no scaled residual saturated");
    host.check(host.model.clipped_g > 0, "stress: no gradient saturated");
    host.check(host.model.zero_denominators > 0, "stress: no zero denominator");
    host.check(host.model.ties_share > 0 && host.model.ties_resid > 0 && host.model.ties_hi > 0 &&
               host.model.ties_update > 0,
               $sformatf("stress: ties share %0d residual %0d split %0d update %0d", host.model.ties_share,
                         host.model.ties_resid, host.model.ties_hi, host.model.ties_update));
    check_errors("stress");
  endtask

  // REGISTERS

  task automatic ring_expect_pass(bit [7:0] bytes[$], bit [7:0] expected[$], string what);
    ring_packet packet;
    ring_send(bytes);
    ring_wait(packet, 40);
    if (packet == null) begin
      host.fail({what, ": packet did not pass"});
      return;
    end
    if (packet.bytes != expected) host.fail({what, ": passed packet differs"});
    if (packet.start != ring_in_start + 1)
      host.fail($sformatf("%s: passed with latency %0d ring cycles", what, packet.start - ring_in_start));
    ring_quiet_check(40, what);
  endtask

  task automatic ring_expect_drop(bit [7:0] bytes[$], string what);
    ring_send(bytes);
    ring_quiet_check(60, what);
  endtask

  task automatic run_registers();
    bit [31:0]  value, pattern, expected;
    bit [7:0]   bytes[$], passed[$];
    int         rw[$] = '{REG_CONFIG, REG_ORIGIN, REG_EXPONENT, REG_TIMEOUT, REG_VIEW_DATA0, REG_VIEW_DATA0 + 1,
                          REG_VIEW_DATA0 + 2, REG_VIEW_DATA0 + 3};
    int         ro[$] = '{REG_ID, REG_STATUS, REG_MARKER, REG_RAYS, REG_HITS, REG_RESIDUALS, REG_CYCLES};
    int         unlisted[$] = '{8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h3F, 8'h80, 8'hFF};
    bit [31:0]  subsets[$] = '{32'h0000_203F, 32'hFFFF_C0FF, 32'h0000_1A2A, 32'h0000_0000};
    view_cfg_t  v;
    longint     start;
    int         count;
    ring_packet packet;
    start_up();
    host.set_tail_mode(0);
    host.idle_junk = 1;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    foreach (rw[i]) reg_expect(rw[i], (rw[i] == REG_TIMEOUT) ? TIMEOUT_RESET : 32'h0);
    foreach (ro[i]) reg_expect(ro[i], (ro[i] == REG_ID) ? ID_VALUE : 32'h0);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_SUBSET, 32'h0);
    reg_expect(REG_VIEW_COMMIT, 32'h0);
    foreach (unlisted[i]) reg_expect(unlisted[i], 32'h0);

    // read-write fields
    foreach (rw[i])
      for (int k = 0; k < 4; k++) begin
        pattern = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'hA5C3_5A3C : (k == 2) ? 32'(host.noise.next()) : 32'h0;
        reg_write(rw[i], pattern);
        reg_expect(rw[i], pattern & write_mask(rw[i]));
      end
    foreach (subsets[i]) begin
      reg_write(REG_SUBSET, subsets[i]);
      reg_expect(REG_SUBSET, subsets[i] & 32'h3F3F);
    end
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);

    // read-only and unlisted addresses ignore writes
    foreach (ro[i]) begin
      expected = (ro[i] == REG_ID) ? ID_VALUE : 32'h0;
      reg_access(1, ro[i], 32'hFFFF_FFFF, value);
      host.check(value == expected, $sformatf("write to read-only register %02h answered %08h", ro[i], value));
      reg_expect(ro[i], expected);
    end
    foreach (unlisted[i]) begin
      reg_access(1, unlisted[i], 32'hFFFF_FFFF, value);
      host.check(value == 0, $sformatf("write to unlisted address %02h answered %08h", unlisted[i], value));
      reg_expect(unlisted[i], 32'h0);
    end

    // broadcast write: performed, passed on unchanged, not answered
    ring_bytes(bytes, ring_header(1, 0, 7), REG_ORIGIN, 32'h1234_5678, 1);
    ring_expect_pass(bytes, bytes, "broadcast write");
    repeat (32) @(posedge ring_clk);
    reg_expect(REG_ORIGIN, 32'h1234_5678);
    ring_bytes(bytes, ring_header(1, 1, 0), REG_ORIGIN, 32'h0, 0);
    ring_expect_pass(bytes, bytes, "broadcast read");

    // hop counts: passed with the count decreased and not performed
    ring_bytes(bytes, ring_header(0, 0, 3), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    passed = bytes;
    passed[0] = ring_header(0, 0, 2);
    ring_expect_pass(bytes, passed, "write with hop count 3");
    ring_bytes(bytes, ring_header(0, 1, 31), REG_ID, 32'h0, 0);
    passed = bytes;
    passed[0] = ring_header(0, 1, 30);
    ring_expect_pass(bytes, passed, "read with hop count 31");
    ring_bytes(bytes, ring_header(0, 0, 2), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    bytes.push_back(8'h55);
    passed = bytes;
    passed[0] = ring_header(0, 0, 1);
    ring_expect_pass(bytes, passed, "long write with hop count 2");
    ring_bytes(bytes, ring_header(0, 2, 0), REG_ORIGIN, 32'hFEED_F00D, 1);
    ring_expect_pass(bytes, bytes, "answer");
    ring_bytes(bytes, ring_header(0, 2, 9), REG_ID, 32'h0101_0101, 1);
    ring_expect_pass(bytes, bytes, "answer with hop count 9");
    reg_expect(REG_ORIGIN, 32'h1234_5678);

    // wrong lengths are dropped by the engine that would perform them
    ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h0BAD_0BAD, 0);
    ring_expect_drop(bytes, "write of 2 bytes");
    ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    void'(bytes.pop_back());
    ring_expect_drop(bytes, "write of 5 bytes");
    ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    bytes.push_back(8'hAD);
    ring_expect_drop(bytes, "write of 7 bytes");
    ring_bytes(bytes, ring_header(0, 1, 0), REG_ORIGIN, 32'h0, 0);
    void'(bytes.pop_back());
    ring_expect_drop(bytes, "read of 1 byte");
    ring_bytes(bytes, ring_header(0, 1, 0), REG_ORIGIN, 32'h0BAD_0BAD, 1);
    ring_expect_drop(bytes, "read of 6 bytes");
    reg_expect(REG_ORIGIN, 32'h1234_5678);

    // a second packet while the first is still handled is dropped
    fork
      begin
        ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h0000_AAAA, 1);
        ring_send(bytes);
        ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h0000_BBBB, 1);
        ring_send(bytes);
      end
    join
    ring_wait(packet, 100);
    host.check(packet != null && packet.bytes.size() == 6 && packet.bytes[2] == 8'hAA,
          "packets back to back: the first was not answered");
    ring_quiet_check(60, "packet sent while the engine handled another");
    reg_expect(REG_ORIGIN, 32'h0000_AAAA);

    // table derivation: an addressed commit is answered once the derivation has ended
    configure(0, 0, 0, 0, 0, 7);
    host.random_image(0, 65535);
    for (int x = 0; x < tile_side; x++)
      for (int y = 0; y < tile_side; y++) host.denom_buf[x][y] = 16'd0;
    host.push_image();
    host.push_denoms();
    drain("tile load");
    v = host.make_view(-1024 - 2040 * 1024 + 1, 0, 1024, 0, 16384, 0, 2048, 0);
    for (int k = 0; k < 4; k++) reg_write(REG_VIEW_DATA0 + k, view_data(v, k));
    start = host.cycle;
    reg_write(REG_VIEW_COMMIT, 32'd5);
    host.check(host.cycle - start <= 2048 + 64 + 400,
          $sformatf("registers: commit of COUNT 2048 answered after %0d cycles", host.cycle - start));
    host.model.commit(5, v);
    host.check(host.model.entries[5].win_lo == 2040 && host.model.entries[5].win_hi == 2047,
               "registers: window of entry 5");
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_VIEW_COMMIT, 32'h0);
    host.latency_check = 1;
    host.push_ray(5, 2047, RAY_TRACK);
    host.push_ray(6, 100, RAY_TRACK);
    host.push_ray(5, 3, RAY_TRACK);
    host.plan_window_residuals(RES_SMALL, 1);
    count = host.res_since_update;
    host.push_marker(60);
    drain("subset on entries 5 and 6");
    check_counters(3, 1, 60, count);

    v = host.make_view(4096, 1, 1024, 0, 16384, 100, 16, 0);
    write_view(6, v);
    table_settle();
    set_subset(0, 7);
    host.push_ray(6, 100, RAY_TRACK);
    host.push_ray(6, 115, RAY_TRACK);
    host.plan_window_residuals(RES_SMALL, 1);
    count = host.res_since_update;
    host.push_marker(61);
    drain("subset on entry 6");
    check_counters(2, 2, 61, count);

    // a commit with COUNT 0 stores the entry invalid
    v.count = 0;
    write_view(6, v);
    table_settle();
    set_subset(0, 7);
    host.push_ray(6, 100, RAY_TRACK);
    host.plan_window_residuals(RES_SMALL, 1);
    count = host.res_since_update;
    host.push_marker(62);
    drain("subset after a commit of COUNT 0");
    check_counters(1, 0, 62, count);
    host.latency_check = 0;

    // errors: LOAD_PAST, BIN_RANGE (outside the view and on an invalid entry) and LOAD_BUSY
    reg_write(REG_CONFIG, 32'h1);
    host.set_tail_mode(1);
    v.count = 16;
    write_view(6, v);
    table_settle();
    set_subset(6, 2);
    host.push_load(3, 1'b0, 5, host.rng.next());
    drain("load word past the tail");
    host.push_ray(0, 100, RAY_TRACK);
    host.push_ray(0, 99, RAY_TRACK);
    host.push_ray(0, 116, RAY_TRACK);
    host.push_load(0, 1'b0, 7, 64'hDEAD_BEEF_DEAD_BEEF);
    host.push_unload(0, 1'b0, 7);
    host.push_marker(63);
    host.push_unload(0, 1'b0, 7);
    drain("subset with errors");
    check_counters(3, 1, 63, 1);
    host.check(host.expected_errors == 4'b1110, "registers: the error cases were not all set up");
    check_errors("error cases");
    clear_errors(4'b0010);
    reg_expect(REG_ERROR, 32'hC);
    clear_errors(4'b0000);
    reg_expect(REG_ERROR, 32'hC);
    reg_access(1, REG_ERROR, 32'hFFFF_FFFF, value);
    host.check(value == 0, $sformatf("registers: ERROR write of all ones answered %08h", value));
    host.expected_errors = '0;
    reg_expect(REG_ERROR, 32'h0);

    set_subset(6, 2);
    host.push_ray(1, 100, RAY_TRACK);
    host.push_ray(0, 101, RAY_TRACK);
    host.push_marker(64);
    drain("descriptor on an invalid entry at the tail");
    host.check(host.expected_errors == 4'b0100, "registers: the invalid entry case was not set up");
    check_errors("descriptor on an invalid entry");
    clear_errors(4'b0100);

    // TIMEOUT expiry abandons the subset and returns to IDLE
    reg_write(REG_TIMEOUT, 32'd300);
    host.holdback_check = 0;
    host.subset_completes = 0;
    host.push_marker(65, 5);
    host.subset_completes = 1;
    drain("marker that times out");
    host.check(host.last_subset_cycles >= 300 && host.last_subset_cycles <= 300 + 64,
          $sformatf("registers: input reopened %0d cycles after a marker with TIMEOUT 300", host.last_subset_cycles));
    reg_expect(REG_STATUS, 32'h0);
    host.expected_errors[ERR_TIMEOUT] = 1'b1;
    check_errors("timeout");
    clear_errors(4'b0001);

    // a timeout clears the residual count: three early words must not shorten the next subset
    reg_write(REG_CONFIG, 32'h0);
    host.set_tail_mode(0);
    for (int k = 0; k < 3; k++) host.plan_res(k, host.rng.range(-4096, 4096), 0);
    host.subset_completes = 0;
    host.push_marker(66, 6);
    host.subset_completes = 1;
    drain("marker with too few residual words");
    host.expected_errors[ERR_TIMEOUT] = 1'b1;
    check_errors("timeout with three residual words");
    reg_expect(REG_RESIDUALS, 32'h0);
    clear_errors(4'b0001);
    host.holdback_check = 1;
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    set_subset(6, 1);
    host.random_denoms(0, 1, 4000);
    host.push_denoms();
    drain("denominator load");
    host.push_ray(0, 100, RAY_TRACK);
    for (int b = 3; b < 16; b++) host.plan_res(b, host.rng.range(-4096, 4096), 1);
    for (int b = 0; b < 3; b++) host.plan_res(b, host.rng.range(-4096, 4096), 1, (b == 0) ? 600 : 0);
    host.push_marker(67);
    host.push_unload_all(0);
    drain("subset after a timeout");

    // TIMEOUT = 0 waits for the residuals however long they take
    reg_write(REG_TIMEOUT, 32'd0);
    host.subset_completes = 0;
    host.push_marker(68, 1);
    host.subset_completes = 1;
    start = host.cycle;
    wait_core(start + 4000);
    reg_expect(REG_STATUS, 32'h3);
    host.check(!ray_in_ready, "registers: input open while residuals are missing");
    host.plan_res(5, 1, 0);
    drain("late residual word");
    reg_expect(REG_STATUS, 32'h0);
    reg_write(REG_TIMEOUT, TIMEOUT_RESET);
    host.push_unload(0, 1'b0, 7);
    drain("final unload");
    check_errors("registers");
  endtask

  // MARKER HELD THROUGH A TIMEOUT

  // One view of 8 rays in rows 20 to 27, either on voxel centres or with a pitch of 300/1024
  // voxel so that every ray is a group of its own.
  task automatic held_marker_setup(bit tail, longint pitch);
    configure(tail, 0, 0, 0, 0, 1);
    write_view(0, host.make_view(20 * 1024, 0, pitch, 0, 16384, 100, 8, 300));
    table_settle();
    host.random_image(20000, 40000);
    host.random_denoms(0, 1, 4);
    host.push_image();
    host.push_denoms();
    drain("tile load");
    reg_write(REG_TIMEOUT, 32'd60);
    host.holdback_check = 0;
    host.order_check = 1;
  endtask

  // Three hits fill the output while ray_out_ready is low, and the marker behind them times out.
  task automatic hold_marker(int sequence_number);
    host.out_ready_percent = 0;
    wait_core(host.cycle + 4);
    for (int b = 0; b < 3; b++) host.push_ray(0, 102 + b, RAY_TRACK);
    host.subset_completes = 0;
    host.push_marker(sequence_number, 0);
    host.subset_completes = 1;
    while (host.send_q.size() > 0 || host.offering) @(posedge clk);
    wait_core(host.marker_accept_cycle + 150);
    host.expected_errors[ERR_TIMEOUT] = 1'b1;
    check_errors("while ray_out_ready is low");
  endtask

  // Gives up at the limit or at the first new error.
  task automatic wait_marker_out(ray_word_t marker, int limit, string what);
    longint start;
    int     errors;
    start = host.cycle;
    errors = host.errors;
    while (host.exp_out.exists(marker) && host.cycle - start < limit && host.errors == errors) @(posedge clk);
    if (host.exp_out.exists(marker) && host.errors == errors)
      host.fail($sformatf("%s did not leave ray_out within %0d cycles", what, limit));
  endtask

  // Failures after the first of a step keep its label.
  task automatic end_held_marker();
    host.send_q.delete();
    core_reset_pulse(4);
    wait_core(host.cycle + 8);
    host.order_check = 0;
    host.holdback_check = 1;
    host.out_ready_percent = 100;
  endtask

  // A TIMEOUT in DRAIN with the marker held, and residual words of an abandoned subset
  task automatic run_timeouts();
    run_marker_timeout();
    run_late_residuals();
  endtask

  // A capture during backprojection, and a ring reset during a table derivation
  task automatic run_overlaps();
    run_bp_capture();
    run_ring_reset_commit();
  endtask

  task automatic run_marker_timeout();
    int          errors;
    view_entry_t entry;
    longint      marker_left;
    start_up();

    // not the tail, marker alone
    held_marker_setup(0, 1024);
    host.label = "marker_timeout, marker held at the TIMEOUT";
    errors = host.errors;
    hold_marker(70);
    host.out_ready_percent = 100;
    wait_marker_out(marker_word(70, 0), 2000, "after a TIMEOUT in DRAIN, the held marker (N = 0)");
    if (host.errors == errors) begin
      host.push_unload_all(0);
      drain("unload after the abandoned subset", 20000);
      clear_errors(4'b0001);
    end
    end_held_marker();

    // not the tail, next subset sent behind the held marker
    host.label = "";
    held_marker_setup(0, 1024);
    host.label = "marker_timeout, next subset behind the held marker";
    errors = host.errors;
    hold_marker(71);
    // the next subset projects eight hits in DRAIN, longer than the TIMEOUT of 60 that held the marker
    reg_write(REG_TIMEOUT, 32'd20000);
    host.push_view_rays(0, RAY_TRACK);
    host.plan_window_residuals(RES_SMALL, 1);
    host.push_marker(72);
    host.push_unload_all(0);
    wait_core(host.cycle + 100);
    host.out_ready_percent = 100;
    wait_marker_out(marker_word(71, 0), 2000, "after a TIMEOUT in DRAIN, the held marker (N = 0)");
    if (host.errors == errors) begin
      drain("subset sent behind the held marker", 20000);
      check_counters(8, 8, 72, 8);
      clear_errors(4'b0001);
    end
    end_held_marker();

    // not the tail, the next subset's marker accepted while the held marker is still inside, with
    // its residual word already captured: only its own marker may end its DRAIN
    host.label = "";
    held_marker_setup(0, 1024);
    host.label = "marker_timeout, next marker behind the held marker";
    errors = host.errors;
    hold_marker(74);
    reg_write(REG_TIMEOUT, 32'd20000);
    entry = host.model.entries[host.model.slot_entry(0)];
    for (int b = entry.win_lo; b <= entry.win_hi; b++)
      host.plan_res(entry.cfg.base + b, host.rng.range(-4096, 4096), 1'b0, (b == entry.win_lo) ? 30 : 0);
    host.push_ray(0, entry.cfg.first + 5, RAY_TRACK);
    host.push_marker(75, entry.win_hi - entry.win_lo + 1);
    while (host.send_q.size() > 0 || host.offering) @(posedge clk);
    wait_core(host.cycle + 60);
    host.out_ready_percent = 100;
    wait_marker_out(marker_word(74, 0), 2000, "after a TIMEOUT in DRAIN, the held marker (N = 0)");
    wait_marker_out(marker_word(75, entry.win_hi - entry.win_lo + 1), 2000, "the next subset's marker");
    if (host.errors == errors) begin
      // backprojection of one group (128 cycles) and the update (1,024) follow the marker's departure
      marker_left = host.cycle;
      while (!ray_in_ready && host.cycle - marker_left < 5000) @(posedge clk);
      host.check(host.cycle - marker_left >= 1152,
                 $sformatf("the input opened %0d cycles after the subset's own marker left", host.cycle - marker_left));
      host.push_unload_all(0);
      drain("subset whose marker waited behind the held marker", 20000);
      clear_errors(4'b0001);
    end
    end_held_marker();

    // the tail, whose one-ray groups keep DRAIN open past the TIMEOUT
    host.label = "";
    held_marker_setup(1, 300);
    host.label = "marker_timeout, tail";
    errors = host.errors;
    host.push_view_rays(0, RAY_TRACK);
    host.subset_completes = 0;
    host.push_marker(73);
    host.subset_completes = 1;
    while (host.send_q.size() > 0 || host.offering) @(posedge clk);
    wait_marker_out(marker_word(73, 8), 3000, "after a TIMEOUT in DRAIN, the tail's marker");
    host.expected_errors[ERR_TIMEOUT] = 1'b1;
    check_errors("tail after the TIMEOUT");
    if (host.errors == errors) begin
      host.push_unload_all(0);
      drain("unload after the abandoned subset", 20000);
      clear_errors(4'b0001);
    end
    host.label = "";
    host.order_check = 0;
    host.holdback_check = 1;
  endtask

  // LATE RESIDUALS

  task automatic run_late_residuals();
    int        a;
    longint    accepted;
    bit [31:0] value;
    a = 300;
    start_up();
    configure(0, 0, 0, 0, 0, 1);
    write_view(0, host.make_view(0, 0, 1024, 0, 16384, 100, 64, a));
    table_settle();
    host.random_image(20000, 40000);
    host.random_denoms(0, 1, 4);
    host.push_image();
    host.push_denoms();
    drain("tile load");

    // a full subset leaves every index of the view known
    host.plan_window_residuals(RES_SMALL, 1);
    host.push_marker(80, 64);
    drain("first subset");

    // words a and a+1 and the marker with N = 4; the subset times out and a+2 and a+3 come late
    host.label = "late_residuals, abandoned subset";
    set_subset(0, 1);
    reg_write(REG_TIMEOUT, 32'd100);
    host.holdback_check = 0;
    host.plan_res(a, host.rng.range(-4096, 4096), 0);
    host.plan_res(a + 1, host.rng.range(-4096, 4096), 0);
    while (host.res_q.size() > 0) @(posedge clk);
    wait_core(host.cycle + 4);
    host.subset_completes = 0;
    host.push_marker(81, 4);
    host.subset_completes = 1;
    while (host.send_q.size() > 0 || host.offering) @(posedge clk);
    accepted = host.marker_accept_cycle;
    wait_core(accepted + 159);
    host.plan_res(a + 2, host.rng.range(-4096, 4096), 0);
    wait_core(accepted + 169);
    host.plan_res(a + 3, host.rng.range(-4096, 4096), 0);
    drain("abandoned subset", 5000);
    reg_expect(REG_STATUS, 32'h0);
    host.expected_errors[ERR_TIMEOUT] = 1'b1;
    check_errors("after the late words");
    clear_errors(4'b0001);
    host.holdback_check = 1;

    // the same subset again, with new words a to a+3; a+2 and a+3 come 500 cycles after a+1
    host.label = "late_residuals, resent subset";
    reg_write(REG_TIMEOUT, 32'd3000);
    host.plan_res(a, host.rng.range(-4096, 4096), 1);
    host.plan_res(a + 1, host.rng.range(-4096, 4096), 1);
    host.plan_res(a + 2, host.rng.range(-4096, 4096), 1, 500);
    host.plan_res(a + 3, host.rng.range(-4096, 4096), 1);
    host.push_marker(82, 4);
    host.push_unload_all(0);
    while (host.res_q.size() > 2) @(posedge clk);
    wait_core(host.cycle + 8);
    reg_read(REG_STATUS, value);
    if (host.res_q.size() != 2) host.fail($sformatf("word %0d was sent before STATUS was read", a + 2));
    host.check(value[2:0] == 3'd3,
               $sformatf("with only words %0d and %0d of its own captured, STATUS.PHASE reads %0d, not RESIDUAL (3)",
                         a, a + 1, value[2:0]));
    drain("resent subset", 20000);
    reg_expect(REG_MARKER, {16'd82, 16'd4});
    check_errors("late_residuals");
    host.label = "";
  endtask

  // CAPTURE DURING BACKPROJECTION

  // Columns 0, 21, 42 and 63 of the image, which hold every row once.
  task automatic unload_columns();
    int columns[4] = '{0, 21, 42, 63};
    foreach (columns[c])
      for (int q = 0; q < 16; q++) host.push_unload(0, 1'b0, voxel_word(columns[c], 4 * q));
  endtask

  task automatic run_bp_capture();
    int     a, extra, errors;
    int     offsets[$];
    string  hits;
    a = 734;
    extra = a + 700;
    for (int d = 0; d <= 40; d++) offsets.push_back(d);
    offsets = {offsets, 48, 56, 64, 80, 96, 112, 128, 138};
    start_up();
    configure(0, 0, 0, 0, 0, 1);
    write_view(0, host.make_view(0, 0, 1024, 0, 16384, 200, 64, a));
    write_view(1, host.make_view(5 * 1024, 0, 1024, 0, 16384, 400, 1, extra));
    table_settle();
    host.random_image(20000, 40000);
    host.random_denoms(0, 1, 1);
    host.push_image();
    host.push_denoms();
    drain("tile load");

    // All 64 words come after the marker, two cycles apart, and the extra word d + 2 cycles
    // after the last of them.
    hits = "";
    foreach (offsets[i]) begin
      host.label = $sformatf("bp_capture, word %0d %0d cycles after the last of the subset's 64", extra,
                             offsets[i] + 2);
      errors = host.errors;
      set_subset(0, 1);
      host.plan_window_residuals(RES_SMALL, 1);
      host.plan_res(extra, host.rng.range(-4096, 4096), 1, offsets[i]);
      host.push_marker(200 + i, 64);
      unload_columns();
      drain("subset", 20000);
      if (host.errors != errors) begin
        hits = {hits, $sformatf(" %0d", offsets[i] + 2)};
        for (int x = 0; x < tile_side; x++)
          for (int y = 0; y < tile_side; y++) host.image_buf[x][y] = 16'(host.model.voxel[x][y]);
        host.push_image();
        drain("image reload", 20000);
      end
    end
    if (hits != "") $display("bp_capture: image wrong with the extra word at%s cycles", hits);

    // the extra word is read back by the one ray of entry 1
    host.label = $sformatf("bp_capture, ray that reads index %0d", extra);
    set_subset(1, 1);
    host.plan_res(5, host.rng.range(-4096, 4096), 1);
    host.push_marker(299, 1);
    unload_columns();
    drain("subset on entry 1", 20000);
    host.label = "";
    check_errors("bp_capture");
  endtask

  // POWER-UP STATE OF THE RING CROSSING

  // A request that random power-up state can leave in the crossing: the level high and the held
  // words a write. No sequence at the pins leaves it, and the bench does not reach inside the
  // design, so the run raises an event with the request and tests/powerup/powerup_tb.sv, which
  // holds this bench, deposits it. Without that wrapper the run checks a clean power-up.
  event      powerup_event;
  int        powerup_addr;
  bit [31:0] powerup_data;

  task automatic crossing_deposit(int addr, bit [31:0] data);
    powerup_addr = addr;
    powerup_data = data;
    #0.001;
    -> powerup_event;
  endtask

  // A two-state simulator starts every register at 0, which asserts the ring reset from time zero
  // and clears the level at the first ring edge. The deposit is repeated after the first two edges,
  // so that the level lasts until the third, as it does when the synchronizer powers up released.
  task automatic crossing_deposit_held(int addr, bit [31:0] data);
    crossing_deposit(addr, data);
    fork
      repeat (2) begin
        @(posedge ring_clk);
        #0.01;
        crossing_deposit(addr, data);
      end
    join_none
  endtask

  // Each pin rises the given cycles of its own clock after both fell.
  task automatic powerup_resets(int core_cycles, int ring_cycles);
    fork
      begin
        #(period_ns * core_cycles);
        rst_n = 1'b1;
      end
      begin
        #(4.0 * ring_cycles);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  task automatic powerup_check(string order);
    host.label = {"powerup_ring, ", order};
    repeat (4) @(posedge ring_clk);
    host.monitors_on = 1;
    reg_expect(REG_CONFIG, 32'h0);
    reg_expect(REG_TIMEOUT, TIMEOUT_RESET);
    reg_expect(REG_SUBSET, 32'h0);
    reg_expect(REG_ERROR, 32'h0);
    host.label = "";
  endtask

  // The pins fall together 0.5 ns after a ring edge, with the request deposited at once.
  task automatic powerup_again(int addr, int core_cycles, int ring_cycles, string order);
    @(posedge ring_clk);
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    crossing_deposit(addr, 32'h1);
    host.core_reset_bookkeeping();
    powerup_resets(core_cycles, ring_cycles);
    powerup_check(order);
  endtask

  task automatic run_powerup_ring();
    // from time zero, with both pins low from the start
    crossing_deposit_held(REG_CONFIG, 32'h1);
    powerup_resets(5, 5);
    powerup_check("resets released together from power-up");

    powerup_again(REG_CONFIG, 5, 5, "resets released together");
    powerup_again(REG_TIMEOUT, 5, 5, "resets released together, TIMEOUT in the crossing");
    powerup_again(REG_CONFIG, 200, 5, "ring reset released first");
    powerup_again(REG_CONFIG, 5, 60, "core reset released first");
    powerup_again(REG_TIMEOUT, 5, 60, "core reset released first, TIMEOUT in the crossing");
    check_errors("powerup_ring");
  endtask

  // RING RESET DURING A TABLE DERIVATION

  task automatic run_ring_reset_commit();
    int         offsets[7] = '{2, 5, 20, 50, 100, 200, 280};
    bit [7:0]   bytes[$];
    bit [7:0]   origin_answer[$];
    bit [7:0]   commit_answer[$];
    ring_packet packet;
    view_cfg_t  v;
    longint     last_byte, reset_cycle;
    bit [31:0]  value;
    bit         answered;
    string      text;
    start_up();
    configure(0, 0, 0, 0, 0, 1);
    v = host.make_view(-1024 - 2040 * 1024 + 1, 0, 1024, 0, 16384, 0, 2048, 0);
    ring_bytes(origin_answer, 8'h40, REG_ORIGIN, 32'h1234_5678, 1);
    ring_bytes(commit_answer, 8'h40, REG_VIEW_COMMIT, 32'h0, 1);

    foreach (offsets[i]) begin
      host.label = $sformatf("ring_reset_commit, ring reset %0d ring cycles after the commit for %0d cycles",
                             offsets[i], 4 + i % 3);
      for (int k = 0; k < 4; k++) reg_write(REG_VIEW_DATA0 + k, view_data(v, k));

      // the commit's answer may be lost, so it is sent outside the host's requests
      ring_rx.delete();
      ring_bytes(bytes, ring_header(0, 0, 0), REG_VIEW_COMMIT, 32'(10 + i), 1);
      ring_send(bytes);
      last_byte = ring_cycle - 2;
      while (ring_cycle < last_byte + offsets[i] - 1) @(posedge ring_clk);
      reset_cycle = ring_cycle + 1;
      ring_reset_pulse(4 + i % 3);
      repeat (6) @(posedge ring_clk);

      ring_bytes(bytes, ring_header(0, 0, 0), REG_ORIGIN, 32'h1234_5678, 1);
      ring_send(bytes);
      repeat (600) @(posedge ring_clk);
      // the ORIGIN write answered with its own value, or dropped; the commit's own answer may still come
      answered = 0;
      while (ring_rx.size() > 0) begin
        packet = ring_rx.pop_front();
        if (packet.start < reset_cycle || packet.bytes == commit_answer) continue;
        if (packet.bytes == origin_answer && !answered) begin
          answered = 1;
        end else begin
          text = "";
          foreach (packet.bytes[b]) text = {text, $sformatf(" %02h", packet.bytes[b])};
          host.fail($sformatf("write of 12345678 to ORIGIN answered%s", text));
        end
      end
      reg_read(REG_ORIGIN, value);
      if (answered) host.check(value == 32'h1234_5678, $sformatf("answered write, ORIGIN reads %08h", value));
      else host.check(value == 32'h1234_5678 || value == 32'h0, $sformatf("write dropped, ORIGIN reads %08h", value));
      reg_expect(REG_STATUS, 32'h0);
      reg_write(REG_ORIGIN, 32'h0);
    end
    host.label = "";
    check_errors("ring_reset_commit");
  endtask
