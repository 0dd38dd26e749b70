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

    bit       north_tail = 0;      // u_north is the tail and u_south sees only what passes it
    bit       feed_south = 0;      // u_north's residual words go to u_south's res_in as well
    bit       undefined = 0;       // a lone reset has left the subset in flight without a defined result
    int       seam_codes[ray_word_t];   // 1 as u_north sends it on, 2 without u_north's share
    bit       loose_out[ray_word_t];    // words that may leave ray_out while the subset is undefined
    longint   loose_words = 0;
    longint   loose_rays = 0;
    ray_word_t recovery_marker;
    bit       recovery_marker_out = 0;

    bit [63:0] last_even[2];
    bit        last_even_known[2] = '{0, 0};
    bit [15:0] saved_image[2][64][64];
    bit [15:0] saved_denom[2][64][64];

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
          subset_rays++;
          if (head.hit) north_hits++;
          in_forward = 1;
          seam_codes[head.out_word] = 1;
          if (!seam_codes.exists(word)) seam_codes[word] = 2;
          loose_out[word] = 1;
          loose_out[head.out_word] = 1;
          if (north_tail) begin
            if (head.residual) begin
              expect_res(head.index, head.r);
              tail_residuals++;
              if (feed_south) plan_res(head.index, head.r, 1'b0);
            end
            if (head.bin_range) north_errors[ERR_BIN_RANGE] = 1'b1;
            return 1'b0;
          end
          tail = south.descriptor(head.out_word);
          if (tail.hit) south_hits++;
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
            else if (!(target && split_denominator(north, 0, n, word[63:0]))) north.load(target, n, word[63:0]);
          end else if (north_tail) begin
            north_errors[ERR_LOAD_PAST] = 1'b1;
          end else if (hop == 1 && !south_forward && target && split_denominator(south, 1, n, word[63:0])) begin
            south_race("load");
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
          loose_out[word] = 1;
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
      if (north_tail) return engine_p(north, slot, bin, p);
      return engine_p(south, slot, bin, engine_p(north, slot, bin, p));
    endfunction

    // The odd word of a denominator pair that arrives without its even partner is written with
    // the even half that the engine holds, the data of its last even word (interface page, section
    // "Load and unload words"). Returns 1 when it has handled the word.
    function bit split_denominator(vega_model m, int hop, int n, bit [63:0] data);
      if ((n & 1) == 0) begin
        last_even[hop] = data;
        last_even_known[hop] = 1;
        return 0;
      end
      if (m.hold_valid && m.hold_n == n - 1) return 0;
      if (!last_even_known[hop]) m.problem($sformatf("odd denominator word %0d before any even one", n));
      m.write_denoms(n - 1, last_even[hop]);
      m.write_denoms(n, data);
      m.hold_valid = 0;
      return 1;
    endfunction

    function void set_north_tail(bit on);
      north_tail = on;
      north.tail = on;
      south.tail = !on;
      tail_mode = on;
    endfunction

    // RAY_OUT AND THE MARKER

    // The tail lets the marker go after its last residual word has left, and that word needs
    // three more cycles through u_north. Residual words of the marker's subset may therefore
    // reach res_out up to two cycles after the marker reaches ray_out, and no later.
    virtual function void on_ray_out(ray_word_t word);
      int e;
      if (undefined) begin
        if (!loose_out.exists(word))
          fail($sformatf("word on ray_out that neither engine could send: kind %0d data %h", word[81:80],
                         word[79:0]));
        loose_words++;
        if (int'(word[81:80]) == KIND_RAY) loose_rays++;
        if (word == recovery_marker) recovery_marker_out = 1;
        return;
      end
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

    // A word whose outcome the models do not follow.
    function void push_raw(ray_word_t word);
      send_t item;
      item.word = word;
      item.miss = 0;
      send_q.push_back(item);
      loose_out[word] = 1;
    endfunction

    function void save_tile(int hop);
      saved_image[hop] = image_buf;
      saved_denom[hop] = denom_buf;
    endfunction

    function void push_saved_tile(int hop);
      image_buf = saved_image[hop];
      denom_buf = saved_denom[hop];
      push_tile(hop);
    endfunction

    // Residuals far from zero, so that the update moves most voxels by a visible amount.
    function ray_word_t make_wide_ray(int slot, int bin, int spread);
      longint p, p_out;
      int     y, w;
      p = rng.range(0, 1 << 22);
      p_out = predict_p(slot, bin, p);
      y = int'(clamp_u16((p_out >>> 8) + rng.range(-spread, spread)));
      w = int'(rng.range(0, 65535));
      return desc_word(slot, bin, y, w, p);
    endfunction

    // Positive residuals from 2^23 up to the saturation of r and of the scaled residual.
    function ray_word_t make_big_ray(int slot, int bin);
      longint p;
      int     y, w;
      p = rng.range(1 << 24, U32_MAX - (1 << 25));
      y = int'(rng.range(0, 1000));
      w = int'(rng.range(32768, 65535));
      return desc_word(slot, bin, y, w, p);
    endfunction

    // LONE RESETS

    // From the fall of one engine's reset pin the subset in flight has no defined result. The host
    // stops sending it, keeps the word it offers, and accepts at ray_out any word that one of the
    // engines could have sent on.
    function void enter_undefined();
      undefined = 1;
      clear_expectations();
      send_q.delete();
      res_q.delete();
      marker_epochs.delete();
      unloads_due = 0;
      input_closed = 0;
      await_rise = 0;
      first_desc_cycle = -1;
      holdback_check = 0;
      res_mode = RES_OFF;
      trail_deadline = -1;
    endfunction

    function void leave_undefined();
      undefined = 0;
      clear_expectations();
      loose_out.delete();
      seam_codes.delete();
      marker_epochs.delete();
      holdback_check = 1;
      res_mode = RES_TAIL;
      in_forward = 0;
      south_forward = 0;
      south_unsure = 0;
      rays_restart = 1;
      tail_residuals = 0;
      res_since_update = 0;
      input_closed = 0;
      await_rise = 0;
      first_desc_cycle = -1;
      north.forget_residuals();
      south.forget_residuals();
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
