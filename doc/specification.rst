.. ==========================================================================
.. specification.rst : motion-layer segmentation unit specification
.. ==========================================================================

==========================================
Motion-Layer Segmentation Unit (``mlseg``)
==========================================

1 Overview
==========

The motion-layer segmentation unit splits each motion-vector field of a
1080p frame-rate converter into a foreground and a background layer, so that
the interpolator can repair occlusion halos. It takes one 4 x 4 block per
cycle from the motion estimator, relabels every block in a cascade of
``STAGES`` identical stages, and sends each block's class, its region's depth
bit and its region's two layer vectors to the interpolator.

The unit is one flat hardened block in IHP SG13G2. It runs at 115 MHz
(8.695 ns) at the slow corner and contains 14 SRAM macros and about 29,000
standard cells as placed. ``STAGES`` is 5. The accepted range after the first
synthesis is 4 to 6, and each stage brings two line buffers.

A full field is 480 x 270 blocks (129,600 beats) and streams in 1.127 ms.
Fields follow each other with no gap, so the six fields of a 60 Hz input frame
converted to 240 Hz take 6.76 ms of the 16.7 ms frame at any stage count.

1.1 Units
---------

The unit is built from the modules below, one module per file.

=====================  ======================================================
Module                 Function
=====================  ======================================================
``mlseg``              top level, stage cascade, advance-enable copies
``mlseg_in_port``      skid buffer, framing, protocol checks, filler blocks
``mlseg_flow``         initialization, advance enable, padded drain
``mlseg_stage``        3-row window, scoring, one-cycle decision loop
``mlseg_layer_table``  two table macros, slotted reads, region-row pass writes
``mlseg_stats``        run accumulators, statistics macros, region-row pass
``mlseg_divider``      sequential divider of the region-row pass
``mlseg_out_port``     label formatting and output FIFO
``mlseg_regs``         AXI4-Lite slave and register file
``mlseg_sram_lb``      line-buffer macro wrapper
``mlseg_sram_lt``      layer-table macro wrapper
``mlseg_sram_st``      statistics macro wrapper
``mlseg_clock_gate``   clock gate with test enable
``mlseg_reset_sync``   reset synchronizer with test bypass
=====================  ======================================================

1.2 Revisions
-------------

The unit is built in two revisions in one outline, with the same keep-out,
pins, ports, memories, latency and throughput. Revision 1 is the base and is
the one this document describes. Revision 2, the final RTL drop, adds about
2,300 cells. It classes a block whose weighted distances to both layer
vectors of its region exceed a programmable limit as unreliable, gives it a
class of its own on the label, keeps it out of the statistics and counts it
in a status register. The sections below state where revision 2 differs.
Software tells the two apart by the revision field of register ``ID``.

The differences are summarized in the table below.

==========================  ==========================  ======================================
Item                        Revision 1                  Revision 2
==========================  ==========================  ======================================
``ID`` register             0x4D4C0105                  0x4D4C0205
Label class                 0 or 1                      0, 1 or 2 (unreliable)
Decision in each stage      background or foreground    unreliable, background or foreground
Offsets 0x18 and 0x1C       unmapped                    ``DISTANCE_LIMIT``, ``UNRELIABLE_COUNT``
==========================  ==========================  ======================================

2 Data formats
==============

2.1 Input beat
--------------

Each beat of the vector stream carries one block. Vector components are
two's-complement quarter-pel values in the range -1,024 to +1,023.

=========  ========  ======================================================
Bits       Field     Meaning
=========  ========  ======================================================
[10:0]     ``x``     horizontal vector component
[21:11]    ``y``     vertical vector component
[27:22]    ``conf``  confidence, 0 to 63
[28]       ``occl``  occlusion flag from the motion estimator
[29]       ``sof``   start of field, set on the field's first block
[30]       ``eor``   end of row, set on each row's last block
[31]       ``eof``   end of field, set on the field's last block (with ``eor``)
=========  ========  ======================================================

2.2 Label
---------

