// Pile-up veto processor, four quadrants and the band logic
module puv_top (
    // clocks and resets
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // links, quadrant order west to east
    input  logic         link_a0_valid,
    input  logic [63:0]  link_a0_data,
    input  logic         link_b0_valid,
    input  logic [63:0]  link_b0_data,
    input  logic         link_a1_valid,
    input  logic [63:0]  link_a1_data,
    input  logic         link_b1_valid,
    input  logic [63:0]  link_b1_data,
    input  logic         link_a2_valid,
    input  logic [63:0]  link_a2_data,
    input  logic         link_b2_valid,
    input  logic [63:0]  link_b2_data,
    input  logic         link_a3_valid,
    input  logic [63:0]  link_a3_data,
    input  logic         link_b3_valid,
    input  logic [63:0]  link_b3_data,

    // veto word to the Level-0 decision unit
    output logic         veto_valid,
    output logic [47:0]  veto_word,

    // register port
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out
);

endmodule
