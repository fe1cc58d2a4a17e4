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

endmodule
