// ==========================================================================
// window_engine.v : die state array and append-or-close loop
// ==========================================================================

module window_engine (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,

    input  wire              dec_valid,
    input  wire              dec_config,
    input  wire [127:0]      dec_data,
    input  wire [63:0]       dec_die_select,
    input  wire [7:0]        dec_group_select,
    input  wire [7:0]        dec_member_select,
    input  wire [3:0]        dec_plane_select,
    input  wire [9:0]        dec_page_previous,
    input  wire              dec_page_nonzero,
    input  wire              dec_batchable,
    input  wire              dec_cache,
    input  wire              dec_close_alone,
    input  wire              dec_window_zero,
    input  wire [7:0]        dec_window_load,
    input  wire [1:0]        dec_plane_last,
    input  wire              chain_enable,

    input  wire [8:0]        fill_time,

    output wire              config_write,
    output wire              drain_busy,

    output reg               sw_valid,
    output reg  [5:0]        sw_die,
    output reg  [1:0]        sw_slot,
    output reg  [3:0]        sw_generation,
    output wire [127:0]      sw_data,

    output reg               close_old_valid,
    output reg               close_new_valid,
    output wire [2:0]        close_channel,
    output wire [8:0]        close_old_entry,
    output wire [18:0]       close_new_entry,

    output reg  [8*4-1:0]    expire_valid,
    output wire [8*4*9-1:0]  expire_entry
);

    // A closed batch is passed on as {size_minus_one[1:0], generation[3:0],
    // die[2:0]}; a batch closed by the decision also carries
    // {stamp[8:0], by_count} above that for the fill latency.

    integer i;
    integer k;
    genvar  d;
    genvar  c;

    // ----------------------------------------------------------------------
    // Operation fields
    // ----------------------------------------------------------------------
    wire [2:0]  op_opcode    = dec_data[125:123];
    wire [5:0]  op_die       = dec_data[122:117];
    wire [11:0] op_block     = dec_data[114:103];
    wire [9:0]  op_page      = dec_data[102:93];
    wire [1:0]  config_group = dec_data[125:124];

    wire fire_page   = dec_valid & ~dec_config;
    wire fire_config = dec_valid & dec_config;
    wire close_all   = fire_config & (config_group == 2'b00);

    assign config_write = fire_config;

    // ----------------------------------------------------------------------
    // Die state, flattened for the select
    // ----------------------------------------------------------------------
    wire [63:0]      open_flat;
    wire [63:0]      pending_flat;
    wire [63:0]      live_flat;
    wire [64*3-1:0]  opcode_flat;
    wire [63:0]      chain_flat;
    wire [64*2-1:0]  count_flat;
    wire [64*4-1:0]  planes_flat;
    wire [64*12-1:0] block_flat;
    wire [64*10-1:0] page_flat;
    wire [64*4-1:0]  generation_flat;

    // ----------------------------------------------------------------------
    // 64:1 select of the decided die
    // ----------------------------------------------------------------------
    reg        selected_open;
    reg        selected_live;
    reg [2:0]  selected_opcode;
    reg        selected_chain;
    reg [1:0]  selected_count;
    reg [3:0]  selected_planes;
    reg [11:0] selected_block;
    reg [9:0]  selected_page;
    reg [3:0]  selected_generation;

    always @* begin
        selected_open       = 1'b0;
        selected_live       = 1'b0;
        selected_opcode     = 3'd0;
        selected_chain      = 1'b0;
        selected_count      = 2'd0;
        selected_planes     = 4'd0;
        selected_block      = 12'd0;
        selected_page       = 10'd0;
        selected_generation = 4'd0;
        for (i = 0; i < 64; i = i + 1) begin
            selected_open       = selected_open       | (open_flat[i]  & dec_die_select[i]);
            selected_live       = selected_live       | (live_flat[i]  & dec_die_select[i]);
            selected_opcode     = selected_opcode     | (opcode_flat[i*3 +: 3]     & {3{dec_die_select[i]}});
            selected_chain      = selected_chain      | (chain_flat[i] & dec_die_select[i]);
            selected_count      = selected_count      | (count_flat[i*2 +: 2]      & {2{dec_die_select[i]}});
            selected_planes     = selected_planes     | (planes_flat[i*4 +: 4]     & {4{dec_die_select[i]}});
            selected_block      = selected_block      | (block_flat[i*12 +: 12]    & {12{dec_die_select[i]}});
            selected_page       = selected_page       | (page_flat[i*10 +: 10]     & {10{dec_die_select[i]}});
            selected_generation = selected_generation | (generation_flat[i*4 +: 4] & {4{dec_die_select[i]}});
        end
    end

    // ----------------------------------------------------------------------
    // Append or close
    // ----------------------------------------------------------------------
    // A batch with one operation is neither multi-plane nor chain, and a
    // larger one is multi-plane when it is not a chain, so no die holds a
    // multi-plane flag.
    wire selected_multi = (selected_count != 2'd0) & ~selected_chain;

    wire same_opcode = (selected_opcode == op_opcode);
    wire plane_taken = |(selected_planes & dec_plane_select);
    wire same_page   = (selected_page == op_page);
    wire next_page   = (selected_page == dec_page_previous) & dec_page_nonzero;
    wire same_block  = (selected_block == op_block);
    wire multi_room  = (selected_count < dec_plane_last);
    wire chain_room  = (selected_count != 2'd3);

    wire multi_fit = ~selected_chain & ~plane_taken & same_page & multi_room;
    wire chain_fit = dec_cache & chain_enable & ~selected_multi & plane_taken & same_block & next_page & chain_room;

    wire append = selected_open & selected_live & dec_batchable & same_opcode & (multi_fit | chain_fit);

    wire       load_live      = |dec_window_load;
    wire [1:0] count_plus_one = selected_count + 2'd1;
    wire       multi_full     = multi_fit & (count_plus_one == dec_plane_last);
    wire       chain_full     = chain_fit & (selected_count == 2'd2);

    wire close_old      = ~append & selected_open;
    wire close_new      = append ? (multi_full | chain_full) : (dec_close_alone | dec_window_zero);
    wire close_by_count = append ? (multi_full | chain_full) : dec_close_alone;

    wire [1:0] new_count      = append ? count_plus_one : 2'd0;
    wire [3:0] new_generation = append ? selected_generation : selected_generation + 4'd1;
    wire [3:0] new_planes     = (append ? selected_planes : 4'd0) | dec_plane_select;
    wire       new_chain      = append & chain_fit;
    wire       new_open       = ~close_new;

    // ----------------------------------------------------------------------
    // Clock gates, one field bank and one flag bank per group of eight dies
    // ----------------------------------------------------------------------
    wire [7:0] field_enable;
    wire [7:0] flag_enable;
    wire [7:0] field_clock;
    wire [7:0] flag_clock;
    wire [7:0] group_busy;

    // Write-back bus, one copy per group of eight dies
    // The die fields load in every cycle that their gate opens, so each
    // group sees the bus only while the decided die is one of its own. The
    // other 56 dies keep their data pins still.
    wire [8*3-1:0]  group_opcode;
    wire [7:0]      group_chain;
    wire [8*2-1:0]  group_count;
    wire [8*4-1:0]  group_planes;
    wire [8*12-1:0] group_block;
    wire [8*10-1:0] group_page;
    wire [8*4-1:0]  group_generation;

    generate
        for (c = 0; c < 8; c = c + 1) begin : group
            assign group_opcode[c*3 +: 3]      = op_opcode      & {3{dec_group_select[c]}};
            assign group_chain[c]              = new_chain      & dec_group_select[c];
            assign group_count[c*2 +: 2]       = new_count      & {2{dec_group_select[c]}};
            assign group_planes[c*4 +: 4]      = new_planes     & {4{dec_group_select[c]}};
            assign group_block[c*12 +: 12]     = op_block       & {12{dec_group_select[c]}};
            assign group_page[c*10 +: 10]      = op_page        & {10{dec_group_select[c]}};
            assign group_generation[c*4 +: 4]  = new_generation & {4{dec_group_select[c]}};

            assign group_busy[c]   = |(open_flat[c*8 +: 8] | pending_flat[c*8 +: 8]);
            assign field_enable[c] = ~rst_n | (fire_page & dec_group_select[c]);
            assign flag_enable[c]  = ~rst_n | (fire_page & dec_group_select[c]) | close_all | group_busy[c];

            clock_gate u_field_gate (
                .clk         (clk),
                .enable      (field_enable[c]),
                .test_enable (scan_en),
                .gated_clk   (field_clock[c])
            );

            clock_gate u_flag_gate (
                .clk         (clk),
                .enable      (flag_enable[c]),
                .test_enable (scan_en),
                .gated_clk   (flag_clock[c])
            );
        end
    endgenerate

    // ----------------------------------------------------------------------
    // Expiry slots, one per channel and window class
    // ----------------------------------------------------------------------
    // At most one batch opens per cycle, so at most one batch of each class
    // expires per cycle, and every expiry is taken in the cycle it happens.
    // The batches closed by a configuration packet drain through the same
    // slots over a few cycles, while the command port is held.
    reg [63:0]      candidate;
    reg [63:0]      taken;
    reg [8*4-1:0]   slot_pick;
    reg [8*4*9-1:0] slot_entry;
    reg [1:0]       die_class;
    reg [2:0]       chosen;
    integer         member;

    always @* begin
        for (i = 0; i < 64; i = i + 1) begin
            candidate[i] = ((open_flat[i] & ~live_flat[i]) | pending_flat[i]) &
                           ~(fire_page & dec_die_select[i]) & ~close_all;
        end
        taken      = 64'd0;
        slot_pick  = 32'd0;
        slot_entry = 288'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                chosen = 3'd0;
                for (member = 7; member >= 0; member = member - 1) begin
                    die_class = (opcode_flat[(i*8 + member)*3 +: 3] == 3'd4) ? 2'd3 :
                                opcode_flat[(i*8 + member)*3 +: 2];
                    if (candidate[i*8 + member] & (die_class == k[1:0])) begin
                        slot_pick[i*4 + k] = 1'b1;
                        chosen             = member[2:0];
                    end
                end
                slot_entry[(i*4 + k)*9 +: 9] = {count_flat[{i[2:0], chosen}*2 +: 2],
                                                generation_flat[{i[2:0], chosen}*4 +: 4],
                                                chosen};
                for (member = 0; member < 8; member = member + 1) begin
                    taken[i*8 + member] = taken[i*8 + member] | (slot_pick[i*4 + k] & (chosen == member[2:0]));
                end
            end
        end
    end

    wire slot_clock;

    clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (|slot_pick),
        .test_enable (scan_en),
        .gated_clk   (slot_clock)
    );

    // Only a die that is open without a window, or pending, can expire. The
    // enable is taken from the flags alone, because the slot pick is already
    // the latest path into a gate enable.
    wire expire_possible = |((open_flat & ~live_flat) | pending_flat);
    wire expire_clock;

    clock_gate u_expire_gate (
        .clk         (clk),
        .enable      (~rst_n | expire_possible | (|expire_valid)),
        .test_enable (scan_en),
        .gated_clk   (expire_clock)
    );

    always @(posedge expire_clock) begin
        if (!rst_n) begin
            expire_valid <= 32'd0;
        end else begin
            expire_valid <= slot_pick;
        end
    end

    // The entries of a channel load only when one of its slots is picked.
    generate
        for (c = 0; c < 8; c = c + 1) begin : expire_channel
            wire entry_clock;

            clock_gate u_entry_gate (
                .clk         (slot_clock),
                .enable      (|slot_pick[c*4 +: 4]),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            reg [35:0] entries;

            always @(posedge entry_clock) begin
                entries <= slot_entry[c*36 +: 36];
            end

            assign expire_entry[c*36 +: 36] = entries;
        end
    endgenerate

    assign drain_busy = (|pending_flat) | close_all;

    // ----------------------------------------------------------------------
    // Die state registers
    // ----------------------------------------------------------------------
    generate
        for (d = 0; d < 64; d = d + 1) begin : die
            reg        open;
            reg        pending;
            reg        live;
            reg [7:0]  window;
            reg [2:0]  opcode;
            reg        chain;
            reg [1:0]  count;
            reg [3:0]  planes;
            reg [11:0] block;
            reg [9:0]  page;
            reg [3:0]  generation;

            wire decided = fire_page & dec_group_select[d / 8] & dec_member_select[d % 8];

            // Clock gates of the die, below its group's
            // A die that is neither open nor pending keeps its window
            // counter still. The next decision on the die loads it again
            // before it is read, since an append needs an open die.
            wire die_field_clock;
            wire die_flag_clock;

            clock_gate u_die_field_gate (
                .clk         (field_clock[d / 8]),
                .enable      (~rst_n | (fire_page & dec_die_select[d])),
                .test_enable (scan_en),
                .gated_clk   (die_field_clock)
            );

            clock_gate u_die_flag_gate (
                .clk         (flag_clock[d / 8]),
                .enable      (~rst_n | (fire_page & dec_die_select[d]) | close_all | open | pending),
                .test_enable (scan_en),
                .gated_clk   (die_flag_clock)
            );

            // flags and window counter
            always @(posedge die_flag_clock) begin
                if (!rst_n) begin
                    open    <= 1'b0;
                    pending <= 1'b0;
                end else if (decided) begin
                    open    <= new_open;
                end else if (close_all) begin
                    open    <= 1'b0;
                    pending <= pending | open;
                end else if (taken[d]) begin
                    open    <= 1'b0;
                    pending <= 1'b0;
                end
            end

            // The live flag is the counter's nonzero test, held in a flop to
            // keep it out of the decision loop.
            always @(posedge die_flag_clock) begin
                if (decided & ~append) begin
                    window <= dec_window_load;
                    live   <= load_live;
                end else begin
                    window <= window - {7'd0, live};
                    live   <= (window > 8'd1);
                end
            end

            // batch fields
            // The field gate opens only in reset and on a decision for this
            // die, so the fields need no load enable. In reset the fields
            // other than the generation take whatever the bus holds. They
            // are read only while the die is open or pending, and the
            // decision that sets either flag writes every field first.
            always @(posedge die_field_clock) begin
                if (!rst_n) begin
                    generation <= 4'hF;
                end else begin
                    generation <= group_generation[(d / 8)*4 +: 4];
                end
            end

            always @(posedge die_field_clock) begin
                opcode <= group_opcode[(d / 8)*3 +: 3];
                chain  <= group_chain[d / 8];
                count  <= group_count[(d / 8)*2 +: 2];
                planes <= group_planes[(d / 8)*4 +: 4];
                block  <= group_block[(d / 8)*12 +: 12];
                page   <= group_page[(d / 8)*10 +: 10];
            end

            always @(posedge clk) begin
                if (rst_n) begin
                    assert (!(open & ~live & ~decided & ~close_all & ~taken[d]));
                end
            end

            assign open_flat[d]              = open;
            assign pending_flat[d]           = pending;
            assign live_flat[d]              = live;
            assign opcode_flat[d*3 +: 3]     = opcode;
            assign chain_flat[d]             = chain;
            assign count_flat[d*2 +: 2]      = count;
            assign planes_flat[d*4 +: 4]     = planes;
            assign block_flat[d*12 +: 12]    = block;
            assign page_flat[d*10 +: 10]     = page;
            assign generation_flat[d*4 +: 4] = generation;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(fire_page && |pending_flat));
        end
    end

    // ----------------------------------------------------------------------
    // Slot write and close registers
    // ----------------------------------------------------------------------
    // The slot write register loads only on a page operation, whose kind
    // bits are 00, and its die bits are those of sw_die, so neither is held
    // twice.
    reg [2:0]   sw_opcode;
    reg [116:0] sw_rest;

    reg [3:0] close_old_generation;
    reg [1:0] close_old_count;
    reg       close_new_by_count;
    reg [8:0] close_new_stamp;

    wire stage_clock;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (fire_page),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            sw_valid        <= 1'b0;
            close_old_valid <= 1'b0;
            close_new_valid <= 1'b0;
        end else begin
            sw_valid        <= fire_page;
            close_old_valid <= fire_page & close_old;
            close_new_valid <= fire_page & close_new;
        end
    end

    always @(posedge stage_clock) begin
        sw_die               <= op_die;
        sw_slot              <= new_count;
        sw_generation        <= new_generation;
        sw_opcode            <= op_opcode;
        sw_rest              <= dec_data[116:0];
        close_old_generation <= selected_generation;
        close_old_count      <= selected_count;
        close_new_by_count   <= close_by_count;
        close_new_stamp      <= fill_time;
    end

    assign sw_data = {2'b00, sw_opcode, sw_die, sw_rest};

    // The new batch's die, slot count and generation are those of the slot
    // write, so the close entries take them from its register.
    assign close_channel   = sw_die[5:3];
    assign close_old_entry = {close_old_count, close_old_generation, sw_die[2:0]};
    assign close_new_entry = {close_new_stamp, close_new_by_count,
                              sw_slot, sw_generation, sw_die[2:0]};

endmodule
