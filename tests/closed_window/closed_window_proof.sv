// ==========================================================================
// closed_window_proof.sv : window engine against a copy with a changed gate
// ==========================================================================

module closed_window_proof #(
    parameter int CHANGED_DIE = 17
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         op_valid,
    input  wire [127:0] op_data,
    input  wire [31:0]  window_lengths,
    input  wire [127:0] plane_last_slot,
    input  wire         chain_enable,
    input  wire [8:0]   fill_time
);

    // ----------------------------------------------------------------------
    // Decoder, shared by both engines
    // ----------------------------------------------------------------------
    wire         dec_valid;
    wire         dec_config;
    wire [127:0] dec_data;
    wire [63:0]  dec_die_select;
    wire [7:0]   dec_group_select;
    wire [7:0]   dec_member_select;
    wire [3:0]   dec_plane_select;
    wire [9:0]   dec_page_previous;
    wire         dec_page_nonzero;
    wire         dec_batchable;
    wire         dec_cache;
    wire         dec_close_alone;
    wire         dec_window_zero;
    wire [7:0]   dec_window_load;
    wire [1:0]   dec_plane_last;

    die_decoder u_die_decoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .op_valid          (op_valid),
        .op_data           (op_data),
        .window_lengths    (window_lengths),
        .plane_last_slot   (plane_last_slot),
        .dec_valid         (dec_valid),
        .dec_config        (dec_config),
        .dec_data          (dec_data),
        .dec_die_select    (dec_die_select),
        .dec_group_select  (dec_group_select),
        .dec_member_select (dec_member_select),
        .dec_plane_select  (dec_plane_select),
        .dec_page_previous (dec_page_previous),
        .dec_page_nonzero  (dec_page_nonzero),
        .dec_batchable     (dec_batchable),
        .dec_cache         (dec_cache),
        .dec_close_alone   (dec_close_alone),
        .dec_window_zero   (dec_window_zero),
        .dec_window_load   (dec_window_load),
        .dec_plane_last    (dec_plane_last)
    );

    // ----------------------------------------------------------------------
    // Reference and changed engines
    // ----------------------------------------------------------------------
    localparam int OUT_WIDTH = 1 + 1 + 1 + 6 + 2 + 4 + 128 + 1 + 1 + 3 + 9 + 19 + 32 + 288;

    wire [OUT_WIDTH-1:0] reference_out;
    wire [OUT_WIDTH-1:0] changed_out;

    window_engine u_reference (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .dec_valid         (dec_valid),
        .dec_config        (dec_config),
        .dec_data          (dec_data),
        .dec_die_select    (dec_die_select),
        .dec_group_select  (dec_group_select),
        .dec_member_select (dec_member_select),
        .dec_plane_select  (dec_plane_select),
        .dec_page_previous (dec_page_previous),
        .dec_page_nonzero  (dec_page_nonzero),
        .dec_batchable     (dec_batchable),
        .dec_cache         (dec_cache),
        .dec_close_alone   (dec_close_alone),
        .dec_window_zero   (dec_window_zero),
        .dec_window_load   (dec_window_load),
        .dec_plane_last    (dec_plane_last),
        .chain_enable      (chain_enable),
        .fill_time         (fill_time),
        .config_write      (reference_out[0]),
        .drain_busy        (reference_out[1]),
        .sw_valid          (reference_out[2]),
        .sw_die            (reference_out[8:3]),
        .sw_slot           (reference_out[10:9]),
        .sw_generation     (reference_out[14:11]),
        .sw_data           (reference_out[142:15]),
        .close_old_valid   (reference_out[143]),
        .close_new_valid   (reference_out[144]),
        .close_channel     (reference_out[147:145]),
        .close_old_entry   (reference_out[156:148]),
        .close_new_entry   (reference_out[175:157]),
        .expire_valid      (reference_out[207:176]),
        .expire_entry      (reference_out[495:208])
    );

    window_engine_changed u_changed (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .dec_valid         (dec_valid),
        .dec_config        (dec_config),
        .dec_data          (dec_data),
        .dec_die_select    (dec_die_select),
        .dec_group_select  (dec_group_select),
        .dec_member_select (dec_member_select),
        .dec_plane_select  (dec_plane_select),
        .dec_page_previous (dec_page_previous),
        .dec_page_nonzero  (dec_page_nonzero),
        .dec_batchable     (dec_batchable),
        .dec_cache         (dec_cache),
        .dec_close_alone   (dec_close_alone),
        .dec_window_zero   (dec_window_zero),
        .dec_window_load   (dec_window_load),
        .dec_plane_last    (dec_plane_last),
        .chain_enable      (chain_enable),
        .fill_time         (fill_time),
        .config_write      (changed_out[0]),
        .drain_busy        (changed_out[1]),
        .sw_valid          (changed_out[2]),
        .sw_die            (changed_out[8:3]),
        .sw_slot           (changed_out[10:9]),
        .sw_generation     (changed_out[14:11]),
        .sw_data           (changed_out[142:15]),
        .close_old_valid   (changed_out[143]),
        .close_new_valid   (changed_out[144]),
        .close_channel     (changed_out[147:145]),
        .close_old_entry   (changed_out[156:148]),
        .close_new_entry   (changed_out[175:157]),
        .expire_valid      (changed_out[207:176]),
        .expire_entry      (changed_out[495:208])
    );

    // ----------------------------------------------------------------------
    // Start: one power-up state for both, reset in the first cycle
    // ----------------------------------------------------------------------
    reg first_cycle = 1'b1;

    always @(posedge clk) begin
        first_cycle <= 1'b0;
    end

    // ----------------------------------------------------------------------
    // Die state of both engines
    // ----------------------------------------------------------------------
    // Every field of every die must match, except the window counter and
    // live flag of the changed die, which must match while that die is open.
    wire [63:0] fields_match;
    wire [63:0] window_match;
    wire [63:0] open_flag;

    genvar d;

    generate
        for (d = 0; d < 64; d = d + 1) begin : die
            assign fields_match[d] =
                (u_reference.die[d].open       == u_changed.die[d].open) &
                (u_reference.die[d].pending    == u_changed.die[d].pending) &
                (u_reference.die[d].opcode     == u_changed.die[d].opcode) &
                (u_reference.die[d].chain      == u_changed.die[d].chain) &
                (u_reference.die[d].count      == u_changed.die[d].count) &
                (u_reference.die[d].planes     == u_changed.die[d].planes) &
                (u_reference.die[d].block      == u_changed.die[d].block) &
                (u_reference.die[d].page       == u_changed.die[d].page) &
                (u_reference.die[d].generation == u_changed.die[d].generation);
            assign window_match[d] =
                (u_reference.die[d].window == u_changed.die[d].window) &
                (u_reference.die[d].live   == u_changed.die[d].live);
            assign open_flag[d] = u_reference.die[d].open;
        end
    endgenerate

    wire [63:0] die_match = fields_match & (window_match | ({63'd0, ~open_flag[CHANGED_DIE]} << CHANGED_DIE));

    // The die's own assertion, in the terms that each engine gives it
    wire decided = dec_valid & ~dec_config & dec_group_select[CHANGED_DIE / 8] & dec_member_select[CHANGED_DIE % 8];
    wire close_all = dec_valid & dec_config & (dec_data[125:124] == 2'b00);

    wire reference_open_unlive = u_reference.die[CHANGED_DIE].open & ~u_reference.die[CHANGED_DIE].live &
                                 ~decided & ~close_all & ~u_reference.taken[CHANGED_DIE];
    wire changed_open_unlive   = u_changed.die[CHANGED_DIE].open & ~u_changed.die[CHANGED_DIE].live &
                                 ~decided & ~close_all & ~u_changed.taken[CHANGED_DIE];

    // ----------------------------------------------------------------------
    // Decoder register
    // ----------------------------------------------------------------------
    // The register loads as a whole, so once loaded it selects exactly one
    // die in both forms for a page operation and none for a packet. Before
    // its first load its selects are unknown, but it has decided no packet,
    // so no close-all has yet met the changed die.
    reg decoder_loaded = 1'b0;

    always @(posedge clk) begin
        if (op_valid | scan_en) begin
            decoder_loaded <= 1'b1;
        end
    end

    wire group_one_hot  = (dec_group_select != 8'd0) & ((dec_group_select & (dec_group_select - 8'd1)) == 8'd0);
    wire member_one_hot = (dec_member_select != 8'd0) & ((dec_member_select & (dec_member_select - 8'd1)) == 8'd0);
    wire [63:0] group_by_member;

    generate
        for (d = 0; d < 64; d = d + 1) begin : select
            assign group_by_member[d] = dec_group_select[d / 8] & dec_member_select[d % 8];
        end
    endgenerate

    wire select_consistent = dec_config ?
                             ((dec_die_select == 64'd0) & (dec_group_select == 8'd0) & (dec_member_select == 8'd0)) :
                             (group_one_hot & member_one_hot & (dec_die_select == group_by_member));

    // ----------------------------------------------------------------------
    // Properties
    // ----------------------------------------------------------------------
    always @* begin
        if (first_cycle) begin
            assume (!rst_n);
            assume (&(fields_match & window_match));
            assume (reference_out == changed_out);
        end
    end

    always @* begin
        assert (reference_out == changed_out);
        assert (reference_open_unlive == changed_open_unlive);
        assert (&die_match);
        if (decoder_loaded) begin
            assert (select_consistent);
        end else begin
            assert (window_match[CHANGED_DIE]);
            if (!first_cycle) begin
                assert (!dec_valid);
            end
        end
    end

endmodule
