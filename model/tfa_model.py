# ---------------------------------------------------------------------------
# tfa_model.py    Reference model of the tile frame aggregator
# ---------------------------------------------------------------------------

ROWS            = 32
COLUMNS         = 64
PIXELS          = ROWS * COLUMNS
BINS            = 4
COUNTS          = PIXELS * BINS
COUNT_MAX       = 0xFFFF
BEAT_COUNT_MAX  = 0xFFF
K_MAX           = 16
ESCAPE_QUOTIENT = 16
ESCAPE_LENGTH   = 32
WORD_BITS       = 64
HEADER_MARK     = 0xA5

FLAG_FIRST = 0x01
FLAG_LATE  = 0x02
FLAG_LOST  = 0x04

REGISTER_ID        = 0x00
REGISTER_MODULE_ID = 0x01
REGISTER_K_INIT    = 0x02
REGISTER_VIEWS     = 0x03
REGISTER_LATE      = 0x04
REGISTER_LOST      = 0x05
REGISTER_SCRATCH   = 0x06
REGISTER_TRIG_CTRL = 0x07
REGISTER_LAST      = 0x7F

ID_VALUE       = 0x7A
K_INIT_DEFAULT = 0x02
COUNTER_MAX    = 0xFF

# ---------------------------------------------------------------------------
# Beats and accumulation
# ---------------------------------------------------------------------------

def beat_fields(data):
    counts = [(data >> (12 * bin)) & BEAT_COUNT_MAX for bin in range(BINS)]
    pixel = (data >> 48) & 0x7FF
    subframe = (data >> 59) & 0x3
    return pixel, subframe, counts


def make_beat(pixel, subframe, counts, reserved=0):
    data = (reserved & 0x7) << 61
    data |= (subframe & 0x3) << 59
    data |= (pixel & 0x7FF) << 48
    for bin, count in enumerate(counts):
        data |= (count & BEAT_COUNT_MAX) << (12 * bin)
    return data


def accumulate(stored, count):
    return min(stored + count, COUNT_MAX)


def count_index(row, column, bin):
    return (row * COLUMNS + column) * BINS + bin

# ---------------------------------------------------------------------------
# Median edge detection
# ---------------------------------------------------------------------------

def neighbours(counts, row, column, bin):
    left = counts[count_index(row, column - 1, bin)] if column > 0 else 0
    upper = counts[count_index(row - 1, column, bin)] if row > 0 else 0
    corner = 0
    if row > 0 and column > 0:
        corner = counts[count_index(row - 1, column - 1, bin)]
    return left, upper, corner


def med_predict(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def map_residual(e):
    return 2 * e if e >= 0 else -2 * e - 1


def unmap_residual(m):
    return m // 2 if m % 2 == 0 else -(m + 1) // 2


def prediction(counts, index):
    pixel, bin = divmod(index, BINS)
    row, column = divmod(pixel, COLUMNS)
    return med_predict(*neighbours(counts, row, column, bin))


def mapped_residuals(counts):
    return [map_residual(counts[index] - prediction(counts, index))
            for index in range(COUNTS)]

# ---------------------------------------------------------------------------
# Adaptive Golomb-Rice coder
# ---------------------------------------------------------------------------

def golomb_rice_code(x, m, k):
    q = m >> k
    if q >= ESCAPE_QUOTIENT:
        return (0xFFFF << 16) | x, ESCAPE_LENGTH
    ones = (1 << q) - 1
    remainder = m & ((1 << k) - 1)
    return (ones << (k + 1)) | remainder, q + 1 + k


def next_k(k, q):
    if q == 0:
        return max(k - 1, 0)
    if q == 1:
        return k
    if q < ESCAPE_QUOTIENT:
        return min(k + 1, K_MAX)
    return min(k + 2, K_MAX)


def effective_k_init(register):
    return min(register & 0x1F, K_MAX)


class CodeStep:
    __slots__ = ("x", "m", "k", "q", "code", "length")

    def __init__(self, x, m, k):
        self.x = x
        self.m = m
        self.k = k
        self.q = m >> k
        self.code, self.length = golomb_rice_code(x, m, k)

    @property
    def escaped(self):
        return self.q >= ESCAPE_QUOTIENT


def code_counts(counts, k_init):
    steps = []
    k_state = [k_init] * BINS
    for index, m in enumerate(mapped_residuals(counts)):
        bin = index % BINS
        step = CodeStep(counts[index], m, k_state[bin])
        k_state[bin] = next_k(step.k, step.q)
        steps.append(step)
    return steps

# ---------------------------------------------------------------------------
# Payload packing
# ---------------------------------------------------------------------------

def pack_codes(codes):
    words = []
    window = 0
    filled = 0
    for code, length in codes:
        window = (window << length) | code
        filled += length
        while filled >= WORD_BITS:
            filled -= WORD_BITS
            words.append(window >> filled)
            window &= (1 << filled) - 1
    if filled:
        words.append(window << (WORD_BITS - filled))
    return words

# ---------------------------------------------------------------------------
# CRC-32 (BZIP2 parameters)
# ---------------------------------------------------------------------------

CRC_POLYNOMIAL = 0x04C11DB7


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ CRC_POLYNOMIAL) & 0xFFFFFFFF
            else:
                crc = (crc << 1) & 0xFFFFFFFF
        table.append(crc)
    return table


