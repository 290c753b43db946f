Front end
=========

The front end turns the 20 serial ADC lanes into filtered energies. Three units run in a chain on ``clk_proc``: ``adc_frontend`` deserializes and aligns the lanes and assigns every word to a crossing, ``pedestal_baseline`` subtracts the pedestal and the per-crossing baseline and flags saturation, and ``filter_bank`` forms ``E``, ``Et`` and ``Ed`` for every channel. The arithmetic is the one given in the data formats. Every unit passes the crossing tag along with its data and delays it by exactly its own latency.

Every output port of the three units is driven by a flip-flop, and every input is registered in the receiving unit before any logic, or goes straight into a register of the block it feeds. Slot decodes come from one-hot slot rings, one per group of channels (four in ``adc_frontend``, five in ``pedestal_baseline``) and one for the control logic of a unit. ``pedestal_baseline`` also has a ring per channel and per update unit, so that no ring net runs along a block RAM row. ``filter_bank`` has a ring per channel instead, for its window shift, operand selects, coefficient read addresses and output enables, which keeps each ring net to about 150 loads. A ring is reloaded from a marker decoded out of the registered ``tm.slot`` (or ``slot``) at every crossing and steps on its own in between. ``tm.slot`` counts through ``rst_proc``, so the rings need no reset. The copies of each group are kept apart with ``keep`` on their processes. Yosys drops ``keep`` on a process that writes an unpacked array in a loop and then merges equal copies, so every copy is written by a process of its own. ``tests/unit/frontend/copies_check.py`` checks in the synthesized netlists that the copies stay separate flip-flops, and with ``--image`` (part of ``make test``) also the per-unit timing copies and the per-block register requests of the core. It checks the set lines of the calibration groups and the word selects of the readout builder as well (trigger and readout chapters).

Each unit takes ``rst`` through one register of its own and resets only its control state: sequencer states, counters, handshakes, pending write flags and the ``valid`` bits of the crossing tags. The data path, the slot rings, the input registers, the configuration, both parameter sets and the baseline tables have no reset. The registers are listed in the reset chapter.

.. list-table:: Latency
   :header-rows: 1

   * - Unit
     - Crossings
     - Counted from
   * - ``adc_frontend``
     - ``L = 1 + ceil((ref + 15) / 12)``, 3 for ``ref`` 0 to 9, plus the lane delay
     - local crossing ``k`` to the crossing in which the bus carries tag ``k``
   * - ``pedestal_baseline``
     - 2
     - ``adc_tag`` to ``sample_tag``
   * - ``filter_bank``
     - 4 (2 for the window after the centre sample, 2 for multiply and sum)
     - sample of crossing ``N`` to ``filt_tag`` naming ``N``

ADC lane receiver and aligner
-----------------------------

Bits and crossings
~~~~~~~~~~~~~~~~~~

Each lane delivers four bits per ``clk_proc`` cycle from its IDDRX2F, ``adc_q[lane][0]`` first. Bit times are counted at the ``adc_q`` port: bit ``b`` in the cycle where ``tm.slot`` is ``n`` lies ``4 n + b`` bit times after the start of slot 0 of that crossing, so a crossing holds bit times 0 to 11. Pin-to-port delay of the IDDRX2F is fixed and is not part of these counts.

A word whose first bit lies ``s`` bit times after the start of slot 0 of local crossing ``k``, with ``ref <= s < ref + 12``, belongs to crossing ``k``. The reference offset ``ref`` is a configuration register (0 to 35). The frame word of each chip fixes ``s`` modulo 12 for the chip's eight or four data lanes, and ``ref`` picks which of the candidate words is the one of crossing ``k``. ``s`` is therefore ``ref + ((p - ref) mod 12)``, where ``p`` is the frame phase found at alignment.

Word path
~~~~~~~~~

``adc_q`` is registered once. A 4-bit slip selects bits across two successive cycles so that words start on a nibble boundary, and the slipped nibbles pass through a two-deep history. Once per crossing, in the slot where the three nibbles of the wanted word are present, they are captured. At the end of slot 2 the captured word enters a four-deep history and the output register takes the word of the lane delay (0 to 3 crossings), plus one crossing for chips whose word is captured early in the preceding crossing. The slip, the capture slot and the extra crossing are derived per chip from ``p`` and ``ref`` in three register stages.

