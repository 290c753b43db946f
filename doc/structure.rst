Design structure
================

The image is one top level, ``awash_top``, that holds the I/O cells, the four PLLs, the edge clocks and dividers, the clock supervisor and two blocks: ``awash_core``, which contains all processing on ``clk_proc`` and the link gearboxes on ``clk_link``, and ``eth_port``, which contains the Ethernet port on ``clk_eth`` and ``clk_rx`` and the register bridge to ``clk_proc``. Shared types and sizes are in ``awash_pkg``. Default parameter values are in ``awash_defaults_pkg``, which is generated from the model.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Directory
     - Function
   * - ``awash_top``
     - ``rtl/top``
     - pins, I/O cells, PLLs, edge clocks, dividers, divider phase check, resets
   * - ``clock_tree``
     - ``rtl/clock``
     - PLLs, edge clocks, dividers, divider phase checks, reset synchronizers and the supervisor, as one block under ``awash_top``
   * - ``clock_supervisor``
     - ``rtl/clock``
     - bunch-clock loss and recovery on ``clk_eth``, PLL resets, bridge select
   * - ``proc_timing``
     - ``rtl/clock``
     - bunch counter, orbit count, slot strobes, sampling of the bunch-counter reset and accept inputs
   * - ``param_commit``
     - ``rtl/core``
     - shadow and active parameter sets, commit, copy back
   * - ``reg_decode``
     - ``rtl/core``
     - block decode of the ``clk_proc`` register bus, acknowledge time-out
   * - ``adc_frontend``
     - ``rtl/frontend``
     - ADC lane receiver and aligner
   * - ``pedestal_baseline``
     - ``rtl/frontend``
     - pedestal, per-crossing baseline, saturation, per-orbit ADC sums
   * - ``filter_bank``
     - ``rtl/frontend``
     - matched filters ``E``, ``Et`` and ``Ed``
   * - ``timing_calib``
     - ``rtl/trigger``
     - gain, timing bin, shape test, crossing selection
   * - ``halo_links``
     - ``rtl/trigger``
     - halo encode, transmit, receive, align, decode and handshake
   * - ``gather_veto``
     - ``rtl/trigger``
     - gather crossbar and seven veto units
   * - ``trigger_out``
     - ``rtl/trigger``
     - tile sum, trigger word and trigger links
   * - ``readout``
     - ``rtl/readout``
     - latency buffer, accept queue, event builder, derandomizer, busy, capture
   * - ``eth_port``
     - ``rtl/eth``
     - RGMII, MAC, ARP, UDP register and readout services, register master and bridge

Every module is in a file of its own name. On the serial lanes, bit ``n`` of ``adc_q`` and ``halo_q`` is output ``Qn`` of the IDDRX2F, so bit 0 is the earliest bit received, and bit ``n`` of ``halo_d`` and ``trig_d`` drives input ``Dn`` of the ODDRX2F, so bit 0 is sent first. Simulation models of the ECP5 primitives are in ``rtl/sim/ecp5``. Synthesis reads only ``DP16KD.v`` of them, as a black box for its port list, because the block RAMs of the baseline tables are instantiated directly.

Crossing-rate buses
-------------------

A crossing-rate bus is written on the clock edge that starts slot 0, where ``tm.first`` is asserted in the cycle before, and held through slots 0, 1 and 2. Its tag names the crossing of the data. A unit that time-shares hardware over the three slots still presents whole crossings at its ports. Each unit keeps its latency in crossings constant from the release of ``rst_proc``, whatever its inputs and parameters, and states it in the latency table.

Timing and reset distribution
-----------------------------

``proc_timing`` drives the crossing timing ``tm`` (slot, bunch counter, orbit count, crossing 0 and lock flags) and, one cycle ahead of it, ``tm_early``. No unit reads ``tm`` or ``rst_proc`` directly. Each ``clk_proc`` unit of ``awash_core`` has a ``timing_copy`` of its own, which registers ``tm_early`` and the parameter-set control, so every unit sees ``tm`` in the same cycle as the shared one, from flip-flops placed near it. A unit that needs the timing later sets ``DELAY`` of its copy (the ``TM_DELAY_*`` parameters of ``awash_core``) instead of delaying decodes of its own. Each unit also has its own two-stage reset synchronizer behind ``rst_proc`` (``rst_unit``), so that no reset net spans the die and every unit leaves reset in the same cycle.

Each timing copy and each per-block request register of ``reg_decode`` is a process of its own. Yosys drops ``keep`` on a process that writes an unpacked array in a loop and then merges equal registers, which in the images up to commit 7119a6a had left one timing copy for all units and one request register for all blocks. ``make test`` checks in the synthesized image that the copies are separate flip-flops.

The copy of ``tm`` is cleared with its unit's reset, as the shared ``tm`` is, so a unit in reset never holds a stale crossing number or lock flag. The slot field is not cleared and runs on through reset, like the divider it follows. The parameter-set control is not reset.

Register bus
------------

