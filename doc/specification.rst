.. ============================================================================
.. specification.rst  Channel plan, units, floorplan and clocking
.. ============================================================================

=================================
GLANDON-DDB Channel Specification
=================================

1 Design
========

1.1 Data flow
-------------

``ddb_channel`` compares four images of one 256-pixel strip, taken at four
focus offsets, against rendered through-focus references and fits a defect
amplitude at every pixel. The image-processing ASIC carries eight channels,
one for each strip of the scan swath. The channel is hardened flat on ASAP7,
runs at 1.125 GHz and produces one pixel per compute cycle, bit-exact against
the Python reference model.

Data flows from west to east. Camera beats enter the image buffer at the west
edge and are written into eight SRAMs, an even-row and an odd-row SRAM for
each focus slice. In every cycle one slice is read and broadcast to four pixel
lanes, which interpolate at that slice's shift, form the residual against the
reference and accumulate two sums per pixel. The solve unit converts the sums
and the Gram terms to a block floating-point format, forms the determinant and
the numerators and tests the squared amplitude against the threshold. Flagged
pixels leave as records at the east edge. The configuration registers are
reached over AHB-Lite on the fabric clock. A 264-bit bus of the renderer
crosses the block from south to north and takes no part in the function.

1.2 Units
---------

The units, their estimates and their sizes at the first synthesis are listed
below. The synthesis figures come from the hierarchical ORFS synthesis of
commit cfd5d71 (``make synth``, report ``1_synth.stat.rpt``) and count every
mapped cell, clock gates and synchronizers included. With LANES at its final
value of 4, the synthesized figures are the planned sizes from here on.

=============================== ============================ ======== ========== ==========
Unit                            Module                       Estimate Planned    Clock
=============================== ============================ ======== ========== ==========
Image buffer and alignment      ``ddb_image_buffer``            3,000      9,235 clk
Reference staging and Gram      ``ddb_reference``                   -     10,761 clk
delay line
Pixel lanes, four               ``ddb_lane``                   25,500     18,445 clk
Solve and threshold             ``ddb_solve``                  20,000     30,883 clk
Record FIFO                     ``ddb_records``                 2,000      1,166 clk
Registers and AHB-Lite bridge   ``ddb_regs``,                   1,500      1,367 clk, hclk
                                ``ddb_ahb_bridge``
Pass-through                    ``ddb_thru``                    1,000      1,056 clk
Top-level reset logic           ``ddb_channel``                     -         22 clk
Total                           ``ddb_channel``                53,000     72,935
=============================== ============================ ======== ========== ==========

The estimates left out the reference storage. A reference beat is 288 bits,
and the double-buffered staging of four beats, the input register, the slice
fields and the Gram delay line hold about 4,500 flip-flops, which is most of
``ddb_reference``. The image buffer holds three-word write queues for four
slices, two capture slots of 128 bits and the frame-set queue. The solve unit
is deeper than estimated because every result is rounded exactly once: each
of the four dot products carries two 16 x 16 products, a 38-bit aligned sum
and a normalizer, pipelined over 16 stages at one pixel per cycle.

SRAMs, clock gates and synchronizers sit behind the wrappers ``ddb_sram``,
``ddb_clock_gate`` and ``ddb_sync``. The SRAM is the kit macro
``fakeram_256x64``, which holds 256 words of 64 bits in 16.72 x 42.0 um, has
every signal pin on one long edge on M4 and comes with a typical-only Liberty
view. Eight are used. The macro drives unknown read data in a cycle without a
read, so no logic may rely on the read data holding.

1.3 Lane count
--------------

The number of lanes sets the size of the block, and LANES is 4. Each lane
completes a quarter pixel per cycle, so three lanes would give 0.75 pixel per
cycle and miss the throughput target. Five lanes would need six source
columns per group, and an 8-pixel word on a 4-pixel stride holds six columns at only
three of the four shift residues (at ``dx mod 4 = 3`` the window reaches the
ninth pixel). The fourth residue would need a second read of the slice in the
same cycle. A group of four needs five columns, which one word holds at every
residue. LANES stays a parameter in the RTL, and a cell count off the estimate
corrects the planned size, not the lane count.

2 Unit boundaries
=================

2.1 Common signals
------------------

Every unit in the ``clk`` domain receives the signals below from the top.

=============== ===== ======================================================
Signal          Width Meaning
=============== ===== ======================================================
clk             1     compute clock
reset           1     control reset, active high, synchronous
scan_en         1     test enable of the unit's clock gates
stall_next      1     next state of the stall, from ``ddb_records``
=============== ===== ======================================================

Each unit that holds pipeline registers keeps its own copies of the stall,
``stall <= stall_next`` (reset to 0), one for each region of its clock gates
(section 6.2), and applies them through the enables of those gates
(``ddb_clock_gate``). The pipeline advances in a cycle when
the stall is low. A transfer between units happens in a cycle in which its
valid is high and the stall is low.

The top forms ``reset`` and the port gate ``ports_open`` from ``rst_n``:

=================== ============================================================
Signal              Definition
=================== ============================================================
reset_sync_n        ``ddb_sync`` of ``rst_n`` on ``clk``; ``rst_n`` itself when ``test_mode``
control_reset_n     flip-flop, ``control_reset_n <= reset_sync_n``
reset               ``~control_reset_n``
ports_open          ``reset_sync_n & control_reset_n``
img_ready           ``img_ready_internal & ports_open``
ref_ready           ``ref_ready_internal & ports_open``
rec_valid           ``rec_valid_internal & ports_open``
=================== ============================================================

