Doppler tracker specification
=============================

The Doppler tracker removes the carrier offset of an 8 GBd single-polarization
QPSK downlink before the samples reach the equalizer of a free-space optical
ground-terminal modem. The Doppler shift of a low-orbit pass sweeps up to
±4.5 GHz at up to 70 MHz/s. The tracker takes eight symbol-spaced samples in
every cycle of the 1.0 GHz sample clock and hands eight derotated samples to
the next block in every cycle. A third-order loop tracks the offset, a
memory-based FFT finds it at the start of each pass, and offsets that grow
towards ±1 GHz are handed to the local-oscillator laser in small steps.

The block is the level ``doppler_tracker``, laid out flat in ASAP7 with nine
SRAMs. With ``BUTTERFLIES`` = 1 it synthesizes to 63,987 standard cells (run
``full_955776b``), against a first estimate of about 52,000. Section Sizes
and margins gives the count by unit of the netlist at RTL freeze (63,406). The ports, the register map and the
order of requests that meet are given in the interface specification
(*Doppler tracker interface*). This document gives the function, the
timing, the clocking and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Region (root gate)
     - Unit
     - Module
     - Function
   * - lanes (``u_gate_lanes``)
     - phase generation
     - ``phase_gen``, ``sincos_table``
     - lane phase, quarter-wave sine and cosine table
   * - lanes
     - derotators
     - ``derotator`` (8)
     - complex multiply of each sample by its lane's table output
   * - lanes
     - lane detectors
     - ``lane_detector`` (8)
     - QPSK decision-directed phase error and lock vote of each lane
   * - search (``u_gate_search``)
     - capture
     - ``capture_buffer``
     - two blocks (A, B) of 1,024 derotated samples, two 128x64 macros each
   * - search
     - fourth power
     - ``fourth_power``
     - (I + jQ)^4 of captured samples, scaled to 16-bit I and Q
   * - search
     - transform
     - ``fft_control``, ``butterfly``
     - in-place radix-2 decimation in frequency over four 128x64 banks,
       256x32 twiddle store
   * - search
     - peak picker
     - ``peak_picker``
     - largest squared magnitude inside the window, edge-bin sign choice
   * - loop (``u_gate_loop``)
     - loop
     - ``error_sum``, ``loop_filter``, ``nco``
     - eight-lane error sum, third-order filter, phase accumulator, lock
       detector
   * - loop
     - offload
     - ``offload``
     - laser steps while the residual is beyond the threshold
   * - ungated clk_samp
     - gate control
     - ``gate_control``
     - root-gate enables, drain and restart, configuration loads, reset
       synchronizer, request synchronizers
   * - clk_reg
     - register port
     - ``reg_port``
     - register file, configuration transfers, status copies
   * - clk_tune
     - laser interface
     - ``laser_port``
     - accumulated laser offset, steps and preloads

SRAMs, clock gates and synchronizers are instantiated only through the
wrappers ``sram_2p_128x64`` (fakeregfile_128x64), ``sram_1p_256x32``
(fakeram7_256x32), ``clock_gate`` (ICGx8DC) and ``sync_cell``.

Number formats
--------------

Every sample value is a two's complement integer. Phase is an unsigned
fraction of a full turn.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit of the LSB
   * - input sample I, Q
     - 8
     - ADC code
   * - derotated sample I, Q
     - 10
     - ADC code x 511/256
   * - theta (NCO phase)
     - 32 (24 integer, 8 fraction)
     - 2^-32 turn
   * - lane phase
     - 24
     - 2^-24 turn
   * - omega (frequency)
     - 48, signed
     - 2^-48 turn per sample (2.842e-5 Hz), so 2^24 LSB are one phase
       LSB per sample (476.8 Hz)
   * - rho (frequency rate)
     - 32, signed
     - one omega LSB per valid word
   * - lane error e, sum E
     - 11, 14, signed
     - derotated sample code
   * - captured sample I, Q
     - 8
     - derotated code / 2
   * - fourth power, transform data I, Q
     - 16
     - see below
   * - twiddle I, Q
     - 16 each, one 32-bit word
     - 2^-15
   * - squared magnitude
     - 32, unsigned
     - transform code squared
   * - laser offset
     - 20, signed
     - 15.26 kHz (2^5 omega integer LSB per sample), range ±8 GHz

