#!/usr/bin/env python3
"""Causes of long routes in a routed image, grouped by unit and kind of net.

Reads report.json, routed.json and arcs.json of one place-and-route folder.
The arc delays come from scripts/nextpnr_arcs.py after routing, and are read
back from routed.json when a run has none. The detailed net timings of
report.json are arrival times at each endpoint, not route delays.
"""

import argparse
import collections
import csv
import json
import pathlib
import os
import re
import subprocess
import sys

RESET = re.compile(r"(^|[._\[])(rst|reset|arst|srst)", re.IGNORECASE)
TIMING = re.compile(r"(^|\.)(tm|slot\w*|first\w*|crossing_end\w*|orbit\w*|bunch\w*|bx\w*)(\[|\.|_|$)")
ADDRESS_NAME = re.compile(r"(addr|ptr|index|channel)", re.IGNORECASE)
RAM_ADDRESS = re.compile(r"^(DP16KD:AD[AB]\d+|DPRAM:[ABCD]|DPRAM:WAD\d)$")
RAM_WRITE = re.compile(r"^(DP16KD:(DI[AB]\d+|WE[AB])|DPRAM:(WD|WRE)|TRELLIS_RAMW:\w+)$")
ARC_SCRIPT = pathlib.Path(__file__).resolve().parent / "nextpnr_arcs.py"
KINDS = ("reset", "timing broadcast", "table address", "table write", "enable", "inter-unit data", "unit logic")


class ReportError(Exception):
    pass


def unit_of(cell):
    parts = cell.split(".")
    if len(parts) == 1:
        return "top"
    if parts[0] == "u_core":
        return "u_core." + parts[1] if parts[1].startswith("u_") and len(parts) > 2 else "u_core"
    return parts[0]


def block_of(cell):
    unit = unit_of(cell)
    rest = cell[len(unit) + 1:].split(".") if unit != "top" else []
    if len(rest) > 1 and rest[0].startswith("u_"):
        return f"{unit}.{rest[0]}"
    return unit


def extract_arcs(folder, routed_settings):
    """Route delays of a run made without the arc script, from its routed JSON."""
    device = {"lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k", "lfe5um5g_85f": "--um5g-85k"}
    arch = routed_settings.get("arch.type", "")
    if arch not in device:
        raise ReportError(f"routed JSON names no known device ({arch!r})")
    cmd = ["nextpnr-ecp5", device[arch], "--package", routed_settings.get("arch.package", ""),
           "--speed", routed_settings.get("arch.speed", ""), "--json", str(folder / "routed.json"),
           "--run", str(ARC_SCRIPT)]
    log = folder / "arcs.log"
    with open(log, "w") as handle:
        res = subprocess.run(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                             env={**os.environ, "AWASH_ARCS": str(folder / "arcs.json")})
    if res.returncode != 0 or not (folder / "arcs.json").exists():
        raise ReportError(f"route delays could not be read back, see {log}")


def load_run(folder):
    folder = pathlib.Path(folder).resolve()
    report_path, routed_path = folder / "report.json", folder / "routed.json"
    for path in (report_path, routed_path):
        if not path.exists():
            raise ReportError(f"{path} is missing")
    report = json.loads(report_path.read_text())
    for key in ("fmax", "critical_paths"):
        if key not in report:
            raise ReportError(f"{report_path} has no {key} section")
    routed = json.loads(routed_path.read_text())
    modules = routed.get("modules", {})
    tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
    if len(tops) != 1:
        raise ReportError(f"{routed_path} has no single top module")
    if not (folder / "arcs.json").exists():
        extract_arcs(folder, tops[0].get("settings", {}))
    arcs = json.loads((folder / "arcs.json").read_text())
    if not arcs:
        raise ReportError(f"{folder / 'arcs.json'} lists no nets")
    return report, tops[0], arcs


def netlist(top):
    """Cell types, net pips and clock networks of the routed netlist."""
    types = {}
    for name, cell in top["cells"].items():
        mode = cell.get("parameters", {}).get("MODE", "")
        types[name] = "DPRAM" if cell["type"] == "TRELLIS_COMB" and mode == "DPRAM" else cell["type"]
    nets = {}
    for name, info in top["netnames"].items():
        attributes = info.get("attributes", {})
        fields = attributes.get("ROUTING", "").split(";")
        nets[name] = {
            "pips": sum(1 for i in range(1, len(fields), 3) if fields[i]),
            "global": bool(attributes.get("ECP5_IS_GLOBAL")) or name.startswith("$glbnet$"),
        }
    return types, nets


