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

![Routed jyc_stripe of release 2.4 (build rel15)](runs/pictures/jyc_stripe_final.png)

Release 2.4 mends the antenna faults that the kit's cumulative rule shows in
2.3's GDS read whole, with the stripes and SRAMs in it, and that neither the
flow's check nor sign-off saw (`runs/antenna_2_4.rst`). Diodes now stand
beside every stripe input pin and every top gate that a stripe drives, beside
each of the stripe's own input ports and beside each SRAM input that logic
drives; the antenna stage adds a diode wherever a pin comes within 10% of the
limit; and `make antenna-strict` checks each level's finished GDS with a copy
of the kit's deck that counts a diode only from the layer that joins it. Its
RTL is 2.3's, which mends two faults of 2.2 (RTL freeze, below). It is signed
off at both levels on the build rel15 (`runs/release.rst`): `SIGNOFF PASS
jyc_stripe: 30 passed` and `SIGNOFF PASS jyc_top: 30 passed`, and the strict
antenna check finds no gate over the limit in either GDS. Every own check
passes on it. Both levels were laid out again for the diodes, the top on a
band 670 um high with a 100 um channel between its read-FIFO macros, and its
write queue has a root clock gate of its own. The block clocks each register group only in the cycles in which it loads,
through fine clock gates below the units' root gates (`doc/spec.rst`, Register
clock gating): 79 in the stripe over 3,654 of its 4,029 flops (rel12), and 105
in the top's own logic over 6,181 of its 9,181 flops (rel14's chain summary),
two of them over the scheduler's 256 row flags. At full load the stripe draws 18.24 mW against its goal of 34.0 mW, and
the whole block 98.66 mW against its goal of 160.0 mW. The stripe's outline,
derived from the gated netlist at 52% starting utilization, is 856.32 x
1,712.34 um, and the die 3,564.48 x 2,422.14 um (8,633,670 um2).

rel15 is the build of 2.4 (`runs/release.rst`), made in one tree at 8 threads
from an empty `build/` on 2026-12-27 by two makes (`make -j2 NUM_THREADS=8
stripe-handoff stripe-gds top-handoff top-gds`): the first, at commit 4ee3419
with the new diodes, was stopped once it had written the top's GDS, on which
the strict check showed one stripe gate over the limit in each copy; the second, at commit 4662e5d with the
antenna stage's margin, remade the stripe from its antenna stage and the top
from its ECO, as the content stamps asked. Sign-off and the own checks then
ran as separate commands on that build. rel14 (commit e3bc6e6, release 2.3)
and the builds before it keep their records in `runs/release.rst`.

Release 2.0 (build rel9b, commit 706dc00) stays buildable at its own commit. The
patch of its metal-only trial, `eco/regfile_inverter_pair.patch`, names nets of
2.0's netlist and runs at commit 29bc859 only; neither CI nor `make signoff`
runs it. Release 2.1 (build rel11, commit 878483b) needed no ECO patch, and
2.2's and 2.3's layouts use none: their ECO steps are stages of the flow (`flow/eco.tcl`, `flow/eco_touch.tcl`).

Release 1.2 (run rel8, commit ab47dee) stays buildable at its own commit: clone
at ab47dee (tag v1.2) and run `make NUM_THREADS=8 signoff` into an empty
`build/`. It carries revision 3 of the register map, made in metal on the 1.1
top. Its sign-off was judged against the specification's limits and the bench
of its day. Since 1.2, revision 3 is in `rtl/`, `tb/`, `model/` and `tests/`,
and 2.0 builds it from RTL.

## RTL freeze

RTL freeze is declared at commit 969f017, the last change to `rtl/` (the chroma
limit of review case S1). From here on an RTL change needs a reason from a
report, a review or a failing test. The floorplan of that RTL gives the die
outline 3,645.12 x 2,372.58 um (8,648,339 um2, 1.54:1), with the stripe
876.48 x 1,752.66 um. Those outlines are the die-area goals' maxima.

Release 2.0 changed `rtl/` for a reason from the power report of 1.2: revision
3 went in, then the fine clock gates, and last the reset rule of the stripe's
fine gates (commit 80666ab), from a gate-level failure with a random start
state (`runs/layout_2_0.rst`).

Release 2.1 changes `rtl/` for seven faults of 2.0 against the interface, each
shown by a test that fails on 2.0's RTL and passes on 2.1's:

| fault of 2.0 | test | RTL change |
|---|---|---|
| a `mem_req_ready` stall of 200 clk_mem cycles loses a DRAM write | `tests/unit/mem_write_stall_tb.sv` | `mem_sched` holds up to eight write words in a queue; the interface bounds stalls at 300 clk_mem cycles |
| current fills run ahead of the search, and late rows take other rows' vectors | extra cases `row_lag`, `search_overrun`; `mem_sched_tb`, `block_rater_tb` | fills wait for the search of the rows in their slots; vector buffer entries carry their row's slot, and a block without its own result goes out at rating 0 |
| after a deep underrun the output keeps a lasting lag | `tests/unit/stream_out_tb.sv` | `stream_out` counts owed releases in 20 bits, not up to 1,023 |
| a `FLAGS.FIELD` clear just after a field mark is lost | extra case `field_clear`; `regfile_tb`, `packet_parser_tb` | the parser strobes the field mark to the register file in stream order with the packets |
| a field mark during the idle stop sequence is dropped | extra case `idle_stop_mark`; `activity_mon_tb` | `activity_mon` wakes from the drain as well as from idle |
| the stripe's fetch check fires after a restart | `tests/unit/mc_fetch_tb.sv` | the abort clears the check's two toggles |
| a core reset can tear or repeat the request presented on the memory port | `tests/unit/mem_port_reset_tb.sv` | the core reset reaches the clk_mem side through a synchronizer, so requests change only on clk_mem edges |

Release 2.2 changes `rtl/` for three faults of 2.1, each shown by a test that
fails on 2.1's RTL (commit 878483b) and passes on 2.2's:

| fault of 2.1 | test | RTL change |
|---|---|---|
| short lines with a stall within the bound lose a DRAM write (words can close every 8 core cycles, not 40) | `tests/unit/mem_write_rate_tb.sv` (296 words lost on 2.1) | `mem_sched`'s write queue holds 48 words; the interface adds a budget of 320 low cycles in any 1,000 clk_mem cycles to the 300-cycle limit |
| lines that leave before their row has started take another row's vectors (the same row of the previous field, or a row 18 apart) | extra cases `row_tag_field`, `row_tag_eighteen` (2,048 and 1,023 wrong records on 2.1) | `mem_sched` names the field and row held in each stripe vector buffer, and `stream_out` sends a line slot 31, which matches no tag, unless its row is the one named |
| the row schedule stops for good once it falls behind the output path | `tests/unit/mem_sched_catchup_tb.sv` (no row starts from field 2 on, on 2.1) | the schedule's waits on the output path end once the output path has finished the field, and a field behind is dropped once the input has moved on and its output is done, or once the input opens the field after next |

Release 2.3 changes `rtl/` for two faults of 2.2, each shown by a test that
fails on 2.2's RTL (commit ade52c2) and passes on 2.3's:

| fault of 2.2 | test | RTL change |
|---|---|---|
| after an idle stop or a port reset the output path can report field 0's end twice, and the 3-D comb stays off until the next restart | extra case `idle_field_end` (10,520 wrong records of 12,288 in the restart's field 2 on 2.2); `stream_in_tb`, `stream_out_tb` | `stream_in` withdraws its field-end event at a restart (`fd_valid`), and `stream_out` reports a field's end from that event only once |
| a row that no search wrote in the four fields before takes the vectors of five fields back as its previous ones | extra case `row_stamp_wrap` (5,931 wrong records of 6,528 on 2.2) | `mem_sched` keeps a flag for each block row in two banks, one for each field parity, and a lane is a valid previous vector only when the previous field's search wrote its row |

The extra cases run the locked top testbench on cases of their own
(`tests/extra/run.sh`, listed in `tests/extra/cases.txt`), since its twelve
sign-off runs are full.

## Targets and results

Every figure below is from rel15 (`runs/release.rst`) unless the row names
another run. Release 2.3's figures (rel14) stand beside 2.4's in
`runs/release.rst`.
`runs/runs.rst` has the table of runs.

