// ==========================================================================
// regfile_128x64.v : two-port 128x64 register file wrapper
// ==========================================================================

module regfile_128x64 (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask
);

    // Each port's clock runs only in the cycles that use the port, so the
    // macro clock pins and their buffers stay still at idle.
    wire read_clock;
    wire write_clock;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (rd_en),
        .test_enable (scan_en),
        .gated_clk   (read_clock)
    );

    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (scan_en),
        .gated_clk   (write_clock)
    );

    fakeregfile_128x64 u_macro (
        .rclk      (read_clock),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (write_clock),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

endmodule
