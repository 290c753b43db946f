Gather and veto (block 0x0106)
------------------------------

Block 0x0106 holds the parameter set of the gather crossbar and veto and its status. Writes and reads of set registers go to the shadow set. A write to the set while a commit is pending is answered with retry, a write to a read-only register or an unlisted address with a decode error. ``copy_start`` and the load-defaults command complete in the cycle they arrive, so ``copy_done`` of this block is always high. The acknowledge comes four cycles after the request.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x00
     - ``VETO_THRESHOLD``
     - RW
     - set
     - 80
     - Bits 11 to 0: least selected energy that can be vetoed.
   * - 0x04
     - ``ISO_RATIO``
     - RW
     - set
     - 2
     - Bits 3 to 0: isolation ratio, Q0.4. A candidate is isolated when 16 times the neighbor sum is at most ``ISO_RATIO`` times its energy.
   * - 0x10 + 4 c
     - ``HALO_VALUE[c]``, c = 0 to 6
     - RW
     - set
     - 0, 13, 25, 51, 102, 204, 407
     - Bits 11 to 0: neighbor energy that a received halo code ``c`` stands for.
   * - 0x40
     - ``STATUS``
     - RO
     - status
     - 0
     - Bit 0: ``halo_target`` is below 4, the least delay that the own data can meet, and 4 is used.
   * - 0x44
     - ``TAG_MISMATCH``
     - RO
     - counter
     - 0
     - Crossings in which the halo tag and the own tag are both valid and name different crossings. Wraps at 2^32, not cleared by ``rst_proc``. A read returns the count at the cycle of the request, so a read during an increment returns the value before or after it.
