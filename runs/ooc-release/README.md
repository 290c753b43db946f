# Out-of-context runs of the units changed for the release

Every unit whose RTL changed after its last run alone was placed and routed alone at 160 MHz (static placer), with the commands below, on a machine shared with the full-size and testbench runs. The figure is nextpnr's routed maximum frequency. The earlier figures are those of `runs/ooc-closing` unless the table says otherwise.

| Unit | RTL of commit | `clk` (MHz) | Other clocks (MHz) | Before | Result | Command |
|---|---|---|---|---|---|---|
| `timing_calib` | 81b24bb | 197.16 (seed 1), 185.63 (seed 2) | | 181.69 (0f871fe) | met | `sh tests/unit/trigger/ooc.sh timing_calib 1` and 2 |
| `timing_calib` | 95f3906 (refill counters) | 189.47 | | | met | `OOC_OUT=build/trig sh tests/unit/trigger/ooc.sh timing_calib 1` |
| `gather_veto` | 95f3906 | 225.89 | | 211.69 (7c6a710) | met | `OOC_OUT=build/trig sh tests/unit/trigger/ooc.sh gather_veto 1` |
| `adc_frontend` | 95f3906 | 170.30 | | 174.67 (7c6a710) | met | `python3 scripts/flow.py ooc --top adc_frontend --seeds 1` |
| `filter_bank` | 95f3906, multipliers at the image's sites | 153.40 (seed 1), 135.15 (seed 2) | | 141.44, 152.23 (7c6a710) | not met | `python3 scripts/flow.py ooc --top filter_bank --seeds 1 2 --jobs 2` |
| `pedestal_baseline` | working tree of ed7d01d | 154.37 (seed 1), 154.32 (seed 2) | | 133.03 (a042d6b, run for this record) | not met | `python3 scripts/flow.py ooc --top pedestal_baseline --seeds 1 2` |
| `halo_links` | working tree of 340dbe3 | 171.67 (seed 1), 169.00 (seed 2) | `clk_link` 210.79, 192.83 | 172.06, `clk_link` 187.65 (b6f78cf) | met | `sh tests/unit/trigger/ooc.sh halo_links 1` and 2 |
| `readout` | working tree of ed7d01d | 191.57 | `clk_eth` 202.51 | 194.10 (0f871fe) | met | `sh tests/unit/readout/ooc.sh 1` |
| `readout` | 4350c6d (latency buffer collision handling) | 191.13 | `clk_eth` 221.63 | 191.57 (ed7d01d) | met | `sh tests/unit/readout/ooc.sh 1` |
| `param_commit` | working tree of 5199fd6 | 185.29 | | 194.10 (6f5f877, run for this record) | met | `python3 scripts/flow.py ooc --top param_commit --seeds 1` |
| `proc_timing` | working tree of 8e078d9, I/O register attribute removed | 233.75 | | 232.18 (the same, before the change) | met | by hand, as below |
| `eth_port` | a8f2541 | | `clk_eth` 183.25 (166.72 asked), `clk_proc` 264.69, `rgmii_rxc` 228.78 | `clk_eth` 181.69 (0f871fe) | met | `SEEDS=1 sh tests/unit/eth/timing.sh` |

`proc_timing` cannot be packed alone with the I/O register attribute on its pin registers, so both versions were run with the attribute removed. `reg_decode`, whose answer pick changed in commit 2c55e72, is part of `awash_core` and has no run of its own.

`filter_bank` and `pedestal_baseline` stay below the aim. The worst path of `filter_bank` on both seeds is again the final adder, range check and saturation of a filter output (channel 12 on seed 2, with three routes of 1.1 to 1.9 ns between the slices of the channel), which cannot be split without moving the filter outputs by a cycle. The worst paths of `pedestal_baseline` are route: the update adder on seed 1 (4.64 ns of route) and the register decode on seed 2 (4.90 ns). In the full image of commit 8e078d9 neither unit had a path within 0.3 ns of its limit on seeds 1, 3 and 4, and seed 2 failed on the pedestal register decode that commit ed7d01d replaced (`runs/pnr-22-8e078d9`).
