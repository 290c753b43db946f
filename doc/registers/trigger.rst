Trigger word and links (block 0x0107)
-------------------------------------

Block 0x0107 controls the trigger word builder and the three trigger links. It has no parameter set, so ``copy_done`` is tied high in the core. The counters are 32 bits, wrap, and are kept through ``rst_proc``. A read of a counter returns its value at the cycle of the request, so a read during an increment returns the value before or after it. A write to any register other than ``CONTROL`` is answered with a decode error. The acknowledge comes three cycles after the request.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x00
     - ``CONTROL``
     - RW
     - config
     - 1
     - Bit 0: enable. While clear, the trigger links send idle and the orbit marker. A write takes effect at the next crossing.
   * - 0x04
     - ``STATUS``
     - RO
     - status
     - 0
     - Bit 0 running (data mode), bit 1 ADC lanes aligned, bit 2 bunch counter locked, bit 3 tag of the result valid.
   * - 0x08
     - ``START_COUNT``
     - RO
     - counter
     - 0
     - Entries into data mode.
   * - 0x0C
     - ``STOP_COUNT``
     - RO
     - counter
     - 0
     - Exits from data mode, including those caused by ``rst_proc``.
   * - 0x10
     - ``VETO_COUNT``
     - RO
     - counter
     - 0
     - Data words with at least one veto bit set.
   * - 0x14
     - ``LATE_COUNT``
     - RO
     - counter
     - 0
     - Data words with the late flag set.
   * - 0x18
     - ``SATURATION_COUNT``
     - RO
     - counter
     - 0
     - Data words whose tile energy saturated at 32767.
