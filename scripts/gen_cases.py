#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py : writes the testbench runs into tests/cases
# ----------------------------------------------------------------------------

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from refmodel.flit import (Dlp, TYPE_NOP, TYPE_PAYLOAD, TYPE_RESERVED,  # noqa: E402
                           build_flit)
from refmodel.stimulus import (APB_ACK_COUNT, APB_ANY_END, APB_CLEAR_RACE, APB_CROSSING,  # noqa: E402
                               APB_NAK_COUNT, APB_RACE_READ, CORE,
                               COUNTER_ADDR, DISTURB_ERRORS, DISTURB_LOSS,
                               DISTURB_STALL, FAR_COPIES, FAR_LAP, ID_VALUE,
                               LINE_CRC, LINE_FEC, LINE_LOST, NAK_INTERVAL_RESET,
                               READY_HIGH, READY_LOW, READY_RANDOM, REG_ID,
                               REG_NAK_INTERVAL, REG_STATUS, RX, Script,
                               TRIGGER_ACK, TRIGGER_FC, TRIGGER_RACK)
from refmodel.tlp import make_tlp  # noqa: E402
from refmodel.flit import TLP_DWS  # noqa: E402

WORKLOAD_SIZES = [16, 17, 33]
QUIET_FIELDS = {}


# ---------------------------------------------------------------- common steps
def fill(script, dws, sizes=WORKLOAD_SIZES, header_only=0.0, four_dw=0.5):
    rng = script.rng
    while script.tx.packer.queued_dws() < dws:
        if rng.random() < header_only:
            size = 0
        else:
            size = rng.choice(sizes)
        script.tx.packer.push(make_tlp(rng, size, four_dw=rng.random() < four_dw))


def flits(script, count, gap=0, sizes=WORKLOAD_SIZES, **kw):
    sent = []
    for _ in range(count):
        fill(script, 59, sizes)
        seq, _ = script.payload(**kw)
        sent.append(seq)
        script.idle(gap)
    return sent


def finish_tlp(script, sizes=WORKLOAD_SIZES):
    """Sends payload flits until the transmitter is between TLPs."""
    while script.tx.packer.in_tlp():
        script.payload()
    while script.tx.packer.has_data():
        script.payload()


def new_script(name, seed, watchdog_us, sizes=WORKLOAD_SIZES):
    script = Script(name, seed, watchdog_us)
    script.filler = lambda: fill(script, 177, sizes)
    return script


def link_start(script, seq=1023):
    script.phase("link start on a boundary NOP carrying %d" % seq)
    script.tx.last_seq = seq
    script.nop(boundary=True, fields=QUIET_FIELDS)
    script.idle(20)


def end_run(script, status=True):
    script.phase("drain and counters")
    script.ready(READY_HIGH, READY_HIGH)
    finish_tlp(script)
    script.drain()
    script.idle(200)
    script.wait_last_ack((script.rx.received - 1) % 1024, timeout=2000)
    script.check_counters(status)
    script.apb_wait()
    script.finish()


def custom_flit(script, ftype, seq, **fields):
    dlp = Dlp(ftype=ftype, seq=seq)
    for key, value in fields.items():
        setattr(dlp, key, value)
    area = bytes(script.rng.getrandbits(8) for _ in range(236))
    return build_flit(area, dlp, bytes(6))


# ---------------------------------------------------------------- workload
def workload():
    script = new_script("workload", 11, 60)
    link_start(script)

    script.phase("latency: spaced in-order flits, ready high")
    for index in range(16):
        fill(script, 59)
        gaps = [0, 0, 0] if index % 3 else [index % 4, 1, 2]
        script.payload(measure=True, gaps=gaps)
        script.idle(60)

    # the next TLP header starts in beat 3 of the flit after an empty queue
    finish_tlp(script)
    script.idle(60)
    script.tx.packer.push(make_tlp(script.rng, 104))
    fill(script, 200)
    script.payload(measure=True)
    script.idle(60)
    script.payload(measure=True)
    script.idle(60)
    flits(script, 4, gap=60, measure=True)

    # 68-byte write that ends the queue: its last beat goes out partly filled
    finish_tlp(script)
    script.tx.packer.push(make_tlp(script.rng, 17, four_dw=True))
    script.payload(measure=True)
    script.idle(60)
    script.wait_out_for(script.tx.last_seq, full=True)
    script.nop(fields=QUIET_FIELDS)
    script.idle(60)

    script.phase("backlog: 80 flits at line rate with ready low")
    script.ready(READY_LOW, READY_LOW)
    backlog = flits(script, 80)

    script.phase("drain under line-rate input")
    script.ready(READY_HIGH, READY_HIGH)
    first = script.rel_of(backlog[0])
    script.rate = (first + 16, first + 16 + 64)
    flits(script, 100)

    # Back-to-back flits drain faster than they arrive, so none waits for
    # an earlier one and each is held to the same budget.
    script.phase("latency at line rate, ready high")
    script.wait_out_for(script.tx.last_seq)
    script.idle(60)
    flits(script, 32, measure=True)

    end_run(script)
    return script


