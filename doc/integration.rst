Integration notes
=================

These notes are for the chip team that places ``jyc_top`` next to the composite
front end, the chroma demodulator and the memory controller. The ports and
registers are in :doc:`interface`, and the processing in :doc:`spec`.

Clocks
------

``clk_core`` comes from the chip clock generator on the west edge and
``clk_mem`` from the memory controller on the south edge. The two are
asynchronous, and the block needs no phase relation between them. The divided
clocks are made inside the block from ``clk_core``, so the block has no other
clock input.

The port budgets (input delay 3.3 ns on ``cin_*``, output delay 2.9 ns on
``yc_*``, 4.1 ns each way on ``mem_*``) do not count from the clock pin. They
count from a reference register, the one whose clock arrives nearest the mean
arrival of all the block's own registers on that clock. The stripes and the
SRAMs are macros in that mean, and clock gates are not counted as sinks. The
table below gives the arrivals at the port registers and the reference means,
counted from the block's own clock pins, on the final layout of the release
run rel7 (commit 3297941) with extracted parasitics. The slow corner is 1.08 V and 125 C, the fast corner
1.32 V and -40 C. Each figure is the middle of the early and late arrival of the
register's rising edge, so the 5% derates cancel, and no driver is assumed in
front of the pin. ``clk_div2`` and ``clk_div4`` rows count from the ``clk_core``
pin through their gates.

The table is the output of ``make clock-arrival BUILD_NAME=rel7``
(``build/measure/jyc_top/clock_arrival.rst``, written by
``flow/clock_arrival.tcl``), pasted unchanged. On another build the target
writes the same table, so it can replace this one as a whole. Times are in ns.

===== ====== ============================ ======== ========= ======= ======= =======
mode  corner group                        clock    registers    mean     min     max
===== ====== ============================ ======== ========= ======= ======= =======
func  slow   all registers (reference)    clk_core       174   3.376   3.291   3.576
func  slow   all registers (reference)    clk_mem        325   0.794   0.742   0.839
func  slow   all registers (reference)    clk_div2      3484   3.421   3.124   3.735
func  slow   all registers (reference)    clk_div4       876   3.383   3.289   3.556
func  slow   ``cin_*`` capture            clk_core        16   3.490   3.439   3.548
func  slow   ``yc_*`` launch              clk_core        25   3.302   3.292   3.463
func  slow   ``mem_*`` capture            clk_mem        160   0.788   0.743   0.838
func  slow   ``mem_*`` launch             clk_mem         91   0.780   0.743   0.794
func  slow   ``scan_in`` capture          clk_core         7   3.282   3.233   3.361
func  slow   ``scan_in`` capture          clk_mem          1   0.783   0.783   0.783
func  slow   ``scan_out`` launch          clk_core         1   3.234   3.234   3.234
func  slow   ``scan_out`` launch          clk_div2         5   3.470   3.239   3.735
func  slow   ``scan_out`` launch          clk_div4         1   3.480   3.480   3.480
func  slow   ``scan_out`` launch          clk_mem          1   0.780   0.780   0.780
func  fast   all registers (reference)    clk_core       174   1.506   1.472   1.582
func  fast   all registers (reference)    clk_mem        325   0.361   0.338   0.388
func  fast   all registers (reference)    clk_div2      3484   1.479   1.371   1.636
func  fast   all registers (reference)    clk_div4       876   1.482   1.442   1.565
func  fast   ``cin_*`` capture            clk_core        16   1.551   1.527   1.574
func  fast   ``yc_*`` launch              clk_core        25   1.479   1.473   1.534
func  fast   ``mem_*`` capture            clk_mem        160   0.360   0.339   0.388
func  fast   ``mem_*`` launch             clk_mem         91   0.356   0.339   0.364
func  fast   ``scan_in`` capture          clk_core         7   1.447   1.417   1.507
func  fast   ``scan_in`` capture          clk_mem          1   0.359   0.359   0.359
func  fast   ``scan_out`` launch          clk_core         1   1.405   1.405   1.405
func  fast   ``scan_out`` launch          clk_div2         5   1.505   1.419   1.636
func  fast   ``scan_out`` launch          clk_div4         1   1.525   1.525   1.525
func  fast   ``scan_out`` launch          clk_mem          1   0.355   0.355   0.355
shift slow   all registers (reference)    clk_core      4534   3.412   3.124   3.735
shift slow   all registers (reference)    clk_mem        325   0.794   0.742   0.839
shift slow   ``scan_in`` capture          clk_core         7   3.282   3.233   3.361
shift slow   ``scan_in`` capture          clk_mem          1   0.783   0.783   0.783
shift slow   ``scan_out`` launch          clk_core         7   3.438   3.234   3.735
shift slow   ``scan_out`` launch          clk_mem          1   0.780   0.780   0.780
shift fast   all registers (reference)    clk_core      4534   1.480   1.371   1.636
shift fast   all registers (reference)    clk_mem        325   0.361   0.338   0.388
shift fast   ``scan_in`` capture          clk_core         7   1.447   1.417   1.507
shift fast   ``scan_in`` capture          clk_mem          1   0.359   0.359   0.359
shift fast   ``scan_out`` launch          clk_core         7   1.494   1.405   1.636
shift fast   ``scan_out`` launch          clk_mem          1   0.355   0.355   0.355
===== ====== ============================ ======== ========= ======= ======= =======

