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

The design is **not signed off** at the top, by one mutant: the top's bench
catches 25 of 30 drawn mutants (83%, bar 85%). In `make NUM_THREADS=8 signoff`
on a fresh clone (clean3) the stripe gives `SIGNOFF PASS`, the top `SIGNOFF
OPEN` with every other check passing, and every measurement of the project's
own passes. What is left is listed below and in `signoff/pending`.

## RTL freeze

RTL freeze is declared at commit 969f017, the last change to `rtl/` (the chroma
limit of review case S1). From here on an RTL change needs a reason from a
report, a review or a failing test. The floorplan of that RTL gives the die
outline 3,645.12 x 2,372.58 um (8,648,339 um2, 1.54:1), with the stripe
876.48 x 1,752.66 um.

## Targets and results

clean3 is `make NUM_THREADS=8 signoff` on a fresh clone into an empty `build/`,
at commit cd7e2dd. Its `runs/signoff.csv` and the stripe's list of bench cases
were brought to commit 7e4e41c before its sign-off steps began (no flow input
changed between them). Both levels' final databases and netlists came out bit
for bit equal to those of the working build (s6) on which the record rows were
written. `runs/runs.rst` has the table of runs.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | clean3 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.207 ns, hold +0.054 ns | clean3 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass | clean3 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.189 ns | clean3 |
| stripe mutants, all / control | >= 85% / >= 70% | 86.7% (26 of 30) / 80% | clean3 |
| stripe gate-level runs, equivalence, RTL comparison, coverage | pass | pass (20 of 20; 98.5% lines, 96.2% branches) | clean3 |
| top sign-off | SIGNOFF PASS | OPEN: mutants; 29 groups pass | clean3, runs/signoff_top.rst |
| top setup and hold, both modes, all corners, extracted | >= 0 | pass (42 of 42; hold +0.048 ns) | clean3 |
| top slew, capacitance, fanout | pin limits | pass (worst capacitance 291.6 of 300 fF) | clean3 |
| top DRC and LVS (stripes and kit SRAMs as checked blocks) | clean | pass | clean3 |
| top antenna, clocks (slew, port skew), parasitics, routing | clean | pass (clock slew 112 ps, port skew 0.338 ns) | clean3 |
| top equivalence, crossings, gate-level runs, power, IR | pass | pass (22 of 22 gate-level runs, crossings 9 of 9) | clean3 |
| top RTL comparison | pass | pass; 7 of 16,437 compare points rest on 20,000 random cycles, not a full proof | clean3 |
| top mutants, all / control | >= 85% / >= 70% | 83% (25 of 30) / 80% (16 of 20) | clean3, runs/mutants.rst |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns | 4.023 ns (slow corner, vector store clock pin) | `make clock-report`, clean3 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | 0.581 ns (slow), 0.276 ns (fast) | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass (hold +0.015 ns at the fast corner) | `make flat-timing`, clean3 |
| idle standard-cell power | <= 15% of full load | 3.30% (6.27 of 190.02 mW, typical corner, final netlists) | `make idle-power`, clean3 |
| static IR drop, own split | <= 1.5% a level | stripe 0.312% / 0.663%, top 0.283% / 0.264% (VDD / VSS) | `make ir-drop`, clean3 |
| scan shift, every chain, both levels | flush | pass (4 and 8 chains) | clean3 |
| partition starting utilization | 52% | 52.30% (876.48 x 1,752.66 um) | stripe floorplan check |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,645.12 x 2,372.58 um, 8.648 mm2, 1.54:1 | top floorplan |
| stripe routing trial (review finding R11) | no overflow, every bank pin reached | 0 overflow, 1,368 of 1,368 pins | runs/stripe_route_trial.rst and the routing stage |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff --only bench` |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst).

## What is open

* The top's mutation bar: 25 of 30 drawn mutants are caught, one short of 85%.
  The five survivors change nothing seen at the ports under legal input
  (runs/mutants.rst gives each one's reason). Four rounds of better tests have
  not moved it, and the item stays in `signoff/pending`.
* The stripe's own IR drop on VSS rose to 0.663% at the east end of one row
  (the limit is 1.5%), from 0.142% before the chroma limit. A leaf clock
  buffer beside the last VSS strap there is the likely load; this is not
  confirmed.
* Results depend on the thread count; a run repeats exactly only at
  `NUM_THREADS=8`.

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
into an empty `build/` with `NUM_THREADS=8` it took 2 h 01 min (clean3): both
levels to GDS and hand-off views in 59 minutes, `signoff` on the stripe 14
minutes and on the top 24 minutes, the scan simulations and measurements the
rest (runs/measurements.rst). Another build and a CI check shared the machine
for part of that time. Results depend on the thread count, since the placer
and router are multithreaded, so a run repeats exactly only at the same count.
`build/` holds every generated result and is rebuilt from the committed files.
The hand-off views are GDS, LEF, Liberty for each corner, netlist, CDL, SPEF
for each corner and the SDC of each mode, under `build/LEVEL/handoff/`.
