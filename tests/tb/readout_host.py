"""Host scripts for the readout tests, in the command language of tb_host."""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import regproto  # noqa: E402

HOST_MAC = bytes.fromhex("020000000002")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 40000
REG_PORT = regproto.DEFAULT_REG_PORT
RO_SRC_PORT = regproto.DEFAULT_RO_SRC_PORT

RO_CONTROL = 0x0001_0024
RO_PACKETS = 0x0001_0060
BOARD_COMMAND = 0x0000_002C
READOUT = 0x0108_0000
COUNTERS = {
    "ACCEPT_LATENCY": READOUT + 0x00, "BUSY_ON": READOUT + 0x04, "BUSY_OFF": READOUT + 0x08,
    "STATUS": READOUT + 0x0C, "FILL": READOUT + 0x10, "HELD": READOUT + 0x14,
    "HELD_PEAK": READOUT + 0x18, "GEOMETRY": READOUT + 0x1C, "ACCEPTS": READOUT + 0x20,
    "LOST": READOUT + 0x24, "DROPPED": READOUT + 0x28, "TOO_OLD": READOUT + 0x2C,
    "RECORDS": READOUT + 0x30, "FLUSHED": READOUT + 0x34, "SENT": READOUT + 0x38,
    "TRUNCATED": READOUT + 0x3C, "RO_PACKETS": RO_PACKETS, "RO_CONTROL": RO_CONTROL,
    "LINK_STATUS": 0x0001_002C, "TX_FRAMES": 0x0001_005C, "LINK_LOSSES": 0x0001_0068,
}
# time for one answer, generous against the 47.9 us of the largest request
ANSWER_NS = 200_000


class Script:
    """Steps of one run. Every request has its own tag, and the steps are kept
    for the checker, which times each register write by the arrival of its answer.
    tb_host plays its commands in order, so the steps are sorted by crossing when written."""

    def __init__(self):
        self.entries = []
        self.lines = []
        self.steps = []
        self.next_tag = 0x5200

    def at(self, crossing):
        self.lines = []
        self.entries.append((int(crossing), len(self.entries), self.lines))
        self.lines.append(f"at {int(crossing)} 0")

    def request(self, ops, kind, wait=True, **info):
        tag = self.next_tag
        self.next_tag += 1
        frame = regproto.udp_frame(regproto.DEFAULT_BOARD_MAC, HOST_MAC, HOST_IP, regproto.DEFAULT_BOARD_IP,
                                   HOST_PORT, REG_PORT, regproto.encode_request(tag, ops))
        frame += regproto.fcs(frame)
        self.lines.append("mark")
        self.lines.append(f"send {frame.hex()} 7 -1 -1")
        if wait:
            pattern = bytes.fromhex("4157") + bytes([regproto.TYPE_RESPONSE, len(ops)]) + tag.to_bytes(4, "big")
            self.lines.append(f"wait {ANSWER_NS} 42 {pattern.hex()}")
        self.steps.append(dict(kind=kind, tag=tag, ops=[[op.write, op.addr, op.data] for op in ops], **info))
        return tag

    def readout_enable(self, crossing, enable):
        self.at(crossing)
        return self.request([regproto.Op(True, RO_CONTROL, int(enable))], "reader", at=crossing, enable=bool(enable))

    def link(self, crossing, up):
        self.at(crossing)
        self.lines.append(f"link {int(up)}")
        self.steps.append(dict(kind="link", at=crossing, enable=bool(up)))

    def proc_reset(self, crossing):
        self.at(crossing)
        return self.request([regproto.Op(True, BOARD_COMMAND, 1)], "proc_reset", at=crossing)

    def eth_reset(self, crossing):
        """The request is lost with the reset, so the host does not wait for an answer."""
        self.at(crossing)
        return self.request([regproto.Op(True, BOARD_COMMAND, 4)], "eth_reset", wait=False, at=crossing)

    def read_counters(self, crossing, name="counters", wait=True):
        self.at(crossing)
        ops = [regproto.Op(False, addr) for addr in COUNTERS.values()]
        return self.request(ops, name, wait=wait, at=crossing, names=list(COUNTERS))

    def poll(self, first, last, every):
        """Counter reads without waiting for the answer, for the occupancy over time."""
        for crossing in range(int(first), int(last), int(every)):
            self.read_counters(crossing, "poll", wait=False)

    def write(self, path):
        lines = [line for _, _, group in sorted(self.entries, key=lambda e: e[:2]) for line in group]
        pathlib.Path(path).write_text("\n".join(lines) + "\n")
