#!/usr/bin/env python3
"""Plants one fault at a time in a copy of a finished readout run and shows that the check
meant to catch it fails, while the same check passes on the untouched copy."""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import struct
import subprocess
import sys
import tempfile
import zlib

HERE = pathlib.Path(__file__).resolve().parent


def frames(run_dir):
    lines = (run_dir / "host_rx.txt").read_text().split("\n")
    return lines, [i for i, line in enumerate(lines) if line and not line.startswith("#")]


def body_of(line):
    parts = line.split()
    return bytearray.fromhex(parts[3]) if len(parts) > 3 else bytearray()


def with_body(line, body):
    parts = line.split()
    body[-4:] = struct.pack("<I", zlib.crc32(bytes(body[:-4])) & 0xFFFFFFFF)
    parts[3] = body.hex()
    return " ".join(parts)


def readout_lines(lines, indices, status=None):
    """Indices of readout packets, optionally only those with the given status bits."""
    out = []
    for i in indices:
        body = body_of(lines[i])
        if len(body) > 46 and body[34:36] == b"\xc3\x51":
            if status is None or body[44] >> 4 == status:
                out.append(i)
    return out


def edit_word(run_dir, word, change, status=0, pick=0):
    lines, indices = frames(run_dir)
    target = readout_lines(lines, indices, status)[pick]
    body = body_of(lines[target])
    offset = 42 + 2 * word
    value = struct.unpack_from(">H", body, offset)[0]
    struct.pack_into(">H", body, offset, change(value))
    lines[target] = with_body(lines[target], body)
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def edit_truncated(run_dir, word, change):
    """Edit a word of the first event that ends in filler."""
    lines, indices = frames(run_dir)
    target = [i for i in readout_lines(lines, indices) if body_of(lines[i])[-6:-4] == b"\xff\xff"][0]
    body = body_of(lines[target])
    offset = 42 + 2 * word
    struct.pack_into(">H", body, offset, change(struct.unpack_from(">H", body, offset)[0]))
    lines[target] = with_body(lines[target], body)
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def drop_truncated(run_dir):
    lines, indices = frames(run_dir)
    for i in reversed([i for i in readout_lines(lines, indices) if body_of(lines[i])[-6:-4] == b"\xff\xff"]):
        del lines[i]
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def move_cut_frame(run_dir):
    """The frame that the clk_eth reset cut, logged 500 crossings later."""
    lines, indices = frames(run_dir)
    for i in indices:
        parts = lines[i].split()
        body = body_of(lines[i])
        if int(parts[1]) > 1000 and len(body) > 4 and struct.pack("<I", zlib.crc32(bytes(body[:-4])) & 0xFFFFFFFF) != body[-4:]:
            parts[1] = str(int(parts[1]) + 500)
            lines[i] = " ".join(parts)
            break
    else:
        raise ValueError("no cut frame")
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def drop_frame(run_dir, status=0, pick=3):
    lines, indices = frames(run_dir)
    del lines[readout_lines(lines, indices, status)[pick]]
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def break_fcs(run_dir):
    lines, indices = frames(run_dir)
    target = readout_lines(lines, indices)[1]
    body = body_of(lines[target])
    body[60] ^= 0x01
    parts = lines[target].split()
    parts[3] = body.hex()
    lines[target] = " ".join(parts)
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def answer_lines(lines, indices, tag):
    out = []
    for i in indices:
        body = body_of(lines[i])
        if len(body) > 50 and body[34:36] == b"\xc3\x50" and int.from_bytes(body[46:50], "big") == tag:
            out.append(i)
    return out


def step_tag(run_dir, kind):
    config = json.loads((run_dir / "readout.json").read_text())
    return [s["tag"] for s in config["steps"] if s["kind"] == kind][-1]


