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

![Routed jyc_stripe of release 2.0 (commit fe34b60, lead build)](runs/pictures/jyc_stripe_final.png)

Release 1.2 is the release run rel8: `make NUM_THREADS=8 signoff` on a fresh
clone of commit ab47dee into an empty `build/`. It carries revision 3 of the
register map (`FLAGS.REF_LOST`, `CAPABILITY` version 3), made as a change in
metal on the spare cells of the finished 1.1 top, which stays as it was. The
run builds the stripe and the 1.1 top, makes revision 3 on that top, and gives
`SIGNOFF PASS` for the stripe, the 1.1 top and revision 3, whose `[frozen]`
check holds its base layers, pins, outline and TopMetal layers to the 1.1 top
with 0 cells added, removed, resized or moved. The project's own checks pass on
revision 3, which is the hand-off: scan shift of every chain, the four-state
reset check, the clock report, flat timing, IR drop, idle power and the check
of the hand-off views against flat timing. The stripe's timing views no longer
read hold later than the layout. The run's record is `runs/release.rst`, with
1.1's figures (rel7) kept for comparison.

Since release 1.2, revision 3 is in the sources: `rtl/`, `tb/`, `model/` and
`tests/` carry it, the model writes the cases again, and the patched copy, the
layout change on the 1.1 top and its sign-off configuration are gone from this
branch. Release 1.2 stays buildable at its own commit: clone at ab47dee (tag
v1.2) and run `make NUM_THREADS=8 signoff` into an empty `build/`. Its sign-off
was judged against the specification's limits and the bench of its day. The
tables below are release 1.2's until release 2.0 replaces them.

Release 2.0 is under way and is not signed off. It clocks each register group
only in the cycles in which it loads, through fine clock gates below the units'
root gates (`doc/spec.rst`, Register clock gating): 78 in the stripe over 3,647
of its 3,988 flops, and 55 in the top's own logic over 1,962 of 4,846. The
groups were chosen from a table measured on release 1.2's netlists and workload
(`runs/gating_groups.rst`). Synthesis gives the stripe 699,552 um2 (743,052 in
1.2), so its outline at 52% starting utilization is now 855.36 x 1,710.66 um
and the die 3,560.64 x 2,330.58 um (8,298,360 um2).

Both levels of 2.0 are laid out (`runs/layout_2_0.rst`). The gated stripe gives
`SIGNOFF PASS` on a lead build at commit fe34b60: setup +0.020 ns, hold
+0.063 ns, 18.457 mW at full load against its goal of 34.0 mW (45.29 mW in
1.2), mutants 90% and 80%. The top's first sign-off (commit d4fc22b) passed
slack, clocks, power (98.25 mW against the block's goal of 160.0 and 210.1 mW
in 1.2), DRC, LVS and equivalence, and failed two groups: one driver at
313.5 fF against 300 fF after the antenna diodes, and the gate-level runs of
the final netlist with a random start state. The second came from the RTL:
the stripe's fine gates stayed closed in reset, and with a random start state
the reset synchronizer can hold the core in reset from time zero without a
reset edge, so a few gated registers kept their start values. The stripe's
gates of reset groups now open while `rst_n` is low, as the top's did
(commit 80666ab), and the flow now sizes drivers up from 60% of their limit.
On that commit the stripe's sign-off failed only its antenna group (one net)
and the top was not laid out again. These are lead-build
runs, not the release run from a fresh clone.

## RTL freeze

RTL freeze is declared at commit 969f017, the last change to `rtl/` (the chroma
limit of review case S1). From here on an RTL change needs a reason from a
report, a review or a failing test. The floorplan of that RTL gives the die
outline 3,645.12 x 2,372.58 um (8,648,339 um2, 1.54:1), with the stripe
876.48 x 1,752.66 um.

## Targets and results

