# awash-tpg

SystemVerilog image of a calorimeter trigger board. The board digitizes a 4 x 5 tile of scintillating crystals on 20 serial ADC lanes, runs three matched filters per crystal, vetoes isolated direct-ionization spikes against each crystal's four edge neighbors (some of them on the four neighboring boards, over six halo links in and six out), and sends a 36-bit trigger word at every bunch crossing over three LVDS links. A Level-1 readout and a gigabit Ethernet register port complete it. The target is an LFE5U-85F, speed grade 8, CABGA756, with processing at 120.24 MHz and a fixed latency of at most 20 crossings from ADC pins to trigger pins.

The reference manual is in `doc/` (reStructuredText, entry `doc/index.rst`): data formats, units, latency, clocks, resets, pins, every port and register, the model and the test plan, and the design review table.

## Layout

| Path | Content |
|---|---|
| `rtl/` | the image: `pkg` (types, sizes, generated defaults), `top`, `clock`, `core`, `frontend`, `trigger`, `readout`, `eth` |
| `rtl/sim/ecp5/` | behavioral models of the ECP5 primitives, for simulation only |
| `constraints/` | port-to-pin table and the LPF generated from it |
| `model/` | bit-exact Python model, defaults generator, efficiency run, register protocol codec |
| `tests/` | model and pin-plan tests, unit testbenches, top-level testbench, planted faults, pulse-set generators in `tests/cases/` |
| `scripts/` | flow, pin plan, planted faults |
| `runs/` | records of the runs that decided something |

## Build and test

Tools: Yosys 0.69 with `read_slang` built in, nextpnr-ecp5 0.11.1 with the Trellis database, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with the packages pinned in `requirements.txt`.

The test command, which CI runs through `.ci/run`:

```
make -k -j4 -O test
```

It lints all RTL with Verilator, runs the model and pin-plan tests, the clock and trigger unit testbenches, the short top-level testbench, synthesizes the whole image with `synth_ecp5` and packs it for the device, and runs the planted-fault table. Other targets:

| Target | What it does |
|---|---|
| `make full` | full-size place and route, four seeds side by side (outside CI) |
| `make tb-long` | the long top-level testbench run |
| `make efficiency` | veto and keep efficiencies of the model on the seeded pulse sets |
| `make lpf` | regenerate the LPF and the pin table from `constraints/pinmap.csv` |
| `make defaults` | regenerate the default parameters from the model's noise study |

Stages of the flow are keyed on the hash of their inputs under `build/flow/`, so an unchanged stage is not run again.

## Status

Each figure names the commit and the run that made it. Runs that decided something are recorded under `runs/`.

| Requirement | State | Figure | Source |
|---|---|---|---|
| Pin, bank and clock plan frozen, every port with pin and I/O standard | met | 60 ports, 99 pins checked against the Trellis database; the full place and route accepted every pin, the four PLLs, the edge-clock bridge and the edge clocks on dedicated routing | `python3 scripts/pinplan.py`, `runs/pnr-01-first-full` |
| RTL equal to the bit-exact model on every testbench word | met on the runs made | 147,095 trigger words and 544,222 halo words compared with no mismatch in the four passing top-level tests; three tests are listed known misses | `python3 tests/tb/run.py --short` in the CI run of commit 7f5fd5e, see `doc/verification.rst` |
| At least 95% of isolated spikes above threshold vetoed | met | 99.74% (worst delay bin 99.29%) | `runs/efficiency`, commit 284a23f |
| At least 99% of scintillation deposits kept, late by up to half a crossing | met | 26,913 of 26,914 (worst bin 99.97%); 8,880 of 8,880 at 12.5 plus or minus 2 ns | `runs/efficiency` |
| Latency at most 20 crossings, fixed | met in simulation | 17 crossings plus 20.8 ns less the ADC word phase, 16.9 to 17.9 crossings | `doc/latency.rst`, top-level testbench |
| Trigger outputs send idle while the bunch clock is lost, aligned output back within 300 orbits | met in simulation | 1,899 control words in 1,900 slots of a stop; trigger data back 3.14 orbits after the clock returns with shortened supervisor waits; 16.0 ms recovery with the real waits | top-level `clock_stop`, `tests/clock` |
| Closure at 120.24 MHz on LFE5U-85F-8 CABGA756, every clock, hold too | open | one seed, only with `--timing-allow-fail`: `clk_proc` 68.3 MHz, `clk_eth` 121.5 MHz, `clk_link` 123.5 MHz, `rgmii_rxc` 201.9 MHz; hold not reported | `runs/pnr-03-landed`, commit 7f5fd5e |
| 52,200-LUT estimate, 142 RAMs, 114 multipliers | reported | 44,751 LUTs, 120 DP16KD, 114 MULT18X18D after packing | `make pack` in the CI run of commit 7f5fd5e |
| Readout event words compared with the model | open | events are built and checked in the readout unit testbench only | `tests/unit/readout` |
| Window of eight samples | open | the readout is parameterized and its unit testbench passes at eight; the image is built with five | `tests/unit/readout/run.sh 5 8` |
| Release checks: 90% line coverage, gate-level smoke test, four-state Icarus run, interface timing budgets, four seeds | open | not run | |


