Jabiru-YC specification
=======================

Jabiru-YC separates luma from chroma in an NTSC composite stream sampled at
four times the subcarrier (4fsc, 14.318 Msample/s, 10 bits). The top level
``jyc_top`` writes every field to DRAM, reads it back eight lines late, runs a
three-line adaptive comb on the read-back stream, and hands the active samples
to four identical stripe partitions ``jyc_stripe`` (``u_stripe0`` to
``u_stripe3``). Each stripe owns 192 of the 768 active samples of a line. For
every block of 16 samples by 4 lines a stripe searches the same-parity field one
frame back, rates the vector it finds, fetches the displaced samples with their
subcarrier phase corrected, and blends the temporal chroma with the 2-D chroma
by that rating. The process is IHP SG13G2 and the main clock is 137.5 MHz.

The ports, packets, registers, resets and error behaviour are in
:doc:`interface`. This document gives the processing, the schedule, the
micro-architecture and the physical plan. The Python model in ``model/`` follows
it bit for bit.

Terms
-----

Stream line
    The samples from one ``cin_line`` mark to the next. Lines carry at most
    1,024 samples (910 in NTSC). Stream lines are counted from the field mark
    (line 0 carries ``cin_field``).

Active line
    A stream line that holds samples tagged 2 (active picture), in one run.
    An active line normally holds 768 active samples. A shorter or longer one
    still gives a line of 768 positions, as :doc:`interface` gives under
    active lines of other lengths. A field has at least two active lines, in
    one run of consecutive stream lines. Active lines are counted
    from 0 in each field, and ``c`` below always means an active line index.
    ``N`` is the number of active lines of a field.

Active position
    ``x`` = 0 to 767, the index of an active sample within its line. Stripe
    ``k`` owns ``192k <= x < 192k + 192``; its local position is ``x - 192k``.
    A short line reads 0 at the positions past its end, and the active
    samples after the 768th of a long line have no position.

Block
    16 active positions by 4 active lines. Block row ``r`` holds active lines
    ``4r`` to ``4r + 3``; block ``b`` (0 to 11) of stripe ``k`` holds local
    positions ``16b`` to ``16b + 15``.

Reference field
    For field ``f`` the field ``f - 2`` (same parity, one frame back).

Samples are unsigned 10-bit values. Chroma values are two's complement. In all
formulas ``>>>`` is an arithmetic shift right (rounding toward minus infinity),
and every intermediate is exact (no wrap) unless a width is given.

Edge padding
------------

Every window and block reads a full set of samples. A sample outside the
picture is replaced by the nearest picture sample of the same subcarrier phase:

* Position ``x < 0`` reads ``x mod 4`` (so -1 reads 3, -2 reads 2, -5 reads 3).
* Position ``x > 767`` reads ``764 + (x mod 4)``.
* Active line ``y < 0`` reads line ``(-y) mod 2`` (so -1 reads 1, -2 reads 0,
  -3 reads 1).
* Active line ``y > N - 1`` reads line ``N - 2 + ((y - N) mod 2)`` (so ``N``
  reads ``N - 2``, ``N + 1`` reads ``N - 1``).

Lines above and below keep the parity of their line number because adjacent
field lines carry opposite chroma phase, and positions four apart carry the same
phase. Vertical padding is applied first, then horizontal.

Processing
----------

Luma estimate
~~~~~~~~~~~~~

The search compares luma estimates, because a composite SAD prefers vectors
whose chroma happens to be in phase. We keep the estimate as a sum to avoid
rounding: ``le(n) = s(n - 1) + s(n + 1)`` (11 bits).

Note that the estimate cancels chroma only where the colour is flat over three
samples. At a colour edge the residual chroma has opposite signs one frame
apart, so on a still picture with upright colour edges a block on the edge can
prefer a vector whose chroma happens to be in phase, such as (0, -1). That
block then gets class 0 or a quadrature class and a reduced weight, so the
error shows as less 3-D separation at the edge, not as false colour. This is a
known limit of the method. In the reference window
(below) the outer columns use the one-sided pair: ``le(0) = s(0) + s(2)`` and
``le(223) = s(223) + s(221)``.

Reference window
~~~~~~~~~~~~~~~~

For stripe ``k`` the window of reference line ``y`` is 228 samples,
``w(p) = ref(y, 192k - 16 + p)`` for ``p`` = 0 to 227, padded as above. The
search uses ``p`` = 0 to 223. The current block of block ``b`` uses
``cur(c, 192k + 16b - 1)`` to ``cur(c, 192k + 16b + 16)``, padded as above.

Search
~~~~~~

For block ``b`` of row ``r`` the search visits the 231 candidates
``dy`` = -3 to 3 (outer loop) and ``dx`` = -16 to 16 (inner loop)::

    SAD(dx, dy) = sum over l = 0..3, i = 0..15 of
                  | lec(l, 16b + i) - lew(4r + l + dy, 16 + 16b + i + dx) |

where ``lec`` is the luma estimate of the current line ``4r + l`` at local
position ``16b + i`` and ``lew`` the estimate in the window of reference line
``4r + l + dy``. SAD fits in 17 bits. The best candidate has the smallest SAD;
ties go to the smaller ``|dx| + |dy|`` and then to the earlier candidate in
scan order.

Activity and rating
~~~~~~~~~~~~~~~~~~~

The block activity uses same-phase differences of the raw current samples::

    A = sum over l = 0..3, i = 0..11 of | cur(4r + l, 16b + i) - cur(4r + l, 16b + i + 4) |

With the settings of bank 1 (:doc:`interface`)::

    t       = A + NOISE_FLOOR
    q       = min(15, floor((SAD_best << RATE_GAIN) / t))  if t > 0
            = 15                                           if t = 0
    r_sad   = 15 - q
    penalty = min(15, (|dx - pdx| + |dy - pdy|) >> DIST_SHIFT)  if the previous vector is valid
            = NOPREV_PENALTY                                   otherwise
    rating  = max(0, r_sad - penalty)

``(pdx, pdy)`` is the vector that the same block position received in the
previous field (opposite parity). It is valid when that field was processed
with a valid reference, had this block row, and searched it. A row that
overran or was dropped in the previous field gives no valid previous vector,
whatever earlier fields wrote for it. The rating is forced to 0, and
the stored vector to (0, 0) and invalid, when the reference field is not valid:
for the first two fields after a reset, after waking from idle, and after the
memory port has been down.

Phase correction
~~~~~~~~~~~~~~~~

For the current sample ``s = cur(c, x)`` with the vector of its block, the
displaced sample is ``d = w(p)`` with ``p = x - 192k + 16 + dx`` in the window
of reference line ``c + dy``, and ``dl = w(p - 1)``, ``dr = w(p + 1)``. At
``p - 1 = -1`` the window sample ``w(3)`` stands in for ``w(-1)``.

The displaced sample lies ``180 + 180 dy + 90 dx`` degrees from the current
sample's phase. Its phase class is ``k = (2 + 2 dy + dx) mod 4`` (0: 0 degrees,
1: 90, 2: 180, 3: 270). ``m`` is the displaced sample rebuilt with chroma
opposite to the current sample's, from the luma estimate ``L = (dl + dr)/2``,
the in-phase chroma ``I = d - L`` and the quadrature chroma ``Q = (dl - dr)/2``:

=====  =============  ==========================
class  rebuilt        exact form
=====  =============  ==========================
0      ``L - I``      ``m = dl + dr - d``
1      ``L - Q``      ``m = dr``
2      ``L + I``      ``m = d``
3      ``L + Q``      ``m = dl``
=====  =============  ==========================

