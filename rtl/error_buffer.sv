// ----------------------------------------------------------------------------
// error_buffer.sv : lane-1 error sums between lines
// ----------------------------------------------------------------------------

module error_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        scan_mode,

    input  logic        ink_valid,
    input  logic        ink_sol,
    input  logic        ink_eol,
    input  logic        ink_sop,
    output logic [31:0] carried_error,

    input  logic        sum_take,
    input  logic        sum_sol,
    input  logic        sum_eol,
    input  logic [39:0] sum_partial,
    input  logic [23:0] sum_share3,
    input  logic        lane_busy,

    input  logic        macro_owned,
    input  logic        ebuf_access,
    input  logic        ebuf_write,
    input  logic [9:0]  ebuf_word,
    input  logic [63:0] ebuf_write_data,
    output logic [63:0] ebuf_read_data,
    output logic        ebuf_idle
);

    // ------------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------------

    logic        read_slot;
    logic        read_issue;
    logic        write_issue;
    logic [10:0] read_word;
    logic [9:0]  write_word;
    logic [63:0] write_data;
    logic        macro_enable;
    logic        macro_write;
    logic [9:0]  macro_address;
    logic [63:0] macro_write_data;
    logic [63:0] macro_read_data;

    // The ring owns the port only from its access to the end of its claim,
    // since a claim that CHECK refuses must leave a line in flight alone.
    // Otherwise even and odd cycles alternate between the read-ahead and the
    // write-behind. Every register of this unit reaches the port, so rst_n
    // is the copy of the reset that asserts at an edge.
    assign macro_enable     = macro_owned ? ebuf_access : (read_issue | write_issue);
    assign macro_write      = macro_owned ? ebuf_write : write_issue;
    assign macro_address    = macro_owned ? ebuf_word : (read_slot ? read_word[9:0] : write_word);
    assign macro_write_data = macro_owned ? ebuf_write_data : write_data;

    htp_sram_1024x64 error_buffer (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (macro_read_data)
    );

    // A ring read lands in queue entry 0 at the edge after its access. The
    // access has emptied the queue, and the read-ahead fetches again once the
    // claim ends.
    logic       ring_capture;
    logic [1:0] ring_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot    <= 1'b0;
            ring_capture <= 1'b0;
        end else begin
            read_slot    <= ~read_slot;
            ring_capture <= macro_owned & ebuf_access & ~ebuf_write;
        end
    end

    assign ring_entry = {1'b0, ring_capture};

    // ------------------------------------------------------------------------
    // Column of the pixel at the threshold stage
    // ------------------------------------------------------------------------

    logic        stage_clk;
    logic [10:0] column_next;
    logic [10:0] column;
    logic [10:0] column_next_d;
    logic        line_page;
    logic        line_page_d;
    logic        page;
    logic [11:0] previous_length;
    logic [11:0] previous_length_d;
    logic        line_end;

    htp_clock_gate stage_gate (
        .clk         (clk),
        .enable      (ink_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    assign line_end          = ink_valid & ink_eol;
    assign column            = ink_sol ? 11'd0 : column_next;
    assign page              = ink_sol ? ink_sop : line_page;
    assign line_page_d       = ink_valid ? page : line_page;
    assign column_next_d     = ink_valid ? (ink_eol ? 11'd0 : column + 11'd1) : column_next;
    assign previous_length_d = line_end ? ((column >= 11'd15) ? {1'b0, column} + 12'd1 : 12'd0) : previous_length;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_next     <= '0;
            previous_length <= '0;
        end else begin
            column_next     <= column_next_d;
            previous_length <= previous_length_d;
        end
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
            line_page <= 1'b0;
        end else begin
            line_page <= page;
        end
    end

    // Compares against the previous length are made a cycle ahead for the
    // next column, so the carried error leaves flip-flops through muxes only.
    logic start_in_range;
    logic next_in_range_d;
    logic pair_in_range;
    logic word_zero;

    assign next_in_range_d = {1'b0, column_next_d} < previous_length_d;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_in_range <= 1'b0;
            pair_in_range  <= 1'b0;
        end else begin
            start_in_range <= (previous_length_d != 12'd0);
            pair_in_range  <= ({1'b0, column_next_d[10:1], 1'b0} < previous_length_d);
        end
    end

    assign word_zero = ink_sol | (column_next[10:1] == 10'd0);

    // ------------------------------------------------------------------------
    // Read-ahead
    // ------------------------------------------------------------------------

    // Word 0 of every line is also kept in head_word as it is written. When
    // a line is shorter than the one before, the read-ahead has fetched a
    // word past its end, and no read slot is left to fetch the next line's
    // first word in time. The queue holds words 1 onward of the line at the
    // threshold stage, at most two including a read in flight. A line end
    // drops the rest of the line, and a ring access drops everything, so the
    // words are fetched again once the ring has finished.
    logic [63:0] head_word;
    logic [63:0] queue_word [2];
    logic [1:0]  queue_count;
    logic [1:0]  queue_after;
    logic        queue_head;
    logic        queue_head_d;
    logic        queue_fill;
    logic        read_pending;
    logic        read_target;
    logic [10:0] fetch_word;
    logic [10:0] budget;
    logic        fetch_more;
    logic        queue_pop;

    assign budget      = 11'((previous_length + 12'd1) >> 1);
    assign queue_pop   = ink_valid & ~ink_eol & column[0] & ~word_zero & pair_in_range;
    assign queue_after = line_end ? 2'd0 : queue_count - {1'b0, queue_pop};
    assign fetch_more  = line_end ? (column >= 11'd15) : (fetch_word < budget);
    assign read_word   = line_end ? 11'd1 : fetch_word;
    assign read_issue  = read_slot & ~macro_owned & fetch_more & (queue_after != 2'd2);

    always_comb begin
        queue_head_d = queue_head;
        if (macro_owned || line_end) begin
            queue_head_d = queue_fill;
        end else if (queue_pop) begin
            queue_head_d = ~queue_head;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_word   <= 11'd1;
            queue_count  <= '0;
            queue_head   <= 1'b0;
            queue_fill   <= 1'b0;
            read_pending <= 1'b0;
            read_target  <= 1'b0;
        end else if (macro_owned) begin
            fetch_word   <= 11'd1;
            queue_count  <= '0;
            queue_head   <= queue_head_d;
            read_pending <= 1'b0;
        end else begin
            fetch_word   <= read_issue ? read_word + 11'd1 : read_word;
            queue_count  <= queue_after + {1'b0, read_issue};
            queue_head   <= queue_head_d;
            queue_fill   <= queue_fill ^ read_issue;
            read_pending <= read_issue;
            read_target  <= queue_fill;
        end
    end

    // Each entry captures the macro output directly on its own gated clock.
    for (genvar i = 0; i < 2; i++) begin : g_queue
        logic capture_clk;

        htp_clock_gate capture_gate (
            .clk         (clk),
            .enable      ((read_pending & (read_target == 1'(i))) | ring_entry[i]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        logic [63:0] captured;

        always_ff @(posedge capture_clk or negedge rst_n) begin
            if (!rst_n) begin
                captured <= '0;
            end else begin
                captured <= macro_read_data;
            end
        end

        assign queue_word[i] = captured;
    end

    assign ebuf_read_data = queue_word[0];

    // ------------------------------------------------------------------------
    // Carried error
    // ------------------------------------------------------------------------

    // Within a line the carried error is picked by selects formed a cycle
    // ahead from the next state, one copy per ink, so only an AND-OR and the
    // line-start select lie between the words and the pre-add. The six bits
    // pick the low or high half of head_word or a queue entry, and all are
    // clear out of range and in a line that starts a page. The keep
    // attributes stop synthesis from merging the copies.
    logic [2:0]  source_d;
    logic [5:0]  carried_select_d;
    logic [31:0] start_error;
    logic [31:0] continued_error;

    assign source_d = (column_next_d[10:1] == 10'd0) ? 3'b001 : (queue_head_d ? 3'b100 : 3'b010);

    always_comb begin
        for (int source = 0; source < 3; source++) begin
            carried_select_d[2 * source]     = next_in_range_d & ~line_page_d & source_d[source] & ~column_next_d[0];
            carried_select_d[2 * source + 1] = next_in_range_d & ~line_page_d & source_d[source] & column_next_d[0];
        end
    end

    for (genvar ink = 0; ink < 4; ink++) begin : carried_copy
        logic [5:0] select;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                select <= '0;
            end else begin
                select <= carried_select_d;
            end
        end

        assign continued_error[ink * 8 +: 8] = ({8{select[0]}} & head_word[ink * 8 +: 8])
                                             | ({8{select[1]}} & head_word[32 + ink * 8 +: 8])
                                             | ({8{select[2]}} & queue_word[0][ink * 8 +: 8])
                                             | ({8{select[3]}} & queue_word[0][32 + ink * 8 +: 8])
                                             | ({8{select[4]}} & queue_word[1][ink * 8 +: 8])
                                             | ({8{select[5]}} & queue_word[1][32 + ink * 8 +: 8]);
    end

    assign start_error   = (start_in_range & ~ink_sop) ? head_word[31:0] : 32'd0;
    assign carried_error = ink_sol ? start_error : continued_error;

    // ------------------------------------------------------------------------
    // Sums S from lane 1
    // ------------------------------------------------------------------------

    logic        sum_clk;
    logic [10:0] sum_column_next;
    logic [10:0] sum_column;
    logic [31:0] sums;
    logic [31:0] low_half;
    logic        push;
    logic [63:0] push_data;
    logic        low_clk;

    assign sum_column = sum_sol ? 11'd0 : sum_column_next;

    for (genvar ink = 0; ink < 4; ink++) begin : g_sum
        logic signed [9:0] partial;
        logic signed [5:0] share3;
        logic signed [7:0] total;

        assign partial = sum_partial[ink*10 +: 10];
        assign share3  = sum_share3[ink*6 +: 6];
        assign total   = 8'(partial + 10'(share3));

        assign sums[ink*8 +: 8] = total;
    end

    htp_clock_gate sum_gate (
        .clk         (clk),
        .enable      (sum_take),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_column_next <= '0;
        end else begin
            sum_column_next <= sum_column + 11'd1;
        end
    end

    htp_clock_gate low_gate (
        .clk         (clk),
        .enable      (sum_take & ~sum_column[0]),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_half <= '0;
        end else begin
            low_half <= sums;
        end
    end

    // A line that ends on an even column flushes a half-filled word.
    assign push      = sum_take & (sum_column[0] | sum_eol);
    assign push_data = sum_column[0] ? {sums, low_half} : {32'd0, sums};

    // ------------------------------------------------------------------------
    // Write-behind
    // ------------------------------------------------------------------------

    logic [63:0] pending_data [2];
    logic [9:0]  pending_word [2];
    logic [1:0]  pending_count;
    logic        pending_head;
    logic        pending_fill;

    assign write_issue = ~read_slot & ~macro_owned & (pending_count != 2'd0);
    assign write_word  = pending_word[pending_head];
    assign write_data  = pending_data[pending_head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= '0;
            pending_head  <= 1'b0;
            pending_fill  <= 1'b0;
        end else begin
            pending_count <= pending_count + {1'b0, push} - {1'b0, write_issue};
            pending_head  <= pending_head ^ write_issue;
            pending_fill  <= pending_fill ^ push;
        end
    end

    for (genvar i = 0; i < 2; i++) begin : g_pending
        logic pending_clk;

        htp_clock_gate pending_gate (
            .clk         (clk),
            .enable      (push & (pending_fill == 1'(i))),
            .test_enable (scan_en),
            .gated_clk   (pending_clk)
        );

        logic [63:0] data;
        logic [9:0]  word;

        always_ff @(posedge pending_clk or negedge rst_n) begin
            if (!rst_n) begin
                data <= '0;
                word <= '0;
            end else begin
                data <= push_data;
                word <= sum_column[10:1];
            end
        end

        assign pending_data[i] = data;
        assign pending_word[i] = word;
    end

    // ------------------------------------------------------------------------
    // Head word
    // ------------------------------------------------------------------------

    // A ring write to word 0 also lands here, so the next line reads what
    // the macro holds. Both sources are taken an edge late, from the pending
    // entry and from the registered ring write, so the input of head_word
    // leaves flip-flops only. The entry is not written again at that edge,
    // and the ring holds the port only while the lanes are idle.
    logic head_clk;
    logic head_load;
    logic head_slot;
    logic head_ring;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_load <= 1'b0;
            head_slot <= 1'b0;
            head_ring <= 1'b0;
        end else begin
            head_load <= push & (sum_column[10:1] == 10'd0);
            head_slot <= pending_fill;
            head_ring <= macro_owned & ebuf_access & ebuf_write & (ebuf_word == 10'd0);
        end
    end

    htp_clock_gate head_gate (
        .clk         (clk),
        .enable      (head_load | head_ring),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_word <= '0;
        end else begin
            head_word <= head_ring ? ebuf_write_data : pending_data[head_slot];
        end
    end

    // ------------------------------------------------------------------------
    // Idle flag
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ebuf_idle <= 1'b1;
        end else begin
            ebuf_idle <= ~lane_busy & (pending_count == 2'd0);
        end
    end

endmodule
