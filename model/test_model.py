#!/usr/bin/env python3
"""Self-checks of the reference model; run as python3 model/test_model.py [--fault NAME]."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import awg_model as model  # noqa: E402
from awg_model import CalibrationEntry, Descriptor, Memory, Registers  # noqa: E402

# --fault passes one wrong input to the checks, to show that they catch it
FAULTS = {
    "interpolator": "first interpolator coefficient 150 passed in as 151",
    "sine": "quarter-wave entry 512 passed in one code high",
    "taps": "full-scale taps passed in with magnitudes adding up to 0.55",
}
fault = None


def first_interpolator():
    if fault == "interpolator":
        return (3, 0, -25, 0, 151, 256, 150, 0, -25, 0, 3)
    return model.INTERPOLATOR_1


def random_samples(rng, count):
    samples = []
    for _ in range(count):
        while True:
            i = rng.randint(-32767, 32767)
            q = rng.randint(-32767, 32767)
            if i * i + q * q <= 32767 * 32767:
                samples.append((i, q))
                break
    return samples


# Interpolators

def test_pure_sample_position():
    rng = random.Random(5)
    samples = random_samples(rng, 300)
    for part in (0, 1):
        values = [sample[part] for sample in samples]
        output = model.interpolate(values, 4 * len(values) + 16, h1=first_interpolator())
        for m, value in enumerate(values):
            assert output[4 * m + 13] == value, f"s[{m}] = {value} but v[{4 * m + 13}] = {output[4 * m + 13]}"


def test_dc_unity_gain():
    for level in (12345, -12345, 32767, -32767, 1, -1):
        count = 64
        output = model.interpolate([level] * count, 4 * count + 16, h1=first_interpolator())
        settled = output[40:4 * count - 40]
        assert all(value == level for value in settled), \
            f"DC input {level} gives {sorted(set(settled))} in the settled part"


def test_worst_interpolator_gain():
    response = [0] * 28
    for j, second in enumerate(first_interpolator()):
        for i, first in enumerate(model.INTERPOLATOR_2):
            response[2 * j + i] += first * second
    gains = [sum(abs(value) for value in response[phase::4]) / 4096 for phase in range(4)]
    assert max(gains) == gains[3] and 1.38 <= gains[3] < 1.40, f"gains by phase {gains}"


# Sine table

def test_sine_table():
    quarter = model.quarter_wave()
    if fault == "sine":
        quarter[512] += 1
    sine, cosine = model.sine_cosine(quarter)
    assert sine[0] == 25 and sine[1023] == 32767 and cosine[0] == 32767 and sine[2048] == -25
    for index in range(4096):
        angle = 2 * math.pi * (index + 0.5) / 4096
        assert sine[index] == math.floor(32767 * math.sin(angle) + 0.5), f"SIN({index}) = {sine[index]}"
        assert cosine[index] == math.floor(32767 * math.cos(angle) + 0.5), f"COS({index}) = {cosine[index]}"
        assert sine[(index + 1024) % 4096] == cosine[index]
        assert sine[(index + 2048) % 4096] == -sine[index]
        assert sine[(2047 - index) % 4096] == sine[index]
        assert cosine[4095 - index] == cosine[index]
    # no entry sits near a rounding tie, so the table doesn't depend on the float library
    margin = min(abs((32767 * math.sin(2 * math.pi * (k + 0.5) / 4096)) % 1 - 0.5) for k in range(1024))
    assert margin > 1e-6, f"an entry is {margin} from a rounding tie"


# Full scale

def test_full_scale_never_saturates():
    response = [0] * 28
    for j, second in enumerate(model.INTERPOLATOR_1):
        for i, first in enumerate(model.INTERPOLATOR_2):
            response[2 * j + i] += first * second
    signs = [(response[3 + 4 * i] > 0) - (response[3 + 4 * i] < 0) for i in range(7)]
    pattern = [(32767 * sign, 0) for sign in reversed(signs)]
    memory = Memory()
    for index, sample in enumerate(pattern * 20):
        memory.amplitudes[index] = sample
    length = 7 * 20
    memory.descriptors[0] = Descriptor(start=0, length=length, bin=0, phase=0, last=False)
    memory.descriptors[1] = Descriptor(start=0, length=length, bin=0, phase=0x4000, last=True)
    tap = 72090 if fault == "taps" else 65536
    memory.calibration[0] = model.pack_entry(
        CalibrationEntry(taps=[(tap, 0), (0, 0)], offset_i=2047, offset_q=2047, shift=0), 1)
    result = model.run(memory, Registers(), [0], conjugate_taps=1)
    assert result.largest_mixer <= 19936, f"mixer reaches {result.largest_mixer}"
    assert result.saturations == 0, f"{result.saturations} saturated values"
    assert 31000 <= result.largest_corrector <= 31951, f"corrector reaches {result.largest_corrector}"


# Calibration

def image_case(shift=8, tap=(0, 0), image=(3000, -3000), taps=2, enable=True):
    """One flat pulse in bin 3, with a monitor made from the output and a known image."""
    memory = Memory()
    for index in range(1024):
        memory.amplitudes[index] = (20000, 0)
    memory.descriptors[0] = Descriptor(start=0, length=1024, bin=3, phase=0x0123, last=True)
    memory.calibration[3] = model.pack_entry(
        CalibrationEntry(taps=[tap, (0, 0)], offset_i=0, offset_q=0, shift=shift), taps)
    step = 1 << 26
    offset_word = 21 * step
    latency = 2
    registers = Registers(ftw_base=5 * step, ftw_step=0, image_base=(offset_word - 5 * step) & model.MASK32,
                          image_step=0, cal_window=15, cal_latency=latency, cal_enable=enable, cal_tap=0)

    def monitor(index, output):
        source = index - 4 * latency
        if source < 0 or source >= 4 * 1024:
            return 0
        yi, yq = output[source]
        wi = yi + ((image[0] * yi + image[1] * yq) >> 17)
        wq = yq + ((image[1] * yi - image[0] * yq) >> 17)
        rotation = ((offset_word * source) & model.MASK32) >> 20
        return (wi * model.COSINE[rotation] - wq * model.SINE[rotation]) >> 19

    return model.run(memory, registers, [0], monitor, taps, cal_latency_dac=21)


def test_step_lowers_ci():
    result = image_case()
    magnitudes = [abs(step.ci) for step in result.steps[:6]]
    assert result.steps[0].ci > 0, "the image's real part is positive, so ci must be"
    assert all(later < earlier for earlier, later in zip(magnitudes[1:], magnitudes[2:])), \
        f"|ci| over the first windows: {magnitudes}"


# Fails while bt steps by -sgn(cq): on any monitor whose image is linear in the taps,
# that sign makes the imaginary part of the image grow.
def test_step_lowers_cq():
    result = image_case()
    magnitudes = [abs(step.cq) for step in result.steps[:6]]
    assert all(later < earlier for earlier, later in zip(magnitudes[1:], magnitudes[2:])), \
        f"|cq| over the first windows: {magnitudes}"


def test_step_effect_time():
    stepped = image_case()
    still = image_case(enable=False)
    first = stepped.steps[0]
    assert first.changed and first.effect == first.last + 21
    departure = next(index for index, (a, b) in enumerate(zip(still.output, stepped.output)) if a != b)
    assert departure == first.effect, f"output changes at {departure}, the step takes effect at {first.effect}"


def test_walk_error():
    memory = Memory()
    for index in range(64):
        memory.amplitudes[index] = (1000 + index, -index)
    memory.calibration[0] = model.pack_entry(CalibrationEntry(taps=[(0, 0), (0, 0)], offset_i=1), 2)
    for number in range(25, model.DESCRIPTORS):
        memory.descriptors[number] = Descriptor(start=number, length=1, bin=0)
    stream, pulses = model.build_stream(memory, [25])
    assert pulses[0].walk_error and pulses[0].descriptors == list(range(25, 32)) and len(stream) == 7


def test_entry_fields():
    rng = random.Random(7)
    for taps in (1, 2, 3):
        width = model.tap_width(taps)
        limit = (1 << (width - 1)) - 1
        slots = len(model.entry_layout(taps)["taps"])
        for _ in range(200):
            entry = CalibrationEntry(
                taps=[(rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)) for _ in range(slots)],
                offset_i=rng.randint(-2048, 2047), offset_q=rng.randint(-2048, 2047), shift=rng.randrange(16))
            assert model.unpack_entry(model.pack_entry(entry, taps), taps) == entry

    # field positions as the memory map gives them, as (msb, lsb)
    positions = {
        2: {"tap 0 real": (17, 0), "tap 0 imaginary": (35, 18), "offset I": (47, 36), "offset Q": (59, 48),
            "shift": (63, 60), "tap 1 real": (81, 64), "tap 1 imaginary": (99, 82)},
        3: {"tap 0 real": (15, 0), "tap 0 imaginary": (31, 16), "offset I": (43, 32), "offset Q": (55, 44),
            "shift": (59, 56), "tap 1 real": (79, 64), "tap 1 imaginary": (95, 80),
            "tap 2 real": (111, 96), "tap 2 imaginary": (127, 112)},
    }
    for taps, fields in positions.items():
        slots = len(model.entry_layout(taps)["taps"])
        for name, (msb, lsb) in fields.items():
            entry = CalibrationEntry(taps=[(0, 0)] * slots)
            if name.startswith("tap"):
                slot = int(name[4])
                entry.taps[slot] = (-1, 0) if name.endswith("real") else (0, -1)
            elif name == "shift":
                entry.shift = 15
            else:
                setattr(entry, "offset_i" if name.endswith("I") else "offset_q", -1)
            expected = ((1 << (msb - lsb + 1)) - 1) << lsb
            assert model.pack_entry(entry, taps) == expected, f"{name} of T = {taps} is not at [{msb}:{lsb}]"


TESTS = [
    test_pure_sample_position,
    test_dc_unity_gain,
    test_worst_interpolator_gain,
    test_sine_table,
    test_full_scale_never_saturates,
    test_step_lowers_ci,
    test_step_lowers_cq,
    test_step_effect_time,
    test_walk_error,
    test_entry_fields,
]


def main():
    global fault
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="pass one wrong input to the checks")
    fault = parser.parse_args().fault
    if fault:
        print(f"fault: {FAULTS[fault]}")
    passed = failed = 0
    for test in TESTS:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
        except Exception as error:  # a crash is a failure too
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
