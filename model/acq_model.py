# ============================================================================
# acq_model.py  bit-exact reference model of the acquisition engine
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

MASK32 = (1 << 32) - 1
SAMPLE_RATE_HZ = 16_368_000
SLOT_SPACING_HZ = 562_500
CODE_STEP = 268_173_056
VALID_MIN = 1021
VALID_MAX = 1023
CORRELATED_MAX = 1022
TIME_MARK_START = 1700
STRING_MS = 2000
TIME_MARK = "111110001101110101000010010110"
ENERGY_MAX = (1 << 32) - 1
SAMPLE_FIFO_DEPTH = 8

# Mixer table, 7 x (cos, sin) of p x 22.5 degrees
MIX_TABLE = [
    (7, 0), (6, 3), (5, 5), (3, 6), (0, 7), (-3, 6), (-5, 5), (-6, 3),
    (-7, 0), (-6, -3), (-5, -5), (-3, -6), (0, -7), (3, -6), (5, -5), (6, -3),
]
MIX_COS = np.array([pair[0] for pair in MIX_TABLE], dtype=np.int64)
MIX_SIN = np.array([pair[1] for pair in MIX_TABLE], dtype=np.int64)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def slot_base(slot):
    # Rounded to nearest; no tie can occur, since the step is 375 x 2^27 / 341
    numerator = slot * SLOT_SPACING_HZ * (1 << 32)
    quotient, remainder = divmod(numerator, SAMPLE_RATE_HZ)
    if 2 * remainder >= SAMPLE_RATE_HZ:
        quotient += 1
    return quotient & MASK32


def code_chips():
    # 1 + x^5 + x^9 from all ones, read at stage 7
    stages = [1] * 9
    chips = []
    for _ in range(511):
        chips.append(stages[6])
        feedback = stages[4] ^ stages[8]
        stages = [feedback] + stages[:8]
    return np.array(chips, dtype=np.int64)


CODE = code_chips()
REPLICA = np.where(np.repeat(CODE, 2) == 0, 1, -1).astype(np.int64)


def window_start(count):
    if count < TIME_MARK_START:
        return count % 10 == 0
    return (count - TIME_MARK_START) % 30 == 0


def window_length(count):
    return 10 if count < TIME_MARK_START else 30


def compress(value, mantissa_bits):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= mantissa_bits:
        mantissa = (value >> (exponent - mantissa_bits)) & ((1 << mantissa_bits) - 1)
    else:
        mantissa = (value & ((1 << exponent) - 1)) << (mantissa_bits - exponent)
    return (exponent << mantissa_bits) | mantissa


# ============================================================================
# Job words
# ============================================================================

@dataclass
class Job:
    word0: int
    word1: int
    word2: int

    @property
    def slot(self):
        return signed(self.word0 >> 26, 4)

    @property
    def windows(self):
        count = (self.word0 >> 18) & 0xFF
        return count if count else 1

    @property
    def shift(self):
        return (self.word0 >> 13) & 0x1F

    @property
    def code_start(self):
        return (self.word0 & 0x3FF) % 1022

    @property
    def doppler(self):
        return signed(self.word1, 32)

    @property
    def code_doppler(self):
        return signed(self.word2 >> 16, 16)

    @property
    def bin_step(self):
        return self.word2 & 0x3FF


def job_words(slot, windows, shift, code_start, doppler, code_doppler, bin_step):
    word0 = ((slot & 0xF) << 26) | ((windows & 0xFF) << 18) | ((shift & 0x1F) << 13) | (code_start & 0x3FF)
    word1 = doppler & MASK32
    word2 = ((code_doppler & 0xFFFF) << 16) | (bin_step & 0x3FF)
    return Job(word0, word1, word2)


# ============================================================================
# Channelizer
# ============================================================================