The arrival is well above the first latency budget of the specification (2.5 ns
to the stripe clock pins and 1.3 ns inside a stripe), because each stripe's own
tree takes about 1.8 ns at the slow corner on its final layout, and the top
balances its branches to the latest gated tree, the memory scheduler's clk_div2
tree of 1,545 registers (the run record Clock trees of the stripe, eighth
round). Its reference means lie 0.54 to 0.58 ns before the specification's
balance target of 3.96 ns. At the slow corner the top's registers arrive
0.17 ns (``clk_core``) to 0.32 ns (``clk_div4``) earlier than on rel6, and
``clk_mem`` moved by 0.01 ns. The buffer that feeds all root gates and the stripes no longer takes delay
buffers of its own, so the gated trees now end within 0.04 ns of the tree
stage's target instead of 0.14 to 0.22 ns past it (same record, ninth round).
That is the only change to the clock trees since rel6, besides the spare cells
added at placement. The SDC's driving cell in front of each clock pin added
0.27 ns (``clk_core``) and 0.30 ns (``clk_mem``) at the slow corner in the
block's own sign-off on rel6. These two figures were not read again on rel7.
They are left out here because the chip's tree drives the pins.

For the budgets to hold, the chip's clock tree must clock the far end of every
port group at the block's reference arrival, counted from the block's own clock
pin at the same corner. For example, at the slow corner the front end's
launching registers must see the ``clk_core`` edge 3.38 ns after the block's
``clk_core`` pin sees it. A far register may be later or earlier than that only
by the slack that the block has at those ports (rel7, the top with each stripe
read through its view as sign-off reads it, 5% derates, 0.22 ns setup and 0.05
ns hold uncertainty), and it must stay within the specification's skew limit of
0.6 ns of every port register of the block that it exchanges data with. The
table gives the tighter of the two over both corners, and names the one that
binds. The slacks assume that the far end uses its whole budget, that its data
can change right at its clock edge and that its registers need no hold time.
The port slacks were read in sta on rel7's final top (``find_timing_paths``
from or to each port group, func mode, slow and fast). The worst of each group
was, at the slow corner, setup +0.906 ns (``cin_valid``), +2.526 ns
(``yc_tag[3]``), +0.479 ns (``mem_req_ready``) and +2.350 ns
(``mem_req_write``), and at the fast corner, hold +0.085 ns
(``cin_sample[5]``), +0.243 ns (``yc_y[5]``), +0.033 ns
(``mem_rsp_rdata[63]``) and +0.172 ns (``mem_req_wdata[58]``).

