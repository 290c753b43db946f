# Long top-level run of monitor_faults

`python3 tests/tb/run.py --long --only recovery_params monitor_faults --jobs 2` on the RTL of commit 6f5f877, with the host scripts of this record, every supervisor wait at its real value, on a shared machine. `monitor_faults` simulated 1.778 ms (20.0 orbits) in about 212 s of wall time and passed.

The first long run (RTL of commit 7119a6a) failed before its simulation, because the faults sat at fixed crossings chosen for the short start-up: frame-bit errors from crossing 14,000, the orbit sums read at 8 orbits plus 2,300 and the wrong bunch-counter reset at 8 orbits plus 2,790. With the real waits the first data word comes at crossing 49,896, so the frame errors fell before the first monitor read and the wrong reset outside the run.

```
FAIL monitor_faults (...): host script could not be written: ValueError('the wrong bunch-counter reset at 31302 does not fit a run of 60588')
```

The faults are now placed from the first data crossing and the last orbit of the run, as the monitor chapter reads them: the frame errors start 1,526 crossings after the first monitor read is sent, and the orbit sums, the bunch-counter reads and the wrong bunch-counter reset keep their crossings within the last orbit (2,300, 2,790 and 2,900). The long run is three orbits longer than its short form, as the other tests of a fixed length. The host script refuses a placement in which the frame errors do not lie between the two monitor reads. The short run places every fault at the same crossing as before.

| | Short run | Long run before | Long run now |
|---|---|---|---|
| run length | 9 orbits | 17 orbits | 20 orbits |
| frame errors (7, 997 apart) | from 14,000 | from 14,000, before data | from 53,204 |
| orbit sums read | 30,812 | 30,812 | 70,016 |
| wrong bunch-counter reset | 31,302 | 31,302, refused | 70,506 |
| result | pass | fail | pass |

```
monitors between crossings 51678 and 69498: START_COUNT +0, STOP_COUNT +0, VETO_COUNT +9, LATE_COUNT +147, SATURATION_COUNT +0, BCR_COUNT +5, BCR_MISS_COUNT +0, L1A_COUNT +106, FRAME_ERRORS[0] +7, FRAME_ERRORS[1] +0, FRAME_ERRORS[2] +7, TAG_MISMATCH +0 (trigger latency 19)
wrong bunch-counter reset at crossing 70506: {'locked_before': 1, 'locked_after': 0, 'bcr_count': 1, 'bcr_miss': 1}
orbit sums of crossings 64152 to 67715 (board orbit 6): 20 of 20 channels equal to the stimulus, SUM_STATUS 0x3
trigger words compared: 20589
trigger mismatches: 0
halo link 0 words compared: 9903
trigger: first data at crossing 49896 (orbit 14, bcid 0), slot 49915
```

Every halo link compared 9,903 words without a mismatch, from slot 60,601. The three planted faults of the host check (a changed status, a bad FCS, a lost answer) were each caught on a copy of the run folder. The wrong bunch-counter reset ends the compared words, as in the short run, so how soon trigger data stops after it is not checked.