def classify(name, driver, loads):
    driver_cell = driver[0] if driver else name
    if not loads:
        return "unit logic"
    ports = collections.Counter()
    for _, cell_type, port in loads:
        ports[f"{cell_type}:{port}"] += 1
    total = sum(ports.values())

    def share(test):
        return sum(n for key, n in ports.items() if test(key)) / total

    if RESET.search(name) or share(lambda k: k.endswith(":LSR") or k.endswith(":RSTA") or k.endswith(":RSTB")) > 0.5:
        return "reset"
    address = share(lambda k: bool(RAM_ADDRESS.match(k)))
    if address > 0.5:
        return "table address"
    if address + share(lambda k: bool(RAM_WRITE.match(k))) > 0.5:
        return "table address" if ADDRESS_NAME.search(name) else "table write"
    if TIMING.search(name) or TIMING.search(driver_cell) or unit_of(driver_cell) == "u_core.u_proc_timing":
        return "timing broadcast"
    if share(lambda k: k.endswith(":CE") or k.endswith(":CEA") or k.endswith(":CEB")) > 0.5:
        return "enable"
    own = unit_of(driver_cell)
    if sum(1 for cell, _, _ in loads if unit_of(cell) != own) / len(loads) > 0.5:
        return "inter-unit data"
    return "unit logic"


def clock_name(event):
    return event.replace("posedge ", "").replace("negedge ", "~").replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def analyse(report, top, arcs, fanout=200, long_ns=4.0, medium_ns=2.0):
    types, nets = netlist(top)
    launch = {}
    for entry in report.get("detailed_net_timings", []):
        launch[entry["net"]] = clock_name(entry["event"])

    rows = {}
    for name, arc in arcs.items():
        users = arc["users"]
        delays = [user[2] for user in users]
        worst = max(delays, default=0.0)
        if len(users) <= fanout and worst <= medium_ns:
            continue
        driver_cell, driver_port = arc["driver"]
        driver = (driver_cell, types.get(driver_cell, ""), driver_port)
        loads = [(cell, types.get(cell, ""), port) for cell, port, _ in users]
        info = nets.get(name, {"pips": 0, "global": False})
        if info["global"]:
            kind = "global clock"
        elif driver[1] in ("VCC", "GND") or name.startswith("$PACKER_"):
            kind = "constant"
        else:
            kind = classify(name, driver, loads)
        rows[name] = {
            "net": name,
            "unit": unit_of(driver_cell),
            "block": block_of(driver_cell),
            "kind": kind,
            "clock": launch.get(name, ""),
            "loads": len(users),
            "load_units": len({unit_of(cell) for cell, _, _ in loads}),
            "worst": worst,
            "arcs_long": sum(1 for d in delays if d > long_ns),
            "arcs_medium": sum(1 for d in delays if medium_ns < d <= long_ns),
            "pips": info["pips"],
        }

    paths = []
    for path in report["critical_paths"]:
        steps = path["path"]
        routes = [s for s in steps if s["type"] == "routing"]
        routing = sum(s["delay"] for s in routes)
        longest = max(routes, key=lambda s: s["delay"]) if routes else None
        net = longest["net"] if longest else ""
        paths.append({
            "from": clock_name(path["from"]),
            "to": clock_name(path["to"]),
            "total": sum(s["delay"] for s in steps),
            "routing": routing,
            "start": steps[0]["from"]["cell"] if steps else "",
            "end": steps[-1]["to"]["cell"] if steps else "",
            "net": net,
            "net_delay": longest["delay"] if longest else 0.0,
            "kind": rows[net]["kind"] if net in rows else path_kind(net, arcs, types),
        })
    total_pips = sum(info["pips"] for info in nets.values() if not info["global"])
    return rows, paths, total_pips


