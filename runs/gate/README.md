# Smoke test of the synthesized netlist

The netlist of `make synth` on the working tree of commit 7119a6a (`synth-awash_top-62faf7279cd6e080`, 72,439 cells) was written as Verilog by yosys and run through the `basic` test of the top-level testbench in Verilator, with the yosys ECP5 cell models, the primitive models of `rtl/sim/ecp5` and `tests/gate/DP16KD.v` (`python3 tests/gate/run.py`).

## Build

Verilator first stopped on the `mdio` driver, which yosys writes as a `$_TBUF_` cell (model added in `tests/gate/tbuf.v`), and on the `CLKAMUX` and `CLKBMUX` parameters of the five block RAMs that synthesis infers. The `DP16KD` model of `rtl/sim/ecp5` models only the 9- and 18-bit modes with a synchronous reset, and these five use the 36-bit mode (two) or the asynchronous reset mode, so the netlist uses its own model.

| Build | gcc | Wall time | Result |
|---|---|---|---|
| three compile jobs | `-Os` (default) | stopped after 31 min of gcc | no compile unit finished |
| two compile jobs | `-O1` | 50 min 34 s (Verilator 7 min, gcc 38 min) | binary, 10.9 MB |
| three compile jobs, `tests/gate/run.py` | `-O1` | 1,132 s, and 1,079 s for the planted netlist, under a lighter load | binary |

```
- Verilator: Walltime 3031.886 s (elab=32.159, cvt=399.232, bld=2297.524); cpu 566.335 s on 2 thread
```

## Runs

| Run | Orbits | Trigger words | Halo words per link | Result |
|---|---|---|---|---|
| `--orbits 2` | 16 | 7,107, no mismatch | none, links not yet in data mode | 4 passed, 1 failed |
| `--orbits 4`, binary of the two-job build, `--reuse` | 18 | 14,235, no mismatch | 3,549, no mismatch | 5 passed, 0 failed, 268 s of simulation |
| `make gate` | 18 | 14,235, no mismatch | 3,549, no mismatch | 5 passed, 0 failed, 258 s of simulation, 23 min 37 s in all |

The netlist keeps the release supervisor waits, so the board leaves reset at slot 41,872 and sends trigger data from crossing 49,896 (orbit 14). The halo receivers reach state 5 at slot 49,912, and halo data starts at slot 60,601, after the handshake's orbit of ready. The run of 16 orbits ends at slot 57,024, before that. The script now runs 4 orbits after the 14 of start-up.

```
PASS basic (data path, bunch-counter reset, accepts, drift, monitor counters, on the synthesized netlist): 1.601 ms simulated (18.0 orbits), 268 s wall, 69 pulses, 352 accepts
monitors between crossings 51678 and 62370: START_COUNT +0, STOP_COUNT +0, VETO_COUNT +2, LATE_COUNT +85, SATURATION_COUNT +0, BCR_COUNT +3, BCR_MISS_COUNT +0, L1A_COUNT +69, FRAME_ERRORS[0] +0, FRAME_ERRORS[1] +0, FRAME_ERRORS[2] +0, TAG_MISMATCH +0 (trigger latency 19)
- Verilator: $finish at 2ms; walltime 268.116 s; speed 6.046 us/s
```

## Planted fault

`python3 tests/gate/run.py --plant-lut` inverted the LUT4 that drives the saturation set of the trigger word (`u_core.u_trigger_out.saturated_LUT4_D`, `INIT` f000 to 0fff) in a copy of the written netlist, built it through the script in 1,079 s with three compile jobs and ran it for 18 orbits (236 s). Every data word carried the saturated tile energy and the run failed, so the planted fault is caught.

```
FAIL trigger: crossing 49908 (orbit 14, bcid 12): tile energy expected 0 got 32767 (expected 000000000 got 000007fff)
FAIL host: monitors: SATURATION_COUNT grew by 0 between its reads at crossings 51862 and 62553, expected 10686 to 10696 from the pins and the inputs
PASS bad input is caught (inverted LUT): run exit 1, 14235 wrong trigger words
```

## Not checked

The readout tests, the host tests other than the monitor reads of `basic`, the resets of single domains and the bunch-clock stop were not run on the netlist. 364 reads of a block RAM word on the edge on which the other port writes it (252 on word 0 of the baseline tables, 12 on words 0 and 16 of the first derandomizer bank, 100 on the entry memory of `eth_req_exec`) were printed by the model in `make gate` and not traced. The first runs printed 325,050, because the model then counted a port of the 36-bit mode with no byte enabled as writing. The halo status fields of `status.txt` are read from the flattened `status` bus of `halo_links` in an order that was not checked against the RTL run.

## Run of commit 8e4d58e

`make gate` on the netlist of commit 8e4d58e (`synth-awash_top-b65399eecbdbc32a`, the synthesis of `runs/pnr-24-8e4d58e`), with `tests/gate/tb_dut.sv` of commit 376b6c1, which ties the new reset probe port to zero. The first attempt on the same netlist failed to build, because the top-level testbench had gained that port and the netlist's `tb_dut` had not. The netlist build took 1,213 s and the test 336 s, on a machine shared with the long testbench run and the planted-fault run.

```
PASS basic (data path, bunch-counter reset, accepts, drift, monitor counters, on the synthesized netlist): 1.601 ms simulated (18.0 orbits), 336 s wall, 69 pulses, 352 accepts
5 passed, 0 failed
```

14,235 trigger words and 3,549 words on each halo link were compared with the model, none wrong. The DP16KD model printed 400 reads of a word that the other port wrote at the same edge: 288 in the baseline tables, 12 in the derandomizer banks and 100 in the request buffer of `eth_req_exec`. These are the reads that the RTL's collision check counts as discarded (their chapters give why); the netlist model cannot tell a discarded read from a used one, and the RTL runs of the same test stop on a used one.

## Run of commit ed53029

`make gate` in a fresh clone of commit ed53029, the RTL of the landing, beside `make full`, the long run and the coverage run of the same commit. The netlist build took 484 s and the test 131 s; the whole command 807 s.

```
PASS basic (data path, bunch-counter reset, accepts, drift, monitor counters, on the synthesized netlist): 1.601 ms simulated (18.0 orbits), 131 s wall, 69 pulses, 352 accepts
5 passed, 0 failed
```

14,235 trigger words and 3,549 words on each halo link were compared with the model, none wrong. The planted LUT was not run again on this netlist.
