Timing and calibration (block 0x0104)
-------------------------------------

Block 0x0104 holds the parameter set of timing and calibration. Every register belongs to the set, so a write reaches the shadow set and a read returns it. A write while a commit is pending is answered with retry and changes nothing. Unused bits are ignored on write. An address not listed, including 0x050 to 0x07C, is answered with a decode error. The acknowledge comes four cycles after the request: the table reads and the default flags are registered before the answer multiplexer.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x000 + 4 i
     - ``GAIN[i]``, i = 0 to 19
     - RW
     - set
     - 4096
     - Bits 17 to 0: gain of channel ``i``, unsigned Q6.12. Reads return bits 31 to 18 as zero.
   * - 0x080 + 4 b
     - ``SHAPE_RATIO[b]``, b = 0 to 15
     - RW
     - set
     - ``DEF_SHAPE_RATIO[b]``
     - Bits 17 to 0: spike ratio ``r[b]`` of timing bin ``b``, signed Q5.12. Reads return the value sign-extended to 32 bits.
   * - 0x0C0
     - ``CAND_THRESHOLD``
     - RW
     - set
     - 9
     - Bits 11 to 0: least selected energy of a candidate.
   * - 0x0C4
     - ``EARLY_BIN``
     - RW
     - set
     - 5
     - Bits 3 to 0: ``bin(N+1)`` below this value makes the early case of crossing ``N``.
   * - 0x0C8
     - ``LATE_BIN``
     - RW
     - set
     - 10
     - Bits 3 to 0: a scintillation-shaped candidate with ``bin(N)`` at or above this value is late.
   * - 0x0CC
     - ``SAT_ENERGY``
     - RW
     - set
     - 4095
     - Bits 11 to 0: calibrated energy of a crossing whose window saturates.

Outcomes of colliding requests
------------------------------

Gains and ratios of both sets are held in LUT RAM, and every channel group keeps its own copy of its three gains and of the ratio table for the data path. A register write reaches every copy in the same access. After ``copy_start`` the shadow copies are refilled from the active set, one gain and one ratio in each cycle that is free of register traffic, 20 such cycles in all, and ``copy_done`` stays low until the last entry is written. Each register access pauses the refill for four cycles.

A load-defaults command sets the four scalars at once and marks every gain and ratio of the shadow set as waiting for its default. A read of a marked entry returns the default. A register write to a marked entry clears the mark and is kept, and the refill writes the default only into entries that are still marked.

A read while a commit is pending returns the shadow value before or after the copy, depending on whether the copy has reached the entry.

A commit that follows a load of defaults waits for the refill, because ``copy_done`` stays low until the refill has passed every entry and ``param_commit`` switches the set only while every ``copy_done`` is high. The switch then moves to a later orbit.
