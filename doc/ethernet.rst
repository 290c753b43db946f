Ethernet port
=============

``eth_port`` connects the board to the host over 1000BASE-T through an RGMII PHY. It answers ARP for the board address and carries two UDP services: register access and event readout. Register requests are executed by a register master on ``clk_eth``, which reaches the ``clk_eth`` targets directly and the ``clk_proc`` targets through a handshake bridge. Events from the readout stream are sent as one UDP packet each to a configured host. The port also drives the PHY management interface (MDC, MDIO) and the PHY reset.

Design
------

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``eth_port``
     - all
     - I/O cells, connections
   * - ``eth_link``
     - ``clk_eth``, ``clk_rx``
     - RXC frequency check, in-band status, ``link_up``, receive reset handshake
   * - ``eth_rx_mac``
     - ``clk_rx``
     - preamble and SFD, FCS check, length check, writes bytes to the receive FIFO
   * - ``eth_async_fifo``
     - ``clk_rx`` to ``clk_eth``
     - 16 entries, Gray-coded pointers, in distributed RAM
   * - ``eth_rx_parser``
     - ``clk_eth``
     - Ethernet, ARP, IPv4 and UDP checks, writes register operations to the request buffer
   * - ``eth_req_exec``
     - ``clk_eth``
     - request buffer (128 operations in block RAM), executes operations in order
   * - ``eth_reg_master``
     - ``clk_eth``
     - sends an operation to the board block, to the own block or to the bridge
   * - ``eth_reg_bridge``
     - ``clk_eth``, ``clk_proc``
     - request and acknowledge handshake to the ``clk_proc`` register bus
   * - ``eth_regs``
     - ``clk_eth``
     - own register block ``0x0001``, counters, MDIO commands, PHY reset
   * - ``eth_mdio``
     - ``clk_eth``
     - MDIO frames at 1.95 MHz
   * - ``eth_ro_buffer``
     - ``clk_eth``
     - two event buffers of 1,024 words in block RAM, filled from the readout stream
   * - ``eth_tx_builder``
     - ``clk_eth``
     - chooses the next frame and generates its bytes
   * - ``eth_tx_mac``
     - ``clk_eth``
     - byte FIFO, preamble, padding, FCS, inter-frame gap

The port has no state per request. A request is received whole into the request buffer, executed, and answered from the same buffer. A request that arrives while the buffer is busy is dropped and counted, and the host repeats it after its time-out.

Both block RAMs of the port are read at every edge, and some of those reads meet a write of the same word at that edge, which the DP16KD leaves undefined. None of them is used. The request buffer reads the entry at ``index`` in every state but ``SEND``. In ``FREE`` the parser writes entries while ``index`` is 0, and in ``WAIT`` the answer is written back to the entry at ``index``. The word read at those edges lands in ``mem_q`` in ``FETCH``, ``RESPOND`` or ``FREE``, and ``mem_q`` is taken only in ``ISSUE``, after a read in ``FETCH``, and in ``SEND``, neither of which has a write. The readout buffer reads the slot of the transmitter, which takes the word only while that slot is full, and a full slot is never written. The block RAM check of the readout chapter (Block RAM reads during a write) runs on both memories with these conditions.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_eth``
     - in
     - 
     - 125 MHz from the Ethernet PLL
   * - ``clk_eth90``
     - in
     - 
     - 125 MHz, 90 degrees after ``clk_eth``, for ``rgmii_txc``
   * - ``rst_eth``
     - in
     - ``clk_eth``
     - synchronous reset of the ``clk_eth`` logic, also resets the ``clk_rx`` logic; registered on arrival (see Resets)
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - ``clk_rx``
     - RGMII receive; ``rgmii_rxc`` is ``clk_rx``
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - ``clk_eth``
     - RGMII transmit
   * - ``mdc``, ``mdio_o``, ``mdio_oe``
     - out
     - ``clk_eth``
     - PHY management; the top level builds the MDIO pin from ``mdio_o`` and ``mdio_oe``
   * - ``mdio_i``
     - in
     - async
     - MDIO pin, synchronized
   * - ``phy_reset_n``
     - out
     - ``clk_eth``
     - PHY reset, low while asserted
   * - ``phy_int_n``
     - in
     - async
     - PHY interrupt, shown in ``LINK_STATUS``
   * - ``board_req``, ``board_rsp``
     - out, in
     - ``clk_eth``
     - register bus to block ``0x0000``
   * - ``clk_proc``, ``rst_proc``
     - in
     - 
     - 120.24 MHz and its synchronous reset
   * - ``proc_req``, ``proc_rsp``
     - out, in
     - ``clk_proc``
     - register bus to the ``clk_proc`` decoder, addresses ``0x01xx_xxxx``
   * - ``ro_data[15:0]``, ``ro_valid``, ``ro_last``
     - in
     - ``clk_eth``
     - readout stream, one event from its length word to ``ro_last``
   * - ``ro_ready``
     - out
     - ``clk_eth``
     - a word is taken in every cycle with ``ro_valid`` and ``ro_ready``
   * - ``link_up``
     - out
     - ``clk_eth``
     - the link is up, see below

Physical interface
------------------

