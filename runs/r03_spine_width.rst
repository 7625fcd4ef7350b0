R03 Spine width from global routing
===================================

The plan sized the spine at 70 um for about 2,700 signals across the die's
horizontal midline. Global routing of the first top placement counted 3,167
nets across the midline inside the spine, because handshakes, slice reports,
launches and done were not in the estimate. Nets that start and end in the
spine cannot use M7 over the slices, since they would need M6 or M8 to move
sideways.

.. list-table:: Global-route overflow (placement before the tree, 75% of tracks)
   :header-rows: 1

   * - Spine
     - Overflow (tracks)
     - Where
   * - 70.1 um
     - 1,698
     - M3 643, M5 408, M7 631, all at the midline
   * - 73.0 um
     - 60 to 63
     - M3 24, M7 16, M5 9, the rest on M2, M4, M6
   * - 76.05 um
     - 38
     -

The spine was fixed at 73 um, where the remaining overflow lies beside free
tracks. R05 confirms it on the real slice outline.
