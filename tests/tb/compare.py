#!/usr/bin/env python3
"""Checks every captured trigger and halo word of a testbench run against the model."""

import argparse
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from expect import HALO_DATA_INVERT, read_expected  # noqa: E402

ORBIT = 3564
TRIG_IDLE = (0xFFFFF << 15) | 1
TRIG_MARKER = (0xFFFFF << 15) | 2
HALO_CONTROL = {0xE54: "idle", 0xE55: "idle with ready", 0xF54: "marker", 0xF55: "marker with ready"}
SHOWN = 40
TRIG_CONTROL = ({0x001, 0x002}, {0xFF8}, {0x7FF})
# A bridge switch stops the sender's edge clock for about 200 ns (8 slots), and the
# receiver then needs four control words at the new bit offset. Until it realigns it
# reads rotated control words at the old offset, which are not words of the board.
REALIGN_LOOKBACK = 20


def read_link(path, control, report, name):
    """Words of one receiver log as {slot: word}. At every realign after the first
    alignment, the words read at the old offset since its last control word are
    dropped, within REALIGN_LOOKBACK slots of the realign; they count as missing."""
    entries = []
    aligns = 0
    dropped = 0
    for line in pathlib.Path(path).read_text().split("\n"):
        if line.startswith("# align"):
            aligns += 1
            if aligns == 1:
                continue
            at = int(line.split()[2])
            while entries and entries[-1][0] >= at - REALIGN_LOOKBACK and entries[-1][1] not in control:
                entries.pop()
                dropped += 1
            continue
        if not line or line.startswith("#"):
            continue
        slot, word = line.split()
        entries.append((int(slot), int(word, 16)))
    if aligns > 1:
        report.note(f"{name}: {aligns - 1} realignments, {dropped} words at the old offset dropped")
    return dict(entries)


def where(crossing):
    return f"crossing {crossing} (orbit {crossing // ORBIT}, bcid {crossing % ORBIT})"


def trigger_fields(expected, got):
    out = []
    if (expected ^ got) & 0x7FFF:
        out.append(f"tile energy expected {expected & 0x7FFF} got {got & 0x7FFF}")
    diff = ((expected ^ got) >> 15) & 0xFFFFF
    if diff:
        crystals = [i for i in range(20) if diff >> i & 1]
        exp_v = [i for i in range(20) if expected >> (15 + i) & 1]
        got_v = [i for i in range(20) if got >> (15 + i) & 1]
        out.append(f"veto crystals {crystals} differ, expected {exp_v} got {got_v}")
    if (expected ^ got) >> 35 & 1:
        out.append(f"late expected {expected >> 35 & 1} got {got >> 35 & 1}")
    return "; ".join(out)


def halo_fields(expected, got):
    out = []
    for position in range(4):
        e = (expected ^ HALO_DATA_INVERT) >> (9 - 3 * position) & 7
        g = (got ^ HALO_DATA_INVERT) >> (9 - 3 * position) & 7
        if e != g:
            out.append(f"code {position} expected {e} got {g}")
    return "; ".join(out)


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.counts = {}

    def fail(self, text):
        self.failures.append(text)

    def note(self, text):
        self.notes.append(text)


def in_window(slot, window):
    return window is not None and window[0] <= slot < window[1]


def data_segments(kinds):
    """(first, last) slots of each run of data words."""
    segments = []
    start = None
    previous = None
    for slot in sorted(kinds):
        if kinds[slot] == "data":
            if start is None or previous is None or slot != previous + 1 or kinds[previous] != "data":
                if start is not None:
                    segments.append((start, previous))
                start = slot
        elif start is not None:
            segments.append((start, previous))
            start = None
        previous = slot
    if start is not None:
        segments.append((start, previous))
    return segments


