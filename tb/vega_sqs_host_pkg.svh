package vega_sqs_host_pkg;
  import vega_model_pkg::*;

  // TYPES AND CONSTANTS

  typedef struct {
    ray_word_t word;
    bit        miss;
  } send_t;

  typedef struct {
    int        index;
    bit [31:0] data;
    int        epoch;
    bit        after_marker;
    int        pause;
  } res_t;

  typedef struct {
    bit [31:0] data;
    int        epoch;
  } res_expect_t;

  string kind_names[4] = '{"descriptor", "load word", "unload word", "marker"};

  localparam int RES_OFF  = 0;
  localparam int RES_PIPE = 1;
  localparam int RES_TAIL = 2;

  localparam int RAY_TRACK  = 0;   // small residuals of either sign
  localparam int RAY_HIGH   = 1;   // p within 2^16 of the top
  localparam int RAY_SATPOS = 2;   // residual far above the 32-bit range
  localparam int RAY_TIES   = 3;   // weight one half and small residuals

  localparam int RES_SMALL  = 0;
  localparam int RES_POSMAX = 1;
  localparam int RES_NEGMAX = 2;

  localparam int ACCESS_READ   = 0;
  localparam int ACCESS_WRITE  = 1;   // answer must show the written fields
  localparam int ACCESS_EXPECT = 2;   // read compared with an expected value
  localparam int ACCESS_RAW    = 3;   // write whose answer the caller judges

  typedef struct {
    int        kind;
    bit        write;
    int        addr;
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    int        limit;
  } ring_request_t;

  class ring_packet;
    bit [7:0] bytes[$];
    longint   start;
  endclass

  // RING PACKETS

  function automatic bit [7:0] ring_header(bit broadcast, int op, int hop);
    return {broadcast, 2'(op), 5'(hop)};
  endfunction

  function automatic void ring_bytes(ref bit [7:0] bytes[$], input bit [7:0] header, input int addr,
                                     input bit [31:0] data, input bit with_data);
    bytes = {header, 8'(addr)};
    if (with_data) for (int k = 0; k < 4; k++) bytes.push_back(data[8 * k +: 8]);
  endfunction

  function automatic bit [31:0] write_mask(int addr);
    case (addr)
      REG_CONFIG: return 32'h0000_0001;
      REG_ORIGIN, REG_TIMEOUT: return 32'hFFFF_FFFF;
      REG_EXPONENT: return 32'h0000_000F;
      REG_SUBSET: return 32'h0000_3F3F;
      REG_VIEW_DATA0: return 32'h01FF_FFFF;
      REG_VIEW_DATA0 + 1: return 32'h0FFF_FFFF;
      REG_VIEW_DATA0 + 2: return 32'h07FF_FFFF;
      REG_VIEW_DATA0 + 3: return 32'h07FF_0FFF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  // HOST MODEL

  // Stimulus queues, expectations and port monitors of the core side. Everything that takes
  // no simulation time lives here, so that the simulator compiles it once and not at every call.
  class vega_host;
    int    errors = 0;
    string first_error = "";
    longint cycle = 0;
    string label = "";   // names the step in failure messages

    function void fail(string text);
      if (label != "") text = {label, ": ", text};
      if (errors == 0) first_error = text;
      errors++;
      if (errors <= 20) $display("cycle %0d: ERROR %s", cycle, text);
    endfunction

    function void check(bit ok, string text);
      if (!ok) fail(text);
    endfunction

    // MODEL AND STIMULUS STATE

    vega_model model = new();
    vega_rng   rng = new(1);     // data
    vega_rng   noise = new(7);   // handshakes, gaps and idle junk

    bit     tail_mode = 0;
    int     res_mode = RES_OFF;
    bit     in_forward = 0;
    bit     rays_restart = 1;
    int     subset_rays = 0;
    int     subset_hits = 0;
    int     tail_residuals = 0;
    int     res_since_update = 0;
    bit [3:0] expected_errors = '0;
    int     epoch = 0;
    int     marker_epochs[$];
    bit     subset_completes = 1;

    send_t  send_q[$];
    send_t  current;
    bit     offering = 0;
    int     gap_percent = 0;
    bit     idle_junk = 0;
    bit     driver_paused = 0;
    bit     drive_pins = 1;
    int     out_ready_percent = 100;

    res_t   res_q[$];
    int     res_wait = 0;
    int     res_spacing_max = 2;
    bit     res_noise = 0;

    int          exp_out[ray_word_t][$];
    int          out_outstanding[int];
    int          out_total = 0;
    res_expect_t exp_res[int][$];
    int          res_outstanding[int];
    int          res_total = 0;
    longint      miss_accept[ray_word_t];
    bit          latency_check = 0;
    int          unloads_due = 0;   // misses behind an unload at its target are exempt from the latency rule
    bit          holdback_check = 1;
    int          markers_due[int];   // sequence numbers of markers still due, by epoch
    bit          order_check = 0;    // no word may overtake the marker of an earlier subset
    bit          out_unknown = 0;    // ray_out carries X or Z bits in this cycle

    // CORE SIDE MONITOR STATE

    bit     monitors_on = 0;
    int     core_quiet = 0;
    bit     core_gated = 1;
    int     core_low_edges = 0;
    bit     core_closed = 1;
    longint pipe_armed = 0;
    bit     held_out_valid = 0;
    ray_word_t held_out_word;
    bit [43:0] res_hist[4];
    bit     res_hist_ok[4];
    longint last_res_out_cycle = -10;
    longint last_desc_cycle = -10;
    longint first_desc_cycle = -1;
    longint marker_accept_cycle = -1;
    longint subset_start_cycle = -1;
    bit     await_rise = 0;
    longint last_subset_cycles = -1;
    bit     input_closed = 0;
    int     closed_epoch = -1;
    int     marker_out_epoch = -1;
    longint marker_out_cycle = -1;
    longint accepted_words = 0;
    longint first_ready_cycle = -1;
    longint last_accept_cycle = -1;
    ray_word_t last_accept_word;

    longint    checked_out = 0;
    longint    checked_res = 0;
    longint    checked_pipe = 0;
    longint    checked_misses = 0;
    longint    checked_registers = 0;

    bit        next_ray_valid = 0;
    ray_word_t next_ray_word = '0;
    bit        next_out_ready = 1;
    bit        next_res_valid = 0;
    bit [10:0] next_res_index = '0;
    bit [31:0] next_res_data = '0;

    // REGISTER REQUESTS

    ring_request_t ring_requests[$];
    longint        ring_issued = 0;
    longint        ring_done = 0;
    bit [31:0]     ring_value;

    function void ring_request(int kind, int addr, bit [31:0] data, bit [31:0] expected = 0,
                               bit [31:0] mask = 32'hFFFF_FFFF, int limit = 600);
      ring_request_t request;
      request.kind = kind;
      request.write = kind == ACCESS_WRITE || kind == ACCESS_RAW;
      request.addr = addr;
      request.data = data;
      request.expected = expected;
      request.mask = mask;
      request.limit = limit;
      ring_requests.push_back(request);
      ring_issued++;
    endfunction

    function void ring_answer(ring_request_t request, ring_packet packet);
      ring_value = '0;
      if (packet == null) begin
        fail($sformatf("no answer to the %s of register %02h", request.write ? "write" : "read", request.addr));
        return;
      end
      if (packet.bytes.size() != 6 || packet.bytes[0] != 8'h40 || packet.bytes[1] != 8'(request.addr)) begin
        fail($sformatf("malformed answer for register %02h: %0d bytes, header %02h", request.addr,
                       packet.bytes.size(), packet.bytes[0]));
        return;
      end
      ring_value = {packet.bytes[5], packet.bytes[4], packet.bytes[3], packet.bytes[2]};
      checked_registers++;
      if (request.kind == ACCESS_WRITE && ring_value != (request.data & write_mask(request.addr)))
        fail($sformatf("write of %08h to register %02h answered %08h", request.data, request.addr, ring_value));
      if (request.kind == ACCESS_EXPECT && (ring_value & request.mask) != (request.expected & request.mask))
        fail($sformatf("register %02h reads %08h, expected %08h", request.addr, ring_value & request.mask,
                       request.expected & request.mask));
    endfunction

    function void configure(bit tail, int x0, int y0, int e, int base, int views);
      bit [31:0] origin;
      origin = {16'(y0), 16'(x0)};
      ring_request(ACCESS_WRITE, REG_CONFIG, 32'(tail));
      ring_request(ACCESS_WRITE, REG_ORIGIN, origin);
      ring_request(ACCESS_WRITE, REG_EXPONENT, 32'(e));
      ring_request(ACCESS_WRITE, REG_SUBSET, {18'd0, 6'(views), 2'd0, 6'(base)});
      set_tail_mode(tail);
      model.set_origin(origin);
      model.exponent = e;
      model.subset_base = base;
      model.subset_views = views;
    endfunction

    function void write_view(int entry, view_cfg_t v);
      if (v.c0 >= (longint'(1) <<< 23) || v.c0 < -(longint'(1) <<< 23))
        model.problem($sformatf("entry %0d: C0 %0d does not fit 24 bits", entry, v.c0));
      for (int k = 0; k < 4; k++) ring_request(ACCESS_WRITE, REG_VIEW_DATA0 + k, view_data(v, k));
      ring_request(ACCESS_WRITE, REG_VIEW_COMMIT, 32'(entry));
      model.commit(entry, v);
    endfunction

    function void check_counters(int rays, int hits, int sequence_number, int count);
      ring_request(ACCESS_EXPECT, REG_RAYS, 0, 32'(rays));
      ring_request(ACCESS_EXPECT, REG_HITS, 0, 32'(hits));
      ring_request(ACCESS_EXPECT, REG_MARKER, 0, {16'(sequence_number), 4'd0, 12'(count)});
      ring_request(ACCESS_EXPECT, REG_RESIDUALS, 0, 32'd0);
      ring_request(ACCESS_EXPECT, REG_STATUS, 0, 32'd0);
    endfunction

    // EXPECTATIONS

    function void expect_out(ray_word_t word);
      exp_out[word].push_back(epoch);
      if (!out_outstanding.exists(epoch)) out_outstanding[epoch] = 0;
      out_outstanding[epoch]++;
      out_total++;
    endfunction

    function void expect_res(int index, longint r);
      res_expect_t item;
      item.data = r[31:0];
      item.epoch = epoch;
      if (exp_res.exists(index))
        foreach (exp_res[index][i])
          if (exp_res[index][i].epoch == epoch && exp_res[index][i].data != item.data)
            model.problem($sformatf("residual index %0d twice in one subset with different data", index));
      exp_res[index].push_back(item);
      if (!res_outstanding.exists(epoch)) res_outstanding[epoch] = 0;
      res_outstanding[epoch]++;
      res_total++;
    endfunction

    function void clear_expectations();
      exp_out.delete();
      markers_due.delete();
      out_outstanding.delete();
      out_total = 0;
      exp_res.delete();
      res_outstanding.delete();
      res_total = 0;
      miss_accept.delete();
    endfunction

    // Registers the outputs that a word gives and steps the model; returns 1 for a miss.
    virtual function bit expect_word(ray_word_t word);
      desc_result_t r;
      int hop, n;
      bit target;
      hop = int'(word[79:75]);
      target = word[74];
      n = int'(word[73:64]);
      case (int'(word[81:80]))
        KIND_RAY: begin
          if (rays_restart) begin
            subset_rays = 0;
            subset_hits = 0;
            rays_restart = 0;
          end
          r = model.descriptor(word);
          subset_rays++;
          if (r.hit) subset_hits++;
          in_forward = 1;
          if (tail_mode) begin
            if (r.residual) begin
              expect_res(r.index, r.r);
              tail_residuals++;
            end
            if (r.bin_range) expected_errors[ERR_BIN_RANGE] = 1'b1;
            return 1'b0;
          end
          expect_out(r.out_word);
          return !r.hit;
        end
        KIND_LOAD: begin
          if (hop == 0) begin
            if (in_forward) expected_errors[ERR_LOAD_BUSY] = 1'b1;
            else model.load(target, n, word[63:0]);
          end else if (tail_mode) begin
            expected_errors[ERR_LOAD_PAST] = 1'b1;
          end else begin
            word[79:75] = 5'(hop - 1);
            expect_out(word);
          end
        end
        KIND_UNLOAD: begin
          if (hop == 0) begin
            if (in_forward) begin
              expected_errors[ERR_LOAD_BUSY] = 1'b1;
              word[79:75] = 5'd30;
            end else begin
              word[79:75] = 5'd31;
              word[63:0] = model.unload(target, n);
            end
          end else if (hop < 30) begin
            word[79:75] = 5'(hop - 1);
          end
          expect_out(word);
        end
        default: begin
          expect_out(word);
          markers_due[epoch] = int'(word[31:16]);
          marker_epochs.push_back(epoch);
          if (subset_completes) model.end_subset();
          in_forward = 0;
          rays_restart = 1;
          tail_residuals = 0;
          res_since_update = 0;
          epoch++;
        end
      endcase
      return 1'b0;
    endfunction

    function void push_word(ray_word_t word);
      send_t item;
      item.word = word;
      item.miss = expect_word(word);
      send_q.push_back(item);
    endfunction

    function void push_load(int hop, bit target, int n, bit [63:0] data);
      push_word(memory_word(KIND_LOAD, hop, target, n, data));
    endfunction

    function void push_unload(int hop, bit target, int n);
      push_word(memory_word(KIND_UNLOAD, hop, target, n, noise.next()));
    endfunction

    function void push_marker(int sequence_number, int count = -1);
      if (count < 0) count = tail_mode ? tail_residuals : res_since_update;
      push_word(marker_word(sequence_number, count));
    endfunction

    function void plan_res(int index, longint data, bit after_marker, int pause = 0);
      res_t item;
      item.pause = pause;
      item.index = index % 2048;
      item.data = data[31:0];
      item.epoch = epoch;
      item.after_marker = after_marker;
      model.capture(item.index, longint'($signed(item.data)));
      res_q.push_back(item);
      res_since_update++;
    endfunction

    function bit res_pending(int upto);
      foreach (res_q[i]) if (res_q[i].epoch <= upto) return 1'b1;
      return 1'b0;
    endfunction

    // WORD ARRIVALS

    function void on_accept(send_t item);
      ray_word_t word;
      word = item.word;
      accepted_words++;
      last_accept_cycle = cycle;
      last_accept_word = word;
      if (holdback_check && input_closed)
        fail($sformatf("word of kind %0d accepted after a marker before the update ended", word[81:80]));
      case (int'(word[81:80]))
        KIND_RAY: begin
          if (first_desc_cycle < 0) first_desc_cycle = cycle;
          if (tail_mode && cycle - last_desc_cycle < 2) fail("tail accepted descriptors in consecutive cycles");
          last_desc_cycle = cycle;
          if (item.miss && latency_check && unloads_due == 0) miss_accept[word] = cycle;
        end
        KIND_UNLOAD: if (word[79:75] == 5'd0) unloads_due++;
        KIND_MARKER: begin
          marker_accept_cycle = cycle;
          subset_start_cycle = (first_desc_cycle >= 0) ? first_desc_cycle : cycle;
          await_rise = 1;
          input_closed = 1;
          closed_epoch = (marker_epochs.size() > 0) ? marker_epochs.pop_front() : -1;
        end
        default: ;
      endcase
    endfunction

    // An unload answer that differs from the model is reported by voxel, and its expectation is
    // used up so that the run goes on.
    function bit unload_differs(ray_word_t word);
      ray_word_t due;
      bit        found;
      int        e, n, lanes;
      bit [15:0] got, want;
      string     text, memory, element;
      if (int'(word[81:80]) != KIND_UNLOAD || word[79:75] != 5'd31) return 1'b0;
      memory = "image";
      element = "voxel";
      if (word[74]) begin
        memory = "denominator";
        element = "denominator";
      end
      found = 0;
      foreach (exp_out[key])
        if (!found && key[81:64] == word[81:64]) begin
          due = key;
          found = 1;
        end
      if (!found) return 1'b0;
      n = int'(word[73:64]);
      lanes = 0;
      text = "";
      for (int k = 0; k < 4; k++) begin
        got = word[16 * k +: 16];
        want = due[16 * k +: 16];
        if (got != want) begin
          if (lanes == 0)
            text = $sformatf("%s (%0d,%0d) reads %s, model %h", element, word_x(n), word_y(n, k),
                             out_unknown ? "unknown bits" : $sformatf("%h", got), want);
          lanes++;
        end
      end
      if (lanes > 1) text = {text, $sformatf(", %0d of its 4 voxels differ", lanes)};
      fail($sformatf("unload of %s word %0d: %s", memory, n, text));
      e = exp_out[due].pop_front();
      if (exp_out[due].size() == 0) exp_out.delete(due);
      out_outstanding[e]--;
      out_total--;
      if (unloads_due > 0) unloads_due--;
      return 1'b1;
    endfunction

    virtual function void on_ray_out(ray_word_t word);
      int e;
      if (!exp_out.exists(word)) begin
        if (unload_differs(word)) return;
        fail($sformatf("unexpected word on ray_out: kind %0d data %h", word[81:80], word[79:0]));
        return;
      end
      e = exp_out[word].pop_front();
      if (exp_out[word].size() == 0) exp_out.delete(word);
      if (order_check)
        foreach (markers_due[m])
          if (m < e) begin
            fail($sformatf("%s left ray_out ahead of the marker of the earlier subset %0d",
                           kind_names[int'(word[81:80])], markers_due[m]));
            order_check = 0;
            break;
          end
      if (int'(word[81:80]) == KIND_MARKER) markers_due.delete(e);
      checked_out++;
      out_outstanding[e]--;
      out_total--;
      if (miss_accept.exists(word)) begin
        checked_misses++;
        if (cycle - miss_accept[word] > 3)
          fail($sformatf("miss %h left %0d cycles after its acceptance", word[79:0], cycle - miss_accept[word]));
        miss_accept.delete(word);
      end
      if (int'(word[81:80]) == KIND_UNLOAD && word[79:75] >= 5'd30 && unloads_due > 0) unloads_due--;
      if (int'(word[81:80]) == KIND_MARKER) begin
        if (out_outstanding[e] != 0)
          fail($sformatf("marker left ray_out while %0d earlier words were still due", out_outstanding[e]));
        if (res_outstanding.exists(e) && res_outstanding[e] != 0)
          fail($sformatf("marker left ray_out before %0d residual words of its subset", res_outstanding[e]));
        marker_out_epoch = e;
        marker_out_cycle = cycle;
      end
    endfunction

    function void on_res_out(int index, bit [31:0] data);
      res_expect_t item;
      if (cycle - last_res_out_cycle < 2) fail("residual words less than two cycles apart on res_out");
      last_res_out_cycle = cycle;
      if (!exp_res.exists(index)) begin
        fail($sformatf("unexpected residual word, index %0d data %h", index, data));
        return;
      end
      item = exp_res[index].pop_front();
      checked_res++;
      if (exp_res[index].size() == 0) exp_res.delete(index);
      if (item.data != data)
        fail($sformatf("residual %0d is %h, model %h", index, data, item.data));
      res_outstanding[item.epoch]--;
      res_total--;
    endfunction

    // Sampled pin values of one core edge; the inputs to drive next are left in the next_ fields.
    function void core_edge(bit rst_n, bit reset_event, bit ray_in_valid, bit ray_in_ready, bit ray_out_valid,
                            ray_word_t ray_out_word, bit ray_out_ready, bit res_in_valid, bit [10:0] res_in_index,
                            bit [31:0] res_in_data, bit res_out_valid, bit [10:0] res_out_index,
                            bit [31:0] res_out_data);
      send_t     accepted_item;
      bit        accepted;
      bit [43:0] source;
      int        slot;

      core_gated = !rst_n || reset_event || core_quiet > 0;
      if (!rst_n || reset_event) core_quiet = 3;
      else if (core_quiet > 0) core_quiet--;

      // The ports may still trade in the two cycles before the reset takes effect.
      core_low_edges = rst_n ? 0 : core_low_edges + 1;
      core_closed = rst_n ? core_gated : core_low_edges >= 3;

      // port checks
      if (monitors_on) begin
        if (core_closed) begin
          if (ray_in_ready) fail("ray_in_ready high in a core reset or the two cycles after it");
          if (ray_out_valid) fail("ray_out_valid high in a core reset or the two cycles after it");
          if (res_out_valid) fail("res_out_valid high in a core reset or the two cycles after it");
        end
      end

      // input acceptance
      accepted = ray_in_valid && ray_in_ready && drive_pins && monitors_on;
      if (accepted) begin
        accepted_item = current;
        if (first_ready_cycle < 0) first_ready_cycle = cycle;
        on_accept(accepted_item);
      end
      if (await_rise && cycle > marker_accept_cycle && ray_in_ready && !core_gated) begin
        await_rise = 0;
        last_subset_cycles = cycle - subset_start_cycle;
        first_desc_cycle = -1;
      end

      // ray_out
      if (monitors_on && !core_gated) begin
        if (held_out_valid && (!ray_out_valid || ray_out_word != held_out_word))
          fail("ray_out word changed or withdrawn before it was accepted");
        if (ray_out_valid && ray_out_ready) on_ray_out(ray_out_word);
      end
      held_out_valid = ray_out_valid && !ray_out_ready && !core_gated && monitors_on;
      held_out_word = ray_out_word;

      // residual bus
      slot = int'((cycle + 1) % 4);   // written three edges ago
      source = res_hist[slot];
      if (monitors_on && !core_gated) begin
        if (res_mode == RES_PIPE && cycle >= pipe_armed && res_hist_ok[slot]) begin
          if (source[43]) checked_pipe++;
          if (res_out_valid != source[43])
            fail($sformatf("res_out_valid is %0d, res_in_valid three cycles earlier was %0d", res_out_valid,
                           source[43]));
          else if (res_out_valid && {res_out_index, res_out_data} != source[42:0])
            fail($sformatf("res_out word %0d:%h differs from res_in three cycles earlier %0d:%h",
                           res_out_index, res_out_data, source[42:32], source[31:0]));
        end
        if (res_mode == RES_TAIL && res_out_valid) on_res_out(int'(res_out_index), res_out_data);
      end
      res_hist[cycle % 4] = {res_in_valid, res_in_index, res_in_data};
      res_hist_ok[cycle % 4] = !core_gated;

      if (input_closed && marker_out_epoch >= closed_epoch && !res_pending(closed_epoch)) input_closed = 0;

      if (drive_pins) drive_inputs(accepted);
    endfunction

    function void drive_inputs(bit accepted);
      bit [127:0] junk;
      if (accepted) offering = 0;
      if (!offering && send_q.size() > 0 && !driver_paused && !noise.chance(gap_percent)) begin
        current = send_q.pop_front();
        offering = 1;
      end
      next_ray_valid = offering;
      if (offering) next_ray_word = current.word;
      else if (idle_junk) begin
        junk = {noise.next(), noise.next()};
        next_ray_word = junk[81:0];
      end
      next_out_ready = (out_ready_percent >= 100) ? 1'b1 : noise.chance(out_ready_percent);

      next_res_valid = 1'b0;
      if (res_wait > 0) begin
        res_wait--;
      end else if (res_q.size() > 0 && res_q[0].pause > 0 &&
                   (!res_q[0].after_marker || marker_out_epoch >= res_q[0].epoch)) begin
        res_q[0].pause--;
      end else if (res_q.size() > 0 && (!res_q[0].after_marker || marker_out_epoch >= res_q[0].epoch)) begin
        next_res_valid = 1'b1;
        next_res_index = 11'(res_q[0].index);
        next_res_data = res_q[0].data;
        void'(res_q.pop_front());
        res_wait = int'(noise.range(2, res_spacing_max)) - 1;
      end else if (res_noise && noise.chance(40)) begin
        next_res_valid = 1'b1;
        next_res_index = 11'(noise.next());
        next_res_data = 32'(noise.next());
        res_wait = 1;
      end
    endfunction

    function void set_tail_mode(bit tail);
      tail_mode = tail;
      model.tail = tail;
      res_mode = tail ? RES_TAIL : RES_PIPE;
      pipe_armed = cycle + 6;
    endfunction

    // A view in tile-relative terms, turned into global C0 for the current ORIGIN.
    function view_cfg_t make_view(longint c0t, bit axis, longint pitch, longint slope, longint scale,
                                  int first, int count, int base);
      view_cfg_t v;
      v.c0 = global_c0(c0t, axis, slope, model.x0, model.y0);
      v.axis = axis;
      v.pitch = pitch;
      v.slope = slope;
      v.scale = scale;
      v.first = first;
      v.count = count;
      v.base = base;
      return v;
    endfunction

    // Words inside the core are lost, registers return to reset values and the word still
    // offered at the pins will meet an engine that is not the tail and has no valid entries.
    function void core_reset_bookkeeping();
      model.core_reset();
      model.forget_gradients();
      model.forget_residuals();
      clear_expectations();
      send_q.delete();
      res_q.delete();
      marker_epochs.delete();
      unloads_due = 0;
      set_tail_mode(0);
      in_forward = 0;
      rays_restart = 1;
      tail_residuals = 0;
      res_since_update = 0;
      input_closed = 0;
      await_rise = 0;
      first_desc_cycle = -1;
      expected_errors = '0;
      if (offering) current.miss = expect_word(current.word);
    endfunction

    // TILE TRAFFIC

    function void push_image();
      bit [63:0] data;
      for (int n = 0; n < 1024; n++) begin
        for (int k = 0; k < 4; k++) data[16 * k +: 16] = image_buf[word_x(n)][word_y(n, k)];
        push_load(0, 1'b0, n, data);
      end
    endfunction

    function void push_denoms();
      bit [63:0] data;
      for (int n = 0; n < 1024; n++) begin
        for (int k = 0; k < 4; k++) data[16 * k +: 16] = denom_buf[word_x(n)][word_y(n, k)];
        push_load(0, 1'b1, n, data);
      end
    endfunction

    function void push_unload_all(bit with_denoms);
      for (int n = 0; n < 1024; n++) push_unload(0, 1'b0, n);
      if (with_denoms) for (int n = 0; n < 1024; n++) push_unload(0, 1'b1, n);
    endfunction

    bit [15:0] image_buf[64][64];
    bit [15:0] denom_buf[64][64];

    function void random_image(int low, int high);
      for (int x = 0; x < tile_side; x++)
        for (int y = 0; y < tile_side; y++) image_buf[x][y] = 16'(rng.range(low, high));
    endfunction

    function void random_denoms(int zero_percent, int low, int high);
      for (int x = 0; x < tile_side; x++)
        for (int y = 0; y < tile_side; y++)
          denom_buf[x][y] = rng.chance(zero_percent) ? 16'd0 : 16'(rng.range(low, high));
    endfunction

    virtual function longint predict_p(int slot, int bin, longint p);
      int entry;
      if (!model.is_hit(slot, bin)) return p;
      entry = model.slot_entry(slot);
      return sat_u32(p + rne_shift(model.step_sum(model.entries[entry], bin - model.entries[entry].cfg.first) *
                                   model.entries[entry].cfg.scale, 24));
    endfunction

    function ray_word_t make_ray(int slot, int bin, int mode);
      longint p, p_out;
      int     y, w;
      case (mode)
        RAY_HIGH: p = rng.chance(10) ? U32_MAX : U32_MAX - rng.range(0, 65535);
        RAY_SATPOS: p = U32_MAX - rng.range(0, 1 << 20);
        default: p = rng.range(0, 1 << 22);
      endcase
      p_out = predict_p(slot, bin, p);
      case (mode)
        RAY_HIGH: begin
          y = int'(rng.range(0, 65535));
          w = int'(rng.range(0, 65535));
        end
        RAY_SATPOS: begin
          y = int'(rng.range(0, 15));
          w = int'(rng.range(49152, 65535));
        end
        RAY_TIES: begin
          y = int'(clamp_u16((p_out >>> 8) + rng.range(-4, 4)));
          w = rng.chance(70) ? 32768 : int'(rng.range(0, 65535));
        end
        default: begin
          y = int'(clamp_u16((p_out >>> 8) + rng.range(-8, 8)));
          w = int'(rng.range(0, 65535));
        end
      endcase
      return desc_word(slot, bin, y, w, p);
    endfunction

    function void push_ray(int slot, int bin, int mode);
      push_word(make_ray(slot, bin, mode));
    endfunction

    function void push_view_rays(int slot, int mode);
      view_entry_t e;
      e = model.entries[model.slot_entry(slot)];
      for (int b = 0; b < e.cfg.count; b++) push_ray(slot, e.cfg.first + b, mode);
    endfunction

    function void plan_window_residuals(int mode, bit after_marker);
      view_entry_t e;
      longint      data;
      for (int s = 0; s < model.subset_views; s++) begin
        e = model.entries[model.slot_entry(s)];
        if (e.valid && !e.empty)
          for (int b = e.win_lo; b <= e.win_hi; b++) begin
            case (mode)
              RES_POSMAX: data = S32_MAX - rng.range(0, 1 << 20);
              RES_NEGMAX: data = S32_MIN + rng.range(0, 1 << 20);
              default: data = rng.range(-(1 << 12), 1 << 12);
            endcase
            plan_res(e.cfg.base + b, data, after_marker);
          end
      end
    endfunction

    // ARITHMETIC SELF-TEST

    function void self_test();
      vega_model m;
      view_cfg_t v;
      check(rne_shift(5, 1) == 2 && rne_shift(7, 1) == 4 && rne_shift(-5, 1) == -2 && rne_shift(-7, 1) == -4,
            "model: RNE of halves");
      check(rne_shift(-6, 2) == -2 && rne_shift(-5, 2) == -1 && rne_shift(-3, 2) == -1 && rne_shift(3, 2) == 1 &&
            rne_shift(2, 2) == 0 && rne_shift(6, 2) == 2 && rne_shift(10, 2) == 2, "model: RNE of quarters");
      check(rne_div(7, 2) == 4 && rne_div(5, 2) == 2 && rne_div(-5, 2) == -2 && rne_div(-7, 2) == -4 &&
            rne_div(10, 3) == 3 && rne_div(11, 3) == 4 && rne_div(-10, 3) == -3 && rne_div(-11, 3) == -4,
            "model: RNE division");
      check(sat_u32(longint'(1) <<< 32) == U32_MAX && sat_u32(-1) == 0 && sat_s32(longint'(1) <<< 31) == S32_MAX &&
            sat_s32(-(longint'(1) <<< 31) - 1) == S32_MIN, "model: saturation");
      m = new();
      check(m.update_voxel(100, 2, 300, 0) == 0 && m.update_voxel(100, 2, -3, 1) == 101 &&
            m.update_voxel(100, 1, 2, 2) == 100 && m.update_voxel(101, 1, 2, 2) == 100 &&
            m.update_voxel(65535, 1, -1000, 0) == 65535 && m.update_voxel(1234, 0, 99999, 3) == 1234 &&
            m.update_voxel(10, 3, -7, 0) == 12, "model: update rounding");
      check(voxel_word(0, 0) == 0 && voxel_word(1, 0) == 17 && voxel_word(0, 4) == 1 && voxel_word(0, 16) == 4,
            "model: image word mapping");
      for (int n = 0; n < 1024; n++)
        for (int k = 0; k < 4; k++)
          if (voxel_word(word_x(n), word_y(n, k)) != n) begin
            fail($sformatf("model: image word %0d lane %0d maps back wrongly", n, k));
            break;
          end

      // one voxel row of 1000 at f = 0, scale 1.0
      for (int x = 0; x < tile_side; x++)
        for (int y = 0; y < tile_side; y++) begin
          m.voxel[x][y] = (y == 5) ? 1000 : 0;
          m.voxel_known[x][y] = 1;
          m.grad[x][y] = 0;
          m.grad_known[x][y] = 1;
        end
      m.set_origin({16'd20, 16'd10});
      m.tail = 1;
      v.c0 = 5000; v.axis = 0; v.pitch = 1024; v.slope = 100; v.scale = 16384;
      v.first = 0; v.count = 4; v.base = 0;
      m.commit(0, v);
      check(m.entries[0].c0t == -14480, "model: C0T derivation");
      v.c0 = 5 * 1024 + 20 * 1024; v.slope = 0; v.first = 10; v.count = 3; v.base = 2046;
      m.commit(1, v);
      check(m.share_of(1, 0) == 64000, "model: share of a row of 1000");
      v.c0 = 5 * 1024 + 512 + 20 * 1024;
      m.commit(2, v);
      check(m.share_of(2, 0) == 32000, "model: share at f = 1/2");
      begin
        desc_result_t r;
        m.subset_base = 1;
        r = m.descriptor(desc_word(0, 10, 250, 32768, 1000));
        check(r.hit && r.p_out == 65000 && r.residual && r.r == 500 && r.index == 2046, "model: residual and index");
        r = m.descriptor(desc_word(0, 12, 5, 32768, 1));
        check(r.hit && r.p_out == 1 && r.r == -640 && r.index == 0, "model: negative residual tie");
        r = m.descriptor(desc_word(0, 13, 0, 65535, 0));
        check(r.bin_range && !r.residual, "model: bin range");
      end
      check(rne_shift(3 * 512, 10) == 2 && rne_shift(5 * 512, 10) == 2 && 1000 - rne_shift(1000 * 1, 10) == 999,
            "model: interpolation split");
    endfunction

  endclass

endpackage
