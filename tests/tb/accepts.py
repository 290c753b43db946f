"""Level-1 accept patterns for the top-level testbench.

Patterns are lists of accepted crossings. The testbench drives the accept pin
ACCEPT_LATENCY crossings after each of them, as the timing receiver does.
"""

import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from awash_model import readout  # noqa: E402

ORBIT = 3564
ACCEPT_LATENCY = 500
BUNCH_MHZ = 40.079
RATE_100K = 100e3 / (BUNCH_MHZ * 1e6)
# the testbench drives the bunch-counter reset pin two crossings before crossing 0
BCR_PIN_BCID = ORBIT - 2


def poisson(rng, first, last, rate=RATE_100K):
    """Accepted crossings of a Poisson process, at most one per crossing."""
    hits = np.nonzero(rng.random(max(0, last - first)) < rate)[0]
    return (first + hits).tolist()


def burst(start, length):
    return list(range(start, start + length))


def random_bursts(rng, first, last, count, shortest=2, longest=8):
    out = []
    for start in np.sort(rng.integers(first, last, count)):
        out += burst(int(start), int(rng.integers(shortest, longest + 1)))
    return out


def orbit_edges(first, last, latency=ACCEPT_LATENCY):
    """Accepts whose crossing is the last or first of an orbit, and accepts whose pin
    is high together with the bunch-counter reset pin or next to it."""
    out = []
    for orbit in range(first // ORBIT + 1, last // ORBIT + 1):
        edge = orbit * ORBIT
        out += [edge - 1, edge]
        pin = orbit * ORBIT + BCR_PIN_BCID
        out += [pin - latency - 1, pin - latency, pin - latency + 1]
    return [c for c in out if first <= c < last]


def merge(*patterns, first=None, last=None):
    out = sorted(set(c for pattern in patterns for c in pattern))
    return [c for c in out if (first is None or c >= first) and (last is None or c < last)]


def throttle(accepted, reaction, latency=ACCEPT_LATENCY, timing=readout.Timing(), **model_options):
    """Remove the accepts that a trigger honouring busy would not send.

    Busy from free space is taken from the readout model. The trigger sees busy
    reaction crossings after it rises and sends again reaction crossings after it
    falls. Returns (accepts kept, accepts withheld).
    """
    kept = list(accepted)
    withheld = []
    # busy up to a crossing depends only on earlier accepts, so the earliest accept
    # inside a busy span is removed and the model is run again
    while True:
        trace = readout.AcceptPath(latency=latency, timing=timing).run([c + latency for c in kept], **model_options)
        spans = [(a + reaction, b + reaction) for a, b in trace.space_busy]
        late = [i for i, c in enumerate(kept) if any(a <= c + latency < b for a, b in spans)]
        if not late:
            return kept, withheld
        withheld.append(kept.pop(late[0]))


def write(path, accepted):
    pathlib.Path(path).write_text("".join(f"{c}\n" for c in accepted))


def read(path):
    return [int(line) for line in pathlib.Path(path).read_text().split() if line]
