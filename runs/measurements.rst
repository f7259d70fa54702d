Measurements on the trial databases
===================================

Four measurements are the project's own, since ``signoff`` does not make them.
``measure.mk`` runs them, each level as ``PREFIX.v``, ``PREFIX_CORNER.spef``
(slow, fast and typ) and ``PREFIX.odb``, by default ``build/LEVEL/final``.
Logs go to ``build/measure/LEVEL``.

``make clock-report``
    ``flow/clock_report.tcl`` in sta, one session for each level, mode and
    corner. At the top the stripe copies are linked in from the stripe's
    netlist, each with the stripe's parasitics (flat across the hierarchy).
    Insertion delay is the late arrival of the clock at every register, latch
    and memory clock pin, counted from the clock port (a divided clock through
    its gate), against 5.1 ns. Skew is taken over every register pair that a
    timing path joins: for each register data pin, the startpoints of its
    fan-in through the arcs that the mode leaves enabled. A pair's skew is the
    capture clock pin's latency minus the launch clock pin's, each the mean of
    the early and late arrival, so that the derates stay in the slack. The
    worst pair of each endpoint counts, within each clock and between the
    clocks of the clk_core family, against 0.6 ns. Pairs between clk_mem and
    that family are crossings bounded by ``set_max_delay`` and are left out.
    On the trial stripe ``report_clock_skew`` read 0.73 ns (setup) and
    0.82 ns (hold) for clk_core where this reads 0.33 ns, because it adds the
    uncertainty and the derates, and it has no figure between two clocks.

``make flat-timing``
    ``flow/flat_timing.tcl``: the top with the four stripe netlists and every
    level's parasitics (``read_spef -path u_stripeN``), ``constraints/jyc_top.sdc``
    in each mode, propagated clocks, one corner a session. Setup and hold are
    judged at the slow corner, hold at the fast one (setup there for
    information). Recovery, removal and gating checks count with them.

``make idle-power``
    The bench's workload case runs on the flat final netlist in Verilator,
    once for each window that it prints (``FIGURE full_start_ns`` to
    ``full_end_ns``, field 3, and ``idle_start_ns`` to ``idle_end_ns``),
    with ``tb/jyc_activity.sv`` dumping a SAIF of the window and ending the
    run there. The windows come from a run on the RTL first; the bench's
    stimulus does not depend on the design, so they hold on the netlist too.
    The netlist is simulated because the saving lies in the gated clock tree,
    which the RTL does not have. Cell models come from the typical Liberty
    (``tb/clock_gate_cell.v`` stands for the clock gate, whose statetable yosys
    does not read), memories from the kit's models. ``flow/saif_activity.py``
    turns each SAIF into pin activities, which ``flow/idle_power.tcl`` sets pin
    by pin, since OpenSTA's ``read_saif`` cannot take cell names that hold the
    hierarchy divider. Standard-cell power is the design's power less the
    memories, at the typical corner, and idle must stay within 15% of full
    load. A window with under 95% of the cells' pins annotated fails.

``make ir-drop``
    ``flow/instance_power.tcl`` gives every instance's power over the
    full-load window from the same flat analysis, and ``flow/ir_drop.tcl``
    runs ``analyze_power_grid`` on each level's database with those powers,
    on VDD and VSS, against 1.5% of 1.2 V. The stripe is fed at its TopMetal1
    supply pins and judged under its busiest copy. The top is fed at its
    TopMetal2 straps (its supply pins), and each stripe copy draws its whole
    power, memories included, through its TopMetal1 pins where the top's
    TopMetal2 grid joins them (``set_pdnsim_inst_power`` on the copy).
    An instance whose supply pins are on no net fails the run, since the
    analysis would count none of its current.

Databases
---------

