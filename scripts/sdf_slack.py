#!/usr/bin/env python3
"""Setup slack of every timed endpoint, from the SDF that nextpnr writes of a routed design.

nextpnr prints one critical path per clock pair. To plan a change that must
clear every failing path at once, this script runs a plain static timing
analysis over the routed delays that nextpnr itself back-annotates:

  * cell arcs are the IOPATH entries of the SDF, an arc from a clock pin
    being a launch (clock to output);
  * net arcs are the INTERCONNECT entries, the router's delay for each
    driver-to-load arc;
  * an endpoint is the data pin of a SETUPHOLD check, with the setup value
    of the check (the first value, which is what nextpnr's own report uses);
  * the carry from FCI to FCO of the second half of a slice counts zero,
    as in nextpnr's own analysis (its SDF gives it a delay);
  * every delay is the largest of the rise and fall triples of the SDF
    (min:typ:max), as in nextpnr's report;
  * the period of each clock is the constraint in nextpnr's report;
  * the clock of a launch or capture pin is the clock net on that pin,
    read from the routed arcs file that scripts/nextpnr_arcs.py writes, the
    clock nets being those that nextpnr's report constrains, and clock
    arrival is zero, as in nextpnr's analysis of the global nets.

Only paths launched and captured by the same clock are checked; crossings
between clocks are checked by scripts/cdc_report.py.

The analysis is checked against nextpnr: the worst path of each clock that
has an endpoint must come out equal to the critical path of that clock in
nextpnr's report within 1 ps, or the script fails (exit 1) rather than
report figures of its own. A line of the SDF that it does not read, a
negative-edge check among them, and a combinational loop fail it as well.

nextpnr writes the SDF when it reloads the routed netlist (scripts/flow.py
does this after the run). For the second half of a carry slice that SDF
gives the delay from FCI to F of the first half (FCI to F0 of the slice),
where nextpnr's analysis in the routed run uses FCI to F1 of the slice less
the carry through the first half (FCI to FCO). Both figures are read from
the device's cell timing in the Trellis database (SCCU2C of the speed grade,
--cell-timing), and the arc is corrected to the routed run's figure; an arc
of the second half that has neither figure fails the script.

Outputs: slack.md, the endpoints per clock, the failing ones, and the
endpoints with less slack than the margin grouped by start and end
register; slack.json, one record per endpoint within the margin with its
worst path (delay includes the setup), figures rounded to 1 ps.

Usage: sdf_slack.py --sdf routed.sdf --arcs arcs.json --report report.json
                    --out-md slack.md --out-json slack.json [--margin 0.3]
                    [--cell-timing cells.json]
"""

import argparse
import collections
import json
import re
import sys


RE_CELL_INST = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
RE_IOPATH = re.compile(r"^\s*\(IOPATH\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)\s+\((\d+):(\d+):(\d+)\)\)\s*$")
RE_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)\s+\((\d+):(\d+):(\d+)\)\)\s*$")
# lines that carry no delay and need no reading
STRUCTURE = ("(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(CELL",
             "(CELLTYPE", "(DELAY", "(ABSOLUTE", "(TIMINGCHECK")
# cell timing of the device's speed grade 8, which the flow uses
DEFAULT_CELL_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
RE_SETUP = re.compile(r"^\s*\(SETUPHOLD\s+\((posedge|negedge)\s+(\S+)\)\s+\(posedge\s+(\S+)\)\s+\((\d+):(\d+):(\d+)\)")


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    text = unescape(text)
    cell, _, port = text.rpartition("/")
    return cell, port


def clock_name(net):
    name = net
    for prefix in ("$glbnet$",):
        if name.startswith(prefix):
            name = name[len(prefix):]
    name = name.replace("$TRELLIS_IO_IN", "")
    return name


