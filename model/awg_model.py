"""Bit-accurate reference model of one awg_channel."""

import math
from dataclasses import dataclass, field
from typing import Callable, List, Optional, Sequence, Tuple, Union

SAMPLES = 4096
DESCRIPTORS = 32
BINS = 64
MASK32 = 0xFFFFFFFF

# group g carries the markers of s[g - 3]
GROUP_DELAY = 3

INTERPOLATOR_1 = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
INTERPOLATOR_2 = (-1, 0, 9, 16, 9, 0, -1)

MONITOR_LIMIT = 2047
AMPLITUDE_LIMIT = 32767


class ModelError(Exception):
    pass


# Arithmetic helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def to_field(value, width):
    return value & ((1 << width) - 1)


def from_field(raw, width):
    raw &= (1 << width) - 1
    if raw >> (width - 1):
        raw -= 1 << width
    return raw


def tap_width(conjugate_taps):
    if conjugate_taps not in (1, 2, 3):
        raise ModelError(f"CONJUGATE_TAPS must be 1 to 3, not {conjugate_taps}")
    return 16 if conjugate_taps == 3 else 18


# Sine and cosine table

def quarter_wave():
    return [math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 4096) + 0.5)
            for k in range(1024)]


def sine_cosine(quarter=None):
    quarter = quarter_wave() if quarter is None else quarter
    sine = []
    cosine = []
    for index in range(4096):
        quadrant = index >> 10
        k = index & 1023
        if quadrant == 0:
            sine.append(quarter[k])
            cosine.append(quarter[1023 - k])
        elif quadrant == 1:
            sine.append(quarter[1023 - k])
            cosine.append(-quarter[k])
        elif quadrant == 2:
            sine.append(-quarter[k])
            cosine.append(-quarter[1023 - k])
        else:
            sine.append(-quarter[1023 - k])
            cosine.append(quarter[k])
    return sine, cosine


SINE, COSINE = sine_cosine()


# Interpolators

def interpolate(values, count, h1=INTERPOLATOR_1, h2=INTERPOLATOR_2):
    """Return v[0 .. count-1] of one part for s[m] = values[m], m >= 0."""
    length = len(values)
    half_count = (count + 1) // 2 + 1
    upper = []
    for j in range(half_count):
        total = 0
        for i, coefficient in enumerate(h1):
            index = j - i
            if coefficient and index >= 0 and not index & 1 and index >> 1 < length:
                total += coefficient * values[index >> 1]
        upper.append((total + 128) >> 8)
    output = []
    for n in range(count):
        total = 0
        for i, coefficient in enumerate(h2):
            index = n - i
            if coefficient and index >= 0 and not index & 1 and index >> 1 < half_count:
                total += coefficient * upper[index >> 1]
        output.append((total + 8) >> 4)
    return output


# Memory contents

@dataclass(frozen=True)
class Descriptor:
    start: int
    length: int
    bin: int
    phase: int = 0
    last: bool = False

    def word(self):
        if not 1 <= self.length <= SAMPLES:
            raise ModelError(f"segment length {self.length} out of range")
        return (self.start
                | (self.length - 1) << 12
                | self.bin << 24
                | self.phase << 30
                | int(self.last) << 45)

    @classmethod
    def from_word(cls, word):
        return cls(start=word & 0xFFF,
                   length=((word >> 12) & 0xFFF) + 1,
                   bin=(word >> 24) & 0x3F,
                   phase=(word >> 30) & 0x7FFF,
                   last=bool((word >> 45) & 1))


@dataclass
class CalibrationEntry:
    taps: List[Tuple[int, int]]
    offset_i: int = 0
    offset_q: int = 0
    shift: int = 0


def entry_layout(conjugate_taps):
    """Field positions (lsb, width) of a 128-bit calibration entry."""
    width = tap_width(conjugate_taps)
    if width == 18:
        return {"taps": [(0, 18), (64, 18)], "offset_i": 36, "offset_q": 48, "shift": 60}
    return {"taps": [(0, 16), (64, 16), (96, 16)], "offset_i": 32, "offset_q": 44, "shift": 56}