The trial runs used the stripe's trial clock-tree database from before the
search retiming (870.72 um wide, the outline that the placed top was built
with), and a copy of the placed top with a quick tree from
``clock_tree_synthesis`` alone (the flow's buffers and clustering, no balancing
by hand, no repair, no ``global_connect``).
``make measure-estimate`` wrote each one's netlist and placement-estimated
parasitics (the same RC at every corner) as ``build/measure/LEVEL/trial``::

    make clock-report STRIPE_FINAL=build/measure/jyc_stripe/trial TOP_FINAL=build/measure/jyc_top/trial

Neither tree is balanced or repaired, so the clock and timing figures below
show the measurements working, not the design.

Clocks
------

Insertion delay (ns, latest sink) and skew (ns, worst pair), slow corner::

    level       mode   clk_core  clk_div2  clk_div4  clk_mem   skew within      skew crossing
    jyc_stripe  func   2.92      5.47                          0.33 (core)      2.42
    jyc_stripe  shift  5.47                                    2.42 (core)
    jyc_top     func   7.72      12.86     11.20     1.35      3.78 (div2)      5.95
    jyc_top     shift  12.86                         1.35      5.95 (core)

At the fast corner the stripe reads 1.44 and 2.42 ns and a crossing skew of
1.04 ns. The stripe's clk_div2 registers sit about 2.4 ns behind its clk_core
registers: the trial tree puts 31 delay buffers ahead of the div2 gate and then
a tree of its own behind it. In shift mode every gate is open and all of it is
one clk_core, so the same offset shows as skew within clk_core. The top's
worst pairs are the band registers on clk_div2 that feed the stripes'
``fill_`` registers on clk_core.

Flat timing
-----------

::

    mode   corner  setup WNS (ns)  failing  hold WNS (ns)  failing
    func   slow    -5.71           7,854    -5.87          5,728
    func   fast    -0.67 (info)    2        -2.19          6,076
    shift  slow    -13.26          7,843    -9.28          4,892
    shift  fast    -1.64 (info)    656      -4.33          5,175

All four fail, as the clock figures say they must with these trees.

Power and IR drop
-----------------

The workload ran on the trial netlists with no wrong output up to the end of
either window (11 minutes for the full window, 2 for the idle one, after a
15-minute build)::

    full  window: standard cells 169.39 mW (sequential 84.48, combinational 14.04, clock 70.89), memories 33.80 mW
    idle  window: standard cells  10.74 mW (sequential  1.88, combinational  0.19, clock  8.67), memories  0.03 mW
    idle over full load: 6.34%, limit 15%: pass

98.6% of the cells' pins were annotated in both windows. Verilator counts a
net that is high when the dump starts as one toggle, so over the 10.9 us idle
window the idle figure is a little high, which errs on the safe side.

Each stripe copy draws 42.8 to 43.1 mW. On the trial databases ``ir-drop``
fails: 1,676 instances of the stripe (13.7 mW) and 2,459 of the top (15.8 mW)
have their supply pins on no net. They are the clock-tree buffers and the
buffers that ``repair_design`` adds in ``flow/place_detail.tcl`` after its
``global_connect`` (918 of them in the placed top alone). On copies with
``global_connect`` run again (``build/measure/LEVEL/connected``)::

    jyc_stripe  VDD 7.15 mV (0.60%)   VSS 12.01 mV (1.00%)   pass
    jyc_top     VDD 9.04 mV (0.75%)   VSS 15.40 mV (1.28%)   pass

The worst VSS points are clock buffers of the trial trees.

Routed stripe
-------------

The stripe's final database, netlist and extracted parasitics
(``build/jyc_stripe/final``) came in during these runs, and the clock report
ran on them at the stripe level::

    mode   corner  clk_core  clk_div2  skew within clk_core  crossing  verdict
    func   slow    2.89      2.47      0.68                  0.23      fail
    func   fast    1.27      1.06      0.33                  0.12      pass
    shift  slow    2.89                0.68                            fail
    shift  fast    1.27                0.33                            pass

