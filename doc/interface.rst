Ports and registers
===================

Everything that a board, a neighbor or a host sees of the image is given here: the device pins, the registers behind the Ethernet port and the outcome wherever two requests meet. The formats of the words on the pins are in the data formats chapter, and the UDP register protocol and readout stream in the Ethernet chapter.

Device ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Standard
     - Function
   * - ``adc_lane_p[19:0]``
     - in
     - LVDS, 100 ohm
     - ADC data lanes of channels 0 to 19, 481 Mb/s, 12 bits per crossing, MSB first
   * - ``adc_lane_p[22:20]``
     - in
     - LVDS, 100 ohm
     - frame lanes of ADC chips 0, 1 and 2, pattern ``111111000000``
   * - ``bunch_clk_p``
     - in
     - LVDS, 100 ohm
     - bunch clock, 40.079 MHz, reference of the ADC and link PLLs
   * - ``bcr``
     - in
     - LVCMOS25
     - bunch-counter reset, high for one crossing, sampled at a configured slot
   * - ``l1a``
     - in
     - LVCMOS25
     - Level-1 accept, high for one crossing, ``ACCEPT_LATENCY`` crossings (default 500) after the crossing that it accepts, sampled like ``bcr``
   * - ``cleaner_lock``
     - in
     - LVCMOS25
     - lock of the board's jitter cleaner, which clocks the ADCs
   * - ``busy``
     - out
     - LVCMOS25
     - readout busy, also high while ``clk_proc`` logic is in reset
   * - ``halo_in_p[5:0]``
     - in
     - LVDS, 100 ohm
     - halo links from the neighbors, 481 Mb/s, fine phase by DELAYF
   * - ``halo_out_p[5:0]``
     - out
     - LVDS
     - halo links to the neighbors
   * - ``trig_out_p[2:0]``
     - out
     - LVDS
     - trigger links, 36 bits per crossing
   * - ``osc_125``
     - in
     - LVCMOS25
     - 125 MHz oscillator, reference of the Ethernet and holdover PLLs
   * - RGMII, ``mdc``, ``mdio``, ``phy_reset_n``, ``phy_int_n``
     - in and out
     - LVCMOS25
     - gigabit PHY, see the Ethernet chapter

The package pin, bank and termination of every port are in the pin chapter. Link alignment, handshake and control words are in the halo and trigger chapters. Inputs from the timing receiver are sampled in ``clk_proc`` at the slot set in ``SAMPLE_SLOT`` (block 0x0100). The interface timing chapter gives their budget and that of every other interface.

A crossing at the pins starts at the rising edge of the bunch clock. An ``l1a`` level driven during pin crossing ``c + L``, with ``L`` the value of ``ACCEPT_LATENCY``, accepts crossing ``c``: the event carries the ADC samples of crossings ``c - 2`` to ``c + 2`` and the crossing number and orbit count of ``c``, the numbers that the bunch counter gives to the ADC words of ``c``. This holds for ``SAMPLE_SLOT`` 0, where the level of a pin crossing is sampled 8.32 ns into it and held for one crossing, so it acts as a sample at the edge that ends the pin crossing would. With ``SAMPLE_SLOT`` 1 or 2 the level is taken within its own crossing, one crossing earlier in the pipeline, and ``ACCEPT_LATENCY`` must be written as ``L - 1``. The readout chapter gives the path in cycles.

Register map
------------

Addresses are 32-bit byte addresses of 32-bit registers. Bits 31 to 16 select a block. Blocks 0x0000 and 0x0001 run on ``clk_eth`` and answer whether or not the processing clock runs. Blocks 0x0100 to 0x0109 run on ``clk_proc`` and are reached through the bridge, which answers domain down while ``clk_proc`` logic is in reset or its clock is absent, and outcome unknown when the domain went down while it held the operation. An address in an unused block is answered with a decode error.

