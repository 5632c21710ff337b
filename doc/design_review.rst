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
