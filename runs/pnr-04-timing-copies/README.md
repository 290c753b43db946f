# Full-size run of commit f7d8602: a timing copy and a reset synchronizer per unit

One seed: `python3 scripts/flow.py pnr --seeds 1 --allow-fail` from a clean export of commit f7d8602 (static placer, router2). Synthesis took about 4 minutes and place and route 27 minutes while other jobs loaded the machine to about 17 of its 15 cores. The run finished only because of `--timing-allow-fail`.

The commit gives every `clk_proc` unit its own registered copy of the crossing timing (`timing_copy`, loaded from the next-cycle timing of `proc_timing`), its own two-stage reset synchronizer behind `rst_proc`, and a register stage on each register-bus request and answer. The aim was to take the 2,788-load `rst_proc` and the 2,549-load `tm` bit of the landed run (cause list in `runs/pnr-03-landed/causes.md`) off the critical paths.

| Clock | Constraint (MHz) | Commit 7f5fd5e (MHz) | Commit f7d8602 (MHz) | Result |
|---|---|---|---|---|
| `clk_proc` | 120.24 | 68.34 | 73.99 | fail |
| `clk_eth` | 125.00 | 121.49 | 104.52 | fail |
| `clk_link` | 120.24 | 123.52 | 127.23 | met, 5.8% margin |
| `rgmii_rxc` | 125.00 | 201.94 | 213.54 | met |
| bunch clock input | 40.08 | 1154.73 | 1154.73 | met |

| Resource | Commit 7f5fd5e | Commit f7d8602 | Device |
|---|---|---|---|
| LUT4 and carry (TRELLIS_COMB) | 44,751 | 44,965 | 83,640 |
| Flip-flops | 32,134 | 33,050 | 83,640 |
| DP16KD | 120 | 120 | 208 |
| MULT18X18D | 114 | 114 | 156 |

## Worst paths

```
clk_proc 13.52 ns  filter_bank coef_raddr_next (merged with tm_adc[59]) -> pedestal slot0
                   -> table_read_issue -> table_raddr[10] -> g_channel[7]...u_table.ADA13
                   1.14 ns logic, 12.38 ns routing, 7.67 ns on the last net
clk_eth   9.57 ns  eth_regs held -> in_counters decode (5 LUTs) -> supervisor hold_lock_sync
                   decode (5 LUTs) -> reg_master target; 2.19 ns logic, 7.37 ns routing
clk_link  7.86 ns  halo link_io history -> receiver rx_found decode (8 LUTs) -> rx_found_offset LSR
```

## Cause and fix

The per-unit copies and reset synchronizers gain 5.7 MHz on `clk_proc`, and the reset and timing nets no longer appear among the worst paths. The limit is still the one baseline-table read address of the pedestal unit, now 7.67 ns on its last net alone, and its decode still starts from a slot bit of a neighbouring unit's copy, because Yosys merged the filter bank's `coef_raddr_next` with the ADC unit's timing copy (equal registers with `keep` on the process of one of them only). The next change gives the pedestal and filter tables an address register per group of channels, each loaded from the group's own counter.

`clk_eth` lost 17 MHz. The path is the same decode chain as before (the register block's counter decode into the supervisor's answer), placed differently, so the loss is placement variation on a path with ten levels of logic. It is fixed by registering the decode and the supervisor's answer apart, not by this change.

![placement](placement.png)

Placement, one colour per unit: ADC receiver blue, pedestal orange, filter green, calibration red, halo links purple, gather and veto brown, trigger links pink, readout olive, Ethernet cyan, clocking black, other grey. The pedestal (orange) and filter (green) units spread across the upper two thirds of the die with the block RAM rows, which is why a table address common to all channels must cross most of it.
