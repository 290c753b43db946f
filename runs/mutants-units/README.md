# Planted faults, one row per RTL file

`make mutants-units` ran the per-file table `tests/mutants/units.csv` on the files of commit 7119a6a, with the uncommitted runner changes described in `tests/mutants/README.md` (core budget, caches, stop at the first failure, time-outs not judged). The command was

```
python3 scripts/mutants.py --table tests/mutants/units.csv run --per-file --jobs 4
```

on a machine shared with other runs (load average 15 to 35 on 15 cores). Every check first ran on a copy without a fault, then each row in a copy of its own.

## Baselines

| Check | Command | Time |
|---|---|---|
| `halo` | `python3 tests/unit/halo/run.py --jobs 2` | 1,809 s |
| `clock` | `bash tests/clock/run.sh` | 1,158 s |
| `top` | `python3 tests/tb/run.py --short --with-moved --jobs 2 --only basic halo_dropout clock_stop cable_sweep_a` | 816 s |
| `frontend` | `sh tests/unit/frontend/run.sh` | 385 s |
| `eth` | `sh tests/unit/eth/run_tb.sh`, then the verdict lines of its logs | 141 s |
| `readout` | `sh tests/unit/readout/run.sh 5` | 98 s |
| `trigger` | `python3 tests/unit/trigger/run.py --seed 1 --target 5 --link-phase 3000` | 62 s |

The halo testbench without a fault needed 1,809 s, of which about 25 minutes go to the two cases with a long cable (5 ns and 30 ns), each on the 64-section simulator. The testbench stops a case after 1,800 s and reports it as `got TIMEOUT`, so on this machine those two cases ran within a few minutes of that limit. A row whose only failures are such time-outs is counted as not judged.

## Rows

