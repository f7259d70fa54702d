Clock tree paths of the hand-off views
======================================

Each Liberty view of ``jyc_top`` and ``jyc_stripe`` gives its clock pins a
``min_clock_tree_path`` and a ``max_clock_tree_path``, the earliest and the
latest arrival of the clock at the level's sinks. The chip team balances its
tree to these figures. The top's views of rel6 gave ``clk_core`` a minimum of
1.515 ns at the slow corner, while the top's earliest sink is clocked 3.197 ns
after the pin. This record finds the cause, fixes the view script and adds a check
to the hand-off target. Everything ran on the build of rel6 (commit 786869a)
with ``NUM_THREADS=4``.

Cause
-----

``write_timing_model`` asks the timer for the earliest and latest sink of each
clock, as ``report_clock_latency`` does. The timer ranks a placed block by the
arrival at its clock pin plus the block's own tree from its view, but the view
is written with the arrival at the pin alone. In the top the four stripes are
such blocks. The earliest ``clk_core`` sink at every corner is ``u_stripe2``,
whose own earliest sink is clocked 1.682 ns after its pin at the slow corner
(``u_window_banks/u_bank1/u_macro/A_CLK`` in the stripe's own view), and that
1.682 ns was lost. The check's lines on rel6's slow view::

    SINK jyc_top slow clk_core rise earliest u_stripe2/clk_core at 1.515 ns plus its own tree 1.682 ns
    SINK jyc_top slow clk_core rise latest u_mem_sched/u_vector_store/read_data[23]$_DFFE_PP_/CLK at 4.195 ns
    SINK jyc_top slow clk_mem rise earliest u_mem_port/u_rsp_fifo/g_macro[0].u_sram/u_macro/A_CLK at 0.533 ns
    SINK jyc_top slow clk_mem rise latest u_mem_port/u_rsp_fifo/g_macro[1].u_sram/u_macro/A_CLK at 0.871 ns

The latest ``clk_core`` sink is a register of the memory scheduler on a
``clk_div2`` gate, and the latest falling edge at the fast and typical corners
is ``u_clock_gen/u_reset/held``, so the maxima were right. ``clk_mem`` ends on
the two SRAM ports of the response buffer, and the stripe has no block inside
it, so those figures were right too. No SRAM clock pin, lockup latch or clock
gate set a wrong figure.

Fix
---

``flow/views.tcl`` writes the clock tree paths again after
``write_timing_model``, since the command has no option for it. A sink is a
clock pin that launches data: a register, a latch, an SRAM port or a placed
block. A clock gate is no sink, because its clock runs on. Each sink counts with
its earliest and latest arrival, and a placed block with its own tree added,
which the script reads from the block's view. Derates stay out, as in every
other arc of the view. The script replaces only the clock tree path groups of
each clock pin. The three top views differ from rel6's in the two minimum
values of ``clk_core`` and nowhere else. Every other hand-off file of both
levels, the stripe's three views among them, came out bit for bit the same.

Check
-----

``make stripe-handoff`` and ``make top-handoff`` (``make handoff`` for both) now
run ``flow/check_view_clocks.tcl`` on each level's three views. Each corner has
a session of its own on the final database with that corner's parasitics and the
constraints as the view reads them. The check reads the figures from the written
view and takes the sinks' arrival from ``report_clock_latency
-include_internal_latency``, which applies the same sink rule and reads a
block's own tree through the timer's Liberty reader, so it shares no code with
the fix but the Liberty parser. It fails on a difference above 0.05 ns, on a
clock edge whose figures the view lacks, on a figure that no sink stands behind,
on a view it cannot read and on any line of the timer's report it does not
recognize. The top's views are written only after the stripe's have passed,
since the top counts each stripe's tree from them. 0.05 ns is the hold
uncertainty that both levels' constraints keep for clock error, so a figure
within it costs an integrator no more than the margin that the block's own
sign-off already holds. A right view agrees to its last digit, since both sides
come from the same timer on the same layout.

The rows of each level are gathered into ``build/LEVEL/handoff/view_clocks.rst``,
also when a corner fails, and the tables below are those files as
``make handoff NUM_THREADS=4`` wrote them. Times are in ns.

Before the fix
--------------

The first run of the check, at commit 629167a, read rel6's views as they were
released. The stripe passed at every corner with the rows shown under After the
fix. The top failed, and make stopped::

    FAIL clk_core positive_unate edge rise: view 1.515 to 4.195 ns, sinks 3.197 to 4.195 ns
    FAIL clk_core positive_unate edge fall: view 1.470 to 4.082 ns, sinks 3.120 to 4.082 ns
    VIEW CLOCKS FAIL
    clock tree paths of the views disagree with the layout: slow fast typ
    make: *** [finish.mk:112: build/jyc_top/handoff/view_clocks.pass] Error 1

========== ====== ======== ==== ======== ======== ========= ========= ========== =======
level      corner clock    edge view min view max sinks min sinks max difference verdict
========== ====== ======== ==== ======== ======== ========= ========= ========== =======
jyc_top    slow   clk_core rise    1.515    4.195     3.197     4.195      1.682 FAIL
jyc_top    slow   clk_core fall    1.470    4.082     3.120     4.082      1.650 FAIL
jyc_top    slow   clk_mem  rise    0.533    0.871     0.533     0.871      0.000 pass
jyc_top    slow   clk_mem  fall    0.494    0.877     0.494     0.877      0.000 pass
jyc_top    fast   clk_core rise    0.686    1.801     1.410     1.801      0.724 FAIL
jyc_top    fast   clk_core fall    0.673    1.795     1.406     1.795      0.733 FAIL
jyc_top    fast   clk_mem  rise    0.259    0.402     0.259     0.402      0.000 pass
jyc_top    fast   clk_mem  fall    0.244    0.409     0.244     0.409      0.000 pass
jyc_top    typ    clk_core rise    0.991    2.662     2.057     2.662      1.067 FAIL
jyc_top    typ    clk_core fall    0.969    2.625     2.057     2.625      1.088 FAIL
jyc_top    typ    clk_mem  rise    0.364    0.572     0.364     0.572      0.000 pass
jyc_top    typ    clk_mem  fall    0.341    0.582     0.341     0.582      0.000 pass
========== ====== ======== ==== ======== ======== ========= ========= ========== =======

The check was also run by hand on three broken copies of the stripe's fast view,
and failed on each::

    FAIL .../jyc_stripe_fast.lib gives no clock tree path for cell jyc_stripe
    FAIL .../jyc_stripe_fast.lib lacks the positive_unate min and max clock tree path of clk_core, edge rise
    FAIL .../jyc_stripe_fast.lib cannot be read: clock_tree_paths.tcl: .../jyc_stripe_fast.lib ends inside a group

The first copy had no clock tree paths, the second no maximum, and the third
was cut off after 100,000 characters.

After the fix
-------------

At commit b4f8fd3 ``make handoff NUM_THREADS=4`` wrote the views of both levels
again and passed.

========== ====== ======== ==== ======== ======== ========= ========= ========== =======
level      corner clock    edge view min view max sinks min sinks max difference verdict
========== ====== ======== ==== ======== ======== ========= ========= ========== =======
jyc_top    slow   clk_core rise    3.197    4.195     3.197     4.195      0.000 pass
jyc_top    slow   clk_core fall    3.120    4.082     3.120     4.082      0.000 pass
jyc_top    slow   clk_mem  rise    0.533    0.871     0.533     0.871      0.000 pass
jyc_top    slow   clk_mem  fall    0.494    0.877     0.494     0.877      0.000 pass
jyc_top    fast   clk_core rise    1.410    1.801     1.410     1.801      0.000 pass
jyc_top    fast   clk_core fall    1.406    1.795     1.406     1.795      0.000 pass
jyc_top    fast   clk_mem  rise    0.259    0.402     0.259     0.402      0.000 pass
jyc_top    fast   clk_mem  fall    0.244    0.409     0.244     0.409      0.000 pass
jyc_top    typ    clk_core rise    2.057    2.662     2.057     2.662      0.000 pass
jyc_top    typ    clk_core fall    2.057    2.625     2.057     2.625      0.000 pass
jyc_top    typ    clk_mem  rise    0.364    0.572     0.364     0.572      0.000 pass
jyc_top    typ    clk_mem  fall    0.341    0.582     0.341     0.582      0.000 pass
========== ====== ======== ==== ======== ======== ========= ========= ========== =======

========== ====== ======== ==== ======== ======== ========= ========= ========== =======
level      corner clock    edge view min view max sinks min sinks max difference verdict
========== ====== ======== ==== ======== ======== ========= ========= ========== =======
jyc_stripe slow   clk_core rise    1.682    1.997     1.682     1.997      0.000 pass
jyc_stripe slow   clk_core fall    1.650    1.971     1.650     1.971      0.000 pass
jyc_stripe fast   clk_core rise    0.724    0.852     0.724     0.852      0.000 pass
jyc_stripe fast   clk_core fall    0.733    0.850     0.733     0.850      0.000 pass
jyc_stripe typ    clk_core rise    1.067    1.269     1.067     1.269      0.000 pass
jyc_stripe typ    clk_core fall    1.088    1.259     1.088     1.259      0.000 pass
========== ====== ======== ==== ======== ======== ========= ========= ========== =======

The check alone took 2 min 18 s for both levels. Writing both levels' views
again and checking the top took 6 min 32 s, since the stripe's views came out
the same and its check did not rerun. A second ``make handoff`` did nothing.
After a later change to the Liberty reader, which both levels' view and check
stamps hold, the views and checks of both levels ran again in 6 min 31 s, and
every hand-off file came out the same.

Release 1.1
-----------

The release run rel7 (commit 3297941, ``make NUM_THREADS=8 signoff`` on a
fresh clone) wrote and checked the views of both levels in its hand-off
targets, and every corner passed. The tables below are the two levels'
``view_clocks.rst`` of that build. Times are in ns.

========== ====== ======== ==== ======== ======== ========= ========= ========== =======
level      corner clock    edge view min view max sinks min sinks max difference verdict
========== ====== ======== ==== ======== ======== ========= ========= ========== =======
jyc_top    slow   clk_core rise    2.912    3.768     2.912     3.768      0.000 pass
jyc_top    slow   clk_core fall    2.856    3.751     2.856     3.751      0.000 pass
jyc_top    slow   clk_mem  rise    0.461    0.848     0.461     0.848      0.000 pass
jyc_top    slow   clk_mem  fall    0.431    0.856     0.431     0.856      0.000 pass
jyc_top    fast   clk_core rise    1.290    1.658     1.290     1.658      0.000 pass
jyc_top    fast   clk_core fall    1.285    1.667     1.285     1.667      0.000 pass
jyc_top    fast   clk_mem  rise    0.229    0.395     0.229     0.395      0.000 pass
jyc_top    fast   clk_mem  fall    0.217    0.403     0.217     0.403      0.000 pass
jyc_top    typ    clk_core rise    1.892    2.420     1.892     2.420      0.000 pass
jyc_top    typ    clk_core fall    1.876    2.440     1.876     2.440      0.000 pass
jyc_top    typ    clk_mem  rise    0.317    0.559     0.317     0.559      0.000 pass
jyc_top    typ    clk_mem  fall    0.301    0.571     0.301     0.571      0.000 pass
========== ====== ======== ==== ======== ======== ========= ========= ========== =======

========== ====== ======== ==== ======== ======== ========= ========= ========== =======
level      corner clock    edge view min view max sinks min sinks max difference verdict
========== ====== ======== ==== ======== ======== ========= ========= ========== =======
jyc_stripe slow   clk_core rise    1.632    1.950     1.632     1.950      0.000 pass
jyc_stripe slow   clk_core fall    1.624    1.959     1.624     1.959      0.000 pass
jyc_stripe fast   clk_core rise    0.710    0.835     0.710     0.835      0.000 pass
jyc_stripe fast   clk_core fall    0.712    0.849     0.712     0.849      0.000 pass
jyc_stripe typ    clk_core rise    1.055    1.236     1.055     1.236      0.000 pass
jyc_stripe typ    clk_core fall    1.060    1.256     1.060     1.256      0.000 pass
========== ====== ======== ==== ======== ======== ========= ========= ========== =======

Each of the six check logs ends with ``VIEW CLOCKS PASS``. The earliest and
latest sinks that the slow corner's checks named::

    SINK jyc_top slow clk_core rise earliest u_stripe3/clk_core at 1.279 ns plus its own tree 1.632 ns
    SINK jyc_top slow clk_core rise latest u_mem_sched/u_vector_store/read_data[12]$_DFFE_PP_/CLK at 3.768 ns
    SINK jyc_top slow clk_mem rise earliest u_mem_port/u_rsp_fifo/g_macro[1].u_sram/u_macro/A_CLK at 0.461 ns
    SINK jyc_top slow clk_mem rise latest u_mem_port/next_request[65]$_DFFE_PP_/CLK at 0.848 ns
    VIEW CLOCKS PASS
    SINK jyc_stripe slow clk_core rise earliest u_window_banks/pending_data[3][29]$_DFFE_PP_/CLK at 1.632 ns
    SINK jyc_stripe slow clk_core rise latest u_window_banks/u_bank3/u_macro/A_CLK at 1.950 ns
    VIEW CLOCKS PASS

Against rel6 the top's ``clk_core`` sinks came 0.285 ns (earliest) and 0.427
ns (latest) earlier at the slow corner, mostly because the top's branch above
the root gates takes no delay buffers any more (Clock trees of the stripe,
ninth round), and ``clk_mem`` moved by 0.072 ns and
less. The stripe's own tree is 0.050 ns shorter at its earliest sink and 0.047
ns at its latest.

Flat sinks and the clock transition
-----------------------------------

Since commit c838fa0 the check compares each level's tree figures with its
sinks timed flat in sta, the top with every stripe as its netlist and its own
parasitics, and no longer through the stripes' views. Since commit a96e57f the
views give every clock tree path as a table of the clock pin's transition,
written from sinks timed at seven transitions, and the top reads each stripe's
tree at the slew that its pin sees. The check compares the figures at 0.02,
0.065, 0.11, 0.15 and 0.30 ns, two of them between the tables' points. On
rel7's views both levels failed at every corner (the top by up to 0.211 ns at
the slow corner, the stripe by up to 0.138 ns, both at 0.30 ns). On the new
views of the same layouts the stripe agrees to 0.000 ns and the top to 0.001
ns. The runs, and the hold comparison that the check now makes at the top, are
in Hold through the stripe's hand-off views.

Not checked
-----------

* A stripe's own tree came from its view, which was timed from an ideal edge at
  its clock pin, while in the top the pin sees a slewed edge from the top's
  tree. Timed flat at the slow corner, the top's earliest ``clk_core`` sink
  came 0.079 ns after the view's figure on rel6 and 0.102 ns after it on rel7.
  This is settled in Flat sinks and the clock transition above.
* No level has a sink that an inverted clock reaches, so the rewriting of
  ``negative_unate`` figures has not run on a real view.
* The views' figures are the earliest and latest arrival without derates. The
  arrival table in the integration notes gives the middle of the early and late
  arrival with the 5% derates, which is why the ``clk_div2`` maximum there is
  4.161 ns against the view's 4.195 ns.
* At commit b4f8fd3 the top's sign-off was not run again. It reads the
  stripe's views, which did not change then.
