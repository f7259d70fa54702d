Routing trial of the stripe
===========================

``make stripe-route-trial`` (here with ``B=build/route``) builds a trial clock
tree on the placed stripe (the same tree as for the partition's views), routes
it globally, and stops there unless the global route ends without overflow.
It then routes the whole stripe in detail and counts the window bank pins that
a routed shape of their net overlaps on the pin's own layer
(``flow/check_bank_pins.py``). Both runs below start from the same synthesized
netlist (``make -o`` on ``synth.v``), the one behind the 2,960 of review
finding R11, so that only the floorplan, the grid and the routing stage differ.

Where the overflow was
----------------------

At placement, with the stage's own adjustments (0.65 on Metal2, 0.5 on Metal3,
0.15 above), the global router reported::

    Metal2           90469         55493           61.34%             1 /  2 / 119
    Metal3          172673         87132           50.46%             2 /  1 / 851
    Metal4          234220         81722           34.89%             2 /  3 / 1100
    Metal5          300646         37312           12.41%             4 /  2 / 890
    Total           798008        261659           32.79%             9 /  8 / 2960

Of the 2,960, 2,560 lay over the four bank columns, in gcells where the router
had no capacity at all, 194 in the channels, 162 in the strips beside the
columns and 43 in the gap between the pairs. The nets were those that had to
cross a bank: 123 joined cells in the west channel to cells in the east
channel, 87 joined a channel to a strip, and the tie cells of the banks' mask
and test pins (206 pins a bank) had been placed 200 to 700 um from their pins,
all in the east half of the stripe and half of them at its east edge.

Over a turned bank the global router sees no track in either direction. Metal3
is obstructed over the whole macro, its Metal2 obstructions are taken as one
block, the bank's own Metal4 supply pins run east to west across every vertical
track, and with Metal5 as the top signal layer the router also closes Metal5
over the macro (0 to 5 of 17 tracks left in a gcell, against 9 to 17 with
TopMetal1 as the top layer). A turned column is therefore a wall 784 um high,
and every net from a bank must leave south through its channel. The channel
mouth was the second limit. With logic kept out of the channels, about 270
nets cross the mouth of the west channel (120 read-data bits, the fill data in
both polarities, the address and enable drivers, and clock, reset and scan),
while the router saw about 190 vertical tracks there at 0.65 on Metal2. Every
TopMetal1 strap also closed five Metal2 and five Metal4 tracks with the 1.84 um
pads of its rail vias, every 18 um.

Pin access was not the problem. The detailed router found a planar access point
on Metal2, out of the macro's edge, for every bank pin (``#macroValidPlanarAp =
1924``, ``#macroNoAp = 0``).

What changed
------------

* ``flow/floorplan.py`` fixes beside their registers the one or two gates of
  every write register's hold loop, and beside the banks every tie cell whose
  loads are bank pins or fixed pin registers (42 a bank, the registers' reset
  pins included). A net with more than eight loads beside one bank gets a buffer
  for each eight of them, fixed beside them (16 a bank), so that one wire runs
  down the channel instead of a branch of the fanout repair for every eight
  loads. Soft blockages keep global placement off the channels and the strips
  over the height of the banks, so logic that joins several banks sits south of
  them.
* ``flow/grid.tcl`` gives the rail-to-TopMetal1 stacks two cuts a layer instead
  of five, which closes two or three tracks under a strap instead of five.
* ``flow/route_global.tcl`` routes with 0.2 on Metal2 and 0.05 on Metal4 (0.5
  on Metal3 and 0.15 on Metal5 as before). With 0.3 on Metal2 the same database
  kept 3 overflows on Metal5, over bank columns.

The channels stay 90 um wide. Without the grid change the same floorplan reached
no overflow, before the tree, only at 0.2 on Metal2 (27 at 0.3, none at 0.3 with
100 um channels). With the grid change 0.3 reached none before the tree and 3
with it, so the run takes both.

After
-----

The routing stage's global route::

    Metal2          246670         98871           40.08%             0 /  0 /  0
    Metal3          172673         74546           43.17%             0 /  0 /  0
    Metal4          288918         38354           13.28%             0 /  0 /  0
    Metal5          300646         19779            6.58%             0 /  0 /  0
    Total          1008907        231550           22.95%             0 /  0 /  0

The detailed route ended clean in six iterations (15,576 violations after the
first), in 42 minutes at four threads::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1710970 um.
    Total number of vias = 211242.

and every connected bank pin is reached::

    u_window_banks/u_bank0/u_macro R90: 342 of 342 signal pins reached
    u_window_banks/u_bank1/u_macro R270: 342 of 342 signal pins reached
    u_window_banks/u_bank2/u_macro R90: 342 of 342 signal pins reached
    u_window_banks/u_bank3/u_macro R270: 342 of 342 signal pins reached
    1368 of 1368 bank signal pins reached, 0 not, 16 pins on nets with no other terminal left out

The 16 left out are the unused read-data bits 63 to 60 of each bank.

==============================================  ===================  ==================
figure                                          before               after
==============================================  ===================  ==================
global route at placement (0.65, 0.5, 0.15)     2,960                464
global route of the routing stage, with tree    1,279                0
the same on Metal2 / Metal3 / Metal4 / Metal5   2 / 631 / 229 / 417  0 / 0 / 0 / 0
global route wire length                        2,522,764 um         2,226,139 um
nets joining the two channels alone             123                  2
nets joining a channel and a side strip         87                   0
bank pin ties beside their bank                 0 of 108             108 of 108
placed cells in the channels / strips           3,186 / 1,891        1,410 / 0
detailed route                                  not run              0 violations
bank signal pins reached                        not run              1,368 of 1,368
placed cell area                                458,675 um2          443,238 um2
worst slack from the capture registers, placed  -0.39 ns, 77 ends    -1.55 ns, 592 ends
==============================================  ===================  ==================

The 464 still reported at placement lie over the bank columns again, on nets
from the channels that the placement stage's Metal2 adjustment cannot fit
through the mouths. Placement itself does not depend on that figure.

Upright stack
-------------

The turned banks pass pin access, so the upright stack was not routed. From the
outline alone: four upright banks in two facing pairs with 90 um channels and a
20 um gap stand 675 um high at the north end, against 784 um for the turned
columns, and the 28 um beside the 784 um wide banks is too narrow for rows.
Rows would total about 1,015,000 um2 against 1,046,265, with about 898,000 um2
south of the banks against 806,996. The core utilization stays 52.25%, the
placed cells would fill 43.7% of the rows instead of 42.4%, and the unfixed
cells 44.9% of the southern rows instead of 50.0%. Each channel of that stack
is closed by banks north and south, so all its nets would have to leave through
the two 38 um strips.

Not checked
-----------

* Timing after the route. Keeping logic out of the channels lengthens the wires
  from the capture registers to the alignment logic by up to the 784 um of a
  channel: before repair, the worst slack from those registers went from -0.39
  to -1.55 ns. No timing repair was run after the tree or the route.
* The trial has no filler, no antenna repair and no decap, and its result was
  not streamed out or checked with the kit's DRC decks.
* The IR drop through the two-cut rail stacks, and the top level with the
  changed grid.
* The RTL edits made after this netlist was synthesized, in ``window_banks``
  among others, were not synthesized or placed for this trial.