def channelize(in_i, in_q, job, threshold):
    """Decimated 2-bit stream of one channel from the samples after its load.

    Returns (values, trigger) where values are complex {+-1, +-3} and trigger
    is the index of the input sample that emitted each output."""
    count = len(in_i)
    index = np.arange(count, dtype=np.int64)
    carrier_step = (slot_base(job.slot) + job.doppler) & MASK32
    phase = (index * carrier_step) & MASK32
    table_index = phase >> 28
    cos = MIX_COS[table_index]
    sin = MIX_SIN[table_index]
    mixed_i = in_i * cos + in_q * sin
    mixed_q = in_q * cos - in_i * sin

    code_step = CODE_STEP + job.code_doppler
    wraps = ((index + 1) * code_step) >> 32
    previous = np.concatenate(([0], wraps[:-1]))
    trigger = np.nonzero(wraps > previous)[0]

    total_i = np.concatenate(([0], np.cumsum(mixed_i)))
    total_q = np.concatenate(([0], np.cumsum(mixed_q)))
    ends = trigger + 1
    starts = np.concatenate(([0], ends[:-1]))
    sum_i = total_i[ends] - total_i[starts]
    sum_q = total_q[ends] - total_q[starts]
    assert np.all(np.abs(sum_i) < 2048) and np.all(np.abs(sum_q) < 2048)

    def requantize(value):
        magnitude = np.where(np.abs(value) > threshold, 3, 1)
        return np.where(value < 0, -magnitude, magnitude)

    return requantize(sum_i), requantize(sum_q), trigger


# ============================================================================
# Correlation of one channel-millisecond
# ============================================================================

def code_offset_after(offset, count):
    """Code offset of the next millisecond after a valid one of `count` samples."""
    return (offset + count - CORRELATED_MAX) % CORRELATED_MAX


def rotation_quadrant(m, count, frequency):
    index = np.arange(count, dtype=np.int64)
    phase = (m * 1022 * frequency + index * frequency) % (1 << 20)
    return ((phase + (1 << 17)) >> 18) % 4


def rotate(value_i, value_q, quadrant):
    # Multiply by (-j)^q
    out_i = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [value_i, value_q, -value_i], -value_q)
    out_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [value_q, -value_i, -value_q], value_i)
    return out_i, out_q


def correlate(value_i, value_q, code_start, m, bin_step):
    count = len(value_i)
    hypothesis = np.arange(64, dtype=np.int64)[:, None]
    sample = np.arange(count, dtype=np.int64)[None, :]
    replica = REPLICA[(code_start + hypothesis + sample) % 1022]
    dump_i = np.zeros((4, 64), dtype=np.int64)
    dump_q = np.zeros((4, 64), dtype=np.int64)
    for bin_index in range(4):
        frequency = (2 * bin_index - 3) * bin_step
        quadrant = rotation_quadrant(m, count, frequency)
        rot_i, rot_q = rotate(value_i, value_q, quadrant)
        dump_i[bin_index] = replica @ rot_i
        dump_q[bin_index] = replica @ rot_q
    assert np.all(np.abs(dump_i) < 4096) and np.all(np.abs(dump_q) < 4096)
    return dump_i, dump_q


# ============================================================================
# Records
# ============================================================================

@dataclass
class Record:
    channel: int
    slot: int
    phase: int = 0
    bin: int = 0
    time_tag: int = 0
    void: bool = False
    no_result: bool = False
    time_invalid: bool = False
    largest: int = 0
    second: int = 0
    noise: int = 0
    # Fields that the specification leaves open for this record
    open_fields: list = field(default_factory=list)
    # Final energy grid E(b, H), for analysis only
    energies: object = None

    def value(self):
        word = (self.channel & 0xF) << 60
        word |= (self.slot & 0xF) << 56
        word |= (self.phase & 0xFFF) << 44
        word |= (self.bin & 0x3) << 42
        word |= (self.time_tag & 0x7FF) << 31
        word |= int(self.void) << 30
        word |= int(self.no_result) << 29
        word |= int(self.time_invalid) << 28
        word |= compress(self.largest, 5) << 18
        word |= compress(self.second, 4) << 9
        word |= compress(self.noise, 3)
        return word

    def mask(self):
        mask = (1 << 64) - 1
        if "time_tag" in self.open_fields:
            mask &= ~(0x7FF << 31)
        if "void" in self.open_fields:
            mask &= ~(1 << 30)
        return mask


FIELDS = [
    ("channel", 60, 4), ("slot", 56, 4), ("phase", 44, 12), ("bin", 42, 2),
    ("time_tag", 31, 11), ("void", 30, 1), ("no_result", 29, 1), ("time_invalid", 28, 1),
    ("largest", 18, 10), ("second", 9, 9), ("noise", 0, 9),
]


def decode(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in FIELDS}


