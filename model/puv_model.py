#!/usr/bin/env python3
"""Reference model of Varna-PUV: veto words from link streams and register writes."""

import argparse
import os
import random
import sys

ORBIT = 3564
MARKER = 0xB38F
BINS = 128
LINKS = 8
QUADRANTS = 4
MAX_COUNT = 31
ACCEPT_AHEAD = 235
EARLY_LIMIT = 1781
RESYNC_DRAIN = 27
LATENCY = 17
MBIST_CYCLES = 12 * 5120

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# register map
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_COMMAND = 0x0008
REG_READ_DELAY = 0x000C
REG_WINDOW = 0x0010
REG_THRESHOLD = 0x0014
REG_SEQUENCER = 0x0018
REG_REF_ERRORS = 0x001C
REG_OFFSET = 0x0020
REG_LAST_ID = 0x0040
REG_MBIST_CONTROL = 0x0060
REG_MBIST_FAIL = 0x0064
REG_ERRORS = 0x0100
ID_VALUE = 0x50550100

FRAMING, SEQUENCE, EARLY, LATE = range(4)


def next_id(xing):
    return 0 if xing == ORBIT - 1 else xing + 1


def link_index(quadrant, plane_b):
    return 2 * quadrant + (1 if plane_b else 0)


# headers and bitmaps

def header(xing, filled, marker=MARKER):
    return (marker << 48) | ((1 if filled else 0) << 12) | (xing & 0xFFF)


def bitmap_beats(hits):
    return [hits & ((1 << 64) - 1), hits >> 64]


def crossing_beats(xing, hits):
    """Beats of one crossing on one link; hits None for an empty crossing."""
    if hits is None:
        return [header(xing, False)]
    return [header(xing, True)] + bitmap_beats(hits)


# coincidence matrix

PAIR_WINDOW = 12


def load_pairs(pair_window=PAIR_WINDOW, root=ROOT):
    """List of (A bin, B bin, z bin) from the committed pair table."""
    offset_low = None
    rows = []
    with open(os.path.join(root, "model", f"pair_table_w{pair_window}.txt")) as table:
        for line in table:
            if line.startswith("#"):
                if "offsets" in line:
                    offset_low = int(line.split("offsets")[1].split()[0])
                continue
            rows.append([int(v) for v in line.split()])
    if offset_low is None or len(rows) != BINS:
        raise ValueError("unreadable pair table")
    pairs = []
    for bin_a, row in enumerate(rows):
        for column, z in enumerate(row):
            if z >= 0:
                pairs.append((bin_a, bin_a + offset_low + column, z))
    return pairs


def histogram(a_hits, b_hits, pairs):
    counts = [0] * BINS
    for bin_a, bin_b, z in pairs:
        if (a_hits >> bin_a) & 1 and (b_hits >> bin_b) & 1:
            counts[z] = min(MAX_COUNT, counts[z] + 1)
    return counts


def peak(total):
    height = max(total)
    return total.index(height), height


def masked(a_hits, b_hits, pairs, low, high):
    drop_a = 0
    drop_b = 0
    for bin_a, bin_b, z in pairs:
        if low <= z <= high and (a_hits >> bin_a) & 1 and (b_hits >> bin_b) & 1:
            drop_a |= 1 << bin_a
            drop_b |= 1 << bin_b
    return a_hits & ~drop_a, b_hits & ~drop_b


def peaks(hits, pairs, half_width):
    """First and second peak (bin, height) of one crossing.

    hits holds (A hits, B hits) per quadrant, 128-bit integers, zero for an empty link."""
    first = [0] * BINS
    for a_hits, b_hits in hits:
        for z, count in enumerate(histogram(a_hits, b_hits, pairs)):
            first[z] += count
    first_bin, first_height = peak(first)
    low = max(first_bin - half_width, 0)
    high = min(first_bin + half_width, BINS - 1)
    second = [0] * BINS
    for a_hits, b_hits in hits:
        a_rest, b_rest = masked(a_hits, b_hits, pairs, low, high)
        for z, count in enumerate(histogram(a_rest, b_rest, pairs)):
            second[z] += count
    second_bin, second_height = peak(second)
    return first_bin, first_height, second_bin, second_height


