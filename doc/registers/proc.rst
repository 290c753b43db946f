Crossing timing (block 0x0100)
------------------------------

Block 0x0100 is ``proc_timing`` on ``clk_proc``. It has no parameter set. ``BCR_OFFSET`` and ``SAMPLE_SLOT`` are configuration registers that take effect at the next crossing and keep their values through every ``rst_proc``. Counters are cleared by ``rst_proc``, wrap at 2^32 (``BCR_MISS_COUNT`` saturates), and never clear on read. The acknowledge comes one cycle after the request. An address not listed and a write to a read-only register are answered with a decode error. No request is acknowledged or stored while ``rst_proc`` is asserted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x000
     - ``TIMING_STATUS``
     - RO
     - status
     - 0
     - Bit 0: ``bcid_locked``. Bit 1: ``slot_valid``. Bits 3 to 2: current slot.
   * - 0x004
     - ``BCR_OFFSET``
     - RW
     - config
     - 0
     - Bits 11 to 0: crossing number loaded by a bunch-counter reset. Values above 3563 are not checked, and the counter then runs past 3563 once before it wraps.
   * - 0x008
     - ``SAMPLE_SLOT``
     - RW
     - config
     - 0
     - Bits 1 to 0: ``clk_proc`` edge at which the ``bcr`` and ``l1a`` pins are taken. 0: the edge that starts slot 1, acting one crossing later as though taken at the edge that ends the pin crossing. 1, 2: the edge that starts slot 1 or 2. 3 acts as 2.
   * - 0x00C
     - ``ORBIT``
     - RO
     - counter
     - 0
     - Orbit count, incremented when the crossing number becomes 0.
   * - 0x010
     - ``BCID``
     - RO
     - counter
     - 0
     - Bits 11 to 0: crossing number of the current crossing.
   * - 0x014
     - ``BCR_COUNT``
     - RO
     - counter
     - 0
     - Bunch-counter resets taken.
   * - 0x018
     - ``BCR_MISS_COUNT``
     - RO
     - counter
     - 0
     - Bunch-counter resets that arrived while locked at a crossing other than the expected one. Saturates.
   * - 0x01C
     - ``L1A_COUNT``
     - RO
     - counter
     - 0
     - Level-1 accepts taken.

A write of ``BCR_OFFSET`` in the same cycle as a crossing start that takes a bunch-counter reset loads the old offset. Reads of the counters while they count return the value before the update, and the order is free.

The pins are registered every cycle. With ``SAMPLE_SLOT`` 1 or 2 the value of that slot is taken in the pin crossing itself. With 0 the value of slot 1 is held for one crossing and taken in the crossing after the pin crossing, the position of a sample at the edge that ends the pin crossing, which itself is never used because the timing receiver changes its outputs there (interface timing chapter, Timing receiver). The value taken in a crossing acts on the crossing after next, whatever the slot, so that the timing that ``proc_timing`` hands to the units one cycle ahead (``tm_early``) comes from registers. A bunch-counter reset taken in crossing N makes crossing N + 2 carry ``BCR_OFFSET`` plus one (0 after 3563), which is the number that N + 2 would have had if N + 1 had carried ``BCR_OFFSET``, so the counting is the same as for a reset that acts on the next crossing. Crossing N + 1 counts on from N. The reset sets ``bcid_locked`` from crossing N + 2 when the counter would have reached ``BCR_OFFSET`` in crossing N + 1 anyway, and clears it otherwise. An accept taken in crossing N sets ``tm.l1a`` during crossing N + 2, whose ``tm.bcid`` is two more than the crossing in which the accept was sampled. The accept latency of the readout absorbs these crossings (``ACCEPT_DELAY`` 3, counted from the pin crossing).