The temporal chroma is ``Ct = (s - m)/2``; we carry ``T = s - m`` (12 bits
signed) to keep the half.

Blend
~~~~~

The blend weight follows the rating ``R`` of the block and the phase class::

    w0 = R + 1 if R == 15 else R          (0 to 14, or 16)
    w  = 0                 if class 0, EN_3D == 0 or |T - 2 * C2d| > 2 * CHROMA_LIMIT
         min(w0, QUAD_CAP) if class 1 or 3
         w0                if class 2

Class 0 is forced to 2-D because two samples of equal phase cannot tell fine
luma from chroma. Then::

    C = clamp(C2d + ((w * (T - 2 * C2d)) >>> 5), -512, 511)
    Y = clamp(s - C, 0, 1023)

The search and the rating see luma alone, so they cannot tell when the chroma
of a block changed between frames while its luma stayed. A still block whose
hue reverses from one frame to the next matches at (0,0) with rating 15, and
its temporal chroma is then wrong. With chroma ``c`` in the current frame and
``c`` again one frame back, where an unchanged picture would give ``-c``, the
rebuilt sample is ``m = Y + c`` and ``T = 0``, so all the colour would go to
``Y``. We therefore use the temporal chroma only where it lies within
``CHROMA_LIMIT`` of the 2-D chroma (``|Ct - C2d| <= CHROMA_LIMIT``); elsewhere
the sample takes ``C2d``. In the example ``C2d`` is close to ``c``, so every
sample with ``|c| > CHROMA_LIMIT`` keeps its colour, and the others lose at
most ``CHROMA_LIMIT``. In every case ``C`` lies within ``CHROMA_LIMIT`` of
``C2d``. The price is paid at strong vertical luma detail, where the 2-D comb
leaks luma into ``C2d``: samples whose leak exceeds the limit keep it. The
reset value 32 is about a third of the chroma of 75% colour bars, and a value
of 1,536 or more turns the check off.

2-D comb
~~~~~~~~

The comb runs on the read-back stream, in stream order. For a record at index
``i`` of stream line ``n``, the upper sample ``su`` is record ``i`` of line
``n - 1`` and the lower ``sd`` record ``i`` of line ``n + 1``. A neighbour
counts only if it exists (that line is longer than ``i``, and it is a line of
the same field) and is tagged 2. For an active record ``s``::

    cu = s - su,  cd = s - sd
    both neighbours:  C2d = (2s - su - sd) >>> 2   if |su - sd| <= COMB_THRESHOLD
                      C2d = cu >>> 1               else if |cu| <= |cd|
                      C2d = cd >>> 1               otherwise
    only su:          C2d = cu >>> 1
    only sd:          C2d = cd >>> 1
    neither:          C2d = 0

Output samples
~~~~~~~~~~~~~~

Every accepted input record leaves on Y/C out in the same order, with its tag
and marks (``yc_tag``). Active records carry ``Y`` and ``C`` as above. Other
records carry ``yc_y`` = the sample and ``yc_c`` = 0, except that the two data
words of a read packet carry the register value (:doc:`interface`).

Each field uses one set of settings for its search and one for its output,
taken at the points that :doc:`interface` gives.

Schedule
--------

DRAM layout
~~~~~~~~~~~

DRAM holds four field buffers in rotation. Field ``f`` (counted from the restart)
goes to buffer ``f mod 4``, and its reference is in buffer ``(f - 2) mod 4``.
The word address of word ``j`` of stream line ``n`` is::

    MEM_BASE << 19  |  (f mod 4) << 17  |  n << 8  |  j

A DRAM word holds five records ``{tag[1:0], sample[9:0]}``; record ``e`` is in
bits ``[12e + 11 : 12e]``. Bits ``[62:60]`` hold the record count: 0 means five
records with more words of the line to follow, 1 to 5 mean the last word of the
line with that many records. Bit 63 is set in every word of stream line 0 of a
field. A line always starts at record 0, so a line of 910 samples takes 182
words, and a stream line of 1,024 samples 205. A field holds at most 512 stream
lines. The two data words of a read packet are stored with the value read in
place of the sample, as they leave on Y/C out.

Each field buffer keeps, in registers of the top, the stream line of its first
active line, its active line count ``N`` and the ``MEM_BASE`` it was written
with. Every field is read back at that base, so a reference stays where it was
written after ``MEM_BASE`` changes.

Line timing and lag
~~~~~~~~~~~~~~~~~~~

After a restart the block accepts input from the next field mark. Output starts
with the first accepted record and is released by input: every record accepted
from the first record of stream line 8 onward (counting from the restart's field
mark) releases one output record. With lines of equal length, the output
therefore lags the input by exactly eight lines and keeps its sample timing. A
release that finds no record ready is an output underrun (:doc:`interface`); the
record leaves as soon as it is ready, so the stream is never reordered or cut.

The eight lines cover the block row schedule. While the rows of input lines
``4r + 4`` to ``4r + 7`` arrive, the stripes search row ``r``, the output path
sends row ``r - 1``, and the fill writer loads the window lines for row ``r + 1``:

============================  ====================================
work                          lines
============================  ====================================
search of row ``r``           reference ``4r - 3`` to ``4r + 6``
output of row ``r - 1``       reference ``4r - 7`` to ``4r + 2``
fill for row ``r + 1``        reference ``4r + 7`` to ``4r + 10``
============================  ====================================

That is 18 reference lines, so the window has 18 line slots and reference line
``y`` lives in slot ``y mod 18``. Row ``r`` can be searched once current line
``4r + 3`` is in DRAM and has been read back into the stripes, about one line
after it arrived. A search takes 11,904 core cycles (below) against 35,000 of
four NTSC lines, and the output of line ``4r`` starts at input line ``4r + 8``,
so the search has over two lines of margin.

Fill order
~~~~~~~~~~

The top's scheduler works by events of the current field:

1. When current active line ``c`` is complete in DRAM, it is read back and filled
   into current slot ``4 (row mod 2) + (c mod 4)``. The fill waits until row
   ``c/4 - 2``, the last row in those slots, has been searched.
2. When current line ``4r`` is complete (``r`` > 0), reference lines
   ``4r + 3`` to ``4r + 6`` are filled. A fill of reference line ``y`` waits
   until the output path has sent active line ``y - 15``, the last line that
   used slot ``y mod 18`` before, or has finished the field, and until every
   row up to ``(y - 15)/4``, the rows that search line ``y - 18``, has been
   searched. The reference
   lines -3 to 6 of row 0 are filled from the field mark on, once the output
   path has sent the previous field's last active line. The field's vertical
   blanking must therefore be long enough for that output, the row 0 fill and
   the row 0 search (about 10 NTSC lines; the bench uses at least 8 blanking
   lines of 800 samples).
3. When the field's active lines end (a stream line without active samples, or
   the next field mark) with ``N`` not a multiple of 4, the last row's missing
   current lines are filled by padding, and its reference lines as in step 2.
4. Once the current and reference lines of row ``r`` are filled, and the
   output path has sent row ``r - 2``, whose vectors share the stripes' vector
   buffer ``r mod 2``, or has finished the field (for the first two rows of a
   field, once it has finished the previous field), the top reads the previous
   field's vectors of the row, sends them to each stripe, and starts the row's
   search.

