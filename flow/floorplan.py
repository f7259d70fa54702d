# Floorplan of one level on OpenDB: outline, rows, macros, keep-outs and pins
import json
import math
import os
import sys

import odb
from openroad import Design, Tech

design_name = os.environ["DESIGN"]
level_dir = os.environ["LEVEL_DIR"]

tech = Tech()
for lef in os.environ["LEF_FILES"].split():
    tech.readLef(lef)
for lib in os.environ["SLOW_LIB_FILES"].split():
    tech.readLiberty(lib)

design = Design(tech)
design.readVerilog(f"{level_dir}/synth.v")
design.link(design_name)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def tcl(command):
    return design.evalTclString(command)


def um(value):
    return int(round(value * dbu))


def snap(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def is_macro(inst):
    return inst.getMaster().isBlock()


def macros_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


# Netlist clean-up
# ABC's buffers go before sizing the outline, and every flop becomes its scan twin now,
# because scan_replace fails once the power grid is built.
tcl("remove_buffers")
tcl("set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix")
tcl("scan_replace")

site_width = 0.48
row_height = 3.78
halo = float(os.environ["MACRO_HALO"])

cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if is_macro(inst):
        macro_area += area
    else:
        cell_area += area

core_margin = float(os.environ["CORE_MARGIN"])


def init_floorplan(die_width, die_height):
    core_width = snap(die_width - 2 * core_margin, site_width)
    core_height = snap(die_height - 2 * core_margin, row_height)
    x0 = snap((die_width - core_width) / 2, site_width)
    y0 = snap((die_height - core_height) / 2, row_height)
    tcl(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
        f"-core_area {{{x0} {y0} {x0 + core_width} {y0 + core_height}}} -site CoreSite")
    tcl(f"source {os.environ['FLOW_DIR']}/tracks.tcl")
    return x0, y0, core_width, core_height


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(um(snap(x, site_width)), um(snap(y, 0.42)))
    inst.setPlacementStatus("FIRM")


def is_register(inst):
    master = inst.getMaster()
    return master.findMTerm("CLK") is not None and master.findMTerm("Q") is not None


def pin_register(iterm):
    """The register that a macro pin reaches directly: a read capture with nothing else
    on its net, or a write source whose other loads are at most its own hold mux."""
    net = iterm.getNet()
    if net is None or net.getBTerms():
        return None
    others = [other for other in net.getITerms() if other.getInst() != iterm.getInst()]
    registers = [other for other in others if is_register(other.getInst())]
    if len(registers) != 1:
        return None
    pin = registers[0].getMTerm().getName()
    if iterm.isOutputSignal() and pin == "D" and len(others) == 1:
        return registers[0].getInst()
    if not iterm.isOutputSignal() and pin == "Q" and len(others) <= 3:
        return registers[0].getInst()
    return None


def pin_edge(macro):
    box = macro.getBBox()
    return box.xMax() if macro.getOrient() == "R90" else box.xMin()


def channel_rows(macro):
    box = macro.getBBox()
    edge = pin_edge(macro)
    return [row for row in block.getRows()
            if row.getBBox().yMin() >= box.yMin() and row.getBBox().yMax() <= box.yMax()
            and row.getBBox().xMin() <= edge + um(halo) + um(40) and row.getBBox().xMax() >= edge - um(halo) - um(40)]


def place_pin_registers(macro):
    """Fixes the registers at a turned bank's pins in the channel beside them, in the row
    nearest each pin, so that read data is captured within a few microns of the macro."""
    east = macro.getOrient() == "R90"
    edge = pin_edge(macro)
    site = um(site_width)
    half_channel = um(float(os.environ["BANK_CHANNEL"]) / 2)
    rows = channel_rows(macro)
    taken = set()
    registers = []
    for iterm in macro.getITerms():
        register = pin_register(iterm)
        if register is not None and register.getPlacementStatus() != "FIRM":
            registers.append((iterm.getBBox().yCenter(), register))
    for y, register in sorted(registers, key=lambda item: item[0]):
        width = register.getMaster().getWidth()
        column_width = (width // site + 2) * site
        placed = False
        for column in range(3):
            for row in sorted(rows, key=lambda row: abs(row.getBBox().yCenter() - y)):
                if (row.getName(), row.getBBox().xMin(), column) in taken:
                    continue
                origin = row.getBBox().xMin()
                if east:
                    x = edge + um(halo) + column * column_width
                else:
                    x = edge - um(halo) - (column + 1) * column_width
                x = origin + ((x - origin + site - 1) // site) * site
                if x < row.getBBox().xMin() or x + width > row.getBBox().xMax():
                    continue
                if x + width > edge + half_channel or x < edge - half_channel:
                    continue
                register.setOrient(row.getOrient())
                register.setLocation(x, row.getBBox().yMin())
                register.setPlacementStatus("FIRM")
                taken.add((row.getName(), row.getBBox().xMin(), column))
                placed = True
                break
            if placed:
                break
        if not placed:
            sys.exit(f"floorplan: no room for {register.getName()} beside {macro.getName()}")
    print(f"floorplan: {len(registers)} registers fixed at the pins of {macro.getName()}")
    return [register for _, register in registers]


def hold_gates(register):
    """The gates of a write register's hold loop: the one that alone drives D, and the one
    that feeds Q back into it."""
    d_net = register.findITerm("D").getNet()
    if d_net is None:
        return []
    drivers = [iterm for iterm in d_net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or len(d_net.getITerms()) != 2:
        return []
    driver = drivers[0].getInst()
    if is_register(driver) or is_macro(driver):
        return []
    gates = [driver]
    q_net = register.findITerm("Q").getNet()
    for iterm in driver.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or len(net.getITerms()) != 2:
            continue
        feeders = [other.getInst() for other in net.getITerms() if other.isOutputSignal()]
        if len(feeders) != 1 or is_register(feeders[0]) or is_macro(feeders[0]):
            continue
        if any(other.getNet() == q_net for other in feeders[0].getITerms() if other.isInputSignal()):
            gates.append(feeders[0])
    return gates


def place_beside_pins(macro, cells):
    """Fixes small cells in the free sites of the channel rows beside a turned bank, each
    in the row nearest its y and as close to the bank's edge as the row allows."""
    east = macro.getOrient() == "R90"
    edge = pin_edge(macro)
    site = um(site_width)
    half_channel = um(float(os.environ["BANK_CHANNEL"]) / 2)
    rows = channel_rows(macro)
    low = edge + um(halo) if east else edge - half_channel
    high = edge + half_channel if east else edge - um(halo)
    spans = {row.getBBox().yMin(): [] for row in rows}
    for inst in block.getInsts():
        box = inst.getBBox()
        if inst.getPlacementStatus() == "FIRM" and not is_macro(inst) and box.yMin() in spans \
                and low <= box.xMin() < high:
            spans[box.yMin()].append((box.xMin(), box.xMax()))
    for y, inst in sorted(cells, key=lambda item: item[0]):
        width = inst.getMaster().getWidth()
        placed = False
        for row in sorted(rows, key=lambda row: abs(row.getBBox().yCenter() - y)):
            row_box = row.getBBox()
            taken = spans[row_box.yMin()]
            origin = row_box.xMin()
            first = origin + ((max(low, origin) - origin + site - 1) // site) * site
            candidates = range(first, min(high, row_box.xMax()) - width + 1, site)
            for x in (candidates if east else reversed(candidates)):
                if all(x + width + site <= left or right + site <= x for left, right in taken):
                    inst.setOrient(row.getOrient())
                    inst.setLocation(x, row_box.yMin())
                    inst.setPlacementStatus("FIRM")
                    taken.append((x, x + width))
                    placed = True
                    break
            if placed:
                break
        if not placed:
            sys.exit(f"floorplan: no room for {inst.getName()} beside {macro.getName()}")


def pin_layer(name):
    return tech.getDB().getTech().findLayer(name)


def place_pins(groups, edge, start, stop, layer_name, die_width, die_height):
    """Spreads the pin groups over [start, stop] of one die edge, a gap between groups."""
    layer = pin_layer(layer_name)
    width = layer.getWidth()
    depth = um(1.0)
    track = 0.48 if edge in ("south", "north") else 0.42
    count = sum(len(group) for group in groups) + 2 * (len(groups) - 1)
    pitch = snap((stop - start) / count, track)
    if pitch < 2 * track:
        sys.exit(f"floorplan: {count} pins do not fit on the {edge} edge")
    position = snap(start, track)
    for group in groups:
        for bterm in group:
            center = um(position)
            if edge == "south":
                box = (center - width // 2, 0, center + width // 2, depth)
            elif edge == "north":
                box = (center - width // 2, um(die_height) - depth, center + width // 2, um(die_height))
            elif edge == "west":
                box = (0, center - width // 2, depth, center + width // 2)
            else:
                box = (um(die_width) - depth, center - width // 2, um(die_width), center + width // 2)
            bpin = odb.dbBPin_create(bterm)
            odb.dbBox_create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
            position += pitch
        position += 2 * pitch


def ports(*prefixes):
    found = []
    for prefix in prefixes:
        matched = [bterm for bterm in block.getBTerms()
                   if bterm.getSigType() not in ("POWER", "GROUND")
                   and (bterm.getName() == prefix or bterm.getName().startswith(prefix + "[")
                        or (prefix.endswith("_") and bterm.getName().startswith(prefix)))]
        found += sorted(matched, key=port_order)
    return found


def port_order(bterm):
    name = bterm.getName()
    if "[" in name:
        base, index = name[:-1].split("[")
        return (base, int(index))
    return (name, -1)


def check_all_pins_placed():
    loose = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if loose:
        sys.exit(f"floorplan: ports without a pin: {' '.join(loose)}")


def stripe_floorplan():
    # Outline at 1:2 from the starting utilization
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100.0
    core_area = (cell_area + macro_area) / utilization
    margin = core_margin
    die_width = (6 * margin + math.sqrt(36 * margin ** 2 - 8 * (4 * margin ** 2 - core_area))) / 4
    die_width = snap(die_width, 2 * site_width)
    die_height = snap(2 * die_width, 0.42)
    x0, y0, core_width, core_height = init_floorplan(die_width, die_height)

    # Window banks
    # Two facing pairs of columns at the north end, turned so that each pair's pins
    # face the channel between them. Banks 0 and 1 form the west pair.
    banks = macros_of("RM_IHPSG13_1P_256x64_c2_bm_bist")
    if len(banks) != 4:
        sys.exit(f"floorplan: expected 4 window banks, found {len(banks)}")
    master = banks[0].getMaster()
    column_width = master.getHeight() / dbu
    column_height = master.getWidth() / dbu
    channel = float(os.environ["BANK_CHANNEL"])
    pair_gap = 2 * halo
    block_width = 4 * column_width + 2 * channel + pair_gap
    if block_width > core_width:
        sys.exit(f"floorplan: the bank columns need {block_width:.1f} um, the core is {core_width:.1f} um wide")
    x = x0 + (core_width - block_width) / 2
    top = y0 + core_height
    y = top - column_height
    for pair in (banks[0:2], banks[2:4]):
        place_macro(pair[0], x, y, "R90")
        place_macro(pair[1], x + column_width + channel, y, "R270")
        x += 2 * column_width + channel + pair_gap
    tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width 40")
    for bank in banks:
        registers = place_pin_registers(bank)
        gates = [((register.getBBox().yMin() + register.getBBox().yMax()) // 2, gate)
                 for register in registers for gate in hold_gates(register)]
        place_beside_pins(bank, gates)
        print(f"floorplan: {len(gates)} hold gates fixed beside their registers at {bank.getName()}")

    # Keep-outs over the bank rows
    # Global placement keeps off the channels and the strips beside the columns, so that
    # logic that joins several banks sits south of them and no net has to cross a bank.
    # The blockages are soft, so that tree and repair buffers may still be legalized there.
    bank_boxes = [bank.getBBox() for bank in banks]
    south = min(box.yMin() for box in bank_boxes) - um(halo)
    core = block.getCoreArea()
    edges = sorted([core.xMin(), core.xMax()] + [x for box in bank_boxes for x in (box.xMin(), box.xMax())])
    for left, right in zip(edges[0::2], edges[1::2]):
        if right > left:
            blockage = odb.dbBlockage_create(block, left, south, right, core.yMax())
            blockage.setSoft()

    # Pins on the south edge
    # Scan and fill on the west half, clock and controls in the middle under the
    # channels, then the row, vector and blend interfaces and the outputs east.
    groups = [
        ports("scan_in", "scan_en", "test_mode"),
        ports("fill_"),
        ports("rst_n", "cg_enable", "clk_div2_en"),
        ports("clk_core"),
        ports("blk_", "vec_prev_", "cfg_"),
        ports("bl_valid", "bl_sample", "bl_c2d", "bl_pos", "bl_line", "bl_buffer", "bl_slot"),
        ports("vec_new_", "st_", "bl_out_"),
        ports("scan_out"),
    ]
    place_pins([group for group in groups if group], "south", x0 + 0.1 * core_width,
               x0 + 0.9 * core_width, os.environ["PIN_LAYER_SOUTH"], die_width, die_height)
    check_all_pins_placed()
    return die_width, die_height


def top_floorplan():
    stripes = macros_of("jyc_stripe")
    if len(stripes) != 4:
        sys.exit(f"floorplan: expected 4 stripes, found {len(stripes)}")
    stripe = stripes[0].getMaster()
    stripe_width = stripe.getWidth() / dbu
    stripe_height = stripe.getHeight() / dbu
    spacing = float(os.environ["STRIPE_SPACING"])
    edge = float(os.environ["TOP_EDGE"])
    band = float(os.environ["BAND_HEIGHT"])
    die_width = snap(4 * stripe_width + 3 * spacing + 2 * edge, 2 * site_width)
    die_height = snap(stripe_height + band + edge, 0.42)
    x0, y0, core_width, core_height = init_floorplan(die_width, die_height)

    # Stripes in a row along the north edge, pins south
    # The channel is rounded down to the site grid, which keeps every partition's tracks
    # on the top's tracks.
    y = snap(die_height - edge / 2 - stripe_height, 0.42)
    step = stripe_width + snap(spacing, site_width)
    x = snap((die_width - (3 * step + stripe_width)) / 2, site_width)
    for inst in stripes:
        place_macro(inst, x, y, "R0")
        x += step

    # Band SRAMs on the south edge, pins north
    # The read FIFO pair faces each other across one channel, the lower macro flipped. The
    # vector store stands just east of the pair, among the scheduler's logic, since its
    # read-data registers hang on the scheduler's clock tree, and clear of the memory pins.
    line_delay = macros_of("RM_IHPSG13_1P_1024x32_c2_bm_bist")
    vector_store = macros_of("RM_IHPSG13_1P_1024x64_c2_bm_bist")
    fifo = macros_of("RM_IHPSG13_2P_256x32_c2_bm_bist")
    if len(line_delay) != 1 or len(vector_store) != 1 or len(fifo) != 2:
        sys.exit("floorplan: expected one line delay, one vector store and two read FIFO macros")
    place_macro(line_delay[0], 40.0, y0, "MX")
    place_macro(vector_store[0], 2630.0, y0, "MX")
    fifo_channel = float(os.environ["FIFO_CHANNEL"])
    fifo_height = fifo[0].getMaster().getHeight() / dbu
    place_macro(fifo[0], 1900.0, y0, "MX")
    place_macro(fifo[1], 1900.0, y0 + fifo_height + fifo_channel, "R0")
    tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo} -row_min_width 40")

    # Pins
    # Clock, reset, stream and scan on the west edge within the band, memory port south.
    band_top = y - spacing
    west = [
        ports("scan_in", "scan_en", "test_mode"),
        ports("cin_"),
        ports("clk_core", "rst_n"),
        ports("yc_"),
        ports("scan_out"),
    ]
    place_pins([group for group in west if group], "west", y0 + 20.0, band_top - 20.0,
               os.environ["PIN_LAYER_WEST"], die_width, die_height)
    south = [
        ports("mem_req_"),
        ports("clk_mem", "rst_mem_n"),
        ports("mem_rsp_"),
    ]
    place_pins([group for group in south if group], "south", 1400.0, 1850.0,
               os.environ["PIN_LAYER_SOUTH"], die_width, die_height)
    check_all_pins_placed()
    return die_width, die_height


if design_name == "jyc_stripe":
    die_width, die_height = stripe_floorplan()
else:
    die_width, die_height = top_floorplan()

# Tie cells
# Synthesis leaves one tie cell for each constant, most of them for the SRAMs' bit masks
# and test inputs. Each tie cell now drives up to eight neighbouring loads, which keeps
# the kit's fanout limit without a tie cell at every macro pin.
def split_ties(master_name, pin_name):
    master = tech.getDB().findMaster(master_name)
    created = 0
    for tie in [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]:
        net = tie.findITerm(pin_name).getNet()
        if net is None:
            continue
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != tie]
        if net.getBTerms() or len(loads) <= 8:
            continue

        def load_key(iterm):
            x, y = iterm.getAvgXY()[1:] if iterm.getInst().isPlaced() else (0, 0)
            return (iterm.getInst().getName(), x, y)

        loads.sort(key=load_key)
        for start in range(8, len(loads), 8):
            group = loads[start:start + 8]
            new_tie = odb.dbInst_create(block, master, f"{tie.getName()}_{start // 8}")
            new_net = odb.dbNet_create(block, f"{net.getName()}_{start // 8}")
            new_tie.findITerm(pin_name).connect(new_net)
            for iterm in group:
                iterm.disconnect()
                iterm.connect(new_net)
            created += 1
    return created


for master_name, pin_name in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
    print(f"floorplan: {split_ties(master_name, pin_name)} {master_name} cells added")


# Ties at the banks
# A tie whose loads are all bank pins or cells fixed beside a bank goes beside that bank,
# so that no tie net runs down a channel.
def bank_side(inst, banks):
    if is_macro(inst):
        return inst if inst in banks else None
    if inst.getPlacementStatus() != "FIRM":
        return None
    box = inst.getBBox()
    half_channel = um(float(os.environ["BANK_CHANNEL"]) / 2)
    for bank in banks:
        bank_box = bank.getBBox()
        if box.yMin() >= bank_box.yMin() and box.yMax() <= bank_box.yMax() \
                and abs((box.xMin() + box.xMax()) // 2 - pin_edge(bank)) <= half_channel:
            return bank
    return None


if design_name == "jyc_stripe":
    banks = macros_of("RM_IHPSG13_1P_256x64_c2_bm_bist")
    channel = um(float(os.environ["BANK_CHANNEL"]))
    ties = {bank.getName(): [] for bank in banks}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        net = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()][0].getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
        sides = [bank_side(iterm.getInst(), banks) for iterm in loads]
        if not loads or None in sides:
            continue
        owner = max(set(sides), key=sides.count)
        if any(abs(pin_edge(side) - pin_edge(owner)) > channel for side in sides):
            continue
        ties[owner.getName()].append((sum(iterm.getBBox().yCenter() for iterm in loads) // len(loads), inst))
    for bank in banks:
        place_beside_pins(bank, ties[bank.getName()])
        print(f"floorplan: {len(ties[bank.getName()])} tie cells fixed beside {bank.getName()}")

    # Local buffers
    # A net that reaches more than eight cells beside one bank gets a buffer for each
    # eight of them, fixed beside them, so that one wire runs down the channel where the
    # fanout repair would otherwise bring up a branch for every eight loads.
    buffer_master = tech.getDB().findMaster("sg13g2_buf_2")
    buffers = {bank.getName(): [] for bank in banks}
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getBTerms():
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        groups = {}
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getMTerm().getName() in ("CLK", "SCE", "SCD"):
                continue
            side = bank_side(iterm.getInst(), banks) if not is_macro(iterm.getInst()) else None
            if side is not None:
                groups.setdefault(side.getName(), []).append(iterm)
        for bank_name, loads in groups.items():
            if len(loads) <= 8:
                continue
            loads.sort(key=lambda iterm: iterm.getBBox().yCenter())
            count = (len(loads) + 7) // 8
            for index in range(count):
                group = loads[index * len(loads) // count:(index + 1) * len(loads) // count]
                number = sum(len(placed) for placed in buffers.values())
                buffer = odb.dbInst_create(block, buffer_master, f"bank_buffer_{number}")
                branch = odb.dbNet_create(block, f"bank_branch_{number}")
                buffer.findITerm("A").connect(net)
                buffer.findITerm("X").connect(branch)
                for iterm in group:
                    iterm.disconnect()
                    iterm.connect(branch)
                y = sum(iterm.getBBox().yCenter() for iterm in group) // len(group)
                buffers[bank_name].append((y, buffer))
    for bank in banks:
        place_beside_pins(bank, buffers[bank.getName()])
        print(f"floorplan: {len(buffers[bank.getName()])} buffers fixed beside {bank.getName()}")

    # Buffers at the channel mouths
    # Metal5 is the only horizontal layer over a turned bank, and the TopMetal1 straps'
    # via stacks close it at every strap column, so a net that joins both channels must
    # not cross the banks. Each channel's share of such a net gets a buffer at the
    # channel's south mouth, and the net itself stays south of the banks.
    def channel_centre(bank):
        edges = [pin_edge(other) for other in banks if abs(pin_edge(other) - pin_edge(bank)) <= channel + um(halo)]
        return (min(edges) + max(edges)) // 2

    mouth_y = min(bank.getBBox().yMin() for bank in banks) - um(halo)
    mouth_master = tech.getDB().findMaster("sg13g2_buf_4")
    mouths = {}
    for net in list(block.getNets()):
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() in ("sg13g2_tielo", "sg13g2_tiehi"):
            continue
        driver_side = bank_side(drivers[0].getInst(), banks) if not is_macro(drivers[0].getInst()) else None
        driver_channel = channel_centre(driver_side) if driver_side is not None else None
        groups = {}
        for iterm in net.getITerms():
            if iterm.isOutputSignal() or iterm.getMTerm().getName() in ("CLK", "SCE", "SCD"):
                continue
            side = bank_side(iterm.getInst(), banks) if not is_macro(iterm.getInst()) else None
            if side is not None:
                groups.setdefault(channel_centre(side), []).append(iterm)
        if len(set(groups) | {driver_channel} - {None}) < 2:
            continue
        for centre, loads in groups.items():
            if centre == driver_channel:
                continue
            number = sum(len(placed) for placed in mouths.values())
            buffer = odb.dbInst_create(block, mouth_master, f"mouth_buffer_{number}")
            branch = odb.dbNet_create(block, f"mouth_branch_{number}")
            buffer.findITerm("A").connect(net)
            buffer.findITerm("X").connect(branch)
            for iterm in loads:
                iterm.disconnect()
                iterm.connect(branch)
            mouths.setdefault(centre, []).append(buffer)

    site = um(site_width)
    mouth_rows = sorted([row for row in block.getRows() if row.getBBox().yMax() <= mouth_y],
                        key=lambda row: -row.getBBox().yMin())
    for centre, placed in sorted(mouths.items()):
        queue = list(placed)
        for row in mouth_rows:
            row_box = row.getBBox()
            origin = row_box.xMin()
            width = mouth_master.getWidth()
            step = width + site
            slots = sorted(range(-(channel // 2), channel // 2 - width, step), key=abs)
            for offset in slots:
                if not queue:
                    break
                x = origin + ((centre + offset - origin) // site) * site
                if x < row_box.xMin() or x + width > row_box.xMax():
                    continue
                buffer = queue.pop(0)
                buffer.setOrient(row.getOrient())
                buffer.setLocation(x, row_box.yMin())
                buffer.setPlacementStatus("FIRM")
            if not queue:
                break
        if queue:
            sys.exit(f"floorplan: no room for {len(queue)} buffers at the channel mouth at x {centre / dbu:.1f} um")
        print(f"floorplan: {len(placed)} buffers fixed at the channel mouth at x {centre / dbu:.1f} um")

core = block.getCoreArea()
core_um2 = core.dx() * core.dy() / dbu / dbu
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not is_macro(inst)) / dbu / dbu
summary = {
    "die_um": [die_width, die_height],
    "core_um": [core.dx() / dbu, core.dy() / dbu],
    "cell_area_um2": round(cell_area, 1),
    "macro_area_um2": round(macro_area, 1),
    "cells": sum(1 for inst in block.getInsts() if not is_macro(inst)),
    "utilization_pct": round(100 * (cell_area + macro_area) / core_um2, 2),
}
with open(f"{level_dir}/floorplan.json", "w") as file:
    json.dump(summary, file, indent=2)
print(json.dumps(summary))

design.writeDb(f"{level_dir}/floorplan.odb")
