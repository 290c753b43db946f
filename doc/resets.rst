Resets
======

Each clock domain has its own reset, released on its own clock. ``rst_proc`` and ``rst_eth`` are asserted asynchronously and leave a ``reset_sync`` of three registers. ``rst_link`` leaves a ``reset_sync`` of two registers and then a register without a reset, so it rises at a ``clk_link`` edge, because the link sides use it to select their words. ``rst_rx`` is made inside ``eth_port``. The clock supervisor (``clock_supervisor``, on ``clk_eth``) owns the sources of ``rst_proc``, ``rst_link`` and ``rst_eth`` and runs the recovery after a loss of the bunch clock without host action. Every one of these sources is a supervisor register computed from synchronized inputs, so no combinational path reaches a reset synchronizer and a reset cannot carry a glitch. The one exception is the inversion of the Ethernet PLL lock in front of the supervisor's own synchronizer, which has a single input.

Only control state is reset. Datapath registers carry no reset, and they hold stale values until new data has passed through them, which the crossing tags mark as invalid. Configuration registers and both parameter sets are never reset. They take their defaults at device configuration and keep their values through every reset of any domain. The register requests, write enables, count enables, strobes and counters of every unit start cleared at device configuration, by a power-up value or by a reset that powers up asserted, so none of them acts on a random value.

Reset tree of clk_proc
----------------------

``rst_proc`` leaves ``reset_sync`` in ``clock_tree`` (three registers on ``clk_proc``). ``awash_core`` gives each of its eleven units its own ``reset_sync`` of two registers, whose output ``rst_unit`` drives that unit alone. The synchronizers all start from ``rst_proc``, so synthesis would merge them into one register with several hundred loads across the die. Each therefore keeps its process (``keep``), and ``tests/unit/frontend/copies_check.py --image`` checks that they stay apart. ``rst_unit`` rises together with ``rst_proc``, without a clock edge, and falls at the second ``clk_proc`` edge after ``rst_proc`` has fallen, so every unit leaves reset in the same cycle. The units take ``rst_unit`` without a further register stage. Their control registers clear at the first ``clk_proc`` edge after it rises, except those of ``proc_timing`` and of the timing copies, which have an asynchronous reset and clear at once, and the register paths that take it only together with a register of it, which clear at the second edge (see Deviations). While ``clk_proc`` is stopped, ``rst_unit`` is already asserted and the synchronous registers clear on the first edge after the clock returns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Placed in
     - Loads
   * - ``rst_proc``
     - last of three ``reset_sync`` registers
     - ``clock_tree``
     - the eleven unit synchronizers, the ``clk_proc`` half of the register bridge, its synchronizer into ``clk_eth``
   * - ``rst_unit``
     - last of two ``reset_sync`` registers, one synchronizer per unit
     - ``awash_core``
     - the unit's control registers and its timing copy

The units are ``proc_timing``, ``adc_frontend``, ``pedestal_baseline``, ``filter_bank``, ``timing_calib``, ``halo_links``, ``gather_veto``, ``trigger_out``, ``readout``, ``param_commit`` and ``reg_decode``. Inside a unit, ``readout`` passes its reset through one more register for each of three groups (accept path and counters, derandomizer, register slave) and one that also takes the capture's arm, and the link sides of ``halo_links`` and ``trigger_out`` synchronize the unit's ``rst_unit`` into ``clk_link`` with two registers. No unit adds a register stage per group of loads, so ``rst_unit`` reaches every group of its unit directly.

The ``clk_proc`` half of the register bridge leaves reset with ``rst_proc``, two cycles before the units. It masks its request output from the second ``clk_proc`` edge after ``rst_proc`` rises (see Deviations) and then stays quiet for 32 cycles, so no request reaches a unit that is still in reset.

