Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each fault below was shown with a failing case, and the plan or the specification was changed without easing any requirement. A second review of the plan added S1 to S5, and the specification work found F1 to F7. The last column says what covers each fix today and what does not yet.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - Four 3-bit codes fill a 12-bit halo word, so idle and marker words are legal data. A restarted neighbor is never seen to restart and stays unaligned until the host acts.
     - Code 7 reserved for control words. A receiver in data mode that sees a control word drops ready and both ends handshake again.
     - Two-board halo testbench (``tests/unit/halo``) and top-level test ``halo_dropout``: a neighbor drops out in mid-run and both ends are back in data without host action, 4.66 orbits after the link returns, with every halo and trigger word equal to the model.
   * - R2
     - major
     - A ``clk_proc`` reset returns the readout write pointer to 0 while the ``clk_eth`` reader stays at 650 and sends stale RAM. The bridge halves go out of step.
     - Every two-domain FIFO and bridge is reset on both sides, ``clk_eth`` first. Bridge requests carry a tag. The event being sent is completed and marked truncated.
     - Bridge testbench (``tests/unit/eth``): stale acknowledge dropped, domain down during ``rst_proc``, first cycle after each reset. Readout testbench (``tests/unit/readout``): ``clk_proc`` and ``clk_eth`` reset in mid-event, and an accept on the cycle in which the accept queue leaves its reset (``eth_edge``). Top-level tests ``domain_resets`` (a reset of each of ``clk_proc``, ``clk_link``, ``clk_eth`` and ``clk_rx`` alone in mid-traffic, every port's outcome during and after it), ``ro_reset`` and ``ro_eth_reset``, all passing in the short run of the design of commit 732b033 (``doc/verification.rst``).
   * - R3
     - major
     - The shadow set went live at every crossing 0, so a long update ran for 32,000 crossings with mixed coefficients.
     - Writes fill the shadow set. A commit with a new sequence number switches the whole set at the next crossing 0, and the set select travels with the data.
     - Model commit tests (``tests/model/test_commit.py``), trigger unit testbench with a set switch, and top-level ``param_sets``: commits through the register port on both sides of the point where a commit is taken, each switching at exactly one crossing 0, with every trigger word equal to the model switched there.
   * - R4
     - major
     - With the derandomizer full the builder waits, and a queued accept is read after its rows were overwritten, under a correct header.
     - Space reserved at queueing, lost records through a side queue, age check of every accept, readout held while the link is down.
     - Readout testbench: bursts against a stalled reader, a long stall, the shortest deadline (``late_rows``) and an accept after the one that took the last event space (``overrun``), every event exact or marked lost or too old. Top-level ``ro_events``, ``ro_stall`` and ``ro_overrun``, every record compared with the model.
   * - R5
     - major
     - A deposit late by half a crossing peaks at ``N+1``, where ``Et/E`` reads early, so the late flag stays clear and showers split.
     - Deposits are never early: ``N`` is selected through the early case and ``N+1`` is suppressed.
     - Efficiency run (``runs/efficiency``): 8,880 of 8,880 deposits at 12.5 plus or minus 2 ns kept once on their own crossing. Model selection tests.
   * - R6
     - major
     - A 10 ns spike reads like a deposit 6 ns late, and the plan spared every late-reading candidate.
     - Shape test of ``Ed`` against ``E`` with a ratio per bin of ``Et/E``. Only scintillation-shaped deposits get the late flag and its protection.
     - Efficiency run: every delay bin at or above 99.29% of spikes vetoed and 99.97% of deposits kept.
   * - R7
     - critical
     - The right PLL loses lock when the bunch clock stops and ``clk_link`` was reset with ``clk_proc``, so the trigger links send no idle during a loss.
     - A holdover PLL on the oscillator, selected through the right edge-clock bridge. ``clk_link`` is reset only from the lock of the selected PLL.
     - Clock testbench ``tb_clock_recovery``: switch to holdover and back with ``clk_link`` stopped at most 219 ns. Top-level ``clock_stop`` (long run, ``runs/tb-long-clock-stop``): control words in 400,541 of the 400,690 slots of a 10 ms stop with the real supervisor waits, every register poll answered, trigger data back 238.25 orbits and halo data 241.25 orbits after the clock returned with one PLL retry, every word then equal to the model at the same latency (RTL of commit a78eb0e). The short form (``--with-moved``) shows trigger data 3.14 orbits after a 50 us stop with shortened waits. The full place and route accepts the PLL, bridge and edge-clock routes.
   * - R8
     - major
     - The recovery budget ignored the jitter cleaner and the ADC serializer, which must relock before lane alignment.
     - A cleaner lock input gates ADC alignment. Its lock time is an assumed figure of the budget.
     - Clock testbenches ``tb_recovery_budget`` (16.0 ms from clock return to release with the cleaner late, 21.0 ms with one PLL retry at the data-sheet lock time, 249.6 orbits to aligned output with the allowances after the release) and ``tb_lock_retry`` (bounded retry and give-up). Top-level ``cleaner_never``: the lock time-out read back through the register port.
   * - R9
     - major
     - The right divider has the same two-edge ambiguity as the left one and moved the trigger pins by 4.16 ns on half of all relocks.
     - Both dividers checked against their own PLL's 40.079 MHz output, and a lock is accepted only when both match.
     - Clock testbench ``tb_divider_phase``: every wrong-edge start of either divider rejected, slot 0 on the bunch clock edge after every accepted lock.
   * - R10
     - minor
     - Per-channel timing units would use 20 multipliers, and some RAM counts do not divide by 20.
     - Seven calibration groups with two multipliers each. Shared coefficient memories.
     - Utilization of the full image against the unit table: 44,756 LUT4 and carry, 44,624 flip-flops, 901 LUT RAM, 121 DP16KD and 114 MULT18X18D against 52,200 LUTs, 142 RAMs and 114 multipliers (``runs/pnr-25-4350c6d``). The 80 pedestal tables and the 100 filter multipliers are placed at fixed sites by the flow.

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - major
     - Halo inputs had no fine phase, so a cable that puts the neighbor's transitions on the local sampling edge never aligns.
     - DELAYF on every halo input. Each receiver scans its taps while the link is idle and centres the sampling point before word alignment.
     - Two-board halo testbench: cable sweep over more than a bit period in 100 ps steps, and data edges placed exactly on the sampling edge.
   * - S2
     - major
     - The divider phase check sampled the 40.079 MHz output on its edges, so both divider phases could read the same pattern.
     - The sampled output is shifted by a quarter of a ``clk_proc`` period, so both phases sample 2.08 ns from any edge.
     - ``tb_divider_phase``: with the shift every wrong phase is rejected, without it none is. The routed skew is checked on every full run by the crossing check against the bound derived in the clock chapter (F7).
   * - S3
     - major
     - A bunch-clock loss reset the configuration and the set select, so output resumed with old parameters.
     - Parameter sets, configuration registers, the set select and the commit number are never reset by ``rst_proc``.
     - By construction in every unit. Top-level ``recovery_params``: non-default pedestals, gains, thresholds, halo target, ADC reference offset and lane configuration committed through the register port, then a bunch-clock stop; after the recovery every trigger word matches the model with those values, at the same latency, with no host action.
   * - S4
     - major
     - A partial update after a switch brought back old values from the other set, and a write between commit and switch entered the committed set.
     - After each switch the active set is copied into the shadow set. From the commit until the copy ends, parameter writes are answered with retry.
     - ``param_commit`` and every parameter store. Top-level ``param_sets``: a partial update across two commits keeps the first commit's values, and a write between a commit and its crossing 0 is answered retry.
   * - S5
     - major
     - Accepts just after a ``clk_proc`` reset read rows written before it and sent old samples under a valid header.
     - Busy is asserted during the reset and held until a full accept latency plus window of rows is written again. Earlier rows give lost records.
     - Readout testbench reset test, and top-level ``ro_reset``: an accept in the first crossings after a ``clk_proc`` reset gives a lost record, and busy is high during the reset.

Found during the specification work
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - minor
     - A clipped shower of 5,905 counts is placed one crossing early through the early case, because its flat top makes ``E(N) < E(N+1)``.
     - None. Barring the early case when the window or the centre sample of ``N+1`` is saturated keeps this deposit, but on the efficiency sets it moves 98 of 4,428 clipped deposits late by 12.5 to 14.5 ns to the next crossing (2,173 of 2,261 kept at 13.5 to 14.5 ns).
     - Listed as the single scintillation miss of the efficiency run, and as a model test marked as an expected failure.
   * - F2
     - minor
     - In the early case a candidate takes ``Ec(N+1)``, which may be the saturation energy, while it carries ``satw(N)`` clear, so it gets the shape test on clipped data.
     - A candidate carries the window saturation of the crossing whose energy it takes, ``satw(N+1)`` in the early case, in the veto and in the late flag.
     - Model test of selection, two limit cases of the trigger unit testbench, and the model check of the trigger unit on clipped late pulses.
   * - F3
     - major
     - The halo path needs a delay target of 6 crossings, not the 3 of the plan's latency table, which leaves no margin to the 20-crossing limit.
     - Encode and decode shortened by three slots, so a zero-length cable needed a target of 4. The arrival registers added to the encoder for timing closure raise it to 5, so the halo path takes two crossings more than the plan, out of its margin.
     - Top-level testbench: every word checked at the documented latency (``TRIG_LATENCY``, 19 crossings since the pipeline registers for timing closure, with the default target 5).
   * - F4
     - minor
     - The trigger unit testbench did not put a candidate exactly at the veto threshold, so ``>=`` changed to ``>`` was not caught.
     - Directed stimulus at every threshold and one count either side.
     - The trigger unit testbench now fails on that planted change (5 mismatches).
   * - F5
     - minor
     - The behavioral DELAYF lost pulses shorter than its delay in Verilator, so taps above one bit period were inexact in simulation.
     - The model keeps a queue of edges.
     - ``tests/clock/tb_delayf_taps.sv``: every tap exact to 0.5 ps in Verilator and Icarus.
   * - F6
     - minor
     - The pin rules accept a bunch clock without termination and a halved PHY clock frequency.
     - Every LVDS input must carry the on-chip termination, and every clock port must have the frequency that the specification gives for it.
     - ``tests/pinplan/test_pinplan_rules.py``: an unterminated bunch clock and ADC lane, a 62.5 MHz PHY clock and a 40.0 MHz bunch clock are each rejected (the four tests fail on the earlier rules).
   * - F7
     - major
     - nextpnr reports zero delay on the clock side of the divider phase-check path, because it does not model edge-clock and divider insertion delay, so the routed skew bound cannot be checked from its report.
     - The bound is derived by hand from the routed data and clock delays with an assumed figure for the unmodelled cells, and the flow fixes the three sampling registers beside their dividers before placement (``flow/sites.py``), which region constraints could not do without stalling the static placer.
     - Bound derived in the clock chapter (Skew bound) from the routed delays, with an assumed insertion delay of 1.5 to 3.5 ns for the cells that nextpnr does not model, and checked on every routed seed by ``scripts/cdc_report.py``. With the fixed sites all three samples are inside their windows on all four seeds of commit 4350c6d (2.66, 2.79 and 2.66 ns against windows of 2.40 to 3.40 and 2.55 to 3.55 ns, ``runs/pnr-25-4350c6d``). Met under the assumed insertion delay, which no tool of the flow checks.

Review of the changes for timing closure
----------------------------------------

Four changes that followed the first landing were reviewed the same way: the halo word format with inverted code positions and the 16-crossing loss window, the recovery budget with a first lock wait of 5 ms, the commit cut-off at the end of an orbit, and the pedestal unit in four groups of five channels with per-group write registers and the filter's per-channel write stage. The commit cut-off was worked through in every slot of crossings 3561 to 3563, with and without a copy still running, and the pedestal and filter changes cycle by cycle against a write followed by a commit or a read, a copy during a pending write and a saturation-code change across a set switch. Neither showed a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - major
     - A neighbour whose four edge crystals stay at codes 2, 2, 0 and 2 for four crossings sends a word that, with positions 1 to 3 inverted, repeats a control pattern at another bit offset. The slip check of the data state then restarts the receiver, which costs a scan and a handshake of two to three orbits with the link's codes invalid. 40 legal steady words do this, 24 of them with a zero code. The earlier format had 16 such words, none with a zero code.
     - The slip check restarts only when the partner's orbit marker shows at the other offset after 15 crossings of idle there (halo chapter, Slip check), so no steady word fires it. Code errors at the own offset cannot replace it, because the rotated idle of those 40 words is legal data. The format is unchanged. A slipped idle is now seen within an orbit and 17 crossings instead of four crossings, and not while the partner sends idle without the marker. A data sequence that holds a rotated idle for 15 crossings and then changes to the rotated marker still restarts the link.
     - Halo testbench: ``steady edge pattern`` and ``steady words`` (every legal word held for 6 crossings, then 20,000 crossings of random codes) pass and failed on the earlier check (three restarts on each of links 0, 2 and 4), ``partner idle``, ``slipped line late`` and ``slipped line early`` pass; ``idle and marker pattern`` is a listed miss.
   * - C2
     - minor
     - A halo line that toggles every 17 crossings while the host reads ``TARGET`` at random gaps raised the loss flag 300 times and ``LOSSES`` read 272.
     - The sequencer of ``halo_links`` skipped the pending counter when a register request took its memory, so a second loss within the next visit merged with the first. It now waits on that counter for the cycle of the request, so every counter is visited within 32 cycles and the requests between, less than the 51 cycles between two losses. The 1,024-crossing window of the earlier format hid this.
     - Halo testbench ``losses under polling``: 300 rises of the loss flag and ``LOSSES`` 300 (272 before the fix).
   * - C3
     - minor
     - The recovery allowance for lane alignment was 5 ms in the front-end and reset chapters against 1 ms in the budget of the clocks chapter, and the verification chapter held two versions of the supervisor waits.
     - The chapters now give the budget's figures.
     - Recomputed budget: 21.204 ms to the release of ``rst_proc``, 22.382 ms (251.7 orbits) to aligned output with one retry; two retries 42.4 ms (477 orbits), listed in the README.

Review of the path changes of the closing runs
----------------------------------------------

The RTL changes of commits b6f78cf and 7c6a710, which took the failing path groups out of the full-size runs without changing the latency in crossings, were reviewed by working each one through cycle by cycle and by runs of the unit and top-level testbenches, with the changes planted back in copies. The output of the third channel of each calibration group one cycle later and its users without their first arrival register, ``filt_ed`` one cycle later and picked a cycle later, the registered answer select of ``reg_decode``, the ADC monitor's own locked flag with the registered eye check, the register answer stages of the calibration and veto units, the deeper filter write path, the halo encoder's step copies, the veto units' halo code pick, the supervisor's request latch and the readout flush count each give the same values in the same cycles as before. The old and the new ``reg_decode`` were run side by side with a block answering 18 and 19 cycles after its request, and took and timed out the same answers.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C4
     - minor
     - A commit armed before the end of an orbit switches at crossing 3563 in cycle S. A read of ``ACTIVE_SEQ``, ``SWITCH_ORBIT`` or ``COMMIT_COUNT`` that reaches ``param_commit`` in cycle S + 1 returned the values from before the switch, while ``STATUS`` in the same cycle showed the new set. A host poll can fall there, because an armed switch happens at the orbit end whatever the bus does.
     - A read in the cycle after a switch takes the values that the switch loads (commit 3c8e242).
     - Shown in a bench that ran the old and the new ``param_commit`` side by side (0, 0 and 0 read where the earlier version read 7, 42 and 1).
   * - C5
     - note
     - In ``halo_links`` the bypass of ``ecal_pipe`` for channels ``3g + 2`` is not needed: the encoder reads those edge crystals only in slots 0 and 1 of the next crossing, inside the window with or without the pipeline register, and the halo testbench passes either way.
     - None. The bypass is kept so that both users of ``ecal`` follow one rule; it leaves a register-to-register route across the die without the pipeline register, which no run has shown near its limit.
     - Halo case ``cable 0 ps default target`` with the bypass removed.
   * - C6
     - note
     - Two testbench gaps: the frontend testbench does not check the frame error counters after a loss of cleaner lock, and no eye in it reaches the last tap, so the wait state before the registered eye check is not exercised. A ``monitor_on`` that is not cleared on cleaner loss passes it.
     - Open; listed in the README.
     - A check bound to the frontend testbench found ``monitor_on`` equal to the locked state in all 78,569 cycles.

Review of the field defects and test gaps
-----------------------------------------

The behaviour that a board in the experiment would show, and the faults that the tests could not see, were taken out at their causes. Each item below was shown with a failing case on the RTL of commit a042d6b, and each fix has a test that fails on that RTL. The changed halo slip check was then reviewed with only the requirements and the halo chapter as input, by working word sequences, offsets and resets through it. Its findings are C7 to C13; the layout of the halo word had to be inferred from the figures of the chapter, which fit only one bit order.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D1
     - major
     - ``param_commit`` answered and performed a ``COMMIT`` written while its ``rst`` was asserted, although no port may accept a transfer while the logic behind it is in reset.
     - The request path and the answer take the unit's reset, and the commit state runs on through it.
     - ``tb_param_commit`` case ``request_in_reset``, which failed before and is off the list of misses.
   * - D2
     - major
     - A capture read that met the write of its word returned an undefined word on the device.
     - Such a read answers the word being written, through two registers that keep the answer's cycle (readout chapter, capture).
     - Readout test ``capture_race`` (6 of 8 reads took the old word with the bypass removed).
   * - D3
     - major
     - The netlist run printed 364 reads of a block RAM word that the other port wrote on the same edge, and the RTL runs could not report them. One of them is used: a read of a baseline entry that meets its learn write or its clear.
     - The used reads are defined (the written word, or zero for a clear). The derandomizer's parked reads, the baseline window reads and the request buffer reads in ``FREE`` and ``WAIT`` are discarded, as their chapters state. A simulation-only checker on every inferred dual-port block RAM stops a run on a used read and counts the discarded ones.
     - The checker stopped the pedestal stress test on the RTL of a042d6b (channel 0, word 1566) and passes on the fixed RTL in every unit and top-level run.
   * - D4
     - major
     - With the default ``SAMPLE_SLOT`` 0, ``bcr`` and ``l1a`` were registered at the bunch clock edge at which the timing receiver changes them, and hold failed by up to 3.35 ns with the figures of the interface timing chapter.
     - The default samples at the slot 1 edge of the pin crossing and holds the level one crossing, so it acts in the same crossing as before (latency and accept position unchanged), with 2.84 ns of setup and 13.28 ns of hold.
     - ``tb_proc_timing``: every setting with the pins 4.5 ns before and 3.5 ns after the sampling edge (the earlier capture fails it); top-level ``basic`` and the readout accept offset unchanged.
   * - D5
     - minor
     - ``reg_decode`` lost an answer later than 16 cycles behind its decode error, and no block's answer time was bounded.
     - The structure chapter bounds each block's answer (12 cycles at most, the baseline table read).
     - A checker bound to ``reg_decode`` in the top-level testbench and ``block_bounds`` of ``tb_reg_decode``, each seen to fail on a block one cycle late.
   * - D6
     - major
     - Found in the clock review of these fixes: nextpnr wrote zero charge pump current and loop filter resistance for all four PLLs, and the ADC and link PLLs ignored the supervisor's reset.
     - The PLLs carry the loop filter settings of the Trellis PLL generator and enable their reset input. Neither setting was compared with the device.
     - Synthesis and pack of the image; the PLL model honours ``RST`` and ``STDBY`` (``tests/clock``, planted fault M002).
   * - D7
     - major
     - The clocks chapter assumed ``clk_link`` 3.0 ns behind ``clk_proc``. The routed clock paths give 5.5 to 5.75 ns, because the link PLL takes the bunch clock over general routing, which leaves the transfers from ``clk_link`` to ``clk_proc`` less time than the crossing check allows.
     - Open. The largest arrivals of those transfers leave 0.14 ns on one seed and 0.49 to 0.89 ns on the others of commit 4350c6d for cell delays, phase error and jitter (``runs/pnr-25-4350c6d``); a reference with a known delay for the link PLL would remove the difference.
     - Clocks chapter (Phase of clk_link), from the routed arcs of ``runs/pnr-18-7e392c5``.
   * - D8
     - minor
     - After a reset the bunch counter locks at the second bunch-counter reset, one orbit later than the recovery budget counts.
     - None. The budget with one more orbit is 22.47 ms (252.7 orbits) with one PLL retry, inside 300 orbits.
     - Shown by a simulation of ``proc_timing`` alone, not by a committed test.
   * - D9
     - minor
     - The top-level compare took its reset windows from reset signals inside the design, so a reset that lasts too long or ends too early could not fail it.
     - ``domain_resets`` takes the windows from the command at the pins and the reset chapter's figures.
     - A link reset stretched to 31 ``clk_eth`` cycles in a copy of the RTL fails the new windows and passed the old ones.
   * - D10
     - major
     - Found by the collision check in the long ``capture`` test: a capture read of the latency buffer met the write of the same row, which the device leaves undefined, and the record would have carried the undefined word unless its stamp happened to differ.
     - The latency buffer detects a capture read that meets a write of either memory and gives the capture ``BAD_STAMP`` as the flag stamp, so the record is marked stale. Why the capture read reached the row being written was not traced.
     - Long ``capture`` test, stopped by the check on the RTL of a8f2541 and passing on that of cf89f4a.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C7
     - major
     - Two boards in data mode with quiet edge crystals send ``0x1FF`` on every link. A one-bit slip on one side reads as codes (1, 0, 0, 1) at one end and (4, 4, 0, 0) at the other, a two-bit slip as (3, 0, 0, 3) and (6, 6, 0, 0). Every word is legal and has edges, and no offset holds a control word, so neither the code check, the loss check nor the slip check fires while the boards stay quiet, and wrong valid codes up to 6 reach the veto. With 1% crystal occupancy the first code error came after about 300 crossings on average. This was so before the change of the slip check.
     - Open. The proposed fix sends the orbit marker in place of the codes of one fixed crossing per orbit (a crossing of the abort gap) and restarts the receiver when it is not found at its own offset and arrival, which bounds every slip at an orbit and removes the listed miss. It changes the format, the handshake and the model, and was not made.
     - Worked through on the inferred format; not in the halo testbench.
   * - C8
     - minor
     - While a slipped idle waits for its marker (up to an orbit and 15 crossings), links 0, 2, 4 and 5 pass the rotated idle as valid codes, about 57,000 wrong codes in a 3,564-crossing orbit. The chapter quoted only the 2,554 of the 600-crossing testbench orbit.
     - Open. Codes could be marked invalid while the slip count is 2 or more; the fix of C7 covers it.
     - ``slipped line early`` counts the wrong codes at the testbench's orbit length.
   * - C9
     - minor
     - The search takes any control word, so one code position may vary while the pattern is counted: (2, 2, 6, 1) and (2, 2, 4, 1) alternating for 15 crossings, then (2, 2, 4, 0), restarts the link. The listed miss is one of about 2^15 such sequences per rotation.
     - Open. Accepting the marker only within a crossing of its recorded arrival, or requiring it twice an orbit apart, narrows it; the fix of C7 removes it.
     - Listed miss ``idle and marker pattern`` (one sequence).
   * - C10
     - minor
     - The halo testbench cannot see a slip check that ignores the marker: ``steady edge pattern`` shows the marker at the other offset in every crossing, and ``steady words`` holds each word for 6 crossings, fewer than 15.
     - Open. Cases that hold a marker-free rotated idle for 40 crossings and then change to another word must not restart the link.
     - None yet.
   * - C11
     - minor
     - On links 1 and 3 a slip with the partner still in data gives a code error only for held codes 0 and 2; the other held codes read as other legal codes.
     - The halo chapter's bound for links 1 and 3 holds only for a partner in idle; the chapter is to say so.
     - Worked through on the inferred format.
   * - C12
     - note
     - A line that toggles in a fixed pattern (``0x555``, ``0xAAA``, ``0x333``) reads as steady legal data with edges, and no check flags it.
     - Open; the fix of C7 would catch it.
     - Worked through on the inferred format.
   * - C13
     - minor
     - ``rst_proc`` clears the pending counter events of ``halo_links``. A loss that rises while the sequencer waits for a register read, followed by ``rst_proc``, is never added to ``LOSSES``.
     - Open. Pending events could be applied during the reset instead of cleared.
     - Not in a testbench.

The review also found the halo chapter silent on the bit order of a word on the wire, on whether the slip count saturates, on whether the search compares the ready bit, and on what ``rst_link`` and ``rst_proc`` do to the offset copy, the held search results and the loss flag. Its example of a steady word that repeats a rotated idle (codes 2, 2, 0 and 2) in fact repeats the rotated marker.
