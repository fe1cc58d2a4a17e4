// The runs of the bench, chosen by +test=NAME

localparam int ACTIVITY_CROSSINGS = 1000;
localparam int MBIST_OPERATIONS = 12 * 5120;
localparam int MBIST_LIMIT = 64000;

int last_ack_edge;
int release_after_start;
int poll_index;

initial begin
    last_ack_edge = 0;
    release_after_start = 17;
    poll_index = 0;
end

task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
endtask

task automatic wait_words(int count);
    int target;
    int limit;
    target = words_seen + count;
    limit = cyc + 3 * count + 600;
    while (words_seen < target && cyc < limit)
        @(negedge core_clk);
    if (words_seen < target)
        fail($sformatf("only %0d of %0d veto words came", words_seen - target + count, count));
endtask

task automatic wait_locked();
    int limit;
    limit = cyc + 400;
    while (!seq_locked && cyc < limit)
        @(negedge core_clk);
    if (!seq_locked)
        fail("bench: the reference link never locked the sequencer");
endtask

task automatic wait_crossings(int count);
    int target;
    target = crossings_sent + count;
    while (crossings_sent < target)
        @(negedge core_clk);
endtask

// links stream while the core is still in reset
task automatic bring_up(int first_xing, int mode, int read_delay, int window, int threshold);
    link_sent_offset[3] = 17;
    link_sent_offset[6] = 3563;
    start_stream(first_xing, mode, cyc + 3);
    release_core_reset_at(stream_next_slot + release_after_start);
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    while (cyc < core_active_from)
        @(negedge core_clk);
    configure(read_delay, window, threshold);
endtask

// offsets, read delay, window and threshold, then a resynchronisation
task automatic configure(int read_delay, int window, int threshold);
    reg_write(REG_OFFSET + 4 * 3, 17);
    reg_write(REG_OFFSET + 4 * 6, 3563);
    reg_write(REG_READ_DELAY, read_delay);
    reg_write(REG_WINDOW, window);
    reg_write(REG_THRESHOLD, threshold);
    reg_write(REG_COMMAND, 1);
    wait_cycles(DRAIN + 30);
    wait_locked();
endtask

// every link just inside and just outside the edges of the acceptance window, from crossing
// first on; the link receivers are separate logic, so each needs the cases of its own. A shift
// s puts a link's headers s + 32 ahead of the read crossing, whatever the link's skew.
task automatic window_edges(int first);
    int shifts [7];
    shifts = '{100, 200, 206, -27, -35, 1746, 1752};
    for (int link = 0; link < LINKS; link++) begin
        for (int k = 0; k < 7; k++)
            add_action(link, wrap(first + 4 * k), ACT_SHIFT, shifts[k] + (link_skew[link] + 1) / 3);
        add_action(link, wrap(first + 28), ACT_SHIFT, 0);
    end
endtask

// every link breaks its sequence after each chain of three, while the last IDs are read
task automatic sequence_breaks(int first, int count);
    for (int link = 0; link < LINKS; link++) begin
        for (int k = 0; k < count; k++)
            add_action(link, wrap(first + 4 * k), ACT_SHIFT, 3 * (k + 1));
        add_action(link, wrap(first + 4 * count), ACT_SHIFT, 0);
    end
endtask

