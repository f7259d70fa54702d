Release runs
============

A release run is ``make NUM_THREADS=8 signoff`` on a fresh clone of one commit
into an empty ``build/``, then the hand-off reports on the same build:
``make power-reports size-report``, ``make clock-arrival`` and
``make exception-report`` (each with ``BUILD_NAME``), ``make pictures`` and the
four-state reset check (``tests/xcheck/run.sh``).

rel4, commit 65449b5
--------------------

``make NUM_THREADS=8 signoff`` ran from 09:44 to 13:57 (4 h 13 min). Another
top build at 6 threads (cts2, below) shared the machine for the whole run, so
the time is no guide to a run alone; clean3 took 2 h 01 min. The make ended
with ``sign-off failed: jyc_top clock-report flat-timing``. The run's logs were
on the machine's cache and were lost when the machine was reset; the figures
below were read off them during the run.

Tool verdicts::

    SIGNOFF PASS jyc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jyc_top: 27 passed; failed: antenna, slack, clocks

jyc_stripe
~~~~~~~~~~

Setup +0.228 ns, hold +0.066 ns; port registers against the mean clock arrival
0.176 ns; clock slew 72 ps; mutants 86.7% of all and 80% of the control
mutants; coverage 98.5% of lines and 96.2% of branches; die area
1,536,171.4 um2 against the goal of 1,536,172 um2; 23,501 synthesized cells;
IR drop 0.150%; power 45.29 mW; record 19 of 19, goals pass.

jyc_top
~~~~~~~

Failed:

* antenna: net10466 on Metal3, into ``u_band1/stripe_bl_pos[1]$_DFF_P_/D``,
  ratio 370.41 against 200.
* slack: hold -0.0613 ns at the fast corner in both modes, from
  ``u_mem_port/rsp_word[30]`` into the data input ``A_DIN[30]`` of the read
  FIFO SRAM ``u_mem_port/u_rsp_fifo/g_macro[0]``. The ECO's SRAM clock step
  (FLW-0047) had put three buffers on that SRAM's ``A_CLK``, the write port,
  which then arrives 0.296 ns after the 41 registers that launch its data. The
  step moves an SRAM clock toward the middle of the registers that drive and
  capture it, and a write-only port has only launching registers.
* clocks: port skew in func at the slow corner, clk_div2, 0.519 ns against
  0.5 at ``u_mem_sched/u_vector_store/read_data[12]`` (4.139 ns against a mean
  of 3.62 ns).

Passed: mutants 90% (27 of 30; survivors 3, 16 and 27) and 80% of the control
mutants, coverage 98.7% of lines and 96.9% of branches, gate-level runs 24 of
24, drc, lvs 13 of 13, rtl (7 of 16,443 compare points rest on random cycles),
equiv, crossings 9 of 9, bench 16 of 16, electrical 19 of 19, record 20 of 20,
goals 2 of 2 (die area 8,648,338.8 um2 against 8,648,339). Setup reads 0.0 ns
at a borrowing lockup latch; clock slew 117 ps; power 28.8 mW; IR drop 0.115%;
1,727 excepted endpoints; 22,506 synthesized cells.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains, 3,123 cycles
scan shift, jyc_top                  pass    8 of 8 chains, 9,102 cycles
clock report, top, slow              FAIL    crossing skew +0.812 ns, within clk_div2 -0.642 ns
clock report, top, fast              pass    worst 0.267 ns
clock report, stripe                 pass    crossing -0.192 ns, clk_core +0.272 ns
flat timing, slow                    pass
flat timing, fast                    FAIL    hold -0.075 ns, 3 endpoints, func and shift
endpoint slack                       done    stripe flip-flops +0.079 ns, clock gates +0.187 ns
IR drop, own split                   pass    stripe 0.314% / 0.158%, top 0.406% / 0.185% (VDD / VSS)
idle power                           pass    3.33% (6.332 of 189.929 mW, typical corner)
===================================  ======  ===============================================

* The slow clock report's crossing figure is the reset synchronizer's output
  register ``u_clock_gen/u_reset/held`` (clk_core) against the reset pin of
  ``u_mem_sched/vec_prev_ok[1]`` (clk_div2). The memory scheduler's gated
  clk_div2 tree of 1,545 sinks spreads over more than 0.6 ns once routed, and
  its latest sink, ``u_mem_sched/u_vector_store`` at 4.458 ns, is the latest of
  the level (clk_core 3.986 ns, clk_div4 3.960 ns, clk_mem 1.303 ns).
* The fast flat-timing miss is removal from ``u_clock_gen/u_reset/held`` to the
  reset pin of ``u_stream_in/u_parser/reg_wdata[10]`` (clk_div4).
* The stripe's VSS drop fell from 0.663% (clean3) to 0.158% with the grid
  change of the seventh round.

cts2, commit 54df829 (top only)
-------------------------------

A working build of the top with the tree stage of commit 54df829, on the
stripe of rel4 (whose final database and netlist came out bit for bit the same
at 6 threads), run as ``make NUM_THREADS=6 top-finish``. The memory scheduler's
gated tree, later than the partitions' mean, set the balance target, 4.226 ns;
the routed gated trees' means lay between 4.00 and 4.41 ns (mean 4.220 ns).

