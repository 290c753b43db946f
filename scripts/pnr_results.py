#!/usr/bin/env python3
"""Per-clock frequency and hold results of one nextpnr-ecp5 run, from its log and report."""

import json
import pathlib
import re
import sys

FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
FMAX_PAIR = re.compile(r"^(Info|Warning|ERROR): Max frequency for\s+(\S+ \S+)\s+->\s+(\S+ \S+)\s*: (-?[0-9.]+|inf) MHz "
                       r"\((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):")
HOLD_PATH = re.compile(r"^(Warning|ERROR): Hold/min time violation for (clock '([^']+)'|path '([^']+)' -> '([^']+)'):")
ROUTED = "Info: Routing complete."
FINISHED = "Info: Program finished normally."


class ResultError(Exception):
    pass


def clock_name(name):
    name = re.sub(r"^(posedge|negedge) ", "", name)
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def parse_log(text):
    """Final timing of a run: the analysis printed after routing, or after placement if routing never ended."""
    lines = text.splitlines()
    routed = max((i for i, line in enumerate(lines) if line.startswith(ROUTED)), default=None)
    fmax_lines = [i for i, line in enumerate(lines) if FMAX.match(line)]
    if routed is not None:
        stage, start = "routed", routed
    elif fmax_lines:
        # placement estimate only, from the checksum line before the last analysis
        stage = "placed"
        start = max((i for i, line in enumerate(lines[:fmax_lines[-1]]) if line.startswith("Info: Checksum")),
                    default=0)
    else:
        raise ResultError("no frequency line in the log")

    clocks = {}
    pairs = {}
    hold_count = 0
    hold_paths = []
    errors = []
    for line in lines[start:]:
        match = FMAX.match(line)
        if match:
            clocks[clock_name(match.group(2))] = {
                "achieved": float(match.group(3)),
                "constraint": float(match.group(5)),
                "pass": match.group(4) == "PASS",
            }
            continue
        match = FMAX_PAIR.match(line)
        if match:
            pairs[(clock_name(match.group(2)), clock_name(match.group(3)))] = {
                "achieved": float(match.group(4)),
                "constraint": float(match.group(6)),
                "pass": match.group(5) == "PASS",
            }
            continue
        match = HOLD_COUNT.match(line)
        if match:
            hold_count = int(match.group(1))
            continue
        match = HOLD_PATH.match(line)
        if match:
            if match.group(3):
                hold_paths.append((clock_name(match.group(3)), clock_name(match.group(3))))
            else:
                hold_paths.append((clock_name(match.group(4)), clock_name(match.group(5))))
            continue
        if "Max frequency for" in line or "Hold/min time violation" in line:
            raise ResultError(f"unparsed line: {line.strip()}")
    for line in lines:
        if line.startswith("ERROR:"):
            errors.append(line[len("ERROR: "):])
    if not clocks:
        raise ResultError(f"no frequency line after the {stage} stage")
    if hold_count < len(hold_paths):
        raise ResultError("more hold paths listed than counted")
    if hold_paths and not hold_count:
        raise ResultError("hold paths listed without their count line")
    return {
        "stage": stage,
        "clocks": clocks,
        "pairs": pairs,
        "hold_count": hold_count,
        "hold_paths": hold_paths,
        "errors": errors,
        "finished": any(line.startswith(FINISHED) for line in lines),
    }


def parse_report(path):
    report = json.loads(pathlib.Path(path).read_text())
    if "fmax" not in report:
        raise ResultError(f"{path} has no fmax section")
    return {clock_name(name): {"achieved": value["achieved"], "constraint": value["constraint"],
                               "pass": value["achieved"] >= value["constraint"]}
            for name, value in report["fmax"].items()}


def hold_by_clock(result):
    """Hold violations per capture clock, as far as nextpnr lists them (at most ten paths)."""
    counts = {}
    for _, capture in result["hold_paths"]:
        counts[capture] = counts.get(capture, 0) + 1
    listed = sum(counts.values())
    return counts, result["hold_count"] - listed


def register_routes(top, arcs):
    """Shortest routed arc from a flip-flop output to a flip-flop data input of the same clock."""
    cells = top["cells"]
    clock_of = {}
    net_of_bit = {}
    for name, info in top["netnames"].items():
        if len(info.get("bits", [])) == 1:
            net_of_bit[info["bits"][0]] = name
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            bits = cell["connections"].get("CLK", [])
            if bits:
                clock_of[name] = clock_name(net_of_bit.get(bits[0], ""))
    shortest = {}
    for arc in arcs.values():
        driver, port = arc["driver"]
        if port != "Q" or driver not in clock_of:
            continue
        for cell, sink_port, delay in arc["users"]:
            if sink_port in ("DI", "M") and clock_of.get(cell) == clock_of[driver]:
                clock = clock_of[driver]
                if clock not in shortest or delay < shortest[clock][0]:
                    shortest[clock] = (delay, driver, cell)
    return shortest


def hold_rows(folder, result):
    """Per clock: nextpnr's hold violations into it and the shortest same-clock register-to-register route."""
    folder = pathlib.Path(folder)
    by_clock, unlisted = hold_by_clock(result)
    shortest = {}
    if (folder / "routed.json").exists() and (folder / "arcs.json").exists():
        routed = json.loads((folder / "routed.json").read_text())
        top = next(m for m in routed["modules"].values() if m.get("attributes", {}).get("top"))
        shortest = register_routes(top, json.loads((folder / "arcs.json").read_text()))
    rows = []
    for clock in sorted(set(result["clocks"]) | set(by_clock)):
        route = shortest.get(clock)
        rows.append((clock, by_clock.get(clock, 0), route[0] if route else None))
    return rows, unlisted


def run_result(folder):
    """Everything known about one run folder, whatever stage it stopped at."""
    folder = pathlib.Path(folder)
    log = folder / "nextpnr.log"
    if not log.exists():
        raise ResultError(f"{log} is missing")
    result = parse_log(log.read_text(errors="replace"))
    result["exit_code"] = int((folder / "exit_code").read_text()) if (folder / "exit_code").exists() else None
    result["report"] = (folder / "report.json").exists()
    if result["report"] and result["stage"] == "routed":
        from_report = parse_report(folder / "report.json")
        for clock, value in from_report.items():
            logged = result["clocks"].get(clock)
            if logged is None or abs(logged["achieved"] - value["achieved"]) > 0.01:
                raise ResultError(f"log and report disagree on {clock}")
    return result


def main(argv=None):
    folders = argv if argv is not None else sys.argv[1:]
    if not folders:
        sys.exit("usage: pnr_results.py RUN_FOLDER...")
    status = 0
    for folder in folders:
        try:
            result = run_result(folder)
        except (ResultError, OSError, ValueError) as exc:
            print(f"{folder}: {exc}")
            status = 1
            continue
        print(f"{folder}: {result['stage']}, exit {result['exit_code']}, hold violations {result['hold_count']}")
        for clock, value in sorted(result["clocks"].items()):
            print(f"  {clock}: {value['achieved']:.2f} MHz of {value['constraint']:.2f}, "
                  f"{'met' if value['pass'] else 'failed'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
