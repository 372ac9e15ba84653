.. ============================================================================
.. integration.rst  Hand-off views and chip integration of the channel
.. ============================================================================

======================================
GLANDON-DDB Channel Integration Notes
======================================

1 Block
=======

``ddb_channel`` is a flat hard block on ASAP7, placed eight times on the
image-processing ASIC, once for each 256-pixel strip of the scan swath. It
holds eight ``fakeram_256x64`` SRAMs. Its outline, frozen with the RTL, is 215.055
x 143.370 um (specification, section 5.9). Ports, registers and behaviour
are specified in GLANDON-DDB Channel Interface, and the floorplan,
clocking and budgets in GLANDON-DDB Channel Specification.

The measured figures in sections 4, 7 and 8 come from run 24, which built
release 1.1 at this outline with ``make signoff`` from a clean checkout of
commit 4870f76 and an empty build folder. Sign-off passed with 29 checks
passing and none failing, as described in the run record. A figure from
another run names that run.

2 Views
=======

``make views`` writes the hand-off views to ``build/views/``. They are listed
below.

===================== =============================== ==========================================
View                  File                            Content
===================== =============================== ==========================================
GDS                   ``ddb_channel.gds``             standard cells and wiring, SRAMs empty
LEF abstract          ``ddb_channel.lef``             outline, pins, obstructions M1 to M9
Liberty, slow, late   ``ddb_channel_slow.lib``        SS, 0.63 V, 100 C, func mode, latest arcs
Liberty, slow, early  ``ddb_channel_slow_early.lib``  SS, 0.63 V, 100 C, func mode, earliest arcs
Liberty, fast, late   ``ddb_channel_fast.lib``        FF, 0.77 V, 0 C, func mode, latest arcs
Liberty, fast, early  ``ddb_channel_fast_early.lib``  FF, 0.77 V, 0 C, func mode, earliest arcs
Netlist               ``ddb_channel.v``               final netlist with scan
Parasitics, slow      ``ddb_channel_slow.spef``       extracted for the slow views
Parasitics, fast      ``ddb_channel_fast.spef``       extracted for the fast views
Constraints, func     ``ddb_channel.func.sdc``        functional mode
Constraints, shift    ``ddb_channel.shift.sdc``       scan shift mode
===================== =============================== ==========================================

The GDS step streams only the standard-cell libraries, and the kit has no
layout for ``fakeram_256x64``, so the eight SRAM cells of the GDS are empty.
The chip must merge the SRAM layout before its DRC, LVS and mask
preparation.

2.1 Reading the Liberty views
-----------------------------

Each corner has a late and an early view of the same cell ``ddb_channel``.
Both hold the same setup and hold arcs at the inputs. At each output the
late view holds the delay of the latest path from the clock pin, and the
early view that of the earliest path. A timer reads the pair as the maximum
and minimum library of one corner. In OpenSTA, for an instance
``u_channel`` at the slow corner, this reads as follows:

.. code-block:: tcl

   read_liberty -max ddb_channel_slow.lib
   read_liberty -min ddb_channel_slow_early.lib
   set_timing_derate -early 1.0 -cell_delay [get_cells u_channel]
   set_timing_derate -late  1.0 -cell_delay [get_cells u_channel]

Every arc already carries the block's own on-chip variation of 5% on cells
and nets and 10% on the SRAM. A setup arc takes the data path late and the
clock path early, and a hold arc the reverse. The latest output takes both
late and the earliest output both early. The chip must therefore exempt the
block's instances from its own cell derates, as above, to avoid derating
them twice. The arcs carry no clock uncertainty, which the chip adds. The
chip's clock path ends at the ``clk`` and ``hclk`` pins, where the arcs
begin, so its own clock derate and pessimism removal stop there.

A Liberty arc holds one delay, so the spread between the earliest and the
latest path to an output (215 ps at ``ref_ready`` at SS, on a global-route
database with estimated parasitics) can only be given by two libraries. With
one library a chip that times hold from the latest arc is optimistic by
that spread. The netlist and SPEF are handed over as well, for a chip that
times the block flat.

2.2 How the Liberty views are made
----------------------------------

Each view pair is written by a timer run with only its own corner loaded,
so the fast views carry the fast clock-to-output. The run reads the SDC of
the func mode without the input driving cell, because the timing model would
otherwise count the driver into every arc. It extracts the routed block and
writes the SPEF of its corner, on which the views are timed. The kit has one
extraction model, so the two SPEF files carry the same resistance and
capacitance.

