import dataclasses

IDLE = 0
SOF = 1
MID = 2
EOF = 3

INVALID_EOF = bytes((0x49, 0x49, 0xB6, 0xB6))
CRC_RESIDUE = 0xDEBB20E3
HEADER_BYTES = 28
HEADER_MIN_WORDS = 16
HEADER_MAX_WORDS = 544
MID_MIN_WORDS = 7
MID_MAX_WORDS = 535

INGRESS_ROWS = 512
FRAME_QUEUE = 16
REORDER_BYTES = 8192
REORDER_ENTRIES = 8
LOSS_MAX = 8192
COUNTER_MAX = 0xFFFF

COUNTERS = {
    "ENC_CRC_ERR": 0x020,
    "ENC_DROP": 0x024,
    "LANE_ERR": 0x028,
    "DEC_CRC_ERR": 0x02C,
    "DEC_HDR_ERR": 0x030,
    "DEC_CUT": 0x034,
    "REO_SKIP": 0x038,
    "REO_DROP": 0x03C,
}

REGISTERS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "HOLE_TIMEOUT": 0x008,
    "STATUS": 0x00C,
    "TS_HI": 0x010,
    "TS_LO": 0x014,
    **COUNTERS,
}

ID_VALUE = 0x46434950
HOLE_TIMEOUT_RESET = 0x000124F8
CTRL_ENC_EN = 1
CTRL_DEC_EN = 2
CTRL_TS_EN = 4


def crc_update(crc, data):
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0xEDB88320 if crc & 1 else crc >> 1
    return crc


def crc_field(body):
    return (crc_update(0xFFFFFFFF, body) ^ 0xFFFFFFFF).to_bytes(4, "little")


def residue_ok(mid_bytes):
    return crc_update(0xFFFFFFFF, mid_bytes) == CRC_RESIDUE


def make_frame(body, sof=b"\xbc\xb5\x36\x36", eof=b"\xbc\x95\x75\x75", bad_crc=False):
    assert len(body) % 4 == 0
    crc = bytearray(crc_field(body))
    if bad_crc:
        crc[0] ^= 0x01
    return bytes(sof) + bytes(body) + bytes(crc) + bytes(eof)


def frame_words(frame):
    return [frame[i:i + 4] for i in range(0, len(frame), 4)]


def counters_saturate(value):
    return min(value, COUNTER_MAX)


class Counters(dict):
    def __init__(self):
        super().__init__({name: 0 for name in COUNTERS})

    def count(self, name, events=1):
        self[name] = counters_saturate(self[name] + events)


def header(length_words, timestamp=0):
    flags = length_words & 0x3FF
    word3 = bytes((flags >> 8, flags & 0xFF, (~flags >> 8) & 0xFF, ~flags & 0xFF))
    return (bytes((0x01, 0x01, 0xFE, 0xFE)) * 2 + bytes((0x00, 0x00, 0xFF, 0xFF)) + word3
            + timestamp.to_bytes(8, "big") + bytes(4))


def header_length(candidate):
    if len(candidate) < 16:
        return None
    if candidate[0:8] != bytes((0x01, 0x01, 0xFE, 0xFE)) * 2:
        return None
    if candidate[8:12] != bytes((0x00, 0x00, 0xFF, 0xFF)):
        return None
    flags = (candidate[12] << 8) | candidate[13]
    complement = (candidate[14] << 8) | candidate[15]
    if flags ^ complement != 0xFFFF:
        return None
    if flags >> 10:
        return None
    if not HEADER_MIN_WORDS <= flags <= HEADER_MAX_WORDS:
        return None
    return flags


