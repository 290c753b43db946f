Verification
============

The top-level testbench runs ``awash_top`` in Verilator with the behavioral ECP5 models of ``rtl/sim/ecp5`` and drives only the device pins. Every trigger word and every halo word that the board sends is captured at the pins and compared bit for bit with the bit-exact model, aligned by the fixed latency. One command builds, generates the stimulus, runs every test, compares and prints a closing line ``N passed, N failed``:

.. code-block:: none

   python3 tests/tb/run.py --short      # CI
   python3 tests/tb/run.py --long       # full-length runs, outside CI
   python3 tests/tb/run.py --short --selftest

A test that cannot pass yet is listed with its reason in ``tests/tb/known_misses.txt``. It still runs, is reported as a known miss with that reason and is counted on a line of its own, and a listed test that passes fails the run until it is taken off the list. The command exits non-zero on any other failure and on anything that could not run: a missing tool, source, model, latency constant or output file counts as a failure, never as a skip. Build products and run folders go to ``build/tb/``, or to the folder given with ``--build-dir``. ``--rtl-dir`` builds a copy of ``rtl/`` instead of the working tree, ``--only`` selects tests, ``--with-moved`` adds to a short run the tests that CI leaves to the long run, and ``--reuse`` runs the binary of the last build without building again. Each run folder keeps the exact simulator command (``command.txt``), the captured words, the expected words, the compare report (``compare.txt``) and a log of the board's state (``status.txt``).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tests/tb/tb_top.sv``
     - pin drivers, crossing sequencer, stimulus reader, ADC serializers, neighbor and trigger receivers
   * - ``tests/tb/tb_dut.sv``
     - ``awash_top`` with its pins mapped to the testbench, the two probes of the baseline learning window, a status probe that is only logged, a probe that writes the power-up values of data registers without a reset, the ADC input registers and ``ecal_pipe`` of ``gather_veto`` (``power_up_values.txt``), and an optional dump of the data-path buses (``+dump_adc_orbit=N +dump_adc_count=N``)
   * - ``tests/tb/tb_neighbor.sv``
     - neighbor end of one halo link: cable delay, receiver, handshake, transmitter
   * - ``tests/tb/tb_link_rx.sv``
     - bit recovery from an output pin and word alignment on control words
   * - ``tests/tb/stimulus.py``
     - seeded ADC codes, neighbor data words and accepts
   * - ``tests/tb/expect.py``
     - model inputs from what the neighbors actually sent, and the expected words
   * - ``tests/tb/compare.py``
     - word-by-word check of one run
   * - ``tests/tb/tb_host.sv``
     - host and PHY on the RGMII, MDIO and PHY reset pins, with its own drifting receive clock, playing a host script and logging every frame of the board
   * - ``tests/tb/host.py``, ``tests/tb/host_tests.py``, ``tests/tb/registers.py``
     - host scripts and the checks of their answers, and the register map read from the register chapters
   * - ``tests/tb/fault_tests.py``
     - host scripts, checks and planted read values of the tests with faults on the ADC and halo pins, the ADC lane delays and the capture
   * - ``tests/tb/power_up_tests.py``
     - host script and checks of the power-up tests: every register read right after configuration against its documented default, the counters that move during start-up against the pins, and the values of ``power_up_values.txt``, which must differ from seed to seed
   * - ``tests/tb/selftest/tb_dut_replay.sv``
     - stand-in for the board that replays expected words, used only to check the testbench

Pins and time base
~~~~~~~~~~~~~~~~~~

Crossing ``k`` of the testbench starts at the rising edge of the bunch clock, ``1 ns + k * 24.9507 ns``. Edge times are computed from ``k`` every crossing, so no rounding error accumulates. The sequencer keeps counting while the bunch clock pin is held low, and every other time base refers to it.

.. list-table::
   :header-rows: 1

   * - Pin
     - Drive
   * - ``bunch_clk_p``
     - 40.079 MHz, 50 % duty, held low during a clock stop, and during a gap (``+gap_at``, ``+gap_len``, in crossings) that leaves ``cleaner_lock`` high
   * - ``osc_125``
     - 125 MHz + 30 ppm, free running
   * - ``rgmii_rxc``
     - 125 MHz - 40 ppm, free running, ``rgmii_rx_ctl`` low
   * - ``adc_lane_p[19:0]``
     - ADC code of crossing ``k``, MSB first, 12 bits at 481 Mb/s, first bit at ``k`` plus the lane phase, optionally with bit ``5 n mod 12`` inverted in the ``n``-th of chosen crossings on chosen lanes (``+data_error_mask``, ``+data_error_at``, ``+data_error_step``, ``+data_error_count``)
   * - ``adc_lane_p[22:20]``
     - frame word ``111111000000`` with the same phase as the data lanes, optionally with one bit inverted in chosen crossings (``+frame_error_mask``, ``+frame_error_at``, ``+frame_error_step``, ``+frame_error_count``), or one bit late for a number of crossings (``+frame_slip_mask``, ``+frame_slip_at``, ``+frame_slip_len``)
   * - ``bcr``
     - high for the crossing whose number is 3562, changing 2 ns after the bunch clock edge, and optionally in one more crossing (``+bcr_extra_at``)
   * - ``l1a``
     - high for crossing ``c + 500`` for every accepted crossing ``c``
   * - ``cleaner_lock``
     - high from crossing 40, low from 10 crossings after a clock stop until a set time after its end
   * - ``halo_in_p``
     - from the neighbor models, through the cable delay, optionally with one bad word in place of a data word on chosen links (``+halo_error_mask``, ``+halo_error_at``, ``+halo_error_word0`` to ``5``) and with chosen neighbors one crossing late or early (``+halo_late_mask``, ``+halo_early_mask``)
   * - ``phy_int_n``
     - high

The lane phase is 7 ns, plus a fixed skew of up to 160 ps per lane (``(37 i) mod 160`` ps for lane ``i``), plus ``c`` times ``+adc_chip_skew_ps`` for the lanes of ADC chip ``c``, plus a slow triangular drift of 600 ps peak over six orbits. The drift moves the sampling point by 0.29 of a bit period, so an aligner that chooses its delay tap once must keep the eye through it. The aligner puts the sampling edge 1.59 to 3.67 ns after the first bit (see the latency chapter), so the first bit of the word of crossing ``k`` is taken at the fifth edge-clock edge after the bunch clock edge and reaches ``adc_q`` at bit time 9 of local crossing ``k``. With the default reference offset of 0 the word therefore belongs to crossing ``k`` (window 0 to 11) and is clear of both margin positions.

The bunch-counter reset is driven two crossings early because of the way ``proc_timing`` takes it. With the defaults (``SAMPLE_SLOT`` 0, ``BCR_OFFSET`` 0) the pin is sampled in slot 1 of its crossing and held for one crossing, so it is taken in the next crossing, and the crossing after next carries ``BCR_OFFSET`` plus one, which is the count that the crossing after the pin would have started from 0. Driven in crossing 3562, it makes the board number crossing ``k`` as ``k mod 3564``, which is the numbering of the model. Driven in crossing 0, it numbers every crossing two lower, and markers and data start two crossings late. The accept pin follows the requirement (500 crossings after the accepted crossing) and is taken in the same way, and ``ACCEPT_DELAY`` in the readout takes its three crossings back, so with ``ACCEPT_LATENCY`` at its default of 500 every record names crossing ``c``. The readout tests measure this offset on every record (``ro_accept_offset``).

The trigger pins are sampled by a phase tracker that follows the edges of each pin and coasts through runs without edges. Data words on the trigger and halo links are mostly zero, so a pin can stay still for more than an orbit, and the period has to be known to far better than 0.1 ps. The tracker therefore divides the time from an anchor edge, 5,000 to 10,000 bits back, by the number of bits sampled since. The anchor moves on and is set again at a phase jump, so the 370 ppm of the holdover clock leave the estimate. The word boundary is taken from four idle words in a row at one bit offset. On trigger link 0 the marker is the idle word moved by one bit, so only idle words align there. A word belongs to the slot in which its first bit is sampled.

Every switch of the right edge-clock bridge stops the board's link clock for about 200 ns and restarts it at another phase, so the receivers read rotated control words at their old offset until four control words at the new offset realign them. At every realign after the first, the compare drops the words read at the old offset since the last control word, looking back at most 20 slots, and counts them as missing words. A realign inside a data segment therefore still fails, and a board that sends a non-control word outside data without a change of its bit timing is still caught. The trigger word of crossing ``c`` must start in slot ``c + TRIG_LATENCY`` and the halo word of crossing ``c`` in slot ``c + HALO_TX_LATENCY`` (cable excluded), both constants of ``awash_pkg``. A word one slot early or late is a mismatch.

Neighbor model
~~~~~~~~~~~~~~

Each of the six halo links has its own neighbor end, with its own receiver and handshake. The cable delay applies in both directions, and the word sent in slot ``k`` carries crossing ``k - HALO_TX_LATENCY``, so a neighbor sends as an identical board would. The handshake follows the link rules of the architecture:

.. list-table::
   :header-rows: 1

   * - State
     - Sent
     - Left when
   * - not aligned
     - idle ``0xE54``, marker ``0xF54`` at crossing 0
     - four idle words at one offset and a marker have been seen, and 16 crossings have passed since a drop
   * - ready
     - idle with ready ``0xE55``, marker ``0xF55`` at crossing 0
     - ready or data has been received for a whole orbit, at the next crossing 0
   * - data
     - the stimulus word of the crossing
     - a control word or a code error is received after data was received

A data word from the partner counts as ready, because the partner can only be in data mode after its own handshake. While a link is dead its pin is held still and its state is cleared, like a board that restarts. Everything a neighbor sends is logged, and the words it sent in data mode are the halo input of the model. A link that sent control words for a crossing contributes zero energy. A bad word ends the board's data mode on its link, so the bad word and every later word of that neighbor count as not valid until the neighbor enters data mode again. A neighbor one crossing late or early sends the word of crossing ``k`` one slot later or earlier, and the model takes it as the word of ``k``.

A neighbor whose bit is set in ``+halo_restart_mask`` stays in the ready state past its orbit of ready until the first data word from the board arrives, and then restarts once. It goes back to not aligned, sends plain idle and waits for a marker again, as a partner does whose receiver fails in the ready state after the board has started data. ``cable_sweep_a`` restarts the neighbor of link 2 in this way.

Host
~~~~

The testbench reads and writes registers only through the Ethernet port, as a host would. ``tb_host`` drives ``rgmii_rxc`` from a clock of its own, 40 ppm slow with a triangular drift of plus or minus 60 ppm over 300 us, and delays it by 2 ns against the data like an RGMII-ID PHY. Between frames it sends in-band status (link up, 1000 Mb/s, full duplex). It plays a script that ``run.py`` writes before the run, with these commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``at k t``
     - wait until crossing ``k`` plus ``t`` ps
   * - ``send``
     - one frame with a given preamble length, optionally ``RX_ER`` at one byte or the link cut at one byte
   * - ``wait``, ``mark``
     - wait for a frame with a given byte pattern, received since the mark, or a time-out
   * - ``retry``
     - send a request and repeat it unchanged after each time-out, as the register protocol tells a host to
   * - ``link``, ``inband``, ``phy_reg``, ``interrupt``
     - stop or restart ``rgmii_rxc``, set the in-band status, a PHY register or the PHY interrupt pin
   * - ``release p``
     - wait until ``rst_eth`` (0) or ``rst_rx`` (1) falls, so that the next frame starts at the first RXC edge after it; the two resets are the only internal signals the host reads, and only to aim the frame