.. list-table::
   :header-rows: 1

   * - Block
     - Clock
     - Content
   * - 0x0000
     - ``clk_eth``
     - board identity, clock supervisor, reset commands
   * - 0x0001
     - ``clk_eth``
     - Ethernet port
   * - 0x0100
     - ``clk_proc``
     - crossing timing
   * - 0x0101
     - ``clk_proc``
     - ADC lane receiver
   * - 0x0102
     - ``clk_proc``
     - pedestal, baseline, per-orbit ADC sums
   * - 0x0103
     - ``clk_proc``
     - matched-filter coefficients
   * - 0x0104
     - ``clk_proc``
     - gain, timing bins, crossing selection
   * - 0x0105
     - ``clk_proc``
     - halo links
   * - 0x0106
     - ``clk_proc``
     - gather and veto
   * - 0x0107
     - ``clk_proc``
     - trigger word and links
   * - 0x0108
     - ``clk_proc``
     - readout and capture
   * - 0x0109
     - ``clk_proc``
     - parameter sets and commit

A default given as a ``DEF_`` name (``DEF_COEF_E[k]``) is that constant of ``awash_defaults_pkg``. ``make defaults`` generates the package from the pulse shapes and a noise study (``model/defaults.py``), and the bit-exact model chapter gives the values and their derivation (Coefficients, Default parameters).

Every access is idempotent, so a host may repeat any request after a time-out. No register clears on read, and a command register acts only when its value changes or is documented to repeat the same action.

Every operation is answered with one status (the register protocol in the Ethernet chapter gives the codes). OK means the operation was performed. Decode error and retry mean that the target refused it. Domain down means that the operation never left the ``clk_eth`` half of the bridge, so it was not performed. Outcome unknown is given only for an operation on a ``clk_proc`` block that reached the ``clk_proc`` half of the bridge before that domain was reset or its clock stopped, or that got no answer within the bridge time-out. Such a write may or may not have been performed. The host reads the register back or repeats the write once the domain answers again, and both are safe because every access is idempotent. A read answered outcome unknown carries no data.

Parameter sets and commit
-------------------------

Registers marked as set registers belong to the processing parameters and exist twice. A write and a read reach the shadow set. A commit (block 0x0109) makes the shadow set active at the next crossing 0 that it can reach, which is the crossing 0 after the next when the write arrives in crossing 3563 (see Parameter sets (block 0x0109) below for the exact cut-off), and every stage then uses the set that travels with the data of each crossing, so the switch is seen at the same crossing at every output. After the switch the active set is copied into the shadow set, and until that copy ends writes to set registers are answered with retry. A host updating part of a set therefore always starts from the values in use. Configuration registers take effect when written. Neither sets nor configuration registers are changed by a reset of ``clk_proc``.

.. include:: registers/board.rst

.. include:: registers/eth.rst

.. include:: registers/proc.rst

.. include:: registers/adc.rst

.. include:: registers/pedestal.rst

.. include:: registers/filter.rst

.. include:: registers/calib.rst

.. include:: registers/halo.rst

.. include:: registers/veto.rst

.. include:: registers/trigger.rst

.. include:: registers/readout.rst

.. include:: registers/param.rst

Requests that meet
------------------

The port executes one register request at a time, and the register bus of each domain carries one operation at a time, so two register operations never meet inside a block. Requests meet in the request buffer and on the link, and a single operation meets the logic behind its register, a reset or a time-out. The tables below give what the host and the pins see in each case. Where the order is free, the outcome of each order is given. Every read returns one register, and the operations of a request are executed one after the other, so no read is a snapshot of several registers.

