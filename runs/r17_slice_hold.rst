R17 Slice hold after routing
============================

The slice repairs hold at global route with 5 ps in hand
(``HOLD_SLACK_MARGIN``), which flat timing at the top needs, because hold
inside a slice reads a few picoseconds worse there than in the slice alone.
Sign-off still read +2.9 ps at FF in R14.

The worst hold paths at FF in R14's sign-off report are all input-port paths:
``scan_in`` bits to the first flop of their chains (``SI``) and compute
request inputs to the compute input skid registers (``D``). They are scan
shift and boundary paths, timed in every mode. The input delays count from a
reference register that ``at_mean_arrival`` chooses at the mean clock arrival::

    Startpoint: scan_in[4] (input port clocked by clk)
    Endpoint: u_queue.older[2][6]$_DFFE_PP_
        0.1062 ^ u_cmp_rsp.out_data[259]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
        0.0000    0.1062   input external delay
        ...
        0.1264 ^ u_queue.older[2][6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                  0.0029   slack (MET)

The flow chooses that register once, when it reads the constraints again
after the clock tree, and writes it into every later stage's SDC
(``u_queue.blocker[4][0]`` in R14). Sign-off chooses it again on the routed
layout (``u_cmp_rsp.out_data[259]`` at FF in R14). The repair at global route
reported its margin met (+5.5 ps) with the first register, while the same
global-route database read with the constraints sourced again gave +1.8 ps on
the worst port path. The flow's own extraction of the routed slice, read with
the constraints sourced again, gave +1.3 ps on the same path, so sign-off's
extraction is not the cause: it reads 1.6 ps better than the flow here.

The route stage now ends with a hold repair on the routed wires
(``route_hold_eco.tcl`` after detailed routing). It extracts the routed
slice, reads the constraints again so that the port budgets count from the
routed tree's mean, and repairs hold with the planned margin
(``ROUTE_HOLD_MARGIN``, 5 ps) where the worst hold misses it. Only the new and
resized cells move, and only their nets are routed again. The repair
otherwise also pads endpoints that meet hold narrowly (825 buffers on a slice
that already kept 5.8 ps), so it runs only on a miss.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R14 floorplan, with the repair
     - R16 floorplan
   * - Flow's routed hold at FF, before the repair
     - +1.3 ps
     - +2.4 ps
     - +5.8 ps
   * - Cells added by the repair
     -
     - 814
     - none (margin kept)
   * - Flow's routed hold at FF, after the repair
     -
     - +11.0 ps
     - +5.8 ps
   * - Sign-off hold at FF (func)
     - +2.9 ps
     - +10.3 ps
     - +5.4 ps
   * - Sign-off setup at SS (func)
     - +23.8 ps
     - +6.4 ps
     - +23.2 ps
   * - Router violations
     - 0
     - 0
     - 0

The middle column is the R14 floorplan rebuilt with the repair. Its worst
setup at SS, +6.4 ps, is a scan-in path (``scan_in[19]`` to a skid register's
``SI``) through two hold buffers, against the same reference register
arrival as in R14 (242 ps). The flow read +6.8 ps on the routed slice before
the repair and +6.3 ps after it, so the repair cost about 0.5 ps, and the rest
of the drop from R14's +23.8 ps was not traced.
The last column is the floorplan of run R16, which the release is built
from. There the routed hold already keeps the margin and the repair changes
nothing. The sign-off figures of both rebuilt columns come from partial
sign-off runs (slack, electrical, clocks and layout checks) in a working
build; run R18 gives those of the clean checkout.

Not done: the top was not given the same repair, since its hold at FF was
+10.8 ps in R14.
