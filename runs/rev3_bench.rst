Register map revision 3: bench cases
====================================

Revision 3 adds ``FLAGS.REF_LOST`` (bit 5, write one to clear) and raises the
version in ``CAPABILITY`` to 3. The RTL change, the model, the bench and the
cases live in the patched copy (``make rev3-copy``), and the checkout keeps
release 1.1 as it is. Every case below was written from *Jabiru-YC interface*
(Register map, Register map revisions, Resets and errors, First transfers after
a reset) and *Jabiru-YC specification* (Idle), and was run once on 1.1's RTL,
where it must fail, and on revision 3.

Model
-----

The copy's model reads ``CAPABILITY`` as 0x0310 and keeps ``REF_LOST`` by the
interface's rule. A port reset or an idle stop that drops a valid reference sets
it, and ``rst_n`` and a write of one to bit 5 clear it. The interface does not
say when ``STATUS`` bit 0 rises in the third field of a restart, so the model
takes the reference as surely valid from 2,000 core cycles after the third
field's first record leaves on Y/C out, and refuses a port reset or an idle stop
between that point and the third field's mark.

A ``FLAGS`` read after back-pressure or a port reset used to be don't care as a
whole, since the model cannot time ``UNDERRUN`` and ``OVERRUN``. It is now
compared in its other bits. A don't-care record of the expect file carries, in
place of C, the bits of Y that the bench still compares (0 for the old fully
don't-care reads), and the bench prints the data of every such record.

Cases
-----

The bench keeps its twelve runs. All new reads go into blanking lines of
existing fields, and where a case needed a valid reference before a restart,
one field was cut into two or three shorter ones. Only ``idle_wake`` grew, by
six lines (4,800 records), because a field searched against its reference needs
its eight blank lines (see Open points).

===============================================  ============================================================
check                                            where
===============================================  ============================================================
set by ``rst_mem_n`` alone in mid-traffic with   ``reset_mem``: the port reset falls on the same record as in
a valid reference                                1.1's case (active line 5 of the field), now in the third
                                                 field of the run. Field 3 reads 0x34 (bits 7:2).
set by an idle stop with a valid reference,      ``idle_wake``: the first wake brings three fields, the second
read after the wake                              idle stop drops their reference, and field 4 reads 0x30.
clear after ``rst_n`` alone                      ``reset_core``: ``rst_n`` cuts field 2 with its reference
                                                 valid, and field 4 reads bit 5 clear twice.
clear after both resets                          ``reset_core``: both resets come with field 6's reference
                                                 valid, and field 7 reads 0x10.
clear after a late port                          ``power_up_port_last``: fields 1 and 3 read 0x10.
clear across field advances                      ``registers`` (fields 1 to 3), ``backpressure`` (field 3,
                                                 after slow memory in field 2), ``reset_mem`` field 5 (port
                                                 resets with the reference invalid).
clear after a search overrun                     unit bench only (see Open points)
cleared by a write of one                        ``reset_mem`` field 3 (0x001F leaves bit 5, 0x0020 clears it),
                                                 ``idle_wake`` field 4 (0x0010, then 0x0020), unit bench
                                                 (0x001F and 0xFFC0 leave it, 0x0020 clears it)
left set by a write of one on the setting edge   unit bench: writes that apply on edges n to n + 3 after the
                                                 reference drops on edge n
edges n, n + 1 and n + 2                         unit bench: ``STATUS`` sampled on n and n + 1, ``FLAGS`` on
                                                 n to n + 3
set before the gates close at an idle stop       unit bench: the clock stops after edge n + 3 and the flag
                                                 reads 1 after the wake; ``idle_wake`` at the top
``FLAGS`` and ``CAPABILITY`` in the first cycle  unit bench: strobe raised as each reset ends (``rst_n`` with
after each reset                                 clk_div4 stopped and running, both resets, ``rst_mem_n``);
                                                 at the top, the first packets of the restart fields in
                                                 ``reset_core``, ``reset_mem``, ``power_up_port_last`` and
                                                 of the second wake in ``idle_wake``, 16 records after the
                                                 mark
``CAPABILITY`` version 3 with ``LANES``          ``registers`` (0x0310, also after a write of 0xFFFF), every
                                                 first read, unit bench (0x0310, and 0x0308 for 8 lanes)
===============================================  ============================================================

The top bench cannot place a packet on a chosen clk_div4 edge, so the edge
relations and the write of one on the setting edge are held in the unit bench
of the register file alone.

On 1.1's RTL
------------

The revision 3 bench and cases were run on the 1.1 RTL files with a scratch
design description and configuration under ``build/`` (``signoff run ...
--only design,bench -j 4``). Six runs failed and six passed, as they should:

======================  ======  ==========================================================================
run                     errors  first lines
======================  ======  ==========================================================================
``registers``           2       field 0 record 1623: y 0x002 c 0x000 tag 0x3, expected y 0x003 c 0x000
                                tag 0x3
``reset_core``          2       field 4 record 16276: y 0x002 ..., expected y 0x003 (and field 7)
``reset_mem``           5       field 3 record 12676: read data 0x14, expected 0x34 in the bits of 0xfc
                                field 3 record 15879: read data 0x00, expected 0x20 in the bits of 0xfc
``backpressure``        1       field 3 record 35220: y 0x002 ..., expected y 0x003
``idle_wake``           3       field 4 record 14418: y 0x010 c 0x000 tag 0x3, expected y 0x030 c 0x000
                                tag 0x3
``power_up_port_last``  1       field 1 record 20: y 0x002 ..., expected y 0x003
======================  ======  ==========================================================================

The runs that check only a clear flag fail on 1.1 by their ``CAPABILITY``
read, since bit 5 reads 0 there. The copy's unit bench of the register file
fails on 1.1's ``regfile.sv`` with 17 errors, among them ``FLAGS sampled on
edge n + 2: got 0000, want 0020`` and ``FLAGS after rst_mem_n: got 0000, want
0020``.

Hand-made faults
----------------

Each fault was made in a scratch copy of the revision 3 RTL outside the
repository.

=======================================  ==========================================  ===================================
fault                                    unit bench                                  top bench
=======================================  ==========================================  ===================================
copy of ``STATUS`` bit 0 without reset   fails (FLAGS after ``rst_n``, clock         passes
                                         stopped: got 0020)
``REF_LOST`` without reset               fails (5 errors)                            passes
flag set one edge late                   fails (FLAGS on edge n + 2: got 0000)       not run
write of one wins over the set           fails (1 error)                             not run
bit 5 cleared by a write of bit 4        fails (6 errors)                            fails: ``reset_mem``, ``idle_wake``
bit 5 not cleared by a write             not run                                     fails: ``reset_mem``, ``idle_wake``
=======================================  ==========================================  ===================================

The top passes with the copy not reset because clk_div4 keeps running while
``rst_n`` is low, and the copy takes the reset scheduler's 0 before the reset
ends. The unit bench therefore runs one ``rst_n`` pulse with the clock stopped.
``REF_LOST`` is never set before an ``rst_n`` at the top, so only the unit
bench shows that reset.

On revision 3
-------------

==================================================================  ======================================
run                                                                 result
==================================================================  ======================================
``python3 -m pytest -q build/rev3/tests/model``                     100 passed
``UNIT_JOBS=3 build/rev3/tests/unit/run.sh``                        10 passed, 0 failed
``signoff run signoff/jyc_top_rev3.toml --only lock,design,bench``  bench 16 of 16 items passed
==================================================================  ======================================

The known-bits lines show the flags that the model leaves open. In
``backpressure`` field 3 reads 0x10, so the slow memory caused no underrun and
no overrun there.

Mutants
-------

``signoff run signoff/jyc_top_rev3.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/rev3_mutants``
took 17 min 22 s (mutants 1,042 s), from the same cases as above::

    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 1042 s

=========  ==================================  ==================================
draw       1.1 (*Mutants at the top level*)    revision 3
=========  ==================================  ==================================
all        27 of 30 (90%)                      27 of 30 (90%), 2 proved
                                               equivalent, 1 set aside
control    16 of 20 (80%)                      17 of 20 (85%), 2 proved
                                               equivalent, 2 set aside
=========  ==================================  ==================================

The survivors are 3, 16 and 27 (all) and 95, 111 and 112 (control), which
keep their reasons in *Mutants at the top level*. No mutant fell in the
``REF_LOST`` or version logic. The only register-file mutant of the draw (5,
``dist_shift[1]`` stuck at 0) is caught by ``registers``. Coverage is 98.8% of
lines (2,259 of 2,286) and 97.1% of branches (890 of 917).

Run times
---------

The twelve runs simulate 4,969,895 core cycles of stimulus, against 4,931,495
before (+38,400 or 0.8%, all in ``idle_wake``). ``signoff`` gave the twelve
runs between 53 and 70 s in all during this work, and 61 s for the unchanged
cases at its start. The spread follows the machine's load average (about 2 to
9), and the added cycles are well inside it. The runs stay above the 40 s that
``signoff`` asks for, as 1.1's did.

