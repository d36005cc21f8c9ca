speed-1: release 1.2's layout under the 133 MHz limits
======================================================

Release 1.3 is release 1.2's function as a 133 MHz grade. ``clk`` runs at
7.5 ns at the slow corner with release 1.2's uncertainty (0.27 ns setup,
0.05 ns hold). The pixel ports keep 3.0 ns and the stream ports 4.09 ns of
the period, APB keeps 9 ns of ``pclk``'s 20 ns, and the crossings and resets
are bounded at 7.5 ns (``constraints/nuc_133_func.sdc`` and
``constraints/nuc_133_shift.sdc``). Release 1.3 gets its own synthesis and
layout. Before those, we timed release 1.2's routed layout (run signoff-6)
under the new limits, to learn which paths the grade moves and how far.

Release 1.2 was repaired at 9.0 ns, so its logic was never asked for 7.5 ns
and its logic slack at 7.5 ns says little about release 1.3. The SRAM reads
are another matter. Their slack is set by the kit's access time and by the
clock plan, which a new synthesis does not change.

Runs
----

::

    make speed-timing speed-paths

``make speed-timing`` runs sign-off's timing check (``signoff run
build/speed1/nuc_133.toml --only timing``) with ``signoff/nuc_133.toml``'s files pointed at
release 1.2's synthesized netlist (``build/eco1/synth/nuc_synth.v``) and
routed layout (``build/lp/layout``). Sign-off reported::

    FAIL  slack        35 of 36 items passed, 346 s
            fail setup/func/slow_1p08V_125C: -0.357 ns (at least 0), g_stage[2].u_stage.u_ram_a.u_macro/A_DOUT[18] to g_stage[2].u_stage.a_word[18]$_DFF_P_/D; 455 of 30997 endpoints miss, by 94.95 ns in all

``make speed-paths`` runs ``scripts/slack_classes.py`` on sign-off's timing
folder and then ``scripts/class_paths.tcl`` in openroad on four threads,
once at the slow and once at the fast corner (2 minutes in all). The Tcl
script reads release 1.2's DEF, sign-off's SPEF of the corner, the flow's
cell Liberty and the kit's SRAM Liberty of the corner, and
``constraints/nuc_133_func.sdc`` with ``clock_tree_built`` set, and times the
worst path of each class again with ``report_checks -format
full_clock_expanded``. Its slack for the worst path is sign-off's to the
picosecond (-0.357 ns), every class's worst path agrees within 1 ps, and
``report_tns`` gives sign-off's -94.95 ns.

The routed database ``build/lp/flow/6_final.odb`` could not be read. The
router wrote it in database schema 0.139, and openroad reads up to 0.129. We
read the layout from its DEF instead, which is the file that sign-off
extracted, so both timers saw the same netlist and parasitics.

Slack by class
--------------

Each endpoint is counted once, with its worst path, in the first class whose
rule that path meets. The rules go by names in release 1.2's netlist: an SRAM
read starts at an ``A_DOUT`` pin, an SRAM input ends at an ``A_ADDR``,
``A_DIN`` or enable pin, a clock-gate enable ends at ``GATE``, and the other
classes go by the unit of the endpoint (``u_rsqrt`` for the reciprocal
square root, ``divergence``, ``weight``, ``u_weighted``, ``term``,
``u_stepped``, ``step`` and ``out_offset`` for the update), with ports,
resets, scan pins and paths between ``clk`` and ``pclk`` registers taken out
first. The counts include the recovery and output checks (4,806 and 107 at
the slow corner), which sign-off's 30,997 setup endpoints leave out.

