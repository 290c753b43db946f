#!/usr/bin/env python3
"""Synthesis, place-and-route and bitstream of the image on LFE5U-85F-8BG756.

Every stage writes into a folder named after the hash of its inputs, so a
stage whose inputs have not changed is not run again.
"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

import cdc_report
import pnr_results
import route_report
import sdf_slack

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"
DEVICE = ["--85k", "--package", "CABGA756", "--speed", "8"]
LPF = ROOT / "constraints" / "awash_top.lpf"
PLACER = os.environ.get("AWASH_PLACER", "static")
FLOORPLAN = ROOT / "flow" / "floorplan.py"
SITES = ROOT / "flow" / "sites.py"
# units whose block RAM or multiplier sites are fixed by flow/sites.py, alone as in the image
SITED_TOPS = ("awash_top", "pedestal_baseline", "filter_bank")
ARC_SCRIPT = ROOT / "scripts" / "nextpnr_arcs.py"
PLACED_SCRIPT = ROOT / "scripts" / "nextpnr_placed.py"


def yosys_share():
    return pathlib.Path(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip())


def rtl_sources():
    pkgs = sorted((ROOT / "rtl" / "pkg").glob("*.sv"))
    pkgs.sort(key=lambda p: p.name != "awash_pkg.sv")
    rest = []
    for sub in sorted((ROOT / "rtl").iterdir()):
        if sub.is_dir() and sub.name not in ("pkg", "sim"):
            rest += sorted(sub.rglob("*.sv")) + sorted(sub.rglob("*.v"))
    return pkgs + rest


def tool_versions():
    out = []
    for cmd in (["yosys", "-V"], ["nextpnr-ecp5", "--version"]):
        try:
            res = subprocess.run(cmd, capture_output=True, text=True, check=True)
        except (OSError, subprocess.CalledProcessError) as exc:
            sys.exit(f"flow: cannot run {cmd[0]}: {exc}")
        out.append((res.stdout + res.stderr).strip())
    return out


def content_key(paths, extra):
    digest = hashlib.sha256()
    for path in paths:
        digest.update(str(path.relative_to(ROOT)).encode())
        digest.update(path.read_bytes())
    for item in extra:
        digest.update(str(item).encode())
    return digest.hexdigest()[:16]


def run(cmd, log, cwd=None):
    with open(log, "w") as handle:
        res = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if res.returncode != 0:
        tail = pathlib.Path(log).read_text(errors="replace").splitlines()[-30:]
        print("\n".join(tail))
        sys.exit(f"flow: {cmd[0]} failed, see {log}")


def synth(top, nowidelut=True, extra_defines=()):
    sources = rtl_sources()
    flags = ["-nowidelut"] if nowidelut else []
    files = " ".join(str(p.relative_to(ROOT)) for p in sources)
    defines = " ".join(f"-D {d}" for d in extra_defines)
    # the folder is named after the script and its inputs, so edits elsewhere in
    # this file do not force a new synthesis
    script = (
        f"read_slang {yosys_share() / 'ecp5' / 'cells_bb.v'} rtl/sim/ecp5/DP16KD.v "
        f"{files} {defines} --top {top}\n"
        # fsm recoding is kept off: its detection pass scales with the size of the
        # flat design times the number of state registers and took two thirds of
        # the synthesis time, for state machines that are already small
        f"synth_ecp5 {' '.join(flags)} -top {top} -run :coarse\n"
        "proc\nflatten\nsetattr -set fsm_encoding \"none\" w:*\n"
        f"synth_ecp5 {' '.join(flags)} -top {top} -run coarse: -json NETLIST.tmp\n"
        "tee -o UTILIZATION stat\n"
    )
    key = content_key(sources + [ROOT / "rtl" / "sim" / "ecp5" / "DP16KD.v"], [script] + tool_versions())
    out = BUILD / f"synth-{top}-{key}"
    netlist = out / f"{top}.json"
    if netlist.exists():
        print(f"synth: {top} up to date in {out}")
        return netlist
    out.mkdir(parents=True, exist_ok=True)
    script = script.replace("NETLIST", str(netlist)).replace("UTILIZATION", str(out / "utilization.txt"))
    (out / "synth.ys").write_text(script)
    start = time.monotonic()
    run(["yosys", "-q", "-l", str(out / "synth.log"), "-s", str(out / "synth.ys")], out / "yosys.out", cwd=ROOT)
    (out / "runtime").write_text(f"{time.monotonic() - start:.0f}\n")
    os.replace(f"{netlist}.tmp", netlist)
    print(f"synth: {top} written to {netlist}")
    return netlist


def pnr_cmd(netlist, out, seed, freq=None, ooc=False, pack_only=False, allow_fail=False, floorplan=False,
            top="awash_top"):
    cmd = ["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--placer", PLACER, "--router", "router2",
           "--seed", str(seed), "--report", str(out / "report.json"),
           "--detailed-timing-report"]
    if ooc:
        cmd += ["--out-of-context", "--freq", str(freq)]
    else:
        cmd += ["--lpf", str(LPF)]
        if freq:
            cmd += ["--freq", str(freq)]
    if allow_fail:
        cmd += ["--timing-allow-fail"]
    if top in SITED_TOPS and not pack_only:
        cmd += ["--pre-place", str(SITES)]
    if floorplan and not ooc and not pack_only:
        # the sa placer leaves region-constrained cells outside their region
        if PLACER == "sa":
            sys.exit("flow: the floorplan needs the static or heap placer")
        cmd += ["--pre-place", str(FLOORPLAN)]
    if pack_only:
        cmd += ["--pack-only"]
    elif ooc:
        cmd += ["--write", str(out / "routed.json"), "--post-route", str(ARC_SCRIPT)]
    else:
        # the placement and the router's congestion maps are kept for runs that do not finish routing
        cmd += ["--textcfg", str(out / "routed.config"), "--write", str(out / "routed.json"),
                "--pre-route", str(PLACED_SCRIPT), "--router2-heatmap", str(out / "congestion"),
                "--post-route", str(ARC_SCRIPT)]
    return cmd


def place_route(top, seeds, freq, ooc, pack_only, jobs, allow_fail=False, floorplan=False, report=True):
    netlist = synth(top)
    inputs = [netlist] + ([] if ooc else [LPF])
    if floorplan and not ooc and not pack_only:
        inputs.append(FLOORPLAN)
    if top in SITED_TOPS and not pack_only:
        inputs.append(SITES)
    results = {}

    def one(seed):
        template = pnr_cmd(netlist, pathlib.Path("OUT"), seed, freq, ooc, pack_only, allow_fail, floorplan, top)
        key = content_key(inputs + [ARC_SCRIPT, PLACED_SCRIPT], [" ".join(template[1:]).replace(str(ROOT), ""), PLACER,
                                                  os.environ.get("AWASH_REGIONS", "") if floorplan else ""])
        kind = "pack" if pack_only else ("ooc" if ooc else "pnr")
        out = BUILD / f"{kind}-{top}-{key}"
        if (out / "exit_code").exists() and (out / "nextpnr.log").exists():
            return seed, out
        out.mkdir(parents=True, exist_ok=True)
        cmd = pnr_cmd(netlist, out, seed, freq, ooc, pack_only, allow_fail, floorplan, top)
        (out / "command").write_text(" ".join(cmd) + "\n")
        start = time.monotonic()
        with open(out / "nextpnr.log", "w") as handle:
            res = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=out,
                                 env={**os.environ, "AWASH_ARCS": str(out / "arcs.json"),
                                      "AWASH_PLACED": str(out / "placed.json")})
        (out / "runtime").write_text(f"{time.monotonic() - start:.0f}\n")
        (out / "exit_code").write_text(str(res.returncode))
        return seed, out

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for seed, out in pool.map(one, seeds):
            results[seed] = out
    ok = True
    for seed, out in sorted(results.items()):
        code = int((out / "exit_code").read_text())
        status = "ok" if code == 0 and (out / "report.json").exists() else f"failed ({code})"
        ok &= status == "ok"
        print(f"seed {seed}: {status} {out}")
        if pack_only:
            if (out / "report.json").exists():
                summarize(out / "report.json")
            continue
        if report:
            ok &= not report_run(out)["missing"]
    return ok, results


def ooc_run(out):
    return "--out-of-context" in (out / "command").read_text()


def report_run(out):
    """Clock, hold, cause, crossing and placement reports of one run; missing lists those not made."""
    made = {"result": None, "missing": [], "causes": None, "crossings": None, "slack": None}
    try:
        result = pnr_results.run_result(out)
    except pnr_results.ResultError as exc:
        print(f"  results: {exc}")
        made["missing"].append(f"results ({exc})")
        return made
    made["result"] = result
    print(f"  timing after {result['stage']}, nextpnr exit code {result['exit_code']}")
    for clock, value in sorted(result["clocks"].items()):
        print(f"  {clock}: achieved {value['achieved']:.2f} MHz, constraint {value['constraint']:.2f} MHz, "
              f"slack {slack(value):.3f} ns, {'met' if value['pass'] else 'FAILED'}")
    for (launch, capture), value in sorted(result["pairs"].items()):
        print(f"  {launch} to {capture}: achieved {value['achieved']:.2f} MHz, constraint {value['constraint']:.2f} MHz, "
              f"{'met' if value['pass'] else 'FAILED'}")
    print(f"  hold: {result['hold_count']} violations in nextpnr's check")
    if not (out / "routed.json").exists():
        made["missing"].append("routed netlist")
        # the placement picture still shows where a run that did not route had put its cells
        if (out / "placed.json").exists():
            subprocess.run([sys.executable, str(ROOT / "scripts" / "placement_png.py"), str(out / "placed.json"),
                            str(out / "placement.png")])
        return made
    if route_report.main([str(out), "--source", out.name]) == 0:
        made["causes"] = json.loads((out / "causes.json").read_text())
    else:
        made["missing"].append("cause report")
    if not ooc_run(out):
        if cdc_report.main([str(out), "--source", out.name]) == 0 or (out / "crossings.json").exists():
            made["crossings"] = json.loads((out / "crossings.json").read_text())
        else:
            made["missing"].append("crossing report")
        if slack_run(out) == 0:
            made["slack"] = json.loads((out / "slack.json").read_text())
        else:
            made["missing"].append("endpoint slack report")
    picture = [sys.executable, str(ROOT / "scripts" / "placement_png.py"), str(out / "routed.json"),
               str(out / "placement.png")]
    if str(FLOORPLAN) in (out / "command").read_text():
        picture += ["--regions", str(FLOORPLAN)]
    if subprocess.run(picture).returncode != 0:
        made["missing"].append("placement picture")
    return made


def slack_run(out):
    """Setup slack of every endpoint (scripts/sdf_slack.py) from the SDF of the routed design.

    nextpnr reloads the routed netlist without placing or routing it and writes the SDF of
    its own delays; the report is checked against nextpnr's critical paths."""
    sdf = out / "routed.sdf"
    if not sdf.exists():
        cmd = ["nextpnr-ecp5", *DEVICE, "--json", str(out / "routed.json"), "--lpf", str(LPF),
               "--no-pack", "--no-place", "--no-route", "--sdf", str(sdf) + ".tmp"]
        with open(out / "sdf.log", "w") as handle:
            if subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode != 0:
                print(f"  endpoint slack: nextpnr did not write the SDF, see {out / 'sdf.log'}")
                return 1
        (out / "routed.sdf.tmp").rename(sdf)
    return sdf_slack.main(["--sdf", str(sdf), "--arcs", str(out / "arcs.json"), "--report", str(out / "report.json"),
                           "--out-md", str(out / "slack.md"), "--out-json", str(out / "slack.json"),
                           "--title", f"`{out.name}`"])


