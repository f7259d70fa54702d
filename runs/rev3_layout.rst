Register map revision 3 in metal (run rev3)
===========================================

Revision 3 of the register map adds ``FLAGS.REF_LOST`` (bit 5, write one to
clear, set when ``ref_valid`` falls while ``rst_n`` is high) and raises the
version in ``CAPABILITY[11:8]`` from 2 to 3. The RTL change is the register
file hunk of ``eco/rev3.patch``: a ``clk_div4`` register ``ref_valid_seen``,
a sixth flag bit, its read-back in bank 2 register 1, and ``VERSION`` 3. We
made it on the finished 1.1 top (build rel7, commit 3297941) with spare cells
and new wires on Metal1 to Metal5 alone, in ``eco/rev3_layout.patch``. The
stripe does not change.

Logic
-----

The two new registers are the spare flops of islands ``regfile2``
(``ref_valid_seen``) and ``regfile1`` (``flags[5]``). They keep their spare
names, and their outputs are named after the RTL registers
(``u_regfile/ref_valid_seen`` and ``u_regfile/flags[5]``). The rest of the
function hangs on nets that the 1.1 netlist already has:

* ``u_regfile/_0348_`` (NAND2 ``_0877_``) is ``~write_bank2[1]`` and clears
  ``flags[4:0]``. ``u_regfile/_0412_`` (inverter ``_0972_``) is
  ``~reg_wdata[5]``.
* ``u_regfile/_0346_`` (NOR2 ``_0875_``) is ``access_bank[2] & (reg_index ==
  1)``, the select of the ``flags[4:0]`` read-back.
* ``u_regfile/_0601_`` is the inverted read-back value of bit 5 in front of
  ``u_regfile/_1229_``, the OAI21 that holds ``reg_rdata[5]`` outside a read.
  ``u_regfile/_0563_`` is the inverted bank 0 and 1 value of bit 8 in front of
  ``_1190_``, the hold gate of ``reg_rdata[8]``.
* ``u_regfile/_0556_`` (NAND2 ``_1176_``) is low for bank 0 register 1. It
  already sets ``LANES`` bit 4 there.

=========  ==================  ====================================================================
island     spare               function
=========  ==================  ====================================================================
regfile2   ``flop0``           ``ref_valid_seen``, D = ``ref_valid``
regfile2   ``inv0``            ``~ref_valid_seen``
regfile1   ``oai0``            ``keep_n = ~((_0412_ | _0348_) & flags[5])``
regfile2   ``oai0``            ``next = ~((~ref_valid_seen | ref_valid) & keep_n)``
regfile1   ``flop0``           ``flags[5]``, D = ``next``
regfile0   ``inv0``            bit 5 value, ``~_0601_``
regfile0   ``aoi0``            ``~((_0346_ & flags[5]) | value)``, moved onto ``_1229_/A2``
regfile0   ``mux0``            ``_0556_ ? _0563_ : 0`` (A0 left on its tie), moved onto ``_1190_/A2``
=========  ==================  ====================================================================

So ``next`` is ``(flags[5] & ~(reg_wdata[5] & write_bank2[1])) | (ref_valid_seen
& ~ref_valid)``, and a read of bank 0 register 1 now gives bit 8 set. Eight
spares are used, two flops and six gates. Islands ``regfile1`` and
``regfile2`` are 84 um apart, and ``regfile0`` sits beside the two hold gates.

Nets joined
-----------

Every net that the change joins stays within the fanout limit of 8. Loads are
input pins, from the two final databases:

