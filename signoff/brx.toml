include = "signoff/brx.limits.toml"
design = "design.json"

# the full design has about 170,000 cells after the tree
patience = 4

[files]
synth = "build/brx/synth.v"
odb = "build/brx/final.odb"
gds = "build/brx/final.gds"

[[mode]]
name = "func_10g"
sdc = ["constraints/brx_func_10g.sdc"]

[[mode]]
name = "func_1g"
sdc = ["constraints/brx_func_1g.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brx_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched by location after it; the RTL has the scan ports only"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wr_gray", "u_fifo*.rd_gray"]
to = ["u_fifo*.u_sync_wr_gray.meta", "u_fifo*.u_sync_rd_gray.meta"]
reason = "the FIFO pointers are 7-bit Gray codes that cross through two-flop synchronizers (the brx block specification, section Line-to-core FIFO)"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.wr_flush_req", "u_fifo*.wr_flush_ack", "u_fifo*.rd_flush_req", "u_fifo*.rd_flush_ack"]
to = ["u_fifo*.u_sync_wr_flush.meta", "u_fifo*.u_sync_rd_flush.meta"]
reason = "the flush request and acknowledge of each FIFO side are single bits of a four-phase handshake through two-flop synchronizers (the brx block specification, section Flush handshake)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.tag_mem"]
to = ["u_fifo*.pend_tag"]
gated_by = ["u_fifo*.wr_gray"]
reason = "the tag column of the FIFO entries is kept in flops and read, like the data words, only at entries below the synchronized Gray write pointer (the brx block specification, section Line-to-core FIFO)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_lane_en"]
to = ["u_lane*.u_enable_sync.meta"]
reason = "a lane enable or disable passes the lane's two-flop synchronizer before the lane acts on it (the brx block specification, section Rate change)"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.status_lock", "u_lane*.status_burst"]
to = ["u_ring.u_status_sync.meta"]
reason = "the lock and burst bits of LANE_STATUS each pass a two-flop synchronizer on ring_clk and are read as independent bits (the brx block specification, section Rate change; the brx interface specification, section Register map)"

[[crossing]]
scheme = "synchroniser"
from = ["u_checker*.window_end_toggle"]
to = ["u_lane*.u_window_sync.meta"]
reason = "the checker signals the window end of the current grant as one toggle, which the lane takes through a two-flop synchronizer to end its burst (the brx interface specification, section Grants)"

[[crossing]]
scheme = "qualified"
from = ["u_checker*.window_end_tag"]
to = ["u_lane*.window_tag"]
gated_by = ["u_checker*.window_end_toggle"]
reason = "the checker sets the burst tag of the window end in the cycle in which it flips the toggle and holds it for at least 32 core cycles, more than the three lane cycles at 1G in which the lane takes it on the change of its synchronized toggle (the brx interface specification, section Grants)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.br_req", "u_ring.u_bridge.ack"]
to = ["u_ring.u_bridge.u_req_sync.meta", "u_ring.u_ack_sync.meta"]
reason = "the ring bridge's request and acknowledge are toggles, each through a two-flop synchronizer (the brx block specification, section Minimum lengths)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.br_table", "u_ring.br_write", "u_ring.br_sel", "u_ring.br_port", "u_ring.br_index", "u_ring.tbl_data"]
to = ["u_ring.u_bridge.state", "u_ring.u_bridge.sched", "u_ring.u_bridge.port_select", "u_ring.u_bridge.counter_select", "u_ring.u_bridge.mpcp_tbl_write", "u_ring.u_bridge.mpcp_tbl_sel", "u_ring.u_bridge.mpcp_tbl_index", "u_ring.u_bridge.mpcp_tbl_wdata"]
gated_by = ["u_ring.br_req"]
reason = "the command fields and TBL_DATA words are held from before the request toggle until the acknowledge returns, because TBL_STATUS.busy is 1 while the toggle differs from the synchronized acknowledge, TBL_CMD and TBL_DATA writes are not taken while busy is 1, and a ring reset, with or without the pair resets, clears the toggle and these fields only while the core reset is asserted as well, when the core's acknowledge follows the toggle. The core takes them only when its synchronized request differs from its acknowledge (the brx interface specification, section Table access; the brx block specification, sections Minimum lengths and Ring reset alone)"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.rst"]
to = ["u_ring.u_core_rst_sync.meta"]
reason = "the ring bridge takes the core reset through a two-flop synchronizer on ring_clk and clears its request toggle only while it is asserted, when the core's acknowledge follows the toggle (the brx block specification, section Minimum lengths)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_bridge.rdata"]
to = ["u_ring.resp_data", "u_ring.tbl_data"]
gated_by = ["u_ring.u_bridge.ack"]
reason = "the core sets the read data with its acknowledge toggle and holds it until the next request, and the ring side takes it only once the synchronized acknowledge equals its request (the brx interface specification, section Table access; the brx block specification, section Minimum lengths)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mux_a.en10", "u_mux_a.en1", "u_mux_b.en10", "u_mux_b.en1"]
to = ["u_mux_a.en1_meta", "u_mux_a.en10_meta", "u_mux_b.en1_meta", "u_mux_b.en10_meta"]
gated_by = ["u_ring.cfg_rate_1g"]
reason = "each enable synchronizer of a glitch-free mux requests its gate only while the rate select names its source and the other source's synchronized enable is low, so one gate closes before the other opens (the brx block specification, section Glitch-free mux)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_rate_1g"]
to = ["u_mux_a.en1_meta", "u_mux_a.en10_meta", "u_mux_b.en1_meta", "u_mux_b.en10_meta"]
gated_by = ["u_mux_a.en10", "u_mux_a.en1", "u_mux_b.en10", "u_mux_b.en1"]
reason = "the rate select of a pair reaches its glitch-free mux only through the two enable synchronizers, each gated by the other source's enable (the brx block specification, sections Glitch-free mux and Rate change)"