A row counts as searched once the stripes have returned the result of its
block 11, or once its start has overrun. For the fills of rows 0 and 1 the rows
in question are those of the previous field, and every one of them must have
been searched. A row start that finds the stripes still searching is an overrun
(:doc:`interface`), and that row is never searched. The scheduler learns which
it was from the stripes' overrun toggle 24 clk_div2 cycles after the start, and
until then the row counts as being searched. So a row that falls behind makes
the fills behind it wait, and a row that runs ahead of the search overruns.

The output path never waits for the search, so the schedule can fall behind
it, for example when rows come faster than the search or the reads are slow.
Each wait on the output path therefore also ends once the output path has
finished the field. The scheduler counts the fields that the input has opened
and the output path has not finished, and field ``f`` is finished once that
count is at most ``(w - f) mod 4``, where ``w`` is the field being written. The
output path reports each field's end exactly once: when it sends the last
active line by the count that the input gives for that field, or when the next
field's first record leaves if no such count came. The input withdraws its
count at a restart, since the output path numbers its fields from 0 again, so
the scheduler's count of open fields cannot drift from the fields that are
really open. A
schedule that is behind then fills and starts its rows without waiting for lines
that have already left, and those rows overrun or are searched too late for
their lines. Once the input has moved on to field ``f + 1`` and the output path
has finished field ``f``, the scheduler starts no further fill or row of ``f``
and moves on to ``f + 1``, so a schedule that cannot keep up still begins every
field at its first row. It does the same once the input opens field ``f + 2``,
whose words overwrite the reference buffer of ``f``, so no field is searched
against a buffer that has been written again. A fill job or row start already
under way at that point finishes. The rows that were dropped go out with rating
0. For example, with lines of 300 records a row comes every 9,600 core cycles
against 11,904 for its search, and each field starts about 17 of its 25 rows,
of which about half overrun.

Each stripe clears a vector buffer when a row starts in it and tags the buffer
with that row's reference slot ``4r mod 18``. A block of an output line takes
its vector and rating only if the line's slot equals the tag and the block has
been rated since the row started. The slot alone does not tell rows apart,
since the same row of the previous field and rows 18 apart share buffer and
slot. The scheduler therefore names the field and row that each buffer holds,
from the row's verdict, when every stripe has taken the start and cleared the
buffer, until the next row start in that buffer, a restart, or the end of the
field's output. The output path sends a line its row's slot only while the
line's field and row are the ones named for its buffer, and slot 31 otherwise,
which matches no tag. A block therefore takes a vector and rating only from its
own row's search, and otherwise goes out with rating 0 and no motion, so
``C = C2d``. For example, if row 5 is sent before its start has reached the
stripes, buffer 1 is still named for row 3, so every block of row 5 goes out
with rating 0. If the lines of row 2 leave before their field's row 0 has
started, buffer 0 may still hold row 2 of the previous field, with the same slot
8, but it is named for the previous field, so the lines get slot 31. The first
row start of a field also drops the stripes' tag of the other buffer.

Slot frame
~~~~~~~~~~

The four window banks of a stripe are shared in a fixed frame of 16 core
cycles, counted from reset. Cycles 0 to 14 belong to the search. Cycle 15
belongs to the motion-compensated fetch in even frames and to the fill writer in
odd frames. Fill and fetch therefore never meet on a bank.

A block search reads the four current block lines (one read each) and then
every candidate's four lines, all in search cycles. At 16 lanes that is
``4 + 231 x 4 = 928`` reads, or 62 frames of 15 reads, so a block takes 992
core cycles and a row of 12 blocks 11,904. A block starts on a frame boundary.

============  ============================  ============  ===========
``LANES``     reads per candidate line      reads         core cycles
============  ============================  ============  ===========
8             2 (half a block line)         4 + 1,848     1,984
16            1                             4 + 924       992
32            1 for two adjacent ``dx``     4 + 476       512
============  ============================  ============  ===========

With 32 lanes the 33 horizontal offsets form 17 pairs, the last one single.

Search pipeline
~~~~~~~~~~~~~~~

One read of all four banks returns a 24-sample segment of one line at any
alignment. Six samples go in a 64-bit word (sample ``j`` of word ``v`` in bits
``[10j + 9 : 10j]``, bits 63:60 zero), and word ``v`` of a line lives in bank
``v mod 4``. The stages from the cycle that a bank is clocked are:

1. bank clock (address and enable at the macro pins)
2. capture of the read data in flip-flops at the bank pins
3. align the segment
4. luma estimates and their signed differences, one three-input adder a lane
5. adder tree, first half, which also takes the magnitudes
6. adder tree, second half, and line accumulate
7. compare and select against the running minimum (exactly one cycle)
8. best vector and SAD registered

The best vector is updated at most 8 core cycles after its last read, and the
RTL asserts both the latency and the one-cycle compare.

Window bank map
~~~~~~~~~~~~~~~

====================  =================  ==========================  ========
contents              word ``v``         bank, row                   rows
====================  =================  ==========================  ========
reference slot ``y``  0 to 37            ``v mod 4``, ``10y + v/4``  0 to 179
current slot ``q``    2 to 34            ``(v-2) mod 4``,            180 to 251
                                         ``180 + 9q + (v-2)/4``
====================  =================  ==========================  ========

Word ``v`` of a line holds window positions ``6v`` to ``6v + 5`` (local
positions ``6v - 16`` to ``6v - 11``).

Motion-compensated fetch
~~~~~~~~~~~~~~~~~~~~~~~~

The output path sends a stripe its active records in order on ``bl_``. When a
record starts a block line (local position a multiple of 16), the stripe reads
the 18 displaced samples of that block line in the next fetch cycle, and turns
each record out exactly 32 clk_div2 cycles after it came in. Records are at
least 4 clk_div2 cycles apart, so at most 8 are in flight.

Clocks, resets and modes
------------------------

============  ==========================  ==========  ================================
clock         source                      period      domain
============  ==========================  ==========  ================================
clk_core      port, west                  7.272 ns    search, windows, stream ports
clk_div2      clock gates on clk_core     14.544 ns   blend, scheduler, vector store
clk_div4      clock gates on clk_core     29.088 ns   comb, line delay, registers
clk_mem       port, south                 7.518 ns    memory port, FIFO ends
============  ==========================  ==========  ================================

``clock_gen`` runs a two-bit counter on ungated clk_core, reset by the
synchronized reset. The division enable of clk_div2 is high in the core cycles
in which the counter is odd, and that of clk_div4 when it is 3, so every divided
edge is a clk_core edge and every clk_div4 edge is a clk_div2 edge. Each unit's
root clock gate (``sg13g2_slgcp_1`` behind ``clock_gate``) takes its division
enable and its idle enable; in shift mode ``test_mode`` holds every gate open.
The SDC defines clk_div2 and clk_div4 on the gate outputs with ``-edges {1 2 5}``
and ``-edges {1 2 9}``. Each stripe makes its clk_div2 with its own gate from
``clk_div2_en``, which the top sends with clk_core.

``rst_n`` passes one synchronizer on ungated clk_core. The clk_core, clk_div2 and
clk_div4 domains, the stripes included, leave reset on one shared rising edge.
In shift mode the synchronizer is bypassed so that shifting never clears a
chain. ``rst_mem_n`` resets the clk_mem domain through its own synchronizer.

The memory port comes up once both sides are out of reset, no request is
presented and no response is owed. With ``rst_mem_n`` high, the core domains
see it up 6 or 7 clk_core cycles after ``rst_n`` rises, at the specified clk_mem
period. The core reset synchronizer takes two of them. The memory port's
core-up synchronizer takes two clk_mem cycles after the first clk_mem edge,
the ``port_up`` flop one more, and the synchronizer back to clk_core two cycles.
If the port is not up 16 cycles after ``rst_n`` rises, ``activity_mon``
restarts the block as after a port reset, with ``FLAGS.PORT_DOWN`` clear
(:doc:`interface`). The check falls on the fourth edge after reset on which
restart may change, and restart is high from the 17th edge on.