``signoff run --only timing,clocks,electrical``: slack 42 of 42 and clocks 22
of 22 passed, electrical 17 of 19 failed on one output, ``place8134/X`` at
305 fF against 300 fF in func and shift at the slow corner. The flat clock
report still failed at the slow corner: crossing +0.746 ns (the same reset
synchronizer register against the memory scheduler's reset pins), within
clk_div2 +0.536 ns, clk_core +0.490 ns; the fast corner passed at 0.250 ns, and
the latest sink was 4.751 ns (clk_div2) against the 5.1 ns limit. The full top
sign-off that followed had passed antenna, placement, grid and crossings when
the machine was reset; the rest of it was lost.

rel5, commit 54df829
--------------------

``make NUM_THREADS=8 signoff`` on a fresh clone into an empty ``build/`` ran
from 16:47 to 19:19 (2 h 32 min). Both levels were at GDS and hand-off views by
17:50; a CI check and the trial build t1 shared the machine for part of the
run. The make ended with ``sign-off failed: jyc_top clock-report flat-timing``.

Tool verdicts::

    SIGNOFF PASS jyc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jyc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The stripe's figures are those of rel4 (the stripe's stages did not change):
setup +0.228 ns, hold +0.066 ns, power 45.29 mW, 23,501 synthesized cells, die
area 1.5362e6 um2. The top's figures: setup 0 ns (lockup latch), hold
+0.017 ns, 25,065 timed endpoints, 1,727 excepted, power 29.09 mW, cell area
5.2728e5 um2, 22,506 synthesized cells, die area 8.6483e6 um2.

The top's one failure::

    max capacitance, func and shift, slow corner
    place8134/X      limit 300.000000  cap 304.993622  slack -4.993618 (VIOLATED)

``place8134`` is an ``sg13g2_buf_1`` that drives ``stripe_bl_sample[6]`` of
bands 1 and 2 and a buffer in band 3, over 1.1 mm (0.30 pF of wire). The ECO's
rules step had read 237.9 fF on it, under the 80% of its limit from which that
step sizes a driver up; its own routing and the diodes after it added 28%.
``place8216`` went from 233.8 fF to 300 fF the same way.

The project's own checks:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains, 3,123 cycles
scan shift, jyc_top                  pass    8 of 8 chains, 9,102 cycles
clock report, top, func, slow        FAIL    crossing +0.746 ns at 23 endpoints; within clk_core +0.490,
                                             clk_div2 +0.536, clk_div4 -0.245, clk_mem +0.191 ns
clock report, top, func, fast        pass    crossing +0.250 ns
clock report, stripe                 pass    crossing -0.192 ns, clk_core +0.272 ns, clk_div2 +0.178 ns
insertion delay, latest sink         pass    clk_div2 4.751 ns (vector store read data), clk_core 4.432,
                                             clk_div4 4.407, clk_mem 1.308 ns; limit 5.1 ns
flat timing, slow, both modes        pass    setup +3.851 ns, hold +0.046 ns (judged)
flat timing, fast                    FAIL    hold -0.029 ns, 32 endpoints, TNS -0.469 ns
endpoint slack, top flat, slow       done    flip-flops clk_core +0.079, clk_div2 +0.716, clk_div4 +1.218,
                                             clk_mem +0.468 ns; clock gates +0.944 ns; SRAMs +2.192 ns
IR drop, own split                   pass    stripe 0.314% / 0.158%, top 0.404% / 0.182% (VDD / VSS)
idle power                           pass    3.38% (6.434 of 190.224 mW, typical corner); memories
                                             0.030 of 33.794 mW
===================================  ======  ===============================================