OpenSTA's ``write_timing_model`` leaves out the SDC's derates and writes one
clock-to-output arc per output, that of the latest path. The same run
therefore measures each port's arcs on the flat block with the derates
applied and without uncertainty. The setup and hold times come from the
required times at each input, driven by ``BUFx2_ASAP7_75t_R`` as in section
3. The latest and earliest clock-to-output delays come from the arrivals at
each output with its 4 fF load. ``scripts/view_liberty.py`` then moves each
table of the timing model by the difference at that reference point. It
moves the clock-to-output tables once to the latest arc for the late view
and once to the earliest arc for the early view, and leaves the transition
tables as written. For an output the reference point lies at 4 fF plus the
capacitance of the view's output pin (1.46 fF at ``img_ready``), because
the timer adds that pin to the load of the net.

The shift assumes that a table keeps its shape over load. In the flat block
the part of a clock-to-output delay that grows with load is derated as well,
so away from 4 fF the late view is optimistic and the early view pessimistic
by 5% of that growth, at most 5.3 ps at 46 fF and 11.2 ps at 92 fF at SS. The setup and
hold times are single values at the transition of the buffer above. An
input driven more slowly reaches its registers later than the views show.
The effect is largest at ``ref_valid``, whose 9 fF pin makes its setup time
at SS about 12 ps longer with that buffer than with an ideal transition.

``rst_n`` and ``hresetn`` are asynchronous and keep the model's arcs as
written, without derates. The chip bounds them with ``set_max_delay`` as
the block's SDC does. Inputs that reach no register in the func mode, such
as ``scan_en`` and ``test_mode``, have no arc.

Timing inside the block that involves the SRAMs rests on their typical-only
view with a 10% derate and is an estimate (section 9).

2.3 View check
--------------

``make check-views`` holds the views to the routed block. The LEF's SIZE must
be the frozen outline and every signal pin must lie on the edge given in
section 3. The two Liberty views of each corner are then read as in section
2.1 into a top of the same ports and timed at that corner, with propagated
clocks and the SDC's clocks, uncertainties, derates, port driver and load,
and with the outside delays of section 3 counted from the block's mean clock
arrival as measured on the routed block. A port group with negative slack
through the views misses its budget. Each group's worst arc is compared with
that of the flat routed block at the same corner under the same SDC, for
setup and hold at the inputs and for the latest and earliest clock to output
at the outputs. A difference beyond 8 ps fails the check. The limit is the
SDC's hold uncertainty, the smallest margin that the block is timed with,
so a larger error could hide a hold miss at the chip level. The groups are
listed below.

============== ========================================================== ========= ========
Group          Ports                                                      Direction Clock
============== ========================================================== ========= ========
img_data       ``img_data``                                               input     ``clk``
img_valid      ``img_valid``                                              input     ``clk``
img_ready      ``img_ready``                                              output    ``clk``
ref_data       ``ref_data``                                               input     ``clk``
ref_valid      ``ref_valid``                                              input     ``clk``
ref_ready      ``ref_ready``                                              output    ``clk``
rec_ready      ``rec_ready``                                              input     ``clk``
rec_valid      ``rec_valid``                                              output    ``clk``
rec_data       ``rec_data``                                               output    ``clk``
thru_in        ``thru_in``                                                input     ``clk``
thru_out       ``thru_out``                                               output    ``clk``
ahb_control    ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,    input     ``hclk``
               ``hready``
hwdata         ``hwdata``                                                 input     ``hclk``
ahb_response   ``hreadyout``, ``hresp``                                   output    ``hclk``
hrdata         ``hrdata``                                                 output    ``hclk``
============== ========================================================== ========= ========

An input group is compared on its setup and hold times, and an output group
on its latest and earliest clock-to-output delays.

3 Pins
======

The pin edges and layers are listed below. The west pins lie within the span
of the corridor between the SRAM rows (y = 42 to 88 um from the lower-left
corner of the core), and the pass-through pins within the pass-through
column (about x = 97 to 115 um). ``thru_out[i]`` lies at the same x as
``thru_in[i]``, so that copies stacked north to south line up. ``rst_n`` lies
in the middle of the west span. ``clk`` lies on the north edge at x = 119.0
um, east of the pass-through column and nearest the centroid of its
registers.

