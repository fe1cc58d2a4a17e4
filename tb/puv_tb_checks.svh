// Checks of the veto port against the model

localparam int STATUS_WINDOW = 12;

logic [47:0] previous_word;
int          last_valid_edge;
int          stream_start_edge;
int          reset_quiet_until;
int          unexpected_words;
bit          word_since_reset;
bit          explaining;

// End of the MBIST status bit. The macros sample BIST_EN low at the edge at which the top's
// broadcast register releases hold: BIST_EN reaches them two registers after the broadcast and
// is followed by two idle cycles, and the release reaches the quadrants' pins one register after
// the broadcast. The bit stays set until 27 cycles after that edge, so every word loaded up to 27
// edges after it carries the bit and no later word does.
localparam int MBIST_TAIL = 27;

bit          exact_mbist_tail;
int          mbist_release_edge;
int          bist_falls_seen;
int          tail_words;

always @(negedge core_clk)
    if (macro_pin_events::bist_falls != bist_falls_seen) begin
        bist_falls_seen = macro_pin_events::bist_falls;
        mbist_release_edge = cyc;
    end

function automatic void check_mbist_tail(int moment, logic [47:0] word);
    bit expected;
    if (!exact_mbist_tail || mbist_release_edge < 0 || moment <= mbist_release_edge || moment > mbist_release_edge + 60)
        return;
    expected = moment <= mbist_release_edge + MBIST_TAIL;
    tail_words++;
    if (word[MBIST_BIT] != expected)
        fail($sformatf("MBIST status bit %0d in the word of crossing %0d loaded at edge %0d, %0d cycles after the release at edge %0d (set up to %0d cycles after it)",
                       word[MBIST_BIT], word[47:36], moment, moment - mbist_release_edge, mbist_release_edge, MBIST_TAIL));
endfunction

// sustained part of a run, for the figures
bit          measure_on;
int          measure_first;
int          measure_last;
int          measure_words;

function automatic void checks_init();
    previous_word = '0;
    last_valid_edge = -100;
    stream_start_edge = 1 << 30;
    reset_quiet_until = 0;
    unexpected_words = 0;
    word_since_reset = 1'b0;
    measure_on = 1'b0;
    measure_first = -1;
    measure_last = -1;
    measure_words = 0;
    explaining = 1'b0;
    exact_mbist_tail = 1'b0;
    mbist_release_edge = -1;
    bist_falls_seen = 0;
    tail_words = 0;
endfunction

// words loaded at or after the reset edge are lost with the reset
function automatic void drop_records(int moment);
    record_head = record_tail;
    status_moment.delete();
    status_bits.delete();
    stream_start_edge = 1 << 30;
    reset_quiet_until = moment + 1;
    word_since_reset = 1'b0;
endfunction

