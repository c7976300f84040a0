.. ==========================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ==========================================================================

=============
Design Review
=============

1 Findings
==========

The plan was read by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. The table below lists each fault
that they could show, with its fix and the test or run that covers it. Bench
runs are named as in ``design.json`` (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - No end-of-field marker, so the last rows of a field wait in the cascade
       for the next field's first beat, about 9 ms after the sixth field of a
       frame, and a single small field never leaves.
     - serious
     - ``eof`` in ``vec_data`` bit 31; padded drain when the input is empty
       after it (specification, section 6.2).
     - ``test=drain`` (latency bound and a lone small field)
   * - R2
     - Holding the input through drain and pass makes the field period about
       145,600 cycles and ties it to the stage count.
     - serious
     - Fields back to back, field bit in every word, neighbours of another
       field absent, table and configuration selected by field, passes during
       the stream.
     - ``test=workload`` (``FIGURE field_cycles`` and
       ``field_period_cycles``, both bounded at 129,600)
   * - R3
     - Prefetch across the table swap returns the old table's region 0, so the
       first 32 blocks of each field use stale vectors.
     - minor
     - Readers select the table by the field bit of the block they handle.
     - ``test=workload`` (every label of the second field checked against the
       model)
   * - R4
     - Statistics macros are never cleared, so after power-up, scan or a core
       reset in mid-field the first pass adds onto old or random words.
     - serious
     - Initialization after the reset writes both tables, clears the
       statistics and writes code 3 into the line buffers, with ``vec_ready``
       low (section 8.2).
     - ``test=core_reset``; gate-level runs from random and all-ones starts
   * - R5
     - Row lengths that are not multiples of 32 outrun the table prefetch and
       the statistics read-modify-write; very short rows put a line buffer's
       read and write of one column in one cycle.
     - serious
     - Legal row lengths are multiples of 32 from 32 to 480, at least 48 rows;
       other geometry is a protocol error with the outcome of section 3.3.
     - ``test=geometry`` (32, 64 and 480 blocks a row), ``test=protocol``
   * - R6
     - A reset of one domain asserts asynchronously while the other runs, so
       register outputs and the copy strobe can change inside the other
       domain's setup window.
     - serious
     - Every flip-flop takes its domain's synchronized reset, asserted and
       released on a clock edge (section 8.2).
     - ``test=reset_sweep``, ``test=resets``; recovery and removal in timing
       sign-off
   * - R7
     - At 51% overall the stage channels are about 75% full and tile A1 about
       95%, while the table tile and the bands are about 30% full.
     - serious
     - Density budget per region with each stage channel at most 65% in the
       final revision; input port reduced to the skid buffer; register file in
       the table tile; channels about 223 um.
     - Placement run with the per-region density report under ``runs/``; the
       floorplan check in CI
   * - R8
     - The cell budget leaves out about 3,300 tied macro inputs, reset and
       scan-enable trees and hold cells; imbalance between the two clock trees
       adds hold padding on every crossing bit.
     - minor
     - One tie cell per eight pins; flow-added cells raised to 4,500; hold
       cells planned on every macro input; trees balanced within 200 ps.
     - First synthesis and placement: cell counts by kind under ``runs/``
   * - R9
     - Figures off: macro share, table and statistics read times, the SRAMs'
       fast corner and the street coordinates.
     - minor
     - Corrected in the specification.
     - None needed beyond the runs above
   * - R10
     - One field bit cannot tell padding or stale line-buffer words from real
       neighbours: after an idle gap, the next field's first row finds padding
       with a matching bit and counts an upper row that does not exist; a core
       reset leaves old words with a matching bit.
     - serious
     - Code 3 marks a word that is not a block. Padding carries it, stages
       pass it unchanged, neighbours with it are absent, and initialization
       writes it into every line-buffer word (sections 2.3 and 5.4).
     - ``test=drain`` (a field after an idle gap), ``test=core_reset``
   * - R11
     - Neighbour agreement and the run rule compare layer numbers, whose
       meaning differs between regions, so background blocks along a region
       border are pulled into the foreground.
     - serious
     - The word carries the plane (background or foreground); the layer index
       is formed from the region's depth bit only for vector selection,
       statistics and the label (sections 2.3 and 4.2).
     - ``test=random`` and ``test=config`` against the model
   * - R12
     - A narrower field directly behind a wider one leaves the wider field's
       last row undecided, or misaligns the rows of the narrower one.
     - serious
     - The row length is learned once after a core reset and fixed until the
       next; a different row length is a protocol error whose rows are
       completed with filler blocks (section 3).
     - ``test=protocol``, ``test=geometry``
   * - R13
     - After a short field, a taller one reads table entries two fields old in
       the region rows that the short field did not reach.
     - serious
     - At the end of a field the unreached region rows are copied into the
       other table (section 5.3).
     - ``test=geometry`` (heights 270, 64 and 270)
   * - R14
     - An asynchronous reset clears the flip-flops behind ``vec_ready`` and
       ``lbl_valid`` at any time in a cycle, inside the neighbours' setup
       window, which neither timing nor zero-delay simulation shows.
     - serious
     - Every flip-flop that drives a port takes the synchronized reset, so the
       handshake outputs change only on a clock edge (section 8.2).
     - Recovery and removal checks in timing sign-off; ``test=resets``
   * - R15
     - With fields of 33 rows, field ``n``'s pass of region row 0 cannot end
       before field ``n + 1`` prefetches region 0: the pass starts only once
       row 31 has left the last stage, about ``(32 + STAGES) * L`` cycles into
       field ``n``, so the next field reads a stale entry.
     - serious
     - The minimum field height is derived from that race and set at 48 rows
       (specification, section 8.3); statistics of region row 0 are kept
       apart by field bit, so that a short field's last pass and the next
       field's first runs never meet on one word.
     - ``test=workload`` (a 48-row field right before a full one),
       ``test=geometry``, ``test=config``

2 Re-cut floorplan and final revision
=====================================

The outline fixed at RTL freeze, the re-cut floorplan and the final
revision were read again in the same way: the plan's own findings on its
third revision (named here P10 to P12), one reading of the re-cut floorplan
on its first placed grid (run r09), and one reading of the final revision's
specification and RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P10
     - Three upright tiles in the bottom row leave channels of at most about
       173 um, and a stage with its share of the final revision could read
       65 to 74% there.
     - serious
     - Channels sized from the placed stage area; each stage's placement
       region (channel and half the spine) held to 65% with 7,600 um2 of the
       final revision added, by the floorplan check.
     - Floorplan check on every placement (CI) and on run r12's database
   * - P11
     - The output port in stage 5's channel would fill it, and a table tile
       wider than the statistics macros leaves a narrow passage.
     - serious
     - The output port is left to the placer beside the label pins in the
       east of the spine; passage east of the statistics macros counted in
       the cut budget (specification, section 11.4).
     - ``scripts/report_cuts.tcl``; global route of r12
   * - P12
     - The final revision's flow, run on the base's scan-swapped database,
       would leave its new flip-flops off the chains, and ``[frozen]`` does
       not judge the keep-out or the macros.
     - serious
     - The final revision takes die, rows, pins and macros from the base's
       floorplan database and runs the base's scan and grid scripts; the
       floorplan check compares keep-out, macros and grid with the base's.
     - Scan shift simulation and compare check of the final revision
   * - R16
     - The global router gives Metal5 over a turned line buffer about a sixth
       of its tracks and none in one column per macro, although the macro has
       nothing on Metal5; r09 overflowed there in 283 of 313 units.
     - serious
     - Cause shown on copies of the abstract (the Metal4 obstruction under
       the router's transition-layer rule). The global-route stage counts
       horizontal overflow over turned line buffers apart and stops on any
       other; detailed routing decides.
     - Runs r09 to r11 (runs/r09_r11_recut.rst); detailed route of r12
   * - R17
     - The spine's horizontal capacity was not budgeted: at the walls of
       stages 4 and 5 the router needs about 250 tracks of the 64 um spine's
       243.
     - serious
     - Spine 70 um, 25% Metal3 reserve; the cut report adds the router's
       view of each wall.
     - Global route of r12
   * - R18
     - Stage 2's region reads 65.6% after the clock tree (59.8% placed),
       and the check ran only on the placed database.
     - serious
     - The floorplan check also runs on the routed database of the sign-off
       run; the final revision is measured on its own database.
     - Floorplan check on r12's final database
   * - R19
     - VDD dropped 3.37% on r09's clock-tree database: in stage 3's channel
       a TopMetal1 strap fell into a line buffer's halo and 78 um of rail was
       fed from one end.
     - serious
     - TopMetal1 pairs every 40 um, so every channel holds at least three.
     - Static IR drop of sign-off on r12
   * - R20
     - The two trees came out 260 ps apart after the port-register moves,
       and the clock port net ran 1.36 mm without a buffer (0.66 ns slew).
     - minor
     - Clock root nets repaired to 250 um; trees reported at both corners
       by ``make clock-report``.
     - ``make clock-report`` on r12
   * - R21
     - The placer and the global router used different layer reserves,
       against a comment that said they shared them.
     - minor
     - Comment corrected; the placer keeps its own 5%.
     - --
   * - R22
     - Stage 2's lb1 had every pin off the Metal2 track grid (126
       DRT-0418 warnings).
     - minor
     - Turned line buffers are moved by less than a track onto the grid.
     - Detailed route of r12
   * - R23
     - The region table placed the register file in the table tile, while
       it sits in stage 1's channel under the bus pins; the statistics
       channel count included nets to its own macros.
     - minor
     - Specification, section 11, corrected.
     - --
   * - R24
     - In revision 2 an unreliable block never enters the statistics, so a
       region whose motion lies beyond ``DIST_MAX`` from both layers never
       learns it and stays unreliable in every later field, after every core
       reset too.
     - serious
     - The function is the customer's definition and is kept. Specification,
       section 5.1, states the effect and the rule for software (4,095 until
       the table has settled after a reset or a scene cut).
     - Listed in the README as a weakness
   * - R25
     - Section 4.4 described a three-way select inside the loop, where the
       RTL registers the unreliable flags ahead of it and keeps the loop of
       revision 1.
     - minor
     - Sections 4.4 and 10 corrected.
     - --
   * - R26
     - Section 5.1 spoke of a layer whose blocks were all unreliable, a set
       that cannot occur, since an unreliable block has no layer.
     - minor
     - Sentence replaced by the rule for a layer with no counted block.
     - --
