include = ["signoff/rake_top.limits.toml", "signoff/rake_top.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rake_top/synth.v"
odb = "build/rake_top/final.odb"
gds = "build/rake_top/final.gds"

# Power, and with it the drop, is taken over the workload's virus window:
# the longest run of cycles in which every stream is valid, which the bench
# prints as FIGURE virus_from_ns and virus_to_ns. It is the workload's last
# part, the traffic that drew the most of the stimuli measured (cycles 11,397
# to 18,116 of 18,316). Over the whole workload the power would also average
# in the configuration, when no stream is valid (cycles 8 to 4,964), and the
# sustained part of random 16QAM before the virus. The window's keys stand in
# signoff/rake_top.power.toml, in the [power] table with the feed points.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rake_slice"
lef = "build/rake_slice/views/rake_slice.lef"
gds = "build/rake_slice/final.gds"
lib = { slow = "build/rake_slice/views/rake_slice_slow.lib", typical = "build/rake_slice/views/rake_slice_typ.lib", fast = "build/rake_slice/views/rake_slice_fast.lib" }

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# On the slice, two of their deck parts had not finished after 2.5 hours
# (run full-slice), while the main rules took under an hour.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/rake_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_top.shift.sdc"]

# Port budgets in shift mode, where both clocks run at 20 ns
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports: static in functional mode, the tester's budget in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan is added by the flow: flops are swapped at the floorplan and the
# chains stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the last clk flop and the first clk_ring flop of the last scan chain"

# Clock-domain crossings of the ring port (Interface specification, section
# Configuration ring)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_ack_sync.d_reg", "u_ring_node.xfer_req_reg"]
reason = "the transfer request and its acknowledge each cross through a two-flop synchronizer of rake_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset_sync.held_reg", "u_ring_reset_sync.meta_reg"]
reason = "rst_ring_n is released through the top's ring-domain reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.held_reg", "u_reset_sync.meta_reg"]
reason = "rst_n is released through the top's clk-domain reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_ready_sync.held_reg", "u_clk_ready_sync.meta_reg"]
reason = "rst_n also resets the top's ready synchronizer on clk_ring, which holds the ring node busy until two clk_ring edges after the release"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
to = ["u_slice_*.rst_n", "u_slice_*.rst_ring_n"]
reason = "each slice takes both raw resets to reset synchronizers of its own, which the slice's sign-off run checks as reset crossings"

[[crossing]]
scheme = "static"
from = ["*_reg", "u_slice_*.scan_out"]
to = ["scan_out"]
reason = "the last chain ends on whichever clk_ring flop its placement order puts last (bus_wdata in run h-top, u_ring_node.read_data in run i-top), and scan_out is read only in shift mode, where both clocks come from the tester"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_rdata[*]_reg"]
to = ["u_ring_node.read_data[*]_reg"]
reason = "read data is held from the acknowledge until the next transfer, and is taken only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bus_addr[*]_reg", "bus_write_reg", "bus_wdata[*]_reg"]
reason = "address, direction and write data are held from before the request until the acknowledge has fallen, and the top's registers, skip counters, LLR units and state SRAMs use them only after the synchronized request, or while a write taken after it stays open"
