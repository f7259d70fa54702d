Design review
=============

The plan was reviewed twice, each time by readers who had only the requirements
and the plan, and who reported faults with a failing case. The plan of register
map revision 3, a change made in metal on the 1.1 layout, and the plan of
release 2.0, register clock gating with the outline derived again, each had a
review of their own. The table keeps each
case, its severity, what changed, and the test, assertion or run that covers
it. Bench runs are named by their ``+case`` argument (``tb/jyc_tb.sv``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Sliding whole 48-sample reference rows past each block line made the
       last word wait 33 cycles and spread one candidate over four sweeps, far
       beyond the 8 cycles from window read to best vector.
     - serious
     - Candidate-major search with six samples a word, word ``v`` in bank
       ``v mod 4``, and one 24-sample segment per read; eight pipeline stages.
     - RTL assertions on the latency and the one-cycle compare, in every
       bench run; stage count in :doc:`spec` (Search pipeline).
   * - R2
     - On a still colour field a composite SAD prefers (0,-1) or (±2,0), where
       the chroma is in phase, and one Ct formula cannot serve odd ``dx``.
     - serious
     - SAD on the luma estimate; ``m`` rebuilt for each of four phase classes.
     - ``still_bars`` (vectors (0,0), output equal to the model);
       ``motion_edges`` (odd and even ``dx`` and ``dy``).
   * - R3
     - Three samples a line-delay word left no room for tags and marks, so read
       packets in that line were lost and field starts left a line early.
     - serious
     - Two 12-bit records and their marks a word; the centre line is the
       output line.
     - ``registers`` (read responses on Y/C out); marks checked on every
       output record in every run.
   * - R4
     - With 243 active lines the last block row never got its fourth line and
       was never searched.
     - serious
     - The row closes at the field's last active line; the missing lines are
       padded; the row count restarts at every field mark.
     - ``short_fields`` (5 and 7 active lines).
   * - R5
     - A one-cycle event sent to a slower clock on a shared edge was lost, so
       counters read all or nothing.
     - serious
     - Toggles, or levels held a whole slow cycle.
     - ``workload`` (``PERF_BLOCKS`` exact) and ``registers``.
   * - R6
     - A reset of one side alone left the other FIFO pointer in place, so
       every later word went to the wrong stream.
     - serious
     - Both FIFO ends reset when either reset is asserted; owed responses are
       drained before the FIFOs leave reset.
     - ``reset_core``, ``reset_mem``; unit test of ``mem_port``.
   * - R7
     - Separate synchronizers released the three domains on different edges,
       so a field mark reached only part of the logic.
     - serious
     - One synchronizer on ungated clk_core, which also resets the divider.
     - ``reset_core`` (field mark right after the reset).
   * - R8
     - After an even number of settings writes the handshake toggle is back at
       its start, so a one-sided reset left the clk_mem copy stale.
     - serious
     - Every setting is sent again whenever either end leaves reset.
     - ``reset_mem`` (base written twice, address check after the reset);
       unit test of ``settings_xfer``.
   * - R9
     - Gates closed at one core edge and reopened at another slipped a unit's
       view of the divider phase.
     - serious
     - Divided clocks from gates on clk_core driven by a free-running divider;
       enables change only before a shared edge.
     - ``idle_wake`` (wake at each of the four phases).
   * - R10
     - Shifting a 0 through the reset synchronizer reset every clk_core flop
       for a cycle and cleared the chains.
     - serious
     - In shift mode ``rst_n`` bypasses the synchronizer.
     - Scan shift simulation through every chain of both levels, on the
       placed and the routed databases (runs, scan shift simulation).
   * - R11
     - Full-width upright banks need 60 um side channels, so a 52% partition
       would need 490,000 um2 of logic against 375,000.
     - serious
     - Banks turned on their side as two facing pairs of columns, with the
       channels and the strips beside the columns kept free of logic.
     - Stripe routing trial: no global-route overflow, detailed route clean,
       1,368 of 1,368 bank signal pins reached (runs, stripe routing trial).
   * - M1
     - Rating 15 still kept C2d/16.
     - minor
     - Weight 16 at rating 15.
     - Model tests; ``still_bars``.
   * - M2
     - 32 lanes starved under row loading.
     - minor
     - Superseded by R1; 32 lanes take two adjacent candidates a read.
     - :doc:`spec` (Slot frame).
   * - M3
     - "Nearer zero" had no metric.
     - minor
     - Smaller ``|dx| + |dy|``, then scan order.
     - Model tests; ``still_bars``.
   * - M4
     - A throughput figure in output samples could not fail.
     - minor
     - The figure is ``search_msps`` from the performance counters.
     - ``workload``.
   * - M5
     - The band's east end did not fit with the vector store centred.
     - minor
     - Fixed x positions in the band.
     - Top floorplan.
   * - M6
     - Coincident-edge hold cost two delay cells per crossing bit.
     - minor
     - Divided clocks gated from the shared branch; hold cells budgeted in the
       band register stages.
     - Top clock tree and routed ECO: hold passes in both modes at both
       corners at the top and in flat timing (runs, third-round sign-off of
       the top; runs, measurements).
   * - M7
     - References stayed valid across a wake.
     - minor
     - 2-D chroma only for two fields after a wake.
     - ``idle_wake``.
   * - M8
     - A short line could not be marked in a DRAM word.
     - minor
     - Count field in the spare bits.
     - Unit test of ``stream_in``; every run.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A still block whose hue reverses between frames matches at (0,0) with
       rating 15, so the colour vanishes into luma. The rating sees only luma.
     - serious
     - The blend uses the temporal chroma only where it lies within
       ``CHROMA_LIMIT`` of the 2-D chroma, and takes the 2-D chroma elsewhere.
     - ``hue_reversal``; model tests; stripe unit test of the blend.
   * - S2
     - A reset of clk_mem alone cleared the owed count while the controller
       still held six responses, which later landed on new reads.
     - serious
     - The owed count survives ``rst_mem_n`` and the owed responses are taken
       and discarded before any new request.
     - ``reset_mem``; unit test of ``mem_port``.
   * - S3
     - Padding by the nearest line or sample carried the wrong subcarrier
       phase, so edge blocks lost their colour.
     - serious
     - Padding by the nearest line of the same parity and the nearest column
       of the same index modulo 4.
     - ``motion_edges``; model tests.
   * - S4
     - A vector with a 0-degree phase offset turns fine luma at the subcarrier
       frequency into false colour at full weight.
     - serious
     - Weight 0 for class 0, and at most ``QUAD_CAP`` for classes 1 and 3.
     - ``motion_edges``; model tests; stripe unit test of the blend.
   * - S5
     - The clock latency budget of 4.5 ns left no time for the Y/C outputs if
       the demodulator's clock has no matching latency.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes require the neighbours' port registers to be
       clocked at that arrival. The latency budget is 2.5 ns to the stripe pins
       and 1.3 ns inside.
     - Sign-off ``clocks`` and port budgets (not run yet).
   * - S6
     - A core reset during a stalled read either broke valid/ready or let an
       uncounted read land in the new FIFO.
     - serious
     - A presented request stays until taken and counts as owed; the FIFOs stay
       in reset until it is taken and its response drained.
     - ``reset_core``; unit test of ``mem_port``.

Verification cases
------------------

These cases came from bench runs after the two reviews, where the
specification had left a behaviour open. The failing case is the one that the
bench ran on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Three or more short active lines in a row (700 to 767 active records).
       The output path counted an active line as sent only at its 768th active
       record, so the scheduler's count of sent lines fell one behind for each
       short line. The next block row waited too long for its reference fills,
       was searched after its output had begun, and came out with an older
       row's vectors, in that field and through the previous vectors in the
       next one, with no flag set.
     - serious
     - A short line counts as sent at the first record after its active run
       (``stream_out``). The interface gives the rule for active lines of other
       lengths: a short line reads 0 past its end, and the position restarts
       at every line start.
     - ``odd_lines`` (fails on the old RTL with 22 errors, from block row 2 of
       field 2); unit test of ``stream_out``; model tests.
   * - V2
     - A long active line (800 active records). The window keeps the first 768
       active records, and the output path sends the 32 after them to stripe 0
       as positions 0 to 31 of the same line, so their Y/C split follows block
       0's vector.
     - minor
     - None. The interface leaves the split of those records open and gives
       Y = clamp(s - C, 0, 1023) for them.
     - ``odd_lines`` (fields 0 and 2, checked as Y + C = s with tag and marks).
   * - V3
     - No bench run noticed a port that comes up one clk_mem edge sooner or
       later after a port reset, a core synchronizer one stage short, or one
       more clk_mem cycle before the first request, since the interface gave
       no first edge for most ports after a reset.
     - minor
     - None in the RTL. The interface gives, for each reset alone and for
       both, the first edge on which each port takes a transfer and the edge of
       the first request after a restart.
     - ``reset_core`` (field marks on edges 2 and 3), ``reset_mem`` (port reset
       probes), and the memory model's checks of ``mem_rsp_ready`` and of the
       first request in every run.

Revision 3
----------

Revision 3 adds ``FLAGS.REF_LOST`` and raises the version in ``CAPABILITY`` to
3, on spare cells of the finished 1.1 top (:doc:`spec`, Revision 3). Its plan
was reviewed by working cases through it. Bench runs here are those of the
patched copy (``build/rev3/tb/jyc_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The scan shift check reads the chain summary that the scan stitch
       wrote at placement, which the changed top does not have, and the chain
       that gains the two flops is two cycles longer than that summary says.
     - serious
     - The change traces the chains on its own result and writes its own
       summary beside its database (``flow/scan_chains.py``), and the scan
       shift simulation runs on it (``make scan-sim-rev3``).
     - Scan shift simulation of every chain of the revision 3 top in the
       release run (``runs/release.rst``, rel8).
   * - E2
     - Leaves are clustered by eight, so two new flops on the ``flags`` leaf,
       or one ``buf_8`` for each, or a leaf that already has seven loads, put
       nine loads on a net against the fanout limit of 8. The reset and scan
       enable nets are the same.
     - serious
     - Both flops hang on one ``clk_div4`` leaf of the register file that had
       six loads, and their reset and scan enable on nets with room for two
       more. The layout patch names each net with its load counts before and
       after.
     - ``electrical`` of ``signoff/jyc_top_rev3.toml``; load counts in
       ``runs/rev3_layout.rst``.
   * - E3
     - The first sign-off run of a new configuration fails ``record``, since
       ``runs/signoff.csv`` has no row for it.
     - minor
     - A recorded run (``--record``) before the run that counts, with its row
       committed.
     - The recorded run in ``runs/rev3_layout.rst``, then ``record`` in the
       release run.
   * - E4
     - A port that is late after ``rst_n`` restarts the block before any field
       has a reference, so ``REF_LOST`` could be expected to set there and does
       not.
     - minor
     - None in the RTL. The interface says that a late port sets nothing.
     - ``power_up_port_last`` (``FLAGS`` reads with bit 5 clear).

Release 2.0
-----------

Release 2.0 clocks each register group only in the cycles in which it loads,
through fine gates below the units' root gates, and derives the outline again
from the gated netlist (:doc:`spec`, Register clock gating). Its plan was
reviewed by working cases through the 1.2 RTL, constraints, scripts and
records. No fault was found in ordinary operation.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - A fine gate takes the place of a tree level below a root gate, but the
       root gate's own enable still launches from registers at the mean
       arrival. Any depth that the fine gates add below the root comes off
       that enable's slack, which was +0.215 ns for ``clk_div2_en`` into the
       stripe's ``u_cg_div2`` in 1.2.
     - serious
     - The depth below each root gate is kept about as in 1.2. Should a root
       gate's enable lose its slack, its launch registers are clocked from the
       root's early branch, and the specification says so.
     - The gating slack of every root gate at the slow corner in sign-off's
       ``slack`` group, beside 1.2's figure.
   * - W2
     - The first draft gated the top's port registers and the clk_mem domain
       too. Balanced to the clk_core target, they would have arrived about
       2.5 ns late, against the port budgets and the memory port's timing.
     - serious
     - Port registers (``cin_``, ``yc_``, ``mem_``, the stripe's own and the
       band stages that face them), the clk_mem domain, the synchronizers and
       the crossing list are never gated finely.
     - The clock report within clk_mem (``make clock-report``) and sign-off's
       port-register balance (``clocks``).
   * - W3
     - The tree stage, the scan stitcher and the floorplan check took every
       ``sg13g2_slgcp_1`` as a clock root. Fine gates would have become roots,
       with a lockup latch at every change between them and a tree balanced
       to nothing.
     - serious
     - Fine gates are named ``u_fg_*`` and the scripts trace a register's
       root through them to the unit's root gate.
     - The clock report (skew within each clock and at crossing flops) and
       the chain summary's lockup-latch count against 1.2's.
   * - W4
     - The first power goals counted on the memories, which already take an
       enable only in cycles whose access is used, so no gating of registers
       could reach them.
     - serious
     - The goals count the standard cells alone (stripe 34.0 mW, block
       160.0 mW), set from a table measured before the RTL changed.
     - The measured table of register groups (``runs/gating_groups.rst``) and
       the ``power_mw`` goals of both configurations.
   * - W5
     - The mutant check draws from the RTL's text, so gating changes the draw,
       while the bench is locked and the stripe's 26 of 30 sits on the bar.
     - serious
     - The mutant check runs at both levels on the gated RTL before any
       layout. A survivor gets a better test in a unit bench or an own check.
     - The mutant runs of both levels on the gated RTL (``runs/mutants.rst``).
   * - W6
     - Fine gates and root gates are the same cell. Which of them take
       ``scan_en`` and which ``test_mode`` was not written down.
     - minor
     - The specification names both: fine gates ``scan_en``, root gates
       ``test_mode``.
     - Scan shift simulation of every chain, which fails if a gate stays shut
       in shift.
   * - W7
     - A fine gate named like a root gate would be found by the constraints'
       search for ``u_cg_*`` gates and get a generated clock.
     - minor
     - Fine gates are named ``u_fg_*``, and the constraints stop if they find
       a root gate count other than the one expected.
     - Sign-off's ``sdc`` and ``constrained`` groups.
   * - W8
     - 176 of the current-block registers load on every search read, so a
       gate on the whole block would save little.
     - minor
     - Those registers form a group of their own, gated by the search's
       activity.
     - The measured table and the power report by group.
   * - W9
     - The stripe's thinnest hold launches from ``pending_data[3]``, which
       will be gated, so the gate's earlier clock pin moves that hold.
     - minor
     - Closure budgets the hold of paths launched from gated registers.
     - Sign-off hold at the fast corner in both modes.

On release 2.0's build rel9b (``runs/release.rst``) the covers read as follows.
W1: ``u_cg_div2`` +0.483 ns at the slow corner (+0.215 in 1.2), ``u_cg_core``
+0.703 ns, and every root gate of the top at least +0.453 ns. W2: the clock
report passes within clk_mem (-0.356 ns) and sign-off's port skew is 0.398 ns
at the top and 0.378 ns in the stripe, within 0.5 ns. W3: skew 0.472 ns within
clk_div2 and 0.460 ns at crossing flops at the top, and 1 lockup latch in the
stripe and 15 at the top, as in 1.2. W4: the measured table came first, and
sign-off reads 18.27 mW against 34.0 for the stripe and 97.07 mW against 160.0
for the block. W5: the gated RTL's draws read 90% and 75% in the stripe and 90%
and 80% at the top (``runs/mutants.rst``). W6: the scan shift of every chain
passes at both levels. W7: ``sdc`` and ``constrained`` pass at both levels.
W8: the power report by group is in ``runs/power.rst``. W9: sign-off hold is
+0.038 ns in the stripe and +0.047 ns at the top, at the fast corner.
