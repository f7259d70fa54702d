Jabiru-YC interface
===================

This document gives what is seen at the ports and registers of ``jyc_top`` and
of the stripe partition ``jyc_stripe``, fully enough to verify from. The
processing behind them is in :doc:`spec`.

Top ports
---------

All ports are synchronous to the clock named, sampled and driven on its rising
edge. Every output is driven from a flip-flop.

===================  ===  =====  ========  ===============================================
port                 dir  width  clock     meaning
===================  ===  =====  ========  ===============================================
clk_core             in   1                main clock, 137.5 MHz
rst_n                in   1                asynchronous reset of the core domains, active low
cin_sample           in   10     clk_core  composite sample
cin_tag              in   2      clk_core  0 blanking, 1 burst, 2 active picture, 3 packet word
cin_valid            in   1      clk_core  a sample is present; at least 8 cycles apart
cin_line             in   1      clk_core  first sample of a line (with cin_valid)
cin_field            in   1      clk_core  first sample of a field (with cin_line)
cin_odd              in   1      clk_core  not used, the reference is always field f - 2
yc_y                 out  10     clk_core  luma
yc_c                 out  10     clk_core  chroma, two's complement
yc_tag               out  4      clk_core  [1:0] tag, [2] line start, [3] field start
yc_valid             out  1      clk_core  an output record is present
clk_mem              in   1                memory clock, 133 MHz
rst_mem_n            in   1                asynchronous reset of the clk_mem domain, active low
mem_req_valid        out  1      clk_mem   request present
mem_req_ready        in   1      clk_mem   request taken in this cycle if valid
mem_req_write        out  1      clk_mem   1 write, 0 read
mem_req_addr         out  24     clk_mem   64-bit word address
mem_req_wdata        out  64     clk_mem   write data
mem_rsp_valid        in   1      clk_mem   read data present
mem_rsp_ready        out  1      clk_mem   read data taken in this cycle if valid
mem_rsp_rdata        in   64     clk_mem   read data, in request order
test_mode            in   1      static    1 in scan shift mode
scan_en              in   1      clk_core  scan shift enable
scan_in              in   8      clk_core  chain inputs
scan_out             out  8      clk_core  chain outputs (0 until chains are stitched)
===================  ===  =====  ========  ===============================================

Composite in
~~~~~~~~~~~~

A record is accepted in every cycle with ``cin_valid`` high, from the field
mark that follows a restart on. Records before that mark are dropped, and so
are records on the first edges after a reset (see First transfers after a
reset). ``cin_line`` and ``cin_field`` are read only with
``cin_valid``. Input has no back-pressure.

Y/C out
~~~~~~~

``yc_valid`` is high for one cycle per output record, and the other outputs are
only meaningful then; they hold 0 otherwise. Output records leave in input
order. After a restart the first record out is the restart's field mark, with
``yc_tag[3]`` set. With lines of equal length, an output record is sampled on
Y/C out on the seventh clk_core edge after the edge that samples the input
record that released it. A line much
longer than the one before it (by more than about 20 records) makes the output
late by about 6 core cycles for each extra record, since its words are read back
at the rate of the shorter line's release; the order is kept and the lag
recovers over the following lines, by about 56 core cycles in each active line
of 800 records after the first. For example, on the latency bench
(``tests/latency/run.sh``) the six lines that follow a line of 900 records among
lines of 800 start 478, 222, 166, 110, 54 and 0 core cycles late.

Active lines of other lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A front end can deliver active lines with fewer or more than 768 active records
while it locks to a new source, at a tape head switch, or from a non-standard
source. The active records of a line must still form one run. Such a line is
handled as follows:

* A short line of ``n`` active records (``n`` < 768) takes positions 0 to
  ``n - 1``, and positions ``n`` to 767 read as 0 wherever the picture is read:
  in its own field's search and fetch, and as reference lines of the field two
  later.
* A long line keeps its first 768 active records as positions 0 to 767. The
  records after them have no position. They leave with ``yc_y`` = clamp(``s -
  yc_c``, 0, 1023), so that Y + C = s away from the clamps, but how the sample
  is split between Y and C is not specified.
* The position restarts at 0 at every line start, and every such line counts
  as one active line of its field (block rows, ``N`` and padding).