# ---------------------------------------------------------------- errors
def errors():
    script = new_script("errors", 12, 80)
    link_start(script)
    script.phase("good flits with corrected symbols")
    for _ in range(8):
        fill(script, 59)
        script.payload(fec_corr=script.rng.randrange(4))

    script.phase("CRC errors in the TLP area, the DLP and the CRC field")
    for bit in (77, 1893, 1950):
        fill(script, 300)
        seq, flit = script.tx.payload(script.random_fields())
        script.mark()
        script.send(script.corrupt(flit, bit), fec_corr=3)
        script.payload()
        script.payload()
        script.wait_nak(seq)
        script.send(flit, fec_corr=1)
        script.payload()

    script.phase("parity errors, alone and with a CRC error")
    for beat, half, crc in ((1, 1, False), (3, 2, True), (0, 3, False)):
        fill(script, 300)
        seq, flit = script.tx.payload(script.random_fields())
        script.mark()
        script.send(script.corrupt(flit) if crc else flit, par_flip={beat: half},
                    fec_corr=2)
        script.payload()
        script.wait_nak(seq)
        script.send(flit)

    script.phase("FEC uncorrectable, alone and with parity and CRC errors")
    for par, crc in ((False, False), (True, True)):
        fill(script, 300)
        seq, flit = script.tx.payload(script.random_fields())
        script.mark()
        script.send(script.corrupt(flit) if crc else flit, fec_uncorr=True,
                    par_flip={2: 1} if par else None, fec_corr=1)
        script.payload()
        script.wait_nak(seq)
        script.send(flit)

    script.phase("bad NOP with no gap open")
    script.idle(100)
    script.mark()
    script.send(script.corrupt(script.tx.nop(fields=QUIET_FIELDS)))
    script.wait_nak(script.rx.received)

    script.phase("bad NOP while received passes a filled gap")
    lost, _ = script.payload(lost=True)
    script.mark()
    flits(script, 40)
    script.wait_nak(lost)
    script.idle(20)
    script.send(script.tx.replay(lost))
    script.mark()
    script.send(script.corrupt(script.tx.nop(fields=QUIET_FIELDS)))
    script.wait_nak(script.rx.received)

    script.phase("lost last flit followed only by NOPs")
    finish_tlp(script)
    script.idle(40)
    script.tx.packer.push(make_tlp(script.rng, 17, four_dw=True))
    script.payload()
    fill(script, 59)
    lost, _ = script.payload(lost=True)
    script.mark()
    script.nop(fields=QUIET_FIELDS)
    script.wait_nak(lost, timeout=200)
    script.nop()
    script.nop()
    script.wait_out_for((lost - 1) % 1024, full=True)
    script.idle(100)
    script.rx.set_release_min(lost)
    script.apb_read(REG_STATUS, expect=script.status_value())
    script.apb_wait()
    script.send(script.tx.replay(lost))
    finish_tlp(script)

    script.phase("framing: beats out of order")
    fill(script, 400)
    seq, flit = script.tx.payload()
    script.send_raw([(flit, 0, 0), (flit, 1, 1), (flit, 3, 3)])
    script.rx.framing()
    script.mark()
    script.payload()
    script.wait_nak(seq)
    script.send(flit)
    seq, flit = script.tx.payload()
    script.send_raw([(flit, 1, 1)])
    script.rx.framing()
    script.mark()
    script.idle(3)
    script.payload()
    script.wait_nak(seq)
    script.send(flit)
    seq, flit = script.tx.payload()
    script.send_raw([(flit, 0, 0), (flit, 1, 1), (flit, 1, 1), (flit, 2, 2), (flit, 3, 3)])
    script.rx.framing()
    script.mark()
    script.payload()
    script.wait_nak(seq)
    script.send(flit)
    seq, flit = script.tx.payload()
    script.send_raw([(flit, 0, 0), (flit, 2, 2), (flit, 3, 3)])
    script.rx.framing()
    script.mark()
    script.idle(5)
    script.payload()
    script.wait_nak(seq)
    script.send(flit)

    script.phase("framing: a beat 0 that cuts a flit short")
    for cut in (1, 2, 3):
        fill(script, 200)
        seq, flit = script.tx.payload()
        script.send_raw([(flit, b, b) for b in range(cut)])
        script.rx.framing()
        script.mark()
        script.idle(cut - 1)
        script.payload()
        script.wait_nak(seq)
        script.send(flit)

    script.phase("reserved flit type and reserved ACK/NAK kind")
    script.send(custom_flit(script, TYPE_RESERVED, script.tx.last_seq, kind=1,
                            ack_seq=5, fc_valid=1, fc_type=2, fc_hdr=9, fc_data=77),
                fec_corr=3)
    script.payload()
    script.nop(fields={"kind": 3, "ack_seq": 44, "fc_valid": 1, "fc_type": 6,
                       "fc_hdr": 200, "fc_data": 4000})
    script.payload(fields={"kind": 3, "ack_seq": 1000})
    flits(script, 6)

    end_run(script)
    return script


