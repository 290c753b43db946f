awash-tpg trigger board image
=============================

The board digitizes a tile of 4 x 5 scintillating crystals and sends, for every bunch crossing, a 36-bit trigger word: the tile energy without vetoed crystals, one veto bit per crystal and a late flag. A hadron that ionizes a photodetector directly leaves a fast, isolated spike that looks like a high-energy electron. Each crystal's pulse is therefore filtered for the scintillation shape and for the direct-ionization shape, and a spike-shaped candidate that is isolated from its four edge-sharing neighbors is vetoed. Some of those neighbors sit on the four neighboring boards, whose border energies arrive over six halo links. A Level-1 readout and a gigabit Ethernet register port complete the board.

The image runs on an LFE5U-85F, speed grade 8, in the CABGA756 package, with processing at 120.24 MHz (three slots per 24.95 ns crossing) and a fixed latency from ADC pins to trigger pins of at most 20 crossings.

.. toctree::
   :maxdepth: 1

   structure
   formats
   frontend
   trigger
   halo
   readout
   ethernet
   latency
   clocks
   resets
   pins
   floorplan
   interface
   interface_timing
   model
   verification
   design_review

Reference documents
-------------------

Three theses supply the fixed figures and the methods that the design follows. They are cited by title and section:

- the master's thesis on the LATOME firmware for the LHC-ATLAS liquid-argon calorimeter trigger (the energy and energy-times-time filters, saturation detection, the selection block and per-orbit ADC sums),
- "Integration test of muon trigger system for High-Luminosity LHC-ATLAS experiment: Refinement of timing parameters and commissioning of trigger and readout circuits using test pulse" (link alignment in whole crossings plus a fine phase),
- "Improvement of the DAQ system using RAM functions in the J-PARC E16 experiment" (latency buffer and derandomizer).
