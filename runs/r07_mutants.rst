R07 Mutation check at the top
=============================

``signoff run signoff/tdu_top.toml --only mutants`` (14 minutes on 4 cores)
caught 23 of 30 mutants over all modules (76.7%, the bar is 85%) and 18 of 20
in control logic (the bar is 70%).

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Where
     - What no test showed
   * - 6
     - ``tdu_march.sv`` reset of a collar's issue state
     - a reset in the middle of a BIST run followed by a new run
   * - 7, 102
     - ``tdu_slice_issue.sv`` quad compare around a claim end and a marker
     - back-to-back accesses to one quad around a claim end or marker
   * - 9
     - ``tdu_fifo.sv`` full flag of the slice's compute response queue
     - a full compute response queue under link back-pressure
   * - 13
     - ``tdu_pending_queue.sv`` retire held by a parked write
     - a workgroup launched while a parked write of its subpass waits
   * - 15
     - ``tdu_spine_status.sv`` bit 4 of a slice's retired count
     - a tile of more than 16 subpasses
   * - 24
     - ``tdu_rr_arb.sv`` raster response merge
     - arbitration between slices' responses and the port's own answers
   * - 25
     - ``tdu_shift_fifo.sv`` dispatch event queue
     - several events queued under ``disp_evt_ready`` back-pressure
   * - 100
     - ``tdu_slice_issue.sv`` compute aging
     - the cycle at which a compute access overtakes a raster stream

Each survivor gets a better test; the design is not changed for any of them.
