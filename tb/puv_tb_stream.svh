// Link streams, one crossing per slot on every link, with faults placed by the runs

localparam int RING = 512;

localparam int MODE_IDLE = 0;
localparam int MODE_FULL = 1;
localparam int MODE_PARTIAL = 2;
localparam int MODE_SPARSE = 3;
localparam int MODE_SWEEP = 4;
localparam int MODE_PROBE = 5;

localparam int ACT_NONE = 0;
localparam int ACT_DROP_BEAT = 1;
localparam int ACT_CORRUPT_MARKER = 2;
localparam int ACT_CORRUPT_ID = 3;
localparam int ACT_SKIP = 4;
localparam int ACT_FORGE = 5;
localparam int ACT_EXTRA_BEAT = 6;
localparam int ACT_FORGE_EMPTY = 7;
localparam int ACT_SHIFT = 8;
localparam int ACT_SKEW = 9;
localparam int ACT_CORRUPT_RESERVED = 10;

bit          ring_valid [LINKS][RING];
logic [63:0] ring_data [LINKS][RING];
int          ring_source [LINKS][RING];

// beats on the pins in the cycle before, taken at this edge
bit          taken_valid [LINKS];
logic [63:0] taken_data [LINKS];
int          taken_source [LINKS];

bit          stream_on;
bit          stream_vary;
bit          stream_silent;
int          stream_mode;
int          stream_next_slot;
int          stream_xing;
int          stream_index;
int          link_skew [LINKS];
int          link_sent_offset [LINKS];
int          link_shift [LINKS];
bit          link_empty [LINKS];
int          action_xing [LINKS][$];
int          action_kind [LINKS][$];
int          action_arg [LINKS][$];
int          crossings_sent;
int          sweep_index;
int          sweep_bin;
int          sweep_set;
int          probe_index;

// what each link last sent under each of its IDs, for crossings sent again
logic [127:0] sent_hits [LINKS][256];
int           sent_source [LINKS][256];
bit           sent_filled [LINKS][256];

// cycles in which a link sends only beats placed by resend()
int          quiet_from [LINKS];
int          quiet_to [LINKS];

// core reset control
int          core_held_from;
int          core_active_from;
int          release_at;

int unsigned random_state;

function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
endfunction

function automatic void stream_init();
    for (int link = 0; link < LINKS; link++) begin
        for (int k = 0; k < RING; k++)
            ring_valid[link][k] = 1'b0;
        taken_valid[link] = 1'b0;
        taken_data[link] = '0;
        taken_source[link] = -1;
        link_shift[link] = 0;
        link_empty[link] = 1'b0;
        link_sent_offset[link] = 0;
        quiet_from[link] = -1;
        quiet_to[link] = -1;
        for (int id = 0; id < 256; id++)
            sent_filled[link][id] = 1'b0;
        link_valid[link] = 1'b0;
        link_data[link] = '0;
    end
    // fibre lengths differ: skews in core cycles, several not a whole slot
    link_skew = '{0, 4, 1, 8, 2, 13, 6, 29};
    stream_on = 1'b0;
    stream_vary = 1'b0;
    stream_silent = 1'b0;
    stream_mode = MODE_FULL;
    crossings_sent = 0;
    sweep_index = 0;
    probe_index = 0;
    release_at = -1;
    core_held_from = 1 << 30;
    random_state = 32'h2545F491;
endfunction

function automatic void start_stream(int first_xing, int mode, int first_slot);
    stream_on = 1'b1;
    stream_mode = mode;
    stream_xing = first_xing;
    stream_index = 0;
    stream_next_slot = first_slot;
endfunction

function automatic void add_action(int link, int xing, int kind, int arg);
    action_xing[link].push_back(xing);
    action_kind[link].push_back(kind);
    action_arg[link].push_back(arg);
endfunction

function automatic logic [63:0] header_beat(int xing, bit filled);
    return {MARKER, 35'd0, filled, 12'(xing)};
endfunction