* The crossing figure is the core reset synchronizer's register
  ``u_clock_gen/u_reset/held`` (clk_core) against the reset pin of
  ``u_mem_sched/vec_prev_ok[1]`` (clk_div2). The register's clock sat at the
  early end of the 1,653 registers that it resets (3.896 to 4.717 ns at the
  ECO's setup step).
* The fast hold misses are all paths from stripe 2's outputs into band 2's
  registers, such as ``u_stripe2/bl_out_y[7]`` into ``u_band2/bl_out_y[7]``:
  launched at 1.50 ns inside the stripe, captured at 1.82 ns behind band 2's
  gate and 14 delay buffers. The top's sign-off reads the stripe through its
  fast view, whose clock-to-output arc folds the stripe's tree into one arc,
  and reads +0.00 ns on the same path; flat timing derates the stripe's tree
  branch on its own and reads -0.03 ns.
* The read FIFO SRAM's write clock got three buffers at the SRAM clock step
  again (0.284 ns before its 41 launching registers); this time the top's hold
  passed.

t1, trial of the ECO changes on rel5's route (top only)
-------------------------------------------------------

A copy of rel5's build, with the top's ECO and finishing stages run again from
rel5's routed top at 6 threads (``make -o build/jyc_stripe/eco.hash
top-finish``, which keeps the stripe's stages as they were), once for each
change below. The stripe's stages were left out because the ECO script is
shared: its changes do nothing in the stripe, which has no reset synchronizer,
no write-only SRAM port and no partition, except the capacitance fraction.

* The reset synchronizer step (FLW-0057) put four buffers on the clock of
  ``u_clock_gen/u_reset/held``, 0.396 ns before the middle of the 1,653
  registers that it resets (3.896 to 4.717 ns). The other three
  synchronizers lay within 0.08 ns of theirs. The flat crossing skew at the
  slow corner fell from +0.746 to +0.529 ns, and the level's clock report
  passed.
* The SRAM clock step left both read FIFO write clocks alone (FLW-0058).
* Flat timing then still missed hold at the fast corner, -0.029 ns at 33
  endpoints, all from stripe 2's outputs into band 2, as in rel5. The hold
  step's mend for endpoints after a partition's output put 37 delay cells in
  (FLW-0055). Its first form crashed the timer: it asked for an endpoint's
  setup slack while still reading the hold path ends, and that search drops
  them; it now reads them all first.
* With the rules step's fraction at 70%, 216 drivers were sized up or
  buffered (108 at 80% on rel5).

On the last trial (commit 786869a): ``signoff run --only
slack,clocks,electrical,antenna`` passed all four (slack 42 of 42, clocks 22
of 22, electrical 19 of 19, antenna 1 of 1); the clock report passed at both
levels, modes and corners (top crossing +0.521 ns slow, -0.235 ns fast); flat
timing passed in both modes at both corners (setup +3.854 ns, hold +0.046 ns
slow; hold +0.038 ns fast).

rel11, commits 868cdd8 to 44e1f01: release 2.1
----------------------------------------------

rel11 is the build of rel10, below, brought on through five commits that mend
the three own checks that had failed on it (:doc:`own_checks_2_1`): finer
input check tables in the views (868cdd8), the ECO's trim of late delay chains,
port mends at the pins and a 0.1 ns setup margin in the top's last repair
(c98dbb3, with the fixes a6428c3 and 44e1f01), and the view check's comparison
by kind of path (23be152). The stripe's views and the top from its ECO on were
made again at 8 threads from 05:57 on 2026-12-25::

    make NUM_THREADS=8 -o build/jyc_stripe/eco.hash -o build/jyc_stripe/eco_final.hash \
        -o build/jyc_top/cts.hash -o build/jyc_top/groute.hash -o build/jyc_top/route.hash \
        [-o build/jyc_top/eco.hash] top-handoff top-gds

In the build the top's placement had been made again after rel10's route,
under the constraint change 4170895, so its tree stage and routes were held:
they are rel10's. The first two runs of the top's ECO stopped in the new code (STA-0100
in the hold step, STA-2204 in the rules step). After the second fix the rules
step was run on its own from the hold step's database, and make went on with
the top's ECO held (the bracketed option). The stripe was judged by a plain run
at ``-j 6`` on its new views; the top's record was renewed by a full run with
``--record`` and then judged by a counting run at ``-j 8``::

    SIGNOFF PASS jyc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

==================================  ==============  ==============
figure, top                         rel10           rel11
==================================  ==============  ==============
setup slack (ns)                    0.000 (latch)   0.000 (latch)
hold slack (ns)                     +0.046          +0.049
port skew (ns)                      0.377           0.296
clock slew (ps)                     70.2            69.9
placed cells                        29,553          29,539
wire length (um)                    2,501,610       2,501,290
power (mW)                          97.475          97.448
IR drop (%)                         0.160           0.158
excepted endpoints                  1,672           1,672
==================================  ==============  ==============

The stripe's figures are rel10's: its layout did not change.

The project's own checks on rel11, at 4 threads:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_top, final layout    pass    8 of 8 chains, 9,261 cycles (``SCAN_DB=final.odb``)
clock report, all                    pass    insertion delay clk_core 4.987 ns at
                                             ``u_stream_in/line_count[1]``, clk_div2 4.974,
                                             clk_div4 4.784, clk_mem 1.314 ns; skew at
                                             crossings 0.567 ns, within clk_core 0.481,
                                             clk_div2 0.532 ns (slow)
flat timing, func and shift          pass    setup 0.000 ns in func (lockup latch), +3.538 ns
                                             in shift; hold +0.017 ns fast, +0.154 ns slow
endpoint slack, top flat, slow       done    flip-flops clk_core +0.035, clk_div2 +0.208,
                                             clk_div4 +0.525, clk_mem +0.684 ns
IR drop, own split                   pass    top 0.160% / 0.151%, stripe 0.074% / 0.072%
                                             (VDD / VSS)
idle power                           pass    8.59% (6.836 of 79.619 mW of standard cells,
                                             typical corner); memories 0.030 of 33.791 mW
hand-off views against flat timing   pass    largest gain of the views +0.0048 ns (setup out
                                             of the stripes, fast); clock tree paths pass
===================================  ======  ===============================================

The stripe's scan shift and the four-state reset check were not run again:
the stripe's layout and the RTL are those of rel10, where both passed. The
hand-off reports are in :doc:`handoff_2_1`.

What went unchecked: a fresh ``make signoff`` at 44e1f01, the kit's stricter
antenna deck, and a metal-only trial on 2.1's top.

rel10, commits e338715 to 68bc240: release 2.1
----------------------------------------------

Release 2.1 is the RTL of 2.0 with seven interface faults mended. Its release
run began as ``make NUM_THREADS=8 stripe-handoff stripe-gds top-handoff
top-gds`` on a fresh clone into an empty ``build/``, at 22:39 on 2026-12-24, on
the merge of the fault branches whose tree is that of e338715 (the clone was
then moved to that commit, with no file changed). The same build was brought
forward through the commits below. Each rerun redid the stages whose inputs
had changed, by their content stamps, and ``-o`` held the stages that a commit
could not change::

    make NUM_THREADS=8 -o build/jyc_stripe/eco.hash top-handoff top-gds
    make NUM_THREADS=8 -o build/jyc_stripe/eco.hash -o build/jyc_stripe/eco_final.hash \
        -o build/jyc_top/eco.hash top-handoff top-gds

=========  ==========================================================  ==========================================
commit     what failed on the build                                    what was redone
=========  ==========================================================  ==========================================
9831ebf    the stripe's ECO rules step stopped in ``repair_timing``    the stripe's ECO and every stage after it
           (RSZ-0074), after the hold step had put a delay cell at
           ``rst_n`` for shift removal and -0.45 ns on the func
           enable of ``u_fg_address``
9f50324    the top's ECO left three ``cin_sample`` registers at        the top's ECO and every stage after it; the
           -0.301 ns behind the hold step's port mends                 stripe's ECO held, since its hold step made
                                                                       no port mend (FLW 55: 0)
4170895    top sign-off, shift: -4.68 ns from ``rst_n`` to the new     the top's finish, views and GDS (with the
           core-up synchronizer's data pin, bounded at one clk_mem     next row); the top's ECO held, since no
           period on the stream budget                                 stage before finish times that shift path
64773c2,   top sign-off: ``vec_prev_dx[6]`` kept a Metal2 ratio of     the top's antenna stage and every stage
68bc240    272.44 against 200 at ``u_band1/hold11121/A`` after six     after it; the stripe's antenna stage held
           rounds of diodes                                            (0 violations left there after two rounds)
=========  ==========================================================  ==========================================

The top's antenna stage then ended with two ``sg13g2_buf_4`` beside the two
gates of ``vec_prev_dx[6]`` and no violation. The top's rules step took out six
port mends (FLW 92) and ended at 0.000 ns at the lockup latches. The stripe
was judged by ``signoff run signoff/jyc_stripe.toml --record`` (``-j 6``,
SIGNOFF PASS, record not compared) and then by a counting run; the top's record
was renewed with ``--only bench,size,placement,routing,power,slack,constrained,
exceptions,sdc,record --record`` before its counting run at ``-j 8``::

    SIGNOFF PASS jyc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``make top-handoff`` fails at the view check on this build, so the own checks
ran as their own ``make`` targets with the same ``-o`` options, at 4 threads.
2.1 is therefore not one ``make signoff`` from a fresh clone. A fresh clone of
68bc240 would redo the stripe's ECO and antenna stages and the top's ECO with
the later commits in place, which act on nothing there by the logs above, but
that was not run.

==================================  ==============  ==============  ==============  ==============
figure                              stripe rel9b    stripe rel10    top rel9b       top rel10
==================================  ==============  ==============  ==============  ==============
setup slack (ns)                    +0.297          +0.191          0.000 (latch)   0.000 (latch)
hold slack (ns)                     +0.038          +0.071          +0.047          +0.046
port skew (ns)                      0.378           0.292           0.398           0.377
clock slew (ps)                     112.8           127.3           102.9           70.2
synthesized cells                   18,131          18,297          18,887          21,380
registers at synthesis              3,988           4,005           4,846           5,601
placed cells                        23,613          23,609          25,962          29,553
die area (um2)                      1,463,230       1,466,311       8,298,356       8,313,294
wire length (um)                    1,595,648       1,610,101       2,215,997       2,501,655
power (mW)                          18.269          18.278          97.068          97.475
IR drop (%)                         0.077           0.073           0.117           0.160
mutants, all / control (%)          90 / 75         86.7 / 80       90 / 80         86.7 / 75
coverage, lines / branches (%)      97.3 / 95.6     97.6 / 95.7     98.4 / 96.8     98.4 / 96.6
excepted endpoints                  0               0               1,661           1,672
==================================  ==============  ==============  ==============  ==============

The stripe's worst setup path runs from ``frame_cycle[0]`` to a bank address in
the window banks (+0.191 ns); its worst hold is in the search engine's scan
path at the fast corner (+0.071 ns). The top's worst hold (+0.046 ns) and its
flip-flop setup are in the table of the own checks below.

The project's own checks on rel10, at 4 threads:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains of 1,001 and 1,002, 3,138 cycles,
                                             1 lockup latch
scan shift, jyc_top                  pass    8 of 8 chains, 9,261 cycles, 17 lockup latches
four-state reset check               pass    ``XCHECK PASS``
clock report, all                    FAIL    insertion delay of clk_core 5.107 ns at
                                             ``u_stream_in/line_count[1]``, over 5.1 ns (slow,
                                             func and shift); skew within clk_core 0.587 ns,
                                             crossing 0.541 ns; clk_div2 4.971, clk_div4
                                             4.771, clk_mem 1.319 ns
flat timing, func and shift          FAIL    setup -0.073 ns in func, slow (26 endpoints,
                                             ``u_activity_mon/restart`` to
                                             ``u_mem_port/u_req_fifo/storage``); hold -0.050 ns
                                             in func, fast (4 endpoints, ``cin_valid`` to
                                             ``u_stream_in/port_record``), -0.021 ns in shift
endpoint slack, top flat, slow       done    flip-flops clk_core +0.035, clk_div2 -0.073,
                                             clk_div4 +0.298, clk_mem +0.682 ns
IR drop, own split                   pass    top 0.162% / 0.151%, stripe 0.074% / 0.072%
                                             (VDD / VSS)
idle power                           pass    8.60% (6.850 of 79.645 mW of standard cells,
                                             typical corner); memories 0.030 of 33.791 mW
hand-off views against flat timing   FAIL    hold at each stripe's ``clk_div2_en`` +0.065 to
                                             +0.088 ns kinder through the views (shift, slow),
                                             +0.021 to +0.040 ns (shift, typical); setup at
                                             ``u_stripe3/scan_in[1]`` +0.0094 ns (func and shift,
                                             slow); tolerance 0.005 ns; clock tree paths pass
===================================  ======  ===============================================

What went unchecked: a fresh ``make signoff`` at 68bc240, the kit's stricter
antenna deck, and a metal-only trial on 2.1's top.

rel9 and rel9b, commits e380f88 and 706dc00: release 2.0
---------------------------------------------------------

``make NUM_THREADS=8 signoff`` on a fresh clone of commit e380f88 into an empty
``build/`` started at 04:38 on 2026-12-24 (rel9). The stripe's views passed
their check at 05:16, the top's final database was written at 05:53 and its
views passed at 06:16. ``signoff`` ended at 06:45 on the stripe and 07:22 on
the top, with these verdicts::

    SIGNOFF FAIL jyc_stripe (not signed off): 27 passed; failed: antenna, record
    SIGNOFF FAIL jyc_top (not signed off): 28 passed; failed: levels, record

The stripe's antenna stage had ended its three rounds with one net left,
``bl_sample_q[9]`` at a Metal2 ratio of 230.6 against 200. Its long Metal2 wire
reached the diodes beside the gate only over Metal3. ``record`` failed on the
stripe's setup slack (+0.297 ns against +0.035 ns recorded on an earlier
commit) and on the top's excepted endpoints (1,661 against 1,663). The top
failed ``levels`` only because the stripe's own run had failed. The run was
stopped during its own checks, after the scan shift of both levels and the
four-state reset check had passed.

