# Planted faults

Each row of a table plants one fault in a copy of the repository, and the check named in the row must fail on that copy. `scripts/mutants.py` draws the rows and runs them. There are two tables with the same columns and rules:

| Table | Rows | Run by |
|---|---|---|
| `table.csv` | a few rows over constraints, flow settings, RTL judged by the trigger testbench, and the model | `make mutants`, in CI |
| `units.csv` | one RTL row for every file of `rtl/` that has an eligible line, each judged by the testbench of its unit | `make mutants-units`, outside CI |

CI runs only the rows of `table.csv`, because the checks of `units.csv` include the top-level testbench and every unit testbench, which take far longer than a CI run allows. Both targets fail unless every row that still applies is caught.

## Drawing

`python3 scripts/mutants.py draw --count N --seed S` appends N rows to `table.csv`. The eligible files fall into three areas:

| Area | Files | Check |
|---|---|---|
| constraints | `constraints/pinmap.csv`, `constraints/awash_top.lpf`, the tool options of `scripts/flow.py` | `pinmap`, `pinplan`, `flow` |
| rtl | every `.sv` file of `rtl/` except the primitive models in `rtl/sim` and the generated `awash_defaults_pkg.sv` | the testbench of the unit, see below |
| model | `model/awash_model/core.py` | `model` |

The rtl area is listed from `rtl/` at the time of the draw, so a file that is added or renamed is eligible at once. Each file is judged by the unit testbench that simulates it, and a unit without one by the top-level testbench:

| Files | Check |
|---|---|
| `rtl/clock/` | `clock` |
| `rtl/frontend/` | `frontend` |
| `rtl/trigger/halo_*` | `halo` |
| the rest of `rtl/trigger/` | `trigger`, or `trigger_cells` for lines under `` `ifdef SYNTHESIS `` |
| `rtl/readout/` | `readout` |
| `rtl/eth/` | `eth` |
| `rtl/core/param_commit.sv`, `rtl/core/reg_decode.sv`, `rtl/core/timing_copy.sv` | `core` |
| the rest of `rtl/core/`, `rtl/top/`, `rtl/pkg/awash_pkg.sv` | `top` |

A draw by `--count` takes rtl lines only from files judged by `trigger` or `trigger_cells`, whose testbench builds and runs in about half a minute, so that the CI table stays short. `python3 scripts/mutants.py eligible` lists every file of `rtl/` with its check and its number of eligible lines. A line that the judging testbench never compiles is not drawn. The frontend testbenches simulate both branches of `` `ifdef SYNTHESIS ``, the trigger testbench simulates the cell branch only with `--synthesis-branch` (check `trigger_cells`), and no testbench defines any other macro.

Successive rows of the table take the areas in turn (constraints, rtl, model), counted from the first row of the table, so any three rows drawn in a row cover every area. Within its area a row takes a line uniformly from all lines where at least one operator applies, then an operator uniformly from those that apply to the line, then one site of that operator on the line. The random generator is Python's `random.Random(S)`, so the same seed on the same files draws the same rows. A draw never repeats a fault that the table already holds. `--area` restricts a draw to one area, which is used only to replace a removed row by one of its own area.

The rows of `units.csv` are drawn with one command:

```
python3 scripts/mutants.py --table tests/mutants/units.csv draw --per-file --seed 1
```

It appends one row for every file of `rtl/` with an eligible line that holds no row with status `open`, `caught` or `missed`, with the line drawn uniformly from the eligible lines of that file. A file whose row was set to `equivalent` or `removed`, or that was added since the last draw, therefore gets a new row from the next such draw, and a draw with nothing to replace adds no row. The table is then committed, and `make mutants-units` runs it. A later draw uses a new seed. A file where no operator applies has no row (at present `rtl/clock/bit_sync.sv`, whose only statements are the two register assignments of the synchronizer).

## Operators

| Operator | Applies to | Fault |
|---|---|---|
| `relational` | RTL, model | `<` and `<=`, `>` and `>=` exchanged (a nonblocking assignment is never touched) |
| `equality` | RTL, model | `==` and `!=` exchanged |
| `arithmetic` | RTL, model | binary `+` and `-` exchanged |
| `logic` | RTL, model | `&&` and `\|\|`, binary `&` and `\|`, `and` and `or` exchanged |
| `constant` | RTL, model | an integer literal plus one (a sized literal that would overflow its width minus one) |
| `bit_index` | RTL, model | a constant index or part-select moved by one bit |
| `invert_condition` | RTL, model | the condition of an `if` (or Python `elif`, `while`) negated |
| `pin_swap` | pin map, LPF | positive and negative pin of a differential pair exchanged |
| `io_type` | pin map, LPF | `LVDS` to `LVDS25E`, `LVCMOS25` to `LVCMOS33` |
| `frequency` | pin map, LPF | a clock frequency constraint halved |
| `remove_locate` | pin map, LPF | the pin map row or the `LOCATE` line deleted |
| `termination` | pin map, LPF | the 100 ohm differential termination removed |
| `flow_setting` | `scripts/flow.py` | device, package or speed grade changed, placer or router changed, `-nowidelut` dropped, the LPF or a report option dropped, thread count or default frequency changed |

