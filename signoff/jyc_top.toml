include = "signoff/jyc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jyc_top/synth.v"
odb = "build/jyc_top/final.odb"
gds = "build/jyc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jyc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jyc_top.sdc"]

[[macro]]
name = "jyc_stripe"
lef = "build/jyc_stripe/views/jyc_stripe.lef"
gds = "build/jyc_stripe/final.gds"
lib = { slow = "build/jyc_stripe/handoff/jyc_stripe_slow.lib", typical = "build/jyc_stripe/handoff/jyc_stripe_typ.lib", fast = "build/jyc_stripe/handoff/jyc_stripe_fast.lib" }

# Scan lockup latches, one at each change of clock root along a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the chains' clock roots, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan chains are stitched after synthesis"

# Shift mode keeps the functional port budgets: the tester drives the same pins
[[timing.port]]
name = "cin_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "yc_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 50

# Scan data on the stream budgets of the chain's clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Clocks, resets and the static test control
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
