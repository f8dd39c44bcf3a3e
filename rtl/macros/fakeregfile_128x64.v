// ==========================================================================
// fakeregfile_128x64.v : simulation model of the kit register file
// ==========================================================================

module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    // A read of the word written in the same cycle returns unknown bits
    // in the lanes being written, so that no simulation can rely on the
    // old or the new value there. Lanes masked off read as stored.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in)) begin
                rdata_out <= (mem[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

endmodule
