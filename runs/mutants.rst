Mutants at the top level
========================

``signoff run signoff/jyc_top.toml --only mutants,coverage`` draws 30 mutants
over all modules and 20 more in control logic, and runs the bench cases on each
(nine in the first round, twelve from the fifth).

First run
---------

The first run, with the bench cases as first written, caught 24 of 30 (bar 26)
and 13 of 20 control mutants (bar 14)::

    FAIL  mutants      0 of 2 items passed, 1206 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

Better tests
------------

Each survivor was traced to the behaviour it changes at the ports, and four got
a test that catches them:

========  =====================================================  ==============================================
mutant    what it breaks                                         new test
========  =====================================================  ==============================================
18        the gates reopen during idle                           ``idle_wake``: a stray record and a clk_mem
                                                                 reset inside the last idle period, then a
                                                                 FLAGS read after the wake
100       block 11's previous vector written for every block     ``registers``: block 11 of stripe 2 stands still
                                                                 while the rest pans, DIST_SHIFT 0
101       the comb's tail jobs for a shorter next line           ``short_fields``: lines from 1,022 records down
                                                                 to 784
110       a stale phase class and rating in the fetch            ``motion_edges``: records 8 to 11 cycles apart,
                                                                 so block lines reach every fetch-slot phase
========  =====================================================  ==============================================

The second run caught 25 of 30 and 16 of 20::

    FAIL  mutants      1 of 2 items passed
            fail all: 83 % (at least 85), 25 of 30 caught

Survivors that no port shows
----------------------------

The remaining survivors were compared cycle by cycle with the mutant off and on,
with a scratch bench that logs every output record and every memory request.
Each gave the same outputs on every case tried, for these reasons:

* 3 and 102 (``done_sent`` in ``stream_out``): a repeated field-done event
  carries the same field number to a scheduler that already holds it, and the
  first field start clears the flag before anything reads it.
* 27 (read enable of the line delay held during writes): only the read data
  after a write cycle changes, and that data is never captured.
* 31 (position not cleared at a line start): every legal active line has exactly
  768 active records, so the position wraps to 0 by itself.
* 14 (``need`` inverted in ``settings_xfer``): the settings resend comes about
  10 clk_mem cycles later, while no read is issued for a field mark and a line
  after any restart.