==========================================  ======  =====  ========================================
net                                         1.1     rev3   joined by
==========================================  ======  =====  ========================================
``clknet_5_24__leaf_gclk_regfile_div4``     6       8      both flops' ``CLK``
``net7918`` (``rst_n`` tree)                6       8      both flops' ``RESET_B``
``net9343`` (``scan_en`` tree)              4       6      both flops' ``SCE``
``ref_valid``                               1       3      ``ref_valid_seen`` D, ``next`` gate
``u_regfile/_0412_``                        4       5      ``keep_n`` gate
``u_regfile/_0348_``                        5       6      ``keep_n`` gate
``u_regfile/_0346_``                        6       7      read-back AOI21
``u_regfile/_0556_``                        2       3      MUX2 select
``u_regfile/_0601_``                        1       1      moved from ``_1229_`` to the inverter
``u_regfile/_0563_``                        1       1      moved from ``_1190_`` to the MUX2
``u_regfile/flags[2]``                      3       3      ``scratch[1]`` SCD leaves for the spare
``u_regfile/flags[5]``                      new     3
``u_regfile/ref_valid_seen``                new     2
==========================================  ======  =====  ========================================

The six other new nets have one load each. The tie nets of the three islands
lose the 23 spare inputs that the change joins.

The leaf ``clknet_5_24__leaf_gclk_regfile_div4`` clocks ``scratch[1]``,
``scratch[3]``, ``perf_busy[0:2]`` and ``perf_blocks[1]``, and its
``sg13g2_buf_16`` stands at (1770.7, 476.3) um, between the two flops at
(1723.2, 461.2) and (1803.4, 461.2) um. No island ``sg13g2_buf_8`` was needed.

Scan
----

Both flops join chain 4 behind ``flags[2]``: ``flags[2]``, ``flags[5]``,
``ref_valid_seen``, ``scratch[1]``. ``flags[5]`` takes its ``SCD`` from
``flags[2]``, ``ref_valid_seen`` from ``flags[5]``, and ``scratch[1]``'s
``SCD`` moves onto ``ref_valid_seen``. All four are on the register file's
``clk_div4`` gate, so no lockup latch is needed.
The chains traced on the result (``flow/scan_chains.py``, which gives the
placed database's summary of 1.1 byte for byte when run on the 1.1 final
database) make chain 4 2,899 flops long in place of 2,897, and leave every
other chain as it was. The trace fails on a chain that ends before a
``scan_out`` port, on a register reached twice and on a clocked scan register
that no chain reaches. On a copy of the result with ``scratch[1]``'s ``SCD``
disconnected it stopped with::

    scan_chains: FAIL scan_in[4]: 0 scan inputs after spare_regfile2_flop0 (none)
    scan_chains: FAIL 198 clocked scan registers on no chain, first u_regfile/dist_shift\[3\]$_DFFE_PN0P_

``make scan-sim-rev3`` shifts every chain of the result, with the stripe's
final database::

    chain 4: 2899 cycles, 2899 expected, 6203 bits checked
    scan shift: 8 of 8 chains pass, 9102 cycles, seed 1
    scan_shift: PASS jyc_top

Stage
-----

``make rev3-layout NUM_THREADS=4`` runs ``flow/metal_eco.tcl`` with the patch
on ``build/jyc_top/final.odb`` and writes everything into
``build/jyc_top/rev3/``: ``final.odb``, ``final.def``, ``final.v``,
``final_{slow,fast,typ}.spef``, ``final.gds``, the hand-off views in
``handoff/`` with their clock check, ``reports/slack.txt`` and
``scan_chains.json``. Unlike a trial (``make metal-eco``), the change has the
1.1 top's final database and the stripe's views as real prerequisites, so it
can follow the top in the same make run. The patch names nets of that
database, and the stage refuses it, changing nothing, if the top under it
changes.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0089] 8 spares used, 29 nets touched, 31 nets with new wires, no open net, no router marker, no antenna violation, every cell in its place

The router laid two neighbours near ``regfile0`` again (``u_regfile/_0570_``
and ``u_regfile/_0583_``), with the same wire count and length as before. The
stage's first version compared only those two figures, counted 29 nets with
new wires and did not trace the two for opens. It now compares each net's
shapes. The run with the new comparison wrote the same ``eco_final.odb``, byte
for byte, and traced all 31 nets.

