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
in a `make signoff` run from a fresh clone (clean1). The top, rebuilt from its
ECO with the last clock step (clean2), fails one electrical item (a read-FIFO
SRAM output 1.4 fF over its 64 fF pin limit) and stays open on the mutation
bar (83% of drawn mutants caught, bar 85%). Every measurement of the project's
own passes on clean2. What is left is listed below and in `signoff/pending`.
RTL freeze is not declared: the top is not signed off and review case S1 is
still open.

## Targets and results

clean1 is `make NUM_THREADS=8 signoff` on a fresh clone into an empty `build/`.
clean2 is the same build with the ECO's last SRAM clock step, which rebuilt the
top from its ECO and left the stripe bit for bit the same, followed by the
top's `signoff` run with `--record` and the four measurements.
`runs/runs.rst` has the table of runs.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 groups | clean1 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.196 ns, hold +0.070 ns | clean1 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass | clean1 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.153 ns | clean1 |
| stripe mutants, all / control | >= 85% / >= 70% | 90% / 80% | clean1 |
| stripe gate-level runs, equivalence, RTL comparison, coverage | pass | pass (18 of 18; 98.5% lines, 96.1% branches) | clean1 |
| top sign-off | SIGNOFF PASS | FAIL: electrical; open: mutants | clean2, runs/signoff_top.rst |
| top setup and hold, both modes, all corners, extracted | >= 0 | pass (42 of 42) | clean2 |
| top output capacitance | pin limits | 1 pin: a read-FIFO SRAM's B_DOUT[23], 65.36 fF (limit 64) | clean2 |
| top DRC and LVS (stripes and kit SRAMs as checked blocks) | clean | pass | clean2 |
| top antenna, clocks (slew, port skew), parasitics, routing | clean | pass | clean2 |
| top equivalence, crossings, gate-level runs, power, IR | pass | pass (20 of 20 gate-level runs, crossings 9 of 9) | clean2 |
| top RTL comparison | pass | pass; 7 of 16,195 compare points rest on 20,000 random cycles, not a full proof | clean2 |
| top mutants, all / control | >= 85% / >= 70% | 83% (25 of 30) / 80% (16 of 20) | clean2, runs/mutants.rst |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns | 4.430 ns (slow corner, vector store read registers) | `make clock-report`, clean2 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | 0.556 ns (slow), 0.257 ns (fast) | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass (hold +0.022 ns at the fast corner) | `make flat-timing`, clean2 |
| idle standard-cell power | <= 15% of full load | 3.45% (6.48 of 188.04 mW, typical corner, final netlists) | `make idle-power`, clean2 |
| static IR drop, own split | <= 1.5% a level | stripe 0.350% / 0.142%, top 0.299% / 0.153% (VDD / VSS) | `make ir-drop`, clean2 |
| scan shift, every chain, both levels | flush | pass (4 and 8 chains) | clean1 (stripe), clean2 (top) |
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
* One read-FIFO SRAM output at 65.36 fF against its 64 fF pin limit in clean2.
  The ECO's 90% capacitance margin covers standard-cell outputs only, and the
  diode stage after it adds load. Giving the SRAM outputs the same margin is the
  next step; it has not been run.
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
