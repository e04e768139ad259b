#!/usr/bin/env python3
# ============================================================================
# test_model.py  reference model against the specification's own figures
# ============================================================================

import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import acq_model as model  # noqa: E402
import stimulus  # noqa: E402

failures = []


def check(name, condition):
    if not condition:
        failures.append(name)
        print(f"FAIL {name}")


# Mixer table from its defining formula
for index, (cos, sin) in enumerate(model.MIX_TABLE):
    angle = 2 * math.pi * index / 16
    check(f"table entry {index}", (cos, sin) == (round(7 * math.cos(angle)), round(7 * math.sin(angle))))

# Code: all-ones start read at stage 7 gives 111111100, and an m-sequence has 256 ones
check("code start", "".join(str(chip) for chip in model.CODE[:9]) == "111111100")
check("code balance", int(model.CODE.sum()) == 256)
check("replica period", len(model.REPLICA) == 1022 and model.REPLICA[0] == -1 and model.REPLICA[1] == -1)

# Slot steps
check("slot 0 step", model.slot_base(0) == 0)
check("slot 1 step", model.slot_base(1) == 147_600_141)
check("slot -7 step", model.slot_base(-7) == (1 << 32) - 1_033_200_985)
for slot in range(-8, 8):
    exact = Fraction(slot * 562_500 * (1 << 32), 16_368_000)
    check(f"slot {slot} step", model.slot_base(slot) == round(exact) % (1 << 32))

# Compression
check("zero", model.compress(0, 5) == 0)
check("zero and one share a code", model.compress(1, 5) == model.compress(0, 5))
check("padding", model.compress(5, 3) == (2 << 3) | 0b010)
check("truncation", model.compress(0b1011_0111, 3) == (7 << 3) | 0b011)
check("largest 32-bit", model.compress((1 << 32) - 1, 5) == (31 << 5) | 31)
check("largest 40-bit", model.compress((1 << 40) - 1, 3) == (39 << 3) | 7)

# Windows and the time mark
check("window at 1690", model.window_start(1690) and model.window_length(1690) == 10)
check("no window at 1695", not model.window_start(1695))
check("time-mark windows", model.window_start(1700) and model.window_start(1970) and not model.window_start(1710))
check("time-mark length", model.window_length(1730) == 30 and len(model.TIME_MARK) == 30)

# Rotation: a zero step never rotates, and a quarter turn per sample steps q by one
check("no rotation", np.all(model.rotation_quadrant(7, 1022, 0) == 0))
quarter = model.rotation_quadrant(0, 4, 1 << 18)
check("quarter steps", list(quarter) == [0, 1, 2, 3])

# A perfect 3-valued replica gives the full-scale dump at its own phase only
values = 3 * model.REPLICA[(100 + np.arange(1022)) % 1022]
dump_i, dump_q = model.correlate(values, np.ones(1022, dtype=np.int64), 90, 0, 0)
check("full-scale dump", dump_i[0, 10] == 3066 and dump_i[3, 10] == 3066)
check("full-scale elsewhere", abs(int(dump_i[0, 11])) < 3066 and abs(int(dump_i[0, 30])) < 3066)
check("dump shift", (3066 >> 2) * 30 < 32768 and (-3066 >> 2) == -767)

# Bias is applied modulo 4,088, and slots outside -7 to +6 get none
table = [0] * 14
table[0] = 0x80
check("bias wrap", model.apply_bias(10, -7, table) == (10 - 128) % 4088)
table[13] = 100
check("bias top", model.apply_bias(4000, 6, table) == 12)
check("no bias for slot 7", model.apply_bias(40, 7, table) == 40)
check("no bias for slot -8", model.apply_bias(40, -8, [5] * 14) == 40)

# Record fields round trip
record = model.Record(channel=13, slot=-3, phase=4087, bin=2, time_tag=1999, void=True, largest=12345,
                      second=77, noise=(1 << 39) + 5)
fields = model.decode(record.value())
check("record channel", fields["channel"] == 13 and fields["slot"] == 13 and fields["phase"] == 4087)
check("record flags", fields["void"] == 1 and fields["no_result"] == 0 and fields["time_tag"] == 1999)
check("record noise", fields["noise"] == model.compress((1 << 39) + 5, 3))

# Channelizer: 1,022 outputs from 16,368 samples, and each output sums 16 or 17 inputs
samples = np.ones(16368, dtype=np.int64)
job = model.job_words(0, 1, 0, 0, 0, 0, 0)
out_i, out_q, trigger = model.channelize(7 * samples, 0 * samples, job, 64)
check("output count", len(out_i) == 1021 or len(out_i) == 1022)
spacing = np.diff(trigger)
check("output spacing", set(int(value) for value in spacing) <= {16, 17})
check("requantized value", np.all(out_i == 3) and np.all(out_q == 1))

# Code offset: a 1,023-sample millisecond moves the replica on by one half chip, a 1,021 one back
check("offset after 1,023", model.code_offset_after(0, 1023) == 1)
check("offset after 1,021", model.code_offset_after(0, 1021) == 1021)
check("offset wraps", model.code_offset_after(1021, 1023) == 0)
check("offset after 1,022", model.code_offset_after(500, 1022) == 500)

# A noiseless satellite whose code runs on through milliseconds of 1,023 and 1,021 samples
# stays on one hypothesis over two windows, and the record gives its phase at the time tag
sat = stimulus.Satellite(slot=2, doppler=0, code_doppler=0, chip=100, chip_fraction=0, amplitude=16, data=False)
extra = [0, 17, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 17, 0, 0, 0, 0, -17, 17, 0, 0]
starts = [0]
for samples in extra:
    starts.append(starts[-1] + 16368 + samples)
in_i, in_q = stimulus.generate([sat], 0, 1, starts[-1] + 100)
epochs = [model.Epoch(sample, index % model.STRING_MS, True) for index, sample in enumerate(starts)]
job = model.job_words(2, 2, 4, int(round(sat.half_chip_at(0))) - 9, 0, 0, 0)
trace = []
record = model.run_job(job, 0, 0, epochs, in_i, in_q, 64, [0] * 14, trace)
counts = [entry[2] for entry in trace]
check("offset stimulus counts", counts.count(1023) == 3 and counts.count(1021) == 1)
_, _, trigger = model.channelize(in_i, in_q, job, 64)
first_output = int(np.searchsorted(trigger, starts[19]))
true_phase = 4 * sat.half_chip_at(int(trigger[first_output - 1]) + 1)
check("offset record phase", abs(record.phase - true_phase) <= 2 and record.time_tag == 19)
grid = record.energies[record.bin]
peak = int(np.argmax(grid))
check("offset peak not split", peak == 9 and grid[peak - 1] < grid[peak] // 2 and grid[peak + 1] < grid[peak] // 2)

# Stimulus tables and the bench's noise recipe
check("carrier tables", stimulus.CARRIER_SIN == [stimulus.CARRIER_COS[(index - 16) % 64] for index in range(64)])
check("mix32", int(stimulus.mix32(12345)) == 1011272156)

if failures:
    print(f"MODEL TEST FAIL: {len(failures)} checks")
    sys.exit(1)
print("MODEL TEST PASS")