Domains
-------

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset sources
     - What the reset alone does to the other domains
   * - ``clk_proc``
     - supervisor: start-up, loss of the bunch clock, unlock of the ADC or link PLL, a divider phase mismatch, ``COMMAND`` bit 3 (restart), ``COMMAND`` bit 0 (``clk_proc`` logic only)
     - ``clk_link`` logic is not reset, and the link gearboxes send idle. The ``clk_eth`` side is not reset. The bridge answers domain down, except for the request that its ``clk_proc`` half held when the reset came, which is answered outcome unknown, and the readout stream marks the event in progress as truncated.
   * - ``clk_link``
     - loss of lock of the PLL that the bridge selects (link or holdover), ``COMMAND`` bit 1
     - ``clk_proc`` logic is not reset. The halo receivers on ``clk_proc`` see the link words stop and realign.
   * - ``clk_eth``
     - Ethernet PLL not locked (includes power-on), ``COMMAND`` bit 2
     - The command leaves the supervisor running, so ``clk_proc`` and ``clk_link`` stay out of reset. Both halves of the register bridge and of the readout derandomizer restart together. An unlock of the Ethernet PLL also resets the supervisor, which then runs the whole recovery sequence with ``clk_proc`` in reset and the link on holdover.
   * - ``clk_rx``
     - ``rst_eth``, the link down (RXC absent or the PHY in-band status down)
     - Both sides of the receive FIFO restart together. Nothing else.

No port accepts a transfer while the logic behind it is in reset. The tables below give, for each domain, the outcome at every port during its reset and in the first cycle after it ends.

clk_proc reset
--------------

The supervisor register ``proc_reset`` starts it. ``rst_proc`` and every ``rst_unit`` rise at once, asynchronously to ``clk_proc``, and the units clear their control state at the next ``clk_proc`` edge, except the register paths of the Deviations table, which act from the second edge. ``rst_proc`` falls at the third ``clk_proc`` edge after ``proc_reset`` has fallen, and the units leave reset two edges after that.

.. list-table::
   :header-rows: 1

   * - Start
     - Length of ``proc_reset``
   * - ``COMMAND`` bit 0, while the supervisor is running
     - 16 ``clk_eth`` cycles (128 ns), so at least 15 ``clk_proc`` cycles at the units
   * - ``COMMAND`` bit 3
     - a whole recovery sequence, at most 21.2 ms with the assumed PLL lock time
   * - loss of the bunch clock, PLL unlock, divider mismatch
     - until the recovery sequence ends, at most 21.2 ms after the clock returns when the first or the second PLL attempt locks