Commits f9b33ba and 706dc00 changed the antenna stage alone (up to six rounds,
and a pin that already has a diode takes its next one under the net's longest
guide). A copy of rel9's build was then brought up to date at 706dc00 (rel9b)
with ``make NUM_THREADS=6 -o build/jyc_top/eco.hash stripe-handoff stripe-gds
top-handoff top-gds``. That reran the stripe's antenna stage (0 violations
after two rounds), its finish, views and GDS, and the top's antenna stage
(0 after three rounds), finish, views, view check and GDS. The ``-o`` keeps the
top's ECO as rel9 made it. Its inputs that changed are the stripe's hand-off
timing views, whose only change is the diodes of one stripe net. The top's
sign-off and the view check then judged the top against the new views. The
record file was renewed with ``signoff run ... --only slack --record`` on the
stripe and ``--only exceptions --record`` on the top before the counting runs.
So 2.0 is not one ``make signoff`` from a fresh clone. It is rel9's build at
e380f88 plus the antenna stage of 706dc00, in the order given here. Sign-off ran
at ``-j 6`` on the stripe and ``-j 7`` on the top::

    SIGNOFF PASS jyc_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in a clone outside the project's working folder,
which has no lock beside it. ``signoff lock`` in the working tree at 706dc00
reads ``LOCK PASS`` (54 locked files).