A frequency f corresponds to omega = f / 8 GHz x 2^48. A 70 MHz/s ramp is
0.07 Hz per cycle, or 2,462 omega LSB per word, so rho is set near 2,462
for the steepest pass.

Sample path
-----------

Input word n is the n-th cycle in which ``in_valid`` is high. Sample k of the
word (k = 0 to 7, sample 0 earliest) is in ``in_data[16k+15:16k]`` with I in
the low byte. The NCO advances once per valid word, never in a cycle without
one. An error reaches the loop a fixed number of cycles after its word, so
when ``in_valid`` is high on consecutive cycles every result of the sample
path and the loop depends only on the words and on the configuration; with
gaps it also depends on where the gaps fall.

Lane phase
~~~~~~~~~~

Let T be the integer part ``theta[31:8]`` and W the integer part
``omega[47:24]`` (a floor, 24 bits) as they stand for word n. Lane k uses

  phase_k = (T + k x W) mod 2^24.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The table is addressed by the ten top bits of the phase: quadrant
q = ``phase[23:22]`` and index i = ``phase[21:14]``. The quarter-wave table
holds

  S[i] = round(511 x sin(2 pi (i + 0.5) / 1024)),  i = 0 to 255,

rounded half away from zero in double precision, so S ranges from 2 to 511.
Two entries lie within 0.0003 of a rounding boundary (S[79] = 239 and
S[191] = 472), so a table computed in single precision is wrong there. The lane's sine s
and cosine c are:

===  ==========  ==========
q    s           c
===  ==========  ==========
0    S[i]        S[255-i]
1    S[255-i]    -S[i]
2    -S[i]       -S[255-i]
3    -S[255-i]   S[i]
===  ==========  ==========

Derotation
~~~~~~~~~~

Each sample x = xi + j xq is multiplied by c - j s, the conjugate of the
lane's phasor:

  pi = xi x c + xq x s,  pq = xq x c - xi x s,

  yi = (pi + 128) >>> 8,  yq = (pq + 128) >>> 8,

where >>> is an arithmetic shift (a floor). The sums stay within ±92,544,
so yi and yq always fit 10 bits and no saturation is needed. Output sample k
is ``out_data[20k+19:20k]`` with yi in the low ten bits. ``out_valid`` is the
word's ``in_valid``.

Lane detector
~~~~~~~~~~~~~

The decision is di = +1 if yi >= 0 else -1, and dq likewise. The phase error
of the sample is

  e = di x yq - dq x yi  (11 bits),

which is zero on the diagonals, where the QPSK points lie once the loop is
locked. A sample votes "good" when 4 \|e\| < \|yi\| + \|yq\|, that is, when it lies
within about 10 degrees of its decision. The detector's outputs are taken
only for valid words.

Error sum
~~~~~~~~~

E = e_0 + ... + e_7 (14 bits) and the word's good-vote count G (0 to 8).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Each stage is one register of clk_samp. Word n is captured by the input
registers at edge n.

.. list-table::
   :header-rows: 1

   * - Edge
     - Sample path
     - Phase path
   * - n
     - input register (west pins)
     - theta holds the value for word n
   * - n+1
     - delay
     - broadcast of theta, omega to the lanes; theta advances
   * - n+2
     - delay
     - lane phase
   * - n+3
     - delay
     - sine and cosine
   * - n+4
     - multiplier partial sums
     -
   * - n+5
     - derotated sample y (to capture)
     -
   * - n+6
     - output register (east pins); lane error e
     -
   * - n+7
     - error sum E
     -
   * - n+8
     - loop filter terms
     -
   * - n+9
     - theta, omega, rho corrected by word n
     -

The latency from ``in_data`` to ``out_data`` is six cycles: a word captured
at edge n is presented at the outputs after edge n+6. The loop delay, from
the theta register back to itself, is nine cycles: an error in word n first
changes the phase of word n+9.

Loop
----

The loop filter is updated once per word: at the word's own entry for the
NCO advance, and nine edges later for its error terms. For each valid word
entering the input register

  theta <- theta + (omega >>> 13)  (mod 2^32),

