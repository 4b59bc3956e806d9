#!/usr/bin/env python3
"""Self-checks of the reference model on cases worked by hand."""
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import polar_tx_model as model  # noqa: E402
from coeffs import prototype  # noqa: E402


def check_angle_table():
    assert model.CORDIC_ANGLES[0] == 131072
    assert model.CORDIC_ANGLES[1] == 77376
    assert model.CORDIC_ANGLES[15] == 5


def check_zero_vector():
    # y stays 0 and every step adds its angle, so z is 290924 and P is 18183
    assert sum(model.CORDIC_ANGLES) == 290924
    assert model.cordic(0, 0) == (0, 18183)


def check_axes():
    for (i, q), phase in (((1000, 0), 0), ((0, 1000), 16384),
                          ((-1000, 0), 32768), ((0, -1000), 49152),
                          ((32767, 0), 0), ((-32768, 0), 32768)):
        amplitude, measured = model.cordic(i, q)
        assert abs(amplitude - max(abs(i), abs(q))) <= 1, (i, q, amplitude)
        assert abs(model.signed(measured - phase, 16)) <= 2, (i, q, measured)


def check_full_scale_corner():
    amplitude, phase = model.cordic(-32768, -32768)
    assert abs(amplitude - 46341) <= 2
    assert abs(model.signed(phase - 40960, 16)) <= 2
    assert amplitude < 1 << 17


def check_resampler_start():
    coefficients = prototype(4)
    outputs = model.resample([(16384, -16384), (0, 0)], 4)
    assert len(outputs) == 5
    for n in range(3):
        phase = 4 * n
        in_phase = (coefficients[phase] * 16384 + (1 << 14)) >> 15
        quadrature = (coefficients[phase] * -16384 + (1 << 14)) >> 15
        assert outputs[n] == (in_phase, quadrature), n
    assert model.resampled_count(2 * 400) == 1800


def check_modulator_zero():
    modulator = model.DeltaSigma()
    assert [modulator.step(0) for _ in range(8)] == [0] * 8
    assert (modulator.error1, modulator.error2, modulator.deficit) == (0, 0, 0)


def check_modulator_steps():
    modulator = model.DeltaSigma()
    assert [modulator.step(4096) for _ in range(8)] == [1] * 8
    modulator = model.DeltaSigma()
    assert [modulator.step(2048) for _ in range(8)] == [0, 1, 1, 0, 0, 1, 1, 0]


def check_deficit():
    # Steps 0.75, 0.75 and 0 give raw codes 0, 2 and -1, and the next raw 2 is paid out as 1
    modulator = model.DeltaSigma()
    codes = []
    raws = []
    for x in (3072, 3072, 0, 4096):
        codes.append(modulator.step(x))
        raws.append(modulator.raw)
    assert raws == [0, 2, -1, 2]
    assert codes == [0, 2, 0, 1]
    assert modulator.deficit == 0
    assert modulator.step(0, valid=False) == 0
    assert (modulator.error1, modulator.error2, modulator.deficit) == (0, 0, 0)


def check_interpolator():
    stream = [(False, 0), (True, 1000), (True, 2000)]
    bundles = model.interpolate(stream, 0x4000)
    assert bundles[0] == (False, [0, 0, 0, 0])
    assert bundles[1] == (True, [0, 1000, 2000, 3000])
    assert bundles[2] == (True, [4000, 5000, 6000, 7000])
    clamped = model.interpolate([(True, 46341)], 0x7A00)[0][1]
    assert clamped == [0, 88337, 176675, 253951]


def check_frequency_word():
    assert model.frequency_word(1, 0, 0x4000) == 256
    assert model.frequency_word(0x0001, 0xFFFF, 0x4000) == 512
    assert model.frequency_word(16384, 0, 0xFFFF) == 0x7FFFFF
    assert model.frequency_word(0x8000, 0, 0xFFFF) == -0x800000
    assert model.frequency_word(0x7FFF, 0, 0x4000) == 0x7FFF00


def check_delay_line():
    assert model.delay_line([5, 6, 7], 0) == [(True, 5), (True, 6), (True, 7)]
    assert model.delay_line([5, 6, 7], 2) == [(False, 0), (False, 0), (True, 5)]


def check_phase_start():
    outputs = model.phase_path([(False, 0), (True, 0x8000), (True, 0x8001)], 0x4000)
    assert outputs == [(False, 0), (True, -0x800000), (True, 256)]


CHECKS = [value for name, value in sorted(globals().items())
          if name.startswith("check_")]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print(f"FAIL {check.__name__} line {frame.lineno}: {frame.line} {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