At the slow corner 33 endpoints see more than 0.6 ns. The ten worst are all at
window bank 2: its address, enable and write-data pins against the registers
that drive them, its read data into the capture registers, and those capture
registers into ``u_window_banks/segment``. Bank 2's capture registers are the
latest sinks (2.89 ns), about 0.68 ns after the registers they exchange data
with. The insertion
delay inside the stripe is 2.89 ns against the 1.3 ns of the latency budget,
about 0.18 ns of it the driver that the partition's constraints put on the
clock port. With 2.5 ns in the top that would come to about 5.2 ns, over the
5.1 ns limit. The top is not finished yet, so its flat runs are still to do.

Final databases, third round
----------------------------

The project's own scripts ran on the final netlists and SPEF of both levels of
the third round (``make clock-report flat-timing``), the top's with the current
constraints.

Insertion delay, latest sink from the clock port (ns)::

    level       corner  clk_core  clk_div2  clk_div4  clk_mem
    jyc_stripe  slow    2.878     2.469
    jyc_stripe  fast    1.266     1.060
    jyc_top     slow    4.722     4.267     3.955     1.271
    jyc_top     fast    2.038     1.833     1.673     0.521

The top's figure is flat, from its clock pin to the stripes' registers, and is
under the 5.1 ns limit in both modes at both corners. Skew fails at the slow
corner at both levels::

    jyc_stripe func slow: FAIL skew within clk_core at 33 endpoints over 0.6 ns, worst +0.671 ns
        from u_window_banks/u_bank2/u_macro/A_CLK to u_window_banks/capture[2][30]$_DFF_P_/D
    jyc_top func slow:    FAIL skew crossing at 5 endpoints over 0.6 ns, worst +2.840 ns
        from scan_lockup_8/GATE_N to u_mem_sched/u_vector_store/read_data[29]$_DFFE_PP_/SCD
                          FAIL skew within clk_core at 168 endpoints over 0.6 ns, worst -2.673 ns
        from u_stripe1/u_mc_fetch/request_block[1]$_DFFE_PN0P_/CLK to scan_lockup_8/D

The stripe passes at the fast corner, the top fails there on the same lockup
latch paths (1.22 ns). Without the lockup latches the top's worst pair is
0.741 ns, from the core reset synchronizer to the bank address registers of
``u_stripe3``. The latches sit on shift paths only, and the script counts
every launch and capture pair, so they show here although they exist to absorb
skew between the chains' clock roots.

Flat timing, both levels' final netlists with every stripe copy's parasitics::

    mode   corner  setup WNS (ns)    failing  hold WNS (ns)  failing
    func   slow    +0.000            0        +0.136         0
    func   fast    +1.856 (info)     0        +0.029         0
    shift  slow    +3.858            0        +0.136         0
    shift  fast    +6.069 (info)     0        +0.029         0

All four pass (``FLAT TIMING PASS``), on 50,358 setup and 50,124 hold endpoints
in the functional mode and 50,350 and 50,128 in shift. The functional setup
margin at the slow corner is nil, so a later change that costs any setup at the
top must be repaired again.

Idle power on the final netlists, from the workload's two windows run on the
flat gate-level netlist (Verilator, typical cells, 98.6% of pins annotated)::

    full window: standard cells 184.890 mW (sequential 91.572, combinational 9.844, clock 83.502), memories 33.794 mW
    idle window: standard cells 6.281 mW (sequential 2.476, combinational 0.202, clock 3.603), memories 0.030 mW
    idle over full load: 3.40%, limit 15%
    IDLE POWER PASS

Against 6.34% on the trial databases, the final trees gate more of the clock
power, and the full-load figure grew with the trees and repairs (169.4 to
184.9 mW).