=========================  =========  =======  ========  ======  =========================================================  ==============================================
Class                      Endpoints  Failing  Worst ns  TNS ns  Worst endpoint                                             Startpoint
=========================  =========  =======  ========  ======  =========================================================  ==============================================
SRAM read, 1024x64 stage   390        390      -0.357    -86.44  g_stage[2].u_stage.a_word[18]/D                            g_stage[2].u_stage.u_ram_a.u_macro/A_DOUT[18]
SRAM read, 1024x32 front   22         22       -0.233    -4.78   u_front.above2_word[1]/D                                   u_front.u_ram2.u_macro/A_DOUT[1]
SRAM address in            100        0        +6.125    0.00    g_stage[0].u_stage.u_ram_a.u_macro/A_ADDR[1]               g_stage[0].u_stage.a_address[1]/Q
SRAM data in               472        0        +5.851    0.00    g_stage[2].u_stage.u_ram_a.u_macro/A_DIN[32]               g_stage[2].u_stage.a_write_data[32]/Q
SRAM enables in            30         0        +5.282    0.00    g_stage[0].u_stage.u_ram_a.u_macro/A_MEN                   g_stage[0].u_stage.a_enable/Q
clock-gate enable          402        0        +0.410    0.00    clockgate$_2061/GATE                                       u_pix_in.line_clock[0]/Q
reset, recovery            4,810      0        +1.556    0.00    g_stage[0].u_stage.b_write_next[2]/RESET_B                 u_rst_clk.stage2/Q
scan chains and ports      15,050     0        +1.148    0.00    u_apb.u_sync_main_ready.stage1/SCD                         scan_in[15]
APB, registers, crossings  705        0        +0.470    0.00    u_regs.frame_count[31]/D                                   u_regs.frame_count[0]/Q
pixel ports, input         283        0        +0.203    0.00    u_pix_in.aborted/D                                         u_pix_in.line_clock[0]/Q
stream ports, FIFOs        1,477      0        +0.746    0.00    u_rd_stream.u_fifo.entry[0][28]/D                          s_axis_tdata[28]
stage rsqrt, Newton step   1,476      8        -0.200    -0.64   g_stage[1].u_stage.u_rsqrt.u_scaled.partial_high[23]/D     g_stage[1].u_stage.u_rsqrt.mantissa_3[4]/Q
stage divergence, update   568        5        -0.084    -0.26   g_stage[0].u_stage.u_stepped.partial_high[19]/D            g_stage[0].u_stage.config_shadow[127]/Q
stage, other logic         9,642      30       -0.240    -2.82   g_stage[3].u_stage.u_normal_y.u_scaled.partial_high[23]/D  g_stage[3].u_stage.u_rsqrt.out_root_copy[12]/Q
front end, dilation        483        0        +1.797    0.00    u_front.out_side[8]/D                                      u_front.even_pipe[6]/Q
other                      0          0        n/a       n/a     n/a                                                        n/a
all                        35,910     455      -0.357    -94.95  g_stage[2].u_stage.a_word[18]/D                            g_stage[2].u_stage.u_ram_a.u_macro/A_DOUT[18]
=========================  =========  =======  ========  ======  =========================================================  ==============================================

All 455 failing endpoints are setup at the slow corner, 412 SRAM reads and 43
stage registers. Of the 43, 30 are product halves (``partial_low`` and
``partial_high``) of the multipliers of the normalization, the reciprocal
square root, the squares and the step. The others are three ``square`` sums,
five ``stat_out_sum`` bits and five of the normalization's ``overflow`` bits.
Hold passes at the fast corner.

