// ==========================================================================
// reset_x_tb.sv : no unknown control output after reset
// ==========================================================================

`timescale 1ns/1ps

module reset_x_tb;

    // ======================================================================
    // Clocks, resets and ports
    // ======================================================================

    localparam realtime CORE_PERIOD = 1.111;
    localparam realtime CHAN_PERIOD = 2.222;
    localparam integer  SWEEP_WAIT  = 400;
    localparam integer  OPERATIONS  = 32;
    localparam integer  TRAFFIC_END = 2000;

    logic core_clk   = 1'b0;
    logic chan_clk   = 1'b0;
    logic core_rst_n = 1'b0;
    logic chan_rst_n = 1'b0;

    logic         cmd_valid = 1'b0;
    wire          cmd_ready;
    logic [127:0] cmd_data  = 128'h0;
    wire          cpl_valid;
    logic         cpl_ready = 1'b1;
    wire  [63:0]  cpl_data;

    wire  [7:0]       sub_valid;
    logic [7:0]       sub_ready = 8'hff;
    wire  [127:0]     sub_data [0:7];
    logic [7:0]       done_valid = 8'h00;
    wire  [7:0]       done_ready;
    logic [7:0][39:0] done_data = '0;

    logic         scan_en = 1'b0;
    logic [15:0]  scan_in = 16'h0;
    wire  [15:0]  scan_out;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(CHAN_PERIOD / 2.0) chan_clk = ~chan_clk;

    smolyan_mps dut (
        .core_clk       (core_clk),
        .chan_clk       (chan_clk),
        .core_rst_n     (core_rst_n),
        .chan_rst_n     (chan_rst_n),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .cmd_data       (cmd_data),
        .cpl_valid      (cpl_valid),
        .cpl_ready      (cpl_ready),
        .cpl_data       (cpl_data),
        .ch0_sub_valid  (sub_valid[0]),
        .ch0_sub_ready  (sub_ready[0]),
        .ch0_sub_data   (sub_data[0]),
        .ch0_done_valid (done_valid[0]),
        .ch0_done_ready (done_ready[0]),
        .ch0_done_data  (done_data[0]),
        .ch1_sub_valid  (sub_valid[1]),
        .ch1_sub_ready  (sub_ready[1]),
        .ch1_sub_data   (sub_data[1]),
        .ch1_done_valid (done_valid[1]),
        .ch1_done_ready (done_ready[1]),
        .ch1_done_data  (done_data[1]),
        .ch2_sub_valid  (sub_valid[2]),
        .ch2_sub_ready  (sub_ready[2]),
        .ch2_sub_data   (sub_data[2]),
        .ch2_done_valid (done_valid[2]),
        .ch2_done_ready (done_ready[2]),
        .ch2_done_data  (done_data[2]),
        .ch3_sub_valid  (sub_valid[3]),
        .ch3_sub_ready  (sub_ready[3]),
        .ch3_sub_data   (sub_data[3]),
        .ch3_done_valid (done_valid[3]),
        .ch3_done_ready (done_ready[3]),
        .ch3_done_data  (done_data[3]),
        .ch4_sub_valid  (sub_valid[4]),
        .ch4_sub_ready  (sub_ready[4]),
        .ch4_sub_data   (sub_data[4]),
        .ch4_done_valid (done_valid[4]),
        .ch4_done_ready (done_ready[4]),
        .ch4_done_data  (done_data[4]),
        .ch5_sub_valid  (sub_valid[5]),
        .ch5_sub_ready  (sub_ready[5]),
        .ch5_sub_data   (sub_data[5]),
        .ch5_done_valid (done_valid[5]),
        .ch5_done_ready (done_ready[5]),
        .ch5_done_data  (done_data[5]),
        .ch6_sub_valid  (sub_valid[6]),
        .ch6_sub_ready  (sub_ready[6]),
        .ch6_sub_data   (sub_data[6]),
        .ch6_done_valid (done_valid[6]),
        .ch6_done_ready (done_ready[6]),
        .ch6_done_data  (done_data[6]),
        .ch7_sub_valid  (sub_valid[7]),
        .ch7_sub_ready  (sub_ready[7]),
        .ch7_sub_data   (sub_data[7]),
        .ch7_done_valid (done_valid[7]),
        .ch7_done_ready (done_ready[7]),
        .ch7_done_data  (done_data[7]),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ======================================================================
    // Unknown control outputs
    // ======================================================================

    wire [17:0] controls = {cmd_ready, cpl_valid, sub_valid, done_ready};

    string  phase    = "start";
    logic   watching = 1'b0;
    integer samples  = 0;
    integer unknowns = 0;
    integer phase_unknowns;

    function automatic string control_names(input logic [17:0] value);
        string names = "";
        for (int bit_index = 0; bit_index < 18; bit_index++) begin
            if ($isunknown(value[bit_index])) begin
                if (bit_index == 17)
                    names = {names, " cmd_ready"};
                else if (bit_index == 16)
                    names = {names, " cpl_valid"};
                else if (bit_index >= 8)
                    names = {names, $sformatf(" ch%0d_sub_valid", bit_index - 8)};
                else
                    names = {names, $sformatf(" ch%0d_done_ready", bit_index)};
            end
        end
        return names;
    endfunction

    task automatic sample(input string clock_name);
        if (watching) begin
            samples++;
            if ($isunknown(controls)) begin
                unknowns++;
                phase_unknowns++;
                if (unknowns <= 10)
                    $display("unknown at %0.3f ns on %s, phase %s:%s", $realtime, clock_name, phase,
                             control_names(controls));
            end
        end
    endtask

    always @(posedge core_clk) sample("core_clk");
    always @(posedge chan_clk) sample("chan_clk");

    // ======================================================================
    // Channel controllers
    // ======================================================================

    // Each controller returns one success completion per accepted sub-op,
    // cancelled ones included, and forgets them at a channel reset.
    integer sub_ops = 0;

    for (genvar channel = 0; channel < 8; channel++) begin : g_controller
        logic [8:0] pending [$];

        always @(posedge chan_clk or negedge chan_rst_n) begin
            if (!chan_rst_n) begin
                pending.delete();
                done_valid[channel] <= 1'b0;
                done_data[channel]  <= 40'h0;
            end else begin
                if (done_valid[channel] && done_ready[channel]) begin
                    void'(pending.pop_front());
                end
                if (sub_valid[channel] && sub_ready[channel]) begin
                    pending.push_back(sub_data[channel][92:84]);
                    sub_ops++;
                end
                done_valid[channel] <= pending.size() > 0;
                done_data[channel]  <= pending.size() > 0 ? {pending[0], 31'h0} : 40'h0;
            end
        end
    end

    // ======================================================================
    // Host
    // ======================================================================

    integer completions = 0;

    always @(posedge core_clk) begin
        if (cpl_valid && cpl_ready && cpl_data[63:62] == 2'b00) begin
            completions++;
        end
    end

    // Opcode 5 never appends, so every operation is a batch of one and a
    // parent of one sub-op.
    task automatic send_operation(input integer number);
        logic [127:0] operation;
        operation          = 128'h0;
        operation[125:123] = 3'd5;
        operation[122:120] = number[2:0];
        operation[119:117] = number[5:3];
        operation[116:115] = number[1:0];
        operation[114:103] = 12'(number);
        operation[102:93]  = 10'(number);
        operation[92:84]   = 9'(number);
        operation[83:77]   = 7'd1;
        operation[76:0]    = 77'(number * 77'h1_2345);
        @(negedge core_clk);
        cmd_valid = 1'b1;
        cmd_data  = operation;
        do @(posedge core_clk); while (!cmd_ready);
        @(negedge core_clk);
        cmd_valid = 1'b0;
        cmd_data  = 128'h0;
    endtask

    task automatic core_cycles(input integer count);
        repeat (count) @(posedge core_clk);
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================

    integer passed = 0;
    integer failed = 0;

    task automatic verdict(input string name, input logic ok, input string detail);
        if (ok) begin
            passed++;
            $display("PASS %s: %s", name, detail);
        end else begin
            failed++;
            $display("FAIL %s: %s", name, detail);
        end
    endtask

    task automatic start_phase(input string name);
        phase          = name;
        phase_unknowns = 0;
    endtask

    task automatic end_phase(input string name);
        verdict({"no_unknown_", name}, phase_unknowns == 0,
                $sformatf("%0d unknown samples of 18 control outputs", phase_unknowns));
    endtask

    initial begin
        // Unknown start
        // Both resets are low from time 0. The outputs must still be
        // unknown before the first edge, or the run would prove nothing.
        #(CORE_PERIOD / 4.0);
        verdict("unknown_start", $isunknown(controls),
                $sformatf("control outputs before the first clock edge: %b", controls));

        // Release, then the clear sweep
        core_cycles(12);
        chan_rst_n = 1'b1;
        core_cycles(3);
        core_rst_n = 1'b1;
        watching   = 1'b1;
        start_phase("reset_sweep");
        core_cycles(SWEEP_WAIT);
        end_phase("reset_sweep");
        verdict("port_open", cmd_ready === 1'b1,
                $sformatf("cmd_ready is %b %0d cycles after the core reset", cmd_ready, SWEEP_WAIT));

        // Traffic on every channel
        start_phase("traffic");
        for (int number = 0; number < OPERATIONS; number++) begin
            send_operation(number);
        end
        for (int cycle = 0; cycle < TRAFFIC_END && completions < OPERATIONS; cycle++) begin
            core_cycles(1);
        end
        core_cycles(20);
        end_phase("traffic");
        verdict("traffic", completions == OPERATIONS && sub_ops == OPERATIONS,
                $sformatf("%0d sub-ops and %0d parent completions of %0d operations",
                          sub_ops, completions, OPERATIONS));

        // Core reset alone
        start_phase("core_reset");
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        core_cycles(SWEEP_WAIT);
        end_phase("core_reset");

        // Channel reset alone
        start_phase("channel_reset");
        chan_rst_n = 1'b0;
        core_cycles(8);
        chan_rst_n = 1'b1;
        core_cycles(100);
        end_phase("channel_reset");

        $display("%0d control samples, %0d with an unknown value", samples, unknowns);
        if (failed > 0)
            $error("unknown or missing control outputs");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
