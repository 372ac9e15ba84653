.. ============================================================================
.. 09_rtl_check.rst  Run 9: the rtl check on early databases
.. ============================================================================

============================================
Run 9: The RTL Check on Early Databases
============================================

1 Run
=====

The sign-off run of run 6 failed its ``rtl`` check on the final database.
Run 9 looked for the cause on databases from before routing, where the check
takes about seven minutes. The RTL is that of commit 48fbcac throughout.
``signoff run --only rtl -j 3`` compared each database with the RTL through
a copy of ``signoff/ddb_channel.toml`` whose ``files.odb`` and
``files.synth`` pointed at it. The check accepts a database from the
floorplan onwards. Scan flops that are swapped in but not yet stitched are
compared with ``scan_en`` and ``test_mode`` held at 0, as ``[[inserted]]``
states, and the two lockup latches of the placed database are listed only
as netlist registers without a partner.

The stock synthesis was checked on its floorplan database, in the variant
with ``splitnets`` and ``rename -wire`` added (section 3), which has the same
flip-flop names and cell count. The fix of section 3 was first tried by
giving the slang argument on the make command line, and that synthesis was
checked on its floorplan database. The flow of commit 1f66ad1 then rebuilt
every stage through placement in the same build folder (``make place
NUM_CORES=3``), and its scan and placed databases were checked. Its netlist
has the same cells, area and flip-flop names as the trial's, with other
internal net numbers.

2 Cause
=======

On the floorplan database of the stock synthesis, the check repeated run 6's
figures:

.. code-block:: text

   fail registers: 109 of 13626 registers' next states differ from the RTL:
        u_image_buffer.current_row_ready, u_image_buffer.img_ready_internal, ...
   fail macros: 66 of 600 macro inputs differ from the RTL: ...
   note: 51 registers of the RTL have no partner: ...
   note: 4 registers of the final netlist have no partner:
        u_image_buffer.queue_read[2][0], u_image_buffer.queue_read[2][1], ...

Synthesis read every unpacked register array as a memory. The per-slice
write ports of ``completed_rows``, ``write_word`` and ``phase_copy`` were
merged into wide ports and the words renumbered, so the flip-flops named
``completed_rows[0][4]`` to ``[0][7]`` hold slice 1 and those of
``completed_rows[1]`` hold slices 2 and 3. The check reads the RTL without
that merge and found wrong partners for these registers. Every difference
follows from them, and the points list of the check falls into the classes
below.

=================================== ======== ============================================
Class                               Points   Examples
=================================== ======== ============================================
Register-array words renumbered     30       ``completed_rows[2][*]``, ``write_word[3][*]``,
by memory inference, no partner              ``phase_copy[8]`` (RTL, 26);
                                             ``queue_read[2][*]`` (netlist, 4)
Registers paired with a wrong       38       ``write_word[0]``, ``queue_count[1]``,
partner, or fed by one                       ``img_ready_internal``,
                                             ``u_reference.fields_issue[12..23]``
SRAM inputs fed by them             66       ``u_sram_odd1.u_macro/addr_in[0]``, ``ce_in``,
                                             ``we_in`` of every SRAM but slice 0's
Equal bits merged by synthesis,     25       ``request_even_address[5:0]`` (equal to
no partner                                   ``request_odd_address[5:0]``), ``aligned[35]``,
                                             ``first_exponent[9]``, ``offset[9]``,
                                             ``partial_sum[1]``
Registers fed by a merged bit       71       ``u_solve.u_determinant.distance``,
                                             ``order_base``, ``swap``, ``total[35..37]``
Mismatch in the RTL or the flow     0
Registers that synthesis moved      0
=================================== ======== ============================================

The merged bits are not a cause of their own: they pair once the wrong
partners are gone (section 3). Small designs with the same constructs pass
the check, each in about 20 s: a sign-extended sum behind an integrated
clock gate in its own module, two address registers with equal low bits,
and a per-slice counter array inferred as a memory and renumbered as above.
The wrong pairs therefore arise only at the size of the channel, where
misleading names cost the check its partners. No register needs
``[[retimed]]``, and no fault of the check was shown.

3 Fix
=====

The slang front end now gets ``--no-implicit-memories``
(``SYNTH_SLANG_ARGS`` in ``flow/config.mk``), so register arrays stay plain
flip-flops named by bit, such as ``completed_rows[9]``. The design has no
memory apart from the SRAM macros, so nothing else changes in synthesis:
hierarchy, ``-noabc``, the adder mapping, the LVT and SLVT libraries and the
excluded cells are as before. The stock synthesis script already names every
flip-flop after its wire bit (``rename -wire`` ahead of ``dfflibmap``). Adding
``splitnets`` and ``rename -wire`` once more gave the same 13,579 flip-flop
names and the same cell count, so that was not kept.

The table below compares the two syntheses and the check on the databases
built from them.

=============================== =========================== ===========================
Figure                          Stock synthesis             Register arrays as flops
=============================== =========================== ===========================
Cells at synthesis (SRAMs       73,559                      73,404
included)
Area at synthesis (SRAMs        15,451.0 um2                15,444.9 um2
included)
Flip-flops                      13,579                      13,579
Die from the floorplan stage    215.460 x 143.640 um        215.055 x 143.370 um
Utilization at floorplan        52.91%                      53.10%
rtl, floorplan database         FAIL: 109 registers, 66     PASS, 55 of 42,004 points
                                SRAM inputs                 on random cycles
rtl, scan database              not run                     PASS, 55 of 42,004 points
                                                            on random cycles
rtl, placed database            not run                     PASS, 55 of 42,005 points
                                                            on random cycles
=============================== =========================== ===========================

Run 6's synthesis report gave 73,478 cells and 15,456.6 um2 before the 19
idle flip-flops were removed in 48fbcac. The stock synthesis of 48fbcac has
5.6 um2 less, about their area, but 81 cells more. Where those cells come
from was not analysed.

The 6.1 um2 less area moves the die down by one row. The floorplan stage sizes
the die from the synthesized area, so it returns the outline of section 5.9
of the specification (run 4) and not the frozen one of section 5.10.

The 55 points that rest on random cycles are the record FIFO's data bits 22
to 31 (``entry[*].data``, ``rec_data``), bits 25 and 28 to 31 of the bridge's
``response_data``, and ten registers of the solve unit. The check passes with
a note on them.

The placement of 1f66ad1 ended with +1.4 ps of setup slack at SS (TNS 0)
and 16,955 um2 of design area (58%). Stitching made eight chains of 1,697 to
1,698 flops with two lockup latches.

4 Other checks
==============

On the placed database of 1f66ad1 and its synthesized netlist,
``signoff run --only gatesim,equiv -j 3`` passed both checks: equiv with 6 of
6 items, and gatesim with 24 of 24 items (every bench run on both netlists
from its random and all-ones starts).

The check has not yet run on a routed database with this synthesis. No RTL
changed, so the bench was not run again.
