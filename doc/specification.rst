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
Revision 1 also exists as stepping 1, a metal-only fix that section 12
describes, and software tells the steppings apart by the stepping field of
``ID``.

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

The input port places every block by its own row and column counters and checks
the markers against them. The row length ``L`` is learned from the first row
after a core reset. Its first ``eor`` at column ``c`` sets ``L`` to ``c + 1``
rounded up to a multiple of 32, and a beat at column 479 without ``eor`` sets
``L`` to 480. ``L`` is then fixed until the next core reset and reads back in
``STATUS.ROW_BLOCKS`` once the beat that ends the first row has been framed
(section 3.3). A first row that ends with ``eof`` but no ``eor``, or that is
closed by a ``sof``, sets ``L`` from the blocks received so far, rounded up. A
first ``eor`` at a column ``c`` where ``c + 1`` is not a multiple of 32 is also
an early ``eor`` (section 3.3).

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
of a row 47 or later) ends the field with no error. While the port sends
filler blocks, ``vec_ready`` is high only while its skid buffer is empty, so
at most two beats are taken during a filler run.

``PROTOCOL_ERROR`` and ``ROW_BLOCKS`` change when the input port frames the
beat concerned. Beats are framed in order, after the filler blocks of earlier
beats, and a row's last beat that does not end the field is framed once the
next beat has been accepted.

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

In revision 2 the unreliable flags of the centre block and of its left
neighbour are registered ahead of the loop. The left neighbour's flag removes
it from the neighbour terms and from the run rule before the loop, and the
centre block's flag only chooses the output code (2, or the decided plane).
The plane and run-length loop itself is the same select as in revision 1.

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
A layer with no counted block in a region keeps its vector, and with no hits
on either layer the depth bit is kept (section 5.3).

Note that an unreliable block can never pull a layer vector towards itself.
A region whose motion lies farther than ``DIST_MAX`` from both of its layer
vectors therefore stays unreliable in every later field, and so does every
region after a core reset, which restores the initial table, if the scene
moves faster than the limit allows. Software must keep ``DIST_MAX`` at 4,095
until the table has settled after a core reset or a scene cut, and lower it
only then.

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
stage. Padding is inserted a whole row of ``L`` words at a time, and a started
padding row is finished before a new field's first block enters. Once a later
field's first block has entered stage 1, no padding is added, and the earlier
field's remaining rows advance only with the later field's beats.

A field's last label is transferred at the label port within
``STAGES * (L + 10)`` cycles of the edge that accepted its last beat, when
``lbl_ready`` is high and either no later field has started or the later
field's beats arrive every cycle. Each cycle in which the later field's input
is empty can add one cycle. For a field that a protocol error closes, the time
counts from the last filler block that the input port adds.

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

The trees are built by the tool's tree builder and then shaped by the clock
stage. The tree is legalized first, since the builder and its wire repair
leave cells on the macros. A clock gate whose loads lie more than 25 um away
then drives a buffer beside it, and every buffer that drives another tree
cell is the strongest size. Delay cells balance the branches: each cell of
the tree is compared with the 90th percentile of the register arrivals at the
slow corner, and a delay cell goes in front of the highest cells whose
registers all arrive more than 0.12 ns earlier. The same rule brings
``axi_clk`` to the arrival of ``clk``, and it keeps the port registers, which
all sit on ungated branches, near the mean arrival that the port budgets
count from. The tree is then locked in place.

The SRAMs are clocked ahead of the registers. Their views want about 1.0 ns
of hold on data and address inputs at the slow corner and accept the data up
to 0.9 ns after the clock edge, so each macro's clock pins take a leaf buffer
that is fed from the net of the macro's own tree whose arrival lies closest
to 0.6 ns before the registers' mean. The read paths gain the same time.

The scan chains are stitched again once the tree exists. Each chain keeps
its flip-flops, its ports and its lockup latch, and its flip-flops are
ordered leaf by leaf, so that most shift paths stay within one leaf.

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

The synchronizer flip-flops have no reset, so each domain enters reset at the
second edge of its own clock after its reset input falls, and both clocks must
run while a reset is low. The streams can still transfer at the first two
``clk`` edges after ``rst_n`` falls, and the AXI handshakes at the first two
``axi_clk`` edges after ``axi_rst_n`` falls.

