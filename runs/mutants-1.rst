mutants-1: answering the survivors of the mutant check
======================================================

The mutant check of sign-off caught 24 of 30 mutants over all modules (bar
26) and 17 of 20 in control logic (bar 14). We went through each survivor
against the RTL and the specification, looking for a legal input sequence
that changes a top-level output in any cycle, and added a bench run for the
cases at the limits. Every run below used the same draw (no ``--seed``).

What was added
--------------

* A twelfth bench run, ``+test=limits``: a frame of a single line with
  ``EXP_HEIGHT`` at one, a read stall in the last row that the DMA makes up
  only after the next frame began (its late beats cross exactly one frame
  boundary), a ``WEIGHT[0]`` write landing just after a frame's first pixel
  at six lines of blanking, between the front end's and the stages' shadow
  loads (checked against the old and the new value), and motion and young
  history in row 0. It takes 0.8 s of simulation, and all twelve runs
  together about 11 s.
* Two checks in every run, from the interface document's statements on the
  outputs between valid cycles: ``pix_out_data`` holds while ``pix_out_lv``
  is low, and ``m_axis_tdata[63:34]`` is zero in every cycle. Both are judged
  only after ``rst_n`` has acted. The second statement was added to the
  document's Write stream section.
* Equivalence proofs for three survivors, with the open tools, run by
  ``make mutant-proofs`` (``tests/proofs/proofs.mk``). Each builds its copy of
  the RTL, writes both sides as AIGER and runs ABC's sequential checker
  (``dsec``, or ``pdr`` on a property), and runs a control change beside it
  that the same proof must reject. The eight parts take about 30 s.

Each new check was seen to fail on a broken copy of the RTL under
``build/mutwork/``:

=====================================  ==================================================  =========================================================
Check                                  Broken copy                                         Result
=====================================  ==================================================  =========================================================
One line at ``EXP_HEIGHT`` of one      ``rows == 12'd0`` in ``height_short`` (mutant 106)   17 errors, a commit beat after 1280 beats, offsets moved
Lag across one frame boundary          ``owed_old == 23'd0`` (mutant 107)                   ``STATUS`` after frame 5 is 03, expected 01
``pix_out_data`` holds                 data loaded with zero outside real pixels           "data changed from 5729 to 0000 while line valid is low"
``m_axis_tdata[63:34]`` zero           bit 34 driven by ``~head_valid``                    "tdata[63:34] is 00000001, not zero (tvalid 0)"
Weight written at the frame start      stage 1 loads its shadow from the registers         14 errors in frame 7, which fits neither value
=====================================  ==================================================  =========================================================

On the RTL the frame with the weight write took the old value in every unit.

Survivors
---------

========  ==============================================================  ====================================
Mutant    Change                                                          Status
========  ==============================================================  ====================================
0         stage 3's raw multiplexer passes RAM A for every slot           proved equal (``last_stage``)
2         the read side's first-row flag never clears                     open, no output change found, no proof
3         front RAM 2 write data bit 31 stuck at 1                        proved equal (``front_ram2``)
11        bit 3 of stage 2's seed square stuck at 0                       proved equal (``seed_square``)
16        stage 1 loads weights 0 to 7 in every clock but one             open, no output change found, no proof
22        the front's row-above flag stays high after the first row       open, no output change found, no proof
96        stage 2 writes RAM A on forwarded flush rows (control)          open, no output change found, no proof
106       a frame of one line sets no ``GEOMETRY`` (control)              caught by ``test=limits``
107       the cursor misses the frame boundary of late beats (control)    caught by ``test=limits``
========  ==============================================================  ====================================

Mutant 0 only changes the raw value of a forwarded flush row leaving stage
3. The proof runs a copy of the raw pipeline with the mutant beside the RTL's,
on the same slot control, and shows with ``pdr`` that the two differ only on
slots that are not valid or are flush rows, and never in the corrected value
that feeds the gradients. A second part shows with ``dsec`` that the output
unit ignores ``in_raw`` on flush slots. Its control claims equality on every
slot and fails in frame 26.