.. list-table::
   :header-rows: 1

   * - far end
     - its registers
     - clock
     - arrival after the block's pin, slow / fast (ns)
     - may be early by (ns)
     - may be late by (ns)
   * - composite front end
     - launch ``cin_*``
     - ``clk_core``
     - 3.376 / 1.506
     - 0.085 (``cin_sample[5]`` hold, fast)
     - 0.621 (skew to the earliest capture register, fast)
   * - chroma demodulator
     - capture ``yc_*``
     - ``clk_core``
     - 3.376 / 1.506
     - 0.513 (skew to the latest launch register, slow)
     - 0.243 (``yc_y[5]`` hold, fast)
   * - memory controller
     - launch ``mem_req_ready``, ``mem_rsp_valid``, ``mem_rsp_rdata``
     - ``clk_mem``
     - 0.794 / 0.361
     - 0.033 (``mem_rsp_rdata[63]`` hold, fast)
     - 0.479 (``mem_req_ready`` setup, slow)
   * - memory controller
     - capture ``mem_req_*``, ``mem_rsp_ready``
     - ``clk_mem``
     - 0.794 / 0.361
     - 0.597 (skew to the latest launch register, fast)
     - 0.172 (``mem_req_wdata[58]`` hold, fast)

Against rel6 the front end may be early by 0.034 ns less (0.119 ns on rel6).
At the fast corner its capture registers now arrive on average 0.045 ns after
the reference, where on rel6 they arrived 0.020 ns after it. The memory
controller's launch may be early by 0.033 ns less (0.066 ns on rel6), on
another bit of the read data. The other limits moved by 0.09 ns or less.

A far end clocked from the same tree node as the block's pin, with no delay of
its own, would be early by the whole arrival, 3.4 ns at ``clk_core`` and 0.79
ns at ``clk_mem`` at the slow corner, far beyond the hold slack. The chip's
tree must either balance the far ends to the arrivals above or treat the
block's clock pins as sinks with that much insertion delay.

The block's Liberty views give that insertion delay as the
``min_clock_tree_path`` and ``max_clock_tree_path`` of each clock pin, and
they agree with the layout within 0.05 ns. Each figure is the earliest or the
latest arrival of the clock at the block's sinks, without derates. The sinks
are the registers, latches and SRAM ports, and the sinks inside each stripe,
which count as the arrival at the stripe's pin plus the stripe's own tree from
its view. In the views written on rel7's final layout, the rising edge
reaches the sinks of ``clk_core`` from 2.912 to 3.768 ns and those of
``clk_mem`` from 0.461 to 0.848 ns at the slow corner, and from 1.290 to 1.658
ns and from 0.229 to 0.395 ns at the fast corner. At the slow corner the
earliest ``clk_core`` sink is a register inside ``u_stripe3``, 1.279 ns to the
stripe's pin and 1.632 ns through the stripe's own tree. The table's reference
rows leave it out, so the minimum lies below the table's 3.124 ns.
``make stripe-handoff`` and ``make top-handoff`` compare every view of both
levels at each corner with the clock arrival on the final layout at that
corner, and stop on a difference above 0.05 ns, the hold uncertainty of the
constraints. The views time a stripe's own tree from an ideal edge at its pin.
With each stripe timed flat on rel6, its earliest sink came 0.08 ns after the
view's minimum at the slow corner. This was not measured again on rel7. The
run record Clock tree paths of the
hand-off views gives the figures of every corner and the check's output.

Scan ports are timed at the 20 MHz shift rate, and their slacks are not
restated for rel7.

Where the margin is thin
------------------------

