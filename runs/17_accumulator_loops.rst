.. ============================================================================
.. 17_accumulator_loops.rst  Run 17 accumulator loops, written by make accumulator-slack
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
0    sum1 +130.0     ``g_lane[0].u_lane/sum1[18]$_DFF_P_`` ``g_lane[0].u_lane/sum1[24]$_DFF_P_`` 14    85.7
0    sum2 +207.1     ``g_lane[0].u_lane/sum2[7]$_DFF_P_``  ``g_lane[0].u_lane/sum2[2]$_DFF_P_``  15    73.3
1    sum1 +196.3     ``g_lane[1].u_lane/sum1[6]$_DFF_P_``  ``g_lane[1].u_lane/sum1[13]$_DFF_P_`` 17    47.1
1    sum2 +177.5     ``g_lane[1].u_lane/sum2[20]$_DFF_P_`` ``g_lane[1].u_lane/sum2[11]$_DFF_P_`` 15    66.7
2    sum1 +233.8     ``g_lane[2].u_lane/sum1[14]$_DFF_P_`` ``g_lane[2].u_lane/sum1[7]$_DFF_P_``  13    0.0
2    sum2 +199.0     ``g_lane[2].u_lane/sum2[0]$_DFF_P_``  ``g_lane[2].u_lane/sum2[16]$_DFF_P_`` 17    47.1
3    sum1 +69.2      ``g_lane[3].u_lane/sum1[11]$_DFF_P_`` ``g_lane[3].u_lane/sum1[16]$_DFF_P_`` 17    35.3
3    sum2 +54.0      ``g_lane[3].u_lane/sum2[8]$_DFF_P_``  ``g_lane[3].u_lane/sum2[21]$_DFF_P_`` 19    68.4
==== ==== ========== ===================================== ===================================== ===== ========

The worst of these paths (lane 3, sum2) is reported below.

.. code-block:: text

   Startpoint: g_lane[3].u_lane/sum2[8]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane/sum2[21]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1    1.3   15.9    5.2    5.2 ^ clk (in)
        2   12.2   22.6   28.4   33.6 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   12.2   23.1   49.6   83.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0   18.6   34.4  117.6 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   16.1   27.5   36.8  154.4 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   28.8   41.9   44.7  199.1 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.7   14.2   41.7  240.8 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2   18.1   25.6  266.4 ^ clock_pad_440/Y (BUFx2_ASAP7_75t_L)
        1    1.4   18.4   17.9  284.2 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   16.3   24.2   28.7  312.9 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
       11    8.2   16.6   29.0  341.9 ^ clkbuf_3_6__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   16.8    0.8  342.7 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        6    6.0   83.1   94.0  436.7 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   13.9   49.4  486.0 v g_lane[3].u_lane/_5268_/Y (XNOR2x2_ASAP7_75t_L)
        1    0.7   19.7   35.4  521.5 v g_lane[3].u_lane/_5273_/Y (OR5x1_ASAP7_75t_SL)
        2    1.6   23.8   37.7  559.2 v g_lane[3].u_lane/_5277_/Y (OR4x1_ASAP7_75t_SL)
        1    0.7   20.6   39.2  598.4 v g_lane[3].u_lane/_5286_/Y (OA33x2_ASAP7_75t_SL)
        1    0.7   13.1   23.1  621.5 v g_lane[3].u_lane/_5287_/Y (OA21x2_ASAP7_75t_L)
        3    2.7   18.4   21.4  642.8 v g_lane[3].u_lane/_5288_/Y (OA21x2_ASAP7_75t_SL)
        4    8.3   40.8   37.2  680.0 v g_lane[3].u_lane/_5294_/Y (OA21x2_ASAP7_75t_SL)
        4    4.6   27.0   40.2  720.2 v g_lane[3].u_lane/_5305_/Y (OA21x2_ASAP7_75t_SL)
        2    2.0   17.7   28.3  748.5 v g_lane[3].u_lane/_5312_/Y (OA31x2_ASAP7_75t_SL)
        4    5.5   31.9   36.5  785.0 v g_lane[3].u_lane/_5313_/Y (MAJx2_ASAP7_75t_SL)
        2    1.7   16.4   29.4  814.4 v g_lane[3].u_lane/_5314_/Y (AO211x2_ASAP7_75t_SL)
        5    4.3   53.0   30.3  844.7 ^ g_lane[3].u_lane/_5320_/Y (NAND2x1_ASAP7_75t_SL)
       16   18.6  104.8   60.6  905.3 ^ g_lane[3].u_lane/_5325_/Y (AO21x2_ASAP7_75t_SL)
        7    5.7   80.1   63.6  968.9 v g_lane[3].u_lane/_5326_/Y (NOR2x1_ASAP7_75t_L)
        6    5.7   24.0   37.8 1006.7 v g_lane[3].u_lane/load_slew8933/Y (BUFx3_ASAP7_75t_SL)
        9    9.2   21.8   30.8 1037.5 v g_lane[3].u_lane/load_slew8932/Y (BUFx6f_ASAP7_75t_L)
       11    9.7   23.0   34.3 1071.8 v g_lane[3].u_lane/wire8931/Y (BUFx6f_ASAP7_75t_L)
        1    0.9   13.7   29.1 1100.9 v g_lane[3].u_lane/_5396_/Y (AND3x1_ASAP7_75t_L)
        1    0.7   14.6   27.0 1128.0 v g_lane[3].u_lane/_5399_/Y (OR3x1_ASAP7_75t_SL)
                   14.6    0.1 1128.0 v g_lane[3].u_lane/sum2[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1128.0   data arrival time

                         889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock source latency
        1    1.0   13.8    3.7  892.7 ^ clk (in)
        2   11.6   21.8   25.0  917.7 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   11.6   22.3   43.5  961.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.4   17.7   30.4  991.6 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
        5   14.6   25.6   32.2 1023.8 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        8   26.4   39.0   38.8 1062.7 ^ delaybuf_15_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.3   13.6   36.4 1099.1 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5   14.3   21.1 1120.2 ^ clock_pad_440/Y (BUFx2_ASAP7_75t_L)
        1    1.1   15.4   14.5 1134.7 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_SL)
        8   14.0   21.8   24.5 1159.2 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
        7    4.8   13.9   25.2 1184.5 ^ clkbuf_3_2__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_SL)
                   14.4    1.4 1185.8 ^ g_lane[3].u_lane/sum2[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1158.8   clock uncertainty
                          42.7 1201.5   clock reconvergence pessimism
                         -19.5 1182.1   library setup time
                               1182.1   data required time
   -------------------------------------------------------------------------
                               1182.1   data required time
                               -1128.0   data arrival time
   -------------------------------------------------------------------------
                                 54.0   slack (MET)
