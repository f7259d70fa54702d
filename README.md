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

Release 1.1 is the release run rel7: `make NUM_THREADS=8 signoff` on a fresh
clone of commit 3297941 into an empty `build/`, then the hand-off reports on a
copy of that build. Both levels give `SIGNOFF PASS`, the top now with the
stripe judged as a hardened block (`levels`, 31 groups), and the project's own
checks pass on the same run: scan shift of every chain, the four-state reset
check, the clock report, flat timing, IR drop and idle power. Release 1.1 adds
spare cells to both levels, a scripted metal-only change stage that was tried
and signed off on the top, timing views whose clock tree paths agree with the
layout, and a report of the worst path of every clock. The run's record is
`runs/release.rst`; what stays open is listed below, and release 1.0's figures
(rel6) stay in `runs/release.rst` for comparison.

## RTL freeze

RTL freeze is declared at commit 969f017, the last change to `rtl/` (the chroma
limit of review case S1). From here on an RTL change needs a reason from a
report, a review or a failing test. The floorplan of that RTL gives the die
outline 3,645.12 x 2,372.58 um (8,648,339 um2, 1.54:1), with the stripe
876.48 x 1,752.66 um.

## Targets and results

Every figure below is from rel7 (commit 3297941), unless the row names another
run. `runs/runs.rst` has the table of runs, and `runs/release.rst` the tool's
lines and every own check of rel7 and of the runs before it.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups | rel7 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.256 ns, hold +0.056 ns | rel7 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass (LVS 86,238 instances, 28,374 nets, 242 ports) | rel7 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.187 ns | rel7 |
| stripe clock slew | <= 150 ps | 70.5 ps | rel7 |
| stripe mutants, all / control | >= 85% / >= 70% | 86.7% (26 of 30) / 80% (16 of 20) | rel7 |
| stripe coverage, lines / branches | >= 90% | 98.5% / 96.2% | rel7 |
| stripe die area | <= 1,536,172 um2 (goal) | 1,536,171.4 um2 (876.48 x 1,752.66 um) | rel7 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 groups (levels judged: the stripe's own run says PASS on the same GDS and RTL) | rel7 |
| top setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup 0.000 ns at a borrowing lockup latch (flip-flops below), hold +0.050 ns (fast) | rel7 |
| top DRC and LVS (stripes as hardened blocks, kit SRAMs as checked blocks), antenna, routing, parasitics | clean | pass (0 DRC violations; LVS 112,367 instances, 28,068 nets, 222 ports) | rel7 |
| top slew, capacitance, fanout | pin limits | pass (worst slew 0.585 of 0.595 ns at the vector store's `A_ADDR[5]`, slow; worst capacitance 47.7 of 64 fF) | rel7 |
| top clock slew, port registers against mean clock arrival | <= 150 ps, <= 0.5 ns | 107.2 ps; 0.323 ns | rel7 |
| top mutants, all / control | >= 85% / >= 70% | 90% (27 of 30) / 80% (16 of 20) | rel7, runs/mutants.rst |
| top coverage, lines / branches | >= 90% | 98.7% / 96.9% | rel7 |
| top equivalence, crossings, gate-level runs, power, IR | pass | pass (24 of 24 gate-level runs, crossings 9 of 9, 210.1 mW with each stripe counted from its own run, IR 0.134%) | rel7 |
| top RTL comparison | pass | pass; 7 of 4,859 registers' next states rest on 64 random runs of 20,000 cycles, not a full proof | rel7 |
| top die area | <= 8,648,339 um2 (goal) | 8,648,338.8 um2 (3,645.12 x 2,372.58 um) | rel7 |
| top excepted endpoints | (record) | 1,727 of 25,065 timed, 26 exceptions | rel7 |
| metal-only change on spares, top | SIGNOFF PASS with `[frozen]` | rc1 (metal1): SIGNOFF PASS, 30 groups, frozen 0 cells changed, 4 nets rerouted; rel7 (metal2): every group passed but `record`, whose power figure had been recorded before the stripe became a hardened block, not signed off; metal3, the same result after the figure was recorded again: SIGNOFF PASS, 32 groups, frozen 0 cells changed, 4 nets rerouted | `runs/metal_eco.rst` |
| hand-off views' clock tree paths against the layout | within 0.05 ns | pass, every clock, corner and level (top `clk_core` at the slow corner 2.912 to 3.768 ns in both view and layout) | `make handoff`, rel7 |
| scan shift, every chain, both levels | flush | pass (stripe 4 of 4 chains, 3,123 cycles; top 8 of 8, 9,102 cycles) | `make scan-sim-stripe scan-sim-top`, rel7 |
| four-state reset check | no unknown control output | pass (2,024 core and 1,957 memory cycles, 0 unknown) | `tests/xcheck/run.sh`, rel7 |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns | 4.216 ns (slow, clk_div2, a vector store read data register); clk_core 4.157, clk_div4 4.024, clk_mem 1.242 ns | `make clock-report`, rel7 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | top 0.479 ns (slow, crossing), 0.224 ns (fast); stripe 0.272 ns | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass (setup 0.000 ns at a lockup latch in func; hold +0.026 ns slow, +0.018 ns fast) | `make flat-timing`, rel7 |
| worst setup slack at flip-flops by clock, top flat, func, slow | (report) | clk_core +0.221 ns, clk_div2 +0.493, clk_div4 +0.980, clk_mem +0.479; clock gates +0.416; SRAM pins +2.310 ns | `make endpoint-slack`, rel7 |
| idle standard-cell power | <= 15% of full load | 3.29% (6.247 of 190.050 mW, typical corner, final netlists; memories 0.030 of 33.794 mW) | `make idle-power`, rel7 |
| static IR drop, own split | <= 1.5% a level | stripe 0.315% / 0.158%, top 0.364% / 0.238% (VDD / VSS) | `make ir-drop`, rel7 |
| partition starting utilization | 52% | 52.30% (876.48 x 1,752.66 um) | stripe floorplan check |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,645.12 x 2,372.58 um, 8.648 mm2, 1.54:1 | top floorplan |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff`, bench, rel7 |
| spare cells | 1 to 2% of a level's standard cells | 408 a level in 24 islands: 1.45% of the stripe's, 1.43% of the top's | `make size-report`, rel7 |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst). In
rel7: 23,501 a stripe and 22,506 in the top at synthesis, 28,219 and 28,630
placed standard cells in the final layout, spares included, 141,506 in the
whole block (`make size-report`; the specification's Size section).

## What is open

`signoff/pending` is empty: no item of either level is open at sign-off. What
stays open, or was not checked in full:

* Flat hold margin is thin. Flat timing reads +0.026 ns at the slow corner (a
  bank's data input inside `u_stripe0`, clk_core) and +0.018 ns at the fast one,
  from `u_stripe2/bl_out_y[5]` into the band's register (clk_div2), where the
  top's sign-off, reading the stripe through its timing view, sees +0.048 ns. The view's clock-to-output arc folds the
  stripe's tree into one arc and is up to 0.03 ns optimistic for hold
  (`runs/margins.rst`); only the project's flat timing sees this.
* The views' clock tree paths are checked against the sinks' arrival read
  through the stripe's own view. Timed flat with the stripes' netlists, the
  earliest `clk_core` sink of the top came 0.079 ns later than the view says
  on rel6 (the stripe's tree starts from a slower edge at its pin than the view
  assumes), more than the check's 0.05 ns (`runs/view_clock_paths.rst`).
* The top's RTL comparison proves 4,852 of 4,859 registers' next states; 7
  rest on 64 random runs of 20,000 cycles.
* Setup at the top reads 0.000 ns at borrowing lockup latches in both the
  tool's figure and flat timing; the flip-flop and macro endpoints' slacks are
  given in the table above (`make endpoint-slack`).
* The metal-only change was tried at the top only, on one inverter pair. No
  change at the stripe level, no spare flip-flop and no spare gate with an
  input left on its tie net has been tried, and the stricter antenna deck of
  the kit was not run on the result.
* The top's recorded power now counts each stripe from its own run (210.1 mW
  against 29.1 in 1.0), while its IR drop figure is the same kind as before
  and does not seem to include the stripes' currents; the stripes' own drop
  is judged in their own runs and split as in the specification.
* Mutants: 4 of 30 stripe mutants and 3 of 30 top mutants survive, each with
  its reason in runs/mutants.rst; both levels are above the bar.
* Results depend on the thread count; a run repeats exactly only at
  `NUM_THREADS=8`, and even there the stripe's detailed route of rc1 and rel7
  differed in net names (the top's final database came out byte for byte the
  same).
* CI took 20 min 47 s in a local clean-clone run of commit e0e1280 with an
  empty `HOME`, while a sign-off run and the release's measurements shared the
  machine; the aim is 20 minutes (16 min 37 s for 1.0's documents on a quieter
  machine).

## Hand-off views

`make handoff` (or `make stripe-handoff top-handoff`) writes into
`build/LEVEL/handoff/`, for `LEVEL` = `jyc_stripe` and `jyc_top`:

| view | file | corner or mode |
|---|---|---|
| layout | `LEVEL.gds` | -- |
| abstract | `LEVEL.lef` | -- |
| netlist of the final layout | `LEVEL.v` | -- |
| netlist for LVS | `LEVEL.cdl` | -- |
| timing models | `LEVEL_slow.lib`, `LEVEL_typ.lib`, `LEVEL_fast.lib` | slow 1.08 V 125 C, typical 1.20 V 25 C, fast 1.32 V -40 C; mode `func` |
| parasitics | `LEVEL_slow.spef`, `LEVEL_typ.spef`, `LEVEL_fast.spef` | slow, typical, fast |
| constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | modes `func` and `shift` |
| power reports | `LEVEL_power_full.rpt`, `LEVEL_power_idle.rpt` (`make power-reports`) | typical, `func`, bench case `workload` |

The integration notes (`doc/integration.rst`) give the clock arrival at the
port registers (`make clock-arrival BUILD_NAME=NAME`), what the chip's clock
tree must deliver to each far end, every exception and case analysis by mode
with its endpoint count (`make exception-report BUILD_NAME=NAME`) and the worst
path of every clock (`make margin-report BUILD_NAME=NAME`), all from rel7.
`make handoff` also checks each Liberty view's clock tree paths against the
final layout (`build/LEVEL/handoff/view_clocks.rst`).

## Release notes, 1.1

* Commit 3297941; run rel7 (`runs/release.rst`), started 02:40 and ended
  05:44 (exit 0, 3 h 04 min) on 2026-12-23, with the rc1 build, the hand-off
  reports and the metal-only trial sharing the machine.
* Verdicts: `SIGNOFF PASS jyc_stripe: 30 passed`, `SIGNOFF PASS jyc_top: 31 passed` (not applicable at the top: frozen, rebuilt, faults; `levels` is judged); scan shift, four-state reset check, clock report, flat timing, IR drop and idle power pass. The metal-only trial on rel7's top (metal2) passed every group but `record` (a power figure recorded before the stripe became a hardened block); recorded again, the rerun metal3 gives `SIGNOFF PASS jyc_top_metal: 32 passed`.
* Spare cells: 24 islands of 17 cells at each level, inserted in the placement
  stage by the register file, the packet parser, the memory port and under the
  stripes' pins at the top, and by the rater, blend and output logic in the
  stripe (the specification's Spare cells section, `runs/spares.rst`). The
  placement checks allow the spare flops alone to be unclocked.
* Metal-only changes: `make metal-eco PATCH=...` and
  `signoff/jyc_top_metal.toml` (below, `runs/metal_eco.rst`).
* The top's tree stage no longer puts delay buffers in front of the branch
  that feeds every root gate and stripe. At the tree stage the gated trees now
  end within 0.04 ns of their target, the top's latest sink moved from 4.744 to 4.216 ns,
  crossing skew from 0.521 to 0.479 ns, and the tool's port skew from 0.433
  to 0.323 ns (`runs/clock_tree.rst`, ninth round).
* Hand-off views: the clock tree paths of each Liberty view are those of the
  layout's earliest and latest sinks, a stripe counted with its own tree, and
  `make handoff` checks them against the final database (`runs/view_clock_paths.rst`).
  The top's slow `clk_core` minimum was 1.515 ns in 1.0 and is now 2.912 ns,
  equal to the layout.
* `levels` at the top: the stripe is a hardened block (LEF, GDS and Liberty,
  no netlist) and the top's sign-off ties it to the stripe's own passing run
  (`runs/levels_trial.rst`). The top's power figure now counts each stripe's
  own run.
* `make margin-report BUILD_NAME=NAME` names the worst setup and hold path of
  every clock at both levels (`runs/margins.rst`, the integration notes).

## Release notes, 1.0

* Commit 786869a; run rel6, 2026-12-22: `SIGNOFF PASS` at both levels (30
  groups each, `levels` not applicable); its figures are kept in
  `runs/release.rst`.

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
                                # stripe flow through placement, early sign-off of both levels, floorplan checks,
                                # and revision 3's copy (its model checks, unit benches and bench)
    make place cts route        # both levels through placement, clock trees and routing
    make stripe-handoff top-handoff   # ECO, diodes, final database, GDS and hand-off views of each level
    make scan-sim-stripe scan-sim-top # scan shift simulation of every chain
    make clock-report flat-timing ir-drop idle-power   # the project's own measurements
    signoff run signoff/jyc_stripe.toml   # then signoff/jyc_top.toml

`make signoff` rebuilds both levels, runs `signoff` on each, the scan shift
simulation on the final databases and the project's measurements. On a fresh
clone into an empty `build/` with `NUM_THREADS=8` (rel7) both levels were at
GDS and hand-off views in 1 h 23 min, `signoff` on the stripe took 22 minutes
and on the top 35 (its DRC most of it), and the scan simulations and
measurements 44 minutes; another build, the hand-off reports and the
metal-only trial shared the machine for most of that time. Results depend on
the thread count, since the placer and router are multithreaded, so a run
repeats exactly only at the same count.
`build/` holds every generated result and is rebuilt from the committed files.
The hand-off views are GDS, LEF, Liberty for each corner, netlist, CDL, SPEF
for each corner and the SDC of each mode, under `build/LEVEL/handoff/`.

## Metal-only changes

A fix after sign-off is made on the spare cells of a finished level, with its
cells, fill and supply grid left as they are. Write a patch `eco/NAME.patch`
whose `net`, `connect` and `move` lines name the spares, the nets that their
pins join and the design pins that move onto them, and run
`make metal-eco PATCH=eco/NAME.patch NUM_THREADS=4` (add `ECO_LEVEL=jyc_stripe`
for the stripe). The stage refuses a bad patch before it changes anything,
routes only the touched nets again, stops on an open net, a router marker, an
antenna violation or a moved cell, and writes the final database, GDS, netlist,
parasitics, hand-off views and the slack through the moved pins before and
after into `build/LEVEL/metal_eco/`. `signoff run signoff/jyc_top_metal.toml`
then judges the top's result, with `[frozen]` holding its cells, pins, outline
and TopMetal layers to the database it started from (`runs/metal_eco.rst`).
