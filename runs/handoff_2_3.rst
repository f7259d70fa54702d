Hand-off reports of release 2.3
===============================

These are the hand-off reports of the build rel14 (``runs/release.rst``),
copied from ``build/measure/`` as the make targets wrote them: ``make
clock-arrival``, ``make exception-report`` and ``make margin-report`` (each with
``BUILD_NAME=rel14``, at 2 threads), and ``make size-report`` (its final layout
sections). The stripe's layout is rel13's, bit for bit.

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
    func  slow   all registers (reference)    clk_core       184   3.750   3.589   4.125
    func  slow   all registers (reference)    clk_mem        325   0.919   0.724   1.022
    func  slow   all registers (reference)    clk_div2      7812   3.928   3.692   4.286
    func  slow   all registers (reference)    clk_div4       878   3.856   3.687   4.265
    func  slow   ``cin_*`` capture            clk_core        16   3.617   3.593   3.738
    func  slow   ``yc_*`` launch              clk_core        25   3.869   3.614   4.125
    func  slow   ``mem_*`` capture            clk_mem        160   0.906   0.724   0.977
    func  slow   ``mem_*`` launch             clk_mem         91   0.908   0.874   0.942
    func  slow   ``scan_in`` capture          clk_core         7   3.787   3.653   4.032
    func  slow   ``scan_in`` capture          clk_mem          1   0.941   0.941   0.941
    func  slow   ``scan_out`` launch          clk_div2         7   3.917   3.717   4.041
    func  slow   ``scan_out`` launch          clk_mem          1   0.973   0.973   0.973
    func  fast   all registers (reference)    clk_core       184   1.672   1.610   1.866
    func  fast   all registers (reference)    clk_mem        325   0.414   0.329   0.473
    func  fast   all registers (reference)    clk_div2      7812   1.686   1.605   1.806
    func  fast   all registers (reference)    clk_div4       878   1.662   1.604   1.823
    func  fast   ``cin_*`` capture            clk_core        16   1.622   1.612   1.672
    func  fast   ``yc_*`` launch              clk_core        25   1.726   1.617   1.866
    func  fast   ``mem_*`` capture            clk_mem        160   0.408   0.329   0.444
    func  fast   ``mem_*`` launch             clk_mem         91   0.408   0.393   0.431
    func  fast   ``scan_in`` capture          clk_core         7   1.649   1.568   1.752
    func  fast   ``scan_in`` capture          clk_mem          1   0.432   0.432   0.432
    func  fast   ``scan_out`` launch          clk_div2         7   1.684   1.615   1.726
    func  fast   ``scan_out`` launch          clk_mem          1   0.443   0.443   0.443
    shift slow   all registers (reference)    clk_core      8874   3.917   3.589   4.286
    shift slow   all registers (reference)    clk_mem        325   0.919   0.724   1.022
    shift slow   ``scan_in`` capture          clk_core         7   3.787   3.653   4.032
    shift slow   ``scan_in`` capture          clk_mem          1   0.941   0.941   0.941
    shift slow   ``scan_out`` launch          clk_core         7   3.917   3.717   4.041
    shift slow   ``scan_out`` launch          clk_mem          1   0.973   0.973   0.973
    shift fast   all registers (reference)    clk_core      8874   1.683   1.604   1.866
    shift fast   all registers (reference)    clk_mem        325   0.414   0.329   0.473
    shift fast   ``scan_in`` capture          clk_core         7   1.649   1.568   1.752
    shift fast   ``scan_in`` capture          clk_mem          1   0.432   0.432   0.432
    shift fast   ``scan_out`` launch          clk_core         7   1.684   1.615   1.726
    shift fast   ``scan_out`` launch          clk_mem          1   0.443   0.443   0.443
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
    jyc_top    func  line 41   create_generated_clock 1 2 5                      7817  8 objects, first u_band0/u_cg_div2/u_cell/GCLK
    jyc_top    func  line 43   create_generated_clock 1 2 9                       879  4 objects, first u_cg_comb2d_div4/u_cell/GCLK
    jyc_top    func  line 59   set_case_analysis    0                          2863  test_mode
    jyc_top    func  line 60   set_case_analysis    0                          9299  scan_en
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
    jyc_top    func  line 190  set_max_delay        7.5 -ignore_clock_latency      2  from 8882 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 191  set_false_path       -hold                         2  from clk_core clk_div2 clk_div4 to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 192  set_max_delay        7.5 -ignore_clock_latency      2  from 327 objects, first u_mem_port/mem_req_addr[0]$_DFFE_PP_ to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 193  set_false_path       -hold                         2  from clk_mem to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    func  line 195  set_max_delay        7.5 -ignore_clock_latency      1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 196  set_false_path       -hold                         1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 198  set_max_delay        7.5 -ignore_clock_latency      1  from 8882 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 199  set_false_path       -hold                         1  from clk_core clk_div2 clk_div4 to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
    jyc_top    func  line 205  set_max_delay        7.5 -ignore_clock_latency      1  from clk_core clk_div2 clk_div4 to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    func  line 206  set_false_path       -hold                         1  from clk_core clk_div2 clk_div4 to u_regfile/u_settings_xfer/u_to_mem/meta$_DFF_PN0_/D
    jyc_top    func  line 207  set_max_delay        7.5 -ignore_clock_latency      2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    func  line 208  set_false_path       -hold                         2  from clk_mem to u_regfile/u_settings_xfer/u_from_mem/meta[0]$_DFF_PN0_/D u_regfile/u_settings_xfer/u_from_mem/meta[1]$_DFF_PN0_/D
    jyc_top    func  line 210  set_max_delay        7.5 -ignore_clock_latency      9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    jyc_top    func  line 211  set_false_path       -hold                         9  from 9 objects, first u_regfile/u_settings_xfer/held[0]$_DFFE_PN0P_ to clk_mem
    REPORT PASS
    jyc_top    shift line 64   set_case_analysis    1                          2863  test_mode
    jyc_top    shift line 65   set_case_analysis    1                          9299  scan_en
    jyc_top    shift line 135  set_false_path       -hold                        65  from rst_n to clk_mem
    jyc_top    shift line 136  set_false_path       -hold                       716  from rst_mem_n to clk_core
    jyc_top    shift line 170  set_max_delay        7.5 -ignore_clock_latency     12  from clk_core to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 171  set_false_path       -hold                        12  from clk_core to 12 objects, first u_mem_port/u_req_fifo/u_write_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 172  set_max_delay        7.5 -ignore_clock_latency     12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 173  set_false_path       -hold                        12  from clk_mem to 12 objects, first u_mem_port/u_req_fifo/u_read_gray_sync/meta[0]$_DFF_PN0_/D
    jyc_top    shift line 179  set_max_delay        7.5 -ignore_clock_latency    185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    shift line 180  set_false_path       -hold                       185  from 356 objects, first u_mem_port/u_req_fifo/storage[0][0]$_DFFE_PP_ to clk_mem
    jyc_top    shift line 190  set_max_delay        7.5 -ignore_clock_latency      0  from 8882 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 191  set_false_path       -hold                        14  from clk_core to 18 objects, first u_mem_port/u_core_up_sync/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 192  set_max_delay        7.5 -ignore_clock_latency      0  from 327 objects, first u_mem_port/mem_req_addr[0]$_DFFE_PP_ to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 193  set_false_path       -hold                        14  from clk_mem to 28 objects, first u_clock_gen/u_reset/meta$_DFF_PN0_/RESET_B
    jyc_top    shift line 195  set_max_delay        7.5 -ignore_clock_latency      1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 196  set_false_path       -hold                         1  from clk_mem to u_port_up_sync/meta$_DFF_PN0_/D
    jyc_top    shift line 198  set_max_delay        7.5 -ignore_clock_latency      0  from 8882 objects, first u_activity_mon/drain_count[1]$_DFFE_PN0P_ to u_mem_port/u_core_up_sync/meta$_DFF_PN0_/D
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

    worst path of each clock, build rel14
    level      reading check clock    path       slack depth wire%    skew   crpr start -> end
    jyc_stripe netlist hold  clk_core worst     +0.050     0   0.0  +0.166 +0.045 u_search_engine/tag5[3]$_DFF_PN0_/Q -> fill_data_q[47]$_DFF_PN0_/SCD
    jyc_stripe netlist hold  clk_div2 worst     +0.048     0   3.8  +0.234 +0.041 u_mc_fetch/active[11][6]$_DFF_P_/Q -> u_mc_fetch/age[2]$_DFF_PN0_/SCD
    jyc_stripe netlist setup clk_core worst     +0.035    13   2.3  -0.211 +0.098 u_window_banks/frame_cycle[0]$_DFF_PN0_/Q -> u_window_banks/bank_address[0][6]$_DFF_P_/D
    jyc_stripe netlist setup clk_div2 worst     +0.711     6   1.7  +6.526 +0.000 rst_n -> u_block_rater/g_incoming[0].u_fg_incoming/u_cell/GATE
    jyc_top    flat    hold  clk_core worst     +0.050     0   0.0  +0.267 +0.146 u_stripe1/u_search_engine/tag5[3]$_DFF_PN0_/Q -> u_stripe1/fill_data_q[47]$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_core out       +0.258     1  29.9  +0.330 +0.021 u_stripe0/u_mc_fetch/request_block[2]$_DFF_PN0_/Q -> u_port_up_sync/meta$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_core in        +0.251     3   2.4  +0.219 +0.000 scan_in[1] -> u_stripe0/u_mc_fetch/request_block[1]$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_div2 worst     +0.038     4   5.6  +0.385 +0.090 u_band1/vec_new_dx[4]$_DFF_P_/Q -> u_mem_sched/u_vector_store/u_sram/u_macro/A_DIN[20]
    jyc_top    flat    hold  clk_div2 out       +0.115     1   1.7  +0.226 +0.061 u_stripe0/bl_out_c[8]$_DFF_PN0_/Q -> u_band0/bl_out_c[8]$_DFF_P_/D
    jyc_top    flat    hold  clk_div2 in        +0.202     2   0.2  +0.368 +0.080 u_band1/stripe_blk_ref_valid$_DFF_PN0_/Q -> u_stripe1/blk_ref_valid_q$_DFF_PN0_/D
    jyc_top    flat    hold  clk_div4 worst     +0.053     0   0.7  +0.294 +0.166 u_stream_in/word_slot[26]$_DFF_P_/Q -> u_stream_in/wr_data[25]$_DFF_PN0_/SCD
    jyc_top    flat    hold  clk_mem  worst     +0.052     1   0.0  +0.052 +0.000 mem_rsp_rdata[11] -> u_mem_port/rsp_word[11]$_DFF_P_/D
    jyc_top    flat    setup clk_core worst     +0.035    13   2.3  -0.391 +0.278 u_stripe3/u_window_banks/frame_cycle[0]$_DFF_PN0_/Q -> u_stripe3/u_window_banks/bank_address[0][6]$_DFF_P_/D
    jyc_top    flat    setup clk_core out       +4.850     1  14.0  -0.288 +0.051 u_stripe0/u_mc_fetch/request_block[2]$_DFF_PN0_/Q -> u_port_up_sync/meta$_DFF_PN0_/SCD
    jyc_top    flat    setup clk_core in        +0.309     4   9.5  -0.587 +0.000 scan_in[4] -> u_stripe2/u_block_rater/g_buffer[1].g_block[11].entry[8]$_DFF_PN0_/SCD
    jyc_top    flat    setup clk_div2 worst     +0.000     1   4.8  -0.659 +0.084 u_stripe1/u_mc_fetch/request_block[2]$_DFF_PN0_/Q -> scan_lockup_8/D
    jyc_top    flat    setup clk_div2 no-latch  +0.416    17   5.1  -0.608 +0.051 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_mem_port/u_req_fifo/storage[1][78]$_DFFE_PP_/D
    jyc_top    flat    setup clk_div2 in        +1.628    11   7.9  -1.169 +0.051 u_clock_gen/u_reset/held$_DFF_PN0_/Q -> u_stripe3/u_block_rater/g_incoming[0].u_fg_incoming/u_cell/GATE
    jyc_top    flat    setup clk_div4 worst     +0.513     9   5.2  -0.969 +0.051 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_stream_in/u_fg_search_settings/u_cell/GATE
    jyc_top    flat    setup clk_mem  worst     +0.325     8   0.8  -0.191 +0.000 mem_req_ready -> u_mem_port/mem_req_addr[15]$_DFFE_PP_/D
    jyc_top    view    hold  clk_core worst     +0.051     0   0.0  +0.328 +0.200 u_clock_gen/u_reset/meta$_DFF_PN0_/Q -> u_clock_gen/u_reset/held$_DFF_PN0_/D
    jyc_top    view    hold  clk_core out       +0.247     0   8.9  +1.246 +0.021 u_stripe0/scan_out[1] -> u_port_up_sync/meta$_DFF_PN0_/SCD
    jyc_top    view    hold  clk_core in        +0.202     0   0.7  -0.767 +0.080 u_band1/stripe_blk_ref_valid$_DFF_PN0_/Q -> u_stripe1/blk_ref_valid
    jyc_top    view    hold  clk_div2 worst     +0.038     4   5.6  +0.385 +0.090 u_band1/vec_new_dx[4]$_DFF_P_/Q -> u_mem_sched/u_vector_store/u_sram/u_macro/A_DIN[20]
    jyc_top    view    hold  clk_div2 out       +0.115     0   0.1  +1.155 +0.061 u_stripe0/bl_out_c[8] -> u_band0/bl_out_c[8]$_DFF_P_/D
    jyc_top    view    hold  clk_div4 worst     +0.053     0   0.7  +0.294 +0.166 u_stream_in/word_slot[26]$_DFF_P_/Q -> u_stream_in/wr_data[25]$_DFF_PN0_/SCD
    jyc_top    view    hold  clk_mem  worst     +0.052     1   0.0  +0.052 +0.000 mem_rsp_rdata[11] -> u_mem_port/rsp_word[11]$_DFF_P_/D
    jyc_top    view    setup clk_core worst     +0.458     2  15.7  -2.669 +0.000 scan_in[4] -> u_stripe2/scan_in[1]
    jyc_top    view    setup clk_core out       +4.849     0   4.6  +2.193 +0.051 u_stripe0/scan_out[1] -> u_port_up_sync/meta$_DFF_PN0_/SCD
    jyc_top    view    setup clk_div2 worst     +0.000     1  10.7  +2.106 +0.126 u_stripe3/scan_out[3] -> scan_lockup_17/D
    jyc_top    view    setup clk_div2 no-latch  +0.416    17   5.1  -0.608 +0.051 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_mem_port/u_req_fifo/storage[1][78]$_DFFE_PP_/D
    jyc_top    view    setup clk_div4 worst     +0.513     9   5.2  -0.969 +0.051 u_activity_mon/restart$_DFFE_PN0P_/Q -> u_stream_in/u_fg_search_settings/u_cell/GATE
    jyc_top    view    setup clk_mem  worst     +0.325     8   0.8  -0.191 +0.000 mem_req_ready -> u_mem_port/mem_req_addr[15]$_DFFE_PP_/D

    the top's endpoints after a stripe output, the stripes as their timing views against their netlists
    setup: 179 top endpoints after a stripe output, on the same capture clock in both readings
      flat worst +0.000 ns at scan_lockup_8/D (clk_div2), view +0.000 ns there
      view minus flat from -7.299 ns (u_band3/bl_out_y[1]$_DFF_P_/D) to +0.000 ns (scan_lockup_8/D)
    hold: 179 top endpoints after a stripe output, on the same capture clock in both readings
      flat worst +0.115 ns at u_band0/bl_out_c[8]$_DFF_P_/D (clk_div2), view +0.115 ns there
      view minus flat from -0.011 ns (u_port_up_sync/meta$_DFF_PN0_/SCD) to -0.000 ns (u_band0/bl_out_y[8]$_DFF_P_/D)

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
      synthesized logic                          29558     772236
      clock tree buffers                          4132     109307
      hold buffers                                1059      17288
      repair and port buffers                     6311      50152
      scan lockup latches and chain buffers         26        639
      spare cells (with their tie cells)           408       5617
      tie cells                                   1025       7439
      antenna diodes                              1134       6173
      fill                                       78066     760517
      SRAM macros                                    4          0
      stripe partitions                              4          0
      all but fill and decap                     43661
      all                                       121727
      The synthesized logic holds 9181 scan flops, which take 134912 um2 more than plain ones.
