Interface timing
================

Every external interface of the image has a budget here: what the far end guarantees, the board, the figures of the device at its pins, and the margin that is left. The ADC lanes and the halo inputs carry no clock with their data and are aligned at run time by a scan of the DELAYF taps, and the receiver of the trigger links must align in the same way. For them the budget covers only what the scan cannot take up. The other interfaces are sampled on a clock of known phase and have a static budget.

Figures marked *assumed* were not found in a document available to the project and must be replaced by the data sheet or board figure before the board is released. Device figures at the pins come from the External Switching Characteristics of the ECP5 and ECP5-5G Family Data Sheet, as quoted in the ECP5 and ECP5-5G High-Speed I/O Interface technical note (sections Receive Aligned Interface and DDR Clock to Out Constraints for Transmit Interfaces). Those examples are given for the maximum rate of each interface (edge clock 400 MHz) without a speed grade, and are used here for speed grade 8 at 240.47 MHz, which is itself an assumption. Route delays are the arc delays that the flow records after routing, from ``make full`` on commit 590a546 (seeds 1 to 3, ``runs/pnr-09-590a546``). nextpnr gives zero delay for the primary and edge clock trees, so no clock insertion delay is available from the flow.

The bit period of the ADC, halo and trigger lanes is 1 / (12 x 40.079 MHz) = 2.079 ns.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Method
     - Margin
   * - ADC frame lanes ``adc_lane_p[22:20]``
     - eye scan over 128 DELAYF taps, centre of the longest stable run
     - at least 8 stable taps (200 ps at the assumed step) required by the aligner, beyond the register's own window, which a stable tap already excludes
   * - ADC data lanes ``adc_lane_p[19:0]``
     - frame lane's centre tap plus a fixed per-lane offset, static skew budget against the frame lane
     - 382 ps on each side, all figures assumed
   * - Halo inputs ``halo_in_p[5:0]``
     - eye scan per link, sampling point between the two edges of the eye
     - 222 ps on each side after the scan, jitter and drift assumed
   * - Halo and trigger outputs
     - ODDRX2F on ``eclk_link``, no clock forwarded
     - 1.66 ns of eye at the pin, the far end aligns
   * - ``bcr``, ``l1a``
     - input register in the I/O cell, ``clk_proc`` edge chosen by ``SAMPLE_SLOT``
     - 2.84 ns of setup and 13.28 ns of hold at the default ``SAMPLE_SLOT`` 0 (and 1), 11.16 ns and 4.97 ns at 2, most figures assumed
   * - ``cleaner_lock``, ``phy_int_n``, ``mdio`` in
     - two-register synchronizer
     - none needed
   * - ``busy``
     - combinational from ``rst`` and a ``clk_proc`` register
     - level, 4.36 to 4.55 ns of route to the pin
   * - RGMII receive
     - IDDRX1F on ``rgmii_rxc``, clock delayed in the PHY
     - 0.70 ns on each side with assumed device figures
   * - RGMII transmit
     - ODDRX1F on ``clk_eth``, ``rgmii_txc`` on ``clk_eth90``
     - 0.49 ns on each side
   * - MDC, MDIO
     - MDC = ``clk_eth`` / 64, 512 ns period
     - more than 200 ns

ADC lanes
---------

The ADCs are clocked by the board's jitter cleaner, and their serial clock does not reach the device. Each lane is taken by a DELAYF and an IDDRX2F on the edge clock of its bank (240.47 MHz from the ADC PLL, locked to the bunch clock), so lane and edge clock have the same frequency and a phase that depends on the cleaner, the ADC and the board. The aligner scans the three frame lanes over all taps and puts each on the centre of its longest run of stable taps, and it fails an eye narrower than 8 taps (see the front-end chapter). The scan therefore absorbs the phase of each chip and every static delay that a chip's lanes share. What it cannot absorb is the skew of a data lane against its frame lane, because data lanes get no scan, and the drift after the scan.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Source
   * - bit period
     - 2,079 ps
     - 481 Mb/s, specification
   * - setup plus hold of the IDDRX2F, at the pin
     - 640 ps
     - 0.320 ns each, ``GDDRX2_RX.ECLK.Centered`` at 400 MHz, data sheet figure as quoted in the technical note, speed grade assumed
   * - ADC output skew, data lane to frame lane of one chip
     - 100 ps
     - assumed, ADC data sheet
   * - ADC output jitter, peak to peak
     - 100 ps
     - assumed, ADC data sheet
   * - board trace mismatch within one chip's lanes
     - 50 ps
     - assumed, board rule
   * - pin-to-register skew and edge clock skew within one bank
     - 100 ps
     - assumed. The routed image shows 0.05 ns from every pad to its I/O logic and no delay on the edge clock, which nextpnr does not model
   * - edge clock jitter, peak to peak
     - 100 ps
     - assumed, PLL
   * - DELAYF step
     - 25 ps
     - assumed, the tap of the behavioral model
   * - drift between alignments (temperature, cleaner phase)
     - 200 ps
     - assumed
   * - sum
     - 1,315 ps
     -
   * - margin
     - 764 ps, 382 ps on each side
     -

