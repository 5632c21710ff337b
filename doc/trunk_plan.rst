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
Afterwards each SRAM gets a ``BUFx16f`` of its own (``clk_sram_buffer_N``)
beside its pin edge, driven from the same net as the nearest leaf buffer of
the search tree, so it sits at the depth of the region's flops. An SRAM
clock pin loads 25 fF, and the two pins of a 128x64 about 50 fF, which a
``BUFx16f`` drives alone with no slew buffer behind it. A few ungated flops
stand far from the centre (the reset synchronizer by its pin, for one), and
any flop clock pin whose slew at SS is over 45 ps on placement estimates is
moved onto a ``BUFx6f`` beside it (``clk_slew_buffer_N``, one for each
group of such pins within 20 um), a sibling of its old leaf.

The tree builder ends each tree with about fifteen leaf buffers on every
net of its last level, and in the lanes region those nets span up to
110 um. Every pin of the clock paths must stay under the specification's
clock-path transition limit of 100 ps at every corner, so the trees are
built to 80 ps at SS on placement estimates. Where a level of a region's
tree is over that target, every net of that level in the region is split:
its loads are cut into location groups of at most four, and each group gets
a ``BUFx12f`` at its centre (``clk_split_buffer_N``). The whole level is
split alike, so all sinks of the region stay at one depth, and each region
is split once. No leaf is moved up a level to correct its latency, because
a moved leaf loads the net above it from far away (eight lanes leaves moved
so read 147.2 ps at SS in run ``signoff_4ce847b``). A leaf more than 25 ps
early gets a delay buffer (``clk_branch_delay_N``) ahead of it.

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

The figures below are from the routed database of commit ``986d5e7``
(run ``full_986d5e7``), read by ``make clock_report`` with the parasitics
that ``flow/extract.tcl`` extracted from the routed wires, in the functional
mode. Shift mode gives the same latencies, since the gates are open in both.
Latencies are late arrivals from the clk_samp pin, the port driver counted.
The figures of earlier runs (``full_41a01f9`` and before) were read without
wire parasitics, since the report did not read its extraction back, and are
superseded.

.. list-table:: Trunk, clk_samp pin to each gate's clock input
   :header-rows: 1

   * - Gate
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``u_gate_lanes``
     - 77.3
     - 61.1
     - 52.4
   * - ``u_gate_search``
     - 77.3
     - 61.1
     - 52.4
   * - ``u_gate_loop``
     - 77.4
     - 61.1
     - 52.5

.. list-table:: Latency by region at SS (FF in brackets), in ps
   :header-rows: 1

   * - Region
     - Sinks
     - Minimum
     - Mean
     - Maximum
   * - lanes
     - 1,799
     - 225.6 (140.9)
     - 253.1 (167.0)
     - 278.8 (193.6)
   * - search
     - 2,214
     - 229.6 (145.2)
     - 259.0 (165.0)
     - 282.0 (185.5)
   * - loop
     - 565
     - 251.4 (158.5)
     - 254.8 (162.1)
     - 258.2 (165.4)
   * - ungated
     - 49
     - 233.2 (147.8)
     - 256.6 (168.6)
     - 263.5 (174.0)

The SRAM clock pins arrive at 261.6 to 273.0 ps at SS.

.. list-table:: Against the limits
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - trunk, pin to gate, SS
     - 100 ps
     - 77.4 ps
   * - insertion delay, SS (at ``u_search/u_control/select_x_bank[1]``)
     - 350 ps
     - 282.0 ps
   * - skew across the regions and the ungated leaf, SS
     - 80 ps
     - 56.3 ps (52.0 ps at TT, 52.7 ps at FF)
   * - clock-pin slew, TT
     - 60 ps
     - no flop or SRAM clock pin over the limit (the sign-off clocks check
       passes on the same database)

The worst slew on any pin of the trees is 146.7 ps at TT (153.2 ps at
FF), at the input of one leaf buffer of the lanes tree
(``clkbuf_leaf_110_clk_lanes/A``). No limit binds a buffer input there
(the Liberty limit is 320 ps), but a slew that size on a clock net is a
weakness that the tree step does not yet repair.

The ungated leaf's clock pins are split into slew-buffer groups by location
(within 20 um of each other) since commit ``04c20d2``: in the first full
run the reset synchronizer's last stage hung 110 um from the buffer that
served nine pins at the other side of the block, and read 110.7 ps of slew
at TT.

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