The table gives each clock's least setup slack at the slow corner and least
hold slack at the fast corner, in func mode, on the final layouts of the
release run rel7 with extracted parasitics, and what limits each path. The top
is read with the stripes as their timing views, as sign-off reads it. It comes
from ``make margin-report BUILD_NAME=rel7``, and the run record Timing margin
by clock (rel7) gives the paths in full. The lockup latches of the top borrow
and end their paths at 0.000 ns, so the top's ``clk_div2`` and ``clk_div4``
setup is given past them. Slacks are in ns.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - setup
     - hold
     - limited by
   * - jyc_stripe
     - ``clk_core``
     - +0.215
     - +0.050
     - setup: the ``clk_div2_en`` input budget into the stripe's root gate,
       which is clocked 1.8 ns before the registers that the budget counts
       from; hold: the bank SRAM's hold time on ``A_DIN``
   * - jyc_stripe
     - ``clk_div2``
     - +1.362
     - +0.060
     - setup: a lockup latch into the next scan segment; hold: skew at the
       crossing from ``clk_core``
   * - jyc_top
     - ``clk_core``
     - +0.589
     - +0.084
     - setup: the ``scan_in[6]`` input budget into ``u_stripe3``; hold: skew
       on a scan neighbour in the core reset synchronizer
   * - jyc_top
     - ``clk_div2``
     - +0.492
     - +0.048
     - setup: a lockup latch from ``clk_core`` into the stream output's scan
       input; hold: skew from ``u_stripe2``'s output into band 2
   * - jyc_top
     - ``clk_div4``
     - +0.980
     - +0.055
     - setup: the activity monitor into the stream input, from ``clk_core``;
       hold: the line delay SRAM's hold time
   * - jyc_top
     - ``clk_mem``
     - +0.479
     - +0.033
     - setup: the ``mem_req_ready`` input budget; hold: the
       ``mem_rsp_rdata`` input budget

Against rel6 the top's ``clk_div2`` and ``clk_div4`` setup past the latches
fell by 0.201 and 0.245 ns, and its ``clk_mem`` hold by 0.013 ns. The stripe's
``clk_core`` setup grew by 0.10 ns and the top's by 0.18 ns. Where a path
that limited rel6 is no longer the worst of its clock, the report does not give
its rel7 slack.

Flat, with the stripes' netlists, the top's worst ``clk_core`` setup path is
the stripe's bank address select in ``u_stripe0`` (+0.221 ns). The stripe's
own worst, its ``clk_div2_en`` budget, is driven from the top's clock
generator there and reads +0.416 ns. At the stripe outputs the timing views
read hold from 0.029 ns less to 0.033 ns more than the netlists. The thinnest
flat hold at the fast corner is +0.018 ns, from ``u_stripe2/bl_out_y[5]``
into band 2 (``clk_div2``), where the view reads +0.048 ns. At the slow corner,
read in sta since the report reads hold at the fast corner only, the thinnest
flat hold is +0.026 ns at the bank 3 SRAM's ``A_DIN[39]`` inside ``u_stripe0``
(``clk_core``), and the ``bl_out_y[5]`` path reads +0.163 ns. On rel6 the
two corners read +0.038 and +0.050 ns.

Resets
------

``rst_n`` and ``rst_mem_n`` may be asserted and released in any order and at any
time. Each is synchronized inside the block. The memory port samples the core
reset on ``clk_mem``, so ``clk_mem`` must run for at least three of its cycles
while ``rst_n`` is low. After ``rst_n`` the block waits for
a field mark, and records on the first two ``clk_core`` edges after the release
are dropped. With ``rst_mem_n`` alone the memory controller must answer every
read it has taken, because the block takes and discards that many responses
before it issues a new request. A controller that drops the reads it owes when
it is reset may be reset only while ``rst_n`` and ``rst_mem_n`` are both low.
The port takes responses from the fourth ``clk_mem`` edge after ``rst_mem_n``
rises, whatever the state of ``rst_n``. The first edge on which each port takes a transfer
after each reset, and the edge of the first request after a restart, are given
in the interface (First transfers after a reset).

Software
--------

Release 1.2 carries revision 3 of the register map, in which ``CAPABILITY``
bits [11:8] read 3. Its one change is ``FLAGS.REF_LOST`` (bit 5). A driver
that serves both releases reads ``CAPABILITY`` once after reset. On revision 3
it treats ``REF_LOST`` like the other flags: a set bit means that at least one
restart dropped a valid reference since the flag was last cleared, so the two
fields after it had 2-D chroma only, and a write of the bits it has handled
back to ``FLAGS`` clears them. Two losses are at least two fields apart,
because the reference is invalid for two fields after every restart, so a
monitor that must count every loss reads ``FLAGS`` at least once in two
fields, or it counts a set bit as one loss or more. On revision 2 the driver has to poll ``STATUS`` bit 0 at least once in
two fields to see a loss, and a write of one to ``FLAGS`` bit 5 does nothing.
The interface gives the edge on which the flag is set (Register map).

