#!/usr/bin/env python3
import argparse
import math
import os
import sys

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import multiprocessing

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dubhe_cpe_model import (ADDR_CPT, ADDR_CTRL, ADDR_FRAME, ADDR_FRAME_POS, ADDR_GAIN, ADDR_J0_THRESH,
                             ADDR_KERNEL_SIG, ADDR_MODE, CARRIERS, K_EXT, MIN_GAP, OKAY, PATTERNS, DubheModel,
                             config_reset, reference_signs)
from kernel_solver import decide

SAMPLE_RATE = 64e6 / 7
CARRIER_HZ = 800e6
FFT_SIZES = [1024, 2048, 4096, 8192, 8192]
PATTERN_OF_MODE = [0, 1, 2, 1, 3]
NAMES = ["1K", "2K", "4K", "8K", "8K extended"]

# typical urban delay profile, in samples and dB
PATH_DELAYS = [0, 3, 9, 20, 40]
PATH_POWERS_DB = [0.0, -3.0, -6.0, -9.0, -15.0]
SCATTERERS = 8
NOISE_DB = -35.0
AMPLITUDE = 400.0
GAIN = 128

# speed in km/h, oscillator linewidth in Hz and symbols per run
SCENARIOS = {
    "doppler": (90.0, 5.0, 12),
    "phase noise": (1.0, 40.0, 24),
}

CHOOSING_SEEDS = range(1000, 1008)
REPORTING_SEEDS = range(2000, 2008)

# KERNEL_SIG chosen by --choose on the choosing seeds, and the reset value
RECOMMENDED_SIG = 198
RESET_SIG = config_reset()["kernel_sig"]

DOPPLER_LIMIT_DB = 0.1
PHASE_NOISE_LIMIT_DB = 0.2
KERNEL_GAIN_DB = 1.0

SIGNS = np.array(reference_signs(CARRIERS[-1]))