that is, eight samples of advance, with omega truncated to eight fraction
bits. When the error E of that word reaches the filter

  theta <- theta + P,  omega <- omega + rho + I,  rho <- rho + R,

with

  P = (E << 16) >>> kp_shift,  I = (E << 24) >>> ki_shift,
  R = (E << 8) >>> kr_shift,

each term zero while its enable bit (``LOOP_GAINS``) is clear. Shifts are
arithmetic, products are formed at full width and then truncated to the
width of the accumulator (theta 32 bits, omega 48, rho 32). All three
accumulators wrap; the offload keeps omega far from its ±4 GHz range.
When both updates of theta fall in one cycle both are applied.

A completed search with a peak at or above ``PEAK_THRESHOLD`` adds
sb x 2^36 to omega once (sb is the signed bin, below), in the last cycle
of its search time. If the loop region is stopped in that cycle, the
correction is lost, and ``PEAK_BIN`` still reports the peak as applied. A
``LOOP_CTRL`` load sets theta to 0, omega and rho to
their preloads and clears the error pipeline (errors of words that entered
before the load are discarded). A load overrides every other update in its
cycle, a search correction included.

Lock detector
~~~~~~~~~~~~~

The loop counts the good votes over blocks of 1,024 consecutive valid words
(8,192 samples). At the end of each block ``locked`` is set if the count is
at least ``LOCK_LEVEL`` and cleared otherwise (a level above 8,192 never
locks). A cycle with no word in the input register (``in_valid`` low, or
masked by a close) clears ``locked`` and restarts the block, and so do a ``LOOP_CTRL`` load and
every opening of the loop region. A gap within seven cycles after a block's
last word restarts the block unjudged.

Loss of lock
~~~~~~~~~~~~

From release 1.1 a fall of ``locked`` that the loop itself shows is kept as a
loss until software has seen it (``LOOP_STATUS.LOCK_LOST``). A fall is a loss
when the loop region runs with no close request and the fall is not caused by
a restart, a reset or a lanes close:

.. list-table::
   :header-rows: 1

   * - Cause of the fall
     - Loss
     - Why
   * - a block judged below ``LOCK_LEVEL``
     - yes
     - the loop no longer holds the signal
   * - a cycle with no word while the lanes are open (an ``in_valid`` gap)
     - yes
     - the samples stopped and the block restarts
   * - the clear at an opening of the loop region
     - no
     - the indicator held 1 from the last pass
   * - a ``LOOP_CTRL`` load
     - no
     - software restarted the loop
   * - the drain of a requested close, the replay's ``GATE_CTRL`` close
       included
     - no
     - software or the replay closed the region
   * - a lanes close (``lanes_mask`` high)
     - no
     - software or the replay stopped the samples
   * - ``rst_samp_n``
     - no
     - the reset clears the indicator and every loss not yet pushed

The word of a cycle is ``in_valid`` of the cycle before, masked by
``lanes_mask`` of that cycle, while the loss is judged with ``lanes_mask`` of
its own cycle. A lanes close is therefore never a loss, and an ``in_valid`` gap
in the cycle just before the mask rises counts as the close. A loss is kept in
the loop region (``lost_pending``) and loaded into the next loop status push,
periodic or on a close. A loss in the cycle of a launch goes with the next
push, so a loss reaches ``LOCK_LOST`` at most 4,096 loop cycles plus three
clk_reg cycles after the fall. The close request rises on edge k: a fall on
edge k is a loss and the close push carries it, a fall on edge k+1 or later is
not. The region's clock stops only after the close push is taken, so no loss
waits in a closed region.

A loss is discarded while the register port is in reset or not yet ready
(``reg_ready_s`` low), so software never reads a loss from before a
``rst_reg_n``. A push taken while the configuration replay runs sets no
loss, because the loop then runs on a configuration that is being restored
(``LOCK_LEVEL`` and the gains are replayed before ``GATE_CTRL``). A lanes
close and a loop close from one ``GATE_CTRL`` write raise ``lanes_mask`` and
the close request on the same edge. ``rst_samp_n`` clears a loss not yet pushed (the gates are held
open while it is asserted) and leaves ``LOCK_LOST`` as it stood.

Offload
~~~~~~~

