# ----------------------------------------------------------------------------
# frx_model.py : reference receiver and TLP parser
# ----------------------------------------------------------------------------

from .flit import (TLP_DWS, TYPE_BOUNDARY, TYPE_NOP, TYPE_PAYLOAD,
                   TYPE_RESERVED, KIND_ACK, KIND_NAK, flit_crc_ok, flit_dlp,
                   flit_tlp_dws)
from .tlp import header_lengths

WINDOW = 128
SPACE = 1024
LEAD = 512

# rx cycles after which a fill's sweep of received has surely ended: the
# sweep of 128 slots at one a core cycle, with margin for the crossing
SWEEP_RX_CYCLES = 200

# rx cycles for which the bench can still take a state as current after the
# next flit: 48 core cycles to settle and a sweep of up to 128 slots, with a
# core clock no slower than the rx clock
STATE_RX_CYCLES = 200

# Flits that the release can pass once both ready inputs are held low after
# a full drain, for flits that each carry 32 payload DWs or more. The
# specification leaves the parser's depth open, so this is a bound of the
# bench's own, far above the four read credits and two output entries.
STALL_FLITS = 8

COUNTERS = [
    ("FLITS_GOOD", 0x104),
    ("FLITS_NOP", 0x108),
    ("ERR_CRC", 0x10C),
    ("ERR_PARITY", 0x110),
    ("ERR_FEC", 0x114),
    ("FEC_CORR", 0x118),
    ("DUPLICATES", 0x11C),
    ("OUT_OF_WINDOW", 0x120),
    ("FRAMING", 0x124),
    ("NAKS_SENT", 0x128),
    ("ACKS_SENT", 0x12C),
    ("FLITS_RELEASED", 0x130),
    ("TLPS_OUT", 0x134),
]


class AmbiguousCase(Exception):
    """The outcome would depend on timing that the specification leaves free."""


def nak_allowed(state, seq, release_top):
    """Whether a NAK of seq is legal in a receiver state, for a release
    pointer anywhere up to release_top."""
    if not state["synced"]:
        return False
    received = state["recv_after"]
    if state["bad"] and seq == received:
        return True
    lead = (seq - received) % SPACE
    known = (state["highest"] + 1 - received) % SPACE
    return (lead < known and (seq - release_top) % SPACE < WINDOW
            and seq not in state["stored"])


class Streams:
    """Expected outputs of one run, over all its reset epochs."""

    def __init__(self):
        self.headers = []
        self.dws = []
        self.rack = []
        self.fc = []
        self.released = []

    def marks(self):
        return (len(self.headers), len(self.dws), len(self.rack), len(self.fc),
                len(self.released))


class Released:
    def __init__(self, seq):
        self.seq = seq
        self.first_header = None
        self.first_dw = None
        self.header_start = None
        self.header_beat = 0
        self.measure = False


class Parser:
    """Splits the TLP areas of released flits into headers and payload DWs."""

    def __init__(self, streams):
        self.streams = streams
        self.reset()

    def reset(self):
        self.header = []
        self.header_dws = 0
        self.header_first_rel = 0
        self.header_position = 0
        self.payload_left = 0
        self.payload_total = 0

    def flit(self, seq, dws):
        out = self.streams
        rel = len(out.released)
        entry = Released(seq)
        out.released.append(entry)
        if self.header or self.payload_left:
            if self.header:
                entry.first_header = len(out.headers)
        for position, dw in enumerate(dws[:TLP_DWS]):
            if not self.header and not self.payload_left:
                if dw >> 24 == 0:
                    break
                self.header = [dw]
                self.header_position = position
                self.header_dws, self.payload_total = header_lengths(dw)
                self.header_first_rel = rel
                if entry.first_header is None:
                    entry.first_header = len(out.headers)
            elif self.header:
                self.header.append(dw)
            else:
                first = self.payload_left == self.payload_total
                last = self.payload_left == 1
                if entry.first_dw is None:
                    entry.first_dw = len(out.dws)
                out.dws.append((dw, first, last, len(out.headers) - 1, rel))
                self.payload_left -= 1
                continue
            if self.header and len(self.header) == self.header_dws:
                value = 0
                for i, word in enumerate(self.header):
                    value |= word << (32 * i)
                if self.header_first_rel == rel and entry.header_start is None:
                    entry.header_start = len(out.headers)
                    entry.header_beat = self.header_position // 16
                out.headers.append((value, self.header_first_rel, rel))
                self.header = []
                self.payload_left = self.payload_total


