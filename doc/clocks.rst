Clocks
======

Every clock of the image comes from one of the four EHXPLLL of the LFE5U-85F. The two left PLLs can feed only the left edge clocks and the two right PLLs only the right ones, so the ADC PLL and the Ethernet PLL sit on the left, and the link PLL and the holdover PLL on the right. No clock is divided in fabric. The clock structure is in ``clock_tree`` (``rtl/clock``), which ``awash_top`` instantiates.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Use
   * - ``bunch_clk_p``
     - 40.079 MHz
     - timing receiver, pin AD1 (``LLC_GPLL0T_IN``)
     - ADC PLL (dedicated input), link PLL and the presence toggle (global net)
   * - ``osc_125``
     - 125 MHz
     - board oscillator, pin C17 (``PCLKT0_0``)
     - Ethernet and holdover PLLs
   * - ``eclk_adc6``, ``eclk_adc7``
     - 240.47 MHz
     - ADC PLL ``CLKOP`` through one ECLKSYNCB per bank
     - IDDRX2F of the ADC and frame lanes
   * - ``clk_proc``
     - 120.24 MHz
     - CLKDIVF of ``eclk_adc6``
     - all processing, ``SCLK`` of the ADC IDDRX2F
   * - ``eclk_link``
     - 240.47 MHz, or 240.38 MHz in holdover
     - ECLKBRIDGECS, then one ECLKSYNCB that feeds banks 2 and 3
     - IDDRX2F and ODDRX2F of the halo and trigger links
   * - ``clk_link``
     - 120.24 MHz, or 120.19 MHz in holdover
     - CLKDIVF of ``eclk_link``
     - link gearboxes, ``SCLK`` of the link cells
   * - ``clk_eth``, ``clk_eth90``
     - 125 MHz, 125 MHz at 90 degrees
     - Ethernet PLL
     - Ethernet port, register master, clock supervisor, RGMII transmit clock (90 degrees)
   * - ``rgmii_rxc``
     - 125 MHz
     - PHY, pin A18 (``PCLKT1_0``)
     - RGMII receive (``clk_rx``, inside ``eth_port``)

PLLs
----

The feedback of every PLL is ``CLKOP`` (``FEEDBK_PATH = "CLKOP"``), so ``CLKOP`` at the ``CLKFB`` input is in phase with the reference at ``CLKI``, and ``CLKOP`` leaves the PLL earlier than the reference arrives by its feedback route. An output's phase is ``CPHASE - (DIV - 1) + FPHASE / 8`` VCO periods after ``CLKOP``. The placement is fixed by a ``BEL`` attribute on each instance. Each instance also carries the loop filter attributes that the Trellis PLL generator (``ecppll``) writes for every configuration (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8, ``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2), because nextpnr writes zero into these words without them. The ADC and link PLLs, whose ``RST`` the supervisor drives, set ``PLLRST_ENA``, as the generators of Trellis and of the vendor do for a used reset port. Neither setting has been compared with the device.

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
     - Reference
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - CLKOP
     - CLKOS
   * - ADC
     - ``EHXPLL_LL``
     - 40.079 MHz, dedicated input
     - 1, 6
     - 480.95 MHz
     - DIV 2, 240.47 MHz, CPHASE 1
     - DIV 12, 40.079 MHz, CPHASE 12 (one VCO period, 2.079 ns late)
   * - Ethernet
     - ``EHXPLL_UL``
     - 125 MHz, global
     - 1, 1
     - 625 MHz
     - DIV 5, 125 MHz, CPHASE 4
     - DIV 5, 125 MHz, CPHASE 5, FPHASE 2 (90 degrees)
   * - Link
     - ``EHXPLL_LR``
     - 40.079 MHz, global
     - 1, 6
     - 480.95 MHz
     - DIV 2, 240.47 MHz, CPHASE 1
     - DIV 12, 40.079 MHz, CPHASE 12
   * - Holdover
     - ``EHXPLL_UR``
     - 125 MHz, global
     - 13, 25
     - 480.77 MHz
     - DIV 2, 240.38 MHz, CPHASE 1
     - DIV 12, 40.064 MHz, CPHASE 12

The holdover frequency is 125 x 25 / 13 = 240.385 MHz, 370 ppm below the link frequency, with a phase detector at 9.615 MHz. The holdover PLL is never reset by the supervisor and stays locked to the oscillator.

Edge clocks and dividers
------------------------

On the left, ``CLKOP`` of the ADC PLL feeds one ECLKSYNCB in bank 6 and one in bank 7, driven by the same ``STOP``. ``clk_proc`` is the CLKDIVF (``DIV = "2.0"``) of the bank 6 edge clock, and it is the ``SCLK`` of the IDDRX2F in both banks.

On the right, the ECLKBRIDGECS selects the link PLL (``SEL`` = 0) or the holdover PLL (``SEL`` = 1). nextpnr places the ECLKSYNCB that follows the bridge on the bridge's own ``BRGECLKSYNC`` site, and its output serves the edge clock of bank 2 and bank 3. A second ECLKSYNCB on the bridge output is rejected by nextpnr because both would need the same site. The bridge is treated as a plain two-input select with no guarantee on its output pulses, so every change of ``SEL`` is made while ``STOP`` holds the edge clock low.

The pairing of PLLs and bridge inputs matters. With the link PLL on ``EHXPLL_LR`` at ``CLK0`` and the holdover PLL on ``EHXPLL_UR`` at ``CLK1`` the edge clock routes on dedicated wires. With the holdover PLL left to the placer, nextpnr reported ``Unable to route edge clock source 'op_h' to pin 'br.CLK1' using dedicated routing``.

Divider phase check
-------------------

A CLKDIVF that starts on the other edge of its edge clock produces the same frequency shifted by one edge-clock period (4.158 ns, two bit periods of the links), which would move the latency. Each side therefore checks its divider against the 40.079 MHz ``CLKOS`` of its own PLL, and the divider is synchronized again until the phase is right. ``divider_check`` (on the divided clock) samples ``CLKOS`` once per cycle. On the right it samples the link and the holdover ``CLKOS`` in two registers and selects between them after the registers, so no logic sits in the sampled path. With the divider started on the right edge, a crossing reads 0, 1, 0 in slots 0, 1 and 2. With the wrong edge it reads 1, 1, 0 and the check raises ``phase_bad``. After 64 crossings without a mismatch it raises ``phase_good``.