=========================  =========  =======  ========  ======  ============================================  =============================================
Class                      Endpoints  Failing  Worst ns  TNS ns  Worst endpoint                                Startpoint
=========================  =========  =======  ========  ======  ============================================  =============================================
SRAM read, 1024x64 stage   390        0        +2.166    0.00    g_stage[0].u_stage.a_word[22]/D               g_stage[0].u_stage.u_ram_a.u_macro/A_DOUT[22]
SRAM read, 1024x32 front   22         0        +2.251    0.00    u_front.above2_word[0]/D                      u_front.u_ram2.u_macro/A_DOUT[0]
SRAM address in            100        0        +0.080    0.00    g_stage[2].u_stage.u_ram_a.u_macro/A_ADDR[8]  g_stage[2].u_stage.a_address[8]/Q
SRAM data in               472        0        +0.068    0.00    g_stage[2].u_stage.u_ram_a.u_macro/A_DIN[46]  g_stage[2].u_stage.a_write_data[46]/Q
SRAM enables in            30         0        +0.172    0.00    g_stage[2].u_stage.u_ram_b.u_macro/A_MEN      g_stage[2].u_stage.b_enable/Q
clock-gate enable          402        0        +0.203    0.00    clockgate$_721/GATE                           g_stage[3].u_stage.slot_valid[2]/Q
reset, recovery            4,804      0        +0.180    0.00    u_rst_clk.stage2/D                            u_rst_clk.stage1/Q
scan chains and ports      15,048     0        +0.073    0.00    g_stage[0].u_stage.normal_y_late[1]/SCD       g_stage[0].u_stage.u_normal_x.valid[2]/Q
APB, registers, crossings  675        0        +0.120    0.00    u_apb.hold_addr[6]/D                          apb_paddr[6]
pixel ports, input         283        0        +0.176    0.00    u_pix_in.data[11]/D                           u_pix_in.port_data[11]/Q
stream ports, FIFOs        1,477      0        +0.153    0.00    u_out.width_last[4]/D                         u_out.next_width_last[4]/Q
stage rsqrt, Newton step   1,476      0        +0.095    0.00    g_stage[0].u_stage.u_rsqrt.seed_4[6]/D        g_stage[0].u_stage.u_rsqrt.seed_3[6]/Q
stage divergence, update   568        0        +0.187    0.00    g_stage[3].u_stage.weight[4]/D                g_stage[3].u_stage.config_shadow[84]/Q
stage, other logic         9,642      0        +0.094    0.00    g_stage[2].u_stage.west_count[11]/D           g_stage[1].u_stage.stat_out_count[11]/Q
front end, dilation        483        0        +0.120    0.00    u_front.row_pair[14]/D                        u_front.row_word[14]/Q
other                      0          0        n/a       n/a     n/a                                           n/a
all                        35,872     0        +0.068    0.00    g_stage[2].u_stage.u_ram_a.u_macro/A_DIN[46]  g_stage[2].u_stage.a_write_data[46]/Q
=========================  =========  =======  ========  ======  ============================================  =============================================

Shift passes in every class, with +19.272 ns setup at the slow corner (chain
15's lockup latch) and +0.068 ns hold at the fast corner (the SRAM data input
above, the same path as in function).

Worst paths
-----------

The launch and capture columns are the clock arrivals at the two registers,
late and early with the 5% derate. The first arc is the launching register's
clock to output, the SRAM's access or a port's drive, and cells and wires
make up the rest of the data path. Edge is the period or the bound of
``set_max_delay``. Uncertainty, CRPR, setup or hold time and output delay are
given as they are added to the required time.