Front end
---------

While the front end locks to a new source, at a tape head switch, or from a
non-standard source, it may deliver active lines of more or fewer than 768
active records. The block keeps its line and field structure through them, and
the interface gives what comes out (Active lines of other lengths). A line with
more than 960 active records was not run.

Memory controller
-----------------

The controller must keep reads and writes in the order they were taken, and
return read data in request order. The block holds a presented request until it
is taken, also across a reset of the core side. ``MEM_OUTSTANDING`` must cover
the controller's read latency, as the interface gives (Register map). The
block uses four field buffers of 2^17 words above
``MEM_BASE << 19``, that is 4 MiB of 64-bit words.

The interface limits how long the controller may hold ``mem_req_ready`` low
(Memory port). We sized the block's write queue for a controller shared with
other masters, whose longest stall is a refresh that falls behind a round of
the other masters' bursts:

=============================================  ==========
cause                                          time (ns)
=============================================  ==========
refresh, tRFC of a 16 Gb DDR4 device           550
precharge before it and activate after it      30
three other masters, 32 words each at 1/cycle  720
worst stall expected                           1,300
limit (300 ``clk_mem`` cycles)                 2,255
=============================================  ==========

The limit is 1.7 times the expected worst stall. Refreshes come every 7.8 us
(tREFI), more than the 1,000 cycles (7.5 us) between long stalls. Besides one
refresh stall of about 173 cycles, any 1,000 cycles leave 147 low cycles for
short stalls behind other masters, four bursts of 32 words, within the limit
of 320. A controller that postpones refreshes and then issues several back to
back must let a waiting request through between them, because eight postponed
refreshes of 350 ns already exceed the limit. The block holds 387 cycles of
input at the fastest word rate, lines of one record, so the worst pattern that
the limit allows (321 cycles) leaves about a sixth in hand. Beyond the
limit the block drops write words, as the interface describes under Memory
port.

Scan
----

In shift mode ``test_mode`` is 1, every clock gate is open, the divided clocks
become ``clk_core``, and ``rst_n`` reaches the flops past the synchronizer, so
shifting never clears a chain. Both clocks run at 20 MHz. The tester must change
``rst_n`` and ``rst_mem_n`` only while both clocks are stopped, because in shift
each reset also reaches the other clock's flops and its removal is timed only
against its own clock. The top has eight chains, into which the four chains of
each stripe are stitched. The RTL links the stripes' chains, and the flow puts
the top's own flops behind them, with a lockup latch at each change of clock
root. The last chain holds the ``clk_mem`` flops, so no chain crosses between
the two clocks.

.. list-table::
   :header-rows: 1

   * - chain
     - stripe chains, in shift order
     - length, release 1.1
     - length, revision 3
   * - 0
     - ``u_stripe0`` 0 and 1
     - 2,896
     - 2,896
   * - 1
     - ``u_stripe0`` 2 and 3
     - 2,896
     - 2,896
   * - 2
     - ``u_stripe1`` 0 and 1
     - 2,897
     - 2,897
   * - 3
     - ``u_stripe1`` 2 and 3, ``u_stripe2`` 0
     - 2,990
     - 2,990
   * - 4
     - ``u_stripe2`` 1 and 2
     - 2,897
     - 2,899
   * - 5
     - ``u_stripe2`` 3, ``u_stripe3`` 0
     - 2,897
     - 2,897
   * - 6
     - ``u_stripe3`` 1, 2 and 3
     - 2,990
     - 2,990
   * - 7
     - none (``clk_mem`` flops)
     - 325
     - 325

Lengths count flops. Those of release 1.1 come from the chain summary of the
placed database, and those of revision 3 from the chains traced on its final
layout. Revision 3 puts its two new register file flops, ``flags[5]`` and
``ref_valid_seen`` (both spare flops), into chain 4 after ``flags[2]``.

Power
-----

