# Scan chains stitched by location after global placement
import os
import sys

import odb
from openroad import Design, Tech

level_dir = os.environ["LEVEL_DIR"]
chain_count = int(os.environ["SCAN_CHAINS"])

tech = Tech()
design = Design(tech)
design.readDb(f"{level_dir}/place_global.odb")
block = design.getBlock()
db = block.getDb()


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"scan_stitch: no master {name}")
    return master


latch_master = find_master("sg13g2_dllrq_1")
tiehi_master = find_master("sg13g2_tiehi")
buffer_master = find_master("sg13g2_buf_2")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm.getNet()


def trace(net):
    """The first gate, port or register that drives a clock net, through buffers."""
    for _ in range(64):
        if net is None:
            return None, None
        for bterm in net.getBTerms():
            return f"port {bterm.getName()}", bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None, None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_inv_")):
            net = driver.findITerm("A").getNet()
            continue
        return driver.getName(), driver
    return None, None


def clock_root(inst):
    """The gate or port at the root of a register's clock, and the clock port behind it."""
    root, source = trace(inst.findITerm("CLK").getNet())
    if root is None or isinstance(source, str):
        return root, source
    gate_clock = source.findITerm("CLK")
    if gate_clock is None:
        return root, None
    _, port = trace(gate_clock.getNet())
    return root, port if isinstance(port, str) else None


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def serpentine(insts):
    """Columns 40 um wide, walked up and down in turn."""
    column = int(40 * block.getDbUnitsPerMicron())

    def key(inst):
        x, y = location(inst)
        index = x // column
        return (index, y if index % 2 == 0 else -y)

    return sorted(insts, key=key)


def connect(inst, pin, net):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


# Scan registers by clock root
# Registers on clk_mem take the last chains of their own, so that no chain crosses
# between clk_mem and the clk_core family, which are asynchronous in functional mode.
domains = {}
ports = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.findMTerm("SCE") is None or master.findMTerm("SCD") is None:
        continue
    root, port = clock_root(inst)
    if root is None or port is None:
        sys.exit(f"scan_stitch: no clock root for {inst.getName()}")
    domains.setdefault(root, []).append(inst)
    ports[root] = port

families = {}
for root in sorted(domains):
    family = "mem" if ports[root] == "clk_mem" else "core"
    families.setdefault(family, []).extend((root, inst) for inst in serpentine(domains[root]))
total = sum(len(members) for members in families.values())
if total < chain_count:
    sys.exit(f"scan_stitch: {total} scan registers for {chain_count} chains")
mem_chains = 0
if "mem" in families:
    mem_chains = max(1, round(chain_count * len(families["mem"]) / total))
split = []
for family, count in (("core", chain_count - mem_chains), ("mem", mem_chains)):
    members = families.get(family, [])
    for index in range(count):
        split.append(members[index * len(members) // count:(index + 1) * len(members) // count])

def port_buffer(port, name, near):
    """A buffer between an input port and a new net, placed near the given point."""
    buffer = odb.dbInst_create(block, buffer_master, f"{name}_buffer")
    buffer.setLocation(*near)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(port_net(port))
    net = odb.dbNet_create(block, name)
    buffer.findITerm("X").connect(net)
    return net


def pin_location(port):
    box = block.findBTerm(port).getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


scan_enable = port_buffer("scan_en", "scan_enable", pin_location("scan_en"))
latch_count = 0
chains = []
for index, chain in enumerate(split):
    # A chain never ends on a synchronizer's first stage
    if "meta" in chain[-1][1].getName():
        for position in range(len(chain) - 2, -1, -1):
            if "meta" not in chain[position][1].getName():
                chain.append(chain.pop(position))
                break

    previous_net = port_buffer(f"scan_in[{index}]", f"scan_chain_in_{index}",
                               pin_location(f"scan_in[{index}]"))
    previous_root = None
    previous_inst = None
    for root, inst in chain:
        # Lockup latch at each change of clock root, transparent while the launching clock is low
        if previous_root is not None and root != previous_root:
            name = f"scan_lockup_{latch_count}"
            latch = odb.dbInst_create(block, latch_master, name)
            tie = odb.dbInst_create(block, tiehi_master, f"{name}_tie")
            x, y = location(previous_inst)
            for cell in (latch, tie):
                cell.setLocation(x, y)
                cell.setPlacementStatus("PLACED")
            tie_net = odb.dbNet_create(block, f"{name}_reset")
            tie.findITerm("L_HI").connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch.findITerm("GATE_N").connect(previous_inst.findITerm("CLK").getNet())
            latch.findITerm("D").connect(previous_net)
            previous_net = odb.dbNet_create(block, f"{name}_q")
            latch.findITerm("Q").connect(previous_net)
            latch_count += 1
        connect(inst, "SCD", previous_net)
        connect(inst, "SCE", scan_enable)
        previous_net = inst.findITerm("Q").getNet()
        if previous_net is None:
            previous_net = odb.dbNet_create(block, f"{inst.getName()}_scan_q")
            inst.findITerm("Q").connect(previous_net)
        previous_root = root
        previous_inst = inst

    # The chain output replaces the RTL's tie on scan_out, which drives all the scan
    # outputs through one net
    out_port = block.findBTerm(f"scan_out[{index}]")
    tie_net = out_port.getNet()
    out_net = odb.dbNet_create(block, f"scan_chain_out_{index}")
    out_port.connect(out_net)
    loads = [iterm for iterm in tie_net.getITerms() if not iterm.isOutputSignal()]
    if not tie_net.getBTerms() and not loads:
        for iterm in list(tie_net.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie_net)
    buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
    x, y = location(previous_inst)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous_net)
    buffer.findITerm("X").connect(out_net)
    chains.append(len(chain))

print(f"scan_stitch: {total} registers in {chain_count} chains {chains}, {mem_chains} on clk_mem, "
      f"{len(domains)} clock roots, {latch_count} lockup latches")
design.writeDb(f"{level_dir}/place_scan.odb")
