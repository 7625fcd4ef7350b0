R12 First whole sign-off runs of both levels
============================================

The slice as routed in R09 and the top rebuilt on its views were each taken
through a whole ``signoff run``, in all three modes, with nothing left out.
The top had two changes since R10: the crossings between ``clk`` and
``ring_clk`` listed in its configuration, and a buffer in front of each
slice clock pin where one brings the slice's registers nearer the top's (see
below). The bumps' feed points on the M9 straps were the top's power sources.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - lock, design, size, structure, crossings
     - pass
     - pass (crossings after the entries below)
   * - bench, coverage, mutants
     - pass: lines 100%, branches 96.9%, mutants 27/30 and 17/20
     - bench and coverage pass
   * - gatesim
     - pass, 24 of 24
     - fail, 0 of 24 (below)
   * - equiv, rtl
     - pass
     - pass
   * - slack, clocks, electrical, sdc, constrained, exceptions
     - pass: setup +24.5 ps at SS, hold +6.2 ps at FF
     - pass
   * - placement, grid, routing, lvs, drc
     - pass: 0 DRC violations (the deck's 19,227 markers of the rules that
       stock blocks break too are not judged)
     - placement, grid, routing, lvs pass; drc fails on 76 markers of
       M4.W.3, all on the scoreboards' supply pins inside the slices (R14
       explains them)
   * - power, ir
     - pass: 30.3 mW, drop 0.33% of 0.5%
     - pass, but with no power in the slices (below)
   * - levels, record
     - record fails: no row in ``runs/signoff.csv`` yet
     - both fail: no slice run stood where the top looks for it, and no row
       in ``runs/signoff.csv``

Slice lines from the report::

    PASS  drc          3 of 3 items passed, 2719 s
    PASS  ir           2 of 2 items passed, 2682 s
    figures: ... power_mw=30.301 period_ns=1.25 setup_slack_ns=0.024467 hold_slack_ns=0.006166
    SIGNOFF FAIL tdu_slice (not signed off): 27 passed; failed: record

Crossings
---------

The first top run of the crossings check found ten crossings with no entry in
func and bist: the ring handshake's request, acknowledge and core-ready levels
into their synchronizers, the address, data and read data held under them,
the two reset pins into their synchronizers, and ``rst_n`` reaching the
``core_rst_n`` register. The last one is the OA222 that synthesis made of the
reset synchronizer's scan bypass: its consensus term ``(rst_n |
second_stage)`` keeps the pin in the cone, although with ``scan_mode`` at 0
the gate's output equals the second stage. The entries name each scheme, and
that one stands as ``other`` on its reason. The check then passed 9 of 9.

Gate-level simulation of the top
--------------------------------

Every gatesim run of the top failed from the ``ones`` and ``seed3`` start
states, at the first clock edge::

    [1000] %Error: tdu_pending_queue.sv:87: Assertion failed in tdu_tb.dut.u_u_slice0.u_queue: 'assert' failed.

The slices' reset is the top's ``core_rst_n`` register, which takes three
edges to follow ``rst_n`` and starts at 1 in those states, so for those edges
the slices' assertions checked power-up values. The slice alone passes,
because its testbench drives its reset pin directly. The three assertions now
wait until a reset has been seen, in simulation-only code; synthesis gives a
byte-identical netlist (commit ``8875b49``).

Power of the slices at the top
------------------------------

The IR script of the top gave each ``tdu_slice`` instance 0 W, and the power
check noted that a hardened block's power is only what Liberty and
``power.macro_mw`` state. No slice run stood where sign-off looks for the
block's own figure, so the top's drop was measured without the slices. The
top's configuration now gives ``tdu_slice`` the slice's 30.3 mW, and the
drop figure of the top is taken from R14.

Registers across the slice boundaries
-------------------------------------

R11 found the slices' registers 12 to 27 ps ahead of the top's at SS, and up
to 43.1 ps between registers on the two sides of a boundary. After the tree
is built, the top now sizes one buffer in front of each slice clock pin, so
that the slice's registers, taken 195 ps after the pin, fall nearest the mean
arrival of the top registers on its pins; slices 2 and 3 got a ``BUFx12``,
slices 0 and 1 none. Flat timing of this layout (``make flat-timing`` on these
two sign-off runs, report folder ``build/flat-r12``):

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Widest gap across a boundary at SS
     - 43.1 ps (slice 1 to the top)
     - 21.3 ps (slice 0 to the top)
   * - Widest gap across a boundary at FF
     - 20 ps
     - 21.5 ps (the top to slice 0)
   * - Setup at SS, func
     - +100.6 ps
     - +79.1 ps
   * - Hold at FF
     - +6.3 ps
     - +6.3 ps