==================================  ==============  ==============  ==============  ==============
figure                              stripe rel8     stripe rel9b    top rel8 (1.1)  top rel9b
==================================  ==============  ==============  ==============  ==============
setup slack (ns)                    +0.256          +0.297          0.000 (latch)   0.000 (latch)
hold slack (ns)                     +0.056          +0.038          +0.039          +0.047
port skew (ns)                      0.187           0.378           0.324           0.398
clock slew (ps)                     70.5            112.8           107.2           102.9
synthesized cells                   23,501          18,131          22,506          18,887
placed cells                        28,219          23,613          28,630          25,962
die area (um2)                      1,536,171       1,463,230       8,648,339       8,298,356
wire length (um)                    1,684,825       1,595,648       2,302,513       2,215,997
power (mW)                          45.286          18.269          210.093         97.068
IR drop (%)                         0.167           0.077           0.134           0.117
mutants, all / control (%)          86.7 / 80       90 / 75         90 / 80         90 / 80
coverage, lines / branches (%)      98.5 / 96.2     97.3 / 95.6     98.7 / 96.9     98.4 / 96.8
excepted endpoints                  --              0               1,727           1,661
==================================  ==============  ==============  ==============  ==============

The worst setup path of the stripe is the enable of the window banks' fine
gate ``u_fg_address`` (+0.297 ns), which the ECO sizes to 0.3 ns of margin. The
root gates' enables read ``u_cg_div2`` +0.483 ns (+0.215 in 1.2) and
``u_cg_core`` +0.703 ns in the stripe, and at the top at least +0.453 ns
(``u_cg_comb2d_div4``). The least fine gate enable at the top is
``u_mem_sched/u_fg_vec_prev``, +0.555 ns.

The project's own checks on rel9b, at 4 threads:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains of 997, 3,123 cycles, 1 lockup latch
scan shift, jyc_top                  pass    8 of 8 chains, 9,105 cycles, 15 lockup latches
four-state reset check               pass    ``XCHECK PASS``
clock report, all                    pass    top slow: crossing +0.460 ns, within clk_core +0.434,
                                             clk_div2 -0.472, clk_div4 +0.204, clk_mem -0.356 ns;
                                             stripe crossing -0.229 ns; every gate enable met
insertion delay, latest sink         pass    top slow: clk_core 4.720 ns, clk_div2 4.688, clk_div4
                                             4.540, clk_mem 1.208 ns; stripe clk_core 2.907 ns
flat timing, func and shift          pass    setup 0.000 ns in func (lockup latch), +3.887 ns in
                                             shift; hold +0.111 ns slow, +0.031 ns fast
endpoint slack, top flat, slow       done    flip-flops clk_core +0.165, clk_div2 +0.212, clk_div4
                                             +1.906, clk_mem +0.588 ns
