R28 Release 1.3: the tile turnover after a CLOSE beyond the raster stream, ring accesses across a core reset
============================================================================================================

Four faults of the top's RTL, each shown by a testbench test that fails on
the RTL of release 1.2 (``8ff036f``) and passes on the mended RTL
(``ae912e9``), then the release command on the change (commit ``50d6046``).
The slice's RTL, floorplan and scripts did not change, and its layout came
out byte for byte that of release 1.2.

Faults and tests
----------------

Each test was built in the simulator's Verilator flow from the design file's
sources and bench, once with the RTL of ``8ff036f``, once with that of
``ae912e9``, and once with ``ae912e9`` less its last mend (the core-ready
gate of the core registers), at a ``clk`` period of 1.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Test (run)
     - Input
     - Release 1.2
     - Mended
   * - ``tile_close_ahead`` (``tile_turnover``)
     - END 0 to 2, CLOSE 5 without LOAD, both TILEs; then two workgroups of
       subpass 0 with CLOSE 62 after END 0; then CLOSE 62 alone; then an
       ordinary tile
     - 3 errors: no TILE response and no TILE event within 4,000 cycles,
       ``rast_req_ready`` and ``disp_cmd_ready`` low
     - pass
   * - ``ring_reset_read`` (``reset``)
     - a ring read of CONTROL (0x20) with a core reset of 4, 14 or 24
       cycles from 0 to 38 cycles after the node takes the frame
     - 24 of 60 answered err 0 with 0x0 or 0x40
     - 18 err 1, 42 err 0 with 0x20
   * - ``ring_reset_write`` (``reset``)
     - a ring write of 0x20 to CONTROL with a 5-cycle reset 14 to 22 cycles,
       or a 14-cycle reset 0 to 12 cycles, after the frame
     - 22 of 22 left CONTROL at 0x20
     - CONTROL 0x40 in all 22
   * - ``ring_write_in_reset`` (``reset``)
     - a ring write of 0x20 sent 0 to 20 cycles into a reset of 4, 5, 8 or
       14 cycles
     - 19 of 84 answered err 1 yet made (also with the first three mends)
     - all 84 err 1, CONTROL 0x40

The sign-off bench of both levels (``signoff run --only design,bench``)
passed all twelve runs on ``ae912e9`` with the same figures as before
(``bench_quads_per_kcycle`` 3976, 6603 cycles). The three ring tests first
had runs of their own, which the design check refused (at most twelve runs),
so they ride in the ``reset`` run, whose watchdog the testbench raises to
100,000 cycles (45,120 used), and ``tile_close_ahead`` rides in the
``tile_turnover`` run.

Causes and mends
----------------

The turnover. A CLOSE becomes a close entry in the claim queue
(``rtl/tdu_dispatcher_claim.sv``), which sends the claim end of each subpass
up to the one it names and waits at the queue's head until every slice's
marker count has passed that subpass. The turnover waited for an empty
queue, and markers 3 to 5 never come. The raster port's TILE reaches the
dispatcher only once every END before it has passed all slices, so with both
TILEs in and the slices idle, a claim end still waiting for its marker waits
for one that cannot come, and its subpass has no descriptors (they would
still wait for launch). The turnover now waits for an empty broadcast
register and a queue that is empty or holds such a claim end at its head,
and its clear empties the queue. A claim end whose marker has passed still
goes out first, so a normal tile gives its RETIRED events as before.

The read data. ``ring_rdata`` and ``ring_err`` were cleared by ``rst_n``.
The ring node loads them one ring edge after its synchronizer has seen the
acknowledge, while its view of core-ready still shows 1, so it took the
cleared values as an answer. They are now loaded only by an access and have
no reset, so they hold from one access to the next.

The request guard. ``req_seen_low`` opened as soon as the synchronized
request read low, but the synchronizer restarts from 0 with the same reset,
while the ring node still holds its request high until it sees core-ready
fall. The guard now opens only after the synchronizer has sampled the pin
for two cycles.

