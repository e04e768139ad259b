# ============================================================================
# case_builder.py  bench programs, stimulus tables and expected records
# ============================================================================

import itertools
import os
from dataclasses import dataclass, field

import numpy as np

import acq_model as model
import stimulus

CLK_PS = 7843
SMP_PS = 61094
FIRST_SLOT = 1200
MS_SLOTS = 16380
GAP_BEFORE = 6
GAP_AFTER = 6
EARLY_CYCLES = 32768
LATE_CYCLES = 128775
AXI_OP_CYCLES = 24
MAGIC = 0x41435154

# Register offsets
ID, CTRL, STATUS, ERROR, TIME, JOB, LEVELS, QUANT = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C
BIAS0 = 0x040
ID_VALUE = 0x41435131


def pass_counter(cluster):
    return 0x080 + 0x10 * cluster


def chms_counter(cluster):
    return 0x084 + 0x10 * cluster


def tail_counter(cluster):
    return 0x088 + 0x10 * cluster


# Bench operations
OP_WAIT_EPOCH = 0x01
OP_WAIT_CYCLES = 0x02
OP_WRITE = 0x03
OP_READ = 0x04
OP_WAIT_RECORDS = 0x05
OP_READY_MODE = 0x06
OP_RESET = 0x07
OP_RESET_ACCESS = 0x08
OP_FIGURES = 0x09
OP_COUNTING = 0x0A
OP_CHECK_ORDER = 0x0B
OP_CROSS_CORE = 0x0C
OP_CROSS_AXI = 0x0D
OP_RACE = 0x0E
OP_LABEL = 0x0F
OP_END = 0x10
OP_READ_RANGE = 0x11
OP_MARK = 0x12
OP_PLACE_EPOCH = 0x13
OP_TIME_AT_EPOCH = 0x14
OP_HANDSHAKE_RESET = 0x15
OP_RECORD_RESET = 0x16
OP_REQUEST_RESET = 0x17
OP_OFFER_RESET = 0x18

# Slot events
EV_EPOCH = 1
EV_INVALID = 2
EV_STOP = 3
EV_STOP_EPOCH = 4
EV_RESET = 5
EV_CLOCK_STOP = 6

RESET_CORE = 1
RESET_AXI = 2
RESET_SMP = 4

OKAY = 0
SLVERR = 2


@dataclass
class PendingJob:
    job: model.Job
    channel: int
    load_pulse: int        # epoch pulse at which the channelizer loads it
    label: str


