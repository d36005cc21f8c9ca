Design review
=============

The plan was reviewed before design work by reading concrete cases through it.
Each row gives the failing case, its severity, the fix now in the plan and the
specification, and the test or run that covers it. Rows R1 to R11 come from
the first review of the plan. Rows S1 to S3 come from a second reading of the
plan and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one flush line per unit, the side information of the last row
       never leaves stage 0, so later stages compute the last row with stale
       mask and weight code.
     - serious
     - K flush rows ride the pipeline, and a stage that forwards side
       information passes the last row's side on during its second,
       read-only flush row.
     - bench run ``test=lastrow``: last row with motion and history changes at
       six lines of blanking and at several more, checked bit-exactly.
   * - R2
     - One line of vertical blanking cannot show an abort before the DMA must
       choose the next read buffer, and an "aborted" flag on every beat of a
       frame cannot be built.
     - serious
     - Minimum vertical blanking of six line periods. ``m_axis_tuser[1]`` is a
       positive commit on the last beat of a clean frame.
     - bench run ``test=lastrow`` with an abort in the last line at minimum
       blanking and a DMA model that commits only on the commit beat.
   * - R3
     - A short read stall wasted the rest of the frame, and a start beat that
       arrived 5 clocks late was held for the next frame, which then used the
       wrong beats without an error.
     - serious
     - Count the pixels that passed without a beat and drop exactly that many
       late beats. Drop up to a start beat only after a sync fault, and accept
       ``tuser[0]`` as a frame start only while ``pix_in_fv`` is low.
     - bench run ``test=underrun``: a 17-clock stall, a late frame start and a
       misplaced start beat.
   * - R4
     - ``rst_n`` alone in vertical blanking cleared a FIFO that already held
       the next frame's start beat, and ``rst_n`` in mid-frame under
       backpressure cut the write stream so that a swapping DMA could commit
       a mixed buffer.
     - serious
     - Positive commit beat. After ``rst_n`` the read side waits for a start
       beat while ``pix_in_fv`` is low, and the frames before it never
       commit.
     - bench run ``test=resets``: ``rst_n`` alone in blanking and in mid-frame
       with ``m_axis_tready`` low.
   * - R5
     - ``presetn`` asserted just before the main side takes up a request
       cleared address and data, and the main side wrote zero to a cleared
       address.
     - serious
     - Holding registers without reset that load only while the handshake is
       idle; the main side acts only on a request that it has seen low since
       its reset.
     - bench run ``test=apb_resets``: each reset alone in each cycle of an APB
       read and write, and an access in the first cycle after each reset.
   * - R6
     - SRAM data, address and enable inputs miss hold by about 0.7 ns at the
       slow corner when driven straight from registers.
     - serious
     - SRAM clock pins fed about 0.6 ns ahead of the register leaves, and hold
       repaired with both corners loaded.
     - first clock-tree run in ``runs/``.
   * - R7
     - With narrow gaps each stage region reached 64% before the clock tree
       while the east end stayed nearly empty.
     - serious
     - Columns spaced by each unit's synthesized area.
     - floorplan script and the placement density picture in ``runs/``, and
       the floorplan check in CI.
   * - R8
     - Deep stage pipelines push the standard cells past the area budget,
       because raw and old offset ride the whole pipeline in flops.
     - serious
     - Stage depth held to about 32 clocks, with a pipeline table per stage in
       the specification.
     - first synthesis's area per unit in ``runs/``.
   * - R9
     - The die was sized at 63% of the die rather than of the core.
     - minor
     - Core sized first, then the margin added.
     - utilization check at the floorplan.
   * - R10
     - The middle of the south edge lies over a stage RAM B, so clock and
       reset pins there cannot be reached below Metal5.
     - minor
     - Clock and reset pins in the SRAM-free gap nearest the middle.
     - CI floorplan check of pin sides and positions against the macros.
   * - R11
     - Write backpressure delays every later write beat, so the offset write
       has no fixed latency.
     - minor
     - The offset write's count is defined with ``m_axis_tready`` high, and
       pixel out is never delayed.
     - bench measuring both latencies, and a backpressure run that checks the
       pixel-out count.
   * - S1
     - The DMA skips frame N and resumes with N+1. N+1's start beat arrives
       where N's was expected, so every beat of N+1 is dropped as late and the
       block stays a frame behind for good.
     - serious
     - A ``tuser[0]`` beat at the FIFO head while ``pix_in_fv`` is low clears
       the late-beat count and starts the next frame.
     - bench run ``test=dma_faults``: a skipped frame, then the next frame
       processed and committed.
   * - S2
     - After ``rst_n`` alone, a frame that starts before the DMA offers a
       start beat completes without an error and commits an all-zero offset
       map.
     - serious
     - A frame commits only if it began with an accepted start beat and every
       pixel received a beat.
     - bench run ``test=resets``: no commit for that frame, stored offsets
       unchanged.
   * - S3
     - The receiver drops ``pix_in_fv`` after 700 of 1024 lines. The block
       has no expected height, so the short frame commits and the DMA swaps to
       a buffer with stale rows.
     - serious
     - ``EXP_WIDTH`` and ``EXP_HEIGHT`` registers. A frame that differs sets
       ``GEOMETRY``, gets no commit beat, and the read side drops its
       remaining beats up to the next start beat.
     - bench run ``test=dma_faults``: a truncated frame, then a clean one.
