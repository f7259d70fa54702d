Routing and the routed ECO
==========================

Both levels went from the clock-tree database through ``make stripe-route``
and ``make top-route`` (global route, partition-edge diodes at the top, antenna
repair on the global route, filler, then the detailed route) and then through
the ECO stage on the routed database (``flow/eco.tcl``). Each ECO session reads
the parasitics that ``flow/extract.tcl`` wrote in a session of its own, since
the extraction drops the router's patches from the database it runs on. The
first try extracted inside the ECO session, and the detailed route then stopped
on the changed wires::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(218.49, 1007.255) end=(219.36, 1012.865), layer Metal2 on net u_window_banks/u_bank0/_2__1

Stripe
------

The global route used 0.2 on Metal2 and 0.05 on Metal4 (0.5 on Metal3, 0.15 on
Metal5), as the routing trial did, and ended without overflow::

    Metal2          250586         99223           39.60%             0 /  0 /  0
    Metal3          177765         76211           42.87%             0 /  0 /  0
    Metal4          293422         34089           11.62%             0 /  0 /  0
    Metal5          308795         20143            6.52%             0 /  0 /  0
    Total          1030568        229666           22.29%             0 /  0 /  0

Antenna repair on the global route put in 184 diodes. The detailed route took
24 minutes at ten threads, from 15,877 violations after the first pass to 0,
with 1,713,714 um of wire and 207,403 vias. Every bank pin is reached::

    1368 of 1368 bank signal pins reached, 0 not, 16 pins on nets with no other terminal left out

The first sign-off run on this database (before the ECO) gave 29 antenna nets
(ratios up to 324 against 200), 14 outputs over 300 fF, setup -0.167 ns on four
``bank_address`` endpoints and hold -0.035 ns on one capture register. The
ECO took them to:

==================================  ==================  ==================
figure                              routed              after the ECO
==================================  ==================  ==================
setup, slow, own extraction         -0.287 ns, 6 ends   +0.090 ns
hold, fast, own extraction          -0.05 ns, 24 ends   23 hold buffers
antenna nets (check_antennas)       29                  1
router violations                   0                   0
==================================  ==================  ==================

Top
---

The global route used the placement stage's adjustments and ended without
overflow (21.6% of the capacity in use). The stage put 916 diodes at the
partitions' edges, because the partitions' abstract has no antenna data, and
the antenna repair 35 more. The detailed route took 13 minutes at eight
threads, from 8,902 violations to 0, with 2,283,292 um of wire and 215,232
vias. ``check_antennas`` still reported 6 nets.

The ECO's first setup session at the top read -8.17 ns, on false paths that
exist only with the test controls free (the reset bypass of the shift mode,
from clk_core into clk_mem registers). Setup repair now runs in the functional
mode, as the clock-tree stage's does.

The top's ECO did not finish in this round. Its setup session found no setup
violation in the functional mode (``RSZ-0098 No setup violations found``),
inserted 23 buffers for slew and capacitance, routed 66 nets again and repaired
18 antenna nets. The detailed route after the antenna repair then went from
2,114 violations to 68 in three passes and spent the next 1 hour 44 minutes in
the router's third guide-tile iteration at under two cores of load, so it was
stopped. The top's sign-off run therefore judged the routed top before its
ECO (runs, first sign-off run of the top). The antenna repair at the top has
to route fewer nets again, or run before the detailed route with a larger
margin, before the next round.

The stripe's ECO ran a second time with the committed ECO script (setup in the
functional mode), then the diode stage, finishing and hand-off views. The
stripe's sign-off runs recorded here were made on the first ECO's database.

ECO, second round
-----------------

The stuck detailed route had a plain cause. ``repair_antennas`` inside the ECO
inserted 58 diodes and legalised them, and the script destroyed the wires of
18 nets, but it ran no incremental global route, so the new and moved pins had
no guides. The first pass then found 2,114 violations, mostly Metal5 and Metal3
shorts, against 1,047 after the timing repair of the same session.

The ECO now leaves antenna diodes to the diode stage (``flow/antenna_fix.tcl``),
which wraps its edits in ``global_route -start_incremental`` and
``-end_incremental`` and now also reroutes the nets of neighbours that
legalisation moved. The ECO's slow session repairs design rules with the test
controls free and margins of 10% on slew and 20% on capacitance, then setup in
the functional mode, then hold. Its fast session repairs hold in the shift
mode with the test controls free, which also times the resets' removal past
the synchronizers.

Diode stage at the top
----------------------

After the second-round ECO the top had 29 nets over the antenna rule (39 gate
pins), mostly the ECO's new buffer nets and a few long nets into the partitions.
The diode stage put 82 diodes beside their gates. The detailed route then went
from 896 violations to 66 and 34 in three passes and stayed in the router's third
(guide-tile) iteration for over 25 minutes at about two cores, as the ECO's own
antenna repair had done in the first round. A run stopped after the second pass
(``-droute_end_iter 2``) reported the 34 as shorts on Metal3 and Metal5, each
between a rerouted antenna net and a neighbour, all at y = 537 to 581 um, the
crowded strip of the band just south of the partitions' pins::

    violation type: Short
        srcs: net:bl_c2d\[3\] net:bl_sample\[5\]
        bbox = (772.7000, 544.6400) - (772.9000, 544.8400) on Layer Metal3

