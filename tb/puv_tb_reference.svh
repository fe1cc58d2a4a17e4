// Reference of the coincidence matrix and peak search, checked against the model's peaks

localparam int BINS = 128;
localparam int EVENTS = 512;
localparam int MAX_PAIRS = 2560;

int pair_count;
int pair_a [MAX_PAIRS];
int pair_b [MAX_PAIRS];
int pair_z [MAX_PAIRS];

logic [63:0] event_beats [EVENTS * 16];
logic [27:0] event_peaks [EVENTS * 4];
logic [11:0] schedule_full [SCHEDULE_LENGTH];
logic [11:0] schedule_partial [SCHEDULE_LENGTH];
logic [11:0] schedule_idle [SCHEDULE_LENGTH];

// the hits of every pair of one z bin, A and B, and of its first 3, 7 and 11 pairs, so that
// the bin's count takes values with every bit set
localparam int SWEEPS = 4;
logic [127:0] sweep_a [SWEEPS][BINS];
logic [127:0] sweep_b [SWEEPS][BINS];

// mask probes from model/mask_probes.py, the same hits in every quadrant: A hits in the upper
// half of each entry, B hits in the lower, and the first all-zero entry ends the list
localparam int MAX_PROBES = 1024;
logic [255:0] probe_hits [MAX_PROBES];
int           probe_count;

logic [27:0] peak_cache [EVENTS][4];
bit          peak_cached [EVENTS][4];

// pair table
task automatic load_pair_table(string path);
    int    file;
    int    offset_low;
    int    row;
    int    values [20];
    int    found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
        fail($sformatf("cannot read %s", path));
        return;
    end
    offset_low = -10;
    row = 0;
    pair_count = 0;
    while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line[0] == "#")
            continue;
        found = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                        values[0], values[1], values[2], values[3], values[4], values[5], values[6],
                        values[7], values[8], values[9], values[10], values[11], values[12], values[13],
                        values[14], values[15], values[16], values[17], values[18], values[19]);
        if (found != 20) begin
            fail($sformatf("unreadable pair table line %0d", row));
            break;
        end
        for (int column = 0; column < 20; column++) begin
            if (values[column] >= 0) begin
                pair_a[pair_count] = row;
                pair_b[pair_count] = row + offset_low + column;
                pair_z[pair_count] = values[column];
                pair_count++;
            end
        end
        row++;
    end
    $fclose(file);
    if (row != BINS)
        fail($sformatf("pair table has %0d rows", row));
    for (int z = 0; z < BINS; z++) begin
        int seen;
        seen = 0;
        for (int v = 0; v < SWEEPS; v++) begin
            sweep_a[v][z] = '0;
            sweep_b[v][z] = '0;
        end
        for (int p = 0; p < pair_count; p++)
            if (pair_z[p] == z) begin
                for (int v = 0; v < SWEEPS; v++)
                    if (v == 0 || seen < 4 * v - 1) begin
                        sweep_a[v][z][pair_a[p]] = 1'b1;
                        sweep_b[v][z][pair_b[p]] = 1'b1;
                    end
                seen++;
            end
    end
endtask

// histograms
int first_total [BINS];
int second_total [BINS];
int quadrant_count [BINS];

function automatic void add_histogram(logic [127:0] a_hits, logic [127:0] b_hits, bit second);
    if (a_hits == '0 || b_hits == '0)
        return;
    for (int z = 0; z < BINS; z++)
        quadrant_count[z] = 0;
    for (int p = 0; p < pair_count; p++)
        if (a_hits[pair_a[p]] && b_hits[pair_b[p]] && quadrant_count[pair_z[p]] < 31)
            quadrant_count[pair_z[p]]++;
    for (int z = 0; z < BINS; z++) begin
        if (second)
            second_total[z] += quadrant_count[z];
        else
            first_total[z] += quadrant_count[z];
    end
endfunction