The latency of every unit is the same after each reset, because every unit restarts from the same crossing marker and the tags restart invalid.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset
     - Kept
   * - ``proc_timing``
     - bunch counter, orbit count, crossing number, bunch-counter lock, the taken and held pin levels, bunch-counter reset, miss and accept counts, every field of ``tm`` except the slot
     - ``BCR_OFFSET``, ``SAMPLE_SLOT``, the slot, which follows the divider, and the I/O registers of ``bcr`` and ``l1a``, which take the pins at every edge
   * - ``reg_decode``
     - busy flag and time-out, request and answer flags (which also start cleared at device configuration)
     - nothing else
   * - ``param_commit``
     - nothing. A register request that arrives while ``rst`` is asserted is neither answered nor performed, except at the first edge of the reset (see Deviations).
     - active set, sequence numbers, commit state and counts. A commit armed before the reset switches at the first end of an orbit after it.
   * - ``adc_frontend``
     - alignment sequencer (idle, ``aligned`` low), DELAYF controls, frame-lane tap counts, crossing tags, alignment, failure, realignment, lock-loss and frame-error counts
     - reference offset, lane tap offsets and delays. The DELAYF cells keep their taps until the sequencer loads them again.
   * - ``pedestal_baseline``
     - learning pipeline, sample tag, control of the orbit sums (count, orbit, complete and seen flags), table reads
     - parameter sets, learn enable, table channel, baseline tables, a clear sweep in progress, the sum accumulators. The first sum latched after a reset is flagged incomplete.
   * - ``filter_bank``
     - window and output tags
     - coefficient sets and images
   * - ``timing_calib``
     - register pipeline, tags, energy and candidate outputs, early-case history
     - gains, timing-bin ratios, scalars
   * - ``halo_links``
     - crossing reference, counter requests, register pipeline, receivers (alignment and handshake)
     - link enables, delay target, half width, thresholds, error counts
   * - ``gather_veto``
     - halo delay pointers and fill count, tags, register pipeline
     - thresholds and tables, tag mismatch count
   * - ``trigger_out``
     - running and marker flags, output word (idle), register pipeline
     - enable, start, stop, veto, late and saturation counts
   * - ``readout``
     - crossing and fresh-row counts, accept pipeline, derandomizer handshake, queues and builder, event, lost, dropped, too-old, record, flushed and peak counts, busy (set)
     - accept latency, busy thresholds, capture mask, sequence and arming, latency buffer and capture memory contents

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - First cycle after it
     - Test of the first cycle
   * - register bus, blocks 0x0100 to 0x0109
     - The bridge answers DOWN from the second ``clk_eth`` cycle after ``rst_proc`` rises and passes no request from the second ``clk_proc`` edge after the rise. A request that the bridge passed in the three cycles before ``rst_proc`` rose can still be in the request registers of ``reg_decode`` and reach its unit in the reset. It is executed or not, and the order is free. Its answer is DOWN in either case, so the host reads the register back.
     - No request arrives. The ``clk_proc`` half of the bridge stays quiet for 32 cycles and the ``clk_eth`` half answers DOWN until both halves are out of reset (37 ``clk_eth`` cycles in the bridge testbench). The first request after that is executed normally.
     - ``tb_reg_decode`` ``after_reset`` and ``tb_param_commit`` (First cycle after a reset below); the pins cannot place a request there, because the bridge stays quiet for 32 cycles
   * - ADC lanes (``adc_q``) and DELAYF controls
     - Words are sampled and dropped, no move or load is issued.
     - The sequencer is idle and waits for the cleaner lock. ADC words carry invalid tags until the lanes are aligned again (1 ms allowance with the halo links, see the recovery budget of the clocks chapter).
     - ``domain_resets``: lane words in every cycle, trigger and halo words after the restart compared with the model
   * - bunch-counter reset and accept pins
     - Sampled and dropped. An accept is neither counted nor read out.
     - The bunch counter is unlocked until the next bunch-counter reset. An accept becomes a lost record until the latency buffer holds the accept latency plus the window of valid rows.
     - not driven in the first cycle; ``tb_proc_timing`` checks the crossing in which each setting acts, and the readout test ``reset`` drives accepts in the first crossings after ``rst``
   * - ``busy`` pin
     - high, from ``rst`` of ``readout`` without a clock edge
     - high until the derandomizer handshake has ended and the latency buffer has refilled
     - readout unit tests: busy is checked in every cycle of ``rst`` and after it
   * - readout stream to ``clk_eth``
     - The event being sent keeps its length, its words not yet sent are replaced by ``0xFFFF`` and it is counted as truncated. Both pointers are held by the handshake.
     - No event until the handshake has ended. Events restart with event number 0.
     - not driven in the first cycle; the readout tests ``reset`` and ``ro_reset`` check the events after it
   * - ``readout`` register slave
     - Requests are dropped, because ``rst_regs`` holds the slave.
     - A request in this cycle is dropped, since ``rst_regs`` falls one cycle after ``rst``. A request in the next cycle is answered.
     - readout unit test ``first_cycle``
   * - trigger and halo words to ``clk_link``
     - The link sides send idle within three ``clk_link`` cycles.
     - Idle and orbit markers. Trigger data starts at an orbit boundary once the lanes are aligned and the bunch counter is locked, halo data after the handshake with each neighbour.
     - ``domain_resets``: only control words from the command's window on, data again at an orbit boundary, compared with the model; the link sides of ``halo_links`` and ``trigger_out`` with ``rst`` ending in each slot (``tests/unit/halo/link_reset.sh``)
   * - halo words from ``clk_link``
     - ignored by the receivers
     - Each receiver realigns and repeats the handshake.
     - ``domain_resets``: words arrive in every cycle, and only their effect on the pins after the handshake is judged

clk_link reset
--------------

