# ----------------------------------------------------------------------------
# link.py : far-end transmitter with replay buffer
# ----------------------------------------------------------------------------

from .flit import (Dlp, TYPE_PAYLOAD, TYPE_NOP, TYPE_BOUNDARY, build_flit,
                   dws_to_bytes)
from .tlp import Packer


class Transmitter:
    def __init__(self, rng, last_seq=1023):
        self.rng = rng
        self.packer = Packer(rng)
        self.last_seq = last_seq
        self.sent = {}

    def _fec(self):
        return bytes(self.rng.getrandbits(8) for _ in range(6))

    def _dlp(self, ftype, seq, fields):
        dlp = Dlp(ftype=ftype, seq=seq)
        for key, value in (fields or {}).items():
            setattr(dlp, key, value)
        return dlp

    def payload(self, fields=None, pad_at=None):
        assert self.packer.has_data()
        seq = (self.last_seq + 1) % 1024
        area = dws_to_bytes(self.packer.take_area(pad_at))
        flit = build_flit(area, self._dlp(TYPE_PAYLOAD, seq, fields), self._fec())
        self.last_seq = seq
        self.sent[seq] = flit
        return seq, flit

    def nop(self, boundary=False, fields=None, seq=None):
        if boundary:
            assert not self.packer.in_tlp()
        ftype = TYPE_BOUNDARY if boundary else TYPE_NOP
        area = bytes(self.rng.getrandbits(8) for _ in range(236))
        number = self.last_seq if seq is None else seq
        return build_flit(area, self._dlp(ftype, number, fields), self._fec())

    def replay(self, seq):
        return self.sent[seq]
