Trigger path
============

Three units turn the filter outputs into the trigger word. ``timing_calib`` calibrates every channel, finds its timing bin and shape, and selects the crossing of each pulse. ``gather_veto`` delays the own data until the halo codes of the same crossing arrive, gathers the four edge neighbors of every candidate and applies the topology veto. ``trigger_out`` sums the energies that are not vetoed, builds the 36-bit word and sends it over three links. The arithmetic of every step is defined in the data formats document, and this chapter describes how the units carry it out and when their outputs appear.

All three units work on ``clk_proc``. A crossing is three cycles, and in this chapter the cycle in which ``slot`` is 2 is the last of its crossing, so a crossing-rate bus is loaded on the edge at the end of that cycle. Both time-shared units keep a fixed schedule in which unit ``u`` handles channel ``3u + s`` in its phase ``s``. Parameters follow the tag of the data, so every stage reads the set named by ``tag.set`` of the crossing it works on.

Timing and calibration
----------------------

Seven groups serve the 20 channels. Each group registers ``filt_*`` of its three channels and ``filt_tag.set`` on arrival, in every cycle, and takes channel ``3g + s`` from those registers in the cycle after slot ``s``, and ``Ed``, which the filter loads a cycle after ``E`` and ``Et``, a cycle later, straight into stage 2. Group 6 serves channels 18 and 19 and idles in its third phase. Each group has two MULT18X18D, one for ``g * E`` and one for ``r[bin] * E``, so the unit uses 14 multipliers. The pipeline of a group advances every cycle and holds the three channels one behind the other.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - input registers of the three channels and the set
   * - 1
     - select the channel of the phase, its gain from the group table at ``{set, phase}``, gain and ``E`` into the input registers of the gain multiplier
   * - 2
     - ``g * E`` in the output register of the gain multiplier (unsigned gain times the positive part of ``E``), ``abs(Et)``
   * - 3
     - ``Ec`` with clamp and ``sat_energy``, first division step and the overflow test ``abs(Et) >= E``
   * - 4
     - second division step
   * - 5
     - third division step, timing bin
   * - 6
     - ratio ``r[bin]`` from the group table and ``E`` into the input registers of the ratio multiplier, crossing selection of the previous crossing of the channel
   * - 7
     - ``r[bin] * E`` in the output register of the ratio multiplier
   * - 8
     - spike test as ``Ed > (r[bin] * E) >>> 12``, which equals ``Ed * 4096 > r[bin] * E`` for integers

Both multipliers are MULT18X18D instances with their input and output registers enabled, so the operands are registered inside the block and the product leaves it from a register. Simulation takes the behavioral branch of ``tc_group``, which has the same two registers as fabric registers. The gain multiplier is unsigned, the ratio multiplier signed.

The bin uses a restoring division of ``8 * abs(Et)`` by ``E``. The overflow test gives ``q = 7`` when ``abs(Et) >= E``. Otherwise three compare-and-subtract steps produce the quotient bits from the most significant down, each step doubling the remainder and subtracting ``E`` when it fits. No multiplier is used. ``Ec`` is zero when ``E`` is not positive, because the gain is never negative and a negative product clamps to zero.

The input registers take the cycle that the crossing-rate bus had to spare, so the third channel of a group reaches ``Ec`` and its selection in the last cycle of the crossing. ``ecal`` and ``cand`` of the first two channels of a group are loaded at the end of that cycle from their stage registers, and those of the third channel (``3g + 2``) a cycle later from its own stage register, so that no output is loaded from the gain product or the selection logic. ``ecal[3g + 2]`` and ``cand[3g + 2]`` therefore hold each crossing from one cycle later than the other channels. Their users, the halo encoder and the gather unit, register them once on arrival where the other channels pass a pipeline register and an input register, so the input registers of all channels change in the same cycle and hold the same crossing.

