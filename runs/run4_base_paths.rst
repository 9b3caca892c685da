.. Excerpt of the sign-off's timing reports of run4's base revision (a970a3f),
.. copied from build/signoff/wmp/timing/func/ss_100C_1v60/setup.rpt and
.. ff_n40C_1v95/hold.rpt: the worst setup and hold paths of that run.

========================
Run4 Base Revision Paths
========================

Worst setup path, func, ss_100C_1v60
====================================

.. code-block:: text

   Startpoint: s_axis_tvalid (input port clocked by clk_core)
   Endpoint: u_core_config/u_applied_gate/u_cell
             (rising clock gating-check end-point clocked by clk_core)
   Path Group: clk_core
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2  133.1950    0.5784    0.4487    0.4487 ^ clk_core (in)
        2   81.5213    0.1551    0.5355    0.9841 ^ clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2  121.6525    0.2065    0.3989    1.3830 ^ clkbuf_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2   82.3628    0.1518    0.3801    1.7631 ^ clkbuf_1_0__f_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        6  223.2965    0.3498    0.5047    2.2678 ^ clkbuf_leaf_3_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        1   10.9588    0.0958    0.4502    2.7181 ^ u_snr_estimator/u_threshold_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        8  162.2559    0.2641    0.4124    3.1304 ^ clkbuf_0_u_snr_estimator/threshold_clk/X (sky130_fd_sc_hd__clkbuf_16)
        8  107.5501    0.1870    0.4357    3.5661 ^ clkbuf_3_1__f_u_snr_estimator/threshold_clk/X (sky130_fd_sc_hd__clkbuf_16)
       11   40.8094    0.0953    0.3232    3.8894 ^ clkbuf_leaf_3_u_snr_estimator/threshold_clk/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0953    0.0011    3.8905 ^ u_snr_estimator/threshold[2][39]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 6.0000    9.8905 ^ input external delay
        5  106.8941    0.4655    0.3634   10.2539 ^ s_axis_tvalid (in)
        2   48.9307    0.2279    0.5175   10.7714 ^ input249/X (sky130_fd_sc_hd__buf_4)
        1    8.8236    0.1866    0.2477   11.0191 v u_input_framer/_0617_/Y (sky130_fd_sc_hd__nand2_1)
        3   17.0428    0.2122    0.2704   11.2895 ^ u_input_framer/_0621_/Y (sky130_fd_sc_hd__nor2_4)
        8   56.5642    0.2579    0.3117   11.6012 v u_input_framer/_0622_/Y (sky130_fd_sc_hd__nand2_4)
       16  105.2865    0.3226    0.3800   11.9812 ^ u_input_framer/_0623_/Y (sky130_fd_sc_hd__clkinv_4)
        1   53.2650    0.2467    0.3537   12.3350 v u_core_config/_23_/Y (sky130_fd_sc_hd__inv_2)
        2   11.8319    0.1920    0.2801   12.6150 ^ u_core_config/_24_/Y (sky130_fd_sc_hd__nand2_1)
        1    7.2458    0.1665    0.2511   12.8661 v u_core_config/_28_/Y (sky130_fd_sc_hd__o21ai_1)
                       0.1665    0.0004   12.8665 v u_core_config/u_applied_gate/u_cell/GATE (sky130_fd_sc_hd__sdlclkp_4)
                                          12.8665   data arrival time
                                11.9040   11.9040   clock clk_core (rise edge)
                                 0.0000   11.9040   clock source latency
        2  133.1950    0.5784    0.4059   12.3099 ^ clk_core (in)
        2   81.5213    0.1551    0.4845   12.7944 ^ clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2  121.6525    0.2065    0.3609   13.1553 ^ clkbuf_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2   82.3628    0.1518    0.3439   13.4992 ^ clkbuf_1_0__f_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        6  223.2965    0.3498    0.4566   13.9558 ^ clkbuf_leaf_3_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
                       0.3503    0.0099   13.9657 ^ u_core_config/u_applied_gate/u_cell/CLK (sky130_fd_sc_hd__sdlclkp_4)
                                -0.3000   13.6657   clock uncertainty
                                 0.0000   13.6657   clock reconvergence pessimism
                                -0.3967   13.2690   library setup time
                                          13.2690   data required time
   -------------------------------------------------------------------------------------
                                          13.2690   data required time
                                         -12.8665   data arrival time
   -------------------------------------------------------------------------------------
                                           0.4024   slack (MET)

Worst hold path, func, ff_n40C_1v95
===================================

.. code-block:: text

   Startpoint: u_whitening_array/y_sample[34]$_SDFF_PN1_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_lag_array/delay_line[0][226]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2  112.5274    0.2323    0.1574    0.1574 ^ clk_core (in)
        2   72.4367    0.0715    0.1459    0.3033 ^ clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2  106.0408    0.0937    0.1383    0.4416 ^ clkbuf_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        3  103.9216    0.0922    0.1445    0.5862 ^ clkbuf_1_1__f_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        4  169.9358    0.1414    0.1643    0.7505 ^ clkbuf_leaf_1_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        1    9.1780    0.0352    0.1222    0.8727 ^ u_whitening_array/u_y_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        8  109.6040    0.0962    0.1282    1.0009 ^ clkbuf_0_u_whitening_array/y_clk/X (sky130_fd_sc_hd__clkbuf_16)
        9   31.2042    0.0396    0.1079    1.1088 ^ clkbuf_3_5__f_u_whitening_array/y_clk/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0396    0.0001    1.1089 ^ u_whitening_array/y_sample[34]$_SDFF_PN1_/CLK (sky130_fd_sc_hd__sdfxtp_2)
        4   35.4493    0.1346    0.2599    1.3688 ^ u_whitening_array/y_sample[34]$_SDFF_PN1_/Q (sky130_fd_sc_hd__sdfxtp_2)
                       0.1346    0.0010    1.3698 ^ u_lag_array/delay_line[0][226]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                                           1.3698   data arrival time
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        2  112.5274    0.2323    0.1740    0.1740 ^ clk_core (in)
        2   72.4367    0.0715    0.1613    0.3352 ^ clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        2  106.0408    0.0937    0.1529    0.4881 ^ clkbuf_0_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        3  103.9216    0.0922    0.1598    0.6479 ^ clkbuf_1_1__f_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        4  169.9358    0.1414    0.1816    0.8295 ^ clkbuf_leaf_1_clk_core_root/X (sky130_fd_sc_hd__clkbuf_16)
        1   11.0372    0.0386    0.1422    0.9717 ^ u_lag_array/u_delay_gate/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)
        2   37.5005    0.0433    0.1028    1.0746 ^ clkbuf_0_u_lag_array/delay_clk/X (sky130_fd_sc_hd__clkbuf_16)
        9  138.9205    0.1170    0.1618    1.2364 ^ clkbuf_1_1__f_u_lag_array/delay_clk/X (sky130_fd_sc_hd__clkbuf_16)
       14   42.1035    0.0474    0.1322    1.3685 ^ clkbuf_leaf_7_u_lag_array/delay_clk/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0474    0.0006    1.3691 ^ u_lag_array/delay_line[0][226]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.4191   clock uncertainty
                                -0.0790    1.3401   clock reconvergence pessimism
                                -0.0494    1.2907   library hold time
                                           1.2907   data required time
   -------------------------------------------------------------------------------------
                                           1.2907   data required time
                                          -1.3698   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0791   slack (MET)
