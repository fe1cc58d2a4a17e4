// One 512x32 two-port macro: port A writes, port B reads, BIST pins from bist_slice
module puv_sram (
    input  logic                     clk,
    input  logic                     write_enable,
    input  logic [8:0]               write_addr,
    input  logic [31:0]              write_data,
    input  logic                     read_enable,
    input  logic [8:0]               read_addr,
    output logic [31:0]              read_data,
    input  puv_bist_pkg::bist_pins_t bist,
    output logic [31:0]              bist_dout_a
);

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_addr),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (bist_dout_a),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist.en),
        .A_BIST_MEN  (bist.a_men),
        .A_BIST_WEN  (bist.a_wen),
        .A_BIST_REN  (bist.a_ren),
        .A_BIST_ADDR (bist.addr),
        .A_BIST_DIN  (bist.din),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_addr),
        .B_DIN       ({32{1'b0}}),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist.en),
        .B_BIST_MEN  (bist.b_men),
        .B_BIST_WEN  (bist.b_wen),
        .B_BIST_REN  (bist.b_ren),
        .B_BIST_ADDR (bist.addr),
        .B_BIST_DIN  (bist.din),
        .B_BIST_BM   ({32{1'b1}})
    );

endmodule
