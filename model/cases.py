#!/usr/bin/env python3
# ============================================================================
# cases.py  bench cases generated from the reference model
# ============================================================================

import filecmp
import os
import shutil
import sys
import tempfile

import acq_model as model
from case_builder import (BIAS0, CTRL, EARLY_CYCLES, ERROR, ID, ID_VALUE, JOB, LATE_CYCLES, LEVELS, MS_SLOTS,
                          QUANT, RESET_AXI, RESET_CORE, RESET_SMP, SLVERR, SMP_PS, CLK_PS, STATUS, TIME, Case,
                          chms_counter, pass_counter, tail_counter)
from stimulus import Satellite

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HZ = (1 << 32) / 16_368_000
CODE_HZ = 2 * (1 << 32) / 16_368_000 * 511_000 / 1_602_000_000

RESET_MIN_CORE_PS = 4 * SMP_PS + 200
RESET_MIN_AXI_PS = 4 * 2 * CLK_PS + 200
RESET_MIN_SMP_PS = 4 * SMP_PS + 200

# STATUS after a core reset: JOBQ_EMPTY and PEAKQ_EMPTY
STATUS_IDLE = 0x14
STATUS_MASK = 0xFFFF003F


def satellite(slot, doppler_hz, chip, amplitude, period=0, code_doppler=None, data=True, carrier=0):
    if code_doppler is None:
        code_doppler = int(round(doppler_hz * CODE_HZ / 2))
    return Satellite(slot=slot, doppler=int(round(doppler_hz * HZ)), code_doppler=code_doppler, chip=chip,
                     chip_fraction=0x40000000, carrier=carrier, period=period, amplitude=amplitude, data=data)


def aimed_job(case, sat, load_pulse, hypothesis, windows=1, shift=0, doppler_error_hz=0.0, bin_step=25,
              slot=None, code_start=None):
    sample = case.pulse_sample(load_pulse)
    phase = sat.half_chip_at(sample)
    if code_start is None:
        code_start = int(round(phase - hypothesis)) % 1022
    doppler = int(round((sat.doppler / HZ + doppler_error_hz) * HZ))
    code_doppler = 2 * sat.code_doppler
    return model.job_words(sat.slot if slot is None else slot, windows, shift, code_start, doppler,
                           code_doppler, bin_step)


def place_code(case, sat, pulse, raw_phase):
    """Chip at slot 0 chosen so that the raw code phase at an epoch is near raw_phase (1/8 chip)."""
    sample = case.pulse_sample(pulse)
    advance = (sat.chip_fraction + sample * sat.chip_step()) / (1 << 32)
    sat.chip = int(round(raw_phase / 8 - advance)) % 511