The per-lane offset register takes up a known skew of a data lane, so only its variation over boards and temperature counts, but the figure above assumes no such correction. A lane whose skew to its frame lane exceeds the margin takes its bits one bit time early or late, which shows as wrong data and not as a frame error, because only the frame lanes are checked. The testbench drives up to 160 ps of fixed skew per lane and a triangular drift of 600 ps peak over six orbits, which the run shows to be taken up, but it does not model the aperture of the register.

Halo links
----------

Each halo receiver scans its own DELAYF over 128 taps and sets the sampling point between the two edges of the eye it saw (see the halo chapter), so the cable, the neighbor's phase and the board are taken up for each link alone. The far end is an identical board, so its output figures are the device's own.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Source
   * - bit period
     - 2,079 ps
     - specification
   * - output uncertainty of the neighbor's ODDRX2F, both sides of the bit
     - 320 ps
     - 0.16 ns each, ``GDDRX2_TX.Aligned`` at 400 MHz (tDIA, tDIB), as quoted in the technical note, speed grade assumed
   * - jitter of the two link PLLs, peak to peak
     - 200 ps
     - assumed, 100 ps each
   * - cable and connector, intersymbol interference
     - 150 ps
     - assumed
   * - setup plus hold of the IDDRX2F
     - 640 ps
     - as for the ADC lanes
   * - DELAYF step
     - 25 ps
     - assumed
   * - drift after the scan
     - 300 ps
     - assumed
   * - sum
     - 1,635 ps
     -
   * - margin
     - 444 ps, 222 ps on each side
     -

A receiver whose line loses its control words rescans, so a drift beyond the margin costs words of that link and not a silent error. The halo unit testbench requires every sampling point to lie at least 35 taps (875 ps at the assumed step) from every edge the scan saw. That is a check of the scan, made with edges without jitter, and not a figure of the device.

Trigger and halo outputs
------------------------

The nine outputs are ODDRX2F cells on ``eclk_link`` and ``clk_link``, all in banks 2 and 3 behind the right edge-clock bridge. No clock is sent with them, so the receiver of the trigger word must align each lane as the halo receiver does. The device guarantees each bit within 0.16 ns of its edge-clock edge (``GDDRX2_TX.Aligned``), which leaves 2.079 - 2 x 0.16 - 0.1 (assumed edge clock jitter) = 1.66 ns of eye at the pin. The word format and the control words on which a receiver aligns are given in the trigger chapter. The trigger receiver is not named by the specification, and its input window is not budgeted here.

Timing receiver
---------------

``bcr`` and ``l1a`` are LVCMOS25 inputs. Their first register sits in the I/O cell and runs on ``clk_proc``, so it takes the pin at every ``clk_proc`` edge, three times per crossing. ``SAMPLE_SLOT`` selects which of these samples is used and where it acts (see the ports and registers chapter). The default 0 uses the edge that starts slot 1 of the pin crossing, 8.32 ns into it, and holds the level for one crossing, so it acts exactly where a sample at the edge that ends the pin crossing would act. That position is the one that ``ACCEPT_DELAY`` of the readout and the bunch-counter reset two crossings before crossing 0 assume. Settings 1 and 2 (3 acts as 2) use the edge that starts slot 1 or slot 2 and act one crossing earlier, so ``ACCEPT_LATENCY`` is then written one lower. No setting samples at the edge that ends the pin crossing, because that edge falls where the timing receiver changes its outputs.

