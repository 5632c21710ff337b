First pass on 41a01f9
=====================

The whole flow was run again from synthesis on commit ``41a01f9``, with a
buffer now put at every data port after the scan stitch, and stopped at
detailed route. Synthesis gave 8,128.8 um2 of cells, so the core shrank to
168.210 x 120.150 um (53.08%), and the sign-off feed points were taken
again from the new power grid (102 on each net).

``buffer_ports`` put 199 input and 233 output buffers at the ports, scan
ports included. The clock ports and the scan controls held by case analysis
were left alone, as the clock trees and repair handle them.

The clock tree came out worse than on ``aaf3f75``, with 75.5 ps of skew
against the 80 ps limit::

   clock tree: ungated     49 sinks, latency min 249.4 mean 265.6 max 316.0 ps
   clock tree: lanes     1799 sinks, latency min 240.5 mean 266.1 max 303.8 ps
   clock tree: clk_samp skew across the regions and the ungated leaf 75.5 ps

Two things caused it. The tree builder gave the lanes tree a path depth of
3 to 4, so a few leaf clusters (``lane_slice[1]``'s derotator among them)
arrived a buffer later than the rest. The ten ungated flops that had been
moved onto a slew buffer (the reset synchronizer and others far from the
centre) sat 50 ps after the leaf's mean. The balancing step also overshot the
search region by 10 ps, since a 9.5 ps shortfall got a whole 19.6 ps buffer.

The clock tree stage now moves a leaf buffer one level up where its pins
are more than 25 ps late (12 ps for the SRAM and slew buffers), keeps the
move only where it helps, puts a delay buffer ahead of a leaf more than
25 ps early, and balances to within 10 ps. On the same placement the skew
fell to 57.8 ps. Moving every leaf over 12 ps was tried first and made it
worse (78.3 ps), because 35 moved leaves loaded the level above and slowed
the whole lanes region.

.. list-table:: Skew on the 41a01f9 placement, SS, placement estimates
   :header-rows: 1

   * - Clock tree stage
     - Lanes min / max (ps)
     - Ungated max (ps)
     - Skew (ps)
   * - SRAM and slew buffers moved up
     - 240.5 / 303.8
     - 316.0
     - 75.5
   * - every leaf over 12 ps moved up
     - 240.5 / 318.9
     - 300.3
     - 78.3
   * - deep leaves over 25 ps moved up, early leaves delayed
     - 242.6 / 297.9
     - 300.3
     - 57.8

The rest of this pass ran on the 75.5 ps tree. Repair needed 512 buffers
on the scan enable and 4,181 hold buffers, and global route had no overflow
(M2 43.6%, M3 32.0%). Setup at global route was -7.3 ps (TNS -19.6 ps) on
the butterfly's products, and hold +11.2 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - detailed placement
     - 60,780
     - 8,268.0
     - 53.8%
     - 
     - 
   * - repair, SS and FF
     - 
     - 
     - 
     - +4.4
     - +14.7
   * - global route, after repair
     - 66,275
     - 8,846.4
     - 56.6%
     - -7.3
     - +11.2

Detailed route stopped at once::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The stage now sets the layers with ``set_routing_layers``. The flow was
restarted from the clock tree with both fixes.
