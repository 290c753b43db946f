#!/usr/bin/env python3
"""Checks the readout packets that the host captured in a top-level run against the model."""

import argparse
import json
import pathlib
import struct
import sys
import zlib
from collections import Counter

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(HERE))

import regproto  # noqa: E402
from awash_model import readout as ro  # noqa: E402
from expect import halo_inputs, learn_mask  # noqa: E402
from readout_host import REG_PORT, RO_SRC_PORT  # noqa: E402
import stimulus  # noqa: E402

ORBIT = 3564
CROSSING_PS = 1e12 / 40.079e6
SHOWN = 12
# the board sees a stopped receive clock within two windows of 2.05 us and a returning one
# within two more, so a link change acts up to this many crossings after the host makes it
LINK_CROSSINGS = 180
# a register write acts before its answer leaves the board
ANSWER_CROSSINGS = 60
# crossings from the release of rst_proc or from ADC alignment until both tags are valid
DATA_VALID_SPREAD = 40
# crossings by which the board may take an accept earlier than the model, which counts the two
# input registers of the accept pin
PIN_REGISTERS = 2
# crossings from the release of rst_eth to the end of the derandomizer handshake
HANDSHAKE_CROSSINGS = 2
# crossings before the end of a run from which a record need not have arrived
END_MARGIN = 300
# a busy fall is judged against the records only with no accept this many crossings before it
QUIET_BEFORE_FALL = 2000
# crossings from the read of an event to its arrival: one frame in the port and its own, 2 x 90,
# with room for a register answer between them
FALL_ARRIVAL = 300
# crossing by which the Ethernet PLL of the testbench has locked
PORT_UP = 1000
# records of the last accepts of a rate window still count if they arrive this much later;
# 1,500 crossings carry about 16 events at the gigabit line rate
RATE_DRAIN = 1500
# the event rate of the specification: 100 kHz of accepts
ACCEPT_HZ = 100e3
# a queue of this many events in the derandomizer, emptied again, is one burst, and a rate
# run must show at least BURSTS of them
BURST_EVENTS = 2
BURSTS = 5
NO_OFFSET = "no record with a locked crossing number"


class Report:
    def __init__(self):
        self.results = []
        self.notes = []
        self.figures = {}

    def check(self, name, failures, detail=""):
        failures = [f for f in failures if f]
        self.results.append((name, not failures, detail, failures))
        return not failures

    def note(self, text):
        self.notes.append(text)

    def figure(self, name, value):
        self.figures[name] = value

    def text(self):
        out = []
        for name, ok, detail, failures in self.results:
            out.append(f"{'PASS' if ok else 'FAIL'} {name}" + (f": {detail}" if detail else ""))
            for line in failures[:SHOWN]:
                out.append(f"    {line}")
            if len(failures) > SHOWN:
                out.append(f"    ... {len(failures) - SHOWN} more")
        for name, value in self.figures.items():
            out.append(f"figure {name}: {value}")
        for line in self.notes:
            out.append(f"note {line}")
        return "\n".join(out)

    @property
    def failed(self):
        return [name for name, ok, _, _ in self.results if not ok]


# capture

def read_frames(path):
    """Frames of the host capture: (time_ps, slot, bytes from destination MAC through FCS, good)."""
    frames = []
    problems = []
    for number, line in enumerate(pathlib.Path(path).read_text().split("\n"), 1):
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) == 3 and parts[2].endswith("x"):
            parts.append("")
        if len(parts) != 4:
            problems.append(f"host_rx.txt line {number}: unparsed: {line[:80]}")
            continue
        time_ps, slot, preamble, text = parts
        try:
            body = bytes.fromhex(text)
        except ValueError:
            problems.append(f"host_rx.txt line {number}: bad hex")
            continue
        good = not preamble.endswith("x") and len(body) >= 64 \
            and struct.pack("<I", zlib.crc32(body[:-4]) & 0xFFFFFFFF) == body[-4:]
        frames.append((int(time_ps), int(slot), body, good))
    return frames, problems


