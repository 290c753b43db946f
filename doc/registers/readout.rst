Readout (block 0x0108)
----------------------

Block ``0x0108`` on ``clk_proc``. Every request is answered three cycles after it arrives. A read of an undefined offset, or a write to a read-only register, is answered with a decode error and changes nothing. The readout has no parameter-set registers. Configuration registers take their defaults at device configuration and keep their values through ``rst``. Counters are cleared by ``rst`` unless stated otherwise, wrap at 32 bits and are never cleared by a read. ``WINDOW`` is the readout window length, ``E = 8 + 20 * WINDOW`` and ``C`` the derandomizer size in words (15,360).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - ``0x0000``
     - ``ACCEPT_LATENCY``
     - RW
     - config
     - 500
     - bits 9 to 0: crossings from the accepted crossing to the pin crossing of its accept, as defined in the readout chapter (section Accepts). A write below 64 stores 64, a write above ``1024 - ACCEPT_DELAY - PRE - READ_SPAN - 16`` (968 for five samples, 944 for eight) stores that limit, and the read returns the stored value.
   * - ``0x0004``
     - ``BUSY_ON``
     - RW
     - config
     - ``min(16 E, C / 4)``
     - bits 14 to 0: busy rises when fewer words than this are free
   * - ``0x0008``
     - ``BUSY_OFF``
     - RW
     - config
     - ``min(32 E, C / 2)``
     - bits 14 to 0: busy from free space falls when at least this many words are free
   * - ``0x000C``
     - ``STATUS``
     - RO
     - status
     - 5
     - bit 0 busy line; bit 1 busy from free space; bit 2 buffer without ``L + ACCEPT_DELAY + WINDOW`` valid rows; bit 3 derandomizer in its reset handshake; bits 12 to 8 accept-queue entries; bits 19 to 16 lost-record-queue entries
   * - ``0x0010``
     - ``FILL``
     - RO
     - status
     - 0
     - bits 14 to 0: words committed and not yet read
   * - ``0x0014``
     - ``HELD``
     - RO
     - status
     - 0
     - bits 14 to 0: words committed or reserved, ``C`` less the free space
   * - ``0x0018``
     - ``HELD_PEAK``
     - RO
     - status
     - 0
     - bits 14 to 0: highest ``HELD`` since ``rst``
   * - ``0x001C``
     - ``GEOMETRY``
     - RO
     - none
     - ``0x006C_3C00``
     - bits 15 to 0 ``C``; bits 23 to 16 ``E``; fixed by the build, ``0x00A8_3C00`` for eight samples
   * - ``0x0020``
     - ``ACCEPTS``
     - RO
     - counter
     - 0
     - accepts taken since ``rst``, which is also the next event number
   * - ``0x0024``
     - ``LOST``
     - RO
     - counter
     - 0
     - accepts that became lost records or were dropped
   * - ``0x0028``
     - ``DROPPED``
     - RO
     - counter
     - 0
     - lost accepts that found the lost-record queue full and left no record
   * - ``0x002C``
     - ``TOO_OLD``
     - RO
     - counter
     - 0
     - records with the too-old status
   * - ``0x0030``
     - ``RECORDS``
     - RO
     - counter
     - 0
     - records committed to the derandomizer, of every kind
   * - ``0x0034``
     - ``FLUSHED``
     - RO
     - counter
     - 0
     - accepts discarded from the accept queue and the builder by a ``clk_eth`` reset
   * - ``0x0038``
     - ``SENT``
     - RO
     - counter
     - 0
     - events whose last word left on ``clk_eth`` without filler; cleared by a ``clk_eth`` reset, not by ``rst``
   * - ``0x003C``
     - ``TRUNCATED``
     - RO
     - counter
     - 0
     - events completed with filler after a ``clk_proc`` reset; cleared by a ``clk_eth`` reset, not by ``rst``
   * - ``0x0040``
     - ``CAPTURE_MASK``
     - RW
     - config
     - 7
     - bit 0 vetoed, bit 1 late, bit 2 saturated: classes of selected candidates that are captured
   * - ``0x0044``
     - ``CAPTURE_ARM``
     - RW
     - config
     - 0
     - bits 7 to 0: a write of a value other than the stored one stores it, clears ``CAPTURE_STATUS`` and ``CAPTURE_MISSED`` and arms the capture; a write of the stored value does nothing
   * - ``0x0048``
     - ``CAPTURE_STATUS``
     - RO
     - status
     - 0
     - bits 6 to 0 records stored (0 to 64); bit 8 armed; bit 9 full
   * - ``0x004C``
     - ``CAPTURE_MISSED``
     - RO
     - counter
     - 0
     - flagged candidates not recorded while armed and not full
   * - ``0x1000`` to ``0x17FC``
     - ``CAPTURE_DATA``
     - RO
     - none
     - 
     - word ``(offset - 0x1000) / 4`` of the capture memory, record ``r`` at words ``8 r`` to ``8 r + 7``

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of ``ACCEPT_LATENCY`` while accepts are queued
     - An accept uses the value stored when its row, crossing number and deadline are computed, one cycle after its ``tm_in.first``, and keeps them while it is queued. The hold on ``fresh`` is compared with the new value from the next cycle.
   * - Write of ``BUSY_ON`` or ``BUSY_OFF`` while the busy term changes
     - The comparison of the next cycle uses the new value. ``BUSY_OFF`` below ``BUSY_ON`` lets busy from free space follow ``BUSY_ON`` alone.
   * - Read of a counter while it counts
     - The read returns the value before or after the increment of that cycle. ``SENT`` and ``TRUNCATED`` count toggles that cross from ``clk_eth`` and lag the end of an event by up to five ``clk_proc`` cycles.
   * - Read of ``FILL``, ``HELD`` or ``STATUS`` while events move
     - The read returns a value of the last few cycles. The fields of one read are not taken in one cycle.
   * - Repeated write of ``CAPTURE_ARM`` after a time-out
     - Does nothing, because the value is already stored, so records taken in between are kept.
   * - Write of ``CAPTURE_ARM`` while a record is being written
     - The record in progress is abandoned and the count restarts at zero.
   * - Read of ``CAPTURE_DATA`` while that record is being written
     - A word written before the read reaches the memory is returned new, a word written after it old, and a word written in the cycle in which the read reaches the memory is returned new. A record is complete once ``CAPTURE_STATUS`` counts it.
   * - Write of ``CAPTURE_MASK`` during a crossing
     - Takes effect from the next crossing that the capture examines.
   * - Request while ``rst`` is asserted
     - Not answered by the readout and no register changes. The bridge or the block decoder answers it.