2.2 Configuration to the pixel front
------------------------------------

``ddb_regs`` drives the shadow set to ``ddb_image_buffer``, which copies it
at a frame start and carries it with the frame.

=================== ===== ==== ===================================================
Signal              Width Dir  Meaning
=================== ===== ==== ===================================================
config_shift        64    in   SHIFTs register bits [15:0] at ``16 s +: 16``
config_threshold    23    in   ``{te[7:0], tm[14:0]}``
config_frame_length 12    in   rows per frame, 5 to 4095
config_pending      1     in   commit pending
config_ready        1     in   configured since the last compute reset
commit_taken        1     out  one-cycle pulse: a frame start copied the set
=================== ===== ==== ===================================================

2.3 Lanes to solve
------------------

Once per group, when the four lanes complete their sums, the pixel front
hands the group to ``ddb_solve``. All signals come from registers.

================= ===== ===================================================
Signal            Width Meaning
================= ===== ===================================================
group_valid       1     a group is offered; taken when the stall is low
hold_valid        4     kept copies of ``group_valid`` for the hold gates,
                        bit 0 for the group fields and bit ``l`` for lane ``l``
group_sum1        128   S1 of lane ``l`` at ``32 l +: 32``, signed
group_sum2        128   S2 of lane ``l``, signed
group_gram11      128   g11 field of pixel ``l``, as received
group_gram12      128   g12 field of pixel ``l``
group_gram22      128   g22 field of pixel ``l``
group_row         12    row within the frame
group_index       6     group ``g``; pixel ``l`` is column ``4 g + l``
group_parity      1     frame parity of the group's frame
group_threshold   23    the frame's ``{te, tm}``
================= ===== ===================================================

Groups are offered at most once every four advancing cycles. The solve unit
takes one pixel per cycle and keeps raster order.

2.4 Solve to records
--------------------

================= ===== ===================================================
Signal            Width Meaning
================= ===== ===================================================
record_valid      1     a record is offered; pushed when the stall is low
record_data       128   the record, laid out as in the interface document
================= ===== ===================================================

``ddb_records`` holds four entries and drives ``rec_valid_internal``,
``rec_data`` and ``stall_next``. ``stall_next`` must not depend on
``rec_ready`` through combinational logic, because that input has only
0.46 ns of its cycle.

2.5 Bridge to registers
-----------------------

``ddb_ahb_bridge`` holds both sides of the four-phase handshake. On the
``clk`` side it presents one access to ``ddb_regs`` and takes the answer in
the same cycle.

================= ===== ==== ===================================================
Signal            Width Dir  Meaning
================= ===== ==== ===================================================
access_valid      1     out  one-cycle strobe: perform this access now
access_write      1     out  write when high
access_address    12    out  byte address
access_write_data 24    out  write data, bits 23 to 0 of hwdata (no register
                             bit lies above 23)
access_read_data  32    in   read data, valid with the strobe
access_error      1     in   the access is refused (ERROR), valid with the strobe
================= ===== ==== ===================================================

3 Pipeline
==========

3.1 Image buffer
----------------

Each slice has an even-row SRAM and an odd-row SRAM of four rows each, so
eight rows of every slice are resident. Camera beats are interleaved by slice
(GLANDON-DDB Channel Interface, section 4). Every beat after the first of a
slice row is written twice, as its aligned word and as the word that straddles
it and the previous beat of that slice. Words 0 to 62 are stored. Words -1 and
63 are formed in the read path from words 0 and 62 by a four-pixel shift with
zero fill, and words beyond them read as zero. With this beat order an SRAM
sees at most two writes in any four cycles when the camera runs at one beat
per cycle. A slice-sequential order would need two writes per cycle into one
SRAM and is not supported.

Reads follow a four-phase schedule, and in phase ``s`` the even and odd SRAMs
of slice ``s`` are read. An SRAM is written in every cycle in which it is not
read, and a read wins over a write, so a stalled or waiting pipeline leaves
every slot to the writer. Each slice has a write queue of three words. The
read data is captured in the cycle after every read whatever the stall state,
and a read is issued only when the pipeline advances, because the macro does
not hold its read data.

For group ``g`` of output row ``y``, slice ``s`` with whole shift ``(dy, dx)``
reads word ``g + floor(dx/4)`` of rows ``y + dy`` and ``y + dy + 1``, one from
each SRAM. Each lane takes its two-by-two neighbourhood at byte offset
``(dx mod 4) + lane``. The writer may write row ``w`` of a slice once the
output row being read is at least ``w - 5``, which keeps rows ``y - 2`` to
``y + 5`` resident while row ``y`` is read. Output row ``y`` starts once row
``y + 3`` of every slice is complete or lies outside the frame.

3.2 Reference stream
--------------------

One 288-bit reference beat arrives for every output pixel, in raster order.
The four beats of group ``g`` are staged in the corridor while group ``g - 1``
is computed, in a double-buffered four-beat staging. ``ref_ready`` stays high
while the staging has room or is being emptied in that cycle, so a beat is
taken in every cycle of the steady state. In phase ``s`` each lane receives
only the 48 bits of slice ``s`` for its pixel (``a_s``, ``b_s`` and ``r_s``).
The three Gram fields follow their pixel to the solve unit through a delay
line in the corridor. Each Gram field carries the sum divided by four, because
a Gram sum of legal sensitivities reaches 2^32, and the solve unit adds one
exponent step.