``CLKOS`` is one VCO period (2.079 ns, a quarter of a ``clk_proc`` period) later than the bunch clock. The divided clock's rising edges then fall 2.079 ns from every edge of ``CLKOS`` for both divider phases, so no sample is taken near an edge. Without the shift, one of the two phases samples exactly on the edges of ``CLKOS``, both phases can read the same pattern, and the wrong one can be accepted. The testbench shows this (see Verification below). The margin is 2.079 ns on each side, less the setup and hold of the sampling register. The skew between the ``CLKOS`` route to the sampling register and the ``clk_proc`` (or ``clk_link``) insertion delay to the same register must therefore stay within plus or minus 1.5 ns. The bound is derived below and checked on every routed image by the crossing check.

The sync is run by ``divider_sync`` on ``clk_eth``, one per side, in steps of 8 ``clk_eth`` cycles (64 ns):

#. ``STOP`` of the ECLKSYNCB is raised and the check is held in reset.
#. ``RST`` of the CLKDIVF and of the gearing cells is raised. On the right, the bridge select changes here.
#. ``RST`` is released.
#. ``STOP`` is released, the divider starts on the next edge-clock edge.
#. The check runs. ``phase_bad``, or no answer within 4,096 cycles, starts again from step 1.

Which edge the divider starts on depends on when ``STOP`` is released, which is asynchronous to the edge clock, so successive attempts reach both phases. A lock is accepted only when both sides report ``phase_good``. The edge clock stops for three steps (192 ns plus the synchronizers) at each sync.

Skew bound
~~~~~~~~~~

Both paths start at the PLL, so the skew at the sampling register is

``s = d_data - (d_model + d_cell)``

where ``d_data`` is the routed ``CLKOS`` delay to the register's ``M`` input, ``d_model`` the route delay that nextpnr gives on the clock path (PLL to ECLKSYNCB, edge clock buffer, CLKDIVF, DCC and register), and ``d_cell`` everything that it does not model: the ECLKSYNCB, ECLKBRIDGECS, CLKDIVF and DCCA cells and the primary tree from the DCC to the register. Phase error between ``CLKOP`` and ``CLKOS`` of one PLL is taken as zero. The window is 2.079 ns less 0 ns setup and 0.232 ns hold of the ``M`` input (speed 8, Trellis timing database), and plus or minus 1.5 ns leaves 0.35 ns for PLL jitter.

No figure for ``d_cell`` is available to the flow, because neither nextpnr nor the Trellis database has one and no data sheet is part of the project. It is assumed to lie between 1.5 and 3.5 ns. The skew then stays within 1.5 ns for every ``d_cell`` in that range when

``d_model + 2.0 ns <= d_data <= d_model + 3.0 ns``

which is the window that the crossing check applies, with ``d_model`` read from the routed clock path of each run. The arc delays of the routed image of commit f7d8602 (seed 1) give:

.. list-table::
   :header-rows: 1

   * - Register
     - ``CLKOS`` of
     - ``d_data`` (ns)
     - ``d_model`` (ns)
     - Window for ``d_data`` (ns)
     - ``d_cell`` for which the skew holds (ns)
     - Result
   * - ``u_check_proc.sample_main``
     - ADC PLL
     - 4.790
     - 0.400
     - 2.40 to 3.40
     - 2.89 to 5.89
     - not shown
   * - ``u_check_link.sample_main``
     - link PLL
     - 2.836
     - 0.550
     - 2.55 to 3.55
     - 0.79 to 3.79
     - holds
   * - ``u_check_link.sample_alt``
     - holdover PLL
     - 2.577
     - 0.550
     - 2.55 to 3.55
     - 0.53 to 3.53
     - holds

``d_model`` is 0.15 ns from ``CLKOP`` to the ECLKSYNCB, 0.10 ns (left) or 0.05 ns through the bridge and 0.20 ns (right) to the edge clock buffers, and 0.15 ns from the CLKDIVF to the DCC. The global net after the DCC is routed with zero delay. On the right, the placer put both sampling registers beside the divider (tiles X120/Y50 and X121/Y47, the CLKDIVF in X126/Y46), and both routes fall inside the window. On the left it put ``sample_main`` in the middle of the die (X68/Y53), 66 columns from the CLKDIVF (X0/Y46) and 41 rows from the ADC PLL (X2/Y94), so the route is 4.790 ns and the skew exceeds 1.5 ns for any ``d_cell`` below 2.89 ns. The same register routed in 2.201 ns in the place and route of the clock structure alone and in 4.117 ns at commit 7f5fd5e. The flow therefore fixes the three sampling registers before placement (``flow/sites.py``): ``sample_main`` of the left check at X2/Y45 beside its CLKDIVF, ``sample_main`` of the right check at X124/Y45 and its ``sample_alt`` at X124/Y53, lower than the others because the holdover PLL sits at the top right and its route from X124/Y45 was 2.54 ns, 0.01 ns short of its window, in the run of commit 822eef1. In the four routed seeds of commit a78eb0e all three routes are inside their windows (``runs/pnr-12-a78eb0e``, crossing check). ``tests/flow/test_divider_sample.py`` routes the left check alone (ADC PLL, ECLKSYNCB, CLKDIVF, DCC and the sampling register, seed 1): placed freely, the register lands in the middle of the die and the route is 5.03 ns, while beside the divider it is 2.65 ns, inside the window of that design (2.55 to 3.55 ns). The bound still rests on the assumed ``d_cell`` on both sides.

Slots
-----

Slot 0 starts at the rising edge of the bunch clock. ``divider_check`` derives the slot from the sampled pattern. The sample that reads 1 marks slot 1, and the slot counter then runs 2, 0, 1. ``slot_proc`` and ``slot_valid`` go to ``awash_core`` from the left check, ``slot_link`` and ``slot_link_valid`` from the right one. ``slot`` names the slot of the current cycle, and ``slot_valid`` is high from ``phase_good`` until the next sync or mismatch. Because ``phase_good`` is cleared with every mismatch and is never set after one, ``slot_valid`` is that register itself, and both slot outputs leave the check from registers with no gate after them. In holdover the right check uses ``CLKOS`` of the holdover PLL, so ``slot_link`` keeps a crossing-rate rhythm while the bunch clock is away, without a defined relation to any bunch crossing. ``link_holdover`` (synchronized to ``clk_link``) tells ``awash_core`` that the holdover PLL is selected.