Each label carries the result for one block, in the order of the input beats.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[1:0]      ``class``   layer index of the block, or 2 for an unreliable
                       block in revision 2 (bit 1 is 0 in revision 1)
[2]        ``depth``   index of the region's background layer
[13:3]     ``v0x``     region's layer-0 vector, x
[24:14]    ``v0y``     region's layer-0 vector, y
[35:25]    ``v1x``     region's layer-1 vector, x
[46:36]    ``v1y``     region's layer-1 vector, y
[47]       ``eof``     set on the field's last label
=========  ==========  ====================================================

An unreliable label carries its region's depth bit and layer vectors like any
other label.

2.3 Block word
--------------

Inside the cascade a block travels as a 32-bit word, which is also the
line-buffer word. The code field holds the block's plane rather than its layer
index, so that neighbours in regions with a different layer numbering can be
compared.

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
[10:0]     ``x``       as the input beat
[21:11]    ``y``       as the input beat
[27:22]    ``conf``    as the input beat
[28]       ``occl``    as the input beat
[30:29]    ``code``    0 background, 1 foreground, 2 unlabelled or unreliable,
                       3 no block
[31]       ``field``   field parity, toggled at every field start
=========  ==========  ====================================================

Code 2 marks a real block that carries no plane (every block as it leaves the
input port, and in revision 2 a block that a stage has decided unreliable).
Code 3 marks a word that is not a block: padding during a drain and the
contents written by initialization. Every stage passes a code-3 word on
unchanged. Padding and initialization words are all zero except the code.

2.4 Table entry and statistics word
-----------------------------------

A layer-table entry holds one region's layer vectors and depth bit. Bits
[47:45] are written as 0.

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
[10:0]     ``v0x``    layer-0 vector, x
[21:11]    ``v0y``    layer-0 vector, y
[32:22]    ``v1x``    layer-1 vector, x
[43:33]    ``v1y``    layer-1 vector, y
[44]       ``depth``  index of the background layer
=========  =========  =====================================================

A statistics word holds one region's sums for one layer. Macro ``st0`` holds
layer 0 and ``st1`` layer 1, both addressed by the region number.

=========  =========  =====================================================
Bits       Field      Meaning
=========  =========  =====================================================
[20:0]     ``sx``     sum of ``x``, two's complement
[41:21]    ``sy``     sum of ``y``, two's complement
[52:42]    ``count``  number of blocks, 0 to 1,024
[63:53]    ``hits``   number of blocks with ``occl`` set
=========  =========  =====================================================

3 Field geometry and framing
============================

3.1 Legal geometry
------------------

A field is a raster of rows of ``L`` blocks. ``L`` is a multiple of 32 from 32
to 480 and stays the same from one core reset to the next. A field has ``H``
rows, with 48 <= ``H`` <= 270 (section 8.3 derives the minimum). A region is
32 x 32 blocks, and the region of the block in row ``r`` and column ``c`` is
``(r / 32) * 15 + (c / 32)``, so region numbers run from 0 to 134 whatever
``L`` is.

3.2 Framing
-----------

The input port places every block by its own row and column counters and
checks the markers against them. The row length ``L`` is learned from the
first row after a core reset. Its first ``eor`` at column ``c`` sets ``L`` to
``c + 1`` rounded up to a multiple of 32, and a beat at column 479 without
``eor`` sets ``L`` to 480. ``L`` is then fixed until the next core reset and
reads back in ``STATUS.ROW_BLOCKS`` from the beat that ends the first row. A
first row that ends with ``eof`` but no ``eor``, or that is closed by a
``sof``, sets ``L`` from the blocks received so far, rounded up. A first
``eor`` at a column ``c`` where ``c + 1`` is not a multiple of 32 is also an
early ``eor`` (section 3.3).

A filler block is a real block with ``x``, ``y``, ``conf`` and ``occl`` all
zero, generated by the input port. It is labelled and output like any block.
Because its confidence is 0, it never enters the statistics (section 5.1).

3.3 Protocol errors
-------------------

