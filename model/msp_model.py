# ============================================================================
# msp_model.py         Sprayhead-MSP top-level transaction model
# ============================================================================

import engine
import receive

# ----------------------------------------------------------------------------
# Sizes and fixed codes
# ----------------------------------------------------------------------------

NUM_BLOCKS = 256
HEADER_TAG = 0xC3
DATA_BEATS = 12
ID_VALUE   = 0x4D535031

ADDRESS = {
    'ID':                0x000,
    'CONFIG':            0x004,
    'CONTROL':           0x008,
    'STATUS':            0x00C,
    'STATS_CLEAR':       0x010,
    'CYCLES':            0x014,
    'INTAKE_ERRORS':     0x020,
    'DROPPED_VECTORS':   0x024,
    'DEGENERATE_BLOCKS': 0x028,
    'COMMITTED_BLOCKS':  0x02C,
    'FIRST_READ':        0x030,
    'LAST_COMMIT':       0x034,
    'BLOCK_CYCLES_MAX':  0x038,
}
VALID_BASE   = 0x040
PENDING_BASE = 0x060

# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------


def field(code, bits):
    limit = 1 << (bits - 1)
    if code < -limit or code >= limit:
        raise ValueError(f'{code} does not fit {bits} bits')
    return code & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_pairs(pairs, bits):
    word = 0
    for k, (i, q) in enumerate(pairs):
        word |= (field(i, bits) | field(q, bits) << bits) << (2 * bits * k)
    return word


def unpack_pairs(word, count, bits):
    pairs = []
    for k in range(count):
        element = word >> (2 * bits * k)
        pairs.append((signed(element, bits), signed(element >> bits, bits)))
    return pairs


def flatten(matrix):
    return [matrix[i][j] for i in range(4) for j in range(4)]


def channel_row(h, row):
    return pack_pairs(h[row], 12)


def channel_word(h):
    return pack_pairs(flatten(h), 12)


def split_channel(word):
    elements = unpack_pairs(word, 16, 12)
    return [elements[4 * i:4 * i + 4] for i in range(4)]


def precoder_word(p):
    return pack_pairs(flatten(p), 12)


def equalizer_word(w):
    return pack_pairs(flatten(w), 14)


def terms_word(b):
    return pack_pairs(b, 16)


def rx_word(y):
    return pack_pairs(y, 14)


def split_rx(word):
    return unpack_pairs(word, 4, 14)


def det_words(labels, values):
    label_word = 0
    for i, label in enumerate(labels):
        label_word |= (label & 0x3FF) << (10 * i)
    return label_word, pack_pairs(values, 14)


def header_beat(block):
    return HEADER_TAG << 24 | block


def feedback_frame(block, precoder):
    beats = [header_beat(block)]
    for n in range(DATA_BEATS):
        beats.append(precoder >> (32 * n) & 0xFFFFFFFF)
    return beats


# ----------------------------------------------------------------------------
# Labels
# ----------------------------------------------------------------------------


def gray_label(level):
    index = (level + 31) // 2
    return index ^ (index >> 1)


def symbol_label(symbol_i, symbol_q):
    return gray_label(symbol_i) | gray_label(symbol_q) << 5


# ----------------------------------------------------------------------------
# Decomposition and detection results
# ----------------------------------------------------------------------------


class BlockSet:
    """Store words of one decomposition, or a degenerate result."""

    def __init__(self, h):
        result = engine.decompose(h)
        self.degenerate = bool(result['degenerate'])
        if self.degenerate:
            self.precoder = None
            self.equalizer = None
            self.terms = None
            self.w = None
            self.b = None
        else:
            self.w = result['w']
            self.b = result['b']
            self.precoder = precoder_word(result['p'])
            self.equalizer = equalizer_word(self.w)
            self.terms = terms_word(self.b)


def detect_words(y, w, b):
    labels, values = receive.detect(y, w, b)
    return det_words(labels, values)


def drop_words():
    labels, values = receive.drop_marker()
    return det_words(labels, values)


# ----------------------------------------------------------------------------
# Channel intake
# ----------------------------------------------------------------------------


class Intake:

    def __init__(self):
        self.reset()

    def reset(self):
        self.expected = 0
        self.block = 0
        self.rows = [0] * 4

    def beat(self, block, row, data):
        """Returns (written block and word or None, error)."""
        if row == self.expected and (row == 0 or block == self.block):
            self.block = block
            self.rows[row] = data
            if row == 3:
                self.expected = 0
                word = 0
                for k in range(4):
                    word |= self.rows[k] << (96 * k)
                return (block, word), False
            self.expected = row + 1
            return None, False

        # Any other beat discards the partial matrix; a row 0 opens the next one
        self.expected = 0
        if row == 0:
            self.block = block
            self.rows[0] = data
            self.expected = 1
        return None, True


# ----------------------------------------------------------------------------
# Block selection
# ----------------------------------------------------------------------------


def first_after(candidates, last, skip=()):
    for step in range(1, NUM_BLOCKS + 1):
        block = (last + step) % NUM_BLOCKS
        if block in candidates and block not in skip:
            return block
    return None


def selection_rounds(dirty, last_taken, rotators):
    """Blocks taken in each round when all contexts start together."""
    dirty = set(dirty)
    rounds = []
    while dirty:
        taken = []
        for _ in range(rotators):
            block = first_after(dirty, last_taken)
            if block is None:
                break
            dirty.discard(block)
            taken.append(block)
            last_taken = block
        rounds.append(taken)
    return rounds, last_taken


