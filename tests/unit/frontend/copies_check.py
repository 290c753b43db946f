#!/usr/bin/env python3
"""Checks that the per-group register copies of the front-end units, the calibration groups, the
readout builder and the Ethernet port survive synthesis as separate flip-flops, in each unit
synthesized alone or in the netlist of the whole image, and with --image also the timing and
register request copies
of the core.
A copy that shares a flip-flop with another copy of its family was merged. A copy of a family
of equal copies that drives no load, or more than twice the loads of another copy of its
family, has had its loads taken over by another register of the same function, which
synthesis may do across units; that fails too.
Some copies have no name in the netlist, because synthesis folds them into the read port of a
LUT RAM and builds them again. For those, every flip-flop that reaches the operand pins of one
cell of a family through LUTs alone must reach no other cell of that family."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]

# family: (netname pattern, expected number of copies[, UNEQUAL]); the copies of a family
# are meant to carry equal loads unless it is marked UNEQUAL (units of two and three
# channels, resets and timing copies of different units, register blocks of different size)
UNEQUAL = "unequal"

FAMILIES = {
    "adc_frontend": {
        "lane slot ring": (r"g_ring\[\d+\]\.ring_group", 5),
        "capture strobe": (r"g_ring\[\d+\]\.capture_now", 5),
        "reset stage": (r"rst_q|rst_lane|rst_monitor|rst_regs", 4, UNEQUAL),
    },
    "pedestal_baseline": {
        "group slot ring": (r"g_ring\[\d+\]\.ring_group", 4),
        "channel slot ring": (r"g_channel_ring\[\d+\]\.ring_channel", 20),
        "update unit slot ring": (r"g_unit\[\d+\]\.ring_unit", 8, UNEQUAL),
        "control ring": (r"ring_control", 1, UNEQUAL),
        "set select": (r"g_set_in\[\d+\]\.set_group", 4),
        # the address multiplexer after it may be shared by the two half copies of a group or not
        "crossing input copy": (r"g_address\[\d+\]\.bcid_copy", 4, UNEQUAL),
        "register read address": (r"g_address\[\d+\]\.read_copy", 4),
        "group write address": (r"g_address\[\d+\]\.waddr_copy", 4),
        "group table read address": (r"g_address\[\d+\]\.g_half_address\[\d+\]\.raddr_copy", 8),
        "group table write address": (r"g_address\[\d+\]\.g_half_address\[\d+\]\.waddr2_copy", 8),
        "update shift": (r"g_unit\[\d+\]\.step_shift", 8, UNEQUAL),
        "group pedestal write": (r"g_pedestal_write\[\d+\]\.write_group", 4),
        "group pedestal copy": (r"g_pedestal_write\[\d+\]\.copy_group", 4),
        "group saturation code": (r"g_sat_code\[\d+\]\.sat_code_copy", 4),
    },
    "filter_bank": {
        "channel slot ring": (r"g_channel_ring\[\d+\]\.ring_channel", 20),
        "channel slot marker": (r"g_channel_ring\[\d+\]\.mark_channel", 20),
        "coefficient read address": (r"g_coef_address\[\d+\]\.raddr_channel", 20),
        "tap-4 coefficient read address": (r"g_coef_address\[\d+\]\.raddr_late_channel", 20),
        "channel write strobe": (r"g_write_strobe\[\d+\]\.we_channel", 20),
        "coefficient write address": (r"g_lut_write\[\d+\]\.waddr_group", 5),
        "coefficient write data": (r"g_lut_write\[\d+\]\.wdata_group", 5),
        "channel coefficient write address": (r"g_channel\[\d+\]\.waddr_channel", 20),
        "channel coefficient write data": (r"g_channel\[\d+\]\.wdata_channel", 20),
    },
    "eth_port": {
        # the frame choice, one copy per group of frame fields of the transmitter
        "frame field load": (r"u_tx_builder\.load_(?:dst_mac|src_mac|dst_ip|src_ip|ports|lengths)", 6, UNEQUAL),
    },
    "timing_calib": {
        # the set lines of the groups and of the scalars start from the same input
        "set line start": (r"g_group\[\d+\]\.u_group\.set_in|set_line", 8, UNEQUAL),
    },
    "gather_veto": {
        # the threshold and ratio of the crossing, one copy per veto unit
        "unit veto threshold": (r"g_unit\[\d+\]\.veto_threshold", 7),
        "unit isolation ratio": (r"g_unit\[\d+\]\.iso_ratio", 7),
    },
    "readout": {
        # one code and one flag ring per group, each as long as the crystals up to its group
        "builder word select": (r"u_builder\.g_select\[\d+\]\.(?:code|flag)_select", 8, UNEQUAL),
    },
}

# family: (cell pattern, operand pin pattern, expected number of owners); the first group of
# the cell pattern names the owner of a cell, and no flip-flop may reach the operand pins of
# cells of two owners through LUTs alone
OPERAND_FAMILIES = {
    "timing_calib": {
        "ratio operand of each group": (r"(g_group\[\d+\]\.u_group\.g_mult\[1\]\.u_mult)", r"A\d+", 7),
        "gain table read address of each group": (r"(g_group\[\d+\])\.u_group\.gain_table\..*", r"RAD", 7),
    },
}

# copies in the core around the units, checked in the netlist of the whole image only
IMAGE_FAMILIES = {
    "awash_core": {
        # the readout takes no slot from its copy
        "timing copy slot": (r"u_tm_[a-z]+\.g_stage\[\d+\]\.slot_q", 7, UNEQUAL),
        "register request per block": (r"u_reg_decode\.g_block\[\d+\]\.request", 10, UNEQUAL),
        "register answer pick per block": (r"u_reg_decode\.g_block\[\d+\]\.picked", 10),
        # the reset tree, one synchronizer per unit of the core
        "unit reset synchronizer": (r"g_reset\[\d+\]\.u_reset\.rst_out", 11, UNEQUAL),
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
    "timing_calib": "u_core.u_timing_calib.",
    "gather_veto": "u_core.u_gather_veto.",
    "readout": "u_core.u_readout.",
    "eth_port": "u_eth.",
    "awash_core": "u_core.",
}


def operand_sources(module, drivers, pins):
    """Flip-flops that reach the given operand pins through LUT4 cells alone."""
    found = set()
    seen = set()
    todo = [bit for pin in pins for bit in pin if not isinstance(bit, str)]
    while todo:
        bit = todo.pop()
        if bit in seen:
            continue
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None:
            continue
        kind, name = driver
        if kind == "TRELLIS_FF":
            found.add(name)
        elif kind == "LUT4":
            for port in "ABCD":
                todo += [b for b in module["cells"][name]["connections"].get(port, []) if not isinstance(b, str)]
    return found


def check_operands(top, module, drivers, prefix):
    ok = True
    for family, (cell_pattern, pin_pattern, expected) in OPERAND_FAMILIES.get(top, {}).items():
        sources = {}
        for name, cell in module["cells"].items():
            match = re.fullmatch(prefix + f"(?:{cell_pattern})", name)
            if match:
                pins = [bits for port, bits in cell["connections"].items() if re.fullmatch(pin_pattern, port)]
                sources.setdefault(match.group(1), set()).update(operand_sources(module, drivers, pins))
        reach = {}
        for name, flops in sources.items():
            for flop in flops:
                reach.setdefault(flop, []).append(name)
        shared = sorted((flop, cells) for flop, cells in reach.items() if len(cells) > 1)
        if len(sources) != expected or shared:
            ok = False
            detail = [f"{len(sources)} owners found, {expected} expected"]
            detail += [f"{flop} reaches {len(cells)} owners" for flop, cells in shared[:3]]
            print(f"FAIL {top} {family}: " + "; ".join(detail))
        else:
            print(f"ok   {top} {family}: {expected} owners, {len(reach)} flip-flops, none shared")
    return ok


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

    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1

    ok = True
    for family, rule in {**FAMILIES, **IMAGE_FAMILIES}[top].items():
        pattern, expected = rule[0], rule[1]
        equal = UNEQUAL not in rule[2:]
        copies = {name: net["bits"] for name, net in module["netnames"].items()
                  if re.fullmatch(prefix + f"(?:{pattern})", name)}
        owner = {}
        merged = set()
        bad = []
        live = set()
        removed = 0
        for name, bits in sorted(copies.items()):
            for bit in bits:
                # a bit that no unit reads is removed and left undriven or constant
                if isinstance(bit, str):
                    removed += 1
                    continue
                driver = drivers.get(bit)
                if driver is None or driver[0] != "TRELLIS_FF":
                    bad.append(f"{name} bit {bit} driven by {driver[0] if driver else 'nothing'}")
                    continue
                live.add(name)
                first = owner.setdefault(driver[1], name)
                if first != name:
                    merged.add((first, name))
        cells = {owner_cell for owner_cell in owner}
        load = {name: sum(loads.get(bit, 0) for bit in copies[name] if not isinstance(bit, str))
                for name in live}
        uneven = []
        if equal and load:
            low, high = min(load.values()), max(load.values())
            if low == 0 or high > 2 * low:
                uneven = [f"loads per copy from {low} to {high}: "
                          + ", ".join(f"{name} {count}" for name, count in sorted(load.items(), key=lambda x: -x[1])[:3])]
        if len(live) != expected or bad or merged or uneven:
            ok = False
            detail = [f"{len(live)} copies with flip-flops found, {expected} expected"] + bad[:3]
            detail += [f"{a} and {b} share a flip-flop" for a, b in sorted(merged)[:3]]
            detail += uneven
            print(f"FAIL {top} {family}: " + "; ".join(detail))
        else:
            spread = f", {min(load.values())} to {max(load.values())} loads each" if load else ""
            print(f"ok   {top} {family}: {expected} copies, {len(cells)} flip-flops{spread}"
                  + (f", {removed} unused bits removed" if removed else ""))
    return check_operands(top, module, drivers, prefix) and ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tops", nargs="*")
    parser.add_argument("--netlist", type=pathlib.Path, help="check this netlist instead of synthesizing")
    parser.add_argument("--image", action="store_true",
                        help="the netlist is the flattened awash_top, synthesized unless --netlist is given")
    args = parser.parse_args()
    ok = True
    tops = args.tops or sorted(FAMILIES) + (sorted(IMAGE_FAMILIES) if args.image else [])
    for top in tops:
        if top not in FAMILIES and not (args.image and top in IMAGE_FAMILIES):
            sys.exit(f"copies_check: no copy list for {top}" + (" alone" if top in IMAGE_FAMILIES else ""))
        if args.image:
            args.netlist = args.netlist or netlist_of("awash_top")
        ok &= check(top, args.netlist or netlist_of(top), args.image)
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