The output bus carries the word of lane ``i`` for crossing ``T - d[i]`` under tag ``T`` and is written on the edge that starts slot 0 of crossing ``T + L``. ``L`` depends on ``ref`` only:

.. list-table::
   :header-rows: 1

   * - ``ref``
     - ``L`` (crossings)
   * - 0 to 9
     - 3
   * - 10 to 21
     - 4
   * - 22 to 33
     - 5
   * - 34, 35
     - 6

The tag of crossing ``T`` is taken from ``tm`` in slot 1 of ``T``: ``bcid``, ``xnum`` and ``set = param_ctl.active``. It travels through a five-deep history and is valid when the receiver is aligned.

Alignment
~~~~~~~~~

Alignment starts by itself when ``rst_proc`` is released and ``cleaner_locked`` is high, and again after a loss of cleaner lock, after persistent frame errors and on the ``COMMAND`` register. The delay cells are only moved up from tap 0 (``DIRECTION`` low, one tap per ``MOVE`` pulse of one cycle), and ``LOADN`` is held low for four cycles to return them to tap 0.

#. All 23 delay cells are loaded to tap 0.
#. The three frame lanes are scanned together over taps 0 to 127. At each tap the sequencer waits 4 crossings, then checks the frame lanes over 32 crossings. A tap is stable for a lane when all 32 crossings show exactly one phase at which the 12 bits equal ``111111000000``, and the same phase every time. Per lane the longest run of consecutive stable taps with one phase is kept, the first one on a tie.
#. The centre tap of a frame lane is the start of its longest run plus half its length. An eye narrower than 8 taps makes the alignment fail, and the sequencer starts again after 1,024 crossings. The eye test is registered, and the sequencer waits one cycle after the last scan step for it (state 15 in the status register).
#. All cells are loaded to tap 0 again and moved up in 127 steps of four cycles: each frame lane to its centre, each data lane to its chip's centre plus its own signed offset, clipped to 0 to 127.
#. After 4 crossings the frame phase ``p`` of each chip is observed over 32 crossings and must be stable, or the alignment fails.
#. The word pipeline is flushed for 9 crossings, then ``aligned`` rises.

A full alignment takes about 4,950 crossings (0.12 ms), well inside the 1 ms that the recovery budget of the clocks chapter gives to lane and halo alignment.

While aligned, each frame lane is compared with its aligned phase in every crossing. A crossing that differs is counted in ``FRAME_ERRORS`` and adds 16 to a bucket that loses 1 per clean crossing. A bucket that reaches 255, which takes 16 consecutive errors or an error rate above about one in 17, drops ``aligned`` and starts a new alignment.

Constant latency
~~~~~~~~~~~~~~~~

The assignment depends on ``s`` only, and ``L`` on ``ref`` only, so the latency is the same after every alignment as long as ``s`` does not change. With the PLL phase-locked to the bunch clock and the divider phase checked, a new alignment can find the frame at another tap, which moves the sampled bits by at most one bit time. Such a shift changes the crossing of a word only when ``s`` sits at an edge of the window. The margin flag in ``STATUS`` and ``CHIP_STATUS`` is set in exactly that case (``s = ref`` or ``s = ref + 11``), and ``ref`` must be chosen so that every chip reads a clear flag.

Data lanes get no scan of their own, since their content is unknown. They rely on a skew to their frame lane of well under half a bit time after the tap offset is applied.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tm``
     - in
     - slot, ``first``, ``bcid`` and ``xnum`` of the current crossing
   * - ``param_ctl``
     - in
     - ``active`` is copied into the tag
   * - ``cleaner_locked``
     - in
     - synchronized lock of the jitter cleaner
   * - ``adc_q[23]``
     - in
     - four bits per lane and cycle, lanes 0 to 19 data of channels 0 to 19, 20 to 22 frame of chips 0 to 2
   * - ``dly_loadn``, ``dly_move``, ``dly_direction``
     - out
     - DELAYF controls per lane, registered
   * - ``dly_cflag``
     - in
     - DELAYF end-of-range flags, read through ``LANE_TAP``
   * - ``adc_code[20]``, ``adc_tag``
     - out
     - crossing-rate bus of ADC codes
   * - ``aligned``
     - out
     - all lanes aligned and the pipeline flushed