| Row | File and line | Operator | Check | Result | Time | Status now |
|---|---|---|---|---|---|---|
| M001 | `clock/clock_supervisor.sv:194` | constant | `clock` | caught | 975 s |  |
| M002 | `clock/clock_tree.sv:54` | constant | `clock` | missed | 1,205 s |  |
| M003 | `clock/divider_check.sv:53` | constant | `clock` | caught | 1,258 s |  |
| M004 | `clock/divider_sync.sv:31` | constant | `clock` | missed | 1,121 s |  |
| M005 | `clock/proc_timing.sv:93` | constant | `clock` | gone | 0 s | removed |
| M006 | `clock/reset_sync.sv:17` | constant | `clock` | missed | 1,137 s |  |
| M007 | `core/awash_core.sv:214` | bit_index | `top` | missed | 812 s |  |
| M008 | `core/param_commit.sv:27` | constant | `top` | missed | 804 s |  |
| M009 | `core/reg_decode.sv:80` | invert_condition | `top` | caught | 785 s |  |
| M010 | `core/timing_copy.sv:27` | relational | `top` | missed | 855 s | equivalent |
| M011 | `eth/eth_async_fifo.sv:57` | arithmetic | `eth` | caught | 206 s |  |
| M012 | `eth/eth_link.sv:122` | constant | `eth` | missed | 178 s |  |
| M013 | `eth/eth_mdio.sv:39` | constant | `eth` | missed | 173 s |  |
| M014 | `eth/eth_pkg.sv:17` | constant | `eth` | caught | 200 s |  |
| M015 | `eth/eth_port.sv:332` | bit_index | `eth` | caught | 170 s |  |
| M016 | `eth/eth_reg_bridge.sv:145` | invert_condition | `eth` | caught | 163 s |  |
| M017 | `eth/eth_reg_master.sv:95` | constant | `eth` | caught | 185 s |  |
| M018 | `eth/eth_regs.sv:166` | constant | `eth` | gone | 1 s | removed |
| M019 | `eth/eth_req_exec.sv:107` | constant | `eth` | caught | 189 s |  |
| M020 | `eth/eth_ro_buffer.sv:66` | constant | `eth` | caught | 161 s |  |
| M021 | `eth/eth_rx_mac.sv:96` | equality | `eth` | caught | 169 s |  |
| M022 | `eth/eth_rx_parser.sv:325` | constant | `eth` | caught | 143 s |  |
| M023 | `eth/eth_tx_builder.sv:289` | constant | `eth` | caught | 142 s |  |
| M024 | `eth/eth_tx_mac.sv:111` | constant | `eth` | caught | 131 s |  |
| M025 | `frontend/adc_frontend.sv:476` | constant | `frontend` | missed | 391 s |  |
| M026 | `frontend/filter_bank.sv:60` | equality | `frontend` | caught | 162 s |  |
| M027 | `frontend/filter_multiplier.sv:102` | bit_index | `frontend` | caught | 392 s |  |
| M028 | `frontend/pedestal_baseline.sv:496` | bit_index | `frontend` | caught | 96 s |  |
| M029 | `pkg/awash_pkg.sv:150` | constant | `top` | caught | 762 s |  |
| M030 | `readout/readout.sv:565` | constant | `readout` | missed | 247 s |  |
| M031 | `readout/readout_builder.sv:236` | constant | `readout` | caught | 106 s |  |
| M032 | `readout/readout_capture.sv:215` | constant | `readout` | caught | 111 s |  |
| M033 | `readout/readout_derandomizer.sv:213` | constant | `readout` | missed | 243 s |  |
| M034 | `readout/readout_latency_buffer.sv:210` | constant | `readout` | missed | 245 s | equivalent |
| M035 | `readout/readout_queue.sv:54` | arithmetic | `readout` | caught | 78 s |  |
| M036 | `readout/readout_ram.sv:76` | invert_condition | `readout` | caught | 78 s |  |
| M037 | `top/awash_top.sv:106` | constant | `top` | caught | 722 s |  |
| M038 | `trigger/gather_veto.sv:240` | constant | `trigger` | caught | 85 s |  |
| M039 | `trigger/gv_unit.sv:139` | bit_index | `trigger` | caught | 81 s |  |
| M040 | `trigger/halo_encode.sv:47` | relational | `halo` | missed | 1,966 s | equivalent |
| M041 | `trigger/halo_link_io.sv:151` | logic | `halo` | caught | 224 s |  |
| M042 | `trigger/halo_links.sv:66` | constant | `halo` | gone | 0 s | removed |
| M043 | `trigger/halo_receiver.sv:263` | constant | `halo` | missed | 1,785 s |  |
| M044 | `trigger/tc_group.sv:155` | constant | `trigger` | caught | 82 s |  |
| M045 | `trigger/timing_calib.sv:177` | constant | `trigger` | missed | 84 s | equivalent |
| M046 | `trigger/trig_param_bank.sv:25` | logic | `trigger` | caught | 74 s |  |
| M047 | `trigger/trigger_out.sv:142` | constant | `trigger` | caught | 76 s |  |
| M048 | `trigger/halo_encode.sv:30` | constant | `halo` | caught | 198 s |  |
| M049 | `eth/eth_regs.sv:155` | relational | `eth` | missed | 131 s |  |
| M050 | `trigger/timing_calib.sv:158` | bit_index | `trigger` | caught | 110 s |  |
| M051 | `readout/readout_latency_buffer.sv:155` | constant | `readout` | caught | 78 s |  |
| M052 | `clock/proc_timing.sv:162` | relational | `clock` | no-build |  | removed |
| M053 | `clock/proc_timing.sv:88` | invert_condition | `clock` | missed | 1,109 s |  |
| M054 | `trigger/halo_links.sv:250` | arithmetic | `halo` | caught | 217 s |  |
| M055 | `core/timing_copy.sv:37` | constant | `top` | not run |  | equivalent |
| M056 | `core/timing_copy.sv:22` | invert_condition | `top` | not run |  |  |

The table now holds 56 rows: the 47 drawn first and 9 drawn since. Of them 33 are caught, 13 missed, 5 shown equivalent and 4 removed, and M056 was drawn too late to be run. The times are those of the run that judged each row, most of them in the last start (4,970 s of wall time, from 04:01 to 05:24 UTC), and rows that had ended in an earlier start came from the cache. From the first of these starts to the last row took 3 hours 5 minutes with four cores, including the baselines and the rows lost to the restarts listed below. Every caught row was caught by a failure line of its testbench, and none by a time-out alone. M003 was caught by `tb_divider_phase`, whose log holds `FAIL ... right edge rejected` lines from the start, but `run.sh` printed its verdict only when its own `timeout 1200` ended the simulation.

