Clock trees and global route on the placed design of aaf3f75
==============================================================

This run took the placed database of commit ``aaf3f75`` (the placement run)
through the clock trees, timing repair and global route, to try the new
stages before the whole flow was run again on the current RTL. Latencies
are late arrivals at SS with placement estimates and the clock wire RC of
M5, the port driver counted.

Three faults of the first clock tree script were found and fixed here.

The ungated leaf got no tree. The tree builder printed::

   [WARNING CTS-0105] Net "clk_ungated4413" already has clock buffer clk_ungated_tap4416. Skipping...

It skips a net whose driver is one of its own buffer types, and the tap was
the same ``BUFx12f_ASAP7_75t_SL`` as the root buffer. The tap is now a
``BUFx16f_ASAP7_75t_SL``, and the tree builder then built a two-level tree on
the 49 flops (worst clock-pin slew there fell from 111 ps at SS, on a hand
grouping tried in between, to a normal leaf).

The SRAM clock pins were late. Hung on a sibling of the nearest search leaf,
they arrived 21 to 58 ps after the mean of the search flops (312.5 ps at
bank 3 against a mean of 253.8 ps), because the sibling's input net is long
and the two 25 fF pins load it. Each SRAM buffer is now moved one level up
the tree when it is more than 8 ps late, and the move is kept only if it
brings the pins closer::

   clock tree: clk_sram_buffer_3 moved up a level, 11.1 ps from the search flops' mean instead of 58.3
   clock tree: clk_sram_buffer_8 moved up a level, -10.1 ps from the search flops' mean instead of 21.2

The balancing loop ran away. Its target was the deepest mean of each round,
and a ``BUFx2`` inserted after the leaf tap drove all 49 flops and added
70 ps, so every region then chased the leaf, up to 430 ps of mean latency in
16 rounds. Delay now goes in ahead of the leaf tap (the buffer drives one
input), and the target stays at the first round's deepest mean.

.. list-table:: Clock tree at SS, after the fixes
   :header-rows: 1

   * - Region
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Delay buffers added
   * - ungated
     - 49
     - 247.2
     - 251.2
     - 278.0
     - 4
   * - lanes
     - 1,799
     - 244.7
     - 255.2
     - 267.8
     - 0
   * - search
     - 2,264
     - 242.3
     - 257.6
     - 280.2
     - 0
   * - loop
     - 565
     - 260.0
     - 262.8
     - 266.0
     - 2

The skew across the regions and the ungated leaf was 37.9 ps, the insertion
delay 280.2 ps and the trunk 86.9 ps to each gate.

Timing repair after the tree read the constraints again with the tree
built, repaired at SS and FF together and freed the scan controls so that
shift paths got hold repair. ``repair_design`` put 519 buffers on the scan
enable, which case analysis had hidden before. Setup needed 33 buffers and
129 resized cells. Hold needed 3,931 buffers (+2.5% of area), nearly all on
scan paths from one flop's QN to the next flop's SI across leaf clusters::

   [INFO RSZ-0046] Found 3134 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3931 hold buffers.
   repair timing: setup WNS 5.5 ps TNS 0.0 ps, hold WNS 14.6 ps TNS 0.0 ps

Global route on M2 to M7 had no overflow (M2 44%, M3 31%, M4 17% used).
After the incremental repair at global route, setup was -13.5 ps on the
fourth-power products of the search, which detailed routing and extraction
are expected to recover.

.. list-table:: Before and after
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - detailed placement, ideal clocks
     - 61,506
     - 8,370.8
     - 53.6%
     - +3.0
     - 0
     - -10.2
   * - clock tree
     - 62,206
     - 8,520.7
     - 54.3%
     - 
     - 
     - 
   * - repair, SS and FF
     - 66,690
     - 8,933.3
     - 56.3%
     - +5.5
     - 0
     - +14.6
   * - global route, before repair
     - 66,690
     - 8,933.3
     - 56.3%
     - -39.9
     - -272.1
     - +3.1
   * - global route, after repair
     - 66,873
     - 8,948.5
     - 56.4%
     - -13.5
     - -36.0
     - +9.3

The run stopped at global route. The RTL had moved to ``41a01f9`` (a fix
of the fourth power's largest result), so the whole flow was run again on
it, with buffers added at the ports. Detailed route, DRC and sign-off were
not run on this database.
