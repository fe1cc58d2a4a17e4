// Four-state run of a level's netlist: reset, release, and no unknown on a control output
`timescale 1ns/1ps

module netlist_xcheck_tb;

    localparam real CORE_PERIOD = 8.3167;
    localparam int RESET_CYCLES = 12;
    localparam int RUN_CYCLES = 400;

`ifdef NETLIST_TOP
    `include "top_pins.svh"
    localparam string LEVEL = "puv_top";
    localparam real REG_PERIOD = 25.0;
    localparam int OUTPUTS = 5;

    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    // Outputs with a reset value in the interface: the veto word is 0 after a core reset, and
    // reg_ack and reg_rdata are 0 after a register-side reset.
    function automatic logic [127:0] watched(int index);
        case (index)
            0: return 128'(veto_valid);
            1: return 128'(veto_word);
            2: return 128'(reg_ack);
            3: return 128'(reg_rdata);
            default: return 128'(scan_out);
        endcase
    endfunction

    function automatic string watched_name(int index);
        case (index)
            0: return "veto_valid";
            1: return "veto_word";
            2: return "reg_ack";
            3: return "reg_rdata";
            default: return "scan_out";
        endcase
    endfunction

    function automatic int watched_width(int index);
        case (index)
            1: return 48;
            3: return 32;
            4: return `SCAN_PORTS;
            default: return 1;
        endcase
    endfunction

    localparam int WATCHED_BITS = 1 + 48 + 1 + 32 + `SCAN_PORTS;
`else
    `include "quadrant_pins.svh"
    localparam string LEVEL = "puv_quadrant";
    localparam int OUTPUTS = 7;

    // hist_count and stat_hdr_id are data, qualified by hist_valid and stat_hdr_valid
    function automatic logic [127:0] watched(int index);
        case (index)
            0: return 128'(hist_valid);
            1: return 128'(hist_pass);
            2: return 128'(stat_filled);
            3: return 128'(stat_err);
            4: return 128'(stat_hdr_valid);
            5: return 128'(mbist_fail);
            default: return 128'(scan_out);
        endcase
    endfunction

    function automatic string watched_name(int index);
        case (index)
            0: return "hist_valid";
            1: return "hist_pass";
            2: return "stat_filled";
            3: return "stat_err";
            4: return "stat_hdr_valid";
            5: return "mbist_fail";
            default: return "scan_out";
        endcase
    endfunction

    function automatic int watched_width(int index);
        case (index)
            3: return 8;
            4: return 2;
            5: return 4;
            6: return `SCAN_PORTS;
            default: return 1;
        endcase
    endfunction

    localparam int WATCHED_BITS = 1 + 1 + 1 + 8 + 2 + 4 + `SCAN_PORTS;

    // The top's read requests, one per three-cycle slot, so that the banks are read while
    // their flags are clear.
    int slot_phase = 0;
    always @(posedge core_clk) begin
        slot_phase <= (slot_phase + 1) % 3;
        rd_start <= #1 (slot_phase == 2);
        if (slot_phase == 2)
            rd_xing <= #1 (rd_xing + 1) % 3564;
    end
`endif

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    // the bits of one watched output, as 0, 1, x or z
    function automatic string bits_text(int index);
        logic [127:0] value;
        string text;
        value = watched(index);
        text = "";
        for (int i = watched_width(index) - 1; i >= 0; i--)
            text = {text, $sformatf("%b", value[i])};
        return text;
    endfunction

    int unknown [0:OUTPUTS-1];
    int first_unknown [0:OUTPUTS-1];
    int samples = 0;

    initial begin
        int failed;
        logic [127:0] value;

        for (int k = 0; k < OUTPUTS; k++)
            unknown[k] = 0;

        // Both resets are applied with the clocks running and judged from the third edge on,
        // since a core reset acts asynchronously.
        repeat (3)
            @(posedge core_clk);
        for (int cycle = 3; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
            @(negedge core_clk);
            if (cycle == RESET_CYCLES) begin
                core_rst_n = 1'b1;
`ifdef NETLIST_TOP
                reg_rst_n = 1'b1;
`endif
            end
            for (int k = 0; k < OUTPUTS; k++) begin
                value = watched(k);
                if ($isunknown(value)) begin
                    if (unknown[k] == 0)
                        first_unknown[k] = cycle;
                    unknown[k]++;
                end
            end
            samples++;
        end

        failed = 0;
        for (int k = 0; k < OUTPUTS; k++)
            if (unknown[k] != 0) begin
                $display("%s unknown in %0d of %0d cycles, first in cycle %0d (reset released in cycle %0d), at the end %s",
                         watched_name(k), unknown[k], samples, first_unknown[k], RESET_CYCLES, bits_text(k));
                failed++;
            end
        if (failed == 0)
            $display("XCHECK PASS %s: %0d outputs (%0d bits) known in all %0d cycles, %0d in reset and %0d after its release",
                     LEVEL, OUTPUTS, WATCHED_BITS, samples, RESET_CYCLES - 3, RUN_CYCLES);
        else
            $display("XCHECK FAIL %s: %0d of %0d outputs unknown after reset", LEVEL, failed, OUTPUTS);
        $finish;
    end

endmodule
