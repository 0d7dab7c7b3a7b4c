-- llid table pipeline of one brx_mpcp, one state per core cycle, two entries.  the sram is
-- single-port; every access is issued in stage 0 in program order and its read data is captured
-- at the end of stage 1.  the held entry (filled by a lookup, or by a report that misses it) is
-- what the rtt update is computed from; a write issued to its index updates it, and a fill
-- overtaken by a write or by a newer fill does not land.  ring writes carry rtt 0 and the rtt
-- update writes rtt 1, so a lost or stale write shows in the table.  a report follows the last
-- lookup that hit, as in the ingress, and at most one report waits at a time.

const
  -- a report is 10 fifo entries, read at most one per cycle
  REPORT_GAP: 10;
  RTT_WAIT_MAX: 2;
  RING_WAIT_MAX: 5;

type
  index_t: 0..1;
  bit_t: 0..1;
  age_t: 0..7;
  gap_t: 0..REPORT_GAP - 1;

  llid_entry_t: record
    valid: boolean;
    tag: bit_t;
    rtt: bit_t;
  end;

  held_state_t: enum { HELD_EMPTY, HELD_PENDING, HELD_VALID };
  s1_kind_t: enum { S1_NONE, S1_LOOKUP, S1_LOOKUP_FILL, S1_FILL, S1_RING_READ };

  -- environment choices
  lookup_choice_t: 0..4;
  ring_choice_t: 0..8;

var
  mem: array [index_t] of llid_entry_t;
  init_busy: boolean;
  init_count: index_t;

  lookup_pend: boolean;
  lookup_index: index_t;
  lookup_tag: bit_t;
  lookup_gap: boolean;
  rtt_pend: boolean;
  rtt_index: index_t;
  rtt_tag: bit_t;
  rtt_age: age_t;
  held_state: held_state_t;
  held_index: index_t;
  held: llid_entry_t;
  s1: s1_kind_t;
  s1_index: index_t;
  s1_tag: bit_t;
  s1_data: llid_entry_t;
  lookup_s2: boolean;
  lookup_s2_hit: boolean;
  lookup_s2_index: index_t;
  lookup_s2_tag: bit_t;
  ring_pend: boolean;
  ring_write: boolean;
  ring_index: index_t;
  ring_data: llid_entry_t;
  ring_age: age_t;
  ring_outstanding: boolean;
  report_gap: gap_t;
  ring_read_s2: boolean;
  ring_expect: llid_entry_t;

  -- last lookup that hit, for the next report
  frame_hit: boolean;
  frame_index: index_t;
  frame_tag: bit_t;

startstate "reset"
begin
  for i: index_t do
    undefine mem[i];
  end;
  init_busy := true;
  init_count := 0;
  lookup_pend := false;
  undefine lookup_index;
  undefine lookup_tag;
  lookup_gap := false;
  rtt_pend := false;
  undefine rtt_index;
  undefine rtt_tag;
  undefine rtt_age;
  held_state := HELD_EMPTY;
  undefine held_index;
  undefine held;
  s1 := S1_NONE;
  undefine s1_index;
  undefine s1_tag;
  undefine s1_data;
  lookup_s2 := false;
  undefine lookup_s2_hit;
  undefine lookup_s2_index;
  undefine lookup_s2_tag;
  ring_pend := false;
  undefine ring_write;
  undefine ring_index;
  undefine ring_data;
  undefine ring_age;
  ring_outstanding := false;
  report_gap := 0;
  ring_read_s2 := false;
  undefine ring_expect;
  frame_hit := false;
  undefine frame_index;
  undefine frame_tag;
end;