def apply_bias(phase, slot, bias_table):
    if -7 <= slot <= 6:
        return (phase + signed(bias_table[slot + 7], 8)) % 4088
    return phase % 4088


# ============================================================================
# Search of one job
# ============================================================================

@dataclass
class Epoch:
    sample: int          # index of the first input sample after this epoch
    count: int           # millisecond count of the millisecond that starts here
    time_valid: bool     # as the clusters see it at this epoch
    cut: bool = False    # a sample reset falls in the millisecond that starts here


def run_job(job, channel, load, epochs, in_i, in_q, threshold, bias_table, trace=None):
    """Record of a job loaded at forwarded epoch index `load`.

    epochs is the list of forwarded epochs, in_i and in_q all input samples.
    Returns None when the job does not end within the epochs given."""
    first_sample = epochs[load].sample
    value_i, value_q, trigger = channelize(in_i[first_sample:], in_q[first_sample:], job, threshold)
    trigger = trigger + first_sample
    boundaries = np.array([epoch.sample for epoch in epochs], dtype=np.int64)
    millisecond = np.searchsorted(boundaries, trigger, side="right") - 1

    record = Record(channel=channel, slot=job.slot)
    offset = 0
    tag_offset = 0
    energy = None
    windows_done = 0
    valid_windows = 0
    in_window = False
    m = 0
    for index in range(load, len(epochs) - 1):
        epoch = epochs[index]
        closing = epochs[index + 1]
        # Time not valid at the epoch that closes this millisecond, or at the one that opened it
        if not epoch.time_valid or not closing.time_valid:
            record.time_invalid = True
            record.no_result = True
            record.time_tag = 0
            record.open_fields = ["void"]
            return _finish(record, None, valid_windows, bias_table, job, 0)
        if not in_window:
            if not window_start(epoch.count):
                continue
            in_window = True
            window_first = index
            window_size = window_length(epoch.count)
            window_time_mark = epoch.count >= TIME_MARK_START
            window_void = False
            coherent_i = None
            coherent_q = None
        position = index - window_first
        selected = np.nonzero(millisecond == index)[0]
        samples = len(selected)
        valid = VALID_MIN <= samples <= VALID_MAX and not epoch.cut
        if trace is not None:
            trace.append((channel, epoch.count, samples, valid))
        if not valid:
            window_void = True
        elif not window_void:
            used = selected[:CORRELATED_MAX]
            dump_i, dump_q = correlate(value_i[used], value_q[used], (job.code_start + offset) % 1022, m,
                                       job.bin_step)
            if window_time_mark and TIME_MARK[(epoch.count - TIME_MARK_START) // 10] == "1":
                dump_i, dump_q = -dump_i, -dump_q
            dump_i >>= 2
            dump_q >>= 2
            if coherent_i is None:
                coherent_i, coherent_q = dump_i, dump_q
            else:
                coherent_i = np.clip(coherent_i + dump_i, -32768, 32767)
                coherent_q = np.clip(coherent_q + dump_q, -32768, 32767)
        m += 1
        ms_offset = offset
        # Every valid millisecond moves the offset on, inside a voided window too
        if valid:
            offset = code_offset_after(offset, samples)
        if position == window_size - 1:
            in_window = False
            windows_done += 1
            record.time_tag = epoch.count
            tag_offset = ms_offset
            if window_void:
                record.void = True
            else:
                window_energy = (coherent_i * coherent_i + coherent_q * coherent_q) >> job.shift
                if energy is None:
                    energy = window_energy
                else:
                    energy = np.minimum(energy + window_energy, ENERGY_MAX)
                valid_windows += 1
            if windows_done == job.windows:
                return _finish(record, energy, valid_windows, bias_table, job, tag_offset)
    return None


def _finish(record, energy, valid_windows, bias_table, job, tag_offset):
    if energy is None or valid_windows == 0:
        record.no_result = True
        return record
    record.energies = energy
    flat = [int(value) for value in energy.reshape(-1)]
    best = max(range(256), key=lambda index: (flat[index], -index))
    record.bin = best // 64
    hypothesis = best % 64
    record.largest = flat[best]
    record.second = max(flat[index] for index in range(256) if index != best)
    record.noise = sum(flat)
    raw = 4 * ((job.code_start + hypothesis + tag_offset) % 1022)
    record.phase = apply_bias(raw, record.slot, bias_table)
    return record