def path_kind(net, arcs, types):
    if net not in arcs:
        return "unknown"
    cell, port = arcs[net]["driver"]
    return classify(net, (cell, types.get(cell, ""), port),
                    [(c, types.get(c, ""), p) for c, p, _ in arcs[net]["users"]])


def groups(rows):
    table = collections.defaultdict(lambda: {"long_nets": 0, "long_arcs": 0, "medium_nets": 0, "medium_arcs": 0,
                                             "worst": 0.0, "net": "", "fanout": 0})
    for row in rows.values():
        if row["kind"] in ("constant", "global clock"):
            continue
        entry = table[(row["unit"], row["kind"])]
        if row["arcs_long"]:
            entry["long_nets"] += 1
            entry["long_arcs"] += row["arcs_long"]
        elif row["arcs_medium"]:
            entry["medium_nets"] += 1
        entry["medium_arcs"] += row["arcs_medium"]
        if row["loads"] > 200:
            entry["fanout"] += 1
        if row["worst"] > entry["worst"]:
            entry["worst"], entry["net"] = row["worst"], row["net"]
    return table


def markdown(rows, paths, total_pips, fmax, source, fanout, long_ns, medium_ns):
    out = []
    clocks = ", ".join(f"`{k.replace('$glbnet$', '').replace('$TRELLIS_IO_IN', '')}` {v['achieved']:.2f}/"
                       f"{v['constraint']:.2f}" for k, v in sorted(fmax.items()))
    out.append(f"Generated by `scripts/route_report.py` from `{source}`. Achieved over constraint, MHz: {clocks}. "
               f"Routed pips outside the clock networks: {total_pips:,}.")
    out.append("")

    out.append("## Causes")
    out.append("")
    out.append(f"Route delays are those of the router's delay model for each driver-to-load arc. A net is counted once, in the "
               f"band of its worst arc. Arcs of {medium_ns:g} to {long_ns:g} ns are counted on every net. Constant "
               f"nets and the clock networks are untimed and are listed only under fanout.")
    out.append("")
    out.append(f"| Unit | Kind | Nets > {long_ns:g} ns | Arcs > {long_ns:g} ns | Nets {medium_ns:g} to {long_ns:g} ns "
               f"| Arcs {medium_ns:g} to {long_ns:g} ns | Nets > {fanout} loads | Worst arc (ns) | Worst net |")
    out.append("|---|---|---|---|---|---|---|---|---|")
    table = groups(rows)
    quiet = 0
    for (unit, kind), entry in sorted(table.items(), key=lambda kv: (-kv[1]["long_arcs"], -kv[1]["medium_arcs"])):
        if not entry["long_arcs"] and entry["medium_arcs"] < 100 and not entry["fanout"]:
            quiet += 1
            continue
        out.append(f"| `{unit}` | {kind} | {entry['long_nets']} | {entry['long_arcs']} | {entry['medium_nets']} "
                   f"| {entry['medium_arcs']} | {entry['fanout']} | {entry['worst']:.2f} | `{entry['net']}` |")
    totals = [sum(e[k] for e in table.values()) for k in ("long_nets", "long_arcs", "medium_nets", "medium_arcs",
                                                           "fanout")]
    out.append(f"| all | | {totals[0]} | {totals[1]} | {totals[2]} | {totals[3]} | {totals[4]} | | |")
    out.append("")
    if quiet:
        out.append(f"{quiet} further groups have no arc over {long_ns:g} ns and fewer than 100 arcs of "
                   f"{medium_ns:g} to {long_ns:g} ns. They are counted in the last row and listed in causes.csv.")
        out.append("")

    kinds = collections.Counter()
    for row in rows.values():
        if row["kind"] not in ("constant", "global clock"):
            kinds[row["kind"]] += row["arcs_long"]
    out.append(f"| Kind | Arcs > {long_ns:g} ns |")
    out.append("|---|---|")
    for kind, count in kinds.most_common():
        out.append(f"| {kind} | {count} |")
    out.append("")

    out.append(f"## Nets with more than {fanout} loads")
    out.append("")
    out.append("| Net | Loads | Units loaded | Clock | Kind | Worst arc (ns) | Arcs > "
               f"{long_ns:g} ns | Pips |")
    out.append("|---|---|---|---|---|---|---|---|")
    for row in sorted((r for r in rows.values() if r["loads"] > fanout), key=lambda r: -r["loads"]):
        out.append(f"| `{row['net']}` | {row['loads']} | {row['load_units']} | {row['clock']} | {row['kind']} "
                   f"| {row['worst']:.2f} | {row['arcs_long']} | {row['pips']} |".replace("|  |", "| - |"))
    out.append("")

    out.append("## Longest net arcs")
    out.append("")
    out.append("Bits of one bus are shown as one row.")
    out.append("")
    out.append("| Net | Bits | Block | Kind | Clock | Loads per bit | Worst arc (ns) |")
    out.append("|---|---|---|---|---|---|---|")
    buses = {}
    for row in rows.values():
        if row["kind"] in ("constant", "global clock"):
            continue
        bus = re.sub(r"\[\d+\]$", "[*]", row["net"])
        if bus not in buses or row["worst"] > buses[bus]["worst"]:
            buses[bus] = {**row, "bits": buses.get(bus, {}).get("bits", 0)}
        buses[bus]["bits"] += 1
    for bus, row in sorted(buses.items(), key=lambda kv: -kv[1]["worst"])[:25]:
        out.append(f"| `{bus}` | {row['bits']} | `{row['block']}` | {row['kind']} | {row['clock'] or '-'} "
                   f"| {row['loads']} | {row['worst']:.2f} |")
    out.append("")

    out.append("## Critical paths")
    out.append("")
    out.append(f"| From | To | Delay (ns) | Routing (ns) | Band | Longest net | Net (ns) | Kind |")
    out.append("|---|---|---|---|---|---|---|---|")
    for path in sorted(paths, key=lambda p: -p["routing"]):
        band = f"> {long_ns:g}" if path["routing"] > long_ns else (
            f"{medium_ns:g} to {long_ns:g}" if path["routing"] > medium_ns else f"<= {medium_ns:g}")
        out.append(f"| {path['from']} | {path['to']} | {path['total']:.2f} | {path['routing']:.2f} | {band} "
                   f"| `{path['net']}` | {path['net_delay']:.2f} | {path['kind']} |")
    out.append("")
    return "\n".join(out)


