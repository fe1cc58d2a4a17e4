// Kit flip-flops with a clock-to-output delay
//
// The kit's models switch Q in zero time, so in Icarus a flop whose clock comes later through
// the clock tree can take its neighbour's new value. Every flop instance of the netlist copy is
// renamed to one of these, which keeps the kit's model and delays Q and Q_N by 100 ps.
`timescale 1ns/1ps

module netlist_dfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q;
    wire q_n;
    sg13g2_dfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module netlist_dfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B);
    wire q;
    wire q_n;
    sg13g2_dfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module netlist_dfrbpq_1 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
endmodule

module netlist_dfrbpq_2 (output Q, input CLK, input D, input RESET_B);
    wire q;
    sg13g2_dfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
    assign #0.1 Q = q;
endmodule

module netlist_sdfbbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SET_B,
                         input SCD, input SCE);
    wire q;
    wire q_n;
    sg13g2_sdfbbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SET_B(SET_B),
                          .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module netlist_sdfrbp_1 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
                         input SCE);
    wire q;
    wire q_n;
    sg13g2_sdfrbp_1 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                          .SCE(SCE));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module netlist_sdfrbp_2 (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD,
                         input SCE);
    wire q;
    wire q_n;
    sg13g2_sdfrbp_2 flop (.Q(q), .Q_N(q_n), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD),
                          .SCE(SCE));
    assign #0.1 Q = q;
    assign #0.1 Q_N = q_n;
endmodule

module netlist_sdfrbpq_1 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_1 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule

module netlist_sdfrbpq_2 (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
    wire q;
    sg13g2_sdfrbpq_2 flop (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q;
endmodule
