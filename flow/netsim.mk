# netlist simulations: four-state reset, mux switching and the REPORT bound
NETLIST ?= build/flow/results/asap7/brx/base/6_final.v
NETSIM_BUILD = build/netsim
NETSIM_THREADS ?= 4

.PHONY: four-state mux-switch report-bound four-state-bad mux-switch-bad report-bound-bad

four-state:
	scripts/netlist_sim/four_state.sh $(NETLIST) $(NETSIM_BUILD)/four_state

mux-switch:
	scripts/netlist_sim/mux_switch.sh $(NETLIST) $(NETSIM_BUILD)/mux_switch

report-bound:
	NETSIM_THREADS=$(NETSIM_THREADS) scripts/netlist_sim/report_bound.sh $(NETLIST) \
	  $(NETSIM_BUILD)/report_bound

# Each check must fail on a copy of the netlist with one fault in it.

# ring reset synchronizer with its asynchronous reset cut
four-state-bad:
	mkdir -p $(NETSIM_BUILD)/bad
	python3 scripts/netlist_sim/netlist_edit.py $(NETLIST) $(NETSIM_BUILD)/bad/ring_reset_cut.v \
	  --connect u_rst_ring.meta SETN "1'b1" --connect u_rst_ring.rst SETN "1'b1"
	! scripts/netlist_sim/four_state.sh $(NETSIM_BUILD)/bad/ring_reset_cut.v \
	  $(NETSIM_BUILD)/four_state_bad
	grep -q "^control ring_out_valid: " $(NETSIM_BUILD)/four_state_bad/run.log

# The gates of mux A follow the rate register directly, so both can be open
# at once.
mux-switch-bad:
	mkdir -p $(NETSIM_BUILD)/bad
	python3 scripts/netlist_sim/netlist_edit.py $(NETLIST) $(NETSIM_BUILD)/bad/mux_a_bypass.v \
	  --connect u_mux_a.u_gate10 ENA "{u_ring.cfg_rate_1g[0]:QN}" \
	  --connect u_mux_a.u_gate1 ENA "~{u_ring.cfg_rate_1g[0]:QN}"
	! scripts/netlist_sim/mux_switch.sh $(NETSIM_BUILD)/bad/mux_a_bypass.v \
	  $(NETSIM_BUILD)/mux_switch_bad
	grep -q "ERROR: pair 0 lane clock .* pulse of" $(NETSIM_BUILD)/mux_switch_bad/run.log
	! grep -q "ERROR: pair 1 " $(NETSIM_BUILD)/mux_switch_bad/run.log

# six more stages on every write pointer synchronizer of the four FIFOs,
# each of which delays a REPORT by one core cycle: 22 cycles on the r015
# netlist become 28. One stage (the first form of this input, made when the
# bound read 26) gave 23 after the latency fix, under the limit, so the bad
# input no longer failed.
REPORT_BAD_DELAYS = --stages 6 $(foreach fifo,0 1 2 3,$(foreach bit,0 1 2 3 4 5 6, \
  --delay u_fifo$(fifo).u_sync_wr_gray.meta[$(bit)] D))

report-bound-bad:
	mkdir -p $(NETSIM_BUILD)/bad
	python3 scripts/netlist_sim/netlist_edit.py $(NETLIST) $(NETSIM_BUILD)/bad/fifo_sync_stage.v \
	  $(REPORT_BAD_DELAYS)
	! NETSIM_THREADS=$(NETSIM_THREADS) scripts/netlist_sim/report_bound.sh \
	  $(NETSIM_BUILD)/bad/fifo_sync_stage.v $(NETSIM_BUILD)/report_bound_bad \
	  > $(NETSIM_BUILD)/report_bound_bad.log
	grep -q "FAIL: .*report_cycles [0-9]* above 26" $(NETSIM_BUILD)/report_bound_bad.log
