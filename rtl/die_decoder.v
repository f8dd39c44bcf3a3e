// ==========================================================================
// die_decoder.v : die index, opcode class and one-hot die select
// ==========================================================================

module die_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         op_valid,
    input  wire [127:0] op_data,

    input  wire [31:0]  window_lengths,
    input  wire [127:0] plane_last_slot,

    output reg          dec_valid,
    output wire         dec_config,
    output wire [127:0] dec_data,
    output reg  [63:0]  dec_die_select,
    output reg  [7:0]   dec_group_select,
    output reg  [7:0]   dec_member_select,
    output reg  [3:0]   dec_plane_select,
    output reg  [9:0]   dec_page_previous,
    output reg          dec_page_nonzero,
    output reg          dec_batchable,
    output reg          dec_cache,
    output reg          dec_close_alone,
    output reg          dec_window_zero,
    output reg  [7:0]   dec_window_load,
    output reg  [1:0]   dec_plane_last
);

    // ----------------------------------------------------------------------
    // Field decode
    // ----------------------------------------------------------------------
    wire       is_config = op_data[126];
    wire [2:0] opcode    = op_data[125:123];
    wire [5:0] die       = op_data[122:117];
    wire [1:0] plane     = op_data[116:115];
    wire [9:0] page      = op_data[102:93];

    wire [1:0] window_class = (opcode == 3'd4) ? 2'd3 : opcode[1:0];
    wire       batchable    = (opcode <= 3'd4);

    // ----------------------------------------------------------------------
    // Configuration values, with the packet being decided forwarded
    // ----------------------------------------------------------------------
    // A packet in the decode register is written at the end of this cycle,
    // which is too late for the operation decoded behind it. Its value is
    // taken from the packet instead.
    wire [2:0] config_select = dec_data[125:123];
    wire [5:0] config_index  = dec_data[122:117];
    wire [7:0] config_value  = dec_data[7:0];
    wire       config_now    = dec_valid & dec_config;

    wire forward_window = config_now & (config_select == 3'd0) & (config_index[1:0] == window_class);
    wire forward_planes = config_now & (config_select == 3'd1) & (config_index == die);

    wire [7:0] window     = forward_window ? config_value : window_lengths[window_class*8 +: 8];
    wire [1:0] plane_last = forward_planes ? config_value[1:0] - 2'd1 : plane_last_slot[die*2 +: 2];

    wire single_plane = (opcode <= 3'd2) & (plane_last == 2'd0);

    // ----------------------------------------------------------------------
    // Decode register
    // ----------------------------------------------------------------------
    // The die is held twice: one-hot over all 64 dies for the state select,
    // and as group and member for the writes, so that the select lines drive
    // nothing else.
    wire decode_clock;

    clock_gate u_decode_gate (
        .clk         (clk),
        .enable      (op_valid),
        .test_enable (scan_en),
        .gated_clk   (decode_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
        end else begin
            dec_valid <= op_valid;
        end
    end

    // Only page operations and legal packets load the register, so bit 127
    // of the descriptor is 0 and is not held. The packet kind is bit 126.
    reg [126:0] dec_held;

    assign dec_data   = {1'b0, dec_held};
    assign dec_config = dec_held[126];

    always @(posedge decode_clock) begin
        dec_held          <= op_data[126:0];
        dec_die_select    <= {63'd0, ~is_config} << die;
        dec_group_select  <= {7'd0, ~is_config} << die[5:3];
        dec_member_select <= {7'd0, ~is_config} << die[2:0];
        dec_plane_select  <= 4'd1 << plane;
        dec_page_previous <= page - 10'd1;
        dec_page_nonzero  <= (page != 10'd0);
        dec_batchable     <= batchable;
        dec_cache         <= (opcode == 3'd3) | (opcode == 3'd4);
        dec_close_alone   <= ~batchable | single_plane;
        dec_window_zero   <= (window == 8'd0);
        dec_window_load   <= window - 8'd1;
        dec_plane_last    <= plane_last;
    end

endmodule
