R22 make signoff from a clean checkout with the top built once (not ended)
==========================================================================

R19 found that the make running the own checks rebuilt the top from a second
synthesis, so that the top's scan-shift and reset checks of R18 and R19 ran
on a rebuilt top. ``869a726`` keeps the slice a black box in every synthesis
of the top. This run repeats the command at ``dec2bdd``, which holds that
fix, in a new clone in the project's usual place (so that the lock check
compares) with ``build/`` linked to an empty folder::

    make -j 3 THREADS=4 signoff SIGNOFF_FLAGS=--record

It started at 20:19 UTC. A landing-check trial shared the machine for 15
minutes, and the top's sign-off run went slower than in R18. This record was
written before the run ended: at 22:55 UTC the slice's run had ended with SIGNOFF
PASS and the top's run had passed frozen, lock, rebuilt, antenna, placement,
size, structure, grid, design, equiv, lvs, crossings, parasitics, electrical,
slack, corners, power, routing, macros, rtl, coverage and bench, with power,
ir, drc, gatesim, mutants and the own checks still to come. No verdict of
the top and no flat timing came from this run, so release 1.0 is not declared
on it.

Layouts
-------

Both levels' DEF files came out byte for byte as in R18 and R19 (SHA-256
``7193e7fe...`` for the slice, ``f8022004...`` for the top). With the fix,
``make -n`` of the top's scan and reset checks in this clone, after the
top's layout and views were built, listed no synthesis or layout stage.

Own checks of the top, run early
--------------------------------

With the top's layout finished, the top's scan-shift and reset checks were
run by hand in the same clone (``make THREADS=4 check-scan-top-routed
check-reset-x-netlist``), on the judged top: 145 chains, 40,502 flops, 156
to 336 a chain, none inverting, SCAN SHIFT PASS; RESET X PASS. The chain
lengths now agree with the hand-off map (48 clk chains of 244 to 336 flops
and one ring_clk chain of 156 in the top). These were run outside the one
command, so they do not make this run a release run.

What stays open
---------------

- Release 1.0: one ``make signoff`` from a clean checkout at a commit with
  ``869a726`` that ends, as R19 did, with slice SIGNOFF PASS, top SIGNOFF
  OPEN on the ``tool:`` row alone and every own check passing.
- The top's DRC on the nested SRAM pins (the ``tool:`` row), as in R19.
- The registers across a slice boundary, up to 32.4 ps apart at SS against
  30 ps (``boundary_clock_gap``).
- The slice's global-route overflow, 3 edges one track over
  (``grt_overflow``, R20).
- DRC outside the drawn windows, at both levels.
- SRAM timing and power rest on the typical-only views, derated; the SRAM
  cells in the GDS are empty.
