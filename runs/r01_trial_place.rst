.. ==========================================================================
.. r01_trial_place.rst : first synthesis and placement
.. ==========================================================================

=================================
r01 First Synthesis and Placement
=================================

The full RTL (five stages, 14 macros) was synthesized in OpenROAD-flow-scripts
and placed on the trial core of 2,136.48 x 1,526.08 um by the project's own
stages (``make ci-flow``, commit ``4eed1ad``). Clocks are ideal and wires are
estimated, so the slacks are estimates.

1 Cell count
============

The synthesized netlist holds 26,279 cells, of which 1,626 are buffers that ABC
inserted and the floorplan stage removes. After placement the cells are as
below (review finding R8).

==============  ======  ==========
Kind            Count   Area (um2)
==============  ======  ==========
logic           16,884  161,418
inverters       2,948   16,259
buffers         1,778   13,900
flip-flops      4,799   304,759
clock gates     6       185
ties            911     6,612
total           27,326  503,133
==============  ======  ==========

Every flip-flop is already a scan flip-flop (``sg13g2_sdfrbpq_1``), so the
flip-flops are 61% of the cell area. The ties are one cell for at most eight
pins, most of them on SRAM inputs. Clock tree, hold and scan-stitching cells
are still to come (the plan allows 4,500), which puts the count near the
planned 29,000 at ``STAGES`` = 5, so the stage count stays at 5.

2 Densities
===========

The floorplan check reports utilization by the plan's definition and the
density of each region (review finding R7).

==========================  =======
Region                      Density
==========================  =======
whole core (plan's rule)    36.3%
channel A1 (stage 1)        35.6%
channel A2 (stage 2)        27.7%
channel B2 (stage 3)        47.1%
channel C2 (stage 4)        43.8%
channel B1 (stage 5)        46.7%
channel C1 (tables)         51.2%
statistics strip            34.5%
street A-B                  30.2%
street B-C                  39.1%
==========================  =======

Every channel is under the 65% limit. The whole core is well under the 51%
that the outline must reach at RTL freeze, so the outline will shrink then.

3 Worst paths
=============

Placement met timing with 18 ps to spare. The ten worst paths all start at
``lbl_ready``::

    lbl_ready (input)  u_out.field_count[15]$_DFFE_PN0P_/D   0.018
    lbl_ready (input)  u_out.field_count[14]$_DFFE_PN0P_/D   0.133
    ...
    lbl_ready (input)  u_out.store[3][*]                     0.93 to 0.97

``lbl_ready`` carries 3.9 ns of external delay, and the transfer it makes fed
the 16-bit increment of ``FIELD_COUNT`` in the same cycle. The clock tree would
have taken the remaining 18 ps. The transfer of the field's last label is now
registered before the count (commit ``57ba987``), which moves the count one
cycle later, where the register file never reads it sooner. The line-buffer
read into its register has 1.14 ns of slack, close to the 1.2 ns that the
budget gives.

4 Not checked
=============

Hold, clock skew, routing and extracted parasitics were not part of this run.