@dataclass
class Case:
    name: str
    description: str
    satellites: list = field(default_factory=list)
    noise_amplitude: int = 256
    noise_seed: int = 1
    random_start: bool = False
    power_on_ps: tuple = (800_000, 813_000, 842_000)
    test_mode_power_on: bool = False

    def __post_init__(self):
        self.program = []
        self.events = []
        self.epoch_slots = []       # slot of every epoch pulse, in order
        self.epoch_stop_ps = []     # for pulses fired while the sample clock stops
        self.stop_spans = []        # (slot, ps) of each sample clock stop
        self.clock_stops = []       # (slot, ps) of each core clock stop
        self.invalid = set()
        self.uncertain = []         # sent slots that the design may take or drop
        self.dropped = []           # sent slots that the design must drop
        self.jobs = []
        self.time_writes = []       # (pulse after which it is written, value)
        self.core_resets = []       # pulse after which a core reset happens
        self.cut_slots = []         # sample resets with samples flowing
        self.threshold = 64
        self.bias = [0] * 14
        self.position = 0           # pulse that the program last waited for
        self.position_cycles = 0
        self.busy_until = {}        # channel -> pulse after which it is free again
        self.placed_cycles = 0      # program time after the last pulse of the stream

    # ------------------------------------------------------------------
    # Epoch schedule
    # ------------------------------------------------------------------
    def epochs(self, count, slots=MS_SLOTS, start=None):
        for _ in range(count):
            if not self.epoch_slots:
                slot = FIRST_SLOT if start is None else start
            else:
                slot = self.epoch_slots[-1] + slots
            self.epoch_slots.append(slot)
            self.epoch_stop_ps.append(None)
            self.invalidate(slot - GAP_BEFORE, GAP_BEFORE + GAP_AFTER)

    def epoch_at(self, slot):
        assert slot > self.epoch_slots[-1]
        self.epoch_slots.append(slot)
        self.epoch_stop_ps.append(None)
        self.invalidate(slot - GAP_BEFORE, GAP_BEFORE + GAP_AFTER)

    def pulses_before(self, slot):
        return sum(1 for epoch_slot in self.epoch_slots if epoch_slot < slot)

    def stop_clock(self, after_slot, duration_ps, epoch_offsets_ps):
        """Sample clock held low after a slot; epochs fired from the bench meanwhile."""
        self.stop_spans.append((after_slot, duration_ps))
        for offset in epoch_offsets_ps:
            self.epoch_slots.append(after_slot)
            self.epoch_stop_ps.append(offset)

    def stop_core_clock(self, slot, duration_ps):
        """clk and axi_clk held low from the sample edge of a slot."""
        self.events.append((slot, EV_CLOCK_STOP, duration_ps, 0, 0))
        self.clock_stops.append((self.slot_ps(slot), duration_ps))

    def stopped_core_ps(self, start_ps, end_ps):
        return sum(max(0, min(end_ps, begin + duration) - max(start_ps, begin))
                   for begin, duration in self.clock_stops)

    def invalidate(self, first, count):
        for slot in range(first, first + count):
            self.invalid.add(slot)

    def sent_before(self, slot):
        """Samples sent before a slot, for aiming a search at a satellite."""
        first = FIRST_SLOT - 200
        return max(0, slot - first - sum(1 for invalid in self.invalid if first <= invalid < slot))

    def pulse_sample(self, pulse):
        return self.sent_before(self.epoch_slots[pulse - 1])

    def slot_ps(self, slot, offset_ps=0):
        time = slot * SMP_PS
        for stop_slot, duration in self.stop_spans:
            if stop_slot < slot:
                time += duration
        return time + offset_ps

    def pulse_ps(self, pulse):
        index = pulse - 1
        slot = self.epoch_slots[index]
        extra = self.epoch_stop_ps[index]
        if extra is None:
            return self.slot_ps(slot)
        base = self.slot_ps(slot) + SMP_PS
        return base + extra

    # ------------------------------------------------------------------
    # Program
    # ------------------------------------------------------------------
    def emit(self, *words):
        self.program.extend(word & 0xFFFFFFFF for word in words)

    def label(self, text):
        data = text.encode()[:60]
        data += b" " * (-len(data) % 4)
        words = [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]
        self.emit((OP_LABEL << 24) | len(words), *words)

    def wait_epoch(self, pulse, cycles=0):
        assert pulse >= self.position
        self.emit((OP_WAIT_EPOCH << 24) | pulse)
        if pulse > self.position:
            self.position = pulse
            self.position_cycles = 0
        if cycles:
            self.wait_cycles(cycles)

    def wait_cycles(self, cycles):
        self.emit((OP_WAIT_CYCLES << 24) | cycles)
        self.position_cycles += cycles
        self._check_position()

    def _advance(self, cycles):
        self.position_cycles += cycles
        self._check_position()

    def _check_position(self):
        if self.position == 0 or self.position >= len(self.epoch_slots):
            return
        length = (self.pulse_ps(self.position + 1) - self.pulse_ps(self.position)) / CLK_PS
        assert self.position_cycles < length - 3000, (self.name, self.position, self.position_cycles)

    def write(self, address, data, strobe=0xF, response=None):
        if response is None:
            response = OKAY if strobe == 0xF else SLVERR
        self.emit((OP_WRITE << 24) | address, data, (strobe << 4) | response)
        self._advance(AXI_OP_CYCLES)
        if strobe != 0xF:
            return
        if address == TIME:
            self.time_writes.append((self.position, data & 0x7FF))
        elif address == QUANT:
            assert not self._running(), "threshold written while a job runs"
            self.threshold = data & 0x7FF
        elif BIAS0 <= address < BIAS0 + 56 and address % 4 == 0:
            self.bias[(address - BIAS0) // 4] = data & 0xFF

    def read(self, address, expect, mask=0xFFFFFFFF, response=OKAY):
        self.emit((OP_READ << 24) | address, expect, mask, response)
        self._advance(AXI_OP_CYCLES)

    def read_range(self, address, low, width, minimum, maximum):
        self.emit((OP_READ_RANGE << 24) | address, (low << 8) | width, minimum, maximum)
        self._advance(AXI_OP_CYCLES)

    def mark(self, end):
        """Prints the start or end of the sustained stretch, for the power window."""
        self.emit((OP_MARK << 24) | int(end))

    def ready_mode(self, mode):
        self.emit((OP_READY_MODE << 24) | mode)

    def wait_records(self, total, deadline_pulse):
        self.emit((OP_WAIT_RECORDS << 24) | total, deadline_pulse)
        self._advance(12000)

    def reset(self, mask, length_ps):
        self.emit((OP_RESET << 24) | mask, length_ps)
        self._advance(length_ps // CLK_PS + 40)
        if mask & RESET_CORE:
            self._core_reset()

    def reset_access(self, mask, length_ps, address, expect, expect_mask=0xFFFFFFFF):
        self.emit((OP_RESET_ACCESS << 24) | mask, length_ps, address, expect, expect_mask)
        self._advance(length_ps // CLK_PS + 60)
        if mask & RESET_CORE:
            self._core_reset()

    def _core_reset(self):
        self.core_resets.append(self.position)
        self.jobs = [job for job in self.jobs if self._finished_before_reset(job)]
        self.threshold = 64
        self.bias = [0] * 14
        self.busy_until = {}

    def _finished_before_reset(self, job):
        return getattr(job, "record_pulse", None) is not None and job.record_pulse <= self.position

    def figures(self, chms=None):
        values = chms if chms is not None else [0xFFFFFFFF] * 4
        self.emit(OP_FIGURES << 24, *values)
        self._advance(12 * AXI_OP_CYCLES)

    def counting(self):
        self.emit(OP_COUNTING << 24)
        self._advance(6 * AXI_OP_CYCLES)

    def check_order(self, count):
        self.emit((OP_CHECK_ORDER << 24) | count)

    def cross_core(self, offset, read=False):
        self.emit((OP_CROSS_CORE << 24) | (int(read) << 8) | offset)
        self._advance(400)
        self._core_reset()

    def cross_axi(self, offset, kind):
        """kind 0: JOB write, 1: read of ID, 2: write of BIAS13."""
        self.emit((OP_CROSS_AXI << 24) | (kind << 8) | offset)
        self._advance(200)

    def handshake_reset(self, offset_ps, length_ps, read=False):
        """Core reset offset_ps before the axi_clk edge that completes a QUANT transfer's handshake."""
        self.emit((OP_HANDSHAKE_RESET << 24) | (int(read) << 16) | offset_ps, length_ps)
        self._advance(length_ps // CLK_PS + 200)
        self._core_reset()

    def offer_reset(self, offer, phase, length_cycles, read=False):
        """Core reset falling in clk cycle `phase` (0 or 1) of an axi_clk cycle, with a QUANT transfer
        offered at axi_clk edge `offer`, 0 being the last edge before the fall."""
        assert -128 <= offer < 128 and phase in (0, 1)
        self.emit((OP_OFFER_RESET << 24) | (int(read) << 16) | (phase << 8) | (offer & 0xFF), length_cycles)
        self._advance(length_cycles + 120)
        self._core_reset()

    def record_reset(self, offset_ps, length_ps, address, expect, expect_mask=0xFFFFFFFF):
        """Core reset offset_ps before the first clk edge at which trk_peak_ready is high under a record
        on offer, then a read in the first axi_clk cycle after the release."""
        self.emit((OP_RECORD_RESET << 24) | offset_ps, length_ps, address, expect, expect_mask)
        self._advance(length_ps // CLK_PS + 60)
        self._core_reset()

    def request_reset(self, offset_ps, address, data, length_ps):
        """AXI reset offset_ps before the clk edge at which the register file starts a write."""
        assert address in (JOB, QUANT)
        self.emit((OP_REQUEST_RESET << 24) | offset_ps, address, data, length_ps)
        self._advance(length_ps // CLK_PS + 300)

    def race(self, address, data):
        self.emit((OP_RACE << 24) | address, data)
        self._advance(2 * AXI_OP_CYCLES)
        if address == QUANT:
            self.threshold = data & 0x7FF

    def place_epoch(self, cycles, kept=True):
        """Epoch strobe from the program, `cycles` clk cycles after the last one kept.

        Only after the stream's last epoch and with no job running, since the
        model's epoch schedule does not hold it."""
        assert self.position == len(self.epoch_slots) and not self._running()
        self.emit((OP_PLACE_EPOCH << 24) | cycles, int(kept))
        if kept:
            self.placed_cycles += cycles

    def time_at_epoch(self, cycles, offset, value, kept=True, loose=False):
        """TIME write whose handshake comes `offset` clk cycles before an epoch placed as by place_epoch.

        A loose epoch may come one cycle later, so that the handshake falls on an axi_clk edge."""
        assert self.position == len(self.epoch_slots) and not self._running()
        self.emit((OP_TIME_AT_EPOCH << 24) | cycles, value, (int(loose) << 16) | (int(kept) << 8) | (offset & 0xFF))
        self._advance(AXI_OP_CYCLES)
        self.time_writes.append((self.position, value & 0x7FF))
        if kept:
            self.placed_cycles += cycles + int(loose)

    def end(self):
        self.emit(OP_END << 24)

    # ------------------------------------------------------------------
    # Slot events
    # ------------------------------------------------------------------
    def slot_reset(self, slot, mask, delay_ps, length_ps):
        self.events.append((slot, EV_RESET, delay_ps, length_ps, mask))
        if mask & RESET_CORE:
            assert not self.jobs or all(getattr(job, "record_pulse", None) is not None for job in self.jobs)
            self.core_resets.append(self.pulses_before(slot))

    def sample_cut(self, slot, delay_ps, length_ps):
        """Sample reset while samples flow: the millisecond that it falls in is invalid on every channel.

        The samples that it drops are not counted out, since that millisecond is invalid whatever
        its count, and every other one is counted from its own epochs."""
        self.events.append((slot, EV_RESET, delay_ps, length_ps, RESET_SMP))
        self.cut_slots.append(slot)

    # ------------------------------------------------------------------
    # Jobs
    # ------------------------------------------------------------------
    def _running(self):
        return any(job.load_pulse <= self.position + 1 and
                   (getattr(job, "record_pulse", None) is None or job.record_pulse > self.position)
                   for job in self.jobs)

    def push_jobs(self, jobs, label):
        """Jobs written in the current millisecond, dealt in it and loaded at the next pulse."""
        free = [channel for channel in range(16) if self.busy_until.get(channel, 0) <= self.position]
        assert len(jobs) <= len(free), "more jobs than free channels"
        for index, job in enumerate(jobs):
            self.write(JOB, job.word0)
            self.write(JOB, job.word1)
            self.write(JOB, job.word2)
            channel = free[index]
            pending = PendingJob(job, channel, self.position + 1, f"{label}.{index}")
            # The threshold and bias in force while the job runs
            pending.threshold = self.threshold
            pending.bias = list(self.bias)
            self.jobs.append(pending)
            self.busy_until[channel] = 1 << 30
        return self.jobs[-len(jobs):]

    def job_done(self, pending, record_pulse):
        pending.record_pulse = record_pulse
        self.busy_until[pending.channel] = record_pulse

    # ------------------------------------------------------------------
    # Model
    # ------------------------------------------------------------------
    def total_slots(self):
        return max(self.epoch_slots) + 4000

    def forwarded_epochs(self, samples_before):
        """Forwarded epochs with their counts, from the pulses and the host's writes."""
        forwarded = []
        count = 0
        time_valid = False
        pending = None
        writes = sorted(self.time_writes)
        resets = sorted(self.core_resets)
        last_ps = None
        pulse_of = []
        for index in range(len(self.epoch_slots)):
            pulse = index + 1
            time_ps = self.pulse_ps(pulse)
            missed = False
            for reset_pulse in list(resets):
                if reset_pulse < pulse:
                    count = 0
                    time_valid = False
                    pending = None
                    last_ps = None
                    resets.remove(reset_pulse)
            for write in list(writes):
                if write[0] < pulse:
                    pending = write[1] % model.STRING_MS if write[1] >= model.STRING_MS else write[1]
                    writes.remove(write)
            if last_ps is not None:
                gap = (time_ps - last_ps - self.stopped_core_ps(last_ps, time_ps)) / CLK_PS
                if gap < EARLY_CYCLES:
                    continue
                if gap >= LATE_CYCLES:
                    time_valid = False
                    missed = True
            if pending is not None:
                count = pending
                time_valid = True
                pending = None
            else:
                count = (count + 1) % model.STRING_MS
            last_ps = time_ps
            # The first epoch after missing ones ends every running job, even where it takes a written time
            forwarded.append(model.Epoch(samples_before[index], count, time_valid and not missed))
            pulse_of.append(pulse)
        for place, pulse in enumerate(pulse_of):
            first = self.epoch_slots[pulse - 1]
            last = self.epoch_slots[pulse_of[place + 1] - 1] if place + 1 < len(pulse_of) else None
            forwarded[place].cut = any(first <= slot and (last is None or slot < last) for slot in self.cut_slots)
        return forwarded, pulse_of

    def short_intervals(self):
        """Pulses closer to the one before than the early bound, for review."""
        close = []
        for pulse in range(2, len(self.epoch_slots) + 1):
            cycles = (self.pulse_ps(pulse) - self.pulse_ps(pulse - 1)) / CLK_PS
            if cycles < EARLY_CYCLES:
                close.append((pulse, int(cycles)))
        return close

    def _valid_slots(self):
        slots = self.total_slots()
        valid = np.zeros(slots, dtype=bool)
        valid[FIRST_SLOT - 200:] = True
        for slot in self.invalid:
            if 0 <= slot < slots:
                valid[slot] = False
        for slot in self.uncertain + self.dropped:
            valid[slot] = True
        return valid

    def _epoch_samples(self, chosen):
        before = []
        for index, slot in enumerate(self.epoch_slots):
            limit = slot + 1 if self.epoch_stop_ps[index] is not None else slot
            before.append(int(np.searchsorted(chosen, limit)))
        return before

    def output_counts(self, extra_dropped=(), extra_kept=()):
        """Decimated samples of each job per millisecond count, with the fate of some slots changed.

        Uncertain slots are taken as dropped."""
        sent = np.nonzero(self._valid_slots())[0]
        dropped = (set(self.dropped) | set(self.uncertain) | set(extra_dropped)) - set(extra_kept)
        chosen = sent[np.array([int(slot) not in dropped for slot in sent])]
        epochs, pulse_of = self.forwarded_epochs(self._epoch_samples(chosen))
        pulse_index = {pulse: place for place, pulse in enumerate(pulse_of)}
        boundaries = np.array([epoch.sample for epoch in epochs], dtype=np.int64)
        counts = {}
        for pending in self.jobs:
            load = pulse_index[pending.load_pulse]
            first = epochs[load].sample
            silent = np.zeros(len(chosen) - first, dtype=np.int64)
            _, _, trigger = model.channelize(silent, silent, pending.job, 0)
            millisecond = np.searchsorted(boundaries, trigger + first, side="right") - 1
            counts[pending.label] = {epochs[index].count: int(np.sum(millisecond == index))
                                     for index in range(load, len(epochs) - 1)}
        return counts

    def model_records(self):
        """Expected (value, mask) alternatives of every job, by label."""
        sent = np.nonzero(self._valid_slots())[0]
        in_i, in_q = stimulus.generate(self.satellites, self.noise_amplitude, self.noise_seed, len(sent))
        return {pending.label: alternatives for pending, alternatives, _ in self._expected(sent, in_i, in_q)}

    def build(self, directory):
        valid = self._valid_slots()
        sent = np.nonzero(valid)[0]
        in_i, in_q = stimulus.generate(self.satellites, self.noise_amplitude, self.noise_seed, len(sent))
        records = self._expected(sent, in_i, in_q)
        checks = self._checks(sent, in_i, in_q)
        self._write(directory, valid, records, checks)
        return records

    def _expected(self, sent, in_i, in_q):
        uncertain = sorted(self.uncertain)
        position = {int(slot): index for index, slot in enumerate(sent)}
        results = {}
        for variant in itertools.product([False, True], repeat=len(uncertain)):
            keep = np.ones(len(sent), dtype=bool)
            for slot in self.dropped:
                keep[position[slot]] = False
            for slot, kept in zip(uncertain, variant):
                keep[position[slot]] = kept
            chosen = sent[keep]
            epochs, pulse_of = self.forwarded_epochs(self._epoch_samples(chosen))
            pulse_index = {pulse: place for place, pulse in enumerate(pulse_of)}
            sample_i = in_i[keep]
            sample_q = in_q[keep]
            for pending in self.jobs:
                load = pulse_index[pending.load_pulse]
                record = model.run_job(pending.job, pending.channel, load, epochs, sample_i, sample_q,
                                       pending.threshold, pending.bias)
                assert record is not None, f"{self.name}: job {pending.label} does not end"
                results.setdefault(pending.label, []).append(record)
        expected = []
        for pending in self.jobs:
            alternatives = []
            for record in results[pending.label]:
                key = (record.value(), record.mask())
                if key not in alternatives:
                    alternatives.append(key)
            expected.append((pending, alternatives, results[pending.label][0]))
        return expected

    def _checks(self, sent, in_i, in_q):
        data = stimulus.sample_byte(in_i, in_q).astype(np.int64)
        weight = (data + 1) * (sent & 0xFFFF)
        checks = []
        previous = -1
        for slot in self.epoch_slots:
            first = np.searchsorted(sent, previous, side="right")
            last = np.searchsorted(sent, slot, side="right")
            checks.append((int(last - first), int(np.sum(weight[first:last]) & 0xFFFFFFFF)))
            previous = slot
        return checks

    def _write(self, directory, valid, records, checks):
        os.makedirs(directory, exist_ok=True)
        events = []
        for index, slot in enumerate(self.epoch_slots):
            if self.epoch_stop_ps[index] is None:
                events.append((slot, EV_EPOCH, 0, 0, 0))
        for slot, duration in self.stop_spans:
            events.append((slot, EV_STOP, duration, 0, 0))
        for index, slot in enumerate(self.epoch_slots):
            if self.epoch_stop_ps[index] is not None:
                events.append((slot, EV_STOP_EPOCH, self.epoch_stop_ps[index], 0, 0))
        events.extend(self.events)
        # Invalid slots as ranges
        ordered = sorted(slot for slot in range(len(valid)) if not valid[slot] and slot >= FIRST_SLOT - 200)
        ranges = []
        for slot in ordered:
            if ranges and ranges[-1][0] + ranges[-1][1] == slot:
                ranges[-1][1] += 1
            else:
                ranges.append([slot, 1])
        for first, count in ranges:
            events.append((first, EV_INVALID, count, 0, 0))
        order = {EV_INVALID: 0, EV_EPOCH: 1, EV_RESET: 2, EV_CLOCK_STOP: 3, EV_STOP: 4, EV_STOP_EPOCH: 5}
        events.sort(key=lambda event: (event[0], order[event[1]], event[2]))

        words = []
        expected_words = []
        for pending, alternatives, _ in records:
            for position, (value, mask) in enumerate(alternatives):
                more = 1 if position < len(alternatives) - 1 else 0
                expected_words += [pending.channel | (more << 8), value >> 32, value & 0xFFFFFFFF,
                                   mask >> 32, mask & 0xFFFFFFFF]
        header = [
            MAGIC, len(self.satellites), self.noise_amplitude, self.noise_seed,
            FIRST_SLOT - 200, len(events), len(self.program), len(expected_words) // 5,
            len(checks), int(self.random_start), self.sim_limit_us(), *self.power_on_ps,
            int(self.test_mode_power_on), 0,
        ]
        words += header
        for satellite in self.satellites:
            words += satellite.words()
        for event in events:
            words += [event[0], event[1], event[2] & 0xFFFFFFFF, event[3] & 0xFFFFFFFF, event[4]]
        words += self.program
        words += expected_words
        for count, checksum in checks:
            words += [count, checksum]
        with open(os.path.join(directory, "case.hex"), "w") as handle:
            handle.write(f"// {self.name}: {self.description}\n")
            for word in words:
                handle.write(f"{word & 0xFFFFFFFF:08x}\n")
        with open(os.path.join(directory, "README"), "w") as handle:
            handle.write(f"Generated by model/cases.py ({self.description}); "
                         f"regenerate with: python3 model/cases.py {self.name}\n")
        with open(os.path.join(directory, "records.txt"), "w") as handle:
            for pending, alternatives, record in records:
                fields = model.decode(record.value())
                text = " ".join(f"{name}={value}" for name, value in fields.items())
                handle.write(f"{pending.label:12s} ch{pending.channel:<2d} pulse {pending.load_pulse:<3d} "
                             f"{len(alternatives)} alt  {text}\n")

    def sim_limit_us(self):
        return int((self.pulse_ps(len(self.epoch_slots)) + self.placed_cycles * CLK_PS) / 1e6) + 400