3.3 Pixel lanes
---------------

In phase ``s`` every lane works on slice ``s`` of its own pixel. The
neighbourhood selection sits in the corridor beside the read-capture
registers, and the rest of each lane lies east of the pass-through column. The
stages are the bilinear interpolation with weights in sixteenths, which gives
an exact unsigned 8.8 value, the residual against ``r_s`` as a signed 17-bit
value, two 16 x 17 products split over two stages, and two accumulators. Each
accumulator loads the first product at phase 0 and adds with saturation at
phases 1 to 3.

The model saturates after every step, so the four additions are serial and the
add, clamp and load of each 32-bit sum must close in one cycle. This loop sets
the clock. The products are registered ahead of it, and only the adder, the
overflow test from the carries and the load multiplexer are inside the loop.
The worst slack of the accumulator loops of every lane is reported at SS with
OCV.

3.4 Solve and threshold
-----------------------

The lanes hand their sums over once per group, and the solve unit takes one
pixel per cycle in raster order. Each sum and each Gram term is converted to a
16-bit two's-complement mantissa with an exponent in steps of two
(``m x 4^e``), as proposed in "Between Fixed and Floating Point", section "An
alternative proposal". Rounding is to nearest even, and there are no
infinities or denormals. The unit forms ``det = G11 G22 - G12 G12`` and the
numerators ``G22 s1 - G12 s2`` and ``G11 s2 - G12 s1``. A pixel is flagged
when ``det`` is not above zero, which marks it singular, or when the sum of
the squared numerators exceeds the threshold times ``det`` squared. Every result
is the exact value rounded once. The widths, the exponent range and the record
fields are fixed in GLANDON-DDB Channel Interface, sections 6 to 8.

3.5 Records and stall
---------------------

Flagged pixels leave as 128-bit records through a four-entry FIFO, and the
channel stalls when the FIFO cannot take the next record. Every unit keeps
registered copies of the stall and applies them only through the enables of
the clock gates of its pipeline registers, with no more than about 50 gates
on one copy. Because the stall is registered, ``ddb_records`` raises it one entry
early. The camera writer is not stopped by the stall and keeps accepting beats
while queue and ring space remain. ``ref_ready`` falls once the reference
staging is full.

3.6 Pass-through
----------------

``thru_in`` reaches ``thru_out`` through exactly two flip-flop stages on
``clk``. The stages are never stalled, reset or gated, and both are in the
scan chains. The first stage sits behind the south pins and the second behind
the north pins.

3.7 Configuration
-----------------

The AHB-Lite slave runs on ``hclk``, and the register file sits in the ``clk``
domain behind a four-phase request and acknowledge handshake. The slave holds
``hreadyout`` low until the acknowledge returns, and every AHB output comes
from a flip-flop. SHIFT0 to SHIFT3, THRESHOLD and FRAME_LENGTH are shadow
registers that take effect only after a write to COMMIT. Out-of-range fields
are clamped on write.

The set is copied at the first accepted camera beat of a frame and travels
with that frame to the reader, the lanes and the solve unit. The copy is taken
at the camera writer, not at the reader, so that both count the same frame
length. A commit that fell between the camera's frame start and the reader's
would otherwise give them different lengths and misalign every later frame.
FRAME_LENGTH is at least five rows, so the rows between the writer and the
reader belong to at most two frames and the image buffer holds two sets. A
write to a shadow register or to COMMIT while commit pending is set ends with
ERROR and changes nothing, so one frame never mixes two sets.

3.8 Saturation flag
-------------------

From release 1.2 every record carries a saturation flag in bit 22, whose
rule is given in GLANDON-DDB Channel Interface, section 8. Each lane has one
flag register on its accumulator clock. It loads 0 with the first product,
when the sums load the products unchanged, and at the later phases its own
value ORed with the overflow terms of both accumulators. At phase 3 it is
handed to the solve unit with the sums. The solve unit holds the flags of
lanes 1 to 3 in the hold parts of those lanes, beside their sums, and
selects the pixel's flag with its sums at stage 0. The flag then travels
with the pixel's control fields through stages 1 to 15 and is written to
record bit 22 at stage 16.

The flag adds 24 registers: 4 in the lanes, 3 in the hold parts, 1 at
stage 0, 15 in stages 1 to 15 and 1 in the record register. Each is a
datapath register on the gated clock of its stage, so a stall holds it with
its pixel, and none is reset. No clock gate is added. The overflow terms are
already formed in the accumulator loop (section 3.3), where the flag's gate
is the only new load on the clamp select, and the path from an overflow term
through the OR into the flag register is shorter than the loop.

4 Clocks, resets and modes
==========================

The clock and reset names below are fixed, and the locked limits and the SDC
use them.

========= ========================================= ============ =================
Name      Kind                                      func         shift
========= ========================================= ============ =================
clk       compute clock, north pin                  0.889 ns     5.0 ns
hclk      fabric clock, east pin, asynchronous      2.5 ns       5.0 ns
rst_n     compute reset, active low                 synchronized bypassed by test_mode
hresetn   fabric reset, active low                  synchronized bypassed by test_mode
========= ========================================= ============ =================