By check:

| Check | Rows | Caught | Missed | Equivalent | Removed | Not run |
|---|---|---|---|---|---|---|
| `clock` | 8 | 2 | 4 | 0 | 2 | 0 |
| `eth` | 15 | 11 | 3 | 0 | 1 | 0 |
| `frontend` | 4 | 3 | 1 | 0 | 0 | 0 |
| `halo` | 6 | 3 | 1 | 1 | 1 | 0 |
| `readout` | 8 | 5 | 2 | 1 | 0 | 0 |
| `top` | 8 | 3 | 2 | 2 | 0 | 1 |
| `trigger` | 7 | 6 | 0 | 1 | 0 | 0 |
| all | 56 | 33 | 13 | 5 | 4 | 1 |

## Misses

Each missed row was examined for equivalence. Five were shown equivalent, set to `equivalent` with the argument as reason, and replaced by a new draw (`draw --per-file` with the next seed). The other misses are gaps of the testbenches and stay listed:

| Row | Fault | Why the testbench passes |
|---|---|---|
| M002 | `STDBY` of the Ethernet PLL tied high | the EHXPLLL model of `rtl/sim/ecp5` ignores `STDBY`, so no testbench can see it. It is not equivalent on the device, where `STDBY` powers the PLL down when standby is enabled |
| M004 | `check_rst` of `divider_sync` low during its reset | the phase check then runs while the divider is held, until the first alignment sets `check_rst` again. No clock testbench looks at the check before the first alignment |
| M006 | the reset synchronizer releases one stage early | no clock testbench measures the number of cycles from the release of the asynchronous reset to `rst_out` |
| M007 | `copy_done` of `filter_bank` wired to index 2 (a second driver), index 3 left undriven | only a parameter commit waits for the copies to end, and none of the four tests of the `top` check commits a set (`param_sets`, `recovery_params` and `registers` are outside it) |
| M008 | power-up value of `copy_start` in `param_commit` high | the units copy their active table into the shadow once at power-up, when both hold the defaults, long before the first register access. Not shown equivalent |
| M012 | no receive-domain reset request when the link drops during `RX_RELEASE` | the request is raised one cycle later from `RX_RESET`, or not at all if the link is back within that cycle. No test drops the link inside the release window |
| M013 | `mdc` held high between MDIO frames | the PHY model samples MDIO on rising edges only and never checks the idle level of MDC |
| M025 | `LATENCY` of 6 instead of 5 crossings for `REF_OFFSET` 34 and 35 | the frontend testbench writes offsets 9, 10, 23, 4 and 0 only |
| M030 | a write of `BUSY_ON` is lost and a write of `BUSY_OFF` also sets `BUSY_ON` | the readout testbench never writes `BUSY_ON` or `BUSY_OFF` |
| M033 | power-up value of `eth_hold` in the derandomizer low | the value is replaced at the first `clk_eth` edge and the read side is cleared by the hold from the second, so it can only matter before that, with `rst_eth` low. Not shown equivalent |
| M043 | a tap whose detected word offset changes inside its observation window stays good | the cable model of the halo testbench has no jitter, so the offset never changes inside a window and only the settle step decides |
| M049 | counter index 11, one past the last Ethernet counter, decoded as a counter | the read returns 0 with status OK instead of a decode error, and no test reads that address |
| M053 | the crossing of `proc_timing` advances in slots 1 and 2 instead of slot 0 | `tb_proc_timing` passes in Verilator and Icarus, and no other clock testbench compiles `proc_timing`. The cause inside `tb_proc_timing` was not examined |