Every record still leaves in input order with its tag and marks, and every
other record is processed as usual, so the lines after an odd one and the next
fields come out exactly as they would after a line of 768 records. For example,
a 700-record line in mid-field leaves its 700 records, each block that holds
positions 700 to 767 of it is rated against a dark edge there, and the next line
starts again at position 0 in stripe 0.

Memory port
~~~~~~~~~~~

Requests and responses use valid/ready. A presented request holds all its
fields stable until it is taken, even across a reset of the core domains.
Read data returns in request order, one word per response; there is no
response to a write. The block keeps at most ``MEM_OUTSTANDING`` reads owed and
never more than the read FIFO has room for, so ``mem_rsp_ready`` is high
whenever the port is out of reset. A read holds one of the ``MEM_OUTSTANDING``
credits from its issue until its data is taken from the read FIFO, so reads
never wait in the request FIFO for that limit.

The input closes a DRAM word whenever five records have come in or a line
ends, so at most one word every 8 core cycles (lines of one record), and it
cannot be held back. Each word waits in a write queue of 48 words until the
request FIFO takes it. Reads are issued only while the queue is empty and never
fill more than two of the request FIFO's four entries, so 50 words fit in the
block while ``mem_req_ready`` is low, which is 2.9 us (387 clk_mem cycles) of
input at the fastest word rate. The controller may hold ``mem_req_ready`` low
for up to 300 clk_mem cycles (2.26 us) at a time and on at most 320 of any
1,000 consecutive clk_mem cycles, and stalls of more than 40 cycles must start
at least 1,000 cycles apart. The worst pattern is a stall of 300 cycles, one
ready cycle, and a stall of 20. About 42 words close in those 321 cycles, so the
limit keeps about a sixth of the block's room in hand at any line length and
any ``MEM_OUTSTANDING``. DRAM writes are therefore never lost, at any setting.
The integration notes derive the limit from what a shared DRAM controller does.

A longer stall fills the queue, and each word that closes while it is full is
dropped. Its DRAM word keeps the samples written four fields earlier, and
those reach Y/C out and every window that reads the line. No flag is set.
Writes and reads are ordered as issued; a line is read back only after all of
its words were taken as writes. The block may read words past the last word of
a line, fewer than its ``MEM_OUTSTANDING`` limit and never past the line's
256-word place in its own field buffer, and discards them. Over the cases of
the latency bench (``tests/latency/run.sh``) it read up to 7 such words at the
reset value 8 and up to 12 at 15.

Packets and registers
---------------------

Packet format
~~~~~~~~~~~~~

A packet is three consecutive records with tag 3 within one line: a header and
two data words. A run of tag-3 records is read as consecutive packets of three.

=======  ================================================================
word     contents
=======  ================================================================
header   [9:8] operation (2 write, 1 read), [7:6] bank, [5:2] register,
         [1:0] 0
data 1   [9:8] 0, [7:0] value bits 15:8
data 2   [9:8] 0, [7:0] value bits 7:0
=======  ================================================================

A write takes effect when its second data word is accepted. A read acts when
its header is accepted: it samples the register, and clears it if it is a
clear-on-read register. Its two data words leave on Y/C out with the value in
bits [7:0] and 0 in bits [9:8], whatever the packet carried there.

A packet is malformed when its header has an operation of 0 or 3 or non-zero
bits [1:0], or when it is a write with non-zero bits [9:8] in a data word. The
one or two records left at the end of a run (ended by a record of another tag or
by a line start) are malformed too. A malformed packet changes no register,
sets ``FLAGS.MALFORMED``, and leaves on Y/C out unchanged. The one exception is
a read header left at the end of a run: the read has already acted, and its
leftover words leave unchanged.

Register map
~~~~~~~~~~~~

Registers are 16 bits. Unlisted registers and bits read 0 and ignore writes.
Access types: RW read-write, RO read-only, W1C write one to clear (a hardware
set in the same cycle wins), RC clear on read. RO and RC registers ignore
writes.

====  ===  ================  ======  ====== ========================================
bank  reg  name              access  reset  fields
====  ===  ================  ======  ====== ========================================
0     0    CTRL              RW      0x0003 [0] EN_3D, [1] IDLE_EN (allow idle gating)
0     1    CAPABILITY        RO      0x03xx [5:0] LANES, [11:8] version (3)
0     2    SCRATCH           RW      0x0000 [15:0]
1     0    NOISE_FLOOR       RW      0x0100 [15:0]
1     1    RATE_GAIN         RW      0x0003 [2:0]
1     2    DIST              RW      0x0041 [3:0] DIST_SHIFT, [7:4] NOPREV_PENALTY
1     3    QUAD_CAP          RW      0x0008 [4:0], values above 16 act as 16
1     4    COMB_THRESHOLD    RW      0x0040 [10:0]
1     5    CHROMA_LIMIT      RW      0x0020 [10:0]
2     0    STATUS            RO      0x0000 [0] reference valid, [1] memory port up,
                                            [2] locked, [3] search busy
