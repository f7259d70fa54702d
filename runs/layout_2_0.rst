Layout of release 2.0
=====================

This record follows the gated RTL (``runs/gated_rtl.rst``) through layout. Every
run here is ``make NUM_THREADS=8`` for the stripe and ``NUM_THREADS=6`` for the
top, on lead builds, with the stages rerun from the one that changed. Sign-off
is ``signoff run`` on the finished stripe. Runs at 6 threads do not repeat
exactly the figures of a run at 8.

Stripe global route: channel-mouth buffers
------------------------------------------

The first global route of the gated stripe stopped with three overflowing cells
on Metal5 over window bank 1 (``runs/gated_rtl.rst``). The nets were fill data
bits that run from one buffer to the pending registers of all four banks. Those
registers are fixed beside their banks' pins, in the channel of each bank pair,
so every fill bit had to reach both channels. The router took the shortest way,
across the turned banks, where Metal5 is the only horizontal layer and where the
TopMetal1 strap columns' via stacks close it.

The floorplan step now gives each channel's share of such a net a buffer at the
channel's south mouth, so the net itself stays south of the banks and each
branch runs straight up its channel. On the gated netlist that is 67 nets and
134 buffers (``sg13g2_buf_4``), 67 at each mouth::

    floorplan: 67 buffers fixed at the channel mouth at x 253.6 um
    floorplan: 67 buffers fixed at the channel mouth at x 601.1 um

The global route then ended clean, and the detailed route with 0 violations:

============================  ================  ================
figure                        first route       mouth buffers
============================  ================  ================
Metal5 overflow (cells)       3                 0
Metal5 usage                  7.55%             6.13%
worst setup at global route   not read          -0.34 ns
detailed route violations     not run           0
============================  ================  ================

The worst setup path at global route was the block rater's remainder compare
(24-bit ripple, 18 ``sg13g2_nand3_1`` in a row, 7.03 ns of logic). The ECO's
setup step sized it up, and the stripe met setup at sign-off (below), so the
RTL was left as it is.

Top clock tree: fine gates under padded branches
-------------------------------------------------

The top's first tree stage stopped with FLW-0036::

    clock balance: u_mem_sched/u_vector_store/u_fg_read_data/u_cell mean 5.177 ns, clock pin 4.197 ns, after 408 buffers
    [ERROR FLW-0036] clock balance missed the target 4.614 ns at ... u_mem_sched/u_fg_vec_prev/u_cell
        u_mem_sched/u_vector_store/u_fg_read_data/u_cell

The target was 4.614 ns, set by the partitions and by the vector store's read
data gate. The memory scheduler's root branch averaged 4.03 ns sink by sink,
while four of its fine gates already stood at 4.35 to 4.61 ns, and the six
buffers that its mean asked for put them 0.3 to 0.56 ns late. A root branch is
now padded only as far as its latest fine gate allows, and a branch that holds
a fine gate is opened up and its sub-branches padded one by one, down to the
registers on each net. The second part came from the stripe's sign-off (below),
where two clk_div2 port registers on a leaf beside a late fine gate had stayed
0.63 ns before their clock's mean, hidden in their branch's mean.

With the first part, the top's tree balanced to 4.626 ns with 426 delay buffers,
the four gates at 4.59 to 4.63 ns, and ended the stage at setup 0.00 ns (a
lockup latch that borrows) and hold +0.06 ns. The top's global route had no
overflow and read -0.47 ns of setup, a clk_core to clk_div2 path into the
memory port's request FIFO through ``sg13g2_buf_1`` fanout buffers of the
placement stage.

Root gate enables behind hold cells
-----------------------------------

After the stripe's first ECO the gating check of ``u_cg_div2`` read -0.072 ns.
The enable came from ``clk_div2_en`` through a 0.66 ns delay cell that hold
repair had put at the port for ``div2_phase``, whose register needs it, while
the gate's clock pin comes 2.3 ns before the registers and needs none::

    3.600    6.260 v input external delay
    0.003    6.264 v clk_div2_en (in)
    0.659    6.923 v hold6173/X (sg13g2_dlygate4sd3_1)
    ...
   -0.072   slack (VIOLATED)

