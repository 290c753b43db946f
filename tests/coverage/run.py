#!/usr/bin/env python3
"""Line coverage of the RTL over the top-level testbench and every unit testbench.

The testbenches run unchanged in a copy of the tree under build/coverage/tree, with the
verilator stand-in of this folder first on PATH, and the data is merged with verilator_coverage.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
OUT = ROOT / "build" / "coverage"
BAR = 90.0
WAIVERS = HERE / "waivers.csv"

# suite, command run in the copy, testbench folder; every suite simulates in Verilator
SUITES = {
    "tb": (["python3", "tests/tb/run.py", "--short", "--jobs", "2"], "tests/tb"),
    "halo": (["python3", "tests/unit/halo/run.py", "--jobs", "2"], "tests/unit/halo"),
    "clock": (["bash", "tests/clock/run.sh"], "tests/clock"),
    "frontend": (["sh", "tests/unit/frontend/run.sh"], "tests/unit/frontend"),
    "readout": (["sh", "tests/unit/readout/run.sh", "5", "8"], "tests/unit/readout"),
    "trigger": (["python3", "tests/unit/trigger/run.py", "--seed", "1", "--target", "5", "--link-phase", "3000"],
                "tests/unit/trigger"),
    "trigger_cells": (["python3", "tests/unit/trigger/run.py", "--seed", "1", "--target", "5", "--link-phase",
                       "3000", "--synthesis-branch", "--build", "build/trigger_cells"], "tests/unit/trigger"),
    "trigger_low": (["python3", "tests/unit/trigger/run.py", "--seed", "2", "--target", "3", "--link-phase", "7000",
                     "--build", "build/trigger_low"], "tests/unit/trigger"),
    "eth": (["sh", "tests/unit/eth/run_tb.sh"], "tests/unit/eth"),
    "core": (["sh", "tests/unit/core/run.sh"], "tests/unit/core"),
}


class CoverageError(Exception):
    pass


def tracked_files():
    res = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT,
                         capture_output=True)
    if res.returncode != 0:
        raise CoverageError(f"git ls-files failed: {res.stderr.decode(errors='replace').strip()}")
    return sorted({name for name in res.stdout.decode().split("\0") if name})


def make_tree(tree):
    """Copy of the working tree; its build/ folder is kept, so unchanged builds are reused."""
    tree.mkdir(parents=True, exist_ok=True)
    for entry in tree.iterdir():
        if entry.name != "build":
            shutil.rmtree(entry) if entry.is_dir() and not entry.is_symlink() else entry.unlink()
    for name in tracked_files():
        source = ROOT / name
        if name == "build" or name.startswith("build/") or not os.path.lexists(source):
            continue
        dest = tree / name
        dest.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), dest)
        else:
            shutil.copy2(source, dest)
    (tree / "build").mkdir(exist_ok=True)


def run_suite(name, tree, data):
    command, _ = SUITES[name]
    folder = data / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    env = dict(os.environ)
    env["PATH"] = str(HERE) + os.pathsep + env.get("PATH", "")
    env["AWASH_COVERAGE_DIR"] = str(folder)
    env["PYTHONDONTWRITEBYTECODE"] = "1"
    start = time.monotonic()
    with open(folder / "command.log", "w") as log:
        log.write(f"$ {' '.join(command)}\n")
        log.flush()
        try:
            res = subprocess.run(command, cwd=tree, stdout=log, stderr=subprocess.STDOUT, env=env, timeout=5400)
            code = res.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    spent = time.monotonic() - start
    (folder / "status.txt").write_text(f"exit {code}\nwall {spent:.0f}\n")
    return name, code, spent


# data files

def suite_data(data, name):
    """Data files of one suite, each checked against the run list that the launchers wrote."""
    folder = data / name
    problems = []
    status = folder / "status.txt"
    if not status.exists():
        return [], [f"{name}: suite was not run (no {status.relative_to(data.parent)})"], None, None
    fields = dict(line.split(" ", 1) for line in status.read_text().splitlines() if " " in line)
    code, wall = fields.get("exit"), fields.get("wall")
    if code != "0":
        problems.append(f"{name}: testbench command failed (exit {code}), see {folder / 'command.log'}")
    runs = folder / "runs.txt"
    listed = [line.split(" ", 1)[0] for line in runs.read_text().splitlines()] if runs.exists() else []
    if not listed:
        problems.append(f"{name}: no simulation of this suite wrote coverage data")
    files = []
    for entry in listed:
        path = folder / entry
        if not path.exists():
            problems.append(f"{name}: data file {entry} is missing")
        elif path.stat().st_size == 0:
            problems.append(f"{name}: data file {entry} is empty, its simulation did not finish")
        else:
            files.append(path)
    strays = sorted(set(p.name for p in folder.glob("*")) - set(listed)
                    - {"runs.txt", "status.txt", "command.log", "merged.info"})
    for stray in strays:
        problems.append(f"{name}: {stray} is not in the run list")
    return files, problems, code, wall


def merge(files, info):
    cmd = ["verilator_coverage", "--write-info", str(info)] + [str(f) for f in files]
    try:
        res = subprocess.run(cmd, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CoverageError(f"verilator_coverage could not run: {error}") from error
    if res.returncode != 0 or not info.exists():
        raise CoverageError(f"verilator_coverage failed: {(res.stdout + res.stderr).strip()[-500:]}")


def parse_info(info, tree):
    """Per RTL file, the hit count of every instrumented line; any line not understood is an error."""
    lines = {}
    current = None
    for number, text in enumerate(info.read_text().splitlines(), start=1):
        if text.startswith("TN:") or text.startswith("BRDA:") or text.startswith("BRF:") \
                or text.startswith("BRH:") or text.startswith("LF:") or text.startswith("LH:"):
            continue
        if text.startswith("SF:"):
            path = Path(text[3:])
            if not path.is_absolute():
                path = tree / path
            try:
                current = path.resolve().relative_to(tree.resolve()).as_posix()
            except ValueError:
                current = str(path)
            lines.setdefault(current, {})
            continue
        match = re.fullmatch(r"DA:(\d+),(\d+)", text)
        if match and current is not None:
            line, count = int(match.group(1)), int(match.group(2))
            lines[current][line] = max(lines[current].get(line, 0), count)
            continue
        if text == "end_of_record":
            current = None
            continue
        raise CoverageError(f"{info}:{number}: line not understood: {text[:80]!r}")
    return {name: hits for name, hits in lines.items() if name.startswith("rtl/") and not name.startswith("rtl/sim/")}


def rtl_files(tree):
    return sorted(p.relative_to(tree).as_posix() for p in (tree / "rtl").rglob("*.sv")
                  if not p.relative_to(tree).as_posix().startswith("rtl/sim/"))


def image_sources(tree):
    names = ["rtl/pkg/awash_pkg.sv", "rtl/pkg/awash_defaults_pkg.sv"]
    names += [n for n in rtl_files(tree) if n.endswith("_pkg.sv") and n not in names]
    names += [n for n in rtl_files(tree) if not n.endswith("_pkg.sv")]
    names += ["rtl/sim/bram_check.sv"]
    names += sorted(p.relative_to(tree).as_posix() for p in (tree / "rtl" / "sim" / "ecp5").glob("*.v"))
    return names


def census_run(tree, folder, label, module, defines):
    """Instrumented lines of one module and everything below it, from a build that runs for 1 ns."""
    top = folder / f"census_{label}.sv"
    top.write_text(f"module census_{label};\n  {module} dut ();\n  initial #1 $finish;\nendmodule\n")
    mdir = folder / label
    cmd = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--coverage-line", str(HERE / "coverage.vlt"), "-CFLAGS", "-O0", "-j", "3", "-Mdir", str(mdir),
           "--top-module", f"census_{label}", "-o", "census"] + defines + image_sources(tree) + [str(top)]
    data = folder / f"{label}.dat"
    log = folder / f"{label}.log"
    try:
        with open(log, "w") as handle:
            built = subprocess.run(cmd, cwd=tree, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
            if built.returncode != 0:
                return None, f"census build of {module} ({label}) failed, see {log}"
            ran = subprocess.run([str(mdir / "census"), f"+verilator+coverage+file+{data}"], cwd=tree,
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"census of {module} ({label}) could not run: {error}"
    if ran.returncode != 0 or not data.is_file() or data.stat().st_size == 0:
        return None, f"census run of {module} ({label}) wrote no data, see {log}"
    return data, None


def census(tree, out):
    """Every line that an elaboration of the image instruments, with and without SYNTHESIS.

    A file outside the image gets a build of its own first module, so that no file is left
    without a line count.
    """
    folder = out / "census"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files, problems = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(census_run, tree, folder, label, "awash_top", defines)
                for label, defines in (("image", []), ("image_cells", ["+define+SYNTHESIS"]))]
        for job in jobs:
            data, problem = job.result()
            files += [data] if data else []
            problems += [problem] if problem else []
    if problems:
        return files, problems
    info = folder / "image.info"
    merge(files, info)
    seen = parse_info(info, tree)
    for name in rtl_files(tree):
        text = (tree / name).read_text()
        module = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if name in seen or module is None:
            continue
        label = Path(name).stem
        data, problem = census_run(tree, folder, label, module.group(1), [])
        files += [data] if data else []
        problems += [problem] if problem else []
    return files, problems


# waivers of functions that only elaboration evaluates

def without_comments(text):
    """Source text with comments blanked, line breaks kept."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def function_span(text, name):
    """First and last line of a function, or None."""
    start = re.search(rf"^[ \t]*function\b[^;]*?\b{re.escape(name)}\s*\(", text, re.M)
    if start is None:
        return None
    end = re.compile(r"\bendfunction\b").search(text, start.end())
    if end is None:
        return None
    return line_of(text, start.start()), line_of(text, end.start())