def check_recovery(report, name, segments, latency, after, limit_orbits, end_slot):
    """Data must begin again within limit_orbits of slot 'after'."""
    resumed = [s for s, _ in segments if s >= after]
    if not resumed:
        report.fail(f"{name}: no data after slot {after} by the end of the run "
                    f"({(end_slot - after) / ORBIT:.1f} orbits later)")
        return None
    orbits = (resumed[0] - after) / ORBIT
    report.note(f"{name}: data again at {where(resumed[0] - latency)}, {orbits:.2f} orbits after slot {after}")
    if orbits > limit_orbits:
        report.fail(f"{name}: data again only {orbits:.1f} orbits after slot {after}, limit {limit_orbits}")
    return orbits


# A board in ready that has started data restarts at the crossing edge after its partner's first
# control word without the ready bit, and the words in its encoder and transmit pipeline (two
# crossings) still leave as data, so its last data word is due about four crossings after that
# word. The limit leaves room for the cable and the sampling point.
RESTART_SEEN = 8
# a scan and a handshake of both ends, as the halo chapter bounds the return to data
RESTART_BOUND = 8000 + 6 * ORBIT
# crossings of data after the return in which every word must be judged
RESTART_JUDGED = 1000


def partner_restart(report, run_dir, name, link, segments, kinds, end):
    """The neighbor restarts in ready at the board's first data word. The board must leave data
    within RESTART_SEEN crossings of the neighbor's first word without ready, and both ends must be
    in data again within RESTART_BOUND crossings with no register access."""
    log = (run_dir / f"halo_tx{link}.txt").read_text().split("\n")
    marks = [i for i, line in enumerate(log) if line.startswith("# restart")]
    if not marks:
        report.fail(f"{name}: the neighbor never restarted in ready at a data word of the board, so the "
                    f"restart was not driven")
        return
    restart = int(log[marks[0]].split()[2])
    sent = next((line.split() for line in log[marks[0] + 1:] if line and not line.startswith("#")), None)
    if sent is None:
        report.fail(f"{name}: the neighbor sent nothing after its restart at slot {restart}")
        return
    plain = int(sent[0])
    again = [int(line.split()[2]) for line in log[marks[0] + 1:] if line.startswith("# data")]
    back = again[0] if again else end
    late = [slot for slot in range(plain + RESTART_SEEN, min(back, end)) if kinds.get(slot) == "data"]
    report.note(f"{name}: neighbor restarted at the board's data word of slot {restart}, first word without "
                f"ready at slot {plain} ({sent[1]}), neighbor in data again at "
                f"{again[0] if again else 'no slot'}")
    if late:
        report.fail(f"{name}: the board sent {len(late)} data words from slot {late[0]} to {late[-1]} while its "
                    f"partner had restarted and was not in data (first word without ready at slot {plain}), "
                    f"limit {RESTART_SEEN} crossings")
    last = max([slot for slot in range(plain, min(back, end)) if kinds.get(slot) == "data"], default=None)
    if last is not None and not late:
        report.note(f"{name}: board's last data word {last - plain} crossings after the first word without ready")
    if not again or again[0] - restart > RESTART_BOUND:
        report.fail(f"{name}: neighbor not in data again {again[0] - restart if again else end - restart} crossings "
                    f"after its restart at slot {restart}{'' if again else ' (end of the run)'}, bound {RESTART_BOUND}")
    resumed = [first for first, _ in segments if first > plain + RESTART_SEEN]
    if not resumed or resumed[0] - restart > RESTART_BOUND:
        report.fail(f"{name}: board not sending data again {resumed[0] - restart if resumed else end - restart} "
                    f"crossings after the neighbor's restart at slot {restart}"
                    f"{'' if resumed else ' (end of the run)'}, bound {RESTART_BOUND}")
        return
    report.note(f"{name}: board sending data again at slot {resumed[0]}, {resumed[0] - restart} crossings after the "
                f"neighbor's restart")
    if end - resumed[0] < RESTART_JUDGED:
        report.fail(f"{name}: the run ends {end - resumed[0]} crossings after data returned at slot {resumed[0]}, "
                    f"fewer than {RESTART_JUDGED}")


def lead_in(segments):
    """Slots from one orbit before each data segment to its end. Outside them the
    links may run on the holdover clock, so words may be missing and markers
    may sit anywhere, but every word must still be a control word."""
    ranges = []
    for first, last in segments:
        ranges.append((first - ORBIT, last + 1))
    return ranges