Both resets are synchronized for assertion as well as release. ASAP7 scan
flip-flops have no asynchronous reset, and a reset that drove the handshake
outputs low asynchronously would change them inside the neighbours' setup
window, so a neighbour's counter could advance while its data register held
(GLANDON-DDB Design Review, case S2). ``rst_n`` therefore passes through a
two-stage ``ddb_sync`` and one more flip-flop on ``clk``, whose output is the
control reset. ``img_ready``, ``ref_ready`` and ``rec_valid`` are gated by
both flip-flops (section 2.1). They close one cycle before the control
registers are reset and open only after the reset is released, on normally
timed paths. These cycles are part of the minimum reset length in GLANDON-DDB
Channel Interface, section 3.4. After a compute reset the two ready outputs
stay low until the first commit. Datapath registers are not reset.

``hresetn`` passes through a ``ddb_sync`` on ``hclk`` and resets the fabric
side of the bridge. What each reset does alone is specified in GLANDON-DDB
Channel Interface, sections 3.2 and 3.3.

The two modes are listed below.

====== ================================ =====================================
Mode   Case analysis                    Clocks
====== ================================ =====================================
func   scan_en = 0, test_mode = 0       clk at 1.125 GHz, hclk at 400 MHz
shift  scan_en = 1, test_mode = 1       both at 200 MHz
====== ================================ =====================================

``test_mode`` bypasses the reset synchronizers, and ``scan_en`` drives the
test enable of every clock gate. There are eight scan chains, from
``scan_in[i]`` to ``scan_out[i]``. A chain that holds flip-flops of both
clocks has a ``DLLx1`` lockup latch at the join, and no chain ends on the
first stage of a synchronizer. The chains are first stitched by placed location.
Once the clock tree is built they are reordered so that consecutive
flip-flops share a clock leaf net, or at least a clock gate, because a scan
hop has no logic to absorb the skew between two leaves.

The bridge is the only crossing between the clocks. Its request and
acknowledge pass through two-flop synchronizers, and the address, write data
and read data are held while the synchronized request or acknowledge
qualifies them. Each crossing and each asynchronous reset input is bounded by
``set_max_delay -ignore_clock_latency`` of 0.889 ns with its hold check cut.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a 3:2 rectangle with the long edges north and south, at 53%
starting utilization of standard cells and SRAMs over the core. The planned
cell area is about 7,600 um2, and the eight SRAMs take 8 x 16.72 x 42.0 =
5,618 um2. A core that holds these 13,218 um2 at 53% has 24,940 um2, which at
3:2 is 193.4 x 128.9 um. The core is planned at about 195 x 130 um (25,350
um2, 52%), so that the two SRAM rows and the corridor between them fill the
height. The exact outline came from the first synthesis and was fixed at
RTL freeze (section 5.9). The floorplan stage takes that outline as its
input, so netlist changes move the utilization and never the die.
Coordinates below are from the lower-left corner of the core.

5.2 SRAM band
-------------

The eight SRAMs form a band on the west side of the core in two rows of four,
unrotated. The even-row SRAMs E0 to E3 (``u_sram_even0`` to ``u_sram_even3``)
sit flush with the south core edge and the odd-row SRAMs O0 to O3
(``u_sram_odd0`` to ``u_sram_odd3``) flush with the north core edge. In each
row the macros of slices 0 and 1 face each other across a pin channel (MY on
the west macro, R0 on the east), and so do those of slices 2 and 3. Every
macro has a halo of 2 um.

The channel width follows from the wires that leave it. A channel serves two
macros, whose 2 x 74 inputs and 2 x 64 read-capture outputs (276 wires) run
along it to the corridor on M3 and M5. These layers give 1/0.036 + 1/0.048 =
48.6 tracks per um. With half of the tracks left for the local wiring of the
capture registers and hold buffers and for the supply straps, 276 wires need
11.4 um, and the macros of a pair stand 12 um apart. The 8 um between their
halos holds the capture registers and up to five hold buffers on each SRAM
input.

The width of the band is derived below, from west to east.

======================================== ========
Item                                     Width
======================================== ========
Slice 0 SRAM, MY                         16.72 um
Pin channel                              12.00 um
Slice 1 SRAM, R0                         16.72 um
Halos of the two back-to-back macros      4.00 um
Slice 2 SRAM, MY                         16.72 um
Pin channel                              12.00 um
Slice 3 SRAM, R0                         16.72 um
Halo on the east side                     2.00 um
Band                                     96.88 um
======================================== ========

The macro positions that follow from it are listed below. Each odd-row macro
lies at the same x as the even-row macro of its slice.

====== ============= ============= ===============
Slice  x             Orientation   Pins face
====== ============= ============= ===============
0      0.00 - 16.72  MY            east
1      28.72 - 45.44 R0            west
2      49.44 - 66.16 MY            east
3      78.16 - 94.88 R0            west
====== ============= ============= ===============

The even row spans y = 0 to 42.0 um and the odd row y = 88.0 to 130.0 um.
Soft blockages keep the placer out of the pin channels apart from the capture
registers and the hold buffers.

5.3 Corridor
------------

The corridor between the SRAM rows is 130 - 2 x 42.0 = 46 um high and as wide
as the band. It holds the camera input registers, the write queues, the slice
read multiplexer and the neighbourhood selection of every lane, the reference
input registers and the reference staging. With the front of the lanes
placed here, only one slice of reference fields per lane crosses to the
lanes. The parts of the Gram delay line follow their readers (section 6.2),
but the Gram and group fields cross the pass-through column wherever they
sit. About 770 wires cross it eastward: the four neighbourhoods (4 x 32), one
slice of reference fields per lane (4 x 48), the Gram terms of four pixels
(3 x 128), the group fields (42) and a few control signals. Over the
corridor's 46 um, M6 has 718 tracks and M4 about as many, so the crossing
needs both layers. The global route of run 8 found no overflow, with M4 at
29% and M6 at 7% of their capacity over the whole die.

