// ----------------------------------------------------------------------------
// tone_curve.sv : 33-knot curve, two stages
// ----------------------------------------------------------------------------

module tone_curve (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         output_rst_n,
    input  logic         scan_en,

    input  logic [263:0] knots,

    input  logic         in_valid,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_sop,
    input  logic [7:0]   in_value,

    output logic         out_valid,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_sop,
    output logic [7:0]   out_value
);

    // ------------------------------------------------------------------------
    // Valid and markers
    // ------------------------------------------------------------------------

    logic segment_valid;
    logic segment_sol;
    logic segment_eol;
    logic segment_sop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            segment_valid <= 1'b0;
            segment_sol   <= 1'b0;
            segment_eol   <= 1'b0;
            segment_sop   <= 1'b0;
        end else begin
            segment_valid <= in_valid;
            segment_sol   <= in_sol;
            segment_eol   <= in_eol;
            segment_sop   <= in_sop;
        end
    end

    // The outputs reach macro pins, the input curves' through the lattice
    // addresses and the cyan curve's through the error buffer's read-ahead,
    // so they take the copy of the reset that asserts at an edge.
    always_ff @(posedge clk or negedge output_rst_n) begin
        if (!output_rst_n) begin
            out_valid <= 1'b0;
            out_sol   <= 1'b0;
            out_eol   <= 1'b0;
            out_sop   <= 1'b0;
        end else begin
            out_valid <= segment_valid;
            out_sol   <= segment_sol;
            out_eol   <= segment_eol;
            out_sop   <= segment_sop;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 1 : segment, fraction and knot pair
    // ------------------------------------------------------------------------

    // The pair K[s], K[s+1] always holds one even and one odd knot, so two
    // 17-way multiplexers and a swap replace two 33-way multiplexers. The
    // odd set ends with K[32], which stands in for K[33].
    logic [7:0] even_knots [17];
    logic [7:0] odd_knots  [17];

    for (genvar m = 0; m < 17; m++) begin : knot_sets
        assign even_knots[m] = knots[(2 * m) * 8 +: 8];
        if (m < 16) begin : odd_inner
            assign odd_knots[m] = knots[(2 * m + 1) * 8 +: 8];
        end else begin : odd_last
            assign odd_knots[m] = knots[32 * 8 +: 8];
        end
    end

    logic [8:0] position;
    logic [4:0] even_index;
    logic [4:0] odd_index;
    logic [7:0] even_knot;
    logic [7:0] odd_knot;
    logic       segment_odd;

    assign position       = {1'b0, in_value} + {8'd0, in_value[7]};
    assign even_index     = 5'((position + 9'd8) >> 4);
    assign odd_index      = position[8:4];
    assign even_knot      = even_knots[even_index];
    assign odd_knot       = odd_knots[odd_index];
    assign segment_odd    = position[3];

    logic       segment_clk;
    logic [7:0] knot_low;
    logic [7:0] knot_high;
    logic [2:0] fraction;

    htp_clock_gate segment_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk or negedge rst_n) begin
        if (!rst_n) begin
            knot_low  <= '0;
            knot_high <= '0;
            fraction  <= '0;
        end else begin
            knot_low  <= segment_odd ? odd_knot : even_knot;
            knot_high <= segment_odd ? even_knot : odd_knot;
            fraction  <= position[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2 : interpolation in eighths
    // ------------------------------------------------------------------------

    // y = (8 K[s] + (K[s+1] - K[s]) f + 4) >> 3 lies within 0 to 255, so the
    // sum is formed modulo 2048 and its bits [10:3] are exact.
    logic signed [8:0]  step;
    logic signed [10:0] step_weighted;
    logic        [10:0] interpolated;
    logic               value_clk;

    assign step          = $signed({1'b0, knot_high}) - $signed({1'b0, knot_low});
    assign step_weighted = step * $signed({1'b0, fraction});
    assign interpolated  = {knot_low, 3'b100} + step_weighted;

    htp_clock_gate value_gate (
        .clk         (clk),
        .enable      (segment_valid),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk or negedge output_rst_n) begin
        if (!output_rst_n) begin
            out_value <= '0;
        end else begin
            out_value <= interpolated[10:3];
        end
    end

endmodule
