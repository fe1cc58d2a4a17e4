module align_bank (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
    input  logic                     wr_en,
    input  logic [8:0]               wr_addr,
    input  logic [63:0]              wr_data,
    input  logic                     commit_en,
    input  logic [7:0]               commit_entry,
    input  logic                     commit_filled,
    input  logic                     rd_start,
    input  logic [7:0]               rd_entry,
    input  logic                     rd_clear,
    input  logic                     hold,
    output logic                     filled,
    output logic [127:0]             hits,
    input  puv_bist_pkg::bist_pins_t bist,
    output logic [63:0]              bist_dout_a,
    output logic [63:0]              bist_dout_b
);

endmodule
