# Jabiru-YC

Jabiru-YC is the motion-compensated 3-D comb Y/C separator of an NTSC TV and
broadcast-monitor decoder, built from RTL to layout on IHP SG13G2 at 137.5 MHz.
The top level `jyc_top` writes every field of the 4fsc composite stream to DRAM,
reads it back eight lines late and runs a 2-D comb on it. Four copies of one
hardened stripe partition, `jyc_stripe`, each search the same-parity field one
frame back for every 16x4 block of their quarter of the picture, rate the
vector, correct the displaced samples' subcarrier phase, and blend temporal with
2-D chroma by that rating. The design holds 20 SRAM macros: four 256x64 window
banks in each stripe, and a 1024x64 vector store, a 1024x32 line delay and two
2-port 256x32 read-FIFO macros in the top.

![Placed jyc_stripe](runs/pictures/jyc_stripe_place.png)

The design is **not signed off**. It has reached placement at both levels
(milestone "trial netlist"); clock trees, routing, GDS and the full sign-off run
are the next milestone. The open items stand in `signoff/pending`.

## Targets and results

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner, placed, jyc_stripe | >= 0 (this milestone: >= -0.36 ns) | +0.54 ns, TNS 0 (ideal clocks) | stripe placement after the search retiming, runs/placement.rst |
| setup, slow corner, placed, jyc_top | >= 0 (this milestone: >= -0.36 ns) | 0.00 ns, 0 failing endpoints (ideal clocks) | top placement after the memory-port change, runs/placement.rst |
| hold, slow and fast corners | >= 0 | -0.65 ns stripe, -0.66 ns top with ideal clocks; no tree or hold repair yet | placement runs |
| skew within a clock and at crossing flops | <= 0.6 ns | not run (no clock tree) | |
| insertion delay, clock pin to any sink | <= 5.1 ns | not run (no clock tree) | |
| idle standard-cell power | <= 15% of full load | not run | |
| static IR drop per rail | <= 1.5% stripe + 1.5% top | not run | |
| partition starting utilization | 52% | 52.36% (875.52 x 1,750.98 um) | stripe floorplan after the search retiming, runs/placement.rst |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,622 x 2,361 um (1.53:1) with the stripe before the retiming | top floorplan |
| global-route overflow, stripe | 0 | 4,378 (bank region; 2,960 before the search retiming) | stripe placement |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.46 Msample/s | `signoff --only bench`, workload run |
| bench runs on the RTL | all pass | 13 of 13 items, both levels | `signoff --only bench` |
| line and branch coverage | >= 90% | passes | `signoff --only coverage` |
| mutants, all / control | >= 85% / >= 70% | 80 to 83% (24 or 25 of 30) / 80% (16 of 20) | runs/mutants.rst |
| early sign-off (sdc, constrained, exceptions) | pass | pass at both levels | `signoff --early` |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/` | self-checking top testbench and DRAM model |
| `tests/` | generated bench cases (`cases/`), model checks, unit benches, the four-state reset check |
| `constraints/` | one SDC per level, serving the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, power grid, placement, scan and check scripts |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the tools installed on this machine: Yosys (with its built-in
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit under `$PDK_ROOT`, Python 3 with NumPy and pytest, and the machine's
sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

    make ci          # the test command: model checks, unit benches, signoff lock/design/bench/mutants,
                     # stripe flow through placement, early sign-off of both levels, floorplan checks
    make place       # synthesis, floorplan, power grid and placement of both levels
    make signoff     # not available yet (needs the routed databases)

`build/` holds every generated result and is rebuilt from the committed files.
