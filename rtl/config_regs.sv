// ----------------------------------------------------------------------------
// config_regs.sv : pixel registers and macro access sequencer
// ----------------------------------------------------------------------------

module config_regs #(
    parameter int MATRIX_SIZE = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        memory_rst_n,
    input  logic        scan_en,

    // requests and responses through ring_bridge
    input  logic        request_valid,
    input  logic        request_read,
    input  logic [15:0] request_address,
    input  logic [7:0]  request_data,
    output logic        request_take,
    input  logic        request_flush,
    output logic        response_push,
    output logic        response_read,
    output logic        response_busy,
    output logic [7:0]  response_data,
    input  logic        response_full,

    // pixel domain state
    input  logic        marker_error,
    input  logic        pipe_idle,
    output logic        macro_claim,
    output logic        macro_owned,

    // macro ports
    output logic        lattice_access,
    output logic        lattice_write,
    output logic [11:0] lattice_node,
    output logic [31:0] lattice_write_data,
    input  logic [31:0] lattice_read_data,
    output logic        ebuf_access,
    output logic        ebuf_write,
    output logic [9:0]  ebuf_word,
    output logic [63:0] ebuf_write_data,
    input  logic [63:0] ebuf_read_data,

    // configuration buses
    output logic [3*33*8-1:0]                      input_knots,
    output logic [4*33*8-1:0]                      output_knots,
    output logic [4*3*8-1:0]                       thresholds,
    output logic [4*3*8-1:0]                       levels,
    output logic [4*4-1:0]                         gains,
    output logic [4*MATRIX_SIZE*MATRIX_SIZE*6-1:0] offsets,
    output logic [2:0]                             col_phase,
    output logic [2:0]                             row_phase
);

    localparam int N = MATRIX_SIZE;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    localparam logic [3:0] CLASS_NONE    = 4'd0;
    localparam logic [3:0] CLASS_STATUS  = 4'd1;
    localparam logic [3:0] CLASS_SIZE    = 4'd2;
    localparam logic [3:0] CLASS_COLUMN  = 4'd3;
    localparam logic [3:0] CLASS_ROW     = 4'd4;
    localparam logic [3:0] CLASS_INK     = 4'd5;
    localparam logic [3:0] CLASS_INPUT   = 4'd6;
    localparam logic [3:0] CLASS_OUTPUT  = 4'd7;
    localparam logic [3:0] CLASS_MATRIX  = 4'd8;
    localparam logic [3:0] CLASS_LATTICE = 4'd9;
    localparam logic [3:0] CLASS_EBUF    = 4'd10;

    function automatic logic [3:0] address_class(input logic [15:0] address);
        logic [3:0] result;
        result = CLASS_NONE;
        if (address[15:14] == 2'b01) begin
            result = CLASS_LATTICE;
        end else if (address[15:13] == 3'b100) begin
            result = CLASS_EBUF;
        end else if (address == 16'h0010) begin
            result = CLASS_STATUS;
        end else if (address == 16'h0011) begin
            result = CLASS_SIZE;
        end else if (address == 16'h0012) begin
            result = CLASS_COLUMN;
        end else if (address == 16'h0013) begin
            result = CLASS_ROW;
        end else if (address[15:5] == 11'h001 && address[2:0] != 3'd7) begin
            result = CLASS_INK;
        end else if (address[15:8] == 8'h01 && address[7:6] != 2'd3 && address[5:0] <= 6'd32) begin
            result = CLASS_INPUT;
        end else if (address[15:8] == 8'h02 && address[5:0] <= 6'd32) begin
            result = CLASS_OUTPUT;
        end else if (address[15:8] == 8'h03 && 32'(address[5:3]) < N && 32'(address[2:0]) < N) begin
            result = CLASS_MATRIX;
        end
        return result;
    endfunction

    function automatic logic [7:0] input_default(input int knot);
        int value;
        value = (15 * knot + 1) >> 1;
        return (value > 240) ? 8'd240 : value[7:0];
    endfunction

    function automatic logic [7:0] output_default(input int knot);
        int value;
        value = 8 * knot;
        return (value > 255) ? 8'd255 : value[7:0];
    endfunction

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    // request_take leaves a flop, because the decode of a request cannot
    // reach the crossing FIFO's pop in the cycle that presents it. The queue
    // holds two requests, so the take is decided an edge ahead and requests
    // still pass at one per cycle. The head's class is decoded as it loads.
    logic        head_valid;
    logic        head_read;
    logic [15:0] head_address;
    logic [7:0]  head_data;
    logic [3:0]  head_class;
    logic        spare_valid;
    logic        spare_read;
    logic [15:0] spare_address;
    logic [7:0]  spare_data;

    logic        head_take;
    logic        arrive;
    logic        head_load;
    logic        head_fill;
    logic        spare_fill;
    logic        spare_next;
    logic        load_read;
    logic [15:0] load_address;
    logic [7:0]  load_data;

    assign arrive       = request_valid & request_take & ~request_flush;
    assign head_load    = ~head_valid | head_take;
    assign head_fill    = head_load & (spare_valid | arrive);
    assign spare_fill   = arrive & ~head_load;
    assign spare_next   = ~request_flush & (spare_valid ? ~head_load : spare_fill);
    assign load_read    = spare_valid ? spare_read : request_read;
    assign load_address = spare_valid ? spare_address : request_address;
    assign load_data    = spare_valid ? spare_data : request_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid   <= 1'b0;
            spare_valid  <= 1'b0;
            request_take <= 1'b0;
        end else begin
            head_valid   <= ~request_flush & (head_load ? (spare_valid | arrive) : 1'b1);
            spare_valid  <= spare_next;
            request_take <= ~spare_next;
        end
    end

    logic head_clk;
    logic spare_clk;

    htp_clock_gate head_gate (
        .clk         (clk),
        .enable      (head_fill),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    htp_clock_gate spare_gate (
        .clk         (clk),
        .enable      (spare_fill),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_read    <= 1'b0;
            head_address <= '0;
            head_data    <= '0;
            head_class   <= CLASS_NONE;
        end else begin
            head_read    <= load_read;
            head_address <= load_address;
            head_data    <= load_data;
            head_class   <= address_class(load_address);
        end
    end

    always_ff @(posedge spare_clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_read    <= 1'b0;
            spare_address <= '0;
            spare_data    <= '0;
        end else begin
            spare_read    <= request_read;
            spare_address <= request_address;
            spare_data    <= request_data;
        end
    end

    logic       head_macro;
    logic       head_ebuf;
    logic [2:0] head_offset;
    logic       head_last;

    assign head_macro  = head_class == CLASS_LATTICE || head_class == CLASS_EBUF;
    assign head_ebuf   = head_class == CLASS_EBUF;
    assign head_offset = head_ebuf ? head_address[2:0] : {1'b0, head_address[1:0]};
    assign head_last   = head_ebuf ? head_address[2:0] == 3'd7 : head_address[1:0] == 2'd3;

    // ------------------------------------------------------------------------
    // Request sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_READ_DECODE,
        STATE_READ_SELECT,
        STATE_READ_RESULT,
        STATE_CLAIM,
        STATE_WAIT,
        STATE_SETTLE,
        STATE_CHECK,
        STATE_ACCESS,
        STATE_CAPTURE,
        STATE_RESPOND,
        STATE_REFUSE,
        STATE_REFUSE_NEXT
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        operation_read;
    logic        operation_ebuf;
    logic [3:0]  operation_class;
    logic [15:0] operation_address;
    logic        word_open;
    logic [13:0] word_key;
    logic [13:0] head_key;
    logic [2:0]  word_offset;
    logic [7:0]  word_byte [7];

    logic        response_space;
    logic        word_continues;
    logic        write_strobe;
    logic        word_store;
    logic        word_finish;
    logic        read_start;
    logic        macro_start;
    logic        read_follows;
    logic        follow_start;

    assign response_space = !response_full && !response_push;
    assign head_key       = head_ebuf ? {head_address[15:3], 1'b0} : head_address[15:2];
    assign word_continues = word_open && head_key == word_key && head_offset == word_offset;

    // next byte of the word just read or refused
    assign read_follows = operation_read && head_read && head_macro && head_offset != 3'd0
                       && head_address[15:3] == operation_address[15:3]
                       && head_address[2:0] == operation_address[2:0] + 3'd1;

    // A macro word is collected byte by byte and claims the macros only once
    // its last byte is here, so a packet cut short never leaves rgb_ready low.
    // The claim is followed by WAIT, the full cycle with rgb_ready low, and by
    // SETTLE, which lets a pixel accepted on the edge after the claim reach
    // the registered in-flight count before CHECK reads pipe_idle.
    //
    // A macro word read is captured beside the macros at the end of CAPTURE,
    // and its byte is picked in RESPOND. A READ arrives as one request per
    // byte. A byte of the same word that is queued by RESPOND is read under
    // the held claim without a new check, since a pixel let in between would
    // refuse a word already accessed.
    // After a refusal the queued bytes of the word are answered BUSY without
    // a claim, to avoid stalling the line that won.
    always_comb begin
        head_take    = 1'b0;
        write_strobe = 1'b0;
        word_store   = 1'b0;
        word_finish  = 1'b0;
        read_start   = 1'b0;
        macro_start  = 1'b0;
        follow_start = 1'b0;

        if (head_valid && !request_flush) begin
            if (head_macro && !head_read) begin
                if (word_continues && head_last) begin
                    if (state == STATE_IDLE && response_space) begin
                        head_take    = 1'b1;
                        word_finish  = 1'b1;
                    end
                end else if (word_continues || head_offset == 3'd0) begin
                    head_take    = 1'b1;
                    word_store   = 1'b1;
                end else begin
                    // byte of a word whose start was refused or lost
                    head_take    = 1'b1;
                end
            end else if (state == STATE_IDLE) begin
                if (!head_read) begin
                    head_take    = 1'b1;
                    write_strobe = 1'b1;
                end else if (response_space) begin
                    head_take    = 1'b1;
                    read_start   = !head_macro;
                    macro_start  = head_macro;
                end
            end else if ((state == STATE_RESPOND || state == STATE_REFUSE) && read_follows && response_space) begin
                head_take    = 1'b1;
                follow_start = 1'b1;
            end
        end
    end

    always_comb begin
        state_next = state;
        case (state)
            STATE_IDLE: begin
                if (read_start) begin
                    state_next = STATE_READ_DECODE;
                end else if (macro_start || word_finish) begin
                    state_next = STATE_CLAIM;
                end
            end
            STATE_READ_DECODE: begin
                state_next = STATE_READ_SELECT;
            end
            STATE_READ_SELECT: begin
                state_next = STATE_READ_RESULT;
            end
            STATE_READ_RESULT: begin
                state_next = STATE_IDLE;
            end
            STATE_CLAIM: begin
                state_next = STATE_WAIT;
            end
            STATE_WAIT: begin
                state_next = STATE_SETTLE;
            end
            STATE_SETTLE: begin
                state_next = STATE_CHECK;
            end
            STATE_CHECK: begin
                if (pipe_idle) begin
                    state_next = STATE_ACCESS;
                end else begin
                    state_next = STATE_REFUSE;
                end
            end
            STATE_ACCESS: begin
                if (operation_read) begin
                    state_next = STATE_CAPTURE;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_CAPTURE: begin
                state_next = STATE_RESPOND;
            end
            STATE_RESPOND: begin
                if (follow_start) begin
                    state_next = STATE_ACCESS;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_REFUSE: begin
                if (follow_start) begin
                    state_next = STATE_REFUSE_NEXT;
                end else begin
                    state_next = STATE_IDLE;
                end
            end
            STATE_REFUSE_NEXT: begin
                state_next = STATE_REFUSE;
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase

        if (request_flush) begin
            state_next = STATE_IDLE;
        end
    end

    logic enter_access;

    assign enter_access = state_next == STATE_ACCESS;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= STATE_IDLE;
            operation_read    <= 1'b0;
            operation_ebuf    <= 1'b0;
            operation_class   <= CLASS_NONE;
            operation_address <= '0;
            word_open         <= 1'b0;
            word_key          <= '0;
            word_offset       <= '0;
            macro_claim       <= 1'b0;
        end else begin
            state       <= state_next;
            macro_claim <= state_next == STATE_CLAIM || state_next == STATE_WAIT || state_next == STATE_SETTLE
                        || state_next == STATE_CHECK || state_next == STATE_ACCESS || state_next == STATE_CAPTURE
                        || state_next == STATE_RESPOND;

            if (read_start || macro_start || word_finish || follow_start) begin
                operation_read    <= head_read;
                operation_ebuf    <= head_ebuf;
                operation_class   <= head_class;
                operation_address <= head_address;
            end

            if (word_store) begin
                word_key    <= head_key;
                word_offset <= head_offset + 3'd1;
            end

            if (request_flush) begin
                word_open <= 1'b0;
            end else if (head_take) begin
                word_open <= word_store;
            end
        end
    end

    // word assembly
    logic word_clk;

    htp_clock_gate word_gate (
        .clk         (clk),
        .enable      (word_store),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    for (genvar position = 0; position < 7; position++) begin : word_lane
        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word_byte[position] <= '0;
            end else if (head_offset == position) begin
                word_byte[position] <= head_data;
            end
        end
    end

    // Macro ports. These registers reach the macro pins, so they take the
    // copy of the reset that asserts at an edge. macro_owned marks the cycles
    // from the access to the end of the claim, in which the error buffer
    // gives its port to the ring. A claim refused at CHECK never owns it.
    always_ff @(posedge clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            macro_owned        <= 1'b0;
            lattice_access     <= 1'b0;
            lattice_write      <= 1'b0;
            lattice_node       <= '0;
            ebuf_access        <= 1'b0;
            ebuf_write         <= 1'b0;
            ebuf_word          <= '0;
        end else begin
            macro_owned    <= state_next == STATE_ACCESS || state_next == STATE_CAPTURE || state_next == STATE_RESPOND;
            lattice_access <= enter_access && !operation_ebuf;
            ebuf_access    <= enter_access && operation_ebuf;
            if (enter_access && !operation_ebuf) begin
                lattice_write <= !operation_read;
                lattice_node  <= operation_address[13:2];
            end
            if (enter_access && operation_ebuf) begin
                ebuf_write <= !operation_read;
                ebuf_word  <= operation_address[12:3];
            end
        end
    end

    logic lattice_data_clk;
    logic ebuf_data_clk;

    htp_clock_gate lattice_data_gate (
        .clk         (clk),
        .enable      (word_finish & ~head_ebuf),
        .test_enable (scan_en),
        .gated_clk   (lattice_data_clk)
    );

    htp_clock_gate ebuf_data_gate (
        .clk         (clk),
        .enable      (word_finish & head_ebuf),
        .test_enable (scan_en),
        .gated_clk   (ebuf_data_clk)
    );

    always_ff @(posedge lattice_data_clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            lattice_write_data <= '0;
        end else begin
            lattice_write_data <= {head_data, word_byte[2], word_byte[1], word_byte[0]};
        end
    end

    always_ff @(posedge ebuf_data_clk or negedge memory_rst_n) begin
        if (!memory_rst_n) begin
            ebuf_write_data <= '0;
        end else begin
            ebuf_write_data <= {head_data, word_byte[6], word_byte[5], word_byte[4], word_byte[3], word_byte[2], word_byte[1], word_byte[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [7:0] input_knot  [3][33];
    logic [7:0] output_knot [4][33];
    logic [7:0] threshold   [4][3];
    logic [7:0] level       [4][3];
    logic [3:0] gain        [4];
    logic [5:0] offset      [4][N][N];
    logic       marker;

    // A register write is decoded at the edge that takes it and executed at
    // the next, because the decode reaches some 3,000 flops across the die.
    // The selects are registered one-hot, so every flop sees one select bit
    // and the data byte.
    logic [2:0]     write_input;
    logic [3:0]     write_output;
    logic [3:0]     write_setting;
    logic [3:0]     write_matrix;
    logic           write_column;
    logic           write_row;
    logic           write_status;
    logic [32:0]    write_knot;
    logic [6:0]     write_step;
    logic [N*N-1:0] write_cell;
    logic [7:0]     write_byte;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_input   <= '0;
            write_output  <= '0;
            write_setting <= '0;
            write_matrix  <= '0;
            write_column  <= 1'b0;
            write_row     <= 1'b0;
            write_status  <= 1'b0;
        end else begin
            for (int curve = 0; curve < 3; curve++) begin
                write_input[curve] <= write_strobe && head_class == CLASS_INPUT && head_address[7:6] == 2'(curve);
            end
            for (int ink = 0; ink < 4; ink++) begin
                write_output[ink]  <= write_strobe && head_class == CLASS_OUTPUT && head_address[7:6] == 2'(ink);
                write_setting[ink] <= write_strobe && head_class == CLASS_INK && head_address[4:3] == 2'(ink);
                write_matrix[ink]  <= write_strobe && head_class == CLASS_MATRIX && head_address[7:6] == 2'(ink);
            end
            write_column <= write_strobe && head_class == CLASS_COLUMN;
            write_row    <= write_strobe && head_class == CLASS_ROW;
            write_status <= write_strobe && head_class == CLASS_STATUS;
        end
    end

    logic write_clk;

    htp_clock_gate write_gate (
        .clk         (clk),
        .enable      (write_strobe),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_knot <= '0;
            write_step <= '0;
            write_cell <= '0;
            write_byte <= '0;
        end else begin
            for (int knot = 0; knot < 33; knot++) begin
                write_knot[knot] <= head_address[5:0] == 6'(knot);
            end
            for (int step = 0; step < 7; step++) begin
                write_step[step] <= head_address[2:0] == 3'(step);
            end
            for (int row = 0; row < N; row++) begin
                for (int column = 0; column < N; column++) begin
                    write_cell[row * N + column] <= head_address[5:3] == 3'(row) && head_address[2:0] == 3'(column);
                end
            end
            write_byte <= head_data;
        end
    end

    // input curves, one gate each
    for (genvar curve = 0; curve < 3; curve++) begin : input_curve
        logic curve_clk;

        htp_clock_gate gate (
            .clk         (clk),
            .enable      (write_input[curve]),
            .test_enable (scan_en),
            .gated_clk   (curve_clk)
        );

        for (genvar knot = 0; knot < 33; knot++) begin : knot_register
            logic [7:0] value;

            always_ff @(posedge curve_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= input_default(knot);
                end else if (write_knot[knot]) begin
                    value <= write_byte;
                end
            end

            assign input_knot[curve][knot]                   = value;
            assign input_knots[(curve * 33 + knot) * 8 +: 8] = value;
        end
    end

    // inks: output curve, thresholds and levels, matrix
    for (genvar ink = 0; ink < 4; ink++) begin : ink_registers
        logic curve_clk;
        logic setting_clk;
        logic matrix_clk;

        htp_clock_gate curve_gate (
            .clk         (clk),
            .enable      (write_output[ink]),
            .test_enable (scan_en),
            .gated_clk   (curve_clk)
        );

        htp_clock_gate setting_gate (
            .clk         (clk),
            .enable      (write_setting[ink]),
            .test_enable (scan_en),
            .gated_clk   (setting_clk)
        );

        htp_clock_gate matrix_gate (
            .clk         (clk),
            .enable      (write_matrix[ink]),
            .test_enable (scan_en),
            .gated_clk   (matrix_clk)
        );

        for (genvar knot = 0; knot < 33; knot++) begin : knot_register
            logic [7:0] value;

            always_ff @(posedge curve_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= output_default(knot);
                end else if (write_knot[knot]) begin
                    value <= write_byte;
                end
            end

            assign output_knot[ink][knot]                   = value;
            assign output_knots[(ink * 33 + knot) * 8 +: 8] = value;
        end

        for (genvar step = 0; step < 3; step++) begin : step_register
            logic [7:0] threshold_value;
            logic [7:0] level_value;

            always_ff @(posedge setting_clk or negedge rst_n) begin
                if (!rst_n) begin
                    threshold_value <= 8'(43 + 85 * step);
                end else if (write_step[step]) begin
                    threshold_value <= write_byte;
                end
            end

            always_ff @(posedge setting_clk or negedge rst_n) begin
                if (!rst_n) begin
                    level_value <= 8'(85 + 85 * step);
                end else if (write_step[step + 3]) begin
                    level_value <= write_byte;
                end
            end

            assign threshold[ink][step]                  = threshold_value;
            assign level[ink][step]                      = level_value;
            assign thresholds[(ink * 3 + step) * 8 +: 8] = threshold_value;
            assign levels[(ink * 3 + step) * 8 +: 8]     = level_value;
        end

        logic [3:0] gain_value;

        always_ff @(posedge setting_clk or negedge rst_n) begin
            if (!rst_n) begin
                gain_value <= '0;
            end else if (write_step[6]) begin
                gain_value <= write_byte[3:0];
            end
        end

        assign gain[ink]           = gain_value;
        assign gains[ink * 4 +: 4] = gain_value;

        for (genvar row = 0; row < N; row++) begin : matrix_row
            for (genvar column = 0; column < N; column++) begin : matrix_column
                logic [5:0] value;

                always_ff @(posedge matrix_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        value <= 6'd32;
                    end else if (write_cell[row * N + column]) begin
                        value <= write_byte[5:0];
                    end
                end

                assign offset[ink][row][column]                         = value;
                assign offsets[((ink * N + row) * N + column) * 6 +: 6] = value;
            end
        end
    end

    // matrix phases
    logic       phase_clk;
    logic [2:0] phase_value;

    htp_clock_gate phase_gate (
        .clk         (clk),
        .enable      (write_column | write_row),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    assign phase_value = (32'(write_byte) >= N) ? 3'd0 : write_byte[2:0];

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            col_phase <= '0;
            row_phase <= '0;
        end else if (write_column) begin
            col_phase <= phase_value;
        end else begin
            row_phase <= phase_value;
        end
    end

    // pixel status, set wins over clear
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            marker <= 1'b0;
        end else if (marker_error) begin
            marker <= 1'b1;
        end else if (write_status && write_byte[0]) begin
            marker <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Readback
    // ------------------------------------------------------------------------

    logic [3:0] read_class;
    logic [1:0] read_group;
    logic [7:0] read_misc_byte;
    logic [7:0] read_macro_byte;

    assign read_class = operation_class;
    assign read_group = operation_address[7:6];

    always_comb begin
        case (read_class)
            CLASS_STATUS: read_misc_byte = {7'd0, marker};
            CLASS_SIZE:   read_misc_byte = 8'(N);
            CLASS_COLUMN: read_misc_byte = {5'd0, col_phase};
            CLASS_ROW:    read_misc_byte = {5'd0, row_phase};
            default:      read_misc_byte = '0;
        endcase
    end

    // The registers sit beside their users all over the die, so readback
    // takes three cycles: one-hot selects are registered first, then every
    // register group picks its byte with a shallow AND-OR next to its flops,
    // and last the group is chosen. The input and output curves have their
    // own copies of the knot select, and the keep attributes stop synthesis
    // from merging them and the matrix select.
    logic           decode_clk;
    logic           select_clk;
    logic [32:0]    read_input_select;
    logic [32:0]    read_output_select;
    logic [6:0]     read_step_select;
    logic [N*N-1:0] read_cell_select;

    htp_clock_gate decode_gate (
        .clk         (clk),
        .enable      (state == STATE_READ_DECODE),
        .test_enable (scan_en),
        .gated_clk   (decode_clk)
    );

    htp_clock_gate select_gate (
        .clk         (clk),
        .enable      (state == STATE_READ_SELECT),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    (* keep *)
    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_input_select <= '0;
        end else begin
            for (int knot = 0; knot < 33; knot++) begin
                read_input_select[knot] <= operation_address[5:0] == 6'(knot);
            end
        end
    end

    (* keep *)
    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_output_select <= '0;
        end else begin
            for (int knot = 0; knot < 33; knot++) begin
                read_output_select[knot] <= operation_address[5:0] == 6'(knot);
            end
        end
    end

    (* keep *)
    always_ff @(posedge decode_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step_select <= '0;
            read_cell_select <= '0;
        end else begin
            for (int step = 0; step < 7; step++) begin
                read_step_select[step] <= operation_address[2:0] == 3'(step);
            end
            for (int row = 0; row < N; row++) begin
                for (int column = 0; column < N; column++) begin
                    read_cell_select[row * N + column] <= operation_address[5:3] == 3'(row) && operation_address[2:0] == 3'(column);
                end
            end
        end
    end

    logic [7:0] input_pick   [3];
    logic [7:0] output_pick  [4];
    logic [7:0] setting_pick [4];
    logic [7:0] matrix_pick  [4];

    always_comb begin
        for (int curve = 0; curve < 3; curve++) begin
            input_pick[curve] = '0;
            for (int knot = 0; knot < 33; knot++) begin
                input_pick[curve] = input_pick[curve] | ({8{read_input_select[knot]}} & input_knot[curve][knot]);
            end
        end
        for (int ink = 0; ink < 4; ink++) begin
            output_pick[ink] = '0;
            for (int knot = 0; knot < 33; knot++) begin
                output_pick[ink] = output_pick[ink] | ({8{read_output_select[knot]}} & output_knot[ink][knot]);
            end
            setting_pick[ink] = {4'd0, {4{read_step_select[6]}} & gain[ink]};
            for (int step = 0; step < 3; step++) begin
                setting_pick[ink] = setting_pick[ink] | ({8{read_step_select[step]}} & threshold[ink][step]);
                setting_pick[ink] = setting_pick[ink] | ({8{read_step_select[step + 3]}} & level[ink][step]);
            end
            matrix_pick[ink] = '0;
            for (int row = 0; row < N; row++) begin
                for (int column = 0; column < N; column++) begin
                    matrix_pick[ink] = matrix_pick[ink] | {2'd0, {6{read_cell_select[row * N + column]}} & offset[ink][row][column]};
                end
            end
        end
    end

    logic [7:0] read_input_byte   [3];
    logic [7:0] read_output_byte  [4];
    logic [7:0] read_setting_byte [4];
    logic [7:0] read_matrix_byte  [4];
    logic [7:0] read_misc_held;

    always_ff @(posedge select_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int curve = 0; curve < 3; curve++) begin
                read_input_byte[curve] <= '0;
            end
            for (int ink = 0; ink < 4; ink++) begin
                read_output_byte[ink]  <= '0;
                read_setting_byte[ink] <= '0;
                read_matrix_byte[ink]  <= '0;
            end
            read_misc_held <= '0;
        end else begin
            for (int curve = 0; curve < 3; curve++) begin
                read_input_byte[curve] <= input_pick[curve];
            end
            for (int ink = 0; ink < 4; ink++) begin
                read_output_byte[ink]  <= output_pick[ink];
                read_setting_byte[ink] <= setting_pick[ink];
                read_matrix_byte[ink]  <= matrix_pick[ink];
            end
            read_misc_held <= read_misc_byte;
        end
    end

    always_comb begin
        if (operation_ebuf) begin
            read_macro_byte = ebuf_read_data[operation_address[2:0] * 8 +: 8];
        end else begin
            read_macro_byte = lattice_read_data[operation_address[1:0] * 8 +: 8];
        end
    end

    // ------------------------------------------------------------------------
    // Responses
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_push <= 1'b0;
            response_read <= 1'b0;
            response_busy <= 1'b0;
            response_data <= '0;
        end else begin
            response_push <= 1'b0;
            response_read <= 1'b1;
            response_busy <= 1'b0;
            response_data <= '0;
            if (request_flush) begin
                response_push <= 1'b0;
            end else if (state == STATE_READ_RESULT) begin
                response_push <= 1'b1;
                case (read_class)
                    CLASS_INPUT:  response_data <= read_input_byte[(read_group == 2'd3) ? 2'd0 : read_group];
                    CLASS_OUTPUT: response_data <= read_output_byte[read_group];
                    CLASS_INK:    response_data <= read_setting_byte[operation_address[4:3]];
                    CLASS_MATRIX: response_data <= read_matrix_byte[read_group];
                    default:      response_data <= read_misc_held;
                endcase
            end else if (state == STATE_RESPOND) begin
                response_push <= 1'b1;
                response_data <= read_macro_byte;
            end else if (state == STATE_REFUSE) begin
                response_push <= 1'b1;
                response_read <= operation_read;
                response_busy <= 1'b1;
            end
        end
    end

endmodule
