Second full run and sign-off on 986d5e7
=======================================

This run took the flow of commit ``986d5e7`` (RTL of ``3cc69bc``, the RTL
freeze) from the floorplan through global placement with tie-fanout
repair, scan stitch, trunk, clock trees, repair, global and detailed route,
the timing ECO stage, fill and GDS, all at 8 threads in the working build
folder. Sign-off then ran in full, both modes at SS, TT and FF, with
``--record``. Its lines::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  lvs          7 of 8 items passed
         fail pending/gds/wires: nothing fails under the pending row doppler_tracker:lvs:gds/wires: remove the row
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL doppler_tracker (not signed off): 27 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failure is the pending row for the GDS wire ends, which an earlier
try of this stage had needed and which this layout no longer fails; the row
was removed in ``6518255``. A clean checkout of that commit is being built
and signed off by ``make signoff``; its result is not in this record.

The three misses of the first full run are closed:

- Setup at SS is +19.5 ps (was -3.1 ps). Global route now repairs to a
  20 ps margin and repairs setup again after the hold buffers and
  legalization; it ended at +12.7 ps, and detailed route gained 6.8 ps.
- No pin is over the Liberty slew limit. Global placement's
  ``repair_tie_fanout`` gave 1,556 ``TIELO`` and 257 ``TIEHI`` cells
  in place of the two tie cells on 266 and 256 inputs.
- No clock pin is over 60 ps at TT; sign-off's worst clock slew figure is
  34.2 ps. Slow pins are now split into slew-buffer groups by location,
  and the flow's limit on placement estimates is 45 ps (16 slew buffers).

Two faults of the flow were found and fixed on the way:

- The flow's own timing and clock reports ran ``extract_parasitics`` but
  never read the result back as a SPEF, so OpenSTA timed them without
  wires. ``flow/extract.tcl`` now writes the SPEF once and the reports read
  it; they agree with sign-off (ECO stage on the first run's database:
  -3.1 ps setup, +8.0 ps hold, 279 slew misses, as sign-off read).
- The first try of the ECO stage extracted parasitics in its own session
  and wrote the database afterwards. Extraction reorders the wires, and
  that database streamed to a GDS with 14,135 ``V1.M2.EN.2``, 1,274 M2
  and M3 corner-spacing and 7 ``V1.S.3`` markers, and 12 M2 wire ends
  missing from the GDS (the sign-off run that showed them was stopped
  and is not recorded). The stage now reads a SPEF extracted in a
  separate session, and the routed database passes through unchanged
  when its slack meets the stage's targets, as here.

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Figures
   * - global placement
     - 1,556 TIELO and 257 TIEHI cells from ``repair_tie_fanout``
   * - clock tree, SS, placement estimate
     - region means 272.3 to 278.8 ps after 4 balance rounds, skew 59.5 ps,
       trunk 86.6 ps, 16 slew buffers
   * - repair, SS and FF
     - 512 buffers on the scan enable, 4 setup buffers, 4,020 hold buffers;
       setup +6.4 ps, hold +14.3 ps
   * - global route
     - no overflow; before repair setup -28.7 ps, TNS -260.1 ps; after,
       setup +12.7 ps, hold +9.4 ps (3 setup and 93 hold buffers)
   * - detailed route
     - 39 min on 8 threads, 20.9 GB peak; violations 13,677, 2,534, 1,894,
       104, then 0 in the fifth iteration
   * - ECO, extracted at SS and FF
     - setup +19.5 ps, hold +8.8 ps, no slew or capacitance miss: no repair
   * - fill and GDS
     - filler of each Vt, GDS streamed with the SRAMs as empty cells

.. list-table:: Sign-off figures, extracted parasitics
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +19.5 ps
     - +274.5 ps
     - +403.7 ps
   * - hold WNS, func
     - +22.1 ps
     - +12.9 ps
     - +8.8 ps
   * - setup WNS, shift
     - +5,350 ps
     - +5,474 ps
     - +5,541 ps
   * - hold WNS, shift
     - +22.1 ps
     - +12.9 ps
     - +8.8 ps

The layout holds 67,879 placed cells, 8,912.1 um2 of standard cells and
2,598.3 um2 of SRAM on a 168.21 x 120.15 um core (57.4%), with 330,446 um of
signal wire and 670,903 vias. Sign-off reads 0 DRC markers beyond the 17
rules that the stock cells break too, 0 router violations, static IR drop
0.80% (5.6 mV), clock latency 234.7 ps (mean, SS), clock skew 52.9 ps and
port skew 24.8 ps. Power on the sustained workload is 52.8 mW, of which
34.4 mW is the SRAMs' stated power (an estimate, as their views are
typical only) and 1.2 mW leakage.

The project's own scripts on the same database, with ``build/flow/db/final.spef``:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock_report``
     - PASS in both modes at SS, TT and FF: trunk 77.4 ps, insertion
       282.0 ps, skew 56.3 ps at SS (``doc/trunk_plan.rst`` has the tables);
       worst slew on any tree pin 146.7 ps at TT at one leaf buffer's input,
       no clock pin over 60 ps
   * - ``make final_shares``
     - gated share 98.94% (4,561 of 4,610 clk_samp flops), SLVT 0.79% of
       66,066 cells
   * - ``make timing``
     - func SS: setup +19.5 ps, hold +22.1 ps (the flow's SS-only session)
   * - ``scripts/scan_shift.sh``
     - PASS, all 18 chains of the final netlist
   * - ``scripts/power_ratio.sh``
     - PASS: link-down standard cells 1.005 mW against 26.283 mW at full
       load, ratio 3.8% (limit 15%), SRAMs left out; gated share 98.94%

Weaknesses seen in this run and not repaired: one leaf buffer input of the
lanes tree (``clkbuf_leaf_110_clk_lanes/A``) has 146.7 ps of slew at TT,
below every limit that applies to it but large for a clock net; the SRAM
clock pins ended on slew buffers (``clk_slew_buffer_10`` to ``15``) hung
from their own SRAM leaf buffers.