CRC_TABLE = crc_table()


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def crc32_words(words):
    data = b"".join(word.to_bytes(8, "big") for word in words)
    return crc32_bytes(data)

# ---------------------------------------------------------------------------
# Frame
# ---------------------------------------------------------------------------

def header_word(module_id, view_number, flags, k_init):
    word = HEADER_MARK << 56
    word |= (module_id & 0xFF) << 48
    word |= (view_number & 0xFFFF) << 32
    word |= (flags & 0x07) << 24
    word |= (k_init & 0x1F) << 16
    return word


def trailer_word(payload_words, crc):
    return (payload_words << 32) | crc


def link_word(data, first=False, last=False):
    return (int(last) << 65) | (int(first) << 64) | data


def frame_view(counts, module_id, view_number, flags, k_init):
    codes = [(step.code, step.length) for step in code_counts(counts, k_init)]
    payload = pack_codes(codes)
    header = header_word(module_id, view_number, flags, k_init)
    trailer = trailer_word(len(payload), crc32_words([header] + payload))
    return ([link_word(header, first=True)]
            + [link_word(word) for word in payload]
            + [link_word(trailer, last=True)])

# ---------------------------------------------------------------------------
# Trigger edge detector
# ---------------------------------------------------------------------------

class EdgeDetector:
    """Synchronized trigger samples, one a core cycle, from a core reset on."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.edge = 0
        self.armed = False
        self.previous = None

    # Load of the core copy, or the ring side seen in reset or flushing
    def load(self, edge):
        self.edge = edge & 1
        self.armed = True

    def ring_flush_seen(self):
        self.armed = True

    def sample(self, level):
        previous = self.previous
        self.previous = level & 1
        if not self.armed or previous is None or previous == self.previous:
            return False
        return self.previous == (0 if self.edge else 1)

# ---------------------------------------------------------------------------
# Block
# ---------------------------------------------------------------------------

class TileAggregator:
    def __init__(self):
        self.ring_reset()
        self.detector = EdgeDetector()
        self.core_reset()

    def ring_reset(self):
        self.module_id = 0x00
        self.k_init_register = K_INIT_DEFAULT
        self.scratch = 0x00
        self.trigger_edge = 0

    # The core copy is reloaded from the ring registers after the release
    def core_reset(self):
        self.counts = [0] * COUNTS
        self.closed_counts = None
        self.view_number = 0
        self.first = True
        self.views = 0
        self.late = 0
        self.lost = 0
        self.detector.core_reset()

    def write_register(self, address, value):
        if address == REGISTER_MODULE_ID:
            self.module_id = value & 0xFF
        elif address == REGISTER_K_INIT:
            self.k_init_register = value & 0x1F
        elif address == REGISTER_SCRATCH:
            self.scratch = value & 0xFF
        elif address == REGISTER_TRIG_CTRL:
            self.trigger_edge = value & 0x01

    def read_register(self, address):
        values = {
            REGISTER_ID: ID_VALUE,
            REGISTER_MODULE_ID: self.module_id,
            REGISTER_K_INIT: self.k_init_register,
            REGISTER_VIEWS: self.views,
            REGISTER_LATE: self.late,
            REGISTER_LOST: self.lost,
            REGISTER_SCRATCH: self.scratch,
            REGISTER_TRIG_CTRL: self.trigger_edge,
        }
        return values.get(address & REGISTER_LAST, 0)

    def load_core_copy(self):
        self.detector.load(self.trigger_edge)

    # True when the sample starts a close
    def trigger(self, level):
        return self.detector.sample(level)

    def lose_trigger(self):
        self.lost = min(self.lost + 1, COUNTER_MAX)

    def beat(self, data):
        pixel, _, beat_counts = beat_fields(data)
        for bin, count in enumerate(beat_counts):
            index = pixel * BINS + bin
            self.counts[index] = accumulate(self.counts[index], count)

    def close(self, late=False, lost=False):
        flags = FLAG_FIRST if self.first else 0
        flags |= (FLAG_LATE if late else 0) | (FLAG_LOST if lost else 0)
        frame = frame_view(self.counts, self.module_id, self.view_number,
                           flags, effective_k_init(self.k_init_register))
        self.closed_counts = self.counts
        self.counts = [0] * COUNTS
        self.view_number = (self.view_number + 1) & 0xFFFF
        self.first = False
        self.views = (self.views + 1) & 0xFF
        if late:
            self.late = min(self.late + 1, COUNTER_MAX)
        return frame