=========================== ============================================= ====== ======
Interface                   Ports                                         Edge   Layers
=========================== ============================================= ====== ======
Camera                      ``img_valid``, ``img_ready``, ``img_data``    west   M4
Reference                   ``ref_valid``, ``ref_ready``, ``ref_data``    west   M4
Compute clock               ``clk``                                       north  M5
Compute reset               ``rst_n``                                     west   M4
Records                     ``rec_valid``, ``rec_ready``, ``rec_data``    east   M4
AHB-Lite                    ``hsel`` to ``hrdata``                        east   M4
Fabric clock and reset      ``hclk``, ``hresetn``                         east   M4
Scan                        ``scan_en``, ``test_mode``, ``scan_in``,      east   M4
                            ``scan_out``
Pass-through in             ``thru_in``                                   south  M5, M7
Pass-through out            ``thru_out``                                  north  M5, M7
Supply                      ``VDD``, ``VSS``                              top    M9
=========================== ============================================= ====== ======

The block uses every layer from M1 to M9 inside its outline, signals on M1 to
M7 and its power grid on M5 to M9, so no chip wiring is planned over it.

The port budgets assume the outside delays below, counted from the mean clock
arrival at the block's port registers. Inputs are driven by
``BUFx2_ASAP7_75t_R`` and outputs see 4 fF.

=========================== ====================== ================
Interface                   Outside delay, func    Clock
=========================== ====================== ================
Camera                      444 ps in and out      clk
Reference                   356 ps in and out      clk
Records                     400 ps in and out      clk
Pass-through                400 ps in and out      clk
AHB-Lite                    1.25 ns in and out     hclk
Scan and test_mode          40% of the period      clk or hclk
=========================== ====================== ================

In shift mode every port has 40% of the 5 ns period outside.

4 Clocks
========

The two clocks are asynchronous to each other, and the only crossing inside
the block is the AHB-Lite bridge. Their pins and periods are listed below.

======= ====== =========== ===========
Clock   Pin    func        shift
======= ====== =========== ===========
clk     north  0.889 ns    5.0 ns
hclk    east   2.5 ns      5.0 ns
======= ====== =========== ===========

The chip balances its own tree against the insertion delays of the block,
which the Liberty views carry. The insertion delays of run 24 are listed
below, from the final stage's report on the extracted layout
(``build/flow/reports/6_final.arrivals.rpt``). Minimum, mean and maximum are
taken over every sink of the clock, and the skew is the maximum less the
minimum. The last column is the largest distance of a port register's
arrival from the mean, from the sign-off clocks check of run 24, over the
1,050 ``clk`` and 78 ``hclk`` port registers. The outside delays of section 3
count from that mean.

======= ====== ====== ======== ======== ======== ======== ==============
Clock   Corner Sinks  Minimum  Mean     Maximum  Skew     Port registers
======= ====== ====== ======== ======== ======== ======== ==============
clk     SS     13,520 309.9 ps 329.5 ps 355.7 ps 45.8 ps  15.5 ps
clk     FF     13,520 184.8 ps 200.9 ps 219.8 ps 35.1 ps  12.6 ps
hclk    SS     87     49.4 ps  79.6 ps  83.0 ps  33.6 ps  3.4 ps
hclk    FF     87     27.1 ps  45.2 ps  48.3 ps  21.2 ps  3.2 ps
======= ====== ====== ======== ======== ======== ======== ==============

The ``clk`` tree aims at about 300 ps of insertion delay and 30 ps of skew,
and at most 350 ps and 50 ps at SS (GLANDON-DDB Channel Specification,
section 6.1). Its mean and its skew at SS are within that bound. The
``hclk`` skew comes from the scan lockup latch at the join of the two clocks'
chains, which is clocked about 30 ps before the other ``hclk`` sinks at SS.
The latch is not a port register and is left out of the last column.

5 Reset and start-up
====================

Both resets are active low and synchronized inside the block for assertion
and release. Their minimum low times are listed below, as GLANDON-DDB
Channel Interface, section 3.4, gives them for the functional mode. They
cover the synchronizers, the control reset and the fabric-side copy of
``rst_n``, and a reset must be low for the longer of the times given for it.

========== ==================================== ==============
Reset      Minimum low time                     In func mode
========== ==================================== ==============
rst_n      16 ``clk`` and 4 ``hclk`` periods    15.0 ns
hresetn    4 ``hclk`` periods                   10.0 ns
========== ==================================== ==============

The channel is started as follows:

1. Hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths, then
   release them. ``img_ready``, ``ref_ready`` and ``rec_valid`` are unknown
   after power-up until two ``clk`` edges have passed with ``rst_n`` low, so
   the sources and the record sink hold valid and ready low until then.
