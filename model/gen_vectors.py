#!/usr/bin/env python3
import itertools
import pathlib
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fcip_model import (  # noqa: E402
    COUNTERS, CTRL_DEC_EN, CTRL_ENC_EN, CTRL_TS_EN, EOF, HEADER_BYTES, HOLE_TIMEOUT_RESET, IDLE,
    MID, REGISTERS, REORDER_ENTRIES, SOF, Counters, Decapsulator, Encapsulator, checked_frame, encapsulate,
    frame_words, header, header_length, make_frame,
)

VECTORS = pathlib.Path(__file__).resolve().parent.parent / "tb" / "vectors"

FC_IN = 1
TCP_RX = 2
TCP_TX = 3
FC_OUT = 4
CHECK = 5
PARAM = 6

WORD = 0
LOST = 1
WAIT = 2
WRITE = 3
READY = 4
VERIFY = 5
MARK = 6
READY_LOW = 7
TIMEOUT = 8
PHASE = 9

READY_HIGH = 0
READY_HELD_LOW = 1
READY_RANDOM = 2

PARAM_CTRL = 1
PARAM_HOLE_TIMEOUT = 2
PARAM_RX_FRAME_FIRST = 3
PARAM_RX_FRAME_LAST = 4

ENCAP_COUNTERS = ("ENC_CRC_ERR", "ENC_DROP", "LANE_ERR")
DECAP_COUNTERS = ("DEC_CRC_ERR", "DEC_HDR_ERR", "DEC_CUT", "REO_SKIP", "REO_DROP")

SETTLE_CYCLES = 600

# index field of a tcp_rx transfer, the most cycles that it may wait for tcp_rx_ready
BOUNDED_WAIT = 1 << 23
FEW_CYCLES = 16


def record(stream, kind, aux=0, index=0, flags=0, payload=0):
    assert 0 <= aux < 1 << 16 and 0 <= index < 1 << 24 and 0 <= flags < 1 << 8
    return (stream << 156) | (kind << 152) | (aux << 136) | (index << 112) | (flags << 104) | payload