Crossing selection for crossing ``N`` runs in stage 6 while crossing ``N + 1`` of the same channel is there. ``E(N)``, ``Ec(N)``, ``bin(N)`` and ``satw(N)`` come from a delay line of three cycles, ``E(N-1)`` and the early flag of ``N - 1`` from six and three cycles back, and ``spike(N)`` is the output of stage 8 in that cycle. The comparisons are registered one cycle ahead, and those that do not need the last quotient bit earlier still. The falling test ``E(N) >= E(N+1)`` is made in two halves of nine bits three cycles ahead and the rising test ``E(N-1) < E(N)`` two cycles ahead, each half registered before the halves are combined. A candidate is taken early exactly when the energy is not falling, so the falling test of the cycle ahead also chooses the energy, the saturation flag and the threshold test, which reach the selection stage as registers. Only the early-bin test waits for the last division step, and both of its outcomes are decoded from the stage registers beside the subtraction, so the carry out meets one multiplexer before the flip-flop. The candidate line holds the fields of every candidate with ``sel`` beside them, and each load from the line clears the fields of a candidate without ``sel``, so the selection drives one flip-flop. All selection parameters (``cand_threshold``, ``early_bin``, ``late_bin``) are those of the set of crossing ``N``. A candidate that is not selected is all zero. A selected one carries ``spike``, ``sat``, ``late`` as defined for the veto, ``bin(N)`` and the selected energy. ``sat`` is ``satw(N+1)``, taken from stage 5 beside ``Ec(N+1)``, in the early case and ``satw(N)`` otherwise, and ``late`` uses the same ``sat``.

The gains and the ratio table are held in LUT RAM, one copy per group addressed by ``{tag.set, slot}`` and ``{tag.set, bin}``, beside the copy that registers read. Register writes reach every copy in the same access, and the copies are refilled after a copy or a load of defaults as described for block 0x0104. The four scalars are held in registers for both sets. Every group handles the same crossing in the same cycle, so ``timing_calib`` picks the scalars of the set of the data once, from a set delay line that matches the group stages, a cycle ahead of their use, and every group registers them. The value of a set does not change when front and back swap, and a set that the data uses is never written, so the registered value is the one of the cycle of use. The refill after a copy or a load of defaults takes its write decisions (default flag, group and place of the gain, default ratio) with the read of each entry, a cycle before the write.

Each group carries the set of its data through its stages in a set line of its own, which starts from a register with ``keep``. Synthesis folds the set register of the ratio read (``set5``) into the read port of the LUT RAM and builds it again without ``keep``, and only its own input keeps that register apart from those of the other groups, which are spread over the die. The set delay line of the scalars in ``timing_calib`` is kept too, because its first register has the same input as the first register of every group. ``tests/unit/frontend/copies_check.py`` checks in the synthesized netlists that the first registers of these lines are separate flip-flops and that no flip-flop reaches the ratio operands of two groups through LUTs. The slot bits of the gain table's read address are decoded from the group's own ``slot_out`` through a LUT. A read address taken straight from flip-flops is folded into the read port and built again from the inputs that all groups share (``tag.set`` and ``slot``), which left one flip-flop per address bit for all seven gain tables. The copy check also requires that no flip-flop reaches the gain read addresses of two groups through LUTs.

Gather crossbar and veto
------------------------

Own data comes from the calibration groups, which are spread over the die, so ``ecal``, ``cand`` and ``ecal_tag`` pass a pipeline register (``ecal_pipe``, ``cand_pipe``, ``tag_pipe``) and an input register on arrival, both loaded in every cycle. Channels ``3g + 2``, which the groups load a cycle later, go straight to the input register. Own data is kept in three LUT RAM ring buffers of 16 crossings: ``Ec`` of the 20 crystals with its tag, and the candidates reduced to 15 bits (``sel``, ``spike or sat``, ``late``, energy). ``Ec`` of crossing ``N`` is written in the last slot of its crossing on the bus and the candidate of ``N`` two crossings later into the same entry. The entry of crossing ``N`` is read into registers one crossing before the halo codes of ``N`` arrive.