5.4 Pass-through column
-----------------------

The column lies just east of the SRAM band, from x = 96.9 um. Its width is set
by the 264 pins on each of the south and north edges, which use M5 and M7.
With one pin on every second track, M5 (0.048 um pitch) gives 10.4 pins per um
and M7 (0.064 um pitch) 7.8, so 264 pins need 264 / 18.2 = 14.5 um. The 264
wires run north on the pin tracks and take the same share of the column's M5
and M7. The column is planned at about 18 um, which leaves about 3.5 um for
the M5 and M7 supply straps and the clock wires. The 528 scan flip-flops of
the two stages take about 190 um2 of its 2,340 um2.

5.5 Lanes and east edge
-----------------------

East of the column the region is 195 - 96.9 - 18 = 80 um wide, 10,400 um2.
The four lanes are stacked from south to north, lane 0 southmost, each a strip
with data flowing east. The solve unit lies east of the lanes. The record
FIFO, the register file, the bridge and all ``hclk`` logic sit at the east
edge beside their pins.

5.6 Pins
--------

The pin edges are fixed by the requirements. The camera and reference pins
lie on the west edge within the corridor's span (y = 42 to 88 um), so every
input register sits directly behind its pin, and ``rst_n`` lies in the
middle of that span. ``clk`` lies on the north edge east of the pass-through
column (section 6.1). West and east pins use M4, south and north pins M5
and M7. The south and north pins lie within the pass-through column,
with ``thru_out[i]`` at the same x as ``thru_in[i]``. The supply pins are the
M9 straps.

The pin counts are checked against the edge lengths below, with one pin on
every second track of each layer.

====== ==================================== ===== ====== ======= ======== =====
Edge   Ports                                Pins  Span   Layers  Sites    Use
====== ==================================== ===== ====== ======= ======== =====
West   camera, reference, rst_n             357   46 um  M4      479      75%
East   records, AHB-Lite, hclk, hresetn,    236   130 um M4      1,354    17%
       scan
South  thru_in                              264   18 um  M5, M7  327      81%
North  thru_out, clk                        265   18 um  M5, M7  327      81%
====== ==================================== ===== ====== ======= ======== =====

5.7 Region densities
--------------------

Every region starts at no more than 55% standard-cell density, and
``scripts/check_floorplan.py`` holds the placed design to it. The loads below
are planned from the unit estimates at about 0.143 um2 per cell: lanes and
reference feed 3,660 um2, solve 2,870 um2, image buffer 430 um2, records 290
um2 and registers 215 um2. Placed wholly east of the column, the lanes, solve
unit, records and registers would load the east region with 7,030 um2 of its 10,400
um2 (68%). At 55% that region takes 5,720 um2, so at least 1,310 um2 of the
lanes and reference feed must be placed in the corridor. The corridor then
carries 1,740 um2 and has room for about 500 um2 more before it reaches 55%.

The regions and their planned densities are listed below. The pin channels
carry the 512 capture registers and up to five hold buffers on each of the
592 SRAM inputs.

=================== ====================== ============== =======
Region              Placeable area         Planned cells  Density
=================== ====================== ============== =======
Corridor            96.9 x 42 = 4,070 um2  1,740 um2      43%
Pin channels (4)    4 x 8 x 42 = 1,344 um2 about 400 um2  30%
Pass-through column 18 x 130 = 2,340 um2   about 190 um2  8%
East region         80 x 130 = 10,400 um2  5,720 um2      55%
=================== ====================== ============== =======

The trial placement's density map and the first synthesis check these
figures.

5.8 Floorplan as built
----------------------

The first synthesis gave 9,923 um2 of standard cells, 30% over the plan, so
the core was sized from the synthesized area. The figures of placement run 2
(commit cfd5d71) are given below.

=============================== ==========================================
Item                            As built
=============================== ==========================================
Die                             215.055 x 143.370 um
Core                            210.708 x 139.050 um, margins 2.16 um
Utilization at floorplan        53.04% (cells and SRAMs over the core)
Macro halo                      1.08 um
SRAM band, east edge            x = 95.2 um from the die origin
Pass-through column             x = 96.28 to 114.28 um
Corridor                        y = 45.24 to 98.09 um
Region densities at global      corridor 51.0%, column 52.9%, east 49.4%
placement
=============================== ==========================================

The read path captures the SRAM data into two slot registers behind the slice
read multiplexer, so the pin channels hold only buffers. The outline is fixed
at RTL freeze (section 5.9).

5.9 RTL freeze and outline
--------------------------

The RTL is frozen at commit 3b33bbc. Its last changes were made for this
pass, each from a report: the bridge's reset-tail hold became a three-cycle
history (four-state reset run on the global-route netlist of run 3), and the
reader's phase got one kept copy for each lane's slice-field selection
(setup miss of 27.3 ps after global route in run 3). Later RTL changes need
a reason from a report, a review or a failing test.

The outline below is stated for fixing as a limit. The utilization is the
frozen netlist's standard cells and SRAMs over the core, as the floorplan
stage of run 4 reports it.

=============================== ==========================================
Item                            Frozen
=============================== ==========================================
Die width                       215.055 um
Die height                      143.370 um
Die area                        30,832.4 um2
Core                            210.708 x 139.050 um (29,299.0 um2)
Synthesized netlist             72,670 cells, 9,786 um2 of standard cells
                                and 5,618 um2 of SRAMs (run 4 synthesis)
