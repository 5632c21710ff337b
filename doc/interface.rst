Doppler tracker interface
=========================

This document gives what is seen at the ports and registers of
``doppler_tracker``: every port, the register port's handshake, the register
map, and the outcome wherever two requests can meet on one register or
resource. The function behind the registers is in the *Doppler tracker
specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk_samp``
     - in
     - 1
     -
     - west, middle
     - sample clock, 1.0 GHz, forwarded with the samples
   * - ``rst_samp_n``
     - in
     - 1
     - async
     - west
     - sample-domain reset, active low
   * - ``in_data``
     - in
     - 128
     - clk_samp
     - west, middle
     - eight samples, sample k in bits 16k+15..16k, I in the low byte
   * - ``in_valid``
     - in
     - 1
     - clk_samp
     - west, middle
     - word valid, no backpressure
   * - ``out_data``
     - out
     - 160
     - clk_samp
     - east, middle
     - eight derotated samples, sample k in bits 20k+19..20k, 10-bit I in
       the low half
   * - ``out_valid``
     - out
     - 1
     - clk_samp
     - east, middle
     - word valid, six cycles after ``in_valid``
   * - ``clk_reg``
     - in
     - 1
     -
     - north, west half
     - register clock, 200 MHz
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - north, west half
     - register-domain reset, active low
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - north, west half
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - north, west half
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - north, west half
     - byte address, bits 1:0 zero
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - north, west half
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - north, west half
     - read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - north, west half
     - four-phase acknowledge
   * - ``clk_tune``
     - in
     - 1
     -
     - north, east half
     - laser tuning clock, 125 MHz
   * - ``rst_tune_n``
     - in
     - 1
     - async
     - north, east half
     - laser-domain reset, active low
   * - ``laser_offset``
     - out
     - 20
     - clk_tune
     - north, east half
     - accumulated laser offset, two's complement, LSB 15.26 kHz
   * - ``laser_strobe``
     - out
     - 1
     - clk_tune
     - north, east half
     - high for one clk_tune cycle with each new ``laser_offset``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 18
     - shift clocks
     - south
     - chain inputs: 0 to 15 on clk_samp, 16 on clk_reg, 17 on clk_tune
   * - ``scan_out``
     - out
     - 18
     - shift clocks
     - south
     - chain outputs, low until the chains are stitched

Every input and output is registered next to its pin. ``laser_offset`` and
``laser_strobe`` change together on one clk_tune edge.

Register port
-------------

The register port is a four-phase handshake on clk_reg. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and (for a write) ``reg_wdata``
stable, and hold all of them until ``reg_ack`` is high. For a read,
``reg_rdata`` is valid while ``reg_ack`` is high. You then drop ``reg_req``,
and the block drops ``reg_ack`` within 4 clk_reg cycles. You must not raise
``reg_req`` again until ``reg_ack`` is low. Only one access is in flight at a
time, so a write is complete, in the sense given for its register, when its
acknowledge rises.

.. list-table:: Acknowledge time, counted from the clk_reg edge that first samples ``reg_req`` high
   :header-rows: 1

   * - Access
     - reg_ack
   * - any read, a write to a clk_reg register
     - within 4 clk_reg cycles, or after the configuration replay if one is
       running (at most 160 clk_reg cycles more)
   * - a write to a clk_samp register, regions ready
     - within 40 clk_reg cycles
   * - a twiddle write during a transform
     - after the transform's last twiddle read, within 6,000 clk_samp
       cycles more
   * - a ``GATE_CTRL`` write that closes the loop region
     - within 160 clk_reg cycles
   * - ``LASER_PRELOAD``
     - within 16 clk_reg cycles while clk_tune runs and is out of reset
   * - any access to a samp register while clk_samp is in reset or being
       replayed, and a ``LASER_PRELOAD`` write while clk_tune is in reset
     - after that domain is ready, then as above

