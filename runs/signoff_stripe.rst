First full sign-off runs of the stripe
======================================

``signoff run signoff/jyc_stripe.toml`` ran twice on the routed stripe: once on
the detailed route as it came out (stripe_full), and once after the first ECO
round (stripe_full2). Both ran at ``-j 4`` and took about 55 minutes.

First run, on the detailed route
--------------------------------

The run failed on the items below, which decided the next steps::

    FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
    FAIL  antenna      fail nets: 29 nets break an antenna rule: ... (ratio 323.72, at most 200.00) ...
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 14 pins over; worst u_window_banks/place5730/X 408.9 fF (at most 300)
    OPEN  slack        setup/func/slow_1p08V_125C: -0.16695 ns ... 4 of 8253 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.035107 ns ... 1 of 8253 endpoints miss
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.54753 ns (at most 0.5)
    FAIL  gatesim      0 of 18 items passed: mem_port.sv:222: Assertion failed ... next request without a presented one
    FAIL  rtl          sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously

DRC, LVS, routing, placement, grid, IR drop, equivalence, crossings, coverage
and the bench passed.

* The lockup latch is now listed under ``[[allow]]`` with its reason.
* The stripe's design description now calls its reset asynchronous.
* The gate-level runs start every register at a random value. The top's
  ``mem_port`` assertion then sampled a random state at the first clk_mem edge,
  before the reset that the synchronizer had not yet passed on. The same bench
  failed on the RTL with the same simulator options, so the netlist was not the
  cause. The assertion is now disabled until the port's reset has been seen,
  and checks everything after it as before (``rtl/mem_port.sv``).
* The antenna, capacitance and timing misses went to the ECO stage.

Second run, after the ECO
-------------------------

::

    FAIL  antenna      fail nets: 1 nets break an antenna rule: u_window_banks/_0433_ on Metal4 at u_window_banks/_3206_/A (ratio 361.72, at most 200.00)
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 7 pins over; worst u_window_banks/place5768/X 385.3 fF (at most 300)
    OPEN  slack        recovery/func/slow_1p08V_125C: -0.022254 ns (at least 0), rst_n to u_block_rater/previous[116]$_DFFE_PN0P_/RESET_B; 3 of 1384 endpoints miss
                       hold/shift/fast_1p32V_m40C: -0.016887 ns (at least 0), cfg_quad_cap[1] to cfg_quad_cap_q[1]$_DFF_PN0_/D; 2 of 8253 endpoints miss
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.54786 ns (at most 0.5), u_window_banks/bank_address[10]$_DFF_PN0_/CLK at 2.723, mean 2.175
    PASS  gatesim      18 of 18 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    PASS  ir           2 of 2 items passed

==================================  ====================  ====================
item                                stripe_full           stripe_full2
==================================  ====================  ====================
setup, slow                         -0.167 ns, 4 ends     met (recovery -0.022 ns, 3 ends)
hold, fast                          -0.035 ns, 1 end      met in func; -0.017 ns, 2 ends in shift
antenna nets                        29                    1
outputs over 300 fF (slow)          14                    7
port registers from the mean        0.548 ns              0.548 ns
gate-level runs                     0 of 18               18 of 18
DRC, LVS                            pass                  pass
static IR drop                      pass                  pass (0.15%)
==================================  ====================  ====================

The one antenna net left is fixed by the diode stage (``flow/antenna_fix.tcl``,
after the ECO), whose own ``check_antennas`` then finds none. The capacitance
misses are outputs of repair buffers on long nets in the bank channels, whose
diodes the sign-off counts as load. The port-skew miss is the bank address
registers at the far end of the channels, 0.55 ns later than the mean of the
port registers. The hold misses in the shift mode sit on input ports whose
buffer the flow's repair, which runs with the functional constraints, did not
see. None of these is fixed yet; they stand in ``signoff/pending``.

Not run: the density rules of the kit's deck (``[decks] density`` is not set),
and the four SRAM macros are black boxes to DRC and LVS.

Final run, after the ECO's second pass and the diode stage
----------------------------------------------------------

The ECO ran again with the committed script (setup in the functional mode), and
the diode stage then put four diodes on the last antenna net, after which its
own ``check_antennas`` found none. ``signoff run signoff/jyc_stripe.toml
--record`` (stripe_final3, ``-j 8``) on that database gave::

    PASS  antenna      (the row in signoff/pending had nothing left under it)
    OPEN  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst u_window_banks/_6075_/A1 2.512 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 7 pins over; worst u_window_banks/place5768/X 397.6 fF (at most 300)
    OPEN  slack        recovery/func/slow_1p08V_125C: -0.022548 ns; 3 of 1384 endpoints miss
                       hold/shift/fast_1p32V_m40C: -0.016147 ns; 2 of 8253 endpoints miss
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.5474 ns (at most 0.5); 11 of 1095 port registers over
    PASS  lvs          10 of 10 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  rtl, equiv, crossings, bench, coverage, routing, placement, grid, macros, power, ir, sdc, constrained, exceptions

    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL jyc_stripe (not signed off): 24 passed; failed: antenna; open: slack, clocks, electrical