def parse_sdf(path):
    iopaths = []       # (cell, from, to, delay_ns)
    nets = []          # (drv_cell, drv_port, load_cell, load_port, delay_ns)
    checks = []        # (cell, data_port, clock_port, setup_ns)
    cell = None
    seen_checks = set()
    with open(path) as handle:
        for line in handle:
            if "(INSTANCE" in line:
                match = RE_CELL_INST.match(line)
                cell = unescape(match.group(1).strip()) if match else None
                continue
            if "(INTERCONNECT" in line:
                match = RE_INTERCONNECT.match(line)
                if not match:
                    raise SystemExit(f"sdf_slack: unparsed line: {line.strip()[:200]}")
                drv_cell, drv_port = split_pin(match.group(1))
                load_cell, load_port = split_pin(match.group(2))
                delay = max(int(match.group(5)), int(match.group(8))) / 1000.0
                nets.append((drv_cell, drv_port, load_cell, load_port, delay))
                continue
            if "(IOPATH" in line:
                match = RE_IOPATH.match(line)
                if not match:
                    raise SystemExit(f"sdf_slack: unparsed line: {line.strip()[:200]}")
                delay = max(int(match.group(5)), int(match.group(8))) / 1000.0
                iopaths.append((cell, match.group(1), match.group(2), delay))
                continue
            if "(SETUPHOLD" in line:
                match = RE_SETUP.match(line)
                if not match:
                    raise SystemExit(f"sdf_slack: unparsed line: {line.strip()[:200]}")
                key = (cell, match.group(2), match.group(3))
                if key in seen_checks:
                    continue
                seen_checks.add(key)
                checks.append((cell, match.group(2), match.group(3), int(match.group(6)) / 1000.0))
                continue
            text = line.strip()
            if text and text != ")" and not text.startswith(STRUCTURE):
                raise SystemExit(f"sdf_slack: unparsed line: {text[:200]}")
    return iopaths, nets, checks


def periods_of(report):
    """Period in ns of every constrained clock, by the name that clock_name gives."""
    return {clock_name(net): 1000.0 / value["constraint"] for net, value in report.get("fmax", {}).items()
            if value.get("constraint")}


def carry_figures(path):
    """Largest delays in ns of the carry slice SCCU2C: FCI to F0, FCI to F1 and FCI to FCO."""
    try:
        with open(path) as handle:
            cells = json.load(handle)
    except OSError as exc:
        raise SystemExit(f"sdf_slack: cell timing not readable: {exc}")
    found = {}
    for entry in cells.get("SCCU2C", []):
        if entry.get("type") == "IOPath" and entry.get("from_pin") == "FCI":
            found[entry["to_pin"]] = max(entry["rising"][2], entry["falling"][2]) / 1000.0
    if not {"F0", "F1", "FCO"} <= set(found):
        raise SystemExit(f"sdf_slack: {path} has no FCI arcs of SCCU2C")
    return found["F0"], found["F1"], found["FCO"]


