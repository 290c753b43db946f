Latency
=======

The latency from the ADC pins to the trigger pins is a fixed number of crossings. Every stage works on whole crossings, and no stage's delay depends on its alignment or reset history: the ADC receiver assigns words to crossings by a configured reference offset, the halo receivers delay each link to a configured target, and slot 0 of both processing clocks is tied to the bunch clock edge by the divider phase check.

A crossing ``c`` starts at the rising edge of the bunch clock at the FPGA pin. The table gives the delay of each stage in crossings from the crossing-rate bus at its input to the one at its output, for the default reference offset (0) and lane delay (0) and the default halo delay target (5, cables up to 1.6 ns).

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
     - 2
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
     - 5 (the delay target)
   * - Gather and veto
     - ``gather_veto``
     - 2
   * - Tile sum, trigger word and transmit
     - ``trigger_out``
     - 1 and one slot

Slot 0 starts at the bunch clock edge, and the edge clock samples a lane every 2.079 ns from it. The IDDRX2F presents the four bits of a ``clk_proc`` cycle in the next cycle, so the bit taken at edge ``n`` after the bunch clock edge lies at bit time ``n + 4`` at its outputs. The first edge at or after the first bit of a word follows it by ``a`` (0 to 2.079 ns). Over the 3.175 ns of the DELAYF the frame lane is stable at that edge for delays below ``a`` and at the next edge for delays from ``a`` to ``a + 2.079`` ns or the end of the line, and the aligner keeps the longer run, the first on a tie. It therefore keeps the first edge when ``a >= 3.175 - a``, and the sampling edge lies 1.59 to 3.67 ns after the first bit, to within a tap. A word whose first bit starts 0 to 7 ns after the bunch clock edge is taken at edge 1 to 5 and has its word start ``s`` at bit time 5 to 9 of local crossing ``c``, inside the window of the default reference offset and clear of its margin positions.

``ecal`` of crossing ``c`` is on its bus during crossing ``c + 11``. Crossing selection runs in parallel with the halo path and its candidates wait in ``gather_veto`` for the halo codes of the same crossing. The trigger word of crossing ``c`` starts on ``trig_d`` in slot 1 of crossing ``c + 19`` and its first bit leaves the pin 20.8 ns into that crossing. The halo word of crossing ``c`` starts on ``halo_d`` in slot 0 of crossing ``c + 13``, because the halo encoder registers ``ecal`` twice on arrival and compares over the following three slots. These are the constants ``TRIG_LATENCY`` (19) and ``HALO_TX_LATENCY`` (13) of the package, against which the top-level testbench checks every word.

From the first bit of an ADC word to the first bit of its trigger word the latency is therefore 19 crossings plus 20.8 ns less the phase of the ADC word. At the default reference offset a word whose first bit falls 0 to 12.9 ns after the edge is taken at edge 7 or earlier (at the margin position ``s = 11`` from about 10.9 ns) and stays in crossing ``c``, so its latency is 19.3 to 19.8 crossings. A word that starts later than about 13 ns has its word start at bit time 12 or later and belongs to crossing ``c + 1``. Measured from the bunch clock edge it is 494.9 ns against the limit of 20 crossings (499.0 ns), a margin of 4.1 ns.

Front-end pipeline
------------------

Every front-end unit registers its inputs on arrival and drives its outputs from flip-flops. Its slot decodes come from slot rings reloaded from its own copy of ``tm``, which needs no extra delay in any of them, so ``TM_DELAY_ADC``, ``TM_DELAY_PED`` and ``TM_DELAY_FILTER`` of ``awash_core`` are 0. The whole front end spends one crossing (three ``clk_proc`` cycles) on these registers, all of it in ``pedestal_baseline``. ``timing_calib`` receives the filter outputs a whole crossing later in the same slot, so ``TM_DELAY_CALIB`` stays 0.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers for the pipeline rules
     - Cycles added
   * - ``adc_frontend``
     - input registers of ``tm``, ``param_ctl``, ``cleaner_locked``, ``dly_cflag`` and the register request, which the slot rings and the word path absorb in the same slots
     - 0
   * - ``pedestal_baseline``
     - input registers of the codes and the tag (slot 0), a wait stage for ``a - p`` and ``sat``, and ``table_pipe`` after the block RAM output register
     - 3
   * - ``filter_bank``
     - input registers of the samples and the tag; the newest sample goes straight into the operand register of its tap-4 multiplier, so the window keeps its slots
     - 0

Registers of the trigger units
------------------------------