def drop_answer(run_dir, kind):
    lines, indices = frames(run_dir)
    for i in reversed(answer_lines(lines, indices, step_tag(run_dir, kind))):
        del lines[i]
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def edit_counter(run_dir, name, delta):
    config = json.loads((run_dir / "readout.json").read_text())
    step = [s for s in config["steps"] if s["kind"] == "counters"][-1]
    lines, indices = frames(run_dir)
    target = answer_lines(lines, indices, step["tag"])[0]
    body = body_of(lines[target])
    offset = 42 + 8 + 12 * step["names"].index(name) + 8
    value = struct.unpack_from(">I", body, offset)[0]
    struct.pack_into(">I", body, offset, (value + delta) & 0xFFFFFFFF)
    lines[target] = with_body(lines[target], body)
    (run_dir / "host_rx.txt").write_text("\n".join(lines))


def shift_busy(run_dir, pick, delta, fall=0):
    """Moves a rise or fall of busy from free space. The first span of the log is the busy of
    the start-up reset, which the free-space checks leave alone, so it is never picked."""
    lines = (run_dir / "busy.txt").read_text().split("\n")
    first_fall = next(i for i, line in enumerate(lines) if line.endswith(" 0"))
    rises = [i for i, line in enumerate(lines) if line.endswith(" 1") and i > first_fall]
    index = rises[pick] + (1 if fall else 0)
    slot, value = lines[index].split()
    lines[index] = f"{int(slot) + (fall or delta)} {value}"
    (run_dir / "busy.txt").write_text("\n".join(lines))


def shift_accepts(run_dir, delta):
    values = [int(v) + delta for v in (run_dir / "accepts.txt").read_text().split()]
    (run_dir / "accepts.txt").write_text("".join(f"{v}\n" for v in values))


def unparsed_line(run_dir):
    with open(run_dir / "host_rx.txt", "a") as handle:
        handle.write("\n123 4 7 zz zz\n")


# (name, source run, check that must fail, fault, expected change); "flip" asks only that the
# fault changes the outcome, for a check that fails on the untouched run until the RTL is fixed
PLANTS = [
    ("file missing", "ro_events", "run files", lambda d: (d / "busy.txt").unlink(), "fail"),
    ("frame with a bad FCS", "ro_events", "captured frames", break_fcs, "fail"),
    ("unparsed capture line", "ro_events", "captured frames", unparsed_line, "fail"),
    ("sample word changed", "ro_events", "event words against the model",
     lambda d: edit_word(d, 8 + 5 * 7 + 2, lambda v: v ^ 0x0004), "fail"),
    ("flag bit changed", "ro_events", "event words against the model",
     lambda d: edit_word(d, 8 + 5 * 12 + 1, lambda v: v ^ 0x4000, pick=5), "fail"),
    ("orbit count changed", "ro_events", "record headers", lambda d: edit_word(d, 6, lambda v: v ^ 1, pick=9), "fail"),
    ("lost record made too old", "ro_events", "record status against the model",
     lambda d: edit_word(d, 1, lambda v: v ^ 0x5000, status=1), "fail"),
    ("lost count changed", "ro_events", "lost counts", lambda d: edit_word(d, 7, lambda v: v + 1, pick=20), "fail"),
    ("event missing", "ro_events", "every accept has a record or a counted gap", drop_frame, "fail"),
    ("answer to the readout enable missing", "ro_events", "register writes answered",
     lambda d: drop_answer(d, "reader"), "fail"),
    ("counter read changed", "ro_events", "readout counters", lambda d: edit_counter(d, "ACCEPTS", 1), "fail"),
    ("peak occupancy changed", "ro_events", "readout counters", lambda d: edit_counter(d, "HELD_PEAK", 300), "fail"),
    ("words left in the derandomizer", "ro_events", "readout counters", lambda d: edit_counter(d, "FILL", 108), "fail"),
    ("full record made lost while the trigger honours busy", "ro_stall", "no lost record while the trigger honours busy",
     lambda d: edit_word(d, 1, lambda v: v ^ 0x1000, status=0, pick=10), "fail"),
    ("accepts two crossings later", "ro_events", "accept offset", lambda d: shift_accepts(d, 2), "flip"),
    ("lost record after the reset made full", "ro_reset", "accepts just after a reset give lost records",
     lambda d: edit_word(d, 1, lambda v: v ^ 0x1000, status=1, pick=2), "fail"),
    ("sample word of a truncated event changed", "ro_reset", "event words against the model",
     lambda d: edit_truncated(d, 8 + 5 * 3 + 1, lambda v: v ^ 0x0010), "fail"),
    ("length word of a truncated event changed", "ro_reset", "record headers",
     lambda d: edit_truncated(d, 0, lambda v: v - 1), "fail"),
    ("truncated event missing", "ro_reset", "a reset truncated an event in progress", drop_truncated, "fail"),
    ("truncated count changed", "ro_reset", "readout counters", lambda d: edit_counter(d, "TRUNCATED", 1), "fail"),
    ("frame cut away from the clk_eth reset", "ro_eth_reset", "captured frames", move_cut_frame, "fail"),
    ("clk_eth reset not logged", "ro_eth_reset", "clk_eth reset seen",
     lambda d: (d / "reset_log.txt").write_text("# time_ps rst_eth rst_proc rst_link\n0 1 1 1\n20028000 0 1 1\n"),
     "fail"),
    ("busy fall moved", "ro_stall", "busy fall against the captured records",
     lambda d: shift_busy(d, 0, 0, fall=-200), "fail"),
    ("busy fall moved further", "ro_stall", "busy from free space", lambda d: shift_busy(d, 0, 0, fall=-1500), "fail"),
    ("busy rise moved", "ro_stall", "busy from free space", lambda d: shift_busy(d, 0, 6), "fail"),
    ("run settings unreadable", "ro_events", "checker ran",
     lambda d: (d / "readout.json").write_text("{"), "fail"),
]


