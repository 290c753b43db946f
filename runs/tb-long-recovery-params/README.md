# Long top-level run of recovery_params

## Run on the RTL of commit 6f5f877: fail on 40 trigger words

`python3 tests/tb/run.py --long --only recovery_params monitor_faults --jobs 2` on the RTL of commit 6f5f877, with the host script of this record, every supervisor wait at its real value and every PLL relock at 15 ms, on a shared machine at a load of 10 to 30. The run lasts 336 orbits (1,197,504 crossings), 20 orbits past the bound of 300 orbits after the clock's return. It simulated 29.879 ms in 4,410 s of wall time.

The earlier host script polled the register port only up to 4 orbits after the clock's return and required `clk_proc` to answer OK at its last poll, which holds for the short waits only. The poll window now ends at the recovery bound of the mode: 300 orbits after the clock's return in the long run, every 4,008 crossings (100 us), as in the long `clock_stop`, and 4 orbits in the short run, unchanged. The host check passed:

```
register port polled 268 times from crossing 54129 to 1124265: clk_proc answered ok 58, down 210; slowest answer 86 crossings after its send time
trigger: 1899 control words in 1900 slots of the clock stop
trigger: data again at crossing 908820 (orbit 255, bcid 0), 239.14 orbits after slot 56529
halo link 0: data again at crossing 915948 (orbit 257, bcid 0), 241.14 orbits after slot 56529
```

`rst_proc` was released at slot 898,436, 236.2 orbits after the clock returned, with one PLL retry. Every value written before the stop read back unchanged after the recovery, with the set still active, and no host action was needed. The three planted faults of the host check were caught.

The compare failed. 293,269 trigger words were compared and 40 differ in the tile energy or the late flag, the first at crossing 1,045,321 (orbit 293), 38 orbits after data came back. Every one lies at crossing numbers 1,064 to 1,072, and the clock stopped at crossing 54,529, which is number 1,069.

```
FAIL trigger: crossing 1045321 (orbit 293, bcid 1069): tile energy expected 106 got 104 (expected 80000006a got 800000068)
FAIL trigger: crossing 1048885 (orbit 294, bcid 1069): tile energy expected 79 got 99 (expected 80000004f got 800000063)
FAIL trigger: crossing 1120166 (orbit 314, bcid 1070): tile energy expected 49 got 69; late expected 0 got 1 (expected 000000031 got 800000045)
```

The baseline entries of the crossings around the stop therefore differ between the board and the model. The learning probe froze at the stop with the ADC tag at number 1,067, while the model's learning window ran to the rise of `rst_proc` two crossings after the stop. Taking the window out from number 1,067 or from 1,064 on, in a copy of the run folder, left 15 and 5 mismatches at numbers 1,064 to 1,067, so the learning window at the stop explains part of the difference and not all of it. The cause was not found, and it is not known whether it lies in the testbench or in the design. The short run of the same test passes, because its run ends about 4 orbits after data returns.

| | Earlier run (commit 7119a6a) | This run |
|---|---|---|
| run length | 22 orbits | 336 orbits |
| polls | to 4 orbits after the return | to 300 orbits after the return |
| `clk_proc` at the last poll | down | ok |
| trigger data after the return | not reached | 239.14 orbits |
| trigger words compared after the return | none | 293,269, 40 differ |
| result | fail, run too short | fail, 40 words |

Halo data was compared without a mismatch, 281,541 words on links 0, 1, 3 and 4, and 235,227 and 250,808 words on links 2 and 5, which realigned 15 and 13 times. Why links 2 and 5 gave fewer words was not examined.

## Earlier run

`python3 tests/tb/run.py --long --only basic halo_dropout cable_sweep_a cable_sweep_b cleaner_never registers param_sets recovery_params domain_resets monitor_faults --jobs 2 --timeout 13000` on commit 7119a6a, RTL and testbench unchanged, with every supervisor wait at its real value. `recovery_params` simulated 1.956 ms (22.0 orbits) in 302 s of wall time and failed, because the run ended 6.1 orbits after the clock's return, with the board still in its 1 ms wait for a stable bunch clock:

```
FAIL recovery_params (S3, non-default values through a clock stop): 1.956 ms simulated (22.0 orbits), 302 s wall, 96 pulses, 430 accepts
      FAIL host: request 0x102d (after the recovery) op 0 (read 01090004): status down, expected ok
```

The test table then gave the long `recovery_params` the form of the long `clock_stop` (the 15 ms PLL relock and a run to 20 orbits past the bound), which is the run above.