A core reset alone (``rst_n``) clears the cascade, the tables, the statistics,
the learned row length and every status bit that the core sets. Labels in
flight are lost, and ``lbl_valid`` and ``vec_ready`` are low after the second
``clk`` edge that follows the fall of ``rst_n``. After the release,
initialization runs for 512 cycles with ``vec_ready`` low, then the next beat
must carry ``sof``. The register file keeps its contents. In revision 2 the
core reset also clears ``UNRELIABLE_COUNT``.

A register-file reset alone (``axi_rst_n``) returns every configuration
register to its reset value and ends any bus transfer in progress without a
response. The core keeps running, and the next field takes the reset values
(section 9). Status that the core holds is not cleared. In revision 2
``DISTANCE_LIMIT`` returns to 4,095, and ``UNRELIABLE_COUNT`` keeps its value.

No port accepts a transfer while the logic behind it is in reset.
``vec_ready`` and ``lbl_valid`` are low while the core is in reset or
initializing, and every AXI ready and valid output is low while the register
file is in reset. At power-up with a reset low, the handshake outputs of its
domain hold their power-up state until its clock has made those two edges.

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
latch. Every flip-flop, spare flip-flops included, is on exactly one chain,
and the chain lengths differ by one flip-flop at most. The ``axi_clk``
flip-flops end one chain, behind its lockup latch, which is the only one.
Each chain begins on a flip-flop of the free ``clk`` tree, and every other
chain also ends on one, because its last flip-flop drives ``scan_out`` and is
a port register, and the routed clock reaches the statistics tree behind its
gate last.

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
SRAM input hold               0.85 ns address, 1.03 ns data (slow);  macro clock 0.6 ns ahead of the registers
                              0.34 and 0.40 ns (fast)
Vector input                  3.5 ns outside, 4.9 ns inside          skid buffer within 100 um of the west pins
Label output                  3.9 ns outside, 4.5 ns inside          output FIFO register drives the east pins
Register bus                  8.7 ns outside of 17.39 ns             registered beside the north pins
Decision loop                 one cycle                              precomputed candidates, select only
                                                                     (unreliable flags registered ahead)
Advance enable and broadcast  one cycle over up to 2.3 mm            registered copies beside each tile's gate
============================  =====================================  =============================================

11 Floorplan
============

The fourteen macros take 62% of the core, so the floorplan is built from
tiles. A stage tile is a channel of stage logic between the stage's two line
buffers, which stand turned (``lb1`` in R90 on the west, ``lb2`` in R270 on
the east) with their pin edges facing the channel. Two rows of tiles fill the
height, with a spine between them that carries the stage hops, the table
broadcast and the clock trunk.

11.1 Outline
------------

The outline was fixed at RTL freeze from the routed standard-cell area of the
base, 566,055 um2 (run r08), at 51% utilization. Utilization is standard-cell
area over the core less the macro footprints and the keep-out. At 51% the
free area is 1,109,912 um2, and with the macros' 1,834,562 um2 and the
keep-out's 40,000 um2 the core is 2,984,474 um2. The die is held to at most
3,000,000 um2 with a 2 um margin on every side and to 1.4 : 1 within 0.05.

Two line buffers stand 685.49 um tall, so two tile rows and a 70 um spine
set the height. The width then follows from the area, rounded down to the
site grid.

===================================  ==========================
Quantity                             Value
===================================  ==========================
Die                                  2,075.04 x 1,444.98 um
Die area, aspect ratio               2,998,391 um2, 1.436 : 1
Core                                 2 um inside every die edge
Free area by the plan's rule         1,109,765 um2
Utilization at 566,055 um2           51.0%
===================================  ==========================

11.2 Tiles and regions
----------------------

The bottom row holds stages 2, 3 and 4 east of the keep-out, and its three
tiles share the row, so their channels are 176.14 um wide. The top row holds
stage 1 in the north-west beside the vector pins, the table tile in the
middle and stage 5 in the north-east beside the label pins. Its two stage
channels are 165 um wide, so that the table tile (836.46 um) leaves a
passage of 51.98 um beside the 784.48 um statistics macros. The cascade runs
from stage 1 down the west side, east along the bottom row and up to stage 5
and the output port. Neighbouring macros stand at least 10 um apart, since
macros that meet edge to edge short their Metal4 supply pins, and each
turned line buffer is moved by less than a track so that a Metal2 track runs
through its pins.

