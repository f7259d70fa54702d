Metal-only change on spare cells
================================

Release 1.1 leaves islands of spare cells in both levels. The top has four
islands each in the register file, the parser and the memory port, and twelve
in the band under the stripes' pins, 24 islands of 17 cells. Each island holds
two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a MUX2, a
buf_2, a buf_8, a scan flop with reset and four tie cells whose nets hold
every spare input low. A fix after sign-off joins some of them to the design
with new wires alone, so that the cells, the fill and the supply grid stay as
they were. This record is the first such change, run metal1: an inverter pair
from the register file's island ``regfile3`` in front of one of its registers,
on the first 1.1 database rc1.

Stage
-----

``make metal-eco PATCH=eco/NAME.patch NUM_THREADS=4`` runs it on the top
(``ECO_LEVEL=jyc_stripe`` for the stripe). It starts from the level's
``final.odb`` and ``spares.json`` in ``build/LEVEL/`` and writes everything
into ``build/LEVEL/metal_eco/``. The start is hashed but never remade, so make
cannot rebuild the level under the change. The target is no part of ``make
all``, ``make signoff`` or CI.

* ``flow/metal_eco.tcl`` reads the patch and checks every name against the
  database and ``spares.json`` before it changes anything. It then joins the
  pins by ``global_route -start_incremental``, the edits,
  ``odb::dbWire_destroy`` on each touched net, ``global_route
  -end_incremental`` and ``detailed_route``. The spares are ``dont_touch``,
  which bars any change of their connections, so each cell and net that an
  edit changes is freed for it and held again after. The stage stops on a
  router marker, on ``check_antennas``, on a cell that was added, removed,
  moved or resized (fill included), and on an open net. For the last it
  traces every net whose wires differ from the start (``flow/route_opens.tcl``),
  since the router may lay some neighbours again.
* ``flow/finish.tcl``, ``flow/stream_gds.py`` and the hand-off views run as in
  the level's own finish, with the change's folder as the level's folder.
* ``flow/metal_eco_slack.tcl`` reports the worst path through each moved pin
  on the start and on the result, setup at the slow corner and hold at the
  fast one in the functional mode, the top read with the stripe's hand-off
  view as sign-off reads it (``reports/slack.txt``).

``signoff/jyc_top_metal.toml`` judges the top's result. It takes the top's
modes, macros, crossings and port budgets and the locked limits, and adds
``[frozen]`` with the 1.1 final database as its start, ``keep`` base layers,
pins and outline, and ``layers`` TopVia1, TopMetal1, TopVia2 and TopMetal2,
the supply grid that a change on the signal layers must not touch.

Patch format
------------

One statement a line, ``#`` to the end of a line a comment. Names are the
database's, with a bus bit's brackets escaped as in the netlist.

==========================  ==============================================================
statement                   meaning
==========================  ==============================================================
``net NAME``                a new net, which must not exist yet
``connect SPARE/PIN NET``   a spare's pin joins a net; an input leaves its tie net
``move INST/PIN NET``       a pin of the design leaves its net for another one
==========================  ==============================================================

The stage refuses the whole patch, and changes nothing, on a line that is no
statement, an unknown spare, a ``connect`` on a pin that is not a spare's, a
``move`` of a spare's pin, a pin that its cell does not have, a net that
neither exists nor is made by the patch, a new net that exists already, a pin
named twice, and a spare that is used already (an input not on a tie net, or an
output that drives a net). After the edits every touched net with loads must
have exactly one driver.

A bad patch, on rc1 (one error of each kind, first lines of the log)::

    [INFO FLW-0080] 408 spares in 24 islands
    PATCH ERROR bad_rc1.patch line 3: unknown spare spare_regfile9_inv0
    PATCH ERROR bad_rc1.patch line 4: u_regfile/perf_fields\[12\]$_DFF_PN0_/D is not a spare's pin: u_regfile/perf_fields\[12\]$_DFF_PN0_ is no spare of spares.json
    PATCH ERROR bad_rc1.patch line 5: net u_regfile/no_such_net does not exist and the patch does not make it
    PATCH ERROR bad_rc1.patch line 6: spare_regfile3_inv1 (sg13g2_inv_2) has no signal pin Q
    PATCH ERROR bad_rc1.patch line 7: spare_regfile3_nand0 is a spare, which joins a net by connect
    [ERROR FLW-0081] 5 errors in bad_rc1.patch, nothing changed

The same patch twice, the second time on the first one's result, is refused
for used spares (scratch database, below)::

    PATCH ERROR fixture_pair.patch line 2: net eco_pair_middle exists already
    PATCH ERROR spare spare_regfile0_inv0 is used already: its output Y drives eco_pair_middle
    PATCH ERROR spare spare_regfile0_inv0 is used already: its input A is on u_regfile/_0015_, not on a tie
    [ERROR FLW-0081] 6 errors in fixture_pair.patch, nothing changed