| target | limit | measured | from |
|---|---|---|---|
| stripe sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups | rel15 |
| stripe setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup +0.179 ns, hold +0.070 ns | rel15 |
| stripe DRC, LVS, antenna, routing, parasitics, electrical | clean | pass | rel15 |
| stripe port registers against mean clock arrival | <= 0.5 ns | 0.264 ns | rel15 |
| stripe clock slew | <= 150 ps | 124.4 ps | rel15 |
| stripe mutants, all / control | >= 85% / >= 70% | 86.7% (26 of 30) / 80% (16 of 20) | rel15 |
| stripe coverage, lines / branches | >= 90% | 97.6% / 96.1% | rel15 |
| stripe die area | <= 1,536,172 um2 (goal) | 1,466,311 um2 (856.32 x 1,712.34 um) | rel15 |
| stripe sign-off power, typical, `workload` | <= 34.0 mW (goal) | 18.24 mW (2.3: 18.28 mW) | rel15 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 groups (`levels`: the stripe's own run says PASS on the same GDS and RTL; `record` renewed in the same run, so not compared) | rel15 |
| top setup and hold, both modes, slow, typical and fast, extracted | >= 0 | setup 0.000 ns at a borrowing lockup latch, hold +0.047 ns | rel15 |
| top DRC and LVS (stripes as hardened blocks), antenna, routing, parasitics | clean | pass | rel15 |
| antenna, the kit's cumulative rule with a diode counted from the layer that joins it, whole GDS with stripes and SRAMs (own check) | no gate over 200 | 0 gate shapes over the limit in the top's GDS, 0 in the stripe's | `make antenna-strict`, rel15 |
| top slew, capacitance, fanout | pin limits | pass (worst slew 0.513 of 0.595 ns at the vector store SRAM's `A_DIN[42]`; worst capacitance 51.1 of 64 fF at a read FIFO's `B_DOUT[6]`) | rel15 |
| top clock slew, port registers against mean clock arrival | <= 150 ps, <= 0.5 ns | 128.7 ps; 0.401 ns (func), 0.322 ns (shift) | rel15 |
| top mutants, all / control | >= 85% / >= 70% | 86.7% (26 of 30) / 75% (15 of 20) | rel15 |
| top coverage, lines / branches | >= 90% | 98.4% / 96.7% | rel15 |
| top equivalence, crossings, gate-level runs, IR | pass | pass (equivalence 9,184 registers, 10 crossing items, 24 of 24 gate-level runs, IR 0.119%) | rel15 |
| block sign-off power, typical, `workload` | <= 160.0 mW (goal) | 98.66 mW with each stripe counted from its own run (2.3: 98.86 mW) | rel15 |
| top die area | <= 8,648,339 um2 (goal) | 8,633,670 um2 (3,564.48 x 2,422.14 um, 1.47:1) | rel15 |
| top excepted endpoints | (record) | 1,722 of 43,339 timed, 28 exceptions | rel15 |
| hand-off views against flat timing | clock tree paths within 0.05 ns; setup and hold through the views never more than 0.005 ns kinder than flat | pass: largest gain of the views +0.0037 ns (setup into the stripes, shift, slow); clock tree paths pass | `make top-handoff`, rel15 |
| scan shift, every chain | flush | pass (stripe 4 of 4 chains, 3,138 cycles, 1 lockup latch; top on its final layout 8 of 8, 10,794 cycles, 18 lockup latches) | `make scan-sim-stripe`, `make SCAN_DB=final.odb scan-sim-top`, rel15 |
| four-state reset check | no unknown control output | pass, 2,024 core and 1,957 memory cycles (RTL of 2.3) | `tests/xcheck/run.sh` |
| insertion delay, clock pin to any sink, flat | <= 5.1 ns (requirement), 4.8 ns (plan) | 4.872 ns (slow, clk_core, a search register of `u_stripe1`, over the plan); clk_div2 4.814, clk_div4 4.772, clk_mem 1.452 ns | `make clock-report`, rel15 |
| skew within a clock and at crossing flops, flat | <= 0.6 ns | top 0.502 ns (slow, at crossings); within clk_core +0.438, clk_div2 -0.469, clk_div4 -0.429, clk_mem -0.439 ns | same |
| flat timing across the hierarchy, both modes, slow and fast | >= 0 | pass: hold +0.027 ns at the fast corner and +0.084 ns at the slow one, in both modes; setup +0.000 ns in func at the slow corner (a borrowing lockup latch), +2.972 ns in shift | `make flat-timing`, rel15 |
| worst setup slack at flip-flops by clock, top flat, func, slow | (report) | clk_core +0.008 ns (inside a stripe), clk_div2 +0.779, clk_div4 +1.594, clk_mem +0.342 | `make endpoint-slack`, rel15 |
| idle standard-cell power | <= 15% of full load | 8.54% (6.910 of 80.894 mW, typical corner, final netlists; memories 0.030 of 33.791 mW) | `make idle-power`, rel15 |
| static IR drop | <= 1.5% a level | sign-off: stripe 0.075%, top 0.119%; own split: top 0.117% / 0.121%, stripe 0.076% / 0.074% (VDD / VSS) | `signoff` `ir`, `make ir-drop`, rel15 |
| partition starting utilization | 52% | 52.42% at the floorplan (856.32 x 1,712.34 um) | stripe floorplan, rel10 |
| die outline | about 3:2 | 3,564.48 x 2,422.14 um, 8.634 mm2, 1.47:1 | top floorplan, rel12 to rel15 |
| spare cells | 1 to 2% of a level's standard cells | 408 a level in 24 islands: 1.69% of the stripe's 24,154 placed cells, 0.93% of the top's 43,888 (1.98% of the stripe's 20,609 and 1.10% of the top's 36,986 cells at placement) | placement records, rel15 |
| metal-only trial on spares, top | SIGNOFF PASS with `[frozen]` | SIGNOFF PASS, 31 groups, on 2.0's top (not repeated on 2.1, 2.2 or 2.3) | metal4 on rel9b, `runs/metal_eco.rst` |
| search throughput (`bench_search_msps`) | >= 14.318 Msample/s | 35.45 Msample/s | `signoff`, bench, rel15 |

Cells at synthesis: 18,297 a stripe and 31,549 in the top's own logic;
24,154 and 43,888 placed cells in the final layouts (23,609 and 43,653 in 2.3,
before the diodes of 2.4).

## What is open

`signoff/pending` is empty: no item of any configuration is open at sign-off,
and every own check passes on rel15. What stays open, or was not checked in
full:

* rel15 started from an empty `build/` in one tree, but is not one `make
  signoff` on a fresh clone: its first make was stopped after the top's GDS
  and a second one, under the antenna stage's new margin, remade the stripe
  from its antenna stage and the top from its ECO. Sign-off, the record renewal
  and the own checks ran as separate commands.
* Antennas (`runs/antenna_2_4.rst`): the stripe's abstract still carries no
  antenna data, so the top's `check_antennas` cannot judge a net across a
  stripe's edge, and only the strict check of the whole GDS shows one. The
  strict check is a run-time copy of the kit's deck, edited to count a diode
  only from the layer that joins it; sign-off's antenna check reads the kit's
  deck as it is. At the
  hold cells of four top input ports (`cin_sample[1]`, `[3]`, `[9]`,
  `cin_line`) six rounds of diodes joined above Metal2 and did not help; a
  `sg13g2_buf_4` beside each gate took the wire, and the 16 diodes of rounds 2
  to 5 on those nets stay. The diodes beside SRAM inputs were not shown to be needed: no
  layout without them went through the strict check. Ratios that
  `check_antennas` reads between 0.9 and 1.0 of the limit now get diodes, since
  it read 196.8 where the GDS held 200.7; a net that the GDS reads more than
  10% above `check_antennas` would still pass the flow and only the strict
  check would show it. The top's own input ports have no diode beside them,
  unlike the stripe's, and the top's abstract no antenna data: the chip's wire
  to a top input is judged only once the chip's GDS is read whole (integration
  notes, Antennas at the top's ports). Adding such diodes means laying the top
  out again from its global route, which rel15 did not do.
* The hold touch stage keeps 0.05 ns at the fast corner on the top's own
  extraction and leaves alone the endpoints that the trim step left under
  0.5 ns of setup (none had hold to mend on rel15, where it placed 20 delay
  cells). It acts in func with the
  test controls free, not in a session of the shift mode. The cause of the
  hold that the rules and trim steps' routing took on 2.2 (a direct wire at
  `u_mem_sched/write_words[1703]`) was not traced further than that routing.