def slack(value):
    return 1000.0 / value["constraint"] - 1000.0 / value["achieved"] if value["achieved"] > 0 else float("-inf")


def seed_passes(made):
    """Every clock and clock pair met, no hold violation, routed to the end and every report made."""
    result = made["result"]
    if result is None or made["missing"]:
        return False
    crossings_ok = made["crossings"] is None or made["crossings"]["failures"] == made["crossings"]["resets"] == 0
    return (result["stage"] == "routed" and result["exit_code"] == 0 and not result["errors"]
            and result["hold_count"] == 0 and all(v["pass"] for v in result["clocks"].values())
            and all(v["pass"] for v in result["pairs"].values()) and crossings_ok)


def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True,
                                check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"commit {commit}" + (" with uncommitted changes" if dirty else "")


UTILIZATION = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")

# minimum clock-to-output of the Trellis timing database and the hold time that nextpnr
# applies to the M input, speed grade 8
CLK_TO_Q_MIN = 0.33
HOLD_TIME = 0.23


ECPPACK = "ecppack"


def bitstream(out, top="awash_top"):
    """ecppack on the routed configuration of one run; the bitstream stays in the run folder."""
    config = out / "routed.config"
    bit = out / f"{top}.bit"
    cmd = [ECPPACK, "--input", config.name, "--bit", bit.name]
    made = {"command": " ".join(cmd), "folder": out.name, "size": None, "error": None}
    bit.unlink(missing_ok=True)
    if not config.exists() or config.stat().st_size == 0:
        made["error"] = "no routed configuration" if not config.exists() else "empty routed configuration"
        return made
    try:
        with open(out / "ecppack.log", "w") as handle:
            code = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=out).returncode
    except OSError as exc:
        made["error"] = f"cannot run {ECPPACK}: {exc}"
        return made
    if code != 0:
        made["error"] = f"{ECPPACK} exit code {code}, see {out / 'ecppack.log'}"
    elif not bit.exists() or bit.stat().st_size == 0:
        made["error"] = f"{ECPPACK} wrote no bitstream" if not bit.exists() else f"{ECPPACK} wrote an empty bitstream"
    else:
        made["size"] = bit.stat().st_size
        made["sha256"] = hashlib.sha256(bit.read_bytes()).hexdigest()[:16]
    return made


