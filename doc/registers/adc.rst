ADC lane receiver (block 0x0101)
--------------------------------

Block 0x0101 has no parameter set. Its configuration registers take effect when written and keep their values through every ``rst_proc``, and its counters and status are cleared by ``rst_proc``. Unused bits are ignored on write and read as zero. An address not listed, and a write to a read-only register, is answered with a decode error. The acknowledge comes six cycles after the request.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x000
     - ``COMMAND``
     - WO
     - config
     - 0
     - Bit 0: writing 1 stops the receiver and starts a new alignment. Reads return zero.
   * - 0x004
     - ``REF_OFFSET``
     - RW
     - config
     - 0
     - Bits 5 to 0: reference offset ``ref`` in bit times, 0 to 35. A larger value is stored as 35.
   * - 0x008
     - ``STATUS``
     - RO
     - status
     - 0
     - Bit 0: aligned. Bits 4 to 1: sequencer state (table below). Bit 5: synchronized cleaner lock. Bits 8 to 6: margin flag of chips 0 to 2, set when the word start ``s`` of that chip equals ``ref`` or ``ref + 11``.
   * - 0x00C
     - ``LATENCY``
     - RO
     - status
     - 3
     - Bits 2 to 0: latency ``L`` of lane delay 0 in crossings, ``1 + ceil((ref + 15) / 12)``.
   * - 0x010
     - ``ALIGN_COUNT``
     - RO
     - counter
     - 0
     - Bits 15 to 0: completed alignments. Bits 31 to 16: alignments given up because an eye was narrower than 8 taps or the frame phase was not stable. Both wrap.
   * - 0x014
     - ``REALIGN_COUNT``
     - RO
     - counter
     - 0
     - Bits 15 to 0: realignments forced by frame errors. Bits 31 to 16: losses of cleaner lock while aligned. Both wrap.
   * - 0x020 + 4 c
     - ``CHIP_STATUS[c]``, c = 0 to 2
     - RO
     - status
     - 0
     - Result of the last alignment of ADC chip ``c``. Bits 6 to 0: centre tap of the frame lane. Bits 15 to 8: eye width in taps. Bits 19 to 16: frame phase ``p``. Bits 25 to 20: word start ``s``. Bit 26: margin flag.
   * - 0x030 + 4 c
     - ``FRAME_ERRORS[c]``, c = 0 to 2
     - RO
     - counter
     - 0
     - Crossings in which the frame lane of chip ``c`` did not show exactly the frame word at its aligned phase, counted while aligned. 32 bits, wraps.
   * - 0x100 + 4 i
     - ``LANE_CONFIG[i]``, i = 0 to 19
     - RW
     - config
     - 0
     - Bits 7 to 0: signed tap offset of data lane ``i`` from the centre tap of its chip. Bits 9 to 8: lane delay in crossings, 0 to 3.
   * - 0x200 + 4 i
     - ``LANE_TAP[i]``, i = 0 to 22
     - RO
     - status
     - 0
     - Bits 6 to 0: delay tap of lane ``i`` (20 to 22 are the frame lanes of chips 0 to 2). For a data lane this is the centre tap of its chip plus its offset, clipped to 0 to 127. Bit 7: ``CFLAG`` of the lane's delay cell.

.. list-table:: Sequencer states in ``STATUS``
   :header-rows: 1

   * - Value
     - State
   * - 0
     - idle, waiting for cleaner lock
   * - 1
     - loading tap 0 before the scan
   * - 2, 3
     - scan: settling, observing
   * - 4, 5, 6
     - scan: run update, best-run update, scan done
   * - 7, 8
     - loading tap 0, moving every lane to its tap
   * - 9, 10, 11
     - phase: settling, observing, check
   * - 12
     - flushing the word pipeline
   * - 13
     - aligned
   * - 14
     - waiting 1,024 crossings after a failed alignment
   * - 15
     - scan: one cycle after the last step, for the registered eye check

Outcomes of colliding requests
------------------------------

A write of ``REF_OFFSET`` changes the crossing assignment, the tag history used for ``adc_tag`` and ``LATENCY`` within four cycles. The words of the next six crossings may mix the old and the new assignment, and ``adc_tag.valid`` is not lowered for them, so the offset is meant to be set before the host relies on the data.

A lane delay written while aligned applies from the next crossing. The tap offset is used only while the sequencer moves the lanes to their taps (state 8). A write in that state can leave the lane between its old and its new tap, so an offset change must be followed by a ``COMMAND`` write. ``LANE_TAP`` of a data lane is computed from the current registers and reads the new value at once.

A ``COMMAND`` write in any state restarts the alignment, and a repeated write restarts it again, so the end state is the same. Loss of cleaner lock stops the sequencer in every state.

A counter read while the logic increments it returns the value before or after that increment. No counter is cleared by a read.