2. Read ID until the transfer ends with OKAY. After ``rst_n`` rises, a
   transfer whose address phase is sampled at one of the first four ``hclk``
   edges may end with ERROR, and later ones are served.
3. Write SHIFT0 to SHIFT3, THRESHOLD and FRAME_LENGTH.
4. Bring the camera source to row 0, beat 0 and the reference source to pixel
   0 of a frame. ``img_ready`` and ``ref_ready`` are low until the first
   commit, so no beat is taken yet.
5. Write COMMIT. STATUS shows configured, both ready outputs rise, and the set
   is taken at the first camera beat that the channel accepts.

The set for a later frame is written once STATUS shows commit pending low,
and COMMIT is written before that frame's first camera beat. A write to a
shadow register or to COMMIT while commit pending is set ends with ERROR and
changes nothing.

A compute reset alone closes both input streams and clears the configuration
and any record in the FIFO, so start-up resumes at step 2 with both sources
brought back to the first beat of a frame. A fabric reset alone leaves the
compute side running with its registers. A write whose transfer was cut by a
fabric reset may have been applied or not.

6 Pass-through bus
==================

``thru_out`` is ``thru_in`` delayed by exactly two ``clk`` cycles, in every
cycle and whatever the state of the channel. The two stages are never reset,
stalled or gated. They hold unknown values until two ``clk`` edges have
passed after power-up, and they are part of the scan chains, so the bus
carries scan data in shift mode.

7 Scan
======

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift
mode holds ``scan_en`` and ``test_mode`` high, holds ``rst_n`` released
(high), and runs both clocks at 200 MHz. With ``test_mode`` high, ``rst_n``
reaches the gates of ``img_ready``, ``ref_ready`` and ``rec_valid`` without a
register, so the shift constraints time no path from ``rst_n``. The tester
must not pulse it while it shifts.
``test_mode`` selects the raw reset inputs in place of the synchronized ones,
and ``scan_en`` drives the test enable of every clock gate. A chain that holds
flip-flops of both clocks has a lockup latch at the join. Each scan flip-flop
passes its data on inverted from QN, so a chain of odd length inverts.

The chains of run 24 hold 13,605 flip-flops and two lockup latches. They are
listed below with the length and inversion that ``make scan-shift`` found
when it shifted each chain end to end on the final netlist. All eight
passed, and the lengths equal those of the clock-tree stage's scan report
(``build/flow/reports/6_1_cts.scan.rpt``), written after the chains were
reordered along the clock tree.

====== ========== ========
Chain  Flip-flops Inverted
====== ========== ========
0      1,700      no
1      1,703      yes
2      1,695      yes
3      1,705      yes
4      1,703      yes
5      1,697      yes
6      1,703      yes
7      1,699      yes
====== ========== ========

The longest chain sets a full load at 1,705 shift cycles.

8 Power and IR drop
===================

The power figure is that of the sign-off power check on the final netlist of
run 24, at the typical corner (0.7 V) with extracted parasitics. Its
activity comes from the testbench run ``test=workload`` (GLANDON-DDB Channel
Specification, section 8), simulated on that netlist in the func mode with
``clk`` at 0.89 ns and ``hclk`` at 2.5 ns. The run lasts 8,216 ns (9,231
``clk`` cycles) and carries four frames of eight rows across the strip,
4,096 camera beats and 8,192 reference beats. 287 pixels are flagged and
leave as records, and in the steady state the channel takes one reference
beat a cycle. The simulation has no cell delays, so glitch power is left
out.

The SRAMs account for 45.5 mW. Of this, 25.5 mW is the power of their
typical Liberty view at the workload's activity, and 20 mW is the 2.5 mW for
each SRAM that the specification assumes, which the sign-off adds to each
instance. The figures of run 24 are listed below, with each group as the
power check reports it.

========================== ==================== ==============================
Figure                     Value                Source
========================== ==================== ==============================
Power, workload            105.0 mW             signoff power check, run 24
Clock network              14.3 mW              signoff power check, run 24
Sequential cells           19.0 mW              signoff power check, run 24
Combinational cells        26.2 mW              signoff power check, run 24
SRAMs, Liberty view        25.5 mW              signoff power check, run 24
SRAMs, assumed             2.5 mW each, 20 mW   specification
Leakage, included above    1.2 mW               signoff power check, run 24
Energy of the workload     862.8 nJ             signoff power check, run 24
Static drop, VDD           1.79% (12.5 mV)      signoff ir check, run 24
Static drop, VSS           2.49% (17.4 mV)      signoff ir check, run 24
========================== ==================== ==============================