Each stripe has its supply pins on TopMetal1 straps, and the top adds a
TopMetal2 grid over the whole die. The static IR-drop limit of 3% per rail is
split as 1.5% in a stripe and 1.5% in the top, because the drops of the two
levels add. With ``IDLE_EN`` set the block gates its clocks after 4,096 core
cycles without input, which is what the standby rating relies on.

Hand-off views
--------------

``make stripe-handoff`` and ``make top-handoff`` (``make handoff`` for both)
write every view of a level into ``build/LEVEL/handoff/`` from the level's
final database, with ``LEVEL`` being ``jyc_stripe`` or ``jyc_top``. Each
target reruns only when its inputs change. The Liberty views are written in the
functional mode, from a session that loads one corner alone, with the level's
extracted parasitics. They hold no driver in front of any port and no load on
any output, and the divided clocks are timed from ``clk_core`` through their
gates. The top's views see each stripe through the stripe's own hand-off views.
Each target also checks the clock tree paths of its Liberty views against the
final layout (see Clocks), and stops if one disagrees.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - make target
     - corner or mode
   * - ``LEVEL.gds``
     - layout, a copy of ``final.gds``
     - ``stripe-handoff``, ``top-handoff``
     - --
   * - ``LEVEL.lef``
     - abstract for placement and routing
     - ``stripe-handoff``, ``top-handoff``
     - --
   * - ``LEVEL.v``
     - netlist of the final layout, without fill and decap cells
     - ``stripe-handoff``, ``top-handoff``
     - --
   * - ``LEVEL.cdl``
     - netlist for layout versus schematic
     - ``stripe-handoff``, ``top-handoff``
     - --
   * - ``LEVEL_slow.lib``
     - timing model
     - ``stripe-handoff``, ``top-handoff``
     - slow, 1.08 V, 125 C, mode ``func``
   * - ``LEVEL_typ.lib``
     - timing model
     - ``stripe-handoff``, ``top-handoff``
     - typical, 1.20 V, 25 C, mode ``func``
   * - ``LEVEL_fast.lib``
     - timing model
     - ``stripe-handoff``, ``top-handoff``
     - fast, 1.32 V, -40 C, mode ``func``
   * - ``LEVEL_slow.spef``
     - extracted parasitics, capacitance 12% above nominal
     - ``stripe-handoff``, ``top-handoff``
     - slow
   * - ``LEVEL_typ.spef``
     - extracted parasitics, nominal
     - ``stripe-handoff``, ``top-handoff``
     - typical
   * - ``LEVEL_fast.spef``
     - extracted parasitics, capacitance 12% below nominal
     - ``stripe-handoff``, ``top-handoff``
     - fast
   * - ``LEVEL_func.sdc``
     - constraints with every object resolved
     - ``stripe-handoff``, ``top-handoff``
     - mode ``func``
   * - ``LEVEL_shift.sdc``
     - constraints with every object resolved
     - ``stripe-handoff``, ``top-handoff``
     - mode ``shift``

The SDC files are written by the timer, so they keep none of the comments of
``constraints/``. Each port budget's reference register is resolved in them for
the slow corner. The next section gives the reason for every exception.

Antennas at the top's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``jyc_top.lef`` carries no antenna data (no gate or diffusion area on any
pin), so a chip-level router cannot judge the wire it brings to a top input
against the gates behind that pin. Inside the top, every stripe input and every
SRAM input that logic drives has a diode beside it, and the strict antenna
check (``make antenna-strict``) passes on the whole GDS of rel15; but the top's
own input ports have no diode beside them, unlike the stripe's, and the gates
behind them (hold cells and input registers near the west and south edges) were
checked against the top's own wire only. On rel15 the hold cells of
``cin_sample[1]``, ``cin_sample[3]``, ``cin_sample[9]`` and ``cin_line`` came
above 0.97 of the limit on Metal2 in ``check_antennas``' count after six
rounds of diodes, and each got a ``sg13g2_buf_4`` in front.
The chip's route to each top input should reach its pin on the pin's own layer
with a diode of its own beside the pin (Metal3 on the west edge, Metal4 on the
south), or be checked with the chip's GDS read whole.

Constraints by mode
-------------------

