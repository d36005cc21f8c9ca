Dugite-NUC integration notes
============================

These notes give what the SoC must provide around the block. The behaviour at
the ports is in *Dugite-NUC interface* and the function in *Dugite-NUC
specification*.

DMA contract
------------

The DMA keeps two offset buffers in DRAM, each holding one 64-bit word per
pixel: ``{30'b0, history[3:0], raw[13:0], offset[15:0]}``.

* For each frame it reads one buffer on the read stream, in raster order, one
  beat per pixel, with ``tuser[0]`` on the first beat and ``tlast`` on the last
  beat of each line.
* It writes every beat of the write stream into the other buffer, in the order
  received.
* It swaps the two buffers only on a beat that carries ``m_axis_tuser[1]``,
  the commit beat, which is the last beat of a frame that completed without
  an error. A frame without a commit beat leaves the read buffer as it was, so
  the next frame reads the same offsets again.
* It starts the read stream of a frame in the vertical blanking before that
  frame, after it has seen the commit beat (or the missing commit) of the
  frame before. Six line periods of blanking leave time for this.
* Before the first frame after power-up, the read buffer holds zero offsets
  and zero history, or a stored map from an earlier run.

The read stream may be stalled at any time. A stall that leaves the 16-beat
FIFO empty when a pixel arrives is an underrun, and the frame then does not
commit. Write backpressure of up to 16 beats costs nothing. A longer one drops
write beats and the frame does not commit.

Pixel timing
------------

* One pixel per clock while ``pix_in_lv`` is high, within ``pix_in_fv``.
* Constant line period within a frame, with at least 16 clocks of horizontal
  blanking.
* At least six line periods of vertical blanking.
* ``EXP_WIDTH`` and ``EXP_HEIGHT`` must be set to the sensor's active window.

Pixel out repeats the input line timing ``L = 4*T + C`` clocks later at
K = 4, where ``T`` is the line period. The ISP aligns its sync on this fixed
count.

Clocks and resets
-----------------

* ``clk`` is 111 MHz and ``pclk`` is 50 MHz, asynchronous to each other.
* ``rst_n`` and ``presetn`` are asynchronous active-low resets, each released
  in its own domain inside the block. Hold each low for at least four ``pclk``
  periods and eight ``clk`` periods.
* ``rst_n`` alone resets the datapath and the configuration. Software must
  program the registers again after it. A frame that starts before the DMA
  has offered a start beat after the reset never commits.
* ``presetn`` alone resets only the APB side and leaves the configuration as
  it was.

Test
----

``test_mode`` is tied low and ``scan_en`` low in functional use. In scan shift
both clocks run at 25 MHz.

Pin order
---------

The pin placement is written by the floorplan script into the hand-off LEF
and the pin order file under the layout's build folder. The sides are:

.. list-table::
   :header-rows: 1

   * - interface
     - edge
   * - pixel in
     - west, centred
   * - pixel out
     - north, east end
   * - read stream
     - south, west end
   * - write stream
     - south, east end
   * - APB
     - north, west end
   * - ``clk``, ``rst_n``
     - south, in the SRAM-free gap nearest the middle
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - west
   * - ``scan_out``
     - east
