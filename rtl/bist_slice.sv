module bist_slice (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     mbist_en,
    input  logic [8:0]               mbist_addr,
    input  logic [2:0]               mbist_op,
    input  logic                     mbist_data,
    input  logic [2:0]               mbist_bg,
    input  logic                     mbist_cmp,
    output puv_bist_pkg::bist_pins_t bist,
    input  logic [63:0]              dout_a_link_a,
    input  logic [63:0]              dout_b_link_a,
    input  logic [63:0]              dout_a_link_b,
    input  logic [63:0]              dout_b_link_b,
    output logic [3:0]               fail
);

endmodule