The block's static drop is held to the specification's 3% per rail at that
power, with ideal supplies at the feed points. Each rail is fed at bump sites
on its M9 straps on a 50 um pitch, 12 sites for VDD and 15 for VSS. Each site
is taken as a 16 um pad on the one M9 strap of its rail beneath it, fed at
five points 4 um apart along the pad. The pads of the five north VSS sites
reach past the end of their straps and are fed at three points. In run 24
the worst drop lies at (88.6, 98.0) um on VDD, between the rows of VDD sites
at y = 65 and 115 um, and at (108.1, 5.9) um on VSS, at the south edge below
the first row of VSS sites. A chip that feeds the block more sparsely sees a
larger drop. The chip's own drop up to the bumps adds to the block's, so the
chip must budget the block's figure within its own limit.

The layout of run 24 was not analysed with a single feed point a site. With
one feed point a site, the layout of run 4 dropped 3.78% (26.4 mV) on VDD,
at the east edge 42 um beyond the last VDD column, and 5.81% (40.7 mV) on
VSS, at the south edge 34 um below the first VSS row (signoff ir check, run
4, at 104.11 mW). A chip whose bumps touch the straps over less than 16 um,
or whose bump array leaves the block's east and south edges further from a
bump, must budget figures of that size.

9 Estimates
===========

The kit's SRAM ``fakeram_256x64`` has only a typical Liberty view. The flow
and the sign-off read that view at SS and FF alike, and the SDC derates the
SRAM's own delays by 10% each way (0.90 early, 1.10 late) in place of slow and
fast views. The figures that rest on the view or on the assumed SRAM power are
estimates, and they are listed below.

=============================== ==================== =====================
Figure                          Run 13               Rests on
=============================== ==================== =====================
Setup slack at SRAM inputs, SS  +238.8 ps            typical setup time
Hold slack at SRAM inputs, FF   +10.0 ps             typical hold time
SRAM power at the workload      25.5 mW              typical Liberty power
SRAM power, assumed             2.5 mW each, 20 mW   the specification
Power, workload                 104.1 mW             both SRAM rows above
Static drop, VDD and VSS        1.70%, 2.50%         both SRAM rows above
=============================== ==================== =====================

The slacks at the SRAM inputs are the worst over their 592 pins in the
sign-off slack check of run 13. The read paths from the SRAMs to their
capture registers rest on the view's derated clock-to-output in the same
way, and the single-point drops of run 4 on the SRAM power of that run.

10 Release 1.2
==============

Release 1.2 keeps the pins, outline and port budgets of release 1.1, so the
chip's floorplan and its wiring to the block do not change. Record bit 22
becomes the saturation flag, and ID reads revision 1 in its bits 15 to 8
(GLANDON-DDB Channel Interface, sections 8 and 9.1). Software that reads
revision 0 must ignore bit 22, which is zero in releases 1.0 and 1.1.

Release 1.2 is made by a functional ECO on the routed database of release
1.1. Its views have the file names of section 2 and are written to
``build/eco/views/`` from the ECO's final database, while ``build/views/``
keeps those of release 1.1. The figures below come from run 24, whose
release 1.2 was made on the release 1.1 of sections 4, 7 and 8.

The 24 new scan flip-flops lengthen the chains, which ``make eco-scan-shift``
shifted end to end on release 1.2's netlist as listed below. The longest
sets a full load at 1,709 shift cycles.

====== ========== ========
Chain  Flip-flops Inverted
====== ========== ========
0      1,700      no
1      1,703      yes
2      1,696      no
3      1,707      yes
4      1,705      yes
5      1,701      yes
6      1,708      no
7      1,709      yes
====== ========== ========

The clock and power figures of release 1.2 that differ from release 1.1's
are listed below. Each new register's clock arrives within 0.5 ps of its
reference register's (``make eco-arrivals``).

========================== ==================== ==============================
Figure                     Value                Source
========================== ==================== ==============================
clk skew, SS               45.7 ps              signoff clocks check
Port registers, SS         15.8 ps              signoff clocks check
Clock slew, worst pin      56.7 ps              signoff clocks check
Power, workload            105.1 mW             signoff power check
Energy of the workload     863.4 nJ             signoff power check
Static drop, VDD           1.79% (12.5 mV)      signoff ir check
Static drop, VSS           2.48% (17.4 mV)      signoff ir check
========================== ==================== ==============================
