Dugite-NUC interface
====================

Registers
---------

The APB3 slave decodes ``apb_paddr[11:2]``; ``apb_paddr[1:0]`` are ignored.
Every register is 32 bits wide and reads back zero in unused bits. A read or
write of an address that is not listed completes with ``apb_pslverr`` high, a
read returning zero. Writes to read-only registers are ignored without an
error. Configuration registers are reset by ``rst_n`` to the values given.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 31:0
     - 0x4E55_4302 (release 1.1; 0x4E55_4301 in release 1.0, 0x4E55_4320
       in nuc_640)
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - 0
     - ``ENABLE``: stages apply their steps
   * - 0x008
     - ``MOTION_THR``
     - RW
     - 13:0
     - 64
     - motion threshold on ``|r - rp|``
   * - 0x00C
     - ``HIST_MIN``
     - RW
     - 3:0
     - 2
     - minimum still history for a step
   * - 0x010
     - ``EDGE_THR``
     - RW
     - 15:0
     - 4096
     - edge gate threshold on ``s >> 10``
   * - 0x014
     - ``MU``
     - RW
     - 11:0
     - 64
     - step size
   * - 0x018
     - ``TD_SHIFT``
     - RW
     - 3:0
     - 4
     - temporal-difference shift for the weight code
   * - 0x01C
     - ``EXP_WIDTH``
     - RW
     - 11:0
     - 1280 (640 in nuc_640)
     - expected line width in pixels (0 reads as 2048, as 1024 in nuc_640)
   * - 0x020
     - ``EXP_HEIGHT``
     - RW
     - 11:0
     - 1024 (512 in nuc_640)
     - expected frame height in lines
   * - 0x040 + 4i
     - ``WEIGHT[i]``, i = 0 to 14
     - RW
     - 7:0
     - 128
     - weight of code i, 8 fraction bits
   * - 0x080
     - ``STATUS``
     - RW1C
     - 4:0
     - 0
     - sticky errors: 0 ``RD_UNDERRUN``, 1 ``RD_SYNC``, 2 ``WR_OVERFLOW``,
       3 ``GEOMETRY``, 4 ``FRAME_TIMING``
   * - 0x084
     - ``FRAME_COUNT``
     - RO
     - 31:0
     - 0
     - frames whose last pixel has left ``u_out``, wrapping
   * - 0x088
     - ``STAT_COUNT``
     - RO
     - 31:0
     - 0
     - pixels with a non-zero step in the last frame, all stages
   * - 0x08C
     - ``STAT_SUM``
     - RO
     - 31:0
     - 0
     - sum of step magnitudes in the last frame, all stages
   * - 0x090
     - ``LINE_PERIOD``
     - RO
     - 15:0
     - 0
     - measured line period ``T`` of the last frame, in clocks
   * - 0x094
     - ``FRAME_SIZE``
     - RO
     - 27:16, 11:0
     - 0
     - measured height (27:16) of the last frame and width (11:0) of its
       first line
   * - 0x098
     - ``LAST_FRAME``
     - RO
     - 0
     - 0
     - the last frame that left ``u_out`` carried a commit beat

Ports
-----

Every port but the APB group is synchronous to ``clk``. The APB group is
synchronous to ``pclk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - main clock (9.0 ns) and its asynchronous active-low reset
   * - ``pclk``, ``presetn``
     - in
     - 1
     - APB clock (20 ns) and its asynchronous active-low reset
   * - ``pix_in_data``
     - in
     - 14
     - raw pixel, sampled while ``pix_in_fv`` and ``pix_in_lv`` are high
   * - ``pix_in_fv``, ``pix_in_lv``
     - in
     - 1
     - frame and line valid from the ROIC receiver
   * - ``pix_out_data``
     - out
     - 16
     - corrected pixel, 14.2 unsigned, valid while ``pix_out_lv`` is high
   * - ``pix_out_fv``, ``pix_out_lv``
     - out
     - 1
     - frame and line valid towards the ISP
   * - ``s_axis_tdata``
     - in
     - 64
     - read beat: offset (15:0), previous raw (29:16), history (33:30);
       63:34 are not read
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - read-stream handshake
   * - ``s_axis_tlast``, ``s_axis_tuser``
     - in
     - 1
     - last beat of a line, first beat of a frame
   * - ``m_axis_tdata``
     - out
     - 64
     - write beat: new offset (15:0), raw (29:16), new history (33:30);
       63:34 are zero
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - write-stream handshake
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of a line
   * - ``m_axis_tuser``
     - out
     - 2
     - bit 0 first beat of a frame, bit 1 commit (last beat of a clean frame)
   * - ``apb_*``
     - in, out
     - 
     - APB3 slave: ``paddr`` 12, ``pwdata`` and ``prdata`` 32 bits
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains, one per bit
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, and test mode (reset bypass, clock gates open)

