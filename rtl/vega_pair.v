// Two Vega-SQS engines abutted north to south, the abutment level of the array.
module vega_pair (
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
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

    // ABUTTED CHAIN PINS
    wire         ray_valid;
    wire [1:0]   ray_kind;
    wire [79:0]  ray_data;
    wire         ray_ready;
    wire         res_valid;
    wire [10:0]  res_index;
    wire [31:0]  res_data;
    wire         ring_valid;
    wire [7:0]   ring_data;

    // NORTH ENGINE
    vega_sqs u_north (
        .ray_in_valid   (ray_in_valid),
        .ray_in_kind    (ray_in_kind),
        .ray_in_data    (ray_in_data),
        .ray_in_ready   (ray_in_ready),
        .res_out_valid  (res_out_valid),
        .res_out_index  (res_out_index),
        .res_out_data   (res_out_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ray_out_valid  (ray_valid),
        .ray_out_kind   (ray_kind),
        .ray_out_data   (ray_data),
        .ray_out_ready  (ray_ready),
        .res_in_valid   (res_valid),
        .res_in_index   (res_index),
        .res_in_data    (res_data),
        .ring_out_valid (ring_valid),
        .ring_out_data  (ring_data),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:0]),
        .scan_out       (scan_out[15:0])
    );

    // SOUTH ENGINE
    vega_sqs u_south (
        .ray_in_valid   (ray_valid),
        .ray_in_kind    (ray_kind),
        .ray_in_data    (ray_data),
        .ray_in_ready   (ray_ready),
        .res_out_valid  (res_valid),
        .res_out_index  (res_index),
        .res_out_data   (res_data),
        .ring_in_valid  (ring_valid),
        .ring_in_data   (ring_data),
        .ray_out_valid  (ray_out_valid),
        .ray_out_kind   (ray_out_kind),
        .ray_out_data   (ray_out_data),
        .ray_out_ready  (ray_out_ready),
        .res_in_valid   (res_in_valid),
        .res_in_index   (res_in_index),
        .res_in_data    (res_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[31:16]),
        .scan_out       (scan_out[31:16])
    );

endmodule