The receive pins are taken by ``IDDRX1F`` cells clocked by ``rgmii_rxc``. ``Q0`` holds the rising-edge nibble (data bits 3:0 and ``RX_DV``) and ``Q1`` the falling-edge nibble of the same byte (bits 7:4 and ``RX_DV`` xor ``RX_ER``). The cells sample with RXC as it arrives, so the PHY must delay RXC by about 2 ns against its data (the internal receive delay of an RGMII-ID PHY).

The transmit pins are driven by ``ODDRX1F`` cells on ``clk_eth``, bits 3:0 while ``clk_eth`` is high and bits 7:4 while it is low. ``rgmii_txc`` is an ``ODDRX1F`` on ``clk_eth90`` with ``D0 = 1`` and ``D1 = 0``, so its edges fall 2 ns into each half of the data. The PHY's internal transmit delay must therefore be off.

Link
----

``eth_link`` divides ``clk_rx`` by 8 and counts the edges of that signal on ``clk_eth`` in windows of 256 cycles. RXC is accepted when a window holds 56 to 72 edges (64 at exactly 125 MHz). This rejects a stopped RXC and the 25 MHz and 2.5 MHz clocks of the slower link speeds. The count of the last window is shown in ``LINK_STATUS``.

Between frames an RGMII PHY may send its link status on RXD (in-band status). It is sampled whenever ``RX_CTL`` is low on both edges, and taken when two samples on ``clk_eth`` agree. ``link_up`` is RXC accepted, and, if ``LINK_CONTROL.use_inband`` is set, in-band link up at 1000 Mb/s. The default ignores in-band status, because not every PHY sends it. A window takes 2.05 us, so the link is seen down within 4.1 us of RXC stopping.

While ``link_up`` is low the receive path is held in reset and ``ro_ready`` is low, so the readout derandomizer fills and raises busy. Register responses and ARP replies are sent whatever the link state.

Receive
-------

``eth_rx_mac`` accepts a frame that starts with up to seven preamble bytes ``0x55`` and the SFD ``0xD5``. A frame whose first byte is anything else, or that starts while ``RX_ER`` is set, is ignored until ``RX_DV`` falls. Every byte after the SFD, the FCS included, is written to the receive FIFO. The last entry of a frame carries two flags: FCS error (the CRC over data and FCS differs from the residue ``0xDEBB20E3``) and frame error (``RX_ER`` during the frame, fewer than 64 or more than 1522 bytes, or a byte lost to a full FIFO). The FIFO is read in every cycle in which it is not empty, so it never fills while both sides run.

``eth_rx_parser`` checks each frame as its bytes arrive and decides at its last byte. The position of a byte in the frame is kept both as a count and as a one-hot register of 64 bits, so the per-byte checks select their bytes without a decode of the count. ``BOARD_MAC`` is loaded into a shift register at the start of every frame, and ``BOARD_IP`` into another at the byte before the destination address of an IPv4 header or the target address of an ARP request. Both shift by one byte with every received byte, so the byte to compare is always the top byte and needs no select by position. Every check, the address comparisons included, is registered before the frame state uses it. The position restarts after the last byte of a frame, and while a register set from the parser's reset or the receive FIFO reset is high, so neither reset net drives the position registers through the restart decode. Frames are used as follows. Every other good frame is counted in ``RX_DROPPED``.

.. list-table::
   :header-rows: 1

   * - Frame
     - Conditions
     - Action
   * - ARP request
     - destination ``BOARD_MAC`` or broadcast; hardware type 1, protocol ``0x0800``, lengths 6 and 4, operation 1; target address ``BOARD_IP``; no reply waiting
     - ARP reply to the sender
   * - Register request
     - destination ``BOARD_MAC``; IPv4 with a 20-byte header, a correct header checksum, no fragment, protocol 17, destination ``BOARD_IP``; UDP destination ``REG_PORT``; payload as below; request buffer free when the frame started
     - executed, then answered
   * - Malformed request
     - as a register request, but the payload header or the lengths are wrong
     - counted in ``REG_BAD_REQUESTS``

The UDP checksum of received datagrams is not checked, because the FCS already covers the frame. VLAN tags, IP options, fragments and ICMP are not supported.

Register protocol
-----------------

A request is one UDP datagram to ``REG_PORT`` (default 50000). All fields are big-endian. The payload is an 8-byte header followed by 1 to 120 operations of 12 bytes each.

.. list-table:: Request header
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0, 1
     - magic
     - ``0x4157``
   * - 2
     - type
     - ``0x01``
   * - 3
     - operation count ``n``
     - 1 to 120
   * - 4 to 7
     - tag
     - chosen by the host, returned unchanged

.. list-table:: Request operation
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - flags
     - bit 0 set for a write, other bits ignored
   * - 1 to 3
     - reserved
     - sent as zero, ignored
   * - 4 to 7
     - address
     - 32-bit byte address, bits 1:0 ignored
   * - 8 to 11
     - data
     - write data, ignored for a read

The UDP length must be ``16 + 12 n`` and the IPv4 total length ``36 + 12 n``, or the request is malformed and not answered.

