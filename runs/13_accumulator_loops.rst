.. ============================================================================
.. 13_accumulator_loops.rst  Run 13 accumulator loops, written by make accumulator-slack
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
0    sum1 +124.9     ``g_lane[0].u_lane/sum1[18]$_DFF_P_`` ``g_lane[0].u_lane/sum1[24]$_DFF_P_`` 14    85.7
0    sum2 +204.1     ``g_lane[0].u_lane/sum2[0]$_DFF_P_``  ``g_lane[0].u_lane/sum2[3]$_DFF_P_``  15    80.0
1    sum1 +197.7     ``g_lane[1].u_lane/sum1[6]$_DFF_P_``  ``g_lane[1].u_lane/sum1[13]$_DFF_P_`` 17    47.1
1    sum2 +172.1     ``g_lane[1].u_lane/sum2[12]$_DFF_P_`` ``g_lane[1].u_lane/sum2[11]$_DFF_P_`` 15    80.0
2    sum1 +234.5     ``g_lane[2].u_lane/sum1[14]$_DFF_P_`` ``g_lane[2].u_lane/sum1[7]$_DFF_P_``  13    0.0
2    sum2 +200.8     ``g_lane[2].u_lane/sum2[0]$_DFF_P_``  ``g_lane[2].u_lane/sum2[16]$_DFF_P_`` 17    47.1
3    sum1 +58.8      ``g_lane[3].u_lane/sum1[11]$_DFF_P_`` ``g_lane[3].u_lane/sum1[16]$_DFF_P_`` 17    41.2
3    sum2 +56.5      ``g_lane[3].u_lane/sum2[8]$_DFF_P_``  ``g_lane[3].u_lane/sum2[21]$_DFF_P_`` 19    68.4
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
        2   12.2   22.6   28.3   33.5 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   12.2   23.1   49.6   83.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.7   18.2   34.3  117.5 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   38.7   54.0   43.9  161.3 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.1   14.7   48.8  210.1 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.7    9.9   21.1  231.2 ^ clock_pad_219/Y (BUFx2_ASAP7_75t_L)
        1    2.2   17.9   23.8  255.0 ^ clock_pad_220/Y (BUFx2_ASAP7_75t_L)
        1    1.4   20.6   21.8  276.9 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_L)
        8   15.9   26.7   34.5  311.4 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
       11    8.1   17.8   34.3  345.7 ^ clkbuf_3_6__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
                   17.9    0.8  346.5 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        6    5.7   80.3   93.0  439.5 ^ g_lane[3].u_lane/sum2[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6   13.9   49.1  488.6 v g_lane[3].u_lane/_5268_/Y (XNOR2x2_ASAP7_75t_L)
        1    0.7   19.7   35.4  524.0 v g_lane[3].u_lane/_5273_/Y (OR5x1_ASAP7_75t_SL)
        2    1.7   24.3   38.0  562.0 v g_lane[3].u_lane/_5277_/Y (OR4x1_ASAP7_75t_SL)
        1    0.7   20.7   39.4  601.5 v g_lane[3].u_lane/_5286_/Y (OA33x2_ASAP7_75t_SL)
        1    0.7   13.1   23.1  624.6 v g_lane[3].u_lane/_5287_/Y (OA21x2_ASAP7_75t_L)
        3    2.7   18.3   21.3  645.9 v g_lane[3].u_lane/_5288_/Y (OA21x2_ASAP7_75t_SL)
        4    8.2   40.3   37.0  682.9 v g_lane[3].u_lane/_5294_/Y (OA21x2_ASAP7_75t_SL)
        4    4.5   26.5   39.6  722.5 v g_lane[3].u_lane/_5305_/Y (OA21x2_ASAP7_75t_SL)
        2    2.0   17.8   28.4  750.9 v g_lane[3].u_lane/_5312_/Y (OA31x2_ASAP7_75t_SL)
        4    5.6   32.3   36.6  787.5 v g_lane[3].u_lane/_5313_/Y (MAJx2_ASAP7_75t_SL)
        2    1.7   16.4   29.4  816.9 v g_lane[3].u_lane/_5314_/Y (AO211x2_ASAP7_75t_SL)
        5    4.6   55.8   31.4  848.3 ^ g_lane[3].u_lane/_5320_/Y (NAND2x1_ASAP7_75t_SL)
       16   18.1  103.5   58.8  907.1 ^ g_lane[3].u_lane/_5325_/Y (AO21x2_ASAP7_75t_SL)
        7    5.7   78.3   60.9  968.0 v g_lane[3].u_lane/_5326_/Y (NOR2x1_ASAP7_75t_L)
        6    5.6   23.7   37.4 1005.4 v g_lane[3].u_lane/load_slew8933/Y (BUFx3_ASAP7_75t_SL)
        9   10.0   23.5   30.9 1036.2 v g_lane[3].u_lane/load_slew8932/Y (BUFx6f_ASAP7_75t_L)
       11   10.0   23.5   36.2 1072.4 v g_lane[3].u_lane/wire8931/Y (BUFx6f_ASAP7_75t_L)
        1    0.9   13.8   28.7 1101.1 v g_lane[3].u_lane/_5396_/Y (AND3x1_ASAP7_75t_L)
        1    0.7   14.6   27.0 1128.1 v g_lane[3].u_lane/_5399_/Y (OR3x1_ASAP7_75t_SL)
                   14.6    0.1 1128.2 v g_lane[3].u_lane/sum2[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1128.2   data arrival time

                         889.0  889.0   clock clk (rise edge)
                           0.0  889.0   clock source latency
        1    1.0   13.8    3.7  892.7 ^ clk (in)
        2   11.6   21.9   25.0  917.7 ^ clk_pin_buffer11816/Y (BUFx12_ASAP7_75t_L)
        2   11.6   22.3   43.6  961.2 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.1   17.4   30.3  991.5 ^ clkbuf_1_1_0_clk/Y (BUFx12_ASAP7_75t_L)
       12   35.2   49.8   38.2 1029.7 ^ clkbuf_2_3_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    2.6   14.0   42.2 1071.9 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    0.6    9.2   18.5 1090.5 ^ clock_pad_219/Y (BUFx2_ASAP7_75t_L)
        1    1.5   14.0   19.5 1109.9 ^ clock_pad_220/Y (BUFx2_ASAP7_75t_L)
        1    1.1   17.0   17.5 1127.5 ^ g_lane[3].u_lane/u_gate_accumulator/u_cell/GCLK (ICGx1_ASAP7_75t_L)
        8   13.6   23.9   29.3 1156.7 ^ clkbuf_0_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
        7    4.7   14.1   29.6 1186.3 ^ clkbuf_3_2__f_g_lane[3].u_lane/accumulator_clock/Y (BUFx12_ASAP7_75t_L)
                   14.6    1.2 1187.5 ^ g_lane[3].u_lane/sum2[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -27.0 1160.5   clock uncertainty
                          43.7 1204.1   clock reconvergence pessimism
                         -19.4 1184.7   library setup time
                               1184.7   data required time
   -------------------------------------------------------------------------
                               1184.7   data required time
                               -1128.2   data arrival time
   -------------------------------------------------------------------------
                                 56.5   slack (MET)