The one failure is the antenna row of ``signoff/pending``, which had nothing
left under it and has been removed; with that, the verdict is OPEN on slack,
clocks and electrical. The run recorded its figures in ``runs/signoff.csv``.

Third round
-----------

The stripe went through the tree, routing and ECO again with this round's
scripts (the tree came out with the same database checksum as before). Two
sign-off runs judged the finished database after two forms of the ECO; both ran
at ``-j 8`` with ``--record``.

stripe_s3, ECO with the design rules repaired in its first step only::

    OPEN  electrical   slew/func/slow_1p08V_125C: 68 pins over; worst u_window_banks/_6084_/A1 3.122 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 15 pins over; worst wire8703/X 490.6 fF (at most 300)
    OPEN  slack        recovery/func/slow_1p08V_125C: -0.046083 ns, rst_n to u_block_rater/previous[116]; 3 of 1384 endpoints miss
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.53578 ns (at most 0.5); 11 of 1095 port registers over
    PASS  drc, lvs, antenna, mutants (86.7%), gatesim 18 of 18, rtl, equiv, crossings, ir and the rest
    SIGNOFF OPEN jyc_stripe (not signed off): 25 passed; open: slack, clocks, electrical

The 3.1 ns slews and 490 fF loads sat on buffers that the ECO's first step put
on long channel nets (``wire8695`` to ``wire8710``). Those nets had no
parasitics in the session that made them, so the repair saw almost no load. A
second design-rule step on the extraction of the first step's result followed.

stripe_s3b, ECO with that second step::

    OPEN  electrical   capacitance/func/slow_1p08V_125C: 3 pins over; worst u_window_banks/place5734/X 329.6 fF (at most 300)
    OPEN  slack        recovery/func/slow_1p08V_125C: -0.048559 ns, rst_n to u_block_rater/previous[116]; 3 of 1384 endpoints miss
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 0.5509 ns (at most 0.5); 11 of 1095 port registers over

The shift-mode hold miss of the last round is gone. The recovery miss is the
hold step's doing: the fast-corner removal fix in shift put a delay cell on the
reset input, 0.59 ns at the slow corner::

    3.60    5.83 ^ input external delay
    0.59    6.43 ^ hold8747/X (sg13g2_dlygate4sd3_1)
    ...
   -0.04   slack (VIOLATED)

The ECO now runs the hold step before the design-rule and setup step, and that
last step leaves the hold buffers as they are.

Fourth round (stripe_s4)
------------------------

The stripe was rebuilt from synthesis with the bank addresses out of the reset
tree (``window_banks``), the added channel straps of the grid, the rules step of
the ECO that sizes up drivers still over a limit on the extraction (nine at the
stripe), and diodes placed in free sites inside their nets' guides. The clock
stage came out as in the third round, once the trial with repeaters on long
clock nets had been taken out again (runs/clock_tree.rst). ``signoff run
signoff/jyc_stripe.toml -j 6 --record``, about 28 minutes::

    FAIL  antenna      1 nets break an antenna rule: u_window_banks/u_bank3/net5598 on Metal2 at
                       u_window_banks/u_bank3/u_macro/A_REN (ratio 406.97, at most 200.00)
    FAIL  parasitics   1 of 27239 loaded nets have no or partial parasitics (unrouted or open?): u_block_rater/net6620
    OPEN  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst u_window_banks/wire8562/X 383.8 fF
                       (at most 300), wire8459/X 321.3 fF (at most 300)
    OPEN  clocks       port_skew/func/slow_1p08V_125C/clk_core: 1.0389 ns (at most 0.5),
                       u_window_banks/bank_enable[0]$_DFF_PN0_/CLK at 3.216, mean 2.177; 2 of 1061 port registers over
    PASS  slack        42 of 42 (setup +0.111 ns, hold +0.006 ns)
    PASS  drc, lvs 10 of 10, mutants (90% all, 80% control), gatesim 18 of 18, rtl, equiv,
          crossings, power (40.2 mW), ir, grid, routing and the rest
    SIGNOFF FAIL jyc_stripe (not signed off): 24 passed; failed: antenna, parasitics; open: clocks, electrical

What each miss is:

* The antenna net ends on a bank's ``A_REN`` pin. Its gate sits on the bank's
  edge, inside the 10 um keep-out where there are no rows, so no diode site lies
  near it inside the net's guides. The diode went further along the guides and
  joins the net only above the layer that breaks the rule. The three rounds went
  40, 7, 2, 1 nets.
* The net without full parasitics was routed so by the first detailed route
  (the same finding on the routed, ECO and final databases). In its extraction
  two of the nine load pins hang on a wire that reaches the rest of the net only
  through a cell's pin shape, which the extraction does not carry as a
  resistor. LVS passes, so the metal is connected. It stays listed until the
  router lays it otherwise.