def full(top, seeds, jobs, floorplan, committed):
    """Release run: every seed without allow-fail, all reported, True when the committed seed and one other pass
    and the configuration of the committed seed packs into a bitstream."""
    _, results = place_route(top, seeds, None, False, False, jobs, allow_fail=False, floorplan=floorplan,
                             report=False)
    target = BUILD / "full"
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    reports = {}
    for seed, out in sorted(results.items()):
        print(f"seed {seed}: {out}")
        reports[seed] = report_run(out)
        for name, copy in (("placement.png", f"placement-seed{seed}.png"), ("causes.md", f"causes-seed{seed}.md"),
                           ("crossings.md", f"crossings-seed{seed}.md"), ("slack.md", f"slack-seed{seed}.md")):
            if (out / name).exists():
                shutil.copy(out / name, target / copy)
    packed = bitstream(results[committed], top)
    print(f"bitstream of seed {committed}: " + (packed["error"] or f"{packed['size']:,} bytes"))
    passed = {seed: seed_passes(made) for seed, made in reports.items()}
    incomplete = [seed for seed, made in reports.items() if made["missing"]]
    ok = passed.get(committed, False) and any(v for s, v in passed.items() if s != committed) and not incomplete \
        and packed["error"] is None
    lines = summary(reports, results, passed, committed, floorplan, ok, packed)
    (target / "summary.md").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"summary written to {target / 'summary.md'}")
    return ok