def decode(frames, port_up=0, cuts=()):
    """Readout packets and register answers. A bad frame before crossing port_up, while the
    Ethernet PLL has not locked, or one cut by a clk_eth reset, is returned as a note."""
    records, answers, problems, notes = [], [], [], []
    for time_ps, slot, body, good in frames:
        if not good:
            text = f"frame of {len(body)} bytes at slot {slot}: bad preamble, length or FCS"
            cut = any(a - 1 <= slot <= b + 1 for a, b in cuts)
            if slot < port_up:
                notes.append(text + ", before the Ethernet PLL locked")
            elif cut:
                notes.append(text + ", cut by the clk_eth reset")
            else:
                problems.append(text)
            continue
        try:
            fields = regproto.parse_frame(body[:-4])
        except regproto.ProtocolError as exc:
            problems.append(f"frame at slot {slot}: {exc}")
            continue
        if fields["ethertype"] != regproto.ETHERTYPE_IPV4:
            continue
        if fields["src_port"] == RO_SRC_PORT:
            try:
                records.append(dict(time=time_ps, slot=slot, words=regproto.readout_words(fields["payload"]),
                                    wire=len(body) + 8 + 12, payload=len(fields["payload"])))
            except regproto.ProtocolError as exc:
                problems.append(f"readout frame at slot {slot}: {exc}")
        elif fields["src_port"] == REG_PORT:
            try:
                tag, results = regproto.decode_response(fields["payload"])
            except regproto.ProtocolError as exc:
                problems.append(f"register answer at slot {slot}: {exc}")
                continue
            answers.append(dict(time=time_ps, slot=slot, tag=tag, results=results))
        else:
            problems.append(f"frame at slot {slot} from UDP port {fields['src_port']}")
    return records, answers, problems, notes


# board timeline from the testbench logs

def read_edges(path, column):
    edges = []
    for line in pathlib.Path(path).read_text().split("\n"):
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        edges.append((int(parts[0]), int(parts[column])))
    return edges


def spans(edges, level=1):
    out = []
    start = None
    last = None
    for slot, value in edges:
        if value == last:
            continue
        last = value
        if value == level and start is None:
            start = slot
        elif value != level and start is not None:
            out.append((start, slot))
            start = None
    if start is not None:
        out.append((start, None))
    return out


def board_timeline(run_dir, n_cross):
    status = pathlib.Path(run_dir) / "status.txt"
    resets = [(a, (b if b is not None else n_cross) - 1) for a, b in spans(read_edges(status, 2))]
    aligned = [a for a, _ in spans(read_edges(status, 4))]
    locked = spans(read_edges(status, 6))
    releases = [b + 1 for _, b in resets]
    # epoch 0 runs until the first reset, epoch k from the release of reset k - 1
    data_from = [0]
    for release in releases:
        later = [a for a in aligned if a >= release]
        data_from.append(later[0] if later else n_cross)
    busy = spans(read_edges(pathlib.Path(run_dir) / "busy.txt", 1))
    return dict(resets=resets, releases=releases, data_from=data_from, locked=locked, busy=busy)


def locked_at(timeline, crossing):
    return any(a <= crossing and (b is None or crossing < b) for a, b in timeline["locked"])


# reader changes, each as the interval in which it acts

def reader_changes(steps, answers):
    arrival = {a["tag"]: a["slot"] for a in answers}
    changes = []
    problems = []
    for step in steps:
        if step["kind"] == "reader":
            if step["tag"] not in arrival:
                problems.append(f"no answer to the readout {'enable' if step['enable'] else 'disable'} "
                                f"written at crossing {step['at']}")
                continue
            end = arrival[step["tag"]]
            changes.append((max(step["at"], end - ANSWER_CROSSINGS), end, step["enable"], "register"))
        elif step["kind"] == "link":
            changes.append((step["at"], step["at"] + LINK_CROSSINGS, step["enable"], "link"))
    return changes, problems


def combine(changes, pick):
    """Reader on or off over time, from the register and link changes, taking each change at
    its early (pick 0) or late (pick 1) end; the reader runs while enabled and the link is up."""
    enabled = {"register": False, "link": True}
    out = [(0, False)]
    for change in sorted(changes, key=lambda c: c[pick]):
        enabled[change[3]] = change[2]
        out.append((change[pick], enabled["register"] and enabled["link"]))
    return out


# model