Pixel ports
~~~~~~~~~~~

A pixel is taken on every rising edge of ``clk`` at which ``pix_in_fv`` and
``pix_in_lv`` are high. Its corrected value is on ``pix_out_data`` with
``pix_out_lv`` high exactly ``L = 4*T + 113`` edges later, and
``pix_out_lv`` repeats the input line timing of the frame's real lines
(a frame whose lines differ in width is the exception, described below).
``pix_out_fv`` rises with the first pixel of a frame and falls in the clock
after its last pixel. ``pix_out_data`` holds its last value while
``pix_out_lv`` is low.
Flush rows leave no trace at the pixel output. A frame that is ignored for
``FRAME_TIMING`` leaves no output at all.

Read stream
~~~~~~~~~~~

``s_axis_tready`` is high while the 16-beat FIFO has room and the main domain
is out of reset, so the DMA may run up to 16 beats ahead of the pixels. Beats
are used in order, one per pixel, as the specification's Errors section
describes. While the read side drops late beats or hunts for a start beat,
``s_axis_tready`` stays high and the beats are dropped at one a clock.

Write stream
~~~~~~~~~~~~

Each frame's beats leave in raster order. With ``m_axis_tready`` high a
beat leaves at its pixel's latency ``L``. ``m_axis_tvalid`` never falls
before its beat is taken, except in ``rst_n``. Bits 63:34 of
``m_axis_tdata`` are zero in every cycle, whether a beat is offered or not.
A beat that finds the write FIFO full is lost, and that frame's last beat
carries no commit.

Release 1.0 offers one beat per real pixel. Release 1.1 keeps every frame
within its bounds ``W_b`` and ``H_b``, which are the ``EXP_WIDTH`` (0 counts
as 2048) and ``EXP_HEIGHT`` that the frame's geometry check uses. The
specification's Write stream section gives the rule and when the bounds are
taken. A frame that keeps the input timing limits and its bounds gets one
beat per pixel in both releases. At the ports, release 1.1 shows:

* A real pixel gets a beat only if it lies within the bounds (``x < W_b``
  and ``y < H_b``). The beat of a pixel outside them is not offered. It is
  not a lost beat and sets no ``WR_OVERFLOW``.
* A row cut at ``W_b`` ends with ``tlast`` on its ``W_b``-th beat, unless
  that beat is lost or ``rst_n`` cuts the row. A shorter row ends with
  ``tlast`` on its own last beat, as usual.
* A frame with a pixel outside its bounds gets no commit beat. It is also
  aborted for ``GEOMETRY``.
* A frame whose start beat (``tuser[0]``) is lost to a full FIFO offers none
  of its later beats, so every frame that reaches the DMA begins with a
  ``tuser[0]`` beat.
* A frame whose bounds were overwritten by the next frame's start before its
  first pixel reached the output offers no beat at all and sets no
  ``WR_OVERFLOW``. A frame that keeps the input timing limits never meets
  this case.

Lines of different widths
~~~~~~~~~~~~~~~~~~~~~~~~~

A frame in which a line is shorter or longer than the frame's first line is
aborted for ``GEOMETRY``, as the specification's Input timing limits section
says. Each stage emits row ``y`` while row ``y+1`` passes, so in such a frame
the output rows take the lengths of later input lines. For that frame we
leave the following free:

* the number of pixels in each row of the pixel output and, in release 1.0,
  the number of write beats in each row,
* the data of those pixels and beats, the new history included,
* the frame's ``STAT_COUNT`` and ``STAT_SUM``, which follow from that data.