Requests during the clear. With the first three mends in, a write sent
during a reset of 4 to 14 cycles still reached the core after the reset had
ended, because the ring node saw core-ready fall only later; the core made
it during the clear, and the node then answered err 1. The core side now
takes no request while core-ready is low (``ring_write_in_reset`` found it;
the core-ready gate was added on that test's failure).

Global route of the top
-----------------------

The top's stage ends with 1 edge one track over its reserve (M4, in the
crossbar of the upper spine at 184.7, 201.2 um), where release 1.2's top
ended with none; the edge has free tracks and the detailed router leaves no
violation. The stage's first route had 4 such edges and its repairs'
incremental route 11, which the full route after them spreads again. While
the RTL was mended, the same scripts gave 2, 1 and 1 edges on three
netlists, and trials on copies of the stage (sessions of the router on the
stage's database, not kept) moved the edges without removing them:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over, end of stage
     - Where
   * - placement density 0.48 in place of 0.50
     - 4
     - spine, (158.5, 91.2) um and others
   * - the slices' 1,024 compute response data nets held to M4 to M7
     - 4 (1 without)
     - crossbar and spine edges
   * - one site of padding on each side of the crossbar's AO221 and AO32
       muxes, before the full route
     - 1 (2 without)
     - spine edge, (128.8, 126.5) um
   * - two sites of that padding
     - 3
     - spine edge, (201.8, 119.7) um

The first edge of the first netlist lay among 62 AO221 and AO32 muxes of the
crossbar's response path packed into 5 by 5 um; the others lay elsewhere
each time, with 2.5% to 3.1% of the die above 100%. The row
``grt_overflow`` stands in ``signoff/pending`` again.

The release run
---------------

The release command of R23 to R27, at ``50d6046``, in a new clone in the
project's usual place, with ``build/`` linked to an empty folder under
``/var/cache``::

    make -j 3 THREADS=4 signoff SIGNOFF_FLAGS=--record

It ran from 07:00:40 to 09:58:04 UTC (177 minutes) and ended with exit
status 0. A landing-check trial (942 s, passing) shared the machine for
part of it. The slice's DEF came out byte for byte that of release 1.2
(SHA-256 begins ``f8a1a840``); the top's begins ``14c9ef06``.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level or check
     - Result
   * - lock check
     - PASS (the locked limits compared)
   * - ``tdu_slice``
     - SIGNOFF PASS, 28 checks passed
   * - ``tdu_top``
     - SIGNOFF OPEN, 28 checks passed; open: ``drc`` on the ``tool:`` row
       alone (M4.W.3)

.. list-table:: Figures (sign-off's reports; R27 for comparison)
   :header-rows: 1

   * - Figure
     - R28
     - R27
   * - slice setup at SS, hold at FF, IR drop, power
     - +18.9 ps, +9.9 ps, 0.198%, 30.0 mW
     - the same
   * - top synthesized cells, placed cells
     - 31,985, 44,153
     - 32,145, 45,722
   * - top setup at SS, hold at FF
     - +86.1 ps, +13.3 ps
     - +69.4 ps, +12.6 ps
   * - top wire, IR drop, power
     - 921,569 um, 1.265%, 146.2 mW
     - 1.265%, 145.9 mW
   * - top DRC (177 of 884 windows)
     - 502 M4.W.3 markers, all on nested SRAM pins; 216,058 of stock-block
       rules
     - 402 M4.W.3 markers
   * - top coverage, mutants
     - 99.8% lines, 96.8% branches; 86.7% and 90%
     - 99.8%, 96.7%; 86.7% and 95%

Excerpt of the top's report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6036 s
   OPEN  drc          3 of 4 items passed, 6215 s
           fail rule/M4.W.3: 502 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 177 of the die's 884 windows; --seed draws others
   SIGNOFF OPEN tdu_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The ``tool:`` row was tried again with sign-off 1.6d and stands as before.

The mutant draw follows the RTL, so it is not release 1.2's. Two control
mutants survive: 101 (``tdu_slice_issue.sv`` line 194, the scoreboard read
enable held on without a valid operation) adds reads whose data nothing
takes, and 109 (``tdu_rr_arb.sv`` line 39, the first grant of a crossbar
arbiter after reset) changes an order that the interface leaves free. No
test was written for either. The four survivors of the other draw (7, 8, 10
and 24) are in the log.

Own checks
~~~~~~~~~~

All passed, on the layouts that sign-off judged: scan shift through the
slice's 24 chains and the top's 145 (156 to 337 flops a chain), RESET X PASS
on the routed top (ports ready 71 cycles after ``rst_n`` rose), NESTED PINS
PASS on all 502 markers, and flat timing:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, func and bist
     - Setup, shift
     - Hold
     - Widest gap across a boundary
   * - SS
     - +97.5 ps
     - +567.1 ps
     - +13.8 ps
     - 22.2 ps (slice 0 to top)
   * - FF
     - +239.3 ps
     - +916.1 ps
     - +11.3 ps
     - 17.3 ps

At SS the slices' registers lie at 389.2 to 394.9 ps on the mean against
the top's 401.3 ps, and at FF at 219.4 to 226.3 ps against 222.0 ps.

A boundary gap over the limit now fails the session. The bad case
``make flat-timing-case`` gained ``flat-case-gap``, run here on this run's
inputs: with ``u_slice1``'s clock wire at ten thousand times its resistance
it ends ``FLAT TIMING FAIL func SS: setup -47444.0 ps; hold -47495.1 ps;
boundary clock gap over 30 ps in 5 directions``, as it must. The other
cases of that target were not run again here.

Not run
-------

No further DRC draws of either level, so DRC covers 36 of the slice's 156
windows and 177 of the top's 884 in this run. The hand-off map's bench
(``make views``) passed: all 17 BIST done bits within 2,695 cycles.

Pictures
~~~~~~~~

``doc/images/tdu_slice_routed.png`` and ``doc/images/tdu_top_routed.png``
are this run's routed layouts, scaled by ``make doc-images``.