* Margins that rel15 leaves thin: setup of clk_core flip-flops +0.008 ns flat
  (`u_stripe1/u_block_rater/remainder[2]`, inside a stripe, whose own sign-off
  reads +0.179 ns; rel14 +0.035 ns); flat hold +0.027 ns at the fast corner
  (rel14 +0.038); the latest clk_core sink, a search register of `u_stripe1`,
  at 4.872 ns, under the limit of 5.1 but over the plan's 4.8 (4.704 on rel13);
  top clock slew 128.7 ps against 150 (86.8 on rel13). Why the top's tree
  came out later and slower than rel13's was not traced.
* The view check compares each stripe input's worst path from a port and from
  a register. Flat timing can hide an input behind another one that reaches
  the same endpoints, and such an input is then read through the views alone.
* The RTL faults of 2.2 are mended, and each test fails on 2.2 and passes on
  2.3. Limits of those tests:
  * `idle_field_end` shows the comb left off, not when field 0's end is
    reported: a mend of `stream_out` alone (sending the count's done once)
    passes it. The unit checks in `stream_in_tb` and `stream_out_tb` each fail
    on a copy of the RTL without one half of the mend. In that case the old
    count matches one line before field 0's own end reaches the output, a
    narrow window that other blanking or release lags could miss. The port
    reset of the fault (case b) drives the same `restart` as the idle stop and
    has no case of its own.
  * `row_stamp_wrap` relies on the bench's memory (fixed seed, ready 90% of
    the time, read latency 20 to 60 clk_mem cycles) and `MEM_OUTSTANDING` 2 to
    drop fields 3 to 6; nothing asserts the drops, so a scheduler that searched
    those rows would make the case pass without reaching the fault. It shows
    that stale rows rate 0; that a row written in the field before passes
    rests on the other cases.
