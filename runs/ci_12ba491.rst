First CI run on 12ba491
=======================

The CI script (``scripts/ci.sh``, which ``.ci/run`` calls) was run in a fresh
clone of commit ``12ba491`` with an empty ``HOME``, as CI runs it. It ran the
RTL sign-off checks in the background beside the flow through global
placement and scan stitch, then the placement gate in both modes, early
sign-off on the stitched database and the floorplan check.

Before this run the placement gate (``scripts/place_gate.tcl``) was tried on
the global-placement database of the flow as it then stood, and failed::

   unconnected supply pin u_loop/u_nco/place2707/VDD
   unconnected supply pin u_loop/u_nco/place2707/VSS
   FAIL supplies: 3932 supply pins off their nets

The buffers that timing repair adds during global placement had no supply
connections until the trunk stage ran ``global_connect``. The global
placement stage now runs ``global_connect`` before it writes its database.
The same gate in shift mode first reported 9,263 unconstrained endpoints,
because OpenSTA passes no clock through an ICG whose test enable is held at 1.
The gate now holds the scan enable at the flops, as the flow's timing report
does, and leaves the gates' own test-enable pins out of the count.

In the CI run every step passed::

   --- flow through global placement and scan stitch: passed in 1007 s
   --- placement gate, func: passed in 14 s
   --- placement gate, shift: passed in 15 s
   --- signoff early on the placed design: passed in 72 s
   --- floorplan and scan targets: passed in 2 s
   --- floorplan check rejects a bad floorplan: passed in 1 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        17 of 17 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  mutants      2 of 2 items passed, 233 s
   8 passed, 0 failed

The whole run took about 20 minutes, most of it synthesis and global
placement at eight threads. The lock check read as not applicable in this
clone, because the locked files were not yet beside it when the run started;
in CI they are. The bad floorplan in ``tests/cases/floorplan_bad`` failed 25
items of the floorplan check, as it should.
