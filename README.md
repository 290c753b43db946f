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
| `tests/` | model and pin-plan tests, unit testbenches, top-level testbench, four-state run (`tests/fourstate`), netlist smoke test (`tests/gate`), planted faults, pulse-set generators in `tests/cases/` |
| `scripts/` | flow, pin plan, crossing and route reports, planted faults |
| `flow/` | lint waivers and the floorplan regions |
| `runs/` | records of the runs that decided something |

## Build and test

Tools: Yosys 0.69 with `read_slang` built in, nextpnr-ecp5 0.11.1 with the Trellis database, ecppack, Verilator 5.046, Icarus Verilog 13, Python 3.11 with the packages pinned in `requirements.txt`.

The test command, which CI runs through `.ci/run`:

```
make -k -j4 -O test
```

It lints all RTL with Verilator, runs the model and pin-plan tests and the flow's own checks (`tests/flow`: nextpnr's hold check on a small design that must fail, the crossing, route, endpoint slack and summary reports, the floorplan), the clock, timing-copy, register-decoder, parameter-commit and trigger unit testbenches (the trigger one at `halo_target` 5 and 3), the short top-level testbench (an RGMII host on its own drifting clock, every register block, parameter commits, the readout compared with the model, a reset of each clock domain, injected frame and bunch-counter faults), synthesizes the whole image with `synth_ecp5` and maps it onto the device cells with nextpnr's packer (`make pack-cells`, which places nothing and writes no configuration, so CI makes no bitstream of the image; the flow tests pack the routed configuration of a small design with `ecppack` and show that a truncated configuration fails), runs a four-state run of the RTL in Icarus from power-up through every domain reset, and runs the planted-fault table. Other targets:

| Target | What it does |
|---|---|
| `make full` | full-size place and route, four seeds side by side, no allow-fail option; one summary with every clock, hold per clock, utilization, the worst paths by cause, the clock-crossing check with its reset rule and a placement picture per seed (`build/flow/full/summary.md`); packs the routed configuration of seed 1 into a bitstream with `ecppack` and gives the command, size and hash in the summary (the bitstream stays in the build folder and is never committed); fails unless seed 1 and one other meet every clock and hold with a clean crossing check, and the bitstream packs. `FLOORPLAN=checks` or `all` adds regions |
| `make tb-long` | the long top-level runs: real supervisor waits, the 10 ms bunch-clock stop, the halo drop-out |
| `make fourstate` | the four-state run alone: no output pin unknown after its domain's reset, three planted unknowns caught (`tests/fourstate/run.sh`, also in `make test`) |
| `make gate` | the `basic` test of the top-level testbench on the netlist of `make synth`, with the ECP5 cell models, compared with the model; `--plant-lut` inverts one LUT and must fail (`tests/gate/run.py`, outside CI) |
| `make coverage` | Verilator line coverage of every RTL file over the top-level and unit testbenches, with and without the waived lines of elaboration-only functions (`tests/coverage/waivers.csv`, summary in `build/coverage/summary.md`) |
| `make mutants-units` | one planted fault per RTL file (`tests/mutants/units.csv`), each judged by its own testbench |
| `make efficiency` | veto and keep efficiencies of the model on the seeded pulse sets |
| `make lpf` | regenerate the LPF and the pin table from `constraints/pinmap.csv` |
| `make defaults` | regenerate the default parameters from the model's noise study |

Unit testbenches outside `make test` are run by their own scripts: `tests/unit/frontend/run.sh`, `tests/unit/readout/run.sh`, `tests/unit/eth/run_tb.sh`, `python3 tests/unit/halo/run.py`, `tests/unit/halo/link_reset.sh`, and the power-up checks `tests/unit/eth/power_up.sh` and `tests/unit/halo/power_up.sh`. The full-length readout runs at 100 kHz, with and without host stalls, are `python3 tests/tb/readout_run.py --rates --jobs 2` (about 25 minutes each after the build).

Stages of the flow are keyed on the hash of their inputs under `build/flow/`, so an unchanged stage is not run again.

## Status

Each figure names the commit and the run that made it. Runs that decided something are recorded under `runs/`.

