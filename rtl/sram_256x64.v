// ==========================================================================
// sram_256x64.v : single-port 256x64 RAM wrapper
// ==========================================================================

module sram_256x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    // The clock runs only in the cycles that use the RAM, so its clock pin
    // and buffer stay still at idle.
    wire ram_clock;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (ram_clock)
    );

    fakeram_256x64 u_macro (
        .clk     (ram_clock),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