A ``clk_proc`` edge reaches the register a delay ``D`` after the bunch clock edge at its pin. The ADC PLL aligns ``CLKOP`` at its feedback input with the reference at ``CLKI``, so ``D`` is the input buffer of the bunch clock pair and the route to the PLL, less the feedback route, plus the edge clock, divider and primary tree delays from ``CLKOP`` to the register:

``D = 0.437 + 0.250 - 0.718 + 0.40 + d_cell + t_PLL = 0.37 ns + d_cell + t_PLL``

The input buffer (LVDS ``PAD`` to ``PADDI``, 0.437 ns) is from the Trellis timing database for speed 8. The route to the PLL (0.250 ns), the feedback route (0.718 ns) and the modelled part of the clock path (0.40 ns, see the clocks chapter, Skew bound) are the arc delays of the routed images of commit 7e392c5 (seeds 1 to 4, all equal, ``runs/pnr-18-7e392c5``). ``d_cell``, the ECLKSYNCB, CLKDIVF and primary tree delays that nextpnr does not model, is the 1.5 to 3.5 ns that the clocks chapter assumes, and ``t_PLL``, the static phase error of the PLL, is taken as plus or minus 0.5 ns (assumed). ``D`` therefore lies between 1.37 and 4.37 ns.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Source
   * - timing receiver clock-to-output after its bunch clock edge
     - 1.0 to 5.0 ns
     - assumed. The testbench drives 2 ns
   * - board skew between the bunch clock pair and the signal
     - plus or minus 0.5 ns
     - assumed
   * - pin to the register's ``DI``
     - 0.876 to 0.926 ns
     - LVCMOS25 ``PAD`` to ``PADDI`` 0.826 to 0.876 ns (Trellis timing database, speed 8), plus the 0.05 ns pad route of the routed image
   * - setup and hold of the I/O register (``IREG``, ``DI``)
     - 0.317 ns and 0.258 ns
     - Trellis timing database, speed 8
   * - ``clk_proc`` jitter, taken from each side
     - 0.1 ns
     - assumed
   * - ``D``
     - 1.37 to 4.37 ns
     - see above, ``d_cell`` and ``t_PLL`` assumed

Counted from the bunch clock edge that launches a pin crossing, the level is valid at ``DI`` from 5.0 + 0.5 + 0.926 = 6.426 ns at the latest until 24.951 + 1.0 - 0.5 + 0.876 = 26.327 ns at the earliest, when the next level may arrive. The edge that starts slot ``k`` of the pin crossing arrives at 8.317 ``k`` + ``D``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Used by ``SAMPLE_SLOT``
     - Setup (ns)
     - Hold (ns)
   * - slot 1, 9.69 to 12.69 ns
     - 0 (default) and 1
     - 9.687 - 6.426 - 0.317 - 0.1 = 2.84
     - 26.327 - 12.687 - 0.258 - 0.1 = 13.28
   * - slot 2, 18.00 to 21.00 ns
     - 2 and 3
     - 18.004 - 6.426 - 0.317 - 0.1 = 11.16
     - 26.327 - 21.004 - 0.258 - 0.1 = 4.97
   * - slot 0 of the next crossing, 26.32 to 29.32 ns
     - none
     - 19.48
     - 26.327 - 29.321 - 0.258 - 0.1 = -3.35

Every setting has positive setup and hold with these figures. The edge that ends the pin crossing would fail hold by up to 3.35 ns, because it falls within the receiver's own output change, and no setting uses it. A receiver whose clock-to-output exceeds 7.8 ns leaves no setup at the slot 1 edge and needs ``SAMPLE_SLOT`` 2.

The budget holds only while the first register of each pin is the I/O cell register. If synthesis or placement moves it into the fabric, a general route is added (the routes from the I/O registers to their first loads are 2.6 to 3.4 ns in the routed images of commit 7e392c5, ``runs/pnr-18-7e392c5``) to the data path and a different branch of the primary tree to the clock, which can take up the whole setup margin of the slot 1 edge. Every routed image of a release must therefore show, for ``bcr`` and ``l1a``, the input register packed into the I/O logic in ``IREG`` mode (``INFF`` driving ``bcr_in`` and ``l1a_in``) with the pad routed to ``PADDI`` in 0.05 ns, on every seed that is reported. The routed images of commit 590a546 (seeds 1 to 3) and 7e392c5 (seeds 1 to 4) show this. The flow does not fail on it, and no run of the current capture has been placed and routed.

