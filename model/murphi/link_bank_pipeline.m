-- Link receiver and alignment bank of one Varna-PUV link, cycle by cycle

-- Sizes as in the message model: an orbit of 7 crossings, 4 entries, a
-- window of 1 to 2 ahead. One rule is one core_clk edge, and every register
-- below is loaded at that edge from the values of the cycle before it.
--
--   edge h+1   link input register takes the beat of cycle h
--   edge h+2   link_rx: bank write, commit and header report registered
--   edge h+3   macro port A writes the beat, the flag array takes the commit
--   edge P     top: rd_start and rd_xing registered in phase 0 of a slot
--   edge P+1   quadrant rd_start, rd_xing and rd_clear pin registers
--   edge P+2   E0: flag read and cleared, macros take the beat-0 address
--   edge P+3   E1: beat 0 captured, macros take the beat-1 address
const
  ORBIT: 7;
  ENTRIES: 4;
  AHEAD: 2;

  -- Rules of the specification that the model can swap for the proposed ones
  COMMIT_CHECK_AT_WRITE: true;
  CLEAR_WITH_MAPPING: true;
  CLEAR_DROPS_PENDING: true;
  PENDING_EXPIRES: true;

type
  Id: 0..ORBIT-1;
  Entry: 0..ENTRIES-1;
  Chain: 0..3;
  Position: 0..2;
  Beat: 0..1;
  Phase: 0..2;
  LinkEvent: enum { NO_BEAT, BEAT_SENT, BEAT_LOST, HEADER_BROKEN };
  TopEvent: enum { NO_EVENT, READ_DELAY_WRITE, RESYNCHRONISE, T_LOAD };

  Slot: record
    flag: boolean;
    owner: Id;
    data: array [Beat] of Id;
  end;

var
  -- sender, at most one crossing a slot
  tx_credit: 0..1;
  tx_id: Id;
  tx_filled: boolean;
  tx_position: Position;

  -- link input register
  in_valid: boolean;
  in_marker: boolean;
  in_id: Id;
  in_filled: boolean;

  -- link_rx state
  chain: Chain;
  last_id: Id;
  to_header: Position;
  pending: boolean;
  pending_id: Id;
  pending_filled: boolean;

  -- link_rx output registers
  wr_en: boolean;
  wr_entry: Entry;
  wr_beat: Beat;
  wr_label: Id;
  commit_en: boolean;
  commit_filled: boolean;
  commit_id: Id;

  -- align_bank
  bank: array [Entry] of Slot;
  beat1_due: boolean;
  beat1_entry: Entry;
  beat1_label: Id;

  -- quadrant pin registers
  q_rd_start: boolean;
  q_rd: Id;
  q_clear: boolean;

  -- xing_seq and the register file
  running: boolean;
  phase: Phase;
  top_rd_start: boolean;
  top_rd: Id;
  top_clear: boolean;
  new_rd_due: boolean;
  new_rd: Id;
  clear_with_slot: boolean;

function next_id(x: Id): Id;
begin
  return (x + 1) % ORBIT;
end;

function in_window(x: Id; rd: Id): boolean;
var ahead: Id;
begin
  ahead := (x + ORBIT - rd) % ORBIT;
  return ahead >= 1 & ahead <= AHEAD;
end;

function entry_of(x: Id): Entry;
begin
  return x % ENTRIES;
end;

procedure drop_pending();
begin
  pending := false;
  undefine pending_id;
  undefine pending_filled;
end;

function configuration_busy(): boolean;
begin
  return new_rd_due | clear_with_slot | top_clear | q_clear;
end;