Comments, preprocessor lines, declarations of widths and ranges (also the packed dimensions of ports, function arguments and return types), parameter defaults, which the instances set again, and lint sinks (`assign unused = ...`) are never drawn.

## Checks

| Check | Commands, run in the copy |
|---|---|
| `trigger` | `python3 tests/unit/trigger/run.py --seed 1 --target 5 --link-phase 3000` |
| `trigger_cells` | the same with `--synthesis-branch` |
| `clock` | `bash tests/clock/run.sh` |
| `frontend` | `sh tests/unit/frontend/run.sh` |
| `halo` | `python3 tests/unit/halo/run.py --jobs 2` |
| `readout` | `sh tests/unit/readout/run.sh 5` |
| `eth` | `sh tests/unit/eth/run_tb.sh`, then the `PASS` and `FAIL` lines of its testbench logs |
| `top` | `python3 tests/tb/run.py --short --with-moved --jobs 2 --only basic halo_dropout clock_stop cable_sweep_a` |
| `model` | `python3 -m pytest -q tests/model`, with `AWASH_MODEL_DIR` pointing at the copy's model |
| `pinplan` | `python3 -m pytest -q tests/pinplan` |
| `pinmap` | `python3 scripts/pinplan.py`, then `python3 -m pytest -q tests/pinplan` |
| `flow` | `python3 scripts/flow.py pack-cells` |

The `top` check leaves out the top-level tests that are listed as known misses, because a test that fails without a fault cannot judge one. `halo_dropout` and `clock_stop` belong to the long run of the top-level testbench, so the check names `--with-moved`, without which a short run skips them. The `readout` check runs the window of five samples that the image is built with. `run_tb.sh` prints only the last three lines of each testbench log, which hold the simulator's closing report and not the testbench's verdict, so a failing testbench showed only as the exit code. The `eth` check therefore prints the verdict lines of the logs after it. The `halo` and `top` checks run two simulations side by side and count as two cores, every other check as one.

A pin map row is checked after the LPF and the pin table have been written again from the faulty map, as `make lpf` does before a pin map change is committed. Otherwise the comparison of the committed LPF with the generator's output would catch every pin map fault, whatever the pin rules say.

## Judging a row

The copy holds every file that `git ls-files` lists, as it stands in the working tree, so uncommitted changes to tracked files are included (`--untracked` adds untracked files that git does not ignore). Each copy is placed in `build/mutants/<id>/` with a `build/` folder of its own, and keeps the check's output in `check.log`.

Every check that a run needs is first run on a copy without a fault. A check that fails there cannot judge a fault, and every row that uses it counts as an error. A pytest test that fails without a fault is named in the output and left out of the fault runs, because a failure that is already there would otherwise count as a catch. The rows are still judged, but the run fails.

A row is then judged as follows:

| Result | Condition | Fails the run |
|---|---|---|
| caught | the check fails in the expected way (failed tests, a `FAIL` or `MISS` line of the testbench, `pinplan: error`), also when it is then stopped or times out | no |
| missed | the check passes | yes |
| timeout | the row's time-out ends the check before any failure is printed, or the only failures are time-outs of the testbench's own (`got TIMEOUT` of the halo testbench, `simulation timed out` of the top-level testbench), so the row is not judged | yes |
| error | a tool is missing, a step crashes, a testbench does not build, or the check fails without a fault in a step other than pytest | yes |
| gone | the recorded line no longer reads as the `original` text | no |
| no-build | the copy does not build (Verilator lint of the trigger testbench sources for `trigger` and `trigger_cells` rows, of `awash_top` with and without `SYNTHESIS` for other rtl rows, or import of the model) | no |

A row's check is stopped at the first line that decides caught (the failing line of the table above), and every process of the check is ended, also those that `timeout` has moved into a process group of their own. The rest of the testbench could only add failures, so the stop changes no result and saves most of the time of a caught `halo`, `clock` or `top` row. A missed row always runs its whole check. Baselines are never stopped early. The check's time-out (`--timeout` sets one for every check) counts from the start of its first step.

