Hand-off reports of release 2.1
===============================

These are the hand-off reports of the build rel11 (``runs/release.rst``),
copied from ``build/measure/`` as the make targets wrote them: ``make
clock-arrival``, ``make exception-report`` and ``make margin-report`` (each with
``BUILD_NAME=rel11``), and ``make size-report`` (its final layout sections),
each run with the ``-o`` options of the release record at 4 threads.

Clock arrival at the port registers, jyc_stripe
-----------------------------------------------

::

    ===== ====== ============================ ======== ========= ======= ======= =======
    mode  corner group                        clock    registers    mean     min     max
    ===== ====== ============================ ======== ========= ======= ======= =======
    func  slow   all registers (reference)    clk_core      3198   2.297   2.174   2.578
    func  slow   all registers (reference)    clk_div2       808   2.243   2.202   2.450
    func  slow   core inputs capture, gates   clk_core        41   1.674   0.210   1.909
    func  slow   core inputs capture, gates   clk_div2        12   1.821   1.820   1.822
    func  slow   core inputs capture          clk_core         1   2.197   2.197   2.197
    func  slow   clk_div2 inputs capture      clk_core        77   2.222   2.195   2.519
    func  slow   clk_div2 inputs capture      clk_div2       106   2.243   2.219   2.421
    func  slow   clk_div2 outputs launch      clk_div2        42   2.226   2.216   2.241
    func  slow   ``scan_in`` capture          clk_core         4   2.250   2.197   2.292
    func  slow   ``scan_out`` launch          clk_core         3   2.294   2.264   2.346
    func  slow   ``scan_out`` launch          clk_div2         1   2.212   2.212   2.212
    func  fast   all registers (reference)    clk_core      3198   0.960   0.915   1.124
    func  fast   all registers (reference)    clk_div2       808   0.972   0.950   1.057
    func  fast   core inputs capture, gates   clk_core        41   0.711   0.097   0.809
    func  fast   core inputs capture, gates   clk_div2        12   0.800   0.799   0.802
    func  fast   core inputs capture          clk_core         1   0.946   0.946   0.946
    func  fast   clk_div2 inputs capture      clk_core        77   0.956   0.945   1.067
    func  fast   clk_div2 inputs capture      clk_div2       106   0.975   0.965   1.041
    func  fast   clk_div2 outputs launch      clk_div2        42   0.971   0.964   0.978
    func  fast   ``scan_in`` capture          clk_core         4   0.952   0.932   0.978
    func  fast   ``scan_out`` launch          clk_core         3   0.966   0.963   0.970
    func  fast   ``scan_out`` launch          clk_div2         1   0.961   0.961   0.961
    shift slow   all registers (reference)    clk_core      4006   2.286   2.174   2.578
    shift slow   ``scan_in`` capture          clk_core         4   2.250   2.197   2.292
    shift slow   ``scan_out`` launch          clk_core         4   2.274   2.212   2.346
    shift fast   all registers (reference)    clk_core      4006   0.962   0.915   1.124
    shift fast   ``scan_in`` capture          clk_core         4   0.952   0.932   0.978
    shift fast   ``scan_out`` launch          clk_core         4   0.965   0.961   0.970
    ===== ====== ============================ ======== ========= ======= ======= =======

Clock arrival at the port registers, jyc_top
--------------------------------------------

