drc-ex-1: the kit's extra DRC rules on the final layout
=======================================================

Sign-off leaves the kit's extra DRC rules out of a design of over 10,000
cells, as a release does, and in signoff-1 three of their six parts were
stopped unfinished after 46 to 86 minutes. We ran them once more on the final
layout, the one that signoff-3 rebuilt (the same DEF line for line and the
same GDS shape for shape), with the sign-off command's own drc check on a
copy of the configuration that sets ``extra_rules = true`` and ``patience =
20``. ``make drc-extra`` repeats it. The run started at 00:18 on six cores,
which the main rules and the six parts of the extra rules shared, each part
on one core.

Result
------

The kit's main rules (front end, wells, back end) found nothing, as in every
sign-off run. Four of the six parts of the extra rules finished clean:

=====  ==========================================================  ==========  =======
Part   Rules                                                       Time        Markers
=====  ==========================================================  ==========  =======
1      LU.a                                                        20 min      0
2      LU.d                                                        23 min      0
3      LU.d1                                                       25 min      0
5      metal slots, fill and wide-metal rules on Metal1 to          13 min      0
       TopMetal2, V1 to V4 (M1.c to TM2Fil.d, Slt)
0      NW, PWB, NBL, Act, AFil, TGO, Gat, GFil, pSD, nSDB, EXTB,   over 5 h    none
       Sal (front-end extra rules)
4      LU.c, LU.c1                                                 over 5 h    none
=====  ==========================================================  ==========  =======

Parts 0 and 4 were still running after 5 hours and 4 minutes, when the work
of the session was committed, and they end with it. Their rules have no
verdict on this layout: "none" above means that no marker was reported, not
that the rules were met. In signoff-1 three of the six parts had been
stopped after 46 to 86 minutes; here four finished.

The parts that finished are the latch-up rules LU.a, LU.d and LU.d1 and the
back-end extra rules. Parts 0 and 4 each run flat on one core, and the time
follows the core's area with the filler cells (6.2 mm2 and about 583,000
fill cells). No marker was found, so nothing was fixed.