The offload moves accumulated frequency into the laser while the loop runs.
It sends one step when all of these hold: ``OFFLOAD_CTRL`` enable is set,
``locked`` is set, \|W\| > ``OFFLOAD_THRESHOLD`` (W is omega's integer part),
at least ``OFFLOAD_INTERVAL`` cycles of the loop region's clock have passed
since the last step (or since the region was opened or loaded), and no step
is in transfer. The interval and the 4,096-cycle status period count only
cycles in which the loop region runs.
The step has the sign of omega: the laser offset moves by +16 LSB
(244.1 kHz) when omega is positive. A rise of ``laser_offset`` raises the
local oscillator, which lowers the offset seen at the input by the same
frequency. The NCO is not compensated: the loop
absorbs each step as a frequency step of 244 kHz, which leaves a phase error
of about 0.06 rad at 2 MHz loop bandwidth.

Doppler at 70 MHz/s needs 287 steps a second. The interval is set by the
processor, normally to 1,720,320 cycles (581 steps a second), twice the
need, so the laser is never driven faster than the Doppler moves. Because
steps stop whenever the loop is unlocked or the samples stop, a fade does not
walk the laser away. A laser that settles slowly still receives steps that
have not yet taken effect. With a settling time of t seconds at most
581 x t steps are outstanding (2.8 MHz for 20 ms).

Laser port
~~~~~~~~~~

The laser port holds the accumulated offset as 20 bits in the clk_tune
domain. A preload from the register port replaces it, and a step adds +16 or
-16, saturating at -524,288 and 524,287. Each new value is presented on
``laser_offset`` together with a one-cycle ``laser_strobe``. When a preload
and a step arrive together the preload is applied first and the step one
cycle later, each with its own strobe.

Search
------

A search finds the residual frequency within ±1 GHz. It is started by a write
of ``SEARCH_CTRL``.

The search follows the memory-based transform of *Design and Implantation of
High Speed FFT Processor for OFDMA System Using FPGA* (section III,
Architecture design): one radix-2 butterfly, two-port data memory, stored
twiddles and a controller that generates the addresses. As in the *OFDM modem
on FPGA design notes* (Use of the memory, Improvements), the passes work in
place, the input memory is doubled so that one block captures while the
other is transformed, and each pass scales by one half with saturation
instead of wrap-around.

Capture
~~~~~~~

The capture takes the derotated samples of the 128 valid words that follow
the start (1,024 samples), each rounded to 8 bits:

  ci = sat8((yi + 1) >>> 1),  likewise cq,

where sat8 limits to -128 to 127. The blocks A and B are used in turn. Word w
of the block is written at address w of the block's two macros, samples 0 to
3 in the first and 4 to 7 in the second, one 16-bit sample per quarter of the
64-bit word with I in the low byte. Sample index m = 8w + k. While a block is
being transformed the other can capture, so a second start during a search
captures at once. Its transform starts two cycles after the last cycle of
the first block's search time, or in the first cycle after its own last
capture write if that is later.

Fourth power
~~~~~~~~~~~~

For each captured sample x:

  u = ci^2 - cq^2,  v = 2 ci cq  (17 bits),
  ar = u^2 - v^2,  ai = 2 u v,
  fr = sat16((ar + 2^14) >>> 15),  fi = sat16((ai + 2^14) >>> 15).

The saturation never acts for 8-bit inputs, because every result lies
between -32,768 (at -128 - 128j) and 12,612, so the RTL leaves it out.

Transform
~~~~~~~~~

The 1,024-point transform is a radix-2 decimation in frequency, computed in
place in ten passes over the points in natural input order. Pass s
(s = 0 to 9) has distance d = 512 >> s and pairs point p with p + d for every
p whose bit (9 - s) is zero. With t = (p mod d) x 2^s and the twiddle
W = wr + j wi for index t, the butterfly of a = (ar, ai) and b = (br, bi) is

  a' = ((ar + br + 1) >>> 1, (ai + bi + 1) >>> 1),

  dr = ar - br,  di = ai - bi  (17 bits),

  b' = (sat16((dr wr - di wi + 2^15) >>> 16),
  sat16((dr wi + di wr + 2^15) >>> 16)).

