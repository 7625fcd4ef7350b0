R21 The slice's insertion delay as the top's tree takes it
==========================================================

Flat timing of R18 found registers across a slice boundary more than 30 ps
apart at SS in 2 directions. After its tree, the top puts a buffer in front
of each slice clock pin where that brings the slice's registers nearest the
mean arrival of the top registers on the slice's pins, and it takes the
slice's registers to lie a fixed 195 ps after the pin (measured in place by
the flat timing of R11). The routed slice's own clock report gives 216.8 ps
at SS from its clock pin to the mean of its port registers (R18), so the
fixed figure looked stale. This run tested that reading.

Change tried
------------

The top's post-tree hook read the slice's insertion from the routed slice's
clock report (216.8 ps) in place of the fixed 195 ps. Both levels were
rebuilt in a new build folder at ``869a726`` with the change, 4 threads,
the slice from the R18 floorplan. Both ran sign-off's timing and layout
groups (``make slice-signoff-partial``, ``make top-signoff-partial``), and
flat timing ran on those two runs (``make flat-timing``, report folder
``build/flat-r21``).

With 216.8 ps the hook found every buffer size worse than none, and put no
buffer in front of any slice (R18: a ``BUFx16f`` in front of each, chosen on
195 ps). Its own estimate then put the slices' registers 6.6 to 9.5 ps after
the top's.

Result
------

Flat timing in func at SS read the slices' registers 20.1 to 27.2 ps *ahead*
of the top's, and the boundary gap over 30 ps in 7 directions::

    Clock arrival at the clk registers (mean of early and late, rising edge, ps)
      region     registers      mean       min       max
      top            13637     388.8     380.8     400.0
      u_slice0        6682     368.7     361.1     387.8
      u_slice1        6682     368.4     360.8     387.4
      u_slice2        6682     361.6     354.0     380.7
      u_slice3        6682     361.6     354.0     380.6

      direction                paths       min       max
      top -> u_slice2           1405     -38.0      -2.7
      u_slice2 -> top           2738       3.4      42.1
      u_slice3 -> top           2647       2.9      42.3

Setup and hold still passed (func SS +83.6 ps, FF hold +6.6 ps; shift and
bist pass too).

So the slice in place reaches its registers about 21 ps sooner than its own
clock report says, and the hook's placement estimate of the pin's arrival
adds an error of its own; the fixed 195 ps, measured in place, was the right
figure. The change was taken back. The slice's report counts from a clock
port driven through the constraints' driving cell, while in place a buffer
of the top's tree drives the pin; that difference was not measured apart
from the hook's error.

What this leaves
----------------

Within one direction the gap spreads over about 39 ps (``u_slice2 -> top``,
3.4 to 42.1 ps), from the spread of the top's crossbar queue registers and
the slice's feedthrough registers along their trees. A single buffer in
front of a slice shifts the whole direction by its delay and the opposite
direction the other way, so even well centred the widest gap stands near
20 ps, and a choice one size off puts one side over 30 ps. R18's two
directions over 30 ps are read in R19.