The table tile stacks ``lt0`` (MX) and ``lt1`` (R0) over the spine around a
60.37 um table channel, and ``st0`` (MX) and ``st1`` (R0) under the north edge
around a 140 um statistics channel. The four stand 15 um east of stage 1's
line buffer, a gap that reaches the west ends of both channels, so the room
east of the tables and the passage east of the statistics macros form one
corridor from the spine to the north edge. The statistics unit and the
divider are placed in the statistics channel and the table scheduler in the
table channel, whose broadcast leaves through the corridor to the spine. The
register file is placed at the top of stage 1's channel, under the bus pins.
The regions, in die coordinates, are given below.

=====================  ========================  ======================  =================================================
Region                 x (um)                    y (um)                  Contents
=====================  ========================  ======================  =================================================
Keep-out               0 to 200                  0 to 200                nothing: no cells, routing or pins
Input region           2 to 205                  200 to 687.49           input port, flow control
Stage 2, 3, 4 tiles    205.2 to 820.6,           2 to 687.49             line buffers and channel of each stage
                       831.1 to 1,447.0,
                       1,457.5 to 2,072.9
Spine                  2 to 2,073.0              687.49 to 757.49        stage hops, broadcast, clock trunk, output port
Stage 1 tile           2.1 to 606.5              757.49 to 1,442.98      stage 1, register file
Table tile             621.5 to 1,458.0          757.49 to 1,442.98      tables, statistics, divider
Stage 5 tile           1,468.5 to 2,072.9        757.49 to 1,442.98      stage 5
=====================  ========================  ======================  =================================================

A stage's placement region is its channel and the half of the spine beside
it. Each must stay at or below 65% in the final revision, which adds about
7,600 um2 a stage. The floorplan check adds that share to the base's
placement and fails a region above 65%. Stage 2's region draws stage 1's
registers down from the tile above, so global placement sees a partial
blockage over it that leaves 90% of its sites, removed again before
legalization.

11.3 Pins
---------

A pin on an edge that a macro lines reaches the logic only over that macro,
so each group sits where its edge meets logic. The vector pins lie on the
west edge between the keep-out and stage 1's line buffer (y 205 to 752 um),
beside the input port. The label pins lie on the east edge at the spine
(y 692 to 752 um). On the north edge the bus pins lie over stage 1's
channel, the clock and reset pins over the passage beside the statistics
macros, where the clock trunk enters the middle of the die, and the scan pins
over stage 5's channel.

11.4 Routing budget at each cut
-------------------------------

Over a macro only Metal5 carries signals, so every net between two tiles of a
row crosses the line buffers on Metal5 or goes round through the spine on
Metal3 and Metal5. The statistics channel is closed by ``st0`` and ``st1``, and
its nets leave through the passage on Metal2 and Metal4 or over the
neighbouring line buffers on Metal5. The nets that cross each cut were
counted on the placed netlist of run r12 by ``scripts/report_cuts.tcl``,
against the tracks left at the cut after macro obstructions, supply straps
and the router's reserves (30% on Metal2, 25% on Metal3). A row cut lies
inside the line buffer west of a gap between tiles. The statistics channel
counts every net with a pin inside and one outside, those to its own macros
included, so its figure is pessimistic.

======================  =====  ==========================================  ======
Cut                     Nets   Free tracks                                 Spare
======================  =====  ==========================================  ======
Bottom row, x 721 um    212    Metal3 125 (spine), Metal5 1,700            88%
Bottom row, x 1,347 um  195    Metal3 125 (spine), Metal5 1,700            89%
Top row, x 507 um       238    Metal3 125 (spine), Metal5 1,697            87%
Top row, x 1,369 um     372    Metal3 924, Metal5 1,666                    86%
Spine                   901    Metal2 3,019, Metal4 4,313                  88%
Statistics channel      557    passage 221, Metal5 west 333, east 312      36%
======================  =====  ==========================================  ======

