Placement on the first full synthesis
=====================================

This run took the RTL of commit ``aaf3f75`` through synthesis, floorplan,
power grid, scan swap, global placement, scan stitch, trunk and detailed
placement, with ideal clocks. It set the die size and showed that the flow
had to bring SLVT down from synthesis' share.

Synthesis gave 64,521 cells, about 1.24 times the planned 52,000, so the core
at 53% utilization is 169.344 x 120.960 um rather than the estimate of
155 x 110 um. The nine-SRAM row with its channels is 132 um wide, so it is
pushed flush against the east core edge, and capture A and B stand at about
42 to 97 um against a core centre of about 87 um.

Synthesis left 39% of the cells on SLVT. Global placement now moves every
SLVT cell to LVT and lets timing repair bring back only those that a path
needs, which took SLVT to 0.63% of cells. A second repair after
legalization took the placed WNS from -106 ps to about 0.

.. code-block:: text

   timing func: cells 61506, cell area 8370.8 um2, setup WNS 3.0 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -666.8 ps
   trunk func: clk_samp reaches u_gate_lanes/u_icg/CLK at 58.2 ps
   timing shift: cells 61506, cell area 8370.8 um2, setup WNS 5457.1 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -665.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (taps and SRAMs not counted)
     - 61,506
   * - Cell area
     - 8,370.8 um2
   * - Setup WNS at SS, func
     - +3.0 ps
   * - Hold WNS at SS, func
     - -10.2 ps (input ports into the first registers, ideal clocks)
   * - Gated share of clk_samp flops
     - 98.95% (4,611 of 4,660)
   * - SLVT share
     - 0.63% of cells
   * - Scan
     - 5,268 flops in 18 chains
   * - Run time, whole flow to detailed placement
     - 18 min, peak memory 1.04 GB

Hold was left for the stages after the clock tree, since the clocks were
still ideal.
