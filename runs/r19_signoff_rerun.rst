R19 The clean-checkout make signoff again, and a rebuilt top under the own checks
=================================================================================

R18's build folder was lost when the machine restarted, and the sign-off
command was now at version 1.6d, whose notes asked for every ``tool:`` row to
be tried again. The repository was cloned again in the project's usual place
at ``13bce26`` (R18's commit ``c07136d`` plus records), with ``build/``
linked to an empty folder, and built and judged by the same command::

    make -j 3 THREADS=4 signoff SIGNOFF_FLAGS=--record

It ran from 16:21 to 20:04 UTC (223 minutes, longer than R18 because the
runs of R20 and R21 shared the machine) and ended with exit status 0.

Layout and verdicts
-------------------

Both levels' DEF files came out byte for byte as in R18 (SHA-256
``7193e7fe...`` for the slice, ``f8022004...`` for the top), and every
figure that both runs recorded is the same (``runs/signoff.csv`` was written
again unchanged).

- ``tdu_slice``: SIGNOFF PASS, 28 checks passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record. Setup +23.2 ps at SS, hold
  +5.4 ps at FF, IR drop 0.19%, DRC clean on 36 of 156 windows.
- ``tdu_top``: SIGNOFF OPEN, 28 checks passed; open: ``drc`` on the
  ``tool:`` row alone. Setup +74.6 ps, hold +12.3 ps, power 145.9 mW, IR
  drop 1.27% (8.855 mV), lines 99.80%, branches 96.75%, mutants 86.7% and
  control 95%, gate-level simulation 24 of 24.

The ``tool:`` row, tried again
------------------------------

Version 1.6d of the command drew the same 177 of the top's 884 windows and
found the same 624 M4.W.3 markers; its note names the top's own descriptor
memory (``fakeram7_128x64``) as a black box taken as its LEF pins, and it
still draws the SRAMs inside the slices' GDS as empty cells. The own
nested-pin check found all 624 on the nested SRAMs' pins. The row stays.

Flat timing and the boundary
----------------------------

Flat timing passed in func, shift and bist at SS and FF with R18's figures
(func setup +67.1 ps at SS, hold +6.6 ps at FF). Its boundary tables, read
for the first time in this layout, give the slices' registers 5.7 to 9.1 ps
after the top's at SS (means: top 392.6 ps, slices 398.3 to 401.7 ps), and
the gap over the 30 ps target in these directions:

.. list-table::
   :header-rows: 1

   * - Corner
     - Direction
     - Widest gap
     - Registers
   * - SS
     - ``u_slice0 -> top``
     - -32.4 ps
     - slice 0's request feedthrough output register to a crossbar queue
       entry of link 0
   * - SS
     - ``u_slice1 -> top``
     - -31.1 ps
     - the same registers of slice 1 and link 2
   * - FF
     - ``u_slice1 -> top``
     - -30.3 ps
     - the same kind of path

Every other direction stays within 30 ps (the top into the slices at most
28.9 ps, between slices at most 22.9 ps). The misses are the spread inside
one direction: the request feedthrough's output registers in the slices and
the crossbar's queue entries in the spine, both at the ends of their trees
(R21 has the same spread the other way round). The target is missed by
2.4 ps at most, and setup and hold across these paths pass.

A rebuilt top under the own checks
----------------------------------

The own checks run in a second make after both sign-off runs. That make
read the makefiles again after the slice's views had been written, so the
top's synthesis took the slice's slow view as a new input and the whole top
was rebuilt from a second netlist (the log shows the top's synthesis and
every stage again after the sign-off runs). The scan-shift check of the top
(145 chains, 40,502 flops, 156 to 346 a chain, PASS) and the four-state reset
check (PASS) therefore ran on that rebuilt top, not on the top that sign-off
judged, and ``build/tdu_top/final`` held the rebuilt layout at the end. The
hand-off map, written before, traced the judged top: its chain lengths (48
clk chains of 244 to 336 flops) differ from the shift check's for that
reason. Flat timing read sign-off's own copy of the judged top and is not
affected; the nested-pin check read sign-off's markers. R18 ran the same
makefiles, so its top's own scan and reset checks were run on a rebuilt top
as well.

``869a726`` keeps the slice a black box in the top's synthesis in every
build, as the clean builds already did, so no later make rebuilds the top.
Run R22 repeats the whole command at a commit with that fix.
