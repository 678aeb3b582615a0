#!/usr/bin/env python3
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dubhe_cpe_model import (ADDR_CPT, ADDR_CTRL, ADDR_FRAME, ADDR_FRAME_POS, ADDR_GAIN, ADDR_J0_THRESH,
                             ADDR_MODE, CARRIERS, K_EXT, MIN_GAP, OKAY, PATTERNS, DubheModel, reference_signs)

SAMPLE_RATE = 64e6 / 7
FFT_SIZES = [1024, 2048, 4096, 8192, 8192]
PATTERN_OF_MODE = [0, 1, 2, 1, 3]

# 90 km/h at 800 MHz, a 5 Hz oscillator linewidth, a typical urban delay profile
DOPPLER_HZ = 25.0 * 800e6 / 3e8
LINEWIDTH_HZ = 5.0
PATH_DELAYS = [0, 3, 9, 20, 40]
PATH_POWERS_DB = [0.0, -3.0, -6.0, -9.0, -15.0]
SCATTERERS = 8
NOISE_DB = -35.0
AMPLITUDE = 400.0
SYMBOLS = 12
GAIN = 128

SIGNS = np.array(reference_signs(CARRIERS[-1]))


def continual_positions(size, rng):
    count = min(256, size // 40)
    positions = np.sort(rng.choice(np.arange(1, size // 2 - 1), size=count, replace=False)) * 2
    return [int(p) for p in positions if p < size]


class Link:
    def __init__(self, mode, rng):
        self.rng = rng
        self.mode = mode
        self.fft = FFT_SIZES[mode]
        self.size = CARRIERS[mode]
        self.guard = self.fft // 8
        self.bins = (np.arange(self.size) - (self.size - 1) // 2) % self.fft
        powers = 10 ** (np.array(PATH_POWERS_DB) / 10)
        self.path_power = powers / powers.sum()
        self.angles = rng.uniform(0, 2 * np.pi, (len(PATH_DELAYS), SCATTERERS))
        self.phases = rng.uniform(0, 2 * np.pi, (len(PATH_DELAYS), SCATTERERS))
        self.time = 0
        self.phase_noise = 0.0

    def gains(self, samples):
        t = (self.time + np.arange(samples)) / SAMPLE_RATE
        doppler = 2 * np.pi * DOPPLER_HZ * np.cos(self.angles)
        rotation = np.exp(1j * (doppler[:, :, None] * t[None, None, :] + self.phases[:, :, None]))
        return rotation.sum(axis=1) * np.sqrt(self.path_power / SCATTERERS)[:, None]

    def transmit(self, carriers):
        spectrum = np.zeros(self.fft, dtype=complex)
        spectrum[self.bins] = carriers
        symbol = np.fft.ifft(spectrum) * math.sqrt(self.fft)
        return np.concatenate([symbol[-self.guard:], symbol])

    def receive(self, carriers):
        signal = self.transmit(carriers)
        total = len(signal)
        history = max(PATH_DELAYS)
        padded = np.concatenate([np.zeros(history, dtype=complex), signal])
        gains = self.gains(total)
        faded = np.zeros(total, dtype=complex)
        for path, delay in enumerate(PATH_DELAYS):
            faded += gains[path] * padded[history - delay:history - delay + total]
        steps = self.rng.normal(0, math.sqrt(2 * math.pi * LINEWIDTH_HZ / SAMPLE_RATE), total)
        phase = self.phase_noise + np.cumsum(steps)
        self.phase_noise = phase[-1]
        noisy = faded * np.exp(1j * phase)
        noise = 10 ** (NOISE_DB / 20) / math.sqrt(2)
        noisy += noise * (self.rng.normal(size=total) + 1j * self.rng.normal(size=total))
        window = slice(self.guard, total)
        received = np.fft.fft(noisy[window]) / math.sqrt(self.fft)

        # reference: the same symbol through the window's mean channel, with no phase noise and no ICI
        mean_gain = gains[:, window].mean(axis=1)
        response = np.zeros(self.size, dtype=complex)
        for path, delay in enumerate(PATH_DELAYS):
            response += mean_gain[path] * np.exp(-2j * np.pi * self.bins * delay / self.fft)
        self.time += total
        return received[self.bins], response * carriers


def transmitted(mode, pattern, position, continual, rng):
    size = CARRIERS[mode]
    levels = np.array([-3, -1, 1, 3]) / math.sqrt(10)
    carriers = rng.choice(levels, size) + 1j * rng.choice(levels, size)
    dx, dy = PATTERNS[pattern]
    k = np.arange(size)
    pilots = np.mod(k - K_EXT[mode], dx * dy) == dx * (position % dy)
    pilots[continual] = True
    sign = rng.choice([-1.0, 1.0])
    carriers[pilots] = sign * SIGNS[:size][pilots] * 4.0 / 3.0
    return carriers


def quantize(values):
    scaled = np.round(values * AMPLITUDE)
    i = np.clip(scaled.real, -2048, 2047).astype(int).tolist()
    q = np.clip(scaled.imag, -2048, 2047).astype(int).tolist()
    return list(zip(i, q))


def run_model(mode, pattern, continual, symbols, j0_thresh):
    model = DubheModel()
    model.reset(core=True, axi=True)
    for rank, position in enumerate(continual):
        assert model.axi_write(ADDR_CPT + 4 * rank, position) == OKAY
    writes = [(ADDR_MODE, mode | (pattern << 4) | (len(continual) << 8)), (ADDR_FRAME, 255 | (1 << 8)),
              (ADDR_GAIN, GAIN), (ADDR_J0_THRESH, j0_thresh), (ADDR_CTRL, 3), (ADDR_FRAME_POS, 1)]
    for addr, data in writes:
        assert model.axi_write(addr, data) == OKAY
    edge = 100
    for carriers in symbols:
        for index, (i, q) in enumerate(carriers):
            model.carrier(edge, index == 0, index, i, q)
            edge += 1
        edge += MIN_GAP
    assert len(model.admitted) == len(symbols)
    return model


def tracked_reference(references, continual, start):
    """The references derotated as an ideal common-phase tracker would see them with no phase noise."""
    result = []
    phase = 0.0
    for n, reference in enumerate(references):
        if n > start:
            product = np.vdot(references[n - 1][continual], reference[continual])
            if product.real < 0:
                product = -product
            phase += np.angle(product)
        result.append(reference * np.exp(-1j * phase))
    return result


def error_vector(received, reference):
    received = np.concatenate(received)
    reference = np.concatenate(reference)
    rotation = np.exp(1j * np.angle(np.vdot(reference, received)))
    error = received - rotation * reference
    return 10 * math.log10(np.sum(np.abs(error) ** 2) / np.sum(np.abs(reference) ** 2))


def check_mode(mode, seed):
    rng = np.random.default_rng(seed)
    pattern = PATTERN_OF_MODE[mode]
    size = CARRIERS[mode]
    continual = continual_positions(size, rng)
    link = Link(mode, rng)
    inputs = []
    references = []
    for n in range(SYMBOLS):
        carriers = transmitted(mode, pattern, 1 + n, continual, rng)
        received, reference = link.receive(carriers)
        inputs.append(quantize(received))
        references.append(reference * AMPLITUDE)

    tracked = run_model(mode, pattern, continual, inputs, 2048)
    phase_only = run_model(mode, pattern, continual, inputs, 0x7FFF)
    warm = PATTERNS[pattern][1] + 2

    def as_complex(values):
        array = np.array(values, dtype=float)
        return array[:, 0] + 1j * array[:, 1]

    evaluated = range(warm, SYMBOLS)
    reference = [references[n] for n in evaluated]
    derotated = tracked_reference(references, continual, 0)
    target = [derotated[n] for n in evaluated]
    figures = {
        "uncorrected": error_vector([as_complex(inputs[n]) for n in evaluated], reference),
        "corrected": error_vector([as_complex(tracked.admitted[n].outputs) for n in evaluated], target),
        "phase only": error_vector([as_complex(phase_only.admitted[n].outputs) for n in evaluated], target),
    }
    updates = sum(bool(s.notes.get("kernel_update")) for s in tracked.admitted[warm:])
    return figures, updates


def main():
    names = ["1K", "2K", "4K", "8K", "8K extended"]
    failed = []
    print("%-12s %6s %12s %11s %11s %8s" % ("size", "PP", "uncorrected", "corrected", "phase only", "kernel"))
    for mode in range(5):
        figures, updates = check_mode(mode, 1000 + mode)
        print("%-12s %6s %9.2f dB %8.2f dB %8.2f dB %5d/%d" % (
            names[mode], "PP%d" % (PATTERN_OF_MODE[mode] + 1), figures["uncorrected"], figures["corrected"],
            figures["phase only"], updates, SYMBOLS - PATTERNS[PATTERN_OF_MODE[mode]][1] - 2))
        if not figures["corrected"] < figures["uncorrected"]:
            failed.append(names[mode])
    if failed:
        print("corrected error vector not below the uncorrected one in: " + ", ".join(failed))
        return 1
    print("corrected error vector below the uncorrected one in every FFT size")
    return 0


if __name__ == "__main__":
    sys.exit(main())