## Known issues

- **Timing is not closed.** The full image routes, but `clk_proc` reaches only 68.3 MHz of 120.24 MHz and `clk_eth` 121.5 MHz of 125 MHz on one seed (`runs/pnr-03-landed`, commit 7f5fd5e); `clk_link` meets 120.24 MHz with 2.7% margin. The worst `clk_proc` path is the one baseline-table read address that drives 80 block RAMs across the die. Each unit meets about 160 MHz out of context. In the full image, high-fanout crossing-slot decodes and block RAM addresses spread over the die; the causes found so far and the fixes made are in the run records. Yosys merges equal registers that carry `keep` only on their declaration, so the per-channel copies in the filter and pedestal units are probably merged into one; `keep` on the process keeps them.
- **Top-level tests that cannot pass yet** (listed in `tests/tb/known_misses.txt`, run and reported in every CI run): `cable_sweep_b` (a cable one crossing longer needs the halo delay target 5, set by the host, and the testbench has no register path over RGMII yet); `cleaner_never` (needs a register read of the lock time-out); `domain_resets` (the reset of each clock domain alone in mid-traffic, with an access in the first cycle after it ends, needs register commands over RGMII).
- **Directed tests through the register port are not written yet**: a recovery from a bunch-clock loss with non-default parameters (review S3), a partial parameter update across two commits and a commit in the last crossing of an orbit (S4, R3). The fixes are in the design and in the unit testbenches; the top-level testbench has no register path over RGMII yet. The long top-level run (`make tb-long`, with the 10 ms clock stop) has not been run.
- **Hold is not checked.** nextpnr-ecp5 0.11.1 prints no hold analysis for these runs, so no hold figure exists.
- **Readout events are not compared at the top level.** The accept input passes the same two registers as the bunch-counter reset, so with `ACCEPT_LATENCY` at 500 the readout reads the crossing two after the accepted one; no test shows it yet.
- **Halo path latency.** The halo path needs 4 crossings, one more than the plan's table, leaving a margin of 2.1 crossings to the limit. The default delay target of 4 receives cables up to about 1.6 ns; a longer cable needs a larger target from the host.
- **A dead halo link stays in data mode** while its line is held still and reads zero codes as valid. The energies are zero either way, but the loss is not detected.
- **Size against the unit table.** The halo links take 5,005 LUTs against 4,200, and the readout 4,552 against 4,500. The whole image is under the table's total.
- **Saturation in the early case** (review F1, F2). A clipped shower can be placed one crossing early (the single scintillation miss of the efficiency run), and an early-case candidate can take the saturation energy of crossing N+1 while carrying the window saturation of N.
- **Energy of a deposit late by half a crossing** reads 0.89 to 0.93 of its amplitude. It keeps its crossing and is never vetoed, but the first-order filters lose some energy.
- **Divider phase-check skew not verified** (review F7). nextpnr gives zero delay on the clock side of that path, so the routed bound cannot be read from its report.
- **Primitive models.** The ECP5 models in `rtl/sim/ecp5` use assumed figures (25 ps per DELAYF tap, PLL lock time, bridge switching) that were not compared with a vendor model or silicon. The MULT18X18D branch of the filter and calibration multipliers was checked only against the project's own behavioral model.
- **Interface timing.** No budget yet for the RGMII pins, the timing-receiver inputs (their registers are not packed into I/O cells) or the LVDS lanes beyond the eye scan.
- **Ethernet port.** One register request at a time (a concurrent one is dropped and counted), no UDP checksum, ICMP or VLAN. A domain-down answer can hide a write that was in fact performed.
- **Supervisor.** After a lock time-out it keeps waiting and never resets the PLLs again; `rst_link` is a LUT select of two asynchronous lock signals.
- **Capture** records one crystal per crossing and counts the others as missed.
- **CI time** was 10 minutes 42 seconds for a run of `.ci/run` in a fresh clone with an empty HOME (commit 7f5fd5e), with four jobs; synthesis alone takes about six minutes. The planted-fault table judged 6 rows, all caught; two older rows are reported as gone because their lines moved.

