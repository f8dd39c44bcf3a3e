// ==========================================================================
// sram_256x64.v : single-port 256x64 RAM wrapper
// ==========================================================================

module sram_256x64 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
