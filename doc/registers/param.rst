Parameter sets (block 0x0109)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Default
     - Meaning
   * - 0x00
     - ``COMMIT``
     - RW
     - 0
     - Bits 15 to 0: commit sequence number. A write of a number other than the active one makes the shadow set active at the next crossing 0. A write of the active number does nothing. While a commit is pending, a write of the pending number is answered OK and does nothing, and a write of any other number is answered with retry. A read returns the pending number while pending, else the active one.
   * - 0x04
     - ``ACTIVE_SEQ``
     - RO
     - 0
     - Sequence number of the active set.
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - Bit 0 commit pending, bit 1 index of the active set, bits 3 to 2 commit state (0 idle, 1 waiting for crossing 0, 2 draining, 3 copying).
   * - 0x0C
     - ``SWITCH_ORBIT``
     - RO
     - 0
     - Orbit count of the crossing 0 at which the last commit took effect.
   * - 0x10
     - ``COMMIT_COUNT``
     - RO
     - 0
     - Number of commits that took effect, wraps at 2^32.
   * - 0x14
     - ``LOAD_DEFAULTS``
     - WO
     - 
     - Writing 1 loads the default values into the shadow set of every block. Answered with retry while a commit is pending. Repeating it repeats the same load. A read is answered with a decode error.

The set switches at the end of crossing 3563, and the first crossing that carries the new set is crossing 0 of the orbit given by ``SWITCH_ORBIT``. The crossing 0 that a commit reaches depends on when the write of ``COMMIT`` arrives at the ``clk_proc`` register bus (the request input of the block decoder in ``awash_core``), counted in the crossing and slot of ``tm``:

.. list-table::
   :header-rows: 1

   * - Write of ``COMMIT`` on the ``clk_proc`` bus
     - New set from
   * - up to slot 2 of crossing 3562
     - crossing 0 of the next orbit
   * - in crossing 3563
     - crossing 0 of the orbit after the next

The decoder and the block's input register take two cycles, and a commit that reaches ``param_commit`` in the cycle of the switch is taken at once, so slot 2 of crossing 3562 is the last slot that reaches the next crossing 0. The switch also waits while any parameter store has not finished a copy or a load of defaults (``copy_done`` low), and then moves to the first crossing 0 after the store has finished. ``SWITCH_ORBIT`` tells the host which crossing 0 it was. The active sequence number, ``SWITCH_ORBIT`` and ``COMMIT_COUNT`` take their new values one cycle after the switch, from registers loaded at the switch; a read in that cycle is answered with the new values, so every read after the switch sees them. The old set stays untouched for 32 crossings, longer than any crossing stays in the pipeline, and then every block copies the new active set into its shadow set. Until that copy ends the pending bit stays set and writes to any parameter-set register are answered with retry, so a host that updates part of a set always starts from the values in use. The commit state and both sets are kept through a ``clk_proc`` reset. A commit written during a reset of ``clk_proc`` cannot arrive, because the bridge answers domain down.
