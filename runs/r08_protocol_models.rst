R08 Protocol models
===================

``make model`` (``model/run.sh all``, 4 threads, 300 s a run) passed on the
fixed protocol and stopped with the expected error on every seeded fault.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - messages, claim limit 1, three raster writes
     - 741,809
     - 48 s
     - pass
   * - messages, claim limit 2, two raster writes
     - 946,607
     - 81 s
     - pass
   * - pipeline
     - 998,171
     - 171 s
     - pass
   * - DR-01, DR-02, DR-03, DR-04 removed
     -
     - under 180 s each
     - caught
   * - marker hold in S1, forward, partial-write bubble removed
     -
     - under 1 s each
     - caught

The pipeline model showed that the contract's first wording of the raster
hold (held while the marker count differs from the claim-end count) let a
write of subpass s+1 pass in the cycle in which the end marker of s sat in S1.
The slice already held raster requests in that cycle, and the specification
now says so. It also showed that two-entry response queues let S0 take at most
two accesses in three cycles, which is why the slice has three raster and
four compute response entries.