Every cut keeps at least 30% of its tracks spare. The global router,
however, gives Metal5 over a turned line buffer a sixth of its tracks and
none in one column per macro (runs r09 to r11), so in its view the nets
between tiles of a row must all pass the spine, whose 70 um hold 291 tracks
against 441 to 698 nets at the walls. Its overflow therefore lies over the
line buffers, where the detailed router, which reads the shapes themselves,
finds Metal5 free. The global-route stage counts that overflow apart and
stops on any other (``flow/global_route.tcl``).

11.5 Power grid
---------------

The grid is Metal1 rails, TopMetal1 vertical straps (2.2 um, a pair every
40 um, so that every stage channel holds at least three pairs), which are the
block's supply pins, and Metal5 straps over the
macros. Nothing is drawn on TopMetal2, which belongs to the chip. The table
and statistics macros lie in R0 or MX, so their upright Metal4 supply pins are
crossed by Metal5 straps every 20 um. A turned line buffer's supply pins run
horizontally, parallel to Metal5, and a TopMetal1 strap that dropped vias onto
every pin would put a Metal5 pad on each and close Metal5, the only signal
layer across the macro. Metal5 straps therefore lie along every fourth pin of
each supply (nine of each), joined to it by via arrays over its length, and
only these straps meet TopMetal1. Every macro node stayed within 0.02% of the
supply on the placed grid of run r09, so a quarter of the pins leaves ample
margin; sign-off read 0.10% for the whole block (run r13). Signals and clocks use
Metal1 to Metal5.

11.6 Spare cells
----------------

A late fix of a revision whose base layers are committed is made in metal
only, from spare cells that the layout already holds. Both revisions carry 46
groups of 13 cells. A group holds one cell of each function that a fix of
this design has needed so far (an inverted or reset value, a new decode, a
status bit and its read path), two tie cells for their inputs and two diodes,
as the table below gives.

===================  ======================  ======  ============================================
Kind                 Cell                    Count   Use
===================  ======================  ======  ============================================
``inv0``, ``inv1``   ``sg13g2_inv_2``        2       inversion, a reset value turned round
``nand2``            ``sg13g2_nand2_2``      1       decode
``nor2``             ``sg13g2_nor2_2``       1       decode
``aoi21``            ``sg13g2_a21oi_2``      1       a term added to a register's next value
``mux2``             ``sg13g2_mux2_2``       1       select, or a gate of two inputs
``xnor2``            ``sg13g2_xnor2_1``      1       compare, or an inverter with one input tied
``buf``              ``sg13g2_buf_4``        1       repeater on a long new net
``dff``              ``sg13g2_sdfrbpq_1``    1       new state on ``clk``
``tie0``, ``tie1``   ``sg13g2_tielo``        2       inputs, eight pins each
``diode0``,          ``sg13g2_antennanp``    2       antenna repair, since a metal-only change
``diode1``                                           cannot add a diode
===================  ======================  ======  ============================================

Each instance is named ``spare_<place>_<n>_<kind>``. The inputs of a group
are tied low through its own tie cells, never to a rail. The flip-flop's clock
pin is on ``clk`` and its reset on the core reset behind the test-mode
bypass, so the clock tree treats it as a register and using it needs no tree
change, and it sits in a scan chain, so that a flip-flop that a fix uses is
tested. Its input is tied low until then.

The groups are inserted before global placement as fixed cells, so that
placement, the clock tree and the grid see them. In every free area (each
stage channel, the spine, the table tile's channels and the room east of
them, and the input area above the keep-out) they stand on a grid of at most
210 um, which leaves no point of a channel farther than about 130 um from a
group. A group stands 25 um off the centre line of its channel, on alternate
sides, because the clock tree's taps run down that line. The spine's groups
east of stage 5's west line buffer serve the output port, and the group
nearest the bus pins serves the register file. The table below gives the
count of each place.

==============================  ======
Place                           Groups
==============================  ======
Stage channels (``stage1`` to   19
``stage5``)
Register file (``regs``)        1
Spine (``spine``)               7
Output port (``out``)           3
Table tile (``table``)          7
Statistics (``stats``)          6
Input area (``input``)          3
==============================  ======

