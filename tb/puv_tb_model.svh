// Transaction model of the block as the bench sees it

// Timing left open to the implementation is kept as a window of edges, and whatever falls
// inside a window may take either outcome.

localparam int FRAMING = 0;
localparam int SEQUENCE = 1;
localparam int EARLY = 2;
localparam int LATE = 3;
localparam int REFERENCE = 4;
localparam int MBIST_BIT = 5;

localparam int ACCEPT_AHEAD = 235;
localparam int EARLY_LIMIT = 1781;
localparam int DRAIN = 27;

// A run clears the fail bits as it starts, and no compare can set one before its first element
// has written all 512 addresses.
localparam int MBIST_FIRST_COMPARE = 512;

// slack for pipeline depths left open to the implementation
localparam int RX_SLACK = 3;
localparam int LATENCY_MAX = 40;

function automatic int next_id(int xing);
    return xing == ORBIT - 1 ? 0 : xing + 1;
endfunction

function automatic int wrap(int value);
    int result;
    result = value % ORBIT;
    return result < 0 ? result + ORBIT : result;
endfunction

function automatic int adjusted(int xing, int offset);
    int total;
    total = xing + offset;
    if (total >= ORBIT)
        total -= ORBIT;
    return total & 12'hFFF;
endfunction

// link receivers
int          rx_chain [LINKS];
int          rx_previous [LINKS];
int          rx_bitmap_left [LINKS];
int          rx_write_entry [LINKS];
bit          rx_pending [LINKS];
int          rx_pending_adj [LINKS];
bit          rx_pending_filled [LINKS];
bit          rx_pending_unsure [LINKS];
int          rx_pending_edge [LINKS];

// acceptance and commits are judged DEFER edges late, once the read crossing around the
// header is known on both sides of it
localparam int DEFER = 4;
localparam int DQ_DATA = 0;
localparam int DQ_CHECK = 1;
localparam int DQ_COMMIT = 2;
localparam int DQ_DROP = 3;
localparam int DQ_READ = 4;
int          dq_moment [$];
int          dq_kind [$];
int          dq_link [$];
int          dq_a [$];
int          dq_b [$];
int          dq_c [$];
logic [63:0] dq_data [$];
int          rx_pending_alternative [LINKS];
int          rd_history_low [64];
int          rd_history_span [64];

// error counters: events surely counted, and all events that may have been counted
int          count_sure [LINKS][4];
int          count_any [LINKS][4];
int          ref_sure;
int          ref_any;

// banks
bit          flag_can0 [LINKS][256];
bit          flag_can1 [LINKS][256];
int          flag_time [LINKS][256];
int          flag_check [LINKS][256];
logic [127:0] bank_data [LINKS][256];
int          bank_source [LINKS][256][2];

// reports of framed headers while locked
int          report_edge [$];
int          report_link [$];
int          report_id [$];
bit          last_valid [LINKS];
int          last_id [LINKS];
int          last_edge [LINKS];
int          report_history_id [LINKS][16];
int          report_history_edge [LINKS][16];
int          report_history_count [LINKS];

// sequencer
bit          seq_locked;
bit          seq_ever_locked;
int          seq_load_value;
int          seq_t;
int          seq_next_slot;
int          seq_unlock_edge;
int          seq_unlock_t;
int          seq_load_from;
int          optional_until;
bit          resync_draining;
int          last_matched_read;
int          read_due_edge [$];
int          read_due_slot [$];
bit          read_due_optional [$];
int          read_due_delay [$];
int          read_due_new_delay [$];

// configuration as the model knows it
int          cfg_control;
int          cfg_read_delay;
int          cfg_window;
int          cfg_threshold;
int          cfg_offset [LINKS];

bit          trace;
int          trace_xing;

// the register access in flight and its window of core edges
bit          op_reset_seen;
logic [31:0] op_before_reset;
bit          op_open;
bit          op_write;
int          op_address;
int          op_data;
int          op_start;

// snapshot of counters and IDs at the start of a read window
int snap_count_low;
int snap_ref_low;
int snap_t;
bit snap_locked;
bit snap_ever_locked;
bit snap_last_valid;
int snap_last_id;

// windows in which every flag may have been cleared
int          clear_start [$];
int          clear_end [$];

// configuration changes, each with the window in which it landed
int          change_window_start;
int          change_window_end;
int          change_window_old;
int          change_window_new;
int          change_threshold_start;
int          change_threshold_end;
int          change_threshold_old;
int          change_threshold_new;

// Clears of READ_DELAY and OFFSET writes, one per write. With exact_clears set, each is taken
// at one read: the window of the write is known, the read that carried the clear is found from
// its word, and every crossing checked before that read must then read empty, every crossing
// checked after it normally.
bit          exact_clears;
int          exact_from [$];
int          exact_to [$];
int          exact_read [$];
int          exact_address [$];
int          exact_sample [$];
int          request_sample_edge;

// the last read delay written, with the window of its clear
int          change_delay_start;
int          change_delay_end;
int          change_delay_new;

// MBIST
int          mbist_state;        // 0 idle, 1 start in flight, 2 running, 3 done
int          mbist_start_open;
int          mbist_start_close;
int          mbist_done_open;
int          mbist_done_close;
int          mbist_last_busy_poll;
logic [15:0] mbist_expected_fail;
bit          mbist_fail_seen;