def service_order(pending, last_sent):
    pending = set(pending)
    order = []
    while pending:
        block = first_after(pending, last_sent)
        pending.discard(block)
        order.append(block)
        last_sent = block
    return order


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------


class MspModel:
    """Untimed model: the caller orders the events as the hardware would."""

    def __init__(self, rotators=2, same_cycle_commit=False):
        self.rotators = rotators
        self.same_cycle_commit = same_cycle_commit
        self.channel = [0] * NUM_BLOCKS
        self.sets = [None] * NUM_BLOCKS
        self.core_reset()

    # Reset and time

    def advance(self, count):
        self.cycles += count

    def core_reset(self):
        self.cycles = 0
        self.intake = Intake()
        self.dirty = set()
        self.valid = set()
        self.pending = set()
        self.contexts = {}

        # Both searches start at block 0
        self.last_taken = NUM_BLOCKS - 1
        self.last_sent = NUM_BLOCKS - 1
        self.engine_enable = True
        self.feedback_enable = True
        self.clear_stats()

    def clear_stats(self):
        self.intake_errors = 0
        self.dropped_vectors = 0
        self.degenerate_blocks = 0
        self.committed_blocks = 0
        self.first_read = 0
        self.first_read_seen = False
        self.last_commit = 0
        self.block_cycles_max = 0

    # North port

    def estimate_beat(self, block, row, data):
        written, error = self.intake.beat(block, row, data)
        if error:
            self.intake_errors += 1
        if written:
            block, word = written
            self.channel[block] = word
            self.dirty.add(block)
        return written

    # Engine

    def engine_take(self):
        """Fills every free context and returns the blocks read, in order."""
        taken = []
        if not self.engine_enable:
            return taken
        while len(self.contexts) < self.rotators:
            block = first_after(self.dirty, self.last_taken, skip=self.contexts)
            if block is None:
                break
            self.dirty.discard(block)
            self.contexts[block] = split_channel(self.channel[block])
            self.last_taken = block
            if not self.first_read_seen:
                self.first_read = self.cycles
                self.first_read_seen = True
            taken.append(block)
        return taken

    def engine_finish(self, block, block_cycles=0):
        h = self.contexts.pop(block)
        result = BlockSet(h)
        self.block_cycles_max = max(self.block_cycles_max, block_cycles)
        self.last_commit = self.cycles
        if result.degenerate:
            self.valid.discard(block)
            self.degenerate_blocks += 1
            return result
        self.sets[block] = result
        self.valid.add(block)
        self.pending.add(block)
        self.committed_blocks += 1
        return result

    # West and east ports

    def vector(self, block, data):
        if block not in self.valid:
            self.dropped_vectors += 1
            return drop_words()
        block_set = self.sets[block]
        return detect_words(split_rx(data), block_set.w, block_set.b)

    # South feedback port

    def feedback_next(self):
        """Frame of the next pending block, cleared as its read is granted."""
        if not self.feedback_enable:
            return None
        block = first_after(self.pending, self.last_sent)
        if block is None:
            return None
        self.pending.discard(block)
        self.last_sent = block
        return feedback_frame(block, self.sets[block].precoder)

    # APB register file

    def config(self):
        return self.rotators | (1 << 4 if self.same_cycle_commit else 0)

    def status(self, sending=False, receive_busy=False):
        feedback_busy = sending or bool(self.pending)
        return int(bool(self.contexts)) | int(feedback_busy) << 1 | int(receive_busy) << 2

    def bitmap_window(self, bitmap, window):
        word = 0
        for i in range(32):
            if 32 * window + i in bitmap:
                word |= 1 << i
        return word

    def apb_read(self, address):
        """Returns (data, slverr)."""
        registers = {
            ADDRESS['ID']:                ID_VALUE,
            ADDRESS['CONFIG']:            self.config(),
            ADDRESS['CONTROL']:           int(self.engine_enable) | int(self.feedback_enable) << 1,
            ADDRESS['STATUS']:            self.status(),
            ADDRESS['STATS_CLEAR']:       0,
            ADDRESS['CYCLES']:            self.cycles & 0xFFFFFFFF,
            ADDRESS['INTAKE_ERRORS']:     self.intake_errors & 0xFFFFFFFF,
            ADDRESS['DROPPED_VECTORS']:   self.dropped_vectors & 0xFFFFFFFF,
            ADDRESS['DEGENERATE_BLOCKS']: self.degenerate_blocks & 0xFFFFFFFF,
            ADDRESS['COMMITTED_BLOCKS']:  self.committed_blocks & 0xFFFFFFFF,
            ADDRESS['FIRST_READ']:        self.first_read & 0xFFFFFFFF,
            ADDRESS['LAST_COMMIT']:       self.last_commit & 0xFFFFFFFF,
            ADDRESS['BLOCK_CYCLES_MAX']:  self.block_cycles_max,
        }
        for window in range(8):
            registers[VALID_BASE + 4 * window] = self.bitmap_window(self.valid, window)
            registers[PENDING_BASE + 4 * window] = self.bitmap_window(self.pending, window)
        if address not in registers:
            return 0, True
        return registers[address], False

    def apb_write(self, address, data):
        """Returns slverr."""
        if address == ADDRESS['CONTROL']:
            self.engine_enable = bool(data & 1)
            self.feedback_enable = bool(data & 2)
            return False
        if address == ADDRESS['STATS_CLEAR']:
            if data & 1:
                self.clear_stats()
            return False
        return True
