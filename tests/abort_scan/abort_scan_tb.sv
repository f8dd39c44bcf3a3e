// ==========================================================================
// abort_scan_tb.sv : completion unit abort scan at chosen identifiers
// ==========================================================================

`timescale 1ns/1ps

module abort_scan_tb;

    localparam int HALF        = 0;
    localparam int SWEEP       = 256;
    localparam int RESET_SPAN  = 30;
    localparam int HOLD_LIMIT  = 300;

    logic         core_clk = 1'b0;
    logic         core_rst_sync_n;
    logic         fifo_rst_core_n;
    logic         sweep_busy;
    logic [7:0]   sweep_addr;
    wire  [3:0]   pop_ready;
    logic         alloc_valid;
    logic [6:0]   alloc_id;
    logic [2:0]   alloc_size;
    logic [1:0]   alloc_chan;
    logic         map_wr_valid;
    logic [6:0]   map_wr_id;
    logic         map_wr_pair;
    logic [31:0]  map_wr_data;
    wire          cred_ret_valid;
    wire  [1:0]   cred_ret_chan;
    wire          id_free_valid;
    wire  [6:0]   id_free_id;
    wire          hold;
    wire          update_valid;
    wire  [33:0]  update_data;
    wire          cross_valid;
    wire  [40:0]  cross_data;
    wire          peer_ready;
    wire          cross_read_valid;
    wire  [39:0]  cross_read_data;
    wire          peer_read_ready;
    wire          lookup_ready;
    wire          map_answer_valid;
    wire  [1:0]   map_answer_tag;
    wire  [15:0]  map_answer_data;
    wire          status_answer_valid;
    wire  [1:0]   status_answer_tag;
    wire  [30:0]  status_answer_data;
    wire  [15:0]  drop_count;

    cpl_unit #(
        .HALF (HALF)
    ) dut (
        .core_clk            (core_clk),
        .scan_en             (1'b0),
        .core_rst_sync_n     (core_rst_sync_n),
        .fifo_rst_core_n     (fifo_rst_core_n),
        .sweep_busy          (sweep_busy),
        .sweep_addr          (sweep_addr),
        .pop_valid           (4'd0),
        .pop_ready           (pop_ready),
        .pop_data            (160'd0),
        .alloc_valid         (alloc_valid),
        .alloc_id            (alloc_id),
        .alloc_size          (alloc_size),
        .alloc_chan          (alloc_chan),
        .map_wr_valid        (map_wr_valid),
        .map_wr_id           (map_wr_id),
        .map_wr_pair         (map_wr_pair),
        .map_wr_data         (map_wr_data),
        .cred_ret_valid      (cred_ret_valid),
        .cred_ret_chan       (cred_ret_chan),
        .id_free_valid       (id_free_valid),
        .id_free_id          (id_free_id),
        .hold                (hold),
        .update_valid        (update_valid),
        .update_ready        (1'b1),
        .update_data         (update_data),
        .cross_valid         (cross_valid),
        .cross_ready         (1'b1),
        .cross_data          (cross_data),
        .peer_valid          (1'b0),
        .peer_ready          (peer_ready),
        .peer_data           (41'd0),
        .cross_read_valid    (cross_read_valid),
        .cross_read_ready    (1'b1),
        .cross_read_data     (cross_read_data),
        .peer_read_valid     (1'b0),
        .peer_read_ready     (peer_read_ready),
        .peer_read_data      (40'd0),
        .lookup_valid        (1'b0),
        .lookup_ready        (lookup_ready),
        .lookup_entry        (9'd0),
        .lookup_tag          (2'd0),
        .map_answer_valid    (map_answer_valid),
        .map_answer_tag      (map_answer_tag),
        .map_answer_data     (map_answer_data),
        .status_answer_valid (status_answer_valid),
        .status_answer_tag   (status_answer_tag),
        .status_answer_data  (status_answer_data),
        .drop_count          (drop_count)
    );

    always #(1.111 / 2.0) core_clk = ~core_clk;

    // ======================================================================
    // Expected aborts
    // ======================================================================

    // The scan visits identifiers with pending slots in rising order and
    // aborts each pending slot once, in rising slot order, with status
    // FFFFh, whose severity byte FFh reaches the parent counters.
    logic [15:0] batch_map  [128][4];
    int          batch_size [128];
    bit          batch_live [128];
    logic [33:0] expected   [$];
    int          updates;
    int          misses;
    int          freed;
    int          free_misses;
    int          hold_cycles;

    always @(posedge core_clk) begin
        if (core_rst_sync_n && update_valid) begin
            updates++;
            if (expected.size() == 0) begin
                misses++;
                $display("MISMATCH abort id %0d slot %0d severity %h with none due", update_data[8:2], update_data[1:0],
                         update_data[17:10]);
            end else begin
                if (update_data !== expected[0]) begin
                    misses++;
                    $display("MISMATCH abort got %h (id %0d slot %0d), expected %h (id %0d slot %0d)", update_data,
                             update_data[8:2], update_data[1:0], expected[0], expected[0][8:2], expected[0][1:0]);
                end
                void'(expected.pop_front());
            end
        end
        if (core_rst_sync_n && hold) begin
            hold_cycles++;
        end
        if (core_rst_sync_n && id_free_valid) begin
            if (!batch_live[id_free_id]) begin
                free_misses++;
                $display("MISMATCH identifier %0d freed, not in use or freed twice", id_free_id);
            end else begin
                batch_live[id_free_id] = 1'b0;
                freed++;
            end
        end
    end

    // ======================================================================
    // Stimulus, driven just after each rising edge
    // ======================================================================

    int passed;
    int failed;

    task automatic check(input string name, input bit condition, input string text);
        if (condition) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s abort_scan %s: %s", condition ? "PASS" : "FAIL", name, text);
    endtask

    // One batch of SIZE slots at identifier ID, with its maps
    task automatic start_batch(input int id, input int size, input int channel);
        for (int slot = 0; slot < 4; slot++) begin
            batch_map[id][slot] = (slot < size) ? {9'($urandom), 7'($urandom_range(1, 127))} : 16'd0;
        end
        batch_size[id] = size;
        batch_live[id] = 1'b1;
        alloc_valid  = 1'b1;
        alloc_id     = 7'(id);
        alloc_size   = 3'(size);
        alloc_chan   = 2'(channel);
        map_wr_valid = 1'b1;
        map_wr_id    = 7'(id);
        map_wr_pair  = 1'b0;
        map_wr_data  = {batch_map[id][1], batch_map[id][0]};
        @(posedge core_clk);
        #(0.1);
        alloc_valid = 1'b0;
        if (size > 2) begin
            map_wr_pair = 1'b1;
            map_wr_data = {batch_map[id][3], batch_map[id][2]};
            @(posedge core_clk);
            #(0.1);
        end
        map_wr_valid = 1'b0;
        @(posedge core_clk);
        #(0.1);
    endtask

    // One round: batches at the identifiers given, none completed, then a
    // channel reset. Each slot must be aborted once in scan order, each
    // identifier freed once, no abort dropped, and the hold must end
    // after the reset.
    task automatic run_round(input string name, input int ids [$], input int sizes [$]);
        int sorted [$];
        int total;
        int waited;
        bit hold_seen;
        logic [15:0] drops_before;

        expected.delete();
        updates     = 0;
        misses      = 0;
        freed       = 0;
        free_misses = 0;
        hold_cycles = 0;
        total       = 0;
        foreach (ids[index]) begin
            start_batch(ids[index], sizes[index], index % 4);
            total += sizes[index];
        end
        sorted = ids;
        sorted.sort();
        foreach (sorted[index]) begin
            for (int slot = 0; slot < batch_size[sorted[index]]; slot++) begin
                expected.push_back({batch_map[sorted[index]][slot], 8'hFF, 1'(HALF), 7'(sorted[index]), 2'(slot)});
            end
        end
        repeat (4) @(posedge core_clk);
        drops_before = drop_count;

        // Channel reset
        #(0.1);
        fifo_rst_core_n = 1'b0;
        hold_seen       = 1'b0;
        repeat (RESET_SPAN) begin
            @(posedge core_clk);
            hold_seen |= hold;
        end
        #(0.1);
        fifo_rst_core_n = 1'b1;
        // The scan takes a cycle for each abort, so the limit grows with them
        waited = 0;
        while (hold && waited < HOLD_LIMIT + total) begin
            @(posedge core_clk);
            waited++;
        end
        repeat (10) @(posedge core_clk);

        check($sformatf("%s.aborts", name), updates == total && misses == 0 && expected.size() == 0,
              $sformatf("%0d aborts of %0d pending sub-ops, %0d not as due, %0d due and not seen",
                        updates, total, misses, expected.size()));
        check($sformatf("%s.free", name), freed == ids.size() && free_misses == 0,
              $sformatf("%0d of %0d identifiers freed, %0d freed wrongly", freed, ids.size(), free_misses));
        check($sformatf("%s.hold", name), hold_seen && !hold,
              $sformatf("hold %s during the reset and %s %0d cycles after it, %0d cycles in all",
                        hold_seen ? "rose" : "stayed low", hold ? "still high" : "low", waited, hold_cycles));
        check($sformatf("%s.drops", name), drop_count == drops_before,
              $sformatf("%0d aborts dropped as not outstanding", 16'(drop_count - drops_before)));
    endtask

    int every_ids    [$];
    int every_sizes  [$];
    int even_ids     [$];
    int even_sizes   [$];
    int odd_ids      [$];
    int odd_sizes    [$];

    initial begin
        core_rst_sync_n = 1'b0;
        fifo_rst_core_n = 1'b0;
        sweep_busy      = 1'b0;
        sweep_addr      = 8'd0;
        alloc_valid     = 1'b0;
        alloc_id        = 7'd0;
        alloc_size      = 3'd0;
        alloc_chan      = 2'd0;
        map_wr_valid    = 1'b0;
        map_wr_id       = 7'd0;
        map_wr_pair     = 1'b0;
        map_wr_data     = 32'd0;
        passed          = 0;
        failed          = 0;
        for (int id = 0; id < 128; id++) begin
            batch_live[id] = 1'b0;
            batch_size[id] = 0;
        end

        // Reset, then the clear sweep that empties the batch table
        repeat (4) @(posedge core_clk);
        #(0.1);
        core_rst_sync_n = 1'b1;
        fifo_rst_core_n = 1'b1;
        sweep_busy      = 1'b1;
        for (int step = 0; step < SWEEP; step++) begin
            sweep_addr = 8'(step);
            @(posedge core_clk);
            #(0.1);
        end
        sweep_busy = 1'b0;
        sweep_addr = 8'd0;
        repeat (8) @(posedge core_clk);
        #(0.1);

        // Nothing at 32 to 41, then 42 and 46, and identifier 107
        run_round("north_42_46_107", '{5, 42, 46, 107, 120}, '{1, 2, 3, 4, 2});
        // Nothing at 32 to 42, then 43 and 47, with 100 below 107
        run_round("north_43_47_100_107", '{107, 47, 43, 100}, '{2, 4, 1, 3});
        // Identifiers 40 to 47 each, nothing at 32 to 39
        run_round("north_40_to_47", '{40, 41, 42, 43, 44, 45, 46, 47}, '{1, 2, 3, 4, 4, 3, 2, 1});
        // Identifier 107 alone, then the top one with it
        run_round("only_107", '{107}, '{4});
        run_round("107_127", '{127, 107}, '{1, 1});
        // A control with the low half in use
        run_round("north_33_42", '{33, 42}, '{2, 2});

        // Every identifier, then the even and the odd ones, sizes 1 to 4
        // A scan that returns to an identifier after its last abort issues
        // that slot again, which the batch table drops and counts, so the
        // order of the aborts alone would not show it.
        for (int id = 127; id >= 0; id--) begin
            every_ids.push_back(id);
            every_sizes.push_back(1 + ((id + id / 4) % 4));
        end
        for (int id = 0; id < 128; id += 2) begin
            even_ids.push_back(id);
            even_sizes.push_back(4 - ((id / 2) % 4));
            odd_ids.push_back(id + 1);
            odd_sizes.push_back(1 + ((id / 2 * 3) % 4));
        end
        run_round("every_id", every_ids, every_sizes);
        run_round("every_even_id", even_ids, even_sizes);
        run_round("every_odd_id", odd_ids, odd_sizes);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Time-out
    initial begin
        #(100000);
        $display("FAIL abort_scan: time-out");
        $finish;
    end

endmodule