def strict(slot, ranges):
    return any(a <= slot < b for a, b in ranges)


def reset_windows(config, segments, end, output):
    """(first, last, restart) slots of each reset of the run. Words in them are not
    compared. A restart window lasts until data begins again, which must then be at
    an orbit boundary; in the others the data may go on where it left off."""
    windows = []
    for reset in config.get("resets", []):
        if output not in reset.get("outputs", ["trigger", "halo"]):
            continue
        first, last = reset["window"]
        restart = reset.get("restart")
        # "any": data may go on through the window, or stop in it and begin again later
        if restart == "any":
            restart = not any(a <= last <= b for a, b in segments)
        if restart:
            later = [s for s, _ in segments if s >= last]
            last = later[0] if later else end
        windows.append((first, last, bool(restart)))
    return windows


def window_of(slot, windows):
    return next((w for w in windows if w[0] <= slot < w[1]), None)


def check_resets(report, name, config, kinds, segments, latency, end, output):
    """Only control words while a reset is asserted, and data again after each restart."""
    for quiet in config.get("quiet", []):
        if output not in quiet.get("outputs", ["trigger", "halo"]):
            continue
        first, last = quiet["window"]
        data = [s for s in range(first, min(last, end)) if kinds.get(s) == "data"]
        if data:
            report.fail(f"{name}: {len(data)} data words while {quiet['name']} was asserted (slots {first} to "
                        f"{last}), first at slot {data[0]}")
    for reset in config.get("resets", []):
        if reset.get("restart") is True and output in reset.get("outputs", ["trigger", "halo"]):
            check_recovery(report, f"{name} after {reset['name']}", segments, latency, reset["window"][1],
                           config.get("recover_orbits", 300), end)


def check_trigger(report, run_dir, config, expected, valid_range):
    latency = config["trig_latency"]
    links = [read_link(run_dir / f"trig{k}.txt", TRIG_CONTROL[k], report, f"trigger link {k}") for k in range(3)]
    end = config["crossings"] - 2
    starts = [min(link) if link else None for link in links]
    if None in starts:
        report.fail("trigger: a link never showed control words, so no word boundary was found")
        return
    begin = max(starts)
    stop = config.get("stop")
    grace = config.get("stop_grace", 0)

    words = {}
    kinds = {}
    for slot in range(begin, end):
        if any(slot not in link for link in links):
            kinds[slot] = "missing"
            continue
        word = links[0][slot] | links[1][slot] << 12 | links[2][slot] << 24
        words[slot] = word
        kinds[slot] = "control" if word in (TRIG_IDLE, TRIG_MARKER) else "data"
    segments = data_segments(kinds)
    ranges = lead_in(segments)
    windows = reset_windows(config, segments, end, "trigger")

    state = "control"
    compared = mismatches = shown = missing = 0
    for slot in range(begin, end):
        crossing = slot - latency
        kind = kinds[slot]
        window = window_of(slot, windows)
        if window:
            if window[2]:
                state = "control"
            continue
        if kind == "missing":
            if strict(slot, ranges):
                missing += 1
                if missing <= 5:
                    report.fail(f"trigger: slot {slot}: no word on links "
                                f"{[k for k in range(3) if slot not in links[k]]}")
            state = "control"
            continue
        word = words[slot]
        if kind == "control":
            if strict(slot, ranges):
                if word == TRIG_MARKER and crossing % ORBIT != 0:
                    report.fail(f"trigger: marker at {where(crossing)}")
                if word == TRIG_IDLE and crossing % ORBIT == 0:
                    report.fail(f"trigger: idle in place of the marker at {where(crossing)}")
            if state == "data" and not in_window(slot, (stop[0], stop[0] + grace) if stop else None):
                report.fail(f"trigger: data stopped at {where(crossing)} without a clock loss")
            state = "control"
            continue
        if state == "control" and crossing % ORBIT != 0:
            report.fail(f"trigger: data starts at {where(crossing)}, not at an orbit boundary")
        state = "data"
        if stop and stop[0] + grace <= slot < stop[1]:
            report.fail(f"trigger: data word {word:09x} at slot {slot} while the bunch clock is stopped")
            continue
        if not valid_range[0] <= crossing < valid_range[1]:
            report.fail(f"trigger: data word at {where(crossing)}, outside the modelled crossings")
            continue
        compared += 1
        if word != expected[crossing]:
            mismatches += 1
            if shown < SHOWN:
                report.fail(f"trigger: {where(crossing)}: {trigger_fields(expected[crossing], word)} "
                            f"(expected {expected[crossing]:09x} got {word:09x})")
                shown += 1
    if missing > 5:
        report.fail(f"trigger: {missing - 5} more slots without a word")
    if mismatches > shown:
        report.fail(f"trigger: {mismatches - shown} more mismatching words not listed")
    report.counts["trigger words compared"] = compared
    report.counts["trigger mismatches"] = mismatches
    report.note(f"trigger: data segments (slots) {segments}")
    if stop:
        inside = [s for s in range(stop[0] + grace, min(stop[1], end)) if kinds.get(s) == "control"]
        length = min(stop[1], end) - stop[0] - grace
        report.note(f"trigger: {len(inside)} control words in {length} slots of the clock stop")
        if length > 0 and len(inside) < 0.99 * length:
            report.fail(f"trigger: only {len(inside)} control words in {length} slots of the clock stop")
    if compared == 0:
        report.fail("trigger: no data word was compared")
        return
    first = segments[0][0]
    report.note(f"trigger: first data at {where(first - latency)}, slot {first}")
    if first > config.get("first_data_by", end):
        report.fail(f"trigger: first data only at slot {first}, limit {config['first_data_by']}")
    if stop and config.get("expect_no_recovery"):
        after = [s for s, _ in segments if s >= stop[0]]
        if after:
            report.fail(f"trigger: data again at slot {after[0]}, but the board must stay idle after this stop")
        else:
            report.note(f"trigger: only control words from the stop at slot {stop[0]} to the end of the run")
    elif stop:
        check_recovery(report, "trigger", segments, latency, stop[1], config.get("recover_orbits", 300), end)
    check_resets(report, "trigger", config, kinds, segments, latency, end, "trigger")
    if mismatches:
        diagnose_offset(report, links, expected, latency, valid_range)