``make ci-rev3`` took 79 s at a load average of 9, with the copy up to date: 6 s
for the model tests and the rest about evenly between the unit benches and the
bench. A fresh copy adds about 2 s. The target runs beside the other CI targets
under ``make -j 3``.

Open points
-----------

* ``STATUS`` bit 0 rises well into the third field of a restart, not at its
  mark. A scratch bench that logs the register file's input gave 1,836 core
  cycles after the third mark in ``registers``, 2,156 in ``workload``, 11,082
  in ``backpressure``, 35,562 after a second field of 5 lines and 48,362 to
  48,386 after one of 3 lines. With three fields of 4, 3 and 3 lines before an
  idle stop it never rose, and that stop set no ``REF_LOST``. The third
  field's first record leaves 51,200 cycles after its mark at the bench's line
  length, so the model's rule held with at least 2,838 cycles to spare. The
  interface should say when bit 0 rises, or that a restart early in the third
  field may leave ``REF_LOST`` clear.
* In a trial layout of ``idle_wake`` the third field of a wake had one blank line
  after two fields of three lines, and its active lines came out 2-D::

      ERROR at 1195509.528 ns, clk_core cycle 164399: field 3 record 7216: y 0x297 c 0x023 tag 0x2, expected y 0x2a0 c 0x01a tag 0x2

  The C of the first eight records equals the 2-D chroma, where the
  specification (Activity and rating) forces the rating to 0 only in the first
  two fields. This is 1.1's behaviour, not part of revision 3, and every field
  that the cases read back after a search has eight blank lines.
* No top case overruns a search (a scratch bench logged no ``OVERRUN`` or
  ``UNDERRUN`` event in any of the twelve runs), since the model cannot give the
  output of a row that overran. The claim that overruns leave the reference
  valid is therefore not checked. The unit bench checks that an ``OVERRUN``
  event with the reference held valid leaves ``REF_LOST`` clear.
* Only one idle stop with a valid reference is run at the top, at one phase of
  clk_div4. The unit bench holds the n + 3 rule for the gates.
* ``gatesim`` and the layout checks of revision 3 were not run.
