make signoff on 4ce847b
=======================

``make signoff NUM_CORES=8`` cloned commit ``4ce847b`` into an empty build
folder, built it from synthesis to GDS and the hand-off views, ran
``signoff run signoff/doppler_tracker.toml`` in full (both modes, SS, TT
and FF), and then the project's own scripts on the final layout. The whole
target took about 1 h 41 min, of which detailed route took 37 min (21.5 GB
peak). It ended with ``signoff: PASS``.

Sign-off's lines::

   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS doppler_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other passing checks (size, structure, grid, macros, parasitics,
corners, exceptions, constrained, sdc, rtl, goals) are left out above. The
``record`` check compared the run's figures with ``runs/signoff.csv``, written
by run ``full_986d5e7``, and all 27 agree.

The ``lock`` check was not applicable in the clean clone, because no lock
folder lies beside it, so the locked limits were not compared there. ``signoff run ... --only lock`` in the working
checkout of the same commit passed (2 of 2 items).

The layout is the same as run ``full_986d5e7``'s. The final DEF is
byte-identical, and every figure below equals that run's. The GDS differs
only in its bytes, not in any figure, so ``runs/layout.png`` stands.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +19.5 / +274.5 / +403.7 ps
   * - Setup slack, shift, SS
     - +5,350 ps
   * - Hold slack, SS / TT / FF
     - +22.1 / +12.9 / +8.8 ps
   * - Clock latency (mean clk_samp, SS), skew, port skew
     - 234.7 ps, 52.9 ps, 24.8 ps
   * - Clock-pin slew (sign-off)
     - 34.2 ps
   * - Placed cells, cell area, utilization
     - 67,879, 8,912.1 um2, 57.4%
   * - Wire, vias
     - 330,446 um, 670,903
   * - DRC, router violations
     - 0, 0 (19,567 markers in 16 rules that stock blocks break too, not judged)
   * - Static IR drop
     - 0.80% (5.6 mV)
   * - Power on the workload
     - 52.8 mW (34.4 mW SRAMs, 1.2 mW leakage)
   * - Coverage, lines and branches
     - 98.9%, 98.4%
   * - Mutants, all and control
     - 30 of 30, 19 of 20

The project's scripts on the same final layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock_report``
     - PASS in func and shift at SS, TT and FF. Trunk 77.3 to 77.4 ps at SS,
       insertion 282.0 ps at SS (limit 350), skew 56.3 / 52.0 / 52.7 ps at
       SS / TT / FF (limit 80)
   * - ``make check``, ``make final_shares``
     - floorplan PASS, gated share 98.94% (4,561 of 4,610), SLVT 0.79% (522 of 66,066)
   * - ``scripts/scan_shift.sh``
     - PASS, all 18 chains of the final netlist
   * - ``scripts/power_ratio.sh``
     - PASS, 1.005 mW idle against 26.283 mW at full load, ratio 0.038
       (limit 0.15); its bad idle activity fails as it must

Notes and weaknesses
--------------------

- Equivalence passes, but sign-off says that 1 of 17,214 compare points
  (``u_reg_port.cfg_addr[5]``) rests on 20,000 random cycles and not on a
  proof.
- DRC ran on 47 of the die's 234 windows, as sign-off draws them.
- The clock report's worst tree-pin slew is 147.2 ps at SS and 146.7 ps at
  TT, at the input of ``clkbuf_leaf_110_clk_lanes``. No limit binds a
  tree-internal pin (the SDC sets no clock-path transition). Eight far
  lanes leaves were moved up a level by the trim step and hang 50 um from
  the upper net's driver. Two changes to the tree stage were tried in the
  working build at the clock-tree stage and not kept. Taking those moves
  back where the upper net got slower left the leaves on a level-3 net
  whose far inputs then read 180 ps at TT on placement estimates, and
  global route lost 4.7 ps of setup and 2.5 ps of hold. A buffer beside
  each far group of tree inputs over 80 ps (27 buffers) raised the skew at
  the tree stage from 59.5 to 75.8 ps. A proper cure needs a deeper lanes
  tree.
- Control mutant 100 survives: ``cfg_load`` held at 1 in the search
  window's load (``peak_picker.v``, line 30). The window register then
  loads ``cfg_data`` as soon as ``cfg_addr`` reads 8 in clk_samp, a few
  cycles before the load strobe. The held address and data change only
  when the register port starts a transfer, so the copy never takes a
  value that was not written. The difference shows only when a search's
  last pass begins between the two moments. The interface leaves exactly
  that free: a search during a ``SEARCH_WINDOW`` write uses the old or the
  new value. A port-level test therefore cannot tell the mutant from a
  legal design. A bench assertion on the internal register cannot be
  compiled either, because the mutants run on a flattened netlist and
  gatesim on the final netlist, where the hierarchy is gone. No better
  test was written.