2     1    FLAGS             W1C     0x0000 [0] UNDERRUN, [1] OVERRUN, [2] PORT_DOWN,
                                            [3] MALFORMED, [4] FIELD (a field mark seen),
                                            [5] REF_LOST (reference dropped)
3     0    MEM_BASE          RW      0x0000 [4:0] DRAM address bits 23:19
3     1    MEM_OUTSTANDING   RW      0x0008 [3:0] reads owed at most, 0 acts as 1
3     2    PERF_BLOCKS       RC      0x0000 [14:0] blocks searched by stripe 0, with
                                            or without a valid reference, [15] overflow
3     3    PERF_BUSY         RC      0x0000 [14:0] frames of 16 core cycles in which
                                            stripe 0 searched, with or without a valid
                                            reference (about 745 a row at 16 lanes),
                                            [15] overflow
3     4    PERF_FIELDS       RC      0x0000 [14:0] fields accepted, [15] overflow
====  ===  ================  ======  ====== ========================================

The ``PERF_BUSY`` rate in the table is that of the workload case on the latency
bench (``tests/latency/run.sh``).

The search settings (``NOISE_FLOOR``, ``RATE_GAIN``, ``DIST``) of a field are
the values in effect when its first active record is accepted. The output
settings (``QUAD_CAP``, ``COMB_THRESHOLD``, ``CHROMA_LIMIT`` and ``EN_3D``) of
a field are the values in effect when its field mark leaves on Y/C out. A write parsed in the same
stream line as either point may or may not apply to that field. A
clear-on-read counter that is read in the same cycle as it counts returns the old
value and keeps the new count (it reads 0 plus that count after). A counter that
passes 0x7FFF wraps and sets its overflow bit, which stays until read. A write
of one to a W1C flag in the cycle in which hardware sets it leaves it set.
``FLAGS.FIELD`` and ``PERF_FIELDS`` take a field mark in stream order with the
packets around it. A read whose header is the mark or follows it sees the mark,
and a write of one to ``FIELD`` that completes after the mark clears it, however
close behind the mark it comes.

``FLAGS.REF_LOST`` is set when ``STATUS`` bit 0 (reference valid) falls while
``rst_n`` is high, so that software which polls less often than once in two
fields still sees every field pair that was only 2-D combed. The register file
keeps a copy of ``STATUS`` bit 0, taken on every clk_div4 edge and cleared by
``rst_n`` together with the flag, and sets the flag on the clk_div4 edge on
which the copy is 1 and ``STATUS`` bit 0 is 0. The reference only ever drops on
a clk_div4 edge, the one on which the scheduler takes a restart. If that is
edge ``n``, a ``STATUS`` read that samples on edge ``n`` still returns bit 0 as 1
and one on edge ``n + 1`` returns 0, while ``REF_LOST`` is set on edge ``n + 1``
and first reads 1 in a read that samples on edge ``n + 2``. A write of one to
bit 5 that applies on edge ``n + 1`` leaves the flag set, and one that applies
on a later edge clears it.

Two restarts drop a valid reference and set the flag: ``rst_mem_n`` alone and
an idle stop. At an idle stop the reference drops on edge ``n``, the first
clk_div4 edge after the 4,096 quiet cycles end, and the last clk_div4 edge
before the root clock gates close is ``n + 3``, so the flag is set before the
clocks stop and reads 1 after the wake. No restart of the wake itself can
set it, since the reference is already invalid then. ``rst_n``, alone or with
``rst_mem_n``, clears the flag and its copy, and after it the reference stays
invalid for two fields, so a port that is late after ``rst_n`` sets nothing.
Ordinary field advances and search overruns leave the reference valid and the
flag clear. ``STATUS`` bit 0 rises again when the scheduler has filled the
windows for the block rows of the second field after the restart and turns to
the next field (rows that it could not do in time are dropped, as Fill order in
the specification describes). That happens some time after the third field's mark, and how
long after depends on the fields' lengths and on the memory's read latency, so
the rise has no fixed edge. A restart before it drops no valid reference and
sets nothing.