* The RTL faults of 2.1 are mended, and each test fails on 2.1 and passes on
  2.2. Limits found while mending them:
  * The stall bound of the memory port is new in part: beside 300 clk_mem
    cycles at a time and long stalls 1,000 cycles apart, a controller may hold
    `mem_req_ready` low on at most 320 of any 1,000 cycles. 2.1's rule set no
    bound on short stalls, so repeated stalls of 40 cycles could lose words at
    any depth; the integration notes give what the budget leaves a shared
    controller. At the fastest word rate the worst legal pattern fills 38 of
    the 48 words (`mem_write_rate_tb`). The top testbench's memory model
    cannot hold `mem_req_ready` low for long, so only the unit bench fills the
    queue deeply.
  * A row schedule that falls behind now drops rows instead of stopping: with
    lines of 300 records each field starts about 17 of its 25 rows, and about
    half of those overrun (`mem_sched_catchup_tb`). A fill job or row start
    already under way when the input opens the field after next still
    finishes; its reads come from lines that field has not yet reached.
  * The extra case `row_tag_eighteen` reaches its failing condition with about
    12,000 cycles to spare on the bench's memory; faster fills could let it
    pass without reaching it.
  * The core reset now reaches the memory port through a clk_mem synchronizer,
    so `clk_mem` must run for three cycles while `rst_n` is low. The memory
    port's reset testbench shows the clk_mem state changing only on clk_mem
    edges; a torn request itself cannot be shown in simulation, and the
    sign-off crossing check does not judge reset-domain paths.
  * The output recovers from an underrun of up to one field (the interface);
    beyond two fields' worth of releases the owed count saturates. The depth
    was derived and tested in the unit bench only, since the locked memory
    model cannot give long read latencies.
  * Field marks between 4,097 and 4,100 cycles after the last record restart
    the block or not depending on the divider phase; the model restarts on every
    gap of 4,096 or more, so the idle case leaves those gaps out.
  * A field mark parsed just before a restart now sets `FLAGS.FIELD` and counts
    in `PERF_FIELDS`; the interface leaves that case unspecified.
* Mutant survivors: the draws and their verdicts are in the sign-off report;
  survivors of 2.1 that stay are the stripe's `entry_clear` stuck at 0 (the
  row-tag clear), caught only by extra cases that sign-off's bench does not
  run, and `u_mem_port.u_fifo_div2_up.meta` never reset. On rel13 to rel15 the top's control draw reads 75% (15 of 20, 80% on rel12); its five survivors, listed in the sign-off report, include the comb2d `record_valid` stuck at 1, the stripe's `entry_clear` stuck at 0 and `pending` of the motion fetch stuck at 1.
