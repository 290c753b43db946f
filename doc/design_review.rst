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
     - Bridge testbench (``tests/unit/eth``): stale acknowledge dropped, domain down during ``rst_proc``, first cycle after each reset. Readout testbench (``tests/unit/readout``): ``clk_proc`` and ``clk_eth`` reset in mid-event. The top-level reset-per-domain test is not run yet.
   * - R3
     - major
     - The shadow set went live at every crossing 0, so a long update ran for 32,000 crossings with mixed coefficients.
     - Writes fill the shadow set. A commit with a new sequence number switches the whole set at the next crossing 0, and the set select travels with the data.
     - Model commit tests (``tests/model/test_commit.py``), trigger unit testbench with a set switch. A top-level commit in the last crossing of an orbit is not run yet.
   * - R4
     - major
     - With the derandomizer full the builder waits, and a queued accept is read after its rows were overwritten, under a correct header.
     - Space reserved at queueing, lost records through a side queue, age check of every accept, readout held while the link is down.
     - Readout testbench: bursts against a stalled reader and a long stall, every event exact or marked lost or too old.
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
     - Clock testbench ``tb_clock_recovery``: switch to holdover and back with ``clk_link`` stopped at most 219 ns. Top-level test ``clock_stop``: 1,899 control words in the 1,900 slots of the stop and trigger data again 3.14 orbits after the clock returns. The full place and route accepts the PLL, bridge and edge-clock routes (``runs/pnr-01-first-full``). The 10 ms stop of the long run has not been run.
   * - R8
     - major
     - The recovery budget ignored the jitter cleaner and the ADC serializer, which must relock before lane alignment.
     - A cleaner lock input gates ADC alignment. Its lock time is an assumed figure of the budget.
     - Clock testbench ``tb_recovery_budget``: 16.0 ms from clock return to release with the cleaner late, time-out flagged when it never locks.
   * - R9
     - major
     - The right divider has the same two-edge ambiguity as the left one and moved the trigger pins by 4.16 ns on half of all relocks.
     - Both dividers checked against their own PLL's 40.079 MHz output, and a lock is accepted only when both match.
     - Clock testbench ``tb_divider_phase``: every wrong-edge start of either divider rejected, slot 0 on the bunch clock edge after every accepted lock.
   * - R10
     - minor
     - Per-channel timing units would use 20 multipliers, and some RAM counts do not divide by 20.
     - Seven calibration groups with two multipliers each. Shared coefficient memories.
     - Utilization of the full image against the unit table (``runs/``).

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
     - ``tb_divider_phase``: with the shift every wrong phase is rejected, without it none is. The routed skew bound is not checked (F7).
   * - S3
     - major
     - A bunch-clock loss reset the configuration and the set select, so output resumed with old parameters.
     - Parameter sets, configuration registers, the set select and the commit number are never reset by ``rst_proc``.
     - By construction in every unit. Unit testbenches keep counters and sets through ``rst_proc``. A top-level recovery with non-default values is not run yet.
   * - S4
     - major
     - A partial update after a switch brought back old values from the other set, and a write between commit and switch entered the committed set.
     - After each switch the active set is copied into the shadow set. From the commit until the copy ends, parameter writes are answered with retry.
     - ``param_commit`` and every parameter store. The trigger unit testbench switches, copies and loads defaults. A directed partial-update test through the register port is not written yet.
   * - S5
     - major
     - Accepts just after a ``clk_proc`` reset read rows written before it and sent old samples under a valid header.
     - Busy is asserted during the reset and held until a full accept latency plus window of rows is written again. Earlier rows give lost records.
     - Readout testbench reset test: an accept in the first crossings after the reset gives a lost record.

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
     - None yet.
     - Open.
