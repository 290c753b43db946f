# Readout stalls at 100 kHz, full-length Verilator run

The readout path was run at the average accept rate of the specification for 120 orbits of data, with the readout disabled three times long enough to fill the derandomizer up to the busy level. Every readout packet was checked against the model. The RTL and testbench are those of commit 81b24bb. The command was

```
python3 tests/tb/readout_run.py --rates --jobs 2 --no-build
```

which runs `ro_stalls` beside `ro_rates` (`runs/tb-readout-rates`, which also gives the build).

`ro_stalls` draws Poisson accepts at 100 kHz (seed 100) from crossing 11,974 to 437,654 and disables readout three times for 66,000 crossings (1.65 ms). The accepts honour busy as the readout model predicts it: an accept whose pin falls from 20 crossings after a rise of the model's busy to 20 crossings after its fall is withheld. The stimulus is that of the earlier single rate test of `runs/tb-readout-rates`. The run simulated 440,154 crossings (10.98 ms) in 1,255 s of wall time, and the test passes.

```
PASS ro_stalls (busy, accepts withheld, recovery): 440154 crossings, 1735 pulses, 881 accepts, 1255 s wall
      figure accept offset: +0 crossings: 881
      figure busy fraction: 0.1502 of 432195 crossings after the data were valid (model 0.1043); 64914 busy crossings in the whole run
      figure highest derandomizer occupancy: 13708 words (126.9 events) of 15360, model 13716
      figure readout rate: 17.92 MB/s of event data, 23.39 MB/s on the wire, 881 packets in 10.621 ms
      figure accepts: 1025 offered (96.5 kHz), 881 sent to the board (82.9 kHz), 144 withheld while busy
```

## Results

| Stall (readout off to on) | Busy rise | Busy fall | Accepts withheld | Full events accepted after the fall, to the next stall |
|---|---|---|---|---|
| 78,894 to 144,894 | 122,347 | 146,344 | 51 | 85 |
| 185,314 to 251,314 | 232,846 | 252,764 | 53 | 96 |
| 291,734 to 357,734 | 338,185 | 359,184 | 40 | 163 |

| Figure | Value |
|---|---|
| Accepts drawn, sent to the board, withheld while busy | 1,025 (96.5 kHz), 881 (82.9 kHz), 144 |
| Readout packets received, all full events of 216 bytes | 881 |
| Event data on the RGMII pins, whole run | 17.92 MB/s (23.39 MB/s with headers, preamble and gap) |
| Highest derandomizer occupancy (`HELD_PEAK`) | 13,708 words, 126.9 events of 15,360 words, model 13,716 |
| Busy fraction after the data were valid | 0.150 (model 0.104) |
| Lost records, dropped accepts, too-old records | 0, 0, 0 |
| Accept offset | 0 on all 881 records |

Busy rose 43,453 to 47,532 crossings into each stall and fell 1,450 crossings after readout was enabled again, and the accepts resumed after each fall. The readout checker passed every line: 881 records matched to their accepts and equal to the model word for word, every accept with a record, busy from the free space and the busy falls against the captured records (each freeing record 159 crossings after the fall), and the readout counters (`LOST`, `DROPPED`, `TOO_OLD`, `TRUNCATED` and `FLUSHED` at 0, `SENT` and `RO_PACKETS` at 881). The figures equal those of the earlier run on the RTL of commit 7119a6a.

The stall check was seen to fail on a copy of the run folder with the busy span of the last stall removed from `busy.txt`: it reported no busy rise in the stall from 291,734 to 357,734, and busy from free space failed with it. The untouched copy passed.

## What was not checked

The whole-run rate is not a rate figure of the readout, because busy withheld 14% of the accepts. The rate at 100 kHz is the figure of `ro_rates`. The nominal model reaches the busy level in the first and third stalls only, and the second rise of the board is within the range of the model's early timing, so the model's busy fraction (0.104) counts two spans of three and is not a bound. The run used the short supervisor waits. The accepts did not meet a full derandomizer, a `clk_proc` reset or a link loss; those cases are in the short tests `ro_overrun`, `ro_reset` and `ro_stall`.
