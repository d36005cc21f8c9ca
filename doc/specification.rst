Dugite-NUC specification
========================

Dugite-NUC estimates the fixed-pattern offset of a 1280x1024 microbolometer
array from the scene itself. Raw pixels arrive at one per clock. The offset
map and a 4-bit still-frame history per pixel live in DRAM and stream through
the block once per frame: the previous offsets, the previous raw frame and the
history are read on one AXI4-Stream port, and the new offsets, the current raw
frame and the new history leave on another. Between the two, ``STAGES``
iteration stages (K, 4 by default) each take one total-variation descent step
on the offsets, and a motion mask from the front end keeps moving scene content
out of the estimate. The corrected pixel (raw minus the final offset) leaves on
the pixel output port towards the ISP.

This document is the plan of record. The register map and the port behaviour
are in *Dugite-NUC interface*, and the system contract (DMA, resets, clocks,
blanking, pin order) is in *Dugite-NUC integration notes*. The bit-exact
reference model in ``model/`` implements the arithmetic and the frame
behaviour defined here.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - symbol
   * - raw pixel
     - 14-bit unsigned
     - ``r``
   * - offset
     - 16-bit two's complement, 4 fraction bits (Q11.4)
     - ``o``
   * - corrected image
     - 20-bit two's complement, 4 fraction bits
     - ``c``
   * - forward difference
     - 16-bit two's complement, 4 fraction bits
     - ``gx``, ``gy``
   * - squared gradient
     - 32-bit unsigned, 8 fraction bits
     - ``s``
   * - reciprocal square root mantissa
     - 16-bit unsigned, 15 fraction bits
     - ``y0``, ``y1``
   * - normalized gradient
     - 12-bit two's complement, 10 fraction bits
     - ``nx``, ``ny``
   * - divergence
     - 14-bit two's complement, 10 fraction bits
     - ``div``
   * - weighted divergence
     - 14-bit two's complement, 10 fraction bits
     - ``t``
   * - step
     - 12-bit two's complement, 4 fraction bits (offset units)
     - ``step``
   * - history
     - 4-bit unsigned, saturating at 15
     - ``h``
   * - pixel out
     - 16-bit unsigned, 2 fraction bits (14.2)
     - ``p``

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rescale by a right shift of ``k >= 1`` bits rounds to nearest, ties to
even, and then saturates to the destination format::

    rne(v, k) = (v + 2**(k-1) - 1 + ((v >> k) & 1)) >> k      (arithmetic shift)
    sat(v, lo, hi) = min(max(v, lo), hi)

``satN(v)`` saturates to the N-bit two's complement range and ``satuN(v)`` to
the N-bit unsigned range. All intermediate values below are exact integers
before the named rescale.

Function
--------

Frame geometry
~~~~~~~~~~~~~~

A frame is ``W`` pixels by ``H`` rows. Pixel ``(x, y)`` is the x-th pixel of the
y-th line of the frame, counted from 0 at the first pixel after ``pix_in_lv``
rises and the first line after ``pix_in_fv`` rises. A line starts at a rising
edge of ``pix_in_lv`` while ``pix_in_fv`` is high. A line whose ``pix_in_lv``
is already high when ``pix_in_fv`` rises is ignored, and the frame's first
line is the next one. The block measures the line
period ``T`` (clocks between two rising edges of ``pix_in_lv`` in one frame), the
width of each line and the number of lines of each frame, and compares width
and height with the ``EXP_WIDTH`` and ``EXP_HEIGHT`` registers.

Outside the frame, the terms below take the values given: ``gx`` is 0 at
``x = W-1``, ``gy`` is 0 at ``y = H-1``, ``nx(-1, y)`` and ``ny(x, -1)`` are 0,
and the motion bit of a position outside the frame is 0.

Front end
~~~~~~~~~

Each pixel arrives with its raw value ``r`` and, from the read stream, the
previous raw value ``rp``, the offset ``o`` and the history ``h``. A pixel
without a read beat (see Errors) takes ``rp = r``, ``o = 0``, ``h = 0`` and is
marked ``nobeat``.

::

    d      = r - rp                                   (15-bit signed)
    ad     = |d|                                      (14-bit unsigned)
    motion = ad > MOTION_THR
    M(x,y) = OR of motion(x+i, y+j) for i, j in {-1, 0, 1}, inside the frame
    code   = min(ad >> TD_SHIFT, 15)
    h_new  = 0                  if nobeat
             0                  if M(x,y)
             min(h + 1, 15)     otherwise
    masked = M(x,y) or nobeat or (h_new < HIST_MIN)