Every read is answered from registers in the clk_reg domain. A read of a
samp register waits while clk_samp is in reset and for the replay that
follows. Every other read waits only for a replay that is running. Addresses
not in the map read as zero and
ignore writes, and are acknowledged like clk_reg registers. So are writes to
read-only registers, which change nothing.

Register map
------------

Addresses are byte addresses. "samp" registers are copied into the clk_samp
region that uses them; "reg" registers stay in the register file; "status"
registers are copies pushed from clk_samp. Unused bits and write-only (WO)
registers read as zero. A RW1C bit is cleared by writing 1 to it; writing 0
leaves it. A write to ``LOOP_STATUS`` is a clk_reg access, acknowledged at once
also while clk_samp is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - reg
     - 0x7D0C0001
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - reg
     - 0
     - [0] samp_ready, [1] tune_ready, [2] replay_busy
   * - 0x0008
     - ``GATE_CTRL``
     - RW
     - samp
     - 0
     - [0] lanes open, [1] search open, [2] loop open
   * - 0x000C
     - ``LOOP_GAINS``
     - RW
     - samp
     - 0
     - [4:0] kp_shift, [7] kp_on, [12:8] ki_shift, [15] ki_on,
       [20:16] kr_shift, [23] kr_on
   * - 0x0010
     - ``OMEGA_PRELOAD_LO``
     - RW
     - samp
     - 0
     - omega preload bits 31:0
   * - 0x0014
     - ``OMEGA_PRELOAD_HI``
     - RW
     - samp
     - 0
     - [15:0] omega preload bits 47:32
   * - 0x0018
     - ``RHO_PRELOAD``
     - RW
     - samp
     - 0
     - rho preload
   * - 0x001C
     - ``LOOP_CTRL``
     - WO
     - samp
     - 0
     - [0] load: theta = 0, omega and rho = preloads, error pipeline cleared
   * - 0x0020
     - ``SEARCH_WINDOW``
     - RW
     - samp
     - 512
     - [9:0] largest \|signed bin\| that the peak picker considers
   * - 0x0024
     - ``PEAK_THRESHOLD``
     - RW
     - samp
     - 0
     - least squared magnitude that is applied to omega
   * - 0x0028
     - ``SEARCH_CTRL``
     - WO
     - samp
     - 0
     - [0] start a capture and search
   * - 0x002C
     - ``LOCK_LEVEL``
     - RW
     - samp
     - 6144
     - [13:0] good votes in 1,024 words needed for lock
   * - 0x0030
     - ``OFFLOAD_THRESHOLD``
     - RW
     - samp
     - 1887437
     - [23:0] \|omega integer part\| beyond which steps are sent (0.9 GHz)
   * - 0x0034
     - ``OFFLOAD_INTERVAL``
     - RW
     - samp
     - 1720320
     - [23:0] least cycles between two steps
   * - 0x0038
     - ``OFFLOAD_CTRL``
     - RW
     - samp
     - 0
     - [0] offload enable
   * - 0x0040
     - ``TWIDDLE_ADDR``
     - RW
     - reg
     - 0
     - [7:0] twiddle store address, incremented by each ``TWIDDLE_DATA``
       write
   * - 0x0044
     - ``TWIDDLE_DATA``
     - WO
     - samp
     - 0
     - twiddle word {wi, wr} written at ``TWIDDLE_ADDR``
   * - 0x0048
     - ``LASER_PRELOAD``
     - RW
     - tune
     - 0
     - [19:0] absolute laser offset, loaded and strobed by the laser port
   * - 0x0080
     - ``PEAK_BIN``
     - RO
     - status
     - 0
     - [10:0] signed bin sb, [16] applied, [31] a search has completed
   * - 0x0084
     - ``PEAK_MAG``
     - RO
     - status
     - 0
     - squared magnitude of the peak
   * - 0x0088
     - ``SEARCH_CYCLES``
     - RO
     - status
     - 0
     - [15:0] cycles of the last search
   * - 0x008C
     - ``SEARCH_COUNT``
     - RO
     - status
     - 0
     - [15:0] completed searches, wrapping
   * - 0x0090
     - ``OMEGA_STATUS``
     - RO
     - status
     - 0
     - omega bits 47:16
   * - 0x0094
     - ``RHO_STATUS``
     - RO
     - status
     - 0
     - rho
   * - 0x0098
     - ``LOOP_STATUS``
     - RW1C
     - status
     - 0
     - [0] locked, read only; [1] ``LOCK_LOST``, a loss of lock pushed since
       the last clear, cleared by a write with bit 1 set (from release 1.1)
   * - 0x009C
     - ``OFFLOAD_COUNT``
     - RO
     - status
     - 0
     - [15:0] offload steps acknowledged by the laser port, wrapping