``STATUS`` shows ``GEOMETRY`` and, as with every geometry error, not
``RD_SYNC`` (see the specification's Read stream section). ``FRAME_SIZE``
gives the frame's height and the width of its first line. The frame also
keeps the framing rules. Its first write beat carries
``tuser[0]``, the last beat of each row carries ``tlast``, no beat carries the
commit bit, bits 63:34 stay zero, ``pix_out_lv`` is high only while
``pix_out_fv`` is, and ``pix_out_fv`` is low for at least one clock before
the next frame's first output pixel. The next frame that keeps the input limits is processed as usual.

In release 1.1 the number of write beats is no longer free. A row carries a
beat for each of its pixels at the output up to ``W_b`` of them, and only the
first ``H_b`` rows carry beats (see Write stream). The rows' pixel counts at
the pixel output stay free, and so do the data of pixels and beats.

The data of pixels and write beats are free in the same way in a frame cut
after one line whose line is longer than the previous frame's line period
less 16, since its flush rows then follow it with less than 16 clocks of
blanking (specification, Input timing limits). Such a frame never commits.

We give no values here because nobody can use them. The DMA discards a frame
without a commit beat, so its offsets and history never reach a later frame,
and the model defines a frame of one width only, where each pixel has a
neighbour above and below.

APB
~~~

A transfer takes 4 to 8 wait states (``pready`` low) while its request crosses
into ``clk`` and back. ``pready`` is registered and rises only in the access
phase, so ``penable`` is not decoded. Back-to-back transfers take about 10
``pclk`` cycles each.

Where requests meet
-------------------

A frame uses, in every unit, the configuration registers other than
``EXP_WIDTH`` and ``EXP_HEIGHT`` as they stand when its first pixel enters
``u_front``, four clocks after it is sampled. A write after that counts from
the next frame on.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a configuration register other than ``EXP_WIDTH`` and
       ``EXP_HEIGHT`` in the clock in which a frame's first pixel enters
       ``u_front``
     - the frame takes the old value, and the next frame sees the new one
   * - APB write to ``EXP_WIDTH`` or ``EXP_HEIGHT`` during a frame or while
       its last rows are still in the pipeline
     - the frame's geometry check and, in release 1.1, its write beats keep
       the bounds that the frame started with; the next frame uses the new
       value
   * - APB write to ``EXP_WIDTH`` or ``EXP_HEIGHT`` in the clock in which a
       frame's first pixel is decided
     - the frame takes the value that the register holds in that clock, for
       its geometry check and, in release 1.1, for its write beats. A write
       that lands at the end of that clock counts from the following frame
       on, and the frame before keeps its own bounds. Only the geometry check
       of the first pixel itself uses the value of the clock before, which
       changes its outcome only where one of the two values is an
       ``EXP_WIDTH`` of 1 or an ``EXP_HEIGHT`` of 0
   * - APB read of a statistics or geometry register in the cycle of its
       frame-end snapshot
     - the old value is returned; ``FRAME_COUNT`` and ``LAST_FRAME`` change
       one clock after ``frame_done``, and a read in that cycle or the next
       also returns the old value
   * - ``STATUS`` write-one-to-clear in the cycle of a new error of the same
       bit
     - the bit stays set
   * - two APB writes to the same register
     - applied in order; a transfer never starts before the previous one has
       completed
   * - ``rst_n`` while the last beat of a frame waits in the write FIFO
     - the FIFO is cleared, ``m_axis_tvalid`` falls and no commit beat
       leaves for that frame
   * - ``rst_n`` released while ``pix_in_fv`` is high (a frame under way),
       whatever ``pix_in_fv`` was when ``rst_n`` was asserted
     - the rest of that frame is ignored. ``pix_out_fv`` and ``pix_out_lv``
       stay low and no write beat is offered. ``STATUS`` and the read-only
       registers keep their reset values, and the read side waits for a
       start beat as after any ``rst_n``. The block first samples
       ``pix_in_fv`` at the third rising edge of ``clk`` after ``rst_n``
       rises. The first frame taken is the first whose first line starts
       after ``pix_in_fv`` has been low at that edge or a later one, so a
       frame whose ``pix_in_fv`` is already high at that third edge is
       ignored
   * - ``rst_n`` in the middle of a row cut at ``W_b`` (release 1.1)
     - the FIFO is cleared and ``m_axis_tvalid`` falls, so the row ends
       without a ``tlast`` beat; the frame gets no commit beat, as a cut frame
       never does
   * - the write FIFO full when a frame's start beat arrives
     - the start beat is lost and ``WR_OVERFLOW`` is set. In release 1.1 none
       of the frame's later beats is offered (and none sets
       ``WR_OVERFLOW``), so the DMA sees no beat of that frame; release 1.0
       loses only that beat and offers the rest of the frame without a
       ``tuser[0]`` beat. The frame gets no commit beat in either release
   * - ``rst_n`` while an APB transfer waits for the main side
     - the transfer completes with ``pslverr`` high and no effect, unless the
       main side had already acknowledged it, in which case it completes
       normally and a read returns the value from before the reset
   * - ``presetn`` during an APB transfer
     - a write that the main side has taken up completes with its own address
       and data, one that it has not taken up has no effect; every register
       then holds the old value or exactly the new one
   * - an APB transfer within about 100 ns after ``rst_n`` rises
     - it may still see the main side in reset, and then completes with
       ``pslverr`` high and no effect
   * - a start beat at the FIFO head while late beats are owed and
       ``pix_in_fv`` is low
     - the owed count is cleared and the beat starts the next frame
   * - a start beat at the FIFO head while hunting and ``pix_in_fv`` is high
     - the beat is dropped

