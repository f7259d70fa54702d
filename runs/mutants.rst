Mutants at the top level
========================

``signoff run signoff/jyc_top.toml --only mutants,coverage`` draws 30 mutants
over all modules and 20 more in control logic, and runs the nine bench cases on
each.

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