After hold repair, an enable cell of a root gate that a buffer chain with a
delay cell in it feeds now takes the net in front of the chain through a buffer
of its own (the first version joined the port directly, which sign-off's
electrical check failed as a port that meets logic). At the tree stage the
enable then read +0.161 ns, against +0.071 ns behind the delay cell.

Antenna diodes at the south edge
--------------------------------

Three south-edge inputs of the stripe (``vec_prev_dx[0]``, ``vec_prev_dx[4]``,
``vec_prev_dy[1]``) reach hold cells in the full bottom row over 120 to 140 um
of Metal5, a cumulative ratio of 243 against 200. The diode step found no free
site in the routing cells of their guides. A free site up to two routing cells
along a Metal2 guide now serves, with a guide to it, and the stripe ends with 0
antenna violations.

First sign-off of the gated stripe
----------------------------------

``signoff run signoff/jyc_stripe.toml -j 8`` on the stripe at commit 8beb71e
(the channel-mouth buffers, the first tree fix, the enable move that joined the
port, and the antenna fix)::

    SIGNOFF FAIL jyc_stripe (not signed off): 27 passed; failed: clocks, electrical, record

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
setup / hold, every mode and corner    +0.161 ns / +0.059 ns
power (typical, workload)              18.586 mW (goal 34.0, release 1.2 45.30)
search rate                            35.4 Msample/s
die area                               1,463,200 um2 (855.36 x 1,710.66 um)
mutants, all / control                 90% (27 of 30) / 80% (16 of 20)
DRC, LVS, antenna, IR, equivalence     pass
clocks                                 fail: clk_div2 port skew 0.627 ns of 0.5
electrical                             fail: ``clk_div2_en`` meets logic unbuffered
record                                 fail: figures differ from release 1.2's row
=====================================  ==============================================

The clock and electrical failures led to the second tree fix and the enable
buffer above. The record check compares with the recorded figures of release
1.2, so it stays failed until 2.0's figures are recorded with ``--record``.

Second sign-off of the stripe
-----------------------------

With the branch padding opened up below every fine gate and the enable cell on a
buffer of its own (commit d4fc22b, build lead2), the stripe passed, in the run
that wrote its figures to ``runs/signoff.csv`` (``--record``)::

    SIGNOFF PASS jyc_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===================================  ===========  ===========
figure                               8beb71e      d4fc22b
===================================  ===========  ===========
setup, every mode and corner         +0.161 ns    +0.035 ns
hold, every mode and corner          +0.059 ns    +0.067 ns
clk_div2 port skew                   0.627 ns     within 0.5
``u_cg_div2`` enable (tree stage)    +0.161 ns    +0.199 ns
delay buffers of the tree stage      98           116
power (typical, workload)            18.586 mW    18.457 mW
cell area                            475,980 um2  473,420 um2
===================================  ===========  ===========

The scan shift simulation passed on the same database (``make scan-sim-stripe
SCAN_DB=eco_final.odb``, 4 of 4 chains of 997, 3,123 cycles).

First sign-off of the gated top
-------------------------------

``signoff run signoff/jyc_top.toml -j 8 --record`` on the top of the same build
passed slack (42 of 42), clocks (22 of 22), power, IR, LVS, equivalence and the
RTL comparison, and failed two groups:

* electrical: ``wire9899`` (``sg13g2_buf_1``) drove 313.5 fF against 300. It
  read 190 fF in the ECO's rules step, and the three antenna diodes of the next
  stage and their reroute added the rest. The rules step now sizes standard
  cells up from 60% of their limit (70% before).
