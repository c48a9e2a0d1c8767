include = ["signoff/ingot_rtmr.limits.toml", "signoff/ingot_rtmr.bumps.toml"]
name = "ingot_rtmr_repair"
design = "repair/design.json"

[files]
synth = "build/repair/synth/ingot_rtmr.v"
def = "build/repair/flow/6_final.def"
gds = "build/repair/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Released views, compared with those that each run rebuilds (make repair-layout, then make
# repair-release-views to renew them)
[[rebuilt]]
committed = "views/release_1.3/*.lib"
built = "build/repair/flow/views/*.lib"

[[rebuilt]]
committed = "views/release_1.3/*.lef"
built = "build/repair/flow/views/*.lef"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/func_ring_node.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The functional ports carry nothing while shifting, and the tester neither drives nor strobes them. Their
# registers are on scan_clk then, so they are timed against it: inputs with the scan budget, outputs held only
# against a change in the far half of the scan period.
[[timing.port]]
name = ["pipe_*", "fiber_*", "ring_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [5.0, 5.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pclk_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw resets from outside, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pclk_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds the resets inactive while it shifts, and scan_clk then clocks every synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_pclk.rst_n_out", "u_reset_sync_core.rst_n_out", "u_reset_sync_ring.rst_n_out"]
modes = ["func"]
reason = "a synchronized reset that another domain sees through a reset synchronizer of its own"

# Asynchronous and static inputs
[[crossing]]
scheme = "synchroniser"
from = ["pipe_rx_elec_idle"]
reason = "RxElecIdle from the PHY, synchronized into pclk and into the always-on core clock"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode select, fixed for the whole of each mode and held by case analysis in both"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "board strap, stable before the ring reset is released"

# FIFO crossings between pclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_adapter.u_fifo.write_gray", "u_rx_adapter.u_fifo.read_gray", "u_tx_adapter.u_fifo.write_gray", "u_tx_adapter.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from = ["u_rx_adapter.u_fifo.g_entry*", "u_tx_adapter.u_fifo.g_entry*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_adapter.overflow_toggle", "u_rx_adapter.ordered_set_row_toggle"]
reason = "RX FIFO overflow and ordered sets in a row inside a flit, events as toggles"

# Ring crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["fiber_stage1_valid", "u_interleaver.fiber_tx_valid", "u_deinterleaver.locked", "u_deinterleaver.hunting"]
reason = "STATUS bits from core registers, each read on its own"

[[crossing]]
scheme = "synchroniser"
from = ["f2h_draining"]
reason = "F2H link state for the TX side's electrical idle, a level that changes once per link event"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.request_clear", "u_ring_node.request_seen", "u_ring_node.event_toggle"]
reason = "snapshot request, clear and acknowledge, and the event toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control_bypass", "u_ring_node.preamble_words"]
reason = "quasi-static settings, taken at the next pair or link start"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snap_corrected", "u_ring_node.snap_uncorrectable", "u_ring_node.snap_latency"]
reason = "counter snapshots, read on ring_clk once the acknowledge is back"

# The repair's runs. The bench holds twelve runs at most, so the runs of the repaired cases form a second bench of
# the same testbench, which coverage and mutants count; make repair-new runs them for pass or fail.
[[extra_bench]]
top = "ingot_rtmr_tb"
files = ["build/repair/tb/ingot_model_pkg.sv", "build/repair/tb/ingot_rtmr_tb.sv"]
plusargs = ["+test=reset_power_on +seed=13", "+test=l1_last_flit +seed=14", "+test=rx_elec_idle_short +seed=14",
  "+test=loopback_full_rate +seed=15", "+test=loopback_ppm +seed=16", "+test=flush_block0 +seed=13",
  "+test=fall_flags +seed=14", "+test=search_timeout +seed=15"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis"

# Power
# The workload run gives the activity. The feed points of each bump (signoff/ingot_rtmr.bumps.toml) are written by
# make bumps from the power grid.
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