Every frame that the board sends is logged in ``host_rx.txt`` with its arrival time, its slot, the preamble length and its bytes from the destination address to the FCS, and the readout checks decode the readout packets from the same file. The PHY model answers clause 22 reads and writes at address 1 and logs them with every change of ``phy_reset_n`` in ``host_events.txt``.

After the run every frame is checked against the Ethernet chapter (preamble, FCS, length, addresses, IPv4 identification, flags and TTL, UDP checksum 0), and every request against its answer: one answer per request, the operations echoed, the status and, where the test knows it, the read value. A request the port must drop must get no answer. The port answers once the Ethernet PLL model has locked, about 800 crossings after the start, so the first request of a test is sent with ``retry``.

Each host test also plants faults in a copy of its frame log (a changed read value with a good FCS, a bad FCS, a lost answer, an answer to a request that must be dropped) and passes only if its checks catch each one. The tests with a parameter commit also run the compare with every switch moved one crossing late, which must fail.

The three fault tests of the long run plant faults of their own. Each changes one read value in a copy of the frame log, with a good FCS, and its check must fail on a line that names the changed quantity. Two of them also run the compare against a model without the injected fault, which must fail.

.. list-table::
   :header-rows: 1

   * - Test
     - Planted fault
   * - ``adc_faults``
     - ``FRAME_ERRORS[1]`` one higher, ``REALIGN_COUNT`` two higher, the centre tap of chip 1 four taps lower, ``STATUS`` aligned during the realignment, ``ORBIT_SUM[12]`` without one of its bit errors; the model without the data-lane bit errors
   * - ``halo_faults``
     - ``DROPS[2]`` not grown, the refusal bit of link 5 clear, the arrival of link 4 one lower, the tap of link 0 four higher, ``INVALID[1]`` off by four, ``TAG_MISMATCH`` grown; the model that keeps the codes after each bad word as valid, the model that takes the early and late neighbors as on time
   * - ``adc_crossing``
     - the lane delay of lane 0 read as zero, ``ORBIT_SUM[16]`` one higher; the model with the late chip's words one crossing off
   * - ``capture``
     - the crystal of a record, one sample code, the energy of a record, ``CAPTURE_MISSED`` one higher, the record count one higher

``tb_dut`` logs the board and halo addresses, the link enable, the halo target, ``BCR_OFFSET`` and ``SAMPLE_SLOT`` at every change (``config_log.txt``), for diagnosis only. A change before the host has sent its first frame fails the ``power_up`` line of the run.

Model and compare
~~~~~~~~~~~~~~~~~

``awash_model.run`` is called after the simulation with the ADC codes of the stimulus, the halo codes and data-mode flags that the neighbors sent, and the learning window of the baseline table. The window is the one run state that the pins do not show: the probes log ``learning`` of ``pedestal_baseline`` and the crossing number of its data, and the model updates the table only in those crossings. The probe stands still while ``clk_proc`` is stopped, so every crossing in which ``rst_proc`` is asserted (``reset_log.txt``) is taken out of the window, because the learning control is reset then. The ADC inputs sit exactly at the pedestal until one orbit before data is due, so the table stays zero until the bunch counter has locked.

The compare applies these rules to every captured slot from the first word boundary to the end of the run:

