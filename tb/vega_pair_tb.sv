`timescale 1ns / 1ps

`include "vega_pair_host.svh"

module vega_pair_tb;
  import vega_model_pkg::*;
  import vega_sqs_host_pkg::*;
  import vega_pair_host_pkg::*;

  // PINS

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [31:0] scan_in = '0;
  wire  [31:0] scan_out;

  logic        ray_in_valid = 1'b0;
  logic [1:0]  ray_in_kind = '0;
  logic [79:0] ray_in_data = '0;
  wire         ray_in_ready;
  wire         ray_out_valid;
  wire  [1:0]  ray_out_kind;
  wire  [79:0] ray_out_data;
  logic        ray_out_ready = 1'b1;

  logic        res_in_valid = 1'b0;
  logic [10:0] res_in_index = '0;
  logic [31:0] res_in_data = '0;
  wire         res_out_valid;
  wire  [10:0] res_out_index;
  wire  [31:0] res_out_data;

  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;

  // The resetalone run needs a core reset pin for each engine, which the pair does not have. It
  // runs on a second pair built here from two engines, wired as the integration notes wire the
  // pair, and the bench stops the clocks of whichever pair a run does not use.
  bit          split_run = 0;

  initial split_run = $test$plusargs("test=resetalone");

  wire         pair_clk = clk & ~split_run;
  wire         pair_ring_clk = ring_clk & ~split_run;
  wire         split_clk = clk & split_run;
  wire         split_ring_clk = ring_clk & split_run;

  wire         pair_ray_in_ready;
  wire         pair_ray_out_valid;
  wire  [1:0]  pair_ray_out_kind;
  wire  [79:0] pair_ray_out_data;
  wire         pair_res_out_valid;
  wire  [10:0] pair_res_out_index;
  wire  [31:0] pair_res_out_data;
  wire         pair_ring_out_valid;
  wire  [7:0]  pair_ring_out_data;

  vega_pair dut (
    .clk           (pair_clk),
    .ring_clk      (pair_ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ray_in_valid  (ray_in_valid),
    .ray_in_kind   (ray_in_kind),
    .ray_in_data   (ray_in_data),
    .ray_in_ready  (pair_ray_in_ready),
    .ray_out_valid (pair_ray_out_valid),
    .ray_out_kind  (pair_ray_out_kind),
    .ray_out_data  (pair_ray_out_data),
    .ray_out_ready (ray_out_ready),
    .res_in_valid  (res_in_valid),
    .res_in_index  (res_in_index),
    .res_in_data   (res_in_data),
    .res_out_valid (pair_res_out_valid),
    .res_out_index (pair_res_out_index),
    .res_out_data  (pair_res_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(pair_ring_out_valid),
    .ring_out_data (pair_ring_out_data)
  );

  // SPLIT PAIR

  logic        north_alone_n = 1'b1;
  logic        south_alone_n = 1'b1;
  wire         split_north_rst_n = rst_n & north_alone_n;
  wire         split_south_rst_n = rst_n & south_alone_n;

  wire         split_ray_in_ready;
  wire         split_ray_out_valid;
  wire  [1:0]  split_ray_out_kind;
  wire  [79:0] split_ray_out_data;
  wire         split_res_out_valid;
  wire  [10:0] split_res_out_index;
  wire  [31:0] split_res_out_data;
  wire         split_ring_out_valid;
  wire  [7:0]  split_ring_out_data;
  wire  [15:0] split_north_scan_out;
  wire  [15:0] split_south_scan_out;

  wire         seam_ray_valid;
  wire  [1:0]  seam_ray_kind;
  wire  [79:0] seam_ray_data;
  wire         seam_ray_ready;
  wire         seam_res_valid;
  wire  [10:0] seam_res_index;
  wire  [31:0] seam_res_data;
  wire         seam_ring_valid;
  wire  [7:0]  seam_ring_data;

  vega_sqs split_north (
    .clk           (split_clk),
    .ring_clk      (split_ring_clk),
    .rst_n         (split_north_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:0]),
    .scan_out      (split_north_scan_out),
    .ray_in_valid  (ray_in_valid),
    .ray_in_kind   (ray_in_kind),
    .ray_in_data   (ray_in_data),
    .ray_in_ready  (split_ray_in_ready),
    .ray_out_valid (seam_ray_valid),
    .ray_out_kind  (seam_ray_kind),
    .ray_out_data  (seam_ray_data),
    .ray_out_ready (seam_ray_ready),
    .res_in_valid  (seam_res_valid),
    .res_in_index  (seam_res_index),
    .res_in_data   (seam_res_data),
    .res_out_valid (split_res_out_valid),
    .res_out_index (split_res_out_index),
    .res_out_data  (split_res_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(seam_ring_valid),
    .ring_out_data (seam_ring_data)
  );

  vega_sqs split_south (
    .clk           (split_clk),
    .ring_clk      (split_ring_clk),
    .rst_n         (split_south_rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:16]),
    .scan_out      (split_south_scan_out),
    .ray_in_valid  (seam_ray_valid),
    .ray_in_kind   (seam_ray_kind),
    .ray_in_data   (seam_ray_data),
    .ray_in_ready  (seam_ray_ready),
    .ray_out_valid (split_ray_out_valid),
    .ray_out_kind  (split_ray_out_kind),
    .ray_out_data  (split_ray_out_data),
    .ray_out_ready (ray_out_ready),
    .res_in_valid  (res_in_valid),
    .res_in_index  (res_in_index),
    .res_in_data   (res_in_data),
    .res_out_valid (seam_res_valid),
    .res_out_index (seam_res_index),
    .res_out_data  (seam_res_data),
    .ring_in_valid (seam_ring_valid),
    .ring_in_data  (seam_ring_data),
    .ring_out_valid(split_ring_out_valid),
    .ring_out_data (split_ring_out_data)
  );

  assign ray_in_ready = split_run ? split_ray_in_ready : pair_ray_in_ready;
  assign ray_out_valid = split_run ? split_ray_out_valid : pair_ray_out_valid;
  assign ray_out_kind = split_run ? split_ray_out_kind : pair_ray_out_kind;
  assign ray_out_data = split_run ? split_ray_out_data : pair_ray_out_data;
  assign res_out_valid = split_run ? split_res_out_valid : pair_res_out_valid;
  assign res_out_index = split_run ? split_res_out_index : pair_res_out_index;
  assign res_out_data = split_run ? split_res_out_data : pair_res_out_data;
  assign ring_out_valid = split_run ? split_ring_out_valid : pair_ring_out_valid;
  assign ring_out_data = split_run ? split_ring_out_data : pair_ring_out_data;

  // CLOCKS

  real   period_ns = 0.709;
  string test = "chain";
  bit    trace = 0;

  initial trace = $test$plusargs("trace");

  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    #0.2;
    forever begin
      clk = 1'b1;
      #(period_ns - low_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    #1.3;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // HOST

  vega_pair_host host = new();
  bit            core_reset_event = 0;

  always @(negedge rst_n) core_reset_event = 1'b1;

  always @(posedge clk) begin
    host.cycle++;
    if (trace && ((ray_in_valid && ray_in_ready) || (ray_out_valid && ray_out_ready) || res_in_valid || res_out_valid))
      $display("core %0d: in %0d%0d %0d:%h out %0d%0d %0d:%h res_in %0d %0d:%h res_out %0d %0d:%h", host.cycle,
               ray_in_valid, ray_in_ready, ray_in_kind, ray_in_data, ray_out_valid, ray_out_ready, ray_out_kind,
               ray_out_data, res_in_valid, res_in_index, res_in_data, res_out_valid, res_out_index, res_out_data);
    host.pair_edge(rst_n, core_reset_event, ray_in_valid, ray_in_ready, ray_out_valid, {ray_out_kind, ray_out_data},
                   ray_out_ready, res_in_valid, res_in_index, res_in_data, res_out_valid, res_out_index,
                   res_out_data);
    core_reset_event = 1'b0;
    if (split_run) seam_edge();
    if (host.monitors_on) begin
      assert (!$isunknown({ray_in_ready, ray_out_valid, res_out_valid}))
      else host.fail("unknown value on ray_in_ready, ray_out_valid or res_out_valid");
      assert (!ray_out_valid || !$isunknown({ray_out_kind, ray_out_data})) else host.fail("unknown value on ray_out");
      assert (!res_out_valid || !$isunknown({res_out_index, res_out_data})) else host.fail("unknown value on res_out");
    end
    if (host.errors > 200) finish_run();
    if (host.drive_pins) begin
      ray_in_valid <= host.next_ray_valid;
      {ray_in_kind, ray_in_data} <= host.next_ray_word;
      ray_out_ready <= host.next_out_ready;
      res_in_valid <= host.next_res_valid;
      res_in_index <= host.next_res_index;
      res_in_data <= host.next_res_data;
    end
  end

  // SEAM OF THE SPLIT PAIR

  // Each engine's ports close from the third edge after its pin falls and open again at the
  // fourth edge after it rises (interface page, section "Resets"), counted as the host counts them.
  int        split_low_edges[2] = '{0, 0};
  int        split_quiet[2] = '{3, 3};
  bit        split_closed[2] = '{1, 1};
  int        north_calm = 0;          // edges in a row with u_north's pin high and its ports open
  bit        seam_held = 0;
  ray_word_t seam_held_word;
  bit [43:0] seam_res_hist[4] = '{4{44'd0}};
  longint    seam_last_res = -10;
  longint    seam_rays = 0;
  longint    seam_residuals = 0;
  longint    seam_ray_cycle = -1;
  longint    seam_marker_cycle = -1;
  bit        seam_taken[ray_word_t];
  bit        north_reset_seen = 0;
  int        lone_engine = -1;
  longint    lone_fall_cycle = -1;
  longint    lone_rise_cycle = -1;
  longint    lone_last_edge = -1;     // last transfer at the reset engine's ports, from the fall
  longint    lone_first_edge = -1;    // first after the release, from the release

  function automatic void lone_transfer(int engine);
    if (engine != lone_engine || lone_fall_cycle < 0) return;
    if (lone_rise_cycle < 0 || host.cycle <= lone_rise_cycle) lone_last_edge = host.cycle - lone_fall_cycle;
    else if (lone_first_edge < 0) lone_first_edge = host.cycle - lone_rise_cycle;
  endfunction

  function automatic void seam_edge();
    bit        pins[2];
    bit        gated;
    bit [43:0] source;
    ray_word_t word;
    pins[0] = split_north_rst_n;
    pins[1] = split_south_rst_n;
    for (int e = 0; e < 2; e++) begin
      gated = !pins[e] || split_quiet[e] > 0;
      if (!pins[e]) split_quiet[e] = 3;
      else if (split_quiet[e] > 0) split_quiet[e]--;
      split_low_edges[e] = pins[e] ? 0 : split_low_edges[e] + 1;
      split_closed[e] = pins[e] ? gated : split_low_edges[e] >= 3;
    end
    north_calm = (!pins[0] || split_closed[0]) ? 0 : north_calm + 1;
    if (!host.monitors_on) return;

    // ports of an engine in reset
    if (split_closed[0] && (split_ray_in_ready || seam_ray_valid || split_res_out_valid))
      host.fail($sformatf("u_north's ports open at edge %0d of its reset: ray_in_ready %0d, ray_out_valid %0d, res_out_valid %0d",
                          host.cycle - lone_fall_cycle, split_ray_in_ready, seam_ray_valid, split_res_out_valid));
    if (split_closed[1] && (seam_ray_ready || split_ray_out_valid || seam_res_valid))
      host.fail($sformatf("u_south's ports open at edge %0d of its reset: ray_in_ready %0d, ray_out_valid %0d, res_out_valid %0d",
                          host.cycle - lone_fall_cycle, seam_ray_ready, split_ray_out_valid, seam_res_valid));
    if (ray_in_valid && split_ray_in_ready) lone_transfer(0);
    if (split_ray_out_valid && ray_out_ready) lone_transfer(1);
    if (split_res_out_valid) lone_transfer(0);

    // ray words: held until taken, taken once and whole
    word = {seam_ray_kind, seam_ray_data};
    if (seam_held && !split_closed[0] && (!seam_ray_valid || word != seam_held_word))
      host.fail($sformatf("u_north withdrew or changed the word it offered at the seam: kind %0d data %h",
                          seam_held_word[81:80], seam_held_word[79:0]));
    if (seam_ray_valid && seam_ray_ready) begin
      seam_rays++;
      seam_ray_cycle = host.cycle;
      if (word[81:80] == KIND_MARKER) seam_marker_cycle = host.cycle;
      lone_transfer(0);
      lone_transfer(1);
      if (word[81:80] == KIND_RAY) begin
        if (!host.seam_codes.exists(word))
          host.fail($sformatf("descriptor at the seam that u_north could not have sent: %h", word[79:0]));
        else if (host.seam_codes[word] == 2 && !north_reset_seen)
          host.fail($sformatf("descriptor crossed the seam without u_north's share: %h", word[79:0]));
        if (seam_taken.exists(word))
          host.fail($sformatf("descriptor taken twice at the seam: %h", word[79:0]));
        seam_taken[word] = 1;
      end
    end
    seam_held = seam_ray_valid && !seam_ray_ready;
    seam_held_word = word;

    // residual words: north three cycles after they cross, none invented, none lost by a running u_north
    if (seam_res_valid) begin
      if (host.cycle - seam_last_res < 2) host.fail("residual words less than two cycles apart at the seam");
      seam_last_res = host.cycle;
      seam_residuals++;
      lone_transfer(1);
    end
    source = seam_res_hist[(host.cycle + 1) % 4];
    if (split_res_out_valid && (!source[43] || {split_res_out_index, split_res_out_data} != source[42:0]))
      host.fail($sformatf("res_out word %0d:%h did not cross the seam three cycles earlier", split_res_out_index,
                          split_res_out_data));
    if (source[43] && !split_res_out_valid && north_calm >= 4)
      host.fail($sformatf("residual word %0d:%h crossed the seam and did not leave res_out", source[42:32],
                          source[31:0]));
    seam_res_hist[host.cycle % 4] = {seam_res_valid, seam_res_index, seam_res_data};
  endfunction

  // RING MONITOR

  longint     ring_cycle = 0;
  ring_packet ring_rx[$];
  ring_packet ring_cur;
  bit [8:0]   ring_tx[$];

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (trace && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %0d %02h out %0d %02h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data);
    if (host.monitors_on) begin
      assert (!$isunknown(ring_out_valid)) else host.fail("unknown value on ring_out_valid");
      assert (!ring_out_valid || !$isunknown(ring_out_data)) else host.fail("unknown value on ring_out_data");
    end

    if (!ring_rst_n || !host.monitors_on) begin
      ring_cur = null;
    end else if (ring_out_valid) begin
      if (ring_cur == null) begin
        ring_cur = new();
        ring_cur.start = ring_cycle;
      end
      ring_cur.bytes.push_back(ring_out_data);
    end else if (ring_cur != null) begin
      ring_rx.push_back(ring_cur);
      ring_cur = null;
    end

    if (ring_tx.size() > 0) {ring_in_valid, ring_in_data} <= ring_tx.pop_front();
    else ring_in_valid <= 1'b0;
  end

  // RING HOST

  // Bytes leave from the ring edge block, as in the engine bench; an entry with bit 8 clear is idle.
  task automatic ring_send(bit [7:0] bytes[$]);
    foreach (bytes[i]) ring_tx.push_back({1'b1, bytes[i]});
    ring_tx.push_back({1'b0, 8'(host.noise.next())});
    while (ring_tx.size() > 0) @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic ring_wait(output ring_packet packet, input int limit);
    packet = null;
    repeat (limit) begin
      if (ring_rx.size() > 0) begin
        packet = ring_rx.pop_front();
        return;
      end
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_quiet_check(int ring_cycles, string what);
    repeat (ring_cycles) @(posedge ring_clk);
    if (ring_rx.size() > 0 || ring_cur != null) begin
      host.fail($sformatf("%s: a packet left ring_out where none was due", what));
      ring_rx.delete();
    end
  endtask

  task automatic stray_check(int addr);
    if (ring_rx.size() > 0) begin
      host.fail($sformatf("stray packet on ring_out before an access to register %02h", addr));
      ring_rx.delete();
    end
  endtask

  task automatic reg_access(int hop, int kind, int addr, bit [31:0] data, output bit [31:0] value,
                            input bit [31:0] expected = 0, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [7:0]      bytes[$];
    ring_packet    packet;
    ring_request_t request;
    request.kind = kind;
    request.write = kind == ACCESS_WRITE || kind == ACCESS_RAW;
    request.addr = addr;
    request.data = data;
    request.expected = expected;
    request.mask = mask;
    request.limit = 600;
    stray_check(addr);
    ring_bytes(bytes, ring_header(0, request.write ? 0 : 1, hop), addr, data, request.write);
    ring_send(bytes);
    ring_wait(packet, request.limit);
    if (packet == null) host.fail($sformatf("hop %0d: no answer", hop));
    host.ring_answer(request, packet);
    value = host.ring_value;
  endtask

  task automatic reg_write(int hop, int addr, bit [31:0] data);
    bit [31:0] value;
    reg_access(hop, ACCESS_WRITE, addr, data, value);
  endtask

  task automatic reg_read(int hop, int addr, output bit [31:0] value);
    reg_access(hop, ACCESS_READ, addr, 0, value);
  endtask

  task automatic reg_expect(int hop, int addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_access(hop, ACCESS_EXPECT, addr, 0, value, expected, mask);
  endtask

  // A broadcast write leaves the chain unchanged and unanswered.
  task automatic broadcast_write(int addr, bit [31:0] data);
    bit [7:0]   bytes[$];
    ring_packet packet;
    stray_check(addr);
    ring_bytes(bytes, ring_header(1, 0, 0), addr, data, 1);
    ring_send(bytes);
    ring_wait(packet, 40);
    if (packet == null) host.fail($sformatf("broadcast write of register %02h did not leave the chain", addr));
    else if (packet.bytes != bytes) host.fail($sformatf("broadcast write of register %02h left changed", addr));
    repeat ((addr == REG_VIEW_COMMIT) ? 640 : 32) @(posedge ring_clk);
  endtask

  // Addressed writes, which end when the engine has answered; a commit is answered after its derivation.
  task automatic write_view_to(int hop, int entry, view_cfg_t v);
    if (v.c0 >= (longint'(1) <<< 23) || v.c0 < -(longint'(1) <<< 23))
      host.model.problem($sformatf("entry %0d: C0 %0d does not fit 24 bits", entry, v.c0));
    for (int k = 0; k < 4; k++) reg_write(hop, REG_VIEW_DATA0 + k, view_data(v, k));
    reg_write(hop, REG_VIEW_COMMIT, 32'(entry));
    if (hop == 0) host.north.commit(entry, v);
    else host.south.commit(entry, v);
  endtask

  task automatic write_view_each(int entry, view_cfg_t v);
    write_view_to(0, entry, v);
    write_view_to(1, entry, v);
  endtask

  task automatic clear_errors(int hop);
    bit [31:0] value;
    reg_access(hop, ACCESS_RAW, REG_ERROR, 32'hF, value);
    host.check(value == 0, $sformatf("ERROR of hop %0d answered %08h after a write of ones", hop, value));
    if (hop == 0) host.north_errors = '0;
    else host.expected_errors = '0;
  endtask

  // CHAIN SETUP

  task automatic set_origins(int x0, int y0, int x1, int y1);
    reg_write(0, REG_ORIGIN, {16'(y0), 16'(x0)});
    reg_write(1, REG_ORIGIN, {16'(y1), 16'(x1)});
    host.north.set_origin({16'(y0), 16'(x0)});
    host.south.set_origin({16'(y1), 16'(x1)});
  endtask

  task automatic write_view(int entry, view_cfg_t v);
    if (v.c0 >= (longint'(1) <<< 23) || v.c0 < -(longint'(1) <<< 23))
      host.model.problem($sformatf("entry %0d: C0 %0d does not fit 24 bits", entry, v.c0));
    for (int k = 0; k < 4; k++) broadcast_write(REG_VIEW_DATA0 + k, view_data(v, k));
    broadcast_write(REG_VIEW_COMMIT, 32'(entry));
    host.north.commit(entry, v);
    host.south.commit(entry, v);
  endtask

  task automatic set_subset(int base, int views);
    broadcast_write(REG_SUBSET, {18'd0, 6'(views), 2'd0, 6'(base)});
    host.north.set_subset({18'd0, 6'(views), 2'd0, 6'(base)});
    host.south.set_subset({18'd0, 6'(views), 2'd0, 6'(base)});
  endtask

  task automatic set_exponents(int north_e, int south_e);
    reg_write(0, REG_EXPONENT, 32'(north_e));
    reg_write(1, REG_EXPONENT, 32'(south_e));
    host.north.exponent = north_e;
    host.south.exponent = south_e;
  endtask

  task automatic load_tiles(int north_low, int north_high, int south_low, int south_high);
    host.random_image(north_low, north_high);
    host.random_denoms(3, 1, 2000);
    host.push_tile(0);
    host.random_image(south_low, south_high);
    host.random_denoms(3, 1, 3000);
    host.push_tile(1);
    drain("tile loads");
  endtask

  // RESETS

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    host.monitors_on = 1;
    #0.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic wait_core(longint end_cycle);
    while (host.cycle < end_cycle) @(posedge clk);
  endtask

  task automatic drain(string what, longint limit = 300000);
    longint start;
    start = host.cycle;
    while (!(host.send_q.size() == 0 && !host.offering && host.out_total == 0 && host.res_total == 0 &&
             host.res_q.size() == 0 && !host.input_closed && !host.await_rise && ray_in_ready === 1'b1)) begin
      @(posedge clk);
      if (host.cycle - start > limit) begin
        host.fail($sformatf("%s did not complete: %0d words unsent, %0d ray_out and %0d residual words due",
                            what, host.send_q.size() + host.offering, host.out_total, host.res_total));
        host.clear_expectations();
        host.send_q.delete();
        host.res_q.delete();
        return;
      end
    end
  endtask

  // u_south's update may end after u_north's input has reopened, so its counters are read
  // only once its phase is IDLE again.
  task automatic wait_south_idle(string what);
    bit [31:0] value;
    repeat (200) begin
      reg_read(1, REG_STATUS, value);
      if (value[2:0] == 3'd0) return;
      repeat (100) @(posedge ring_clk);
    end
    host.fail({what, ": u_south did not return to IDLE"});
  endtask

  // CHECKS AT THE END OF A SUBSET

  task automatic check_counters(int sequence_number, int count);
    for (int hop = 0; hop < 2; hop++) begin
      reg_expect(hop, REG_RAYS, host.subset_rays);
      reg_expect(hop, REG_HITS, (hop == 0) ? host.north_hits : host.south_hits);
      reg_expect(hop, REG_MARKER, {16'(sequence_number), 4'd0, 12'(count)});
      reg_expect(hop, REG_RESIDUALS, 32'd0);
      reg_expect(hop, REG_STATUS, 32'd0);
    end
  endtask

  task automatic check_errors(string where);
    bit [31:0] value;
    for (int hop = 0; hop < 2; hop++) begin
      reg_read(hop, REG_ERROR, value);
      if (value[3:0] != ((hop == 0) ? host.north_errors : host.expected_errors))
        host.fail($sformatf("%s: ERROR of hop %0d reads %04b, expected %04b", where, hop, value[3:0],
                            (hop == 0) ? host.north_errors : host.expected_errors));
    end
  endtask

  // u_north's subset is measured at the pins, from its first accepted descriptor to the cycle
  // in which its input reopens. u_south's starts inside the pair, so its CYCLES register is read
  // and held between bounds seen at the pins: it starts at least 3 cycles after u_north's first
  // descriptor and before its first residual word, and ends after its last residual word with
  // an update of at least 1024 cycles.
  task automatic check_cycles(string south_figure, string north_figure);
    bit [31:0] north_value, south_value;
    longint    upper, lower, subset_start;
    subset_start = host.subset_start_cycle;
    if (host.last_subset_cycles < 0) begin
      host.fail({north_figure, ": no subset completed"});
      return;
    end
    reg_read(0, REG_CYCLES, north_value);
    reg_read(1, REG_CYCLES, south_value);
    if (south_figure != "") $display("FIGURE %s %0d", south_figure, south_value);
    if (north_figure != "") $display("FIGURE %s %0d", north_figure, north_value);
    $display("u_north: %0d cycles at the pins, %0d hits; u_south: %0d hits, residual words from cycle %0d to %0d",
             host.last_subset_cycles, host.north_hits, host.south_hits, host.first_res_cycle - subset_start,
             host.last_res_cycle - subset_start);
    if (longint'(north_value) > host.last_subset_cycles + 4 || longint'(north_value) + 4 < host.last_subset_cycles)
      host.fail($sformatf("u_north's CYCLES reads %0d, the bench measured %0d", north_value,
                          host.last_subset_cycles));
    upper = host.cycle - subset_start - 3;
    lower = host.last_res_cycle - host.first_res_cycle + 1024;
    if (longint'(south_value) > upper || longint'(south_value) < lower)
      host.fail($sformatf("u_south's CYCLES reads %0d, outside %0d to %0d", south_value, lower, upper));
  endtask

  // RUNS

  `include "vega_pair_runs.svh"

  task automatic finish_run();
    if (host.north.problems > 0) host.fail({"stimulus for u_north: ", host.north.first_problem});
    if (host.south.problems > 0) host.fail({"stimulus for u_south: ", host.south.first_problem});
    $display("checked %0d ray_out words, %0d residual words, %0d answers", host.checked_out, host.checked_res,
             host.checked_registers);
    if (host.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", host.first_error);
    $finish;
  endtask

  initial begin
    longint limit_ns;
    longint seed;
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    host.rng = new(seed * 1000 + test.len());
    host.noise = new(seed * 7919 + 3);
    for (int k = 0; k < 4; k++) host.res_hist_ok[k] = 0;
    limit_ns = 600000;
    fork
      begin
        #(limit_ns * 1.0);
        host.fail($sformatf("watchdog: run %s still going after %0d ns", test, limit_ns));
        finish_run();
      end
    join_none
    host.self_test();
    case (test)
      "chain":       run_chain();
      "chainstress": run_chainstress();
      "resetalone":  run_resetalone();
      "chainangles": run_chainangles();
      "chainedges":  run_chainedges();
      "groups":      run_groups();
      "northtail":   run_northtail();
      default:       host.fail({"unknown run ", test});
    endcase
    finish_run();
  end

endmodule
