// ==========================================================================
// reset_sync.v : asynchronous assert, synchronous release
// ==========================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // These two flops are the only ones with an asynchronous reset, so
    // they stay plain flops when the rest of the design gets scan flops.
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = stage2;

endmodule
