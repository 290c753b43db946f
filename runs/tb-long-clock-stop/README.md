# Long top-level run of clock_stop: 10 ms bunch-clock stop with the real supervisor waits

`python3 tests/tb/run.py --long --only clock_stop --jobs 1` on a copy of `rtl/` equal to that of commit 590a546, with the PLL model's relock time at 15 ms (`+ecp5_pll_relock_ns=15000000`, the assumed figure of the recovery budget) and every supervisor wait at its real value. The build took 375 s and the run 1,647 s of wall time for 14.761 ms (166 orbits) of simulated time. The test fails.

```
trigger: 400541 control words in 400690 slots of the clock stop
trigger: first data at crossing 49896 (orbit 14, bcid 0), slot 49915
FAIL trigger: no data after slot 455319 by the end of the run (38.2 orbits later)
FAIL host: request 0x1036 (poll 595209): no answer   (and 16 later polls)
```

## What it shows and what it does not

The trigger links send control words through the whole stop: 400,541 of the 400,690 slots of the 10 ms stop carry control words, and the remaining 149 fall on the six switches of the edge-clock bridge, where the receiver realigns. Every register poll that the run reached was answered, through the stop and after it.

The run does not show the return of aligned data. The test table gives the long `clock_stop` 40 orbits after the stop, but with the real waits the supervisor releases `rst_proc` about 16 ms (180 orbits) after the clock returns (`tests/clock`, `tb_recovery_budget`), so the run ends 38 orbits after the stop without data, and the 17 polls scheduled after its end are reported as unanswered. The test stays failing until its length covers the recovery; at about 1.9 ms of simulated time per 10 minutes, a run long enough takes about an hour.

An earlier attempt set the lock time on every PLL model, so the Ethernet PLL never locked and no request was answered; the model's separate relock time fixes that.
