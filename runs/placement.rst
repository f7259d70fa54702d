Placement of both levels
========================

Each level runs synthesis, floorplan, power grid, timing-driven global
placement, scan stitching and detailed placement with repair (``make place``,
4 threads, about 20 minutes for both). Timing is at the slow corner with ideal
clocks.

Stripe
------

The first placement missed setup by 2.69 ns (TNS -750 ns), and its congestion
estimate overflowed by 6,691 in the bank region. The capture registers of the
window banks had been pulled away from the bank pins toward the search engine,
so every read bit crossed the channel twice. The floorplan script now places
the 133 registers that connect straight to each bank's pins beside those pins
and fixes them::

    before:  wns max -2.69   tns max -749.93   overflow 6691
    after:   wns max -1.61   tns max -169      overflow 2960

What is left is RTL depth. The worst paths run from the captured bank data
through the segment rotate and the luma-estimate adder in one stage
(``rotate_capture`` to ``current_estimate`` and ``reference_estimate``, 13 to
16 logic levels, -1.61 ns, 341 endpoints), and from ``tag4`` to ``difference``
(24 logic levels, -0.20 ns). Both are being split in the RTL within the
8-cycle search latency. The remaining overflow is the subject of the stripe
routing trial.

Top
---

The top places the four stripes as macros from views written from the stripe's
placed database. The first views carried about 9 ns of insertion delay, since
the placed stripe has no clock tree, and the top missed setup by 5.73 ns and
hold by 8.76 ns. The views are now written from a copy of the stripe with a
trial clock tree, which gives::

    wns max -0.63   tns max -38.6   hold -0.66   overflow 0

All 95 failing endpoints start at the ``mem_req_ready`` port (4.1 ns budget),
which passes through the request FIFO's pop logic before the port registers.
The memory port is being changed so that ready only drives a few enables.

Fixes in the RTL
----------------

The stripe's search pipeline now rotates the captured segment in a stage of its
own, forms each lane's luma estimate and difference in one three-input adder,
and takes the magnitudes in the first adder-tree stage, so the best vector still
follows its last read within 8 core cycles. A placement of the stripe on that
RTL (the flow of ``make stripe-place`` in a build folder of its own) gives::

    wns max 0.00   tns max 0.00   worst slack max 0.54   worst slack min -0.65

The retiming costs 0.6% of area (the outline grows to 875.52 x 1,750.98 um at
52.36%) and raises the bank region's congestion estimate from 2,960 to 4,378
of overflow, since the aligned segment is now a register whose word selects
span the 784 um bank columns. Giving each bank pair its own alignment register
cut the nets between the two channels from 274 to 181 but raised the overflow
to 5,072, so it was not kept. The bank region's congestion is the open item of
the routing trial.

The memory port got a two-entry request stage, so that ``mem_req_ready`` drives
only the port register enables, the next-register valid and the owed count. A
placement of the top on that RTL, with the stripe views of the run above, gives
0 failing endpoints (worst slack 0.00 ns; ``mem_req_ready`` to
``mem_req_addr`` +0.82 ns). Both levels now meet the milestone's setup target
with ideal clocks. Hold is still negative by about 0.65 ns at the fast corner
before any tree or hold repair.

Not run
-------

Clock trees, routing, extraction and hold repair are not run, so the hold
figures are with ideal clocks and the setup figures carry no wire parasitics
beyond the placement estimate.
