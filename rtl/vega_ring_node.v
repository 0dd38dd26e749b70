// Register ring node: byte pass-through, packet decode and answers, with the crossing into the core.
module vega_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output reg  [7:0]  ring_out_data,

    input  wire        clk,
    input  wire        rst,
    input  wire        ring_down,
    output wire        reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata
);

    localparam OP_WRITE = 2'd0;
    localparam OP_READ = 2'd1;
    localparam OP_ANSWER = 2'd2;

    reg        armed;                // a gap was seen since the ring reset
    reg        previous_valid;
    reg        packet_active;
    reg        packet_pass;
    reg        packet_collect;
    reg        packet_write;
    reg        packet_addressed;
    reg [2:0]  byte_count;
    reg [7:0]  packet_addr;
    reg [31:0] packet_data;
    reg        node_busy;
    reg        answer_wanted;
    reg        answer_pending;
    reg        answer_sending;
    reg [2:0]  answer_byte;
    reg        out_valid;

    wire       cross_idle;
    wire       ans_valid;
    wire [31:0] ans_rdata;

    // HEADER DECODE
    wire       header_broadcast = ring_in_data[7];
    wire [1:0] header_op = ring_in_data[6:5];
    wire [4:0] header_hop = ring_in_data[4:0];
    wire       header_hop_zero = (header_hop == 5'd0);
    wire       header_answer = (header_op == OP_ANSWER);
    wire       header_access = (header_op == OP_WRITE) | (header_op == OP_READ);

    // Headers are not taken while an answer or its trailing gap goes out,
    // so a packet that arrives then is ignored up to its end.
    wire       header_seen = armed & ring_in_valid & ~previous_valid & ~answer_sending;
    wire       continuing = ring_in_valid & previous_valid & packet_active;
    wire       node_free = ~node_busy & cross_idle;

    wire       header_pass = header_answer | header_broadcast | ~header_hop_zero;
    wire       header_decrement = ~header_answer & ~header_broadcast & ~header_hop_zero;
    wire       header_addressed = ~header_answer & ~header_broadcast & header_hop_zero & header_access;
    wire       header_collect = node_free & (header_addressed | (header_broadcast & (header_op == OP_WRITE)));

    // PACKET END
    wire       packet_end = ~ring_in_valid & previous_valid & packet_active & packet_collect;
    wire       length_ok = packet_write ? (byte_count == 3'd6) : (byte_count == 3'd2);
    wire       req_start = packet_end & length_ok;

    // PACKET STATE
    always @(posedge ring_clk) begin
        if (ring_rst) begin
            armed <= 1'b0;
            previous_valid <= 1'b0;
            packet_active <= 1'b0;
        end else begin
            armed <= armed | ~ring_in_valid;
            previous_valid <= ring_in_valid;
            if (header_seen) begin
                packet_active <= 1'b1;
            end else if (~continuing) begin
                packet_active <= 1'b0;
            end
        end
    end

    always @(posedge ring_clk) begin
        if (header_seen) begin
            packet_pass <= header_pass;
            packet_collect <= header_collect;
            packet_write <= (header_op == OP_WRITE);
            packet_addressed <= header_addressed;
            byte_count <= 3'd1;
        end else if (continuing) begin
            if (byte_count != 3'd7) begin
                byte_count <= byte_count + 3'd1;
            end
            if (packet_collect & (byte_count == 3'd1)) begin
                packet_addr <= ring_in_data;
            end
            if (packet_collect & (byte_count == 3'd2)) begin
                packet_data[7:0] <= ring_in_data;
            end
            if (packet_collect & (byte_count == 3'd3)) begin
                packet_data[15:8] <= ring_in_data;
            end
            if (packet_collect & (byte_count == 3'd4)) begin
                packet_data[23:16] <= ring_in_data;
            end
            if (packet_collect & (byte_count == 3'd5)) begin
                packet_data[31:24] <= ring_in_data;
            end
        end
    end

    // ACCESS AND ANSWER
    // An answer starts only after two idle input cycles, so a packet that
    // passed just before it keeps its gap on ring_out.
    wire answer_start = answer_pending & ~answer_sending & ~ring_in_valid & ~previous_valid;
    wire answer_last = answer_sending & (answer_byte == 3'd6);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            node_busy <= 1'b0;
            answer_wanted <= 1'b0;
            answer_pending <= 1'b0;
            answer_sending <= 1'b0;
            answer_byte <= 3'd0;
        end else begin
            if (req_start) begin
                node_busy <= 1'b1;
                answer_wanted <= packet_addressed;
            end else if (ans_valid & ~answer_wanted) begin
                node_busy <= 1'b0;
            end else if (answer_last) begin
                node_busy <= 1'b0;
            end

            if (ans_valid & answer_wanted) begin
                answer_pending <= 1'b1;
            end else if (answer_start) begin
                answer_pending <= 1'b0;
            end

            // Bytes 1 to 5 follow the header, and byte slot 6 is an idle cycle
            // that separates the answer from the next packet.
            if (answer_start) begin
                answer_sending <= 1'b1;
                answer_byte <= 3'd1;
            end else if (answer_last) begin
                answer_sending <= 1'b0;
            end else if (answer_sending) begin
                answer_byte <= answer_byte + 3'd1;
            end
        end
    end

    reg [7:0] answer_data;

    always @(*) begin
        case (answer_byte)
            3'd1: answer_data = packet_addr;
            3'd2: answer_data = ans_rdata[7:0];
            3'd3: answer_data = ans_rdata[15:8];
            3'd4: answer_data = ans_rdata[23:16];
            default: answer_data = ans_rdata[31:24];
        endcase
    end

    // OUTPUT REGISTER
    wire pass_now = header_seen ? header_pass : (continuing & packet_pass);
    wire answer_now = answer_start | (answer_sending & ~answer_last);

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= pass_now | answer_now;
        end
    end

    // The reset is asserted asynchronously, so gating the valid with it
    // stops the output at once rather than at the next ring_clk edge.
    assign ring_out_valid = out_valid & ~ring_rst;

    always @(posedge ring_clk) begin
        if (answer_start) begin
            ring_out_data <= 8'h40;
        end else if (answer_sending) begin
            ring_out_data <= answer_data;
        end else if (header_seen & header_decrement) begin
            ring_out_data <= {ring_in_data[7:5], header_hop - 5'd1};
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    // CROSSING
    vega_ring_crossing u_crossing (
        .ring_clk   (ring_clk),
        .ring_rst   (ring_rst),
        .clk        (clk),
        .rst        (rst),
        .ring_down  (ring_down),
        .req_start  (req_start),
        .req_write  (packet_write),
        .req_addr   (packet_addr),
        .req_wdata  (packet_data),
        .cross_idle (cross_idle),
        .ans_valid  (ans_valid),
        .ans_rdata  (ans_rdata),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata)
    );

endmodule
