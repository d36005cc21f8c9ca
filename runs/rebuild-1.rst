rebuild-1: releases 1.0 to 1.3 after the floorplan script's new inputs
======================================================================

The floorplan script now takes the SRAM masters, the outline and the rule for
the end columns as inputs, with release 1.0's values as defaults (commit
2d4b262). It is an input of every older release's layout, so we rebuilt them
in the working build and compared the results with those made before the
change. The floorplan check and the scan netlist script take the derivative's
outline and macros in the same way (commit 4d14fd4). Their reports on the
placed DEFs of releases 1.0, 1.2 and 1.3, and release 1.3's scan netlist,
came out the same byte for byte with the old and the new script. They were
not run again on the rebuilt layouts.

``make views``, ``make eco-views``, ``make lp-views`` and ``make r133-views``
ran from 14:27 to 14:41. Make redid the floorplan from the changed script and
every stage after it for all four releases. Before the run we had copied the
four DEFs and GDS files aside:

=======  =============================  ==================  ==========================
Release  DEF                            DEF after rebuild   GDS after rebuild
=======  =============================  ==================  ==========================
1.0      ``build/layout/nuc.def``       same byte for byte  differs in its header date
1.1      ``build/eco1/layout/nuc.def``  same byte for byte  differs in its header date
1.2      ``build/lp/layout/nuc.def``    same byte for byte  differs in its header date
1.3      ``build/133/layout/nuc.def``   same byte for byte  differs in its header date
=======  =============================  ==================  ==========================

The GDS files differ only from byte 16 or 18 of the library header, where the
stream writer puts the time of writing. Each configuration's rebuilt check
then held the committed views to the rebuilt ones::

    signoff run signoff/nuc.toml --only rebuilt        PASS  rebuilt  4 of 4 items passed
    signoff run signoff/nuc_eco1.toml --only rebuilt   PASS  rebuilt  4 of 4 items passed
    signoff run signoff/nuc_lp.toml --only rebuilt     PASS  rebuilt  4 of 4 items passed
    signoff run signoff/nuc_133.toml --only rebuilt    PASS  rebuilt  4 of 4 items passed

Not run here: the releases' whole sign-off after the rebuild, and ``make
signoff`` with all five configurations from a clean checkout.