def write_csv(rows, path):
    fields = ["net", "unit", "block", "kind", "clock", "loads", "load_units", "worst", "arcs_long", "arcs_medium",
              "pips"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for row in sorted(rows.values(), key=lambda r: -r["worst"]):
            writer.writerow({k: (f"{row[k]:.3f}" if k == "worst" else row[k]) for k in fields})


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="place-and-route folder with report.json and routed.json")
    parser.add_argument("--out", help="markdown file, default causes.md in the run folder")
    parser.add_argument("--csv", help="every listed net, default causes.csv in the run folder")
    parser.add_argument("--fanout", type=int, default=200)
    parser.add_argument("--long", type=float, default=4.0)
    parser.add_argument("--medium", type=float, default=2.0)
    parser.add_argument("--source", help="run name written into the markdown")
    args = parser.parse_args(argv)

    run = pathlib.Path(args.run)
    summary = run / "causes.json"
    summary.unlink(missing_ok=True)
    try:
        report, top, arcs = load_run(args.run)
    except (ReportError, json.JSONDecodeError) as exc:
        print(f"route_report: {exc}", file=sys.stderr)
        return 1
    rows, paths, total_pips = analyse(report, top, arcs, args.fanout, args.long, args.medium)
    text = markdown(rows, paths, total_pips, report["fmax"], args.source or run.name, args.fanout, args.long,
                    args.medium)
    pathlib.Path(args.out or run / "causes.md").write_text(text)
    write_csv(rows, args.csv or run / "causes.csv")
    ranked = sorted(groups(rows).items(), key=lambda kv: (-kv[1]["long_arcs"], -kv[1]["medium_arcs"]))
    summary.write_text(json.dumps({
        "paths": paths,
        "groups": [{"unit": unit, "kind": kind, **entry} for (unit, kind), entry in ranked],
    }, indent=1))
    print(f"route_report: {sum(1 for r in rows.values() if r['arcs_long'])} nets with arcs over {args.long:g} ns, "
          f"{sum(1 for r in rows.values() if r['loads'] > args.fanout)} over {args.fanout} loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