* gatesim: the final netlist failed the ``workload`` and ``registers`` cases
  with Verilator's random initial state at seed 3, one luma sample off by one.
  The RTL bench fails the same record with seed 5 (``+verilator+rand+reset+2
  +verilator+seed+5``), so the cause is in the RTL: state without a reset that
  the design reads before it writes it. The sign-off bench runs start from
  zero and pass.

The top's hand-off view check also failed there. The stripe's views read
setup up to 0.0067 ns more kindly than flat timing at inputs with 3 ns or more
of slack (tolerance 0.005), and at four scan lockup latches that borrow, up to
0.0275 ns at the fast corner. Flat timing read -0.046 ns of setup at
``u_stripe2/rst_n``, a path that the top's ECO had met by its 0.02 ns margin
through the views of the stripe's clock-tree database. The top's ECO now times
the stripes through their hand-off views.

Second top build and its own checks
-----------------------------------

At commit fe34b60 (drivers sized from 60% of their limit, the top's ECO through
the stripe's hand-off views, build lead2) the top was built again from the ECO
on, and the project's own checks were run on it. Flat timing then read
``u_stripe2/rst_n`` at +0.279 ns of setup (-0.046 before). The top was not
signed off again on that build, since its RTL was about to change (below).

=========================================  ============================================
check                                      result
=========================================  ============================================
clock report, stripe, both modes, slow     pass: latest sink 2.838 ns (clk_div2), skew
and fast                                   0.355 ns at crossings, 0.323 within clk_core
clock report, top, func, slow              fail: ``u_mem_sched/u_fg_vec_prev`` enable
                                           -0.152 ns; latest sink 4.918 ns (clk_div2),
                                           skew 0.450 at crossings, 0.524 within clk_div2
clock report, top, other three sessions    pass
flat timing, func, slow                    fail: setup -0.152 ns, the same gate enable
flat timing, func, fast                    fail: hold -0.003 ns at two ``cin_`` port
                                           registers (``u_stream_in/port_record``)
flat timing, shift, slow and fast          pass (hold +0.133 and +0.019 ns)
=========================================  ============================================

The enable of ``u_mem_sched/u_fg_vec_prev`` includes ``!rst_n``, since the
top's gates of reset groups open in reset. The synchronized reset reaches it
through ten ``sg13g2_buf_1`` and ``sg13g2_buf_2`` stages of the placement's
fanout repair, 4.8 ns in all, against a gate clock pin at 3.16 ns. Sign-off's
slack group passed on the first top build; whether it times clock gating checks
was not looked at. The reset tree's buffers need sizing for this path, which
was not done.

Reset of the stripe's fine gates
--------------------------------

The top's gate-level failure at seed 3 was traced in the RTL (top bench with
``+verilator+rand+reset+2``): the reset synchronizer's ``held`` register can
start at 0, so the core's synchronized reset is low from time zero and no
``negedge rst_n`` process runs. Ungated registers still reset at their first
clock edge in reset, but in the stripe a group behind a closed fine gate kept
its start value: the rater's ``result_toggle`` (seeds 2 and 5) and the search
engine's ``cursor`` and ``pending_tag`` (seed 6) made false block events, and the
performance counters read 1 or 8 where the case expects 0. Release 1.2 passed
all twelve cases at seeds 1 to 8 with random start state, and with ``held``
forced to 0.

Commit 80666ab opens every stripe fine gate of a group with an asynchronous
reset while ``rst_n`` is low, as the top's gates already did (16 gates). The
top bench then passed ``registers`` and ``workload`` at seeds 1 to 8 with
random start state (16 of 16), and the sign-off bench and all 16 unit benches
passed. On build lead3, at that commit, the stripe was laid out and signed
off::

    SIGNOFF FAIL jyc_stripe (not signed off): 28 passed; failed: antenna, record