function automatic logic [13:0] highest(bit second);
    int best_bin;
    int best;
    best_bin = 0;
    best = -1;
    for (int z = 0; z < BINS; z++) begin
        int value;
        value = second ? second_total[z] : first_total[z];
        if (value > best) begin
            best = value;
            best_bin = z;
        end
    end
    return {7'(best_bin), 7'(best)};
endfunction

// first bin, first height, second bin, second height of one crossing
function automatic logic [27:0] crossing_peaks(logic [127:0] hits [8], int half_width);
    logic [13:0]  first;
    logic [13:0]  second;
    int           low;
    int           high;
    logic [127:0] a_rest;
    logic [127:0] b_rest;
    for (int z = 0; z < BINS; z++) begin
        first_total[z] = 0;
        second_total[z] = 0;
    end
    for (int q = 0; q < 4; q++)
        add_histogram(hits[2 * q], hits[2 * q + 1], 0);
    first = highest(0);
    low = int'(first[13:7]) - half_width;
    high = int'(first[13:7]) + half_width;
    if (low < 0)
        low = 0;
    if (high > BINS - 1)
        high = BINS - 1;
    for (int q = 0; q < 4; q++) begin
        a_rest = hits[2 * q];
        b_rest = hits[2 * q + 1];
        for (int p = 0; p < pair_count; p++)
            if (pair_z[p] >= low && pair_z[p] <= high && hits[2 * q][pair_a[p]] && hits[2 * q + 1][pair_b[p]]) begin
                a_rest[pair_a[p]] = 1'b0;
                b_rest[pair_b[p]] = 1'b0;
            end
        add_histogram(a_rest, b_rest, 1);
    end
    second = highest(1);
    return {first, second};
endfunction

function automatic logic [127:0] event_hits(int event_index, int link);
    return {event_beats[event_index * 16 + link * 2 + 1], event_beats[event_index * 16 + link * 2]};
endfunction

// peaks of a whole event, computed once and held against the model's
function automatic logic [27:0] event_peaks_of(int event_index, int half_width);
    logic [127:0] hits [8];
    if (!peak_cached[event_index][half_width]) begin
        for (int link = 0; link < 8; link++)
            hits[link] = event_hits(event_index, link);
        peak_cache[event_index][half_width] = crossing_peaks(hits, half_width);
        peak_cached[event_index][half_width] = 1'b1;
        if (peak_cache[event_index][half_width] != event_peaks[event_index * 4 + half_width])
            fail($sformatf("bench reference %07h and model %07h disagree on event %0d, window %0d",
                           peak_cache[event_index][half_width], event_peaks[event_index * 4 + half_width],
                           event_index, half_width));
    end
    return peak_cache[event_index][half_width];
endfunction

task automatic load_cases();
    load_pair_table($sformatf("model/pair_table_w%0d.txt", PAIR_WINDOW));
    $readmemh("tests/cases/events.hex", event_beats);
    $readmemh($sformatf("tests/cases/peaks_w%0d.hex", PAIR_WINDOW), event_peaks);
    $readmemh("tests/cases/schedule_full.hex", schedule_full);
    $readmemh("tests/cases/schedule_partial.hex", schedule_partial);
    $readmemh("tests/cases/schedule_idle.hex", schedule_idle);
    for (int k = 0; k < MAX_PROBES; k++)
        probe_hits[k] = '0;
    $readmemh($sformatf("tests/cases/probes_w%0d.hex", PAIR_WINDOW), probe_hits);
    probe_count = 0;
    while (probe_count < MAX_PROBES && probe_hits[probe_count] != '0)
        probe_count++;
    if (probe_count == 0)
        fail("no mask probes read");
    for (int e = 0; e < EVENTS; e++)
        for (int w = 0; w < 4; w++)
            peak_cached[e][w] = 1'b0;
    // a spot check that the files were read whole
    if (event_peaks[EVENTS * 4 - 1] === 'x || schedule_partial[SCHEDULE_LENGTH - 1] === 'x)
        fail("case files incomplete");
    for (int w = 0; w < 4; w++)
        void'(event_peaks_of(EVENTS - 1, w));
endtask
