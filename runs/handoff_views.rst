Hand-off views read as an integrator would
===========================================

The build of this record is handoff1, which ran every stage to GDS from the flow
inputs of commit cd7e2dd (the same inputs as clean3) with ``NUM_THREADS=8``, in
a build folder of its own. Its final databases begin ``fd5b9034`` (stripe) and
``fd075949`` (top) in SHA-256. The hand-off views were then written again after
the changes below (``make stripe-handoff top-handoff``), and no flow stage
reran, since every stamp up to ``finish.hash`` came out the same.

We read the top's Liberty views the way the chip team will. The setup and hold
arcs of ``cin_*``, the clock-to-output arcs of ``yc_*`` and ``mem_*``, and the
clock pins' tree paths were compared with the port budgets of
``constraints/jyc_top.sdc`` and the clock arrival that the final layout
measures (``make clock-arrival``, whose table is in the integration notes,
section Clocks).

What the views said
-------------------

Three things were wrong with the top's views. The ``clk_core`` pin's tree paths
did not describe the tree, and contradicted themselves (slow view)::

    pin("clk_core") {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("3.25375"); }
        cell_fall(scalar) { values("1.47168"); }
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("1.68093"); }
        cell_fall(scalar) { values("3.67438"); }

The registers behind the pin arrive at 2.85 to 3.51 ns at that corner. At the
fast corner the view gave 0.63 to 0.77 ns against 1.25 to 1.57 ns. A chip tree
that balanced to these figures would clock the front end about 1.5 ns early at
the slow corner.

Five of the eight scan outputs had no arc at all::

    pin("scan_out[0]") {
      direction : output;
      capacitance : 0.3780;
    }

Every arc that involves a clock pin carried the delay of a ``sg13g2_buf_4``
driving that pin's net, 0.27 ns at ``clk_core`` and 0.30 ns at ``clk_mem`` at
the slow corner. The chip's own tree drives the pin, so an
integrator would count that delay twice. It made the views optimistic for
input setup and output hold, and pessimistic for input hold and output setup.

Cause
-----

``write_timing_model`` sets the SDC's port delays, loads and derates aside while
it writes a view, but not the driving cells, so a driver counts into every arc
of the view. It also makes arcs only for clocks that are defined on ports, and
gives none to a register on a clock generated inside the block. The stripe's
SDC allows for both. Under ``timing_view`` it leaves out its drivers and its
``clk_div2``, and its views time those registers from ``clk_core`` through their
gate. The top's SDC does neither. With ``clk_div2`` and ``clk_div4`` defined on
eleven gate outputs, most of the top's registers were invisible to the view.
The scan chains that end on divided-clock registers lost their arcs, and the
``clk_core`` tree paths were built from the few sinks left on ``clk_core``
itself.

The top's views were also written against the stripe's clock-tree views
(placement parasitics), which the top's flow stages use, and not against the
stripe's hand-off views from its extracted final layout, which sign-off reads.
The two differ a little, for example 18.7 and 21.0 fF on the stripe's
``clk_core`` pin.

Fix
---

``flow/views.tcl`` now reads the SDC for a Liberty view with
``set_driving_cell`` and ``create_generated_clock`` left out, as the stripe's
SDC does under ``timing_view``, and stops if a generated clock remains. The
divided clocks' edges are all ``clk_core`` edges, so their registers' arcs
count from the right edge. ``finish.mk`` gives the top's hand-off sessions the
stripe's hand-off Liberty views and adds them, with the stripe's CDL, to the
top's hand-off stamp. The CDL had been meant to be in that stamp already, but
its variable was defined below the stamp, so a new stripe CDL did not rerun the
top's views. The GDS is copied into the hand-off folder under a stamp of its own.

The better place for the first change is ``constraints/jyc_top.sdc``, which
could honour ``timing_view`` as the stripe's SDC does. That file is outside this
change.

Result
------

