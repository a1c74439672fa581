// ----------------------------------------------------------------------------
// macro_pins_tb.sv : SRAM pins against clk edges under rst_n
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module macro_pins_tb;

    localparam real CLK_PERIOD   = 9.708;
    localparam int  LINE_LENGTH  = 32;
    localparam int  PAGE_LINES   = 4;
    localparam int  PAGE_PIXELS  = LINE_LENGTH * PAGE_LINES;
    localparam int  RESET_PIXEL  = 2 * LINE_LENGTH + 12;
    localparam int  RESET_CYCLES = 4;
    localparam int  RING_TIMEOUT = 400;
    localparam int  CLK_TIMEOUT  = 2000;
    localparam int  REPORT_LIMIT = 2;

    localparam logic [7:0]  WRITE_BROADCAST   = 8'h7F;
    localparam logic [15:0] LATTICE_BASE      = 16'h4000;
    localparam logic [15:0] ERROR_BUFFER_WORD = 16'h8000 + 16'd8 * 16'd100;

    typedef logic [7:0] octet_t;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk           = 1'b0;
    logic        ring_clk      = 1'b0;
    logic        rst_n         = 1'b1;
    logic        ring_rst_n    = 1'b1;
    logic [23:0] rgb_data      = '0;
    logic        rgb_valid     = 1'b0;
    logic        rgb_sol       = 1'b0;
    logic        rgb_eol       = 1'b0;
    logic        rgb_sop       = 1'b0;
    logic        dot_ready     = 1'b1;
    logic [7:0]  ring_in_data  = '0;
    logic        ring_in_valid = 1'b0;
    logic        scan_en       = 1'b0;
    logic        scan_mode     = 1'b0;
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
    // Clocks
    // ------------------------------------------------------------------------

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #3.7;
        forever #10.0 ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Pin monitors
    // ------------------------------------------------------------------------

    // The edge time is taken in the active region of the edge, before any
    // flop behind a pin updates, so a change caused by the edge matches it.
    realtime edge_time     = 0.0;
    bit      monitor_on    = 1'b0;
    int      violations    = 0;
    int      case_reported = 0;
    int      pin_changes [4];
    string   violation_text [$];

    always @(posedge clk)
        edge_time = $realtime;

    function automatic void pin_changed(input string label, input int pin);
        string   pin_names [4];
        realtime phase;
        pin_names = '{"A_MEN", "A_WEN", "A_ADDR", "A_DIN"};
        if (!monitor_on || $realtime == edge_time)
            return;
        phase = $realtime - edge_time;
        violations++;
        pin_changes[pin]++;
        case_reported++;
        if (case_reported <= REPORT_LIMIT)
            violation_text.push_back($sformatf("%s.%s at %0.3f ns, %0.3f ns after the clk edge",
                                               label, pin_names[pin], $realtime, phase));
    endfunction

    function automatic void case_start();
        case_reported = 0;
        pin_changes   = '{0, 0, 0, 0};
    endfunction

    function automatic string changes_text();
        return $sformatf("%0d pin changes between clk edges (A_MEN %0d, A_WEN %0d, A_ADDR %0d, A_DIN %0d)",
                         pin_changes[0] + pin_changes[1] + pin_changes[2] + pin_changes[3],
                         pin_changes[0], pin_changes[1], pin_changes[2], pin_changes[3]);
    endfunction

    `define WATCH_MACRO(path, label) \
        always @(path.A_MEN)  pin_changed(label, 0); \
        always @(path.A_WEN)  pin_changed(label, 1); \
        always @(path.A_ADDR) pin_changed(label, 2); \
        always @(path.A_DIN)  pin_changed(label, 3);

    `WATCH_MACRO(dut.u_lattice_banks.lattice_b0_lo.macro, "lattice_b0_lo")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b1_lo.macro, "lattice_b1_lo")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b2_lo.macro, "lattice_b2_lo")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b3_lo.macro, "lattice_b3_lo")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b0_hi.macro, "lattice_b0_hi")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b1_hi.macro, "lattice_b1_hi")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b2_hi.macro, "lattice_b2_hi")
    `WATCH_MACRO(dut.u_lattice_banks.lattice_b3_hi.macro, "lattice_b3_hi")
    `WATCH_MACRO(dut.u_error_buffer.error_buffer.macro, "error_buffer")

    `undef WATCH_MACRO

    // macro states at the reset instant
    logic [7:0] lattice_enable;
    logic [7:0] lattice_write;
    logic       buffer_enable;
    logic       buffer_write;

    assign lattice_enable = {dut.u_lattice_banks.lattice_b3_hi.macro.A_MEN, dut.u_lattice_banks.lattice_b2_hi.macro.A_MEN,
                             dut.u_lattice_banks.lattice_b1_hi.macro.A_MEN, dut.u_lattice_banks.lattice_b0_hi.macro.A_MEN,
                             dut.u_lattice_banks.lattice_b3_lo.macro.A_MEN, dut.u_lattice_banks.lattice_b2_lo.macro.A_MEN,
                             dut.u_lattice_banks.lattice_b1_lo.macro.A_MEN, dut.u_lattice_banks.lattice_b0_lo.macro.A_MEN};
    assign lattice_write  = {dut.u_lattice_banks.lattice_b3_hi.macro.A_WEN, dut.u_lattice_banks.lattice_b2_hi.macro.A_WEN,
                             dut.u_lattice_banks.lattice_b1_hi.macro.A_WEN, dut.u_lattice_banks.lattice_b0_hi.macro.A_WEN,
                             dut.u_lattice_banks.lattice_b3_lo.macro.A_WEN, dut.u_lattice_banks.lattice_b2_lo.macro.A_WEN,
                             dut.u_lattice_banks.lattice_b1_lo.macro.A_WEN, dut.u_lattice_banks.lattice_b0_lo.macro.A_WEN};
    assign buffer_enable  = dut.u_error_buffer.error_buffer.macro.A_MEN;
    assign buffer_write   = dut.u_error_buffer.error_buffer.macro.A_WEN;

    function automatic bit macro_writing(input bit buffer);
        if (buffer)
            return buffer_enable === 1'b1 && buffer_write === 1'b1;
        return (lattice_enable & lattice_write) != 8'd0;
    endfunction

    // error buffer accesses, sampled just after each edge
    int buffer_reads  = 0;
    int buffer_writes = 0;

    always @(posedge clk) begin
        #0.01;
        if (buffer_enable === 1'b1 && buffer_write === 1'b0)
            buffer_reads++;
        if (buffer_enable === 1'b1 && buffer_write === 1'b1)
            buffer_writes++;
    end

    function automatic int lattice_reads();
        int count;
        count = 0;
        for (int m = 0; m < 8; m++)
            if (lattice_enable[m] === 1'b1 && lattice_write[m] === 1'b0)
                count++;
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Ring host
    // ------------------------------------------------------------------------

    int     packets_back = 0;
    octet_t status_back  = 8'h00;
    int     byte_count   = 0;
    octet_t last_byte    = 8'h00;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            byte_count++;
            last_byte = ring_out_data;
        end else if (byte_count != 0) begin
            status_back = last_byte;
            byte_count  = 0;
            packets_back++;
        end
    end

    // Sends a broadcast WRITE of the first length bytes of payload and
    // waits for it to come back round.
    octet_t payload [16];

    task automatic ring_write(input logic [15:0] address, input int length, output octet_t status, output bit returned);
        octet_t packet [22];
        int     expected;
        int     waited;

        packet[0] = WRITE_BROADCAST;
        packet[1] = address[15:8];
        packet[2] = address[7:0];
        packet[3] = octet_t'(length - 1);
        for (int i = 0; i < length; i++)
            packet[4 + i] = payload[i];
        packet[4 + length] = 8'h00;

        expected = packets_back + 1;
        for (int i = 0; i < length + 5; i++) begin
            @(posedge ring_clk);
            ring_in_valid <= 1'b1;
            ring_in_data  <= packet[i];
        end
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        ring_in_data  <= 8'h00;

        waited = 0;
        while (packets_back < expected && waited < RING_TIMEOUT) begin
            @(posedge ring_clk);
            waited++;
        end
        returned = packets_back >= expected;
        status   = status_back;
    endtask

    // nodes (i, j, k) with i, j and k below 4, the only ones the pixels reach
    function automatic void lattice_row(input int i, input int j);
        for (int k = 0; k < 4; k++) begin
            payload[4 * k]     = octet_t'(60 + 8 * i + 3 * j);
            payload[4 * k + 1] = octet_t'(40 + 10 * j + k);
            payload[4 * k + 2] = octet_t'(20 + 12 * k + i);
            payload[4 * k + 3] = octet_t'(5 * (i + j + k));
        end
    endfunction

    function automatic logic [15:0] row_address(input int i, input int j);
        return LATTICE_BASE + 16'(4 * (256 * i + 16 * j));
    endfunction

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    // Channels stay below 41, so no coordinate passes 38 and every vertex
    // lies on a node that the lattice load wrote.
    bit          page_on     = 1'b0;
    int          pixel_index = 0;
    logic [23:0] page_data [PAGE_PIXELS];
    int unsigned seed        = 32'h1F2E_3D4C;

    function automatic int unsigned random_next();
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        return seed;
    endfunction

    function automatic void new_page();
        for (int p = 0; p < PAGE_PIXELS; p++) begin
            int unsigned draw;
            draw = random_next();
            page_data[p] = {8'(draw % 41), 8'((draw >> 8) % 41), 8'((draw >> 16) % 41)};
        end
        pixel_index = 0;
    endfunction

    always @(posedge clk) begin
        if (rgb_valid && rgb_ready)
            pixel_index++;
        if (page_on && rst_n && pixel_index < PAGE_PIXELS) begin
            rgb_valid <= 1'b1;
            rgb_data  <= page_data[pixel_index];
            rgb_sol   <= pixel_index % LINE_LENGTH == 0;
            rgb_eol   <= pixel_index % LINE_LENGTH == LINE_LENGTH - 1;
            rgb_sop   <= pixel_index == 0;
        end else begin
            rgb_valid <= 1'b0;
            rgb_sol   <= 1'b0;
            rgb_eol   <= 1'b0;
            rgb_sop   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int failures = 0;

    function automatic void check(input bit passed, input string text);
        if (passed) begin
            $display("CHECK pass: %s", text);
        end else begin
            $display("CHECK FAIL: %s", text);
            failures++;
        end
    endfunction

    function automatic string offset_text(input realtime offset);
        if (offset < 1.0)
            return $sformatf("rst_n %0.1f ns after an edge", offset);
        if (offset > CLK_PERIOD - 1.0)
            return $sformatf("rst_n %0.1f ns before an edge", CLK_PERIOD - offset);
        return "rst_n mid-cycle";
    endfunction

    // ------------------------------------------------------------------------
    // Resets between edges
    // ------------------------------------------------------------------------

    // Waits for a write access cycle of the lattice or the error buffer,
    // skips the first skip of them, and asserts rst_n at the offset from
    // the edge that opened the next one. rst_n is held low for a few cycles
    // and released at a falling edge.
    task automatic reset_in_write(input bit buffer, input int skip, input realtime offset,
                                  output bit hit, output int reads);
        int seen;
        bit asserted;
        hit      = 1'b0;
        reads    = 0;
        seen     = 0;
        asserted = 1'b0;

        for (int c = 0; c < CLK_TIMEOUT && !asserted; c++) begin
            realtime opened;
            @(posedge clk);
            opened = $realtime;
            #0.01;
            if (macro_writing(buffer)) begin
                if (seen == skip) begin
                    #(opened + offset - $realtime);
                    hit      = macro_writing(buffer);
                    reads    = lattice_reads();
                    rst_n    = 1'b0;
                    asserted = 1'b1;
                end
                seen++;
            end
        end

        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // The ring node answers RESET until it sees the release.
    task automatic settle();
        repeat (20) @(posedge ring_clk);
    endtask

    // second word of a four-word lattice row
    task automatic lattice_case(input realtime offset);
        octet_t status;
        bit     returned;
        bit     hit;
        int     reads;

        case_start();
        lattice_row(1, 2);
        fork
            ring_write(row_address(1, 2), 16, status, returned);
            reset_in_write(1'b0, 1, offset, hit, reads);
        join
        settle();
        check(returned && hit, $sformatf("lattice load, %s: lattice write in its access cycle %0d, packet returned %0d",
                                         offset_text(offset), hit, returned));
        check(case_reported == 0, $sformatf("lattice load, %s: %s", offset_text(offset), changes_text()));
    endtask

    task automatic buffer_case(input realtime offset);
        octet_t status;
        bit     returned;
        bit     hit;
        int     reads;

        case_start();
        for (int b = 0; b < 8; b++)
            payload[b] = octet_t'(8'h11 * (b + 1));
        fork
            ring_write(ERROR_BUFFER_WORD, 8, status, returned);
            reset_in_write(1'b1, 0, offset, hit, reads);
        join
        settle();
        check(returned && hit, $sformatf("error buffer write, %s: write in its access cycle %0d, packet returned %0d",
                                         offset_text(offset), hit, returned));
        check(case_reported == 0, $sformatf("error buffer write, %s: %s", offset_text(offset), changes_text()));
    endtask

    // The assertion falls in line 2 of a page, whose read-ahead fetches the
    // sums of line 1 while its write-behind stores its own.
    task automatic pixel_case(input realtime offset);
        bit hit;
        int reads;
        int waited;
        int line_reads;
        int line_writes;

        case_start();
        new_page();
        page_on = 1'b1;
        waited  = 0;
        while (pixel_index < 2 * LINE_LENGTH && waited < CLK_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        line_reads  = buffer_reads;
        line_writes = buffer_writes;
        while (pixel_index < RESET_PIXEL && waited < CLK_TIMEOUT) begin
            @(posedge clk);
            waited++;
        end
        reset_in_write(1'b1, 0, offset, hit, reads);
        line_reads  = buffer_reads - line_reads;
        line_writes = buffer_writes - line_writes;
        page_on     = 1'b0;
        settle();
        check(hit && reads == 4 && pixel_index >= RESET_PIXEL && line_reads != 0 && line_writes != 0,
              $sformatf("pixel traffic, %s: pixel %0d of the page accepted, error buffer write in its access cycle %0d, %0d lattice reads, %0d reads and %0d writes of the error buffer in line 2",
                        offset_text(offset), pixel_index, hit, reads, line_reads, line_writes));
        check(case_reported == 0, $sformatf("pixel traffic, %s: %s", offset_text(offset), changes_text()));
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    realtime offsets [3];

    initial begin
        octet_t status;
        bit     returned;
        int     rows_clean;

        offsets = '{0.2, CLK_PERIOD / 2.0, CLK_PERIOD - 0.2};

        // resets
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        settle();
        monitor_on = 1'b1;

        // lattice load and one page without reset
        case_start();
        rows_clean = 0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                lattice_row(i, j);
                ring_write(row_address(i, j), 16, status, returned);
                rows_clean += returned && status == 8'h00;
            end
        end
        check(rows_clean == 16, $sformatf("lattice load without reset: %0d of 16 packets returned with STATUS 00", rows_clean));

        new_page();
        page_on = 1'b1;
        repeat (PAGE_PIXELS + 60) @(posedge clk);
        page_on = 1'b0;
        check(pixel_index == PAGE_PIXELS, $sformatf("page without reset: %0d of %0d pixels accepted", pixel_index, PAGE_PIXELS));
        check(case_reported == 0, $sformatf("lattice load and page without reset: %s", changes_text()));

        // resets in macro writes and in pixel traffic
        foreach (offsets[n])
            lattice_case(offsets[n]);
        foreach (offsets[n])
            buffer_case(offsets[n]);
        foreach (offsets[n])
            pixel_case(offsets[n]);

        if (failures == 0 && violations == 0) begin
            $display("MACRO_PINS PASS");
        end else begin
            $display("MACRO_PINS FAIL: %0d failed checks, %0d pin changes between clk edges, the first of each case:",
                     failures, violations);
            foreach (violation_text[i])
                $display("  %s", violation_text[i]);
        end
        $finish;
    end

    initial begin
        #2.0e5;
        $display("MACRO_PINS FAIL: the sequence did not finish in time");
        $finish;
    end

endmodule