function automatic void check_outputs();
    int word_edge;
    word_edge = cyc;

    // in reset and until the first word after it, the port is quiet and the word is 0
    if (!word_since_reset && cyc > core_held_from && !veto_valid && veto_word != '0)
        fail($sformatf("veto_word %012h after a core reset and before its first word", veto_word));
    if (cyc > core_held_from && cyc <= core_active_from && veto_valid)
        fail("veto_valid while the core is in reset");

    // a word is held for its three cycles and changes only with veto_valid
    if (veto_word != previous_word && !veto_valid && word_edge > reset_quiet_until)
        fail($sformatf("veto_word changed from %012h to %012h without veto_valid", previous_word, veto_word));
    if (veto_valid) begin
        if (word_edge - last_valid_edge < 3)
            fail($sformatf("veto_valid again after %0d cycles", word_edge - last_valid_edge));
        if (word_edge - last_valid_edge != 3)
            stream_start_edge = word_edge;
        last_valid_edge = word_edge;
        check_word(word_edge, veto_word);
    end

    // reads whose word is overdue
    while (record_head < record_tail
           && record_edge[record_head % RECORDS] + (latency >= 0 ? latency : LATENCY_MAX) < word_edge) begin
        if (!record_optional[record_head % RECORDS])
            fail($sformatf("no veto word for the read of crossing %0d at edge %0d",
                           record_id[record_head % RECORDS][0], record_edge[record_head % RECORDS]));
        record_head++;
    end

    previous_word = veto_word;
endfunction

function automatic void check_word(int moment, logic [47:0] word);
    int index;
    int found;
    word_since_reset = 1'b1;
    if (latency < 0) begin
        found = -1;
        for (int k = record_head; k < record_tail && found < 0; k++)
            for (int i = 0; i < record_ids[k % RECORDS]; i++)
                if (record_id[k % RECORDS][i] == int'(word[47:36]))
                    found = k;
        if (found < 0) begin
            fail($sformatf("word %012h for crossing %0d matches no read", word, word[47:36]));
            return;
        end
        latency = moment - record_edge[found % RECORDS];
        $display("latency %0d cycles from the bank read to the veto word", latency);
        if (latency < 5 || latency > LATENCY_MAX)
            fail($sformatf("latency of %0d cycles", latency));
    end

    while (record_head < record_tail && record_edge[record_head % RECORDS] + latency < moment) begin
        if (!record_optional[record_head % RECORDS])
            fail($sformatf("no veto word for the read of crossing %0d at edge %0d",
                           record_id[record_head % RECORDS][0], record_edge[record_head % RECORDS]));
        record_head++;
    end
    if (record_head == record_tail || record_edge[record_head % RECORDS] + latency != moment) begin
        unexpected_words++;
        fail($sformatf("unexpected veto word %012h for crossing %0d", word, word[47:36]));
        return;
    end

    index = record_head % RECORDS;
    record_head++;
    last_matched_read = record_edge[index];
    if (trace)
        $display("trace %0d: word of crossing %0d read at %0d", moment, word[47:36], record_edge[index]);
    compare_word(index, moment, word);
    check_mbist_tail(moment, word);
    status_moment.push_back(moment);
    status_bits.push_back(word[5:0]);
    words_seen++;
    if (word[6])
        words_filled++;
    if (word[7])
        words_vetoed++;
    if (measure_on) begin
        if (measure_first < 0)
            measure_first = moment;
        measure_last = moment;
        measure_words++;
    end
endfunction

// candidate configurations for a word read at one edge and loaded at another
function automatic int window_choices(int read_edge, int word_edge, output int values [2]);
    values[0] = cfg_window;
    if (op_open && op_write && op_address == REG_WINDOW) begin
        values[1] = op_data & 3;
        return 2;
    end
    if (change_window_end >= read_edge - 1 && change_window_start <= word_edge) begin
        values[0] = change_window_old;
        values[1] = change_window_new;
        return 2;
    end
    return 1;
endfunction

function automatic int threshold_choices(int read_edge, int word_edge, output int values [2]);
    values[0] = cfg_threshold;
    if (op_open && op_write && op_address == REG_THRESHOLD) begin
        values[1] = op_data & 7'h7F;
        return 2;
    end
    if (change_threshold_end >= read_edge - 1 && change_threshold_start <= word_edge) begin
        values[0] = change_threshold_old;
        values[1] = change_threshold_new;
        return 2;
    end
    return 1;
endfunction

// bits 35:6 of the word expected from a set of filled links; an empty word is matched against
// the fields only to explain a failure
function automatic bit fields_match(int index, int choice, logic [7:0] present, int read_edge, int word_edge,
                                    logic [29:0] seen, output logic [29:0] example);
    logic [127:0] hits [8];
    int           windows [2];
    int           thresholds [2];
    int           window_count;
    int           threshold_count;
    int           source;
    bit           whole_event;
    logic [27:0]  peaks;
    logic [29:0]  expected;

    example = '0;
    if (present == 0)
        return seen == '0;
    if (!seen[0] && !explaining)
        return 1'b0;
    window_count = window_choices(read_edge, word_edge, windows);
    threshold_count = threshold_choices(read_edge, word_edge, thresholds);
    source = record_source[index][choice][0];
    whole_event = present == 8'hFF && source >= 0;
    for (int link = 0; link < LINKS; link++) begin
        hits[link] = present[link] ? record_data[index][choice][link] : '0;
        if (record_source[index][choice][link] != source)
            whole_event = 1'b0;
    end
    for (int w = 0; w < window_count; w++) begin
        peaks = whole_event ? event_peaks_of(source, windows[w]) : crossing_peaks(hits, windows[w]);
        for (int t = 0; t < threshold_count; t++) begin
            expected = {peaks, int'(peaks[6:0]) >= thresholds[t], 1'b1};
            example = expected;
            if (expected == seen)
                return 1'b1;
        end
    end
    return 1'b0;
endfunction

function automatic void compare_word(int index, int moment, logic [47:0] word);
    int          choice;
    logic [7:0]  sure;
    logic [7:0]  either;
    int          either_links [8];
    int          either_count;
    bit          matched;
    logic [29:0] example;
    int          read_edge;
    logic [1:0]  states [LINKS];

    read_edge = record_edge[index];
    choice = -1;
    for (int i = 0; i < record_ids[index]; i++)
        if (record_id[index][i] == int'(word[47:36]))
            choice = i;
    if (choice < 0) begin
        fail($sformatf("veto word %012h carries crossing %0d, the read at edge %0d was of crossing %0d",
                       word, word[47:36], read_edge, record_id[index][0]));
        return;
    end

    for (int link = 0; link < LINKS; link++)
        states[link] = record_state[index][choice][link];
    if (exact_clears)
        exact_states(index, choice, word, states);

    sure = '0;
    either = '0;
    either_count = 0;
    for (int link = 0; link < LINKS; link++) begin
        if (states[link] == 2'd1)
            sure[link] = 1'b1;
        if (states[link] == 2'd2) begin
            either[link] = 1'b1;
            either_links[either_count] = link;
            either_count++;
        end
    end

    if (record_hold[index]) begin
        matched = word[35:6] == '0;
        example = '0;
    end else begin
        matched = fields_match(index, choice, sure | either, read_edge, moment, word[35:6], example);
        if (!matched && either_count > 0)
            matched = fields_match(index, choice, sure, read_edge, moment, word[35:6], example);
        for (int mask = 1; !matched && mask < (1 << either_count) - 1; mask++) begin
            logic [7:0] present;
            present = sure;
            for (int k = 0; k < either_count; k++)
                if (mask[k])
                    present[either_links[k]] = 1'b1;
            matched = fields_match(index, choice, present, read_edge, moment, word[35:6], example);
        end
        if (!matched && record_hold_either[index])
            matched = word[35:6] == '0;
        if (!matched) begin
            explaining = 1'b1;
            void'(fields_match(index, choice, sure | either, read_edge, moment, word[35:6], example));
            explaining = 1'b0;
        end
    end
    if (!matched)
        fail($sformatf("veto word of crossing %0d loaded at edge %0d: fields %08h, expected %08h (filled links %02h, either %02h)",
                       word[47:36], moment, word[35:6], example, sure, either));
endfunction

// status bits: each set bit needs an event in the slots before, and each sure event shows up
function automatic void check_status(int moment, logic [5:0] status);
    bit allowed;
    bit required;
    for (int b = 0; b < 5; b++) begin
        bit any;
        any = 1'b0;
        for (int k = event_head[b]; k < event_tail[b]; k++)
            if (moment - event_edge[b][k % EVENT_RING] >= 1 && moment - event_edge[b][k % EVENT_RING] <= STATUS_WINDOW) begin
                any = 1'b1;
                if (status[b])
                    event_covered[b][k % EVENT_RING] = 1'b1;
            end
        if (status[b] && !any)
            fail($sformatf("status bit %0d set in the word loaded at edge %0d with no event", b, moment));
    end

    allowed = (mbist_state == 1 && moment >= mbist_start_open) || mbist_state == 2
              || (mbist_state == 3 && moment <= mbist_done_close + DRAIN + 12);
    required = (mbist_state == 2 && moment > mbist_start_close + 6)
               || (mbist_state == 3 && moment < mbist_done_open + DRAIN - 12);
    if (status[MBIST_BIT] && !allowed)
        fail($sformatf("MBIST status bit in the word loaded at edge %0d", moment));
    if (!status[MBIST_BIT] && required)
        fail($sformatf("MBIST status bit missing in the word loaded at edge %0d", moment));
endfunction

// status bits are judged once the deferred events of their slots are known
int          status_moment [$];
logic [5:0]  status_bits [$];

function automatic void check_pending_status(int moment);
    while (status_moment.size() > 0 && status_moment[0] + DEFER + 1 <= moment)
        check_status(status_moment.pop_front(), status_bits.pop_front());
    check_overdue_status(moment - DEFER - 1);
endfunction

function automatic void check_overdue_status(int moment);
    for (int b = 0; b < 5; b++)
        while (event_head[b] < event_tail[b] && moment - event_edge[b][event_head[b] % EVENT_RING] > STATUS_WINDOW + 1) begin
            int k;
            k = event_head[b] % EVENT_RING;
            if (event_sure[b][k] && !event_covered[b][k] && stream_start_edge < event_edge[b][k]
                && last_valid_edge >= moment - 3)
                fail($sformatf("status bit %0d missing for the event counted at edge %0d", b, event_edge[b][k]));
            event_head[b]++;
        end
endfunction

function automatic void final_checks();
    if (latency < 0 && test_name != "mbist_fault")
        fail("no veto word seen");
    if (exact_clears)
        check_exact_clears();
    if (unexpected_words > 0)
        $display("%0d unexpected veto words", unexpected_words);
endfunction

// both resets are asserted asynchronously, so the outputs behind them clear before the next edge
always @(negedge core_rst_n)
    if (started && cyc > 20) begin
        #0.2;
        if (veto_valid !== 1'b0 || veto_word !== '0)
            fail($sformatf("veto port not cleared at once by core_rst_n: valid %b, word %012h", veto_valid, veto_word));
    end

always @(negedge reg_rst_n)
    if (started && cyc > 20) begin
        #0.2;
        if (reg_ack !== 1'b0)
            fail("reg_ack not cleared at once by reg_rst_n");
    end
