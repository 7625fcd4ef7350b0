R11 Flat timing across both levels
==================================

``make flat-timing`` timed the routed top with the four slice copies inside
it, each with the routed slice's extracted parasitics and the top with its
own, in every mode at SS and FF, one corner a session (about 7 minutes a
session). Every driver of every region was annotated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at SS
     - Setup WNS at FF
     - Hold WNS at FF
   * - func
     - +100.6 ps
     - +11.8 ps
     - +241.4 ps
     - +6.3 ps
   * - bist
     - +106.4 ps
     - +11.8 ps
     - +241.4 ps
     - +6.3 ps
   * - shift
     - +534.6 ps
     - +11.8 ps
     - +902.7 ps
     - +6.3 ps

TNS is 0 everywhere. The worst setup paths across a boundary run from
slice 3's compute response register to slice 1's response queue through the
top's link-output arbiter (+125.5 ps), the combinational ``cmp_rsp_ready``
path that the specification names.

The clock arrivals at the slices' registers average 360 to 375 ps at SS,
against about 387 ps for the top's ``clk`` registers. Between registers on the
two sides of a boundary the gap is within 30 ps at FF (20 ps at most), but at
SS five directions miss the plan's 30 ps:

.. list-table::
   :header-rows: 1

   * - Direction
     - Widest gap at SS
   * - slice 1 to top
     - 43.1 ps (``cmp_rsp.out_valid`` to a link-output arbiter)
   * - top to slice 1
     - 34.7 ps
   * - slice 0 to top
     - 31.7 ps
   * - top to slice 3
     - 31.6 ps
   * - slice 3 to top
     - 30.6 ps

The gaps are taken over the worst setup path of each of the 27,755 endpoints
across a boundary; clock gates are not counted as capturing registers. The
check reports these gaps and does not fail on them. The check fails on negative slack and on
missing parasitics, and was seen to fail on a slice parasitics file with one
net's resistance scaled up.