Static IR drop on the final databases, each instance's power from one flat
analysis of the full-load window (``make ir-drop``)::

    jyc_stripe  VDD worst drop 5.16 mV (0.430%) at u_window_banks/pending_data[2][48]/VDD
    jyc_stripe  VSS worst drop 24.14 mV (2.011%) at FILLER_315_611/VSS
                FAIL VSS drops 2.011%, over 1.5%
    jyc_top     VDD worst drop 2.50 mV (0.208%) at u_stream_in/_1899_/VDD
    jyc_top     VSS worst drop 3.89 mV (0.324%) at u_mem_port/_0975_/VSS

The stripe's VSS figure is twice the trial database's (1.00%) and sits on one
spot: a filler at (298.1, 1194.5) um in the channel between window banks 0 and
1, 10 um from bank 1's edge. Binned by 100 x 200 um, every other VSS bin peaks
at 4.4 mV (0.37%) or less, and VDD at 5.2 mV. The rails there (y 1190.5 and 1198.0 um,
x 228.7 to 298.6 um) have via stacks to the TopMetal1 VSS straps at x 228.7 and
264.7 um, so the filler sits 34 um past the last tie and draws no current
itself. Why the analysis puts 24 mV on that node has not been found.

Runs on bad inputs
------------------

* ``clock_report.tcl`` on the stripe with 1.5 pF added to one clk_core leaf
  net in the slow parasitics: skew within clk_core went from 0.33 to 0.87 ns
  at 34 endpoints and the run failed, naming
  ``u_search_engine/current_estimate[3][44]`` behind that leaf.
* ``flat_timing.tcl`` fails on the trial databases (above).
* ``ir_drop.tcl`` fails on the trial databases for the unconnected supply
  pins (above).
* ``idle_power.tcl`` with the full-load activity given for the idle window
  reads 100% and fails.

Fourth round (stripe_s4, top_s4)
--------------------------------

The four targets ran on the final databases of the fourth round (``make
clock-report flat-timing ir-drop idle-power``, two threads a session).

The channel straps
~~~~~~~~~~~~~~~~~~

In the third round the stripe's VSS rails in a bank channel ended 33 um from
their last TopMetal1 strap and dropped 2.01%. A regular pitch of 30 um, with the
offset chosen so that every channel gets straps of both supplies near its ends,
put more via stacks over the banks and left 14 overflows on Metal5 over bank 2
(``GRT-0116``, clock nets crossing the bank). The grid script instead adds one
strap of a supply inside a short row segment whose rail ends lie more than 22 um
from a strap of that supply::

    [INFO FLW-0060] added VSS strap at x 287.80 um, with via stacks on 231 of the 231 rails that it crosses
    [INFO FLW-0060] added VDD strap at x 585.80 um, with via stacks on 230 of the 230 rails that it crosses

==================  ==================  ==================
static IR drop      third round         fourth round
==================  ==================  ==================
stripe VDD          0.43%               0.350%
stripe VSS          2.01%               0.618%
top VDD             0.21%               0.623%
top VSS             0.32%               0.271%
==================  ==================  ==================

Both levels are now inside their 1.5% share. The stripe's worst VSS point is a
filler at ``FILLER_197_1787``, the top's worst VDD point a clock buffer,
``clkbuf_4_4__f_clk_core_regs``.

Clocks and flat timing
~~~~~~~~~~~~~~~~~~~~~~

Slow corner, latest sink from the clock port (ns), and skew::

    level       clk_core  clk_div2  clk_div4  clk_mem   skew within clk_core   crossing
    jyc_stripe  3.848     2.497                         1.577                  pass
    jyc_top     5.755     4.978     4.268     1.235     1.577                  0.670 (1 endpoint)

The stripe's channel registers came 1 ns later than in the third round (2.88 ns
latest, 0.671 ns skew), and with them the top's flat insertion delay passed the
5.1 ns limit (4.72 ns in the third round). The latest sinks are bank 2's capture
and pending registers, in the channel that took the added VDD strap
(runs/signoff_stripe.rst). The lockup latch pairs, 2.84 ns in the third round,
no longer lead the list: the latches after the partitions now take the clock of
the register they feed.