The twiddle store holds index t = 0 to 255 as ``{wi, wr}`` (wi in bits
31:16), with wr = round(32767 cos(2 pi t / 1024)) and
wi = round(-32767 sin(2 pi t / 1024)). For t = 256 to 511 the transform uses
W(t) = -j W(t - 256), that is (wi(t - 256), -wr(t - 256)), with wr negated
exactly (a stored wr of -32768 gives +32768). The processor
loads the store once after power-up through ``TWIDDLE_ADDR`` and
``TWIDDLE_DATA``. Its content survives every reset.

After the tenth pass, point p holds bin b = bitreverse10(p). The signed bin is
sb = b for b < 512 and b - 1024 otherwise, and bin b stands for a carrier
offset of sb x 1.953125 MHz (8 GHz / 1,024 / 4).

The four transform banks hold two points a word, 16-bit I and Q each (I in
the low half of each 32-bit point). The point-to-bank layout is the RTL's
choice, provided every pass reads and writes each point exactly once.

Peak picker
~~~~~~~~~~~

For each bin of the last pass with \|sb\| <= ``SEARCH_WINDOW`` the picker
forms M = fr'^2 + fi'^2 (32 bits unsigned). The peak is the largest M. Among
equal values the lowest bin b wins, whatever order the bins arrive in.

Bins 511 and 512 lie at ±1 GHz, where the fourth-power line of +f and of
f - 2 GHz fall together. The picker resolves bin 512 within the same search:
if M(511) > M(513) the peak is taken as sb = +512, otherwise sb = -512. Any
other bin keeps its sb. The unambiguous range is therefore ±1 GHz less half
a bin. The peak is applied to omega when M >= ``PEAK_THRESHOLD``. Bin 0 is always
inside the window.

The search status (signed bin, M, applied, cycle count) is pushed to the
register port copies when the search completes.

Search time
~~~~~~~~~~~

The search time runs from the first cycle after the last capture write to
the cycle in which the peak is known and applied, both included. For a block
that waits behind another transform it runs from that block's own transform
start, so the figure is a constant of the schedule. It is reported in
``SEARCH_CYCLES``. With ``BUTTERFLIES`` = 1 it must not exceed 6,000 cycles.

.. list-table::
   :header-rows: 1

   * - BUTTERFLIES
     - Load
     - Passes
     - Gap, pipeline and peak
     - Search time
   * - 1
     - 512 (two samples a cycle)
     - 10 x 512
     - 14
     - 5,646 cycles
   * - 2
     - 256 (four samples a cycle)
     - 10 x 256
     - 15
     - 2,831 cycles

Passes follow each other with no wait, because every point is read again at
least 54 cycles after it was written. The fourth-power lanes also square the
last pass's outputs for the peak picker. With one butterfly the load takes
two samples a cycle: four lanes would save 256 cycles for about 7,400 more
cells, and the search already meets its bound.

The twiddle store is read only during the passes. ``twiddle_busy`` is low
through the load phase, rises after the last load cycle and falls after the
last twiddle read. One cycle separates the last load cycle from the first
twiddle read, so a twiddle load released by ``gate_control`` in the last load
cycle lands before it. ``SEARCH_WINDOW`` is taken at the start of the last
pass and ``PEAK_THRESHOLD`` when the peak is known, so a write during a search
applies to all of its bins or to none.

Pass sequence
-------------

At the start of a pass the processor writes the laser preload, the omega and
rho preloads and the gains, issues a ``LOOP_CTRL`` load, opens the three
regions and starts a search. The laser offset reaches the laser before the
first capture, so the residual starts within ±1 GHz. When the peak passes its
threshold it is added to omega once and the loop tracks. The processor then
closes the search region. While \|omega\| stays beyond the offload threshold
the offload sends steps towards zero. At the end of the pass the processor
closes the regions. The laser port keeps the accumulated offset in the
clk_tune domain, so a clk_samp reset loses only the residual in the NCO.

Clocks and root gates
---------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - clk_samp
     - 1.0 ns
     - timing-recovery neighbour, forwarded with the samples
   * - clk_reg
     - 5.0 ns
     - control processor, asynchronous
   * - clk_tune
     - 8.0 ns
     - laser tuning controller, asynchronous