The side information of a pixel is ``{masked, code[3:0], h_new[3:0]}``
(9 bits).

Iteration stage
~~~~~~~~~~~~~~~

Stage ``k`` (0 to K-1) reads the offsets written by stage ``k-1`` (the read
stream's offsets for stage 0) and computes, for every pixel of the frame::

    c(x,y)  = 16*r(x,y) - o(x,y)
    gx      = sat16(c(x+1,y) - c(x,y))       0 at x = W-1
    gy      = sat16(c(x,y+1) - c(x,y))       0 at y = H-1
    s       = gx*gx + gy*gy + 256
    edge    = (s >> 10) > EDGE_THR

Reciprocal square root of ``s``. ``clz`` counts leading zeros of the 32-bit
value; ``s >= 256``, so ``clz <= 23``::

    sh      = 2 * floor(clz(s) / 2)
    u       = s << sh                          (32 bits, u >= 2**30)
    idx     = {1, u[30:26]}  if u[31] = 1
              {0, u[29:25]}  otherwise
    y0      = RSQRT_TABLE[idx]
    a       = satu16(rne(y0 * y0, 15))
    m       = u[31:16]                         (mantissa, 2 integer bits)
    b       = satu17(rne(m * a, 14))
    t3      = sat(3 * 2**15 - b, 0, 2**17 - 1)
    y1      = satu16(rne(y0 * t3, 16))
    nx      = sat12(rne(gx * y1, 20 - sh/2))
    ny      = sat12(rne(gy * y1, 20 - sh/2))

The table holds, for ``idx = {e, j}``, the nearest integer to ``2**18 / sqrt(N)``
with ``N = 65 + 2j`` for ``e = 0`` and ``N = 130 + 4j`` for ``e = 1`` (the
reciprocal square root of the bin centre, ``m_c = N/64``, in Q1.15). No entry
is a tie. ``model/rsqrt_table.py`` computes it with exact integer arithmetic.

Divergence, step and update::

    div     = nx(x,y) - nx(x-1,y) + ny(x,y) - ny(x,y-1)
    w       = WEIGHT[code]   for code 0 to 14;  0 for code 15
    t       = sat14(rne(w * div, 8))
    q       = rne(MU * t, 10)
    step    = sat12(-q)
    step    = 0   if masked or edge or frozen or not CTRL.ENABLE
    o_new   = sat16(o + step)

``frozen`` is defined under Errors. The stage passes ``o_new`` to the next
stage, and the last stage's ``o_new`` is the offset written to the write
stream.

Output
~~~~~~

::

    p = satu16(rne(16*r - o_K, 2))

where ``o_K`` is the last stage's offset. The write stream carries ``o_K``,
``r`` and ``h_new`` of every pixel.

Statistics
~~~~~~~~~~

For each frame, ``STAT_COUNT`` counts the non-zero steps of all stages (a
pixel counts once in every stage that moves it) and ``STAT_SUM`` adds
``|step|`` over the same steps, after all gating. Both saturate at ``2**32 - 1``.
They are reported for every frame, committed or not.

Pipeline and latency
--------------------

Units and streams
~~~~~~~~~~~~~~~~~

Pixels flow west to east, one per clock, through ``u_pix_in``,
``u_rd_stream``, ``u_front``, ``u_stage[0..K-1]`` and ``u_out``. Every unit
delays its stream by a fixed number of clocks. Between units, the stream is a
set of registered signals: a slot valid, first pixel of frame, first and last
pixel of line, a flush-row flag, a last-real-row flag, ``frozen``, the raw
value, the offset, and the 9-bit side information of the pixel one row above.

The stream between two units is registered at the sending unit's output:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``valid``
     - the slot carries a pixel of a real or a flush row
   * - ``sof``
     - first pixel of row 0
   * - ``sol``, ``eol``
     - first and last pixel of a row
   * - ``flush``
     - the row is a flush row
   * - ``lastrow``
     - the row is the frame's last real row (set from the first stage's output on)
   * - ``frozen``
     - zero step, see Errors
   * - ``raw[13:0]``, ``offset[15:0]``
     - the pixel's raw value and current offset
   * - ``side[8:0]``
     - ``{masked, code, h_new}`` of the pixel one row above (from ``u_front`` on)
   * - ``prev_raw[13:0]``, ``hist[3:0]``, ``nobeat``
     - read-stream fields, between ``u_rd_stream`` and ``u_front`` only

