import struct
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import regproto  # noqa: E402
from regproto import Op, Result  # noqa: E402


def test_request_layout():
    payload = regproto.encode_request(0x01020304, [Op(True, 0x01000010, 0xDEADBEEF), Op(False, 0x00010008)])
    assert payload.hex() == ("4157" "01" "02" "01020304"
                             "01000000" "01000010" "deadbeef"
                             "00000000" "00010008" "00000000")
    assert regproto.decode_request(payload) == (0x01020304, [Op(True, 0x01000010, 0xDEADBEEF),
                                                             Op(False, 0x00010008, 0)])


def test_response_round_trip():
    results = [Result(True, regproto.STATUS_OK, 0x10, 5), Result(False, regproto.STATUS_DOWN, 0x01000000, 0)]
    payload = regproto.encode_response(7, results)
    assert payload[2] == regproto.TYPE_RESPONSE
    assert payload[8 + 1] == regproto.STATUS_OK and payload[20 + 1] == regproto.STATUS_DOWN
    assert regproto.decode_response(payload) == (7, results)


def test_unknown_status_decodes_and_others_are_refused():
    results = [Result(True, regproto.STATUS_UNKNOWN, 0x01000004, 3)]
    payload = regproto.encode_response(9, results)
    assert payload[8 + 1] == 4
    assert regproto.decode_response(payload) == (9, results)
    assert regproto.STATUS_UNKNOWN not in regproto.NOT_PERFORMED
    damaged = bytearray(payload)
    damaged[8 + 1] = 5
    with pytest.raises(regproto.ProtocolError):
        regproto.decode_response(bytes(damaged))


def test_expected_response_echoes_write_data():
    memory = {}

    def access(write, addr, data):
        if write:
            memory[addr] = data
            return regproto.STATUS_OK, 0
        return regproto.STATUS_OK, memory.get(addr, 0)

    ops = [Op(True, 4, 9), Op(False, 4)]
    tag, results = regproto.decode_response(regproto.expected_response(3, ops, access))
    assert [r.data for r in results] == [9, 9]


@pytest.mark.parametrize("damage", [
    lambda p: b"\x00" + p[1:],            # magic
    lambda p: p[:2] + b"\x81" + p[3:],    # type
    lambda p: p[:3] + b"\x03" + p[4:],    # count against length
    lambda p: p[:-1],                     # short
])
def test_bad_request_is_refused(damage):
    payload = regproto.encode_request(1, [Op(False, 0), Op(False, 4)])
    with pytest.raises(regproto.ProtocolError):
        regproto.decode_request(damage(payload))


def test_operation_count_limits():
    with pytest.raises(regproto.ProtocolError):
        regproto.encode_request(1, [])
    with pytest.raises(regproto.ProtocolError):
        regproto.encode_request(1, [Op(False, 0)] * (regproto.MAX_OPS + 1))
    assert len(regproto.encode_request(1, [Op(False, 0)] * regproto.MAX_OPS)) == 8 + 12 * regproto.MAX_OPS


def test_udp_frame_round_trip():
    payload = regproto.encode_request(5, [Op(False, 0x00010000)])
    frame = regproto.udp_frame(regproto.DEFAULT_BOARD_MAC, bytes(6), bytes([192, 168, 1, 1]),
                               regproto.DEFAULT_BOARD_IP, 40000, regproto.DEFAULT_REG_PORT, payload)
    fields = regproto.parse_frame(frame)
    assert fields["payload"] == payload
    assert fields["dst_port"] == regproto.DEFAULT_REG_PORT
    assert regproto.ip_checksum(frame[14:34]) == 0
    damaged = bytearray(frame)
    damaged[20] ^= 1
    with pytest.raises(regproto.ProtocolError):
        regproto.parse_frame(bytes(damaged))


def test_fcs_residue():
    frame = regproto.arp_request(bytes(6), bytes(4), regproto.DEFAULT_BOARD_IP)
    residue = zlib.crc32(frame + regproto.fcs(frame)) ^ 0xFFFFFFFF
    assert residue == 0xDEBB20E3


def test_readout_words():
    assert regproto.readout_words(struct.pack(">3H", 3, 0x1234, 0xABCD)) == [3, 0x1234, 0xABCD]