The groups take 598 cells and 8,680 um2. An unused spare output has no net,
so the router may run Metal2 across it, and a later change passes over a
cell whose output is crossed that way. ``make spare-report``
gives, from a database, the groups and cells by kind and area and the
distance from every standard cell and register to the nearest full group.

11.7 Antenna diodes at the macros
---------------------------------

The SRAM abstracts understate the metal on their pins. Inside the macro an
input already carries up to 41% of the kit's antenna ratio of 200, and the
router's antenna check sees only the LEF's figures, so a net can pass that
check and still break the rule in the GDS. The kit's rule counts a diode or a
driver only from the metal layer at which it is joined to the gate. Every
macro input, and every gate that a macro output drives, therefore has an
``sg13g2_antennanp`` diode of its own within 20 um of its pin, which the
router joins on the lowest metals. Pins of one net within 20 um of each
other share a diode.

The diodes go in at global routing, after timing repair, because repair
would otherwise buffer the tie nets that they take past the fanout limit of
8. By then the rows beside the macro pins are full of hold cells and read
registers, so a strip beside each pin edge is kept free from global
placement on: nine sites (4.32 um) beside a turned line buffer, whose rows
meet its pin edge end on, and the nearest whole row beside a table or
statistics macro. Each strip spans the edge's pins and 5 um beyond, less the
spare cells that it meets. Where a spare group takes part of such a row (at
``lt1``'s address pins), the next row out is kept free over the group and 20 um
either side. The strips hold about 40,000 um2 in all. The ECO stage
gives a pin that repair has parted from its diode a diode again, moving an
idle macro diode within reach where there is one. A diode beside a gate in
the densest channels can find its nearest free site up to about 30 um off,
and one farther than 40 um from its pin after legalization stops the stage.

Tied macro inputs share a tie cell, eight to a tie, and the router often
joins neighbouring pins of one tie net on Metal2. Every input pin of the
three macros reaches a gate on Metal2 except ``ADDR[2]`` and ``ADDR[3]`` of
each port and their BIST twins, whose 10.7 to 13.1 um2 of Metal2 reaches its
gates only through Metal3. Joined on Metal2 to a neighbour, that metal counts
against the neighbour's gate of 0.20 um2 alone, so each tied pin of this kind
has a tie of its own (48 in all). Any group of the other pins joined on
Metal2 stays near the highest single pin's ratio of 81 (``BIST_ADDR[7]``).
``flow/macro_pins.py`` reads each input's Metal2 and gate area from the
macros' layouts at build time, and the place stage groups the ties by it.

``make antenna-deck`` checks the final GDS with a run-time copy of the kit's
antenna deck in which a diode or driver protects a gate only on the layers at
and above the one that joins it. A gate over a metal layer's limit of 200 by
at most 10% stands and is listed, because the deck and the router's check
measure wire area differently (one net of the base read 199.4 in the
router's check and 200.1 in the deck, run r36). A gate beyond that, or a
marker of another rule, fails. ``make antenna-deck-demo`` shows the check
failing an inverter input with a 300 x 2 um Metal2 plate, with no diode and
with a diode joined only through Metal3, passing it with a diode joined
through Via1, and passing and failing plates that give ratios of 210 and
230.

12 Stepping 1 of revision 1
===========================

First samples are revision 1, stepping 0. Stepping 1 is a late fix of
revision 1 that changes the metal masks only, so that the masks of the base
layers are reused. It is therefore built from the spare gates and spare
``clk`` flip-flops already placed in the block, and its RTL is kept as a patch
on revision 1's. The stepping changes the three items in the table below.

==================  ===================  ==========================================
Item                Stepping 0           Stepping 1
==================  ===================  ==========================================
``ID``              0x4D4C0105           0x4D4C1105, stepping in bits [15:12]
``MIN_RUN`` reset   2                    3
``STATUS`` bit 3    reserved, reads 0    ``LABEL_STALL``, set by a stalled label
                                         port (W1C)
==================  ===================  ==========================================

Revision 2 keeps its RTL unchanged. It reads ``ID`` as 0x4D4C0205, resets
``MIN_RUN`` to 2 and has no ``LABEL_STALL``, and the three changes stay open
for revision 2 until it is respun.

12.1 Minimum run after reset
----------------------------

A register-file reset sets ``MIN_RUN`` to 3. The core still takes its
configuration copy at the first block of each field (section 9), so a field
after a reset with no configuration write is labelled with ``M`` = 3. The
core's copy keeps its own reset value of 2, which is never used, because the
copy is loaded on the edge at which the field's first block enters stage 1,
and each stage reads it only when that field's first row reaches its centre
row, at least one row later.

12.2 Label stall flag
---------------------

``LABEL_STALL`` is a flip-flop of the output port, set at every rising
``clk`` edge at which ``lbl_valid`` is 1 and ``lbl_ready`` is 0. Its rules as
seen from the bus are in the interface description, section 3.1.

The clear request is decoded straight from the register file's commit,
without a register, because every spare flip-flop is clocked by ``clk``. It is
high for the whole commit cycle of the write, which spans two ``clk`` cycles.
The flag keeps a copy of the request from the previous ``clk`` edge, as the
protocol error flag does, and is cleared only at the first edge that sees the
request. That is the ``clk`` edge halfway through the commit cycle, one
``clk`` period before the edge at which ``s_axi_bvalid`` rises. A stall
sampled at that edge sets the flag again. The flag is reset by the core reset
alone.

12.3 Metal-only implementation
------------------------------

The stepping is built on revision 1's final database by ``make metal-flow``
(``make metal-layout`` on a base that is already built). No cell is added,
moved, resized or removed. Spare groups beside the register file and the
label pins carry the change, and the register file's bit 0 of ``MIN_RUN``
is stored inverted, so that its reset to 0 reads 3 through two XNOR cells,
each with one input on its group's tie. Each function takes the first free
cell of its kind from a list of groups, as the table below gives. A cell is
free when another net's Metal2 leaves a via's width of its output pin open.

================  ======================================  ===========================================
Function          Groups, in order                        Cells
================  ======================================  ===========================================
Register decodes  ``spare_regs_0``, ``spare_stage1_2``,   ``ID`` bit 12 (AOI21, inverter), ``STATUS``
                  ``spare_stage1_1``, ``spare_stats_0``,  write decode (NOR2, NAND2, inverter),
                  ``spare_stage1_0``, ``spare_spine_1``   ``MIN_RUN`` input (XNOR2)
Read path         ``spare_stage1_2``, ``spare_regs_0``,   clear request (NOR2), bit 3 read (NAND2,
                  ``spare_stage1_1``, ``spare_stats_0``,  two inverters, AOI21), ``MIN_RUN`` output
                  ``spare_stage1_0``, ``spare_spine_1``   (XNOR2)
Stall flag        ``spare_out_2``, ``spare_out_1``,       stall term (inverter, NOR2), next value
                  ``spare_out_0``, ``spare_stage4_3``,    (AOI21, inverter), flip-flop, buffer that
                  ``spare_stage5_0``                      drives the flag to the read path
Clear copy        ``spare_out_1``, ``spare_out_2``,       flip-flop, inverter, NAND2
                  ``spare_out_0``, ``spare_stage4_3``,
                  ``spare_stage5_0``
================  ======================================  ===========================================

The stall term takes ``lbl_valid`` and ``lbl_ready`` from the port nets at
the east edge. The flag crosses the die from the label pins to the register
file's read data, so its group's buffer drives the crossing (from the spare
flip-flop itself the slew at the far end was 2.77 ns against the slow
corner's 2.51 ns limit).

The nets whose pins the change touches are the only ones routed. A net that
loses a pin, a spare tie net among them, loses its wire and is routed again
in full, and a net left with one pin keeps no wire. A net that only gains
pins keeps its wire where that wire reaches Metal3, and the router draws a
branch from each new pin to the wire's segments and vias on Metal3 or a
higher layer; a branch joined on Metal2 would add its Metal2 to the old
gates' antenna, and one that ended on a router patch would join no segment.
Any other such net is routed again in full. The route
runs in a session of its own with every other net held as fixed special
wiring, so that no other wire moves, and its wires are then written into
revision 1's database, each branch joined to its kept wire. Sign-off judges
the stepping against its own RTL, with base layers, ports, pins, pin order
and outline frozen against revision 1, and ``make mask-diff`` compares the
two GDS files layer by layer.