=======================================  ===========
step (4 threads)                         time
=======================================  ===========
metal_eco.tcl, route 2 min 11 s          4 min 42 s
finish.tcl                               23 s
stream_gds.py                            14 s
hand-off views                           2 min 38 s
clock tree paths of the views            1 min 15 s
readings before and after (6 sessions)   2 min 0 s
chain trace                              2 s
in all                                   11 min 14 s
=======================================  ===========

The readings ran in a second make call after a fix of their rule. The scan
shift simulation took 93 s more. A trial by hand, ``make metal-eco
PATCH=eco/regfile_inverter_pair.patch``, still runs on the new rules: 10 min 19
s, with the slack figures of runs metal1 and metal2 (24.753 to 24.562 ns setup,
0.288 to 0.348 ns hold).

Readings
--------

``reports/slack.txt`` holds the readings of the start and of the result, the
top read with the stripe's hand-off views. Setup is at the slow corner and
hold at the fast one, in the functional mode unless the row says shift.

====================================================  ==========  ==========
path                                                  1.1         rev3
====================================================  ==========  ==========
through ``_1229_/A2`` to ``reg_rdata[5]``, setup      23.793 ns   23.613 ns
through ``_1229_/A2`` to ``reg_rdata[5]``, hold       0.300 ns    0.316 ns
through ``_1190_/A2`` to ``reg_rdata[8]``, setup      24.648 ns   24.383 ns
through ``_1190_/A2`` to ``reg_rdata[8]``, hold       0.266 ns    0.345 ns
``ref_valid_seen`` D, setup                                       12.665 ns
``ref_valid_seen`` D, hold                                        0.159 ns
``flags[5]`` D, setup                                             12.249 ns
``flags[5]`` D, hold                                              0.305 ns
====================================================  ==========  ==========

The worst setup paths into both flops start at ``u_mem_sched/fill_open``, a
``clk_div2`` register behind ``ref_valid``, and so have half a ``clk_div4``
period. Every other pin that the change joined reads at least 23.613 ns of
setup and between 0.316 and 0.567 ns of hold.

Hold of the scan hops, fast corner, the same in shift and in the functional
mode:

=====================================  ==========  ==========
hop                                    1.1         rev3
=====================================  ==========  ==========
``flags[2]`` to ``scratch[1]``         0.166 ns
``flags[2]`` to ``flags[5]``                       0.157 ns
``flags[5]`` to ``ref_valid_seen``                 0.228 ns
``ref_valid_seen`` to ``scratch[1]``               0.202 ns
=====================================  ==========  ==========

Clock arrival from ``clk_core``'s port, the middle of the early and late
arrival, in ns. The tree is the 183 sinks of ``gclk_regfile_div4`` without the
new ones:

======================================  =========  =========  =========  =========
sinks                                   slow 1.1   slow rev3  fast 1.1   fast rev3
======================================  =========  =========  =========  =========
leaf, 6 sinks, mean                     3.746      3.752      1.574      1.578
tree, min                               3.716      3.714      1.557      1.556
tree, mean                              3.740      3.738      1.572      1.572
tree, max                               3.758      3.757      1.584      1.584
``flags[5]`` (regfile1 flop)                       3.753                 1.578
``ref_valid_seen`` (regfile2 flop)                 3.754                 1.579
======================================  =========  =========  =========  =========

The new sinks arrive within 0.002 ns of their leaf and 0.016 ns of the tree's
mean, inside the tree's spread. The leaf's own sinks arrive 0.006 ns later at
the slow corner for the longer leaf wire. Shift reads the same as the
functional mode at the fast corner.

Sign-off
--------

``signoff run signoff/jyc_top_rev3.toml --only frozen,equiv,rtl -j 4 --out
build/signoff/rev3_logic`` ran as soon as the first result was there::

    PASS  frozen       7 of 7 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  rtl          7 of 7 items passed, 155 s