def summary(reports, results, passed, committed, floorplan, ok, packed):
    seeds = sorted(reports)
    clocks = sorted({c for made in reports.values() if made["result"] for c in made["result"]["clocks"]})
    regions = os.environ.get("AWASH_REGIONS", "") or "all"
    placer = (f"{PLACER} placer, router2, with the regions of `flow/floorplan.py` ({regions})" if floorplan
              else f"{PLACER} placer, router2, without the regions of `flow/floorplan.py`")
    lines = [f"Generated by `scripts/flow.py full` from {git_state()}, seeds {' '.join(map(str, seeds))} "
             f"(committed seed {committed}), {placer}, no allow-fail option. Achieved frequency over constraint "
             "in MHz, with the setup slack in ns.", ""]

    header = ["Seed", "Stage", "Exit"] + [f"`{c}`" for c in clocks] + ["Hold violations", "Run time (min)", "Result"]
    lines += ["| " + " | ".join(header) + " |", "|---" * len(header) + "|"]
    for seed in seeds:
        made = reports[seed]
        result = made["result"]
        minutes = runtime(results[seed])
        if result is None:
            lines.append(f"| {seed} | - | - | " + " | ".join("-" for _ in clocks)
                         + f" | - | {minutes} | no result: {'; '.join(made['missing'])} |")
            continue
        cells = []
        for clock in clocks:
            value = result["clocks"].get(clock)
            cells.append("-" if value is None else f"{value['achieved']:.2f}/{value['constraint']:.2f} "
                         f"({slack(value):+.3f}){'' if value['pass'] else ' fail'}")
        verdict = "pass" if passed[seed] else "fail"
        if made["missing"]:
            verdict += f", not made: {'; '.join(made['missing'])}"
        lines.append(f"| {seed} | {result['stage']} | {result['exit_code']} | " + " | ".join(cells)
                     + f" | {result['hold_count']} | {minutes} | {verdict} |")
    pairs = [(seed, pair, value) for seed in seeds if reports[seed]["result"]
             for pair, value in sorted(reports[seed]["result"]["pairs"].items())]
    if pairs:
        lines += ["", "| Seed | Launch | Capture | Achieved (MHz) | Constraint (MHz) | Result |", "|---|---|---|---|---|---|"]
        for seed, (launch, capture), value in pairs:
            lines.append(f"| {seed} | `{launch}` | `{capture}` | {value['achieved']:.2f} | {value['constraint']:.2f} "
                         f"| {'met' if value['pass'] else 'fail'} |")
    others = sum(1 for seed in seeds if seed != committed and passed[seed])
    if packed["error"] is None:
        packing = (f"`{packed['command']}` in `{packed['folder']}` exited 0 and wrote {packed['size']:,} bytes "
                   f"(SHA-256 {packed['sha256']}), which stay in the build folder")
    else:
        packing = f"`{packed['command']}` in `{packed['folder']}` failed: {packed['error']}"
    lines += ["", f"Committed seed {committed}: {'pass' if passed.get(committed) else 'fail'}. Other seeds passing: "
              f"{others} of {len(seeds) - 1}. Bitstream of the committed seed: {packing}. Release condition "
              "(committed seed and at least one other, every report made, bitstream packed): "
              f"{'met' if ok else 'not met'}.", ""]

    lines += ["Hold per capture clock. Violations are those of nextpnr's own check, which covers the same and "
              "related clocks with the routed clock arrival (zero on the global nets). The margin is the shortest "
              f"routed arc from a flip-flop to a flip-flop data input of the same clock, plus {CLK_TO_Q_MIN} ns "
              f"minimum clock-to-output, less {HOLD_TIME} ns hold time, which is what is left for clock skew that "
              "nextpnr does not model.", "",
              "| Seed | Clock | Violations | Shortest register route (ns) | Margin for skew (ns) | Result |",
              "|---|---|---|---|---|---|"]
    for seed in seeds:
        result = reports[seed]["result"]
        if result is None:
            lines.append(f"| {seed} | - | no result | - | - | fail |")
            continue
        rows, unlisted = pnr_results.hold_rows(results[seed], result)
        for clock, count, route in rows:
            margin = "-" if route is None else f"{route + CLK_TO_Q_MIN - HOLD_TIME:.3f}"
            lines.append(f"| {seed} | `{clock}` | {count} | {'-' if route is None else f'{route:.3f}'} | {margin} "
                         f"| {'met' if count == 0 and not unlisted else 'fail'} |")
        if unlisted:
            lines.append(f"| {seed} | not listed | {unlisted} | | | fail |")

    lines += ["", "| Seed | " + " | ".join(UTILIZATION) + " |", "|---" * (len(UTILIZATION) + 1) + "|"]
    for seed in seeds:
        report = results[seed] / "report.json"
        util = json.loads(report.read_text()).get("utilization", {}) if report.exists() else {}
        lines.append(f"| {seed} | " + " | ".join(f"{util[k]['used']:,} / {util[k]['available']:,}" if k in util
                                                 else "-" for k in UTILIZATION) + " |")

    lines += ["", "Worst path of each clock, with the longest net on it and the kind that `scripts/route_report.py` "
              f"gives that net. The cause grouping of every seed is in `causes-seed<N>.md`.", "",
              "| Seed | Clock | Delay (ns) | Routing (ns) | Longest net | Net (ns) | Kind |", "|---|---|---|---|---|---|---|"]
    for seed in seeds:
        causes = reports[seed]["causes"]
        if causes is None:
            lines.append(f"| {seed} | - | - | - | no cause report | - | - |")
            continue
        worst = {}
        for path in causes["paths"]:
            key = path["to"]
            if key not in worst or path["total"] > worst[key]["total"]:
                worst[key] = path
        for clock, path in sorted(worst.items()):
            lines.append(f"| {seed} | `{clock}` | {path['total']:.2f} | {path['routing']:.2f} | `{path['net']}` "
                         f"| {path['net_delay']:.2f} | {path['kind']} |")
        groups = ", ".join(f"{g['kind']} in `{g['unit']}` ({g['long_arcs']})" for g in causes["groups"][:3])
        lines.append(f"| {seed} | most arcs over 4 ns | | | {groups} | | |")

    lines += ["", "Clock crossings found in the routed netlist by `scripts/cdc_report.py`, each matched to its "
              "documented structure and its routed delay checked against the bound, and the reset nets set "
              "asynchronously from another clock that reach a register through logic, neither masked nor matched to "
              "a row, with the rows that match nothing (`crossings-seed<N>.md`).", "",
              "| Seed | Crossings | Bits | Checked against a bound | Unrecognised or over the bound "
              "| Resets through logic failing |", "|---|---|---|---|---|---|"]
    for seed in seeds:
        crossings = reports[seed]["crossings"]
        if crossings is None:
            lines.append(f"| {seed} | - | - | - | no crossing report | - |")
            continue
        lines.append(f"| {seed} | {crossings['crossings']} | {crossings['bits']} | {crossings['bounded']} "
                     f"| {crossings['failures']} | {crossings['resets']} |")
    lines += ["", "Endpoints with negative setup slack in each clock, from the SDF of the routed design "
              "(`scripts/sdf_slack.py`, checked against nextpnr's critical paths; the worst paths grouped by "
              "start and end register are in `slack-seed<N>.md`).", "",
              "| Seed | Timed endpoints | Failing endpoints by clock | Groups within the margin |", "|---|---|---|---|"]
    for seed in seeds:
        made = reports[seed].get("slack")
        if made is None:
            lines.append(f"| {seed} | - | no endpoint slack report | - |")
            continue
        failing = ", ".join(f"`{clock}` {count}" for clock, count in sorted(made["failing"].items())) or "none"
        groups = len({(r["clock"], sdf_slack.base_name(r["start"]), sdf_slack.base_name(r["end"])) for r in made["records"]})
        lines.append(f"| {seed} | {made['endpoints']:,} | {failing} | {groups} |")
    lines += ["", "Placement of each seed, one colour per unit: `placement-seed<N>.png`."]
    return lines


