// ----------------------------------------------------------------------------
// lattice_banks.sv : lattice macros, ring access and capture
// ----------------------------------------------------------------------------

module lattice_banks (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,

    input  logic         pixel_read,
    input  logic [39:0]  pixel_address,

    input  logic         in_valid,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_sop,
    input  logic [3:0]   in_high,
    input  logic [14:0]  in_fractions,
    input  logic [1:0]   in_rotation,

    input  logic         lattice_access,
    input  logic         lattice_write,
    input  logic [11:0]  lattice_node,
    input  logic [31:0]  lattice_write_data,
    output logic [31:0]  lattice_read_data,

    output logic         out_valid,
    output logic         out_sol,
    output logic         out_eol,
    output logic         out_sop,
    output logic [127:0] out_words,
    output logic [14:0]  out_fractions,
    output logic [63:0]  out_rotation
);

    // ------------------------------------------------------------------------
    // Ring node to bank
    // ------------------------------------------------------------------------

    logic       ring_access;
    logic [1:0] ring_bank;
    logic       ring_high;
    logic [8:0] ring_address;
    logic       macro_write;

    assign ring_access  = lattice_access;
    assign ring_bank    = lattice_node[9:8] + lattice_node[5:4] + lattice_node[1:0];
    assign ring_high    = lattice_node[11];
    assign ring_address = {lattice_node[10:8], lattice_node[7:4], lattice_node[3:2]};
    assign macro_write  = ring_access & lattice_write;

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    // Only the macro holding a bank's vertex is enabled. The ring takes the
    // pins only in its access cycle, because macro_claim rises before the
    // idle check and pixels still in flight must keep their reads.
    logic [8:0] macro_address [4];
    logic [3:0] enable_low;
    logic [3:0] enable_high;

    for (genvar b = 0; b < 4; b++) begin : pins
        logic pixel_high;
        logic ring_here;

        assign pixel_high       = pixel_address[b * 10 + 9];
        assign ring_here        = ring_bank == 2'(b);
        assign macro_address[b] = ring_access ? ring_address : pixel_address[b * 10 +: 9];
        assign enable_low[b]    = ring_access ? ring_here & ~ring_high : pixel_read & ~pixel_high;
        assign enable_high[b]   = ring_access ? ring_here & ring_high : pixel_read & pixel_high;
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    logic [31:0] data_low  [4];
    logic [31:0] data_high [4];

    htp_sram_512x32 lattice_b0_lo (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_low[0]),
        .write      (macro_write),
        .address    (macro_address[0]),
        .write_data (lattice_write_data),
        .read_data  (data_low[0])
    );

    htp_sram_512x32 lattice_b1_lo (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_low[1]),
        .write      (macro_write),
        .address    (macro_address[1]),
        .write_data (lattice_write_data),
        .read_data  (data_low[1])
    );

    htp_sram_512x32 lattice_b2_lo (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_low[2]),
        .write      (macro_write),
        .address    (macro_address[2]),
        .write_data (lattice_write_data),
        .read_data  (data_low[2])
    );

    htp_sram_512x32 lattice_b3_lo (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_low[3]),
        .write      (macro_write),
        .address    (macro_address[3]),
        .write_data (lattice_write_data),
        .read_data  (data_low[3])
    );

    htp_sram_512x32 lattice_b0_hi (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_high[0]),
        .write      (macro_write),
        .address    (macro_address[0]),
        .write_data (lattice_write_data),
        .read_data  (data_high[0])
    );

    htp_sram_512x32 lattice_b1_hi (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_high[1]),
        .write      (macro_write),
        .address    (macro_address[1]),
        .write_data (lattice_write_data),
        .read_data  (data_high[1])
    );

    htp_sram_512x32 lattice_b2_hi (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_high[2]),
        .write      (macro_write),
        .address    (macro_address[2]),
        .write_data (lattice_write_data),
        .read_data  (data_high[2])
    );

    htp_sram_512x32 lattice_b3_hi (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (enable_high[3]),
        .write      (macro_write),
        .address    (macro_address[3]),
        .write_data (lattice_write_data),
        .read_data  (data_high[3])
    );

    // ------------------------------------------------------------------------
    // Lo/hi select and ring readback
    // ------------------------------------------------------------------------

    // The last ring access keeps the selects until the next pixel read. A
    // ring read lands in the capture flops at the edge after its access,
    // because the macro output has no time left to reach the sequencer. The
    // flops are free, since the pipeline is idle while the ring holds the
    // macros.
    logic       ring_owns;
    logic       ring_capture;
    logic       ring_select_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_owns        <= 1'b0;
            ring_capture     <= 1'b0;
            ring_select_high <= 1'b0;
        end else begin
            ring_capture <= ring_access & ~lattice_write;
            if (ring_access) begin
                ring_owns        <= 1'b1;
                ring_select_high <= ring_high;
            end else if (pixel_read) begin
                ring_owns        <= 1'b0;
            end
        end
    end

    // The bank of the last ring access is held one-hot, one copy for each
    // byte of lattice_read_data, so the readback select needs no buffer tree.
    // The keep attributes stop synthesis from merging the copies.
    logic [15:0] ring_bank_hot;

    for (genvar lane = 0; lane < 4; lane++) begin : ring_bank_copy
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                ring_bank_hot[lane * 4 +: 4] <= '0;
            end else if (ring_access) begin
                for (int b = 0; b < 4; b++) begin
                    ring_bank_hot[lane * 4 + b] <= ring_bank == 2'(b);
                end
            end
        end
    end

    // Only this 2:1 select may sit between a macro output and its capture
    // flop, because the macro access takes 6.45 ns at the slow corner.
    logic [31:0] bank_word [4];

    for (genvar b = 0; b < 4; b++) begin : select
        logic select_high;

        assign select_high  = ring_owns ? ring_select_high : in_high[b];
        assign bank_word[b] = select_high ? data_high[b] : data_low[b];
    end

    // ------------------------------------------------------------------------
    // Capture
    // ------------------------------------------------------------------------

    logic [31:0] captured_word [4];

    for (genvar b = 0; b < 4; b++) begin : capture
        logic        capture_clk;
        logic [31:0] word;

        htp_clock_gate capture_gate (
            .clk         (clk),
            .enable      (in_valid | ring_capture),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else begin
                word <= bank_word[b];
            end
        end

        assign captured_word[b]        = word;
        assign out_words[b * 32 +: 32] = word;
    end

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lattice_read_data[lane * 8 +: 8] = '0;
            for (int b = 0; b < 4; b++) begin
                lattice_read_data[lane * 8 +: 8] = lattice_read_data[lane * 8 +: 8]
                                                 | ({8{ring_bank_hot[lane * 4 + b]}} & captured_word[b][lane * 8 +: 8]);
            end
        end
    end

    logic side_clk;

    htp_clock_gate side_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_fractions <= '0;
        end else begin
            out_fractions <= in_fractions;
        end
    end

    // The rotation leaves as a one-hot bank select for every ink and vertex,
    // bit (4 * ink + n) * 4 + b set when vertex n sits in bank b, so no
    // select drives more than one byte of the vertex multiplexers. The keep
    // attributes stop synthesis from merging the sixteen copies.
    logic [63:0] rotation_select;

    always_comb begin
        for (int ink = 0; ink < 4; ink++) begin
            for (int n = 0; n < 4; n++) begin
                for (int b = 0; b < 4; b++) begin
                    rotation_select[(4 * ink + n) * 4 + b] = 2'(b) == in_rotation + 2'(n);
                end
            end
        end
    end

    for (genvar copy = 0; copy < 16; copy++) begin : rotation_copy
        (* keep *)
        always_ff @(posedge side_clk or negedge rst_n) begin
            if (!rst_n) begin
                out_rotation[copy * 4 +: 4] <= '0;
            end else begin
                out_rotation[copy * 4 +: 4] <= rotation_select[copy * 4 +: 4];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_sol   <= 1'b0;
            out_eol   <= 1'b0;
            out_sop   <= 1'b0;
        end else begin
            out_valid <= in_valid;
            out_sol   <= in_sol;
            out_eol   <= in_eol;
            out_sop   <= in_sop;
        end
    end

endmodule