A write to a samp register is complete when the value has reached the region
that uses it. A ``LOOP_CTRL`` or ``SEARCH_CTRL`` write is complete when the
load has been applied or the search has been started (or ignored, below). A
``GATE_CTRL`` write is complete when every region is in the written state. A
``LASER_PRELOAD`` write is complete when the laser port holds the new value.
``laser_offset`` and ``laser_strobe`` change on the clk_tune edge that takes
the value, two to three clk_reg cycles before ``reg_ack`` rises. Read values of RW
registers are the register file's.

The search status registers (``PEAK_BIN`` to ``SEARCH_COUNT``) are pushed
together when a search completes, whether or not the peak was applied.
``PEAK_BIN`` and ``PEAK_MAG`` then hold the peak that was found. The loop status registers (``OMEGA_STATUS``
to ``OFFLOAD_COUNT``) are pushed together every 4,096 clk_samp cycles while
the loop region is open, and once more while it closes. Reset clears the
copies with clk_reg's reset; a clk_samp reset leaves them as they were.
``SEARCH_COUNT`` and ``OFFLOAD_COUNT`` count from the last clk_samp reset, so
the first push after that reset carries 1 (or the number of steps since).

Configuration replay
--------------------

After ``rst_reg_n`` or ``rst_samp_n`` ends, once both domains are ready, the
register port sends every RW samp register to clk_samp in this order:
``LOOP_GAINS``, ``OMEGA_PRELOAD_LO``, ``OMEGA_PRELOAD_HI``, ``RHO_PRELOAD``,
``SEARCH_WINDOW``, ``PEAK_THRESHOLD``, ``LOCK_LEVEL``,
``OFFLOAD_THRESHOLD``, ``OFFLOAD_INTERVAL``, ``OFFLOAD_CTRL``,
``GATE_CTRL``. ``STATUS.replay_busy`` is high from the end of the reset (or
while clk_samp is still in reset) until the last register has been taken. At
the start of ``rst_samp_n`` it rises one clk_reg cycle after
``STATUS.samp_ready`` falls. Commands
(``LOOP_CTRL``, ``SEARCH_CTRL``, ``TWIDDLE_DATA``) and ``LASER_PRELOAD`` are
not replayed. The register file is therefore the only source of the
configuration, and the clk_samp copies equal it whenever the port is idle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``TWIDDLE_DATA`` write while a transform runs
     - The write waits until the transform has read its last twiddle, is
       then written, and is acknowledged. The running search uses the old
       word throughout.
   * - ``TWIDDLE_DATA`` write while a capture runs, or while a search is in
       its load phase before the first pass
     - Written at once. A search in its load phase uses the new word.
   * - A write while an earlier write to the same register is in transfer
     - Cannot occur: the port holds one access, and a write is acknowledged
       only once complete.
   * - A processor access while the configuration replay runs
     - Served after the replay, in order.
   * - A status read while a push arrives
     - The copies of one push change together on one clk_reg edge, so a read
       returns the old or the new value of each register, never a mix of
       bits. Two reads can straddle a push; read ``SEARCH_COUNT`` before and
       after to detect it.
   * - ``SEARCH_CTRL`` start while the search region is closed
     - Ignored, acknowledged at once.
   * - ``SEARCH_CTRL`` start while one block is captured or transformed
     - The other block captures at once; its transform follows.
   * - ``SEARCH_CTRL`` start while both blocks are busy
     - Ignored.
   * - ``SEARCH_CTRL`` start while the lanes are closed
     - The capture waits for valid words; closing the search region aborts
       it.
   * - ``GATE_CTRL`` write that closes a region while it is active
     - The region drains as the specification states, then closes; the
       write is acknowledged once every region is in the written state.
       A capture or transform in progress is aborted and reports nothing.
   * - A samp register write, ``LOOP_CTRL`` load or ``TWIDDLE_DATA`` write
       while the region that uses it is closed
     - The region is opened for four cycles for the load and closed again.
   * - An offload step and a laser preload in the same clk_tune cycle
     - The preload is applied first and strobed, the step one cycle later
       and strobed again.
   * - An access during ``rst_reg_n``
     - Not acknowledged. A request still high when the reset ends is served
       after the replay, or at once while clk_samp is still in reset unless
       it is an access to a samp register.
   * - An access to a samp register during ``rst_samp_n``
     - Not acknowledged until clk_samp is ready and replayed. Reads and
       writes of reg and tune registers are served as usual.
   * - ``LASER_PRELOAD`` during ``rst_tune_n``
     - Not acknowledged until clk_tune is ready, then loaded.
   * - ``rst_tune_n`` asserted while a preload is in transfer
     - The laser port either took the value (and strobed it) before its reset
       cleared it, or drops the transfer and takes it once ready. The write
       is acknowledged once clk_tune is ready; ``laser_offset`` is then the
       preload or zero, never another value.
   * - Loop status copies after ``rst_reg_n``
     - Cleared by the reset, then refreshed by the push of the loop region's
       close that the replay of ``GATE_CTRL`` causes.
   * - Samples while ``rst_samp_n`` is asserted or the lanes are closed
     - Dropped; ``out_valid`` stays low.
   * - ``SEARCH_WINDOW`` or ``PEAK_THRESHOLD`` written while a search runs
     - Order free: that search uses the old or the new value; the next one
       uses the new value.
   * - ``LOCK_LEVEL`` written while a lock block runs
     - The new level judges the next block end.
   * - ``OFFLOAD_CTRL`` cleared while a step is in transfer
     - That step completes and is strobed within 128 clk_samp and 4 clk_tune
       cycles of the acknowledge; no further step is sent.
   * - ``LOOP_STATUS`` write with bit 1 set on the clk_reg edge that takes a
       loop status push carrying a loss
     - ``LOCK_LOST`` stays set (the push wins); the write is acknowledged.
   * - A loss of lock in the clk_samp cycle in which a loop status push takes
       its data
     - The loss goes with the next push, at most 4,096 loop cycles later.
   * - A loss of lock around a loop close request that rises on edge k
     - A fall on edge k is a loss, carried by the close push; a fall on edge
       k+1 or later is not.
   * - A read and a clear of ``LOOP_STATUS`` in the first clk_reg cycle after
       ``rst_reg_n``
     - Served after the replay. The read returns ``LOCK_LOST`` = 0, since
       pushes taken while the replay runs set no loss, and bit 0 as the
       replay's close push carried it (0 if the loop was already closed).
       The clear leaves 0.
   * - A read and a clear of ``LOOP_STATUS`` in the first clk_reg cycle after
       ``rst_samp_n`` or ``rst_tune_n``
     - Served at once. The read returns the flag as it stood before the reset;
       the clear clears it.
   * - A samp register write cut by ``rst_reg_n``
     - The clk_samp copy may hold the written value until the replay
       restores the register's reset value.
