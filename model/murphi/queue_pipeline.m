-- queue-state table pipeline of one brx_mpcp, one state per core cycle, two entries of two
-- queues.  the sram is single-port; every access is issued in stage 0 in program order and its
-- read data is captured at the end of stage 1.  a lookup hit starts a read-ahead of its link
-- into the held entry; a report merges from the held entry in the cycle it arrives when the
-- held entry is valid for its link, and otherwise waits in the merge register and fills the held
-- entry itself.  a write issued to the held index updates it, and a fill overtaken by a write
-- or by a newer fill does not land.  lookup hits and reports are free inputs here (any link,
-- any cycle, one report waiting at most), a superset of what the llid side produces.  ring
-- writes carry zeros and a report writes 1 into its one present queue, so a lost or stale
-- write shows in the table.

const
  -- a report is 10 fifo entries, read at most one per cycle
  REPORT_GAP: 10;
  MERGE_WAIT_MAX: 1;
  RING_WAIT_MAX: 3;

type
  index_t: 0..1;
  bit_t: 0..1;
  bitmap_t: 1..2;
  age_t: 0..3;
  gap_t: 0..REPORT_GAP - 1;

  queue_entry_t: array [bit_t] of bit_t;

  held_state_t: enum { HELD_EMPTY, HELD_PENDING, HELD_VALID };
  s1_kind_t: enum { S1_NONE, S1_FILL, S1_RING_READ };

  -- environment choices
  hit_choice_t: 0..2;
  report_choice_t: 0..4;
  ring_choice_t: 0..4;

var
  mem: array [index_t] of queue_entry_t;
  init_busy: boolean;
  init_count: index_t;

  hit_gap: boolean;
  ahead_pend: boolean;
  ahead_link: index_t;
  merge_pend: boolean;
  merge_link: index_t;
  merge_bitmap: bitmap_t;
  merge_age: age_t;
  held_state: held_state_t;
  held_index: index_t;
  held: queue_entry_t;
  s1: s1_kind_t;
  s1_index: index_t;
  s1_data: queue_entry_t;
  ring_pend: boolean;
  ring_write: boolean;
  ring_index: index_t;
  ring_age: age_t;
  ring_outstanding: boolean;
  report_gap: gap_t;
  ring_read_s2: boolean;
  ring_expect: queue_entry_t;

startstate "reset"
begin
  for i: index_t do
    undefine mem[i];
  end;
  init_busy := true;
  init_count := 0;
  hit_gap := false;
  ahead_pend := false;
  undefine ahead_link;
  merge_pend := false;
  undefine merge_link;
  undefine merge_bitmap;
  undefine merge_age;
  held_state := HELD_EMPTY;
  undefine held_index;
  undefine held;
  s1 := S1_NONE;
  undefine s1_index;
  undefine s1_data;
  ring_pend := false;
  undefine ring_write;
  undefine ring_index;
  undefine ring_age;
  ring_outstanding := false;
  report_gap := 0;
  ring_read_s2 := false;
  undefine ring_expect;
end;

