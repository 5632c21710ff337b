Doppler tracker integration notes
=================================

``doppler_tracker`` is a hard block that removes the carrier offset from the
sample stream between the timing-recovery block on its west edge and the
equalizer on its east edge. The control processor reaches its registers, and
the laser tuning controller takes its offsets, on the north edge. Its outline
is 172.53 x 124.47 um (run ``full_0284e99``). The function is given in the
*Doppler tracker specification* and the ports and registers in the *Doppler
tracker interface*.

Placement and connection
------------------------

The block's rows stop 2.16 um inside its outline on every side, and that
margin holds only the ends of pin and strap wires. The block therefore needs
no halo, and you can place chip cells up to its outline. The abstract
obstructs M1 to M7 over the whole outline, so chip signals can cross the
block only on M8 and above, where they must leave room for the supply grid
described below.

Signal pins are 24 nm wide and 84 nm deep, at least 96 nm apart. Pins on the
west and east edges are on M4 and pins on the north and south edges are on
M5. The floorplan script places each group within the region given below,
and the placer chooses the exact positions, which can move between runs.
Positions are measured from the south-west corner of the outline.

.. list-table:: Pin groups, with their positions in run ``full_0284e99``
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Region allowed
     - Position
   * - ``clk_samp``
     - west, M4
     - within 0.5 um of the middle of the edge
     - y = 62.32 um
   * - ``rst_samp_n``
     - west, M4
     - anywhere on the edge
     - y = 62.22 um
   * - ``in_data``, ``in_valid``
     - west, M4
     - within a quarter of the core height of the middle
     - y = 55.98 to 68.46 um
   * - ``out_data``, ``out_valid``
     - east, M4
     - within a quarter of the core height of the middle
     - y = 54.54 to 69.90 um
   * - ``clk_reg``, ``rst_reg_n``, ``reg_*``
     - north, M5
     - west half
     - x = 78.16 to 86.22 um
   * - ``clk_tune``, ``rst_tune_n``, ``laser_*``
     - north, M5
     - east half
     - x = 86.32 to 88.43 um
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south, M5
     - channels between the SRAM columns
     - x = 49.55 to 153.90 um

Power
~~~~~

``VDD`` and ``VSS`` are pins formed by the block's own M7 straps. The straps
run north to south over the full height of the outline, 0.544 um wide, with
17 straps of each net on a 10 um pitch. The nets alternate every 5 um, with
the first ``VSS`` strap centred at x = 4.16 um and the first ``VDD`` strap
at x = 9.16 um. You connect them from a chip-level M8 grid over the block.

The static IR drop of the block rests on an assumed M8 grid of east-west
lines at a 20 um pitch for each net, with ``VDD`` lines at y = 5, 25, ...
105 um and ``VSS`` lines at y = 15, 35, ... 115 um. Each line feeds every
strap of its net where it crosses it, which gives 102 feed points for each
net. The points are listed under ``[power]`` ``sources`` in
``signoff/doppler_tracker.common.toml``, and ``make feed_points`` writes them
there from the power grid. A chip grid that is coarser than this, or that
misses some crossings, gives a larger drop inside the block than the figures
below.

.. list-table:: Static IR drop, run ``full_0284e99``, TT, 0.7 V
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the 3% limit
   * - ``VDD``
     - 5.1 mV (0.73%)
     - 24%
   * - ``VSS``
     - 5.6 mV (0.80%)
     - 27%

The drop was computed at the power of the sustained workload, 52.7 mW in
all, with 3 mW added to each 128x64 SRAM and 1.5 mW to the 256x32 as the
specification asks. The SRAM powers are estimates, since the SRAMs have
typical views only. The specification's IR limit of 3% per rail covers the
whole path from the bumps to the cells, so the chip level and the block must
divide it between them. The block's own drop uses 0.80% on its worse rail,
which leaves 2.2% (15.4 mV at 0.7 V) for the chip's grid from the bumps to
the M8 lines over the block. Dynamic drop and the SRAMs' internal grids were
not analysed.

Clocks
------