Flat timing, both levels' final netlists with every stripe copy's parasitics::

    mode   corner  setup WNS (ns)    hold WNS (ns)          failing
    func   slow    +0.000            +0.075                 0
    func   fast    +0.000 (info)     -0.055                 5
    shift  slow    +3.703            +0.075                 0
    shift  fast    +6.074 (info)     -0.055                 7

The fast-corner hold misses are at ``u_stream_in/wr_data[14]``, ``[16]`` and
``[23]``, both halves of the memory port's both-up synchronizer and the core
reset synchronizer's second stage.

Idle power
~~~~~~~~~~

::

    full window: 511524 pins annotated (98.6%), standard cells 169.115 mW (sequential 91.547, combinational 9.692, clock 67.903), memories 33.794 mW
    idle window: 511524 pins annotated (98.6%), standard cells 6.444 mW (sequential 2.469, combinational 0.201, clock 3.775), memories 0.030 mW
    idle over full load: 3.81%, limit 15%
    IDLE POWER PASS

The top was rebuilt from placement with the last scan and latch fixes
(top_s4b), and the clock report and flat timing ran again on it with
stripe_s4::

    clk_core   12895 sinks  latest    5.659 at u_stripe2/u_window_banks/capture[2][34]$_DFF_P_/CLK
    FAIL insertion delay of clk_core 5.659 ns at u_stripe2/u_window_banks/capture[2][34]$_DFF_P_/CLK, over 5.1 ns
    FAIL skew within clk_core at 2216 endpoints over 0.6 ns, worst +1.577 ns (inside the stripes)

    mode   corner  setup WNS (ns)    hold WNS (ns)          failing
    func   slow    +0.000            +0.068                 0
    func   fast    +0.000 (info)     -0.023                 4
    shift  slow    +3.768            +0.068                 0
    shift  fast    +6.055 (info)     -0.043                 6

The crossing pair of top_s4 is gone. Verdicts: IR drop and idle power pass
(top_s4), skew, insertion delay and flat hold at the fast corner fail (top_s4
and top_s4b).

Clean-clone run (clean1)
------------------------

``make NUM_THREADS=8 signoff`` ran on a fresh clone into an empty ``build/``,
from synthesis of both levels to the four measurements, in 2 h 05 min of wall
clock (4.6 GB peak memory): both levels to GDS and hand-off views in 56
minutes, the stripe's sign-off run 15 minutes, the top's 29 minutes, the scan
shift simulations 1.5 minutes, and the measurements the rest. The clone started
at the commit that gives the ECO's 90% capacitance margin and was moved forward
during the run, each time before the changed file was first read: the diode
stage's guide rule before the stripe's diode stage, and the bench's port-reset
check and the pending list before the sign-off runs. Its files are those of the
commit that removes the top's clock row from the pending list.

Clock report, slow corner, latest sink from the clock port and skew::

    level       clk_core  clk_div2  clk_div4  clk_mem   worst skew
    jyc_stripe  2.144     2.134                         0.252 (pass)
    jyc_top     4.194     4.418     3.991     1.250     0.619 crossing (fail, 1 endpoint)

The one pair over 0.6 ns runs from ``u_activity_mon/restart`` (clk_core) to the
vector store SRAM's ``A_MEN`` (clk_div2). The ECO had delayed that SRAM's clock
by eight buffers to the mean of its read registers, which put it 0.619 ns after
this register. The fast corner passes at both levels (0.252 ns worst).

Flat timing, both levels' final netlists with every stripe copy's parasitics::

    mode   corner  setup WNS (ns)    hold WNS (ns)    failing
    func   slow    +0.000            +0.041           0
    func   fast    +0.000 (info)     +0.022           0
    shift  slow    +3.910            +0.041           0
    shift  fast    +6.086 (info)     +0.022           0

