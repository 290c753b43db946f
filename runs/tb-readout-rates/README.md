# Readout at 100 kHz, full-length Verilator run

The readout path was run at the average accept rate of the specification for 120 orbits of data, with a host on the RGMII pins that keeps reading, and every readout packet was checked against the model. The RTL and testbench are those of commit 81b24bb. The command was

```
python3 tests/tb/readout_run.py --rates --jobs 2 --no-build
```

which runs `ro_rates` beside `ro_stalls` (`runs/tb-readout-stalls`). The short testbench binary (`STABLE_US` 20) had been built before by the build step of `run.py` with Verilator's `-j` lowered to 2, in 450 s. Without `--no-build` the command builds it first.

`ro_rates` draws 1,062 accepts, the count that 100 kHz gives over the 10.621 ms window of accept pins from crossing 12,474 to 438,154, and places them at random crossings (seed 101). Fixing the count keeps the Poisson bursts, because the crossings of a Poisson process of known count are uniform, and makes the whole-run rate exactly 100 kHz. The accepts honour busy as the readout model predicts it, and with the reader on throughout the model withholds none. The host enables readout once and reads the counters at the end. The run simulated 440,154 crossings (10.98 ms) in 1,225 s of wall time, and the whole command took 1,327 s, on a machine shared with other simulations and place-and-route runs. The test passes.

```
PASS ro_rates (100 kHz, 21.6 MB/s, Poisson bursts): 440154 crossings, 1753 pulses, 1062 accepts, 1225 s wall
      figure accept offset: +0 crossings: 1062
      figure busy fraction: 0.0000 of 432195 crossings after the data were valid (model 0.0000); 0 busy crossings in the whole run
      figure highest derandomizer occupancy: 334 words (3.1 events) of 15360, model 324
      figure readout rate: 21.60 MB/s of event data, 28.20 MB/s on the wire, 1062 packets in 10.621 ms (arrivals up to 1500 crossings after it)
      figure accepts: 1062 offered (100.0 kHz), 1062 sent to the board (100.0 kHz), 0 withheld while busy
      figure queue behind the port: up to 3 events waiting beyond the shortest pin-to-host time of 179 crossings, 19 times 2 or more, each emptied again
PASS ro_accept_offset (ro_rates): records name the accepted crossing +0 crossings: 1062 (offset of the crossing number against accept pin less ACCEPT_LATENCY)
0 failed, 0 known misses, 1327 s wall
```

## Results

| Figure | Value |
|---|---|
| Accepts drawn, sent to the board, withheld while busy | 1,062 (100.0 kHz), 1,062, 0 |
| Readout packets received, all full events of 216 bytes | 1,062 |
| Event data on the RGMII pins over the accept window | 21.598 MB/s, bound 21.598 MB/s |
| Same with headers, preamble and gap | 28.20 MB/s |
| Highest derandomizer occupancy (`HELD_PEAK`) | 334 words, 3.1 events, model 324 |
| Accept pin to host, event alone and longest | 179 and 378 crossings |
| Queues of two or more events behind the port, each emptied | 19, at most 3 events |
| Busy fraction | 0 |
| Lost records, dropped accepts, too-old records | 0, 0, 0 |
| Accept offset | 0 on all 1,062 records |

The bound is the event data that the drawn accepts carry: 1,062 events of 216 bytes over the 10.621 ms window, which is 100 kHz times 216 bytes (21.6 MB/s). Every event arrived within the window and its 1,500 crossings of drain, so the measured figure equals the bound. The readout checker passed every other line: 1,062 records matched to their accepts and equal to the model word for word, and the readout counters (`LOST`, `DROPPED`, `TOO_OLD`, `TRUNCATED` and `FLUSHED` at 0, `SENT` and `RO_PACKETS` at 1,062).

A lone event reaches the host 179 crossings after its accept pin. Beyond that time it waits behind earlier events in the derandomizer, and up to three events waited at once. Busy never rose.

## Burst check, first run

The first run of the same command (1,843 s), with the same simulation output byte for byte, failed `ro_rates` on its burst check. That check counted the events between accept pin and host, and needed five bursts of four or more. It found four, because a lone event already spends 179 crossings on that path, so the count measured how the accepts cluster rather than a queue in the derandomizer. The check now counts only the time beyond the shortest pin-to-host time of the run, which is the wait behind other events, and needs five queues of two or more. The checker was run again on the folder of the first run, and then the whole command again.

```
FAIL ro_rates (100 kHz, 21.6 MB/s, Poisson bursts): 440154 crossings, 1753 pulses, 1062 accepts, 1771 s wall
      FAIL Poisson bursts filled and drained
      4 backlogs of 4 or more events, the run needs 5
```

| Burst check | Counted | Found | Result |
|---|---|---|---|
| four or more events between pin and host, five times | pin to host | 4 | fail |
| two or more events waiting beyond 179 crossings, five times | wait in the derandomizer | 19 | pass |

## Planted faults

Each new check was seen to fail on copies of the run folder. With every readout frame moved 2 crossings later than the one before (a host 2% slower than the port), the rate check failed with 21.557 MB/s against 21.598 MB/s and 2 events short at crossing 439,654. A copy of the checker that needs 1,000 queues failed the burst check with 19. The untouched copy passed both.

## What was not checked

The bound allows a backlog of up to 16 events at the end of the window, so a shortfall of fewer events is not seen. The rate is measured over the whole window, and a dip over a shorter span is not judged. The burst check takes the shortest pin-to-host time from the run itself. The host sent only two register requests, so no register answer shared the link during the window. The run used the short supervisor waits. Stalls, a full derandomizer, resets and link loss are left to `ro_stalls` and the short tests.

The earlier record of this folder (RTL of commit 7119a6a) ran a single test with three stalls, which gave 17.92 MB/s over the whole run and 21.6 MB/s only by scaling from a 93.0 kHz window. That test is now `ro_stalls`.
