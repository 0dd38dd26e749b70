// Residual bus pass-through, capture into the residual banks and the backprojection read port.
module vega_residual_port (
    input  wire        clk,
    input  wire        rst,
    input  wire        port_rst,
    input  wire        scan_en,
    input  wire        tail,
    input  wire        res_in_valid,
    input  wire [10:0] res_in_index,
    input  wire [31:0] res_in_data,
    output wire        res_out_valid,
    output wire [10:0] res_out_index,
    output wire [31:0] res_out_data,
    input  wire        tail_res_valid,
    input  wire [10:0] tail_res_index,
    input  wire [31:0] tail_res_data,
    output reg         res_capture,
    output wire        res_pipe_empty,
    input  wire        res_rd_en,
    input  wire [10:0] res_rd_index,
    output wire        res_rd_block,
    output wire [31:0] res_rd_data
);

    // PASS-THROUGH
    // The tail enters its own words at the middle stage, so a capture always
    // reads from the word before the middle stage and writes from the middle stage.
    reg        input_valid;
    reg [10:0] input_index;
    reg [31:0] input_data;
    reg        middle_valid;
    reg [10:0] middle_index;
    reg [31:0] middle_data;
    reg        output_valid;
    reg [10:0] output_index;
    reg [31:0] output_data;
    wire       early_valid;
    wire [10:0] early_index;
    wire [31:0] early_data;

    assign early_valid = tail ? tail_res_valid : input_valid;
    assign early_index = tail ? tail_res_index : input_index;
    assign early_data = tail ? tail_res_data : input_data;

    always @(posedge clk) begin
        if (rst) begin
            input_valid <= 1'b0;
            middle_valid <= 1'b0;
            output_valid <= 1'b0;
            res_capture <= 1'b0;
        end else begin
            input_valid <= res_in_valid;
            middle_valid <= early_valid;
            output_valid <= middle_valid;
            res_capture <= middle_valid;
        end
    end

    always @(posedge clk) begin
        input_index <= res_in_index;
        input_data <= res_in_data;
        middle_index <= early_index;
        middle_data <= early_data;
        output_index <= middle_index;
        output_data <= middle_data;
    end

    assign res_out_valid = output_valid & ~port_rst;
    assign res_out_index = output_index;
    assign res_out_data = output_data;
    assign res_pipe_empty = ~middle_valid & ~output_valid;

    // RESIDUAL BANKS
    // A capture reads the bank word in one cycle and writes the merged word
    // in the next from the macro's unregistered output. Words arrive at least
    // two cycles apart, so the read of a second word into the same bank word
    // sees the first word already written.
    reg  [1:0] read_bank_delay1;
    reg  [1:0] read_bank_delay2;
    reg        read_half_delay1;
    reg        read_half_delay2;
    wire [3:0]   bank_ce;
    wire [3:0]   bank_we;
    wire [31:0]  bank_addr;
    wire [255:0] bank_wdata;
    wire [255:0] bank_out;
    wire [255:0] bank_register;

    // A capture holds its bank for its read and its write, and a backprojection read of that
    // bank waits, since the bank's read register would otherwise load the capture's word.
    assign res_rd_block = (early_valid & (early_index[1:0] == res_rd_index[1:0])) |
                          (middle_valid & (middle_index[1:0] == res_rd_index[1:0]));

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : banks
            wire        capture_read;
            wire        capture_write;
            wire        backprojection_read;
            wire [7:0]  address;
            wire [63:0] merged;
            reg         read_pending;
            reg  [63:0] read_data;
            wire        read_clk;

            assign capture_read = early_valid & (early_index[1:0] == bank);
            assign capture_write = middle_valid & (middle_index[1:0] == bank);
            assign backprojection_read = res_rd_en & (res_rd_index[1:0] == bank);
            assign address = capture_write ? middle_index[9:2] : (capture_read ? early_index[9:2] : res_rd_index[9:2]);
            assign merged = middle_index[10] ? {middle_data, bank_out[64*bank +: 32]} : {bank_out[64*bank+32 +: 32], middle_data};

            assign bank_ce[bank] = capture_read | capture_write | backprojection_read;
            assign bank_we[bank] = capture_write;
            assign bank_addr[8*bank +: 8] = address;
            assign bank_wdata[64*bank +: 64] = merged;

            always @(posedge clk) begin
                if (rst) begin
                    read_pending <= 1'b0;
                end else begin
                    read_pending <= backprojection_read;
                end
            end

            vega_clock_gate u_read_gate (
                .clk       (clk),
                .enable    (read_pending),
                .scan_en   (scan_en),
                .gated_clk (read_clk)
            );

            always @(posedge read_clk) begin
                read_data <= bank_out[64*bank +: 64];
            end

            assign bank_register[64*bank +: 64] = read_data;
        end
    endgenerate

    // MACROS
    vega_sram_256x64 u_resid0 (
        .clk   (clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_out[63:0])
    );

    vega_sram_256x64 u_resid1 (
        .clk   (clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_out[127:64])
    );

    vega_sram_256x64 u_resid2 (
        .clk   (clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_out[191:128])
    );

    vega_sram_256x64 u_resid3 (
        .clk   (clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_out[255:192])
    );

    // BACKPROJECTION READ PORT
    always @(posedge clk) begin
        read_bank_delay1 <= res_rd_index[1:0];
        read_bank_delay2 <= read_bank_delay1;
        read_half_delay1 <= res_rd_index[10];
        read_half_delay2 <= read_half_delay1;
    end

    assign res_rd_data = bank_register[64*read_bank_delay2 + 32*read_half_delay2 +: 32];

endmodule