def outcome(run_dir, check):
    result = subprocess.run([sys.executable, str(HERE / "readout_check.py"), str(run_dir)],
                            capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ")) and line[5:].split(":")[0] == check:
            return line[:4], line
    return "MISSING", (result.stdout + result.stderr)[-300:]


def plant(build_dir, plant_row):
    name, source, check, fault, expect = plant_row
    src = build_dir / source
    if not (src / "readout.json").exists():
        return False, f"{name}: no finished run {source} to plant in", source, False
    with tempfile.TemporaryDirectory(dir=build_dir) as temp:
        copy = pathlib.Path(temp) / source
        shutil.copytree(src, copy, ignore=shutil.ignore_patterns("*.log", "trig*.txt", "halo_rx*.txt"))
        clean, _ = outcome(copy, check)
        try:
            fault(copy)
        except (IndexError, ValueError, OSError, StopIteration) as exc:
            return False, f"{name}: cannot plant ({type(exc).__name__}: {exc})", source, False
        planted, line = outcome(copy, check)
    if expect == "flip":
        ok = {clean, planted} == {"PASS", "FAIL"}
    else:
        ok = (clean, planted) == ("PASS", "FAIL")
    judged = expect == "flip" or clean == "PASS"
    return ok, f"{name}: '{check}' {clean.lower()} untouched, {planted.lower()} planted" + \
        ("" if ok else f" | {line}"), source, judged


def plant_all(build_dir, jobs=4, sources=None):
    """(caught, text, source run, judged) for every row of PLANTS, or for the rows planted in the
    named runs; judged is false where the check already failed on the untouched run or the fault
    could not be planted."""
    rows = [row for row in PLANTS if sources is None or row[1] in sources]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        return list(pool.map(lambda row: plant(pathlib.Path(build_dir), row), rows))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", dest="build_dir", type=pathlib.Path,
                        default=HERE.parents[1] / "build" / "tb-readout")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)
    failed = 0
    results = plant_all(args.build_dir.resolve(), args.jobs)
    for ok, text, _, _ in results:
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} planted {text}")
    print(f"{len(results) - failed} of {len(results)} planted faults caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
