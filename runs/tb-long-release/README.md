# Long top-level run of commit a8f2541

`make tb-long` as a whole, that is

```
python3 tests/tb/run.py --long --jobs 5 --timeout 14000
```

on the RTL and testbench of commit a8f2541, with every supervisor wait at its real value, on a machine shared with the full-size runs, the coverage run and the planted-fault run. The whole command took about 1 hour 45 minutes; the longest test was `clock_stop` (5,094 s of wall time). It ended with `74 passed, 2 failed`. The RTL of the landing, commit 8e4d58e, differs from a8f2541 in the pedestal table address copies, the capture's wait loads and the ADC error bucket tests (register-path changes that keep every value and cycle, checked by the frontend and readout unit testbenches) and was not run long.

| Test | Result | Simulated | Wall time | Figures |
|---|---|---|---|---|
| `basic` | pass | 4.802 ms (54.0 orbits) | 565 s | 142,539 trigger words equal to the model |
| `halo_dropout` | pass | 2.312 ms (26.0 orbits) | 280 s | 42,747 trigger words |
| `clock_stop` | pass | 39.838 ms (448.0 orbits) | 5,094 s | trigger data back 238.25 orbits and halo data 241.25 orbits after the clock returned; 296,835 trigger words and 281,541 words per halo link equal to the model |
| `cable_sweep_a` | pass | 1.778 ms (20.0 orbits) | 268 s | with the commit of the default set |
| `cable_sweep_b` | pass | 1.778 ms (20.0 orbits) | 258 s | halo target 6 from the host |
| `cleaner_never` | pass | 22.942 ms (258.0 orbits) | 3,049 s | lock time-out read back |
| `registers` | pass | 1.956 ms (22.0 orbits) | 234 s | |
| `param_sets` | pass | 2.312 ms (26.0 orbits) | 237 s | 42,747 trigger words with the sets switched |
| `recovery_params` | fail | 29.879 ms (336.0 orbits) | 3,943 s | host check passed; compare failed on 42 of 293,269 trigger words and on halo words, all at crossing numbers 1,064 to 1,072 around the crossing number of the clock stop, from orbit 293 on |
| `domain_resets` | pass | 1.956 ms (22.0 orbits) | 223 s | |
| `monitor_faults` | pass | 1.778 ms (20.0 orbits) | 195 s | faults placed from the first data crossing |
| `adc_faults` | pass | 2.134 ms (24.0 orbits) | 196 s | halo data again 4.53 orbits after the frame lane slip |
| `halo_faults` | pass | 2.045 ms (23.0 orbits) | 278 s | |
| `adc_crossing` | pass | 1.778 ms (20.0 orbits) | 191 s | |
| `capture` | fail | stopped | | the block RAM collision check stopped the simulation |
| `power_up` | pass | | | 14 of 14 runs without a change of a configuration register |

`capture` stopped at 1,042.347 us on the collision check of the latency buffer: `read of word 1016 in its write cycle is used` in `u_latency_buffer.g_sample[0].u_ram`. The capture reads its rows of the latency buffer in slot 2 and the sample rows are written once a crossing, so a capture read of the row that is being written in that cycle meets the write. The device leaves that read undefined. The capture's stamp check marks a record stale when a row's stamp differs from the crossing it expects, which such a read makes likely but not certain. The short runs do not run `capture`, and the earlier long runs (before the collision check) passed it. The collision was not fixed in this release.

The failure of `recovery_params` is the one found on the RTL of commit 6f5f877 (`runs/tb-long-recovery-params`). The differences lie only at the crossing numbers around the stop and appear about 38 orbits after the recovery, which points at the baseline entries of those crossings, learned by the board and the model from different samples in the crossings between the loss of the bunch clock and the reset of `clk_proc`. That was not shown, and the cause was not traced further.