Pedestal, baseline and saturation
---------------------------------

The unit takes two crossings from ``adc_tag`` to ``sample_tag``. ``adc_code`` and ``adc_tag`` are registered at the end of slot 0 of their crossing ``T``. In slot 1 the unit computes ``a - p`` and ``a >= sat_code`` with the set of the input tag, and loads the crossing's ``bcid``, which was registered on arrival once per group of five channels, into the read address register of each channel. The blocks take the address at the end of slot 2 and give the entry at the end of slot 0 of ``T + 1``. The entry passes one more register (``table_pipe``), because the block outputs sit in the block RAM rows, and ``s`` and ``sat`` are written at the end of slot 2 of ``T + 1``. The sample uses the entry as read before the update, as the formats require.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Edge at the end of
     - Register
   * - slot 0 of ``T``
     - input registers of codes and tag
   * - slot 1 of ``T``
     - ``a - p``, saturation flag, channel read address
   * - slot 2 of ``T``
     - block address register
   * - slot 0 of ``T + 1``
     - block output register
   * - slot 1 of ``T + 1``
     - ``table_pipe``
   * - slot 2 of ``T + 1``
     - ``sample``, ``sample_sat``, ``sample_tag``

Each channel has its own baseline table of 4,096 x 18 bits in four DP16KD (2K x 9 each), of which entries 0 to 3563 are used. Two blocks hold bits 8 to 0 and 17 to 9 of entries 0 to 2047, the other two those of entries 2048 to 4095. Port A reads, port B writes. The read and write addresses pass two registers per group of five channels, the second in two copies, one for the blocks of members 0 to 2 and one for those of members 3 and 4, so that each copy drives half of the row. The flow fixes the 20 blocks of each group side by side in the left part of one block RAM row before placement (``flow/sites.py``): groups 0 to 3 in rows 46, 70, 82 and 22, the rows nearest to the ADC pins of their lanes, each channel's four blocks next to each other. No address net then leaves its row, and the placer no longer has to spread 80 blocks, which had stalled the static placer when every channel had its own address register (see the run records). The blocks are instantiated directly in synthesis with the output register of port A enabled (``REGMODE_A`` ``OUTREG``), so a read takes two cycles from the second group address register. Address bit 11 follows the read through two registers and selects the half after the blocks. Yosys never sets this register on an inferred memory, and the 4.3 ns clock-to-output of the block without it limited the unit to 149 MHz. Simulation without ``SYNTHESIS`` uses a behavioral memory with the same two cycles. The table contents are zero at device configuration and are never touched by ``rst_proc``.

The update ``B + ((((a - p) << 10) - B) >>> k)``, saturated to 18 bits, runs in eight shared units after the sample is formed, two per group, so that the table data stays in the row of its group. Unit 0 of group ``g`` serves channels ``5 g``, ``5 g + 1`` and ``5 g + 2`` in slots 0, 1 and 2 of the following crossing, unit 1 channels ``5 g + 3`` and ``5 g + 4`` in slots 0 and 1, in four register stages (difference, shift, sum with saturation, result). The shift ``k`` of the crossing is registered once per unit in the cycle of the difference, so the shifter select stays local. A channel served in slot ``s`` is therefore written in slot ``s`` of crossing ``T + 3``. The write address passes the group and channel registers in the two cycles before the write, and the write enable of each channel is registered in the cycle before it. The next read of an entry comes one orbit later. A crossing is learned when learning is enabled, ``tm.bcid_locked`` is high and the input tag is valid, all evaluated in slot 2 of the crossing. The internal reset clears the pending write flags, so a crossing whose write enable has not been registered when the reset arrives is not learned.

Pedestal writes, the bank copy and the default load of the pedestals pass one register per group after the decode, so they land two cycles after ``sat_code`` and ``shift`` writes. Each group compares its samples with a copy of ``sat_code`` that follows the banks one cycle later, which is safe because a bank is read only while it is active and written only while it is the shadow. ``copy_done`` falls until the copy and the defaults have passed the group registers. Register reads of the pedestals, the orbit sums and the table entries pick the addressed channel in a register beside each channel and combine the five picks of a group in the next register, so a read of a pedestal or a sum is answered one cycle later than a read of another register, within the 12 cycles of the register bus.