In scan shift all three run at 100 MHz through the same roots with the root
gates held open.

clk_samp and clk_tune may stop. While either is stopped, reads are served as
usual, and a write into its domain, or a loop close that waits for an
offload step's acknowledge, completes once the clock runs again.

clk_samp enters mid-west and runs on a planned trunk along the horizontal
centre line to three root gates at the centre of the core: ``u_gate_lanes``
at the centre, ``u_gate_loop`` just north and ``u_gate_search`` just south.
Their outputs are ``clk_lanes``, ``clk_search`` and ``clk_loop``. A tree is
built under each gate, and a small tree on the ungated leaf, which holds only
``gate_control`` (about 60 flops). Each gate's enable comes straight from an
enable register in ``gate_control``, and its test enable is
``scan_en | test_mode``.

.. list-table:: Clock budget, at SS unless the row says otherwise
   :header-rows: 1

   * - Segment
     - Plan
     - Limit
   * - trunk, pin to gate input, port driver included
     - 75 ps
     - 100 ps
   * - gate (ICGx8DC)
     - 35 ps
     -
   * - region tree, gate output to flop or SRAM clock pin
     - 210 ps
     -
   * - insertion delay
     - 320 ps
     - 350 ps
   * - skew across the regions and the ungated leaf, SRAM pins included
     - 50 ps
     - 80 ps
   * - transition at every clock-path pin, SS, TT and FF, both modes
     - 80 ps at SS, placement estimates
     - 100 ps
   * - transition at flop and SRAM clock pins, TT
     - 45 ps at SS, placement estimates
     - 60 ps

The ungated leaf is balanced to the regions' latency, so paths between
``gate_control`` and the regions see no extra skew. A balancing stage after
clock tree synthesis adds delay at the outputs of the faster gates until
every region matches the deepest. The SRAM clock pins are taken off the tree
before clock tree synthesis and hung afterwards on leaf buffers of their own
at the region's latency. The enable register launches at about 320 ps and
the gate samples at about 110 ps, which leaves the enable about 550 ps of the
period at SS.

The clock-path transition limit covers every pin of the clock paths (trunk
buffers, root gates, the ungated tap, tree, SRAM and slew buffers, SRAM and
flop clock pins) and is 10% of the clk_samp period. A slower edge makes the
delay of each tree stage depend strongly on its input edge, so supply noise
and variation turn into skew and jitter, while the 500 ps high and low phases
stay well clear of it. Both modes' constraints set it with
``set_max_transition -clock_path``, and the trees are built to the plan
figure at SS so that extraction keeps them under the limit. The tighter
limit at the flop and SRAM clock pins is the kit's own, from the ASAP7
sign-off rules.

Gating and drain
----------------

``GATE_CTRL`` holds the wanted state of each region. ``gate_control`` opens
a region at once and closes it only after it has drained, in a bounded time:

.. list-table::
   :header-rows: 1

   * - Region
     - Close sequence
     - Bound
   * - lanes
     - mask ``in_valid`` at the input register, wait for the pipeline to
       empty (``out_valid`` low)
     - 12 cycles
   * - search
     - abort any capture or transform, let the writes already issued to the
       SRAMs complete
     - 16 cycles
   * - loop
     - stop new offload steps, wait for a step in transfer to be
       acknowledged, push the loop status and wait for its acknowledge
     - 128 cycles of clk_samp plus 4 of clk_tune and 4 of clk_reg

An aborted search reports nothing and leaves its block free. Every opening,
the load window below included, clears the region's valid bits, capture and
transform control and the loop's error pipeline on the region's first edge,
so no stale word, half-captured block or old error survives a stop. The
region's first edge is the one after its enable rises. In the loop region it
advances the NCO for the word captured on the enable's edge and discards the
errors of that word and of every earlier one. On that edge the NCO applies
none of the loop filter's terms (P, I, the rho step into omega, R), because
they belong to errors from before the stop. The offload interval restarts on
every opening.

