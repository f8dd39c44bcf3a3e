// ==========================================================================
// parent_counter.v : parent counter banks and clear sweep
// ==========================================================================

module parent_counter (
    input  wire        core_clk,
    input  wire        scan_en,
    input  wire        core_rst_sync_n,

    input  wire [1:0]  update_valid,
    output wire [1:0]  update_ready,
    input  wire [67:0] update_data,

    output wire [1:0]  parent_valid,
    output wire [67:0] parent_data,
    input  wire [1:0]  parent_stop,

    output reg         sweep_busy,
    output reg  [7:0]  sweep_addr
);

    // ======================================================================
    // Clear sweep
    // ======================================================================

    wire       unit_clk;
    wire       sweep_clk;
    wire [1:0] bank_busy;

    clock_gate u_sweep_gate (
        .clk         (unit_clk),
        .enable      (sweep_busy || !core_rst_sync_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_clk)
    );

    always @(posedge sweep_clk) begin
        if (!core_rst_sync_n) begin
            sweep_busy <= 1'b1;
            sweep_addr <= 8'd0;
        end else begin
            sweep_addr <= sweep_addr + 8'd1;
            if (sweep_addr == 8'd255) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // ======================================================================
    // Bank crossbar
    // ======================================================================

    // On a conflict one unit waits, and it wins the next conflict
    wire [1:0] unit_bank = {update_data[34+25], update_data[25]};
    wire [1:0] grant_unit0;
    wire [1:0] grant_unit1;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : crossbar
            reg  turn;
            wire open  = !sweep_busy && !parent_stop[bank];
            wire want0 = update_valid[0] && (unit_bank[0] == bank);
            wire want1 = update_valid[1] && (unit_bank[1] == bank);

            assign grant_unit0[bank] = open && want0 && (!want1 || !turn);
            assign grant_unit1[bank] = open && want1 && (!want0 ||  turn);

            always @(posedge unit_clk) begin
                if (!core_rst_sync_n) begin
                    turn <= 1'b0;
                end else if (want0 && want1 && open) begin
                    turn <= !turn;
                end
            end
        end
    endgenerate

    assign update_ready = {|grant_unit1, |grant_unit0};

    // ======================================================================
    // Read-modify-write pipeline per bank
    // ======================================================================

    // Counter {done 7, worst severity 8, worst locator 10, 0 7} in bank
    // tag[0], row tag[8:2], word half tag[1]
    // The row read in stage 1 misses the writes of the two requests ahead
    // of it, so stage 2 takes whole rows forwarded from stage 3 and from
    // the row written a cycle earlier.
    // Every request of a bank has tag[0] (bit 25) equal to the bank, and
    // the seven low bits of each counter are 0 in every row written since
    // the clear sweep, so the pipeline registers leave those bits out.
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : counter_bank
            localparam [0:0] BANK_BIT = bank;

            reg         p1_valid;
            reg  [32:0] p1_stored;
            reg         p2_valid;
            reg  [32:0] p2_stored;
            reg         p3_valid;
            reg  [6:0]  p3_row;
            reg         p3_half;
            reg  [49:0] p3_counters;
            reg         p4_valid;
            reg  [6:0]  p4_row;
            reg  [49:0] p4_counters;
            reg         out_valid;
            reg  [32:0] out_stored;
            wire [63:0] rd_data;

            wire [33:0] p1_request     = {p1_stored[32:25], BANK_BIT, p1_stored[24:0]};
            wire [33:0] p2_request     = {p2_stored[32:25], BANK_BIT, p2_stored[24:0]};
            wire [63:0] p3_word        = {p3_counters[49:25], 7'd0, p3_counters[24:0], 7'd0};
            wire [63:0] p4_word        = {p4_counters[49:25], 7'd0, p4_counters[24:0], 7'd0};
            wire [33:0] out_completion = {out_stored[32:25], BANK_BIT, out_stored[24:0]};

            wire        accept  = grant_unit0[bank] || grant_unit1[bank];
            wire [33:0] request = grant_unit1[bank] ? update_data[67:34] : update_data[33:0];

            // Stage 1
            wire p1_clk;

            clock_gate u_p1_gate (
                .clk         (unit_clk),
                .enable      (accept),
                .test_enable (scan_en),
                .gated_clk   (p1_clk)
            );

            always @(posedge p1_clk) begin
                p1_stored <= {request[33:26], request[24:0]};
            end

            // Stage 2 fields
            wire        p2_clk;
            wire [8:0]  tag          = p2_request[33:25];
            wire [6:0]  op_count     = p2_request[24:18];
            wire [7:0]  severity     = p2_request[17:10];
            wire [9:0]  locator      = p2_request[9:0];
            wire [6:0]  row          = tag[8:2];
            wire        half         = tag[1];

            clock_gate u_p2_gate (
                .clk         (unit_clk),
                .enable      (p1_valid),
                .test_enable (scan_en),
                .gated_clk   (p2_clk)
            );

            always @(posedge p2_clk) begin
                p2_stored <= p1_stored;
            end

            // Forwarding
            wire        match3    = p3_valid && (p3_row == row);
            wire        match4    = p4_valid && (p4_row == row);
            wire [63:0] row_word  = match3 ? p3_word :
                                    match4 ? p4_word :
                                             rd_data;
            wire [24:0] entry     = half ? row_word[63:39] : row_word[31:7];

            // Count, worst severity, completion
            wire [6:0]  done_old  = entry[24:18];
            wire [7:0]  worst_old = entry[17:10];
            wire [9:0]  where_old = entry[9:0];
            wire [6:0]  done_new  = done_old + 7'd1;
            wire        take      = (done_old == 7'd0) || (severity > worst_old);
            wire [7:0]  worst_new = take ? severity : worst_old;
            wire [9:0]  where_new = take ? locator  : where_old;
            wire        complete  = (done_new == op_count);
            wire [31:0] entry_new = complete ? 32'd0 : {done_new, worst_new, where_new, 7'd0};
            wire [63:0] row_new   = half ? {entry_new, row_word[31:0]} : {row_word[63:32], entry_new};

            // Stage 3 and the row written before it
            wire p3_clk;
            wire p4_clk;
            wire out_clk;

            clock_gate u_p3_gate (
                .clk         (unit_clk),
                .enable      (p2_valid),
                .test_enable (scan_en),
                .gated_clk   (p3_clk)
            );

            clock_gate u_p4_gate (
                .clk         (unit_clk),
                .enable      (p3_valid),
                .test_enable (scan_en),
                .gated_clk   (p4_clk)
            );

            clock_gate u_out_gate (
                .clk         (unit_clk),
                .enable      (p2_valid && complete),
                .test_enable (scan_en),
                .gated_clk   (out_clk)
            );

            always @(posedge p3_clk) begin
                p3_row      <= row;
                p3_half     <= half;
                p3_counters <= {row_new[63:39], row_new[31:7]};
            end

            always @(posedge p4_clk) begin
                p4_row      <= p3_row;
                p4_counters <= p3_counters;
            end

            always @(posedge out_clk) begin
                out_stored <= {tag[8:1], op_count, worst_new, where_new};
            end

            // Valid pipeline, clocked while a request waits or moves
            wire valid_clk;

            assign bank_busy[bank] = !core_rst_sync_n || (|update_valid) || p1_valid || p2_valid || p3_valid ||
                                     p4_valid || out_valid;

            clock_gate u_valid_gate (
                .clk         (unit_clk),
                .enable      (bank_busy[bank]),
                .test_enable (scan_en),
                .gated_clk   (valid_clk)
            );

            always @(posedge valid_clk) begin
                if (!core_rst_sync_n) begin
                    p1_valid  <= 1'b0;
                    p2_valid  <= 1'b0;
                    p3_valid  <= 1'b0;
                    p4_valid  <= 1'b0;
                    out_valid <= 1'b0;
                end else begin
                    p1_valid  <= accept;
                    p2_valid  <= p1_valid;
                    p3_valid  <= p2_valid;
                    p4_valid  <= p3_valid;
                    out_valid <= p2_valid && complete;
                end
            end

            // Counter bank
            wire        write_enable = sweep_busy || p3_valid;
            wire [6:0]  write_row    = sweep_busy ? sweep_addr[6:0] : p3_row;
            wire [63:0] write_word   = sweep_busy ? 64'd0 : p3_word;
            wire [63:0] write_mask   = sweep_busy ? {64{1'b1}} :
                                       p3_half    ? {{32{1'b1}}, 32'd0} :
                                                    {32'd0, {32{1'b1}}};

            regfile_128x64 u_counters (
                .clk     (unit_clk),
                .scan_en (scan_en),
                .rd_en   (p1_valid),
                .rd_addr (p1_request[33:27]),
                .rd_data (rd_data),
                .wr_en   (write_enable),
                .wr_addr (write_row),
                .wr_data (write_word),
                .wr_mask (write_mask)
            );

            assign parent_valid[bank]          = out_valid;
            assign parent_data[bank*34 +: 34]  = out_completion;
        end
    endgenerate

    // ======================================================================
    // Unit clock gate
    // ======================================================================

    // The gate above every gate of the unit opens when any of them can, so
    // that no write below it is lost, and the unit's branch of the tree is
    // still at idle. The counter banks write on the sweep or a valid stage.
    clock_gate u_unit_gate (
        .clk         (core_clk),
        .enable      (sweep_busy || !core_rst_sync_n || (|bank_busy)),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

endmodule
