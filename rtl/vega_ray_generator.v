// Backprojection ray generator: walks the subset's views and windows and fetches each ray's residual.
module vega_ray_generator (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         bp_start,
    input  wire [5:0]   subset_base,
    input  wire [5:0]   subset_views,

    // window port of the view table
    output reg  [5:0]   generator_entry,
    input  wire         generator_valid,
    input  wire         generator_axis,
    input  wire [10:0]  generator_base,
    input  wire [10:0]  generator_win_lo,
    input  wire [10:0]  generator_win_hi,
    input  wire         generator_win_empty,

    // residual reads
    output wire         res_rd_en,
    output wire [10:0]  res_rd_index,
    input  wire         res_rd_block,
    input  wire [31:0]  res_rd_data,

    // rays to the entry transform
    output wire         bp_valid,
    output wire [5:0]   bp_entry,
    output wire [10:0]  bp_bin,
    output wire [31:0]  bp_residual,
    input  wire         bp_ready,

    output wire         generator_idle
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_LOOKUP = 2'd1;
    localparam STATE_CHECK = 2'd2;
    localparam STATE_ISSUE = 2'd3;

    reg  [1:0]  state;
    reg         axis_pass;            // 0 x-dominant views, 1 y-dominant views
    reg  [5:0]  slots_left;           // slots of this pass not yet finished
    reg         info_valid;
    reg         info_axis;
    reg         info_empty;
    reg  [10:0] info_lo;
    reg  [10:0] info_hi;
    reg  [10:0] info_base;
    reg  [10:0] bin;
    reg  [10:0] index;
    reg         read1_valid;
    reg  [5:0]  read1_entry;
    reg  [10:0] read1_bin;
    reg         read2_valid;
    reg  [5:0]  read2_entry;
    reg  [10:0] read2_bin;

    wire        fifo_in_ready;
    wire [2:0]  fifo_count;
    wire [2:0]  fifo_free;

    // A read is issued only when the FIFO has room for it and for every
    // read still in flight, because read data cannot be held back.
    wire [2:0]  in_flight = {2'd0, read1_valid} + {2'd0, read2_valid};
    wire        room = (fifo_free > in_flight);
    wire        issue = (state == STATE_ISSUE) & room & ~res_rd_block;
    wire        wanted = info_valid & ~info_empty & (info_axis == axis_pass);
    wire        last_slot = (slots_left == 6'd1);
    wire        next_slot = ((state == STATE_CHECK) & ~wanted) | (issue & (bin == info_hi));

    assign res_rd_en = issue;
    assign res_rd_index = index;

    // WALK
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
        end else if (bp_start) begin
            if (subset_views == 6'd0) begin
                state <= STATE_IDLE;
            end else begin
                state <= STATE_LOOKUP;
            end
        end else begin
            case (state)
                STATE_LOOKUP: begin
                    state <= STATE_CHECK;
                end
                STATE_CHECK: begin
                    if (wanted) begin
                        state <= STATE_ISSUE;
                    end
                end
                default: begin
                end
            endcase
            if (next_slot) begin
                if (last_slot & axis_pass) begin
                    state <= STATE_IDLE;
                end else begin
                    state <= STATE_LOOKUP;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (bp_start) begin
            axis_pass <= 1'b0;
            slots_left <= subset_views;
            generator_entry <= subset_base;
        end else if (next_slot) begin
            if (last_slot) begin
                axis_pass <= 1'b1;
                slots_left <= subset_views;
                generator_entry <= subset_base;
            end else begin
                slots_left <= slots_left - 6'd1;
                generator_entry <= generator_entry + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (state == STATE_LOOKUP) begin
            info_valid <= generator_valid;
            info_axis <= generator_axis;
            info_empty <= generator_win_empty;
            info_lo <= generator_win_lo;
            info_hi <= generator_win_hi;
            info_base <= generator_base;
        end
    end

    always @(posedge clk) begin
        if (state == STATE_CHECK) begin
            bin <= info_lo;
            index <= info_base + info_lo;
        end else if (issue) begin
            bin <= bin + 11'd1;
            index <= index + 11'd1;
        end
    end

    // READS IN FLIGHT
    always @(posedge clk) begin
        if (rst) begin
            read1_valid <= 1'b0;
            read2_valid <= 1'b0;
        end else begin
            read1_valid <= issue;
            read2_valid <= read1_valid;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            read1_entry <= generator_entry;
            read1_bin <= bin;
        end
        if (read1_valid) begin
            read2_entry <= read1_entry;
            read2_bin <= read1_bin;
        end
    end

    // RESIDUAL FIFO
    wire [48:0] fifo_out;

    vega_fifo #(
        .WIDTH (49),
        .DEPTH (4)
    ) u_residual_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (read2_valid),
        .in_ready  (fifo_in_ready),
        .in_data   ({read2_entry, read2_bin, res_rd_data}),
        .out_valid (bp_valid),
        .out_ready (bp_ready),
        .out_data  (fifo_out),
        .count     (fifo_count),
        .free      (fifo_free)
    );

    assign bp_entry = fifo_out[48:43];
    assign bp_bin = fifo_out[42:32];
    assign bp_residual = fifo_out[31:0];

    assign generator_idle = (state == STATE_IDLE) & ~read1_valid & ~read2_valid & ~bp_valid;

endmodule