// status events for the veto word status bits
localparam int EVENT_RING = 128;
int          event_edge [6][EVENT_RING];
bit          event_sure [6][EVENT_RING];
bit          event_covered [6][EVENT_RING];
int          event_head [6];
int          event_tail [6];

// reads whose words are still to come
localparam int RECORDS = 64;
int          record_edge [RECORDS];
bit          record_optional [RECORDS];
int          record_ids [RECORDS];
int          record_id [RECORDS][2];
logic [1:0]  record_state [RECORDS][2][LINKS];   // 0 empty, 1 filled, 2 either
logic [127:0] record_data [RECORDS][2][LINKS];
int          record_source [RECORDS][2][LINKS];
int          record_check [RECORDS][2][LINKS];
bit          record_hold [RECORDS];
bit          record_hold_either [RECORDS];
int          record_head;
int          record_tail;

int          latency;
int          words_seen;
int          words_filled;
int          words_vetoed;

function automatic void model_reset_core(int moment);
    for (int link = 0; link < LINKS; link++) begin
        rx_chain[link] = 0;
        rx_previous[link] = 0;
        rx_bitmap_left[link] = 0;
        rx_write_entry[link] = -1;
        rx_pending[link] = 1'b0;
        rx_pending_unsure[link] = 1'b0;
        for (int kind = 0; kind < 4; kind++) begin
            count_sure[link][kind] = 0;
            count_any[link][kind] = 0;
        end
        for (int entry = 0; entry < 256; entry++) begin
            flag_can0[link][entry] = 1'b1;
            flag_can1[link][entry] = 1'b0;
            flag_time[link][entry] = moment;
            flag_check[link][entry] = -(1 << 30);
        end
        last_valid[link] = 1'b0;
        last_id[link] = 0;
        last_edge[link] = moment;
        report_history_count[link] = 0;
        cfg_offset[link] = 0;
    end
    ref_sure = 0;
    ref_any = 0;
    dq_moment.delete();
    dq_kind.delete();
    dq_link.delete();
    dq_a.delete();
    dq_b.delete();
    dq_c.delete();
    dq_data.delete();
    for (int k = 0; k < 64; k++) begin
        rd_history_low[k] = 0;
        rd_history_span[k] = ORBIT - 1;
    end
    report_edge.delete();
    report_link.delete();
    report_id.delete();
    seq_locked = 1'b0;
    seq_ever_locked = 1'b0;
    seq_t = 0;
    seq_next_slot = 0;
    seq_unlock_edge = moment;
    seq_unlock_t = 0;
    seq_load_from = 0;
    optional_until = 0;
    resync_draining = 1'b0;
    last_matched_read = -1;
    read_due_edge.delete();
    read_due_slot.delete();
    read_due_optional.delete();
    read_due_delay.delete();
    read_due_new_delay.delete();
    cfg_control = 0;
    cfg_read_delay = 32;
    cfg_window = 1;
    cfg_threshold = 4;
    clear_start.delete();
    clear_end.delete();
    clear_first_done.delete();
    clear_history_start.delete();
    clear_history_end.delete();
    exact_from.delete();
    exact_to.delete();
    exact_read.delete();
    exact_address.delete();
    exact_sample.delete();
    change_window_start = -1000;
    change_window_end = -1000;
    change_threshold_start = -1000;
    change_threshold_end = -1000;
    change_delay_start = -1000;
    change_delay_end = -1000;
    mbist_state = 0;
    mbist_fail_seen = 1'b0;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
        event_head[bit_index] = 0;
        event_tail[bit_index] = 0;
    end
endfunction

function automatic void model_init();
    exact_clears = 1'b0;
    mbist_state = 0;
    mbist_expected_fail = '0;
    mbist_fail_seen = 1'b0;
    mbist_done_open = -1;
    mbist_done_close = -1;
    mbist_last_busy_poll = -1;
    op_open = 1'b0;
    record_head = 0;
    record_tail = 0;
    latency = -1;
    words_seen = 0;
    words_filled = 0;
    words_vetoed = 0;
    for (int link = 0; link < LINKS; link++)
        for (int entry = 0; entry < 256; entry++) begin
            bank_data[link][entry] = '0;
            bank_source[link][entry][0] = -1;
            bank_source[link][entry][1] = -1;
        end
    model_reset_core(0);
endfunction

// status events
function automatic void status_event(int bit_index, int moment, bit sure);
    if (event_tail[bit_index] - event_head[bit_index] >= EVENT_RING)
        event_head[bit_index]++;
    event_edge[bit_index][event_tail[bit_index] % EVENT_RING] = moment;
    event_sure[bit_index][event_tail[bit_index] % EVENT_RING] = sure;
    event_covered[bit_index][event_tail[bit_index] % EVENT_RING] = 1'b0;
    event_tail[bit_index]++;
endfunction

function automatic void count_error(int link, int kind, int moment, bit sure);
    if (trace)
        $display("trace %0d: link %0d error %0d%s", moment, link, kind, sure ? "" : " (maybe)");
    if (sure)
        count_sure[link][kind]++;
    count_any[link][kind]++;
    status_event(kind, moment, sure);
endfunction

