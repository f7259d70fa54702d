Layout of release 2.2
=====================

Release 2.2 keeps the stripe of 2.1 and lays the top out again, because its
write queue grew from 8 to 48 words of 83 bits (3,984 flops and a 48:1 read
multiplexer). The trials below ran in the builds rel12 and rel13 on 2026-12-25, each from
the top's synthesis or floorplan at 8 threads but the last, which ran from the
database of the ECO's rules step. The stripe was built from an
empty ``build/`` in the same build and is the same layout as rel10's, figure
for figure.

===========================  ================  =================================================
trial                        stage reached     what stopped it
===========================  ================  =================================================
64-word ring, band 580 um    placement         cells 1,005,480 um2, 70.8% of the free area;
                                               ``FLW-0074`` spare ``spare_regfile2_tie0``
                                               legalized 42 um from its island
48-word ring, band 580 um    global route      cells 889,383 um2 (62.6%); global placement
                                               overflow 521 (rel11 215); ``GRT-0116`` with
                                               total overflow 16,934 around the read FIFO
48-word shifting queue       placement         cells 915,385 um2 (64.4%), overflow 500 to 525:
                                               no better, taken out
ring, band 670 um            tree stage        ``FLW-0036``: balance target 5.364 ns, set by
                                               the vector store's read-data gate under the
                                               scheduler's root gate
queue under its own root     tree stage        ``FLW-0036``: two fill gates 0.57 ns past the
gate                                           target of 4.836 ns through delay buffers
                                               shared with a gate 1.7 mm away
shared buffers within        global route      ``GRT-0116``: total overflow 164, all over and
150 um                                         between the read-FIFO macros
read-FIFO channel 100 um     tree stage        balance target 5.138 ns, again set by the
                                               vector store's read-data gate
vector store at x 1,090 um   placement         ``FLW-0074``: spare ``spare_memport0_inv0``
                                               legalized 109 um from its island; the macro
                                               stood on the memory pins' logic
vector store at x 2,630 um   placement         ``FLW-0074``: spare ``spare_memport3_inv1``
                                               legalized 42 um from its island, which stood on
                                               the vector store
islands kept off macros      sign-off          electrical: 41 pins over the slew limit (worst
                                               5.32 ns against 2.51 ns) and one over its
                                               capacitance limit (300.3 fF against 300);
                                               clocks: 293.7 ps of clock slew at a lockup latch
ECO rules step, slew margin  ECO rules step    ``RSZ-3006``: ``repair_design`` with a 40%
                                               slew margin could not buffer a net whose load
                                               is a hold cell under ``dont_touch``
ECO rules step, sizing       own checks        sign-off passed electrical, clocks and slack;
                                               the flat clock report failed skew at 10
                                               endpoints in each of two groups (+0.708 and
                                               +0.681 ns against 0.6)
skew mend in the rules step  own checks        sign-off passes; flat timing misses setup by
                                               0.036 ns at one endpoint
rel13: empty build, skew     sign-off          electrical: ``hold15301/X`` at 391.4 fF
mend in the setup step                         against 300; flat timing misses setup by
                                               0.002 ns at one endpoint
rel13: trim step after the   own checks        sign-off passes; flat timing misses hold by
rules step                                     0.004 ns at one endpoint at the fast corner
===========================  ================  =================================================

The band of 580 um had 1.42 mm2 free for the top's cells, which rel11 filled to
41.5% (589,609 um2). The queue added about 0.3 mm2 at 48 words and 0.42 mm2 at
64, almost all of it flops (49 um2 each) and the read multiplexer. At 64 words
the placement could not keep a spare island together. At 48 words the global
route failed in the region of the read FIFO (x 1,900 to 2,600 um), where the
queue's flops sat among the read FIFO's pointers and the macros' pins; the
congestion report named the scheduler's logic, the queue's entries and entry
clocks, and the read FIFO's macro nets. A queue that shifts toward its head
needs no read multiplexer, but its load multiplexer made it larger and global
placement saw the same overflow, so the ring stayed.

The band went to 670 um, the most that the frozen die area of 8,648,339 um2
allows with room to spare (3,564.48 x 2,422.14 um is 8,633,670 um2). The tree
stage then found the scheduler's root gate pulled east by the queue's 48 fine
gates, 1.7 mm from the vector store's read-data gate, which it could reach at
5.25 ns at best against the insertion limit of 5.1 ns::

    clock balance: u_cg_mem_sched_div2/u_cell mean 4.555 ns sets the target
    clock balance: fine gate u_mem_sched/u_vector_store/u_fg_read_data/u_cell expected at 5.250 ns at best, which sets the target

