Marooner-TDU design review
==========================

The architecture was reviewed before any design work by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with its failing case, and the
specification carries every fix. DR-16 to DR-21 come from the review of the
revised architecture, and DR-22 from the pipeline model (specification, section
Protocol models, finding F1). Tests named ``+test=`` are runs of the top-level
testbench, and R01 to R14 are run records.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-01
     - Subpasses 0 and 1 both have descriptors on one bin. A subpass 1 write
       parks on the subpass 0 claim, and the subpass 1 claim is added at its end
       marker. The subpass 0 release wakes the write, which tests the count
       again, finds 1 and parks again. Subpass 1 never retires, so its claim is
       never released. Replaying without any test instead lets a subpass 2
       write pass a live subpass 1 claim.
     - serious
     - A parked write keeps a copy of the quad's claim count. Each release on
       the quad counts the copy down, and the write replays at 0 behind older
       entries on its pixels, without a second test.
     - message and pipeline models; ``+test=order_bins``
   * - DR-02
     - A compute-only subpass 1 retires at once, so its workgroup on bin 5
       launches while the subpass 0 workgroup on bin 5 still runs. It reads
       attachment 1 before subpass 0 writes it and writes attachment 0 before
       subpass 0 reads it.
     - serious
     - A workgroup of subpass s on bin b launches only when no workgroup of an
       earlier subpass on bin b is live, and launches stay in order.
     - message model; ``+test=order_bins``
   * - DR-03
     - Queue of 8 with seven writes parked. Two parking writes arrive back to
       back, and the second passes S0 while an entry is free but reaches S1 with
       the queue full. Held in S1, it stops S0, so the release that would drain
       the queue never reaches the check. Releases also lose every slot to
       raster writes.
     - serious
     - S0 takes a raster write only while the free entries outnumber the raster
       writes in S1. Releases age like claims and compute accesses
       (``AGE_LIMIT``).
     - pipeline model with a queue of two; ``+test=limits``
   * - DR-04
     - The hold on subpass s+1 writes lifted once the dispatcher had issued the
       claims of s. A write of s+1 overtook claims still queued in a slice,
       because raster ranks above claims, and overwrote a quad that a subpass s
       workgroup had yet to read. An end marker on a separate path could also
       pass writes of s waiting in a slice's input.
     - serious
     - The end marker travels in the raster stream. A slice applies the claims
       of s after its marker of s and takes no later raster request until the
       claim end of s has passed its check.
     - message and pipeline models; ``+test=order_bins`` (a 16-descriptor
       subpass followed at once by writes of the next subpass to bin 15)
   * - DR-05
     - With one in-order queue per link, four workgroups walking their bins
       bunch on the same slices and reach about 2.7 accesses per cycle (2.6 for
       random traffic) against 4.
     - serious
     - Each link input keeps one queue per target slice, and each slice has a
       four-entry compute response queue (specification, finding F2).
     - ``+test=workload``, figure ``quads_per_kcycle`` against its goal
       (specification, section Throughput figure; R06)
   * - DR-06
     - One claim and one release per quad for every workgroup take up to half
       the check slots, so four accesses per cycle are out of reach even with a
       perfect crossbar.
     - minor
     - The claims of all descriptors of a subpass on one bin merge into one
       claim of k per quad, and releases ride on each workgroup's last access to
       a quad. The figure counts raster writes and compute accesses in the
       workload's steady window.
     - ``+test=workload``; the figure's definition in the specification
   * - DR-07
     - The core is reset while a ring request is outstanding. The ring node
       never learns of it and waits through the reset without an error, or the
       core's acknowledge clears before the ring sees it and the same write runs
       again after reset.
     - serious
     - A core-ready level crosses into ``ring_clk``. The ring node raises a
       request only while it is high, answers with an error otherwise, and drops
       a request in flight when it falls. The handshake is four-phase.
     - ``+test=reset`` (core reset alone during a ring write, ring access in
       the first cycle after the reset ends, ring reset alone during core
       traffic)
   * - DR-08
     - A core reset clears the scoreboards while a workgroup still runs. Its
       later release finds a count of 0, which wraps to 31 and parks every later
       write to the quad. Separately, 32 live claims on one bin overflow the
       5-bit field.
     - serious
     - Descriptors have live bits, set at launch and cleared by done or reset,
       and a done for a slot that is not live is dropped and flagged. The
       dispatcher holds a claim that would pass 31. A slice never counts below
       zero, and flags the attempt.
     - ``+test=reset`` (live workgroups, then their releases and done);
       ``+test=limits``
   * - DR-09
     - March C- leaves the scoreboards at a background pattern (0x5555 reads as
       10 pending writes and 21 claims), so functional traffic after BIST
       without a reset parks every write.
     - minor
     - ``mbist_mode`` changes only while ``rst_n`` is asserted, and every reset
       is followed by the scoreboard clear.
     - ``+test=bist`` (BIST, reset, then functional traffic)
   * - DR-10
     - With lw cleared to 0, a subpass 0 read of a never-written pixel reports
       that subpass 0 wrote it.
     - minor
     - lw is cleared to 63, which means never written, and a tile has at most
       63 subpasses.
     - ``+test=latency`` (reads of never-written pixels)
   * - DR-11
     - A compute write outside its workgroup's footprint is written unchecked
       and can overwrite a later subpass's data.
     - minor
     - A compute write to a quad without claims is dropped and flagged.
     - ``+test=latency``
   * - DR-12
     - Sign-off adds the configured macro power to each macro's Liberty power.
       With 5, 2 and 3 mW configured, the 17 macros came to 115 mW rather than
       the required 59 mW, partly because the 64x64's Liberty alone exceeds
       its required figure.
     - serious
     - Only the remainder above the Liberty power is configured for the 64x256
       and the 128x64, and the 64x64 keeps its Liberty figure (specification,
       section Layers and power). SRAM clock pins are never gated.
     - sign-off power and ir checks of ``tdu_slice`` and ``tdu_top``: the
       slice draws 30.3 mW, 19.1 mW of it in its four macros (R09, R14), and
       the top 145.7 mW with each slice at 30.3 mW (R14)
   * - DR-13
     - With one feed point per bump, 50 um apart, a reference ASAP7 grid read
       2.7% drop at 1.6 W/mm2. A slice draws about 1.4 W/mm2 from its macros
       before its logic switches, so the top's share of 2% fails.
     - serious
     - The top is fed along the M9 straps under a pad at each bump, and the
       3% limit is shared between the slice and the top (specification,
       section Layers and power).
     - sign-off ir check at both levels: 0.19% in the slice and 1.27% in the
       top, fed at 950 points under the modelled bumps (R14)
   * - DR-14
     - The link port buffers stand in 5 um rows beside the slices, where the
       flow inserts no taps. The nearest tapped rows are about 60 um away,
       against a 30 um rule.
     - minor
     - A script puts a tap in every row of both edge strips, and the gap
       between the slice pairs is under a placement blockage.
     - sign-off placement check of ``tdu_top`` (passed in run R14);
       floorplan check in CI
   * - DR-15
     - With full scan the slice has about 5,500 flops at 0.36 um2, so its cells
       take about 3,200 um2 rather than 2,900, and the slice about 12,500 um2.
     - minor
     - The slice area is derived from the register count, and the die is fixed
       only after the first synthesis. The RTL has 6,678 flops, and the slice
       is sized from them (specification, section Placement).
     - R01 (cell count and area); R02 (outline and utilization); floorplan
       check in CI
   * - DR-16
     - A workgroup of subpass s launched once every slice had written all
       raster writes of s. In a slice where the claims of s still waited, its
       write found no claim and was dropped, and its release found a count of
       0. The claim that arrived afterwards was never released, so every later
       raster write to that quad parked for good.
     - serious
     - A slice reports s as retired only after it has applied the claim end of
       s, and s retires when all four slices report it.
     - message and pipeline models; ``+test=order_bins``
   * - DR-17
     - Nothing cleared the scoreboards or restarted the descriptor order
       between tiles. The next tile's subpass 0 found the marker and retired
       counts of the last tile, and the dispatcher skipped its descriptors as
       out of order.
     - serious
     - A tile start on both the raster and the dispatch port. When both have
       arrived and the tile is drained, the slices clear their scoreboards and
       counts, and the raster subpass counter and the descriptor order restart
       at 0.
     - ``+test=tile_turnover``
   * - DR-18
     - A launch that the core could not take stood at the head of its link's
       shared response channel and blocked the read data behind it. The core
       needed that data to finish the workgroup that would make room for the
       launch.
     - serious
     - Each link has launch credits (``CONTROL[7:4]``). A launch
       takes one and the workgroup's done returns it, so a core that keeps room
       for its credits always takes a launch.
     - ``+test=limits``
   * - DR-19
     - The claims of s were made once every slice had passed the end marker of
       s, while descriptors of s could still arrive on the independent dispatch
       port. Their claims were never made, so their workgroups' writes were
       dropped and writes of s+1 could overwrite quads they had yet to read.
     - serious
     - The CLOSE command marks the end of a subpass's descriptor list, and the
       claims of s wait for both the CLOSE and the end markers.
     - ``+test=tile_turnover``; ``+test=order_bins``
   * - DR-20
     - 32 descriptors of one subpass on one bin give a claim of 32, which the
       dispatcher holds for ever because it would pass 31 even on an empty bin.
       The tile hangs.
     - serious
     - One subpass has at most 31 descriptors on a bin. The 32nd is skipped at
       load and reported with ``ERR_DESC_COUNT`` and a SKIPPED event.
     - ``+test=limits``
   * - DR-21
     - The top's IR check sees each ``tdu_slice`` instance as a macro without a
       power figure, so the top's grid is checked without the slices' current.
     - serious
     - The top's sign-off configuration gives ``tdu_slice`` a ``macro_mw``
       figure taken from the slice's own sign-off power.
     - sign-off power and ir checks of ``tdu_top`` (R12 found the slices
       drawing nothing, R14 has each at 30.3 mW)
   * - DR-22
     - One descriptor of subpass 0 is on the bin of quad Q. END 0 and a subpass 1
       WRITE to Q arrive back to back. The marker count rises only as the marker
       leaves S1, so in the marker's S1 cycle the counts still match and S0
       takes the write. It reaches the check before any claim of subpass 0
       exists, does not park, and overwrites Q before the subpass 0 workgroup
       reads it.
     - serious
     - Raster requests are also held while an end marker is in S1.
     - pipeline model (R08); ``+test=order_bins``, END(s) then WRITE(s+1) back
       to back on a quad with subpass s descriptors (not in R06)
