# Floorplan: neither placer legalizes the regions

Commit 89cb21b (the RTL of commit f7d8602 with the flow that adds the floorplan), one seed: `python3 scripts/flow.py full --seeds 1 --committed-seed 1 --jobs 1 --floorplan`. The aim was to compare the floorplan against the run without regions of the same RTL and seed (`runs/pnr-04-timing-copies`, 73.99 MHz `clk_proc`).

The static placer converged its analytic placement as before (overlap COMB 9.8%, FF 3.3%), then reported `Strict legalising 44889 cells...` and made no further progress in 52 minutes, against a whole placement of about 7 minutes without regions. The run was stopped by hand, so there is no timing figure, routed image or placement picture.

```
floorplan: pedestal x 2 to 51, y 2 to 93, 10066 cells, 80 baseline tables in the left 22 block RAM sites of the four rows, next to the receivers
floorplan: filter x 2 to 79, y 2 to 93, 15216 cells, 100 multipliers in the left 34 sites of the three multiplier rows, fed from the pedestal unit
floorplan: calibration x 60 to 104, y 2 to 93, 9654 cells, 14 multipliers right of the filters, on the way to the gather crossbar
Info: overlap: COMB=9.8%, FF=3.3%, RAM=0.0%, MUL=0.0%
Info: Strict legalising 44889 cells...
```

## Cause and next step

The regions of the pedestal, filter and calibration units overlap each other over most of the die and the filter region alone takes 15,216 cells in 78 of 127 columns, so the strict legaliser of the static placer has to fit cells of several units into shared, crowded areas with hard bounds. An earlier run without regions stalled the same way when every channel had its own table address copy (`runs/pnr-02-fanout`). The next attempt places with the floorplan under the heap placer, which also honours regions, and leaves the static placer to run without them.

## Heap placer with the same regions

Commit c7edd75, one seed: `AWASH_PLACER=heap python3 scripts/flow.py full --seeds 1 --committed-seed 1 --jobs 1 --floorplan`. The heap placer stopped after about 15 minutes with

```
ERROR: Unable to find legal placement for cell 'u_core.u_tm_adc.tm_early_LUT4_Z_9' of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The cell belongs to the ADC unit's timing copy, which the floorplan puts in the ADC region (columns 2 to 20) together with 6,742 other cells of the lane receivers. The likely cause is that the region has too few logic sites once its block RAM and I/O columns are taken; the site count of the region was not checked against the packed cells. Neither placer legalizes these regions, so the floorplan stays off in the full runs until the regions are sized from the packed cell counts per site type with a margin and do not overlap.
