// Request and answer crossing between the ring node on ring_clk and the core registers on clk.
module vega_ring_crossing (
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_down,

    // ring side
    input  wire        req_start,
    input  wire        req_write,
    input  wire [7:0]  req_addr,
    input  wire [31:0] req_wdata,
    output wire        cross_idle,
    output wire        ans_valid,
    output wire [31:0] ans_rdata,

    // core side
    output reg         reg_req,
    output wire        reg_write,
    output wire [7:0]  reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata
);

    reg        req_level;
    reg        req_held_write;
    reg [7:0]  req_held_addr;
    reg [31:0] req_held_wdata;
    reg        ack_level;
    reg        access_pending;
    reg        access_orphan;
    reg [31:0] ans_held_rdata;
    wire       ack_ring;
    wire       req_core;

    // RING SIDE
    vega_sync2 u_ack_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (ack_level),
        .q   (ack_ring)
    );

    // The held request data has no reset, so that a ring reset never changes
    // a value that the core may be sampling. It is loaded only while the
    // acknowledge is low, when the core does not look at it.
    always @(posedge ring_clk) begin
        if (req_start) begin
            req_held_write <= req_write;
            req_held_addr <= req_addr;
            req_held_wdata <= req_wdata;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            req_level <= 1'b0;
        end else if (req_start) begin
            req_level <= 1'b1;
        end else if (ack_ring) begin
            req_level <= 1'b0;
        end
    end

    assign cross_idle = ~req_level & ~ack_ring;
    assign ans_valid = req_level & ack_ring;
    assign ans_rdata = ans_held_rdata;

    // CORE SIDE
    // A core reset clears the acknowledge and the pending access while the
    // request stays high, so the access is made again once the reset ends.
    // The level and the held words start from any state at power-up, and the
    // ring reset clears the level only some ring cycles after the core may
    // have left its own reset. The core therefore starts no access while the
    // ring reset pin, synchronized to clk, is low.
    // An access whose request is lost to a ring reset still ends in the
    // core, but raises no acknowledge, so a later request gets an access and
    // an answer of its own.
    wire request_lost;

    vega_sync2 u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (req_level),
        .q   (req_core)
    );

    assign request_lost = access_orphan | ~req_core | ring_down;

    always @(posedge clk) begin
        if (rst) begin
            reg_req <= 1'b0;
            access_pending <= 1'b0;
            access_orphan <= 1'b0;
            ack_level <= 1'b0;
        end else begin
            reg_req <= req_core & ~ring_down & ~ack_level & ~access_pending & ~reg_req;
            if (reg_req) begin
                access_pending <= 1'b1;
            end else if (reg_ack) begin
                access_pending <= 1'b0;
            end
            access_orphan <= (reg_req | (access_pending & ~reg_ack)) & request_lost;
            if (reg_ack & access_pending & ~request_lost) begin
                ack_level <= 1'b1;
            end else if (~req_core) begin
                ack_level <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (reg_ack & access_pending & ~request_lost) begin
            ans_held_rdata <= reg_rdata;
        end
    end

    assign reg_write = req_held_write;
    assign reg_addr = req_held_addr;
    assign reg_wdata = req_held_wdata;

endmodule
