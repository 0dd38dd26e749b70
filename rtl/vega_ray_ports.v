// Ray bus ports: input skid buffer, output register and arbiter, with the classifier, load and residual units.
module vega_ray_ports (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_rst,
    input  wire         scan_en,
    input  wire         ray_in_valid,
    input  wire [1:0]   ray_in_kind,
    input  wire [79:0]  ray_in_data,
    output wire         ray_in_ready,
    output wire         ray_out_valid,
    output wire [1:0]   ray_out_kind,
    output wire [79:0]  ray_out_data,
    input  wire         ray_out_ready,
    input  wire [2:0]   phase,
    input  wire         tail,
    input  wire [5:0]   subset_base,
    input  wire         subset_done,
    output reg          desc_accept,
    output wire         desc_hit,
    output reg          marker_accept,
    output wire [11:0]  marker_count,
    output wire [15:0]  marker_seq,
    output reg          marker_sent,
    output wire         err_load_past,
    output wire         err_bin_range,
    output wire         err_load_busy,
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
    input  wire         ret_valid,
    input  wire [91:0]  ret_payload,
    output wire         ret_ready,
    input  wire         path_empty,
    output wire         flush,
    output wire         ld_active,
    output wire [3:0]   ld_img_en,
    output wire [1:0]   ld_den_en,
    output wire         ld_we,
    output wire [7:0]   ld_addr,
    output wire [127:0] ld_wdata,
    input  wire [255:0] img_rd_data,
    input  wire [255:0] den_rd_data,
    output wire         tail_res_valid,
    output wire [10:0]  tail_res_index,
    output wire [31:0]  tail_res_data,
    input  wire         res_pipe_empty
);

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_FORWARD = 3'd1;

    // INPUT SKID BUFFER
    // Two slots written straight from the pins. Each slot also records
    // whether the engine was idle when the word arrived, because a load word
    // must be executed by the phase at its arrival and the phase register
    // changes a few cycles after the descriptor behind it was accepted.
    reg        ready;
    reg        write_slot;
    reg        read_slot;
    reg [1:0]  occupancy;
    reg        closed;
    reg        engaged;
    reg [82:0] slot0;
    reg [82:0] slot1;
    wire       push;
    wire       pop;
    wire [82:0] head;
    wire [5:0] entry0;
    wire [5:0] entry1;
    wire [5:0] head_entry;
    wire       slot0_clk;
    wire       slot1_clk;
    wire       idle;
    wire       hit_room;

    assign ray_in_ready = ready & ~port_rst;
    assign push = ray_in_valid & ray_in_ready;
    assign idle = (phase == PHASE_IDLE) & ~engaged;
    assign head = read_slot ? slot1 : slot0;

    // Each slot adds its view table entry before the head select, so that
    // the table read in the classifier starts early in the cycle.
    assign entry0 = subset_base + slot0[79:75];
    assign entry1 = subset_base + slot1[79:75];
    assign head_entry = read_slot ? entry1 : entry0;

    // A slot takes the pins in every cycle in which ray_in_ready is high and the slot is the
    // next to be written, whether ray_in_valid is high or not: ray_in_ready is high only while
    // at most one slot is full, and the full one is then the other, so the write slot is free.
    // Only push moves the slot pointers, so a word taken without ray_in_valid is never read,
    // and ray_in_valid reaches registers on the free-running clock only, not a clock gate.
    vega_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (ray_in_ready & ~write_slot),
        .scan_en   (scan_en),
        .gated_clk (slot0_clk)
    );

    vega_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (ray_in_ready & write_slot),
        .scan_en   (scan_en),
        .gated_clk (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0 <= {idle, ray_in_kind, ray_in_data};
    end

    always @(posedge slot1_clk) begin
        slot1 <= {idle, ray_in_kind, ray_in_data};
    end

    // INPUT FLOW CONTROL
    wire       marker_in;
    wire       descriptor_in;
    wire       closed_next;
    wire [1:0] occupancy_next;
    wire       phase_open;

    assign marker_in = push & (ray_in_kind == 2'd3);
    assign descriptor_in = push & (ray_in_kind == 2'd0);
    assign closed_next = (closed | marker_in) & ~subset_done;
    assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};
    assign phase_open = (phase == PHASE_IDLE) | (phase == PHASE_FORWARD);

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
            occupancy <= 2'd0;
            closed <= 1'b0;
            engaged <= 1'b0;
            desc_accept <= 1'b0;
            marker_accept <= 1'b0;
        end else begin
            // The tail takes a descriptor at most every second cycle.
            ready <= ~closed_next & phase_open & hit_room & (occupancy_next[1] == 1'b0) & ~(tail & descriptor_in);
            write_slot <= write_slot ^ push;
            read_slot <= read_slot ^ pop;
            occupancy <= occupancy_next;
            closed <= closed_next;
            engaged <= (engaged | marker_in | descriptor_in) & ~subset_done;
            desc_accept <= descriptor_in;
            marker_accept <= marker_in;
        end
    end

    // The marker is the last word written, and the input stays closed after it.
    assign marker_count = write_slot ? slot0[11:0] : slot1[11:0];
    assign marker_seq = write_slot ? slot0[31:16] : slot1[31:16];

    // CLASSIFIER
    wire        out_valid;
    wire [1:0]  out_kind;
    wire [79:0] out_data;
    wire        out_take;
    wire        load_valid;
    wire        load_unload;
    wire        load_target;
    wire [9:0]  load_address;
    wire [63:0] load_data;
    wire        unload_valid;
    wire [63:0] unload_data;
    wire        miss_valid;
    wire        miss_offer;
    wire [91:0] miss_payload;
    wire        miss_take;
    wire        residual_ret_take;
    wire        residual_idle;

    vega_classifier u_classifier (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .tail          (tail),
        .subset_base   (subset_base),
        .word_valid    (occupancy != 2'd0),
        .word_kind     (head[81:80]),
        .word_data     (head[79:0]),
        .word_idle     (head[82]),
        .word_entry    (head_entry),
        .word_take     (pop),
        .out_valid     (out_valid),
        .out_kind      (out_kind),
        .out_data      (out_data),
        .out_take      (out_take),
        .hit_room      (hit_room),
        .nar_entry     (nar_entry),
        .nar_valid     (nar_valid),
        .nar_first     (nar_first),
        .nar_count     (nar_count),
        .nar_base      (nar_base),
        .nar_win_lo    (nar_win_lo),
        .nar_win_hi    (nar_win_hi),
        .nar_win_empty (nar_win_empty),
        .fp_valid      (fp_valid),
        .fp_entry      (fp_entry),
        .fp_rel_bin    (fp_rel_bin),
        .fp_payload    (fp_payload),
        .fp_ready      (fp_ready),
        .load_valid    (load_valid),
        .load_unload   (load_unload),
        .load_target   (load_target),
        .load_address  (load_address),
        .load_data     (load_data),
        .unload_valid  (unload_valid),
        .unload_data   (unload_data),
        .miss_valid    (miss_valid),
        .miss_offer    (miss_offer),
        .miss_payload  (miss_payload),
        .miss_take     (miss_take),
        .path_empty    (path_empty),
        .residual_idle (residual_idle),
        .flush         (flush),
        .desc_hit      (desc_hit),
        .err_load_past (err_load_past),
        .err_load_busy (err_load_busy)
    );

    // LOAD UNIT
    vega_load_unit u_load_unit (
        .clk          (clk),
        .rst          (rst),
        .load_valid   (load_valid),
        .load_unload  (load_unload),
        .load_target  (load_target),
        .load_address (load_address),
        .load_data    (load_data),
        .unload_valid (unload_valid),
        .unload_data  (unload_data),
        .ld_active    (ld_active),
        .ld_img_en    (ld_img_en),
        .ld_den_en    (ld_den_en),
        .ld_we        (ld_we),
        .ld_addr      (ld_addr),
        .ld_wdata     (ld_wdata),
        .img_rd_data  (img_rd_data),
        .den_rd_data  (den_rd_data)
    );

    // RESIDUAL UNIT
    // A retired hit waits while a descriptor is offered, so that the unit has room for it
    // whether it hits or not and the classifier's take does not wait for the hit test.
    wire unit_idle;
    wire unit_ret_valid;

    assign unit_ret_valid = ret_valid & tail & ~miss_offer;

    vega_residual_unit u_residual_unit (
        .clk           (clk),
        .rst           (rst),
        .miss_valid    (miss_valid),
        .miss_payload  (miss_payload),
        .miss_take     (miss_take),
        .ret_valid     (unit_ret_valid),
        .ret_payload   (ret_payload),
        .ret_take      (residual_ret_take),
        .res_valid     (tail_res_valid),
        .res_index     (tail_res_index),
        .res_data      (tail_res_data),
        .idle          (unit_idle),
        .err_bin_range (err_bin_range)
    );

    assign residual_idle = unit_idle & res_pipe_empty;

    // OUTPUT REGISTER
    // Words of the in-order path go first, retired hits take the free cycles. A spare register
    // behind the output register takes a word while the next engine is not ready, so that
    // ray_out_ready steers only these two registers and no enable further upstream.
    reg        out_register_valid;
    reg [1:0]  out_register_kind;
    reg [79:0] out_register_data;
    reg        spare_valid;
    reg [1:0]  spare_kind;
    reg [79:0] spare_data;
    wire       out_pop;
    wire       out_open;
    wire       take_retired;
    wire       accept;
    wire [1:0] accept_kind;
    wire [79:0] accept_data;

    assign out_pop = out_register_valid & ray_out_ready;
    assign out_open = ~out_register_valid | out_pop;
    assign out_take = ~spare_valid;
    // A retired hit takes only an open output register, never the spare, which stays free for
    // the in-order path: the classifier takes its next word only while the spare is free.
    assign take_retired = out_open & ~spare_valid & ~out_valid & ret_valid & ~tail;
    assign accept = (out_take & out_valid) | take_retired;
    assign accept_kind = out_valid ? out_kind : 2'd0;
    assign accept_data = out_valid ? out_data : ret_payload[79:0];
    assign ret_ready = tail ? (residual_ret_take & ~miss_offer) : (out_open & ~spare_valid & ~out_valid);

    always @(posedge clk) begin
        if (rst) begin
            out_register_valid <= 1'b0;
            spare_valid <= 1'b0;
            marker_sent <= 1'b0;
        end else begin
            if (out_open) begin
                out_register_valid <= spare_valid | accept;
                spare_valid <= 1'b0;
            end else if (accept) begin
                spare_valid <= 1'b1;
            end
            marker_sent <= ray_out_valid & ray_out_ready & (out_register_kind == 2'd3);
        end
    end

    always @(posedge clk) begin
        if (out_open & spare_valid) begin
            out_register_kind <= spare_kind;
            out_register_data <= spare_data;
        end else if (out_open & accept) begin
            out_register_kind <= accept_kind;
            out_register_data <= accept_data;
        end
    end

    always @(posedge clk) begin
        if (~out_open & accept) begin
            spare_kind <= accept_kind;
            spare_data <= accept_data;
        end
    end

    assign ray_out_valid = out_register_valid & ~port_rst;
    assign ray_out_kind = out_register_kind;
    assign ray_out_data = out_register_data;

endmodule
