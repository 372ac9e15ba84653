.. ============================================================================
.. interface.rst  Ports, registers, formats and behaviour of the channel
.. ============================================================================

==============================
GLANDON-DDB Channel Interface
==============================

1 Overview
==========

The channel ``ddb_channel`` takes four focus slices of one 256-pixel strip
from the camera stream and the matching rendered references from the
reference stream, fits a defect amplitude at every pixel and sends a record
for every pixel that fails the threshold test. It runs on the compute clock
``clk`` at 1.125 GHz. The configuration registers are reached through an
AHB-Lite slave on the fabric clock ``hclk``. A 264-bit bus from the renderer
passes through the block unchanged.

Everything that can be observed at the ports is defined in this document.
Results are bit-exact against the reference model, which follows sections 6
and 7.

2 Ports
=======

The ports are listed below by interface. Directions are seen from the
channel. Every data output is driven from a flip-flop. The stream handshake
outputs pass through one AND gate with the two reset-gating flip-flops of
section 3.2.

=============== ========= ===== ==========================================
Port            Direction Width Function
=============== ========= ===== ==========================================
clk             in        1     compute clock
rst_n           in        1     compute reset, active low
img_valid       in        1     camera beat valid
img_ready       out       1     camera beat accepted when both are high
img_data        in        64    eight 8-bit pixels of one slice
ref_valid       in        1     reference beat valid
ref_ready       out       1     reference beat accepted when both are high
ref_data        in        288   one pixel's reference fields
rec_valid       out       1     record valid
rec_ready       in        1     record taken when both are high
rec_data        out       128   one flagged pixel
hclk            in        1     fabric clock
hresetn         in        1     fabric reset, active low
hsel            in        1     AHB-Lite slave select
haddr           in        12    AHB-Lite address
htrans          in        2     AHB-Lite transfer type
hwrite          in        1     AHB-Lite write
hsize           in        3     AHB-Lite size
hwdata          in        32    AHB-Lite write data
hready          in        1     AHB-Lite ready of the layer
hreadyout       out       1     AHB-Lite ready of this slave
hresp           out       1     AHB-Lite response, 1 is ERROR
hrdata          out       32    AHB-Lite read data
thru_in         in        264   pass-through bus, south edge
thru_out        out       264   pass-through bus, north edge
scan_en         in        1     scan shift enable
test_mode       in        1     test mode, bypasses reset synchronizers
scan_in         in        8     scan chain inputs
scan_out        out       8     scan chain outputs
=============== ========= ===== ==========================================

The three streams use the usual valid/ready rule. A beat moves at a rising
edge of ``clk`` at which valid and ready are both high. A source must hold
its beat and keep valid high until the beat is taken. The channel never
makes ``img_ready`` or ``ref_ready`` depend on the same cycle's valid, and
``rec_valid`` never depends on the same cycle's ``rec_ready``.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods by mode are
given below.

======= ============ ============ ===========================================
Clock   func period  shift period Domain
======= ============ ============ ===========================================
clk     0.889 ns     5.0 ns       every function of the channel but the bridge
hclk    2.5 ns       5.0 ns       AHB-Lite slave side of the bridge
======= ============ ============ ===========================================

In the functional mode ``clk`` runs at its func period and ``hclk`` at its
func period or slower. ``hclk`` may be stopped between transfers, outside a
compute reset.

3.2 Compute reset
-----------------

``rst_n`` is synchronized to ``clk`` by a two-stage synchronizer, for
assertion and release alike. One more flip-flop follows it. Its output is
the control reset, which is applied synchronously to the control registers
(valid bits, counters, pointers, state, configuration). Datapath registers
are not reset.

The stream handshakes are gated by both flip-flops. ``img_ready``,
``ref_ready`` and ``rec_valid`` are low from the first edge at which the
synchronizer output is low until the edge after the control reset is
released. Every register that a transfer writes is therefore reset only
while no transfer can complete, and no handshake output changes except at a
clock edge. After power-up, ``img_ready``, ``ref_ready`` and ``rec_valid`` are
unknown until two ``clk`` edges have passed with ``rst_n`` low, so sources and
sinks hold valid and ready low until then.

