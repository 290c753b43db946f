# Readout events at the top level, short tests

The short readout tests drive Level-1 accepts on the timing-receiver pin 500 crossings after each accepted crossing, run the host on the RGMII pins, and compare every readout packet with the model. They ran on the RTL of commit f7d8602 with

```
python3 tests/tb/readout_run.py --short --jobs 2
python3 tests/tb/readout_selftest.py --jobs 2
```

The first command took 5 min 22 s of wall time for the five tests with the binary already built (the build takes 85 to 105 s). `python3 tests/tb/run.py --short` runs the same tests and planted faults after the trigger tests.

| Test | Crossings | Accepts | Result |
|---|---|---|---|
| `ro_events` | 30,294 | 93 | passes, 80 full events exact, 8 lost and 4 too-old records as the model gives |
| `ro_stall` | 55,242 | 226 | passes, busy rises 18,218 and 32,898, no lost record |
| `ro_overrun` | 35,640 | 169 | fails, free-space count wraps |
| `ro_reset` | 26,730 | 137 | passes, 53 lost records after the reset, one truncated event |
| `ro_eth_reset` | 26,730 | 126 | fails, one accept leaves no record |
| `ro_accept_offset` in each | | | fails, every record is two crossings late |

Each of 26 faults was planted alone in a copy of a finished run. For 25 of them the check aimed at the fault passed on the untouched copy and failed on the planted one. The 26th moves every accept two crossings later, and the accept offset check, which fails on this RTL, then passes.

## Faults found

Every record names and holds crossing `c + 2` for an accept of crossing `c`. The accept pin passes the same two input registers as the bunch-counter reset, and the readout subtracts `ACCEPT_LATENCY` (500) from the crossing in which it sees the accept.

```
FAIL accept offset
    records name crossing (accept pin - 500) +2 crossings: 92; the specification gives the crossing 500 before the accept
```

With one event space left in the derandomizer, an accept on the crossing after the one that took it is placed as well. `ro_overrun` fills 131 events with readout disabled and then sends pairs of accepts on consecutive crossings. The accepts of pins 18,584 and 18,585 are both placed, the free-space count wraps, and later events overwrite unread ones. `space_ok` and `place_ok` are registered from `free_words`, which takes a reservation two cycles after it is made, so an accept three cycles later does not see the reservation before it. The 8-word margin of the readout chapter covers an unseen lost record only, not an unseen event of 108 words.

```
FAIL readout counters: ... HELD_PEAK 17828 ...
    HELD_PEAK reads 17828, the model gives 15360 to 15360
```

After a `clk_eth` reset, an accept taken in the crossing in which the derandomizer handshake returns to `RUN` reserves an event but leaves no record and no count. In `ro_eth_reset` the reset (`COMMAND` bit 2) holds `rst_eth` from crossing 14,285 to 14,291 and the accept pin of crossing 14,291 is lost this way. `main_push` is not masked while the accept queue is still held in reset for one more cycle, so the reservation is made and the entry is dropped.

```
FAIL readout counters: FILL 0, HELD 108, ... ACCEPTS 126, LOST 13, DROPPED 4, ... FLUSHED 17 ...
    ACCEPTS 126 is not RECORDS + FLUSHED + DROPPED (104 + 17 + 4)
```

## Not checked

The orbit count of a record is compared only with that of the first record after each reset, because its origin is not specified. A step of the bunch counter, accepts that meet a link loss in the middle of a frame, and a saturated lost count are not run. The truncated event of `ro_reset` depends on the moment at which the reset reaches the port, and the check `a reset truncated an event in progress` fails if a timing change moves it off an event. With simulator seed 105, `ro_eth_reset` meets the power-up fault of the Ethernet port's address registers listed for `cable_sweep_b`, so the test uses seed 115.
