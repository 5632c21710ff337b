Release 1.1 ECO runs
====================

The 1.1 change (a sticky ``LOCK_LOST`` flag, *Release 1.1 change plan: sticky
loss of lock*) reaches the routed 1.0 database as a functional ECO. Each run
below started from the 1.0 final database of the working build, which signed
off again in this session (run ``signoff10_9c0693d``: ``signoff run
signoff/doppler_tracker.toml``, SIGNOFF PASS with 30 checks passed, its three
committed views byte-identical to those rebuilt, and every own script passing).

Cone diff
---------

A first diff matched cells by structure: each cell keyed by its type and the
keys of its inputs, down to registers and ports. On the patched synthesis it
found 7,886 cells to add, because synthesis restructures every changed module
as a whole (the whole register port, and the eight sine tables, which did not
change at all). Matching by function fixed that: every register, macro and
port drives a random vector of 2,048 bits, each net gets the vector that its
cell's Liberty function computes, and a sink whose vector differs has changed.
That found the three new flops but missed ``reg_rdata[1]``, whose new term
needs the address 0x0098, which random vectors almost never hit. Each match is
now proved by the solver z3 (structural equality first, then the vector, then
a proof), which found the fourth changed sink. With the replay rule of review
finding 37 the diff adds 197 cells (3 flops) and proves 2,821 matches:

.. code-block:: text

   changed sinks: 4
     sink u_loop/u_loop_status/lost_pending$_SDFFE_PP0P_ (new register)
     sink u_loop/u_loop_status/status_data[81]$_DFFE_PP_ (new register)
     sink u_reg_port/lock_lost$_SDFFE_PN0P_ (new register)
     sink u_reg_port/reg_rdata[1]$_SDFFCE_PN0P_/D
   cells to add: 197 (3 registers)

Apply
-----

A dry run of the apply stage on the placed 1.0 database (stage 11) stopped
twice on names: the database escapes brackets in cell names, and the flow's
repair had removed a synthesized buffer that the diff used as an anchor. The
stage now escapes names, and the diff looks through synthesized buffers to the
net that drives them. The dry run's frozen check (sign-off ``--only frozen``
against stage 11) showed that added cells are not counted as placement
changes, so ``except`` lists only the three new flops (new clock-tree sinks)
and the 15 removed read-cone cells, named as sign-off prints them.

The first apply on the final 1.0 database was stopped in detailed routing,
because the bench had just shown review finding 37 and the RTL changed. The
run that counts is ``eco_2c16aff`` below.