Utilization at floorplan        52.97% (9,900.5 um2 of cells after tie and
                                floorplan insertion, and the SRAMs)
=============================== ==========================================

5.10 RTL changes after the freeze
---------------------------------

Each change after the freeze names the report it comes from.

- Slice-field selection (``ddb_image_buffer``, ``ddb_reference``): the
  reader's phase has four kept copies for each lane, and the reference unit
  four kept copies of its buffer select for each lane, each copy selecting 12
  of the lane's 48 field bits. ``issue_phase_lane`` widens from 2 to 8 bits a
  lane. Reason: the setup report of run 5 at SS, whose 11 missing endpoints
  are all ``u_reference/fields_issue`` (worst -26.4 ps), launched from the
  one phase copy of a lane (about 330 select inputs behind a chain of nine
  buffers) or from ``read_buffer`` (576 select inputs, -9.2 ps).
- Bridge state register (``ddb_ahb_bridge``): ``fsm_encoding = "none"``
  keeps the state binary as written. Reason: the rtl check of runs 4 and 5
  lists the bridge state among the registers whose next state it could not
  pair with the RTL's, after Yosys recoded it one-hot.
- Regional clock gates (``ddb_reference``, ``ddb_solve``, ``ddb_channel``):
  the Gram delay line and the solve unit's hold register are split by
  reader, each part behind its own gates with kept copies of its enables,
  the solve unit keeps one stall copy for each stage group, and
  ``hold_valid`` joins the reference and solve units (section 6.2). Reason:
  the clock-tree report of run 6, with ``clk`` at 415.0 ps mean insertion
  and 120.0 ps skew at SS against about 300 ps and 30 ps, in which four
  gates (``u_reference/u_gate_first``, ``u_gate_second``, ``u_gate_output``
  and ``u_solve/u_hold_gate``) each clocked 427 to 499 registers spread over
  most of the die.

The first two changes add 52 um2 of standard cells at synthesis (15,456.6
um2 for 15,404.3, SRAMs included, in the synthesis reports of runs 6 and 5),
and the regional clock gates add 203 cells and 10.0 um2 (73,681 cells and
15,466.6 um2, SRAMs included, with 174 ICGx1 cells for 159, from ``make
synth`` of commit d8b07a5). The outline stays that of section 5.9. The
released netlist, with 73,498 cells and 15,457.3 um2 at synthesis, fills
53.15% of the core at the floorplan (9,953.6 um2 of cells after tie and
floorplan insertion, and the SRAMs).

6 Clock and power
=================

6.1 Clock tree
--------------

The ``clk`` pin stands on the north edge at x = 120 um, the edge point
nearest the centroid of the clock's 13,577 registers and gates (117.6, 74.7
um after global placement in run 7) that the pass-through column leaves
free. A BUFx12 beside the pin drives the trunk to the tree root, because
the port's own BUFx2 driver cost about 47 ps over the 112 um from the old
west-middle pin to the root (clock-tree trials of run 6). The tree is built
from BUFx12 buffers without dummy loads, with its wires estimated and routed
on M4 to M7 (``set_wire_rc -clock`` on M5). It aims at about 300 ps of
insertion delay and 30 ps of skew, and at most 350 ps and 50 ps at SS. Registers
on port paths stay within 30 ps of the mean arrival, from which the port
budgets count. The SRAM clock pins are taken off the tree during clock tree
synthesis and hung on the register tree afterwards, next to their capture
registers. Every pipeline register sits behind a ``ddb_clock_gate``. The
``hclk`` tree is local to the east edge.

6.2 Clock gates
---------------

The ``clk`` domain has 174 clock gates in front of 12,742 register bits, as
the RTL is elaborated. The sinks of every gate lie in one region, so that
the tree can keep each gated branch local. The marker chain of the reference
unit and the solve unit's stage valids are clocked locally but drive enables
in several regions as data. A region's gates take their
enables from that region's own registered copy of the stall. Where a gate's
enable also holds another register, such as the Gram line's marker or the
group valid, the region has its own copy of that register too. The copies
load the same next state as the original, so the function is unchanged, and
they are kept (``keep``) so that synthesis does not merge them.

The gates are listed by region below. Register counts are bits of the
elaborated RTL.

============================= ===== ========= ===============================
Region                        Gates Registers Enables from
============================= ===== ========= ===============================
Image buffer                  27    1,622     unit's stall copy, writer and
                                              reader state
Reference staging             13    3,180     unit's stall copy, staging
                                              state
Lane ``l``, pipeline          8     561       lane's stall copy, stage valids
Lane ``l``, Gram fields of    3     3 x 96    part's stall and marker copies
pixel ``l``
Lane ``l``, held sums and     1     160       part's stall and group valid
Gram fields (lanes 1 to 3)                    copies
Solve stage 0                 8     391       group's stall copy, part copies
                                              for the held and Gram group
                                              fields
Solve stages 1 to 2           12    292       group's stall copy, stage valids
Solve stages 3 to 8           36    1,332     group's stall copy, stage valids
Solve stages 9 to 16          27    1,537     group's stall copy, stage valids
Records                       4     512       unit's stall copy, FIFO state
============================= ===== ========= ===============================