The queue got a root gate of its own (``u_cg_mem_queue_div2``, enabled with the
scheduler's), which brought the target to 4.836 ns. The next miss was in the
tree stage's own balancing: fine gates on one net shared their delay buffers at
the location of the net's first gate, and two fill gates 1.7 mm from it came
out 0.5 and 1.0 ns later at their clock pins than planned. Sharing now stays
within 150 um of that gate; the stripe's tree stage shares on no net, and its
database came out byte for byte the same under the new script.

With the new tree the route stage's global route left 164 of overflow over
the read-FIFO pair, on the macros' pin nets, the read FIFO's logic and the
queue's entry clocks, so the channel between the two macros, which face each
other, went from 60 to 100 um. That placement put the vector store's
read-data gate far from the scheduler's root again (target 5.138 ns), so the
vector store moved from x 560 um toward the scheduler's logic. Just west of the
read-FIFO pair it covered the logic of the memory pins (x 1,400 to 1,850 um on
the south edge), so it went east of the pair instead.

Spare islands whose centre fell on a macro now move above or below it; no
island of the stripe lies within 100 um of a macro, and its placement came out
the same. With that the top placed (51.5% of the free area), its tree stage
balanced to 4.345 ns, its global route had no overflow, and its detailed route
ended with no violation. Its first sign-off run, stopped once these had shown,
failed two groups of the layout (the bench groups failed too, because the tree
lacked the link to the bench cases that ``make bench-cases`` makes):

    fail slew/func/slow_1p08V_125C: 41 pins over; worst u_mem_sched/_11693_/C 5.322 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mem_port/u_req_fifo/_2032_/Y 300.3 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 293.67 ps (at most 150), scan_lockup_2/GATE_N; 1 of 8938 pins over

The worst net was ``req_almost_full``, driven by a ``sg13g2_nand4_1``, which the
rules step could not size up since the kit has one size of it. The others were
the write queue's read multiplexer outputs, each driving the request FIFO's four
entries 0.5 mm away, whose slew went over the limit once the antenna stage had
added its diodes. The lockup latch stood 685 um from the driver of its clock
net, beside the register that it feeds. At a top the rules step now sizes up
every driver whose slew passes 1.5 ns (60% of the usual limit), gives a one-size
driver over its limit a buffer, and moves a lockup latch more than 150 um from
its clock driver beside it (six of them on this top). A first try at the slew
margin through ``repair_design`` stopped at a net whose load is a hold cell that
the step keeps under ``dont_touch``. The stripe's steps are unchanged, and its
ECO database came out the same. The rules step was run on its own from the
hold step's database of the same commit's setup and hold steps, which the
change does not touch, and the make went on from there.

The next sign-off passed electrical, clocks and slack, but the project's flat
clock report failed the skew limit of 0.6 ns between launch and capture clock
pins::

    FAIL skew crossing at 10 endpoints over 0.6 ns, worst +0.681 ns from u_stream_out/read_pointer[1]$_DFFE_PN0P_/CLK to u_stream_out/field[1]$_DFFE_PN0P_/D
    FAIL skew within clk_core at 10 endpoints over 0.6 ns, worst +0.708 ns from u_stream_out/owed[15]$_DFFE_PN0P_/CLK to u_stream_out/out_started$_DFFE_PN0P_/D

The output path's registers by the Y/C pins (``out_started``, ``yc_tag[3]``)
stood 720 um from their tree's leaf, which the tree stage bridged with a stray
buffer (0.46 ns after the leaf), and the output path's clk_div2 intake
registers (``field``, ``line``) sat at the end of their root's delay chain,
0.68 ns after the clk_core read pointer that feeds them. At a top the rules
step now delays the clock of each launching register that leads a capture clock
of its family by more than 0.5 ns, one ``sg13g2_buf_8`` for each 0.1 ns over, in
up to three rounds: on this top 47 launching registers took 95 buffers in the
first round, among them the 20 bits of ``owed`` (three each) and four of
``read_pointer``, and the later rounds found none.

With the skew mend the top passed sign-off (``SIGNOFF PASS jyc_top: 30
passed``) and the clock report (worst skew 0.553 ns, within clk_mem), but flat
timing read one endpoint short of setup at the slow corner::

    setup WNS -0.036 ns  TNS -0.036 ns  1 failing of 59413 endpoints (judged)

The path runs from ``u_stream_out/read_pointer[1]``, whose clock the mend had
delayed by three buffers (0.37 ns), to ``u_stream_out/yc_y[5]``, one of the
registers by the Y/C pins, and carries two hold delay cells of 0.61 and 0.78 ns
that the hold step had put in while that register's clock came late. The hold
step ran before the mend, so it could not see that the later launch made them
unnecessary. Mending the skew in the setup step, before the hold step, is the
fix that rel13 made (below).

Rebuild from an empty build (rel13)
-----------------------------------

rel13 built both levels again from an empty ``build/`` in one tree, at 8
threads, with the skew mend moved into the ECO's setup step (53230f0). The
first make stopped at once: the top's placement reads the stripe's chain
summary, ``scan_chains.json``, which the stripe's placement writes but no rule
named, so ``make top-handoff`` could not start from an empty ``build/``. With a
rule for it (ac0a472) one make (``make -j2 NUM_THREADS=8 top-handoff top-gds
stripe-gds``) built the stripe and the top side by side from 17:37, to the
top's GDS at 20:09; its hand-off check of that top was stopped once the trim
step below had replaced the layout. The stripe
came out as rel10's again (its sign-off record compared equal, 19 of 19
figures). In the top's setup step the skew mend found 51 launching registers
and gave them 99 buffers in its first round, and none in the next two.

