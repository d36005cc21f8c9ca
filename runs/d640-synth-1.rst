d640-synth-1: first synthesis of the derivative and its outline
===============================================================

We synthesized the derivative's RTL of commit 7d65c26 (release 1.1's patched
RTL with the derivative's patch, ``d640/rtl.patch`` sha256 ``bbbf6d00f329``)
at ``STAGES = 4`` with ``make d640-synth``. The script is release 1.2's
synthesis with the 512-word macros' Liberty and LEF in place of the
1024-word ones, at the slow corner under ``constraints/nuc_func.sdc``, on
8 threads. The netlist (sha256 ``6981e20a7e54``) keeps every register under
its own name and polarity, as the block's does.

Results
-------

===============================  ==================================  ==================================
Figure                           Release 1.1 (1024-word SRAMs)       nuc_640 (512-word SRAMs)
===============================  ==================================  ==================================
Cells                            70,902 (70,892 cells, 10 SRAMs)     70,643 (70,633 cells, 10 SRAMs)
Flip-flops                       15,033                              14,996
Clock gates                      2,299                               2,295
Standard-cell area               1.317 mm2                           1.312 mm2
Scan flops' extra area           not computed here                   0.218 mm2
SRAM area                        2.392 mm2                           1.360 mm2
Setup, layout estimate           met with 0.15 ns to spare           met with 0.02 ns to spare
Setup, fan-out wires             WNS -1.74 ns, TNS -683.4 ns         WNS -1.80 ns, TNS -861.9 ns
===============================  ==================================  ==================================

The derivative has 37 fewer registers than release 1.1, five in each stage
and the rest in the front end and the input and read-stream units, where
the SRAM addresses and the column counts are one bit narrower. The logic is
otherwise the same. The latest
path of the layout estimate runs in stage 3's normalization product, from
``g_stage[3].u_stage.u_rsqrt.out_root_copy[2]`` to
``g_stage[3].u_stage.u_normal_y.u_scaled.partial_low[23]``. The fan-out
figures have no repair and no clock tree, and layout meets timing with
margin (run d640-place-1).

Cells and area per unit, from ``scripts/unit_area.py``:

==================  =====  ==========  ===========  ===============  =====  ===============
Unit                Cells  Flip-flops  Clock gates  Cell area (um2)  SRAMs  SRAM area (um2)
==================  =====  ==========  ===========  ===============  =====  ===============
g_stage[0].u_stage  15406  3035        467          277631           2      300205
g_stage[1].u_stage  15431  3035        478          278194           2      300205
g_stage[2].u_stage  15453  3035        478          277931           2      300205
g_stage[3].u_stage  15414  2983        472          275206           2      300205
u_apb               684    137         16           12038            0      0
u_front             1181   711         51           39991            2      159440
u_out               2687   708         129          54085            0      0
u_pix_in            997    268         30           20356            0      0
u_rd_stream         2823   741         112          56480            0      0
u_regs              553    339         62           19944            0      0
u_rst_clk           2      2           0            98               0      0
u_rst_pclk          2      2           0            98               0      0
total               70633  14996       2295         1312052          10     1360259
==================  =====  ==========  ===========  ===============  =====  ===============

Outline
-------

The floorplan script counts each flop at the area of its scan twin, as
release 1.0's outline did, and sizes the core at 63% of cells and SRAMs
(``flow/floorplan.py --core derive``):

==================================  =======================================
Step                                Value
==================================  =======================================
Cells with scan flops               1.312 + 0.218 = 1.530 mm2
SRAMs                               8 x 0.150 + 2 x 0.080 = 1.360 mm2
Core area, (cells + SRAMs) / 0.63   4.587 mm2
Die height for 4:1 with 10 um       1,084.9 um, so a core of 1,064.9 um,
margins                             snapped to 281 rows: 1,062.18 um
Core width, area / height           4,318.56 um, on the site grid
Core margins, snapped               10.08 um (x), 11.34 um (y)
Die                                 4,338.72 x 1,084.86 um, 4.707 mm2,
                                    3.999:1
==================================  =======================================

Release 1.0 had 1.527 mm2 of cells with scan flops, and the request's
estimate of about 4.58 mm2 and some 4,310 by 1,060 um holds within 0.2%.
``flow/640/outline.mk`` keeps this core fixed from now on, and the
floorplan script still prints the 63% core of whatever netlist it reads.

What was not run
----------------

* The equivalence check of this netlist against the RTL.
* The early sign-off on the netlist. It ran on the placed design instead
  (run d640-place-1).