The supervisor register ``link_reset`` is set while the PLL that the bridge selects reports no lock, and for 16 ``clk_eth`` cycles after ``COMMAND`` bit 1. The locks are synchronized in ``clk_eth`` first, so a lock loss reaches ``rst_link`` within three ``clk_eth`` cycles and one ``clk_link`` cycle (32 ns). ``rst_link`` rises at the first ``clk_link`` edge after ``link_reset`` rises and falls at the third edge after ``link_reset`` falls. On a loss of the bunch clock the link PLL unlocks, and the reset lasts until the supervisor has switched the bridge to the locked holdover PLL, about 0.2 us. A switch between two locked PLLs does not reset ``clk_link`` logic, although the edge clock stops for about 0.2 us during the switch and the right divider is synchronized again.

The halo and trigger transmitters in ``halo_links`` and ``trigger_out`` send idle words while ``rst_link`` is asserted. The choice is made when a word is taken, so the word in flight when ``rst_link`` rises is completed, and the next word after the reset is taken from ``clk_proc`` as usual. The slot counts and the output shift registers are not reset, so the idle words keep their framing, and they have power-up values that give idle words from device configuration. The received bit history, the word offsets and the configuration are kept.

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - First cycle after it
     - Test of the first cycle
   * - halo and trigger output pins
     - all-zero bits (see Deviations below)
     - idle words, the slot counter restarting from ``slot_link``
     - ``domain_resets``: every trigger word after the window of the command compared with the model
   * - words from ``clk_proc``
     - not taken
     - taken from the next link slot 0, idle while ``clk_proc`` is in reset or on holdover
     - ``tests/unit/halo/link_reset.sh``: a word taken in the first cycle after ``rst_link`` is the ``clk_proc`` word, in ``halo_links`` and ``trigger_out``
   * - halo input pins, words to ``clk_proc``
     - passed on unframed in every cycle, because the receive path has no reset and the slot is held at 0
     - unchanged
     - ``domain_resets``: words arrive in every cycle, and only their effect on the pins is judged

clk_eth reset
-------------

``rst_eth`` follows the supervisor register ``eth_reset``, which is set while the supervisor is in reset (Ethernet PLL not locked) and for 16 ``clk_eth`` cycles after ``COMMAND`` bit 2. It rises at once and falls three ``clk_eth`` edges after ``eth_reset``, so the command holds ``clk_eth`` logic in reset for about 20 cycles (160 ns). The command does not reset the supervisor, its counters or the board block (0x0000), which run on the supervisor's own reset. ``eth_port`` registers ``rst_eth`` once on arrival, so its units follow it one cycle later; the readout buffer has a copy of its own, and the ``clk_eth`` side of the readout derandomizer another, so that both see the reset from the same cycle. What ``eth_port`` resets and keeps is given in the Ethernet port document (Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - First cycle after it
     - Test of the first cycle
   * - host register requests (UDP)
     - Not received. The answer to the ``COMMAND`` write that caused the reset is lost, so the host reads ``STATUS`` instead of repeating the command.
     - A request whose preamble starts in this cycle is received and answered.
     - ``domain_resets``: a request whose preamble is sampled at the first RXC edge after ``rst_eth`` falls is answered
   * - board block (0x0000)
     - answers, but the register master is in reset and sends no request
     - served normally
     - not driven in the first cycle
   * - register bridge
     - Both halves restart together, and a request in flight is lost.
     - Requests to ``clk_proc`` blocks are answered DOWN until both halves are out of reset.
     - ``tb_eth_reg_bridge``, write in the first cycle after a ``clk_eth`` reset (First cycle after a reset below)
   * - readout stream from ``clk_proc``
     - Events held in the port are lost. Both pointers of the derandomizer are held at zero by its handshake.
     - No word until the handshake has ended. The records after the reset are exact.
     - readout unit test ``first_cycle``: receiver ready in this cycle
   * - RGMII transmit
     - A frame in progress is cut and leaves the PHY as a short frame with a bad FCS.
     - idle until the next frame
     - not driven in the first cycle; ``domain_resets`` checks the answers after the reset
   * - MDIO (``mdc``, ``mdio``)
     - A transfer in progress is cut. ``mdc`` is low and ``mdio`` is released from the second ``clk_eth`` edge of the reset.
     - idle until a command with a new sequence number
     - Ethernet port testbench: MDIO transfer cut by ``rst_eth``

