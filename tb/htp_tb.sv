// ----------------------------------------------------------------------------
// htp_tb.sv : HTP top-level self-checking testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module htp_tb;

    // ------------------------------------------------------------------------
    // Limits, packet codes and register map
    // ------------------------------------------------------------------------

    localparam int MAX_PIXELS      = 1 << 18;
    localparam int MAX_WRITES      = 1 << 15;
    localparam int MAX_LINE        = 2048;
    localparam int LINE_CYCLES_MAX = 2080;
    localparam int LATENCY_MAX     = 15;
    localparam int RING_TIMEOUT    = 800;
    localparam int ERROR_LIMIT     = 20;
    localparam int STALL_LENGTH    = 10;
    localparam int READY_EDGE      = 4;
    localparam int RING_READY_EDGE = 3;
    localparam real RING_PERIOD_NS = 20.0;
    localparam real WATCHDOG_NS    = 40.0e6;

    localparam logic [1:0] PACKET_ENUM     = 2'd0;
    localparam logic [1:0] PACKET_WRITE    = 2'd1;
    localparam logic [1:0] PACKET_READ     = 2'd2;
    localparam logic [1:0] PACKET_RESPONSE = 2'd3;

    localparam logic [5:0] BROADCAST  = 6'd63;
    localparam logic [5:0] UNASSIGNED = 6'd62;
    localparam logic [5:0] OTHER_NODE = 6'd9;

    localparam logic [7:0] STATUS_ADDRESS = 8'h01;
    localparam logic [7:0] STATUS_BUSY    = 8'h02;
    localparam logic [7:0] STATUS_RESET   = 8'h04;
    localparam logic [7:0] STATUS_DROPPED = 8'h08;

    localparam logic [15:0] NODE_ID_ADDRESS      = 16'h0000;
    localparam logic [15:0] RING_STATUS_ADDRESS  = 16'h0001;
    localparam logic [15:0] PIXEL_STATUS_ADDRESS = 16'h0010;
    localparam logic [15:0] MATRIX_SIZE_ADDRESS  = 16'h0011;
    localparam logic [15:0] COL_PHASE_ADDRESS    = 16'h0012;
    localparam logic [15:0] ROW_PHASE_ADDRESS    = 16'h0013;
    localparam logic [15:0] INK_BASE             = 16'h0020;
    localparam logic [15:0] INPUT_CURVE_BASE     = 16'h0100;
    localparam logic [15:0] OUTPUT_CURVE_BASE    = 16'h0200;
    localparam logic [15:0] MATRIX_BASE          = 16'h0300;
    localparam logic [15:0] LATTICE_BASE         = 16'h4000;
    localparam logic [15:0] ERROR_BUFFER_BASE    = 16'h8000;

    typedef logic [7:0] octet_t;
    typedef octet_t     octets_t[$];

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk            = 1'b0;
    logic        rst_n          = 1'b1;
    logic [23:0] rgb_data       = '0;
    logic        rgb_valid      = 1'b0;
    logic        rgb_ready;
    logic        rgb_sol        = 1'b0;
    logic        rgb_eol        = 1'b0;
    logic        rgb_sop        = 1'b0;
    logic [15:0] dot_data;
    logic        dot_valid;
    logic        dot_ready      = 1'b1;
    logic        dot_sol;
    logic        dot_eol;
    logic        dot_sop;
    logic        ring_clk       = 1'b0;
    logic        ring_rst_n     = 1'b1;
    logic [7:0]  ring_in_data   = '0;
    logic        ring_in_valid  = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_valid;
    logic        scan_en        = 1'b0;
    logic        scan_mode      = 1'b0;
    logic [7:0]  scan_in        = '0;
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

    real clk_period_ns = 9.708;

    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period_ns))
            clk_period_ns = 9.708;
        forever #(clk_period_ns / 2.0) clk = ~clk;
    end

    // The ring clock starts at an odd offset so that its edges drift
    // against the pixel clock instead of repeating one phase.
    initial begin
        #3.7;
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Run control and error reporting
    // ------------------------------------------------------------------------

    string       test_name     = "workload";
    bit          verbose       = 1'b0;
    int unsigned random_state  = 32'h2545_f491;
    int          error_count   = 0;
    bit          finished      = 1'b0;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic void finish_run();
        if (!finished) begin
            finished = 1'b1;
            if (error_count == 0)
                $display("BENCH PASS");
            else
                $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        end
        $finish;
    endfunction

    function automatic void report_error(input string message);
        if (finished)
            return;
        error_count++;
        $display("ERROR %0.1f ns: %s", $realtime, message);
        if (error_count >= ERROR_LIMIT)
            finish_run();
    endfunction

    initial begin
        #(WATCHDOG_NS);
        report_error("watchdog: the run did not finish in time");
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Cycle counters and reset windows
    // ------------------------------------------------------------------------

    // At a clock edge every process sees the count of edges before it, so
    // an edge is named by that count.
    int cycle              = 0;
    real clk_rise_ns       = 0.0;
    int ring_cycle         = 0;
    int clk_release_cycle  = -100;
    int ring_release_cycle = -100;
    bit reset_checks_on    = 1'b0;

    always @(posedge clk) begin
        cycle       <= cycle + 1;
        clk_rise_ns <= $realtime;
    end

    always @(posedge ring_clk)
        ring_cycle <= ring_cycle + 1;

    // rgb_ready and dot_valid low from the assertion until rgb_ready rises
    // at the fourth edge after the release
    always @(posedge clk) begin
        if (reset_checks_on && (!rst_n || cycle < clk_release_cycle + READY_EDGE)) begin
            if (rgb_ready)
                report_error("rgb_ready high while the clk domain is in reset");
            if (dot_valid)
                report_error("dot_valid high while the clk domain is in reset");
        end
    end

    always @(negedge rst_n) begin
        #0.5;
        if (reset_checks_on && (rgb_ready || dot_valid))
            report_error("rgb_ready or dot_valid not low at once on rst_n assertion");
    end

    // ring_out_valid low during a ring reset
    always @(posedge ring_clk) begin
        if (reset_checks_on && (!ring_rst_n || ring_cycle <= ring_release_cycle + 1) && ring_out_valid)
            report_error("ring_out_valid high while the ring domain is in reset");
    end

    always @(negedge ring_rst_n) begin
        #0.5;
        if (reset_checks_on && ring_out_valid)
            report_error("ring_out_valid not low at once on ring_rst_n assertion");
    end

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0] pixel_mem      [MAX_PIXELS];
    logic [31:0] word_mem       [MAX_PIXELS];
    logic [31:0] write_mem      [MAX_WRITES];
    int          accept_cycle   [MAX_PIXELS];
    int          depart_cycle   [MAX_PIXELS];
    logic [15:0] dots_seen      [MAX_PIXELS];
    bit          line_first     [MAX_PIXELS];
    bit          bubble_ok      [MAX_PIXELS];
    int          pixel_total    = 0;
    int          word_total     = 0;
    bit          last_line_open = 1'b0;
    int          write_total    = 0;
    int          stream_faults  = 0;
    int          longest_line   = 0;

    // ------------------------------------------------------------------------
    // Pixel source
    // ------------------------------------------------------------------------

    int pixel_next        = 0;
    int pixel_stop        = 0;
    int offer_from        = 0;
    bit gaps_on           = 1'b0;
    int gap_left          = 0;
    int gap_count         = 0;
    bit throughput_check  = 1'b0;
    int stall_in_lines    = 0;
    int bubble_line       = -1;
    bit watch_first_pixel = 1'b0;
    int first_pixel_edge  = -1;
    bit watch_ready_fall  = 1'b0;
    int ready_fall_edge   = -1;
    bit ready_was_high    = 1'b0;

    // one- and two-cycle gaps in mid-line, before a line's last pixel and after it
    function automatic int choose_gap(input int accepted);
        int unsigned draw;
        draw = random_next();
        if (word_mem[accepted][17])
            return int'(draw % 3);
        if (accepted + 1 < pixel_total && word_mem[accepted + 1][17])
            return (draw % 2 == 0) ? 1 : 2;
        if (line_first[accepted])
            return int'(draw % 3);
        if (draw % 16 == 0)
            return 1 + int'((draw >> 8) % 2);
        return 0;
    endfunction

    always @(posedge clk) begin
        bit offer;

        // acceptance
        if (rgb_valid && rgb_ready) begin
            accept_cycle[pixel_next] = cycle;
            if (watch_first_pixel) begin
                first_pixel_edge  = cycle - clk_release_cycle + 1;
                watch_first_pixel = 1'b0;
            end
            pixel_next = pixel_next + 1;
            gap_left   = gaps_on ? choose_gap(pixel_next - 1) : 0;
            if (gap_left != 0)
                gap_count++;
        end

        // stalls inside a line and the odd-line bubble
        if (rgb_valid && !rgb_ready && rst_n && cycle >= clk_release_cycle + READY_EDGE) begin
            if (!line_first[pixel_next])
                stall_in_lines++;
            if (throughput_check) begin
                int line_start;
                line_start = line_first[pixel_next] ? pixel_next : pixel_next - 1;
                if (bubble_ok[pixel_next] && bubble_line != line_start)
                    bubble_line = line_start;
                else
                    report_error($sformatf("rgb_ready low with pixel %0d offered, beyond one idle cycle after an odd line", pixel_next));
            end
        end

        // request taken by the clk domain, seen as rgb_ready falling while idle
        if (watch_ready_fall) begin
            if (ready_was_high && !rgb_ready) begin
                ready_fall_edge  = cycle - 1;
                watch_ready_fall = 1'b0;
            end
            ready_was_high = rgb_ready;
        end

        // next offer
        offer = pixel_next < pixel_stop && cycle + 1 >= offer_from;
        if (offer && gap_left > 0) begin
            offer    = 1'b0;
            gap_left = gap_left - 1;
        end
        if (offer) begin
            rgb_valid <= 1'b1;
            rgb_data  <= pixel_mem[pixel_next][23:0];
            rgb_sol   <= pixel_mem[pixel_next][24];
            rgb_eol   <= pixel_mem[pixel_next][25];
            rgb_sop   <= pixel_mem[pixel_next][26];
        end else begin
            // data and markers are read only on an accepting edge
            logic [31:0] filler;
            filler     = random_next();
            rgb_valid <= 1'b0;
            rgb_data  <= filler[23:0];
            rgb_sol   <= filler[24];
            rgb_eol   <= filler[25];
            rgb_sop   <= filler[26];
        end
    end

    // ------------------------------------------------------------------------
    // Egress scoreboard
    // ------------------------------------------------------------------------

    int  word_next          = 0;
    int  word_stop          = 0;
    bit  compare_data       = 1'b1;
    bit  latency_check      = 1'b0;
    int  latency_watch_from = 32'h7FFF_FFFF;
    int  latency_watch_max  = 0;
    int  ready_mode         = 0;
    int  ready_low_from     = -1;
    int  ready_low_until    = -1;
    bit  hold_pending       = 1'b0;
    logic [18:0] hold_word  = '0;
    int  reset_count        = 0;
    int  hold_reset_count   = 0;

    always @(posedge clk) begin
        logic [18:0] observed;
        bit          next_ready;
        observed = {dot_sop, dot_eol, dot_sol, dot_data};

        // held word
        if (hold_pending && rst_n && hold_reset_count == reset_count) begin
            if (!dot_valid)
                report_error($sformatf("dot_valid fell before word %0d was accepted", word_next));
            else if (observed != hold_word)
                report_error($sformatf("word %0d changed while dot_ready was low", word_next));
        end
        hold_pending     = dot_valid && !dot_ready && rst_n && reset_checks_on;
        hold_word        = observed;
        hold_reset_count = reset_count;

        // accepted word
        if (dot_valid && dot_ready && rst_n && reset_checks_on) begin
            if (word_next >= word_stop) begin
                report_error($sformatf("unexpected word %05h after word %0d", observed, word_next - 1));
            end else if (word_next >= pixel_next) begin
                report_error($sformatf("word %0d left before its pixel was accepted", word_next));
            end else begin
                logic [31:0] expected;
                int          latency;
                expected = word_mem[word_next];
                if (observed[18:16] != expected[18:16])
                    report_error($sformatf("word %0d markers sop,eol,sol = %03b, expected %03b",
                                           word_next, observed[18:16], expected[18:16]));
                else if (compare_data && observed[15:0] != expected[15:0])
                    report_error($sformatf("word %0d dots %04h, expected %04h", word_next, observed[15:0], expected[15:0]));
                depart_cycle[word_next] = cycle;
                dots_seen[word_next]    = observed[15:0];
                latency = cycle - accept_cycle[word_next];
                if (latency_check && latency > LATENCY_MAX)
                    report_error($sformatf("pixel %0d latency %0d cycles, limit %0d", word_next, latency, LATENCY_MAX));
                if (accept_cycle[word_next] >= latency_watch_from) begin
                    if (latency > latency_watch_max)
                        latency_watch_max = latency;
                    if (latency > LATENCY_MAX)
                        report_error($sformatf("pixel %0d accepted after the stall has latency %0d cycles, limit %0d",
                                               word_next, latency, LATENCY_MAX));
                end
            end
            word_next = word_next + 1;
        end

        // dot_ready for the next edge
        if (cycle + 1 >= ready_low_from && cycle + 1 < ready_low_until)
            next_ready = 1'b0;
        else if (ready_mode == 1)
            next_ready = (random_next() % 8) < 5;
        else
            next_ready = 1'b1;
        dot_ready <= next_ready;
    end

    // ------------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------------

    octet_t rx_bytes[$];
    int     rx_lengths[$];
    int     rx_current = 0;
    int     rx_starts  = 0;
    logic [5:0] node_id = UNASSIGNED;

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            if (rx_current == 0)
                rx_starts++;
            rx_bytes.push_back(ring_out_data);
            rx_current++;
        end else if (rx_current != 0) begin
            rx_lengths.push_back(rx_current);
            rx_current = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Register model
    // ------------------------------------------------------------------------

    octet_t reg_model     [1024];
    bit     reg_written   [1024];
    octet_t lattice_image [16384];
    int     matrix_size   = 8;

    // ------------------------------------------------------------------------
    // Test sequences
    // ------------------------------------------------------------------------

    // Every task lives in this class so that the simulator builds it
    // once instead of expanding it at each call.
    class htp_tests;

        // --------------------------------------------------------------------
        // Vector loading
        // --------------------------------------------------------------------

        function automatic bit file_exists(input string path);
            int handle;
            handle = $fopen(path, "r");
            if (handle == 0)
                return 1'b0;
            $fclose(handle);
            return 1'b1;
        endfunction

        // Entries hold a filler that no vector uses, so a list without its end
        // word is found.
        function automatic int list_length(input string path, input logic [31:0] unused_mask, input bit pixel_list);
            for (int i = 0; i < MAX_PIXELS; i++) begin
                logic [31:0] entry;
                entry = pixel_list ? pixel_mem[i] : word_mem[i];
                if (entry == 32'hFFFF_FFFF)
                    return i;
                if ((entry & unused_mask) != 0) begin
                    report_error($sformatf("%s: entry %0d (%08h) is malformed or the end word is missing", path, i, entry));
                    return i;
                end
            end
            report_error($sformatf("%s: no end word", path));
            return 0;
        endfunction

        // A list may stop inside an open line, whose last words never leave.
        task automatic load_stream(input string pixel_file, input string word_file);
            for (int i = 0; i < MAX_PIXELS; i++) begin
                pixel_mem[i] = 32'hEEEE_EEEE;
                word_mem[i]  = 32'hEEEE_EEEE;
            end
            if (!file_exists(pixel_file) || !file_exists(word_file)) begin
                report_error($sformatf("missing vectors %s or %s", pixel_file, word_file));
                finish_run();
            end
            $readmemh(pixel_file, pixel_mem);
            $readmemh(word_file, word_mem);
            pixel_total = list_length(pixel_file, 32'hF800_0000, 1'b1);
            word_total  = list_length(word_file, 32'hFFF8_0000, 1'b0);
            if (pixel_total == 0) begin
                report_error($sformatf("%s holds no pixel", pixel_file));
                finish_run();
            end
            analyse_stream();
            if (word_total > pixel_total || (word_total < pixel_total && !last_line_open))
                report_error($sformatf("%s holds %0d pixels but %s holds %0d words", pixel_file, pixel_total, word_file, word_total));
            $display("vectors %s: %0d pixels, longest line %0d, %0d marker faults", pixel_file, pixel_total, longest_line, stream_faults);
        endtask

        // Marker rules of the specification, applied from a reset, to check
        // the expected word markers and to predict PIXEL_STATUS.MARKER.
        function automatic void analyse_stream();
            bit open;
            int count;
            int first;
            int previous_length;
            int disagreements;
            open            = 1'b0;
            count           = 0;
            first           = 0;
            previous_length = 1;
            disagreements   = 0;
            stream_faults   = 0;
            longest_line    = 0;
            for (int k = 0; k < MAX_PIXELS; k++)
                bubble_ok[k] = 1'b0;
            for (int k = 0; k < pixel_total; k++) begin
                logic [2:0] expected;
                logic sol;
                logic eol;
                logic sop;
                sol      = pixel_mem[k][24];
                eol      = pixel_mem[k][25];
                sop      = pixel_mem[k][26];
                expected = 3'b000;
                line_first[k] = 1'b0;

                // line start
                if (!open) begin
                    open        = 1'b1;
                    count       = 0;
                    expected[0] = 1'b1;
                    expected[2] = sop & sol;
                    if (!sol)
                        stream_faults++;
                    line_first[k] = 1'b1;
                    if (previous_length % 2 == 1) begin
                        bubble_ok[k] = 1'b1;
                        if (k + 1 < MAX_PIXELS)
                            bubble_ok[k + 1] = 1'b1;
                    end
                    first = k;
                end else if (sol) begin
                    stream_faults++;
                end

                // line end
                count++;
                if (eol || count == MAX_LINE) begin
                    expected[1] = 1'b1;
                    open        = 1'b0;
                    if (!eol)
                        stream_faults++;
                    previous_length = count;
                    if (count > longest_line)
                        longest_line = count;
                end

                if (k < word_total && word_mem[k][18:16] != expected) begin
                    disagreements++;
                    if (disagreements <= 3)
                        report_error($sformatf("expected word %0d has markers sop,eol,sol = %03b, the marker rules give %03b",
                                               k, word_mem[k][18:16], expected));
                end
            end
            last_line_open = open;
        endfunction

        task automatic load_writes(input string path);
            for (int i = 0; i < MAX_WRITES; i++)
                write_mem[i] = 32'hEEEE_EEEE;
            if (!file_exists(path)) begin
                report_error($sformatf("missing vectors %s", path));
                finish_run();
            end
            $readmemh(path, write_mem);
            write_total = 0;
            while (write_total < MAX_WRITES && write_mem[write_total] != 32'hFFFF_FFFF) begin
                if (write_mem[write_total][31:24] != 8'h00) begin
                    report_error($sformatf("%s: entry %0d (%08h) is malformed or the end word is missing",
                                           path, write_total, write_mem[write_total]));
                    finish_run();
                end
                write_total++;
            end
        endtask

        // --------------------------------------------------------------------
        // Stream control
        // --------------------------------------------------------------------

        task automatic stream_start(input int first, input int stop);
            pixel_next  = first;
            word_next   = first;
            pixel_stop  = stop;
            word_stop   = (stop < word_total) ? stop : word_total;
            gap_left    = 0;
            bubble_line = -1;
        endtask

        task automatic wait_words(input int count, input int timeout_cycles);
            int start;
            start = cycle;
            while (word_next < count) begin
                @(posedge clk);
                if (cycle - start > timeout_cycles) begin
                    report_error($sformatf("time-out waiting for word %0d (%0d of %0d pixels accepted)",
                                           word_next, pixel_next, pixel_stop));
                    return;
                end
            end
        endtask

        task automatic wait_pixels(input int count, input int timeout_cycles);
            int start;
            start = cycle;
            while (pixel_next < count) begin
                @(posedge clk);
                if (cycle - start > timeout_cycles) begin
                    report_error($sformatf("time-out waiting for pixel %0d to be accepted", count));
                    return;
                end
            end
        endtask

        // Every word of the range, then a quiet time in which no extra word appears.
        task automatic run_stream(input int first, input int stop);
            stream_start(first, stop);
            wait_words(word_stop, (stop - first) * 4 + 4000);
            repeat (40) @(posedge clk);
        endtask

        task automatic settle(input int cycles);
            repeat (cycles) @(posedge clk);
        endtask

        // Largest line time and pixel latency over the complete lines of a range.
        task automatic measure(input int first, input int stop, output int line_max, output int latency_max);
            int line_start;
            line_max    = 0;
            latency_max = 0;
            line_start  = -1;
            for (int k = first; k < stop && k < word_total; k++) begin
                int latency;
                latency = depart_cycle[k] - accept_cycle[k];
                if (latency > latency_max)
                    latency_max = latency;
                if (line_first[k])
                    line_start = k;
                if (word_mem[k][17] && line_start >= 0) begin
                    if (depart_cycle[k] - accept_cycle[line_start] > line_max)
                        line_max = depart_cycle[k] - accept_cycle[line_start];
                    line_start = -1;
                end
            end
        endtask

        function automatic int page_end(input int first);
            for (int k = first + 1; k < pixel_total; k++)
                if (word_mem[k][18])
                    return k;
            return pixel_total;
        endfunction

        function automatic int line_end(input int first);
            for (int k = first; k < pixel_total; k++)
                if (word_mem[k][17])
                    return k + 1;
            return pixel_total;
        endfunction

        // --------------------------------------------------------------------
        // Ring host
        // --------------------------------------------------------------------

        // One byte per edge, then one idle edge.
        task automatic ring_send(input octets_t packet);
            foreach (packet[i]) begin
                @(posedge ring_clk);
                ring_in_valid <= 1'b1;
                ring_in_data  <= packet[i];
            end
            @(posedge ring_clk);
            ring_in_valid <= 1'b0;
            ring_in_data  <= octet_t'(random_next());
        endtask

        task automatic ring_receive(output octets_t packet, output bit received);
            int waited;
            int length;
            packet   = {};
            received = 1'b0;
            waited   = 0;
            while (rx_lengths.size() == 0 && waited < RING_TIMEOUT) begin
                @(posedge ring_clk);
                waited++;
            end
            if (rx_lengths.size() == 0)
                return;
            length = rx_lengths.pop_front();
            repeat (length)
                packet.push_back(rx_bytes.pop_front());
            received = 1'b1;
        endtask

        task automatic flush_received();
            rx_bytes.delete();
            rx_lengths.delete();
        endtask

        task automatic expect_silence(input int ring_cycles, input string context_text);
            repeat (ring_cycles) @(posedge ring_clk);
            if (rx_lengths.size() != 0 || rx_current != 0) begin
                report_error($sformatf("%s: unexpected packet on ring_out", context_text));
                flush_received();
            end
        endtask

        function automatic octets_t packet_header(input logic [1:0] kind, input logic [5:0] id,
                                                  input logic [15:0] address, input int count);
            octets_t packet;
            packet.push_back({kind, id});
            packet.push_back(address[15:8]);
            packet.push_back(address[7:0]);
            packet.push_back(octet_t'(count));
            return packet;
        endfunction

        function automatic string packet_text(input octets_t packet);
            string text;
            text = "";
            foreach (packet[i])
                if (i < 12)
                    text = {text, $sformatf(" %02h", packet[i])};
            if (packet.size() > 12)
                text = {text, " ..."};
            return text;
        endfunction

        // A forwarded packet matches the sent one apart from its STATUS byte.
        function automatic octet_t check_echo(input octets_t sent, input octets_t back, input string context_text);
            octet_t status;
            if (back.size() != sent.size()) begin
                report_error($sformatf("%s: %0d bytes returned for %0d sent:%s",
                                       context_text, back.size(), sent.size(), packet_text(back)));
                return 8'hFF;
            end
            for (int i = 0; i < sent.size() - 1; i++)
                if (back[i] != sent[i]) begin
                    report_error($sformatf("%s: byte %0d returned as %02h, sent %02h", context_text, i, back[i], sent[i]));
                    return 8'hFF;
                end
            status = back[back.size() - 1];
            if (status[7:4] != 4'h0)
                report_error($sformatf("%s: STATUS %02h has bits 7 to 4 set", context_text, status));
            return status;
        endfunction

        task automatic ring_enumerate(input logic [5:0] first_id, input int expected_nodes);
            octets_t packet;
            octets_t back;
            bit      received;
            packet = packet_header(PACKET_ENUM, first_id, 16'h0000, 0);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || back.size() != packet.size()) begin
                report_error($sformatf("ENUM not returned intact:%s", packet_text(back)));
                return;
            end
            if (back[0][7:6] != PACKET_ENUM || int'(back[0][5:0]) != int'(first_id) + expected_nodes)
                report_error($sformatf("ENUM returned identifier %0d, expected %0d nodes after %0d",
                                       back[0][5:0], expected_nodes, first_id));
            if (back[1] != 8'h00 || back[2] != 8'h00 || back[3] != 8'h00 || back[4] != 8'h00)
                report_error($sformatf("ENUM returned with changed fields:%s", packet_text(back)));
            node_id = first_id;
        endtask

        task automatic ring_write(input logic [5:0] id, input logic [15:0] address, input octets_t data, output octet_t status);
            octets_t packet;
            octets_t back;
            bit      received;
            packet = packet_header(PACKET_WRITE, id, address, data.size() - 1);
            foreach (data[i])
                packet.push_back(data[i]);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received) begin
                report_error($sformatf("WRITE to node %0d at %04h not returned", id, address));
                status = 8'hFF;
                return;
            end
            status = check_echo(packet, back, $sformatf("WRITE to node %0d at %04h", id, address));
        endtask

        task automatic ring_read(input logic [5:0] id, input logic [15:0] address, input int length,
                                 output octets_t data, output octet_t status);
            octets_t packet;
            octets_t back;
            bit      received;
            data   = {};
            status = 8'hFF;
            packet = packet_header(PACKET_READ, id, address, length - 1);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received) begin
                report_error($sformatf("READ of %0d bytes at %04h: no RESPONSE", length, address));
                return;
            end
            if (back.size() != 5 + length || back[0] != {PACKET_RESPONSE, id} || back[1] != address[15:8]
                    || back[2] != address[7:0] || back[3] != octet_t'(length - 1)) begin
                report_error($sformatf("READ of %0d bytes at %04h: malformed RESPONSE%s", length, address, packet_text(back)));
                return;
            end
            for (int i = 0; i < length; i++)
                data.push_back(back[4 + i]);
            status = back[4 + length];
            if (status[7:4] != 4'h0)
                report_error($sformatf("RESPONSE at %04h: STATUS %02h has bits 7 to 4 set", address, status));
        endtask

        // register and macro access that must succeed
        task automatic read_bytes(input logic [15:0] address, input int length, output octets_t data);
            octet_t status;
            ring_read(node_id, address, length, data, status);
            if (status != 8'h00)
                report_error($sformatf("READ of %0d bytes at %04h answered STATUS %02h", length, address, status));
        endtask

        task automatic write_bytes(input logic [15:0] address, input octets_t data);
            octet_t status;
            ring_write(node_id, address, data, status);
            if (status != 8'h00)
                report_error($sformatf("WRITE of %0d bytes at %04h answered STATUS %02h", data.size(), address, status));
            foreach (data[i])
                model_write(address + 16'(i), data[i]);
        endtask

        task automatic read_byte(input logic [15:0] address, output octet_t value);
            octets_t data;
            read_bytes(address, 1, data);
            value = (data.size() == 1) ? data[0] : 8'h00;
        endtask

        task automatic read_ring_status(output octet_t value);
            read_byte(RING_STATUS_ADDRESS, value);
        endtask

        task automatic expect_ring_status(input octet_t expected, input string context_text);
            octet_t value;
            read_ring_status(value);
            if (value != expected)
                report_error($sformatf("%s: RING_STATUS %02h, expected %02h", context_text, value, expected));
            if (value != 8'h00)
                clear_ring_status();
        endtask

        // The node records a reset of the pixel domain in RING_STATUS.RESET
        // even without a request, so only that bit may be set after one.
        task automatic clear_reset_status(input string context_text);
            octet_t value;
            read_ring_status(value);
            if ((value & ~STATUS_RESET) != 8'h00)
                report_error($sformatf("%s: RING_STATUS %02h", context_text, value));
            if (value != 8'h00)
                clear_ring_status();
        endtask

        task automatic clear_ring_status();
            octets_t data;
            octet_t  status;
            data = '{8'h0F};
            ring_write(node_id, RING_STATUS_ADDRESS, data, status);
        endtask

        // --------------------------------------------------------------------
        // Register model
        // --------------------------------------------------------------------

        function automatic bit register_mapped(input logic [15:0] address);
            if (address <= 16'h0001)
                return 1'b1;
            if (address >= 16'h0010 && address <= 16'h0013)
                return 1'b1;
            if (address >= 16'h0020 && address < 16'h0040)
                return address[2:0] != 3'd7;
            if (address >= 16'h0100 && address < 16'h01C0)
                return address[5:0] <= 6'd32;
            if (address >= 16'h0200 && address < 16'h0300)
                return address[5:0] <= 6'd32;
            if (address >= 16'h0300 && address < 16'h0400)
                return int'(address[5:3]) < matrix_size && int'(address[2:0]) < matrix_size;
            if (address >= LATTICE_BASE && address < 16'hA000)
                return 1'b1;
            return 1'b0;
        endfunction

        function automatic octet_t register_default(input logic [15:0] address);
            int knot;
            knot = int'(address[5:0]);
            if (address == MATRIX_SIZE_ADDRESS)
                return octet_t'(matrix_size);
            if (address >= 16'h0020 && address < 16'h0040) begin
                case (address[2:0])
                    3'd0:    return 8'd43;
                    3'd1:    return 8'd128;
                    3'd2:    return 8'd213;
                    3'd3:    return 8'd85;
                    3'd4:    return 8'd170;
                    3'd5:    return 8'd255;
                    default: return 8'd0;
                endcase
            end
            if (address >= 16'h0100 && address < 16'h01C0)
                return octet_t'(((15 * knot + 1) >> 1) > 240 ? 240 : ((15 * knot + 1) >> 1));
            if (address >= 16'h0200 && address < 16'h0300)
                return octet_t'(8 * knot > 255 ? 255 : 8 * knot);
            if (address >= 16'h0300 && address < 16'h0400)
                return 8'd32;
            return 8'd0;
        endfunction

        function automatic void model_reset_clk();
            for (int a = 16'h0010; a < 1024; a++)
                reg_model[a] = register_mapped(16'(a)) ? register_default(16'(a)) : 8'h00;
        endfunction

        function automatic void model_write(input logic [15:0] address, input octet_t value);
            if (address >= LATTICE_BASE && address < 16'h8000) begin
                lattice_image[address - LATTICE_BASE] = value;
                return;
            end
            if (address >= 16'h0400 || !register_mapped(address))
                return;
            reg_written[address] = 1'b1;
            if (address == NODE_ID_ADDRESS || address == MATRIX_SIZE_ADDRESS)
                return;
            if (address == RING_STATUS_ADDRESS || address == PIXEL_STATUS_ADDRESS)
                reg_model[address] = reg_model[address] & ~value;
            else if (address == COL_PHASE_ADDRESS || address == ROW_PHASE_ADDRESS)
                reg_model[address] = (int'(value) >= matrix_size) ? 8'h00 : value;
            else if (address >= 16'h0020 && address < 16'h0040 && address[2:0] == 3'd6)
                reg_model[address] = value & 8'h0F;
            else if (address >= MATRIX_BASE)
                reg_model[address] = value & 8'h3F;
            else
                reg_model[address] = value;
        endfunction

        // Read back a span of registers against the model, in reads of up to
        // eight mapped bytes.
        task automatic check_registers(input logic [15:0] first, input int length, input string context_text);
            int a;
            a = int'(first);
            while (a < int'(first) + length) begin
                int      count;
                octets_t data;
                if (!register_mapped(16'(a)) || a == RING_STATUS_ADDRESS || a == PIXEL_STATUS_ADDRESS) begin
                    a++;
                    continue;
                end
                count = 0;
                while (count < 8 && a + count < int'(first) + length && register_mapped(16'(a + count))
                       && a + count != RING_STATUS_ADDRESS && a + count != PIXEL_STATUS_ADDRESS)
                    count++;
                read_bytes(16'(a), count, data);
                foreach (data[i]) begin
                    octet_t expected;
                    expected = (a + i == NODE_ID_ADDRESS) ? octet_t'(node_id) : reg_model[a + i];
                    if (data[i] != expected)
                        report_error($sformatf("%s: register %04h reads %02h, expected %02h", context_text, a + i, data[i], expected));
                end
                a += count;
            end
        endtask

        task automatic read_matrix_size();
            octet_t value;
            read_byte(MATRIX_SIZE_ADDRESS, value);
            if (value < 4 || value > 8) begin
                report_error($sformatf("MATRIX_SIZE reads %0d, outside 4 to 8", value));
                value = 8;
            end
            matrix_size = int'(value);
            model_reset_clk();
        endtask

        // --------------------------------------------------------------------
        // Resets
        // --------------------------------------------------------------------

        task automatic assert_clk_reset();
            #1.1;
            rst_n = 1'b0;
            reset_count++;
        endtask

        task automatic release_clk_reset();
            @(negedge clk);
            rst_n             = 1'b1;
            clk_release_cycle = cycle;
            model_reset_clk();
        endtask

        task automatic assert_ring_reset();
            #1.3;
            ring_rst_n = 1'b0;
        endtask

        task automatic release_ring_reset();
            @(negedge ring_clk);
            ring_rst_n         = 1'b1;
            ring_release_cycle = ring_cycle;
            node_id            = UNASSIGNED;
        endtask

        // Called at the release: the first byte is sampled on RING_READY_EDGE,
        // the first edge from which the node handles a packet whole.
        task automatic wait_ring_ready();
            repeat (RING_READY_EDGE - 2) @(posedge ring_clk);
        endtask

        // The synchronizers are clocked with the resets high first, so their
        // outputs fall at the assertion whatever state they start in.
        task automatic reset_both();
            repeat (4) @(posedge ring_clk);
            assert_clk_reset();
            assert_ring_reset();

            // A netlist that starts with its reset synchronizer already low
            // sees no falling reset edge, so its flops clear only at the next
            // clock edge. Outputs are judged once such edges have passed.
            repeat (2) @(posedge ring_clk);
            reset_checks_on = 1'b1;
            repeat (2) @(posedge ring_clk);
            release_ring_reset();
            release_clk_reset();
            repeat (8) @(posedge ring_clk);
            flush_received();
        endtask

        // The ring node answers RESET until it sees the release, so requests
        // wait ten ring cycles.
        task automatic clk_reset_pulse(input int cycles);
            assert_clk_reset();
            repeat (cycles) @(posedge clk);
            release_clk_reset();
            repeat (10) @(posedge ring_clk);
            if (node_id != UNASSIGNED)
                clear_reset_status("after a clk reset");
        endtask

        // --------------------------------------------------------------------
        // Configuration
        // --------------------------------------------------------------------

        // Writes go out back to back: registers as unicast bursts, macro words
        // as broadcast bursts of up to 256 bytes. The returned packets are
        // checked once all are sent.
        task automatic send_configuration(input bit macros_too);
            octet_t  sent_bytes[$];
            int      sent_lengths[$];
            int      i;
            int      packets;
            octet_t  final_status;
            i       = 0;
            packets = 0;
            while (i < write_total) begin
                logic [15:0] address;
                int          j;
                bit          macro;
                octets_t     packet;
                address = write_mem[i][23:8];
                macro   = address >= LATTICE_BASE;
                j       = i + 1;
                while (j < write_total && write_mem[j][23:8] == address + 16'(j - i) && j - i < 256
                       && (write_mem[j][23:8] >= LATTICE_BASE) == macro)
                    j++;
                if (macro && !macros_too) begin
                    i = j;
                    continue;
                end
                packet = packet_header(PACKET_WRITE, macro ? BROADCAST : node_id, address, j - i - 1);
                for (int k = i; k < j; k++) begin
                    packet.push_back(write_mem[k][7:0]);
                    model_write(write_mem[k][23:8], write_mem[k][7:0]);
                end
                packet.push_back(8'h00);
                ring_send(packet);
                foreach (packet[k])
                    sent_bytes.push_back(packet[k]);
                sent_lengths.push_back(packet.size());
                packets++;
                i = j;
            end

            // returned packets
            foreach (sent_lengths[p]) begin
                octets_t sent;
                octets_t back;
                bit      received;
                octet_t  status;
                repeat (sent_lengths[p])
                    sent.push_back(sent_bytes.pop_front());
                ring_receive(back, received);
                if (!received) begin
                    report_error($sformatf("configuration packet %0d of %0d not returned", p, packets));
                    return;
                end
                status = check_echo(sent, back, $sformatf("configuration packet %0d", p));
                if (status != 8'h00)
                    report_error($sformatf("configuration packet %0d at %02h%02h answered STATUS %02h", p, sent[1], sent[2], status));
            end
            read_ring_status(final_status);
            if (final_status != 8'h00) begin
                report_error($sformatf("RING_STATUS %02h after the configuration load", final_status));
                clear_ring_status();
            end
        endtask

        task automatic check_configuration();
            for (int a = 16'h0002; a < 1024; a++)
                if (reg_written[a] && a != PIXEL_STATUS_ADDRESS) begin
                    int b;
                    b = a;
                    while (b < 1024 && reg_written[b])
                        b++;
                    check_registers(16'(a), b - a, "configuration readback");
                    a = b;
                end
        endtask

        // Reset, enumeration, configuration and its readback.
        task automatic start_run(input string load_case);
            reset_both();
            ring_enumerate(6'd0, 1);
            read_matrix_size();
            clear_reset_status("after reset");
            check_pixel_status(1'b0, "after reset");
            if (load_case != "") begin
                load_writes({"tests/cases/", load_case, "/writes.hex"});
                send_configuration(1'b1);
                check_configuration();
            end
        endtask

        task automatic check_pixel_status(input bit marker, input string context_text);
            octet_t value;
            read_byte(PIXEL_STATUS_ADDRESS, value);
            if (value != {7'd0, marker})
                report_error($sformatf("%s: PIXEL_STATUS %02h, expected %02h", context_text, value, {7'd0, marker}));
        endtask

        // --------------------------------------------------------------------
        // Plain and workload runs
        // --------------------------------------------------------------------

        task automatic run_case(input string name, input bit print_figures);
            int line_max;
            int latency_max;
            start_run(name);
            load_stream({"tests/cases/", name, "/pixels.hex"}, {"tests/cases/", name, "/words.hex"});
            throughput_check = 1'b1;
            latency_check    = 1'b1;
            stall_in_lines   = 0;
            run_stream(0, pixel_total);
            throughput_check = 1'b0;
            latency_check    = 1'b0;
            measure(0, pixel_total, line_max, latency_max);
            $display("%s: %0d pixels, line %0d cycles, latency %0d cycles, %0d stall cycles inside lines",
                     name, pixel_total, line_max, latency_max, stall_in_lines);
            if (print_figures) begin
                $display("FIGURE line_cycles %0d", line_max);
                $display("FIGURE ingress_stall_cycles %0d", stall_in_lines);
                $display("FIGURE latency_cycles %0d", latency_max);
                if (line_max > LINE_CYCLES_MAX)
                    report_error($sformatf("line_cycles %0d above the limit %0d", line_max, LINE_CYCLES_MAX));
                if (stall_in_lines > 0)
                    report_error($sformatf("ingress_stall_cycles %0d above the limit 0", stall_in_lines));
                if (latency_max > LATENCY_MAX)
                    report_error($sformatf("latency_cycles %0d above the limit %0d", latency_max, LATENCY_MAX));
            end
            check_pixel_status(stream_faults != 0, {name, " stream"});
            expect_ring_status(8'h00, {name, " stream"});
        endtask

        // Marker faults set PIXEL_STATUS.MARKER, which a write of 1 clears.
        task automatic run_markers();
            run_case("markers", 1'b0);
            if (stream_faults == 0)
                report_error("the markers vectors hold no marker fault");
            write_bytes(PIXEL_STATUS_ADDRESS, '{8'h00});
            check_pixel_status(stream_faults != 0, "after writing 0 to PIXEL_STATUS");
            write_bytes(PIXEL_STATUS_ADDRESS, '{8'h01});
            check_pixel_status(1'b0, "after writing 1 to PIXEL_STATUS");
        endtask

        // One- and two-cycle input gaps, checked for data only.
        task automatic run_gaps();
            start_run("gaps");
            load_stream("tests/cases/gaps/pixels.hex", "tests/cases/gaps/words.hex");
            gaps_on   = 1'b1;
            gap_count = 0;
            run_stream(0, pixel_total);
            gaps_on = 1'b0;
            $display("gaps: %0d pixels, %0d input gaps", pixel_total, gap_count);
            if (gap_count == 0)
                report_error("no input gap was made");
            check_pixel_status(stream_faults != 0, "gaps stream");
        endtask

        // Random dot_ready, then a ten-cycle stall in mid-page and the latency
        // of every pixel accepted once ingress has resumed.
        task automatic run_stall();
            int split;
            int stall_pixel;
            int resume_edge;
            start_run("curve_edges");
            load_stream("tests/cases/curve_edges/pixels.hex", "tests/cases/curve_edges/words.hex");
            split = pixel_total / 2;

            // random back-pressure
            ready_mode = 1;
            stream_start(0, pixel_total);
            wait_words(split, split * 6 + 4000);
            ready_mode = 0;

            // stall in mid-line, with enough pixels after it
            stall_pixel = split + (pixel_total - split) / 3;
            while (stall_pixel < pixel_total - 64 && (line_first[stall_pixel] || word_mem[stall_pixel][17]
                   || line_first[stall_pixel + 1] || word_mem[stall_pixel + 1][17]))
                stall_pixel++;
            if (stall_pixel >= pixel_total - 64) begin
                report_error("curve_edges is too short for the stall check");
                finish_run();
            end
            wait_words(stall_pixel, pixel_total * 4 + 4000);
            ready_low_from  = cycle + 1;
            ready_low_until = cycle + 1 + STALL_LENGTH;
            while (cycle < ready_low_until)
                @(posedge clk);

            // ingress resumes once the queued words have left
            resume_edge = -1;
            while (resume_edge < 0 && pixel_next < pixel_total) begin
                @(posedge clk);
                if (rgb_ready && rgb_valid)
                    resume_edge = cycle;
            end
            latency_watch_from = resume_edge;
            latency_watch_max  = 0;
            wait_words(pixel_total, pixel_total * 4 + 4000);
            settle(40);
            $display("stall: ingress resumed %0d cycles after the stall, largest latency after it %0d cycles",
                     resume_edge - ready_low_until, latency_watch_max);
            if (pixel_total - pixel_total / 2 < 32 || latency_watch_max == 0)
                report_error("no pixel was measured after the stall");
            latency_watch_from = 32'h7FFF_FFFF;
            check_pixel_status(stream_faults != 0, "curve_edges stream");
        endtask

        task automatic run_odd_lines();
            run_case("odd_lines", 1'b0);
            if (longest_line % 2 == 0)
                report_error("the odd_lines vectors hold no odd line");
        endtask

        // --------------------------------------------------------------------
        // Macro access against traffic
        // --------------------------------------------------------------------

        function automatic octets_t lattice_word(input int node, input bit invert);
            octets_t data;
            for (int n = 0; n < 4; n++)
                data.push_back(lattice_image[4 * node + n] ^ (invert ? 8'hFF : 8'h00));
            return data;
        endfunction

        task automatic check_lattice(input int first_node, input int nodes, input string context_text);
            for (int p = first_node; p < first_node + nodes; p += 2) begin
                octets_t data;
                read_bytes(LATTICE_BASE + 16'(4 * p), 8, data);
                foreach (data[i])
                    if (data[i] != lattice_image[4 * p + i])
                        report_error($sformatf("%s: lattice byte %04h reads %02h, expected %02h",
                                               context_text, LATTICE_BASE + 16'(4 * p + i), data[i], lattice_image[4 * p + i]));
            end
        endtask

        // Every macro request while a line is open is refused; registers stay open.
        task automatic busy_requests(input int node);
            octets_t data;
            octet_t  status;
            octet_t  ring_status;
            octets_t word_pair;

            // unicast and broadcast lattice writes
            ring_write(node_id, LATTICE_BASE + 16'(4 * node), lattice_word(node, 1'b1), status);
            read_ring_status(ring_status);
            if (((status | ring_status) & STATUS_BUSY) == 0)
                report_error($sformatf("unicast lattice WRITE in mid-line: STATUS %02h, RING_STATUS %02h, no BUSY", status, ring_status));
            clear_ring_status();
            word_pair = lattice_word(node + 2, 1'b1);
            data      = lattice_word(node + 3, 1'b1);
            foreach (data[i])
                word_pair.push_back(data[i]);
            ring_write(BROADCAST, LATTICE_BASE + 16'(4 * (node + 2)), word_pair, status);
            read_ring_status(ring_status);
            if (((status | ring_status) & STATUS_BUSY) == 0)
                report_error($sformatf("broadcast lattice WRITE in mid-line: STATUS %02h, RING_STATUS %02h, no BUSY", status, ring_status));
            clear_ring_status();

            // macro reads
            ring_read(node_id, LATTICE_BASE + 16'(4 * node), 8, data, status);
            if ((status & STATUS_BUSY) == 0)
                report_error($sformatf("lattice READ in mid-line answered STATUS %02h", status));
            ring_read(node_id, ERROR_BUFFER_BASE + 16'h0040, 8, data, status);
            if ((status & STATUS_BUSY) == 0)
                report_error($sformatf("error buffer READ in mid-line answered STATUS %02h", status));

            // error buffer write
            ring_write(node_id, ERROR_BUFFER_BASE + 16'h0040, '{8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88}, status);
            read_ring_status(ring_status);
            if (((status | ring_status) & STATUS_BUSY) == 0)
                report_error($sformatf("error buffer WRITE in mid-line: STATUS %02h, RING_STATUS %02h, no BUSY", status, ring_status));
            clear_ring_status();

            // registers answer normally
            check_registers(INK_BASE, 7, "register READ in mid-line");
            write_bytes(INK_BASE, '{reg_model[INK_BASE]});
        endtask

        // One single-word macro request: a lattice READ, an error buffer READ,
        // a lattice WRITE of the word it already holds or an error buffer
        // WRITE.
        task automatic macro_request(input int kind, input int node, output octet_t status);
            octets_t data;
            if (kind == 3) begin
                for (int i = 0; i < 8; i++)
                    data.push_back(octet_t'(8'hC1 + 16 * i));
                ring_write(node_id, ERROR_BUFFER_BASE + 16'(8 * node), data, status);
            end else if (kind == 2) begin
                ring_write(node_id, LATTICE_BASE + 16'(4 * node), lattice_word(node, 1'b0), status);
            end else begin
                ring_read(node_id, (kind == 0) ? LATTICE_BASE + 16'(4 * node) : ERROR_BUFFER_BASE + 16'(8 * node),
                          (kind == 0) ? 4 : 8, data, status);
                if (kind == 0 && status == 8'h00)
                    foreach (data[i])
                        if (data[i] != lattice_image[4 * node + i])
                            report_error($sformatf("lattice READ of node %0d: byte %0d reads %02h, expected %02h",
                                                   node, i, data[i], lattice_image[4 * node + i]));
            end
        endtask

        function automatic string macro_kind_text(input int kind);
            case (kind)
                0:       return "lattice READ";
                1:       return "error buffer READ";
                2:       return "lattice WRITE";
                default: return "error buffer WRITE";
            endcase
        endfunction

        // packet bytes of each request kind
        function automatic int macro_request_length(input int kind);
            if (kind == 2)
                return 9;
            if (kind == 3)
                return 13;
            return 5;
        endfunction

        // Edge at which an idle clk domain takes a request, counted from the
        // ring edge before its send, seen as rgb_ready falling.
        task automatic calibrate(input int kind, output int delay);
            octet_t status;
            @(posedge ring_clk);
            delay            = cycle;
            ready_was_high   = 1'b0;
            ready_fall_edge  = -1;
            watch_ready_fall = 1'b1;
            macro_request(kind, 0, status);
            watch_ready_fall = 1'b0;
            if (status != 8'h00)
                report_error($sformatf("idle macro request of kind %0d answered STATUS %02h", kind, status));
            settle(40);
            clear_ring_status();
            if (ready_fall_edge < 0) begin
                report_error($sformatf("rgb_ready did not fall for an idle macro request of kind %0d", kind));
                delay = 20;
            end else begin
                delay = ready_fall_edge - delay;
            end
        endtask

        // One macro request against the first pixel of a page, placed at an
        // offset from the edge at which the clk domain takes such a request.
        task automatic macro_race(input int kind, input int offset, input int delay, input int first, input int stop,
                                  output bit refused);
            octet_t  status;
            octet_t  ring_status;
            int      node;
            int      start;
            string   kind_text;
            node      = 4 * (offset + 16) + kind;
            kind_text = macro_kind_text(kind);
            refused   = 1'b0;
            @(posedge ring_clk);
            start = cycle;
            stream_start(first, stop);
            offer_from = start + delay + offset;
            macro_request(kind, node, status);
            if (kind == 2) begin
                wait_words(word_stop, (stop - first) * 4 + 4000);
                read_ring_status(ring_status);
                status = status | ring_status;
                if (ring_status != 8'h00)
                    clear_ring_status();
            end
            if (status != 8'h00 && status != STATUS_BUSY)
                report_error($sformatf("%s against a page start, offset %0d: STATUS %02h", kind_text, offset, status));
            refused = status == STATUS_BUSY;
            wait_words(word_stop, (stop - first) * 4 + 4000);
            settle(40);

            // A pixel held at its first offer waited for a request already
            // taken, which must then complete. A request that arrives well
            // after the pixel must be refused.
            if (accept_cycle[first] > offer_from && refused)
                report_error($sformatf("%s against a page start, offset %0d: answered BUSY although the pixel waited for the access",
                                       kind_text, offset));
            if (offset <= -2 && !refused)
                report_error($sformatf("%s against a page start, offset %0d: completed after the pixel was accepted", kind_text, offset));
            if (verbose)
                $display("race %s, offset %0d: first pixel accepted at edge %0d against the request, %s",
                         kind_text, offset, accept_cycle[first] - (start + delay), refused ? "refused" : "completed");
        endtask

        // Name of the first clk edge after a time, as the cycle counter names
        // edges.
        function automatic int clk_edge_after(input real time_ns);
            return cycle + int'($floor((time_ns - clk_rise_ns) / clk_period_ns));
        endfunction

        // Line A starts a page and leaves its sums in the error buffer. A
        // macro request then reaches the idle pixel domain, and the first
        // pixel of line B is offered a few cycles after the request's last
        // byte, well before the clk domain can take it. The request is
        // refused, or made if it wins, and line B must still read line A's
        // sums and give the listed dots.
        task automatic claim_after_line(input int kind, input int gap, input int line_a, input int line_b, input int stop,
                                        output bit refused);
            octet_t status;
            octet_t ring_status;
            int     node;
            int     wrong;
            int     first_wrong;
            string  context_text;

            // An error buffer WRITE goes to word 1000, past line B, so that one
            // that is made leaves the line's carried errors as they are.
            node         = (kind == 1) ? 5 : (kind == 3) ? 1000 : 100 + kind;
            context_text = $sformatf("%s with the next line offered on clk edge %0d after its last byte", macro_kind_text(kind), gap + 1);
            refused      = 1'b0;

            // line A
            run_stream(line_a, line_b);

            // request and line B, whose dots are compared once it has left
            for (int k = line_b; k < stop; k++)
                dots_seen[k] = ~word_mem[k][15:0];
            compare_data = 1'b0;
            @(posedge ring_clk);
            offer_from = 32'h7FFF_FFFF;
            stream_start(line_b, stop);
            fork
                macro_request(kind, node, status);
                begin
                    repeat (macro_request_length(kind)) @(posedge ring_clk);
                    offer_from = clk_edge_after($realtime + RING_PERIOD_NS) + gap;
                end
            join
            wait_words(word_stop, (stop - line_b) * 4 + 4000);
            settle(40);
            compare_data = 1'b1;

            // dots of line B
            wrong       = 0;
            first_wrong = -1;
            for (int k = line_b; k < stop; k++)
                if (dots_seen[k] != word_mem[k][15:0]) begin
                    if (first_wrong < 0)
                        first_wrong = k;
                    wrong++;
                end
            if (wrong != 0)
                report_error($sformatf("%s: %0d of %0d words of line B differ from the model, first word %0d (column %0d) dots %04h, expected %04h",
                                       context_text, wrong, stop - line_b, first_wrong, first_wrong - line_b,
                                       dots_seen[first_wrong], word_mem[first_wrong][15:0]));

            // outcome
            read_ring_status(ring_status);
            if (ring_status != 8'h00)
                clear_ring_status();
            status = status | ring_status;
            if (status != 8'h00 && status != STATUS_BUSY)
                report_error($sformatf("%s: STATUS %02h", context_text, status));
            refused = status == STATUS_BUSY;
            if (refused && accept_cycle[line_b] != offer_from)
                report_error($sformatf("%s: answered BUSY although the pixel waited %0d cycles for the access",
                                       context_text, accept_cycle[line_b] - offer_from));
            if (!refused && accept_cycle[line_b] == offer_from)
                report_error($sformatf("%s: made although the pixel was accepted at its first offer", context_text));
            if (verbose)
                $display("claim %s, offer on edge %0d after the last byte: first pixel accepted %0d cycles late, %s", macro_kind_text(kind), gap + 1,
                         accept_cycle[line_b] - offer_from, refused ? "refused" : "made");
        endtask

        // Input curve of the specification, from the configured knots.
        function automatic int input_curve(input int curve, input int value);
            int u;
            int segment;
            int fraction;
            int low;
            int high;
            u        = value + (value >> 7);
            segment  = u >> 3;
            fraction = u & 7;
            low      = reg_model[INPUT_CURVE_BASE + 16'(64 * curve + segment)];
            high     = reg_model[INPUT_CURVE_BASE + 16'(64 * curve + (segment == 32 ? 32 : segment + 1))];
            return (low * (8 - fraction) + high * fraction + 4) >> 3;
        endfunction

        // A 64-node block of the lattice that no pixel of the range reads,
        // counting every corner of each pixel's cube.
        function automatic int free_lattice_block(input int first, input int stop);
            bit used [4096];
            for (int p = 0; p < 4096; p++)
                used[p] = 1'b0;
            for (int k = first; k < stop; k++) begin
                int index [3];
                for (int c = 0; c < 3; c++) begin
                    int coordinate;
                    coordinate = input_curve(c, int'(pixel_mem[k][23 - 8 * c -: 8]));
                    if (coordinate > 240)
                        coordinate = 240;
                    index[c] = coordinate >> 4;
                    if (index[c] == 15)
                        index[c] = 14;
                end
                for (int corner = 0; corner < 8; corner++)
                    used[256 * (index[0] + corner[2]) + 16 * (index[1] + corner[1]) + index[2] + corner[0]] = 1'b1;
            end
            for (int block = 64 * 20; block < 4096; block += 64) begin
                bit clear;
                clear = 1'b1;
                for (int p = block; p < block + 64; p++)
                    clear &= !used[p];
                if (clear)
                    return block;
            end
            report_error("no lattice block is free of the line's nodes");
            return 1024;
        endfunction

        task automatic run_busy();
            string   name;
            int      first_page_end;
            int      first_line_end;
            int      delay;
            int      refused;
            int      done;
            bit      outcome;
            octet_t  status;
            octet_t  ring_status;
            octets_t burst;
            int      burst_node;

            name = "short_long";
            void'($value$plusargs("case=%s", name));
            start_run(name);
            load_stream({"tests/cases/", name, "/pixels.hex"}, {"tests/cases/", name, "/words.hex"});
            if (!word_mem[0][18] || !word_mem[pixel_total - 1][17]) begin
                report_error($sformatf("%s must start with a page and end with a complete line", name));
                finish_run();
            end
            first_page_end = page_end(0);
            first_line_end = line_end(0);

            // macro requests refused in mid-line, pixels undisturbed
            throughput_check = 1'b1;
            stream_start(0, pixel_total);
            wait_pixels(64, 4000);
            busy_requests(64);
            if (pixel_next >= pixel_total - 8)
                report_error("the stream ended before the mid-line requests were made");
            wait_words(pixel_total, pixel_total * 4 + 4000);
            settle(40);
            throughput_check = 1'b0;
            check_lattice(64, 4, "after the refused writes");

            // full-rate broadcast lattice load between pages, then the first page again
            send_configuration(1'b1);
            throughput_check = 1'b1;
            run_stream(0, first_page_end);
            throughput_check = 1'b0;

            // macro request against the first pixel of a page
            for (int kind = 0; kind < 3; kind++) begin
                calibrate(kind, delay);
                $display("busy: an idle request of kind %0d is taken %0d cycles after its send starts", kind, delay);
                refused = 0;
                done    = 0;
                for (int offset = -8; offset <= 8; offset++) begin
                    macro_race(kind, offset, delay, 0, first_line_end, outcome);
                    if (outcome)
                        refused++;
                    else
                        done++;
                end
                $display("busy: race kind %0d, %0d refused, %0d completed", kind, refused, done);
            end
            check_lattice(4 * 8, 4 * 17 + 4, "after the race sweep");

            // macro request between a page's first two lines, line B close behind it
            begin
                int line_a;
                int line_b;
                int line_stop;
                line_a = pixel_total - 1;
                while (line_a > 0 && !word_mem[line_a][18])
                    line_a--;
                line_b    = line_end(line_a);
                line_stop = line_end(line_b);
                if (!word_mem[line_a][18] || line_b - line_a < 16 || line_stop <= line_b || word_mem[line_b][18]) begin
                    report_error($sformatf("%s must end with a page whose first line holds 16 pixels or more and has a line after it",
                                           name));
                    finish_run();
                end
                for (int kind = 0; kind < 4; kind++) begin
                    refused = 0;
                    done    = 0;
                    for (int gap = 0; gap <= 4; gap++) begin
                        claim_after_line(kind, gap, line_a, line_b, line_stop, outcome);
                        if (outcome)
                            refused++;
                        else
                            done++;
                    end
                    $display("busy: %s between lines %0d and %0d, %0d refused, %0d made",
                             macro_kind_text(kind), line_a, line_b, refused, done);
                end
            end
            check_lattice(100, 4, "after the requests between lines");

            // A page that starts inside a 256-byte lattice burst. The burst
            // writes new words to nodes the line never reads, so the dots
            // stay as listed. Words are refused from the page start until the
            // line has drained, and written again after it, because each word
            // is checked anew.
            burst_node = free_lattice_block(0, first_line_end);
            for (int p = burst_node; p < burst_node + 64; p++) begin
                octets_t word;
                word = lattice_word(p, 1'b1);
                foreach (word[i])
                    burst.push_back(word[i]);
            end
            @(posedge ring_clk);
            stream_start(0, first_line_end);
            offer_from = cycle + 270;
            ring_write(node_id, LATTICE_BASE + 16'(4 * burst_node), burst, status);
            wait_words(word_stop, first_line_end * 4 + 4000);
            settle(40);
            read_ring_status(ring_status);
            if (((status | ring_status) & STATUS_BUSY) == 0)
                report_error($sformatf("page start inside a lattice burst: STATUS %02h, RING_STATUS %02h, no BUSY", status, ring_status));
            if (((status | ring_status) & ~STATUS_BUSY) != 0)
                report_error($sformatf("page start inside a lattice burst: STATUS %02h, RING_STATUS %02h", status, ring_status));
            clear_ring_status();
            begin
                int written;
                int stale;
                int later;
                written = 0;
                stale   = 0;
                later   = 0;
                for (int p = burst_node; p < burst_node + 64; p += 2) begin
                    octets_t data;
                    read_bytes(LATTICE_BASE + 16'(4 * p), 8, data);
                    for (int w = 0; w < 2; w++) begin
                        bit is_new;
                        bit is_old;
                        is_new = 1'b1;
                        is_old = 1'b1;
                        for (int n = 0; n < 4; n++) begin
                            is_new &= data[4 * w + n] == ~lattice_image[4 * (p + w) + n];
                            is_old &= data[4 * w + n] == lattice_image[4 * (p + w) + n];
                        end
                        if (is_new && stale == 0)
                            written++;
                        else if (is_old && later == 0)
                            stale++;
                        else if (is_new)
                            later++;
                        else
                            report_error($sformatf("page start inside a lattice burst: node %0d out of order or neither old nor new",
                                                   p + w));
                    end
                end
                $display("busy: a page start inside a 64-word lattice burst: %0d words written, %0d refused, %0d written after the line",
                         written, stale, later);
                if (written == 0 || stale == 0)
                    report_error("page start inside a lattice burst: the page did not start inside the burst");
                for (int p = burst_node; p < burst_node + 64; p++)
                    for (int n = 0; n < 4; n++)
                        if (p - burst_node < written || p - burst_node >= written + stale)
                            lattice_image[4 * p + n] = ~lattice_image[4 * p + n];
            end
        endtask

        // --------------------------------------------------------------------
        // Resets in traffic
        // --------------------------------------------------------------------

        // Drives one packet around a release of ring_rst_n. Edges are
        // numbered from the release: edge 1 is the first rising edge after
        // it, and the reset is low from reset_edge to edge 0. Bytes that left
        // on ring_out before the reset are discarded at the release, since a
        // cut packet's head is forwarded before the reset stops it. The task
        // returns with valid low for the edge after the packet, so a
        // ring_send that follows leaves one idle edge.
        task automatic ring_release_traffic(input octets_t packet, input int first_edge, input int reset_edge);
            int first_number;
            int last_edge;
            first_number = ((first_edge < reset_edge) ? first_edge : reset_edge) - 1;
            last_edge    = first_edge + packet.size();
            if (last_edge < 1)
                last_edge = 1;
            for (int number = first_number; number < last_edge; number++) begin
                @(posedge ring_clk);
                if (number + 1 >= first_edge && number + 1 < first_edge + packet.size()) begin
                    ring_in_valid <= 1'b1;
                    ring_in_data  <= packet[number + 1 - first_edge];
                end else begin
                    ring_in_valid <= 1'b0;
                    ring_in_data  <= octet_t'(random_next());
                end
                if (number + 1 == reset_edge)
                    assert_ring_reset();
                if (number == 0) begin
                    release_ring_reset();
                    flush_received();
                end
            end
        endtask

        task automatic expect_dropped(input string context_text);
            octets_t back;
            bit      received;
            repeat (30) @(posedge ring_clk);
            while (rx_lengths.size() != 0) begin
                ring_receive(back, received);
                report_error($sformatf("%s: a dropped packet came out on ring_out as%s", context_text, packet_text(back)));
            end
        endtask

        // An unassigned node passes a READ for node 0 unchanged, and one
        // that took an identifier from a packet's middle may answer it.
        task automatic expect_unassigned(input string context_text);
            octets_t packet;
            octets_t back;
            bit      received;
            packet = packet_header(PACKET_READ, 6'd0, NODE_ID_ADDRESS, 0);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received)
                report_error($sformatf("%s: READ for node 0 not forwarded", context_text));
            else if (back.size() != packet.size() || back[0] != packet[0])
                report_error($sformatf("%s: READ for node 0 came back as%s, so the node holds an identifier",
                                       context_text, packet_text(back)));
            else if (check_echo(packet, back, {context_text, ", READ for node 0"}) != 8'h00)
                report_error($sformatf("%s: READ for node 0 forwarded with a STATUS", context_text));
        endtask

        // Broadcast WRITE of T2 of ink C, which an unassigned node executes.
        function automatic octets_t threshold_write(input octet_t value);
            octets_t packet;
            packet = packet_header(PACKET_WRITE, BROADCAST, INK_BASE + 16'h0001, 0);
            packet.push_back(value);
            packet.push_back(8'h00);
            return packet;
        endfunction

        // A packet under way when the node leaves ring_rst_n is dropped up to
        // its end, and one whose first byte is on RING_READY_EDGE or later is
        // handled whole.
        task automatic ring_release_framing();
            octets_t packet;
            octets_t follow;
            octets_t back;
            bit      received;
            string   context_text;

            // first byte from two edges before the release to five after it
            for (int first_edge = -2; first_edge <= 5; first_edge++) begin
                octet_t value;
                value        = octet_t'(8'h51 + first_edge + 2);
                context_text = $sformatf("broadcast WRITE with its first byte on ring edge %0d of the release", first_edge);
                packet       = threshold_write(value);
                flush_received();
                ring_release_traffic(packet, first_edge, -5);
                if (first_edge >= RING_READY_EDGE) begin
                    ring_receive(back, received);
                    if (!received)
                        report_error($sformatf("%s: not forwarded", context_text));
                    else if (check_echo(packet, back, context_text) != 8'h00)
                        report_error($sformatf("%s: forwarded with a STATUS", context_text));
                    model_write(INK_BASE + 16'h0001, value);
                end
                expect_dropped(context_text);
                expect_unassigned(context_text);
                ring_enumerate(6'd0, 1);
                check_registers(INK_BASE + 16'h0001, 1, context_text);
                expect_ring_status(8'h00, context_text);
            end

            // Cut by the reset, with the tail on edges 1 to 18. The data bytes
            // on edges 3 to 8 read as a broadcast WRITE of T2, and the byte
            // written before the cut holds the knot's own value.
            context_text = "WRITE cut by a ring reset, its tail after the release";
            packet = packet_header(PACKET_WRITE, node_id, INPUT_CURVE_BASE + 16'h0040, 23);
            for (int k = 0; k < 24; k++)
                packet.push_back(~reg_model[INPUT_CURVE_BASE + 16'h0040 + 16'(k)]);
            packet[4] = reg_model[INPUT_CURVE_BASE + 16'h0040];
            follow = threshold_write(8'h6C);
            foreach (follow[i])
                packet[13 + i] = follow[i];
            packet.push_back(8'h00);
            flush_received();
            ring_release_traffic(packet, -10, -5);

            // next packet after one idle edge, on edge 20
            follow = threshold_write(8'h3A);
            ring_send(follow);
            ring_receive(back, received);
            if (!received)
                report_error($sformatf("%s: the next packet was not forwarded", context_text));
            else if (check_echo(follow, back, {context_text, ", next packet"}) != 8'h00)
                report_error($sformatf("%s: the next packet was forwarded with a STATUS", context_text));
            model_write(INK_BASE + 16'h0001, 8'h3A);
            expect_dropped(context_text);
            expect_unassigned(context_text);
            ring_enumerate(6'd0, 1);
            check_registers(INPUT_CURVE_BASE + 16'h0040, 24, context_text);
            check_registers(INK_BASE + 16'h0001, 1, context_text);
            expect_ring_status(8'h00, context_text);
        endtask

        task automatic run_reset();
            octets_t packet;
            octets_t back;
            octets_t data;
            octet_t  status;
            octet_t  value;
            octet_t  new_phase;
            octet_t  saved_phase;
            octet_t  saved_ink [7];
            bit      received;
            int      cut;

            start_run("reset");
            load_stream("tests/cases/reset/pixels_a.hex", "tests/cases/reset/words_a.hex");
            for (int m = 0; m < 7; m++)
                saved_ink[m] = reg_model[INK_BASE + m];

            // ring reset alone while pixels flow; the bytes sent during the
            // reset would change INK_0
            throughput_check = 1'b1;
            stream_start(0, pixel_total);
            wait_pixels(pixel_total / 3, pixel_total * 2 + 4000);
            check_registers(INK_BASE, 7, "READ while pixels flow");
            packet = packet_header(PACKET_WRITE, node_id, INK_BASE, 6);
            for (int m = 0; m < 7; m++)
                packet.push_back(m < 2 ? saved_ink[m] : ~saved_ink[m]);
            packet.push_back(8'h00);
            fork
                ring_send(packet);
                begin
                    repeat (6) @(posedge ring_clk);
                    assert_ring_reset();
                end
            join
            repeat (6) @(posedge ring_clk);
            release_ring_reset();
            flush_received();

            // first ring cycle after the reset: the node is unassigned again, so
            // a READ for node 0 passes unchanged
            wait_ring_ready();
            packet = packet_header(PACKET_READ, 6'd0, INK_BASE, 6);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received)
                report_error("READ for node 0 right after a ring reset not forwarded");
            else if (check_echo(packet, back, "READ for node 0 right after a ring reset") != 8'h00)
                report_error("READ for node 0 right after a ring reset forwarded with a STATUS");
            ring_enumerate(6'd0, 1);
            check_registers(INK_BASE, 7, "INK_0 after a ring reset in mid-packet");
            if (pixel_next >= pixel_total)
                report_error("pixels_a ended before the ring reset had been made");
            wait_words(word_stop, pixel_total * 4 + 4000);
            settle(40);
            throughput_check = 1'b0;
            expect_ring_status(8'h00, "after the ring reset");

            // response in flight at a ring reset never comes out
            packet = packet_header(PACKET_READ, node_id, INK_BASE, 6);
            packet.push_back(8'h00);
            ring_send(packet);
            assert_ring_reset();
            repeat (4) @(posedge ring_clk);
            release_ring_reset();
            flush_received();
            expect_silence(100, "READ cut by a ring reset");

            // broadcast WRITE through the crossing in the first cycle after a ring reset
            assert_ring_reset();
            repeat (3) @(posedge ring_clk);
            release_ring_reset();
            wait_ring_ready();
            saved_phase = reg_model[COL_PHASE_ADDRESS];
            new_phase   = octet_t'((int'(saved_phase) + 1) % matrix_size);
            ring_write(BROADCAST, COL_PHASE_ADDRESS, '{new_phase}, status);
            if (status != 8'h00)
                report_error($sformatf("broadcast WRITE right after a ring reset answered STATUS %02h", status));
            model_write(COL_PHASE_ADDRESS, new_phase);
            ring_enumerate(6'd0, 1);
            check_registers(COL_PHASE_ADDRESS, 1, "COL_PHASE written right after a ring reset");
            write_bytes(COL_PHASE_ADDRESS, '{saved_phase});

            // clk reset with the last line of pixels_a open; a WRITE queued at
            // the reset never executes after it
            packet = packet_header(PACKET_WRITE, node_id, INK_BASE, 6);
            for (int m = 0; m < 7; m++)
                packet.push_back(~saved_ink[m]);
            packet.push_back(8'h00);
            ring_send(packet);
            assert_clk_reset();
            ring_receive(back, received);
            if (!received)
                report_error("WRITE sent at a clk reset not forwarded");
            else
                void'(check_echo(packet, back, "WRITE sent at a clk reset"));

            // ring keeps forwarding; pixel-domain requests answer RESET
            repeat (4) @(posedge ring_clk);
            ring_read(node_id, INK_BASE, 1, data, status);
            if ((status & STATUS_RESET) == 0)
                report_error($sformatf("READ of INK_0 during a clk reset answered STATUS %02h, no RESET", status));
            ring_write(node_id, INK_BASE + 16'h0008, '{8'h5A}, status);
            if ((status & STATUS_RESET) == 0)
                report_error($sformatf("WRITE of INK_1 during a clk reset answered STATUS %02h, no RESET", status));
            ring_write(OTHER_NODE, INK_BASE, '{8'h33}, status);
            if (status != 8'h00)
                report_error($sformatf("WRITE for another node during a clk reset forwarded with STATUS %02h", status));
            ring_enumerate(6'd0, 1);
            release_clk_reset();
            repeat (10) @(posedge ring_clk);
            read_ring_status(value);
            if ((value & STATUS_RESET) == 0)
                report_error($sformatf("RING_STATUS %02h after requests during a clk reset, no RESET", value));
            clear_ring_status();
            check_registers(INK_BASE, 15, "ink registers after a clk reset");
            check_registers(COL_PHASE_ADDRESS, 2, "phases after a clk reset");

            // pixels_b with the registers written again and the lattice kept
            load_stream("tests/cases/reset/pixels_b.hex", "tests/cases/reset/words_b.hex");
            send_configuration(1'b0);
            check_configuration();
            throughput_check = 1'b1;
            latency_check    = 1'b1;
            run_stream(0, pixel_total);
            throughput_check = 1'b0;
            latency_check    = 1'b0;
            check_pixel_status(stream_faults != 0, "pixels_b stream");
            expect_ring_status(8'h00, "pixels_b stream");

            // clk reset while pixels flow and a READ is in flight; a pixel waits
            // for the end of the reset
            clk_reset_pulse(8);
            send_configuration(1'b0);
            stream_start(0, pixel_total);
            wait_pixels(pixel_total / 2, pixel_total * 2 + 4000);
            packet = packet_header(PACKET_READ, node_id, INK_BASE, 6);
            packet.push_back(8'h00);
            ring_send(packet);
            assert_clk_reset();
            cut          = pixel_next;
            compare_data = 1'b0;
            stream_start(0, line_end(0));
            watch_first_pixel = 1'b1;
            first_pixel_edge  = -1;
            ring_receive(back, received);
            if (!received) begin
                report_error("READ in flight at a clk reset got no RESPONSE");
            end else if (back.size() != 12 || back[0][7:6] != PACKET_RESPONSE) begin
                report_error($sformatf("READ in flight at a clk reset: malformed RESPONSE%s", packet_text(back)));
            end else if (back[11] == 8'h00) begin
                for (int m = 0; m < 7; m++)
                    if (back[4 + m] != reg_model[INK_BASE + m])
                        report_error($sformatf("READ in flight at a clk reset: byte %0d reads %02h, expected %02h",
                                               m, back[4 + m], reg_model[INK_BASE + m]));
            end else if (back[11] != STATUS_RESET) begin
                report_error($sformatf("READ in flight at a clk reset answered STATUS %02h", back[11]));
            end
            if (received && back.size() == 12)
                $display("reset: a READ in flight at the clk reset was answered with STATUS %02h", back[11]);
            repeat (4) @(posedge ring_clk);
            release_clk_reset();
            wait_words(word_stop, word_stop * 4 + 4000);
            settle(40);
            $display("reset: %0d of %0d pixels of pixels_b accepted at the clk reset, the next one at edge %0d after the release",
                     cut, pixel_total, first_pixel_edge);
            if (first_pixel_edge != READY_EDGE + 1)
                report_error($sformatf("pixel waiting at a clk reset accepted at edge %0d after the release, expected %0d",
                                       first_pixel_edge, READY_EDGE + 1));
            repeat (10) @(posedge ring_clk);
            clear_ring_status();
            check_registers(INK_BASE, 7, "ink registers after a clk reset in traffic");

            // 19.5 ns clk reset pulse in mid-line, with a pixel and a ring
            // request waiting for its end. The release falls 2 ns after a
            // rising edge, where a synchronizer clocked on the wrong edge
            // would let the pixel in one edge early.
            stream_start(0, line_end(0));
            wait_pixels(line_end(0) / 2, line_end(0) * 2 + 4000);
            @(posedge clk);
            #2.0;
            rst_n = 1'b0;
            reset_count++;
            pixel_stop = pixel_next;
            #19.5;
            rst_n             = 1'b1;
            clk_release_cycle = cycle;
            model_reset_clk();
            stream_start(0, line_end(0));
            watch_first_pixel = 1'b1;
            first_pixel_edge  = -1;
            ring_read(node_id, INK_BASE, 1, data, status);
            if (status == 8'h00 && data[0] != 8'd43)
                report_error($sformatf("READ of T1 right after a short clk reset gives %02h, expected the default 2b", data[0]));
            else if (status != 8'h00 && status != STATUS_RESET)
                report_error($sformatf("READ of T1 right after a short clk reset answered STATUS %02h", status));
            $display("reset: a READ sent right after the 19.5 ns pulse was answered with STATUS %02h", status);
            check_registers(INK_BASE, 7, "ink registers after a short clk reset");
            wait_words(word_stop, word_stop * 4 + 4000);
            settle(40);
            $display("reset: after the 19.5 ns pulse the first pixel was accepted at edge %0d after the release", first_pixel_edge);
            if (first_pixel_edge != READY_EDGE + 1)
                report_error($sformatf("pixel waiting at a 19.5 ns clk reset accepted at edge %0d after the release, expected %0d",
                                       first_pixel_edge, READY_EDGE + 1));
            clear_ring_status();
            compare_data = 1'b1;

            // 19.5 ns clk reset pulses placed 5 ns apart across an 8-byte READ
            // of input curve knots that differ from their defaults. A byte
            // read after the reset reads 0x00, also once the reset has ended.
            begin
                int complete;
                int met_reset;
                complete  = 0;
                met_reset = 0;
                for (int offset = 0; offset < 140; offset++) begin
                    octets_t knots;
                    for (int k = 1; k <= 8; k++)
                        knots.push_back(octet_t'(8'hA0 + k));
                    write_bytes(INPUT_CURVE_BASE + 16'h0001, knots);
                    packet = packet_header(PACKET_READ, node_id, INPUT_CURVE_BASE + 16'h0001, 7);
                    packet.push_back(8'h00);
                    fork
                        ring_send(packet);
                        begin
                            @(posedge ring_clk);
                            #(5.0 * offset);
                            rst_n = 1'b0;
                            reset_count++;
                            #19.5;
                            rst_n             = 1'b1;
                            clk_release_cycle = cycle;
                        end
                    join
                    ring_receive(back, received);
                    if (!received || back.size() != 13 || back[0] != {PACKET_RESPONSE, node_id}) begin
                        report_error($sformatf("READ across a clk reset %0d ns into it: malformed RESPONSE%s",
                                               5 * offset, packet_text(back)));
                    end else if (back[12] == 8'h00) begin
                        complete++;
                        for (int k = 0; k < 8; k++)
                            if (back[4 + k] != knots[k])
                                report_error($sformatf("READ across a clk reset %0d ns into it: byte %0d reads %02h, expected %02h",
                                                       5 * offset, k, back[4 + k], knots[k]));
                    end else if (back[12] != STATUS_RESET) begin
                        report_error($sformatf("READ across a clk reset %0d ns into it answered STATUS %02h", 5 * offset, back[12]));
                    end else begin
                        int read_before;
                        met_reset++;
                        read_before = 0;
                        while (read_before < 8 && back[4 + read_before] == knots[read_before])
                            read_before++;
                        for (int k = read_before; k < 8; k++)
                            if (back[4 + k] != 8'h00)
                                report_error($sformatf("READ across a clk reset %0d ns into it: byte %0d after the reset reads %02h",
                                                       5 * offset, k, back[4 + k]));
                    end
                    model_reset_clk();
                    repeat (10) @(posedge ring_clk);
                    clear_reset_status("READ across a clk reset");
                end
                $display("reset: READ across a 19.5 ns clk reset, %0d answered in full, %0d answered RESET", complete, met_reset);
                if (complete == 0 || met_reset == 0)
                    report_error("READ across a clk reset: the pulses did not span the READ");
            end

            // packets across a ring release
            ring_release_framing();
        endtask

        // --------------------------------------------------------------------
        // Memory test by ring readback
        // --------------------------------------------------------------------

        function automatic octet_t lattice_pattern(input int address, input bit invert);
            int node;
            octet_t value;
            node = address >> 2;
            case (address & 3)
                0:       value = octet_t'(node);
                1:       value = {4'h5, 4'(node >> 8)};
                2:       value = ~octet_t'(node);
                default: value = octet_t'(node) ^ {4'(node >> 8), 4'(node >> 8)} ^ 8'h96;
            endcase
            return invert ? ~value : value;
        endfunction

        function automatic octet_t buffer_pattern(input int address, input bit invert);
            int word;
            octet_t value;
            word = address >> 3;
            case (address & 7)
                0:       value = octet_t'(word);
                1:       value = {6'h2A, 2'(word >> 8)};
                2:       value = ~octet_t'(word);
                3:       value = 8'h3C;
                4:       value = octet_t'(word) ^ 8'hA5;
                5:       value = {2'(word >> 8), 6'h15};
                6:       value = 8'hC3;
                default: value = octet_t'(word * 7);
            endcase
            return invert ? ~value : value;
        endfunction

        task automatic memory_pass(input bit invert);
            octet_t sent_bytes[$];
            int     sent_lengths[$];
            int     errors;

            // lattice as broadcast bursts, error buffer as unicast bursts
            for (int base = 0; base < 16384 + 8192; base += 256) begin
                octets_t packet;
                bit      lattice;
                lattice = base < 16384;
                packet  = packet_header(PACKET_WRITE, lattice ? BROADCAST : node_id,
                                        lattice ? LATTICE_BASE + 16'(base) : ERROR_BUFFER_BASE + 16'(base - 16384), 255);
                for (int i = 0; i < 256; i++)
                    packet.push_back(lattice ? lattice_pattern(base + i, invert) : buffer_pattern(base - 16384 + i, invert));
                packet.push_back(8'h00);
                ring_send(packet);
                foreach (packet[i])
                    sent_bytes.push_back(packet[i]);
                sent_lengths.push_back(packet.size());
            end
            foreach (sent_lengths[p]) begin
                octets_t sent;
                octets_t back;
                bit      received;
                repeat (sent_lengths[p])
                    sent.push_back(sent_bytes.pop_front());
                ring_receive(back, received);
                if (!received) begin
                    report_error($sformatf("memory test burst %0d not returned", p));
                    return;
                end
                if (check_echo(sent, back, $sformatf("memory test burst %0d", p)) != 8'h00)
                    report_error($sformatf("memory test burst %0d answered a STATUS", p));
            end
            expect_ring_status(8'h00, "after the memory test writes");

            // every word read back
            errors = 0;
            for (int base = 0; base < 16384 + 8192; base += 8) begin
                octets_t data;
                bit      lattice;
                lattice = base < 16384;
                read_bytes(lattice ? LATTICE_BASE + 16'(base) : ERROR_BUFFER_BASE + 16'(base - 16384), 8, data);
                foreach (data[i]) begin
                    octet_t expected;
                    expected = lattice ? lattice_pattern(base + i, invert) : buffer_pattern(base - 16384 + i, invert);
                    if (data[i] != expected) begin
                        errors++;
                        if (errors <= 8)
                            report_error($sformatf("memory test: byte %04h reads %02h, expected %02h",
                                                   lattice ? LATTICE_BASE + 16'(base + i) : ERROR_BUFFER_BASE + 16'(base - 16384 + i),
                                                   data[i], expected));
                    end
                end
            end
            $display("memory: pattern %0d, %0d bytes checked, %0d wrong", invert, 16384 + 8192, errors);
        endtask

        // With scan_mode high every macro is disabled, so ring writes to one
        // word of each macro leave the pattern of the pass before.
        task automatic scan_mode_writes();
            octet_t status;
            int     nodes [2];
            nodes = '{0, 2048};

            @(negedge clk);
            scan_mode = 1'b1;
            foreach (nodes[h]) begin
                octets_t words;
                for (int i = 0; i < 16; i++)
                    words.push_back(~lattice_pattern(4 * nodes[h] + i, 1'b0));
                ring_write(node_id, LATTICE_BASE + 16'(4 * nodes[h]), words, status);
            end
            begin
                octets_t word;
                for (int i = 0; i < 8; i++)
                    word.push_back(~buffer_pattern(8 * 100 + i, 1'b0));
                ring_write(node_id, ERROR_BUFFER_BASE + 16'(8 * 100), word, status);
            end
            settle(40);
            @(negedge clk);
            scan_mode = 1'b0;
            settle(4);
            clear_ring_status();

            // nodes 0 to 3 and 2048 to 2051 lie in the four lo and the four hi macros
            foreach (nodes[h])
                for (int p = nodes[h]; p < nodes[h] + 4; p += 2) begin
                    octets_t data;
                    read_bytes(LATTICE_BASE + 16'(4 * p), 8, data);
                    foreach (data[i])
                        if (data[i] != lattice_pattern(4 * p + i, 1'b0))
                            report_error($sformatf("lattice byte %04h reads %02h after a WRITE with scan_mode high, expected %02h",
                                                   LATTICE_BASE + 16'(4 * p + i), data[i], lattice_pattern(4 * p + i, 1'b0)));
                end
            begin
                octets_t data;
                read_bytes(ERROR_BUFFER_BASE + 16'(8 * 100), 8, data);
                foreach (data[i])
                    if (data[i] != buffer_pattern(8 * 100 + i, 1'b0))
                        report_error($sformatf("error buffer byte %04h reads %02h after a WRITE with scan_mode high, expected %02h",
                                               ERROR_BUFFER_BASE + 16'(8 * 100 + i), data[i], buffer_pattern(8 * 100 + i, 1'b0)));
            end
        endtask

        task automatic run_memory();
            start_run("");
            memory_pass(1'b0);
            scan_mode_writes();
        endtask

        // --------------------------------------------------------------------
        // Register map and ring protocol
        // --------------------------------------------------------------------

        task automatic expect_address_error_read(input logic [15:0] address);
            octets_t data;
            octet_t  status;
            ring_read(node_id, address, 1, data, status);
            if (status != STATUS_ADDRESS || data.size() != 1 || data[0] != 8'h00)
                report_error($sformatf("READ of unmapped %04h answered STATUS %02h", address, status));
            expect_ring_status(STATUS_ADDRESS, $sformatf("READ of unmapped %04h", address));
        endtask

        // Writes a pattern into every writable register, in bursts of up to
        // eight mapped bytes taken in ascending or descending order.
        task automatic write_register_space(input octet_t seed, input bit descending);
            int starts[$];
            int ends[$];
            int a;
            a = 16'h0012;
            while (a < 16'h0400) begin
                int b;
                if (!register_mapped(16'(a))) begin
                    a++;
                    continue;
                end
                b = a;
                while (b < a + 8 && b < 16'h0400 && register_mapped(16'(b)))
                    b++;
                starts.push_back(a);
                ends.push_back(b);
                a = b;
            end
            for (int n = 0; n < starts.size(); n++) begin
                int      burst;
                octets_t pattern;
                burst = descending ? starts.size() - 1 - n : n;
                for (int b = starts[burst]; b < ends[burst]; b++)
                    pattern.push_back(octet_t'((b * 37) ^ (b >> 3) ^ seed));
                write_bytes(16'(starts[burst]), pattern);
            end
        endtask

        task automatic run_registers();
            octets_t packet;
            octets_t back;
            octets_t data;
            octet_t  status;
            octet_t  value;
            bit      received;

            reset_both();

            // unassigned node: passes other identifiers, takes broadcast writes
            packet = packet_header(PACKET_READ, 6'd0, INK_BASE, 0);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || check_echo(packet, back, "READ for node 0 before enumeration") != 8'h00)
                report_error("READ for node 0 before enumeration not forwarded unchanged");
            ring_write(BROADCAST, INK_BASE + 16'h0019, '{8'h77}, status);
            if (status != 8'h00)
                report_error($sformatf("broadcast WRITE before enumeration answered STATUS %02h", status));
            ring_enumerate(6'd0, 1);
            read_matrix_size();
            model_write(INK_BASE + 16'h0019, 8'h77);
            clear_reset_status("after reset");

            // defaults
            check_registers(16'h0000, 16'h0400, "default");
            check_pixel_status(1'b0, "default");
            expect_ring_status(8'h00, "default");

            // every writable register, upward and then downward, so that a
            // write that also lands in another register is seen either way
            write_register_space(8'h3D, 1'b0);
            check_registers(16'h0000, 16'h0400, "written upward");
            write_register_space(8'hA6, 1'b1);
            write_bytes(COL_PHASE_ADDRESS, '{octet_t'(matrix_size - 1), 8'h01});
            check_registers(16'h0000, 16'h0400, "written downward");
            write_bytes(COL_PHASE_ADDRESS, '{octet_t'(matrix_size), 8'hFF});
            check_registers(COL_PHASE_ADDRESS, 2, "phase written with N or more");

            // read-only and write-1-to-clear registers
            ring_write(node_id, MATRIX_SIZE_ADDRESS, '{8'h03}, status);
            ring_write(node_id, NODE_ID_ADDRESS, '{8'h21}, status);
            clear_ring_status();
            check_registers(16'h0000, 2, "NODE_ID after a write");
            check_registers(MATRIX_SIZE_ADDRESS, 1, "MATRIX_SIZE after a write");
            expect_address_error_read(16'h0002);
            expect_address_error_read(16'h000F);
            expect_address_error_read(16'h0014);
            expect_address_error_read(16'h0027);
            expect_address_error_read(16'h0040);
            expect_address_error_read(16'h0121);
            expect_address_error_read(16'h01C0);
            expect_address_error_read(16'h02E1);
            expect_address_error_read(16'h0400);
            expect_address_error_read(16'h3FFF);
            expect_address_error_read(16'hA000);
            expect_address_error_read(16'hFFFF);
            if (matrix_size < 8)
                expect_address_error_read(MATRIX_BASE + 16'(matrix_size));

            // sticky RING_STATUS: a write of 0 leaves it, a write of 1 clears it
            ring_read(node_id, 16'h0003, 1, data, status);
            write_bytes(RING_STATUS_ADDRESS, '{8'h00});
            read_ring_status(value);
            if (value != STATUS_ADDRESS)
                report_error($sformatf("RING_STATUS %02h after writing 0, expected 01", value));
            write_bytes(RING_STATUS_ADDRESS, '{8'h01});
            expect_ring_status(8'h00, "after writing 1 to RING_STATUS");
            write_bytes(PIXEL_STATUS_ADDRESS, '{8'h01});
            check_pixel_status(1'b0, "after writing 1 to PIXEL_STATUS");

            // a register burst across an unmapped byte
            ring_write(node_id, INK_BASE + 16'h0005, '{8'h12, 8'h0B, 8'h9C, 8'h44, 8'h45}, status);
            if (status != STATUS_ADDRESS)
                report_error($sformatf("register burst across 0027 answered STATUS %02h", status));
            model_write(INK_BASE + 16'h0005, 8'h12);
            model_write(INK_BASE + 16'h0006, 8'h0B);
            model_write(INK_BASE + 16'h0008, 8'h44);
            model_write(INK_BASE + 16'h0009, 8'h45);
            clear_ring_status();
            check_registers(INK_BASE, 16, "register burst across an unmapped byte");
            ring_write(node_id, 16'hA000, '{8'h01, 8'h02}, status);
            if (status != STATUS_ADDRESS)
                report_error($sformatf("WRITE at A000 answered STATUS %02h", status));
            clear_ring_status();

            // macro bursts of whole aligned words only
            for (int p = 0; p < 4; p++)
                for (int n = 0; n < 4; n++)
                    lattice_image[4 * p + n] = octet_t'(16 * p + n + 1);
            begin
                octets_t words;
                for (int i = 0; i < 16; i++)
                    words.push_back(lattice_image[i]);
                write_bytes(LATTICE_BASE, words);
            end
            ring_write(node_id, LATTICE_BASE, '{8'hE1, 8'hE2, 8'hE3}, status);
            if (status != STATUS_ADDRESS)
                report_error($sformatf("lattice WRITE of 3 bytes answered STATUS %02h", status));
            ring_write(node_id, LATTICE_BASE + 16'h0002, '{8'hE1, 8'hE2, 8'hE3, 8'hE4}, status);
            if (status != STATUS_ADDRESS)
                report_error($sformatf("unaligned lattice WRITE answered STATUS %02h", status));
            ring_write(node_id, ERROR_BUFFER_BASE, '{8'hE1, 8'hE2, 8'hE3, 8'hE4}, status);
            if (status != STATUS_ADDRESS)
                report_error($sformatf("error buffer WRITE of 4 bytes answered STATUS %02h", status));
            // a READ may start at any byte of a macro word
            ring_read(node_id, LATTICE_BASE + 16'h0001, 4, data, status);
            if (status != 8'h00)
                report_error($sformatf("unaligned lattice READ answered STATUS %02h", status));
            for (int i = 0; i < 4; i++)
                if (data[i] != lattice_image[i + 1])
                    report_error($sformatf("unaligned lattice READ byte %0d is %02h, not %02h", i, data[i], lattice_image[i + 1]));
            clear_ring_status();
            check_lattice(0, 4, "after refused macro bursts");

            // READ longer than 8 bytes and broadcast READ
            packet = packet_header(PACKET_READ, node_id, INK_BASE, 8);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || (back[back.size() - 1] & STATUS_ADDRESS) == 0)
                report_error($sformatf("READ of 9 bytes not answered with ADDRESS:%s", packet_text(back)));
            clear_ring_status();
            packet = packet_header(PACKET_READ, BROADCAST, INK_BASE, 0);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || check_echo(packet, back, "broadcast READ") != STATUS_ADDRESS)
                report_error("broadcast READ not forwarded with ADDRESS");
            clear_ring_status();

            // packet shorter than its COUNT
            packet = packet_header(PACKET_WRITE, node_id, INK_BASE, 3);
            packet.push_back(reg_model[INK_BASE]);
            packet.push_back(reg_model[INK_BASE + 1]);
            ring_send(packet);
            repeat (40) @(posedge ring_clk);
            flush_received();
            read_ring_status(value);
            if ((value & STATUS_ADDRESS) == 0)
                report_error($sformatf("RING_STATUS %02h after a packet shorter than its COUNT, no ADDRESS", value));
            clear_ring_status();

            // packets for other nodes pass unchanged
            ring_write(OTHER_NODE, INK_BASE, '{8'h99}, status);
            if (status != 8'h00)
                report_error($sformatf("WRITE for another node returned STATUS %02h", status));
            packet = packet_header(PACKET_READ, OTHER_NODE, INK_BASE, 3);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || check_echo(packet, back, "READ for another node") != 8'h00)
                report_error("READ for another node not forwarded unchanged");
            packet = packet_header(PACKET_RESPONSE, OTHER_NODE, INK_BASE, 1);
            packet.push_back(8'hA1);
            packet.push_back(8'hA2);
            packet.push_back(8'h00);
            ring_send(packet);
            ring_receive(back, received);
            if (!received || check_echo(packet, back, "RESPONSE of another node") != 8'h00)
                report_error("RESPONSE of another node not forwarded unchanged");
            check_registers(INK_BASE, 1, "after packets for another node");

            // A packet that arrives while the node sends a RESPONSE is dropped.
            // The WRITE is sent later at each step, through the end of the
            // RESPONSE, and must either vanish with DROPPED or come back whole,
            // never joined to the RESPONSE.
            begin
                int dropped;
                int passed;
                dropped = 0;
                passed  = 0;
                for (int delay = 0; delay < 16; delay++) begin
                    int      starts;
                    octets_t request;
                    octets_t response;
                    bit      came_back;
                    request = packet_header(PACKET_READ, node_id, INPUT_CURVE_BASE, 7);
                    request.push_back(8'h00);
                    packet = packet_header(PACKET_WRITE, OTHER_NODE, INK_BASE, 0);
                    packet.push_back(octet_t'(8'h40 + delay));
                    packet.push_back(8'h00);
                    starts = rx_starts;
                    ring_send(request);
                    for (int waited = 0; rx_starts == starts && waited < RING_TIMEOUT; waited++)
                        @(posedge ring_clk);
                    repeat (delay) @(posedge ring_clk);
                    ring_send(packet);

                    // RESPONSE first, then the WRITE or nothing
                    ring_receive(response, received);
                    if (!received || response.size() != 13 || response[0] != {PACKET_RESPONSE, node_id}
                            || response[1] != INPUT_CURVE_BASE[15:8] || response[2] != INPUT_CURVE_BASE[7:0]
                            || response[3] != 8'h07 || (response[12] & ~STATUS_DROPPED) != 8'h00)
                        report_error($sformatf("RESPONSE with a WRITE sent %0d cycles into it malformed:%s",
                                               delay, packet_text(response)));
                    else
                        for (int i = 0; i < 8; i++)
                            if (response[4 + i] != reg_model[INPUT_CURVE_BASE + i])
                                report_error($sformatf("RESPONSE with a WRITE sent %0d cycles into it: byte %0d reads %02h, expected %02h",
                                                       delay, i, response[4 + i], reg_model[INPUT_CURVE_BASE + i]));
                    repeat (40) @(posedge ring_clk);
                    came_back = rx_lengths.size() != 0;
                    if (came_back) begin
                        ring_receive(back, received);
                        if (check_echo(packet, back, $sformatf("WRITE sent %0d cycles into a RESPONSE", delay)) != 8'h00)
                            report_error($sformatf("WRITE sent %0d cycles into a RESPONSE returned with a STATUS", delay));
                    end
                    expect_silence(20, $sformatf("WRITE sent %0d cycles into a RESPONSE", delay));

                    // DROPPED exactly when the WRITE vanished
                    read_ring_status(value);
                    if (came_back && value != 8'h00)
                        report_error($sformatf("WRITE sent %0d cycles into a RESPONSE came back, RING_STATUS %02h", delay, value));
                    if (!came_back && value != STATUS_DROPPED)
                        report_error($sformatf("WRITE sent %0d cycles into a RESPONSE vanished, RING_STATUS %02h", delay, value));
                    if (value != 8'h00)
                        clear_ring_status();
                    if (passed > 0 && !came_back)
                        report_error($sformatf("WRITE sent %0d cycles into a RESPONSE dropped after an earlier one passed", delay));
                    if (came_back)
                        passed++;
                    else
                        dropped++;
                end
                $display("registers: WRITE sent into a RESPONSE, %0d dropped, %0d passed after it", dropped, passed);
                if (dropped == 0 || passed == 0)
                    report_error("WRITE sent into a RESPONSE: the sweep did not span the end of the RESPONSE");
            end

            // repeated enumeration from another identifier
            ring_enumerate(6'd5, 1);
            check_registers(NODE_ID_ADDRESS, 1, "NODE_ID after ENUM from 5");
            ring_enumerate(6'd0, 1);

            // a clk reset restores the clk registers, a ring reset keeps them
            write_bytes(INK_BASE, '{8'h55});
            assert_ring_reset();
            repeat (3) @(posedge ring_clk);
            release_ring_reset();
            wait_ring_ready();
            ring_enumerate(6'd0, 1);
            check_registers(16'h0000, 16'h0400, "after a ring reset");
            clk_reset_pulse(4);
            clear_ring_status();
            check_registers(16'h0000, 16'h0400, "after a clk reset");
            check_pixel_status(1'b0, "after a clk reset");
        endtask

        // --------------------------------------------------------------------
        // Test selection
        // --------------------------------------------------------------------

        task automatic run(input string name);
            case (name)
                "workload":   run_case("workload", 1'b1);
                "odd_lines":  run_odd_lines();
                "busy":       run_busy();
                "reset":      run_reset();
                "gaps":       run_gaps();
                "stall":      run_stall();
                "short_long": run_case("short_long", 1'b0);
                "phases":     run_case("phases", 1'b0);
                "light_tone": run_case("light_tone", 1'b0);
                "markers":    run_markers();
                "memory":     run_memory();
                "registers":  run_registers();
                default:      report_error($sformatf("unknown test %s", name));
            endcase
        endtask

    endclass

    // ------------------------------------------------------------------------
    // Start
    // ------------------------------------------------------------------------

    htp_tests tests;

    initial begin
        int seed;
        for (int a = 0; a < 1024; a++) begin
            reg_model[a]   = 8'h00;
            reg_written[a] = 1'b0;
        end
        for (int i = 0; i < 16384; i++)
            lattice_image[i] = 8'h00;
        for (int i = 0; i < MAX_PIXELS; i++) begin
            accept_cycle[i] = 0;
            depart_cycle[i] = 0;
            line_first[i]   = 1'b0;
            bubble_ok[i]    = 1'b0;
        end
        tests = new();
        tests.model_reset_clk();

        void'($value$plusargs("test=%s", test_name));
        verbose = $test$plusargs("verbose");
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
        $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

        tests.run(test_name);

        repeat (20) @(posedge clk);
        $display("test %s done at %0.1f us", test_name, $realtime / 1000.0);
        finish_run();
    end

endmodule
