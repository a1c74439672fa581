// ----------------------------------------------------------------------------
// ring_node.sv : register ring packet node
// ----------------------------------------------------------------------------

module ring_node #(
    parameter int MATRIX_SIZE = 8
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // ring ports
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    // requests and responses through ring_bridge
    output logic        request_push,
    output logic        request_read,
    output logic [15:0] request_address,
    output logic [7:0]  request_data,
    input  logic        request_full,
    input  logic        pixel_reset,
    input  logic        crossing_clear,
    input  logic        pixel_idle,
    input  logic        response_valid,
    input  logic        response_read,
    input  logic        response_busy,
    input  logic [7:0]  response_data
);

    localparam int N = MATRIX_SIZE;

    localparam logic [1:0] TYPE_ENUM     = 2'd0;
    localparam logic [1:0] TYPE_WRITE    = 2'd1;
    localparam logic [1:0] TYPE_READ     = 2'd2;
    localparam logic [1:0] TYPE_RESPONSE = 2'd3;

    localparam logic [5:0] ID_UNASSIGNED = 6'd62;
    localparam logic [5:0] ID_BROADCAST  = 6'd63;

    localparam int STATUS_ADDRESS = 0;
    localparam int STATUS_BUSY    = 1;
    localparam int STATUS_RESET   = 2;
    localparam int STATUS_DROPPED = 3;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    localparam logic [2:0] MAP_NONE        = 3'd0;
    localparam logic [2:0] MAP_NODE_ID     = 3'd1;
    localparam logic [2:0] MAP_RING_STATUS = 3'd2;
    localparam logic [2:0] MAP_PIXEL       = 3'd3;
    localparam logic [2:0] MAP_READ_ONLY   = 3'd4;
    localparam logic [2:0] MAP_LATTICE     = 3'd5;
    localparam logic [2:0] MAP_EBUF        = 3'd6;

    function automatic logic [2:0] map_class(input logic [15:0] address);
        logic [2:0] result;
        result = MAP_NONE;
        if (address[15:14] == 2'b01) begin
            result = MAP_LATTICE;
        end else if (address[15:13] == 3'b100) begin
            result = MAP_EBUF;
        end else if (address == 16'h0000) begin
            result = MAP_NODE_ID;
        end else if (address == 16'h0001) begin
            result = MAP_RING_STATUS;
        end else if (address == 16'h0011) begin
            result = MAP_READ_ONLY;
        end else if (address == 16'h0010 || address == 16'h0012 || address == 16'h0013) begin
            result = MAP_PIXEL;
        end else if (address[15:5] == 11'h001 && address[2:0] != 3'd7) begin
            result = MAP_PIXEL;
        end else if (address[15:8] == 8'h01 && address[7:6] != 2'd3 && address[5:0] <= 6'd32) begin
            result = MAP_PIXEL;
        end else if (address[15:8] == 8'h02 && address[5:0] <= 6'd32) begin
            result = MAP_PIXEL;
        end else if (address[15:8] == 8'h03 && 32'(address[5:3]) < N && 32'(address[2:0]) < N) begin
            result = MAP_PIXEL;
        end
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Byte pipeline
    // ------------------------------------------------------------------------

    // A byte is handled while it sits in the hold stage, and the input stage
    // behind it tells whether it is the last byte of its packet.
    logic       in_valid;
    logic [7:0] in_data;
    logic       hold_valid;
    logic [7:0] hold_data;
    logic       ring_valid_before;
    logic       ring_idle_seen;
    logic       ring_open;

    // After a reset the node may join a packet in its middle, so bytes are
    // taken only once an edge with ring_in_valid low has been seen. The edge
    // before the first one out of reset counts, so ring_valid_before keeps
    // sampling through the reset and has none.
    always_ff @(posedge ring_clk) begin
        ring_valid_before <= ring_in_valid;
    end

    assign ring_open = ring_idle_seen | ~ring_valid_before;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_idle_seen <= 1'b0;
            in_valid       <= 1'b0;
            in_data        <= '0;
            hold_valid     <= 1'b0;
            hold_data      <= '0;
        end else begin
            ring_idle_seen <= ring_open;
            in_valid       <= ring_in_valid & ring_open;
            in_data        <= ring_in_data;
            hold_valid     <= in_valid;
            hold_data      <= in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        MODE_FORWARD,
        MODE_ENUM,
        MODE_WRITE,
        MODE_READ,
        MODE_BROADCAST_READ,
        MODE_DROP
    } mode_t;

    typedef enum logic [2:0] {
        READ_IDLE,
        READ_ISSUE,
        READ_WAIT,
        READ_READY,
        READ_SEND
    } read_state_t;

    logic [5:0]  node_id;
    logic [3:0]  ring_status;
    logic        pixel_reset_last;
    logic [8:0]  byte_index;
    mode_t       mode;
    mode_t       mode_now;
    logic [15:0] header_address;
    logic [7:0]  count;
    logic [15:0] byte_address;
    logic        burst_macro;
    logic        burst_ebuf;
    logic        burst_refused;
    logic [3:0]  packet_status;
    logic        packet_reset;
    logic        packet_pushed;
    logic        word_ok;

    read_state_t read_state;
    logic [15:0] read_address;
    logic [7:0]  read_count;
    logic [2:0]  read_index;
    logic [3:0]  read_status;
    logic [7:0]  read_pending;
    logic [7:0]  read_buffer [8];
    logic        read_reset;
    logic [8:0]  send_index;
    logic        send_tail;
    logic        response_active;

    logic        first;
    logic        last;
    logic        addressed;
    logic        broadcast;

    assign response_active = read_state == READ_SEND || send_tail;
    assign first           = byte_index == '0;
    assign last            = !in_valid;
    assign addressed       = hold_data[5:0] == node_id && node_id != ID_UNASSIGNED;
    assign broadcast       = hold_data[5:0] == ID_BROADCAST;

    always_comb begin
        mode_now = mode;
        if (first) begin
            if (response_active) begin
                mode_now = MODE_DROP;
            end else begin
                case (hold_data[7:6])
                    TYPE_ENUM: begin
                        mode_now = MODE_ENUM;
                    end
                    TYPE_WRITE: begin
                        if (addressed || broadcast) begin
                            mode_now = MODE_WRITE;
                        end else begin
                            mode_now = MODE_FORWARD;
                        end
                    end
                    TYPE_READ: begin
                        if (broadcast) begin
                            mode_now = MODE_BROADCAST_READ;
                        end else if (addressed && read_state == READ_IDLE) begin
                            mode_now = MODE_READ;
                        end else if (addressed) begin
                            mode_now = MODE_DROP;
                        end else begin
                            mode_now = MODE_FORWARD;
                        end
                    end
                    default: begin
                        mode_now = MODE_FORWARD;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Packet handling
    // ------------------------------------------------------------------------

    logic [2:0]  data_class;
    logic        data_byte;
    logic        extra_byte;
    logic        word_start;
    logic        blocked;
    logic [16:0] span_end;
    logic        span_lattice;
    logic        span_ebuf;
    logic        span_refused;
    logic [8:0]  status_index;

    logic        write_push;
    logic        word_ok_next;
    logic [3:0]  packet_event;
    logic [3:0]  status_clear;
    logic        forward_valid;
    logic [7:0]  forward_data;
    logic        read_capture;
    logic        read_malformed;

    assign data_class   = map_class(byte_address);
    assign status_index = 9'd5 + 9'(count);
    assign data_byte    = !first && !last && byte_index >= 9'd4 && byte_index < status_index;
    assign extra_byte   = !first && !last && byte_index >= status_index;
    assign word_start   = burst_ebuf ? byte_address[2:0] == 3'd0 : byte_address[1:0] == 2'd0;
    assign blocked      = pixel_reset || packet_reset || crossing_clear;

    // burst check on COUNT, against the address from the two bytes before it
    assign span_end     = {1'b0, header_address} + 17'(hold_data);
    assign span_lattice = header_address[15:14] == 2'b01;
    assign span_ebuf    = header_address[15:13] == 3'b100;

    always_comb begin
        if (span_lattice) begin
            span_refused = span_end > 17'h07fff || header_address[1:0] != 2'd0 || hold_data[1:0] != 2'd3;
        end else if (span_ebuf) begin
            span_refused = span_end > 17'h09fff || header_address[2:0] != 3'd0 || hold_data[2:0] != 3'd7;
        end else if (header_address < 16'h4000) begin
            span_refused = span_end >= 17'h04000;
        end else begin
            span_refused = 1'b0;
        end
    end

    always_comb begin
        write_push     = 1'b0;
        word_ok_next   = word_ok;
        packet_event   = '0;
        status_clear   = '0;
        forward_valid  = 1'b0;
        forward_data   = hold_data;
        read_capture   = 1'b0;
        read_malformed = 1'b0;

        if (hold_valid) begin
            case (mode_now)
                MODE_FORWARD: begin
                    forward_valid = 1'b1;
                end

                MODE_DROP: begin
                    packet_event[STATUS_DROPPED] = first;
                end

                MODE_ENUM: begin
                    forward_valid = 1'b1;
                    if (first) begin
                        forward_data = {hold_data[7:6], hold_data[5:0] + 6'd1};
                    end else if (last && byte_index != 9'd4) begin
                        packet_event[STATUS_ADDRESS] = 1'b1;
                        forward_data[STATUS_ADDRESS] = 1'b1;
                    end
                end

                MODE_BROADCAST_READ: begin
                    forward_valid = 1'b1;
                    if (!first && last) begin
                        packet_event[STATUS_ADDRESS] = 1'b1;
                        forward_data[STATUS_ADDRESS] = 1'b1;
                    end
                end

                MODE_READ: begin
                    if (last) begin
                        read_capture   = 1'b1;
                        read_malformed = byte_index != 9'd4 || count > 8'd7;
                    end
                end

                MODE_WRITE: begin
                    forward_valid = 1'b1;

                    if (byte_index == 9'd3 && !last && span_refused) begin
                        packet_event[STATUS_ADDRESS] = 1'b1;
                    end

                    if (!first && packet_pushed && pixel_reset) begin
                        packet_event[STATUS_RESET] = 1'b1;
                    end

                    if (extra_byte) begin
                        packet_event[STATUS_ADDRESS] = 1'b1;
                    end else if (data_byte && !burst_refused && burst_macro) begin
                        if (word_start) begin
                            word_ok_next = 1'b0;
                            if (blocked) begin
                                packet_event[STATUS_RESET] = 1'b1;
                            end else if (!pixel_idle || request_full) begin
                                packet_event[STATUS_BUSY] = 1'b1;
                            end else begin
                                write_push   = 1'b1;
                                word_ok_next = 1'b1;
                            end
                        end else if (word_ok) begin
                            if (blocked) begin
                                packet_event[STATUS_RESET] = 1'b1;
                                word_ok_next               = 1'b0;
                            end else if (request_full) begin
                                packet_event[STATUS_BUSY] = 1'b1;
                                word_ok_next              = 1'b0;
                            end else begin
                                write_push = 1'b1;
                            end
                        end
                    end else if (data_byte && !burst_refused) begin
                        case (data_class)
                            MAP_NODE_ID, MAP_READ_ONLY: begin
                            end
                            MAP_RING_STATUS: begin
                                status_clear = hold_data[3:0];
                            end
                            MAP_PIXEL: begin
                                if (blocked) begin
                                    packet_event[STATUS_RESET] = 1'b1;
                                end else if (request_full) begin
                                    packet_event[STATUS_BUSY] = 1'b1;
                                end else begin
                                    write_push = 1'b1;
                                end
                            end
                            default: begin
                                packet_event[STATUS_ADDRESS] = 1'b1;
                            end
                        endcase
                    end

                    if (!first && last) begin
                        if (byte_index != status_index) begin
                            packet_event[STATUS_ADDRESS] = 1'b1;
                        end
                        forward_data = hold_data | {4'd0, packet_status | packet_event};
                    end
                end

                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_index     <= '0;
            mode           <= MODE_FORWARD;
            node_id        <= ID_UNASSIGNED;
            header_address <= '0;
            count          <= '0;
            byte_address   <= '0;
            burst_macro    <= 1'b0;
            burst_ebuf     <= 1'b0;
            burst_refused  <= 1'b0;
            packet_status  <= '0;
            packet_reset   <= 1'b0;
            packet_pushed  <= 1'b0;
            word_ok        <= 1'b0;
        end else if (hold_valid) begin
            byte_index <= (!in_valid) ? 9'd0 : (byte_index == 9'h1ff) ? byte_index : byte_index + 9'd1;
            mode       <= mode_now;
            word_ok    <= word_ok_next;

            if (first) begin
                header_address <= '0;
                count          <= '0;
                burst_macro    <= 1'b0;
                burst_ebuf     <= 1'b0;
                burst_refused  <= 1'b0;
                packet_status  <= '0;
                packet_reset   <= pixel_reset;
                packet_pushed  <= 1'b0;
                word_ok        <= 1'b0;
            end else begin
                packet_status <= packet_status | packet_event;
                packet_reset  <= packet_reset | pixel_reset;
                packet_pushed <= packet_pushed | write_push;
            end

            if (mode_now == MODE_ENUM && first) begin
                node_id <= hold_data[5:0];
            end

            if (byte_index == 9'd1) begin
                header_address[15:8] <= hold_data;
            end

            if (byte_index == 9'd2) begin
                header_address[7:0] <= hold_data;
            end

            if (byte_index == 9'd3) begin
                count         <= hold_data;
                byte_address  <= header_address;
                burst_macro   <= span_lattice || span_ebuf;
                burst_ebuf    <= span_ebuf;
                burst_refused <= span_refused;
            end else if (data_byte) begin
                byte_address <= byte_address + 16'd1;
            end
        end else begin
            byte_index <= '0;
        end
    end

    // ------------------------------------------------------------------------
    // Read engine
    // ------------------------------------------------------------------------

    logic [15:0] issue_address;
    logic [2:0]  issue_class;
    logic        issue_push;
    logic        issue_advance;
    logic [3:0]  read_event;
    logic [7:0]  fill_slot;

    assign issue_address = read_address + 16'(read_index);
    assign issue_class   = map_class(issue_address);
    assign fill_slot     = read_pending & (~read_pending + 8'd1);

    always_comb begin
        issue_push    = 1'b0;
        issue_advance = 1'b0;
        read_event    = '0;

        if (read_state == READ_ISSUE && !write_push) begin
            case (issue_class)
                MAP_NODE_ID, MAP_RING_STATUS: begin
                    issue_advance = 1'b1;
                end
                MAP_NONE: begin
                    issue_advance                = 1'b1;
                    read_event[STATUS_ADDRESS] = 1'b1;
                end
                default: begin
                    if (read_reset || pixel_reset || crossing_clear) begin
                        issue_advance              = 1'b1;
                        read_event[STATUS_RESET] = 1'b1;
                    end else if ((issue_class == MAP_LATTICE || issue_class == MAP_EBUF) && !pixel_idle) begin
                        issue_advance             = 1'b1;
                        read_event[STATUS_BUSY] = 1'b1;
                    end else if (!request_full) begin
                        issue_advance = 1'b1;
                        issue_push    = 1'b1;
                    end
                end
            endcase
        end

        // requests already in the crossing are lost to a pixel domain reset
        if ((read_state == READ_ISSUE || read_state == READ_WAIT) && pixel_reset && read_pending != '0) begin
            read_event[STATUS_RESET] = 1'b1;
        end

        if (response_valid && response_read && response_busy && read_pending != '0) begin
            read_event[STATUS_BUSY] = 1'b1;
        end
    end

    logic send_start;
    logic send_last;

    assign send_start = read_state == READ_READY && !in_valid && !hold_valid && !ring_out_valid;
    assign send_last  = send_index == 9'd5 + 9'(read_count);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_state   <= READ_IDLE;
            read_address <= '0;
            read_count   <= '0;
            read_index   <= '0;
            read_status  <= '0;
            read_pending <= '0;
            read_reset   <= 1'b0;
            send_index   <= '0;
            send_tail    <= 1'b0;
            for (int slot = 0; slot < 8; slot++) begin
                read_buffer[slot] <= '0;
            end
        end else begin
            send_tail <= read_state == READ_SEND && send_last;

            case (read_state)
                READ_IDLE: begin
                    if (read_capture) begin
                        read_address <= header_address;
                        read_count   <= count;
                        read_index   <= '0;
                        read_status  <= read_malformed ? 4'b0001 : 4'b0000;
                        read_pending <= '0;
                        read_reset   <= pixel_reset || packet_reset;
                        if (read_malformed) begin
                            read_state <= READ_READY;
                        end else begin
                            read_state <= READ_ISSUE;
                        end
                        for (int slot = 0; slot < 8; slot++) begin
                            read_buffer[slot] <= '0;
                        end
                    end
                end

                READ_ISSUE, READ_WAIT: begin
                    read_status <= read_status | read_event;
                    if (pixel_reset) begin
                        read_reset <= 1'b1;
                    end

                    if (issue_advance && issue_class == MAP_NODE_ID) begin
                        read_buffer[read_index] <= {2'd0, node_id};
                    end
                    if (issue_advance && issue_class == MAP_RING_STATUS) begin
                        read_buffer[read_index] <= {4'd0, ring_status};
                    end

                    if (response_valid && response_read && read_pending != '0) begin
                        for (int slot = 0; slot < 8; slot++) begin
                            if (fill_slot[slot]) begin
                                read_buffer[slot] <= response_data;
                            end
                        end
                    end

                    if (pixel_reset) begin
                        read_pending <= '0;
                    end else begin
                        read_pending <= (read_pending & ~(response_valid && response_read ? fill_slot : 8'd0))
                                      | (issue_push ? 8'd1 << read_index : 8'd0);
                    end

                    if (read_state == READ_ISSUE && issue_advance) begin
                        if (read_index == read_count[2:0]) begin
                            read_state <= READ_WAIT;
                        end else begin
                            read_index <= read_index + 3'd1;
                        end
                    end

                    if (read_state == READ_WAIT && read_pending == '0) begin
                        read_state <= READ_READY;
                    end
                end

                READ_READY: begin
                    if (send_start) begin
                        read_state <= READ_SEND;
                        send_index <= '0;
                    end
                end

                READ_SEND: begin
                    send_index <= send_index + 9'd1;
                    if (send_last) begin
                        read_state <= READ_IDLE;
                    end
                end

                default: begin
                    read_state <= READ_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Requests toward the pixel domain
    // ------------------------------------------------------------------------

    assign request_push    = write_push || issue_push;
    assign request_read    = !write_push;
    assign request_address = write_push ? byte_address : issue_address;
    assign request_data    = hold_data;

    // ------------------------------------------------------------------------
    // Ring status
    // ------------------------------------------------------------------------

    logic [3:0] status_set;

    always_comb begin
        status_set = packet_event | read_event;
        if (read_capture && read_malformed) begin
            status_set[STATUS_ADDRESS] = 1'b1;
        end
        if (response_valid && response_busy) begin
            status_set[STATUS_BUSY] = 1'b1;
        end
        if (pixel_reset && !pixel_reset_last) begin
            status_set[STATUS_RESET] = 1'b1;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_status      <= '0;
            pixel_reset_last <= 1'b1;
        end else begin
            ring_status      <= (ring_status & ~status_clear) | status_set;
            pixel_reset_last <= pixel_reset || crossing_clear;
        end
    end

    // ------------------------------------------------------------------------
    // Output port
    // ------------------------------------------------------------------------

    logic [7:0] send_data;

    always_comb begin
        if (send_index == 9'd0) begin
            send_data = {TYPE_RESPONSE, node_id};
        end else if (send_index == 9'd1) begin
            send_data = read_address[15:8];
        end else if (send_index == 9'd2) begin
            send_data = read_address[7:0];
        end else if (send_index == 9'd3) begin
            send_data = read_count;
        end else if (send_last) begin
            send_data = {4'd0, read_status};
        end else if (send_index < 9'd12) begin
            send_data = read_buffer[send_index[2:0] - 3'd4];
        end else begin
            send_data = '0;
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= '0;
        end else if (read_state == READ_SEND) begin
            ring_out_valid <= 1'b1;
            ring_out_data  <= send_data;
        end else begin
            ring_out_valid <= forward_valid;
            ring_out_data  <= forward_valid ? forward_data : 8'd0;
        end
    end

endmodule
