Board and clock supervisor (block 0x0000)
-----------------------------------------

Block 0x0000 is served by ``clock_supervisor`` on ``clk_eth``. It has no parameter set and no configuration register. Its counters and status are cleared only when the Ethernet PLL loses lock (which includes power-on), never by a register command. Counters saturate at 0xFFFFFFFF and never clear on read. The acknowledge comes four cycles after the request. An address not listed, a write to a read-only register and a read of ``COMMAND`` are answered with a decode error. Reads of a counter while it counts return the value before or after the increment, and the order is free.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x000
     - ``BOARD_ID``
     - RO
     - constant
     - 0x41575348
     - Board identifier.
   * - 0x004
     - ``VERSION``
     - RO
     - constant
     - 0x00010000
     - Bits 31 to 16 major, bits 15 to 0 minor version of the image.
   * - 0x008
     - ``STATUS``
     - RO
     - status
     - 0
     - Bits 2 to 0: recovery state (0 start, 1 waiting for a stable bunch clock, 2 PLL reset, 3 waiting for PLL and cleaner lock, 4 switching back, 5 divider syncs, 6 running, 7 lock failed). Bit 4: bunch clock present. Bits 5, 6, 7: ADC, link and holdover PLL locked. Bit 8: jitter cleaner locked. Bit 9: bridge on the holdover PLL. Bit 10: left divider sync done. Bit 11: right divider sync done. Bit 12: ``clk_proc`` logic out of reset. Bit 13: ADC lanes aligned. Bit 14: trigger output running. Bits 13 and 14 read 0 while bit 12 is clear. Bit 15: lock time-out, set when the PLLs or the cleaner have not locked 20 ms after a PLL reset, cleared when they have. Bit 16: lock failed, set when the PLLs are still unlocked after the last retry. Bits 18 and 17: PLL retries made in the current or last recovery.
   * - 0x00C
     - ``BUNCH_LOSS_COUNT``
     - RO
     - counter
     - 0
     - Losses of the bunch clock.
   * - 0x010
     - ``ADC_UNLOCK_COUNT``
     - RO
     - counter
     - 0
     - Falling edges of the ADC PLL lock, including those caused by the supervisor's own PLL reset. The PLL is held in reset from configuration until the first attempt of the start-up sequence, so start-up adds nothing unless it retries the PLL reset or loses the bunch clock after a lock.
   * - 0x014
     - ``LINK_UNLOCK_COUNT``
     - RO
     - counter
     - 0
     - Falling edges of the link PLL lock, counted the same way.
   * - 0x018
     - ``HOLD_UNLOCK_COUNT``
     - RO
     - counter
     - 0
     - Falling edges of the holdover PLL lock.
   * - 0x01C
     - ``CLEANER_UNLOCK_COUNT``
     - RO
     - counter
     - 0
     - Falling edges of the jitter cleaner lock input.
   * - 0x020
     - ``DIVIDER_RETRY_COUNT``
     - RO
     - counter
     - 0
     - Divider syncs repeated because the phase was wrong or the check did not answer, both sides together.
   * - 0x024
     - ``LOCK_TIMEOUT_COUNT``
     - RO
     - counter
     - 0
     - Recoveries in which the lock time-out was reached.
   * - 0x028
     - ``LAST_RECOVERY``
     - RO
     - status
     - 0
     - ``clk_eth`` cycles (8 ns) from the start of the stable-clock wait to the release of ``rst_proc``, for the last completed recovery. The start-up sequence counts as a recovery, so from the first release of ``rst_proc`` the register holds its duration. Saturates.
   * - 0x02C
     - ``COMMAND``
     - WO
     - command
     - 0
     - Bit 0: reset ``clk_proc`` logic (ignored unless running). Bit 1: reset ``clk_link`` logic. Bit 2: reset ``clk_eth`` logic except the supervisor. Bit 3: restart the recovery sequence (ignored unless running or in the lock-failed state). Several bits may be set together. A repeated write repeats the reset, which leaves the same state.
   * - 0x030
     - ``PLL_RETRY_COUNT``
     - RO
     - counter
     - 0
     - PLL resets repeated after a lock time-out.