=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========
class                      launch  input delay  first arc  cells   wires   edge    capture  uncertainty  CRPR    setup   output delay  slack   sign-off
=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========
SRAM read, 1024x64 stage   +1.215  +0.000       +7.685     +0.000  +0.000  +7.500  +1.598   -0.270       +0.033  -0.317  +0.000        -0.357  -0.357
SRAM read, 1024x32 front   +1.112  +0.000       +7.659     +0.000  +0.000  +7.500  +1.551   -0.270       +0.080  -0.322  +0.000        -0.233  -0.233
SRAM address in            +1.799  +0.000       +0.412     +0.373  +0.002  +7.500  +0.893   -0.270       +0.033  +0.555  +0.000        +6.125  +6.125
SRAM data in               +1.858  +0.000       +0.500     +0.812  +0.007  +7.500  +1.099   -0.270       +0.033  +0.667  +0.000        +5.851  +5.851
SRAM enables in            +1.783  +0.000       +0.478     +0.000  +0.004  +7.500  +0.893   -0.270       +0.033  -0.609  +0.000        +5.282  +5.282
clock-gate enable          +1.702  +0.000       +0.469     +5.692  +0.026  +7.500  +1.113   -0.270       +0.116  -0.161  +0.000        +0.410  +0.410
reset, recovery            +1.769  +0.000       +0.363     +4.772  +0.191  +7.500  +1.618   -0.270       +0.054  -0.251  +0.000        +1.556  +1.556
scan chains and ports      +1.788  +4.090       +0.020     +0.120  +0.002  +7.500  +0.000   +0.000       +0.000  -0.331  +0.000        +1.149  +1.148
APB, registers, crossings  +1.705  +0.000       +0.475     +5.866  +0.023  +7.500  +1.540   -0.270       +0.101  -0.331  +0.000        +0.470  +0.470
pixel ports, input         +1.702  +0.000       +0.469     +6.151  +0.029  +7.500  +1.544   -0.270       +0.101  -0.321  +0.000        +0.203  +0.203
stream ports, FIFOs        +1.788  +4.090       +0.015     +1.804  +0.022  +7.500  +1.574   -0.270       +0.000  -0.338  +0.000        +0.746  +0.746
stage rsqrt, Newton step   +1.792  +0.000       +0.515     +6.472  +0.031  +7.500  +1.638   -0.270       +0.080  -0.337  +0.000        -0.200  -0.200
stage divergence, update   +1.780  +0.000       +0.851     +6.048  +0.056  +7.500  +1.637   -0.270       +0.114  -0.329  +0.000        -0.084  -0.084
stage, other logic         +1.764  +0.000       +0.473     +6.566  +0.030  +7.500  +1.610   -0.270       +0.082  -0.328  +0.000        -0.240  -0.240
front end, dilation        +1.747  +0.000       +0.568     +4.452  +0.035  +7.500  +1.577   -0.270       +0.132  -0.341  +0.000        +1.797  +1.797
=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========

The SRAM's access alone is 7.685 ns, 7.32 ns in the library at this load and
5% more for the derate, so the read fits in 7.5 ns only if the read register
is clocked well after the SRAM. The stage paths carry 6.0 to 6.6 ns of logic
after about 0.5 ns of clock to output, laid out for 9.0 ns. The clock gates see their clock
at 1.11 ns, 0.59 ns before the register mean, because each merged gate stands
ahead of its own tree. Their enables therefore have 0.59 ns less than a path
between registers, and still pass with +0.410 ns.

=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========
class                      launch  input delay  first arc  cells   wires   edge    capture  uncertainty  CRPR    hold    output delay  slack   sign-off
=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========
SRAM read, 1024x64 stage   +0.401  +0.000       +2.517     +0.000  +0.000  +0.000  +0.808   +0.050       -0.014  -0.091  +0.000        +2.166  +2.166
SRAM read, 1024x32 front   +0.465  +0.000       +2.508     +0.000  +0.000  +0.000  +0.803   +0.050       -0.038  -0.093  +0.000        +2.251  +2.251
SRAM address in            +0.729  +0.000       +0.143     +0.097  +0.002  +0.000  +0.545   +0.050       -0.014  +0.310  +0.000        +0.080  +0.080
SRAM data in               +0.729  +0.000       +0.171     +0.092  +0.009  +0.000  +0.545   +0.050       -0.014  +0.352  +0.000        +0.068  +0.068
SRAM enables in            +0.702  +0.000       +0.148     +0.000  +0.001  +0.000  +0.510   +0.050       -0.014  +0.134  +0.000        +0.172  +0.172
clock-gate enable          +0.719  +0.000       +0.147     +0.000  +0.001  +0.000  +0.660   +0.050       -0.014  -0.033  +0.000        +0.203  +0.203
reset, recovery            +0.698  +0.000       +0.137     +0.000  +0.001  +0.000  +0.771   +0.050       -0.073  -0.093  +0.000        +0.180  +0.180
scan chains and ports      +0.703  +0.000       +0.139     +0.000  +0.000  +0.000  +0.827   +0.050       -0.014  -0.093  +0.000        +0.073  +0.073
APB, registers, crossings  +0.210  +0.000       +0.003     +0.096  +0.001  +0.000  +0.233   +0.050       +0.000  -0.093  +0.000        +0.120  +0.120
pixel ports, input         +0.731  +0.000       +0.141     +0.000  +0.000  +0.000  +0.807   +0.050       -0.069  -0.092  +0.000        +0.176  +0.176
stream ports, FIFOs        +0.741  +0.000       +0.142     +0.000  +0.001  +0.000  +0.832   +0.050       -0.057  -0.095  +0.000        +0.153  +0.153
stage rsqrt, Newton step   +0.698  +0.000       +0.140     +0.000  +0.000  +0.000  +0.821   +0.050       -0.037  -0.091  +0.000        +0.095  +0.095
stage divergence, update   +0.732  +0.000       +0.136     +0.073  +0.001  +0.000  +0.819   +0.050       -0.014  -0.101  +0.000        +0.187  +0.187
stage, other logic         +0.693  +0.000       +0.149     +0.000  +0.001  +0.000  +0.816   +0.050       -0.023  -0.094  +0.000        +0.094  +0.094
front end, dilation        +0.713  +0.000       +0.143     +0.000  +0.001  +0.000  +0.819   +0.050       -0.038  -0.095  +0.000        +0.120  +0.120
=========================  ======  ===========  =========  ======  ======  ======  =======  ===========  ======  ======  ============  ======  ========