::

    ===== ====== ============================ ======== ========= ======= ======= =======
    mode  corner group                        clock    registers    mean     min     max
    ===== ====== ============================ ======== ========= ======= ======= =======
    func  slow   all registers (reference)    clk_core       184   4.058   3.886   4.329
    func  slow   all registers (reference)    clk_mem        325   0.861   0.817   0.931
    func  slow   all registers (reference)    clk_div2      4230   4.039   3.815   4.288
    func  slow   all registers (reference)    clk_div4       879   4.005   3.860   4.157
    func  slow   ``cin_*`` capture            clk_core        16   4.081   3.997   4.153
    func  slow   ``yc_*`` launch              clk_core        25   4.035   3.886   4.315
    func  slow   ``mem_*`` capture            clk_mem        160   0.856   0.825   0.931
    func  slow   ``mem_*`` launch             clk_mem         91   0.841   0.825   0.879
    func  slow   ``scan_in`` capture          clk_core         7   3.748   3.663   3.812
    func  slow   ``scan_in`` capture          clk_mem          1   0.841   0.841   0.841
    func  slow   ``scan_out`` launch          clk_div2         5   4.040   3.949   4.087
    func  slow   ``scan_out`` launch          clk_div4         2   4.042   3.997   4.086
    func  slow   ``scan_out`` launch          clk_mem          1   0.907   0.907   0.907
    func  fast   all registers (reference)    clk_core       184   1.796   1.713   1.904
    func  fast   all registers (reference)    clk_mem        325   0.389   0.373   0.418
    func  fast   all registers (reference)    clk_div2      4230   1.779   1.658   1.914
    func  fast   all registers (reference)    clk_div4       879   1.777   1.728   1.848
    func  fast   ``cin_*`` capture            clk_core        16   1.831   1.800   1.859
    func  fast   ``yc_*`` launch              clk_core        25   1.781   1.713   1.894
    func  fast   ``mem_*`` capture            clk_mem        160   0.388   0.375   0.418
    func  fast   ``mem_*`` launch             clk_mem         91   0.385   0.375   0.395
    func  fast   ``scan_in`` capture          clk_core         7   1.656   1.634   1.676
    func  fast   ``scan_in`` capture          clk_mem          1   0.389   0.389   0.389
    func  fast   ``scan_out`` launch          clk_div2         5   1.766   1.752   1.787
    func  fast   ``scan_out`` launch          clk_div4         2   1.774   1.749   1.798
    func  fast   ``scan_out`` launch          clk_mem          1   0.407   0.407   0.407
    shift slow   all registers (reference)    clk_core      5293   4.034   3.815   4.329
    shift slow   all registers (reference)    clk_mem        325   0.861   0.817   0.931
    shift slow   ``scan_in`` capture          clk_core         7   3.748   3.663   3.812
    shift slow   ``scan_in`` capture          clk_mem          1   0.841   0.841   0.841
    shift slow   ``scan_out`` launch          clk_core         7   4.041   3.949   4.087
    shift slow   ``scan_out`` launch          clk_mem          1   0.907   0.907   0.907
    shift fast   all registers (reference)    clk_core      5293   1.779   1.658   1.914
    shift fast   all registers (reference)    clk_mem        325   0.389   0.373   0.418
    shift fast   ``scan_in`` capture          clk_core         7   1.656   1.634   1.676
    shift fast   ``scan_in`` capture          clk_mem          1   0.389   0.389   0.389
    shift fast   ``scan_out`` launch          clk_core         7   1.768   1.749   1.798
    shift fast   ``scan_out`` launch          clk_mem          1   0.407   0.407   0.407
    ===== ====== ============================ ======== ========= ======= ======= =======

Exceptions and case analysis
----------------------------

Each line gives the level, the mode, the constraint's line, the command, its
arguments and the endpoints it reaches.