``proc_timing`` passes the slot on as ``tm.slot``, one cycle after ``slot_proc``. Unlike the other fields of ``tm``, ``tm.slot`` is not cleared by ``rst_proc`` and keeps counting through it, because the divider it follows does. Units therefore keep registered copies of the slot, loaded one cycle ahead from ``tm.slot``, which equal it in every cycle once the divider has acquired its phase. Each group of loads (a channel, a veto unit, a calibration group, a store) has a copy of its own, so no decode of ``tm.slot`` has to reach across the die within one cycle.

Holdover
--------

While the bunch clock is absent, the bridge selects the holdover PLL, so ``clk_link`` keeps running at 120.19 MHz and the link gearboxes keep sending idle. Each switch stops the edge clock and repeats the right-side divider sync. The switch to holdover happens on every loss (see the reset document for the sequence), and the switch back happens after the ADC and link PLLs have relocked, just before both divider checks.

Lock time-out and retry
-----------------------

After the PLL reset of a recovery, the supervisor waits for the ADC PLL, the link PLL and the jitter cleaner to report lock (see the reset document for the whole sequence). The wait is bounded by a lock time-out counted from the release of the PLL reset. The first attempt of a recovery waits ``FIRST_LOCK_TIMEOUT_US`` (5 ms, a quarter of ``LOCK_TIMEOUT_US`` unless set), and every retry waits ``LOCK_TIMEOUT_US`` (20 ms). The retry time-out exceeds the PLL lock time of the data sheet (15 ms), so a retry is never cut off while the PLL is still within its specified time. The first time-out is shorter than that on purpose. A PLL that would lock between 5 and 15 ms is reset once more and locks in its retry, which costs at most 5 ms, while a PLL that does not lock at the first attempt is retried early enough for the recovery to stay within 300 orbits (see Recovery budget below).

When the time-out is reached, the lock time-out bit of ``STATUS`` is set and the outcome depends on what is missing:

.. list-table::
   :header-rows: 1

   * - At the time-out
     - Action
     - State afterwards
   * - ADC or link PLL unlocked, fewer than ``PLL_RETRIES`` (3) retries made
     - The PLL reset is asserted again for ``PLL_RESET_US`` (2 us) and a new wait of 20 ms starts. The retry is counted in ``PLL_RETRY_COUNT`` and in the retry field of ``STATUS``.
     - PLL reset (2), then PLL wait (3)
   * - ADC or link PLL unlocked, ``PLL_RETRIES`` retries made
     - No further PLL reset. The lock-failed bit of ``STATUS`` is set.
     - lock failed (7)
   * - Both PLLs locked, jitter cleaner unlocked
     - None, because a PLL reset cannot help the cleaner. The wait goes on without a limit.
     - PLL wait (3)

In the lock-failed state the PLL reset stays released and the supervisor keeps waiting for lock, with ``clk_proc`` logic in reset and the link on the holdover PLL. It leaves the state when the ADC PLL, the link PLL and the cleaner report lock (the recovery then goes on with the divider syncs), when the bunch clock is lost again (the next return starts a recovery with a fresh count of retries), or on the restart command. No host action is needed for the first two.

The host reads the outcome in ``STATUS``: the state, the lock time-out bit, the lock-failed bit and the retry field. Both bits are cleared when a recovery passes the lock wait or starts again after a loss. The retry field keeps the retries of the last recovery until the next one starts, and ``PLL_RETRY_COUNT`` counts every retry since the Ethernet PLL locked. A single retry is normal for a PLL that locks late within its specified time, so it does not by itself indicate a fault.

Recovery budget
---------------

Aligned trigger output must resume within 300 orbits of the return of the bunch clock, which is 300 x 3,564 x 24.951 ns = 26.68 ms, with the PLL relock included. The table gives the worst case of a recovery in which the first PLL attempt does not lock and the retry locks at the end of the data-sheet lock time. The PLL lock time is ``t_LOCK`` of the ECP5 and ECP5-5G Family Data Sheet (section sysCLOCK PLL Timing), 15 ms at most. The data sheet is not part of the project and the figure was not checked against its current revision, so it is marked as assumed with the other figures that were not measured on this design.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (ms)
     - Reason
     - Basis
   * - bunch clock steady
     - 1.000
     - the PLLs are started only on a reference that has run without a gap, and a gap restarts the count
     - design choice, ``STABLE_US``
   * - PLL reset
     - 0.002
     - starts the first attempt
     - design choice, ``PLL_RESET_US``
   * - first lock wait
     - 5.000
     - ends an attempt that has not locked
     - design choice, ``FIRST_LOCK_TIMEOUT_US``
   * - PLL reset
     - 0.002
     - starts the retry
     - design choice, ``PLL_RESET_US``
   * - ADC and link PLL lock, in parallel
     - 15.000
     - the retry is allowed the whole lock time, and its time-out of 20 ms never ends it earlier
     - data sheet maximum, assumed
   * - jitter cleaner and ADC serializer lock
     - 0
     - within the PLL lock time
     - board requirement, assumed
   * - bridge switch and both divider checks
     - 0.200
     - one attempt takes about 2 us (four 64 ns steps and 64 crossings), so this allows about 100 attempts
     - design choice
   * - release of ``rst_proc``
     - 21.204
     - end of the supervisor's part
     - sum of the rows above
   * - bunch counter at the next reset
     - 0.089
     - one orbit
     - timing receiver
   * - ADC lane and halo alignment, handshake
     - 1.000
     - allowance for ``awash_core``, which needs about 0.12 ms for the ADC lanes and about 4.5 orbits (0.40 ms) for halo data after the release
     - alignment time of the frontend chapter, short ``clock_stop`` run
   * - output enable at an orbit boundary
     - 0.089
     - one orbit
     - ``trigger_out``
   * - total
     - 22.382
     - 251.7 orbits, 48 orbits (4.30 ms) inside the limit
     -

A recovery whose PLLs lock within 5 ms at the first attempt releases ``rst_proc`` after at most 6.2 ms. Every recovery in which the first or the second attempt locks within the data-sheet time therefore meets the limit. Each further retry adds 20.002 ms, so two retries give 42.4 ms (477 orbits) and three 62.4 ms, and such a recovery exceeds 300 orbits. The limit cannot be met for two retries within the PLL's own figures, because the second retry starts only after two waits and must still be allowed 15 ms: with the first wait cut to zero, the budget would be 1.0 + 2 x 15.0 + 0.2 + 1.18 = 32.4 ms.

