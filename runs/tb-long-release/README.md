# Long top-level run of commit ed53029

`make tb-long` as a whole, that is

```
python3 tests/tb/run.py --long --jobs 5 --timeout 14000
```

in a fresh clone of commit ed53029, the RTL of the landing, with every supervisor wait at its real value, beside `make full`, the coverage run and the netlist smoke test of the same commit. The whole command took 2,504 s; the longest test was `clock_stop` (2,192 s). It ended with `144 passed, 5 failed`.

| Test | Result | Simulated | Wall time (s) | Figures |
|---|---|---|---|---|
| `basic` | pass | 4.802 ms (54.0 orbits) | 268 | |
| `halo_dropout` | pass | 2.312 ms (26.0 orbits) | 116 | |
| `clock_stop` | pass | 39.838 ms (448.0 orbits) | 2,192 | trigger data back 238.25 orbits after the clock returned; 296,835 trigger words and 281,541 words per halo link equal to the model |
| `cable_sweep_a` | pass | 2.045 ms (23.0 orbits) | 138 | with the neighbour restart outside data mode |
| `cable_sweep_b` | pass | 1.778 ms (20.0 orbits) | 103 | |
| `cleaner_never` | pass | 22.942 ms (258.0 orbits) | 1,312 | |
| `registers` | pass | 1.956 ms (22.0 orbits) | 98 | with the board address change |
| `param_sets` | pass | 2.312 ms (26.0 orbits) | 124 | |
| `recovery_params` | fail | 29.879 ms (336.0 orbits) | 1,739 | host check passed; 42 of 293,269 trigger words differ, at crossing numbers 1,069 and 1,070 from orbit 293 on |
| `domain_resets` | pass | 1.956 ms (22.0 orbits) | 101 | |
| `monitor_faults` | pass | 1.778 ms (20.0 orbits) | 77 | |
| `adc_faults` | pass | 2.134 ms (24.0 orbits) | 115 | |
| `halo_faults` | pass | 2.045 ms (23.0 orbits) | 145 | |
| `adc_crossing` | pass | 1.778 ms (20.0 orbits) | 73 | |
| `capture` | pass | 1.867 ms (21.0 orbits) | 92 | |
| `power_up_state_1` to `_4` | fail | 1.601 ms (18.0 orbits) each | 65 to 71 | every read as documented except `DIVIDER_RETRY_COUNT`, which reads 2 after start-up on all four seeds |
| `power_up` | pass | | | 19 of 19 runs without a change of a configuration register |

`recovery_params` fails as on the RTL of commits 6f5f877 and a8f2541: the differences lie only at the crossing numbers around the stop and appear about 38 orbits after the recovery, which points at the baseline entries of those crossings. The cause was not traced.

The four power-up tests pass in the short run, where the supervisor waits 20 us for a stable bunch clock, and fail in the long run on `DIVIDER_RETRY_COUNT` alone: with the real waits the start-up sequence repeats its divider syncs twice on every seed. The register table gives the counter's default as 0 and does not say whether the start-up sequence counts; whether the two repeats are the divider checks of the model or a fault of the start-up sequence was not traced.
