R25 Release 1.1: one ``make signoff`` from a clean checkout with the slice clock buffers' flavour
================================================================================================

This run is the release command of R23 at ``08991e0``, which adds the
routed top's choice of threshold voltage for the four slice clock buffers
(R24) to release 1.0, in a new clone in the project's usual place, so that
sign-off's lock check compares the locked limits, with ``build/`` linked to
an empty folder under ``/var/cache``::

    make -j 3 THREADS=4 signoff SIGNOFF_FLAGS=--record

It ran from 04:58:36 to 08:56:20 UTC (238 minutes) and ended with exit
status 0. A landing-check trial (15 minutes) shared the machine for part of
that time. It rebuilt both levels from their RTL to GDS, wrote the slice
abstract and every hand-off view (``build/views/manifest.txt`` names commit
``08991e0``), ran a whole ``signoff run`` of each level in all three modes,
the top's after the slice's had ended, and then the own checks. The log
shows no synthesis or layout stage after the top's sign-off verdict.

Layouts
-------

The slice's DEF came out byte for byte as in R18 to R23 (SHA-256
``7193e7fe...``). The top's DEF (``06eea150...``) is that of R24's rebuilt
top byte for byte, and differs from release 1.0's (``f8022004...``) in the
masters of the four slice clock buffers alone: ``BUFx16f_ASAP7_75t_SL`` in
place of ``BUFx16f_ASAP7_75t_R``. Both levels' global routes end as in R23:
the slice's with 3 edges one track over its reserve, the top's with none.
The run's ``--record`` changed one figure in ``runs/signoff.csv``: the top's
power, 145.914 mW against 145.906 mW.

.. list-table:: Verdicts
   :header-rows: 1

   * - Level or check
     - Result
   * - lock check
     - PASS (the locked limits compared)
   * - ``tdu_slice``
     - SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``tdu_top``
     - SIGNOFF OPEN, 28 checks passed; open: ``drc`` on the ``tool:`` row
       alone (M4.W.3); not applicable: frozen, antenna, rebuilt, faults,
       record (about 140 minutes)

Every figure of R23's slice and top tables is the same here but the top's
power (above): slice setup +23.2 ps at SS and hold +5.4 ps at FF, IR drop
0.189%, 30.236 mW; top setup +74.6 ps at SS and hold +12.3 ps at FF (both
paths inside the top), IR drop 1.265%, 145.9 mW, coverage, mutants (86.7%
and 95%; the survivors are listed in the log), gate-level simulation 24 of
24. The top's DRC drew the same 177 of its 884 windows as R23 and found the
same 624 M4.W.3 markers (sign-off 1.6d), all of them on nested SRAM pins.

Own checks
----------

Every own check passed, each on the layouts that sign-off judged:

- Scan shift: the slice's 24 chains of 278 to 279 flops, and the top's 145
  chains, 40,502 flops, 156 to 336 a chain, none inverting, as the hand-off
  map gives them.
- Four-state reset check of the routed top: RESET X PASS, functional ports
  ready 71 cycles after ``rst_n`` rose.
- Nested-pin check: all 624 markers on the nested macros' pins.
- The hand-off map's bench: all 17 BIST done bits within 2,695 cycles.
- Flat timing across both levels, with no direction over the 30 ps target:

  .. list-table::
     :header-rows: 1

     * - Corner
       - Setup, func and bist
       - Setup, shift
       - Hold
       - Widest gap across a boundary
     * - SS
       - +77.1 ps (R23 +67.1)
       - +543.6 ps
       - +19.7 ps (R23 +22.8)
       - 22.5 ps, ``u_slice0 -> top`` (R23 32.4 ps)
     * - FF
       - +225.8 ps
       - +907.2 ps
       - +6.6 ps
       - 27.4 ps, ``u_slice1 -> top`` (R23 30.3 ps)

At SS the slices' registers now lie at 388.4 to 391.7 ps on the mean against
the top's 392.6 ps (R23: 398.3 to 401.7 ps). At FF they still lie 6.8 to
9.6 ps after the top's (224.4 to 227.2 ps against 217.6 ps), since the
buffers are chosen at SS; the widest FF gap, 27.4 ps, is the nearest to the
target. The worst hold path across a boundary at FF has +40.4 ps.

What stays open
---------------

- The top's DRC on the nested SRAM pins (the ``tool:`` row); the design is
  not signed off while it stands.
- The slice's global-route overflow, 3 edges one track over
  (``grt_overflow``); its cause is read in R24.
- DRC outside the drawn windows, at both levels.
- SRAM timing and power rest on the typical-only views, derated; the SRAM
  cells in the GDS are empty.
