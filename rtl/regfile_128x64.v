// ==========================================================================
// regfile_128x64.v : two-port 128x64 register file wrapper
// ==========================================================================

module regfile_128x64 (
    input  wire        clk,
    input  wire        rd_en,
    input  wire [6:0]  rd_addr,
    output wire [63:0] rd_data,
    input  wire        wr_en,
    input  wire [6:0]  wr_addr,
    input  wire [63:0] wr_data,
    input  wire [63:0] wr_mask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (rd_en),
        .raddr_in  (rd_addr),
        .rdata_out (rd_data),
        .wclk      (clk),
        .wen_in    (wr_en),
        .waddr_in  (wr_addr),
        .wdata_in  (wr_data),
        .wmask_in  (wr_mask)
    );

endmodule