The register bus of each domain carries one request at a time. A request is a one-cycle ``req`` with ``we``, a 32-bit byte address and 32-bit write data. The addressed block answers with a one-cycle ``ack``, a 2-bit status and read data, at most 12 cycles after the request. ``reg_decode`` passes a request to the block selected by ``addr[31:16]`` (block ``i`` of ``clk_proc`` sits at ``0x0100 + i``) and answers a decode error itself for an unused block or a block that does not answer in time. ``addr[1:0]`` is ignored. On ``clk_proc``, ``reg_decode`` passes the request through two registers, the second one per block, and each block's answer through a register per block, a register after the select of the answering block and its own answer register, because the blocks lie across the die. Each block keeps its own flag of the select, loaded with the select register, and the answers meet in an and-or of the flagged block's answer. This adds five cycles, so the decoder answers a decode error 21 cycles (``REG_ACK_TIMEOUT`` plus 5) after a request that no block acknowledges.

.. list-table::
   :header-rows: 1

   * - Status
     - Code
     - Meaning
   * - OK
     - 0
     - done
   * - Decode error
     - 1
     - no register at this address, or a write to a read-only register
   * - Retry
     - 2
     - a write to a parameter set while a commit is pending
   * - Domain down
     - 3
     - given by the bridge when ``clk_proc`` is in reset or absent

Answer bounds
~~~~~~~~~~~~~

``reg_decode`` takes a block's answer if its ``ack`` is high at most 16 cycles (``REG_ACK_TIMEOUT``) after the cycle in which the block's ``req`` is high. An answer that comes later is lost behind the decode error of the time-out. Every ``clk_proc`` block therefore answers after a fixed number of register stages, and the table gives the worst case of each, counted from the cycle of its ``req`` to the cycle of its ``ack`` and read from its answer path in the RTL. The longest is the baseline table read of ``pedestal_baseline`` with 12 cycles, which leaves 4 cycles to the decoder's limit.

.. list-table::
   :header-rows: 1

   * - Block
     - Unit
     - Answer path
     - Bound
   * - ``0x0100``
     - ``proc_timing``
     - answer register
     - 1
   * - ``0x0101``
     - ``adc_frontend``
     - input register, request register, three read stages, answer register (1 + 1 + 3 + 1)
     - 6
   * - ``0x0102``
     - ``pedestal_baseline``
     - Registers and sums take the input register, the request register, three answer stages and the answer register (6). A baseline table read takes the input and request registers (2), the start of the read (1), the count to 5 (4), one more cycle when that count falls in slot 1 of the control ring (1), then the take, late and final stages and the answer register (4), so 2 + 1 + 4 + 1 + 4.
     - 12
   * - ``0x0103``
     - ``filter_bank``
     - Writes and other registers take the input, request and answer registers (3). A coefficient read takes the input register, the read address, the image memory, its output register and the answer register (5).
     - 5
   * - ``0x0104``
     - ``timing_calib``
     - request, decode, pick, answer (the answer register drives ``ack``)
     - 4
   * - ``0x0105``
     - ``halo_links``
     - request, answer, answer register. The counter sequencer yields the memory to the request, so the read never waits.
     - 3
   * - ``0x0106``
     - ``gather_veto``
     - request, decode, pick, answer (the answer register drives ``ack``)
     - 4
   * - ``0x0107``
     - ``trigger_out``
     - request, decode, answer (the answer register drives ``ack``)
     - 3
   * - ``0x0108``
     - ``readout``
     - two request registers and the answer register. The capture memory is read with the request and registered in its blocks.
     - 3
   * - ``0x0109``
     - ``param_commit``
     - answer register
     - 1

The top-level testbench binds a checker to ``reg_decode`` (``reg_answer_check`` in ``tests/tb/tb_dut.sv``) that stops the run when a block answers later than its bound, and the ``block_bounds`` case of ``tb_reg_decode`` runs each block at every delay up to its bound under the same check. A change that lengthens an answer path must update this table and both checkers.

Parameter sets
--------------

Processing parameters (pedestals, saturation code, coefficients, gains, timing-bin ratios, thresholds and halo tables) exist in two sets. A write goes to the shadow set and a read returns the shadow set. A write of a new sequence number to the commit register makes the pending flag rise. At the start of the next crossing 0, ``param_ctl.active`` changes, so that crossing and all later ones carry the other set in their tags, and each unit reads the set named by the tag of the data it is working on. After 32 crossings every crossing of the old set has left the pipeline, so ``param_ctl.copy_start`` pulses and every unit copies its active set into its shadow set. ``param_commit`` clears the pending flag when every ``copy_done`` is high again. While pending is set, a write to a parameter set is answered with retry. A partial update therefore starts from the active values, and a write can never reach a set that is in use.

Configuration registers (lane delays, reference offsets, link enables, delay targets, accept latency) are not part of the sets and take effect when written. Neither sets nor configuration registers are touched by ``rst_proc``. They take their defaults at configuration of the device, and the load-defaults command writes the defaults into the shadow set.

Floorplan
---------

The fixed sites of the flow, the regions tried and the placement of every unit are given in the floorplan chapter.