| Row | Fault | Shown equivalent by |
|---|---|---|
| M034 | flag stamp taken as `flag_q[FLAG_BITS +: 11]` | the select reads bits 90 to 80 of the 90-bit `flag_q`, and the assignment to the 10-bit `capture_flag_stamp_q` drops bit 90, so bits 89 to 80 are stored as before. Verilator builds the copy, `read_slang` rejects the out-of-range select |
| M040 | loop of `halo_encode` runs to `k = LANES` | the extra pass writes `energy[5]` and `above[5]`, which are outside both arrays, and such a write has no effect (IEEE 1800-2017, section 7.4.6). Yosys `equiv_make`, `equiv_simple -seq 5` and `equiv_induct -seq 5` prove all 531 equivalence points of `halo_encode` against the original, and the same script on a copy with the loop one lane short leaves 18 unproven |
| M010 | loop of `timing_copy` to `i < DELAY` | every `timing_copy` instance takes a `TM_DELAY_*` parameter of `awash_core`, which is 0 and not set by `awash_top`, and with `DELAY` 0 the loop runs no pass with either bound. The fault matters only for a delay of 1 or more |
| M045 | power-up value of `fill_copy` in `timing_calib` high | `fill_copy` is read only while `fill_read` is high, `fill_read` rises only in the cycle after `fill_busy`, and the one assignment that raises `fill_busy` loads `fill_copy` on the same edge, so the power-up value is never read. An induction proof would not show this, since it does not start from the power-up state |
| M055 | `slot_pipe[i-2]` in the same loop of `timing_copy` | drawn to replace M010 and equivalent for the same reason, so it was set aside without a run, and M056 drawn |

## Rows removed and drawn again

The table's lines were drawn on an earlier commit, and three of them have moved since. One new draw did not build. Each was set to `removed` with `mark`, which checks the reason again on a fresh copy, and replaced by a draw:

| Row | Reason | Replaced by |
|---|---|---|
| M005 | line gone, `proc_timing` gained four lines above it | M052, then M053 |
| M018 | line gone, `eth_regs` gained a line above it | M049 |
| M042 | line gone, `halo_links` gained a line above it | M054 |
| M052 | does not build: the draw read the second nonblocking assignment of a line (`... else reg_rsp.rdata <= l1a_count;`) as a comparison | M053 |

M048 to M056 are not committed yet, so every run since their draw fails on the table rule that a row is run only after it is committed. Their results here are provisional until the table is committed and the rows are run again.

## Runs that led here

| Start | What happened | Fix |
|---|---|---|
| an earlier one, before this record | stopped after 15 minutes while the unmutated clock and halo testbenches still ran, before any row was judged | baselines cached by their inputs, rows side by side within a core budget |
| 1, 02:19 | rows in order of the longest check, so the short rows, and their misses, would have come last | short checks first |
| 2, 03:25 | `eth` rows M015, M016 and M017 counted as errors: `run_tb.sh` failed with exit code 1, but printed only the last three lines of each testbench log, which hold no verdict | the `eth` check prints the `PASS` and `FAIL` lines of the logs, and the three rows are caught with it |
| 3 to 5, 03:34 to 04:00 | stopped and started again to take in the rows drawn after removals and equivalences, each time while only short rows were running | none needed, the caches kept every finished row |
| 4, 03:47 | rows of one core kept the rows of two cores (`halo`, `top`) waiting | rows start strictly in order |
| 6, 04:01 | the run recorded here | |

The Makefile line `mutants-units` was given `--jobs $(JOBS)` before start 1, and the `flow-test` line that adds `tests/mutants` after start 6, because the Makefile was part of the cache key then. It is left out of the key now.

## Not judged

- M056 (`timing_copy.sv:22`, the reset condition of the timing pipeline inverted, `top` check) was drawn at 05:03 to replace M055 and not run, so `timing_copy.sv` has no row with a verdict and the run fails its per-file rule for that file.
- M048 to M056 are not committed, so their results are provisional and every run fails the table rule until the table is committed.
- No row was stopped by its time-out. The halo testbench ran its long-cable cases within minutes of its own limit of 1,800 s, so on a busier machine a `halo` row can end as not judged.
- The equivalence of M034, M045, M010 and M055 rests on the arguments above, and that of M040 on the Yosys proof. M008 and M033 look harmless but were not shown equivalent and stay missed.
- The same checks judge each row as in `make mutants-units`, with no row run shorter. A faster `clock` row would run only the testbenches that compile the mutated file, since the others simulate the same sources as the baseline, but `tests/clock/run.sh` has no option to select testbenches.

## Rows run on the files of commit 1beb18e