It read setup +0.236 ns, hold +0.065 ns and 18.251 mW, and its mutants passed
at 90% (27 of 30) and 75% (15 of 20). The antenna stage left one violation,
``cfg_chroma_limit[9]`` into a hold cell in the bottom row, a Metal3 ratio of
242.7 against 200, where no free site lay near the net's guides. Letting the
diode join a Metal3 guide as well as a Metal2 one was tried on a copy of that
database and did not place it, so the change was not kept. The record group
compared with the figures of release 1.2, since that checkout predates the
recorded 2.0 figures. A new control survivor appeared in the draw
(``rtl/window_banks.sv``: bit 2 of ``frame_cycle + 4'd1`` inverted), which no
unit-bench test covers yet. The top was not laid out again on this RTL. The
gate enables that now include ``!rst_n`` in the stripe are also timed against
the stripe's reset tree, which the top's failure above suggests checking.

Fixes before the release run
----------------------------

Four changes went in before the release run (commits 3d8ec4f and e380f88).
Each was tried on an existing database first.

Gate enables. The ECO's setup and rules steps now size the cells on every clock
gate enable path that has less than 0.3 ns of slack after their timing repair:
``sg13g2_buf_1`` and ``sg13g2_buf_2`` become ``sg13g2_buf_4``, a ``buf_4`` with
six or more loads becomes ``buf_8``, and a single-drive gate takes its ``_2``
size, up to three rounds. Hold cells and partition views are left alone. We
read the top's ``u_fg_vec_prev`` enable in an ECO session on lead2's database
(slow corner, ``eco_hold`` parasitics) before and after:

================================  ==========  ===========
reading                           before      after
================================  ==========  ===========
enable slack, ``u_fg_vec_prev``   -0.02 ns    +1.57 ns
cells sized                       --          42
================================  ==========  ===========

Sign-off had read +0.004 ns there on that layout and our flat timing -0.152 ns,
so 0.3 ns covers the difference between the readings. On the
stripe (lead3, new scripts from the tree stage on) the setup step sized 16
cells.

Port hold. Flat timing found the top's ``cin_`` registers at -0.003 ns of hold
where an ECO session read +0.16 ns. The two readings take the port budget from
different registers: flat timing's mean arrival of clk_core includes the
stripes' registers and came out at 1.63 ns, the top's own at 1.80 ns (fast
corner). At a top, the ECO's hold step now puts a delay cell in front of every
input path into clk_core with less than 0.25 ns of hold and at least 2 ns of
setup in its session. On lead2's final database that was 15 ``cin_`` registers
and one stripe scan input. The memory port's inputs, on clk_mem, which no
stripe register shares, are left out.

Antenna. Where no free site lies under or beside a guide of the net, a diode
may now stand up to two, four or six routing cells from the nearest guide, with
a Metal2 guide to it. On a copy of lead3's ``eco.odb`` the stage placed 76
diodes in its first round, ``cfg_chroma_limit[9]`` among them, 5 in the second,
and ended with 0 violations. The old diode on that net, 30 um north of the hold
cell, had been reached only over Metal4.

Scan outputs. Each chain's output buffer is now an ``sg13g2_buf_4`` at its
``scan_out`` port. The ``sg13g2_buf_2`` that stood at the chain's last register
drove the whole wire to the port at a 0.6 ns slew, and the stripe's fast view
then read that output 0.029 ns early at the top's lockup latches, which failed
the view check. Stitching lead2's placed stripe with the change gave the same
chains (4 of 997, one lockup latch).

In the release run rel9 the stripe's antenna stage kept one net after its three
rounds, ``bl_sample_q[9]`` at a Metal2 ratio of 230.6 against 200. Its 260 um
Metal2 wire reached every diode beside the gate over Metal3, and the diodes of
later rounds landed more than 10 um from the gate, so the stage never tried one
under the wire. A pin that already got a diode now takes its next one under the
net's longest guide, and the stage may run six rounds (commits f9b33ba and
706dc00). On a copy of rel9's ``eco.odb`` it then ended with 0 violations after
two rounds, and so did the stripe in rel9b, the top after three
(``runs/release.rst``).