IR drop, own split                   pass    top 0.110% / 0.118%, stripe 0.065% / 0.078% (VDD / VSS)
idle power                           pass    7.92% (6.271 of 79.182 mW of standard cells, typical
                                             corner); memories 0.030 of 33.791 mW
hand-off views against flat timing   pass    every mode, corner and direction; largest gain of the
                                             views +0.0047 ns (shift slow, setup in), +0.0046 ns
                                             (fast, setup out), against 0.005 ns
===================================  ======  ===============================================

rel8, commit ab47dee: release 1.2
---------------------------------

``make NUM_THREADS=8 signoff`` on a fresh clone of commit ab47dee into an empty
``build/`` started at 09:58:57 on 2026-12-23 and ended at 12:46:14 with exit
status 0 (2 h 47 min). It builds the stripe and the 1.1 top, then revision 3
of the register map in metal on that top (``make rev3``), signs off the stripe,
then the 1.1 top and revision 3 side by side, and runs the project's own checks
on revision 3. The rc2 run (below) and, from 12:02, a local CI run shared the
machine. The stripe's views passed their check at 10:29, the top's final
database was written at 10:55, revision 3's GDS at 11:10 and its view check
passed at 11:21; ``signoff`` ended at 11:39 on the stripe, 12:13 on the 1.1 top
and 12:14 on revision 3.

The 1.1 top's final database is byte for byte rel7's, the stripe's GDS too, and
revision 3's final database is byte for byte rc2's. The hand-off reports of
1.1 (power, size, clock arrival, exceptions, margins, pictures) were not run
again on rel8. Their inputs are the same databases, but the flat readings now
keep the stripes' coupling, so the margin report's flat columns and the power
reports of ``runs/power.rst`` are rel7's and were not remade.

Tool verdicts::

    SIGNOFF PASS jyc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top_rev3: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS jyc_top: 31 passed; not applicable: frozen, rebuilt, faults

Revision 3's own targets, from its ``frozen`` check::

    base_layers 0 changes, pins 0 changes, outline 0 changes, TopVia1, TopMetal1,
    TopVia2, TopMetal2 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

=================================  ==============  ==============  ==============  ==============
figure                             stripe rel8     top 1.1 rel7    top 1.1 rel8    revision 3 rel8
=================================  ==============  ==============  ==============  ==============
setup slack (ns)                   +0.256          0.000 (latch)   0.000 (latch)   0.000 (latch)
hold slack (ns)                    +0.056          +0.050          +0.039          +0.039
port skew (ns)                     0.187           0.323           0.324           0.325
clock slew (ps)                    70.5            107.2           107.2           107.2
placed cells                       28,219          28,630          28,630          28,630
wire length (um)                   1,684,825       2,302,513       2,302,513       2,303,470
power (mW)                         45.286          210.093         210.093         210.097
IR drop (%)                        0.167           0.134           0.134           0.134
mutants, all / control (%)         86.7 / 80       90 / 80         90 / 80         90 / 85
equivalence, registers             3,987           4,870           4,870           4,872
RTL comparison, registers proved   3,996 of 3,996  4,852 of 4,859  4,852 of 4,859  4,854 of 4,861
=================================  ==============  ==============  ==============  ==============

The top's hold figure moved from +0.050 to +0.039 ns because the stripe's
hand-off views no longer read hold later than the layout (``runs/view_hold.rst``):
the worst path, ``u_stripe2/bl_out_y[5]`` into ``u_band2``, reads +0.039 ns
through the views at the fast corner where it read +0.0655 ns through rel7's.
Revision 3's mutants drew 30 and 20 mutants of its own RTL; none landed in the
new logic (``runs/rev3_bench.rst``).

The project's own checks, on revision 3 (the scan shift of the stripe on its
own database):

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains, 3,123 cycles
scan shift, revision 3 top           pass    8 of 8 chains on the traced summary; chain 4 2,899
                                             cycles, the others as in 1.1
four-state reset check (rev3 RTL)    pass    2,024 core and 1,957 memory cycles, 0 unknown
clock report, all                    pass    top crossing +0.480 ns (slow), -0.205 ns (fast); within
                                             clk_core -0.475, clk_div2 -0.408, clk_div4 +0.246, clk_mem
                                             -0.378 ns (slow); stripe crossing -0.202, clk_core +0.272 ns
insertion delay, latest sink         pass    clk_div2 4.217 ns (vector store read data), clk_core 4.157,
                                             clk_div4 4.024, clk_mem 1.242 ns; limit 5.1 ns
flat timing, both modes, slow        pass    hold +0.026 ns; setup 0.000 ns in func (lockup latch),
                                             +3.809 ns in shift
flat timing, both modes, fast        pass    hold +0.021 ns
endpoint slack, top flat, slow       done    flip-flops clk_core +0.221, clk_div2 +0.493, clk_div4 +0.965,
                                             clk_mem +0.479 ns
IR drop, own split                   pass    stripe 0.315% / 0.158%, top 0.364% / 0.238% (VDD / VSS)
idle power                           pass    3.29% (6.248 of 190.055 mW, typical corner); memories 0.030
                                             of 33.794 mW
hand-off views against flat timing   pass    clock tree paths within 0.05 ns at every corner and level;
                                             hold after the 179 stripe outputs of revision 3 reads
                                             -0.079 to -0.0006 ns (slow), -0.057 to -0.0003 ns (fast)
                                             through the views against flat
===================================  ======  ===============================================

The flat hold figure at the fast corner is +0.021 ns where rel7 read +0.018 ns
on the same layout. The flat reading now keeps the coupling of the stripe's
half of each boundary net, which rel7's reading dropped.