# ---------------------------------------------------------------- replay
def replay():
    script = new_script("replay", 13, 120)
    script.phase("NAK interval 200")
    script.apb_write(REG_NAK_INTERVAL, 200)
    script.apb_read(REG_NAK_INTERVAL, expect=200, mask=0xFFFF)
    link_start(script, seq=980)
    flits(script, 8)

    script.phase("selective NAK and replay")
    fill(script, 300)
    seq, flit = script.tx.payload(script.random_fields())
    script.mark()
    script.send(script.corrupt(flit))
    flits(script, 3)
    script.wait_nak(seq)
    script.send(flit)
    flits(script, 3)

    script.phase("lost replay, NAK repeated by the timer")
    lost, _ = script.payload(lost=True)
    script.mark()
    flits(script, 3)
    script.wait_nak(lost)
    script.mark()
    script.wait_nak(lost, timeout=200 + 60)
    script.idle(20)
    script.send(script.tx.replay(lost))

    script.phase("sequence wrap and back-to-back duplicates")
    flits(script, 12)
    fill(script, 200)
    seq, flit = script.tx.payload()
    script.send(flit)
    script.mark()
    script.send(flit)
    script.wait_ack((seq) % 1024)
    ahead, _ = script.payload(lost=True)
    fill(script, 200)
    seq, flit = script.tx.payload()
    script.send(flit)
    script.mark()
    script.send(flit)
    script.wait_nak(ahead)
    script.send(script.tx.replay(ahead))
    script.mark()
    script.send(script.tx.replay(ahead))
    script.wait_ack(seq)
    flits(script, 4)

    script.phase("same-parity replays during a drain")
    script.wait_out_for(script.tx.last_seq)
    script.idle(200)
    script.ready(READY_LOW, READY_LOW)
    burst = []
    script.mark()
    for index in range(100):
        fill(script, 59)
        seq, flit = script.tx.payload(script.random_fields())
        if 70 <= index < 82 and seq % 2 == 1:
            burst.append(seq)
            script.send(script.corrupt(flit))
        else:
            script.send(flit)
    assert len(burst) == 6
    script.wait_nak(burst[0])
    script.ready(READY_HIGH, READY_HIGH)
    for seq in burst:
        script.send(script.tx.replay(seq))
    script.send(script.tx.replay(burst[-1]))
    flits(script, 20)

    # Every odd flit of a 120-flit backlog is replayed, at two spacings, so
    # that the pool stays near its bound through many orders of its entries.
    script.phase("long same-parity replay bursts during drains")
    for gaps in ((0, 3), (1, 2), (0, 3), (1, 2)):
        script.wait_out_for(script.tx.last_seq)
        script.idle(50)
        script.ready(READY_LOW, READY_LOW)
        burst = []
        script.mark()
        for _ in range(120):
            fill(script, 59)
            seq, flit = script.tx.payload(script.random_fields())
            if seq % 2 == 1:
                burst.append(seq)
                script.send(script.corrupt(flit))
            else:
                script.send(flit)
        script.wait_nak(burst[0])
        script.ready(READY_HIGH, READY_HIGH)
        for index, seq in enumerate(burst):
            script.send(script.tx.replay(seq))
            script.idle(gaps[index % 2])
        flits(script, 10)

    script.phase("full window")
    script.wait_out_for(script.tx.last_seq)
    script.idle(200)
    gap, _ = script.payload(lost=True)
    script.wait_out_for((gap - 1) % 1024)
    script.idle(100)
    script.rx.set_release_min(gap)
    script.mark()
    window = flits(script, 127)
    script.wait_nak(gap)
    beyond, beyond_flit = script.tx.payload(script.random_fields())
    script.send(beyond_flit)
    script.nop()
    script.send(custom_flit(script, TYPE_PAYLOAD, (gap + 300) % 1024))
    script.send(custom_flit(script, TYPE_PAYLOAD, (gap - 400) % 1024))
    script.send(script.tx.replay(gap))
    script.wait_out_for(window[-1])
    script.idle(100)
    script.rx.set_release_min(beyond)
    script.send(beyond_flit)
    flits(script, 4)

    script.phase("duplicates of released flits")
    script.wait_out_for(script.tx.last_seq)
    script.idle(200)
    for seq in (window[3], window[90], beyond):
        script.mark()
        script.send(script.tx.replay(seq))
        script.wait_ack((script.rx.received - 1) % 1024)
        script.idle(30)

    end_run(script)
    return script


# ---------------------------------------------------------------- backpressure
def backpressure():
    script = new_script("backpressure", 14, 120)
    sizes = list(range(1, 65)) + [16, 17, 33] * 4
    link_start(script)

    def mixed(count, gap_choices=(0, 0, 0, 3, 10)):
        for _ in range(count):
            fill(script, 59, sizes)
            if script.rng.random() < 0.15:
                fill(script, 120, sizes, header_only=1.0)
            script.payload()
            if script.rng.random() < 0.2:
                script.nop()
            script.idle(script.rng.choice(gap_choices))

    script.phase("both ready inputs random")
    script.ready(READY_RANDOM, READY_RANDOM, 50)
    mixed(60)

    script.phase("header ready low, data ready high")
    script.wait_out_for(script.tx.last_seq)
    script.ready(READY_LOW, READY_HIGH)
    mixed(10)
    script.idle(300)
    script.ready(READY_HIGH, READY_HIGH)
    script.idle(100)

    script.phase("header queue filled with header ready low")
    finish_tlp(script, sizes)
    script.drain()
    script.ready(READY_LOW, READY_HIGH)
    fill(script, 59 * 9, sizes=[0], header_only=1.0, four_dw=0.3)
    for _ in range(9):
        script.payload()
    fill(script, 59 * 2, sizes)
    script.payload()
    script.payload()
    script.idle(400)
    script.ready(READY_RANDOM, READY_HIGH, 30)
    script.idle(200)
    script.ready(READY_HIGH, READY_HIGH)
    script.idle(100)

    script.phase("data ready low, header ready high")
    script.wait_out_for(script.tx.last_seq)
    script.ready(READY_HIGH, READY_LOW)
    mixed(10)
    script.idle(300)
    script.ready(READY_RANDOM, READY_RANDOM, 80)
    mixed(20)

    script.phase("both held low, then sparse ready")
    script.wait_out_for(script.tx.last_seq)
    script.ready(READY_LOW, READY_LOW)
    mixed(40, gap_choices=(0,))
    script.idle(200)
    script.ready(READY_RANDOM, READY_RANDOM, 20)
    mixed(30)

    script.phase("1024-DW TLP")
    finish_tlp(script, sizes)
    script.tx.packer.push(make_tlp(script.rng, 1024, four_dw=True))
    script.tx.packer.push(make_tlp(script.rng, 5))
    script.wait_out_for(script.tx.last_seq)
    script.ready(READY_RANDOM, READY_LOW, 60)
    for _ in range(10):
        script.payload()
    script.ready(READY_RANDOM, READY_RANDOM, 70)
    while script.tx.packer.has_data():
        script.payload()
    mixed(20)

    end_run(script)
    return script