``tests/clock/tb_recovery_budget.sv`` runs the supervisor at these times and fails when a recovery with one retry at the full lock time, plus the allowances after the release, exceeds 300 orbits. With the previous waits (a first wait of 20 ms) that recovery took 36.014 ms to the release, 418.2 orbits with the allowances, and the testbench failed.

Supervisor register block
-------------------------

The board block (0x0000) is answered by the supervisor on ``clk_eth`` through four register stages: the request, the decode with a first read stage of four entries chosen by the low address bits, a second read stage, and the answer. Each of the four first-stage groups has its own copy of the low address bits. No ``clk_eth`` path therefore runs from the register master through the supervisor's decode in one cycle, and the answer leaves from registers. The acknowledge comes four cycles after the request, well inside the register master's limit of 16 cycles. A ``COMMAND`` write takes effect two cycles after the request.

Out of context (``python3 scripts/flow.py ooc --top clock_supervisor``, 160 MHz, seed 1) the supervisor reaches 186.9 MHz, with its worst path in the recovery state machine. The previous revision, which decoded and answered in one cycle after the request register, reached 135.2 MHz in the same run, with its worst path from the registered address through the read decode to the answer.

Clock crossings
---------------

Every crossing is made safe by structure, because nextpnr does not honour false-path constraints. The table lists the crossings of the clock units and of ``awash_top``. Crossings inside ``awash_core`` and ``eth_port`` are documented with those units.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Method
     - Bound
   * - bunch clock
     - ``clk_eth``
     - presence toggle
     - two-register synchronizer, edge detection
     - a loss is declared after 32 cycles (256 ns) without a change
   * - PLL locks, ``cleaner_lock`` pin
     - ``clk_eth``
     - levels
     - two-register synchronizers
     - none, levels held for microseconds
   * - ``clk_proc``, ``clk_link``
     - ``clk_eth``
     - ``phase_good``, ``phase_bad``
     - two-register synchronizers
     - none, levels held until the next sync
   * - ``clk_eth``
     - ``clk_proc``
     - ``rst_proc``, check reset
     - ``reset_sync``, asserted at once, released after three ``clk_proc`` edges
     - none
   * - ``clk_eth``
     - ``clk_link``
     - ``rst_link``, check reset
     - ``reset_sync`` fed by a supervisor register, which follows the synchronized lock of the selected PLL, and for ``rst_link`` one more register, so that it changes only at a ``clk_link`` edge
     - none
   * - ``clk_eth``
     - ``clk_link``
     - bridge select to ``link_holdover``
     - two-register synchronizer
     - none
   * - ``clk_eth``
     - edge clocks
     - ``STOP``, CLKDIVF ``RST``, bridge ``SEL``
     - ``STOP`` is taken on the edge clock inside the ECLKSYNCB, ``RST`` and ``SEL`` change only while the edge clock is stopped
     - 64 ns per step
   * - ADC, link and holdover PLL ``CLKOS``
     - ``clk_proc``, ``clk_link``
     - divider phase sample
     - phase-defined sampling, no synchronizer
     - routed skew within plus or minus 1.5 ns (window 2.079 ns), see Skew bound
   * - ``bcr``, ``l1a`` pins
     - ``clk_proc``
     - timing receiver inputs
     - I/O cell register every cycle, the sample of the edge that ``SAMPLE_SLOT`` selects (``proc_timing``)
     - input budget of the interface timing chapter (Timing receiver)
   * - ``cleaner_lock`` pin
     - ``clk_proc``
     - level
     - two-register synchronizer inside ``awash_core``
     - none

Crossing check
~~~~~~~~~~~~~~

``scripts/cdc_report.py`` lists every crossing of a routed image from the routed netlist and the arc delays that the flow records after routing (``crossings.md`` in the run folder). It follows every register, block RAM and I/O cell input back through logic to the registers, pins or PLL outputs that launch it. A synchronous set or reset counts as data, and only an ``ASYNC`` reset counts as a reset input. A block RAM whose two ports run on different clocks is a crossing of its contents. What the netlist shows at the first register is the method: a two-register synchronizer (the first register drives only the second), a single register, logic before the first register, an asynchronous reset input, or a control input of an I/O cell.

Each crossing is then matched by destination register and launching clock to one entry of a table in the script, which names the documented structure and its bound. An entry for block RAM or I/O cells also names the inputs that it accepts, and a crossing that reaches any other input of the same cell matches no entry. A crossing that matches no entry fails, and so does one whose method does not fit its structure. Handshake data also fails when the two-register synchronizer of its request is missing.

.. list-table::
   :header-rows: 1

   * - Structure
     - Method accepted
     - Bound
     - Where
   * - two-register synchronizer
     - two-register synchronizer
     - none
     - levels, requests, acknowledges, reset flags
   * - synchronizer after one gate
     - one logic level before the first register
     - none
     - ``prst_meta``, ``request_meta``, ``int_sync``
   * - two samples that must agree
     - single register
     - none
     - RGMII in-band status
   * - Gray-coded FIFO pointer
     - two-register synchronizer on two or more bits
     - arrival within one period of the receiving clock
     - derandomizer, Ethernet receive FIFO
   * - FIFO memory behind Gray-coded pointers
     - single register after LUT RAM, or a block RAM with its ports on two clocks
     - arrival within one period of the receiving clock (LUT RAM only)
     - contents of the derandomizer bank RAMs (``g_bank[i].u_ram.u_block``, no other input), Ethernet receive FIFO
   * - handshake, held data
     - any, with the request synchronizer present
     - arrival within one period of the receiving clock
     - register bridge
   * - held slot transfer
     - any
     - arrival within one period less 3.0 ns
     - halo and trigger words between ``clk_proc`` and ``clk_link``
   * - reset synchronizer
     - asynchronous reset input
     - none
     - ``reset_sync`` chains and their outputs
   * - divider phase sample
     - single register
     - ``CLKOS`` route within the window of the skew bound
     - ``u_check_proc``, ``u_check_link``
   * - gearing reset while the edge clock is stopped
     - I/O cell control
     - arrival within 64 ns (one sync step)
     - ``RST`` (``LSR`` of the I/O logic) of the ADC, halo and trigger gearing, no other input
   * - delay line step
     - I/O cell control
     - none, the DELAYF has no clock
     - ``LOADN``, ``MOVE`` and ``DIRECTION`` of the six halo input cells from ``clk_proc``, no other input

