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

The figures below are from the routed database of commit ``41a01f9``
(run ``full_41a01f9``), with parasitics extracted from the routed wires, in
the functional mode. Shift mode gives the same latencies, since the gates
are open in both. Latencies are late arrivals from the clk_samp pin, the
port driver counted.

.. list-table:: Trunk, clk_samp pin to each gate's clock input
   :header-rows: 1

   * - Gate
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_gate_lanes``
     - 51.0
     - 38.2
     - 31.4
   * - ``u_gate_search``
     - 51.0
     - 38.2
     - 31.4
   * - ``u_gate_loop``
     - 51.0
     - 38.2
     - 31.4

.. list-table:: Latency by region at SS (FF in brackets), in ps
   :header-rows: 1

   * - Region
     - Sinks
     - Minimum
     - Mean
     - Maximum
   * - lanes
     - 1,799
     - 142.4 (85.2)
     - 176.4 (104.7)
     - 193.0 (113.9)
   * - search
     - 2,214
     - 185.7 (110.5)
     - 194.5 (117.7)
     - 213.5 (126.7)
   * - loop
     - 565
     - 187.6 (112.7)
     - 188.3 (113.1)
     - 189.1 (113.5)
   * - ungated
     - 49
     - 181.6 (107.6)
     - 196.5 (117.5)
     - 200.9 (120.3)

.. list-table:: Against the limits
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - trunk, pin to gate, SS
     - 100 ps
     - 51.0 ps
   * - insertion delay, SS (at the capture SRAM's ``wclk``)
     - 350 ps
     - 213.5 ps
   * - skew across the regions and the ungated leaf, SS
     - 80 ps
     - 71.1 ps (52.4 ps at TT, 41.4 ps at FF)
   * - clock-pin slew, TT
     - 60 ps
     - 43.0 ps at worst over every tree pin by ``make clock_report``

Extraction puts every latency about 80 ps below the placement estimate,
which takes the clock wires as M5. The trimming, made on that estimate,
left the lanes tree's shallow branch (``lane_slice[1]``'s derotator) 34 ps
early at SS, and that branch sets most of the skew. Note that the sign-off
clocks check reads 110.7 ps of slew at TT on one ungated pin
(``u_gate_control/u_sync_rst/stage[2]``), where this report reads 10 ps. The
difference is open.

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