A write to a clk_samp configuration register is acknowledged only after the
value is in the region that uses it. If that region is stopped,
``gate_control`` opens it for the load (four cycles) and closes it again, so
a write never waits for a restart. While the loop region is stopped, the
lanes derotate with the NCO as it stopped. A load opening runs the loop for
four edges and advances the NCO for each word in the input register during
them, and a ``LOOP_CTRL`` load is applied on the second edge. A region
applies a configuration load even while its close request or abort is held.
A twiddle write opens the search region in the same way and waits while a
transform reads the store. While ``rst_samp_n`` is asserted all three gates
are held open so that the reset reaches every gated flop; after it ends they
stay open until the configuration replay (below) delivers ``GATE_CTRL``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - register file to clk_samp (configuration and commands)
     - held address and data, four-phase request and acknowledge, each
       synchronized by two flops
   * - clk_samp search status and loop status to clk_reg
     - held status words pushed by the region, four-phase handshake
   * - register file to clk_tune (laser preload)
     - held 20-bit value, four-phase handshake
   * - offload steps, clk_samp to clk_tune
     - held direction, four-phase handshake
   * - each reset input
     - three-stage reset synchronizer in its own domain

Held data registers are never reset, and the sender changes them only while
its request and the synchronized acknowledge are both low, so the receiver
never samples data that is changing. Each domain exports a "ready" level
(low during its reset and until its synchronizer releases), synchronized by
the other domains. While a peer is not ready a domain drops the request or
acknowledge that it drives towards that peer and discards the transfer, so a
reset of one domain never leaves a half-done handshake behind.

Resets
------

