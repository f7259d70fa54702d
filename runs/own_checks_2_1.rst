Own checks of release 2.1 (rel11)
=================================

rel10 (:doc:`release`) reached SIGNOFF PASS at both levels, but three of the
project's own checks failed on it: the flat insertion delay, flat timing and
the check of the hand-off views against flat timing. rel11 is the same build
with the top's ECO and every stage after it run again, and the stripe's views
written again, after the four commits below. This record gives the cause of
each miss and what changed.

Insertion delay
---------------

The clock report read ``clk_core`` at 5.107 ns, on the falling edge, at
``u_stream_in/line_count[1]``, against 5.1 ns. The tree stage pads every root
branch to one target, and on 2.1 a fine gate set it::

    clock balance: fine gate u_mem_sched/u_fg_vec_prev/u_cell expected at 5.101 ns at best, which sets the target
    clock balance: target mean arrival 4.806 ns
    clock balance: clkbuf_regs_0_/A mean 2.341 ns, short by 2.465 ns, 25 buffers

The 44 registers of ``u_fg_vec_prev`` (the previous-field vectors, one group
for each band) lie along 1.75 mm of the band, so their own tree is long, and
the gate hangs on a leaf of the scheduler's clk_div2 tree, which grew with the
write queue. The top's ungated clk_core registers behind their 25 delay buffers
then spanned up to 5.092 ns on the routed database, and 5.107 ns once the ECO
and the antenna stage had loaded their nets.

The ECO's first step now takes delay buffers of the tree stage out of the chain
nearest above any clock sink that lies within 0.1 ns of the limit, one for each
0.1 ns (commit c98dbb3)::

    [INFO FLW-0094] latest clock sink u_stream_in/line_count[1]$_DFFE_PN0P_/CLK at 5.092 ns against 5.1 ns, 1 of the 25 delay buffers above it taken out
    [INFO FLW-0094] latest clock sink u_stream_out/out_started$_DFFE_PN0P_/CLK at 5.073 ns against 5.1 ns, 1 of the 15 delay buffers above it taken out
    [INFO FLW-0093] latest clock sink at 4.970 ns, within the insertion delay limit

The target itself was left as it is. A tree stage that keeps the vector group
nearer its gate would lower every branch, but it would mean a new tree, route
and ECO of the top.

Flat timing
-----------

Setup read -0.073 ns at the slow corner on 26 paths from
``u_activity_mon/restart`` into ``u_mem_port/u_req_fifo/storage``, through
the write queue's read mux. Sign-off, with its own extraction, read +0.121 ns
on the same endpoint, and the project's extraction (slow: coupling and ground
capacitance times 1.12) -0.074 ns on the ECO's own result. The ECO's rules
step had ended its repair at 0.000 ns with only the six lockup latches left,
on the parasitics of the hold step's result, where the same endpoint read
-0.008 ns. Between the two results the load on ``u_mem_sched/_05919_`` (a
0.8 ns ``sg13g2_nor2_2`` stage) grew by 6 fF and the capture clock came
0.022 ns earlier, and the step's repair, which reads the hold step's
extraction, did not see the 0.066 ns. At a top that repair now keeps 0.1 ns
of setup. The trimmed chain also moves ``restart``'s launch 0.12 ns earlier.

Hold read -0.050 ns at the fast corner from ``cin_valid`` into
``u_stream_in/port_record[4]``, ``[6]`` and ``[7]`` (-0.021 ns in shift).
The port budgets take their clock from the register nearest the clock's mean
arrival. Flat timing finds it inside a stripe and the ECO and sign-off in the
top (0.17 ns later at the slow corner), so sign-off read +0.157 ns where flat
timing read -0.050 ns. The hold step
mends the inputs into clk_core up to 0.25 ns for that reason, but it put the
delay cell in front of the register's D pin, where it also delayed
``cin_sample``. Those mends then cost up to 0.30 ns of setup and the rules
step took them out again (rel10: ``FLW 92``, six mends). The hold step now
puts one ``sg13g2_dlygate4sd2_1`` between each such input's pin and its input
buffer, and the rules step looks for a mend anywhere on a path that misses
setup::

    [INFO FLW-0055] 11 delay cells in front of hold endpoints that the repair left, 3 of them after a partition's output, 6 of them at an input pin
    [INFO FLW-0092] 0 port mends taken out of input paths under 0.05 ns of setup

