First full run and sign-off on 41a01f9
======================================

This run took commit ``41a01f9`` from the placed database of the first pass
through the reworked clock tree stage, timing repair, global and detailed
route, fill and GDS, and then through the whole sign-off (both modes, SS, TT
and FF) and ``make views`` and ``make clock_report``. The sign-off verdict
was FAIL, on three checks::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003147 ns (at least 0), u_search/u_control/select_x_bank[1]$_DFF_P_/QN to u_search/butterflies[0].u_butterfly/z_1[16]$_DFF_P_/D; 2 of 11315 endpoints miss
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 249 pins over; worst u_lanes/u_phase_gen/lane_sum[1].u_compress/_49_/A 0.8273 ns (at most 0.32)
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 110.71 ps (at most 60), u_gate_control/u_sync_rst/stage[2]$_DFF_P_/CLK; 1 of 5218 pins over
   SIGNOFF FAIL doppler_tracker (not signed off): 25 passed; failed: slack, clocks, electrical

Every other check passed, among them equivalence, the RTL match, gate-level
simulation, crossings, routing (0 router violations), DRC (0 markers beyond
the stock blocks' rules), LVS, the grid and static IR drop (0.80%).

Setup misses by 3.1 ps at SS on two butterfly endpoints. Repair at global
route ended at -0.0 ps over both corners, so extraction after detailed
route had nothing in hand. A setup margin at global route, or a repair
round on the extracted database, is the next step.

The data-slew misses all sit in the lane phase sum. One 267-pin net there
(the router warned of it as ``u_lanes/u_phase_gen/_0831_``) reaches 827 ps
at SS against the 320 ps Liberty limit. ``repair_design`` ran at placement,
after the tree and at global route and left it, because the net is a
constant: a ``TIELOx1`` drives all 266 inputs (and a ``TIEHIx1`` drives 256
in the capture buffer). Global placement now runs ``repair_tie_fanout``,
which gave 1,784 tie cells and no signal net over 150 pins on the placed
database. That change has not been routed or signed off yet.

The clocks check reads 110.7 ps of slew at TT on one ungated clock pin,
the reset synchronizer's last stage, which hangs on a slew buffer. The
flow's own clock report on the same routed database read 10 ps on that pin
and 43 ps at worst over every tree pin.

Correction, found after this run: the flow's own clock and timing reports
ran ``extract_parasitics`` but never read the result back as a SPEF, so
OpenSTA timed them without wires. The clock report's figures below (trunk,
insertion, skew) and the per-gate latencies that the trunk plan took from
it are therefore low and are superseded by later runs. Read with sign-off's
SPEF, the same report gives 110.7 ps on the synchronizer pin, as sign-off
does. The pin hung 110 um from its slew buffer, which stood at the centre
of ten slow pins, nine of them at the far side of the block. Commit
``04c20d2`` reads the SPEF back and groups slow pins by location.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree, SS, placement estimate
     - skew 57.8 ps, insertion 300.4 ps, trunk 86.6 ps
   * - repair, SS and FF
     - 512 buffers on the scan enable, 10 setup buffers, 4,181 hold buffers; setup +4.9 ps, hold +14.7 ps
   * - global route
     - no overflow (M2 43.6%); before repair setup -52.4 ps, TNS -385.7 ps; after, setup -0.0 ps, hold +9.4 ps
   * - detailed route
     - 32 min on 8 threads, 20.9 GB peak; violations 20,606, 3,207, then 0 by the fifth iteration
   * - fill and GDS
     - filler of each Vt, GDS streamed with the SRAMs as empty cells

.. list-table:: Sign-off figures, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - -3.1 ps
     - +250.2 ps
     - +387.7 ps
   * - hold WNS, func
     - +22.1 ps
     - +13.4 ps
     - +8.0 ps
   * - setup WNS, shift
     - +5,339 ps
     - +5,466 ps
     - +5,535 ps
   * - hold WNS, shift
     - +22.1 ps
     - +13.4 ps
     - +8.0 ps

The layout holds 66,254 placed cells, 8,844.8 um2 of standard cells and
2,598.3 um2 of SRAM on a 168.210 x 120.150 um core (57.1% with taps), with
331,015 um of signal wire. Power on the sustained workload is 52.8 mW, of
which 34.4 mW is the SRAMs' stated power (an estimate, as their views are
typical only). ``make clock_report`` passed in every mode and corner:
trunk 51.0 ps, insertion 213.5 ps and skew 71.1 ps at SS, read without
wire parasitics (see the correction above). ``make views`` wrote the GDS, LEF, SS and FF Liberty,
netlist, SPEF and both modes' SDC.

Not run in this session: ``make signoff`` from a clean clone, which takes
about two hours, and ``scripts/scan_shift.sh`` and ``scripts/power_ratio.sh``
on this database.
