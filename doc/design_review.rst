.. ============================================================================
.. design_review.rst  Review findings on the channel plan and fixes
.. ============================================================================

=========================
GLANDON-DDB Design Review
=========================

1 Findings
==========

Before design work the plan was worked through with concrete cases: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans and the hazards of the design itself. Only
faults that could be shown with a failing case were kept. Each was fixed in
the plan, and the fixes stand in GLANDON-DDB Channel Specification and
GLANDON-DDB Channel Interface. The plan as fixed was then reviewed again in
the same way, which gave cases S1 to S4.

The findings, their fixes and the test or run that covers each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Beats 0 to 31 wrote words -1 to 62, so word 63 was never written, and
       word -1 had no address because four rows of 64 words fill the macro.
       At zero shift the last four pixels of every row were wrong, and any
       negative ``dx`` broke the first group.
     - Words 0 to 62 are stored, and beat 0 of a row writes only its aligned
       word. Words -1 and 63 are formed in the read path from words 0 and 62
       by a four-pixel shift with zero fill.
     - test=shifts
   * - R2
     - high
     - A writer held to two rows ahead of the oldest needed row stopped at
       row 2 while output row 0 waited for row 3, so every frame deadlocked
       at its first row.
     - Row ``w`` of a slice may be written once the output row being read
       is at least ``w - 5``, which allows rows up to ``y + 5`` during
       output row ``y``.
     - test=frames
   * - R3
     - high
     - With writes allowed only outside the read phase, writing stopped in a
       stall and while row 0 waited. Slice 0 was then never written at a
       frame start, and a long record stall overflowed the write staging.
     - An SRAM is written in every cycle in which it is not read. Each slice
       has a write queue of three words, and ``img_ready`` falls when a
       queue cannot take the next beat.
     - test=long_stall, test=frames
   * - R4
     - high
     - The four-beat reference staging dropped ``ref_ready`` when full and
       emptied only at the group boundary, so a group took five cycles and
       the channel ran at 0.8 pixel per cycle.
     - ``ref_ready`` stays high while the staging has room or is being
       emptied in that cycle.
     - test=workload (``pixels_per_kcycle`` at least 1000)
   * - R5
     - high
     - East of the pass-through column the lanes, the solve unit and the
       registers needed about 7,000 um2 in about 9,600 um2 (73% at the
       start), while the corridor between the SRAM rows stood at 13%.
     - The reference staging, the Gram delay line, the slice read
       multiplexer and the neighbourhood selection move into the corridor,
       and only one slice of reference fields per lane crosses the column.
       The column narrows to about 18 um, and every region starts at no
       more than 55%.
     - trial placement density map, ``scripts/check_floorplan.py``
   * - R6
     - medium
     - With no shadow registers and one sampling instant, a frame could run
       with half of the new shifts, and the last pixels of frame N could be
       judged with the threshold of frame N+1.
     - Shadow registers take effect through a COMMIT register. The set
       travels with the first pixel of its frame, and every unit switches
       when that pixel arrives (changed again by S1).
     - test=config
   * - R7
     - medium
     - A Gram sum reaches 2^32 (``a_s`` = -32768 on every slice), so a
       signed 32-bit field wrapped and a good pixel read as singular.
     - Each Gram field carries the sum divided by four, rounded to nearest
       even, and the solve unit adds one exponent step.
     - test=formats
   * - R8
     - medium
     - ``rst_n`` asserted during a bridge transfer held ``hreadyout`` low for
       the whole reset and blocked the AHB layer, and a pending write landed
       after the reset.
     - The bridge watches a synchronized copy of ``rst_n``, drops the
       request and ends the transfer with ERROR. ``rst_n`` clears the
       ``clk`` side of the handshake.
     - test=reset_compute, test=reset_min
   * - R9
     - medium
     - With a synchronous reset, ``img_ready``, ``ref_ready`` and
       ``rec_valid`` were still high at the edge that applies the reset, so a
       transfer completed into logic that was being cleared.
     - The three outputs close one cycle before the control registers are
       reset. The first fix, which forced them low asynchronously, was
       replaced (S2).
     - test=reset_compute
   * - R10
     - medium
     - The 3% IR limit was analysed with the grid fed at every M9 pin, which
       shows little, and the chip adds its own drop.
     - The grid is fed at bump sites on its M9 straps on a 50 um pitch. The
       3% stays the block's limit, and the integration notes give the
       block's drop for the chip's budget.
     - signoff ir check, figure in GLANDON-DDB Channel Integration Notes
   * - S1
     - high
     - A commit between the camera's frame start and the reader's frame
       start let the camera writer and the reader count different frame
       lengths, which misaligned every later frame.
     - The set is copied at the first accepted camera beat of a frame and
       carried with the frame to the reader, the lanes and the solve unit.
       A frame is at least five rows long.
     - test=config, test=frames
   * - S2
     - high
     - Forcing the ready and valid outputs low asynchronously changed them
       inside the neighbours' setup window, so a neighbour's counter could
       advance while its data register held.
     - Reset assertion is synchronized too. The handshake outputs are gated
       by ``clk`` flip-flops on normally timed paths, and the control
       registers are reset one cycle later. These cycles are part of the
       minimum reset length.
     - test=reset_compute, test=reset_min, signoff timing
   * - S3
     - medium
     - After a compute reset the channel accepted beats unconfigured and out
       of alignment, and a beat in mid-row was stored as beat 0 of row 0.
     - ``img_ready`` and ``ref_ready`` stay low after a compute reset until
       the first commit, and both sources must restart at the first beat of
       a frame before it.
     - test=reset_compute
   * - S4
     - medium
     - Shadow writes while a commit was pending mixed two sets in one
       frame.
     - A write to a shadow register or to COMMIT while commit pending is set
       ends with an AHB ERROR and changes nothing.
     - test=config, test=ahb

