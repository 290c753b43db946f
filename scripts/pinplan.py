#!/usr/bin/env python3
"""Check the pin map of awash_top against the device database and write the LPF and the pin table."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "CABGA756"
DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

# board supply of every bank that carries a pin
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5}

IO_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVDS": 2.5}
DIRECTIONS = {"in", "out", "inout"}
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}
TERMINATION_BANKS = {2, 3, 6, 7}
PARTNER = {"A": "B", "C": "D"}

CLOCK_FUNCTIONS = {
    "gpll_left": re.compile(r"^(ULC|LLC)_GPLL\dT_IN$"),
    "pclk": re.compile(r"^PCLKT\d_\d$"),
}

# clock ports and their frequencies in MHz from the specification
PORT_FREQUENCIES = {"bunch_clk_p": 40.079, "rgmii_rxc": 125.0, "osc_125": 125.0}

# nets inside awash_top; nextpnr would derive clk_link from the holdover side of the bridge
NET_FREQUENCIES = {"clk_proc": "120.24", "clk_link": "120.24"}

COLUMNS = ["port", "pin", "pin_n", "direction", "io_type", "termination", "clock", "frequency_mhz", "group"]


class PinError(Exception):
    pass


def load_package(iodb_path):
    data = json.loads(Path(iodb_path).read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        key = (loc["row"], loc["col"], loc["pio"])
        info = meta.get(key, {})
        pins[name] = {
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "bank": info.get("bank"),
            "function": info.get("function", ""),
            "dqs": info.get("dqs", ""),
        }
    return pins


def top_ports(top_path):
    """Bit-level port names of the top module, from its ANSI port list."""
    text = Path(top_path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"#\s*\((?:[^()]|\([^()]*\))*\)", "", text, count=1)
    match = re.search(r"\bmodule\s+awash_top\b[^(]*\((.*?)\);", text, flags=re.S)
    if not match:
        raise PinError(f"{top_path}: no port list of module awash_top found")
    ports = {}
    direction = None
    for item in match.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        decl = re.match(r"^(?:(input|output|inout)\b)?\s*(?:wire|logic|reg|tri)?\s*(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)$", item)
        if not decl:
            raise PinError(f"{top_path}: cannot read port declaration '{item}'")
        if decl.group(1):
            direction = decl.group(1)
        if direction is None:
            raise PinError(f"{top_path}: port '{decl.group(4)}' has no direction")
        name = decl.group(4)
        if decl.group(2) is not None:
            high, low = int(decl.group(2)), int(decl.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_pinmap(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            raise PinError(f"{path}: header must be {','.join(COLUMNS)}")
        return [dict(row, line=number) for number, row in enumerate(reader, start=2)]


def check(rows, pins, ports):
    where = lambda row: f"line {row['line']} ({row['port']})"
    used = {}
    bank_io = {}
    seen_ports = set()

    for row in rows:
        port = row["port"]
        if port in seen_ports:
            raise PinError(f"{where(row)}: port listed twice")
        seen_ports.add(port)
        if row["direction"] not in DIRECTIONS:
            raise PinError(f"{where(row)}: direction '{row['direction']}' is not one of in, out, inout")
        if row["io_type"] not in IO_VCCIO:
            raise PinError(f"{where(row)}: I/O standard '{row['io_type']}' is not known")
        differential = row["io_type"] == "LVDS"
        if differential and not row["pin_n"]:
            raise PinError(f"{where(row)}: LVDS needs both pins of the pair")
        if not differential and row["pin_n"]:
            raise PinError(f"{where(row)}: a single-ended port has one pin")

        for name in [row["pin"]] + ([row["pin_n"]] if row["pin_n"] else []):
            if name not in pins:
                raise PinError(f"{where(row)}: pin {name} is not a user I/O of the {PACKAGE} package")
            if name in used:
                raise PinError(f"{where(row)}: pin {name} already used by {used[name]}")
            used[name] = port

        site = pins[row["pin"]]
        bank = site["bank"]
        if differential:
            partner = pins[row["pin_n"]]
            if (site["pio"] not in PARTNER or partner["pio"] != PARTNER[site["pio"]]
                    or (partner["row"], partner["col"]) != (site["row"], site["col"])):
                raise PinError(f"{where(row)}: {row['pin_n']} is not the complement of {row['pin']}")

        vccio = IO_VCCIO[row["io_type"]]
        if bank not in BANK_VCCIO:
            raise PinError(f"{where(row)}: bank {bank} of pin {row['pin']} has no supply on this board")
        if BANK_VCCIO[bank] != vccio:
            raise PinError(f"{where(row)}: {row['io_type']} needs {vccio} V but bank {bank} runs at {BANK_VCCIO[bank]} V")
        other = bank_io.setdefault(bank, (vccio, port))
        if other[0] != vccio:
            raise PinError(f"{where(row)}: bank {bank} voltage conflict with {other[1]}")

        if differential and row["direction"] != "in":
            if bank not in LVDS_OUTPUT_BANKS or site["pio"] != "A":
                raise PinError(f"{where(row)}: LVDS output on {row['pin']} (bank {bank}, PIO {site['pio']}) "
                               f"is not on an A/B pair of banks 2, 3, 6 or 7")
        # the board carries no termination resistors, so every LVDS input needs the on-chip one
        if differential and row["direction"] == "in" and row["termination"] != "100":
            raise PinError(f"{where(row)}: LVDS input without the on-chip 100 ohm termination")
        if row["termination"]:
            if row["termination"] != "100" or not differential or row["direction"] != "in":
                raise PinError(f"{where(row)}: termination 100 is only for LVDS inputs")
            if bank not in TERMINATION_BANKS:
                raise PinError(f"{where(row)}: no on-chip differential termination in bank {bank}")

        if row["clock"]:
            rule = CLOCK_FUNCTIONS.get(row["clock"])
            if rule is None:
                raise PinError(f"{where(row)}: clock function '{row['clock']}' is not known")
            if not rule.match(site["function"]):
                raise PinError(f"{where(row)}: clock on {row['pin']} needs a {row['clock']} pin, "
                               f"the pin function is '{site['function'] or 'none'}'")
            try:
                freq = float(row["frequency_mhz"])
            except ValueError:
                raise PinError(f"{where(row)}: clock needs frequency_mhz") from None
            want = PORT_FREQUENCIES.get(row["port"])
            if want is None:
                raise PinError(f"{where(row)}: clock port has no specified frequency")
            if abs(freq - want) > want * 1e-4:
                raise PinError(f"{where(row)}: clock frequency {freq} MHz differs from the specified {want} MHz")
        elif row["frequency_mhz"]:
            raise PinError(f"{where(row)}: frequency given for a port that is not a clock")

    missing = sorted(set(ports) - seen_ports)
    if missing:
        raise PinError(f"ports of awash_top with no pin: {', '.join(missing)}")
    extra = sorted(seen_ports - set(ports))
    if extra:
        raise PinError(f"pin map lists ports that awash_top does not have: {', '.join(extra)}")
    for row in rows:
        if ports[row["port"]] != {"in": "input", "out": "output", "inout": "inout"}[row["direction"]]:
            raise PinError(f"{where(row)}: direction differs from awash_top ({ports[row['port']]})")


def write_lpf(rows, path):
    lines = ["# generated by scripts/pinplan.py from constraints/pinmap.csv, do not edit", ""]
    groups = []
    for row in rows:
        if row["group"] not in groups:
            groups.append(row["group"])
    lines.append("# clocks")
    for row in rows:
        if row["clock"]:
            lines.append(f'FREQUENCY PORT "{row["port"]}" {row["frequency_mhz"]} MHz;')
    for net, frequency in NET_FREQUENCIES.items():
        lines.append(f'FREQUENCY NET "{net}" {frequency} MHz;')
    for group in groups:
        lines += ["", f"# {group}"]
        for row in rows:
            if row["group"] != group:
                continue
            options = [f"IO_TYPE={row['io_type']}"]
            if row["termination"]:
                options.append(f"DIFFRESISTOR={row['termination']}")
            lines.append(f'LOCATE COMP "{row["port"]}" SITE "{row["pin"]}";')
            lines.append(f'IOBUF PORT "{row["port"]}" {" ".join(options)};')
    Path(path).write_text("\n".join(lines) + "\n")


def write_table(rows, pins, path):
    header = ["Port", "Pin", "Complement", "Bank", "Function", "Standard", "Termination", "Direction"]
    body = []
    for row in rows:
        site = pins[row["pin"]]
        body.append([
            f"``{row['port']}``",
            row["pin"],
            row["pin_n"] or "",
            str(site["bank"]),
            site["function"] or site["dqs"] or "",
            row["io_type"],
            f"{row['termination']} ohm" if row["termination"] else "none",
            row["direction"],
        ])
    lines = [".. generated by scripts/pinplan.py from constraints/pinmap.csv, do not edit", "",
             ".. list-table::", "   :header-rows: 1", ""]
    for line in [header] + body:
        lines.append(f"   * - {line[0]}")
        lines += [f"     - {cell}" for cell in line[1:]]
    Path(path).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pinmap", default=ROOT / "constraints/pinmap.csv")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--top", default=ROOT / "rtl/top/awash_top.sv")
    parser.add_argument("--lpf", default=ROOT / "constraints/awash_top.lpf")
    parser.add_argument("--table", default=ROOT / "doc/pins_table.rst")
    parser.add_argument("--check-only", action="store_true", help="check, write nothing")
    args = parser.parse_args(argv)
    try:
        pins = load_package(args.iodb)
        rows = read_pinmap(args.pinmap)
        ports = top_ports(args.top)
        check(rows, pins, ports)
    except (PinError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"pinplan: error: {error}", file=sys.stderr)
        return 1
    if not args.check_only:
        write_lpf(rows, args.lpf)
        write_table(rows, pins, args.table)
    print(f"pinplan: {len(rows)} ports, {sum(2 if r['pin_n'] else 1 for r in rows)} pins checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
