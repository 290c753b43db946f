from collections import Counter

import numpy as np
import pytest

import awash_model
from awash_model import readout as ro
from tilecase import codes, plain, run

FIVE = ro.Geometry()
EIGHT = ro.Geometry(window=8)
START = 5000


def statuses(trace):
    return Counter(record.status for record in trace.records)


def test_sizes_of_the_readout_chapter():
    assert (FIVE.event_words, EIGHT.event_words) == (108, 168)
    assert (FIVE.depth_events, EIGHT.depth_events) == (142, 91)
    assert (FIVE.read_span, EIGHT.read_span) == (35, 59)
    assert (FIVE.allowance(500), EIGHT.allowance(500)) == (487, 463)
    assert (FIVE.busy_on, FIVE.busy_off, EIGHT.busy_on, EIGHT.busy_off) == (1728, 3456, 2688, 5376)
    assert (FIVE.latency_max, EIGHT.latency_max) == (968, 944)
    assert FIVE.clamp_latency(10) == 64 and FIVE.clamp_latency(2000) == 968


@pytest.mark.parametrize("geometry, full, old, lost", [(FIVE, 13, 4, 7), (EIGHT, 8, 9, 7)])
def test_run_of_24_consecutive_accepts(geometry, full, old, lost):
    trace, allowed = ro.run_bounds([START + k for k in range(24)], geometry=geometry)
    assert statuses(trace) == {ro.FULL: full, ro.TOO_OLD: old, ro.LOST: lost}
    assert [r.status for r in trace.records[:full]] == [ro.FULL] * full
    assert [r.status for r in trace.records[full:full + old]] == [ro.TOO_OLD] * old
    # decisions far from their thresholds, so the timing spread changes none of them
    assert all(len(a) == 1 for a in allowed)


def test_too_old_is_decided_at_the_deadline():
    trace = ro.AcceptPath().run([START + k for k in range(14)])
    waits = [(r.commit_cycle - ro.Timing().build_cycles(5)) / 3 - r.taken for r in trace.records if r.status == ro.FULL]
    assert max(waits) < FIVE.allowance(500)
    assert trace.records[13].status == ro.TOO_OLD


def test_stopped_reader_fills_the_derandomizer():
    pins = [START + 40 * k for k in range(200)]
    trace = ro.AcceptPath().run(pins, reader=[(0, False)])
    assert statuses(trace) == {ro.FULL: 142, ro.LOST: 11, ro.DROPPED: 47}
    # three lost records fit the 24 words left, eight wait in the side queue
    assert trace.held_peak == FIVE.capacity
    assert [r.lost_count for r in trace.records[140:146]] == [0, 0, 1, 2, 3, 4]
    # busy rises with the accept that leaves fewer than BUSY_ON words
    rise = trace.space_busy[0][0]
    held = 127 * FIVE.event_words
    assert FIVE.capacity - held < FIVE.busy_on <= FIVE.capacity - held + FIVE.event_words
    assert pins[126] + 2 <= rise < pins[127] + 2


def test_accept_placed_only_with_event_and_lost_record_space():
    # six lost records take 48 words, eight events 864, and 112 words are left: more than
    # one event, fewer than an event and a lost record
    geometry = ro.Geometry(banks=1)
    early = [1000 + 40 * k for k in range(6)]
    late = [2000 + 40 * k for k in range(9)]
    trace = ro.AcceptPath(geometry).run(early + late, data_from=[1000], reader=[(0, False)])
    assert [r.status for r in trace.records] == [ro.LOST] * 6 + [ro.FULL] * 8 + [ro.LOST]
    assert geometry.capacity - 6 * 8 - 8 * geometry.event_words == 112


def test_reader_drains_and_busy_falls():
    pins = [START + 40 * k for k in range(150)]
    trace = ro.AcceptPath().run(pins, reader=[(0, False), (pins[-1] + 100, True)], end=pins[-1] + 30000)
    assert trace.sent_events == 142 + 8
    (rise, fall), = trace.space_busy
    assert pins[-1] + 100 < fall < pins[-1] + 100 + 142 * 100


