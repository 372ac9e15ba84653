.. ============================================================================
.. 11_clock_balance.rst  Run 11: clk branch balance after the tree
.. ============================================================================

============================
Run 11: Clock Branch Balance
============================

1 Run
=====

The clock-tree stage was run again on the placed database of run 8 (174
regional clock gates, clk pin on the south edge), with 3 threads. The
tree was built as in run 8 and gave the same figures, 362.6 ps mean
insertion and 87.6 ps skew at SS. The new balance step
(``flow/clock_balance.tcl``) was then sourced after the SRAM hookup and
before timing repair, and the stage ran on to its repair and reports.

2 Cause
=======

The tree builder reports the gates as macro sinks of ``clk`` and the
ungated registers as a tree of their own:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 174 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 874 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 88.3 um.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 61 delay buffers

The registers of each gate arrive within a few ps of one another. The gates
differ by the number of delay buffers above them. The gate
``u_solve/u_threshold/u_multiply/u_second_gate`` has six cells above it,
the pin buffer included, and one of them is a delay buffer.
``u_solve/u_determinant/u_exponent_gate`` has nine, and four of them are
delay buffers. Every ungated leaf has five. Each delay buffer adds 22 to 49 ps at SS (28 ps on
average). Without them the branches would span 233 to 360 ps, so the
builder's estimates, not the placement, set the spread. The latest branches
without any delay buffer are the reference slot gates (288 registers each,
360 ps). The groups are given below, as branch means at SS on run 8's
tree.

============================== ======== ===================
Branch                         Count    Mean at SS (ps)
============================== ======== ===================
Gates, no delay buffer         4        336.5 to 360.4
Gates, one delay buffer        54       316.7 to 362.9
Gates, two delay buffers       47       333.5 to 379.5
Gates, three delay buffers     43       357.6 to 394.1
Gates, four delay buffers      26       345.2 to 403.3
Ungated leaves, five           97       365.5 to 403.5
============================== ======== ===================

``-delay_buffer_derate 0.5`` on ``clock_tree_synthesis`` changed nothing
(61 delay buffers, the same 362.6 ps and 87.6 ps). No other option was
tried.

3 Fix
=====

The step measures the arrival at every register, midway between the early
and the late path at each corner, as the port budgets count it. It groups
the registers by gate, or by leaf buffer where no gate is above them. For a
target, a delay buffer is removed where that brings the latest branch below
it nearer the target, and each branch still early gets BUFx2 buffers at its
gate's CLK pin or its leaf buffer's input. The target is searched in 1 ps
steps for the least predicted spread with the mean at or below 345 ps. Two
more passes measure again and add or remove pads. The pads are placed beside
their gate and legalized with ``detailed_placement``.

.. code-block:: text

   CLOCK_BALANCE target_ps 344 predicted_mean_ps 344.1 predicted_skew_ps 27.6 delay_buffers_removed 11 branches_padded 206
   CLOCK_BALANCE pass 1 pad_step_ps 22.8 pad_buffers_changed 106
   CLOCK_BALANCE pass 2 pad_step_ps 23.8 pad_buffers_changed 7
   CLOCK_BALANCE delay_buffers_removed 11 pad_buffers_added 158 seconds 225

4 Results
=========

The figures before are from run 8's stage reports, and those after from
this run's. Hold endpoints are counted with a 0 ps margin in functional
mode before repair. The hold buffers are those that repair then inserted
with its 5 ps margin at both corners.

=================================== ============= =============
Figure                              Run 8         Run 11
=================================== ============= =============
clk mean at SS (ps)                 362.6         348.8
clk skew at SS (ps)                 87.6          47.9
clk minimum and maximum at SS (ps)  316.0, 403.7  326.1, 374.0
clk mean at FF (ps)                 219.9         212.1
clk skew at FF (ps)                 53.8          33.3
Port registers beyond 30 ps         23            0
Worst port register offset (ps)     38.5          24.9
Hold endpoints at FF                5,360         4,819
Hold endpoints at SS                2,460         1,582
Setup WNS at SS before repair (ps)  -28.8         -27.4
Setup WNS at SS after repair (ps)   +2.9          +6.5
Hold endpoints found by repair      7,203         7,647
Hold buffers inserted               6,934         6,901
Delay buffers removed, pads added   none          11, 158
Design area after repair (um2)      18,239        18,245
=================================== ============= =============

The hclk tree was not changed (85.5 ps mean, 4.9 ps skew at SS). Skew at SS
is now inside the specification's 50 ps and the mean inside 350 ps, but
both are well above the 300 ps and 30 ps aimed at. The hold repair hardly
changed: most of its endpoints are scan-in pins of neighbouring registers
in one branch, which the skew between branches does not reach.

The SRAM clocks moved with the delay buffers above their parents. At SS,
seven of them arrive 348 to 380 ps (393 to 423 ps in run 8). The eighth,
``u_sram_even3``, hangs on a leaf of the gates' tree and arrives at 240.8
ps (233.6 ps in run 8), about 110 ps ahead of its capture registers.

5 Not checked
=============

The stage was run from placement through repair only. Global and detailed
routing, extraction and the sign-off run were not done on this tree, and the
figures above rest on estimated parasitics. A target with a finer step
(smaller pads, or a second cell size) has not been tried. The remaining
spread comes from the pads' 23 ps step and from the reference slot gates,
which have no delay buffer above them to remove.
