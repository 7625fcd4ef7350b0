R04 Top placement and clock tree on the slice's routed views
============================================================

With the slice at 118.962 x 121.23 um (R02) the die became 320.922 x
250.020 um: two slice columns, a 73.04 um spine (R03), 4.99 um edge strips and a
4.146 um gap between the pairs under a placement blockage.

The first run with the stock macro halo of 10 um kept the placer 10 um off each
slice edge, and with a halo of 1 um global placement left 1,871 link port
buffers in the spine behind the slices (-288.6 ps, 204,138 tracks over). A
hook now moves those buffers into their strip after global placement. The
upper layers keep a 15% routing reserve instead of 25%, since no cell pins lie
on them, which took overflow from 155 to 65 tracks on the same placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 31,954 cells, 13,795 registers
   * - Placed cells (legalized)
     - 41,623, 6,745 um2, SLVT 0.9%
   * - WNS / TNS at SS, func, legalized
     - +21.8 ps / 0
   * - After the tree, func and bist
     - setup +4.4 ps at SS, hold +14.4 ps at FF
   * - After the tree, shift
     - setup +561.8 ps, hold +14.4 ps
   * - Global-route overflow
     - 22 tracks (M3 13, M5 4, M4 3, M7 2), 16 at the midline
   * - Slice clock pins reached
     - 201 ps slow, 119 ps fast (slice insertion 216.0 and 114.4 ps)
   * - Worst gap between registers across a slice boundary
     - 16.6 ps slow, 10.8 ps fast (limit 30 ps)

The worst path after the tree runs from one slice's ``cmp_rsp_valid``
through a link-output arbiter to another slice's ``cmp_rsp_ready``, which is
combinational at the top. Most of the cycle is spent inside the slices on
that path (465 ps to the output, 276 ps of setup at the input). Figures into
and out of the slices rest on the slice's abstract and are estimates.