| Requirement | State | Figure | Source |
|---|---|---|---|
| Pin, bank and clock plan frozen, every port with pin and I/O standard | met | 60 ports, 99 pins checked against the Trellis database; LVDS inputs without termination and clocks off their specified frequency are rejected; every full run accepted every pin, the four PLLs, the edge-clock bridge and the edge clocks | `python3 scripts/pinplan.py`, `tests/pinplan`, `runs/pnr-27-ed53029` |
| RTL equal to the bit-exact model on every testbench word | met on the short runs, two long tests fail | short top-level run: 142 results passed, none listed as a miss, with four power-up runs from random initial values, a halo partner restart, a board address change and recovery-time reads. Long run: 144 passed, 5 failed (`recovery_params`, 42 of 293,269 trigger words around the crossing numbers of its clock stop; `power_up_state_1` to `_4` on `DIVIDER_RETRY_COUNT` after start-up), see Known issues | CI dry run of commit 9cd1aad; `make tb-long` of commit ed53029 (`runs/tb-long-release`) |
| At least 95% of isolated spikes above threshold vetoed | met | 99.74% (worst delay bin 99.29%) | `runs/efficiency`, model of commit c7edd75 |
| At least 99% of scintillation deposits kept, late by up to half a crossing | met | 26,913 of 26,914 (worst bin 99.97%); 8,880 of 8,880 at 12.5 plus or minus 2 ns | `runs/efficiency`, model of commit c7edd75 |
| Latency at most 20 crossings, fixed | met in simulation for halo cables up to 1.6 ns | 19 crossings plus 20.8 ns (494.9 ns against 499.0 ns), 19.3 to 19.8 crossings from the first bit of an ADC word that starts 0 to 12.9 ns after the edge; identical after every reset in the top-level tests. A halo cable over 1.6 ns needs target 6 and gives up to 20.8 crossings | `doc/latency.rst`, `TRIG_LATENCY` in the top-level testbench |
| Trigger outputs send idle while the bunch clock is lost, aligned output back within 300 orbits | met in simulation for one PLL retry, open for two | long `clock_stop` (10 ms stop, real waits, PLL relock at 15 ms, so one PLL retry): control words in 400,541 of 400,690 slots during the stop (the others are single slots 2,690 apart, where the holdover clock runs 372 ppm slow), the register port answered every poll, trigger data back 238.25 orbits and halo data 241.25 orbits after the clock returned, 296,835 trigger words and 281,541 words per halo link then equal to the model at the same latency. `tests/clock`: 21.0 ms to the release with one retry (249.6 orbits to aligned output), two retries 477 orbits | `runs/tb-long-clock-stop` (RTL of commit a78eb0e), the same figures of trigger data again in `runs/tb-long-release` (RTL of commit ed53029), `tests/clock` (`tb_recovery_budget`) |
| Closure at 120.24 MHz on LFE5U-85F-8 CABGA756, every clock, hold too | met on the committed seed and two others | seeds 1, 2, 3 and 4: `clk_proc` 126.45, 125.98, 124.01 and 118.64 MHz (committed seed 1 with 0.408 ns of slack; seed 4 misses by 0.113 ns in a halo receiver's eye search), `clk_eth` 136.91, 141.46, 149.39 and 146.33 MHz, `clk_link` and `rgmii_rxc` met on all four; hold no violation in nextpnr's check on any seed, 0.41 ns left for unmodelled skew; crossing check passes on all four seeds (159 crossings, 93 against a bound, 87 reset paths into logic, all masked); ecppack packs the routed configuration of seed 1 (2,208,203 bytes); `make full` exits 0 | `make full` of commit ed53029, whose RTL is that of the landing, `runs/pnr-27-ed53029` |
| 52,200-LUT estimate, 142 RAMs, 114 multipliers | reported | 44,782 LUT4 and carry, 44,630 flip-flops, 901 LUT RAM, 121 DP16KD, 114 MULT18X18D | `runs/pnr-27-ed53029` |
| Readout event words compared with the model | met in simulation | every record of the short run matched to its accept and every full event compared word for word, with bursts, stalls, overfill, and `clk_proc` and `clk_eth` resets; the readout unit testbench adds a capture read during its write (`capture_race`), rows with stale stamps (`stale_rows`, which fails with the row stamp check removed) and accesses in the first cycle after each reset (`first_cycle`) | the CI dry run of commit 9cd1aad, `tests/unit/readout/run.sh` (55 passed on the RTL of commit 8e4d58e) |
| Readout at 100 kHz, about 22 MB/s | met in simulation | 21.60 MB/s of event data measured on the RGMII pins for 1,062 Poisson accepts at 100.0 kHz (bound 21.598 MB/s from 216 bytes per drawn accept), 1,062 of 1,062 events exact, highest derandomizer occupancy 334 words, no busy; with three host stalls busy rose in each, 144 of 1,025 accepts were withheld, 881 of 881 events exact, occupancy 13,708 of 15,360 words, busy fraction 0.150; no lost, dropped or too-old event | `runs/tb-readout-rates`, `runs/tb-readout-stalls`, RTL of commit 81b24bb |
| Window of eight samples | open | the readout is parameterized and its unit testbench passes at eight; the image is built with five | `tests/unit/readout/run.sh` |
| 90% line coverage | met on the lines that are not waived | 4,603 of 4,719 lines (97.5%), 98.2% without the 34 lines of five elaboration-only functions; 46 of 46 files at the bar without those lines (`gather_veto` 81.5% with them) | `make coverage` on commit 9cd1aad (RTL of ed53029) |
| Planted faults on every RTL unit | run, 2 misses listed | 98 rows in the per-file table: 45 caught, 2 missed, 2 shown equivalent, 49 removed (line moved, no build, or lines of earlier equivalent rows gone); every eligible RTL file has a caught or missed row, and every live row on a file changed in this release was run again on its files. The CI table: 8 rows in use, all caught | `runs/mutants-units` (rows on the files of commits 4a1d72a and 99c71f8, RTL of ed53029), CI run as below |
| Four-state run after power-up and reset shows no unknown output | met on the run made | no unknown output after the release of `rst_eth` (20.06 us), `rst_link` (20.31 us) and `rst_proc` (64.11 us) in 3,200 crossings, at 8 of 8 sampled points; 3 of 3 planted unknowns caught | four-state run in the CI dry run of commit 9cd1aad, `doc/verification.rst` (Four-state run) |
| Smoke test passes on the synthesized netlist | met on the run made | `basic` over 18 orbits with the release supervisor waits: 14,235 trigger words and 3,549 words on each halo link compared with the model without a mismatch, monitor counters as expected (netlist build 484 s) | `make gate` of commit ed53029 in a fresh clone, `runs/gate` |
| Each external interface has a timing budget, assumed figures marked | written, not checked by a tool | every interface has a table, most device and board figures assumed; `bcr` and `l1a` at the default `SAMPLE_SLOT` 0 are sampled at the slot 1 edge and held one crossing: 2.84 ns of setup and 13.28 ns of hold (11.16 and 4.97 ns at `SAMPLE_SLOT` 2), latency and accept position unchanged | `doc/interface_timing.rst`, `tests/clock` (`tb_proc_timing`) |
| Outcome specified wherever requests meet | written, checked by reading | five tables in the interface chapter (Requests that meet): the request buffer and transmit path, the register bridge against resets and its time-out, parameter sets and commits, registers against their logic, timing inputs and readout; each outcome taken from the register and unit chapters or from the RTL where they were silent | `doc/interface.rst` |
| Access in the first cycle after each reset | met for the ports listed | the reset chapter names the test of every port: unit testbenches of the register bridge, both two-domain FIFOs, the receive reset handshake, the derandomizer and the readout register slave, the halo and trigger link sides (`tests/unit/halo/link_reset.sh`); the top-level `domain_resets` sends requests whose preamble is sampled at the first RXC edge after `rst_eth` and `rst_rx`, and takes its compare windows from the command at the pins | `doc/resets.rst`, the CI dry run of commit 9cd1aad |
| Hand-off: pin and bank plan, clock and reset plan, floorplan | written | pin chapter with the bank table, clocks and resets chapters, floorplan chapter (fixed sites with their reasons, regions tried, where each unit lands) | `doc/pins.rst`, `doc/clocks.rst`, `doc/resets.rst`, `doc/floorplan.rst` |

### Line coverage per RTL file

Verilator line coverage of the top-level testbench and every unit testbench, merged (`make coverage` in a fresh clone of commit 9cd1aad, whose RTL is that of ed53029, 143 simulations of ten suites, every suite exited 0, 1,083 s in all). The run of commit ed53029 itself gave the same figures but its eth suite exited 1, before the suite judged `tb_eth_reg_bridge` against its list of known misses. Packages have no instrumented line. Waived lines are those of the five functions in `tests/coverage/waivers.csv`.

| File | Lines | Covered | Coverage |
|---|---|---|---|
| `clock/bit_sync.sv` | 5 | 5 | 100.0 % |
| `clock/clock_supervisor.sv` | 219 | 204 | 93.2 % |
| `clock/clock_tree.sv` | 5 | 5 | 100.0 % |
| `clock/divider_check.sv` | 24 | 24 | 100.0 % |
| `clock/divider_sync.sv` | 52 | 52 | 100.0 % |
| `clock/proc_timing.sv` | 98 | 98 | 100.0 % |
| `clock/reset_sync.sv` | 4 | 4 | 100.0 % |
| `core/awash_core.sv` | 4 | 4 | 100.0 % |
| `core/param_commit.sv` | 88 | 88 | 100.0 % |
| `core/reg_decode.sv` | 65 | 65 | 100.0 % |
| `core/timing_copy.sv` | 9 | 9 | 100.0 % |
| `eth/eth_async_fifo.sv` | 29 | 29 | 100.0 % |
| `eth/eth_link.sv` | 72 | 72 | 100.0 % |
| `eth/eth_mdio.sv` | 35 | 35 | 100.0 % |
| `eth/eth_port.sv` | 10 | 10 | 100.0 % |
| `eth/eth_reg_bridge.sv` | 141 | 139 | 98.6 % |
| `eth/eth_reg_master.sv` | 52 | 49 | 94.2 % |
| `eth/eth_regs.sv` | 121 | 120 | 99.2 % |
| `eth/eth_req_exec.sv` | 46 | 45 | 97.8 % |
| `eth/eth_ro_buffer.sv` | 34 | 34 | 100.0 % |
| `eth/eth_rx_mac.sv` | 72 | 71 | 98.6 % |
| `eth/eth_rx_parser.sv` | 191 | 191 | 100.0 % |
| `eth/eth_tx_builder.sv` | 234 | 234 | 100.0 % |
| `eth/eth_tx_mac.sv` | 80 | 80 | 100.0 % |
| `frontend/adc_frontend.sv` | 413 | 397 | 96.1 % |
| `frontend/filter_bank.sv` | 231 | 227 | 98.3 % |
| `frontend/filter_multiplier.sv` | 4 | 4 | 100.0 % |
| `frontend/pedestal_baseline.sv` | 346 | 342 | 98.8 % |
| `readout/readout.sv` | 215 | 215 | 100.0 % |
| `readout/readout_builder.sv` | 140 | 139 | 99.3 % |
| `readout/readout_capture.sv` | 127 | 127 | 100.0 % |
| `readout/readout_derandomizer.sv` | 201 | 200 | 99.5 % |
| `readout/readout_latency_buffer.sv` | 77 | 77 | 100.0 % |
| `readout/readout_queue.sv` | 28 | 28 | 100.0 % |
| `readout/readout_ram.sv` | 8 | 8 | 100.0 % |
| `top/awash_top.sv` | 1 | 1 | 100.0 % |
| `trigger/gather_veto.sv` | 157 | 128 | 81.5 %, 100.0 % without the 29 waived lines |
| `trigger/gv_unit.sv` | 49 | 49 | 100.0 % |
| `trigger/halo_encode.sv` | 55 | 52 | 94.5 % |
| `trigger/halo_link_io.sv` | 82 | 82 | 100.0 % |
| `trigger/halo_links.sv` | 187 | 186 | 99.5 % |
| `trigger/halo_receiver.sv` | 237 | 216 | 91.1 % |
| `trigger/tc_group.sv` | 165 | 160 | 97.0 % |
| `trigger/timing_calib.sv` | 172 | 165 | 95.9 %, 98.8 % without the 5 waived lines |
| `trigger/trig_param_bank.sv` | 20 | 19 | 95.0 % |
| `trigger/trigger_out.sv` | 114 | 114 | 100.0 % |

## Known issues

- **Release checks on one commit.** Every check of the release list ran on the RTL of commit ed53029 from a fresh clone: `make full` (`runs/pnr-27-ed53029`, release condition met, bitstream packed), `make tb-long` (`runs/tb-long-release`, 144 passed, 5 failed), `make gate` (`runs/gate`), `make coverage` (ed53029, and again on 9cd1aad after the eth suite gained its list of known misses, the same RTL) and the planted-fault rows of every changed file (`runs/mutants-units`, commits 4a1d72a and 99c71f8, the same RTL). The CI test command ran on commit 9cd1aad. The commits after ed53029 change tests, the planted-fault runner and tables, documents and run records only. The 100 kHz readout runs (`runs/tb-readout-rates`, `runs/tb-readout-stalls`) are of the RTL of commit 81b24bb and were not run again.
- **Closure margin.** `make full` of commit ed53029, whose RTL is that of the landing, meets every clock on seeds 1, 2 and 3 (`runs/pnr-27-ed53029`): the committed seed by 0.408 ns on `clk_proc`, seed 3 by 0.252 ns (the frontend's eye centre step into its crossing count). Seed 4 misses `clk_proc` by 0.113 ns on three endpoints of one halo receiver, from its registered link enable through the end-of-scan decode into the eye centre (6 logic levels, 6.67 ns of route), a path that the changes of this release did not touch. The run of commit ef62359, one step earlier, met every clock on all four seeds (`runs/pnr-26-ef62359`). Each change of the RTL moves the limit to another unit, so a commit that changes the RTL needs its own `make full`.
- **Floorplan.** The flow fixes the 80 pedestal tables, the 100 filter multipliers and the three divider phase samples at sites before placement (`flow/sites.py`, floorplan chapter); all other cells are placed freely. The region constraints of `flow/floorplan.py` do not legalize under either placer as a full set, and the two small regions stalled the static placer on two of four seeds (`runs/pnr-05-floorplan`, `runs/pnr-08-732b033`), so `make full` uses none of them. The fixed filter rows spread the channels along the whole width of the die, so every signal to them must go from a register to a register across it.
- **Divider phase-check skew (F7).** With the samples at fixed sites their routes are 2.66, 2.79 and 2.66 ns on every seed of commit ed53029, inside their windows of 2.40 to 3.40 and 2.55 to 3.55 ns (`runs/pnr-27-ed53029`, crossing reports), but the windows rest on an assumed insertion delay of 1.5 to 3.5 ns for the cells that nextpnr does not model, which no tool of the flow checks.
- **Hold.** nextpnr checks hold only between registers of the same or related clocks, with zero skew on the global nets. Its count is zero on every routed seed and the shortest route leaves 0.41 ns for skew. Hold between clocks and at the I/O registers is not checked. The crossing check's bounds for the held slot transfers assume 3.0 ns of phase between `clk_proc` and `clk_link` (see Phase of `clk_link`). The derandomizer's block RAM crossing is bounded in cycles (a word is read at the earliest 9 `clk_eth` cycles after its write, asserted in every simulation, 16 seen) and not in routed delay. The clocks chapter lists every path that no tool checks and where each is bounded instead.
- **Latency margin.** The pin latency is 19 crossings plus 20.8 ns, 4.1 ns inside the limit. Each pipeline stage added for timing closure took a whole crossing (front group and halo encode one each). A halo cable longer than 1.6 ns needs the delay target 6, which gives up to 20.8 crossings. The limit then holds only if that crossing counts as cable.
- **Recovery after two PLL retries.** The first lock wait of a recovery is 5 ms, a quarter of the lock time-out, and every retry waits the full 20 ms. With the assumed PLL lock time of 15 ms (the family data sheet's figure, not checked against a copy of it), a recovery that needs one retry releases `rst_proc` 21.0 ms after the clock returns and reaches aligned output after 249.6 orbits (`tests/clock`, `tb_recovery_budget`). Two retries take 42.4 ms (477 orbits), which no choice of waits can bring under 300 orbits with two full lock times. A PLL that locks between 5 and 15 ms always takes one retry. After the last retry the supervisor waits without further PLL resets until the bunch clock is lost and found again or the host restarts it. The top-level PLL model locks at every attempt, so retries are shown only in `tests/clock`.
- **Long run.** `make tb-long` of commit ed53029 (`runs/tb-long-release`): 144 passed and 5 failed in 2,504 s. `recovery_params` recovers in time and passes its host check but fails the compare on 42 of 293,269 trigger words, all at the crossing numbers around its clock stop from about 38 orbits after the recovery, as on the RTL of commits 6f5f877 and a8f2541; the cause was not traced. `power_up_state_1` to `_4`, which pass in the short run, read `DIVIDER_RETRY_COUNT` 2 after start-up on every seed with the real supervisor waits; the register table gives 0 and does not say whether the start-up sequence counts, and the cause of the two divider sync repeats was not traced. Every other long test passed, `clock_stop` with trigger data back 238.25 orbits after the clock returned.
- **Halo line held at one level.** Halo data words carry code positions 1 to 3 inverted, so every word has both levels and a quiet neighbour is never counted lost. A line held at either level is a code error from its first word and is flagged lost within 20 crossings, but it then needs a rescan and a new handshake, 3,457 crossings in the two-board testbench. The inverted format has been worked through by a review of the changes of this release (design review table); it has not been run against a neighbouring board's firmware other than the testbench's model.
- **Saturation in the early case (F1).** A clipped shower can be placed one crossing early (the single scintillation miss of the efficiency run). Barring the early case on a clipped crossing keeps it, but moves 98 clipped deposits late by 12.5 to 14.5 ns to the next crossing (8,782 of 8,880 in the plus or minus 2 ns band), so it was not applied. F2 is fixed.
- **Energy of a deposit late by half a crossing** reads 0.89 to 0.93 of its amplitude. It keeps its crossing and is never vetoed.
- **Out-of-context figures below the aim of 160 MHz.** `filter_bank` reaches 153.40 and 135.15 MHz alone with its multipliers at the image's sites (seeds 1 and 2, RTL of commit 95f3906), and `pedestal_baseline` 158.23 and 143.41 MHz on the RTL of commit ef62359 (162.39 and 146.84 MHz before its power-up values; 16 fewer LUTs, and no path through a changed register among the worst, which are mostly route from the register decode and the orbit-sum control). The filter's worst path is the final adder, range check and saturation of a filter output, mostly route between the slices of a channel, and splitting it would move the filter outputs by a cycle, for which the latency has no margin. `adc_frontend` gave 146.74 MHz with `scripts/flow.py ooc` on seed 1 both before and after the power-up values of commit ef62359, against 170.30 MHz in `runs/ooc-release`; the difference was not traced. Other units run alone for this release meet the aim: `trigger_out` 181.82 and 184.71 MHz (`clk_link` 328.08 and 307.88), `halo_links` 179.89 and 180.44 MHz (`clk_link` 195.27 and 204.08) on commit ef62359, `reg_decode` 240.96 MHz and `param_commit` 186.43 MHz with the reset changes, and from `runs/ooc-release` `timing_calib` 189.47, `gather_veto` 225.89, `readout` 191.13 (`clk_eth` 221.63), `proc_timing` 233.75 (without its I/O register attribute) and `eth_port` 183.25 MHz on `clk_eth` against 166.72 asked. The register bridge and the receive MAC were not run alone after the reset changes; the full image meets `clk_eth` and `rgmii_rxc` on all four seeds.
- **Size against the unit table.** `halo_links` takes about 5,015 LUTs against 4,200 and `pedestal_baseline` 6,300 against 6,000; the readout packs to 4,699 against 4,500. The whole image is under the table's total.
- **Halo slip check.** The receiver's data state restarts on a slip only when the partner's orbit marker shows at another bit offset after 15 crossings of the pattern there (halo chapter, Slip check; design review C1), so no steady data word restarts a link: every legal word held 6 crossings, then 20,000 crossings of random codes, kept every link in data (`steady words`). One data sequence still restarts a link, a rotated idle word held for 15 crossings and then the rotated marker (codes 2, 2, 6, 1, then 2, 2, 6, 0; listed miss `idle and marker pattern`), and the review of the change found it to be one of about 2^15 such sequences per rotation (C9). A slipped idle is now seen within an orbit and 17 crossings instead of four (164 crossings in the 600-crossing orbit of `slipped line early`, with 2,554 wrong valid codes meanwhile, about 57,000 in a full orbit, C8), and not while the partner sends idle without the marker. The review also showed that two boards with quiet edge crystals keep passing wrong valid codes after a slip of one or two bits, because every slipped word is legal and no check fires (C7, major, open since the format was introduced); its proposed fix, an orbit marker in one fixed crossing of data, changes the format and the model and was not made. The halo testbench cannot yet tell a slip check that ignores the marker (C10).
- **Halo recovery.** After a retraining the board's halo transmitter starts data one orbit after the neighbour model, at the crossing 0 after the one in which the neighbour's first data arrives. The board counts the orbit of ready from one marker with the ready bit to the next (halo chapter, Transmit), the neighbour model 3,564 ready words. A slipped ADC frame lane takes every halo link down for the realignment, because words without a valid crossing tag go out as idle: halo data returns 4.53 orbits after the slip, trigger data 1.53 (`adc_faults`).
- **Crossing-number checks.** A neighbour one crossing late is refused at delay target 5 and never enters data mode, a neighbour one crossing early is taken up by the delay line, and an ADC chip or frame lane one whole crossing late is not seen, because the frame word repeats every crossing; the host must set the lane delays (`halo_faults`, `adc_crossing`). `TAG_MISMATCH` cannot be raised from the pins. Bit errors on the ADC data lanes are counted nowhere, as specified, and pass into the trigger words and orbit sums.
- **Top-level testbench limits.** ADC bit errors, a slipped frame lane, halo code errors, crossing offsets, capture and the alignment status are tested only in the long run (`adc_faults`, `halo_faults`, `adc_crossing`, `capture`, 1.5 to 4.5 minutes each), not in CI. A halo line held in data mode, a frame slip that stays and a halo cable longer than a crossing are not driven. The idle time of the capture after a record is not specified (the test allows 16 crossings, 15 were seen), and reading 64 records takes about 2.6 orbits, so the test reads 8 and 16 and its bound on `CAPTURE_MISSED` is loose. `domain_resets` sends requests whose preamble is sampled at the first RXC edge after `rst_eth` and after `rst_rx` fall, aimed by a probe of each reset; the first `clk_proc` cycle after `rst_proc` cannot be reached from the pins and is left to the unit testbenches. The compare windows of the reset commands come from the command at the pins and the reset chapter's figures, so a `clk_link` reset 15 `clk_eth` cycles too long fails; the window of a `clk_proc` reset lasts until data begins again, so such a reset a few cycles too long is seen only if it moves the restart to a later orbit, and the model's learning window still takes the `rst_proc` slots from the reset signal. The in-band PHY status, the PHY interrupt and a receive FIFO overflow are not driven.
- **Readout.** Busy after a reset is conservative by the result latency (about 12 crossings), so some accepts with valid rows become lost records. The first-cycle test of the readout unit does not cover the readout buffer of the Ethernet port, and an accept is not driven in exactly the first `clk_proc` cycle after `rst`. `ro_rates` judges the rate over its whole 10.6 ms window and lets up to 16 events arrive in the 1,500 crossings after it, so a shorter dip, or a shortfall smaller than that backlog, is not seen; its burst criterion (2 events waiting, 5 times) was set after its first run. Both rate runs used the short supervisor waits.
- **Coverage.** `gather_veto` meets the bar of 90% only without the 29 waived lines of its elaboration-only functions (81.5% with them, 100% without). Those functions are checked only through the crossbar, the defaults and the mask that they set up. The `default` branch of the frame state in `eth_rx_mac` cannot be reached. The halo testbench gives each case 1,800 s, which its 5 ns and 30 ns cable cases exceeded with coverage on a loaded machine in an earlier run; in the run of commit 9cd1aad every suite passed. `tests/unit/halo/link_reset.sh` is not one of the coverage suites. Continuous assignments and instances are not counted.
- **Planted faults.** Two rows of the per-file table are missed, each a gap of its testbench (`runs/mutants-units`): M086 (the fourth crystal group left out of the count that feeds `CAPTURE_MISSED`, whose top-level test runs only in the long run) and M090 (a halo receiver's observation that keeps `observe_ok` when the offset moves, which no halo case drives). Rows whose lines move are marked removed and drawn again, so a row's verdict holds for the files of its run; 49 of the 98 rows are removed. A check stopped at its first failure is judged on its output up to the stop line (M097 was first reported as a time-out). The draw takes lines under `ifndef SYNTHESIS` too, so it can plant a fault in a simulation-only check (M084, set to equivalent). The halo testbench's long-cable cases run within minutes of its own 1,800 s limit on a loaded machine, and a missed halo row takes about 35 minutes. In the CI table M021 (a multiplier reset input that resets no register) and M022 (a power-up value that is never read) were shown equivalent in this series and M023 drawn; the eight rows in use are judged by every CI run.
- **Primitive models.** The ECP5 models in `rtl/sim/ecp5` use assumed figures (25 ps per DELAYF tap, PLL lock and relock times, bridge switching) that were not compared with a vendor model or silicon. The MULT18X18D branch of the filter and calibration multipliers was checked only against the project's own behavioral model.
- **Interface timing.** The budgets of the interface timing chapter rest on assumed figures for the device, the ADCs, the PHY's pins and the board. The only device figures found are the generic DDR X2 figures that the high-speed I/O technical note quotes for the maximum rate, without a speed grade. No tool checks the budgets, because the LPF has no input or output delay constraints. `bcr` and `l1a` are taken at the slot 1 edge with the default `SAMPLE_SLOT` 0 and held one crossing, which leaves 2.84 ns of setup and 13.28 ns of hold with the chapter's assumed figures; a receiver with more than 7.8 ns clock-to-output needs `SAMPLE_SLOT` 2. The budget holds only while both inputs keep their first register in the I/O cell, which the routed images of commits 590a546 and 7e392c5 show and the flow does not check. The busy pin passes one LUT after `rst`, with 4.36 to 4.55 ns of route.
- **Four-state run.** Icarus cannot read the sources, so the run simulates the RTL as yosys-slang elaborates it, with each `if` and `case` multiplexer written to take the else branch on an unknown select (`runs/fourstate`). It covers power-up and the first reset of each domain only, without register access or traffic on the Ethernet port, and it took 4 to 15 minutes of wall time on the shared machine, by load.
- **Netlist smoke test.** It runs outside CI, because the Verilator build of the netlist took 19 to 51 minutes on the shared machine, by load, and the whole command 24 minutes; because it runs outside CI, a port added to the top-level testbench broke its build unnoticed until the run of commit 8e4d58e (fixed in commit 376b6c1). It runs `basic` only, and its probes read the learning window and the crossing number through wire names that synthesis keeps, so a change of those names stops its build. The run of commit 8e4d58e printed 400 reads of a block RAM word that the other port wrote on the same edge (baseline tables, derandomizer banks and the entry memory of `eth_req_exec`). The derandomizer reads of the parked address, the baseline window reads and the request buffer reads in `FREE` and `WAIT` are discarded, as their chapters state; the used cases (a baseline read that meets the update or clear of its entry, a capture read that meets its write) now answer the written word or zero. Every RTL run checks block RAM reads against a write of the same word with `rtl/sim/bram_check.sv` and stops on a used one. A baseline learn write that meets the sample's own read of its entry would need the crossing number to step back by one to three crossings; it is not handled and not driven. Across clocks the checker flags a read while the write is pending, as the netlist model does, and a read just after the write edge is caught only by the derandomizer's gap assertion. The netlist model cannot tell discarded reads from used ones. The netlist's DP16KD model (`tests/gate/DP16KD.v`) adds the 36-bit and asynchronous reset modes that synthesis infers for five memories, and it was checked only by writing and reading back 512 words in the 36-bit mode.
- **Ethernet port.** One register request at a time (a concurrent one is dropped and counted), no UDP checksum, ICMP or VLAN. The UNKNOWN answer is also given when the `clk_proc` half never took the request. The readout buffer and the `clk_eth` side of the derandomizer take `rst_eth` through a register of their own, but the derandomizer's `ro_valid` still reaches the buffer's write enables through logic. The frame builder's final-entry and final-word flags lag their index by one cycle; `tb_eth_port` asserts them at the last byte of every entry and word, and a flag set one entry early or lagging two cycles fails it. A flag two cycles late on a final entry is in time and not caught.
- **Capture** records one crystal per crossing and counts the others as missed. A capture read of the latency buffer can meet the write of the same row; the long `capture` test hit one and the collision check stopped it on the RTL of commit a8f2541. Such a read is now marked stale (commit cf89f4a), so the record never carries the undefined word, and the long `capture` test passes; a record that met the collision is lost to the host as stale.
- **Register copies behind LUT-RAM read ports.** Synthesis folds the read-address register of a LUT RAM into its read port and creates it again without `keep`, so equal copies are merged. The set register of each calibration group's ratio read is kept apart by giving its line a kept input of its own, and the slot bits of each group's gain read address are decoded from the group's own `slot_out` through a LUT, so they cannot be folded; the copy check verifies both and fails on the netlist of commit a042d6b, whose seven gain tables shared one address register.
- **Halo edge crystals without the pipeline register.** In `halo_links` the edge crystals of channels `3g + 2` bypass `ecal_pipe`, which the encoder does not need, because it reads them only in slots 0 and 1 of the next crossing. The bypass is kept so that both users of `ecal` follow one rule, and it leaves a route across the die from register to register without the pipeline register. No run has shown that route near its limit (design review table, C5).
- **Frontend testbench gaps.** The frontend testbench does not check the frame error counters after a loss of cleaner lock, and no eye in it reaches the last tap, so the wait state before the registered eye check is not exercised. A `monitor_on` that is not cleared on cleaner loss passes it (design review table, C6).
- **Register answer bounds.** Each block's answer bound is given in the structure chapter (12 cycles at most, the baseline table read, against the decoder's window of 16) and checked by a checker bound to `reg_decode` in the top-level testbench and by `block_bounds` of `tb_reg_decode`. The bounds are written in both testbenches and must be kept equal to the chapter by hand.
- **Phase of `clk_link`.** The link PLL takes the bunch clock over general routing and the ADC PLL on its dedicated input, so `clk_link` lags `clk_proc` by 5.5 to 5.75 ns in the routed arcs, not the 3.0 ns that the crossing check assumes (clocks chapter, Phase of clk_link; design review D7). The transfers from `clk_link` to `clk_proc` then have at most 2.57 ns; the largest arrivals of commit ed53029 leave 0.43 ns on seed 3 and 0.44 to 1.04 ns on the other seeds for cell delays, phase error and jitter, which no tool checks, while the crossing check, with the assumed phase, allows 5.32 ns.
- **PLL settings.** The loop filter attributes and `PLLRST_ENA` of the four PLLs follow the Trellis PLL generator, as does the model's reading of `RST` and `STDBY`. Neither was compared with the device (design review D6).
- **Bunch counter after a reset.** The count restarts from zero at the release of `rst_proc`, so the first bunch-counter reset moves it and the counter locks at the second, one orbit later than the recovery budget counts. With that orbit the budget is 22.47 ms (252.7 orbits) with one PLL retry, inside 300. Shown by a simulation of `proc_timing` alone, not by a committed test (design review D8).
- **Reset edge.** Every reset that rises asynchronously (`rst_proc`, the unit resets, `rst_rx`) is taken into logic only as `rst && rst_q`, with `rst_q` a plain register of it, so that its rise cannot split a request, an answer or a write between bits. The first clock edge after the rise therefore acts as if no reset had come, and a request due at that edge is performed whole and may go unanswered (resets chapter, Deviations); the bridge answers such a write UNKNOWN. Two unit checks of the earlier rule stay in as listed misses: `tb_reg_decode` `reset_mid_request` (one-cycle resets, which no reset synchronizer of the image gives) and `tb_eth_reg_bridge` `request_in_reset` (no request in the cycle in which `rst_proc` rises); `unit_reset_mid_request` and `request_mask` check the present rule. In the bridge testbench only 1 of 40 rises of `rst_proc` during a write meets a request at the first edge. The masking argument assumes that `rst_q` settles within one cycle and that a reset stays low for a whole cycle before it rises again. The crossing check does not follow registers that such a reset clears asynchronously (`tm` of `proc_timing`, for example), and it accepts a synchronous reset without logic in front of a multi-bit register (the receive FIFO's write pointer), which can tear for one cycle.
- **Power-up state.** The four seeds of `power_up_state_1` to `_4` were chosen on the RTL before the power-up values, from a sweep of 32 seeds that all failed there; the mended RTL passes them, and causes of the same kind could hide in seeds that were not run. Verilator 5.046 starts every element of an unpacked array at the same random value. Registers that follow the running board (`TIMING_STATUS`, `CHIP_STATUS`, `LANE_TAP`, the orbit sums, readout and halo `STATUS` before data) are not judged, only 8 of the 3,564 `BASELINE` entries are read and `CAPTURE_DATA` is not read. Which registers need a power-up value was decided by reading the RTL; no tool checks it.
- **Halo partner restart.** `cable_sweep_a` restarts the neighbour of one link once, at the board's first data word, by a script of the neighbour model rather than by its own logic; the two-board halo testbench covered five offsets of the restart when the receiver was changed, but that case is not among its committed cases. The neighbour model's receiver realigns on four control words at a new offset even in data mode (four words 0x57D on link 2 in `recovery_params`), and that run passes only because the model follows the neighbour's log.
- **Bitstream.** CI maps the image onto the device cells with nextpnr's packer but does not place, route or pack it; the bitstream is made only by `make full`. The flow test of the pack step catches a configuration cut inside a line but not one cut exactly at a line end, for which ecppack has no end marker.
- **CI time** was 7 minutes 22 seconds for a run of `.ci/run` in a fresh clone of commit 9cd1aad with an empty HOME, four jobs, on a machine shared with the long run and a planted-fault run; it passed, with 142 top-level results, the copy check of the image and the CI table of planted faults (8 of 8 caught). The commits after 9cd1aad change the planted-fault runner and tables, documents and run records only.