// event of the crossing with this index, -1 for an empty crossing
function automatic int crossing_event(int index);
    logic [11:0] scheduled;
    case (stream_mode)
        MODE_FULL: scheduled = schedule_full[index % SCHEDULE_LENGTH];
        MODE_PARTIAL: scheduled = schedule_partial[index % SCHEDULE_LENGTH];
        MODE_SPARSE: scheduled = schedule_full[index % SCHEDULE_LENGTH];
        default: scheduled = schedule_idle[index % SCHEDULE_LENGTH];
    endcase
    return scheduled == 12'hFFF ? -1 : int'(scheduled);
endfunction

function automatic void place(int link, int at, logic [63:0] beat, int source);
    int slot;
    slot = at % RING;
    if (ring_valid[link][slot]) begin
        fail($sformatf("bench stream overlap on link %0d at cycle %0d", link, at));
        return;
    end
    ring_valid[link][slot] = 1'b1;
    ring_data[link][slot] = beat;
    ring_source[link][slot] = source;
endfunction

// beats of one source crossing on every link
function automatic void generate_slot(int now);
    int  event_index;
    int  mask;
    int  rotation;
    event_index = crossing_event(stream_index);
    if (stream_mode == MODE_SWEEP || stream_mode == MODE_PROBE)
        event_index = -1;

    // varied runs turn every event by its own number of bins, so that they see far more
    // different crossings than the event file holds
    rotation = stream_vary ? int'(random_next() % 128) : 0;
    mask = 8'hFF;
    if (stream_mode == MODE_SPARSE && event_index >= 0) begin
        // each link filled with probability one half, at least one link of the crossing filled
        mask = int'(random_next() & 8'hFF);
        if (mask == 0)
            mask = 8'h10;
    end
    crossings_sent++;

    // a sweep fills one quadrant with pairs of one z bin, bin by bin and quadrant by quadrant
    if (stream_mode == MODE_SWEEP) begin
        mask = 3 << (2 * ((sweep_index / BINS) % 4));
        sweep_bin = sweep_index % BINS;
        sweep_set = (sweep_index / (4 * BINS)) % SWEEPS;
        sweep_index++;
    end
    if (stream_mode == MODE_PROBE)
        probe_index++;

    for (int link = 0; link < LINKS; link++) begin
        logic [63:0] beats [3];
        int          sources [3];
        int          count;
        bit          filled;
        int          id;
        int          kind;
        int          arg;
        int          at;

        filled = (event_index >= 0 || stream_mode == MODE_SWEEP || stream_mode == MODE_PROBE) && mask[link]
                 && !link_empty[link];
        kind = ACT_NONE;
        arg = 0;
        for (int k = 0; k < action_xing[link].size();) begin
            if (action_xing[link][k] != stream_xing) begin
                k++;
                continue;
            end
            case (action_kind[link][k])
                ACT_SKEW: link_skew[link] = action_arg[link][k];
                ACT_SHIFT: link_shift[link] = action_arg[link][k];
                default: begin
                    kind = action_kind[link][k];
                    arg = action_arg[link][k];
                end
            endcase
            action_xing[link].delete(k);
            action_kind[link].delete(k);
            action_arg[link].delete(k);
        end
        if (kind == ACT_EXTRA_BEAT)
            filled = 1'b0;
        id = wrap(stream_xing - link_sent_offset[link] + link_shift[link]);
        beats[0] = header_beat(id, filled);
        sources[0] = -1;
        count = 1;
        if (filled && stream_mode == MODE_SWEEP) begin
            {beats[2], beats[1]} = link[0] ? sweep_b[sweep_set][sweep_bin] : sweep_a[sweep_set][sweep_bin];
            sources[1] = -1;
            sources[2] = -1;
            count = 3;
        end else if (filled && stream_mode == MODE_PROBE) begin
            logic [255:0] probe;
            probe = probe_hits[(probe_index - 1) % probe_count];
            {beats[2], beats[1]} = link[0] ? probe[127:0] : probe[255:128];
            sources[1] = -1;
            sources[2] = -1;
            count = 3;
        end else if (filled) begin
            beats[1] = event_beats[event_index * 16 + link * 2];
            beats[2] = event_beats[event_index * 16 + link * 2 + 1];
            sources[1] = event_index;
            sources[2] = event_index;
            if (rotation != 0) begin
                logic [127:0] hits;
                hits = {beats[2], beats[1]};
                hits = (hits << rotation) | (hits >> (128 - rotation));
                {beats[2], beats[1]} = hits;
                sources[1] = -1;
                sources[2] = -1;
            end
            count = 3;
        end

        sent_filled[link][id & 8'hFF] = count == 3;
        sent_hits[link][id & 8'hFF] = {beats[2], beats[1]};
        sent_source[link][id & 8'hFF] = sources[1];

        case (kind)
            ACT_CORRUPT_MARKER: beats[0][63:48] = beats[0][63:48] ^ 16'(arg);
            ACT_CORRUPT_ID: beats[0][11:0] = beats[0][11:0] ^ 12'(arg);
            ACT_CORRUPT_RESERVED: beats[0][47:13] = beats[0][47:13] ^ 35'(arg);
            ACT_FORGE: begin
                // a bitmap beat that looks like a header of another crossing
                beats[1] = header_beat(arg, 1'b1);
                sources[1] = -1;
            end
            ACT_FORGE_EMPTY: begin
                beats[2] = header_beat(arg, 1'b0);
                sources[2] = -1;
            end
            default: ;
        endcase

        at = now + link_skew[link];
        if (kind == ACT_SKIP || stream_silent || (at <= quiet_to[link] && at + count > quiet_from[link]))
            continue;
        for (int k = 0; k < count; k++) begin
            if (kind == ACT_DROP_BEAT && k == arg)
                continue;
            place(link, at, beats[k], sources[k]);
            at++;
        end
        if (kind == ACT_EXTRA_BEAT)
            place(link, at, 64'(arg), -1);
    end
    stream_xing = next_id(stream_xing);
    stream_index++;
endfunction

// The link sends its crossings id - 1 (empty), id (filled, with the bitmaps it first sent under
// that ID) and id + 1 (empty) again, in sequence. The header of id is on the pins in cycle at,
// with gap0 idle cycles before its first bitmap beat and gap1 before the second. Its own
// crossings that would overlap these beats are not sent. Returns 0 when the crossing was not
// sent filled.
function automatic bit resend(int link, int id, int at, int gap0, int gap1);
    int entry;
    int last;
    entry = id & 8'hFF;
    if (!sent_filled[link][entry])
        return 1'b0;
    last = at + 3 + gap0 + gap1;
    quiet_from[link] = at - 1;
    quiet_to[link] = last;
    place(link, at - 1, header_beat(wrap(id - 1), 1'b0), -1);
    place(link, at, header_beat(id, 1'b1), -1);
    place(link, at + 1 + gap0, sent_hits[link][entry][63:0], sent_source[link][entry]);
    place(link, at + 2 + gap0 + gap1, sent_hits[link][entry][127:64], sent_source[link][entry]);
    place(link, last, header_beat(next_id(id), 1'b0), -1);
    return 1'b1;
endfunction

// drive the beats of this cycle; idle cycles carry a header-like pattern that must be ignored
function automatic void generate_and_drive();
    if (stream_on && cyc == stream_next_slot) begin
        generate_slot(cyc);
        stream_next_slot += 3;
    end
    for (int link = 0; link < LINKS; link++) begin
        int slot;
        slot = cyc % RING;
        taken_valid[link] = ring_valid[link][slot];
        taken_data[link] = ring_data[link][slot];
        taken_source[link] = ring_source[link][slot];
        if (ring_valid[link][slot]) begin
            link_valid[link] = 1'b1;
            link_data[link] = ring_data[link][slot];
            ring_valid[link][slot] = 1'b0;
        end else begin
            link_valid[link] = 1'b0;
            link_data[link] = header_beat(wrap(stream_xing + 7 * link), cyc[0]);
        end
    end
endfunction

// core reset: asserted at any time, released at an edge
function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_model();
endfunction

function automatic void core_reset_model();
    core_held_from = cyc + 1;
    core_active_from = 1 << 30;
    model_reset_core(cyc);
    drop_records(cyc);
    reset_seen_by_op();
endfunction

function automatic void release_core_reset_at(int moment);
    release_at = moment;
endfunction

function automatic void reset_actions();
    if (cyc == release_at) begin
        core_rst_n = 1'b1;
        // the core leaves reset at the second edge after the pin rises
        core_active_from = cyc + 3;
        release_at = -1;
    end
endfunction