The clear command writes zeros to entries 0 to 3563 of every table, one entry per cycle, and suspends learning for its 3,564 cycles.

The blocks do not define a read of an entry that the other port writes at the same edge. The read port addresses the crossing of the sample in slot 2 and the entry of the table window (``table_read_addr``) in slots 0 and 1, in every cycle, so three kinds of read meet a write:

.. list-table::
   :header-rows: 1

   * - Read
     - Write at the same edge
     - Outcome
   * - window entry in slots 0 and 1, no table read in progress
     - update or clear of that entry
     - discarded, ``table_pick`` is taken only by a table read (the reads of entry 0 printed by the netlist smoke test)
   * - window entry at the edge whose word a table read answers
     - update of the window channel (members 0 and 3 in slot 0, 1 and 4 in slot 1) or clear
     - answered with the word being written: each group registers the hit of its window member and the result of its unit, the group of ``TABLE_CHANNEL`` is selected in the next register, and four registers bring it to ``reg_rsp`` in place of ``table_group`` (``bypass_hit``, ``bypass_word``)
   * - crossing of the sample in slot 2
     - clear of that entry
     - the group registers the address match of the clear write twice (``clear_hit``, ``clear_zero``) and ``table_pipe`` takes zero, the cleared value, in the same cycle as the block's word

Both replacements compare the read and write addresses of a group one register ahead of the blocks (``same_entry``, from the first address stage), so the compare does not load the address nets of the block RAM row.

An update writes the entry of crossing ``T`` in crossing ``T + 3``, so it meets the sample read of the same entry only if ``tm.bcid`` steps back by one to three crossings while updates are pending. That case is not handled and not driven by a test, and the block RAM check of the simulation fails a run in which it occurs. Member and group of a channel number are taken from constant tables (``MEMBER_OF``, ``GROUP_OF``), because division by five built a carry chain on the register path of ``TABLE_CHANNEL``, which was the slowest path of the unit alone.

The orbit sums add the raw code of every valid crossing to a 24-bit accumulator per channel. In slot 0 after the crossing with ``bcid`` 3563 has entered, the accumulators are copied to the readable sums and cleared. The orbit of the sums is the orbit of that last crossing, taken from ``tm.orbit`` one lower when ``tm.bcid`` has already wrapped. The sums are flagged complete when they cover exactly 3,564 valid crossings since the previous latch. The accumulators start at zero at device configuration and keep their contents through ``rst_proc``, which restarts only the count of valid crossings. The first sums latched after power-up therefore hold the codes of every valid crossing since configuration (zero if the lanes have not yet aligned), and the first sums after a ``rst_proc`` also hold those before it. Both are flagged incomplete, because the lanes align again after every release of ``rst_proc``.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``tm``
     - in
     - slot, ``first``, ``bcid``, ``orbit`` and ``bcid_locked``
   * - ``param_ctl``, ``copy_done``
     - in, out
     - parameter sets, copied within three cycles
   * - ``adc_code[20]``, ``adc_tag``
     - in
     - crossing-rate bus from ``adc_frontend``
   * - ``sample[20]``, ``sample_sat[20]``, ``sample_tag``
     - out
     - corrected samples and saturation flags, two crossings later

Matched filter bank
-------------------

Each channel has five MULT18X18D, one per tap, shared over the three slots: ``E`` in slot 0, ``Et`` in slot 1 and ``Ed`` in slot 2 of the crossing in which ``s(N+2)`` is on the input bus. Samples ``s(N-2)`` to ``s(N+1)`` come from a four-deep history, ``s(N+2)`` from the bus. The multipliers register both operands and the product inside the block. The input bus is registered in the unit, and the newest sample also goes straight into the operand register of its tap-4 multiplier, so the unit adds no cycle for its input register. Taps 0 to 3 load their operands one cycle ahead of their slot, from the window and the input register. The newest sample is only on the bus from slot 0, so tap 4 multiplies one cycle later, which its place in the sum absorbs: the four older products are added in pairs while the tap-4 product is formed, and the two pair sums and the tap-4 product are reduced to a registered carry-save pair in the next cycle. The tap-4 multiplier can be placed far from the logic of its channel, so its route (up to 3 ns) gets that cycle alone. In the cycle after, the pair is added and ``sat_s(sum >>> 12, 18)`` is taken in the same cycle. Five products of an 18-bit coefficient and a 14-bit sample stay below 2^33 in magnitude, so bits 33 to 29 of the sum are added apart from the chain below them, and the range check picks its case by that chain's carry. ``E`` and ``Et`` are held, and ``filt_e``, ``filt_et``, ``filt_ed``, ``filt_satw`` and ``filt_tag`` are written together at the end of slot 2 of the following crossing. The latency stays at 4 crossings.