The halo receiver and this unit share one timing rule. If ``ecal`` carries crossing ``N`` (``ecal_tag`` names ``N``) during local crossing ``T``, then ``halo_code``, ``halo_valid`` and ``halo_tag`` carry crossing ``N`` during local crossing ``T + halo_target``. The delay must be at least 4, because the candidate of ``N`` is written at the end of crossing ``T + 2`` and read from the start of crossing ``T + 3``. A smaller ``halo_target`` is raised to 4 and flagged in the status register. No halo link can meet a target below 5 (see the halo chapter), so the limit never binds in use. The unit registers ``halo_tag`` and compares its ``xnum`` with the own tag in every crossing and counts differences.

Each veto unit registers, on arrival and with ``keep`` so that copies in neighboring units survive, the own data of its three crystals (candidate and tile neighbor energies) and the halo codes and valid flags of the halo neighbors of the crystal of the next phase, which it selects from the ``halo_code`` bus on arrival, so that only the lookup of ``halo_value`` lies between these registers and the halo energies. Unit ``u`` handles crystal ``3u + s`` in phase ``s``. Its own part starts one crossing before the halo codes, its halo part one cycle after they arrive. ``veto_threshold`` and ``iso_ratio`` of the set of the crossing are loaded at the end of crossing ``T - 1`` and ``halo_value`` at the end of slot 0 of ``T``, each from the tag read from the buffer, so both stay stable while the three phases use them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle (crossing ``T`` holds the halo codes)
     - Work
   * - 1
     - ``3T - 1 + s``
     - candidate and tile neighbor energies of the crystal from the input registers (zero for halo positions)
   * - 2
     - ``3T + s``
     - neighbor pair sums, ``iso_ratio * energy`` as two shift-and-add pairs, ``energy >= veto_threshold``
   * - 3
     - ``3T + 1 + s``
     - tile neighbor sum, the limit ``iso_ratio * energy``, and the one or two halo codes to ``halo_value[code]``, zero when not valid or 7
   * - 4
     - ``3T + 2 + s``
     - room ``floor(limit / 16) - tile sum`` and the sum of the halo energies
   * - 5
     - ``3T + 3 + s``
     - halo sum at most the room, veto, result

The isolation test ``16 * sum <= limit`` holds exactly when the neighbor sum is at most ``floor(limit / 16)``, because the sum is an integer, so the halo energies can be compared with what the tile neighbors leave without a further adder after them. The result of crossing ``N`` is loaded at the end of cycle ``3T + 5`` and is valid in crossing ``T + 2``. Each crystal's result carries ``sel``, ``veto``, ``late`` and the selected energy, whether or not it is vetoed. The halo codes of the neighbors are ``c`` (north, column ``c``), ``5 + c`` (south), ``10 + r`` (west, row ``r``) and ``14 + r`` (east). The veto units use no multiplier.

Trigger word and links
----------------------

The result bus, its tag, ``adc_aligned`` and ``tm.bcid_locked`` are registered on arrival. The tile sum is then built in two cycles: sums of four crystals, and the total of the five as a balanced tree, which saturates at 32767 and is loaded with the word at the end of the crossing. The word is held for the next crossing.

The word is a control word until data mode begins. Data mode begins with the word of a result whose tag has ``bcid`` 0 while ``CONTROL.enable``, ``adc_aligned``, ``tm.bcid_locked`` and the tag valid bit all hold, and it ends as soon as one of them drops or ``rst_proc`` is asserted. Outside data mode the word is the orbit marker at every crossing 0 while the bunch counter is locked, whether or not the result tag is valid, and idle otherwise. Data mode starts only after at least one marker has been sent since the bunch counter locked, so a receiver always sees a marker before the first data word. ``running`` is high in data mode.