Ethernet port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Requests or events
     - Meet in
     - Outcome
     - Defined in
   * - two register requests, or a request and its own repetition after a host time-out
     - request buffer
     - The request whose frame starts while the buffer is free is executed and answered. A request whose frame starts while the buffer is busy is dropped without a response and counted in ``RX_DROPPED``. A repeated request gives the response that the first would have given, because every access is idempotent.
     - Ethernet port (Receive, Register protocol)
   * - operations of one request
     - register master
     - The operations are executed in request order, each after the answer of the one before, so a read after a write of the same register returns the written value.
     - Ethernet port (Register protocol)
   * - two ARP requests
     - ARP reply
     - A request that arrives while a reply is waiting is dropped and counted in ``RX_DROPPED``.
     - Ethernet port (Receive)
   * - ARP reply, register response and readout packet
     - transmit path
     - At every frame boundary the ARP reply goes first, then the register response, then the readout packet. A frame that has started is finished. Responses and replies are sent whatever the link state, and a readout packet starts only while the link is up and ``RO_CONTROL.enable`` is set.
     - Ethernet port (Readout, Transmit)
   * - write of ``BOARD_MAC_*``, ``BOARD_IP`` or ``REG_PORT``, and a received frame
     - address compare
     - The write applies to frames whose first byte arrives after it. A frame in reception during the write can match neither value and is dropped. The response to the write, and an ARP reply in flight, are sent from the addresses to which their request was sent.
     - Ethernet port registers (block 0x0001)
   * - write of ``RO_SRC_PORT``, ``RO_DST_*``, ``BOARD_MAC_*`` or ``BOARD_IP``, and a readout packet
     - packet header
     - The fields are copied at the start of each packet, so the write applies from the next packet and no packet mixes old and new values.
     - Ethernet port registers (block 0x0001)
   * - clear of ``RO_CONTROL.enable`` and an event being sent
     - readout stream
     - The stream stops at once, also within an event. The rest of the event is taken when the bit is set again.
     - Ethernet port registers (block 0x0001)
   * - change of ``LINK_CONTROL.use_inband`` and a frame in reception
     - receive path
     - The link can go down at once, which resets the receive path and loses the frame. The response to the write is still sent.
     - Ethernet port registers (block 0x0001)
   * - link down (RXC stops) and a request or a readout event
     - receive path, readout stream
     - A request still in reception is lost, and one already received is executed and answered. No readout word is taken while the link is down, and the events are sent once and in order after it returns.
     - Ethernet port (Link, Resets)
   * - ``MDIO_COMMAND`` write and a running transfer
     - MDIO
     - A new sequence number is answered with RETRY and not stored. The stored sequence number is answered OK and starts nothing, so a repeated request never repeats a transfer.
     - Ethernet port registers (block 0x0001)

Register bridge and buses
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Requests or events
     - Meet in
     - Outcome
     - Defined in
   * - operation on a ``clk_proc`` block, and ``rst_proc`` or a stop of ``clk_proc``
     - register bridge
     - An operation not yet handed to the ``clk_proc`` half is answered DOWN and not performed. The operation that was handed over, including one that ``reg_decode`` still held when the reset came, is answered UNKNOWN and may or may not have been performed, so the host reads the register back or repeats the write. The later operations of the request are answered DOWN until both halves are out of reset, and the first operation after that is executed normally.
     - Ethernet port (Register master and bridge, Resets), RTL of ``eth_reg_bridge``
   * - operation on a ``clk_proc`` block, and ``rst_eth``
     - register bridge
     - The request is lost without a response, and both halves restart together. An operation that had passed the bridge may have been performed. The host repeats the request.
     - Ethernet port (Resets)
   * - operation and the bridge time-out
     - register bridge
     - Without an answer 128 ``clk_eth`` cycles (1.02 us) after the request, the operation is answered UNKNOWN if it had been handed over and DOWN otherwise, and both halves are reset, so a late answer can never answer a later operation. A running ``clk_proc`` domain answers first, because ``reg_decode`` answers a silent block with a decode error 21 ``clk_proc`` cycles after the request and the ``clk_proc`` half gives up after 32.
     - Ethernet port (Register master and bridge), Design structure (Register bus)
   * - operation on block 0x0000 and a silent supervisor
     - register master
     - The operation is answered with a decode error when no answer comes within 16 ``clk_eth`` cycles.
     - Ethernet port (Register master and bridge)
   * - operation and the reset of the block's own logic
     - block
     - No block answers while its ``rst`` is asserted, and the bridge answers DOWN or UNKNOWN as above. A write that reached ``adc_frontend``, ``pedestal_baseline`` or ``filter_bank`` in the last cycle before their reset is performed in the first reset cycle.
     - Resets (clk_proc reset, Deviations)