def pack_entry(entry, conjugate_taps):
    layout = entry_layout(conjugate_taps)
    raw = 0
    for slot, (lsb, width) in enumerate(layout["taps"]):
        real, imaginary = entry.taps[slot] if slot < len(entry.taps) else (0, 0)
        for value in (real, imaginary):
            if saturate(value, width) != value:
                raise ModelError(f"tap value {value} does not fit {width} bits")
        raw |= to_field(real, width) << lsb
        raw |= to_field(imaginary, width) << (lsb + width)
    for name in ("offset_i", "offset_q"):
        value = getattr(entry, name)
        if saturate(value, 12) != value:
            raise ModelError(f"{name} {value} does not fit 12 bits")
        raw |= to_field(value, 12) << layout[name]
    if not 0 <= entry.shift <= 15:
        raise ModelError(f"step shift {entry.shift} out of range")
    raw |= entry.shift << layout["shift"]
    return raw


def unpack_entry(raw, conjugate_taps):
    layout = entry_layout(conjugate_taps)
    taps = [(from_field(raw >> lsb, width), from_field(raw >> (lsb + width), width))
            for lsb, width in layout["taps"]]
    return CalibrationEntry(taps=taps,
                            offset_i=from_field(raw >> layout["offset_i"], 12),
                            offset_q=from_field(raw >> layout["offset_q"], 12),
                            shift=(raw >> layout["shift"]) & 0xF)


@dataclass
class Memory:
    amplitudes: List[Optional[Tuple[int, int]]] = field(default_factory=lambda: [None] * SAMPLES)
    descriptors: List[Optional[Descriptor]] = field(default_factory=lambda: [None] * DESCRIPTORS)
    calibration: List[Optional[int]] = field(default_factory=lambda: [None] * BINS)

    def copy(self):
        return Memory(list(self.amplitudes), list(self.descriptors), list(self.calibration))


@dataclass
class Registers:
    ftw_base: int = 0
    ftw_step: int = 0
    image_base: int = 0
    image_step: int = 0
    cal_window: int = 63
    cal_latency: int = 0
    cal_enable: bool = False
    cal_tap: int = 0

    def frequency_word(self, bin_number):
        return (self.ftw_base + bin_number * self.ftw_step) & MASK32

    def image_word(self, bin_number):
        return (self.image_base + bin_number * self.image_step) & MASK32


# Sequencer stream

@dataclass(frozen=True)
class StreamSample:
    i: int
    q: int
    pulse_start: bool
    segment_start: bool
    bin: int
    phase: int


@dataclass
class Pulse:
    trigger: int
    first: int
    length: int
    descriptors: List[int]
    walk_error: bool


def walk(memory, index):
    """Descriptor numbers of one pulse, and whether the walk ran off descriptor 31."""
    numbers = []
    for number in range(index, DESCRIPTORS):
        if memory.descriptors[number] is None:
            raise ModelError(f"the walk from {index} reads descriptor {number}, which was never written")
        numbers.append(number)
        if memory.descriptors[number].last:
            return numbers, False
    return numbers, True


def build_stream(memory, triggers):
    """Queued pulses play back to back, so s[m] is one unbroken run from m = 0."""
    stream = []
    pulses = []
    for trigger in triggers:
        if not 0 <= trigger < DESCRIPTORS:
            raise ModelError(f"trigger index {trigger} out of range")
        numbers, walk_error = walk(memory, trigger)
        first = len(stream)
        for number in numbers:
            descriptor = memory.descriptors[number]
            for offset in range(descriptor.length):
                address = (descriptor.start + offset) % SAMPLES
                sample = memory.amplitudes[address]
                if sample is None:
                    raise ModelError(f"descriptor {number} plays sample {address}, which was never written")
                i, q = sample
                if i * i + q * q > AMPLITUDE_LIMIT * AMPLITUDE_LIMIT:
                    raise ModelError(f"sample {address} = ({i}, {q}) is above full-scale magnitude")
                stream.append(StreamSample(i, q,
                                           pulse_start=len(stream) == first,
                                           segment_start=offset == 0,
                                           bin=descriptor.bin,
                                           phase=descriptor.phase))
        pulses.append(Pulse(trigger, first, len(stream) - first, numbers, walk_error))
    return stream, pulses