def veto_word(xing, filled, fields, threshold, status=0):
    word = (xing & 0xFFF) << 36
    if filled:
        first_bin, first_height, second_bin, second_height = fields
        word |= first_bin << 29 | first_height << 22 | second_bin << 15 | second_height << 8
        word |= (1 if second_height >= threshold else 0) << 7
        word |= 1 << 6
    return word | (status & 0x3F)


# link receiver and alignment bank

class Bank:
    """Filled flags and macro contents of one link."""

    def __init__(self):
        self.flags = [False] * 256
        self.data = [[0, 0] for _ in range(256)]

    def clear(self):
        self.flags = [False] * 256

    def read(self, xing):
        entry = xing & 0xFF
        if not self.flags[entry]:
            return False, 0
        self.flags[entry] = False
        low, high = self.data[entry]
        return True, low | high << 64


class LinkReceiver:
    """Framing, ID offset, bank acceptance and commit of one link."""

    def __init__(self, bank):
        self.bank = bank
        self.reset()

    def reset(self):
        self.chain = 0
        self.previous = None
        self.bitmap_left = 0
        self.write_entry = None
        self.pending = None
        self.errors = [0] * 4
        self.events = []

    def count(self, kind):
        self.errors[kind] = min(0xFFFF, self.errors[kind] + 1)
        self.events.append(kind)

    def adjust(self, xing, offset):
        total = xing + offset
        if total >= ORBIT:
            total -= ORBIT
        return total & 0xFFF

    def take(self, beat, offset, rd, hold):
        """One beat; returns the adjusted ID when a header is reported while locked."""
        if self.bitmap_left:
            if self.write_entry is not None and not hold:
                self.bank.data[self.write_entry][2 - self.bitmap_left] = beat
            self.bitmap_left -= 1
            return None

        good = (beat >> 48) == MARKER and (beat >> 13) & ((1 << 35) - 1) == 0 and (beat & 0xFFF) < ORBIT
        if not good:
            if self.chain:
                self.count(FRAMING)
            self.chain = 0
            self.pending = None
            return None

        xing = beat & 0xFFF
        filled = bool((beat >> 12) & 1)
        extends = self.chain >= 1 and xing == next_id(self.previous)
        if extends:
            self.chain = min(3, self.chain + 1)
        else:
            if self.chain:
                self.count(SEQUENCE)
            self.chain = 1

        # commit the crossing before this header
        if self.pending is not None and extends:
            adj, pending_filled = self.pending
            if 1 <= (adj - rd) % ORBIT <= ACCEPT_AHEAD:
                self.bank.flags[adj & 0xFF] = pending_filled
            else:
                self.count(LATE)
        self.pending = None

        self.previous = xing
        adj = self.adjust(xing, offset)
        self.write_entry = None
        # while MBIST hold is in force no header is accepted
        if extends and not hold:
            diff = (adj - rd) % ORBIT
            if 1 <= diff <= ACCEPT_AHEAD:
                self.pending = (adj, filled)
                if filled:
                    self.write_entry = adj & 0xFF
            elif diff <= EARLY_LIMIT:
                self.count(EARLY)
            else:
                self.count(LATE)
        self.bitmap_left = 2 if filled else 0
        return adj if self.chain == 3 else None

    def drop_pending(self, rd=None):
        """rd_clear or hold drops the pending crossing, and so does rd reaching its ID."""
        if self.pending is not None and (rd is None or self.pending[0] == rd):
            self.pending = None
            self.write_entry = None


# the whole block, cycle by cycle at the edges of the load timing

