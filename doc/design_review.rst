Design review
=============

The plan of the Doppler tracker was reviewed against its requirements by
reading and arithmetic: concrete cases were worked through the plan step by
step, and its budgets were recomputed. The table keeps each fault that could
be shown with a failing case, the fix that the specification now carries,
and the test or run that covers it. Bench runs are named by their plusargs
(``test=gating`` is the run ``+test=gating``). The status of each test is in
the README's table of results.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All regions are stopped at the end of a pass and the processor reads
       the peak. The status transfer ends in a stopped region, ``reg_ack``
       never rises, and the port can no longer carry the write that would
       reopen the regions.
     - high
     - Every read is answered from clk_reg copies. Regions push their status,
       and the loop region closes only after its last push is complete.
     - ``test=gating`` (reads with the gates closed, then reopen)
   * - 2
     - Twiddles are loaded at boot while the search region is stopped, or
       while ``rst_samp_n`` is still held. The store gets no clock edge or is
       reset, yet the write is acknowledged, and every search runs on
       unknown twiddles.
     - high
     - A clk_samp write is acknowledged only after it takes effect. A write
       to a stopped region opens it for the load. No clk_samp write is
       acknowledged while clk_samp is in reset or being replayed.
     - ``test=boot``
   * - 3
     - The lanes close while ``in_valid`` is high, or within the pipeline
       depth after it falls. ``out_valid`` stays high with a stale word, old
       words and errors replay on reopen, and a half-written capture block is
       finished with the next pass's samples.
     - high
     - A region closes only after it has drained. Every opening clears its
       valid bits, capture and transform control and the error pipeline.
     - ``test=gating``
   * - 4
     - ``rst_samp_n`` pulses mid-pass after several offload steps. An
       accumulated laser offset held in clk_samp is cleared while the laser
       stays where it was, and the next transfer moves the laser by about
       1.8 GHz.
     - high
     - The laser port holds the accumulated offset in the clk_tune domain,
       and the offload sends steps, never absolute values.
     - ``test=laser``
   * - 5
     - A residual of +999 MHz puts the fourth-power line between bins 511
       and 512. Bin 512 reads as -1 GHz, the loop locks 2 GHz off (90 degrees
       a symbol, invisible to QPSK), and later offloads go the wrong way.
     - medium
     - Bin 512 is resolved within the same search by its larger neighbour
       (bin 511 means +1 GHz, bin 513 means -1 GHz). The retry search of the
       plan was removed, because a shift of the NCO moves both candidates
       alike and cannot decide (case 12).
     - ``test=search`` (±995 and ±999.5 MHz)
   * - 6
     - The residual reaches the threshold near 1 GHz and about 1 GHz is
       handed to the laser at once. With a nine-cycle loop the step gives
       tens of radians of phase error, and a compensating NCO step would
       have to match the laser to the nanosecond. The loop slips.
     - high
     - The offload sends 244 kHz steps at a bounded rate while the residual
       is beyond the threshold, with no NCO compensation. The loop absorbs
       each step.
     - ``test=laser`` (laser delays of 0.1 and 1 us)
   * - 7
     - One pass ends near -4.5 GHz with about -4 GHz in the laser and the
       next starts near +4.5 GHz. Nothing retunes the laser, so the first
       capture sees about 8 GHz of offset. A 20-bit offset at omega's top
       bits reaches only ±4 GHz.
     - high
     - The processor writes a laser preload before the first capture. The
       laser offset LSB is 15.26 kHz, so 20 bits reach ±8 GHz.
     - ``test=laser`` (two passes back to back)
   * - 8
     - The ungated leaf is clocked early (85 ps) against regions at 285 ps:
       200 ps of skew on every path between them, and about 1,400 hold
       buffers at FF on held configuration bits.
     - high
     - The ungated leaf is balanced to the regions' latency and holds only
       the enables, drain state and synchronizers. Configuration is held in
       the region that uses it.
     - ``make clock_report`` on the routed database (run
       ``full_986d5e7``): the ungated leaf's mean latency is 256.6 ps at SS
       against 253.1 to 259.0 ps for the regions, and sign-off's hold
       checks pass in both modes at every corner
   * - 9
     - Each gate's tree is built to its own sinks. Mean latencies differ by
       about 80 ps, and by about 105 ps with the spread inside a region,
       against a skew limit of 80 ps.
     - high
     - A balancing stage after clock tree synthesis adds delay at the faster
       gates until every region matches the deepest.
     - ``make clock_report`` (run ``full_986d5e7``): region means within
       5.9 ps at SS, skew 56.3 ps at SS, 52.0 ps at TT and 52.7 ps at FF
   * - 10
     - Port driver, trunk, gate and a balanced region tree give 330 to
       345 ps at the flops. The 25 fF SRAM clock pins on ordinary leaves add
       about 23 ps, which gives 355 to 370 ps against 350 ps.
     - high
     - SLVT trunk and upper tree levels, SRAM clock pins on leaf buffers of
       their own at the region's latency, budget 75 + 35 + 210 = 320 ps.
     - ``make clock_report`` (run ``full_986d5e7``): insertion 282.0 ps at
       SS, SRAM clock pins 261.6 to 273.0 ps; sign-off's clocks check
       passes, clock-pin slew at TT included
   * - 11
     - Late in a pass omega sits at the offload threshold. The beam fades
       for 10 ms, the loop coasts and rho carries omega further out. A step
       every 16,384 cycles sends 149 MHz of steps that nothing brings back,
       and lock is lost when the light returns. A slow laser overshoots in
       the same way.
     - high
     - Steps are sent only while the loop is locked and samples arrive, at
       most one per ``OFFLOAD_INTERVAL`` (normally 1.72 ms, twice the rate
       that 70 MHz/s needs). A laser that settles slowly still receives the
       steps sent in its settling time (about 2.8 MHz for 20 ms); this is
       stated in the specification and not removed.
     - ``test=laser`` (fade)
   * - 12
     - A residual of +999.5 MHz peaks at bin 512. The planned retry with the
       NCO shifted by 250 MHz reads the same -1 GHz, because any shift moves
       both candidates equally, and it takes two searches (11,208 cycles
       against 6,000).
     - high
     - The retry was removed; bin 512 is resolved by its neighbours (case 5).
     - ``test=search``
   * - 13
     - A search is requested and ``in_valid`` falls after 60 of 128 capture
       words. Closing the search region waits for the capture to finish,
       which never happens, so the close write is never acknowledged and the
       port hangs for the next pass.
     - high
     - A close aborts any capture or transform, lets issued SRAM writes
       finish and closes within a stated bound. The lanes close by masking
       ``in_valid`` and draining for the pipeline depth.
     - ``test=gating``
   * - 14
     - Between passes the processor writes the preloads to the stopped loop
       region. The write waits for the region to restart, but the restart
       needs a gate-control write that the port cannot accept. The port
       hangs.
     - high
     - A write to a stopped region opens it for four cycles for the load
       and closes it again, so it completes without a restart.
     - ``test=gating``
   * - 15
     - ``rst_reg_n`` is asserted while a laser preload crosses to clk_tune.
       The held data clears before the clk_tune end has finished, and
       clk_tune can load a value that is changing or zero. The laser jumps
       by gigahertz although clk_tune was not reset.
     - high
     - Held data registers of every crossing have no reset and change only
       while the handshake is idle at both ends. Only request and
       acknowledge state is reset.
     - ``test=laser`` (clk_reg reset during a preload), ``test=resets``
   * - 16
     - ``rst_samp_n`` is pulsed alone mid-pass. The reset reaches the copies
       of the gains and the search window inside the regions, which are
       loaded again only by a new write, while the register file still reads
       back the old gains. The loop runs with zero gains and never tracks.
     - high
     - After either reset the register port replays every configuration
       register to clk_samp before it acknowledges any clk_samp access.
     - ``test=resets``