class Receiver:
    """Flit-level reference of the receive side, checked for timing freedom."""

    def __init__(self, streams=None, stall_flits=STALL_FLITS):
        self.now = 0
        self.stall_flits = stall_flits
        self.streams = streams if streams is not None else Streams()
        self.parser = Parser(self.streams)
        self.epochs = [self.streams.marks()]
        self.counts = {name: 0 for name, _ in COUNTERS}
        self.flits = {}
        self._clear()

    def _clear(self):
        self.synced = False
        self.release_min = 0
        self.received = 0
        self.received_min = 0
        self.highest = SPACE - 1
        self.have = set()
        self.seq_of_rel = {}
        self.sweeps = []
        self.release_cap = None

    def _offset(self, seq):
        return (seq - self.release_min) % SPACE

    # ---------------------------------------------------------------- state
    def gap_open(self):
        return self.synced and self.received != (self.highest + 1) % SPACE

    def release_span(self, received):
        span = self._offset(received)
        if self.release_cap is not None:
            span = min(span, self._offset(self.release_cap) + self.stall_flits)
        return span

    def release_top(self):
        """Highest release pointer that the block can hold now."""
        return (self.release_min + self.release_span(self.received)) % SPACE

    def release_range(self):
        span = self._offset(self.received)
        assert span <= WINDOW
        return [(self.release_min + i) % SPACE
                for i in range(self.release_span(self.received) + 1)]

    def received_low(self):
        """Lowest value that the block's received pointer can hold now."""
        while self.sweeps and self.sweeps[0][0] <= self.now - SWEEP_RX_CYCLES:
            self.note_received(self.sweeps.pop(0)[1])
        if self._offset(self.received_min) > self._offset(self.received):
            self.received_min = self.received
        return self.received_min

    def received_range(self):
        low = self._offset(self.received_low())
        span = self._offset(self.received)
        return [(self.release_min + i) % SPACE for i in range(low, span + 1)]

    def note_received(self, seq):
        """The block's received pointer has reached seq (an ACK or a sweep)."""
        if self._offset(seq) > self._offset(self.received_min) and \
                self._offset(seq) <= self._offset(self.received):
            self.received_min = seq

    def core_reset(self):
        self.parser.reset()
        self._clear()
        self.counts = {name: 0 for name, _ in COUNTERS}
        self.epochs.append(self.streams.marks())

    def set_release_min(self, seq):
        if (seq - self.release_min) % SPACE <= (self.received - self.release_min) % SPACE:
            if self._offset(self.received_min) < self._offset(seq):
                self.received_min = seq
            self.release_min = seq

    # ---------------------------------------------------------------- outcome
    # Each rule takes one release and one received pointer that the block
    # can hold. Pending and present slots do not depend on timing, so the
    # model's own received pointer stands for them.
    def _payload_class(self, seq, release, received):
        if (seq - received) % SPACE >= LEAD:
            return "duplicate"
        distance = (seq - release) % SPACE
        if distance >= WINDOW:
            return "out_of_window"
        if distance < (self.received - release) % SPACE or seq in self.have:
            return "duplicate"
        return "commit"

    def _moves_highest(self, seq, release, received):
        lead = (seq - received) % SPACE
        return lead < LEAD and lead >= (self.highest + 1 - received) % SPACE

    def _decide(self, function, seq):
        outcomes = set()
        for received in self.received_range():
            for offset in range(self.release_span(received) + 1):
                outcomes.add(function(seq, (self.release_min + offset) % SPACE, received))
        if len(outcomes) != 1:
            raise AmbiguousCase("seq %d, release %d..%d, received %d..%d: %s"
                                % (seq, self.release_min, self.received,
                                   self.received_min, self.received,
                                   sorted(map(str, outcomes))))
        return outcomes.pop()

    def payload_outcome(self, seq):
        if not self.synced:
            return "unsynced"
        return self._decide(self._payload_class, seq)

    def _advance(self):
        before = self.received
        while self.received in self.have:
            self.have.discard(self.received)
            self.seq_of_rel[len(self.streams.released)] = self.received
            self.parser.flit(self.received, self.flits[self.received])
            self.counts["FLITS_RELEASED"] += 1
            self.received = (self.received + 1) % SPACE
        if self.received != before:
            self.sweeps.append((self.now, self.received))

    # ---------------------------------------------------------------- flits
    def flit(self, flit, par_err=False, fec_uncorr=False, fec_corr=0):
        """Takes one complete flit; returns the event record for the bench."""
        event = {"recv_before": self.received, "bad": False, "rel": None,
                 "outcome": None}
        crc_ok = flit_crc_ok(flit)
        if fec_uncorr or par_err or not crc_ok:
            event["bad"] = True
            if fec_uncorr:
                self.counts["ERR_FEC"] += 1
                event["outcome"] = "err_fec"
            elif par_err:
                self.counts["ERR_PARITY"] += 1
                event["outcome"] = "err_parity"
            else:
                self.counts["ERR_CRC"] += 1
                event["outcome"] = "err_crc"
            return self._close(event)

        dlp = flit_dlp(flit)
        if dlp.ftype == TYPE_RESERVED:
            self.counts["FEC_CORR"] += fec_corr
            self.counts["FRAMING"] += 1
            event["outcome"] = "reserved"
            return self._close(event)

        self.counts["FEC_CORR"] += fec_corr
        if dlp.kind in (KIND_ACK, KIND_NAK):
            self.streams.rack.append((1 if dlp.kind == KIND_NAK else 0, dlp.ack_seq))
        if dlp.fc_valid:
            self.streams.fc.append((dlp.fc_type, dlp.fc_hdr, dlp.fc_data))

        if dlp.ftype in (TYPE_NOP, TYPE_BOUNDARY):
            self.counts["FLITS_NOP"] += 1
            if not self.synced:
                if dlp.ftype == TYPE_BOUNDARY:
                    self.synced = True
                    self.received = (dlp.seq + 1) % SPACE
                    self.release_min = self.received
                    self.received_min = self.received
                    self.highest = dlp.seq
                    event["recv_before"] = self.received
                    event["outcome"] = "sync"
                else:
                    event["outcome"] = "nop_unsynced"
                return self._close(event)
            if self._decide(self._moves_highest, dlp.seq):
                self.highest = dlp.seq
            event["outcome"] = "nop"
            return self._close(event)

        outcome = self.payload_outcome(dlp.seq)
        event["outcome"] = outcome
        if outcome in ("commit", "out_of_window"):
            if self._decide(self._moves_highest, dlp.seq):
                self.highest = dlp.seq
        if outcome == "duplicate":
            self.counts["DUPLICATES"] += 1
        elif outcome == "out_of_window":
            self.counts["OUT_OF_WINDOW"] += 1
        elif outcome == "commit":
            self.counts["FLITS_GOOD"] += 1
            seq = dlp.seq
            self.flits[seq] = flit_tlp_dws(flit)
            in_order = seq == self.received
            self.have.add(seq)
            if in_order:
                event["rel"] = len(self.streams.released)
            self._advance()
        event["seq"] = dlp.seq
        return self._close(event)

    def _close(self, event):
        event["recv_after"] = self.received
        event["gap"] = self.gap_open()
        event["synced"] = self.synced
        event["highest"] = self.highest
        event["stored"] = frozenset(self.have)
        event["release_top"] = self.release_top()
        event["capped"] = event["release_top"] != self.received
        event["nak_ok"] = nak_allowed(event, self.received, event["release_top"])
        return event

    def framing(self):
        self.counts["FRAMING"] += 1

    def tlp_accepted_total(self):
        return len(self.streams.headers) - self.epochs[-1][0]