[[crossing]]
scheme = "static"
from = ["u_ring.cfg_rate_1g"]
to = ["u_lane*.active", "u_lane*.status_lock", "u_lane*.status_burst", "u_lane*.u_corr_gate.u_icg.ENA", "u_lane*.u_block_align.bad_count", "u_lane*.u_block_align.bad_history", "u_lane*.u_block_align.block_valid", "u_lane*.u_block_align.burst_mark", "u_lane*.u_block_align.check_valid", "u_lane*.u_block_align.cut", "u_lane*.u_block_align.cw_out_data", "u_lane*.u_block_align.cw_out_valid", "u_lane*.u_block_align.cw_out_start", "u_lane*.u_block_align.cw_out_end", "u_lane*.u_block_align.draining", "u_lane*.u_block_align.position", "u_lane*.u_block_align.quiet_count", "u_lane*.u_block_align.state", "u_lane*.u_rx8b10b.align", "u_lane*.u_rx8b10b.bad_history", "u_lane*.u_rx8b10b.burst", "u_lane*.u_rx8b10b.burst_seen_start", "u_lane*.u_rx8b10b.comma_count", "u_lane*.u_rx8b10b.end_bytes", "u_lane*.u_rx8b10b.end_error", "u_lane*.u_rx8b10b.end_pending", "u_lane*.u_rx8b10b.end_runt", "u_lane*.u_rx8b10b.frame_bytes", "u_lane*.u_rx8b10b.frame_error", "u_lane*.u_rx8b10b.frame_state", "u_lane*.u_rx8b10b.frame_tq", "u_lane*.u_rx8b10b.in_burst", "u_lane*.u_rx8b10b.pre_count", "u_lane*.u_rx8b10b.sync_ok", "u_lane*.u_rx8b10b.tq_count", "u_lane*.u_rx8b10b.tq_phase", "u_lane*.u_rx8b10b.word", "u_lane*.u_rx8b10b.word_bytes", "u_lane*.u_rx8b10b.wr_data", "u_lane*.u_rx8b10b.wr_tag", "u_lane*.u_rx8b10b.wr_valid", "u_fifo*.tag_mem", "u_fifo*.u_sram.u_mem.wdata_in", "u_fifo*.u_sram.u_mem.wen_in", "u_fifo*.wr_ptr", "u_fifo*.wr_gray", "u_fifo*.wr_room"]
reason = "the rate of a pair is changed only while both of its lanes are disabled, and a disabled lane holds a local reset and writes nothing into its FIFO (the brx block specification, section Rate change)"

[[crossing]]
scheme = "static"
from = ["u_ring.cfg_sp", "u_ring.cfg_sp_thresh", "u_ring.cfg_lock_hits"]
to = ["u_lane*.u_sync_corr.g_distance[*].lower_count", "u_lane*.u_sync_corr.g_distance[*].upper_count", "u_lane*.u_sync_corr.hits", "u_lane*.u_sync_corr.lock_valid", "u_lane*.u_sync_corr.locked"]
reason = "the sync pattern, its threshold and the lock hits are changed only while the lanes that read them are disabled (the brx block specification, section Rate change; the brx interface specification, section Register map)"

[[crossing]]
scheme = "static"
from = ["u_ring.cfg_bd", "u_ring.cfg_ebd", "u_ring.cfg_bd_thresh", "u_ring.cfg_ebd_thresh"]
to = ["u_lane*.u_block_align.bd_lower", "u_lane*.u_block_align.bd_upper", "u_lane*.u_block_align.ebd_lower", "u_lane*.u_block_align.ebd_upper", "u_lane*.u_block_align.bad_count", "u_lane*.u_block_align.bad_history", "u_lane*.u_block_align.burst_mark", "u_lane*.u_block_align.position", "u_lane*.u_block_align.quiet_count", "u_lane*.u_block_align.state", "u_lane*.u_block_align.cw_out_data", "u_lane*.u_block_align.cw_out_start", "u_lane*.u_block_align.cw_out_end", "u_lane*.u_block_align.draining"]
reason = "the burst delimiter patterns and their thresholds are changed only while the lanes that read them are disabled (the brx block specification, section Rate change; the brx interface specification, section Register map)"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.bd_toggle"]
to = ["u_ingress*.u_bd_sync.meta"]
reason = "the lane toggles a flag for each BURST entry that it writes at 10G, and ingress latches bd_time when the synchronized flag changes (the brx block specification, section Receive time and RTT)"