Every case below is a protocol error. It sets the sticky bit
``STATUS.PROTOCOL_ERROR`` and has the outcome given. The output always
carries whole rows of ``L`` labels and fields of 48 to 270 rows, so the
interpolator never loses its place.

============================================  ======================================================
Case                                          Outcome
============================================  ======================================================
beat without ``sof`` while no field open      the beat is discarded
``sof`` inside an open field                  the open field is closed as below, then the beat
                                              starts a new field
``eor`` before column ``L - 1``               the row is completed with filler blocks
no ``eor`` on the beat at column ``L - 1``    the row ends there anyway
``eof`` without ``eor``, or not at the        the row is completed with filler blocks and the field
last column                                   is closed
field closed with fewer than 48 rows          filler rows are added up to 48 rows
row 269 ends without ``eof``                  the field ends there
first row longer than 480 blocks              ``L`` is 480, then as a missing ``eor``
============================================  ======================================================

Closing a field means completing the current row with filler blocks, if it is
partly sent, and adding filler rows up to 48 rows. The field's last label
carries ``eof``. When a ``sof`` arrives at column 0 of an open field that
already has 48 rows or more, nothing is added and ``eof`` goes on the block
that ended the previous row. The input port holds the last block of each row
until the next beat shows whether it carries ``sof``, so that the mark can
still be made. An ``eof`` on a legal position (the beat at column ``L - 1``
of a row 47 or later) ends the field with no error. ``vec_ready`` is low while
the port sends filler blocks.

4 Relabel stage
===============

4.1 Window
----------

A stage decides the centre row of a 3-row window, one block per advance. The
row below arrives from the previous stage (from the input port for stage 1).
The centre row comes from line buffer 1, written with the incoming row one row
earlier. The row above comes from line buffer 2, written with this stage's own
decisions for the previous centre row. The left neighbour is the block decided
in the previous advance. A stage therefore sees new planes above and to the
left and the previous stage's planes to the right and below.

A neighbour is present when it lies inside the row (column 0 has no left
neighbours, column ``L - 1`` no right ones), its code is 0 or 1, and its field
bit equals the centre block's. Padding, initialization words, unlabelled
blocks and blocks of another field are absent. In revision 2 an unreliable
block carries code 2, so it is absent as well, whichever side it lies on.

4.2 Scoring
-----------

The centre block's region entry comes from the table of the block's field bit
(section 5.2). The stage first forms the confidence-weighted distance to each
layer ``j``::

    a_j  = |x - vjx| + |y - vjy|            (12 bits)
    s_j  = min(a_j, 1023)
    dw_j = (s_j * conf) >> 4                (0 to 4,028)

In revision 2 a real centre block (code other than 3) is unreliable when both
distances exceed the limit ``DIST_MAX`` (register ``DISTANCE_LIMIT``)::

    unreliable = (dw_0 > DIST_MAX) and (dw_1 > DIST_MAX)

An unreliable block takes code 2 and no plane, and the costs below do not
apply to it. The test needs no neighbour, and each stage makes it again for
every real block, with the same outcome, since a stage does not tell an
unreliable word from an unlabelled one. No weighted distance exceeds 4,028,
so at the reset value 4,095 no block is unreliable and revision 2 labels
exactly like revision 1. At ``DIST_MAX`` = 0 every block whose two distances
are both above 0 is unreliable. A filler block has both distances at 0 and is
never unreliable.

The background plane belongs to layer ``depth`` and the foreground plane to
layer ``1 - depth``. Let ``nb`` and ``nf`` be the numbers of present
neighbours among the other seven (above left, above, above right, right,
below left, below and below right) with code 0 and 1. With the neighbour
weight ``W`` (register ``WEIGHT``) and the left neighbour's plane ``p_left``::

    cost_bg = dw_depth     + W * (nf + [left present and p_left = 1])
    cost_fg = dw_(1-depth) + W * (nb + [left present and p_left = 0])
    pick    = 1 if cost_fg < cost_bg, else 0

4.3 Minimum run
---------------

