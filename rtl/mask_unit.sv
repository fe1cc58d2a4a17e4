// Window mask of the second pass
//
// We decode the first-pass window into one bit per z bin and drop every A hit and every B hit
// that forms a pair in the window with a hit of the other plane. The rebuilt hits are
// registered at E10 and enter the matrix as pass 2.
module mask_unit #(
    parameter int PAIR_WINDOW = 16
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         load,

    // window of the first pass
    input  logic         window_valid,
    input  logic [6:0]   window_lo,
    input  logic [6:0]   window_hi,

    // hits of the crossing
    input  logic [127:0] hits_a,
    input  logic [127:0] hits_b,

    // rebuilt hits
    output logic [127:0] masked_a,
    output logic [127:0] masked_b
);

    import puv_pair_pkg::*;

    localparam int BINS = 128;
    localparam int TABLE = PAIR_WINDOW - WINDOW_MIN;

    logic [127:0] in_window;
    logic [127:0] drop_a;
    logic [127:0] drop_b;
    logic         masked_clk;

    // window decode
    always_comb begin
        for (int z = 0; z < BINS; z++) begin
            in_window[z] = window_valid && window_lo <= 7'(z) && 7'(z) <= window_hi;
        end
    end

    // hits with a pair in the window
    always_comb begin
        int bin;
        int bin_b;
        drop_a = '0;
        drop_b = '0;
        for (int a = 0; a < BINS; a++) begin
            for (int o = 0; o < OFFSET_COUNT; o++) begin
                bin = PAIR_Z[TABLE][a][o];
                bin_b = a + o + OFFSET_LOW;
                if (bin >= 0) begin
                    drop_a[a] = drop_a[a] | (hits_b[bin_b] & in_window[bin]);
                    drop_b[bin_b] = drop_b[bin_b] | (hits_a[a] & in_window[bin]);
                end
            end
        end
    end

    // rebuilt hits
    puv_clock_gate u_masked_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (masked_clk)
    );

    always_ff @(posedge masked_clk) begin
        masked_a <= hits_a & ~drop_a;
        masked_b <= hits_b & ~drop_b;
    end

endmodule