def reset_edges(script):
    """Resets that fall just after a message or APB setup edge."""
    script.phase("APB read of ID under way when the APB reset falls")
    script.apb_write(REG_NAK_INTERVAL, 0x333)
    script.apb_reset_hold(REG_ID, 3, ID_VALUE)
    flits(script, 12, gap=4)
    script.apb_wait()
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF)
    script.apb_reset_hold(REG_ID, 5, ID_VALUE)
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_wait()

    triggers = ((TRIGGER_ACK, "tx_ack", QUIET_FIELDS, 400),
                (TRIGGER_RACK, "tx_rack", {"kind": 1, "ack_seq": 77}, 600),
                (TRIGGER_FC, "tx_fc", {"fc_valid": 1, "fc_type": 5, "fc_hdr": 33,
                                       "fc_data": 1234}, 800))
    for trigger, name, fields, restart in triggers:
        script.phase("core reset a third of a core cycle after %s_valid rose" % name)
        finish_tlp(script)
        script.drain()
        script.idle(200)
        if trigger == TRIGGER_ACK:
            script.tx.packer.push(make_tlp(script.rng, 20))
            script.payload(fields=fields)
        else:
            script.nop(fields=fields)
        script.reset(CORE, 40, trigger=trigger)
        script.idle(20)
        link_start(script, seq=restart)
        flits(script, 6)


# ---------------------------------------------------------------- resets
def resets():
    script = new_script("resets", 15, 120)
    link_start(script)
    flits(script, 20)

    script.phase("rx reset in mid-flit, beat 0 in its first cycle after")
    script.idle(40)
    fill(script, 400)
    lost = []
    seq, flit = script.tx.payload()
    lost.append(seq)
    script.send_raw([(flit, 0, 0), (flit, 1, 1)])
    script.reset(RX, 12, wait=False)
    script.send_raw([(flit, 2, 2), (flit, 3, 3)])
    seq, flit = script.tx.payload()
    lost.append(seq)
    script.send_raw([(flit, b, b) for b in range(4)])
    script.idle(2)
    script.wait_reset(RX)
    seq, flit = script.tx.payload(fields=QUIET_FIELDS)
    lost.append(seq)
    script.send_raw([(flit, 0, 0)])
    script.idle(40)
    script.mark()
    flits(script, 3)
    script.wait_nak(lost[0])
    for seq in lost:
        script.send(script.tx.replay(seq))
    flits(script, 6)

    script.phase("APB reset during an access, access in its first cycle after")
    script.apb_write(REG_NAK_INTERVAL, 0x123)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], wait=False)
    script.apb_reset(5, abort_addr=COUNTER_ADDR["FLITS_NOP"])
    script.apb_read(REG_ID, expect=ID_VALUE, at_once=False, wait=False)
    flits(script, 6)
    script.apb_wait()
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF)
    flits(script, 4)
    script.phase("reset NAK interval in use after the APB reset")
    lost_seq, _ = script.payload(lost=True)
    script.mark()
    script.nop(fields=QUIET_FIELDS)
    script.repeat(lost_seq, NAK_INTERVAL_RESET, 2)
    script.send(script.tx.replay(lost_seq))
    flits(script, 2)
    script.drain()
    script.idle(100)
    script.check_counters()
    script.apb_wait()

    script.phase("APB reset during a core access, core access soon after")
    for idle in (2, 3, 5):
        script.apb_reset(2, abort_addr=COUNTER_ADDR["FLITS_GOOD"])
        script.apb_idle(idle)
        script.apb_read(COUNTER_ADDR["FLITS_NOP"], expect=script.rx.counts["FLITS_NOP"])
        script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=script.rx.counts["FLITS_GOOD"])
    script.apb_wait()

    # A NAK interval of 1 repeats the NAK of a lost flit in every cycle, so a
    # message is due at the first edge of the core reset.
    script.phase("core reset in mid-traffic and inside a TLP, NAKs in every cycle")
    script.apb_wait()
    script.apb_write(REG_NAK_INTERVAL, 1)
    script.idle(60)
    finish_tlp(script)
    script.tx.packer.push(make_tlp(script.rng, 1024, four_dw=True))
    script.payload()
    lost, _ = script.payload(lost=True)
    script.mark()
    script.payload()
    script.wait_nak(lost)
    script.repeat(lost, 1, 4)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], kind=APB_ANY_END, wait=False)
    script.payload()
    seq, flit = script.tx.payload()
    script.send_raw([(flit, 0, 0), (flit, 1, 1)])
    script.reset(CORE, 300, wait=False)
    script.send_raw([(flit, 2, 2), (flit, 3, 3)])
    seq, flit = script.tx.payload()
    script.send_raw([(flit, b, b) for b in range(4)])
    script.idle(50)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], err=True, at_once=True)
    script.apb_write(COUNTER_ADDR["ERR_CRC"], 0, err=True, at_once=True)
    script.apb_read(REG_STATUS, err=True, at_once=True)
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET)
    script.apb_wait()
    script.wait_reset(CORE)
    seq, flit = script.tx.payload(fields=QUIET_FIELDS)
    script.send_raw([(flit, 0, 0)])
    script.idle(60)

    script.phase("unsynchronized flits inside a TLP, then a boundary NOP")
    assert script.tx.packer.in_tlp()
    script.payload()
    script.nop()
    seq, flit = script.tx.payload()
    script.send(script.corrupt(flit), fec_corr=2)
    script.payload()
    finish_tlp(script)
    script.idle(10)
    script.mark()
    script.nop(boundary=True)
    flits(script, 20)

    reset_edges(script)
    end_run(script)
    return script


