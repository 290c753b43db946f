Floorplan
=========

The data crosses the die from left to right. The ADC lanes and the timing receiver enter on the left edge, the halo and trigger links leave on the right edge, and the Ethernet PHY sits on the top edge. The flow fixes the sites of three kinds of cells before placement and leaves every other cell to the placer, without region constraints.

Tile coordinates are those of nextpnr. Column ``X`` counts from the left edge (0) to the right edge (126), and row ``Y`` from the top edge (0) to the bottom edge (95). The fabric spans columns 2 to 124 and rows 2 to 93. The device has four block RAM rows (22, 46, 70 and 82) and three multiplier rows (10, 34 and 58), each with 52 sites along the width of the die. The PLLs sit in the four corners, and the CLKDIVF of each side in row 46 of its edge (``X0/Y46`` and ``X126/Y46``).

I/O placement
-------------

Every interface keeps to one edge of the die, in the banks given in the pin chapter.

.. list-table::
   :header-rows: 1

   * - Edge
     - Bank
     - Pin rows or columns
     - Interface
   * - left
     - 7
     - row 35
     - ``bcr``, ``l1a``, ``cleaner_lock``, ``busy``
   * - left
     - 7
     - rows 38 to 44
     - ADC chip 2 (lanes 16 to 19, frame lane 22)
   * - left
     - 6
     - rows 47 to 71
     - ADC chips 0 and 1 (lanes 0 to 15, frame lanes 20 and 21)
   * - left
     - 6
     - row 92
     - ``bunch_clk_p``, dedicated input of the ADC PLL in the lower left corner
   * - right
     - 2
     - rows 38 to 44
     - halo links 0 to 2, in and out
   * - right
     - 3
     - rows 47 to 53
     - halo links 3 to 5, in and out
   * - right
     - 3
     - rows 56 to 62
     - trigger links 0 to 2
   * - top
     - 0
     - column 65
     - ``osc_125``
   * - top
     - 1
     - columns 71 to 92
     - RGMII, MDC, MDIO, PHY reset and interrupt
   * - bottom
     - 4
     - none
     - no user pin

The halo and trigger links sit around row 46, next to the edge-clock bridge and the right CLKDIVF, and the ADC lanes of both left banks around the left CLKDIVF in the same row.

Fixed sites
-----------

``flow/sites.py`` binds these cells to their sites before placement (``nextpnr-ecp5 --pre-place``) in the full-size runs and in the out-of-context runs of ``pedestal_baseline`` and ``filter_bank``. It stops the run when a cell that it expects is missing.

.. list-table::
   :header-rows: 1

   * - Cells
     - Sites
     - Reason
   * - 80 pedestal tables (DP16KD)
     - block RAM rows 46, 70, 82 and 22 for groups 0 to 3, the 20 leftmost sites of the row (columns 4 to 46), the four blocks of a channel side by side
     - The read and write addresses of a group pass registers of their own and reach only their row. Each row is the one nearest the ADC pins of its group. The static placer had stalled on the 80 free blocks with a block RAM overlap of 25 to 33% when every channel had its own address register (``runs/pnr-02-fanout``, ``runs/pnr-07-59cb28b``).
   * - 100 filter multipliers (MULT18X18D)
     - multiplier row 34 for channels 0 to 4, 12 and 13, row 58 for channels 5 to 11 and 14, row 10 for channels 15 to 19; the five taps of a channel side by side, the channels of a row spread evenly from column 4 to column 119
     - Each channel is in a multiplier row next to the block RAM row of its pedestal group, with at most 40 of the 52 sites of a row in use. Placed freely, 51 of the 52 multipliers of row 58 were taken and routing did not converge in that row (``runs/pnr-10-1dd8836``).
   * - divider phase samples (``sample_main`` of the left check, ``sample_main`` and ``sample_alt`` of the right check)
     - ``X2/Y45``, ``X124/Y45`` and ``X124/Y53``
     - The ``CLKOS`` route to each sample must fall inside the window of the skew bound (clocks chapter, Divider phase check). Placed freely, the left sample landed in the middle of the die with a route of 4.79 ns. ``sample_alt`` sits lower than the others, because from ``X124/Y45`` its route from the holdover PLL in the upper right corner was 2.54 ns, 0.01 ns short of its window (``runs/pnr-11-822eef1``).

The 14 calibration multipliers, the other 41 block RAMs (latency buffer, derandomizer, capture, request and event buffers, filter coefficient image) and all logic are placed freely. Because the filter channels are spread along the whole width of the multiplier rows, every signal to them goes from a register to a register across the die (front end chapter, Matched filter bank).

Regions
-------

``flow/floorplan.py`` defines a rectangular region for each unit and one for each divider phase check. ``make full FLOORPLAN=checks`` applies the two check regions and ``make full FLOORPLAN=all`` all of them. The default is ``FLOORPLAN=none``, and the committed flow uses no region. The script sizes nothing by itself, but it stops before placement when the cells of a region need more block RAM or multiplier sites than the region holds, or more than 85% of its logic sites. The static and heap placers keep cells inside a region (``tests/flow/test_region_placers.py``). The simulated-annealing placer leaves them outside, so the flow refuses a floorplan with it.

