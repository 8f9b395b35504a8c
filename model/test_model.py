#!/usr/bin/env python3
# Reference model self-test

import argparse
import cmath
import filecmp
import math
import os
import random
import subprocess
import sys
import tempfile
import time

import make_cases
import petalite_model as model

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.normpath(os.path.join(HERE, "..", "tests", "cases"))
FULL_SCALE_ENERGY = 2 * 28965 ** 2
BIN_LIMIT = 1 << 26


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


def log(message):
    print("    " + message)
    sys.stdout.flush()


# Stimulus generation

def settings(log2_repetitions, cell_id=0, interferer_threshold=0, detect_threshold=16, product_shift=None):
    if product_shift is None:
        product_shift = 9 + log2_repetitions
    return model.Settings(log2_repetitions, product_shift, cell_id, interferer_threshold, detect_threshold)


def occasion(occasion_settings, preambles, interferers=(), noise=0.0, seed=11):
    case = make_cases.Case("test", occasion_settings, preambles, interferers, noise=noise, seed=seed)
    samples = make_cases.generate_samples(case)
    return samples, model.run_occasion(occasion_settings, samples)


def constant_samples(occasion_settings, values):
    samples = []
    for _ in range(occasion_settings.groups):
        for symbol in range(model.SYMBOLS):
            for antenna in range(model.ANTENNAS):
                for tone in range(model.TONES):
                    for sector in range(model.SECTORS):
                        in_phase, quadrature = values.get((sector, tone), (0, 0))
                        samples.append(model.pack_sample(sector, antenna, tone, symbol, in_phase, quadrature))
    return samples


def report_of(result, sector, candidate):
    return model.decode_report(result.reports[sector * model.CANDIDATES + candidate])


def float_dft(real, imaginary):
    output = []
    for m in range(model.POINTS):
        total = 0j
        for n in range(model.POINTS):
            if real[n] or imaginary[n]:
                total += complex(real[n], imaginary[n]) * cmath.exp(2j * math.pi * n * m / model.POINTS)
        output.append(total)
    return output


def magnitude_peak(search):
    return make_cases.magnitude_peak(search)


# Tests

def test_twiddles():
    cosine, sine = model.COSINE, model.SINE
    check(len(cosine) == 64 and len(sine) == 64, "table length")
    check((cosine[0], sine[0]) == (16384, 0), "W(0)")
    check((cosine[16], sine[16]) == (11585, 11585), "W(16) is %d %d" % (cosine[16], sine[16]))
    check((cosine[32], sine[32]) == (0, 16384), "W(32)")
    for k in range(64):
        check(abs(cosine[k] ** 2 + sine[k] ** 2 - (1 << 28)) < 40000, "|W(%d)| off unity" % k)
    output = subprocess.run([sys.executable, os.path.join(HERE, "twiddles.py")], check=True,
                            capture_output=True, text=True).stdout.splitlines()
    check(len(output) == 64, "twiddles.py printed %d lines" % len(output))
    for k, line in enumerate(output):
        index, rest = line.split(":", 1)
        fields = rest.split("{")[1].split("}")[0].split(",")
        printed = [model.to_signed(int(field.strip().split("'h")[1], 16), 16) for field in fields]
        check(index == "6'd%d" % k and printed == [cosine[k], sine[k]], "printed line %d: %s" % (k, line))
    log("W(1) = %d + j%d, W(63) = %d + j%d, 64 printed case lines parse back" % (
        cosine[1], sine[1], cosine[63], sine[63]))