The coefficients of crossing ``N`` are those of the set in the tag of ``N``. ``filt_tag`` is the tag of ``N`` with ``valid`` set only when all five samples of the window were valid. ``filt_satw`` is the OR of ``sample_sat`` over the window.

Every channel and tap keeps its coefficients of both sets and all three filters in an 8 x 18 LUT RAM, addressed by set and filter and read asynchronously into the multiplier's operand register. The read addresses of the LUT RAMs are registered once per channel, from the channel's own slot ring and its own copy of the set bits of ``window_tag[2]`` and ``window_tag[3]``. That copy shifts in the last slot from a register that follows ``tag_in.set`` one cycle later, which holds the same set then because ``tag_in`` is loaded a cycle before the last slot. The write address and data are registered once per group and twice per channel, and the write strobe leaves the centre as a one-hot channel register and a registered tap, passes a register per channel halfway and is decoded by tap in the channel, so that a write lands three cycles after the image write. The halfway registers split the longest route of the write bus, which ran from the central tap register to the farthest channel in 8.8 ns on seed 4 of the full-size run of commit ec5d295 (``runs/pnr-14-ec5d295``). With the channels spread along the multiplier rows, every signal that crosses the die to them goes from a register to a register. A 1,024 x 18 block RAM image of both sets serves register reads, the copy of the active set into the shadow set after a commit, and nothing else. Writes go to both.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``slot``
     - in
     - ``tm.slot``, slot 2 ends a crossing
   * - ``param_ctl``, ``copy_done``
     - in, out
     - parameter sets, copied in 304 cycles
   * - ``sample[20]``, ``sample_sat[20]``, ``sample_tag``
     - in
     - crossing-rate bus from ``pedestal_baseline``
   * - ``filt_e[20]``, ``filt_et[20]``, ``filt_ed[20]``, ``filt_satw[20]``, ``filt_tag``
     - out
     - filter outputs for centre crossing ``N``; ``filt_ed`` is loaded a cycle after the others, from a register of its own, and holds each crossing from one cycle later

Resources and timing
--------------------

Each unit is synthesized alone and placed and routed out of context at 160 MHz, about a third above ``clk_proc``, in two ways. The first takes the synthesis script of the image and its place-and-route settings (``router2``):

.. code-block:: sh

   python3 scripts/flow.py ooc --top <unit> --seeds 1

With a second table address register per channel, the static placer did not converge on the 80 block RAMs of ``pedestal_baseline`` (the RAM overlap stayed at 25 to 32% for thousands of iterations) and the unit was run with ``AWASH_PLACER=heap``; with the second register per group it converges in 479 iterations. The second is a plain synthesis and the default router:

.. code-block:: sh

   yosys -p "read_slang <yosys share>/ecp5/cells_bb.v rtl/pkg/awash_pkg.sv rtl/pkg/awash_defaults_pkg.sv \
       <files> --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
       --freq 160 --seed <seed> --json <unit>.json

