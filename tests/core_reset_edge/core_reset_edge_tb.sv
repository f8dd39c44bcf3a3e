// ==========================================================================
// core_reset_edge_tb.sv : core reset edge cases at both speed grades
// ==========================================================================

`timescale 1ns/1ps

module core_reset_edge_tb;

    core_reset_edge_bench #(
        .GRADE     ("grade_900"),
        .CORE_HIGH (0.555),
        .CORE_LOW  (0.556),
        .CHAN_HALF (1.111)
    ) grade_900 ();

    core_reset_edge_bench #(
        .GRADE     ("grade_800"),
        .CORE_HIGH (0.625),
        .CORE_LOW  (0.625),
        .CHAN_HALF (1.25)
    ) grade_800 ();

    initial begin
        wait (grade_900.finished && grade_800.finished);
        $display("%0d passed, %0d failed", grade_900.passed + grade_800.passed, grade_900.failed + grade_800.failed);
        $finish;
    end

    // Time-out
    initial begin
        #(400000);
        $display("FAIL core_reset_edge: time-out");
        $finish;
    end

endmodule