The 16 cycles cover a late resolution in each of the three synchronizers and
still leave six cycles. They also end well before a field can lose a word. A
field mark is accepted on the third edge at the earliest, and the first DRAM
word of its field leaves with the record that closes it, the next line start or
the sixth record of the line. With records 8 cycles apart its write request
reaches the request FIFO on the 36th edge at the earliest, and on the 68th when
line 0 holds more than five records. A port that is up in time has opened the
FIFO by the 18th edge, and a late one has restarted the block by the 17th.

Crossings between clk_mem and the other clocks are the two FIFOs' Gray pointers
and their data, the reset indications and the memory settings handshake. Each is
bounded path by path with ``set_max_delay -ignore_clock_latency`` of 7.5 ns and
``set_false_path -hold``; clock groups are never used. Crossings among clk_core,
clk_div2 and clk_div4 are ordinary synchronous paths. An event that goes to a
slower clock is sent as a toggle or held for a whole cycle of the slower clock.

The modes are ``func`` and ``shift``. In shift mode ``test_mode`` is 1, every
clock gate is open, and clk_core and clk_mem run at 20 MHz. The crossing bounds
hold in both modes. In shift the resets are timed as inputs of their own clock
at the shift period, and their removal is not timed against the other clock,
because the tester changes them only while both clocks are stopped.

Idle
----

``activity_mon`` declares the front end unlocked when no ``cin_valid`` arrives
for 4,096 core cycles. The idle enables then close the root gates of every unit
except the input port registers, ``activity_mon`` and ``clock_gen``. Enables
change only in the core cycle before a rising edge that all three clocks share.
The block wakes at the next field mark and restarts there, with the reference
invalid for two fields. Before the gates close, restart is held for 16 core
cycles, and a field mark in that time restarts the block in the same way while
the gates stay open.

Register clock gating
---------------------

A group of registers that shares a load condition and holds otherwise is clocked
through its own fine gate (``fine_gate``, an ``sg13g2_slgcp_1``) below its
unit's root gate, so it sees an edge only in the cycles in which it loads. The
gate's latch samples the load condition while the clock is low, and the group
loads at the next rising edge, exactly as the hold multiplexer it replaces would
have. Fine gates are named ``u_fg_*``, apart from the root gates ``u_cg_*``. Their
``SCE`` is ``scan_en``, so every fine gate is open in shift and the load
conditions act in capture, while the root gates keep ``test_mode`` on ``SCE``.
In every unit, a group with an asynchronous reset also opens its gate while
``rst_n`` is low, so that it sees clock edges in reset like an ungated
register.
The release of ``rst_n`` comes from the reset synchronizer at a clk_core edge,
so the edge that the open gate passes then still finds the flops in reset.

Groups have at least 8 flops. The port registers (``cin_``, ``yc_``, ``mem_``),
the band stages, the whole clk_mem domain, the synchronizers and the registers of
the clk_mem crossings are never gated finely.

Stripe: search engine and window banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search stages load on every read of a search
and wait while the search is idle, which is about two thirds of the time at full
load, so each stage is gated by the valid bit of the read in that stage. Port
registers at the partition edge, the band stages that face them, the clk_mem
domain, the synchronizers and the registers of the crossing list are never
gated finely.

The window banks' capture and segment registers load only in the two cycles
after a bank read (``capture_load`` and ``segment_load``, two flops added for
this). What the banks show after a write or with no access is therefore never
captured, which is safe because the search and the fetch take a segment only
behind a read of their own. For a search read requested in cycle 3, the address
gate opens for the edge that ends cycle 3, the banks are clocked at the end of
cycle 4, the capture gate opens for the edge that ends cycle 5 and the segment
gate for the edge that ends cycle 6.

The flop counts in the table are bits of the synthesized stripe, and every gate
in it takes the unit's clk_core below ``u_cg_core``. ``tagN`` is the search's
read tag in pipeline stage N.

.. list-table::
   :header-rows: 1
   :widths: 12 26 28 28 6

   * - unit
     - gate instance
     - registers (flops)
     - load condition
     - clock
   * - search_engine
     - ``u_fg_cursor``
     - ``cursor``, ``cursor_*``, ``dx_start``, ``block_start``, ``y_line``,
       ``y_dy``, ``y_row``, ``current_base``, ``current_base_row`` (63)
     - ``abort``, ``row_begin`` or ``pending_load``
     - clk_core
   * - search_engine
     - ``u_fg_pending``
     - ``pending_tag``, ``pending_frame_wait``, ``pending_row``,
       ``pending_bank_first``, ``pending_rotate`` (36)
     - ``abort``, ``row_begin``, ``pending_load`` or ``issue``
     - clk_core
   * - search_engine
     - ``u_fg_pipeline``
     - ``tag1`` to ``tag7`` (129)
     - ``issue`` or a valid tag in any stage
     - clk_core
   * - search_engine
     - ``u_fg_operand``
     - ``current_operand`` (176)
     - ``tag3.valid``
     - clk_core
   * - search_engine
     - ``g_current_line[0].u_fg_estimate``
     - ``current_estimate[0]`` (176)
     - ``tag4.valid``, ``tag4.current`` and line 0
     - clk_core
   * - search_engine
     - ``g_current_line[1].u_fg_estimate``
     - ``current_estimate[1]`` (176)
     - ``tag4.valid``, ``tag4.current`` and line 1
     - clk_core
   * - search_engine
     - ``g_current_line[2].u_fg_estimate``
     - ``current_estimate[2]`` (176)
     - ``tag4.valid``, ``tag4.current`` and line 2
     - clk_core
   * - search_engine
     - ``g_current_line[3].u_fg_estimate``
     - ``current_estimate[3]`` (176)
     - ``tag4.valid``, ``tag4.current`` and line 3
     - clk_core
   * - search_engine
     - ``u_fg_difference``
     - ``difference`` (192)
     - ``tag4.valid``
     - clk_core
   * - search_engine
     - ``u_fg_partial``
     - ``partial`` (52)
     - ``tag5.valid``
     - clk_core
   * - search_engine
     - ``u_fg_accumulate``
     - ``accumulate``, ``distance`` (22)
     - ``tag6.valid``
     - clk_core
   * - search_engine
     - ``u_fg_best``
     - ``best_sad``, ``best_distance``, ``best_dx``, ``best_dy`` (31)
     - ``compare_now`` (the win terms stay at the registers)
     - clk_core
   * - search_engine
     - ``u_fg_activity``
     - ``activity`` (16)
     - ``tag7`` valid, current and line 3
     - clk_core
   * - window_banks
     - ``g_pending[0].u_fg_pending``
     - ``pending_row[0]``, ``pending_data[0]`` (72)
     - ``fill_write`` to bank 0
     - clk_core
   * - window_banks
     - ``g_pending[1].u_fg_pending``
     - ``pending_row[1]``, ``pending_data[1]`` (72)
     - ``fill_write`` to bank 1
     - clk_core
   * - window_banks
     - ``g_pending[2].u_fg_pending``
     - ``pending_row[2]``, ``pending_data[2]`` (72)
     - ``fill_write`` to bank 2
     - clk_core
   * - window_banks
     - ``g_pending[3].u_fg_pending``
     - ``pending_row[3]``, ``pending_data[3]`` (72)
     - ``fill_write`` to bank 3
     - clk_core
   * - window_banks
     - ``u_fg_address``
     - ``bank_address``, ``rotate_pins`` (37)
     - ``fill_slot_next`` or a search or fetch read
     - clk_core
   * - window_banks
     - ``u_fg_capture``
     - ``capture``, ``shift_select``, ``word_bank`` (252)
     - ``capture_load`` (bank read at the last edge)
     - clk_core
   * - window_banks
     - ``u_fg_segment``
     - ``segment`` (180)
     - ``segment_load`` (capture one edge earlier)
     - clk_core