Rows, not clocks, order the computation. A stage receives row ``y+1`` as raw
and offset, and reads row ``y`` from its RAM A and the ``ny`` and side
information of row ``y-1`` from its RAM B, so it computes the step of row ``y``
while row ``y+1`` passes. It emits row ``y`` with its new offsets, one line and
a fixed count after the row entered. The front end needs the next line for the
dilation, so the side information of row ``y`` leaves the front end with row
``y+1``, exactly when stage 0 computes the step of row ``y``. Every stage
writes the side information into RAM B and passes it on one line later, so at
every unit boundary the side stream lags the pixel stream by one row. The last
stage hands the live side information to ``u_out``, aligned with its pixel.

Flush rows
~~~~~~~~~~

A frame ends at the first line slot (``T`` after the start of the previous
line) in which ``pix_in_lv`` does not rise, or when ``pix_in_fv`` falls,
whichever comes first. ``u_pix_in`` then emits K flush rows (``STAGES``), each
of the width of the frame's first line, the first of them in that empty line
slot and the others ``T`` apart. They carry no pixel data and ride the
pipeline like real rows. A stage's first flush row computes the step of the
frame's last row (with ``gy = 0``). A stage that forwards side information
passes the last row's side information on during its second flush row,
which is read-only. The last stage needs only its first flush row, and it is
the K-th flush row of ``u_pix_in`` that reaches it.

Until its second line starts, a frame's next line slot is ``T`` after its
first line, with ``T`` the previous frame's line period (1296 after
``rst_n``). A frame whose line period is longer is therefore cut after its
first line and sets ``GEOMETRY``, and its next line start sets ``T`` for later
frames (see Input timing limits). After ``rst_n``, a sensor whose ``T`` is
above 1296 loses its first frame this way.

Latency
~~~~~~~

Every pixel's corrected value on ``pix_out_data`` and its beat on
``m_axis_tdata`` leave exactly

::

    L = K*T + C        clocks after the pixel was sampled on pix_in_data

with ``C`` the constant below, provided ``m_axis_tready`` has stayed high.
Backpressure on the write stream delays write beats and never the pixel
output. The target is ``L <= 5*T + 320`` at K = 4.

.. list-table:: Pipeline depth
   :header-rows: 1

   * - unit
     - clocks
     - flip-flops (run synth-1)
   * - ``u_pix_in``
     - 3
     - 254
   * - ``u_rd_stream``
     - 1
     - 745
   * - ``u_front``
     - 8
     - 718
   * - ``u_stage`` (each)
     - 25, plus one line
     - 3,040
   * - ``u_out``
     - 1
     - 631
   * - total at K = 4
     - ``C = 113``, plus ``4*T``
     -

So ``L = 4*T + 113`` at K = 4, which is ``5*T + 320`` less ``T + 207`` and
meets the target for every legal line period. A stage's 25 clocks are:

.. list-table:: Stage pipeline
   :header-rows: 1

   * - step
     - work
   * - 1 to 2
     - input capture, row kind and column, ``c(x,y+1)``, RAM A command
   * - 3 to 6
     - RAM A access, word register, pixel of the pair, ``c(x,y)``
   * - 7
     - ``gx``, ``gy`` with saturation
   * - 8 to 9
     - squares and ``s``
   * - 10
     - leading-zero pair, shift, table, edge flag
   * - 11 to 16
     - Newton step (three two-clock multiplies)
   * - 17 to 19
     - ``nx``, ``ny`` (multiply and rounding shift), RAM B read
   * - 20
     - divergence, weight, RAM B command
   * - 21 to 24
     - ``w*div`` and ``MU*t`` with rounding, step with gating
   * - 25
     - offset update, output registers, statistics

Input timing limits
-------------------

* The line period is constant within a frame and at most 65,535 clocks, and
  the horizontal blanking is at least 16 clocks.
* Width ``W`` is even, from 16 to 2048 pixels. Height ``H`` is from 2 to 4095
  rows.
* A line starts exactly ``T`` after the previous line of its frame. A line
  slot with no line start ends the frame.
* Vertical blanking is at least six line periods: the first line of a frame
  starts at least ``7*T`` after the start of the last processed frame's last
  line, where ``T`` is that frame's line period, or the period set by the
  next line start after a frame cut after one line. This covers the K flush
  rows. The commit beat of a frame leaves ``L + W - 1`` clocks after the
  start of its last line, so a DMA that waits for it starts the next frame's
  reads in time if that frame's first line starts at least ``L + W - 1 + D``
  clocks after the same line start, where ``D`` is the DMA's time from taking
  the commit beat to its first read beat being taken. At K = 4 six line
  periods are enough while ``3*T >= W + 112 + D``.