The open-net trace, run on the result with the wire of ``eco_pair_out``
destroyed, reports ``spare_regfile0_inv1/Y`` apart from the register's ``D``,
and finds every pin reached on the routed nets.

Scratch trial
-------------

Before rc1 the stage was tried on a scratch copy of rel6's top: two filler
cells near the register file taken out, two ``sg13g2_inv_2`` and a
``sg13g2_tielo`` put in their place with the inverters' inputs on the tie, and
the tie net routed. The same inverter pair on ``u_regfile/_0015_`` routed with
no marker, and ``signoff`` on it, with the scratch database as the frozen
start, passed 30 checks and failed only ``record``, for want of a row for the
configuration (48 min, 4 jobs). ``frozen`` read 0 cells added, removed,
resized or moved and 4 nets rerouted.

The change on rc1
-----------------

The net was chosen on rc1's final database with its own parasitics: a net of
``u_regfile`` with one load, more than 1 ns of setup at the slow corner and
more than 0.2 ns of hold at the fast one in both modes, whose driver and load
lie nearest a regfile island. ``u_regfile/_0015_`` runs from the xnor2
``u_regfile/_0861_`` to ``D`` of ``u_regfile/perf_fields[12]$_DFF_PN0_``, a
``clk_div4`` register (29.088 ns), 7.5 um from the island's centre. The patch
is ``eco/regfile_inverter_pair.patch``::

    net eco_perf_fields_12_n
    net eco_perf_fields_12_d
    connect spare_regfile3_inv0/A u_regfile/_0015_
    connect spare_regfile3_inv0/Y eco_perf_fields_12_n
    connect spare_regfile3_inv1/A eco_perf_fields_12_n
    connect spare_regfile3_inv1/Y eco_perf_fields_12_d
    move u_regfile/perf_fields\[12\]$_DFF_PN0_/D eco_perf_fields_12_d

The stage's log::

    [INFO FLW-0082] spare_regfile3_inv0/A: spare_regfile3_low0 -> u_regfile/_0015_
    [INFO FLW-0082] spare_regfile3_inv0/Y: open -> eco_perf_fields_12_n
    [INFO FLW-0082] spare_regfile3_inv1/A: spare_regfile3_low0 -> eco_perf_fields_12_n
    [INFO FLW-0082] spare_regfile3_inv1/Y: open -> eco_perf_fields_12_d
    [INFO FLW-0082] u_regfile/perf_fields\[12\]$_DFF_PN0_/D: u_regfile/_0015_ -> eco_perf_fields_12_d
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO FLW-0089] 2 spares used, 4 nets touched, 4 nets with new wires, no open net, no router marker, no antenna violation, every cell in its place

The tie net ``spare_regfile3_low0`` kept its other spare inputs. The slack
through the moved pin (``reports/slack.txt``, functional mode):

=====================  ==========  ==========  ========
check                  before      after       change
=====================  ==========  ==========  ========
setup, slow            24.753 ns   24.562 ns   -0.191
hold, fast             0.288 ns    0.348 ns    +0.060
=====================  ==========  ==========  ========

At the slow corner the data arrive 0.216 ns later. The inverters take 0.094
and 0.060 ns, and the xnor2, which now drives 12 fF over the 20 um to the
island in place of 4 fF, 0.062 ns more. The register's setup time falls by
0.026 ns with the sharper slew at ``D`` (0.045 ns for 0.121).

Run time, ``make metal-eco`` at 4 threads, 10 min 37 s in all:

====================================  ===========
step                                  time
====================================  ===========
metal_eco.tcl (route 2 min 10 s)      5 min 13 s
finish.tcl                            23 s
stream_gds.py                         16 s
hand-off views                        3 min 5 s
slack before and after                1 min 38 s
====================================  ===========

Sign-off
--------