Parameter sets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Requests or events
     - Meet in
     - Outcome
     - Defined in
   * - write of a set register and a ``COMMIT`` write
     - shadow set
     - The bus order decides. A write answered before the ``COMMIT`` write is part of the new set. A write after it is answered with RETRY and changes nothing until the copy after the switch has ended (``STATUS`` bit 0 clear).
     - Parameter sets (block 0x0109)
   * - ``COMMIT`` write and the end of the orbit
     - set switch
     - A write that reaches the ``clk_proc`` bus up to slot 2 of crossing 3562 makes the new set active from crossing 0 of the next orbit, a write in crossing 3563 from crossing 0 of the orbit after the next. ``SWITCH_ORBIT`` names the orbit. Every read after the switch returns the new ``ACTIVE_SEQ``, ``SWITCH_ORBIT`` and ``COMMIT_COUNT``.
     - Parameter sets (block 0x0109)
   * - two ``COMMIT`` writes
     - commit state
     - While a commit is pending, a write of the pending number is answered OK and does nothing, and a write of any other number is answered with RETRY. A read returns the pending number.
     - Parameter sets (block 0x0109)
   * - write or read of a set register, and the switch and copy after a commit
     - every parameter store
     - Writes are answered with RETRY from the ``COMMIT`` write until the copy ends. A read returns the shadow set, which holds the written values until the switch, the values of the set that was active before the commit from the switch until the copy reaches the entry, and the new active values after that. The copy takes one cycle in blocks 0x0102, 0x0105 and 0x0106 and runs entry by entry in blocks 0x0103 and 0x0104. A read of block 0x0103 delays its copy by one cycle.
     - Matched filters (block 0x0103), Timing and calibration (block 0x0104), Pedestal and baseline (block 0x0102), Gather and veto (block 0x0106)
   * - write or read of a set register, and a load of defaults
     - shadow set of each block
     - Block 0x0102, the thresholds of block 0x0105 and block 0x0106 load in one cycle, before the next request can arrive, so a later write is kept and a later read returns it. Block 0x0103 loads its 300 coefficients one per cycle. Writes in that time are answered with RETRY, and reads return the old or the default value of their entry. Block 0x0104 sets its four scalars at once and marks every gain and ratio. A read of a marked entry returns the default, and a write to it clears the mark and is kept. The other blocks have no set.
     - Block of each store, RTL of ``halo_links`` for block 0x0105
   * - ``LOAD_DEFAULTS`` write, and a pending commit or a load that is still running
     - ``param_commit``
     - While a commit is pending the write is answered with RETRY and loads nothing. A write with bit 0 clear does nothing. A repeated load while block 0x0103 is still loading is ignored by that block, whose running load ends in the same state, and repeats the load in the other blocks.
     - Parameter sets (block 0x0109), RTL of ``filter_bank``
   * - ``COMMIT`` write after a load of defaults
     - set switch
     - The switch waits until every block has finished its load (``copy_done`` high) and then takes the first end of an orbit. ``SWITCH_ORBIT`` tells the host which it was. The new set holds the defaults and every write made after the load.
     - Parameter sets (block 0x0109), Timing and calibration (block 0x0104)
   * - ``COMMIT`` write and a ``clk_proc`` reset
     - ``param_commit``
     - A commit armed before the reset is kept and switches at the first end of an orbit after it. A ``COMMIT`` write during the reset is answered DOWN by the bridge and not performed. A ``COMMIT`` write that reached the ``clk_proc`` bus in the three cycles before the reset is performed only if it reaches ``param_commit`` before its ``rst`` rises, because the unit neither answers nor performs a request in reset, and it is answered UNKNOWN in either case.
     - Parameter sets (block 0x0109), Resets (clk_proc reset), RTL of ``reg_decode`` and ``eth_reg_bridge``

