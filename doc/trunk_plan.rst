Clock trunk plan
================

clk_samp enters at the middle of the west edge and runs on a planned trunk
along the horizontal centre line to the three root gates, which stand
together at the centre of the core. Each gate drives its own tree, and the
ungated leaf (``gate_control``) has a small tree of its own that hangs from
the trunk's end beside the gates. The limits come from the specification's
Clocks and root gates section: at most 100 ps of trunk ahead of any gate,
at most 350 ps of insertion delay to every clk_samp flop and SRAM clock pin,
and at most 80 ps of skew across the regions and the ungated leaf, all at
SS, with the clock-pin slew at TT at most 60 ps.

Trunk and gates
---------------

The trunk is two SLVT buffers (``BUFx16f_ASAP7_75t_SL``) placed by
``flow/trunk.tcl``: ``clk_trunk_buffer_0`` beside the pin and
``clk_trunk_buffer_1`` a few microns west of the gates. The gates are
``ICGx8DC`` cells on three adjacent rows at the core centre, lanes in the
middle, loop one row north and search one row south. The trunk's last net
also feeds the tap of the ungated leaf, a ``BUFx16f_ASAP7_75t_SL`` one row
above the gates.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Root
     - Gated net
     - Sinks
   * - lanes
     - ``u_gate_lanes/u_icg``
     - ``clk_lanes``
     - 1,799 flops
   * - search
     - ``u_gate_search/u_icg``
     - ``clk_search``
     - 2,247 flops, 17 SRAM clock pins
   * - loop
     - ``u_gate_loop/u_icg``
     - ``clk_loop``
     - 565 flops
   * - ungated
     - tap ``clk_ungated_tap*``
     - ``clk_ungated*``
     - 49 flops of ``gate_control``

Trees
-----

``flow/clock_tree.tcl`` builds the trees with ``clock_tree_synthesis
-clk_nets``, naming the three gated nets, the tap's net and the clk_reg and
clk_tune port nets, so the trunk is left as placed. The clock wire RC is
taken from M5 (``set_wire_rc -clock -layer M5``), the root buffer is SLVT
``BUFx12f`` and the rest of each tree is LVT ``BUFx12f``. The tree builder
skips a net whose driver is one of its own buffer types, so the tap is a
``BUFx16f`` cell.

The SRAM clock pins are taken off ``clk_search`` before the tree is built.
Afterwards each SRAM gets a ``BUFx12f`` of its own (``clk_sram_buffer_N``)
beside its pin edge, driven from the same net as the nearest leaf buffer of
the search tree. The two clock pins of a 128x64 load about 50 fF, which on
an ordinary leaf would add about 23 ps. A few ungated flops stand far from
the centre (the reset synchronizer by its pin, for one), and any clock pin
whose slew at SS is over 55 ps is moved onto a ``BUFx6f`` beside it
(``clk_slew_buffer_N``) in the same way.

The tree builder can leave one branch a level deeper than the rest. Each
SRAM and slew buffer more than 12 ps late against its region's flops, and
each of the tree builder's leaves more than 25 ps late, is moved one level
up its tree, and the move is kept only where it brings the pins closer to
the region's mean. A leaf more than 25 ps early gets a delay buffer
(``clk_branch_delay_N``) ahead of it. Only the far outliers move, because
each move loads the level above and slows the rest of the region.

Balancing
---------

The tree builder sizes each tree to its own sinks. The balancing step then
measures the mean late latency of each region and of the ungated leaf, takes
the deepest as the target, and adds delay buffers (``BUFx4f``, or
``BUFx2`` SLVT for the last few picoseconds) between each faster gate and
its tree, or ahead of the leaf tap, until every mean is within 10 ps of the
target, about half the smallest step. The target stays fixed at the first round's deepest mean so that a
small overshoot is not chased.

Measured latencies
------------------

MEASURED

Measuring
---------

``make clock_report`` runs ``scripts/clock_report.tcl`` on the final
database, one openroad session for each mode and corner (SS, FF and TT, in
func and shift), with parasitics extracted from the routed wires. It prints
the trunk latency to each gate, each region's minimum, mean and maximum
latency, the insertion delay and skew over every clk_samp flop and SRAM
clock pin, every SRAM clock pin's latency, and the worst slew over every
pin of the three clock trees, and exits with 1 where a limit is missed. In
shift mode the scan enable is held at the flops rather than at the ports,
because OpenSTA passes no clock edge through an ICG whose test enable is a
constant 1.