The response goes to the source MAC, IP address and port of the request, from the address and port that the request was sent to. It has the same length as the request. The header carries the magic ``0x4157``, type ``0x81`` and the tag and count of the request. Each operation is returned with byte 0 ``0x01`` for a write or ``0x00`` for a read, byte 1 the status, bytes 2 and 3 zero, the address as received with bits 1:0 included, and the data: the read data for a read, the written data for a write. The IPv4 header has identification 0, don't-fragment set and TTL 64, and the UDP checksum is 0.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - DECODE
     - no register at this address, a write to a read-only register, an address outside ``0x0000_xxxx``, ``0x0001_xxxx`` and ``0x01xx_xxxx``, or no answer from block ``0x0000`` within 16 cycles
   * - 2
     - RETRY
     - the target refused the write for now (a parameter set during a commit, a new MDIO command during a transfer)
   * - 3
     - DOWN
     - not performed: ``clk_proc`` is in reset, its clock is absent, or the bridge is resynchronizing after a reset, and the operation never left the ``clk_eth`` half of the bridge
   * - 4
     - UNKNOWN
     - the operation had been handed to the ``clk_proc`` half of the bridge, and ``clk_proc`` was reset, its clock stopped or no answer came within the bridge time-out, so a write may or may not have been performed and a read carries no data

Operations are executed one at a time in request order. A later operation starts only after the earlier one has been answered, so a read after a write to the same register returns the written value. After DOWN the host repeats the operation once ``clk_proc`` answers again. After UNKNOWN it reads the register back or repeats the write, because the bridge cannot tell whether the target acted before the domain went down. At most one operation of a request can get UNKNOWN from one reset or stop of ``clk_proc``, and later operations get DOWN until the bridge is back.

The port keeps nothing between requests. The host must therefore treat a request without a response after its time-out as lost and send it again unchanged. Because every register access is idempotent, the repeated request gives the same response as the first one would have. A host time-out of 1 ms covers the largest request, which was answered 47.9 us after it was queued in the testbench with every operation going to ``clk_proc``. Only one request is executed at a time, so a host that sends several requests at once must expect all but one to be dropped.

``model/regproto.py`` encodes and decodes this payload, builds the frames and decodes the readout packets.

Register master and bridge
--------------------------

``eth_reg_master`` issues each operation as a one-cycle ``req`` and holds address, data and ``we`` stable until the answer. Each target has its own ``req`` flip-flop. Addresses ``0x0000_xxxx`` go to ``board_req``, which must answer within 16 cycles, ``0x0001_xxxx`` to the own block (described in the Ethernet port registers document), and ``0x01xx_xxxx`` to the bridge. The answer of block ``0x0000`` comes from the clock supervisor and is registered on arrival before the master uses it. The own block registers its block decode with the request, so no decode of the shared address lies in front of its read multiplexers.

The bridge has a half on each clock. The ``clk_eth`` half latches address, data, ``we`` and a 4-bit tag into crossing registers and raises ``req`` one cycle later. The ``clk_proc`` half synchronizes ``req`` through two flip-flops, copies the crossing registers, issues a one-cycle ``proc_req``, and waits for ``proc_rsp.ack``. It then sets status, read data and the tag of the request into its own crossing registers and raises ``ack`` one cycle later. The ``clk_eth`` half takes the answer when the synchronized ``ack`` is high and its tag is the tag of the request, and lowers ``req``. The tag comparison is registered in every cycle. The answer tag is stable from a cycle before ``ack`` rises, so the registered comparison has settled by the time ``ack`` has passed its two flip-flops. The ``clk_proc`` half lowers ``ack`` when it sees ``req`` low. A new request is latched only when the synchronized ``ack`` is low and ``req`` has been low for 8 cycles, so the ``clk_proc`` half never copies registers that are changing.

The ``clk_eth`` half answers DOWN at once while it sees ``rst_proc`` (synchronized on ``clk_eth``) or the ``clk_proc`` half in reset. It answers 128 ``clk_eth`` cycles (1.02 us) after a request if no answer has come, and then resets both halves as after a ``clk_proc`` reset, so that a request still held on the ``clk_proc`` side is discarded. A flag is set when ``req`` rises for the operation, and any such answer to an operation with the flag set is UNKNOWN instead of DOWN, because from that cycle the ``clk_proc`` half may perform it. The flag is cleared when the master hands over the next operation. While ``clk_proc`` stays absent, every later request is therefore answered DOWN at once, and no request waits longer than 128 cycles. An acknowledge whose tag differs from the request is dropped and the request is sent again with a new tag. If the ``clk_proc`` half gets no ``proc_rsp.ack`` within 32 cycles it answers DECODE, as the ``clk_proc`` decoder does for a silent block. The last cycle of that wait is decoded a cycle ahead, so that the time-out counter does not drive the answer registers through its comparison. In the bridge testbench a silent block was answered 48 ``clk_eth`` cycles after the request.

In the bridge testbench an access to ``clk_proc`` took 30 ``clk_eth`` cycles with the target answering within 12 ``clk_proc`` cycles.

Readout
-------