Both levels keep their exceptions few and narrow. Every crossing between
``clk_mem`` and the ``clk_core`` family is bounded path by path to one
``clk_mem`` period (``set_max_delay 7.5 -ignore_clock_latency``) with its hold
check removed (``set_false_path -hold``), and both commands of a pair name the
same points. There is no ``set_multicycle_path``, ``set_min_delay``,
``set_disable_timing`` or clock group at either level. The table lists every
exception, case analysis and clock created on an inner pin, by mode, with the
line of the level's SDC in ``constraints/``. Endpoints are counted by
``make exception-report BUILD_NAME=rel7`` (``flow/exception_report.tcl``)
on the final database of the release run rel7 at the slow corner, each stripe of the
top read through its hand-off view as sign-off reads it. A bound or false path
counts the endpoints of the paths it matches, a case analysis the endpoints in
the fan-out of its port, and a clock the register clock pins that it reaches.
Where the two modes differ, the count is given as func / shift.

.. list-table::
   :header-rows: 1

   * - level, mode
     - line
     - command and value
     - covers
     - endpoints
     - reason, and what shows it holds
   * - jyc_stripe, func
     - 35
     - ``create_generated_clock`` ``clk_div2``, ``-edges {1 2 5}``
     - the output of ``u_cg_div2``, the stripe's one divided root gate
     - 808
     - The stripe's blend runs at half rate, and every edge of the gate's
       output is a ``clk_core`` edge. Left out of the stripe's Liberty views,
       which time these registers from ``clk_core``.
   * - jyc_stripe, func / shift
     - 47, 48 / 51, 52
     - ``set_case_analysis`` 0 / 1 on ``test_mode`` and ``scan_en``
     - the two test controls
     - 2 and 4,002
     - Selects the mode. In ``func`` the gates follow their enables and the
       scan muxes pass functional data. In ``shift`` every gate is open and
       the chains shift.
   * - jyc_top, func
     - 41
     - ``create_generated_clock`` ``clk_div2``, ``-edges {1 2 5}``
     - the outputs of the seven ``clk_div2`` root gates (one in each band, the
       memory port, the scheduler and the stream output)
     - 3,489
     - As in the stripe. ``clock_gen`` opens the gates only in core cycles
       before a shared edge (the specification, Clocks, resets and modes).
   * - jyc_top, func
     - 43
     - ``create_generated_clock`` ``clk_div4``, ``-edges {1 2 9}``
     - the outputs of the four ``clk_div4`` root gates (the comb and its clone,
       the register file and the stream input)
     - 877
     - As above, quarter rate.
   * - jyc_top, func / shift
     - 59, 60 / 64, 65
     - ``set_case_analysis`` 0 / 1 on ``test_mode`` and ``scan_en``
     - the two test controls
     - 2,449 and 4,859
     - As in the stripe. In shift ``test_mode`` also routes the reset pins
       around the synchronizers.
   * - jyc_top, func
     - 122
     - ``set_max_delay 7.5 -ignore_clock_latency``, once for each port
     - from ``rst_n``, and from ``rst_mem_n``
     - 4 (``rst_n``) and 3 (``rst_mem_n``)
     - Each reset reaches only its two-stage synchronizer, and is bounded to
       one ``clk_mem`` period from the pin. The sign-off crossing check proves
       the synchronizers (scheme ``reset``), and the bench cases
       ``reset_core`` and ``reset_mem`` assert and release each reset mid-run.
   * - jyc_top, func
     - 123
     - ``set_false_path -hold``, once for each port
     - from ``rst_n``, and from ``rst_mem_n``
     - 4 (``rst_n``) and 3 (``rst_mem_n``)
     - This hold false path lies inside one clock. The synchronizer takes an
       asynchronous reset, so there is no hold relation to the pin. Shown as
       for line 122.
   * - jyc_top, shift
     - 135
     - ``set_false_path -hold``
     - from ``rst_n`` to ``clk_mem``
     - 66
     - In shift the bypassed ``rst_n`` reaches the ``clk_mem`` registers'
       reset pins, and removal is not timed across the two trees. This rests
       on the test procedure alone (the tester changes the resets only while
       both clocks are stopped, see Scan). No bench or assertion checks it.
   * - jyc_top, shift
     - 136
     - ``set_false_path -hold``
     - from ``rst_mem_n`` to ``clk_core``
     - 717
     - As line 135, the other way. The widest exception of the block, though
       it starts at one port.
   * - jyc_top, both
     - 170, 171
     - ``set_max_delay 7.5 -ignore_clock_latency`` and ``set_false_path
       -hold``
     - from the ``clk_core`` family to the first stages of the Gray pointer
       synchronizers on ``clk_mem``
     - 12
     - Gray pointers of the request and read FIFOs. The sign-off crossing
       check proves the two-stage synchronizers (scheme ``synchroniser``),
       and the memory port's unit testbench runs both FIFOs between
       unrelated clocks.
   * - jyc_top, both
     - 172, 173
     - as lines 170, 171
     - from ``clk_mem`` to the first stages of the Gray pointer
       synchronizers on the ``clk_core`` family
     - 12
     - As lines 170, 171.
   * - jyc_top, both
     - 179, 180
     - as lines 170, 171
     - from the request FIFO's storage flip-flops to ``clk_mem``
     - 185
     - A word is read on ``clk_mem`` only after its Gray write pointer has
       passed the synchronizer. Sign-off crossing check, scheme
       ``qualified``, and the memory port's unit testbench.
   * - jyc_top, both
     - 190, 191
     - as lines 170, 171
     - from the ``clk_core`` family's registers to the reset pins of the
       ``clk_mem`` reset synchronizers
     - bound 2 / 0, hold 2 / 16
     - Each side's reset resets the other side's synchronizers, so both ends
       of each FIFO leave reset together. Sign-off crossing check, scheme
       ``reset``, and the bench cases ``reset_core`` and ``reset_mem``. In
       shift the bound starts at registers and matches nothing, since the
       bypassed reset ports reach these pins instead and are timed at the
       shift period. The hold false path then covers those port paths.
   * - jyc_top, both
     - 192, 193
     - as lines 170, 171
     - from the ``clk_mem`` registers to the reset pins of the ``clk_core``
       family's reset synchronizers
     - bound 2 / 0, hold 2 / 14
     - As lines 190, 191, the other way.
   * - jyc_top, both
     - 195, 196
     - as lines 170, 171
     - from ``clk_mem`` to the first stage of the port-up synchronizer
     - 1
     - The memory port's up flag into ``clk_core``. Sign-off crossing check,
       scheme ``synchroniser``.
   * - jyc_top, both
     - 198, 199
     - as lines 170, 171
     - from the ``clk_core`` family's registers to the first stage of the
       memory port's core-up synchronizer
     - 1
     - The core reset into ``clk_mem`` as data, so that the port sees it on a
       ``clk_mem`` edge. Sign-off crossing check, scheme ``synchroniser``,
       and the memory port's reset testbench. As for lines 190, 191, the
       bound starts at registers, so in shift the bypassed ``rst_n`` reaches
       this stage at the shift period.
   * - jyc_top, both
     - 205, 206
     - as lines 170, 171
     - from the ``clk_core`` family to the first stage of the settings
       request synchronizer
     - 1
     - Toggle handshake of the memory settings. Sign-off crossing check,
       scheme ``synchroniser``, and the settings transfer's unit testbench.
   * - jyc_top, both
     - 207, 208
     - as lines 170, 171
     - from ``clk_mem`` to the first stages of the acknowledge
       synchronizers
     - 2
     - As lines 205, 206, the other way.
   * - jyc_top, both
     - 210, 211
     - as lines 170, 171
     - from the held settings to ``clk_mem``
     - 9
     - The settings are held stable from the request toggle until the
       acknowledge. Sign-off crossing check, scheme ``qualified``, and the
       settings transfer's unit testbench, which checks that the
       ``clk_mem`` copy only ever holds a value that the registers held.

Against rel6 only the case analysis counts moved, by ten endpoints or fewer.
Every bound and false path covers the same endpoints.

None of them is a blanket exception. Each names its points on at least one side,
and the report fails on one that names whole clocks on both sides or none.