[[crossing]]
scheme = "static"
from = ["u_ring.cfg_guard", "u_ring.cfg_win_margin"]
to = ["u_checker*.head_early_q", "u_checker*.head_late_q", "u_checker*.next_early_q", "u_checker*.next_late_q", "u_checker*.current_close_q"]
reason = "the guard and window margin are changed only while every lane is disabled and no grant is queued or current (the brx interface specification, section Register map; the brx block specification, section Rate change)"

[[crossing]]
scheme = "static"
from = ["u_ring.cfg_idle_run"]
to = ["u_lane*.u_rx8b10b.burst", "u_lane*.u_rx8b10b.burst_seen_start", "u_lane*.u_rx8b10b.in_burst"]
reason = "the idle run is changed only while the lanes that read it are disabled (the brx block specification, section Rate change)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.meta", "u_rst_core.rst"]
modes = ["func_10g", "func_1g"]
reason = "asynchronous core reset, asserted asynchronously and released through the core_clk reset synchronizer (the brx block specification, section Resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "lane_a_rst_n", "lane_b_rst_n"]
to = ["u_rst_ring.meta", "u_rst_ring.rst", "u_rst_cfg.meta", "u_rst_cfg.rst", "u_rst_a.meta", "u_rst_a.rst", "u_rst_b.meta", "u_rst_b.rst", "u_hold_a.meta", "u_hold_a.rst", "u_hold_b.meta", "u_hold_b.rst", "u_mux_a.u_rst1.meta", "u_mux_a.u_rst1.rst", "u_mux_b.u_rst1.meta", "u_mux_b.u_rst1.rst", "u_mux_a.u_rst10.meta", "u_mux_a.u_rst10.rst", "u_mux_b.u_rst10.meta", "u_mux_b.u_rst10.rst"]
modes = ["func_10g", "func_1g"]
reason = "asynchronous ring and pair resets, asserted asynchronously and released through reset synchronizers in each domain, alone or combined for the configuration and the glitch-free muxes (the brx block specification, sections Resets and Power-up reset)"

[[crossing]]
scheme = "reset"
from = ["u_hold_a.rst", "u_hold_b.rst"]
to = ["u_start_a.meta", "u_start_a.rst", "u_start_b.meta", "u_start_b.rst"]
modes = ["func_10g", "func_1g"]
reason = "the power-up hold on pcs10_clk sets the lane-start reset synchronizer, which releases through its own two stages on the lane clock (the brx block specification, section Power-up reset)"

# Clock, reset and test inputs come from the chip's clock and reset buffers,
# the same drive as the other inputs.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# In shift every port is timed to scan_clk with the tester's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The line clocks stay defined in shift for the mux enable synchronizers.
[[timing.clock]]
name = "pcs10_clk"
modes = ["shift"]
period_ns = 3.103
uncertainty_ns = [0.008, 0.093]

[[timing.clock]]
name = "pcs1_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.240]

# coverage points that no input reaches
[[coverage.exclude]]
module = "brx_block_align"
text = ["default: begin"]
reason = "state is only ever assigned RESTART, HUNT, WAIT or BURST, and every one of them has its own case item"

[[coverage.exclude]]
module = "brx_ring_node"
text = ["default: state <= ST_RECEIVE;"]
reason = "state is only ever assigned one of the five listed states, and every one of them has its own case item"

[[coverage.exclude]]
module = "brx_ingress"
text = ["if (word_count != 8'hFF) begin"]
reason = "both lanes stop writing the data words of a frame after its first error, and a frame longer than 1522 bytes is an error, so ingress counts at most 192 words of a frame and the word count never reaches 255"

[[coverage.exclude]]
module = "brx_store"
text = ["if (start_held & take_now) begin", "if (pop & ~take_now) begin"]
reason = "brx_egress launches a frame only when its issue count of the previous frame is at most one, and that count runs one cycle ahead of the store's own read count, so a start never finds more than one word of a frame left to issue and is never held"

[[coverage.exclude]]
module = "brx_alloc_if"
text = ["end else if ((overflow != 4'd0) && (cnt_gnt_overflow != 16'hFFFF)) begin"]
reason = "a grant reaches a full receiver only when the allocator breaks the handshake rule of the interface specification, and that fails the no_overflow assertion, so no passing run can count it"

# mutants
[[mutants.keep]]
module = "brx_rx8b10b"
reason = "Yosys writes the byte packing word[8 * word_bytes +: 8] as a part-select of the 8-bit code byte with a negative base, which Verilator reads as the whole byte at bit 0 instead of per bit, so bytes 1 to 6 of every 1G word are lost and every 1G frame fails its CRC (test=rates and test=errors); the source form simulates correctly in Verilator, and the Yosys form does in Icarus"
