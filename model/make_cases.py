#!/usr/bin/env python3
"""Write the testbench's case files in tests/cases/ from the reference model."""

import argparse
import bisect
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path
from typing import Callable, List, Optional, Tuple

sys.path.insert(0, str(Path(__file__).resolve().parent))

import awg_model as model  # noqa: E402
from awg_model import COSINE, MASK32, SINE, CalibrationEntry, Descriptor, Memory, Registers  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent

# APB map
ID_ADDRESS = 0x0000
ID_VALUE = 0x41574731
REGISTER_ADDRESS = {
    "CONTROL": 0x04,
    "FTW_BASE": 0x0C,
    "FTW_STEP": 0x10,
    "IMAGE_BASE": 0x14,
    "IMAGE_STEP": 0x18,
    "CAL_WINDOW": 0x1C,
    "CAL_LATENCY": 0x20,
}
CALIBRATION_BASE = 0x0400
DESCRIPTOR_BASE = 0x0800
AMPLITUDE_BASE = 0x4000

OUTPUT_LIMIT = 20000
TRAILING_ZEROS = 16
# the last step that changes an entry lands this many samples before the end of expect.hex
FINAL_READ_MARGIN = 64
# every pulse but the last must outlast the refill of the trigger slot
SHORTEST_QUEUED_PULSE = 16
CYCLE = 1 << 32


# Waveforms, built from the model's own sine table so that every value is an integer

def table_cos(turns):
    return COSINE[int(turns * 4096) % 4096]


def limit_magnitude(i, q, limit=model.AMPLITUDE_LIMIT):
    while i * i + q * q > limit * limit:
        if abs(i) >= abs(q):
            i -= 1 if i > 0 else -1
        else:
            q -= 1 if q > 0 else -1
    return i, q