Register map revisions
~~~~~~~~~~~~~~~~~~~~~~

Software tells the revisions apart by ``CAPABILITY`` bits [11:8].

========  =======  ===========================================================
version   release  difference
========  =======  ===========================================================
2         1.1      no ``REF_LOST``: ``FLAGS`` bit 5 reads 0 and ignores writes
3         1.2      ``FLAGS.REF_LOST``
========  =======  ===========================================================

Release 1.2 is release 1.1's layout with the register file's change made in
metal on spare cells, so both releases share every other register, timing and
port. For example, a ``CAPABILITY`` read on a 16-lane block returns 0x0210 in
revision 2 and 0x0310 in revision 3.

The block reads about three words for every word it writes, about 0.09 words
per clk_mem cycle at the NTSC rate and 0.1 at the bench's. Since reads flow at
``MEM_OUTSTANDING`` words per read latency, operation at the NTSC rate needs
``MEM_OUTSTANDING`` of at least the controller's read latency in clk_mem cycles
divided by 10. On the latency bench (``tests/latency/run.sh``, latencies in
steps of 5 cycles, requests taken in nine cycles of ten), the reset value 8
keeps up with a fixed read latency of 85 cycles at the NTSC rate and of 70 at
the bench's faster rate. With less, the fills fall behind and the search
overruns, and below about a third of the needed rate the output underruns as
well (``FLAGS.OVERRUN`` and ``FLAGS.UNDERRUN``).

``MEM_BASE`` and ``MEM_OUTSTANDING`` are copied into the clk_mem domain by a
toggle handshake with the data held stable. Whenever either end of the
handshake leaves reset, both settings are sent again, so the clk_mem copy always
equals the read-back after one handshake time (under 20 clk_mem cycles). A new
``MEM_BASE`` applies to the next field.

Resets and errors
-----------------

No port accepts a transfer while the logic behind it is in reset.

``rst_n`` alone
    Input records are dropped, Y/C out is idle, the registers return to their
    reset values, and no new memory requests are issued. The memory port sees
    the core reset through a synchronizer on ``clk_mem``, so a request can
    still leave the request FIFO on the first two clk_mem edges after ``rst_n``
    falls, counted from the first edge that samples it low, and none leaves it
    from the third edge on. Such a request is presented as usual, or dropped if
    it waits behind a presented one. A request already presented stays
    presented until taken. ``mem_rsp_ready`` stays high while
    responses are owed, and those responses are discarded. Both FIFOs stay in
    reset until no request is presented and no response is owed. After
    ``rst_n`` rises the block waits for the next field mark and restarts
    there, with the reference invalid for two fields.

``rst_mem_n`` alone
    ``mem_req_valid`` and ``mem_rsp_ready`` are 0 while it is low, and
    ``FLAGS.PORT_DOWN`` is set. The flag and the restart below need the core
    domains to have seen the port up once since their own reset, so power-up
    in either order leaves the flag clear. A port that is late after ``rst_n``
    is handled as Port late after ``rst_n`` says. The count of owed reads
    survives the reset, and those responses are taken from the first edge on which
    ``mem_rsp_ready`` is high after the reset (see First transfers after a
    reset) and discarded before any new request. The field in flight is
    abandoned: Y/C out stops, and the block restarts at the first field mark
    after the port is up again, with the reference invalid for two fields.

Both resets
    With ``rst_n`` and ``rst_mem_n`` low at the same time, the block forgets
    the reads it is owed, so the memory controller must be reset with them or
    drop those reads before ``rst_mem_n`` rises.

Port late after ``rst_n``
    If the memory port is not up (``STATUS`` bit 1) 16 clk_core cycles after
    ``rst_n`` rises, the block treats it as down. This happens when
    ``rst_mem_n`` is released later, or when a request presented across the
    reset is not yet taken or its responses are still owed. A field that
    starts meanwhile is abandoned, and the block restarts at the first field
    mark after the port is up, with the reference invalid for two fields,
    exactly as after a port reset. ``FLAGS.PORT_DOWN`` stays clear. Whether a
    field mark taken before that restart counts in ``PERF_FIELDS`` and sets
    ``FLAGS.FIELD`` is not specified.

