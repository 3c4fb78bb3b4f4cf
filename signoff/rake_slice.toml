include = "signoff/rake_slice.limits.toml"
design = "designs/rake_slice.json"
patience = 3

[files]
synth = "build/rake_slice/synth.v"
odb = "build/rake_slice/final.odb"
gds = "build/rake_slice/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
