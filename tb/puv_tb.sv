// Self-checking testbench of puv_top
`timescale 1ns / 1ps

module puv_tb;

    // B bins per A bin, as the RTL's PAIR_WINDOW; the pair table and the peaks file follow it
`ifdef PUV_PAIR_WINDOW
    localparam int PAIR_WINDOW = `PUV_PAIR_WINDOW;
`else
    localparam int PAIR_WINDOW = 12;
`endif
    localparam int SCHEDULE_LENGTH = 2048;
    localparam int ORBIT = 3564;
    localparam logic [15:0] MARKER = 16'hB38F;
    localparam int LINKS = 8;

    // register map
    localparam int REG_ID = 16'h0000;
    localparam int REG_CONTROL = 16'h0004;
    localparam int REG_COMMAND = 16'h0008;
    localparam int REG_READ_DELAY = 16'h000C;
    localparam int REG_WINDOW = 16'h0010;
    localparam int REG_THRESHOLD = 16'h0014;
    localparam int REG_SEQUENCER = 16'h0018;
    localparam int REG_REF_ERRORS = 16'h001C;
    localparam int REG_OFFSET = 16'h0020;
    localparam int REG_LAST_ID = 16'h0040;
    localparam int REG_MBIST_CONTROL = 16'h0060;
    localparam int REG_MBIST_FAIL = 16'h0064;
    localparam int REG_ERRORS = 16'h0100;
    localparam logic [31:0] ID_VALUE = 32'h50550100;

    // run bookkeeping
    string test_name;
    int    errors;
    string first_error;
    int    cyc;
    int    watchdog_cycles;

    // nothing is judged before the resets have been asserted
    bit    started;

    function automatic void fail(string message);
        errors++;
        if (errors <= 25)
            $display("ERROR at core edge %0d: %s", cyc, message);
        if (errors == 1)
            first_error = message;
    endfunction

    // clocks
    real  core_period;
    logic core_clk;
    logic reg_clk;

    initial begin
        core_period = 8.3167;
        void'($value$plusargs("period_ns=%f", core_period));
        core_clk = 1'b0;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // The register clock starts at an odd phase to the core clock. At 25 ns against a slot of
    // 24.95 ns it keeps nearly one phase to the slot, so a run that must reach every slot phase
    // stretches one low phase by reg_clk_stretch ns, which only lengthens that period.
    real reg_clk_stretch;

    initial begin
        reg_clk = 1'b0;
        reg_clk_stretch = 0.0;
        #7.31;
        forever begin
            #12.5;
            reg_clk = ~reg_clk;
            if (!reg_clk && reg_clk_stretch > 0.0) begin
                #(reg_clk_stretch);
                reg_clk_stretch = 0.0;
            end
        end
    end

    // device under test
    logic        core_rst_n;
    logic        reg_rst_n;
    logic        link_valid [LINKS];
    logic [63:0] link_data [LINKS];
    logic        veto_valid;
    logic [47:0] veto_word;
    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [19:0] scan_out;
    logic        scan_en;
    logic        test_mode;
    logic [19:0] scan_in;

    puv_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .reg_clk       (reg_clk),
        .reg_rst_n     (reg_rst_n),
        .link_a0_valid (link_valid[0]),
        .link_a0_data  (link_data[0]),
        .link_b0_valid (link_valid[1]),
        .link_b0_data  (link_data[1]),
        .link_a1_valid (link_valid[2]),
        .link_a1_data  (link_data[2]),
        .link_b1_valid (link_valid[3]),
        .link_b1_data  (link_data[3]),
        .link_a2_valid (link_valid[4]),
        .link_a2_data  (link_data[4]),
        .link_b2_valid (link_valid[5]),
        .link_b2_data  (link_data[5]),
        .link_a3_valid (link_valid[6]),
        .link_a3_data  (link_data[6]),
        .link_b3_valid (link_valid[7]),
        .link_b3_data  (link_data[7]),
        .veto_valid    (veto_valid),
        .veto_word     (veto_word),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Scan pins in functional runs. The multicycle paths from scan_in and to scan_out in the
    // func and mbist modes (constraints/puv_top/scan_pins.sdc) rest on scan_en and test_mode
    // being low there, so that scan_in reaches no register. Every run drives scan_in with a new
    // pseudo-random word each cycle, which the model ignores, and fails if scan_en or
    // test_mode is ever high at a core clock edge. +scan_en_at=N raises scan_en from core edge N
    // on, a bad input that must fail the run (make bench-scan-pins-fails).
    int          scan_en_at;
    logic [19:0] scan_lfsr;

    initial begin
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_lfsr = 20'h5a5a5;
        scan_in = scan_lfsr;
        scan_en_at = -1;
        void'($value$plusargs("scan_en_at=%d", scan_en_at));
    end

    always @(negedge core_clk) begin
        scan_lfsr = {scan_lfsr[18:0], scan_lfsr[19] ^ scan_lfsr[16]};
        scan_in <= scan_lfsr;
        if (scan_en_at >= 0 && cyc >= scan_en_at)
            scan_en <= 1'b1;
    end

    always @(posedge core_clk)
        if (started && (scan_en !== 1'b0 || test_mode !== 1'b0))
            fail($sformatf("scan_en %b or test_mode %b high in functional run %s", scan_en, test_mode, test_name));

    `include "puv_tb_reference.svh"
    `include "puv_tb_model.svh"
    `include "puv_tb_stream.svh"
    `include "puv_tb_checks.svh"
    `include "puv_tb_registers.svh"
    `include "puv_tb_tests.svh"

    // edges are counted on the rising edge; everything else happens at the falling edge, where
    // the outputs loaded at the rising edge are settled and the inputs for the next one are driven
    always @(posedge core_clk)
        cyc = cyc + 1;

    always @(negedge core_clk)
        if (started)
            core_cycle();

    function automatic void core_cycle();
        check_outputs();
        if (cyc >= core_active_from)
            model_edge(cyc);
        check_pending_status(cyc);
        reset_actions();
        generate_and_drive();
        if (cyc > watchdog_cycles) begin
            fail($sformatf("watchdog: run %s still going after %0d core cycles", test_name, watchdog_cycles));
            finish_run();
        end
    endfunction

    function automatic void model_edge(int moment);
        close_due_clears(moment);
        sequencer_edge(moment);
        record_read_range(moment);
        run_deferred(moment);
        for (int link = 0; link < LINKS; link++)
            if (taken_valid[link])
                take_beat(link, taken_data[link], taken_source[link], moment);
    endfunction

    initial begin
        started = 1'b0;
        errors = 0;
        first_error = "";
        cyc = 0;
        watchdog_cycles = 40000;
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        core_active_from = 1 << 30;
        stream_init();
        checks_init();
        model_init();
        trace = $test$plusargs("trace");
        trace_xing = -1;
        void'($value$plusargs("trace_xing=%d", trace_xing));
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        load_cases();

        // Both clocks run a few edges with the resets released before they are asserted, so that
        // the reset synchronisers fill with ones and their outputs fall. From a random start a
        // synchroniser output may already be low, and a register behind a closed clock gate would
        // then never see its asynchronous reset. The design's own assertions judge nothing in
        // those edges: with every register starting at one, the synchronisers' outputs are high
        // while the registers behind them hold no state that the design can reach.
        $assertoff(0, dut);
        repeat (3) @(posedge reg_clk);
        #1;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
        $asserton(0, dut);
        core_held_from = cyc + 1;
        started = 1'b1;

        run_test();
        finish_run();
    end

    function automatic void finish_run();
        final_checks();
        if (errors == 0) begin
            $display("run %s: %0d words checked, %0d filled, %0d with veto", test_name, words_seen,
                     words_filled, words_vetoed);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s, first: %s", errors, test_name, first_error);
        end
        $finish;
    endfunction

endmodule