* ``pix_in_lv`` is ignored while ``pix_in_fv`` is low.

A frame whose first line starts less than ``7*T`` after the last processed
frame's last line is not processed at all (no pixel out, no write beats, no
read beats used): ``FRAME_TIMING`` is set and the read side drops beats until
a start beat arrives while ``pix_in_fv`` is low. A frame whose width or height
differs from ``EXP_WIDTH`` or ``EXP_HEIGHT``, or whose line period changes,
sets ``GEOMETRY`` and is aborted from the pixel at which the difference is
known to its end. Pixels beyond the 2048th of a line are ignored.

Some cases need a rule of their own:

* Lines that start after a frame has ended while ``pix_in_fv`` is still high
  are ignored, and each sets ``GEOMETRY``. The frame that ended is judged on
  its own lines.
* A frame cut after one line is flushed with the previous frame's line period,
  and the next line start under the same ``pix_in_fv`` sets the period for
  later frames. Until that line start, ``T`` stays the previous frame's. When
  the frame's line is longer than that ``T`` less 16, its flush rows follow
  it with less than 16 clocks of blanking. The data of its pixels and write
  beats are then free, as for a frame whose lines differ in width (interface,
  Lines of different widths). Such a frame never commits.
* Ignored frames and stray lines do not restart the ``7*T`` gap.
* The read side follows late beats across one frame boundary, checking the
  start beat at ``(0,0)``. A lag that crosses a second frame boundary is a
  sync fault.

Errors
------

The write stream's ``m_axis_tuser[1]`` (the commit beat) is set only on the
last beat of a frame that

* began with an accepted ``tuser[0]`` read beat,
* received a read beat for every pixel,
* met ``EXP_WIDTH``, ``EXP_HEIGHT`` and the line timing,
* and lost no write beat.

The DMA swaps its offset buffers only on a commit beat, so a frame that is
aborted, cut by a reset or never finished leaves the stored offsets unchanged.

A frame is aborted at the first pixel where an error is found. That pixel and
every later pixel of the frame carry ``frozen = 1``, and every flush row of an
aborted frame carries it too. A stage applies a zero step to row ``y`` when the
pixel ``(x, y+1)``, which passes at the same time, is frozen, and emits row
``y`` with that pixel's ``frozen`` bit. So pixel out stays corrected with the
offsets read, and no commit beat leaves.

Read stream
~~~~~~~~~~~

The read side holds a 16-beat FIFO and uses the beat at its head for the pixel
that passes, one beat a pixel in raster order. Beat ``(0,0)`` carries
``tuser[0]``, and the beat of every ``x = W-1`` carries ``tlast``. The read
side sees ``pix_in_fv`` with the pixels, three clocks after the port, and the
rules below that name ``pix_in_fv`` mean that copy.

* Underrun: a pixel passes with no beat at the head. ``RD_UNDERRUN`` is set,
  the frame is aborted and the pixel is ``nobeat``. The read side counts the
  pixels that passed without a beat and drops exactly that many late beats, at
  one a clock, checking their ``tuser[0]`` and ``tlast`` as if they had been
  used. While late beats are owed, a pixel gets no beat.
* Sync fault: a beat whose ``tuser[0]`` or ``tlast`` does not match its
  position, whether it is about to be used or dropped as late, sets
  ``RD_SYNC`` and aborts the frame. The beat is not trusted, so the pixel at
  which the fault is found is ``nobeat``. The read side then
  drops every beat up to a ``tuser[0]`` beat, which it accepts as a frame
  start only while ``pix_in_fv`` is low; a ``tuser[0]`` beat met while
  ``pix_in_fv`` is high is dropped too. Pixels meanwhile are ``nobeat``.
  A beat that was about to be used is not used for the pixel and stays at the
  head, so the hunt starts with it. If it carries ``tuser[0]`` and the read
  side sees ``pix_in_fv`` low in the next clock, it starts the next frame. So
  a ``tuser[0]`` set wrongly on a frame's last beat, with ``pix_in_fv``
  falling right after that line, also costs the next frame (``RD_SYNC`` at
  its pixel ``(0,0)``). A late beat found out of place is dropped, as late
  beats are.
