// Pipelined voxel update x' = min(65535, max(0, RNE(x - g / (d * 2^E)))), d = 0 keeps x.
module vega_divider (
    input  wire        clk,
    input  wire [3:0]  exponent,
    input  wire [15:0] voxel,
    input  wire [31:0] gradient,
    input  wire [15:0] denominator,
    output wire [15:0] result
);

    localparam STAGES = 8;

    // MAGNITUDE
    // The lane select sits ahead of this stage, so only the inversion is done
    // here and the increment of the negation goes with the shift.
    reg [15:0] a_voxel;
    reg [31:0] a_inverted;
    reg        a_negative;
    reg [15:0] a_divisor;
    reg        a_keep;

    always @(posedge clk) begin
        a_voxel <= voxel;
        a_inverted <= gradient ^ {32{gradient[31]}};
        a_negative <= gradient[31];
        a_divisor <= denominator;
        a_keep <= (denominator == 16'd0);
    end

    // EXPONENT SHIFT
    wire [31:0] a_magnitude;
    wire [32:0] a_extended;
    wire [32:0] a_shifted;
    wire [32:0] a_low_mask;

    assign a_magnitude = a_inverted + {31'd0, a_negative};
    assign a_extended = {a_magnitude, 1'b0};
    assign a_shifted = a_extended >> exponent;
    assign a_low_mask = (33'd1 << exponent) - 33'd1;

    reg [15:0] b_voxel;
    reg [31:0] b_dividend;
    reg        b_half;
    reg        b_sticky;
    reg        b_negative;
    reg [15:0] b_divisor;
    reg [17:0] b_divisor3;
    reg        b_keep;

    always @(posedge clk) begin
        b_voxel <= a_voxel;
        b_dividend <= a_shifted[32:1];
        b_half <= a_shifted[0];
        b_sticky <= |(a_extended & a_low_mask);
        b_negative <= a_negative;
        b_divisor <= a_divisor;
        b_divisor3 <= {2'b00, a_divisor} + {1'b0, a_divisor, 1'b0};
        b_keep <= a_keep;
    end

    // OVERFLOW AND QUOTIENT BIT 15
    // A quotient of 65536 or more saturates the result whatever x is, so only
    // 16 integer bits and the half bit are computed.
    wire [16:0] b_partial;
    wire [16:0] b_difference;
    wire        b_bit;

    assign b_partial = {b_dividend[31:15]};
    assign b_difference = b_partial - {1'b0, b_divisor};
    assign b_bit = (b_partial >= {1'b0, b_divisor});

    reg [15:0] stage_voxel     [0:STAGES];
    reg [15:0] stage_remainder [0:STAGES];
    reg [16:0] stage_bits      [0:STAGES];
    reg [15:0] stage_divisor   [0:STAGES];
    reg [17:0] stage_divisor3  [0:STAGES];
    reg        stage_negative  [0:STAGES];
    reg        stage_overflow  [0:STAGES];
    reg        stage_sticky    [0:STAGES];
    reg        stage_keep      [0:STAGES];

    always @(posedge clk) begin
        stage_voxel[0] <= b_voxel;
        stage_remainder[0] <= b_bit ? b_difference[15:0] : b_partial[15:0];
        stage_bits[0] <= {b_dividend[14:0], b_half, b_bit};
        stage_divisor[0] <= b_divisor;
        stage_divisor3[0] <= b_divisor3;
        stage_negative[0] <= b_negative;
        stage_overflow[0] <= (b_dividend[31:16] >= b_divisor);
        stage_sticky[0] <= b_sticky;
        stage_keep[0] <= b_keep;
    end

    // RADIX-4 STAGES
    // Each stage brings down the top two bits of stage_bits and shifts in two
    // quotient bits at the bottom; after the last stage it holds {Q, half}.
    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : radix4
            wire [17:0] partial;
            wire [18:0] minus1;
            wire [18:0] minus2;
            wire [18:0] minus3;
            wire        ge1;
            wire        ge2;
            wire        ge3;
            reg  [15:0] next_remainder;
            reg  [1:0]  digit;

            // Each compare is the borrow of its own subtraction, so that the remainder bits
            // drive three carry chains instead of six.
            assign partial = {stage_remainder[s], stage_bits[s][16:15]};
            assign minus1 = {1'b0, partial} - {3'b000, stage_divisor[s]};
            assign minus2 = {1'b0, partial} - {2'b00, stage_divisor[s], 1'b0};
            assign minus3 = {1'b0, partial} - {1'b0, stage_divisor3[s]};
            assign ge1 = ~minus1[18];
            assign ge2 = ~minus2[18];
            assign ge3 = ~minus3[18];

            always @(*) begin
                if (ge3) begin
                    digit = 2'd3;
                    next_remainder = minus3[15:0];
                end else if (ge2) begin
                    digit = 2'd2;
                    next_remainder = minus2[15:0];
                end else if (ge1) begin
                    digit = 2'd1;
                    next_remainder = minus1[15:0];
                end else begin
                    digit = 2'd0;
                    next_remainder = partial[15:0];
                end
            end

            always @(posedge clk) begin
                stage_voxel[s+1] <= stage_voxel[s];
                stage_remainder[s+1] <= next_remainder;
                stage_bits[s+1] <= {stage_bits[s][14:0], digit};
                stage_divisor[s+1] <= stage_divisor[s];
                stage_divisor3[s+1] <= stage_divisor3[s];
                stage_negative[s+1] <= stage_negative[s];
                stage_overflow[s+1] <= stage_overflow[s];
                stage_sticky[s+1] <= stage_sticky[s];
                stage_keep[s+1] <= stage_keep[s];
            end
        end
    endgenerate

    // ROUNDING
    wire [15:0] quotient;
    wire        half;
    wire        sticky;
    wire        odd;
    wire        round;
    wire [17:0] sum;

    assign quotient = stage_bits[STAGES][16:1];
    assign half = stage_bits[STAGES][0];
    assign sticky = stage_sticky[STAGES] | (stage_remainder[STAGES] != 16'd0);
    assign odd = stage_voxel[STAGES][0] ^ quotient[0];
    assign round = half & (sticky | odd);
    assign sum = stage_negative[STAGES] ? ({2'b00, stage_voxel[STAGES]} + {2'b00, quotient}) : ({2'b00, stage_voxel[STAGES]} - {2'b00, quotient});

    reg [17:0] f_sum;
    reg        f_round;
    reg        f_negative;
    reg        f_overflow;

    always @(posedge clk) begin
        f_sum <= stage_keep[STAGES] ? {2'b00, stage_voxel[STAGES]} : sum;
        f_round <= round & ~stage_keep[STAGES];
        f_negative <= stage_negative[STAGES];
        f_overflow <= stage_overflow[STAGES] & ~stage_keep[STAGES];
    end

    // CLAMP
    wire [17:0] rounded;

    assign rounded = f_negative ? (f_sum + {17'd0, f_round}) : (f_sum - {17'd0, f_round});

    reg [15:0] clamped;

    always @(*) begin
        if (f_overflow) begin
            clamped = f_negative ? 16'hffff : 16'h0000;
        end else if (rounded[17]) begin
            clamped = 16'h0000;
        end else if (rounded[16]) begin
            clamped = 16'hffff;
        end else begin
            clamped = rounded[15:0];
        end
    end

    reg [15:0] result_register;

    always @(posedge clk) begin
        result_register <= clamped;
    end

    assign result = result_register;

endmodule