The Gram delay line holds three entries of 426 bits, and the solve unit's
hold register 499 bits. Each is split by the reader of its fields. The Gram
fields of pixel ``l`` (96 bits an entry) and the sums and Gram fields held
for lane ``l`` (160 bits) follow that lane's path to the solve unit. The
group fields (row, group, parity and threshold, 42 bits an entry, and 19
held bits) go to solve stage 0. Every part has its own gates and its own
kept copies of the stall and of ``marker[4]``, ``marker[6]`` or
``group_valid``. The first entry of each part is loaded when the last phase
of a group issues, as before. The solve unit keeps one stall copy for each
of its four stage groups, so no copy drives more than 36 gates.

In run 6 these four registers had one gate each, whose 427 to 499 sinks
spread over most of the die. The branches below them took 175 to 183 ps,
against 75 to 85 ps below compact gates (clock-tree trials on the placement
of run 5), and the tree padded the other branches towards them. The routed
tree of run 6 reached 415.0 ps mean insertion and 120.0 ps skew at SS,
against the 300 ps and 30 ps aimed at.

The tree builder takes the clock gates as macro sinks. It gives them a tree
of their own, hangs the ungated registers' tree and one tree for each gate
below it, and then balances these with chains of delay buffers sized from
its own estimates. Measured with the flow's wire model, those chains
overshoot. The gates' registers each lie within a few ps of one another,
but the branches differ by the number of delay buffers above them. After
the tree, the branches are therefore balanced again from the arrivals at
every register. A delay buffer is removed where that brings the latest
branch below it nearer a common target, and each branch still early is
padded with BUFx2 buffers at its gate's clock pin or its leaf buffer's
input. The target is the one that gives the least spread with the mean at
or below 350 ps at SS, the limit itself.

6.3 Power grid
--------------

The grid layers are listed below. M8 and M9 carry only power, and signals use
M1 to M7.

====== ========================================================
Layer  Use
====== ========================================================
M1, M2 rails along the standard-cell rows
M5, M6 straps over the standard cells
M7     straps that join M6 to M8
M8, M9 supply straps, the block's supply pins on M9
M5     straps over each SRAM's M4 supply stripes
====== ========================================================

6.4 IR drop
-----------

The static drop is at most 3% per rail, 21 mV of the 0.7 V typical supply, at
the workload's power with 2.5 mW assumed for each SRAM (20 mW for the eight).
Each rail is fed at bump sites on its M9 straps on a 50 um pitch, about four
by three sites over the core. A grid fed at every pin would show almost no
drop and hide the resistance of the straps between bumps. The chip adds its
own drop ahead of the bumps, so the block's figure is given in GLANDON-DDB
Channel Integration Notes for the chip's budget, and 3% stays the block's own
limit.

7 Timing budgets
================

The slow corner is SS at 0.63 V and 100 C, with 5% OCV and 27 ps of setup
uncertainty. Hold is checked at every corner with 8 ps of uncertainty. Port budgets count from
the mean clock arrival at the registers, so the insertion delay does not
reduce them. The SRAM has only a typical view and carries a 10% derate, so
every figure that involves it is an estimate.

The main paths and their budgets at SS are listed below.

=================================== ============================= ==================================================
Path                                Budget                        Plan
=================================== ============================= ==================================================
Accumulator add, clamp and load     889 - 27 = 862 ps             carry-lookahead adder, overflow from the carries,
                                                                  LVT first and SLVT only where needed
Stall to clock-gate enables         862 - 50 - 60 = 752 ps,       registered copy per unit, at most about 50 gates
                                    estimate                      each
SRAM clock to capture register      862 - 1.1 x 218 = 622 ps,     capture registers at the read-data pins
                                    estimate
Register to SRAM input              862 - 50 = 812 ps setup,      up to five hold buffers per input in the channel
                                    50 + 8 = 58 ps hold, estimate
Camera pin to register, img_ready   889 - 444 - 27 = 418 ps       registers behind the west pins
Reference pin to register,          889 - 356 - 27 = 506 ps       registers behind the west pins
ref_ready
Record register to pin, rec_ready   889 - 400 - 27 = 462 ps       FIFO output registers drive the pins
Pass-through pin to stage,          889 - 400 - 27 = 462 ps       stages behind the south and north pins
stage to pin
Pass-through stage to stage         862 ps across 130 um          repeaters in the column
AHB-Lite pin to register,           2500 - 1250 - 27 = 1,223 ps   no path from an AHB input to an AHB output
register to pin
Bridge crossings, reset inputs      889 ps, hold cut              two-flop synchronizers, held data
Every port in shift mode            5000 - 2000 - 27 = 2,973 ps   40% of the period outside
=================================== ============================= ==================================================

Each budget is the period less the outside delay and the setup uncertainty,
and the logic must also fit the register's clock-to-output and setup. The
stall budget also leaves out the clock gate's setup (about 50 ps at SS for
``ICGx1``) and the earlier arrival of the gate's clock, since the gated
registers are clocked through the gate (about 60 ps with a loaded gated
clock). SLVT cells are at most 25% of all cells, a product leakage limit, and
LVT is unrestricted.

8 Verification
==============

The specification and the Python reference model come before the RTL, and
every result is bit-exact against the model. Test vectors made by the model
are kept in ``tests/cases/`` with their generator, and files taken from
elsewhere in ``tests/fixtures/``. The self-checking top-level testbench is
written from the specification by an engineer other than the author of the
RTL. It has at most twelve runs, and the planned runs are listed below.

================== ================================================================
Run                Content
================== ================================================================
test=workload      sustained workload, every record compared, ``FIGURE
                   pixels_per_kcycle N`` printed as 1000 times the reference beats
                   accepted per cycle over whole rows in the steady state (at least
                   1000), activity for power
