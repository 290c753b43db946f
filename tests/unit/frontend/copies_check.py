#!/usr/bin/env python3
"""Checks that the per-group register copies of the front-end units survive synthesis as
separate flip-flops, in each unit synthesized alone or in the netlist of the whole image.
A copy that shares a flip-flop with another copy of its family was merged."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# family: (netname pattern, expected number of copies)
FAMILIES = {
    "adc_frontend": {
        "lane slot ring": (r"g_ring\[\d+\]\.ring_group", 5),
        "capture strobe": (r"g_ring\[\d+\]\.capture_now", 5),
        "reset stage": (r"rst_q|rst_lane", 2),
    },
    "pedestal_baseline": {
        "group slot ring": (r"g_ring\[\d+\]\.ring_group", 5),
        "control and update ring": (r"ring_control|ring_update", 2),
        "set select": (r"g_set_in\[\d+\]\.set_group", 5),
        "crossing input copy": (r"g_address\[\d+\]\.bcid_copy", 5),
        "register read address": (r"g_address\[\d+\]\.read_copy", 5),
        "group write address": (r"g_address\[\d+\]\.waddr_copy", 5),
        "group table read address": (r"g_address\[\d+\]\.raddr_copy", 5),
        "group table write address": (r"g_address\[\d+\]\.waddr2_copy", 5),
        "update shift": (r"g_unit\[\d+\]\.step_shift", 7),
    },
    "filter_bank": {
        "group slot ring": (r"g_ring\[\d+\]\.ring_group", 5),
        "channel slot ring": (r"g_channel_ring\[\d+\]\.ring_channel", 20),
        "coefficient read address": (r"g_coef_address\[\d+\]\.raddr_group", 5),
        "tap-4 coefficient read address": (r"g_coef_address\[\d+\]\.raddr_late_group", 5),
        "coefficient write address": (r"g_lut_write\[\d+\]\.waddr_group", 5),
        "coefficient write data": (r"g_lut_write\[\d+\]\.wdata_group", 5),
    },
}


def netlist_of(top):
    out = subprocess.run([sys.executable, str(ROOT / "scripts" / "flow.py"), "synth", "--top", top],
                         capture_output=True, text=True)
    if out.returncode != 0:
        sys.exit(f"copies_check: synthesis of {top} failed\n{out.stdout}{out.stderr}")
    match = re.search(r"synth: " + re.escape(top) + r" (?:written to (\S+)|up to date in (\S+))", out.stdout)
    if not match:
        sys.exit(f"copies_check: no netlist path in the synthesis output\n{out.stdout}")
    netlist = pathlib.Path(match.group(1) or pathlib.Path(match.group(2)) / f"{top}.json")
    if not netlist.exists():
        sys.exit(f"copies_check: netlist {netlist} missing")
    return netlist


# instance of each unit in the flattened image
INSTANCES = {
    "adc_frontend": "u_core.u_adc_frontend.",
    "pedestal_baseline": "u_core.u_pedestal_baseline.",
    "filter_bank": "u_core.u_filter_bank.",
}


def check(top, netlist, image=False):
    module = json.loads(netlist.read_text())["modules"].get("awash_top" if image else top)
    if module is None:
        print(f"FAIL {top}: module not in {netlist}")
        return False
    prefix = re.escape(INSTANCES[top]) if image else ""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (cell["type"], name)

    ok = True
    for family, (pattern, expected) in FAMILIES[top].items():
        copies = {name: net["bits"] for name, net in module["netnames"].items()
                  if re.fullmatch(prefix + f"(?:{pattern})", name)}
        owner = {}
        merged = set()
        bad = []
        for name, bits in sorted(copies.items()):
            for bit in bits:
                driver = drivers.get(bit)
                if driver is None or driver[0] != "TRELLIS_FF":
                    bad.append(f"{name} bit {bit} driven by {driver[0] if driver else 'nothing'}")
                    continue
                first = owner.setdefault(driver[1], name)
                if first != name:
                    merged.add((first, name))
        cells = {owner_cell for owner_cell in owner}
        if len(copies) != expected or bad or merged:
            ok = False
            detail = [f"{len(copies)} copies found, {expected} expected"] + bad[:3]
            detail += [f"{a} and {b} share a flip-flop" for a, b in sorted(merged)[:3]]
            print(f"FAIL {top} {family}: " + "; ".join(detail))
        else:
            print(f"ok   {top} {family}: {expected} copies, {len(cells)} flip-flops")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tops", nargs="*", default=sorted(FAMILIES))
    parser.add_argument("--netlist", type=pathlib.Path, help="check this netlist instead of synthesizing")
    parser.add_argument("--image", action="store_true",
                        help="the netlist is the flattened awash_top, synthesized unless --netlist is given")
    args = parser.parse_args()
    ok = True
    for top in args.tops:
        if top not in FAMILIES:
            sys.exit(f"copies_check: no copy list for {top}")
        if args.image:
            args.netlist = args.netlist or netlist_of("awash_top")
        ok &= check(top, args.netlist or netlist_of(top), args.image)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