def continual_positions(size, rng):
    count = min(256, size // 40)
    positions = np.sort(rng.choice(np.arange(1, size // 2 - 1), size=count, replace=False)) * 2
    return [int(p) for p in positions if p < size]


class Link:
    def __init__(self, mode, rng, speed, linewidth):
        self.rng = rng
        self.fft = FFT_SIZES[mode]
        self.size = CARRIERS[mode]
        self.guard = self.fft // 8
        self.bins = (np.arange(self.size) - (self.size - 1) // 2) % self.fft
        self.doppler = speed / 3.6 * CARRIER_HZ / 3e8
        self.linewidth = linewidth
        powers = 10 ** (np.array(PATH_POWERS_DB) / 10)
        self.path_power = powers / powers.sum()
        self.angles = rng.uniform(0, 2 * np.pi, (len(PATH_DELAYS), SCATTERERS))
        self.phases = rng.uniform(0, 2 * np.pi, (len(PATH_DELAYS), SCATTERERS))
        self.time = 0
        self.phase_noise = 0.0

    def gains(self, samples):
        t = (self.time + np.arange(samples)) / SAMPLE_RATE
        doppler = 2 * np.pi * self.doppler * np.cos(self.angles)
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
        steps = self.rng.normal(0, math.sqrt(2 * math.pi * self.linewidth / SAMPLE_RATE), total)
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


def run_model(mode, pattern, continual, symbols, j0_thresh, sig):
    model = DubheModel()
    model.reset(core=True, axi=True)
    for rank, position in enumerate(continual):
        assert model.axi_write(ADDR_CPT + 4 * rank, position) == OKAY
    writes = [(ADDR_MODE, mode | (pattern << 4) | (len(continual) << 8)), (ADDR_FRAME, 255 | (1 << 8)),
              (ADDR_GAIN, GAIN), (ADDR_J0_THRESH, j0_thresh), (ADDR_KERNEL_SIG, sig), (ADDR_CTRL, 3),
              (ADDR_FRAME_POS, 1)]
    for addr, data in writes:
        # a threshold of None leaves KERNEL_SIG at its reset value
        if data is not None:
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


def as_complex(values):
    array = np.array(values, dtype=float)
    return array[:, 0] + 1j * array[:, 1]


def symbol_terms(received, reference):
    """Per symbol: received energy, reference energy and their inner product."""
    return (float(np.sum(np.abs(received) ** 2)), float(np.sum(np.abs(reference) ** 2)),
            complex(np.vdot(reference, received)))


def error_vector(terms):
    """Error vector in dB after the one common rotation that fits best over all the symbols."""
    received = sum(t[0] for t in terms)
    reference = sum(t[1] for t in terms)
    product = abs(sum(t[2] for t in terms))
    return 10 * math.log10((received + reference - 2 * product) / reference)


def mixture(solves, sig):
    """Per symbol, True where the kernel in force at sig equals release 1.1's, else phase correction alone.

    The kernel in force at sig is either release 1.1's or zero, because a passing solve commits the same
    kernel and a failing one commits zero, and the phase loop never depends on the kernel.
    """
    same = True
    result = []
    for solve in solves:
        if solve["ok"]:
            same = decide(solve["d"], solve["w"], solve["n"], sig)
        if solve["zero"]:
            same = True
        result.append(same)
    return result


def run_case(job):
    scenario, mode, seed, sig, written = job
    speed, linewidth, symbols = SCENARIOS[scenario]
    rng = np.random.default_rng([seed, mode])
    pattern = PATTERN_OF_MODE[mode]
    size = CARRIERS[mode]
    continual = continual_positions(size, rng)
    link = Link(mode, rng, speed, linewidth)
    inputs = []
    references = []
    for n in range(symbols):
        carriers = transmitted(mode, pattern, 1 + n, continual, rng)
        received, reference = link.receive(carriers)
        inputs.append(quantize(received))
        references.append(reference * AMPLITUDE)

    phase_only = run_model(mode, pattern, continual, inputs, 0x7FFF, 0)
    kernel = run_model(mode, pattern, continual, inputs, 2048, 0)
    tested = run_model(mode, pattern, continual, inputs, 2048, written)
    assert tested.copies["kernel_sig"] == sig, (tested.copies["kernel_sig"], sig)

    solves = []
    for symbol in kernel.admitted:
        notes = symbol.notes
        solves.append({"ok": bool(notes.get("ok")) and notes["kernel_eligible"], "d": notes.get("d"),
                       "w": notes.get("w"), "n": notes.get("n"),
                       "zero": all(value == (0, 0) for value in notes["kernel"].values())})

    # the shortcut must give the model's own outputs at sig
    for same, a, b, c in zip(mixture(solves, sig), tested.admitted, kernel.admitted, phase_only.admitted):
        assert a.outputs == (b.outputs if same else c.outputs), (scenario, mode, seed, sig)

    warm = PATTERNS[pattern][1] + 2
    evaluated = range(warm, symbols)
    target = tracked_reference(references, continual, 0)
    terms = {
        "uncorrected": [symbol_terms(as_complex(inputs[n]), references[n]) for n in evaluated],
        "phase only": [symbol_terms(as_complex(phase_only.admitted[n].outputs), target[n]) for n in evaluated],
        "release 1.1": [symbol_terms(as_complex(kernel.admitted[n].outputs), target[n]) for n in evaluated],
    }
    committed = sum(bool(s.notes["kernel_update"]) for s in tested.admitted[warm:])
    dropped = sum(bool(s.notes["kernel_dropped"]) for s in tested.admitted[warm:])
    result = {"scenario": scenario, "mode": mode, "seed": seed, "terms": terms, "solves": solves, "warm": warm,
            "solved": symbols - warm}
    assert commits_at(result, sig) == (committed, dropped), (scenario, mode, seed, sig)
    return result


def figure_at(result, sig):
    """Error vector of the symbols as the block would output them at sig."""
    choice = mixture(result["solves"], sig)[result["warm"]:]
    terms = [k if same else p for same, k, p in zip(choice, result["terms"]["release 1.1"],
                                                     result["terms"]["phase only"])]
    return error_vector(terms)


def commits_at(result, sig):
    """Kernels committed and side taps dropped at sig, over the evaluated symbols."""
    committed = 0
    dropped = 0
    for solve in result["solves"][result["warm"]:]:
        if solve["ok"]:
            if decide(solve["d"], solve["w"], solve["n"], sig):
                committed += 1
            else:
                dropped += 1
    return committed, dropped


def run_all(seeds, sig, processes, written):
    jobs = [(scenario, mode, seed, sig, written) for scenario in SCENARIOS for mode in range(5) for seed in seeds]
    with multiprocessing.Pool(processes) as pool:
        return pool.map(run_case, jobs, chunksize=1)


def summary(results, sig):
    """Per scenario and size: mean figures over the seeds, counts, and the worst seed's kernel gain."""
    table = {}
    for scenario in SCENARIOS:
        for mode in range(5):
            group = [r for r in results if r["scenario"] == scenario and r["mode"] == mode]
            row = {name: np.mean([error_vector(r["terms"][name]) for r in group])
                   for name in ("uncorrected", "phase only", "release 1.1")}
            row["test"] = np.mean([figure_at(r, sig) for r in group])
            row["least gain"] = min(error_vector(r["terms"]["phase only"]) - error_vector(r["terms"]["release 1.1"])
                                    for r in group)
            row["committed"] = sum(commits_at(r, sig)[0] for r in group)
            row["dropped"] = sum(commits_at(r, sig)[1] for r in group)
            row["solved"] = sum(r["solved"] for r in group)
            table[(scenario, mode)] = row
    return table


def margins(table):
    """Margin of each size against its criterion, in dB; negative is a miss."""
    result = {}
    for (scenario, mode), row in table.items():
        if scenario == "doppler":
            result[(scenario, mode)] = DOPPLER_LIMIT_DB - (row["test"] - row["phase only"])
        else:
            result[(scenario, mode)] = PHASE_NOISE_LIMIT_DB - abs(row["test"] - row["release 1.1"])
    return result


def choose(results):
    """Geometric middle of the longest run of KERNEL_SIG values that meet both criteria on the choosing seeds.

    The middle is taken rather than the best worst margin, because the doppler margin stops at its limit once
    every side tap of the hardest size is dropped, and the best worst margin then sits at the edge of the run.
    """
    curve = {}
    runs = []
    for sig in range(1, 4096):
        curve[sig] = {scenario: min(margin for (name, _), margin in margins(summary_figures(results, sig)).items()
                                    if name == scenario) for scenario in SCENARIOS}
        if min(curve[sig].values()) >= 0:
            if runs and runs[-1][1] == sig - 1:
                runs[-1][1] = sig
            else:
                runs.append([sig, sig])
    if not runs:
        return None, None, curve
    low, high = max(runs, key=lambda run: run[1] - run[0])
    return round(math.sqrt(low * high)), (low, high), curve


def summary_figures(results, sig):
    """As summary, with only the figures that depend on sig, for the sweep."""
    table = {}
    for scenario in SCENARIOS:
        for mode in range(5):
            group = [r for r in results if r["scenario"] == scenario and r["mode"] == mode]
            table[(scenario, mode)] = {
                "test": np.mean([figure_at(r, sig) for r in group]),
                "phase only": np.mean([error_vector(r["terms"]["phase only"]) for r in group]),
                "release 1.1": np.mean([error_vector(r["terms"]["release 1.1"]) for r in group]),
            }
    return table


def print_table(table, scenario, sig):
    speed, linewidth, symbols = SCENARIOS[scenario]
    print("%s: %.0f km/h at %.0f MHz, %.0f Hz oscillator linewidth, %d symbols a run, KERNEL_SIG %d (T = %.4g)" % (
        scenario, speed, CARRIER_HZ / 1e6, linewidth, symbols, sig, sig / 16))
    print("%-12s %4s %12s %11s %12s %10s %8s %10s %9s" % ("size", "PP", "uncorrected", "phase only", "release 1.1",
                                                           "with test", "excess", "committed", "dropped"))
    for mode in range(5):
        row = table[(scenario, mode)]
        excess = row["test"] - row["phase only" if scenario == "doppler" else "release 1.1"]
        print("%-12s %4s %9.2f dB %8.2f dB %9.2f dB %7.2f dB %8.3f %6d/%-3d %5d/%-3d" % (
            NAMES[mode], "PP%d" % (PATTERN_OF_MODE[mode] + 1), row["uncorrected"], row["phase only"],
            row["release 1.1"], row["test"], excess, row["committed"], row["solved"], row["dropped"], row["solved"]))


def report_gain(table):
    """The phase noise scenario holds only where release 1.1's kernel gains enough on every seed."""
    gains = [table[("phase noise", mode)]["least gain"] for mode in range(5)]
    print("least gain of release 1.1's kernel over phase correction alone on one seed, phase noise: " +
          ", ".join("%s %.2f dB" % (NAMES[mode], gain) for mode, gain in enumerate(gains)))
    return int(min(gains) < KERNEL_GAIN_DB)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--choose", action="store_true", help="sweep KERNEL_SIG on the choosing seeds")
    parser.add_argument("--sig", type=int, help="KERNEL_SIG to write and report at; by default it is left at reset")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()
    processes = max(1, min(4, args.processes))

    if args.choose:
        results = run_all(CHOOSING_SEEDS, 0, processes, 0)
        sig, window, curve = choose(results)
        low, high = window if window else (1, 1)
        print("worst margin over the sizes in dB, choosing seeds")
        print("%10s %8s %12s %12s" % ("KERNEL_SIG", "T", "doppler", "phase noise"))
        for value in sorted(set([1, 8, 16, 24, 32, 48, 64, 96, 128, 192, 256, 384, 512, 1024, 2048, 4095, low, sig,
                                 high])):
            print("%10d %8.4g %12.3f %12.3f" % (value, value / 16, curve[value]["doppler"], curve[value]["phase noise"]))
        print()
        if sig is None:
            print("FAIL no KERNEL_SIG meets both criteria on the choosing seeds")
            return 1
        table = summary(results, sig)
        for scenario in SCENARIOS:
            print_table(table, scenario, sig)
            print()
        print("choosing seeds %d to %d: KERNEL_SIG %d to %d meet both criteria" % (
            CHOOSING_SEEDS[0], CHOOSING_SEEDS[-1], low, high))
        print("chosen KERNEL_SIG %d (T = %.4g), the geometric middle of that run; the script's constant is %d" % (
            sig, sig / 16, RECOMMENDED_SIG))
        return report_gain(table)

    sig = RESET_SIG if args.sig is None else args.sig
    if not 0 <= sig <= 4095:
        parser.error("KERNEL_SIG is a 12-bit field")
    results = run_all(REPORTING_SEEDS, sig, processes, args.sig)
    table = summary(results, sig)
    result_margins = margins(table)
    failed = []
    for scenario in SCENARIOS:
        print_table(table, scenario, sig)
        print()
    for (scenario, mode), margin in sorted(result_margins.items(), key=lambda item: (item[0][0], item[0][1])):
        if margin < 0:
            failed.append("%s %s (%.3f dB over its limit)" % (scenario, NAMES[mode], -margin))
    print("reporting seeds %d to %d, mean of the per-seed figures; excess limits: doppler at most %.1f dB above "
          "phase correction alone, phase noise within %.1f dB of release 1.1" % (
              REPORTING_SEEDS[0], REPORTING_SEEDS[-1], DOPPLER_LIMIT_DB, PHASE_NOISE_LIMIT_DB))
    if report_gain(table):
        failed.append("phase noise scenario: release 1.1's kernel gains less than %.1f dB" % KERNEL_GAIN_DB)
    if failed:
        print("FAIL " + "; ".join(failed))
        return 1
    print("PASS every FFT size in both scenarios at KERNEL_SIG %d%s" % (sig, " (reset)" if args.sig is None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