* The interface's latency figures come from `tests/latency/run.sh` on 2.3's RTL
  (`tests/latency/results.txt`, every figure equal to 2.1's and 2.2's); its read-latency
  sweep covers four cases at 16 lanes, and the ratio of reads to writes was not
  measured.
* The integration notes' clock arrival, exception and margin tables are from
  earlier builds. The hand-off reports of rel14 (`make clock-arrival`,
  `exception-report`, `margin-report` and `size-report`) are in
  `runs/handoff_2_3.rst`; they were not made on rel15, and the notes' tables
  were not brought up to either.
* Sign-off of rel15 ran at 4 threads (stripe) and 8 (top), the layouts at 8, the
  own checks at 3 and the strict antenna check at 3 (stripe) and 4 (top).
  Results depend on the thread count.
* The four-state reset check and the latency figures ran on 2.3's RTL, which
  2.4 keeps; they were not run on rel15.
* No metal-only trial was made on 2.1 to 2.4; the last one (metal4) ran on 2.0's
  top at commit 29bc859.
* Still open from 2.0: the stripe's global route needs one buffer per bank
  channel for every net that joins both channels; every unit opens the fine
  gate of a group with an asynchronous reset while `rst_n` is low (a rule for
  simulation); the top's RTL comparison rests some registers on random runs;
  setup at the top reads 0.000 ns at borrowing lockup latches; the early
  clock-to-output arcs of the
  stripe's views have been read by OpenSTA only; the flat power of a stripe
  copy against its own sign-off run was not traced again.

## Hand-off views

`make handoff` writes into `build/LEVEL/handoff/`, for `LEVEL` = `jyc_stripe`
and `jyc_top`:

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

## Release notes, 2.4

* Build rel15 (`runs/release.rst`): both levels from an empty `build/` on
  2026-12-27, at 8 threads. Verdicts: `SIGNOFF PASS jyc_stripe: 30 passed`
  (every recorded figure within its tolerance), `SIGNOFF PASS jyc_top: 30
  passed` (record renewed). Every own check passes, and the strict antenna
  check finds no gate shape over the limit in either level's GDS.
