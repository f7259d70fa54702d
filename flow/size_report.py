"""Cell counts of both levels: synthesized netlist by module and function, final layout by kind."""

# Combinational cells carry no names after synthesis, so each one is charged to the
# registers it feeds: its fan-out is followed through combinational cells to the first
# registers or module outputs, and the cell goes to the register group that most of
# them belong to. A group is a register name without its indices.

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
REGISTER = re.compile(r"sg13g2_(s?dfrbp|dll|dlh|slgcp)")
INSTANCE = re.compile(r"^\s+(\\?\S+)\s+(\\?\S+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
BUS = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;")

# Functions of the stripe's register groups, by module and group name
STRIPE_FUNCTIONS = [
    ("search_engine", r"current_estimate|current_operand|line_estimate|gap_sample|activity",
     "current-block registers and luma estimates"),
    ("search_engine", r"difference|partial|accumulate|distance|best_\w+|key_\w+|line_restart|compare\w*",
     "SAD lanes: differences, adder trees, accumulate, compare"),
    ("search_engine", r".*", "search control"),
    ("window_banks", r"capture", "bank capture registers"),
    ("window_banks", r"pending_\w+|bank_\w+", "bank input registers"),
    ("window_banks", r".*", "segment alignment and bank control"),
    ("block_rater", r".*", "block rating"),
    ("mc_fetch|phase_fix|blend", r".*", "record path: fetch, phase fix, blend"),
    ("sram_256x64", r".*", "window bank wrappers"),
    ("clock_gate|fine_gate", r".*", "clock gates"),
    ("jyc_stripe", r".*", "port registers"),
]

# Kinds of cells in the final layout, by master and then by instance name
MASTER_KINDS = [
    (r"RM_IHPSG13_", "SRAM macros"),
    (r"jyc_stripe$", "stripe partitions"),
    (r"sg13g2_fill_", "fill"),
    (r"sg13g2_decap_", "decap"),
    (r"sg13g2_antennanp", "antenna diodes"),
    (r"sg13g2_tie(hi|lo)", "tie cells"),
]
NAME_KINDS = [
    (r"(clkbuf|clkload|clock_root|clock_split|clock_stray|clock_delay|macro_clock_delay)", "clock tree buffers"),
    (r"(hold|reset_hold)", "hold buffers"),
    (r"(place|fanout|input|output|wire|max_cap|max_length|rebuffer|split|rules_buffer|load_slew|bank_buffer)",
     "repair and port buffers"),
    (r"(scan_lockup|scan_out_buffer)", "scan lockup latches and chain buffers"),
]
KIND_ORDER = ["synthesized logic", "clock tree buffers", "hold buffers", "repair and port buffers",
              "scan lockup latches and chain buffers", "spare cells (with their tie cells)", "tie cells", "antenna diodes", "fill", "decap",
              "SRAM macros", "stripe partitions"]


def liberty_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and cell and cell not in areas:
            areas[cell] = float(match.group(1))
    return areas


def net_name(text):
    return text.strip().lstrip("\\").strip()


def register_group(name):
    name = name.lstrip("\\").split("$")[0]
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_reg$", "", name)


def read_modules(path):
    """Modules of a yosys netlist: each one's leaf cells and output port bits."""
    modules = {}
    module = None
    instance = None
    for line in open(path):
        if line.startswith("module "):
            name = line.split()[1].split("(")[0].lstrip("\\")
            module = {"cells": [], "outputs": set()}
            modules[name] = module
            continue
        if module is None:
            continue
        if line.startswith("endmodule"):
            module = None
            continue
        match = BUS.match(line)
        if match and match.group(1) == "output":
            port = net_name(match.group(4))
            if match.group(2) is None:
                module["outputs"].add(port)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    module["outputs"].add(f"{port}[{bit}]")
            continue
        match = INSTANCE.match(line)
        if match:
            instance = {"type": match.group(1).lstrip("\\"), "name": match.group(2).lstrip("\\"),
                        "pins": {}}
            if instance["type"].startswith(("sg13g2_", "RM_")):
                module["cells"].append(instance)
            continue
        match = CONNECTION.match(line)
        if match and instance is not None:
            instance["pins"][match.group(1)] = net_name(match.group(2))
    return modules


def charge_cells(module):
    """Register group of every cell in one module."""
    drivers = {}
    loads = collections.defaultdict(list)
    for index, cell in enumerate(module["cells"]):
        known = [pin for pin in cell["pins"] if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT"))]
        if not known and not cell["type"].startswith("sg13g2_antenna"):
            sys.exit(f"size_report.py: no output pin known on {cell['type']} {cell['name']}")
        for pin, net in cell["pins"].items():
            if pin in known:
                drivers[net] = index
            else:
                loads[net].append(index)

    # Endpoints and their groups
    groups = {}
    for index, cell in enumerate(module["cells"]):
        if REGISTER.match(cell["type"]) or cell["type"].startswith("RM_"):
            groups[index] = register_group(cell["name"])

    # Fan-in cone of every endpoint, back to registers and inputs
    votes = collections.defaultdict(collections.Counter)
    endpoints = [(index, [net for net in module["cells"][index]["pins"].values() if drivers.get(net) != index], group)
                 for index, group in groups.items()]
    endpoints += [(None, [port], "port " + re.sub(r"\[\d+\]", "", port)) for port in module["outputs"]]
    for _, nets, group in endpoints:
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            driver = drivers.get(net)
            if driver is None or driver in seen or driver in groups:
                continue
            seen.add(driver)
            votes[driver][group] += 1
            stack.extend(net for net in module["cells"][driver]["pins"].values() if drivers.get(net) != driver)

    charged = {}
    for index, cell in enumerate(module["cells"]):
        if index in groups:
            charged[index] = groups[index]
        elif votes[index]:
            charged[index] = sorted(votes[index].items(), key=lambda item: (-item[1], item[0]))[0][0]
        else:
            charged[index] = "unloaded"
    return charged


def synthesized(level, path, areas, output):
    modules = read_modules(path)
    functions = collections.defaultdict(lambda: [0, 0, 0.0])
    print(f"{level}: synthesized netlist {path}", file=output)
    print(f"  {'module':44s} {'cells':>7s} {'registers':>9s} {'buffers':>7s} {'macros':>6s} {'area um2':>10s}",
          file=output)
    total = [0, 0, 0, 0, 0.0]
    for name in sorted(modules):
        module = modules[name]
        if not module["cells"]:
            continue
        charged = charge_cells(module)
        base = name.split("$")[0]
        registers = sum(1 for cell in module["cells"] if REGISTER.match(cell["type"]))
        buffers = sum(1 for cell in module["cells"] if cell["type"].startswith("sg13g2_buf_"))
        macros = sum(1 for cell in module["cells"] if cell["type"].startswith("RM_"))
        area = sum(areas.get(cell["type"], 0.0) for cell in module["cells"] if not cell["type"].startswith("RM_"))
        total = [total[0] + len(module["cells"]), total[1] + registers, total[2] + buffers, total[3] + macros,
                 total[4] + area]
        print(f"  {name:44s} {len(module['cells']):7d} {registers:9d} {buffers:7d} {macros:6d} {area:10.0f}",
              file=output)

        # Register groups of the module, largest first
        groups = collections.defaultdict(lambda: [0, 0])
        for index, cell in enumerate(module["cells"]):
            groups[charged[index]][0] += 1
            groups[charged[index]][1] += 1 if REGISTER.match(cell["type"]) else 0
            if level == "jyc_stripe":
                for modules_pattern, group_pattern, function in STRIPE_FUNCTIONS:
                    if re.fullmatch(modules_pattern, base) and re.fullmatch(group_pattern, charged[index]):
                        functions[function][0] += 1
                        functions[function][1] += 1 if REGISTER.match(cell["type"]) else 0
                        functions[function][2] += 0.0 if cell["type"].startswith("RM_") else \
                            areas.get(cell["type"], 0.0)
                        break
                else:
                    sys.exit(f"size_report.py: no function for {base} group {charged[index]}")
        for group, (cells, group_registers) in sorted(groups.items(), key=lambda item: -item[1][0])[:12]:
            if cells >= 20:
                print(f"      {group:40s} {cells:7d} {group_registers:9d}", file=output)
    print(f"  {'total':44s} {total[0]:7d} {total[1]:9d} {total[2]:7d} {total[3]:6d} {total[4]:10.0f}", file=output)
    print(file=output)

    if functions:
        print(f"{level}: synthesized cells by function", file=output)
        print(f"  {'function':58s} {'cells':>7s} {'registers':>9s} {'share':>6s} {'area um2':>10s}", file=output)
        cells = sum(values[0] for values in functions.values())
        for function, (count, registers, area) in sorted(functions.items(), key=lambda item: -item[1][0]):
            print(f"  {function:58s} {count:7d} {registers:9d} {100.0 * count / cells:5.1f}% {area:10.0f}",
                  file=output)
        print(file=output)
    return total


def final(level, path, areas, output):
    kinds = collections.defaultdict(lambda: [0, 0.0])
    scan_flops = 0
    scan_area = 0.0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
        if not match:
            continue
        name, master = match.group(1).replace("\\", ""), match.group(2)
        kind = next((kind for pattern, kind in MASTER_KINDS if re.match(pattern, master)), None)
        if name.startswith("spare_"):
            kind = "spare cells (with their tie cells)"
        leaf = name.split("/")[-1]
        if kind is None and "$" not in leaf and not re.fullmatch(r"_\d+_(_\d+)?", leaf):
            kind = next((kind for pattern, kind in NAME_KINDS
                         if re.match(pattern, name) or re.match(pattern, leaf)), None)
        kind = kind or "synthesized logic"
        if master.startswith("sg13g2_sdfrbp") and not name.startswith("spare_"):
            scan_flops += 1
            scan_area += areas[master] - areas[master.replace("sg13g2_sdfrbp", "sg13g2_dfrbp")]
        kinds[kind][0] += 1
        kinds[kind][1] += 0.0 if kind in ("SRAM macros", "stripe partitions") else areas.get(master, 0.0)
    missing = set(kinds) - set(KIND_ORDER)
    if missing or not kinds:
        sys.exit(f"size_report.py: {path} gives no cells or unknown kinds {missing}")

    print(f"{level}: final layout {path}", file=output)
    print(f"  {'kind':40s} {'cells':>7s} {'area um2':>10s}", file=output)
    for kind in KIND_ORDER:
        if kind in kinds:
            print(f"  {kind:40s} {kinds[kind][0]:7d} {kinds[kind][1]:10.0f}", file=output)
    placed = sum(count for kind, (count, _) in kinds.items() if kind not in ("fill", "decap"))
    print(f"  {'all but fill and decap':40s} {placed:7d}", file=output)
    print(f"  {'all':40s} {sum(count for count, _ in kinds.values()):7d}", file=output)
    print(f"  The synthesized logic holds {scan_flops} scan flops, which take {scan_area:.0f} um2 more than plain ones.",
          file=output)
    print(file=output)


def main():
    liberty, output_path = sys.argv[1], sys.argv[2]
    levels = sys.argv[3:]
    areas = liberty_areas(liberty)
    with open(output_path, "w") as output:
        print("Cell counts by level, written by flow/size_report.py (make size-report)", file=output)
        print(file=output)
        for level, synth, layout in zip(levels[0::3], levels[1::3], levels[2::3]):
            synthesized(level, synth, areas, output)
            final(level, layout, areas, output)
    sys.stdout.write(open(output_path).read())


if __name__ == "__main__":
    main()
