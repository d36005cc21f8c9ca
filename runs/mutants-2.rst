mutants-2: proofs for survivors 2 and 16, and frames of mixed widths
====================================================================

Run mutants-1 left six survivors of the mutant check over all modules (24 of
30 caught, bar 26). Survivors 0, 3 and 11 were proved equal by ``make
mutant-proofs``; for 2, 16 and 22 there was only reasoning. This run proves
2 and 16 by induction on the smallest part of the RTL that holds each, and
settles what 22 shows by defining what a frame with lines of different widths
carries at the ports. The RTL, the draw and the locked limits are unchanged.

Method
------

Each proof runs in two or more steps under SBY, on smtbmc with z3 or yices
or on ABC's pdr as each table gives (depths fixed, so a rerun repeats the
verdicts):

#. The facts that the mutants-1 argument rests on are written as assertions on
   the unmutated RTL and proved by k-induction.
#. A miter of the unmutated and the mutated part assumes those facts and
   asserts that every output of the part is equal in every cycle after the
   reset clock. An assumption on internal signals is only ever a fact proved
   in an earlier step.

Each step has a control change that the same proof must reject, and every
part runs from ``make mutant-proofs`` (``tests/proofs``).

Survivor 2: the read side's first-row flag
------------------------------------------

The part is ``u_pix_in`` feeding two copies of the read side, one with the
mutant. The read FIFO is cut: its head, head-valid and ready pins are free
inputs shared by both copies, and the two copies' pops are compared as
outputs, so that equal pops keep one real FIFO exact. Nothing else is cut,
because the pixel input's timing counters decide where a line can end.

The only input assumption is that a line which starts while ``pix_in_fv`` is
high has ``pix_in_fv`` and ``pix_in_lv`` high one clock later, that is two
pixels a line, from the width limit (16 to 2048 pixels) in the
specification's Input timing limits section. ``rst_n`` is low in the first
cycle and free afterwards; the configuration, pixel data and FIFO pins are
free.

The 27 facts cover the pixel input's line and frame state (a slot never falls
inside a line, ``flushing`` excludes a line), its width checks (with no abort,
``x`` stays below the expected width inside a line and equals it between lines,
and the first row's last ``x`` equals it), the read side's position and
first-row flag against the pixel input's, an abort that always has the read
side hunting or a resync pending, nothing owed while hunting, and the main
one: the width that the mutant keeps differs from the RTL's only while the
read side hunts, or while nothing is owed and the next real pixel starts a
frame, or inside the first row while ``width_known`` is low.

=============================  ==================================  ======  ====================================
Part                           Result                              Time    Control and its result
=============================  ==================================  ======  ====================================
``read_width_facts``           proved, induction closes at k = 3   2 s     the hunt ends while ``pix_in_fv`` is
                                                                           high: fails in step 7
``read_width_mutant``          proved, induction closes at k = 1   2 s     the mutant with ``width_known`` kept
                                                                           over a frame start: fails in step 30
                                                                           (bounded check of depth 32, 258 s)
=============================  ==================================  ======  ====================================

Without the facts, or without the main fact alone, the miter stays
undecided at depth 12, so the argument is what closes the proof. The miter's
control fails at an internal state comparison; a directed simulation outside
the project showed that the same change also moves ``ev_sync`` and
``ev_underrun`` at the read side's ports. The control takes three to four
minutes, so
CI runs ``make mutant-proofs-quick``, which leaves it out, and ``make
signoff`` runs the whole set.

Without the two-pixel assumption the facts fail in step 5. The pixel input
loads its expected width in the clock of a frame's start, and that first
pixel is still checked against the old value, which matters only for an
``EXP_WIDTH`` of one. A directed simulation showed mutant 2 at the read
side's ports in that case (one-pixel lines, ``EXP_WIDTH`` changed from 2 to 1
at a frame start): it lies outside the input limits and is not a catch.

Survivor 16: stage 1's low weight shadow
----------------------------------------

Mutant 16 loads stage 1's low weights in every clock but its own load clock,
so they follow stage 0's copy one clock late. Before any proof we attached the
mutant's register beside the RTL's as an observer and ran bounded checks on
the unmutated RTL. They showed that the argument of mutants-1 holds only for
pixels whose step is not frozen:

* In a frame aborted for ``GEOMETRY`` with a line period of 2 clocks, the next
  frame can start while stage 1 still computes, and its weights then differ
  (a trace at depth 60). Every such slot is frozen, so its step is zero.
* Stage 2 can load differing weights at its load clock (depth 68), and stage
  3 through it, for a frame whose slots are all frozen.

The property is therefore: in every stage, the mutant's low weights equal the
RTL's in every compute slot that is not frozen, and equal weights there give
an equal step in every slot. It is proved as a chain, each part assuming only
what an earlier part proved about the stream it receives. A live pixel is a
valid, unfrozen pixel after the first row of its frame; the stream limits are
a well-formed frame start and a gap between the last live pixel and the next
frame start.

==========================  ===========================================  ======================  =========================
Part                        Claim                                        Result                  Control and its result
==========================  ===========================================  ======================  =========================
``weights_gap``             the pixel input leaves 51 clocks between a   proved, k-induction     claim extended to first
                            live pixel and the next frame start, and     depth 4 (z3), 23        rows: fails in step 21
                            its stream is well formed                    invariants, 172 s
``weights_link``            the read side, front end and stage 0 keep    proved, k-induction     input gap of 40: fails
                            the limits on stage 0's output, and stage    depth 56 (yices), 50 s  in step 53
                            0's weights change only away from live
                            pixels
``weights_stage1``          stage 1's mutant weights equal the RTL's in  proved, pdr, 10 s       change gap of 10: fails
                            every unfrozen compute slot                                          in step 21
``weights_stage1_stream``   stage 1 keeps the limits on its output, and  proved, k-induction     input gaps 20 and 10:
                            stage 2 loads differing weights only for a   depth 32 (yices), 16 s  fails in step 29
                            frame with no live pixel
``weights_later``           the same for stages 2 and 3                  proved, pdr, 13 s       start gap of 5: fails in
                                                                                                 step 21
``weights_later_stream``    stages 2 and 3 pass the limits on            proved, k-induction     start gap of 10: fails
                                                                         depth 32 (yices), 14 s  in step 29
``weights_step``            equal live weights give an equal step in     proved, pdr, 4 s        weights free in each
                            every slot that leaves the stage                                     row's first pixel: fails
                                                                                                 in step 26
==========================  ===========================================  ======================  =========================

The whole chain of fourteen parts takes about three minutes on two lanes.
The gap follows from the frame arithmetic. In a frame that passed row 1
unaborted the line period is at least the width plus 16, the last live pixel
is at most ``4*T + W - 1`` after the last line start, and the next frame waits
``7*T``, which leaves at least ``2*T + 17`` clocks, 51 at ``T = 17``. No input
limit is assumed in any part: the pixel ports, the register values and the
reset after its first clock are free.

The three stream parts first ran on pdr alone and stayed undecided at 900 s
each; longer pdr runs (50 minutes) and plain k-induction to depth 96 did not
close them either. They closed once the stage's row state was tied to the
stream monitors by asserted invariants: the row kind registers against the
input monitor's first-row and flushed flags one clock late, the row starts in
flight in the slot pipeline (a compute row that follows a forwarded flush row
has a top row between them), a live output pixel only where the input had a
live pixel 25 clocks before (34 through the read side, front end and stage
0), and weights that differ only while the input is blocked or in a frame's
first row. Without these invariants the same induction ends undecided. The
stream controls run the same proof with only the limit weakened and fail on
the output limits in the base case.

The stream parts run on yices, since z3 was many times slower on them. None
of their checks depends on a sum, and no sum in these parts is wider than 33
bits (the statistics totals). The same three inductions on z3 had not
finished after 40 minutes (each still in its base case or an induction
step), so these parts stand on yices alone.

Cuts, each sound for a passing proof: the configuration registers are free
inputs; the read side's own abort term in ``out_frozen`` is a free input,
which can only add frozen pixels; RAM read data are free; in the step part
the divergence register and the edge flag are free inputs shared by both
copies, and the copy's products are the RTL's product where both operands are
equal and free elsewhere. Between two parts the stream is a free input held to
the earlier part's proved limits.

Survivor 22: frames whose lines differ in width
-----------------------------------------------

Mutant 22 sets the front end's row-above flag at every line start, so row 0
and the second to fourth flush rows also copy line memory 1 into line memory
2. The copies repeat what memory 2 holds or are rewritten by row 1, except
where a later line of a frame is shorter than its first, a frame aborted for
``GEOMETRY``. Control survivor 96 (stage 2's RAM A written on forwarded flush
rows) shows in the same kind of frame.

