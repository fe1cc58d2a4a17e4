// One quadrant partition of the pile-up veto processor
module puv_quadrant #(
    parameter int PAIR_WINDOW = 16
) (
    // clock and reset
    input  logic         core_clk,
    input  logic         core_rst_n,

    // links from the deserialisers
    input  logic         link_a_valid,
    input  logic [63:0]  link_a_data,
    input  logic         link_b_valid,
    input  logic [63:0]  link_b_data,

    // read control from xing_seq
    input  logic         rd_start,
    input  logic [11:0]  rd_xing,
    input  logic         rd_clear,

    // configuration
    input  logic [11:0]  cfg_offset_a,
    input  logic [11:0]  cfg_offset_b,

    // partial histogram
    output logic         hist_valid,
    output logic         hist_pass,
    output logic [639:0] hist_count,

    // status
    output logic         stat_filled,
    output logic [7:0]   stat_err,
    output logic [1:0]   stat_hdr_valid,
    output logic [23:0]  stat_hdr_id,

    // window from peak_find
    input  logic         win_valid,
    input  logic [6:0]   win_lo,
    input  logic [6:0]   win_hi,

    // MBIST broadcast
    input  logic         mbist_en,
    input  logic [8:0]   mbist_addr,
    input  logic [2:0]   mbist_op,
    input  logic         mbist_data,
    input  logic [2:0]   mbist_bg,
    input  logic         mbist_cmp,
    output logic [3:0]   mbist_fail,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

endmodule