clk_rx reset
------------

``rst_rx`` is asserted at once from ``clk_eth`` while ``rst_eth`` is high or the link is down, and released on ``clk_rx`` two edges after its cause ends. The ``clk_eth`` side of the receive FIFO is held until it has seen ``rst_rx`` asserted and released, so both pointers restart together.

.. list-table::
   :header-rows: 1

   * - Port
     - During the reset
     - First cycle after it
     - Test of the first cycle
   * - RGMII receive
     - Frames are dropped.
     - The receive path has left reset within the preamble, so a frame that starts here is received.
     - ``domain_resets``: a request whose preamble is sampled at the first RXC edge after ``rst_rx`` falls is answered
   * - receive FIFO to ``clk_eth``
     - empty on both sides
     - empty, filled by the next frame
     - ``tb_eth_async_fifo``, read in the first cycle (First cycle after a reset below)

Clock units
-----------

The clock units are reset by the Ethernet PLL lock alone, through ``reset_sync`` on ``clk_eth`` (``rst_eth_base``), except the two divider checks, which the divider syncs hold in reset during every sync.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset by
     - Reset
     - Not reset
   * - ``clock_supervisor``
     - ``rst_eth_base``
     - bunch-clock presence, recovery state (start), timer, retry count, lock time-out and lock-failed flags, every counter, ``LAST_RECOVERY``, command timers, the three reset registers (asserted), PLL reset (asserted), request and answer valid bits
     - input synchronizers, address and data of a request, both read stages
   * - ``divider_sync`` (left and right)
     - ``rst_eth_base``
     - step state (idle), edge clock running, divider and check in reset, bridge on the holdover PLL
     - nothing else
   * - ``divider_check`` (left and right)
     - ``rst_proc_check``, ``rst_link_check`` from ``check_rst`` of the divider sync
     - slot, acquired flag, crossing count, ``phase_good``, ``phase_bad``
     - the sampling registers
   * - bunch toggle in ``clock_tree``
     - never
     - nothing
     - the toggle, whose value does not matter because only its changes are counted

Reset commands
--------------

The reset commands are written to ``COMMAND`` in the board block. Each command is stretched to 16 ``clk_eth`` cycles in a supervisor register before it reaches the reset synchronizer. The ``clk_proc`` command acts only while the supervisor is in its running state, so it never shortens a recovery.

Reset inside the trigger units
------------------------------

Each trigger unit takes ``rst`` through one register per group of loads (``rst_q`` in the unit, one copy in every calibration group and every halo receiver, each marked ``keep``), so its control state leaves reset one cycle after its ``rst`` port, the same in every unit. These copies power up asserted, as those of the front end do. The register ports take ``rst`` directly, so a request in the first cycle after ``rst`` ends is answered. Data path registers have no reset. Their contents in the crossings after a reset are covered by tags that the reset cleared.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers reset through its own copy
     - Registers reset by ``rst`` directly
   * - ``timing_calib``
     - the two tag delay lines (``ecal_tag``, ``cand_tag``), and in each group the early-case history of crossing selection
     - register request pipeline
   * - ``halo_links``
     - crossing reference (``zero_seen``, age, pointer), delayed ``halo_tag`` and its fill count, pending counter events, transmit modes and link words of ``halo_encode``, and in each receiver the state, offset, arrival, delay error, handshake flags, the loss count and the codes and ``halo_valid``
     - register request pipeline, and ``rst_proc`` into ``clk_link`` through a two-register synchronizer
   * - ``gather_veto``
     - crossing fill count, ring buffer pointers of the six parts, tag delay line (``result_tag``)
     - register request pipeline
   * - ``trigger_out``
     - ``running``, ``marked``, the kind of the held word (data, marker or idle)
     - register request pipeline, and ``rst_proc`` into ``clk_link`` through a two-register synchronizer

Parameter sets, configuration registers and counters of these units are not reset, as for every unit.

Front end
---------