Such a frame was not described at the ports, and the bench never sent one.
Looking at it showed that more than the history is affected: each stage
emits row ``y`` while row ``y+1`` passes, so the output rows take the lengths
of later input lines. The interface document now has a section on lines of
different widths: the row lengths at both outputs, their data (the new
history included) and the frame's statistics are free, while ``STATUS``,
``FRAME_SIZE`` and the framing rules hold (first beat with ``tuser[0]``,
``tlast`` on each row's last beat, no commit, bits 63:34 zero, ``pix_out_lv``
only under ``pix_out_fv``). The reason is written there: the DMA discards a
frame without a commit beat, and the model defines frames of one width only.

The limits run of the bench now ends with frames of other widths, each
followed by a clean frame that must come out exact and commit: every line two
pixels narrower and every line two pixels wider than ``EXP_WIDTH`` (checked
against the model, pixel by pixel), and a frame with a short line 1 and one
with a long line 3 (framing, ``STATUS`` and ``FRAME_SIZE`` only). The run
takes 2.7 s instead of 0.8 s. It first failed on ``STATUS``: the bench
expected ``RD_SYNC`` beside ``GEOMETRY``, since the DMA's ``tlast`` cannot
match a line of another width, and the block reports ``GEOMETRY`` alone. The
block sends the read side hunting on every geometry error, as the fix in
row S3 of the design review says, and the specification had not said so. Its Read stream section now does, with the reason that the error
lies with the sensor's timing and not with the DMA. Each new check was seen
to fail on a broken copy of the bench:

================================================  ====================================================
Broken copy                                       Failure
================================================  ====================================================
``nobeat`` one pixel late, narrow frame           write stream and pixel out differ at pixel (1277,0)
``nobeat`` one pixel late, wide frame             mismatch at pixel (1279,0)
commit expected in the mixed frames               "commit bit set" on their last beats
seven rows expected                               "6 rows closed by tlast"
``tlast`` cleared on the last beat                "does not end with tlast", "5 rows closed by tlast"
``tuser[0]`` moved to beat 3                      "no tuser[0] on the first beat"
frame valid held into the next frame              "frame valid of frame 6 ... stays high into frame 7"
no pixel captured                                 "frame 6 ... left no pixel"
wrong ``FRAME_SIZE`` height                       "FRAME_SIZE after frame 6 ... is 00060500"
row widths not applied                            the mixed frames commit and ``STATUS`` reads 0
================================================  ====================================================

Result
------

``signoff run signoff/nuc.toml --only lock,design,bench,mutants,coverage
-j 4`` on commit 09f9b5f (the bench with the frames of other widths, the RTL
and the draw unchanged):

::

    PASS  bench        16 of 16 items passed, 486 s
    PASS  coverage     3 of 3 items passed, 700 s
    OPEN  mutants      1 of 2 items passed, 1315 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

``signoff run signoff/nuc.toml --only lock,design,gatesim -j 4`` ran every
bench run, the longer limits run included, on the synthesized and the final
netlist of the unchanged layout: ``PASS gatesim 24 of 24 items passed, 1530
s``.

==========================  ==================  ==================
Survivors (all, bar 26)     mutants-1           mutants-2
==========================  ==================  ==================
caught                      24 of 30            24 of 30
proved equal by our proofs  0, 3, 11            0, 2, 3, 11, 16
free by the interface       none                22
unproven                    2, 16, 22           none
control draw                19 of 20            19 of 20 (96 free)
==========================  ==================  ==================

The counts do not move, since the new frames only check what the interface
defines and sign-off does not read our proofs. Every survivor is now either
proved equal or shows only in data that the specification leaves free, so no
test within the specification can reach the bar with this draw. The command's
own proof runs under ``prlimit --cpu=20``, and its logs for survivors 0, 2,
11, 16 and 22 are empty; for survivor 3 it finds a difference at the pins of
the RAM that it cuts out, and its set-aside analysis does not settle it. The
pending row's reason therefore starts with ``tool:``, and ``make
mutant-proofs`` is the check that stands in (about 9 minutes; CI runs the
quick set of about 30 s).

Not run: the whole sign-off on this commit (the design and layout inputs are
those of run signoff-3), and the mutant check with another draw.
