Runs
====

One row a run that decided something. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and 0.22 ns setup uncertainty; hold at the fast corner
unless the row says otherwise. Placement rows have ideal clocks, clock-tree
rows propagated clocks on placement parasitics, routing rows the global route's
estimate, and sign-off rows extracted parasitics. Overflow is the global-route
overflow. Area is standard-cell area unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, LANES 16
     - jyc_stripe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 363,200 (24,465 cells)
     - :doc:`first_synthesis`
   * - first synthesis
     - jyc_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 378,000 (21,714 cells)
     - :doc:`first_synthesis`
   * - first placement
     - jyc_stripe
     - placement
     - -2.69
     - -749.9
     - -0.46
     - 6,691
     - not run
     - 
     - :doc:`placement`
   * - banks' capture registers fixed at the pins
     - jyc_stripe
     - placement
     - -1.61
     - -169
     - -0.65
     - 2,960
     - not run
     - 405,159 at floorplan
     - :doc:`placement`
   * - first placement
     - jyc_top
     - placement
     - -5.73
     - -2,053
     - -8.76
     - 
     - not run
     - 
     - :doc:`placement`
   * - stripe views from a trial tree
     - jyc_top
     - placement
     - -0.63
     - -38.6
     - -0.66
     - 0
     - not run
     - 432,538 at floorplan
     - :doc:`placement`
   * - search retiming (align and estimate split)
     - jyc_stripe
     - placement
     - +0.54
     - 0
     - -0.65
     - 4,378
     - not run
     - 742,211 with macros at synthesis
     - :doc:`placement`
   * - memory-port request stage
     - jyc_top
     - placement
     - 0.00
     - 0
     - 
     - 0
     - not run
     - 985,441 with macros at synthesis
     - :doc:`placement`
   * - routing trial (channels kept clear, two-cut rail stacks)
     - jyc_stripe
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 443,238 placed
     - :doc:`stripe_route_trial`
   * - clock trees, hand-balanced branches
     - jyc_stripe
     - clock tree
     - +0.06
     - 0
     - +0.05 (fast)
     - 
     - 
     - 855,434 with macros
     - :doc:`clock_tree`
   * - clock trees, balanced to the stripes' latency
     - jyc_top
     - clock tree
     - -0.12
     - 
     - +0.05 (fast)
     - 
     - 
     - 7,255,905 with macros
     - :doc:`clock_tree`
   * - routing
     - jyc_stripe
     - detailed route
     - -0.19 (global route)
     - -0.69
     - 
     - 0
     - 0
     - 856,436 with macros
     - :doc:`routing`
   * - first sign-off run, routed
     - jyc_stripe
     - sign-off
     - -0.167
     - -0.44
     - -0.035
     - 
     - DRC pass
     - 
     - :doc:`signoff_stripe`
   * - ECO, then sign-off
     - jyc_stripe
     - sign-off
     - recovery -0.022
     - -0.05
     - -0.017 (shift)
     - 
     - DRC pass
     - 
     - :doc:`signoff_stripe`
   * - routing
     - jyc_top
     - detailed route
     - -0.35 (global route)
     - -5.62
     - 
     - 0
     - 0
     - 7,261,081 with macros
     - :doc:`routing`
   * - sign-off run, routed before the ECO
     - jyc_top
     - sign-off
     - met (func); -5.98 (shift)
     - 
     - -0.286 (func, slow)
     - 
     - not reported
     - 
     - :doc:`signoff_top`
   * - clock nets on Metal4 and Metal5 (trial, taken out)
     - jyc_stripe
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - :doc:`clock_layers`
   * - third round, ECO without the second rule step (stripe_s3)
     - jyc_stripe
     - sign-off
     - recovery -0.046
     - -0.12
     - met
     - 0
     - DRC pass
     - 485,040 (57.0%)
     - :doc:`signoff_stripe`
   * - third round, rule step after setup (stripe_s3b)
     - jyc_stripe
     - sign-off
     - recovery -0.049
     - -0.13
     - met
     - 0
     - DRC pass
     - 
     - :doc:`signoff_stripe`
   * - third round, hold before the last rule step (stripe_s3c)
     - jyc_stripe
     - sign-off
     - met
     - 0
     - met
     - 0
     - DRC pass
     - 485,060 (57.0%)
     - :doc:`signoff_stripe`
   * - third round, routing
     - jyc_top
     - detailed route
     - 
     - 
     - 
     - 0
     - 0
     - 
     - :doc:`routing`
   * - third round, full run (top_s3)
     - jyc_top
     - sign-off
     - -1.60 (clone's pattern)
     - -81.1
     - met
     - 0
     - see record
     - 
     - :doc:`signoff_top`
   * - third round, timing groups, current constraints (top_s3_sdc2)
     - jyc_top
     - sign-off
     - met
     - 0
     - met
     - 0
     - 
     - 
     - :doc:`signoff_top`
   * - fourth round, channel grid 30 um pitch (trial)
     - jyc_stripe
     - global route
     - 
     - 
     - 
     - 14 (Metal5 over bank 2)
     - 
     - 
     - :doc:`measurements`
   * - fourth round, repeaters on long clock nets (trial)
     - jyc_stripe
     - final
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`clock_tree`
   * - fourth round, routing
     - jyc_stripe
     - global route
     - +0.03 (estimate)
     - 0
     - -0.91 (estimate)
     - 0
     - 
     - 
     - :doc:`routing`
   * - fourth round, diode stage on a scratch copy of the routed top
     - jyc_top
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`routing`
   * - fourth round, full run (stripe_s4)
     - jyc_stripe
     - sign-off
     - +0.111
     - 0
     - +0.006
     - 0
     - DRC pass
     - 475,883 (56.4%)
     - :doc:`signoff_stripe`
   * - fifth round, channel trees (stripe_s5)
     - jyc_stripe
     - sign-off
     - +0.211
     - 0
     - +0.081
     - 0
     - DRC pass
     - 483,480
     - :doc:`clock_tree`, :doc:`signoff_stripe`
   * - fifth round, channel trees, stray registers (top_s5)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.045
     - 0
     - DRC pass
     - 518,050
     - :doc:`clock_tree`, :doc:`signoff_top`
   * - clean-clone make signoff (clean1)
     - jyc_stripe
     - sign-off
     - +0.196
     - 0
     - +0.070
     - 0
     - DRC pass
     - 484,672
     - :doc:`signoff_stripe`, :doc:`measurements`
   * - clean-clone make signoff (clean1)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.048
     - 0
     - DRC pass
     - 520,511
     - :doc:`signoff_top`, :doc:`measurements`
   * - last SRAM clock step, top from its ECO (clean2)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.038
     - 0
     - DRC pass
     - 521,462
     - :doc:`signoff_top`, :doc:`clock_tree`
   * - chroma limit, first build (s6)
     - jyc_stripe
     - sign-off
     - +0.207
     - 0
     - +0.054
     - 0
     - DRC pass; antenna 1 net
     - 488,493
     - :doc:`chroma_limit`, :doc:`signoff_stripe`, :doc:`routing`
   * - chroma limit, diode under the long wire (s6)
     - jyc_stripe
     - sign-off
     - +0.207
     - 0
     - +0.054
     - 0
     - DRC pass
     - 488,493
     - :doc:`signoff_stripe`, :doc:`routing`
   * - chroma limit, SRAM output margin (s6)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.048
     - 0
     - DRC pass
     - 528,542
     - :doc:`signoff_top`
   * - clean-clone make signoff with the chroma limit (clean3)
     - jyc_stripe
     - sign-off
     - +0.207
     - 0
     - +0.054
     - 0
     - DRC pass
     - 488,493
     - :doc:`signoff_stripe`, :doc:`measurements`
   * - clean-clone make signoff with the chroma limit (clean3)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.048
     - 0
     - DRC pass
     - 528,542
     - :doc:`signoff_top`, :doc:`measurements`
   * - release candidate at 65449b5 (rel4)
     - jyc_stripe
     - sign-off
     - +0.228
     - 0
     - +0.066
     - 0
     - DRC pass
     - 
     - SIGNOFF PASS; :doc:`release`
   * - release candidate at 65449b5 (rel4)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - -0.061
     - 0
     - DRC pass; antenna 1 net
     - 
     - SIGNOFF FAIL (antenna, slack, clocks); :doc:`release`
   * - gated tree sets the balance target, 6 threads (cts2)
     - jyc_top
     - sign-off (timing, clocks, electrical)
     - 
     - 
     - 
     - 0
     - 
     - 
     - slack 42 of 42, clocks 22 of 22, capacitance 305 of 300 fF; :doc:`release`, :doc:`clock_tree`
   * - release candidate at 54df829 (rel5)
     - jyc_stripe
     - sign-off
     - +0.228
     - 0
     - +0.066
     - 0
     - DRC pass
     - 4.8834e5
     - SIGNOFF PASS; :doc:`release`
   * - release candidate at 54df829 (rel5)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.017
     - 0
     - DRC pass
     - 5.2728e5
     - SIGNOFF FAIL (electrical: 305 of 300 fF); flat hold -0.029 ns; :doc:`release`
   * - ECO trial on rel5's route, 6 threads (t1)
     - jyc_top
     - sign-off (slack, clocks, electrical, antenna)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 4 of 4 pass; flat hold +0.038 ns, crossing skew 0.521 ns; :doc:`release`
   * - release 1.0 at 786869a (rel6)
     - jyc_stripe
     - sign-off
     - +0.222
     - 0
     - +0.070
     - 0
     - DRC pass
     - 4.8845e5
     - SIGNOFF PASS; :doc:`release`
   * - release 1.0 at 786869a (rel6)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.057
     - 0
     - DRC pass
     - 5.28e5
     - SIGNOFF PASS; flat hold +0.038 ns; :doc:`release`
   * - stripe as a hardened block, on rel6's build
     - jyc_top
     - sign-off (levels, lvs)
     - 
     - 
     - 
     - 
     - 
     - 
     - levels pass (N/A in rel6), lvs 13 of 13; :doc:`levels_trial`
   * - stripe as a hardened block, on rel6's build
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.057
     - 0
     - DRC pass
     - 5.28e5
     - SIGNOFF FAIL (record: power 210.29 against 28.843 mW, each stripe now with its own run's 45.29 mW); record renewed; :doc:`levels_trial`
   * - release candidate 1.1 (rc1), stripe before the top's metal-only change
     - jyc_stripe
     - sign-off
     - +0.255
     - 0
     - +0.062
     - 0
     - DRC pass
     - 4.9354e5
     - SIGNOFF PASS; :doc:`metal_eco`
   * - metal-only change on rc1, inverter pair from spares (metal1)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.3444e5
     - SIGNOFF PASS; frozen: 0 cells added, removed, resized or moved, 4 nets rerouted; :doc:`metal_eco`
   * - rc1 at 0be50f5, spare cells
     - jyc_top
     - clock tree
     - 0.00
     - 0
     - 
     - 
     - 
     - 
     - stopped: clock balance missed its target by up to 0.30 ns (FLW-0036); :doc:`clock_tree`
   * - rc1 at 3297941
     - jyc_top
     - global route
     - -0.13
     - 
     - 
     - 0
     - 
     - 
     - rel6 -0.55; :doc:`clock_tree`
   * - rc1 at 3297941
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS, 31 groups, levels judged; :doc:`release`
   * - release 1.1 at 3297941 (rel7)
     - jyc_stripe
     - sign-off
     - +0.256
     - 0
     - +0.056
     - 0
     - DRC pass
     - 4.9356e5
     - SIGNOFF PASS; :doc:`release`
   * - release 1.1 at 3297941 (rel7)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS, 31 groups, levels judged; flat hold +0.018 ns; :doc:`release`
   * - metal-only change on rel7 (metal2)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF FAIL on record alone (power recorded before the stripe was a hardened block); frozen 0 cells changed, 4 nets rerouted; :doc:`metal_eco`
   * - metal-only change on rel7, figure recorded again (metal3)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS, 32 groups; frozen 0 cells changed, 4 nets rerouted; :doc:`metal_eco`
   * - register map revision 3 on rel7's top, spares of regfile0 to regfile2 (rev3)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.050
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF FAIL on the bench of revision 2 alone (bench, gatesim, coverage, mutants on case ``registers``); 27 groups pass; frozen 0 cells changed, 31 nets rerouted; figures recorded; :doc:`rev3_layout`
   * - rel7's top through the new stripe views (views2)
     - jyc_top
     - sign-off, timing only
     - 0.000
     - 0
     - +0.039
     - 
     - 
     - 
     - SIGNOFF PARTIAL, 8 timing groups passed; the views read no more hold than flat at any of 179 endpoints; :doc:`view_hold`
   * - release candidate of 1.2 on a copy of rel7's build, 4 threads (rc2)
     - jyc_top_rev3
     - sign-off
     - 0.000
     - 0
     - +0.039
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS at all three configurations, own checks pass, make exit 0 in 2 h 25 min; :doc:`release`
   * - release 1.2 at ab47dee (rel8)
     - jyc_stripe
     - sign-off
     - +0.256
     - 0
     - +0.056
     - 0
     - DRC pass
     - 4.9356e5
     - SIGNOFF PASS, 30 groups; :doc:`release`
   * - release 1.2 at ab47dee (rel8)
     - jyc_top
     - sign-off
     - 0.000
     - 0
     - +0.039
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS, 31 groups, through the new stripe views; final database equal to rel7's; :doc:`release`
   * - release 1.2 at ab47dee (rel8)
     - jyc_top_rev3
     - sign-off
     - 0.000
     - 0
     - +0.039
     - 0
     - DRC pass
     - 5.344e5
     - SIGNOFF PASS, 32 groups; frozen 0 cells changed, 31 nets rerouted; flat hold +0.021 ns; :doc:`release`
   * - gated RTL at dabd80b (lead build)
     - jyc_stripe
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6.9955e5
     - 78 fine gates over 3,647 flops; 18,224 cells with the macros; area with the macros; :doc:`gated_rtl`
   * - gated RTL at dabd80b (lead build)
     - jyc_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9.5842e5
     - 55 fine gates over 1,962 flops; 18,927 cells with the macros; area with the macros; :doc:`gated_rtl`
   * - gated RTL at dabd80b (lead build)
     - jyc_stripe
     - placement
     - -0.19
     - -0.20
     - 
     - 
     - 
     - 7.7616e5
     - outline 855.36 x 1,710.66 um at 52% starting utilization; design area with the macros, 54% after placement; :doc:`gated_rtl`
   * - gated RTL at e41463c (lead build)
     - jyc_stripe
     - clock tree
     - +0.07
     - 
     - +0.14
     - 
     - 
     - 8.3618e5
     - 78 fine gates balanced to 2.535 ns with 73 delay buffers; ``u_cg_div2`` enable +0.068 ns; design area with the macros, 58%; :doc:`clock_tree`
   * - gated RTL at 6a4ebdb (lead build)
     - jyc_stripe
     - global route
     - -0.34
     - -6.14
     - 
     - 0
     - 
     - 
     - channel-mouth buffers, 134 on 67 nets; Metal5 6.13%; :doc:`layout_2_0`
   * - gated RTL at ab79fa9 (lead build)
     - jyc_top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - FLW-0036: four memory scheduler fine gates 0.3 to 0.56 ns past the 4.614 ns target; :doc:`layout_2_0`
   * - gated RTL at 76aa980 (lead build, 6 threads)
     - jyc_top
     - global route
     - -0.47
     - -44.66
     - 
     - 0
     - 
     - 6.9697e6
     - tree balanced to 4.626 ns with 426 delay buffers; design area with the macros after the tree stage, 85%; :doc:`layout_2_0`
   * - gated RTL at 8beb71e (lead build)
     - jyc_stripe
     - sign-off
     - +0.161
     - 
     - +0.059
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF FAIL (clocks: clk_div2 port skew 0.627 ns; electrical: port meets logic; record); power 18.586 mW; die area; :doc:`layout_2_0`
   * - gated RTL at d4fc22b (lead2 build)
     - jyc_stripe
     - sign-off
     - +0.035
     - 
     - +0.067
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF PASS (--record); 18.457 mW; die area; :doc:`layout_2_0`
   * - gated RTL at d4fc22b (lead2 build, 6 threads)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.028
     - 0
     - pass
     - 8.2984e6
     - SIGNOFF FAIL (electrical: 313.5 of 300 fF; gatesim: random start state); 98.25 mW; die area; :doc:`layout_2_0`
   * - gated RTL at fe34b60 (lead2 build)
     - jyc_stripe
     - sign-off
     - +0.020
     - 
     - +0.063
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF PASS, 30 groups with record; 18.457 mW; :doc:`layout_2_0`
   * - gated RTL at fe34b60 (lead2 build, 6 and 8 threads)
     - jyc_top
     - own checks
     - -0.152 (flat)
     - 
     - -0.003 (flat)
     - 
     - 
     - 
     - clock report and flat timing fail at ``u_mem_sched/u_fg_vec_prev``'s enable; latest sink 4.918 ns; :doc:`layout_2_0`
   * - gated RTL at 80666ab (lead3 build)
     - jyc_stripe
     - sign-off
     - +0.236
     - 
     - +0.065
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF FAIL (antenna: one net at 242.7 of 200; record against 1.2's figures); 18.251 mW; mutants 90% / 75%; :doc:`layout_2_0`
   * - release run rel9 at e380f88 (fresh clone, 8 threads)
     - jyc_stripe
     - sign-off
     - +0.297
     - 
     - +0.038
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF FAIL (antenna: ``bl_sample_q[9]`` at 230.6 of 200 on Metal2; record: setup moved from +0.035 ns); 18.270 mW; :doc:`release`
   * - release run rel9 at e380f88 (fresh clone, 8 threads)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.047
     - 0
     - pass
     - 8.2984e6
     - SIGNOFF FAIL (levels: the stripe's run failed; record: 1,661 excepted endpoints against 1,663); 97.07 mW; :doc:`release`
   * - release 2.0, rel9b at 706dc00 (rel9's build brought up to date, 6 and 7 threads)
     - jyc_stripe
     - sign-off
     - +0.297
     - 
     - +0.038
     - 0
     - pass
     - 1.4632e6
     - SIGNOFF PASS, 29 groups; 18.269 mW against 34.0; mutants 90% / 75%; :doc:`release`
   * - release 2.0, rel9b at 706dc00 (rel9's build brought up to date, 6 and 7 threads)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.047
     - 0
     - pass
     - 8.2984e6
     - SIGNOFF PASS, 30 groups; 97.07 mW against 160.0; own checks pass; :doc:`release`
   * - release 2.1, rel10 at e338715 to 68bc240 (fresh clone brought forward, 8 threads; sign-off at 6)
     - jyc_stripe
     - sign-off
     - +0.191
     - 
     - +0.071
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 29 groups; 18.278 mW against 34.0; mutants 86.7% / 80%; :doc:`release`
   * - release 2.1, rel10 at e338715 to 68bc240 (fresh clone brought forward, 8 threads; sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.046
     - 0
     - pass
     - 8.3133e6
     - SIGNOFF PASS, 30 groups; 97.48 mW against 160.0; own checks: view check, insertion delay (5.107 ns) and flat timing (-0.073 / -0.050 ns) fail; :doc:`release`
   * - release 2.1, rel11 at 868cdd8 to 44e1f01 (rel10's build with new views, 8 threads; sign-off at 6)
     - jyc_stripe
     - sign-off
     - +0.191
     - 
     - +0.071
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 29 groups, on the finer views; layout of rel10; :doc:`release`
   * - release 2.1, rel11 at 868cdd8 to 44e1f01 (the top from its ECO, 8 threads; sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.049
     - 0
     - pass
     - 8.3133e6
     - SIGNOFF PASS, 30 groups; 97.45 mW against 160.0; every own check passes (insertion delay 4.987 ns, flat hold +0.017 ns); :doc:`own_checks_2_1`
   * - release 2.2, rel12, stripe from an empty build at 878483b (8 threads; sign-off at 6)
     - jyc_stripe
     - sign-off
     - +0.191
     - 
     - +0.071
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 30 groups; every recorded figure equal to rel10's; :doc:`release`
   * - release 2.2, rel12 trial, 64-word write queue on the 580 um band
     - jyc_top
     - placement
     - 
     - 
     - 
     - 
     - 
     - 1,005,480
     - stopped: spare island legalized 42 um away (70.8% of the free area); :doc:`layout_2_2`
   * - release 2.2, rel12 trial, 48-word write queue on the 580 um band
     - jyc_top
     - global route
     - -0.44 (placement)
     - -6.10 (placement)
     - 
     - 16,934
     - 
     - 889,383
     - stopped by the overflow (62.6% of the free area); :doc:`layout_2_2`
   * - release 2.2, rel12 trials on the 670 um band (queue root gate, shared delay buffers, FIFO channel, vector store)
     - jyc_top
     - tree stage and global route
     - 
     - 
     - 
     - 164 (60 um channel)
     - 
     - 889,383
     - tree stage targets 5.364, 4.836 (fill gates 0.57 ns late), 5.138 ns; placement spare islands; :doc:`layout_2_2`
   * - release 2.2, rel12, vector store east of the read FIFO, 100 um channel
     - jyc_top
     - global route
     - -1.02
     - -270.44
     - -1.16 (slow)
     - 0
     - 
     - 889,414 (placement)
     - tree stage target 4.345 ns; rel11 read -0.96 / -228.45 at this stage; :doc:`layout_2_2`
   * - release 2.2, rel12 at f0210d5 (the top from its synthesis, 8 threads; sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.047
     - 0
     - pass
     - 8.6337e6
     - SIGNOFF PASS, 30 groups; 99.07 mW against 160.0; own checks pass but flat setup (-0.036 ns at one endpoint); :doc:`release`, :doc:`layout_2_2`
   * - release 2.2, rel13, stripe from an empty build at ac0a472 (8 threads; sign-off at 4)
     - jyc_stripe
     - sign-off
     - +0.191
     - 
     - +0.071
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 30 groups; every recorded figure equal to rel10's; :doc:`release`
   * - release 2.2, rel13 trial, skew mend in the ECO's setup step, from an empty build at ac0a472
     - jyc_top
     - sign-off
     - 
     - 
     - 
     - 0
     - 
     - 8.6337e6
     - stopped: electrical failed (``hold15301/X`` 391.4 fF against 300); flat setup -0.002 ns at one endpoint; :doc:`layout_2_2`
   * - release 2.2, rel13 at 49be54d (trim step after the ECO's rules step; sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.033
     - 0
     - pass
     - 8.6337e6
     - SIGNOFF PASS jyc_top: 30 passed; 99.07 mW against 160.0; own checks pass but flat hold (-0.004 ns at one endpoint, fast corner); :doc:`release`, :doc:`layout_2_2`
   * - release 2.3 trial, hold touch stage on rel13's ECO database (2 threads, no setup list)
     - jyc_top
     - ECO
     - 
     - 
     - +0.05
     - 0
     - 
     - 8.6337e6
     - 25 delay cells; the session's own hold -0.004 to +0.05 ns at the fast corner; 84 nets routed again without violations; :doc:`layout_2_3`
   * - release 2.3, rel14, stripe ECO again at e3bc6e6 on rel13's build (8 threads; sign-off at 4)
     - jyc_stripe
     - sign-off
     - +0.191
     - 
     - +0.071
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 30 groups; ECO databases bit for bit rel13's; every recorded figure equal; :doc:`release`
   * - release 2.3, rel14 at e3bc6e6 (top from synthesis, hold touch stage; sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.055
     - 0
     - pass
     - 8.6337e6
     - SIGNOFF PASS jyc_top: 30 passed; 98.86 mW against 160.0; every own check passes, flat hold +0.038 ns at the fast corner; :doc:`release`, :doc:`layout_2_3`
   * - release 2.4, rel15 first pass at 4ee3419 (diodes before the global route; 8 threads)
     - jyc_stripe
     - GDS
     - 
     - 
     - 
     - 0
     - 
     - 1.4663e6
     - strict antenna check: 1 gate over the limit (``hold6410/A``, ``vec_prev_dx[2]``, 200.7 on Metal3; 196.8 in ``check_antennas``); :doc:`antenna_2_4`
   * - release 2.4 trial, antenna stage with the 0.9 margin on a copy of that stripe (4 threads)
     - jyc_stripe
     - antenna
     - 
     - 
     - 
     - 0
     - 
     - 1.4663e6
     - 47, 3, 2 diodes in three rounds; strict antenna check 0 gates; :doc:`antenna_2_4`
   * - release 2.4, rel15 first pass, top GDS (stripes of the first pass)
     - jyc_top
     - GDS
     - 
     - 
     - 
     - 0
     - 
     - 8.6337e6
     - strict antenna check: only the stripe's ``hold6410/A`` in each of the four copies; nothing at the stripes' edges, the SRAMs or the top's own gates; :doc:`antenna_2_4`
   * - release 2.4, rel15 at 4662e5d (sign-off at 4)
     - jyc_stripe
     - sign-off
     - +0.179
     - 
     - +0.070
     - 0
     - pass
     - 1.4663e6
     - SIGNOFF PASS, 30 groups; every recorded figure within its tolerance; strict antenna check 0; :doc:`release`, :doc:`antenna_2_4`
   * - release 2.4, rel15 at 4662e5d (sign-off at 8)
     - jyc_top
     - sign-off
     - 0.000
     - 
     - +0.047
     - 0
     - pass
     - 8.6337e6
     - SIGNOFF PASS jyc_top: 30 passed; 98.66 mW against 160.0; every own check passes, flat hold +0.027 ns at the fast corner; strict antenna check 0; :doc:`release`, :doc:`antenna_2_4`