``adc_frontend``, ``pedestal_baseline`` and ``filter_bank`` take ``rst`` through one register of their own and reset their control state synchronously from it. ``adc_frontend`` has four such registers of equal depth (sequencer, lane gearing, frame monitor and register interface), so all its parts leave reset in the same cycle. That register powers up asserted, as the synchronizer ahead of it does, so no table write or register request can act in the first cycle after configuration. Data path registers, the slot rings, the input registers, configuration, both parameter sets and the baseline tables are never reset. A register request that arrives in the first cycle after ``rst`` falls is accepted, because the request passes an input register of the same depth.

.. list-table::
   :header-rows: 1

   * - Unit
     - Reset registers
   * - ``adc_frontend``
     - alignment sequencer (state, crossing and step counters, centre step, move and load pulses), ``aligned`` and the frame monitor's copy of it, eye scan (run and best lengths and starts, run phase, observed phase and stability, centre, phase, locked frame match), frame-lane tap counters, delay-line ``LOADN`` and ``MOVE`` registers (own reset copy), alignment, failure, realignment and lock-loss counters, frame error counters and buckets, realign request, ``valid`` of the tag history and of ``adc_tag``, register request and answer
   * - ``pedestal_baseline``
     - ``valid`` of the internal tag and of ``sample_tag``, pending learn and write flags, write enables of learning writes, orbit-sum latch flag, crossing count, orbit and flags, table read sequencer, register request and answer
   * - ``filter_bank``
     - ``valid`` of the window tags, of the centre tag and of ``filt_tag``, register request and answer
   * - ``filter_multiplier``
     - none

Recovery sequence
-----------------

The supervisor watches a toggle register clocked by the bunch clock. No change for 32 ``clk_eth`` cycles (256 ns) counts as a loss. A loss, an unlock of the ADC or link PLL, or a divider phase mismatch while running leads to these steps:

#. ``rst_proc`` is asserted within two ``clk_eth`` cycles, asynchronously to ``clk_proc``. The ADC and link PLLs are held in reset.
#. The right divider sync runs with the bridge switched to the holdover PLL, so ``clk_link`` runs again within about 0.2 us.
#. The bunch clock must toggle without a gap for 1 ms.
#. The PLL reset ends after a further 2 us.
#. The supervisor waits until the ADC PLL, the link PLL and the jitter cleaner report lock. A lock time-out (5 ms for the first attempt, 20 ms for each retry) leads to a bounded number of PLL resets, as given in the clocks document (Lock time-out and retry).
#. Both divider syncs run, the right one switching the bridge back to the link PLL. Both checks must pass.
#. ``rst_proc`` is released. The time from the start of step 3 to here is kept in ``LAST_RECOVERY``.

Until the loss is detected the halo and trigger links carry the words in flight. The lines then hold their level while the edge clock is stopped, and idle words follow on the holdover PLL, at most about 0.5 us after the last bunch clock edge. At each bridge switch the word boundary can move, so the receiver finds it again from idle.

If the bunch clock is lost again during steps 3 to 5, the sequence returns to step 3 (from step 6 it restarts at step 1). ``proc_timing`` then waits for the next bunch-counter reset, and ``awash_core`` aligns the ADC lanes and the halo links and enables the trigger output at an orbit boundary.

Recovery budget
---------------

The recovery budget of 300 orbits (26.68 ms) is worked out in the clocks document (Recovery budget). A recovery whose first or second PLL attempt locks within the data-sheet time releases ``rst_proc`` at most 21.2 ms after the clock returns, and aligned output follows within 1.18 ms, 251.7 orbits in all. A recovery that needs two or more PLL retries exceeds 300 orbits.

Verification
------------

``tests/clock/tb_recovery_budget.sv`` runs the supervisor at its real times with PLL locks that rise a set time after each release of the PLL reset and divider checks that fail at random before they pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Bunch clock return to ``rst_proc`` release
   * - PLLs lock 15 ms after each reset, cleaner 1 ms after the return
     - 21.007 ms, two PLL attempts (budget 21.2 ms)
   * - PLLs lock 0.1 ms after the reset, cleaner 16 ms after the return (end of its allowance)
     - 16.005 ms, one PLL attempt
   * - First PLL attempt does not lock, the retry locks after 15 ms
     - 21.014 ms, 249.6 orbits to aligned output with the allowances after the release (bound 300)
   * - Cleaner never locks, PLLs lock after 1 ms
     - ``rst_proc`` stays asserted, lock time-out flagged and counted, no PLL retry