The check also judges every reset net that is asserted asynchronously from another domain and reaches a register through logic. Such a net is the output of a register whose ``ASYNC`` reset is driven from another clock, a pin or a PLL, or of a reset synchronizer stage (set by its reset, fed by a constant or the stage before it) behind such a register. This covers every ``reset_sync`` stage and output, the unit resets inside ``awash_core`` included. The rising edge of the net can fall anywhere in the cycle of the register's own clock, so through logic it can split a take between the bits of a register or leave a flip-flop metastable. A register of any clock other than the one that sets the net may take it on an asynchronous reset input, or on a data, enable or synchronous reset input with no logic before it. A path through one or more LUTs into a data, enable or synchronous reset input passes only when it is masked or matches a row of the script's table, and ``crossings.md`` lists every such path with its net, the register of the net, the domain that sets it, the destination register and the verdict. Other registers that are reset asynchronously by such a net (the timing broadcast ``tm``, for example) are not followed, because that would reach most of the image.

A path is masked when the destination input cannot follow the net while every plain register of the destination clock that takes the net (its data input is the net itself, with no logic, enable or reset) still holds 0, which is its value before the rise reaches it. The check evaluates the LUTs between the net, those registers and the input in three values, with the net unknown, the registers at 0 and the other inputs of the cone at every combination of 0 and 1, and the input must come out known in every combination. The three values also reject two paths of the net that cancel each other logically but can glitch while it rises. The register of the net must be clocked by the destination clock, so that the release falls at an edge of that clock. A cone with more than 16 other inputs, or with a cell that the check cannot evaluate (a carry chain, a LUT RAM or any other cell than a LUT), fails. The form that passes takes ``rst && rst_q`` where the logic took ``rst``, with ``rst_q <= rst``. The first edge after the rise then acts as if no reset had come, every later edge sees the reset, and the release still follows ``rst`` at its own edge (resets chapter, Deviations). The argument needs the net to stay low for a whole cycle of the destination clock before it rises again, and a reset asserted again within a cycle of its release is not covered.

A row of the table names the reset net by the register that drives it, the destination registers by an exact name pattern and the inputs that it accepts (data, enable, synchronous reset), with a reason. Nothing else matches a row, and a row that matches no path fails. A row is allowed only for control state that the same reset clears, so that a torn or metastable value lasts at most one cycle, and whose value in that cycle can neither reach a register that the reset does not clear nor leave the domain. The script's table has no rows, because every such path of the present RTL is masked, as follows:

.. list-table::
   :header-rows: 1

   * - Reset net
     - Destination registers
     - Masked by
   * - ``rst_proc``
     - the ``clk_proc`` half of the register bridge (state, quiet count, request, answer and wait registers), and through its request the request, select, busy and answer registers of ``reg_decode``
     - ``rst_proc_q`` of the bridge
   * - ``rst`` of ``reg_decode``
     - request registers of the ten blocks, answer registers, busy flag and time-out
     - ``rst_q`` of ``reg_decode``
   * - ``rst`` of ``param_commit``
     - commit state, sequence number, drain count, register answer and ``load_defaults``
     - ``rst_q`` of ``param_commit``
   * - ``rst`` of ``proc_timing``
     - ``BCR_OFFSET`` and ``SAMPLE_SLOT``
     - ``rst_q`` of ``proc_timing``
   * - ``rst`` of ``halo_links``
     - register request, answer and write flags, register answer
     - ``rst_q`` of ``halo_links``
   * - ``rst`` of ``readout``
     - ``busy_hold``, ``capture_restart`` and the readback of ``STATUS``
     - ``rst_accept`` and ``rst_regs``
   * - ``rst_rx``
     - frame state, held byte, FIFO write and entry of ``eth_rx_mac``
     - ``rst_rx_q`` of ``eth_rx_mac``

The routed images of commit ed53029 (``runs/pnr-27-ed53029``, four seeds, static placer, router2, no allow-fail option) give 87 such paths into 76 destination registers on every seed: 87 masked, none matched to a row, none failing. ``tests/flow/test_cdc_report.py`` plants a path of each input kind, an unmasked and a masked enable, a masking register with an enable and one of another clock, two cancelling paths, a cone of 17 other inputs and a carry chain in the cone on small netlists, and each fails or passes as above. A row for ``busy_hold`` of ``readout`` accepts that register there, and rejects ``busy_hold_copy`` on the same path, the enable of ``busy_hold``, and a second row that matches nothing.

Arrival is the routed delay plus 0.395 ns clock-to-output and 0.180 ns per logic level, the worst speed-8 figures of the Trellis timing database. The 3.0 ns taken from the held slot transfers is an assumed phase between ``clk_proc`` and ``clk_link``. The routed clock paths give a lag of ``clk_link`` of about 5.6 ns instead (see Phase of clk_link below), which leaves the transfers from ``clk_link`` to ``clk_proc`` less than the check allows. The check does not see the protocol around a crossing, such as the data of a handshake being held while the request travels, which the unit documents and testbenches cover.

The routed images of commit ed53029 (``runs/pnr-27-ed53029``, four seeds, static placer, router2, no allow-fail option) give 159 crossings of 496 bits on every seed, all of them matched, and 93 checked against a bound, all inside it. The table gives, for each structure with an arrival bound, the largest arrival on each of seeds 1 to 4 and the register of the largest. ``scripts/cdc_report.py`` writes the full list for every run (``crossings-seed<N>.md`` of ``make full``).

.. list-table::
   :header-rows: 1

   * - Structure
     - Bits
     - Largest arrival on seeds 1 / 2 / 3 / 4 against its bound (ns)
   * - held slot transfer, ``clk_proc`` to ``clk_link``
     - 80
     - 3.87 / 3.71 / 2.84 / 2.90 of 5.32 (trigger link word ``rest``)
   * - held slot transfer, ``clk_link`` to ``clk_proc``
     - 114
     - 2.13 / 1.53 / 2.14 / 1.65 of 5.32 (halo receiver ``word``)
   * - handshake, held data, ``clk_proc`` to ``clk_eth``
     - 35
     - 2.23 / 2.23 / 2.44 / 2.10 of 8.00 (bridge ``tag_match``)
   * - handshake, held data, ``clk_eth`` to ``clk_proc``
     - 69
     - 1.64 / 1.82 / 1.54 / 1.80 of 8.32 (bridge ``proc_wdata``)
   * - Gray-coded FIFO pointers, derandomizer
     - 30
     - 1.57 / 1.18 / 1.58 / 1.16 of 8.32 and 8.00
   * - Gray-coded FIFO pointers, receive FIFO
     - 10
     - 1.36 / 1.86 / 1.39 / 1.33 of 8.00
   * - FIFO memory behind Gray-coded pointers, receive FIFO
     - 11
     - 0.51 on every seed, of 8.00
   * - gearing reset while the edge clock is stopped
     - 38
     - 6.35 / 6.18 / 6.70 / 6.47 of 64.00 (ADC lane I/O cells)