class Run:
    def __init__(self, name, seed, ctrl=CTRL_ENC_EN | CTRL_DEC_EN, hole_timeout=HOLE_TIMEOUT_RESET):
        self.name = name
        self.random = random.Random(seed)
        self.records = []
        self.counters = Counters()
        self.encap = Encapsulator(self.counters)
        self.decap = Decapsulator(self.counters)
        self.ctrl = ctrl
        self.hole_timeout = hole_timeout
        self.timestamped = {}
        self.extra_tx = {}
        self.drop_slack = 0
        self.skip_slack = 0
        self.optional_sources = set()
        self.checks = 0
        self.sequence = 0
        self.param(PARAM_CTRL, ctrl)
        self.param(PARAM_HOLE_TIMEOUT, hole_timeout)

    def param(self, ident, value):
        self.records.append(record(PARAM, 0, aux=ident, payload=value))

    # fc receive side

    def fc_word(self, dlm0, data, dlm1=None):
        dlm1 = dlm0 if dlm1 is None else dlm1
        payload = (dlm0 << 34) | (dlm1 << 32) | int.from_bytes(data, "big")
        self.records.append(record(FC_IN, WORD, payload=payload))
        before = len(self.encap.frames)
        self.encap.word(dlm0, dlm1, data, enabled=bool(self.ctrl & CTRL_ENC_EN))
        if len(self.encap.frames) > before:
            self.timestamped[before] = bool(self.ctrl & CTRL_TS_EN)

    def fc_idle(self, count=6):
        self.records.append(record(FC_IN, WAIT, index=count))
        self.encap.idle(count)

    def fc_phase(self, picoseconds):
        self.records.append(record(FC_IN, PHASE, aux=picoseconds))

    def fc_frame(self, mid_words=None, body=None, bad_crc=False, idles=6, eof_lane_error=False, sof_lost_lane=None):
        frame = self.frame(mid_words, body, bad_crc)
        words = frame_words(frame)
        for i, word in enumerate(words):
            dlm = SOF if i == 0 else EOF if i == len(words) - 1 else MID
            if dlm == EOF and eof_lane_error:
                self.fc_word(EOF, word, dlm1=MID)
            elif dlm == SOF and sof_lost_lane is not None:
                lanes = [SOF, SOF]
                lanes[sof_lost_lane] = MID
                self.fc_word(lanes[0], word, dlm1=lanes[1])
            else:
                self.fc_word(dlm, word)
        if idles:
            self.fc_idle(idles)
        return frame

    def frame(self, mid_words=None, body=None, bad_crc=False):
        if body is None:
            body = self.payload(4 * (mid_words - 1))
        return make_frame(body, bad_crc=bad_crc)

    def payload(self, length):
        return bytes(self.random.randrange(256) for _ in range(length))

    def fc_write(self, name, value):
        self.records.append(record(FC_IN, WRITE, payload=(REGISTERS[name] << 32) | value))
        if name == "CTRL":
            self.ctrl = value
        self.fc_idle(40)

    def tx_ready(self, mode):
        self.records.append(record(FC_IN, READY, aux=mode))
        if mode == READY_HELD_LOW:
            self.encap.hold()
        else:
            self.encap.release()

    def fc_mark(self, ident, hold=False):
        self.records.append(record(FC_IN, MARK, aux=ident, flags=int(hold)))

    def fc_check(self, names=ENCAP_COUNTERS):
        self.checks += 1
        mandatory = len(self.encap.frames) + sum(len(extra) for extra in self.extra_tx.values())
        self.records.append(record(FC_IN, VERIFY, aux=self.checks, index=mandatory))
        for name in names:
            value = self.counters[name]
            low = value - self.drop_slack if name == "ENC_DROP" else value
            self.expect(self.checks, name, low, value)

    def expect(self, ident, name, low, high=None):
        high = low if high is None else high
        payload = (high << 64) | (REGISTERS[name] << 32) | low
        self.records.append(record(CHECK, 0, aux=ident, payload=payload))

    def fc_clear(self, names=ENCAP_COUNTERS):
        for name in names:
            self.records.append(record(FC_IN, WRITE, payload=(REGISTERS[name] << 32)))
            self.counters[name] = 0
        self.drop_slack = 0

    # tcp receive side

    def rx_data(self, seq, data, gap=0, wait=None):
        assert 1 <= len(data) <= 8
        keep = (1 << len(data)) - 1
        payload = ((seq & 0xFFFFFFFF) << 64) | int.from_bytes(data, "little")
        self.records.append(record(TCP_RX, WORD, aux=gap, index=bounded(wait), flags=keep, payload=payload))
        self.decap.transfer(0, seq & 0xFFFFFFFF, keep, data)

    def rx_empty(self, seq):
        self.records.append(record(TCP_RX, WORD, flags=0, payload=(seq & 0xFFFFFFFF) << 64))
        self.decap.transfer(0, seq & 0xFFFFFFFF, 0, b"")

    def rx_loss(self, seq, count, gap=0, wait=None):
        payload = ((seq & 0xFFFFFFFF) << 64) | count
        self.records.append(record(TCP_RX, LOST, aux=gap, index=bounded(wait), payload=payload))
        self.decap.transfer(1, seq & 0xFFFFFFFF, 0, count)

    def rx_sync(self, seq, wait=None, gap=0):
        self.rx_loss(seq, 0, gap=gap, wait=wait)

    def rx_segment(self, seq, data, width=8, gap=0, wait=None):
        for i in range(0, len(data), width):
            self.rx_data(seq + i, data[i:i + width], gap=gap if i == 0 else 0, wait=wait)

    def rx_wait(self, cycles):
        assert self.decap.holes() == 0 or self.hole_timeout == 0 or cycles < self.hole_timeout // 2
        self.records.append(record(TCP_RX, WAIT, index=cycles))

    def rx_timeout(self):
        assert 0 < self.hole_timeout < 20000
        holes = max(self.decap.holes(), 1)
        cycles = (holes + 1) * self.hole_timeout + 1500
        self.records.append(record(TCP_RX, TIMEOUT, index=cycles))
        self.decap.hole_timeout()

    def rx_write(self, name, value):
        assert self.decap.holes() == 0
        self.records.append(record(TCP_RX, WRITE, payload=(REGISTERS[name] << 32) | value))
        if name == "CTRL":
            self.ctrl = value
        if name == "HOLE_TIMEOUT":
            self.hole_timeout = value

    def rx_ready_low(self, cycles):
        self.records.append(record(TCP_RX, READY_LOW, aux=cycles))

    def rx_mark(self, ident, hold=False, register_reset=False):
        self.records.append(record(TCP_RX, MARK, aux=ident, flags=int(hold) | int(register_reset) << 1))

    def rx_check(self, names=DECAP_COUNTERS, status=True):
        assert self.decap.holes() == 0 or self.hole_timeout == 0
        self.checks += 1
        self.records.append(record(TCP_RX, VERIFY, aux=self.checks, index=len(self.decap.frames)))
        for name in names:
            low = self.counters[name] - self.skip_slack if name == "REO_SKIP" else self.counters[name]
            self.expect(self.checks, name, low, self.counters[name])
        if status:
            self.expect(self.checks, "STATUS", self.decap.status)

    def rx_clear(self, names=DECAP_COUNTERS):
        for name in names:
            self.records.append(record(TCP_RX, WRITE, payload=(REGISTERS[name] << 32)))
            self.counters[name] = 0

    def stream(self, frames, junk=None):
        data = bytearray()
        for i, frame in enumerate(frames):
            if junk and i in junk:
                data += junk[i]
            data += header((HEADER_BYTES + len(frame)) // 4, self.random.getrandbits(64)) + frame
        return bytes(data)

    def junk(self, length):
        while True:
            data = self.payload(length)
            if not any(header_length(data[i:i + 16]) for i in range(len(data))):
                return data

    # output

    def write(self):
        lines = list(self.records)
        for number, encapsulated in enumerate(self.encap.frames):
            flags_first = 2 | (4 if self.timestamped.get(number) else 0)
            if encapsulated.source in self.optional_sources:
                flags_first |= 8
            self._tx_words(lines, encapsulated.words, encapsulated.source, flags_first)
            for words, source in self.extra_tx.get(number, []):
                self._tx_words(lines, words, source, flags_first | 8)
        for frame in self.decap.frames:
            for i, word in enumerate(frame.words):
                dlm = SOF if i == 0 else EOF if i == len(frame.words) - 1 else MID
                flags = (1 if dlm == EOF else 0) | (2 if dlm == SOF else 0)
                payload = (frame.first << 64) | (dlm << 32) | int.from_bytes(word, "big")
                lines.append(record(FC_OUT, 0, index=frame.last, flags=flags, payload=payload))
        path = VECTORS / f"{self.name}.hex"
        with open(path, "w") as out:
            out.write(f"// generated by model/gen_vectors.py, do not edit\n")
            for line in lines:
                out.write(f"{line:040x}\n")
        return len(lines)

    @staticmethod
    def _tx_words(lines, words, source, flags_first):
        for i, (data, keep) in enumerate(words):
            flags = (flags_first if i == 0 else flags_first & 0xC) | (1 if i == len(words) - 1 else 0)
            payload = (keep << 64) | int.from_bytes(data, "little")
            lines.append(record(TCP_TX, 0, index=source, flags=flags, payload=payload))


def bounded(wait):
    return 0 if wait is None else BOUNDED_WAIT | wait


def workload():
    run = Run("workload", 11, ctrl=CTRL_ENC_EN | CTRL_DEC_EN | CTRL_TS_EN)
    for _ in range(10):
        run.fc_frame(535)
    run.fc_check()

    base = 0xFFFFF000
    frames = [run.frame(535) for _ in range(10)]
    data = run.stream(frames)
    run.rx_sync(base)
    run.param(PARAM_RX_FRAME_FIRST, 1)
    run.param(PARAM_RX_FRAME_LAST, 272)
    run.rx_segment(base, data)
    run.rx_check()
    return run


def encap():
    run = Run("encap", 12)
    run.tx_ready(READY_RANDOM)
    for mid in list(range(7, 23)) + [535, 534, 533, 100, 101]:
        run.fc_frame(mid, idles=run.random.randint(6, 14))
    for _ in range(24):
        run.fc_frame(run.random.randint(7, 80), bad_crc=run.random.random() < 0.15,
                     idles=run.random.randint(6, 9))
    run.fc_check()

    run.tx_ready(READY_HIGH)
    for _ in range(12):
        run.fc_frame(7)
    run.fc_frame(7, bad_crc=True)
    run.fc_frame(535, bad_crc=True)
    run.fc_check()

    run.tx_ready(READY_RANDOM)
    for word in frame_words(run.frame(12))[1:4]:
        run.fc_word(MID, word)
    run.fc_idle(8)
    run.fc_word(EOF, run.payload(4))
    run.fc_idle(8)
    run.fc_frame(9)
    words = frame_words(run.frame(20))
    for i, word in enumerate(words[:8]):
        run.fc_word(SOF if i == 0 else MID, word)
    run.fc_frame(11, idles=8)
    run.fc_frame(6, idles=8)
    run.fc_frame(536, idles=8)
    run.fc_frame(535, idles=8)
    run.fc_frame(15, eof_lane_error=True, idles=8)
    run.fc_frame(10)
    run.fc_check()

    run.fc_write("CTRL", CTRL_DEC_EN)
    run.fc_frame(30, idles=10)
    run.fc_frame(8, idles=10)
    run.fc_write("CTRL", CTRL_DEC_EN | CTRL_ENC_EN)
    run.fc_frame(31)
    run.fc_check()

    run.fc_write("TS_HI", 0x00000001)
    run.fc_write("TS_LO", 0xFFFFFF00)
    run.fc_write("CTRL", CTRL_DEC_EN | CTRL_ENC_EN | CTRL_TS_EN)
    for _ in range(6):
        run.fc_frame(run.random.randint(7, 40), idles=run.random.randint(6, 30))
    run.fc_write("CTRL", CTRL_DEC_EN | CTRL_ENC_EN)
    run.fc_frame(12, idles=20)
    run.fc_check()

    run.tx_ready(READY_HELD_LOW)
    run.fc_frame(535)
    run.fc_frame(535)
    run.fc_frame(390)
    run.fc_frame(535)
    run.fc_idle(200)
    run.tx_ready(READY_HIGH)
    run.fc_frame(7)
    run.fc_check()

    run.tx_ready(READY_HELD_LOW)
    for _ in range(16):
        run.fc_frame(7)
    spare = run.fc_frame(7)
    spare_source = run.encap.source
    run.fc_frame(7)
    run.fc_idle(200)
    run.tx_ready(READY_HIGH)
    last = len(run.encap.frames) - 1
    run.extra_tx[last] = [(encapsulate(checked_frame(spare)[0]), spare_source)]
    run.drop_slack = 1
    run.fc_frame(7)
    run.fc_frame(200)
    run.fc_check()

    # the spare frame leaves ENC_DROP open by one, so the counters start again from 0
    run.fc_clear()
    sof_give_up(run)
    run.fc_clear()
    lone_words(run)
    return run


def decap():
    run = Run("decap", 13)
    seq = 0x1234_0000
    for offset in range(64):
        row_offset, frame_offset = divmod(offset, 8)
        seq += 0x400 + row_offset - (seq % 8)
        run.rx_sync(seq)
        junk = run.junk(8 + (frame_offset - row_offset) % 8)
        frames = [run.frame(7), run.frame(8 + offset % 5)]
        data = junk + run.stream(frames)
        run.rx_segment(seq, data)
        seq += len(data)
    run.rx_check()

    seq += 0x100 - seq % 8
    run.rx_sync(seq)
    frames = [run.frame(7) for _ in range(30)]
    frames += [run.frame(run.random.randint(7, 60), bad_crc=i % 4 == 1) for i in range(8)]
    data = run.stream(frames, junk={33: run.junk(5), 36: run.junk(12)})
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()

    body = bytearray(run.payload(4 * 120))
    body[200:228] = header(16)
    body[300:328] = header(40)
    decoy = run.frame(body=bytes(body))
    after = [run.frame(9), run.frame(10)]
    data = run.stream([decoy] + after)
    run.rx_segment(seq, data[:100])
    run.rx_loss(seq + 100, 60)
    run.rx_segment(seq + 160, data[160:], width=8)
    seq += len(data)
    run.rx_check()

    seq = 0xFFFFFF00 - 3
    run.rx_sync(seq)
    data = run.stream([run.frame(run.random.randint(7, 90)) for _ in range(6)])
    run.rx_segment(seq, data, width=7)
    seq += len(data)
    run.rx_check()

    run.rx_write("CTRL", CTRL_ENC_EN)
    run.rx_ready_low(60)
    run.rx_write("CTRL", CTRL_ENC_EN | CTRL_DEC_EN)
    data = run.stream([run.frame(12), run.frame(535)])
    run.rx_segment(seq, data, width=5)
    seq += len(data)
    run.rx_empty(seq)
    run.rx_loss(seq, 9000)
    data = run.stream([run.frame(7)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()

    # long headers at every byte lane, each behind a header too short to be valid
    for lane in range(8):
        seq += 0x400 - seq % 8 + lane
        run.rx_sync(seq)
        decoy = header(2 * lane + 1)[:16]
        frames = [run.frame(503 + 2 * lane), run.frame(518 - lane), run.frame(9)]
        data = decoy + run.junk(8) + run.stream(frames)
        run.rx_segment(seq, data)
        seq += len(data)
    run.rx_check()
    return run


def segments(run, start, data, low=1, high=40):
    pieces = []
    position = 0
    while position < len(data):
        length = min(run.random.randint(low, high), len(data) - position)
        pieces.append((start + position, data[position:position + length]))
        position += length
    return pieces


def shuffled(run, pieces, span):
    order = sorted(range(len(pieces)), key=lambda i: i + run.random.uniform(0, span))
    return [pieces[i] for i in order]


def reorder():
    run = Run("reorder", 14)
    seq = 0x8000_0003
    run.rx_sync(seq)
    data = run.stream([run.frame(run.random.randint(7, 120)) for _ in range(10)])
    pieces = shuffled(run, segments(run, seq, data), 6)
    for number, (start, piece) in enumerate(pieces):
        run.rx_segment(start, piece)
        if run.random.random() < 0.1:
            again_start, again = pieces[run.random.randrange(number + 1)]
            run.rx_segment(again_start, again[:8])
    seq += len(data)
    run.rx_check()

    data = run.stream([run.frame(run.random.randint(7, 60)) for _ in range(8)])
    pieces = segments(run, seq, data, 3, 13)
    for i in range(0, len(pieces) - 1, 2):
        pieces[i], pieces[i + 1] = pieces[i + 1], pieces[i]
    for start, piece in pieces:
        run.rx_segment(start, piece)
    seq += len(data)
    run.rx_check()

    data = run.stream([run.frame(300), run.frame(40)])
    pieces = segments(run, seq, data, 30, 60)
    held = pieces[1:34:2]
    for start, piece in held[:16]:
        run.rx_segment(start, piece)
    run.rx_segment(*held[16])
    for start, piece in pieces:
        if (start, piece) not in held:
            run.rx_segment(start, piece)
    seq += len(data)
    run.rx_sync(seq)
    run.rx_check()

    data = run.stream([run.frame(50), run.frame(60), run.frame(70)])
    run.rx_segment(seq + 400, data[400:440])
    run.rx_loss(seq + 300, 100)
    run.rx_loss(seq + 380, 40)
    run.rx_segment(seq + 250, data[250:300])
    run.rx_loss(seq + 300, 20)
    run.rx_segment(seq + 440, data[440:])
    run.rx_segment(seq, data[:120])
    run.rx_loss(seq + 120, 30)
    run.rx_segment(seq + 150, data[150:250])
    run.rx_segment(seq + 290, data[290:300])
    seq += len(data)
    run.rx_check()

    data = run.stream([run.frame(400), run.frame(20)])
    run.rx_segment(seq, data[:64])
    run.rx_segment(seq + 200, data[200:600])
    run.rx_segment(seq + 1000, data[1000:1100])
    run.rx_sync(seq + 5000)
    seq += 5000
    data = run.stream([run.frame(20)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()

    frames = [run.frame(535) for _ in range(5)]
    data = run.stream([run.frame(9)] + frames)
    hole = 64 + 40
    run.rx_segment(seq, data[:hole])
    run.rx_segment(seq + hole + 200, data[hole + 200:hole + 8192])
    run.rx_segment(seq + hole + 8192, data[hole + 8192:hole + 8200])
    run.rx_segment(seq + hole, data[hole:hole + 200])
    run.rx_segment(seq + hole + 8200, data[hole + 8200:])
    seq += len(data)
    run.rx_check()

    table_rounds(run)
    window_edges(run)

    run.rx_write("HOLE_TIMEOUT", 0)
    run.rx_clear()
    loss_join(run)
    sync_wait(run)
    return run


def fill_holes(run, base, origin, data):
    while run.decap.entries:
        delivery = run.decap.delivery
        first = min(entry.start for entry in run.decap.entries)
        run.rx_segment(base + delivery - origin, data[delivery - origin:first - origin])
    delivery = run.decap.delivery
    run.rx_segment(base + delivery - origin, data[delivery - origin:])


def table_layout(run, base, hole_bits):
    ranges = []
    start = 12
    for k in range(REORDER_ENTRIES):
        end = start + run.random.randint(3, 20)
        if k == REORDER_ENTRIES - 1:
            ranges.append((start, end))
            break
        bit = hole_bits[k]
        # a hole of 2**bit after an end whose bit is 0 differs from the end in that bit alone
        while (base + end) >> bit & 1:
            end += 1
        ranges.append((start, end))
        start = end + (1 << bit)
    return ranges


def table_round(run, base, hole_bits, order, lost, full_growth, pad):
    run.rx_sync(base)
    for _ in range(pad):
        run.rx_empty(base)
    origin = run.decap.delivery
    ranges = table_layout(run, base, hole_bits)
    span = ranges[-1][1] + 64
    frames = []
    while sum(len(frame) + HEADER_BYTES for frame in frames) < span + 300:
        frames.append(run.frame(run.random.randint(3, 20)))
    data = run.stream(frames)

    # fill the table
    for k in order:
        start, end = ranges[k]
        if k in lost:
            run.rx_loss(base + start, end - start)
        else:
            run.rx_segment(base + start, data[start:end])

    # overlaps from below and from inside, back to back
    for k in reversed(range(REORDER_ENTRIES)):
        start, end = ranges[k]
        run.rx_data(base + start - 1, data[start - 1:start + 1])
        run.rx_data(base + end - 1, data[end - 1:end + 1])

    # growth at every held entry of the full table
    for k in range(REORDER_ENTRIES):
        if k in lost:
            continue
        end = ranges[k][1]
        limit = ranges[k + 1][0] if k + 1 < REORDER_ENTRIES else end + 16
        grow = limit - end if k in full_growth else max(1, (limit - end) // 2)
        run.rx_segment(base + end, data[end:end + grow])

    # data behind a lost entry needs an entry of its own, so the full table skips its first hole
    if 4 in lost:
        end = ranges[4][1]
        run.rx_data(base + end, data[end:end + 1])

    fill_holes(run, base, origin, data)
    run.rx_check()


# each compare exists once per input slot, and an empty transfer moves every later word to the other slot
def table_rounds(run):
    for pad in (0, 1):
        table_round(run, 0x8000_7E41, [0, 1, 2, 3, 4, 5, 6], range(8), set(), {0, 2, 4, 6}, pad)
        table_round(run, 0x5555_0016, [1, 2, 3, 4, 5, 6, 7], reversed(range(8)), {4}, {1, 3, 5, 7}, pad)
        table_round(run, 0xAAAA_2AA9, [2, 3, 4, 5, 6, 7, 0], [3, 6, 0, 7, 2, 5, 1, 4], {1, 4, 6}, {0, 3, 5}, pad)
        table_round(run, 0xFFFF_D55C, [3, 4, 5, 6, 7, 0, 1], [7, 0, 6, 1, 5, 2, 4, 3], {0, 3, 5, 7}, {1, 2, 4, 6}, pad)
        table_round(run, 0x0F0F_3337, [4, 5, 6, 0, 1, 2, 3], range(8), {7}, {3, 4, 5, 6}, pad)


# words ending around read + 8,192, with and without a hole at delivery
def window_edges(run):
    base = 0xFFFF_F0E3
    for beyond, hole, pad in itertools.product((-1, 0, 1, 2, 3, 6, 7), (False, True), (0, 1)):
        run.rx_sync(base)
        for _ in range(pad):
            run.rx_empty(base)
        origin = run.decap.delivery
        tail = run.stream([run.frame(9), run.frame(12)])
        end = 8192 + beyond
        if hole:
            run.rx_segment(base + 24, run.junk(16))
        run.rx_data(base + end - 8, run.junk(8))

        # bytes at the old delivery pointer follow, because a missed skip would otherwise heal at the hole timeout
        run.rx_data(base, run.junk(8))
        while run.decap.entries:
            delivery = run.decap.delivery
            first = min(entry.start for entry in run.decap.entries)
            run.rx_loss(base + delivery - origin, first - delivery)
        run.rx_segment(base + run.decap.delivery - origin, tail)
        base = (base + 8192 + len(tail) + 8) & 0xFFFF_FFFF
        run.rx_check()


def timeout():
    run = Run("timeout", 15)
    seq = 0x0000_1005
    run.rx_sync(seq)
    run.rx_write("HOLE_TIMEOUT", 400)
    split = run.frame(200)
    data = run.stream([run.frame(7), split, run.frame(30), run.frame(31)])
    start = 64 + 100
    run.rx_segment(seq, data[:start])
    run.rx_segment(seq + start + 80, data[start + 80:])
    run.rx_timeout()
    run.rx_segment(seq + start, data[start:start + 80])
    seq += len(data)
    run.rx_check()

    data = run.stream([run.frame(120), run.frame(7)])
    run.rx_segment(seq, data[:40])
    run.rx_segment(seq + 100, data[100:300])
    run.rx_segment(seq + 400, data[400:])
    run.rx_timeout()
    run.rx_segment(seq + 300, data[300:400])
    seq += len(data)
    run.rx_check()

    run.rx_write("HOLE_TIMEOUT", 4000)
    frames = [run.frame(535), run.frame(7)]
    data = run.stream(frames)
    run.rx_segment(seq, data[:1432])
    run.rx_segment(seq + 1440, data[1440:])
    run.rx_wait(900)
    run.rx_segment(seq + 1432, data[1432:1440])
    seq += len(data)
    run.rx_check()

    run.rx_write("HOLE_TIMEOUT", 0)
    data = run.stream([run.frame(40), run.frame(41)])
    run.rx_segment(seq, data[:50])
    run.rx_segment(seq + 90, data[90:])
    run.rx_wait(6000)
    run.rx_segment(seq + 50, data[50:90])
    seq += len(data)
    run.rx_check()

    run.rx_write("HOLE_TIMEOUT", 300)
    data = run.stream([run.frame(20) for _ in range(4)])
    run.rx_segment(seq + 100, data[100:130])
    run.rx_segment(seq + 200, data[200:230])
    run.rx_segment(seq + 300, data[300:])
    run.rx_timeout()
    run.rx_segment(seq, data[:100])
    seq += len(data)
    run.rx_check()

    # holes whose far side lies across a 32 KB boundary of the sequence space
    seq = (seq | 0x7FFF) + 1 - 100
    run.rx_sync(seq)
    first = run.stream([run.frame(30)])
    data = first + run.stream([run.frame(31), run.frame(32)])
    run.rx_segment(seq, data[:64])
    run.rx_segment(seq + len(first), data[len(first):])
    run.rx_timeout()
    run.rx_segment(seq + 64, data[64:len(first)])
    seq += len(data)
    run.rx_check()

    run.rx_write("HOLE_TIMEOUT", 0)
    seq = (seq | 0x7FFF) + 1 - 200
    run.rx_sync(seq)
    first = run.stream([run.frame(40)])
    data = first + run.stream([run.frame(535) for _ in range(4)] + [run.frame(60)])
    run.rx_segment(seq, data[:64])
    run.rx_segment(seq + len(first), data[len(first):])
    run.rx_segment(seq + 64, data[64:len(first)])
    seq += len(data)
    run.rx_check()

    run.rx_clear()
    timeout_write(run)
    return run


def random_traffic(seed):
    run = Run(f"random{seed}", 100 + seed)
    run.tx_ready(READY_RANDOM)
    for _ in range(40):
        choice = run.random.random()
        if choice < 0.1:
            run.fc_frame(run.random.randint(7, 535), idles=run.random.randint(6, 40))
        else:
            run.fc_frame(run.random.randint(7, 40), bad_crc=run.random.random() < 0.1,
                         idles=run.random.randint(6, 12))
    run.fc_check()

    seq = run.random.getrandbits(32)
    run.rx_sync(seq)
    for _ in range(6):
        frames = [run.frame(run.random.randint(7, 150), bad_crc=run.random.random() < 0.1)
                  for _ in range(run.random.randint(2, 5))]
        data = run.stream(frames)
        pieces = shuffled(run, segments(run, seq, data, 1, 60), 4)
        lost = run.random.random() < 0.4
        for number, (start, piece) in enumerate(pieces):
            if lost and number == len(pieces) // 2:
                run.rx_loss(start, len(piece))
                continue
            width = run.random.choice((8, 8, 8, 5, 3))
            run.rx_segment(start, piece, width=width)
        seq += len(data)
        if run.random.random() < 0.3:
            seq += run.random.randint(1, 3000)
            run.rx_sync(seq)
    run.rx_check()
    return run


def resets():
    run = Run("resets", 16)
    seq = 0x4000_0000
    run.rx_sync(seq)
    data = run.stream([run.frame(200) for _ in range(4)] + [run.frame(100)])
    cut = len(data) - 200
    run.rx_segment(seq, data[:cut])
    run.rx_mark(1, hold=True)
    run.decap.core_reset()
    seq = 0x9000_0001
    run.rx_sync(seq)
    data = run.stream([run.frame(run.random.randint(7, 60)) for _ in range(3)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()
    for _ in range(6):
        run.fc_frame(60)
    run.fc_mark(1, hold=True)
    run.encap.flush()
    run.fc_clear()
    for _ in range(3):
        run.fc_frame(run.random.randint(7, 60))
    run.fc_check()

    data = run.stream([run.frame(40), run.frame(41)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_mark(2, hold=True)
    for name in DECAP_COUNTERS:
        run.counters[name] = 0
    data = run.stream([run.frame(300), run.frame(20), run.frame(21)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()
    run.fc_frame(30)
    run.fc_frame(31, idles=20)
    run.fc_mark(20)
    before = run.encap.source
    for _ in range(4):
        run.fc_frame(50)
    run.optional_sources.update(range(before + 1, run.encap.source + 1))
    run.fc_mark(2, hold=True)
    for name in ENCAP_COUNTERS:
        run.counters[name] = 0
    for _ in range(2):
        run.fc_frame(run.random.randint(7, 60))
    run.fc_check()

    for mark in (3, 4):
        words = frame_words(run.frame(100))
        for i, word in enumerate(words):
            if i == 40:
                run.fc_mark(mark)
                run.encap.flush()
            run.fc_word(SOF if i == 0 else EOF if i == len(words) - 1 else MID, word)
        run.fc_idle(20)
        run.fc_frame(24, sof_lost_lane=1 if mark == 3 else 0, idles=12)
        run.fc_frame(20)
        run.fc_frame(21)
        run.fc_check()

    run.rx_mark(5)
    data = run.stream([run.frame(535), run.frame(535), run.frame(20)])
    run.rx_segment(seq, data)
    seq += len(data)
    run.rx_check()

    run.fc_mark(5, hold=True)
    data = run.stream([run.frame(300), run.frame(300)])
    run.rx_segment(seq, data[:1500])
    run.rx_mark(6, hold=True)
    run.decap.core_reset()
    seq = 0x0000_7FF5
    data = run.stream([run.frame(run.random.randint(7, 60)) for _ in range(4)])
    run.rx_segment(seq, data[:16])
    for start, piece in shuffled(run, segments(run, seq + 16, data[16:], 5, 30), 5):
        run.rx_segment(start, piece)
    seq += len(data)
    run.rx_check()
    for _ in range(6):
        run.fc_frame(60)
    run.fc_mark(6, hold=True)
    run.encap.flush()
    run.fc_clear()
    for _ in range(3):
        run.fc_frame(run.random.randint(7, 60))
    run.fc_check()
    return run


def sweep(seed):
    run = Run(f"sweep{seed}", 200 + seed)
    seq = run.random.getrandbits(32)
    for iteration in range(40):
        run.fc_frame(run.random.randint(7, 12))
        words = frame_words(run.frame(60))
        before = run.encap.source
        for i, word in enumerate(words):
            if i == 3 + iteration % 16:
                run.fc_mark(100 + iteration)
            run.fc_word(SOF if i == 0 else EOF if i == len(words) - 1 else MID, word)
        run.fc_frame(run.random.randint(7, 12), idles=6)
        run.optional_sources.update(range(before, run.encap.source + 1))
        run.fc_mark(iteration + 1, hold=True)
        run.encap.flush()
        run.fc_frame(run.random.randint(7, 20))
        run.fc_check(names=())

        seq = (seq + run.random.randint(1, 1 << 20)) & 0xFFFFFFFF
        run.rx_sync(seq)
        data = run.stream([run.frame(run.random.randint(7, 12)), run.frame(60), run.frame(8)])
        width = run.random.choice((8, 8, 5))
        run.rx_segment(seq, data[:120], width=width)
        run.rx_mark(100 + iteration)
        run.rx_segment(seq + 120, data[120:], width=width)
        run.rx_mark(iteration + 1, hold=True)
        run.decap.core_reset()
        seq += len(data) + 16
        run.rx_sync(seq)
        data = run.stream([run.frame(run.random.randint(7, 20))])
        run.rx_segment(seq, data, width=width)
        seq += len(data)
        run.rx_check(names=(), status=False)
    return run


def model_cases():
    run = Run("model", 17, hole_timeout=0)

    # M1, word beyond the window with an empty table
    seq = 0x1000_0000
    data = run.stream([run.frame(20), run.frame(7)])
    run.rx_sync(seq, wait=FEW_CYCLES)
    run.rx_segment(seq + 8190, data, wait=FEW_CYCLES)
    run.rx_check()
    run.rx_clear()

    # M2, forced skip past the waiting word
    seq = 0x2345_6783
    data = run.stream([run.frame(62)])
    held = range(16, 16 * (REORDER_ENTRIES + 1), 16)
    run.rx_sync(seq)
    for offset in held:
        run.rx_data(seq + offset, data[offset - 8:offset - 7])
    run.rx_data(seq + 8, data[:8])
    for offset in held:
        end = offset + 16 if offset < held[-1] else 8 + len(data)
        run.rx_segment(seq + offset + 1, data[offset - 7:end - 8])
    run.rx_check()
    run.rx_clear()

    # M3, synchronise behind in-order bytes that the read side still holds
    run.rx_write("HOLE_TIMEOUT", HOLE_TIMEOUT_RESET)
    seq = 0x3000_0005
    stale = run.stream([run.frame(30)])[:16]
    run.rx_sync(seq)
    run.rx_data(seq + 8, stale[8:])
    run.rx_data(seq, stale[:8])
    seq = 0x3000_4002
    run.rx_sync(seq)
    run.rx_segment(seq, run.stream([run.frame(12), run.frame(9)]))
    run.rx_check()
    run.rx_clear()

    # M4, word in the skid register inside a hole
    run.rx_write("HOLE_TIMEOUT", 0)
    seq = 0x4000_0001
    data = run.stream([run.frame(15)])
    run.rx_sync(seq, wait=0)
    run.rx_data(seq + 8190, data[:8], wait=0)
    run.rx_data(seq, run.payload(1), wait=0)
    run.rx_segment(seq + 8198, data[8:])
    run.rx_check()
    run.rx_clear()

    # M5, first word after a core reset followed at once by a frame across the wrap
    run.rx_write("HOLE_TIMEOUT", HOLE_TIMEOUT_RESET)
    run.rx_mark(1, hold=True)
    run.decap.core_reset()
    seq = 0xFFFF_FFFA
    run.rx_data(seq, run.junk(8), wait=0)
    run.rx_segment(seq + 8, run.stream([run.frame(40), run.frame(8)]), wait=0)
    run.rx_check()
    return run


# lone words after frames that were dropped or not stored, each counted as a frame with no SOF
def lone_words(run):
    for _ in range(4):
        run.fc_frame(3)
        run.fc_word(EOF, run.payload(4))
        run.fc_idle(6)
        run.fc_frame(9)
    run.fc_check()

    run.fc_frame(540)
    run.fc_word(EOF, run.payload(4))
    run.fc_idle(6)
    run.fc_frame(9)
    run.fc_word(MID, run.payload(4))
    run.fc_idle(6)
    run.fc_frame(9)
    run.fc_check()

    for lone, idles in ((MID, 15), (EOF, 15), (MID, 350), (EOF, 350)):
        run.fc_write("CTRL", CTRL_DEC_EN)
        run.fc_frame(20)
        run.fc_write("CTRL", CTRL_DEC_EN | CTRL_ENC_EN)
        run.fc_idle(idles)
        run.fc_word(lone, run.payload(4))
        run.fc_idle(6)
        run.fc_frame(9)
    run.fc_check()

    run.tx_ready(READY_HELD_LOW)
    run.fc_frame(535)
    run.fc_frame(535)
    run.fc_word(MID, run.payload(4))
    run.fc_idle(200)
    run.tx_ready(READY_HIGH)
    run.fc_frame(7)
    run.fc_check()

    run.tx_ready(READY_HELD_LOW)
    for _ in range(16):
        run.fc_frame(7)
    spare = run.fc_frame(7)
    spare_source = run.encap.source
    run.fc_frame(7)
    run.fc_frame(7)
    run.fc_word(MID, run.payload(4))
    run.fc_idle(200)
    run.tx_ready(READY_HIGH)
    last = len(run.encap.frames) - 1
    run.extra_tx[last] = [(encapsulate(checked_frame(spare)[0]), spare_source)]
    run.drop_slack = 1
    run.fc_frame(7)
    run.fc_check()


# one lane alone shows an SOF three words before the end of a frame, at a new lane clock phase each time
def sof_give_up(run):
    for trial in range(32):
        run.fc_phase(run.random.randrange(18823))
        run.fc_idle(run.random.randint(6, 12))
        run.fc_frame(9)
        words = frame_words(run.frame(10))
        for i, word in enumerate(words):
            dlm = SOF if i == 0 else EOF if i == len(words) - 1 else MID
            if i == len(words) - 4:
                lanes = [MID, MID]
                lanes[trial % 2] = SOF
                run.fc_word(lanes[0], word, dlm1=lanes[1])
            else:
                run.fc_word(dlm, word)
        run.fc_idle(run.random.randint(10, 40))
        run.fc_frame(9)
    run.fc_check()


# adjacent loss declarations beyond D join into one lost entry
def loss_join(run):
    seq = 0x6000_0100
    run.rx_sync(seq)
    data = run.stream([run.frame(120) for _ in range(4)])
    run.rx_segment(seq, data[:100])
    for start in range(800, 1120, 40):
        run.rx_loss(seq + start, 40)
    run.rx_segment(seq + 1136, data[1136:])
    run.rx_wait(100)
    run.rx_segment(seq + 100, data[100:800])
    run.rx_segment(seq + 1120, data[1120:1136])
    seq += len(data)
    run.rx_check()
    run.rx_clear()

    seq += 0x1000
    run.rx_sync(seq)
    data = run.stream([run.frame(20) for _ in range(3)])
    run.rx_segment(seq, data[:100])
    run.rx_loss(seq + 300, 20)
    run.rx_loss(seq + 320, 20)
    run.rx_segment(seq + 100, data[100:300])
    run.rx_segment(seq + 340, data[340:])
    seq += len(data)
    run.rx_check()
    run.rx_clear()

    # a loss that grows the lost entry at D while that entry waits for R, or just after it was passed
    run.skip_slack = 1
    for delay in (0, 2, 4, 8, 16, 24, 30, 34, 36, 37, 38, 39, 40, 41, 42, 43, 44, 48, 56, 70):
        seq += 0x800
        run.rx_sync(seq)
        data = run.stream([run.frame(30) for _ in range(3)])
        run.rx_segment(seq + 8, data[8:300])
        run.rx_loss(seq + 300, 20)
        run.rx_data(seq, data[:8])
        run.rx_loss(seq + 320, 20, gap=delay)
        run.rx_segment(seq + 340, data[340:])
        seq += len(data)
        run.rx_check()
        run.rx_clear()
    run.skip_slack = 0


# cycles waited at a hole, as a range, judged against HOLE_TIMEOUT as it stands: the hole is skipped once it
# has waited that many cycles, at once if it already has, never while it is 0, and two cycles after the count
class HoleWait:
    def __init__(self, run):
        self.run = run
        self.low = -8
        self.high = 0

    def advance(self, low, high=None):
        self.low += low
        self.high += low if high is None else high
        limit = self.run.hole_timeout
        if not self.run.decap.holes() or limit == 0:
            return
        if self.low >= limit + 2:
            self.run.decap.hole_timeout()
            return
        assert self.high < limit, "hole timeout too close to the stimulus to call"

    def wait(self, cycles):
        self.run.records.append(record(TCP_RX, WAIT, index=cycles))
        self.advance(cycles)

    def write(self, value):
        self.run.records.append(record(TCP_RX, WRITE, payload=(REGISTERS["HOLE_TIMEOUT"] << 32) | value))
        self.advance(2, 20)
        self.run.hole_timeout = value
        self.advance(0, 6)

    def register_reset(self, ident):
        self.run.rx_mark(ident, register_reset=True)
        self.advance(0, 3)
        self.run.hole_timeout = HOLE_TIMEOUT_RESET
        for name in COUNTERS:
            self.run.counters[name] = 0
        self.advance(20, 80)


# HOLE_TIMEOUT written, or reset by axi_rst_n, while delivery waits at an 8-byte hole
def timeout_write(run):
    seq = 0x2000_0040
    resets = 0
    cases = (
        (0, (("wait", 150), ("write", 100000), ("wait", 2000))),
        (5000, (("wait", 1000), ("write", 100), ("wait", 20))),
        (400, (("wait", 80), ("write", 100000), ("wait", 2000))),
        (3000, (("wait", 500), ("reset",), ("wait", 4000))),
        (0, (("wait", 150), ("reset",), ("wait", 2000))),
        (0, (("wait", 1000), ("write", 2500), ("wait", 1300))),
        (0, (("wait", 1000), ("write", 2500), ("wait", 1350))),
        (300, (("wait", 100), ("write", 0), ("wait", 3000))),
        (4000, (("wait", 300), ("write", 1000), ("wait", 500))),
        (4000, (("wait", 300), ("write", 1000), ("wait", 550))),
        (1000, (("wait", 600), ("fill",), ("wait", 800))),
    )
    for timeout, events in cases:
        holes = [200, 600] if ("fill",) in events else [200]
        run.rx_write("HOLE_TIMEOUT", timeout)
        run.rx_sync(seq)
        data = run.stream([run.frame(120) for _ in range(3)])
        run.rx_segment(seq, data[:holes[0]])
        hole = HoleWait(run)
        for start, end in zip(holes, holes[1:] + [len(data)]):
            run.rx_segment(seq + start + 8, data[start + 8:end])
        hole.advance((len(data) - 208 + 7) // 8 + len(holes) - 1)
        for event in events:
            if event[0] == "wait":
                hole.wait(event[1])
            elif event[0] == "write":
                hole.write(event[1])
            elif event[0] == "fill":
                # D moves to the next hole, where the count starts again
                filled = holes.pop(0)
                run.rx_segment(seq + filled, data[filled:filled + 8])
                hole = HoleWait(run)
            else:
                resets += 1
                hole.register_reset(resets)
        run.rx_segment(seq + holes[0], data[holes[0]:holes[0] + 8])
        seq += len(data) + 0x1000
        run.rx_check()
        run.rx_clear()


# a synchronise transfer while R catches up with D behind a lost range at D waits for the range to be passed
def sync_wait(run):
    seq = 0x7000_0000
    for delay in (5, 50, 150, 300, 600):
        run.rx_sync(seq)
        data = run.junk(3040) + run.stream([run.frame(7)]) + run.junk(96)
        run.rx_segment(seq + 8, data[8:3000])
        run.rx_loss(seq + 3000, 20)
        run.rx_segment(seq + 3020, data[3020:3200])
        for offset in range(3300, 3380, 16):
            run.rx_data(seq + offset, run.payload(1))
        run.rx_data(seq + 3500, run.payload(1))
        seq += 0x4000
        run.rx_sync(seq, gap=delay)
        data = run.stream([run.frame(9)])
        run.rx_segment(seq, data)
        seq += len(data) + 0x1000
        run.rx_check()
        run.rx_clear()


def main():
    VECTORS.mkdir(parents=True, exist_ok=True)
    for build in (workload, encap, decap, reorder, timeout, lambda: random_traffic(1), resets,
                  lambda: sweep(1), lambda: sweep(2), model_cases):
        run = build()
        count = run.write()
        print(f"{run.name}: {count} records, frames {len(run.encap.frames)} encapsulated, "
              f"{len(run.decap.frames)} decapsulated, counters {dict(run.counters)}")


if __name__ == "__main__":
    main()