Every figure below is from rel8 (commit ab47dee), unless the row names another
run. "Top" rows are the 1.1 top as signed off in rel8; revision 3 has rows of
its own and gave the same figures where none are named. `runs/runs.rst` has the
table of runs, and `runs/release.rst` the tool's lines and every own check.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups | rel8 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.256 ns, hold +0.056 ns | rel8 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass (LVS 86,238 instances, 28,374 nets, 242 ports) | rel8 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.187 ns | rel8 |
| stripe clock slew | <= 150 ps | 70.5 ps | rel8 |
| stripe mutants, all / control | >= 85% / >= 70% | 86.7% (26 of 30) / 80% (16 of 20) | rel8 |
| stripe coverage, lines / branches | >= 90% | 98.5% / 96.2% | rel8 |
| stripe die area | <= 1,536,172 um2 (goal) | 1,536,171.4 um2 (876.48 x 1,752.66 um) | rel8 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 groups (levels judged: the stripe's own run says PASS on the same GDS and RTL) | rel8 |
| top setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup 0.000 ns at a borrowing lockup latch (flip-flops below), hold +0.039 ns (fast; +0.050 through rel7's stripe views) | rel8 |
| top DRC and LVS (stripes as hardened blocks, kit SRAMs as checked blocks), antenna, routing, parasitics | clean | pass (0 DRC violations; LVS 112,367 instances, 28,068 nets, 222 ports) | rel8 |
| top slew, capacitance, fanout | pin limits | pass (worst slew 0.585 of 0.595 ns at the vector store's `A_ADDR[5]`, slow; worst capacitance 47.7 of 64 fF) | rel8 |
| top clock slew, port registers against mean clock arrival | <= 150 ps, <= 0.5 ns | 107.2 ps; 0.324 ns (revision 3 0.325 ns) | rel8 |
| top mutants, all / control | >= 85% / >= 70% | 90% (27 of 30) / 80% (16 of 20) | rel8, runs/mutants.rst |
| top coverage, lines / branches | >= 90% | 98.7% / 96.9% | rel8 |
| top equivalence, crossings, gate-level runs, power, IR | pass | pass (24 of 24 gate-level runs, crossings 9 of 9, 210.1 mW with each stripe counted from its own run, IR 0.134%) | rel8 |
| top RTL comparison | pass | pass; 7 of 4,859 registers' next states rest on 64 random runs of 20,000 cycles, not a full proof | rel8 |
| top die area | <= 8,648,339 um2 (goal) | 8,648,338.8 um2 (3,645.12 x 2,372.58 um) | rel8 |
| top excepted endpoints | (record) | 1,727 of 25,065 timed, 26 exceptions | rel8 |
| revision 3 sign-off (`signoff/jyc_top_rev3.toml`) | SIGNOFF PASS with `[frozen]` | SIGNOFF PASS, 32 groups; equivalence with the synthesised revision 3 copy, 4,872 registers; RTL comparison 4,854 of 4,861 registers proved, 7 on random runs | rel8 |
| revision 3 own targets: cells added, removed, resized, moved | 0 each (goals) | 0, 0, 0, 0; 31 nets rerouted; base layers, pins, outline and TopMetal layers unchanged | rel8, `frozen` |
| revision 3 mutants, all / control | >= 85% / >= 70% | 90% (27 of 30) / 85% (17 of 20); no drawn mutant in the new logic | rel8 |
| revision 3 joined nets | fanout <= 8 | clock leaf 6 to 8 loads, reset 6 to 8, scan enable 4 to 6 | `runs/rev3_layout.rst` |
| metal-only trial on spares, top | SIGNOFF PASS with `[frozen]` | rc1 (metal1): SIGNOFF PASS, 30 groups, frozen 0 cells changed, 4 nets rerouted; rel7 (metal2): every group passed but `record`, whose power figure had been recorded before the stripe became a hardened block, not signed off; metal3, the same result after the figure was recorded again: SIGNOFF PASS, 32 groups, frozen 0 cells changed, 4 nets rerouted | `runs/metal_eco.rst` |
| hand-off views against flat timing | clock tree paths within 0.05 ns; hold never more through the views than flat | pass, every clock, corner and level; at revision 3's 179 endpoints after a stripe output, view minus flat -0.057 to -0.0003 ns (fast), -0.079 to -0.0006 ns (slow) | `make handoff`, rel8 |
| scan shift, every chain, stripe and revision 3 top | flush | pass (stripe 4 of 4 chains, 3,123 cycles; revision 3 8 of 8 on its traced chain summary, chain 4 2,899 cycles) | `make scan-sim-stripe scan-sim-rev3`, rel8 |
| four-state reset check, revision 3 RTL | no unknown control output | pass (2,024 core and 1,957 memory cycles, 0 unknown) | `tests/xcheck/run.sh build/rev3/rtl`, rel8 |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns | 4.217 ns (slow, clk_div2, a vector store read data register); clk_core 4.157, clk_div4 4.024, clk_mem 1.242 ns | `make clock-report`, rel8 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | top 0.480 ns (slow, crossing), 0.224 ns (fast); stripe 0.272 ns | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass (setup 0.000 ns at a lockup latch in func; hold +0.026 ns slow, +0.021 ns fast) | `make flat-timing`, rel8 |
| worst setup slack at flip-flops by clock, top flat, func, slow | (report) | clk_core +0.221 ns, clk_div2 +0.493, clk_div4 +0.965, clk_mem +0.479 | `make endpoint-slack`, rel8 |
| idle standard-cell power | <= 15% of full load | 3.29% (6.248 of 190.055 mW, typical corner, final netlists; memories 0.030 of 33.794 mW) | `make idle-power`, rel8 |
| static IR drop | <= 1.5% a level | sign-off: stripe 0.167%, top 0.134% (each stripe drawn at its own run's 45.29 mW); own split: stripe 0.315% / 0.158%, top 0.364% / 0.238% (VDD / VSS) | `signoff` `ir`, `make ir-drop`, rel8 |
| partition starting utilization | 52% | 52.30% (876.48 x 1,752.66 um) | stripe floorplan check |
| channels between partitions | <= 20 um | 19.68 um | top floorplan |
| die outline | about 3:2 | 3,645.12 x 2,372.58 um, 8.648 mm2, 1.54:1 | top floorplan |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff`, bench, rel8 |
| spare cells | 1 to 2% of a level's standard cells | 408 a level in 24 islands: 1.45% of the stripe's, 1.43% of the top's; revision 3 uses 8 of the top's | `make size-report`, rel7 |

Cells at the first synthesis: 24,465 a stripe and 21,714 in the top's own logic,
about 119,600 in all against the planned 78,000 (runs/first_synthesis.rst). In
rel7: 23,501 a stripe and 22,506 in the top at synthesis, 28,219 and 28,630
placed standard cells in the final layout, spares included, 141,506 in the
whole block (`make size-report`; the specification's Size section).

## What is open

`signoff/pending` is empty: no item of any configuration is open at sign-off.
What stays open, or was not checked in full:

* Release 2.0 is not signed off. On its last RTL (commit 80666ab) neither
  level has a finished sign-off run; the stripe passed on the commit before
  the RTL change, and the top's first run failed as stated above
  (`runs/layout_2_0.rst`). No release run from a fresh clone was made, so the
  targets table above is still release 1.2's. The idle share, the power
  report by group, the hand-off reports and the metal-change trial on 2.0's
  top were not made.
* On the top of 2.0 (commit fe34b60), the clock report and flat timing fail
  at one fine gate: the enable of `u_mem_sched/u_fg_vec_prev`, which holds
  `!rst_n` so that the gate opens in reset, comes through ten small buffers of
  the reset's fanout repair and misses its gating check by 0.152 ns. Flat
  hold reads -0.003 ns at two `cin_` port registers at the fast corner. The
  stripe's gates now hold `!rst_n` too, and their enables were not yet timed
  on a finished layout.
* On commit 80666ab the stripe's sign-off failed only its antenna group
  (and a record check against 1.2's figures): one south-edge input,
  `cfg_chroma_limit[9]`, whose hold cell stands in a full bottom row, at a
  Metal3 ratio of 242.7 against 200. Its mutant draw has a new control
  survivor (`frame_cycle + 4'd1` in the window banks, 15 of 20 caught, bar
  70%) that no unit-bench test covers yet. The top was not laid out on it.
* The view check fails on 2.0's layouts. The stripe's views read setup at
  the scan outputs into the top's lockup latches up to 0.0294 ns more kindly
  than flat timing (fast corner), and at one input 0.0050 ns, against a
  tolerance of 0.005 ns. Every such pin has 22 ns of slack or more in shift
  and borrows at a latch in the functional mode.
* The stripe's global route needs one buffer per bank channel for every net
  that joins both channels (134 buffers), because Metal5 over a turned bank
  is closed at each TopMetal1 strap column.
* The gated RTL simulates about three times slower (the bench's twelve runs
  204 s against 65 s), so the top's mutants take about 20 minutes of CI even
  at 12 cores, and CI took 1,238 s on a clean clone.
* Every unit opens the fine gate of a group with an asynchronous reset while
  `rst_n` is low, so that the gated registers see edges in reset. The block
  rater's search settings stay ungated. The silicon behaviour, an
  asynchronous reset with a closed gate, is the same either way; the rule is
  there for simulation.
* The gated RTL's mutant draws leave 8 survivors at the top and 7 at the
  stripe. Unit-bench tests now catch 12 of them, 2 are equivalent and one sits
  in the top's own root gate instance, which only the locked bench can reach
  (`runs/mutants.rst`).
* Flat hold margin is thin: +0.026 ns at the slow corner (a bank's data input
  inside `u_stripe0`) and +0.021 ns at the fast one, from
  `u_stripe2/bl_out_y[5]` into the band's register. Sign-off now reads +0.039 ns
  at the fast corner through the stripe's views, which read at most 0.0003 ns
  less than flat there.
* The view check compares setup and hold at every stripe pin, into and out
  of the stripes, in both modes at every corner. The stripe's input checks now
  carry its derates and the input's transition, and no longer read better than
  flat timing, and the late clock-to-output arcs are measured with the load on
  the port. The check passes in every mode and corner, but two rows are within
  0.0003 ns of its 0.005 ns tolerance (setup into the top's lockup latch after
  `u_stripe3/scan_out[0]`, fast, and into `u_stripe1/fill_data[45]`, slow), and
  the top's own views were not written again. The check was run on release
  1.2's layouts, where it first failed (`runs/view_hold.rst`). The early
  clock-to-output arcs are told apart by a `when` condition on the clock pin,
  and only OpenSTA has read them.
* The own IR-drop split in the table above was read by the release's
  `flow/ir_drop.tcl`. That script modelled the grid with the database's
  `set_layer_rc` resistances, and it read Liberty, so the solver added every
  cell's default-activity STA power to the workload's. Both faults are fixed.
  On rel8's layouts the split now reads 0.136% / 0.133% at the top and
  0.130% / 0.170% in the stripe. Given sign-off's currents, the script matches
  sign-off's `ir` voltages at every node (`runs/ir_drop.rst`). What remains is
  the power of each stripe copy, 48.4 to 48.7 mW in the flat analysis against
  45.29 mW in the stripe's own run. That 7% was not traced.
* Revision 3 was tried on one layout change only. Its mutant draw put no
  mutant into the new logic, no top case makes a search overrun (the unit bench
  of the register file covers that the flag stays clear), and two reset faults
  of the new registers show only in the unit bench (`runs/rev3_bench.rst`).
  The kit's stricter antenna deck was not run on its GDS.
* The top's RTL comparison proves 4,852 of 4,859 registers' next states in 1.1
  and 4,854 of 4,861 in revision 3; 7 rest on 64 random runs of 20,000 cycles.
* Setup at the top reads 0.000 ns at borrowing lockup latches in both the
  tool's figure and flat timing; the flip-flop slacks are in the table above.
* The hand-off reports of 1.1 (power reports, size report, clock arrival,
  exceptions, margins, pictures) were not run again for 1.2. The layouts are
  the same, but the margin report's flat readings predate the corrected
  reading of the stripes' coupling.
* Results depend on the thread count; a run repeats exactly only at
  `NUM_THREADS=8`. rel8's 1.1 top and stripe GDS came out byte for byte as
  rel7's.

## Hand-off views

`make handoff` writes into `build/LEVEL/handoff/`, for `LEVEL` = `jyc_stripe`
and `jyc_top` (the 1.1 top), and revision 3's top, which is the one to hand
over, into `build/jyc_top/rev3/handoff/` with the same file names:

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
`make handoff` also checks each Liberty view against the final layout timed
flat: the clock tree paths at every level, and at the top the setup and hold
at every stripe pin (`view_clocks.rst` and `view_slack.rst` beside the views).

## Release notes, 1.2

* Commit ab47dee; run rel8 (`runs/release.rst`), started 09:58 and ended 12:46
  (exit 0, 2 h 47 min) on 2026-12-23, with the rc2 run and a CI run sharing the
  machine.
* Verdicts: `SIGNOFF PASS jyc_stripe: 30 passed`, `SIGNOFF PASS jyc_top: 31
  passed`, `SIGNOFF PASS jyc_top_rev3: 32 passed`; the own checks pass on
  revision 3.
* Register map revision 3: `FLAGS.REF_LOST` (bit 5, write one to clear) is set
  when `STATUS` bit 0 falls while `rst_n` is high, so that software sees every
  loss of the reference, and `CAPABILITY` reads version 3. The interface gives
  the clk_div4 edge on which the flag is set and how software tells the
  revisions apart; the integration notes say what a driver does with it.
* Revision 3 is made in metal: `eco/rev3.patch` changes a copy of the RTL,
  bench, model and tests in `build/rev3` (`rtl/` and `tb/` stay at 1.1), and
  `eco/rev3_layout.patch` joins eight spares of the register file's islands on
  the 1.1 top (`make rev3`, `runs/rev3_layout.rst`). The two new flops sit on
  scan chain 4, which the change traces again. `signoff/jyc_top_rev3.toml`
  judges it with `[frozen]` against the 1.1 top built in the same run.
* Bench: the twelve runs of the copy read `FLAGS` and `CAPABILITY` after every
  kind of restart; six of them fail on 1.1's RTL; the cases that need exact
  clk_div4 edges are in the register file's unit bench (`runs/rev3_bench.rst`).
* Stripe views: the early clock-to-output of every arc, tables by clock
  transition and no SDC output load. Through rel7's views the top read hold up
  to 0.036 ns later than flat timing, and now never later (`runs/view_hold.rst`).
  The view check compares with flat timing and failed on rel7's views.
* Flat readings keep the coupling of the stripe's half of each boundary net.
* CI runs the top's mutants at 8 cores and revision 3's copy (model checks,
  unit benches, `lock`, `design`, `bench`); a local clean-clone run of ab47dee
  with an empty `HOME` passed in 734 s while rel8 shared the machine.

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
                                # stripe flow through placement, early sign-off of both levels, floorplan checks
    make place cts route        # both levels through placement, clock trees and routing
    make stripe-handoff top-handoff   # ECO, diodes, final database, GDS and hand-off views of each level
    make scan-sim-stripe SCAN_DB=eco_final.odb   # scan shift simulation of every chain
    make scan-sim-top SCAN_DB=final.odb
    make clock-report flat-timing endpoint-slack ir-drop idle-power
    signoff run signoff/jyc_stripe.toml   # then signoff/jyc_top.toml

`make signoff` rebuilds the stripe and the top, runs `signoff` on the stripe
and then on the top, and runs the scan shift simulations, the four-state reset
check and the project's measurements on the finished top. On release 1.2's
commit, which also made and judged revision 3 in metal, a fresh clone into an
empty `build/` with `NUM_THREADS=8` (rel8) took 2 h 47 min in all.
Results depend on the thread count, since the placer and router are
multithreaded, so a run repeats exactly only at the same count.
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
A change that a release carries gets rules and a folder of its own, built in
the same run as the level it starts from, with the `metal_change` rules of
`eco.mk`. Such a change also traces the scan chains on its result and writes its
own `scan_chains.json` there. Release 1.2 made revision 3 this way.