Mutant 3 changes a write data bit that no read uses: the front end keeps only
bits 1:0 of RAM 2's read data. With the full bit mask the pin reaches only
column 31, so the proof gives the mutant's copy a free read bit 31 and shows
every output of the front end and every other RAM pin equal. The control
does the same to bit 1 and fails.

Mutant 11 clears bit 3 of ``y0*y0``, which could only matter when bits 13:0
are exactly 8 with bit 14 set. A square is never 8 modulo 16, so the proof
holds for any seed, not only the 64 table entries. The control clears bit 14
and fails.

Mutants 2, 16 and 22 change internal state that the RTL itself keeps from
reaching an output, so we found no input to catch them:

* Mutant 2 lets ``width_last`` follow every line instead of the first. A line
  of another width is a width error, which resynchronizes the read side at
  or before its last pixel. The hunt that follows ends only while
  ``pix_in_fv`` is low, with no beats owed, and the next frame's first line
  writes ``width_last`` again before ``width_known`` rises.
* Mutant 16 makes stage 1's low weights follow stage 0's copy. Stage 0 loads
  a new frame's copy only at that frame's start, which ``u_pix_in`` accepts
  no earlier than seven line periods after the last line of the frame before
  (frames that come sooner are ignored), while stage 1 makes its last step
  of a frame during the second flush row.
* Mutant 22 makes row 0 and the second to fourth flush rows copy line
  memory 1 into line memory 2. Line memory 1 holds then what the first flush
  row already copied, and row 1 rewrites every word before row 2 reads it.
  A difference can only appear when a later line of a frame is shorter than
  its first, in a frame aborted for ``GEOMETRY``, and only in ``h_new`` of
  its write beats. The specification defines no mask for lines of different
  widths, so we wrote no check for it. Mutant 96 is the same case for
  stage 2's RAM A.

A ``pdr`` proof of mutant 2 on ``u_pix_in`` with the read side was tried and
left undecided after 600 s; it is not part of ``make mutant-proofs``.

Sign-off's own proof, which it cuts at 20 s of CPU, left mutants 0, 2, 11, 16
and 22 undecided (empty proof logs), and found mutant 3 different at the
pins of the RAM, which it cuts out. Since three survivors stay unproven, the
pending row does not blame the command.

Result
------

Two attempts ran ``signoff run signoff/nuc.toml --only
lock,design,bench,mutants,coverage -j 4``. The first had the new run and
checks, with the weight written twelve clocks before the frame's first
pixel, where both units took the new value. The second moved the write to
four clocks after that pixel, so that it falls between the front end's and
the stages' shadow loads. Both gave the same counts:

::

    PASS  bench        16 of 16 items passed, 566 s
    PASS  coverage     3 of 3 items passed, 568 s
    OPEN  mutants      1 of 2 items passed, 1168 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    (report.json, control) pass: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)

==================  ==============  ==============  ==============
Draw                Before          Attempt 1       Attempt 2
==================  ==============  ==============  ==============
all (bar 26)        24 of 30        24 of 30        24 of 30
control (bar 14)    17 of 20        19 of 20        19 of 20
newly caught        none            106, 107        106, 107
==================  ==============  ==============  ==============

The bar over all modules is still not met, and ``mutants`` stays on the
pending list. Three of its six survivors are proved equal by our own proofs,
which sign-off does not read, so they still count as survivors there.

We built the bench on both netlists as the sign-off's ``gatesim`` builds it
and ran all twelve runs on each, with the new checks in every run: on the
synthesized netlist from a random start, on the final netlist from another,
and ``test=limits`` also from all ones on both (``test=model`` too on the
final netlist). Every run passed. Not checked: the other starts of each run.
The sign-off's own ``gatesim`` was stopped unfinished to free the cores for
the second attempt. The check that row 0 of the second frame holds motion,
young history and moved offsets reuses the last-row check of ``test=lastrow``
and was not seen to fail in this run. The whole sign-off run of the release
repeats the full gate-level check.
