Release 1.2 layout, runs full_513c366 and full_0284e99
======================================================

Both runs continue from the routed database of run ``full_955776b``
(``runs/full_955776b.rst``), whose stages up to detailed route are those of
the current flow files. Each used ``make final views NUM_CORES=8`` in the
working build, which reran only the stages whose inputs had changed.

Run full_513c366
----------------

The timing ECO stage now takes the wires off every net after its repair,
keeping the guides, and routes the whole block in one call (commit
``513c366``). The incremental route of ``full_955776b`` had listed the same
35 violations after its second iteration (30 metal spacing and 1 on M1, 4
shorts, mostly clock-tree nets against the rails) and then stopped on
DRT-1231 in its third, on a pin about 25 um from the nearest changed cell. Only
the ECO stage ran again::

   eco: routed, setup WNS 5.9 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -3.1 ps, 0 slew and 0 capacitance misses
   eco: 21 cells added or resized
   eco: 46 nets to route again
   eco: wires of 66372 more nets taken off, their guides kept; routing every net
   [INFO DRT-0199]   Number of violations = 19834.
   [INFO DRT-0199]   Number of violations = 3061.
   [INFO DRT-0199]   Number of violations = 2195.
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

The stage took 58 min (51 min of detailed routing, 23 GB peak). Sign-off
with ``--record`` (``-j 4``, views copied from the run) passed::

   SIGNOFF PASS doppler_tracker: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off of ``full_513c366``
   * - Setup slack, func, SS / TT / FF (worst endpoint, outputs included)
     - +19.0 / +267.9 / +367.3 ps
   * - Setup slack, shift, SS (worst endpoint)
     - +5,384 ps
   * - Hold slack, SS / TT / FF (both modes)
     - +18.8 / +15.9 / +9.7 ps
   * - Workload power, IR drop (VSS, VDD)
     - 52.73 mW, 0.80%, 0.73%
   * - DRC, LVS, router violations
     - 0, clean, 0
   * - clk_samp insertion delay, skew (SS, ``make clock_report``)
     - 296.8 ps, 65.4 ps
   * - Worst clock-path transition, SS / TT / FF
     - 60.3 / 55.3 / 55.8 ps

The own scripts ran beside it. The clock report (six mode-corners), scan
shift, view check with its bad views, timing and power ratio (3.5%, 0.932
of 26.372 mW, with its bad input failing) passed. The floorplan check
failed::

   FAIL chain_leaves: 1 chains visit a clock leaf more than once 9

Chain 9 ends in the ungated region, whose last leaves hold only
synchronizer stages. The scan order stage had moved the last other flop of
the chain (``u_gate_control/enable[0]``) alone behind them, so the chain
went back to that flop's leaf. The stage now moves that flop's whole leaf
run to the end, with the flop last (commit ``0284e99``). On the stage's new
output the check passes, with every leaf one run and no chain ending on a
synchronizer stage. The targets after ``make check`` in the same command
(chain order on the stitched chains, final shares, hold buffers, path
reports) did not run on this layout. Its views and figures were not kept.

Run full_0284e99
----------------

The flow of ``0284e99`` ran again from the scan order stage (the stages
before it are those of ``full_955776b``). Chain 9 now ends with the leaf
run of ``u_gate_control/enable[0]`` and visits 24 leaves in 23 steps::

   scan order: chain 9 holds 288 flops on ungated, 23 leaf changes, 1 region crossings
   repair timing: setup WNS 7.0 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
   global route: setup WNS -1.2 ps TNS -1.2 ps, hold WNS 3.7 ps TNS 0.0 ps
   eco: routed, setup WNS 5.5 ps TNS 0.0 ps, hold WNS -9.3 ps TNS -10.1 ps, 0 slew and 0 capacitance misses
   eco: 23 cells added or resized
   eco: wires of 66366 more nets taken off, their guides kept; routing every net

Global routing had no overflow. Detailed routing took 55 min and ended with
no violation after 8 iterations, and the timing ECO stage took 51 min and
ended with none after 7 (19,827, 3,084, 2,083, 100, 7, 7, 0). Sign-off with
``--record`` (``-j 8``, views copied from the run) passed::

   SIGNOFF PASS doppler_tracker: 29 passed; not applicable: frozen, antenna, levels, faults, record

The views, ``runs/signoff.csv`` and the layout picture were committed from
this run, and sign-off with ``--release`` ran on the same build after that
commit (section below).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full_513c366``
     - ``full_0284e99``
   * - Setup slack, func, SS / TT / FF (worst endpoint, outputs included)
     - +19.0 / +267.9 / +367.3 ps
     - +17.7 / +273.2 / +367.1 ps
   * - Setup slack, shift, SS (worst endpoint)
     - +5,384 ps
     - +5,383 ps
   * - Hold slack, SS / TT / FF (both modes)
     - +18.8 / +15.9 / +9.7 ps
     - +18.2 / +15.5 / +9.2 ps
   * - Workload power, IR drop (VSS, VDD)
     - 52.73 mW, 0.80%, 0.73%
     - 52.72 mW, 0.80%, 0.73%
   * - clk_samp insertion delay, skew, trunk (SS, ``make clock_report``)
     - 296.8 ps, 65.4 ps, 78.3 ps
     - 297.7 ps, 64.4 ps, 80.3 ps
   * - Worst clock-path transition, SS / TT / FF
     - 60.3 / 55.3 / 55.8 ps
     - 59.2 / 54.8 / 55.3 ps
   * - Hold buffers (shift paths only, functional)
     - not run
     - 758 (24, 734)
   * - Floorplan check
     - FAIL ``chain_leaves`` (chain 9)
     - PASS

Every own script passed on this layout: the floorplan check, the chain
order check on the stitched chains (which fails as it must), final gated and
SLVT shares, hold buffers, path and gate reports, the clock report in six
mode-corners, the view check with its bad views failing, scan shift through
all 18 chains, the layout picture, timing, and the power ratio
(3.5%, 0.932 of 26.366 mW, with its bad input failing).

Release sign-off
----------------

With the views, record and picture committed (``9f00fc8``), ``signoff run
signoff/doppler_tracker.toml --release -j 8`` on the same build passed,
with the ``record`` check comparing the run's figures with the committed
file::

   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS doppler_tracker: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` on a clean clone was not run for this layout. A clean
clone of ``513c366`` was started and stopped at its global route when the
floorplan check failed on run ``full_513c366``.