def independent_gold(c_init, length):
    x1 = 1
    x2 = c_init
    bits = []
    for n in range(1600 + length):
        if n >= 1600:
            bits.append((x1 ^ x2) & 1)
        x1 = (x1 >> 1) | ((((x1 >> 3) ^ x1) & 1) << 30)
        x2 = (x2 >> 1) | ((((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1) << 30)
    return bits


def test_gold_and_hopping():
    for c_init in (0, 1, 2, 77, 300, 511):
        check(model.gold_sequence(c_init, 1400) == independent_gold(c_init, 1400),
              "Gold sequence differs from a shift-register version for c_init %d" % c_init)
    for cell_id in range(512):
        offsets = model.hopping_offsets(cell_id, 128)
        check(all(0 <= f <= 11 for f in offsets), "f out of range")
        check(all(offsets[t] != offsets[t - 1] for t in range(1, 128)), "f(t) = f(t-1) for cell %d" % cell_id)
    for cell_id in (0, 2, 77):
        tones = model.hopping_tones(cell_id, 64)
        for group in range(64):
            column = sorted(tones[c][group] for c in range(model.CANDIDATES))
            check(column == list(range(model.TONES)), "group %d tones are not a permutation" % group)
        for c in range(model.CANDIDATES):
            check(all(t // 12 == c // 12 for t in tones[c]), "candidate %d left its set" % c)
            check(tones[c][3] % 12 == (c % 12 + 6) % 12, "n(c, 3) of candidate %d" % c)
            check(all(abs(tones[c][i] - tones[c][i - 1]) <= 11 for i in range(1, 64)), "hop range")
    log("Gold sequence matches a 31-bit shift-register version for 6 values of c_init")
    log("f(t) cell_id 0: %s" % model.hopping_offsets(0, 8))
    log("f(t) cell_id 2: %s" % model.hopping_offsets(2, 8))


def test_impulse_transform():
    rng = random.Random(5)
    worst = 0
    for d in (1, 5, 11):
        real = [0] * model.POINTS
        imaginary = [0] * model.POINTS
        real[d] = 2000
        output_re, output_im = model.transform(real, imaginary)
        check(output_re[0] == 2000 and output_im[0] == 0, "X(0) of an impulse at %d" % d)
        for m in range(model.POINTS):
            exact = 2000 * cmath.exp(2j * math.pi * d * m / model.POINTS)
            error = max(abs(output_re[m] - exact.real), abs(output_im[m] - exact.imag))
            worst = max(worst, error)
            check(error <= 4, "impulse at %d: X(%d) = %d%+dj, exact %.1f%+.1fj" % (
                d, m, output_re[m], output_im[m], exact.real, exact.imag))
    for _ in range(20):
        real = [0] * model.POINTS
        imaginary = [0] * model.POINTS
        for d in range(1, 12):
            real[d] = rng.randint(-2048, 2048)
            imaginary[d] = rng.randint(-2048, 2048)
        statistics = {"transform_saturations": 0}
        output_re, output_im = model.transform(real, imaginary, statistics)
        exact = float_dft(real, imaginary)
        check(statistics["transform_saturations"] == 0, "transform saturated on |x| <= 2048")
        for m in range(model.POINTS):
            error = max(abs(output_re[m] - exact[m].real), abs(output_im[m] - exact[m].imag))
            worst = max(worst, error)
            check(error <= 8, "random input: X(%d) off by %.1f" % (m, error))
    log("impulses at d = 1, 5, 11 and 20 random inputs: largest error %.2f LSB against a float DFT" % worst)


def test_clean_preambles():
    rows = []
    for log2_repetitions, cell_id in ((0, 0), (1, 0), (1, 2), (2, 0)):
        for delay in (0.0, 1.0, 10.4, 31.0, 47.7, 64.0, 99.3, 127.0, 127.6):
            preamble = make_cases.Preamble(1, 17, delay, 6000)
            _, result = occasion(settings(log2_repetitions, cell_id), [preamble])
            report = report_of(result, 1, 17)
            search = result.search_of(1, 17)
            rows.append((1 << log2_repetitions, cell_id, delay, report["timing"], magnitude_peak(search)))
            check(report["detected"], "R %d delay %.1f not detected" % (1 << log2_repetitions, delay))
            check(report["timing"] == preamble.expected_timing, "R %d delay %.1f: m %d, expected %d" % (
                1 << log2_repetitions, delay, report["timing"], preamble.expected_timing))
            check(len(result.detected()) == 1, "an empty candidate was detected")
    for repetitions, cell_id, delay, timing, magnitude in rows:
        if delay == 10.4:
            log("R %d cell_id %d delay 10.4: signed-real peak m %d, magnitude peak m %d" % (
                repetitions, cell_id, timing, magnitude))
    wrong = [row for row in rows if row[2] == 10.4 and row[4] != 10]
    check(any(row[0] == 1 for row in wrong), "the magnitude peak is right at R 1, delay 10.4")
    check(any(row[0] == 2 and row[1] == 2 for row in wrong), "the magnitude peak is right at R 2, cell_id 2, delay 10.4")
    log("%d preambles at whole and fractional delays, R 1, 2 and 4: all at the nearest point" % len(rows))


def test_hop_signs():
    delay = 23.0
    _, result = occasion(settings(2), [make_cases.Preamble(0, 6, delay, 6000)])
    hops = [result.tones[6][i] - result.tones[6][i - 1] for i in range(1, 16)]
    check(any(h > 0 for h in hops) and any(h < 0 for h in hops), "candidate 6 does not hop both ways")
    bins = result.bins[0][6]
    for d in range(1, 12):
        real, imaginary, count = bins[d]
        if count == 0:
            continue
        angle = math.atan2(imaginary, real)
        expected = -2 * math.pi * d * delay / model.POINTS
        error = abs(cmath.phase(cmath.exp(1j * (angle - expected))))
        check(error < 0.01, "bin %d phase %.3f, expected %.3f" % (d, angle, expected))
        check(abs(complex(real, imaginary)) > 0.99 * count * abs(complex(*bins[1][:2])) / bins[1][2],
              "bin %d lost magnitude (rising and falling pairs not coherent)" % d)
    search = result.search_of(0, 6)
    mirror = search.spectrum_re[(model.POINTS - int(delay)) % model.POINTS]
    check(search.timing == int(delay), "peak at %d" % search.timing)
    check(mirror < 0.3 * search.peak, "mirror peak %d against %d" % (mirror, search.peak))
    log("hops %s: every bin at the phase of its distance, peak %d at m %d, mirror m %d at %d" % (
        hops, search.peak, search.timing, model.POINTS - int(delay), mirror))


def test_zero_count_bins():
    _, result = occasion(settings(0), [make_cases.Preamble(2, 30, 50.0, 6000)])
    for sector in range(model.SECTORS):
        for candidate in range(model.CANDIDATES):
            counts = [result.bins[sector][candidate][d][2] for d in range(1, 12)]
            check([d for d in range(1, 12) if counts[d - 1]] == [1, 6], "R 1 bins used: %s" % counts)
            check(counts[0] == 2 and counts[5] == 1, "R 1 counts %s" % counts)
    bins = [[0, 0, 0] for _ in range(12)]
    bins[2] = [1000, -1000, 0]
    bins[3] = [-7, 7, 2]
    bins[4] = [-2, 1, 3]
    search = model.Search(1, 5, bins, 3)
    check(search.quotient_re[1] == 0 and search.quotient_im[1] == 0, "a count-0 bin did not enter as zero")
    check((search.quotient_re[2], search.quotient_im[2]) == (-3, 3), "division does not truncate toward zero")
    check((search.quotient_re[3], search.quotient_im[3]) == (0, 0), "small quotient")
    check(search.scaled_re[2] == -24, "undo shift")
    empty = model.Search(2, 47, [[0, 0, 0] for _ in range(12)], 0)
    check(empty.report(0) == (2 << 29) | (47 << 23), "all-zero-count report %08x" % empty.report(0))
    zeros = [[0, 0, 0] for _ in range(12)]
    zeros[1] = [1, -1, 4]
    quiet = model.Search(0, 9, zeros, 0)
    check(quiet.any and quiet.noise == 0 and not quiet.detected(0) and quiet.report(0) == 9 << 23,
          "counts without a quotient must report zeros")
    log("R 1 uses bins 1 (count 2) and 6 (count 1) only, count-0 bins enter as zero, -7/2 gives -3")


def test_full_scale_energy():
    values = {(0, 20): make_cases.FULL_SCALE}
    samples = constant_samples(settings(0), values)
    for threshold in (1, 64, 255):
        result = model.run_occasion(settings(0, interferer_threshold=threshold), samples)
        for record in result.records:
            if record.sector == 0:
                check(record.energy[20] == FULL_SCALE_ENERGY, "energy %d" % record.energy[20])
                check(record.flags[20] and sum(record.flags) == 1, "tone 20 flags %s" % record.flags)
        check(result.flagged_count == 4, "FLAGGED %d" % result.flagged_count)
    check(FULL_SCALE_ENERGY < 1 << 32, "energy above 32 bits")
    log("I 23171, Q 23170 on four antennas: E = %d (< 2^32), flagged at T_i 1, 64 and 255" % FULL_SCALE_ENERGY)


def test_interferer_single_repetition():
    interferers = [make_cases.Interferer(0, 0), make_cases.Interferer(0, 1), make_cases.Interferer(1, 30)]
    preambles = [make_cases.Preamble(0, 40, 70.3, 6000), make_cases.Preamble(1, 12, 8.0, 6000)]
    _, flagged = occasion(settings(0, interferer_threshold=64), preambles, interferers, noise=5.0)
    check(flagged.flagged_count == 4 * 3, "FLAGGED %d" % flagged.flagged_count)
    for candidate in range(model.CANDIDATES):
        tones = set(flagged.tones[candidate])
        counts = sum(flagged.bins[0][candidate][d][2] for d in range(1, 12))
        if tones & {0, 1}:
            check(counts < 3, "sector 0 candidate %d kept a flagged pair" % candidate)
    check(report_of(flagged, 0, 40)["timing"] == 70 and report_of(flagged, 1, 12)["timing"] == 8, "timing")
    check(len(flagged.detected()) == 2, "detections %d" % len(flagged.detected()))
    _, unflagged = occasion(settings(0, interferer_threshold=0), preambles, interferers, noise=5.0)
    real, imaginary, count = unflagged.bins[0][0][1]
    expected = 4 * ((FULL_SCALE_ENERGY + 256) >> 9)
    check(count == 2 and abs(real - expected) <= 4 and abs(imaginary) <= 4,
          "interferer bin %d %d %d, expected about %d" % (real, imaginary, count, expected))
    check(unflagged.statistics["bin_saturations"] == 0, "bins saturated")
    log("flags on: FLAGGED 12, preambles at m 70 and 8; flags off: bin (0, 0, d 1) = %d + j%d over 2 pairs, no saturation" % (
        real, imaginary))


def test_bin_saturation():
    values = {(0, 0): (32767, 0), (0, 1): (32767, -32768)}
    samples = constant_samples(settings(0), values)
    result = model.run_occasion(settings(0, product_shift=0), samples)
    real, imaginary, count = result.bins[0][0][1]
    check((real, imaginary, count) == (BIN_LIMIT - 1, -BIN_LIMIT, 2), "saturated bin %d %d %d" % (real, imaginary, count))
    check(result.statistics["product_saturations"] > 0 and result.statistics["bin_saturations"] > 0, "no saturation seen")
    search = result.search_of(0, 0)
    check(search.quotient_re[0] == (BIN_LIMIT - 1) // 2 and search.quotient_im[0] == -BIN_LIMIT // 2, "quotients")
    check(search.exponent == 15 and search.input_im[1] == -1024, "exponent %d" % search.exponent)
    log("product_shift 0: bin (0, 0, d 1) = %d %d, products and sums clamp to 27 bits, e %d" % (
        real, imaginary, search.exponent))


def test_discard_rules():
    preambles = [make_cases.Preamble(0, 3, 20.4, 6000), make_cases.Preamble(2, 33, 90.0, 7000)]
    occasion_settings = settings(0)
    samples, reference = occasion(occasion_settings, preambles, noise=5.0)
    rng = random.Random(9)

    # invalid tags anywhere in the stream
    noisy = list(samples)
    for _ in range(200):
        tag = rng.choice([(3, rng.randrange(4), rng.randrange(48), rng.randrange(5)),
                          (rng.randrange(3), rng.randrange(4), rng.randrange(48, 64), rng.randrange(5)),
                          (rng.randrange(3), rng.randrange(4), rng.randrange(48), rng.randrange(5, 8))])
        noisy.insert(rng.randrange(len(noisy)), model.pack_sample(*tag, rng.randrange(-32768, 32768), 77))

    # samples after a sector's last group
    noisy += [model.pack_sample(s, 0, 5, 0, 30000, 30000) for s in range(3)] * 10

    # sector-major order and shuffled symbols
    by_sector = []
    for group in range(occasion_settings.groups):
        chunk = samples[group * 2880:(group + 1) * 2880]
        for sector in range(model.SECTORS):
            per_symbol = [[] for _ in range(model.SYMBOLS)]
            for sample in chunk:
                fields = model.unpack_sample(*sample)
                if fields[0] == sector:
                    per_symbol[fields[3]].append(sample)
            for symbol_samples in per_symbol:
                rng.shuffle(symbol_samples)
                by_sector += symbol_samples

    for name, variant in (("invalid tags and trailing samples", noisy), ("sector-major, shuffled symbols", by_sector)):
        result = model.run_occasion(occasion_settings, variant)
        check(result.reports == reference.reports, "%s changed the reports" % name)
        log("%s: same 144 reports" % name)

    core = model.Core()
    for sample in samples[:5000]:
        core.sample(*sample)
    core.strobe(occasion_settings)
    for sample in samples:
        core.sample(*sample)
    check([s.report(0) for s in core.search()] == [s.report(0) for s in reference.searches],
          "samples before the strobe were not discarded")
    log("samples before the strobe are discarded")


def test_long_occasion():
    occasion_settings = settings(7, cell_id=0, interferer_threshold=48, detect_threshold=20)
    preambles = [make_cases.Preamble(0, 9, 37.4, 6000), make_cases.Preamble(1, 45, 101.0, 5000),
                 make_cases.Preamble(2, 22, 64.6, 7000)]
    interferers = [make_cases.Interferer(0, 4), make_cases.Interferer(0, 30), make_cases.Interferer(1, 17),
                   make_cases.Interferer(2, 41)]
    start = time.time()
    _, result = occasion(occasion_settings, preambles, interferers, noise=10.0)
    log("R 128 with noise and interferers ran in %.0f s" % (time.time() - start))
    check(result.flagged_count == 512 * 4, "FLAGGED %d" % result.flagged_count)
    for preamble in preambles:
        report = report_of(result, preamble.sector, preamble.candidate)
        check(report["detected"] and report["timing"] == preamble.expected_timing,
              "R 128 preamble %d/%d at m %d" % (preamble.sector, preamble.candidate, report["timing"]))
    check(len(result.detected()) == 3, "detections %d" % len(result.detected()))
    largest = max(abs(v) for sector in result.bins for candidate in sector for entry in candidate for v in entry[:2])
    counts = max(entry[2] for sector in result.bins for candidate in sector for entry in candidate)
    averages = max(record.average for record in result.records)
    for key in ("product_saturations", "bin_saturations", "transform_saturations"):
        check(result.statistics[key] == 0, "%s %d" % (key, result.statistics[key]))
    check(averages < 1 << 38, "average above 38 bits")
    log("flags on: FLAGGED %d, preambles at m 37, 101, 65, largest |bin| %d, largest count %d, largest average %d" % (
        result.flagged_count, largest, counts, averages))

    # worst-case products with flags off
    values = {(0, tone): (-32768, -32768) for tone in range(model.TONES)}
    values.update({(1, tone): make_cases.FULL_SCALE for tone in (3, 4, 10, 11)})
    worst_settings = settings(7, cell_id=0, interferer_threshold=0)
    start = time.time()
    result = model.run_occasion(worst_settings, constant_samples(worst_settings, values))
    log("R 128 at full scale ran in %.0f s" % (time.time() - start))
    expected_counts = [[0] * 12 for _ in range(model.CANDIDATES)]
    for candidate in range(model.CANDIDATES):
        for group in range(1, worst_settings.groups):
            hop = result.tones[candidate][group] - result.tones[candidate][group - 1]
            if hop:
                expected_counts[candidate][abs(hop)] += 1
    for sector in range(model.SECTORS):
        for candidate in range(model.CANDIDATES):
            counts = [result.bins[sector][candidate][d][2] for d in range(12)]
            check(counts == expected_counts[candidate], "counts of %d/%d" % (sector, candidate))
    most = max(max(row) for row in expected_counts)
    largest = max(abs(v) for candidate in result.bins[0] for entry in candidate for v in entry[:2])
    check(most <= 383, "largest count %d" % most)
    check(largest == most * 4 * 32768, "largest |bin| %d, expected %d" % (largest, most * 4 * 32768))
    check(383 * 4 * 32768 < BIN_LIMIT, "a full bin reaches the 27-bit limit")
    for key in ("product_saturations", "bin_saturations", "transform_saturations"):
        check(result.statistics[key] == 0, "%s %d" % (key, result.statistics[key]))
    energy = max(max(record.energy) for record in result.records)
    band = max(record.band_sum for record in result.records)
    check(energy == 1 << 31 and band < 1 << 38, "energy %d, band sum %d" % (energy, band))
    log("flags off, every tone -32768 - j32768: E = 2^31, band sum %d, largest count %d, largest |bin| %d = %d x 4 x 2^15" % (
        band, most, largest, most))
    log("a bin of 383 full-scale pairs would hold %d < 2^26 = %d, so no saturation at the nominal shift" % (
        383 * 4 * 32768, BIN_LIMIT))

    # FLAGGED saturates
    flat = {(sector, tone): (8000, 8000) for sector in range(3) for tone in range(model.TONES)}
    flat_settings = settings(7, cell_id=0, interferer_threshold=1)
    result = model.run_occasion(flat_settings, constant_samples(flat_settings, flat), keep_records=False)
    check(result.flagged_total == 512 * 144 and result.flagged_count == 0xFFFF, "FLAGGED %d" % result.flagged_count)
    check(not result.detected() and all(not s.any for s in result.searches), "flat band detections")
    log("flat band at T_i 1: %d tones flagged, FLAGGED reads %d" % (result.flagged_total, result.flagged_count))


def test_case_files():
    check(os.path.isdir(CASES), "%s is missing" % CASES)
    names = [case.name for case in make_cases.build_cases()]
    for name in names:
        check(os.path.isdir(os.path.join(CASES, name)), "case %s is missing" % name)
    with tempfile.TemporaryDirectory() as folder:
        completed = subprocess.run([sys.executable, os.path.join(HERE, "make_cases.py"), "--output", folder],
                                   capture_output=True, text=True)
        check(completed.returncode == 0, "make_cases.py failed:\n" + completed.stdout + completed.stderr)
        for name in names:
            for file_name in ("settings.hex", "samples.hex", "reports.hex"):
                generated = os.path.join(folder, name, file_name)
                committed = os.path.join(CASES, name, file_name)
                check(os.path.isfile(committed), "%s is missing" % committed)
                check(filecmp.cmp(generated, committed, shallow=False), "%s differs from a fresh run" % committed)
    log("a fresh make_cases.py run reproduces all files of %d cases" % len(names))
    for name in names:
        folder = os.path.join(CASES, name)
        occasion_settings, lines, samples, reports = model.load_case(folder)
        check(len(lines) == 5 and len(reports) == 144 and lines[2] == len(samples), "%s file shape" % name)
        result = model.run_occasion(occasion_settings, samples, keep_records=False)
        check(result.reports == reports, "%s: the model disagrees with reports.hex" % name)
        check(result.flagged_count == lines[3] and len(result.detected()) == lines[4], "%s: settings.hex figures" % name)
        log("%s: %d samples, FLAGGED %d, %d detected, reports match" % (name, len(samples), lines[3], lines[4]))


TESTS = [test_twiddles, test_gold_and_hopping, test_impulse_transform, test_clean_preambles, test_hop_signs,
         test_zero_count_bins, test_full_scale_energy, test_interferer_single_repetition, test_bin_saturation,
         test_discard_rules, test_case_files, test_long_occasion]


def conjugate_on_rising_hop(previous_i, previous_q, current_i, current_q, hop):
    real = current_i * previous_i + current_q * previous_q
    imaginary = current_q * previous_i - current_i * previous_q
    if hop > 0:
        imaginary = -imaginary
    return real, imaginary


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against its properties")
    parser.add_argument("--only", action="append", help="run only this test (repeatable)")
    parser.add_argument("--mutate", choices=["rising-conjugate"],
                        help="run against a deliberately broken model, which must fail")
    arguments = parser.parse_args()

    if arguments.mutate == "rising-conjugate":
        model.pair_product = conjugate_on_rising_hop
        print("model mutated: conjugate taken on the rising hop")

    tests = [test for test in TESTS if not arguments.only or test.__name__ in arguments.only]
    failures = []
    for test in tests:
        print("%s ..." % test.__name__)
        sys.stdout.flush()
        try:
            test()
            print("PASS %s" % test.__name__)
        except Failure as failure:
            print("FAIL %s: %s" % (test.__name__, failure))
            failures.append(test.__name__)
        except Exception as error:
            print("FAIL %s: %s: %s" % (test.__name__, type(error).__name__, error))
            failures.append(test.__name__)
    print("%d of %d tests passed" % (len(tests) - len(failures), len(tests)))
    if failures:
        print("failed: %s" % ", ".join(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
