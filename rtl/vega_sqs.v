// Vega-SQS engine: one OS-SQS update engine of the CT reconstruction array.
module vega_sqs (
    // NORTH EDGE
    input  wire         ray_in_valid,
    input  wire [1:0]   ray_in_kind,
    input  wire [79:0]  ray_in_data,
    output wire         ray_in_ready,
    output wire         res_out_valid,
    output wire [10:0]  res_out_index,
    output wire [31:0]  res_out_data,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,

    // SOUTH EDGE
    output wire         ray_out_valid,
    output wire [1:0]   ray_out_kind,
    output wire [79:0]  ray_out_data,
    input  wire         ray_out_ready,
    input  wire         res_in_valid,
    input  wire [10:0]  res_in_index,
    input  wire [31:0]  res_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,

    // WEST EDGE
    input  wire         clk,
    input  wire         ring_clk,
    input  wire         rst_n,
    input  wire         ring_rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // RESETS
    // Each reset pin reaches only its synchronizers. The ready and valid pins are lowered by
    // the port synchronizer, which has a short net of its own while the core reset fans out to
    // every register. Both sample the pin at the same edges, so the ports close in the cycle in
    // which the core reset takes effect, or a cycle apart when the pin changes at the sampling
    // edge. Either way every handshake at the pins ends and resumes at a clock edge.
    wire         rst;
    wire         port_rst;
    wire         ring_rst;
    wire         ring_down;

    vega_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    vega_reset_sync u_port_reset (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (port_rst)
    );

    // The ring node lowers its valid pin by the synchronized ring reset.
    vega_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .test_mode (test_mode),
        .rst       (ring_rst)
    );

    // The core side of the ring crossing starts no access while the ring reset pin is low.
    // Its synchronizer has no test-mode bypass, so the pin reaches no core register in test mode.
    vega_reset_sync u_ring_down_sync (
        .clk       (clk),
        .rst_n     (ring_rst_n),
        .test_mode (1'b0),
        .rst       (ring_down)
    );

    // Chains are stitched into the netlist after placement
    assign scan_out = 16'b0;

    // CONTROL SIGNALS
    wire [2:0]   phase;
    wire         tail;
    wire [15:0]  origin_x;
    wire [15:0]  origin_y;
    wire [3:0]   exponent;
    wire [5:0]   subset_base;
    wire [5:0]   subset_views;
    wire         bp_start;
    wire         bp_done;
    wire         update_start;
    wire         update_done;
    wire         subset_done;

    // register access
    wire         reg_req;
    wire         reg_write;
    wire [7:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;

    // events
    wire         desc_accept;
    wire         desc_hit;
    wire         marker_accept;
    wire [11:0]  marker_count;
    wire [15:0]  marker_seq;
    wire         marker_sent;
    wire         res_capture;
    wire         err_load_past;
    wire         err_bin_range;
    wire         err_load_busy;

    // view table
    wire         view_wr;
    wire [5:0]   view_wr_entry;
    wire [127:0] view_wr_data;
    wire         table_busy;
    wire [5:0]   nar_entry;
    wire         nar_valid;
    wire [10:0]  nar_first;
    wire [11:0]  nar_count;
    wire [10:0]  nar_base;
    wire [10:0]  nar_win_lo;
    wire [10:0]  nar_win_hi;
    wire         nar_win_empty;

    // hits into the entry transform
    wire         fp_valid;
    wire [5:0]   fp_entry;
    wire [10:0]  fp_rel_bin;
    wire [91:0]  fp_payload;
    wire         fp_ready;

    // ray records into the projector
    wire         ray_valid;
    wire [5:0]   ray_entry;
    wire         ray_axis;
    wire         ray_dir;
    wire [11:0]  ray_slope;
    wire [19:0]  ray_coord;
    wire [15:0]  ray_scale;
    wire         ray_bp;
    wire [91:0]  ray_payload;
    wire         ray_ready;

    // retired rays
    wire         ret_valid;
    wire [91:0]  ret_payload;
    wire         ret_ready;

    wire         geo_empty;
    wire         proj_empty;
    wire         path_empty;
    wire         flush;
    wire         upstream_empty;
    wire         projector_flush;

    // residuals
    wire         tail_res_valid;
    wire [10:0]  tail_res_index;
    wire [31:0]  tail_res_data;
    wire         res_pipe_empty;
    wire         res_rd_en;
    wire [10:0]  res_rd_index;
    wire         res_rd_block;
    wire [31:0]  res_rd_data;

    // tile bank ports
    wire [3:0]   img_rd_en;
    wire [31:0]  img_rd_addr;
    wire [255:0] img_rd_data;
    wire [3:0]   grad_rd_en;
    wire [31:0]  grad_rd_addr;
    wire [511:0] grad_rd_data;
    wire [3:0]   grad_wr_en;
    wire [31:0]  grad_wr_addr;
    wire [511:0] grad_wr_data;
    wire [255:0] den_rd_data;
    wire         upd_active;
    wire [3:0]   upd_rd_en;
    wire [7:0]   upd_rd_addr;
    wire [3:0]   upd_wr_en;
    wire [7:0]   upd_wr_addr;
    wire [63:0]  upd_wr_data;
    wire [1:0]   upd_den_en;
    wire [7:0]   upd_den_addr;
    wire         ld_active;
    wire [3:0]   ld_img_en;
    wire [1:0]   ld_den_en;
    wire         ld_we;
    wire [7:0]   ld_addr;
    wire [127:0] ld_wdata;

    assign path_empty = geo_empty & proj_empty;

    // Open groups are flushed only once no ray is left ahead of the group former, either
    // behind a waiting marker or at the end of backprojection, so that the last rays still fill groups.
    assign upstream_empty = ~fp_valid & geo_empty & ~ray_valid;
    assign projector_flush = upstream_empty & (flush | ((phase == 3'd4) & bp_done));

    // REGISTER RING
    vega_ring_node u_ring (
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .rst            (rst),
        .ring_down      (ring_down),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata)
    );

    vega_control u_control (
        .clk           (clk),
        .rst           (rst),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .desc_accept   (desc_accept),
        .desc_hit      (desc_hit),
        .marker_accept (marker_accept),
        .marker_count  (marker_count),
        .marker_seq    (marker_seq),
        .marker_sent   (marker_sent),
        .res_capture   (res_capture),
        .proj_empty    (proj_empty),
        .bp_done       (bp_done),
        .update_done   (update_done),
        .err_load_past (err_load_past),
        .err_bin_range (err_bin_range),
        .err_load_busy (err_load_busy),
        .bp_start      (bp_start),
        .update_start  (update_start),
        .subset_done   (subset_done),
        .phase         (phase),
        .tail          (tail),
        .origin_x      (origin_x),
        .origin_y      (origin_y),
        .exponent      (exponent),
        .subset_base   (subset_base),
        .subset_views  (subset_views),
        .view_wr       (view_wr),
        .view_wr_entry (view_wr_entry),
        .view_wr_data  (view_wr_data),
        .table_busy    (table_busy)
    );

    // RAY BUS
    vega_ray_ports u_ports (
        .clk            (clk),
        .rst            (rst),
        .port_rst       (port_rst),
        .scan_en        (scan_en),
        .ray_in_valid   (ray_in_valid),
        .ray_in_kind    (ray_in_kind),
        .ray_in_data    (ray_in_data),
        .ray_in_ready   (ray_in_ready),
        .ray_out_valid  (ray_out_valid),
        .ray_out_kind   (ray_out_kind),
        .ray_out_data   (ray_out_data),
        .ray_out_ready  (ray_out_ready),
        .phase          (phase),
        .tail           (tail),
        .subset_base    (subset_base),
        .subset_done    (subset_done),
        .desc_accept    (desc_accept),
        .desc_hit       (desc_hit),
        .marker_accept  (marker_accept),
        .marker_count   (marker_count),
        .marker_seq     (marker_seq),
        .marker_sent    (marker_sent),
        .err_load_past  (err_load_past),
        .err_bin_range  (err_bin_range),
        .err_load_busy  (err_load_busy),
        .nar_entry      (nar_entry),
        .nar_valid      (nar_valid),
        .nar_first      (nar_first),
        .nar_count      (nar_count),
        .nar_base       (nar_base),
        .nar_win_lo     (nar_win_lo),
        .nar_win_hi     (nar_win_hi),
        .nar_win_empty  (nar_win_empty),
        .fp_valid       (fp_valid),
        .fp_entry       (fp_entry),
        .fp_rel_bin     (fp_rel_bin),
        .fp_payload     (fp_payload),
        .fp_ready       (fp_ready),
        .ret_valid      (ret_valid),
        .ret_payload    (ret_payload),
        .ret_ready      (ret_ready),
        .path_empty     (path_empty),
        .flush          (flush),
        .ld_active      (ld_active),
        .ld_img_en      (ld_img_en),
        .ld_den_en      (ld_den_en),
        .ld_we          (ld_we),
        .ld_addr        (ld_addr),
        .ld_wdata       (ld_wdata),
        .img_rd_data    (img_rd_data),
        .den_rd_data    (den_rd_data),
        .tail_res_valid (tail_res_valid),
        .tail_res_index (tail_res_index),
        .tail_res_data  (tail_res_data),
        .res_pipe_empty (res_pipe_empty)
    );

    // GEOMETRY SEQUENCER
    vega_geometry u_geometry (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .origin_x      (origin_x),
        .origin_y      (origin_y),
        .subset_base   (subset_base),
        .subset_views  (subset_views),
        .nar_entry     (nar_entry),
        .nar_valid     (nar_valid),
        .nar_first     (nar_first),
        .nar_count     (nar_count),
        .nar_base      (nar_base),
        .nar_win_lo    (nar_win_lo),
        .nar_win_hi    (nar_win_hi),
        .nar_win_empty (nar_win_empty),
        .view_wr       (view_wr),
        .view_wr_entry (view_wr_entry),
        .view_wr_data  (view_wr_data),
        .table_busy    (table_busy),
        .fp_valid      (fp_valid),
        .fp_entry      (fp_entry),
        .fp_rel_bin    (fp_rel_bin),
        .fp_payload    (fp_payload),
        .fp_ready      (fp_ready),
        .bp_start      (bp_start),
        .bp_done       (bp_done),
        .res_rd_en     (res_rd_en),
        .res_rd_index  (res_rd_index),
        .res_rd_block  (res_rd_block),
        .res_rd_data   (res_rd_data),
        .ray_valid     (ray_valid),
        .ray_entry     (ray_entry),
        .ray_axis      (ray_axis),
        .ray_dir       (ray_dir),
        .ray_slope     (ray_slope),
        .ray_coord     (ray_coord),
        .ray_scale     (ray_scale),
        .ray_bp        (ray_bp),
        .ray_payload   (ray_payload),
        .ray_ready     (ray_ready),
        .geo_empty     (geo_empty)
    );

    // LANES, WINDOW, MERGE AND RETIRE
    vega_projector u_projector (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .ray_valid    (ray_valid),
        .ray_entry    (ray_entry),
        .ray_axis     (ray_axis),
        .ray_dir      (ray_dir),
        .ray_slope    (ray_slope),
        .ray_coord    (ray_coord),
        .ray_scale    (ray_scale),
        .ray_bp       (ray_bp),
        .ray_payload  (ray_payload),
        .ray_ready    (ray_ready),
        .flush        (projector_flush),
        .phase        (phase),
        .tail         (tail),
        .img_rd_en    (img_rd_en),
        .img_rd_addr  (img_rd_addr),
        .img_rd_data  (img_rd_data),
        .grad_rd_en   (grad_rd_en),
        .grad_rd_addr (grad_rd_addr),
        .grad_rd_data (grad_rd_data),
        .grad_wr_en   (grad_wr_en),
        .grad_wr_addr (grad_wr_addr),
        .grad_wr_data (grad_wr_data),
        .ret_valid    (ret_valid),
        .ret_payload  (ret_payload),
        .ret_ready    (ret_ready),
        .proj_empty   (proj_empty)
    );

    // RESIDUAL BUS AND BANKS
    vega_residual_port u_resid (
        .clk            (clk),
        .rst            (rst),
        .port_rst       (port_rst),
        .scan_en        (scan_en),
        .tail           (tail),
        .res_in_valid   (res_in_valid),
        .res_in_index   (res_in_index),
        .res_in_data    (res_in_data),
        .res_out_valid  (res_out_valid),
        .res_out_index  (res_out_index),
        .res_out_data   (res_out_data),
        .tail_res_valid (tail_res_valid),
        .tail_res_index (tail_res_index),
        .tail_res_data  (tail_res_data),
        .res_capture    (res_capture),
        .res_pipe_empty (res_pipe_empty),
        .res_rd_en      (res_rd_en),
        .res_rd_index   (res_rd_index),
        .res_rd_block   (res_rd_block),
        .res_rd_data    (res_rd_data)
    );

    // UPDATE
    vega_update_unit u_update (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .update_start (update_start),
        .exponent     (exponent),
        .update_done  (update_done),
        .upd_active   (upd_active),
        .upd_rd_en    (upd_rd_en),
        .upd_rd_addr  (upd_rd_addr),
        .upd_wr_en    (upd_wr_en),
        .upd_wr_addr  (upd_wr_addr),
        .upd_wr_data  (upd_wr_data),
        .upd_den_en   (upd_den_en),
        .upd_den_addr (upd_den_addr),
        .img_rd_data  (img_rd_data),
        .grad_rd_data (grad_rd_data),
        .den_rd_data  (den_rd_data)
    );

    // IMAGE, GRADIENT AND DENOMINATOR BANKS
    vega_tile_banks u_banks (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .img_rd_en    (img_rd_en),
        .img_rd_addr  (img_rd_addr),
        .img_rd_data  (img_rd_data),
        .grad_rd_en   (grad_rd_en),
        .grad_rd_addr (grad_rd_addr),
        .grad_rd_data (grad_rd_data),
        .grad_wr_en   (grad_wr_en),
        .grad_wr_addr (grad_wr_addr),
        .grad_wr_data (grad_wr_data),
        .upd_active   (upd_active),
        .upd_rd_en    (upd_rd_en),
        .upd_rd_addr  (upd_rd_addr),
        .upd_wr_en    (upd_wr_en),
        .upd_wr_addr  (upd_wr_addr),
        .upd_wr_data  (upd_wr_data),
        .upd_den_en   (upd_den_en),
        .upd_den_addr (upd_den_addr),
        .ld_active    (ld_active),
        .ld_img_en    (ld_img_en),
        .ld_den_en    (ld_den_en),
        .ld_we        (ld_we),
        .ld_addr      (ld_addr),
        .ld_wdata     (ld_wdata),
        .den_rd_data  (den_rd_data)
    );

endmodule