Sign-off of that top failed one group, and flat timing one endpoint::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold15301/X 391.4 fF (at most 300)
    setup WNS -0.002 ns  TNS -0.002 ns  1 failing of 59413 endpoints (judged)

Both come from the ECO's rules step, which times the cells that it moves or
adds, and the nets that it routes again, by estimate. It had moved the lockup
latch ``scan_lockup_2`` beside its clock driver, 1.4 mm from the hold cell in
front of it (``hold15301``, a ``sg13g2_dlygate4sd3_1`` under ``dont_touch``),
which then drove the whole wire. Its routing of 1,333 nets raised the
extracted load of ``req_valid``, a 1.2 mm net driven by a ``sg13g2_nand2_2``,
from 0.206 to 0.254 pF, and the path from ``u_activity_mon/restart`` into the
request FIFO (``storage[2][58]``), which read +0.28 ns on the hold step's
extraction, went to -0.002 ns. The same session loading the final database and
its extraction read the same -0.002 ns as flat timing, so the loss lies
between the rules step's estimate and the extraction of its result, not in
the views.

A trim step now follows the rules step at a top (49be54d): on the extraction of
the rules step's result it repairs every driver over a limit again, a hold
cell by a buffer beside it, and setup under 0.1 ns. On rel13 it sized or
buffered 27 drivers and repaired 36 endpoints. It was run on its own from the
rules step's database, which it does not change, and the make went on from
there to the antenna stage, finish, GDS and hand-off. The stripe's ECO steps
do not run the new step, and its ECO stamp was held with ``-o``.

With the trim step the top passed sign-off (``SIGNOFF PASS jyc_top: 30 passed``), and flat
timing met setup (+0.000 ns at a borrowing lockup latch; clk_core flip-flops
+0.035 ns), but read one endpoint short of hold at the fast corner, in func and
in shift::

    hold  WNS -0.004 ns  TNS -0.004 ns  1 failing of 59180 endpoints (judged)

The path runs from ``u_stream_in/wr_data[43]`` (clk_div4) by a direct wire into
``u_mem_sched/write_words[1703]`` (clk_div2), whose clock comes 0.27 ns after
the launching one through the write queue's root gate and its entry gate. rel12
read flat hold at this corner +0.005 ns. The hold step repairs hold in shift at
the fast corner with a margin of 0.05 ns, and the cells of both clock paths are
the same in the setup step's, the hold step's, the rules step's and the final
databases, so the loss comes from the wiring of the later steps or from the
hold step's own reading of the path, which was not kept; it was not traced
further. A delay cell at that D input, by a scripted ECO on the routed
database, is the fix that rel13 did not get; the miss stays listed in the
README.
