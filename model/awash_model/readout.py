from dataclasses import dataclass, field, replace

import numpy as np

from .core import FORMAT_VERSION, STATUS_LOST, STATUS_TOO_OLD, STATUS_TRUNCATED
from .params import CROSSINGS_PER_ORBIT, NUM_CHANNELS

LATENCY_BUFFER_DEPTH = 1024
DERAND_BANKS = 15
HEADER_WORDS = 8
MAIN_DEPTH = 16
SIDE_DEPTH = 8
LATENCY_MIN = 64
ACCEPT_DELAY = 3

FULL = "full"
LOST = "lost"
TOO_OLD = "too_old"
DROPPED = "dropped"
UNTAKEN = "untaken"
FLUSHED = "flushed"
STATUS_BITS = {FULL: 0, LOST: STATUS_LOST, TOO_OLD: STATUS_TOO_OLD}

PROC_MHZ = 120.24
ETH_MHZ = 125.0
# byte times of a readout frame beyond the payload: preamble, headers, FCS and gap
FRAME_OVERHEAD_BYTES = 8 + 42 + 4 + 12


@dataclass(frozen=True)
class Geometry:
    window: int = 5
    pre: int = 2
    banks: int = DERAND_BANKS

    @property
    def event_words(self):
        return HEADER_WORDS + NUM_CHANNELS * self.window

    @property
    def capacity(self):
        return self.banks * 1024

    @property
    def read_span(self):
        return (3 + 24 * (self.window - 1) + 2) // 3 + 2

    @property
    def latency_max(self):
        return LATENCY_BUFFER_DEPTH - ACCEPT_DELAY - self.pre - self.read_span - 16

    @property
    def busy_on(self):
        return min(16 * self.event_words, self.capacity // 4)

    @property
    def busy_off(self):
        return min(32 * self.event_words, self.capacity // 2)

    @property
    def depth_events(self):
        return (self.capacity - HEADER_WORDS) // self.event_words

    def allowance(self, latency):
        """Crossings an accept may wait before its oldest row is overwritten."""
        return LATENCY_BUFFER_DEPTH - latency - self.pre - self.read_span

    def clamp_latency(self, latency):
        return min(max(int(latency), LATENCY_MIN), self.latency_max)


@dataclass(frozen=True)
class Timing:
    """Cycle figures of the readout and the Ethernet port, in clk_proc cycles unless named.

    pin_delay is the number of crossings from the crossing in which the accept pin is
    high to the crossing in which the readout takes the accept (ACCEPT_DELAY of the
    readout: the pin register, the sample taken into the crossing after next, and the
    crossing start).
    """
    pin_delay: int = 3
    place_cycles: int = 4
    full_cycles: int = 0
    old_cycles: int = 12
    side_cycles: int = 11
    deadline_slack: int = 0
    read_start_cycles: int = 8
    frame_slack_bytes: int = 0

    def build_cycles(self, window):
        """Cycles from one full event to the next, 21 per row and 15 for check, header and commit."""
        return self.full_cycles or 21 * window + 15

    def varied(self, sign, window=5):
        """Timing moved by a small amount toward early (-1) or late (+1) decisions."""
        return replace(self, full_cycles=self.build_cycles(window) + 2 * sign, old_cycles=self.old_cycles + sign,
                       side_cycles=self.side_cycles + sign, deadline_slack=sign,
                       read_start_cycles=self.read_start_cycles + 30 * sign,
                       frame_slack_bytes=40 * sign, place_cycles=self.place_cycles + sign)


@dataclass
class Record:
    pin: int
    taken: int
    target: int
    number: int = -1
    epoch: int = 0
    status: str = UNTAKEN
    lost_count: int = 0
    commit_cycle: float = -1.0
    sent_cycle: float = float("inf")
    length: int = 0


@dataclass
class PathTrace:
    records: list
    held_peak: int
    busy_cycles: float
    space_busy: list = field(default_factory=list)
    sent_events: int = 0
    epoch_peaks: list = field(default_factory=list)


def _eth_to_proc(cycles):
    return cycles * PROC_MHZ / ETH_MHZ


class AcceptPath:
    """Event-level model of the accept path, queues, builder, derandomizer and reader.

    Crossing c starts at clk_proc cycle 3 c. Decisions that depend on the cycle timing
    (free space, queue depth, deadline) follow the RTL's conditions with the figures of
    Timing, so a decision within a few cycles of its threshold may differ from the RTL.
    run_bounds() runs the model with timing moved both ways and marks such decisions.
    """

    def __init__(self, geometry=Geometry(), latency=500, timing=Timing(), busy_on=None, busy_off=None):
        self.geometry = geometry
        self.latency = geometry.clamp_latency(latency)
        self.timing = timing
        self.busy_on = geometry.busy_on if busy_on is None else busy_on
        self.busy_off = geometry.busy_off if busy_off is None else busy_off

    def run(self, pins, resets=(), data_from=(0,), reader=((0, True),), end=None, flushes=()):
        """Fate of every accept pin crossing.

        pins       crossings in which the accept pin is high, in order
        resets     [(first, last)] crossings during which rst_proc is asserted
        data_from  per reset epoch, the crossing from which adc and result tags are valid
        reader     [(crossing, enabled)] changes of readout enable and link state
        flushes    [(first, last)] crossings from a clk_eth reset to the end of the handshake
        """
        g, t = self.geometry, self.timing
        e_words = g.event_words
        pins = sorted(int(p) for p in pins)
        resets = sorted((int(a), int(b)) for a, b in resets)
        reader = sorted((int(c), bool(on)) for c, on in reader)
        data_from = list(data_from)
        if end is None:
            end = (pins[-1] + 2 * LATENCY_BUFFER_DEPTH) if pins else 0

        records = []
        self._records = records
        edges = []
        state = self._fresh_state(edges)
        epoch = 0
        pending_resets = list(resets)
        flushes = sorted((int(a), int(b)) for a, b in flushes)
        pending_flushes = list(flushes)
        held_peak = 0
        epoch_peaks = []
        sent = 0

        for pin in pins:
            taken = pin + t.pin_delay
            record = Record(pin=pin, taken=taken, target=pin - self.latency)
            records.append(record)

            # a reset discards the derandomizer and restarts numbering
            while pending_resets and pending_resets[0][0] <= taken:
                first, last = pending_resets.pop(0)
                self._advance(state, 3 * first, reader)
                held_peak = max(held_peak, state["peak"])
                epoch_peaks.append(state["peak"])
                sent += state["sent"]
                if state["space_busy"]:
                    edges.append((3 * first, False))
                state = self._fresh_state(edges)
                state["restart"] = last + 1
                epoch += 1
            if any(first <= taken <= last for first, last in resets):
                continue
            while pending_flushes and pending_flushes[0][0] <= taken:
                self._flush(state, 3 * pending_flushes.pop(0)[0], reader)
            flushing = any(first <= taken <= last for first, last in flushes)

            cycle = 3 * taken + t.place_cycles
            self._advance(state, cycle, reader)
            record.epoch = epoch
            record.number = state["next_number"]
            state["next_number"] += 1
            ready_from = max(data_from[min(epoch, len(data_from) - 1)], state["restart"])
            ready = taken >= ready_from + self.latency + g.window and not flushing
            if ready and len(state["main"]) < MAIN_DEPTH and state["free"] >= e_words + HEADER_WORDS:
                record.status = FULL
                record.lost_count = state["lost"]
                state["free"] -= e_words
                state["main"].append((record, cycle))
                self._update_busy(state, cycle)
            else:
                state["lost"] = min(0xFFFF, state["lost"] + 1)
                record.lost_count = state["lost"]
                if len(state["side"]) < SIDE_DEPTH:
                    record.status = LOST
                    state["side"].append((record, cycle))
                else:
                    record.status = DROPPED
            self._note_peak(state)

        for first, _ in pending_flushes:
            if first < end:
                self._flush(state, 3 * first, reader)
        self._advance(state, 3 * end, reader)
        held_peak = max(held_peak, state["peak"])
        epoch_peaks.append(state["peak"])
        sent += state["sent"]
        if state["space_busy"]:
            edges.append((3 * end, False))
        spans = []
        for cycle, on in edges:
            if on:
                spans.append([cycle / 3, None])
            elif spans and spans[-1][1] is None:
                spans[-1][1] = cycle / 3
        spans = [(a, b) for a, b in spans if b is not None]
        busy = sum(b - a for a, b in spans) * 3
        return PathTrace(records=records, held_peak=held_peak, busy_cycles=busy, space_busy=spans,
                         sent_events=sent, epoch_peaks=epoch_peaks)

    def _flush(self, state, cycle, reader):
        """clk_eth reset: queued accepts, the event in the builder and unsent records are discarded,
        lost records still queued are kept."""
        self._advance(state, cycle, reader)
        for record in self._records:
            if record.number >= 0 and 0 <= record.commit_cycle and cycle < record.sent_cycle < float("inf"):
                # read into the port, frame not finished
                record.status = FLUSHED
                record.sent_cycle = float("inf")
        for record, _ in state["main"]:
            record.status = FLUSHED
        for done, length, record in state["committed"]:
            record.status = FLUSHED
            record.sent_cycle = float("inf")
        state["main"] = []
        state["committed"] = []
        state["buffers"] = []
        state["builder_free"] = min(state["builder_free"], cycle)
        state["free"] = self.geometry.capacity
        state["now"] = cycle

    def _fresh_state(self, edges):
        return dict(free=self.geometry.capacity, main=[], side=[], builder_free=0.0, committed=[],
                    buffers=[], link_free=0.0, lost=0, next_number=0, peak=0, sent=0,
                    space_busy=False, busy_edges=edges, restart=0, now=0.0)

    def _note_peak(self, state):
        state["peak"] = max(state["peak"], self.geometry.capacity - state["free"])

    def _update_busy(self, state, cycle):
        if not state["space_busy"] and state["free"] < self.busy_on:
            state["space_busy"] = True
            state["busy_edges"].append((cycle, True))
        elif state["space_busy"] and state["free"] >= self.busy_off:
            state["space_busy"] = False
            state["busy_edges"].append((cycle, False))

    def _reader_on(self, reader, cycle):
        on = False
        for crossing, enabled in reader:
            if 3 * crossing <= cycle:
                on = enabled
        return on

    def _next_reader_on(self, reader, cycle):
        for crossing, enabled in reader:
            if enabled and 3 * crossing > cycle:
                return 3 * crossing
        return None

    def _advance(self, state, until, reader):
        """Run builder and reader up to clk_proc cycle until."""
        g, t = self.geometry, self.timing
        e_words = g.event_words
        allowance = g.allowance(self.latency) + t.deadline_slack
        while True:
            progressed = False

            # builder
            start = state["builder_free"]
            if state["main"]:
                record, placed = state["main"][0]
                start = max(start, placed + 1)
                if start <= until:
                    state["main"].pop(0)
                    if (start + 1) / 3 >= record.taken + allowance:
                        record.status = TOO_OLD
                        done = start + t.old_cycles
                        length = HEADER_WORDS
                    else:
                        done = start + t.build_cycles(g.window)
                        length = e_words
                    state["builder_free"] = done
                    record.commit_cycle = done
                    record.length = length
                    state["free"] += e_words - length
                    state["committed"].append((done, length, record))
                    progressed = True
            elif state["side"]:
                record, placed = state["side"][0]
                start = max(start, placed + 1)
                if start <= until and state["free"] >= HEADER_WORDS:
                    state["side"].pop(0)
                    state["free"] -= HEADER_WORDS
                    done = start + t.side_cycles
                    state["builder_free"] = done
                    record.commit_cycle = done
                    record.length = HEADER_WORDS
                    state["committed"].append((done, HEADER_WORDS, record))
                    self._note_peak(state)
                    progressed = True
            self._update_busy(state, min(until, start))

            # reader: two event buffers in the port, each freed when its frame has left
            if state["committed"]:
                done, length, record = state["committed"][0]
                state["buffers"] = [b for b in state["buffers"] if b > done]
                cycle = max(done + t.read_start_cycles, state["now"])
                if len(state["buffers"]) >= 2:
                    cycle = max(cycle, min(state["buffers"]))
                if not self._reader_on(reader, cycle):
                    resume = self._next_reader_on(reader, cycle)
                    cycle = resume if resume is not None else float("inf")
                if cycle <= until:
                    state["committed"].pop(0)
                    read_done = cycle + _eth_to_proc(length + 4)
                    state["buffers"] = [b for b in state["buffers"] if b > cycle]
                    frame = _eth_to_proc(2 * length + FRAME_OVERHEAD_BYTES + t.frame_slack_bytes)
                    sent = max(read_done, state["link_free"]) + frame
                    state["link_free"] = sent
                    state["buffers"].append(sent)
                    record.sent_cycle = sent
                    state["now"] = read_done
                    state["free"] += length
                    state["sent"] += 1
                    self._update_busy(state, read_done)
                    progressed = True
            if not progressed:
                return


def run_bounds(pins, geometry=Geometry(), latency=500, timing=Timing(), **options):
    """Nominal run and two runs with timing moved either way.

    Returns (nominal trace, list of sets of statuses allowed per accept).
    """
    traces = [AcceptPath(geometry, latency, tm).run(pins, **options)
              for tm in (timing, timing.varied(-1, geometry.window), timing.varied(+1, geometry.window))]
    allowed = []
    for index in range(len(traces[0].records)):
        allowed.append({trace.records[index].status for trace in traces})
    return traces[0], allowed


def record_words(result, adc, target, number, status, lost_count, geometry=Geometry(), truncated=False):
    """Words of one record: a full event of crossing index target, or a header alone."""
    adc = np.asarray(adc, dtype=np.int64)
    words = []
    if status == FULL:
        first = target - geometry.pre
        if first < 0 or first + geometry.window > adc.shape[0]:
            raise ValueError(f"crossing {target} has its window outside the stimulus")
        rows = slice(first, first + geometry.window)
        body = (result.ro_flags[rows] << 12) | adc[rows]
        words = body.T.reshape(-1).tolist()
    elif status not in (LOST, TOO_OLD):
        raise ValueError(f"no record for status {status}")
    bits = STATUS_BITS[status] | (STATUS_TRUNCATED if truncated else 0)
    state = (0x1000 if bits & STATUS_LOST else 0) | (0x2000 if bits & STATUS_TRUNCATED else 0) \
        | (0x4000 if bits & STATUS_TOO_OLD else 0)
    orbit = int(result.orbit[target]) if 0 <= target < len(result.orbit) else 0
    number &= 0xFFFFFFFF
    header = [
        HEADER_WORDS + len(words),
        state | (geometry.window << 8) | FORMAT_VERSION,
        number >> 16, number & 0xFFFF,
        int(target % CROSSINGS_PER_ORBIT) if target < 0 or target >= len(result.bcid) else int(result.bcid[target]),
        orbit >> 16, orbit & 0xFFFF,
        min(0xFFFF, lost_count),
    ]
    return np.array(header + words, dtype=np.uint16)


def crossing_of(bcid, orbit):
    return int(orbit) * CROSSINGS_PER_ORBIT + int(bcid)