SRAM reads and clocks
---------------------

For each SRAM, the lead its read needs is the least difference between the
read register's clock arrival and the SRAM's, midway between early and late,
that gives zero slack at 7.5 ns. It is the derated access, plus the path
after it, the read register's setup time and the 0.27 ns uncertainty, plus
the derate on the clock paths that the SRAM and its register do not share
(less CRPR), less the period. The 1.0 x access column takes the access
without its derate, to show that the derate costs 0.37 ns on every SRAM.
Lead had is release 1.2's difference to the worst read register, over mean
the difference to the register mean of 1.702 ns. The lead needed less the lead
had is the read's negative slack. Registers' own is the worst setup slack of
the paths that start at the SRAM's read registers, at 7.5 ns.

==========================  ======  ======  ======  ======  ===========  ============  ==========  ==============  ========  =========  ================  ======  ==============
SRAM                        access  after   setup   derate  lead needed  1.0 x access  SRAM clock  register clock  lead had  over mean  needed over mean  slack   registers' own
==========================  ======  ======  ======  ======  ===========  ============  ==========  ==============  ========  =========  ================  ======  ==============
u_front.u_ram1              +7.659  +0.000  +0.320  +0.055  +0.804       +0.440        1.062       1.637           +0.575    +0.640     +0.870            -0.230  +5.973
u_front.u_ram2              +7.659  +0.000  +0.322  +0.055  +0.806       +0.441        1.059       1.633           +0.574    +0.643     +0.876            -0.233  +2.897
g_stage[0].u_stage.u_ram_a  +7.682  +0.000  +0.319  +0.098  +0.869       +0.503        0.940       1.668           +0.728    +0.762     +0.903            -0.140  +1.532
g_stage[0].u_stage.u_ram_b  +7.675  +0.000  +0.313  +0.074  +0.832       +0.467        0.943       1.641           +0.697    +0.759     +0.894            -0.135  +2.523
g_stage[1].u_stage.u_ram_a  +7.689  +0.001  +0.314  +0.084  +0.857       +0.491        1.102       1.659           +0.557    +0.600     +0.900            -0.300  +1.000
g_stage[1].u_stage.u_ram_b  +7.678  +0.000  +0.320  +0.059  +0.827       +0.462        1.089       1.676           +0.587    +0.613     +0.853            -0.240  +2.816
g_stage[2].u_stage.u_ram_a  +7.685  +0.000  +0.317  +0.109  +0.881       +0.516        1.157       1.682           +0.525    +0.545     +0.902            -0.357  +1.166
g_stage[2].u_stage.u_ram_b  +7.683  +0.000  +0.312  +0.103  +0.869       +0.503        1.078       1.645           +0.567    +0.624     +0.926            -0.302  +2.744
g_stage[3].u_stage.u_ram_a  +7.684  +0.000  +0.317  +0.058  +0.828       +0.462        1.106       1.677           +0.571    +0.596     +0.853            -0.257  +0.863
g_stage[3].u_stage.u_ram_b  +7.680  +0.000  +0.315  +0.107  +0.873       +0.507        1.116       1.686           +0.570    +0.586     +0.889            -0.303  +2.967
==========================  ======  ======  ======  ======  ===========  ============  ==========  ==============  ========  =========  ================  ======  ==============