2 Budgets
=========

The stall budget first counted the whole cycle. It now leaves out the 27 ps
of setup uncertainty, the setup of the clock gate and the earlier arrival of
the gate's own clock, which gives about 750 ps at SS (GLANDON-DDB Channel
Specification, section 7). The signoff timing check covers it through the
gating slack of the clock-gate enables.

The accumulator loop, the SRAM read, the port budgets, the pin counts, the
pass-through, the clock plan and the SLVT share were recomputed and found
within their budgets.

3 Regional clock gates
======================

The changed clock plan, with a gate for each region and a stall copy for
each region (GLANDON-DDB Channel Specification, sections 2.1, 5.10 and 6.2),
was worked through with concrete cases. The gate and register counts were
recomputed from the elaborated RTL, and the copies were taken through a Yosys
0.69 elaboration with ``opt_merge``. Three faults could be shown.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - ``keep`` keeps two kept copies apart, but ``opt_merge`` still folds
       an unkept register into a kept one with the same inputs. The stall
       copies of ``ddb_image_buffer``, ``ddb_reference``, the four lanes
       and ``ddb_records`` carry no ``keep``. Within ``ddb_reference`` alone
       the unit copy ``stall`` merges into ``g_gram_part[4].part_stall``, so
       one flip-flop enables the 13 staging gates in the corridor and the
       three group-field gates of solve stage 0. In a flat run the seven
       unit copies and one kept copy become one flip-flop that enables 59
       gates from the corridor to the records, against at most 36 in
       section 6.2 and about 50 in section 3.5.
     - Every unit stall copy now carries ``keep`` as the part copies do,
       so that the netlist holds all 20 copies.
     - synthesized netlist of run 12: 20 stall copies (six in the
       reference unit, eight in the solve unit, one in the image buffer,
       each lane and the records) besides the records' ``stall_next``;
       rtl check of the next ``make signoff``
   * - C2
     - medium
     - Two gates still clock registers read in more than one region.
       ``u_reference/u_gate_control`` clocks the ten marker bits, which run
       from ``issue_request`` in the corridor to ``group_valid``. That bit
       is read by 199 register inputs and three gates of solve stage 0.
       ``u_solve/u_control_gate`` clocks ``stage_valid``, whose bits enable
       gates of all four stage groups, and ``record_valid``, which enables
       the four gates of the records. Section 6.2 states that the sinks of
       every gate lie in one region.
     - None for the clock tree. The placer keeps each gate's few sinks
       together: on the clock-tree database of run 8 the 12 sinks of
       ``u_reference/u_gate_control`` arrive within 1.0 ps of each other
       and the 19 of ``u_solve/u_control_gate`` within 1.8 ps at SS. What
       crosses regions is the data these registers drive, which the tree
       does not see. Section 6.2 is to say so. Giving each stage group its
       own control gate remains open as a timing fix, should these enables
       miss setup.
     - per-gate arrivals on the clock-tree database of run 8 (SS,
       estimated parasitics), test=long_stall
   * - C3
     - low
     - Section 5.3 keeps the Gram delay line in the corridor and counts
       3 x 32 Gram wires across the pass-through column, 420 wires or 58%
       of the M6 tracks. Section 6.2 now places the Gram parts with the
       lanes, and ``group_gram11`` to ``group_gram22`` carry 3 x 128 bits
       to the solve unit (section 2.3). Wherever the line sits, 384 Gram
       bits and 42 group bits cross, about 760 wires against 718 M6
       tracks.
     - Section 5.3 counts the crossing again (about 770 wires) and puts
       the excess on M4.
     - global-route congestion report of run 8 (no overflow)

