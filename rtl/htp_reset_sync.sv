// ----------------------------------------------------------------------------
// htp_reset_sync.sv : reset synchronizer with scan bypass
// ----------------------------------------------------------------------------

module htp_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out,
    output logic memory_rst_n_out
);

    logic capture;
    logic stable;

    // asserted at once, released after two edges
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            capture <= 1'b0;
            stable  <= 1'b0;
        end else begin
            capture <= 1'b1;
            stable  <= capture;
        end
    end

    // The registers that reach macro pins take a copy that also asserts at
    // an edge, so an assertion between edges never moves a pin inside the
    // macro's setup window. Two stages, since stable falls at any time.
    logic memory_capture;
    logic memory_stable;

    always_ff @(posedge clk) begin
        memory_capture <= stable;
        memory_stable  <= memory_capture;
    end

    // In scan mode the port drives the resets directly, so the tester controls them.
    assign rst_n_out        = scan_mode ? rst_n_in : stable;
    assign memory_rst_n_out = scan_mode ? rst_n_in : memory_stable;

endmodule
