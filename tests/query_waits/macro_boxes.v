// ==========================================================================
// macro_boxes.v : memory macros with free read data
// ==========================================================================

// Read data is unknown, and the proof makes every unknown bit free in
// every cycle. The macro's clocks go nowhere.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output wire [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    assign rdata_out = 64'bx;

endmodule

module fakeram_256x64 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [63:0] wd_in,
    output wire [63:0] rd_out
);

    assign rd_out = 64'bx;

endmodule