-- hit: 0 none, else a lookup response with hit for link c - 1
-- report: 0 none, else link (c - 1) / 2 and bitmap (c - 1) % 2 + 1
-- ring: 0 none, 1..2 read of index c - 1, 3..4 write of zeros to index c - 3
ruleset hit_choice: hit_choice_t do
ruleset report_choice: report_choice_t do
ruleset ring_choice: ring_choice_t do
  rule "core cycle"
    (hit_choice = 0 | (!init_busy & !hit_gap)) &
    (report_choice = 0 | (!init_busy & !merge_pend) & report_gap = 0) &
    (ring_choice = 0 | !ring_outstanding)
  ==>
  var
    read: boolean;
    fill: boolean;
    wr: boolean;
    addr: index_t;
    wdata: queue_entry_t;
    kind: s1_kind_t;
    merge_src: boolean;
    merge_src_link: index_t;
    merge_src_bitmap: bitmap_t;
    merge_issue: boolean;
    ahead_src: boolean;
    ahead_src_link: index_t;
    ahead_issue: boolean;
    ring_issue: boolean;
    ring_ack: boolean;
  begin
    merge_src := merge_pend | report_choice != 0;
    if merge_pend then
      merge_src_link := merge_link;
      merge_src_bitmap := merge_bitmap;
    elsif report_choice != 0 then
      merge_src_link := (report_choice - 1) / 2;
      merge_src_bitmap := (report_choice - 1) % 2 + 1;
    end;
    ahead_src := ahead_pend | hit_choice != 0;
    if hit_choice != 0 then
      ahead_src_link := hit_choice - 1;
    elsif ahead_pend then
      ahead_src_link := ahead_link;
    end;

    ---------------- stage 0: one access in program order
    read := false;
    fill := false;
    wr := false;
    kind := S1_NONE;
    merge_issue := false;
    ahead_issue := false;
    ring_issue := false;
    if init_busy then
      wr := true;
      addr := init_count;
      for q: bit_t do
        wdata[q] := 0;
      end;
    elsif merge_src & held_state = HELD_VALID & held_index = merge_src_link then
      -- merge from the held entry; the merged entry is also the report sent out
      assert held = mem[merge_src_link] "held entry is stale at the merge";
      merge_issue := true;
      wr := true;
      addr := merge_src_link;
      for q: bit_t do
        if q + 1 = merge_src_bitmap then
          wdata[q] := 1;
        else
          wdata[q] := held[q];
        end;
      end;
    elsif merge_src & !(held_state = HELD_PENDING & held_index = merge_src_link) then
      read := true;
      fill := true;
      addr := merge_src_link;
      kind := S1_FILL;
    elsif ahead_src & !merge_src then
      -- a read-ahead of an entry already held or on its way is dropped
      ahead_issue := true;
      if !(held_state != HELD_EMPTY & held_index = ahead_src_link) then
        read := true;
        fill := true;
        addr := ahead_src_link;
        kind := S1_FILL;
      end;
    elsif ring_pend then
      ring_issue := true;
      addr := ring_index;
      if ring_write then
        wr := true;
        for q: bit_t do
          wdata[q] := 0;
        end;
      else
        read := true;
        kind := S1_RING_READ;
        ring_expect := mem[ring_index];
      end;
    end;

    ---------------- stage 2 and stage 1
    ring_ack := false;
    if ring_read_s2 then
      ring_ack := true;
      undefine ring_expect;
    end;
    ring_read_s2 := s1 = S1_RING_READ;
    if ring_read_s2 then
      assert s1_data = ring_expect "ring read does not return the table value in program order";
    end;

    ---------------- held entry
    if HELD_WRITE_UPDATE = 1 & wr & held_state != HELD_EMPTY & held_index = addr then
      held_state := HELD_VALID;
      held := wdata;
    elsif fill then
      held_state := HELD_PENDING;
      held_index := addr;
      undefine held;
    elsif s1 = S1_FILL & held_state = HELD_PENDING then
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
    if wr then
      mem[addr] := wdata;
    end;

    ---------------- report spacing
    if report_choice != 0 then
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
    if merge_issue then
      merge_pend := false;
      undefine merge_link;
      undefine merge_bitmap;
      undefine merge_age;
    elsif merge_pend then
      merge_age := merge_age + 1;
      assert merge_age <= MERGE_WAIT_MAX "report waits too long for its merge";
    elsif merge_src then
      merge_pend := true;
      merge_link := merge_src_link;
      merge_bitmap := merge_src_bitmap;
      merge_age := 0;
    end;

    ahead_pend := ahead_src & !ahead_issue;
    if ahead_pend then
      ahead_link := ahead_src_link;
    else
      undefine ahead_link;
    end;
    hit_gap := hit_choice != 0;

    if ring_issue then
      if ring_write then
        ring_ack := true;
      end;
      ring_pend := false;
      undefine ring_write;
      undefine ring_index;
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
      ring_write := ring_choice >= 3;
      if ring_choice <= 2 then
        ring_index := ring_choice - 1;
      else
        ring_index := ring_choice - 3;
      end;
    end;
  end;
end;
end;
end;

invariant "held entry is current"
  held_state = HELD_VALID -> held = mem[held_index];

invariant "pending entry has its own fill in stage 1"
  held_state = HELD_PENDING -> (s1 = S1_FILL & s1_index = held_index);

liveness "pipeline drains"
  !init_busy & !ahead_pend & !merge_pend & !ring_outstanding & s1 = S1_NONE;
