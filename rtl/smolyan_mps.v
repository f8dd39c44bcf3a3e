// ==========================================================================
// smolyan_mps.v : multi-plane and cache-operation command splitter
// ==========================================================================

module smolyan_mps #(
    parameter QUEUE_DEPTH = 4
) (
    input  wire         core_clk,
    input  wire         chan_clk,
    input  wire         core_rst_n,
    input  wire         chan_rst_n,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [127:0] cmd_data,

    output wire         cpl_valid,
    input  wire         cpl_ready,
    output wire [63:0]  cpl_data,

    output wire         ch0_sub_valid,
    input  wire         ch0_sub_ready,
    output wire [127:0] ch0_sub_data,
    input  wire         ch0_done_valid,
    output wire         ch0_done_ready,
    input  wire [39:0]  ch0_done_data,

    output wire         ch1_sub_valid,
    input  wire         ch1_sub_ready,
    output wire [127:0] ch1_sub_data,
    input  wire         ch1_done_valid,
    output wire         ch1_done_ready,
    input  wire [39:0]  ch1_done_data,

    output wire         ch2_sub_valid,
    input  wire         ch2_sub_ready,
    output wire [127:0] ch2_sub_data,
    input  wire         ch2_done_valid,
    output wire         ch2_done_ready,
    input  wire [39:0]  ch2_done_data,

    output wire         ch3_sub_valid,
    input  wire         ch3_sub_ready,
    output wire [127:0] ch3_sub_data,
    input  wire         ch3_done_valid,
    output wire         ch3_done_ready,
    input  wire [39:0]  ch3_done_data,

    output wire         ch4_sub_valid,
    input  wire         ch4_sub_ready,
    output wire [127:0] ch4_sub_data,
    input  wire         ch4_done_valid,
    output wire         ch4_done_ready,
    input  wire [39:0]  ch4_done_data,

    output wire         ch5_sub_valid,
    input  wire         ch5_sub_ready,
    output wire [127:0] ch5_sub_data,
    input  wire         ch5_done_valid,
    output wire         ch5_done_ready,
    input  wire [39:0]  ch5_done_data,

    output wire         ch6_sub_valid,
    input  wire         ch6_sub_ready,
    output wire [127:0] ch6_sub_data,
    input  wire         ch6_done_valid,
    output wire         ch6_done_ready,
    input  wire [39:0]  ch6_done_data,

    output wire         ch7_sub_valid,
    input  wire         ch7_sub_ready,
    output wire [127:0] ch7_sub_data,
    input  wire         ch7_done_valid,
    output wire         ch7_done_ready,
    input  wire [39:0]  ch7_done_data,

    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    assign scan_out = 16'b0;

endmodule