class PuvModel:
    """Transaction-level model: words appear at their read edge plus LATENCY."""

    def __init__(self, pairs):
        self.pairs = pairs
        self.banks = [Bank() for _ in range(LINKS)]
        self.links = [LinkReceiver(bank) for bank in self.banks]
        self.words = []
        self.edge = 0
        self.core_reset()

    def core_reset(self):
        for bank in self.banks:
            bank.clear()
        for link in self.links:
            link.reset()
        self.control = 0
        self.read_delay = 32
        self.window = 1
        self.threshold = 4
        self.offsets = [0] * LINKS
        self.ref_errors = 0
        self.last_id = [None] * LINKS
        self.t = 0
        self.locked = False
        self.phase = 0
        self.rd_quadrant = 0
        self.reports = [None] * LINKS
        self.pending_read = None
        self.pending_rd = None
        self.clear_owed = False
        self.pending_d = None
        self.pending_ref = None
        self.resync_drain = None
        self.mbist_end = None
        self.mbist_status_end = None
        self.mbist_done = False
        self.mbist_hold = False

    # registers
    def write(self, address, value):
        if address == REG_CONTROL:
            self.pending_ref = value & 3
        elif address == REG_COMMAND and value & 1:
            self.locked = False
            self.resync_drain = self.edge + RESYNC_DRAIN
        elif address == REG_READ_DELAY:
            self.pending_d = value & 0xFFF
            self.clear_owed = True
        elif address == REG_WINDOW:
            self.window = value & 3
        elif address == REG_THRESHOLD:
            self.threshold = value & 0x7F
        elif address == REG_REF_ERRORS:
            self.ref_errors = 0
        elif REG_OFFSET <= address < REG_OFFSET + 4 * LINKS:
            self.offsets[(address - REG_OFFSET) // 4] = value & 0xFFF
            self.clear_owed = True
        elif address == REG_MBIST_CONTROL and value & 1 and not self.mbist_hold:
            self.mbist_hold = True
            self.mbist_done = False
            self.mbist_end = self.edge + MBIST_CYCLES
            self.mbist_status_end = None
        elif REG_ERRORS <= address < REG_ERRORS + 16 * LINKS:
            link = (address - REG_ERRORS) // 16
            kind = (address & 0xF) // 4
            self.links[link].errors[kind] = 0

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return self.control
        if address == REG_READ_DELAY:
            return self.read_delay if self.pending_d is None else self.pending_d
        if address == REG_WINDOW:
            return self.window
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_SEQUENCER:
            return self.t | (1 << 16 if self.locked else 0)
        if address == REG_REF_ERRORS:
            return self.ref_errors
        if REG_OFFSET <= address < REG_OFFSET + 4 * LINKS:
            return self.offsets[(address - REG_OFFSET) // 4]
        if REG_LAST_ID <= address < REG_LAST_ID + 4 * LINKS:
            last = self.last_id[(address - REG_LAST_ID) // 4]
            return 0 if last is None else last | 1 << 31
        if address == REG_MBIST_CONTROL:
            return (1 if self.mbist_hold else 0) | (2 if self.mbist_done else 0) | (4 if self.mbist_done else 0)
        if REG_ERRORS <= address < REG_ERRORS + 16 * LINKS:
            link = (address - REG_ERRORS) // 16
            kind = (address & 0xF) // 4
            return self.links[link].errors[kind]
        return 0

    def clear_flags(self):
        for bank in self.banks:
            bank.clear()
        for link in self.links:
            link.drop_pending()

    # one core edge: beats holds the value (or None) driven on each link in the cycle before
    def step(self, beats):
        self.edge += 1
        status = 0

        # sequencer, from the reports registered at the quadrant pins in the cycle before
        ref_link = link_index(self.control, False)
        ref_report = self.reports[ref_link]
        slot_start = False
        if self.locked:
            self.phase = (self.phase + 1) % 3
            if self.phase == 0:
                self.t = next_id(self.t)
                slot_start = True
            if ref_report is not None and ref_report != self.t:
                self.ref_errors = min(0xFFFF, self.ref_errors + 1)
                status |= 1 << 4
        elif ref_report is not None and self.resync_drain is None:
            self.t = ref_report
            self.phase = 0
            self.locked = True
            slot_start = True
            self.clear_owed = True
        if slot_start and self.pending_d is not None:
            self.read_delay = self.pending_d
            self.pending_d = None
        if slot_start and self.pending_ref is not None:
            self.control = self.pending_ref
            self.pending_ref = None
        if self.resync_drain is not None and self.edge >= self.resync_drain:
            self.resync_drain = None

        # MBIST
        if self.mbist_end is not None and self.edge >= self.mbist_end:
            self.mbist_end = None
            self.mbist_hold = False
            self.mbist_done = True
            self.mbist_status_end = self.edge + RESYNC_DRAIN
            self.clear_flags()

        # the read requested one edge earlier reaches the bank two edges after the slot start
        if self.pending_read is not None and self.edge == self.pending_read[0]:
            self.read_crossing(self.pending_read[1], status)
            self.pending_read = None
        # the quadrant registers rd_xing one edge after the slot start
        if self.pending_rd is not None:
            self.rd_quadrant = self.pending_rd
            self.pending_rd = None
        if slot_start:
            self.pending_read = (self.edge + 2, (self.t - self.read_delay) % ORBIT)
            self.pending_rd = (self.t - self.read_delay) % ORBIT
            # the first read after a load or a configuration write carries rd_clear
            if self.clear_owed:
                self.clear_owed = False
                self.clear_flags()
        if self.mbist_hold:
            for link in self.links:
                link.drop_pending()
        for link in self.links:
            link.drop_pending(self.rd_quadrant)

        # links
        self.reports = [None] * LINKS
        for index, beat in enumerate(beats):
            if beat is None:
                continue
            link = self.links[index]
            adj = link.take(beat, self.offsets[index], self.rd_quadrant, self.mbist_hold)
            if adj is not None:
                self.reports[index] = adj
                self.last_id[index] = adj

    def read_crossing(self, xing, status):
        hits = []
        filled = False
        for quadrant in range(QUADRANTS):
            pair = []
            for plane_b in (False, True):
                flag, data = self.banks[link_index(quadrant, plane_b)].read(xing)
                if self.mbist_hold:
                    flag, data = False, 0
                filled |= flag
                pair.append(data if flag else 0)
            hits.append(tuple(pair))
        if self.mbist_hold or (self.mbist_status_end is not None and self.edge <= self.mbist_status_end):
            status |= 1 << 5
        fields = peaks(hits, self.pairs, self.window) if filled else None
        self.words.append((self.edge + LATENCY, veto_word(xing, filled, fields, self.threshold, status)))


# design occupancy workload

def vertex_hits(rng, z_vertex, tracks):
    """A and B hit masks of tracks from one vertex in one quadrant."""
    a_hits = 0
    b_hits = 0
    for _ in range(tracks):
        radius_a = rng.uniform(24.0, 56.0)
        radius_b = radius_a * (400.0 + z_vertex) / (300.0 + z_vertex)
        a_hits |= 1 << min(BINS - 1, int((radius_a - 24.0) / 0.25))
        bin_b = int((radius_b - 33.0) / 0.30)
        if 0 <= bin_b < BINS and radius_b >= 33.0:
            b_hits |= 1 << bin_b
    return a_hits, b_hits


def noise(rng):
    mask = 0
    for bin_index in range(BINS):
        if rng.random() < 0.02:
            mask |= 1 << bin_index
    return mask


def filled_crossing(rng):
    """Hit bitmaps of the eight links for one filled crossing."""
    primary = rng.uniform(-60.0, 100.0)
    secondary = rng.uniform(-60.0, 100.0) if rng.random() < 0.3 else None
    links = []
    for _ in range(QUADRANTS):
        a_hits, b_hits = vertex_hits(rng, primary, rng.randint(6, 14))
        if secondary is not None:
            a_more, b_more = vertex_hits(rng, secondary, rng.randint(3, 10))
            a_hits |= a_more
            b_hits |= b_more
        links.append(a_hits | noise(rng))
        links.append(b_hits | noise(rng))
    return links


def schedule(rng, crossings, fill_fraction, events):
    return [rng.randrange(events) if rng.random() < fill_fraction else None for _ in range(crossings)]


# case files for the testbench

EVENTS = 512
SCHEDULE_CROSSINGS = 2048
SEED = 7


def write_cases(directory, pairs, pair_window):
    rng = random.Random(SEED)
    events = [filled_crossing(rng) for _ in range(EVENTS)]
    generated = "// generated by model/puv_model.py (python3 model/puv_model.py --cases), do not edit"

    with open(os.path.join(directory, "events.hex"), "w") as out:
        out.write(generated + "\n")
        out.write("// workload events: links a0 b0 a1 b1 a2 b2 a3 b3, beat 0 then beat 1, one beat a line\n")
        for links in events:
            for hits in links:
                for beat in bitmap_beats(hits):
                    out.write(f"{beat:016x}\n")

    with open(os.path.join(directory, f"peaks_w{pair_window}.hex"), "w") as out:
        out.write(f"// generated by model/puv_model.py (python3 model/puv_model.py --cases --window {pair_window}), "
                  "do not edit\n")
        out.write(f"// peaks of each event with PAIR_WINDOW {pair_window} for window half-widths 0 to 3: first bin, "
                  "first height, second bin, second height, 7 bits each\n")
        for links in events:
            hits = [(links[2 * q], links[2 * q + 1]) for q in range(QUADRANTS)]
            for half_width in range(4):
                first_bin, first_height, second_bin, second_height = peaks(hits, pairs, half_width)
                value = first_bin << 21 | first_height << 14 | second_bin << 7 | second_height
                out.write(f"{value:07x}\n")

    for name, fraction in (("full", 1.0), ("partial", 0.4), ("idle", 0.0)):
        plan = schedule(rng, SCHEDULE_CROSSINGS, fraction, EVENTS)
        if name == "full":
            plan = [index % EVENTS for index in range(SCHEDULE_CROSSINGS)]
        with open(os.path.join(directory, f"schedule_{name}.hex"), "w") as out:
            out.write(generated + "\n")
            out.write(f"// {name} workload: event of each crossing in order, fff for an empty crossing\n")
            for event in plan:
                out.write("fff\n" if event is None else f"{event:03x}\n")

    hit_count = sum(bin(hits).count("1") for links in events for hits in links) / (EVENTS * LINKS)
    return hit_count


# self-test of the framing and bank rules

def stream(model, per_link_beats, cycles):
    """Drive lists of per-cycle beats (None for no beat) into the model."""
    for cycle in range(cycles):
        model.step([beats[cycle] if cycle < len(beats) else None for beats in per_link_beats])


def link_stream(first, count, hits_of, start_gap=0):
    beats = [None] * start_gap
    for index in range(count):
        xing = (first + index) % ORBIT
        slot = crossing_beats(xing, hits_of(xing))
        beats += slot + [None] * (3 - len(slot))
    return beats


def self_test(pairs):
    failures = []

    def check(name, seen, expected):
        if seen != expected:
            failures.append(f"{name}: expected {expected}, seen {seen}")

    # word fields of a hand-made crossing
    a_hits = 1 << 60
    b_hits = 1 << 63
    z = next(z for bin_a, bin_b, z in pairs if bin_a == 60 and bin_b == 63)
    fields = peaks([(a_hits, b_hits), (0, 0), (0, 0), (0, 0)], pairs, 1)
    check("single pair", fields, (z, 1, 0, 0))
    check("tie goes to the lowest bin", peak([0, 3, 3, 1]), (1, 3))

    # steady traffic: every word filled and in order
    model = PuvModel(pairs)
    hits_of = lambda xing: (xing * 2654435761) & ((1 << 128) - 1)
    beats = link_stream(1000, 200, hits_of)
    stream(model, [beats] * LINKS, len(beats) + 60)
    filled = [word for _, word in model.words if word >> 6 & 1]
    check("filled words", len(filled) > 100, True)
    ids = [word >> 36 for _, word in model.words]
    check("words in order", all(ids[k + 1] == next_id(ids[k]) for k in range(len(ids) - 1)), True)
    # the two headers checked before T is loaded meet the reset read crossing 0 and count early
    startup = [0, 0, 2, 0]
    check("startup errors only", [link.errors for link in model.links], [startup] * LINKS)

    # dropped beat: one framing error, the crossing and its neighbour lost, no forged word
    model = PuvModel(pairs)
    beats = link_stream(1000, 200, hits_of)
    broken = beats[:300] + beats[301:]
    stream(model, [broken] + [beats] * (LINKS - 1), len(beats) + 60)
    check("dropped beat framing", model.links[0].errors, [1, 0, 2, 0])

    # corrupted marker and corrupted ID
    model = PuvModel(pairs)
    beats = link_stream(1000, 200, hits_of)
    bad_marker = list(beats)
    bad_marker[150] ^= 1 << 50
    bad_id = list(beats)
    bad_id[180] ^= 1 << 3
    stream(model, [beats, bad_marker, bad_id] + [beats] * (LINKS - 3), len(beats) + 60)
    check("corrupted marker", model.links[1].errors, [1, 0, 2, 0])
    check("corrupted ID", model.links[2].errors, [0, 2, 2, 0])

    # a link far ahead is early, a link behind the read is late
    model = PuvModel(pairs)
    beats = link_stream(1000, 200, hits_of)
    early = link_stream(1500, 200, hits_of)
    late = link_stream(900, 200, hits_of)
    stream(model, [beats, early, late] + [beats] * (LINKS - 3), len(beats) + 60)
    check("early link", model.links[1].errors[EARLY] > 150, True)
    check("late link", model.links[2].errors[LATE] > 150, True)

    # a bitmap beat carrying the marker while hunting cannot lock the link to a wrong ID
    receiver = LinkReceiver(Bank())
    forged = header(2000, True)
    reports = [receiver.take(beat, 0, 990, False)
               for beat in [forged] + link_stream(1000, 4, hits_of)]
    check("chain rule", [r for r in reports if r is not None], [1003])
    check("chain rule errors", receiver.errors, [1, 0, 0, 0])

    # reserved bits set in a header make it no header
    model = PuvModel(pairs)
    beats = link_stream(1000, 200, hits_of)
    bad_reserved = list(beats)
    bad_reserved[150] |= 1 << 20
    stream(model, [beats, bad_reserved] + [beats] * (LINKS - 2), len(beats) + 60)
    check("reserved bits", model.links[1].errors, [1, 0, 2, 0])

    # a pending crossing that rd reaches before its commit is dropped without a count
    receiver = LinkReceiver(Bank())
    for beat in link_stream(1000, 3, lambda xing: None):
        if beat is not None:
            receiver.take(beat, 0, 990, False)
    receiver.drop_pending(1002)
    receiver.take(header(1003, False), 0, 1007, False)
    check("dropped when read", (receiver.errors, receiver.bank.flags[1002 & 0xFF]), ([0, 0, 0, 1], False))

    for failure in failures:
        print("FAIL", failure)
    print("self-test", "failed" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", action="store_true", help="write the testbench case files")
    parser.add_argument("--self-test", action="store_true", help="check the model on small streams")
    parser.add_argument("--window", type=int, default=PAIR_WINDOW, help="PAIR_WINDOW of the design")
    options = parser.parse_args()
    pairs = load_pairs(options.window)
    status = 0
    if options.self_test:
        status |= 0 if self_test(pairs) else 1
    if options.cases:
        hits = write_cases(os.path.join(ROOT, "tests", "cases"), pairs, options.window)
        print(f"case files written, {hits:.1f} hits per link per filled crossing")
    return status


if __name__ == "__main__":
    sys.exit(main())