def analyse(sdf, arcs_path, period_ns, cell_timing=DEFAULT_CELL_TIMING):
    carry_f0, carry_f1, carry_fco = carry_figures(cell_timing)
    # FCI to F of the second half as nextpnr times it in the routed run
    second_half_f = round(carry_f1 - carry_fco, 3)
    iopaths, nets, checks = parse_sdf(sdf)
    with open(arcs_path) as handle:
        arcs = json.load(handle)

    # clock of each clock pin
    pin_clock = {}
    for net, info in arcs.items():
        if clock_name(net) in period_ns:
            clock = clock_name(net)
            for user in info["users"]:
                pin_clock[(user[0], user[1])] = clock

    clock_pins = set()
    for cell, data, clk, _ in checks:
        clock_pins.add((cell, clk))

    # graph over pins
    index = {}
    names = []

    def node(cell, port):
        key = (cell, port)
        found = index.get(key)
        if found is None:
            found = len(names)
            index[key] = found
            names.append(key)
        return found

    fanout = collections.defaultdict(list)
    indegree = collections.Counter()
    launches = []  # (node, clock, delay)
    for cell, src, dst, delay in iopaths:
        if (cell, src) in pin_clock or src in ("CLK", "CLK0", "CLKA", "CLKB", "WCK") or (cell, src) in clock_pins:
            clock = pin_clock.get((cell, src))
            if clock is None:
                continue
            launches.append((node(cell, dst), clock, delay, node(cell, src)))
        else:
            if cell.endswith("$CCU2_COMB1") and src == "FCI" and dst == "FCO":
                # nextpnr times the carry through a slice on its first half
                # only; its SDF still gives the second half a delay
                delay = 0.0
            elif cell.endswith("$CCU2_COMB1") and src == "FCI" and dst == "F":
                # the reloaded SDF gives the first half's figure, the routed run's SDF
                # the slice's FCI to F1 less the first half's carry; anything else is
                # a timing model that this analysis does not know
                if abs(delay - carry_f0) < 0.0005 or abs(delay - second_half_f) < 0.0005:
                    delay = second_half_f
                else:
                    raise SystemExit(f"sdf_slack: {cell} FCI to F is {delay:.3f} ns, neither the first half's "
                                     f"{carry_f0:.3f} ns nor the second half's {second_half_f:.3f} ns")
            a, b = node(cell, src), node(cell, dst)
            fanout[a].append((b, delay, "logic"))
            indegree[b] += 1
    for drv_cell, drv_port, load_cell, load_port, delay in nets:
        a, b = node(drv_cell, drv_port), node(load_cell, load_port)
        fanout[a].append((b, delay, "routing"))
        indegree[b] += 1

    # arrival per node and launching clock, with the predecessor of the worst
    arrival = [None] * len(names)
    for n, clock, delay, src in launches:
        slot = arrival[n]
        if slot is None:
            slot = arrival[n] = {}
        if clock not in slot or slot[clock][0] < delay:
            slot[clock] = (delay, src, "clk-to-q")

    queue = collections.deque(n for n in range(len(names)) if indegree[n] == 0)
    done = 0
    while queue:
        a = queue.popleft()
        done += 1
        here = arrival[a]
        for b, delay, kind in fanout.get(a, ()):
            if here:
                slot = arrival[b]
                if slot is None:
                    slot = arrival[b] = {}
                for clock, (time, _, _) in here.items():
                    total = time + delay
                    if clock not in slot or slot[clock][0] < total:
                        slot[clock] = (total, a, kind)
            indegree[b] -= 1
            if indegree[b] == 0:
                queue.append(b)
    if done != len(names):
        raise SystemExit(f"sdf_slack: {len(names) - done} pins lie on combinational loops; no figures")

    endpoints = []
    for cell, data, clk, setup in checks:
        clock = pin_clock.get((cell, clk))
        if clock is None or clock not in period_ns:
            continue
        n = index.get((cell, data))
        if n is None or not arrival[n] or clock not in arrival[n]:
            continue
        time = arrival[n][clock][0] + setup
        endpoints.append((period_ns[clock] - time, clock, n, time))
    endpoints.sort()
    return names, arrival, endpoints


def trace(names, arrival, n, clock):
    path = []
    while True:
        time, pred, kind = arrival[n][clock]
        path.append((names[n], time, kind))
        if kind == "clk-to-q":
            path.append((names[pred], 0.0, "launch"))
            break
        n = pred
    path.reverse()
    return path


def base_name(cell):
    """Register name without the packer's suffixes, for grouping."""
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(_LUT4|_CCU2C|_PFUMX|_L6MUX21|_TRELLIS).*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def main(argv=None):
    try:
        return report_slack(argv)
    except SystemExit as exc:
        # an unparsed line or a loop is a failed report, never an exit from the caller
        if exc.code not in (None, 0):
            print(exc.code if isinstance(exc.code, str) else f"sdf_slack: exit {exc.code}", file=sys.stderr)
            return 1
        return 0


