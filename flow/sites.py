# fixed block RAM, multiplier and register sites for nextpnr-ecp5, run with --pre-place before any placer

import re
import sys

# block RAM row of each pedestal group, nearest to the mean pin row of its five ADC lanes
# (groups 0 to 2 at rows 49, 57 and 66 of the left edge, group 3 at rows 41 to 71)
PEDESTAL_ROWS = (46, 70, 82, 22)
GROUP_SIZE = 5
TABLES_PER_CHANNEL = 4

# divider phase samples beside their CLKDIVF (left X0/Y46, right X126/Y46), so that the CLKOS
# route to each stays inside the window of the clocks document, section divider phase check
SAMPLES = {
    "u_clocks.u_check_proc.sample_main": "X2/Y45/SLICEA.FF0",
    "u_clocks.u_check_link.sample_main": "X124/Y45/SLICEA.FF0",
    # the holdover PLL sits at the top right, so its sample is placed lower to lengthen its route
    # (2.54 ns from X124/Y45 in the run of commit 2dc2eb8, window 2.55 to 3.55 ns)
    "u_clocks.u_check_link.sample_alt": "X124/Y53/SLICEA.FF0",
}

# multiplier row of each filter channel, next to the block RAM row of its pedestal group
# (rows 46, 70, 82 and 22 for channels 0-4, 5-9, 10-14 and 15-19), at most 40 of the 52 sites
# of a row. A full row was the routing hot spot of the first run with fixed tables.
FILTER_ROWS = {
    34: (0, 1, 2, 3, 4, 12, 13),
    58: (5, 6, 7, 8, 9, 10, 11, 14),
    10: (15, 16, 17, 18, 19),
}
TAPS = 5

MULTIPLIER = re.compile(r"(?:.*u_filter_bank\.)?g_channel\[(\d+)\]\.g_tap\[(\d)\]\.g_\w+\.u_multiplier\.u_mult")
TABLE = re.compile(r"(?:.*u_pedestal_baseline\.)?g_channel\[(\d+)\]\.g_half\[(\d)\]\.g_lane\[(\d)\]\.u_table")


def site_rows(context, kind):
    rows = {}
    for bel in context.getBels():
        if context.getBelType(bel) == kind:
            loc = context.getBelLocation(bel)
            rows.setdefault(loc.y, []).append((loc.x, bel))
    return {y: [bel for _, bel in sorted(sites)] for y, sites in rows.items()}


def apply(context):
    # the image has the clock block, a unit alone has not (the cell map iterates in a for
    # statement only, not in a comprehension)
    image = False
    for name, _ in context.cells:
        image |= name.startswith("u_clocks.")

    rows = site_rows(context, "DP16KD")
    missing = [y for y in PEDESTAL_ROWS if y not in rows]
    if missing:
        sys.exit(f"sites: no block RAM row at y {missing}")
    fixed = 0
    for name, cell in context.cells:
        match = TABLE.fullmatch(name)
        if not match or cell.type != "DP16KD":
            continue
        channel, half, lane = (int(group) for group in match.groups())
        row = PEDESTAL_ROWS[channel // GROUP_SIZE]
        # the four tables of a channel side by side, the five channels of a group from the left edge
        index = (channel % GROUP_SIZE) * TABLES_PER_CHANNEL + half * 2 + lane
        context.bindBel(rows[row][index], cell, STRENGTH_USER)
        fixed += 1
    # the image has both units; a unit alone has all of its own cells and none of the other's
    expected = len(PEDESTAL_ROWS) * GROUP_SIZE * TABLES_PER_CHANNEL
    if fixed != expected and (image or fixed != 0):
        sys.exit(f"sites: {fixed} pedestal tables found, {expected} expected")
    tables = fixed
    if fixed:
        print(f"sites: {fixed} pedestal tables fixed in block RAM rows {', '.join(map(str, PEDESTAL_ROWS))}")

    # the five multipliers of a channel side by side, the channels of a row spread evenly over it
    multiplier_rows = site_rows(context, "MULT18X18D")
    start = {}
    for y, channels in FILTER_ROWS.items():
        room = len(multiplier_rows[y]) - TAPS
        for index, channel in enumerate(channels):
            start[channel] = (y, round(index * room / (len(channels) - 1)))
    fixed = 0
    for name, cell in context.cells:
        match = MULTIPLIER.fullmatch(name)
        if not match or cell.type != "MULT18X18D":
            continue
        channel, tap = int(match.group(1)), int(match.group(2))
        y, first = start[channel]
        context.bindBel(multiplier_rows[y][first + tap], cell, STRENGTH_USER)
        fixed += 1
    if fixed != TAPS * len(start) and (image or fixed != 0):
        sys.exit(f"sites: {fixed} filter multipliers found, {TAPS * len(start)} expected")
    if not (tables or fixed):
        sys.exit("sites: neither pedestal tables nor filter multipliers found")
    if fixed:
        print(f"sites: {fixed} filter multipliers fixed in multiplier rows {', '.join(map(str, FILTER_ROWS))}")

    if not image:
        return
    for register, bel in SAMPLES.items():
        # yosys names a flip-flop after the net on its Q output
        name = register + "_TRELLIS_FF_Q"
        if name not in context.cells or context.cells[name].type != "TRELLIS_FF":
            sys.exit(f"sites: no flip-flop {name}")
        context.bindBel(bel, context.cells[name], STRENGTH_USER)
        print(f"sites: {name} fixed at {bel}")


if "ctx" in globals():
    apply(ctx)
