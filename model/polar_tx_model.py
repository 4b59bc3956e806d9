#!/usr/bin/env python3
"""Bit-exact sample-stream model of the polar_tx datapath."""
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from coeffs import PHASES, prototype  # noqa: E402

ENV_GAIN_RESET = 0x7A00
PHASE_GAIN_RESET = 0x4000
CORDIC_STEPS = 16
CORDIC_ANGLES = [round(2 ** 20 * math.atan(2.0 ** -i) / (2 * math.pi))
                 for i in range(CORDIC_STEPS)]
INVERSE_GAIN = 19898
ENV_LIMIT = 62 * 4096 - 1


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# Front-end words

def words_to_samples(words):
    samples = []
    for word in words:
        for half in (0, 1):
            pair = word >> (32 * half)
            samples.append((signed(pair, 16), signed(pair >> 16, 16)))
    return samples


def samples_to_words(samples):
    if len(samples) % 2:
        raise ValueError("a word carries two samples")
    words = []
    for index in range(0, len(samples), 2):
        word = 0
        for half, (i, q) in enumerate(samples[index:index + 2]):
            word |= (wrap(q, 16) << 16 | wrap(i, 16)) << (32 * half)
        words.append(word)
    return words


# Resampler

def resampled_count(sample_count):
    """Outputs whose window ends inside the samples given.

    The hardware keeps producing outputs after the last word, from the zeros
    of an underflow, so the model stops at the last output it can predict.
    """
    return (9 * sample_count + 3) // 4


def resample(samples, taps=4):
    coefficients = prototype(taps)
    outputs = []
    for n in range(resampled_count(len(samples))):
        phase = (4 * n) % PHASES
        newest = (4 * n) // PHASES
        result = []
        for axis in (0, 1):
            acc = 0
            for t in range(taps):
                if newest - t >= 0:
                    acc += coefficients[phase + PHASES * t] * samples[newest - t][axis]
            result.append(saturate((acc + (1 << 14)) >> 15, 16))
        outputs.append(tuple(result))
    return outputs


# CORDIC

def cordic(i, q):
    """Return (amplitude, phase) of one sample, phase in 2^-16 turn."""
    if i < 0:
        x, y, z = -8 * i, -8 * q, 1 << 19
    else:
        x, y, z = 8 * i, 8 * q, 0
    x = signed(x, 21)
    y = signed(y, 21)

    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            z = wrap(z + CORDIC_ANGLES[step], 20)
        else:
            x, y = x - (y >> step), y + (x >> step)
            z = wrap(z - CORDIC_ANGLES[step], 20)
        x = signed(x, 21)
        y = signed(y, 21)

    amplitude = (x * INVERSE_GAIN + (1 << 17)) >> 18
    phase = wrap((z + 8) >> 4, 16)
    return amplitude, phase


# Delay lines

def delay_line(values, delay):
    """One (valid, value) per input sample, invalid with 0 until delay samples in."""
    if not 0 <= delay <= 127:
        raise ValueError("delay must be 0 to 127")
    return [(True, values[n - delay]) if n >= delay else (False, 0)
            for n in range(len(values))]


# Phase path

def frequency_word(phi, phi_previous, gain):
    delta = signed(phi - phi_previous, 16)
    return saturate((delta * gain + 32) >> 6, 24)


def phase_path(stream, gain=PHASE_GAIN_RESET):
    """(dco_valid, dco_fword) for each output sample of the phase line."""
    outputs = []
    previous = 0
    for valid, value in stream:
        phi = value if valid else 0
        fword = frequency_word(phi, previous, gain) if valid else 0
        outputs.append((valid, fword))
        previous = phi
    return outputs


# Interpolator

def interpolate(stream, gain=ENV_GAIN_RESET):
    """(valid, [x0, x1, x2, x3]) for each output sample of the amplitude line."""
    bundles = []
    previous = 0
    for valid, value in stream:
        current = value if valid else 0
        envelope = []
        for r in range(4):
            blend = (4 - r) * previous + r * current
            envelope.append(min((blend * gain) >> 14, ENV_LIMIT))
        bundles.append((valid, envelope))
        previous = current
    return bundles


# Delta-sigma modulator

class DeltaSigma:
    def __init__(self):
        self.clear()

    def clear(self):
        self.error1 = 0
        self.error2 = 0
        self.deficit = 0
        self.raw = 0

    def step(self, x, valid=True):
        if not valid:
            self.clear()
            return 0

        value = x + 2 * self.error1 - self.error2
        self.raw = value >> 12
        self.error2 = self.error1
        self.error1 = value - 4096 * self.raw

        remainder = self.raw - self.deficit
        if remainder < 0:
            assert remainder == -1, "deficit beyond one step"
            self.deficit = 1
            return 0
        self.deficit = 0
        return remainder


def modulate(bundles):
    """(pa_valid, pa_code) for each clk_tx cycle, two per bundle."""
    modulator = DeltaSigma()
    cycles = []
    for valid, envelope in bundles:
        for first in (0, 2):
            codes = [modulator.step(x, valid) for x in envelope[first:first + 2]]
            cycles.append((valid, codes[1] << 6 | codes[0]))
    return cycles


# Whole datapath

class Result:
    def __init__(self, resampled, polar, amplitude_line, phase_line, dco, pa):
        self.resampled = resampled
        self.polar = polar
        self.amplitude_line = amplitude_line
        self.phase_line = phase_line
        self.dco = dco
        self.pa = pa

    def valid_dco(self):
        return [fword for valid, fword in self.dco if valid]

    def valid_pa(self):
        return [code for valid, code in self.pa if valid]

    def aligned(self):
        """(amplitude, phase) where both lines are valid in the same sample."""
        return [(amplitude, phase)
                for (amplitude_valid, amplitude), (phase_valid, phase)
                in zip(self.amplitude_line, self.phase_line)
                if amplitude_valid and phase_valid]


def run(words, amp_delay=0, phase_delay=0, env_gain=ENV_GAIN_RESET,
        phase_gain=PHASE_GAIN_RESET, taps=4):
    if taps not in (3, 4, 5):
        raise ValueError("TAPS must be 3, 4 or 5")
    resampled = resample(words_to_samples(words), taps)
    polar = [cordic(i, q) for i, q in resampled]
    amplitude_line = delay_line([amplitude for amplitude, _ in polar], amp_delay)
    phase_line = delay_line([phase for _, phase in polar], phase_delay)
    dco = phase_path(phase_line, phase_gain)
    pa = modulate(interpolate(amplitude_line, env_gain))
    return Result(resampled, polar, amplitude_line, phase_line, dco, pa)