Moving the SRAM clock earlier costs its inputs setup slack, one for one, and
gives their hold the same at the fast corner's share. Moving the read
registers later costs their own paths and gives their hold from the SRAM
away. The inputs and read registers have this room (setup at the slow corner,
hold at the fast corner):

==========================  =====  =======  =======  ==========  =======  ==========  ==============  ============
SRAM                        Reads  Failing  Read ns  Address ns  Data ns  Enables ns  Inputs hold ns  Read hold ns
==========================  =====  =======  =======  ==========  =======  ==========  ==============  ============
u_front.u_ram1              20     20       -0.230   +6.372      +6.249   +5.528      +0.082          +2.253
u_front.u_ram2              2      2        -0.233   +6.275      +6.284   +5.617      +0.073          +2.251
g_stage[0].u_stage.u_ram_a  60     60       -0.140   +6.125      +6.092   +5.282      +0.104          +2.166
g_stage[0].u_stage.u_ram_b  42     42       -0.135   +6.288      +6.006   +5.411      +0.108          +2.183
g_stage[1].u_stage.u_ram_a  60     60       -0.300   +6.175      +6.119   +5.374      +0.139          +2.239
g_stage[1].u_stage.u_ram_b  42     42       -0.240   +6.199      +6.120   +5.572      +0.115          +2.245
g_stage[2].u_stage.u_ram_a  60     60       -0.357   +6.215      +5.851   +5.383      +0.068          +2.261
g_stage[2].u_stage.u_ram_b  42     42       -0.302   +6.268      +6.063   +5.502      +0.082          +2.247
g_stage[3].u_stage.u_ram_a  60     60       -0.257   +6.214      +6.051   +5.424      +0.104          +2.259
g_stage[3].u_stage.u_ram_b  24     24       -0.303   +6.276      +6.001   +5.594      +0.092          +2.279
==========================  =====  =======  =======  ==========  =======  ==========  ==============  ============

The SRAM inputs keep over 5.2 ns of setup, and their hold (+0.068 ns at the
least) only gains from an earlier SRAM clock. The read registers hold by over
2.1 ns at the fast corner, where clock arrivals are about 45% of the slow
corner's, so a few tenths of a nanosecond of lead at the slow corner are no
hold risk.

Each SRAM clock pin hangs on a chain of its own (``flow/sram_clock_attach.tcl``,
``buf_16`` every 600 um at most and ``buf_8`` last) from an ungated branch of
the tree. The chain step aims at a lead of 0.6 ns over the register mean and
pads a chain with buffers to reach it, so the chains of stage 2 have 5 and 6
buffers over 243 and 383 um:

==========================  =================  ======  ===  =====  ==========  ==============
SRAM                        branch             stages  um   delay  SRAM clock  clock pin x, y
==========================  =================  ======  ===  =====  ==========  ==============
u_front.u_ram1              clknet_4_0__f_clk  2       364  0.266  1.062       477, 911
u_front.u_ram2              clknet_4_0__f_clk  2       352  0.263  1.059       477, 348
g_stage[0].u_stage.u_ram_a  clknet_3_0_0_clk   3       756  0.388  0.940       1138, 911
g_stage[0].u_stage.u_ram_b  clknet_3_0_0_clk   3       805  0.391  0.943       1138, 348
g_stage[1].u_stage.u_ram_a  clknet_4_2__f_clk  2       610  0.307  1.102       2126, 911
g_stage[1].u_stage.u_ram_b  clknet_4_2__f_clk  2       560  0.294  1.089       2126, 348
g_stage[2].u_stage.u_ram_a  clknet_3_2_0_clk   6       243  0.627  1.157       3114, 911
g_stage[2].u_stage.u_ram_b  clknet_3_2_0_clk   5       383  0.548  1.078       3114, 348
g_stage[3].u_stage.u_ram_a  clknet_4_4__f_clk  2       506  0.290  1.106       4103, 911
g_stage[3].u_stage.u_ram_b  clknet_4_4__f_clk  2       600  0.300  1.116       4103, 348
==========================  =================  ======  ===  =====  ==========  ==============

