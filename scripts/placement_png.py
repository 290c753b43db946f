#!/usr/bin/env python3
"""Small placement picture of a routed image, one colour per unit.

Reads the routed JSON that nextpnr writes with --write (cell attribute
NEXTPNR_BEL) and draws every placed cell at its tile, coloured by the unit
its name belongs to. Without a JSON, the occupied bels of --placed-svg are
drawn in one colour.
"""

import argparse
import importlib.util
import json
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [
    ("u_core.u_adc_frontend", (31, 119, 180)),
    ("u_core.u_pedestal_baseline", (255, 127, 14)),
    ("u_core.u_filter_bank", (44, 160, 44)),
    ("u_core.u_timing_calib", (214, 39, 40)),
    ("u_core.u_halo_links", (148, 103, 189)),
    ("u_core.u_gather_veto", (140, 86, 75)),
    ("u_core.u_trigger_out", (227, 119, 194)),
    ("u_core.u_readout", (188, 189, 34)),
    ("u_eth", (23, 190, 207)),
    ("u_clocks", (0, 0, 0)),
]
OTHER = (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def from_json(path, scale):
    design = json.load(open(path))
    cells = next(iter(design["modules"].values()))["cells"]
    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        colour = OTHER
        for prefix, rgb in UNITS:
            if name.startswith(prefix):
                colour = rgb
                break
        points.append((int(match.group(1)), int(match.group(2)), colour))
    if not points:
        sys.exit("placement_png: no placed cells in the JSON")
    width = max(p[0] for p in points) + 1
    height = max(p[1] for p in points) + 1
    image = np.full((height * scale, width * scale, 3), 255, dtype=np.uint8)
    for x, y, colour in points:
        image[y * scale:(y + 1) * scale, x * scale:(x + 1) * scale] = colour
    return image


def region_colour(prefixes):
    for prefix, rgb in UNITS:
        if any(p.startswith(prefix) for p in prefixes):
            return rgb
    return OTHER


def draw_regions(image, path, scale):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    floorplan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(floorplan)
    height, width, _ = image.shape
    for _, prefixes, (x0, y0, x1, y1), _ in floorplan.REGIONS:
        colour = region_colour(prefixes)
        left, top = x0 * scale, y0 * scale
        right, bottom = min(width, (x1 + 1) * scale) - 1, min(height, (y1 + 1) * scale) - 1
        # two-pixel outline, so that overlapping regions stay readable
        for edge in range(2):
            image[top + edge, left:right + 1] = colour
            image[bottom - edge, left:right + 1] = colour
            image[top:bottom + 1, left + edge] = colour
            image[top:bottom + 1, right - edge] = colour


def from_svg(path, width):
    text = open(path).read()
    view = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not view:
        sys.exit("placement_png: no viewBox in the SVG")
    full_w, full_h = float(view.group(1)), float(view.group(2))
    filled = re.findall(r'<rect x="([\d.]+)" y="([\d.]+)"[^>]*fill="#FF8080"', text)
    if not filled:
        sys.exit("placement_png: no occupied bels in the SVG")
    height = int(width * full_h / full_w)
    counts = np.zeros((height, width))
    for x, y in filled:
        counts[min(height - 1, int(float(y) / full_h * height)), min(width - 1, int(float(x) / full_w * width))] += 1
    level = counts / counts.max()
    image = np.full((height, width, 3), 255, dtype=np.float64)
    image[..., 1] -= 200 * level
    image[..., 2] -= 200 * level
    return image.clip(0, 255).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="routed JSON, or placed SVG")
    parser.add_argument("out")
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--width", type=int, default=256)
    parser.add_argument("--regions", help="floorplan script whose REGIONS are outlined (routed JSON only)")
    args = parser.parse_args()
    if args.source.endswith(".svg"):
        image = from_svg(args.source, args.width)
    else:
        image = from_json(args.source, args.scale)
        if args.regions:
            draw_regions(image, args.regions, args.scale)
    write_png(args.out, image)


if __name__ == "__main__":
    main()