def raised_cosine(length):
    """Rise from 0 to 32767 over length samples, and its slope scaled to 32767."""
    rise = []
    slope = []
    for t in range(length):
        index = (2048 * t) // length
        rise.append((32767 - COSINE[index]) // 2)
        slope.append(SINE[index])
    return rise, slope


def flat_top(length, ramp, peak, drag):
    rise, slope = raised_cosine(ramp)
    samples = []
    for t in range(length):
        if t < ramp:
            i, q = rise[t] * peak // 32767, slope[t] * drag // 32767
        elif t >= length - ramp:
            k = length - 1 - t
            i, q = rise[k] * peak // 32767, -slope[k] * drag // 32767
        else:
            i, q = peak, 0
        samples.append(limit_magnitude(i, q))
    return samples


def hann(length, peak, drag):
    samples = []
    for t in range(length):
        index = (4096 * t) // length
        i = (32767 - COSINE[index]) * peak // 65534
        q = SINE[index] * drag // 32767
        samples.append(limit_magnitude(i, q))
    return samples


def smooth_random(rng, length, bias, spread, harmonics=4):
    """Sum of a few slow harmonics on a bias, like an optimal-control waveform."""
    terms = [(rng.randint(1, 6), rng.randrange(4096), rng.randint(-spread, spread),
              rng.randint(-spread, spread)) for _ in range(harmonics)]
    samples = []
    for t in range(length):
        i, q = bias
        for cycles, offset, amplitude_i, amplitude_q in terms:
            index = (cycles * 4096 * t // length + offset) % 4096
            i += amplitude_i * SINE[index] // 32767
            q += amplitude_q * COSINE[index] // 32767
        samples.append(limit_magnitude(i, q))
    return samples


def place(memory, start, samples):
    for offset, sample in enumerate(samples):
        memory.amplitudes[(start + offset) % model.SAMPLES] = sample


def random_entry(rng, conjugate_taps, tap_range, offset_range, shift):
    slots = len(model.entry_layout(conjugate_taps)["taps"])
    taps = [(rng.randint(-tap_range, tap_range), rng.randint(-tap_range, tap_range))
            for _ in range(slots)]
    return CalibrationEntry(taps=taps,
                            offset_i=rng.choice((-1, 1)) * rng.randint(*offset_range),
                            offset_q=rng.choice((-1, 1)) * rng.randint(*offset_range),
                            shift=shift)


def chain(memory, first, segments):
    """Write consecutive descriptors from (bin, start, length, phase) and set last on the final one."""
    for offset, (bin_number, start, length, phase) in enumerate(segments):
        memory.descriptors[first + offset] = Descriptor(
            start=start % model.SAMPLES, length=length, bin=bin_number, phase=phase,
            last=offset == len(segments) - 1)


# Loopback monitor

class Loopback:
    """Monitor built from the channel's own output.

    The analog mixer is modelled by a small conjugate term and an LO leakage, the
    loopback by a frequency offset, a delay of exactly 4L samples and a 12-bit
    converter with a few codes of noise. The offset rotation restarts with each
    pulse, so the image keeps the same phase against the image reference in every
    pulse.
    """

    def __init__(self, rng, latency, image, leakage, offset_word, pulse_starts, valid_length, cut):
        self.rng = rng
        self.delay = 4 * latency
        self.image = image
        self.leakage = leakage
        self.offset_word = offset_word
        self.pulse_starts = pulse_starts
        self.valid_length = valid_length
        self.cut = cut
        self.clipped = 0

    def __call__(self, index, output):
        source = index - self.delay
        if index >= self.cut or source < 0 or source >= self.valid_length:
            return 0
        yi, yq = output[source]
        image_i, image_q = self.image
        wi = yi + ((image_i * yi + image_q * yq) >> 17) + self.leakage[0]
        wq = yq + ((image_q * yi - image_i * yq) >> 17) + self.leakage[1]
        start = self.pulse_starts[bisect.bisect_right(self.pulse_starts, source) - 1]
        rotation = ((self.offset_word * (source - start)) & MASK32) >> 20
        value = ((wi * COSINE[rotation] - wq * SINE[rotation]) >> 19) + self.rng.randint(-3, 3)
        if not -2048 <= value <= 2047:
            self.clipped += 1
            value = max(-2048, min(2047, value))
        return value


# Cases

@dataclass
class Case:
    name: str
    purpose: str
    memory: Memory
    registers: Registers
    triggers: List[int]
    image: Tuple[int, int] = (0, 0)
    leakage: Tuple[int, int] = (0, 0)
    offset_word: int = 0
    seed: int = 0
    least_changing_steps: int = 0
    check: Optional[Callable] = None


def workload(taps):
    rng = random.Random(1)
    memory = Memory()
    place(memory, 0, flat_top(1024, 128, 22000, 1500))
    place(memory, 1024, hann(1024, 26000, 2500))
    place(memory, 2048, smooth_random(rng, 1024, (15000, 0), 5000))
    place(memory, 3072, smooth_random(rng, 1024, (18000, 1000), 4000))
    chain(memory, 3, [
        (2, 128, 472, 0x0000),
        (2, 600, 424, 0x0000),
        (5, 1024, 1024, 0x1000),
        (9, 2048, 700, 0x2345),
        (9, 2748, 324, 0x2345),
        (12, 3072, 512, 0x5000),
        (5, 0, 300, 0x0800),
        (2, 300, 400, 0x7000),
        (12, 3584, 300, 0x0000),
    ])
    for bin_number in (2, 5, 9, 12):
        entry = random_entry(rng, taps, 2500, (300, 1500), rng.choice((5, 6)))
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    step = 1 << 26
    offset_word = 21 * step
    registers = Registers(ftw_base=3 * step, ftw_step=step,
                          image_base=(offset_word - 3 * step) & MASK32, image_step=-step & MASK32,
                          cal_window=15, cal_latency=3, cal_enable=True, cal_tap=0)
    return Case("workload", "one pulse of nine segments in four bins, calibration on tap 0",
                memory, registers, [3], image=(2600, -1900), leakage=(300, -250),
                offset_word=offset_word, seed=11, least_changing_steps=8)


def segments(taps):
    rng = random.Random(2)
    memory = Memory()
    place(memory, 0, smooth_random(rng, model.SAMPLES, (0, 0), 7000, harmonics=6))
    bins = (1, 6, 13, 20)
    descriptors = []
    for _ in range(10):
        descriptors.append((rng.choice(bins), rng.randrange(model.SAMPLES), 1, rng.randrange(1 << 15)))
    descriptors.append((6, 1234, model.SAMPLES, rng.randrange(1 << 15)))
    for _ in range(10):
        descriptors.append((rng.choice(bins), rng.randrange(model.SAMPLES), 1, rng.randrange(1 << 15)))
    chain(memory, 0, descriptors)
    # descriptors 21 to 31 carry no last bit, so the second walk ends at 31 with WALK_ERROR
    for number in range(21, model.DESCRIPTORS):
        memory.descriptors[number] = Descriptor(start=rng.randrange(model.SAMPLES), length=1,
                                                bin=rng.choice(bins), phase=rng.randrange(1 << 15))
    for bin_number in bins:
        entry = random_entry(rng, taps, 9000, (500, 2000), rng.randrange(16))
        # the long segment's bin steps by 2^6, so that its first step shows at once
        if bin_number == 6:
            entry.shift = 6
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    registers = Registers(ftw_base=rng.randrange(CYCLE), ftw_step=rng.randrange(CYCLE),
                          image_base=rng.randrange(CYCLE), image_step=rng.randrange(CYCLE),
                          cal_window=63, cal_latency=8, cal_enable=True, cal_tap=0)

    def check(result):
        if [pulse.walk_error for pulse in result.pulses] != [False, True]:
            raise model.ModelError("segments: the second walk must end at descriptor 31 with WALK_ERROR")

    return Case("segments", "length-1 segments, one 4,096-sample segment that wraps, length-1 "
                "segments, then a walk that ends at descriptor 31 (WALK_ERROR), calibration on at "
                "a loopback latency of 8",
                memory, registers, [0, 21], image=(1800, 900), leakage=(200, 100),
                offset_word=rng.randrange(CYCLE), seed=12, check=check)


def queue(taps):
    rng = random.Random(3)
    memory = Memory()
    place(memory, 0, flat_top(512, 64, 20000, 1200))
    place(memory, 512, hann(256, 24000, 2000))
    place(memory, 768, smooth_random(rng, 512, (5000, -3000), 9000))
    chain(memory, 4, [(7, 0, 200, 0x0100), (11, 512, 150, 0x3000), (7, 768, 100, 0x0000)])
    chain(memory, 10, [(3, 900, 300, 0x6543)])
    chain(memory, 20, [(11, 0, 64, 0x0000), (3, 64, 64, 0x1111), (11, 128, 64, 0x2222),
                       (7, 512, 120, 0x7FFF)])
    for bin_number in (3, 7, 11):
        entry = random_entry(rng, taps, 6000, (300, 1800), 3)
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    registers = Registers(ftw_base=0x0A3D70A4, ftw_step=0x0147AE14, image_base=0x12345678,
                          image_step=0x00ABCDEF, cal_window=31, cal_latency=1,
                          cal_enable=False, cal_tap=0)
    return Case("queue", "five pulses from triggers offered back to back, two of them repeated",
                memory, registers, [4, 10, 4, 20, 10], image=(-1500, 2500), leakage=(0, 0),
                offset_word=0x2F000000, seed=13)


def calbins(taps):
    rng = random.Random(4)
    memory = Memory()
    flat = [limit_magnitude(20000 + 400 * SINE[(t * 64) % 4096] // 32767, 0) for t in range(2048)]
    place(memory, 0, flat)
    place(memory, 2048, hann(512, 24000, 1500))
    first = [(4, 3), (9, 5), (4, 2), (9, 7), (4, 40), (4, 25), (9, 60), (17, 11), (9, 9),
             (4, 100), (4, 12), (17, 70), (9, 4), (17, 3), (9, 45), (4, 30)]
    second = [(4, 50), (17, 30), (9, 20), (9, 36), (17, 80), (4, 6), (4, 64)]
    for number, plan in ((0, first), (16, second)):
        start = rng.randrange(1024)
        segments_list = []
        for bin_number, length in plan:
            segments_list.append((bin_number, start, length, rng.choice((0, 0x1800, 0x4000))))
            start += length
        chain(memory, number, segments_list)
    for bin_number in (4, 9, 17):
        entry = random_entry(rng, taps, 2000, (200, 1000), 6)
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    step = 1 << 27
    offset_word = 11 * step
    registers = Registers(ftw_base=step, ftw_step=step,
                          image_base=(offset_word - step) & MASK32, image_step=-step & MASK32,
                          cal_window=7, cal_latency=11, cal_enable=True, cal_tap=min(1, taps - 1))
    return Case("calbins", "segments shorter and longer than the 8-group window, alternating and "
                "repeated bins, three pulses, calibration on at a loopback latency of 11",
                memory, registers, [0, 16, 0], image=(-2200, 1500), leakage=(-150, 400),
                offset_word=offset_word, seed=14, least_changing_steps=8)


def calpairs(taps):
    rng = random.Random(6)
    memory = Memory()
    place(memory, 0, smooth_random(rng, 512, (14000, 1500), 5000))

    # Bins 48 and 49 differ in bit 0 alone and have bits 4 and 5 set, and bins 6 and 7 have them
    # clear. The segments between the first and the last are short, so steps of the two bins of a
    # pair follow each other within the loopback latency.
    pulses = []
    for first_bin in (48, 7):
        pair = (first_bin & ~1, first_bin | 1)
        plan = [(first_bin, 32)]
        for number in range(12):
            plan.append((pair[number % 2], rng.randint(1, 6)))
        plan.append((first_bin ^ 1, 20))
        pulses.append(plan)
    for number, plan in ((0, pulses[0]), (16, pulses[1])):
        start = rng.randrange(256)
        segments_list = []
        for bin_number, length in plan:
            segments_list.append((bin_number, start, length, rng.randrange(1 << 15)))
            start += length
        chain(memory, number, segments_list)
    for bin_number in (6, 7, 48, 49):
        entry = random_entry(rng, taps, 3000, (100, 800), 6)
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    step = 1 << 26
    offset_word = 13 * step
    registers = Registers(ftw_base=5 * step, ftw_step=step,
                          image_base=(offset_word - 5 * step) & MASK32, image_step=-step & MASK32,
                          cal_window=0, cal_latency=15, cal_enable=True, cal_tap=taps - 1)
    return Case("calpairs", "one-group windows on the last tap at the longest loopback latency, "
                "short segments alternating between bins 48 and 49, then 6 and 7, two pulses",
                memory, registers, [0, 16], image=(1900, -2300), leakage=(250, -100),
                offset_word=offset_word, seed=16, least_changing_steps=32)


def full_scale_taps(taps, angles, total=65536):
    """Taps whose magnitudes add up to at most 0.5, split over the taps in use."""
    width = model.tap_width(taps)
    top = (1 << (width - 1)) - 1
    shares = {1: [1], 2: [1, 1], 3: [2, 1, 1]}[taps]
    result = []
    for share, angle in zip(shares, angles):
        magnitude = min(top, total * share // sum(shares))
        real = magnitude * table_cos(angle) // 32767
        imaginary = magnitude * table_cos(angle - 0.25) // 32767
        result.append(limit_magnitude(real, imaginary, magnitude))
    slots = len(model.entry_layout(taps)["taps"])
    return result + [(0, 0)] * (slots - len(result))


def combined_response():
    """Impulse response from s[m] to v[n], in units of 1/4096."""
    response = [0] * 28
    for j, second in enumerate(model.INTERPOLATOR_1):
        for i, first in enumerate(model.INTERPOLATOR_2):
            response[2 * j + i] += first * second
    return response


def fullscale(taps):
    memory = Memory()
    response = combined_response()
    samples = []
    for angle_step in range(16):
        turns = angle_step / 16
        unit = limit_magnitude(table_cos(turns), table_cos(turns - 0.25))
        for phase in range(4):
            signs = [(response[4 * i + phase] > 0) - (response[4 * i + phase] < 0) for i in range(7)]
            samples.extend((sign * unit[0], sign * unit[1]) for sign in reversed(signs))
        samples.extend([unit] * 16)
    place(memory, 0, samples)
    length = len(samples)
    chain(memory, 0, [
        (0, 0, length, 0x0000),
        (4, 0, length, 0x1000),
        (8, 0, length, 0x2000),
        (1, 0, length, 0x0800),
        (2, 0, length, 0x1000),
        (0, 0, length, 0x6000),
    ])
    plans = {
        0: ((2047, 2047), (0, 0, 0)),
        4: ((-2047, -2047), (0.5, 0.5, 0.5)),
        8: ((2047, -2047), (0.125, 0.625, 0.375)),
        1: ((-2047, 2047), (0.875, 0.25, 0.5)),
        2: ((2047, 2047), (0.125, 0.125, 0.875)),
    }
    for bin_number, (offsets, angles) in plans.items():
        entry = CalibrationEntry(taps=full_scale_taps(taps, angles), offset_i=offsets[0],
                                 offset_q=offsets[1], shift=0)
        memory.calibration[bin_number] = model.pack_entry(entry, taps)
    # A step of a quarter turn keeps bins 0, 4 and 8 still and turns bins 1 and 2 by 90 and
    # 180 degrees a sample, so every mixer angle is one of the table's exact points.
    registers = Registers(ftw_base=0, ftw_step=1 << 30, image_base=0, image_step=0,
                          cal_window=63, cal_latency=0, cal_enable=False, cal_tap=0)

    def check(result):
        if result.saturations or result.largest_corrector > 31951:
            raise model.ModelError(
                f"fullscale: {result.saturations} saturations, largest corrector value "
                f"{result.largest_corrector} (the specification's bound is 31,951)")

    return Case("fullscale", "stored samples of magnitude 32,767 at 16 angles in the worst sign "
                "pattern of each interpolator phase, the mixer held at 0, 45, 90 and 270 degrees or "
                "turning by 90 and 180 degrees a sample, taps whose magnitudes add up to 0.5 and "
                "offsets of 2,047",
                memory, registers, [0], seed=15, check=check)


CASES = [workload, segments, queue, calbins, fullscale, calpairs]


# APB traffic

def fill_words(memory):
    """Amplitudes are written a whole word at a time, so the partner of a used sample becomes 0."""
    for word in range(model.SAMPLES // 2):
        even, odd = memory.amplitudes[2 * word], memory.amplitudes[2 * word + 1]
        if (even is None) != (odd is None):
            memory.amplitudes[2 * word] = even or (0, 0)
            memory.amplitudes[2 * word + 1] = odd or (0, 0)


def sample_word(sample):
    return (sample[1] & 0xFFFF) << 16 | (sample[0] & 0xFFFF)


def setup_writes(memory, registers):
    writes = []
    for word in range(model.SAMPLES // 2):
        even, odd = memory.amplitudes[2 * word], memory.amplitudes[2 * word + 1]
        if even is None:
            continue
        address = AMPLITUDE_BASE + (word << 3)
        writes.append((address, sample_word(even)))
        writes.append((address + 4, sample_word(odd)))
    for number, descriptor in enumerate(memory.descriptors):
        if descriptor is None:
            continue
        word = descriptor.word()
        address = DESCRIPTOR_BASE + (number << 3)
        writes.append((address, word & MASK32))
        writes.append((address + 4, word >> 32))
    for number, raw in enumerate(memory.calibration):
        if raw is None:
            continue
        for index in range(4):
            writes.append((CALIBRATION_BASE + (number << 4) + (index << 2), (raw >> (32 * index)) & MASK32))
    control = int(registers.cal_enable) | registers.cal_tap << 1
    for name, value in (("FTW_BASE", registers.ftw_base), ("FTW_STEP", registers.ftw_step),
                        ("IMAGE_BASE", registers.image_base), ("IMAGE_STEP", registers.image_step),
                        ("CAL_WINDOW", registers.cal_window), ("CAL_LATENCY", registers.cal_latency),
                        ("CONTROL", control)):
        writes.append((REGISTER_ADDRESS[name], value & MASK32))
    return writes


def final_reads(result):
    reads = [(ID_ADDRESS, ID_VALUE)]
    for number, raw in enumerate(result.calibration):
        if raw is None:
            continue
        for index in range(4):
            reads.append((CALIBRATION_BASE + (number << 4) + (index << 2), (raw >> (32 * index)) & MASK32))
    for number in result.pulses[0].descriptors[:4]:
        word = result.memory.descriptors[number].word()
        reads.append((DESCRIPTOR_BASE + (number << 3), word & MASK32))
        reads.append((DESCRIPTOR_BASE + (number << 3) + 4, word >> 32))
    start = result.memory.descriptors[result.pulses[0].descriptors[0]].start >> 1
    for word in range(start, start + 2):
        if result.memory.amplitudes[2 * word] is None:
            continue
        address = AMPLITUDE_BASE + (word << 3)
        reads.append((address, sample_word(result.memory.amplitudes[2 * word])))
        reads.append((address + 4, sample_word(result.memory.amplitudes[2 * word + 1])))
    return reads


# Building and checking a case

@dataclass
class Built:
    case: Case
    result: model.Result
    setup: list
    expect: list
    monitor: list
    reads: list
    meta: list


def build(case, taps, cal_latency_dac):
    fill_words(case.memory)
    stream, pulses = model.build_stream(case.memory, case.triggers)
    for pulse in pulses[:-1]:
        if pulse.length < SHORTEST_QUEUED_PULSE:
            raise model.ModelError(f"{case.name}: pulse from {pulse.trigger} is too short to keep the queue full")
    valid_length = 4 * len(stream)
    expect_length = valid_length + TRAILING_ZEROS
    if expect_length > OUTPUT_LIMIT:
        raise model.ModelError(f"{case.name}: {expect_length} output samples, over the limit of {OUTPUT_LIMIT}")

    window = 4 * (case.registers.cal_window + 1)
    cut = expect_length - FINAL_READ_MARGIN - window - cal_latency_dac
    loopback = Loopback(random.Random(case.seed), case.registers.cal_latency, case.image, case.leakage,
                        case.offset_word, [4 * pulse.first for pulse in pulses], valid_length, cut)
    result = model.run(case.memory, case.registers, case.triggers, loopback, taps, cal_latency_dac,
                       tail=TRAILING_ZEROS)

    # checks on the case itself
    if result.output[0] == (0, 0):
        raise model.ModelError(f"{case.name}: the first valid output sample is zero, so T0 can't be found")
    if len(result.output) != expect_length or result.valid_length != valid_length:
        raise model.ModelError(f"{case.name}: output length {len(result.output)} differs from the stream's")
    if loopback.clipped:
        raise model.ModelError(f"{case.name}: {loopback.clipped} monitor samples clipped")
    changing = [step for step in result.steps if step.changed]
    late = [step for step in changing if step.effect > expect_length - FINAL_READ_MARGIN]
    if late:
        raise model.ModelError(f"{case.name}: a step lands at {late[0].effect}, too close to the final reads")
    if len(changing) < case.least_changing_steps:
        raise model.ModelError(f"{case.name}: only {len(changing)} steps change an entry")
    if case.check:
        case.check(result)

    first_use = last = MASK32
    if changing:
        step = changing[0]
        first_use = result.first_use(step)
        last = step.last
        if first_use != step.effect:
            raise model.ModelError(f"{case.name}: bin {step.bin} is not playing when its first step takes effect")
        # The bench measures the loop latency where the output first departs from a run
        # without steps, so that departure must fall exactly on the first use.
        still = model.run(case.memory, replace(case.registers, cal_enable=False), case.triggers,
                          result.monitor, taps, cal_latency_dac, tail=TRAILING_ZEROS)
        departure = next(index for index, (a, b) in enumerate(zip(still.output, result.output)) if a != b)
        if departure != first_use:
            raise model.ModelError(f"{case.name}: the first step shows at {departure}, not at {first_use}")

    monitor = result.monitor[:max(0, cut)]
    while monitor and monitor[-1] == 0:
        monitor.pop()
    setup = setup_writes(case.memory, case.registers)
    reads = final_reads(result)
    meta = [len(setup), len(case.triggers), len(result.output), len(monitor), len(reads), taps,
            cal_latency_dac, len(result.steps), first_use, last] + [0] * 6
    return Built(case, result, setup, list(result.output), monitor, reads, meta)


# Files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(built, directory):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "meta.hex", [f"{value & MASK32:08x}" for value in built.meta])
    write_lines(directory / "setup.hex", [f"{address:04x}{data:08x}" for address, data in built.setup])
    write_lines(directory / "triggers.hex", [f"{index:02x}" for index in built.case.triggers])
    write_lines(directory / "expect.hex", [f"{q & 0xFFFF:04x}{i & 0xFFFF:04x}" for i, q in built.expect])
    write_lines(directory / "monitor.hex", [f"{value & 0xFFF:03x}" for value in built.monitor])
    write_lines(directory / "final.hex", [f"{address:04x}{data:08x}" for address, data in built.reads])


# Replay: rebuild a case from its files through the APB map and run it again

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def apply_writes(writes):
    memory = Memory()
    registers = Registers()
    staged_half = None
    staged_entry = {}
    for address, data in writes:
        if address < 0x0100:
            name = next(name for name, offset in REGISTER_ADDRESS.items() if offset == address & 0xFC)
            if name == "CONTROL":
                registers.cal_enable = bool(data & 1)
                registers.cal_tap = (data >> 1) & 3
            else:
                setattr(registers, name.lower(), data & (0x3FF if name == "CAL_WINDOW" else
                                                         0xF if name == "CAL_LATENCY" else MASK32))
        elif CALIBRATION_BASE <= address < CALIBRATION_BASE + 0x400:
            bin_number = (address >> 4) & 0x3F
            index = (address >> 2) & 3
            if index < 3:
                staged_entry[index] = data
            else:
                raw = data << 96
                for word, value in staged_entry.items():
                    raw |= value << (32 * word)
                memory.calibration[bin_number] = raw
        elif DESCRIPTOR_BASE <= address < DESCRIPTOR_BASE + 0x100 or AMPLITUDE_BASE <= address < 0x8000:
            if not address & 4:
                staged_half = data
                continue
            word = data << 32 | staged_half
            if address < AMPLITUDE_BASE:
                memory.descriptors[(address >> 3) & 0x1F] = Descriptor.from_word(word & ((1 << 46) - 1))
            else:
                number = (address >> 3) & 0x7FF
                for half in (0, 1):
                    value = (word >> (32 * half)) & MASK32
                    memory.amplitudes[2 * number + half] = (model.from_field(value, 16),
                                                            model.from_field(value >> 16, 16))
        else:
            raise model.ModelError(f"setup write to unmapped address {address:04x}")
    return memory, registers


def replay(directory):
    meta = read_hex(directory / "meta.hex")
    setup = read_hex(directory / "setup.hex")
    memory, registers = apply_writes([(line >> 32, line & MASK32) for line in setup])
    triggers = read_hex(directory / "triggers.hex")
    monitor = [model.from_field(value, 12) for value in read_hex(directory / "monitor.hex")]
    expect = read_hex(directory / "expect.hex")
    result = model.run(memory, registers, triggers, monitor, meta[5], meta[6],
                       tail=len(expect) - 4 * len(model.build_stream(memory, triggers)[0]))
    output = [(q & 0xFFFF) << 16 | (i & 0xFFFF) for i, q in result.output]
    if output != expect:
        mismatch = next(index for index, (a, b) in enumerate(zip(output, expect)) if a != b)
        raise model.ModelError(f"{directory.name}: replay differs from expect.hex at line {mismatch}")
    for line in read_hex(directory / "final.hex"):
        address, data = line >> 32, line & MASK32
        if address == ID_ADDRESS:
            value = ID_VALUE
        elif address >= AMPLITUDE_BASE:
            number = (address >> 3) & 0x7FF
            value = sample_word(result.memory.amplitudes[2 * number + (address >> 2 & 1)])
        elif address >= DESCRIPTOR_BASE:
            word = result.memory.descriptors[(address >> 3) & 0x1F].word()
            value = word >> 32 if address & 4 else word & MASK32
        else:
            raw = result.calibration[(address >> 4) & 0x3F]
            value = (raw >> (32 * ((address >> 2) & 3))) & MASK32
        if value != data:
            raise model.ModelError(f"{directory.name}: replay reads {value:08x} at {address:04x}, "
                                   f"final.hex expects {data:08x}")
    if [len(setup), len(triggers), len(expect), len(monitor)] != meta[:4] or len(result.steps) != meta[7]:
        raise model.ModelError(f"{directory.name}: meta.hex does not match the files")


README = """\
Test cases
==========

Every file in the folders below is generated by ``model/make_cases.py`` from the
reference model and is committed together with it, so the files are never
edited by hand. From the repository root, ``python3 model/make_cases.py --taps
{taps} --cal-latency {latency}`` writes them again, with the values of
``CONJUGATE_TAPS`` and ``CAL_LATENCY_DAC`` that the RTL has. The generator is
seeded, so the same arguments give the same files. The present files were made
for ``CONJUGATE_TAPS`` = {taps} and ``CAL_LATENCY_DAC`` = {latency}.

.. list-table::
   :header-rows: 1

   * - Case
     - Contents
     - Setup writes
     - Triggers
     - Output samples
     - Monitor samples
     - Steps (changing)
{rows}
Each folder holds the same six files, in ``$readmemh`` text with one value a
line. T0 is the first valid output sample, which is never zero.

.. list-table::
   :header-rows: 1

   * - File
     - Line
   * - ``meta.hex``
     - 32 bits, 16 lines: setup writes, triggers, output samples, monitor
       samples, final reads, ``CONJUGATE_TAPS``, ``CAL_LATENCY_DAC``, stepped
       windows (also those whose step leaves the entry as it was), output index
       of the first sample computed with the first step that changes an entry,
       monitor index of that window's last sample (both FFFFFFFF when there is
       none), then six zeros
   * - ``setup.hex``
     - APB write before the first trigger, ``{{paddr[15:0], pwdata[31:0]}}`` with
       ``pstrb`` = 0xF, low halves before high halves and word 3 of an entry last
   * - ``triggers.hex``
     - Trigger index, offered back to back once ``STATUS.READY`` reads 1
   * - ``expect.hex``
     - ``{{dac_q, dac_i}}`` at clk_dac edge T0 + line, ending with {zeros} zero samples
   * - ``monitor.hex``
     - 12-bit ``mon_data`` for edge T0 + line, 0 before T0 and after the last line
   * - ``final.hex``
     - APB read after the last expected sample, ``{{paddr[15:0], prdata[31:0]}}``
"""


def readme(builts, taps, latency):
    rows = []
    for built in builts:
        changing = sum(step.changed for step in built.result.steps)
        purpose = built.case.purpose
        if built.case.name == "fullscale":
            purpose += f" (largest corrector value {built.result.largest_corrector:,})"
        rows.append(f"   * - {built.case.name}\n"
                    f"     - {purpose[0].upper() + purpose[1:]}\n"
                    f"     - {len(built.setup):,}\n"
                    f"     - {len(built.case.triggers)}\n"
                    f"     - {len(built.expect):,}\n"
                    f"     - {len(built.monitor):,}\n"
                    f"     - {len(built.result.steps)} ({changing})\n")
    return README.format(taps=taps, latency=latency, zeros=TRAILING_ZEROS, rows="".join(rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=2, help="CONJUGATE_TAPS (1 to 3)")
    parser.add_argument("--cal-latency", type=int, default=20,
                        help="CAL_LATENCY_DAC in clk_dac cycles (1 to 24)")
    parser.add_argument("--out", type=Path, default=REPOSITORY / "tests" / "cases",
                        help="folder that receives one folder per case")
    arguments = parser.parse_args()
    if arguments.taps not in (1, 2, 3):
        parser.error("--taps must be 1, 2 or 3")
    if not 1 <= arguments.cal_latency <= 24:
        parser.error("--cal-latency must be 1 to 24 (the specification allows at most 24)")

    builts = []
    for make in CASES:
        case = make(arguments.taps)
        try:
            builts.append(build(case, arguments.taps, arguments.cal_latency))
        except model.ModelError as error:
            print(f"refused: {error}", file=sys.stderr)
            return 1
    for built in builts:
        write_case(built, arguments.out / built.case.name)
        changing = sum(step.changed for step in built.result.steps)
        print(f"{built.case.name:10s} {len(built.expect):6d} output samples, {len(built.monitor):6d} monitor "
              f"samples, {len(built.setup):5d} writes, {len(built.result.steps):3d} steps ({changing} changing)")
    (arguments.out / "README.rst").write_text(readme(builts, arguments.taps, arguments.cal_latency))

    # The files alone, as the testbench reads them, must give the same output and reads.
    for built in builts:
        try:
            replay(arguments.out / built.case.name)
        except model.ModelError as error:
            print(f"replay failed: {error}", file=sys.stderr)
            return 1
    print("replay of every case from its files matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
