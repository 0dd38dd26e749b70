// Scan shift bench: flushes a pattern through every chain of the netlist and checks it at scan_out.
`timescale 1ps / 1ps

module scan_shift_tb;

    `include "chains.svh"

    localparam int SHIFT_PERIOD = 4000;
    localparam int EXTRA_BITS = 64;

    // PORTS
    logic        ray_in_valid = 1'b0;
    logic [1:0]  ray_in_kind = '0;
    logic [79:0] ray_in_data = '0;
    wire         ray_in_ready;
    wire         res_out_valid;
    wire  [10:0] res_out_index;
    wire  [31:0] res_out_data;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    wire         ray_out_valid;
    wire  [1:0]  ray_out_kind;
    wire  [79:0] ray_out_data;
    logic        ray_out_ready = 1'b0;
    logic        res_in_valid = 1'b0;
    logic [10:0] res_in_index = '0;
    logic [31:0] res_in_data = '0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        scan_en = 1'b1;
    logic        test_mode = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    vega_sqs dut (.*);

    // CLOCKS
    // Both shift at 250 MHz. The ring clock trails by a quarter period, since the two are
    // asynchronous in the product.
    always #(SHIFT_PERIOD / 2) clk = ~clk;
    initial begin
        #(SHIFT_PERIOD / 4);
        forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
    end

    // PATTERN
    // Each chain takes 0 1 0 0 1 1 0 0 0 1 1 1 and then a 16-bit LFSR seeded apart for each
    // chain, which gives runs of up to 15 and single-bit pulses.
    localparam bit [11:0] OPENING = 12'b0100_1100_0111;

    function automatic bit [15:0] lfsr_step(bit [15:0] lfsr);
        return {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    endfunction

    // SHIFT AND CHECK
    int errors = 0;
    int checked [CHAIN_COUNT];

    task automatic shift_chain(int chain);
        int length = CHAIN_LENGTH[chain];
        int cycles = 2 * length + EXTRA_BITS;
        bit sent [$];
        bit expected;
        bit [15:0] lfsr = 16'hACE1 ^ (16'(chain) << 4);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (chain == CHAIN_COUNT - 1) @(negedge ring_clk);
            else @(negedge clk);

            // The bit sent length cycles ago has now passed every flop of the chain
            if (cycle >= length) begin
                expected = sent[cycle - length] ^ CHAIN_INVERTS[chain];
                if ($isunknown(scan_out[chain])) begin
                    if (errors < 20) $error("FAIL chain %0d: scan_out is %b after %0d shifts", chain, scan_out[chain], cycle);
                    errors++;
                end else if (scan_out[chain] !== expected) begin
                    if (errors < 20) $error("FAIL chain %0d: bit %0d came out as %b, expected %b", chain, cycle - length, scan_out[chain], expected);
                    errors++;
                end
                checked[chain]++;
            end
            if (cycle < 12) begin
                sent.push_back(OPENING[11 - cycle]);
            end else begin
                lfsr = lfsr_step(lfsr);
                sent.push_back(lfsr[0]);
            end
            scan_in[chain] = sent[cycle];
        end
    endtask

    initial begin
        if (CHAIN_COUNT != $bits(scan_out)) begin
            $error("FAIL the netlist lists %0d chains, the port has %0d", CHAIN_COUNT, $bits(scan_out));
            $finish;
        end
        foreach (CHAIN_LENGTH[chain]) begin
            if (CHAIN_LENGTH[chain] == 0) begin
                $error("FAIL chain %0d has no flops", chain);
                $finish;
            end
        end

        foreach (CHAIN_LENGTH[chain]) begin
            automatic int index = chain;
            fork shift_chain(index); join_none
        end
        wait fork;

        foreach (CHAIN_LENGTH[chain]) begin
            $display("chain %0d: %0d flops, %0d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
        end
        if (errors) $error("FAIL %0d scan_out bits wrong or unknown", errors);
        else $display("PASS scan shift: %0d chains flushed", CHAIN_COUNT);
        $finish;
    end

endmodule
