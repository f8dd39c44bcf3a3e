// ==========================================================================
// cmd_ingress.v : command port register and packet kind split
// ==========================================================================

module cmd_ingress (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    input  wire         sweep_busy,
    input  wire [3:0]   queue_free,
    input  wire         dec_valid,
    input  wire         dec_config,
    input  wire         drain_busy,

    output wire         op_valid,
    output wire [127:0] op_data,

    output wire         query_valid,
    input  wire         query_ready,
    output wire [11:0]  query_data,

    output wire         err_valid,
    input  wire         err_ready,
    output wire [26:0]  err_data
);

    localparam BUFFER_DEPTH = 3;

    // ----------------------------------------------------------------------
    // Kind split of the incoming descriptor
    // ----------------------------------------------------------------------
    wire [1:0]  kind   = cmd_data[127:126];
    wire [2:0]  select = cmd_data[125:123];
    wire [5:0]  index  = cmd_data[122:117];
    wire [15:0] value  = cmd_data[15:0];

    wire legal_window = (select == 3'd0) & (index < 6'd4) & (value < 16'd256);
    wire legal_planes = (select == 3'd1) & (value >= 16'd1) & (value <= 16'd4);
    wire legal_credit = (select == 3'd2) & (index < 6'd8) & (value >= 16'd4) & (value <= 16'd16);
    // Release 1.4: select 3 is the cache chain enable
    wire legal_chain  = (select == 3'd3) & (index == 6'd0) & (value <= 16'd1);
    wire legal        = legal_window | legal_planes | legal_credit | legal_chain;

    // Release 1.1: a page operation with a parent operation count of 0 is
    // dropped here and answered by an error word, like an illegal packet.
    wire zero_count   = (kind == 2'b00) & (cmd_data[83:77] == 7'd0);
    wire is_page      = (kind == 2'b00) & ~zero_count;
    wire is_packet    = (kind == 2'b01) & legal;
    wire is_query     = (kind == 2'b10);
    wire is_error     = (kind == 2'b11) | ((kind == 2'b01) & ~legal) | zero_count;
    wire is_close_all = is_packet & (select[2:1] == 2'b00);

    // The port reads ready from a flop, gated by the synchronized reset,
    // which falls asynchronously, and by the clear sweep, so that it is low
    // from the first edge of either.
    reg  ready_held;
    wire accept = cmd_valid & cmd_ready;

    assign cmd_ready = ready_held & rst_n & ~sweep_busy;

    // ----------------------------------------------------------------------
    // Ingress register
    // ----------------------------------------------------------------------
    reg         head_valid;
    reg [127:0] head_data;
    reg         head_page;
    reg         head_packet;
    reg         head_query;
    reg         head_error;
    reg         head_close_all;
    wire        head_clock;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else begin
            head_valid <= accept;
        end
    end

    always @(posedge head_clock) begin
        head_data      <= cmd_data;
        head_page      <= is_page;
        head_packet    <= is_packet;
        head_query     <= is_query;
        head_error     <= is_error;
        head_close_all <= is_close_all;
    end

    assign op_valid = head_valid & (head_page | head_packet);
    assign op_data  = head_data;

    // ----------------------------------------------------------------------
    // Query and error buffers
    // ----------------------------------------------------------------------
    wire [10:0] query_entry [0:BUFFER_DEPTH-1];
    reg  [1:0]  query_write;
    reg  [1:0]  query_read;
    reg  [1:0]  query_count;
    wire [26:0] error_entry [0:BUFFER_DEPTH-1];
    reg  [1:0]  error_write;
    reg  [1:0]  error_read;
    reg  [1:0]  error_count;

    wire query_push = head_valid & head_query;
    wire query_pop  = query_valid & query_ready;
    wire error_push = head_valid & head_error;
    wire error_pop  = err_valid & err_ready;

    // An error of kind 00 at the head is a zero-count page operation. Its
    // entry carries the parent tag in place of the value.
    wire        error_zero  = (head_data[127:126] == 2'b00);
    wire [15:0] error_value = error_zero ? {7'd0, head_data[92:84]} : head_data[15:0];

    wire [1:0] query_count_next = query_count + {1'b0, query_push} - {1'b0, query_pop};
    wire [1:0] error_count_next = error_count + {1'b0, error_push} - {1'b0, error_pop};

    // One gate for each buffer entry
    // An entry loads in every cycle its gate opens, so the buses carry the
    // head only in a cycle that pushes to their buffer.
    wire [10:0] query_word = {head_data[125], head_data[124:122], head_data[125] ? 7'd0 : head_data[121:115]} &
                             {11{query_push}};
    wire [26:0] error_word = {error_zero, head_data[125:117], head_data[127], error_value} & {27{error_push}};

    genvar b;
    generate
        for (b = 0; b < BUFFER_DEPTH; b = b + 1) begin : buffer
            wire query_clock;
            wire error_clock;

            clock_gate u_query_gate (
                .clk         (clk),
                .enable      (query_push & (query_write == b)),
                .test_enable (scan_en),
                .gated_clk   (query_clock)
            );

            clock_gate u_error_gate (
                .clk         (clk),
                .enable      (error_push & (error_write == b)),
                .test_enable (scan_en),
                .gated_clk   (error_clock)
            );

            reg [10:0] query_held;
            reg [26:0] error_held;

            always @(posedge query_clock) begin
                query_held <= query_word;
            end

            always @(posedge error_clock) begin
                error_held <= error_word;
            end

            assign query_entry[b] = query_held;
            assign error_entry[b] = error_held;
        end
    endgenerate

    // Buffer pointers move only on a command at the head or a waiting entry
    wire pointer_clock;

    clock_gate u_pointer_gate (
        .clk         (clk),
        .enable      (~rst_n | head_valid | query_valid | err_valid),
        .test_enable (scan_en),
        .gated_clk   (pointer_clock)
    );

    always @(posedge pointer_clock) begin
        if (!rst_n) begin
            query_write <= 2'd0;
            query_read  <= 2'd0;
            query_count <= 2'd0;
            error_write <= 2'd0;
            error_read  <= 2'd0;
            error_count <= 2'd0;
        end else begin
            if (query_push) begin
                query_write <= (query_write == BUFFER_DEPTH - 1) ? 2'd0 : query_write + 2'd1;
            end
            if (query_pop) begin
                query_read <= (query_read == BUFFER_DEPTH - 1) ? 2'd0 : query_read + 2'd1;
            end
            if (error_push) begin
                error_write <= (error_write == BUFFER_DEPTH - 1) ? 2'd0 : error_write + 2'd1;
            end
            if (error_pop) begin
                error_read <= (error_read == BUFFER_DEPTH - 1) ? 2'd0 : error_read + 2'd1;
            end
            query_count <= query_count_next;
            error_count <= error_count_next;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(query_push && query_count == BUFFER_DEPTH && !query_pop));
            assert (!(error_push && error_count == BUFFER_DEPTH && !error_pop));
        end
    end

    assign query_valid = (query_count != 2'd0);
    assign query_data  = {1'b0, query_entry[query_read]};
    assign err_valid   = (error_count != 2'd0);
    assign err_data    = error_entry[error_read];

    // ----------------------------------------------------------------------
    // Command port ready
    // ----------------------------------------------------------------------
    // Nothing stops between the port and the decision, so the port takes a
    // descriptor only when everything it and the descriptors ahead of it
    // may need is free: a buffer entry, or a slot write queue entry for each
    // page operation from the decode register back to the next one accepted.
    // A packet that closes every batch holds the port until those batches
    // have reached their ready lists.
    wire [3:0] pages_ahead = {3'd0, dec_valid & ~dec_config} + {3'd0, head_valid & head_page} +
                             {3'd0, accept & is_page} + 4'd1;
    wire       queue_room  = (queue_free >= pages_ahead);
    wire       query_room  = ({1'b0, query_count_next} + {2'd0, accept & is_query} + 3'd1 <= BUFFER_DEPTH);
    wire       error_room  = ({1'b0, error_count_next} + {2'd0, accept & is_error} + 3'd1 <= BUFFER_DEPTH);
    wire       closing     = drain_busy | (head_valid & head_close_all) | (accept & is_close_all);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_held <= 1'b0;
        end else begin
            ready_held <= queue_room & query_room & error_room & ~closing;
        end
    end

endmodule