The readout stream delivers events as 16-bit words. The first word of an event is its length in words and ``ro_last`` marks its last word. ``ro_ready`` is high while ``RO_CONTROL.enable`` is set, the link is up, ``rst_eth`` is low and one of the two event buffers is free. Each event is stored whole, then sent as one UDP packet from ``BOARD_MAC``, ``BOARD_IP`` and ``RO_SRC_PORT`` to ``RO_DST_MAC``, ``RO_DST_IP`` and ``RO_DST_PORT``. Its IPv4 identification, flags and TTL and its UDP checksum are those of a register response. The payload is the event exactly as received, big-endian. The packet length follows the words up to ``ro_last``, not the length word, so a truncated event is sent as it came.

An event longer than 736 words (the largest payload that fits in one frame) is sent as its first 736 words. The rest is read and discarded, and the event is counted in ``RO_OVERLENGTH``. A full five-sample event of 108 words takes 282 byte times on the wire (8 preamble, 42 header, 216 payload, 4 FCS and 12 gap), and an eight-sample event of 168 words takes 402. The port can therefore send 443,000 and 311,000 such events per second, against the average accept rate of 100 kHz. Register responses take their share of the same link.

A readout packet starts only while the link is up and readout is enabled. Register responses and ARP replies have priority over readout packets at every frame boundary. A frame that has started is always finished.

Transmit
--------

``eth_tx_builder`` chooses the next frame in the order ARP reply, register response, readout packet. In the next cycle it copies the addresses, ports and lengths of that frame into its own registers. Each group of these fields (each MAC address, each IP address, the ports, the lengths) is loaded by its own one-hot copy of the registered choice, so no select net spans all the fields. ``tests/unit/frontend/copies_check.py`` checks that the copies stay separate flip-flops, in ``eth_port`` synthesized alone and, with ``--image``, in the image. The builder then forms the IPv4 header checksum in eight cycles. The five header words that vary are added one per cycle from a registered operand into a 20-bit sum, and the end-around carries are folded in two further cycles, each into a register of its own, so no adder has a select in front of it. It then generates one byte per cycle into a 16-entry byte FIFO in ``eth_tx_mac``. ``eth_tx_mac`` starts a frame as soon as the FIFO holds a byte. The eight preamble and SFD bytes give the builder its lead, and the builder never pauses within a frame. Frames shorter than 60 bytes are padded with zeros before the FCS, and at least 12 idle byte times separate frames.

The payload is read one request-buffer entry or event word ahead, so the next one is addressed while the current one is sent. An entry is loaded into a 12-byte shift register and sent from its first byte, so the byte sent needs no select. The loads of the entry, the word and the next index are enabled by ``ready`` and by registered decodes of the sequence (last PREP cycle, last byte of an entry, low byte of a word), and the frame ends on the same decodes. The flags that mark the final entry and the final word are compared in every cycle and lag their index by one cycle. This is in time because each is read only with the last byte of its entry or word, at least one byte after the index changed.

Management
----------

``MDIO_COMMAND`` starts a clause 22 MDIO transfer: 32 preamble bits, start, operation, PHY address, register, turnaround and 16 data bits, at MDC = ``clk_eth`` / 64 = 1.95 MHz. ``mdio_o`` changes after the falling edge of MDC and ``mdio_i`` is sampled just before the rising edge. A command is started only by a new sequence number, so a repeated register request does not repeat a transfer. ``MDIO_STATUS`` shows when it is done. While no transfer runs, ``mdc`` is low and ``mdio`` is released. ``rst_eth`` cuts a transfer in progress, holds ``mdc`` low and ``mdio`` released from its second cycle, and the transfer does not resume.

``phy_reset_n`` is low for 2^21 cycles (16.8 ms) after device configuration and while ``LINK_CONTROL.phy_reset`` is set. ``rst_eth`` does not reset the PHY, because that would drop the link for the whole auto-negotiation.

Resets
------

``rst_eth`` is synchronous to ``clk_eth``. ``eth_port`` registers it on arrival, in one register per unit, so the reset net from the clock block ends at these registers and every unit enters and leaves reset one cycle after ``rst_eth``. The readout buffer and the register of ``ro_allowed`` share a copy, and the ``clk_eth`` side of the readout derandomizer has its own copy with the same delay, so ``ro_ready`` is low from the first cycle in which that side sees the reset. The receive domain has its own reset, ``rst_rx``, which is asserted at once from ``clk_eth`` and released on ``clk_rx`` after two cycles, so it takes effect while RXC is absent. ``rst_rx`` is asserted while ``rst_eth`` is high or the link is down. The ``clk_eth`` side of the receive FIFO is held in reset until it has seen ``rst_rx`` asserted and then released, so both pointers restart together.

