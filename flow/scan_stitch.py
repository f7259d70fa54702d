# Scan chains stitched by location after global placement
import fnmatch
import json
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
dbu = block.getDbUnitsPerMicron()


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"scan_stitch: no master {name}")
    return master


latch_master = find_master("sg13g2_dllrq_1")
tiehi_master = find_master("sg13g2_tiehi")
buffer_master = find_master("sg13g2_buf_2")
out_buffer_master = find_master("sg13g2_buf_4")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        sys.exit(f"scan_stitch: no port {name}")
    return bterm.getNet()


def is_fine_gate(inst):
    """Fine gates (u_fg_*) sit below a root gate (u_cg_*); any other clock gate is an error."""
    if inst.getMaster().getName() != "sg13g2_slgcp_1":
        return False
    fine = fnmatch.fnmatch(inst.getName(), "*u_fg_*")
    root = fnmatch.fnmatch(inst.getName(), "*u_cg_*")
    if fine == root:
        sys.exit(f"scan_stitch: clock gate {inst.getName()} is neither a root gate nor a fine gate")
    return fine


fine_gated = set()


def trace(net, register=None):
    """The first root gate, port or register that drives a clock net, through buffers and fine gates."""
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
        if is_fine_gate(driver):
            if register is not None:
                fine_gated.add(register)
            net = driver.findITerm("CLK").getNet()
            continue
        return driver.getName(), driver
    return None, None


def clock_root(net, register=None):
    """The root gate or port at the root of a clock net, and the clock port behind it."""
    root, source = trace(net, register)
    if root is None or isinstance(source, str):
        return root, source
    gate_clock = source.findITerm("CLK")
    if gate_clock is None:
        return root, None
    _, port = trace(gate_clock.getNet())
    return root, port if isinstance(port, str) else None


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def connect(iterm, net):
    if iterm.getNet() is not None:
        iterm.disconnect()
    iterm.connect(net)


class Register:
    def __init__(self, inst):
        self.inst = inst
        self.name = inst.getName()
        self.length = 1
        self.first_root, self.first_port = clock_root(inst.findITerm("CLK").getNet(), self.name)
        self.last_root, self.last_port = self.first_root, self.first_port
        self.clock_net = inst.findITerm("CLK").getNet()
        self.location = center(inst.getBBox())

    def connect_input(self, net, enable):
        connect(self.inst.findITerm("SCD"), net)
        connect(self.inst.findITerm("SCE"), enable)

    def output_net(self):
        q = self.inst.findITerm("Q")
        if q.getNet() is None:
            q.connect(odb.dbNet_create(block, f"{self.name}_scan_q"))
        return q.getNet()


def outside(inst, point):
    """A point two rows beyond the keep-out of a macro, across the edge nearest to the given point."""
    box = inst.getBBox()
    x, y = point
    step = int((float(os.environ["MACRO_HALO"]) + 2 * 3.78) * dbu)
    distances = {
        (box.xMin() - step, y): x - box.xMin(),
        (box.xMax() + step, y): box.xMax() - x,
        (x, box.yMin() - step): y - box.yMin(),
        (x, box.yMax() + step): box.yMax() - y,
    }
    return min(distances, key=distances.get)


released = set()


class Segment:
    """One chain of a hardened partition, from its instance's scan_in pin to its scan_out pin."""

    def __init__(self, inst, index, summary):
        self.inst = inst
        self.index = index
        self.name = f"{inst.getName()}/scan_in[{index}]"
        self.length = summary["length"]
        first_clock = inst.findITerm(summary["first_clock"]["port"])
        last_clock = inst.findITerm(summary["last_clock"]["port"])
        self.first_root, self.first_port = clock_root(first_clock.getNet())
        self.last_root, self.last_port = clock_root(last_clock.getNet())
        self.clock_net = last_clock.getNet()
        self.scan_in = inst.findITerm(f"scan_in[{index}]")
        self.scan_out = inst.findITerm(f"scan_out[{index}]")
        self.location = outside(inst, center(self.scan_out.getBBox()))

    def connect_input(self, net, enable):
        if self.scan_in.getNet() is not None:
            released.add(self.scan_in.getNet().getName())
        connect(self.scan_in, net)

    def output_net(self):
        if self.scan_out.getNet() is None:
            self.scan_out.connect(odb.dbNet_create(block, f"{self.inst.getName()}_scan_out_{self.index}"))
        return self.scan_out.getNet()


def serpentine(registers):
    """Columns 40 um wide, walked up and down in turn."""
    column = 40 * dbu

    def key(register):
        x, y = register.location
        index = x // column
        return (index, y if index % 2 == 0 else -y)

    return sorted(registers, key=key)


# Scan registers by clock root
domains = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.findMTerm("SCE") is None or master.findMTerm("SCD") is None:
        continue
    register = Register(inst)
    if register.first_root is None or register.first_port is None:
        sys.exit(f"scan_stitch: no clock root for {inst.getName()}")
    domains.setdefault(register.first_root, []).append(register)