The stripe's three Liberty views came out bit for bit the same, since its SDC
already leaves both out. Each GDS copy is identical to its ``final.gds``. The
top's ``func`` SDC is unchanged. In its ``shift`` SDC the ``clk_core`` budgets'
reference register moved from ``u_band1/bl_out_c[1]`` to
``u_band3/stripe_blk_row_buffer``, a neighbour at the mean, because of the
stripe's larger pin capacitance.

The tables compare each arc's worst value over its port group with the limit
that the budget sets, counted from the reference arrival R that the final
layout measures from the pin (3.205 ns for ``clk_core`` and 0.775 ns for
``clk_mem`` at the slow corner, 1.409 and 0.353 ns at the fast one). The limits
are T - 0.22 - budget - R for input setup, R - 0.05 for input hold and
T + R - budget - 0.22 for clock to output, at the budget's load (20 fF on
``yc_*``, 50 fF on ``mem_*``). The margin is the limit less the value after the
fix. The last column is the
sign-off slack of the same ports (``signoff run signoff/jyc_top.toml --only
timing`` on handoff1), which includes the 5% derates and the port drivers that
the view leaves out. Times are in ns.

Slow corner:

=============================================  ======  ======  ======  ======  ========
arc (worst pin)                                before  after   limit   margin  sign-off
=============================================  ======  ======  ======  ======  ========
``cin_*`` setup (``cin_valid``)                -1.103  -0.882  0.547   1.429   1.015
``cin_*`` hold (``cin_field``)                 2.574   2.540   3.155   0.615   0.499
``yc_*`` clock to output (``yc_c[8]``)         4.951   4.676   7.357   2.681   2.692
``mem_*`` setup (``mem_req_ready``)            1.494   1.772   2.423   0.651   0.487
``mem_*`` hold (``mem_rsp_rdata[56]``)         0.568   0.415   0.725   0.310   0.354
``mem_*`` clock to output (``mem_req_valid``)  2.384   2.079   3.973   1.894   1.975
=============================================  ======  ======  ======  ======  ========

Fast corner:

=============================================  ======  ======  ======  ======  ========
arc (worst pin)                                before  after   limit   margin  sign-off
=============================================  ======  ======  ======  ======  ========
``cin_*`` setup (``cin_valid``)                -0.537  -0.478  2.343   2.821   2.658
``cin_*`` hold (``cin_field``)                 1.169   1.159   1.359   0.200   0.120
``yc_*`` clock to output (``yc_c[8]``)         2.001   1.926   5.561   3.635   3.653
``mem_*`` setup (``mem_req_ready``)            0.555   0.629   2.845   2.216   2.171
``mem_*`` hold (``mem_rsp_rdata[56]``)         0.234   0.193   0.303   0.110   0.112
``mem_*`` clock to output (``mem_req_valid``)  0.927   0.844   3.551   2.707   2.746
=============================================  ======  ======  ======  ======  ========

After the fix every margin is positive and lies close to the sign-off slack.
The largest gap, 0.41 ns on ``cin_*`` setup at the slow corner, is about what
the 5% derates on 3.2 ns of clock path at each end and the input's own driver
come to. Before the fix, at the slow corner, the ``mem_*`` hold and
clock-to-output margins came out 0.20 and 0.39 ns below the sign-off slack.