After a compute reset, ``img_ready`` and ``ref_ready`` stay low until the
first write to COMMIT (section 8). Both sources must restart at the first
beat of a frame before that write, so that the first camera beat and the
first reference beat that the channel accepts are row 0, beat 0 and pixel 0
of a frame.

A compute reset alone clears the compute side of the bridge handshake. The
fabric side sees a synchronized copy of ``rst_n`` (two ``hclk`` stages). While
that copy is low, every transfer other than IDLE and BUSY ends with ERROR,
and a transfer that is waiting for the compute side when the copy falls
drops its request and ends with ERROR. A write that ends in this way is lost.

3.3 Fabric reset
----------------

``hresetn`` is synchronized to ``hclk`` for assertion and release and
resets the fabric side of the bridge. A fabric reset alone abandons any
handshake in flight. The compute side completes the four-phase handshake on
its own and keeps every register. A write whose transfer was cut by the
fabric reset is applied with its own data or not at all. If it is applied, it
takes effect before the next transfer is served.
Masters drive IDLE while ``hresetn`` is low, as AHB-Lite requires. A new
request is raised only while the synchronized acknowledge is low, so a
transfer in the first cycle after a fabric reset is served normally, with
more wait states where the old handshake has not yet returned to idle. A
transfer that arrives while the fabric side is still leaving its reset is
held until the reset ends and then served. The synchronized reset ends at
most three ``hclk`` cycles after ``hresetn`` rises, and the bridge holds such
a transfer for three cycles after its address phase; it keeps no other
state through a reset, so the fabric side leaves every reset of the
minimum length idle, whatever its registers held before.

3.4 Minimum reset lengths
-------------------------

The minimum lengths below cover the synchronizers, the control reset and
the fabric-side copy of ``rst_n`` in functional mode. A reset must be low
for the longer of the two times given for it.

========== ================================================= =========
Reset      Minimum low time                                  func
========== ================================================= =========
rst_n      16 ``clk`` periods and 4 ``hclk`` periods           15.0 ns
hresetn    4 ``hclk`` periods                                 10.0 ns
========== ================================================= =========

After ``rst_n`` rises, a transfer whose address phase is sampled at one of
the first four ``hclk`` edges may end with ERROR, and later ones are served.

3.5 Modes
---------

The functional mode holds ``scan_en`` and ``test_mode`` low. The scan shift
mode holds both high and runs both clocks at 200 MHz. ``test_mode`` selects
the raw reset inputs in place of the synchronized ones, and ``scan_en``
drives the test enable of every clock gate. There are eight scan chains,
from ``scan_in[i]`` to ``scan_out[i]``. A chain that holds flip-flops of both
clocks has a lockup latch at the join.

4 Camera stream
===============

4.1 Beat order
--------------

A camera row carries one image row of all four slices in 128 beats. Beat
``n`` of a row (0 to 127) carries slice ``n mod 4`` at columns
``8 (n div 4)`` to ``8 (n div 4) + 7``. Pixel column ``c`` of the beat is in
``img_data[8 (c mod 8) +: 8]``, as an unsigned 8-bit value. A frame is
``L`` camera rows, where ``L`` is the frame length of that frame, and frames
follow each other with no gap in the beat count.

4.2 Storage and flow control
----------------------------

Each slice has an even-row SRAM and an odd-row SRAM, each holding four rows.
Row ``w`` (counted without break across frames) goes to the SRAM of parity
``w mod 2`` at row slot ``(w div 2) mod 4``. Word ``k`` of a row holds
columns ``4k`` to ``4k + 7`` (column ``4k + i`` at bits ``8i +: 8``), and
words 0 to 62 are stored at address ``{slot, k}``. Beat ``j`` of a slice row
(``j = n div 4``) writes word ``2j`` and, for ``j`` above 0, word ``2j - 1``
from the upper half of beat ``j - 1`` and the lower half of beat ``j``.