# Chains of hardened partitions
# Each partition's own stitch leaves scan_chains.json in its build folder, beside this level's.
segments = []
for inst in sorted(block.getInsts(), key=lambda inst: (center(inst.getBBox()), inst.getName())):
    master = inst.getMaster()
    if not master.isBlock() or master.findMTerm("scan_in[0]") is None:
        continue
    summary_path = os.path.join(os.path.dirname(level_dir), master.getName(), "scan_chains.json")
    if not os.path.exists(summary_path):
        sys.exit(f"scan_stitch: no chain summary {summary_path} for {inst.getName()}")
    with open(summary_path) as summary_file:
        summary = json.load(summary_file)
    for index, chain in enumerate(summary["chains"]):
        segment = Segment(inst, index, chain)
        if None in (segment.first_root, segment.first_port, segment.last_root, segment.last_port):
            sys.exit(f"scan_stitch: no clock root for {segment.name}")
        segments.append(segment)

# Partition chain links
# The RTL links the partitions' chains: each one's scan_in is driven, through buffers,
# by a scan_in port, which starts a chain, or by the scan_out of the chain before it.
def chain_source(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0]
        if driver.getInst().getMaster().getName().startswith("sg13g2_buf_"):
            net = driver.getInst().findITerm("A").getNet()
            continue
        return driver
    return None


groups = {}
followers = {}
by_output = {(segment.inst.getName(), f"scan_out[{segment.index}]"): segment for segment in segments}
for segment in segments:
    source = chain_source(segment.scan_in.getNet())
    if isinstance(source, str) and source.startswith("scan_in["):
        groups[int(source[len("scan_in["):-1])] = [segment]
    elif source is not None and not isinstance(source, str) \
            and (source.getInst().getName(), source.getMTerm().getName()) in by_output:
        followers[by_output[(source.getInst().getName(), source.getMTerm().getName())].name] = segment
    else:
        sys.exit(f"scan_stitch: {segment.name} is not linked to a scan_in port or another partition chain")
for group in groups.values():
    while group[-1].name in followers:
        if group[-1].last_root != followers[group[-1].name].first_root:
            sys.exit(f"scan_stitch: {group[-1].name} and the chain after it are on different clocks")
        group.append(followers.pop(group[-1].name))
if sum(len(group) for group in groups.values()) != len(segments):
    sys.exit("scan_stitch: partition chains linked in a loop or to no scan_in port")

# Families
# Registers on clk_mem take the last chains of their own, so that no chain crosses
# between clk_mem and the clk_core family, which are asynchronous in functional mode.
registers = {}
for root in sorted(domains):
    for register in serpentine(domains[root]):
        registers.setdefault("mem" if register.first_port == "clk_mem" else "core", []).append(register)
partitions = {}
for segment in segments:
    partitions.setdefault("mem" if segment.first_port == "clk_mem" else "core", []).append(segment)
lengths = {family: sum(element.length for element in registers.get(family, []) + partitions.get(family, []))
           for family in ("core", "mem")}
total = lengths["core"] + lengths["mem"]
if total < chain_count:
    sys.exit(f"scan_stitch: {total} scan registers for {chain_count} chains")
mem_chains = 0
if lengths["mem"]:
    mem_chains = max(1, round(chain_count * lengths["mem"] / total))


def fill(bases, count):
    """Register counts that bring chains, which start with the given partition lengths, to one length."""
    level = min(bases)
    while sum(max(0, level - base) for base in bases) < count:
        level += 1
    counts = [max(0, level - 1 - base) for base in bases]
    for index in reversed(range(len(bases))):
        if sum(counts) == count:
            break
        if bases[index] < level:
            counts[index] += 1
    return counts


# Balanced split
# A chain takes the partition chains that the RTL links to its scan_in port first, then
# as many of its own registers as bring it to the common length.
split = []
first_index = 0
for family, count in (("core", chain_count - mem_chains), ("mem", mem_chains)):
    if count == 0:
        continue
    members = registers.get(family, [])
    family_groups = [groups.get(index, []) for index in range(first_index, first_index + count)]
    if any(segment.first_port != ("clk_mem" if family == "mem" else "clk_core")
           for group in family_groups for segment in group):
        sys.exit(f"scan_stitch: a partition chain is linked to a {family} chain on another clock")
    counts = fill([sum(segment.length for segment in group) for group in family_groups], len(members))
    start = 0
    for group, size in zip(family_groups, counts):
        split.append(group + members[start:start + size])
        start += size
    first_index += count
if sum(len(group) for group in groups.values()) != sum(
        1 for chain in split for element in chain if isinstance(element, Segment)):
    sys.exit("scan_stitch: a partition chain is linked to a scan_in port beyond the chains")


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
    return center(block.findBTerm(port).getBBox())


