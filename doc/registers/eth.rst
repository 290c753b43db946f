Ethernet port registers (block 0x0001)
--------------------------------------

The block sits at ``0x0001_0000`` on ``clk_eth`` and is served by ``eth_regs`` inside ``eth_port``. Every access is answered four ``clk_eth`` cycles after the register master's request. A read of an unused offset, and a write to an unused offset or to a read-only register, are answered with ``REG_DECODE``. Bits that are not listed read as zero and are ignored on write.

The configuration registers are not parameter-set registers. They take their defaults at device configuration and keep their values through every ``rst_eth``. The counters are cleared by ``rst_eth`` only, never by a read, and wrap from ``0xFFFF_FFFF`` to zero.

.. list-table::
   :header-rows: 1
   :widths: 8 18 7 8 14 45

   * - Offset
     - Name
     - Access
     - Kind
     - Default
     - Meaning
   * - 0x00
     - ``BOARD_MAC_HIGH``
     - RW
     - config
     - ``0x0000_0241``
     - bits 15:0, first two bytes of the board MAC address (``02:41:57:00:00:01``)
   * - 0x04
     - ``BOARD_MAC_LOW``
     - RW
     - config
     - ``0x5700_0001``
     - last four bytes of the board MAC address
   * - 0x08
     - ``BOARD_IP``
     - RW
     - config
     - ``0xC0A8_010A``
     - board IPv4 address (192.168.1.10)
   * - 0x0C
     - ``REG_PORT``
     - RW
     - config
     - 50000
     - bits 15:0, UDP port of the register service
   * - 0x10
     - ``RO_SRC_PORT``
     - RW
     - config
     - 50001
     - bits 15:0, UDP source port of readout packets
   * - 0x14
     - ``RO_DST_MAC_HIGH``
     - RW
     - config
     - ``0x0000_FFFF``
     - bits 15:0, first two bytes of the readout host MAC address
   * - 0x18
     - ``RO_DST_MAC_LOW``
     - RW
     - config
     - ``0xFFFF_FFFF``
     - last four bytes of the readout host MAC address
   * - 0x1C
     - ``RO_DST_IP``
     - RW
     - config
     - ``0xC0A8_0101``
     - readout host IPv4 address (192.168.1.1)
   * - 0x20
     - ``RO_DST_PORT``
     - RW
     - config
     - 50002
     - bits 15:0, UDP destination port of readout packets
   * - 0x24
     - ``RO_CONTROL``
     - RW
     - config
     - 0
     - bit 0 ``enable``: read events from the readout stream and send them
   * - 0x28
     - ``LINK_CONTROL``
     - RW
     - config
     - 0
     - bit 0 ``use_inband``: the link is up only while the PHY's in-band status reports link at 1000 Mb/s; bit 1 ``phy_reset``: hold ``phy_reset_n`` low
   * - 0x2C
     - ``LINK_STATUS``
     - RO
     - status
     - ``0x0000_0080``
     - bit 0 ``link_up``; bit 1 ``rxc_ok``; bits 5:2 in-band status nibble (bit 2 link, bits 4:3 speed, ``10`` for 1000 Mb/s, bit 5 full duplex); bit 6 PHY interrupt asserted; bit 7 PHY reset asserted; bits 15:8 RXC edge count of the last window, 64 at exactly 125 MHz
   * - 0x30
     - ``MDIO_COMMAND``
     - RW
     - config
     - 0
     - bits 15:0 write data; bits 20:16 PHY register; bits 25:21 PHY address; bit 26 ``write`` (0 read); bits 31:28 ``sequence``. A write whose sequence differs from the stored one is stored and starts a transfer.
   * - 0x34
     - ``MDIO_STATUS``
     - RO
     - status
     - 0 in bits 31:16
     - bit 31 ``busy``; bits 19:16 sequence of the last completed transfer; bits 15:0 data of the last completed read. Before the first read transfer bits 15:0 have no defined value. After ``rst_eth`` bits 19:16 hold the sequence of ``MDIO_COMMAND``, also when the reset cut that transfer.
   * - 0x40
     - ``RX_FRAMES``
     - RO
     - counter
     - 0
     - received frames with a good FCS and no receive error
   * - 0x44
     - ``RX_CRC_ERRORS``
     - RO
     - counter
     - 0
     - received frames with a bad FCS
   * - 0x48
     - ``RX_FRAME_ERRORS``
     - RO
     - counter
     - 0
     - received frames with ``RX_ER``, shorter than 64 or longer than 1522 bytes, or cut by a full receive FIFO
   * - 0x4C
     - ``RX_DROPPED``
     - RO
     - counter
     - 0
     - good frames that were not used: other destination, unsupported type, ARP request while a reply is waiting, register request while the request buffer is busy
   * - 0x50
     - ``REG_REQUESTS``
     - RO
     - counter
     - 0
     - register requests accepted for execution
   * - 0x54
     - ``REG_BAD_REQUESTS``
     - RO
     - counter
     - 0
     - datagrams to the register port whose payload is malformed
   * - 0x58
     - ``ARP_REQUESTS``
     - RO
     - counter
     - 0
     - ARP requests for ``BOARD_IP`` accepted for a reply
   * - 0x5C
     - ``TX_FRAMES``
     - RO
     - counter
     - 0
     - transmitted frames of every kind
   * - 0x60
     - ``RO_PACKETS``
     - RO
     - counter
     - 0
     - readout packets sent
   * - 0x64
     - ``RO_OVERLENGTH``
     - RO
     - counter
     - 0
     - events longer than 736 words, sent cut to 736 words
   * - 0x68
     - ``LINK_LOSSES``
     - RO
     - counter
     - 0
     - transitions of ``link_up`` from 1 to 0

Concurrent access
~~~~~~~~~~~~~~~~~

Operations of one request are executed in order, so a read that follows a write in the same request returns the written value. Only one request is executed at a time.

``BOARD_MAC_*``, ``BOARD_IP`` and ``REG_PORT`` are compared with each received frame byte by byte. A write takes effect for frames whose first byte arrives after the write. A frame that is being received during the write can therefore match neither the old nor the new value and is dropped. The response to the request that writes them is sent from the addresses and port to which that request was sent, and so is an ARP reply in flight.

``RO_SRC_PORT``, ``RO_DST_*``, ``BOARD_MAC_*`` and ``BOARD_IP`` are copied at the start of each readout packet. A write takes effect from the next packet, and a packet never carries a mix of old and new values.

Clearing ``RO_CONTROL.enable`` stops the readout stream at once, also in the middle of an event. The rest of that event is taken when the bit is set again, and whole events already in the port stay there until then.

A change of ``LINK_CONTROL.use_inband`` can take the link down at once, which resets the receive path and loses a frame in reception. The response to the request that made the change is still sent.

A write to ``MDIO_COMMAND`` with a new sequence number while a transfer is running is answered with ``REG_RETRY`` and is not stored. A write with the stored sequence number is answered with ``REG_OK`` and does nothing, so a repeated request never repeats a transfer. The first command after configuration must use a sequence number other than 0.

A counter read returns its value in the cycle of the read. The order against a count in the same cycle is free.