def parameter_spans(text):
    """Character spans of parameter declarations and parameter value lists."""
    spans = []
    for match in re.finditer(r"\b(localparam|parameter)\b", text):
        end = text.find(";", match.end())
        spans.append((match.start(), len(text) if end < 0 else end))
    for match in re.finditer(r"#\s*\(", text):
        depth, position = 1, match.end()
        while depth and position < len(text):
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        spans.append((match.start(), position))
    return spans


def read_waivers(tree):
    """Waived functions per file, each checked to be called only where elaboration evaluates it."""
    path = tree / WAIVERS.relative_to(ROOT)
    if not path.is_file():
        raise CoverageError(f"waiver file {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    waivers, problems = [], []
    spans = {}
    for number, row in enumerate(rows, start=2):
        name, function, reason = ((row.get(key) or "").strip() for key in ("file", "function", "reason"))
        where = f"{WAIVERS.name}:{number}"
        source = tree / name
        if not name or not function or not reason:
            problems.append(f"{where}: a waiver needs a file, a function and a reason")
            continue
        if not source.is_file():
            problems.append(f"{where}: {name} does not exist")
            continue
        span = function_span(source.read_text(), function)
        if span is None:
            problems.append(f"{where}: no function {function} in {name}")
            continue
        spans.setdefault(name, {})[function] = span
        waivers.append({"file": name, "function": function, "reason": reason, "span": span, "where": where})
    for waiver in waivers:
        text = without_comments((tree / waiver["file"]).read_text())
        allowed = parameter_spans(text)
        for match in re.finditer(rf"\b{re.escape(waiver['function'])}\s*\(", text):
            line = line_of(text, match.start())
            inside = [span for span in spans[waiver["file"]].values() if span[0] <= line <= span[1]]
            if inside or any(first <= match.start() < last for first, last in allowed):
                continue
            problems.append(f"{waiver['where']}: {waiver['function']} is called at {waiver['file']}:{line}, "
                            "outside a parameter, so simulation can run it")
    return waivers, problems


def apply_waivers(waivers, lines_of, merged):
    """Waived lines per file; a waived line that a testbench ran, or a waiver without lines, is a problem."""
    waived, problems, listed = {}, [], []
    for waiver in waivers:
        name, (first, last) = waiver["file"], waiver["span"]
        hits = merged.get(name, {})
        instrumented = sorted(line for line in set(lines_of.get(name, {})) | set(hits) if first <= line <= last)
        ran = [line for line in instrumented if hits.get(line, 0)]
        if not instrumented:
            problems.append(f"{waiver['where']}: {waiver['function']} in {name} has no instrumented line")
        if ran:
            problems.append(f"{waiver['where']}: {waiver['function']} in {name} ran in simulation "
                            f"(lines {', '.join(map(str, ran))}), so its waiver is wrong")
        lines = [line for line in instrumented if not hits.get(line, 0)]
        waived.setdefault(name, set()).update(lines)
        listed.append((waiver, lines))
    return waived, problems, listed


def percent(hit, total):
    return f"{100.0 * hit / total:.1f} %" if total else "-"


def report(tree, data, out, suites, use_waivers=True):
    problems = []
    per_suite = {}
    all_files = []
    runs = {}
    for name in suites:
        files, found, code, wall = suite_data(data, name)
        problems += found
        runs[name] = (len(files), code, wall)
        if files:
            info = data / name / "merged.info"
            merge(files, info)
            per_suite[name] = parse_info(info, tree)
            all_files += files
    if not all_files:
        raise CoverageError("no coverage data at all")
    total_info = data / "all.info"
    merge(all_files, total_info)
    merged = parse_info(total_info, tree)

    census_files = sorted((out / "census").glob("*.dat")) if (out / "census").is_dir() else []
    if not census_files:
        raise CoverageError("no census data, run without --report-only")
    census_info = out / "census" / "all.info"
    merge(census_files, census_info)
    lines_of = parse_info(census_info, tree)

    waivers, found = read_waivers(tree) if use_waivers else ([], [])
    problems += found
    waived, found, listed = apply_waivers(waivers, lines_of, merged)
    problems += found

    sources = rtl_files(tree)
    rows = []
    sums = {}
    below = []
    for name in sources:
        hits = merged.get(name, {})
        instrumented = set(lines_of.get(name, {})) | set(hits)
        if not instrumented:
            rows.append((name, 0, 0, "no line instrumented", 0, "-", "-", "-"))
            if not re.search(r"^\s*package\b", (tree / name).read_text(), re.M):
                problems.append(f"{name}: no line instrumented, and the file is no package")
            continue
        total, hit = len(instrumented), sum(1 for line in instrumented if hits.get(line, 0))
        skipped = len(waived.get(name, set()) & instrumented)
        unit = name.split("/")[1]
        old = sums.get(unit, (0, 0, 0))
        sums[unit] = (old[0] + total, old[1] + hit, old[2] + skipped)
        reached = []
        for suite in suites:
            part = per_suite.get(suite, {}).get(name)
            if part:
                reached.append(f"{suite} {sum(1 for line in instrumented if part.get(line, 0))}")
        # the bar applies to the lines that are not waived
        bar = "met" if 100.0 * hit >= BAR * (total - skipped) else "not met"
        if bar != "met":
            below.append(name)
        rows.append((name, total, hit, percent(hit, total), skipped,
                     percent(hit, total - skipped) if skipped else "-", bar,
                     ", ".join(reached) or "no testbench reaches it"))
    for name in sorted(set(merged) - set(sources)):
        problems.append(f"{name}: in the coverage data but not in rtl/")

    grand = tuple(sum(part[k] for part in sums.values()) for k in range(3))
    text = ["# Line coverage of the RTL", "",
            f"Verilator line coverage of every file of `rtl/` except the primitive models of `rtl/sim`, merged "
            f"with verilator_coverage from {len(all_files)} simulations of the suites below. A file's lines are "
            "those that Verilator instruments in a build of `awash_top`, with and without `SYNTHESIS`, or in "
            "any testbench, so a line that no testbench compiles counts as not covered. The release bar is "
            f"{BAR:.0f} % for every file.", "",
            "Verilator counts the statements of procedural blocks and functions, and the branches that lead to "
            "them. Continuous assignments, instances and declarations carry no count, so a file made mostly of "
            "them (`awash_top`) has few lines. A function that is only evaluated at elaboration, for a parameter "
            "or a table, is never counted as run and shows as not covered.", "",
            "Lines of a function that only elaboration evaluates can be waived in "
            f"`tests/coverage/{WAIVERS.name}`, with a reason. A waived function must have no call outside a "
            "parameter, and none of its lines may run in a testbench. Waived lines are listed below and stay in "
            "the line counts. The bar is judged on the lines that are not waived."
            + ("" if use_waivers else " This run was made without the waivers."), "",
            f"Total: {grand[1]} of {grand[0]} lines, {percent(grand[1], grand[0])}; without the {grand[2]} waived "
            f"lines, {grand[1]} of {grand[0] - grand[2]}, {percent(grand[1], grand[0] - grand[2])}. "
            f"Release bar met by {len(rows) - len(below) - sum(1 for r in rows if r[1] == 0)} of "
            f"{sum(1 for r in rows if r[1])} files.", "",
            "| Suite | Command | Simulations | Exit | Wall time |", "|---|---|---|---|---|"]
    for name in suites:
        count, code, wall = runs[name]
        text.append(f"| {name} | `{' '.join(SUITES[name][0])}` | {count} | "
                    f"{code if code is not None else 'not run'} | {wall + ' s' if wall else '-'} |")
    text += ["", "Every suite is built and run with Verilator. The clock testbenches also run in Icarus, "
             "which records no coverage, so their lines are counted from the Verilator runs only.", "",
             "| Folder | Lines | Covered | Line coverage | Waived | Coverage of the rest |",
             "|---|---|---|---|---|---|"]
    for unit, (total, hit, skipped) in sorted(sums.items()):
        text.append(f"| rtl/{unit} | {total} | {hit} | {percent(hit, total)} | {skipped} | "
                    f"{percent(hit, total - skipped)} |")
    text.append(f"| all | {grand[0]} | {grand[1]} | {percent(grand[1], grand[0])} | {grand[2]} | "
                f"{percent(grand[1], grand[0] - grand[2])} |")
    text += ["", "The last column gives the lines that each suite covers on its own.", "",
             f"| File | Lines | Covered | Line coverage | Waived | Coverage of the rest | Bar {BAR:.0f} % "
             "| Covered by suite |",
             "|---|---|---|---|---|---|---|---|"]
    for name, total, hit, shown, skipped, rest, bar, reached in rows:
        text.append(f"| {name} | {total} | {hit} | {shown} | {skipped} | {rest} | {bar} | {reached} |")
    if listed:
        text += ["", "## Waived lines", "", "| File | Function | Lines | Count | Reason |", "|---|---|---|---|---|"]
        for waiver, lines in listed:
            shown = f"{min(lines)} to {max(lines)}" if lines else "-"
            text.append(f"| {waiver['file']} | `{waiver['function']}` | {shown} | {len(lines)} | "
                        f"{waiver['reason']} |")
    if problems:
        text += ["", "## Failures", ""] + [f"- {p}" for p in problems]
    return "\n".join(text) + "\n", grand, problems, below


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--suites", nargs="+", choices=list(SUITES), default=list(SUITES))
    parser.add_argument("--report-only", action="store_true", help="merge and report the data of the last run")
    parser.add_argument("--jobs", type=int, default=2, help="suites run side by side")
    parser.add_argument("--out", type=Path, default=OUT)
    parser.add_argument("--no-waivers", action="store_true", help="judge every line, waived ones too")
    args = parser.parse_args()
    out = args.out.resolve()
    tree, data = out / "tree", out / "data"

    try:
        if not args.report_only:
            for tool in ("verilator", "verilator_coverage"):
                if shutil.which(tool) is None:
                    raise CoverageError(f"{tool} not found on PATH")
            make_tree(tree)
            # the two longest suites start first
            with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
                for name, code, spent in pool.map(lambda n: run_suite(n, tree, data), args.suites):
                    print(f"{name:<13} exit {code}, {spent:.0f} s", flush=True)
        if not args.report_only or not (out / "census").is_dir():
            _, found = census(tree, out)
            for problem in found:
                raise CoverageError(problem)
        text, grand, problems, below = report(tree, data, out, args.suites, not args.no_waivers)
    except CoverageError as error:
        print(f"coverage: {error}")
        print("FAIL")
        return 1
    (out / "summary.md").write_text(text)
    print(f"line coverage {grand[1]} of {grand[0]}, {percent(grand[1], grand[0])}; without the {grand[2]} waived "
          f"lines {grand[1]} of {grand[0] - grand[2]}, {percent(grand[1], grand[0] - grand[2])} "
          f"(release bar {BAR:.0f} %), table in {out / 'summary.md'}")
    for problem in problems:
        print(f"FAIL: {problem}")
    # files under the bar, apart from the failures of the run itself
    for name in below:
        print(f"below the release bar: {name}")
    if below:
        print(f"FAIL: {len(below)} files below the release bar of {BAR:.0f} %")
    return 1 if problems or below else 0


if __name__ == "__main__":
    sys.exit(main())
