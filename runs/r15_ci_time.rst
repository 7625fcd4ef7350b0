R15 Landing check time
======================

The landing check (``make -j 4 THREADS=4 test``) took 28.5 minutes in the
last clean-clone trial, and 25.1 minutes when we timed it step by step from
an empty build folder. The aim is about 20 minutes. Every step apart from
the two function runs of sign-off had ended by minute 5.4, so the time went
into those two runs.

Each run judged lock, design, bench, coverage and mutants together on 4
cores. The bench, coverage and mutants checks each build their own copy of
the testbench in Verilator, and nearly all of each build is one C++ file
(``Vbench_tdu_tb__0.cpp``, 7 MB) that the compiler takes about 6 minutes
over on one core. A run gives each build all of its cores, so the three
builds ran one after the other, and the runs used one core each for 18
minutes. The seconds that ``report.json`` gives each check count from the
start of its run::

    top-function    bench 757.6 s  coverage 761.7 s  mutants 1506.4 s
    slice-function  bench 1087.5 s coverage 1089.1 s mutants 1190.6 s

We split each level's function checks into three sign-off runs with their
own ``--out`` folders (``lock,design,bench``, ``coverage`` and ``mutants``)
that start together, so the six builds compile side by side. Top mutants is
the longest chain (build, then proofs and 100 mutant runs), so it gets 4
cores. Slice mutants gets 2, and the four other runs 1 each, because their
time is the single-core build. The early runs get 2 cores each, which still
ends them well before top mutants. The make target of each level starts its
three runs in one recipe, so the 4 make slots still leave two for the slice
flow, the early runs and the own checks. At the start the runs ask for 16
cores (10 for the function runs, 4 for the slice flow and 2 for the top's
early run), and 14 once the slice is placed.

.. list-table:: Steps before the change (minutes from the start)
   :header-rows: 1

   * - Step
     - Cores
     - Start
     - End
     - Minutes
   * - top: lock, design, bench, coverage, mutants
     - 4
     - 0.0
     - 25.1
     - 25.1
   * - slice: lock, design, bench, coverage, mutants
     - 4
     - 0.0
     - 19.9
     - 19.9
   * - top synthesis
     - 4
     - 0.0
     - 0.2
     - 0.2
   * - top early sign-off on the netlist
     - 4
     - 0.2
     - 3.9
     - 3.7
   * - slice synthesis to the placed DEF
     - 4
     - 0.0
     - 1.0
     - 1.0
   * - slice equivalence and floorplan check
     - 4
     - 1.0
     - 1.2
     - 0.2
   * - own checks and their bad cases
     - 4
     - 0.0
     - 1.3
     - 
   * - slice early sign-off on the placed DEF
     - 4
     - 1.3
     - 5.4
     - 4.1
   * - whole landing check
     - 
     - 0.0
     - 25.1
     - 25.1

.. list-table:: Steps after the change (minutes from the start)
   :header-rows: 1

   * - Step
     - Cores
     - Start
     - End
     - Minutes
   * - top mutants
     - 4
     - 0.0
     - 17.0
     - 17.0
   * - top lock, design, bench
     - 1
     - 0.0
     - 10.6
     - 10.6
   * - top coverage
     - 1
     - 0.0
     - 11.3
     - 11.3
   * - slice mutants
     - 2
     - 0.0
     - 13.5
     - 13.5
   * - slice lock, design, bench
     - 1
     - 0.0
     - 10.8
     - 10.8
   * - slice coverage
     - 1
     - 0.0
     - 11.1
     - 11.1
   * - top synthesis
     - 4
     - 0.1
     - 0.4
     - 0.3
   * - top early sign-off on the netlist
     - 2
     - 0.4
     - 8.6
     - 8.2
   * - slice synthesis to the placed DEF
     - 4
     - 0.1
     - 1.6
     - 1.5
   * - slice equivalence and floorplan check
     - 4
     - 1.6
     - 1.9
     - 0.3
   * - own checks and their bad cases
     - 4
     - 0.0
     - 2.2
     - 
   * - slice early sign-off on the placed DEF
     - 2
     - 2.2
     - 11.8
     - 9.6
   * - whole landing check
     - 
     - 0.0
     - 17.0
     - 17.0

The own checks finish in seconds each. Their row spans from the first to the
last, and the scan checks wait for the placed slice. Every check gave the
same figures as before: the top's mutants 86.7% and 95.0% of control logic,
its lines 99.8% and branches 96.7%; the slice's mutants 90.0% and 85.0%, its
lines 100.0% and branches 95.4%; 6,603 bench cycles at both levels.

Both runs shared the machine with other work. The one-minute load averaged
15.2 in the first run and 21.7 in the second, on 15 cores, and in the second
the machine was fully busy throughout. Under that load a testbench build took
about 10 minutes instead of 6, and the early runs twice their time. So 17.0
minutes is the figure on a busy machine. On an idle one we expect about 13
(the top mutants chain at its first run's build time), but we did not
measure it. The timings come from ``make -j 4 THREADS=4 test`` in a checkout
with an empty build folder, not from ``.ci/run`` itself, which also installs
packages and makes the build link.

The build of the testbench is still the largest single cost (six builds of
about 6 minutes). A testbench whose top compiles to several files would
shorten every chain, but that is a change to the testbench and was not
tried.
