module link_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic [11:0] cfg_offset,
    input  logic [11:0] rd_xing,
    input  logic        hold,
    output logic        wr_en,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,
    output logic        commit_en,
    output logic [7:0]  commit_entry,
    output logic        commit_filled,
    output logic        hdr_valid,
    output logic [11:0] hdr_id,
    output logic [3:0]  err
);

endmodule