def test_accept_before_the_buffer_holds_valid_rows_is_lost():
    ready = 1000
    pins = [ready + k for k in range(0, 520, 13)]
    trace = ro.AcceptPath().run(pins, data_from=[ready])
    for record in trace.records:
        expected = ro.FULL if record.taken >= ready + 505 else ro.LOST
        assert record.status == expected, record


def test_reset_restarts_numbers_and_lost_count():
    pins = [2000, 2100, 2200, 8100, 8200, 8600, 8700]
    trace = ro.AcceptPath().run(pins, resets=[(0, 999), (8000, 8004)], data_from=[0, 1000, 8005])
    rows = [(r.epoch, r.number, r.status, r.lost_count) for r in trace.records]
    assert rows == [(1, 0, ro.FULL, 0), (1, 1, ro.FULL, 0), (1, 2, ro.FULL, 0),
                    (2, 0, ro.LOST, 1), (2, 1, ro.LOST, 2), (2, 2, ro.FULL, 2), (2, 3, ro.FULL, 2)]


def test_accept_during_reset_is_not_taken():
    trace = ro.AcceptPath().run([2990, 3001], resets=[(2990, 2999)], data_from=[0, 0])
    assert [r.status for r in trace.records] == [ro.UNTAKEN, ro.LOST]


def test_full_record_equals_the_event_of_the_formats_chapter():
    n = 10
    adc = codes(20, {(n, 3): 500, (n + 1, 3): 200, (n - 2, 17): 90})
    result = run(adc, plain(), start_bcid=3560, start_orbit=7)
    words = ro.record_words(result, adc, n, 0x12345, ro.FULL, 3)
    [reference] = awash_model.readout_events(result, adc, [n], event_numbers=[0x12345])
    assert words[:7].tolist() == reference[:7].tolist() and words[7] == 3
    assert words[8:].tolist() == reference[8:].tolist()
    assert words[:8].tolist() == [108, 0x0501, 1, 0x2345, 6, 0, 8, 3]


def test_header_only_records():
    adc = codes(20, {})
    result = run(adc, plain())
    assert ro.record_words(result, adc, 10, 4, ro.LOST, 1).tolist() == [8, 0x1501, 0, 4, 10, 0, 0, 1]
    assert ro.record_words(result, adc, 10, 5, ro.TOO_OLD, 1).tolist() == [8, 0x4501, 0, 5, 10, 0, 0, 1]
    with pytest.raises(ValueError):
        ro.record_words(result, adc, 10, 5, ro.DROPPED, 1)


def test_lost_count_saturates():
    pins = [START + 3 * k for k in range(70000)]
    trace = ro.AcceptPath().run(pins, reader=[(0, False)], end=pins[-1] + 10)
    assert trace.records[-1].lost_count == 65535


def test_window_outside_the_stimulus_is_refused():
    adc = codes(20, {})
    result = run(adc, plain())
    with pytest.raises(ValueError):
        ro.record_words(result, adc, 1, 0, ro.FULL, 0)
    assert np.all(result.ro_flags >= 0)


def test_clk_eth_reset_discards_held_events_and_keeps_numbering():
    pins = [START + 40 * k for k in range(20)]
    flush = (pins[10] + 20, pins[10] + 30)
    trace = ro.AcceptPath().run(pins + [flush[0] + 5, flush[1] + 600], reader=[(0, False)], flushes=[flush])
    records = trace.records
    # the accept inside the handshake sorts between the eleventh and twelfth of the run
    assert [r.status for r in records[:11]] == [ro.FLUSHED] * 11
    assert records[11].status == ro.LOST
    assert [r.status for r in records[12:]] == [ro.FULL] * 10
    assert [r.number for r in records] == list(range(22))