-- align_bank at one edge
procedure bank_edge();
var e: Entry;
var commit_lands: boolean;
var commit_entry: Entry;
begin
  -- E1 of the read before
  if beat1_due then
    assert !(wr_en & wr_entry = beat1_entry & wr_beat = 1)
      "macro read of a set entry meets a write";
    assert bank[beat1_entry].data[1] = beat1_label "read returns another crossing's data";
    beat1_due := false;
  end;

  commit_lands := commit_en & !q_clear;
  if commit_en then
    commit_entry := entry_of(commit_id);
    if COMMIT_CHECK_AT_WRITE then
      commit_lands := commit_lands & in_window(commit_id, q_rd);
    end;
  end;

  -- E0
  if q_rd_start then
    e := entry_of(q_rd);
    assert !(commit_lands & commit_entry = e) "flag commit meets the read of its entry";
    -- The first read of a new mapping comes with rd_clear and must see it
    if bank[e].flag & !(CLEAR_WITH_MAPPING & q_clear) then
      assert bank[e].owner = q_rd "read returns another crossing's flag";
      assert !(wr_en & wr_entry = e & wr_beat = 0) "macro read of a set entry meets a write";
      assert bank[e].data[0] = q_rd "read returns another crossing's data";
      beat1_due := true;
      beat1_entry := e;
      beat1_label := q_rd;
    end;
  end;

  -- port A write
  if wr_en then
    assert !bank[wr_entry].flag | bank[wr_entry].owner = wr_label
      "write over a committed crossing of another ID";
    bank[wr_entry].data[wr_beat] := wr_label;
  end;

  -- flags
  if q_clear then
    for i: Entry do
      bank[i].flag := false;
    end;
  else
    if q_rd_start then
      bank[entry_of(q_rd)].flag := false;
    end;
    if commit_lands then
      bank[commit_entry].flag := commit_filled;
      if commit_filled then
        assert bank[commit_entry].data[0] = commit_id &
               bank[commit_entry].data[1] = commit_id
          "commit over data of another crossing";
        bank[commit_entry].owner := commit_id;
      end;
    end;
  end;
end;

-- link_rx at one edge
procedure link_edge();
begin
  wr_en := false;
  commit_en := false;

  if q_clear & CLEAR_DROPS_PENDING then
    drop_pending();
  end;
  if PENDING_EXPIRES & pending then
    if pending_id = q_rd then
      drop_pending();
    end;
  end;

  if in_valid then
    if to_header = 0 then
      if in_marker then
        if chain > 0 & in_id = next_id(last_id) then
          if pending then
            if COMMIT_CHECK_AT_WRITE | in_window(pending_id, q_rd) then
              commit_en := true;
              commit_filled := pending_filled;
              commit_id := pending_id;
            end;
          end;
          drop_pending();
          if chain < 3 then
            chain := chain + 1;
          end;
          if in_window(in_id, q_rd) then
            pending := true;
            pending_id := in_id;
            pending_filled := in_filled;
          end;
        else
          drop_pending();
          chain := 1;
        end;
        last_id := in_id;
        to_header := in_filled ? 2 : 0;
      else
        drop_pending();
        chain := 0;
      end;
    else
      if pending & pending_filled then
        wr_en := true;
        wr_entry := entry_of(pending_id);
        wr_beat := 2 - to_header;
        wr_label := pending_id;
      end;
      to_header := to_header - 1;
    end;
  end;
end;

-- Sender and link input register at one edge
procedure sender_edge(event: LinkEvent; f: boolean);
begin
  in_valid := false;
  if event = NO_BEAT then
    return;
  end;
  if tx_position = 0 then
    tx_credit := tx_credit - 1;
    tx_filled := f;
  end;
  if event = BEAT_SENT then
    in_valid := true;
    in_marker := tx_position = 0;
    if tx_position = 0 then
      in_id := tx_id;
      in_filled := f;
    end;
  elsif event = HEADER_BROKEN then
    in_valid := true;
    in_marker := false;
  end;
  if tx_position = 0 & tx_filled then
    tx_position := 1;
  elsif tx_position = 1 then
    tx_position := 2;
  else
    tx_position := 0;
    tx_id := next_id(tx_id);
  end;
end;