``tests/clock/tb_clock_recovery.sv`` runs the whole ``clock_tree`` with the ECP5 models on scaled times (20 us stable, 30 us PLL lock, 200 us time-out). It stops the bunch clock for 100 us and checks that ``rst_proc`` rises, that the bridge selects the holdover PLL, and that ``clk_link`` never stops for more than 250 ns nor produces a pulse shorter than 1.5 ns through the losses, the returns and the switches. The largest ``clk_link`` period seen was 219 ns, at a bridge switch. It also runs a cleaner lock 60 us after the return, a cleaner that stays unlocked past the time-out (the lock time-out bit and count are read over the register port), and both single-domain reset commands. ``tests/clock/tb_lock_retry.sv`` checks the retry, its bound and the lock-failed state, and that every reset output of the supervisor changes only at a ``clk_eth`` edge. All three testbenches pass in Verilator and in Icarus (``tests/clock/run.sh``). The figures in the table are from the Verilator run.

The top-level test ``clock_stop`` (``python3 tests/tb/run.py --short``) runs the whole image through a stop of the bunch clock with the shortened waits of the short runs (20 us stable clock, PLL model lock 20 us). The trigger pins carried 1,899 control words in the 1,900 slots of the stop, trigger data came back 3.14 orbits and halo data 5.14 orbits after the clock returned, and every word after that matched the model.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The unit testbenches of the register path and the Ethernet port drive an access in the first cycle after a reset ends, that is in the cycle whose closing edge is the first to sample the reset low, and check the outcome given in the tables above.

.. list-table::
   :header-rows: 1

   * - Port
     - Reset
     - Access in the first cycle
     - Outcome checked
     - Test
   * - register bridge, ``clk_eth`` half
     - ``rst_eth``, 4 to 11 cycles
     - a write
     - answered DOWN without outcome unknown, no request on the ``clk_proc`` bus, the register keeps its value
     - ``tb_eth_reg_bridge``, write in the first cycle after a ``clk_eth`` reset
   * - register bridge, ``clk_eth`` half
     - ``rst_proc``
     - a read in the first ``clk_eth`` cycle and in each of the 79 after it
     - DOWN until both halves are out of reset, then the stored value
     - ``tb_eth_reg_bridge``, read in each cycle after a ``clk_proc`` reset
   * - register bridge, ``clk_proc`` half
     - ``rst_proc``
     - an acknowledge on ``proc_rsp`` that no request asked for, while a read waits on the ``clk_eth`` side
     - the acknowledge is not taken, the read is answered DOWN and the next read returns its own value; no ``proc_req`` from the second ``clk_proc`` edge after ``rst_proc`` rises to 32 cycles after it falls
     - ``tb_eth_reg_bridge``, stray answer in the first cycle after a ``clk_proc`` reset, ``request_mask``
   * - receive FIFO (``eth_async_fifo``), write side
     - ``rst_rx``
     - a write in the first cycle and the two after it
     - not full, every word read once and in order
     - ``tb_eth_async_fifo``
   * - receive FIFO, read side
     - ``rx_fifo_rst``, released 1 to 7 read cycles after three words were written behind ``rst_rx``, with 0 to 16 words left from before the reset
     - a read in the first cycle
     - empty in that cycle, then exactly the words written after the reset
     - ``tb_eth_async_fifo``
   * - RGMII receive (``eth_rx_mac``)
     - ``rst_rx``
     - a preamble that starts in the first cycle
     - the frame is received whole with a good FCS
     - ``tb_eth_rx_mac``, frame in the first cycle after ``rst_rx``
   * - host register requests (``eth_rx_mac``, ``eth_rx_parser``)
     - ``rst_eth``
     - a request frame queued at the edge that ends the reset, whose preamble starts within two RXC cycles while ``rst_rx`` is still asserted
     - received and answered
     - ``tb_eth_port``, request starting in the first cycle after a ``clk_eth`` reset
   * - receive reset handshake (``eth_link``)
     - ``rst_eth``, then the link lost 0 to 23 RXC cycles after it, in every state of the handshake
     - none
     - ``rst_rx`` is high in every cycle in which ``link_up`` is low
     - ``tb_eth_link``
   * - MDIO
     - ``rst_eth`` in the middle of a read transfer
     - none
     - ``mdc`` low and ``mdio`` released from the third cycle of every ``rst_eth``, no MDC edge in the 2,000 cycles after the reset
     - ``tb_eth_port``, MDIO transfer cut by ``rst_eth``
   * - ``clk_proc`` register bus (``reg_decode``)
     - ``rst`` of the unit, 2 cycles
     - a request to each block
     - passed to that block alone and answered
     - ``tb_reg_decode``, ``after_reset``
   * - ``param_commit``
     - ``rst`` of the unit
     - a status read in the first cycle, after resets in each commit state
     - answered with the state held through the reset
     - ``tb_param_commit``, ``reset_idle``, ``reset_waiting``, ``reset_draining``, ``reset_copying``

