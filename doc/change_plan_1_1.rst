Release 1.1 change plan: sticky loss of lock
============================================

Release 1.0 shows the lock indicator only as it stood at the last loop status
push, so a loss of lock that recovers between two pushes (4,096 cycles of the
loop region's clock apart) is never seen by software. Release 1.1 adds a sticky
flag, ``LOOP_STATUS.LOCK_LOST``, and reaches the block as a functional ECO on
the routed 1.0 database. This plan gives the interface rows, where the flag
lives in each clock domain, its timing across the domains, and the ECO with the
cells that it adds, removes and routes again. The function is in the *Doppler
tracker specification* (Lock detector, Loss of lock) and the register and the
requests that meet in the *Doppler tracker interface*.

Interface
---------

``LOOP_STATUS`` (0x0098) becomes RW1C in bit 1; every other bit and address is
as in 1.0. No port, address or clock-domain crossing is added.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Reset
     - Meaning
   * - 0
     - ``LOCKED``
     - RO
     - 0 (``rst_reg_n``)
     - the lock indicator as taken by the last loop status push (as in 1.0)
   * - 1
     - ``LOCK_LOST``
     - RW1C
     - 0 (``rst_reg_n``)
     - a loss of lock has been pushed since the flag was last cleared; a
       write with bit 1 set clears it, a write with bit 1 clear leaves it
   * - 31:2
     -
     - RO
     - 0
     - read as 0, writes ignored

A write to ``LOOP_STATUS`` is served by the register port alone (it is a clk_reg
register) and is acknowledged as every reg register is, also while clk_samp is
in reset.

What counts as a loss
---------------------

In 1.0 the indicator ``locked`` of the lock detector falls for these causes.
The flag is set by a fall that the loop itself shows while its region runs and
no close is requested; a fall that software or the gate control causes is not
a loss.

.. list-table::
   :header-rows: 1

   * - Cause of the fall
     - Sets ``LOCK_LOST``
     - Why
   * - a block of 1,024 words judged below ``LOCK_LEVEL``
     - yes
     - the loop is no longer locked on the signal
   * - an ``in_valid`` gap: a cycle with no word in the input register while
       the lanes are open (``lanes_mask`` low)
     - yes
     - the samples stopped, the loop lost its input and restarts its block;
       software must learn that the lock was interrupted
   * - the clear at an opening of the loop region (``loop_clear``)
     - no
     - the indicator still held 1 from the last pass; the region was closed
       on request
   * - a ``LOOP_CTRL`` load (``restart``)
     - no
     - software restarted the loop
   * - the drain of a requested close (``loop_close_request`` high), the
       ``GATE_CTRL`` close that the configuration replay makes after a reset
       included
     - no
     - software or the replay closed the region
   * - a lanes close: the word stops because ``lanes_mask`` is high (a
       ``GATE_CTRL`` write or the replay closing the lanes)
     - no
     - software or the replay stopped the samples
   * - ``rst_samp_n`` (the synchronized clk_samp reset)
     - no
     - the reset clears the indicator and every loss not yet pushed; software
       sees the reset in ``STATUS.samp_ready`` and ``STATUS.replay_busy``

In logic, with every signal taken in the cycle before the edge on which
``locked`` falls::

    lock_loss = locked & ~rst & ~clear & ~close_request &
                (word_advance ? judged_low : ~lanes_mask)

where ``judged_low`` is a block end with no gap behind it and a vote count below
``LOCK_LEVEL``, ``clear`` is the loop restart (opening or ``LOOP_CTRL`` load),
and ``word_advance`` is the word in the input register. ``lock_loss`` implies a
fall of ``locked`` on that edge.

``word_advance`` in a cycle is ``in_valid & ~lanes_mask`` of the cycle before,
registered in the lanes, while the formula reads ``lanes_mask`` of its own
cycle. So a lanes close that raises ``lanes_mask`` on edge k removes the word
from cycle k+1 on, where the formula already sees the mask: no loss. An
``in_valid`` gap in cycle k-1 alone is seen in cycle k, with the mask already
high, and is taken as the lanes close, which would clear the indicator one
cycle later anyway.

The loop region's first edge after an opening sees ``loop_clear``, because the
gate control raises the enable and the clear on one edge and the gate passes
the next edge. So a region that closed with ``locked`` at 1 reopens with no
loss, whatever the lanes do.

Where the flag lives
--------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Register
     - Unit
     - Set
     - Cleared
   * - clk_samp, loop region leaf
     - ``lost_pending``
     - ``loop_status``
     - by ``lock_loss``
     - by the push's launch (unless ``lock_loss`` in the same cycle), by
       ``rst`` and while ``reg_ready_s`` is low
   * - clk_samp, loop region leaf
     - ``status_data[81]``
     - ``loop_status``
     - loaded with ``lost_pending`` at each launch, with the other status bits
     - never reset (held data)
   * - clk_reg, register port leaf
     - ``lock_lost``
     - ``reg_port``
     - by a push taken with bit 81 set
     - by a write of 1 to bit 1 of 0x0098, unless a push with bit 81 set is
       taken on the same edge; by ``rst_reg_n``. A push taken while the
       configuration replay runs sets nothing.

``lock_loss`` of the lock detector is a combinational output; ``lanes_mask``
and ``loop_close_request`` come from the ungated gate control leaf, ``rst``,
``clear`` and ``word_advance`` as in 1.0.

Timing across the domains
-------------------------

The flag rides the existing loop status push as bit 81 of ``status_data``. That
bit is loaded at the launch, with the rest of the word, while the request and the
synchronized acknowledge are low, and is held until the next launch, so the
qualified crossing ``*status_data`` of sign-off holds for it as written. No
synchronizer, request or acknowledge is added.

A loss is pushed once its ``lost_pending`` has been loaded into
``status_data`` at a launch. Edges are clk_samp edges of the loop region.

* Latency from the fall to ``LOCK_LOST``: ``lost_pending`` is set on the edge of
  the fall; the next periodic push launches at most 4,096 loop cycles later (or
  the close push, if a close comes first); the register port takes it two to
  three clk_reg edges after the request rises. The bound is 4,096 loop cycles
  plus three clk_reg cycles, a fall on a launch cycle included.
* A fall decided in the cycle of a launch is not in that push (the push
  carries the old ``lost_pending``); ``lost_pending`` stays set and goes with
  the next push.
* The close request rises on edge k. A fall on edge k (decided in cycle k-1,
  with the request still low) is a loss; a fall on edge k+1 or later is not.
  The close push is marked on edge k+1 and launches no earlier than cycle
  k+1, so it carries a loss of edge k.
* The loop region's clock stops only after the close push has been taken
  (``loop_idle`` needs no push pending), and no loss can arise while the close
  request is high, so ``lost_pending`` is 0 in a closed region and nothing old
  is pushed at the next opening. A close that software withdraws during the
  drain completes, and the region reopens at once with a clear (as in 1.0).

Resets
------

* ``rst_reg_n``: the register port clears ``lock_lost`` with the other status
  copies. Its ``reg_ready`` falls, clk_samp sees ``reg_ready_s`` low two edges
  later and clears ``lost_pending`` and any push in flight (as 1.0 discards the
  push); the clear wins over a loss on every edge while ``reg_ready_s`` is low.
  A push launched just before the reset has its request dropped within two
  clk_samp and two clk_reg edges, well inside the 64 ns minimum reset, so the
  register port cannot take it after the reset. Software therefore never reads
  a loss from before its reset. A loss between the release of ``rst_reg_n`` and
  the rise of ``reg_ready_s`` at clk_samp (three clk_reg edges of the
  synchronizer, the ready register and two clk_samp edges, about 22 ns) is
  discarded too. The replay then rewrites ``LOCK_LEVEL``, the gains and the
  rest before it closes the loop with ``GATE_CTRL``, and the loop runs
  meanwhile, so a block can be judged low under the restored level. A push
  that the register port takes while the replay runs therefore sets nothing:
  its loss comes from the configuration being restored.
* ``rst_samp_n`` alone: the clk_reg copy is left as the other copies are left.
  The gates are held open while the reset is asserted, so ``lost_pending`` is
  cleared by the synchronized reset and a loss that was not yet pushed is
  dropped; the reset itself is visible in ``STATUS``. A push in flight when the
  reset arrives is taken or dropped, as for the other status words. Losses
  pushed while the replay runs set nothing, as after ``rst_reg_n``; once the
  replay has ended, the regions run as ``GATE_CTRL`` says and losses count.
* ``rst_tune_n``: no effect on the flag.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Test
   * - a write of 1 to bit 1 on the clk_reg edge that takes a push with bit 81
       set
     - the flag stays set (the push wins); the write is acknowledged
     - ``test=registers``
   * - a fall of ``locked`` in the cycle in which a push takes its data
     - the push carries the old ``lost_pending``; the loss goes with the next
       push
     - ``test=lanes``
   * - a fall in the cycle in which the close request rises
     - no loss; a fall one cycle earlier is a loss and the close push carries it
     - ``test=gating``
   * - a read and a clear in the first clk_reg cycle after ``rst_reg_n``
     - served after the replay. The read returns ``LOCK_LOST`` = 0 (pushes
       taken during the replay set nothing) and bit 0 as the replay's close
       push carried it (0 if the loop was already closed), and the clear
       leaves 0
     - ``test=resets``
   * - a read and a clear in the first clk_reg cycle after ``rst_samp_n``
     - served at once (reg register); the read returns the held flag, the clear
       clears it
     - ``test=resets``
   * - a read and a clear in the first clk_reg cycle after ``rst_tune_n``
     - served at once; the flag is untouched by the reset
     - ``test=resets``
   * - a read on the clk_reg edge that takes a push
     - returns the old or the new value, as every status copy (1.0 rule)
     - ``test=registers``

ECO plan
--------

The 1.0 RTL, bench, constraints and flow stay as they are; ``make final`` still
builds the 1.0 database. The RTL and bench change is the patch
``eco/lock_lost.patch``, applied by make to a copy under ``build/eco/``, and the
patched RTL is synthesized there with the 1.0 settings.

The ECO stage (``eco/apply.tcl``) runs on the routed 1.0 database:

1. ``eco/cone_diff.py`` compares the 1.0 and the patched synthesis by function
   (register and port names kept, every net given a random signature and every
   match then proved by a solver) and lists the changed sinks, the cells to add
   above the nets that 1.0 already has, and the 1.0 cells in the changed cones.
2. The stage adds those cells, connects them to 1.0 nets found by cell and pin
   name, moves the changed register inputs to the new nets, and removes every
   1.0 cell of the changed cones that then drives nothing (hold buffers on those
   nets included).
3. New flops become the scan flop of their drive and Vt. Each new flop takes
   the leaf net of the nearest 1.0 flop on the same clock net of the patched
   synthesis (the loop region's gated clock for the two clk_samp flops, the
   register port's clock for ``lock_lost``), once the new cells are placed;
   the stage reports the root gate that each chosen leaf traces back to.
   Each is stitched into the chain of the flop whose clock it shares, right
   after that flop, so each leaf's flops stay together and the chain's leaf order
   holds.
4. New cells are placed at the centroid of their 1.0 pins and legalized with
   every 1.0 cell locked; the fill cells in their way are removed and the gaps
   filled again. The new scan flops are the only new cells with M2 shapes: a
   flop whose M2 meets the M2 wire of a net that keeps its wiring moves to the
   free site within 10 rows and 15 um whose M2 meets the fewest such wires
   (a clock net weighing ten), since the router can clear such a short only by
   moving that neighbour.
5. Touched nets are routed again: global routing updates them incrementally,
   and the detailed router routes them on the routed 1.0 database. The router
   also rips up and reroutes neighbours, so a further stage
   (``eco/restore.tcl``) puts back the 1.0 wiring of each neighbour that it
   changed (with its non-default rule, for clock nets). Each restore round
   runs the router's checker over the ECO's area, and a scan of V1 cuts for
   the one rule the checker lacks; every restored net that a marker names gets
   its ECO'd wiring back in the next round, until none is named. Markers that
   name only ECO nets are counted and left to sign-off's routing check. ECO
   nets that only lost pins are routed again with the others: putting their
   1.0 wiring back, or keeping it through the route, made more nets change. Only the ECO's own paths are repaired; then parasitics, GDS and the
   1.1 views are written. These routing steps came after the bounds below:
   the first run rerouted 120 neighbours (run ``eco_2c16aff``), and two runs
   that held every other net as special wires left corner-spacing markers
   (runs ``eco_f13455a`` and ``eco_e21c392``); the bounds were kept.

The cone diff of the patched synthesis (the patched RTL synthesized with the
1.0 settings and compared with the 1.0 synthesis, ``make eco_diff``) finds four
changed sinks: the three new flops (``lost_pending``, ``status_data[81]``,
``lock_lost``) and the input of ``reg_rdata[1]``, whose read multiplexer now
holds ``LOCK_LOST`` at 0x0098. It adds 197 cells: the 3 flops, 106 gates in the
lock detector (the 1.0 synthesis merged the vote compare into the next state
of ``locked``, so no 1.0 net carries ``judged_low`` and the compare comes new),
5 in the loop status and 83 in the register port (the read multiplexer of bit
1 and the set and clear of ``lock_lost``). The 1.0 cone of ``reg_rdata[1]``
holds 115 cells, most of them shared with other bits; only those that drive
nothing once the new cone is in are removed (15). Synthesis restructures a
changed module as a whole (a cell-by-cell diff of the same two netlists gives
7,886 cells), so the diff matches by function and proves each match with the
solver z3 (2,821 proofs).

The new logic loads 142 1.0 nets, ``lanes_mask``, ``loop_close_request``, the
vote count and ``LOCK_LEVEL`` among them. After routing, the repair step times
every path of both modes at SS and FF on extracted wires. It stops if a path
that the ECO did not touch misses, and it repairs only on nets that the ECO
touched, with every other cell in its place (no run so far needed a repair;
neighbours that a repair's routing changed would not be put back).

Bounds stated before the ECO run, for sign-off's frozen goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 240
     - the 197 cells of the cone diff and up to 43 repair buffers on the new
       paths
   * - ``cells_removed``
     - 60
     - the 1.0 cells of the ``reg_rdata[1]`` cone that drive nothing else, and
       any hold buffer on that flop's input
   * - ``cells_moved``
     - 0
     - every 1.0 cell keeps its place
   * - ``nets_rerouted``
     - 450
     - about 190 new nets, the 142 1.0 nets that gain a load, three scan links
       cut in two, three clock leaf nets, the nets of removed cells, and
       neighbours the router must touch

Fill cells are taken out before the new cells are placed and put back after.
Whether sign-off counts them among the added and removed cells is seen on the
first ECO run; if it does, that is stated with its figure.

The frozen configuration keeps ports, pins, pin order, outline, placement and
clock tree; ``except`` names only the cells that the ECO adds and the 1.0 cells
that it removes.