* Geometry error: the pixel at which ``u_pix_in`` finds a ``GEOMETRY``
  error is ``nobeat``, and so is every later pixel of the frame. The read
  side drops beats up to a ``tuser[0]`` beat as after a sync fault, but sets
  no ``RD_SYNC`` and checks no beat on the way. The DMA's beats follow
  ``EXP_WIDTH`` and ``EXP_HEIGHT``, so with a line of another width the
  ``tlast`` of the beat at that pixel cannot match, and the error belongs to
  the sensor's timing, not to the DMA.
* Missed frame: when a ``tuser[0]`` beat reaches the head while ``pix_in_fv``
  is low, the count of owed beats is cleared and the beat is taken as the
  start of the next frame.
* After ``rst_n``, the read side waits for a ``tuser[0]`` beat while
  ``pix_in_fv`` is low, as after a sync fault but without setting
  ``RD_SYNC``. Frames that pass before that are ``nobeat`` throughout, are
  not corrected and never commit.

Pixels that pass while the read side hunts or waits for a start beat, after a
sync fault, a geometry error, a frame ignored for ``FRAME_TIMING`` or
``rst_n``, set no ``RD_UNDERRUN``.

Write stream
~~~~~~~~~~~~

The write side holds a 16-beat FIFO whose head is the beat offered on
``m_axis_tdata``. A beat that finds it full is lost,
``WR_OVERFLOW`` is set and the frame gets no commit beat.

From release 1.1 on, the write side keeps each frame within its bounds
``W_b`` and ``H_b``: the ``EXP_WIDTH`` (0 counts as 2048) and ``EXP_HEIGHT``
that ``u_pix_in`` holds for the frame's geometry check. ``u_pix_in`` takes
them into its shadow while no frame is active, so a frame's bounds are the
register values of the clock in which its first pixel is decided, and they
hold until its last line ends. They travel with the frame to ``u_out``: a
register write that lands while the frame's last rows are still in the
pipeline, or at the next frame's start, does not change them.

* Pixel ``(x, y)`` of a real row gets a write beat only if ``x < W_b`` and
  ``y < H_b``. A pixel beyond either bound is not offered. That is not a lost
  beat: it sets no ``WR_OVERFLOW``.
* The beat of ``x = W_b - 1`` carries ``tlast``, so a row cut at ``W_b``
  ends on its ``W_b``-th beat, unless that beat is lost or ``rst_n`` cuts the
  row.
* Every frame that offers beats starts with its ``tuser[0]`` beat at
  ``(0, 0)``. If that beat is lost to a full FIFO, no later beat of the frame
  is offered; ``WR_OVERFLOW`` is set for the lost beat as for any other.
* A frame with a pixel beyond its bounds gets no commit beat. Such a frame
  is also aborted for ``GEOMETRY``. Bits 63:34 stay zero.
* ``u_out`` holds the bounds of one frame that is on its way. Should a
  second frame start at ``u_pix_in`` before the first pixel of the waiting
  frame reaches ``u_out``, the waiting frame's bounds are lost and that frame
  offers no beat at all (and no ``WR_OVERFLOW``). Within the input timing
  limits the next frame starts at least ``4*T - 109`` clocks after that
  first pixel, so this cannot happen to a frame that keeps them; it takes a
  frame of one line with a line period of 36 clocks or less, or any frame
  with a line period of 27 clocks or less.
* A frame that keeps the input timing limits and its bounds has one beat per
  pixel, as before, with the same data and latency ``L``, whatever the
  register writes. The pixel output does not change in any frame.

Release 1.0 offers a beat for every real pixel, so a frame aborted for
``GEOMETRY`` can carry rows of up to 2048 beats and more than ``EXP_HEIGHT``
rows. ``ID`` tells the releases apart (interface, Registers).

Clocks, resets and test
-----------------------

``clk`` (9.0 ns) runs everything but the APB slave, which runs on ``pclk``
(20 ns, asynchronous). The only crossings are the four-phase request and
acknowledge handshake of ``u_apb``, the held address, write data and read data
under it, and the main domain's reset state into ``pclk``, each through a
two-flop synchronizer.

Release 1.3, the 133 MHz grade, runs ``clk`` at 7.5 ns. Nothing else in this
specification changes for it.

Each reset is asserted asynchronously and released through a two-flop
synchronizer of its own domain. ``test_mode`` bypasses the synchronizers and
opens every clock gate through its test enable.