Output underrun
    A released record that is not ready sets ``FLAGS.UNDERRUN``, and it leaves
    as soon as it is ready. The block counts up to 1,048,575 released records
    that have not left and sends them as fast as the read-back brings them.
    Active records still leave at most one per 8 core cycles, so the lag is
    made up mostly in blanking. The block recovers from an underrun of up to one
    field of records (238,875 for NTSC, 524,288 for 512 stream lines of 1,024
    records): every released record leaves, and the output then returns to its
    fixed latency. A deeper underrun is outside the design. From about two fields
    the reference lines in DRAM are overwritten before they are filled, so the
    late fields are combed against the wrong reference, and releases past
    1,048,575 owed records are lost, so the output keeps that part of the lag
    until the next restart.

Search overrun
    A row start that reaches a stripe still searching sets ``FLAGS.OVERRUN``;
    that row gets rating 0 for all its blocks. A block whose line leaves on
    Y/C out before its own search has ended also gets rating 0, without a flag,
    and so does every block of a row that the scheduler drops because it fell a
    field behind (Fill order in the specification). A block never takes
    another row's vector and rating, and the search never stops.

FIFO full
    Cannot occur: requests wait while the request FIFO is full, write words
    wait in the write queue, and reads are issued only with room in the read
    FIFO. Only a stall of ``mem_req_ready`` beyond the limit given under Memory
    port drops write words.

Idle
    With ``IDLE_EN`` set, 4,096 core cycles without ``cin_valid`` stop the
    block as for ``rst_n``, except that registers keep their values. It
    restarts at the next field mark. A record presented three or more clk_core
    edges before edge ``n`` (Register map), the clk_div4 edge on which the
    scheduler takes the restart, is accepted and cancels the stop. A field
    mark that comes later, until the clocks stop, is taken as well and the
    block keeps running. A mark that comes in the 16 cycles of restart before
    the clocks stop restarts the block there. The core domains are stopped while idle,
    so a ``rst_mem_n`` pulse that starts and ends within the idle time does not
    set ``FLAGS.PORT_DOWN``; the restart at the wake covers it.

First transfers after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset passes a two-flop synchronizer in its own clock, so each port starts
on a fixed edge after its reset input rises. Edges are numbered in the port's
own clock, edge 1 being the first rising edge after the reset input rises.
clk_core edges are numbered from the last rise of ``rst_n``. Where an event
comes from the other clock, we count from the first edge of the port's own
clock after that event, and ``K`` is the first clk_core edge after the clk_mem
edge ``M`` on which the port comes up (``STATUS`` bit 1):

* After ``rst_mem_n`` rises, ``M`` is clk_mem edge 5, or the edge after the
  last owed response is taken if that is later.
* After ``rst_n`` alone, ``M`` is the third clk_mem edge counted from the first
  one after clk_core edge 2, or the edge after the presented request and the
  last owed response are taken if that is later (a presented read adds one
  owed response). With both resets it is the later of the two, with no
  response owed.

====================  ==========================  ===========================  ==========================
reset                 composite in                memory response              memory request
====================  ==========================  ===========================  ==========================
``rst_n`` alone       from clk_core edge 3        every edge, since            none new before the first
                                                  ``mem_rsp_ready`` stays 1    word of the restart field
``rst_mem_n`` alone   restart field mark from     from clk_mem edge 4          none on edges 1 to 3, then
                      clk_core edge ``c - 4``                                  as for ``rst_n``
both                  from clk_core edge 3, if    from clk_mem edge 4          as for ``rst_mem_n``
                      ``K`` <= 15
====================  ==========================  ===========================  ==========================

A record on an earlier edge is dropped, and a response on an earlier edge waits
with ``mem_rsp_ready`` low. ``mem_rsp_ready`` is 1 on every clk_mem edge from
edge 4 after ``rst_mem_n`` rises.

After ``rst_mem_n`` alone the restart can drop only on clk_core edges whose
number is 1 modulo 4. It drops on edge ``c``, the first such edge at or after
``K + 5``, and a field mark is taken if it is presented on edge ``c - 4`` or
later, that is 1 to 4 edges after ``K``. An earlier mark is dropped and the
block waits for the next one. With both resets, ``K`` > 15 is the late port
described under Port late after ``rst_n`` above.

