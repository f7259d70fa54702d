Finishing stage and hand-off views
==================================

After the detailed route each level goes through three steps, all in
``finish.mk``:

* ``flow/finish.tcl`` reads ``route.odb``, ties every supply pin with
  ``global_connect``, runs ``check_placement`` and ``check_antennas`` (report
  in ``reports/final_antenna.rpt``), and writes ``final.odb``, ``final.def``
  and ``final.v``. The netlist leaves out the filler and decap cells. The
  database and the DEF are written before the extraction, which drops the
  router's patches. OpenRCX then extracts the routed nets once with the
  platform's rules and writes ``final_typ.spef``, ``final_slow.spef`` and
  ``final_fast.spef``. The platform's rules are nominal only, so the slow and
  fast files carry the capacitance scaled by 1.12 and 0.88 (``adjust_rc``),
  about the spread of the kit's max and min rule sets.
* ``flow/stream_gds.py`` streams ``final.def`` with KLayout, fills the cells
  from the kit's standard-cell and SRAM GDS and, at the top, places the
  stripe's own ``final.gds`` in the ``jyc_stripe`` cell. It writes
  ``final.gds`` only after its checks pass. The top cell is the design and
  the only top cell, no cell is empty but the SRAMs' placeholder cells, every
  via that the DEF places is an instance of a non-empty via cell, and every
  port has its label on datatype 25 over its pin shape on datatype 2, which
  is where the kit's LVS reads them. A cell that two files both bring (the
  SRAMs share their leaf cells, and the stripe holds the kit's cells) must
  come out of the second file unchanged. The DEF's own vias are named after
  the design, so the stripe's vias and the top's never meet.
* ``flow/views.tcl`` writes the hand-off views under ``handoff/``. Each
  corner's Liberty comes from a session with that corner alone, the SDC read
  with the tree built and the timing view set, and that corner's SPEF read.
  The slow session writes the abstract LEF too. Two more sessions write the
  SDC of each mode with ``write_sdc``, so every object and every port
  budget's reference register is resolved and the file stands alone. The
  netlist and the three SPEF files are copied next to them.

``make stripe-finish stripe-handoff`` and ``make top-finish top-handoff``
run them, ``stripe-gds`` and ``top-gds`` the streaming alone.

Trial on the stripe
-------------------

The steps ran on a copy of the stripe's routing trial database
(``route_trial.odb``), which has a trial clock tree and a clean detailed route
but no timing repair, no antenna diodes and no filler. With four threads::

    finish.tcl          49 s   28,404 instances, 28,694 nets extracted
    stream_gds.py       11 s   254,041 vias in the DEF and in the GDS, 231 of 231 ports labelled
    views.tcl, 5 runs  about 3.5 min

Without the technology LEF in the reader's list the same script stops with
every ``Via1_YY`` to ``Via4_YX`` missing (211,242 signal vias), which is how a
GDS streamed with a ``.lyt`` from another folder loses its vias. The abstract
LEF from the routed database is the same file as the partition view that was
written from the placed database with its trial tree. Read back into a fresh session, the written functional SDC gives the
same slack as the committed SDC.

The kit's DRC (``run_drc.py --mp=4``, main and extra rules and density) took
58 minutes and found:

=============================================  =======  ===================================================
rule                                           markers  cause
=============================================  =======  ===================================================
NW.b                                           1,961    one-site gaps between cells, where no filler joins
                                                        the wells
pSD.b                                          214      the same gaps
metal1_pin_Offgrid                             4,096    256 Metal1 pin shapes of the kit's own 256x64 SRAM
                                                        layout lie off the 5 nm grid, in all four banks
AFil.g, AFil.g2, GFil.g, Mn.j, MnFil.h, TMn.c  42       minimum densities, since the layout has no fill
=============================================  =======  ===================================================

With filler placed on a copy of the database and streamed again, the kit's
``nwell`` table and a spacing check of pSD at 0.31 um find nothing. The
routing stage places filler before its detailed route.

``signoff run`` on a configuration that points ``[files]`` at these copies:

* ``--only layout``: placement, grid, macros, routing, power (39.1 mW on the
  workload) and ir (0.15%) pass. antenna fails on 110 nets (155 pins), as
  ``check_antennas`` in the stage does, with cumulative area ratios up to 828 against
  200. The trial had no antenna repair. 18 minutes.
* ``--only lvs``: passes, 28,404 instances, 28,840 nets and 231 ports
  compared, the SRAMs as black boxes. 7 minutes.

Density
-------

Sign-off's drc runs the kit's main and extra rules but not its density deck,
unless the configuration sets ``density = true`` under ``[decks]``, which
neither level does. The stages therefore add no fill. The kit's deck bounds
every metal, Activ and GatPoly from below as well as from above, so a
released die needs fill at the top level.

Not done
--------

* The top level has not been routed, so its finish and hand-off steps have not
  run. Its streaming was tried on a DEF of the placed top with the stripe's
  trial GDS merged in (four ``jyc_stripe`` instances, 50,845 vias, 222 of 222
  ports labelled).
* No fill.