An SRAM read has priority over a write to the same SRAM in the same cycle.
Each slice has a write queue of three words. ``img_ready`` is low when the
queue of the next beat's slice could not take its words, and while the
next beat's row ``w`` may not yet be written. These are the only reasons
after the first commit. A slice's SRAM pair serves at most one read in any
four cycles, so in the first six camera rows after a compute reset, where
the ring cannot hold the camera back, ``img_ready`` stays high once it has
risen after the first commit. Row ``w`` may be written once
the output row being read (counted without break across frames) is at least
``w - 5``. The camera can run at one beat per cycle.

5 Reference stream
==================

One reference beat arrives for every output pixel, in raster order: pixel
``x`` of row ``y`` is beat ``256 y + x`` of its frame. The fields of a beat
are listed below.

=============== ========== ========================================== =========
Bits            Field      Meaning                                    Format
=============== ========== ========================================== =========
48s +: 16       a_s        sensitivity of slice s (s = 0 to 3)        signed 16
48s + 16 +: 16  b_s        second sensitivity of slice s              signed 16
48s + 32 +: 16  r_s        reference intensity of slice s             unsigned 8.8
192 +: 32       g11        sum of a_s squared, divided by four        signed 32
224 +: 32       g12        sum of a_s b_s, divided by four            signed 32
256 +: 32       g22        sum of b_s squared, divided by four        signed 32
=============== ========== ========================================== =========

The renderer rounds each Gram sum divided by four to the nearest integer,
ties to even. The channel multiplies each field by four exactly (one
exponent step). It uses the Gram fields as they arrive and never checks
them against the sensitivities.

``ref_ready`` is high while the channel can store the beat. The channel
stores up to nine beats: the input register and two buffers of four, one of
which holds the group being computed until its last phase issues. In the
steady state it takes one beat in every cycle.

6 Number format
===============

6.1 Representation
------------------

The solve unit works in the format of "Between Fixed and Floating Point",
section "An alternative proposal", with a fixed step of two (L = 2). A value
is ``m x 4^e``, with ``m`` a 16-bit two's-complement mantissa and ``e`` an
8-bit two's-complement exponent. A value is packed in 24 bits as
``{e[7:0], m[15:0]}``.

A nonzero value is normalized: ``m`` lies in 8192 to 32767 or in -32768 to
-8193, so its three leading bits are not all equal. Zero is ``m = 0``,
``e = 0``. There are no infinities and no denormals. The exponent range
covers every result that the channel can form (section 7.5), so no result
overflows or underflows.

6.2 Rounding
------------

Every conversion and every result is the exact value rounded once to the
nearest representable value, ties going to the even mantissa. Two cases
follow from this rule and must be handled:

* A positive value that rounds to ``32768 x 4^e`` becomes ``8192 x 4^(e+1)``.
* A negative value that rounds to ``-8192 x 4^e`` becomes
  ``-32768 x 4^(e-1)``.

7 Computation
=============

7.1 Groups and phases
---------------------

Output row ``y`` is computed in 64 groups, group ``g`` covering columns
``4g`` to ``4g + 3``. Pixel lane ``l`` (0 to 3) computes column ``4g + l``.
Each group takes four phases, and in phase ``s`` every lane works on slice
``s``.

7.2 Interpolation and residual
------------------------------

Each slice has a whole shift ``(dy, dx)``, with ``dy`` from -2 to 2 and
``dx`` from -4 to 4, and a fraction ``(fy, fx)`` in sixteenths, each 0 to
15. For output pixel ``(x, y)`` of slice ``s`` the four source pixels are
``p00 = I(y + dy, x + dx)``, ``p01 = I(y + dy, x + dx + 1)``,
``p10 = I(y + dy + 1, x + dx)`` and ``p11 = I(y + dy + 1, x + dx + 1)``,
where ``I(row, column)`` is the stored camera pixel of that slice and frame.
A column outside 0 to 255 or a row outside 0 to ``L - 1`` reads as zero.

