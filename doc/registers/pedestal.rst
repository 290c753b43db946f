Pedestal and baseline (block 0x0102)
------------------------------------

Block 0x0102 holds the pedestals, the saturation code and the averaging shift in the parameter set, and the learning switch, the clear command and the table window as configuration. Set registers are written and read in the shadow set, and a write while a commit is pending is answered with retry and changes nothing. Neither the sets, the configuration nor the baseline tables are touched by ``rst_proc``. Unused bits are ignored on write and read as zero. An address not listed, and a write to a read-only register, is answered with a decode error. The acknowledge comes five cycles after the request, and 11 or 12 cycles after it for the table window.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x000
     - ``CONTROL``
     - RW
     - config
     - 1
     - Bit 0: learning enable of the baseline tables.
   * - 0x004
     - ``COMMAND``
     - WO
     - config
     - 0
     - Bit 0: writing 1 sets every entry of the 20 baseline tables to zero. Reads return zero.
   * - 0x008
     - ``STATUS``
     - RO
     - status
     - 0
     - Bit 0: clear in progress. Bit 1: learning in the current crossing (enable, bunch counter locked, input valid and no clear in progress).
   * - 0x00C
     - ``TABLE_CHANNEL``
     - RW
     - config
     - 0
     - Bits 4 to 0: channel shown in the table window at 0x4000.
   * - 0x010
     - ``SAT_CODE``
     - RW
     - set
     - 4095
     - Bits 11 to 0: ``sat_code``, common to all channels.
   * - 0x014
     - ``BASELINE_SHIFT``
     - RW
     - set
     - 10
     - Bits 3 to 0: averaging shift ``k``.
   * - 0x018
     - ``SUM_ORBIT``
     - RO
     - status
     - 0
     - Orbit count of the crossings in the latched orbit sums. Cleared by ``rst_proc``.
   * - 0x01C
     - ``SUM_STATUS``
     - RO
     - status
     - 0
     - Bit 0: the latched sums cover 3,564 valid crossings. Bit 1: sums have been latched since ``rst_proc``.
   * - 0x100 + 4 i
     - ``PEDESTAL[i]``, i = 0 to 19
     - RW
     - set
     - 200
     - Bits 11 to 0: pedestal ``p`` of channel ``i``.
   * - 0x200 + 4 i
     - ``ORBIT_SUM[i]``, i = 0 to 19
     - RO
     - status
     - 0
     - Bits 23 to 0: sum of the raw codes of channel ``i`` over the valid crossings of the latched orbit. Bits 31 to 24: bits 7 to 0 of ``SUM_ORBIT`` at the time of the latch.
   * - 0x4000 + 4 n
     - ``BASELINE[n]``, n = 0 to 3563
     - RO
     - table
     - 0
     - Baseline state ``B`` of crossing number ``n`` in the channel named by ``TABLE_CHANNEL``, signed Q7.10 sign-extended to 32 bits.

Outcomes of colliding requests
------------------------------

The update of crossing ``N`` is written in the second crossing after the one in which ``N`` is at the input of the unit, in slot 0 for members 0 and 3 of each group of five channels, slot 1 for members 1 and 4 and slot 2 for member 2. A ``BASELINE[n]`` read whose table access falls in the cycle of that write returns the updated entry. The DP16KD does not define a read of a word that its other port writes on the same edge, so the unit answers with the word being written. A read in any other cycle returns the entry before or after the update. A ``rst_proc`` asserted between the end of crossing ``N`` in the unit and that write drops the update of ``N`` for the channels not yet written, and no other update is lost.

The clear runs over 3,564 cycles (1,188 crossings). Learning is suspended while it runs, and samples corrected in that time use whichever value their entry holds, old or zero. A sample or a ``BASELINE[n]`` read whose entry is cleared in the cycle of its table access uses zero, for the same reason. A clear command while a clear runs starts it again from entry 0, so a repeated command ends in the same state.

``ORBIT_SUM[i]`` and ``SUM_ORBIT`` change together, in slot 0 of the crossing after the last crossing of an orbit has been at the input. A read at that moment returns the old or the new sum, and bits 31 to 24 of each sum tell the host which orbit it belongs to, so a set of reads can be checked for one orbit.

The bank copy after a commit and the load of defaults each take one cycle, and ``copy_done`` is low in the cycle of ``copy_start`` and the one after. The register bus carries one request at a time, so no register write can meet them.
