// ==========================================================================
// config_regs.v : window, plane, credit and chain registers
// ==========================================================================

module config_regs (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         write_valid,
    input  wire [2:0]   write_select,
    input  wire [5:0]   write_index,
    input  wire [7:0]   write_value,

    output wire [31:0]  window_lengths,
    output wire [127:0] plane_last_slot,
    output wire [39:0]  credit_limits,
    output reg          chain_enable
);

    // Reset values
    localparam [7:0] WINDOW_RESET = 8'd16;
    localparam [1:0] PLANES_RESET = 2'd3;
    localparam [3:0] CREDIT_RESET = 4'd0;

    integer i;

    reg [7:0] window [0:3];
    reg [1:0] planes [0:63];
    // A legal credit limit is 4 to 16, so 16 is the only limit with bit 4 set
    // and its low bits 0. Bits [3:0] are held, and bit 4 is formed from them.
    reg [3:0] credit [0:7];

    wire config_clock;

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (~rst_n | write_valid),
        .test_enable (scan_en),
        .gated_clk   (config_clock)
    );

    // ----------------------------------------------------------------------
    // Register writes, legal packets only
    // ----------------------------------------------------------------------
    // Plane counts are held as the last slot of a full multi-plane batch,
    // which is the count minus one.
    always @(posedge config_clock) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                window[i] <= WINDOW_RESET;
            end
            for (i = 0; i < 64; i = i + 1) begin
                planes[i] <= PLANES_RESET;
            end
            for (i = 0; i < 8; i = i + 1) begin
                credit[i] <= CREDIT_RESET;
            end
            chain_enable <= 1'b1;
        end else begin
            case (write_select)
                3'd0:    window[write_index[1:0]] <= write_value;
                3'd1:    planes[write_index]      <= write_value[1:0] - 2'd1;
                3'd2:    credit[write_index[2:0]] <= write_value[3:0];
                3'd3:    chain_enable             <= write_value[0];
                default: ;
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Flat outputs
    // ----------------------------------------------------------------------
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : window_out
            assign window_lengths[g*8 +: 8] = window[g];
        end
        for (g = 0; g < 64; g = g + 1) begin : planes_out
            assign plane_last_slot[g*2 +: 2] = planes[g];
        end
        for (g = 0; g < 8; g = g + 1) begin : credit_out
            assign credit_limits[g*5 +: 5] = {credit[g] == 4'd0, credit[g]};
        end
    endgenerate

endmodule
