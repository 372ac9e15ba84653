.. ============================================================================
.. 21_outline_tree.rst  Run 21: frozen outline, clock skew after the tree
.. ============================================================================

====================================================
Run 21: Frozen Outline and Clock Skew After the Tree
====================================================

1 Run
=====

Run 21 is ``make signoff`` (NUM_CORES 8, ROUTE_CORES 12) in a fresh clone
of 42d15e5 with an empty build folder, started at 20:06:03 UTC on
2026-12-26. Commit 42d15e5 puts the floorplan back on the outline frozen
with the RTL, 215.055 x 143.370 um with a core of 210.708 x 139.050 um
(3,902 sites by 515 rows), in place of the 215.460 x 143.640 um that the
floorplan stage had grown to in run 6. The run was stopped by hand at 21:09
UTC during global route, once the clock report after the tree showed a clk
skew that would not meet its limit.

The floorplan and placement were clean. The netlist fills 53.15% of the
core at the floorplan. On the stitched global placement the CI floorplan
check of the same commit passed (114 of 114), with the region densities
below.

::

    pass  density: corridor 50.6% of 4959 um2 of rows (limit 55.0%)
    pass  density: pass-through column 54.5% of 2503 um2 of rows (limit 55.0%)
    pass  density: east block 49.8% of 13709 um2 of rows (limit 55.0%)

.. image:: img/21_place_density.png
   :width: 600

2 Clock skew after the tree
===========================

The tree stage reported, on placement parasitics:

::

    CLOCK_BALANCE target_ps 346 predicted_mean_ps 347.0 predicted_skew_ps 25.2
    CLOCK_BALANCE after clk slow sinks 13519 min_ps 330.4 mean_ps 346.0 max_ps 380.4 skew_ps 50.0
    CLOCK clk slow sinks 13520 insertion_min_ps 321.1 mean_ps 346.0 max_ps 380.4 skew_ps 59.3

Runs 16 and 17 had 31.9 ps at this point and 46.8 and 46.9 ps on the
extracted layout, so 59.3 ps would have missed the 50 ps limit by far.
A listing of every clk sink by arrival on the tree database gave two
causes, both sinks that CTS had hung on upper buffers of the tree:

* The latest sinks (377.8 to 380.4 ps) were the image buffer's write queue
  and write address registers and the reference unit's read-buffer copies,
  under eight leaf buffers of ``clkbuf_3_2_0_clk_regs``. That buffer also
  drives one register directly, ``u_reference/read_buffer_copy[9]``. The
  balance took the buffer as that register's leaf and, to lift the one
  early register, padded the buffer's input with two BUFx2
  (``clock_pad_110`` and ``clock_pad_111``, 38.8 ps), which delayed all
  eight leaves below it too.
* The earliest sink, ``scan_lockup_7_0`` at 321.1 ps, sits on
  ``clkbuf_3_5_0_clk_regs``. The balance left lockup latches out, but the
  clock report and the skew limit count them, at their falling edge.

3 Fix
=====

Commit f04d3b1 makes a sink whose nearest buffer also drives further
buffers or gates a branch of its own, padded at its own clock pin, both
among the ungated branches and among a gate's leaves. The lockup latches
are sinks of the balance, and every sink is measured at its active edge,
as the clock report does. The tree stage alone was then run on run 21's
placement (four threads, outside the build):

================================ =============== ===============
Figure (flow, estimated, SS)     Run 21          Tree stage with
                                                 the fix
================================ =============== ===============
clk mean after the tree          346.0 ps        345.8 ps
clk skew after the balance       50.0 ps         34.3 ps
clk skew after the tree's repair 59.3 ps         34.3 ps
clk skew at FF                   44.6 ps         27.1 ps
Pad buffers                      337             347
Port registers, worst offset     15.4 ps         15.5 ps
================================ =============== ===============

Run 22 is the clean ``make signoff`` with this fix.

4 Not checked
=============

Run 21 did not reach detailed route, so nothing after the tree was judged
on its database: hold, setup after routing, the ECO of release 1.2 and
sign-off were not run. The tree stage with the fix was not carried on
past the tree.