After the closing commits the 21 open rows (M048, M049, M051, M053 and the per-file draw M057 to M073) were run on a copy of commit 1beb18e with the committed table, four jobs, on a machine shared with `make full` and a CI run:

```
python3 scripts/mutants.py --table tests/mutants/units.csv run --only M048 M049 M051 M053 M057 ... M073 --jobs 4 --record
```

Every baseline passed without a fault (`top` 1,009 s, `clock` 910 s, `frontend` 490 s, `readout` 81 s, `eth` 63 s, `trigger` 46 s, `trigger_cells` 27 s) except `halo`, whose 38 cases all ended as expected after 2,064 s but whose summary line (`halo tb: 38 of 38 as expected, 2 listed misses`) the runner did not read, because the pattern predated the suite's listed misses. The four `halo` rows were therefore not judged. The pattern was corrected in commit 1d02542, and the four rows ran again after a new baseline of 1,859 s. M058 and M059 were set to `removed`, and M074 and M075 were drawn for `reg_decode.sv` and `timing_copy.sv` with seed 6 and run the same way.

| Row | File and line | Operator | Check | Result | Time |
|---|---|---|---|---|---|
| M048 | `trigger/halo_encode.sv:30` | constant | `halo` | caught | 167 s |
| M049 | `eth/eth_regs.sv:155` | relational | `eth` | missed | 103 s |
| M051 | `readout/readout_latency_buffer.sv:155` | constant | `readout` | caught | 54 s |
| M053 | `clock/proc_timing.sv:88` | invert_condition | `clock` | missed | 937 s |
| M057 | `clock/clock_supervisor.sv:265` | logic | `clock` | caught | 744 s |
| M058 | `core/reg_decode.sv:84` | constant | `top` | gone, removed | 0 s |
| M059 | `core/timing_copy.sv:24` | constant | `top` | does not build, removed | 2 s |
| M060 | `eth/eth_port.sv:265` | logic | `eth` | caught | 65 s |
| M061 | `eth/eth_tx_builder.sv:348` | invert_condition | `eth` | caught | 91 s |
| M062 | `frontend/adc_frontend.sv:41` | constant | `frontend` | caught | 227 s |
| M063 | `frontend/pedestal_baseline.sv:343` | bit_index | `frontend` | caught | 322 s |
| M064 | `readout/readout.sv:151` | arithmetic | `readout` | caught | 56 s |
| M065 | `readout/readout_capture.sv:265` | constant | `readout` | caught | 59 s |
| M066 | `readout/readout_derandomizer.sv:76` | constant | `readout` | missed | 100 s |
| M067 | `trigger/gather_veto.sv:114` | constant | `trigger` | missed | 55 s |
| M068 | `trigger/gv_unit.sv:73` | bit_index | `trigger` | caught | 54 s |
| M069 | `trigger/halo_link_io.sv:68` | constant | `halo` | caught | 176 s |
| M070 | `trigger/halo_links.sv:429` | invert_condition | `halo` | caught | 193 s |
| M071 | `trigger/halo_receiver.sv:276` | invert_condition | `halo` | caught | 195 s |
| M072 | `trigger/tc_group.sv:322` | constant | `trigger_cells` | missed | 31 s |
| M073 | `trigger/timing_calib.sv:167` | constant | `trigger` | caught | 53 s |
| M074 | `core/reg_decode.sv:104` | constant | `top` | missed | 785 s |
| M075 | `core/timing_copy.sv:28` | arithmetic | `top` | missed, then shown equivalent | 753 s |

New misses:

| Row | Fault | Why the testbench passes |
|---|---|---|
| M066 | power-up value of `eth_echo` in the derandomizer high | the register is loaded at every `clk_eth` edge, so the value can matter only in the first cycle, before any request. Not shown equivalent |
| M067 | `copy_done` of `gather_veto` held low | only a parameter commit waits for the copies, and the trigger unit testbench commits no set |
| M072 | `CLK1` of a calibration multiplier tied high | the multiplier's registers all take `CLK0`, and the behavioural model of `MULT18X18D` ignores `CLK1`. Not shown equivalent on the device |
| M074 | `busy` of `reg_decode` left set after a time-out | none of the four tests of the `top` check reads an address whose block does not answer. `tb_reg_decode` fails on it (3 cases, `tests/unit/core/run.sh` run by hand on a copy with the fault), but it is not the row's check |
| M075 | stage `i + 1` instead of `i - 1` in `timing_copy` | equivalent, as M010 and M055: the line lies in the branch for stages 1 and up, and every instance has `DELAY` 0. M076 was drawn with seed 7 in its place |

