.. ============================================================================
.. 23_accumulator_loops.rst  Run 23 accumulator loops, written by make accumulator-slack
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
0    sum1 +141.2     ``g_lane[0].u_lane/sum1[18]$_DFF_P_`` ``g_lane[0].u_lane/sum1[12]$_DFF_P_`` 14    85.7
0    sum2 +203.3     ``g_lane[0].u_lane/sum2[0]$_DFF_P_``  ``g_lane[0].u_lane/sum2[3]$_DFF_P_``  15    73.3
1    sum1 +198.5     ``g_lane[1].u_lane/sum1[15]$_DFF_P_`` ``g_lane[1].u_lane/sum1[22]$_DFF_P_`` 15    46.7
1    sum2 +172.9     ``g_lane[1].u_lane/sum2[19]$_DFF_P_`` ``g_lane[1].u_lane/sum2[11]$_DFF_P_`` 15    66.7
2    sum1 +218.3     ``g_lane[2].u_lane/sum1[14]$_DFF_P_`` ``g_lane[2].u_lane/sum1[22]$_DFF_P_`` 13    0.0
2    sum2 +231.8     ``g_lane[2].u_lane/sum2[10]$_DFF_P_`` ``g_lane[2].u_lane/sum2[27]$_DFF_P_`` 14    57.1
3    sum1 +70.9      ``g_lane[3].u_lane/sum1[11]$_DFF_P_`` ``g_lane[3].u_lane/sum1[8]$_DFF_P_``  18    55.6
3    sum2 +65.6      ``g_lane[3].u_lane/sum2[1]$_DFF_P_``  ``g_lane[3].u_lane/sum2[8]$_DFF_P_``  18    61.1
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
        2   11.7   21.9   28.4   33.6 ^ clk_pin_buffer11721/Y (BUFx12_ASAP7_75t_L)
        2   12.0   23.1   48.0   81.6 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.7   18.1   34.9  116.5 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        7   25.4   37.7   39.0  155.5 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   21.3   34.2   46.4  201.9 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        3    6.0   16.1   42.6  244.5 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2   17.9   26.4  270.9 ^ clock_pad_428/Y (BUFx2_ASAP7_75t_L)
        1    1.3   17.5   17.4  288.3 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   14.1   22.0   27.7  316.0 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
        8    5.9   14.6   26.9  342.9 ^ clkbuf_3_6_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   14.7    0.6  343.5 ^ g_lane[3].u_lane/sum2[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        5    4.8   71.6   86.6  430.2 ^ g_lane[3].u_lane/sum2[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    1.8   22.1   48.2  478.4 ^ g_lane[3].u_lane/_5259_/Y (OA31x2_ASAP7_75t_L)
        3    3.4   25.6   33.0  511.4 ^ g_lane[3].u_lane/_5261_/Y (OA31x2_ASAP7_75t_SL)
        3    2.5   21.1   26.5  537.9 ^ g_lane[3].u_lane/_5262_/Y (OA221x2_ASAP7_75t_SL)
        2    1.1   18.8   23.3  561.2 ^ g_lane[3].u_lane/_5265_/Y (OR3x1_ASAP7_75t_L)
        3    3.4   46.5   38.0  599.2 ^ g_lane[3].u_lane/_5267_/Y (AO21x1_ASAP7_75t_L)
        3    4.2   28.9   35.4  634.6 ^ g_lane[3].u_lane/_5288_/Y (OA21x2_ASAP7_75t_SL)
        4    4.1   27.7   32.7  667.4 ^ g_lane[3].u_lane/_5294_/Y (OA21x2_ASAP7_75t_SL)
        4    6.7   41.0   38.3  705.6 ^ g_lane[3].u_lane/_5305_/Y (OA21x2_ASAP7_75t_SL)
        2    2.5   21.1   36.8  742.5 ^ g_lane[3].u_lane/_5312_/Y (OA31x2_ASAP7_75t_SL)
        4    4.3   30.8   31.4  773.9 ^ g_lane[3].u_lane/_5313_/Y (MAJx2_ASAP7_75t_SL)
        2    1.8   21.6   29.3  803.2 ^ g_lane[3].u_lane/_5314_/Y (AO211x2_ASAP7_75t_SL)
        2    1.5   24.8   33.1  836.3 ^ g_lane[3].u_lane/_5324_/Y (AND4x1_ASAP7_75t_SL)
       31   28.8  161.5   73.7  910.0 ^ g_lane[3].u_lane/_5325_/Y (AO21x2_ASAP7_75t_SL)
        4    4.3   77.0   70.0  980.0 v g_lane[3].u_lane/_5326_/Y (NOR2x1_ASAP7_75t_L)
        8    7.4   25.1   43.7 1023.7 v g_lane[3].u_lane/load_slew8883/Y (BUFx4f_ASAP7_75t_L)
       10    8.3   25.1   35.0 1058.7 v g_lane[3].u_lane/load_slew8882/Y (BUFx4f_ASAP7_75t_L)
        1    0.7   12.4   25.8 1084.5 v g_lane[3].u_lane/_5478_/Y (AND3x1_ASAP7_75t_L)
        1    1.5   19.7   30.4 1114.9 v g_lane[3].u_lane/_5481_/Y (OR3x1_ASAP7_75t_SL)
                   19.7    0.3 1115.2 v g_lane[3].u_lane/sum2[8]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1115.2   data arrival time

                         889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock source latency
        1    1.0   13.7    3.7  892.7 ^ clk (in)
        2   11.1   22.0   25.0  917.7 ^ clk_pin_buffer11721/Y (BUFx12_ASAP7_75t_L)
        2   11.5   22.3   42.3  959.9 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.1   17.3   30.8  990.8 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        7   23.4   35.2   34.2 1024.9 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        6   19.6   32.0   40.3 1065.3 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        3    4.9   14.9   36.6 1101.9 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5   14.1   21.6 1123.5 ^ clock_pad_428/Y (BUFx2_ASAP7_75t_L)
        1    1.0   14.5   14.1 1137.6 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   11.9   19.8   23.5 1161.2 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
        5    3.2   12.5   23.4 1184.6 ^ clkbuf_3_7_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   12.5    0.3 1184.9 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1157.9   clock uncertainty
                          43.8 1201.7   clock reconvergence pessimism
                         -21.0 1180.8   library setup time
                               1180.8   data required time
   -------------------------------------------------------------------------
                               1180.8   data required time
                               -1115.2   data arrival time
   -------------------------------------------------------------------------
                                 65.6   slack (MET)