The top-level test ``domain_resets`` sends requests whose preamble is sampled at the first RXC edge after ``rst_eth`` and ``rst_rx`` fall, and takes the compare windows of every reset command from the command at the pins and the figures of this chapter. The first ``clk_proc`` cycle after ``rst_proc`` cannot be reached from the pins and is left to the unit testbenches above. ``tests/unit/halo/link_reset.sh`` checks the words that the link sides of ``halo_links`` and ``trigger_out`` send during and after ``rst_link`` and ``rst``, word by word, with each reset ending in every slot. The PLL retry is shown only in the supervisor testbenches, because the top-level PLL model locks at every attempt.

Deviations
----------

The RTL differs from the rules above in these places.

.. list-table::
   :header-rows: 1

   * - Place
     - Behaviour
     - Expected
   * - ``adc_frontend`` (``do_write``), ``pedestal_baseline`` (``do_write``, ``clear_request``), ``filter_bank`` (``reg_write``)
     - A write whose request reached the unit in the last cycle before its reset is performed in the first reset cycle, without an answer.
     - no write while in reset
   * - ``proc_timing`` (``BCR_OFFSET``, ``SAMPLE_SLOT``)
     - A write due at the first clock edge after ``rst`` rises is performed whole, without an answer. The write enables take ``rst`` only together with a register of it, because ``rst`` rises between clock edges and could split a write between the bits of a register.
     - no write while in reset
   * - ``reg_decode``, ``param_commit`` and ``halo_links`` (register requests and answers), the ``clk_proc`` half of the register bridge, ``readout`` (``busy_hold``, capture restart, ``STATUS`` readback), ``eth_rx_mac`` (frame state)
     - These take their reset (``rst``, ``rst_proc``, ``rst_rx``) only together with a register of it (``rst && rst_q``), because it rises between clock edges and through logic could split a request, an answer or a state between bits. The first edge after the rise acts as if no reset had come, and the reset acts from the second edge on. ``param_commit`` and ``halo_links`` answer a request due at that edge and perform its write whole (a commit, a load of defaults, a halo write), and ``reg_decode`` drops it at the second edge. The bridge's request output is still unmasked in the cycle of the rise, and ``reg_decode`` passes such a request no further. ``reg_decode`` and ``eth_rx_mac`` hold a request, an answer or a FIFO write that their first edge sets with the register of the reset, so their ports show the reset from the first edge as before. The capture restarts one edge later, and ``STATUS`` read in the first cycle of the reset shows ``busy_hold`` rather than 1, while the ``busy`` pin is high from the rise as before. A reset of one cycle, which no reset synchronizer gives, is not seen.
     - no request or answer from the cycle in which the reset rises
   * - ``adc_frontend`` (frame-lane tap count)
     - The tap count of a frame lane reads 0 from the reset until the sequencer loads the DELAYF again, while the cell keeps its old tap.
     - the tap of the cell
   * - ``halo_links``
     - The receivers on ``clk_proc`` are not told of a ``clk_link`` reset and take the words sampled during it.
     - words ignored during the reset
