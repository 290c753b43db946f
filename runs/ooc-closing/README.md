# Out-of-context runs of the units changed for closure

Each unit changed by the closing commits was placed and routed alone at 160 MHz (static placer, seed 1 unless stated), with the commands below. The figure is nextpnr's routed maximum frequency. The RTL is that of the commit named, and no later commit changed the unit unless the table says so.

| Unit | RTL of commit | `clk` (MHz) | Other clocks (MHz) | Result | Command |
|---|---|---|---|---|---|
| `timing_calib` | a2fa489 (final) | 179.40 | | met | `OOC_OUT=build/trigger3 sh tests/unit/trigger/ooc.sh timing_calib 1` |
| `gather_veto` | 7c6a710 | 211.69 | | met | `sh tests/unit/trigger/ooc.sh gather_veto 1` |
| `halo_links` | b6f78cf | 172.06 | `clk_link` 187.65 | met | `sh tests/unit/trigger/ooc.sh halo_links 1` |
| `adc_frontend` | 7c6a710 | 174.67 | | met | `python3 scripts/flow.py ooc --top adc_frontend --seeds 1` |
| `filter_bank` | 7c6a710, multipliers at the image's sites (a95bf84) | 141.44 (seed 1), 152.23 (seed 2) | | not met | `python3 scripts/flow.py ooc --top filter_bank --seeds 1 2` |
| `filter_bank` | 7c6a710, multipliers placed freely | 128.50 (seed 1), 128.80 (seed 2) | | not met | the same before `flow/sites.py` took the filter alone |
| `eth_port` | a95bf84 | | `clk_eth` 168.89 (166.72 asked), `clk_proc` 245.52, `rgmii_rxc` 236.91 | met | `SEEDS=1 sh tests/unit/eth/timing.sh` |
| `readout` | a95bf84 | 193.69 | `clk_eth` 221.34 | met | `sh tests/unit/readout/ooc.sh 1` |
| `timing_calib` | 0f871fe | 181.69 (seed 1), 178.76 (seed 2), 179.44 (seed 3) | | met | `sh tests/unit/trigger/ooc.sh timing_calib 1` and seeds 2, 3 |
| `readout` | 0f871fe | 194.10 (seed 1), 200.88, 193.95, 194.78, 202.39 (seeds 2 to 5) | | met | `sh tests/unit/readout/ooc.sh 1` and seeds 2 to 5 on the same netlist |
| `eth_port` | 0f871fe | | `clk_eth` 181.69 (166.72 asked), `clk_proc` 260.55, `rgmii_rxc` 215.10 | met | `SEEDS=1 sh tests/unit/eth/timing.sh` |

The rows of commit 0f871fe are of the frame builder, readout builder and calibration changes of that commit; the same netlist of `eth_port` gave 171.56 and 181.46 MHz on two routings of an intermediate version, so a single figure carries about 10 MHz of noise. `filter_bank`, `halo_links` and `pedestal_baseline` were not run alone after their register-path changes of commits 0f871fe and c417500.

`param_commit` and `reg_decode` are part of `awash_core` and have no run of their own. `pedestal_baseline` was not changed by these commits except for its constant-index pedestal read; it was not run again (148.2 MHz before the regrouping of the earlier release).

## filter_bank

The filter is the one changed unit below the aim. Its worst path in both sited runs runs from the carry-save registers through the final adder, the range check of the 18-bit result and its saturation into `e_hold`, `et_hold` or `ed_hold` (5.6 to 7.0 ns, most of it route between the channel's slices). With the multipliers placed freely the worst path was instead a 5.6 ns route from a multiplier output to the first pair adder. In the full image the same adder path was within 12 ps of its limit on one seed of commit b6f78cf and had more than 0.3 ns of slack on every seed of the runs of commits 7c6a710 and a95bf84 (their endpoint slack reports). Splitting it would move the outputs of the filter by a cycle, and the latency has no cycle to spare (4.1 ns of margin at the pins).
