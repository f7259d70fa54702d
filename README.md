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

![Routed jyc_stripe](runs/pictures/jyc_stripe_final.png)

The design is **not signed off** at the top. The stripe gives `SIGNOFF PASS`
in a `make signoff` run from a fresh clone, and the top fails only the
mutation bar of the sign-off command (83% of drawn mutants caught, bar 85%) and
the record check of that run, whose figures had not been recorded yet. What is
left is listed below and in `signoff/pending`. RTL freeze is not declared: the
top is not signed off and review case S1 is still open.

## Targets and results

Figures are from `make NUM_THREADS=8 signoff` on a fresh clone of this
repository into an empty `build/` (run clean1, below), unless the row names
another run. `runs/runs.rst` has the table of runs.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | clean1 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.196 ns, hold +0.070 ns | clean1 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass | clean1 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.153 ns | clean1 |
| stripe mutants, all / control | >= 85% / >= 70% | 90% / 80% | clean1 |
| stripe gate-level runs, equivalence, RTL comparison, coverage | pass | pass (18 of 18; 98.5% lines, 96.1% branches) | clean1 |
| top sign-off | SIGNOFF PASS | FAIL: record (no recorded figures yet); open: mutants | clean1 |
| top setup and hold, both modes, all corners, extracted | >= 0 | pass (42 of 42) | clean1 |
| top DRC and LVS (stripes and kit SRAMs as checked blocks) | clean | pass | clean1 |
| top antenna, electrical, clocks (slew, port skew), parasitics | clean | pass | clean1 |
| top equivalence, crossings, gate-level runs, power, IR | pass | pass (20 of 20 gate-level runs, crossings 9 of 9) | clean1 |
| top RTL comparison | pass | pass; 7 of 16,195 compare points rest on 20,000 random cycles, not a full proof | clean1 |
| top mutants, all / control | >= 85% / >= 70% | 83% (25 of 30) / 80% (16 of 20) | clean1, runs/mutants.rst |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns | 4.418 ns (slow corner, vector store read registers) | `make clock-report`, clean1 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | 0.619 ns at 1 endpoint (a register into the vector store SRAM) | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass (hold +0.022 ns at the fast corner) | `make flat-timing`, clean1 |
| idle standard-cell power | <= 15% of full load | see runs/measurements.rst (clean1) | `make idle-power` |
| static IR drop, own split | <= 1.5% a level | see runs/measurements.rst (clean1) | `make ir-drop` |
| scan shift, every chain, both levels | flush | pass (4 and 8 chains) | clean1 |
| partition starting utilization | 52% | 52.40% (875.52 x 1,750.98 um) | stripe floorplan check |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,641.28 x 2,370.90 um, 8.633 mm2, 1.54:1 | top floorplan |
| stripe routing trial (review finding R11) | no overflow, every bank pin reached | 0 overflow, 1,368 of 1,368 pins | runs/stripe_route_trial.rst and the routing stage |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff --only bench` |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst).

## What is open

* The top's mutation bar: 25 of 30 drawn mutants are caught, one short of 85%.
  The five survivors change nothing seen at the ports under legal input
  (runs/mutants.rst gives each one's reason). A bench check added this round
  for the port's first edge after `rst_mem_n` catches other reset faults but not
  survivor 25.
* The top's record figures: `runs/signoff.csv` has no top row yet, so the
  record check of the top fails until a `--record` run has been committed.
* Flat skew of 0.619 ns at one endpoint in clean1, from `u_activity_mon`'s
  restart register into the vector store SRAM, whose clock the ECO had delayed
  to its read registers alone. The ECO now delays an SRAM clock toward the
  middle of the registers on both sides (runs/clock_tree.rst).
* Review case S1 (chroma mismatch between frames), which needs a change to the
  stripe's rating or blend.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Python reference model and the generator of the bench cases |
| `tb/` | self-checking top testbench and DRAM model |
| `tests/` | generated bench cases (`cases/`), model checks, unit benches, four-state reset check, scan shift simulation |
| `constraints/` | one SDC per level, serving the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO, finishing and check scripts |
| `signoff/` | sign-off configuration per level, locked limits, open items |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The project needs the tools installed on this machine: Yosys (with its built-in
`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP
SG13G2 kit under `$PDK_ROOT`, Python 3 with NumPy and pytest, and the machine's
sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` counts as signed off.

## Use

    make ci                     # the test command: model checks, unit benches, signoff lock/design/bench/mutants,
                                # stripe flow through placement, early sign-off of both levels, floorplan checks
    make place cts route        # both levels through placement, clock trees and routing
    make stripe-handoff top-handoff   # ECO, diodes, final database, GDS and hand-off views of each level
    make scan-sim-stripe scan-sim-top # scan shift simulation of every chain
    make clock-report flat-timing ir-drop idle-power   # the project's own measurements
    signoff run signoff/jyc_stripe.toml   # then signoff/jyc_top.toml

`make signoff` rebuilds both levels, runs `signoff` on each, the scan shift
simulation on the final databases and the four measurements. On a fresh clone
into an empty `build/` with `NUM_THREADS=8` it took 2 h 05 min (clean1): both
levels to GDS and hand-off views in 56 minutes, `signoff` on the stripe 15
minutes and on the top 29 minutes, the scan simulations and measurements the
rest (runs/measurements.rst). Results depend on the thread count, since the
placer and router are multithreaded, so a run repeats exactly only at the same
count.
`build/` holds every generated result and is rebuilt from the committed files.
The hand-off views are GDS, LEF, Liberty for each corner, netlist, CDL, SPEF
for each corner and the SDC of each mode, under `build/LEVEL/handoff/`.
