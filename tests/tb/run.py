#!/usr/bin/env python3
"""Builds the Verilator testbench, generates stimulus, runs every test and checks
each captured word against the model. Exits non-zero on any failure."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "tb"
sys.path.insert(0, str(HERE))

import fault_tests  # noqa: E402
import host  # noqa: E402
import host_tests  # noqa: E402
import power_up_tests  # noqa: E402
import readout_run  # noqa: E402
import readout_selftest  # noqa: E402
import stimulus  # noqa: E402
from expect import expected, halo_inputs, learn_mask, write_expected  # noqa: E402

ORBIT = 3564
RECOVER_ORBITS = 300
# Waits of the clock supervisor in microseconds. The short runs wait 20 us for a
# stable bunch clock instead of 1 ms, so that start-up and recovery do not spend
# most of the simulated time counting, and flag a lock time-out after 200 us
# instead of 20 ms, well after the 53 us that the slowest short recovery needs.
# The long run keeps the real values.
WAITS = {"short": dict(STABLE_US=20, LOCK_TIMEOUT_US=200),
         "long": dict(STABLE_US=1000, LOCK_TIMEOUT_US=20000)}
# crossings before the ADC inputs leave the pedestal; set by main() from the mode
STARTUP_ORBITS = {"short": 6, "long": 14}
STARTUP = STARTUP_ORBITS["short"] * ORBIT
# seeds of the power-up test, less 100 times --seed, and its length; on RTL without the power-up
# values these four together showed every kind of fault that a sweep of 32 seeds found
POWER_UP_SEEDS = (116, 215, 316, 1315)
POWER_UP_ORBITS = 7
CROSSING_NS = 1e3 / 40.079
TB_FILES = ["tb_pkg.sv", "tb_link_rx.sv", "tb_neighbor.sv", "tb_host.sv"]
VERILATOR_FLAGS = ["--binary", "--timing", "-j", "3", "--timescale", "1ns/1ps",
                   "-Wno-fatal", "-Wno-WIDTH", "-Wno-DECLFILENAME", "-Wno-UNUSED",
                   "--x-assign", "unique", "--x-initial", "unique", "-O3"]


RTL = ROOT / "rtl"


def rtl_sources():
    pkg = RTL / "pkg"
    files = [pkg / "awash_pkg.sv", pkg / "awash_defaults_pkg.sv"]
    for sub in sorted(RTL.iterdir()):
        if sub.is_dir() and sub.name not in ("pkg", "sim"):
            files += sorted(sub.rglob("*.sv"))
    files = sorted(p for p in files if p.name.endswith("_pkg.sv")) + \
        [p for p in files if not p.name.endswith("_pkg.sv")]
    files = [pkg / "awash_pkg.sv", pkg / "awash_defaults_pkg.sv"] + \
        [p for p in files if p.parent != pkg]
    return files + [RTL / "sim" / "bram_check.sv"] + sorted((RTL / "sim" / "ecp5").glob("*.v"))


def build(selftest, mode):
    if shutil.which("verilator") is None:
        raise RuntimeError("verilator not found on PATH")
    name = "selftest" if selftest else f"design_{mode}"
    obj = BUILD / f"obj_{name}"
    obj.mkdir(parents=True, exist_ok=True)
    if selftest:
        sources = [HERE / f for f in TB_FILES] + [HERE / "selftest" / "tb_dut_replay.sv"]
    else:
        if not (RTL / "top" / "awash_top.sv").exists():
            raise RuntimeError(f"{RTL}/top/awash_top.sv does not exist")
        sources = rtl_sources() + [HERE / f for f in TB_FILES] + [HERE / "tb_dut.sv"]
    sources.append(HERE / "tb_top.sv")
    waits = [f"-G{key}={value}" for key, value in WAITS[mode].items()]
    cmd = ["verilator", *VERILATOR_FLAGS, *waits, "-Mdir", str(obj), "--top-module", "tb_top",
           "-o", "tb_top", *map(str, sources)]
    start = time.time()
    with open(obj / "build.log", "w") as log:
        result = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        tail = (obj / "build.log").read_text(errors="replace").splitlines()[-25:]
        raise RuntimeError("verilator build failed:\n" + "\n".join(tail))
    print(f"build {name}: {time.time() - start:.0f} s, {obj / 'tb_top'}")
    return obj / "tb_top"


def package_latency(name):
    text = (RTL / "pkg" / "awash_pkg.sv").read_text()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
    return int(match.group(1)) if match else None


# test table: orbits, options, windows in slots
def tests(long_run, selftest):
    stop_short = 2000         # crossings, 50 us; the pll lock stays at the model's 20 us in ci
    stop_long = 400_790       # 10 ms
    base = STARTUP // ORBIT
    clock_stop = (STARTUP + int(1.3 * ORBIT), stop_long if long_run else stop_short)
    # the board answers from clk_proc and sends data this much later with the real stable-clock wait
    late = 39_300 if long_run else 0
    # host scripts start 11 orbits later in the long run, but start-up grows by 8 only
    tail = 3 if long_run else 0
    recovery_stop = (STARTUP + int(1.3 * ORBIT), stop_short)
    # The short recovery_params ends with a 150 ns gap of the bunch clock, which unlocks the PLLs,
    # and a restart command, each a whole recovery of about 0.5 orbit. The long run leaves them
    # out, because with its 15 ms relock each would take about 236 orbits.
    recovery_end = (base + 8) * ORBIT
    recovery_gap = None if long_run else (recovery_end + 200, 6)
    # a neighbor restart and the handshake after it take about four orbits
    restart_orbits = 0 if selftest else 3 if long_run else 2

    # long runs with a stop end 20 orbits past the recovery bound, polls stop at the bound
    def bound(stop):
        return stop[0] + stop[1] + RECOVER_ORBITS * ORBIT

    def past_bound(stop):
        return -(-bound(stop) // ORBIT) + 20

    stop_orbits = past_bound(clock_stop) if long_run else base + 18
    # the register port is polled until the recovery bound of the mode, and clk_proc must answer by then;
    # the short waits (20 us stable, 50 us first lock wait) bring the whole recovery within 4 orbits
    recovery_polls = (bound(recovery_stop), 100_000) if long_run else \
        (recovery_stop[0] + recovery_stop[1] + 4 * ORBIT, 10_000)
    poll_until = bound(clock_stop) if long_run else clock_stop[0] + clock_stop[1] + 5 * ORBIT
    # the long run stops the clock after the halo links first reach data, as the short run does
    never_stop = (STARTUP + int((1.3 + tail) * ORBIT), stop_short)
    # the fault tests start three orbits after the first data, as start_of() in fault_tests
    data = (14 if long_run else 3) * ORBIT
    faults = data + 3 * ORBIT
    table = [
        dict(name="basic", orbits=base + (40 if long_run else 3),
             covers="data path, bunch-counter reset, accepts, drift, monitor counters",
             host=host_tests.monitors_script),
        # the board rescans its receiver (about 2,900 crossings), waits for a marker and
        # an orbit of ready, so the handshake takes about four orbits after the link returns
        dict(name="halo_dropout", orbits=base + (12 if long_run else 9), covers="R1", ci=False,
             dead=dict(links=[0, 4], at=STARTUP + int((1.5 + tail) * ORBIT), length=3000)),
        dict(name="clock_stop", covers="R7 R8, register port during the stop", ci=False,
             orbits=stop_orbits, stop=clock_stop, cleaner_relock=int(0.6 * ORBIT),
             host=lambda script, ctx: host_tests.poll_script(
                 script, ctx, clock_stop, 100_000 if long_run else 5_000, poll_until)),
        dict(name="cable_sweep_a", orbits=base + 3 + tail + restart_orbits,
             covers="halo fine phase, a commit of the default set, a neighbor restart outside data mode",
             cable=(1000, 173), host=host_tests.commit_script),
        dict(name="cable_sweep_b", host_only=True, orbits=base + 3 + tail,
             covers="halo fine phase, halo target 6 from the host",
             cable=(2040, 173), extra_crossing=True, host=host_tests.target_script),
        dict(name="cleaner_never", covers="R8, lock time-out read back",
             orbits=(never_stop[0] + never_stop[1]) // ORBIT + (240 if long_run else 4),
             stop=never_stop, cleaner_never=True, expect_no_recovery=True,
             host=lambda script, ctx: host_tests.cleaner_never_script(
                 script, ctx, ctx.n_cross - int(0.4 * ORBIT))),
        dict(name="registers", host_only=True, orbits=base + 5 + tail,
             covers="register map, defaults, Ethernet errors, MDIO",
             host=host_tests.registers_script),
        dict(name="param_sets", host_only=True, orbits=late // ORBIT + 15, quiet_orbits=2.5 + late / ORBIT,
             covers="R3 S4, commits compared with the model", host=host_tests.param_sets_script),
        dict(name="recovery_params", host_only=True, orbits=past_bound(recovery_stop) if long_run else base + 10,
             quiet_orbits=2.5 + late / ORBIT,
             covers="S3, non-default values through a clock stop, supervisor status and recovery time",
             stop=recovery_stop, gap=recovery_gap, cleaner_relock=int(0.6 * ORBIT),
             host=lambda script, ctx: host_tests.recovery_params_script(
                 script, ctx, recovery_stop, (ctx.n_cross if long_run else recovery_end) - int(0.5 * ORBIT),
                 *recovery_polls, gap=recovery_gap)),
        dict(name="domain_resets", host_only=True, orbits=base + 8, covers="R2, reset of each clock domain alone",
             host=host_tests.domain_resets_script),
        dict(name="monitor_faults", host_only=True, orbits=base + 3 + tail,
             covers="frame-lane bit errors, bunch-counter reset at a wrong crossing, monitor counters",
             plusargs=host_tests.fault_plusargs((base + 3 + tail) * ORBIT, data),
             host=host_tests.monitor_faults_script),
        dict(name="adc_faults", host_only=True, ci=False, orbits=faults // ORBIT + 7,
             covers="ADC data-lane bit errors, a slipped frame lane, ADC alignment status",
             plusargs=fault_tests.adc_plusargs(faults),
             model_adc=lambda adc: fault_tests.corrupt(adc, faults),
             model_plants=[("the model without the data-lane bit errors",
                            lambda run_dir, clean, adc, codes, valid: (clean, codes, valid))],
             host=fault_tests.adc_faults_script, plants=fault_tests.adc_plants()),
        dict(name="halo_faults", host_only=True, ci=False, orbits=faults // ORBIT + 6,
             covers="halo code errors, neighbors one crossing late and early, halo alignment status",
             cable=fault_tests.HALO_CABLE, plusargs=fault_tests.halo_plusargs(faults),
             halo_skew=fault_tests.halo_skew(),
             idle_links=[fault_tests.HALO_LATE], host=fault_tests.halo_faults_script,
             shape=lambda adc, halo: fault_tests.halo_shape(adc, halo, faults, package_latency("HALO_TX_LATENCY")),
             model_plants=[("the model with the codes after each bad word taken as valid",
                            lambda run_dir, clean, adc, codes, valid: (adc, *fault_tests.halo_kept(
                                run_dir, len(adc), package_latency("HALO_TX_LATENCY")))),
                           ("the model with the early and late neighbors taken as on time",
                            lambda run_dir, clean, adc, codes, valid: (adc, *halo_inputs(
                                run_dir, len(adc), package_latency("HALO_TX_LATENCY"))))],
             plants=fault_tests.halo_plants()),
        dict(name="adc_crossing", host_only=True, ci=False, orbits=faults // ORBIT + 3,
             covers="ADC chip one crossing late, lane delays set by the host",
             plusargs=[f"+adc_chip_late_mask={1 << fault_tests.LATE_CHIP}"], bcr_bcid=ORBIT - 1, extra_latency=1,
             host=fault_tests.adc_crossing_script, plants=fault_tests.adc_crossing_plants(),
             model_plants=[("the model without the late chip's lane delays",
                            lambda run_dir, clean, adc, codes, valid: (fault_tests.unaligned(adc), codes, valid))]),
        dict(name="capture", host_only=True, ci=False, orbits=faults // ORBIT + 4,
             covers="capture of flagged pulses read back and compared with the model",
             host=fault_tests.capture_script, plants=fault_tests.capture_plants()),
    ]
    # the neighbor of link 2 restarts in ready at the board's first data word; the stand-in of
    # the self-test only replays words
    if not selftest:
        next(test for test in table if test["name"] == "cable_sweep_a")["halo_restart"] = [2]
    # start-up only, each with its own random power-up values; no accepts, so every readout count stays 0
    for n, seed in enumerate(POWER_UP_SEEDS, 1):
        table.append(dict(name=f"power_up_state_{n}", host_only=True, seed_index=seed,
                          orbits=POWER_UP_ORBITS + (11 if long_run else 0),
                          quiet_orbits=2.5 + late / ORBIT, pulse_rate=0.02, accepts=[],
                          covers="random power-up values: every register against its documented default, "
                                 "counters against the pins, words from the first data crossing",
                          host=power_up_tests.power_up_script, plants=power_up_tests.plants(),
                          plant_reads=power_up_tests.plant_reads,
                          model_plants=power_up_tests.model_plants()))
    if long_run:
        for test in table:
            if test["name"] in ("clock_stop", "recovery_params"):
                test["pll_lock_ns"] = 15_000_000
                test["outlast"] = bound(test["stop"])
    return table


def make_config(test, latencies, n_cross):
    config = dict(crossings=n_cross, trig_latency=latencies[0], halo_latency=latencies[1],
                  first_data_by=STARTUP + ORBIT, recover_orbits=RECOVER_ORBITS, stop_grace=100,
                  valid_range=[8, n_cross - 8], expect_no_recovery=bool(test.get("expect_no_recovery")))
    if "stop" in test:
        at, length = test["stop"]
        config["stop"] = [at, at + length]
    if "dead" in test:
        dead = test["dead"]
        config["dead"] = dict(links=dead["links"], window=[dead["at"], dead["at"] + dead["length"]])
    if "idle_links" in test:
        config["idle_links"] = test["idle_links"]
    if "halo_restart" in test:
        config["restart"] = dict(links=test["halo_restart"])
    if "extra_latency" in test:
        # a crossing added ahead of the crossing numbering delays both outputs
        config["trig_latency"] += test["extra_latency"]
        config["halo_latency"] += test["extra_latency"]
    return config


def plusargs(test, run_dir, latencies, n_cross, selftest):
    # With the defaults (SAMPLE_SLOT 0, BCR_OFFSET 0) the bunch-counter reset pin is
    # registered at the edge that starts the next crossing, taken in its slot 0 and
    # loads 0 into the crossing after that, so it is driven two crossings before 0.
    args = [f"+stim={run_dir / 'stim.txt'}", f"+accepts={run_dir / 'accepts.txt'}",
            f"+out={run_dir}", f"+crossings={n_cross}", f"+halo_latency={latencies[1]}",
            f"+bcr_bcid={test.get('bcr_bcid', ORBIT - 2)}",
            "+adc_phase_ps=7000", "+adc_drift_ps=600", "+adc_drift_orbits=6",
            f"+verilator+seed+{test['seed'] + 1}", "+verilator+rand+reset+2"]
    if "stop" in test:
        args += [f"+stop_at={test['stop'][0]}", f"+stop_len={test['stop'][1]}",
                 f"+cleaner_relock={test.get('cleaner_relock', 40)}"]
    if test.get("gap"):
        args += [f"+gap_at={test['gap'][0]}", f"+gap_len={test['gap'][1]}"]
    if test.get("cleaner_never"):
        args.append("+cleaner_never=1")
    if "halo_restart" in test:
        args.append(f"+halo_restart_mask={sum(1 << link for link in test['halo_restart'])}")
    if "dead" in test:
        dead = test["dead"]
        mask = sum(1 << link for link in dead["links"])
        args += [f"+dead_mask={mask}", f"+dead_at={dead['at']}", f"+dead_len={dead['length']}"]
    if "cable" in test:
        base, step = test["cable"]
        if test.get("extra_crossing"):
            base += int(CROSSING_NS * 1000)
        args += [f"+cable_ps={base}", f"+cable_step_ps={step}"]
    if "pll_lock_ns" in test:
        args.append(f"+ecp5_pll_relock_ns={test['pll_lock_ns']}")
    if selftest:
        args += [f"+expect_trig={run_dir / 'expect_trig.txt'}", f"+expect_halo={run_dir / 'expect_halo.txt'}",
                 f"+trig_latency={latencies[0]}", "+replay_start_orbit=1"]
    return args


def run_test(test, binary, latencies, selftest, timeout):
    run_dir = BUILD / (("selftest-" if selftest else "") + test["name"])
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    n_cross = test["orbits"] * ORBIT
    rng = np.random.default_rng(test["seed"])

    # stimulus
    quiet = int(test["quiet_orbits"] * ORBIT) if "quiet_orbits" in test else STARTUP - ORBIT
    adc, pulses = stimulus.adc_codes(rng, n_cross, quiet_until=int(1.2 * ORBIT) if selftest else quiet,
                                     pulse_rate=test.get("pulse_rate", 0.004))
    halo = stimulus.halo_words(rng, n_cross)
    if "shape" in test:
        adc, halo = test["shape"](adc, halo)
    if "stop" in test:
        # quiet inputs while the clock is away, the board is in reset then
        at, length = test["stop"]
        adc[at:at + length] = adc[at - 1]
        halo[at:at + length] = 0
    stimulus.write_stimulus(run_dir / "stim.txt", adc, halo)
    clean_adc = adc
    if "model_adc" in test:
        # codes as the board receives them, with the bit errors driven on the lane pins
        adc = test["model_adc"](adc)
    accepted = test["accepts"] if "accepts" in test else stimulus.accepts(rng, n_cross, ORBIT, n_cross - 600)
    (run_dir / "accepts.txt").write_text("".join(f"{c}\n" for c in accepted))
    config = make_config(test, latencies, n_cross)
    (run_dir / "config.json").write_text(json.dumps(config, indent=1))

    if selftest:
        trig = rng.integers(0, 1 << 36, n_cross, dtype=np.uint64)
        veto = (trig >> np.uint64(15)) & np.uint64(0xFFFFF)
        trig[veto == 0xFFFFF] ^= np.uint64(1 << 15)
        codes = rng.integers(0, 7, (n_cross, 6, 4))
        words = (codes[..., 0] << 9) | (codes[..., 1] << 6) | (codes[..., 2] << 3) | codes[..., 3]
        write_expected(run_dir, trig, words)

    # host script
    script = check = None
    ctx = host_tests.Context(run_dir, n_cross, LONG, STARTUP, waits=WAITS["long" if LONG else "short"],
                             pll_relock_ns=test.get("pll_lock_ns", 20_000))
    if LONG:
        ctx.ready += 39_300
        ctx.data = 14 * ORBIT
    extra = []
    if "host" in test:
        script = host.Script()
        try:
            check = test["host"](script, ctx)
        except (ValueError, KeyError, IndexError) as exc:
            return False, f"host script could not be written: {exc!r}", None, []
        script.write_file(run_dir / "host_script.txt")
        extra.append(f"+host_script={run_dir / 'host_script.txt'}")

    # simulation
    extra += test.get("plusargs", [])
    cmd = [str(binary), *plusargs(test, run_dir, latencies, n_cross, selftest), *extra]
    (run_dir / "command.txt").write_text(" ".join(cmd) + "\n")
    start = time.time()
    try:
        with open(run_dir / "sim.log", "w") as log:
            result = subprocess.run(cmd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"simulation timed out after {timeout} s", None, []
    wall = time.time() - start
    run_info = run_dir / "run.txt"
    if result.returncode != 0 or not run_info.exists():
        tail = (run_dir / "sim.log").read_text(errors="replace").splitlines()[-10:]
        return False, f"simulation failed (exit {result.returncode}): " + " | ".join(tail), wall, []
    simulated = int(dict(line.split() for line in run_info.read_text().splitlines())["simulated_ps"])
    ended = int(simulated / (CROSSING_NS * 1000))
    # a run that stops before its recovery bound shows nothing about the bound
    early = [f"FAIL length: the run ends at crossing {ended}, before the recovery bound at crossing "
             f"{test['outlast']}"] if ended < test.get("outlast", 0) else []

    # what the host got back
    host_failures = []
    verdict = host_tests.Verdict()
    try:
        outcome = host.Outcome(run_dir, script.cuts if script else ())
        if script is not None:
            outcome.check(script)
            verdict = check(outcome, ctx)
        host_failures = outcome.failures + verdict.failures
        host_lines = outcome.notes + verdict.notes
    except (OSError, ValueError, KeyError, IndexError) as exc:
        host_failures = [f"host check could not run: {exc!r}"]
        host_lines = []
    (run_dir / "host.txt").write_text("\n".join(host_lines + [f"FAIL host: {f}" for f in host_failures]) + "\n")
    if verdict.extra_latency or verdict.resets or verdict.quiet:
        config["trig_latency"] += verdict.extra_latency
        config["resets"], config["quiet"] = verdict.resets, verdict.quiet
        (run_dir / "config.json").write_text(json.dumps(config, indent=1))

    # expected words
    if not selftest:
        codes, valid = halo_inputs(run_dir, n_cross, latencies[1], test.get("halo_skew"))
        learn = learn_mask(run_dir, n_cross)
        # the learning probe stands still while clk_proc is stopped, and the board learns nothing in rst_proc
        for first, end in host_tests.reset_intervals(run_dir, 2):
            learn[max(first, 0):end] = False
        trig, halo_out, _ = expected(adc, codes, valid, learn, params=verdict.params, commits=verdict.commits)
        write_expected(run_dir, trig, halo_out)
        if verdict.commits:
            (run_dir / "commits.json").write_text(json.dumps(
                [[crossing, params.to_dict()] for crossing, params in verdict.commits]))

    # compare
    result = subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)],
                            capture_output=True, text=True)
    (run_dir / "compare.log").write_text(result.stdout + result.stderr)
    timing = f"{simulated / 1e9:.3f} ms simulated ({simulated / 1e12 / (ORBIT * CROSSING_NS * 1e-9):.1f} orbits), " \
             f"{wall:.0f} s wall, {pulses} pulses, {len(accepted)} accepts"
    failures = early + [f"FAIL host: {f}" for f in host_failures]
    planted = []
    if script is not None:
        try:
            planted = host_tests.plant_checks(run_dir, script, check, ctx)
        except (OSError, ValueError, KeyError, IndexError, StopIteration) as exc:
            planted = [("planted faults", False, f"could not run: {exc!r}")]
        if "plants" in test:
            try:
                planted += test.get("plant_reads", fault_tests.plant_reads)(run_dir, script, check, ctx, test["plants"])
            except (OSError, ValueError, KeyError, IndexError, StopIteration) as exc:
                planted.append(("planted read values", False, f"could not run: {exc!r}"))
    if verdict.commits and not selftest:
        planted.append(schedule_shift_check(run_dir, adc, codes, valid, learn, verdict))
    for name, change in test.get("model_plants", []) if not selftest else []:
        inputs = change(run_dir, clean_adc, adc, codes, valid)
        planted.append(model_plant_check(run_dir, name, *inputs[:3], learn, verdict, *inputs[3:]))
    if not selftest:
        try:
            changes = host.power_up_changes(run_dir)
            planted.append(("power_up", not changes, "; ".join(changes) or "no configuration change before the "
                            "Ethernet clock runs"))
        except (OSError, ValueError) as exc:
            planted.append(("power_up", False, f"config_log.txt could not be read: {exc!r}"))
    if result.returncode != 0:
        failures += [line for line in result.stdout.splitlines() if line.startswith("FAIL")] or [result.stderr[-500:]]
    if failures:
        return False, timing + "\n      " + "\n      ".join(failures[:16]), wall, planted
    return True, timing, wall, planted


def schedule_shift_check(run_dir, adc, codes, valid, learn, verdict):
    """Every parameter switch one crossing late in the model must fail the compare."""
    path = run_dir / "expect_trig.txt"
    backup = path.read_text()
    halo_backup = (run_dir / "expect_halo.txt").read_text()
    shifted = [(crossing + 1, params) for crossing, params in verdict.commits]
    trig, halo_out, _ = expected(adc, codes, valid, learn, params=verdict.params, commits=shifted)
    write_expected(run_dir, trig, halo_out)
    result = subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)], capture_output=True, text=True)
    path.write_text(backup)
    (run_dir / "expect_halo.txt").write_text(halo_backup)
    subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)], capture_output=True)
    hit = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return ("parameter switches one crossing late in the model", result.returncode != 0,
            hit[0] if hit else "compare passed")


def model_plant_check(run_dir, name, adc, codes, valid, learn, verdict, params=None):
    """The model run on inputs without the injected fault, or with other parameters, must fail the compare."""
    path = run_dir / "expect_trig.txt"
    backup = path.read_text()
    halo_backup = (run_dir / "expect_halo.txt").read_text()
    trig, halo_out, _ = expected(adc, codes, valid, learn, params=params or verdict.params, commits=verdict.commits)
    write_expected(run_dir, trig, halo_out)
    result = subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)], capture_output=True, text=True)
    path.write_text(backup)
    (run_dir / "expect_halo.txt").write_text(halo_backup)
    subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)], capture_output=True)
    hit = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    return name, result.returncode != 0, hit[0] if hit else "compare passed"


def bad_input_check(run_dir):
    """Flip one bit of the expected word of a compared crossing and confirm that the compare fails."""
    path = run_dir / "expect_trig.txt"
    report = (run_dir / "compare.txt").read_text()
    if "trigger words compared: 0" in report:
        return False, "no data word was compared, so a flipped bit cannot be shown to fail"
    config = json.loads((run_dir / "config.json").read_text())
    crossing = config["valid_range"][1] - ORBIT // 2
    backup = path.read_text()
    lines = backup.splitlines()
    c, word = lines[crossing].split()
    lines[crossing] = f"{c} {int(word, 16) ^ (1 << 20):09x}"
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)],
                            capture_output=True, text=True)
    path.write_text(backup)
    subprocess.run([sys.executable, str(HERE / "compare.py"), str(run_dir)], capture_output=True)
    caught = result.returncode != 0 and f"crossing {crossing} " in result.stdout
    detail = [line for line in result.stdout.splitlines() if f"crossing {crossing} " in line][:1]
    return caught, f"expected word of crossing {crossing} with bit 20 flipped: " + \
        ("compare failed as it must: " + " | ".join(detail) if caught else "compare did not catch it")


def known_misses():
    listed = {}
    path = ROOT / "tests" / "tb" / "known_misses.txt"
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(":")
            listed[name.strip()] = reason.strip()
    return listed


LONG = False


def main():
    global BUILD, RTL, STARTUP, LONG
    parser = argparse.ArgumentParser()
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--short", action="store_true")
    mode.add_argument("--long", action="store_true")
    parser.add_argument("--selftest", action="store_true",
                        help="replay stand-in instead of the design, checks the testbench itself")
    parser.add_argument("--only", nargs="*", help="test names to run")
    parser.add_argument("--with-moved", action="store_true",
                        help="with --short, also the tests that CI leaves to the long run, at their short length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6, help="tests run side by side")
    parser.add_argument("--timeout", type=int, default=None)
    parser.add_argument("--latency", type=int, nargs=2, metavar=("TRIG", "HALO"),
                        help="latencies to try while awash_pkg has none; the run still fails")
    parser.add_argument("--build", "--build-dir", dest="build_dir", type=pathlib.Path, default=BUILD,
                        help="build products and run folders (default build/tb)")
    parser.add_argument("--reuse", action="store_true", help="run the binary of the last build without building")
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=RTL,
                        help="a copy of rtl/ to build instead of the working tree")
    args = parser.parse_args()
    BUILD = args.build_dir.resolve()
    RTL = args.rtl_dir.resolve()
    mode = "long" if args.long else "short"
    STARTUP = STARTUP_ORBITS[mode] * ORBIT
    LONG = args.long

    passed = failed = 0
    misses = []
    known = known_misses()
    # the long clock_stop and recovery_params take two to five hours on a shared machine
    timeout = args.timeout or (21600 if args.long else 1800)

    def record(name, ok, text, base=None):
        nonlocal passed, failed
        base = base or name.split(" ")[0]
        if base in known and not ok:
            misses.append(base)
            print(f"KNOWN MISS {name}: {text} [listed: {known[base]}]", flush=True)
            return
        if base in known:
            failed += 1
            print(f"FAIL {name}: passes but is listed as a known miss, take it off "
                  f"tests/tb/known_misses.txt: {text}", flush=True)
            return
        passed += ok
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}", flush=True)

    try:
        import awash_model  # noqa: F401
    except ImportError as exc:
        if not args.selftest:
            record("model", False, f"cannot import awash_model: {exc}")

    if args.selftest:
        latencies = (14, 9)
    else:
        latencies = (package_latency("TRIG_LATENCY"), package_latency("HALO_TX_LATENCY"))
    if None in latencies:
        record("latency", False, "TRIG_LATENCY or HALO_TX_LATENCY is not defined in awash_pkg")
        if args.latency:
            latencies = tuple(args.latency)
            print(f"trying latencies {latencies} from the command line")

    binary = None
    reused = BUILD / f"obj_{'selftest' if args.selftest else 'design_' + mode}" / "tb_top"
    if args.reuse and reused.exists():
        binary = reused
        print(f"build: not run, reusing {binary}")
    else:
        try:
            binary = build(args.selftest, mode)
        except RuntimeError as exc:
            record("build", False, str(exc))

    jobs = []
    for index, test in enumerate(tests(args.long, args.selftest)):
        if args.only and test["name"] not in args.only:
            continue
        test["seed"] = args.seed * 100 + test.get("seed_index", index)
        label = f"{test['name']} ({test['covers']})"
        if binary is None or None in latencies:
            record(label, False, "not run: no simulation binary or no documented latency")
            continue
        if not args.long and not args.selftest and not test.get("ci", True) and not args.with_moved:
            print(f"not run, moved to the long run to keep CI short (--with-moved runs it here): {label}")
            continue
        if args.selftest and (test.get("host_only") or test.get("expect_no_recovery")):
            print(f"not run in the self-test, the stand-in has no Ethernet port: {label}")
            continue
        if args.selftest:
            test.pop("host", None)
        jobs.append((label, test))

    # readout tests on the same binary, short mode only, the accept offset judged apart
    readout_tests = [] if args.selftest or args.long or binary is None or None in latencies else \
        [test for test in readout_run.SHORT if not args.only or test["name"] in args.only]

    power_up = []
    # the tests share one binary and run side by side in folders of their own, longest first
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        started = {}
        queue = [(test, False) for _, test in jobs] + [(test, True) for test in readout_tests]
        for test, is_readout in sorted(queue, key=lambda item: -item[0]["orbits"]):
            if is_readout:
                started[id(test)] = readout_run.run_tests(pool, [test], binary, latencies, BUILD, args.seed,
                                                          timeout)[0]
            else:
                started[id(test)] = pool.submit(run_test, test, binary, latencies, args.selftest, timeout)
        futures = [(label, test, started[id(test)]) for label, test in jobs]
        readout = [started[id(test)] for test in readout_tests]
        for label, test, future in futures:
            ok, text, _, planted = future.result()
            record(label, ok, text)
            for name, caught, detail in planted:
                if name == "power_up":
                    power_up.append((test["name"], caught, detail))
                    continue
                # a planted fault that cannot be judged because its test fails shares the test's listing
                listed = test["name"] if not ok and not caught and test["name"] in known else None
                record(f"bad input is caught ({test['name']}, {name})", caught, detail, base=listed)
            if test["name"] == "basic":
                caught, detail = bad_input_check(BUILD / (("selftest-" if args.selftest else "") + test["name"]))
                record("bad input is caught", caught, detail)

        power_up_runs = [BUILD / test["name"] for _, test in jobs if test["name"].startswith("power_up_state")]
        if len(power_up_runs) > 1:
            caught, detail = power_up_tests.seeds_differ(power_up_runs)
            record("power-up values differ from seed to seed", caught, detail)

        for future in readout:
            for label, ok, text, listed in future.result():
                record(label, ok, text, base=listed)
        for test in readout_tests:
            try:
                changes = host.power_up_changes(BUILD / test["name"])
                power_up.append((test["name"], not changes, "; ".join(changes)))
            except (OSError, ValueError) as exc:
                power_up.append((test["name"], False, f"config_log.txt could not be read: {exc!r}"))
    if readout_tests:
        sources = {test["name"] for test in readout_tests}
        for caught, detail, source, judged in readout_selftest.plant_all(BUILD, args.jobs, sources):
            # a plant whose check cannot pass on the untouched run of a listed test shares its listing
            record(f"bad input is caught (readout, {detail.split(':')[0]})", caught, detail,
                   base=source if not caught and not judged and source in known else None)

    if power_up:
        changed = [f"{name}: {detail}" for name, clean, detail in power_up if not clean]
        text = f"{len(power_up) - len(changed)} of {len(power_up)} runs without a change; " + " | ".join(changed)
        # judged on the whole table only, because the power-up values differ from seed to seed
        if args.only:
            print(f"power_up not judged with --only: {text}")
        else:
            record("power_up (configuration registers keep their defaults until the host writes them)",
                   not changed, text)
    if misses:
        print(f"{len(misses)} known misses, listed in tests/tb/known_misses.txt: {', '.join(misses)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