On ``clk_link`` the held word is taken in link slot 0 and sent at once, four bits per cycle. ``trig_d[k]`` carries bits ``12k + 11`` to ``12k + 8`` in the link cycle of slot 1, the next four in slot 2 and the last four in slot 0 of the next crossing, with the earlier bit of each group in ``trig_d[k][0]``. The word is stable from one ``clk_proc`` edge to the next but two, so the transfer tolerates a lag of ``clk_link`` behind ``clk_proc`` of up to one ``clk_proc`` period. ``slot_link``, ``slot_link_valid`` and ``link_holdover`` are registered on arrival, and the link side sets its slot count, the strobe that takes the word and an idle flag one cycle ahead from these registers. The shift registers therefore see only registers of the unit and ``rst_link``, which leaves a ``clk_link`` register of ``clock_tree``. The word mux selects the constant idle word, and reads nothing from ``clk_proc``, when ``rst_link`` or the synchronized ``rst_proc`` is high in the cycle of the take, or when two cycles before it ``link_holdover`` was high or ``slot_link_valid`` low. The word mux acts when a word is taken, so a word in flight when ``rst_link`` rises is completed. With a valid link slot the count is ``slot_link`` of two cycles before plus two, so the count follows ``slot_link`` from the second cycle after ``slot_link_valid`` rises. Without a valid link slot the link side counts slots itself. Neither that count nor the shift register is reset by ``rst_link``, so the idle words of a ``clk_link`` reset keep their framing.

Latency
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Crossings
   * - ``filt_*`` to ``ecal``
     - 2
   * - ``filt_*`` to ``cand``
     - 4
   * - ``ecal`` to ``halo_code`` (halo receiver)
     - ``halo_target``
   * - ``halo_code`` to ``result``
     - 2
   * - ``result`` to the first bit on ``trig_d``
     - 1 and one slot
   * - ``filt_*`` to the first bit on ``trig_d``
     - ``halo_target`` + 5 and one slot

Each figure holds from the release of ``rst_proc`` for every input and parameter. The link figure adds the phase lag of ``clk_link``.

Verification
------------

``tests/unit/trigger/run.py`` builds ``tb_trigger.sv`` with the three units in Verilator and compares every ``ecal``, ``cand`` and ``result`` word, every trigger word on the ``clk_proc`` side and every word reassembled from ``trig_d`` with ``trigger_model.py``, a model written from the data formats document. The tags must name the crossing that the latency table predicts. A run covers 7,600 crossings:

- random pulses with random ``Et`` and ``Ed``, 3% of full-range values, ``Et`` of -131072 and 2% saturated windows,
- halo codes with each link out of data mode in 10% of the crossings,
- the isolation test, the spike test and the tile energy saturation exactly at their limits and one step beyond,
- with the default set, one count below, at and above each limit: ``veto_threshold``, ``cand_threshold`` in the normal and in the early case, ``early_bin``, ``late_bin``, and the isolation limit reached through each ``halo_value`` from 1 to 6 on a north and on a west halo neighbor, plus a halo code that is ignored because its link is out of data mode, and an early-case candidate whose window saturation is set at ``N + 1`` only (vetoed) or at ``N`` only (not vetoed, late) (37 cases, each checked against its expected outcome in the model before the run),
- a second parameter set written through the registers, read back, refused with retry while pending, switched in at crossing 2000, copied and then overwritten by a load of defaults,
- data mode from the first orbit boundary, a ``rst_proc`` of 40 cycles in data mode with a read of every block in the first cycle after it, data mode again from the next boundary, a holdover window in data mode, and a loss of ADC alignment over the third boundary (orbit marker),
- ``slot_link_valid`` low while the testbench holds its link slot at 0 before the start, as the divider check is in reset,
- a ``rst_link`` of 18 link cycles (150 ns) at crossing 6000 in data mode, with the link slot running on as it does for a ``clk_link`` reset alone, in which every word taken while ``rst_link`` is high must be the idle word and every other word must match the model,
- the start, stop, veto, late and saturation counters read at the end and compared with the data words seen,
- halo tags that name the next crossing in 7 crossings before the ``rst_proc`` and in 3 after it, and invalid tags that name another crossing in 5, with ``TAG_MISMATCH`` read as 7 before the reset and as 10 at the end,
- reads of six unlisted offsets and writes to an unlisted offset and to ``TAG_MISMATCH``, each answered with a decode error, ``ISO_RATIO`` written with bits 11 to 4 set and read back as its four bits, and ``STATUS`` read as 1 when ``halo_target`` is below 4 and as 0 otherwise.

Outputs from two crossings before the ``rst_proc`` to ``halo_target`` + 24 crossings after its start are not compared with the model, except that the link words must be idle while the reset lasts. The version of ``trigger_out`` that cleared its shift register on ``rst_link`` fails the ``rst_link`` check with 7 mismatches (six all-zero words and the word in flight cut to zero).

