// Bit 7 of u_quad1's u_bank_b/u_ram0 stuck at 1, which MBIST_FAIL bit 6 must report
module netlist_mbist_fault;
    defparam netlist_mbist_tb.dut.u_quad1.\u_bank_b.u_ram0.u_macro .i_SRAM_2P_behavioral_bm_bist.P_FORCE_ERROR = 1;
    defparam netlist_mbist_tb.dut.u_quad1.\u_bank_b.u_ram0.u_macro .i_SRAM_2P_behavioral_bm_bist.P_ERROR_PATTERN = 32'h0000_0080;
endmodule
