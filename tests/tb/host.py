"""Host script for tb_host and the checks of the frames that the board sent."""

import pathlib
import struct
import sys
import zlib
from dataclasses import dataclass, field

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import regproto as rp  # noqa: E402

ORBIT = 3564
CROSSING_PS = 1e12 / 40.079e6
HOST_MAC = bytes.fromhex("020000000010")
HOST_IP = bytes([192, 168, 1, 1])
HOST_PORT = 40000
BOARD_MAC = rp.DEFAULT_BOARD_MAC
BOARD_IP = rp.DEFAULT_BOARD_IP
REG_PORT = rp.DEFAULT_REG_PORT
RO_SRC_PORT = rp.DEFAULT_RO_SRC_PORT
RO_DST_PORT = 50002
POWER_UP_PS = 1_000_000

# blocks
BOARD = 0x0000_0000
ETH = 0x0001_0000
PROC = 0x0100_0000
ADC = 0x0101_0000
PEDESTAL = 0x0102_0000
FILTER = 0x0103_0000
CALIB = 0x0104_0000
HALO = 0x0105_0000
VETO = 0x0106_0000
TRIGGER = 0x0107_0000
READOUT = 0x0108_0000
PARAM = 0x0109_0000


def read(addr):
    return rp.Op(False, addr)


def write(addr, data):
    return rp.Op(True, addr, data)


@dataclass
class Request:
    tag: int
    label: str
    ops: list
    answered: bool = True
    # per operation: (status, data) with None for either meaning any value
    expect: list = None
    tries: int = 1
    # the answer comes from the address to which the request was sent
    dst_mac: bytes = BOARD_MAC


@dataclass
class Answer:
    time_ps: int
    slot: int
    results: list
    src_mac: bytes = BOARD_MAC


@dataclass
class Frame:
    time_ps: int
    slot: int
    preamble: int
    sfd: bool
    body: bytes

    def fcs_ok(self):
        return len(self.body) >= 4 and rp.fcs(self.body[:-4]) == self.body[-4:]


class Script:
    """Commands for tb_host, one per line."""

    def __init__(self, first_tag=0x1000):
        self.lines = []
        self.requests = []
        self.next_tag = first_tag
        # crossings in which a frame from the board may be cut by a reset of its port
        self.cuts = []

    def at(self, crossing, offset_ps=0):
        self.lines.append(f"at {int(crossing)} {int(offset_ps)}")

    def delay(self, ns):
        self.lines.append(f"delay {int(ns)}")

    def note(self, text):
        self.lines.append(f"note {text}")

    def link(self, up):
        self.lines.append(f"link {1 if up else 0}")

    def release(self, probe, timeout_ns=100_000):
        """The next frame starts at the first RXC edge after the reset falls (0 rst_eth, 1 rst_rx)."""
        self.lines.append(f"release {probe} {int(timeout_ns)}")

    def phy_reg(self, index, value):
        self.lines.append(f"phy_reg {index} {value:04x}")

    def send(self, frame, fcs_ok=True, preamble=7, error_at=-1, cut_at=-1):
        check = bytearray(rp.fcs(frame))
        if not fcs_ok:
            check[0] ^= 0x01
        self.lines.append(f"send {(frame + bytes(check)).hex()} {preamble} {error_at} {cut_at}")

    def wait(self, timeout_ns, offset, pattern):
        self.lines.append(f"wait {int(timeout_ns)} {offset} {bytes(pattern).hex()}")

    def mark(self):
        self.lines.append("mark")

    # The port answers once the Ethernet PLL model has locked, 20 us (about 800 crossings)
    # after the start, and a request sent earlier is lost. A first request uses tries > 1.
    def request(self, ops, label, expect=None, answered=True, wait=True, timeout_us=400, payload=None,
                dst_port=REG_PORT, dst_mac=BOARD_MAC, dst_ip=BOARD_IP, pad_to=0, tries=1, **options):
        tag = self.next_tag
        self.next_tag += 1
        if payload is None:
            payload = rp.encode_request(tag, ops)
        frame = rp.udp_frame(dst_mac, HOST_MAC, HOST_IP, dst_ip, HOST_PORT, dst_port, payload)
        if pad_to:
            frame = frame.ljust(pad_to, b"\0")
        pattern = bytes([rp.TYPE_RESPONSE, len(ops) & 0xFF]) + tag.to_bytes(4, "big")
        if tries > 1:
            # the same request again after each time-out, as the protocol tells a host to
            self.lines.append(f"retry {int(timeout_us * 1000)} {tries} 44 {pattern.hex()} "
                              f"{(frame + rp.fcs(frame)).hex()}")
        else:
            self.mark()
            self.send(frame, **options)
            if wait:
                self.wait(timeout_us * 1000, 44, pattern)
        self.requests.append(Request(tag, label, list(ops), answered, expect, tries, dst_mac))
        return tag

    def arp(self, target_ip, wait=True, timeout_us=50):
        frame = rp.arp_request(HOST_MAC, HOST_IP, target_ip)
        self.mark()
        self.send(frame)
        if wait:
            self.wait(timeout_us * 1000, 12, bytes.fromhex("08060001080006040002"))

    def write_file(self, path):
        pathlib.Path(path).write_text("\n".join(self.lines) + "\n")


