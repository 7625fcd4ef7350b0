Timing constraints
==================

Marooner-TDU runs its core clock ``clk`` at 800 MHz and the register ring on
``ring_clk`` at 100 MHz, asynchronous to the core. Both levels, the slice
(``tdu_slice``, hardened and placed four times) and the top (``tdu_top``), are
constrained in three modes: ``func``, ``shift`` (scan shift at 100 MHz) and
``bist`` (memory BIST at 800 MHz). The constraints are plain SDC for OpenSTA,
in ps and fF as the ASAP7 libraries require.

Files
-----

Each level has one shared file with the margins, derates, drivers, loads, port
budgets and exceptions, and a small file per mode that creates the clocks, sets
the case analysis and then sources the shared file.

============================ =====================================================
File                         Use
============================ =====================================================
``tdu_slice.sdc``            shared slice constraints
``tdu_slice_func.sdc``       sign-off, functional mode
``tdu_slice_shift.sdc``      sign-off, scan shift
``tdu_slice_bist.sdc``       sign-off, memory BIST
``tdu_slice_flow.sdc``       synthesis and layout of the slice
``tdu_slice_views.sdc``      writing the slice timing views
``tdu_top.sdc``              shared top constraints
``tdu_top_func.sdc``         sign-off, functional mode
``tdu_top_shift.sdc``        sign-off, scan shift
``tdu_top_bist.sdc``         sign-off, memory BIST
``tdu_top_flow.sdc``         synthesis and layout of the top
============================ =====================================================

All files live in ``constraints/``. The mode files find the shared file next to
themselves, so they can be read from any working directory. Port delays come
from ``at_mean_arrival`` (sourced from the sign-off installation), which gives
``-clock`` alone before the clock tree is built and adds the register nearest the
mean clock arrival as ``-reference_pin`` afterwards. The flow must source the SDC
again after clock tree synthesis, with ``clock_tree_built`` set, so that the port
budgets follow the real tree.

Clocks and margins
------------------

The periods, uncertainties and on-chip variation are those of the
specification, section Clocks, resets and modes. Both levels create ``clk`` on
their ``clk`` port, and only the top has ``ring_clk``. The uncertainties apply to
both clocks, and the variation is set as an early and late derate on cell and
net delays. The SRAM and register file models (``fakeram7_*`` and
``fakeregfile_*``) have a typical view only, so their cell delays and their
setup and hold checks are derated by 10% each way. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output
drives 10 fF.

Modes
-----

``scan_mode``, ``scan_en`` and ``mbist_mode`` are static pins, held by case
analysis in every sign-off mode at the values that the specification lists
(section Clocks, resets and modes). The slice has no ``scan_mode`` pin. In
``func`` the SRAM inputs are timed through the functional side of the collars
and in ``bist`` through their BIST side. In ``shift`` the scan paths are timed,
with the resets passing their scan bypass.

The flow files leave all three pins free and give them an input delay, so that
one run of synthesis and layout at 1250 ps times the union of the three modes.
Shift paths then get hold repair as well, because hold does not depend on the
period. Note that OpenSTA passes no rising edge through an ``ICGx1`` whose test
enable is held at 1, so a plain OpenSTA session of ``shift`` leaves the gated
registers unclocked unless the clock gate's Liberty is mended as sign-off mends
it.

Top port budgets
----------------

Budgets count from the mean clock arrival at the registers. The functional
budgets are those of the Marooner-TDU requirements (item 3, interfaces), and the
scan and ring budgets are the block's own.

======================================= ============ ========= ========= ============
Ports                                   Clock        Input     Output    Modes
                                                     min/max   min/max
======================================= ============ ========= ========= ============
``rast_*`` (north)                      ``clk``      50/810    0/810     all
``link*`` (west and east)               ``clk``      50/560    0/560     all
``disp_*`` (south)                      ``clk``      50/500    0/500     all
``ring_in_*``, ``ring_out_*`` (south)   ``ring_clk`` 50/4000   0/4000    all
``scan_in``, ``scan_out`` chains 0-143  ``clk``      50/4000   0/4000    shift
``scan_in``, ``scan_out`` chain 144     ``ring_clk`` 50/4000   0/4000    shift
``scan_in``, ``scan_out`` (own)         as above     50/500    0/500     func, bist
``rst_n``, ``ring_rst_n``               see below
======================================= ============ ========= ========= ============

The functional budgets are kept in ``shift``, where they bind nothing at
100 MHz, so that no port is left without a delay. The scan pins carry no data in
``func`` and ``bist``. They still get a budget there, 40% of the cycle as in
shift, so that the chain ends are timed rather than cut. The last scan chain
(index 144, that is ``SCAN_W - 1``) holds the ring node's flops, so its two pins
are timed against ``ring_clk``.

Slice port budgets
------------------

All slice outputs come from flops, all slice inputs end at flops, and the top
drives and captures them from flops. Each side of a boundary therefore owns
about half of the cycle. The top's tree delivers ``clk`` to the slice's clock pin
early enough to cancel the slice's own insertion delay, so registers on both
sides of the boundary see the same mean arrival. The measured insertion and the
gaps across the boundaries are given in the specification, section Clock tree.
When the top sizes the buffer in front of each slice clock pin, it takes the
slice's registers to lie 195 ps after the pin (``SLICE_CLOCK_INSERTION_PS`` in
the top's flow settings), and the routed top's final stage gives that buffer
the threshold-voltage flavour of its size that comes nearest by the same
measure. The slice budgets count from the slice's own mean
register arrival, so the insertion delay itself does not enter them.

