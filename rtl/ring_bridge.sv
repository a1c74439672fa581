// ----------------------------------------------------------------------------
// ring_bridge.sv : ring and pixel clock crossing FIFOs
// ----------------------------------------------------------------------------

module ring_bridge (
    // pixel clock side
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        pipe_idle,
    output logic        pixel_flush,
    output logic        pixel_request_valid,
    output logic        pixel_request_read,
    output logic [15:0] pixel_request_address,
    output logic [7:0]  pixel_request_data,
    input  logic        pixel_request_take,
    input  logic        pixel_response_push,
    input  logic        pixel_response_read,
    input  logic        pixel_response_busy,
    input  logic [7:0]  pixel_response_data,
    output logic        pixel_response_full,

    // ring clock side
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    output logic        ring_pixel_reset,
    output logic        ring_crossing_clear,
    output logic        ring_pixel_idle,
    input  logic        ring_request_push,
    input  logic        ring_request_read,
    input  logic [15:0] ring_request_address,
    input  logic [7:0]  ring_request_data,
    output logic        ring_request_full,
    output logic        ring_response_valid,
    output logic        ring_response_read,
    output logic        ring_response_busy,
    output logic [7:0]  ring_response_data
);

    localparam int DEPTH          = 8;
    localparam int REQUEST_WIDTH  = 25;
    localparam int RESPONSE_WIDTH = 10;

    function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
        logic [3:0] result;
        result[3] = value[3];
        result[2] = result[3] ^ value[2];
        result[1] = result[2] ^ value[1];
        result[0] = result[1] ^ value[0];
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Clear handshake
    // ------------------------------------------------------------------------

    // The clear request of a side is set by its own reset and doubles as
    // that side's reset state for the other domain. A side acknowledges
    // only the other side's request, so the two acknowledges never wait on
    // each other.
    logic ring_clear_request;
    logic ring_clear_ack;
    logic ring_seen_request;
    logic ring_seen_ack;
    logic pixel_clear_request;
    logic pixel_clear_ack;
    logic pixel_seen_request;
    logic pixel_seen_ack;

    htp_sync ring_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (pixel_clear_request),
        .q     (ring_seen_request)
    );

    htp_sync ring_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (pixel_clear_ack),
        .q     (ring_seen_ack)
    );

    htp_sync pixel_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_clear_request),
        .q     (pixel_seen_request)
    );

    htp_sync pixel_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_clear_ack),
        .q     (pixel_seen_ack)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_clear_request <= 1'b1;
            ring_clear_ack     <= 1'b0;
        end else begin
            if (ring_seen_ack) begin
                ring_clear_request <= 1'b0;
            end
            ring_clear_ack <= ring_seen_request;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_clear_request <= 1'b1;
            pixel_clear_ack     <= 1'b0;
        end else begin
            if (pixel_seen_ack) begin
                pixel_clear_request <= 1'b0;
            end
            pixel_clear_ack <= pixel_seen_request;
        end
    end

    // A writer may push once its own request is answered. A reader pops only
    // after the other side has also dropped its acknowledge, by which time
    // every pointer it reads has settled at zero.
    logic ring_push_open;
    logic ring_pop_open;
    logic pixel_push_open;
    logic pixel_pop_open;

    assign ring_push_open  = !ring_clear_request && !ring_clear_ack && !ring_seen_request;
    assign ring_pop_open   = ring_push_open && !ring_seen_ack;
    assign pixel_push_open = !pixel_clear_request && !pixel_clear_ack && !pixel_seen_request;
    assign pixel_pop_open  = pixel_push_open && !pixel_seen_ack;

    // The ring node tells the pixel domain's reset apart from the clear that
    // follows a reset of its own side, which ends a few ring cycles later.
    assign ring_pixel_reset    = ring_seen_request || ring_clear_ack;
    assign ring_crossing_clear = ring_clear_request;
    assign pixel_flush         = !pixel_pop_open;

    // ------------------------------------------------------------------------
    // Pointers and storage
    // ------------------------------------------------------------------------

    logic [3:0]                request_write_binary;
    logic [3:0]                request_write_gray;
    logic [3:0]                request_read_seen;
    logic [3:0]                request_read_peer;
    logic [3:0]                request_read_peer_binary;
    logic                      request_push;
    logic [3:0]                request_read_binary;
    logic [3:0]                request_read_gray;
    logic [3:0]                request_write_seen;
    logic [3:0]                request_write_peer;
    logic                      request_empty;
    logic                      request_pop;
    logic [REQUEST_WIDTH-1:0]  request_entry [DEPTH];

    logic [3:0]                response_write_binary;
    logic [3:0]                response_write_gray;
    logic [3:0]                response_read_seen;
    logic [3:0]                response_read_peer;
    logic [3:0]                response_read_peer_binary;
    logic                      response_full;
    logic                      response_push;
    logic [3:0]                response_read_binary;
    logic [3:0]                response_read_gray;
    logic [3:0]                response_write_seen;
    logic [3:0]                response_write_peer;
    logic                      response_empty;
    logic                      response_pop;
    logic [RESPONSE_WIDTH-1:0] response_entry [DEPTH];

    // ------------------------------------------------------------------------
    // Request FIFO, ring side
    // ------------------------------------------------------------------------

    htp_sync #(.WIDTH(4)) request_read_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (request_read_gray),
        .q     (request_read_seen)
    );

    assign request_read_peer_binary = gray_to_binary(request_read_peer);
    assign ring_request_full        = request_write_binary == (request_read_peer_binary ^ 4'b1000);
    assign request_push             = ring_request_push && ring_push_open && !ring_request_full;

    // The peer pointer takes one more register after the synchronizer, so a
    // pointer that jumps at a reset is used no earlier than the clear request
    // that travels beside it.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            request_write_binary <= '0;
            request_write_gray   <= '0;
            request_read_peer    <= '0;
        end else if (!ring_push_open) begin
            request_write_binary <= '0;
            request_write_gray   <= '0;
            request_read_peer    <= '0;
        end else begin
            request_read_peer <= request_read_seen;
            if (request_push) begin
                request_write_binary <= request_write_binary + 4'd1;
                request_write_gray   <= binary_to_gray(request_write_binary + 4'd1);
            end
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : request_slot
        logic                slot_clk;
        logic                slot_enable;
        logic [REQUEST_WIDTH-1:0] entry;

        assign slot_enable = request_push && request_write_binary[2:0] == slot;

        htp_clock_gate gate (
            .clk         (ring_clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // The slots have no reset, because the other side may still pop one
        // while this side is in reset. The pointers carry validity.
        always_ff @(posedge slot_clk) begin
            entry <= {ring_request_read, ring_request_address, ring_request_data};
        end

        assign request_entry[slot] = entry;
    end

    // ------------------------------------------------------------------------
    // Request FIFO, pixel side
    // ------------------------------------------------------------------------

    htp_sync #(.WIDTH(4)) request_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_write_gray),
        .q     (request_write_seen)
    );

    assign request_empty = request_read_gray == request_write_peer;
    assign request_pop   = pixel_pop_open && !request_empty && (!pixel_request_valid || pixel_request_take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_read_binary <= '0;
            request_read_gray   <= '0;
        end else if (!pixel_push_open) begin
            request_read_binary <= '0;
            request_read_gray   <= '0;
        end else if (request_pop) begin
            request_read_binary <= request_read_binary + 4'd1;
            request_read_gray   <= binary_to_gray(request_read_binary + 4'd1);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_write_peer <= '0;
        end else if (!pixel_pop_open) begin
            request_write_peer <= '0;
        end else begin
            request_write_peer <= request_write_seen;
        end
    end

    // head register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_request_valid   <= 1'b0;
            pixel_request_read    <= 1'b0;
            pixel_request_address <= '0;
            pixel_request_data    <= '0;
        end else if (!pixel_pop_open) begin
            pixel_request_valid <= 1'b0;
        end else if (request_pop) begin
            pixel_request_valid <= 1'b1;
            {pixel_request_read, pixel_request_address, pixel_request_data} <= request_entry[request_read_binary[2:0]];
        end else if (pixel_request_take) begin
            pixel_request_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Response FIFO, pixel side
    // ------------------------------------------------------------------------

    htp_sync #(.WIDTH(4)) response_read_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (response_read_gray),
        .q     (response_read_seen)
    );

    assign response_read_peer_binary = gray_to_binary(response_read_peer);
    assign response_full             = response_write_binary == (response_read_peer_binary ^ 4'b1000);
    assign response_push             = pixel_response_push && pixel_push_open && !response_full;
    assign pixel_response_full       = response_full || !pixel_pop_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_write_binary <= '0;
            response_write_gray   <= '0;
            response_read_peer    <= '0;
        end else if (!pixel_push_open) begin
            response_write_binary <= '0;
            response_write_gray   <= '0;
            response_read_peer    <= '0;
        end else begin
            response_read_peer <= response_read_seen;
            if (response_push) begin
                response_write_binary <= response_write_binary + 4'd1;
                response_write_gray   <= binary_to_gray(response_write_binary + 4'd1);
            end
        end
    end

    for (genvar slot = 0; slot < DEPTH; slot++) begin : response_slot
        logic                slot_clk;
        logic                slot_enable;
        logic [RESPONSE_WIDTH-1:0] entry;

        assign slot_enable = response_push && response_write_binary[2:0] == slot;

        htp_clock_gate gate (
            .clk         (clk),
            .enable      (slot_enable),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            entry <= {pixel_response_read, pixel_response_busy, pixel_response_data};
        end

        assign response_entry[slot] = entry;
    end

    // ------------------------------------------------------------------------
    // Response FIFO, ring side
    // ------------------------------------------------------------------------

    htp_sync #(.WIDTH(4)) response_write_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (response_write_gray),
        .q     (response_write_seen)
    );

    assign response_empty = response_read_gray == response_write_peer;
    assign response_pop   = ring_pop_open && !response_empty;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            response_read_binary <= '0;
            response_read_gray   <= '0;
        end else if (!ring_push_open) begin
            response_read_binary <= '0;
            response_read_gray   <= '0;
        end else if (response_pop) begin
            response_read_binary <= response_read_binary + 4'd1;
            response_read_gray   <= binary_to_gray(response_read_binary + 4'd1);
        end
    end

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            response_write_peer <= '0;
        end else if (!ring_pop_open) begin
            response_write_peer <= '0;
        end else begin
            response_write_peer <= response_write_seen;
        end
    end

    // one entry per ring cycle, taken by the node at once
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_response_valid <= 1'b0;
            ring_response_read  <= 1'b0;
            ring_response_busy  <= 1'b0;
            ring_response_data  <= '0;
        end else begin
            ring_response_valid <= response_pop;
            if (response_pop) begin
                {ring_response_read, ring_response_busy, ring_response_data} <= response_entry[response_read_binary[2:0]];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pixel domain idle flag
    // ------------------------------------------------------------------------

    // pipe_idle is combinational in the top, so it is registered before it
    // crosses
    logic pixel_idle_flag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_idle_flag <= 1'b0;
        end else begin
            pixel_idle_flag <= pipe_idle;
        end
    end

    htp_sync idle_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (pixel_idle_flag),
        .q     (ring_pixel_idle)
    );

endmodule
