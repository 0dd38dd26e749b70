// Geometry sequencer: view table, entry transform and backprojection ray generator.
module vega_geometry (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [15:0]  origin_x,
    input  wire [15:0]  origin_y,
    input  wire [5:0]   subset_base,
    input  wire [5:0]   subset_views,

    // narrow table port for the classifier
    input  wire [5:0]   nar_entry,
    output wire         nar_valid,
    output wire [10:0]  nar_first,
    output wire [11:0]  nar_count,
    output wire [10:0]  nar_base,
    output wire [10:0]  nar_win_lo,
    output wire [10:0]  nar_win_hi,
    output wire         nar_win_empty,

    // table writes from control
    input  wire         view_wr,
    input  wire [5:0]   view_wr_entry,
    input  wire [127:0] view_wr_data,
    output wire         table_busy,

    // forward-projection hits
    input  wire         fp_valid,
    input  wire [5:0]   fp_entry,
    input  wire [10:0]  fp_rel_bin,
    input  wire [91:0]  fp_payload,
    output wire         fp_ready,

    // backprojection
    input  wire         bp_start,
    output wire         bp_done,
    output wire         res_rd_en,
    output wire [10:0]  res_rd_index,
    input  wire         res_rd_block,
    input  wire [31:0]  res_rd_data,

    // ray records to the projector
    output wire         ray_valid,
    output wire [5:0]   ray_entry,
    output wire         ray_axis,
    output wire         ray_dir,
    output wire [11:0]  ray_slope,
    output wire [19:0]  ray_coord,
    output wire [15:0]  ray_scale,
    output wire         ray_bp,
    output wire [91:0]  ray_payload,
    input  wire         ray_ready,

    output wire         geo_empty
);

    wire [5:0]  full_entry;
    wire        full_axis;
    wire [11:0] full_slope;
    wire [15:0] full_pitch;
    wire [15:0] full_scale;
    wire [19:0] full_c0t;

    wire [5:0]  generator_entry;
    wire        generator_valid;
    wire        generator_axis;
    wire [10:0] generator_base;
    wire [10:0] generator_win_lo;
    wire [10:0] generator_win_hi;
    wire        generator_win_empty;
    wire        generator_idle;

    wire        bp_valid;
    wire [5:0]  bp_entry;
    wire [10:0] bp_bin;
    wire [31:0] bp_residual;
    wire        bp_ready;
    wire        transform_empty;

    vega_view_table u_view_table (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .origin_x            (origin_x),
        .origin_y            (origin_y),
        .view_wr             (view_wr),
        .view_wr_entry       (view_wr_entry),
        .view_wr_data        (view_wr_data),
        .table_busy          (table_busy),
        .nar_entry           (nar_entry),
        .nar_valid           (nar_valid),
        .nar_first           (nar_first),
        .nar_count           (nar_count),
        .nar_base            (nar_base),
        .nar_win_lo          (nar_win_lo),
        .nar_win_hi          (nar_win_hi),
        .nar_win_empty       (nar_win_empty),
        .full_entry          (full_entry),
        .full_axis           (full_axis),
        .full_slope          (full_slope),
        .full_pitch          (full_pitch),
        .full_scale          (full_scale),
        .full_c0t            (full_c0t),
        .generator_entry     (generator_entry),
        .generator_valid     (generator_valid),
        .generator_axis      (generator_axis),
        .generator_base      (generator_base),
        .generator_win_lo    (generator_win_lo),
        .generator_win_hi    (generator_win_hi),
        .generator_win_empty (generator_win_empty)
    );

    vega_ray_generator u_ray_generator (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .bp_start            (bp_start),
        .subset_base         (subset_base),
        .subset_views        (subset_views),
        .generator_entry     (generator_entry),
        .generator_valid     (generator_valid),
        .generator_axis      (generator_axis),
        .generator_base      (generator_base),
        .generator_win_lo    (generator_win_lo),
        .generator_win_hi    (generator_win_hi),
        .generator_win_empty (generator_win_empty),
        .res_rd_en           (res_rd_en),
        .res_rd_index        (res_rd_index),
        .res_rd_block        (res_rd_block),
        .res_rd_data         (res_rd_data),
        .bp_valid            (bp_valid),
        .bp_entry            (bp_entry),
        .bp_bin              (bp_bin),
        .bp_residual         (bp_residual),
        .bp_ready            (bp_ready),
        .generator_idle      (generator_idle)
    );

    vega_entry_transform u_entry_transform (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .fp_valid        (fp_valid),
        .fp_entry        (fp_entry),
        .fp_rel_bin      (fp_rel_bin),
        .fp_payload      (fp_payload),
        .fp_ready        (fp_ready),
        .bp_valid        (bp_valid),
        .bp_entry        (bp_entry),
        .bp_bin          (bp_bin),
        .bp_residual     (bp_residual),
        .bp_ready        (bp_ready),
        .full_entry      (full_entry),
        .full_axis       (full_axis),
        .full_slope      (full_slope),
        .full_pitch      (full_pitch),
        .full_scale      (full_scale),
        .full_c0t        (full_c0t),
        .ray_valid       (ray_valid),
        .ray_entry       (ray_entry),
        .ray_axis        (ray_axis),
        .ray_dir         (ray_dir),
        .ray_slope       (ray_slope),
        .ray_coord       (ray_coord),
        .ray_scale       (ray_scale),
        .ray_bp          (ray_bp),
        .ray_payload     (ray_payload),
        .ray_ready       (ray_ready),
        .geo_empty       (geo_empty),
        .transform_empty (transform_empty)
    );

    // BACKPROJECTION DONE
    assign bp_done = generator_idle & transform_empty;

endmodule