def diagnose_offset(report, links, expected, latency, valid_range):
    """Name the latency that would match best, to tell an offset from a logic fault."""
    best = None
    for shift in range(-4, 5):
        good = total = 0
        for slot in links[0]:
            if slot in links[1] and slot in links[2]:
                word = links[0][slot] | links[1][slot] << 12 | links[2][slot] << 24
                crossing = slot - latency - shift
                if word in (TRIG_IDLE, TRIG_MARKER) or not valid_range[0] <= crossing < valid_range[1]:
                    continue
                total += 1
                good += word == expected[crossing]
        if total and (best is None or good > best[1]):
            best = (shift, good, total)
    if best and best[0] != 0:
        report.note(f"trigger: latency {latency + best[0]} would match {best[1]} of {best[2]} data words")


def check_halo(report, run_dir, config, expected, valid_range):
    latency = config["halo_latency"]
    end = config["crossings"] - 2
    dead = config.get("dead")
    stop = config.get("stop")
    # The board's link clock switches to holdover at a stop and the neighbor reads
    # rotated words at its old offset until it realigns, which can take longer than
    # REALIGN_LOOKBACK. Halo words from just before the stop to the end of its grace
    # are therefore not judged.
    blind = (stop[0] - 4, stop[0] + config.get("stop_grace", 0)) if stop else None
    for link in range(6):
        name = f"halo link {link}"
        words = read_link(run_dir / f"halo_rx{link}.txt", set(HALO_CONTROL), report, name)
        if blind:
            words = {slot: word for slot, word in words.items() if not in_window(slot, blind)}
        if not words:
            report.fail(f"{name}: the neighbor never found a word boundary")
            continue
        if link in config.get("idle_links", []):
            # a link whose receiver must never align sends no data
            data = [slot for slot, word in words.items() if word >> 9 != 7]
            if data:
                report.fail(f"{name}: {len(data)} data words, first at slot {data[0]}, on a link that must "
                            f"stay out of data mode")
            else:
                report.note(f"{name}: control words only, as required")
            continue
        kinds = {}
        for slot in range(min(words), end):
            if slot not in words:
                kinds[slot] = "missing"
            else:
                kinds[slot] = "control" if words[slot] >> 9 == 7 else "data"
        state = "control"
        ranges = lead_in(data_segments(kinds))
        windows = reset_windows(config, data_segments(kinds), end, "halo")
        compared = mismatches = shown = 0
        for slot in range(min(words), end):
            crossing = slot - latency
            window = window_of(slot, windows)
            if window:
                if window[2]:
                    state = "control"
                continue
            if slot not in words:
                if blind and in_window(slot, blind):
                    state = "control"
                continue
            word = words[slot]
            if word >> 9 == 7:
                if word not in HALO_CONTROL:
                    report.fail(f"{name}: code error {word:03x} at slot {slot}")
                elif strict(slot, ranges) and (word >> 8 == 0xF) != (crossing % ORBIT == 0):
                    report.fail(f"{name}: {HALO_CONTROL[word]} at {where(crossing)}")
                state = "control"
                continue
            if state == "control" and crossing % ORBIT != 0:
                report.fail(f"{name}: data starts at {where(crossing)}, not at an orbit boundary")
            state = "data"
            if dead and link in dead["links"] and in_window(slot, dead["window"]):
                continue
            if stop and stop[0] + config.get("stop_grace", 0) <= slot < stop[1]:
                report.fail(f"{name}: data word {word:03x} at slot {slot} while the bunch clock is stopped")
                continue
            if not valid_range[0] <= crossing < valid_range[1]:
                continue
            compared += 1
            if word != expected[crossing][link]:
                mismatches += 1
                if shown < SHOWN // 4:
                    report.fail(f"{name}: {where(crossing)}: {halo_fields(expected[crossing][link], word)}")
                    shown += 1
        if mismatches > shown:
            report.fail(f"{name}: {mismatches - shown} more mismatching words not listed")
        report.counts[f"{name} words compared"] = compared
        segments = data_segments(kinds)
        if compared == 0:
            report.fail(f"{name}: no data word was compared")
            continue
        report.note(f"{name}: data segments (slots) {segments}")
        check_resets(report, name, config, kinds, segments, latency, end, "halo")
        if link in config.get("restart", {}).get("links", []):
            partner_restart(report, run_dir, name, link, segments, kinds, end)
        if dead and link in dead["links"]:
            check_recovery(report, name, segments, latency, dead["window"][1],
                           config.get("recover_orbits", 300), end)
            tx_log = (run_dir / f"halo_tx{link}.txt").read_text().split("\n")
            again = [int(line.split()[2]) for line in tx_log if line.startswith("# data")
                     and int(line.split()[2]) >= dead["window"][1]]
            if not again:
                report.fail(f"{name}: the neighbor end never returned to data after its restart")
            else:
                report.note(f"{name}: neighbor end in data again at slot {again[0]}")
        if stop and config.get("expect_no_recovery"):
            if any(s >= stop[0] for s, _ in segments):
                report.fail(f"{name}: data again after the stop, but the board must stay idle")
        elif stop:
            check_recovery(report, name, segments, latency, stop[1], config.get("recover_orbits", 300), end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run_dir")
    args = parser.parse_args()
    run_dir = pathlib.Path(args.run_dir)
    config = json.loads((run_dir / "config.json").read_text())
    report = Report()
    try:
        trig, halo = read_expected(run_dir)
        valid_range = tuple(config["valid_range"])
        check_trigger(report, run_dir, config, trig, valid_range)
        check_halo(report, run_dir, config, halo, valid_range)
    except (OSError, ValueError, KeyError) as exc:
        report.fail(f"compare could not run: {exc!r}")
    lines = [f"{k}: {v}" for k, v in report.counts.items()] + report.notes
    lines += [f"FAIL {text}" for text in report.failures]
    (run_dir / "compare.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