The bound of the held slot transfers from ``clk_link`` to ``clk_proc`` assumes the phase of 3.0 ns. With the lag that the routed clock paths give (Phase of clk_link below) they have 2.57 ns, and the largest arrival above leaves 0.43 ns of it on seed 3 and 0.44 to 1.04 ns on the other seeds for the cell delays, phase error and jitter that no tool models.

Phase of clk_link
~~~~~~~~~~~~~~~~~

The two crossing-rate clocks come from two PLLs on one reference, and nothing in the design aligns them with each other. Each PLL puts ``CLKOP`` at its ``CLKFB`` input in phase with the bunch clock at its ``CLKI`` input, and each divider check puts its slot 0 on the ``CLKOS`` edge of its own PLL, which carries the same shift. The phase of ``clk_link`` against ``clk_proc`` at their registers is therefore

``lag = (r_link - f_link) - (r_adc - f_adc) + (m_link - m_adc) + (c_link - c_adc) + (p_link - p_adc)``

with ``r`` the route from the bunch clock buffer to ``CLKI``, ``f`` the feedback route from ``CLKOP`` to ``CLKFB``, ``m`` the modelled path from ``CLKOP`` to the register (``d_model`` of the skew bound), ``c`` the cell and tree delays that nextpnr does not model (``d_cell``) and ``p`` the static phase error of the PLL. The routed images of commit 7e392c5 (``runs/pnr-18-7e392c5``) give:

.. list-table::
   :header-rows: 1

   * - Term
     - ADC PLL, ``clk_proc`` (ns)
     - Link PLL, ``clk_link`` (ns)
     - Source
   * - ``r``, reference route
     - 0.250, dedicated input
     - 5.552 to 5.782 (seeds 2, 4, 1, 3), general routing across the die
     - routed arcs
   * - ``f``, feedback route
     - 0.718
     - 0.651
     - routed arcs, every seed
   * - ``CLKOP`` after the bunch clock buffer, ``r - f``
     - -0.468
     - 4.901 to 5.131
     -
   * - ``m``
     - 0.40
     - 0.55, through the bridge
     - routed arcs (Skew bound)
   * - ``c``
     - 1.5 to 3.5
     - 1.5 to 3.5, with the ECLKBRIDGECS in addition
     - assumed
   * - ``p``
     - not known
     - not known
     - assumed equal

With equal ``c`` and ``p`` on both sides, ``clk_link`` lags ``clk_proc`` by 5.52 to 5.75 ns. The reference of the link PLL is not promoted to a global net in these images, so ``r_link`` is whatever the router gives a net from the left edge to the right PLL, and it moves with placement and routing. The bridge cell on the right adds to ``c_link`` only, so the lag is more likely larger than smaller. The 3.0 ns of the crossing check is therefore not derived and is kept as an assumption, which this derivation does not support.

What the lag breaks:

