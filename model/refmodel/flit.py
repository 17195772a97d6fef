# ----------------------------------------------------------------------------
# flit.py : flit builder, DLP fields and beats
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from .crc import crc64_bytes

FLIT_BYTES = 256
TLP_BYTES = 236
TLP_DWS = 59
DLP_BYTE = 236
CRC_BYTE = 242
FEC_BYTE = 250

TYPE_NOP = 0
TYPE_PAYLOAD = 1
TYPE_BOUNDARY = 2
TYPE_RESERVED = 3

KIND_NONE = 0
KIND_ACK = 1
KIND_NAK = 2
KIND_RESERVED = 3


@dataclass
class Dlp:
    ftype: int = TYPE_NOP
    seq: int = 0
    kind: int = KIND_NONE
    ack_seq: int = 0
    fc_valid: int = 0
    fc_type: int = 0
    fc_hdr: int = 0
    fc_data: int = 0

    def pack(self):
        value = self.ftype & 0x3
        value |= (self.seq & 0x3FF) << 2
        value |= (self.kind & 0x3) << 12
        value |= (self.ack_seq & 0x3FF) << 14
        value |= (self.fc_valid & 0x1) << 24
        value |= (self.fc_type & 0x7) << 25
        value |= (self.fc_hdr & 0xFF) << 28
        value |= (self.fc_data & 0xFFF) << 36
        return value

    @classmethod
    def unpack(cls, value):
        return cls(ftype=value & 0x3,
                   seq=(value >> 2) & 0x3FF,
                   kind=(value >> 12) & 0x3,
                   ack_seq=(value >> 14) & 0x3FF,
                   fc_valid=(value >> 24) & 0x1,
                   fc_type=(value >> 25) & 0x7,
                   fc_hdr=(value >> 28) & 0xFF,
                   fc_data=(value >> 36) & 0xFFF)


def dws_to_bytes(dws):
    out = bytearray()
    for dw in dws:
        out += (dw & 0xFFFFFFFF).to_bytes(4, "little")
    return bytes(out)


def bytes_to_dws(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def build_flit(tlp_area, dlp, fec=bytes(6)):
    assert len(tlp_area) == TLP_BYTES
    assert len(fec) == 6
    body = bytearray(tlp_area)
    body += dlp.pack().to_bytes(6, "little")
    crc = crc64_bytes(bytes(body))
    body += crc.to_bytes(8, "little")
    body += fec
    assert len(body) == FLIT_BYTES
    return bytes(body)


def flit_crc_ok(flit):
    return crc64_bytes(flit[:CRC_BYTE]) == int.from_bytes(flit[CRC_BYTE:FEC_BYTE], "little")


def flit_dlp(flit):
    return Dlp.unpack(int.from_bytes(flit[DLP_BYTE:CRC_BYTE], "little"))


def flit_tlp_dws(flit):
    return bytes_to_dws(flit[:TLP_BYTES])


def flip_bit(flit, bit):
    out = bytearray(flit)
    out[bit // 8] ^= 1 << (bit % 8)
    return bytes(out)


def flit_beats(flit):
    return [int.from_bytes(flit[64 * b:64 * b + 64], "little") for b in range(4)]


def beat_parity(beat):
    low = bin(beat & ((1 << 256) - 1)).count("1") & 1
    high = bin(beat >> 256).count("1") & 1
    return low | (high << 1)