Each reset input is asynchronous at the pin, passes a three-stage
synchronizer in its own domain and is applied synchronously, because ASAP7
scan flops have no reset pin. It therefore takes effect on the third or
fourth edge of its clock after the pin falls, and outputs may still change
on the edges before. A reset must stay asserted for at least 64 ns.
This covers the three stages of the slowest synchronizer (24 ns at
clk_tune), one cycle of synchronous reset, and three cycles of the slowest
peer (24 ns) to see the ready level fall, with margin for the phase of the
asynchronous clocks.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_samp_n``
     - Clears the sample path, search control, loop state (theta, omega,
       rho), lock, offload and gate control. All gates are held open. Samples
       are dropped and ``out_valid`` is low. The register file keeps its
       values, and after the reset the register port replays every
       configuration register to clk_samp before it acknowledges any access
       to a clk_samp register. The laser offset is kept. SRAM contents are
       kept (twiddles need not be reloaded). The processor then issues a
       ``LOOP_CTRL`` load and a search.
   * - ``rst_reg_n``
     - Returns the register file and the status copies to their reset values
       and ``reg_ack`` to low, then replays the configuration (now the reset
       values) to clk_samp, which closes the three regions. A pending laser
       preload is either completed or dropped, never half loaded.
   * - ``rst_tune_n``
     - Clears the accumulated laser offset to zero with no strobe, and drops
       any step or preload in transfer. The offload sends its next step as
       usual.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` stays low while clk_reg is in reset, and a write to a clk_samp
register is not acknowledged while clk_samp is in reset or its replay is
running.

Floorplan
---------

The outline is a 1.4:1 rectangle, wide east-west, sized at 53% utilization
from the netlist at RTL freeze (core 168.21 x 120.15 um). It stays fixed for
later netlists, whose utilization at floorplan is reported. Samples flow west to east through the middle band,
which holds the lanes. The loop sits in the north-centre band directly above
the lanes, so the NCO broadcast and the error sum run short vertical
distances. The register port is in the north-west and the laser interface in
the north-east by their pins. The nine SRAMs stand in one row flush with the
south core edge, orientation R0 or MY (pins on their long west or east edge,
on M4), grouped in facing pairs around logic channels: capture A and B below
the lanes' centre, then transform banks 0 and 1, the twiddle store, banks 2
and 3. The search logic fills the channels and the strip above the macros.
Scan ports and ``test_mode`` are on the south edge between macro columns.
Signals route on M2 to M7.

The power grid uses the M1 and M2 rails, M5 and M6 straps, with straps over
the macros, and M7 straps as block pins, about 0.5 um wide on a 10 um pitch.
Static IR drop is judged with feed points where an assumed chip-level M8 grid
at a 20 um pitch crosses the M7 straps, with 3 mW for each 128x64 macro and
1.5 mW for the 256x32.

Flops and tree buffers are LVT, the trunk, tree-root, ungated-tap and small
balancing buffers SLVT, and logic LVT, RVT or SLVT, with SLVT at most 28% of
cells. Scan uses mux-D flops (SDFH, QN only, so chains invert) in 18
chains: 16 on clk_samp, one on clk_reg and one on clk_tune. No chain ends on
the first stage of a synchronizer. The chains are ordered once the clock tree
is built: each clk_samp chain stays in one region or crosses once into the
next, and visits its clock leaves from the latest to the earliest, so that
neighbours on a chain see little skew and need few hold buffers.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Value
   * - samples in, first register
     - 1.0 ns - 0.4 ns input delay - 30 ps uncertainty
     - 570 ps inside
   * - last register, samples out
     - 1.0 ns - 0.45 ns output delay - 30 ps
     - 520 ps inside
   * - laser offset
     - 8 ns - 4.4 ns - 240 ps
     - 3.36 ns inside
   * - register port
     - 5 ns - 2.0 ns - 150 ps, each way
     - 2.85 ns inside
   * - SRAM read
     - 218 ps typical + 10% derate
     - 240 ps, registered beside the macro
   * - search, one butterfly
     - 512 + 10 x 512 + 14
     - 5,646 of 6,000 cycles
   * - loop delay
     - broadcast, phase, table, two multiply, error, sum, filter, NCO
     - 9 of 10 cycles
   * - fourth-power line spacing
     - 8 GHz / 1,024 bins
     - 7.8125 MHz, or 1.953 MHz of carrier
   * - unambiguous search range
     - ±(4 GHz / 4) less half a bin
     - ±999 MHz
   * - offload step
     - 16 laser LSB
     - 244.1 kHz
   * - offload rate at 70 MHz/s
     - 70 MHz / 244.1 kHz
     - 287 steps a second

Cells by unit
~~~~~~~~~~~~~

The first estimate of about 52,000 standard cells was made for the whole
block and was not split by unit. The table counts the standard-cell
instances under each top-level instance of the hierarchical synthesized
netlist of run ``signoff_4ce847b`` (``BUTTERFLIES`` = 1), with the SRAMs
counted apart. The sum, 63,406, is the synthesized total that run reports
(synthesis lists 63,415 instances, the nine SRAMs included).

.. list-table:: Synthesized cells, run ``signoff_4ce847b``
   :header-rows: 1

   * - Unit (instance)
     - Cells
     - Flops
     - Largest parts
   * - lanes (``u_lanes``)
     - 29,624
     - 1,799
     - eight derotators 16,264, eight sine and cosine tables in logic
       5,640, eight lane detectors 4,712
   * - search (``u_search``)
     - 25,315
     - 2,197
     - two fourth-power lanes 10,892 (two Booth multipliers each), butterfly
       7,352 (three Booth multipliers), store, capture, control and peak
       picker 7,071
   * - loop (``u_loop``)
     - 5,000
     - 565
     - NCO 1,764, with 541 of the 565 flops loaded or cleared
   * - register port (``u_reg_port``)
     - 2,929
     - 573
     - register file and read multiplexer, with 501 of the 573 flops
       enabled or reset
   * - laser interface (``u_laser_port``)
     - 279
     - 35
     -
   * - gate control (``u_gate_control``)
     - 236
     - 49
     -
   * - root gates (``u_gate_lanes``, ``u_gate_search``, ``u_gate_loop``)
     - 3
     -
     -
   * - top level
     - 20
     -
     - test-enable OR, one tie cell and 18 buffers that drive ``scan_out``
       low before stitching
   * - total
     - 63,406
     - 5,218
     - and nine SRAMs (eight 128x64, one 256x32)

The estimate fell short in three ways that run through every unit. ASAP7's
only flop with a scan twin (DFFHQN) has neither enable nor reset, so the
1,532 flops that need either are each mapped as a flop with a multiplexer or
gate in front. Adders and multiplier trees are mapped by Yosys without the
platform's adder map, whose full-adder cells are too slow at 1 ns, and their
XOR, XNOR and majority cells alone come to 16,076. The flop has only an
inverted output, and over 3,000 inverters follow flop outputs. The search
also carries two fourth-power lanes, because the load squares two samples a
cycle, and each lane has its own pair of multipliers.
