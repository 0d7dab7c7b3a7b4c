-- report flow from the per-port report queues of brx_mpcp through the round-robin of
-- brx_alloc_if to the allocator's report receiver, one state per core cycle.  brx launches only
-- on its pin copy of alc_rpt_ready.  the allocator registers the pins, writes the beat into its
-- entries in the next cycle and registers ready from the registered occupancy.  the entries are
-- an occupancy count: order and loss are checked on arrival with a sequence bit per port.

const
  PORTS: 2;
  QUEUE_DEPTH: 2;

type
  port_t: 0..PORTS - 1;
  seq_t: 0..1;
  count_t: 0..RX_ENTRIES;
  queue_t: 0..QUEUE_DEPTH;

var
  -- brx side
  queue_count: array [port_t] of queue_t;
  queue_seq: array [port_t] of seq_t;
  last_port: port_t;
  wait_count: array [port_t] of 0..PORTS;
  ready_copy: boolean;
  rpt_valid: boolean;
  rpt_port: port_t;
  rpt_seq: seq_t;

  -- allocator side
  pin_valid: boolean;
  pin_port: port_t;
  pin_seq: seq_t;
  rx_count: count_t;
  rx_ready: boolean;
  rx_expect_seq: array [port_t] of seq_t;

startstate "reset"
begin
  for p: port_t do
    queue_count[p] := 0;
    queue_seq[p] := 0;
    wait_count[p] := 0;
    rx_expect_seq[p] := 0;
  end;
  last_port := PORTS - 1;
  ready_copy := false;
  rpt_valid := false;
  undefine rpt_port;
  undefine rpt_seq;
  pin_valid := false;
  undefine pin_port;
  undefine pin_seq;
  rx_count := 0;
  rx_ready := false;
end;

-- new_mask: bit p set when brx_mpcp p queues a report
ruleset new_mask: 0..3 do
ruleset pop: boolean do
  rule "core cycle"
    forall p: port_t do ((new_mask >> p) & 1) = 0 | queue_count[p] < QUEUE_DEPTH end
  ==>
  var
    count_next: count_t;
    launch: boolean;
    pick: port_t;
    candidate: port_t;
  begin
    -- allocator entries
    count_next := rx_count;
    if pop & rx_count > 0 then
      count_next := count_next - 1;
    end;
    if pin_valid then
      assert rx_count < RX_ENTRIES "report beat at a full receiver";
      assert pin_seq = rx_expect_seq[pin_port] "report lost, repeated or out of order";
      count_next := count_next + 1;
      rx_expect_seq[pin_port] := 1 - rx_expect_seq[pin_port];
    end;

    -- pin registers
    pin_valid := rpt_valid;
    if rpt_valid then
      pin_port := rpt_port;
      pin_seq := rpt_seq;
    else
      undefine pin_port;
      undefine pin_seq;
    end;

    -- round-robin launch on the registered copy of ready
    launch := false;
    pick := 0;
    if ready_copy then
      for i := 1 to PORTS do
        candidate := (last_port + i) % PORTS;
        if !launch & queue_count[candidate] > 0 then
          launch := true;
          pick := candidate;
        end;
      end;
    end;
    for p: port_t do
      if launch & p != pick & queue_count[p] > 0 then
        wait_count[p] := wait_count[p] + 1;
        assert wait_count[p] < PORTS "round-robin passed a waiting port twice";
      end;
    end;
    if launch then
      rpt_valid := true;
      rpt_port := pick;
      rpt_seq := queue_seq[pick];
      queue_seq[pick] := 1 - queue_seq[pick];
      queue_count[pick] := queue_count[pick] - 1;
      wait_count[pick] := 0;
      last_port := pick;
    else
      rpt_valid := false;
      undefine rpt_port;
      undefine rpt_seq;
    end;

    -- registered ready and its copy
    ready_copy := rx_ready;
    rx_ready := RX_ENTRIES - rx_count >= RX_READY_MIN;
    rx_count := count_next;

    -- new reports from brx_mpcp
    for p: port_t do
      if ((new_mask >> p) & 1) = 1 then
        queue_count[p] := queue_count[p] + 1;
      end;
    end;
  end;
end;
end;

liveness "report flow drains"
  !rpt_valid & !pin_valid & rx_count = 0 & forall p: port_t do queue_count[p] = 0 end;

liveness "ready returns"
  ready_copy;
