Power reports for the hand-off
==============================

``make power-reports`` writes the full-load and idle power of each level into
its hand-off folder, as ``build/LEVEL/handoff/LEVEL_power_full.rpt`` and
``LEVEL_power_idle.rpt``. Everything is at the typical corner (Liberty
``typ_1p20V_25C``) in the functional mode, on the final netlists with the
typical SPEF, in sta sessions set up as for the other measurements. Power is
split into sequential, combinational and clock-network cells, antenna diodes,
the standard cells in all, and the SRAM macros, each with internal, switching
and leakage power. The figures below are from the build clean3 (commit cd7e2dd,
final netlists bit for bit those of s6).

At the top, one flat session with every stripe copy on the stripe's netlist and
parasitics reports the whole block, the top's own logic and each of the four
copies. The stripe's report comes from a session of the stripe alone, with the
activity of its busiest copy at full load cut out of the flat activity (in
clean3 ``u_stripe2``), and lists all four copies from the flat run beside it.
Each cell lands in the group that OpenSTA's ``design_power`` gives it, except
that the antenna diodes, which have no output and which OpenSTA counts as clock
cells, get a row of their own. The script adds up the cells' power in double
precision and fails if its sums move from ``design_power``'s by more than 0.05%
of the total. ``design_power`` adds in single precision, and on the flat top its
total came out 0.030 mW (0.013%) below the sum of its own groups, so that the
reports give 190.048 mW of standard cells where ``design_power`` gives
190.018 mW. Each header quotes both.

Activity
--------

Both windows come from the bench case ``workload``, run in Verilator on the flat
final netlist exactly as for ``make idle-power`` (Measurements on the trial
databases). The full-load window runs from the field mark of field 3 of the
case to that of field 4. The idle window starts 4,500 core cycles after the
last record before the case's 6,000-cycle input gap, when the block has been
unlocked for about 400 cycles, and ends at the next record.

======  ===============================  ===========  ==========================
window  span (ns)                        length (ns)  cell pins annotated
======  ===============================  ===========  ==========================
full    2,606,808.384 to 3,723,787.584   1,116,979.2  517,390 of 524,733 (98.6%)
idle    4,501,106.208 to 4,512,014.208   10,908.0     517,390 of 524,733 (98.6%)
======  ===============================  ===========  ==========================