rc2, commits ab47dee and before, on a copy of rel7's build
----------------------------------------------------------

``make NUM_THREADS=4 signoff`` in a build folder copied from rel7, so that the
stripe and the 1.1 top were up to date and only the new views, revision 3 and
the sign-off ran, from 09:54 to 12:19 (2 h 25 min), exit status 0. It gave the
same three verdicts and the same figures as rel8, and its revision 3 database
is byte for byte rel8's.

rel7, commit 3297941: release 1.1
---------------------------------

``make NUM_THREADS=8 signoff`` on a fresh clone of commit 3297941 into an empty
``build/`` started at 02:40 on 2026-12-23. ``signoff`` on the stripe ended at
04:27 and on the top at about 05:10; the scan shift simulations and the
measurements followed, and the make ended at 05:44 with exit status
0 (3 h 04 min). The rc1 build (below) ran beside it until 04:20, and from 04:27 the
hand-off reports and from 04:49 the metal-only trial ran on copies of the
build, so the times are no guide to a run alone.

Tool verdicts::

    SIGNOFF PASS jyc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's ``levels`` check is judged for the first time::

    PASS  levels       1 of 1 items passed, 0 s
    pass jyc_stripe: build/signoff/jyc_stripe/report.json says PASS

The tool's figures, from the levels' ``report.json``:

================================  ==============  ==============  ==============  ==============
figure                            stripe rel6     stripe rel7     top rel6        top rel7
================================  ==============  ==============  ==============  ==============
setup slack (ns)                  +0.222          +0.256          0.000 (latch)   0.000 (latch)
hold slack (ns)                   +0.070          +0.056          +0.057          +0.050
port skew (ns)                    0.173           0.187           0.433           0.323
clock skew, own registers (ns)    0.258           0.265           0.809           0.612
clock latency (ns)                1.938           1.924           4.028           3.668
clock slew (ps)                   72.0            70.5            119.6           107.2
placed cells                      27,879          28,219          28,219          28,630
cell area (um2)                   488,447         493,562         527,996         534,439
wire length (um)                  1,683,668       1,684,825       2,296,773       2,302,513
power (mW)                        45.295          45.286          29.108          210.093
IR drop (%)                       0.149           0.167           0.125           0.134
mutants, all / control (%)        86.7 / 80       86.7 / 80       90 / 80         90 / 80
================================  ==============  ==============  ==============  ==============

The top's power now counts each stripe with its own run's 45.29 mW, since the
stripe is a hardened block there (``runs/levels_trial.rst``). LVS compared
86,238 instances, 28,374 nets and 242 ports in the stripe and 112,367
instances, 28,068 nets and 222 ports at the top; the RTL comparison proved
4,852 of 4,859 of the top's registers, with 0 differences in 64 random runs of
20,000 cycles for the other 7; die areas 1,536,171.4 and 8,648,338.8 um2
against their goals of 1,536,172 and 8,648,339 um2.

The project's own checks:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains, 3,123 cycles
scan shift, jyc_top                  pass    8 of 8 chains, 9,102 cycles
four-state reset check               pass    2,024 core and 1,957 memory cycles, 0 unknown
clock report, all                    pass    top crossing +0.479 ns (slow), -0.205 ns (fast); within
                                             clk_core -0.475, clk_div2 -0.408, clk_div4 +0.246, clk_mem
                                             -0.378 ns (slow); stripe crossing -0.202, clk_core +0.272 ns
insertion delay, latest sink         pass    clk_div2 4.216 ns (vector store read data), clk_core 4.157,
                                             clk_div4 4.024, clk_mem 1.242 ns; limit 5.1 ns
flat timing, both modes, slow        pass    hold +0.026 ns; setup 0.000 ns in func (lockup latch)
flat timing, both modes, fast        pass    hold +0.018 ns
endpoint slack, top flat, slow       done    flip-flops clk_core +0.221, clk_div2 +0.493, clk_div4 +0.980,
                                             clk_mem +0.479 ns; clock gates +0.416; SRAM pins +2.310 ns
IR drop, own split                   pass    stripe 0.315% / 0.158%, top 0.364% / 0.238% (VDD / VSS)
idle power                           pass    3.29% (6.247 of 190.050 mW, typical corner); memories 0.030
                                             of 33.794 mW
hand-off view clock paths            pass    every clock, corner and level within 0.05 ns (0.000)
===================================  ======  ===============================================

The clock report lists the 120 spare flops (24 at the top and 24 in each
stripe) as sinks that no clock reaches, as it should. The top's clk_core
flip-flops gained 0.105 ns of setup and its latest sink moved 0.53 ns earlier
against rel6, both from the tree stage's change (``runs/clock_tree.rst``,
ninth round); the flat hold figures lost 0.024 and 0.020 ns
(``runs/margins.rst``).

Hand-off reports on a copy of the build folder, in a second clone of the same
commit, from 04:27 to 04:55 at 4 threads: ``make power-reports``
(runs/power.rst), ``make size-report`` (the specification's Size section),
``make clock-arrival BUILD_NAME=rel7`` and ``make exception-report
BUILD_NAME=rel7`` (the integration notes), ``make pictures`` (runs/pictures)
and the four-state reset check, each exit 0; then ``make margin-report
BUILD_NAME=rel7`` (runs/margins.rst), exit 0.

The metal-only trial on rel7's final top is in ``runs/metal_eco.rst``.

rc1, commits 27fe0fc to 3297941
-------------------------------

The first build with spare cells, in one build folder that make resumed after
each fix: the placement checks stopped on the spare flops' clocks at 27fe0fc,
and the top's tree stage on its balance at 0be50f5 (``runs/spares.rst``,
``runs/clock_tree.rst``). From 3297941 it went through both levels' sign-off,
SIGNOFF PASS at both (the top with 31 groups, at 04:17), and its make ended at 04:54 with exit status 0, the own checks passing. Its top's
final database came out byte for byte the same as rel7's.