The two bridge halves are reset together. The ``clk_eth`` half resets on ``rst_eth``, holds its reset flag high for at least 4 cycles and until the ``clk_proc`` half reports reset, and then waits for the ``clk_proc`` half to leave reset. The ``clk_proc`` half is in reset while ``rst_proc`` or the synchronized ``clk_eth`` flag is high, and for 32 further cycles, so that a late answer to an older request has passed. A ``clk_proc`` reset seen by the ``clk_eth`` half starts the same sequence on the ``clk_eth`` side. ``proc_req`` is masked from the second ``clk_proc`` edge after ``rst_proc`` rises, because the half takes ``rst_proc`` only together with a register of it (resets chapter, Deviations). A request issued at the edge before the rise can therefore reach the ``clk_proc`` bus in the cycle of the rise, and none reaches it later while ``rst_proc`` is high.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Request in flight
     - Packet in flight
     - After the reset
   * - ``rst_eth``
     - Lost, with no response. An operation that had passed the bridge may have been performed. The host repeats the request.
     - A frame in transmission is cut, the PHY sends a short frame with a bad FCS, and the host drops it. Events held in the port are lost. A frame in reception is lost.
     - Configuration registers and the PHY keep their state; counters restart at zero. ``eth_regs`` takes no request while ``rst_eth`` is asserted, and its request stages start cleared at device configuration, so no write comes from the first clock edges. The receive path leaves reset within the preamble, so a frame whose preamble starts in the first cycle after release is received and answered (``tb_eth_port``). The bridge answers DOWN until both halves are out of reset, 38 cycles after release in the bridge testbench.
   * - ``rst_rx`` (RXC stops, link down)
     - A request still in reception is lost. A request already received is executed and answered.
     - A frame in reception is lost and the tail that arrives after RXC returns is ignored. Transmission goes on, but no new readout packet starts while the link is down.
     - Reception resumes with the first frame that starts after the receive path has left reset.
   * - ``rst_proc``
     - An operation to ``0x01xx_xxxx`` that the ``clk_proc`` half holds when the reset is seen is answered UNKNOWN. Later ones are answered DOWN until 34 cycles after the release (bridge testbench). Other operations of the same request are executed normally.
     - None on the port side. The readout stream is on ``clk_eth``; the readout unit marks an event cut by its reset as truncated.
     - The first operation after the ``clk_proc`` half has left reset is executed normally.

The readout stream is assumed to restart at an event boundary after ``rst_eth``, because the derandomizer's read side is reset with ``clk_eth``.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``clk_rx``
     - ``clk_eth``
     - receive bytes
     - asynchronous FIFO, Gray-coded pointers through two flip-flops
   * - ``clk_rx``
     - ``clk_eth``
     - divided RXC, in-band status, ``rst_rx``
     - two-flip-flop synchronizers; the in-band status is taken when two samples agree
   * - ``clk_eth``
     - ``clk_rx``
     - receive reset request
     - asynchronous assertion, release through two flip-flops on ``clk_rx``
   * - ``clk_eth``
     - ``clk_proc``
     - bridge ``req``, reset flag; address, data, ``we``, tag
     - two-flip-flop synchronizers; the data registers are held stable from one ``clk_eth`` cycle before ``req`` rises until the answer
   * - ``clk_proc``
     - ``clk_eth``
     - bridge ``ack``, reset flag; status, read data, tag
     - two-flip-flop synchronizers; the answer registers are set one cycle before ``ack`` rises and held until ``req`` falls
   * - async
     - ``clk_eth``
     - ``rst_proc``, ``mdio_i``, ``phy_int_n``
     - two-flip-flop synchronizers

The data registers of the bridge and the FIFO pointers are the paths whose routed delay must stay below one period of the receiving clock. The out-of-context runs report them as cross-domain paths, with the figures given under resources and timing.

Resources and timing
--------------------

``tests/unit/eth/timing.sh`` synthesizes ``eth_port`` alone with ``synth_ecp5 -nowidelut`` and places and routes it out of context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static`` on seeds 1, 2 and 3, two at a time. nextpnr cannot place I/O cells without pins, so for this run only the ``IDDRX1F`` and ``ODDRX1F`` cells are replaced by fabric flip-flops (``tests/unit/eth/ooc_ddr.v``). The clock targets are set in ``tests/unit/eth/ooc_clocks.py``: 166.7 MHz for ``clk_eth``, ``clk_eth90`` and ``rgmii_rxc``, a third above their 125 MHz, because routes in the full image are longer, and 160 MHz for ``clk_proc``, as for every ``clk_proc`` unit. A seed passes when nextpnr meets every target and finishes without error.

.. list-table:: Maximum frequency, out of context, ``tests/unit/eth/timing.sh``
   :header-rows: 1

   * - Clock
     - Runs at
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_eth``
     - 125 MHz
     - 166.7 MHz
     - 171.0 MHz
     - 176.6 MHz
     - 188.9 MHz
   * - ``clk_eth``, tree of commit 7119a6a
     - 125 MHz
     - 166.7 MHz
     - 177.4 MHz
     - 174.9 MHz
     - 178.6 MHz
   * - ``rgmii_rxc`` (``clk_rx``)
     - 125 MHz
     - 166.7 MHz
     - 239.5 MHz
     - 285.3 MHz
     - 253.2 MHz
   * - ``clk_proc``
     - 120.24 MHz
     - 160 MHz
     - 212.3 MHz
     - 253.7 MHz
     - 269.5 MHz

Every seed meets every target. A run before the last change, which took ``rst`` out of the write enables of the readout buffer, gave 181.5, 179.3 and 184.7 MHz on ``clk_eth``, so the same seed moves by about 10 MHz from one small change to the next, and the out-of-context figure alone does not rank two versions. The worst ``clk_eth`` paths of the three seeds (5.3 to 5.8 ns) are the enable of ``op_at_final`` in ``eth_tx_builder``, five LUT levels from the state register through the send decode, the length compare of the transmit FIFO in ``eth_tx_mac`` (two carry chains and two LUTs), and the request buffer's block RAM, read without its output register (4.26 ns clock to output), into the entry register of ``eth_req_exec``.

