// Pair sum of two quadrants' partial histograms, placed over the pins of the quadrants it adds
module hist_pair (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         enable,
    input  logic         valid_west,
    input  logic         valid_east,
    input  logic [639:0] count_west,
    input  logic [639:0] count_east,
    output logic [767:0] sum
);

    localparam int GROUPS = 8;
    localparam int GROUP_BINS = 16;

    // counts of an empty quadrant read as zero, since its count registers were not loaded
    logic [639:0] west;
    logic [639:0] east;

    assign west = valid_west ? count_west : '0;
    assign east = valid_east ? count_east : '0;

    // one clock gate per group of bins, so that each gate sits with its flops
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic        gated_clk;
        logic [95:0] group_sum;

        puv_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            for (int b = 0; b < GROUP_BINS; b++) begin
                group_sum[6*b +: 6] <= {1'b0, west[5*(g*GROUP_BINS+b) +: 5]} + {1'b0, east[5*(g*GROUP_BINS+b) +: 5]};
            end
        end

        assign sum[96*g +: 96] = group_sum;
    end

endmodule
