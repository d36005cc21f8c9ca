Design review
=============

The plan was reviewed before design work by reading concrete cases through it.
Each row gives the failing case, its severity, the fix now in the plan and the
specification, and the test or run that covers it. Rows R1 to R11 come from the
first review of the plan. Rows S1 to S3 come from a second reading of the plan
and the requirements. Rows E1 to E5 come from reading ECO 1, the bounded write
stream, before it was designed. Rows P1 to P5 come from reading the request for
release 1.2, the same function at lower power, before the work. Rows G1 to G5
come from reading the request for release 1.3, release 1.2's block as a 133 MHz
grade in the same slot, before the work. Rows D1 to D8 come from reading the
request for the derivative nuc_640, a 640x512 version of release 1.2 with
512-word line memories in a slot of its own, before the work.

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
       positive commit on the last beat of a clean frame. At K = 4 six line
       periods give a DMA that starts reading ``D`` clocks after the commit
       beat time enough while ``3*T >= W + 112 + D`` (specification, Input
       timing limits).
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
   * - E1
     - The write FIFO is full at a frame's start beat. The beat is lost and
       the rest of the frame is offered without a ``tuser[0]`` beat, so the
       DMA writes it from wherever its pointer stands.
     - serious
     - A lost start beat closes the frame: no later beat of it is offered,
       and ``WR_OVERFLOW`` is set for the lost beat.
     - bench run ``test=dma_faults``: ``m_axis_tready`` low from a clean
       frame's 16th-last beat into the next frame, so that its last 16 beats
       fill the write FIFO, the one offered among them (start beat lost,
       nothing offered), and from its 15th-last beat (start beat taken).
   * - E2
     - The bounds are read from the registers when the rows reach ``u_out``.
       A write to ``EXP_WIDTH`` or ``EXP_HEIGHT`` while a frame's last rows
       are in the pipeline, or at the next frame's start, cuts a clean frame.
     - serious
     - ``u_out`` takes ``u_pix_in``'s shadow one clock after each frame start
       and keeps it with a count of waiting frames. A frame whose bounds were
       overwritten offers no beat, which only a frame far outside the input
       timing limits can meet.
     - bench run ``test=dma_faults``: 41 writes swept from the end of a clean
       frame's input to 4 clocks after the next start, at the minimum
       vertical blanking with small frames, each clean frame checked beat for
       beat; a one-line frame followed 7 line periods later.
   * - E3
     - Synthesis turned the FIFO's and other enables into clock gates. An ECO
       that copies only the changed registers' data cones leaves the old
       enables on those gates, so the registers differ from the new netlist.
     - serious
     - The patch judges each register by its data and its clock enable
       together, rewires the enables of gates whose registers all change
       (112), and gives new registers the gates of the new netlist with the
       test enable joined as the others.
     - run eco-1: ``make eco-equivalence`` proves the ECO netlist equal to
       the patched RTL; sign-off's equiv check of ``nuc_eco1`` (signoff-5).
   * - E4
     - The new logic reads ``u_pix_in``'s shadow 4.8 mm away and the patch
       sits among release 1.0's cells. Placed without repair, it misses setup
       by about 10 ns (placement estimate, run eco-1).
     - serious
     - The ECO stage repairs slew, capacitance and fanout, then setup and
       hold at both corners in both modes, on the patch's own nets.
     - run eco-1 (before and after repair, and the extracted timing of the
       routed ECO); sign-off's slack and electrical checks of ``nuc_eco1``.
   * - E5
     - A row cut at ``EXP_WIDTH`` must end on a ``tlast`` beat, but that beat
       can be lost to a full FIFO or cleared by ``rst_n``.
     - minor
     - The rule holds for every beat that leaves. A lost ``tlast`` beat is an
       overflow and the frame does not commit; ``rst_n`` clears the FIFO.
     - bench run ``test=limits``: backpressure across a cut row; run
       ``test=resets``: ``rst_n`` while a cut row's last beats, its ``tlast``
       beat among them, wait in the FIFO.
   * - P1
     - A power goal can be met by the measurement alone: another corner,
       mode, clock or a shorter test would give a lower figure without a
       change in the design.
     - serious
     - Configuration ``nuc_lp`` has no ``[power]`` table, as ``nuc_eco1``
       has none, so sign-off measures both releases the same way (typical
       corner, functional mode, the whole ``test=workload`` run at 9 ns and
       20 ns). The goal is ``power_mw`` at most 137.0 in ``nuc_lp`` itself.
     - sign-off's power check and goals of ``nuc_lp`` and ``nuc_eco1`` in
       one ``make signoff`` (the release record for 1.2 compares both).
   * - P2
     - A shallower or faster tree moves every register's clock, and with it
       the port arcs of the block's Liberty views, on which the SoC closed
       its timing.
     - serious
     - The mean clock arrival of ``clk`` stays within 50 ps of release
       1.1's at the slow and the fast corner. The trunk step takes one stage
       out of every clock path for the level that a merged gate adds.
     - sign-off's ``clock_arrival`` figures of both configurations; ``make
       lp-clock-tree`` for the mean at the port registers; run lp-1.
   * - P3
     - A gate that drives its registers directly, with more clock pins or
       wire than its single drive strength allows, breaks the clock-pin slew
       limit of 150 ps at typical.
     - serious
     - Gates keep a tree behind them. Direct drive was judged at the tree
       stage and left out (run lp-1).
     - sign-off's ``clocks`` check (clock-pin slew) of ``nuc_lp``; run lp-1
       (slew and load of each gate at the tree stage).
   * - P4
     - Power judged without the workload's activity, for example with a
       default toggle rate, misjudges the gates, which are closed in
       blanking, and the logic.
     - serious
     - Measures are judged on routed trials by sign-off's power check,
       with the workload's activity. Tree-stage trials use the project's
       estimate with the activity of a sign-off run applied by name, and
       say so.
     - runs power-1 and lp-1.
   * - P5
     - CI routes the frozen release 1.0 in place of the layout that
       changes, so a fault in release 1.2's flow is first seen at release.
     - minor
     - CI's layout lane routes and checks release 1.2. Release 1.0 is
       rebuilt by ``make signoff``, whose ``rebuilt`` check of ``nuc``
       compares its LEF, Liberty and pin list with the committed ones.
     - ``.ci/run`` (``make ci``, layout lane).
   * - G1
     - The read lead is worked out from the SRAM's access time in the
       library. The 5% derate on the access alone adds 0.37 ns to the lead
       that every SRAM read needs at 7.5 ns (run speed-1, lead needed with
       the derated and the plain access), so a clock plan without it misses
       on every read.
     - serious
     - The lead is taken with the derated access, the path after it, the
       read register's setup time, the uncertainty and the derate on the
       clock paths that the SRAM and its register do not share. On release
       1.2's layout that is 0.85 to 0.93 ns over the register mean (run
       speed-1), and the SRAM clock chains aim at about 1.0 ns.
     - sign-off's slack check of ``nuc_133`` in the sign-off run of the four
       releases (run signoff-7).
   * - G2
     - The tree may not give the front SRAMs their lead. Their clock pins
       lie about 2.1 mm west of the clock pin (x = 2,626 um). On release
       1.2's layout their reads miss by 0.23 ns at 7.5 ns, and the earliest
       clock that the tree can give them still leaves them 0.22 ns short
       (run speed-1).
     - serious
     - A later clock on the read registers where the tree falls short
       (``flow/133/read_delay.tcl``): the front pair's ``row_word`` and
       ``above2_word``, and a stage's ``a_word`` or ``b_word`` if its chain
       stops short. They load on every clock from ungated branches, and the
       paths that start at them kept +0.86 ns or more at 7.5 ns (run
       speed-1).
     - run speed-1 (the earliest arrival that the tree can give each SRAM
       clock); sign-off's slack check of ``nuc_133`` in the sign-off run of
       the four releases (run signoff-7).
   * - G3
     - Earlier SRAM clocks, later read registers and a tree built for
       7.5 ns move the mean ``clk`` arrival, and with it the port arcs of
       the Liberty views, away from the arrival on which the SoC closed its
       timing.
     - serious
     - The mean ``clk`` arrival stays within 50 ps of release 1.1's (run
       signoff-5) at the slow and the fast corner: 1.637 to 1.737 ns and
       0.702 to 0.802 ns over all registers, 1.627 to 1.727 ns and 0.710 to
       0.810 ns at the port registers.
     - the two ``clock_arrival`` goals of ``nuc_133``
       (``signoff/nuc_133.toml``) in the sign-off run of the four releases
       (run signoff-7); the port-register window of the clock-tree report
       (``make r133-clock-tree``).
   * - G4
     - A workload run at release 1.2's 9.0 ns gives the power of a 111 MHz
       part. The ``clk`` domain switches 20% more often at 7.5 ns, so the
       170 mW goal would be judged on a figure that is too low.
     - serious
     - The design file of release 1.3 sets ``clk`` to 7.5 ns, and
       ``nuc_133`` has no ``[power]`` table, so sign-off measures the
       workload as for release 1.2 (typical corner, functional mode, the
       whole ``test=workload`` run) at the grade's clocks.
     - ``clk`` of 7.5 ns in ``eco/design_133.json``, which sign-off's bench,
       gate-level run and power check of ``nuc_133`` read in the sign-off
       run of the four releases (run signoff-7).
   * - G5
     - The kit's extra DRC rules, which sign-off leaves out at this size,
       are run before release 1.3's layout exists, on release 1.2's layout
       or a trial, and their verdict is taken for the release.
     - minor
     - The extra-rule run goes on release 1.3's final routed layout only.
     - ``make r133-drc-extra``, recorded as run drc-ex-2.
   * - D1
     - Sign-off runs at most twelve bench runs, which must finish within 40 s
       together, and release 1.1's design file already lists twelve. A run of
       its own for each new case (lines of exactly 1024 pixels, a line of
       1026, ``EXP_WIDTH`` written as 0, the row bound at 1024, the reset
       values) would take the bench over both bounds.
     - serious
     - The new cases are steps of existing runs, and the twelve runs of
       ``d640/design.json`` are release 1.1's.
     - sign-off's ``design`` and ``bench`` checks of ``nuc_640`` (CI's bench
       lane and run d640-signoff-1).
   * - D2
     - ``nuc_640``'s locked limits have no outline goal, so until the goal
       joins them nothing in sign-off holds the die that the freeze fixes,
       and a layout change could move it unseen.
     - minor
     - The floorplan script takes the derivative's outline as an input, and
       the floorplan check holds the placed design to it. The configuration
       has no outline goal of its own.
     - ``make d640-floorplan-check`` in CI's layout lane.
   * - D3
     - ``make signoff`` with a fifth configuration: three sign-off runs side
       by side ran out of memory in run signoff-6 (one run holds about 10 GB,
       and its tools more), so a fifth run beside a pair would stop one of
       them.
     - serious
     - ``make signoff`` runs three rounds with nothing else beside them:
       ``nuc_eco1`` beside ``nuc_lp``, ``nuc`` beside ``nuc_133``, then
       ``nuc_640`` alone.
     - the recipe of ``make signoff``; not yet run with five configurations.
   * - D4
     - CI with a second design: its layout lane already took 42 minutes with
       release 1.3, so routing the derivative as well would take it far over
       its aim of 30 minutes.
     - serious
     - The derivative takes release 1.3's place in the layout lane and ECO
       1's mutants' place in the bench lane. ``make signoff`` rebuilds
       release 1.3's layout.
     - CI trials in clean clones: 43 minutes with two lanes beside a
       sign-off run (commit 24c0af9), 29 minutes with the derivative in a
       lane of its own (commit c236877).
   * - D5
     - The kit's extra DRC rules cannot finish in any run here: two of their
       parts each ran over five hours on release 1.0 (run drc-ex-1), and
       sign-off runs the whole extra deck as one flat job on one core (run
       drc-ex-2), over eleven hours by estimate.
     - minor
     - None: they are not run again, sign-off's own release bar leaves them
       out above 10,000 cells, and the README and the release records say
       that they are unchecked.
     - none (runs drc-ex-1 and drc-ex-2 give the times).
   * - D6
     - The 4:1 ratio of the die: with about 4.6 mm2 of core, the five
       macros of each long edge take 3,555 um of about 4,310 and leave about
       760 um, where release 1.0 left 1,477 um for its end columns and the
       gaps beside each macro. Release 1.0's places cannot be kept.
     - serious
     - The macro places are designed anew from the data flow, and the
       middle channel's density and the router's demand are checked at
       placement and global route before the first detailed route.
     - runs d640-place-1 and d640-route-1; ``make d640-floorplan-check``.
   * - D7
     - ``EXP_WIDTH``'s reset value: with release 1.1's 1280 every frame of a
       640-pixel array is aborted for ``GEOMETRY`` until software writes the
       register, and 1280 is beyond the derivative's width limit.
     - serious
     - ``EXP_WIDTH`` and ``EXP_HEIGHT`` reset to 640 and 512, and so does
       ``u_pix_in``'s shadow.
     - the reset-value step of the derivative's bench (``d640/tb.patch``)
       and the model's tests.
   * - D8
     - The long test's frame size: it takes only 1280x1024 frames, so it
       cannot run whole frames of the derivative, and its latency would not
       be measured at 640x512.
     - minor
     - The derivative's bench patch makes the long test run whole 640x512
       frames and measure the latency on every pixel.
     - ``make d640-longtest``.