task automatic run_test();
    case (test_name)
        "workload": run_activity(MODE_FULL);
        "partial": run_activity(MODE_PARTIAL);
        "idle": run_activity(MODE_IDLE);
        "core_reset": run_core_reset();
        "reg_reset": run_reg_reset();
        "link_errors": run_link_errors();
        "reg_hazards": run_reg_hazards();
        "mbist": run_mbist(1'b0, MODE_IDLE);
        "mbist_fault": run_mbist(1'b1, MODE_IDLE);
        "mbist_traffic": run_mbist(1'b0, MODE_FULL);
        "resync": run_resync();
        "sparse_quadrants": run_sparse();
        default: fail($sformatf("unknown run %s", test_name));
    endcase
endtask

// the three activity runs for power: the same length, steady from the first fresh word
task automatic run_activity(int mode);
    int  steady_from;
    real per_crossing;
    watchdog_cycles = 3 * ACTIVITY_CROSSINGS + (mode == MODE_IDLE ? 6000 : 2500);
    bring_up(3300, mode, 32, 1, 4);
    wait_words(cfg_read_delay + 4);
    $display("FIGURE steady_from_ns %0d", longint'($realtime));
    measure_on = 1'b1;
    steady_from = words_filled;
    if (mode == MODE_IDLE) begin
        int limit;
        limit = cyc + 3 * ACTIVITY_CROSSINGS;
        while (cyc < limit)
            poll_once();
    end else begin
        wait_cycles(3 * ACTIVITY_CROSSINGS);
    end
    measure_on = 1'b0;
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    if (measure_words < ACTIVITY_CROSSINGS - 2)
        fail($sformatf("%0d words in the steady part", measure_words));
    if (mode == MODE_FULL && measure_words > 1) begin
        if (words_filled - steady_from != measure_words)
            fail($sformatf("%0d of %0d steady words filled at full load", words_filled - steady_from, measure_words));
        per_crossing = real'(measure_last - measure_first) / real'(measure_words - 1);
        $display("FIGURE cycles_per_crossing %0.3f", per_crossing);
        $display("FIGURE latency_cycles %0d", latency);
    end
    if (mode == MODE_IDLE && words_filled != 0)
        fail("filled words without beam");
    check_counters();
    if (mode == MODE_IDLE)
        silent_links();
endtask

// A few filled crossings, then every link falls silent for more than a bank lap. The last
// committed flag of each link must be read once and then stay clear, so that no entry is read
// as filled again a lap later.
task automatic silent_links();
    stream_mode = MODE_FULL;
    wait_crossings(4);
    stream_silent = 1'b1;
    wait_crossings(300);
    stream_silent = 1'b0;
    stream_mode = MODE_IDLE;
    wait_words(cfg_read_delay + 300);
    check_counters();
endtask

// the last IDs and error counters of the links in turn, while framing faults go on
task automatic poll_links();
    if (poll_index % 2 == 0)
        reg_check(REG_LAST_ID + 4 * ((poll_index / 2) % LINKS));
    else
        reg_check(REG_ERRORS + 4 * ((poll_index / 2) % 32));
    poll_index++;
endtask

// one read of each register in turn, as software polls an idle block
task automatic poll_once();
    int address;
    case (poll_index % 8)
        0: address = REG_SEQUENCER;
        1: address = REG_LAST_ID + 4 * ((poll_index / 8) % LINKS);
        2: address = REG_ERRORS + 4 * ((poll_index / 8) % 32);
        3: address = REG_REF_ERRORS;
        4: address = REG_MBIST_CONTROL;
        5: address = REG_ID;
        6: address = REG_READ_DELAY;
        default: address = REG_OFFSET + 4 * ((poll_index / 8) % LINKS);
    endcase
    poll_index++;
    reg_check(address);
endtask

// core reset alone in traffic
task automatic run_core_reset();
    int release_edge;
    watchdog_cycles = 9000;
    stream_vary = 1'b1;
    bring_up(900, MODE_FULL, 40, 2, 5);
    wait_words(60);
    check_registers();

    // a read waits in the register side during the reset; the first beat after it is a header
    // on links 0 and 6, and link 6 follows it with a beat that is no header
    fork
        begin
            wait_cycles(7);
            #2.1;
            assert_core_reset();
            wait_cycles(9);
            release_edge = stream_next_slot + 4;
            add_action(6, stream_xing, ACT_EXTRA_BEAT, 32'h0000_1234);
            release_core_reset_at(release_edge);
        end
        begin
            wait_cycles(10);
            reg_check(REG_SEQUENCER);
            if (last_ack_edge <= release_edge + 2)
                fail("a request was acknowledged while the core was in reset");
            reg_write(REG_WINDOW, 3);
        end
    join
    wait_locked();
    wait_words(cfg_read_delay + 20);
    check_registers();
    check_counters();

    // core resets landing at every phase of a register read
    for (int k = 0; k < 9; k++) begin
        if (k % 3 == 1)
            reg_write(REG_READ_DELAY, 40);
        fork
            begin
                if (k % 3 == 0)
                    reg_check(REG_LAST_ID + 4 * (k % 8));
                else if (k % 3 == 1)
                    reg_check(REG_READ_DELAY);
                else
                    reg_check(REG_ID);
            end
            begin
                #(3.3 + 19.3 * k);
                assert_core_reset();
                wait_cycles(5);
                release_core_reset_at(cyc + 2);
            end
        join
        wait_locked();
        wait_words(12);
    end
    wait_words(cfg_read_delay + 10);
    check_registers();
    check_counters();
endtask

// register reset alone in traffic
task automatic run_reg_reset();
    logic [31:0] value;
    int          waited;
    watchdog_cycles = 7000;
    stream_vary = 1'b1;
    bring_up(1200, MODE_FULL, 32, 1, 4);
    wait_words(50);

    // reset in traffic, then an access in the first cycle after the register side leaves it
    @(negedge reg_clk);
    #3.1;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_write(REG_THRESHOLD, 6);
    reg_check(REG_THRESHOLD);

    // a request withdrawn by the reset before it reached the core is never executed
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = 16'(REG_THRESHOLD);
    reg_wdata = 32'd9;
    reg_req = 1'b1;
    #1.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_check(REG_THRESHOLD);

    // a reset while reg_ack is high: the access stands
    @(negedge reg_clk);
    reg_we = 1'b1;
    reg_addr = 16'(REG_THRESHOLD);
    reg_wdata = 32'd7;
    reg_req = 1'b1;
    op_begin(1'b1, REG_THRESHOLD, 7);
    waited = 0;
    do begin
        @(negedge reg_clk);
        waited++;
    end while (!reg_ack && waited < 100);
    op_end(reg_rdata);
    #2.0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_check(REG_THRESHOLD);

    // a reset in every phase of a write: the write may land, no acknowledge comes
    for (int k = 0; k < 6; k++) begin
        int old_value;
        int new_value;
        old_value = cfg_threshold;
        new_value = 3 + (k % 2) * 5;
        @(negedge reg_clk);
        reg_we = 1'b1;
        reg_addr = 16'(REG_THRESHOLD);
        reg_wdata = 32'(new_value);
        reg_req = 1'b1;
        change_threshold_start = cyc - 1;
        change_threshold_end = 1 << 30;
        change_threshold_old = old_value;
        change_threshold_new = new_value;
        repeat (k + 1) @(negedge reg_clk);
        #4.4;
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
        repeat (2) @(negedge reg_clk);
        reg_read_unchecked(REG_THRESHOLD, value);
        if (value != 32'(old_value) && value != 32'(new_value))
            fail($sformatf("THRESHOLD %0d after a reset during its write of %0d over %0d", value, new_value, old_value));
        change_threshold_end = cyc;
        cfg_threshold = int'(value);
        wait_words(6);
    end
    reg_write(REG_THRESHOLD, 4);
    wait_words(30);
    check_registers();
    check_counters();
endtask

// framing faults, each far enough from the others to be seen alone
task automatic run_link_errors();
    int at;
    int at_index;
    watchdog_cycles = 10000;
    stream_vary = 1'b1;

    // the first beats taken after reset on links 0, 6 and 3 are bitmap beats carrying the marker
    release_after_start = 14;
    add_action(0, 1505, ACT_FORGE, 2000);
    add_action(6, 1503, ACT_FORGE, 2100);
    add_action(3, 1502, ACT_FORGE_EMPTY, 2200);
    bring_up(1500, MODE_FULL, 32, 1, 4);
    wait_words(40);

    // every link at the edges of the acceptance window, once with the read crossing below
    // 1,783 and later once above it, where the early edge lies at a negative difference
    window_edges(wrap(stream_xing + 8));

    at = wrap(stream_xing + 50);
    at_index = stream_index + 50;
    add_action(1, at, ACT_DROP_BEAT, 2);
    add_action(2, wrap(at + 30), ACT_CORRUPT_MARKER, 32'h0100);
    add_action(3, wrap(at + 60), ACT_CORRUPT_ID, 32'h005);
    add_action(4, wrap(at + 90), ACT_CORRUPT_ID, wrap(at + 90) ^ 12'hFFF);
    add_action(5, wrap(at + 120), ACT_DROP_BEAT, 0);
    add_action(7, wrap(at + 150), ACT_CORRUPT_MARKER, 32'h8000);
    add_action(6, wrap(at + 180), ACT_SKIP, 0);
    add_action(2, wrap(at + 195), ACT_CORRUPT_RESERVED, 32'h0040_0000);

    // early headers on link 5, late ones on link 7
    add_action(5, wrap(at + 210), ACT_SHIFT, 300);
    add_action(5, wrap(at + 218), ACT_SHIFT, 0);
    add_action(7, wrap(at + 250), ACT_SHIFT, -40);
    add_action(7, wrap(at + 258), ACT_SHIFT, 0);


    // the reference link slips one slot, then drops a crossing to come back
    add_action(0, wrap(at + 290), ACT_SKEW, 3);
    add_action(0, wrap(at + 296), ACT_SKIP, 0);
    add_action(0, wrap(at + 297), ACT_SKEW, 0);

    // link 1 stalls for 40 slots after a crossing it sent in time, so that crossing turns late
    // before the header that commits it arrives; the link then drops 40 crossings to catch up
    add_action(1, wrap(at + 310), ACT_SKEW, link_skew[1] + 120);
    for (int k = 0; k < 40; k++)
        add_action(1, wrap(at + 320 + k), ACT_SKIP, 0);
    add_action(1, wrap(at + 360), ACT_SKEW, link_skew[1]);

    window_edges(wrap(at + 400));
    sequence_breaks(wrap(at + 440), 48);
    while (stream_index < at_index + 440)
        poll_links();
    while (stream_index < at_index + 640)
        reg_check(REG_LAST_ID + 4 * (poll_index++ % LINKS));
    check_counters();
    wait_words(cfg_read_delay + 20);
    check_counters();

    // committed crossings sent again around their own reads
    resend_around_reads();
    check_counters();
    check_registers();
endtask

// configuration written in traffic
task automatic run_reg_hazards();
    logic [31:0] value;
    int          start;
    watchdog_cycles = 9000;
    stream_vary = 1'b1;

    // Link 1 arrives in the third phase of the slot here, which the links of quadrant 0 lack
    // in the other runs.
    link_skew[1] = 5;
    bring_up(2000, MODE_FULL, 32, 1, 4);
    wait_words(40);

    // read delay up, down, past the orbit length and back with unused bits set; no word may
    // replay old hits
    reg_write(REG_READ_DELAY, 40);
    wait_words(50);
    reg_write(REG_READ_DELAY, 28);
    wait_words(50);
    reg_write(REG_READ_DELAY, ORBIT + 40);
    reg_check(REG_READ_DELAY);
    wait_words(45);
    reg_write(REG_READ_DELAY, 32'hFFFF_F020);
    reg_check(REG_READ_DELAY);
    wait_words(45);

    // a long step back leaves the crossings pending at the clear early under the new delay,
    // so no flag may survive it, and the words read in its first lap stay empty
    reg_write(REG_READ_DELAY, 300);
    wait_words(60);
    reg_write(REG_READ_DELAY, 32);
    wait_words(45);

    // window and threshold
    reg_write(REG_WINDOW, 3);
    wait_words(12);
    reg_write(REG_THRESHOLD, 2);
    wait_words(12);
    reg_write(REG_WINDOW, 32'hFFFF_FFFC);
    wait_words(12);
    reg_write(REG_THRESHOLD, 32'hFFFF_FF86);
    wait_words(12);
    check_registers();
    reg_write(REG_WINDOW, 1);
    reg_write(REG_THRESHOLD, 4);

    // an offset changed while its link sends empty crossings, with the IDs moving along
    link_empty[1] = 1'b1;
    wait_crossings(12);
    fork
        reg_write(REG_OFFSET + 4, 5);
        begin
            wait_cycles(4);
            link_sent_offset[1] = 5;
        end
    join
    wait_crossings(6);
    link_empty[1] = 1'b0;
    wait_words(cfg_read_delay + 12);
    link_empty[1] = 1'b1;
    wait_crossings(12);
    fork
        reg_write(REG_OFFSET + 4, 3560);
        begin
            wait_cycles(4);
            link_sent_offset[1] = 3560;
        end
    join
    wait_crossings(6);
    link_empty[1] = 1'b0;
    wait_words(cfg_read_delay + 12);
    reg_check(REG_OFFSET + 4);

    // counters read and cleared while link 7 counts late crossings
    add_action(7, wrap(stream_xing + 4), ACT_SHIFT, -40);
    wait_crossings(20);
    start = cyc;
    reg_check(REG_ERRORS + 16 * 7 + 4 * LATE);
    reg_check(REG_ERRORS + 16 * 7 + 4 * LATE);
    reg_write(REG_ERRORS + 16 * 7 + 4 * LATE, 32'hFFFF_FFFF);
    reg_check(REG_ERRORS + 16 * 7 + 4 * LATE);
    reg_check(REG_ERRORS + 16 * 7 + 4 * SEQUENCE);
    reg_write(REG_ERRORS + 16 * 7 + 4 * SEQUENCE, 0);
    reg_check(REG_ERRORS + 16 * 7 + 4 * LATE);
    add_action(7, wrap(stream_xing + 4), ACT_SHIFT, 0);
    wait_crossings(10);
    reg_check(REG_ERRORS + 16 * 7 + 4 * LATE);
    reg_check(REG_ERRORS + 16 * 7 + 4 * SEQUENCE);

    // reference errors counted, read and cleared while the reference link runs a slot late
    add_action(0, wrap(stream_xing + 4), ACT_SKEW, 3);
    wait_crossings(12);
    reg_check(REG_REF_ERRORS);
    reg_write(REG_REF_ERRORS, 1);
    reg_check(REG_REF_ERRORS);
    add_action(0, wrap(stream_xing + 4), ACT_SKIP, 0);
    add_action(0, wrap(stream_xing + 5), ACT_SKEW, 0);
    wait_crossings(12);
    reg_check(REG_REF_ERRORS);

    // unmapped addresses read 0 and ignore writes
    reg_write(16'h0200, -1);
    reg_write(16'h0068, -1);
    reg_write(16'h00FC, -1);
    reg_check(16'h0200);
    reg_check(16'h0068);
    reg_check(16'h00FC);
    reg_check(16'hFFFC);
    reg_check(16'h0180);

    // READ_DELAY and OFFSET writes, each clear taken at one read
    exact_clear_writes();
    wait_words(cfg_read_delay + 10);
    check_registers();
    check_counters();
endtask

// MBIST through the register port, with or without faults and traffic. A planted fault named
// without its quadrant is planted in that macro of every quadrant. The fault run plants one
// fault in each quadrant, each in another macro, so that every fail bit rises and clears on its
// own, since the fail registers load only when a bit differs. Its sense amplifier faults show
// only on reads through one port, which is what a BIST write enable stuck on would hide.
task automatic run_mbist(bit faults, int mode_during);
    int          start;
    bit          restarted;
    string       name;
    watchdog_cycles = MBIST_LIMIT + 9000;
    if (faults) begin
        mbist_expected_fail = '0;
        if ($value$plusargs("fault_macro=%s", name))
            mbist_expected_fail |= fail_bit(name);
        if ($value$plusargs("fault_macro2=%s", name))
            mbist_expected_fail |= fail_bit(name);
        if ($value$plusargs("fault_macro3=%s", name))
            mbist_expected_fail |= fail_bit(name);
        if ($value$plusargs("fault_macro4=%s", name))
            mbist_expected_fail |= fail_bit(name);
        if (mbist_expected_fail == 0)
            fail("mbist_fault run without +fault_macro");
    end
    // a planted fault would show in traffic too, so that run has no beam
    bring_up(500, faults ? MODE_IDLE : MODE_FULL, 32, 1, 4);
    wait_words(45);

    // in traffic, runs cut short by core resets come before the whole run
    if (mode_during == MODE_FULL)
        mbist_core_resets();
    reg_check(REG_MBIST_CONTROL);
    reg_check(REG_MBIST_FAIL);
    stream_mode = mode_during;
    wait_crossings(3);

    start = cyc;
    exact_mbist_tail = mode_during == MODE_FULL;
    reg_write(REG_MBIST_CONTROL, 1);
    reg_check(REG_MBIST_CONTROL);
    reg_check(REG_MBIST_FAIL);
    restarted = 1'b0;
    while (mbist_state != 3 && cyc < start + MBIST_LIMIT) begin
        if (cyc < start + MBIST_OPERATIONS - 1500) begin
            wait_cycles(2000);
            if (!restarted && cyc > start + 30000) begin
                // a start while the run is going on is ignored
                reg_write(REG_MBIST_CONTROL, 1);
                restarted = 1'b1;
            end
        end
        reg_check(REG_MBIST_CONTROL);
    end
    if (mbist_state != 3)
        fail($sformatf("MBIST not done %0d cycles after its start", cyc - start));
    else
        $display("MBIST done between %0d and %0d cycles after its start", mbist_done_open - start,
                 mbist_done_close - start);
    reg_check(REG_MBIST_FAIL);
    reg_check(REG_MBIST_CONTROL);

    // a new run clears the fail bits of the last one before its first compare
    if (faults) begin
        reg_write(REG_MBIST_CONTROL, 1);
        reg_check(REG_MBIST_FAIL);
    end
    if (!faults)
        stream_mode = MODE_FULL;
    wait_words(cfg_read_delay + 40);
    if (!faults && mode_during == MODE_IDLE)
        check_registers();

    // end of the status bit, then the registers and counters after the run in traffic
    if (mode_during == MODE_FULL) begin
        if (mbist_release_edge < start)
            fail("bench: the macros never left BIST mode");
        else if (tail_words < 18)
            fail($sformatf("bench: only %0d words after the release of hold", tail_words));
        else
            $display("hold released at edge %0d, %0d cycles after the start was requested; %0d words after it judged",
                     mbist_release_edge, mbist_release_edge - start, tail_words);
        check_registers();
        check_counters();
    end
endtask

function automatic logic [15:0] fail_bit(string name);
    int quadrant;
    int macro;
    quadrant = 4;
    macro = 0;
    for (int k = 0; k + 6 < name.len(); k++) begin
        if (name.substr(k, k + 5) == "u_quad")
            quadrant = name[k + 6] - "0";
        if (name.substr(k, k + 6) == "u_bank_" && k + 7 < name.len() && name[k + 7] == "b")
            macro += 2;
    end
    for (int k = 0; k + 5 < name.len(); k++)
        if (name.substr(k, k + 4) == "u_ram")
            macro += name[k + 5] - "0";
    if (quadrant < 0 || quadrant > 4 || macro > 3) begin
        fail($sformatf("cannot place macro %s", name));
        return '0;
    end
    if (quadrant == 4)
        return 16'h1111 << macro;
    return 16'(1) << (4 * quadrant + macro);
endfunction

// resynchronisation, also to a reference quadrant in another slot phase
task automatic run_resync();
    watchdog_cycles = 9000;
    stream_vary = 1'b1;
    bring_up(3000, MODE_FULL, 32, 1, 4);
    wait_words(50);
    reg_write(REG_COMMAND, 1);
    wait_cycles(DRAIN + 20);
    wait_locked();
    reg_check(REG_SEQUENCER);
    wait_words(cfg_read_delay + 20);

    reg_write(REG_CONTROL, 2);
    wait_words(20);
    reg_check(REG_REF_ERRORS);
    reg_write(REG_COMMAND, 1);
    wait_cycles(DRAIN + 20);
    wait_locked();
    wait_words(cfg_read_delay + 30);
    reg_check(REG_SEQUENCER);

    reg_write(REG_CONTROL, 1);
    reg_write(REG_COMMAND, 1);
    wait_cycles(DRAIN + 20);
    wait_locked();
    wait_words(cfg_read_delay + 30);

    // the edges of the acceptance window with the read crossing near the end of the orbit
    if (wrap(3345 - stream_xing) < 400)
        wait_crossings(wrap(3345 - stream_xing));
    window_edges(wrap(stream_xing + 4));
    wait_crossings(36);
    wait_words(cfg_read_delay + 10);
    check_registers();
    check_counters();
endtask

// crossings filled on some links only, and a quadrant dropped by framing errors
task automatic run_sparse();
    int at;
    watchdog_cycles = 14000;
    stream_vary = 1'b1;
    bring_up(1800, MODE_SPARSE, 32, 1, 4);
    wait_words(40);
    at = wrap(stream_xing + 10);
    for (int k = 0; k < 6; k++) begin
        int quadrant;
        quadrant = k % 4;
        add_action(2 * quadrant, wrap(at + 40 * k), ACT_CORRUPT_MARKER, 32'h0001);
        add_action(2 * quadrant + 1, wrap(at + 40 * k), ACT_CORRUPT_MARKER, 32'h0002);
    end
    wait_crossings(300);
    stream_mode = MODE_FULL;
    for (int k = 0; k < 3; k++) begin
        add_action(2, wrap(stream_xing + 10 + 30 * k), ACT_CORRUPT_MARKER, 32'h0400);
        add_action(3, wrap(stream_xing + 10 + 30 * k), ACT_CORRUPT_MARKER, 32'h0400);
    end
    wait_crossings(100);
    stream_mode = MODE_SPARSE;
    wait_crossings(200);

    // every z bin of every quadrant at its own peak
    stream_mode = MODE_SWEEP;
    wait_crossings(4 * SWEEPS * BINS);

    // every mask term once alone, and a lone pair beside each edge of every window
    stream_mode = MODE_PROBE;
    wait_crossings(probe_count);
    stream_mode = MODE_FULL;
    wait_words(cfg_read_delay + 10);
    check_counters();
endtask

// One register clock low phase longer by a quarter of a core cycle, so that the next access is
// executed a quarter cycle later against the slot.
task automatic step_register_phase();
    reg_clk_stretch = core_period / 4.0;
    wait (reg_clk_stretch == 0.0);
endtask

// READ_DELAY and OFFSET written in full traffic, with every clear taken at one read: every
// crossing checked before that read must read empty and every crossing checked after it
// normally, so a second clear or a commit that outlives the clear fails a word. Each write is
// executed a quarter cycle later against the slot than the one before, so every kind of write
// reaches every slot phase.
task automatic exact_clear_writes();
    int address;
    int value;
    watchdog_cycles += 6500;

    // From here the events go unturned, so that the model looks their peaks up rather than
    // computing them for every word.
    stream_vary = 1'b0;

    // A short read delay lets each write be judged a few words after it. At D = 12 the reads
    // follow the reference link by 36 cycles, which leaves room for link 7's skew of 29.
    reg_write(REG_READ_DELAY, 12);

    // link b0 numbers its crossings for offset 2188 from here, so they are early until OFFSET[1]
    // follows
    link_sent_offset[1] = 2188;
    wait_words(cfg_read_delay + 10);
    exact_clears = 1'b1;
    reg_write(REG_OFFSET + 4, 2188);
    wait_words(cfg_read_delay + 10);

    // READ_DELAY and every OFFSET written with the values they hold
    for (int k = 0; k < 24; k++) begin
        step_register_phase();
        if (k % 2 == 0) begin
            address = REG_READ_DELAY;
            value = cfg_read_delay;
        end else begin
            address = REG_OFFSET + 4 * ((k / 2) % LINKS);
            value = cfg_offset[(k / 2) % LINKS];
        end
        reg_write(address, value);
        wait_words(cfg_read_delay + 8);
    end

    // OFFSET[1] moved between 2188 and 2193 while link b0 keeps numbering for 2188, so no flag of
    // a crossing checked under the old offset may outlive the clear, and crossings checked after
    // it read with their new IDs
    for (int k = 0; k < 36; k++) begin
        step_register_phase();
        reg_write(REG_OFFSET + 4, k % 2 == 0 ? 2193 : 2188);
        wait_words(cfg_read_delay + 8);
    end
endtask

// edge at which the banks read crossing xing, while the sequencer stays locked
function automatic int read_edge_of(int xing);
    return seq_next_slot + 3 * wrap(xing + cfg_read_delay - next_id(seq_t)) + 2;
endfunction

// A link sends a committed crossing again, as the previous crossing, the crossing and the next
// one, just before the crossing's read: the copy's header from E0 - 7 to E0 - 2 and every pair of
// gaps of 0 to 2 cycles before its bitmap beats, so that its macro writes fall before, on and
// after the read of each beat. Links 1 to 7 take turns, and a second sweep gives every case the
// neighbouring link, so that each case meets an A link and a B link. The copy carries the
// bitmaps first sent, so the read must return them whatever the copy does, and the macro model
// stops the run on a write and a read of one address at one edge. A copy whose commit check
// meets the read is not committed, so each link skips the crossing one lap later: a flag set
// after the read would then be read with the old hits. The links must send without shifts
// here, and the events go unturned, as in exact_clear_writes.
task automatic resend_around_reads();
    int episode;
    int skipped;
    watchdog_cycles += 3500;
    stream_vary = 1'b0;
    episode = 0;
    for (int sweep = 0; sweep < 2; sweep++)
        for (int delta = -3; delta <= 2; delta++)
            for (int gap0 = 0; gap0 <= 2; gap0++)
                for (int gap1 = 0; gap1 <= 2; gap1++) begin
                    int link;
                    int ahead;
                    int xing;
                    int at;
                    link = 1 + (episode + sweep) % (LINKS - 1);
                    ahead = (cyc + 45 - 2 - seq_next_slot + 2) / 3;
                    xing = wrap(next_id(seq_t) + ahead - cfg_read_delay);
                    at = read_edge_of(xing) - 4 + delta;
                    if (!resend(link, wrap(xing - link_sent_offset[link]), at, gap0, gap1))
                        fail($sformatf("bench: crossing %0d was not sent filled on link %0d", xing, link));
                    skipped = wrap(xing + 256);
                    add_action(link, skipped, ACT_SKIP, 0);
                    if (trace)
                        $display("trace %0d: link %0d sends crossing %0d again, header at %0d, read at %0d, gaps %0d %0d",
                                 cyc, link, xing, at, read_edge_of(xing), gap0, gap1);
                    episode++;
                    wait_cycles(15);
                end

    // until the word of the last skipped crossing
    wait_cycles(read_edge_of(skipped) - cyc + 20);
    $display("%0d crossings sent again, %0d same-address writes and reads at the macros", episode,
             macro_pin_events::conflicts);
endtask

// Core resets in the middle of MBIST runs in full traffic, at several points of the March and at
// several offsets from the clock edge. Every macro must keep the BIST_EN rule, and after each
// reset MBIST must be idle and traffic must be read normally.
task automatic mbist_core_resets();
    int  delays [6];
    real offsets [6];
    watchdog_cycles += 9000;
    delays = '{1, 100, 377, 820, 1391, 2000};
    offsets = '{0.4, 1.9, 3.3, 4.9, 6.2, 7.8};

    for (int k = 0; k < 6; k++) begin
        reg_write(REG_MBIST_CONTROL, 1);
        wait_cycles(delays[k]);
        if (macro_pin_events::bist_ports != 4 * LINKS)
            fail($sformatf("bench: %0d macro ports in BIST mode before reset %0d", macro_pin_events::bist_ports, k));
        @(posedge core_clk);
        #(offsets[k]);
        assert_core_reset();
        wait_cycles(3);
        release_core_reset_at(cyc + 1);
        wait_cycles(12);
        if (macro_pin_events::bist_ports != 0)
            fail($sformatf("%0d macro ports still in BIST mode after the core reset", macro_pin_events::bist_ports));
        configure(32, 1, 4);
        wait_words(cfg_read_delay + 10);
        reg_check(REG_MBIST_CONTROL);
        reg_check(REG_MBIST_FAIL);
    end
endtask
