-- Link framing and alignment bank of one Varna-PUV link, as messages

-- Scaling. The real orbit of 3,564 crossings is 13 bank laps of 256 entries
-- plus 236, so only 236 crossings fit across the wrap and the window is 1 to
-- 235 ahead. We keep that shape at the smallest size: an orbit of 7 is one lap
-- of 4 entries plus 3 and the window is 1 to 2 ahead, so two crossings share
-- an entry only 3 or 4 crossings apart. ID 7 stands for the IDs 3,564 to
-- 4,095. Two offsets are enough to mislabel a crossing.
const
  ORBIT: 7;
  ENTRIES: 4;
  AHEAD: 2;
  OFFSETS: 2;

  -- Rules of the specification that the model can swap for the proposed ones
  CLEAR_WITH_MAPPING: true;
  CLEAR_DROPS_PENDING: true;
  PENDING_EXPIRES: true;

  -- Faults that a marker and a chain catch only unless an ID matches by
  -- chance. With them the model checks the bank, not the framing.
  CHANCE_FAULTS: false;
  CHECK_TRUE_CROSSING: !CHANCE_FAULTS;

type
  Id: 0..ORBIT-1;
  Field: 0..ORBIT;
  Entry: 0..ENTRIES-1;
  Offset: 0..OFFSETS-1;
  Chain: 0..3;
  Position: 0..2;
  Kind: enum { HEADER, BEAT0, BEAT1, JUNK };
  SequencerMode: enum { RUNNING, DRAINING, WAITING };

  Slot: record
    flag: boolean;
    owner: Id;
    owner_offset: Offset;
    genuine: boolean;
    data: array [0..1] of Id;
  end;

var
  -- sender, at most one crossing a slot on average
  tx_credit: 0..2;
  tx_id: Id;
  tx_filled: boolean;
  tx_position: Position;

  -- link_rx
  chain: Chain;
  last_id: Id;
  to_header: Position;
  pending: boolean;
  pending_raw: Id;
  pending_offset: Offset;
  pending_filled: boolean;
  pending_true: boolean;
  pending_data_true: boolean;
  pending_passed: boolean;
  offset: Offset;

  -- align_bank
  bank: array [Entry] of Slot;

  -- xing_seq and configuration writes
  mode: SequencerMode;
  rd: Id;
  new_rd_due: boolean;
  new_offset_due: boolean;
  clear_due: boolean;

function next_id(x: Id): Id;
begin
  return (x + 1) % ORBIT;
end;

function adjust(raw: Id; off: Offset): Id;
begin
  return (raw + off) % ORBIT;
end;

function ahead(x: Id): Id;
begin
  return (x + ORBIT - rd) % ORBIT;
end;

function in_window(x: Id): boolean;
begin
  return ahead(x) >= 1 & ahead(x) <= AHEAD;
end;

function entry_of(x: Id): Entry;
begin
  return x % ENTRIES;
end;

function pending_entry(): Entry;
begin
  return entry_of(adjust(pending_raw, pending_offset));
end;

procedure drop_pending();
begin
  pending := false;
  undefine pending_raw;
  undefine pending_offset;
  undefine pending_filled;
  undefine pending_true;
  undefine pending_data_true;
  undefine pending_passed;
end;

procedure clear_flags();
begin
  for e: Entry do
    bank[e].flag := false;
  end;
  if CLEAR_DROPS_PENDING then
    drop_pending();
  end;
end;

-- Idle fields are undefined so that equal situations are one state
procedure tidy();
begin
  for e: Entry do
    if !bank[e].flag then
      undefine bank[e].owner;
      undefine bank[e].owner_offset;
      undefine bank[e].genuine;
      if !(pending & pending_filled & pending_entry() = e) then
        undefine bank[e].data;
      end;
    end;
  end;
  if chain = 0 then
    undefine last_id;
  end;
  if tx_position = 0 then
    undefine tx_filled;
  end;
end;

-- A flag write. A filled crossing must find both of its beats in the entry.
procedure commit();
var e: Entry;
begin
  e := pending_entry();
  if pending_filled then
    assert bank[e].data[0] = pending_raw & bank[e].data[1] = pending_raw
      "commit over data of another crossing";
    bank[e].flag := true;
    bank[e].owner := pending_raw;
    bank[e].owner_offset := pending_offset;
    if CHECK_TRUE_CROSSING then
      bank[e].genuine := pending_true & pending_data_true & !pending_passed;
    end;
  else
    bank[e].flag := false;
  end;