The earliest clock a chain can give is the arrival of its branch plus the
fewest buffers that its length allows and its wire. Release 1.2's tree step (run
lp-1) printed ``sram clock: chains take 0.088 ns a stage and 0.331 ns a millimetre``,
fitted on estimated wires. Fitted again on the ten extracted chains, the same
model gives 0.098 ns a stage and 0.154 ns a millimetre, because the estimate
overrates long wires as run cts-1 found. The root buffer ``clkbuf_0_clk``
sits by the clock pin (x = 2,609 um at its origin) at 0.143 ns. Short is
the lead still missing against the worst read register, with a negative value
to spare.

==========================  ======  ====  ==============  ======  ===================  ======  =================  =====================  ======
SRAM                        stages  um    root, flow fit  short   root, extracted fit  short   best branch        branch, extracted fit  short
==========================  ======  ====  ==============  ======  ===================  ======  =================  =====================  ======
u_front.u_ram1              7       3032  1.763           +0.930  1.297                +0.465  clkbuf_4_0__f_clk  1.049                  +0.216
u_front.u_ram2              6       2468  1.488           +0.661  1.112                +0.285  clkbuf_4_0__f_clk  1.047                  +0.220
g_stage[0].u_stage.u_ram_a  5       2371  1.368           +0.568  0.999                +0.199  clkbuf_3_0_0_clk   0.963                  +0.164
g_stage[0].u_stage.u_ram_b  5       1808  1.182           +0.373  0.912                +0.104  clkbuf_0_clk       0.912                  +0.104
g_stage[1].u_stage.u_ram_a  4       1383  0.953           +0.151  0.749                -0.053  clkbuf_2_0_0_clk   0.741                  -0.061
g_stage[1].u_stage.u_ram_b  3       820   0.678           -0.171  0.564                -0.285  clkbuf_0_clk       0.564                  -0.285
g_stage[2].u_stage.u_ram_a  4       1405  0.960           +0.160  0.752                -0.048  clkbuf_2_0_0_clk   0.741                  -0.059
g_stage[2].u_stage.u_ram_b  3       841   0.686           -0.090  0.567                -0.209  clkbuf_0_clk       0.567                  -0.209
g_stage[3].u_stage.u_ram_a  5       2393  1.375           +0.526  1.002                +0.153  clkbuf_2_0_0_clk   0.991                  +0.142
g_stage[3].u_stage.u_ram_b  5       1830  1.189           +0.376  0.916                +0.103  clkbuf_0_clk       0.916                  +0.103
==========================  ======  ====  ==============  ======  ===================  ======  =================  =====================  ======

With the flow's fit, a chain from the root brings only stage 1 RAM B and
stage 2 RAM B, the two nearest the clock pin, to zero slack. With the
extracted fit, the best branch reaches zero slack for stage 1 and stage 2,
leaves stage 0 and stage 3 short by 0.10 to 0.16 ns, and gives the front pair
nothing. The front pair sits 2.1 mm west of the clock pin, and its best branch
(``clkbuf_4_0__f_clk``) is the one it hangs on today.

Measures
--------

===========================  ========  ============  =========================================================
Class                        Worst ns  Must gain ns  Measure
===========================  ========  ============  =========================================================
SRAM read, 1024x64 stage     -0.357    0.14 to 0.36  earlier SRAM clocks (lead about 1.0 ns over the register
                                       by SRAM       mean), and a later clock on the read registers (``a_word``,
                                                     ``b_word``) where the tree falls short (0.2 to 0.3 ns
                                                     for stage 0 and stage 3)
