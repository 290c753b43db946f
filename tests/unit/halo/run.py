#!/usr/bin/env python3
"""Two boards looped through their halo links, over a sweep of cable delays."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "halo" / "tb"
HERE = pathlib.Path(__file__).resolve().parent

SOURCES = [
    "rtl/pkg/awash_pkg.sv",
    "rtl/pkg/awash_defaults_pkg.sv",
    "rtl/trigger/halo_link_io.sv",
    "rtl/trigger/halo_encode.sv",
    "rtl/trigger/halo_receiver.sv",
    "rtl/trigger/halo_links.sv",
    "rtl/sim/ecp5/DELAYF.v",
    "rtl/sim/ecp5/IDDRX2F.v",
    "rtl/sim/ecp5/ODDRX2F.v",
    "rtl/sim/ecp5/CLKDIVF.v",
    "tests/unit/halo/halo_tb_pkg.sv",
    "tests/unit/halo/halo_board.sv",
    "tests/unit/halo/halo_pair_tb.sv",
]

SHORT_ORBIT = 600


def cases(full):
    # cable sections of the simulator: two carry cables up to 4 ns, 64 up to 130 ns, far slower
    short, long = 2, 64
    orbit = f"+orbit={SHORT_ORBIT}"
    # the default target on a cable of zero length, and one crossing less refused
    out = [
        (short, "cable 0 ps default target", ["+cable_ps=0", orbit], "PASS"),
        (short, "target 4 refused", ["+cable_ps=0", "+target=4", "+expect_delay_error=1", orbit], "PASS"),
    ]
    # cable sweep over more than one bit period (2,079 ps), one crossing of target added
    out += [(short, f"cable {ps} ps", [f"+cable_ps={ps}", "+target=6", orbit], "PASS")
            for ps in range(0, 2700, 100)]
    # every data edge on the partner's sampling edge at tap 0
    out += [
        (short, "edge on edge a to b", ["+cable_ps=2064", "+skew_ps=0", "+target=6", orbit], "PASS"),
        (short, "edge on edge b to a", ["+cable_ps=15", "+skew_ps=0", "+target=6", orbit], "PASS"),
    ]
    # longer cables
    out += [(long, f"cable {ps} ps", [f"+cable_ps={ps}", f"+target={target}", orbit], "PASS")
            for ps, target in ((5000, 6), (30000, 7))]
    # a target write in mid-traffic
    out.append((short, "target change", ["+cable_ps=400", "+retarget=7", orbit], "PASS"))
    # drop-out of board b with a phase change
    out.append((short, "drop-out", ["+cable_ps=700", "+dropout=1", "+shift_ps=900", "+target=6", orbit], "PASS"))
    # two lines into board a held low in data mode, then back
    out.append((short, "dead link", ["+cable_ps=500", "+dead=9", orbit], "PASS"))
    # board b quiet for longer than an orbit: no loss, every code valid
    out.append((short, "quiet neighbor", ["+cable_ps=600", "+quiet=1500", orbit], "PASS"))
    # the checker itself, with the wrong thresholds in the reference
    out.append((short, "checker on a bad reference", ["+cable_ps=300", "+wrong_set=1", orbit], "FAIL"))
    # steady data that repeats a control pattern at another offset, every legal word held,
    # random codes, and a held pattern that turns into the marker pattern for one crossing
    out.append((short, "steady edge pattern", ["+cable_ps=600", "+pattern=40", orbit], "PASS"))
    out.append((short, "steady words", ["+cable_ps=600", "+sweep=6", "+random_codes=20000", orbit], "PASS"))
    out.append((short, "idle and marker pattern", ["+cable_ps=600", "+pattern=40", "+pattern_marker=1", orbit], "PASS"))
    # board b back in idle at the same phase, and a bit late after a short reset
    out.append((short, "partner idle", ["+cable_ps=700", "+dropout=1", "+shift_ps=0", "+target=6", orbit], "PASS"))
    out += [(short, f"slipped line {name}", [f"+cable_ps={ps}", f"+slip={step}", "+target=6", orbit], "PASS")
            for name, ps, step in (("late", 700, 2079), ("early", 2800, -2079))]
    out.append((short, "losses under polling", ["+cable_ps=600", "+toggle=300", orbit], "PASS"))
    if full:
        out.append((short, "full orbit", ["+cable_ps=1000", "+target=6"], "PASS"))
        out.append((short, "full orbit drop-out", ["+cable_ps=1300", "+dropout=1", "+shift_ps=1100", "+target=6"], "PASS"))
    return out


# cases that fail today and stay in, with the reason; such a case is reported and does not fail
# the run, and one that passes again fails it until its line here is removed
LISTED_MISSES = {
    "idle and marker pattern": "codes 2, 2, 6, 1 held for 30 crossings and then 2, 2, 6, 0 are idle and then the "
                               "orbit marker at another offset, which the slip check takes for a partner back in "
                               "idle a bit off, and the receiver restarts (design review C1)",
}


def build(sections, rtl_dir):
    BUILD.mkdir(parents=True, exist_ok=True)
    obj = BUILD / f"obj{sections}"
    cmd = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "halo_pair_tb", f"-GSECTIONS={sections}", "-Mdir", str(obj), "-j", "2"]
    cmd += [str(rtl_dir / s[4:]) if s.startswith("rtl/") else str(ROOT / s) for s in SOURCES]
    log = BUILD / f"build{sections}.log"
    with open(log, "w") as handle:
        res = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT)
    if res.returncode != 0:
        print(log.read_text()[-3000:])
        sys.exit("halo tb: build failed")
    return obj / "Vhalo_pair_tb"


def run_case(binary, name, args, expect):
    try:
        res = subprocess.run([str(binary)] + args, capture_output=True, text=True, timeout=1800)
        text = res.stdout + res.stderr
    except subprocess.TimeoutExpired:
        return name, expect, "TIMEOUT", "", ""
    slug = re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
    (BUILD / f"{slug}.log").write_text(text)
    result = re.findall(r"^RESULT (PASS|FAIL)(.*)$", text, re.M)
    if len(result) != 1:
        return name, expect, "NO RESULT", "", ""
    extra = "; ".join(m for m in re.findall(r"^((?:DATA|EYE|SWEEP|SLIP|PATTERN|TOGGLE|LEFT|LOST) .*)$", text, re.M))
    arrivals = sorted(set(re.findall(r"arrival (\d+)", text)))
    return name, expect, result[0][0], extra, ",".join(arrivals)


def main():
    global BUILD
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", action="store_true", help="add the runs with a full 3,564-crossing orbit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build", type=pathlib.Path, default=BUILD, help="folder for the simulator and logs")
    parser.add_argument("--only", help="run only the cases whose name contains this text (alternatives split by |)")
    parser.add_argument("--rtl-dir", type=pathlib.Path, default=ROOT / "rtl", help="build a copy of rtl/ instead")
    args = parser.parse_args()
    BUILD = args.build.resolve()

    wanted = args.only.split("|") if args.only else []
    selected = [case for case in cases(args.full) if not wanted or any(text in case[1] for text in wanted)]
    if not selected:
        sys.exit(f"halo tb: no case matches {args.only}")
    binaries = {sections: build(sections, args.rtl_dir.resolve()) for sections in sorted({case[0] for case in selected})}
    selected = [(binaries[case[0]],) + case[1:] for case in selected]
    misses = 0
    listed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, *case) for case in selected]
        for future in futures:
            name, expect, got, extra, arrivals = future.result()
            ok = got == expect
            if name in LISTED_MISSES:
                listed += 1
                if ok:
                    misses += 1
                    print(f"MISS {name:28s} passes but is listed as a miss: remove it from LISTED_MISSES", flush=True)
                elif got == "FAIL":
                    print(f"LIST {name:28s} expected {expect} got {got:9s} listed miss: {LISTED_MISSES[name]}", flush=True)
                else:
                    misses += 1
                    print(f"MISS {name:28s} expected {expect} got {got:9s} (a listed miss must still run to FAIL)", flush=True)
                continue
            misses += not ok
            print(f"{'ok  ' if ok else 'MISS'} {name:28s} expected {expect} got {got:9s} arrival {arrivals:5s} {extra}", flush=True)
    print(f"halo tb: {len(futures) - misses - listed} of {len(futures) - listed} as expected, {listed} listed misses",
          flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
