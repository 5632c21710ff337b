Release 1.0 on 6d1766c
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` cloned commit
``6d1766c`` into an empty build folder, built it from synthesis to GDS and
the hand-off views, compared the lock in the source checkout, ran
``signoff run signoff/doppler_tracker.toml --release`` (both modes, SS, TT
and FF), and then every own script on the final layout. The target took about
2 h 4 min (detailed route 36 min at 20.6 GB peak; CI ran beside it for
15 min) and ended with ``signoff: PASS``.

The working run ``full_6c15fa3`` (``make final views`` in the working build
with the flow of ``6d1766c``, then ``signoff run ... --record``) came first.
It wrote the committed views and ``runs/signoff.csv``, and passed every
sign-off check but ``rebuilt``, since no views were committed yet.
The final DEF of run ``release_6d1766c`` is byte-identical to the working
run's, and the abstract and both timing models that it built equal the
committed ones byte for byte. The own scripts' figures below were read on
both layouts.

Sign-off's lines::

   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS doppler_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock, compared by the same target in the source checkout (``signoff
run ... --only lock`` with its own output folder)::

   PASS  lock         2 of 2 items passed

The tool's own wording of the first line names the folder it looked for,
and is shortened above. ``rebuilt`` found the committed abstract and models equal to those just
built, and ``record`` found all 27 figures equal to ``runs/signoff.csv`` of
the working run.

Hold buffers on scan paths
--------------------------

``scripts/hold_buffers.tcl`` counts the repair's hold buffers by the pins
they finally feed. The layout of run ``signoff_4ce847b`` held 3,862: 2,616
on shift paths only, 913 on functional paths only and 333 on both. Its
chains were stitched by location stripes before the clock tree existed, and
1,945 of the 5,200 flop-to-flop links joined flops on two different leaves,
which carried 1,548 hold buffers. The other 1,382 sat on links within one
leaf. Their hold slack at FF on placement estimates was 10 to 15 ps, under
the flow's 15 ps hold margin, which was set for functional paths.

Two changes fix it at its causes. A stage after the clock tree
(``flow/scan_order.tcl``) cuts the 16 ``clk_samp`` chains from the regions
laid end to end (search, lanes, loop, ungated), so each chain stays in one
region or crosses once into the next (chains 9, 11 and 15 cross once), and
orders each chain's leaves from the latest clock arrival to the earliest,
with every leaf's flops together. A step to a new leaf then launches no
earlier than it captures. The 18 chains and their ports are kept, with 288
or 289 flops on each ``clk_samp`` chain. The crossings needed no lockup
latch, since the few hold buffers there suffice. Hold repair now runs twice:
the functional paths with the SI checks disabled and the 15 ps margin, then
the SI checks with 5 ps. On run ``signoff_4ce847b``, the FF hold slack of
the 5,218 scan links moved from the placement estimate to sign-off by
+0.3 ps on average and by less than -5 ps on 1% of them, and the later
stages repair the rest on routes and on extracted wires.

The floorplan check now traces each chain's clock leaves and roots once a
tree exists. It passes on the reordered chains, and it fails on the chains
as stitched before the tree (``make check_chain_order_bad``: 18 chains
visit a leaf more than once, 16 cross between roots more than once).

Clock-path transition
---------------------

The specification now limits the transition at every pin of the clock
paths to 100 ps at every corner and in both modes (10% of the clk_samp
period), and both SDCs set it with ``set_max_transition -clock_path``.
``scripts/clock_report.tcl`` reads it from the constraints and checks every
pin from each clock port through the trunk, the root gates, the ungated tap
and every tree, SRAM and slew buffer to the flop and SRAM clock pins.

In run ``signoff_4ce847b`` the worst pin read 147.2 ps at SS, because the
tree step had moved eight lanes leaves up a level onto a net whose driver
stood about 50 um away, and each last-level net of the lanes tree drove
about fifteen leaves over up to 110 um. The tree step now moves no leaf.
Where a level of a region's tree reads over 80 ps at SS on placement
estimates, every net of that level in the region is split into location
groups of at most four loads with a buffer beside each, so all sinks stay at
one depth (lanes level 3, search level 4 and the ungated leaf's level 1).
Each SRAM gets one ``BUFx16f``, which drives its 25 fF clock pins alone, in
place of a ``BUFx12f`` followed by a ``BUFx6f`` slew buffer.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_4ce847b``
     - ``release_6d1766c``
   * - Hold buffers (shift only, functional only, both)
     - 3,862 (2,616, 913, 333)
     - 733 (17, 716, 0)
   * - Scan links within one leaf, between two leaves
     - 3,255, 1,945
     - 4,886, 314
   * - Logic, buffer and clock cells (without taps, fill, ties)
     - 66,066
     - 63,517
   * - Placed cells (sign-off, with tie cells)
     - 67,879
     - 65,330
   * - Standard-cell area (sign-off)
     - 8,912.1 um²
     - 8,744.8 um²
   * - Power on the workload, clock share
     - 52.8 mW, 2.53 mW
     - 52.6 mW, 2.71 mW
   * - Link-down ratio
     - 3.8%
     - 3.6%
   * - clk_samp skew (``make clock_report``, SS; sign-off)
     - 56.3 ps; 52.9 ps
     - 50.4 ps; 33.3 ps
   * - Insertion delay (latest sink, SS)
     - 282.0 ps
     - 277.1 ps
   * - Worst clock-path transition, SS / TT / FF
     - 147.2 / 146.7 / 153.2 ps
     - 81.5 / 77.6 / 78.8 ps
   * - Clock-pin slew at TT (sign-off)
     - 34.2 ps
     - 30.7 ps
   * - Setup WNS, func, SS
     - +19.5 ps
     - +24.9 ps
   * - Hold WNS, FF
     - +8.8 ps
     - +8.8 ps

Clock power rose by 0.18 mW with the split levels, while the hold buffers
and their area went. The hold buffers were 3.19% of the standard-cell area
before and are 0.62% now.

Worst paths
-----------

``make path_reports`` lists the five worst endpoints with OpenSTA's path
objects. The five worst setup endpoints at SS in func all start at
``u_search/u_control/select_x_bank[1]``, the bank-select register of the
transform store, and end in the butterfly's registers:

.. list-table::
   :header-rows: 1

   * - Slack
     - End (``u_search/butterflies[0].u_butterfly/``)
     - Depth (buffers, inverters)
     - Cell, wire (ps)
   * - +24.9
     - ``z_1[16]``
     - 19 (1, 1)
     - 826.0, 72.1
   * - +25.6
     - ``upper_1[14]``
     - 21 (1, 1)
     - 832.0, 61.5
   * - +25.6
     - ``z_1[17]``
     - 19 (1, 1)
     - 820.5, 72.0
   * - +27.4
     - ``upper_1[15]``
     - 21 (1, 1)
     - 824.4, 61.3
   * - +33.2
     - ``x_1[15]``
     - 21 (1, 2)
     - 823.6, 61.6

Cell delay dominates each. The select register drives the read multiplexers
of all four banks through one ``BUFx10`` (43 ps, then 41 to 43 ps of wire to
the ``OA211`` multiplexer cells, which take 72 to 85 ps), and the
butterfly's adder follows. The launching register also sits late in the
search tree (261.7 ps against 209 to 211 ps at capture). The next
improvement is to duplicate the select register for each pair of banks, or
decode it a cycle earlier, which removes the long high-fanout net, and to
hang it on an early leaf.

The five worst hold endpoints at FF in func are four ``scan_in`` ports into
the first flop of their chain (+6.9, +8.6, +9.0 and +9.2 ps) and one sample
input into its input register (``in_data[101]``, +9.4 ps). In shift they
are the same three ``scan_in`` paths (+8.6, +10.3, +10.7 ps), the twiddle
store's write data (``write_data[2]`` to ``wd_in[2]``, +10.3 ps) and one
scan link (``cosine_magnitude[0]`` to ``sample_delay_3[15]``, +10.8 ps).
Each is a port or a register path with three or four buffers or none,
limited by the capture clock's arrival (about 168 ps at FF) against an
input delay of 0 from the mean arrival, or by the SRAM's 50 ps hold time
from its typical-only view. The next improvement is a port budget with a
minimum input delay from the neighbour's clock-to-output, and clocking the
twiddle write registers from the SRAM's own leaf. Sign-off reads the worst
hold as +8.8 ps at FF, and the flow's own report +6.9 ps on the
``scan_in[1]`` path. Both are positive, and the cause of the difference was
not traced.

Own scripts
-----------

``make signoff`` ran each of them on the final layout of the clean build,
one after another, and each passed:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock_report``, func and shift at SS, TT and FF
     - PASS in all six. Trunk 77.5 ps, insertion 277.1 ps and skew 50.4 ps
       at SS, worst clock-path pin 81.5 / 77.6 / 78.8 ps at SS / TT / FF
       (``clk_split_buffer_306328/A``), 6,476 pins read
   * - ``make check`` (floorplan and chain order on ``10_scan_order``)
     - PASS: 53.07% and 1.400:1 at floorplan, 18 chains, none ending on a
       synchronizer's first stage, none visiting a leaf twice or crossing
       roots more than once
   * - ``make check_chain_order_bad``
     - the chains as stitched before the tree fail ``chain_leaves`` (18)
       and ``chain_regions`` (16), as they must
   * - ``make final_shares``
     - gated share 98.94% (4,561 of 4,610), SLVT 0.81% (514 of 63,517)
   * - ``make hold_buffers``
     - 733 hold buffers, 17 on shift paths only, at most 100
   * - ``make path_reports``
     - the worst paths and root-gate figures above
   * - ``scripts/scan_shift.sh``
     - PASS on all 18 chains of the final netlist, the longest 573 flops
   * - ``scripts/power_ratio.sh``
     - link-down 0.935 mW against 26.168 mW at full load, ratio 0.036 (limit 0.15), and the workload taken as idle is rejected
   * - ``make check_views check_views_bad``
     - PASS on the built views (table in the integration notes, section View check), and FAIL on the broken views at ``reg_ack`` on M4 and ``clk_tune`` without its clock attribute, as it must

CI
--

The README's test command (``.ci/run``, which runs ``scripts/ci.sh``) ran
with an empty HOME in a fresh clone of ``6d1766c`` and passed 8 of 8 in
892 s: the tools, the flow through global placement and scan stitch, the
placement gate in both modes, early sign-off, the floorplan check (the
chain order not judged there, since no tree exists yet), the floorplan
check's bad input, and the lock, design, bench, mutants and coverage
checks.

What was not run or failed
--------------------------

* The first attempt at the own scripts on the working build started three
  ``make`` commands at once in one build folder. They raced on the stage
  stamps and reran repair, global route and detailed route until they were
  stopped (one detailed route was killed with signal 9 while three ran at once). The final
  database, GDS, SPEF and views were not rewritten, and the scripts were then
  run one at a time by their own commands. ``make signoff`` runs its steps
  one after another, and the README now says to run one ``make`` at a time
  in a build folder.
* The view check prints the models' early clock-to-output and does not judge
  it, because the models carry only a late arc. It checks pin positions only
  for their edge and layer, and the GDS, SPEF and shift SDC only for their
  presence.
* ``worst_paths.tcl`` reads setup at SS and hold at FF only, and the gate
  report was read in func only.
* No lockup latch was added. The three region crossings and the ``scan_in``
  ports take a few hold buffers.
* The 716 functional hold buffers were not reduced. They sit mostly on
  register-to-register paths without logic that cross between leaves.
* The equivalence compare point on random cycles and the surviving control
  mutant stand as listed in ``runs/signoff_4ce847b.rst``; this work did not
  settle them.