- The transfers from ``clk_link`` to ``clk_proc`` (the halo receivers' word, offset and detection results, launched at the end of link slot 0 and taken at the end of proc slot 1) have one ``clk_proc`` period less the lag, 8.317 - 5.75 = 2.57 ns at the largest modelled lag, before ``c``, ``p`` and jitter. The largest arrivals of ``make full`` of commit a042d6b are 2.15, 1.61, 1.94 and 2.07 ns on seeds 1 to 4 (``det_any``, ``det_offset``, ``word`` of one receiver), which leaves 0.42 to 0.96 ns for the cell, phase error and jitter terms. The crossing check accepts up to 5.32 ns. A lag beyond one period less the arrival takes a word in change or the word of the crossing before.
- The transfers from ``clk_proc`` to ``clk_link`` (trigger word, halo link words) tolerate a lag of up to one ``clk_proc`` period (see the trigger chapter), so the derived lag is within their bound and the 5.32 ns that the check applies to them is conservative for a lagging ``clk_link``.
- A ``clk_link`` that leads ``clk_proc`` is covered by no bound. With the routes above it would need ``c_adc`` to exceed ``c_link`` by more than 5.5 ns.

Two changes would remove the dependence: a link reference that reaches the PLL with a known delay, or a link PLL whose ``CLKOP`` is advanced by whole VCO periods against its feedback, which needs a feedback output other than ``CLKOP``. Neither has been made. Until then the crossing check should apply one ``clk_proc`` period less the largest routed lag and an allowance for ``c`` and ``p`` to the transfers from ``clk_link`` to ``clk_proc``.

Unchecked paths
~~~~~~~~~~~~~~~

No tool of the flow checks the paths below. Each is bounded elsewhere, by structure, by an assumed figure or by a check of the routed arcs.

.. list-table::
   :header-rows: 1

   * - Path
     - Why no tool checks it
     - Where it is bounded
   * - hold and setup between ``clk_proc``, ``clk_link`` and ``clk_eth``
     - the clocks are unrelated for nextpnr, and it has no false-path or multicycle constraint
     - by structure and the arrival bounds of the crossing check (Crossing check), with the phase of ``clk_link`` assumed (Phase of clk_link)
   * - phase of ``clk_link`` against ``clk_proc``
     - nextpnr does not model clock insertion, PLL compensation or the bridge
     - derived above from routed arcs, cell delays assumed
   * - ``bcr`` and ``l1a`` at their I/O registers
     - the LPF has no input delay constraints
     - interface timing chapter (Timing receiver), with the I/O register placement read from the routed arcs
   * - ADC, halo and trigger lanes, RGMII, MDIO, ``busy`` at the pins
     - as above
     - interface timing chapter, run-time eye scans for the serial lanes
   * - divider phase sample (``CLKOS`` into the check registers)
     - the launching clock is a PLL output that nextpnr does not relate to the divided clock
     - Skew bound, applied by the crossing check to the routed ``CLKOS`` route, ``d_cell`` assumed
   * - skew of the primary and edge clock trees inside one domain
     - routed with zero delay
     - the shortest same-clock arc leaves 0.41 ns (Hold check), not compared with a tree skew figure
   * - ``STOP``, CLKDIVF ``RST`` and bridge ``SEL`` from ``clk_eth``
     - control inputs of clock cells
     - sync steps of 64 ns, crossing check (gearing reset)
   * - ``bunch_toggle``, clocked by the bunch clock over general routing (6.6 to 7.1 ns)
     - a fabric register on the reference net
     - only its changes are counted, through a two-register synchronizer on ``clk_eth``
   * - PLL configuration (loop filter, reset enable, lock time)
     - no tool relates the settings to the device
     - settings of the Trellis PLL generator, lock time assumed (Recovery budget)

Hold check
----------

nextpnr-ecp5 0.11.1 checks hold in its final timing analysis, on register inputs only, for launch and capture on the same clock or on two related clocks (clocks reached through logic from one common driver). It uses the minimum clock-to-output and cell delays, the routed data delay and the routed clock arrival, and a violation fails the run unless ``--timing-allow-fail`` is given. Every register clock of this image is a global net routed with zero delay, and no two clocks are related, so the check covers same-clock paths with no skew. ``tests/flow/test_hold_design.py`` routes a small design with a clock delayed through eight LUTs and shows that the check reports a violation between related clocks and fails the run. It also shows that nextpnr flags only one direction of such a pair, so a count of zero is not a margin.

``make full`` reports, for every seed and clock, the violations of that check and the shortest routed arc from a flip-flop to a flip-flop data input of the same clock. That arc plus the minimum clock-to-output of the Trellis timing database (0.33 ns) less the hold time that nextpnr applies to the ``M`` input (0.23 ns) is the margin left for clock skew. In the routed image of commit f7d8602 (seed 1) nextpnr reports no hold violation, and the shortest arc is 0.310 ns in every clock domain, which leaves 0.41 ns for skew on the global nets. Skew of the primary tree, hold between clocks and hold at the I/O registers are not checked by any tool of the flow (see Unchecked paths).

I/O cells
---------

Every ADC and frame lane passes a DELAYF and an IDDRX2F on its bank's edge clock with ``SCLK`` = ``clk_proc``. The six halo inputs pass a DELAYF and an IDDRX2F on ``eclk_link`` and ``clk_link``, and the halo and trigger outputs use ODDRX2F on the same clocks. ``awash_core`` drives ``LOADN``, ``MOVE`` and ``DIRECTION`` of every DELAYF and reads ``CFLAG``. Bit ``n`` of ``adc_q[i]`` and ``halo_q[k]`` is ``Qn`` of the IDDRX2F, so bit 0 is the earliest bit on the wire. Bit ``n`` of ``halo_d[k]`` and ``trig_d[k]`` drives ``Dn`` of the ODDRX2F, so bit 0 is sent first. ``RST`` of the gearing cells follows the CLKDIVF reset of their side, and ``ALIGNWD`` is tied low. The RGMII cells are inside ``eth_port``, and ``awash_top`` only passes the pins and builds the MDIO tristate.

Simulation models
-----------------

``rtl/sim/ecp5`` holds behavioral models of every ECP5 primitive that ``awash_top`` uses, with the cell, port and parameter names of the Yosys ECP5 library. They are for simulation only, compile in Verilator 5 (``--timing``) and Icarus (``-g2012``), and carry ``timescale 1ns / 1ps``. The RTL files carry no timescale, so Verilator needs ``--timescale 1ns/1ps``. The figures below are assumed where marked, because the models were not compared with silicon.

.. list-table::
   :header-rows: 1

   * - Cell
     - Behavior
   * - DELAYF
     - 128 taps of 25 ps (assumed), 0 to 3.175 ns. ``LOADN`` low loads ``DEL_VALUE`` and holds it. Each falling edge of ``MOVE`` with ``LOADN`` high moves one tap, up (more delay) for ``DIRECTION`` = 0 and down for 1, and stops at 0 and 127. ``CFLAG`` is high while the tap count is at the end of its range in the direction of the last move (127 moving up, 0 moving down). The delay is a transport delay, so pulses shorter than the delay pass.
   * - IDDRX2F
     - ``D`` is taken on both ``ECLK`` edges. Four bits complete at the falling ``ECLK`` edge that finds ``SCLK`` low and appear on ``Q0`` to ``Q3`` at the next rising ``SCLK`` edge, ``Q0`` first in time. ``ALIGNWD`` high at a rising ``SCLK`` edge delays the word boundary by one bit (assumed). ``RST`` clears the outputs.
   * - ODDRX2F
     - The word written on a rising ``SCLK`` edge is taken at the next falling ``ECLK`` edge, held one ``SCLK`` period and sent ``D0`` first from the following rising ``ECLK`` edge. ``RST`` holds ``Q`` low.
   * - IDDRX1F, ODDRX1F
     - ``Q0`` is the bit of the rising ``SCLK`` edge and ``Q1`` the bit of the following falling edge, both presented on the next rising edge. ``D0`` is sent while ``SCLK`` is high and ``D1`` while it is low, one period after they are taken.
   * - EHXPLLL
     - Measures the reference period over ``CLKI_DIV`` reference periods and runs ``CLKFB_DIV`` x ``CLKOP_DIV`` VCO periods in that time, re-timed at every such reference edge, with the output dividers and phases of the parameters (``FPHASE`` in eighths of a VCO period). ``LOCK`` rises after 20 us of steady reference (plusarg ``+ecp5_pll_lock_ns=N``) and falls when the reference period moves by more than 0.5 % or two periods pass without an edge. The VCO then runs on at its last period. ``RST`` stops the outputs and clears ``LOCK`` only with ``PLLRST_ENA = "ENABLED"``, and ``STDBY`` does the same whatever ``STDBY_ENABLE`` says (assumed, so that a design depends on neither reading of the two enables). Both restart at the next reference edge after release and lock again after the lock time. Feedback is assumed to be ``CLKOP``, and the dynamic phase ports are ignored.
   * - ECLKSYNCB
     - ``STOP`` is taken on the falling ``ECLKI`` edge, so ``ECLKO`` stops and starts low.
   * - ECLKBRIDGECS
     - plain select by ``SEL``, with no pulse guarantee (assumed, so the design stops the edge clock around every change)
   * - CLKDIVF
     - ``DIV = "2.0"`` only. The first rising ``CDIVX`` edge follows the first rising ``CLKI`` edge after ``RST`` falls. ``ALIGNWD`` high holds ``CDIVX`` for one more ``CLKI`` period (assumed).

Verilator 5.046 evaluates ``$realtime * 1000.0`` with the integer time. The models pass ``$realtime`` through a ``real`` variable first. An intra-assignment delay in Verilator is not a transport delay, so DELAYF keeps its pending edges in a queue.

Place-and-route of the clock structure
--------------------------------------

The clock structure was placed and routed with the real ``eth_port`` and with ``awash_core`` replaced by a stand-in, kept outside the repository, that loops its I/O cells, to confirm the routes that the plan depends on. The commands were::

    yosys -p "read_slang --empty-blackboxes <yosys>/ecp5/cells_bb.v <sources> --top awash_top;
              hierarchy -top awash_top; synth_ecp5 -top awash_top -json awash_top_clocks.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json awash_top_clocks.json \
        --lpf constraints/awash_top.lpf --placer static --seed 1 --post-route tests/clock/clock_skew.py \
        --textcfg awash_top_clocks.config --report report.json
 The run finished normally. The four PLLs sit in the ``PLL0_LL``, ``PLL0_UL``, ``PLL0_LR`` and ``PLL0_UR`` tiles. The left edge clocks were promoted to ECLK0 of banks 6 and 7, the bridge output to ECLK0 of banks 2 and 3 through ``BRGECLKSYNC0``, and every edge clock source was routed on dedicated wires. The bunch clock reached the ADC PLL from its dedicated pin and the link PLL and the toggle register over a global net, and the oscillator reached both oscillator PLLs. In the full images of commit 7e392c5 the bunch clock net to the link PLL and the toggle register is not a global net but general routing (see Phase of clk_link).

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint
     - Achieved
   * - ``clk_proc``
     - 120.25 MHz
     - 188.18 MHz
   * - ``clk_link``
     - 120.25 MHz
     - 288.27 MHz
   * - ``clk_eth``
     - 125 MHz
     - 160.88 MHz
   * - ``rgmii_rxc``
     - 125 MHz
     - 268.10 MHz

The post-route script reads the routed delay from each ``CLKOS`` to its sampling register: 2.201 ns for the ADC PLL, 2.500 ns for the link PLL and 2.761 ns for the holdover PLL. nextpnr reports 0.000 ns for the global clock nets at the same registers, because it does not model the insertion delay of the edge clock, the CLKDIVF and the global tree. The skew bound of the phase check is therefore not yet verified. It needs the insertion delay of ``clk_proc`` and ``clk_link`` from a timing model that has it.

Timing constraints
------------------

The LPF gives ``FREQUENCY`` constraints on the three clock pins (40.079 MHz, 125 MHz, 125 MHz) and on the nets ``clk_proc`` and ``clk_link`` (120.24 MHz each). nextpnr derives the PLL outputs and the edge clocks from the pins. Without the net constraint it would derive ``clk_link`` from the holdover input of the bridge, at 120.19 MHz.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Testbench
     - What it shows
     - Result
   * - ``tests/clock/tb_divider_phase.sv``
     - Both dividers restarted 24 times each with the controller clock shifted, so that they start on both edge-clock edges. Every start on the wrong edge is rejected, every accepted lock puts slot 0 on the bunch clock edge.
     - Verilator: 24 right-edge and 23 wrong-edge starts per side, all 23 rejected, pass. Icarus: 24 and 28, all 28 rejected, pass.
   * - the same with ``+define+NO_SHIFT``
     - ``CLKOS`` without the quarter-period shift
     - fails as intended: the wrong edge is accepted (Icarus, 24 wrong-edge starts, 0 rejected)
   * - ``tests/clock/tb_clock_recovery.sv``
     - the whole ``clock_tree`` on scaled times, loss and return of the bunch clock, late and missing cleaner lock, reset commands, ``clk_link`` watched for gaps and short pulses, and a stop of the oscillator for 20 us, during which ``rst_eth`` and ``rst_proc`` must be asserted and neither slot valid, followed by a recovery without a command
     - see the reset document. It fails with ``STDBY`` of the Ethernet PLL tied high (no ``clk_eth``) and with the check reset of ``divider_sync`` cleared in reset (slots stay valid while the oscillator is stopped)
   * - ``tests/clock/tb_proc_timing.sv``
     - ``proc_timing`` alone: bunch-counter resets, lock and mismatch count, accepts, orbit count, register block, and for every ``SAMPLE_SLOT`` the pins driven 4.5 ns before and 3.5 ns after the ``clk_proc`` edge that starts their crossing. The crossing number and the accept must act in the same crossing for both, three crossings after the pin crossing at 0 and two at 1 to 3. The crossing fields may change only where a crossing starts, with ``xnum`` one higher.
     - pass in both simulators. The capture that sampled at the edge ending the pin crossing fails it (bunch-counter reset and accept a crossing early with the pins 4.5 ns early), and so does a crossing start taken in the wrong cycles
   * - ``tests/clock/tb_lock_retry.sv``
     - the supervisor alone on scaled times (20 us stable, 50 us first wait, 200 us time-out, 30 us PLL lock): a first PLL attempt that does not lock, PLLs that never lock, a late lock in the lock-failed state, a new loss from that state, a missing cleaner alone, and ``rst_link`` against the lock of each PLL. Every reset output must change only at a ``clk_eth`` edge, and every register answer must come four cycles after its request.
     - pass in both simulators. The supervisor of the previous revision fails it with 23 errors in Icarus (one PLL reset instead of two and four, ``rst_link`` changing between ``clk_eth`` edges, answers after two cycles), and a supervisor that gives up one retry early fails it with 4 errors.
   * - ``tests/clock/tb_recovery_budget.sv``
     - the supervisor alone at its real times: PLLs at the data-sheet lock time, early PLLs with a late cleaner, a first attempt that never locks, a cleaner that never locks (see Recovery budget and the reset document)
     - pass in both simulators; with a first wait of 20 ms it fails at 418.2 orbits
   * - ``tests/clock/tb_ecp5_io.sv``
     - ODDRX2F, DELAYF and IDDRX2F models in a loop
     - pass in both simulators
   * - ``tests/clock/tb_delayf_taps.sv``
     - the DELAYF model at every tap, with pulses shorter than the delay
     - every tap exact to 0.5 ps in both simulators; an intra-assignment model fails it at 123 taps in Verilator

The commands are in ``tests/clock/run.sh``.
