// ==========================================================================
// cell_models.v : behavioural kit cells for the queue-depth simulations
// ==========================================================================

// The enable is latched while the clock is low, as in the kit's cell.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