def encapsulate(frame, timestamp=0):
    stream = header((HEADER_BYTES + len(frame)) // 4, timestamp) + frame
    words = []
    for i in range(0, len(stream), 8):
        chunk = stream[i:i + 8]
        words.append((chunk, (1 << len(chunk)) - 1))
    return words


def checked_frame(frame):
    if residue_ok(frame[4:-4]):
        return frame, False
    return frame[:-4] + INVALID_EOF, True


@dataclasses.dataclass
class EncapsulatedFrame:
    frame: bytes
    source: int
    words: list


class Encapsulator:
    def __init__(self, counters):
        self.counters = counters
        self.open = None
        self.state = "idle"
        self.frames = []
        self.source = -1
        self.held_lane = None
        self.partner_discards = 0
        self.quiet_words = 0
        self.stored_rows = 0
        self.queue = 0
        self.transmitting = True

    def _drop(self):
        self.counters.count("ENC_DROP")

    def word(self, dlm0, dlm1, data, enabled=True, timestamp=0):
        if dlm0 == SOF:
            self.source += 1
        if self.state == "resync" and not self._lanes_meet(dlm0, dlm1):
            return
        if dlm0 != dlm1:
            self.counters.count("LANE_ERR")
            if self.state == "open":
                self._drop()
            self.open = None
            self.state = "resync"
            found = (dlm0 == SOF, dlm1 == SOF)
            self.held_lane = found.index(True) if any(found) else None
            self.partner_discards = 0
            self.quiet_words = 0
            return
        dlm = dlm0
        if dlm == SOF:
            if self.state == "open":
                self._drop()
            self.open = bytearray(data) if enabled else None
            self.state = "open" if enabled else "disabled"
            return
        if self.state == "disabled":
            if dlm == EOF:
                self.state = "idle"
            return
        if self.state == "dropping":
            if dlm == EOF:
                self.state = "idle"
            return
        if self.state != "open":
            if self.state != "orphan":
                self._drop()
                self.state = "orphan"
            return
        self.open += data
        mid_words = len(self.open) // 4 - 1
        if dlm == MID and mid_words > MID_MAX_WORDS:
            self._drop()
            self.open = None
            self.state = "dropping"
            return
        if dlm == MID:
            if not self.transmitting and self.stored_rows + (len(self.open) + 7) // 8 > INGRESS_ROWS:
                self._drop()
                self.open = None
                self.state = "dropping"
            return
        self.state = "idle"
        frame = bytes(self.open)
        self.open = None
        mid_words = len(frame) // 4 - 2
        rows = (len(frame) + 7) // 8
        if mid_words < MID_MIN_WORDS:
            self._drop()
            return
        if not self.transmitting:
            if self.stored_rows + rows > INGRESS_ROWS or self.queue >= FRAME_QUEUE:
                self._drop()
                return
            self.stored_rows += rows
            self.queue += 1
        sent, bad = checked_frame(frame)
        if bad:
            self.counters.count("ENC_CRC_ERR")
        self.frames.append(EncapsulatedFrame(sent, self.source, encapsulate(sent, timestamp)))

    def flush(self):
        if self.state == "open":
            self._drop()
        self.open = None
        self.state = "resync"
        self.held_lane = None
        self.quiet_words = 0

    # after a flush or a disagreeing pair each lane discards up to its own SOF half-word, and a lane holding
    # its SOF gives it up once the other lane has discarded three further half-words. the lanes run on their
    # own clocks, so a stimulus that would pair SOF half-words of different words, or bring an SOF while a
    # lane that gave up still drains its fifo, has no single outcome and is refused. idle words count as
    # drain time
    def _lanes_meet(self, dlm0, dlm1):
        found = (dlm0 == SOF, dlm1 == SOF)
        if self.quiet_words:
            assert not any(found), "SOF word too soon after a lane gave its SOF up"
            self.quiet_words -= 1
            return False
        if self.held_lane is None:
            if all(found):
                return True
            if any(found):
                self.held_lane = found.index(True)
                self.partner_discards = 0
            return False
        assert not any(found), "SOF half-word while the other lane holds one from an earlier word"
        self.partner_discards += 1
        if self.partner_discards == 3:
            self.held_lane = None
            self.quiet_words = 8
        return False

    def idle(self, words):
        self.quiet_words = max(0, self.quiet_words - words)

    def hold(self):
        # tcp_tx_ready held low, so every frame stays in the ingress buffer
        self.transmitting = False
        self.stored_rows = 0
        self.queue = 0

    def release(self):
        self.transmitting = True


@dataclasses.dataclass
class DecapsulatedFrame:
    words: list
    first: int
    last: int
    bad_crc: bool


class Hunter:
    def __init__(self, counters):
        self.counters = counters
        self.frames = []
        self.locked = False
        self.window = bytearray()
        self.window_transfers = []
        self.frame = None
        self.frame_first = 0
        self.frame_left = 0
        self.expect_header = False
        self.transfer = 0

    def skip(self):
        # a header that passed its check opens the frame, so a skip before its 28th byte cuts it too
        if self.frame is not None or self.locked and len(self.window) >= 16:
            self.counters.count("DEC_CUT")
        self.reset()

    def reset(self):
        self.frame = None
        self.locked = False
        self.expect_header = False
        self.window = bytearray()
        self.window_transfers = []

    def bytes_in(self, data, transfer):
        self.transfer = transfer
        for byte in data:
            self._byte(byte)

    def _byte(self, byte):
        if self.frame is not None:
            self.frame.append(byte)
            self.frame_left -= 1
            if self.frame_left == 0:
                self._frame_done()
            return
        self.window.append(byte)
        self.window_transfers.append(self.transfer)
        self._scan()

    def _scan(self):
        while len(self.window) >= 16:
            length = header_length(self.window[:16])
            if length is None:
                if self.expect_header:
                    self.counters.count("DEC_HDR_ERR")
                    self.expect_header = False
                    self.locked = False
                del self.window[0]
                del self.window_transfers[0]
                continue
            self.locked = True
            self.expect_header = False
            if len(self.window) < HEADER_BYTES:
                return
            self.frame_first = self.window_transfers[0]
            self.frame = bytearray(self.window[HEADER_BYTES:])
            self.frame_left = 4 * length - len(self.window)
            self.window = bytearray()
            self.window_transfers = []
            return

    def _frame_done(self):
        frame, bad = checked_frame(bytes(self.frame))
        if bad:
            self.counters.count("DEC_CRC_ERR")
        self.frames.append(DecapsulatedFrame(frame_words(frame), self.frame_first, self.transfer, bad))
        self.frame = None
        self.expect_header = True


def modular_offset(value, base):
    offset = (value - base) & 0xFFFFFFFF
    return offset - (1 << 32) if offset & 0x80000000 else offset


@dataclasses.dataclass
class Entry:
    start: int
    end: int
    lost: bool
    data: bytearray


class Decapsulator:
    # Positions are unwrapped, each sequence number taken nearest the delivery pointer. The read
    # pointer is taken to have caught up whenever a rule asks for it. A synchronise transfer and a
    # lost range wait for that in the block, and the tests idle long enough before the window matters.

    def __init__(self, counters):
        self.counters = counters
        self.hunter = Hunter(counters)
        self.synced = False
        self.delivery = 0
        self.entries = []
        self.transfers = 0

    @property
    def frames(self):
        return self.hunter.frames

    @property
    def status(self):
        return int(self.synced) | (int(self.hunter.locked) << 1)

    def position(self, seq):
        return self.delivery + modular_offset(seq, self.delivery & 0xFFFFFFFF)

    def core_reset(self):
        self.synced = False
        self.entries = []
        self.hunter.reset()

    def transfer(self, lost, seq, keep, data):
        index = self.transfers
        self.transfers += 1
        if lost:
            count = data & 0xFFFF if isinstance(data, int) else int.from_bytes(data[:2], "little")
            if count == 0:
                self._synchronise(seq)
                return
            if count > LOSS_MAX:
                return
            self._place(seq, count, None, index)
            return
        length = bin(keep).count("1")
        assert keep == (1 << length) - 1
        if length == 0:
            return
        self._place(seq, length, bytes(data[:length]), index)

    def _synchronise(self, seq):
        self.entries = []
        self.hunter.skip()
        self.synced = True
        self.delivery = self.position(seq)

    def _overlaps(self, start, end):
        if start < self.delivery:
            return True
        return any(start < entry.end and entry.start < end for entry in self.entries)

    def _place(self, seq, length, data, index):
        if not self.synced:
            self.synced = True
            self.delivery = self.position(seq)
        start = self.position(seq)
        end = start + length
        while True:
            if self._overlaps(start, end):
                self.counters.count("REO_DROP")
                return
            if end - self.delivery > REORDER_BYTES:
                self._skip_hole(index, start)
                continue
            if start == self.delivery:
                if data is None:
                    self._skip_to(end)
                else:
                    self.delivery = end
                    self.hunter.bytes_in(data, index)
                self._advance(index)
                return
            grown = next((e for e in self.entries if e.lost == (data is None) and e.end == start), None)
            if grown is not None:
                grown.end = end
                grown.data += data or b""
                return
            if len(self.entries) < REORDER_ENTRIES:
                self.entries.append(Entry(start, end, data is None, bytearray(data or b"")))
                return
            self._skip_hole(index, start)

    def _skip_to(self, end):
        self.counters.count("REO_SKIP")
        self.hunter.skip()
        self.delivery = end

    def _advance(self, index):
        while True:
            entry = next((e for e in self.entries if e.start == self.delivery), None)
            if entry is None:
                return
            self.entries.remove(entry)
            if entry.lost:
                self._skip_to(entry.end)
            else:
                self.delivery = entry.end
                self.hunter.bytes_in(entry.data, index)

    # a forced skip stops at the waiting word when it starts before every entry, so no sent byte is lost
    def _skip_hole(self, index, waiting=None):
        starts = [entry.start for entry in self.entries]
        if waiting is not None:
            starts.append(waiting)
        self.counters.count("REO_SKIP")
        self.hunter.skip()
        self.delivery = min(starts)
        self._advance(index)

    def hole_timeout(self, index=None):
        # the bench idles long enough for every hole to time out in turn
        index = self.transfers - 1 if index is None else index
        while self.entries:
            self._skip_hole(index)

    def holes(self):
        return len(self.entries)
