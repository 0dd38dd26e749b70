// Weighted residual of the tail, r = sat_s32(RNE(w * (p - 256 y) / 2^16)), one word every second cycle.
module vega_residual_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        miss_valid,
    input  wire [91:0] miss_payload,
    output wire        miss_take,
    input  wire        ret_valid,
    input  wire [91:0] ret_payload,
    output wire        ret_take,
    output wire        res_valid,
    output wire [10:0] res_index,
    output wire [31:0] res_data,
    output wire        idle,
    output reg         err_bin_range
);

    // INTAKE
    // The multiplier takes two cycles a word, so a word is taken only when
    // none was taken in the cycle before. Misses go first.
    reg         valid_input;
    reg         valid_difference;
    reg         valid_low;
    reg         valid_high;
    reg         valid_product;
    reg         valid_result;
    wire        room;
    wire        accept;
    wire [91:0] chosen;

    assign room = ~valid_input;
    assign miss_take = room;
    assign ret_take = room & ~miss_valid;
    assign accept = room & (miss_valid | ret_valid);
    assign chosen = miss_valid ? miss_payload : ret_payload;

    always @(posedge clk) begin
        if (rst) begin
            valid_input <= 1'b0;
            valid_difference <= 1'b0;
            valid_low <= 1'b0;
            valid_high <= 1'b0;
            valid_product <= 1'b0;
            valid_result <= 1'b0;
            err_bin_range <= 1'b0;
        end else begin
            valid_input <= accept & chosen[91];
            valid_difference <= valid_input;
            valid_low <= valid_difference;
            valid_high <= valid_low;
            valid_product <= valid_high;
            valid_result <= valid_product;
            err_bin_range <= accept & ~chosen[91];
        end
    end

    reg [31:0] input_partial;
    reg [15:0] input_measured;
    reg [15:0] input_weight;
    reg [10:0] input_index;

    always @(posedge clk) begin
        if (accept) begin
            input_partial <= chosen[31:0];
            input_measured <= chosen[63:48];
            input_weight <= chosen[47:32];
            input_index <= chosen[90:80];
        end
    end

    // DIFFERENCE
    reg [32:0] difference;
    reg [7:0]  weight_high;
    reg [10:0] difference_index;

    always @(posedge clk) begin
        if (valid_input) begin
            difference <= {1'b0, input_partial} - {9'd0, input_measured, 8'd0};
            weight_high <= input_weight[15:8];
            difference_index <= input_index;
        end
    end

    // MULTIPLY, LOW BYTE THEN HIGH BYTE
    // The byte of the weight is chosen a cycle ahead, so that no select sits in front of the
    // multiplier.
    reg  [7:0]  weight_byte;
    wire [41:0] partial_product;
    reg  [40:0] low_product;
    reg  [40:0] high_product;
    reg  [10:0] product_index;

    always @(posedge clk) begin
        if (valid_input) begin
            weight_byte <= input_weight[7:0];
        end else if (valid_difference) begin
            weight_byte <= weight_high;
        end
    end

    assign partial_product = $signed(difference) * $signed({1'b0, weight_byte});

    always @(posedge clk) begin
        if (valid_difference) begin
            low_product <= partial_product[40:0];
        end
        if (valid_low) begin
            high_product <= partial_product[40:0];
            product_index <= difference_index;
        end
    end

    reg [48:0] product;

    always @(posedge clk) begin
        if (valid_high) begin
            product <= {{8{low_product[40]}}, low_product} + {high_product, 8'd0};
        end
    end

    // ROUNDING AND SATURATION
    wire [32:0] truncated;
    wire        round_up;
    wire [33:0] rounded;
    reg  [31:0] saturated;

    assign truncated = product[48:16];
    assign round_up = product[15] & ((product[14:0] != 15'd0) | truncated[0]);
    assign rounded = {truncated[32], truncated} + {33'd0, round_up};

    always @(*) begin
        if (~rounded[33] & (rounded[32:31] != 2'b00)) begin
            saturated = 32'h7fffffff;
        end else if (rounded[33] & (rounded[32:31] != 2'b11)) begin
            saturated = 32'h80000000;
        end else begin
            saturated = rounded[31:0];
        end
    end

    reg [31:0] result;
    reg [10:0] result_index;

    always @(posedge clk) begin
        if (valid_product) begin
            result <= saturated;
            result_index <= product_index;
        end
    end

    assign res_valid = valid_result;
    assign res_index = result_index;
    assign res_data = result;
    assign idle = ~(valid_input | valid_difference | valid_low | valid_high | valid_product | valid_result);

endmodule
