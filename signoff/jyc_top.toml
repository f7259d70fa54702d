include = "signoff/jyc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/jyc_top/synth.v"
odb = "build/jyc_top/final.odb"
gds = "build/jyc_top/final.gds"

# Release 2.0: full-load power at the typical corner over the workload window, with
# register groups clocked only in the cycles in which they load (210.1 mW in release 1.2, of which 182.7 mW the four stripes and the macros)
[[goal]]
figure = "power_mw"
max = 160.0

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

# The stripe's window banks, a kit macro inside a hardened block
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Crossings between clk_mem and the clk_core family
[[crossing]]
scheme = "synchroniser"
from = ["u_mem_port.port_up", "u_mem_port.u_req_fifo.read_gray", "u_mem_port.u_req_fifo.read_ptr[2]", "u_mem_port.u_req_fifo.write_gray", "u_mem_port.u_rsp_fifo.read_gray", "u_mem_port.u_rsp_fifo.write_gray", "u_regfile.u_settings_xfer.acknowledge", "u_regfile.u_settings_xfer.need", "u_regfile.u_settings_xfer.request"]
reason = "Gray pointers of the request and read FIFOs, the port's up flag and the settings handshake's toggles, each into a two-flop sync_bits; read_ptr[2] is the Gray pointer's top bit, which synthesis merges with the binary pointer's"

[[crossing]]
scheme = "reset"
from = ["rst_mem_n"]
to = ["u_mem_port.u_mem_reset.held", "u_mem_port.u_mem_reset.meta"]
modes = ["func"]
reason = "the memory port's reset into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_gen.u_reset.held", "u_clock_gen.u_reset.meta"]
modes = ["func"]
reason = "the core reset into its reset synchronizer on ungated clk_core"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_mem_n"]
modes = ["shift"]
reason = "in shift the synchronizers are bypassed and both resets reach every reset pin; the tester changes them only while both clocks are stopped"

[[crossing]]
scheme = "reset"
from = ["u_clock_gen.u_reset.held", "u_mem_port.port_up"]
to = ["u_mem_port.u_owed_reset.meta", "u_mem_port.u_owed_reset.held", "u_mem_port.u_fifo_div2_up.meta", "u_mem_port.u_fifo_div2_up.held"]
reason = "each side's synchronized reset into the other side's reset synchronizer, so that both ends of each FIFO reset together"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_gen.u_reset.held"]
to = ["u_mem_port.u_core_up_sync.meta"]
reason = "the core reset into clk_mem as data through a two-flop sync_bits, so that the memory port sees it on a clk_mem edge and never tears a presented request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.u_settings_xfer.held"]
to = ["u_regfile.u_settings_xfer.mem_base_mem", "u_regfile.u_settings_xfer.mem_outstanding_mem"]
reason = "settings held stable by the core side and taken on clk_mem when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_mem_port.u_req_fifo.storage"]
reason = "request FIFO words, read only once the synchronized write pointer shows them written"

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

# In shift the resets bypass their synchronizers and are timed on the stream budget
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