Derivative nuc_640
------------------

The derivative nuc_640 has the ports, registers and timing of release 1.1
for lines of at most 1024 pixels. The width ``W`` is even, from 16 to 1024
pixels, and the height is from 2 to 4095 rows as before. Its ``ID`` and the
reset values of ``EXP_WIDTH`` and ``EXP_HEIGHT`` are its own (see Registers).

The write stream's row bound ``W_b`` is the frame's ``EXP_WIDTH``, and
``H_b`` its ``EXP_HEIGHT``, as in release 1.1.
``FRAME_SIZE`` reports a width of at most 1024. At and beyond each limit the
ports show:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n``
     - every register reads its reset value, with nuc_640's values for
       ``ID``, ``EXP_WIDTH`` and ``EXP_HEIGHT``. A 640x512 frame that keeps
       the input timing limits meets the geometry check without a register
       write, and its bounds are 640 by 512
   * - ``EXP_WIDTH`` written as 0 (any value whose bits 11:0 are zero)
     - reads back as 1024, and the frame's geometry check and ``W_b`` use
       1024
   * - ``EXP_WIDTH`` written from 1 to 4095
     - reads back as written
   * - lines of exactly 1024 pixels, ``EXP_WIDTH`` 1024
     - processed normally. Every row has 1024 pixels at the pixel output and
       1024 write beats with ``tlast`` on the 1024th (``x = 1023``). The last
       beat of the frame carries the commit bit if no other error occurs.
       ``FRAME_SIZE`` reads width 1024 and ``STATUS`` shows no ``GEOMETRY``
   * - a line of 1026 pixels, ``EXP_WIDTH`` 1024 (or written as 0)
     - pixels 0 to 1023 of the line are taken and pixels 1024 and 1025 are
       ignored. They use no read beat, get no write beat and leave no pixel
       at the output, so ``pix_out_lv`` is high for 1024 clocks in that row.
       ``GEOMETRY`` is set at pixel ``(1023, y)`` of the first such line,
       because the line goes on past ``EXP_WIDTH``. That pixel and every
       later pixel of the frame are frozen and ``nobeat``, and the read side
       drops beats up to the next ``tuser[0]`` beat without ``RD_SYNC``.
       Every row within ``H_b`` still carries 1024 write beats with
       ``tlast`` on the 1024th. No beat carries the commit bit,
       ``WR_OVERFLOW`` is not set and ``LAST_FRAME`` reads 0. If the line is
       the frame's first, ``FRAME_SIZE`` reads width 1024. The next frame
       that keeps the limits is processed as usual
   * - a line of 1026 pixels, ``EXP_WIDTH`` 1026
     - as for ``EXP_WIDTH`` 1024, except that ``GEOMETRY`` is set at pixel
       ``(1023, 0)``, because no line is taken with more than 1024 pixels,
       fewer than ``EXP_WIDTH``
   * - ``EXP_WIDTH`` from 1025 to 4095, any frame
     - ``GEOMETRY`` at the last pixel taken of the frame's first line, and no
       commit beat. ``W_b`` cuts no row, so each row carries a write beat
       for every pixel taken, 1024 at most
   * - write stream row bound
     - a row carries a beat for each of its first ``min(W_b, 1024)`` pixels
       taken, never more than 1024, with ``tlast`` on the last of them. With
       ``W_b`` at 1024 a row of 1024 pixels or more carries exactly 1024
       beats and none is left out for the bound. With ``W_b`` below the
       width of a line, the row is cut at ``W_b`` as in release 1.1, and
       ``GEOMETRY`` is set at pixel ``(W_b - 1, y)`` of the first line
       longer than ``W_b``
