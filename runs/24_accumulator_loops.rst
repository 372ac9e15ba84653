.. ============================================================================
.. 24_accumulator_loops.rst  Run 24 accumulator loops, written by make accumulator-slack
.. ============================================================================

The accumulator loops of every lane were timed on ``6_final.odb`` at SS (0.63
V, 100 C) under the functional SDC, with its 5% derates and 27 ps of setup
uncertainty, on extracted parasitics. Each loop runs from the 32 registers of
one sum back to themselves through the adder, the saturation clamp and the
load multiplexer. The worst path of each loop is listed below. Depth counts
the cells between the two registers, and the SLVT share is taken over those
cells.

==== ==== ========== ===================================== ===================================== ===== ========
Lane Loop Slack (ps) Start register                        End register                          Depth SLVT (%)
==== ==== ========== ===================================== ===================================== ===== ========
0    sum1 +144.2     ``g_lane[0].u_lane/sum1[18]$_DFF_P_`` ``g_lane[0].u_lane/sum1[12]$_DFF_P_`` 14    85.7
0    sum2 +203.4     ``g_lane[0].u_lane/sum2[0]$_DFF_P_``  ``g_lane[0].u_lane/sum2[3]$_DFF_P_``  15    73.3
1    sum1 +198.0     ``g_lane[1].u_lane/sum1[4]$_DFF_P_``  ``g_lane[1].u_lane/sum1[22]$_DFF_P_`` 16    50.0
1    sum2 +171.6     ``g_lane[1].u_lane/sum2[19]$_DFF_P_`` ``g_lane[1].u_lane/sum2[11]$_DFF_P_`` 15    66.7
2    sum1 +219.2     ``g_lane[2].u_lane/sum1[14]$_DFF_P_`` ``g_lane[2].u_lane/sum1[22]$_DFF_P_`` 13    0.0
2    sum2 +232.3     ``g_lane[2].u_lane/sum2[10]$_DFF_P_`` ``g_lane[2].u_lane/sum2[27]$_DFF_P_`` 14    57.1
3    sum1 +67.3      ``g_lane[3].u_lane/sum1[11]$_DFF_P_`` ``g_lane[3].u_lane/sum1[8]$_DFF_P_``  18    55.6
3    sum2 +66.1      ``g_lane[3].u_lane/sum2[1]$_DFF_P_``  ``g_lane[3].u_lane/sum2[8]$_DFF_P_``  18    61.1
==== ==== ========== ===================================== ===================================== ===== ========

The worst of these paths (lane 3, sum2) is reported below.

.. code-block:: text

   Startpoint: g_lane[3].u_lane/sum2[1]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane/sum2[8]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1    1.3   15.8    5.2    5.2 ^ clk (in)
        2   11.6   21.9   28.4   33.6 ^ clk_pin_buffer11721/Y (BUFx12_ASAP7_75t_L)
        2   12.1   23.2   47.9   81.5 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.5   17.9   35.1  116.6 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        7   25.4   37.6   39.0  155.6 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   21.0   33.7   46.2  201.8 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.0   16.1   42.2  244.1 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2   17.9   26.4  270.5 ^ clock_pad_428/Y (BUFx2_ASAP7_75t_L)
        1    1.3   17.5   17.4  287.8 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   14.2   22.1   27.7  315.5 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
        8    5.9   14.6   27.0  342.5 ^ clkbuf_3_6_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   14.7    0.6  343.1 ^ g_lane[3].u_lane/sum2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.8   71.3   86.6  429.7 ^ g_lane[3].u_lane/sum2[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.8   21.9   48.2  477.9 ^ g_lane[3].u_lane/_5259_/Y (OA31x2_ASAP7_75t_L)
        3    3.3   25.0   32.9  510.7 ^ g_lane[3].u_lane/_5261_/Y (OA31x2_ASAP7_75t_SL)
        3    2.5   21.1   26.2  536.9 ^ g_lane[3].u_lane/_5262_/Y (OA221x2_ASAP7_75t_SL)
        2    1.1   18.8   23.3  560.2 ^ g_lane[3].u_lane/_5265_/Y (OR3x1_ASAP7_75t_L)
        3    3.3   45.9   37.7  597.8 ^ g_lane[3].u_lane/_5267_/Y (AO21x1_ASAP7_75t_L)
        3    4.1   28.7   35.3  633.1 ^ g_lane[3].u_lane/_5288_/Y (OA21x2_ASAP7_75t_SL)
        4    4.1   27.9   32.9  666.0 ^ g_lane[3].u_lane/_5294_/Y (OA21x2_ASAP7_75t_SL)
        4    6.4   39.8   37.7  703.7 ^ g_lane[3].u_lane/_5305_/Y (OA21x2_ASAP7_75t_SL)
        2    2.5   21.0   36.5  740.2 ^ g_lane[3].u_lane/_5312_/Y (OA31x2_ASAP7_75t_SL)
        4    4.4   31.3   31.4  771.6 ^ g_lane[3].u_lane/_5313_/Y (MAJx2_ASAP7_75t_SL)
        2    1.8   21.8   29.7  801.3 ^ g_lane[3].u_lane/_5314_/Y (AO211x2_ASAP7_75t_SL)
        2    1.5   24.8   33.1  834.5 ^ g_lane[3].u_lane/_5324_/Y (AND4x1_ASAP7_75t_SL)
       31   28.6  161.1   72.6  907.0 ^ g_lane[3].u_lane/_5325_/Y (AO21x2_ASAP7_75t_SL)
        4    4.3   76.9   72.1  979.1 v g_lane[3].u_lane/_5326_/Y (NOR2x1_ASAP7_75t_L)
        8    7.4   25.2   43.7 1022.8 v g_lane[3].u_lane/load_slew8883/Y (BUFx4f_ASAP7_75t_L)
       10    8.2   24.8   35.0 1057.8 v g_lane[3].u_lane/load_slew8882/Y (BUFx4f_ASAP7_75t_L)
        1    0.7   12.4   25.6 1083.4 v g_lane[3].u_lane/_5478_/Y (AND3x1_ASAP7_75t_L)
        1    1.5   19.8   30.5 1113.9 v g_lane[3].u_lane/_5481_/Y (OR3x1_ASAP7_75t_SL)
                   19.8    0.3 1114.1 v g_lane[3].u_lane/sum2[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1114.1   data arrival time

                         889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock source latency
        1    1.0   13.7    3.7  892.7 ^ clk (in)
        2   11.1   22.0   25.0  917.7 ^ clk_pin_buffer11721/Y (BUFx12_ASAP7_75t_L)
        2   11.5   22.4   42.2  959.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.0   17.1   31.0  990.9 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        7   23.3   35.1   34.1 1025.0 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   19.2   31.5   40.2 1065.2 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        3    4.9   14.8   36.3 1101.5 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5   14.1   21.6 1123.1 ^ clock_pad_428/Y (BUFx2_ASAP7_75t_L)
        1    1.0   14.5   14.1 1137.1 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   11.9   19.8   23.5 1160.7 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
        5    3.2   12.5   23.4 1184.1 ^ clkbuf_3_7_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   12.5    0.3 1184.4 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1157.4   clock uncertainty
                          43.8 1201.3   clock reconvergence pessimism
                         -21.0 1180.3   library setup time
                               1180.3   data required time
   -------------------------------------------------------------------------
                               1180.3   data required time
                               -1114.1   data arrival time
   -------------------------------------------------------------------------
                                 66.1   slack (MET)