The files are ``rtl/frontend/<unit>.sv``, with ``rtl/frontend/filter_multiplier.sv`` for ``filter_bank`` and ``rtl/sim/ecp5/DP16KD.v`` for ``pedestal_baseline``. The yosys cell library declares DP16KD only in a file that ``read_slang`` cannot parse, so the model is read for its port and parameter list, which its ``blackbox`` attribute limits it to. The cell counts are those of the ``flow.py`` runs as nextpnr reports them (TRELLIS_COMB holds logic, carry and distributed RAM). All figures are for seed 1 unless another seed is named.

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax, ``flow.py`` (MHz)
     - Fmax, plain synthesis (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - Budget (LUT4, DP16KD, MULT18X18D)
   * - ``adc_frontend``
     - 162.7
     - 182.2
     - 3,683
     - 3,275
     - 0
     - 0
     - 5,000, 0, 0
   * - ``pedestal_baseline``
     - 158.2 (seed 1), 143.4 (seed 2), commit ef62359
     - not converged (per channel, static placer), not run (per group)
     - 6,275
     - 7,299
     - 80
     - 0
     - 6,000, 80, 0
   * - ``filter_bank``
     - 145.4
     - 172.4
     - 8,627
     - 6,604
     - 1
     - 100
     - 12,000, 8, 100

Every unit closes at ``clk_proc`` (120.24 MHz). ``adc_frontend`` meets the 160 MHz target in both runs and ``filter_bank`` in the plain one. ``pedestal_baseline`` misses it at 158.2 and 143.4 MHz on seeds 1 and 2, and ``filter_bank`` at 145.4 MHz with the ``flow.py`` settings. The worst paths are more than three quarters routing. In ``pedestal_baseline`` they run on seed 1 from a group copy of the crossing number through the compare that picks the orbit of the sums (``data_orbit``) into ``orbit_pending`` (1.56 ns logic, 4.79 ns routing), and on seed 2 from the member decode of a register read into the clear of a channel's read pick (``member_pick``, 0.87 ns logic, 6.11 ns routing). In ``filter_bank`` the worst path is the split sum and range check into ``e_hold`` (1.62 ns logic and 5.26 ns routing). The ``pedestal_baseline`` count is 275 above its budget line. The largest single addition is the read address select of every channel between the crossing and the register read address (240 LUTs). The ``filter_bank`` count includes 2,000 LUTs of distributed RAM and 1,000 of their write ports (500 TRELLIS_DPR16X4 holding the coefficients).

.. list-table:: Closure of the 160 MHz target
   :header-rows: 1

   * - Unit
     - Worst path before
     - Fmax before (MHz)
     - Change
   * - ``pedestal_baseline``
     - DP16KD read without output register (4.26 ns) and 2 ns of routing to the slot-1 register
     - 153.6, 148.8 (seeds 1 and 2, plain synthesis)
     - DP16KD instantiated with ``OUTREG``; shift select registered per update unit; ``COMMAND`` strobe taken without the decode tree
   * - ``filter_bank``
     - tap-4 product over 3 ns of routing into the carry-save sum and the 35-bit adder
     - 164.4, 154.4 (seeds 1 and 2, plain synthesis)
     - carry-save pair registered; sum split at bit 29 with the range check beside the lower chain
   * - ``filter_bank``
     - split sum and range check into ``e_hold``, with one slot ring per group of four channels (about 600 loads per ring bit)
     - 132.4 (``flow.py``)
     - one slot ring per channel for the window shift, operand selects and output enables
   * - ``adc_frontend``
     - register read of a data lane, a 20 to 1 select of 10 bits from the registered word (6.55 ns routing)
     - 127.4 (``flow.py``)
     - lane selected within its group of four and then by group, one register each; the answer comes a cycle later

Verification
------------

The testbenches in ``tests/unit/frontend`` check each unit alone against a model written into the testbench, on every output word. ``tests/unit/frontend/run.sh`` builds and runs them with Verilator, with every register that has no power-up value starting at a random value, so a write or a request that could fire before the first reset edge is seen. ``tb_pedestal_baseline``, ``tb_filter_bank`` and ``tb_filter_multiplier`` run twice: on the behavioral branches, and with ``SYNTHESIS`` defined on the DP16KD and MULT18X18D models of ``rtl/sim/ecp5``, so the primitive instances and their wiring are simulated too (runs ending in ``_cells``). The models follow the documented register stages of the cells, and their assumptions are stated in their files. ``tests/unit/frontend/mutants.sh`` plants one fault at a time in a copy of the RTL and requires ``run.sh`` to fail on each. ``tests/unit/frontend/filter_sum_check.sh`` proves with the yosys SAT solver that the carry-save stage and the split sum of ``filter_bank`` equal ``sat_s(sum >>> 12, 18)`` for any five products that the multipliers can give, and requires a counterexample for a copy with a faulty range check. The proof runs on a copy of those lines in ``filter_sum_check.sv``, which must be kept equal to ``filter_bank``. ``tests/unit/frontend/copies_check.py`` synthesizes each unit with ``scripts/flow.py synth`` and fails unless every group copy of the slot rings, table and coefficient addresses, set selects, update shifts and reset stages is driven by flip-flops of its own. With ``--image`` it checks the same copies in the flattened netlist of ``awash_top``.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Checks
   * - ``tb_adc_frontend``
     - A board model drives the 23 lanes with per-lane skew, per-chip word offsets and 120 ps of random edge jitter through a behavioral delay line of 128 taps of 25 ps. Every output word and tag is compared with the word that the assignment rule gives for the delay that the receiver chose. Covered: first alignment, lane delays, four reference offsets and ``LATENCY``, realignment after persistent frame errors, ``rst_proc`` in mid-traffic with a register read in the cycle after it, loss and return of cleaner lock, the realign command after a drift of a third of a bit that moves the chosen eye and the phase of two chips, and the word assignment, which must not change across these alignments.
   * - ``tb_pedestal_baseline``
     - Every sample and flag against the formats' arithmetic, with two parameter sets and a commit, fast averaging (``k`` = 2), saturation of the baseline state, table reads through the window, table reads of the entries being updated in every channel at every slot (24 of them met the write of their entry and were answered with the written word), orbit sums with their orbit number, ``rst_proc`` in mid-traffic, learning off and the clear command (in 4 cycles the reads of a group met the clear of their entry). The block RAM check of the readout chapter (Block RAM reads during a write) runs on every table.
   * - ``tb_filter_bank``
     - Every ``E``, ``Et``, ``Ed``, ``satw`` and tag against the formats' arithmetic, random coefficients in the shadow set and a commit, coefficient readback and the copy, output saturation, ``rst_proc`` in mid-traffic, load of defaults and a second commit. The block RAM check runs on the coefficient image, whose read is used by a register read or the bank copy, and no read met a write of its word.
   * - ``tb_filter_multiplier``
     - ``filter_multiplier`` alone: the low 32 bits of the product two cycles after its operands, for the 64 pairs of eight corner values (including -131072 and 131071) and 20,000 random pairs over the full 18-bit range.

.. list-table:: Planted faults (``mutants.sh``)
   :header-rows: 1

   * - Fault
     - Result
   * - filter output shifted by 11 instead of 12
     - detected by ``tb_filter_bank``
   * - tap 4 reads the coefficients of the other set
     - detected by ``tb_filter_bank``
   * - range check of the split sum misses the case of top bits 30 with a carry
     - detected by ``tb_filter_bank``
   * - MULT18X18D instance with ``SIGNEDB`` low
     - detected by the ``_cells`` runs of ``tb_filter_bank`` and ``tb_filter_multiplier``
   * - sample uses ``B >>> 9``
     - detected by ``tb_pedestal_baseline``
   * - baseline group written in the wrong slot
     - detected by ``tb_pedestal_baseline``
   * - table half selected one cycle early after the DP16KD
     - detected by the ``_cells`` run of ``tb_pedestal_baseline``
   * - word captured one crossing late for late positions
     - detected by ``tb_adc_frontend``
   * - baseline read address loaded a slot late
     - detected by ``tb_pedestal_baseline``
   * - table register read taken one cycle early
     - detected by ``tb_pedestal_baseline``
   * - taps 0 to 3 take the shifted window one slot early
     - detected by ``tb_filter_bank``
   * - capture strobe of a lane group one cycle late
     - detected by ``tb_adc_frontend``
   * - internal reset stage of ``pedestal_baseline`` without its power-up value
     - detected by ``tb_pedestal_baseline``, whose registers start at random values
   * - tag taken from the wrong crossing
     - detected by ``tb_adc_frontend``

Not covered by these testbenches: the DP16KD and MULT18X18D cells themselves, which are simulated through models written from their documentation and not checked against the device, the read of a DP16KD word that the other port writes on the same edge (the model warns and returns the old word), the IDDRX2F and DELAYF models of ``rtl/sim/ecp5`` (the receiver is driven at its ``adc_q`` port), the official data model, register accesses through ``reg_decode``, a reference offset at the edge of the window (the margin flag is set then and the assignment may move by one crossing), and a clock-domain reset while a commit is pending.