No pin is left at OpenSTA's default activity. Of the 7,343 pins that the
simulation leaves out, 5,570 are SRAM inputs and 503 standard-cell pins whose
activity OpenSTA propagates from their drivers, 2 are SRAM clock pins, and
1,268 have none (1,248 SRAM data outputs, which have no Liberty function, and
20 standard-cell pins, the clock gates' among them). The 503 standard-cell pins
are those of 48 cells at each stripe's top level and 7 at the top's, all named
``_NNNN_`` in the netlist, which the SAIF does not list. The stripe's own session
annotates 102,929 of its 104,436 pins in both windows.

Release 2.0, rel9b
------------------

``make power-reports`` on the build rel9b (commit 706dc00, ``runs/release.rst``)
gave, in mW at the typical corner, from the same four reports. 447,640 of
455,350 cell pins were annotated (98.3%), none at OpenSTA's default activity.
The busiest copy at full load is ``u_stripe1``. Release 1.1's figures (rel7)
above are the comparison, since 1.2's layouts were the same.

=================================  ==============  ========  ==============  ========
part                               standard cells  memories  standard cells  memories
                                   full load       full      idle            idle
=================================  ==============  ========  ==============  ========
jyc_top, whole block flat          79.193          33.791    6.272           0.030
top's own logic                    23.049          1.655     5.684           0.004
``u_stripe0``                      14.042          8.034     0.146           0.006
``u_stripe1`` (busiest)            14.201          8.034     0.147           0.007
``u_stripe2``                      14.069          8.034     0.149           0.006
``u_stripe3``                      13.832          8.034     0.145           0.007
jyc_stripe alone, as u_stripe1     14.201          8.034     0.147           0.007
=================================  ==============  ========  ==============  ========

By group, standard cells only:

==============================  ===========  ===========  ===========  ===========
group                           block, 1.1   block, 2.0   stripe, 1.1  stripe, 2.0
                                full load    full load    full load    full load
==============================  ===========  ===========  ===========  ===========
sequential                      92.0         31.564       19.8         5.653
combinational                   9.7          9.328        2.1          2.116
clock network                   88.4         38.301       18.8         6.432
==============================  ===========  ===========  ===========  ===========

The 1.1 column is the breakdown that the issue for 2.0 quotes from rel7 (one
decimal). At idle the block's standard cells draw 6.272 mW, 2.465 of it
sequential and 3.605 in the clock network, nearly all of it the top's own
logic (5.684 mW), whose root gates stay open for the memory scheduler and the
stream units while the search waits. Idle over full load is 7.92% of the
standard cells for the whole block, 1.04% for the stripe alone.

Sign-off's figure for the stripe, 18.27 mW (11.79 mW of standard cells and
6.48 mW of memories), comes from the stripe's own bench window. The flat run
reads the busiest copy's standard cells at 14.20 mW, 20% higher. That gap was
not traced (it was 7% on 1.2's layouts).

Release run rel7
----------------

The release run rel7 of release 1.1 (commit 3297941, ``make power-reports`` on
a copy of its build folder) gave, in mW at the typical corner, from the same
four reports. 522,612 of 529,955 cell pins were annotated (98.6%), 20
standard-cell pins at OpenSTA's default activity. The busiest copy at full load
was again ``u_stripe2``. The 408 spare cells of each level add leakage only,
and the top's clock network is 0.2 mW lower than in rel6, since its trees no
longer carry the delay buffers in front of the branch that feeds every root
gate (:doc:`clock_tree`, ninth round).

=================================  ==============  ========  ==============  ========
part                               standard cells  memories  standard cells  memories
                                   full load       full      idle            idle
=================================  ==============  ========  ==============  ========
jyc_top, whole block flat          190.080         33.794    6.248           0.030
top's own logic                    27.941          1.655     5.621           0.004
``u_stripe0``                      40.619          8.035     0.156           0.006
``u_stripe1``                      40.405          8.035     0.157           0.007
``u_stripe2`` (busiest)            40.688          8.035     0.158           0.006
``u_stripe3``                      40.428          8.035     0.156           0.007
jyc_stripe alone, as u_stripe2     40.688          8.035     0.158           0.006
=================================  ==============  ========  ==============  ========

Idle over full load: 3.29% of the standard cells for the whole block (6.248 of
190.080 mW; 2.80% with the memories), 0.39% for the stripe alone, against the
limit of 15%. The whole-block group split at full load: sequential 92.015,
combinational 9.704, clock network 88.361 mW.

Release run rel6
----------------

The release run rel6 (commit 786869a, ``make power-reports`` on a copy of its
build folder) gave, in mW at the typical corner, from the four reports
``build/LEVEL/handoff/LEVEL_power_{full,idle}.rpt``. The windows and their
spans are those of the table above (the bench's stimulus does not depend on
the design); 517,249 of 524,592 cell pins were annotated (98.6%), none at
OpenSTA's default activity. The busiest copy at full load was ``u_stripe2``.

=================================  ==============  ========  ==============  ========
part                               standard cells  memories  standard cells  memories
                                   full load       full      idle            idle
=================================  ==============  ========  ==============  ========
jyc_top, whole block flat          190.278         33.794    6.450           0.030
top's own logic                    28.101          1.655     5.831           0.004
``u_stripe0``                      40.627          8.035     0.154           0.006
``u_stripe1``                      40.414          8.035     0.155           0.007
``u_stripe2`` (busiest)            40.696          8.035     0.156           0.006
``u_stripe3``                      40.439          8.035     0.154           0.007
jyc_stripe alone, as u_stripe2     40.697          8.035     0.156           0.006
=================================  ==============  ========  ==============  ========

Idle over full load: 3.39% of the standard cells for the whole block (6.450 of
190.278 mW; 2.90% with the memories), 0.38% for the stripe alone, against the
limit of 15%. ``make idle-power`` in the release run itself gave 3.39% (6.450 of
190.248 mW from ``design_power``; runs/release.rst). The whole-block group split at full load: sequential 91.999,
combinational 9.715, clock network 88.563 mW.

Results on clean3
-----------------

Full-load window, whole top flat::

    group                       cells   internal  switching    leakage      total  share
    sequential                  20806     88.899      3.080     0.0146     91.994   41.1
    combinational              109698      2.571      7.123     0.0140      9.708    4.3
    clock network                6841     53.499     34.842     0.0046     88.346   39.5
    standard cells             139818    144.969     45.046     0.0332    190.048   84.9
    memories (SRAM macros)         20     33.790      0.000     0.0047     33.794   15.1
    total                      139838    178.759     45.046     0.0379    223.842  100.0

Idle window, whole top flat::

    sequential                  20806      2.427      0.023     0.0144      2.465   39.1
    combinational              109698      0.037      0.140     0.0140      0.190    3.0
    clock network                6841      1.825      1.788     0.0050      3.618   57.4
    standard cells             139818      4.289      1.951     0.0334      6.273   99.5
    memories (SRAM macros)         20      0.026      0.000     0.0047      0.030    0.5
    total                      139838      4.314      1.951     0.0381      6.303  100.0

The stripe alone under the activity of ``u_stripe2``, full load and then idle::

    sequential                   3987     19.076      0.735     0.0028     19.814   40.6
    combinational               22168      0.577      1.547     0.0028      2.127    4.4
    clock network                1384     11.575      7.190     0.0009     18.766   38.5
    standard cells              27885     31.228      9.473     0.0066     40.707   83.5
    memories (SRAM macros)          4      8.034      0.000     0.0008      8.035   16.5
    total                       27889     39.262      9.473     0.0074     48.742  100.0

    standard cells              27885      0.089      0.061     0.0066      0.157   96.1
    memories (SRAM macros)          4      0.006      0.000     0.0008      0.006    3.9
    total                       27889      0.094      0.061     0.0074      0.163  100.0

Power in mW by part (clean3):

=================================  ==============  ========  ==============  ========
part                               standard cells  memories  standard cells  memories
                                   full load       full      idle            idle
=================================  ==============  ========  ==============  ========
jyc_top, whole block flat          190.048         33.794    6.273           0.030
top's own logic                    27.833          1.655     5.650           0.004
``u_stripe0``                      40.637          8.035     0.155           0.006
``u_stripe1``                      40.424          8.035     0.156           0.007
``u_stripe2`` (busiest)            40.706          8.035     0.156           0.006
``u_stripe3``                      40.448          8.035     0.155           0.007
jyc_stripe alone, as u_stripe2     40.707          8.035     0.157           0.006
=================================  ==============  ========  ==============  ========

The stripe alone and its copy in the flat run agree within 0.001 mW, so the
boundary of the stripe's own session (its SDC's drivers and 20 fF loads) costs
nothing visible. The clock network of every copy draws the same 18.766 mW,
since every copy's tree sees the same clock.