The stage keeps the run length ``n_left`` of the left neighbour, which is the
number of blocks of one plane that end at the left neighbour in the same row,
saturated at 15. With the minimum run ``M`` (register ``MIN_RUN``)::

    plane = p_left  if left present and pick != p_left and n_left < M
    plane = pick    otherwise
    n     = min(n_left + 1, 15)  if left present and plane = p_left
    n     = 1                    otherwise

A minimum run of 0 or 1 disables the rule. The decided word is the centre word
with its code set to ``plane``. A code-3 centre word is passed on unchanged
and leaves no left neighbour for the next block.

In revision 2 an unreliable block also leaves no left neighbour, so the block
after it is decided as at column 0 (``plane = pick``, ``n = 1``). A run that
an unreliable block interrupts therefore starts again behind it.

4.4 One-cycle loop
------------------

The plane and run length of the left neighbour are decided one advance
earlier by the same stage, so the decision closes in one cycle. The stage
computes the costs for each value of ``p_left`` and of the comparison
``n_left < M`` ahead of the loop, and the loop itself is a select followed by
the run-length update.

In revision 2 the unreliable test is also computed ahead of the loop, and the
loop becomes a three-way select (unreliable, background, foreground). Whether
the left neighbour is present now also depends on the previous advance's
outcome, so that term is part of the loop.

4.5 Stage latency
-----------------

A stage delivers the decision for the block in row ``r`` and column ``c``
exactly ``L + K`` advances after that block entered the stage, with
``K`` <= 10 including its registered ports and buffer reads. ``K`` is the same
for every stage.

5 Layer table and statistics
============================

5.1 Statistics
--------------

The statistics unit watches the labels as they leave the last stage. A label
counts when its ``conf`` is at least 1 and at least ``THRESHOLD.CONF_MIN``.
For a counted label of layer ``j`` in region ``g``::

    sx    += x         sy   += y
    count += 1         hits += occl

In revision 2 an unreliable label is not counted at all, whatever its
confidence, so it adds nothing to ``sx``, ``sy``, ``count`` or ``hits``.
A layer whose blocks in a region were all unreliable keeps its vector
(section 5.3).

The sums accumulate in registers over each run of 32 blocks of one region and
reach the macro of layer ``j`` once a run by a read-modify-write.

5.2 Layer table
---------------

The two table macros ``lt0`` and ``lt1`` are ping-ponged by field. A field
with field bit ``b`` is labelled from macro ``lt<b>``, and its region-row
passes write macro ``lt<1-b>``, which the next field reads. Six readers share
the table port: the five stages and the output port. Each reader has one slot
in eight cycles, the two remaining slots belong to the pass, and each reader
prefetches the entry of its next region ahead of the region boundary.

5.3 Region-row pass
-------------------

A region row's statistics are final once its last block row has left the last
stage, which is row ``32k + 31`` or the field's last row. The statistics unit
then runs the pass for that region row. For each of its 15 regions it reads
both statistics words and the entry of the current field's table, forms the
new entry as below, writes it into the other table and clears both statistics
words. For each layer ``j``::

    vjx'   = trunc(sx_j / count_j)   if count_j > 0, else vjx
    vjy'   = trunc(sy_j / count_j)   if count_j > 0, else vjy
    depth' = 0      if hits_0 > hits_1
           = 1      if hits_1 > hits_0
           = depth  otherwise

``trunc`` rounds toward zero. The four quotients come from one sequential
divider, and a pass takes about 1,500 cycles for 15 regions. At the end of a
field, the region rows that the field did not reach are copied unchanged into
the other table, so that a taller field after a shorter one finds the latest
vectors.

Seen from the ports, field ``n + 1`` is labelled with the table that results
from applying the update above to every region 0 to 134 of field ``n``'s
table, with the statistics of field ``n`` alone.

5.4 Initial contents
--------------------

After a core reset the initialization sequence writes every word of both
tables, clears every statistics word and writes code 3 into every line-buffer
word. The initial entry of every region is given below.

=========  =================  =================================================
Field      Value              Reason
=========  =================  =================================================
``v0``     (0, 0)             static background
``v1``     (+32, 0)           8 pixels a field to the right, so that the two
                              layers differ in the first field