* The two loads over 300 fF are on buffers that ``repair_design`` put in during
  the rules step itself, whose nets had no extraction in that session. The
  rules step's own sizing, which works on the extraction, covers only nets that
  existed before it.
* The port register check now fails on the bank enables (3.216 ns against a
  mean of 2.177 ns). The clock report on the same database gives a latest sink
  of 3.848 ns and 1.577 ns of skew, where the third round had 2.88 ns and 0.671
  ns. The latest sinks are bank 2's capture and pending registers in the second
  channel, which now carries the added VDD strap and its 230 via stacks. The
  likeliest cause is that the stacks take Metal2 and Metal4 tracks along the
  whole channel, so that the channel's clock branches detour further. No run
  without the strap on the same netlist was made to confirm it, so the IR fix
  and the channel clock are weighed together in the next round. The measured IR
  drop is in runs/measurements.rst.

Fifth round and the clean-clone run
-----------------------------------

Round five (stripe_s5) gave each bank channel a clock tree of its own
(runs/clock_tree.rst). Its clock group passed for the first time, port skew
among it, and the net joined through a pin shape was gone with the new route.
Two misses were left, both after the ECO: a driver that the antenna stage's
diodes took to 310 fF (limit 300), and a bank write-enable net at ratio 202 on
Metal2, whose diodes a Metal5 guide had taken to the middle of the channel. The
ECO's rules step now sizes up drivers over 90% of their Liberty limit, and the
diode stage takes only guides at or below the breaking layer, with a free site
beside such a guide allowed (runs/routing.rst).

The stripe was then built and judged by ``make NUM_THREADS=8 signoff`` on a
fresh clone (runs/measurements.rst gives the times). Its own sign-off run inside
that target::

    PASS  antenna, parasitics, electrical (19 of 19), corners, grid, routing, placement, macros
    PASS  slack        42 of 42 (setup +0.196 ns, hold +0.070 ns, fast corner)
    PASS  clocks       13 of 13 (port skew 0.153 ns, clock slew 76 ps)
    PASS  lvs          10 of 10
    PASS  drc          3 of 3
    PASS  power        44.83 mW (typical corner, workload), ir 0.129% VSS, 0.114% VDD
    PASS  mutants      90% all (27 of 30), 80% control (16 of 20)
    PASS  gatesim 18 of 18, rtl, equiv, crossings, bench 12 of 12, coverage (98.5% lines, 96.1% branches), record
    SIGNOFF PASS jyc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The record's figures (``runs/signoff.csv``) were written by a ``--record`` run of
the same command on the same build a few minutes earlier, whose only miss was the
stripe's antenna row, still in ``signoff/pending`` then and removed since.
Power rose from 40.2 mW in the fourth round to 44.8 mW, mostly in the clock
tree (17.9 mW), which now has the two channel trees and their feeds.

Sixth round: the chroma limit (s6)
----------------------------------

The chroma limit (runs/chroma_limit.rst) adds the ``CHROMA_LIMIT`` input and a
comparator in the blend, and the stripe was rebuilt from synthesis at eight
threads. Its outline grew to 876.48 x 1,752.66 um. The first sign-off run on it
failed one antenna net::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net7579 on Metal2 at fanout7442/A (ratio 238.28, at most 200.00)
    SIGNOFF FAIL jyc_stripe (not signed off): 28 passed; failed: antenna

The diode stage now puts a gate's third diode under its net's longest guide
(runs/routing.rst). Rebuilt from the diode stage, ``signoff run
signoff/jyc_stripe.toml -j 8 --record``::

    PASS  antenna, parasitics, electrical (19 of 19), corners, grid, routing, placement, macros
    PASS  slack        42 of 42 (setup +0.207 ns, hold +0.054 ns, fast corner)
    PASS  clocks       13 of 13 (port skew 0.189 ns, clock slew 73 ps)
    PASS  lvs          10 of 10, drc 3 of 3 (900 s)
    PASS  power        45.30 mW (typical corner, workload), ir 0.153% VSS, 0.125% VDD
    PASS  mutants      86.7% all (26 of 30), 80% control (16 of 20)
    PASS  gatesim 18 of 18, rtl, equiv, crossings, bench 12 of 12, coverage (98.5% lines, 96.2% branches)
    SIGNOFF PASS jyc_stripe: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

That run still had nine bench cases; ``hue_reversal`` joined the stripe's list
after it, since the limit lives in the stripe's blend.

In the clean-clone run clean3 (runs/measurements.rst), with ``hue_reversal``
among the bench cases, the stripe gave ``SIGNOFF PASS`` with 29 groups: the
same figures, gate-level runs 20 of 20, bench 13 of 13, mutants 26 of 30, and
the record within 2% of the rows written on s6.