# Channel

# last and effect count output samples from T0
@dataclass
class Step:
    bin: int
    last: int
    ci: int
    cq: int
    entry: int
    effect: int
    changed: bool


@dataclass
class Result:
    t0: int
    output: List[Tuple[int, int]]
    bins: List[Optional[int]]
    valid_length: int
    monitor: List[int]
    steps: List[Step]
    dumps: int
    calibration: List[Optional[int]]
    memory: Memory
    stream: List[StreamSample]
    pulses: List[Pulse]
    largest_mixer: int
    largest_corrector: int
    saturations: int

    def first_use(self, step):
        """Output index of the first sample computed with a step."""
        for index in range(max(step.effect, 0), len(self.output)):
            if self.bins[index] == step.bin:
                return index
        return None


@dataclass
class _Window:
    bin: int
    groups: int = 0
    ci: int = 0
    cq: int = 0


MonitorSource = Union[None, Sequence[int], Callable[[int, List[Tuple[int, int]]], int]]


def run(memory, registers, triggers, monitor: MonitorSource = None, conjugate_taps=2,
        cal_latency_dac=20, tail=0, h1=INTERPOLATOR_1, h2=INTERPOLATOR_2):
    """Play the triggers and return the output from T0, the steps and the final memory.

    The monitor is a sequence indexed from T0, or a function of the index and the
    output produced so far, which lets a case close the loop through its own output.
    """
    width = tap_width(conjugate_taps)
    if cal_latency_dac < 1:
        raise ModelError("CAL_LATENCY_DAC must be at least 1")
    if not 0 <= registers.cal_window <= 1023 or not 0 <= registers.cal_latency <= 15:
        raise ModelError("CAL_WINDOW or CAL_LATENCY out of range")

    stream, pulses = build_stream(memory, triggers)
    if not stream:
        raise ModelError("no samples to play")
    count = len(stream)
    t0 = 4 * GROUP_DELAY
    valid_end = 4 * (count + GROUP_DELAY)
    output_end = valid_end + tail
    monitor_end = valid_end + 4 * registers.cal_latency

    part_i = interpolate([sample.i for sample in stream], valid_end, h1, h2)
    part_q = interpolate([sample.q for sample in stream], valid_end, h1, h2)

    def marker(group):
        index = group - GROUP_DELAY
        return stream[index] if 0 <= index < count else None

    # Coefficient sets by bin, each with the output index it takes effect from
    calibration = list(memory.calibration)
    schedule = {}
    for number, raw in enumerate(calibration):
        if raw is not None:
            schedule[number] = [(-1, unpack_entry(raw, conjugate_taps))]
    in_effect = {number: 0 for number in schedule}

    output = []
    bins = []
    monitor_used = []
    steps = []
    dumps = 0
    mixed_i = [0] * output_end
    mixed_q = [0] * output_end
    accumulator = 0
    image_accumulator = 0
    window = None
    largest_mixer = 0
    largest_corrector = 0
    saturations = 0

    for n in range(t0, max(output_end, monitor_end)):
        group = n // 4

        # NCO, mixer and corrector
        if n < output_end:
            current = marker(group)
            if current is None:
                output.append((0, 0))
                bins.append(None)
            else:
                if current.pulse_start and n % 4 == 0:
                    accumulator = 0
                else:
                    accumulator = (accumulator + registers.frequency_word(current.bin)) & MASK32
                theta = (accumulator + (current.phase << 17)) & MASK32
                index = theta >> 20
                cosine = COSINE[index]
                sine = SINE[index]
                xi = part_i[n]
                xq = part_q[n]
                wide_i = (7 * (xi * cosine - xq * sine) + (1 << 18)) >> 19
                wide_q = (7 * (xi * sine + xq * cosine) + (1 << 18)) >> 19
                largest_mixer = max(largest_mixer, abs(wide_i), abs(wide_q))
                mixed_i[n] = saturate(wide_i, 16)
                mixed_q[n] = saturate(wide_q, 16)
                saturations += (mixed_i[n] != wide_i) + (mixed_q[n] != wide_q)

                if current.bin not in schedule:
                    raise ModelError(f"bin {current.bin} plays but its calibration entry was never written")
                plan = schedule[current.bin]
                position = in_effect[current.bin]
                while position + 1 < len(plan) and plan[position + 1][0] <= n:
                    position += 1
                in_effect[current.bin] = position
                entry = plan[position][1]

                sum_i = 0
                sum_q = 0
                for k in range(conjugate_taps):
                    real, imaginary = entry.taps[k]
                    earlier_i = mixed_i[n - k]
                    earlier_q = mixed_q[n - k]
                    sum_i += real * earlier_i + imaginary * earlier_q
                    sum_q += imaginary * earlier_i - real * earlier_q
                wide_i = mixed_i[n] + entry.offset_i + ((sum_i + (1 << 16)) >> 17)
                wide_q = mixed_q[n] + entry.offset_q + ((sum_q + (1 << 16)) >> 17)
                largest_corrector = max(largest_corrector, abs(wide_i), abs(wide_q))
                out_i = saturate(wide_i, 16)
                out_q = saturate(wide_q, 16)
                saturations += (out_i != wide_i) + (out_q != wide_q)
                output.append((out_i, out_q))
                bins.append(current.bin)

        if n >= monitor_end:
            continue

        # Monitor sample
        position = n - t0
        if monitor is None:
            value = 0
        elif callable(monitor):
            value = monitor(position, output)
        else:
            value = monitor[position] if position < len(monitor) else 0
        if not -MONITOR_LIMIT - 1 <= value <= MONITOR_LIMIT:
            raise ModelError(f"monitor sample {position} = {value} is not a 12-bit value")
        monitor_used.append(value)

        # Correlator and windows
        watched = marker(group - registers.cal_latency)
        if watched is None:
            window = None
            continue
        first_of_group = n % 4 == 0
        if watched.pulse_start and first_of_group:
            image_accumulator = 0
        else:
            image_accumulator = (image_accumulator + registers.image_word(watched.bin)) & MASK32
        if first_of_group and (window is None or window.bin != watched.bin or watched.pulse_start):
            window = _Window(watched.bin)
        reference = ((image_accumulator - (watched.phase << 17)) & MASK32) >> 20
        window.ci += (value * COSINE[reference]) >> 12
        window.cq += (value * SINE[reference]) >> 12
        if n % 4 != 3:
            continue
        window.groups += 1
        if window.groups <= registers.cal_window:
            continue

        # Dump and step
        dumps += 1
        finished = window
        window = None
        if not registers.cal_enable or registers.cal_tap >= conjugate_taps:
            continue
        old = calibration[finished.bin]
        entry = unpack_entry(old, conjugate_taps)
        real, imaginary = entry.taps[registers.cal_tap]
        real = saturate(real - sign(finished.ci) * (1 << entry.shift), width)
        imaginary = saturate(imaginary + sign(finished.cq) * (1 << entry.shift), width)
        entry.taps[registers.cal_tap] = (real, imaginary)
        new = pack_entry(entry, conjugate_taps)
        calibration[finished.bin] = new
        effect = n + cal_latency_dac
        schedule[finished.bin].append((effect, unpack_entry(new, conjugate_taps)))
        steps.append(Step(bin=finished.bin, last=n - t0, ci=finished.ci, cq=finished.cq,
                          entry=new, effect=effect - t0, changed=new != old))

    final = memory.copy()
    final.calibration = calibration
    return Result(t0=t0, output=output, bins=bins, valid_length=valid_end - t0,
                  monitor=monitor_used, steps=steps, dumps=dumps, calibration=calibration,
                  memory=final, stream=stream, pulses=pulses, largest_mixer=largest_mixer,
                  largest_corrector=largest_corrector, saturations=saturations)
