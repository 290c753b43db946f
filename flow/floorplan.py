# region constraints for nextpnr-ecp5, run with --pre-place (static or heap placer only,
# the sa placer leaves constrained cells outside their region)

import csv
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PINMAP = os.path.join(ROOT, "constraints", "pinmap.csv")
IODB = os.environ.get("AWASH_IODB", "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")

# fabric tiles of the LFE5U-85F
LEFT, RIGHT, TOP, BOTTOM = 2, 124, 2, 93

# share of the fabric sites of a region that its own cells may fill, so that the
# placer still finds room where regions overlap
FABRIC_FILL = 0.85

PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")


def pin_spans(pinmap=PINMAP, iodb=IODB):
    """Tile column and row range and banks of each pin group of the pin table."""
    with open(iodb) as handle:
        database = json.load(handle)
    package = database["packages"]["CABGA756"]
    banks = {(m["row"], m["col"], m["pio"]): m.get("bank") for m in database["pio_metadata"]}
    edge = max(p["col"] for p in package.values()), max(p["row"] for p in package.values())
    spans = {}
    with open(pinmap, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["pin"] not in package:
                sys.exit(f"floorplan: pin {row['pin']} of {row['port']} is not a CABGA756 pin")
            pin = package[row["pin"]]
            x, y = pin["col"], pin["row"]
            span = spans.setdefault(row["group"], [x, y, x, y, set(), edge])
            span[0], span[1] = min(span[0], x), min(span[1], y)
            span[2], span[3] = max(span[2], x), max(span[3], y)
            span[4].add(banks[(y, x, pin["pio"])])
    return spans


def merge(*spans):
    return [min(s[0] for s in spans), min(s[1] for s in spans), max(s[2] for s in spans), max(s[3] for s in spans),
            set().union(*(s[4] for s in spans)), spans[0][5]]


def beside(span, depth, reach):
    """Fabric rectangle next to the edge that a pin group sits on, reaching past its ends."""
    x0, y0, x1, y1, _, (last_column, last_row) = span
    if x1 == 0:
        box = LEFT, y0 - reach, LEFT + depth, y1 + reach
    elif x0 == last_column:
        box = RIGHT - depth, y0 - reach, RIGHT, y1 + reach
    elif y1 == 0:
        box = x0 - reach, TOP, x1 + reach, TOP + depth
    elif y0 == last_row:
        box = x0 - reach, BOTTOM - depth, x1 + reach, BOTTOM
    else:
        sys.exit("floorplan: a pin group spans more than one edge")
    return max(LEFT, box[0]), max(TOP, box[1]), min(RIGHT, box[2]), min(BOTTOM, box[3])


def where(span):
    numbers = sorted(span[4])
    banks = "bank " + str(numbers[0]) if len(numbers) == 1 else "banks " + " and ".join(map(str, numbers))
    if span[0] == span[2]:
        return f"{banks} (rows {span[1]} to {span[3]})"
    return f"{banks} (columns {span[0]} to {span[2]})"


def regions(spans):
    """Name, cell name prefixes, x0, y0, x1, y1 (inclusive) and reason of every region."""
    adc = merge(spans["adc0"], spans["adc1"], spans["adc2"])
    halo, trigger, rgmii = spans["halo"], spans["trigger"], spans["rgmii"]
    unit = "u_core."
    return [
        ("adc", (unit + "u_adc_frontend.", unit + "u_tm_adc."), beside(adc, 18, 6),
         f"lane receivers beside the ADC pins in {where(adc)}"),
        # block RAM columns up to x 51 hold 22 sites in each of the four rows
        ("pedestal", (unit + "u_pedestal_baseline.", unit + "u_tm_ped."), (LEFT, TOP, 51, BOTTOM),
         "80 baseline tables in the left 22 block RAM sites of the four rows, next to the receivers"),
        # multiplier columns up to x 79 hold 34 sites in each of the three rows
        ("filter", (unit + "u_filter_bank.", unit + "u_tm_filter."), (LEFT, TOP, 79, BOTTOM),
         "100 multipliers in the left 34 sites of the three multiplier rows, fed from the pedestal unit"),
        ("calibration", (unit + "u_timing_calib.", unit + "u_tm_calib."), (60, TOP, 104, BOTTOM),
         "14 multipliers right of the filters, on the way to the gather crossbar"),
        ("gather", (unit + "u_gather_veto.", unit + "u_tm_gather."), beside(merge(halo, trigger), 52, 16),
         f"between the calibration groups and the links in {where(merge(halo, trigger))}"),
        ("halo", (unit + "u_halo_links.", unit + "u_tm_halo."), beside(halo, 28, 14),
         f"halo links beside their pins in {where(halo)}"),
        ("trigger", (unit + "u_trigger_out.", unit + "u_tm_trigger."), beside(trigger, 32, 14),
         f"trigger links beside their pins in {where(trigger)}"),
        # block RAM columns 53 to 102 of the lower three rows hold 66 sites
        ("readout", (unit + "u_readout.", unit + "u_tm_readout."), (53, 40, 104, BOTTOM),
         "35 block RAMs of the latency buffer and derandomizer in the lower middle, clear of the pedestal tables"),
        ("ethernet", ("u_eth.",), beside(rgmii, 28, 16), f"Ethernet port below the RGMII pins in {where(rgmii)}"),
        # the CLKDIVF and DCC of each side sit in row 46 of the edge
        ("proc_check", ("u_clocks.u_check_proc.",), (LEFT, 42, LEFT + 6, 50),
         "divider phase check beside its CLKDIVF, so that its CLKOS route matches the right side"),
        ("link_check", ("u_clocks.u_check_link.",), (RIGHT - 6, 42, RIGHT, 50),
         "divider phase check beside its CLKDIVF, where the placer put it in the runs without regions"),
    ]


# AWASH_REGIONS names the regions to apply, comma separated; all of them when unset
SELECTED = [name for name in os.environ.get("AWASH_REGIONS", "").split(",") if name]
REGIONS = [region for region in regions(pin_spans()) if not SELECTED or region[0] in SELECTED]


def region_of(name):
    for region in REGIONS:
        if name.startswith(region[1]):
            return region
    return None


def carry_votes(context):
    """Region of every carry cell that the packer renamed, by the nets of its whole chain."""
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    votes = {}
    for name, cell in context.cells:
        if not name.startswith("$nextpnr_CCU2C_"):
            continue
        parent.setdefault(name, name)
        for item in cell.ports:
            net = item.second.net
            if net is None:
                continue
            if item.first in ("FCI", "FCO"):
                parent.setdefault(net.name, net.name)
                parent[root(name)] = root(net.name)
            else:
                region = region_of(net.name)
                if region:
                    votes.setdefault(name, []).append(region[0])
    tally = {}
    for name, names in votes.items():
        chain = tally.setdefault(root(name), {})
        for region in names:
            chain[region] = chain.get(region, 0) + 1
    by_name = {region[0]: region for region in REGIONS}
    return {name: by_name[max(tally[root(name)], key=tally[root(name)].get)]
            for name in parent if name.startswith("$nextpnr_CCU2C_") and root(name) in tally}


def inside(region, x, y):
    x0, y0, x1, y1 = region[2]
    return x0 <= x <= x1 and y0 <= y <= y1


def apply(context):
    carries = carry_votes(context)
    sites = {region[0]: {} for region in REGIONS}
    for bel in context.getBels():
        kind = context.getBelType(bel)
        if kind not in PLACED_TYPES:
            continue
        loc = context.getBelLocation(bel)
        for region in REGIONS:
            if inside(region, loc.x, loc.y):
                sites[region[0]][kind] = sites[region[0]].get(kind, 0) + 1

    members = {region[0]: [] for region in REGIONS}
    for name, cell in context.cells:
        if cell.type not in PLACED_TYPES or cell.bel is not None:
            continue
        region = region_of(name) or carries.get(name)
        if region:
            members[region[0]].append((name, cell.type))

    errors = []
    for region in REGIONS:
        counts = {}
        for _, kind in members[region[0]]:
            counts[kind] = counts.get(kind, 0) + 1
        for kind, count in counts.items():
            room = sites[region[0]].get(kind, 0)
            limit = room if kind in ("DP16KD", "MULT18X18D") else int(room * FABRIC_FILL)
            if count > limit:
                errors.append(f"{region[0]}: {count} {kind} cells for {limit} usable sites")
        if not members[region[0]]:
            errors.append(f"{region[0]}: no cell matches {' or '.join(region[1])}")
    if errors:
        for line in errors:
            print(f"floorplan: {line}")
        sys.exit("floorplan: region constraints do not fit the design")

    for region in REGIONS:
        name, _, (x0, y0, x1, y1), reason = region
        context.createRectangularRegion(name, x0, y0, x1, y1)
        for cell, _ in members[name]:
            context.constrainCellToRegion(cell, name)
        print(f"floorplan: {name} x {x0} to {x1}, y {y0} to {y1}, {len(members[name])} cells, {reason}")


if "ctx" in globals():
    apply(ctx)
