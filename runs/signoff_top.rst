First sign-off run of the top
=============================

The top's own ECO was still running when this run started, so the run judged
the detailed-routed top before its ECO (``route.odb`` through the finishing
stage into a folder of its own, with a copy of the configuration that points
there and at the stripe's views after its first ECO). It ran at ``-j 6``.
Every group below had reported when this record was written; drc, lvs,
routing, power, ir, gatesim, rtl, coverage and mutants had not.

What passed
-----------

lock, design, size, structure (15 lockup latches listed), placement,
parasitics, corners, grid, and setup in the functional mode at every corner.

What failed, and why
--------------------

::

    FAIL  crossings    fail unlisted/func: 1491 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/slow_1p08V_125C: 15 pins over; worst u_cg_comb2d_div4/u_cell/SCE 4.108 ns (at most 2.507)
                       capacitance/func/slow_1p08V_125C: 62 pins over; worst scan_out_buffer_0/X 710.1 fF (at most 600)
                       fanout/func/slow_1p08V_125C: 2 pins over; worst clock_root_119745/X 69 (at most 8)
    OPEN  slack        hold/func/slow_1p08V_125C: -0.28551 ns, u_band3/vec_new_dy[0] to u_mem_sched/u_vector_store/u_sram/u_macro/A_DIN[54]; 3 of 10459 endpoints
                       setup/shift/slow_1p08V_125C: -5.977 ns, rst_n to u_mem_port/u_req_fifo/storage[2][43]/D; 675 of 10498 endpoints
                       hold/shift/slow_1p08V_125C: -2.2775 ns, u_mem_port/u_req_fifo/read_gray[1] to u_read_gray_sync/meta[1]/D; 18 endpoints
    FAIL  antenna      6 nets break an antenna rule (worst ratio 379.76 against 200)
    FAIL  equiv        16 of 1796 macro inputs differ from the synthesised netlist: u_stripe3/scan_in[0] ...
    FAIL  rtl          7 of 4789 registers' next states are undecided ... u_band0.stripe_bl_slot[0] ...
    FAIL  clocks       slew/func/typ_1p20V_25C: 295.43 ps (at most 150), scan_lockup_12/GATE_N; 5 of 4790 pins over

* Crossings: the configuration had no ``[[crossing]]`` entries, since only
  ``--early`` had run at the top before. The six groups the check drafted (the
  Gray pointers, the port's up flag and the settings toggles into their
  synchronizers, both resets into their synchronizers, each side's reset into
  the other's, and the held settings and request FIFO words as qualified data)
  are now listed with their reasons. With the list, ``signoff run
  signoff/jyc_top.toml --only crossings`` (on the same database) passed 8 of 8
  items.
* The test_mode net reaches the eleven root gates' SCE pins with a 4.1 ns slew.
  The repairs after the tree run with the test controls held by case analysis,
  and that leaves their nets out of the repair.
* A root buffer drives 69 registers: the tree builder had cloned the
  ``comb2d`` root gate, and only two of the nine clusters meant to take the
  clone's registers were made.
* The functional hold misses are the vector store's write data, where the
  SRAM wants more hold at the slow corner than the fast-corner hold repair
  gave. The ECO repairs hold at the fast corner only.
* The shift-mode misses come from the constraints. Only the functional mode
  bounds the clk_mem crossings, so in shift mode they are timed as synchronous
  paths between two trees 2 to 3 ns apart, and ``rst_n``, which reaches every
  reset pin directly in shift mode, keeps its 7.5 ns bound.

* Equivalence and the RTL comparison see the partitions' scan inputs, which
  the RTL ties low until the stitch connects them. ``[[inserted]]`` takes only
  the top's own ports, so these stay open until the RTL names the partitions'
  chain connections. The RTL comparison also left seven registers undecided.
* The lockup latches behind the partitions take their clock from the
  partitions' unbuffered clock pin nets, with 295 ps of slew.

None of these is fixed in this round. They stand in ``signoff/pending``.

Third round
-----------

The top went through placement, the tree, routing, the ECO (design rules,
setup and hold at the slow corner, hold at the fast corner in shift, then
design rules and setup again), the diode stage (check only at the top),
finishing, GDS and hand-off views, and then a full run (top_s3, ``-j 7``,
``--record``) with the stripe's views and GDS of its third round.

Two faults of the constraints showed up in that run. The clone of the comb's
``clk_div4`` gate loses the divider in its name in the final layout, and the
generated clock's pattern no longer matched it, so its 72 registers were timed
on ``clk_core``::

    setup/func/slow_1p08V_125C: -1.5968 ns, u_comb2d/element[0] to u_comb2d/word[2]; 70 of 10489 endpoints miss

and the shift-mode reset ports fell under the 7.5 ns crossing bound into the
other clock's reset synchronizers::

    recovery/shift/slow_1p08V_125C: -7.5517 ns, rst_n to u_mem_port/u_req_fifo/u_write_gray_sync/meta[1]/RESET_B

The patterns now take either form of the name, and the reset-indication bounds
start at registers, so that the reset ports are timed at the shift period there.
A 50 ns bound from the ports, the first form of that fix, broke the
specification's longest ``set_max_delay`` of 7.5 ns (``sdc`` failed on it). The
layout was not rebuilt for these two changes. A run of the timing groups on
the same database with the changed constraints (top_s3_sdc2) gave::

    PASS  crossings    9 of 9 items passed
    PASS  exceptions, constrained, sdc
    FAIL  slack        fail pending/*: nothing fails under the pending row jyc_top:slack: remove the row
    OPEN  electrical   capacitance/func/slow_1p08V_125C: 11 pins over; worst place8353/X 330.1 fF (at most 300)
                       slew/func/slow_1p08V_125C: 1 pins over; worst u_comb2d/u_line_delay/u_macro/A_ADDR[4] 0.6297 ns (at most 0.5952)
                       capacitance/func/typ_1p20V_25C: 1 pins over; worst u_mem_port/u_rsp_fifo/g_macro[1].u_sram/u_macro/B_DOUT[8] 64.71 fF (at most 64)
    OPEN  clocks       slew/func/typ_1p20V_25C: 251.42 ps (at most 150), u_mem_sched/u_vector_store/read_data[4]/CLK; 8 of 4790 pins over

So setup and hold now pass in both modes at every corner, and the pending row
for slack has been removed. From the full run on the earlier constraints:

    PASS  equiv        (the partitions' scan inputs now match the RTL's links)
    PASS  rtl          7 of 16189 compare points rest on 20000 random cycles, not a full proof
    PASS  crossings, gatesim 18 of 18, power, ir, macros, routing, grid, placement, bench, coverage
    OPEN  antenna      26 nets break an antenna rule: bl_c2d[3] on Metal3 at place8119/A (ratio 432.30, at most 200.00) ...
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

DRC and LVS of the top did not report. The run was stopped at the end of the
round after two hours, with four of the DRC deck's tiles at 98 minutes each on
the 8.6 mm2 layout and LVS waiting behind them. The top's DRC and LVS are
therefore not judged for this database.

Fourth round
------------

The top was rebuilt twice on the stripe of stripe_s4. The first build (top_s4)
had the bank addresses out of the reset tree, the late-port restart of
``activity_mon``, the lockup latches after the partitions clocked from the
register they feed, the ECO's sizing of drivers over their limit on the
extraction, and diodes in free sites (three rounds, 35, 1 and 1 nets). Its full
run, ``signoff run signoff/jyc_top.toml -j 8 --record``::

    OPEN  antenna      1 nets break an antenna rule: fill_data[46] on Metal3 at place8298/A (ratio 364.06, at most 200.00)
    FAIL  crossings    synchroniser/u_mem_port.port_up: stage 1 of 2 (u_port_up_sync.meta) must feed one flip-flop
                       of its own clock and nothing else, and feeds scan_lockup_0, u_port_up_sync.q
    OPEN  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst place8068/X 314.3 fF (at most 300)
    FAIL  slack        hold/func/fast_1p32V_m40C: -0.017806 ns, u_stripe3/scan_out[0] to scan_lockup_12/D
                       removal/shift/fast_1p32V_m40C: -0.065635 ns, rst_n to u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    OPEN  clocks       slew/func/typ_1p20V_25C: 915.75 ps (at most 150), scan_lockup_4/GATE_N; 14 of 4792 pins over
    ERROR lvs          inside/jyc_stripe: nothing shows that this macro is clean: give its SPICE as netlist,
                       or give its gds and sign that off first
    OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught (the same draw and survivors as before)
    PASS  equiv, parasitics, gatesim 20 of 20, rtl, power, ir, macros, grid, routing, sdc, exceptions, and the rest

The scan stitch had put a lockup latch right after the first stage of the port's
up-flag synchronizer, because the synthesis of the new ``activity_mon`` changed
the chain order. The latches after the partitions had taken their new clock net
but stayed where the stitch had put them, up to a millimetre from it (916 ps of
clock slew), and one of them missed hold by 18 ps on its data from the
partition. The stitch now keeps a synchronizer's first stage in front of a
register of its own clock, and the clock stage puts such a latch beside the
register it feeds. The LVS needs a netlist of the stripe, so the hand-off now
writes a CDL of each level, and the top's configuration names the stripe's.

The second build (top_s4b) is the first with all of these, from placement on.
Its run left out DRC and mutants (``--only`` with every other group), since the
full run's DRC was still going and the RTL had not changed::

    FAIL  antenna      pending/*: nothing fails under the pending row jyc_top:antenna: remove the row
    PASS  crossings    9 of 9 items passed
    OPEN  electrical   capacitance/func/slow_1p08V_125C: 2 pins over; worst wire10379/X 316.6 fF (at most 300),
                       place8356/X 302.1 fF (at most 300)
    FAIL  slack        removal/shift/fast_1p32V_m40C: -0.061151 ns, rst_n to u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
                       removal/shift/typ_1p20V_25C: -0.006975 ns (the same path)
    OPEN  clocks       slew/func/typ_1p20V_25C: 243.82 ps (at most 150), u_mem_sched/u_vector_store/read_data[53]$_DFFE_PP_/CLK;
                       6 of 4792 pins over
    FAIL  lvs          inside/jyc_stripe: in the schematic, Xu_window_banks/u_bank0/u_macro uses
                       rm_ihpsg13_1p_256x64_c2_bm_bist, which is neither a defined subcircuit nor a device of the kit
    PASS  equiv, parasitics, gatesim 20 of 20, rtl (7 of 16,195 points on random cycles), power (28.5 mW,
          the stripes by their Liberty only), ir, macros, grid, routing, placement, bench 14 of 14, coverage
    SIGNOFF FAIL jyc_top (not signed off): 21 passed; failed: antenna, lvs, slack; open: clocks, electrical

What is left at the top:

* The antenna row in ``signoff/pending`` has been removed: the diode stage ended
  with no net over the rule (28, then 2, then 0 nets).
* The removal miss is on ``rst_n`` into the core reset synchronizer in shift
  mode. The port's input delay counts from a ``stream_in`` register's clock,
  which arrives 0.2 ns before the synchronizer's at the fast corner, and the
  path has only the input buffer. The ECO's hold step, in shift mode at the
  fast corner, did not repair it, and the rules step did not touch the input
  buffer (it is not among the step's violators). Whether ``repair_timing
  -hold`` takes removal checks as its endpoints was not checked.
* The six clock pins over 150 ps are vector store read registers that the tree
  builder hung directly on an upper net of 1.2 mm, driven by a ``sg13g2_buf_16``
  600 um away, instead of on a leaf.
* The two loads over 300 fF are again on buffers put in during the last ECO
  step itself.
* The LVS reads the stripe's CDL, but the CDL names the window bank SRAM, which
  the LVS knows as a kit device only at the level that places it. A trial that
  added the kit's SRAM netlist to the stripe's failed further in, on the SRAM's
  own ideal elements::

      fail inside/jyc_stripe: in the schematic, Xu_window_banks/u_bank0/u_macro/XRAM<1>/XCOL<63>/XRAM<4>/XCELL<31>/R1
      is an ideal element or a directive, which no layout can match

  The SRAM has to reach the top's LVS as a black box inside the stripe's
  netlist, which is still to do.

DRC of the top: the full run's DRC (top_s4) had not reported when this record
was written. Its main rules had finished, and two of the four tiles of the kit's
extra rules were still running after two hours (``extra0.drc`` since the start,
``extra3.drc`` for 40 minutes), each a single KLayout process. top_s4b's DRC was
not run. The top's DRC therefore stays unjudged in this round too, but the
reports of the finished rule sets show where it stands. The front-end rules,
the well rules and four of the six tiles of extra rules report nothing. The
back-end rules report 16,384 markers, all of one rule::

    metal1_pin_Offgrid   16384   e.g. edge-pair: (3415.2,2306.469;3415.2,2306.469)

Every one of them lies inside a window bank SRAM of one of the four stripes
(checked against the banks' outlines in each stripe's place). These are the
kit SRAM's own Metal1 pin shapes, which the stripe's run leaves out as a kit
black box (its DRC passes). At the top they were checked, because the top's
configuration did not list the stripe's SRAM, and the block rules of the
sign-off command ask for a memory inside a hardened block to have its
``[[macro]]`` at both levels. The same gap is likely behind the LVS failure
above.

DRC and LVS of top_s4b with the stripe's SRAM listed
----------------------------------------------------

With the window bank SRAM under ``[[macro]]`` in the top's configuration and the
stripe's hand-off CDL carrying the SRAM as an empty subcircuit, the top's DRC
and LVS ran on the databases of top_s4b and stripe_s4 (a copy of both, with the
configuration's paths pointed at it, ``--only drc,lvs`` on four cores)::

    PASS  lvs          13 of 13 items passed, 965 s
            note: black boxes, not checked inside: jyc_stripe (passed in build/signoff/jyc_stripe/report.json)
            note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist, RM_IHPSG13_1P_1024x64_c2_bm_bist,
                  RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2511 s
            note: black boxes, not checked inside: jyc_stripe (passed in build/signoff/jyc_stripe/report.json)
            note: density was not checked

Every rule set finished, the two slow tiles of extra rules among them, in 42
minutes against more than two hours before, since the stripes are now taken as
checked blocks. The stripe is judged by its own run. Both pending rows stay until
a full run of the next round shows the same.

Fifth round and the clean-clone run
-----------------------------------

Round five (top_s5) rebuilt the top on the stripe with channel trees. Its run
passed the slack group (the reset ports' removal now has delay cells in front
of the synchronizers, runs/clock_tree.rst and ``flow/eco.tcl``), the electrical
group (the rules step's own buffers start at ``sg13g2_buf_4``), LVS and DRC with
the stripes and kit SRAMs as checked blocks. Its clocks group still failed on
three band registers 670 um from their leaf buffer (185.8 ps of clock slew at
the typical corner), which the tree stage now moves to a nearby leaf or gives a
leaf buffer of their own.

In the clean-clone run (clean1, runs/measurements.rst) the top's sign-off run
inside ``make signoff`` gave, in 29 minutes at eight threads::

    PASS  slack        42 of 42 (setup 0 ns at a lockup latch that borrows, hold +0.048 ns at the fast corner;
                       removal +0.307 ns for rst_mem_n in shift)
    PASS  clocks       22 of 22 (clock slew 127 ps, port skew 0.390 ns)
    PASS  lvs          13 of 13, drc 3 of 3 (1,613 s), antenna, electrical, parasitics, routing
    PASS  gatesim 20 of 20, rtl (7 of 16,195 points on random cycles), equiv, crossings 9 of 9,
          bench 14 of 14, coverage (98.7% lines, 96.9% branches), power (28.7 mW, the stripes
          by their Liberty only), ir, macros, grid, sdc, constrained, exceptions, goals
    OPEN  mutants      all 83.333% (at least 85), 25 of 30; control 80%
    ERROR record       runs/signoff.csv has no row for jyc_top: run once with --record, and commit it
    SIGNOFF FAIL jyc_top (not signed off): 28 passed; failed: record; open: mutants

A ``--record`` run of the top had been started on the same build during the
stripe's sign-off run, to write the top's figures before the target's own run
compared them. Its LVS could not read the stripe's report while that run was
rewriting it, so it extracted the stripes in full, and it was stopped after 55
minutes without a result. The record figures of the top therefore come from the
next run.

The last ECO and the recorded run (clean2)
------------------------------------------

The ECO's SRAM clock step now takes the registers on both sides of each SRAM
(runs/clock_tree.rst). The clean1 build was copied and rebuilt from the ECO on
with it: the stripe's ECO came out bit for bit the same, and the top was
rebuilt from its ECO on. ``signoff run signoff/jyc_top.toml -j 10 --record``
on that build, 28 minutes::

    PASS  slack        42 of 42 (setup 0 ns at a borrowing lockup latch, hold +0.038 ns at the fast corner)
    PASS  clocks       22 of 22 (clock slew 127 ps, port skew 0.400 ns)
    PASS  drc 3 of 3 (1,691 s), lvs 13 of 13, antenna, parasitics, routing, grid, macros
    PASS  gatesim 20 of 20, rtl, equiv, crossings 9 of 9, bench 14 of 14, coverage, power (28.8 mW), ir
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 1 pins over; worst
                       u_mem_port/u_rsp_fifo/g_macro[1].u_sram/u_macro/B_DOUT[23] 65.36 fF (at most 64)
    OPEN  mutants      all 83.333% (at least 85), 25 of 30; control 80%
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL jyc_top (not signed off): 27 passed; failed: electrical; open: mutants

The new miss is a read-FIFO SRAM output 1.36 fF over its pin limit. The ECO's
rules step gives standard-cell outputs a 90% margin, which it reads from the
cell library, but an SRAM output is sized up only when it is over its limit at
that step, and the diode stage after the ECO added load to this net. Reading
the SRAMs' Liberty files for the margin too, so that such an output gets its
buffer in the rules step, is the next change; it was not made or run in this
round. The pending list names the item.

Sixth round: the chroma limit and the SRAM output margin (s6)
-------------------------------------------------------------

The ECO's rules step now reads every slow Liberty file for the capacitance
limits, SRAM views included, and buffers an SRAM output from 80% of its limit,
since an SRAM cannot be sized up and the diode stage had added 8.7 fF to the
read-FIFO output of clean2 (56.7 fF at the rules step, 65.4 fF at sign-off). On
this build the step found 37 outputs over their margin and sized up or
buffered all of them. The top was rebuilt from synthesis with the chroma limit
and the new stripe, and ``signoff run signoff/jyc_top.toml -j 8 --record``
took 25 minutes::

    PASS  slack        42 of 42 (setup 0 ns at a borrowing lockup latch, hold +0.048 ns at the fast corner;
                       recovery +0.551 ns)
    PASS  electrical   20 of 20 (worst capacitance 291.6 fF of 300 at a buffer; worst slew 0.561 ns
                       of 0.595 at a read-FIFO SRAM's B_REN)
    PASS  clocks       22 of 22 (clock slew 112 ps, port skew 0.338 ns)
    PASS  drc 3 of 3 (1,508 s), lvs 13 of 13, antenna, parasitics, routing, grid, macros
    PASS  gatesim 22 of 22, rtl (7 of 16,437 points on random cycles), equiv, crossings 9 of 9,
          bench 15 of 15, coverage (98.7% lines, 96.9% branches), power (28.8 mW), ir, goals
    OPEN  mutants      all 83.333% (at least 85), 25 of 30; control 80%
    SIGNOFF OPEN jyc_top (not signed off): 28 passed; open: mutants

The electrical item passes and its pending row is removed. The mutation bar is
the one open item (runs/mutants.rst).

In the clean-clone run clean3 (runs/measurements.rst) the top gave ``SIGNOFF
OPEN jyc_top (not signed off): 29 passed; open: mutants``, with the same
figures as s6 and the record passing (20 of 20 figures within 2%). DRC took
1,417 s.