# ---------------------------------------------------------------- apb
def apb():
    script = new_script("apb", 16, 160)
    script.phase("reset values")
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET)
    script.apb_read(REG_STATUS, expect=0)
    for name, addr in COUNTER_ADDR.items():
        script.apb_read(addr, expect=0)

    script.phase("writes, read-only registers and unmapped addresses")
    script.apb_write(REG_NAK_INTERVAL, 0xFFFF2345)
    script.apb_read(REG_NAK_INTERVAL, expect=0x2345, mask=0xFFFF)
    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET)
    script.apb_write(REG_ID, 0)
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_write(REG_STATUS, 0xFFFFFFFF)
    script.apb_read(REG_STATUS, expect=0)
    for addr in (0x008, 0x0FC, 0x138, 0x1FC, 0x200, 0x7F0, 0xFFC,
                 0x001, 0x006, 0x101, 0x106, 0x10B, 0x135):
        script.apb_read(addr)
        script.apb_write(addr, 0xFFFFFFFF)
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET)

    script.phase("traffic that moves every counter")
    link_start(script)
    flits(script, 6, fec_corr=2)

    def error_mix():
        fill(script, 900)
        seq, flit = script.tx.payload()
        script.send(script.corrupt(flit))
        script.payload()
        script.wait_nak(seq)
        script.send(flit)
        seq, flit = script.tx.payload()
        script.send(flit, par_flip={2: 2})
        script.payload()
        script.wait_nak(seq)
        script.send(flit)
        seq, flit = script.tx.payload()
        script.send(flit, fec_uncorr=True)
        script.payload()
        script.wait_nak(seq)
        script.send(flit)
        script.send(flit)
        script.send(custom_flit(script, TYPE_PAYLOAD, (script.rx.received + 200) % 1024))
        script.send(custom_flit(script, TYPE_RESERVED, 0))
        seq, flit = script.tx.payload()
        script.send_raw([(flit, 0, 0), (flit, 2, 2)])
        script.rx.framing()
        script.payload()
        script.wait_nak(seq)
        script.send(flit)
        script.nop()
        flits(script, 4, fec_corr=3)

    error_mix()
    script.drain()
    script.idle(100)
    script.check_counters()

    script.phase("counters cleared, then counted again")
    for name in COUNTER_ADDR:
        script.clear_counter(name)
    script.idle(40)
    script.apb_wait()
    # The gap that phase 3 left open repeats its NAK at any time, so the two
    # message counters are compared with the messages seen since the clear.
    for name, addr in COUNTER_ADDR.items():
        if name == "NAKS_SENT":
            script.apb_read(addr, kind=APB_NAK_COUNT)
        elif name == "ACKS_SENT":
            script.apb_read(addr, kind=APB_ACK_COUNT)
        else:
            script.apb_read(addr, expect=0)
    error_mix()
    script.drain()
    script.idle(100)
    script.check_counters()

    script.phase("NAK interval changes with a gap open")
    script.apb_write(REG_NAK_INTERVAL, 100)
    script.idle(20)
    lost, _ = script.payload(lost=True)
    script.mark()
    script.nop(fields=QUIET_FIELDS)
    script.repeat(lost, 100, 3)
    script.apb_write(REG_NAK_INTERVAL, 300)
    script.repeat(lost, 300, 2)
    script.apb_write(REG_NAK_INTERVAL, 0)
    script.idle(400)
    script.quiet(3000)
    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET)
    script.send(script.tx.replay(lost))
    flits(script, 2)

    script.phase("counter clear against header acceptance in every cycle")
    finish_tlp(script)
    script.drain()
    script.idle(50)
    script.ready(READY_LOW, READY_HIGH)
    fill(script, 59 * 5, sizes=[0], header_only=1.0, four_dw=0.0)
    for _ in range(5):
        script.payload()
    script.idle(300)
    script.apb_write(COUNTER_ADDR["TLPS_OUT"], 0, kind=APB_CLEAR_RACE, wait=False)
    script.ready(READY_HIGH, READY_HIGH)
    script.apb_wait()
    script.drain()
    script.idle(50)
    script.apb_read(COUNTER_ADDR["TLPS_OUT"], kind=APB_RACE_READ)
    script.clear_counter("TLPS_OUT")

    script.phase("core registers during a core reset")
    finish_tlp(script)
    script.drain()
    script.idle(50)
    script.apb_wait()
    script.apb_core_reset(COUNTER_ADDR["FLITS_GOOD"], 600, expect=script.rx.counts["FLITS_GOOD"])
    script.idle(60)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], err=True, at_once=True)
    script.apb_write(COUNTER_ADDR["FLITS_GOOD"], 0, err=True, at_once=True)
    script.apb_read(REG_STATUS, err=True, at_once=True)
    script.apb_read(0x1FC)
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_write(REG_NAK_INTERVAL, 0x250)
    script.apb_read(REG_NAK_INTERVAL, expect=0x250, mask=0xFFFF)
    script.apb_wait()
    script.wait_reset(CORE)
    script.idle(60)
    script.apb_read(REG_STATUS, expect=0)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=0)
    link_start(script, seq=500)
    flits(script, 10)

    end_run(script)
    return script