Idle over full load
-------------------

The specification limits idle standard-cell power to 15% of full load.

==========================  ==============  =============  ==============
level or part               standard cells  with memories  limit 15%
==========================  ==============  =============  ==============
jyc_top, whole block flat   3.30%           2.82%          within
jyc_stripe (as u_stripe2)   0.39%           0.33%          within
top's own logic             20.30%          19.18%         (part, no limit)
each stripe copy, flat      0.38 to 0.39%   0.33 to 0.34%  (part, no limit)
==========================  ==============  =============  ==============

Almost all of the block's idle power is in the top's own logic (5.65 of
6.27 mW). The whole clk_mem domain keeps its clock, since idle gates only the
clk_core family, and so do the input port registers, ``activity_mon`` and
``clock_gen``. Per instance over the idle window (``flow/instance_power.tcl``
run once by hand with the idle activity), the memory port draws 1.86 mW, the
clk_mem tree 1.25 mW, the clk_core tree ahead of the gates 1.20 mW and the rest
of the clock roots and delay buffers 0.56 mW, the input port 0.25 mW and
``activity_mon`` 0.19 mW. A stripe whose gates are closed keeps 0.16 mW, two
thirds of it in the clock buffers ahead of its gates.

Checks against other figures
----------------------------

``make idle-power`` gave 6.272 of 190.018 mW, 3.30%, on clean3 (Measurements
on the trial databases, With the chroma limit). These reports quote the same
two figures from ``design_power`` in their headers and give 6.273 of
190.048 mW from their double-precision sums, also 3.30%.

The stripe's sign-off record gives 45.3 mW (``power_mw`` of the stripe's
sign-off report on clean3). That figure is also at the typical corner in the
functional mode, but its activity is the mean over the whole ``workload`` run
(4,526,624 ns), with the stripe's final netlist in the bench as
``dut.u_stripe0``. The full-load window is field 3 of that run, one of its two
16-line fields, while the mean also takes in the 8-line fields, the start-up
and the idle tail. Every group of the sign-off figure is below the full-load
window's figure for ``u_stripe0``, as a lower mean activity would make it:
sequential 19.00 against 19.77 mW, combinational 1.44 against 2.10 mW, clock
18.39 against 18.77 mW, memories 6.48 against 8.03 mW, in all 45.30 against
48.67 mW. The top's sign-off report gives 28.84 mW for its own logic over the
same whole run, against 29.49 mW in the full-load window here.

Runs on bad inputs
------------------

* The stripe's session with only the first 50,000 lines of each window's
  activity annotated 47.9% of the pins and failed (``POWER REPORT FAIL``, exit
  status 1).
* The first run on the flat top compared the groups with ``design_power`` to
  within 1e-6 and failed on the single-precision drift described above (total
  223.842 against 223.813 mW), which set the 0.05% tolerance.

Not counted or not checked:

* The SRAM data outputs carry no activity, so OpenSTA gives their nets no
  switching power. In the stripe these are 240 nets of about 5 fF to the
  capture registers beside the pins, and at the capture registers' D-pin
  activity they come to about 0.015 mW a stripe. The top's SRAM output nets were
  not estimated.
* The idle window is 10.9 us long, and Verilator counts a net that is high when
  the dump starts as one toggle, so the idle figures are a little high
  (Measurements on the trial databases, Power and IR drop).
* Glitch power is not counted, since the simulation has no cell delays.

Refreshing this record
----------------------

On another build, run ``make power-reports NUM_THREADS=4``, which first builds
the netlist simulation and runs both windows if their activity files are
missing. Then take the tables above from the four reports, and the busiest copy
from the copies' table of the top's full-load report. The
sign-off figures come from ``build/signoff/LEVEL/report.json``. The two sta
sessions took 3 min 10 s together with four threads on clean3.