* Flow: diodes before the global route beside every stripe input pin (now
  outside the stripe's halo) and every top gate that a stripe output drives,
  beside each of the stripe's input ports in its first row, and beside each
  SRAM input that logic drives, at both levels: 193 and 300 in the stripe, 960
  and 222 in the top. The antenna stage reads `check_antennas`' verbose report
  and adds a diode once a pin's cumulative ratio is above 0.9 of the limit, and
  buffers a gate still above 0.97 after its rounds.
* Checks: `make antenna-strict` runs a copy of the kit's antenna deck, made at
  run time, that counts a diode only from the layer that joins it, on each
  level's finished GDS, and names each gate over the limit; `make signoff` runs
  it with the other own checks. `make antenna-strict-cases`, run by CI, shows
  it failing on a gate under a long wire alone and on one whose diode joins
  above the wire's layer, and passing with the diode joined on that layer.
* RTL, testbenches and the interface are 2.3's.

## Release notes, 2.3

* Build rel14 (`runs/release.rst`): the top from synthesis and the stripe's
  ECO again, in one make on a copy of rel13's build on 2026-12-26, at 8
  threads. Verdicts: `SIGNOFF PASS jyc_stripe: 30 passed` (every recorded
  figure equal), `SIGNOFF PASS jyc_top: 30 passed`. Every own check
  passes, flat hold at the fast corner included.
* RTL: the two faults of 2.2 in the table under RTL freeze. The input stream
  withdraws its field-end event at a restart and the output path reports a
  field's end once; the scheduler keeps 256 row flags in two banks behind two
  fine gates, so that a vector store lane counts as a previous vector only
  when the previous field's search wrote its row. The stripe is unchanged.
* Flow: a hold touch stage at a top after the ECO mends, on the extraction of
  the ECO's result at the fast corner, each hold endpoint under 0.05 ns with a
  `sg13g2_dlygate4sd1_1`, unless the trim step left it under 0.5 ns of setup.
  On rel14 it placed 23 cells and took the worst hold of its session from
  -0.10 to +0.05 ns. The antenna stage reads the level's last ECO database.
* Tests: extra cases `idle_field_end` and `row_stamp_wrap` of the top
  testbench (run by CI), checks of the field-end event across restarts in
  `stream_in_tb` and `stream_out_tb`, and model tests that keep the new cases'
  files current. The latency figures were measured again on 2.3's RTL and are
  unchanged.
* Documents: the specification's Activity and rating, Memories and Fill order
  state when a previous vector is valid, the scheduler's row flags and the
  once-only report of a field's end; the open list no longer names vectors
  four fields old.

## Release notes, 2.2

* Build rel13 (`runs/release.rst`): both levels from an empty `build/` on
  2026-12-25, in one tree at 8 threads, the top's ECO trim step run on its own.
  Verdicts: `SIGNOFF PASS jyc_stripe: 30 passed`, `SIGNOFF PASS jyc_top: 30 passed`. Every own
  check passes but flat hold of the top at the fast corner (-0.004 ns at one
  endpoint, listed as a miss). The build before, rel12, missed flat setup by
  0.036 ns.
* RTL: the three faults of 2.1 in the table under RTL freeze. The top's write
  queue holds 48 words (3,984 flops behind 48 fine gates, under their own root
  gate `u_cg_mem_queue_div2`); the scheduler counts the fields that the output
  path has not finished, drops a field that it cannot start in time, and names
  the row held in each stripe vector buffer; the output path sends slot 31 to a
  line whose row is not the one named. The stripe is unchanged.
* Interface: `mem_req_ready` may be low on at most 320 of any 1,000 clk_mem
  cycles, beside the 300-cycle limit; rows that a schedule a field behind drops
  go out at rating 0 without a flag; `bl_slot` 31 names no row.
* Floorplan: the band is 670 um high (580 in 2.1) and the read-FIFO channel
  100 um wide (60), so the die is 3,564.48 x 2,422.14 um, within the frozen
  area. The 580 um band with the 48-word queue held its cells at 64% of the
  free area and its global route ended with overflow (`runs/release.rst`).
* Flow: in the tree stage, fine gates share delay buffers only within 150 um of
  the net's first gate; spare islands keep off macros; at a top the ECO's rules
  step sizes up drivers past 60% of the slew limit, buffers one-size drivers over
  a limit and moves lockup latches beside their clock drivers, the skew between
  a top's own launching and capturing registers is mended in the ECO's setup
  step, and a trim step repairs the rules step's own edits on their extraction.
  The vector store
  stands east of the read-FIFO pair. The stripe's databases are the same under
  these changes, which act at a top only. The Makefile has a rule for the
  stripe's chain summary, so that `make top-handoff` builds from an empty
  `build/`; the latency bench reads its cases under `LATENCY_OUT` and fails when
  a case fails or cannot be read.
* Tests: unit benches `mem_write_rate_tb` and `mem_sched_catchup_tb`, extra cases
  `row_tag_field` and `row_tag_eighteen` of the top testbench (run by CI), and
  model tests that keep the extra cases' files current.
* Documents: the interface, the specification (Fill order) and the integration
  notes state the stall budget, the schedule's catch-up and the row names of the
  vector buffers; the open list no longer calls standard fields safe from row
  tag aliasing, which 2.2 removes.

## Release notes, 2.1

* Build rel11 (`runs/release.rst`): rel10, a fresh clone at the RTL of 2.1
  built from 22:39 on 2026-12-24 and brought forward to 68bc240, brought on to
  44e1f01 on 2026-12-25 with the stripe's views and the top from its ECO made
  again. Verdicts: `SIGNOFF PASS jyc_stripe: 29 passed`, `SIGNOFF PASS
  jyc_top: 30 passed`. Every own check passes; on rel10 the view check, the
  flat insertion delay (5.107 ns) and flat timing (-0.073 / -0.050 ns) had
  failed (`runs/own_checks_2_1.rst`).
* RTL: the seven faults of 2.0 in the table under RTL freeze. The top gains
  an eight-word write queue (704 flops behind 8 fine gates) and a core-up
  synchronizer in the memory port; the stripe gains 17 flops of row tags.
* Sign-off configuration: the top's reset crossing entry names only the other
  side's reset synchronizers, and a synchroniser entry covers the core reset
  into clk_mem. Constraints bound the new crossing from the clk_core family's
  registers, so that in shift `rst_n` reaches it through the bypass at the
  shift period.
* Flow: the ECO's hold step keeps the reset ports' nets out of its repair and
  mends an input's hold between its pin and its input buffer, its rules step
  takes out port mends that cost setup and keeps 0.1 ns of setup at a top, its
  first step takes the tree stage's delay buffers out above a sink within
  0.1 ns of the insertion limit, and the antenna stage puts a `sg13g2_buf_4`
  beside a gate that six rounds of diodes did not help. The views' input check
  tables have two more data transition points.
* Own checks: the view check compares an input's port paths and register paths
  apart, each port path from a launch at time zero.
* Tests: unit benches `mem_write_stall_tb` and `mem_port_reset_tb`, new checks in
  six unit benches, four extra cases of the top testbench (`tests/extra`, run
  by CI), and the latency measurement bench (`tests/latency`).
* Documents: the interface and specification close four wrong statements and
  fourteen gaps, and state the stall bound, the underrun depth, the order of
  stream events against register accesses, field marks during the idle stop,
  the row schedule's waits and the clk_mem edge after `rst_n` from which no
  request leaves.

## Release notes, 2.0

* Build rel9b at commit 706dc00 (`runs/release.rst`): rel9, `make
  NUM_THREADS=8 signoff` on a fresh clone of e380f88 from 04:38 on 2026-12-24,
  brought up to date at 706dc00 for the antenna stage. Verdicts:
  `SIGNOFF PASS jyc_stripe: 29 passed`, `SIGNOFF PASS jyc_top: 30 passed`; the
  own checks pass.
* Register clock gating: 78 fine gates in the stripe and 55 in the top, each
  an RTL instance of `fine_gate` on `sg13g2_slgcp_1` below its unit's root
  gate, with `scan_en` as its test enable. Gates of groups with an
  asynchronous reset open while `rst_n` is low. Full-load power fell from
  45.29 to 18.27 mW a stripe and from 210.1 to 97.07 mW for the block, and
  idle standard-cell power is 7.92% of full load (3.29% in 1.2, on a full load
  that was 2.4 times higher).
* Revision 3 of the register map is in the sources; the metal-made copy of
  1.2 is gone.
* Outline derived again from the gated netlist: stripe 855.36 x 1,710.66 um,
  die 3,560.64 x 2,330.58 um.
* Flow: the tree stage, scan stitching and the floorplan check trace through
  fine gates (1 lockup latch in the stripe, 15 at the top, as in 1.2);
  channel-mouth buffers for nets that join both bank channels; clock gate
  enable paths sized to 0.3 ns of margin in the ECO; the top's `cin_` inputs
  mended to 0.25 ns of hold; each scan chain's output buffer at its port;
  antenna diodes beside guides and under the long wire of a pin that a
  first diode did not help (`runs/layout_2_0.rst`).
* The view check now compares setup and hold at every stripe pin, in both
  directions, modes and corners, and passes on 2.0.
* The own IR-drop script was corrected (`runs/ir_drop.rst`); the hand-off
  reports were made on rel9b.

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
| `tests/` | generated bench cases (`cases/`), model checks, unit benches, extra top-level cases (`extra/`), latency measurement bench (`latency/`), four-state reset check, scan shift simulation |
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

    make ci                     # the test command: model checks, unit benches, extra cases, signoff lock/design/bench/mutants,
                                # stripe flow through placement, early sign-off of both levels, floorplan checks,
                                # the strict antenna check on its three generated cases
    make place cts route        # both levels through placement, clock trees and routing
    make stripe-handoff top-handoff   # ECO, diodes, final database, GDS and hand-off views of each level
    make scan-sim-stripe SCAN_DB=eco_final.odb   # scan shift simulation of every chain
    make scan-sim-top SCAN_DB=final.odb
    make clock-report flat-timing endpoint-slack ir-drop idle-power
    make antenna-strict         # the kit's antenna rule, diodes counted from the layer that joins them, on both GDS
    signoff run signoff/jyc_stripe.toml   # then signoff/jyc_top.toml
    tests/latency/run.sh        # the interface's read-latency, lag and read-past-line figures (about 10 minutes)

`make signoff` rebuilds the stripe and the top, runs `signoff` on the stripe
and then on the top, and runs the scan shift simulations, the four-state reset
check, the project's measurements and the strict antenna check on the
finished levels. On release 1.2's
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