The interpolated value and the residual are::

    v = (16 - fy) ((16 - fx) p00 + fx p01) + fy ((16 - fx) p10 + fx p11)
    d = v - r_s

``v`` is exact and unsigned 8.8 (16 bits). ``d`` is signed 17 bits.

7.3 Accumulation
----------------

Each lane forms ``p = a_s d`` and ``q = b_s d`` (16 x 17 bits, which always
fit in signed 32 bits) and accumulates them over the four slices, saturating
to the signed 32-bit range after every step::

    S1 = sat(sat(sat(p0 + p1) + p2) + p3)
    S2 = sat(sat(sat(q0 + q1) + q2) + q3)

7.4 Solve
---------

Each value below is rounded once as in section 6.2. ``F(x)`` converts an
exact value to the format.

=========== ==================================================
Result      Definition
=========== ==================================================
s1, s2      F(S1), F(S2)
G11         F(4 g11)
G12         F(4 g12)
G22         F(4 g22)
det         F(G11 G22 - G12 G12)
n1          F(G22 s1 - G12 s2)
n2          F(G11 s2 - G12 s1)
amp         F(n1 n1 + n2 n2)
dsq         F(det det)
=========== ==================================================

The products and sums inside each definition are exact, formed from the
rounded operands of the table. A pixel is singular when ``det`` is zero or
negative. A pixel is flagged when it is singular, or when ``amp`` exceeds
``T dsq`` exactly, with ``T = tm x 4^te`` from the THRESHOLD register.

7.5 Exponent range
------------------

The exponents that each result can take are listed below. Every result is
an integer on a fixed grid (s on 1, G on 4, n on 4, det on 16, amp on 16,
dsq on 256), which sets the least exponent, and the greatest follows from
``|S| <= 2^31`` and ``|G| <= 2^33``. Every bound can be reached from the
ports.

======= ==============
Result  Exponent range
======= ==============
s1, s2  -7 to 9
G       -6 to 10
det     -5 to 26
n1, n2  -6 to 26
amp     -5 to 59
dsq     -3 to 60
======= ==============

8 Records
=========

A record leaves for every flagged pixel, in raster order. Its fields are
given below. Unused bits are zero.

========= ============= ===============================================
Bits      Field         Meaning
========= ============= ===============================================
7:0       column        x, 0 to 255
19:8      row           y within the frame
20        singular      det is zero or negative
21        frame_parity  frame count since reset, modulo 2 (first is 0)
22        saturated     S1 or S2 was clamped (release 1.2), zero in
                        releases 1.0 and 1.1
31:23     reserved      zero
55:32     det           packed as in section 6.1
79:56     n1            packed
103:80    n2            packed
127:104   amp           packed
========= ============= ===============================================

Bit 22 is 1 when any saturating addition of section 7.3 that forms S1 or
S2 of the pixel clamped, that is, when its exact sum lay outside the signed
32-bit range (-2^31 to 2^31 - 1). The first phase loads the product
unchanged and cannot clamp, because a product never exceeds 2,147,450,880.
A sum that clamps at one step and comes back into range at a later step
still sets the bit. Software reads the revision field of ID (section 9.1) to
know whether bit 22 is meaningful.

The reserved bits are written as zero by the solve unit's last stage and
pass through the record FIFO like the other bits, so ``rec_data[31:23]``
(``rec_data[31:22]`` in releases 1.0 and 1.1) leave from registers and are
zero from the first record on. Because synthesis keeps the unit boundaries,
that zero reaches the FIFO as one constant net of the solve unit, which the
floorplan stage splits into a tie cell beside each load.

The record FIFO has four entries. When it cannot take another record the
whole channel stalls. The stall never loses or repeats a pixel. It holds
``img_ready`` only as far as the write queues and ring fill, and holds
``ref_ready`` once the reference staging is full.

9 Registers
===========

9.1 Register map
----------------

All registers are 32 bits wide and are reached by word accesses. The map is
given below. Bits not listed read as zero and ignore writes.