Release 1.1: sticky loss of lock
--------------------------------

The plan of the 1.1 change (*Release 1.1 change plan: sticky loss of lock*)
was reviewed in the same way, against the requirements and the plan alone, by
working cases edge by edge. The table keeps each finding with its failing case,
the fix now in the plan and the specification, and the test that covers it.
Where the review assumed a 1.0 behaviour that the plan did not state, the fix
states it and says why the case cannot occur.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The plan did not say how ``word_advance`` and ``lanes_mask`` line up.
       With a copy of the mask that reaches the loop a cycle late, every lanes
       close made while locked would set the flag, and a one-cycle
       ``in_valid`` gap just before a close could count either way.
     - high
     - The plan states the alignment: the word of a cycle is ``in_valid`` and
       ``~lanes_mask`` of the cycle before, and the loss term reads the mask of
       its own cycle from the same gate control register, so a lanes close is
       never a loss and a gap in the cycle before the close counts as the
       close.
     - ``test=gating`` (lanes close while locked)
   * - 18
     - The ECO gave each new flop the clock of the nearest flop of its unit.
       A unit that holds flops on two branches (gated and ungated) could give
       ``lost_pending`` an ungated leaf, so that it sees edges while the loop
       region is closed.
     - high
     - Each new flop takes the leaf of the nearest 1.0 flop on the same clock
       net of the patched synthesis, chosen after placement, and the stage
       reports the root gate of each chosen leaf.
     - ECO report (``runs/eco_1_1.rst``), equivalence and gate simulation
       of the 1.1 netlist
   * - 19
     - The new gates load ``lanes_mask``, ``loop_close_request``, the vote
       count and ``LOCK_LEVEL``; a long branch can make a 1.0 path miss,
       and the plan repaired only the new paths.
     - high
     - The repair step times every path of both modes on extracted wires and
       stops if a path that the ECO did not touch misses; it may buffer only
       nets that the ECO touched. Sign-off times the whole layout.
     - sign-off slack of the 1.1 layout, before-and-after table
   * - 20
     - A fall on the edge where the close request rises, with the close push
       launched on that edge, would leave ``lost_pending`` set in the closed
       region, and the next pass would push a loss from before a reset.
     - medium
     - Not possible: the close push is marked on the edge after the request
       rises and launches no earlier than the cycle after that, so it carries
       the loss. The plan states the edges.
     - ``test=gating`` (losses around the close)
   * - 21
     - If the gates were closed during ``rst_samp_n``, ``lost_pending`` would
       keep a loss across the reset.
     - medium
     - Not possible: the gates are held open while the reset is asserted (1.0
       rule, 64 ns minimum), so the reset clears ``lost_pending``. Stated.
     - ``test=resets``
   * - 22
     - A region that closed with ``locked`` at 1 reopens; if the clear came a
       cycle late, the missing word of the first cycle would count as a gap.
     - medium
     - Not possible: the enable and the clear rise on one edge, and the first
       gated edge sees the clear. Stated.
     - ``test=gating`` (an opening before the samples resume)
   * - 23
     - After ``rst_reg_n`` a real loss before the replay closes the loop is
       reported, so a read after the replay may return 1; after
       ``rst_samp_n`` the loop runs while the replay rewrites its registers,
       and a lock gained and lost then is reported.
     - medium
     - Stated as outcomes: the first read after ``rst_reg_n`` returns 0 unless
       a loss arose after ``reg_ready_s`` rose; software clears the flag once
       ``STATUS.replay_busy`` is low.
     - ``test=resets``
   * - 24
     - A push with a loss launched just before a short ``rst_reg_n`` could be
       taken after the reset.
     - medium
     - Not possible within the 64 ns minimum reset: the request drops two
       clk_samp edges after ``reg_ready`` falls, and the register port sees it
       low two clk_reg edges later. Stated.
     - ``test=resets``
   * - 25
     - The ``lost_pending`` input runs through the vote compare and a route
       from the gate control leaf at 1 GHz, with no budget.
     - medium
     - Measured on the routed 1.1 layout; the fallback (one more register
       stage) is kept in reserve.
     - sign-off slack at SS, worst-path report of the 1.1 layout
   * - 26
     - A generated name for the bit-81 flop would fall outside the qualified
       crossing ``*status_data`` of sign-off.
     - medium
     - New flops keep the names of the patched synthesis
       (``status_data[81]``); the crossing paths keep the 1 ns bound of the
       constraints.
     - sign-off crossings and slack of the 1.1 layout
   * - 27
     - Repair could have renamed or rebuffered the 1.0 nets that the ECO taps.
     - medium
     - Each 1.0 net is found by its driver's cell and output pin; a driver
       that the 1.0 database lacks stops the stage. Sign-off's equivalence
       check proves the ECO'd netlist against the patched synthesis.
     - sign-off equivalence of the 1.1 layout
   * - 28
     - Fill cells and reconnected 1.0 cells were not in the frozen table.
     - medium
     - Fill is taken out and put back; the first run shows how sign-off counts
       it. The new flops are listed as clock-tree sinks under ``except``.
     - sign-off frozen check
   * - 29
     - A partitioned 1.0 would need a new partition pin for bit 81.
     - medium
     - Not the case: 1.0 is one flat block. Stated.
     - sign-off frozen ``pins``
   * - 30
     - "A loss not yet pushed" did not say whether pushed means launched or
       taken.
     - low
     - Pushed means loaded at a launch; a push in flight at ``rst_samp_n`` is
       taken or dropped, as for the other status words. Stated.
     - ``test=resets``
   * - 31
     - New scan flops: reset style, scan enable and hold on the cut links
       were open.
     - low
     - ASAP7 scan flops have no reset pin and the design resets
       synchronously; SE comes from the neighbour's net; the chain check
       runs through every chain of the 1.1 netlist.
     - ``scripts/scan_shift.sh`` on the 1.1 layout
   * - 32
     - "A fall in the cycle in which the close request rises" read two ways.
     - low
     - Restated by edges: a fall on edge k is a loss, on edge k+1 it is not.
     - ``test=gating``
   * - 33
     - A close withdrawn during the drain had no outcome.
     - low
     - The close completes and the region reopens with a clear (1.0
       behaviour); no loss. Stated.
     - not tested: no bench run withdraws a close during its drain
   * - 34
     - The read on a take edge and the first read after ``rst_tune_n`` had
       no row.
     - low
     - Rows added.
     - ``test=registers`` (a clear one edge before, on and after the take
       edge), ``test=resets`` (``rst_tune_n``)
   * - 35
     - The latency said "twice the push period" for a fall on a launch
       cycle; the bound is one period.
     - low
     - One bound: 4,096 loop cycles plus three clk_reg cycles.
     - ``test=lanes`` (gaps before, in and after a launch cycle)
   * - 36
     - ``lock_lost`` named both the detector's loss term and the register.
     - low
     - The term is ``lock_loss``; the register is ``lock_lost``.
     - review of the patch
   * - 37
     - Found by the bench while the 1.1 tests were written: after
       ``rst_reg_n`` the replay restores ``LOCK_LEVEL`` (6,144) and the gains
       before its ``GATE_CTRL`` close, with the loop running. A block of
       5,774 good votes was judged low under the restored level and the
       replay's close push carried the loss, so the first read after the
       replay returned 2 for one of 14 reset positions.
     - medium
     - A push that the register port takes while the replay runs sets no
       loss (``reg_port``: the set needs ``replay_pending`` low). The plan,
       the specification and the interface state it.
     - ``test=resets`` (locked under a low level, reset swept across a
       push period)
