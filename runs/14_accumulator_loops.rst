.. ============================================================================
.. 14_accumulator_loops.rst  Run 14 accumulator loops, written by make accumulator-slack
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
0    sum1 +123.6     ``g_lane[0].u_lane/sum1[18]$_DFF_P_`` ``g_lane[0].u_lane/sum1[23]$_DFF_P_`` 14    85.7
0    sum2 +205.1     ``g_lane[0].u_lane/sum2[0]$_DFF_P_``  ``g_lane[0].u_lane/sum2[5]$_DFF_P_``  15    73.3
1    sum1 +198.8     ``g_lane[1].u_lane/sum1[6]$_DFF_P_``  ``g_lane[1].u_lane/sum1[13]$_DFF_P_`` 17    47.1
1    sum2 +174.7     ``g_lane[1].u_lane/sum2[20]$_DFF_P_`` ``g_lane[1].u_lane/sum2[11]$_DFF_P_`` 15    66.7
2    sum1 +236.1     ``g_lane[2].u_lane/sum1[14]$_DFF_P_`` ``g_lane[2].u_lane/sum1[7]$_DFF_P_``  13    0.0
2    sum2 +200.1     ``g_lane[2].u_lane/sum2[0]$_DFF_P_``  ``g_lane[2].u_lane/sum2[16]$_DFF_P_`` 17    47.1
3    sum1 +52.0      ``g_lane[3].u_lane/sum1[11]$_DFF_P_`` ``g_lane[3].u_lane/sum1[16]$_DFF_P_`` 17    41.2
3    sum2 +55.4      ``g_lane[3].u_lane/sum2[8]$_DFF_P_``  ``g_lane[3].u_lane/sum2[21]$_DFF_P_`` 19    68.4
==== ==== ========== ===================================== ===================================== ===== ========

The worst of these paths (lane 3, sum1) is reported below.

.. code-block:: text

   Startpoint: g_lane[3].u_lane/sum1[11]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_lane[3].u_lane/sum1[16]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                           0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock source latency
        1    1.3   15.9    5.2    5.2 ^ clk (in)
        2   12.3   22.8   28.3   33.6 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   12.3   23.3   50.0   83.6 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.6   18.1   34.4  118.0 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   39.2   54.6   43.9  161.9 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.2   14.8   48.9  210.8 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.7    9.8   21.1  231.9 ^ clock_pad_219/Y (BUFx2_ASAP7_75t_L)
        1    2.2   18.1   23.8  255.8 ^ clock_pad_220/Y (BUFx2_ASAP7_75t_L)
        1    1.4   20.5   21.8  277.6 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_L)
        8   15.8   26.4   34.5  312.1 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
       10    7.6   17.4   35.0  347.1 ^ clkbuf_3_5__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
                   17.9    1.6  348.7 ^ g_lane[3].u_lane/sum1[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        7    7.4  100.3  101.7  450.4 ^ g_lane[3].u_lane/sum1[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    1.1   18.1   48.7  499.1 ^ g_lane[3].u_lane/_5553_/Y (OA31x2_ASAP7_75t_L)
        1    1.9   20.5   33.8  532.9 ^ g_lane[3].u_lane/_5555_/Y (OA31x2_ASAP7_75t_L)
        1    0.9   15.2   28.0  561.0 ^ g_lane[3].u_lane/_5556_/Y (MAJx2_ASAP7_75t_L)
        1    0.7   11.7   24.1  585.1 ^ g_lane[3].u_lane/_5560_/Y (OA21x2_ASAP7_75t_L)
        2    4.2   32.4   34.5  619.6 ^ g_lane[3].u_lane/_5561_/Y (OA21x2_ASAP7_75t_L)
        5    5.4   34.4   36.2  655.7 ^ g_lane[3].u_lane/_5591_/Y (AO31x2_ASAP7_75t_SL)
        1    0.7   26.8   16.6  672.3 v g_lane[3].u_lane/_5605_/Y (AOI211x1_ASAP7_75t_L)
        1    0.8   17.8   35.3  707.7 v g_lane[3].u_lane/_5610_/Y (OR4x1_ASAP7_75t_SL)
        2    2.3   23.3   42.6  750.2 v g_lane[3].u_lane/_5611_/Y (OA211x2_ASAP7_75t_SL)
        4    4.1   27.4   35.5  785.7 v g_lane[3].u_lane/_5612_/Y (MAJx2_ASAP7_75t_SL)
        4    3.3   44.9   24.3  810.0 ^ g_lane[3].u_lane/_5623_/Y (AOI21x1_ASAP7_75t_SL)
       31   28.8  184.6  102.4  912.4 ^ g_lane[3].u_lane/_5625_/Y (AO21x2_ASAP7_75t_L)
       10    9.4  121.1   82.8  995.2 v g_lane[3].u_lane/_5629_/Y (NOR2x1_ASAP7_75t_SL)
       12   11.2   27.9   49.4 1044.7 v g_lane[3].u_lane/wire8930/Y (BUFx6f_ASAP7_75t_L)
       10    8.3   26.0   35.9 1080.6 v g_lane[3].u_lane/load_slew8929/Y (BUFx4f_ASAP7_75t_L)
        1    0.7   11.8   24.6 1105.2 v g_lane[3].u_lane/_5727_/Y (AND3x1_ASAP7_75t_L)
        1    0.7   18.2   26.5 1131.7 v g_lane[3].u_lane/_5728_/Y (OR3x1_ASAP7_75t_SL)
                   18.2    0.1 1131.8 v g_lane[3].u_lane/sum1[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1131.8   data arrival time

                         889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock source latency
        1    1.0   13.8    3.7  892.7 ^ clk (in)
        2   11.7   22.0   25.0  917.7 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   11.7   22.5   44.0  961.6 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.0   17.3   30.4  992.1 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   35.7   50.4   38.3 1030.3 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    2.8   14.1   42.3 1072.6 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.6    9.1   18.5 1091.1 ^ clock_pad_219/Y (BUFx2_ASAP7_75t_L)
        1    1.5   14.1   19.5 1110.6 ^ clock_pad_220/Y (BUFx2_ASAP7_75t_L)
        1    1.1   17.0   17.5 1128.2 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_L)
        8   13.4   23.6   29.2 1157.4 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
        8    5.2   14.8   29.2 1186.6 ^ clkbuf_3_4__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
                   14.8    0.6 1187.1 ^ g_lane[3].u_lane/sum1[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1160.1   clock uncertainty
                          43.7 1203.8   clock reconvergence pessimism
                         -20.1 1183.7   library setup time
                               1183.7   data required time
   -------------------------------------------------------------------------
                               1183.7   data required time
                               -1131.8   data arrival time
   -------------------------------------------------------------------------
                                 52.0   slack (MET)
