// Word decode, hit test, hop counts and the middle stage of the in-order path, with the hit FIFO.
module vega_classifier (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         tail,
    input  wire [5:0]   subset_base,
    input  wire         word_valid,
    input  wire [1:0]   word_kind,
    input  wire [79:0]  word_data,
    input  wire         word_idle,
    input  wire [5:0]   word_entry,
    output wire         word_take,
    output wire         out_valid,
    output wire [1:0]   out_kind,
    output wire [79:0]  out_data,
    input  wire         out_take,
    output wire         hit_room,
    output wire [5:0]   nar_entry,
    input  wire         nar_valid,
    input  wire [10:0]  nar_first,
    input  wire [11:0]  nar_count,
    input  wire [10:0]  nar_base,
    input  wire [10:0]  nar_win_lo,
    input  wire [10:0]  nar_win_hi,
    input  wire         nar_win_empty,
    output wire         fp_valid,
    output wire [5:0]   fp_entry,
    output wire [10:0]  fp_rel_bin,
    output wire [91:0]  fp_payload,
    input  wire         fp_ready,
    output wire         load_valid,
    output wire         load_unload,
    output wire         load_target,
    output wire [9:0]   load_address,
    output wire [63:0]  load_data,
    input  wire         unload_valid,
    input  wire [63:0]  unload_data,
    output wire         miss_valid,
    output wire         miss_offer,
    output wire [91:0]  miss_payload,
    input  wire         miss_take,
    input  wire         path_empty,
    input  wire         residual_idle,
    output wire         flush,
    output reg          desc_hit,
    output reg          err_load_past,
    output reg          err_load_busy
);

    localparam KIND_DESCRIPTOR = 2'd0;
    localparam KIND_LOAD = 2'd1;
    localparam KIND_UNLOAD = 2'd2;
    localparam KIND_MARKER = 2'd3;

    // WORD DECODE
    wire       descriptor;
    wire       load;
    wire       unload;
    wire       marker;
    wire [4:0] hop;
    wire       hop_zero;
    wire       answered;
    wire       refused;
    wire [4:0] hop_next;

    assign descriptor = (word_kind == KIND_DESCRIPTOR);
    assign load = (word_kind == KIND_LOAD);
    assign unload = (word_kind == KIND_UNLOAD);
    assign marker = (word_kind == KIND_MARKER);
    assign hop = word_data[79:75];
    assign hop_zero = (hop == 5'd0);
    // Hop 31 marks an answered unload and hop 30 a refused one; both pass unchanged.
    // A refused unload gets hop 30 so that the next engine does not take it for its own.
    assign answered = unload & ((hop == 5'd31) | (hop == 5'd30));
    assign hop_next = refused ? 5'd30 : (descriptor | marker | hop_zero | answered) ? hop : hop - 5'd1;

    assign nar_entry = word_entry;

    // ROUTES
    // Routes of descriptors wait for the hit test in the middle stage.
    wire execute;
    wire drop_past;
    wire drop_busy;
    wire route_wait;
    wire route_pass;
    wire middle_load;

    assign execute = (load | unload) & hop_zero & word_idle;
    assign refused = unload & hop_zero & ~word_idle;
    assign drop_past = load & tail & ~hop_zero;
    assign drop_busy = load & hop_zero & ~word_idle;
    assign route_wait = unload & execute;
    assign route_pass = (load & ~hop_zero & ~tail) | (unload & ~execute);
    assign middle_load = word_take & (descriptor | route_wait | marker | route_pass);

    assign load_valid = word_take & execute;
    assign load_unload = unload;
    assign load_target = word_data[74];
    assign load_address = word_data[73:64];
    assign load_data = word_data[63:0];

    // MIDDLE STAGE
    // The table fields of the word are registered with it, because the
    // narrow read mux takes most of the skid cycle.
    reg        middle_valid;
    reg        middle_descriptor;
    reg        middle_wait;
    reg        middle_marker;
    reg        middle_pass;
    reg [1:0]  middle_kind;
    reg [79:0] middle_data;
    reg        middle_entry_valid;
    reg [10:0] middle_first;
    reg [11:0] middle_count;
    reg [10:0] middle_base;
    reg [10:0] middle_win_lo;
    reg [10:0] middle_win_hi;
    reg        middle_win_empty;
    wire       middle_leave;
    wire       marker_go;

    always @(posedge clk) begin
        if (rst) begin
            middle_valid <= 1'b0;
        end else if (word_take) begin
            middle_valid <= middle_load;
        end else if (middle_leave) begin
            middle_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (word_take) begin
            middle_descriptor <= descriptor;
            middle_wait <= route_wait;
            middle_marker <= marker;
            middle_pass <= route_pass;
            middle_kind <= word_kind;
            middle_data <= {hop_next, word_data[74:0]};
            middle_entry_valid <= nar_valid;
            middle_first <= nar_first;
            middle_count <= nar_count;
            middle_base <= nar_base;
            middle_win_lo <= nar_win_lo;
            middle_win_hi <= nar_win_hi;
            middle_win_empty <= nar_win_empty;
        end else if (middle_wait & unload_valid) begin
            middle_wait <= 1'b0;
            middle_pass <= 1'b1;
            middle_data <= {5'd31, middle_data[74:64], unload_data};
        end
    end

    // HIT TEST
    // The relative bin is a 12-bit signed difference, so a bin below FIRST
    // is negative and outside the view. The hit takes the window bounds as
    // signs of three-operand sums instead, so that it does not wait for the
    // carry of the relative bin. A bin at or above FIRST + WIN_LO is never
    // below FIRST, because WIN_LO is unsigned.
    wire [11:0] relative;
    wire        relative_negative;
    wire [12:0] above_low;
    wire [12:0] below_high;
    wire        hit;
    wire        bin_ok;
    wire [10:0] index;
    wire        middle_hit;
    wire        middle_residual;
    wire        middle_out;

    assign relative = {1'b0, middle_data[74:64]} - {1'b0, middle_first};
    assign relative_negative = relative[11];
    assign above_low = {2'b0, middle_data[74:64]} - {2'b0, middle_first} - {2'b0, middle_win_lo};
    assign below_high = {2'b0, middle_first} + {2'b0, middle_win_hi} - {2'b0, middle_data[74:64]};
    assign hit = middle_entry_valid & ~middle_win_empty & ~above_low[12] & ~below_high[12];
    assign bin_ok = middle_entry_valid & ~relative_negative & (relative < middle_count);
    assign index = middle_base + relative[10:0];

    assign middle_hit = middle_descriptor & hit;
    assign middle_residual = middle_descriptor & ~hit & tail;
    assign middle_out = middle_pass | (middle_descriptor & ~hit & ~tail);

    assign out_valid = middle_valid & (middle_out | (middle_marker & marker_go));
    assign out_kind = middle_kind;
    assign out_data = middle_data;
    assign middle_leave = middle_hit | (out_valid & out_take) | (middle_residual & miss_take);

    // NEXT WORD
    // The next word enters when the path that a miss takes is open, hit or not, since a hit
    // leaves for the hit FIFO in any case. The hit test then stays off the load enable of the
    // middle word, which spans the north edge. A hit that meets a closed path leaves a gap.
    wire out_offer;
    wire middle_free;

    assign out_offer = middle_valid & (middle_pass | (middle_marker & marker_go) | (middle_descriptor & ~tail));
    assign miss_offer = middle_valid & middle_descriptor & tail;
    assign middle_free = (out_offer & out_take) | (miss_offer & miss_take);
    assign word_take = word_valid & (~middle_valid | middle_free);

    always @(posedge clk) begin
        if (rst) begin
            desc_hit <= 1'b0;
            err_load_past <= 1'b0;
            err_load_busy <= 1'b0;
        end else begin
            desc_hit <= middle_valid & middle_hit;
            err_load_past <= word_take & drop_past;
            err_load_busy <= word_take & (drop_busy | refused);
        end
    end

    assign miss_valid = middle_valid & middle_residual;
    assign miss_payload = {bin_ok, index, middle_data};

    // HIT FIFO
    // Every hit has its bin inside the view, so bin_ok is not stored.
    wire         fifo_in_ready;
    wire [101:0] fifo_head;
    wire [4:0]   fifo_count;
    wire [4:0]   fifo_free;

    vega_fifo #(
        .WIDTH (102),
        .DEPTH (16)
    ) u_hit_fifo (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (middle_valid & middle_hit),
        .in_ready  (fifo_in_ready),
        .in_data   ({relative[10:0], index, middle_data}),
        .out_valid (fp_valid),
        .out_ready (fp_ready),
        .out_data  (fifo_head),
        .count     (fifo_count),
        .free      (fifo_free)
    );

    assign hit_room = (fifo_free >= 5'd4);
    assign fp_entry = subset_base + fifo_head[79:75];
    assign fp_rel_bin = fifo_head[101:91];
    assign fp_payload = {1'b1, fifo_head[90:0]};

    // MARKER RELEASE
    // The empty condition must hold in two consecutive cycles, which covers a
    // ray that is handed between the hit FIFO, the entry transform and the
    // projector in a cycle where neither side reports it. Both cycles are
    // registered while the marker is held, and nothing enters the path behind
    // a held marker, so the condition still holds at the release. The empty
    // flags come from across the die and reach the middle stage's take
    // through the release only as registers.
    wire drained;
    reg  drained_once;
    reg  drained_twice;

    assign drained = path_empty & ~fp_valid & (~tail | residual_idle);
    assign flush = middle_valid & middle_marker;

    always @(posedge clk) begin
        if (rst) begin
            drained_once <= 1'b0;
            drained_twice <= 1'b0;
        end else begin
            drained_once <= drained & flush;
            drained_twice <= drained_once & flush;
        end
    end

    assign marker_go = drained_once & drained_twice;

endmodule