``depth``  0                  layer 0 is the background
=========  =================  =================================================

The first field after a core reset has field bit 0.

6 Pipeline and flow control
===========================

6.1 Advance enable
------------------

The cascade moves on one advance enable. On an advance every stage takes one
word and delivers one word, and the last stage's word goes to the output port.
The enable is computed once a cycle from registered state of the input skid
buffer, the drain state and the output FIFO, and registered in one copy per
floorplan tile. Each copy drives its tile's stage clock gate and SRAM enables.
The output FIFO is deep enough to absorb the words in flight while the enable
is registered, so a low ``lbl_ready`` never loses a label. The statistics unit
and the table readers run on every cycle, advance or not.

6.2 Drain
---------

When the input is empty after a field's last block, the flow control advances
the cascade with padding words until that field's last label has left the last
stage, so a field never waits for the next one. Padding is inserted a whole
row of ``L`` words at a time, and a started padding row is finished before a
new field's first block enters. A field's last label leaves within
``STAGES * (L + 10)`` cycles of its last beat when ``lbl_ready`` is high.

6.3 Back-pressure
-----------------

``lbl_ready`` low stops the whole cascade once the output FIFO fills, and
``vec_ready`` then falls once the skid buffer fills. No block is lost or
repeated, at a field boundary or elsewhere. The region-row pass goes on during
a stall.

6.4 Throughput
--------------

With ``vec_valid`` and ``lbl_ready`` held high, the unit accepts one beat
every cycle, and fields follow each other with no gap. A full 480 x 270 field
is accepted in 129,600 cycles, and the next field's first beat is accepted in
the cycle after the previous field's last beat.

7 Memories
==========

The 14 macros are the kit's, each behind a wrapper. Each wrapper ties
``A_DLY`` and ``B_DLY`` to 1, ties the BIST inputs off and the bit masks high,
with one tie cell for up to eight pins.

================================  =====================================  ===============  ===============================
Instances                         Macro                                  Size (um)        Use
================================  =====================================  ===============  ===============================
``lb1``, ``lb2`` in each stage    ``RM_IHPSG13_2P_512x32_c2_bm_bist``    685.49 x 219.77  line buffers, A writes, B reads
``lt0``, ``lt1``                  ``RM_IHPSG13_1P_256x48_c2_bm_bist``    596.48 x 118.78  layer table
``st0``, ``st1``                  ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78  statistics
================================  =====================================  ===============  ===============================

The 2-port macro has no collision handling. A line buffer's write of a column
lags its read by at least one cycle, so the two ports never hold one address
in one cycle. A read's data goes straight into a register beside the macro
pins, with no logic between.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

Two clock inputs come from the chip's clock generator. ``axi_clk`` is divided
by two from the source of ``clk``, and its rising edges coincide with every
second rising edge of ``clk``. Paths between the domains are timed as
synchronous paths, and no synchronizer sits between them.

===========  ================  ===============  ======================================
Clock        Function mode     Shift mode       Domain
===========  ================  ===============  ======================================
``clk``      8.695 ns          40 ns            core, line buffers, tables, statistics
``axi_clk``  17.39 ns          40 ns, in phase  register bus and register file
===========  ================  ===============  ======================================

The two trees are built to insertion delays within 200 ps of each other at the
slow corner. There is one clock gate per stage, on that stage's advance copy,
and one on the statistics unit's enable. Every clock gate passes the clock
when ``scan_en`` is high.

8.2 Resets
----------

Each domain has its own active-low reset input. A reset input is sampled by a
two-flop synchronizer, and every flip-flop of the domain is reset by the
synchronizer's output, so reset is asserted and released on a clock edge of
its own domain. Resetting the logic behind a port together with its handshake
output keeps the neighbours' logic in step. In test mode the synchronizers are
bypassed, and the reset ports control the flip-flops directly.

==========================  ==========================================================
Item                        Value
==========================  ==========================================================
``rst_n`` minimum low       4 ``clk`` cycles
``axi_rst_n`` minimum low   4 ``axi_clk`` cycles
``rst_n`` to first beat     ``vec_ready`` rises at most 540 ``clk`` cycles after the
                            rising edge of ``rst_n``