-- xing_seq and the register file at one edge
procedure top_edge(event: TopEvent; r: Id);
var clear_now: boolean;
begin
  clear_now := false;
  switch event
  case READ_DELAY_WRITE:
    new_rd_due := true;
    new_rd := r;
    if CLEAR_WITH_MAPPING then
      clear_with_slot := true;
    else
      clear_now := true;
    end;
  case RESYNCHRONISE:
    clear_now := true;
    running := false;
  else
  end;

  top_rd_start := false;
  if event = T_LOAD then
    running := true;
    phase := 0;
    top_rd_start := true;
    top_rd := r;
    clear_now := clear_now | CLEAR_WITH_MAPPING;
  else
    phase := (phase + 1) % 3;
    if phase = 0 & running then
      top_rd_start := true;
      if new_rd_due then
        top_rd := new_rd;
        new_rd_due := false;
      else
        top_rd := next_id(top_rd);
      end;
      if clear_with_slot then
        clear_now := true;
        clear_with_slot := false;
      end;
    end;
  end;
  top_clear := clear_now;

  if phase = 0 then
    tx_credit := 1;
  end;
end;

-- Idle fields are undefined so that equal situations are one state
procedure tidy();
var needed: boolean;
begin
  for e: Entry do
    if !bank[e].flag then
      undefine bank[e].owner;
      needed := pending & pending_filled & entry_of(pending_id) = e |
                wr_en & wr_entry = e |
                commit_en & entry_of(commit_id) = e |
                beat1_due & beat1_entry = e;
      if !needed then
        undefine bank[e].data;
      end;
    end;
  end;
  if !in_valid then
    undefine in_marker;
    undefine in_id;
    undefine in_filled;
  elsif !in_marker then
    undefine in_id;
    undefine in_filled;
  end;
  if !wr_en then
    undefine wr_entry;
    undefine wr_beat;
    undefine wr_label;
  end;
  if !commit_en then
    undefine commit_filled;
    undefine commit_id;
  end;
  if !beat1_due then
    undefine beat1_entry;
    undefine beat1_label;
  end;
  if chain = 0 then
    undefine last_id;
  end;
  if tx_position = 0 then
    undefine tx_filled;
  end;
  if !new_rd_due then
    undefine new_rd;
  end;
end;

procedure reset_core();
begin
  in_valid := false;
  chain := 0;
  to_header := 0;
  drop_pending();
  wr_en := false;
  commit_en := false;
  for e: Entry do
    bank[e].flag := false;
  end;
  beat1_due := false;
  q_rd_start := false;
  q_rd := 0;
  q_clear := false;
  running := false;
  phase := 0;
  top_rd_start := false;
  top_rd := 0;
  top_clear := false;
  new_rd_due := false;
  clear_with_slot := false;
end;

ruleset link_event: LinkEvent; f: boolean; top_event: TopEvent; r: Id do
  rule "core_clk edge"
    (link_event = NO_BEAT | tx_position != 0 | tx_credit > 0) &
    (link_event != HEADER_BROKEN | tx_position = 0) &
    (f = false | link_event != NO_BEAT & tx_position = 0) &
    (r = 0 | top_event = READ_DELAY_WRITE | top_event = T_LOAD) &
    (top_event != READ_DELAY_WRITE & top_event != RESYNCHRONISE |
     running & !configuration_busy()) &
    (top_event != T_LOAD | !running)
  ==>
  begin
    bank_edge();
    link_edge();
    q_rd_start := top_rd_start;
    q_rd := top_rd;
    q_clear := top_clear;
    sender_edge(link_event, f);
    top_edge(top_event, r);
    tidy();
  end;
end;

rule "core reset"
  true ==>
begin
  reset_core();
  tidy();
end;

ruleset x: Id do
  startstate
  begin
    tx_credit := 1;
    tx_id := x;
    tx_position := 0;
    reset_core();
    tidy();
  end;
end;
