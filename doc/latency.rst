Latency
=======

The latency from the ADC pins to the trigger pins is a fixed number of crossings. Every stage works on whole crossings, and no stage's delay depends on its alignment or reset history: the ADC receiver assigns words to crossings by a configured reference offset, the halo receivers delay each link to a configured target, and slot 0 of both processing clocks is tied to the bunch clock edge by the divider phase check.

A crossing ``c`` starts at the rising edge of the bunch clock at the FPGA pin. The table gives the delay of each stage in crossings from the crossing-rate bus at its input to the one at its output, for the default reference offset (0) and lane delay (0) and the default halo delay target (4, a zero-length cable).

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Crossings
   * - ADC gearbox, word and crossing alignment
     - ``adc_frontend``
     - 3
   * - Pedestal, baseline, saturation
     - ``pedestal_baseline``
     - 1
   * - Filter window after the centre sample
     - ``filter_bank``
     - 2
   * - Multiply and accumulate
     - ``filter_bank``
     - 2
   * - Calibration, energy before selection
     - ``timing_calib``
     - 2
   * - Halo encode, transmit, receive, align and decode
     - ``halo_links``
     - 4 (the delay target)
   * - Gather and veto
     - ``gather_veto``
     - 2
   * - Tile sum, trigger word and transmit
     - ``trigger_out``
     - 1 and one slot

The ADC word of crossing ``c`` reaches the IDDRX2F outputs at bit time 8 or 9 of local crossing ``c`` when its first bit starts up to 7 ns after the bunch clock edge, and ``ecal`` of crossing ``c`` is on its bus during crossing ``c + 10``. Crossing selection runs in parallel with the halo path and its candidates wait in ``gather_veto`` for the halo codes of the same crossing. The trigger word of crossing ``c`` starts on ``trig_d`` in slot 1 of crossing ``c + 17`` and its first bit leaves the pin 20.8 ns into that crossing. The halo word of crossing ``c`` starts on ``halo_d`` in slot 0 of crossing ``c + 11``. These are the constants ``TRIG_LATENCY`` (17) and ``HALO_TX_LATENCY`` (11) of the package, against which the top-level testbench checks every word.

From the first bit of an ADC word to the first bit of its trigger word the latency is therefore 17 crossings plus 20.8 ns less the phase of the ADC word, between 16.9 and 17.9 crossings for a word whose first bit falls within the crossing after the edge. The specification's limit of 20 crossings leaves a margin of 2.1 crossings.

Cable and lane settings
-----------------------

The halo cable is excluded from the limit. A longer cable needs a larger delay target, set by the host in whole crossings, and each crossing of target adds one crossing to the latency of every board. A lane delay (0 to 3 crossings) compensates an ADC lane that arrives earlier than the others and adds its value to that lane only. A reference offset of 10 or more moves the crossing boundary of the ADC words and adds one crossing per 12 bit times (see the front-end chapter).

What keeps the latency fixed
----------------------------

- The ADC and link PLLs are locked to the bunch clock, and both divider phases are checked against their PLL's 40.079 MHz output, so slot 0 starts at the bunch clock edge after every lock.
- The ADC receiver assigns a word to a crossing by the position of its first bit against the reference offset, never by the order in which lanes align. A word start that falls at the edge of the reference window is flagged, so the offset can be moved away from it.
- Each halo receiver measures the arrival of the orbit marker and sets its delay line to the target. An arrival later than the target is refused and reported, and never accepted with another latency.
- The trigger links start data at an orbit boundary, and the bunch counter is aligned by the bunch-counter reset.
- Parameters and configuration survive a reset of ``clk_proc``, so the latency after a recovery is the same as before it.

Readout
-------

The readout is a sink of the pipeline and adds nothing to the latency above. Its own latencies are counted from the pins as well: an accept on the ``l1a`` pin ``ACCEPT_LATENCY`` crossings after a crossing reads the samples of that crossing, and the two crossings that the accept needs from the pin to ``tm.l1a`` are taken off inside the unit (``ACCEPT_DELAY``). The taps of the readout may arrive at any cycle of their crossing, because the latency buffer writes them by their tags.

The readout takes ``tm`` from its timing copy with ``TM_DELAY_READOUT`` 0. Any other value moves ``tm.first``, ``tm.l1a`` and the crossing numbers together and leaves the accepted crossing unchanged, so the unit needs no particular delay. The pipeline registers added to the readout for timing lie off the trigger path and are counted here against the limits of the readout chapter:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Limit that covers it
   * - arrival and pipeline registers of the ADC, sample and result taps
     - 2 ``clk_proc``
     - rows are written by tag; results may arrive 1 to 31 crossings after their saturation flags
   * - comparison of the result with its saturation entry (``result_q``)
     - 1 ``clk_proc``
     - the same
   * - arrival register of ``tm``
     - 1 ``clk_proc``
     - the accept is taken at ``tm_in.first``; the deadline counts whole crossings
   * - word select in two steps and the write register of the builder
     - 3 ``clk_proc``
     - ``READ_SPAN`` (last row at most 90 and 153 cycles after the age check against 105 and 177)
   * - write pipeline of the derandomizer
     - 1 ``clk_proc``
     - none, a committed event reaches the read side one cycle later
   * - bank select in two steps on the read side
     - 1 ``clk_eth``
     - none, the read side runs ahead of the gigabit link
   * - busy flip-flop
     - 1 ``clk_proc``
     - busy rises in the cycle after ``rst``
