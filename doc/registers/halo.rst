Halo links (block 0x0105)
-------------------------

Per-link registers repeat every 4 bytes for links 0 to 5. An offset for link 6 or 7 and every offset not listed are answered with a decode error, and so is a write to a read-only register. Every request is answered three cycles after it reaches the block.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Kind
     - Default
     - Meaning
   * - 0x00
     - ``LINK_ENABLE``
     - RW
     - config
     - 0x3F
     - Bits 5 to 0: link enable. A disabled link sends idle, drops out of data mode at once and gives ``halo_valid`` low. Enabling a link starts its scan at the next crossing.
   * - 0x04
     - ``TARGET``
     - RW
     - config
     - 5
     - Bits 3 to 0: ``halo_target`` in crossings. The codes of crossing N leave the block at the local crossing at which ``ecal`` of crossing N was presented, plus this value. The default is the smallest value that a cable of zero length accepts, and it covers cables up to about 1.6 ns. A longer cable needs a larger value. With 0, ``halo_tag`` is never valid.
   * - 0x08
     - ``HALF_EYE``
     - RW
     - config
     - 42
     - Bits 6 to 0: half a bit period in delay taps, used when the scan finds only one edge of the eye.
   * - 0x10 to 0x24
     - ``THRESHOLD1`` to ``THRESHOLD6``
     - RW
     - set
     - 9, 18, 36, 72, 144, 288
     - Bits 11 to 0: ``halo_threshold[1..6]``. A write while a commit is pending is answered with retry.
   * - 0x40 + 4l
     - ``STATUS``
     - RO
     - status
     - 0
     - Bits 2 to 0 state (0 off, 1 scan, 2 centre, 3 lock, 4 marker, 5 ready, 6 data, 7 restart), bit 3 alignment refused because the target cannot be met, bit 4 ``dly_cflag``, bits 14 to 8 delay tap, bits 19 to 16 word offset, bits 25 to 20 arrival crossing ``m``, bits 29 to 26 whole-crossing delay ``d``, bit 30 line lost (no transition for 16 crossings).
   * - 0x60 + 4l
     - ``INVALID``
     - RO
     - counter
     - 0
     - Crossings with a valid ``halo_tag`` for which the link gave ``halo_valid`` low. Wraps at 2^32.
   * - 0x80 + 4l
     - ``DROPS``
     - RO
     - counter
     - 0
     - Exits from data mode on a control word or a code error (code 7, or on links 1 and 3 a nonzero unused position). Saturates at 65535.
   * - 0xA0 + 4l
     - ``ALIGN_FAILS``
     - RO
     - counter
     - 0
     - Scans without a usable tap, lock failures, losses of alignment outside data mode, and restarts in the ready state on a control word without the ready bit after data was sent. Saturates at 65535.
   * - 0xC0 + 4l
     - ``DELAY_ERRORS``
     - RO
     - counter
     - 0
     - Orbit markers whose arrival would need a negative delay, and target changes that made an aligned link fail. Saturates at 65535.
   * - 0xE0 + 4l
     - ``DATA_ENTRIES``
     - RO
     - counter
     - 0
     - Entries into data mode. Saturates at 65535.
   * - 0x100 + 4l
     - ``LOSSES``
     - RO
     - counter
     - 0
     - Losses of the line: times that bit 30 of ``STATUS`` was set. Saturates at 65535.

The threshold registers are a parameter set. Writes and reads go to the shadow set, and the data of each crossing uses the set named by its tag. The configuration registers take effect when written. Sets, configuration registers and counters keep their values through a ``clk_proc`` reset and take their defaults only at configuration of the device.

Requests that meet the logic:

- The six ``INVALID`` counts are kept in a small memory that one sequencer updates, one link per cycle, so every link is visited every six cycles. A read returns every crossing except at most the last two, which are counted at the next visit and never lost. The order with a counting crossing is therefore free.
- The five event counters are kept in a small memory of 32 entries that one sequencer visits in turn, bumping one counter per cycle. A register read takes the memory in the cycle after the request, and the sequencer waits for that cycle. A read returns the count of the events already written, and an event raised in the same cycle is counted afterwards. Every event is counted once, because events of one counter are at least an orbit marker, a receiver scan or, for ``LOSSES``, 17 crossings (51 cycles) apart, more than the 32 cycles of a visit round and the cycles lent to register reads.
- A write to ``TARGET`` is taken at the end of the next slot 0 and acts on the crossing edge that follows, where the ``halo_target`` port, ``halo_tag`` and the codes change together. A read that follows the write returns the new value at once. An aligned link whose arrival no longer fits leaves data mode, sets bit 3 of ``STATUS`` and is counted in ``DELAY_ERRORS``.
- A write to ``LINK_ENABLE`` acts in the cycle in which it is answered and a repeated write of the same value changes nothing.
- A threshold write during a commit is refused with retry, so it never meets the copy of the active set into the shadow set.