Some registers of these units stay on the unit clock. In ``search_engine`` they
are ``searching``, ``done_count``, ``line_restart`` and ``block_done`` (7 flops,
no group of 8). In ``window_banks`` they are the slot frame counter and
``rotate_access``, which load in every cycle, and ``pending_valid``, the bank
pins and the two load flags, which are small groups with their own reset values
(21 flops in all). ``gap_sample`` exists only with 8 lanes and stays ungated. The
stripe's own logic outside the port registers is ``div2_phase`` and
``overrun_toggle``, two flops, which stay ungated.

Stripe: block rater, fetch, phase and blend
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are counted as bits of the RTL. Where a row names an indexed gate, there
is one gate for each index, and the flop count is that of one gate. We gate the
rater's row buffers entry by entry, so that a rating clocks only the entry it
writes, and a row start clears its row through the twelve gates of that row.

===========  ===========================================  ============================================  =====  ===================================================  ========
unit         gate instance                                registers                                     flops  load condition                                       clock
===========  ===========================================  ============================================  =====  ===================================================  ========
block_rater  ``u_fg_row``                                 ``buffer``, ``ref_valid``, ``previous``       122    ``row_begin``                                        clk_core
block_rater  ``g_incoming[b].u_fg_incoming``, b 0 to 11   ``previous_incoming[b]``                      10     ``vec_prev_valid`` and ``vec_prev_block == b``       clk_div2
block_rater  ``u_fg_start``                               ``block``, ``dx``, ``dy``, ``previous_*``     23     idle, ``block_done`` and no ``abort``                clk_core
block_rater  ``u_fg_divide``                              ``step``, ``remainder``, ``divisor``,         63     start, or dividing and no ``abort``                  clk_core
                                                          ``quotient``, ``saturated``, ``distance``,
                                                          ``penalty``
block_rater  ``u_fg_result``                              ``result_*``                                  19     writing and no ``abort``                             clk_core
block_rater  ``g_buffer[r].g_block[b].u_fg_entry``,       ``vectors[r][b]``                             13     write of block ``b`` to buffer ``r``, or             clk_core
             r 0 to 1, b 0 to 11                                                                               ``row_begin`` or ``row_overrun``, and
                                                                                                               ``row_buffer == r``
block_rater  ``u_fg_tag``                                 ``tag_valid``, ``tag_slot``                   12     ``row_start`` or ``abort``                           clk_core
mc_fetch     ``u_fg_request``                             ``request_buffer``, ``_block``, ``_slot``,    15     ``line_start``                                       clk_core
                                                          ``_row_slot``
mc_fetch     ``u_fg_vector``                              ``vector_*`` but ``vector_valid``             20     ``request_valid``                                    clk_core
mc_fetch     ``u_fg_word``                                ``word_*`` but ``word_valid``                 29     ``vector_valid``                                     clk_core
mc_fetch     ``u_fg_fetch``                               ``pending_tag``, ``fetch_row``,               23     ``word_valid`` and no ``abort``                      clk_core
                                                          ``fetch_bank_first``, ``fetch_rotate``
mc_fetch     ``u_fg_tag``                                 ``tag1`` to ``tag4``                          32     ``fetch_read`` or any tag valid                      clk_core
mc_fetch     ``u_fg_staging``                             ``staging*``                                  186    ``tag4.valid``                                       clk_core
mc_fetch     ``g_entry[e].u_fg_record``, e 0 to 7         ``fifo[e]``                                   24     ``record_valid`` and ``write_pointer[2:0] == e``     clk_div2
mc_fetch     ``u_fg_active``                              ``active*``                                   186    ``age[24]`` and head record index 0                  clk_div2
mc_fetch     ``u_fg_pick``                                ``pick_*`` but ``pick_valid``                 56     ``age[26]``                                          clk_div2
phase_fix    ``u_fg_fix``                                 ``fix_*`` but ``fix_valid``                   38     ``pick_valid``                                       clk_div2
blend        ``u_fg_product``                             ``product_sample``, ``_c2d``, ``product``     38     ``fix_valid``                                        clk_div2
===========  ===========================================  ============================================  =====  ===================================================  ========

That is 59 gates and 1,486 gated flops in the four units. A tag of the fetch
pipeline without its valid bit is all zeros, so the tag stages may hold once
no valid tag is left in them.

The following registers stay on the unit's clock:

====================================================  =====  ====================================================
registers                                             flops  reason
====================================================  =====  ====================================================
rater search settings                                 54     reset values not zero (below)
rater ``state``                                       2      fewer than 8 flops
fetch ``age``, ``write_pointer``, ``read_pointer``    35     ``age`` shifts in every clk_div2 cycle while a
                                                             record is in flight, which is most of an active
                                                             line at full load
valid bits, ``pending`` and the fetch check toggles   9      one flop each, loading in every cycle
====================================================  =====  ====================================================

The rater's search settings are ``field_noise_floor``, ``field_rate_gain``,
``field_dist_shift``, ``field_nopenalty`` and the four row copies of them.

A gated group opens in reset for the sake of simulation. In silicon the
asynchronous reset sets a register whether it is clocked or not, but in a
simulation whose synchronized reset is low from time zero there is no falling
reset edge, and a register behind a closed gate keeps its start value. With a
random start state the rater's result toggle and the search engine's cursor
kept theirs and made a false block event. The rater's search settings, whose
reset values are not zero (a noise floor of 256, for example), stay ungated.

Top
~~~

=============  =====================================  ================================================  ==================================================  =========
unit           gate instance                          registers (flops)                                 load condition                                      clock
=============  =====================================  ================================================  ==================================================  =========
mem_sched      ``g_write_word[i].u_fg_write_word``    ``write_words[i]``, one gate an entry (48 x 83)   ``write_push & (write_tail == i)``                  clk_div2
mem_sched      ``g_out_word[i].u_fg_out_word``        ``out_words[i]``, one gate an entry (8 x 64)      ``out_push & (out_write == i)``                     clk_div2
mem_sched      ``u_fg_or_word``                       ``or_toggle``, ``or_data``, ``or_line_start``,    ``out_send & !flush``                               clk_div2
                                                      ``or_field_start`` (67)
mem_sched      ``u_fg_vec_prev``                      ``vec_prev_block``, ``_dx``, ``_dy``, ``_ok``     ``store_read_valid``                                clk_div2
                                                      (44)
mem_sched      ``u_fg_row_start``                     ``blk_row_buffer``, ``blk_row_slot``,             ``row_done``                                        clk_div2
                                                      ``blk_field_start``, ``blk_ref_valid`` (8)
vector_store   ``u_fg_read_data``                     ``read_data`` (64)                                ``pending``                                         clk_div2
fill_pack      ``u_fg_fill_word``                     ``fill_kind``, ``fill_slot``, ``fill_word``,      ``word_out``                                        clk_div2
                                                      ``fill_data`` (90)