The six inputs are ``cin_valid``, ``cin_odd``, ``cin_field``, ``cin_line``,
``cin_sample[8]`` and one whose pin the antenna stage then buffered.

Hand-off views against flat timing
----------------------------------

The check read the hold at each stripe's ``clk_div2_en`` 0.065 to 0.088 ns
kinder through the views in shift at the slow corner, and the setup at
``u_stripe3/scan_in[1]`` 0.0094 ns kinder, against a tolerance of 0.005 ns.

The first was in the check. It took an input's slack less the shift, between
the two readings, of the earliest arrival at the top's driver of its net. At
``clk_div2_en`` that arrival came from two different paths: from ``rst_n``
(through the reset bypass in shift) flat, and from ``u_clock_gen/count[0]``
through the views, since the port budget's later reference moved the ``rst_n``
path behind it. Read path by path, the same ``rst_n`` path was 0.002 ns
stricter through the views (required time at the pin 3.280 ns through the
views, 3.278 ns flat). The check now compares an input's worst path from a
port and its worst path from a register apart, each kind from one search over
all the stripes' inputs, and moves a port path to a launch at time zero by
taking off its reference register's clock arrival (commit 23be152).

The second was in the view. ``u_stripe3/scan_in[1]`` is driven from the
top's ``scan_in[6]`` buffer over 0.71 pF and sees a 1.28 ns edge at the slow
corner, between the view's data transition points at 1.0 and 1.5 ns. The input
check tables now have points at 0.05 and 1.25 ns as well (commit 868cdd8).

The changed check was run on rel10's database with the finer stripe view,
shift and func at the slow corner: largest gain +0.0041 and +0.0034 ns, pass.
It was also run once with a doctored copy of that view whose hold tables at
``clk_div2_en`` were lowered by 0.05 ns, and it failed as it should::

    SLACK shift slow hold  in  u_stripe2/clk_div2_en   +2.7764   +2.6166  +0.0504 FAIL
    SLACK shift slow hold  in  u_stripe3/clk_div2_en   +2.8293   +2.6705  +0.0495 FAIL
    SLACK shift slow hold  in  u_stripe1/clk_div2_en   +2.1229   +1.9126  +0.0487 FAIL
    SLACK shift slow hold  in  u_stripe0/clk_div2_en   +2.2905   +2.0706  +0.0481 FAIL
    RESULT shift slow hold in 760 -0.2880 +0.0504 +0.9695 +1.0208 FAIL

Two first tries of the ECO stopped in the new code, on ``get_nets`` of a port
object (STA-0100, commit a6428c3) and on a path pin that names two instances
(STA-2204, commit 44e1f01). The second stop came in the rules step, so the
rules step was run on its own from the hold step's database with the mended
script, and make then went on with the top's ECO held.

Before and after
----------------

=============================================  ==================  ==================
figure (top unless named)                      rel10               rel11
=============================================  ==================  ==================
insertion delay, clk_core, flat, slow          5.107 ns (FAIL)     4.987 ns
insertion delay, clk_div2 / clk_div4           4.971 / 4.771 ns    4.974 / 4.784 ns
skew within clk_core / clk_div2, flat, slow    0.587 / 0.472 ns    0.481 / 0.532 ns
skew at crossings, flat, slow                  0.541 ns            0.567 ns
flat setup, func, slow                         -0.073 ns (FAIL)    0.000 ns (latch)
flat hold, func / shift, fast                  -0.050 / -0.021 ns  +0.017 / +0.017 ns
view check, largest gain of the views          +0.0878 ns (FAIL)   +0.0048 ns
=============================================  ==================  ==================