In the routed full images of commit 590a546, ``clk_eth`` failed on seeds 2 and 3 (106.85 and 110.16 MHz). The worst path of seed 2 (9.36 ns) ran from ``rst_eth`` through a 2.33 ns route, the restart decode of ``eth_rx_parser``, the next one-hot position and the select of the ``BOARD_IP`` byte into its register, four LUT levels with a further route of 3.40 ns. That of seed 3 (9.08 ns) was the header checksum of ``eth_tx_builder``, which added the end-around carry in the same cycle as the word, with a LUT and two carry chains. Both are changed:

.. list-table::
   :header-rows: 1

   * - Path
     - Change
     - LUT levels before, after
   * - ``rst_eth`` to every unit of the port
     - registered on arrival, one register per unit, the readout buffer and ``ro_allowed`` sharing one (see Resets)
     - 6 (into the readout buffer) and 5 (parser), 2 (readout buffer, whose write enables no longer take ``rst``)
   * - ``eth_rx_parser``, reset and byte position through the select of the expected ``BOARD_IP`` and ``BOARD_MAC`` bytes
     - shift registers of the board's addresses, a restart from a registered reset, and the address compare registered as a strobe of its own
     - 5 into the expected bytes, 1 (IP) and 2 (MAC) into the shift registers
   * - ``eth_tx_builder``, checksum accumulator
     - registered operand, folds in two later cycles, each with its own register
     - 4 to ``sum``, 2 after

The LUT levels are counted in the synthesized netlist of ``eth_port`` (``synth_ecp5 -nowidelut``), with a carry chain counted as one level. These paths are checked here only out of context, not in a full place and route. In the whole image the write enables of the readout buffer also depend on ``ro_valid``, which the readout derandomizer forms from its own registered copy of ``rst_eth`` (``rst_ro``) and the handshake of the two units, so ``rst_eth`` reaches them only through a register.

In the routed full image of the landed code, the worst ``clk_eth`` path (8.23 ns, 121.5 MHz) ran from the address register of the own block through a decode that synthesis shared with the read multiplexer of the clock supervisor into the answer of the board block. The own block now registers its decode with the request, and the master registers the board answer on arrival, so the supervisor's answer is a path of its own from its answer register to that input register. The other ``clk_eth`` paths of the port above 7 ns in that run are registered too: the choice of the next frame in ``eth_tx_builder`` no longer drives the enables of the frame fields (7.88 ns), the request header is loaded from a registered commit (7.74 ns), each target of the master has its own request flip-flop, and the bridge registers its tag comparison (4.9 ns across the clock crossing, now about 2 ns to a flip-flop). These paths are checked here only out of context, not in a full place and route.

Out of context with these targets, three more paths came up in turn and were cut:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - Change
   * - ``clk_proc`` half of the bridge, time-out counter to the answer registers
     - 161.0 MHz on seed 2
     - last cycle of the wait decoded a cycle ahead
   * - ``eth_rx_parser``, byte position through its range decodes to the registered checks
     - 166.7 MHz on seed 1, 0.05 MHz short of the target
     - one-hot position register
   * - ``eth_rx_parser``, byte position through the select of the board's address byte
     - 165.6 MHz on seed 1
     - the byte for the next position picked into a register by the one-hot position, since replaced by the shift registers above

In the full-size runs of commit 7e392c5, ``clk_eth`` failed on seeds 2 and 4 by up to 1.9 ns, and every failing endpoint was in ``eth_tx_builder`` or next to it. The paths were changed as below. Every output of ``eth_tx_builder`` and ``eth_ro_buffer`` is unchanged in every cycle, so the latency of the port is unchanged too. The worst-path notes above predate this change.

.. list-table::
   :header-rows: 1

   * - Path
     - Change
     - LUT levels before, after
   * - ``eth_tx_builder``, state through the send decode, ``ready``, ``header_done``, the kind, the ``op_byte`` compare and the index add-and-compare into the loads of the entry, the word, the indices and the final flags
     - a one-hot send flag and registered decodes of the last PREP cycle, the last header byte, the last byte of an entry and the low byte of a word. The index is kept plus one in its own register, and the final flags are compared in every cycle.
     - 5, 1 (enables of entry and word); 5, 3 (final flags, without enable)
   * - ``eth_tx_builder``, kind registers to the frame fields, one net to all fields with an arc of 6.0 to 6.8 ns
     - a one-hot copy of the choice per field group, kept through synthesis, each reaching only its group
     - 2, 2 (from one of six copies)
   * - ``eth_tx_builder``, ``op_byte`` through the byte select of the entry into ``payload_byte``
     - entry held in a byte shift register
     - 5, 2
   * - ``eth_ro_buffer``, ``full`` through the select of the write slot into ``ro_ready`` and ``take``
     - free state of the next write slot registered from the next values of ``full`` and ``write_slot``
     - 2, 1 (``ro_ready``)

