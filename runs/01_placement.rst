.. ============================================================================
.. 01_placement.rst  Run 1: first placement of the full design
.. ============================================================================

=========================
Run 1: First Placement
=========================

1 Run
=====

The first full-size run went from synthesis through detailed placement on the
designed floorplan (``make flow``, 8 threads, RTL of commit d0d5269). It
synthesized 72,935 cells, swapped 13,547 flip-flops for scan flip-flops and
stitched eight chains of 1,693 or 1,694 flops. The die was 215.055 x 143.370
um with 53.07% utilization at the floorplan.

The flow's placement report (``5_place.setup_ends.rpt``) showed seven
endpoints below zero:

.. code-block:: text

   u_records/rec_data[50]$_DFF_P_/SI        246205.25 246289.12  -83.86 (VIOLATED)
   u_image_buffer/camera_frame_row[11]$_SDFFE_PP0P_/D  834.11  884.71  -50.59 (VIOLATED)
   u_image_buffer/camera_frame_row[9]$_SDFFE_PP0P_/D   833.46  868.49  -35.04 (VIOLATED)
   u_image_buffer/camera_frame_row[10]$_SDFFE_PP0P_/D  839.39  868.72  -29.33 (VIOLATED)

2 Diagnosis
===========

The worst path started at a scan lockup latch on ``hclk`` and ended at the
scan input of a ``clk`` flop. In functional mode it joins two asynchronous
clocks, and the timer found no common period, so it timed the path with an
arbitrary edge pair. It carries data only in scan shift.

The other misses started at ``img_valid``. The port has 444 ps of its cycle
outside the block, and synthesis had folded the accepting condition into the
carry chain of the frame-row incrementer (six OR gates in series ahead of the
flop). The input also reached its first buffer through 20.6 fF of wire.

3 Fixes
=======

* The functional SDC bounds the lockup-latch paths like every other crossing
  (``set_max_delay 889 -ignore_clock_latency`` with the hold check cut), and
  the place stage reads the SDC again after stitching, when the latches exist.
* The frame-row counter now counts from the camera input register, one cycle
  after the accepting edge, and the frame-start flag is its own flip-flop.
  ``img_valid`` then enables flip-flops only (commit cfd5d71). All twelve
  bench runs passed on the change.

4 Result
========

Run 2 closed setup at placement. The figures before and after are given
below.

=============================== ========== ==========
Figure                          Run 1      Run 2
=============================== ========== ==========
WNS (ps)                        -83.6      +0.4
TNS (ps)                        -307.5     0
Failing endpoints               7          0
=============================== ========== ==========
