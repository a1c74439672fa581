// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS       = 8;
    localparam int  CLK_CHAINS   = 7;
    localparam int  MAX_LENGTH   = 4096;
    localparam int  EXTRA_CYCLES = 32;
    localparam real PERIOD       = 40.0;

    logic        clk           = 1'b0;
    logic        ring_clk      = 1'b0;
    logic        rst_n         = 1'b1;
    logic        ring_rst_n    = 1'b1;
    logic [23:0] rgb_data      = '0;
    logic        rgb_valid     = 1'b0;
    logic        rgb_sol       = 1'b0;
    logic        rgb_eol       = 1'b0;
    logic        rgb_sop       = 1'b0;
    logic        dot_ready     = 1'b0;
    logic [7:0]  ring_in_data  = '0;
    logic        ring_in_valid = 1'b0;
    logic        scan_en       = 1'b1;
    logic        scan_mode     = 1'b1;
    logic [7:0]  scan_in       = '0;

    logic        rgb_ready;
    logic [15:0] dot_data;
    logic        dot_valid;
    logic        dot_sol;
    logic        dot_eol;
    logic        dot_sop;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic [7:0]  scan_out;

    htp dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rgb_data       (rgb_data),
        .rgb_valid      (rgb_valid),
        .rgb_ready      (rgb_ready),
        .rgb_sol        (rgb_sol),
        .rgb_eol        (rgb_eol),
        .rgb_sop        (rgb_sop),
        .dot_data       (dot_data),
        .dot_valid      (dot_valid),
        .dot_ready      (dot_ready),
        .dot_sol        (dot_sol),
        .dot_eol        (dot_eol),
        .dot_sop        (dot_sop),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Chain lengths
    // ------------------------------------------------------------------------

    int    lengths [CHAINS];
    int    cycles;
    string length_text;

    initial begin
        int fields;

        if (!$value$plusargs("lengths=%s", length_text)) begin
            $display("SCAN_SHIFT FAIL: no chain lengths given (+lengths=L0,L1,...,L7)");
            $finish;
        end
        fields = $sscanf(length_text, "%d,%d,%d,%d,%d,%d,%d,%d", lengths[0], lengths[1],
                         lengths[2], lengths[3], lengths[4], lengths[5], lengths[6], lengths[7]);
        if (fields != CHAINS) begin
            $display("SCAN_SHIFT FAIL: %0d chain lengths in '%s', %0d expected", fields,
                     length_text, CHAINS);
            $finish;
        end

        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
                $display("SCAN_SHIFT FAIL: chain %0d length %0d lies outside 1 to %0d", chain,
                         lengths[chain], MAX_LENGTH);
                $finish;
            end
            cycles = (2 * lengths[chain] > cycles) ? 2 * lengths[chain] : cycles;
        end
        cycles += EXTRA_CYCLES;
    end

    // ------------------------------------------------------------------------
    // Pattern and checks
    // ------------------------------------------------------------------------

    // One 32-bit Galois LFSR per chain, each from its own seed
    logic [31:0] lfsr       [CHAINS];
    bit          history    [CHAINS][2 * MAX_LENGTH + EXTRA_CYCLES + 1];
    int          shifted    [CHAINS];
    int          checked    [CHAINS];
    int          misses     [CHAINS];
    int          first_miss [CHAINS];

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain]       = 32'hACE1_2468 ^ (32'h9E37_79B9 * (chain + 1));
            shifted[chain]    = 0;
            checked[chain]    = 0;
            misses[chain]     = 0;
            first_miss[chain] = -1;
            history[chain][0] = lfsr[chain][0];
            scan_in[chain]    = lfsr[chain][0];
        end
    end

    function automatic logic next_bit(int chain);
        lfsr[chain] = (lfsr[chain] >> 1) ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
        return lfsr[chain][0];
    endfunction

    // Called once after each rising edge of the chain's clock. After edge n
    // (counted from 1) the last register holds the bit that entered at edge
    // n - length + 1, which is history[n - length].
    task automatic advance(int chain);
        shifted[chain]++;
        if (shifted[chain] >= lengths[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== history[chain][shifted[chain] - lengths[chain]]) begin
                misses[chain]++;
                if (first_miss[chain] < 0)
                    first_miss[chain] = shifted[chain];
            end
        end
        history[chain][shifted[chain]] = next_bit(chain);
        scan_in[chain] = history[chain][shifted[chain]];
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks shift at 40 ns. ring_clk runs 10 ns behind clk, because the
    // two are asynchronous in every mode.
    initial begin
        #1.0;
        repeat (cycles) begin
            #(PERIOD / 2) clk = 1'b1;
            #(PERIOD / 2) clk = 1'b0;
            for (int chain = 0; chain < CLK_CHAINS; chain++)
                advance(chain);
        end
    end

    initial begin
        #11.0;
        repeat (cycles) begin
            #(PERIOD / 2) ring_clk = 1'b1;
            #(PERIOD / 2) ring_clk = 1'b0;
            advance(CLK_CHAINS);
        end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    initial begin
        int failures;

        #1.0;
        #(PERIOD * cycles + 20.0);

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (misses[chain] == 0 && checked[chain] >= lengths[chain]) begin
                $display("SCAN_SHIFT PASS chain %0d: %0d registers, %0d bits checked", chain,
                         lengths[chain], checked[chain]);
            end else if (misses[chain] == 0) begin
                failures++;
                $display("SCAN_SHIFT FAIL chain %0d: only %0d bits checked", chain,
                         checked[chain]);
            end else begin
                failures++;
                $display("SCAN_SHIFT FAIL chain %0d: %0d of %0d bits wrong, first after shift %0d",
                         chain, misses[chain], checked[chain], first_miss[chain]);
            end
        end

        if (failures == 0)
            $display("SCAN_SHIFT PASS: %0d chains", CHAINS);
        else
            $display("SCAN_SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