def runtime(folder):
    path = folder / "runtime"
    return f"{int(path.read_text()) / 60:.0f}" if path.exists() else "-"


def summarize(report_path):
    report = json.loads(report_path.read_text())
    for clock, data in sorted(report.get("fmax", {}).items()):
        print(f"  {clock}: achieved {data['achieved']:.2f} MHz, constraint {data['constraint']:.2f} MHz")
    util = report.get("utilization", {})
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
        if cell in util:
            print(f"  {cell}: {util[cell]['used']} / {util[cell]['available']}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="stage", required=True)
    p_synth = sub.add_parser("synth")
    p_synth.add_argument("--top", default="awash_top")
    for name in ("pack-cells", "pnr", "ooc", "full"):
        p = sub.add_parser(name)
        p.add_argument("--top", default="awash_top")
        p.add_argument("--seeds", type=int, nargs="+", default=[1])
        p.add_argument("--freq", type=float, default=None)
        p.add_argument("--jobs", type=int, default=4)
        p.add_argument("--allow-fail", action="store_true",
                       help="diagnostic runs only: finish routing even when timing fails")
        p.add_argument("--floorplan", action="store_true", help="place within the regions of flow/floorplan.py")
        p.add_argument("--committed-seed", type=int, default=1)
    args = parser.parse_args()

    if args.stage == "synth":
        synth(args.top)
        return 0
    if args.stage == "pack-cells":
        ok, _ = place_route(args.top, [1], None, False, True, 1)
    elif args.stage == "full":
        if args.allow_fail:
            sys.exit("flow: full runs never use --allow-fail")
        if args.committed_seed not in args.seeds:
            sys.exit(f"flow: the committed seed {args.committed_seed} is not among the seeds")
        ok = full(args.top, args.seeds, args.jobs, args.floorplan, args.committed_seed)
    elif args.stage == "ooc":
        ok, _ = place_route(args.top, args.seeds, args.freq or 160.0, True, False, args.jobs, args.allow_fail)
    else:
        ok, _ = place_route(args.top, args.seeds, args.freq, False, False, args.jobs, args.allow_fail,
                            floorplan=args.floorplan and args.top == "awash_top")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