``axi_rst_n`` to first      the bus accepts a transfer from the third ``axi_clk`` edge
transfer                    after the rising edge of ``axi_rst_n``
==========================  ==========================================================

A core reset alone (``rst_n``) clears the cascade, the tables, the statistics,
the learned row length and every status bit that the core sets. Labels in
flight are lost, and ``lbl_valid`` falls on the edge at which the reset
reaches the core. After the release, initialization runs for 512 cycles with
``vec_ready`` low, then the next beat must carry ``sof``. The register file
keeps its contents. In revision 2 the core reset also clears
``UNRELIABLE_COUNT``.

A register-file reset alone (``axi_rst_n``) returns every configuration
register to its reset value and ends any bus transfer in progress without a
response. The core keeps running, and the next field takes the reset values
(section 9). Status that the core holds is not cleared. In revision 2
``DISTANCE_LIMIT`` returns to 4,095, and ``UNRELIABLE_COUNT`` keeps its value.

No port accepts a transfer while the logic behind it is in reset.
``vec_ready`` and ``lbl_valid`` are low while the core is in reset or
initializing, and every AXI ready and valid output is low while the register
file is in reset.

8.3 Minimum field height
------------------------

A field is labelled from the table that the previous field's passes wrote, so
each of those passes must end before the next field reads the region row it
writes. Region row 0 binds. Field ``n``'s pass of region row 0 starts once
the field's row 31 has left the last stage, ``(32 + STAGES) * L + STAGES * K``
cycles after the field's first beat, and takes up to ``T`` cycles (about
1,550 at ``L`` = 480 and 170 at ``L`` = 32). Stage 1 of field ``n + 1``
prefetches region 0 when its centre row starts its last run of 32 blocks,
``(H + 1) * L - 32`` cycles after field ``n``'s first beat. The pass must
come first::

    H >= 31 + STAGES + (STAGES * K + T + 32) / L

With ``STAGES`` = 6 and ``K`` = 10 this gives 46 rows at ``L`` = 32 and 41
rows at ``L`` = 480. The minimum is set at 48 rows, which keeps at least two
rows of margin at every legal stage count and row length. The later region
rows follow with a margin of 32 rows, since field ``n + 1`` reads region row
``k`` about ``32 * k * L`` cycles after its start, while field ``n``'s pass of
that row ends at most about ``STAGES * (L + 10) + 1,800`` cycles after field
``n``'s last beat.

8.4 Modes
---------

The SDC modes are ``func`` and ``shift``. Shift mode holds ``scan_en`` and
``test_mode`` at 1 and clocks both clock ports at 40 ns in phase. Capture is
not a sign-off mode. Scan runs in eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``, and a chain changes clock domain only through a lockup
latch.

9 Configuration
===============

The core copies the configuration registers (``WEIGHT``, ``MIN_RUN`` and
``THRESHOLD``, and ``DISTANCE_LIMIT`` in revision 2) once a field. The copy
takes the values that the registers hold on the ``clk`` edge at which the
field's first block enters stage 1, and every stage and the statistics of that
field use that copy. A write whose B response was sent before the field's
``sof`` beat is offered is seen by that field. A write whose response comes
after the field's first label has left is seen only by a later field. Between
the two, the order is free. The register map is in the interface description.

10 Timing budgets
=================

The budgets below are derived for the slow corner (1.08 V, 125 C) with 5% OCV
and 260 ps of setup uncertainty. They set where registers must sit.

============================  =====================================  =============================================
Path                          Budget                                 Plan
============================  =====================================  =============================================
Line-buffer read              6.56 to 6.70 ns of 8.695 ns,           data straight into a register beside the pins
                              about 1.2 ns left
Table and statistics reads    5.15 to 5.57 ns, about 2.5 ns left     same
SRAM input hold               0.85 ns address, 1.03 ns data (slow);  about two hold cells on each timed input
                              0.34 and 0.40 ns (fast)
