// Reset bench: both resets held for their minimum length from an unknown start, control outputs checked.
`timescale 1ps / 1ps

module reset_check_tb;

    localparam int CLK_PERIOD = 709;
    localparam int RING_PERIOD = 4000;
    localparam int ASSERT_TIME = 100;
    localparam int CORE_RELEASE = ASSERT_TIME + 4 * CLK_PERIOD;
    localparam int RING_RELEASE = ASSERT_TIME + 4 * RING_PERIOD;
    localparam int RUN_TIME = RING_RELEASE + 10 * RING_PERIOD;

    // PORTS
    // Valids are low and ray_out_ready is high. Every data input is unknown.
    logic        ray_in_valid = 1'b0;
    logic [1:0]  ray_in_kind = 'x;
    logic [79:0] ray_in_data = 'x;
    wire         ray_in_ready;
    wire         res_out_valid;
    wire  [10:0] res_out_index;
    wire  [31:0] res_out_data;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 'x;
    wire         ray_out_valid;
    wire  [1:0]  ray_out_kind;
    wire  [79:0] ray_out_data;
    logic        ray_out_ready = 1'b1;
    logic        res_in_valid = 1'b0;
    logic [10:0] res_in_index = 'x;
    logic [31:0] res_in_data = 'x;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        ring_rst_n = 1'bx;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = 'x;
    wire  [15:0] scan_out;

    vega_sqs dut (.*);

    // CLOCKS
    always begin
        #(CLK_PERIOD / 2) clk = 1'b1;
        #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
    end
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    // RESETS
    // Both pins start unknown, fall together and rise after exactly 4 cycles of their own clock.
    initial begin
        #ASSERT_TIME;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(CORE_RELEASE - ASSERT_TIME) rst_n = 1'b1;
        #(RING_RELEASE - CORE_RELEASE) ring_rst_n = 1'b1;
    end

    // CHECKS
    // The pins follow the synchronized reset, which takes effect at the second edge of the
    // domain's clock after the pin falls, so they are checked from the sample after that edge.
    // A valid must then stay low for the whole run, since nothing is offered. ray_in_ready must
    // be low until two cycles after the release and known afterwards.
    int errors = 0;
    int samples = 0;

    function automatic void check(string name, logic value, bit must_be_low);
        if ($isunknown(value) || (must_be_low && value !== 1'b0)) begin
            if (errors < 20) $error("FAIL %s is %b at %0t ps", name, value, $time);
            errors++;
        end
    endfunction

    initial begin
        #(ASSERT_TIME + 2 * CLK_PERIOD);
        forever begin
            check("ray_in_ready", ray_in_ready, $time < CORE_RELEASE + 2 * CLK_PERIOD);
            check("ray_out_valid", ray_out_valid, 1'b1);
            check("res_out_valid", res_out_valid, 1'b1);
            samples++;
            @(negedge clk);
        end
    end

    initial begin
        #(ASSERT_TIME + 2 * RING_PERIOD);
        forever begin
            check("ring_out_valid", ring_out_valid, 1'b1);
            @(negedge ring_clk);
        end
    end

    initial begin
        #RUN_TIME;
        $display("ray_in_ready after the run: %b", ray_in_ready);
        if (errors) $error("FAIL %0d control output samples unknown or not low", errors);
        else $display("PASS reset check: %0d core samples, run of %0d ps", samples, RUN_TIME);
        $finish;
    end

endmodule
