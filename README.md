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

The design is **not signed off**. Both levels have been taken through scan,
clock trees, routing and a routed ECO, and the stripe through GDS and a full
`signoff` run, which ends OPEN or FAIL on the items listed below and in
`signoff/pending`. RTL freeze is not declared, because the top's full sign-off
run and several of the project's own measurements have not passed yet.

## Targets and results

Figures are from the runs named; `runs/runs.rst` has the table of runs.

| target | limit | measured | from |
|---|---|---|---|
| stripe setup, slow corner, extracted | >= 0 | met in `func`; recovery -0.023 ns on 3 reset endpoints | `signoff run` stripe_final3, the final database |
| stripe hold, fast corner | >= 0 | met in `func`; -0.016 ns on 2 input-port paths in `shift` | stripe_final3 |
| stripe LVS, routing, placement, grid, antenna | clean | pass | stripe_final3 |
| stripe DRC, mutants | clean, bars | pass (SRAM macros as black boxes, density not judged) | stripe_final3 |
| stripe output capacitance and slew | <= 300 fF, <= 2.507 ns | 7 pins up to 398 fF; 2 pins at 2.512 ns | stripe_final3 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.547 ns (11 of 1,095) | stripe_final3 |
| stripe static IR drop | <= 1.5% (of 3%) | pass (ideal supplies on the TopMetal1 pins) | stripe_final3 |
| stripe gate-level runs, equivalence, crossings, coverage | pass | pass (18 of 18 gate-level runs) | stripe_final3 |
| top setup, extracted, `func` | >= 0 | met at every corner | `signoff run` of the routed top before its ECO, runs/signoff_top.rst |
| top hold, extracted, `func` | >= 0 | -0.286 ns slow, -0.068 ns fast, 3 vector-store data pins | same run |
| top timing, `shift` | >= 0 | -5.98 ns setup, -2.28 ns hold: the shift-mode constraints leave the clk_mem crossings unbounded | same run |
| top antenna, electrical | clean | 6 antenna nets; test_mode slew 4.1 ns, 62 outputs over their capacitance, one fanout of 69 | same run |
| top LVS, IR drop, gate-level runs, bench, coverage | pass | pass (LVS 13 of 13, gate-level 18 of 18); DRC not reported when this round closed | same run |
| top equivalence and RTL comparison | pass | the partitions' stitched scan inputs differ from the RTL's ties; 7 registers undecided | same run |
| insertion delay, clock pin to any sink | <= 5.1 ns | stripe alone 2.89 ns slow, 1.27 ns fast; the top's flat figure not measured on a final database | `make clock-report` on the routed stripe, runs/measurements.rst |
| skew within a clock and at crossing flops | <= 0.6 ns | stripe 0.68 ns slow (33 endpoints over, window bank 2's capture registers), 0.33 ns fast | same |
| idle standard-cell power | <= 15% of full load | 6.34% on the trial databases; not run on the final netlists | `make idle-power`, runs/measurements.rst |
| static IR drop, own split | <= 1.5% a level | trial databases: stripe 0.60% / 1.00%, top 0.75% / 1.28% (VDD / VSS) | `make ir-drop`, runs/measurements.rst |
| partition starting utilization | 52% | 52.40% (875.52 x 1,750.98 um) | stripe floorplan check |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,641.28 x 2,370.90 um, 8.633 mm2, 1.54:1 | top floorplan |
| stripe routing trial (review finding R11) | no overflow, every bank pin reached | 0 overflow, 1,368 of 1,368 pins | runs/stripe_route_trial.rst and the routing stage |
| scan shift, every chain, both levels | flush | passes on the placed databases | runs/scan_shift.rst |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff --only bench` |
| mutants, all / control | >= 85% / >= 70% | 83% (25 of 30) / 80% (16 of 20) | runs/mutants.rst |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst).

## What is open

* The top: the misses of its first sign-off run above, which ran on the routed
  top before its ECO, and the shift-mode constraints of the clk_mem crossings.
* The project's own measurements (`measure.mk`) have run on trial databases
  and on the routed stripe, not yet on the final databases of both levels. Flat
  timing across the hierarchy has not been seen passing on any data.
* The stripe's last misses above (capacitance, port skew, a 22 ps recovery
  and a 17 ps shift-mode hold miss).
* Review case S1 (chroma mismatch) and the mutants bar.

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

`make signoff` rebuilds both levels, runs `signoff` on each and the scan shift
simulation on the final databases; it has not been run end to end yet. `build/` holds every generated result and is
rebuilt from the committed files.