The LUT levels are counted in the synthesized netlist of ``eth_port``, as above. With ``SEEDS=1 sh tests/unit/eth/timing.sh``, ``clk_eth`` went from 168.89 to 181.69 MHz. Yosys reports 2,800 ``LUT4``, 388 ``CCU2C`` and 4,260 ``TRELLIS_FF`` after the change, against 2,835, 397 and 4,210 before, and nextpnr 3,834 ``TRELLIS_COMB`` against 3,895. The flip-flops added are the shift register, the decodes and the copies of the choice. In the routed delays of that run, the worst ``clk_eth`` paths of the builder are the request buffer's block RAM, read without its output register, through the load select of the shift register (one LUT, 0.49 ns of slack at 166.7 MHz), and the final-word flag into the done strobes (1.5 ns of slack). The path from the readout buffer into ``claimed`` of the derandomizer now starts at the registered free state, one LUT before ``ro_ready``, and the rest of it lies in the derandomizer. In the full-size run of commit a042d6b, which holds this change, ``clk_eth`` is met on all four seeds with 0.44 to 1.21 ns to spare.

.. list-table:: Resources against the unit table row "Ethernet register and readout port, monitors, capture"
   :header-rows: 1

   * - Resource
     - ``eth_port``
     - Row budget
   * - LUT4 (nextpnr ``TRELLIS_COMB``: logic, carry and distributed RAM)
     - 3,752
     - 6,000
   * - Flip-flops
     - 3,876
     - 
   * - DP16KD block RAM
     - 4
     - 14
   * - Distributed RAM write ports (``TRELLIS_RAMW``)
     - 6
     - 

Yosys reports 2,692 ``LUT4``, 397 ``CCU2C``, 6 ``TRELLIS_DPR16X4`` and 3,876 ``TRELLIS_FF``, against 2,814, 437, 6 and 3,768 on the tree of commit 7119a6a. The address shift registers of the parser, the checksum operand and fold and the reset copies account for the 108 more flip-flops, and the shift registers replace the select of the address bytes. The counters and the header fields of the transmitter account for most of the flip-flops. The block RAMs are the request buffer (two) and the event buffers (two). The worst routed cross-domain paths over the three seeds are 1.65 ns from ``clk_eth`` to ``clk_proc``, 1.97 ns from ``clk_proc`` to ``clk_eth``, 1.23 ns from ``clk_rx`` to ``clk_eth`` and 1.43 ns from ``clk_eth`` to ``clk_rx``.

Verification
------------

``tests/unit/eth/run_tb.sh`` builds and runs five Verilator testbenches and decodes the frame log of the first with ``model/regproto.py``. ``tests/unit/eth/test_regproto.py`` tests the reference encoder and decoder.

``tb_eth_port`` drives the RGMII pins from a frame-level PHY model, with RXC 100 ppm slow and the I/O cells modelled by ``rtl/sim/ecp5``. It checks ARP replies, a write and read back in every target domain, a repeated request with the same response, a 120-operation request, frames with a bad FCS, a malformed payload and an unknown port (not answered, counted), requests to ``clk_proc`` in reset (DOWN) and with its clock stopped (UNKNOWN for the operation held, then DOWN for a write that must not be performed), a ``clk_proc`` reset in the middle of a 120-operation request, a request whose preamble starts in the first cycle after ``rst_eth``, RXC stopping in the middle of a request and a request queued in the cycle in which ``link_up`` returns, readout events of 1 to 800 words with random stalls of the stream, register requests during heavy readout, the link going down during readout (no word taken while down, every event delivered once and in order), an MDIO command repeated with the same sequence number, an MDIO transfer cut by ``rst_eth`` (``mdc`` low and ``mdio`` released from the third cycle of every ``rst_eth``, no MDC edge afterwards), and reads of the last counter and of the unused offsets after it (``0x6C``, ``0x70``, ``0x7C``, DECODE) and a write to ``0x6C`` (DECODE).

At every pull of the last byte of an entry or of an event word, ``tb_eth_port`` also checks that the final-entry or final-word flag of ``eth_tx_builder``, which lags its index by one cycle, already equals the comparison of the index with the count (296 entries and 12,797 words in the last run). A copy whose final-word flag lags by two cycles fails it at the last word of every readout packet, and a copy whose final-entry flag is also set one entry early fails it and the frame checks. A final-entry flag two cycles late still passes, because the index of an entry changes 12 bytes before its last byte is read.

``tb_eth_reg_bridge`` tests the bridge alone: a write and a read to a block that never answers (DECODE, no data, the next access served), an access in each of the first 80 cycles after a ``rst_proc`` and after a ``rst_eth``, a write in the first cycle after a ``rst_eth`` (DOWN, not performed), an acknowledge on ``proc_rsp`` that no request asked for in the first cycle after a ``rst_proc`` (not taken, the waiting read answered DOWN), no ``proc_req`` from the second ``clk_proc`` edge after ``rst_proc`` rises to 32 cycles after it falls (``request_mask``; ``request_in_reset``, which also forbids the cycle of the rise, is a listed miss of ``tests/unit/eth/known_misses.txt``), ``rst_proc`` at 40 points of a write and ``clk_proc`` stopping at 30 points of a write, where OK must leave the new value, DOWN the old one, and only UNKNOWN either (OK 24, DOWN 11, UNKNOWN 35 in the last run, and every answer must occur at least once), ``rst_eth`` at 40 points of a read, ``clk_proc`` stopping at 30 points of a read while a second request is pending when it returns (no stale answer is taken), and ``clk_proc`` stopping with a request held while 20 more requests arrive (all answered DOWN, the next one after the clock returns is right).

