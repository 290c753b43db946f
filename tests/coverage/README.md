# Line coverage

`make coverage` measures the Verilator line coverage of the RTL over the top-level testbench and every unit testbench, and writes a table per file of `rtl/` to `build/coverage/summary.md`. It runs outside CI.

## Method

`run.py` copies the working tree to `build/coverage/tree` and runs each suite there unchanged, with the `verilator` of this folder first on `PATH`. That stand-in adds `--coverage-line` and `coverage.vlt` to every simulation build and places a launcher in front of the executable, so that each simulation writes a data file of its own to `build/coverage/data/<suite>` and is listed in `runs.txt` there. Lint runs and the Icarus runs of the clock testbenches pass through unchanged. The data of all suites is merged with `verilator_coverage --write-info`.

The lines of a file are every line that Verilator instruments in a build of `awash_top` with and without `SYNTHESIS`, or in any suite. The build of `awash_top` runs for 1 ns only and gives the line count, never a hit. A file of `rtl/` that no suite reaches therefore shows 0 %, and a file that the image does not contain gets a build of its own first module. The primitive models of `rtl/sim` and the testbenches are not measured.

| Suite | Command | Simulator |
|---|---|---|
| `tb` | `python3 tests/tb/run.py --short --jobs 2` | Verilator |
| `clock` | `bash tests/clock/run.sh` | Verilator and Icarus, only the Verilator runs are measured |
| `trigger` | `python3 tests/unit/trigger/run.py --seed 1 --target 5 --link-phase 3000` | Verilator |
| `trigger_cells` | the same with `--synthesis-branch` | Verilator |
| `frontend` | `sh tests/unit/frontend/run.sh` | Verilator, both branches of `SYNTHESIS` |
| `readout` | `sh tests/unit/readout/run.sh 5 8` | Verilator |
| `halo` | `python3 tests/unit/halo/run.py --jobs 2` | Verilator |
| `eth` | `sh tests/unit/eth/run_tb.sh` | Verilator |

Every testbench of the project builds under Verilator, so no file is left out for want of a simulator. The top-level tests that are listed as known misses run and add their lines like any other test.

The release bar is 90 % of the lines of every file. Verilator counts the statements of procedural blocks and functions and the branches that lead to them. Continuous assignments, instances and declarations carry no count, and the packages have no counted line. A function that is evaluated only at elaboration, for a parameter or a constant table, never counts as run, so its lines show as not covered (the neighbor tables of `gather_veto` and the defaults of `timing_calib`).

## Failures

The command exits non-zero and prints `FAIL` when a suite exits non-zero or times out, when a suite writes no data, when a listed data file is missing or empty, when a data file is not listed, when a line of a merged file is not understood, when the build of `awash_top` fails, when a file that is no package has no line, and when a file is below the release bar. The table is still written when a suite fails or a file is below the bar, with the failures at its end, but not when the merge, a line of a merged file or the build of `awash_top` fails. `--report-only` merges and reports the data of the last run, and `--suites` runs a part of the suites. `--jobs` (default 2) sets the number of suites that run side by side, starting with `tb` and `halo`, which each run two simulations at a time. The tree copy keeps its `build/` folder, so a second run reuses every simulation build whose sources did not change.

## Results

The figures below come from `make coverage` on the RTL of commit f7d8602, which took 32 minutes of wall time with the default two jobs. Every suite exited 0, 78 simulations wrote data, and the command exited non-zero only for the files below the bar. An earlier run of the same suites in two parts, merged with `--report-only`, gave the same figures.

| Folder | Lines | Covered | Line coverage |
|---|---|---|---|
| rtl/clock | 327 | 304 | 93.0 % |
| rtl/core | 129 | 65 | 50.4 % |
| rtl/eth | 1046 | 1000 | 95.6 % |
| rtl/frontend | 762 | 737 | 96.7 % |
| rtl/readout | 658 | 653 | 99.2 % |
| rtl/top | 1 | 1 | 100.0 % |
| rtl/trigger | 1041 | 967 | 92.9 % |
| all | 3964 | 3727 | 94.0 % |

Seven of the 45 files with counted lines are below the bar:

| File | Lines | Covered | Line coverage | Lines not covered |
|---|---|---|---|---|
| rtl/core/param_commit.sv | 71 | 26 | 36.6 % | the commit sequence and its registers, which only a register write starts |
| rtl/core/reg_decode.sv | 38 | 21 | 55.3 % | the decode of a register request and its time-out |
| rtl/eth/eth_rx_mac.sv | 69 | 53 | 76.8 % | a bad preamble, receive errors, the overflow and the drop state |
| rtl/trigger/gather_veto.sv | 138 | 108 | 78.3 % | neighbor and default tables evaluated at elaboration, one mismatch counter |
| rtl/trigger/halo_receiver.sv | 199 | 168 | 84.4 % | alignment failures, the disabled state, an arrival that does not fit the delay target |
| rtl/clock/clock_supervisor.sv | 156 | 137 | 87.8 % | a loss of the bunch clock or of a lock in the later states, most register reads |
| rtl/core/timing_copy.sv | 16 | 14 | 87.5 % | the stages after the first, because every `TM_DELAY_*` is 0 |

The core files are reached only by the top-level testbench, which has no register path over RGMII yet. The gather_veto line count includes 29 lines of functions evaluated at elaboration, and without them the file would be at 99 %. The wall times of the suites in the first run, which built every testbench, were 442 s (tb), 550 s (clock), 27 s and 26 s (trigger), 405 s (frontend), 95 s (readout), 1,875 s (halo) and 39 s (eth) on a shared machine. In the `make coverage` run the unit testbench builds were reused, and tb took 355 s, clock 482 s and halo 1,508 s. The halo testbench gives each case 1,800 s, and its case with a 30 ns cable came close to that limit with coverage on in the first run.