::

    jyc_stripe func  line 35   create_generated_clock 1 2 5                       808  u_cg_div2/u_cell/GCLK
    jyc_stripe func  line 47   set_case_analysis    0                             5  test_mode
    jyc_stripe func  line 48   set_case_analysis    0                          4090  scan_en
    REPORT PASS
    jyc_stripe shift line 51   set_case_analysis    1                             5  test_mode
    jyc_stripe shift line 52   set_case_analysis    1                          4090  scan_en
    REPORT PASS
    jyc_top    func  line 41   create_generated_clock 1 2 5                      4235  7 objects, first u_band0/u_cg_div2/u_cell/GCLK
    jyc_top    func  line 43   create_generated_clock 1 2 9                       880  4 objects, first u_cg_comb2d_div4/u_cell/GCLK
    jyc_top    func  line 59   set_case_analysis    0                          2499  test_mode
    jyc_top    func  line 60   set_case_analysis    0                          5694  scan_en
    jyc_top    func  line 122  set_max_delay        7.5 -ignore_clock_latency      4  from rst_n to any
    jyc_top    func  line 123  set_false_path       -hold                         4  from rst_n to any
    jyc_top    func  line 122  set_max_delay        7.5 -ignore_clock_latency      3  from rst_mem_n to any
    jyc_top    func  line 123  set_false_path       -hold                         3  from rst_mem_n to any
    jyc_top    func  line 170  set_max_delay        7.5 -ignore_clock_latency     12  from clk_core clk_div2 clk_div4 to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    func  line 171  set_false_path       -hold                        12  from clk_core clk_div2 clk_div4 to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    func  line 172  set_max_delay        7.5 -ignore_clock_latency     12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    func  line 173  set_false_path       -hold                        12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    func  line 179  set_max_delay        7.5 -ignore_clock_latency    185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    func  line 180  set_false_path       -hold                       185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    func  line 190  set_max_delay        7.5 -ignore_clock_latency      2  from 5301 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 191  set_false_path       -hold                         2  from clk_core clk_div2 clk_div4 to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 192  set_max_delay        7.5 -ignore_clock_latency      2  from 327 objects, first u_mem_port/mem_req_addr[0]$_DFFE_PP_ to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 193  set_false_path       -hold                         2  from clk_mem to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 195  set_max_delay        7.5 -ignore_clock_latency      1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 196  set_false_path       -hold                         1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 198  set_max_delay        7.5 -ignore_clock_latency      1  from 5301 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 199  set_false_path       -hold                         1  from clk_core clk_div2 clk_div4 to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 205  set_max_delay        7.5 -ignore_clock_latency      1  from clk_core clk_div2 clk_div4 to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    func  line 206  set_false_path       -hold                         1  from clk_core clk_div2 clk_div4 to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    func  line 207  set_max_delay        7.5 -ignore_clock_latency      2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    func  line 208  set_false_path       -hold                         2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    func  line 210  set_max_delay        7.5 -ignore_clock_latency      9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    jyc_top    func  line 211  set_false_path       -hold                         9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    REPORT PASS
    jyc_top    shift line 64   set_case_analysis    1                          2499  test_mode
    jyc_top    shift line 65   set_case_analysis    1                          5694  scan_en
    jyc_top    shift line 135  set_false_path       -hold                        65  from rst_n to clk_mem
    jyc_top    shift line 136  set_false_path       -hold                       666  from rst_mem_n to clk_core
    jyc_top    shift line 170  set_max_delay        7.5 -ignore_clock_latency     12  from clk_core to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 171  set_false_path       -hold                        12  from clk_core to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 172  set_max_delay        7.5 -ignore_clock_latency     12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 173  set_false_path       -hold                        12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 179  set_max_delay        7.5 -ignore_clock_latency    185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    shift line 180  set_false_path       -hold                       185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    shift line 190  set_max_delay        7.5 -ignore_clock_latency      0  from 5301 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 191  set_false_path       -hold                        14  from clk_core to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 192  set_max_delay        7.5 -ignore_clock_latency      0  from 327 objects, first u_mem_port/mem_req_addr[0]$_DFFE_PP_ to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 193  set_false_path       -hold                        14  from clk_mem to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 195  set_max_delay        7.5 -ignore_clock_latency      1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 196  set_false_path       -hold                         1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 198  set_max_delay        7.5 -ignore_clock_latency      0  from 5301 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 199  set_false_path       -hold                         1  from clk_core to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 205  set_max_delay        7.5 -ignore_clock_latency      1  from clk_core to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    shift line 206  set_false_path       -hold                         1  from clk_core to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    shift line 207  set_max_delay        7.5 -ignore_clock_latency      2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    shift line 208  set_false_path       -hold                         2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    shift line 210  set_max_delay        7.5 -ignore_clock_latency      9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    jyc_top    shift line 211  set_false_path       -hold                         9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    REPORT PASS

Worst path of each clock
------------------------

