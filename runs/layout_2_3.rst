Layout of release 2.3
=====================

Release 2.3 changes only the top's RTL, so the stripe keeps its layout and the
top is laid out again from synthesis. The top gains 256 row flags in the
memory scheduler, two fine gates over them and a field-end flag in the input
stream, about 2,000 cells at placement (43,082 against 41,118). The build
rel14 ran on 2026-12-26 in one tree at 8 threads (:doc:`release`).

Hold touch trial
----------------

Release 2.2 left flat hold at the fast corner at -0.004 ns, from
``u_stream_in/wr_data[43]`` into ``u_mem_sched/write_words[1703]``. A top
session with the stripes' timing views read the same on rel13's final
extraction, so the loss was in the layout, not in the flat reading. The ECO's
hold step had kept 0.05 ns there on its own extraction, and the rules and trim
steps then routed 1,333 and 115 nets again. The new touch stage mends what they
took, on the extraction of the ECO's last database at the fast corner.

The stage was first run on rel13's ECO database (``eco.odb``) at 2 threads with
an empty list of setup-critical endpoints, as a check of the script:

============================  ==========================================
figure                        touch on rel13's ``eco.odb``
============================  ==========================================
worst hold before, func fast  -0.004 ns (the session's own extraction)
delay cells                   25 ``sg13g2_dlygate4sd1_1`` in one round
worst hold after              +0.05 ns
nets routed again             84, no routing violation left
antenna nets after            64, as the trim step's result had
============================  ==========================================

The antenna stage mends those nets, as it does after the trim step.

rel14
-----

The stripe's ECO ran again under the current ECO script, since its stamp
included the script, and came out bit for bit as rel13's (``eco.odb`` and
``eco_final.odb`` have the same checksums), so its final database, views and
GDS were not remade. rel13's stripe ECO had been held by ``-o`` under the trim
step's commit, so this also shows that a fresh make gives that stripe.

The top's ECO steps on rel14:

========================  ==============================================================
step                      result
========================  ==============================================================
setup                     worst setup -9.87 ns before the repair with the test controls
                          free (scan paths in func); worst hold -0.13 ns
hold                      98 delay cells at endpoints that the repair left (83 after a
                          stripe output, 15 at input pins), 4 in front of reset pins
rules                     2 lockup latches moved, 5 buffers, 1,184 nets routed again
trim                      67 nets routed again; 60 endpoints under 0.5 ns of setup
                          listed for the touch step
touch                     worst hold -0.10 ns before, +0.05 ns after; 23 delay cells,
                          none left for its setup; 86 nets routed again
antenna                   107, 6, 2, 1, 1 and 1 diodes in six rounds, then one
                          ``sg13g2_buf_4`` at the gate that the diodes did not help
========================  ==============================================================