// the quadrant's read crossing over the edges around a header check, as a cyclic range
function automatic void read_range(output int low, output int span);
    int delay_low;
    int delay_high;
    delay_low = cfg_read_delay;
    delay_high = cfg_read_delay;
    if (op_open && op_write && op_address == REG_READ_DELAY) begin
        if ((op_data & 12'hFFF) < delay_low)
            delay_low = op_data & 12'hFFF;
        if ((op_data & 12'hFFF) > delay_high)
            delay_high = op_data & 12'hFFF;
    end
    if (!seq_ever_locked) begin
        // reset value of the read crossing: 0, or T - D with T at 0
        low = wrap(-delay_high);
        span = delay_high;
    end else if (seq_locked) begin
        low = wrap(seq_t - 1 - delay_high);
        span = 2 + delay_high - delay_low;
    end else begin
        low = wrap(seq_unlock_t - 1 - delay_high);
        span = 2 + delay_high - delay_low + (cyc - seq_unlock_edge) / 3 + 1;
    end
endfunction

// 0 accepted, 1 early, 2 late
function automatic int classify(int adj, int rd);
    int diff;
    diff = wrap(adj - rd);
    if (diff >= 1 && diff <= ACCEPT_AHEAD)
        return 0;
    if (diff >= ACCEPT_AHEAD + 1 && diff <= EARLY_LIMIT)
        return 1;
    return 2;
endfunction

// classes possible for adj over the read crossing held by the quadrant at a span of edges
function automatic logic [2:0] classes_between(int adj, int first, int last);
    logic [2:0] found;
    found = '0;
    for (int moment = first; moment <= last; moment++)
        for (int step = 0; step <= rd_history_span[moment % 64]; step++)
            found[classify(adj, wrap(rd_history_low[moment % 64] + step))] = 1'b1;
    return found;
endfunction

function automatic void record_read_range(int moment);
    int low;
    int span;
    read_range(low, span);
    rd_history_low[moment % 64] = low;
    rd_history_span[moment % 64] = span;
endfunction

function automatic void defer(int moment, int kind, int link, int a, int b, int c, logic [63:0] data);
    dq_moment.push_back(moment);
    dq_kind.push_back(kind);
    dq_link.push_back(link);
    dq_a.push_back(a);
    dq_b.push_back(b);
    dq_c.push_back(c);
    dq_data.push_back(data);
endfunction

function automatic bit offset_in_flux(int link);
    return op_open && op_write && op_address == REG_OFFSET + 4 * link;
endfunction

// A pending crossing is dropped without a count when rd reaches its ID, which shows here as a
// late class, and by rd_clear or MBIST hold while it waits. Only a crossing that fell behind
// the window the other way (rd moved back) is counted late at its commit.
function automatic void commit(int link, int moment);
    logic [2:0] possible;
    int         entry;
    bit         unsure;
    bit         cleared;
    possible = classes_between(rx_pending_adj[link], moment - 1, moment + DEFER - 1);
    if (rx_pending_alternative[link] >= 0)
        possible = possible | classes_between(rx_pending_alternative[link], moment - 1, moment + DEFER - 1);
    if (trace && rx_pending_adj[link] == trace_xing)
        $display("trace %0d: link %0d commits crossing %0d checked at %0d, classes %03b", moment, link,
                 rx_pending_adj[link], rx_pending_edge[link], possible);
    // a clear around the commit may drop the crossing before it is counted
    cleared = clear_between(rx_pending_edge[link] - RX_SLACK, moment + RX_SLACK);
    if (possible[1])
        count_error(link, LATE, moment, possible == 3'b010 && !cleared);
    if (!possible[0])
        return;
    unsure = rx_pending_unsure[link] || possible != 3'b001 || cleared || hold_at(moment) != 0;
    entry = rx_pending_adj[link] & 8'hFF;
    // The clear of a new read delay comes with the first read under it, so a commit around it
    // keeps its flag only when it is judged against the new read crossing.
    if (unsure && change_delay_end >= rx_pending_edge[link] - RX_SLACK && change_delay_start <= moment + RX_SLACK
        && !accepted_under_delay(rx_pending_adj[link], change_delay_new)) begin
        flag_can0[link][entry] = 1'b1;
        flag_time[link][entry] = moment;
        return;
    end
    if (unsure) begin
        flag_can0[link][entry] |= !rx_pending_filled[link];
        flag_can1[link][entry] |= rx_pending_filled[link];
    end else begin
        flag_can0[link][entry] = !rx_pending_filled[link];
        flag_can1[link][entry] = rx_pending_filled[link];
    end
    flag_time[link][entry] = moment;
    flag_check[link][entry] = rx_pending_edge[link];
endfunction

// whether some read crossing around now under this delay accepts the crossing
function automatic bit accepted_under_delay(int adj, int delay);
    if (!seq_locked)
        return 1'b1;
    for (int k = 0; k <= 3; k++)
        if (classify(adj, wrap(seq_t - k - delay)) == 0)
            return 1'b1;
    return 1'b0;
endfunction

// acceptance of a header that continues its chain
function automatic void check_header(int link, int adj, bit filled, int alternative, int moment);
    logic [2:0] possible;
    possible = classes_between(adj, moment - 1, moment + DEFER - 1);
    if (alternative >= 0)
        possible = possible | classes_between(alternative, moment - 1, moment + DEFER - 1);
    rx_write_entry[link] = -1;
    if (trace && adj == trace_xing)
        $display("trace %0d: link %0d checks crossing %0d, classes %03b", moment, link, adj, possible);

    // while MBIST hold is in force no header is accepted
    if (hold_at(moment) == 2) begin
        if (possible[1])
            count_error(link, EARLY, moment, 1'b0);
        if (possible[2])
            count_error(link, LATE, moment, 1'b0);
        return;
    end
    if (possible[0]) begin
        rx_pending[link] = 1'b1;
        rx_pending_edge[link] = moment;
        rx_pending_adj[link] = adj;
        rx_pending_alternative[link] = alternative;
        rx_pending_filled[link] = filled;
        rx_pending_unsure[link] = possible != 3'b001 || (alternative >= 0 && !exact_clears) || hold_at(moment) != 0;
        if (filled)
            rx_write_entry[link] = adj & 8'hFF;
    end
    if (possible == 3'b010)
        count_error(link, EARLY, moment, 1'b1);
    else if (possible == 3'b100)
        count_error(link, LATE, moment, 1'b1);
    else begin
        if (possible[1])
            count_error(link, EARLY, moment, 1'b0);
        if (possible[2])
            count_error(link, LATE, moment, 1'b0);
    end
endfunction

function automatic void run_deferred(int moment);
    while (dq_moment.size() > 0 && dq_moment[0] <= moment - DEFER) begin
        int          at;
        int          kind;
        int          link;
        int          a;
        int          b;
        int          c;
        logic [63:0] data;
        at = dq_moment.pop_front();
        kind = dq_kind.pop_front();
        link = dq_link.pop_front();
        a = dq_a.pop_front();
        b = dq_b.pop_front();
        c = dq_c.pop_front();
        data = dq_data.pop_front();
        case (kind)
            DQ_DATA: begin
                if (rx_write_entry[link] >= 0) begin
                    bank_data[link][rx_write_entry[link]][a * 64 +: 64] = data;
                    bank_source[link][rx_write_entry[link]][a] = b;
                end
            end
            DQ_DROP: begin
                rx_pending[link] = 1'b0;
                rx_write_entry[link] = -1;
            end
            DQ_READ: perform_read(at, a, b, c, data[0]);
            DQ_COMMIT: begin
                if (rx_pending[link])
                    commit(link, at);
                rx_pending[link] = 1'b0;
                rx_write_entry[link] = -1;
            end
            default: check_header(link, a, b[0], c, at);
        endcase
    end
endfunction

function automatic void report(int link, int adj, int moment);
    int slot;
    report_edge.push_back(moment + 2);
    report_link.push_back(link);
    report_id.push_back(adj);
    last_valid[link] = 1'b1;
    last_id[link] = adj;
    last_edge[link] = moment;
    slot = report_history_count[link] % 16;
    report_history_id[link][slot] = adj;
    report_history_edge[link][slot] = moment;
    report_history_count[link]++;
endfunction

// one beat taken by a link at this edge
function automatic void take_beat(int link, logic [63:0] beat, int source, int moment);
    bit continues;
    int xing;
    bit filled;
    int adj;

    if (rx_bitmap_left[link] > 0) begin
        defer(moment, DQ_DATA, link, 2 - rx_bitmap_left[link], source, 0, beat);
        rx_bitmap_left[link]--;
        return;
    end

    if (!(beat[63:48] == MARKER && beat[47:13] == '0 && int'(beat[11:0]) < ORBIT)) begin
        if (rx_chain[link] > 0)
            count_error(link, FRAMING, moment, 1'b1);
        rx_chain[link] = 0;
        defer(moment, DQ_DROP, link, 0, 0, 0, '0);
        return;
    end

    xing = int'(beat[11:0]);
    filled = beat[12];
    continues = rx_chain[link] >= 1 && xing == next_id(rx_previous[link]);
    if (continues) begin
        if (rx_chain[link] < 3)
            rx_chain[link]++;
    end else begin
        if (rx_chain[link] > 0)
            count_error(link, SEQUENCE, moment, 1'b1);
        rx_chain[link] = 1;
    end
    defer(moment, continues ? DQ_COMMIT : DQ_DROP, link, 0, 0, 0, '0);
    rx_previous[link] = xing;
    adj = adjusted(xing, cfg_offset[link]);
    if (continues) begin
        int alternative;
        alternative = offset_in_flux(link) ? adjusted(xing, op_data & 12'hFFF) : -1;
        // With exact clears a header checked before the clear reads empty under either label,
        // and one checked after it carries the new label, so the new one is taken.
        if (exact_clears && alternative == adj)
            alternative = -1;
        if (exact_clears && alternative >= 0)
            defer(moment, DQ_CHECK, link, alternative, filled, adj, '0);
        else
            defer(moment, DQ_CHECK, link, adj, filled, alternative, '0);
    end
    rx_bitmap_left[link] = filled ? 2 : 0;
    if (rx_chain[link] == 3)
        report(link, adj, moment);
endfunction

// clear windows
function automatic bit clear_possible(int moment);
    for (int k = 0; k < clear_start.size(); k++)
        if (moment >= clear_start[k] && (clear_end[k] < 0 || moment <= clear_end[k]))
            return 1'b1;
    return 1'b0;
endfunction

// every clear window of the run, for pending crossings that a clear may have dropped
int clear_history_start [$];
int clear_history_end [$];

function automatic bit clear_between(int first, int last);
    for (int k = 0; k < clear_start.size(); k++)
        if (clear_start[k] <= last && (clear_end[k] < 0 || clear_end[k] >= first))
            return 1'b1;
    for (int k = clear_history_start.size() - 1; k >= 0 && k >= clear_history_start.size() - 8; k--)
        if (clear_history_start[k] <= last && clear_history_end[k] >= first)
            return 1'b1;
    return 1'b0;
endfunction

function automatic void open_clear(int start_edge, int end_edge);
    if (trace)
        $display("trace %0d: clear window from %0d to %0d", cyc, start_edge, end_edge);
    clear_start.push_back(start_edge);
    clear_end.push_back(end_edge);
    clear_first_done.push_back(1'b0);
endfunction

// flags committed before the window are surely cleared once it has passed, and those inside it
// may be; the second part waits until the deferred commits of the window have been judged
int clear_first_done [$];

function automatic void resolve_clear(int start_edge, int end_edge, bit second_part);
    for (int link = 0; link < LINKS; link++)
        for (int entry = 0; entry < 256; entry++) begin
            if (flag_time[link][entry] < start_edge - RX_SLACK) begin
                flag_can0[link][entry] = 1'b1;
                flag_can1[link][entry] = 1'b0;
            end else if (second_part && flag_time[link][entry] <= end_edge) begin
                flag_can0[link][entry] = 1'b1;
            end
        end
endfunction

function automatic void close_due_clears(int moment);
    for (int k = clear_start.size() - 1; k >= 0; k--) begin
        if (clear_end[k] >= 0 && moment > clear_end[k] && !clear_first_done[k]) begin
            resolve_clear(clear_start[k], clear_end[k], 1'b1);
            clear_first_done[k] = 1'b1;
        end
        if (clear_end[k] >= 0 && moment > clear_end[k] + DEFER + 1) begin
            resolve_clear(clear_start[k], clear_end[k], 1'b1);
            clear_history_start.push_back(clear_start[k]);
            clear_history_end.push_back(clear_end[k]);
            clear_start.delete(k);
            clear_end.delete(k);
            clear_first_done.delete(k);
        end
    end
endfunction

// MBIST hold as seen by a read at this edge: 0 none, 1 either, 2 in force
function automatic int hold_at(int moment);
    if (mbist_state == 1)
        return 1;
    // the run ends no sooner than its 61,440 operations after the start
    if (mbist_state == 2)
        return moment > mbist_start_close + 6 && moment < mbist_start_open + 12 * 5120 ? 2 : 1;
    if (mbist_state == 3 && moment <= mbist_done_close + 10)
        return 1;
    return 0;
endfunction

// a read request at a slot start; a read delay still being written may apply to it or not
function automatic void request_read(int moment);
    read_due_edge.push_back(moment + 2);
    read_due_slot.push_back(seq_t);
    read_due_delay.push_back(cfg_read_delay);
    if (op_open && op_write && op_address == REG_READ_DELAY && (op_data & 12'hFFF) != cfg_read_delay)
        read_due_new_delay.push_back(op_data & 12'hFFF);
    else
        read_due_new_delay.push_back(-1);
    read_due_optional.push_back(moment < optional_until
                                || (op_open && op_write && op_address == REG_COMMAND && op_data[0]));
endfunction

function automatic void perform_read(int moment, int slot_t, int delay, int new_delay, bit optional);
    int  index;
    int  delays [2];
    int  count;
    int  hold;
    bit  either;
    index = record_tail % RECORDS;
    if (record_tail - record_head >= RECORDS) begin
        fail("bench record ring overflow");
        return;
    end
    delays[0] = delay;
    count = 1;
    if (new_delay >= 0) begin
        delays[1] = new_delay;
        count = 2;
    end
    hold = hold_at(moment);
    either = clear_possible(moment) || count == 2;
    record_edge[index] = moment;
    record_optional[index] = optional;
    record_ids[index] = count;
    record_hold[index] = hold == 2;
    record_hold_either[index] = hold == 1;
    for (int k = 0; k < count; k++) begin
        int xing;
        int entry;
        xing = wrap(slot_t - delays[k]);
        entry = xing & 8'hFF;
        record_id[index][k] = xing;
        for (int link = 0; link < LINKS; link++) begin
            logic [1:0] state;
            bit can0;
            bit can1;
            can0 = flag_can0[link][entry] || either;
            can1 = flag_can1[link][entry];
            state = can1 ? (can0 ? 2'd2 : 2'd1) : 2'd0;
            record_state[index][k][link] = state;
            if (trace && xing == trace_xing)
                $display("trace %0d: read of crossing %0d, link %0d flag %0d%0d committed at %0d, data %032h",
                         moment, xing, link, can0, can1, flag_time[link][entry], bank_data[link][entry]);
            record_data[index][k][link] = bank_data[link][entry];
            record_check[index][k][link] = flag_check[link][entry];
            record_source[index][k][link] = bank_source[link][entry][0] == bank_source[link][entry][1]
                                             ? bank_source[link][entry][0] : -1;
            if (count == 1) begin
                flag_can0[link][entry] = 1'b1;
                flag_can1[link][entry] = 1'b0;
                flag_time[link][entry] = moment;
            end
        end
    end
    record_tail++;
endfunction

// sequencer and reads at one edge, before the beats of this edge
function automatic void sequencer_edge(int moment);
    bit slot_start;
    int reference;
    slot_start = 1'b0;
    if (seq_locked && moment == seq_next_slot) begin
        seq_t = next_id(seq_t);
        seq_next_slot = moment + 3;
        slot_start = 1'b1;
    end

    while (report_edge.size() > 0 && report_edge[0] <= moment) begin
        int link;
        int id;
        bit candidate;
        bit control_flux;
        link = report_link.pop_front();
        id = report_id.pop_front();
        void'(report_edge.pop_front());
        control_flux = op_open && op_write && op_address == REG_CONTROL;
        reference = 2 * cfg_control;
        candidate = link == reference || (control_flux && link == 2 * (op_data & 3));
        if (!candidate)
            continue;
        if (seq_locked) begin
            if (id != seq_t) begin
                bit sure;
                sure = link == reference && !control_flux && !(op_open && op_write && op_address == REG_COMMAND);
                if (sure)
                    ref_sure++;
                ref_any++;
                if (trace)
                    $display("trace %0d: reference report %0d from link %0d against T %0d", moment, id, link, seq_t);
                status_event(REFERENCE, moment, sure);
            end
        end else if (link == reference && !control_flux && moment >= seq_load_from
                     && (!resync_draining || last_matched_read < 0 || moment >= last_matched_read - 2 + DRAIN - 1)) begin
            // after a resynchronisation the drain runs 27 cycles from the last read request, whose
            // word has been seen by now. The first read after every load carries rd_clear, one
            // slot later when the load itself comes one report later.
            open_clear(moment, moment + 3 + RX_SLACK);
            resync_draining = 1'b0;
            if (trace)
                $display("trace %0d: T loaded with %0d from link %0d", moment, id, link);
            seq_t = id;
            seq_load_value = id;
            seq_locked = 1'b1;
            seq_ever_locked = 1'b1;
            seq_next_slot = moment + 3;
            slot_start = 1'b1;
            // the header that completes a chain of three may or may not be reported
            if (optional_until < moment + 3)
                optional_until = moment + 3;
        end
    end

    if (slot_start)
        request_read(moment);

    // reads join the deferred queue, so that they meet every write and commit of the edges
    // before them and none after
    while (read_due_edge.size() > 0 && read_due_edge[0] <= moment) begin
        void'(read_due_edge.pop_front());
        defer(moment, DQ_READ, -1, read_due_slot.pop_front(), read_due_delay.pop_front(),
              read_due_new_delay.pop_front(), 64'(read_due_optional.pop_front()));
    end
endfunction

// register accesses: the model opens a window at the request and closes it at the acknowledge
function automatic void op_begin(bit write, int address, int data);
    op_open = 1'b1;
    op_write = write;
    op_address = address;
    op_data = data;
    op_start = cyc - 1;
    op_reset_seen = 1'b0;
    op_snapshot();
    if (!write)
        return;
    case (address)
        REG_READ_DELAY: begin
            open_write_clear(op_start, address);
            change_delay_start = op_start;
            change_delay_end = 1 << 30;
            change_delay_new = data & 12'hFFF;
        end
        REG_MBIST_CONTROL: begin
            if (data[0] && mbist_state != 1 && mbist_state != 2) begin
                mbist_state = 1;
                mbist_start_open = op_start;
                mbist_last_busy_poll = -1;
            end
        end
        default: begin
            if (address >= REG_OFFSET && address < REG_OFFSET + 4 * LINKS)
                open_write_clear(op_start, address);
        end
    endcase
endfunction

function automatic void open_write_clear(int start_edge, int address);
    if (!exact_clears) begin
        open_clear(start_edge, -1);
        return;
    end
    exact_from.push_back(start_edge);
    exact_to.push_back(-1);
    exact_read.push_back(-1);
    exact_address.push_back(address);
    exact_sample.push_back(-1);
endfunction


function automatic void op_snapshot();
    int link;
    int kind;
    snap_ref_low = ref_sure;
    snap_t = seq_t;
    snap_locked = seq_locked;
    snap_ever_locked = seq_ever_locked;
    if (op_address >= REG_ERRORS && op_address < REG_ERRORS + 16 * LINKS) begin
        link = (op_address - REG_ERRORS) / 16;
        kind = (op_address % 16) / 4;
        snap_count_low = count_sure[link][kind];
    end
    if (op_address >= REG_LAST_ID && op_address < REG_LAST_ID + 4 * LINKS) begin
        link = (op_address - REG_LAST_ID) / 4;
        snap_last_valid = last_valid[link];
        snap_last_id = last_id[link];
    end
endfunction

function automatic bit in_cyclic(int value, int low, int high);
    return wrap(value - low) <= wrap(high - low);
endfunction

function automatic bit last_id_allowed(int link, int value);
    if (value[31] == 1'b0)
        return value == 0 && (!snap_last_valid || !last_valid[link]);
    if (value[30:12] != 0)
        return 1'b0;
    if (snap_last_valid && (value & 12'hFFF) == snap_last_id)
        return 1'b1;
    for (int k = 0; k < 16 && k < report_history_count[link]; k++)
        if (report_history_edge[link][k] >= op_start - RX_SLACK && report_history_id[link][k] == (value & 12'hFFF))
            return 1'b1;
    return 1'b0;
endfunction

// the expected read value, checked when the acknowledge arrives
function automatic void check_read(int address, logic [31:0] value);
    int link;
    int kind;
    bit good;
    string what;
    good = 1'b1;
    what = "";
    if (address >= REG_ERRORS && address < REG_ERRORS + 16 * LINKS) begin
        link = (address - REG_ERRORS) / 16;
        kind = (address % 16) / 4;
        good = value <= 32'hFFFF && int'(value) >= snap_count_low && int'(value) <= count_any[link][kind];
        what = $sformatf("ERRORS[%0d][%0d] between %0d and %0d", link, kind, snap_count_low, count_any[link][kind]);
    end else if (address >= REG_OFFSET && address < REG_OFFSET + 4 * LINKS) begin
        link = (address - REG_OFFSET) / 4;
        good = value == 32'(cfg_offset[link]);
        what = $sformatf("OFFSET[%0d] %0d", link, cfg_offset[link]);
    end else if (address >= REG_LAST_ID && address < REG_LAST_ID + 4 * LINKS) begin
        link = (address - REG_LAST_ID) / 4;
        good = last_id_allowed(link, value);
        what = $sformatf("LAST_ID[%0d] near %0d", link, last_id[link]);
    end else begin
        case (address)
            REG_ID: begin
                good = value == ID_VALUE;
                what = "ID";
            end
            REG_CONTROL: begin
                good = value == 32'(cfg_control);
                what = $sformatf("CONTROL %0d", cfg_control);
            end
            REG_READ_DELAY: begin
                good = value == 32'(cfg_read_delay);
                what = $sformatf("READ_DELAY %0d", cfg_read_delay);
            end
            REG_WINDOW: begin
                good = value == 32'(cfg_window);
                what = $sformatf("WINDOW %0d", cfg_window);
            end
            REG_THRESHOLD: begin
                good = value == 32'(cfg_threshold);
                what = $sformatf("THRESHOLD %0d", cfg_threshold);
            end
            REG_SEQUENCER: begin
                good = value[31:17] == 0 && value[15:12] == 0;
                if (snap_locked && seq_locked)
                    good &= value[16] && in_cyclic(int'(value[11:0]), snap_t, seq_t);
                else if (!snap_locked && seq_locked)
                    good &= value[16] ? in_cyclic(int'(value[11:0]), seq_load_value, seq_t)
                                      : (snap_ever_locked || value[11:0] == 0);
                else if (!snap_locked && !seq_locked)
                    good &= !value[16] && (seq_ever_locked || value[11:0] == 0);
                what = $sformatf("SEQUENCER T from %0d to %0d, locked %0d", snap_t, seq_t, seq_locked);
            end
            REG_REF_ERRORS: begin
                good = int'(value) >= snap_ref_low && int'(value) <= ref_any;
                what = $sformatf("REF_ERRORS between %0d and %0d", snap_ref_low, ref_any);
            end
            REG_MBIST_CONTROL: begin
                good = mbist_status_allowed(value);
                what = $sformatf("MBIST_CONTROL in state %0d", mbist_state);
            end
            REG_MBIST_FAIL: begin
                what = $sformatf("MBIST_FAIL %04h", mbist_expected_fail);
                if (mbist_state == 2 && cyc < mbist_start_open + MBIST_FIRST_COMPARE) begin
                    good = value == 0;
                    what = "MBIST_FAIL 0 before the first compare of a run";
                end else if (mbist_state == 3)
                    good = value == 32'(mbist_expected_fail);
                else if (mbist_state == 0 && !mbist_fail_seen)
                    good = value == 0;
                else
                    good = (value & ~32'(mbist_expected_fail)) == 0;
            end
            default: begin
                good = value == 0;
                what = "0 from an unmapped or write-only address";
            end
        endcase
    end
    // a core reset during the access: the value of the execution before it is allowed too
    if (!good && op_reset_seen) begin
        if (is_configuration(address) && value == 32'(op_before_reset))
            good = 1'b1;
        if (address == REG_SEQUENCER || address == REG_MBIST_CONTROL || address == REG_MBIST_FAIL
            || (address >= REG_LAST_ID && address < REG_LAST_ID + 4 * LINKS))
            good = 1'b1;
    end
    if (!good)
        fail($sformatf("register 0x%04h read 0x%08h, expected %s", address, value, what));
endfunction

function automatic bit mbist_status_allowed(logic [31:0] value);
    logic [31:0] done_value;
    done_value = mbist_expected_fail == 0 ? 32'h6 : 32'h2;
    if (value[31:3] != 0)
        return 1'b0;
    case (mbist_state)
        0: return mbist_fail_seen ? (value == 32'h6 || value == 32'h2 || value == 0) : value == 0;
        1: return value == 32'h1 || value == 0 || value == 32'h6 || value == 32'h2;
        2: begin
            if (value == 32'h1) begin
                mbist_last_busy_poll = op_start;
                return 1'b1;
            end
            if (value == done_value && cyc - mbist_start_open >= 12 * 5120) begin
                mbist_state = 3;
                mbist_done_open = mbist_last_busy_poll >= 0 ? mbist_last_busy_poll : op_start;
                mbist_done_close = cyc;
                mbist_fail_seen = 1'b1;
                open_clear(mbist_done_open - 10, mbist_done_close + 10);
                return 1'b1;
            end
            return 1'b0;
        end
        default: return value == done_value;
    endcase
endfunction

function automatic void op_end(logic [31:0] value);
    int end_edge;
    end_edge = cyc;
    if (trace)
        $display("trace %0d: %s 0x%04h data %08h, window from %0d", cyc, op_write ? "write" : "read", op_address,
                 op_write ? op_data : value, op_start);
    if (!op_write) begin
        check_read(op_address, value);
        op_open = 1'b0;
        return;
    end
    if (value != 0)
        fail($sformatf("write to 0x%04h returned data 0x%08h", op_address, value));
    op_open = 1'b0;
    if (op_address >= REG_ERRORS && op_address < REG_ERRORS + 16 * LINKS) begin
        int link;
        int kind;
        link = (op_address - REG_ERRORS) / 16;
        kind = (op_address % 16) / 4;
        count_any[link][kind] = count_any[link][kind] - snap_count_low;
        count_sure[link][kind] = 0;
        return;
    end
    if (op_address >= REG_OFFSET && op_address < REG_OFFSET + 4 * LINKS) begin
        cfg_offset[(op_address - REG_OFFSET) / 4] = op_data & 12'hFFF;
        close_open_clear(end_edge);
        return;
    end
    case (op_address)
        REG_CONTROL: cfg_control = op_data & 3;
        REG_COMMAND: begin
            if (op_data[0]) begin
                if (seq_locked) begin
                    seq_unlock_t = seq_t;
                    seq_unlock_edge = op_start;
                end
                seq_locked = 1'b0;
                seq_load_from = end_edge + 1;
                resync_draining = 1'b1;
            end
        end
        REG_READ_DELAY: begin
            cfg_read_delay = op_data & 12'hFFF;
            close_open_clear(end_edge);
            change_delay_end = end_edge + 3 + RX_SLACK;
        end
        REG_WINDOW: begin
            change_window_start = op_start;
            change_window_end = end_edge;
            change_window_old = cfg_window;
            change_window_new = op_data & 3;
            cfg_window = op_data & 3;
        end
        REG_THRESHOLD: begin
            change_threshold_start = op_start;
            change_threshold_end = end_edge;
            change_threshold_old = cfg_threshold;
            change_threshold_new = op_data & 7'h7F;
            cfg_threshold = op_data & 7'h7F;
        end
        REG_REF_ERRORS: begin
            ref_any = ref_any - snap_ref_low;
            ref_sure = 0;
        end
        REG_MBIST_CONTROL: begin
            if (mbist_state == 1) begin
                mbist_state = 2;
                mbist_start_close = end_edge;
            end
        end
        default: ;
    endcase
endfunction

// a clear window opened by this access ends with the first read after its acknowledge
function automatic void close_open_clear(int end_edge);
    for (int k = 0; k < clear_start.size(); k++)
        if (clear_end[k] < 0)
            clear_end[k] = end_edge + 3 + RX_SLACK;
    for (int k = 0; k < exact_to.size(); k++)
        if (exact_to[k] < 0) begin
            exact_to[k] = end_edge + 3 + RX_SLACK;
            exact_sample[k] = request_sample_edge;
        end
endfunction

// The crossing states of one read, after the exact clears before it. The first read in a
// write's window whose word comes back empty, though a link was surely filled, carried the clear.
// A crossing checked before that read was committed before the clear or pending at it, so it
// reads empty; one checked after it reads as committed. RX_SLACK allows for the cycles from a
// header's arrival to its check.
function automatic void exact_states(int index, int choice, logic [47:0] word, inout logic [1:0] states [LINKS]);
    int read_edge;
    read_edge = record_edge[index];
    for (int k = 0; k < exact_from.size(); k++) begin
        if (read_edge < exact_from[k])
            continue;
        if (exact_read[k] == -1) begin
            bit due;
            if (exact_to[k] >= 0 && read_edge > exact_to[k]) begin
                fail($sformatf("no read from edge %0d to %0d carried the clear of the write to 0x%04h", exact_from[k],
                               exact_to[k], exact_address[k]));
                exact_read[k] = -2;
                continue;
            end
            due = 1'b0;
            for (int link = 0; link < LINKS; link++)
                if (states[link] == 2'd1 && record_check[index][choice][link] < read_edge - RX_SLACK)
                    due = 1'b1;
            if (!due || word[6])
                continue;
            exact_read[k] = read_edge;
            $display("clear of the write to 0x%04h with the read of crossing %0d at edge %0d, %0d edges after the request was sampled",
                     exact_address[k], word[47:36], read_edge, read_edge - exact_sample[k]);
        end
        if (exact_read[k] < 0 || read_edge < exact_read[k])
            continue;
        for (int link = 0; link < LINKS; link++) begin
            if (read_edge == exact_read[k] || record_check[index][choice][link] < exact_read[k] - RX_SLACK)
                states[link] = 2'd0;
            else if (record_check[index][choice][link] < exact_read[k] && states[link] == 2'd1)
                states[link] = 2'd2;
        end
    end
    while (exact_from.size() > 8 && exact_read[0] != -1) begin
        exact_from.delete(0);
        exact_to.delete(0);
        exact_read.delete(0);
        exact_address.delete(0);
        exact_sample.delete(0);
    end
endfunction

// every write's clear found, at the end of a run
function automatic void check_exact_clears();
    for (int k = 0; k < exact_read.size(); k++)
        if (exact_read[k] == -1)
            fail($sformatf("the clear of the write to 0x%04h from edge %0d was never seen", exact_address[k], exact_from[k]));
endfunction
