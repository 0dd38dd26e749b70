`timescale 1ns / 1ps

`include "vega_sqs_host_pkg.svh"

module vega_sqs_tb;
  import vega_model_pkg::*;
  import vega_sqs_host_pkg::*;

  // PINS

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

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

  vega_sqs dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ray_in_valid  (ray_in_valid),
    .ray_in_kind   (ray_in_kind),
    .ray_in_data   (ray_in_data),
    .ray_in_ready  (ray_in_ready),
    .ray_out_valid (ray_out_valid),
    .ray_out_kind  (ray_out_kind),
    .ray_out_data  (ray_out_data),
    .ray_out_ready (ray_out_ready),
    .res_in_valid  (res_in_valid),
    .res_in_index  (res_in_index),
    .res_in_data   (res_in_data),
    .res_out_valid (res_out_valid),
    .res_out_index (res_out_index),
    .res_out_data  (res_out_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // CLOCKS

  real   period_ns = 0.709;
  string test = "workload";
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

  vega_host host = new();
  bit       core_reset_event = 0;

  always @(negedge rst_n) core_reset_event = 1'b1;

  always @(posedge clk) begin
    host.cycle++;
    if (trace && ((ray_in_valid && ray_in_ready) || (ray_out_valid && ray_out_ready) || res_in_valid || res_out_valid))
      $display("core %0d: in %0d%0d %0d:%h out %0d%0d %0d:%h res_in %0d %0d:%h res_out %0d %0d:%h", host.cycle,
               ray_in_valid, ray_in_ready, ray_in_kind, ray_in_data, ray_out_valid, ray_out_ready, ray_out_kind,
               ray_out_data, res_in_valid, res_in_index, res_in_data, res_out_valid, res_out_index, res_out_data);
    host.out_unknown = $isunknown({ray_out_kind, ray_out_data});
    host.core_edge(rst_n, core_reset_event, ray_in_valid, ray_in_ready, ray_out_valid, {ray_out_kind, ray_out_data},
                   ray_out_ready, res_in_valid, res_in_index, res_in_data, res_out_valid, res_out_index,
                   res_out_data);
    core_reset_event = 1'b0;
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

  // RING MONITOR

  longint     ring_cycle = 0;
  bit         ring_reset_event = 0;
  int         ring_quiet = 0;
  bit         ring_gated = 1;
  bit         ring_closed = 1;
  int         ring_low_edges = 0;
  ring_packet ring_rx[$];
  ring_packet ring_cur;
  bit         ring_in_last = 0;
  longint     ring_in_start = 0;

  bit [8:0]   ring_tx[$];

  always @(negedge ring_rst_n) ring_reset_event = 1'b1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_gated = !ring_rst_n || ring_reset_event || ring_quiet > 0;
    // The port may still send in the two cycles before the reset takes effect.
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    ring_closed = ring_rst_n ? ring_gated : ring_low_edges >= 3;
    if (!ring_rst_n || ring_reset_event) ring_quiet = 3;
    else if (ring_quiet > 0) ring_quiet--;
    ring_reset_event = 1'b0;
    if (trace && (ring_in_valid || ring_out_valid))
      $display("ring %0d: in %0d %02h out %0d %02h, resets %0d%0d, ray_in_ready %0d", ring_cycle, ring_in_valid,
               ring_in_data, ring_out_valid, ring_out_data, rst_n, ring_rst_n, ray_in_ready);

    if (host.monitors_on) begin
      assert (!(ring_closed && ring_out_valid))
      else host.fail("ring_out_valid high in a ring reset or the two cycles after it");
      // From a random start the pin is unknown until the ring reset takes effect.
      if (ring_rst_n || ring_closed) begin
        assert (!$isunknown(ring_out_valid)) else host.fail("unknown value on ring_out_valid");
        assert (!ring_out_valid || !$isunknown(ring_out_data)) else host.fail("unknown value on ring_out_data");
      end
    end

    if (ring_gated || !host.monitors_on) begin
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

    if (ring_in_valid && !ring_in_last) ring_in_start = ring_cycle;
    ring_in_last = ring_in_valid;

    if (ring_tx.size() > 0) {ring_in_valid, ring_in_data} <= ring_tx.pop_front();
    else if (host.drive_pins) ring_in_valid <= 1'b0;
  end

  // RING HOST

  longint table_free_cycle = 0;

  // Bytes are driven from the ring edge block and not from this task, because a nonblocking write
  // from a task that resumed on the same edge raced with the engine's sampling in the simulator.
  // An entry with bit 8 clear is an idle cycle.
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

  // One process performs the register requests that the host object queues.
  initial begin
    bit [7:0]        bytes[$];
    ring_packet      packet;
    ring_request_t   request;
    forever begin
      while (host.ring_requests.size() == 0) @(posedge ring_clk);
      request = host.ring_requests[0];
      if (ring_rx.size() > 0) begin
        host.fail($sformatf("stray packet on ring_out before an access to register %02h", request.addr));
        ring_rx.delete();
      end
      ring_bytes(bytes, ring_header(0, request.write ? 0 : 1, 0), request.addr, request.data, request.write);
      ring_send(bytes);
      ring_wait(packet, request.limit);
      host.ring_answer(request, packet);
      void'(host.ring_requests.pop_front());
      host.ring_done++;
    end
  end

  task automatic ring_requests_done();
    while (host.ring_done != host.ring_issued) @(posedge ring_clk);
  endtask

  task automatic reg_access(bit write, int addr, bit [31:0] data, output bit [31:0] value, input int limit = 600);
    host.ring_request(write ? ACCESS_RAW : ACCESS_READ, addr, data, 0, 0, limit);
    ring_requests_done();
    value = host.ring_value;
  endtask

  task automatic reg_write(int addr, bit [31:0] data);
    host.ring_request(ACCESS_WRITE, addr, data);
    ring_requests_done();
  endtask

  task automatic reg_read(int addr, output bit [31:0] value);
    host.ring_request(ACCESS_READ, addr, 0);
    ring_requests_done();
    value = host.ring_value;
  endtask

  task automatic clear_errors(bit [3:0] bits);
    bit [31:0] value;
    reg_access(1, REG_ERROR, 32'(bits), value);
    host.expected_errors &= ~bits;
    if (value[3:0] != host.expected_errors)
      host.fail($sformatf("ERROR write of %04b answered %04b, expected %04b", bits, value[3:0], host.expected_errors));
  endtask

  task automatic reg_expect(int addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    host.ring_request(ACCESS_EXPECT, addr, 0, expected, mask);
    ring_requests_done();
  endtask

  // ENGINE SETUP

  task automatic configure(bit tail, int x0, int y0, int e, int base, int views);
    host.configure(tail, x0, y0, e, base, views);
    ring_requests_done();
  endtask

  task automatic set_subset(int base, int views);
    reg_write(REG_SUBSET, {18'd0, 6'(views), 2'd0, 6'(base)});
    host.model.subset_base = base;
    host.model.subset_views = views;
  endtask

  task automatic set_exponent(int e);
    reg_write(REG_EXPONENT, 32'(e));
    host.model.exponent = e;
  endtask

  task automatic wait_core(longint end_cycle);
    while (host.cycle < end_cycle) @(posedge clk);
  endtask

  task automatic write_view(int entry, view_cfg_t v);
    wait_core(table_free_cycle);
    host.write_view(entry, v);
    ring_requests_done();
    table_free_cycle = host.cycle + v.count + 64 + 8;
  endtask

  task automatic table_settle();
    wait_core(table_free_cycle);
  endtask

  // RESETS

  task automatic both_resets(int core_cycles, int ring_cycles);
    fork
      core_reset_pulse(core_cycles);
      ring_reset_pulse(ring_cycles);
    join
  endtask

  // Asserted 30% into a cycle and held for exactly the given number of clock periods.
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    // The engine runs on, and may still trade at its ports, until the reset takes effect two
    // edges after the pin falls.
    repeat (2) @(posedge clk);
    #(period_ns * 0.1);
    host.core_reset_bookkeeping();
    repeat (cycles - 2) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
  endtask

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

  // CHECKS AT THE END OF A SUBSET

  task automatic check_counters(int rays, int hits, int sequence_number, int count);
    host.check_counters(rays, hits, sequence_number, count);
    ring_requests_done();
  endtask

  task automatic check_errors(string where);
    bit [31:0] value;
    reg_read(REG_ERROR, value);
    if (value[3:0] != host.expected_errors)
      host.fail($sformatf("%s: ERROR reads %04b, expected %04b", where, value[3:0], host.expected_errors));
  endtask

  task automatic check_cycles(string figure);
    bit [31:0] value;
    if (host.last_subset_cycles < 0) begin
      host.fail({figure, ": no subset completed"});
      return;
    end
    $display("FIGURE %s %0d", figure, host.last_subset_cycles);
    // CYCLES ends with the update and the figure with the reopened input, so a few cycles apart.
    reg_read(REG_CYCLES, value);
    if (longint'(value) > host.last_subset_cycles + 4 || longint'(value) + 4 < host.last_subset_cycles)
      host.fail($sformatf("CYCLES reads %0d, the bench measured %0d", value, host.last_subset_cycles));
  endtask

  // RUNS

  `include "vega_sqs_runs.svh"

  task automatic finish_run();
    if (host.model.problems > 0) host.fail({"stimulus: ", host.model.first_problem});
    $display("checked %0d ray_out words, %0d tail residuals, %0d passed residuals, %0d miss latencies, %0d answers",
             host.checked_out, host.checked_res, host.checked_pipe, host.checked_misses, host.checked_registers);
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
    limit_ns = 200000;
    fork
      begin
        #(limit_ns * 1.0);
        host.fail($sformatf("watchdog: run %s still going after %0d ns", test, limit_ns));
        finish_run();
      end
    join_none
    host.self_test();
    case (test)
      "workload":    run_workload();
      "angles":      run_angles();
      "span":        run_span();
      "passthrough": run_passthrough();
      "backtoback":  run_backtoback();
      "edges":       run_edges();
      "resets":      run_resets();
      "bpreset":     run_bpreset();
      "stress":      run_stress();
      "registers":   run_registers();
      "timeouts":    run_timeouts();
      "overlaps":    run_overlaps();
      "powerup":     run_powerup_ring();
      default:       host.fail({"unknown run ", test});
    endcase
    finish_run();
  end

endmodule