def lockup(previous, net):
    """A lockup latch after the given element, transparent while its clock is low."""
    global latch_count
    name = f"scan_lockup_{latch_count}"
    latch = odb.dbInst_create(block, latch_master, name)
    tie = odb.dbInst_create(block, tiehi_master, f"{name}_tie")
    for cell in (latch, tie):
        cell.setLocation(*previous.location)
        cell.setPlacementStatus("PLACED")
    tie_net = odb.dbNet_create(block, f"{name}_reset")
    tie.findITerm("L_HI").connect(tie_net)
    latch.findITerm("RESET_B").connect(tie_net)
    latch.findITerm("GATE_N").connect(previous.clock_net)
    latch.findITerm("D").connect(net)
    output = odb.dbNet_create(block, f"{name}_q")
    latch.findITerm("Q").connect(output)
    latch_count += 1
    return output


scan_enable = port_buffer("scan_en", "scan_enable", pin_location("scan_en"))
latch_count = 0
summaries = []
for index, chain in enumerate(split):
    # A chain never ends on a synchronizer's first stage
    if "meta" in chain[-1].name:
        for position in range(len(chain) - 2, -1, -1):
            if "meta" not in chain[position].name:
                chain.append(chain.pop(position))
                break

    # A synchronizer's first stage feeds only a register of its own clock, so one that a
    # lockup latch or another clock would follow moves in front of such a register
    for _ in range(len(chain)):
        misplaced = None
        for position, element in enumerate(chain):
            follower = chain[position + 1] if position + 1 < len(chain) else None
            if (isinstance(element, Register) and "meta" in element.name
                    and not (isinstance(follower, Register) and follower.first_root == element.last_root)):
                misplaced = position
                break
        if misplaced is None:
            break
        element = chain.pop(misplaced)
        targets = [position for position, other in enumerate(chain)
                   if isinstance(other, Register) and "meta" not in other.name
                   and other.first_root == element.last_root]
        if not targets:
            chain.insert(misplaced, element)
            print(f"scan_stitch: {element.name} has no register of its own clock to feed")
            break
        chain.insert(targets[0], element)

    previous_net = None
    previous = None
    first_latch = latch_count
    for element in chain:
        # Partition chains keep the links of the RTL
        if isinstance(element, Segment):
            previous_net = element.output_net()
            previous = element
            continue
        if previous is None:
            previous_net = port_buffer(f"scan_in[{index}]", f"scan_chain_in_{index}",
                                       pin_location(f"scan_in[{index}]"))
        elif element.first_root != previous.last_root:
            previous_net = lockup(previous, previous_net)
        element.connect_input(previous_net, scan_enable)
        previous_net = element.output_net()
        previous = element

    # The chain output replaces the RTL's tie on scan_out, which drives all the scan
    # outputs through one net. Its buffer stands at the port: a small one at the chain's
    # last register drove the long wire to the port at a 0.6 ns slew in the stripe of 2.0,
    # and the view's clock-to-output read 0.029 ns early at the top's lockup latch.
    out_port = block.findBTerm(f"scan_out[{index}]")
    released.add(out_port.getNet().getName())
    out_net = odb.dbNet_create(block, f"scan_chain_out_{index}")
    out_port.connect(out_net)
    buffer = odb.dbInst_create(block, out_buffer_master, f"scan_out_buffer_{index}")
    buffer.setLocation(*pin_location(f"scan_out[{index}]"))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(previous_net)
    buffer.findITerm("X").connect(out_net)

    summaries.append({
        "scan_in": f"scan_in[{index}]",
        "scan_out": f"scan_out[{index}]",
        "length": sum(element.length for element in chain),
        "registers": sum(1 for element in chain if isinstance(element, Register)),
        "partition_chains": [element.name for element in chain if isinstance(element, Segment)],
        "lockup_latches": latch_count - first_latch,
        "fine_gated_registers": sum(1 for element in chain
                                    if isinstance(element, Register) and element.name in fine_gated),
        "first_clock": {"root": chain[0].first_root, "port": chain[0].first_port},
        "last_clock": {"root": chain[-1].last_root, "port": chain[-1].last_port},
    })

# Ties left without loads
for name in sorted(released):
    net = block.findNet(name)
    if net is None or net.getBTerms() or any(not iterm.isOutputSignal() for iterm in net.getITerms()):
        continue
    for iterm in list(net.getITerms()):
        odb.dbInst_destroy(iterm.getInst())
    odb.dbNet_destroy(net)

register_count = sum(len(members) for members in registers.values())
print(f"scan_stitch: {register_count} registers and {len(segments)} partition chains in {chain_count} chains "
      f"{[summary['length'] for summary in summaries]}, {mem_chains} on clk_mem, {len(domains)} clock roots, "
      f"{latch_count} lockup latches, {len(fine_gated)} registers behind fine gates")
design.writeDb(f"{level_dir}/place_scan.odb")
with open(f"{level_dir}/scan_chains.json", "w") as summary_file:
    json.dump({"design": block.getName(), "chains": summaries, "lockup_latches": latch_count,
               "fine_gated_registers": len(fine_gated)},
              summary_file, indent=2)
    summary_file.write("\n")