``tests/unit/eth/power_up.sh`` builds ``tb_eth_regs_power`` with ``--x-initial unique`` and runs it with ``+verilator+rand+reset+2`` for seeds 1 to 60. ``eth_regs`` starts from random values in every register without a power-up value, a write to ``BOARD_MAC_HIGH`` and one to ``BOARD_IP`` arrive while ``rst`` is asserted, and a write to ``BOARD_IP`` arrives in the first cycle after ``rst``. Every configuration register must keep its default, no answer may come during ``rst``, and the first write after it must be answered OK and performed. The version without power-up values and without the ``rst`` terms in the request stages failed on all 60 seeds (a changed ``BOARD_MAC_HIGH`` or an answer during ``rst``).

``tb_eth_rx_mac`` drives ``eth_rx_mac`` alone, byte by byte on the two nibbles and control bits of the ``IDDRX1F`` outputs, and empties the receive FIFO in every cycle. Its own CRC-32, checked against the check value of ``123456789``, gives the FCS of every frame it sends and the expected FCS flag of every frame that arrives. Each of eleven cases compares every frame that reaches the FIFO, with its length, its bytes where none was lost, and both flags, with the frames expected:

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - good frames
     - seven, one and no preamble bytes
     - every byte after the SFD, no flag
   * - bad FCS
     - one FCS bit or one data bit changed
     - FCS error
   * - length
     - 63, 64, 1522, 1523, 2204 and 12 bytes with the FCS
     - frame error below 64 and above 1522 bytes
   * - ``RX_ER`` in the frame
     - ``RX_ER`` on a data byte and on the last FCS byte
     - frame error, every byte written
   * - preamble faults
     - first byte 0x5D, ``RX_ER`` on the SFD or the first preamble byte, 0x54 or ``RX_ER`` inside the preamble, ``RX_DV`` falling inside the preamble, ``RX_ER`` without ``RX_DV``
     - nothing written, the next good frame received
   * - frame cut short
     - ``RX_DV`` falls after 30 bytes
     - 30 bytes with both flags
   * - ``rst_rx`` in mid-frame
     - ``rst_rx`` for 6 cycles inside a frame, and ``RX_DV`` falling while ``rst_rx`` is asserted
     - no last entry for either frame, the next frame received
   * - first cycle after ``rst_rx``
     - a preamble that starts in the first cycle after ``rst_rx`` falls
     - received
   * - full FIFO in the frame
     - ``fifo_full`` for 3 cycles
     - 3 bytes lost, frame error
   * - full FIFO at the last entry
     - ``fifo_full`` for 6 cycles when the last entry is due
     - the last entry waits, no flag
   * - frame during a full FIFO
     - the next preamble starts while the last entry waits
     - the waiting entry carries the frame error, the new frame is lost

No FIFO write may occur while ``rst_rx`` is asserted. Copies of ``eth_rx_mac`` with ``>=`` for ``>`` in the test against 1522 bytes, without ``RX_ER`` in the preamble test, and without the lost-byte term in the frame error each fail it. The ``default`` branch of the frame state cannot be reached, because the state register only takes the five named values.

``tb_eth_link`` drives ``eth_link`` alone with RXC running and the in-band status enabled. After each of 24 resets it takes the in-band status down 0 to 23 RXC cycles after ``rst_eth`` falls, so the link is lost in every state of the receive reset handshake, and it checks that ``rst_rx`` is high in every cycle in which ``link_up`` is low, and that the receive path leaves reset when the link returns. A copy that does not assert the reset request when the link is lost in the release state fails it.

``tb_eth_async_fifo`` drives the two-domain FIFO alone with its write side on a clock 100 ppm slow, resets both sides as ``eth_port`` does with 0 to 16 words inside, writes from the first write cycle after ``rst_rx`` and reads from the first read cycle after ``rx_fifo_rst``. The read side must be empty during its reset and in its first cycle, and every word written after the reset must be read once and in order. A copy whose read side keeps its synchronized write pointer through the reset fails it.

A copy of the bridge whose ``clk_proc`` half waits 2 cycles instead of 32 after its reset fails ``tb_eth_reg_bridge``, because the reads around the first cycle after ``rst_proc`` are answered before the quiet time ends and requests reach the ``clk_proc`` bus within it.

A copy of the bridge that answers DOWN for every operation it gives up on, whether or not it had handed it over, fails ``tb_eth_reg_bridge`` with 12 writes that were answered DOWN and performed. A copy whose ``clk_proc`` half never gives up on a silent block fails it on the three silent-block checks.

Not covered: a request in the first cycle after ``rst_proc`` through the Ethernet path (covered in ``tb_eth_reg_bridge`` only), the in-band status path with ``use_inband`` set in the whole port (``tb_eth_link`` covers ``eth_link`` alone), MDIO read data from a PHY model, an overflow of the receive FIFO in the whole port (``tb_eth_rx_mac`` covers the MAC side of it), and the PHY and board timing of the RGMII pins.
