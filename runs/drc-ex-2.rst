drc-ex-2: the kit's extra DRC rules on release 1.3's layout
===========================================================

Sign-off leaves the kit's extra DRC rules out at this size, as a release
does (``extra_rules = false`` in every configuration). We ran them once on
release 1.3's final layout (the layout of run speed-2's trial t17, which run
signoff-7 rebuilt), with ``make r133-drc-extra``: sign-off's own drc check on
a copy of ``signoff/nuc_133.toml`` that sets ``extra_rules = true`` and
``patience = 20``, on two cores. It started at 07:47, beside the layout work
of the session, and its rules began at 08:00.

In this version of the sign-off command the check runs the kit's main rules
in three tiled parts (wells, front end, back end) and the extra rules as one
flat job on one core (the kit's maximal deck), where run drc-ex-1 saw six
parts.

=========================  ====================  ===============  =======
Part                       Rules                 Time             Markers
=========================  ====================  ===============  =======
wells                      main rules, wells     08:00 to 08:14   0
front                      main rules, front     08:14 to 08:26   0
                           end
back                       main rules, back      08:26 to 08:36   0
                           end
extra                      the kit's maximal     08:00 to 09:23,  none
                           deck, flat            stopped
=========================  ====================  ===============  =======

The extra rules had run for 83 minutes on one core and held 8 GB when the
sign-off of all four releases (run signoff-7) started its second pair of
runs. The machine then had 1 GB of memory left, and a run stopped by the
kernel would have cost that sign-off, so we stopped the extra rules at
09:23. They have no verdict on release 1.3: "none" means that no report was
written, not that the rules were met. The main rules agree with the drc
check of every sign-off run of release 1.3 (clean).

The extra rules stay unchecked on releases 1.1, 1.2 and 1.3, and two of
their parts on release 1.0 (run drc-ex-1). A run of this deck needs a
session of its own, started first, with no sign-off beside it.