Vector input                  3.5 ns outside, 4.9 ns inside          skid buffer within 100 um of the west pins
Label output                  3.9 ns outside, 4.5 ns inside          output FIFO register drives the east pins
Register bus                  8.7 ns outside of 17.39 ns             registered beside the north pins
Decision loop                 one cycle                              precomputed candidates, select only
                                                                     (three-way in revision 2)
Advance enable and broadcast  one cycle over up to 2.3 mm            registered copies beside each tile's gate
============================  =====================================  =============================================

11 Floorplan
============

The macros take over half of the core, so the floorplan is built from stage
tiles. A tile is a channel of stage logic about 223 um wide between two line
buffers whose pin edges face it, the lower one mirrored and the upper one in
R0. Tiles sit in a 3 x 2 grid with streets between the columns.

Where the two tile rows meet, the upper line buffers of the bottom row and the
lower ones of the top row form a wall 440 um high that blocks Metal1 to Metal4.
About 390 nets cross it (stage hops, the table broadcast, the statistics feed,
the advance enable and clock nets). Each vertical routing layer carries about
two tracks per micrometre, and the global router keeps about half of them, so
the crossing needs about 200 um of passage. The streets are therefore 100 um
wide, and a 40 um routing corridor without rows lies between the core and the
die edge on the west and east sides. The two tile rows stand 10 um apart,
because macros that meet edge to edge short their Metal4 supply pins and break
the well and Metal2 spacing rules across the seam. The core stands 2 um inside
the south and north die edges, so that the rails and strap vias at its edge
stay inside the die. The current outline, in die coordinates, is given below.

===================  ==========================  ==============  ===============================================
Region               x (um)                      y (um)          Contents
===================  ==========================  ==============  ===============================================
Keep-out             0 to 200                    0 to 200        nothing: no cells, routing or pins
Corridors            0 to 40, 2,297 to 2,337     0 to 1,538      routing only
South band           210 to 1,794                2 to 121        ``st0``, ``st1``, pins facing north
Statistics strip     200 to 2,297                121 to 200      accumulators, pass and divider
Bottom tiles         A2, B2, C2                  200 to 863      stage 2, stage 3, stage 4
Tile gap             40 to 2,297                 863 to 873      routing only
Top tiles            A1, B1, C1                  873 to 1,536    stage 1, stage 5, output, tables, registers
Streets              726 to 826, 1,511 to 1,611  200 to 1,536    stage-to-stage hops, clock trunk, broadcasts
===================  ==========================  ==============  ===============================================

The cascade runs A1, A2, B2, C2, B1 and ends in C1, so the output leaves at the
east edge beside C1. Vector pins sit on the west edge at the height of tile
A1's channel, label pins on the east edge beside C1, and the bus, clock, reset
and scan pins on the north edge. The keep-out holds the chip's process and
temperature monitor.

Utilization is standard-cell area over the core area less the macro
footprints and the keep-out. The outline is fixed at RTL freeze from the
measured cell area at 51% utilization, and every stage channel must stay at or
below 65% in the final revision.

At RTL freeze the routed base holds 566,056 um2 of standard cells (run r08).
At 51% that needs 1,109,914 um2 of free area, so with the macros'
1,834,562 um2 and the keep-out's 40,000 um2 the core is 2,984,476 um2, or
about 2,044 x 1,460 um at 1.4 : 1. Three columns of line buffers alone are
2,056 um wide, so the 3 x 2 grid above cannot reach that outline with any
street between them, and it stays at 36%. A re-cut grid of upright tiles
(line buffers turned R90 and R270 around 173 um channels, 2,063 x 1,460 um)
gives 50% with every stage channel between 45% and 50% at placement (run
r07), but it does not yet pass global routing. The block is built on the
outline above until a re-cut grid routes.

The power grid is Metal1 rails, Metal5 horizontal straps over every macro
crossing its Metal4 supply pins, and TopMetal1 vertical straps, which are the
block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.
Signals and clocks use Metal1 to Metal5. The static IR drop is at most 3% on
each rail.
