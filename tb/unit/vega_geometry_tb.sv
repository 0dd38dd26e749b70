// Unit bench of vega_geometry: derivation, entry transform and backprojection generator against a model.
`timescale 1ns/1ps
module vega_geometry_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg  [15:0]  origin_x = 16'd0;
    reg  [15:0]  origin_y = 16'd0;
    reg  [5:0]   subset_base = 6'd0;
    reg  [5:0]   subset_views = 6'd0;
    reg  [5:0]   nar_entry = 6'd0;
    wire         nar_valid;
    wire [10:0]  nar_first;
    wire [11:0]  nar_count;
    wire [10:0]  nar_base;
    wire [10:0]  nar_win_lo;
    wire [10:0]  nar_win_hi;
    wire         nar_win_empty;
    reg          view_wr = 1'b0;
    reg  [5:0]   view_wr_entry = 6'd0;
    reg  [127:0] view_wr_data = 128'd0;
    wire         table_busy;
    reg          fp_valid = 1'b0;
    reg  [5:0]   fp_entry = 6'd0;
    reg  [10:0]  fp_rel_bin = 11'd0;
    reg  [91:0]  fp_payload = 92'd0;
    wire         fp_ready;
    reg          bp_start = 1'b0;
    wire         bp_done;
    wire         res_rd_en;
    wire [10:0]  res_rd_index;
    reg  [31:0]  res_rd_data = 32'd0;
    wire         ray_valid;
    wire [5:0]   ray_entry;
    wire         ray_axis;
    wire         ray_dir;
    wire [11:0]  ray_slope;
    wire [19:0]  ray_coord;
    wire [15:0]  ray_scale;
    wire         ray_bp;
    wire [91:0]  ray_payload;
    reg          ray_ready = 1'b0;
    wire         geo_empty;

    vega_geometry dut (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .origin_x (origin_x), .origin_y (origin_y),
        .subset_base (subset_base), .subset_views (subset_views),
        .nar_entry (nar_entry), .nar_valid (nar_valid), .nar_first (nar_first),
        .nar_count (nar_count), .nar_base (nar_base), .nar_win_lo (nar_win_lo),
        .nar_win_hi (nar_win_hi), .nar_win_empty (nar_win_empty),
        .view_wr (view_wr), .view_wr_entry (view_wr_entry), .view_wr_data (view_wr_data),
        .table_busy (table_busy),
        .fp_valid (fp_valid), .fp_entry (fp_entry), .fp_rel_bin (fp_rel_bin),
        .fp_payload (fp_payload), .fp_ready (fp_ready),
        .bp_start (bp_start), .bp_done (bp_done),
        .res_rd_en (res_rd_en), .res_rd_index (res_rd_index), .res_rd_block (1'b0), .res_rd_data (res_rd_data),
        .ray_valid (ray_valid), .ray_entry (ray_entry), .ray_axis (ray_axis), .ray_dir (ray_dir),
        .ray_slope (ray_slope), .ray_coord (ray_coord), .ray_scale (ray_scale), .ray_bp (ray_bp),
        .ray_payload (ray_payload), .ray_ready (ray_ready),
        .geo_empty (geo_empty)
    );

    always #5 clk = ~clk;

    // MODEL OF THE TABLE
    reg          model_valid [0:63];
    reg          model_axis [0:63];
    integer      model_slope [0:63];
    integer      model_pitch [0:63];
    integer      model_scale [0:63];
    integer      model_first [0:63];
    integer      model_count [0:63];
    integer      model_base [0:63];
    longint      model_c0t [0:63];
    integer      model_lo [0:63];
    integer      model_hi [0:63];
    reg          model_empty [0:63];

    // EXPECTED RAY RECORDS
    reg  [148:0] expected [0:65535];
    integer      expected_head = 0;
    integer      expected_tail = 0;

    reg  [31:0]  residual_memory [0:2047];
    reg          read_pending = 1'b0;
    reg  [10:0]  read_index = 11'd0;

    integer      errors = 0;
    integer      checks = 0;
    integer      i;
    integer      cycle = 0;
    integer      ready_percent = 100;

    always @(posedge clk) cycle <= cycle + 1;

    // Residual banks: data registered at the bank, two cycles after the request.
    always @(posedge clk) begin
        read_pending <= res_rd_en;
        read_index <= res_rd_index;
        if (read_pending) begin
            res_rd_data <= residual_memory[read_index];
        end else begin
            res_rd_data <= $urandom;
        end
    end

    // Record checker with random backpressure.
    always @(posedge clk) begin
        if (ray_valid & ray_ready) begin
            checks = checks + 1;
            if (expected_head == expected_tail) begin
                errors = errors + 1;
                $display("ERROR: unexpected ray record entry %0d", ray_entry);
            end else begin
                if ({ray_entry, ray_axis, ray_dir, ray_slope, ray_coord, ray_scale, ray_bp, ray_payload}
                    !== expected[expected_head % 65536]) begin
                    errors = errors + 1;
                    $display("ERROR: record %0d: got %h expected %h", expected_head,
                             {ray_entry, ray_axis, ray_dir, ray_slope, ray_coord, ray_scale, ray_bp, ray_payload},
                             expected[expected_head % 65536]);
                end
                expected_head = expected_head + 1;
            end
        end
        ray_ready <= ($urandom % 100) < ready_percent;
    end

    function automatic longint floor_div(input longint a, input integer shift);
        floor_div = a >>> shift;
    endfunction

    function automatic [31:0] scaled_residual(input [31:0] r, input integer scale);
        longint product;
        longint quotient;
        longint remainder;
        begin
            product = longint'($signed(r)) * scale;
            quotient = product >>> 14;
            remainder = product - (quotient <<< 14);
            if (remainder > 8192 || (remainder == 8192 && quotient[0])) begin
                quotient = quotient + 1;
            end
            if (quotient > 64'sd2147483647) begin
                quotient = 64'sd2147483647;
            end
            if (quotient < -64'sd2147483648) begin
                quotient = -64'sd2147483648;
            end
            scaled_residual = quotient[31:0];
        end
    endfunction

    function automatic [148:0] model_record(input integer entry, input integer bin, input reg bp, input [91:0] payload);
        longint coord;
        begin
            coord = model_c0t[entry] + longint'(bin) * model_pitch[entry];
            model_record = {entry[5:0], model_axis[entry], model_pitch[entry] < 0, model_slope[entry][11:0],
                            coord[19:0], model_scale[entry][15:0], bp, payload};
        end
    endfunction

    // DERIVATION
    task automatic commit(input integer entry, input integer c0, input reg axis, input integer pitch,
                          input integer slope, input integer scale, input integer first, input integer count,
                          input integer base);
        longint m0;
        longint n0;
        longint c0t;
        longint c;
        longint span;
        integer b;
        integer busy_cycles;
        reg     found;
        begin
            @(negedge clk);
            view_wr <= 1'b1;
            view_wr_entry <= entry[5:0];
            view_wr_data <= {5'd0, base[10:0], 4'd0, count[11:0], 5'd0, first[10:0], scale[15:0],
                             4'd0, slope[11:0], pitch[15:0], 7'd0, axis, c0[23:0]};
            @(negedge clk);
            view_wr <= 1'b0;
            // a second commit while busy must be ignored
            @(negedge clk);
            view_wr <= 1'b1;
            view_wr_entry <= entry[5:0] + 6'd1;
            view_wr_data <= ~view_wr_data;
            @(negedge clk);
            view_wr <= 1'b0;
            busy_cycles = 2;
            while (table_busy) begin
                @(negedge clk);
                busy_cycles = busy_cycles + 1;
            end
            if (busy_cycles > count + 64) begin
                errors = errors + 1;
                $display("ERROR: commit took %0d cycles for COUNT %0d", busy_cycles, count);
            end

            m0 = axis ? $signed(origin_y) : $signed(origin_x);
            n0 = axis ? $signed(origin_x) : $signed(origin_y);
            c0t = longint'(c0) + longint'(slope) * m0 - 1024 * n0;
            span = 63 * longint'(slope);
            found = 1'b0;
            model_lo[entry] = 0;
            model_hi[entry] = 0;
            for (b = 0; b < count; b = b + 1) begin
                c = c0t + longint'(b) * pitch;
                if ((c + (span < 0 ? span : 0) < 65536) && (c + (span > 0 ? span : 0) > -1024)) begin
                    if (!found) begin
                        model_lo[entry] = b;
                    end
                    found = 1'b1;
                    model_hi[entry] = b;
                end
            end
            model_valid[entry] = 1'b1;
            model_axis[entry] = axis;
            model_slope[entry] = slope;
            model_pitch[entry] = pitch;
            model_scale[entry] = scale;
            model_first[entry] = first;
            model_count[entry] = count;
            model_base[entry] = base;
            model_c0t[entry] = c0t;
            model_empty[entry] = ~found;
            check_narrow(entry);
        end
    endtask

    task automatic check_narrow(input integer entry);
        begin
            nar_entry = entry[5:0];
            #1;
            checks = checks + 1;
            if (nar_valid !== model_valid[entry]
                || (model_valid[entry] && (nar_first !== model_first[entry][10:0]
                    || nar_count !== model_count[entry][11:0] || nar_base !== model_base[entry][10:0]
                    || nar_win_empty !== model_empty[entry]
                    || (!model_empty[entry] && (nar_win_lo !== model_lo[entry][10:0]
                                                || nar_win_hi !== model_hi[entry][10:0]))))) begin
                errors = errors + 1;
                $display("ERROR: entry %0d: valid %b empty %b window %0d..%0d, expected %b %b %0d..%0d",
                         entry, nar_valid, nar_win_empty, nar_win_lo, nar_win_hi,
                         model_valid[entry], model_empty[entry], model_lo[entry], model_hi[entry]);
            end
        end
    endtask

    function automatic integer random_range(input integer low, input integer high);
        random_range = low + ($urandom % (high - low + 1));
    endfunction

    // a view of realistic shape whose rays cross the tile at (origin_x, origin_y)
    task automatic commit_crossing(input integer entry, input reg axis);
        integer slope;
        integer pitch;
        integer count;
        integer target;
        longint m0;
        longint n0;
        longint c0;
        begin
            slope = random_range(-1024, 1024);
            pitch = random_range(256, 1400);
            if ($urandom % 2) begin
                pitch = -pitch;
            end
            count = random_range(1, 2048);
            target = random_range(-40000, 100000);
            m0 = axis ? $signed(origin_y) : $signed(origin_x);
            n0 = axis ? $signed(origin_x) : $signed(origin_y);
            c0 = target - longint'(slope) * m0 + 1024 * n0 - longint'(pitch) * (count / 2);
            if (c0 > 8388607 || c0 < -8388608) begin
                c0 = target;
            end
            commit(entry, c0, axis, pitch, slope, random_range(0, 65535), random_range(0, 2047), count,
                   random_range(0, 2047));
        end
    endtask

    // FORWARD-PROJECTION RAYS
    task automatic send_forward(input integer rays, input integer valid_percent);
        integer sent;
        integer entry;
        integer bin;
        reg [91:0] payload;
        begin
            sent = 0;
            @(negedge clk);
            while (sent < rays) begin
                entry = $urandom % 64;
                if (model_valid[entry] && !model_empty[entry]) begin
                    bin = random_range(model_lo[entry], model_hi[entry]);
                    payload = {$urandom, $urandom, $urandom};
                    while (($urandom % 100) >= valid_percent) begin
                        fp_valid <= 1'b0;
                        @(negedge clk);
                    end
                    fp_valid <= 1'b1;
                    fp_entry <= entry[5:0];
                    fp_rel_bin <= bin[10:0];
                    fp_payload <= payload;
                    #1;
                    while (!fp_ready) begin
                        @(negedge clk);
                        #1;
                    end
                    expected[expected_tail % 65536] = model_record(entry, bin, 1'b0, payload);
                    expected_tail = expected_tail + 1;
                    sent = sent + 1;
                    @(negedge clk);
                end
            end
            fp_valid <= 1'b0;
        end
    endtask

    task automatic wait_drained;
        integer timeout;
        begin
            timeout = 0;
            while ((expected_head != expected_tail || !geo_empty) && timeout < 100000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            if (timeout >= 100000) begin
                errors = errors + 1;
                $display("ERROR: records missing, %0d of %0d", expected_head, expected_tail);
            end
        end
    endtask

    // BACKPROJECTION
    task automatic run_backprojection(input integer base, input integer views);
        integer pass;
        integer slot;
        integer entry;
        integer b;
        integer timeout;
        integer index;
        integer last_take;
        begin
            subset_base = base[5:0];
            subset_views = views[5:0];
            for (pass = 0; pass < 2; pass = pass + 1) begin
                for (slot = 0; slot < views; slot = slot + 1) begin
                    entry = (base + slot) % 64;
                    if (model_valid[entry] && !model_empty[entry] && model_axis[entry] == pass) begin
                        for (b = model_lo[entry]; b <= model_hi[entry]; b = b + 1) begin
                            index = (model_base[entry] + b) % 2048;
                            expected[expected_tail % 65536] = model_record(entry, b, 1'b1,
                                {60'd0, scaled_residual(residual_memory[index], model_scale[entry])});
                            expected_tail = expected_tail + 1;
                        end
                    end
                end
            end
            @(negedge clk);
            if (!bp_done) begin
                errors = errors + 1;
                $display("ERROR: bp_done low before bp_start");
            end
            bp_start <= 1'b1;
            @(negedge clk);
            bp_start <= 1'b0;
            timeout = 0;
            // bp_done must stay low while records remain
            while (expected_head != expected_tail && timeout < 200000) begin
                if (bp_done) begin
                    errors = errors + 1;
                    $display("ERROR: bp_done high with %0d records left", expected_tail - expected_head);
                end
                @(negedge clk);
                timeout = timeout + 1;
            end
            if (timeout >= 200000) begin
                errors = errors + 1;
                $display("ERROR: backprojection did not finish");
            end
            // the walk still visits the slots after the last wanted one,
            // two cycles each in each pass
            timeout = 0;
            while (!bp_done && timeout < 4 * views + 4) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            if (!bp_done) begin
                errors = errors + 1;
                $display("ERROR: bp_done low after the last record");
            end
        end
    endtask

    integer start_cycle;
    integer base;
    integer views;
    integer round;
    integer edge_case;
    integer slope;
    integer lower;
    integer upper;

    initial begin
        for (i = 0; i < 64; i = i + 1) begin
            model_valid[i] = 1'b0;
        end
        for (i = 0; i < 2048; i = i + 1) begin
            residual_memory[i] = $urandom;
        end
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        @(negedge clk);
        for (i = 0; i < 64; i = i + 1) begin
            check_narrow(i);
        end

        // derivation with random origins and views
        for (round = 0; round < 200; round = round + 1) begin
            origin_x = 64 * random_range(-200, 200);
            origin_y = 64 * random_range(-200, 200);
            commit_crossing($urandom % 64, $urandom % 2);
        end
        for (round = 0; round < 40; round = round + 1) begin
            origin_x = $urandom;
            origin_y = $urandom;
            commit($urandom % 64, $signed($urandom) >>> 8, $urandom % 2, $signed($urandom) >>> 16,
                   random_range(-1024, 1024), $urandom % 65536, $urandom % 2048, random_range(1, 2048),
                   $urandom % 2048);
        end

        // tile edges: C0T just inside and outside the hit limits
        origin_x = 16'd0;
        origin_y = 16'd0;
        for (edge_case = 0; edge_case < 48; edge_case = edge_case + 1) begin
            slope = (edge_case % 4 == 0) ? 0 : (edge_case % 4 == 1) ? 1024 : (edge_case % 4 == 2) ? -1024 : -517;
            lower = -1024 - ((63 * slope > 0) ? 63 * slope : 0);
            upper = 65536 - ((63 * slope < 0) ? 63 * slope : 0);
            commit(edge_case, ((edge_case / 4) % 2 ? upper : lower) + ((edge_case / 8) % 3) - 1,
                   (edge_case / 24) % 2, ((edge_case / 4) % 2) ? 1 : -1, slope, 16384, 0, 1, 0);
            commit(edge_case + 1, ((edge_case / 4) % 2 ? upper : lower) + ((edge_case / 8) % 3) - 1,
                   (edge_case / 24) % 2, ((edge_case / 4) % 2) ? -1 : 1, slope, 16384, 0, 3, 0);
        end
        for (i = 0; i < 64; i = i + 1) begin
            check_narrow(i);
        end
        $display("derivation: %0d checks, %0d errors", checks, errors);

        // forward projection through the entry transform
        for (i = 0; i < 64; i = i + 1) begin
            origin_x = 64 * random_range(-20, 20);
            origin_y = 64 * random_range(-20, 20);
            commit_crossing(i, $urandom % 2);
        end
        ready_percent = 70;
        send_forward(3000, 80);
        wait_drained;
        ready_percent = 100;
        start_cycle = cycle;
        send_forward(1000, 100);
        wait_drained;
        $display("forward: %0d records, 1000 rays at full rate in %0d cycles", expected_head, cycle - start_cycle);

        // backprojection order and scaled residuals
        for (i = 0; i < 2048; i = i + 1) begin
            case ($urandom % 8)
                0: residual_memory[i] = 32'h8000_0000;
                1: residual_memory[i] = 32'h7FFF_FFFF;
                2: residual_memory[i] = 32'h0000_2000 * ($urandom % 4);
                3: residual_memory[i] = -32'sd8192 * ($urandom % 4);
                default: residual_memory[i] = $urandom;
            endcase
        end
        for (round = 0; round < 12; round = round + 1) begin
            rst <= 1'b1;
            @(negedge clk);
            rst <= 1'b0;
            for (i = 0; i < 64; i = i + 1) begin
                model_valid[i] = 1'b0;
            end
            for (i = 0; i < 40; i = i + 1) begin
                origin_x = 64 * random_range(-8, 8);
                origin_y = 64 * random_range(-8, 8);
                commit_crossing($urandom % 64, $urandom % 2);
            end
            base = $urandom % 64;
            views = (round == 0) ? 0 : (round == 1) ? 32 : random_range(1, 32);
            ready_percent = (round % 3 == 0) ? 100 : 40 + $urandom % 50;
            start_cycle = cycle;
            run_backprojection(base, views);
            $display("backprojection: base %0d views %0d, %0d records so far, %0d cycles",
                     base, views, expected_head, cycle - start_cycle);
        end

        $display("vega_geometry_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