Static IR drop (typical corner, full-load window) and idle power::

    jyc_stripe  VDD 0.350%  VSS 0.142%   (limit 1.5% a level)
    jyc_top     VDD 0.299%  VSS 0.153%
    full window: standard cells 187.954 mW (clock 86.628), memories 33.794 mW
    idle window: standard cells 6.397 mW (clock 3.713), memories 0.030 mW
    idle over full load: 3.40%, limit 15%

The scan shift simulation flushed all 4 chains of the stripe (993 and 994
registers) and all 8 of the top (325 to 2,982 registers) on the final
databases.

Last ECO (clean2)
-----------------

The clean1 build was copied and rebuilt from the ECO on with the SRAM clock
step that looks at both sides of each SRAM (runs/clock_tree.rst). The stripe's
ECO, diode stage and GDS came out bit for bit the same, so its figures are
clean1's. The top's, on the new final database (``make clock-report
flat-timing ir-drop idle-power`` and ``make scan-sim-top
SCAN_DB=eco_final.odb``, four threads)::

    clock report, slow   clk_core 4.214  clk_div2 4.430  clk_div4 3.988  clk_mem 1.413 ns latest,
                         worst skew 0.556 ns crossing (pass; clean1 0.619), within clk_mem 0.183 ns
    clock report, fast   worst skew 0.257 ns (pass)
    flat timing          func slow hold +0.041, func fast hold +0.022, shift slow hold +0.041,
                         shift fast hold +0.022 ns; setup passes (pass)
    IR drop              stripe VDD 0.350% VSS 0.142%, top VDD 0.299% VSS 0.153% (pass)
    idle power           6.479 of 188.035 mW standard-cell power, 3.45% (pass)
    scan shift           8 of 8 chains of the top (pass)

Every measurement of the project's own passes on clean2.

With the chroma limit (clean3)
------------------------------

``make NUM_THREADS=8 signoff`` on a fresh clone at commit cd7e2dd, 2 h 01 min:
both levels to GDS and hand-off views 59 minutes, the stripe's sign-off 14, the
top's 24, the scan simulations and the measurements the rest. A second build
and a CI check ran beside it for part of the time. Its final databases and
netlists are bit for bit those of the working build s6. The stripe gave
``SIGNOFF PASS`` (29 groups, the record among them) and the top ``SIGNOFF
OPEN`` (29 groups pass, mutants open). The measurements::

    clock report, slow   top: clk_core 3.940  clk_div2 4.023  clk_div4 3.707  clk_mem 1.282 ns latest,
                         worst skew 0.581 ns crossing (pass); stripe: 2.154 ns latest, 0.280 ns skew
    clock report, fast   top: worst skew 0.276 ns (pass)
    flat timing          func slow setup +0.000 (a borrowing lockup latch), hold +0.051;
                         func fast hold +0.015; shift slow setup +3.052, hold +0.051;
                         shift fast hold +0.015 ns (pass)
    IR drop              stripe VDD 0.312% VSS 0.663%, top VDD 0.283% VSS 0.264% (pass)
    idle power           6.272 of 190.018 mW standard-cell power, 3.30% (pass)
    scan shift           4 of 4 chains of the stripe, 8 of 8 of the top (pass)

The worst skew pair runs from the memory scheduler's field-start register
(clk_div2) to the 2-D comb's (clk_div4), 0.581 ns against 0.6. The stripe's VSS
drop rose from 0.142% to 0.663%. Its worst point is a filler at the east end of
row 171, 20 to 30 um past the last VSS strap, so the rail segment there carries
the current of its neighbours to that strap. A leaf clock buffer
(``clkbuf_leaf_288_gclk_core_regs``, ``sg13g2_buf_8``) sits on that rail 6 um
east of the strap and is the likely main load, but this was not confirmed by a
per-instance current report. The drop is well under the limit.
