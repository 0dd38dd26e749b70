// Register file, phase sequencing, counters, timeout and sticky errors of the engine.
module vega_control (
    input  wire         clk,
    input  wire         rst,

    // register access from the ring crossing
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    // events
    input  wire         desc_accept,
    input  wire         desc_hit,
    input  wire         marker_accept,
    input  wire [11:0]  marker_count,
    input  wire [15:0]  marker_seq,
    input  wire         marker_sent,
    input  wire         res_capture,
    input  wire         proj_empty,
    input  wire         bp_done,
    input  wire         update_done,
    input  wire         err_load_past,
    input  wire         err_bin_range,
    input  wire         err_load_busy,

    // phase control
    output reg          bp_start,
    output reg          update_start,
    output reg          subset_done,
    output reg  [2:0]   phase,
    output reg          tail,
    output reg  [15:0]  origin_x,
    output reg  [15:0]  origin_y,
    output reg  [3:0]   exponent,
    output reg  [5:0]   subset_base,
    output reg  [5:0]   subset_views,

    // view table
    output reg          view_wr,
    output reg  [5:0]   view_wr_entry,
    output wire [127:0] view_wr_data,
    input  wire         table_busy
);

    localparam PHASE_IDLE = 3'd0;
    localparam PHASE_FORWARD = 3'd1;
    localparam PHASE_DRAIN = 3'd2;
    localparam PHASE_RESIDUAL = 3'd3;
    localparam PHASE_BACK = 3'd4;
    localparam PHASE_UPDATE = 3'd5;

    localparam ADDR_ID = 8'h00;
    localparam ADDR_CONFIG = 8'h01;
    localparam ADDR_STATUS = 8'h02;
    localparam ADDR_ERROR = 8'h03;
    localparam ADDR_ORIGIN = 8'h04;
    localparam ADDR_EXPONENT = 8'h05;
    localparam ADDR_SUBSET = 8'h06;
    localparam ADDR_TIMEOUT = 8'h07;
    localparam ADDR_MARKER = 8'h08;
    localparam ADDR_RAYS = 8'h09;
    localparam ADDR_HITS = 8'h0A;
    localparam ADDR_RESIDUALS = 8'h0B;
    localparam ADDR_CYCLES = 8'h0C;
    localparam ADDR_VIEW_DATA0 = 8'h10;
    localparam ADDR_VIEW_DATA1 = 8'h11;
    localparam ADDR_VIEW_DATA2 = 8'h12;
    localparam ADDR_VIEW_DATA3 = 8'h13;
    localparam ADDR_VIEW_COMMIT = 8'h14;

    localparam ENGINE_ID = 32'h5651_0100;
    localparam TIMEOUT_RESET = 32'h0010_0000;

    reg  [3:0]  error_flags;          // LOAD_BUSY, BIN_RANGE, LOAD_PAST, TIMEOUT
    reg  [31:0] timeout_limit;
    reg  [11:0] marker_n;
    reg  [15:0] marker_sequence;
    reg  [31:0] ray_count;
    reg  [31:0] hit_count;
    reg  [31:0] residual_count;
    reg  [31:0] cycle_count;
    reg  [31:0] cycles_last;
    reg  [31:0] wait_count;
    reg         timeout_expired;
    reg         counts_restart;
    reg  [2:0]  stale_markers;
    reg         residuals_stale;
    reg  [2:0]  back_wait;
    reg         read_pending;

    reg  [24:0] view_data0;
    reg  [27:0] view_data1;
    reg  [26:0] view_data2;
    reg  [11:0] view_count;
    reg  [10:0] view_base;

    wire write_access = reg_req & reg_write;

    // PHASE SEQUENCING
    wire in_idle = (phase == PHASE_IDLE);
    wire in_wait = (phase == PHASE_DRAIN) | (phase == PHASE_RESIDUAL);
    wire subset_begin = in_idle & (desc_accept | marker_accept);
    wire residuals_complete = (residual_count[31:12] != 20'd0) | (residual_count[11:0] >= marker_n);
    wire back_complete = (back_wait == 3'd4) & bp_done & proj_empty;
    wire enter_residual = (phase == PHASE_DRAIN) & marker_sent & (stale_markers == 3'd0);
    wire enter_back = (phase == PHASE_RESIDUAL) & residuals_complete;
    wire timeout_abandon = in_wait & timeout_expired & ~enter_residual & ~enter_back;
    wire update_end = (phase == PHASE_UPDATE) & update_done;

    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_IDLE;
            bp_start <= 1'b0;
            update_start <= 1'b0;
            subset_done <= 1'b0;
            back_wait <= 3'd0;
        end else begin
            bp_start <= 1'b0;
            update_start <= 1'b0;
            subset_done <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (marker_accept) begin
                        phase <= PHASE_DRAIN;
                    end else if (desc_accept) begin
                        phase <= PHASE_FORWARD;
                    end
                end
                PHASE_FORWARD: begin
                    if (marker_accept) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (enter_residual) begin
                        phase <= PHASE_RESIDUAL;
                    end else if (timeout_abandon) begin
                        phase <= PHASE_IDLE;
                        subset_done <= 1'b1;
                    end
                end
                PHASE_RESIDUAL: begin
                    if (enter_back) begin
                        phase <= PHASE_BACK;
                        bp_start <= 1'b1;
                    end else if (timeout_abandon) begin
                        phase <= PHASE_IDLE;
                        subset_done <= 1'b1;
                    end
                end
                PHASE_BACK: begin
                    if (back_complete) begin
                        phase <= PHASE_UPDATE;
                        update_start <= 1'b1;
                    end
                end
                PHASE_UPDATE: begin
                    if (update_done) begin
                        phase <= PHASE_IDLE;
                        subset_done <= 1'b1;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase

            // bp_done is still high from the previous subset when BACK begins,
            // so BACK lasts at least four cycles before bp_done is believed.
            if (phase != PHASE_BACK) begin
                back_wait <= 3'd0;
            end else if (back_wait != 3'd4) begin
                back_wait <= back_wait + 3'd1;
            end
        end
    end

    // TIMEOUT
    always @(posedge clk) begin
        if (rst) begin
            wait_count <= 32'd0;
            timeout_expired <= 1'b0;
        end else begin
            if (marker_accept) begin
                wait_count <= 32'd0;
            end else if (in_wait) begin
                wait_count <= wait_count + 32'd1;
            end
            timeout_expired <= in_wait & (timeout_limit != 32'd0) & (wait_count >= timeout_limit) & ~timeout_abandon;
        end
    end

    // ABANDONED SUBSET
    // A subset abandoned in DRAIN keeps its marker, which still leaves behind the words ahead
    // of it. Markers leave in order, so the next departures are those of the abandoned subsets
    // and do not end a later subset's DRAIN. The engine holds at most five words.
    // Residual words that arrive between the abandon and the next subset's first word belong
    // to the abandoned subset and are not counted.
    wire abandon_drain = timeout_abandon & (phase == PHASE_DRAIN);
    wire stale_sent = marker_sent & (stale_markers != 3'd0);

    always @(posedge clk) begin
        if (rst) begin
            stale_markers <= 3'd0;
            residuals_stale <= 1'b0;
        end else begin
            if (abandon_drain & ~stale_sent) begin
                stale_markers <= stale_markers + 3'd1;
            end else if (stale_sent & ~abandon_drain) begin
                stale_markers <= stale_markers - 3'd1;
            end
            if (timeout_abandon) begin
                residuals_stale <= 1'b1;
            end else if (subset_begin) begin
                residuals_stale <= 1'b0;
            end
        end
    end

    // COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            ray_count <= 32'd0;
            hit_count <= 32'd0;
            residual_count <= 32'd0;
            cycle_count <= 32'd0;
            cycles_last <= 32'd0;
            counts_restart <= 1'b0;
            marker_n <= 12'd0;
            marker_sequence <= 16'd0;
        end else begin
            if (marker_accept) begin
                counts_restart <= 1'b1;
                marker_n <= marker_count;
                marker_sequence <= marker_seq;
            end else if (desc_accept) begin
                counts_restart <= 1'b0;
            end

            if (desc_accept & counts_restart) begin
                ray_count <= 32'd1;
            end else if (desc_accept) begin
                ray_count <= ray_count + 32'd1;
            end

            if (desc_accept & counts_restart) begin
                hit_count <= {31'd0, desc_hit};
            end else if (desc_hit) begin
                hit_count <= hit_count + 32'd1;
            end

            if (update_end) begin
                residual_count <= {31'd0, res_capture};
            end else if (timeout_abandon) begin
                residual_count <= 32'd0;
            end else if (res_capture & ~residuals_stale) begin
                residual_count <= residual_count + 32'd1;
            end

            // cycle_count runs one ahead, counting the current cycle too,
            // so that the end of the update takes it without an adder
            if (subset_begin) begin
                cycle_count <= 32'd2;
            end else if (~in_idle) begin
                cycle_count <= cycle_count + 32'd1;
            end
            if (update_end) begin
                cycles_last <= cycle_count;
            end
        end
    end

    // ERRORS
    wire [3:0] error_set = {err_load_busy, err_bin_range, err_load_past, timeout_abandon};
    wire [3:0] error_clear = (write_access & (reg_addr == ADDR_ERROR)) ? reg_wdata[3:0] : 4'd0;

    always @(posedge clk) begin
        if (rst) begin
            error_flags <= 4'd0;
        end else begin
            error_flags <= (error_flags & ~error_clear) | error_set;
        end
    end

    // WRITABLE REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            tail <= 1'b0;
            origin_x <= 16'd0;
            origin_y <= 16'd0;
            exponent <= 4'd0;
            subset_base <= 6'd0;
            subset_views <= 6'd0;
            timeout_limit <= TIMEOUT_RESET;
            view_data0 <= 25'd0;
            view_data1 <= 28'd0;
            view_data2 <= 27'd0;
            view_count <= 12'd0;
            view_base <= 11'd0;
            view_wr <= 1'b0;
            view_wr_entry <= 6'd0;
        end else begin
            view_wr <= 1'b0;
            if (update_end) begin
                subset_base <= subset_base + subset_views;
            end
            if (write_access) begin
                case (reg_addr)
                    ADDR_CONFIG: begin
                        tail <= reg_wdata[0];
                    end
                    ADDR_ORIGIN: begin
                        origin_x <= reg_wdata[15:0];
                        origin_y <= reg_wdata[31:16];
                    end
                    ADDR_EXPONENT: begin
                        exponent <= reg_wdata[3:0];
                    end
                    ADDR_SUBSET: begin
                        subset_base <= reg_wdata[5:0];
                        subset_views <= reg_wdata[13:8];
                    end
                    ADDR_TIMEOUT: begin
                        timeout_limit <= reg_wdata;
                    end
                    ADDR_VIEW_DATA0: begin
                        view_data0 <= reg_wdata[24:0];
                    end
                    ADDR_VIEW_DATA1: begin
                        view_data1 <= reg_wdata[27:0];
                    end
                    ADDR_VIEW_DATA2: begin
                        view_data2 <= reg_wdata[26:0];
                    end
                    ADDR_VIEW_DATA3: begin
                        view_count <= reg_wdata[11:0];
                        view_base <= reg_wdata[26:16];
                    end
                    ADDR_VIEW_COMMIT: begin
                        view_wr <= 1'b1;
                        view_wr_entry <= reg_wdata[5:0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    assign view_wr_data = {5'd0, view_base, 4'd0, view_count,
                           5'd0, view_data2,
                           4'd0, view_data1,
                           7'd0, view_data0};

    // READ BACK
    // The answer carries the value after the access, so the read mux runs
    // in the cycle after the request, when a write has taken effect.
    reg [31:0] read_value;

    always @(*) begin
        case (reg_addr)
            ADDR_ID: read_value = ENGINE_ID;
            ADDR_CONFIG: read_value = {31'd0, tail};
            ADDR_STATUS: read_value = {28'd0, table_busy, phase};
            ADDR_ERROR: read_value = {28'd0, error_flags};
            ADDR_ORIGIN: read_value = {origin_y, origin_x};
            ADDR_EXPONENT: read_value = {28'd0, exponent};
            ADDR_SUBSET: read_value = {18'd0, subset_views, 2'd0, subset_base};
            ADDR_TIMEOUT: read_value = timeout_limit;
            ADDR_MARKER: read_value = {marker_sequence, 4'd0, marker_n};
            ADDR_RAYS: read_value = ray_count;
            ADDR_HITS: read_value = hit_count;
            ADDR_RESIDUALS: read_value = residual_count;
            ADDR_CYCLES: read_value = cycles_last;
            ADDR_VIEW_DATA0: read_value = view_wr_data[31:0];
            ADDR_VIEW_DATA1: read_value = view_wr_data[63:32];
            ADDR_VIEW_DATA2: read_value = view_wr_data[95:64];
            ADDR_VIEW_DATA3: read_value = view_wr_data[127:96];
            default: read_value = 32'd0;
        endcase
    end

    // A VIEW_COMMIT is answered only once its derivation has ended, so the host may
    // rewrite the staging registers as soon as the answer arrives.
    reg  commit_wait;
    wire commit_finish = commit_wait & ~view_wr & ~table_busy;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            reg_ack <= 1'b0;
            commit_wait <= 1'b0;
        end else begin
            read_pending <= reg_req;
            reg_ack <= (read_pending & ~commit_wait) | commit_finish;
            commit_wait <= (write_access & (reg_addr == ADDR_VIEW_COMMIT)) | (commit_wait & ~commit_finish);
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            reg_rdata <= read_value;
        end
    end

endmodule