With a period of 1250 ps, 40 ps of setup uncertainty (counted once, at the
capturing register) and up to 30 ps of clock skew between the registers on the
two sides, each side gets

.. math::

   (1250 - 40 - 30) / 2 = 590\ \text{ps}

including the launching flop's clock-to-output and the capturing flop's setup.
The slice's input delay is the top's share plus the skew, 590 + 30 = 620 ps,
which leaves the slice 1250 - 40 - 620 = 590 ps. Output delays are set the same
way. The same 620 ps also fits the feedthrough ports on the outer edge. There the
link's 560 ps budget, about 30 ps for the top's port buffer in the 5 um edge
strip, and the 30 ps of skew add up to 620 ps.

For hold, the top's launching flop gives at least 30 ps of clock-to-output at FF
(an ``SDFHx1`` with a light load), which covers the 30 ps of skew. The slice
therefore assumes a minimum input delay of 0 ps and must hold its own input
paths for the flop's hold time plus 8 ps. Outputs use a minimum of 0 ps, and the
top repairs hold on its side.

====================================== ============= ============= ==========
Slice ports                            Input min/max Output        Modes
                                                     min/max
====================================== ============= ============= ==========
``rast_*`` (spine edge)                0/620         0/620         all
``cmp_*`` (spine edge)                 0/620         0/620         all
``sbop_*`` (spine edge)                0/620         0/620         all
``ft_*`` (outer edge in, spine out)    0/620         0/620         all
``rst_n`` (synchronous, from the top)  0/620         none          all
``bist_*``                             0/620         0/620         all
``scan_in``, ``scan_out``              0/1000        0/1000        func, bist
``scan_in``, ``scan_out``              0/5000        0/5000        shift
====================================== ============= ============= ==========

``cmp_rsp_ready`` is the one slice input that no top flop drives. The top's
link-output arbiter makes it combinationally from its grant and the carrying
slice's ``ft_rsp_in_ready``, so its 620 ps input delay is shared with the
arbiter logic, which is driven by the other slices' ``cmp_rsp_valid`` outputs.
The two slice budgets alone would leave the top about 30 ps on this path, so the
slices must use less than their share there, which their own budgets do not
enforce. The top's flat timing closes the path, and its slack is given in the
specification, section Clock tree.

The scan pins follow the top's scan budgets plus up to 500 ps (1000 ps in shift)
for the top's wiring from its south pins to the slice, skew included. In
``func`` and ``bist`` this leaves the slice 210 ps, so the chain heads and tails
must be placed near their pins.

The budgets are the same for the slices placed R0 (west) and MY (east). Mirroring
about the vertical axis changes no path inside the slice: wire lengths and
layer directions stay the same, the spine-edge pins still face the spine and the
feedthrough pins the die edge, and the clock pin stays at mid-height on the spine
edge. On the top's side the spine is symmetric, so a west slice and its east
partner see the same distances. The top's flat timing with extracted parasitics
covers both orientations in any case.

Exceptions
----------

The slice has no exceptions besides its case analysis. The top has these:

================================================== =========================================
Exception                                          Reason
================================================== =========================================
``set_case_analysis`` on ``scan_mode``,            static test pins, held per mode as in the
``scan_en``, ``mbist_mode`` (both levels)          mode table
``set_max_delay 1250 -ignore_clock_latency``       ring crossings pass two-flop
between ``clk`` and ``ring_clk``, both ways        synchronizers, and the address, data and
                                                   status they qualify stay stable for the
                                                   whole four-phase handshake
``set_false_path -hold`` between ``clk`` and       the same crossings have no hold
``ring_clk``, both ways                            relationship
``set_max_delay 1250 -ignore_clock_latency``       asynchronous resets reach only their
and ``set_false_path -hold`` from ``rst_n`` and    two-flop synchronizers and, in scan mode,
``ring_rst_n``                                     the reset bypass
================================================== =========================================

The resets have an input delay of 0 against their own clock only so that the
bound has a start. The bound of 1250 ps is the longest delay bound that the
specification allows and equals one core cycle. There is no false path or
multicycle path inside a clock.

Timing views
------------

The slice's timing views must be written from ``tdu_slice_views.sdc``, one
session per corner. It is the flow file without ``set_driving_cell``, because the
timing model would otherwise count the clock port's driver (about 25 ps) into
every arc, which makes the top's hold look better than flat timing shows.

What was checked
----------------

The whole sign-off runs of both levels passed the ``sdc``, ``constrained`` and
``exceptions`` checks in all three modes on the routed layouts (runs R12 and
R14). Those layouts carry the chains that the flow stitches, so the scan budgets
are timed on real chains. In the slice the worst ``func`` setup path runs from
``scan_in[12]`` to its chain's first flop (run R05). The slice's timing views
are written from ``tdu_slice_views.sdc``, and the top was placed on them (run
R04) and built and judged on them (run R14).

Before any layout existed, every mode was read in OpenSTA on a netlist
synthesized from the RTL and on stand-ins with the real port lists and stitched
chain ends, and ``check_setup`` reported no unconstrained endpoint, no missing
delay and no unmatched object. A misspelled port pattern was seen to give an
unmatched-object warning and missing delays, and scan pins without a budget in
``func`` were seen to fail the ``sdc`` check.
