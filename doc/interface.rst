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
     - 0x4E55_4301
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
     - 1280
     - expected line width in pixels (0 reads as 2048)
   * - 0x020
     - ``EXP_HEIGHT``
     - RW
     - 11:0
     - 1024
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
     - measured height (27:16) and width (11:0) of the last frame
   * - 0x098
     - ``LAST_FRAME``
     - RO
     - 0
     - 0
     - the last frame that left ``u_out`` carried a commit beat