# ---------------------------------------------------------------- test mode
def testmode():
    script = new_script("testmode", 17, 200)
    script.test_mode = True
    link_start(script)
    flits(script, 8)
    script.phase("bad flit and replay on the test clock")
    fill(script, 300)
    seq, flit = script.tx.payload(script.random_fields())
    script.mark()
    script.send(script.corrupt(flit))
    flits(script, 2)
    script.wait_nak(seq)
    script.send(flit)
    flits(script, 8)
    end_run(script)
    return script


# ---------------------------------------------------------------- random
def random_mix():
    script = new_script("random", 18, 200, sizes=list(range(0, 70)) + [16, 17, 33] * 5)
    rng = script.rng
    sizes = list(range(0, 70)) + [16, 17, 33] * 5
    script.phase("NAK interval 7, so repeats meet other NAK causes")
    script.apb_write(REG_NAK_INTERVAL, 7)
    link_start(script, seq=700)
    script.ready(READY_RANDOM, READY_RANDOM, 70)
    missing = []
    committed = []

    def bad(flit):
        kind = rng.randrange(3)
        if kind == 0:
            script.send(script.corrupt(flit), fec_corr=rng.randrange(4))
        elif kind == 1:
            script.send(flit, par_flip={rng.randrange(4): rng.randrange(1, 4)})
        else:
            script.send(flit, fec_uncorr=True)

    script.phase("random losses, errors, replays and duplicates")
    for _ in range(320):
        if missing and (script.tx.last_seq - missing[0]) % 1024 > 90:
            seq = missing.pop(0)
            script.send(script.tx.replay(seq))
            committed.append(seq)
            continue
        draw = rng.random()
        if not missing and 0.7 <= draw < 0.8:
            draw = 0.0
        if draw < 0.55:
            fill(script, 59, sizes)
            seq, _ = script.payload(fec_corr=rng.randrange(4))
            committed.append(seq)
        elif draw < 0.65:
            fill(script, 59, sizes)
            seq, flit = script.tx.payload(script.random_fields())
            bad(flit)
            missing.append(seq)
        elif draw < 0.7:
            fill(script, 59, sizes)
            seq, _ = script.payload(lost=True)
            missing.append(seq)
        elif draw < 0.8:
            seq = rng.choice(missing)
            if rng.random() < 0.2:
                bad(script.tx.replay(seq))
            else:
                missing.remove(seq)
                script.send(script.tx.replay(seq))
                committed.append(seq)
        elif draw < 0.86:
            script.nop()
        elif draw < 0.9:
            script.send(script.tx.replay(rng.choice(committed[-40:])))
        elif draw < 0.93:
            bad(script.tx.nop())
        else:
            script.idle(rng.choice([1, 2, 5, 20]))
    script.phase("remaining replays")
    for seq in missing:
        script.send(script.tx.replay(seq))
    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET)
    end_run(script)
    return script


