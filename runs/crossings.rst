Crossing report excerpt
=======================

This is an excerpt of ``build/views/pimc_crossings.rpt``, the hand-off crossing report, as ``make views`` wrote
it in run clean-1 (commit 781aea6) from the final database of that run. The report lists the worst setup and hold
path of every endpoint between clk_dp, clk_d2 and clk_d4, in func mode at SS and FF, on the extracted parasitics
with propagated clocks. Launch and capture are the clock arrivals at the two registers' clock pins, in ps. No false
path or multicycle covers these paths. The skew target is 80 ps between launch and capture, and the worst register
crossing has 62.0 ps (an SRAM chip enable from clk_d2 into a master table on clk_d4). Every endpoint has positive
slack at both corners, and the report counts 0 misses.

Counts per clock pair and corner
--------------------------------

Gate enables, scan inputs and ports are listed in sections of their own in the report, each with its arrivals,
slack and reason.

::

   Endpoints per clock pair and corner
   launch  capture corner check    registers gate enables  scan inputs        ports
   clk_dp  clk_d2  SS     setup          105            0            3            0
   clk_dp  clk_d2  SS     hold           105            0            0            0
   clk_dp  clk_d2  FF     setup          105            0            3            0
   clk_dp  clk_d2  FF     hold           105            0            0            0
   clk_dp  clk_d4  SS     setup            4            0            2            0
   clk_dp  clk_d4  SS     hold             4            0            0            0
   clk_dp  clk_d4  FF     setup            4            0            2            0
   clk_dp  clk_d4  FF     hold             4            0            0            0
   clk_d2  clk_dp  SS     setup          202            2            0            3
   clk_d2  clk_dp  SS     hold           202            2            0            0
   clk_d2  clk_dp  FF     setup          202            2            0            3
   clk_d2  clk_dp  FF     hold           202            2            0            0
   clk_d2  clk_d4  SS     setup         1046            0            0            0
   clk_d2  clk_d4  SS     hold          1046            0            0            0
   clk_d2  clk_d4  FF     setup         1046            0            0            0
   clk_d2  clk_d4  FF     hold          1046            0            0            0
   clk_d4  clk_dp  SS     setup            0            3            0            2
   clk_d4  clk_dp  SS     hold             0            3            0            0
   clk_d4  clk_dp  FF     setup            0            3            0            2
   clk_d4  clk_dp  FF     hold             0            3            0            0
   clk_d4  clk_d2  SS     setup          224            0            0            0
   clk_d4  clk_d2  SS     hold           224            0            0            0
   clk_d4  clk_d2  FF     setup          224            0            0            0
   clk_d4  clk_d2  FF     hold           224            0            0            0
   all                                  1581            5            5            5  endpoints
   worst register crossing skew 62.0 ps
   misses 0
   

Clock trees
-----------

::

   Clock trees
   corner clock     sinks   min_ps   max_ps  skew_ps limit_ps
   SS     clk_dp     5563    241.7    309.4     67.7    350.0
   SS     clk_d2     2372    241.7    280.2     38.5    420.0
   SS     clk_d4     1339    253.0    309.4     56.4    420.0
   SS     clk_cfg     588    309.9    325.7     15.8        -
   FF     clk_dp     5563    145.4    196.9     51.5    350.0
   FF     clk_d2     2372    146.2    176.5     30.4    420.0
   FF     clk_d4     1339    148.9    196.9     48.0    420.0
   FF     clk_cfg     588    160.1    174.4     14.4        -

Ten worst endpoints at SS
-------------------------

By setup slack:

::

   launch  capture endpoint                                                   launch capture    slack
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[58]$_DFF_P_/D                256.3   278.9    155.3
   clk_d2  clk_d4  u_engine.staged_data[180]$_SDFFE_PP0P_/D                     256.1   266.9    155.7
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[61]$_DFF_P_/D                256.3   277.7    156.5
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[57]$_DFF_P_/D                256.3   278.9    157.0
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[63]$_DFF_P_/D                256.3   278.3    158.7
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[60]$_DFF_P_/D                256.3   278.8    161.1
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[62]$_DFF_P_/D                256.3   278.6    162.5
   clk_d2  clk_d4  u_engine.staged_data[113]$_SDFFE_PP0P_/D                     256.1   265.4    166.4
   clk_d2  clk_d4  u_engine.staged_data[112]$_SDFFE_PP0P_/D                     256.1   265.3    166.5
   clk_d2  clk_d4  u_engine.staged_data[115]$_SDFFE_PP0P_/D                     256.1   265.6    166.6

By hold slack:

::

   launch  capture endpoint                                                   launch capture    slack
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[9]$_DFF_P_/D                        221.7   236.2     54.9
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[10]$_DFF_P_/D                       220.1   235.4     55.9
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[13]$_DFF_P_/D                       217.0   241.4     56.8
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[6]$_DFF_P_/D                        226.9   227.6     60.0
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_i[14]$_DFF_P_/D                       221.7   232.7     60.4
   clk_d2  clk_dp  u_fir.g_mac[0].u_mac.x_i[6]$_DFF_P_/D                        237.7   227.5     61.1
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[1]$_DFF_P_/D                        227.8   225.9     61.9
   clk_d2  clk_dp  u_fir.g_mac[2].u_mac.x_i[9]$_DFF_P_/D                        216.9   223.3     62.1
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_i[3]$_DFF_P_/D                        226.0   225.8     62.7
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[5]$_DFF_P_/D                        227.6   228.3     63.3

By skew, from the setup path's launch and capture arrivals:

::

   launch  capture endpoint                                                   launch capture   skew
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/ce_in        247.5   309.4   61.9
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[1].u_master.u_sram/ce_in        247.5   309.4   61.9
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[2].u_master.u_sram/ce_in        247.5   308.4   60.9
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[0].u_master.u_sram/ce_in        247.5   308.3   60.8
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[1].u_master.u_sram/ce_in        247.5   308.1   60.6
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[2].u_master.u_sram/ce_in        247.5   307.6   60.1
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_half[0].u_dither.u_sram/ce_in       247.5   304.3   56.8
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/wd_in[0]     256.1   309.4   53.3
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/wd_in[10]    256.1   309.4   53.3
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/wd_in[11]    256.1   309.4   53.3

Ten worst endpoints at FF
-------------------------

By setup slack:

::

   launch  capture endpoint                                                   launch capture    slack
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[61]$_DFF_P_/D                154.3   172.5    423.8
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[58]$_DFF_P_/D                154.3   173.8    424.7
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[63]$_DFF_P_/D                154.3   173.1    425.0
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[60]$_DFF_P_/D                154.3   173.7    426.5
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[57]$_DFF_P_/D                154.3   173.8    426.8
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[62]$_DFF_P_/D                154.3   173.4    426.9
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[65]$_DFF_P_/D                154.3   171.4    435.8
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[59]$_DFF_P_/D                154.3   171.4    436.8
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[56]$_DFF_P_/D                154.3   171.4    440.4
   clk_dp  clk_d2  u_tx_capture.u_handoff.out_data[54]$_DFF_P_/D                154.3   171.4    441.4

By hold slack:

::

   launch  capture endpoint                                                   launch capture    slack
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[10]$_DFF_P_/D                       133.2   141.3     20.0
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[9]$_DFF_P_/D                        135.1   141.9     20.4
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[13]$_DFF_P_/D                       134.6   146.8     22.2
   clk_d2  clk_dp  u_fir.g_mac[2].u_mac.x_i[8]$_DFF_P_/D                        134.2   142.0     24.3
   clk_d2  clk_dp  u_fir.g_mac[2].u_mac.x_i[7]$_DFF_P_/D                        133.2   142.7     24.4
   clk_d2  clk_dp  u_fir.g_mac[2].u_mac.x_i[11]$_DFF_P_/D                       133.3   138.9     24.7
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_i[9]$_DFF_P_/D                        133.1   141.6     24.8
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_q[6]$_DFF_P_/D                        140.6   137.6     25.3
   clk_d2  clk_dp  u_fir.g_mac[1].u_mac.x_i[14]$_DFF_P_/D                       135.0   138.7     25.4
   clk_d2  clk_dp  u_fir.g_mac[2].u_mac.x_i[6]$_DFF_P_/D                        133.2   134.3     25.4

By skew:

::

   launch  capture endpoint                                                   launch capture   skew
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/ce_in        151.6   196.9   45.3
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[1].u_master.u_sram/ce_in        151.6   196.9   45.3
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[2].u_master.u_sram/ce_in        151.6   195.8   44.2
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[0].u_master.u_sram/ce_in        151.6   195.8   44.2
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[1].u_master.u_sram/ce_in        151.6   195.6   44.0
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[2].u_master.u_sram/ce_in        151.6   194.9   43.3
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_half[0].u_dither.u_sram/ce_in       151.6   191.5   39.9
   clk_d2  clk_d4  u_engine_mem.g_term[1].g_tap[1].u_master.u_sram/wd_in[30]    155.9   195.6   39.7
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/wd_in[0]     157.3   196.9   39.6
   clk_d2  clk_d4  u_engine_mem.g_term[0].g_tap[0].u_master.u_sram/wd_in[10]    157.3   196.9   39.6

The tables were cut from the report's register section and sorted. The crossings with the most skew are SRAM inputs
on the clk_d4 tree, whose SRAM clock pins are reached late in the tree. Their slack is large, because a clk_d2 to
clk_d4 transfer has a whole clk_d2 period.
