R06 Testbench on the RTL
========================

The twelve runs of the top-level testbench (``designs/tdu_top.json``) pass on
the RTL in Verilator in about 3 s together and in the simulator in four-state.
Sign-off's bench check passes at the top (312 s, most of it the build).

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit or goal
   * - Raster write response without contention
     - 6 cycles
     - 7
   * - Compute read data, write and release acknowledges
     - 8 cycles
     - 9
   * - BIST, start to all 17 macros done
     - about 2,690 cycles (20N + 4 a collar)
     - 20,000
   * - ``quads_per_kcycle``, workload window cycles 612 to 6,715
     - 3976
     - 3960
   * - Access behind a raster stream in one slice
     - 25 cycles
     - answered (no starvation)

No RTL bug was found; every failure during bring-up was in the bench. During
bring-up 164 operator mutations of scratch copies of the RTL were run through
all tests and 132 were caught; two survivors led to new checks (the tile-start
answer must follow the 64-cycle clear with all links closed, and the BIST run
length). These scratch mutations are separate from sign-off's mutation check
(R07).
