// ----------------------------------------------------------------------------
// htp.sv : color-to-halftone pipeline top
// ----------------------------------------------------------------------------

module htp #(
    parameter int MATRIX_SIZE = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [23:0] rgb_data,
    input  logic        rgb_valid,
    output logic        rgb_ready,
    input  logic        rgb_sol,
    input  logic        rgb_eol,
    input  logic        rgb_sop,

    output logic [15:0] dot_data,
    output logic        dot_valid,
    input  logic        dot_ready,
    output logic        dot_sol,
    output logic        dot_eol,
    output logic        dot_sop,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic pixel_rst_n;
    logic memory_rst_n;
    logic ring_domain_rst_n;

    htp_reset_sync u_pixel_reset_sync (
        .clk              (clk),
        .rst_n_in         (rst_n),
        .scan_mode        (scan_mode),
        .rst_n_out        (pixel_rst_n),
        .memory_rst_n_out (memory_rst_n)
    );

    htp_reset_sync u_ring_reset_sync (
        .clk              (ring_clk),
        .rst_n_in         (ring_rst_n),
        .scan_mode        (scan_mode),
        .rst_n_out        (ring_domain_rst_n),
        .memory_rst_n_out ()
    );

    // Chains are stitched in the layout, so the RTL drives the outputs low.
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Configuration buses
    // ------------------------------------------------------------------------

    logic [3*33*8-1:0]                      input_knots;
    logic [4*33*8-1:0]                      output_knots;
    logic [4*3*8-1:0]                       thresholds;
    logic [4*3*8-1:0]                       levels;
    logic [4*4-1:0]                         gains;
    logic [4*MATRIX_SIZE*MATRIX_SIZE*6-1:0] offsets;
    logic [2:0]                             col_phase;
    logic [2:0]                             row_phase;

    // ------------------------------------------------------------------------
    // In-flight count
    // ------------------------------------------------------------------------

    // The count is built from registered accept and depart pulses, so it
    // lags one edge. in_flight_now is the count after the previous edge.
    logic       accepted;
    logic       departed;
    logic [4:0] in_flight;
    logic [4:0] in_flight_now;
    logic       admit;

    assign in_flight_now = in_flight + {4'd0, accepted} - {4'd0, departed};

    always_ff @(posedge clk or negedge pixel_rst_n) begin
        if (!pixel_rst_n) begin
            in_flight <= 5'd0;
        end else begin
            in_flight <= in_flight_now;
        end
    end

    // More than 14 in flight holds rgb_ready low after the next edge, so a
    // queue left by a dot stall drains instead of adding to every latency.
    assign admit = in_flight_now <= 5'd14;

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    logic        macro_claim;
    logic        macro_owned;
    logic        line_open;
    logic        ingress_empty;
    logic        marker_error;
    logic        pixel_valid;
    logic        pixel_sol;
    logic        pixel_eol;
    logic        pixel_sop;
    logic [23:0] pixel_data;

    ingress u_ingress (
        .clk           (clk),
        .rst_n         (pixel_rst_n),
        .scan_en       (scan_en),
        .rgb_data      (rgb_data),
        .rgb_valid     (rgb_valid),
        .rgb_ready     (rgb_ready),
        .rgb_sol       (rgb_sol),
        .rgb_eol       (rgb_eol),
        .rgb_sop       (rgb_sop),
        .admit         (admit),
        .macro_claim   (macro_claim),
        .accepted      (accepted),
        .line_open     (line_open),
        .ingress_empty (ingress_empty),
        .marker_error  (marker_error),
        .pixel_valid   (pixel_valid),
        .pixel_sol     (pixel_sol),
        .pixel_eol     (pixel_eol),
        .pixel_sop     (pixel_sop),
        .pixel_data    (pixel_data)
    );

    // ------------------------------------------------------------------------
    // Input curves, edges 1 and 2
    // ------------------------------------------------------------------------

    logic       coordinate_valid;
    logic       coordinate_sol;
    logic       coordinate_eol;
    logic       coordinate_sop;
    logic [7:0] coordinate_red;
    logic [7:0] coordinate_green;
    logic [7:0] coordinate_blue;

    tone_curve u_curve_red (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (input_knots[0*264 +: 264]),
        .in_valid     (pixel_valid),
        .in_sol       (pixel_sol),
        .in_eol       (pixel_eol),
        .in_sop       (pixel_sop),
        .in_value     (pixel_data[23:16]),
        .out_valid    (coordinate_valid),
        .out_sol      (coordinate_sol),
        .out_eol      (coordinate_eol),
        .out_sop      (coordinate_sop),
        .out_value    (coordinate_red)
    );

    tone_curve u_curve_green (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (input_knots[1*264 +: 264]),
        .in_valid     (pixel_valid),
        .in_sol       (1'b0),
        .in_eol       (1'b0),
        .in_sop       (1'b0),
        .in_value     (pixel_data[15:8]),
        .out_valid    (),
        .out_sol      (),
        .out_eol      (),
        .out_sop      (),
        .out_value    (coordinate_green)
    );

    tone_curve u_curve_blue (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (input_knots[2*264 +: 264]),
        .in_valid     (pixel_valid),
        .in_sol       (1'b0),
        .in_eol       (1'b0),
        .in_sop       (1'b0),
        .in_value     (pixel_data[7:0]),
        .out_valid    (),
        .out_sol      (),
        .out_eol      (),
        .out_sop      (),
        .out_value    (coordinate_blue)
    );

    // ------------------------------------------------------------------------
    // Lattice, edges 3 to 7
    // ------------------------------------------------------------------------

    logic [39:0]  bank_address;
    logic         address_valid;
    logic         address_sol;
    logic         address_eol;
    logic         address_sop;
    logic [3:0]   address_high;
    logic [14:0]  address_fractions;
    logic [1:0]   address_rotation;

    lattice_address u_lattice_address (
        .clk           (clk),
        .rst_n         (pixel_rst_n),
        .scan_en       (scan_en),
        .in_valid      (coordinate_valid),
        .in_sol        (coordinate_sol),
        .in_eol        (coordinate_eol),
        .in_sop        (coordinate_sop),
        .in_red        (coordinate_red),
        .in_green      (coordinate_green),
        .in_blue       (coordinate_blue),
        .bank_address  (bank_address),
        .out_valid     (address_valid),
        .out_sol       (address_sol),
        .out_eol       (address_eol),
        .out_sop       (address_sop),
        .out_high      (address_high),
        .out_fractions (address_fractions),
        .out_rotation  (address_rotation)
    );

    logic         lattice_access;
    logic         lattice_write;
    logic [11:0]  lattice_node;
    logic [31:0]  lattice_write_data;
    logic [31:0]  lattice_read_data;
    logic         vertex_valid;
    logic         vertex_sol;
    logic         vertex_eol;
    logic         vertex_sop;
    logic [127:0] vertex_words;
    logic [14:0]  vertex_fractions;
    logic [63:0]  vertex_rotation;

    lattice_banks u_lattice_banks (
        .clk                (clk),
        .rst_n              (pixel_rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .pixel_read         (coordinate_valid),
        .pixel_address      (bank_address),
        .in_valid           (address_valid),
        .in_sol             (address_sol),
        .in_eol             (address_eol),
        .in_sop             (address_sop),
        .in_high            (address_high),
        .in_fractions       (address_fractions),
        .in_rotation        (address_rotation),
        .lattice_access     (lattice_access),
        .lattice_write      (lattice_write),
        .lattice_node       (lattice_node),
        .lattice_write_data (lattice_write_data),
        .lattice_read_data  (lattice_read_data),
        .out_valid          (vertex_valid),
        .out_sol            (vertex_sol),
        .out_eol            (vertex_eol),
        .out_sop            (vertex_sop),
        .out_words          (vertex_words),
        .out_fractions      (vertex_fractions),
        .out_rotation       (vertex_rotation)
    );

    logic        mixed_valid;
    logic        mixed_sol;
    logic        mixed_eol;
    logic        mixed_sop;
    logic [31:0] mixed_inks;

    tetra_interp u_tetra_interp (
        .clk           (clk),
        .rst_n         (pixel_rst_n),
        .scan_en       (scan_en),
        .in_valid      (vertex_valid),
        .in_sol        (vertex_sol),
        .in_eol        (vertex_eol),
        .in_sop        (vertex_sop),
        .in_words      (vertex_words),
        .in_fractions  (vertex_fractions),
        .in_rotation   (vertex_rotation),
        .out_valid     (mixed_valid),
        .out_sol       (mixed_sol),
        .out_eol       (mixed_eol),
        .out_sop       (mixed_sop),
        .out_inks      (mixed_inks)
    );

    // ------------------------------------------------------------------------
    // Linearization curves, edges 8 and 9
    // ------------------------------------------------------------------------

    logic        ink_valid;
    logic        ink_sol;
    logic        ink_eol;
    logic        ink_sop;
    logic [31:0] ink_value;

    tone_curve u_curve_cyan (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (output_knots[0*264 +: 264]),
        .in_valid     (mixed_valid),
        .in_sol       (mixed_sol),
        .in_eol       (mixed_eol),
        .in_sop       (mixed_sop),
        .in_value     (mixed_inks[7:0]),
        .out_valid    (ink_valid),
        .out_sol      (ink_sol),
        .out_eol      (ink_eol),
        .out_sop      (ink_sop),
        .out_value    (ink_value[7:0])
    );

    tone_curve u_curve_magenta (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (output_knots[1*264 +: 264]),
        .in_valid     (mixed_valid),
        .in_sol       (1'b0),
        .in_eol       (1'b0),
        .in_sop       (1'b0),
        .in_value     (mixed_inks[15:8]),
        .out_valid    (),
        .out_sol      (),
        .out_eol      (),
        .out_sop      (),
        .out_value    (ink_value[15:8])
    );

    tone_curve u_curve_yellow (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (output_knots[2*264 +: 264]),
        .in_valid     (mixed_valid),
        .in_sol       (1'b0),
        .in_eol       (1'b0),
        .in_sop       (1'b0),
        .in_value     (mixed_inks[23:16]),
        .out_valid    (),
        .out_sol      (),
        .out_eol      (),
        .out_sop      (),
        .out_value    (ink_value[23:16])
    );

    tone_curve u_curve_black (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .output_rst_n (memory_rst_n),
        .scan_en      (scan_en),
        .knots        (output_knots[3*264 +: 264]),
        .in_valid     (mixed_valid),
        .in_sol       (1'b0),
        .in_eol       (1'b0),
        .in_sop       (1'b0),
        .in_value     (mixed_inks[31:24]),
        .out_valid    (),
        .out_sol      (),
        .out_eol      (),
        .out_sop      (),
        .out_value    (ink_value[31:24])
    );

    // ------------------------------------------------------------------------
    // Thresholds and pre-add, edge 10
    // ------------------------------------------------------------------------

    logic [31:0]  carried_error;
    logic         thr_valid;
    logic         thr_sol;
    logic         thr_eol;
    logic         thr_sop;
    logic [31:0]  thr_ink;
    logic [39:0]  lane0_value;
    logic [119:0] lane0_thresholds;
    logic [119:0] lane1_thresholds;

    threshold_matrix #(
        .MATRIX_SIZE (MATRIX_SIZE)
    ) u_threshold_matrix (
        .clk              (clk),
        .rst_n            (pixel_rst_n),
        .scan_en          (scan_en),
        .ink_valid        (ink_valid),
        .ink_value        (ink_value),
        .ink_sol          (ink_sol),
        .ink_eol          (ink_eol),
        .ink_sop          (ink_sop),
        .carried_error    (carried_error),
        .thresholds       (thresholds),
        .gains            (gains),
        .offsets          (offsets),
        .col_phase        (col_phase),
        .row_phase        (row_phase),
        .thr_valid        (thr_valid),
        .thr_sol          (thr_sol),
        .thr_eol          (thr_eol),
        .thr_sop          (thr_sop),
        .thr_ink          (thr_ink),
        .lane0_value      (lane0_value),
        .lane0_thresholds (lane0_thresholds),
        .lane1_thresholds (lane1_thresholds)
    );

    // ------------------------------------------------------------------------
    // Error diffusion, edges 11 and 13
    // ------------------------------------------------------------------------

    logic [23:0] lane0_share3;
    logic        lane0_take;
    logic        lane0_sol;
    logic        lane0_eol;
    logic        lane0_sop;
    logic [7:0]  lane0_levels;
    logic [39:0] lane0_sum;

    ed_lane #(
        .SHARE3_IN_LOOP (1'b1)
    ) u_lane0 (
        .clk           (clk),
        .rst_n         (pixel_rst_n),
        .scan_en       (scan_en),
        .fire          (thr_valid),
        .in_sol        (thr_sol),
        .in_eol        (thr_eol),
        .in_sop        (thr_sop),
        .in_value      (lane0_value),
        .in_inflight   (24'd0),
        .in_thresholds (lane0_thresholds),
        .in_addend     (thr_ink),
        .levels        (levels),
        .fire_levels   (),
        .loop_valid    (),
        .loop_share3   (lane0_share3),
        .out_valid     (),
        .out_take      (lane0_take),
        .out_sol       (lane0_sol),
        .out_eol       (lane0_eol),
        .out_sop       (lane0_sop),
        .out_levels    (lane0_levels),
        .out_sum       (lane0_sum),
        .busy          ()
    );

    logic [7:0]  lane1_levels;
    logic [23:0] lane1_share3;
    logic        lane1_take;
    logic        lane1_sol;
    logic        lane1_eol;
    logic [39:0] lane1_sum;
    logic        lane1_busy;

    ed_lane #(
        .SHARE3_IN_LOOP (1'b0)
    ) u_lane1 (
        .clk           (clk),
        .rst_n         (pixel_rst_n),
        .scan_en       (scan_en),
        .fire          (lane0_take),
        .in_sol        (lane0_sol),
        .in_eol        (lane0_eol),
        .in_sop        (lane0_sop),
        .in_value      (lane0_sum),
        .in_inflight   (lane0_share3),
        .in_thresholds (lane1_thresholds),
        .in_addend     (32'd0),
        .levels        (levels),
        .fire_levels   (lane1_levels),
        .loop_valid    (),
        .loop_share3   (lane1_share3),
        .out_valid     (),
        .out_take      (lane1_take),
        .out_sol       (lane1_sol),
        .out_eol       (lane1_eol),
        .out_sop       (),
        .out_levels    (),
        .out_sum       (lane1_sum),
        .busy          (lane1_busy)
    );

    // ------------------------------------------------------------------------
    // Error buffer
    // ------------------------------------------------------------------------

    logic        ebuf_access;
    logic        ebuf_write;
    logic [9:0]  ebuf_word;
    logic [63:0] ebuf_write_data;
    logic [63:0] ebuf_read_data;
    logic        ebuf_idle;

    error_buffer u_error_buffer (
        .clk             (clk),
        .rst_n           (memory_rst_n),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .ink_valid       (ink_valid),
        .ink_sol         (ink_sol),
        .ink_eol         (ink_eol),
        .ink_sop         (ink_sop),
        .carried_error   (carried_error),
        .sum_take        (lane1_take),
        .sum_sol         (lane1_sol),
        .sum_eol         (lane1_eol),
        .sum_partial     (lane1_sum),
        .sum_share3      (lane1_share3),
        .lane_busy       (lane1_busy),
        .macro_owned     (macro_owned),
        .ebuf_access     (ebuf_access),
        .ebuf_write      (ebuf_write),
        .ebuf_word       (ebuf_word),
        .ebuf_write_data (ebuf_write_data),
        .ebuf_read_data  (ebuf_read_data),
        .ebuf_idle       (ebuf_idle)
    );

    // ------------------------------------------------------------------------
    // Egress, edge 14
    // ------------------------------------------------------------------------

    egress u_egress (
        .clk          (clk),
        .rst_n        (pixel_rst_n),
        .scan_en      (scan_en),
        .word_valid   (lane0_take),
        .lane0_levels (lane0_levels),
        .lane1_levels (lane1_levels),
        .word_sol     (lane0_sol),
        .word_eol     (lane0_eol),
        .word_sop     (lane0_sop),
        .dot_ready    (dot_ready),
        .dot_data     (dot_data),
        .dot_valid    (dot_valid),
        .dot_sol      (dot_sol),
        .dot_eol      (dot_eol),
        .dot_sop      (dot_sop),
        .departed     (departed)
    );

    // ------------------------------------------------------------------------
    // Idle flag
    // ------------------------------------------------------------------------

    logic pipe_idle;

    assign pipe_idle = !line_open && ingress_empty && ebuf_idle && in_flight_now == 5'd0;

    // ------------------------------------------------------------------------
    // Register ring and crossing
    // ------------------------------------------------------------------------

    logic        ring_request_push;
    logic        ring_request_read;
    logic [15:0] ring_request_address;
    logic [7:0]  ring_request_data;
    logic        ring_request_full;
    logic        ring_pixel_reset;
    logic        ring_pixel_idle;
    logic        ring_response_valid;
    logic        ring_response_read;
    logic        ring_response_busy;
    logic [7:0]  ring_response_data;
    logic        ring_crossing_clear;

    ring_node #(
        .MATRIX_SIZE (MATRIX_SIZE)
    ) u_ring_node (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_domain_rst_n),
        .ring_in_data     (ring_in_data),
        .ring_in_valid    (ring_in_valid),
        .ring_out_data    (ring_out_data),
        .ring_out_valid   (ring_out_valid),
        .request_push     (ring_request_push),
        .request_read     (ring_request_read),
        .request_address  (ring_request_address),
        .request_data     (ring_request_data),
        .request_full     (ring_request_full),
        .pixel_reset      (ring_pixel_reset),
        .pixel_idle       (ring_pixel_idle),
        .crossing_clear   (ring_crossing_clear),
        .response_valid   (ring_response_valid),
        .response_read    (ring_response_read),
        .response_busy    (ring_response_busy),
        .response_data    (ring_response_data)
    );

    logic        request_flush;
    logic        request_valid;
    logic        request_read;
    logic [15:0] request_address;
    logic [7:0]  request_data;
    logic        request_take;
    logic        response_push;
    logic        response_read;
    logic        response_busy;
    logic [7:0]  response_data;
    logic        response_full;

    ring_bridge u_ring_bridge (
        .clk                   (clk),
        .rst_n                 (pixel_rst_n),
        .scan_en               (scan_en),
        .pipe_idle             (pipe_idle),
        .pixel_flush           (request_flush),
        .pixel_request_valid   (request_valid),
        .pixel_request_read    (request_read),
        .pixel_request_address (request_address),
        .pixel_request_data    (request_data),
        .pixel_request_take    (request_take),
        .pixel_response_push   (response_push),
        .pixel_response_read   (response_read),
        .pixel_response_busy   (response_busy),
        .pixel_response_data   (response_data),
        .pixel_response_full   (response_full),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_domain_rst_n),
        .ring_pixel_reset      (ring_pixel_reset),
        .ring_pixel_idle       (ring_pixel_idle),
        .ring_crossing_clear   (ring_crossing_clear),
        .ring_request_push     (ring_request_push),
        .ring_request_read     (ring_request_read),
        .ring_request_address  (ring_request_address),
        .ring_request_data     (ring_request_data),
        .ring_request_full     (ring_request_full),
        .ring_response_valid   (ring_response_valid),
        .ring_response_read    (ring_response_read),
        .ring_response_busy    (ring_response_busy),
        .ring_response_data    (ring_response_data)
    );

    config_regs #(
        .MATRIX_SIZE (MATRIX_SIZE)
    ) u_config_regs (
        .clk                (clk),
        .rst_n              (pixel_rst_n),
        .memory_rst_n       (memory_rst_n),
        .scan_en            (scan_en),
        .request_valid      (request_valid),
        .request_read       (request_read),
        .request_address    (request_address),
        .request_data       (request_data),
        .request_take       (request_take),
        .request_flush      (request_flush),
        .response_push      (response_push),
        .response_read      (response_read),
        .response_busy      (response_busy),
        .response_data      (response_data),
        .response_full      (response_full),
        .marker_error       (marker_error),
        .pipe_idle          (pipe_idle),
        .macro_claim        (macro_claim),
        .macro_owned        (macro_owned),
        .lattice_access     (lattice_access),
        .lattice_write      (lattice_write),
        .lattice_node       (lattice_node),
        .lattice_write_data (lattice_write_data),
        .lattice_read_data  (lattice_read_data),
        .ebuf_access        (ebuf_access),
        .ebuf_write         (ebuf_write),
        .ebuf_word          (ebuf_word),
        .ebuf_write_data    (ebuf_write_data),
        .ebuf_read_data     (ebuf_read_data),
        .input_knots        (input_knots),
        .output_knots       (output_knots),
        .thresholds         (thresholds),
        .levels             (levels),
        .gains              (gains),
        .offsets            (offsets),
        .col_phase          (col_phase),
        .row_phase          (row_phase)
    );

endmodule
