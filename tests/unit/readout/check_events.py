#!/usr/bin/env python3
"""Check a readout testbench log against the event format of the data formats document."""
import sys

CROSSINGS = 3564
CHANNELS = 20
# crossings from an l1a pin crossing to tm.l1a, proc_timing at SAMPLE_SLOT 0
ACCEPT_DELAY = 3


def code_of(x, c):
    return (x * 7919 + c * 104729 + (x >> 3) * 13) & 0xFFF


def flags_of(x, c):
    sel = (x * 31 + c * 17) % 7 == 0
    veto = sel and (x + c) % 3 == 0
    late = sel and (x + c) % 3 == 1
    sat = (x * 13 + c * 7) % 29 == 0
    return (sat << 3) | (sel << 2) | (veto << 1) | late


def sample_word(x, c):
    return (flags_of(x, c) << 12) | code_of(x, c)


class Checker:
    def __init__(self):
        self.errors = []
        self.params = {}
        self.accepts = {}
        self.events = []
        self.counters = {}
        self.general = {}
        self.capture = {}
        self.resets = {}
        self.valid_from = {}
        self.partial = []
        self.busy_release = {}
        self.stats = {"full": 0, "lost": 0, "too_old": 0, "truncated": 0}

    def error(self, text):
        if len(self.errors) < 50:
            self.errors.append(text)
        else:
            self.errors.append(None)

    def read(self, path):
        with open(path) as f:
            for number, line in enumerate(f, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "P":
                    it = iter(fields[1:])
                    for key in it:
                        value = next(it)
                        self.params[key] = int(value) if value.isdigit() else value
                elif kind == "A":
                    self.accepts.setdefault(int(fields[1]), []).append(int(fields[2]))
                elif kind == "E":
                    self.events.append((int(fields[1]), [int(w, 16) for w in fields[2:]]))
                elif kind == "R":
                    self.resets[int(fields[1])] = int(fields[2])
                elif kind == "V":
                    self.valid_from[int(fields[1])] = int(fields[2])
                elif kind == "B":
                    self.busy_release[int(fields[1])] = int(fields[2])
                elif kind == "X":
                    self.partial.append((int(fields[1]), int(fields[2])))
                elif kind == "C":
                    self.counters.setdefault(int(fields[1]), {})[fields[2]] = int(fields[3])
                elif kind == "G":
                    self.general[fields[1]] = [int(v) for v in fields[2:]]
                elif kind == "K":
                    self.capture[int(fields[1])] = int(fields[2], 16)
                elif kind == "F":
                    self.error("testbench failure: " + " ".join(fields[1:]))
                elif kind == "Z":
                    self.general["end"] = [int(fields[1])]
                else:
                    self.error(f"line {number}: unparsed: {line.strip()}")
        for key in ("window", "pre", "capacity", "latency", "test"):
            if key not in self.params:
                self.error(f"missing parameter {key}")
        if "end" not in self.general:
            self.error("log has no end marker, the run did not finish")

    def check_event(self, epoch, words):
        window = self.params["window"]
        pre = self.params["pre"]
        latency = self.params["latency"]
        full_length = 8 + CHANNELS * window
        length = words[0]
        if len(words) != length:
            self.error(f"epoch {epoch}: event of {len(words)} words announces {length}")
            return None
        # filler after a clk_proc reset: every word from the first 0xffff on
        fill_at = None
        for i, w in enumerate(words[1:], 1):
            if w == 0xFFFF and (i == 1 or i >= 8):
                if all(v == 0xFFFF for v in words[i:]):
                    fill_at = i
                    break
        status_word = words[1]
        if fill_at == 1:
            self.stats["truncated"] += 1
            return "truncated"
        status = status_word >> 12
        if status_word & 0xFFF != (window << 8) | 1:
            self.error(f"epoch {epoch}: bad window or version {status_word:04x}")
        number = (words[2] << 16) | words[3]
        bcid = words[4]
        orbit = (words[5] << 16) | words[6]
        lost_count = words[7]
        accepts = self.accepts.get(epoch, [])
        if number >= len(accepts):
            self.error(f"epoch {epoch}: event number {number} but only {len(accepts)} accepts")
            return None
        accepted = accepts[number] - latency
        if bcid != accepted % CROSSINGS or orbit != accepted // CROSSINGS:
            self.error(f"epoch {epoch} event {number}: crossing {orbit}:{bcid}, expected "
                       f"{accepted // CROSSINGS}:{accepted % CROSSINGS}")
        if fill_at is not None:
            if status != 0 or length != full_length:
                self.error(f"epoch {epoch} event {number}: filler in a header-only record")
            self.stats["truncated"] += 1
            body = words[8:fill_at]
            kind = "truncated"
        elif status == 0:
            if length != full_length:
                self.error(f"epoch {epoch} event {number}: length {length} with status 0")
                return None
            body = words[8:]
            kind = "full"
        elif status in (1, 4):
            if length != 8:
                self.error(f"epoch {epoch} event {number}: header-only status {status} with length {length}")
            body = []
            kind = "lost" if status == 1 else "too_old"
        else:
            self.error(f"epoch {epoch} event {number}: status {status:x}")
            return None
        for i, w in enumerate(body):
            c, k = divmod(i, window)
            x = accepted - pre + k
            if w != sample_word(x, c):
                self.error(f"epoch {epoch} event {number}: crystal {c} sample {k} is {w:04x}, "
                           f"expected {sample_word(x, c):04x}")
                break
        # accepts before the buffer again holds L + WINDOW valid rows must be lost records
        start = self.valid_from.get(epoch)
        if start is not None and accepts[number] < start + latency + window and kind != "lost":
            self.error(f"epoch {epoch} event {number}: accept {accepts[number]} inside the hold "
                       f"after {start} gave a {kind} record")
        if kind != "truncated":
            self.stats[kind] += 1
        return (number, kind, lost_count)

    def check_events(self):
        by_epoch = {}
        for epoch, words in self.events:
            result = self.check_event(epoch, words)
            if result is not None and result != "truncated":
                by_epoch.setdefault(epoch, []).append(result)
        for epoch, records in by_epoch.items():
            numbers = [r[0] for r in records]
            if len(set(numbers)) != len(numbers):
                self.error(f"epoch {epoch}: an event number appears twice")
            ordered = sorted(records)
            previous_number, previous_lost = -1, 0
            flushed = self.counters.get(max(self.counters, default=0), {}).get("flushed", 0)
            for number, kind, lost_count in ordered:
                gap = number - previous_number - 1
                expected = previous_lost + gap + (1 if kind == "lost" else 0)
                if flushed == 0 and lost_count != min(expected, 0xFFFF):
                    self.error(f"epoch {epoch} event {number}: lost count {lost_count}, expected {expected}")
                previous_number, previous_lost = number, lost_count
        # the last epoch drains completely
        last = max(self.accepts, default=None)
        if last is not None and last in self.counters:
            c = self.counters[last]
            got = len(by_epoch.get(last, []))
            if c["accepts"] != len(self.accepts[last]):
                self.error(f"accept counter {c['accepts']}, testbench sent {len(self.accepts[last])}")
            if c["records"] + c["dropped"] + c["flushed"] != c["accepts"]:
                self.error(f"epoch {last}: {c['records']} records + {c['dropped']} dropped + "
                           f"{c['flushed']} flushed != {c['accepts']} accepts")
            # a clk_eth reset also discards what the derandomizer holds
            eth_reset = self.params.get("test") in ("eth_reset", "eth_edge")
            if got > c["records"] or (got != c["records"] and not eth_reset):
                self.error(f"epoch {last}: {got} records received, {c['records']} built")
            if c["fill"] != 0 or c["held"] != 0:
                self.error(f"derandomizer not empty at the end: fill {c['fill']} held {c['held']}")
        capacity = self.params["capacity"]
        for epoch, c in self.counters.items():
            if c.get("peak", 0) > capacity:
                self.error(f"epoch {epoch}: held peak {c['peak']} above the capacity {capacity}")

    def check_busy(self):
        # busy holds from a reset until L + ACCEPT_DELAY + WINDOW crossings have valid samples
        # and results, and results trail their samples by up to 32 crossings
        latency = self.params["latency"]
        window = self.params["window"]
        for epoch, start in self.valid_from.items():
            release = self.busy_release.get(epoch)
            if release is None:
                if epoch != max(self.valid_from):
                    self.error(f"epoch {epoch}: busy never fell after the reset")
                continue
            low = start + latency + ACCEPT_DELAY + window
            if not low <= release <= low + 34:
                self.error(f"epoch {epoch}: busy fell in crossing {release}, expected {low} to {low + 34}")

    def check_outcomes(self):
        # the tests that drive rows out of the buffer must show every kind of record
        test = self.params.get("test")
        if test in ("burst", "late_rows"):
            for kind in ("full", "lost", "too_old"):
                if self.stats[kind] == 0:
                    self.error(f"{test}: no {kind} record")
        if test == "overrun":
            for kind in ("full", "lost"):
                if self.stats[kind] == 0:
                    self.error(f"{test}: no {kind} record")
        if test == "eth_edge":
            edge = self.general.get("run_edge_accepts", [0])[0]
            if edge == 0:
                self.error("eth_edge: no accept in the cycle of the return to RUN")
            self.stats["edge"] = edge
        if test == "stale_rows":
            for kind in ("full", "too_old"):
                if self.stats[kind] == 0:
                    self.error(f"{test}: no {kind} record")
        if test == "capture_race" and self.general.get("capture_race") != [8, 0]:
            self.error(f"capture_race: {self.general.get('capture_race')}, expected 8 reads in the write "
                       f"cycle of their word and no mismatch")
        if test == "first_cycle":
            if self.general.get("first_cycle_eth") != [1, 0]:
                self.error(f"first_cycle: clk_eth releases and words in their first cycle "
                           f"{self.general.get('first_cycle_eth')}, expected [1, 0]")
            if "first_cycle_register" not in self.general:
                self.error("first_cycle: no register read after rst")
        if test == "late_rows":
            window = self.params["window"]
            span = (3 + 24 * (window - 1) + 2) // 3 + 2
            limit = 1024 - ACCEPT_DELAY - self.params["pre"] - span - 16
            if self.general.get("latency_high") != [0, limit]:
                self.error(f"latency write above the limit read {self.general.get('latency_high')}, "
                           f"expected [0, {limit}]")

    def check_capture(self):
        if not self.capture:
            return
        window = self.params["window"]
        pre = self.params["pre"]
        status = self.general.get("capture_status", [0])[0]
        count = status & 0x7F
        if count == 0:
            self.error("capture recorded nothing")
        for r in range(count):
            w = [self.capture[r * 8 + i] for i in range(8)]
            flags = w[0] >> 28
            stale = (w[0] >> 27) & 1
            crystal = (w[0] >> 16) & 0x1F
            bcid = w[0] & 0xFFF
            x = w[1] * CROSSINGS + bcid
            first_valid = max(self.valid_from.values(), default=0)
            if stale != (x - pre < first_valid):
                self.error(f"capture record {r}: stale bit {stale} for crossing {x}")
            f = flags_of(x, crystal)
            if flags != f or not (f & 4) or not (f & 3):
                self.error(f"capture record {r}: flags {flags:x}, expected {f:x} with veto or late")
            if w[2] & 0xFFF != (x * 3 + crystal) & 0xFFF or (w[2] >> 16) & 0xF != window:
                self.error(f"capture record {r}: word 2 {w[2]:08x}")
            for k in range(window if not stale else 0):
                word = (w[3 + k // 2] >> (16 * (k % 2))) & 0xFFFF
                if word != sample_word(x - pre + k, crystal):
                    self.error(f"capture record {r}: sample {k} {word:04x}, "
                               f"expected {sample_word(x - pre + k, crystal):04x}")
        self.stats["captured"] = count

    def check_registers(self):
        g = self.general
        expect = {
            "latency_default": [500],
            "latency_written": [0, 300],
            "latency_low": [0, 64],
            "write_read_only": [1],
            "unknown": [1],
        }
        span = g.get("read_span_cycles")
        if span is None:
            self.error("no read span measured")
        elif span[0] > span[1]:
            self.error(f"last row read {span[0]} cycles after the age check, bound {span[1]}")
        self.stats["span"] = span[0] if span else None
        builder = g.get("builder_cycles")
        if builder and builder[0]:
            self.stats["build"] = f"{builder[0]}/{builder[1]}"
        for key, value in expect.items():
            if key in g and g[key] != value:
                self.error(f"register check {key}: {g[key]}, expected {value}")
        if self.params.get("test") == "registers":
            missing = [k for k in expect if k not in g]
            if missing:
                self.error(f"register checks not run: {missing}")


def main():
    if len(sys.argv) != 2:
        print("usage: check_events.py LOG", file=sys.stderr)
        return 2
    checker = Checker()
    checker.read(sys.argv[1])
    if not checker.errors:
        checker.check_events()
        checker.check_capture()
        checker.check_registers()
        checker.check_busy()
        checker.check_outcomes()
        if checker.params.get("test") not in ("registers", "capture_race") and not checker.events:
            checker.error("no events received")
    summary = " ".join(f"{k}={v}" for k, v in checker.stats.items())
    if checker.errors:
        for e in checker.errors:
            print("FAIL", e if e is not None else "(further errors left out)")
        print(f"FAIL {sys.argv[1]}: {summary}")
        return 1
    print(f"PASS {sys.argv[1]}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