::

    worst path of each clock, build rel11
    level      reading check clock    path       slack depth wire%    skew   crpr start -> end
    jyc_stripe netlist hold  clk_core worst     +0.050     0   0.0  +0.166 +0.045 u_search_engine/tag5[3]$_DFF_PN0_/Q -> fill_data_q[47]$_DFF_PN0_/SCD
    jyc_stripe netlist hold  clk_div2 worst     +0.048     0   3.8  +0.234 +0.041 u_mc_fetch/active[11][6]$_DFF_P_/Q -> u_mc_fetch/age[2]$_DFF_PN0_/SCD
    jyc_stripe netlist setup clk_core worst     +0.035    13   2.3  -0.211 +0.098 u_window_banks/frame_cycle[0]$_DFF_PN0_/Q -> u_window_banks/bank_address[0][6]$_DFF_P_/D
    jyc_stripe netlist setup clk_div2 worst     +0.711     6   1.7  +6.526 +0.000 rst_n -> u_block_rater/g_incoming[0].u_fg_incoming/u_cell/GATE
    jyc_top    flat    hold  clk_core worst     +0.050     0   0.0  +0.254 +0.133 u_stripe2/u_search_engine/tag5[3]$_DFF_PN0_/Q -> u_stripe2/fill_data_q[47]$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_core out       +0.253     2   1.5  +0.406 +0.026 u_stripe0/u_mc_fetch/request_block[2]$_DFF_PN0_/Q -> u_clock_gen/u_reset/meta$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_core in        +0.264     3   2.2  +0.234 +0.000 scan_in[1] -> u_stripe0/u_mc_fetch/request_block[1]$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_div2 worst     +0.017     3  18.0  +0.295 +0.049 u_band3/vec_new_dy[2]$_DFF_P_/Q -> u_mem_sched/u_vector_store/u_sram/u_macro/A_DIN[56]
    jyc_top    flat    hold  clk_div2 out       +0.098     1   8.1  +0.320 +0.049 u_stripe2/u_block_rater/dy[2]$_DFF_PN0_/Q -> scan_lockup_9/D
    jyc_top    flat    hold  clk_div2 in        +0.357     2   0.2  +0.199 +0.065 u_band0/stripe_blk_abort$_DFF_PN0_/Q -> u_stripe0/blk_abort_q$_DFF_PN0_/D
    jyc_top    flat    hold  clk_div4 worst     +0.056     2   0.5  +0.297 +0.092 u_stream_in/u_parser/reg_wdata[9]$_DFFE_PN0P_/Q -> u_regfile/noise_floor[9]$_DFFE_PN0P_/D
    jyc_top    flat    hold  clk_div4 out       +0.248     1  31.3  +0.368 +0.066 u_stripe3/u_block_rater/dy[2]$_DFF_PN0_/Q -> scan_lockup_12/D
    jyc_top    flat    hold  clk_mem  worst     +0.046     1   0.0  +0.062 +0.000 mem_rsp_rdata[5] -> u_mem_port/rsp_word[5]$_DFF_P_/D
    jyc_top    flat    setup clk_core worst     +0.035    13   2.3  -0.406 +0.293 u_stripe3/u_window_banks/frame_cycle[0]$_DFF_PN0_/Q -> u_stripe3/u_window_banks/bank_address[0][6]$_DFF_P_/D
    jyc_top    flat    setup clk_core out       +4.878     2   0.6  -0.106 +0.065 u_stripe0/u_mc_fetch/request_block[2]$_DFF_PN0_/Q -> u_clock_gen/u_reset/meta$_DFF_PN0_/SCD
    jyc_top    flat    setup clk_core in        +0.458    11   4.6  -2.766 +0.065 u_clock_gen/u_reset/held$_DFF_PN0_/Q -> u_stripe2/u_cg_div2/u_cell/GATE
    jyc_top    flat    setup clk_div2 worst     +0.000     2   2.2  -0.314 +0.098 u_stripe2/u_search_engine/difference[0][15]$_DFF_P_/Q -> scan_lockup_10/D
    jyc_top    flat    setup clk_div2 no-latch  +0.208    16   6.0  -0.740 +0.065 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_mem_port/u_req_fifo/storage[3][34]$_DFFE_PP_/D
    jyc_top    flat    setup clk_div2 in        +1.557    11   6.8  -1.248 +0.065 u_clock_gen/u_reset/held$_DFF_PN0_/Q -> u_stripe3/u_block_rater/g_incoming[0].u_fg_incoming/u_cell/GATE
    jyc_top    flat    setup clk_div4 worst     +0.000     1  14.7  -0.264 +0.140 u_stripe3/u_block_rater/dy[2]$_DFF_PN0_/Q -> scan_lockup_12/D
    jyc_top    flat    setup clk_div4 no-latch  +0.525    11   8.5  -0.685 +0.065 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_comb2d/line_count[2]$_DFFE_PN0P_/D
    jyc_top    flat    setup clk_mem  worst     +0.684     7   0.8  -0.172 +0.000 mem_req_ready -> u_mem_port/mem_req_wdata[60]$_DFFE_PP_/D
    jyc_top    view    hold  clk_core worst     +0.060     3   1.4  +0.291 +0.026 u_regfile/idle_enable$_DFFE_PN1P_/Q -> u_activity_mon/state[2]$_DFF_PN0_/D
    jyc_top    view    hold  clk_core out       +0.252     1   0.2  +1.322 +0.026 u_stripe0/scan_out[1] -> u_clock_gen/u_reset/meta$_DFF_PN0_/SCD
    jyc_top    view    hold  clk_core in        +0.356     0   0.7  -0.932 +0.065 u_band0/stripe_blk_abort$_DFF_PN0_/Q -> u_stripe0/blk_abort
    jyc_top    view    hold  clk_div2 worst     +0.017     3  18.0  +0.295 +0.049 u_band3/vec_new_dy[2]$_DFF_P_/Q -> u_mem_sched/u_vector_store/u_sram/u_macro/A_DIN[56]
    jyc_top    view    hold  clk_div2 out       +0.095     0   0.4  +1.241 +0.049 u_stripe2/scan_out[0] -> scan_lockup_9/D
    jyc_top    view    hold  clk_div4 worst     +0.056     2   0.5  +0.297 +0.092 u_stream_in/u_parser/reg_wdata[9]$_DFFE_PN0P_/Q -> u_regfile/noise_floor[9]$_DFFE_PN0P_/D
    jyc_top    view    hold  clk_div4 out       +0.238     0   8.8  +1.302 +0.066 u_stripe3/scan_out[0] -> scan_lockup_12/D
    jyc_top    view    hold  clk_mem  worst     +0.046     1   0.0  +0.062 +0.000 mem_rsp_rdata[5] -> u_mem_port/rsp_word[5]$_DFF_P_/D
    jyc_top    view    setup clk_core worst     +0.195    17   0.7  -0.625 +0.468 u_stream_out/read_pointer[0]$_DFFE_PN0P_/Q -> u_stream_out/yc_y[4]$_DFF_PN0_/D
    jyc_top    view    setup clk_core out       +4.880     1   0.1  +2.378 +0.065 u_stripe0/scan_out[1] -> u_clock_gen/u_reset/meta$_DFF_PN0_/SCD
    jyc_top    view    setup clk_core in        +0.447     1  75.2  -2.939 +0.000 scan_in[6] -> u_stripe3/scan_in[1]
    jyc_top    view    setup clk_div2 worst     +0.000     1   0.6  +2.270 +0.098 u_stripe2/scan_out[2] -> scan_lockup_10/D
    jyc_top    view    setup clk_div2 no-latch  +0.208    16   6.0  -0.740 +0.065 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_mem_port/u_req_fifo/storage[3][34]$_DFFE_PP_/D
    jyc_top    view    setup clk_div4 worst     +0.000     1   0.7  +2.166 +0.098 u_stripe0/scan_out[3] -> scan_lockup_5/D
    jyc_top    view    setup clk_div4 no-latch  +0.525    11   8.5  -0.685 +0.065 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_comb2d/line_count[2]$_DFFE_PN0P_/D
    jyc_top    view    setup clk_mem  worst     +0.684     7   0.8  -0.172 +0.000 mem_req_ready -> u_mem_port/mem_req_wdata[60]$_DFFE_PP_/D

    the top's endpoints after a stripe output, the stripes as their timing views against their netlists
    setup: 179 top endpoints after a stripe output, on the same capture clock in both readings
      flat worst +0.000 ns at scan_lockup_10/D (clk_div2), view +0.000 ns there
      view minus flat from -7.302 ns (u_band3/bl_out_y[4]$_DFF_P_/D) to +0.002 ns (u_clock_gen/u_reset/meta$_DFF_PN0_/SCD)
    hold: 179 top endpoints after a stripe output, on the same capture clock in both readings
      flat worst +0.098 ns at scan_lockup_9/D (clk_div2), view +0.095 ns there
      view minus flat from -0.016 ns (scan_lockup_16/D) to -0.000 ns (u_band2/bl_out_c[1]$_DFF_P_/D)