The cases below were worked and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - Gate and register counts
     - The elaborated RTL has 174 gates over 12,742 register bits. Every
       region of the table in section 6.2 matches in gates and bits.
   * - Fan-out of each copy
     - As written, the copies enable 1 to 36 gates (36 on the copy of solve
       stages 3 to 8, 13 on the reference unit copy).
   * - Copies that disagree
     - Every copy loads ``stall_next`` with the same ``reset`` to 0. The
       ``second_move``, ``output_move`` and ``hold_valid`` copies load the
       marker bit that the original would hold, under the same stall, so
       no copy can differ from another in functional mode.
   * - Stall rising or falling as a group is released, moves or is offered
     - The first gate of each part, the marker, the second and output moves
       and the hold gates see the same stall value in every cycle, so a
       group is held or moved as a whole.
   * - Reset during a stall
     - Every gated register with a reset has ``reset`` in its gate's
       enable, so all valid bits and markers clear while stalled.
   * - Group offered with the record FIFO full
     - A 200,000-cycle simulation of ``ddb_records`` with a record offered
       in three cycles of four and ``rec_ready`` high in one of three
       reached four entries and never pushed into a full FIFO or lost a
       record.
   * - RTL before and after the change
     - With random ``rec_ready`` (high in 30% of cycles) and four shifted
       slices, 19,221 cycles and 11,984 records gave the same records and
       handshakes from both versions.
   * - Scan shift and capture
     - ``scan_en`` drives the test enable of all 174 gates, and the copies
       are ordinary scan flip-flops, so ATPG can load copies that differ.
       A reset follows scan before functional use.

4 Release 1.2 saturation flag
=============================

Release 1.2's plan, the saturation flag of record bit 22 made as a
functional ECO on the routed database of release 1.1 (GLANDON-DDB Channel
Specification, sections 3.8 and 9), was reviewed before design work. It was
worked through with concrete cases from the requirements, the plan and the
released design. Four faults could be shown, each was checked against the
released RTL, flow and run records, and the plan was fixed.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 40 17

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - Every new register is a new scan hop behind a clock gate, but the
       repair ECO times only the func mode. Its stage reads only the func
       SDC, where ``scan_en`` is 0, and the flow's shift session refuses a
       routed database. The worst FF hold end of release 1.1 is already a
       scan hop at +2.1 ps, and hops between gates needed delay cells in
       most cases, so a new hop would reach sign-off unrepaired and fail
       shift hold at FF.
     - Each new register is stitched between two flip-flops of its own
       leaf net. The ECO gets a shift-mode hold step on the routed
       database before its reroute, with the shift SDC and the test enable
       of every clock gate held at 0 as in the flow's shift session. The
       floorplan check runs on the ECO's database.
     - sign-off shift-mode slack at FF on the ECO's layout, scan shift
       through all eight chains, floorplan check on the ECO's database
   * - E2
     - medium
     - Goals at twice an estimate of 24 registers and 20 gates (about 88
       cells) could not hold, because the repair ECO added 106 cells and
       rerouted 712 nets on release 1.1's database for six hold misses,
       and the change adds about 20 functional ends between gates. The
       plan also bounded the cells moved while the placement keep of the
       [frozen] table allows none, and a resized cell left unlocked during
       legalization can move.
     - The goals come from an estimate that counts the repair: at most 250
       cells added plus resized, 1,500 nets rerouted and 0 cells moved.
       Resized cells keep their places. The area is corrected to about
       10.5 um2 (0.04 points of the core) before repair cells.
     - goals and [frozen] checks of the ECO's sign-off run
   * - E3
     - medium
     - The ID has no constant to find. Its decode feeds only the read-data
       bits that are 1, and after synthesis bit 8 is formed from SHIFT0 to
       SHIFT3, THRESHOLD and FRAME_LENGTH only. An ECO that looks for a constant
       changes nothing, a read of 0x000 still returns 0x0DDB0004, and
       equiv and rtl fail on bit 8 of the bridge's read-data register.
     - A logic edit adds a gate from the ID decode into the bit-8 read
       path, and the decode is found by query.
     - equiv and rtl on the ECO's netlist, testbench read of ID
       (0x0DDB0104) on the patched copy
   * - E4
     - medium
     - After the tree, the net that carries a gated clock's RTL name drives
       only the root buffer. Lane 3's accumulator gate output arrives at
       284.2 ps and its sum registers on their leaves at 342.7 ps, so a
       flag register hung on that net is clocked 58.5 ps early, over the
       50 ps skew ceiling, and its path into the solve unit loses as much
       hold at FF. Placing the new cells next to their loads would also put
       them away from their own leaves.
     - Each new register uses the leaf clock net of a reference register
       of the same gate and is placed beside it. Its clock arrives within
       10 ps of that register's.
     - clock arrivals of the new registers against their reference
       registers in the run record, signoff clocks check

The flag logic was found exact at both limits of the sum, since a product
never exceeds 2,147,450,880 and the first phase cannot clamp. The flag's
path through the serializer, stalls, reset, scan shift and a full record
FIFO showed no fault, and 24 is the right register count. Bit 22 reaches
the FIFO through tie cells of its own, which the ECO can remove, and one
more load on the clamp-select gate fits within the accumulator loop's
+54.0 ps of release 1.1.