end;

-- One beat at link_rx, with what the sender meant it to be
procedure receive(marker: boolean; id: Field; filled: boolean;
                  kind: Kind; true_id: Id; true_filled: boolean);
var adj: Id;
var e: Entry;
var beat: 0..1;
begin
  if to_header = 0 then
    if marker & id < ORBIT then
      if chain > 0 & id = next_id(last_id) then
        -- extends the chain: commit the pending crossing, check this one
        if pending then
          if in_window(adjust(pending_raw, pending_offset)) then
            commit();
          end;
        end;
        drop_pending();
        if chain < 3 then
          chain := chain + 1;
        end;
        adj := adjust(id, offset);
        if in_window(adj) then
          pending := true;
          pending_raw := id;
          pending_offset := offset;
          pending_filled := filled;
          if CHECK_TRUE_CROSSING then
            pending_true := kind = HEADER & id = true_id & filled = true_filled;
            pending_data_true := true;
            pending_passed := false;
          end;
        end;
      else
        drop_pending();
        chain := 1;
      end;
      last_id := id;
      to_header := filled ? 2 : 0;
    else
      drop_pending();
      chain := 0;
      to_header := 0;
    end;
  else
    beat := 2 - to_header;
    if pending & pending_filled then
      e := pending_entry();
      assert !bank[e].flag |
             adjust(bank[e].owner, bank[e].owner_offset) = adjust(pending_raw, pending_offset)
        "write over a committed crossing of another ID";
      bank[e].data[beat] := pending_raw;
      -- An extra beat in place of a lost one, or the two beats of a
      -- crossing swapped that way, is a payload error, which framing
      -- cannot see. A beat of another crossing is a framing failure.
      if CHECK_TRUE_CROSSING then
        pending_data_true := pending_data_true &
                             (kind = JUNK | true_id = pending_raw & kind != HEADER);
      end;
    end;
    to_header := to_header - 1;
  end;
end;

procedure advance_sender();
begin
  if tx_position = 0 & tx_filled then
    tx_position := 1;
  elsif tx_position = 1 then
    tx_position := 2;
  else
    tx_position := 0;
    tx_id := next_id(tx_id);
  end;
end;

function next_kind(): Kind;
begin
  return tx_position = 0 ? HEADER : (tx_position = 1 ? BEAT0 : BEAT1);
end;

-- Sender: a new crossing, filled or empty
ruleset f: boolean do
  rule "header sent"
    tx_position = 0 & tx_credit > 0 ==>
  begin
    tx_credit := tx_credit - 1;
    tx_filled := f;
    receive(true, tx_id, f, HEADER, tx_id, f);
    advance_sender();
    tidy();
  end;
end;

rule "bitmap beat sent"
  tx_position != 0 ==>
begin
  receive(false, 0, false, next_kind(), tx_id, tx_filled);
  advance_sender();
  tidy();
end;

-- Sender faults
ruleset f: boolean do
  rule "header lost"
    tx_position = 0 & tx_credit > 0 ==>
  begin
    tx_credit := tx_credit - 1;
    tx_filled := f;
    advance_sender();
    tidy();
  end;
end;

rule "bitmap beat lost"
  tx_position != 0 ==>
begin
  advance_sender();
  tidy();
end;

ruleset m: boolean; id: Field; seen: boolean; f: boolean do
  rule "header corrupted"
    tx_position = 0 & tx_credit > 0 &
    (!m | id >= ORBIT | CHANCE_FAULTS & !(m & id = tx_id & seen = f)) ==>
  begin
    tx_credit := tx_credit - 1;
    tx_filled := f;
    receive(m, id, seen, HEADER, tx_id, f);
    advance_sender();
    tidy();
  end;
end;

ruleset id: Field; f: boolean do
  rule "bitmap beat carries the marker"
    CHANCE_FAULTS & tx_position != 0 ==>
  begin
    receive(true, id, f, next_kind(), tx_id, tx_filled);
    advance_sender();
    tidy();
  end;
end;