Size report
-----------

::

    jyc_stripe: final layout build/jyc_stripe/final.def
      kind                                       cells   area um2
      synthesized logic                          17286     380672
      clock tree buffers                          1512      44123
      hold buffers                                1255      20494
      repair and port buffers                     2523      19244
      scan lockup latches and chain buffers          5         87
      spare cells (with their tie cells)           408       5617
      tie cells                                    439       3186
      antenna diodes                               181        985
      fill                                       50933     521738
      SRAM macros                                    4          0
      all but fill and decap                     23613
      all                                        74546
      The synthesized logic holds 4005 scan flops, which take 58554 um2 more than plain ones.

    jyc_top: final layout build/jyc_top/final.def
      kind                                       cells   area um2
      synthesized logic                          19983     483359
      clock tree buffers                          2312      61332
      hold buffers                                1070      17473
      repair and port buffers                     3981      32120
      scan lockup latches and chain buffers         25        610
      spare cells (with their tie cells)           408       5617
      tie cells                                    614       4456
      antenna diodes                              1138       6194
      fill                                       73594     810930
      SRAM macros                                    4          0
      stripe partitions                              4          0
      all but fill and decap                     29539
      all                                       103133
      The synthesized logic holds 5601 scan flops, which take 82875 um2 more than plain ones.