rel6, commit 786869a: release 1.0
---------------------------------

``make NUM_THREADS=8 signoff`` on a fresh clone of commit 786869a into an empty
``build/`` started at 19:28 on 2026-12-22. Both levels were at GDS and hand-off
views by 20:30; ``signoff`` on the stripe ended at 20:56 and on the top at
21:35; the scan shift simulations and the measurements followed. The make ended at 22:01 with exit status 0 (2 h 33 min). The
trial t1 and, from 20:30, the hand-off reports on a copy of the build (below)
shared the machine.

Tool verdicts::

    SIGNOFF PASS jyc_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jyc_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The tool's figures lines::

    jyc_stripe: synth_cells=23501 die_area_um2=1.5362e+06 core_area_um2=1.5098e+06 cell_area_um2=4.8845e+05
        wire_length_um=1.6837e+06 power_mw=45.295 period_ns=7.272 setup_slack_ns=0.22215 hold_slack_ns=0.069922
        timed_endpoints=19370 exceptions=4 excepted_endpoints=0 bench_search_msps=35.446
    jyc_top: synth_cells=22506 die_area_um2=8.6483e+06 core_area_um2=8.5878e+06 cell_area_um2=5.28e+05
        wire_length_um=2.2968e+06 power_mw=29.108 period_ns=7.272 setup_slack_ns=0 hold_slack_ns=0.057393
        timed_endpoints=25065 exceptions=26 excepted_endpoints=1727 max_delays_ns=7.5 bench_search_msps=35.446

From the levels' ``report.json``: stripe port skew 0.173 ns, clock slew 72 ps,
mutants 86.7% (26 of 30) and 80% of the control mutants (16 of 20), coverage
98.5% of lines and 96.2% of branches; top port skew 0.417 ns (clk_div2, func,
slow) and 0.433 ns in shift (limit 1.5), clock slew 119.6 ps, worst
capacitance 50.9 of 64 fF, mutants 90% (27 of 30) and 80% (16 of 20), coverage
98.7% and 96.9%, 24 of 24 gate-level runs, crossings 9 of 9, RTL comparison
4,852 of 4,859 registers proved and 0 differences in 64 random runs of 20,000
cycles, LVS 112,272 instances, 27,620 nets and 222 ports, IR drop 0.125%, die
area 8,648,338.8 um2 against the goal of 8,648,339 um2.

The ECO steps of this commit on the top (eco logs): the SRAM clock step left
both read FIFO write clocks alone (FLW-0058) and put five buffers on the
vector store's clock; the reset synchronizer step put four buffers on
``u_clock_gen/u_reset/held`` (FLW-0057, 0.396 ns before the middle of its
1,653 registers); the hold step's mend put delay cells after the partitions'
outputs (FLW-0055); the rules step sized up or buffered the drivers over 70%
of their capacitance limit (FLW-0041).

The project's own checks:

===================================  ======  ===============================================
check                                result  figures
===================================  ======  ===============================================
scan shift, jyc_stripe               pass    4 of 4 chains, 3,123 cycles
scan shift, jyc_top                  pass    8 of 8 chains, 9,102 cycles
four-state reset check               pass    2,024 core and 1,957 memory cycles, 0 unknown
clock report, all                    pass    top crossing +0.521 ns (slow), -0.235 ns (fast); within
                                             clk_core -0.455, clk_div2 +0.503, clk_div4 -0.245, clk_mem
                                             -0.276 ns (slow); stripe crossing -0.196, clk_core +0.268 ns
insertion delay, latest sink         pass    clk_div2 4.744 ns (vector store read data), clk_core 4.502,
                                             clk_div4 4.415, clk_mem 1.240 ns; limit 5.1 ns
flat timing, both modes, slow        pass    hold +0.050 ns; setup +3.854 ns in shift, 0.000 ns in func
                                             (lockup latch)
flat timing, both modes, fast        pass    hold +0.038 ns
endpoint slack, top flat, slow       done    flip-flops clk_core +0.116, clk_div2 +0.693, clk_div4 +1.225,
                                             clk_mem +0.472 ns; clock gates +0.502; SRAM pins +2.218 ns
IR drop, own split                   pass    stripe 0.315% / 0.158%, top 0.404% / 0.182% (VDD / VSS)
idle power                           pass    3.39% (6.450 of 190.248 mW, typical corner); memories 0.030
                                             of 33.794 mW
===================================  ======  ===============================================

Hand-off reports on a copy of the build folder, in a second clone of the same
commit (``rsync`` of ``build/`` once both levels had their hand-off views),
from 20:30 to 20:58: ``make power-reports`` (runs/power.rst), ``make
size-report`` (the specification's Size section), ``make clock-arrival
BUILD_NAME=rel6`` and ``make exception-report BUILD_NAME=rel6`` (the
integration notes), ``make pictures`` (runs/pictures) and the four-state reset
check, each exit 0. The copy keeps the final databases as they were; its make
reran the two syntheses on the way, since the clone's files are newer than the
copied stamps, and their hashes came out the same, so no later stage ran.
