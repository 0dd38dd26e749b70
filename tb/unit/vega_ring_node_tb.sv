// Unit bench of the register ring node, its crossing and the control registers behind it.
`timescale 1ns/1ps
module vega_ring_node_tb;

    reg          clk = 1'b0;
    reg          ring_clk = 1'b0;
    reg          rst_n = 1'b1;
    reg          ring_rst_n = 1'b1;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire         rst;
    wire         ring_rst;
    wire         reg_req;
    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire         ring_down;

    vega_reset_sync u_core_reset (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst (rst));
    vega_reset_sync u_ring_reset (.clk (ring_clk), .rst_n (ring_rst_n), .test_mode (1'b0), .rst (ring_rst));
    vega_reset_sync u_ring_down_sync (.clk (clk), .rst_n (ring_rst_n), .test_mode (1'b0), .rst (ring_down));

    vega_ring_node dut (
        .ring_clk (ring_clk), .ring_rst (ring_rst),
        .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
        .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
        .clk (clk), .rst (rst), .ring_down (ring_down),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata)
    );

    vega_control u_control (
        .clk (clk), .rst (rst),
        .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .desc_accept (1'b0), .desc_hit (1'b0), .marker_accept (1'b0), .marker_count (12'd0),
        .marker_seq (16'd0), .marker_sent (1'b0), .res_capture (1'b0), .proj_empty (1'b1),
        .bp_done (1'b1), .update_done (1'b0), .err_load_past (1'b0), .err_bin_range (1'b0),
        .err_load_busy (1'b0),
        .bp_start (), .update_start (), .subset_done (), .phase (), .tail (), .origin_x (), .origin_y (),
        .exponent (), .subset_base (), .subset_views (), .view_wr (), .view_wr_entry (), .view_wr_data (),
        .table_busy (1'b0)
    );

    always #0.3545 clk = ~clk;
    always #2 ring_clk = ~ring_clk;

    integer errors = 0;
    integer checks = 0;

    // OUTPUT PACKETS
    reg  [7:0]   out_bytes [0:1023][0:15];
    integer      out_length [0:1023];
    integer      out_count = 0;
    integer      current_length = 0;
    integer      ring_cycle = 0;
    integer      ring_release_cycle = -100;
    integer      ring_low_edges = 0;

    always @(posedge ring_clk) begin
        ring_cycle <= ring_cycle + 1;
        if (ring_out_valid) begin
            if (current_length < 16) begin
                out_bytes[out_count][current_length] = ring_out_data;
            end
            current_length = current_length + 1;
        end else if (current_length != 0) begin
            out_length[out_count] = current_length;
            out_count = out_count + 1;
            current_length = 0;
        end
        // The valid pin is lowered by the synchronized reset, two edges after the pin falls.
        ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
        if (ring_out_valid && (ring_low_edges >= 3 || (ring_rst_n && ring_cycle - ring_release_cycle < 4))) begin
            errors = errors + 1;
            $display("ERROR: ring_out_valid in or right after a ring reset");
        end
    end

    always @(posedge ring_rst_n) ring_release_cycle = ring_cycle;

    // CORE-SIDE MONITOR
    // Every access that reaches the core must carry the data of the request
    // in flight, never a mixture.
    reg          expect_write;
    reg  [7:0]   expect_addr;
    reg  [31:0]  expect_wdata;
    integer      core_accesses = 0;

    always @(posedge clk) begin
        if (reg_req && !rst) begin
            core_accesses = core_accesses + 1;
            if (reg_write !== expect_write || reg_addr !== expect_addr
                || (expect_write && reg_wdata !== expect_wdata)) begin
                errors = errors + 1;
                $display("ERROR: at %0t core access %b %h %h, expected %b %h %h", $time, reg_write, reg_addr, reg_wdata,
                         expect_write, expect_addr, expect_wdata);
            end
        end
    end

    // HOST
    reg  [7:0]   packet [0:15];

    task automatic send(input integer length);
        integer n;
        begin
            for (n = 0; n < length; n = n + 1) begin
                @(negedge ring_clk);
                ring_in_valid <= 1'b1;
                ring_in_data <= packet[n];
            end
            @(negedge ring_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= $urandom;
        end
    endtask

    task automatic make_write(input reg broadcast, input [4:0] hop, input [7:0] addr, input [31:0] data);
        begin
            packet[0] = {broadcast, 2'd0, hop};
            packet[1] = addr;
            packet[2] = data[7:0];
            packet[3] = data[15:8];
            packet[4] = data[23:16];
            packet[5] = data[31:24];
            expect_write = 1'b1;
            expect_addr = addr;
            expect_wdata = data;
        end
    endtask

    task automatic make_read(input reg broadcast, input [4:0] hop, input [7:0] addr);
        begin
            packet[0] = {broadcast, 2'd1, hop};
            packet[1] = addr;
            expect_write = 1'b0;
            expect_addr = addr;
        end
    endtask

    task automatic idle(input integer cycles);
        begin
            repeat (cycles) @(negedge ring_clk);
        end
    endtask

    task automatic check(input [255:0] what, input integer got, input integer want);
        begin
            checks = checks + 1;
            if (got !== want) begin
                errors = errors + 1;
                $display("ERROR: %0s: got %0h expected %0h", what, got, want);
            end
        end
    endtask

    task automatic check_packet(input integer index, input integer length, input [47:0] bytes);
        integer n;
        begin
            checks = checks + 1;
            if (index >= out_count || out_length[index] != length) begin
                errors = errors + 1;
                $display("ERROR: packet %0d missing or of wrong length", index);
            end else begin
                for (n = 0; n < length; n = n + 1) begin
                    if (out_bytes[index][n] !== bytes[8 * n +: 8]) begin
                        errors = errors + 1;
                        $display("ERROR: packet %0d byte %0d: %h expected %h", index, n,
                                 out_bytes[index][n], bytes[8 * n +: 8]);
                    end
                end
            end
        end
    endtask

    // an addressed read and its answer value
    task automatic read_register(input [7:0] addr, output [31:0] value);
        integer first_packet;
        integer wait_cycles;
        begin
            first_packet = out_count;
            make_read(1'b0, 5'd0, addr);
            send(2);
            wait_cycles = 0;
            while (out_count == first_packet && wait_cycles < 200) begin
                idle(1);
                wait_cycles = wait_cycles + 1;
            end
            idle(2);
            check("answers to one read", out_count - first_packet, 1);
            value = {out_bytes[first_packet][5], out_bytes[first_packet][4], out_bytes[first_packet][3], out_bytes[first_packet][2]};
            check("answer header", out_bytes[first_packet][0], 8'h40);
            check("answer address", out_bytes[first_packet][1], addr);
        end
    endtask

    task automatic write_register(input [7:0] addr, input [31:0] data, output [31:0] value);
        integer first_packet;
        integer wait_cycles;
        begin
            first_packet = out_count;
            make_write(1'b0, 5'd0, addr, data);
            send(6);
            wait_cycles = 0;
            while (out_count == first_packet && wait_cycles < 200) begin
                idle(1);
                wait_cycles = wait_cycles + 1;
            end
            idle(2);
            check("answers to one write", out_count - first_packet, 1);
            value = {out_bytes[first_packet][5], out_bytes[first_packet][4], out_bytes[first_packet][3], out_bytes[first_packet][2]};
        end
    endtask

    reg [31:0] value;
    reg [31:0] data;
    integer    first_packet;
    integer    offset;
    integer    kind;
    integer    accesses_before;
    integer    answered;
    integer    cut;
    integer    lost;

    // The resets fall at once so that the synchronizers clear before the
    // first clock edge, as they do from the pins in a random start.
    initial begin
        #0.1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        for (offset = 0; offset < 16; offset = offset + 1) begin
            packet[offset] = offset;
        end
        repeat (6) @(negedge ring_clk);
        rst_n <= 1'b1;
        ring_rst_n <= 1'b1;
        idle(4);

        // ADDRESSED WRITE AND READ
        write_register(8'h04, 32'hCAFE_1234, value);
        check("write answer", value, 32'hCAFE_1234);
        check_packet(0, 6, {32'hCAFE_1234, 8'h04, 8'h40});
        read_register(8'h00, value);
        check("ID", value, 32'h5651_0100);
        write_register(8'h03, 32'hFFFF_FFFF, value);
        check("ERROR answer", value, 0);
        write_register(8'h14, 32'h0000_0003, value);
        check("VIEW_COMMIT answer", value, 0);
        write_register(8'h40, 32'h1234_5678, value);
        check("unlisted answer", value, 0);

        // HOP DECREMENT AND PASS-THROUGH
        first_packet = out_count;
        accesses_before = core_accesses;
        make_write(1'b0, 5'd3, 8'h04, 32'h1111_2222);
        send(6);
        idle(40);
        check_packet(first_packet, 6, {32'h1111_2222, 8'h04, 8'h02});
        make_read(1'b0, 5'd31, 8'h04);
        send(2);
        idle(40);
        check_packet(first_packet + 1, 2, {8'h04, 8'h3E});
        packet[0] = 8'h45;
        packet[1] = 8'h07;
        packet[2] = 8'h01;
        packet[3] = 8'h02;
        packet[4] = 8'h03;
        packet[5] = 8'h04;
        send(6);
        idle(40);
        check_packet(first_packet + 2, 6, {32'h0403_0201, 8'h07, 8'h45});
        packet[0] = 8'h40;
        send(6);
        idle(40);
        check_packet(first_packet + 3, 6, {32'h0403_0201, 8'h07, 8'h40});
        check("passed packets only", out_count - first_packet, 4);
        check("no access for passed packets", core_accesses - accesses_before, 0);
        read_register(8'h04, value);
        check("ORIGIN unchanged", value, 32'hCAFE_1234);

        // BROADCASTS
        first_packet = out_count;
        make_write(1'b1, 5'd7, 8'h05, 32'h0000_000A);
        send(6);
        idle(40);
        check_packet(first_packet, 6, {32'h0000_000A, 8'h05, 8'h87});
        make_read(1'b1, 5'd0, 8'h05);
        send(2);
        idle(40);
        check_packet(first_packet + 1, 2, {8'h05, 8'hA0});
        check("broadcasts not answered", out_count - first_packet, 2);
        read_register(8'h05, value);
        check("broadcast write performed", value, 32'h0000_000A);

        // WRONG LENGTHS
        first_packet = out_count;
        accesses_before = core_accesses;
        make_write(1'b0, 5'd0, 8'h05, 32'h0000_0003);
        send(5);
        idle(40);
        send(7);
        idle(40);
        make_read(1'b0, 5'd0, 8'h05);
        send(3);
        idle(40);
        send(1);
        idle(40);
        packet[0] = 8'h60;
        send(2);
        idle(40);
        check("wrong lengths consumed", out_count - first_packet, 0);
        make_write(1'b1, 5'd0, 8'h05, 32'h0000_0003);
        send(4);
        idle(40);
        check_packet(first_packet, 4, {16'h0003, 8'h05, 8'h80});
        check("wrong lengths not performed", core_accesses - accesses_before, 0);
        read_register(8'h05, value);
        check("EXPONENT unchanged", value, 32'h0000_000A);

        // BUSY DROP
        first_packet = out_count;
        accesses_before = core_accesses;
        make_read(1'b0, 5'd0, 8'h00);
        send(2);
        make_write(1'b0, 5'd0, 8'h05, 32'h0000_0005);
        expect_write = 1'b0;
        expect_addr = 8'h00;
        send(6);
        idle(60);
        check("one answer while busy", out_count - first_packet, 1);
        check_packet(first_packet, 6, {32'h5651_0100, 8'h00, 8'h40});
        check("one access while busy", core_accesses - accesses_before, 1);
        read_register(8'h05, value);
        check("dropped write not performed", value, 32'h0000_000A);

        // ANSWER BEHIND A PASSING PACKET
        first_packet = out_count;
        make_read(1'b0, 5'd0, 8'h05);
        send(2);
        make_write(1'b0, 5'd3, 8'h06, 32'h0000_0102);
        expect_write = 1'b0;
        expect_addr = 8'h05;
        send(6);
        idle(60);
        check("passed packet and answer apart", out_count - first_packet, 2);
        check_packet(first_packet, 6, {32'h0000_0102, 8'h06, 8'h02});
        check_packet(first_packet + 1, 6, {32'h0000_000A, 8'h05, 8'h40});

        // RING RESET MID-PACKET
        first_packet = out_count;
        fork
            begin
                for (offset = 0; offset < 30; offset = offset + 1) begin
                    @(negedge ring_clk);
                    ring_in_valid <= 1'b1;
                    ring_in_data <= (offset % 6 == 0) ? 8'h20 : 8'h05;
                end
                @(negedge ring_clk);
                ring_in_valid <= 1'b0;
            end
            begin
                idle(8);
                ring_rst_n <= 1'b0;
                idle(4);
                ring_rst_n <= 1'b1;
            end
        join
        idle(40);
        check("bytes before the first gap ignored", out_count - first_packet, 0);
        read_register(8'h05, value);
        check("read after ring reset", value, 32'h0000_000A);

        // CORE RESET WHILE A REQUEST WAITS
        first_packet = out_count;
        make_write(1'b0, 5'd0, 8'h07, 32'h0000_0777);
        fork
            send(6);
            begin
                @(negedge clk);
                rst_n <= 1'b0;
            end
        join
        idle(10);
        rst_n <= 1'b1;
        idle(60);
        check_packet(first_packet, 6, {32'h0000_0777, 8'h07, 8'h40});
        read_register(8'h07, value);
        check("request performed after the core reset", value, 32'h0000_0777);

        // RESETS IN EACH CYCLE OF A TRANSFER
        // kind 0 core reset, 1 ring reset, 2 both; the answer, if any, must be right
        for (kind = 0; kind < 3; kind = kind + 1) begin
            answered = 0;
            cut = 0;
            lost = 0;
            for (offset = 0; offset < 80; offset = offset + 1) begin
                data = $urandom;
                first_packet = out_count;
                make_write(1'b0, 5'd0, 8'h04, data);
                send(6);
                repeat (offset) @(posedge clk);
                if (kind != 1) rst_n <= 1'b0;
                if (kind != 0) ring_rst_n <= 1'b0;
                idle(4);
                rst_n <= 1'b1;
                ring_rst_n <= 1'b1;
                idle(80);
                if (out_count - first_packet > 1) begin
                    errors = errors + 1;
                    $display("ERROR: %0d answers to one request", out_count - first_packet);
                end
                if (out_count - first_packet == 0) lost = lost + 1;
                else if (out_length[first_packet] < 6) cut = cut + 1;
                else answered = answered + 1;
                if (out_count - first_packet == 1 && kind != 0 && out_length[first_packet] < 6) begin
                    // a ring reset cut the answer short; what left must be its start
                    check_packet(first_packet, out_length[first_packet], {data, 8'h04, 8'h40});
                end else if (out_count - first_packet == 1) begin
                    check_packet(first_packet, 6, {data, 8'h04, 8'h40});
                end else if (kind == 0) begin
                    errors = errors + 1;
                    $display("ERROR: request lost in a core reset, offset %0d", offset);
                end
                read_register(8'h04, value);
                checks = checks + 1;
                if (value !== data && value !== 32'd0) begin
                    errors = errors + 1;
                    $display("ERROR: ORIGIN %h after reset kind %0d offset %0d, wrote %h", value, kind, offset, data);
                end
            end
            $display("reset kind %0d over 80 offsets: %0d answered, %0d cut short, %0d lost", kind, answered, cut, lost);
        end

        $display("vega_ring_node_tb: %0d packets out, %0d core accesses, %0d checks, %0d errors",
                 out_count, core_accesses, checks, errors);
        if (errors == 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
