// Unit bench of vega_control: register map, phase sequence with a stand-in projector and update, timeout.
`timescale 1ns/1ps
module vega_control_tb;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    reg          desc_accept = 1'b0;
    reg          desc_hit = 1'b0;
    reg          marker_accept = 1'b0;
    reg  [11:0]  marker_count = 12'd0;
    reg  [15:0]  marker_seq = 16'd0;
    reg          marker_sent = 1'b0;
    reg          res_capture = 1'b0;
    reg          proj_empty = 1'b1;
    reg          bp_done = 1'b1;
    reg          update_done = 1'b0;
    reg          err_load_past = 1'b0;
    reg          err_bin_range = 1'b0;
    reg          err_load_busy = 1'b0;
    wire         bp_start;
    wire         update_start;
    wire         subset_done;
    wire [2:0]   phase;
    wire         tail;
    wire [15:0]  origin_x;
    wire [15:0]  origin_y;
    wire [3:0]   exponent;
    wire [5:0]   subset_base;
    wire [5:0]   subset_views;
    wire         view_wr;
    wire [5:0]   view_wr_entry;
    wire [127:0] view_wr_data;
    reg          table_busy = 1'b0;

    vega_control dut (
        .clk (clk), .rst (rst),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .desc_accept (desc_accept), .desc_hit (desc_hit), .marker_accept (marker_accept),
        .marker_count (marker_count), .marker_seq (marker_seq), .marker_sent (marker_sent),
        .res_capture (res_capture), .proj_empty (proj_empty), .bp_done (bp_done),
        .update_done (update_done), .err_load_past (err_load_past), .err_bin_range (err_bin_range),
        .err_load_busy (err_load_busy),
        .bp_start (bp_start), .update_start (update_start), .subset_done (subset_done),
        .phase (phase), .tail (tail), .origin_x (origin_x), .origin_y (origin_y), .exponent (exponent),
        .subset_base (subset_base), .subset_views (subset_views),
        .view_wr (view_wr), .view_wr_entry (view_wr_entry), .view_wr_data (view_wr_data),
        .table_busy (table_busy)
    );

    always #5 clk = ~clk;

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    integer bp_start_count = 0;
    integer update_start_count = 0;
    integer subset_done_count = 0;
    integer view_wr_count = 0;
    reg [5:0]   last_view_entry;
    reg [127:0] last_view_data;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (bp_start & !rst) bp_start_count <= bp_start_count + 1;
        if (update_start & !rst) update_start_count <= update_start_count + 1;
        if (subset_done & !rst) subset_done_count <= subset_done_count + 1;
        if (view_wr & !rst) begin
            view_wr_count <= view_wr_count + 1;
            last_view_entry <= view_wr_entry;
            last_view_data <= view_wr_data;
        end
    end

    // STAND-IN PROJECTOR AND UPDATE
    // bp_done falls after bp_start for bp_cycles, proj_empty lags it by two;
    // update_done pulses update_cycles after update_start.
    integer bp_cycles = 20;
    integer update_cycles = 30;
    integer bp_timer = 0;
    integer update_timer = 0;

    always @(posedge clk) begin
        if (bp_start) begin
            bp_timer <= bp_cycles;
            bp_done <= (bp_cycles == 0);
            proj_empty <= 1'b0;
        end else if (bp_timer > 0) begin
            bp_timer <= bp_timer - 1;
            bp_done <= (bp_timer == 1);
        end
        if (bp_done & (bp_timer == 0) & !bp_start) begin
            proj_empty <= 1'b1;
        end
        update_done <= 1'b0;
        if (update_start) begin
            update_timer <= update_cycles;
        end else if (update_timer > 0) begin
            update_timer <= update_timer - 1;
            update_done <= (update_timer == 1);
        end
    end

    task automatic check(input [255:0] what, input [31:0] got, input [31:0] want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR: %0s: got %h expected %h (cycle %0d)", what, got, want, cycle);
            end
        end
    endtask

    task automatic access(input reg write, input [7:0] addr, input [31:0] wdata, output [31:0] rdata);
        integer wait_cycles;
        begin
            @(negedge clk);
            reg_req <= 1'b1;
            reg_write <= write;
            reg_addr <= addr;
            reg_wdata <= wdata;
            @(negedge clk);
            reg_req <= 1'b0;
            wait_cycles = 1;
            while (!reg_ack) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            // A VIEW_COMMIT is answered once its derivation has ended, one cycle later at the earliest.
            if (wait_cycles > ((write && addr == 8'h14) ? 3 : 2)) begin
                errors = errors + 1;
                $display("ERROR: acknowledge after %0d cycles", wait_cycles);
            end
            rdata = reg_rdata;
        end
    endtask

    task automatic read_check(input [7:0] addr, input [31:0] want);
        reg [31:0] value;
        begin
            access(1'b0, addr, 32'd0, value);
            check("read", value, want);
        end
    endtask

    task automatic write_check(input [7:0] addr, input [31:0] wdata, input [31:0] want);
        reg [31:0] value;
        begin
            access(1'b1, addr, wdata, value);
            check("write answer", value, want);
            read_check(addr, want);
        end
    endtask

    task automatic pulse_desc(input reg hit);
        begin
            @(negedge clk);
            desc_accept <= 1'b1;
            @(negedge clk);
            desc_accept <= 1'b0;
            desc_hit <= hit;
            @(negedge clk);
            desc_hit <= 1'b0;
        end
    endtask

    task automatic pulse_marker(input [11:0] count, input [15:0] number);
        begin
            @(negedge clk);
            marker_accept <= 1'b1;
            marker_count <= count;
            marker_seq <= number;
            @(negedge clk);
            marker_accept <= 1'b0;
        end
    endtask

    task automatic pulse_sent;
        begin
            @(negedge clk);
            marker_sent <= 1'b1;
            @(negedge clk);
            marker_sent <= 1'b0;
        end
    endtask

    task automatic captures(input integer count);
        integer n;
        begin
            for (n = 0; n < count; n = n + 1) begin
                @(negedge clk);
                res_capture <= 1'b1;
                @(negedge clk);
                res_capture <= 1'b0;
            end
        end
    endtask

    task automatic wait_phase(input [2:0] want, input integer limit);
        integer n;
        begin
            n = 0;
            while (phase != want && n < limit) begin
                @(negedge clk);
                n = n + 1;
            end
            check("phase reached", phase, want);
        end
    endtask

    reg [31:0] value;
    reg [31:0] pattern;
    reg [31:0] cycles_before;
    integer    address;
    integer    first_cycle;
    integer    end_cycle;
    integer    done_before;
    integer    start_before;
    integer    back_cycles;

    initial begin
        repeat (4) @(posedge clk);
        rst <= 1'b0;

        // RESET VALUES
        for (address = 0; address < 256; address = address + 1) begin
            access(1'b0, address, 32'd0, value);
            case (address)
                8'h00: check("ID", value, 32'h5651_0100);
                8'h07: check("TIMEOUT reset", value, 32'h0010_0000);
                default: check("reset value", value, 32'd0);
            endcase
        end

        // WRITES AND READS
        for (address = 0; address < 32; address = address + 1) begin
            pattern = (address % 2) ? 32'hFFFF_FFFF : $urandom;
            case (address)
                8'h00: write_check(address, pattern, 32'h5651_0100);
                8'h01: write_check(address, pattern, {31'd0, pattern[0]});
                8'h02: write_check(address, pattern, 32'd0);
                8'h03: write_check(address, pattern, 32'd0);
                8'h04: write_check(address, pattern, pattern);
                8'h05: write_check(address, pattern, {28'd0, pattern[3:0]});
                8'h06: write_check(address, pattern, {18'd0, pattern[13:8], 2'd0, pattern[5:0]});
                8'h07: write_check(address, pattern, pattern);
                8'h10: write_check(address, pattern, {7'd0, pattern[24:0]});
                8'h11: write_check(address, pattern, {4'd0, pattern[27:0]});
                8'h12: write_check(address, pattern, {5'd0, pattern[26:0]});
                8'h13: write_check(address, pattern, {5'd0, pattern[26:16], 4'd0, pattern[11:0]});
                8'h14: write_check(address, pattern, 32'd0);
                default: write_check(address, pattern, 32'd0);
            endcase
        end
        check("tail", tail, 1'b1);
        check("exponent", exponent, 4'hF);
        write_check(8'h04, 32'h1234_ABCD, 32'h1234_ABCD);
        check("origin_x", origin_x, 16'hABCD);
        check("origin_y", origin_y, 16'h1234);
        write_check(8'h06, 32'h0000_1005, 32'h0000_1005);
        check("subset_base", subset_base, 6'd5);
        check("subset_views", subset_views, 6'd16);

        // VIEW_COMMIT
        write_check(8'h10, 32'h01AB_CDEF, 32'h01AB_CDEF);
        write_check(8'h11, 32'h0400_FC00, 32'h0400_FC00);
        write_check(8'h12, 32'h07FF_4000, 32'h07FF_4000);
        write_check(8'h13, 32'h0123_0800, 32'h0123_0800);
        view_wr_count = 0;
        write_check(8'h14, 32'hFFFF_FF2A, 32'd0);
        check("view_wr pulses", view_wr_count, 1);
        check("view entry", last_view_entry, 6'h2A);
        checks = checks + 1;
        if (last_view_data !== {32'h0123_0800, 32'h07FF_4000, 32'h0400_FC00, 32'h01AB_CDEF}) begin
            errors = errors + 1;
            $display("ERROR: view data %h", last_view_data);
        end
        table_busy = 1'b1;
        read_check(8'h02, 32'h0000_0008);
        table_busy = 1'b0;

        // COMMIT ANSWER WAITS FOR THE DERIVATION
        fork
            begin : busy_after_commit
                @(posedge view_wr);
                @(negedge clk);
                table_busy = 1'b1;
                repeat (10) @(negedge clk);
                table_busy = 1'b0;
            end
            begin : watch_answer
                @(posedge view_wr);
                while (!reg_ack) begin
                    @(negedge clk);
                    checks = checks + 1;
                    if (reg_ack && table_busy) begin
                        errors = errors + 1;
                        $display("ERROR: commit answered while the table was busy");
                    end
                end
                if (table_busy) begin
                    errors = errors + 1;
                    $display("ERROR: commit answered while the table was busy");
                end
            end
            begin : slow_commit
                reg [31:0] unused;
                @(negedge clk);
                reg_req <= 1'b1;
                reg_write <= 1'b1;
                reg_addr <= 8'h14;
                reg_wdata <= 32'h0000_0005;
                @(negedge clk);
                reg_req <= 1'b0;
                while (!reg_ack) @(negedge clk);
            end
        join

        // STICKY ERRORS
        @(negedge clk);
        err_load_past <= 1'b1;
        err_load_busy <= 1'b1;
        @(negedge clk);
        err_load_past <= 1'b0;
        err_load_busy <= 1'b0;
        err_bin_range <= 1'b1;
        @(negedge clk);
        err_bin_range <= 1'b0;
        read_check(8'h03, 32'h0000_000E);
        write_check(8'h03, 32'h0000_0002, 32'h0000_000C);
        write_check(8'h03, 32'hFFFF_FFFF, 32'h0000_0000);

        // SUBSET WITH DESCRIPTORS
        write_check(8'h07, 32'd0, 32'd0);
        write_check(8'h06, 32'h0000_073C, 32'h0000_073C);
        @(negedge clk);
        first_cycle = cycle;
        pulse_desc(1'b1);
        check("forward", phase, 3'd1);
        pulse_desc(1'b0);
        pulse_desc(1'b1);
        pulse_desc(1'b0);
        captures(3);
        read_check(8'h09, 32'd4);
        read_check(8'h0A, 32'd2);
        read_check(8'h0B, 32'd3);
        pulse_marker(12'd6, 16'hBEEF);
        check("drain", phase, 3'd2);
        read_check(8'h08, 32'hBEEF_0006);
        repeat (400) @(negedge clk);
        check("no timeout while disabled", phase, 3'd2);
        pulse_sent;
        check("residual", phase, 3'd3);
        start_before = bp_start_count;
        captures(2);
        check("still residual", phase, 3'd3);
        captures(1);
        @(negedge clk);
        check("back", phase, 3'd4);
        @(negedge clk);
        check("one bp_start", bp_start_count - start_before, 1);
        back_cycles = 0;
        while (phase == 3'd4) begin
            @(negedge clk);
            back_cycles = back_cycles + 1;
        end
        checks = checks + 1;
        if (back_cycles < bp_cycles) begin
            errors = errors + 1;
            $display("ERROR: BACK ended after %0d cycles", back_cycles);
        end
        check("update", phase, 3'd5);
        @(negedge clk);
        check("one update_start", update_start_count, 1);
        done_before = subset_done_count;
        while (phase == 3'd5) begin
            end_cycle = cycle;
            @(negedge clk);
        end
        check("idle", phase, 3'd0);
        @(negedge clk);
        check("subset_done", subset_done_count - done_before, 1);
        check("base advanced", subset_base, 6'd3);
        read_check(8'h0B, 32'd0);
        read_check(8'h0C, end_cycle - first_cycle);
        read_check(8'h09, 32'd4);
        read_check(8'h0A, 32'd2);
        pulse_desc(1'b0);
        read_check(8'h09, 32'd1);
        read_check(8'h0A, 32'd0);
        pulse_marker(12'd0, 16'd1);
        pulse_sent;
        wait_phase(3'd0, 200);

        // MARKER WITH N = 0 IN IDLE, BACK HELD FOR FOUR CYCLES
        bp_cycles = 0;
        @(negedge clk);
        first_cycle = cycle;
        pulse_marker(12'd0, 16'h0002);
        check("drain from idle", phase, 3'd2);
        pulse_sent;
        wait_phase(3'd4, 4);
        back_cycles = 0;
        while (phase == 3'd4) begin
            @(negedge clk);
            back_cycles = back_cycles + 1;
        end
        check("BACK at least four cycles", back_cycles >= 4, 1);
        while (phase == 3'd5) begin
            end_cycle = cycle;
            @(negedge clk);
        end
        read_check(8'h0C, end_cycle - first_cycle);
        check("base advanced again", subset_base, 6'd17);
        bp_cycles = 20;

        // TIMEOUT IN DRAIN AND IN RESIDUAL
        access(1'b0, 8'h0C, 32'd0, cycles_before);
        write_check(8'h07, 32'd50, 32'd50);
        value = subset_done_count;
        pulse_desc(1'b0);
        pulse_marker(12'd5, 16'h0003);
        first_cycle = cycle;
        wait_phase(3'd0, 100);
        $display("timeout of 50: back to IDLE %0d cycles after DRAIN began", cycle - first_cycle + 1);
        check("timeout length", (cycle - first_cycle + 1 > 50) && (cycle - first_cycle + 1 < 56), 1);
        @(negedge clk);
        check("abandon pulse", subset_done_count - value, 1);
        check("no back", bp_start_count, 3);
        check("base kept", subset_base, 6'd17);
        read_check(8'h03, 32'h0000_0001);
        write_check(8'h03, 32'h0000_0001, 32'h0000_0000);
        read_check(8'h0C, cycles_before);
        pulse_marker(12'd5, 16'h0004);
        pulse_sent;
        check("abandoned marker leaves first", phase, 3'd2);
        pulse_sent;
        check("residual before timeout", phase, 3'd3);
        wait_phase(3'd0, 100);
        read_check(8'h03, 32'h0000_0001);
        check("no back after timeout", bp_start_count, 3);

        // CORE RESET
        write_check(8'h07, 32'd0, 32'd0);
        pulse_marker(12'd5, 16'h0005);
        @(negedge clk);
        rst <= 1'b1;
        @(negedge clk);
        rst <= 1'b0;
        check("idle after reset", phase, 3'd0);
        read_check(8'h07, 32'h0010_0000);
        read_check(8'h06, 32'd0);

        $display("vega_control_tb: %0d checks, %0d errors", checks, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
