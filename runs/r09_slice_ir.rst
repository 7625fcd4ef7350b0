R09 Slice static IR drop
========================

``signoff run signoff/tdu_slice.toml --only power,ir`` on the routed slice
of R05 gave 30.36 mW (19.07 mW of it in the four macros) and failed the
slice's 0.5% share of the drop.

The current map put the drop in the two scoreboards. Each takes about 6.3 mA
a net through 18 M4 supply bars 0.096 um wide, and only two core M5 straps
a net crossed each scoreboard, 1.5 um and 3.9 um from the middle of the bars,
each through a two-cut V4 via of about 5.9 ohm. The worst bar lost about
2.0 mV along M4, 1.5 mV in the via and 0.8 mV in the strap and V5. The colour
stores, with 62 bars and six straps, lost only 1.2 to 1.3 mV.

Each scoreboard now has a grid of its own: three pairs of M5 straps 0.216 um
wide at a 2.7 um pitch, one pair at the macro's middle, with the kit's wide
M4-M5 bar vias (about 0.74 ohm a crossing).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop, VDD
     - 0.675% (4.72 mV at u_score0)
     - 0.283% (1.98 mV at a macro clock buffer)
   * - Drop, VSS
     - 0.654% (4.58 mV at u_score1)
     - 0.327% (2.29 mV at the same buffer)
   * - Power, total and macros
     - 30.36 and 19.07 mW
     - 30.30 and 19.07 mW
   * - Setup / hold at SS
     - +22.3 / +24.0 ps
     - +24.5 / +23.5 ps
   * - Setup / hold at FF
     - +117.7 / +6.8 ps
     - +118.5 / +6.2 ps
   * - Router violations
     - 0
     - 0
   * - Global-route overflow left
     - 5 edges of one track
     - 10 edges of one track

The new worst spot is a clock buffer at the end of a rail cut short by the
upper colour store's keep-out, 2.7 um from the nearest strap. Halving the
core M5 pitch would bring the slice to about 0.16% but doubles the power
shapes over the whole core, which was not judged worth the routing risk.
The drop rests on the macros' typical-only Liberty power plus the added
figures of the limits, and is an estimate to that extent. DRC, LVS and
antenna were not run.