### Parallel rows and caches

`--jobs N` is a budget of cores. Baselines start first, longest first. Rows start as soon as their cores are free and their baseline has passed, those of the short checks (`trigger`, `eth`, `readout`, `model`, the pin checks, `frontend`) before the long ones (`halo`, `top`, `clock`, `flow`), so that a miss of a short check is known within minutes. The rows of a check whose baseline fails are not run and count as errors.

A baseline that passes and a row that ends caught, missed, gone or no-build are cached in `build/mutants/cache/`, keyed by the SHA-256 of every file of the copy that a check can read, the check's commands and time-out, the versions of Python, Verilator, Icarus, Yosys and nextpnr, and for a row its file, line, original, fault and check. Files that no check reads are left out of the key: `runs/`, `tests/mutants/`, `scripts/mutants.py`, `README.md`, `Makefile`, `.ci/` (no check calls `make`) and the chapters of `doc/` other than the register chapters and the pin table. A run on unchanged inputs therefore reruns nothing, and a stopped run goes on where it stopped. Time-outs and errors are never cached. The judging rules of the runner are not part of the key, so a change to them needs `--fresh`, which ignores the caches.

Every baseline and row is written to `build/mutants/<table>-results.csv` and `.md` when it ends, with its result, time, whether it came from the cache, and the line that decided it. A run stopped by `SIGINT` or `SIGTERM` ends the processes of its checks and keeps what it has written.

`python3 -m pytest -q tests/mutants` tests the runner on a fake testbench in a scratch repository: every result, the stop at the first failure, the end of every process of a stopped or timed-out check, the caches, the core budget and the results file of a stopped run.

Rows with status `equivalent` or `removed` are listed and not run. A run of `table.csv` also fails when fewer than three rows reach caught or missed, or when none of them is a constraint row. A run of `units.csv` (`run --per-file`) instead fails when a file of `rtl/` with an eligible line has no row that reached caught or missed. It ends with a line `N passed, N failed`, where caught rows pass and every missed row, error and broken rule counts as a failure. `--record` writes caught or missed into the status column.

## Table rules

| Column | Content |
|---|---|
| `id` | `M` and three digits, never reused |
| `seed` | seed of the draw that added the row |
| `file`, `line` | eligible file and line number, from 1 |
| `original` | the line as drawn, so that a moved or deleted line is found |
| `operator`, `mutated` | operator and the faulty line (empty when the line is deleted) |
| `check` | check that must catch the fault |
| `status`, `reason` | `open`, `caught`, `missed`, `equivalent` or `removed`, with the reason for the last two |

The table is committed before its rows are run, and a run fails on a row that is not in the last commit of the table. A draw only appends rows. A row is set to `removed` only when its copy does not build or its line is gone, and `python3 scripts/mutants.py mark ID removed REASON` refuses to do so otherwise (with `--table tests/mutants/units.csv` before `mark` for a row of that table). A fault that is shown to be equivalent is set to `equivalent` with the argument as its reason, stays in the table, and a new row is drawn. A missed row that is not equivalent stays in the table, and fails every run, until its check is improved. A row's check may be moved to the testbench that sees its fault, and its reason then says `moved from the <check> check`. An equivalent row whose line is gone is set to `removed` and stays listed. Every run compares the table with each of its committed versions and fails when a row has disappeared, has changed in any column other than check, status and reason, has changed its check without that reason, or has left `removed`, or `equivalent` for anything but `removed`.

## Run time

`make mutants` runs the rows of `table.csv` only. On the files of commit f7d8602, `python3 scripts/mutants.py run` judged M001, M003, M006 and M008 to M010 as caught and found the lines of M005 and M007 gone (`timing_calib.sv` gained two lines above them), in 177 s with the default two jobs, including 70 s for the model check and 32 s for the trigger testbench without a fault. M005 and M007 are to be set to `removed` and replaced by a draw with `--area rtl`. A `flow` row would add a synthesis of the whole image and is far outside this time.

`make mutants-units` runs `units.csv` with four cores, and `runs/mutants-units` records the run, its results and the misses. Without a fault the checks took 1,809 s (`halo`), 1,158 s (`clock`), 816 s (`top`), 385 s (`frontend`), 141 s (`eth`), 98 s (`readout`) and 62 s (`trigger`) on a loaded machine. A caught row usually ends within a few minutes at its first failure. A missed `halo` row takes about 30 minutes and a missed `clock` row about 20, most of it in the two long-cable cases of the halo testbench and in the Icarus run of `tb_recovery_budget`.