def eth_resets(run_dir, report):
    """Crossings of every clk_eth reset after the first release, from the reset log of tb_dut."""
    path = pathlib.Path(run_dir) / "reset_log.txt"
    if not path.exists():
        report.check("clk_eth reset seen", ["reset_log.txt missing"])
        return []
    edges = []
    for line in path.read_text().split("\n"):
        if line and not line.startswith("#"):
            time_ps, eth = line.split()[:2]
            edges.append((int((int(time_ps) - 1000) // CROSSING_PS), int(eth)))
    found = [(a, b) for a, b in spans(edges) if a > 0 and b is not None]
    report.check("clk_eth reset seen", [] if found else ["no clk_eth reset after the first release"],
                 ", ".join(f"crossings {a} to {b}" for a, b in found))
    return found


def model_plan(pins, timeline, changes, latency, end):
    nominal_reader = [(0, False)]
    variants = []
    for sign, pick, spread in ((0, 1, 0), (-1, 0, -PIN_REGISTERS), (+1, 1, DATA_VALID_SPREAD)):
        reader = combine(changes, pick) if changes else nominal_reader
        timing = ro.Timing() if sign == 0 else ro.Timing().varied(sign)
        path = ro.AcceptPath(latency=latency, timing=timing)
        # the handshake after a clk_eth reset takes a few cycles of each clock
        flushes = [(a + min(sign, 0), b + HANDSHAKE_CROSSINGS * (sign + 1)) for a, b in timeline["eth_resets"]]
        variants.append(path.run(pins, resets=timeline["resets"], end=end, reader=reader,
                                 data_from=[d + spread for d in timeline["data_from"]], flushes=flushes))
    # no change at all: decisions near a reader change are taken either way
    allowed = [set() for _ in pins]
    for trace in variants:
        for index, record in enumerate(trace.records):
            allowed[index].add(record.status)
    return variants[0], variants, allowed


# checks

def signed(value, modulus=ORBIT):
    value %= modulus
    return value - modulus if value >= modulus // 2 else value


def describe_word(index, window):
    if index < 8:
        return ["length", "status", "event high", "event low", "crossing", "orbit high", "orbit low",
                "lost count"][index]
    crystal, sample = divmod(index - 8, window)
    return f"crystal {crystal} sample {sample - 2:+d}"


def check_run(run_dir, config, report):
    run_dir = pathlib.Path(run_dir)
    n_cross = config["crossings"]
    latency = config["latency"]
    geometry = ro.Geometry()
    window = geometry.window

    missing = [name for name in ("host_rx.txt", "status.txt", "busy.txt", "stim.txt", "accepts.txt", "learn.txt")
               if not (run_dir / name).exists()]
    if not report.check("run files", [f"{name} missing" for name in missing]):
        return

    cuts = eth_resets(run_dir, report) if config.get("eth_reset") else []
    frames, problems = read_frames(run_dir / "host_rx.txt")
    records, answers, decode_problems, notes = decode(frames, config.get("port_up", PORT_UP), cuts)
    for text in notes:
        report.note(text)
    report.check("captured frames", problems + decode_problems,
                 f"{len(frames)} frames, {len(records)} readout packets, {len(answers)} register answers")

    # model inputs as in the trigger comparison
    adc, _ = stimulus.read_stimulus(run_dir / "stim.txt")
    adc = adc[:n_cross]
    import awash_model
    codes, valid = halo_inputs(run_dir, n_cross, config["halo_latency"])
    result = awash_model.run(adc, halo_codes=codes, halo_valid=valid, learn=learn_mask(run_dir, n_cross))

    accepted = [int(c) for c in (run_dir / "accepts.txt").read_text().split()]
    pins = [c + latency for c in accepted]
    timeline = board_timeline(run_dir, n_cross)
    timeline["eth_resets"] = cuts
    changes, change_problems = reader_changes(config["steps"], answers)
    report.check("register writes answered", change_problems)
    nominal, variants, allowed = model_plan(pins, timeline, changes, latency, n_cross)
    plan = nominal.records
    by_number = {(r.epoch, r.number): i for i, r in enumerate(plan) if r.number >= 0}

    # match records to accepts
    offsets = Counter()
    orbit_offset = {}
    seen = {}
    header_failures, body_failures, status_failures, extra = [], [], [], []
    truncated = truncated_unmatched = 0
    epochs_start = [0] + timeline["releases"]
    for rec in records:
        words = rec["words"]
        if len(words) < 8:
            header_failures.append(f"slot {rec['slot']}: packet of {len(words)} words")
            continue
        number = (words[2] << 16) | words[3]
        status_bits = words[1] >> 12
        # filler runs to the end: a status or sample word 0xFFFF is never data (a lost count
        # saturated at 0xFFFF would be, and no test reaches it)
        fill = next((i for i in range(1, len(words)) if all(w == 0xFFFF for w in words[i:])), None)
        is_truncated = fill is not None
        status = ro.FULL if status_bits == 0 else ro.LOST if status_bits == 1 else ro.TOO_OLD if status_bits == 4 else None
        if is_truncated:
            truncated += 1
            if words[0] != len(words):
                header_failures.append(f"truncated event at slot {rec['slot']}: length word {words[0]}, "
                                       f"{len(words)} words")
            if fill < 4:
                # no event number, so it is accounted as discarded by the reset
                truncated_unmatched += 1
                continue

        # An event built before a reset can leave after it, so the epoch is the newest one that
        # started before the packet and agrees best with its status and crossing number.
        candidates = [e for e in range(len(epochs_start)) if epochs_start[e] <= rec["slot"] and (e, number) in by_number]
        if is_truncated:
            # only a reset truncates, and it ends the epoch of the event
            candidates = [e for e in candidates if e + 1 < len(epochs_start)]
        if not candidates:
            extra.append(f"slot {rec['slot']}: event number {number} matches no accept taken")
            continue

        def score(e):
            record = plan[by_number[(e, number)]]
            fits = not locked_at(timeline, record.taken) or abs(signed(words[4] - record.target)) <= 4
            return (is_truncated or status in allowed[by_number[(e, number)]]) + fits

        epoch = max(candidates, key=lambda e: (score(e), e))
        index = by_number[(epoch, number)]
        if (epoch, number) in seen:
            extra.append(f"event {number} of epoch {epoch} received twice")
            continue
        seen[(epoch, number)] = rec
        rec["truncated"] = is_truncated
        accept = plan[index]
        if is_truncated:
            # the words sent before the reset are those of the event
            if fill > 8 and status == ro.FULL and words[0] == geometry.event_words and locked_at(timeline, accept.taken):
                target = accept.target + signed(words[4] - accept.target)
                expected = ro.record_words(result, adc, target, number, ro.FULL, words[7], geometry)
                diff = [i for i in range(8, fill) if int(expected[i]) != words[i]]
                if diff:
                    body_failures.append(f"truncated event {number}: {len(diff)} of the {fill - 8} sample words "
                                         f"sent differ")
            continue
        if status is None:
            status_failures.append(f"event {number}: status bits {status_bits:x}")
            continue
        if status not in allowed[index]:
            status_failures.append(f"event {number} (accept pin crossing {accept.pin}): {status}, "
                                   f"expected {' or '.join(sorted(allowed[index]))}")
        expect_length = geometry.event_words if status == ro.FULL else 8
        if words[0] != expect_length or len(words) != expect_length:
            header_failures.append(f"event {number}: length word {words[0]}, {len(words)} words, expected {expect_length}")
            continue
        if words[1] & 0xFFF != (window << 8) | 1:
            header_failures.append(f"event {number}: window and version {words[1] & 0xFFF:03x}")
        if not locked_at(timeline, accept.taken):
            continue
        offset = signed(words[4] - accept.target)
        offsets[offset] += 1
        target = accept.target + offset
        if not 0 <= target < n_cross:
            header_failures.append(f"event {number}: crossing {target} outside the run")
            continue
        board_orbit = (words[5] << 16) | words[6]
        orbit_offset.setdefault(epoch, board_orbit - int(result.orbit[target]))
        if board_orbit - int(result.orbit[target]) != orbit_offset[epoch]:
            header_failures.append(f"event {number}: orbit {board_orbit}, expected "
                                   f"{int(result.orbit[target]) + orbit_offset[epoch]}")
        if status == ro.FULL:
            expected = ro.record_words(result, adc, target, number, ro.FULL, words[7], geometry)
            diff = [i for i in range(8, len(words)) if int(expected[i]) != words[i]]
            if diff:
                shown = ", ".join(f"{describe_word(i, window)} expected {int(expected[i]):04x} got {words[i]:04x}"
                                  for i in diff[:3])
                body_failures.append(f"event {number} (crossing {target}, bcid {target % ORBIT}): "
                                     f"{len(diff)} words differ: {shown}")

    # lost counts against the records themselves: a gap in the event numbers is a dropped accept
    count_failures = []
    accounting = []
    epochs = sorted({e for e, _ in seen})
    discarded = flushed = 0
    for epoch in epochs:
        taken = sorted(n for e, n in by_number if e == epoch)
        got = {n: seen[(epoch, n)]["words"] for e, n in seen if e == epoch}
        got_truncated = {n: seen[(epoch, n)]["truncated"] for e, n in seen if e == epoch}
        lost = 0
        tail = n_cross - config.get("tail", 2000)
        ended_by_reset = epoch < len(timeline["releases"])
        for n in taken:
            accept = plan[by_number[(epoch, n)]]
            words = got.get(n)
            if words is None:
                # a reset discards the events in the derandomizer and the queues
                if ended_by_reset and n > max(got):
                    discarded += 1
                    continue
                # a clk_eth reset discards it without a record, and word 7 does not count it
                if ro.FLUSHED in allowed[by_number[(epoch, n)]]:
                    flushed += 1
                    continue
                # still in the board when the run ended
                latest = max((v.records[by_number[(epoch, n)]].sent_cycle for v in variants
                              if v.records[by_number[(epoch, n)]].status != ro.DROPPED), default=0)
                if accept.taken >= tail or latest > 3 * (n_cross - END_MARGIN):
                    continue
                lost += 1
                if ro.DROPPED not in allowed[by_number[(epoch, n)]]:
                    accounting.append(f"epoch {epoch} event {n} (accept pin crossing {accept.pin}): no record, "
                                      f"expected {' or '.join(sorted(allowed[by_number[(epoch, n)]]))}")
                continue
            if len(words) < 8 or words[1] == 0xFFFF:
                continue
            if words[1] >> 12 & 1:
                lost += 1
            if got_truncated.get(n) and words[7] == 0xFFFF:
                continue
            if words[7] != min(lost, 0xFFFF):
                count_failures.append(f"epoch {epoch} event {n}: lost count {words[7]}, records and gaps give {lost}")
                lost = words[7]

    report.check("record headers", header_failures, f"{len(seen)} records matched to accepts")
    report.check("record status against the model", status_failures,
                 ", ".join(f"{k} {v}" for k, v in sorted(Counter(
                     (r["words"][1] >> 12) for r in seen.values() if len(r["words"]) > 1).items())))
    report.check("event words against the model", body_failures,
                 f"{sum(1 for r in seen.values() if len(r['words']) == geometry.event_words)} full events")
    report.check("lost counts", count_failures)
    report.check("every accept has a record or a counted gap", accounting + extra,
                 f"{len(plan)} accepts, {sum(1 for r in plan if r.number >= 0)} taken, {truncated} truncated, "
                 f"{discarded} discarded by a reset, {flushed} by a clk_eth reset")

    # an accept in the first crossings after a reset in mid-run finds no valid rows
    early = []
    early_lost = 0
    for epoch, release in enumerate(timeline["releases"][1:], start=2):
        for (e, n), rec in seen.items():
            accept = plan[by_number[(e, n)]]
            if e == epoch and accept.taken < release + latency + window - PIN_REGISTERS:
                if len(rec["words"]) != 8 or not rec["words"][1] >> 12 & 1:
                    early.append(f"event {n}, taken {accept.taken - release} crossings after the reset: "
                                 f"{len(rec['words'])} words, status {rec['words'][1] >> 12:x}")
                else:
                    early_lost += 1
    if len(timeline["releases"]) > 1:
        report.check("accepts just after a reset give lost records", early,
                     f"{early_lost} lost records in the first {latency + window - PIN_REGISTERS} crossings after a reset")

    if config.get("truncates"):
        report.check("a reset truncated an event in progress",
                     [] if truncated else ["no event was in progress when the clk_proc reset reached clk_eth, "
                                           "so the filler was not seen"], f"{truncated} truncated")

    if config.get("lossless"):
        # the trigger of this run stops within five accepts of busy, which leaves BUSY_ON words
        lossy = [f"event {n} (accept pin crossing {plan[by_number[(e, n)]].pin}): status {rec['words'][1] >> 12:x}"
                 for (e, n), rec in sorted(seen.items()) if len(rec["words"]) > 1 and rec["words"][1] >> 12]
        report.check("no lost record while the trigger honours busy", lossy)

    measured = ", ".join(f"{k:+d} crossings: {v}" for k, v in sorted(offsets.items()))
    report.figure("accept offset", measured or NO_OFFSET)
    offset_failures = [] if offsets and set(offsets) == {0} else \
        [f"records name crossing (accept pin - {latency}) {measured or 'none'}; "
         f"the specification gives the crossing {latency} before the accept"]
    report.check("accept offset", offset_failures)

    check_busy(report, timeline, variants, changes, n_cross)
    check_busy_fall(report, timeline, plan, by_number, seen, changes, pins)
    check_counters(report, config, answers, seen, plan, timeline, nominal, variants, n_cross, truncated_unmatched,
                   flushed)
    rates(report, records, config)
    if config.get("rate_bound"):
        rate_bound(report, config, seen, plan, by_number, geometry)
    if config.get("stalls"):
        check_stalls(report, config, timeline, pins, seen, plan, by_number, geometry)
    return dict(plan=plan, seen=seen)


def reader_on(reader, crossing):
    on = False
    for at, enabled in reader:
        if at <= crossing:
            on = enabled
    return on


def check_busy(report, timeline, variants, changes, n_cross):
    """Busy from free space: every span of the busy pin against the spans of the model.

    A rise while the reader is stopped is decided by the accepts alone and must fall within two
    crossings of the model. Other rises and every fall depend on how fast the port sends, which the
    model knows to a few per cent, so they get 100 crossings and 5 % of the span."""
    data_ready = [d + 520 for d in timeline["data_from"][1:]] or [520]
    resets = timeline["resets"]

    # busy of the derandomizer handshake, which either reset starts
    resets = resets + timeline["eth_resets"]

    def quiet(crossing):
        return not any(a - 10 <= crossing <= b + 10 for a, b in resets) and \
            any(crossing > d + DATA_VALID_SPREAD for d in data_ready)

    board = [(a, b if b is not None else n_cross) for a, b in timeline["busy"] if quiet(a)]
    predicted = [[(a, b) for a, b in v.space_busy if quiet(a)] for v in variants]
    readers = [combine(changes, 0), combine(changes, 1)] if changes else [[(0, False)]]
    failures = []
    for a, b in board:
        near = [(pa, pb) for p in predicted for pa, pb in p if abs(pa - a) < 1500]
        if not near:
            failures.append(f"busy high from crossing {a} to {b} with free space the model does not explain")
            continue
        stopped = not any(reader_on(r, c) for r in readers for c in range(int(a) - 200, int(a) + 1, 20))
        # the accepts alone decide the rise only if the derandomizer was empty when the reader stopped
        stops = [change[1] for change in changes if not change[2] and change[1] <= a]
        drained = bool(stops) and all(r.sent_cycle <= 3 * stops[-1] for v in variants for r in v.records
                                      if 0 <= r.commit_cycle < 3 * stops[-1])
        exact = stopped and (drained or not changes)
        rise_tolerance = 2 if exact else 100
        low, high = min(pa for pa, _ in near), max(pa for pa, _ in near)
        if not low - rise_tolerance <= a <= high + rise_tolerance:
            failures.append(f"busy rose at crossing {a}, the model gives {low:.0f} to {high:.0f} "
                            f"(reader {'stopped with the derandomizer empty' if exact else 'running or stopped while it drained'})")
        fall_tolerance = 100 + 0.05 * (b - a)
        low, high = min(pb for _, pb in near), max(pb for _, pb in near)
        if not low - fall_tolerance <= b <= high + fall_tolerance:
            failures.append(f"busy that rose at crossing {a} fell at {b}, the model gives {low:.0f} to {high:.0f}")
    for start, end in predicted[0]:
        if not any(abs(a - start) < 1500 for a, _ in board):
            failures.append(f"busy expected to rise at crossing {start:.0f} and stay to {end:.0f}, "
                            f"the pin shows {board_near(board, start)}")
    total = sum(b - a for a, b in timeline["busy"] if b is not None)
    report.check("busy from free space", failures,
                 f"{len(board)} busy spans after the data were valid, model {len(predicted[0])}; "
                 + "; ".join(f"rise {a} fall {b}" for a, b in board))
    first = max(data_ready) + DATA_VALID_SPREAD
    window = max(1, n_cross - first)
    busy_after = sum(max(0, min(b, n_cross) - max(a, first)) for a, b in board)
    report.figure("busy fraction", f"{busy_after / window:.4f} of {window} crossings after the data were valid "
                                   f"(model {sum(b - a for a, b in predicted[0]) / window:.4f}); "
                                   f"{total} busy crossings in the whole run")


def check_busy_fall(report, timeline, plan, by_number, seen, changes, pins):
    """A fall of busy while the port drains, with no accept near it, against the records themselves.

    The records leave the derandomizer in the order in which they arrive at the host, so the
    record whose read frees BUSY_OFF words is known. It is read before the fall and reaches the
    host after at most its own frame and one frame already in the port, so it must arrive
    0 to FALL_ARRIVAL crossings after the fall."""
    geometry = ro.Geometry()
    readers = [combine(changes, 0), combine(changes, 1)] if changes else [[(0, True)]]
    order = sorted(seen.items(), key=lambda item: item[1]["time"])
    failures, judged = [], []
    for a, b in timeline["busy"]:
        if b is None or any(b - QUIET_BEFORE_FALL <= pin <= b for pin in pins) or \
                not all(reader_on(r, c) for r in readers for c in range(b - 200, b + 1, 20)):
            continue
        epoch = len([release for release in timeline["releases"] if release <= b])
        committed = [(key, rec) for key, rec in order if key[0] == epoch and plan[by_number[key]].taken <= b]
        if not committed:
            continue
        held = sum(len(rec["words"]) for _, rec in committed)
        if geometry.capacity - held >= geometry.busy_off:
            # busy of the reset handshake or of the valid-row count, not of free space
            continue
        first_free = None
        for index, (_, rec) in enumerate(committed):
            held -= len(rec["words"])
            if geometry.capacity - held >= geometry.busy_off:
                first_free = rec
                break
        if first_free is None:
            failures.append(f"busy fell at crossing {b} with fewer than BUSY_OFF words free after every record")
            continue
        if sum(1 for _, rec in committed if rec["slot"] <= b) >= index + 1:
            failures.append(f"busy fell at crossing {b}, but the record that freed BUSY_OFF words had reached "
                            f"the host at crossing {first_free['slot']}")
            continue
        lag = first_free["slot"] - b
        judged.append(f"fall {b}, freeing record at +{lag}")
        if not 0 <= lag <= FALL_ARRIVAL:
            failures.append(f"busy fell at crossing {b}, the record that freed BUSY_OFF words arrived {lag} crossings "
                            f"later (0 to {FALL_ARRIVAL})")
    report.check("busy fall against the captured records", failures, "; ".join(judged) or "no quiet fall")


def board_near(board, crossing):
    near = [f"{a} to {b}" for a, b in board if abs(a - crossing) < 3000]
    return "busy " + ", ".join(near) if near else "no busy within 3000 crossings"


def check_counters(report, config, answers, seen, plan, timeline, nominal, variants, n_cross, unmatched=0, flushed=0):
    final = [s for s in config["steps"] if s["kind"] == "counters"]
    if not final:
        report.check("readout counters", ["the run read no counters"])
        return
    step = final[-1]
    answer = [a for a in answers if a["tag"] == step["tag"]]
    if not answer:
        report.check("readout counters", [f"no answer to the counter read at crossing {step['at']}"])
        return
    values = {}
    failures = []
    for name, item in zip(step["names"], answer[0]["results"]):
        if item.status != regproto.STATUS_OK:
            failures.append(f"{name}: status {regproto.STATUS_NAMES[item.status]}")
        values[name] = item.data
    epoch = len(timeline["releases"])
    read_at = answer[0]["slot"]
    taken = [r for r in plan if r.epoch == epoch and 0 <= r.number and r.taken < read_at - 2]
    mine = [(n, rec) for (e, n), rec in seen.items() if e == epoch]
    lost_records = sum(1 for _, rec in mine if len(rec["words"]) == 8 and rec["words"][1] >> 12 & 1)
    old_records = sum(1 for _, rec in mine if len(rec["words"]) == 8 and rec["words"][1] >> 14 & 1)
    gaps = len(taken) - len(mine) - flushed
    # SENT, TRUNCATED and the port's counters restart with clk_eth
    since = max([b for _, b in timeline["eth_resets"]], default=-1)
    port = [r for r in seen.values() if r["slot"] > since]
    expect = dict(ACCEPTS=len(taken), LOST=lost_records + gaps, DROPPED=gaps, TOO_OLD=old_records,
                  RECORDS=len(mine), SENT=sum(1 for r in port if not r["truncated"]),
                  RO_PACKETS=len(port) + unmatched, FILL=0, HELD=0,
                  TRUNCATED=sum(1 for r in port if r["truncated"]) + unmatched)
    if timeline["eth_resets"]:
        # discarded committed records count in RECORDS, discarded accepts in FLUSHED
        del expect["RECORDS"]
        expect["RECORDS + FLUSHED"] = len(mine) + flushed
        values["RECORDS + FLUSHED"] = values.get("RECORDS", 0) + values.get("FLUSHED", 0)
    # the counters are compared with every record of the run, so the derandomizer must be empty
    late = sorted(rec["slot"] for rec in seen.values() if rec["slot"] >= read_at)
    if late:
        failures.append(f"{len(late)} records arrived after the counter read at crossing {read_at}, the last at "
                        f"{late[-1]}, so the run ends before the derandomizer has drained")
    for name, value in expect.items():
        if values.get(name) != value:
            failures.append(f"{name} reads {values.get(name)}, the captured records give {value}")
    # with the queues empty every accept is a record, a dropped accept or a flushed one
    if values.get("ACCEPTS") != values.get("RECORDS", 0) + values.get("FLUSHED", 0) + values.get("DROPPED", 0):
        failures.append(f"ACCEPTS {values.get('ACCEPTS')} is not RECORDS + FLUSHED + DROPPED "
                        f"({values.get('RECORDS')} + {values.get('FLUSHED')} + {values.get('DROPPED')})")
    peaks = [v.epoch_peaks[-1] for v in variants]
    geometry = ro.Geometry()
    if not min(peaks) - geometry.event_words <= values.get("HELD_PEAK", -1) <= max(peaks) + geometry.event_words:
        failures.append(f"HELD_PEAK reads {values.get('HELD_PEAK')}, the model gives {min(peaks)} to {max(peaks)}")
    report.check("readout counters", failures,
                 ", ".join(f"{k} {v}" for k, v in values.items() if k in expect or k in ("HELD_PEAK", "RO_PACKETS", "FLUSHED")))
    report.figure("highest derandomizer occupancy",
                  f"{values.get('HELD_PEAK')} words ({values.get('HELD_PEAK', 0) / geometry.event_words:.1f} events) "
                  f"of {geometry.capacity}, model {nominal.epoch_peaks[-1]}")


def rates(report, records, config):
    window = config.get("rate_window")
    if not window or not records:
        return
    first, last = window
    drain = RATE_DRAIN if config.get("rate_bound") else 0
    inside = [r for r in records if first <= r["slot"] < last + drain]
    seconds = (last - first) * CROSSING_PS * 1e-12
    payload = sum(r["payload"] for r in inside)
    wire = sum(r["wire"] for r in inside)
    report.figure("readout rate", f"{payload / seconds / 1e6:.2f} MB/s of event data, {wire / seconds / 1e6:.2f} MB/s "
                                  f"on the wire, {len(inside)} packets in {seconds * 1e3:.3f} ms"
                                  + (f" (arrivals up to {drain} crossings after it)" if drain else ""))
    if "offered" in config:
        kept = config["offered"] - len(config.get("withheld", []))
        report.figure("accepts", f"{config['offered']} offered ({config['offered'] / seconds / 1e3:.1f} kHz), "
                                 f"{kept} sent to the board ({kept / seconds / 1e3:.1f} kHz), "
                                 f"{len(config.get('withheld', []))} withheld while busy")


def rate_bound(report, config, seen, plan, by_number, geometry):
    """Event data of the accepts of the window, counted as it reaches the host, against the
    data that the drawn accepts carry at 216 bytes each."""
    first, last = config["rate_window"]
    seconds = (last - first) * CROSSING_PS * 1e-12
    event_bytes = 2 * geometry.event_words
    floor = int(ACCEPT_HZ * seconds)
    offered = config.get("offered", 0)
    full = [rec for rec in seen.values() if len(rec["words"]) == geometry.event_words and not rec["truncated"]]
    inside = [rec for rec in full if first <= rec["slot"] < last + RATE_DRAIN]
    measured = sum(rec["payload"] for rec in inside) / seconds
    implied = offered * event_bytes / seconds
    failures = []
    if offered < floor:
        failures.append(f"{offered} accepts drawn, 100 kHz over the window needs {floor}")
    if measured < implied:
        failures.append(f"{measured / 1e6:.3f} MB/s of event data, the {offered} drawn accepts need "
                        f"{implied / 1e6:.3f} MB/s; {offered - len(inside)} events short by crossing "
                        f"{last + RATE_DRAIN}")
    report.check("event data at the rate of the drawn accepts", failures,
                 f"{measured / 1e6:.3f} MB/s measured, {implied / 1e6:.3f} MB/s needed "
                 f"({offered} accepts of {event_bytes} bytes in {seconds * 1e3:.3f} ms)")

    # An event alone takes the shortest pin-to-host time of the run, so beyond that it waits
    # behind other events in the derandomizer. Bursts are counted in that queue, because the
    # pin-to-host time alone spans several accepts of a burst without any queue.
    keys = [key for key, rec in seen.items() if len(rec["words"]) == geometry.event_words]
    alone = min(seen[key]["slot"] - plan[by_number[key]].pin for key in keys)
    steps = sorted([(plan[by_number[key]].pin + alone, 1) for key in keys] + [(seen[key]["slot"], -1) for key in keys])
    queued = highest = top = bursts = 0
    for _, step in steps:
        queued += step
        highest = max(highest, queued)
        top = max(top, queued)
        if queued == 0:
            bursts += top >= BURST_EVENTS
            top = 0
    report.figure("queue behind the port", f"up to {highest} events waiting beyond the shortest pin-to-host time "
                                           f"of {alone} crossings, {bursts} times {BURST_EVENTS} or more, "
                                           f"each emptied again")
    report.check("Poisson bursts queued and drained", [] if bursts >= BURSTS else
                 [f"{bursts} queues of {BURST_EVENTS} or more events, the run needs {BURSTS}"])


def check_stalls(report, config, timeline, pins, seen, plan, by_number, geometry):
    """Every stall of the reader raises busy, accepts are withheld while it is high, and after
    readout is enabled again busy falls and accepted events reach the host again."""
    ends = [off for off, _ in config["stalls"][1:]] + [config["crossings"]]
    withheld = [c + config["latency"] for c in config.get("withheld", [])]
    arrived = sorted(plan[by_number[key]].pin for key, rec in seen.items()
                     if len(rec["words"]) == geometry.event_words)
    failures, shown = [], []
    for (off, on), end in zip(config["stalls"], ends):
        span = [(a, b) for a, b in timeline["busy"] if off <= a < on]
        if not span:
            failures.append(f"no busy rise while readout was disabled from crossing {off} to {on}")
            continue
        rise, fall = span[0]
        if fall is None or not on <= fall < end:
            failures.append(f"busy that rose at crossing {rise} does not fall between {on} and {end}")
            continue
        held_back = sum(1 for pin in withheld if off <= pin < end)
        resumed = sum(1 for pin in arrived if fall <= pin < end)
        if not held_back:
            failures.append(f"no accept withheld between crossings {off} and {end}")
        if not resumed:
            failures.append(f"no full event accepted after busy fell at crossing {fall}")
        shown.append(f"stall {off} to {on}: busy {rise} to {fall}, {held_back} withheld, {resumed} full events after")
    report.check("busy rises, withholds and recovers in every stall", failures, "; ".join(shown))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run_dir", type=pathlib.Path)
    parser.add_argument("--only", nargs="*", help="checks that decide the exit status")
    args = parser.parse_args(argv)
    report = Report()
    try:
        config = json.loads((args.run_dir / "readout.json").read_text())
        check_run(args.run_dir, config, report)
        report.check("checker ran", [])
    except Exception as exc:  # a checker that cannot run fails
        report.check("checker ran", [f"{type(exc).__name__}: {exc}"])
    text = report.text()
    (args.run_dir / "readout_check.txt").write_text(text + "\n")
    print(text)
    deciding = report.failed if not args.only else [n for n in report.failed if n in args.only]
    return 1 if deciding else 0


if __name__ == "__main__":
    sys.exit(main())
