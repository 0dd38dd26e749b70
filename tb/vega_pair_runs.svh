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

  task automatic clear_errors(int hop);
    bit [31:0] value;
    reg_access(hop, ACCESS_RAW, REG_ERROR, 32'hF, value);
    host.check(value == 0, $sformatf("ERROR of hop %0d answered %08h after a write of ones", hop, value));
    if (hop == 0) host.north_errors = '0;
    else host.expected_errors = '0;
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
