// ----------------------------------------------------------------------------
// crossing_reset_tb.sv : one-side resets across the crossing FIFO pops
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module crossing_reset_tb;

    localparam real CLK_HALF      = 4.854;
    localparam real RING_HALF     = 10.0;
    localparam real RING_START    = 3.7;
    localparam int  CLK_CYCLES    = 100;
    localparam int  RING_CYCLES   = 48;
    localparam int  PUSH_CYCLE    = 14;
    localparam int  REPORT_LIMIT  = 3;

    // The reader keeps popping until its synchronizer shows the writer's
    // clear request, two of its own edges after the reset, so each sweep
    // starts more than two reader periods before the pop edge.
    localparam real SWEEP_STEP    = 0.02;
    localparam real REQUEST_FROM  = -20.5;
    localparam real RESPONSE_FROM = -41.0;
    localparam real SWEEP_AFTER   = 2.0;

    localparam logic [24:0] REQUEST_WORD  = {1'b0, 16'h0213, 8'hC8};
    localparam logic [9:0]  RESPONSE_WORD = {1'b1, 1'b0, 8'hC8};

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic        clk                   = 1'b0;
    logic        rst_n                 = 1'b1;
    logic        ring_clk              = 1'b0;
    logic        ring_rst_n            = 1'b1;
    logic        scan_en               = 1'b0;
    logic        pipe_idle             = 1'b1;
    logic        pixel_request_take    = 1'b0;
    logic        pixel_response_push   = 1'b0;
    logic        pixel_response_read   = 1'b0;
    logic        pixel_response_busy   = 1'b0;
    logic [7:0]  pixel_response_data   = '0;
    logic        ring_request_push     = 1'b0;
    logic        ring_request_read     = 1'b0;
    logic [15:0] ring_request_address  = '0;
    logic [7:0]  ring_request_data     = '0;

    logic        pixel_flush;
    logic        pixel_request_valid;
    logic        pixel_request_read;
    logic [15:0] pixel_request_address;
    logic [7:0]  pixel_request_data;
    logic        pixel_response_full;
    logic        ring_pixel_reset;
    logic        ring_crossing_clear;
    logic        ring_pixel_idle;
    logic        ring_request_full;
    logic        ring_response_valid;
    logic        ring_response_read;
    logic        ring_response_busy;
    logic [7:0]  ring_response_data;

    ring_bridge dut (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .pipe_idle             (pipe_idle),
        .pixel_flush           (pixel_flush),
        .pixel_request_valid   (pixel_request_valid),
        .pixel_request_read    (pixel_request_read),
        .pixel_request_address (pixel_request_address),
        .pixel_request_data    (pixel_request_data),
        .pixel_request_take    (pixel_request_take),
        .pixel_response_push   (pixel_response_push),
        .pixel_response_read   (pixel_response_read),
        .pixel_response_busy   (pixel_response_busy),
        .pixel_response_data   (pixel_response_data),
        .pixel_response_full   (pixel_response_full),
        .ring_clk              (ring_clk),
        .ring_rst_n            (ring_rst_n),
        .ring_pixel_reset      (ring_pixel_reset),
        .ring_crossing_clear   (ring_crossing_clear),
        .ring_pixel_idle       (ring_pixel_idle),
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

    // ------------------------------------------------------------------------
    // Head monitors
    // ------------------------------------------------------------------------

    // Each head register holds a loaded word for a whole cycle of its own
    // clock, so sampling at the falling edge sees every word it took.
    logic [24:0] request_head;
    logic [9:0]  response_head;
    bit          watch         = 1'b0;
    bit          head_took     = 1'b0;
    bit          head_wrong    = 1'b0;
    string       wrong_text    = "";

    assign request_head  = {pixel_request_read, pixel_request_address, pixel_request_data};
    assign response_head = {ring_response_read, ring_response_busy, ring_response_data};

    always @(negedge clk) begin
        if (watch && pixel_request_valid !== 1'b0) begin
            if (pixel_request_valid === 1'b1 && request_head === REQUEST_WORD) begin
                head_took = 1'b1;
            end else if (!head_wrong) begin
                head_wrong = 1'b1;
                wrong_text = $sformatf("valid %b, read %b, address %04h, data %02h",
                                       pixel_request_valid, pixel_request_read,
                                       pixel_request_address, pixel_request_data);
            end
        end
    end

    always @(negedge ring_clk) begin
        if (watch && ring_response_valid !== 1'b0) begin
            if (ring_response_valid === 1'b1 && response_head === RESPONSE_WORD) begin
                head_took = 1'b1;
            end else if (!head_wrong) begin
                head_wrong = 1'b1;
                wrong_text = $sformatf("valid %b, read %b, busy %b, data %02h",
                                       ring_response_valid, ring_response_read,
                                       ring_response_busy, ring_response_data);
            end
        end
    end

    // ------------------------------------------------------------------------
    // One point
    // ------------------------------------------------------------------------

    // Every point starts with both sides in reset and both clocks low, and
    // restarts the clocks at the same phase, so the pop falls at the same
    // offset from the start of each point.
    realtime point_start;
    realtime pop_offset;
    bit      pop_seen;

    task automatic run_clocks();
        fork
            repeat (CLK_CYCLES) begin
                #(CLK_HALF) clk = 1'b1;
                #(CLK_HALF) clk = 1'b0;
            end
            begin
                #(RING_START);
                repeat (RING_CYCLES) begin
                    #(RING_HALF) ring_clk = 1'b1;
                    #(RING_HALF) ring_clk = 1'b0;
                end
            end
        join
    endtask

    task automatic wait_until(input realtime offset);
        if (point_start + offset > $realtime)
            #(point_start + offset - $realtime);
    endtask

    // Side 0 pushes a request and resets the ring side, side 1 pushes a
    // response and resets the clk side. The inputs are left at a word that
    // is never pushed, so a slot written twice shows in the head.
    task automatic push_word(input int side);
        if (side == 0) begin
            repeat (PUSH_CYCLE) @(negedge ring_clk);
            ring_request_push    = 1'b1;
            ring_request_read    = REQUEST_WORD[24];
            ring_request_address = REQUEST_WORD[23:8];
            ring_request_data    = REQUEST_WORD[7:0];
            @(negedge ring_clk);
            ring_request_push    = 1'b0;
            ring_request_read    = 1'b1;
            ring_request_address = 16'hFFFF;
            ring_request_data    = 8'hFF;
        end else begin
            repeat (2 * PUSH_CYCLE) @(negedge clk);
            pixel_response_push = 1'b1;
            pixel_response_read = RESPONSE_WORD[9];
            pixel_response_busy = RESPONSE_WORD[8];
            pixel_response_data = RESPONSE_WORD[7:0];
            @(negedge clk);
            pixel_response_push = 1'b0;
            pixel_response_read = 1'b0;
            pixel_response_busy = 1'b1;
            pixel_response_data = 8'hFF;
        end
    endtask

    task automatic run_point(input int side, input bit sweep, input realtime reset_offset);
        point_start = $realtime;
        head_took   = 1'b0;
        head_wrong  = 1'b0;
        wrong_text  = "";
        pop_seen    = 1'b0;

        fork
            // releases between edges
            begin
                wait_until(40.3);
                ring_rst_n = 1'b1;
                wait_until(41.1);
                rst_n = 1'b1;
                watch = 1'b1;
                push_word(side);
            end

            // pop edge of the reference point
            if (!sweep) begin
                if (side == 0)
                    @(posedge pixel_request_valid);
                else
                    @(posedge ring_response_valid);
                pop_offset = $realtime - point_start;
                pop_seen   = 1'b1;
            end

            // reset of the writing side only
            if (sweep) begin
                wait_until(pop_offset + reset_offset);
                if (side == 0)
                    ring_rst_n = 1'b0;
                else
                    rst_n = 1'b0;
            end
        join_none

        run_clocks();
        disable fork;

        watch      = 1'b0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #1.0;
    endtask

    // ------------------------------------------------------------------------
    // Sweeps
    // ------------------------------------------------------------------------

    int    failures = 0;
    string failure_text [$];

    task automatic sweep(input int side, input realtime sweep_from);
        string   name;
        string   reset_name;
        int      points;
        int      took;
        int      empty;
        int      wrong;
        realtime wrong_first;
        realtime wrong_last;

        name       = (side == 0) ? "request" : "response";
        reset_name = (side == 0) ? "ring_rst_n" : "rst_n";
        points     = int'((SWEEP_AFTER - sweep_from) / SWEEP_STEP) + 1;

        run_point(side, 1'b0, 0.0);
        if (!pop_seen || head_wrong || !head_took) begin
            if (!head_wrong)
                wrong_text = "no pop";
            failures++;
            failure_text.push_back($sformatf("%s reference point: the head did not take the pushed word (%s)",
                                             name, wrong_text));
            return;
        end

        took  = 0;
        empty = 0;
        wrong = 0;
        for (int i = 0; i < points; i++) begin
            realtime offset;
            offset = sweep_from + i * SWEEP_STEP;
            run_point(side, 1'b1, offset);
            if (head_wrong) begin
                if (wrong == 0)
                    wrong_first = offset;
                wrong_last = offset;
                wrong++;
                failures++;
                if (wrong <= REPORT_LIMIT)
                    failure_text.push_back($sformatf("%s, %s %+0.3f ns from the pop edge: %s",
                                                     name, reset_name, offset, wrong_text));
            end else if (head_took) begin
                took++;
            end else begin
                empty++;
            end
        end

        $display("CHECK %s head, %s %+0.3f to %+0.3f ns from the pop edge at %0.3f ns: %0d points, %0d took the word, %0d stayed not valid, %0d held another word",
                 name, reset_name, sweep_from, sweep_from + (points - 1) * SWEEP_STEP, pop_offset,
                 points, took, empty, wrong);
        if (wrong != 0)
            $display("CHECK %s head held another word with %s from %+0.3f to %+0.3f ns", name, reset_name, wrong_first, wrong_last);
    endtask

    // Resets fall after time 0 so that every asynchronous reset sees an edge.
    initial begin
        #1.0;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #1.0;

        sweep(0, REQUEST_FROM);
        sweep(1, RESPONSE_FROM);

        if (failures == 0) begin
            $display("CROSSING_RESET PASS");
        end else begin
            $display("CROSSING_RESET FAIL: %0d points, the first of each sweep:", failures);
            foreach (failure_text[i])
                $display("  %s", failure_text[i]);
        end
        $finish;
    end

endmodule
