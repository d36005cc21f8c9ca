synth-1: first synthesis of the full design
============================================

We synthesized the RTL of commit 179a731 at ``STAGES = 4`` with all ten SRAMs,
at the slow corner (1.08 V, 125 C) under ``constraints/nuc_func.sdc``, with
``make synth``. The netlist is flat, keeps every register of the RTL under its
own name and polarity, and has the clock gates inferred from register enables.

Results
-------

===========================  =================================
Figure                       Value
===========================  =================================
Cells                        70,512 (70,502 cells, 10 SRAMs)
Flip-flops                   14,937
Clock gates                  2,277, over 12,789 register bits
Standard-cell area           1.309 mm2
SRAM area                    2.392 mm2
Setup, layout estimate       met with 9 ps to spare
Setup, fan-out wires         WNS -1.69 ns, TNS -749.5 ns
Setup, no wires (OpenSTA)    +0.89 ns
Equivalence with the RTL     proved (exit 0, 17 s)
Early sign-off               SIGNOFF PARTIAL, no check failed
===========================  =================================

Cells and area per unit, from ``scripts/unit_area.py``:

==================  =====  ==========  ===========  ===============  =====  ===============
Unit                Cells  Flip-flops  Clock gates  Cell area (um2)  SRAMs  SRAM area (um2)
==================  =====  ==========  ===========  ===============  =====  ===============
g_stage[0].u_stage  15482  3040        468          278625           2      527892
g_stage[1].u_stage  15460  3040        479          278642           2      527892
g_stage[2].u_stage  15489  3040        479          278702           2      527892
g_stage[3].u_stage  15407  2987        473          275891           2      527892
u_apb               686    137         11           12026            0      0
u_front             1189   718         51           40341            2      280365
u_out               2410   631         115          48261            0      0
u_pix_in            967    254         27           19492            0      0
u_rd_stream         2851   747         112          56857            0      0
u_regs              557    339         62           19967            0      0
u_rst_clk           2      2           0            98               0      0
u_rst_pclk          2      2           0            98               0      0
total               70502  14937       2277         1309002          10     2391935
==================  =====  ==========  ===========  ===============  =====  ===============

Area and the number of stages
-----------------------------

The floorplan is sized from the netlist with its scan flops. Swapping the
14,937 flip-flops for scan flops adds 0.217 mm2, so about 1.526 mm2 of
standard cells enter the floorplan, 79% of the 1.93 mm2 that the outline
allows. We keep ``STAGES = 4``, the only value that gives the ten SRAMs.

Each stage came out at about 15,500 cells and the front end at 1,189, against
the plan's estimates of 22,000 and 8,000, so the whole design has 70,500 cells
instead of about 104,000.

Timing
------

Synthesis rates its netlist as met with 9 ps to spare once layout has placed
and repaired it. The latest path runs in stage 3's squarer, from
``g_stage[3].u_stage.u_square_x.partial_low[1]`` to
``g_stage[3].u_stage.square[31]``. Timed with wires estimated by fan-out and
no repair, the worst paths sit in the stages' reciprocal square root and
normalization products:

========  ============================================  =======================================================
Slack     From                                          To
========  ============================================  =======================================================
-1.69 ns  ``g_stage[0].u_stage.u_rsqrt.newton_term_5``  ``g_stage[0].u_stage.u_rsqrt.u_refined.partial_high``
-1.64 ns  ``g_stage[1].u_stage.u_rsqrt.out_root_copy``  ``g_stage[1].u_stage.u_normal_y.u_scaled.partial_high``
-1.60 ns  ``g_stage[1].u_stage.u_normal_x.u_scaled``    ``g_stage[1].u_stage.u_normal_x.overflow``
-1.53 ns  ``g_stage[2].u_stage.frame_count``            ``g_stage[2].u_stage.stat_out_count``
========  ============================================  =======================================================

OpenSTA on the same netlist with no wires and ideal clocks gives the SRAM
read as the worst setup path, and no path missing by far::

    g_stage[0].u_stage.a_word[0]$_DFF_P_/D (sg13g2_dfrbpq_1)    8.53    7.64    0.89 (MET)
    u_rd_stream.owed_old[21]$_DFFE_PP0P_/D (sg13g2_dfrbpq_1)    8.53    4.37    4.16 (MET)
    g_stage[1].u_stage.u_normal_y.overflow$_DFFE_PP_/D (sg13g2_dfrbpq_1)    8.52    6.04    2.48 (MET)
    g_stage[0].u_stage.u_ram_a.u_macro/A_DIN[0] (RM_IHPSG13_1P_1024x64_c2_bm_bist)    1.05    0.23   -0.82 (VIOLATED)

The last line is hold into an SRAM at the slow corner, which the design
review expects (R6) and the clock tree and hold repair must cover.

Clock gates and the reset bypass
--------------------------------

The first build of this RTL got 5 clock gates. Synthesis infers a gate only
where the asynchronous clear of its registers is timed from one clock, and
every clear passes the reset synchronizer's ``test_mode`` bypass, whose inputs
the sign-off constraints leave asynchronous. The synthesis script now times
``rst_n``, ``presetn`` and ``test_mode`` from their clocks in place of those
bounds, for synthesis alone (``tools/README.rst``):

===================  ===========  ===========
Figure               Before       After
===================  ===========  ===========
Clock gates          5            2,277
Cells                95,624       70,512
Standard-cell area   1.471 mm2    1.309 mm2
===================  ===========  ===========

Synthesis ties each gate's test enable ``SCE`` low. The layout's scan step
connects every ``SCE`` to ``test_mode``.

Checks
------

* The equivalence check proved the netlist equal to the RTL, with both clocks
  listed, ``scan_en`` held low and clock gates taken as enables. Glitches and
  crossings are left to sign-off.
* The early sign-off on this netlist passed lock, sdc, constrained and
  exceptions in both modes. ``design.json`` was not yet in the repository, so
  the run used a local design description that names the same RTL.
* Crossings and structure need a layout and were not run on this netlist. We
  ran both on a copy with sixteen one-flop chains stitched by hand, where they
  passed with the entries now in ``signoff/nuc.toml``. That copy is no layout.
* Hold is not timed by synthesis. The reset and tie nets are left unbuffered
  for layout (the reset net reaches 10,819 pins).
