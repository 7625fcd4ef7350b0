R14 Both levels from a clean checkout, whole sign-off and own checks
====================================================================

A fresh clone of the repository was built from nothing with
``make slice-final slice-abstract top-final top-power-sources`` (8 threads),
then each level was judged by a whole ``signoff run ... --record`` in all three
modes, and the own checks of ``make signoff`` ran on the result. The two
sign-off runs were started by hand side by side, with the commands that
``make signoff`` runs one after the other. The clone lay outside the project's
usual place, so the lock check had nothing to compare (N/A); CI compares it.

The slice was built and judged at commit ``8875b49``; nothing that the slice
reads changed after it. The top was rebuilt and judged at ``d3a721a``, after
two faults that its first run in this clone showed (below).

Slice
-----

::

    figures: ... power_mw=30.317 period_ns=1.25 setup_slack_ns=0.023819 hold_slack_ns=0.00285
    SIGNOFF PASS tdu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS (func and bist; shift +4.77 ns)
     - +23.8 ps
   * - Hold, FF
     - +2.9 ps
   * - Static IR drop (VSS)
     - 0.19% of 0.5% (1.33 mV)
   * - Power on the workload, TT
     - 30.3 mW
   * - Placed cells, utilization
     - 28,674, 58.8% of the core
   * - Router violations, DRC violations
     - 0, 0 (19,447 markers in 9 rules that stock blocks break too)
   * - Coverage
     - lines 100%, branches 95.4%
   * - Mutants
     - 27 of 30, control 17 of 20
   * - Global-route overflow before detailed routing
     - 1 track on 1 edge (R13)

The drop fell from 0.33% to 0.19% with the M2 to M5 stacks on M4 tracks
(R13). DRC ran on 36 of the slice's 156 windows. Sign-off draws others with
``--seed``: two more draws (``--only drc --seed 2`` and ``--seed 3``) passed
as well, with 18,355 and 19,344 markers in the rules that stock blocks break
too.

Top
---

The first top run of this clone failed equiv and rtl on one macro input,
``u_dispatcher.u_desc_mem.u_macro/clk``, and its workload read no descriptors
on the final netlist, so power and ir could not run. The post-tree hook had
hung the descriptor memory's clock above a leaf that lies under a clock gate
(the register nearest the memory was ``u_launch.u_head_desc.q[20]``); the
earlier build had happened to pick an ungated one. Candidate registers must
now reach the ``clk`` port through buffers and inverters alone. The top was
rebuilt from its tree stage and run again.

::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 6959 s
            fail rule/M4.W.3: 520 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    figures: ... power_mw=145.7 period_ns=1.25 setup_slack_ns=0.040939 hold_slack_ns=0.0108
    SIGNOFF FAIL tdu_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, SS (func and bist; shift +545 ps)
     - +40.9 ps
   * - Hold, FF
     - +10.8 ps
   * - Static IR drop, fed at 950 points under the modelled bumps
     - 1.27% of 2.5% (8.86 mV, VSS, in slice 3), VDD 1.17%
   * - Power on the workload, TT
     - 145.7 mW, 124.2 mW of it in the macros (the four slices at 30.3 mW
       each and the descriptor memory)
   * - Clock insertion and skew at the registers, SS
     - 404 ps, 21.1 ps; port skew 11.4 ps
   * - Router violations, DRC violations
     - 0, 520 of M4.W.3 (below), 209,981 markers in 13 rules that stock
       blocks break too
   * - Coverage
     - lines 99.8%, branches 96.7%
   * - Mutants
     - 26 of 30, control 19 of 20
   * - gatesim
     - 24 of 24
   * - Global-route overflow before detailed routing
     - 2 tracks on 2 edges (R13)

The IR script now gives each slice instance its 30.3 mW; in R12 they drew
nothing. The ``levels`` check passes, since the slice's own run judged the GDS
that the top merges.

All 520 DRC markers are of M4.W.3, in the colour stores and scoreboards
inside the slices. Each is the M4 enclosure of a V4 via on one of the SRAM's
0.096 um supply bars. The top's DRC draws only its own SRAM
(``fakeram7_128x64``) from its LEF pins, and the SRAMs inside the slices' GDS
as empty cells, so there the enclosure stands alone, 0.096 um tall, which
the rule forbids. In the slice's own run the bar is drawn and the enclosure
merges into it. ``make check-nested-pins`` maps every M4 pin of the SRAMs in
each slice instance into the top and found all 520 markers on one of them::

    520 markers of M4.W.3; 7104 M4 pin shapes of 4 macros in 4 tdu_slice instances
    NESTED PINS PASS: all 520 markers lie on the nested macros' pins

The item stands in ``signoff/pending`` as a fault of the command, with that
check in its place. DRC ran on 177 of the top's 884 windows; other draws
were not run.

Flat timing and own checks
--------------------------

``make flat-timing`` on the two sign-off runs (3 sessions side by side):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - func
     - +55.3 ps
     - +27.6 ps
     - +215.7 ps
     - +7.0 ps
   * - bist
     - +55.3 ps
     - +27.6 ps
     - +215.7 ps
     - +7.0 ps
   * - shift
     - +545.2 ps
     - +27.6 ps
     - +907.7 ps
     - +7.0 ps

Registers across a slice boundary are now within 24.4 ps of each other at SS
(the top into slice 0) and 21.7 ps at FF (slice 3 into the top), against 30 ps.
The post-tree hook put a ``BUFx5`` in front of slices 0 and 1 and a ``BUFx8``
in front of slices 2 and 3. The slices' registers now arrive 7 to 12 ps after
the top's at SS, where the hook aimed at none, because it prices the wires
from placement.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift, routed slice
     - pass, 24 chains of 278 or 279 flops
   * - Scan shift, routed top with the routed slices
     - pass, 145 chains (144 on ``clk``, one on ``ring_clk``), 156 to 334 flops
   * - Four-state reset, routed top netlist
     - pass, no control output unknown after reset
   * - Top DRC markers on the slices' SRAM pins
     - pass, all 520 M4.W.3 markers of the top lie on pins of the SRAMs in the slices