Joining the diodes to the existing wires instead of rerouting the whole nets
gave the same 34 shorts, since the incremental global route gives every net with
a new pin new guides. The top's diode stage is therefore set to check only
(``ANTENNA_ROUNDS`` 0), and its antenna misses stay open. The stripe keeps three
rounds, which end clean there.

Diodes in free sites, fourth round
----------------------------------

The diode stage no longer legalizes or runs an incremental global route. Each
diode goes into a free site inside the global-route guides of its net, nearest
to the gate (up to six rows away), or else into any free site along the net's
guides. Only the wires of the nets that received a diode are taken up, and the
detailed router lays them again inside their old guides, so no neighbour moves
and no other net gets new guides. With the wires left in place the router had
left the diodes unconnected (the antenna report did not change between rounds).

A scratch copy of the routed top of this round, before its ECO, had 13 nets over
the rule. Three rounds at three threads::

    [INFO FLW-0050] round 0: 47 gate pins, 45 diodes in free sites inside their nets' guides, 12 nets routed again
    [INFO DRT-0199]   Number of violations = 189.  ...  = 0.
    [INFO ANT-0002] Found 6 net violations.
    [INFO FLW-0050] round 1: 18 gate pins, 17 diodes ..., 5 nets routed again
    [INFO ANT-0002] Found 2 net violations.
    [INFO FLW-0050] round 2: 4 gate pins, 3 diodes ..., 1 nets routed again
    [INFO ANT-0002] Found 1 net violations.

Each detailed route ended with no violations in about seven minutes, where the
earlier method stalled for hours on 34 shorts under the partitions. The net that
was left (``u_mem_sched/u_fill_pack/_0003_``, 203.0 against 200 on Metal4) had no
free site near its gate inside its guides, and a diode further along its guides
joins it only through Metal5, which does not help on Metal4. The near search now
reaches six rows either side instead of three. The top runs three rounds again,
as the stripe does.

Diodes beside the guides, fifth round
-------------------------------------

The stripe's last antenna nets end on bank pins. The pins sit on the bank's
edge, and the nets' Metal2 guides run down the 10 um keep-out beside the bank,
where there are no rows, so no free site lies inside those guides near the
gate. The diode then went to a site inside any guide of the net, which for the
bank write-enable net ``u_window_banks/net6327`` was a Metal5 guide across the
channel. Joined through Metal5, it left the Metal2 ratio at the gate where it
was, through three rounds::

    u_window_banks/net6327 u_window_banks/u_bank3/u_macro/A_WEN Metal2 202.56
    u_window_banks/net6327 u_window_banks/u_bank3/u_macro/A_WEN Metal2 203.08
    u_window_banks/net6327 u_window_banks/u_bank3/u_macro/A_WEN Metal2 202.09

The stage now reads the layer that breaks the rule and takes only guides at or
below it, and a free site within one routing cell (7.2 um) beside such a guide
counts too: the diode gets a Metal2 guide from the net's guide to its site, so
that the router joins it on Metal2. Beyond the gate's own rows the nearest free
site to the gate along those guides is taken. On the stripe's ECO database of
round seven (a scratch copy, three threads):

==============================  ==================  ==================
diode stage                     nets after round 0  after the stage
==============================  ==================  ==================
inside any guide                1                   1 (ratio 202.09)
at or below the breaking layer  0                   0
==============================  ==================  ==================

The fourth round's A_REN net of bank 3 (ratio 407) was fixed the same way on
that round's database.

Diodes under a long wire, sixth round
-------------------------------------

With the chroma limit the stripe was rebuilt from synthesis, and its sign-off
failed one antenna net::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net7579 on Metal2 at fanout7442/A (ratio 238.28, at most 200.00)

The net runs 208 um of Metal2 north from its driver to the gate of
``fanout7442``. Each of the three rounds put a diode in a free site beside the
gate, and each time the router reached the diodes from the gate pin on Metal3,
so the gate's Metal2 piece kept no diode and its ratio stayed at 238.28. A gate
that already has two of the stage's diodes within 10 um now gets the next one
at the middle of its net's longest guide at or below the breaking layer, under
the long wire, where the router joins it with a via. On the stripe's ECO
database of this build (a scratch copy, eight threads):

============================  ========  ========  ==================
diode stage                   round 0   round 1   after round 2
============================  ========  ========  ==================
beside the gate only          30 nets   3 nets    1 (ratio 238.28)
long guide after two misses   30 nets   3 nets    0
============================  ========  ========  ==================

The rule starts only at a third diode for one gate, so a level whose diodes
help in the first two rounds comes out as before.