``rst_n`` alone clears the datapath, the configuration and status registers
and both FIFOs. While it is active, ``s_axis_tready``, ``m_axis_tvalid``,
``pix_out_fv`` and ``pix_out_lv`` are low, and an APB transfer completes with
``apb_pslverr`` high and no effect. A frame cut by ``rst_n`` gets no commit
beat. After release the read side waits for a start beat (see Errors). The
block first samples ``pix_in_fv`` at the third rising edge of ``clk`` after
``rst_n`` rises. The first frame taken is the first whose first line starts
after ``pix_in_fv`` has been low at that edge or a later one, so a frame whose
``pix_in_fv`` is already high at that third edge is ignored.

``presetn`` alone resets only the ``pclk`` side of ``u_apb``. The held address
and data registers have no reset and load only while the handshake is idle,
so a reset of one side cannot change what the other side has synchronized. A
write that the ``clk`` side has taken up completes with its own address and
data, and one that it has not taken up has no effect.

Minimum reset length: ``rst_n`` and ``presetn`` are each held low for at least
four ``pclk`` periods (80 ns) and eight ``clk`` periods, which covers both
synchronizers and the handshake.

Full scan uses 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``) shifted by
``scan_en`` at 25 MHz, with ``test_mode`` high. Clock gates are inferred from
register enables.

Fanout
------

No register of the iteration pipeline drives more than 32 loads in the routed
netlist, counted through buffers and inverters. Shadow copies of the
configuration in every unit and a valid pipeline of its own in every stage keep
the control nets local. A frame uses, in every unit, the configuration
registers other than ``EXP_WIDTH`` and ``EXP_HEIGHT`` as they stand when its
first pixel enters ``u_front``, four clocks after it is sampled. A write after
that counts from the next frame on.

Floorplan
---------

The RTL was frozen at commit 94308e5, and the outline with it. The floorplan
script sized the core from the synthesized area of that RTL (run route-1) and
now keeps it fixed, while it still prints the 63% core of the netlist it
reads.

* Planned size: about 85,000 placed cells plus the ten SRAMs at K = 4. The
  requirements estimate about 105,000, but each stage came out at about 15,500
  cells against the plan's 22,000, and K = 4 is the top of its range. Nothing
  was added or cut to reach either figure.
* Core area = (standard cells with scan flops + SRAMs) / 0.63. With 1.527 mm2
  of cells and 2.392 mm2 of SRAM this gives 6.22 mm2.
* The core is four times as wide as it is high, 5,031.84 by 1,236.06 um, and
  the die adds a margin of about 10 um on every side (10.08 um and 11.34 um,
  snapped to the site and row grids): 5,052.00 by 1,258.74 um, 6.359 mm2,
  within the 7 mm2 limit.
* RAM A of every stage and front RAM 1 stand along the north edge (R0), RAM B
  and front RAM 2 along the south edge (MX), all with their pins facing the
  central band of about 560 um.
* Columns follow the data flow west to east: input, read stream, APB and
  registers, then the front end, four stage columns of about 988 um and the
  output column. Each column's width follows the area of its units.
* The clock and reset pins sit on the south edge in the SRAM-free gap nearest
  the middle.
* Metal1 rails joined straight to TopMetal1 straps over the whole block,
  which are its supply pins, and Metal5 straps over each SRAM's Metal4 supply
  pins. Nothing is drawn on TopMetal2. The plan's Metal5 straps across the
  logic were dropped in run route-1: joined to the rails along their length,
  their vias closed Metal2 to Metal4 every 151.2 um, and global routing
  overflowed on 9,348 edges.
* Signals route on Metal2 to Metal5.

Derivative nuc_640
------------------

The derivative nuc_640 is the block for a 640x512 microbolometer array at
60 Hz. It has release 1.1's function, ECO 1 included, for lines of at most
1024 pixels. It is made from release 1.2, which keeps that function and is
laid out for low power at 111 MHz, and it becomes release 2.0 of the block
once closed. Ports, clocks, port budgets, registers and the stage count are
the block's.

Each line memory holds one line at two pixels a word, so 512 words cover
1024 pixels. Every stage has two RM_IHPSG13_1P_512x64_c2_bm_bist (RAM A and
RAM B) and the front end two RM_IHPSG13_1P_512x32_c2_bm_bist, 1.360 mm2 of
SRAM in all against release 1.0's 2.392 mm2. The macros take 9-bit
addresses, and the column counters of every unit are 10 bits wide. The count
of owed read beats is 22 bits wide, which holds the pixels of the largest
frame (1024 by 4095).

The RTL is release 1.1's patched RTL with a patch of its own and a wrapper for
each of the two macros. It builds into a copy of its own, as ECO 1's does.

