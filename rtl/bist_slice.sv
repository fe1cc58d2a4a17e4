// MBIST slice of one quadrant: registers the broadcast once more next to the macros, drives the
// BIST pins of all four macros and checks their read data. A read reaches the macros at the
// second edge after the pin register, align_bank captures its data at the next edge, and the
// compare sets the sticky fail bit at the edge after that, so the expected data and the compare
// flag are delayed by three stages to meet it.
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

    localparam logic [2:0] OP_WRITE_A = 3'd2;
    localparam logic [2:0] OP_READ_B = 3'd3;
    localparam logic [2:0] OP_WRITE_B = 3'd6;
    localparam logic [2:0] OP_READ_A = 3'd7;

    function automatic logic [31:0] background(input logic [2:0] select);
        case (select)
            3'd1: background = 32'h5555_5555;
            3'd2: background = 32'h3333_3333;
            3'd3: background = 32'h0F0F_0F0F;
            3'd4: background = 32'h00FF_00FF;
            3'd5: background = 32'h0000_FFFF;
            default: background = 32'h0000_0000;
        endcase
    endfunction

    // BIST pins
    logic hold_request;
    logic hold_seen;

    assign hold_request = mbist_op != 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist <= '0;
            hold_seen <= 1'b0;
        end else begin
            bist.en <= mbist_en;
            bist.a_men <= (mbist_op == OP_WRITE_A) || (mbist_op == OP_READ_A);
            bist.a_wen <= mbist_op == OP_WRITE_A;
            bist.a_ren <= mbist_op == OP_READ_A;
            bist.b_men <= (mbist_op == OP_WRITE_B) || (mbist_op == OP_READ_B);
            bist.b_wen <= mbist_op == OP_WRITE_B;
            bist.b_ren <= mbist_op == OP_READ_B;
            bist.addr <= mbist_addr;
            bist.din <= background(mbist_bg) ^ {32{mbist_data}};
            hold_seen <= hold_request;
        end
    end

    // compare pipeline, stage 3 lines up with the captured read data
    logic [2:0] compare_stage;
    logic [2:0] port_a_stage;
    logic [2:0] data_stage;
    logic [2:0][2:0] background_stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage <= '0;
            port_a_stage <= '0;
            data_stage <= '0;
            background_stage <= '0;
        end else begin
            compare_stage <= {compare_stage[1:0], mbist_cmp && ((mbist_op == OP_READ_A) || (mbist_op == OP_READ_B))};
            port_a_stage <= {port_a_stage[1:0], mbist_op == OP_READ_A};
            data_stage <= {data_stage[1:0], mbist_data};
            background_stage <= {background_stage[1:0], mbist_bg};
        end
    end

    // compare and sticky fail bits
    logic [31:0]  expected;
    logic [127:0] dout_a;
    logic [127:0] dout_b;
    logic [3:0]   mismatch;

    assign expected = background(background_stage[2]) ^ {32{data_stage[2]}};
    assign dout_a = {dout_a_link_b, dout_a_link_a};
    assign dout_b = {dout_b_link_b, dout_b_link_a};

    always_comb begin
        for (int macro = 0; macro < 4; macro++) begin
            if (port_a_stage[2]) begin
                mismatch[macro] = (dout_a[macro * 32 +: 32] != expected);
            end else begin
                mismatch[macro] = (dout_b[macro * 32 +: 32] != expected);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (hold_request && !hold_seen) begin
            fail <= '0;
        end else if (compare_stage[2]) begin
            fail <= fail | mismatch;
        end
    end

endmodule