test=stalls        random gaps on both input streams and random ``rec_ready``
test=shifts        shifts at their limits, both strip edges, ``dx`` = -4, -1, 0, 3
                   and 4 with fractions
test=frames        frame starts at ``dy`` = -2, 0 and 2 with the camera at full rate
test=long_stall    record stalls of several hundred cycles with the camera at full
                   rate
test=formats       saturation, rounding carries, exponent range, Gram terms at the
                   sensitivity limits
test=config        a commit for every frame, shadow writes while a commit is
                   pending, threshold changes at frame edges
test=reset_compute ``rst_n`` alone in mid-traffic and in each cycle of a read and a
                   write transfer, an access in the first cycle after it
test=reset_fabric  ``hresetn`` alone in mid-traffic and during transfers, an access
                   in the first cycle after it
test=reset_min     both resets at their minimum length, alone and together, from a
                   random state and in each cycle of a bridge transfer
test=ahb           every register, clamping, every ERROR case, IDLE and BUSY, wait
                   states
================== ================================================================

The project's own scripts cover a scan shift simulation through every chain, a
short four-state Icarus run in which no control output is unknown after reset,
the floorplan and scan targets (``scripts/check_floorplan.py``), the SLVT
share, the slack report of the accumulator loops and the check of the
hand-off views against the routed block. Everything else is judged
by the sign-off command with ``signoff/ddb_channel.toml``.

9 Release
=========

Release 1.1 of the channel is the build of run 24: ``make signoff`` from a
clean checkout of commit 4870f76 with an empty build folder. Its sign-off
run gave SIGNOFF PASS at ``ddb_channel`` in both modes at every corner, and
every own check passed. The block is laid out inside the outline of section 5.9, and its
pins, placed by the rules of section 5.6, are those of the pin table
``constraints/ddb_channel.pins.txt``, to which the pin check holds the
views. The function, the ports and their budgets and the bench are those of
release 1.0, which was laid out at 215.460 x 143.640 um with other pin
positions. Release 1.1 meets the clk skew ceiling of section 6.1 (45.8 ps at
SS, 329.5 ps mean) and is released with two aims missed: 3,561 hold delay
cells against fewer than 3,000 and 61.2% routed utilization against 60%.
Their causes are given in the README and the run records.

Release 1.2 adds the saturation flag of section 3.8 to record bit 22 and
sets the revision field of ID to 1, so ID reads 0x0DDB0104. In releases 1.0
and 1.1 bit 22 reads 0 and ID reads 0x0DDB0004. Which pixels are flagged,
the record order, the latency, the throughput, the ports, the pins, the port
budgets and the outline are those of release 1.1.

Release 1.2 is made as a functional ECO on the routed database of release
1.1 (run 24). The RTL, testbench, cases, constraints and flow scripts of the
frozen design stay as they are, so ``make`` still rebuilds release 1.1. The
change to the RTL, the model, the case generator and the testbench is a
patch in ``eco/`` that ``make`` applies to a copy of the checkout, and the
patched generator extends the saturation cases of ``test=formats`` to
bit 22. The ECO script adds each new register as a scan flip-flop on the
leaf clock net of a reference register behind the same clock gate, places
it beside that register and stitches it into the scan chain between two
flip-flops of that leaf, its scan input taking the chain through a buffer
of its own. Bit 8 of the ID read path gets a gate from the ID
decode, because the decode reaches only the read-data bits that are 1 and
there is no constant to change. The tie cell that drove record bit 22 into
the record FIFO is removed, and its net is driven from the new record
register. The new paths are repaired in both modes before routing, timed on
release 1.1's extraction for every net that kept its pins, and the
shift-mode step holds the test enable of every clock gate at 0. Only the
changed nets are then rerouted, with every other wire held, together with
the nets whose wiring would block a new cell's pins. A hold miss that the
reroute leaves, for example on a leaf clock net that gained a new register,
is mended after extraction by the flow's repair ECO, which adds buffers and
delay cells and reroutes only the nets that these change.

Release 1.2 is judged with ``signoff/ddb_channel_saturated.toml``, which
includes the same locked limits. Its [frozen] table is taken from the final
database of release 1.1 and keeps the ports, the pins and their order, the
outline and the placement of every start cell, the removed tie cell
excepted. Sign-off must pass in both modes at every corner, with equivalence
and the rtl check proving the ECO's netlist against the patched RTL, and
every own check must pass on the ECO's database, the pin check against the
pin table included. The goals of that configuration are the targets
below.

============================== =============
Target                         Release 1.2
============================== =============
Cells added                    at most 250
Cells resized                  0
Nets rerouted                  at most 1,500
Cells moved                    0
============================== =============

The bounds count the timing repair as well as the change. On a fixture made
from run 17's routed database the repair ECO added 106 cells and rerouted
712 nets for six hold misses, and the flag adds about 20 functional path ends between clock
gates. The 24 scan flip-flops and about 20 gates of the change take about
10.5 um2, or 0.04 points of the 29,299 um2 core, before repair cells.
The ECO is to resize no cell of release 1.1, so the bound on resized cells
is 0 and the bound on added cells carries the whole estimate. The repair
before routing holds every cell of release 1.1. The repair after routing
could resize one for a setup, slew or load miss, and the goals check then
fails. In run 24 the ECO added
153 cells, removed the tie cell, resized and moved none and rerouted
725 nets.
