// MBIST slice of one quadrant: registers the broadcast once more next to the macros, drives the
// BIST pins of all four macros and checks their read data. A read reaches the macros at the
// second edge after the pin register and align_bank captures its data at the third. We compare
// at the fourth edge and set the sticky fail bit at the fifth, so the fail bit follows the
// top's broadcast register by six edges. The expected data is registered beside the captured
// data, so that the compare starts from registers on both sides. The whole slice runs on a
// clock that is gated off outside MBIST.
module bist_slice (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,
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

    // slice clock
    // It runs from the first hold cycle to the cycle after hold ends. The controller holds the
    // macros for five cycles after the last read, so the compare tokens drain and the last
    // fail bit is set while it runs. The gate stays open while the reset is asserted, since a
    // reset that is already low at power-up has no edge of its own to load the registers.
    logic hold_request;
    logic hold_seen;
    logic slice_clk;

    assign hold_request = mbist_op != 3'd0;

    puv_clock_gate u_slice_gate (
        .clk         (clk),
        .enable      (hold_request || hold_seen || mbist_en || bist.en || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_seen <= 1'b0;
        end else begin
            hold_seen <= hold_request;
        end
    end

    // BIST pins
    // They load on the slice clock, so the cycle after hold ends returns them to idle. Between
    // runs the macros ignore them. A core reset takes BIST_EN only at an edge, a cycle after the
    // access enables, because the macros allow no access in the cycle before it changes. The
    // slice clock runs while the reset is asserted, and the reset lasts two edges at least.
    logic        bist_en;
    logic [5:0]  bist_enables;
    logic [8:0]  bist_addr;
    logic [31:0] bist_din;

    always_ff @(posedge slice_clk) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
        end else begin
            bist_en <= mbist_en;
        end
    end

    always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enables <= '0;
            bist_addr <= '0;
            bist_din <= '0;
        end else begin
            bist_enables <= {(mbist_op == OP_WRITE_A) || (mbist_op == OP_READ_A),
                             mbist_op == OP_WRITE_A,
                             mbist_op == OP_READ_A,
                             (mbist_op == OP_WRITE_B) || (mbist_op == OP_READ_B),
                             mbist_op == OP_WRITE_B,
                             mbist_op == OP_READ_B};
            bist_addr <= mbist_addr;
            bist_din <= background(mbist_bg) ^ {32{mbist_data}};
        end
    end

    assign bist = {bist_en, bist_enables, bist_addr, bist_din};

    // compare tokens
    // Stage k is loaded at edge k after the pin register: 1 with the BIST pins, 3 with the
    // captured read data, 4 with the mismatch bits.
    logic       compare_request;
    logic [4:1] compare_stage;

    assign compare_request = mbist_cmp && ((mbist_op == OP_READ_A) || (mbist_op == OP_READ_B));

    always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_stage <= '0;
        end else begin
            compare_stage <= {compare_stage[3:1], compare_request};
        end
    end

    // expected data, stages 1 to 3
    logic       stage1_clk;
    logic       stage2_clk;
    logic       stage3_clk;
    logic       port_a_stage1;
    logic       port_a_stage2;
    logic       port_a_stage3;
    logic       data_stage1;
    logic       data_stage2;
    logic [2:0] background_stage1;
    logic [2:0] background_stage2;
    logic [31:0] expected;

    puv_clock_gate u_stage1_gate (
        .clk         (slice_clk),
        .enable      (compare_request),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    puv_clock_gate u_stage2_gate (
        .clk         (slice_clk),
        .enable      (compare_stage[1]),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    puv_clock_gate u_stage3_gate (
        .clk         (slice_clk),
        .enable      (compare_stage[2]),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage1_clk) begin
        port_a_stage1 <= mbist_op == OP_READ_A;
        data_stage1 <= mbist_data;
        background_stage1 <= mbist_bg;
    end

    always_ff @(posedge stage2_clk) begin
        port_a_stage2 <= port_a_stage1;
        data_stage2 <= data_stage1;
        background_stage2 <= background_stage1;
    end

    always_ff @(posedge stage3_clk) begin
        port_a_stage3 <= port_a_stage2;
        expected <= background(background_stage2) ^ {32{data_stage2}};
    end

    // compare, stage 4
    logic         mismatch_clk;
    logic [127:0] dout_a;
    logic [127:0] dout_b;
    logic [3:0]   mismatch;

    assign dout_a = {dout_a_link_b, dout_a_link_a};
    assign dout_b = {dout_b_link_b, dout_b_link_a};

    puv_clock_gate u_mismatch_gate (
        .clk         (slice_clk),
        .enable      (compare_stage[3]),
        .test_enable (scan_en),
        .gated_clk   (mismatch_clk)
    );

    always_ff @(posedge mismatch_clk) begin
        for (int macro = 0; macro < 4; macro++) begin
            if (port_a_stage3) begin
                mismatch[macro] <= (dout_a[macro * 32 +: 32] != expected);
            end else begin
                mismatch[macro] <= (dout_b[macro * 32 +: 32] != expected);
            end
        end
    end

    // sticky fail bits, stage 5
    always_ff @(posedge slice_clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= '0;
        end else if (hold_request && !hold_seen) begin
            fail <= '0;
        end else if (compare_stage[4]) begin
            fail <= fail | mismatch;
        end
    end

endmodule
