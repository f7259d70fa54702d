"""Pin activities of one time window from a Verilator SAIF."""

# OpenSTA's read_saif cannot take the flattened netlists' cell names, which hold the
# hierarchy divider, so sta sets the activities pin by pin from these lines: a pin path
# below the scope (a bare name at the scope itself), its toggles per ns and its duty.

import re
import sys

ENTRY = re.compile(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}


def main():
    source, scope = sys.argv[1], sys.argv[2].split("/")
    from_ns, to_ns = float(sys.argv[3]), float(sys.argv[4])
    window_ns = to_ns - from_ns
    unit_ns = 1.0
    written = 0

    # Open scopes as [name, indent, holds another scope, entries]. A scope that holds no
    # other one is a cell, and its entries are its pins.
    scopes = []
    for line in open(source):
        text = line.strip()
        indent = len(line) - len(line.lstrip(" "))
        if text.startswith("(TIMESCALE"):
            count, unit = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text).groups()
            unit_ns = int(count) * UNIT_NS[unit]

        # Verilator counts from $dumpvars to the end of the run, which is the window's end
        elif text.startswith("(DURATION"):
            run_ns = int(re.match(r"\(DURATION\s+(\d+)\)", text).group(1)) * unit_ns
            if abs(run_ns - to_ns) > 1.0:
                sys.exit(f"{source}: the run ended at {run_ns:.3f} ns, not at the window's end {to_ns:.3f} ns")

        elif text.startswith("(INSTANCE "):
            if scopes:
                scopes[-1][2] = True
            scopes.append([text.split(None, 1)[1], indent, False, []])

        elif scopes and text == ")" and indent == scopes[-1][1]:
            name, _, holds_scope, entries = scopes.pop()
            path = [open_scope[0] for open_scope in scopes] + [name]
            if path[: len(scope)] != scope or (holds_scope and len(path) > len(scope)):
                continue
            below = path[len(scope):]
            for net, high, toggles in entries:
                pin = "/".join(below + [net.replace("\\", "")])
                print(f"{pin} {toggles / window_ns:.6g} {min(1.0, high * unit_ns / window_ns):.4f}")
                written += 1

        elif scopes and text.startswith("("):
            match = ENTRY.match(text)
            if match:
                scopes[-1][3].append((match.group(1), int(match.group(2)), int(match.group(3))))

    if not written:
        sys.exit(f"{source}: nothing found below {'/'.join(scope)}")


if __name__ == "__main__":
    main()