def align_symbols(case, pulse, count):
    """Code periods numbered so that symbol edges fall in the millisecond with that count."""
    sample = case.pulse_sample(pulse)
    for sat in case.satellites:
        elapsed = (sat.chip * (1 << 32) + sat.chip_fraction + sample * sat.chip_step()) >> 32
        sat.period = (count - elapsed // 511) % model.STRING_MS


def setup(case, quant=None, bias=None, deal=True):
    case.label("setup")
    case.read(ID, ID_VALUE)
    if quant is not None:
        case.write(QUANT, quant)
    if bias is not None:
        for index, value in enumerate(bias):
            case.write(BIAS0 + 4 * index, value & 0xFF)
    if deal:
        case.write(CTRL, 1)


def aid_time(case, pulse, first_count):
    """Time written after `pulse` so that the millisecond starting at pulse + 2 has first_count."""
    case.wait_epoch(pulse, 300)
    case.write(TIME, (first_count - 1) % model.STRING_MS)


# ============================================================================
# Sustained workload: stale partial sums, full scale through a time-mark window,
# then stale energies under multi-window jobs
# ============================================================================

# Extra samples in the free milliseconds of the two windows after the time mark.
# The first window's extras keep every single-window channel at 1,021 to 1,023
# samples while the channel of code Doppler word -18,000 falls to 1,020 once,
# which voids only its first window. The second window's extras give 1,021 and
# 1,023 on the channels of +-18,000, so their code offset moves in both windows.
# Three long milliseconds in a row then carry a code start of 1,021 over the
# wrap to 0 and on to 2.
FIRST_WINDOW_EXTRA = {0: -15, 8: -7, 9: 0}
SECOND_WINDOW_EXTRA = [0, 17, 17, 17, 0, 0, 0, 0, -17, 0]
OFFSET_CODE_DOPPLER = 18_000


def workload():
    sats = [
        satellite(0, 0.0, 117, 56, code_doppler=0),
        satellite(-7, 1234.0, 37, 3),
        satellite(-3, -2210.0, 402, 2),
        satellite(2, 3020.0, 260, 3),
        satellite(5, -760.0, 499, 2),
        satellite(6, 95.0, 7, 1),
        satellite(3, -700.0, 190, 3, code_doppler=-OFFSET_CODE_DOPPLER // 2, data=False),
        satellite(1, 1500.0, 333, 8, code_doppler=OFFSET_CODE_DOPPLER // 2, data=False),
    ]
    sats[0].chip_fraction = 0
    slow, fast = sats[6], sats[7]
    case = Case("workload", "sustained load, full scale through a time-mark window, stale grids, multi-window jobs",
                satellites=sats, noise_amplitude=256, noise_seed=11)

    # Epochs: cut window, reset, time-mark window, two windows after it
    short_epochs(case, 3)
    cut_load = len(case.epoch_slots)
    case.epochs(1)
    long_reset = case.epoch_slots[-1] + 6000
    for slot in range(long_reset - 2, long_reset + 130):
        case.dropped.append(slot)
    case.slot_reset(long_reset, RESET_SMP, SMP_PS // 3, 100 * SMP_PS)
    case.epochs(1)
    short_epochs(case, 2)
    mark_load = len(case.epoch_slots)
    case.epochs(11)
    early_base = case.epoch_slots[-1]
    case.epoch_at(early_base + (10_100 * CLK_PS) // SMP_PS)
    case.epoch_at(early_base + MS_SLOTS + 12)
    case.epochs(18)
    mark_end = len(case.epoch_slots)
    case.epochs(1, slots=6500)
    wave_load = len(case.epoch_slots)
    case.epochs(1, slots=MS_SLOTS + FIRST_WINDOW_EXTRA[0])
    extra = gap_reset(case, case.epoch_slots[-1] + 5000, RESET_SMP, RESET_MIN_SMP_PS)
    case.epochs(1, slots=MS_SLOTS + extra)
    crossing = [0, 1, 2, 3, 4, 5]
    for offset in crossing:
        slot = case.epoch_slots[-1] + 4000
        case.invalidate(slot - 8, 8)
        case.uncertain.append(slot)
        case.slot_reset(slot, RESET_SMP, 100 + offset * CLK_PS, RESET_MIN_SMP_PS)
        case.invalidate(slot + 1, 26)
        case.epochs(1, slots=MS_SLOTS + 34)
    case.epochs(1, slots=MS_SLOTS + FIRST_WINDOW_EXTRA[8])
    case.epochs(1, slots=MS_SLOTS + FIRST_WINDOW_EXTRA[9])
    single_end = len(case.epoch_slots)
    for extra in SECOND_WINDOW_EXTRA:
        case.epochs(1, slots=MS_SLOTS + extra)
    wave_end = len(case.epoch_slots)
    case.epochs(1, slots=5000)
    align_symbols(case, mark_load, 1700)
    # Phases that the bias carries below zero and past 4,087
    place_code(case, sats[0], mark_load, 16)
    place_code(case, sats[2], mark_load, 4056)
    place_code(case, fast, wave_load, 120)

    bias = [-100, -3, 0, 17, 127, -128, 45, -45, 1, -1, 99, 64, -64, 23]
    setup(case, quant=0, bias=bias)
    aid_time(case, 1, 10)

    # Strong jobs cut by a core reset, after a sample reset in mid-traffic
    case.wait_epoch(2, 200)
    case.label("cut wave")
    case.push_jobs([aimed_job(case, sats[0], cut_load, 40, shift=0, bin_step=0) for index in range(16)], "cut")
    case.wait_epoch(cut_load + 1, 20000)
    case.read(ERROR, 0)
    case.wait_epoch(cut_load + 2, 20000)
    case.read(ERROR, 0x1, 0xF)
    case.label("core reset in mid-window")
    case.read(STATUS, 0xFFFF0001, 0xFFFF0001)
    case.cross_core(6, read=True)
    expect_reset_state(case)

    # Full-scale slot 0 on half the channels, the rest on weak slots, each over the cut's partial sums
    setup(case, quant=0, bias=bias)
    case.write(TIME, 1699)
    case.wait_epoch(mark_load - 1, 300)
    case.label("time-mark wave")
    case.read(STATUS, 0x1, 0x3)
    jobs = []
    for index in range(8):
        jobs.append(aimed_job(case, sats[0], mark_load, (9 * index + 2) % 64, shift=(0, 1, 3, 8)[index % 4],
                              bin_step=(0, 0, 7, 0, 25, 0, 3, 0)[index]))
    for index in range(8):
        sat = sats[1 + index % 5]
        jobs.append(aimed_job(case, sat, mark_load, (13 * index + 5) % 64, shift=index % 3,
                              doppler_error_hz=(index - 4) * 4.0, bin_step=4 + index))
    jobs[14] = model.job_words(-8, 1, 2, 1022, 1000, -20, 6)
    jobs[15] = model.job_words(7, 0, 0, 1023, -5000, 12, 1023)
    wave = case.push_jobs(jobs, "mark")
    case.wait_epoch(mark_load)
    case.mark(False)
    case.wait_cycles(3000)
    case.read(STATUS, 0xFFFF0005, 0xFFFF0007)
    case.read(LEVELS, 0, 0x01FF01FF)

    # Counters read while every cluster runs its passes
    case.wait_epoch(mark_load + 4, 2000)
    case.label("counting")
    case.counting()

    # Records held in the peak queue, then drained under random backpressure
    case.wait_epoch(mark_end - 1, 60000)
    case.ready_mode(2)
    case.wait_epoch(mark_end)
    case.mark(True)
    case.wait_cycles(30000)
    case.label("peak queue levels")
    case.read_range(LEVELS, 16, 9, 28, 32)
    case.read(STATUS, 0x00000005, 0xFFFF003F)
    case.ready_mode(1)
    case.wait_records(16, mark_end)
    case.check_order(16)
    case.ready_mode(0)
    for pending in wave:
        case.job_done(pending, mark_end)
    case.figures([120, 120, 120, 120])
    case.write(CTRL, 0x101)
    for cluster in range(4):
        case.read(pass_counter(cluster), 0)
        case.read(chms_counter(cluster), 0)
        case.read(tail_counter(cluster), 0)
    case.read(CTRL, 1)
    case.read(ERROR, 0x4)
    case.write(ERROR, 0x4)

    # On the channels that found slot 0: a job whose first window is voided, two whose code offset runs
    # over two windows, one from code start 0 across the code's wrap, and one with no valid window, whose
    # single window follows a two-window job on the same cluster. Weak jobs on the rest, through sample resets.
    case.label("weak and multi-window wave")
    case.write(QUANT, 64)
    case.write(TIME, 50)
    multi = case.push_jobs([
        aimed_job(case, slow, wave_load, 20, windows=2),
        aimed_job(case, fast, wave_load, 30, windows=2, shift=2, bin_step=20, code_start=0),
        aimed_job(case, fast, wave_load, 5, windows=2, shift=3, doppler_error_hz=30.0, bin_step=6),
        aimed_job(case, slow, wave_load, 50, windows=1),
    ], "multi")
    weak = case.push_jobs([aimed_job(case, sats[1 + index % 5], wave_load, 20 + index, shift=0, bin_step=20)
                           for index in range(4, 16)], "weak")
    case.wait_epoch(wave_load + 1, 2000)
    case.counting()
    case.wait_epoch(wave_load + 4, 3000)
    case.label("AXI reset alone in mid-traffic")
    case.reset_access(RESET_AXI, RESET_MIN_AXI_PS, QUANT, 64)
    case.read(CTRL, 1)
    case.read(BIAS0 + 4, bias[1] & 0xFF)
    case.label("single-window records")
    case.wait_epoch(single_end)
    case.wait_records(16 + 13, single_end)
    case.check_order(13)
    for pending in weak + multi[3:]:
        case.job_done(pending, single_end)
    case.read(ERROR, 0x1, 0xF)
    case.write(ERROR, 0x1)
    case.label("second window")
    case.wait_epoch(wave_end)
    case.wait_records(16 + 16, wave_end)
    for pending in multi[:3]:
        case.job_done(pending, wave_end)
    case.read(ERROR, 0)
    case.read(TIME, 70, 0x7FF)
    case.end()
    return case


# ============================================================================
# Register map and transfers
# ============================================================================

# Every reset pulse of the power-on ends before the first clock edge
TEST_MODE_POWER_ON_PS = (2000, 2000, 2000)

# A TIME write whose handshake falls at the clk edge where the bench drives
# trk_epoch is accepted one cycle before that epoch is forwarded, and the epoch
# still takes the pending time. Offsets of other writes count from this one.
TIME_MEETS_EPOCH = 0


def registers():
    case = Case("registers", "register map, reset values and SLVERR cases", satellites=[], noise_amplitude=256,
                power_on_ps=TEST_MODE_POWER_ON_PS, test_mode_power_on=True)
    case.epochs(2, slots=QUICK_MS, start=1500)
    case.label("reset values after a test-mode reset")
    reset_values(case)
    case.reset(RESET_CORE | RESET_AXI | RESET_SMP, RESET_MIN_CORE_PS)
    case.label("reset values")
    reset_values(case)

    case.label("fields")
    case.write(CTRL, 0xFFFFFEFE)
    case.read(CTRL, 0)
    case.write(CTRL, 0xFFFFFFFF)
    case.read(CTRL, 1)
    case.write(CTRL, 0)
    case.write(QUANT, 0xFFFFFFFF)
    case.read(QUANT, 0x7FF)
    case.write(QUANT, 0x155)
    case.read(QUANT, 0x155)
    for index in range(14):
        case.write(BIAS0 + 4 * index, 0xFFFFFF00 | (0x11 * index + 3))
    for index in range(14):
        case.read(BIAS0 + 4 * index, (0x11 * index + 3) & 0xFF)
    case.read(BIAS0 + 1, 3)
    case.read(QUANT + 3, 0x155)

    case.label("read-only and reserved")
    for address in (ID, STATUS, LEVELS, pass_counter(0), chms_counter(1), tail_counter(3)):
        case.write(address, 0x5A5A5A5A)
    case.read(ID, ID_VALUE)
    case.read(STATUS, STATUS_IDLE)
    case.read(LEVELS, 0)
    case.read(pass_counter(0), 0)
    for address in (0x020, 0x03C, 0x078, 0x07C, 0x08C, 0x0C0, 0x100, 0x400, 0xFFC):
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)
    case.read(QUANT, 0x155)
    case.read(CTRL, 0)

    case.label("partial strobes")
    for strobe in (0x0, 0x1, 0x7, 0x8, 0xE):
        case.write(QUANT, 0x0AA, strobe=strobe, response=SLVERR)
        case.write(BIAS0, 0x77, strobe=strobe, response=SLVERR)
    case.write(JOB, 0x12345678, strobe=0x3, response=SLVERR)
    case.read(QUANT, 0x155)
    case.read(BIAS0, 3)
    case.read(LEVELS, 0)

    case.label("write before read")
    case.race(QUANT, 0x321)
    case.race(BIAS0 + 8, 0x5C)
    case.race(QUANT, 64)

    case.label("job queue")
    for index in range(255):
        case.write(JOB, index)
    case.read(LEVELS, 255)
    case.read(STATUS, 0x00000000, 0x0000000C)
    case.write(JOB, 255)
    case.read(LEVELS, 256)
    case.read(STATUS, 0x00000008, 0x0000000C)
    case.read(ERROR, 0)
    case.write(JOB, 0xDEAD, response=SLVERR)
    case.read(LEVELS, 256)
    case.read(ERROR, 0x8)
    case.read(STATUS, 0x48, 0x4C)
    case.write(ERROR, 0x7)
    case.read(ERROR, 0x8)
    case.write(ERROR, 0x8)
    case.read(ERROR, 0)
    case.read(STATUS, 0x08, 0x4C)

    case.label("time")
    case.wait_epoch(1, 500)
    case.write(TIME, 1111)
    case.read(STATUS, 0x2, 0x43)
    case.read(ERROR, 0)
    case.label("time written over a pending time")
    case.write(TIME, 1234)
    case.read(ERROR, 0x10)
    case.read(STATUS, 0x42, 0x43)
    case.write(ERROR, 0x0F)
    case.write(ERROR, 0)
    case.read(ERROR, 0x10)
    case.write(ERROR, 0x10)
    case.read(ERROR, 0)
    case.read(STATUS, 0x2, 0x43)
    case.wait_epoch(2, 500)
    case.read(STATUS, 0x1, 0x43)
    case.read(TIME, 1234)
    case.label("time written after the epoch")
    case.write(TIME, 1235)
    case.read(ERROR, 0)
    case.read(STATUS, 0x3, 0x43)
    # An epoch forwarded in the cycle in which the write is accepted takes the pending time
    case.label("time accepted in the epoch's cycle")
    case.time_at_epoch(EARLY_CYCLES, TIME_MEETS_EPOCH - 1, 1998, loose=True)
    case.read(ERROR, 0)
    case.read(STATUS, 0x3, 0x43)
    case.read(TIME, 1235)

    case.label("clear")
    case.write(CTRL, 0x100)
    case.read(CTRL, 0)
    case.read(pass_counter(2), 0)
    case.read(ERROR, 0)

    # A dropped epoch takes no pending time
    case.label("time written at a dropped epoch")
    case.time_at_epoch(20_000, TIME_MEETS_EPOCH, 1999, kept=False, loose=True)
    case.read(ERROR, 0x14)
    case.read(TIME, 1235)
    case.write(ERROR, 0x14)
    case.read(ERROR, 0)

    # One cycle inside each bound of the epoch monitor, timed from the last forwarded epoch
    case.label("early bound")
    case.place_epoch(EARLY_CYCLES - 1, kept=False)
    case.read(ERROR, 0x4)
    case.read(STATUS, 0x40, 0x40)
    case.write(ERROR, 0x4)
    case.read(STATUS, 0, 0x40)
    case.read(TIME, 1235)
    case.label("reserved addresses")
    for address in reserved_addresses():
        case.write(address, 0xFFFFFFFF)
        case.read(address, 0)

    # The epochs at the late bound also carry the time count through its wrap.
    # The first one would have been late under the bound of 128,500 cycles.
    # The first comes a cycle after a TIME write is accepted and still takes the
    # pending 1,999. The second comes two cycles after its write, which has
    # replaced the pending time by then.
    case.label("late bound, time accepted a cycle before")
    case.time_at_epoch(128_501, TIME_MEETS_EPOCH, 1500)
    case.read(ERROR, 0)
    case.read(STATUS, 0x3, 0x43)
    case.read(TIME, 1999)
    case.label("late bound, time accepted two cycles before")
    case.time_at_epoch(LATE_CYCLES, TIME_MEETS_EPOCH + 1, 2047)
    case.read(ERROR, 0x10)
    case.read(STATUS, 0x41, 0x43)
    case.read(TIME, 47)
    case.write(ERROR, 0x10)
    case.read(ERROR, 0)
    case.label("late epoch")
    case.place_epoch(LATE_CYCLES + 1)
    case.read(ERROR, 0x2)
    case.read(STATUS, 0x40, 0x43)
    case.read(TIME, 48)
    case.write(ERROR, 0x2)
    case.read(ERROR, 0)
    case.read(STATUS, 0, 0x40)
    case.read(CTRL, 0)
    case.read(QUANT, 64)
    case.read(LEVELS, 256)
    for index in range(14):
        case.read(BIAS0 + 4 * index, 0x5C if index == 2 else (0x11 * index + 3) & 0xFF)
    case.end()
    return case


def late_bound():
    """An epoch exactly at the late bound and one a cycle past it, timed from the last epoch."""
    case = Case("late_bound", "epochs at the late bound and one cycle past it", satellites=[], noise_amplitude=256)
    case.epochs(3, slots=SHORT_MS, start=3000)
    case.label("time")
    case.wait_epoch(1, 500)
    case.write(TIME, 1234)
    case.wait_epoch(2, 500)
    case.read(STATUS, 0x1, 0x3)
    case.read(TIME, 1234)
    case.wait_epoch(3, 500)
    case.read(TIME, 1235)
    case.label("at the late bound")
    case.place_epoch(LATE_CYCLES)
    case.read(ERROR, 0)
    case.read(STATUS, 0x1, 0x3)
    case.read(TIME, 1236)
    case.label("one cycle past the late bound")
    case.place_epoch(LATE_CYCLES + 1)
    case.read(ERROR, 0x2)
    case.read(STATUS, 0x0, 0x3)
    case.read(TIME, 1237)
    case.write(ERROR, 0x2)
    case.read(ERROR, 0)
    case.end()
    return case


def reset_values(case):
    case.read(ID, ID_VALUE)
    case.read(CTRL, 0)
    case.read(STATUS, STATUS_IDLE)
    case.read(ERROR, 0)
    case.read(TIME, 0)
    case.read(LEVELS, 0)
    case.read(QUANT, 64)
    for index in range(14):
        case.read(BIAS0 + 4 * index, 0)
    for cluster in range(4):
        case.read(pass_counter(cluster), 0)
        case.read(chms_counter(cluster), 0)
        case.read(tail_counter(cluster), 0)


def reserved_addresses():
    mapped = {ID, CTRL, STATUS, ERROR, TIME, JOB, LEVELS, QUANT}
    mapped.update(BIAS0 + 4 * index for index in range(14))
    for cluster in range(4):
        mapped.update((pass_counter(cluster), chms_counter(cluster), tail_counter(cluster)))
    return [address for address in range(0, 0x1000, 4) if address not in mapped]


# ============================================================================
# Common waves
# ============================================================================

def standard_sats():
    return [
        satellite(-6, 1875.0, 300, 4),
        satellite(-2, -950.0, 12, 3),
        satellite(1, 410.0, 450, 5),
        satellite(4, -3100.0, 201, 2),
    ]


def sixteen_jobs(case, sats, pulse, windows=1, shift=2, seed=0):
    jobs = []
    for index in range(16):
        sat = sats[(index + seed) % len(sats)]
        jobs.append(aimed_job(case, sat, pulse, (11 * index + 5 * seed + 9) % 64, windows=windows,
                              shift=(shift + index) % 6, doppler_error_hz=((index + seed) % 7 - 3) * 9.0,
                              bin_step=18 + (index + seed) % 9))
    return jobs


# Extra slots of the two milliseconds with a core clock stop. They put the first
# millisecond's count at 1,021 with its last sample on the last input, and the
# second one's at 1,023 with its next sample on the next input, so one sample
# fewer through the FIFO at the first stop, or one more at the second, voids it.
CLOCK_STOP_EXTRA = (-19, 18)
STOP_SAMPLES = 12


def core_clock_stop(case, slot):
    """Core clock held while STOP_SAMPLES samples arrive: the FIFO keeps the first 8.

    The FIFO is empty when the clock stops and is read empty before the samples
    resume. Returns the slots that the millisecond loses."""
    depth = model.SAMPLE_FIFO_DEPTH
    case.invalidate(slot - 5, 6)
    first = slot + 1
    for index in range(depth, STOP_SAMPLES):
        case.dropped.append(first + index)
    case.stop_core_clock(slot, (STOP_SAMPLES + 1) * SMP_PS + SMP_PS // 2)
    case.invalidate(first + STOP_SAMPLES, 12)
    return 6 + STOP_SAMPLES - depth + 12


def check_stop_edges(case, stop_slots, counts, label):
    """The FIFO depth decides the validity of the milliseconds with a clock stop."""
    low_count, high_count = counts
    depth = model.SAMPLE_FIFO_DEPTH
    jobs = [pending.label for pending in case.jobs if pending.label.startswith(label)]
    exact = case.output_counts()
    fewer = case.output_counts(extra_dropped=[stop_slots[0] + depth])
    more = case.output_counts(extra_kept=[stop_slots[1] + depth + 1])
    for count, variant in ((low_count, fewer), (high_count, more)):
        assert all(model.VALID_MIN <= exact[job][count] <= model.VALID_MAX for job in jobs), count
        assert any(not model.VALID_MIN <= variant[job][count] <= model.VALID_MAX for job in jobs), count


def check_bin_step_top_bit(case, label):
    """Every job of the wave with bit 9 of its bin step set gives another record without it."""
    jobs = [pending for pending in case.jobs if pending.label.startswith(label) and pending.job.bin_step & 0x200]
    assert jobs
    expected = case.model_records()
    original = {pending.label: pending.job for pending in jobs}
    for pending in jobs:
        pending.job = model.Job(pending.job.word0, pending.job.word1, pending.job.word2 & ~0x200)
    cleared = case.model_records()
    for pending in jobs:
        pending.job = original[pending.label]
        for value, mask in expected[pending.label]:
            assert all((value ^ other) & mask & other_mask for other, other_mask in cleared[pending.label]), \
                pending.label


def with_windows(job, windows):
    return model.Job((job.word0 & ~(0xFF << 18)) | ((windows & 0xFF) << 18), job.word1, job.word2)


def expect_reset_state(case, time_count=0):
    case.read(CTRL, 0)
    case.read(STATUS, STATUS_IDLE, STATUS_MASK)
    case.read(ERROR, 0)
    case.read(TIME, time_count, 0x7FF)
    case.read(LEVELS, 0)
    case.read(QUANT, 64)
    case.read(BIAS0 + 4 * 3, 0)
    for cluster in range(4):
        case.read(pass_counter(cluster), 0)


def gap_reset(case, slot, mask, length_ps, after_sent=2, tail=20, margin=6):
    """Reset in a silent stretch of the stream, so that the samples stay exact.

    The `after_sent` samples sent in the first cycles after the release fall
    inside the synchronizer's two stages and must be dropped."""
    delay = SMP_PS // 4
    case.invalidate(slot - margin, margin + 1)
    case.slot_reset(slot, mask, delay, length_ps)
    release = slot + -(-(delay + length_ps) // SMP_PS)
    case.invalidate(slot + 1, release - slot - 1)
    for index in range(after_sent):
        case.dropped.append(release + index)
    case.invalidate(release + after_sent, tail)
    return release - slot + margin + after_sent + tail


SHORT_MS = 4500
# Shortest millisecond kept clear of the early bound (32,768 cycles) by about 700 cycles
QUICK_MS = 4300


def short_epochs(case, count, slots=SHORT_MS, start=None):
    """Epochs closer than a millisecond: every millisecond between them is invalid."""
    case.epochs(count, slots=slots, start=start)


def void_wave(case, pulse, label, seed=0, long_jobs=0):
    """Sixteen jobs over short, invalid milliseconds: checks every field but the energies.

    The first `long_jobs` take two windows."""
    jobs = [model.job_words((index + seed) % 14 - 7, 2 if index < long_jobs else 1, index % 8,
                            (97 * index + seed) % 1024, 1000 * index - 7000, 3 * index, 5 * index)
            for index in range(16)]
    return case.push_jobs(jobs, label)


# ============================================================================
# Stopped sample clock, late, early and missing epochs
# ============================================================================

# Bin steps with bit 9 set, and the bin that each job's satellite falls in
AIDED_BIN_STEPS = [(530, 3), (700, 0), (600, 2), (1023, 1)]
BIN_UNIT_HZ = 1_022_000 / (1 << 20)


def epoch_faults():
    low_extra, high_extra = CLOCK_STOP_EXTRA
    sats = standard_sats()
    steady = satellite(-4, 2450.0, 333, 6, data=False)
    case = Case("epoch_faults", "stopped sample clock, late, early and missing epochs, time aided again, "
                "bin steps of 512 and above", satellites=sats + [steady], noise_seed=53)
    short_epochs(case, 4)
    # Millisecond 21 and later 26 hold the core clock
    stops = [case.epoch_slots[-1] + 8000]
    lost = core_clock_stop(case, stops[-1])
    case.epochs(1, slots=MS_SLOTS + lost + low_extra)
    # Millisecond 22 stops the sample clock; the epoch of 23 is fired inside the stop
    stop_ms = len(case.epoch_slots)
    stop_slot = case.epoch_slots[-1] + 8000
    case.invalidate(stop_slot - 6, 6)
    case.stop_clock(stop_slot, 120_000_000, [20_000_000])
    # Millisecond 23 is left short, since it is invalid from the stop alone
    target_ps = case.pulse_ps(len(case.epoch_slots)) + SHORT_MS * SMP_PS
    slot = stop_slot + 1
    while case.slot_ps(slot) < target_ps:
        slot += 1
    case.invalidate(stop_slot + 1, 4)
    case.epoch_at(slot)
    # An early epoch 10,100 cycles into millisecond 24
    early_ms = len(case.epoch_slots)
    early = case.epoch_slots[-1] + (10_100 * CLK_PS) // SMP_PS
    case.epoch_at(early)
    case.epoch_at(case.epoch_slots[-2] + MS_SLOTS + 12)
    # Millisecond 25 ends late, below the EPOCH_LATE bound
    late_ms = len(case.epoch_slots)
    case.epochs(1, slots=MS_SLOTS + 60)
    stops.append(case.epoch_slots[-1] + 8000)
    lost = core_clock_stop(case, stops[-1])
    case.epochs(1, slots=MS_SLOTS + lost + high_extra)
    # Milliseconds 27 to 29 are left short, since no flag is read for them
    short_epochs(case, 3, slots=QUICK_MS)
    records_pulse = len(case.epoch_slots)
    short_epochs(case, 1, slots=QUICK_MS)
    load_pulse = len(case.epoch_slots)
    # Then an epoch that comes after the EPOCH_LATE bound, and one full window once time is aided again
    case.epochs(1, slots=16_700)
    short_epochs(case, 2, slots=QUICK_MS)
    aided_load = len(case.epoch_slots)
    case.epochs(10)
    aided_end = len(case.epoch_slots)
    align_symbols(case, 3, 20)

    setup(case, quant=64)
    aid_time(case, 1, 20)
    case.wait_epoch(2, 200)
    case.label("window with a stopped clock and a late epoch")
    # Cluster 0's jobs take two windows, so that clusters 1 to 3 alone offer the first batch
    # of records and cluster 1 leads it
    jobs = sixteen_jobs(case, sats, 3, seed=4)
    for index in range(4):
        jobs[index] = with_windows(jobs[index], 2)
    wave = case.push_jobs(jobs, "faults")
    # Millisecond 20 is short, so the flag is cleared before the stopped clock
    case.wait_epoch(4, 3000)
    case.read(ERROR, 0x1, 0x1)
    case.write(ERROR, 0x1)
    # Each flag read covers the millisecond that the epoch just waited for closed
    # The millisecond closed at pulse early_ms is read after the early pulse
    for pulse, expect in ((stop_ms, 0), (stop_ms + 1, 1), (early_ms + 1, 1), (early_ms + 2, 0), (late_ms + 1, 1),
                          (late_ms + 2, 0)):
        case.wait_epoch(pulse, 12000)
        case.read(ERROR, expect, 0x1)
        case.write(ERROR, 0x1)
    case.read(ERROR, 0x4, 0xE)
    case.write(ERROR, 0xF)
    case.wait_epoch(records_pulse)
    case.wait_records(12, records_pulse)
    case.check_order(12)
    for pending in wave[4:]:
        case.job_done(pending, records_pulse)
    case.label("invalid millisecond flag alone")
    case.read(ERROR, 0x1)
    case.read(STATUS, 0x41, 0x43)
    case.write(ERROR, 0x1)
    case.read(STATUS, 0x1, 0x43)

    # Cluster 0's jobs end here too, in their second window
    case.label("missing epoch")
    case.write(TIME, 40)
    missing = case.push_jobs(sixteen_jobs(case, sats, load_pulse, seed=5)[4:], "missing")
    case.wait_epoch(load_pulse + 1)
    case.wait_records(28, load_pulse + 1)
    case.check_order(16)
    for pending in wave[:4] + missing:
        case.job_done(pending, load_pulse + 1)
    case.read(ERROR, 0x2, 0x2)
    case.read(STATUS, 0x0, 0x3)

    # Time aided again. Jobs are written once TIME_VALID is set, since none is dealt before.
    case.label("window after time is aided again")
    case.write(TIME, 59)
    case.read(STATUS, 0x2, 0x3)
    case.wait_epoch(aided_load - 1, 2000)
    case.read(STATUS, 0x1, 0x3)
    # The last channel of each cluster gets a bin step with bit 9 set, aimed so that the
    # satellite falls in one of its bins
    jobs = sixteen_jobs(case, sats, aided_load, seed=6)
    for cluster, (bin_step, bin_index) in enumerate(AIDED_BIN_STEPS):
        offset_hz = (3 - 2 * bin_index) * bin_step * BIN_UNIT_HZ
        jobs[4 * cluster + 3] = aimed_job(case, steady, aided_load, 17 + 11 * cluster, shift=3,
                                          doppler_error_hz=offset_hz, bin_step=bin_step)
    aided = case.push_jobs(jobs, "aided")
    case.wait_epoch(aided_load, 12000)
    case.write(ERROR, 0xF)
    case.wait_epoch(aided_end)
    case.wait_records(44, aided_end)
    case.check_order(16)
    for pending in aided:
        case.job_done(pending, aided_end)
    case.read(ERROR, 0)
    case.read(TIME, 70, 0x7FF)
    case.end()
    check_stop_edges(case, stops, (21, 26), "faults")
    check_bin_step_top_bit(case, "aided")
    return case


# ============================================================================
# Sample resets inside a window, time written while epochs are missing
# ============================================================================

# Sample resets of minimum length with samples flowing, by millisecond count of
# the window, slots from its epoch (negative from the next one) and delay
SAMPLE_CUTS = [(12, 12, SMP_PS // 5), (14, 8190, SMP_PS // 2), (16, -20, 4 * SMP_PS // 5)]
# Lost at most by a reset of minimum length, against 16 for one decimated sample
CUT_LOSS = 14
FLAG_READ_CYCLES = 12_000
GAP_SLOTS = 17_300
GAP_TIME = 1230


def check_cut_counts(case, label, first_count, cuts):
    """Every millisecond of the window counts as valid, and a cut one still does with the reset's loss."""
    jobs = [pending.label for pending in case.jobs if pending.label.startswith(label)]
    exact = case.output_counts()
    for count in range(first_count, first_count + 10):
        assert all(model.VALID_MIN <= exact[job][count] <= model.VALID_MAX for job in jobs), count
    for count, slot in cuts:
        lossy = case.output_counts(extra_dropped=range(slot + 1, slot + 1 + CUT_LOSS))
        assert all(model.VALID_MIN <= lossy[job][count] <= model.VALID_MAX for job in jobs), count


def window_faults():
    sats = standard_sats()
    case = Case("window_faults", "sample resets inside a window, time written while epochs are missing",
                satellites=sats, noise_seed=59)
    case.epochs(1)
    short_epochs(case, 1, slots=QUICK_MS)
    load_pulse = len(case.epoch_slots)
    case.epochs(10)
    window_end = len(case.epoch_slots)
    cuts = []
    for count, offset, delay in SAMPLE_CUTS:
        opening = load_pulse + count - 10
        slot = case.epoch_slots[opening - 1] + offset if offset > 0 else case.epoch_slots[opening] + offset
        case.sample_cut(slot, delay, RESET_MIN_SMP_PS)
        cuts.append((count, slot))
    short_epochs(case, 2, slots=QUICK_MS)
    gap_load = window_end + 1
    case.epochs(1, slots=GAP_SLOTS)
    resumed = len(case.epoch_slots)
    short_epochs(case, 2, slots=QUICK_MS)

    # Window 10 to 19 with a sample reset near the start, in the middle and near the end of three milliseconds
    setup(case)
    case.write(TIME, 9)
    case.wait_epoch(1, 300)
    case.read(STATUS, 0x1, 0x3)
    case.label("sample resets inside a window")
    wave = case.push_jobs(sixteen_jobs(case, sats, load_pulse, seed=2), "cut")
    # A cut millisecond may be flagged before its epoch closes it, so no flag is read after an
    # epoch that a sample reset follows before the read
    cut_counts = {count for count, _ in cuts}
    read_slots = (FLAG_READ_CYCLES * CLK_PS) // SMP_PS
    for pulse in range(load_pulse + 1, window_end + 1):
        closed = pulse - load_pulse + 9
        epoch_slot = case.epoch_slots[pulse - 1]
        case.wait_epoch(pulse, FLAG_READ_CYCLES)
        if closed in cut_counts:
            case.label(f"sample reset in millisecond {closed}")
            case.read(ERROR, 0x1, 0xF)
            case.write(ERROR, 0x1)
        elif not any(epoch_slot <= slot <= epoch_slot + read_slots for _, slot in cuts):
            case.label(f"no sample reset in millisecond {closed}")
            case.read(ERROR, 0, 0xF)
    case.label("records of the window with sample resets")
    case.wait_records(16, window_end)
    case.check_order(16)
    for pending in wave:
        case.job_done(pending, window_end)

    # Jobs running when epochs stop, with TIME written after the late bound
    case.label("time written while epochs are missing")
    gap = case.push_jobs(sixteen_jobs(case, sats, gap_load, seed=3), "gap")
    case.wait_epoch(gap_load + 1, 12000)
    case.read(ERROR, 0x1, 0xF)
    case.write(ERROR, 0xF)
    case.wait_cycles(LATE_CYCLES + 1000 - case.position_cycles)
    case.read(STATUS, 0, 0x3)
    case.write(TIME, GAP_TIME)
    case.read(STATUS, 0x2, 0x3)
    case.read(ERROR, 0x2, 0xF)
    case.write(ERROR, 0xF)
    case.wait_epoch(resumed)
    case.wait_records(32, resumed)
    case.check_order(16)
    for pending in gap:
        case.job_done(pending, resumed)
    case.read(STATUS, 0x1, 0x3)
    case.read(TIME, GAP_TIME)
    case.read(ERROR, 0, 0xF)

    # A job dealt after the resumed epoch runs, so its first, short millisecond is flagged. It is
    # written word by word, because it still runs when the case ends.
    case.label("job dealt after missing epochs")
    job = model.job_words(1, 1, 2, 300, 0, 0, 20)
    for word in (job.word0, job.word1, job.word2):
        case.write(JOB, word)
    case.wait_cycles(200)
    case.read(STATUS, 0x00010015, 0xFFFF0017)
    case.wait_epoch(resumed + 2, 12000)
    case.read(ERROR, 0x1, 0xF)
    case.read(TIME, GAP_TIME + 2)
    case.end()
    check_cut_counts(case, "cut", 10, cuts)
    return case


# ============================================================================
# Minimum reset lengths from a random start state
# ============================================================================

def reset_min():
    case = Case("reset_min", "minimum reset lengths, alone and together, random start",
                satellites=standard_sats(), noise_seed=41, random_start=True,
                power_on_ps=(RESET_MIN_CORE_PS, RESET_MIN_AXI_PS, RESET_MIN_SMP_PS))
    short_epochs(case, 14, slots=QUICK_MS, start=2000)

    case.label("after the joint minimum reset")
    expect_reset_state(case)
    case.label("core reset alone")
    case.write(QUANT, 99)
    case.write(BIAS0, 7)
    case.write(CTRL, 1)
    case.write(JOB, 1)
    case.write(TIME, 5)
    case.write(TIME, 6)
    case.read(ERROR, 0x10)
    case.read(STATUS, 0x42, 0x43)
    case.reset_access(RESET_CORE, RESET_MIN_CORE_PS, ERROR, 0)
    case.read(STATUS, STATUS_IDLE, 0xFFFF007F)
    expect_reset_state(case)
    case.label("AXI reset alone")
    case.write(QUANT, 99)
    case.reset_access(RESET_AXI, RESET_MIN_AXI_PS, QUANT, 99)
    case.write(QUANT, 64)
    case.label("sample reset alone")
    case.reset_access(RESET_SMP, RESET_MIN_SMP_PS, ID, ID_VALUE)
    case.reset_access(RESET_CORE | RESET_AXI | RESET_SMP, RESET_MIN_CORE_PS, QUANT, 64)

    # Time is aided before the first epoch, so that the jobs start at millisecond 19,
    # the last one of a window, and wait for the window that starts at 20
    setup(case, bias=[1, 2, 3, 4, 5, 6, 7, -1, -2, -3, -4, -5, -6, -7])
    case.write(TIME, 18)
    case.read(STATUS, 0x2, 0x3)
    case.wait_epoch(1, 200)
    case.label("jobs after minimum resets")
    # Cluster 0's jobs take two windows, so cluster 1 leads the batch after the reset
    wave = void_wave(case, 2, "w", seed=3, long_jobs=4)
    case.wait_epoch(13)
    case.wait_records(12, 13)
    case.check_order(12)
    for pending in wave[4:]:
        case.job_done(pending, 13)
    case.read(ERROR, 0x1, 0xE)
    case.label("core reset with jobs running")
    case.reset(RESET_CORE, RESET_MIN_CORE_PS)
    expect_reset_state(case)
    case.end()
    return case


# ============================================================================
# Resets in each cycle of a transfer between clocks
# ============================================================================

HANDSHAKE_RESET_PS = (100, 500, 1000, 1500)
REQUEST_RESET_PS = (100, 250, 400)
RECORD_RESET_PS = 1000
OFFER_EDGES = range(-3, 4)
# rst_n is held for the shortest whole number of clk cycles that covers its minimum
# length, and one cycle more for odd offers, so that it rises in either clk cycle of
# an axi_clk cycle
OFFER_RESET_CYCLES = -(-RESET_MIN_CORE_PS // CLK_PS)


def reset_cross():
    case = Case("reset_cross", "resets in each cycle of a transfer between clocks",
                satellites=standard_sats(), noise_seed=43)
    # The crossings below end before the first epoch
    short_epochs(case, 1, start=3000)
    # Core resets in each clk cycle of a sample crossing
    base = case.epoch_slots[-1] + 300
    for offset in range(8):
        case.slot_reset(base + 250 * offset, RESET_CORE, 100 + offset * CLK_PS, RESET_MIN_CORE_PS)
    short_epochs(case, 3, slots=QUICK_MS)
    # The jobs end with the first epoch after the EPOCH_LATE bound
    case.epochs(1, slots=16_700)
    short_epochs(case, 1, slots=QUICK_MS)

    case.label("core reset in each cycle of a write")
    for offset in range(14):
        case.cross_core(offset)
    case.label("core reset in each cycle of a read")
    for offset in range(14):
        case.cross_core(offset, read=True)
    # Up to 1.5 ns before the edge, so that a master with 2 ns of board delay still sees ready
    case.label("core reset just before a write's handshake edge")
    for offset in HANDSHAKE_RESET_PS:
        case.handshake_reset(offset, RESET_MIN_CORE_PS)
    case.label("core reset just before a read's handshake edge")
    for offset in HANDSHAKE_RESET_PS:
        case.handshake_reset(offset, RESET_MIN_CORE_PS, read=True)
    # Offers from edge -3, answered just before the slave sees the reset, to edge 3
    case.label("core reset with a write offered around its fall")
    for phase in (0, 1):
        for offer in OFFER_EDGES:
            case.offer_reset(offer, phase, OFFER_RESET_CYCLES + offer % 2)
    case.label("core reset with a read offered around its fall")
    for phase in (0, 1):
        for offer in OFFER_EDGES:
            case.offer_reset(offer, phase, OFFER_RESET_CYCLES + offer % 2, read=True)
    case.label("AXI reset in each cycle of a read")
    for offset in range(12):
        case.cross_axi(offset, 1)
    case.label("AXI reset in each cycle of a write")
    for offset in range(12):
        case.cross_axi(offset, 2)
    case.label("AXI reset in each cycle of a JOB write")
    for offset in range(12):
        case.cross_axi(offset, 0)
    case.label("AXI reset just before the register file's edge")
    for offset in REQUEST_RESET_PS:
        case.request_reset(offset, JOB, 0x0004_0000, RESET_MIN_AXI_PS)
    case.request_reset(REQUEST_RESET_PS[1], QUANT, 0x2A5, RESET_MIN_AXI_PS)
    case.write(QUANT, 64)
    case.write(CTRL, 0)

    case.wait_epoch(2, 2000)
    case.label("after core resets on sample crossings")
    # The epoch after the resets has moved the count on from zero
    expect_reset_state(case, time_count=1)
    setup(case)
    aid_time(case, 2, 20)
    case.wait_epoch(3, 200)

    # Records waiting in the peak queue are lost with a core reset, and none comes out after it
    case.label("core reset with records queued")
    void_wave(case, 4, "lost", seed=9)
    case.wait_epoch(4, 2000)
    case.ready_mode(2)
    case.wait_epoch(5, 12000)
    case.read_range(LEVELS, 16, 9, 28, 32)
    case.read(STATUS, 0x00000004, 0xFFFF003F)
    case.label("core reset just before trk_peak_ready rises")
    case.record_reset(RECORD_RESET_PS, RESET_MIN_CORE_PS, LEVELS, 0)
    case.ready_mode(0)
    case.wait_cycles(3000)
    case.read(STATUS, STATUS_IDLE, STATUS_MASK)
    case.end()
    return case


CASES = {
    "workload": workload,
    "registers": registers,
    "epoch_faults": epoch_faults,
    "reset_min": reset_min,
    "reset_cross": reset_cross,
    "window_faults": window_faults,
    "late_bound": late_bound,
}


def main(arguments):
    check = "--check" in arguments
    names = [name for name in arguments if not name.startswith("--")] or list(CASES)
    target = tempfile.mkdtemp() if check else os.path.join(ROOT, "tests", "cases")
    stale = []
    for name in names:
        case = CASES[name]()
        directory = os.path.join(target, name)
        records = case.build(directory)
        print(f"{name}: {len(records)} records, {len(case.program)} program words")
        if check:
            for file_name in sorted(os.listdir(directory)):
                committed = os.path.join(ROOT, "tests", "cases", name, file_name)
                if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(directory, file_name),
                                                                    shallow=False):
                    stale.append(f"{name}/{file_name}")
    if check:
        shutil.rmtree(target)
        if stale:
            print("CASES STALE: " + " ".join(stale))
            sys.exit(1)
        print("CASES MATCH THE MODEL")


if __name__ == "__main__":
    main(sys.argv[1:])
