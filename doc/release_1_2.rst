Dugite-NUC release 1.2
======================

Release 1.2 is release 1.1's function at lower power. It has release 1.1's
RTL, bench and synthesized netlist, and a new layout on release 1.0's
floorplan with one clock gate per enable net and a smaller clock tree
(*Release 1.2: clock gates and clock tree*). It drops into release 1.1's
slot: the outline, ports, pins and pin order are release 1.1's, and the mean
clock arrival at the registers is within 50 ps of release 1.1's at the slow
and the fast corner. It is built from a clean checkout of the release commit
with ``make signoff``, which rebuilds releases 1.0 and 1.1 first.

What changed from release 1.1
-----------------------------

* The function, ``ID`` (0x4E55_4302), the bench and the synthesized netlist
  are release 1.1's.
* The layout is new: release 1.0's floorplan, power grid, pin places, unit
  regions and SRAM places, the gates of one enable net merged into one
  before placement, a clock tree with a slew aim of 140 ps, ``buf_2`` and
  ``buf_4`` leaves and a ``buf_16`` trunk one stage shorter, and release
  1.1's 780 spare cells placed after repair.
* The 16 scan chains are balanced again, at 939 and 940 flip-flops, so a
  pattern takes 940 shift clocks against release 1.1's 1,013.

Power by group
--------------

Both columns come from sign-off's instance power of one ``make signoff``
(run signoff-6), measured the same way: typical corner, functional mode, the
whole ``test=workload`` run, at 9 ns and 20 ns.

==========================  ===========  ===========
group (mW)                  release 1.1  release 1.2
==========================  ===========  ===========
registers                   54.55        54.37
SRAMs                       47.37        47.37
clock buffers above gates   14.11        7.52
clock buffers behind gates  8.18         11.76
clock gates                 6.64         1.28
hold buffers                0.20         0.22
repair buffers              2.06         2.11
logic                       11.39        11.27
total                       144.49       135.91
==========================  ===========  ===========

The clock network (buffers and gates) went from 28.93 to 20.56 mW, and the
block from 144.49 to 135.91 mW, 5.9% less. Registers, SRAMs and logic draw
what they drew; the 60 spare flops, counted with the registers, draw nothing.
The figures in milliwatts are sums of sign-off's instance power by
``scripts/power_breakdown.py``.

Clock arrival and timing
------------------------

=====================================  ===========  ===========
figure (run signoff-6)                 release 1.1  release 1.2
=====================================  ===========  ===========
mean ``clk`` arrival, slow corner      1.687 ns     1.702 ns
mean ``clk`` arrival, fast corner      0.752 ns     0.758 ns
port registers' mean, slow corner      1.677 ns     1.683 ns
port registers' mean, fast corner      0.760 ns     0.774 ns
setup slack, slow corner               +0.994 ns    +1.143 ns
hold slack                             +0.067 ns    +0.068 ns
clock-pin slew at typical              77 ps        88 ps
port skew of ``clk``, slow corner      0.447 ns     0.100 ns
=====================================  ===========  ===========

The port registers' means come from the clock-tree report (``make
eco-clock-tree``, ``make lp-clock-tree``) of the same run.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - deliverable
     - file
     - make target
   * - layout, merged and filled
     - ``build/lp/views/nuc.gds``
     - ``lp-views`` (from ``lp-layout``)
   * - LEF abstract
     - ``build/lp/views/nuc.lef``, committed as ``views/lp/nuc.lef``
     - ``lp-views``
   * - Liberty, slow and fast corners
     - ``build/lp/views/nuc_slow_1p08V_125C.lib``,
       ``build/lp/views/nuc_fast_1p32V_m40C.lib``, committed under
       ``views/lp/``
     - ``lp-views``
   * - routed netlist, without and with physical-only cells
     - ``build/lp/views/nuc.v``, ``build/lp/views/nuc_physical.v``
     - ``lp-views``
   * - SPEF of each corner, SDC of each mode
     - ``build/lp/views/``
     - ``lp-views``
   * - pin order
     - ``views/lp/nuc_pins.csv`` (equal to release 1.1's)
     - ``lp-views``
   * - sign-off report
     - ``build/signoff/nuc_lp/report.json``
     - ``signoff``

What was rerun
--------------

Everything that reads the new layout: placement, clock tree and routing
(``make lp-layout``), the equivalence proof of the routed netlist against
release 1.1's RTL, fanout, scan shift through all 16 chains, TopMetal2
spacing, the floorplan check, the views and their check, the clock-tree
report, and the whole sign-off of configuration ``nuc_lp`` (run signoff-6),
beside those of ``nuc`` and ``nuc_eco1`` in the same run. The bench, the
mutant draw, coverage, the four-state reset bench, the mutant proofs and the
long test run on release 1.1's RTL, which is release 1.2's.

Open and unchecked
------------------

* ``mutants`` stays open for release 1.2 as for release 1.1, on its own
  ``tool:`` row in ``signoff/pending``: the same draw, 24 of 30 caught, with
  the same survivors, which ``make eco-mutant-proofs`` proves on this RTL.
* The kit's extra DRC rules are unchecked on this layout. Sign-off's own
  release bar leaves them out above 10,000 cells. On release 1.0 their
  front-end part and their LU.c part each ran over five hours on a core of
  their own without finishing (run drc-ex-1), and sign-off runs the whole
  extra deck as one flat job on one core that writes its report only at the
  end (run drc-ex-2), so one run would take over eleven hours by estimate,
  longer than any run here is given. They are not run again.
* In run signoff-6 the ``nuc_lp`` sign-off was run by hand after the three
  side by side ran out of memory; ``make signoff`` now runs two at a time
  and has not yet been run so from a clean checkout.