def read_frames(run_dir):
    frames = []
    for line in (pathlib.Path(run_dir) / "host_rx.txt").read_text().split("\n"):
        if not line or line.startswith("#"):
            continue
        parts = line.split()
        time_ps, slot, preamble = int(parts[0]), int(parts[1]), parts[2]
        sfd = not preamble.endswith("x")
        body = bytes.fromhex(parts[3]) if len(parts) > 3 else b""
        frames.append(Frame(time_ps, slot, int(preamble.rstrip("x")), sfd, body))
    return frames


def events(run_dir):
    out = []
    for line in (pathlib.Path(run_dir) / "host_events.txt").read_text().split("\n"):
        if line and not line.startswith("#"):
            time_ps, slot, text = line.split(" ", 2)
            out.append((int(time_ps), int(slot), text))
    return out


class Outcome:
    """Frames sorted by kind, with every failure of the general frame rules."""

    def __init__(self, run_dir, cuts=()):
        self.failures = []
        self.notes = []
        self.cuts = cuts
        self.answers = {}
        self.repeats = {}
        self.arp_replies = []
        self.readout = []
        frames = read_frames(run_dir)
        for frame in frames:
            self._sort(frame)
        self.notes.append(f"host: {len(frames)} frames from the board, {len(self.answers)} register answers, "
                          f"{len(self.arp_replies)} ARP replies, {len(self.readout)} readout packets")

    def _sort(self, frame):
        where = f"frame at {frame.time_ps / 1e6:.3f} us (crossing {frame.slot})"
        # The transmit pins take random levels until clk_eth runs, because the
        # simulation starts every flip-flop at a random value. Frames before the
        # Ethernet PLL locks are noted, not judged.
        if frame.time_ps < POWER_UP_PS:
            self.notes.append(f"host: {where}: {len(frame.body)} bytes on the transmit pins before the "
                              f"Ethernet clock runs, not judged")
            return
        if frame.preamble != 7 or not frame.sfd:
            self.failures.append(f"{where}: preamble of {frame.preamble} bytes, SFD {'seen' if frame.sfd else 'missing'}")
        if not frame.fcs_ok():
            if any(first <= frame.slot < last for first, last in self.cuts):
                self.notes.append(f"{where}: {len(frame.body)} bytes with a bad FCS, cut by a reset of the port")
            else:
                self.failures.append(f"{where}: bad FCS")
            return
        if len(frame.body) < 64:
            self.failures.append(f"{where}: {len(frame.body)} bytes, shorter than 64")
        data = frame.body[:-4]
        try:
            fields = rp.parse_frame(data)
        except rp.ProtocolError as exc:
            self.failures.append(f"{where}: {exc}")
            return
        # a register answer is held against the address of its request in check()
        if fields["src_mac"] != BOARD_MAC and fields.get("src_port") != REG_PORT:
            self.failures.append(f"{where}: source MAC {fields['src_mac'].hex()}")
        if fields["ethertype"] == rp.ETHERTYPE_ARP:
            self.arp_replies.append((frame, fields))
            return
        header = data[14:34]
        ident, flags, ttl = struct.unpack_from(">HHB", header, 4)
        udp_sum = struct.unpack_from(">H", data, 40)[0]
        if ident != 0 or flags != 0x4000 or ttl != 64 or udp_sum != 0:
            self.failures.append(f"{where}: IPv4 identification {ident}, flags {flags:04x}, TTL {ttl}, "
                                 f"UDP checksum {udp_sum:04x}")
        if fields["src_ip"] != BOARD_IP:
            self.failures.append(f"{where}: source IP {fields['src_ip'].hex()}")
        if fields["src_port"] == REG_PORT:
            if fields["dst_mac"] != HOST_MAC or fields["dst_ip"] != HOST_IP or fields["dst_port"] != HOST_PORT:
                self.failures.append(f"{where}: register answer not sent back to the host's address and port")
            try:
                tag, results = rp.decode_response(fields["payload"])
            except rp.ProtocolError as exc:
                self.failures.append(f"{where}: register answer: {exc}")
                return
            if tag in self.answers:
                self.repeats.setdefault(tag, []).append(Answer(frame.time_ps, frame.slot, results,
                                                               fields["src_mac"]))
                return
            self.answers[tag] = Answer(frame.time_ps, frame.slot, results, fields["src_mac"])
        elif fields["src_port"] == RO_SRC_PORT:
            self.readout.append((frame, fields))
        else:
            self.failures.append(f"{where}: UDP from port {fields['src_port']}")

    def check(self, script):
        """Every request answered exactly as the protocol says, or not at all where it must not be."""
        known = set()
        for request in script.requests:
            known.add(request.tag)
            answer = self.answers.get(request.tag)
            name = f"request {request.tag:#x} ({request.label})"
            if request.answered is False:
                if answer is not None:
                    self.failures.append(f"{name}: answered, but must be dropped")
                continue
            if answer is None:
                # None: the request may be lost, as one in flight at a reset of the port
                if request.answered is None:
                    self.notes.append(f"{name}: no answer, allowed")
                else:
                    self.failures.append(f"{name}: no answer")
                continue
            for reply in [answer] + self.repeats.get(request.tag, []):
                if reply.src_mac != request.dst_mac:
                    self.failures.append(f"{name}: answered at crossing {reply.slot} from MAC {reply.src_mac.hex()}, "
                                         f"sent to {request.dst_mac.hex()}")
            for repeat in self.repeats.get(request.tag, []):
                # a repeated request must get the same response, and only a repeated one may
                if request.tries == 1:
                    self.failures.append(f"{name}: a second answer at crossing {repeat.slot}")
                elif [(r.status, r.data) for r in repeat.results] != [(r.status, r.data) for r in answer.results]:
                    self.failures.append(f"{name}: the answer to the repeated request differs from the first")
            if len(answer.results) != len(request.ops):
                self.failures.append(f"{name}: {len(answer.results)} results for {len(request.ops)} operations")
                continue
            for index, (op, result) in enumerate(zip(request.ops, answer.results)):
                where = f"{name} op {index} ({'write' if op.write else 'read'} {op.addr:08x})"
                if result.write != op.write or result.addr != op.addr:
                    self.failures.append(f"{where}: echoed as {'write' if result.write else 'read'} "
                                         f"{result.addr:08x}")
                if op.write and result.data != op.data:
                    self.failures.append(f"{where}: written data echoed as {result.data:08x}, sent {op.data:08x}")
                if request.expect is None:
                    continue
                status, data = request.expect[index]
                if status is not None and result.status != status:
                    self.failures.append(f"{where}: status {rp.STATUS_NAMES[result.status]}, expected "
                                         f"{rp.STATUS_NAMES[status]}")
                elif data is not None and not op.write and result.data != data:
                    self.failures.append(f"{where}: read {result.data:08x}, expected {data:08x}")
        for tag in sorted(set(self.answers) - known):
            self.failures.append(f"answer with tag {tag:#x}, which no request carried")

    def result(self, script, label, index=None):
        """Results of the request with this label, or one of them."""
        for request in script.requests:
            if request.label == label:
                answer = self.answers.get(request.tag)
                if answer is None:
                    return None
                return answer if index is None else answer.results[index]
        raise KeyError(label)


def readout_packets(run_dir):
    """(arrival time in ps, crossing, 16-bit words) of every readout packet the board sent."""
    outcome = Outcome(run_dir)
    return [(frame.time_ps, frame.slot, rp.readout_words(fields["payload"])) for frame, fields in outcome.readout]


def crossing_of(time_ps):
    return int((time_ps - 1000) // CROSSING_PS)


def power_up_changes(run_dir):
    """Changes of the logged configuration before the host sent its first frame."""
    run_dir = pathlib.Path(run_dir)
    sent = [int(line.split()[0]) for line in (run_dir / "host_tx.txt").read_text().split("\n")
            if line and not line.startswith("#")]
    first = min(sent, default=float("inf"))
    lines = [line for line in (run_dir / "config_log.txt").read_text().split("\n") if line]
    return [line for line in lines[1:] if int(line.split()[0]) < first]
