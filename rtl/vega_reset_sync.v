// Reset synchronizer: the pin reaches the reset two edges later, on assertion and on release.
module vega_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    // Scan flops have no asynchronous reset, so every register resets synchronously. An
    // assertion that reached them unsynchronized could be caught mid-edge; the pins of the
    // domain are gated at once instead (vega_sqs).
    reg stage1_n;
    reg stage2_n;

    always @(posedge clk) begin
        stage1_n <= rst_n;
        stage2_n <= stage1_n;
    end

    // In test mode the pin also drives the reset directly, so scan controls it. This is an OR
    // rather than a select on test_mode: synthesis covered the select with a redundant term
    // that let the raw pin reach the registers with test_mode held at 0.
    assign rst = ~stage2_n | (test_mode & ~rst_n);

endmodule