Registers and logic
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Requests or events
     - Meet in
     - Outcome
     - Defined in
   * - read of a counter while it counts
     - counter
     - Blocks 0x0000, 0x0001, 0x0101, 0x0106, 0x0107 and 0x0108 return the value before or after the increment of that cycle, and the order is free. Block 0x0100 returns the value before the update. ``SENT`` and ``TRUNCATED`` of block 0x0108 lag the end of an event by up to five ``clk_proc`` cycles. No counter clears on read.
     - Register table of each block
   * - read of ``FILL``, ``HELD`` or ``STATUS`` of block 0x0108 while events move
     - readout
     - The read returns a value of the last few cycles, and the fields of one read are not taken in one cycle.
     - Readout (block 0x0108)
   * - read of ``ORBIT_SUM[i]`` or ``SUM_ORBIT`` at the latch
     - orbit sums
     - The read returns the old or the new sum. Bits 31 to 24 of every sum name its orbit, so a set of reads can be checked for one orbit.
     - Pedestal and baseline (block 0x0102)
   * - read of ``BASELINE[n]`` and the learning write of that entry
     - baseline table
     - The read returns the entry before or after the update. When its table access falls in the cycle of the write, it returns the word being written, which the unit passes around the block RAM because the block does not define that read.
     - Pedestal and baseline (block 0x0102)
   * - ``COMMAND`` clear of block 0x0102, and learning or a running clear
     - baseline tables
     - Learning is suspended for the 3,564 cycles of the clear. Samples corrected meanwhile use the old value or zero, except a sample whose entry is cleared in the cycle of its read, which is undefined. A new clear command starts the clear again from entry 0.
     - Pedestal and baseline (block 0x0102)
   * - write of ``REF_OFFSET``
     - ADC word assignment
     - The crossing assignment, the tag history and ``LATENCY`` change within four cycles. The words of the next six crossings may mix both assignments while ``adc_tag.valid`` stays high.
     - ADC lane receiver (block 0x0101)
   * - write of ``LANE_CONFIG[i]`` during an alignment
     - lane delay and tap
     - The lane delay applies from the next crossing. The tap offset is used only while the sequencer moves the lanes (state 8), and a write in that state can leave the lane between its old and its new tap, so the host follows an offset change with a ``COMMAND`` write. ``LANE_TAP`` reads the new value at once.
     - ADC lane receiver (block 0x0101)
   * - ``COMMAND`` write of block 0x0101, and an alignment or a loss of cleaner lock
     - alignment sequencer
     - A write in any state restarts the alignment, and a repeated write restarts it again to the same end state. A loss of cleaner lock stops the sequencer in every state.
     - ADC lane receiver (block 0x0101)
   * - write of ``BCR_OFFSET``, and a bunch-counter reset
     - bunch counter
     - A write in the cycle of the crossing start that takes the reset loads the old offset. ``BCR_OFFSET`` and ``SAMPLE_SLOT`` take effect at the next crossing.
     - Crossing timing (block 0x0100)
   * - read of ``INVALID`` of block 0x0105 and the counting sequencer
     - halo counter memory
     - The read returns every crossing except at most the last two, which are counted at the next visit.
     - Halo links (block 0x0105)
   * - read of a halo event counter (``DROPS`` to ``LOSSES``) and the counting sequencer
     - halo counter memory
     - The read takes the memory for one cycle and returns the count of the events already written. The sequencer waits on its counter while the read holds the memory, so an event raised in that cycle is counted afterwards and none is merged (300 of 300 losses under polling at random gaps).
     - Halo links (block 0x0105), Design review (C2)
   * - write of ``TARGET`` of block 0x0105 and the data of an aligned link
     - halo delay
     - The write is taken at the end of the next slot 0 and acts at the following crossing edge, where ``halo_target``, ``halo_tag`` and the codes change together. A read after the write returns the new value. A link whose arrival no longer fits leaves data mode, sets bit 3 of ``STATUS`` and is counted in ``DELAY_ERRORS``.
     - Halo links (block 0x0105)
   * - write of ``LINK_ENABLE``
     - halo links
     - The write acts in the cycle in which it is answered. A repeated write of the same value changes nothing.
     - Halo links (block 0x0105)
   * - write of ``CONTROL`` of block 0x0107
     - trigger links
     - The write takes effect at the next crossing.
     - Trigger word and links (block 0x0107)
   * - write of ``ACCEPT_LATENCY`` while accepts are queued
     - accept path
     - Each accept keeps the value that was stored when its row, crossing number and deadline were computed. The hold on valid rows uses the new value from the next cycle.
     - Readout (block 0x0108)
   * - write of ``BUSY_ON`` or ``BUSY_OFF``
     - busy
     - The comparison of the next cycle uses the new value.
     - Readout (block 0x0108)
   * - write of ``CAPTURE_ARM`` while a record is written, or repeated after a time-out
     - capture
     - A new value abandons the record in progress and restarts the count at zero. A repeated value does nothing, so the records taken in between are kept.
     - Readout (block 0x0108)
   * - read of ``CAPTURE_DATA`` while its record is written
     - capture memory
     - The read returns the old or the new word, and the new word when it falls in the cycle of the write to that word. A record is complete once ``CAPTURE_STATUS`` counts it.
     - Readout (block 0x0108)
   * - write of ``CAPTURE_MASK``
     - capture
     - The write takes effect from the next crossing that the capture examines.
     - Readout (block 0x0108)
   * - ``COMMAND`` write of block 0x0000 and the recovery state
     - clock supervisor
     - Bit 0 acts only while the supervisor is running and bit 3 only while it is running or has failed to lock, so neither shortens a recovery. The answer to bit 2 is lost with the ``clk_eth`` reset, so the host reads ``STATUS`` instead of repeating the write. A repeated write repeats the reset, which leaves the same state.
     - Board and clock supervisor (block 0x0000), Resets (clk_eth reset, Reset commands)

