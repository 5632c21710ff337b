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
SS, with the clock-pin slew at TT at most 60 ps and the transition at every
pin of the clock paths at most 100 ps at every corner.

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
     - 2,197 flops, 17 SRAM clock pins
   * - loop
     - ``u_gate_loop/u_icg``
     - ``clk_loop``
     - 567 flops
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

The figures below are from the routed layout of run ``full_0284e99``, which
passed sign-off. That run is the flow of commit ``0284e99``, run again from
the scan order stage on the databases of the stages before it. The figures
were read by ``make clock_report`` and ``make path_reports`` with the
parasitics that ``flow/extract.tcl`` extracted from the routed wires, in the
functional mode. Shift mode gives the same latencies, since the gates are
open in both. Latencies are late arrivals from the clk_samp pin, the port
driver counted.

.. list-table:: Each root's clock input and gated output (ps)
   :header-rows: 1

   * - Root
     - SS input, output
     - TT input, output
     - FF input, output
   * - ``u_gate_lanes``
     - 80.3, 99.5
     - 64.2, 78.2
     - 55.5, 66.5
   * - ``u_gate_search``
     - 80.3, 100.3
     - 64.2, 78.6
     - 55.5, 66.7
   * - ``u_gate_loop``
     - 80.3, 102.6
     - 64.2, 79.6
     - 55.6, 67.1
   * - ungated tap ``clk_ungated_tap6757``
     - 142.1, 160.6
     - 110.1, 124.1
     - 92.0, 103.8

The tap's input is later than the gates' because the balancing buffers of
the ungated leaf stand ahead of it.

Each gate's enable comes from a register of ``gate_control`` and must
arrive within the low phase of the clock at the gate. That check is the
closest of the gating scheme, and it holds with about half a period to spare.

.. list-table:: Setup slack at each gate's enable, func, SS (ps)
   :header-rows: 1

   * - Gate
     - Enable register
     - Register clock
     - Enable arrival
     - Slack
   * - ``u_gate_lanes``
     - ``enable[0]``
     - 244.0
     - 457.1
     - 497.8
   * - ``u_gate_search``
     - ``enable[1]``
     - 250.3
     - 422.8
     - 535.6
   * - ``u_gate_loop``
     - ``enable[2]``
     - 246.4
     - 472.3
     - 482.5

.. list-table:: Latency by region at SS (FF in brackets), in ps
   :header-rows: 1

   * - Region
     - Sinks
     - Minimum
     - Mean
     - Maximum
   * - lanes
     - 1,799
     - 240.4 (155.2)
     - 251.4 (162.9)
     - 284.6 (186.8)
   * - search
     - 2,214
     - 243.3 (155.1)
     - 253.2 (163.4)
     - 297.7 (195.4)
   * - loop
     - 567
     - 237.3 (152.2)
     - 244.1 (157.7)
     - 251.9 (164.2)
   * - ungated
     - 49
     - 233.2 (150.2)
     - 244.7 (158.9)
     - 250.3 (164.6)

.. list-table:: Against the limits
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - trunk, pin to gate, SS
     - 100 ps
     - 80.3 ps
   * - insertion delay, SS (at ``u_search/u_banks/u_bank2/u_macro/wclk``)
     - 350 ps
     - 297.7 ps
   * - skew across the regions and the ungated leaf, SS
     - 80 ps
     - 64.4 ps (52.2 ps at TT, 45.2 ps at FF)
   * - transition at every clock-path pin, SS / TT / FF
     - 100 ps
     - 59.2 / 54.8 / 55.3 ps, at ``clkbuf_leaf_7_clk_reg/A`` at SS and
       ``clk_split_buffer_596817/A`` at TT and FF
   * - clock-pin slew, TT
     - 60 ps
     - 37.7 ps at the flop clock pins (sign-off clocks check, same layout).
       The SRAM clock pins are within the 54.8 ps worst transition above.

Before the split levels, run ``signoff_4ce847b`` read 147.2 ps at SS at the
input of a lanes leaf that the tree step had moved up a level. The latest
sink is now an SRAM write clock, 44.5 ps behind its region's mean. The ungated leaf's clock pins are
split into slew-buffer groups by location (within 20 um of each other),
because a buffer at the centre of pins 110 um apart leaves the far one at
the end of a long wire.

Measuring
---------

``make clock_report`` runs ``scripts/clock_report.tcl`` on the final
database, one openroad session for each mode and corner (SS, FF and TT, in
func and shift), with parasitics extracted from the routed wires. It prints
the trunk latency to each gate, each region's minimum, mean and maximum
latency, the insertion delay and skew over every clk_samp flop and SRAM
clock pin, every SRAM clock pin's latency, and the worst slew over every
pin of the clock paths against the constraints' clock-path limit, and exits
with 1 where a limit is missed. In
shift mode the scan enable is held at the flops rather than at the ports,
because OpenSTA passes no clock edge through an ICG whose test enable is a
constant 1.