Every signal between the trigger units leaves from a register and is registered again on arrival. Where a unit had a cycle to spare inside the crossing, the registers fit in it, and its crossing-rate bus keeps its crossing. The table counts the ``clk_proc`` cycles that each unit adds from its input bus to its output, against the structure without these registers. Every added stage is a whole crossing, so the slot phase of the data never moves, and each unit runs on a timing copy without delay (``TM_DELAY_CALIB``, ``TM_DELAY_HALO``, ``TM_DELAY_GATHER`` and ``TM_DELAY_TRIGGER`` are 0 in ``awash_core``). The units make their own slot copies from ``tm.slot`` (``slot``) a cycle ahead of use. A delay of 3 would give the same slots and would only move ``tm.bcid_locked`` in ``trigger_out`` by a crossing.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``TM_DELAY``
     - Cycles added
     - Registers on arrival
   * - ``timing_calib``
     - 0
     - 0 (``ecal`` 2 crossings, ``cand`` 4)
     - ``filt_*`` and the set in every group (``filt_ed`` a cycle later, as the filter loads it), the table write ports in every group, ``param_ctl``, ``rst``; ``ecal`` and ``cand`` of channel ``3g + 2`` leave a cycle after the others
   * - ``halo_links``, transmit
     - 0
     - 3 (``ecal`` to ``halo_d``, 1 to 2 crossings)
     - ``ecal`` and ``ecal_tag`` through ``ecal_pipe`` and ``tag_pipe`` (``ecal[3g + 2]`` without it), ``ecal`` again before the encoder, the thresholds of the set
   * - ``halo_links``, receive
     - 0
     - 3 (through the default target, 4 to 5)
     - ``tm.slot``, ``param_ctl``, ``rst``, the crossing reference in every receiver
   * - ``gather_veto``
     - 0
     - 0 (halo codes to ``result`` 2 crossings)
     - ``ecal``, ``cand`` and the tag through ``_pipe`` registers (channels ``3g + 2`` without them), the halo bus in every veto unit, ``halo_tag``, ``halo_target``, ``param_ctl``, ``rst``
   * - ``trigger_out``
     - 0
     - 0 (``result`` to the word 1 crossing)
     - ``result``, ``result_tag``, ``adc_aligned``, ``tm.bcid_locked``, ``rst``; on ``clk_link`` ``slot_link``, ``slot_link_valid`` and ``link_holdover``

The path from ``filt_*`` to ``trig_d`` grows by 3 cycles, one crossing, because the default target grows from 4 to 5 with the halo transmit path, and the path from ``filt_*`` to ``halo_d`` by the same crossing. ``gather_veto`` needs a target of at least 4 instead of 3, which the default meets. Both hand-offs to ``clk_link`` stay in the same slots. The ``clk_link`` arrival registers of ``trigger_out`` add no cycle, because the slot count and the take strobe are set a cycle ahead from them, so the word is still taken in link slot 0 and ``TRIG_LATENCY`` is unchanged.

Cable and lane settings
-----------------------

The halo cable is excluded from the limit. The default target of 5 receives cables up to 1.6 ns (see the halo chapter). A longer cable needs a larger delay target, set by the host in whole crossings, and each crossing of target adds one crossing to the latency of every board and about 25 ns of cable. With the default target the latency is at most 19.8 crossings, for an ADC word that starts at the bunch clock edge, so a target of 6 gives 20.8 crossings and exceeds the limit by the crossing of cable delay that it takes up. The limit therefore holds for halo cables up to 1.6 ns, and it holds for longer ones only if the crossing of target that a cable takes up is counted as cable. This is listed as an open point. A lane delay (0 to 3 crossings) compensates an ADC lane that arrives earlier than the others and adds its value to that lane only. A reference offset of 10 or more moves the crossing boundary of the ADC words and adds one crossing per 12 bit times (see the front-end chapter).

What keeps the latency fixed
----------------------------

- The ADC and link PLLs are locked to the bunch clock, and both divider phases are checked against their PLL's 40.079 MHz output, so slot 0 starts at the bunch clock edge after every lock.
- The ADC receiver assigns a word to a crossing by the position of its first bit against the reference offset, never by the order in which lanes align. A word start that falls at the edge of the reference window is flagged, so the offset can be moved away from it.
- Each halo receiver measures the arrival of the orbit marker and sets its delay line to the target. An arrival later than the target is refused and reported, and never accepted with another latency.
- The trigger links start data at an orbit boundary, and the bunch counter is aligned by the bunch-counter reset.
- Parameters and configuration survive a reset of ``clk_proc``, so the latency after a recovery is the same as before it.

Readout
-------

The readout is a sink of the pipeline and adds nothing to the latency above. Its own latencies are counted from the pins as well: an accept on the ``l1a`` pin ``ACCEPT_LATENCY`` crossings after a crossing reads the samples of that crossing, and the three crossings that the accept needs from the pin to ``tm.l1a`` are taken off inside the unit (``ACCEPT_DELAY``). The taps of the readout may arrive at any cycle of their crossing, because the latency buffer writes them by their tags.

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
   * - busy flip-flop for the free-space and refill terms
     - 1 ``clk_proc``
     - none, ``rst`` raises busy at once, past the flip-flop
