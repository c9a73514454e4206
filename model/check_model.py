#!/usr/bin/env python3
# COYPU-RCB model self-check

import argparse
import cmath
import math
import random
import sys
import time
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import coypu_rcb_model as model  # noqa: E402


# Known answers worked out by hand from the specification's formulas
RNE_CASES = [
    ((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4),
    ((1, 1), 0), ((-1, 1), 0), ((3, 1), 2), ((-3, 1), -2),
    ((6, 2), 2), ((10, 2), 2), ((-6, 2), -2), ((-10, 2), -2),
    ((9, 2), 2), ((11, 2), 3), ((-9, 2), -2), ((-11, 2), -3),
    ((512, 10), 0), ((1536, 10), 2), ((-512, 10), 0), ((-1536, 10), -2),
    ((513, 10), 1), ((-513, 10), -1), ((-12345, 0), -12345), ((0, 20), 0),
]
SAT_CASES = [
    ((8191, 14), 8191), ((8192, 14), 8191), ((-8192, 14), -8192), ((-8193, 14), -8192),
    ((2 ** 19, 20), 2 ** 19 - 1), ((-2 ** 40, 20), -2 ** 19), ((-5, 14), -5),
]
RECIPROCAL_CASES = [
    (0, (0, 0)), (1, (32760, 0)), (2, (32760, 1)), (3, (21843, 1)),
    (65535, (16383, 15)), (1000000, (17179, 19)),
]

# Update 0 of a record whose only nonzero sample is sb0 I = 1000 at cycle 15
SINGLE_UPDATE_EXPECTED = {
    "e": -512000, "P": 1000000, "r1": 17179, "E": 19, "step": -8795648000,
    "W0": 131079, "error_field": 1048076, "step_word": 4294430452,
}


class Checker:
    def __init__(self):
        self.failures = []
        self.checks = 0
        self.section_failures = 0

    def section(self, name):
        self.section_name = name
        self.section_failures = 0
        self.section_checks = self.checks
        print(f"check {name} ...", flush=True)

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.section_failures += 1
            self.failures.append(f"{self.section_name}: {message}")
            if self.section_failures <= 5:
                print(f"  FAIL {message}", flush=True)

    def equal(self, seen, expected, message):
        self.expect(seen == expected, f"{message}: expected {expected}, seen {seen}")

    def done(self, note=""):
        count = self.checks - self.section_checks
        state = "ok" if self.section_failures == 0 else f"{self.section_failures} failed"
        print(f"  {state}, {count} comparisons{note}", flush=True)


def signed_bits(value):
    return abs(value).bit_length() + 1


# Synthetic traffic

def random_samples(rng, count, amplitude):
    return [rng.randint(-amplitude, amplitude) for _ in range(count)]


def make_scenario(rng, cycles, amplitude, set0, set1, delay, strobe_phase, noise,
                  valid0=None, valid1=None, start_index=0):
    """Traffic, references from the phase-0 output of known sets, and a record."""
    streams = {name: random_samples(rng, cycles, amplitude)
               for name in ("sb0_i", "sb0_q", "sb1_i", "sb1_q")}
    valid0 = valid0 or [True] * cycles
    valid1 = valid1 or [True] * cycles
    ref_strobe = [k % model.REFERENCE_PERIOD == strobe_phase for k in range(cycles)]

    # Find the parity, which depends on the strobes alone
    _, _, parity, _ = model.reference_align(ref_strobe, [0] * cycles, delay)
    detail = model.datapath_detail(streams["sb0_i"], streams["sb0_q"], valid0,
                                   streams["sb1_i"], streams["sb1_q"], valid1,
                                   parity, set0, set1)

    # Take each reference from the phase-0 output of its paired sample
    ref_data = [0] * cycles
    for c in range(cycles):
        out_index = c + delay + model.INTERP_DELAY
        if ref_strobe[c] and out_index < cycles:
            phase0 = detail["phases"][out_index][0]
            ref_data[c] = model.sat(phase0 + round(rng.gauss(0, noise)), 14)
    strobe_delayed, reference_delayed, parity, realigned = model.reference_align(
        ref_strobe, ref_data, delay)
    record = model.capture(streams["sb0_i"], streams["sb0_q"], valid0,
                           streams["sb1_i"], streams["sb1_q"], valid1,
                           strobe_delayed, reference_delayed, start_index)
    origin = model.capture_origin(strobe_delayed, start_index)
    return {"streams": streams, "detail": detail, "record": record, "origin": origin,
            "parity": parity, "realigned": realigned, "strobe_delayed": strobe_delayed}


def random_tap_set(rng, main):
    taps = [(main, rng.randint(-150, 150))]
    for i in range(1, model.TAPS):
        scale = 200 >> i
        taps.append((rng.randint(-scale, scale), rng.randint(-scale, scale)))
    return taps


# Checks

def check_constants(check):
    check.section("constants")

    # Rebuild the prototype as a Kaiser-windowed sinc, beta 4
    def bessel_i0(x):
        total, term, n = 1.0, 1.0, 1
        while term > 1e-17 * total:
            term *= (x / (2 * n)) ** 2
            total += term
            n += 1
        return total

    prototype = []
    for n in range(31):
        t = (n - 15) / 4
        sinc = 1.0 if t == 0 else math.sin(math.pi * t) / (math.pi * t)
        window = bessel_i0(4 * math.sqrt(1 - ((n - 15) / 15) ** 2)) / bessel_i0(4)
        prototype.append(round(16384 * sinc * window))
    for p in (1, 2, 3):
        check.equal(model.INTERP_COEFFS[p], [prototype[4 * j + p - 1] for j in range(8)],
                    f"phase {p} coefficients")
    check.equal([prototype[4 * j + 3] for j in range(7)], [0, 0, 0, 16384, 0, 0, 0],
                "phase 0 is the centre tap at x[k-4]")

    seeds = [round(Fraction(2 ** 15 * 64, 65 + 2 * index)) for index in range(32)]
    check.equal(model.SEED_TABLE, seeds, "seed table")
    check.equal(model.MIX_CONSTANT, round(2 ** 15 / math.sqrt(2)), "mixer constant")
    check.done()


def check_rounding(check, corrupt):
    check.section("rne and sat")
    cases = list(RNE_CASES)
    if corrupt:
        cases[0] = ((5, 1), 3)
        print("  corrupting the expectation of rne(5, 1) to 3", flush=True)
    for (x, s), expected in cases:
        check.equal(model.rne(x, s), expected, f"rne({x}, {s})")
    for (x, n), expected in SAT_CASES:
        check.equal(model.sat(x, n), expected, f"sat({x}, {n})")

    # Compare with exact rational rounding, which ties to even
    rng = random.Random(1)
    for _ in range(20000):
        s = rng.randint(0, 40)
        x = rng.randint(-2 ** 60, 2 ** 60)
        if rng.random() < 0.3:
            x = (x >> s << s) | (1 << s >> 1)
            x = -x if rng.random() < 0.5 else x
        expected = round(Fraction(x, 2 ** s))
        if model.rne(x, s) != expected:
            check.equal(model.rne(x, s), expected, f"rne({x}, {s})")
        else:
            check.expect(True, "")
    check.done()


def check_reciprocal(check, corrupt):
    check.section("reciprocal")
    cases = list(RECIPROCAL_CASES)
    if corrupt:
        cases[3] = (3, (21844, 1))
        print("  corrupting the expectation of reciprocal(3) to (21844, 1)", flush=True)
    for P, expected in cases:
        check.equal(model.reciprocal(P), expected, f"reciprocal({P})")

    # Sweep every mantissa
    worst = 0.0
    worst_m16 = None
    bounds_ok = True
    for m16 in range(32768, 65536):
        detail = model.reciprocal_detail(m16)
        bounds_ok &= (model.fits_unsigned(detail["t1"], 17) and model.fits_unsigned(detail["d"], 17)
                      and 16383 <= detail["r1"] <= 32760 and detail["E"] == 15)
        error = abs(detail["r1"] * m16 / 2 ** 30 - 1)
        if error > worst:
            worst, worst_m16 = error, m16
    check.expect(bounds_ok, "t1 and d within 17 bits, r1 from 16383 to 32760")
    check.expect(worst <= 2 ** -11.85, f"worst mantissa error 2**{math.log2(worst):.2f}")
    print(f"  worst relative error over all mantissas 2**{math.log2(worst):.3f} at M16 = {worst_m16}")

    # Sample every exponent, where truncation of M16 adds to the error
    rng = random.Random(2)
    worst_any = 0.0
    for E in range(28):
        for _ in range(2000):
            P = rng.randint(2 ** E, 2 ** (E + 1) - 1)
            r1, exponent = model.reciprocal(P)
            check.equal(exponent, E, f"exponent of {P}")
            worst_any = max(worst_any, abs(r1 * P / 2 ** (15 + E) - 1))
    check.expect(worst_any <= 2 ** -11.8, f"worst error over P 2**{math.log2(worst_any):.2f}")
    print(f"  worst relative error over sampled P of every exponent 2**{math.log2(worst_any):.3f}")
    check.done()


def check_interpolator(check):
    check.section("interpolator")

    # Check the DC gain of every phase
    for p, coefficients in model.INTERP_COEFFS.items():
        gain = sum(coefficients) / 16384
        check.expect(abs(gain - 1) < 0.002, f"phase {p} DC gain {gain:.5f}")
        print(f"  phase {p} DC gain {gain:.5f}")
    for level in (1000, -1000, 8191, -8192):
        phases = model.interpolate([level] * 40)
        for p in range(4):
            settled = phases[p][20]
            check.expect(abs(settled - level) <= abs(level) * 0.002 + 1,
                         f"constant {level} settles at {settled} in phase {p}")

    # Compare with the upsampled prototype, output m = 4k + p - 1
    rng = random.Random(3)
    x = random_samples(rng, 300, 8191)
    prototype = [0] * 31
    for p in (1, 2, 3):
        for j in range(8):
            prototype[4 * j + p - 1] = model.INTERP_COEFFS[p][j]
    prototype[15] = 16384
    phases = model.interpolate(x)
    saturated = 0
    for k in range(10, 300):
        for p in range(4):
            m = 4 * k + p - 1
            total = sum(prototype[m - 4 * n] * x[n] for n in range(len(x)) if 0 <= m - 4 * n < 31)
            expected = model.sat(model.rne(total, 14), 14)
            saturated += expected != model.rne(total, 14)
            if phases[p][k] != expected:
                check.equal(phases[p][k], expected, f"z_{p}[{k}]")
            else:
                check.expect(True, "")
    check.expect(saturated > 0, "full-scale input reaches saturation")
    check.done(f", {saturated} saturated outputs")


def check_equalizer(check):
    check.section("equalizer and tap-set switch")
    rng = random.Random(4)
    count = 400
    samples_i = random_samples(rng, count, 2048)
    samples_i = [max(-2048, min(2047, v)) for v in samples_i]
    samples_q = [max(-2048, min(2047, v)) for v in random_samples(rng, count, 2048)]
    valid = [rng.random() > 0.1 for _ in range(count)]

    # Pass samples through the reset taps
    eq_i, eq_q = model.equalize(samples_i, samples_q, valid, model.unity_taps())
    check.equal(eq_i, [v if ok else 0 for v, ok in zip(samples_i, valid)], "unity I")
    check.equal(eq_q, [v if ok else 0 for v, ok in zip(samples_q, valid)], "unity Q")

    # Work one output by hand
    taps = [(512, -256), (0, 1024)] + [(0, 0)] * (model.TAPS - 2)
    eq_i, eq_q = model.equalize([100, 7, 0], [-30, 5, 0], [1, 1, 1], taps)
    check.equal((eq_i[1], eq_q[1]), (35, 101), "hand-worked output 1")

    # Drive extreme taps into saturation both ways
    extreme = [(-2048, 2047)] * model.TAPS
    eq_i, eq_q = model.equalize([-2048] * 10, [-2048] * 10, [1] * 10, extreme)
    check.equal((eq_i[9], eq_q[9]), (8191, 2 * model.TAPS), "saturation at 8191")
    extreme = [(2047, -2048)] * model.TAPS
    eq_i, eq_q = model.equalize([-2048] * 10, [-2048] * 10, [1] * 10, extreme)
    check.equal((eq_i[9], eq_q[9]), (-8192, 2 * model.TAPS), "saturation at -8192")

    # Switch sets and compare every output with one set alone
    old_set = random_tap_set(rng, 1024)
    new_set = random_tap_set(rng, -700)
    n0 = 123
    switched = model.equalize(samples_i, samples_q, valid, model.switched_taps(old_set, new_set, n0))
    old_only = model.equalize(samples_i, samples_q, valid, old_set)
    new_only = model.equalize(samples_i, samples_q, valid, new_set)
    for k in range(count):
        reference = old_only if k < n0 else new_only
        check.equal((switched[0][k], switched[1][k]), (reference[0][k], reference[1][k]),
                    f"eq[{k}] around the switch at {n0}")
    check.done()


def check_recombiner(check):
    check.section("recombiner against complex mixers")
    rng = random.Random(5)
    count = 500
    z0 = {p: random_samples(rng, count, 8000) for p in range(4)}
    y0 = {p: random_samples(rng, count, 8000) for p in range(4)}
    z1 = {p: random_samples(rng, count, 8000) for p in range(4)}
    y1 = {p: random_samples(rng, count, 8000) for p in range(4)}
    parity = [k & 1 for k in range(count)]
    outputs = model.recombine(z0, y0, z1, y1, parity)
    for k in range(count):
        for p in range(4):
            n = 4 * k + p
            mixed = ((z0[p][k] + 1j * y0[p][k]) * cmath.exp(1j * math.pi * n / 4)
                     + (z1[p][k] + 1j * y1[p][k]) * cmath.exp(3j * math.pi * n / 4)).real
            expected = max(-8192, min(8191, mixed))
            check.expect(abs(outputs[k][p] - expected) <= 1,
                         f"out_{p}[{k}] = {outputs[k][p]}, mixer gives {mixed:.2f}")

    check.equal(model.unpack_output(model.pack_output((-8192, 8191, -1, 0))), (-8192, 8191, -1, 0),
                "output word round trip")
    check.equal(model.pack_output((-1, 0, 0, 0)), 0x3FFF, "phase 0 in bits 13:0")
    check.done()


def check_alignment(check):
    check.section("reference alignment and parity")
    count = 200
    for delay in range(16):
        for phase in (0, 1, 6, 15):
            strobe = [k % 16 == phase for k in range(count)]
            data = [k * 3 - 100 for k in range(count)]
            strobe_delayed, reference_delayed, parity, realigned = model.reference_align(strobe, data, delay)
            check.equal(parity[0], 0, "first sample has P = 0")
            for k in range(count):
                expected = k >= delay and strobe[k - delay]
                check.equal(strobe_delayed[k], expected, f"strobe pairs sample {k}")
                if expected:
                    check.equal(parity[k], 0, f"P at reference instant {k}")
                    check.equal(reference_delayed[k], data[k - delay], f"reference at {k}")
                else:
                    check.equal(reference_delayed[k], 0, f"reference zero at {k}")
                if k > 0 and not strobe_delayed[k]:
                    check.equal(parity[k], 1 - parity[k - 1], f"alternation at {k}")
            expected_realign = (phase + delay) % 2 == 1
            check.equal(sum(realigned), int(expected_realign), f"realignments, delay {delay}, phase {phase}")

    # Change the delay in mid-stream by one cycle
    strobe = [k % 16 == 0 for k in range(count)]
    delays = [0 if k < 100 else 1 for k in range(count)]
    _, _, parity, realigned = model.reference_align(strobe, [0] * count, delays)
    check.equal([k for k in range(count) if realigned[k]], [113], "realignment after a delay change")
    check.done()


def check_datapath(check):
    check.section("data path with reset taps")
    rng = random.Random(6)
    count = 300
    streams = [random_samples(rng, count, 2047) for _ in range(4)]
    valid0 = [rng.random() > 0.05 for _ in range(count)]
    valid1 = [rng.random() > 0.05 for _ in range(count)]
    strobe = [k % 16 == 3 for k in range(count)]
    _, _, parity, _ = model.reference_align(strobe, [0] * count, 5)
    outputs = model.datapath(streams[0], streams[1], valid0, streams[2], streams[3], valid1, parity,
                             model.unity_taps(), model.unity_taps())
    for k in range(count):
        m = k - 4
        valid = m >= 0 and valid0[m] and valid1[m]
        check.equal(outputs[k][0], valid, f"out_valid[{k}]")
        if not valid:
            check.equal(outputs[k][1], 0, f"out_sample[{k}] zero while invalid")
            continue
        sign = -1 if parity[k] else 1
        phase0 = model.unpack_output(outputs[k][1])[0]
        check.equal(phase0, model.sat(sign * (streams[0][m] + streams[2][m]), 14), f"phase 0 of out[{k}]")
    check.done()


def check_capture(check):
    check.section("snapshot words and capture")
    rng = random.Random(7)
    fields = (-2048, 2047, -1, 0x5A5 - 2048, -8192, 1, 1)
    word = model.snapshot_word(fields[0], fields[1], True, fields[2], fields[3], True, True, fields[4])
    unpacked = model.unpack_snapshot_word(word)
    check.equal((unpacked["sb0_i"], unpacked["sb0_q"], unpacked["sb1_i"], unpacked["sb1_q"],
                 unpacked["reference"], unpacked["strobe"], unpacked["valid"]), fields, "word round trip")
    word = model.snapshot_word(5, 6, True, 7, 8, False, False, 99)
    check.equal(word, (5 | 6 << 12), "invalid subband and missing strobe zeroed")

    count = 2300
    for start in (0, 17, 40):
        for delay in (0, 7):
            scenario = make_scenario(rng, count, 1000, model.unity_taps(), model.unity_taps(), delay,
                                     rng.randint(0, 15), 0, start_index=start)
            record = scenario["record"]
            origin = scenario["origin"]
            check.expect(scenario["strobe_delayed"][origin - 1] and origin - 1 >= start,
                         "record starts after a delayed strobe")
            strobes = [t for t in range(2048) if model.unpack_snapshot_word(record[t])["strobe"]]
            check.equal(strobes, [model.update_time(j) for j in range(128)], "references in the record")
    check.equal(model.bank_location(2047), (7, 255), "bank of record cycle 2047")
    check.done()


def check_tap_words(check):
    check.section("tap words and starting taps")
    word = model.pack_tap_word(-2048, 2047, -1, 5)
    check.equal(word >> 48, 0, "bits 63:48 zero")
    check.equal(model.unpack_tap_word(word | (0xFFFF << 48)), (-2048, 2047, -1, 5), "tap word round trip")
    W = model.initial_taps()
    check.equal(W[model.tap_index(0, 0, 0)], 1024 << 8, "reset tap sb0 real 0")
    check.equal(W[model.tap_index(1, 0, 0)], 1024 << 8, "reset tap sb1 real 0")
    check.equal(sum(1 for value in W if value), 2, "reset taps zero elsewhere")
    check.equal(model.tap_words_from_trained(W)[0], model.pack_tap_word(1024, 0, 1024, 0), "reset word 0")

    rng = random.Random(8)
    W = [rng.randint(-2 ** 19, 2 ** 19 - 1) for _ in range(4 * model.TAPS)]
    loaded = model.trained_from_tap_words(model.tap_words_from_trained(W))
    check.equal(loaded, [value >> 8 << 8 for value in W], "stored set loads with low bits zero")
    set0, set1 = model.tap_sets_from_words(model.tap_words_from_trained(W))
    check.equal((set0, set1), model.tap_sets_from_trained(W), "equalizer sets from words")
    check.done()


def check_single_update(check, corrupt):
    check.section("single update worked by hand")
    record = [model.snapshot_word(0, 0, True, 0, 0, True, False, 0)] * 2048
    record[15] = model.snapshot_word(1000, 0, True, 0, 0, True, True, 500)
    result = model.train(record, model.initial_taps(), 0)
    expected = dict(SINGLE_UPDATE_EXPECTED)
    if corrupt:
        expected["step_word"] ^= 1
        print("  corrupting the expected step word", flush=True)
    seen = {"e": result["e"][0], "P": result["P"][0], "r1": result["r1"][0], "E": result["E"][0],
            "step": result["step"][0], "W0": result["W"][0][0],
            "error_field": result["error_field"][0], "step_word": result["step_word"][0]}
    for key, value in expected.items():
        check.equal(seen[key], value, key)
    check.equal(result["W"][0][1:], model.initial_taps()[1:], "other taps unchanged")
    check.equal(result["log_words"][0], expected["error_field"] << 12, "log word 0 without stamp")
    check.expect(all(result["zero_step"][1:]), "later updates see no strobe")
    check.done()


def check_prediction(check, corrupt):
    check.section("prediction against the data path output")
    rng = random.Random(9)
    set0 = random_tap_set(rng, 900)
    set1 = random_tap_set(rng, -600)
    W = [0] * (4 * model.TAPS)
    for subband, tap_set in enumerate((set0, set1)):
        for i, (a, b) in enumerate(tap_set):
            W[model.tap_index(subband, i, 0)] = a << 8
            W[model.tap_index(subband, i, 1)] = b << 8

    # Strobes at odd ports with an odd delay, so parity must realign
    scenario = make_scenario(rng, 2200, 2000, set0, set1, 3, 10, 0.0, start_index=30)
    check.expect(any(scenario["realigned"]), "parity realigned once")
    fields = [model.unpack_snapshot_word(word) for word in scenario["record"]]
    w = model.active_taps(W)
    half = 2 * model.TAPS
    for j in range(128):
        t = model.update_time(j)
        u = model.regressor(fields, t)
        y0 = sum(u[n] * w[n] for n in range(half))
        y1 = sum(u[n] * w[n] for n in range(half, 2 * half))
        expected = model.sat(model.sat(model.rne(y0, 10), 14) + model.sat(model.rne(y1, 10), 14), 14)
        if corrupt and j == 5:
            expected += 1
            print("  corrupting the expected phase-0 output of update 5", flush=True)
        k = scenario["origin"] + t
        phase0 = model.unpack_output(scenario["detail"]["out_sample"][k + 4])[0]
        check.equal(phase0, expected, f"phase 0 paired with update {j}")
        check.equal(fields[t]["reference"], phase0, f"reference of update {j}")

    # Start from the true taps, so the first error is the equalizers' rounding
    result = model.train(scenario["record"], W, 0)
    check.expect(abs(result["e"][0]) <= 1024, f"first error {result['e'][0] / 1024:.3f} LSB")

    # Check that every error uses the taps of the update before it
    previous = W
    for j in range(128):
        t = model.update_time(j)
        u = model.regressor(fields, t)
        y = sum(a * b for a, b in zip(u, model.active_taps(previous)))
        check.equal(result["e"][j], fields[t]["reference"] * 1024 - y, f"error of update {j}")
        previous = result["W"][j]
    check.done()


def error_energy(errors):
    return sum((e / 1024) ** 2 for e in errors) / len(errors)


def misalignment(W, set0, set1):
    target = []
    for tap_set in (set0, set1):
        for a, b in tap_set:
            target += [a / 1024, b / 1024]
    trained = [value / 2 ** 18 for value in W]
    return sum((x - y) ** 2 for x, y in zip(trained, target)) / sum(x * x for x in target)


def db(value):
    return 10 * math.log10(value) if value > 0 else float("-inf")


def run_training(rng, set0, set1, mu_shift, records, noise, label):
    W = model.initial_taps()
    first = None
    history = []
    for record_number in range(records):
        scenario = make_scenario(rng, 2100, 1000, set0, set1, rng.randint(0, 15), rng.randint(0, 15), noise)
        result = model.train(scenario["record"], W, mu_shift)
        if first is None:
            first = error_energy(result["e"][:16])
        W = result["W_final"]
        history.append((error_energy(result["e"][-16:]), misalignment(W, set0, set1)))
    print(f"  {label}, mu = 2**-{mu_shift}: error energy of updates 0-15 {first:.1f}, then per record "
          + ", ".join(f"{energy:.2f}" for energy, _ in history) + " (LSB**2)")
    print(f"  {label}, mu = 2**-{mu_shift}: tap misalignment per record "
          + ", ".join(f"{db(value):.1f}" for _, value in history) + " dB")
    return first, history, W


def check_convergence(check):
    check.section("NLMS convergence")
    rng = random.Random(10)
    set0 = random_tap_set(rng, 800)
    set1 = random_tap_set(rng, 700)
    floor = 1.0 / 12 + 2 * (1.0 / 12) + 1.0

    # Quarter step over several records, continuing from the retained taps
    first, history, W = run_training(rng, set0, set1, 2, 6, 1.0, "real taps")
    # With 4 * TAPS real coefficients and a quarter step, the time constant is close to one record of 128 updates
    check.expect(history[0][0] < first / 3, "error energy falls within the first record")
    check.expect(history[-1][0] < 3 * floor, f"error energy reaches the noise floor ({floor:.2f})")
    check.expect(history[-1][1] < history[0][1] / 10, "misalignment keeps falling over records")

    # Check that applying the trained set shrinks the output error
    trained0, trained1 = model.tap_sets_from_trained(W)
    scenario = make_scenario(rng, 2100, 1000, set0, set1, 0, 0, 0.0)
    strobe_delayed = scenario["strobe_delayed"]
    trained = model.datapath_detail(*[scenario["streams"][name] for name in ("sb0_i", "sb0_q")],
                                    [True] * 2100,
                                    *[scenario["streams"][name] for name in ("sb1_i", "sb1_q")],
                                    [True] * 2100, scenario["parity"], trained0, trained1)
    residual = [trained["phases"][k][0] - scenario["detail"]["phases"][k][0]
                for k in range(40, 2100) if strobe_delayed[k - 4]]
    energy = sum(r * r for r in residual) / len(residual)
    check.expect(energy < 4.0, f"phase-0 error with the trained set {energy:.2f} LSB**2")
    print(f"  phase-0 error energy at reference instants with the trained set {energy:.2f} LSB**2")

    # Full step in one record
    first, history, _ = run_training(rng, set0, set1, 0, 1, 1.0, "real taps")
    check.expect(history[0][0] < first / 10 and history[0][1] < 0.01, "full step converges within one record")

    # Imaginary main taps, so that the sign of u = -Q matters
    imaginary0 = [(b, a) for a, b in random_tap_set(rng, 900)]
    imaginary1 = [(b, a) for a, b in random_tap_set(rng, -800)]
    first, history, W = run_training(rng, imaginary0, imaginary1, 2, 5, 1.0, "imaginary taps")
    check.expect(history[-1][1] < 0.01, "imaginary taps found with their sign")
    trained0, trained1 = model.tap_sets_from_trained(W)
    check.expect(abs(trained0[0][1] - imaginary0[0][1]) < 20 and abs(trained1[0][1] - imaginary1[0][1]) < 20,
                 f"main imaginary taps {trained0[0][1]}, {trained1[0][1]} against "
                 f"{imaginary0[0][1]}, {imaginary1[0][1]}")
    check.done()


def check_full_scale(check):
    check.section("full-scale regressor and extreme taps")
    for taps in range(3, 9):
        widest = {"y": 0, "e": 0, "P": 0, "step": 0, "step * u": 0}
        for sign in (1, -1):
            record = [model.snapshot_word(-2048, -2048, True, -2048, -2048, True, True,
                                          -8192 if sign > 0 else 8191)] * 2048
            W = []
            for _ in range(2 * taps):
                W += [-2 ** 19, 2 ** 19 - 1] if sign > 0 else [2 ** 19 - 1, -2 ** 19]
            result = model.train(record, W, 0, taps)
            for j in range(128):
                widest["y"] = max(widest["y"], signed_bits(result["y"][j]))
                widest["e"] = max(widest["e"], signed_bits(result["e"][j]))
                widest["P"] = max(widest["P"], result["P"][j].bit_length())
                widest["step"] = max(widest["step"], signed_bits(result["step"][j]))
                for u in result["u"][j]:
                    widest["step * u"] = max(widest["step * u"], signed_bits(result["step"][j] * u))
                check.expect(all(model.fits_signed(value, 20) for value in result["W"][j]), "W within 20 bits")
            check.equal(result["P"][0], 4 * taps * 2 ** 22, "full-scale power")
            y = sign * 2 * taps * (2 ** 22 + 2048 * 2047)
            reference = -8192 if sign > 0 else 8191
            check.equal(result["y"][0], y, "full-scale prediction")
            check.equal(result["e"][0], reference * 1024 - y, "full-scale error")
        limits = {"y": 29, "e": 30, "P": 28, "step": 46, "step * u": 59}
        for name, bits in widest.items():
            check.expect(bits <= limits[name], f"TAPS = {taps}: {name} needs {bits} bits, limit {limits[name]}")
        print(f"  TAPS = {taps}: bits needed " + ", ".join(f"{name} {bits}/{limits[name]}"
                                                           for name, bits in widest.items()))

    # Push one tap past the 20-bit limit
    record = [model.snapshot_word(0, 0, True, 0, 0, True, False, 0)] * 2048
    record[15] = model.snapshot_word(2047, 0, True, 0, 0, True, True, 8191)
    W = model.initial_taps()
    W[0] = 2 ** 19 - 1
    result = model.train(record, W, 0)
    check.equal(result["W"][0][0], 2 ** 19 - 1, "tap saturates at the 20-bit maximum")
    check.expect(result["step"][0] > 0, "positive step")
    check.done()


def check_zero_steps(check):
    check.section("zero steps")
    record = [0] * 2048
    result = model.train(record, model.initial_taps(), 3)
    check.expect(all(result["zero_step"]), "zero record gives only zero steps")
    check.equal(set(result["step_word"]), {0}, "zero step words")
    check.equal(result["W_final"], model.initial_taps(), "taps unchanged")
    check.equal(result["tap_words"][0], model.pack_tap_word(1024, 0, 1024, 0), "target set from unchanged taps")

    # Zero samples with strobes: P = 0 while the error is the reference
    record = [model.snapshot_word(0, 0, True, 0, 0, True, t % 16 == 15, 100) for t in range(2048)]
    result = model.train(record, model.initial_taps(), 0)
    check.expect(all(result["zero_step"]) and set(result["P"]) == {0}, "P = 0 gives zero steps")
    check.equal(set(result["error_field"]), {100}, "error logged as the reference")

    # Clear a valid bit inside and just outside a window, and one strobe
    rng = random.Random(11)
    scenario = make_scenario(rng, 2100, 1000, model.unity_taps(), model.unity_taps(), 0, 0, 2.0)
    record = list(scenario["record"])
    valid_bit = 1 << 63
    strobe_bit = 1 << 62
    record[model.update_time(3) - model.TAPS + 1] &= ~valid_bit
    record[model.update_time(5) - model.TAPS] &= ~valid_bit
    record[model.update_time(7)] &= ~strobe_bit
    result = model.train(record, model.initial_taps(), 0)
    zero = [j for j in range(128) if result["zero_step"][j]]
    check.equal(zero, [3, 7], "updates with zero steps")
    check.equal(result["W"][3], result["W"][2], "taps kept by update 3")
    check.equal(result["step_word"][3], 0, "zero step logged")
    check.done()


def check_speed(check):
    check.section("training time")
    rng = random.Random(12)
    scenario = make_scenario(rng, 2100, 2000, model.unity_taps(), model.unity_taps(), 0, 0, 1.0)
    start = time.perf_counter()
    model.train(scenario["record"], model.initial_taps(), 2)
    elapsed = time.perf_counter() - start
    check.expect(elapsed < 0.5, f"128 updates took {elapsed * 1000:.1f} ms")
    check.done(f", 128 updates in {elapsed * 1000:.1f} ms")


def main():
    parser = argparse.ArgumentParser(description="Self-check of the COYPU-RCB reference model")
    parser.add_argument("--corrupt", action="store_true",
                        help="feed corrupted expectations, so that the check must fail")
    args = parser.parse_args()

    check = Checker()
    start = time.perf_counter()
    steps = [
        (check_constants, ()),
        (check_rounding, (args.corrupt,)),
        (check_reciprocal, (args.corrupt,)),
        (check_interpolator, ()),
        (check_equalizer, ()),
        (check_recombiner, ()),
        (check_alignment, ()),
        (check_datapath, ()),
        (check_capture, ()),
        (check_tap_words, ()),
        (check_single_update, (args.corrupt,)),
        (check_prediction, (args.corrupt,)),
        (check_convergence, ()),
        (check_full_scale, ()),
        (check_zero_steps, ()),
        (check_speed, ()),
    ]

    # Count a crash as a failure and go on with the next check
    for function, extra in steps:
        try:
            function(check, *extra)
        except Exception as error:
            check.expect(False, f"crashed with {type(error).__name__}: {error}")
            check.done()
    elapsed = time.perf_counter() - start

    if check.failures:
        print(f"MODEL CHECK FAIL: {len(check.failures)} of {check.checks} comparisons failed "
              f"in {elapsed:.1f} s")
        return 1
    print(f"MODEL CHECK PASS: {check.checks} comparisons in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