Limits
~~~~~~

Every rule that release 1.1 ties to 2048 pixels moves to 1024. The reset
values of ``EXP_WIDTH`` and ``EXP_HEIGHT`` change with the array, because a
width of 1280 would abort every frame of the 640x512 array for ``GEOMETRY``
until software writes the register. ``u_pix_in`` holds a shadow of both
registers, which resets to the same values.

.. list-table::
   :header-rows: 1

   * - rule
     - release 1.1
     - nuc_640
   * - width ``W`` (even)
     - 16 to 2048 pixels
     - 16 to 1024 pixels
   * - ``EXP_WIDTH`` written with bits 11:0 zero
     - stored and read as 2048
     - stored and read as 1024
   * - pixels of a line that are taken
     - the first 2048
     - the first 1024
   * - a line longer than the limit, ``EXP_WIDTH`` at the limit
     - ``GEOMETRY`` at pixel 2047
     - ``GEOMETRY`` at pixel 1023
   * - write stream row bound ``W_b``
     - ``EXP_WIDTH``, 0 counting as 2048
     - ``EXP_WIDTH``, 0 counting as 1024
   * - ``EXP_WIDTH`` after ``rst_n``
     - 1280
     - 640
   * - ``EXP_HEIGHT`` after ``rst_n``
     - 1024
     - 512
   * - ``ID``
     - 0x4E55_4302
     - 0x4E55_4320

A line ends at its 1024th pixel even while ``pix_in_lv`` stays high, and the
pixels after it are ignored. They reach neither the pixel output nor either
stream. With ``EXP_WIDTH`` at 1024 such a line sets ``GEOMETRY`` at its
1024th pixel, because the line goes on past the expected width. An
``EXP_WIDTH`` above 1024 can be written and reads back as written, but no
line taken can reach it, so every frame then sets ``GEOMETRY`` at the last
pixel of its first line. A row of the write stream never carries more than
1024 beats. *Dugite-NUC interface* gives the outcome of each case at the
ports.

The low byte of ``ID`` is 0x20 for release 2.0. Releases 1.0 to 1.3 count
revisions in it (0x01, then 0x02 from release 1.1 on), and 0x20 stands well
apart from that count.

What stays
~~~~~~~~~~

* Heights from 2 to 4095 rows, and every rule on the height and on the line
  timing.
  The line period taken after ``rst_n``, for a frame of a single line, is
  still 1296 clocks.
* The formats and the arithmetic.
* Every other register with its reset value, and the errors and their
  outcomes.
* K = 4 stages and the latency ``L = 4*T + 113``, against the target of
  ``5*T + 320``.
* The write stream's bounds ``W_b`` and ``H_b`` and the rules that go with
  them, with the new value for a written 0.

Floorplan and RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has its own slot in the SoC, a strip between the ISP to the
north and the frame-buffer DMA to the south. Its die is four times as wide as
it is high, at 63% starting utilization of the standard cells with scan flops
plus the SRAMs, as release 1.0's. The outline is derived below from the first
synthesis and is fixed at the derivative's RTL freeze.

* Cells at the first synthesis (RTL of commit 7d65c26, run d640-synth-1):
  70,633 standard cells and the ten SRAMs, with 14,996 registers and
  1.312 mm2 of cell area. Scan flops add 0.218 mm2, so 1.530 mm2 of cells
  enter the floorplan, about as many as in release 1.0.
* Core area = (1.530 mm2 of cells + 1.360 mm2 of SRAM) / 0.63 = 4.587 mm2.
* The core height is snapped to whole rows (281 rows, 1,062.18 um) and the
  width to the site grid, 4,318.56 um. The die adds release 1.0's margin of
  10.08 um in x and 11.34 um in y: 4,338.72 by 1,084.86 um, 4.707 mm2, at
  3.999:1.
* The SRAM rows are the block's. RAM A of every stage and front RAM 1 stand
  along the north edge (R0), RAM B and front RAM 2 along the south edge (MX).
  Every signal pin of these macros lies on its bottom edge, so all of them
  face the central band. The macros are 191.34 um high, which leaves a band
  of 679.50 um between the rows and 659.50 um between the pin keep-outs.
* Along each long edge the five macros take 3,554.56 um and leave 764.00 um
  for the two end columns and the four gaps. Release 1.0's rules, with end
  regions as wide as a square that holds one of their units (about 250 um
  west and 345 um east) and 60 um at least east of each SRAM pair, would
  need 4,402 um. The derivative keeps the 60 um gap and sizes the end
  columns by their pins and their logic alone.