- A trigger word is data unless it equals idle or the marker. The marker must be at crossing 0 and idle at every other crossing.
- A data word must equal the model's word of its crossing. Each mismatch is listed with its crossing, orbit and crossing number and the fields that differ (tile energy, the vetoed crystals, late flag), and the latency that would match best is named.
- Data starts at crossing 0 only. It may stop only in the first 100 crossings of a clock stop, and no data word may appear in the rest of the stop.
- Trigger data must start within 15 orbits of the start of the run and resume within 300 orbits after a clock stop or a dead halo link.
- Outside the orbit that leads into each data segment, the links may run on the holdover clock. There a slot may lack a word and a marker may sit anywhere, but every word must still be a control word, and during a clock stop at least 99 % of the slots must carry one.
- Halo words follow the same rules per link, with the four halo control words, and a word whose first code is 7 but which is not a control word is a code error. A link that a test names as never aligning must carry control words only.
- A host test that resets a domain names a window for each reset in which words are not compared. The window is taken from the pins and the figures of the reset chapter, not from the reset signals. The reset must start between the last byte of the command's frame and the first byte of its answer, and it starts the window at the first slot without trigger data. The ``COMMAND`` stretch of 16 ``clk_eth`` cycles (128 ns) and three edges of the reset's own clock (25 ns at the holdover frequency) give 7 slots, and one more slot is allowed for the next link slot 0, so the window is 8 slots long. Only control words may appear in its first 5 slots (128 ns). After a reset that restarts the data path, the window lasts until data begins again, which must be at an orbit boundary and within 300 orbits. In the other windows data must go on where it left off, so a ``clk_link`` reset that lasts longer than the chapter allows fails the compare.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Checks
     - Covers
   * - ``basic``
     - 9 orbits (54 long), showers, spikes and saturating pulses at 0 to 12.5 ns delay, bunch-train baseline, accepts at 100 kHz with bursts of 2 to 8 consecutive accepts every 1,500 crossings, lane drift; the monitor counters read twice, each after a read of ``BCID``
     - every trigger and halo word, marker positions, start at an orbit boundary; the growth of ``VETO_COUNT``, ``LATE_COUNT``, ``SATURATION_COUNT``, ``BCR_COUNT`` and ``L1A_COUNT`` against the words on the pins and the inputs driven between the two reads, and no growth of the start, stop, miss, frame error and tag mismatch counts
     - data path, bunch-counter reset, accepts, monitors, R5 and R6 at the pins
   * - ``halo_dropout`` (long run)
     - north link 0 and west link 4 dead for 3,000 crossings from 1.5 orbits after start-up, 4.5 in the long run, where the halo links reach data three orbits later (15 orbits, 26 long)
     - both ends back in data without any register access, within 300 orbits, every word before and after
     - R1
   * - ``clock_stop`` (long run)
     - bunch clock stopped from 1.3 orbits after start-up for 2,000 crossings (50 us) with ``--with-moved`` and 400,790 crossings (10 ms) in the long run, cleaner lock back 0.6 orbit after the clock (24 orbits, 448 long); the host reads the board block and a ``clk_proc`` register every 200 crossings, in the long run every 4,008 crossings (100 us) up to 300 orbits after the clock's return
     - trigger pins carry only control words during the stop, aligned data again within 300 orbits, halo links handshake again; the register port answers throughout, ``clk_proc`` with the domain-down status while stopped; board ``STATUS`` bits 13 and 14 clear in every poll with bit 12 clear, and at least one such poll; in the long run, a run that ends before 300 orbits after the clock's return fails
     - R7, R8
   * - ``cable_sweep_a``, ``cable_sweep_b``
     - halo cable 1.000 ns to 1.865 ns and 2.040 ns to 2.905 ns in steps of 173 ps over the six links, plus one whole crossing in ``b`` with the halo ``TARGET`` 5 written by the host (``a`` 11 orbits and 23 long, ``b`` 9 and 20); in ``a`` a load of defaults and a commit 0.3 orbit after data starts, with ``ACTIVE_SEQ``, ``STATUS``, ``SWITCH_ORBIT`` and ``COMMIT_COUNT`` read one orbit later, and the neighbor of link 2 held in ready until the board's first data word, at which its receiver restarts, so that it sends idle and the marker without the ready bit and waits for a marker again (``+halo_restart_mask``)
     - halo alignment and every word, in ``b`` at ``TRIG_LATENCY`` + 1; in ``a`` the commit complete (set 1 active, pending clear, one commit counted) and switched at the crossing 0 that ``commit_switch_orbit`` gives for the crossing and slot in which it reached the ``clk_proc`` bus; on link 2 no data word from the board from 8 crossings after the neighbor's first word without the ready bit until the neighbor is in data again, both ends in data again within 8,000 crossings and six orbits of the restart with no register access, and at least 1,000 crossings of data compared after that
     - halo fine phase over a full bit period, completion of a commit, a partner that restarts after the board has started data
   * - ``cleaner_never``
     - clock stop with the cleaner lock never returning (11 orbits, 255 long)
     - outputs stay idle; board ``STATUS`` shows the lock time-out, state 3 and ``clk_proc`` in reset, ``LOCK_TIMEOUT_COUNT`` and ``BUNCH_LOSS_COUNT`` read 1, a ``clk_proc`` read is answered domain down
     - R8
   * - ``registers``
     - ARP, every register of the register chapters read after reset, every configuration and set register written and read back (filter coefficients of channels 0 and 19 only), load of defaults, decode errors, frames with a bad FCS, ``RX_ER``, fewer than 64 or more than 1,522 bytes, five malformed payloads, other port, address and IP, a 120-operation request with a second request during it, the link cut in the middle of a request, PHY reset and three MDIO transfers; ``BOARD_MAC_LOW`` written to 02:41:57:00:00:6D and back, each write sent to the address that it replaces and followed, once it is answered, by a request to the new address, one to the old address and a second one to the new address (11 orbits, 22 long)
     - every answer and read value, every register answer sent from the MAC address of its request, the Ethernet counters after each group, the MDIO frames seen by the PHY model, ``phy_reset_n``; after each ``BOARD_MAC_LOW`` write the first request to the new address answered and the one to the old address dropped
     - register map, Ethernet port
   * - ``param_sets``
     - two commits of a non-default set, the second a partial update, writes and commits while a commit is pending, four commits around the end of an orbit, a repeated commit (15 orbits)
     - retry while pending, the first set kept by the partial update, ``SWITCH_ORBIT`` of each sweep commit equal to the orbit that the model's ``commit_switch_orbit`` gives for the crossing and slot in which it reached the ``clk_proc`` bus, sweep commits on the bus in both crossing 3562 and crossing 3563, every trigger word against the model switched at that crossing; the model with every switch one crossing late must fail
     - R3, S4
   * - ``recovery_params``
     - non-default pedestals, gains, thresholds, halo target 6, ADC reference offset and lane configuration, committed before data, then a bunch-clock stop (16 orbits, 336 long); the board block and a ``clk_proc`` register polled every 400 crossings up to 4 orbits after the clock's return, in the long run every 4,008 crossings up to 300 orbits after it; in the short run, from crossing 200 of orbit 14, a bunch-clock gap of 6 crossings (150 ns, ``+gap_at``, ``+gap_len``), which unlocks the PLLs but is shorter than a loss, and 2,800 crossings after the gap ``COMMAND`` bit 3, with the board block polled every 200 crossings through both recoveries and ``LAST_RECOVERY`` read after each
     - every value read back before and after, the set still active, ``clk_proc`` answering at the last poll, every trigger word against the model with that set at ``TRIG_LATENCY`` + 1 after the recovery, with no host action; board ``STATUS`` bits 13 and 14 clear in every poll with bit 12 clear, with at least one such poll in the stop, the gap and the restart; ``LAST_RECOVERY`` after power-up, the stop, the gap and the restart at least the stable-clock wait, the PLL reset and the PLL model's lock time, and at most the sum of the recovery budget with the waits of the run (5,250 to 36,750 cycles in the short run), and state 6 after the gap and the restart; no word compared from the gap on
     - S3, supervisor status and recovery time
   * - ``domain_resets``
     - readout enabled, then ``COMMAND`` bit 2 (``clk_eth``), the link cut in the middle of a request (``clk_rx``), bit 1 (``clk_link``) and bit 0 (``clk_proc``) with 118 reads in the same request, about 0.4 to 1.7 orbits apart (14 orbits); after the ``clk_eth`` and the ``clk_rx`` reset a request whose preamble is sampled at the first RXC edge after the reset falls
     - each reset seen alone (``reset_log.txt``); both first-cycle requests answered; configuration and a shadow set entry kept; ``TX_FRAMES`` and ``LINK_LOSSES`` restarted; the reads through the ``clk_proc`` reset answered ok, domain down, then ok with the right value; busy high and trigger and halo pins idle while the command's timing holds ``rst_proc`` asserted, trigger pins idle while it holds ``rst_link``; every trigger word outside the windows of the commands at the same latency before and after, data again at an orbit boundary
     - R2, resets
   * - ``monitor_faults``
     - as ``basic``, with one bit of the frame word inverted on ADC chips 0 and 2 in 7 crossings 997 apart between the two monitor reads, from 1,526 crossings after the first read is sent; then ``ORBIT``, ``SUM_ORBIT``, ``SUM_STATUS`` and the 20 ``ORBIT_SUM`` read in crossing 2,300 of the last orbit, and a bunch-counter reset in crossing 2,790 of it with ``TIMING_STATUS``, ``BCR_COUNT`` and ``BCR_MISS_COUNT`` read before and after it (9 orbits, 20 long)
     - ``FRAME_ERRORS`` of chips 0 and 2 grow by exactly 7 and that of chip 1 not at all, every other monitor as in ``basic``; every orbit sum equal to the sum of the stimulus codes over the orbit before, tagged with ``SUM_ORBIT``, which is one less than ``ORBIT``, and flagged complete; across the wrong bunch-counter reset ``BCR_COUNT`` and ``BCR_MISS_COUNT`` grow by one and ``bcid_locked`` clears; every word up to that reset
     - frame-lane monitor, per-orbit ADC sums, bunch-counter lock
   * - ``power_up_state_1`` to ``power_up_state_4``
     - start-up only, each from its own simulator seed, so every register without a power-up value in the RTL starts at another random value; ADC inputs at the pedestal until 2.5 orbits, then pulses at five times the rate of ``basic``, no accepts; blocks 0x0000 and 0x0001 read at crossing 1,200, every other register of the register chapters once the supervisor runs (filter coefficients of every channel, eight ``BASELINE`` entries, no ``CAPTURE_DATA``), the counters again 0.6 orbit before the end (7 orbits each, 18 long)
     - every constant, configuration and set register and every counter at its documented default, ``LATENCY`` 3 and ``GEOMETRY`` as the readout chapter gives them; ``START_COUNT``, ``STOP_COUNT``, ``VETO_COUNT``, ``LATE_COUNT`` and ``SATURATION_COUNT`` equal to the words on the trigger pins, ``BCR_COUNT`` to the bunch-counter resets after ``rst_proc``, ``DATA_ENTRIES`` to the neighbors' first data, ``INVALID`` and ``ORBIT`` within the time since ``rst_proc``; board ``STATUS`` in the start-up sequence with bits 12 to 18 clear, then running; after data the lanes aligned once, every halo link in data mode and the trigger running; every trigger and halo word against the model with the default set from the first data crossing, and the models with ``GAIN[4]`` 10 % higher or ``SHAPE_RATIO[11]`` zero must fail; two data registers without a reset logged before the first clock edge, neither all zeros nor all ones, and different for every seed
     - configuration state (resets chapter), register defaults
   * - ``adc_faults`` (long run)
     - one bit inverted on data lanes 3, 12 and 17 in 9 crossings 211 apart in the first orbit after start-up, the frame lane of chip 1 one bit late for 40 crossings 1.4 orbits after start-up, ADC chips 1 and 2 skewed by 450 and 900 ps; the ADC ``STATUS``, ``LATENCY``, counters, ``CHIP_STATUS`` and ``LANE_TAP`` read before the slip, during the realignment and after it, with the ``ORBIT_SUM`` of the orbit of the bit errors (13 orbits)
     - every trigger and halo word against the model fed with the inverted bits, every orbit sum equal to the sum of the codes with them; ``FRAME_ERRORS`` of chip 1 grows by exactly 16 and of chips 0 and 2 by 0, ``ALIGN_COUNT`` and ``REALIGN_COUNT`` by 1; not aligned during the realignment; only control words from the drop until the scan can have ended, trigger data again at an orbit boundary within two orbits of the slip, halo data again without host action; before and after the slip every chip aligned without margin flag, ``LATENCY`` 3, the word start equal to the frame phase, ``LANE_TAP`` equal to the centre tap of the chip, and the sampling phase (lane skew plus centre tap less word start) of chips 1 and 2 within 2 taps of chip 0
     - data-lane errors, frame-lane slip and realignment, ADC alignment status
   * - ``halo_faults`` (long run)
     - halo cables 1.000 to 1.865 ns in steps of 173 ps; 2,000 crossings after start-up one bad word in data mode on link 1 (``0xC40``, code 6 with a nonzero unused position) and on link 2 (``0xFB6``, code 7 and three codes 6), spikes next to their codes in that crossing and in the crossings that the neighbor sends before it sees the board drop, with codes 6 there; the neighbor of link 5 one crossing late and that of link 4 one crossing early, with three spikes beside a single code 6 of link 4; every halo status register and counter, ``TARGET``, the veto ``STATUS`` and ``TAG_MISMATCH`` read before the bad words and 5.3 orbits after them (12 orbits)
     - links 1 and 2: ``DROPS`` and ``DATA_ENTRIES`` grow by 1, ``INVALID`` by the crossings from the bad word to data mode again (within 2), data mode again; every trigger word against the model in which the bad word and the words after it are not valid, which vetoes the spikes, and in which the early neighbor's code keeps its spikes from a veto in their own crossing; link 5: its marker refused, ``STATUS`` bit 3 set, ``DELAY_ERRORS`` growing, no data entry, ``INVALID`` counting every crossing, control words only from the board; link 4 in data mode with an arrival one lower and a delay one higher; for links 0 to 4 the arrival in bits (``12 m`` plus the word offset) less the cable and tap delay within 3 taps of link 0; no change of the counters of links 0, 3 and 4 or of ``TAG_MISMATCH``
     - halo code errors, a neighbor one crossing off, halo alignment status
   * - ``adc_crossing`` (long run)
     - every data lane of ADC chip 2 one crossing late on the pins; the host sets the lane delay of the other 16 lanes to one crossing, and the bunch-counter reset is driven in crossing 3563, so the crossing numbers stay those of the pins; ``LANE_CONFIG``, ``STATUS``, ``LATENCY`` and the orbit sums read after start-up (9 orbits)
     - the lane delays read back, aligned with ``LATENCY`` 3, every orbit sum equal to the sum of the stimulus codes of its channel over the orbit, every trigger and halo word against the model at one crossing more latency; the model with the late chip's words one crossing off must fail
     - whole-crossing alignment of the ADC lanes through the host
   * - ``capture`` (long run)
     - capture armed before the pulses for late candidates (``CAPTURE_MASK`` 2), status and the first 8 records read 1.2 orbits after start-up, then armed again for vetoed and saturated candidates (mask 5, the arm value written twice), status and the first 16 records read at the end (10 orbits)
     - every record read against the model: crossing number and orbit count, the crystal (the lowest-numbered flagged one of its crossing), flags, energy, the five samples with their flags, ``xnum`` in step with the crossing; records in crossing order at least ``WINDOW + 2`` crossings apart, no flagged crossing passed over while the capture was idle (from ``2 WINDOW + 6`` crossings after a record's crossing, which allows the wait for the rows, one row read per crossing and the write of 8 words), ``CAPTURE_MISSED`` within the flagged candidates less the records, ``CAPTURE_STATUS`` armed and full only at 64
     - capture of flagged pulses

``clock_stop``, ``halo_dropout``, ``adc_faults``, ``halo_faults``, ``adc_crossing`` and ``capture`` run only in the long run, to keep CI near its 20 minutes. Each of the last four takes two to four minutes. The short table still stops the bunch clock in ``recovery_params`` and ``cleaner_never``, whose compare applies the same rules to the stop. ``python3 tests/tb/run.py --short --with-moved`` runs them at their short length as well. The fault tests inject only what the compare can still judge word by word: an inverted frame bit never reaches the data path, words after the wrong bunch-counter reset are not compared, because the board numbers the crossings anew from it, and the words from a frame-lane slip to the next data are held to control words only.

The fault tests read everything through the register port, and the times of their reads allow about 18 crossings for every ``clk_proc`` register read. For that reason ``capture`` reads back only the first records of each arm. A neighbor one crossing off cannot be told from a longer cable by any check of the specification: a late neighbor shows as a refused marker because its arrival reaches the target, and an early one is taken up by the delay line. In the same way a frame lane or an ADC chip one whole crossing late is not seen, because the frame word repeats every crossing, and the host must know the delay and set the lane delays, as ``adc_crossing`` does. ``TAG_MISMATCH`` compares two tags that both derive from the own crossing count, so no pin fault can raise it.

Readout tests
~~~~~~~~~~~~~

The readout tests (``tests/tb/readout_run.py``) use the same binary and run in the same command. Each drives accept patterns on the accept pin, ``ACCEPT_LATENCY`` crossings after the accepted crossing, plays a host script that enables the readout, stops it, cuts the link or sends a reset command, and reads the readout counters at the end. ``readout_check.py`` decodes every readout packet that the host captured on the RGMII pins and holds it against the readout model (``awash_model.readout``), which runs the accept path, the derandomizer and busy from the same accepts and the reset and link times of the run. The short run takes every test below but ``ro_rates`` and ``ro_stalls``, which run for 120 orbits of data with ``python3 tests/tb/readout_run.py --rates`` outside CI.

.. list-table::
   :header-rows: 1

   * - Test
     - Drives
     - Covers
   * - ``ro_events``
     - Poisson accepts at 100 kHz, four short bursts, accepts at the orbit edges and one run of 24 on consecutive crossings (8.5 orbits)
     - event words, headers, lost and too-old records of a burst, R4 burst
   * - ``ro_stall``
     - readout disabled until busy rises, enabled again, then the link cut while the derandomizer drains; the accepts honour busy with a reaction of 200 crossings, and the host polls the counters (15.5 orbits)
     - busy from free space, no lost record while busy is honoured
   * - ``ro_overrun``
     - readout disabled, accepts past a full derandomizer, pairs on consecutive crossings at the last free space (10 orbits)
     - R4, lost records and counted gaps
   * - ``ro_reset``
     - ``COMMAND`` bit 0 in mid-traffic with accepts around and after it and a backlog in the port (7.5 orbits)
     - S5, truncated event, lost records after the reset
   * - ``ro_eth_reset``
     - ``COMMAND`` bit 2 in mid-traffic with events in the derandomizer and in the port (7.5 orbits)
     - ``clk_eth`` reset, flushed accepts
   * - ``ro_rates``
     - Poisson accepts at 100 kHz with the host reading throughout, 1,062 accepts drawn at random crossings of a 10.621 ms window, which is the count of 100 kHz (123.5 orbits)
     - event data at 21.6 MB/s on the RGMII pins, derandomizer filled and drained by Poisson bursts
   * - ``ro_stalls``
     - Poisson accepts at 100 kHz that honour busy with a reaction of 20 crossings, readout disabled three times for 66,000 crossings (123.5 orbits)
     - busy from free space, accepts withheld, recovery after each stall

The checks, each a line of ``readout_check.txt`` in the run folder:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - run files, captured frames, checker ran
     - a log is missing or unparsed, a frame has a bad preamble, length or FCS outside the start-up and a ``clk_eth`` reset, or the checker stops on an exception
   * - register writes answered
     - a readout enable or disable has no answer
   * - record headers, record status against the model
     - a length, window, version, orbit count or status differs from the model, allowing the statuses that the model gives with the register and link changes taken at either end of their time
   * - event words against the model
     - a sample or flag word of a full event, or a word sent before the filler of a truncated one, differs from the model
   * - lost counts, every accept has a record or a counted gap
     - word 7 does not grow with the lost records and the gaps, or an accept has neither a record nor a reason
   * - accept offset (reported as ``ro_accept_offset``)
     - a record names any crossing but the one ``ACCEPT_LATENCY`` before its accept pin crossing
   * - busy from free space, busy fall against the captured records
     - a busy span starts or ends outside the model's range (2 crossings for a rise with the reader stopped and the derandomizer empty, else 100 crossings plus 5 % of the span), or a quiet fall of busy comes more than 300 crossings before the record whose read freed ``BUSY_OFF`` words reaches the host
   * - readout counters
     - ``ACCEPTS``, ``LOST``, ``DROPPED``, ``TOO_OLD``, ``RECORDS``, ``SENT``, ``TRUNCATED``, ``RO_PACKETS``, ``FILL`` or ``HELD`` differ from the captured records, ``ACCEPTS`` is not ``RECORDS + FLUSHED + DROPPED``, or ``HELD_PEAK`` is outside the model's range
   * - accepts just after a reset give lost records, a reset truncated an event in progress, no lost record while the trigger honours busy, clk_eth reset seen
     - the test's own condition is not met
   * - event data at the rate of the drawn accepts (``ro_rates``)
     - fewer accepts are drawn than 100 kHz gives over the accept window, or the event data of the full records that reach the host between the first accept pin and 1,500 crossings after the window, divided by the window, is less than 216 bytes for every drawn accept
   * - Poisson bursts queued and drained (``ro_rates``)
     - fewer than five times do two or more events wait at once beyond the shortest pin-to-host time of the run and then all arrive
   * - busy rises, withholds and recovers in every stall (``ro_stalls``)
     - a stall raises no busy, busy does not fall before the next stall, no accept is withheld, or no full event follows the fall

The accept offset is reported on a line of its own for each test. Where a test fails so that no record carries a locked crossing number, the offset cannot be judged and the line is reported under the test's known miss, or fails with it. The busy of the start-up and of each reset is left to the unit testbench and to ``domain_resets``, so the busy checks here judge only the spans after the data are valid.

The rate bound of ``ro_rates`` follows from the event length of the Readout chapter (Sizes and rates). An event of 108 words carries 216 bytes, so 100 kHz of accepts carry 21.6 MB/s, the figure that the specification rounds to about 22 MB/s. The bound counts the accepts that were drawn, not those sent, so an accept withheld by busy fails it as well. The records of the last accepts may still be on their way when the window closes, so records count up to 1,500 crossings later, in which the link can send 16 events at its 443 kHz. A board or host that keeps a larger backlog at the end of the window fails the bound.

Each readout check is shown to fail on a planted fault in a copy of a finished run folder (``readout_selftest.py``, run by ``run.py`` after the tests): the check must pass on the untouched copy and fail on the planted one. A plant whose check cannot pass on the untouched run of a listed test, or that cannot be placed there, is reported under that test's known miss.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - Run
     - Check that must fail
   * - ``busy.txt`` deleted, a frame with a bad FCS, an unparsed capture line, ``readout.json`` unreadable
     - ``ro_events``
     - run files, captured frames, checker ran
   * - a sample word and a flag bit changed, the orbit count changed, a lost record made too old, word 7 changed, a record deleted, the answer to the readout enable deleted
     - ``ro_events``
     - the matching check above
   * - ``ACCEPTS``, ``HELD_PEAK`` and ``FILL`` changed in the counter answer
     - ``ro_events``
     - readout counters
   * - accepts two crossings later
     - ``ro_events``
     - accept offset
   * - a full record made lost
     - ``ro_stall``
     - no lost record while the trigger honours busy
   * - the first busy fall from free space 200 crossings early, 1,500 crossings early, its rise 6 crossings late
     - ``ro_stall``
     - busy fall against the captured records, busy from free space (twice)
   * - a lost record after the reset made full, a word of the truncated event, its length word, the truncated event deleted, ``TRUNCATED`` changed
     - ``ro_reset``
     - the matching check above
   * - the frame cut by the ``clk_eth`` reset moved 500 crossings later, the reset removed from ``reset_log.txt``
     - ``ro_eth_reset``
     - captured frames, clk_eth reset seen

The waits of the clock supervisor are parameters of ``awash_top`` (``STABLE_US``, ``PLL_RESET_US``, ``LOCK_TIMEOUT_US``) with the real values as defaults, and ``run.py`` sets them on the Verilator command line (``-G``). The short runs shorten the wait for a stable bunch clock from 1 ms to 20 us, because at the real value start-up and every recovery spend 11 orbits counting, which is most of the simulated time and tests nothing that ``tests/clock`` does not test at the real times. The PLL reset (2 us) keeps its real value. The lock time-out is cut from 20 ms to 200 us, and with it the first wait of a recovery to 50 us, still well after the 20 us in which the PLL model locks, so that ``cleaner_never`` can read the flag. A missing cleaner lock alone raises the flag and never resets the PLLs again. The top-level PLL model locks at every attempt, so a PLL retry is exercised only in ``tests/clock``. The PLL model locks after its default 20 us in CI. With these waits the board leaves holdover after 2,490 crossings and sends its first data at the third orbit boundary, so the short tests start with 6 orbits of start-up and the ADC inputs stay exactly at the pedestal until 5 orbits. The long run keeps every real wait and starts with 14 orbits. In ``clock_stop`` and ``recovery_params`` it sets the time of every PLL lock after the first to 15 ms (``+ecp5_pll_relock_ns=15000000``), the assumed figure of the recovery budget, so that every such relock takes one PLL retry (the worst case of that budget), and runs to 20 orbits past the recovery bound of 300 orbits after the clock's return. The host scripts start 39,300 crossings later than in the short run while start-up grows by 8 orbits only, so the other long tests of a fixed length run three orbits longer than their short form. The first lock after power-up keeps the model's 20 us, because the Ethernet and holdover PLLs lock only once, from the oscillator, and with 15 ms the register port would stay down for the whole run.

Results
-------

Short run
~~~~~~~~~

The short table was run as ``python3 tests/tb/run.py --short --jobs 5`` from an empty build folder on a copy of ``rtl/`` equal to that of commit 732b033, on a shared machine with other runs. The build took 364 s and the whole command 14 minutes 17 seconds. Every test passed, and ``tests/tb/known_misses.txt`` lists none: 74 lines passed, among them the 54 planted faults of the host tests, the compare and the readout checker, each caught in the same run. ``clock_stop`` and ``halo_dropout`` belong to the long run since this change and were not part of it.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Compared
     - Result
   * - ``basic``
     - 108 s
     - 21,363 trigger, 64,062 halo words
     - pass
   * - ``cable_sweep_a``
     - 141 s
     - 21,363 trigger, 64,062 halo words
     - pass
   * - ``cable_sweep_b``
     - 144 s
     - 21,362 trigger, 64,056 halo words
     - pass, halo target 6 written by the host, every word at ``TRIG_LATENCY`` + 1
   * - ``cleaner_never``
     - 132 s
     - 15,300 trigger, 27,684 halo words
     - pass
   * - ``registers``
     - 140 s
     - 28,491 trigger, 106,830 halo words
     - pass
   * - ``param_sets``
     - 192 s
     - 42,747 trigger, 192,366 halo words
     - pass
   * - ``recovery_params``
     - 181 s
     - 25,969 trigger, 48,978 halo words
     - pass
   * - ``domain_resets``
     - 172 s
     - 28,743 trigger, 49,230 halo words
     - pass, idle on the trigger pins during ``rst_link``, busy high during ``rst_proc``
   * - ``monitor_faults``
     - 110 s
     - 20,589 trigger, 59,418 halo words
     - pass
   * - ``ro_events``
     - 112 s
     - 92 records, 80 full events
     - pass, accept offset 0 on 92 records
   * - ``ro_stall``
     - 187 s
     - 226 records, 226 full events
     - pass, peak occupancy 14,248 words (model 14,256)
   * - ``ro_overrun``
     - 127 s
     - 154 records, 142 full events
     - pass, peak occupancy 15,360 of 15,360 words
   * - ``ro_reset``
     - 97 s
     - 116 records, 42 full events
     - pass
   * - ``ro_eth_reset``
     - 97 s
     - 81 records, 67 full events
     - pass
   * - ``power_up``
     - 
     - 14 runs
     - pass, no configuration register changed before the host's first frame

In total 225,927 trigger words and 676,686 halo words were compared with the model without a mismatch, and 669 readout records were matched to their accepts, of which 557 full events were compared word for word.

The same table ran again in ``make test`` of commit c417500, whose RTL is that of the landed image, on a machine shared with a full place-and-route run. The build took 704 s. Every test passed (74 lines, none listed as a miss), with 225,927 trigger words and 675,818 halo words compared with the model without a mismatch and 588 readout records named by their accepted crossing.

With the compare windows of the reset commands, the first-cycle requests of ``domain_resets`` and the commit of ``cable_sweep_a``, the table was run as ``python3 tests/tb/run.py --short --jobs 2 --reuse`` on the RTL of commit 6f5f877, with a binary built from the same sources (754 s), on a machine at a load of about 30. It took 16 minutes 13 seconds and gave 77 passed and none failed, with 226,132 trigger words and 677,240 halo words compared without a mismatch. In ``domain_resets`` trigger data stopped 7 slots after the last byte of the ``clk_link`` command and came back after 6 slots of idle words, within the 8 slots of its window, and the two first-cycle requests were sampled 7.2 and 8.0 ns after ``rst_eth`` and ``rst_rx`` fell and answered. The tighter windows compare 28,948 trigger words in that test, against 28,924 with the windows taken from the reset signals. The same test on a copy of ``rtl/`` in which ``COMMAND`` bit 1 holds ``link_reset`` for 31 ``clk_eth`` cycles instead of 16 passed the compare with the windows of the earlier script, taken from the reset signals (``clk_link`` window of 213 slots), and failed it with these (``data stopped at crossing 26279 (orbit 7, bcid 1331) without a clock loss``), and a window three slots shorter than the chapter allows failed on the unchanged run folder. A first-cycle frame moved 11 ns later in a copy of the host log failed its check.

Fault tests
~~~~~~~~~~~

The fault tests of the long run were run at their short length as ``python3 tests/tb/run.py --short --with-moved --jobs 2 --only adc_crossing adc_faults halo_faults capture``, on the working tree at commit 7119a6a with the testbench changes of this chapter and the RTL of that commit, on a shared machine. The build took 540 s and the whole command 18 minutes 22 seconds. All four passed with every planted fault caught, 37 lines in all. ``halo_faults`` was then given the spikes beside the early neighbor's code and run again alone beside a build (12 lines passed), and its figures below are of that run. The CI table was run again on the same testbench (``--short --jobs 2``, 19 minutes 46 seconds without the build) and gave 74 passed and none failed, as before, and ``basic`` and ``monitor_faults`` passed again on the final testbench.

Long run
~~~~~~~~

The long table was run on the RTL of commit 7119a6a with every supervisor wait at its real value, from one binary (built in 373 s), at most three tests side by side on a shared machine. The first command took the whole table with ``--only`` (so ``power_up`` was not judged) and the table of that commit. Six tests failed in it and ``halo_dropout`` passed without a drop-out in data, all because their length, drop-out or faults were placed for the short start-up. The table was then changed as described in the test table above, ``halo_dropout``, ``cable_sweep_a``, ``cable_sweep_b`` and ``registers`` were run again with it, and ``clock_stop`` ran with it from the start. ``cleaner_never``, ``recovery_params`` and ``monitor_faults`` were not run again. Each run has a record under ``runs/tb-long-*``.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Compared
     - Result
   * - ``adc_faults``
     - 207 s
     - 29,972 trigger words, 8,600 halo words per link
     - pass, ``FRAME_ERRORS[1]`` +16, ``ALIGN_COUNT`` and ``REALIGN_COUNT`` +1, trigger data gone 19 slots after the slip and back 1.53 orbits after it, halo data back 4.53 orbits after it
   * - ``halo_faults``
     - 466 s
     - 32,055 trigger words, 21,169 halo words on links 0, 3 and 4 and 5,536 on links 1 and 2
     - pass, ``DROPS`` and ``DATA_ENTRIES`` +1 and ``INVALID`` +12,270 on links 1 and 2, link 5 refused with ``DELAY_ERRORS`` +5 in 5.1 orbits
   * - ``adc_crossing``
     - 216 s
     - 21,362 trigger words, 10,676 halo words per link
     - pass, every word at one crossing more latency, 15 of the 20 orbit sums would differ one crossing off
   * - ``capture``
     - 235 s
     - 24,927 trigger words, 14,241 halo words per link
     - pass, 61 late records with ``CAPTURE_MISSED`` 62, then 3 records of the veto and saturated classes with none missed

In ``adc_faults`` the three chips aligned at centre taps 78, 60 and 48 with an eye of 77 taps and a word start of 9, and at 73, 55 and 43 after the realignment, a drift of 5 taps between the two scans. The eye of 77 taps gives 27.0 ps per tap during the scan, and with it the sampling phases of chips 1 and 2 lie 1 and 4 ps from chip 0 after their skews of 487 and 814 ps. Nine inverted bits on each of lanes 3, 12 and 17 raised their orbit sums by 3,273, 3,305 and 3,303, as the stimulus with the inverted bits gives, and the trigger words differ from those of the stimulus without them (first at crossing 21,895), so the errors pass the receiver unseen, as the specification expects of data lanes.

In ``halo_faults`` links 0 to 3 arrive at ``m`` 4 with delay 0, link 4 (one crossing early) at ``m`` 3 with delay 1, and link 5 (one crossing late) at 5, which the target of 5 refuses, so that link stays in the marker state and counts one delay error per orbit marker. The arrival in bits less the cable and tap delay lies within 17 ps of link 0 on every link in data mode. The receivers of links 1 and 2 were in data mode again 12,269 crossings after the bad words, and their transmitters one orbit later. The model that keeps the codes after each bad word as valid leaves the spikes next to them unvetoed (crystals 4 and 16 at crossing 23,371), so the compare shows that the board gave those codes no energy. The model that takes the early neighbor as on time vetoes the spike beside its code (crystal 0 at crossing 23,471), which the board did not, so the board placed that code in its own crossing.

In ``adc_faults`` and ``halo_faults`` the board's transmitter on a link that trained again started data one orbit after the neighbor model, at the crossing 0 after the one at which the neighbor's first data word reached the board. The neighbor model starts after 3,564 ready words, while the board counts the orbit of ready from one marker with the ready bit to the next (halo chapter, Transmit). The tests accept either count and either crossing 0 after it. The difference adds one orbit to the return of halo data after every drop.

The four tests were also run at their long length as ``python3 tests/tb/run.py --long --jobs 2 --only adc_faults halo_faults adc_crossing capture`` (build 772 s). ``adc_faults`` (24 orbits), ``halo_faults`` (23) and ``adc_crossing`` (20) passed with every planted fault caught. ``capture`` (21 orbits) failed on a flagged crossing 15 crossings after a record, which the allowance of that run took as passed over (see Runs that led here). With the allowance corrected it passed alone in the long run (``--long --reuse --only capture``, 9 lines passed), with the memory full after 64 late records, and ``adc_faults``, ``adc_crossing`` and ``capture`` passed again in the short form (26 lines passed).

     - Length
     - Wall time
     - Compared
     - Result
   * - ``basic``
     - 54 orbits
     - 606 s
     - 142,539 trigger, 131,853 words per halo link
     - pass
   * - ``halo_dropout``
     - 26 orbits
     - 660 s
     - 42,747 trigger, 12,451 on links 0 and 4, 32,061 on the others
     - pass, links 0 and 4 back in data 4.66 orbits after the drop-out
   * - ``clock_stop``
     - 448 orbits
     - 7,525 s
     - 496,419 trigger, 481,125 words per halo link
     - fail in the run, 3,083 trigger words wrong after the recovery; pass when compared again with ``rst_proc`` taken out of the learning window. Idle through the stop, 367 polls answered, trigger data 182.25 orbits after the clock's return
   * - ``cable_sweep_a``
     - 20 orbits
     - 319 s
     - 21,363 trigger, 10,677 words per halo link
     - pass
   * - ``cable_sweep_b``
     - 20 orbits
     - 254 s
     - 21,362 trigger, 10,676 words per halo link
     - pass, every word at ``TRIG_LATENCY`` + 1
   * - ``cleaner_never``
     - 255 orbits
     - 5,286 s
     - 4,608 trigger words, no halo word
     - fail, the stop comes before the halo links reach data, so no halo word is compared. Idle from the stop to the end, ``STATUS`` 0x8EF3 after the 20 ms time-out
   * - ``registers``
     - 22 orbits
     - 360 s
     - 28,491 trigger, 17,805 words per halo link
     - pass
   * - ``param_sets``
     - 26 orbits
     - 383 s
     - 42,747 trigger, 32,061 words per halo link
     - pass
   * - ``recovery_params``
     - 22 orbits
     - 302 s
     - trigger words before the stop only
     - fail, the run ends 6.1 orbits after the clock's return, before the recovery. The 336-orbit form of the current table was not run
   * - ``domain_resets``
     - 22 orbits
     - 276 s
     - 18,051 trigger, 3,549 words per halo link
     - pass, the resets fall before the halo links first reach data
   * - ``monitor_faults``
     - 17 orbits
     - 
     - 
     - fail, not simulated: the fault crossings are fixed for the short start-up and do not fit the run

With the real waits the board sends trigger data from crossing 49,896 (orbit 14) and halo data from slot 60,601, three orbits later. After the 10 ms stop of ``clock_stop`` the supervisor released ``rst_proc`` 180.0 orbits after the clock's return, and trigger data followed 2.25 orbits later, well inside the 300 orbits of the specification. The failure of that run was a fault of the testbench, not of the design: the learning probe is sampled on ``clk_proc``, so it kept showing learning while the clock was stopped, and the model learned 440,000 crossings that the board never processed. ``run.py`` now takes the crossings with ``rst_proc`` asserted out of the learning window. With that window the model and the compare were run again on the finished run folder and no word differed, but the simulation itself has not been run again with the changed script. The short table passed with the changed script on the RTL of commit 7119a6a (``python3 tests/tb/run.py --short --reuse --jobs 3``, 74 passed, no failure, 17 minutes of wall time).

``recovery_params`` and ``monitor_faults`` were run again on the RTL of commit 6f5f877 (``python3 tests/tb/run.py --long --only recovery_params monitor_faults --jobs 2``), with the poll window of ``recovery_params`` ending at the recovery bound and the faults of ``monitor_faults`` placed from the first data crossing and the last orbit, as the test table gives. ``monitor_faults`` (20 orbits, 212 s) passed: ``FRAME_ERRORS`` of chips 0 and 2 grew by 7, the orbit sums of crossings 64,152 to 67,715 matched the stimulus, the wrong bunch-counter reset at crossing 70,506 cleared the lock, and 20,589 trigger words and 9,903 words per halo link matched the model. ``recovery_params`` (336 orbits, 4,410 s) passed its host check, with trigger data again 239.14 orbits after the clock's return and every value kept, and failed the compare on 40 of 293,269 trigger words, all at crossing numbers 1,064 to 1,072 around the number of the stop (1,069), from orbit 293 on. The cause was not found (``runs/tb-long-recovery-params``).

Host tests
~~~~~~~~~~

The host tests were first run with the whole short table as ``python3 tests/tb/run.py --short --jobs 2`` on the working tree at commit f7d8602 with the testbench changes of this chapter. The two known misses of that run were fixed in the design afterwards (see Open faults), and the run above passes both. The run took 19 minutes 15 seconds of wall time with two tests side by side on a shared machine, readout tests included, and ended with 60 passed, no failure and 9 known misses.

.. list-table::
   :header-rows: 1

   * - Test
     - Wall time
     - Trigger words compared
     - Result
   * - ``basic``
     - 91 s
     - 21,365
     - pass, monitors between the two reads: ``VETO_COUNT`` +7, ``LATE_COUNT`` +118, ``BCR_COUNT`` +5, ``L1A_COUNT`` +122, each equal to the count from the pins and inputs, the others +0
   * - ``clock_stop``
     - 269 s
     - 61,616
     - pass, 102 polls answered, ``clk_proc`` domain down in 21 of them, slowest answer 84 crossings after its send time
   * - ``cable_sweep_b``
     - 135 s
     - 21,365, 593 wrong
     - known miss, no request answered because ``BOARD_MAC_HIGH`` changed at power-up (see Open faults)
   * - ``cleaner_never``
     - 127 s
     - 15,303
     - pass, board ``STATUS`` 0x8EF3 (lock time-out, state 3, ``clk_proc`` in reset)
   * - ``registers``
     - 115 s
     - 28,493
     - pass, 573 registers read after reset with 426 defaults compared, 46 configuration and 107 set registers written and read back, every Ethernet counter step as expected
   * - ``param_sets``
     - 176 s
     - 42,749
     - pass, switches at crossings 14,256, 17,820, 21,384, 32,076, 39,204 and 46,332
   * - ``recovery_params``
     - 168 s
     - 25,974
     - pass, at ``TRIG_LATENCY`` + 1 with the non-default set, data again 3.14 orbits after the clock returned
   * - ``domain_resets``
     - 168 s
     - 28,746
     - known miss, trigger pins not idle during ``rst_link`` (see Open faults), every other check met

In ``param_sets`` the four sweep commits reached the ``clk_proc`` bus at crossing 3562 slot 0, 3562 slot 2, 3563 slot 1 and 3563 slot 2 (``tm.bcid`` at the bus, ``proc_writes.txt``). The first two took effect at the next crossing 0 and the other two one orbit later, each at exactly the crossing 0 that the rule of the parameter-set register section names (slot 2 of crossing 3562 is the last that reaches the next crossing 0), and every trigger word matched the model switched there (short run on the working tree after the change of ``param_commit``, 74 passed). The test now requires that orbit exactly. With the previous ``param_commit``, whose last slot was slot 1 of crossing 3562, the commit at crossing 3562 slot 2 switched one orbit late and the test failed on it (``sweep 1: ... switched at crossing 0 of board orbit 8, expected 7``).

In ``domain_resets`` each reset was seen alone: ``rst_eth`` for 7 slots from 22,569, ``rst_link`` for 8 from 26,054 and ``rst_proc`` for 7 from 28,994. The answer to the ``clk_eth`` command was lost and a frame of 75 bytes was cut, as the Ethernet chapter allows, 2 of the 6 requests sent right after it were answered, ``TX_FRAMES`` read 90 before and 9 after. None of the 3 requests sent as ``rgmii_rxc`` returned was answered, because ``link_up`` needs up to two 2.05 us windows, and the request sent after them was. The 118 reads in the request with the ``clk_proc`` command were answered domain down 8 times and then OK, every OK read with the written shadow value. Trigger data came back 2.87 orbits after the ``clk_proc`` reset at the same latency, and halo data 4.87 orbits after it. Busy stayed high while ``rst_proc`` was asserted.

Each host test caught its planted faults in the same run. The checks added for the resets and the monitors were also shown to fail on copies of the run folders: a data word during ``rst_proc``, the reset windows removed, an OK read among the domain-down reads, a wrong shadow value after the reset, ``TX_FRAMES`` not restarted, busy low during ``rst_proc``, and ``VETO_COUNT``, ``BCR_COUNT`` and ``L1A_COUNT`` off by one.

Runs that led here
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Failure seen
     - Cause
     - Fix
   * - the board never left holdover within 17 orbits
     - the 1 ms stable-clock wait could not be shortened, and no latency constant existed
     - top-level parameters, shortened wait, ``TRIG_LATENCY`` and ``HALO_TX_LATENCY``
   * - markers and data two crossings late
     - ``bcr`` driven in crossing 0, while ``proc_timing`` loads ``BCR_OFFSET`` two crossings after the crossing of the pin
     - ``bcr`` driven in crossing 3562 (testbench)
   * - data words at the bridge switch, before any data mode
     - rotated control words read at the old bit offset after the board's edge clock restarts at a new phase
     - words at the old offset dropped at a realign (compare)
   * - words one slot late and rotated after long runs of zero data
     - the tracker's period drifted while coasting, by the 370 ppm of the holdover clock left in its estimate
     - period from an anchor edge and the bits sampled since (testbench)
   * - channel 4 energies 41 times too large (seed 100)
     - ``gain_write`` in ``timing_calib`` had no power-up value, so the first clock edge wrote a random gain
     - write strobes start low (now in ``timing_calib``)
   * - no marker before the first data
     - ``trigger_out`` sent the marker only for a valid tag, and data could begin at the first crossing 0 after the bunch counter locked
     - marker for every crossing 0 while locked, data only after a marker (``trigger_out``)
   * - channel 0 selected one crossing early (seeds 101 and 105)
     - random ``Et`` coefficient of channel 0, written at the first clock edge by ``filter_bank``
     - open, see below
   * - fault tests: status reads that straddle the injected faults
     - a ``clk_proc`` register read takes about 18 crossings, so a read of 56 registers spans 1,000 crossings
     - reads placed by that figure, faults moved after them (testbench)
   * - ``adc_faults``: sampling phase of chip 2 64 ps from chip 0 (limit 75 ps)
     - the lane drift moves the eye by about 2 ps during the 36 crossings of each scan tap
     - tap size of the scan taken from the eye width, limit 2 taps (testbench)
   * - ``adc_faults``: halo data not back by the end of the run
     - after an ADC realignment every halo link trains again, and its transmitter starts one orbit after the neighbor model
     - run lengthened to 13 orbits (testbench)
   * - ``capture`` in the long run: a flagged crossing 15 crossings after a record taken as passed over
     - the idle allowance of ``2 WINDOW + 4`` crossings left out the write of the 8 record words
     - allowance ``2 WINDOW + 6`` (testbench)

Open faults
~~~~~~~~~~~

No test of the short table fails. The faults that these tests found were fixed in the design, each with a unit test that failed before the fix: request registers without a power-up value in ``eth_regs``, ``halo_links`` and ``filter_bank``, which could write a random configuration register at the first clock edges; all-zero words instead of idle on the trigger and halo links during ``rst_link``; an overfill of the derandomizer when an accept followed the one that took the last event space (``ro_overrun``, review R4); an accept lost in the cycle in which the accept queue left its reset after a ``clk_eth`` reset (``ro_eth_reset``); and the two-crossing offset of the accepted crossing.

Four-state run
--------------

``make fourstate`` (``tests/fourstate/run.sh``, part of ``make test``) simulates the RTL in Icarus Verilog with four-state values from power-up through the end of every domain reset and checks that no output pin is unknown after its domain's reset has ended. Registers without a power-up value start unknown, and the ECP5 models of ``rtl/sim/ecp5`` are used as in the Verilator runs.

Icarus Verilog 13 cannot read the sources. It rejects unpacked array parameters (``awash_defaults_pkg``, ``halo_encode``, ``halo_links``), assignment patterns with member names and ``'{default: ...}`` on unpacked arrays, which 12 files use (Icarus stops at the first error of a file, so there may be more). The script therefore has yosys-slang elaborate the sources with the hierarchy kept and the supervisor waits of the short testbench (``STABLE_US`` 20, ``LOCK_TIMEOUT_US`` 200), runs ``proc`` and writes Verilog. ``proc`` turns each ``if`` and ``case`` into a multiplexer, which makes an unknown select give an unknown output. Each of these multiplexers is written as ``S === 1'b1 ? B : A`` (``tests/fourstate/procmux.v``), so an unknown condition takes the else branch as the ``if`` of the source does, while a ``?:`` of the source keeps the four-state merge. ``runs/fourstate`` records the runs without this step, in which unknown data reached ``busy`` and the trigger pins through compares of data registers that have no reset by design.

.. list-table::
   :header-rows: 1

   * - Pin
     - Drive
   * - ``bunch_clk_p``
     - 40.079 MHz, crossing ``k`` from ``1 ns + k * 24.9507 ns``
   * - ``osc_125``, ``rgmii_rxc``
     - 125 MHz, 30 ppm fast and 40 ppm slow, ``rgmii_rx_ctl`` and ``rgmii_rxd`` low
   * - ``adc_lane_p[19:0]``
     - pedestal code 200 in every crossing, 7 ns plus up to 160 ps of skew after the bunch clock edge
   * - ``adc_lane_p[22:20]``
     - frame word ``111111000000``
   * - ``halo_in_p``
     - idle ``0xE54``, marker ``0xF54`` at crossing 0, as a neighbor that is not aligned
   * - ``bcr``, ``l1a``, ``cleaner_lock``
     - crossing 3562 of every orbit, every 997th crossing from 600, high from crossing 40
   * - ``mdio``, ``phy_int_n``
     - pulled up, high

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
   * - resets released
     - ``rst_eth``, ``rst_proc`` or ``rst_link`` is still asserted at the end of the judged run
   * - outputs after their reset
     - any change of ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``, ``mdc``, ``mdio`` or ``phy_reset_n`` after ``rst_eth`` first ends, of ``halo_out_p`` or ``trig_out_p`` after ``rst_link`` ends, or of ``busy`` after ``rst_proc`` ends, leaves an unknown or floating value (``mdio`` may float)
   * - sampled points
     - any output is unknown at one of eight points spread from the last reset release to the end of the judged run
   * - bad input is caught
     - after the judged run, an unknown value forced for 40 crossings into ``busy_hold`` of the readout, ``tx_en`` of the RGMII transmitter or the trigger link registers of ``trigger_out`` is not counted by its check

The run ends with ``N passed, N failed`` and the script fails on any failure, on a missing tool and on a run without that line. ``PLUSARGS=+plant_in_run`` forces the unknown ``busy_hold`` inside the judged run, which must then fail.

The run on the working tree of commit 7119a6a with the changes of this chapter (3,200 judged crossings) released ``rst_eth`` at 20.06 us, ``rst_link`` at 20.31 us and ``rst_proc`` at 64.11 us, found no unknown output after any release and at none of the eight points, and counted the three planted faults (10 passed, 0 failed). It took 4 min 4 s of wall time and 3 min 54 s of processor time on the shared machine (``make fourstate``). Earlier runs of the same checks took 6 min 35 s and 15 min 11 s of wall time on the same machine under a heavier load. The same command with ``PLUSARGS=+plant_in_run`` and ``CROSSINGS=2800`` failed as it must: ``busy`` was unknown twice from 66.11 us, one of the eight points found it unknown, and the run ended with 8 passed, 2 failed and exit code 1.

The run covers power-up and the first reset of each domain only, with no register access and the readout disabled, so ``busy`` stays high and the RGMII port idle. A reset in mid-traffic, the access in the first cycle after a reset and the bunch-clock stop are left to the Verilator runs. ``phy_reset_n`` stays low for the whole run, because the PHY reset lasts 16.8 ms after configuration (see the Ethernet chapter), so its release is not judged.

Netlist smoke test
------------------

``make gate`` (``tests/gate/run.py``, outside CI) runs the ``basic`` test of the top-level testbench on the netlist that ``make synth`` writes, with the same stimulus, host script, model and compare as the RTL run. The JSON netlist is written as Verilog by yosys (``write_verilog -noattr``) and built in Verilator with these cell models:

.. list-table::
   :header-rows: 1

   * - Cells
     - Model
   * - ``LUT4``, ``TRELLIS_FF``, ``CCU2C``, ``TRELLIS_DPR16X4``
     - the simulation models of the yosys ECP5 library (``common_sim.vh``, ``ccu2c_sim.vh``)
   * - ``DELAYF``, ``IDDRX2F``, ``IDDRX1F``, ``ODDRX2F``, ``ODDRX1F``, ``EHXPLLL``, ``CLKDIVF``, ``ECLKSYNCB``, ``ECLKBRIDGECS``, ``MULT18X18D``
     - ``rtl/sim/ecp5``, as in the RTL run
   * - ``DP16KD``
     - ``tests/gate/DP16KD.v``, the model of ``rtl/sim/ecp5`` plus the 36-bit mode and the asynchronous reset mode, which synthesis infers for five memories (the two halves of the entry memory of ``eth_req_exec``, the two of the buffer of ``eth_ro_buffer`` and the coefficient image of ``filter_bank``). The yosys library declares ``DP16KD`` as a black box
   * - the ``mdio`` tristate
     - ``tests/gate/tbuf.v``

``tests/gate/tb_dut.sv`` takes the place of ``tests/tb/tb_dut.sv``. Its probes read the learning window, the crossing number and the logged status through the flattened wire names that synthesis keeps. The supervisor waits of the netlist are those of the release (1 ms for a stable bunch clock), so the test runs with the 14 orbits of start-up of the long run and 4 orbits after them. ``--plant-lut`` inverts the ``INIT`` of the LUT4 that drives the saturation set of the trigger word (``u_core.u_trigger_out.saturated_LUT4_D_Z``) in the written netlist, and the run must then fail with wrong trigger words.

The netlist of the working tree of commit 7119a6a (25,720 LUT4, 40,222 TRELLIS_FF, 5,272 CCU2C, 901 TRELLIS_DPR16X4, 121 DP16KD and 114 MULT18X18D) passed ``make gate`` (18 orbits): 14,235 trigger words and 3,549 words on each of the six halo links were compared with the model without a mismatch, the monitor counters grew as the words on the pins and the driven inputs give (``VETO_COUNT`` +2, ``LATE_COUNT`` +85, ``BCR_COUNT`` +3, ``L1A_COUNT`` +69, the others +0), and the three planted faults of the host check and the flipped expected word were caught (5 passed, 0 failed). Trigger data started at crossing 49,896 (orbit 14) and halo data at slot 60,601. The command took 23 min 37 s on the shared machine, 1,132 s of it for the Verilator build with three compile jobs and 258 s for the simulation. Under a heavier load an earlier build with two compile jobs took 50 min 34 s, and one at gcc's default ``-Os`` had not finished one of its compile units after 31 minutes and was stopped. A run of 16 orbits failed because the halo links had not yet reached data mode, while its 7,107 trigger words matched, so the script runs 4 orbits after the start-up.

``python3 tests/gate/run.py --plant-lut``, built by the script in 1,079 s, failed as it must: all 14,235 trigger words differed from the model (tile energy 32,767 in every data word), and the monitor check found ``SATURATION_COUNT`` unchanged although the pins showed a saturated energy in every data word. The script reported ``PASS bad input is caught (inverted LUT): run exit 1, 14235 wrong trigger words`` and exited 0. The flipped expected word of the ``basic`` run is not caught in that run, because the compare fails already.

The DP16KD model printed 364 reads of a word that the other port writes on the same edge: 252 on word 0 of the baseline tables of ``pedestal_baseline``, 12 on words 0 and 16 of the first derandomizer bank and 50 on each half of the 36-bit entry memory of ``eth_req_exec``. The model returns the old word, with which every compared word matched, but the device does not define that read, and the RTL runs on record print no such warning. The cause was not traced. An earlier run, whose model counted a port with no byte enabled as writing, printed 325,050 such warnings for the same run.

Line coverage
-------------

``make coverage`` runs the top-level testbench and every unit testbench with Verilator line coverage and merges the data per file of ``rtl/``, leaving out the primitive models. Its suites, its method and the conditions under which it fails are given in ``tests/coverage/README.md``. The release bar is 90 % of the counted lines of every file. Verilator counts the statements of procedural blocks and functions and the branches that lead to them, so continuous assignments and instances carry no count.

A function that only elaboration evaluates, for a parameter or the power-up content of a table, never counts as run. Five such functions are waived with a reason each in ``tests/coverage/waivers.csv``: ``neighbor``, ``halo_neighbor``, ``defaults`` and ``masks`` of ``gather_veto`` (29 lines) and ``ratio_defaults`` of ``timing_calib`` (5 lines). Their results are checked through the logic that they set up, and a copy with a fault in each of ``neighbor``, ``defaults``, ``masks`` and ``ratio_defaults`` fails the trigger testbench. The run fails if a waived function is called outside a parameter or if one of its lines runs in a testbench. The bar is judged on the lines that are not waived, and the summary gives both figures for every file.

Tests added for the files below the bar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the RTL of commit 732b033 three files were below the bar. Each got tests written from its chapter that check outcomes:

.. list-table::
   :header-rows: 1

   * - File
     - Coverage at 732b033
     - Lines not reached
     - Tests added
   * - ``gather_veto``
     - 79.0 %
     - the tag mismatch count, an unlisted offset, and the 29 lines of elaboration functions
     - halo tag faults, ``TAG_MISMATCH`` and decode errors in the trigger testbench, and a run at ``halo_target`` 3 (trigger chapter, Verification)
   * - ``eth_rx_mac``
     - 87.0 %
     - preamble faults, ``RX_ER`` in the frame, length errors, a full FIFO, the drop state
     - ``tb_eth_rx_mac`` (Ethernet chapter, Verification)
   * - ``timing_copy``
     - 87.5 %
     - the stages of a ``DELAY`` above 0
     - ``tb_timing_copy``

``tests/unit/core/run.sh`` builds and runs ``tb_timing_copy``. It runs three copies, with ``DELAY`` 0 (the value of every ``TM_DELAY_*`` in ``awash_core``), 1 and 3, on random timing words for 20,000 cycles, with 136 pulses of ``rst`` of one to six cycles that are asserted between clock edges. After every clock edge ``tm`` must equal ``tm_early`` as sampled ``DELAY`` edges earlier, so a copy with ``DELAY`` 0 follows ``tm_early`` by one cycle. Every field but the slot must read zero from the moment ``rst`` is asserted until every stage has been loaded after it, and the slot must follow ``tm_early`` through the reset. ``param_ctl`` must equal ``param_ctl_early`` of the edge before, outside ``rst``. A copy with one stage too few, one with a synchronous reset and one that drops ``copy_start`` each fail it. ``make test`` runs it, and the trigger testbench at ``halo_target`` 3 after the run at 5.

The same script builds and runs ``tb_reg_decode`` and ``tb_param_commit``, which were written from the register bus section of the structure chapter and from the parameter-set register chapter. Each testbench prints one line per case, ``ok`` or ``MISS`` with the first check that failed. The script passes only when the failing cases are exactly those listed in ``tests/unit/core/known_misses.txt``, each with the same first message, so a listed case that passes or fails in another way fails the script, as does a testbench that does not build or does not reach its end. ``RTL_DIR`` selects a copy of ``rtl/``.

``tb_reg_decode`` models every block as answering a set number of cycles after the cycle in which it sees its request. One request is in flight at a time.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - ``blocks``
     - every block at ``0x0100 + i``, answering 1 to 12 cycles after its request, with a random status
     - the request on that block alone, 2 cycles after it reached the decoder, and its answer 5 cycles after the block's
   * - ``byte_address``
     - ``addr[1:0]`` not zero
     - as ``blocks``
   * - ``back_to_back``
     - 200 random requests, each in the cycle after the last answer
     - as ``blocks``
   * - ``unused_block``
     - 11 block numbers outside 0x0100 to 0x0109, among them 0x0000, 0x0200 and 0xFFFF
     - one decode error, no request to any block
   * - ``time_out``
     - a block that never answers, and answers 17 to 38 cycles after the block's request
     - one decode error, 21 cycles after the request
   * - ``late_answer``
     - a block that answers 20 to 30 cycles after its request, then a request to another block in the cycle after the decode error
     - the late answer is not taken for the next request
   * - ``limit``
     - answers 13 to 16 cycles after the block's request
     - one answer, either the block's or the decode error at 21 cycles
   * - ``reset_mid_request``
     - ``rst`` of 1 to 3 cycles, 1 to 19 cycles after a request, then a request in the first cycle after it
     - no answer from the cycle in which ``rst`` rises, and the next request answered as in ``blocks``
   * - ``request_in_reset``, ``request_before_reset``
     - a request while ``rst`` is asserted, and one in the cycle before it rises
     - no request to a block and no answer during ``rst``
   * - ``after_reset``
     - a request to each block in the first cycle after ``rst``
     - as ``blocks``

``tb_param_commit`` drives ``tm`` as ``proc_timing`` drives ``tm_early``, the input of ``param_commit`` in ``awash_core``, with the full orbit of 3,564 crossings. ``rst`` clears every field but the slot and the crossing start, and the bunch counter then counts from crossing 0 of orbit 0. A write that the chapter places on the ``clk_proc`` bus in crossing ``c`` and slot ``s`` is put on the port of the block 2 cycles later, where ``tm`` shows slot ``s`` of crossing ``c + 1``. The parameter stores drop ``copy_done`` 3 cycles after ``copy_start`` or ``load_defaults`` (the timing copy, the store's register and ``copy_done_q``), for 2, 304, 24 and 6 cycles in blocks 2 to 5. The first three are the figures of the pedestal, filter and calibration chapters, the halo chapter gives none, and the other blocks tie it high as in ``awash_core``.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - ``power_up``
     - none
     - ``param_ctl`` zero from the first clock edge, every register at its default
   * - ``cut_off``
     - a commit in each slot of bus crossings 3559 to 3563, 0 and 1
     - ``param_ctl.active`` toggles in slot 0 of crossing 0 of the next orbit, or of the orbit after it for crossing 3563, ``copy_start`` for one cycle 96 cycles later, pending until every ``copy_done`` is high again and cleared within 3 cycles of it, then every register with its new value
   * - ``read_around_switch``
     - a read of ``ACTIVE_SEQ``, ``SWITCH_ORBIT``, ``COMMIT_COUNT``, ``STATUS`` and ``COMMIT`` in each of the 4 cycles before the last cycle of crossing 3563, in that cycle, and in each of the 4 after it
     - the old values up to the last cycle of crossing 3563 and the new ones from the next cycle, and the active bit of ``STATUS`` equal to ``param_ctl.active`` in the cycle of the read
   * - ``copy_state``
     - reads of ``STATUS`` while draining, 3 cycles before to 3 cycles after ``copy_start``, and while copying
     - state 2 while draining and 3 while copying, pending set
   * - ``equal_number``
     - a commit of the active number, also with bits 31 to 16 set
     - answered OK, no pending flag and no switch in the next two orbits
   * - ``retry``
     - while waiting, draining and copying, a commit of the pending number, of another number and of the active number, and a load of defaults
     - OK, retry, retry, retry, no ``load_defaults``, ``COMMIT`` reads the pending number, one switch
   * - ``load_defaults``
     - three loads of defaults while idle
     - answered OK, ``load_defaults`` raised each time
   * - ``wait_for_load``
     - a commit while one store loads defaults past the end of the orbit, one whose load ends before it, and one while a store holds ``copy_done`` low across two orbit ends
     - the switch at the first crossing 0 after every ``copy_done`` is high
   * - ``decode_error``
     - writes to the four read-only registers, reads and writes of unused offsets
     - decode error, no register changed
   * - ``reset_idle``, ``reset_waiting``, ``reset_draining``, ``reset_copying``
     - ``rst`` of 3 to 5 cycles in each commit state, a read of ``STATUS`` in the first cycle after it
     - ``param_ctl`` and the commit state kept, a waiting commit switched at the first end of an orbit after the reset, ``copy_start`` 96 cycles after the switch
   * - ``request_in_reset``
     - a commit written while ``rst`` is asserted
     - no answer and no commit

Run on the working tree of commit 3c8e242 with these testbenches, the script passed with two listed misses. ``tb_reg_decode`` ran 14,183 cycles with 162,045 checks. It answered a silent block with a decode error 23 cycles after the request instead of 21, and took the answer of a block that came 17 or 18 cycles after the block's request (``time_out``). The time-out constant of ``reg_decode`` was then corrected to give the 21 cycles of the structure chapter, and with it the script passes with ``request_in_reset`` as its only listed miss. Blocks that answered 13 to 16 cycles after their request were answered at 18 to 21 cycles, and an unused block got its decode error 1 cycle after the request. ``tb_param_commit`` ran 1,093,785 cycles with 83 switches and 1,097,253 checks in under 3 s. The Verilator builds took 36 s and 64 s on the shared machine at a load of about 20, and the whole script 1 minute 53 seconds. ``param_commit`` answers and performs a commit written during ``rst`` (``request_in_reset``), as the table of deviations in the reset chapter states. It raises ``load_defaults`` for one cycle per write, answers a read of ``LOAD_DEFAULTS`` with a decode error and a write of 0 to it with OK and no load, and shows state 3 from the cycle of ``copy_start``.

Each of these faults, planted in a copy of ``rtl/``, failed the script: a read of ``ACTIVE_SEQ`` without the select of the values loaded at the switch (``read_around_switch``, at the cycle after the switch), a commit in the cycle of the switch not taken at once (``cut_off``, bus crossing 3562 slot 2), a drain one crossing short, ``copy_done`` taken from the cycle of ``copy_start`` on, ``copy_start`` high at power-up (``power_up``), a switch that does not wait for ``copy_done`` (``wait_for_load``), a decoder time-out one cycle shorter (``time_out`` failed with 22 cycles instead of the listed 23), a request passed to every block, a request passed during ``rst`` (``request_before_reset``), and an answer taken while the decoder is not waiting for one (``late_answer``). A decoder time-out two cycles shorter meets the 21 cycles of the structure chapter, and the script then failed because the listed miss passed.

The one line of ``eth_rx_mac`` that no test reaches is the ``default`` branch of its frame state, which the state register cannot take.

Coverage run
~~~~~~~~~~~~

``make coverage`` was run on the RTL of commit a8f2541 with the tests above. It merged 139 simulations of ten suites, every suite exited 0, and the longest suite (``halo``) took 2,162 s on a shared machine.

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Covered
     - Coverage
     - Waived
     - Coverage of the rest
   * - ``gather_veto``
     - 152
     - 123
     - 80.9 %
     - 29
     - 100.0 %
   * - ``timing_calib``
     - 168
     - 161
     - 95.8 %
     - 5
     - 98.8 %
   * - ``eth_rx_mac``
     - 69
     - 68
     - 98.6 %
     - 0
     - 98.6 %
   * - all files
     - 4,628
     - 4,535
     - 98.0 %
     - 34
     - 98.7 %

Every file meets the bar on the lines that are not waived. On all lines ``gather_veto`` stays below it, and every other file meets it. The table of every file is in the README. The changes of commits 8e4d58e and cf89f4a to ``pedestal_baseline``, ``readout_capture``, ``adc_frontend`` and ``readout_latency_buffer`` came after this run.

Planted faults
--------------

Two tables of planted faults show that the testbenches catch faults in the design. Each row changes one line of a copy of the repository, and the check named in the row must fail on that copy where it passes on a copy without the fault. ``tests/mutants/README.md`` gives the operators, the rules of the tables and the runner. ``make mutants`` runs ``table.csv`` in CI. ``make mutants-units`` runs ``units.csv`` outside CI, with one row for every file of ``rtl/`` that has an eligible line, each judged by the testbench of its unit:

.. list-table::
   :header-rows: 1

   * - Result
     - Meaning
   * - caught
     - the check fails on the copy with the fault
   * - missed
     - the check passes, which fails the run, and the row stays until its testbench catches it
   * - equivalent
     - the fault is shown to change no behaviour, the argument is in the table, and a new row is drawn for the file
   * - removed
     - the line is gone or the copy does not build, and a new row is drawn for the file
   * - not judged
     - the check timed out, only the testbench's own time-outs failed, or the run was stopped before the row

Per-file table
~~~~~~~~~~~~~~

``make mutants-units`` was run with four cores on the files of commit 7119a6a (``runs/mutants-units``, 3 hours 5 minutes of wall time on a shared machine). The table holds 56 rows, 47 drawn first and 9 drawn since to replace rows that were removed or shown equivalent. Rows M048 to M056 are not committed yet, so their results are provisional.

.. list-table::
   :header-rows: 1

   * - Check
     - Rows
     - Caught
     - Missed
     - Equivalent
     - Removed
     - Not run
   * - ``clock``
     - 8
     - 2
     - 4
     - 0
     - 2
     - 0
   * - ``eth``
     - 15
     - 11
     - 3
     - 0
     - 1
     - 0
   * - ``frontend``
     - 4
     - 3
     - 1
     - 0
     - 0
     - 0
   * - ``halo``
     - 6
     - 3
     - 1
     - 1
     - 1
     - 0
   * - ``readout``
     - 8
     - 5
     - 2
     - 1
     - 0
     - 0
   * - ``top``
     - 8
     - 3
     - 2
     - 2
     - 0
     - 1
   * - ``trigger``
     - 7
     - 6
     - 0
     - 1
     - 0
     - 0
   * - all
     - 56
     - 33
     - 13
     - 5
     - 4
     - 1

Every caught row failed on a failure line of its testbench. The 13 missed rows are listed misses, each a gap of the testbench that judges it:

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Gap
   * - M002
     - ``STDBY`` of the Ethernet PLL tied high
     - the EHXPLLL model ignores ``STDBY``
   * - M004
     - ``check_rst`` of ``divider_sync`` low during its reset
     - no look at the phase check before the first alignment
   * - M006
     - ``reset_sync`` releases one stage early
     - the release delay of the reset synchronizer is not measured
   * - M007
     - ``copy_done`` of ``filter_bank`` on the wrong index
     - no parameter commit in the four tests of the ``top`` check
   * - M008
     - power-up value of ``copy_start`` high
     - a copy at power-up between two default tables, not shown equivalent
   * - M012
     - no receive reset request on a link loss during ``RX_RELEASE``
     - no link loss inside the release window
   * - M013
     - ``mdc`` high between MDIO frames
     - the idle level of MDC is not checked
   * - M025
     - ``LATENCY`` off by one for ``REF_OFFSET`` 34 and 35
     - offsets above 23 are not written
   * - M030
     - ``BUSY_ON`` writes lost or landing with ``BUSY_OFF``
     - the readout testbench writes neither threshold
   * - M033
     - power-up value of ``eth_hold`` low
     - matters only before the second ``clk_eth`` edge, not shown equivalent
   * - M043
     - an unstable tap of the halo receiver's scan stays good
     - the cable model has no jitter
   * - M049
     - Ethernet counter index 11 decoded as a counter
     - no read past the last counter
   * - M053
     - the crossing of ``proc_timing`` advances in the wrong slots
     - ``tb_proc_timing`` passes, the cause is not examined

``cable_sweep_a`` has since been given a commit of the default set, and the trigger testbench waits for every ``copy_done`` at the table copy, at most 24 cycles, and requires that of ``gather_veto`` high. With these, ``python3 scripts/mutants.py --table tests/mutants/units.csv run --only M007 M067 --untracked`` caught both rows on the RTL of commit 6f5f877, without recording them in the table: M007 in ``cable_sweep_a``, whose commit never switched (``ACTIVE_SEQ`` 0, ``STATUS`` 5), and M067 at the copy (``copy_done of gather_veto low after copy_start``). The command itself exits 1, because a run of two rows meets neither the table's rule of three rows nor its constraint row, and because the table's history shows rows M040 and M045 leaving the status equivalent at commit c2df51f.

Not judged: M056, drawn last for ``timing_copy.sv``, was not run, so that file has no row with a verdict. The halo testbench ran its two long-cable cases within minutes of its own limit of 1,800 s per case, so on a busier machine a ``halo`` row can end as not judged.

Not run yet
-----------

R9 (divider started on either edge) and R10 (utilization) are not covered by this testbench. R4 is covered by ``ro_stall`` and ``ro_overrun``. The pin faults, the capture and the alignment status are tested only in the long run (``adc_faults``, ``halo_faults``, ``adc_crossing``, ``capture``), so CI reads those counters at zero only. The receiver of the neighbor model (``tb_link_rx``) realigns on four control words in a row at a new bit offset, also in data mode, so four equal data words that read as a rotated control word move it. In ``recovery_params`` four words ``0x57D`` on link 2 (codes 2, 2, 0 and 2, the marker with ready rotated by six bits) did so, and the run passes only because the model follows the neighbor's log of the words it sent. No test drives a halo line held high or low in data mode, a frame lane that stays slipped (the alignment would then move the word start), bit errors that fill the frame bucket slowly or a halo cable beyond one crossing. ``capture`` reads back at most 16 records of each arm and does not fill the memory with every record read. ``monitor_faults`` does not check how soon trigger data stops after the wrong bunch-counter reset, nor the relock at the second correct one. ``domain_resets`` sends a request whose preamble is sampled at the first RXC edge after ``rst_eth`` falls and one after ``rst_rx`` falls. The host aims them by the two reset signals, and judges only the answers at the pins. The first ``clk_proc`` cycle after ``rst_proc`` cannot be reached from the pins, because the bridge stays quiet for 32 cycles, so it is left to the bridge testbench. ADC and halo words arrive in every cycle, so every reset test drives them in the first cycle after the release, but only their effect on the trigger and halo pins is judged. The window of a ``clk_proc`` reset lasts until data begins again, so a ``clk_proc`` reset that is some cycles too long is seen only if it moves the restart to a later orbit. The learning window of the model still drops the slots of ``rst_proc`` from the reset signal. The in-band status path, MDIO reads with ``phy_int_n`` asserted and an overflow of the receive FIFO are not driven by the host. ``ro_rates`` and ``ro_stalls`` were run on the RTL of commit 81b24bb and passed (``runs/tb-readout-rates``, ``runs/tb-readout-stalls``). ``ro_rates`` measured 21.60 MB/s of event data on the RGMII pins for 1,062 accepts at 100.0 kHz, which is what the drawn accepts need, with a highest occupancy of 334 words, no busy and no lost event. ``ro_stalls`` raised busy in each of its three stalls, withheld 144 of 1,025 accepts and carried 17.92 MB/s over the whole run, with a highest occupancy of 13,708 words, a busy fraction of 0.150 and no lost event. In the long run ``monitor_faults`` passes on the RTL of commit 6f5f877, and ``recovery_params`` fails on 40 trigger words at the crossing numbers of its clock stop, 38 orbits or more after the recovery (``runs/tb-long-recovery-params``). The long ``clock_stop`` and ``cleaner_never`` (with its stop three orbits later) passed on the RTL of commit a78eb0e: trigger data 238.25 orbits after the clock returned, with one PLL retry, and no mismatch in 296,835 trigger words (``runs/tb-long-clock-stop``).

Simulator notes
~~~~~~~~~~~~~~~

Verilator 5.046 evaluates the right-hand side of an intra-assignment delay (``q <= #d a``) when the delay ends, not when the statement runs, so a pulse shorter than the delay is lost. The cable delay and the DELAYF model therefore keep a queue of edge times. ``tests/clock/tb_delayf_taps.sv`` sends pulses of one bit, 500 ps and 100 ps through every tap from 0 to 127 and checks every output edge to within 0.5 ps of ``25 * tap`` ps. It passes in Verilator and Icarus. With the model rewritten as one intra-assignment delay it fails in Verilator at 123 of the 128 taps.
