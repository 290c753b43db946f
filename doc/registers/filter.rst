Matched filters (block 0x0103)
------------------------------

Block 0x0103 holds the filter coefficients of the 20 channels, all in the parameter set. A write reaches the shadow set and a read returns it. A write while a commit is pending, or while the unit loads defaults, is answered with retry and changes nothing. Bits 31 to 18 are ignored on write, and a read returns the coefficient sign-extended to 32 bits. An address not listed is answered with a decode error. The acknowledge comes three cycles after a write and five cycles after a read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Set or config
     - Default
     - Meaning
   * - 0x1000 + 0x40 i + 4 k
     - ``COEF_E[i][k]``, i = 0 to 19, k = 0 to 4
     - RW
     - set
     - ``DEF_COEF_E[k]``
     - Bits 17 to 0: ``cE[k]`` of channel ``i``, signed Q5.12, applied to ``s(N-2+k)``.
   * - 0x1014 + 0x40 i + 4 k
     - ``COEF_ET[i][k]``, i = 0 to 19, k = 0 to 4
     - RW
     - set
     - ``DEF_COEF_ET[k]``
     - Bits 17 to 0: ``cEt[k]`` of channel ``i``, signed Q5.12.
   * - 0x1028 + 0x40 i + 4 k
     - ``COEF_ED[i][k]``, i = 0 to 19, k = 0 to 4
     - RW
     - set
     - ``DEF_COEF_ED[k]``
     - Bits 17 to 0: ``cEd[k]`` of channel ``i``, signed Q5.12.

Offsets 0x103C + 0x40 i and every offset outside 0x1000 to 0x14FC are not registers.

Outcomes of colliding requests
------------------------------

The coefficients of both sets are kept twice: in one block RAM that serves register reads and the bank copy, and in LUT RAM next to the multipliers. Every write reaches both copies, the LUT RAM one cycle after the block RAM.

After ``copy_start`` the 300 coefficients of the active set are copied into the shadow set, one per cycle, and ``copy_done`` stays low until the last one is written, 304 cycles after ``copy_start`` if no register read intervenes. A register read during the copy takes the block RAM port for one cycle and delays the copy by one cycle. It returns the shadow value before or after the copy of that entry.

A load-defaults command writes the 300 defaults into the shadow set, one per cycle. Writes in that time are answered with retry. Reads are answered and return the old or the default value of their entry.