fill_pack      ``u_fg_gather``                        ``gather`` (50)                                   ``emit``                                            clk_div2
fill_pack      ``u_fg_word_samples``                  ``word_samples`` (50)                             ``accept``                                          clk_div2
stream_out     ``u_fg_stripe_record``                 ``bl_sample``, ``bl_c2d``, ``bl_pos``,            ``issue``                                           clk_div2
                                                      ``bl_line``, ``bl_buffer``, ``bl_slot`` (36)
stream_out     ``g_ring[i].u_fg_ring_entry``          ``ring_y``, ``ring_c``, ``ring_tag``,             record written to entry ``i``, or its stripe        clk_div2
                                                      ``ring_end``, ``ring_ready`` of entry ``i``       result returns (``ring_tag`` and ``ring_end``
                                                      (16 x 26)                                         load on the write only)
stream_out     ``u_fg_output_settings``               ``cfg_quad_cap``, ``cfg_en_3d``,                  ``pop & ring_tag[head][3]``                         clk_core
                                                      ``cfg_comb_threshold``, ``cfg_chroma_limit``
                                                      (28)
stream_out     ``u_fg_output_progress``               ``done_sent``, ``out_field``, ``out_line``,       ``pop & (ring_tag[head][3] | ring_end[head])``      clk_core
                                                      ``op_toggle``, ``op_field_done``, ``op_field``,
                                                      ``op_active_index`` (25)
stream_in      ``g_slot[e].u_fg_word_slot``           ``word_slot[e]``, one gate a slot (5 x 12)        record packed into slot ``e``                       clk_div4
stream_in      ``u_fg_search_settings``               ``cfg_noise_floor``, ``cfg_rate_gain``,           ``take & first_in_field``                           clk_div4
                                                      ``cfg_dist_shift``, ``cfg_nopenalty`` (27)
stream_in      ``u_fg_word_event``                    ``wr_toggle``, ``wr_field``, ``wr_line``,         ``take & (closing | word_full)``                    clk_div4
                                                      ``wr_word``, ``wr_data`` (84)
stream_in      ``u_fg_line_event``                    ``ld_line``, ``ld_active``, ``ld_active_index``   ``take & closing``                                  clk_div4
                                                      (19)
stream_in      ``u_fg_field_event``                   ``fd_field``, ``fd_count`` (11)                   ``take & field_end``                                clk_div4
comb2d         ``u_fg_word``                          ``word``, ``word_line_start``,                    ``!restart & (!word_valid | word_done)``            clk_div4
                                                      ``word_field_start`` (66)                         ``& (or_toggle != or_seen)``
comb2d         ``u_fg_pair_low``                      ``pair_low`` (14)                                 ``record_take & (pair_slot == 0 | !line_open)``     clk_div4
comb2d         ``u_fg_pair_high``                     ``pair_high`` (14)                                ``record_take & pair_slot != 0 & line_open``        clk_div4
comb2d         ``u_fg_job_stage``                     ``a_*`` and ``b_*`` job stages (76)               ``frame_end``                                       clk_div4
comb2d         ``u_fg_upper_word``                    ``upper_word`` (28)                               ``phase == 1``                                      clk_div4
comb2d         ``u_fg_centre_word``                   ``centre_word`` (28)                              ``phase == 2``                                      clk_div4
comb2d         ``g_fifo[i].u_fg_fifo_entry``          ``fifo[i]``, one gate an entry (2 x 24)           ``b_drain`` with a record for entry ``i``           clk_div4
regfile        ``u_fg_bank0``                         ``en_3d``, ``idle_enable``, ``scratch`` (18)      ``access_write & access_bank[0]``                   clk_div4
regfile        ``u_fg_bank1``                         the search and comb settings of bank 1 (54)       ``access_write & access_bank[1]``                   clk_div4
regfile        ``u_fg_bank3``                         ``mem_base``, ``mem_outstanding`` (9)             ``access_write & access_bank[3]``                   clk_div4
regfile        ``u_fg_read_back``                     ``reg_rdata`` (16)                                ``access_read``                                     clk_div4
=============  =====================================  ================================================  ==================================================  =========

The 103 fine gates of the top clock 5,924 of its 8,920 flops (final netlist
of rel12). Registers of a bank that a write leaves alone keep their own
register-index condition below the bank's gate. The top bits of ``fill_data`` are constant and are not counted.

Some groups are left ungated on purpose. ``activity_mon`` and the input port
stage of ``stream_in`` run on ungated clk_core, and the quiet counter loads in
every cycle at full load. The pointers, counters, event copies and pending
flags of every unit load in most cycles or clear on ``restart``. The scheduler's
read tags and the stream ring's pending entries are 2 and 4 bits an entry, below
the 8 flops a gate needs. The performance counters and ``FLAGS`` of the register
file are written in every cycle.

Memories
--------

============  ==================================  =====  ==========  ===========================
memory        macro                               count  clock       contents
============  ==================================  =====  ==========  ===========================
window bank   RM_IHPSG13_1P_256x64_c2_bm_bist     16     clk_core    reference and current slots
vector store  RM_IHPSG13_1P_1024x64_c2_bm_bist    1      clk_div2    previous field's vectors
line delay    RM_IHPSG13_1P_1024x32_c2_bm_bist    1      clk_div4    two stream lines
read FIFO     RM_IHPSG13_2P_256x32_c2_bm_bist     2      clk_mem,    256 DRAM words
                                                         clk_div2
============  ==================================  =====  ==========  ===========================

The slow-corner read access is 5.15 ns for the 256x64, 7.27 ns for the 1024x64
and 1024x32, and 5.25 ns for the 2P, so window read data is captured at the bank
pins and the two large memories run on divided clocks. The wrappers
(``sram_*``) tie the BIST inputs inactive, the bit mask to all ones, and
``A_DLY``/``B_DLY`` to 1.

The vector store holds one word per block position ``12r + b``; lane ``k`` (bits
``[16k + 15 : 16k]``) is stripe ``k``'s vector: ``dx`` in [5:0], ``dy`` in
[8:6], rating in [12:9], valid in [13], and in [15:14] the field number modulo
4 that wrote it. A lane is a valid previous vector when its valid bit is set,
its field number is one less than the current field's, the previous field had
this block row and its search wrote the row, and the current field is not the
first after a restart. The field number alone would pass a row that no search
wrote for four fields, so the scheduler also keeps a flag for each block row in
two banks, one for each field parity. A bank is cleared when the fill moves on
to a field of its parity, and a row's flag is set once the row's search has
written its block 11 while the search's field is the fill field or the one
before. The bank of the previous field then holds exactly the rows that its
search wrote, so a row written two or more fields ago never passes. The line delay holds two
records with their line-start and field-start marks per word, so each stream
line takes up to 512 words.

Physical plan
-------------

Stripe
~~~~~~

The stripe's outline follows from a starting utilization of 52% at an aspect
of 1:2. Its standard cells with scan flops take 416,878 um2 at the floorplan
and its four banks 372,722 um2, so the core needs
``(416,878 + 372,722) / 0.52 = 1,518,462`` um2. With a 5 um margin on every
side at 1:2, on the site and row grids, the stripe is 876.48 x 1,752.66 um and
its core 866.40 x 1,742.58 um (52.30%).

