// Engine bench with the ring crossing's power-up state deposited where the run asks for it.
module powerup_tb;

    vega_sqs_tb tb ();

    // A request level left high at power-up, with held words that make a register write
    always @(tb.powerup_event) begin
        tb.dut.u_ring.u_crossing.req_level = 1'b1;
        tb.dut.u_ring.u_crossing.req_held_write = 1'b1;
        tb.dut.u_ring.u_crossing.req_held_addr = 8'(tb.powerup_addr);
        tb.dut.u_ring.u_crossing.req_held_wdata = tb.powerup_data;
    end

endmodule
