"""Host side of the UDP register protocol and the readout stream of eth_port.

The layout is the one given in the Ethernet port document (register protocol
and readout stream sections). Every multi-byte field is big-endian.
"""

import struct
import zlib
from dataclasses import dataclass

MAGIC = 0x4157
TYPE_REQUEST = 0x01
TYPE_RESPONSE = 0x81
MAX_OPS = 120
RO_MAX_WORDS = 736
HEADER_BYTES = 8
OP_BYTES = 12

STATUS_OK = 0
STATUS_DECODE = 1
STATUS_RETRY = 2
STATUS_DOWN = 3
STATUS_UNKNOWN = 4
STATUS_NAMES = {STATUS_OK: "ok", STATUS_DECODE: "decode", STATUS_RETRY: "retry", STATUS_DOWN: "down",
                STATUS_UNKNOWN: "unknown"}
# statuses after which the operation is known not to have been performed
NOT_PERFORMED = (STATUS_DECODE, STATUS_RETRY, STATUS_DOWN)

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_ARP = 0x0806

DEFAULT_BOARD_MAC = bytes.fromhex("024157000001")
DEFAULT_BOARD_IP = bytes([192, 168, 1, 10])
DEFAULT_REG_PORT = 50000
DEFAULT_RO_SRC_PORT = 50001


class ProtocolError(ValueError):
    pass


@dataclass(frozen=True)
class Op:
    write: bool
    addr: int
    data: int = 0


@dataclass(frozen=True)
class Result:
    write: bool
    status: int
    addr: int
    data: int


# register payload

def encode_request(tag, ops):
    if not 1 <= len(ops) <= MAX_OPS:
        raise ProtocolError(f"a request holds 1 to {MAX_OPS} operations, not {len(ops)}")
    out = bytearray(struct.pack(">HBBI", MAGIC, TYPE_REQUEST, len(ops), tag & 0xFFFFFFFF))
    for op in ops:
        out += struct.pack(">BBHII", 1 if op.write else 0, 0, 0, op.addr & 0xFFFFFFFF,
                           op.data & 0xFFFFFFFF if op.write else 0)
    return bytes(out)


def _split(payload, expected_type):
    if len(payload) < HEADER_BYTES:
        raise ProtocolError("payload shorter than its header")
    magic, kind, count, tag = struct.unpack_from(">HBBI", payload, 0)
    if magic != MAGIC:
        raise ProtocolError(f"magic 0x{magic:04x}")
    if kind != expected_type:
        raise ProtocolError(f"type 0x{kind:02x}")
    if not 1 <= count <= MAX_OPS:
        raise ProtocolError(f"operation count {count}")
    if len(payload) != HEADER_BYTES + OP_BYTES * count:
        raise ProtocolError(f"length {len(payload)} for {count} operations")
    fields = [struct.unpack_from(">BBHII", payload, HEADER_BYTES + OP_BYTES * i) for i in range(count)]
    return tag, fields


def decode_request(payload):
    tag, fields = _split(payload, TYPE_REQUEST)
    return tag, [Op(bool(flags & 1), addr, data) for flags, _, _, addr, data in fields]


def encode_response(tag, results):
    out = bytearray(struct.pack(">HBBI", MAGIC, TYPE_RESPONSE, len(results), tag & 0xFFFFFFFF))
    for r in results:
        out += struct.pack(">BBHII", 1 if r.write else 0, r.status, 0, r.addr, r.data)
    return bytes(out)


def decode_response(payload):
    tag, fields = _split(payload, TYPE_RESPONSE)
    results = []
    for flags, status, reserved, addr, data in fields:
        if flags & ~1 or status not in STATUS_NAMES or reserved:
            raise ProtocolError("reserved bits set in a result")
        results.append(Result(bool(flags & 1), status, addr, data))
    return tag, results


def expected_response(tag, ops, access):
    """Response that the port gives when access(write, addr, data) returns (status, rdata)."""
    results = []
    for op in ops:
        status, rdata = access(op.write, op.addr, op.data)
        results.append(Result(op.write, status, op.addr, op.data if op.write else rdata))
    return encode_response(tag, results)


# readout payload

def readout_words(payload):
    if len(payload) % 2:
        raise ProtocolError("readout payload of odd length")
    words = list(struct.unpack(f">{len(payload) // 2}H", payload))
    return words


# frames, without preamble; fcs() gives the four bytes that follow a frame

def fcs(frame):
    return struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def ip_checksum(header):
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF


def udp_frame(dst_mac, src_mac, src_ip, dst_ip, src_port, dst_port, payload, ident=0):
    udp = struct.pack(">HHHH", src_port, dst_port, 8 + len(payload), 0) + payload
    ip = bytearray(struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), ident, 0x4000, 64, 17, 0,
                               bytes(src_ip), bytes(dst_ip)))
    ip[10:12] = struct.pack(">H", ip_checksum(bytes(ip)))
    frame = bytes(dst_mac) + bytes(src_mac) + struct.pack(">H", ETHERTYPE_IPV4) + bytes(ip) + udp
    return frame.ljust(60, b"\0")


def arp_request(src_mac, src_ip, target_ip):
    body = struct.pack(">HHBBH6s4s6s4s", 1, ETHERTYPE_IPV4, 6, 4, 1, bytes(src_mac), bytes(src_ip),
                       bytes(6), bytes(target_ip))
    return (b"\xff" * 6 + bytes(src_mac) + struct.pack(">H", ETHERTYPE_ARP) + body).ljust(60, b"\0")


def parse_frame(frame):
    """Fields of an ARP reply or of a UDP datagram in an Ethernet frame without its FCS."""
    if len(frame) < 42:
        raise ProtocolError("frame too short")
    ethertype = struct.unpack_from(">H", frame, 12)[0]
    out = {"dst_mac": frame[0:6], "src_mac": frame[6:12], "ethertype": ethertype}
    if ethertype == ETHERTYPE_ARP:
        oper, sha, spa, tha, tpa = struct.unpack_from(">6xH6s4s6s4s", frame, 14)
        out.update(oper=oper, sha=sha, spa=spa, tha=tha, tpa=tpa)
        return out
    if ethertype != ETHERTYPE_IPV4:
        raise ProtocolError(f"ethertype 0x{ethertype:04x}")
    header = frame[14:34]
    if header[0] != 0x45 or ip_checksum(header) != 0:
        raise ProtocolError("bad IPv4 header")
    total = struct.unpack_from(">H", header, 2)[0]
    if header[9] != 17 or 14 + total > len(frame):
        raise ProtocolError("not a whole UDP datagram")
    src_port, dst_port, udp_length = struct.unpack_from(">HHH", frame, 34)
    if udp_length != total - 20:
        raise ProtocolError("UDP and IPv4 lengths differ")
    out.update(src_ip=header[12:16], dst_ip=header[16:20], src_port=src_port, dst_port=dst_port,
               payload=frame[42:14 + total])
    return out