# ---------------------------------------------------------------- read-only registers
def readonly():
    script = new_script("readonly", 19, 40)
    rng = script.rng

    script.phase("refused writes with the link idle")
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_write(REG_NAK_INTERVAL, 0x1234)
    for data in (0, 0xFFFFFFFF, rng.getrandbits(32)):
        script.apb_write(REG_ID, data)
        script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_write(REG_STATUS, 0xFFFFFFFF, kind=APB_CROSSING)
    script.apb_read(REG_STATUS, expect=0)

    # Queued back to back, so that each answer follows a refused write at once
    # and a stale error would show.
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_read(REG_STATUS, expect=0, wait=False)
    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
    script.apb_read(REG_NAK_INTERVAL, expect=0x1234, mask=0xFFFF, wait=False)
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=0, wait=False)
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_write(REG_NAK_INTERVAL, NAK_INTERVAL_RESET, wait=False)
    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
    script.apb_wait()

    script.phase("refused writes among traffic")
    link_start(script)
    flits(script, 4)
    for _ in range(3):
        script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
        script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
        script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
        script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
        flits(script, 10, gap=8)
    script.apb_wait()
    finish_tlp(script)
    script.drain()
    script.idle(100)
    script.check_counters()
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.clear_counter("FLITS_GOOD")
    script.apb_read(COUNTER_ADDR["FLITS_GOOD"], expect=0)
    script.apb_wait()

    script.phase("core reset met by a write to STATUS, writes during it and after")
    script.apb_core_reset(REG_STATUS, 400, write=True, data=rng.getrandbits(32))
    script.idle(60)
    script.apb_write(REG_STATUS, rng.getrandbits(32), at_once=True)
    script.apb_write(REG_ID, rng.getrandbits(32))
    script.apb_read(REG_STATUS, err=True, at_once=True)
    script.apb_read(REG_ID, expect=ID_VALUE)
    script.apb_wait()
    script.wait_reset(CORE)

    # The first write can still meet the reset as the APB side sees it, and
    # is refused either way.
    script.apb_write(REG_STATUS, rng.getrandbits(32), wait=False)
    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.apb_read(REG_STATUS, expect=0, wait=False)
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_read(REG_STATUS, expect=0, wait=False)
    script.apb_wait()
    link_start(script, seq=300)
    flits(script, 6)
    script.drain()
    script.idle(100)
    script.apb_read(REG_STATUS, expect=script.status_value())

    script.phase("APB reset in mid-traffic after a write to ID, STATUS written after")
    script.apb_write(REG_NAK_INTERVAL, 0x321)
    script.apb_reset(5, abort_addr=REG_ID, write=True)
    script.apb_write(REG_STATUS, rng.getrandbits(32), wait=False)
    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.apb_read(REG_NAK_INTERVAL, expect=NAK_INTERVAL_RESET, mask=0xFFFF, wait=False)
    flits(script, 12, gap=4)
    script.apb_wait()
    script.drain()
    script.idle(100)
    script.apb_read(REG_STATUS, expect=script.status_value())

    script.phase("APB reset during a write to STATUS, ID written after")
    script.apb_reset(5, abort_addr=REG_STATUS, write=True)
    script.apb_write(REG_ID, rng.getrandbits(32), at_once=False, wait=False)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_read(REG_STATUS, expect=script.status_value(), wait=False)
    script.apb_wait()

    script.phase("rx reset with writes to ID and STATUS")
    script.reset(RX, 100, wait=False)
    script.apb_write(REG_STATUS, rng.getrandbits(32), kind=APB_CROSSING, wait=False)
    script.apb_write(REG_ID, rng.getrandbits(32), wait=False)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.apb_read(REG_STATUS, expect=script.status_value(), wait=False)
    script.wait_reset(RX)
    script.apb_read(REG_ID, expect=ID_VALUE, wait=False)
    script.idle(10)
    script.apb_wait()
    flits(script, 6)

    end_run(script)
    return script


# ---------------------------------------------------------------- far end without a replay timer
def exact_flits(script, count):
    """Sends count payload flits whose TLPs end exactly with the last one."""
    assert not script.tx.packer.has_data()
    left = count * TLP_DWS
    while left:
        payload = min(1024, left - 3)
        if left - 3 - payload in (1, 2):
            payload -= 3
        script.tx.packer.push(make_tlp(script.rng, payload))
        left -= 3 + payload
    for _ in range(count):
        script.payload()
    assert not script.tx.packer.has_data()


def answer_naks(script, timeout=2000):
    """Answers each NAK since the caller's mark with its one flit, in order,
    until no gap is left."""
    while script.rx.gap_open():
        seq = script.rx.received
        script.wait_nak(seq, timeout)
        script.replay(seq)


# ---------------------------------------------------------------- closed-loop far end
FAR_SIZES = list(range(16, 201))

# Lost copies lie about 33 flits apart at 3%, and each costs at most one NAK
# interval and one round trip (about 1.4 us), so ACKs advance at least about
# 24 flits/us.
FAR_ERRORS_THRESHOLD = 20

# counters whose value depends on how the far end met the block's timing
FAR_TIMED_COUNTERS = ("ERR_CRC", "ERR_FEC", "FRAMING", "DUPLICATES", "OUT_OF_WINDOW")


def far_lap(script):
    """1024 payload flits whose TLPs of 16 to 200 DWs end exactly with the last."""
    rng = script.rng
    left = FAR_LAP * TLP_DWS
    while left:
        four_dw = rng.random() < 0.5
        header = 4 if four_dw else 3
        if 16 <= left - header <= 200:
            size = left - header
        else:
            size = rng.choice(FAR_SIZES)
            if left - header - size < 20:
                continue
        script.tx.packer.push(make_tlp(rng, size, four_dw=four_dw))
        left -= header + size
    last_seq = script.tx.last_seq
    lap = [script.tx.payload(QUIET_FIELDS)[1] for _ in range(FAR_LAP)]
    assert not script.tx.packer.has_data()
    script.tx.last_seq = last_seq
    return lap


def far_errors(script, count, rate):
    """Line damage of each copy of each flit, two bits a copy."""
    words = []
    for _ in range(count):
        word = 0
        for copy in range(FAR_COPIES):
            if script.rng.random() < rate:
                word |= script.rng.choice((LINE_CRC, LINE_FEC, LINE_LOST)) << (2 * copy)
        words.append(word)
    return words


def far_end(script, text, laps, errors=None, **settings):
    """A phase in which the bench's far end answers the block's ACKs and NAKs."""
    script.phase(text)
    script.ready(READY_HIGH, READY_HIGH)
    finish_tlp(script)
    script.drain()
    script.idle(100)
    script.wait_last_ack((script.rx.received - 1) % 1024, timeout=4000)
    lap = far_lap(script)
    if errors is None:
        errors = [0] * (laps * FAR_LAP)
    script.far_end(lap, errors, **settings)
    for name in FAR_TIMED_COUNTERS:
        script.clear_counter(name)
    script.wait_last_ack((script.rx.received - 1) % 1024, timeout=4000)
    script.drain()