-- lookup: 0 none, else index (c - 1) / 2 and tag (c - 1) % 2
-- report: for the last lookup that hit
-- ring: 0 none, 1..2 read of index c - 1, 3..8 write of index (c - 3) / 3 with value
--       (c - 3) % 3: 0 invalid, else valid with tag value - 1
ruleset lookup_choice: lookup_choice_t do
ruleset report_in: boolean do
ruleset ring_choice: ring_choice_t do
  rule "core cycle"
    (lookup_choice = 0 | (!init_busy & !lookup_gap)) &
    (!report_in | (frame_hit & !rtt_pend) & report_gap = 0) &
    (ring_choice = 0 | !ring_outstanding)
  ==>
  var
    lookup_in: boolean;
    report_index: index_t;
    report_tag: bit_t;
    code: 0..7;
    read: boolean;
    fill: boolean;
    wr: boolean;
    addr: index_t;
    wdata: llid_entry_t;
    kind: s1_kind_t;
    rtt_done: boolean;
    lookup_issue: boolean;
    ring_issue: boolean;
    ring_ack: boolean;
  begin
    lookup_in := lookup_choice != 0;
    if report_in then
      report_index := frame_index;
      report_tag := frame_tag;
    end;

    ---------------- stage 0: one access in program order
    read := false;
    fill := false;
    wr := false;
    kind := S1_NONE;
    rtt_done := false;
    lookup_issue := false;
    ring_issue := false;
    if init_busy then
      wr := true;
      addr := init_count;
      wdata.valid := false;
      wdata.tag := 0;
      wdata.rtt := 0;
    elsif rtt_pend & held_state = HELD_VALID & held_index = rtt_index then
      -- rtt update from the held entry
      assert held = mem[rtt_index] "held entry is stale at the rtt update";
      rtt_done := true;
      if held.valid & held.tag = rtt_tag then
        wr := true;
        addr := rtt_index;
        wdata := held;
        wdata.rtt := 1;
      end;
    elsif rtt_pend & !(held_state = HELD_PENDING & held_index = rtt_index) then
      read := true;
      fill := true;
      addr := rtt_index;
      kind := S1_FILL;
    elsif lookup_pend then
      -- a lookup leaves the held entry alone while a report waits for it
      lookup_issue := true;
      read := true;
      addr := lookup_index;
      if rtt_pend then
        kind := S1_LOOKUP;
      else
        kind := S1_LOOKUP_FILL;
        fill := true;
      end;
    elsif ring_pend then
      ring_issue := true;
      addr := ring_index;
      if ring_write then
        wr := true;
        wdata := ring_data;
      else
        read := true;
        kind := S1_RING_READ;
        ring_expect := mem[ring_index];
      end;
    end;

    ---------------- stage 2 to the outputs
    ring_ack := false;
    if ring_read_s2 then
      ring_ack := true;
      undefine ring_expect;
    end;
    if lookup_s2 & lookup_s2_hit then
      frame_hit := true;
      frame_index := lookup_s2_index;
      frame_tag := lookup_s2_tag;
    end;
    if report_in then
      frame_hit := false;
      undefine frame_index;
      undefine frame_tag;
    end;

    ---------------- stage 1 to stage 2
    lookup_s2 := s1 = S1_LOOKUP | s1 = S1_LOOKUP_FILL;
    if lookup_s2 then
      lookup_s2_hit := s1_data.valid & s1_data.tag = s1_tag;
      lookup_s2_index := s1_index;
      lookup_s2_tag := s1_tag;
    else
      undefine lookup_s2_hit;
      undefine lookup_s2_index;
      undefine lookup_s2_tag;
    end;
    ring_read_s2 := s1 = S1_RING_READ;
    if ring_read_s2 then
      assert s1_data = ring_expect "ring read does not return the table value in program order";
      assert s1_data.rtt = 0 | s1_data.valid "rtt written into an invalid entry";
    end;

    ---------------- held entry
    if HELD_WRITE_UPDATE = 1 & wr & held_state != HELD_EMPTY & held_index = addr then
      held_state := HELD_VALID;
      held := wdata;
    elsif fill then
      held_state := HELD_PENDING;
      held_index := addr;
      undefine held;
    elsif (s1 = S1_FILL | s1 = S1_LOOKUP_FILL) & held_state = HELD_PENDING then
      assert held_index = s1_index "fill lands on another entry";
      held_state := HELD_VALID;
      held := s1_data;
    end;

    ---------------- sram and stage 1
    s1 := kind;
    if read then
      s1_index := addr;
      s1_data := mem[addr];
    else
      undefine s1_index;
      undefine s1_data;
    end;
    if lookup_issue then
      s1_tag := lookup_tag;
    else
      undefine s1_tag;
    end;
    if wr then
      mem[addr] := wdata;
    end;

    ---------------- report spacing
    if report_in then
      report_gap := REPORT_GAP - 1;
    elsif report_gap > 0 then
      report_gap := report_gap - 1;
    end;

    ---------------- init
    if init_busy then
      if init_count = 1 then
        init_busy := false;
        undefine init_count;
      else
        init_count := init_count + 1;
      end;
    end;

    ---------------- requests
    if rtt_done then
      rtt_pend := false;
      undefine rtt_index;
      undefine rtt_tag;
      undefine rtt_age;
    elsif rtt_pend then
      rtt_age := rtt_age + 1;
      assert rtt_age <= RTT_WAIT_MAX "rtt update waits too long";
    end;
    if report_in then
      rtt_pend := true;
      rtt_index := report_index;
      rtt_tag := report_tag;
      rtt_age := 0;
    end;

    if lookup_issue then
      lookup_pend := false;
      undefine lookup_index;
      undefine lookup_tag;
    end;
    if lookup_in then
      assert !lookup_pend "lookup arrives while the previous one waits";
      lookup_pend := true;
      lookup_index := (lookup_choice - 1) / 2;
      lookup_tag := (lookup_choice - 1) % 2;
    end;
    lookup_gap := lookup_in;

    if ring_issue then
      if ring_write then
        ring_ack := true;
      end;
      ring_pend := false;
      undefine ring_write;
      undefine ring_index;
      undefine ring_data;
      undefine ring_age;
    elsif ring_pend then
      ring_age := ring_age + 1;
      assert ring_age <= RING_WAIT_MAX "ring access waits too long";
    end;
    if ring_ack then
      ring_outstanding := false;
    end;
    if ring_choice != 0 then
      ring_pend := true;
      ring_outstanding := true;
      ring_age := 0;
      if ring_choice <= 2 then
        ring_write := false;
        ring_index := ring_choice - 1;
      else
        ring_write := true;
        ring_index := (ring_choice - 3) / 3;
        code := (ring_choice - 3) % 3;
        ring_data.rtt := 0;
        ring_data.valid := code != 0;
        if code = 0 then
          ring_data.tag := 0;
        else
          ring_data.tag := code - 1;
        end;
      end;
    end;
  end;
end;
end;
end;

invariant "held entry is current"
  held_state = HELD_VALID -> held = mem[held_index];

invariant "pending entry has its own fill in stage 1"
  held_state = HELD_PENDING -> ((s1 = S1_FILL | s1 = S1_LOOKUP_FILL) & s1_index = held_index);

liveness "pipeline drains"
  !init_busy & !lookup_pend & !rtt_pend & !ring_outstanding & s1 = S1_NONE & !lookup_s2;