======= ============= ====== ========== ======================================
Address Name          Access Reset      Fields
======= ============= ====== ========== ======================================
0x000   ID            RO     below      identifier, revision and lane count
0x004   STATUS        RO     0          [0] commit pending, [1] configured
0x008   COMMIT        WO     -          any write sets commit pending
0x010   SHIFT0        RW     0          slice 0 shift, fields below
0x014   SHIFT1        RW     0          slice 1 shift
0x018   SHIFT2        RW     0          slice 2 shift
0x01C   SHIFT3        RW     0          slice 3 shift
0x020   THRESHOLD     RW     0          [14:0] tm unsigned, [23:16] te signed
0x024   FRAME_LENGTH  RW     16         [11:0] rows per frame, 5 to 4095
======= ============= ====== ========== ======================================

ID is a constant. Its fields and its value in each release are listed
below.

======= ================ ==================== ===========
Bits    Field            Releases 1.0 and 1.1 Release 1.2
======= ================ ==================== ===========
31:16   block identifier 0x0DDB               0x0DDB
15:8    revision         0                    1
7:0     lane count       4                    4
31:0    ID               0x0DDB0004           0x0DDB0104
======= ================ ==================== ===========

The fields of SHIFT0 to SHIFT3 are listed below.

====== ====== ============================= ==========
Bits   Field  Meaning                       Clamp
====== ====== ============================= ==========
2:0    dy     whole row shift, signed       -2 to 2
7:4    dx     whole column shift, signed    -4 to 4
11:8   fy     row fraction in sixteenths    none
15:12  fx     column fraction in sixteenths none
====== ====== ============================= ==========

A written value outside its range is stored as the nearest limit: ``dy``
and ``dx`` saturate, and a frame length below 5 is stored as 5. Reads
return the stored value.

9.2 Commit
----------

SHIFT0 to SHIFT3, THRESHOLD and FRAME_LENGTH are shadow registers. A write
to COMMIT sets commit pending and, after a compute reset, configured. At the
first camera beat of the next frame that the channel accepts, the whole
shadow set is copied into that frame's active set and commit pending is
cleared. A frame that starts with commit pending low keeps the previous
frame's active set. The active set travels with the frame: the camera
writer, the reader, the lanes and the solve unit each use the set of the
frame whose data they handle.

9.3 Responses
-------------

Every transfer ends with OKAY except in the cases below, which end with a
two-cycle ERROR and change nothing.

* The compute side is in reset (section 3.2).
* The address is not in the map, or ``haddr[1:0]`` is not zero.
* ``hsize`` is not 2 (word).
* A write to ID or STATUS.
* A write to a shadow register or to COMMIT while commit pending is set.

A read of COMMIT returns zero. Every transfer but IDLE and BUSY crosses to
the compute side, so each has wait states, and the size check is made there
too. The number of wait states is not fixed, because it depends on the phase
of the two clocks. In the bench's runs a read had 4 to 7 and a write 8 to 10.
Write data is taken at the first data-phase edge. IDLE and BUSY get a zero
wait-state OKAY. ``hrdata`` is meaningful only with an OKAY read.

10 Resource conflicts
=====================

The cases in which two requests meet on one address or resource, and their
outcome, are listed below.

===================================== =============================================
Case                                  Outcome
===================================== =============================================
SRAM read and write in one cycle      the read is served, the write waits in its queue
COMMIT write in the cycle of a        the frame starts with the pending bit as it was
frame start                           before the write; the commit serves the next frame
Shadow write and frame start          a write in the cycle in which a frame start
                                      copies the set and clears pending is accepted;
                                      the frame copies the value from before it
Record push and pop, FIFO full        the registered stall keeps a push from meeting
                                      a full FIFO
Fabric reset during a write           applied or not, and if applied, before
                                      the next transfer is served
Compute reset during a transfer       ERROR, write lost
===================================== =============================================

11 Pass-through
===============

``thru_out`` is ``thru_in`` delayed by exactly two ``clk`` cycles. The two
stages are never reset, stalled or gated, and they are in the scan chains.