Timing inputs and readout
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - Requests or events
     - Meet in
     - Outcome
     - Defined in
   * - ``bcr`` and ``l1a`` taken in the same crossing
     - ``proc_timing``
     - Both are taken and counted, and both act on the crossing after next, which carries ``BCR_OFFSET`` plus one and the accept. A reset at the expected crossing leaves the count unchanged, and the event holds the accepted crossing. A reset that moves the count makes the row stamps disagree, so every accept whose window spans the step gives a too-old record.
     - RTL of ``proc_timing``, Readout (Interface assumptions)
   * - ``bcr`` at a crossing other than the one the counter expects
     - ``proc_timing``
     - The count restarts from ``BCR_OFFSET``, ``bcid_locked`` is cleared until a bunch-counter reset comes at the crossing the counter expects, and a reset that finds the counter locked is counted in ``BCR_MISS_COUNT``. Accepts whose window spans the step give too-old records.
     - Crossing timing (block 0x0100), Readout (Interface assumptions)
   * - ``l1a`` while ``busy`` is high
     - accept path
     - The accept is taken and counted. It gives a full event when valid rows, a free accept-queue entry and the derandomizer space are there, and a lost record otherwise, or no record when the lost-record queue is full as well (counted in ``LOST`` and ``DROPPED``).
     - Readout (Accepts), RTL of ``readout``
   * - accepts on consecutive crossings
     - event builder
     - The first 13 (five samples) or 8 (eight samples) give full events, the later ones too-old records until the queue catches up, and those beyond the 16 entries of the accept queue lost records.
     - Readout (Sizes and rates)
   * - ``bcr`` or ``l1a`` during a ``clk_proc`` reset
     - ``proc_timing``, accept path
     - Both are sampled and dropped, and an accept is neither counted nor read out. After the release the count starts from zero, so the first bunch-counter reset moves it and leaves the counter unlocked, and the second one, an orbit later, locks it (unless the first came at the crossing that the count expected). Accepts give lost records until the latency buffer holds ``ACCEPT_LATENCY`` plus ``ACCEPT_DELAY`` plus ``WINDOW`` crossings of valid rows, and ``busy`` stays high until then.
     - Resets (clk_proc reset), RTL of ``proc_timing``
   * - ``l1a`` during a ``clk_eth`` reset
     - accept queue, derandomizer
     - Accepts in the accept queue and the builder are discarded and counted in ``FLUSHED``. An accept decided while the derandomizer is in its reset handshake, or in the cycle in which the handshake returns to ``RUN``, gives a lost record.
     - Readout (Accepts)
   * - ``clk_proc`` reset and an event being sent
     - readout stream
     - The event keeps its length, the words not yet sent are replaced by ``0xFFFF``, and it is counted in ``TRUNCATED``. Events restart with event number 0.
     - Resets (clk_proc reset)