The four banks stand at the north end turned on their side (R90 and R270), as
two pairs of 118.78 x 784.48 um columns. The two banks of a pair face each other
across a 90 um channel, where the registers that capture their read data and
drive their inputs are placed beside the pins and fixed, with a 10 um keep-out
around every bank. The channels open south into the search engine, and all
signal pins are on the south edge. Signals route on Metal2 to Metal5. The grid
has Metal1 rails and TopMetal1 straps at a 36 um pitch, which are the stripe's
supply pins. The turned banks' Metal4 supply pins run east to west, so the
TopMetal1 straps reach them with stacked vias. The rows of a channel stop 10 um
short of each bank, and at that pitch a channel's VSS rails ended 33 um from
their nearest VSS strap, where the capture registers draw most. So the grid
script adds a strap of a supply inside any row segment whose rail ends lie more
than 22 um from a strap of that supply: one VSS strap in the first channel and
one VDD strap in the second. A regular pitch of 30 um would have done the same,
but its via stacks over the banks blocked Metal5 there and the global route
overflowed.

Top
~~~

The four stripes sit in a row along the north edge, 19.68 um apart (20 um
rounded down to the site grid so that the stripes' tracks line up with the
top's), with a 40 um margin to the die edge. The band of top logic and SRAMs,
580 um high, runs along the south edge. With the stripe outline of 876.48 x
1,752.66 um the die is ``4 x 876.48 + 3 x 19.68 + 2 x 40 = 3,644.96`` um wide
and ``1,752.66 + 580 + 40 = 2,372.66`` um high, which the site and row grids
make 3,645.12 x 2,372.58 um, 8.648 mm2 at 1.54:1. In the band the line delay, the vector store and the read-FIFO
pair sit on the south edge as the floorplan script places them, the memory pins
are on the south edge and the clock, reset, stream and scan pins on the west
edge. The top adds a TopMetal2 grid, joined to the stripes' TopMetal1 pins.

Release 2.2 raises the band to 670 um. Its 48-word write queue adds about
0.3 mm2 of cells to the band, which at 580 um held them at 64% of its free area
(41.5% before) and could not be routed. With the outline of 2.0 (stripes of
856.32 x 1,712.34 um) the die is then 3,564.48 x 2,422.14 um, 8.634 mm2 at
1.47:1, within the frozen area of 8.648 mm2. The channel between the two
read-FIFO macros, which face each other across it, widens from 60 to 100 um, so
that their data pins and the logic between them find routing room beside the
write queue. The vector store moves east of the read-FIFO pair (its west
edge at 2,630 um), because the scheduler's clock tree had to reach its
read-data registers from the scheduler's other logic by the memory port and
set a balance target above 5.1 ns. West of the pair it would stand on the
memory pins' logic.

Clock latency and IR budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stripe's tree starts at a ``sg13g2_buf_16`` beside each of its two root
gates, and the tree builder's own balancing across gates is not used, because it
read the divided clock's latency from the generated clock and put 5 ns of delay
in front of the ``clk_div2`` gate. The 266 registers in each bank channel get a
tree of their own, rooted at a ``sg13g2_buf_16`` in the channel's south mouth
and fed from the root buffer through three more, one every 250 um. The tree
builder clusters by distance alone, and with the channel registers on the main
tree one branch fed both channels, so its nets ran around the banks from one
channel to the other and those registers came 1.6 ns late. The flow then
measures the mean arrival of every branch below each root buffer and puts one
``sg13g2_buf_8`` in front of a branch for every 0.1 ns that it is early. In the
stripe the branches are balanced to the latest, the core registers, at a mean of
2.08 ns from the stripe's clock pin at the slow corner (placement estimate),
well over the first budget of 1.3 ns, because the tree branches by two at every
level and is nine buffers deep. A register that the builder left on a tree net
above the leaves, more than 100 um from the net's buffer, gets a leaf buffer
beside it. The top balances every one of its own branches, the ``yc_*`` port
registers among them, to the stripes' clock pins plus the stripes' latency (the
middle of the clock tree paths in the stripe's slow view, 1.86 ns), which came
to a mean of 3.96 ns from the ``clk_core`` pin. The limit is 5.1 ns to any sink.
On the routed database the ECO moves each SRAM's clock toward the middle of the registers that drive and capture it, with a buffer for each 0.1 ns that it is more than 0.2 ns early, since the placement estimate gives long clock wires more delay than they have once routed. Port budgets count from that arrival (:doc:`integration`). Where a sink arrives within 0.1 ns of the 5.1 ns limit, the ECO also takes the tree stage's delay buffers out of the chain above it, one for each 0.1 ns. On 2.1 the fine gate of the previous-field vectors, whose 44 registers lie along 1.75 mm of the band, set the top's balance target at 4.81 ns, and one buffer came out of the chain of the top's ungated clk_core registers and one out of the stream output's. Skew must stay
within 0.6 ns inside each synchronous clock and between clocks at crossing
flops, across the hierarchy. The static IR-drop limit of 3% per rail is split
as 1.5% in a stripe and 1.5% in the top, because the drops add.

Scan
~~~~

Each stripe has four chains and the top eight, into which the stripes' chains
are stitched. The top's RTL links the stripes' sixteen chains so that they lead
the seven clk_core chains, two or three in a row, which keeps the stripes'
scan pins the same in the RTL and the layout. Chains are ordered by clock with a lockup latch
(``sg13g2_dllrq_1``) at each change of clock. The top's clk_mem registers form
a chain of their own, so that no chain crosses between clk_mem and the clk_core
family, and no chain ends on a synchronizer's first stage.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small logic fix after the base layers
are fixed can be made in metal alone. They come in islands of 17 cells:

====================  =====  =============================================
cell                  count  typical use in a fix
====================  =====  =============================================
``sg13g2_inv_2``      2      invert a term, or an inverter pair as a delay
``sg13g2_nand2_2``    2      gate a signal, decode a term
``sg13g2_nor2_2``     2      gate a signal, decode a term
``sg13g2_a21oi_1``    1      AND-OR, a qualified set or hold term
``sg13g2_o21ai_1``    1      OR-AND, a qualified clear term
``sg13g2_xor2_1``     1      polarity, compare, parity
``sg13g2_mux2_1``     1      select a source, a bypass
``sg13g2_buf_2``      1      split a load
``sg13g2_buf_8``      1      repower a long net or a clock branch
``sg13g2_sdfrbpq_1``  1      one state bit with reset
``sg13g2_tielo``      4      hold every spare input low
====================  =====  =============================================

Each level gets 24 islands, 408 cells, which was 1.59% of the standard cells at
placement in both the stripe and the top, and 1.45% of the stripe's and 1.43% of
the top's placed standard cells in the final layout (run rel7). The number follows from the
regions where late fixes are expected, with islands about 100 um apart in the
larger regions so that a fix finds a gate of each kind within a short wire:

=========  ===============================  =======  ==========================================
level      region                           islands  placement
=========  ===============================  =======  ==========================================
stripe     block rater                      8        4 x 2 grid, about 120 x 100 um pitch
stripe     blend                            6        3 x 2 grid, about 40 x 55 um pitch
stripe     fetch and phase fix (output)     10       4 x 3 grid, about 100 x 100 um pitch
top        register file                    4        one row, about 85 um pitch
top        packet parser                    4        2 x 2 grid, about 75 x 60 um pitch
top        memory port                      4        3 x 2 grid, about 135 x 130 um pitch
top        band under the stripes' pins     12       three a stripe, at 0.2, 0.5 and 0.8 of its
                                                     width, 90 um below its south edge
=========  ===============================  =======  ==========================================

The placement stage inserts them after global placement and design repair, and
before legalization. A region's grid covers the middle 80% of its placed cells
in x and y, so that the grid follows the placer rather than fixed coordinates.
The band's islands stand below the band register stages, whose clock leaves run
along the stripes' south edges. An island that would come within 20 um of a
clock gate or the clock generator moves away from it, and no spare may stand
within 10 um south of a window bank or inside the bank columns and their
channels; the stage stops if one does, or if legalization moves a spare more
than 40 um from its island. Clock trees are built after the spares are placed,
so their buffers are placed around the islands.

Every spare input is tied low through the island's tie cells (at most seven
inputs each, under the fanout limit of 8), and every output is open. An unused
spare flip-flop has its clock, data, scan and reset pins tied too, so it holds
0, is on no clock tree and on no scan chain. Gates and tie cells are marked
dont_touch, so that repair and the ECO stages never size, buffer or remove
them. The flip-flop is not, because the clock tree builder stops on a
dont_touch register. The size report counts the spares in a row of their own.

A metal-only fix may change Metal1 to Metal5 and the vias between them. The
base layers (active, poly, contacts) and the cells' places stay exactly as they
are, fill included, and TopMetal1 and TopMetal2, which carry the supply grid,
are not touched. A fix disconnects a spare's inputs from its tie net and joins
them, and its output, to the nets of the fix. A spare flip-flop takes its clock
from a leaf clock net of its domain nearby, and every net that a fix joins
must stay within the fanout limit of 8, the clock included. Two flip-flops on
one leaf therefore need a leaf of at most six loads, or one of at most seven
through an island's ``sg13g2_buf_8`` that feeds both. The reset comes from the
``RESET_B`` net of a neighbouring register of the same domain and the scan
enable from a neighbour's ``SCE`` net, each with room for the new loads, or
through a spare ``sg13g2_buf_2``.

A used spare flip-flop joins a chain of its clock, so the level stays full-scan.
The fix takes its ``SCD`` from a flop of that chain and moves the next flop's
``SCD`` onto its ``Q``, so the chain grows by one flop. A fix with flops traces
the chains on its own result and writes its own ``scan_chains.json``, and the
scan shift simulation runs on that result. If the new hops cannot meet hold at
the fast corner with spares alone, the flop stays off the chains and the fix
says so.

A patch file names the spares, the nets that their pins join and the pins of
the design that move onto them. ``make metal-eco`` applies one to a finished
level as a trial, and a named change that a release carries has its own rules
and folder (release 1.2 made revision 3 of the register map so). Either reroutes
only the nets that the patch touched.

Revision 3
~~~~~~~~~~

Revision 3 of the register map adds ``FLAGS.REF_LOST``. The register file keeps
a copy of ``ref_valid`` on clk_div4 and sets the flag on the edge where the copy
is 1 and ``ref_valid`` is 0, with the write-one-to-clear rule of the other
flags, and ``CAPABILITY`` reads version 3 (:doc:`interface`, Register map).
Release 1.2 made it in metal on eight spare cells of the register file's islands
of the 1.1 top, with the RTL as a patch on a copy of the sources
(``runs/rev3_layout.rst``). From release 2.0 on it is part of the RTL, and the
layout is built from it like the rest of the logic.

Size
~~~~

The plan estimated about 78,000 cells: 16,000 a stripe and 14,000 for the top's
own logic. The first synthesis (run "first synthesis", ``LANES`` 16) gave
24,465 a stripe and 21,714 in the top, about 119,600 in all. The later counts
below are standard cells from the build clean3 and the release runs rel6
(release 1.0) and rel7 (release 1.1), from ``make size-report``. The 20
SRAM macros, four in each stripe and four in the top, come on top of them, and
the whole block is four stripes and the top's own logic.

=========================================  ==========  ==========  ============
cells (run)                                stripe      top's own   whole block
=========================================  ==========  ==========  ============
plan                                       16,000      14,000      78,000
synthesized netlist (first synthesis)      24,465      21,714      119,574
synthesized netlist (clean3)               23,501      22,472      116,476
final netlist, placed (clean3)             27,885      28,278      139,818
synthesized netlist (rel6)                 23,501      22,506      116,510
final netlist, placed (rel6)               27,879      28,219      139,735
synthesized netlist (rel7)                 23,501      22,506      116,510
final netlist, placed (rel7)               28,219      28,630      141,506
=========================================  ==========  ==========  ============

Between synthesis and the final netlist the floorplan step removes the 1,903
buffers that synthesis put in a stripe (1,618 in the top) and turns every flop
into its scan twin, and the later stages add the buffers, tie cells and diodes
below. Fill is counted apart, and the flow places no tap or decap cells.

=========================================  ==========  ==========  ==========  ==========
final netlist                              stripe      top's own   stripe      top's own
                                           (rel6)      (rel6)      (rel7)      (rel7)
=========================================  ==========  ==========  ==========  ==========
synthesized logic, scan flops included     21,593      20,899      21,593      20,899
clock tree buffers and loads               1,378       1,307       1,380       1,331
hold buffers                               861         465         849         489
repair and port buffers                    3,251       3,891       3,249       3,883
scan lockup latches and chain buffers      5           23          5           23
spare cells with their tie cells           0           0           408         408
tie cells                                  439         525         439         525
antenna diodes                             352         1,109       296         1,072
placed standard cells                      27,879      28,219      28,219      28,630
fill                                       58,412      84,045      58,015      83,729
=========================================  ==========  ==========  ==========  ==========

The sign-off size check counts the synthesized cells without buffers and ties,
21,584 a stripe and 20,823 in the top (clean3), against the specification's
planned 32,000 and 28,000 and its bar of 1.5 times those.

Most of a stripe is registers and the logic that loads them, not the lanes. The
size report charges every combinational cell of the synthesized stripe to the
register group that most of its fan-out reaches:

====================================================  ======  =========  =====
function (clean3, synthesized stripe)                 cells   registers  share
====================================================  ======  =========  =====
current-block registers and luma estimates            6,046   896        25.7%
record path (fetch, phase fix, blend)                 5,195   840        22.1%
block rating (vector history and divider)             4,052   715        17.2%
SAD lanes (differences, adder trees, compare)         2,822   298        12.0%
segment alignment and bank control                    2,388   207        10.2%
bank input registers                                  1,381   329        5.9%
search control                                        1,080   234        4.6%
port registers                                        283     227        1.2%
bank capture registers                                240     240        1.0%
====================================================  ======  =========  =====

The current block alone holds 704 luma-estimate registers (4 lines of 16
11-bit estimates) and 176 operand registers, with their adders and load
multiplexers. Scan costs few cells, because each of the 3,986 flops of a stripe
becomes a scan flop one for one and only 5 lockup latches and chain buffers are
added, but it costs area: the scan flops take 57,858 um2 more than plain ones
in a stripe and 71,437 um2 in the top (clean3).

``LANES`` stays at 16. At 16 lanes a block search takes 992 core cycles and a
row of 12 blocks 11,904, against the 35,000 core cycles of the four NTSC lines
in which the next row arrives. While a field's rows arrive the search is busy a
third of the time, and each row ends over two lines ahead of the 8-line output
lag. At 8 lanes a block takes 1,984 cycles and a row 23,808, which ends about
6.9 lines after the row's first line arrived, and past the lag at the bench's
record rate, so the output would underrun. It would save only about 820 generic
cells a stripe (15,905 to 15,087 before mapping, first synthesis), because the
lanes are an eighth of the stripe. 32 lanes take 512 cycles a block but add
about 3,500 generic cells a stripe (19,387), for a margin that 16 lanes already
give. Of the counts that the search supports (8, 16 and 32, the range that the
requirements accept), 16 is the smallest that keeps the schedule.