The block has three clock pins, and every clock reaches its registers
through the block's own tree. Your chip tree must balance each clock pin
against the blocks that exchange data with it at their port registers,
because the port budgets count from the mean clock arrival at the registers.
The budgets themselves are derived in the *Doppler tracker specification*,
section Sizes and margins. For ``clk_samp`` this means the timing-recovery
block, this block and the equalizer.

.. list-table:: Insertion delay from each clock pin, run ``full_0284e99`` (ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest sink
     - Mean arrival
   * - ``clk_samp``
     - SS
     - 233.2
     - 297.7
     - 231.3
   * - ``clk_samp``
     - TT
     - 179.8
     - 232.0
     - 179.2
   * - ``clk_samp``
     - FF
     - 150.2
     - 195.4
     - 150.5
   * - ``clk_reg``
     - SS
     - 116.9
     - 127.2
     - 111.1
   * - ``clk_reg``
     - TT
     - 85.1
     - 94.6
     - 81.9
   * - ``clk_reg``
     - FF
     - 67.8
     - 77.4
     - 66.2
   * - ``clk_tune``
     - SS
     - 56.4
     - 59.6
     - 52.9
   * - ``clk_tune``
     - TT
     - 41.5
     - 44.6
     - 39.5
   * - ``clk_tune``
     - FF
     - 33.4
     - 36.6
     - 32.3

The earliest and latest sinks are late arrivals read by ``make
clock_report`` on the extracted layout, with the 5% late derate and the
input driver of the constraints counted. The ``clk_samp`` figures cover
every flop and SRAM clock pin. The mean arrival is the sign-off figure that
the port delays count from, taken midway between the early and late arrival
of each register and averaged over the clock's registers. Both modes give
the same figures, since the root gates are open in both.

.. list-table:: Timing assumptions of the constraints and the models
   :header-rows: 1

   * - Item
     - Functional mode
     - Shift mode
   * - setup uncertainty
     - ``clk_samp`` 30 ps, ``clk_reg`` 150 ps, ``clk_tune`` 240 ps
     - 300 ps on every clock
   * - hold uncertainty
     - 10 ps on every clock
     - 10 ps on every clock
   * - derate, every cell and wire
     - 0.95 early, 1.05 late
     - 0.95 early, 1.05 late
   * - derate, SRAM cells
     - 0.90 early, 1.10 late
     - 0.90 early, 1.10 late
   * - input driver, output load
     - ``BUFx2_ASAP7_75t_R``, 4 fF
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

The extra SRAM derate is there because the SRAMs have typical views only.

``clk_samp``, ``clk_reg`` and ``clk_tune`` are asynchronous to each other in
both modes, so the chip needs no phase relation between them. Each path
between two of them is bounded by a maximum delay of one period of the
faster clock and has no hold check, and the synchronizers inside the block
qualify the data. In shift all three run at 100 MHz, and they stay
asynchronous because no chain crosses from one clock to another.

Resets
------

``rst_samp_n``, ``rst_reg_n`` and ``rst_tune_n`` are active low and
asynchronous at their pins. Each must stay low for at least 64 ns while all
three clocks run, as the *Doppler tracker specification* derives in section
Resets. No order is required. Each reset can be asserted alone and at any
time, and the other two domains keep working. The register port does not
acknowledge an access while the logic behind it is in reset, so the
processor simply waits for ``reg_ack``.

.. list-table:: What software does after each reset
   :header-rows: 1

   * - Reset
     - Afterwards
   * - ``rst_reg_n``
     - The register file is back at its reset values, and the replay of
       ``GATE_CTRL`` closes the three regions. Write the configuration
       again, then start a pass.
   * - ``rst_samp_n``
     - The register port replays the configuration by itself. Issue a
       ``LOOP_CTRL`` load and a search.
   * - ``rst_tune_n``
     - ``laser_offset`` is zero, with no strobe, and later offload steps
       count from zero. If a pass is running, write ``LASER_PRELOAD`` with
       the laser's offset again.

The twiddle store keeps its content through every reset, so it is loaded
only once after power-up.

Software sequence
-----------------

Every write is acknowledged only once it has taken effect, so the sequence
needs no waits of its own. The register formats, and the conversion of a
frequency into ``omega`` and laser units, are given in the *Doppler tracker
interface* (Register map) and the *Doppler tracker specification* (Number
formats).

After power-up:

#. Release the three resets.
#. Write ``TWIDDLE_ADDR`` = 0, then the 256 twiddle words to
   ``TWIDDLE_DATA``.
#. Write ``SEARCH_WINDOW``, ``PEAK_THRESHOLD``, ``LOCK_LEVEL``,
   ``OFFLOAD_THRESHOLD``, ``OFFLOAD_INTERVAL`` and ``OFFLOAD_CTRL``.

For each pass, following the *Doppler tracker specification*, section Pass
sequence:

#. Write ``LASER_PRELOAD`` with the offset that the ephemeris predicts, so
   that the residual is within ±1 GHz before the first capture.
#. Write ``OMEGA_PRELOAD_LO``, ``OMEGA_PRELOAD_HI``, ``RHO_PRELOAD`` and
   ``LOOP_GAINS``, then ``LOOP_CTRL`` = 1.
#. Write ``GATE_CTRL`` = 7 to open the three regions, then
   ``SEARCH_CTRL`` = 1.
#. Poll ``SEARCH_COUNT`` until it changes, then read ``PEAK_BIN`` and
   ``PEAK_MAG``. If the applied bit (``PEAK_BIN`` bit 16) is clear, start
   another search.
#. Write ``GATE_CTRL`` = 5 to close the search region while the loop tracks.
   ``LOOP_STATUS`` and ``OFFLOAD_COUNT`` show the lock and the offload steps.
#. At the end of the pass, write ``GATE_CTRL`` = 0.

Loss of lock
~~~~~~~~~~~~

From release 1.1, ``LOOP_STATUS`` bit 1 (``LOCK_LOST``) tells you that the loop
lost its lock since you last cleared the bit, even if it locked again before
you looked. Bit 0 still shows the lock as it stood at the last status push.
Use it as follows:

#. Once the loop has locked in a pass, write ``LOOP_STATUS`` = 2 to clear any
   loss from the acquisition.
#. Read ``LOOP_STATUS`` as often as the pass needs. If bit 1 is set, the loop
   slipped at least once; note it, then write 2 to clear it. A loss that
   arrives on the same clk_reg edge as your write is kept.
#. After a reset you need not clear it: ``rst_reg_n`` clears it, and losses
   that arise while the replay rewrites the loop's registers are not
   reported.

The bit is sticky, not a counter, so several losses between two reads show as
one, and a loss that arrives between your read and your clear is cleared with
it. After a long fade the loop can relock for a block and lose the lock again
before the light is steady, so a clear during a fade can be followed by a
new loss. It is set about 4.1 us (one status push period of the loop) after the
fall at most. A closed loop, a ``LOOP_CTRL`` load, a lanes close, the close
that the replay makes after a reset and anything during the replay are not
losses. You can miss a loss only
around resets: one not yet pushed when ``rst_samp_n`` arrives is dropped (the
reset shows in ``STATUS``), and one while the register port is in reset or in
the first 22 ns after ``rst_reg_n`` ends is discarded, so that you never read
a loss from before the reset.

Scan
----

The block has 18 mux-D scan chains: 16 on ``clk_samp``, one on ``clk_reg``
and one on ``clk_tune``. During shift the tester must hold the following.

.. list-table::
   :header-rows: 1

   * - Signal
     - During shift
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``rst_samp_n``, ``rst_reg_n``, ``rst_tune_n``
     - 1 (released)
   * - ``clk_samp``, ``clk_reg``, ``clk_tune``
     - 100 MHz each, in any phase
   * - ``scan_in``, ``scan_out``
     - 4.0 ns input and output delay from each clock's mean arrival

With ``test_mode`` high the root gates stay open. Every scan flop passes its
inverted output to the next, so a chain of odd length returns the complement
of what was shifted in. No flop has a reset pin, so assert all three resets
after a test before the block is used again. ``scripts/scan_shift.sh``
shifts a pattern through every chain of the final netlist under these
conditions, and it passed in run ``full_0284e99``.

The chains are cut and ordered after the clock tree is built
(``flow/scan_order.tcl``). The 16 ``clk_samp`` chains take the regions laid
end to end, so each stays in one region or crosses once into the next.
Within a region each chain visits its clock leaves from the latest to the
earliest, with every leaf's flops together. No chain ends on a synchronizer
stage. Where the last leaves of a chain hold only synchronizer stages, the
chain's flops on the last leaf that holds another flop are moved to the end
of the chain, with that flop last, so the chain still visits each leaf once.
The step into the moved leaf goes from an earlier clock arrival to a later
one, and hold repair covers it. The lengths below are those of run
``full_0284e99``, as the scan order stage printed them and the floorplan
check traced them from each ``scan_in`` through SI and QN to its
``scan_out``.

.. list-table:: Scan chains, run ``full_0284e99``
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Pins
   * - 0
     - ``clk_samp``
     - 289
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - ``clk_samp``
     - 288
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - ``clk_samp``
     - 288
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3
     - ``clk_samp``
     - 288
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4
     - ``clk_samp``
     - 288
     - ``scan_in[4]``, ``scan_out[4]``
   * - 5
     - ``clk_samp``
     - 289
     - ``scan_in[5]``, ``scan_out[5]``
   * - 6
     - ``clk_samp``
     - 288
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``clk_samp``
     - 288
     - ``scan_in[7]``, ``scan_out[7]``
   * - 8
     - ``clk_samp``
     - 288
     - ``scan_in[8]``, ``scan_out[8]``
   * - 9
     - ``clk_samp``
     - 288
     - ``scan_in[9]``, ``scan_out[9]``
   * - 10
     - ``clk_samp``
     - 288
     - ``scan_in[10]``, ``scan_out[10]``
   * - 11
     - ``clk_samp``
     - 288
     - ``scan_in[11]``, ``scan_out[11]``
   * - 12
     - ``clk_samp``
     - 288
     - ``scan_in[12]``, ``scan_out[12]``
   * - 13
     - ``clk_samp``
     - 288
     - ``scan_in[13]``, ``scan_out[13]``
   * - 14
     - ``clk_samp``
     - 289
     - ``scan_in[14]``, ``scan_out[14]``
   * - 15
     - ``clk_samp``
     - 289
     - ``scan_in[15]``, ``scan_out[15]``
   * - 16
     - ``clk_reg``
     - 574
     - ``scan_in[16]``, ``scan_out[16]``
   * - 17
     - ``clk_tune``
     - 35
     - ``scan_in[17]``, ``scan_out[17]``

Hand-off views
--------------

``make views`` writes every view from the final database and its extracted
parasitics into ``build/flow/views/``. It runs ``flow/views.tcl`` in one
OpenROAD session for each corner. The LEF and the two Liberty models are
also committed in ``views/`` as generated files, so you can read them
without a build. Rerun ``make views`` rather than editing them.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
     - Left out
   * - GDS
     - ``doppler_tracker.gds``
     - layout of every standard cell, tap and filler, all routing and the
       supply grid
     - the SRAM layouts (their cells are empty, because the platform has
       no layout for them)
   * - LEF abstract
     - ``doppler_tracker.lef``
     - outline, signal pins on M4 and M5, ``VDD`` and ``VSS`` as M7 strap
       pins, obstructions over the whole outline on M1 to M7 and the
       threshold-voltage layers
     - free tracks inside the outline, antenna data (ASAP7 has no antenna
       rules)
   * - Liberty, SS and FF
     - ``doppler_tracker_SS.lib``, ``doppler_tracker_FF.lib``
     - functional-mode timing at one corner each, written from the
       functional constraints without the input driver: setup and hold at
       the inputs, clock to output at the outputs, and each clock's minimum
       and maximum insertion delay
     - shift mode, the TT corner, power, and the input driver (your own
       driver is timed at the chip)
   * - netlist
     - ``doppler_tracker.v``
     - the flat final netlist with stitched scan, taps, fillers and the
       SRAM instances
     - the RTL hierarchy and supply connections
   * - SPEF
     - ``doppler_tracker.spef``
     - parasitics of every routed signal net, extracted once with the
       platform's rules and used at every corner
     - supply nets
   * - SDC
     - ``doppler_tracker_func.sdc``, ``doppler_tracker_shift.sdc``
     - the functional and shift constraints as signed off
     - chip-level clock sources and latencies

Each Liberty model is written in a session of its own, because one session
holds one corner. The constraints for the models leave out the input
driver, since the model would otherwise count it in every input arc. For
the same reason the models' insertion delays read lower than the clock
table above (``clk_samp`` 196 to 278 ps at SS in run ``full_0284e99``),
whose figures include that driver. Every arc that passes through an SRAM is
an estimate, because the SRAMs have typical views only and are timed at SS
and FF from those views with the extra derate.

Both SDC files source the sign-off command's ``sdc.tcl``, whose
``at_mean_arrival`` measures this layout's mean clock arrival for the port
delays. In a timing tool without that file, replace each such reference with
the mean arrival from the clock table.

View check
----------

``make check_views`` runs ``scripts/check_views.sh`` on the views of the
build, as you would on a delivery. It checks that the abstract's pins equal
the netlist's ports in name and direction, that each pin is on the edge and
layer that the floorplan script plans for its group, that ``VDD`` and
``VSS`` are full-height M7 straps, and that the obstructions and pins leave
no part of the outline open on M1 to M7. It then reads each Liberty model
with the abstract, finds every port and the three clocks, and times a
wrapper around the block once with the SS model and once with the FF model.
The same figures are read from the flat routed block with its SPEF at the
same corner and under the same constraints, and each port group is compared
(input setup and hold, clock to output).

The tolerance at the inputs is 5% of the flat block's delay behind each
figure (clock insertion and data path) plus 3 ps. The 5% covers the
constraints' on-chip-variation derate, which OpenSTA applies to a model's
delay arcs but not to its setup and hold arcs. The check does not time the
views with the derates taken out. The tolerance at the outputs is 3 ps, for
table interpolation alone, because clock-to-output arcs are derated like the
flat cells. No boundary path passes through an SRAM.

For each group and figure, the check prints the port whose difference comes
closest to its own tolerance. That port need not have the largest
difference of its group.

.. list-table:: Model-minus-flat difference at the port closest to its tolerance, run ``full_0284e99`` (ps, tolerance in brackets)
   :header-rows: 1

   * - Group
     - Figure
     - SS
     - FF
   * - ``in_*``
     - input setup, hold required
     - +14.7 (17.4), -21.4 (24.4)
     - +9.8 (12.5), -12.3 (15.4)
   * - ``reg_*`` inputs
     - input setup, hold required
     - +8.2 (11.2), -10.0 (12.9)
     - +4.7 (7.7), -5.4 (8.4)
   * - ``scan_in``
     - input setup, hold required
     - +14.8 (17.4), -5.2 (8.1)
     - +9.6 (12.4), -3.6 (6.5)
   * - ``out_*``, ``reg_*`` outputs, ``laser_*``, ``scan_out``
     - clock to output
     - 0.0 (3.0)
     - 0.0 (3.0)

``make check_views_bad`` runs the same check on views broken on purpose (a
pin on the wrong layer and a clock pin without its clock attribute), and it
must fail on both.

When you time the chip with the models, note three things:

* The models have a late clock-to-output arc only, so the earliest output
  change is later in the model than in the block, by up to 21.5 ps at SS and
  11.0 ps at FF in run ``full_0284e99``. Take hold at the receiving block
  from the flat figures, or subtract that much.
* Setup and hold at the inputs carry no on-chip-variation derate in the
  model, so they are optimistic by up to 5% of the block's internal delay.
  The largest difference in the table above is 21.4 ps, at SS. Apply a check
  derate or that margin at the chip.
* The models contain no registers, so ``at_mean_arrival`` in the constraints
  finds none, and port delays then count from the clock pin. Compare
  required and arrival times, not slacks, between the model and the block.