``cleaner_lock`` is asynchronous and goes through a two-register synchronizer in every domain that uses it. ``busy`` is asynchronous at the receiver. It is ``rst`` or a ``clk_proc`` register, formed in one LUT, and its route to the pin is 4.36, 4.54 and 4.55 ns on seeds 1, 2 and 3. The bunch clock pair is the reference of the ADC PLL and has no setup or hold. Its jitter passes to every edge clock, and the PLL's input jitter limit is not given here.

RGMII receive
-------------

The PHY runs with its internal receive delay (RGMII-ID), so ``rgmii_rxc`` arrives about 2 ns after the edges of its data, near the middle of each 4 ns half period. ``rgmii_rxc`` is on a primary clock pin and clocks the IDDRX1F cells of ``rgmii_rxd`` and ``rgmii_rx_ctl`` over the primary tree. The device figures for this case are the pin-referenced setup and hold of a centered X1 receive with the clock on a PCLK pin (``GDDRX1_RX.SCLK.Centered``), which include the clock tree. They were not found in the available documents.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Source
   * - data valid before the delayed clock edge at the PHY's pins (TsetupT)
     - 1.2 ns minimum
     - Reduced Gigabit Media Independent Interface (RGMII) version 2.0, timing specifications, internal delay
   * - data valid after the delayed clock edge (TholdT)
     - 1.2 ns minimum
     - as above
   * - board trace mismatch between RXC and RXD, RX_CTL
     - plus or minus 0.05 ns
     - assumed, board rule
   * - setup and hold of the IDDRX1F at the pins, clock on a PCLK pin
     - 0.45 ns each
     - assumed, ``GDDRX1_RX.SCLK.Centered``
   * - margin
     - 1.2 - 0.05 - 0.45 = 0.70 ns on each side
     -

The margin holds only if the data sheet's pin-referenced window is no wider than the assumed one. A PHY without internal delay would put the clock on the data edges and leave no window at all. The routed image places the IDDRX1F cells in the I/O cells of their pins (0.05 ns from the pad).

RGMII transmit
--------------

The data pins are ODDRX1F cells on ``clk_eth``, and ``rgmii_txc`` is an ODDRX1F on ``clk_eth90``, which the Ethernet PLL places 90 degrees (2 ns) after ``clk_eth``. The PHY's internal transmit delay must be off.

.. list-table::
   :header-rows: 1

   * - Term
     - Figure
     - Source
   * - setup required at the PHY (TsetupR)
     - 1.0 ns minimum
     - RGMII version 2.0, timing specifications
   * - hold required at the PHY (TholdR)
     - 1.0 ns minimum
     - as above
   * - clock offset from the data at the FPGA
     - 2.0 ns
     - ``clk_eth90`` phase, clock chapter
   * - output skew between ODDRX1F pins of one bank
     - plus or minus 0.16 ns
     - assumed equal to tDIA and tDIB of ``GDDRX2_TX.Aligned``
   * - skew between the ``clk_eth`` and ``clk_eth90`` trees
     - plus or minus 0.20 ns
     - assumed, both are primary clocks of one PLL
   * - PLL jitter
     - 0.10 ns
     - assumed
   * - board trace mismatch
     - plus or minus 0.05 ns
     - assumed, board rule
   * - margin
     - 2.0 - 0.51 - 1.0 = 0.49 ns on each side
     -

MDC and MDIO
------------

MDC is ``clk_eth`` / 64, a 512 ns period. ``mdio`` is driven after the falling edge of MDC, 256 ns before the PHY samples it at the rising edge, against the 10 ns of setup and 10 ns of hold that IEEE 802.3 (clause 22, management interface timing) asks for. A PHY may drive read data up to 300 ns after the rising edge of MDC. The device takes ``mdio`` through a two-register synchronizer and uses the sample of the last ``clk_eth`` cycles before the next rising edge, 512 ns after the launching edge, so more than 200 ns remain. The routes of ``mdc``, the ``mdio`` output enable and the ``mdio`` input are 1.1 to 2.1 ns in the routed image and do not matter at this rate.

Not budgeted
------------

The input jitter limit of the ADC and link PLLs, the signal levels of the LVDS pairs, and the trigger receiver's input window are not budgeted. No static timing of any interface is checked by a tool of the flow, because the LPF carries no input or output delay constraints and nextpnr reports none for these pins. Every margin above rests on at least one assumed figure.