After these runs the table holds 76 rows: 33 caught, 13 missed, 4 equivalent, 25 removed and M076 open. Every eligible RTL file but `timing_copy.sv` has a row with a verdict of caught or missed.

M076 (`timing_copy.sv:20`, the stage loop started at 1, `top` check) was then run on the same files and caught in 658 s.

## Rows after the closing changes

The frame builder, readout builder, calibration, halo read and reset changes of commits 0f871fe and c417500 moved the lines of M006, M031, M045, M061, M070 and M072, and the line of M040 had gone with an earlier change of `halo_encode`. Each was set to `removed` with `mark`, and `draw --per-file --seed 8` drew M077 to M081 for the files left without a judged row. They were run on the files of commit c2df51f, whose RTL is the landed one, with `--only M077 M078 M079 M080 M081 --jobs 4 --record`, after new baselines (`halo` 1,918 s, `clock` 1,026 s, `readout` 101 s, `eth` 74 s, `trigger` 59 s).

| Row | File and line | Operator | Check | Result | Time |
|---|---|---|---|---|---|
| M077 | `clock/reset_sync.sv:14` | invert_condition | `clock` | caught | 1,275 s |
| M078 | `eth/eth_tx_builder.sv:125` | bit_index | `eth` | caught | 74 s |
| M079 | `readout/readout_builder.sv:95` | equality | `readout` | caught | 61 s |
| M080 | `trigger/halo_links.sv:467` | constant | `halo` | caught | 217 s |
| M081 | `trigger/tc_group.sv:395` | invert_condition | `trigger` | caught | 63 s |

The table now holds 81 rows: 36 caught, 11 missed, 2 equivalent and 32 removed, and each of the 47 eligible RTL files has a caught or missed row. The misses M006 (reset synchronizer one stage early) and M072 (multiplier `CLK1`) left with their lines, so those two gaps are no longer judged by any row.

## Rows after the field-defect fixes

The changes of commits 81b24bb to a8f2541 moved the lines of M019, M020, M036, M063, M065, M069, M071, M074, M080 and M081, which were set to `removed`; M074, moved to the `core` check that sees it (commit 5199fd6), had been caught there in a run without `--record` before its line moved. `draw --per-file --seed 15` added M082 to M091. The rows whose testbench gaps were closed in this series (M002, M004, M007, M008, M012, M013, M049, M053, M066, M067) ran again with the new rows, on the files of commit f47802e, whose RTL is that of commit 8e4d58e:

```
python3 scripts/mutants.py --table tests/mutants/units.csv run --only M082 M083 M084 M085 M086 M087 M088 M089 M090 M091 M002 M004 M007 M008 M012 M013 M049 M053 M066 M067 --jobs 4 --record
```