def report_slack(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--report", required=True, help="nextpnr's JSON report, for the cross-check")
    parser.add_argument("--margin", type=float, default=0.3, help="list endpoints with less slack than this, ns")
    parser.add_argument("--out-md", required=True)
    parser.add_argument("--out-json", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--cell-timing", default=DEFAULT_CELL_TIMING,
                        help="cell timing of the speed grade in the Trellis database (cells.json)")
    args = parser.parse_args(argv)

    with open(args.report) as handle:
        report = json.load(handle)
    period_ns = periods_of(report)
    names, arrival, endpoints = analyse(args.sdf, args.arcs, period_ns, args.cell_timing)

    # cross-check against nextpnr's critical paths of the same clock
    worst = {}
    for slack, clock, n, time in endpoints:
        if clock not in worst:
            worst[clock] = time
    checked = 0
    problems = []
    reported = set()
    for path in report["critical_paths"]:
        src = clock_name(path["from"].split(" ", 1)[-1])
        dst = clock_name(path["to"].split(" ", 1)[-1])
        if src != dst or src not in period_ns:
            continue
        reported.add(src)
        total = sum(step["delay"] for step in path["path"])
        mine = worst.get(src)
        if mine is None or abs(mine - total) > 0.001:
            problems.append(f"{src}: nextpnr {total:.3f} ns, this analysis {mine}")
        checked += 1
    for clock in sorted(set(worst) - reported):
        problems.append(f"{clock}: endpoints found but no critical path in nextpnr's report")
    if problems or checked == 0:
        print("sdf_slack: the analysis does not match nextpnr's report:", "; ".join(problems) or "no same-clock path in the report", file=sys.stderr)
        return 1

    listed = [e for e in endpoints if e[0] < args.margin]
    groups = collections.OrderedDict()
    records = []
    for slack, clock, n, time in listed:
        path = trace(names, arrival, n, clock)
        start = path[0][0][0]
        end = names[n][0]
        key = (clock, base_name(start), base_name(end))
        route = sum(b[1] - a[1] for a, b in zip(path, path[1:]) if b[2] == "routing")
        longest = max(((b[1] - a[1], b[0][0]) for a, b in zip(path, path[1:]) if b[2] == "routing"), default=(0.0, ""))
        levels = sum(1 for step in path if step[2] == "logic")
        record = {"clock": clock, "slack": round(slack, 3), "delay": round(time, 3), "start": start,
                  "end": end, "end_port": names[n][1], "routing": round(route, 3), "levels": levels,
                  "longest_arc": round(longest[0], 3), "longest_arc_load": longest[1]}
        records.append(record)
        group = groups.setdefault(key, {"count": 0, "worst": record})
        group["count"] += 1

    failing = collections.Counter(e[1] for e in endpoints if e[0] < 0)
    with open(args.out_json, "w") as handle:
        json.dump({"endpoints": len(endpoints), "failing": dict(failing), "margin": args.margin,
                   "records": records}, handle, indent=1)

    lines = [f"Generated by `scripts/sdf_slack.py`{' from ' + args.title if args.title else ''}: setup slack of every "
             f"same-clock endpoint from nextpnr's SDF of the routed design. The worst path of every clock equals "
             f"nextpnr's critical path within 1 ps ({checked} clocks with endpoints, each compared).", ""]
    lines.append("| Clock | Endpoints | Failing | Within the margin |")
    lines.append("|---|---|---|---|")
    totals = collections.Counter(e[1] for e in endpoints)
    near = collections.Counter(e[1] for e in listed)
    for clock in sorted(totals):
        lines.append(f"| `{clock}` | {totals[clock]} | {failing.get(clock, 0)} | {near.get(clock, 0)} |")
    lines += ["", f"Endpoints with less than {args.margin:.2f} ns of slack, grouped by start and end register:", ""]
    lines.append("| Clock | Endpoints | Worst slack (ns) | Start | End | Logic levels | Routing (ns) | Longest arc (ns) |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for (clock, start, end), group in groups.items():
        worst_record = group["worst"]
        lines.append(f"| `{clock}` | {group['count']} | {worst_record['slack']:.3f} | `{start}` | `{end}` | "
                     f"{worst_record['levels']} | {worst_record['routing']:.2f} | {worst_record['longest_arc']:.2f} |")
    with open(args.out_md, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sdf_slack: {len(endpoints)} endpoints, failing {dict(failing)}, {len(groups)} groups within {args.margin} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
