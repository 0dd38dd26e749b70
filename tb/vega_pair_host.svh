`include "vega_sqs_host_pkg.svh"

package vega_pair_host_pkg;
  import vega_model_pkg::*;
  import vega_sqs_host_pkg::*;

  // The pins of the pair are those of one engine, so the engine host drives and watches them.
  // Each word steps two models instead of one: u_north (hop 0) and u_south (hop 1, the tail).
  // The inherited model is u_south, and expected_errors holds its ERROR bits.
  class vega_pair_host extends vega_host;
    vega_model north = new();
    vega_model south;

    bit [3:0] north_errors = '0;
    int       north_hits = 0;
    int       south_hits = 0;
    bit       south_forward = 0;   // a descriptor that misses u_north has gone ahead in order
    bit       south_unsure = 0;    // a descriptor has gone ahead, perhaps only as a hit still in u_north

    longint   trail_deadline = -1;
    int       trail_epoch = -1;
    longint   first_res_cycle = -1;
    longint   last_res_cycle = -1;

    function new();
      super.new();
      south = model;
      south.tail = 1;
      res_mode = RES_TAIL;
    endfunction

    // MODEL STEP

    virtual function bit expect_word(ray_word_t word);
      desc_result_t head, tail;
      int hop, n;
      bit target;
      hop = int'(word[79:75]);
      target = word[74];
      n = int'(word[73:64]);
      case (int'(word[81:80]))
        KIND_RAY: begin
          if (rays_restart) begin
            subset_rays = 0;
            north_hits = 0;
            south_hits = 0;
            rays_restart = 0;
          end
          head = north.descriptor(word);
          tail = south.descriptor(head.out_word);
          subset_rays++;
          if (head.hit) north_hits++;
          if (tail.hit) south_hits++;
          in_forward = 1;
          south_unsure = 1;
          if (!head.hit) south_forward = 1;
          if (tail.residual) begin
            north.capture(tail.index, tail.r);
            expect_res(tail.index, tail.r);
            tail_residuals++;
          end
          if (tail.bin_range) expected_errors[ERR_BIN_RANGE] = 1'b1;
        end
        KIND_LOAD: begin
          if (hop == 0) begin
            if (in_forward) north_errors[ERR_LOAD_BUSY] = 1'b1;
            else north.load(target, n, word[63:0]);
          end else if (hop == 1) begin
            if (south_forward) expected_errors[ERR_LOAD_BUSY] = 1'b1;
            else begin
              south_race("load");
              south.load(target, n, word[63:0]);
            end
          end else begin
            expected_errors[ERR_LOAD_PAST] = 1'b1;
          end
        end
        KIND_UNLOAD: begin
          if (hop == 0) begin
            if (in_forward) begin
              north_errors[ERR_LOAD_BUSY] = 1'b1;
              word[79:75] = 5'd30;
            end else begin
              word[79:75] = 5'd31;
              word[63:0] = north.unload(target, n);
            end
          end else if (hop == 1) begin
            if (south_forward) begin
              expected_errors[ERR_LOAD_BUSY] = 1'b1;
              word[79:75] = 5'd30;
            end else begin
              south_race("unload");
              word[79:75] = 5'd31;
              word[63:0] = south.unload(target, n);
            end
          end else if (hop < 30) begin
            word[79:75] = 5'(hop - 2);
          end
          expect_out(word);
        end
        default: begin
          expect_out(word);
          marker_epochs.push_back(epoch);
          if (subset_completes) begin
            north.end_subset();
            south.end_subset();
          end
          in_forward = 0;
          south_forward = 0;
          south_unsure = 0;
          rays_restart = 1;
          tail_residuals = 0;
          res_since_update = 0;
          epoch++;
        end
      endcase
      return 1'b0;
    endfunction

    // A word for u_south behind descriptors that may all still be hits inside u_north finds
    // u_south in IDLE or in FORWARD depending on timing, so the stimulus must avoid it.
    function void south_race(string what);
      if (south_unsure) model.problem({what, " word for u_south may meet its FORWARD phase or not"});
    endfunction

    function longint engine_p(vega_model m, int slot, int bin, longint p);
      int entry;
      if (!m.is_hit(slot, bin)) return p;
      entry = m.slot_entry(slot);
      return sat_u32(p + rne_shift(m.step_sum(m.entries[entry], bin - m.entries[entry].cfg.first) *
                                   m.entries[entry].cfg.scale, 24));
    endfunction

    virtual function longint predict_p(int slot, int bin, longint p);
      return engine_p(south, slot, bin, engine_p(north, slot, bin, p));
    endfunction

    // RAY_OUT AND THE MARKER

    // The tail lets the marker go after its last residual word has left, and that word needs
    // three more cycles through u_north. Residual words of the marker's subset may therefore
    // reach res_out up to two cycles after the marker reaches ray_out, and no later.
    virtual function void on_ray_out(ray_word_t word);
      int e;
      if (!exp_out.exists(word)) begin
        fail($sformatf("unexpected word on ray_out: kind %0d data %h", word[81:80], word[79:0]));
        return;
      end
      e = exp_out[word].pop_front();
      if (exp_out[word].size() == 0) exp_out.delete(word);
      checked_out++;
      out_outstanding[e]--;
      out_total--;
      if (int'(word[81:80]) == KIND_MARKER) begin
        if (out_outstanding[e] != 0)
          fail($sformatf("marker left ray_out while %0d earlier words were still due", out_outstanding[e]));
        trail_epoch = e;
        trail_deadline = cycle + 2;
        marker_out_epoch = e;
        marker_out_cycle = cycle;
      end
    endfunction

    function void pair_edge(bit rst_n, bit reset_event, bit ray_in_valid, bit ray_in_ready, bit ray_out_valid,
                            ray_word_t ray_out_word, bit ray_out_ready, bit res_in_valid, bit [10:0] res_in_index,
                            bit [31:0] res_in_data, bit res_out_valid, bit [10:0] res_out_index,
                            bit [31:0] res_out_data);
      core_edge(rst_n, reset_event, ray_in_valid, ray_in_ready, ray_out_valid, ray_out_word, ray_out_ready,
                res_in_valid, res_in_index, res_in_data, res_out_valid, res_out_index, res_out_data);
      if (monitors_on && !core_gated && res_out_valid) begin
        if (first_res_cycle < 0) first_res_cycle = cycle;
        last_res_cycle = cycle;
      end
      if (trail_deadline >= 0 && cycle >= trail_deadline) begin
        if (res_outstanding.exists(trail_epoch) && res_outstanding[trail_epoch] != 0)
          fail($sformatf("marker left ray_out in cycle %0d with %0d residual words of its subset still to come",
                         trail_deadline - 2, res_outstanding[trail_epoch]));
        trail_deadline = -1;
      end
    endfunction

    // STIMULUS

    // A view given in coordinates relative to u_north's tile.
    function view_cfg_t chain_view(longint c0t, bit axis, longint pitch, longint slope, longint scale, int first,
                                   int count, int base);
      view_cfg_t v;
      v.c0 = global_c0(c0t, axis, slope, north.x0, north.y0);
      v.axis = axis;
      v.pitch = pitch;
      v.slope = slope;
      v.scale = scale;
      v.first = first;
      v.count = count;
      v.base = base;
      return v;
    endfunction

    function void push_tile(int hop);
      bit [63:0] data;
      for (int n = 0; n < 1024; n++) begin
        for (int k = 0; k < 4; k++) data[16 * k +: 16] = image_buf[word_x(n)][word_y(n, k)];
        push_load(hop, 1'b0, n, data);
      end
      for (int n = 0; n < 1024; n++) begin
        for (int k = 0; k < 4; k++) data[16 * k +: 16] = denom_buf[word_x(n)][word_y(n, k)];
        push_load(hop, 1'b1, n, data);
      end
    endfunction

    function void push_unload_tile(int hop, bit with_denoms);
      for (int n = 0; n < 1024; n++) push_unload(hop, 1'b0, n);
      if (with_denoms) for (int n = 0; n < 1024; n++) push_unload(hop, 1'b1, n);
    endfunction

    // Residual words from south of the tail, which the tail ignores.
    function void push_foreign_res(int index, longint data, bit after_marker);
      res_t item;
      item.index = index % 2048;
      item.data = data[31:0];
      item.epoch = epoch;
      item.after_marker = after_marker;
      item.pause = 0;
      res_q.push_back(item);
    endfunction

  endclass

endpackage
