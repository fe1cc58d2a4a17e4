// Scan shift through every chain of a level's netlist, against the flow's chain listing
`timescale 1ns/1ps

module netlist_scan_tb;

`ifdef NETLIST_TOP
    `include "top_pins.svh"
    localparam string LEVEL = "puv_top";
`else
    `include "quadrant_pins.svh"
    localparam string LEVEL = "puv_quadrant";
`endif
    `include "scan_chains.svh"

    // shift mode: 25 MHz, both clocks in phase
    localparam real PERIOD = 40.0;
    localparam int MARGIN = 32;
    localparam int CYCLES = 2 * LONGEST + MARGIN;

    always #(PERIOD / 2) core_clk = ~core_clk;
`ifdef NETLIST_TOP
    always #(PERIOD / 2) reg_clk = ~reg_clk;
`endif

    logic [LONGEST-1:0] model [0:CHAINS-1];
    logic [LONGEST-1:0] mask [0:CHAINS-1];
    logic [LONGEST-1:0] wrong [0:CHAINS-1];
    logic [CYCLES-1:0]  sent [0:CHAINS-1];
    logic [CYCLES-1:0]  seen [0:CHAINS-1];
    integer             seed = 20;
    int                 checks = 0;

    // the stream sent in arrives at scan_out after exactly d edges
    function automatic logic arrives(int chain, int d);
        logic [CYCLES-1:0] window;
        window = '1;
        window = window >> d;
        return (((seen[chain] >> d) ^ sent[chain]) & window) === '0;
    endfunction

    function automatic int bits_wrong(int chain, int d);
        int count = 0;
        for (int t = d; t < CYCLES; t++)
            if (seen[chain][t] !== sent[chain][t - d])
                count++;
        return count;
    endfunction

    initial begin
        logic [LONGEST-1:0] difference;
        int length_faults;
        int output_faults;
        int place_faults;
        int measured;
        int misplaced;
        int shown;
        string length_text;

        scan_en = 1'b1;
        test_mode = 1'b1;
        core_rst_n = 1'b1;
`ifdef NETLIST_TOP
        reg_rst_n = 1'b1;
`endif
        for (int c = 0; c < CHAINS; c++) begin
            model[c] = '0;
            wrong[c] = '0;
            mask[c] = '0;
            for (int i = 0; i < chain_length[c]; i++)
                mask[c][i] = 1'b1;
        end

        // Load a random pattern, then unload it while the next one goes in. Once loaded, every
        // flop is compared with its listed position after each edge.
        for (int t = 0; t < CYCLES; t++) begin
            @(negedge core_clk);
            if (t >= LONGEST) begin
                sample_positions();
                for (int c = 0; c < CHAINS; c++) begin
                    difference = (position[c] ^ model[c]) & mask[c];
                    if (difference !== '0)
                        for (int i = 0; i < chain_length[c]; i++)
                            if (position[c][i] !== model[c][i])
                                wrong[c][i] = 1'b1;
                end
                checks++;
            end
            for (int c = 0; c < CHAINS; c++) begin
                seen[c][t] = scan_out[chain_out[c]];
                sent[c][t] = $random(seed) >>> 16;
                scan_in[chain_in[c]] = sent[c][t];
            end
            @(posedge core_clk);
            for (int c = 0; c < CHAINS; c++)
                model[c] = {model[c][LONGEST-2:0], sent[c][t]};
        end

        // per chain: length, scan_out stream and flop contents
        length_faults = 0;
        output_faults = 0;
        place_faults = 0;
        for (int c = 0; c < CHAINS; c++) begin
            measured = -1;
            if (arrives(c, chain_length[c]))
                measured = chain_length[c];
            else
                for (int d = 1; d <= CYCLES - MARGIN && measured < 0; d++)
                    if (arrives(c, d))
                        measured = d;
            length_text = "no match";
            if (measured >= 0)
                length_text = $sformatf("%0d", measured);
            misplaced = 0;
            for (int i = 0; i < chain_length[c]; i++)
                misplaced += wrong[c][i];
            $display("chain %0d (%s, %0d lockup latches), scan_in[%0d] to scan_out[%0d]: listed %0d flops, measured %s, %0d of %0d bits wrong at scan_out, %0d flops out of place",
                     c, chain_name[c], chain_lockups[c], chain_in[c], chain_out[c], chain_length[c],
                     length_text,
                     bits_wrong(c, chain_length[c]), CYCLES - chain_length[c], misplaced);
            shown = 0;
            for (int i = 0; i < chain_length[c] && shown < 5; i++)
                if (wrong[c][i]) begin
                    $display("    position %0d: %s does not hold the bit shifted to it", i,
                             member_name[chain_first[c] + i]);
                    shown++;
                end
            if (measured != chain_length[c])
                length_faults++;
            if (bits_wrong(c, chain_length[c]) != 0)
                output_faults++;
            if (misplaced != 0)
                place_faults++;
        end

        if (length_faults + output_faults + place_faults == 0)
            $display("SCAN PASS %s: %0d chains, %0d flops, %0d shift cycles at 25 MHz, every length as listed, every bit intact at scan_out, every flop in place at %0d checks",
                     LEVEL, CHAINS, MEMBERS, CYCLES, checks);
        else
            $display("SCAN FAIL %s: %0d chains, %0d flops, %0d shift cycles, %0d chains with a wrong length, %0d with wrong bits at scan_out, %0d with flops out of place",
                     LEVEL, CHAINS, MEMBERS, CYCLES, length_faults, output_faults, place_faults);
        $finish;
    end

endmodule