SRAM read, 1024x32 front     -0.233    0.23          a later clock on the read registers (``row_word``,
                                                     ``above2_word``) by about 0.35 ns, since the tree has no
                                                     earlier branch in the west
stage rsqrt, Newton step     -0.200    0.20          synthesis and repair at 7.5 ns
stage divergence, update     -0.084    0.08          synthesis and repair at 7.5 ns
stage, other logic           -0.240    0.24          synthesis and repair at 7.5 ns
pixel ports, input           +0.203    none          none, the thinnest passing class (inside ``u_pix_in``)
clock-gate enable            +0.410    none          none, though the gates run 0.59 ns ahead of the mean
other classes                +0.470    none          none
===========================  ========  ============  =========================================================

Each figure to gain is the class's worst slack with its sign turned, before
the margin that repair keeps (0.1 ns in run cts-1).

For the stage SRAMs, the chain step should aim at a lead of about 1.0 ns over
the register mean instead of 0.6 ns, which the reads need (0.85 to 0.93 ns)
with room for the margin. The chains then lose their padding and start from
the earliest branch in reach. Stage 1 and stage 2 reach zero slack on the
tree alone, RAM B with room for the margin and RAM A 0.04 ns short of it. For
stage 0 and stage 3 the tree falls 0.10 to 0.16 ns short. The read registers,
which load on every clock and hang on ungated branches, can take a later leaf
for the rest. Their own paths have +0.86 ns or more at 7.5 ns on release
1.2's layout.

The front SRAMs cannot be clocked earlier from the tree as it stands. Their
read registers have +2.90 and +5.97 ns on their own paths, so a leaf that
clocks them about 0.35 ns late covers the 0.23 ns with margin.

The stage logic is a matter for release 1.3's synthesis and repair at 7.5 ns,
whose figures will replace these. The worst stage paths lie in the multiplier
halves around the reciprocal square root, which release 1.2 laid out for
9.0 ns. The other classes pass at 7.5 ns on release 1.2's layout, and nothing
in hold or shift calls for a measure.

Scripts
-------

``scripts/slack_classes.py TIMING [--srams] [--paths FILE]`` reads a sign-off
timing folder (``MODE/CORNER/sta.tsv``) and prints the class tables above, by
default for setup and hold in function and shift, and with ``--srams`` the
table per SRAM. ``--paths`` writes the worst path of each class and scene for
``scripts/class_paths.tcl``, which makes the path, lead and chain tables.
``scripts/speed.mk`` runs both (``make speed-classes``, ``make
speed-paths``), with the sign-off folder, DEF, SDC and clock tree log as
variables, so the same tables can be made for each release 1.3 layout.

Both scripts stop with a message and exit 1 on bad input, which we saw on
copies of the timing folder:

* an empty ``sta.tsv`` (``empty file``) and one cut at 9 MB (``no end row,
  the file is cut short``),
* a slack of ``-0.3x7`` (``sta.tsv:7959: slack '-0.3x7' is no number``),
* a ``sta.tsv`` without slack rows, a missing folder and a missing corner,
* for the Tcl script, a missing SPEF, a path list with another header and a
  path line cut short, and for the make target a clock tree log without the
  chain fit.

An endpoint that meets no rule is counted in the class ``other``, which is
empty for release 1.2.

Not checked
-----------

* The typical corner was not broken down, and the worst paths were timed
  again in function only.
* The earliest arrivals leave out the load that extra chain inputs put on the
  root and the branches, and the extracted fit rests on chains of 243 to
  805 um, so its figures for 1.4 to 3.0 mm are an extrapolation.
* The class rules were written for release 1.2's names. Release 1.3's netlist
  was not read, so its names must be checked against the ``other`` row.

Power at 7.5 ns
---------------

``make speed-power`` runs sign-off's power check on the same layout with
the bench at the grade's clock (the design file of release 1.3). Release
1.2's layout draws 162.89 mW on the workload at 7.5 ns, against 135.91 mW at
9.0 ns (run signoff-6), so the goal of 170 mW leaves release 1.3 about 7 mW
for faster cells, its own clock plan and repair.