# ---------------------------------------------------------------- stall
def stall():
    sizes = list(range(60, 201))
    script = new_script("stall", 20, 300, sizes=sizes)
    link_start(script)
    script.phase("flits 0 and 1 released")
    exact_flits(script, 2)
    script.drain()
    script.idle(100)

    # Flits 130 to 137 are lost on the line, because whether they land in
    # the window depends on how far the release got before the stall.
    script.phase("fabric stalled: flits 2 to 301 at line rate")
    script.ready(READY_LOW, READY_LOW)
    flits(script, 128, sizes=sizes)
    for _ in range(8):
        script.payload(lost=True)
    script.mark()
    flits(script, 164, sizes=sizes)
    assert script.tx.last_seq == 301

    script.phase("NOPs carrying 301, then ready high")
    for _ in range(20):
        script.nop(fields=QUIET_FIELDS)
        script.idle(0)
    script.idle(200)
    script.ready(READY_HIGH, READY_HIGH)

    script.phase("each NAK answered by its flit")
    answer_naks(script, timeout=4000)
    finish_tlp(script, sizes)
    script.drain()
    script.idle(100)

    first = script.rx.received
    script.phase("fabric stalled: a full window of flits from %d, ACKed" % first)
    script.ready(READY_LOW, READY_LOW)
    flits(script, 128, sizes=sizes)
    script.wait_ack((first + 127) % 1024, timeout=4000)

    # The flits up to 520 past the window's start are lost, so the ones that
    # arrive lie 512 or more ahead of the release pointer and less than 512
    # ahead of received.
    script.phase("the far end sends on to 512 past the last ACK, the last 120 arrive")
    for _ in range(392):
        script.payload(lost=True)
    script.mark()
    flits(script, 120, sizes=sizes)
    assert script.tx.last_seq == (first + 639) % 1024
    for _ in range(8):
        script.nop(fields=QUIET_FIELDS)
    script.idle(200)
    script.ready(READY_HIGH, READY_HIGH)

    script.phase("each NAK answered by its flit")
    answer_naks(script, timeout=4000)

    far_end(script, "closed loop: both ready inputs low for 4 us, no replay timer", 9,
            disturb=DISTURB_STALL, stall_ns=(2000, 4000), before_ns=(1000, 2000))
    end_run(script)
    return script


# ---------------------------------------------------------------- linerate
def linerate():
    script = new_script("linerate", 21, 300)
    link_start(script)
    script.phase("flits 0 to 59 at line rate")
    exact_flits(script, 60)
    script.drain()
    script.idle(100)

    # The far end answers a NAK one round trip later, counted in flit
    # slots at line rate (500 ns after the NAK leaves), and sends new flits
    # up to 509 meanwhile. With nothing new to send it answers at once.
    round_trip = 157
    last_new = 509
    script.phase("flit 60 loses beat 3, the far end sends on to 509")
    fill(script, 300)
    seq, flit = script.tx.payload()
    script.send_raw([(flit, beat, beat) for beat in range(3)])
    script.rx.framing()
    script.mark()
    due = []
    slot = 0
    received = script.rx.received
    gap = script.rx.gap_open()
    while script.tx.last_seq != last_new or due:
        if due and (due[0][0] <= slot or script.tx.last_seq == last_new):
            _, seq = due.pop(0)
            script.wait_nak(seq, timeout=4000)
            script.replay(seq)
        else:
            fill(script, 59)
            script.payload()
        slot += 1
        if script.rx.gap_open() and (script.rx.received != received or not gap):
            if script.rx.received not in [entry[1] for entry in due]:
                due.append((slot + round_trip, script.rx.received))
        received = script.rx.received
        gap = script.rx.gap_open()
        if script.tx.last_seq == last_new and not due:
            break

    script.phase("NOPs carrying 509, each NAK answered at once")
    script.nop(fields=QUIET_FIELDS)
    answer_naks(script, timeout=4000)

    # Flit 520 of the phase goes out about 2 us in, after the rate before
    # the loss has been taken. Its first two copies lose beat 3, so the
    # block sees no bad flit and asks for the lost replay only by a repeat.
    lost = 520
    errors = [0] * (9 * FAR_LAP)
    errors[lost] = LINE_LOST | (LINE_LOST << 2)
    far_end(script, "closed loop: a flit and its first replay lose beat 3, replay timer 6 us", 9,
            errors, timer_ns=6000, disturb=DISTURB_LOSS, lost=lost, before_ns=(1000, 2000))

    far_end(script, "closed loop: 3% of copies bad, round trips of 300 to 430 ns", 4,
            far_errors(script, 4 * FAR_LAP, 0.03), delay_ns=(300, 430),
            disturb=DISTURB_ERRORS, window_ns=(5000, 15000), threshold=FAR_ERRORS_THRESHOLD)
    end_run(script)
    return script


RUNS = {
    "workload": workload,
    "errors": errors,
    "replay": replay,
    "backpressure": backpressure,
    "resets": resets,
    "apb": apb,
    "testmode": testmode,
    "random": random_mix,
    "readonly": readonly,
    "stall": stall,
    "linerate": linerate,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs.")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    args = parser.parse_args()
    for name in args.runs:
        script = RUNS[name]()
        folder = script.write(args.out)
        out = script.streams
        print("%-13s %5d steps %5d beats %5d headers %6d DWs %4d flits released -> %s"
              % (name, len(script.ops), 4 * len(script.images), len(out.headers),
                 len(out.dws), len(out.released), os.path.relpath(folder, ROOT)))


if __name__ == "__main__":
    main()
