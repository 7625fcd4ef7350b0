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
against 383.8 ps for the top's registers. Between registers on the two sides
of a boundary the gap is within 30 ps in most directions, but reaches
34.7 ps from the top's crossbar arbiter into slice 1 and 31.6 ps into
slice 3, which misses the plan's 30 ps. The larger gaps that the report
lists (up to 165 ps) end on the clock pins of the top's clock gates, which sit
early in the tree by design. The check fails on negative slack and on
missing parasitics, and was seen to fail on a slice parasitics file with one
net's resistance scaled up.