The columns, west to east, with each SRAM pair at the west end of its
column:

======  ==========  =========  =========================================================
Column  Width (um)  Density    What sets the width
======  ==========  =========  =========================================================
west    228.00      53.8%      logic of ``u_pix_in``, ``u_rd_stream``, ``u_apb`` and
                               ``u_regs`` (130,395 um2) at the stage density, above the
                               199 um that the APB pins need
front   476.64      14.9%      front RAM width plus the 60 um gap
stage0  861.60      53.8%      equal logic density with the other stages
stage1  862.56      53.8%      equal logic density with the other stages
stage2  862.08      53.8%      equal logic density with the other stages
stage3  855.84      53.9%      equal logic density with the other stages
east    171.84      35.3%      the 68 pins of the write stream, above the 113 um that
                               the logic of ``u_out`` needs
======  ==========  =========  =========================================================

* Each end column is as high as the core, and its units lie next to their
  own pins. The APB pins (83 at 1.92 um, with 20 um of clearance at each
  end) stand at the west end of the north edge, the read stream (67 pins,
  169 um) at the west end of the south edge and the raw pixels in the middle
  of the west edge. ``u_out`` reaches from its write stream on the south edge
  to the corrected pixels at the east end of the north edge.
* The stage gaps come out at 77 to 78 um, and stage 3's gap opens into the
  east column, which gives 240.80 um of free edge at the east end. The gaps
  carry the stage's cells nearest the next stage and the wires from the band
  to the far side of the macro rows.
* The clock and reset pins sit in stage 1's gap (2,363.20 to 2,441.28 um),
  the gap nearest the middle of the south edge. The pin order is the block's.
* The cells take 53.9% of the core that the SRAMs and their keep-outs leave,
  against 47.8% in release 1.0, because the SRAMs take 30% of the core
  instead of 38%. Placement aims at a density of 0.62, a little above the
  56% that the stage regions hold once their channels are taken off.
* The power grid is release 1.2's on the new outline. Metal1 rails join
  TopMetal1 straps over the whole block, which are its supply pins, and
  Metal5 straps cross each SRAM's Metal4 supply pins. Nothing is drawn on
  TopMetal2. The flow's static estimate at 169 mW gives 0.68% of drop on VDD
  and 0.57% on VSS.

The clock keeps release 1.2's gate merge and tree plan, and the SRAM clocks
are hung on the built tree on chains of their own. The lead follows from the
512-word macros at 9.0 ns:

* A read leaves the macro at most 6.73 ns after its clock at the slow corner,
  7.07 ns with the 5% derate. After the capture register's setup and the
  0.27 ns of uncertainty, a read keeps about 1.4 ns plus the lead.
* At the fast corner a read takes at least 2.35 ns, so a lead of up to about
  2 ns keeps the read registers' hold.
* Data, address and enables must hold for up to 1.22 ns after the SRAM clock
  at the slow corner and 0.48 ns at the fast corner. A register launches
  about 0.33 ns after its own clock at the slow corner, so a lead of about
  0.95 ns meets the slow corner's hold without delay cells.
* Setup at the SRAM inputs is negative, and the paths into them start at
  registers.

We therefore aim the chains at a lead of 1.0 ns over the registers' mean
arrival at the slow corner. Where a chain falls short, hold repair covers the
rest with both corners loaded.

We checked the middle channel before the first detailed route (runs
d640-place-1 and d640-route-1):

* At placement the floorplan check's map of the band reads 4 to 6 tenths of
  the free area in every bin of the stage columns, most of them 5.
* At global route the band of each stage column takes 17% of the Metal2
  tracks, 23 to 26% of Metal3, 14 to 16% of Metal4 and 18 to 28% of Metal5,
  well under what the router's adjustments leave. No gcell edge overflows.
  The tightest gcell, in the middle of the band near the core's centre, is at
  91% of what detailed routing can fill.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at commit 7d65c26 (``d640/rtl.patch`` and the two
wrappers), and the outline with it: core 4,318.56 by 1,062.18 um and die
4,338.72 by 1,084.86 um (4.707 mm2), from 63% starting utilization of the
cells of run d640-synth-1 with scan flops plus the SRAMs, as derived above.
``flow/640/outline.mk`` keeps the core fixed, and the floorplan check holds
the placed design to the die. The floorplan script still prints the 63% core
of the netlist that it reads. Later work on the derivative changes only its
bench, its layout and its scripts.
