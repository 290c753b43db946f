# Readout at 100 kHz, full-length Verilator run

The readout path was run at the average accept rate of the specification for 120 orbits of data, with the host on the RGMII pins and every readout packet checked against the model. The RTL is that of commit f7d8602. The command was

```
python3 tests/tb/readout_run.py --rates --no-build --jobs 1
```

with the short testbench binary (`STABLE_US` 20) built by the same script. The test `ro_rates` draws Poisson accepts at 100 kHz (seed 100) from crossing 11,974 to 437,654 and disables readout three times for 66,000 crossings (1.65 ms), long enough to fill the derandomizer up to the busy level. The accepts honour busy as the readout model predicts it: an accept whose pin falls from 20 crossings after a rise of the model's busy to 20 crossings after its fall is withheld. The run simulated 440,154 crossings (10.98 ms) in 1,429 s of wall time, on a machine shared with other simulations and place-and-route runs.

## Results

| Figure | Value |
|---|---|
| Accepts drawn, sent to the board, withheld while busy | 1,025 (96.5 kHz), 881 (82.9 kHz), 144 |
| Readout packets received, all full events | 881 |
| Event data on the RGMII pins, whole run | 17.92 MB/s (23.39 MB/s with headers, preamble and gap) |
| Event data before the first stall, crossings 12,974 to 78,894 | 20.49 MB/s at 94.8 kHz of accepts (26.75 MB/s on the wire) |
| Frame interval while the derandomizer drains | 2,264 ns per 108-word event (442 kHz) |
| Highest derandomizer occupancy (`HELD_PEAK`) | 13,708 words, 126.9 events, model 13,716 |
| Busy spans (rise, fall) | 122,345 to 146,343; 232,844 to 252,763; 338,183 to 359,183 |
| Busy fraction after the data were valid | 0.150 (model 0.104) |
| Lost records, dropped accepts, too-old records | 0, 0, 0 |

The data rate scales with the accepts. 100 kHz of five-sample events carries 21.6 MB/s of event data, and the 94.8 kHz before the first stall gave 20.49 MB/s. The rate over the whole run is lower because busy withheld 14% of the accepts during the three stalls. A draining derandomizer sends one event per 2,264 ns, the 282 byte times of a full frame, so the link rather than the readout sets the drain rate. Busy rose 43,451 to 47,530 crossings into each stall and fell 1,449 crossings after readout was enabled again in all three, so the busy fraction reflects the stalls, not the accept rate. A host that keeps reading never raised busy in this run.

The checker was run again on the finished run folder with `python3 tests/tb/readout_check.py`, after the flag `lossless` that the script now sets for this test had been added to the folder's `readout.json`. It reported:

```
PASS event words against the model: 881 full events
PASS every accept has a record or a counted gap: 881 accepts, 881 taken, 0 truncated, 0 discarded by a reset
FAIL accept offset
    records name crossing (accept pin - 500) +2 crossings: 881; the specification gives the crossing 500 before the accept
PASS busy fall against the captured records: fall 146343, freeing record at +159; fall 252763, freeing record at +159; fall 359183, freeing record at +159
PASS readout counters: FILL 0, HELD 0, HELD_PEAK 13708, ACCEPTS 881, LOST 0, DROPPED 0, TOO_OLD 0, RECORDS 881, FLUSHED 0, SENT 881, TRUNCATED 0, RO_PACKETS 881
```

## What failed or was not checked

Every record names and holds the crossing two after the accepted one. The accept pin passes the same two input registers as the bunch-counter reset, so with `ACCEPT_LATENCY` at 500 the readout takes the row of crossing `c + 2`. The event words were compared with the model's event of the crossing that each record names, so they are exact for that crossing. The fault is listed as the known miss `ro_accept_offset`.

The busy rises are compared with the model's free space, and with the reader stopped and the derandomizer empty they must agree within 2 crossings. The model's frame time is uncertain by about 14% because register answers share the link, so the busy fraction of the model (0.104) is not a bound. The falls are checked against the records instead: the record whose read frees `BUSY_OFF` words arrived 159 crossings after each fall.

The run used the short supervisor waits. The accepts did not meet a full derandomizer, a `clk_proc` reset or a link loss; those cases are in the short tests `ro_overrun`, `ro_reset` and `ro_stall`. The orbit count of each record is checked only against the orbit count of the first record after each reset, because the specification gives no origin for it.
