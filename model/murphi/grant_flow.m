-- grant flow from the allocator to the grant receivers of two ports, one state per core cycle.
-- the allocator launches only on its pin copy of alc_gnt_ready[p]; brx registers the grant pins,
-- writes the beat into receiver p in the next cycle and registers ready from the registered
-- occupancy.  receiver entries are an occupancy count: order and loss are checked on arrival
-- with a sequence bit per port.

const
  PORTS: 2;

type
  port_t: 0..PORTS - 1;
  seq_t: 0..1;
  count_t: 0..RX_ENTRIES;
  choice_t: 0..PORTS;

var
  -- allocator side
  alc_ready_copy: array [port_t] of boolean;
  alc_valid: boolean;
  alc_port: port_t;
  alc_seq: seq_t;
  alc_next_seq: array [port_t] of seq_t;

  -- brx side
  pin_valid: boolean;
  pin_port: port_t;
  pin_seq: seq_t;
  rx_count: array [port_t] of count_t;
  rx_ready: array [port_t] of boolean;
  rx_expect_seq: array [port_t] of seq_t;

startstate "reset"
begin
  for p: port_t do
    alc_ready_copy[p] := false;
    alc_next_seq[p] := 0;
    rx_count[p] := 0;
    rx_ready[p] := false;
    rx_expect_seq[p] := 0;
  end;
  alc_valid := false;
  undefine alc_port;
  undefine alc_seq;
  pin_valid := false;
  undefine pin_port;
  undefine pin_seq;
end;

-- send: 0 none, p + 1 grant for port p; pop: bit p set when checker p takes an entry
ruleset send: choice_t do
ruleset pop_mask: 0..3 do
  rule "core cycle"
    send = 0 | alc_ready_copy[send - 1]
  ==>
  var
    count_next: array [port_t] of count_t;
    pop: array [port_t] of boolean;
  begin
    for p: port_t do
      pop[p] := ((pop_mask >> p) & 1) = 1;
    end;

    -- receiver entries: checker pops, pin register pushes
    for p: port_t do
      count_next[p] := rx_count[p];
      if pop[p] & rx_count[p] > 0 then
        count_next[p] := count_next[p] - 1;
      end;
    end;
    if pin_valid then
      assert rx_count[pin_port] < RX_ENTRIES "grant beat at a full receiver";
      assert pin_seq = rx_expect_seq[pin_port] "grant lost, repeated or out of order";
      count_next[pin_port] := count_next[pin_port] + 1;
      rx_expect_seq[pin_port] := 1 - rx_expect_seq[pin_port];
    end;

    -- registered ready, from the registered occupancy
    for p: port_t do
      alc_ready_copy[p] := rx_ready[p];
      rx_ready[p] := RX_ENTRIES - rx_count[p] >= RX_READY_MIN;
      rx_count[p] := count_next[p];
    end;

    -- pin registers
    pin_valid := alc_valid;
    if alc_valid then
      pin_port := alc_port;
      pin_seq := alc_seq;
    else
      undefine pin_port;
      undefine pin_seq;
    end;

    -- allocator launch
    if send = 0 then
      alc_valid := false;
      undefine alc_port;
      undefine alc_seq;
    else
      alc_valid := true;
      alc_port := send - 1;
      alc_seq := alc_next_seq[send - 1];
      alc_next_seq[send - 1] := 1 - alc_next_seq[send - 1];
    end;
  end;
end;
end;

invariant "no grant beyond the entries"
  forall p: port_t do rx_count[p] <= RX_ENTRIES end;

-- every grant sent is eventually taken, and each port can always be sent to again
liveness "grant flow drains"
  !alc_valid & !pin_valid & forall p: port_t do rx_count[p] = 0 end;

liveness "port 0 ready returns"
  alc_ready_copy[0];

liveness "port 1 ready returns"
  alc_ready_copy[1];