| Row | File and line | Operator | Check | Result | Time |
|---|---|---|---|---|---|
| M002 | `clock/clock_tree.sv:54` | constant | `clock` | caught (`tb_clock_recovery`) | 850 s |
| M004 | `clock/divider_sync.sv:31` | constant | `clock` | caught (`tb_clock_recovery`) | 857 s |
| M007 | `core/awash_core.sv:214` | bit_index | `top` | caught (`cable_sweep_a`, the commit never switched) | 1,028 s |
| M008 | `core/param_commit.sv:27` | constant | `core` | caught (`tb_param_commit`) | 133 s |
| M012 | `eth/eth_link.sv:122` | constant | `eth` | caught (`tb_eth_link`) | 125 s |
| M013 | `eth/eth_mdio.sv:39` | constant | `eth` | caught (`tb_eth_port`) | 68 s |
| M049 | `eth/eth_regs.sv:155` | relational | `eth` | caught (`tb_eth_port`) | 71 s |
| M053 | `clock/proc_timing.sv:88` | invert_condition | `clock` | caught (`tb_proc_timing`) | 83 s |
| M066 | `readout/readout_derandomizer.sv:76` | constant | `readout` | caught (handshake monitor) | 57 s |
| M067 | `trigger/gather_veto.sv:114` | constant | `trigger` | caught (`copy_done` check) | 44 s |
| M082 | `core/reg_decode.sv:122` | constant | `core` | caught | 82 s |
| M083 | `eth/eth_req_exec.sv:107` | constant | `eth` | caught | 96 s |
| M084 | `eth/eth_ro_buffer.sv:46` | constant | `eth` | missed, then set to equivalent | 129 s |
| M085 | `frontend/pedestal_baseline.sv:355` | constant | `frontend` | caught | 367 s |
| M086 | `readout/readout_capture.sv:123` | bit_index | `readout` | missed | 113 s |
| M087 | `readout/readout_ram.sv:79` | invert_condition | `readout` | caught | 54 s |
| M088 | `trigger/halo_link_io.sv:75` | bit_index | `halo` | caught | 312 s |
| M089 | `trigger/halo_links.sv:494` | arithmetic | `halo` | missed, then set to equivalent | 2,037 s |
| M090 | `trigger/halo_receiver.sv:292` | constant | `halo` | missed | 2,092 s |
| M091 | `trigger/tc_group.sv:437` | bit_index | `trigger` | caught | 42 s |

Every miss of the earlier runs is now caught. M084 switches off the simulation-only collision check of the readout buffer, which leaves the image unchanged, and M089 widens a select that the assignment truncates back to the same six bits; both are set to `equivalent` and M092 and M093 were drawn for their files (`draw --per-file --seed 19`). The two misses are gaps of their testbenches; the gaps below were found by reading the rows and the testbenches, not by a run. M086 drops the fourth crystal group from the count of crystals that a capture sees in a crossing, which feeds `CAPTURE_MISSED`: the readout unit testbench does not flag crystals of that group together with others, and the top-level `capture` test runs only in the long run. M090 keeps `observe_ok` set when the detected offset changes during the observation of a halo receiver's scan: the halo testbench's lines hold their offset through every observation, so no scan meets a moving offset.

M092 (`eth/eth_ro_buffer.sv:77`, arithmetic) was caught by `tb_eth_port` in 65 s (`run --only M092 M093 --jobs 2 --record` on the files of commit b04d053). M093 (`trigger/halo_links.sv:381`, arithmetic) was caught by the halo case `dead link` in 1,922 s in the same run. The table now holds 93 rows: 45 caught, 2 missed, 4 equivalent and 42 removed, and every eligible RTL file has a caught or missed row.

## Rows on the files of commit 4a1d72a (RTL of ed53029)

Seven rows lost their lines to the changes of this release and were retired (M021, M022, M057, M082, M093 caught before; M034, M089 equivalent). M094 to M098 were drawn with seed 20 for the five files left without a row and committed before their run. Every live row on an RTL file that changed since commit 71b2310 was run again: `run --only M094 M095 M098 M008 M053 M064 M086 M090 M047 M002 M073 M067 M062 M085 M066 M079 M051 M091 M076 --jobs 3 --record` on commit 4a1d72a (3,365 s), and the eth rows `M096 M097 M016 M024 M049` on commit 99c71f8, whose eth suite judges `tb_eth_reg_bridge` against its list of known misses.

| Rows | Result |
|---|---|
| M094 (`clock_supervisor`), M095 (`reg_decode`), M098 (`halo_links`), M096 (`eth_rx_mac`), M097 (`eth_rx_parser`) | caught |
| M002, M008, M016, M024, M047, M049, M051, M053, M062, M064, M066, M067, M073, M076, M079, M085, M091 | caught again |
| M086 (`readout_capture`), M090 (`halo_receiver`) | missed again, the gaps listed before |

The first run of M097 was reported as a time-out: the runner stopped the check at the first failure of `tb_eth_port`, which cut the build of the next testbench short, and that build's failure line made the output look broken. The runner now judges a stopped check on its output up to the stop line, and M097 is caught (41 s). Table: 98 rows, 45 caught, 2 missed, 2 equivalent, 49 removed.