rule "extra beat"
  true ==>
begin
  receive(false, 0, false, JUNK, tx_id, false);
  tidy();
end;

ruleset x: Id do
  rule "sender jumps"
    CHANCE_FAULTS & tx_position = 0 & x != tx_id ==>
  begin
    tx_id := x;
    tidy();
  end;
end;

-- Reads, one per slot while the sequencer runs
procedure time_passes();
begin
  if tx_credit < 2 then
    tx_credit := tx_credit + 1;
  end;
end;

rule "slot without a read"
  mode != RUNNING ==>
begin
  time_passes();
end;

rule "slot"
  mode = RUNNING & !(CLEAR_WITH_MAPPING & clear_due) ==>
var e: Entry;
begin
  time_passes();
  rd := next_id(rd);
  if pending & adjust(pending_raw, pending_offset) = rd then
    if PENDING_EXPIRES then
      drop_pending();
    else
      if CHECK_TRUE_CROSSING then
        pending_passed := true;
      end;
    end;
  end;
  e := entry_of(rd);
  if bank[e].flag then
    assert adjust(bank[e].owner, bank[e].owner_offset) = rd "read returns another crossing's flag";
    -- Until rd_clear, a read may still see a crossing of the old offset
    assert bank[e].owner_offset = offset | new_offset_due | clear_due
      "read returns a crossing labelled with an old offset";
    assert bank[e].data[0] = bank[e].owner & bank[e].data[1] = bank[e].owner
      "read returns another crossing's data";
    assert !CHECK_TRUE_CROSSING | bank[e].genuine
      "read returns a crossing that was not sent as framed, or an orbit old";
  end;
  bank[e].flag := false;
  tidy();
end;

-- Writes of READ_DELAY and OFFSET
ruleset r: Id do
  rule "read delay written"
    mode = RUNNING & !new_rd_due & !new_offset_due & !clear_due ==>
  begin
    if CLEAR_WITH_MAPPING then
      rd := r;
      clear_flags();
    else
      new_rd_due := true;
      clear_due := true;
    end;
    tidy();
  end;

  rule "new read delay in force"
    new_rd_due ==>
  begin
    rd := r;
    new_rd_due := false;
    tidy();
  end;
end;

rule "offset written"
  mode = RUNNING & !new_rd_due & !new_offset_due & !clear_due ==>
begin
  new_offset_due := true;
  clear_due := true;
  tidy();
end;

rule "new offset in force"
  new_offset_due ==>
begin
  offset := (offset + 1) % OFFSETS;
  new_offset_due := false;
  tidy();
end;

rule "rd_clear"
  clear_due & !(CLEAR_WITH_MAPPING & (new_offset_due | new_rd_due)) ==>
begin
  clear_flags();
  clear_due := false;
  tidy();
end;

-- Resynchronisation and core reset
rule "resynchronise"
  mode = RUNNING & !new_rd_due & !new_offset_due & !clear_due ==>
begin
  mode := DRAINING;
end;

rule "drained"
  mode = DRAINING ==>
begin
  clear_flags();
  mode := WAITING;
  tidy();
end;

ruleset r: Id do
  rule "T loaded"
    mode = WAITING ==>
  begin
    rd := r;
    if CLEAR_WITH_MAPPING then
      clear_flags();
    end;
    mode := RUNNING;
    tidy();
  end;
end;

rule "core reset"
  true ==>
begin
  for e: Entry do
    bank[e].flag := false;
  end;
  drop_pending();
  chain := 0;
  to_header := 0;
  offset := 0;
  rd := 0;
  mode := WAITING;
  new_rd_due := false;
  new_offset_due := false;
  clear_due := false;
  tidy();
end;

ruleset x: Id do
  startstate
  begin
    tx_id := x;
    tx_credit := 1;
    tx_position := 0;
    chain := 0;
    to_header := 0;
    drop_pending();
    offset := 0;
    for e: Entry do
      bank[e].flag := false;
    end;
    rd := 0;
    mode := WAITING;
    new_rd_due := false;
    new_offset_due := false;
    clear_due := false;
    tidy();
  end;
end;

liveness "link can lock again"
  chain = 3;

liveness "a filled crossing can be read"
  mode = RUNNING & bank[entry_of(next_id(rd))].flag;