The first request after a restart, whatever the reset, is the write of the
field's first DRAM word. Let ``p`` be the clk_core edge that presents the record
that closes that word: the field's sixth record, or the start of line 1 if line
0 is shorter. The word enters the request FIFO on clk_core edge ``W``, the first
edge at or after ``p + 26`` whose number is 2 modulo 4, and ``mem_req_valid``
rises so that the request can first be taken on the fourth clk_mem edge after
``W``. No new request is presented between the restart and that edge. For example,
with the restart field mark on edge 9 and records 8 cycles apart, ``p`` is 49
and ``W`` is 78.

Stripe partition ports
----------------------

All ports are on the south edge. ``fill_`` is launched on the top's clk_div2 and
captured on clk_core; ``vec_prev_``, ``blk_``, ``bl_`` (inputs) and ``cfg_``
are launched and captured on clk_div2; ``vec_new_``, ``st_`` and ``bl_``
(outputs) are launched on the stripe's clk_div2. Every input and output is
registered at the stripe edge.

================= ===  =====  =====================================================
port              dir  width  meaning
================= ===  =====  =====================================================
clk_core          in   1      core clock
clk_div2_en       in   1      division enable; high in the core cycle before a clk_div2 edge
rst_n             in   1      reset from the top's synchronizer, active low
cg_enable         in   1      idle enable of the root clock gates
test_mode         in   1      holds every clock gate open
scan_en           in   1      scan shift enable
scan_in           in   4      chain inputs
scan_out          out  4      chain outputs
fill_valid        in   1      one word, for one clk_div2 cycle
fill_kind         in   1      0 reference, 1 current
fill_slot         in   5      reference slot 0 to 17, or current slot 0 to 7
fill_word         in   6      window word 0 to 37 (current: 2 to 34)
fill_data         in   64     six samples
vec_prev_valid    in   1      one previous vector, for one clk_div2 cycle
vec_prev_block    in   4      block 0 to 11
vec_prev_dx       in   6      signed
vec_prev_dy       in   3      signed
vec_prev_ok       in   1      the previous vector is valid
vec_new_toggle    out  1      flips when a block's result is ready
vec_new_block     out  4      block 0 to 11
vec_new_dx        out  6      signed
vec_new_dy        out  3      signed
vec_new_rating    out  4      rating
vec_new_ok        out  1      searched with a valid reference
blk_row_start     in   1      start the search of a row, for one clk_div2 cycle
blk_row_buffer    in   1      current buffer of the row (current slots 4q to 4q + 3)
blk_row_slot      in   5      reference slot of the row's line 4r, (4r) mod 18
blk_field_start   in   1      the row is row 0 of a field
blk_ref_valid     in   1      the reference field is valid
blk_abort         in   1      level; abandons the search and fetch in progress (restart)
bl_valid          in   1      one active record, for one clk_div2 cycle
bl_sample         in   10     current sample
bl_c2d            in   10     2-D chroma, signed
bl_pos            in   8      local position 0 to 191
bl_line           in   2      line within the block row
bl_buffer         in   1      vector buffer of the row (its search's blk_row_buffer)
bl_slot           in   5      reference slot of the row's line 4r, or 31 (no row)
bl_out_valid      out  1      exactly 32 clk_div2 cycles after bl_valid
bl_out_y          out  10     luma
bl_out_c          out  10     chroma, signed
cfg_noise_floor   in   16     search settings, taken at a row start with blk_field_start
cfg_rate_gain     in   3
cfg_dist_shift    in   4
cfg_nopenalty     in   4      NOPREV_PENALTY
cfg_quad_cap      in   5      output settings, stable while the field is output
cfg_en_3d         in   1
cfg_chroma_limit  in   11
st_busy           out  1      the stripe is searching a row
st_block_toggle   out  1      flips once per block searched
st_overrun_toggle out  1      flips on each search overrun
================= ===  =====  =====================================================

Fill words for the same bank (``fill_word`` equal modulo 4, current words
offset by 2) are at least 24 clk_div2 cycles apart, and any two fill words at
least 6 apart, so each bank needs one pending word. A word is written at the
bank in the next fill cycle of the slot frame.

The top sends the twelve previous vectors of a row before its ``blk_row_start``.
The stripe keeps the vectors and ratings of the two most recent rows, by
``blk_row_buffer``, for the motion-compensated fetch. Each ``vec_new_`` result
stays stable until the next toggle, at least 500 core cycles later. A row
whose ``blk_row_start`` arrives while the stripe is still searching (an
overrun) is not searched and gives no ``vec_new_`` result. A record whose
``bl_slot`` matches neither buffer's tag, 31 among them, takes rating 0 and
no motion.