Each run below passes on the RTL of commit 7119a6a with the present testbench.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``run.py --seed 1`` (``halo_target`` 5, link lag 3 ns)
     - pass
   * - ``run.py --seed 2 --target 4 --link-phase 7000``
     - pass
   * - ``run.py --seed 3 --target 4 --link-phase 0``
     - pass
   * - ``run.py --seed 4 --target 15 --link-phase 500``
     - pass
   * - ``run.py --seed 5 --target 8 --link-phase 4000``
     - pass
   * - ``run.py --seed 6 --target 6 --link-phase 6000``
     - pass
   * - ``run.py --seed 2 --target 3 --link-phase 7000`` (raised to 4)
     - pass

On the version before the arrival registers, the checks were seen to fail on planted faults, each run as ``run.py --seed 1`` on a copy of the unit with one change: ``<`` for ``<=`` in the isolation test (2 mismatches), ``>=`` for ``>`` in the spike test (359), ``>=`` for ``>`` in the rising test of crossing selection (1,263), a saturation limit of 32766 (1, the saturation counter) and a link word mux without the idle override (27). With the parameter limit cases, ``>`` for ``>=`` in the veto threshold test of ``gv_unit`` gives 5 mismatches, where the stimulus without those cases passed. ``>`` for ``>=`` in the candidate threshold test of the normal case (153) and of the early case (90), ``<=`` for ``<`` in the early-bin test (2,894) and ``>`` for ``>=`` in the late-bin test (971) fail as well, and were also caught without the limit cases. On the present version, a candidate that carries ``satw(N)`` in the early case as well gives 368 mismatches. Three copies of ``gather_veto`` fail as well: one that counts a mismatch for an invalid halo tag (2 register mismatches), one whose delay is not raised to 4 (13,972 mismatches with target 3), and one that answers an unlisted offset as ``VETO_THRESHOLD`` (7 register mismatches).

``run.py --synthesis-branch`` builds the testbench with ``SYNTHESIS`` defined and ``tests/unit/trigger/MULT18X18D.v``, a behavioral model of the cell with input and output registers, so that the instances of ``tc_group`` are simulated as synthesized. It passes on seed 1. With the output register left out of the model it fails (28,708 mismatches), which shows that the testbench sees one cycle of multiplier latency. The model is written from the parameters of the cell and is not a vendor model.

``tests/unit/trigger/model_check.py`` compares ``trigger_model.py`` with the project model on 3,000 crossings of pulses made from ADC codes, with halo codes and links out of data mode. ``ecal``, bin, spike, selection, veto, late and the trigger word agree on every crossing. A third of the pulses have a late shape with a clipped sample three crossings after their centre, so that some early-case candidates see the window saturation of ``N + 1`` only. The check fails when that count is zero, and with ``trigger_model.py`` carrying ``satw(N)`` in the early case it fails on one veto, one late flag and one trigger word.

Not covered: a reset of ``clk_link`` alone, a register write during the refill after a load of defaults, a commit that follows a load of defaults within the refill, ``slot_link_valid`` falling or a jump of ``slot_link`` after the start, and a ``clk_link`` that leads ``clk_proc``.

Timing and size
---------------

Each unit was synthesized and placed alone by ``tests/unit/trigger/ooc.sh <unit> <seed>``, which reads the ECP5 cell library of Yosys for the MULT18X18D instances and runs ``synth_ecp5 -nowidelut`` and ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 160``. LUTs are the ``TRELLIS_COMB`` cells of nextpnr, which include the LUTs of the LUT RAM.

.. list-table::
   :header-rows: 1

   * - Unit
     - Fmax (seed)
     - LUTs (budget)
     - FFs
     - LUT RAM
     - DP16KD (budget)
     - MULT18X18D (budget)
   * - ``timing_calib``
     - 176.8 (1), 174.1 (2), 178.1 (3)
     - 4,999 (5,000)
     - 5,991
     - 135 DPR16X4
     - 0 (4)
     - 14 (14)
   * - ``gather_veto``
     - 200.5 (1), 219.9 (2)
     - 4,447 (7,000)
     - 5,537
     - 141 DPR16X4
     - 0 (0)
     - 0 (0)
   * - ``trigger_out``
     - ``clk`` 181.8, ``clk_link`` 328.1 (1), ``clk`` 184.7, ``clk_link`` 307.9 (2)
     - 843 (2,500)
     - 710
     - none
     - 0 (2)
     - 0 (0)