.. list-table::
   :header-rows: 1

   * - Regions
     - Run
     - Outcome
   * - all, static placer
     - ``runs/pnr-05-floorplan``, commit 89cb21b, seed 1
     - The analytic placement converged, and strict legalisation of 44,889 cells then made no progress for 52 minutes, against about 7 minutes for a whole placement without regions. The run was stopped without a result.
   * - all, heap placer
     - ``runs/pnr-05-floorplan``, commit c7edd75, seed 1
     - The placer stopped after about 15 minutes, having found no legal site for a cell of the ADC unit's timing copy in 10,001 attempts.
   * - divider phase checks, static placer
     - ``runs/pnr-08-732b033``, seeds 1 to 4
     - Legalisation made no progress for 16 minutes on seeds 1 and 2, which were stopped. Seed 3 routed with both samples inside their windows and ``clk_proc`` at 86.34 MHz. Seed 4 was stopped in routing with rising overuse. Seed 5 of the same netlist without regions routed at 103.70 MHz.

The unit regions fail because they overlap and are too full. The pedestal, filter and calibration regions share most of the die, and the filter region alone holds 15,216 cells in 78 of the 127 columns, so the strict legaliser has to fit the cells of several units into the same crowded area within hard bounds. The ADC region (columns 2 to 20) had to take 6,743 cells of the lane receivers beside its block RAM and I/O columns, and its logic sites were not counted against them at the time. The two check regions were replaced by the fixed sample sites above, which kept all three samples inside their windows on every seed of every full-size run from ``runs/pnr-12-a78eb0e`` to ``runs/pnr-20-a042d6b`` without a region. A region set that is used again must be sized from the packed cell counts of each site type with a margin, and must not overlap another region.

Placement of the units
----------------------

In the full run of commit a042d6b (``runs/pnr-20-a042d6b``, seed 1) the placer arranges the units along the data flow. For each unit the table gives the range of columns and the range of rows that hold its tiles in the placement picture once the outer tenth on either side is left out. Seed 1 of commit a95bf84 (``runs/pnr-17-a95bf84``) shows the same arrangement, every unit within six tiles of these bounds except the other core logic, which spreads further to the right, and seeds 1 of commits 8e4d58e and 4350c6d (``runs/pnr-24-8e4d58e``, ``runs/pnr-25-4350c6d``, the latter below) show it too when the pictures are compared by eye.

.. list-table::
   :header-rows: 1

   * - Unit
     - Columns
     - Rows
     - Position
   * - ``adc_frontend``
     - 4 to 24
     - 35 to 75
     - along the left edge, beside the ADC pins
   * - ``pedestal_baseline``
     - 20 to 44
     - 21 to 80
     - right of the receivers, around its tables in the left part of the four block RAM rows
   * - ``filter_bank``
     - 14 to 112
     - 11 to 59
     - in bands along the three multiplier rows, over the whole width of the upper two thirds of the die
   * - ``timing_calib``
     - 44 to 105
     - 17 to 76
     - mainly in the upper right quarter, between the filter channels and the halo and gather units
   * - ``halo_links``
     - 85 to 122
     - 35 to 66
     - along the right edge, beside the halo pins
   * - ``gather_veto``
     - 80 to 121
     - 63 to 91
     - in the lower right corner, below the halo links
   * - ``trigger_out``
     - 74 to 85
     - 51 to 87
     - in the lower middle, between the readout and the gather unit, 40 to 50 columns from the trigger pins
   * - ``readout``
     - 50 to 78
     - 46 to 86
     - in the lower middle, below the other core logic
   * - ``eth_port``
     - 45 to 79
     - 3 to 23
     - along the top edge, below and left of the RGMII pins
   * - clock block (supervisor, divider syncs and checks)
     - 71 to 96
     - 15 to 40
     - right of the Ethernet port on ``clk_eth``, apart from the three fixed samples
   * - other ``awash_core`` logic (``proc_timing``, ``reg_decode``, ``param_commit``, timing copies)
     - 41 to 88
     - 27 to 65
     - in the middle of the die

The two left corners stay almost empty, apart from the filter channels of row 10 and the pedestal tables of row 82. The worst paths of the last full run are the capture's state register, a filter channel's output adder and the derandomizer's handshake into the readout buffer (``runs/pnr-25-4350c6d``).

.. figure:: floorplan-placement.png

   Placement of seed 1 of the full run of commit 4350c6d (``runs/pnr-25-4350c6d``), one colour per unit: ADC receiver blue, pedestal orange, filter green, calibration red, halo links purple, gather and veto brown, trigger links pink, readout olive, Ethernet cyan, clock block black, other grey.
