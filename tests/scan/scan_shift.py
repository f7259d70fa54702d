#!/usr/bin/env python3
# Scan shift simulation of one level's placed or routed database
import argparse
import json
import os
import re
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
liberty = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")

parser = argparse.ArgumentParser()
parser.add_argument("database", help="the level's database, with scan_chains.json beside it")
parser.add_argument("--partition", help="the stripe's database, for a top-level run")
parser.add_argument("--netlist", help="simulate this netlist of the level instead of the database's")
parser.add_argument("--work", required=True, help="folder for netlists, models and the simulator")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--threads", type=int, default=4)
arguments = parser.parse_args()

openroad = os.environ.get("OPENROAD", "openroad")
yosys = os.environ.get("YOSYS", "yosys")
verilator = os.environ.get("VERILATOR", "verilator")
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(os.path.join(work, log), "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        with open(os.path.join(work, log)) as output:
            print("".join(output.readlines()[-20:]), end="")
        fail(f"{command[0]} stopped with {result.returncode}, see {work}/{log}")


def write_netlist(database, name):
    netlist = os.path.join(work, f"{name}.v")
    run([openroad, "-no_splash", "-exit", os.path.join(here, "write_netlist.tcl")], f"{name}_netlist.log",
        {"SCAN_DB": os.path.abspath(database), "SCAN_NETLIST": netlist})
    return netlist


started = time.monotonic()
summary_path = os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "scan_chains.json")
if not os.path.exists(summary_path):
    fail(f"no chain summary {summary_path}")
with open(summary_path) as summary_file:
    summary = json.load(summary_file)
level = summary["design"]
lengths = [chain["length"] for chain in summary["chains"]]
if level == "jyc_top" and not arguments.partition:
    fail("a top-level run needs the stripe's database (--partition)")

# Netlists
netlists = [arguments.netlist or write_netlist(arguments.database, level)]
if level == "jyc_top":
    netlists.append(write_netlist(arguments.partition, "jyc_stripe"))

# Cell models
# read_liberty drops the clock gates, whose state table it cannot read; the bench has its own.
cells = os.path.join(work, "cells.v")
run([yosys, "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"], "cells.log")

# Port-only macro models
# Shifting never reads a memory, so their outputs are left undriven.
macros = set()
for netlist in netlists:
    with open(netlist) as netlist_file:
        macros.update(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_file.read(), re.MULTILINE))
macro_files = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in sorted(macros)]
stubs = os.path.join(work, "macros.v")
if macro_files:
    run([yosys, "-q", "-p", f"read_verilog -lib -DFUNCTIONAL {' '.join(macro_files)}; "
         f"write_verilog -noattr -blackboxes {stubs}"], "macros.log")
else:
    open(stubs, "w").close()

# Simulator
build_started = time.monotonic()
objects = os.path.join(work, "obj")
command = [verilator, "--binary", "--timing", "-j", str(arguments.threads), "--top-module", "scan_tb",
           f"-GCHAINS={len(lengths)}", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
           "-CFLAGS", "-O0", "--Mdir", objects, "-o", "scan_tb"]
if level == "jyc_top":
    command.append("-DTOP_LEVEL")
command += [os.path.join(here, "scan_tb.sv"), os.path.join(here, "sg13g2_slgcp_1.v"), cells, stubs] + netlists
run(command, "build.log")
build_time = time.monotonic() - build_started

# Shift
# Registers start from random values, so that the flush is seen to clear them.
run_started = time.monotonic()
plusargs = [f"+length{index}={length}" for index, length in enumerate(lengths)]
result = subprocess.run([os.path.join(objects, "scan_tb"), "+verilator+rand+reset+2",
                         f"+verilator+seed+{arguments.seed}", f"+seed={arguments.seed}"] + plusargs,
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
run_time = time.monotonic() - run_started
with open(os.path.join(work, "run.log"), "w") as log:
    log.write(result.stdout)
print(result.stdout, end="")
print(f"scan_shift: {level}, {len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, "
      f"build {build_time:.0f} s, run {run_time:.0f} s, {time.monotonic() - started:.0f} s in all")
passed = re.search(rf"^scan shift: {len(lengths)} of {len(lengths)} chains pass", result.stdout, re.MULTILINE)
if result.returncode != 0 or not passed or "FAIL" in result.stdout:
    fail(f"{level} chains broken or not flushed, see {work}/run.log")
print(f"scan_shift: PASS {level}")
