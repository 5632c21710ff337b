Doppler tracker integration notes
=================================

These notes are for the chip team that places ``doppler_tracker`` beside the
timing-recovery block, the equalizer, the control processor and the laser
tuning controller. The function is in the *Doppler tracker specification* and
the ports and registers in the *Doppler tracker interface*.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/flow/views/`` from the
routed database. None of them is committed, because the flow rebuilds them
from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the block's layout, cells kept as instances, SRAMs as the platform's
       abstracts
   * - LEF
     - the abstract for the chip floorplan, with the M7 supply straps as pins
   * - Liberty, SS and FF
     - timing models of the block at the slow and fast corners, each written
       in a session of its own and from constraints without a driving cell
   * - netlist
     - the final Verilog netlist with scan
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - ``func.sdc`` and ``shift.sdc`` as signed off

Clocks
------

The three clocks are asynchronous to each other. ``clk_samp`` must arrive
with the samples from the timing-recovery neighbour, and the chip's tree must
balance the neighbour, this block and the equalizer at their port registers,
because the port budgets (400 ps in, 450 ps out) count from the mean clock
arrival at those registers. The block's own insertion delay from the
``clk_samp`` pin to its registers is given in the *Trunk plan*. Scan shift
runs all three clocks at 100 MHz through the same pins, with ``scan_en`` and
``test_mode`` high.

Resets
------

Each reset is asynchronous at its pin and must stay low for at least 64 ns
while its clock runs. The domains may be reset in any order and alone. After
``rst_reg_n`` or ``rst_samp_n`` the register port replays the whole
configuration to the sample domain, so software needs to reload only the
commands of a pass (a loop load and a search). The twiddle store survives
every reset.

Software sequence
-----------------

After power-up:

#. Release the three resets.
#. Write the 256 twiddle words (``TWIDDLE_ADDR`` = 0, then ``TWIDDLE_DATA``
   256 times).
#. Write the constant configuration: ``SEARCH_WINDOW``, ``PEAK_THRESHOLD``,
   ``LOCK_LEVEL``, ``OFFLOAD_THRESHOLD``, ``OFFLOAD_INTERVAL`` and
   ``OFFLOAD_CTRL``.

At the start of each pass:

#. Write ``LASER_PRELOAD`` with the ephemeris offset, so that the residual is
   within ±1 GHz before the first capture.
#. Write ``OMEGA_PRELOAD_LO``, ``OMEGA_PRELOAD_HI``, ``RHO_PRELOAD`` and
   ``LOOP_GAINS``, then ``LOOP_CTRL`` = 1.
#. Write ``GATE_CTRL`` = 7 to open the three regions, then ``SEARCH_CTRL`` = 1.
#. Poll ``SEARCH_COUNT`` until it moves, read ``PEAK_BIN`` and ``PEAK_MAG``,
   and check the applied bit.
#. Write ``GATE_CTRL`` = 5 to close the search region while the loop tracks.

At the end of a pass write ``GATE_CTRL`` = 0. Every write is acknowledged
only once it has taken effect, so the sequence needs no waits of its own.

Power and IR drop
-----------------

The block's supply pins are the M7 straps (VDD and VSS), about 0.5 um wide on
a 10 um pitch. The block's static IR drop was judged with feed points where an
assumed chip-level M8 grid at a 20 um pitch crosses those straps, with 3 mW
for each 128x64 SRAM and 1.5 mW for the 256x32. The chip's own drop from its
bumps to the M8 grid adds to the block's, so the chip must share the 3% limit
between the levels: the block's measured drop is given in the README, and the
remainder is the chip's.

Floorplan
---------

The block is a 1.4:1 rectangle, wide east-west. Samples and ``clk_samp``
enter mid-west, ``out_data`` leaves mid-east, the register port is on the
north edge in the west half and the laser interface on the north edge in the
east half. The scan ports and ``test_mode`` are on the south edge. Signals
use M2 to M7, so M8 and above are free over the block except for the chip's
supply grid.