The top's LVS and DRC take the stripe as a checked block on the strength of
its own report, so the stripe of rc1, which carries spares too, was signed off
first with the committed configuration (``SIGNOFF PASS jyc_stripe: 30
passed``, 39 min 33 s at 4 jobs). Then, from 03:51 to 04:42 (50 min 42 s at 4
jobs)::

    signoff run signoff/jyc_top_metal.toml -j 4 --record --out build/signoff-metal

    PASS  frozen       7 of 7 items passed, 174 s
    PASS  lvs          13 of 13 items passed, 763 s
    PASS  drc          3 of 3 items passed, 2355 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jyc_top_metal: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` compared the result with rc1's ``final.odb`` (the same file by its
hash) and found no change in the base layers, the pins, the outline or the
four TopMetal layers:

==============  ======
figure          metal1
==============  ======
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   4
==============  ======

The four rerouted nets are the four that the patch touched, so the router laid
no neighbour again. ``equiv`` and ``rtl`` pass on the changed netlist, and
setup reads 0.000 ns at the borrowing lockup latches and hold +0.050 ns, as
over the whole top. The configuration had no row in ``runs/signoff.csv``, and
a first run fails ``record`` for it (so did the scratch trial), so this run
wrote its 18 figures with ``--record``. They were not compared, and the next
run without ``--record`` compares against them.

The trial on release 1.1 (rel7)
-------------------------------

The same patch ran again on rel7's final top (run metal2), whose database is
byte for byte rc1's, in a build folder copied from rel7 with rel7's stripe and
its passing report, at commit 6d91c53. ``make metal-eco
PATCH=eco/regfile_inverter_pair.patch NUM_THREADS=4`` took 8 min 10 s, with the
same result::

    [INFO FLW-0089] 2 spares used, 4 nets touched, 4 nets with new wires, no open net, no router marker, no antenna violation, every cell in its place

    before setup slow  24.753 u_regfile/perf_fields\[12\]$_DFF_PN0_/D
    before hold  fast   0.288 u_regfile/perf_fields\[12\]$_DFF_PN0_/D
    after  setup slow  24.562 u_regfile/perf_fields\[12\]$_DFF_PN0_/D
    after  hold  fast   0.348 u_regfile/perf_fields\[12\]$_DFF_PN0_/D

By then the configuration takes the stripe as a hardened block, as the top's
does. ``signoff run signoff/jyc_top_metal.toml -j 4`` (50 min 55 s, from 04:59)
passed every group but one::

    PASS  frozen       7 of 7 items passed, 148 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 210.09, recorded as 28.95 (within 0.579)
    SIGNOFF FAIL jyc_top_metal (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The recorded power came from the rc1 trial, when the configuration still
listed the stripe's netlist and the stripes counted as black boxes without
power. With the stripe as a hardened block each copy counts with its own run's
45.29 mW. The figure was recorded again from this run (``--only power
--record``, 210.093 mW) and a second full run was started on the same result
(run metal3, below). The frozen figures of metal2:

==============  ======  ======
figure          metal1  metal2
==============  ======  ======
cells_added     0       0
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   4       4
==============  ======  ======

The second full run, metal3, on the same result with the renewed figure (47 min
41 s at 8 jobs, from 05:54)::

    PASS  frozen       7 of 7 items passed, 218 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS jyc_top_metal: 32 passed; not applicable: rebuilt, faults

What was not checked
--------------------

* The stripe's side of the stage (``ECO_LEVEL=jyc_stripe``) was not run.
* No patch has used a spare flip-flop, a gate with a tied input left over, or
  a spare in another island than ``regfile3``.
* The stricter antenna deck of the closing notes was not run on the result;
  ``check_antennas`` in the stage and sign-off's antenna check pass.
* The slack before and after is given for the touched path; the top's
  sign-off figures of the result (setup 0.000 ns at the lockup latches, hold
  +0.050 ns) equal those of the start.

How to run it
-------------

::

    make metal-eco PATCH=eco/regfile_inverter_pair.patch NUM_THREADS=4
    signoff run signoff/jyc_top_metal.toml -j 4 --out build/signoff-metal

Release 2.0, metal4
-------------------

The inverter pair was made again on 2.0's top, since the nets of the first
trial no longer exist. ``eco/regfile_inverter_pair.patch`` now puts island
regfile3's inverters in front of ``u_regfile/perf_fields[7]`` (D net
``u_regfile/_0060_``, clk_div4), whose driver, register and island lie within
13 um of each other. ``make metal-eco PATCH=eco/regfile_inverter_pair.patch
NUM_THREADS=3`` ran on a copy of rel9b's build at commit 706dc00 (the patch is
in that commit). It used 2 spares, touched 4 nets and laid new wires on 5, with
no open net, router marker or antenna violation, and every cell in its place.

=====================================  ========  ========
reading at the moved pin               before    after
=====================================  ========  ========
setup, slow, func (ns)                 +24.991   +24.863
hold, fast, func (ns)                  +0.267    +0.309
=====================================  ========  ========

The trial's figures were written into the record by ``signoff run
signoff/jyc_top_metal.toml --only ... --record`` for the groups that give them
(design, size, placement, routing, power, slack, exceptions, constrained),
since the recorded ones were 1.1's. The counting run at ``-j 12`` then read::

    SIGNOFF PASS jyc_top_metal: 31 passed; not applicable: lock, rebuilt, faults

Its ``frozen`` check found 0 changes to the base layers, pins, outline and
TopMetal layers, with 0 cells added, removed, resized or moved and 5 nets
rerouted.
