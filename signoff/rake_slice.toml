include = "signoff/rake_slice.limits.toml"
design = "designs/rake_slice.json"
patience = 3

[files]
synth = "build/rake_slice/synth.v"
odb = "build/rake_slice/final.odb"
gds = "build/rake_slice/final.gds"

# Power, and with it the drop, is taken over the workload's virus window:
# the longest run of cycles in which every stream is valid, which the bench
# prints as FIGURE virus_from_ns and virus_to_ns. It is the workload's last
# part, the traffic that drew the most of the stimuli measured (cycles 11,397
# to 18,116 of 18,316). Over the whole workload the power would also average
# in the configuration, when no stream is valid (cycles 8 to 4,964), and the
# sustained part of random 16QAM before the virus.
[power]
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's state SRAMs, which the top's testbench needs around the slice
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's extra rules are left out, as at a release of over 10,000 cells.
# On the slice, two of their deck parts had not finished after 2.5 hours
# (run full-slice), while the main rules took under an hour.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/rake_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_slice.shift.sdc"]

# Port budgets of the slice, derived from the top's in its constraints
[[timing.port]]
name = "sym_*"
input_ns = [0.0, 3.9]

[[timing.port]]
name = "cmb_phase"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "cmb_*"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# In shift mode both clocks run at 20 ns, and the ring keeps half the period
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
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "clk*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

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
reason = "rst_ring_n is released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.held_reg", "u_reset_sync.meta_reg"]
reason = "rst_n is released through the clk domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_ready_sync.held_reg", "u_clk_ready_sync.meta_reg"]
reason = "rst_n also resets the slice's ready synchronizer on clk_ring, which holds the ring node busy until two clk_ring edges after the release"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.xfer_rdata[*]_reg"]
to = ["u_ring_node.read_data[*]_reg"]
reason = "read data is held from the acknowledge until the next transfer, and is taken only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bus_addr[*]_reg", "bus_write_reg"]
to = ["u_regs.shadow_gain[*]_reg", "u_regs.shadow_map[*]_reg", "u_ring_node.xfer_rdata[*]_reg"]
reason = "address and direction are held from before the request until the acknowledge has fallen, and are used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["bus_wdata[*]_reg"]
to = ["u_regs.shadow_gain[*]_reg", "u_regs.shadow_map[*]_reg"]
reason = "write data is held from before the request until the acknowledge has fallen, and is written only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["*_reg"]
to = ["scan_out"]
reason = "the last scan chain ends on whichever clk_ring flop its placement order puts last (a ring node flop under u_ring_node in run z, the node's write data bus_wdata[3] in run rb), and scan_out is read only in shift mode, where both clocks come from the tester"
