Pins and banks
==============

The pin plan places the ADC lanes and the timing receiver on the left side (banks 6 and 7), the halo and trigger links on the right side (banks 2 and 3) and the Ethernet PHY and the oscillator on the top (banks 0 and 1).

Package pins, banks, pin functions and DQS groups come from the Trellis database of the LFE5U-85F (``iodb.json``, package CABGA756). The port-to-pin table is ``constraints/pinmap.csv``. ``scripts/pinplan.py`` checks it against the database and against the port list of ``awash_top``, and writes ``constraints/awash_top.lpf`` and the pin table below (``doc/pins_table.rst``). Both outputs are generated and are never edited by hand::

    python3 scripts/pinplan.py

The script stops with an error, and writes nothing, on a pin that is not a user I/O of the package, a port whose standard does not match the supply of its bank or of another port in the bank, an LVDS output that is not on the A/B pair of a bank 2, 3, 6 or 7 site, on-chip termination outside those banks, a complement pin that is not the partner of the true pin, a clock on a pin without the needed function, a clock whose frequency differs from the one the specification gives for its port (bunch clock 40.079 MHz, PHY receive clock and oscillator 125 MHz), an LVDS input without the on-chip termination (the board has no termination resistors), a port of ``awash_top`` without a pin (or a pin map entry that is not a port), and a pin used twice. ``tests/pinplan/test_pinplan.py`` and ``tests/pinplan/test_pinplan_rules.py`` show each of these failing.

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Pins used, of the package pins of the bank
     - Content
   * - 0
     - top
     - 2.5 V
     - 1 of 56
     - 125 MHz oscillator
   * - 1
     - top
     - 2.5 V
     - 16 of 48
     - RGMII, MDC, MDIO, PHY reset and interrupt
   * - 2
     - right
     - 2.5 V
     - 12 of 48
     - halo links 0 to 2
   * - 3
     - right
     - 2.5 V
     - 18 of 64
     - halo links 3 to 5, trigger links
   * - 4
     - bottom
     - not set by the image
     - 0 of 24
     - none
   * - 6
     - left
     - 2.5 V
     - 38 of 64
     - ADC chips 0 and 1, bunch clock
   * - 7
     - left
     - 2.5 V
     - 14 of 48
     - ADC chip 2, bunch-counter reset, Level-1 accept, cleaner lock, busy
   * - 8
     -
     - not set by the image
     - 0 of 13
     - configuration pins only

The package has no bank 5. The image places no pin in banks 4 and 8, so their supplies are chosen by the board. The LPF sets the I/O standard of every port and the termination of every LVDS input. It sets no drive strength, slew rate or pull mode, so every pin has the default of the Trellis flow for its standard.

Differential ports
------------------

In the nextpnr ECP5 flow a differential pair is one top-level port on the true pin with ``IO_TYPE=LVDS``. The complement pin is implied, and the table lists it. LVDS inputs use the on-chip 100 ohm differential termination (``DIFFRESISTOR=100``). LVDS outputs use the true LVDS driver, which exists only on the A/B pair of a PIO group (ECP5 and ECP5-5G sysIO Usage Guide, section sysIO Buffer Overview), so the nine outputs are on PIO A and the six halo inputs on the C/D pairs of the same rows. The restriction of true LVDS outputs and of the input termination to the left and right banks is taken from the plan and enforced by the script. nextpnr accepted all 39 pairs in a pack of the whole image and in a place-and-route of the clock structure with a stand-in for ``awash_core``, whose configuration output (``--textcfg``) also checks the bank supplies (see the clock document).

Groups
------

.. list-table::
   :header-rows: 1

   * - Group
     - Bank, rows
     - Pins
     - Standard
   * - ADC chip 0, lanes 0 to 7 and frame lane 20
     - 6, rows 47 to 59 (DQS groups LDQ53, LDQ65)
     - 9 pairs in
     - LVDS, 100 ohm
   * - ADC chip 1, lanes 8 to 15 and frame lane 21
     - 6, rows 59 to 71 (LDQ65, LDQ77)
     - 9 pairs in
     - LVDS, 100 ohm
   * - ADC chip 2, lanes 16 to 19 and frame lane 22
     - 7, rows 38 to 44 (LDQ41)
     - 5 pairs in
     - LVDS, 100 ohm
   * - Bunch clock
     - 6, row 92, ``LLC_GPLL0T_IN``
     - 1 pair in
     - LVDS, 100 ohm
   * - Bunch-counter reset, Level-1 accept, cleaner lock, busy
     - 7, row 35
     - 3 in, 1 out
     - LVCMOS25
   * - Halo links 0 to 2
     - 2, rows 38 to 44
     - 3 pairs out (A/B), 3 pairs in (C/D)
     - LVDS
   * - Halo links 3 to 5
     - 3, rows 47 to 53
     - 3 pairs out (A/B), 3 pairs in (C/D)
     - LVDS
   * - Trigger links 0 to 2
     - 3, rows 56 to 62
     - 3 pairs out (A/B)
     - LVDS
   * - RGMII, MDC, MDIO, PHY reset and interrupt
     - 1, columns 71 to 92, ``rgmii_rxc`` on ``PCLKT1_0``
     - 16
     - LVCMOS25
   * - 125 MHz oscillator
     - 0, ``PCLKT0_0``
     - 1 in
     - LVCMOS25

Each ADC chip keeps its lanes and its frame lane in one bank. The halo and trigger links occupy the rows at the boundary of banks 2 and 3, next to the right edge-clock and bridge resources on row 46. The bunch clock is on the dedicated input of the lower-left PLL, which is the ADC PLL, and reaches the link PLL over a global net. The left edge clock is used in both left banks and the right edge clock, after the bridge, in both right banks (see the clock document).

Clock pins
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Pin
     - Function needed
     - LPF frequency
   * - ``bunch_clk_p``
     - AD1
     - GPLL input of a left PLL (``LLC_GPLL0T_IN``)
     - 40.079 MHz
   * - ``osc_125``
     - C17
     - PCLK (``PCLKT0_0``)
     - 125 MHz
   * - ``rgmii_rxc``
     - A18
     - PCLK (``PCLKT1_0``)
     - 125 MHz

Pin table
---------

.. include:: pins_table.rst
