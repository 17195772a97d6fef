# ----------------------------------------------------------------------------
# tlp.py : TLP builder and packing into flit TLP areas
# ----------------------------------------------------------------------------

from collections import deque

from .flit import TLP_DWS

FMT_FOUR_DW = 0x1
FMT_PAYLOAD = 0x2


class Tlp:
    def __init__(self, header, payload):
        assert len(header) in (3, 4)
        self.header = list(header)
        self.payload = list(payload)

    @property
    def dws(self):
        return self.header + self.payload

    def header_word(self):
        value = 0
        for i, dw in enumerate(self.header):
            value |= dw << (32 * i)
        return value


def header_lengths(dw0):
    header_dws = 4 if (dw0 >> 29) & 1 else 3
    payload_dws = 0
    if (dw0 >> 30) & 1:
        payload_dws = dw0 & 0x3FF
        if payload_dws == 0:
            payload_dws = 1024
    return header_dws, payload_dws


def make_tlp(rng, payload_dws, four_dw=False, tlp_type=None):
    fmt = FMT_FOUR_DW if four_dw else 0
    if payload_dws:
        fmt |= FMT_PAYLOAD
    if tlp_type is None:
        tlp_type = rng.randrange(32)
    if (fmt << 5 | tlp_type) == 0:
        tlp_type = 1
    if payload_dws:
        length = payload_dws & 0x3FF
    else:
        length = rng.randrange(1024)
    dw0 = (fmt << 29) | (tlp_type << 24) | (rng.getrandbits(14) << 10) | length
    header = [dw0] + [rng.getrandbits(32) for _ in range(3 if four_dw else 2)]
    payload = [rng.getrandbits(32) for _ in range(payload_dws)]
    return Tlp(header, payload)


class Packer:
    """TLP queue of one transmitter, cut into 59-DW TLP areas."""

    def __init__(self, rng):
        self.rng = rng
        self.queue = deque()
        self.offset = 0

    def push(self, tlp):
        self.queue.append(tlp)

    def in_tlp(self):
        return self.offset != 0

    def has_data(self):
        return bool(self.queue)

    def queued_dws(self):
        return sum(len(t.dws) for t in self.queue) - self.offset

    def take_area(self, pad_at=None):
        area = []
        while len(area) < TLP_DWS:
            at_start = self.offset == 0
            if at_start and (not self.queue or len(area) == pad_at):
                # padding marker, then filler that the receiver must ignore
                area.append(self.rng.getrandbits(24))
                while len(area) < TLP_DWS:
                    area.append(self.rng.getrandbits(32))
                break
            tlp = self.queue[0]
            dws = tlp.dws
            take = min(len(dws) - self.offset, TLP_DWS - len(area))
            area.extend(dws[self.offset:self.offset + take])
            self.offset += take
            if self.offset == len(dws):
                self.queue.popleft()
                self.offset = 0
        return area