``equiv`` proved 4,872 registers against the copy's synthesis, two more than
on 1.1 (4,870), and their clocks and resets, so both spare flops were matched
to ``u_regfile.ref_valid_seen`` and ``u_regfile.flags[5]``. ``rtl`` proved
4,854 of 4,861 registers against the copy's RTL. The other 7, among them
``stripe_bl_slot[0]`` of the band stages, rest on 64 random runs of 20,000
cycles with no difference, as 7 do on 1.1. ``frozen`` read:

==============  =====
figure          rev3
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   31
==============  =====

The 31 rerouted nets are the 29 that the patch touched and the two neighbours
above.

A run of every other group (``--out build/signoff/rev3_layout``) passed all but
``goals``, whose ``bench_search_msps`` comes from the bench, and ``record``,
which had no row for the configuration. The full run with ``--record`` (34 min
36 s at 4 jobs, from 08:59) then gave::

    signoff run signoff/jyc_top_rev3.toml -j 4 --record --out build/signoff/rev3_record

    FAIL  bench        15 of 16 items passed, 210 s
            fail run/case=registers: BENCH FAIL: 2 errors, after: case registers: 44800 records, ...
    ERROR coverage     1 of 2 items passed, 293 s
    ERROR mutants      0 of 1 items passed, 1271 s
    FAIL  gatesim      22 of 24 items passed, 1651 s
            fail synth/case=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors, ...
            fail final/case=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors, ...
    PASS  drc          3 of 3 items passed, 2072 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jyc_top_rev3 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, faults, record

The 27 groups that passed are lock, design, size, structure, crossings,
frozen, antenna, placement, parasitics, electrical, slack, corners, grid,
constrained, clocks, sdc, exceptions, power, routing, ir, lvs, equiv, macros,
rtl, drc, levels and goals. The four that failed all fail on the bench's case
``registers``, which reads ``CAPABILITY`` and expects version 2. It fails the
same way on the RTL, on the synthesised netlist and on the final one, with
the same two errors in each::

    ERROR at 467320.536 ns, clk_core cycle 64263: field 0 record 1623: y 0x003 c 0x000 tag 0x3, expected y 0x002 c 0x000 tag 0x3

``coverage`` and ``mutants`` stop on that case before they measure anything.
The other eleven cases pass on both netlists in ``gatesim``. The figures that
the run recorded, beside those of the metal-only trial on the same top:

======================  ==============  ==============
figure                  jyc_top_metal   jyc_top_rev3
======================  ==============  ==============
synth_cells             22,506          22,519
cell_area_um2           534,439         534,439
wire_length_um          2,302,560       2,303,470
timed_endpoints         25,065          25,077
setup_slack_ns          0               0
hold_slack_ns           0.050282        0.050282
power_mw                210.093         210.097
======================  ==============  ==============

``die_area_um2``, ``core_area_um2``, ``period_ns``, ``max_delays_ns``,
``exceptions`` (26) and ``excepted_endpoints`` (1,727) equal the trial's, and
so do the five bench figures, which come from the bench of revision 2 and will
move when the bench of revision 3 lands. Setup reads 0.000 ns at the borrowing
lockup latches and hold +0.050 ns, as over the whole 1.1 top.

What was not checked
--------------------

* The bench on the patched copy, and with it ``gatesim``, ``mutants`` and
  ``coverage``, still runs the model of revision 2. Its case ``registers``
  fails on the RTL itself, expecting version 2 in ``CAPABILITY``. No case
  sets, reads or clears ``REF_LOST`` yet. The function rests on ``equiv`` and
  ``rtl``.
* The interface document has no ``FLAGS.REF_LOST`` paragraph yet, so the
  change follows the RTL hunk of ``eco/rev3.patch``.
* The new flops' setup comes from ``clk_div2`` paths through ``ref_valid``,
  half a ``clk_div4`` period, as in the RTL. Their hold (0.159 ns on
  ``ref_valid_seen``) is the thinnest new figure.
* The stricter antenna deck of the closing notes was not run on the result.