The worst arc of each group after the fix (slow view, blocks shortened)::

    pin("cin_valid") {
        timing_type : setup_rising;
        rise_constraint(scalar) { values("-0.88172"); }
        fall_constraint(scalar) { values("-1.03853"); }
    pin("cin_field") {
        timing_type : hold_rising;
        rise_constraint(scalar) { values("2.54036"); }
        fall_constraint(scalar) { values("2.46344"); }
    pin("yc_c[8]") {
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.04680,  0.07800,  0.12960,  0.21600,  0.36000,  0.60000");
          values("4.61923,4.75647,4.82456,4.93610,5.12329,5.43367,5.95432");
    pin("mem_req_ready") {
        timing_type : setup_rising;
        rise_constraint(scalar) { values("1.75161"); }
        fall_constraint(scalar) { values("1.77187"); }
    pin("mem_rsp_rdata[56]") {
        timing_type : hold_rising;
        rise_constraint(scalar) { values("0.40610"); }
        fall_constraint(scalar) { values("0.41530"); }
    pin("mem_req_valid") {
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.94619,2.07161,2.13891,2.25055,2.43813,2.75013,3.27217");
    pin("clk_core") {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) { values("2.82223"); }
        cell_fall(scalar) { values("2.75959"); }
        timing_type : max_clock_tree_path;
        cell_rise(scalar) { values("3.55583"); }
        cell_fall(scalar) { values("3.52577"); }

Clock pins, rising edge, against the measured arrival of the top's own
registers (all clocks behind the pin):

================  ======  ================  ================  ===============
pin               corner  before (min/max)  after (min/max)   registers
================  ======  ================  ================  ===============
``clk_core``      slow    3.254 / 1.681     2.822 / 3.556     2.851 to 3.510
``clk_core``      fast    0.663 / 0.770     1.227 / 1.595     1.245 to 1.567
``clk_mem``       slow    1.026 / 1.221     0.726 / 0.919     0.736 to 0.813
``clk_mem``       fast    0.410 / 0.502     0.328 / 0.419     0.335 to 0.375
================  ======  ================  ================  ===============

All eight scan outputs now have a clock-to-output arc, five from ``clk_core``
through the divided clocks' gates.

Sign-off of the top reads the stripe's hand-off Liberty views, so its timing
group ran again on handoff1 into a folder of its own::

    PASS  slack        42 of 42 items passed, 70 s
    PASS  constrained  19 of 19 items passed, 159 s
    PASS  clocks       22 of 22 items passed, 159 s
    PASS  exceptions   3 of 3 items passed, 159 s
    figures: period_ns=7.272 setup_slack_ns=0 hold_slack_ns=0.047769 timed_endpoints=25060
        exceptions=26 excepted_endpoints=1729 max_delays_ns=7.5

All eight groups passed (``SIGNOFF PARTIAL``, since only the timing groups
ran), as expected with the stripe's views unchanged.

New reports and their trials
----------------------------

``make clock-arrival`` (``flow/clock_arrival.tcl``) gives the arrival at the
port registers from the clock pins, and ``make exception-report``
(``flow/exception_report.tcl``) every exception with the endpoints it covers.
Both name the build in every table, and both are in ``handoff.mk``. On handoff1
both pass, and their tables are in the integration notes. Each was run once on
a bad input, a copy of the stripe's SDC with one line added, and failed as it
should::

    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_core]
    FAIL set_false_path at line 98 of the SDC is a blanket exception

    set_max_delay 1.0 -from [get_ports cg_enable] -to [get_ports st_busy]
    FAIL jyc_stripe line 97 set_max_delay matches no path in any mode

    set_disable_timing [get_cells u_cg_div2/u_cell]
    FAIL clk_div2 does not reach u_cg_div2/u_cell/GCLK from its master clock

Without that last check the cut-off clock counted from its own gate and came
out 0.41 ns early, with no warning.

Not checked
-----------

* The views have one clock-to-output table, the late one. A receiver's hold
  against ``yc_*`` and ``mem_*`` must be judged from the sign-off output hold
  slack (0.174 ns on ``mem_req_wdata[52]`` at the fast corner), not from the
  view.
* The views assume an ideal edge at each clock pin. A slow edge from the chip's
  tree lengthens the first stage of the block's tree.
* The typical view, the LEF and the SPEF were not compared. ``scan_out[0]``
  carries 378 fF of its own wire, which the view reports as pin capacitance.
* The comparison above was made by hand from the views. No check compares the
  views with flat timing on every build.
* The views were rewritten at ``NUM_THREADS=4``. The stripe's came out
  identical, as expected from a timing-only session.