* 25 (one flop of the port's both-up synchronizer): the port comes up one
  clk_mem cycle earlier, when nothing waits.
* 106 (``read_ok_after`` stuck at 0): reads cannot be issued back to back; only
  the request timing changes, and the interface asks for no throughput beyond
  the block's own 0.1 word a cycle.
* 95 (stripe 2 starts a block off a frame boundary): results are unchanged, and
  ``PERF_BUSY`` counts stripe 0 only.
* 111 (owed release counter wraps): needs more than 1,023 owed releases.

The ``all`` bar stays missed by one mutant and is listed in ``signoff/pending``.
Coverage passes in both runs.

Third round
-----------

The run at the start of this round drew the same mutants as the second, under new
numbers where the RTL text moved: the ``settings_xfer`` mutant is now 15, the
``read_ok_after`` mutant left the draw with the rewrite of ``mem_port``, 102 was
proved equivalent, and 103 and 112 came in among the control survivors::

    PASS  coverage     3 of 3 items passed, 129 s
    OPEN  mutants      1 of 2 items passed, 1770 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The control item passed with 16 of 20 caught (80 %, bar 70 %, 3 others proved
equivalent).

Each survivor was traced again through its logic, and 15 and 112 also with a copy
of the RTL that carries the mutant by hand and a scratch bench that logs the
internal signals they touch. None of them
gives a difference that the specification defines at the ports, so none got a
test that catches it. One new check came out of the work, for a promise of
interface.rst that the bench did not hold.

MEM_OUTSTANDING over time
~~~~~~~~~~~~~~~~~~~~~~~~~

The memory model used to hold the block to the largest ``MEM_OUTSTANDING`` that
any packet of the case writes. The bench now follows the register through the
case, with the packet rules of interface.rst, and holds every read to the value in
effect when the read was presented:

* A higher value applies at once, a lower one from 64 clk_mem cycles after its
  second data word. That is 20 for the settings handshake and the rest for a read
  that the port took from its FIFO under the old value and still holds.
* A core reset returns it to 8, as the register does.
* After a port reset the reset value 8 is allowed until the restart's field mark,
  since the clk_mem copy starts from it and is sent again at the restart.

``reset_mem`` writes 7 before its port reset, which now falls two records later
(field 1, line 13, record 402), and ``idle_wake`` writes 7 before the port reset
inside its last idle period. Both runs pass on the design. A hand-made fault in
which the clk_mem side never asks for the settings again after a port reset
(``need`` inverted toward the register side only) leaves the copy at 8 after the
restart, and the new check fails on it, where the previous bench passed::

    ERROR at 1258176.190 ns, clk_mem cycle 167355: 8 reads owed, the limit is 7

The fault shows only when the register side's request toggle is low as the port
goes down. That holds for one port-reset record in three, 402 among them, and
not for the old 400.

Survivors
~~~~~~~~~

=========  ======================================================================
mutant     why no port shows it
=========  ======================================================================
3          A field-done event repeated at the next field's first record carries
           the field number that the scheduler already holds.
15         ``need`` feeds its own hold path, so inverting it makes it toggle every
           clk_mem cycle. The register side then sends the settings again and
           again. The copy still follows each register write 53 to 83 ns after
           the write lands (at most 13 clk_mem cycles after the data word is
           accepted) and came back 14 clk_mem cycles after the port reset of
           ``reset_mem``, inside the 20 cycles that interface.rst allows. The
           check above passes on it.
25         The port comes up one clk_mem cycle earlier after a reset, while
           nothing waits for it.
27         Only the line delay's read data after a write cycle changes, and the
           next read replaces it before any capture.
31         Every legal active line has exactly 768 active records, so the
           position wraps to 0 by itself.
95         Stripe 2 packs its blocks without waiting for a frame boundary. Its
           results are unchanged, ``STATUS`` shows the four stripes' busy ORed,
           and ``PERF_BUSY`` counts stripe 0. A check of the block timing on the
           stripe's own ports would need the bench to reach inside ``jyc_top``,
           which the bench rules exclude.
103        Equivalent: a line-start record with no word valid needs element 0
           and no word, which only a restart leaves, and a restart also closes
           the line.
111        Needs 1,024 releases owed, over 8,000 core cycles of late output. The
           design without the mutant loses releases past 1,023 as well.
112        ``wr_data`` reloads while a line's last word waits for room in the
           request FIFO. No write waited in any case, nor with ``MEM_OUTSTANDING``
           of 1 or 2 under normal memory or 3 to 6 under the slow memory for part
           of a line, because reads enter the FIFO only while it has two free
           entries. With 1 under the slow memory writes do wait, but the design
           itself then stops on ``mem_sched``'s "write word lost" assertion, so
           that cannot be a bench case.
=========  ======================================================================

The run after the change drew the same mutants and gave the same verdicts, with
control again at 16 of 20::

    PASS  coverage     3 of 3 items passed, 122 s
    OPEN  mutants      1 of 2 items passed, 1722 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

The ``all`` bar stays one mutant short, and no survivor of this draw can be
caught with input that the specification allows. The nine runs took 91 s in the
bench check (102 s of CPU before the change and 101 s after, on one machine), so
the bench time did not grow.

Fourth round
------------

``signoff run signoff/jyc_top.toml --only mutants --out build/mut1 -j 3`` on the
unchanged bench drew the same mutants under the same numbers as the third round
and gave the same verdicts::

    OPEN  mutants      1 of 2 items passed, 1344 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
            note: survivor 3 (all): rtl/stream_out.sv:338: u_stream_out.done_sent stuck at 0
            note: survivor 15 (all): rtl/settings_xfer.sv:70: u_regfile.u_settings_xfer.need inverted
            note: survivor 25 (all): rtl/reset_sync.sv:12: u_mem_port.u_both_up.meta stuck at 1
            note: survivor 27 (all): rtl/sram_1024x32.sv:11: '!write' stuck at 1 at pin A_REN of u_comb2d.u_line_delay.u_macro
            note: survivor 31 (all): rtl/stream_out.sv:145: u_stream_out.record_line_start stuck at 0 as the condition of 'if (record_line_start) begin', in the logic of u_stream_out.position_now

The control item passed again with 16 of 20 caught (80 %, bar 70 %).

The round looked for a test that catches one more of the five survivors of the
``all`` item. Mutants 3 and 25 were applied by hand to scratch copies of the RTL
and run on scratch cases, with a scratch bench that logs the ports and the
signals that the mutants touch. No survivor gave a difference that the
specification defines at the ports, so no test was added. The bench and its run
time are unchanged, and the ``all`` bar stays one mutant short.

Mutant 3
~~~~~~~~

A repeated field-done event could only matter if it followed the first one
within one clk_div2 cycle, where the two toggles would cancel. A scratch case
made the two events come one core cycle apart. Its fields end with an active
line that is also the last stream line, ends at its 768th active sample and is
100 records longer than the line above. The output then ran 478 core cycles late
with 40 releases owed, and each field's last active record and the next field
mark left in consecutive core cycles. The scheduler still took the first event
in every field, and the repeat carried the field number it already held.

This holds for any input. Two records leave back to back only while releases are
owed, and then the last active record leaves on the core edge that follows the
clk_div2 edge of its stripe result. The next core edge is a clk_div2 edge, and
the scheduler samples the first toggle there, before the second one takes
effect. Such a case would also need the bench's fixed-lag check to accept the
lateness that the interface allows after a much longer line, so it was not
kept.

Mutant 25
~~~~~~~~~

With the mutant the port comes up on the fifth clk_mem edge after ``rst_mem_n``
rises instead of the sixth. In ``reset_mem`` and ``idle_wake`` the first request
after each port reset came on the same edge with and without it, because the
block asks for nothing before the restart's field mark and the first five
records of the field.

A scratch memory model held ``rst_mem_n`` low for longer at power-up, so that
the core leaves reset first, which the integration notes allow. With the port
released 115 to 135 clk_mem cycles into ``still_bars`` the first request came
on the same edge with and without the mutant at every release but one. At 127
cycles the design drops the field's first word (see below) and the mutant keeps
it, because its port is up one cycle sooner. The mutant is never worse than the
design, so a check that fails on it would need an earliest time for the port to
come up. The interface gives none, and a memory controller needs none, since
owed responses are still taken before any new request. None was added.

Other survivors
~~~~~~~~~~~~~~~

=========  ======================================================================
mutant     why no port shows it
=========  ======================================================================
15         The scheduler holds reads to the register's own ``MEM_OUTSTANDING``,
           so the clk_mem copy binds only while it is below the register, after
           a raise or a port reset. A late copy can then only hold reads back,
           and the interface sets an upper bound on reads owed but no least read
           rate.
27         The comb uses the line delay's read data only from reads that the same
           job enables in phases 0 and 1 of its memory frame, so the data that a
           write leaves on the pins is replaced before any use.
31         It needs an active line with other than 768 active records, which the
           specification's terms rule out.
=========  ======================================================================

Power-up with the port last
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scratch memory model also showed a case that no bench run covers. In
``still_bars`` the core leaves reset after about 62 clk_mem cycles and takes the
first field mark 8 core cycles later. If ``rst_mem_n`` rises 127 clk_mem cycles
or more into the run, the field's first written word is dropped while the FIFOs
are still in reset, and the field comes out without its field mark. Every
release tried up to 126 cycles passes. The integration notes allow the resets to
be released in any order, and the interface says only that this order leaves
``FLAGS.PORT_DOWN`` clear. Either the block should restart at the first field
mark after its port first comes up, or the interface should state that the field
in flight is lost.

The block now restarts. ``activity_mon`` treats a port that is not up 16 core
cycles after ``rst_n`` rises as down: the field that started meanwhile is
abandoned, the block restarts at the first field mark after the port is up, and
``FLAGS.PORT_DOWN`` stays clear (interface, Resets and errors; the figure of 16
is derived in the specification). The unit bench of ``activity_mon`` checks the
restart and failed on the old RTL (``restart once the port is late is 0, want
1``). The bench case ``power_up_port_last``, written from the specification,
releases ``rst_mem_n`` 224 clk_mem cycles after the first field mark. On the
old RTL it failed with::

    ERROR at 373075.416 ns, clk_core cycle 51303: record y 0x274 c 0x000 tag 0x4 came out without a field start before it
    ...
    BENCH FAIL: 24 errors

and with the change all 14 bench items pass (``signoff run signoff/jyc_top.toml
--only design,bench``). The new counter adds mutant sites that only this case
reaches. Mutants have not been run again since.

First edge after a port reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface now states that the port takes responses from the fourth clk_mem
edge after ``rst_mem_n`` rises, and the memory model checks both port outputs
low on edges 1 to 3 and ``mem_rsp_ready`` high on edge 4. A ``u_mem_reset`` with
one stage less fails it (``mem_req_valid 0 mem_rsp_ready 1 on clk_mem edge 3
after rst_mem_n rose, still in reset``), but mutant 25 passes, since ``u_both_up``
delays only ``port_up``. The run after the change again caught 25 of 30.

With the chroma limit
~~~~~~~~~~~~~~~~~~~~~

The new register and blend rule (runs/chroma_limit.rst) moved the RTL text, but
the top drew the same 30 mutants and again caught 25, with survivors 3, 16
(the ``settings_xfer`` mutant, 15 before), 25, 27 and 31. Survivors 25 and 31
were checked once more against the interface as it now stands: every legal
active line still has exactly 768 active records, and a port that comes up one
clk_mem cycle earlier still falls inside the asynchronous margin of the 16-cycle
port-late rule and the field-mark margin around the port coming up. The other
three touch no logic that the change moved, and their reasons in the table above
stand, so none got a new test. The ``all`` bar stays missed by one mutant
after four rounds of better tests, and the item stays in ``signoff/pending``.
The stripe's draw changed and passed at 26 of 30 (86.7%).

Fifth round
-----------

This round started from two behaviours that the specification had left open,
instead of from the survivors. Each got a rule in the interface, the model and
the bench hold it, and the first one needed an RTL change. All runs below are
on build ``mut``, with the bench run by ``signoff`` into its own ``--out``
folder (``sig_bench``, ``sig_stripe_bench``, ``sig_mut``).

Active lines of other lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allowed only active lines of exactly 768 active records. We
ran the design on lines of 700 and 800 in mid-field, with the model changed so
that a short line reads 0 past its end and a long line keeps its first 768
active records. The fill packer already does both: it completes a short line
with zeros and stops taking words after 768 samples, dropping the rest of the
line's read data by its read sequence bit. One short line and one long line in
mid-field came out exactly as the model said, in the field itself, in the
field that took its vectors as previous ones, and in the field that searched
against it. The 32 records after the 768th of a long line go to stripe 0 as
positions 0 to 31 of the same line. Their Y/C split therefore follows block 0's
vector, and the interface now leaves it open, with Y = clamp(s - C, 0, 1023).
Nothing hung and no line was lost.

Runs of short lines broke the design. The output path marked the end of an
active line only at its 768th active record, so each short line left the
scheduler's count of sent lines one behind for the rest of the field. The
reference fills of the next rows and the start of their searches wait on that
count. With two short lines in a row the margin still held, with three the next
block row was searched after its output had begun and came out with an older
row's vectors. Nothing flagged it, and the next field's same row was wrong too,
through its previous vectors. These runs used a scratch variant of the case
below, with 840-record lines and a field 3 of 12 lines:

================================  ========================================
short lines in field 2            bench errors (no error limit)
================================  ========================================
2 (lines 2 and 3)                 0
3                                 45
4                                 279
6                                 876
8                                 922, in block row 2 of fields 2 and 3
all 12 (760 records each)         970
================================  ========================================

``stream_out`` now marks the end of a short line on the first record after its
active run, or on the next line start, and counts each line once. Lines of 768
records are marked as before, so no legal input sees a change. The new case
``odd_lines`` has a short and a long line in mid-field of field 0 (2-D comb
alone), a run of four short lines (700, 767, 740 and 712 records), a long line
and a short last line in field 2 (searched against field 0), and field 3 with
field 2's vectors as previous ones. Every stream line is 816 records long, which
the long line fills to its end, so the bench's fixed-lag check holds
throughout. On the old RTL it fails::

    ERROR at 2564972.568 ns, clk_core cycle 352719: field 2 record 37552: y 0x1d0 c 0x3d7 tag 0x2, expected y 0x1cf c 0x3d8 tag 0x2
    ...
    BENCH FAIL: 22 errors

and on the new one it passes. Survivor 31 applied by hand (the position not
cleared at a line start) passes every other case and fails ``odd_lines``, since
the line after a short or long one then starts part-way through a stripe::

    ERROR at 2185199.640 ns, clk_core cycle 300495: field 2 record 31024: y 0x1b2 c 0x3cf tag 0x2, expected y 0x1af c 0x3d2 tag 0x2

The new unit bench of ``stream_out`` sends lines of 768, 700, 800, 767 and 768
active records. It fails on the old RTL (``3 active lines counted as sent,
expected 5``, and the field done only at the next field mark) and with survivor
31 by hand (``line 2 record 0 went to position 700``).

First transfers after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gave the first edge after a reset only for records after
``rst_n`` and for the memory port's outputs after ``rst_mem_n``. It now gives,
for each reset alone and for both, the edge on which each port takes its first
transfer, derived from the synchronizers: records from clk_core edge 3 after
``rst_n``, responses from clk_mem edge 4 after ``rst_mem_n`` (and on every edge
across ``rst_n`` alone), the restart mark after a port reset from four edges
before the first clk_core edge numbered 1 modulo 4 that is at least five edges
after the port comes up, and the first request after any restart on the fourth
clk_mem edge after its word enters the request FIFO. The bench holds each of
them exactly:

* ``reset_core`` presents a field mark on the second edge after ``rst_n`` rises
  (dropped) and on the third (taken), and then on the third edge after both
  resets (taken).
* The memory model requires ``mem_rsp_ready`` high on every clk_mem edge from
  the fourth after ``rst_mem_n`` rises, owed responses or not.
* After every restart the tb finds the record that closes the field's first
  word and the core edge on which that word enters the request FIFO, and the
  memory model requires no request before the fourth clk_mem edge after it and
  one on that edge. Across the twelve runs that is 20 first requests.
* ``reset_mem`` has two port reset probes. The memory model stops taking
  requests until nothing is owed, resets the port, and releases it so that the
  first core edge after the port comes up lands where a port one clk_mem edge
  sooner (for the early probe) or later (for the first-edge probe) changes the
  outcome. The tb then presents the next field mark one edge before the first
  edge that takes it, or on that edge. The early mark's field is one blank
  line, and the next field reads ``PERF_FIELDS``, which counts it only if its
  mark was taken.

Each new check was run against a hand-made fault in a scratch copy of the RTL
outside the repository. The design passes all twelve runs, and every fault
fails at least one:

========================================  ==================  ==============================================
fault                                     runs that fail      first message
========================================  ==================  ==============================================
``u_both_up.meta`` stuck at 1             ``reset_mem`` (1)   field 4 record 27332: y 0x002 c 0x000 tag 0x3,
(survivor 25 by hand)                                         expected y 0x001 c 0x000 tag 0x3 (the
                                                              ``PERF_FIELDS`` read)
both-up synchronizer of three stages      ``reset_mem`` (2)   no request on the clk_mem edge at 2376670.399
                                                              ns, the fourth after the first word of a
                                                              restart field
core reset synchronizer of three stages   all 12              request to 0x000000 before the first word of a
                                                              restart field can reach the port
port registers of ``stream_in`` with no   ``reset_core``      output record 0 of the segment left before the
reset (a mark on edge 2 is taken)         (10)                input record 36800 that releases it
``mem_rsp_ready`` high only while reads   all 12              mem_rsp_ready low on clk_mem edge 4 after
are owed                                                      rst_mem_n rose, with 0 reads owed
a request held one more clk_mem cycle     all 12              no request on the clk_mem edge at 1057.579 ns,
before it is presented                                        the fourth after the first word of a restart
                                                              field
========================================  ==================  ==============================================

Survivor 25 was out of reach before because a port reset always ended with
responses owed, and then the owed count, not the synchronizer, decides when the
port comes up. The probes drain the reads first, which a memory controller may
do, and only then does a port one edge early show at the ports.

Bench time
~~~~~~~~~~

The twelve runs took 37.9 s together (``rtl_simulation_s`` of
``signoff --only bench``, with the machine's load average at 8) and 43.0 s in
the last such run into ``sig_bench``, with the load average at 11. Our own
timing of the eleven runs before this round gave about 32.5 s. ``odd_lines``
takes 3.7 s, and the extra fields of ``reset_core`` and ``reset_mem`` about
1.5 s. The stripe's eleven runs took 36.7 s and 42.2 s under the same two loads
(``sig_stripe_bench``).

Mutants after the change
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/jyc_top.toml --only mutants,coverage -j 4 --out sig_mut``
drew the same mutants under the same numbers as the fourth round. Survivors 25
and 31 are now caught, by ``reset_mem`` and ``odd_lines``. The run was made once
on the first version of the two cases and again on the shorter ones recorded
here, with the same verdicts::

    PASS  coverage     3 of 3 items passed, 42 s
    FAIL  mutants      2 of 3 items passed, 819 s
            fail pending/all: nothing fails under the pending row jyc_top:mutants:all: remove the row
            note: survivor 3 (all): rtl/stream_out.sv:353: u_stream_out.done_sent stuck at 0
            note: survivor 16 (all): rtl/settings_xfer.sv:70: u_regfile.u_settings_xfer.need inverted
            note: survivor 27 (all): rtl/sram_1024x32.sv:11: '!write' stuck at 1 at pin A_REN of u_comb2d.u_line_delay.u_macro

The ``all`` item passes with 27 of 30 caught (90%, bar 85%, 2 others proved
equivalent, 1 set aside), and ``control`` with 16 of 20 (80%, bar 70%, 3 others
proved equivalent). The only failing item is the open entry for ``all``, which
no longer has a failing item under it. Coverage passes with 98.7% of lines
(2,254 of 2,284) and 96.9% of branches (889 of 917).

=========  ================  ================
draw       fourth round      this round
=========  ================  ================
all        25 of 30 (83%)    27 of 30 (90%)
control    16 of 20 (80%)    16 of 20 (80%)
=========  ================  ================

Survivors 3, 16 and 27 keep the reasons given in the tables above: a repeated
field-done event carries a field number that the scheduler already holds, the
clk_mem copy of the settings can only lag behind the register, and the line
delay's read data after a write is never captured. The control survivors 95,
103, 111 and 112 are the same as before. No mutant of either draw falls in the
new ``stream_out`` logic.

Not checked
~~~~~~~~~~~

The port-late rule after ``rst_n`` (the port in time if ``K`` <= 15) is stated
but held only with a wide margin (``power_up_port_last`` releases the port 224
clk_mem cycles after the first field mark, and after ``reset_core``'s both
resets ``K`` is 9). Lines longer than 960 active records, where
the extra records would reach stripe 1, were not run.

Release 2.0, gated RTL
----------------------

Release 2.0 clocks most register groups of the stripe units through fine gates
(specification, "Register clock gating"), which moved most of the RTL text, so
``signoff run signoff/jyc_top.toml --only mutants`` drew a new set of mutants.
Both items pass:

=========  ================  =====  ====  =================  ==========
draw       caught            share  bar   proved equivalent  set aside
=========  ================  =====  ====  =================  ==========
all        27 of 30          90%    85%   0                  1
control    15 of 20          75%    70%   3                  0
=========  ================  =====  ====  =================  ==========

The run took 1,594 s on 8 cores, with the machine shared.

Each of the eight survivors was applied by hand to a scratch copy of the RTL
outside the repository, to the instance that the mutant names only (stripe 2,
or entry 7 of row buffer 0), and run on the unit bench of its unit. Three were
already caught by the unit benches as they stood, two now are by new checks,
and three cannot be caught by a unit bench:

========  ========================================  =============================================
mutant    what it changes                           unit-bench test that catches it
========  ========================================  =============================================
94        Stripe 2's search issues the first read   ``search_engine_tb`` (block took 990 cycles,
          of a block in the next search slot        expected 992) and ``jyc_stripe_tb`` (block
          instead of on a frame boundary, so its    results 495 clk_div2 cycles apart, expected
          blocks end 989 or 990 cycles apart        496), as they stood
          instead of 992. ``jyc_stripe_tb`` finds
          the same vectors, only their timing
          differs.
98        An overrun of row buffer 1 clears block   ``block_rater_tb`` (vector 0/7 is 0,0 rating
          7 of buffer 0, and an overrun of buffer   0, expected 15,-1 rating 11), as it stood.
          0 leaves that entry.                      The bench looks up all 24 entries every cycle
                                                    through 39 random row clears.
106       Stripe 2's fetch reads in every fetch     ``mc_fetch_tb`` (fetch read without a block
          slot, repeating the last block line's     line, from the first fetch slot), as it stood
          address, and the staging register takes
          each repeat.
102       Nothing. ``line_end`` would differ only   none, equivalent
          on a line-start record with no word
          valid and the line open. The word is
          left invalid at element 0 only by a
          restart, which also closes the line,
          and a line opens only on a valid record.
          A scratch monitor in ``comb2d_tb`` saw
          no such cycle.
110       The owed release count wraps to 0 past    ``stream_out_tb``, new: 1,025 releases with
          1,023 instead of holding at 1,023.        nothing to send, then 1,063 records, of which
                                                    exactly 1,023 must leave before the next
                                                    release. With the mutant 1 leaves.
15        ``need`` toggles on every clk_mem cycle,  ``settings_xfer_tb``, new: each paced write
          so the register side sends the settings   that changes the settings makes exactly one
          again and again. The copy stays right,    transfer, and none comes in 400 clk_mem
          only later after a write that meets a     cycles without a write. With the mutant a
          resend in flight.                         paced write makes 2 or 3 transfers and the
                                                    idle time 14.
27        The root gate of ``comb2d`` passes the    none. The gate is an instance of
          three core edges of four that it should   ``jyc_top``, which has no unit bench, and the
          block, and stays open in idle. The        unit's own RTL is unchanged.
          block runs and acknowledges words
          sooner and burns power in idle.
28        The line delay is read through during     none, equivalent at the ports and registers
          its writes, so its read data after a      of ``comb2d``. ``comb2d_tb`` passes with it.
          write cycle is the data written. The
          captures at the ends of phases 1 and 2
          take the reads of phases 0 and 1, which
          happen whenever the job has a middle
          record, and a job without one leaves
          nothing in the output queue.
========  ========================================  =============================================

Both new checks pass on the design, and the whole unit suite passes with them
(``UNIT_JOBS=2 tests/unit/run.sh``, 16 of 16).

The signed-off bench (``tb/`` and ``tests/cases/``) is locked, and the mutant
check runs only its cases, so all eight mutants still survive the sign-off draw.
The unit-bench tests above do not change the figures in the table.

Stripe level
~~~~~~~~~~~~

``signoff run signoff/jyc_stripe.toml --only mutants`` draws its mutants in the
stripe's modules. A mutant changes every instance of its module, so all four
stripes carry it while the bench drives them through the top. On the RTL of
commit bccce3c both items pass:

=========  ================  =====  ====  =================  ==========
draw       caught            share  bar   proved equivalent  set aside
=========  ================  =====  ====  =================  ==========
all        27 of 30          90%    85%   3                  0
control    16 of 20          80%    70%   1                  0
=========  ================  =====  ====  =================  ==========

The run took 1,899 s on 4 cores, with the machine shared. The RTL has not
changed since.

We applied each of the seven survivors by hand to a scratch copy of the RTL
outside the repository, the way Yosys would build it (a lost reset becomes a
plain flop that loads on every edge of its clock), and ran the unit bench of its
unit. The mutant at line 303 of ``block_rater.sv`` can be read two ways, as the
whole ``step == 3'd3`` branch inverted or only its no-penalty arm, and both
were run. Four were already caught by the unit benches as they stood, and three
now are by new checks:

========  ========================================  =============================================
mutant    what it changes                           unit-bench test that catches it
========  ========================================  =============================================
19        The left-edge block line no longer        ``mc_fetch_tb`` (pick left 834, expected
          takes window position -1 from             630), as it stood
          ``segment[4]``, so records at the left
          edge get the wrong left sample.
91        The penalty is loaded in the steps        ``block_rater_tb`` (rating 12, expected 0,
          other than step 3, so the rating takes    in the first reading, rating 6, expected 2,
          the no-penalty rating or distance shift   in the second), as it stood. The bench
          of the last division step. These differ   begins rows at random during ratings. In
          only when a row begins during a rating.   the stripe ``row_begin`` waits for the
                                                    rater to go idle, so there the mutant
                                                    changes nothing.
101       The row's noise floor follows the field   ``block_rater_tb`` (rating 0, expected 1),
          start and the settings in every cycle     as it stood
          but the row begin, and holds only there.
          A settings change or a field-start
          overrun during the row reaches its
          ratings.
110       An overrun of row buffer 0 also clears    ``block_rater_tb`` (vector 1/8 is 0,0,
          block 8 of buffer 1.                      expected -14,3), as it stood
23        The window banks flag the frame start     ``window_banks_tb``, new: the search, fetch
          in cycle 13 instead of 15, so each        and frame-start flags are checked in every
          block's first read goes out two core      cycle against a frame counted in open edges
          cycles early. The blocks keep their       from reset. With the mutant 3,188 checks
          992-cycle spacing and their results.      fail.
96        A reset that no clock edge reaches        ``search_engine_tb``, new: reset in the
          leaves the read at pipeline stage 4,      middle of a row with the root gate closed,
          which then runs on through stages 5 to    at a stage 4 read of current line 3. No tag
          7. An edge in reset clears it, because    may be left, and for 64 cycles nothing may
          stage 3 is then zero.                     move at the ports. With the mutant a tag is
                                                    left and the activity goes from 18,730 to
                                                    10,335.
5         ``blk_ref_valid_q`` keeps its value       ``jyc_stripe_tb``, new: a reset with a valid
          through a reset until the next clk_div2   reference at the input must clear every
          edge. No port shows it, because its one   input register at once. With the mutant
          reader, the rater's ``ref_valid``, loads  ``blk_ref_valid_q`` stays 1.
          only at a row begin, and the row start
          behind that comes through
          ``blk_row_start_q``, which is reset and
          loads at that same edge.
========  ========================================  =============================================

Each new check fails on its mutant and passes on the design. The whole unit
suite passes with them (``UNIT_JOBS=2 tests/unit/run.sh``, 16 of 16).

The checks for mutants 5 and 96 need a reset in the middle of operation, and
the one for mutant 23 reads a port that the stripe's outputs show only as a
shift in time. As at the
top, the locked bench and the sign-off draw are unchanged, so the seven mutants
still survive there.

Control survivor on commit 80666ab
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stripe's draw on commit 80666ab, after the reset change of the fine gates,
has one new control survivor. It inverts bit 2 of ``frame_cycle + 4'd1`` at line
93 of ``window_banks.sv``. The count still repeats every 16 cycles but visits
the frame cycles out of order, so counted from reset the frame start is flagged
in cycle 11 instead of 15, and the fetch or fill access reaches the bank pins in
cycle 7 instead of 15.

We applied it by hand to a scratch copy of the RTL and ran ``window_banks_tb``
on it. The slot-flag check that was added for mutant 23 already catches it, in
the first frame::

    FAIL 10000 ns: slots search 0 fetch 1 frame start 0 in frame cycle 6 of an even frame

No port of the unit flags the fill slot, so we added a check of the bank pins to
``window_banks_tb``. Every access at the pins is held against the same frame,
counted in open edges from reset. A fill write may come only in cycle 15 of an
odd frame, and a read in cycle 15 only in an even frame. The new check fails on
the mutant on its own, with the slot-flag check left out of a scratch copy of
the bench::

    FAIL 27000 ns: fill write at the bank pins in frame cycle 7 of an odd frame

On the design the bench passes with 683 fill writes and 497 fetch reads seen at
the pins (550,835 passed, 0 failed), and the whole unit suite passes with it
(``tests/unit/run.sh``, 16 of 16). The sign-off draw still runs only the locked
bench's cases, so the mutant survives there.

Not checked
~~~~~~~~~~~

Mutant 27 was not run at the top. Whether the earlier acknowledge from
``comb2d`` moves any memory request, or how much power it costs in idle, is
open. The reset coverage of ``settings_xfer_tb`` (both toggle values seen at the
one-sided resets) is met by only one reset of eight on each side, and any
change of the bench's timing before that loop can lose it.

At the stripe level, why the sign-off cases miss mutants 19 and 110 was not
traced, and mutant 91 was applied in the two readings above without the netlist
that the sign-off run mutated. Mutant 96 is caught only by a reset with the root
gate closed, and whether the top ever resets a stripe that way was not checked.