Fmax is the routed figure of nextpnr in MHz, with the seed in parentheses. These runs are of the units with their arrival registers and with the candidate saturation of the early case. On seed 1 the worst path of ``timing_calib`` (5.66 ns) is in the refill control of the ratio table, from a default mark to its own next value, and that of ``gather_veto`` (4.99 ns) runs from the registered ``halo_tag`` into the enable of the mismatch counter. ``timing_calib`` is 1 LUT under its budget, so a further change to the groups can exceed it. Seed 3 was run for ``timing_calib`` only, and seed 4 for none of them. The ``trigger_out`` row is of the RTL of commit ef62359, which has the ``clk_link`` arrival registers. The version before them, whose link side already sent idle through ``rst_link``, reached ``clk`` 189.6 and ``clk_link`` 246.7 MHz on seed 1 and 185.3 and 271.5 MHz on seed 2 with 832 LUTs and 703 FFs in the same runs of the script. Out of context the unit has no path from the clock block, so these figures do not show the change that matters in the full image. There, the worst ``clk_link`` path of seed 3 of commit 590a546 (8.62 ns, 116.0 MHz) ran from ``phase_bad`` of the right divider check through the gate of ``slot_link_valid``, the slot select of the link side, a 3.05 ns route across the die and the idle select into the shift registers, six LUT levels in all. In the synthesized unit (``synth_ecp5 -nowidelut``) ``slot_link``, ``slot_link_valid`` and ``link_holdover`` now reach only their arrival registers, three LUT levels lie between ``rst_link`` or the synchronized ``rst_proc`` and ``trig_d``, and two between the ``clk_proc`` word registers and ``trig_d``. The idle word is put in with an and-or rather than a select, because the select was mapped to a synchronous reset of the shift registers with an inverting LUT in front, one level more. In the synthesis of the whole image (``scripts/flow.py synth``) the arrival registers are the only loads of the three clock-block signals as well, but ABC maps the flattened idle logic with one more LUT, so four levels lie between ``rst_link``, the synchronized ``rst_proc`` or the idle flag and the shift registers, and three between the word registers and them. There the two synchronizer registers of ``rst_proc`` and the first holdover register of ``halo_link_io`` are merged into the kept copies of ``trigger_out``, because the process of ``halo_link_io`` carries no ``keep``, so one register drives both units.

An earlier ``timing_calib`` reached 162.2, 156.5 and 155.3 MHz on seeds 1 to 3 with 5,196 LUTs and 5,507 FFs, and 158.3 MHz with 5,222 LUTs on seed 1 when run again from the present tree. Its critical path ran from a fabric register through a multiplier used without its internal registers (3.07 ns inside the MULT18X18D and about 3 ns of routing). Both multipliers now use their input and output registers, which also takes their operand registers out of the fabric, and the latency is unchanged. The LUT count came below the budget when the strict greater-than compares of the group pipeline (spike test, rising test, positive ``E``) were written as less-than with swapped operands. Yosys maps ``a > b`` onto a carry chain plus an equality test of every bit, 21 LUTs more than ``b < a`` for 24 bits, and the less-than onto the carry chain alone. That version reached 170.0, 168.3 and 173.1 MHz on seeds 1 to 3 with 4,937 LUTs, its worst paths being the last division step into the early-bin compare and the write address of the group gain tables, which the group now registers on arrival. The netlist holds 14 MULT18X18D, each with ``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK`` set to ``CLK0``.

The transfer of ``word`` from ``clk_proc`` to ``clk_link`` is timed by nextpnr as a path of about 2 ns in the out-of-context run; its bound in the placed image must still be checked against one ``clk_proc`` period less the phase lag.
