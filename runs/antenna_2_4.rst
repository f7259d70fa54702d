Antennas of release 2.4
=======================

Release 2.3's top GDS (rel14) broke the kit's cumulative antenna rule on one
net when the GDS was read whole, with the metal and gates inside the stripes
and SRAMs: ``u_stripe0/fill_data[0]`` (top net ``stripe_fill_data[0]``) at a
ratio of 228 on Metal4 against 200. ``check_antennas`` in the flow and
sign-off's antenna check had passed it. Release 2.4 changes only the flow's
diodes and adds a strict check of the GDS; the RTL is 2.3's.

Why the flow did not see it
---------------------------

* The kit's rule counts, for each metal layer, the metal joined to a gate up to
  that layer, unless a diode is joined by then. The kit's deck counts a diode
  or driver on the net however high the metal that joins it, and so passes most
  such nets.
* The stripe's abstract carries no antenna data. At the top, ``check_antennas``
  sees neither the gates behind a stripe's input pins nor the stripe's wire to
  them, and in the stripe it sees no wire beyond the port.
* ``check_antennas`` counts wires from their centre lines; the GDS also holds
  their ends and the vias' enclosures. On rel15's first stripe a hold cell's
  input (``hold6410/A`` on ``vec_prev_dx[2]``) read 196.81 on Metal3 there and
  200.7 in the GDS.

rel14's build was not kept, so the reported net was not examined on its layout.

What the flow does now
----------------------

* Before the global route (``flow/route.tcl``) a ``sg13g2_antennanp`` goes
  beside each partition input pin, now outside the partition's halo, and
  beside each top gate that a partition output drives (as before); beside each
  of the stripe's own input ports, in its first row; and beside each SRAM input
  that logic drives, outside the halo, at both levels. SRAM pins that a tie
  cell drives (the tie cell is a few microns away) and SRAM clock pins (the
  tree's buffer drives them) get none. The cells are dropped at their targets
  and legalized once.
* The antenna stage (``flow/antenna_fix.tcl``) reads ``check_antennas``'
  verbose report and adds a diode wherever a pin's cumulative ratio is above
  0.9 of the limit, not only where it is above the limit, and after its six
  rounds puts a ``sg13g2_buf_4`` beside a gate still above 0.97 of it.
* ``make antenna-strict`` runs a copy of the kit's antenna deck, made at run
  time, that counts a layer's metal unless a diode is joined to the gate by
  that layer, on each level's finished GDS, and names each gate from the final
  databases. ``make antenna-strict-cases`` (run by CI) checks it on three
  generated layouts: a gate under a 200 um Metal2 wire alone fails (500.8), with
  a diode joined on Metal2 passes, and with the diode joined only on Metal3
  fails (500.8).

Trials on rel15
---------------

rel15 is the build of 2.4 from an empty ``build/`` at 8 threads on 2026-12-27.
Its first pass had the new diodes before the global route but the antenna stage
of 2.3:

==========================================  ========================================
figure                                      first pass of rel15
==========================================  ========================================
diodes before the global route, stripe      193 at input ports, 300 at SRAM inputs
diodes before the global route, top         960 at the partitions' edges, 222 at SRAM inputs
strict check, stripe GDS                    1 gate (2 shapes): ``hold6410/A``,
                                            ``vec_prev_dx[2]``, 200.7 on Metal3
strict check, top GDS                       the same gate in each of the four
                                            stripes (8 shapes), nothing else
==========================================  ========================================

The stripe's port diode on ``vec_prev_dx[2]`` joins the port's Metal4, while
the hold cell, 105 um west of the port in the bottom row, hangs on a Metal3
wire that reaches Metal4 through a via of its own: at Metal3 the gate has no
diode. With the 0.9 margin the antenna stage took 47, 3 and 2 diodes in three
rounds on a copy of that stripe (4 threads) and on rel15's stripe (8 threads)
alike, and the strict check then passed (0 gate shapes).

The top's antenna stage in that first pass already ran with the margin, since
the script changed before the top reached it. Its rounds and those of the
final pass (below) took the same course: 96 or 97, 12, 4, 4, 4 and 3 or 4
diodes, the last rounds all at the hold cells of four top input ports
(``hold17009/A`` on ``cin_sample[9]``, ``mend_hold017014/A`` on
``cin_sample[3]``, ``mend_hold1117025/A`` on ``cin_sample[1]``,
``mend_hold717021/A`` on ``cin_line``), where the diodes joined above Metal2.
The stage then put a ``sg13g2_buf_4`` beside each gate still over 0.97 of the
limit (3 in the first pass, 4 in the final one). The 16 diodes of rounds 2 to 5
on those four nets stay in the layout (final pass).

Final pass
----------

The make was stopped once the first pass's top GDS was written (its hand-off
views were not kept) and run again with the committed flow: it ran the
stripe's antenna stage and everything after it, and the top from its ECO on,
since the stripe's hand-off views had changed.

==========================================  ========================================
figure                                      rel15
==========================================  ========================================
stripe antenna stage                        47, 3, 2 diodes in three rounds, 0 left
top antenna stage                           96, 12, 4, 4, 4, 4 diodes in six rounds,
                                            4 ``sg13g2_buf_4``, 0 left
``check_antennas`` on the final databases   0 violations at both levels
strict check, stripe GDS                    0 gate shapes over the limit (5 min at
                                            3 threads)
strict check, top GDS, stripes and SRAMs    0 gate shapes over the limit (23 min at
inside                                      4 threads)
sign-off ``antenna``                        pass at both levels
==========================================  ========================================

What was not done: the stripe's abstract still carries no antenna data, so the
top's ``check_antennas`` still cannot judge a net across a stripe's edge; the
strict check on the whole GDS is what shows such a net. The diodes beside the
SRAM inputs were added because the metal inside an SRAM is beyond the flow's
count; both passes of rel15 had them, and no layout without them went through
the strict check, so none here shows whether they were needed.
