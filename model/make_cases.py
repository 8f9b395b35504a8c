#!/usr/bin/env python3
# Test case generator

import argparse
import cmath
import math
import os
import random
import sys

import petalite_model as model

DEFAULT_OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FULL_SCALE = (23171, 23170)


DETECTED = "detected"
ALL_FLAGGED = "all pairs flagged"
BELOW_THRESHOLD = "below threshold"
MARGIN = 1.1


class Preamble:
    def __init__(self, sector, candidate, delay, amplitude, expect=DETECTED):
        self.sector = sector
        self.candidate = candidate
        self.delay = delay
        self.amplitude = amplitude
        self.expect = expect

    @property
    def expected_timing(self):
        return int(math.floor(self.delay + 0.5)) % model.POINTS


class Interferer:
    def __init__(self, sector, tone, value=FULL_SCALE):
        self.sector = sector
        self.tone = tone
        self.value = value


class SteadyTone:
    """A constant tone of moderate energy, replaced like an interferer but not expected to be flagged."""

    def __init__(self, sector, tone, value):
        self.sector = sector
        self.tone = tone
        self.value = value


class Case:
    def __init__(self, name, settings, preambles, interferers=(), noise=5.0, seed=1,
                 invalid_samples=(), weak_limit=None, magnitude_wrong=False, hop_drops=0, steady=()):
        self.name = name
        self.settings = settings
        self.preambles = list(preambles)
        self.interferers = list(interferers)
        self.steady = list(steady)
        self.noise = noise
        self.seed = seed
        self.invalid_samples = list(invalid_samples)
        self.weak_limit = weak_limit
        self.magnitude_wrong = magnitude_wrong
        self.hop_drops = hop_drops


# Case table

def settings_for(log2_repetitions, cell_id, interferer_threshold, detect_threshold):
    return model.Settings(log2_repetitions=log2_repetitions, product_shift=9 + log2_repetitions,
                          cell_id=cell_id, interferer_threshold=interferer_threshold,
                          detect_threshold=detect_threshold)


WORKLOAD_CELL_ID = 107


def two_rep_cell_id():
    for cell_id in range(1, 512):
        if model.hopping_offsets(cell_id, 2)[1] == 6:
            return cell_id
    raise RuntimeError("no cell_id with a zero hop at the repetition boundary")


def build_cases():
    cases = []

    # workload: mixed preambles and one interferer tone seen by all sectors.
    # With this cell, candidates 3, 15, 27 and 39 hop over all 11 distances in 16 repetitions.
    # Flags compare a tone with its own sector's average, so a sector without a strong interferer
    # would flag its own clean preambles. Every case with flags on has an interferer in each sector.
    cases.append(Case(
        "workload", settings_for(4, WORKLOAD_CELL_ID, 64, 24),
        [Preamble(0, 0, 10.4, 6000), Preamble(0, 15, 33.7, 4000), Preamble(0, 30, 71.2, 9000),
         Preamble(0, 47, 120.6, 5000),
         Preamble(1, 5, 2.6, 7000), Preamble(1, 27, 57.3, 5000), Preamble(1, 38, 99.9, 8000),
         Preamble(2, 9, 17.0, 5000), Preamble(2, 26, 44.45, 6000), Preamble(2, 41, 126.8, 4500),
         Preamble(2, 44, 88.0, 7000)],
        [Interferer(0, 20), Interferer(1, 20), Interferer(2, 20)],
        noise=10.0, seed=101))

    # single_rep: fractional delays where a magnitude peak is wrong
    cases.append(Case(
        "single_rep", settings_for(0, 0, 0, 16),
        [Preamble(0, 3, 10.4, 8000), Preamble(0, 28, 64.0, 5000), Preamble(1, 17, 10.4, 6000),
         Preamble(1, 44, 127.6, 7000), Preamble(2, 6, 93.3, 5000), Preamble(2, 35, 40.6, 9000)],
        seed=202, magnitude_wrong=True))

    # two_rep: a repetition-boundary hop of zero
    cases.append(Case(
        "two_rep", settings_for(1, two_rep_cell_id(), 0, 16),
        [Preamble(0, 7, 10.4, 6000), Preamble(0, 19, 77.7, 5000), Preamble(1, 0, 31.2, 8000),
         Preamble(1, 46, 5.3, 4000), Preamble(2, 12, 112.6, 7000), Preamble(2, 33, 60.0, 6000)],
        seed=303, hop_drops=model.SECTORS * model.CANDIDATES))

    # interferer: full-scale tones in every sector, eight repetitions
    cases.append(Case(
        "interferer", settings_for(3, 77, 48, 20),
        [Preamble(0, 1, 12.3, 6000), Preamble(0, 25, 66.6, 5000), Preamble(0, 42, 101.1, 7000),
         Preamble(1, 10, 23.8, 6000), Preamble(1, 31, 90.4, 8000),
         Preamble(2, 4, 3.3, 5000), Preamble(2, 20, 48.9, 6000), Preamble(2, 47, 115.0, 7000)],
        [Interferer(0, 2), Interferer(0, 27), Interferer(0, 45), Interferer(1, 11), Interferer(1, 30),
         Interferer(2, 5), Interferer(2, 18), Interferer(2, 40)],
        noise=10.0, seed=404))

    # flagged: interferers on tones 3 and 9 of a set flag every pair of its candidates 2 and 8,
    # and leave candidates 3 and 9 a single pair, which stays below the detection threshold
    cases.append(Case(
        "flagged", settings_for(0, 0, 64, 16),
        [Preamble(0, 2, 20.0, 6000, ALL_FLAGGED), Preamble(0, 20, 10.4, 6000, ALL_FLAGGED),
         Preamble(0, 29, 45.8, 7000), Preamble(0, 9, 60.2, 6000, BELOW_THRESHOLD),
         Preamble(1, 38, 70.0, 6000, ALL_FLAGGED), Preamble(1, 5, 101.4, 5000),
         Preamble(2, 14, 8.6, 7000, ALL_FLAGGED), Preamble(2, 46, 33.3, 6000)],
        [Interferer(0, 3), Interferer(0, 9), Interferer(0, 15), Interferer(0, 21),
         Interferer(1, 39), Interferer(1, 45),
         Interferer(2, 15), Interferer(2, 21)],
        seed=505))

    # scaling: one strong and one weak preamble in one sector
    cases.append(Case(
        "scaling", settings_for(2, 0, 0, 24),
        [Preamble(1, 8, 54.4, 20000), Preamble(1, 27, 21.7, 800)],
        noise=10.0, seed=606, weak_limit=(1, 27, 2048)))

    # energy_carry: steady tones with E(t) between 2^15 and 2^16 whose lower-half carry is 1 in the
    # RTL's two-row energy sum (see split_energy), beside a full-scale interferer in each sector
    steady_values = [(145, -21), (-39, -154), (30, 147), (122, -77), (-143, 63), (79, -126),
                     (-85, 119), (-114, 98), (-146, -54)]
    cases.append(Case(
        "energy_carry", settings_for(0, 0, 64, 16), [],
        [Interferer(0, 3), Interferer(1, 3), Interferer(2, 3)],
        noise=0.0, seed=808,
        steady=[SteadyTone(sector, tone, steady_values[sector * 3 + index])
                for sector in range(model.SECTORS) for index, tone in enumerate((12, 27, 42))]))

    # small: a light case with a few invalid tags in the stream
    invalid = [(3, 0, 0, 0), (0, 0, 48, 0), (1, 2, 63, 1), (2, 1, 7, 5), (0, 3, 12, 7), (3, 3, 63, 7)]
    cases.append(Case(
        "small", settings_for(0, 0, 0, 16),
        [Preamble(0, 11, 36.4, 6000), Preamble(2, 24, 80.0, 7000)],
        seed=707, invalid_samples=invalid))

    return cases


# Stimulus

def quantize(value):
    return max(-32768, min(32767, int(math.floor(value + 0.5))))


def generate_samples(case):
    settings = case.settings
    rng = random.Random(case.seed)
    tones = model.hopping_tones(settings.cell_id, settings.groups)
    phases = [[rng.uniform(0.0, 2.0 * math.pi) for _ in range(model.ANTENNAS)] for _ in case.preambles]
    interferers = {(interferer.sector, interferer.tone): interferer.value
                   for interferer in case.interferers + case.steady}
    samples = []
    for group in range(settings.groups):

        # noiseless tone content of the group
        content = [[[0j] * model.TONES for _ in range(model.ANTENNAS)] for _ in range(model.SECTORS)]
        for preamble, antenna_phases in zip(case.preambles, phases):
            tone = tones[preamble.candidate][group]
            for antenna in range(model.ANTENNAS):
                angle = -2.0 * math.pi * tone * preamble.delay / model.POINTS + antenna_phases[antenna]
                content[preamble.sector][antenna][tone] += preamble.amplitude * cmath.exp(1j * angle)

        # symbol-major order, sectors interleaved
        for symbol in range(model.SYMBOLS):
            for antenna in range(model.ANTENNAS):
                for tone in range(model.TONES):
                    for sector in range(model.SECTORS):
                        # replace rather than add, to keep the interferer value exact
                        if (sector, tone) in interferers:
                            in_phase, quadrature = interferers[(sector, tone)]
                        else:
                            value = content[sector][antenna][tone]
                            in_phase = quantize(value.real + rng.gauss(0.0, case.noise))
                            quadrature = quantize(value.imag + rng.gauss(0.0, case.noise))
                        samples.append(model.pack_sample(sector, antenna, tone, symbol, in_phase, quadrature))

        # invalid tags go into the second group
        if group == 1 and case.invalid_samples:
            position = len(samples) - 1500
            for sector, antenna, tone, symbol in case.invalid_samples:
                samples.insert(position, model.pack_sample(sector, antenna, tone, symbol, 0x1234, -0x4321))
                position += 211
    return samples


# Expected behaviour

def magnitude_peak(search):
    best = 0
    best_value = -1
    for m in range(model.POINTS):
        value = search.spectrum_re[m] ** 2 + search.spectrum_im[m] ** 2
        if value > best_value:
            best = m
            best_value = value
    return best


def weak_maximum(case, samples):
    sector, candidate, _ = case.weak_limit
    tones = model.hopping_tones(case.settings.cell_id, case.settings.groups)
    sums = {}
    counted = 0
    largest = 0
    for tdata, tuser in samples:
        sample_sector, antenna, tone, symbol, in_phase, quadrature = model.unpack_sample(tdata, tuser)
        if sample_sector != sector:
            continue
        group = counted // model.GROUP_SAMPLES
        counted += 1
        if tone != tones[candidate][group]:
            continue
        key = (group, antenna)
        total = sums.get(key, (0, 0))
        sums[key] = (total[0] + ((in_phase + 2) >> 2), total[1] + ((quadrature + 2) >> 2))
    for in_phase, quadrature in sums.values():
        largest = max(largest, abs(in_phase), abs(quadrature))
    return largest


# The RTL sums the squares of a tone as two carry-save rows and adds them in two halves, the
# lower 17 bits first; E(t) = ((save + carry) >> 2) takes the lower half's carry into the upper
# half. This mirrors square_rows and carry_save of rtl/petalite_tracker.sv, to show that a steady
# tone makes that carry, which only a tone of moderate energy can turn into a wrong flag.
def split_energy(magnitudes):
    mask = (1 << 46) - 1

    def square_rows(magnitude):
        return [(((magnitude >> (k + 1)) << (2 * k + 2)) | (1 << (2 * k))) & mask if (magnitude >> k) & 1 else 0
                for k in range(16)]

    def carry_save(rows):
        while len(rows) > 2:
            reduced = []
            for k in range(0, len(rows) - 2, 3):
                a, b, c = rows[k:k + 3]
                reduced += [a ^ b ^ c, (((a & b) | (a & c) | (b & c)) << 1) & mask]
            rows = reduced + rows[len(rows) // 3 * 3:]
        return rows

    save = carry = 0
    for antenna, (in_phase, quadrature) in enumerate(magnitudes):
        rows = square_rows(in_phase) + square_rows(quadrature) + ([save, carry] if antenna else [0, 0])
        save, carry = (row & ((1 << 34) - 1) for row in carry_save(rows))
    low = ((save & 0x1FFFF) + (carry & 0x1FFFF)) >> 2
    energy = ((((save >> 17) + (carry >> 17) + (low >> 15)) & 0x1FFFF) << 15) | (low & 0x7FFF)
    return energy, low >> 15


def steady_problems(case):
    problems = []
    for steady in case.steady:
        sums = [abs(model.SYMBOLS * ((part + 2) >> 2)) for part in steady.value]
        energy, carry = split_energy([sums] * model.ANTENNAS)
        if energy != (model.ANTENNAS * (sums[0] ** 2 + sums[1] ** 2)) >> 2:
            problems.append("steady tone %s: split sum %d is not E(t)" % ((steady.sector, steady.tone), energy))
        if not (1 << 15) <= energy < (1 << 16) or not carry:
            problems.append("steady tone %s: E(t) %d with carry %d, expected 2^15 to 2^16 with carry 1" % (
                (steady.sector, steady.tone), energy, carry))
    return problems


def check_case(case, samples, result):
    problems = []
    settings = case.settings
    planted = {(p.sector, p.candidate): p for p in case.preambles}

    # detections and timings
    for search, word in zip(result.searches, result.reports):
        fields = model.decode_report(word)
        key = (search.sector, search.candidate)
        preamble = planted.get(key)
        if search.peak < 0:
            problems.append("negative peak at %s" % (key,))
        threshold = settings.detect_threshold * search.noise
        if preamble is None:
            if fields["detected"]:
                problems.append("empty candidate %s detected" % (key,))
            if search.noise:
                problems.append("empty candidate %s has a noise floor" % (key,))
        elif preamble.expect == ALL_FLAGGED:
            if fields["detected"] or search.any:
                problems.append("flagged-only candidate %s kept a pair" % (key,))
        elif preamble.expect == BELOW_THRESHOLD:
            if fields["detected"] or not search.noise or search.peak * 16 * MARGIN > threshold:
                problems.append("candidate %s not clearly below the threshold" % (key,))
        else:
            if not fields["detected"] or search.peak * 16 < threshold * MARGIN:
                problems.append("preamble %s not clearly detected" % (key,))
            if fields["timing"] != preamble.expected_timing:
                problems.append("preamble %s at m %d, expected %d" % (key, fields["timing"], preamble.expected_timing))
    if len(result.reports) != model.SECTORS * model.CANDIDATES:
        problems.append("%d reports" % len(result.reports))

    # flags only on the interferer tones
    interferer_tones = {(i.sector, i.tone) for i in case.interferers}
    for record in result.records:
        flagged = {(record.sector, tone) for tone in range(model.TONES) if record.flags[tone]}
        wanted = {key for key in interferer_tones if key[0] == record.sector} if settings.interferer_threshold else set()
        if flagged != wanted:
            problems.append("sector %d group %d flags %s, expected %s" % (
                record.sector, record.group, sorted(t for _, t in flagged), sorted(t for _, t in wanted)))
            break

    problems += steady_problems(case)

    if result.statistics["transform_saturations"]:
        problems.append("transform saturated %d times" % result.statistics["transform_saturations"])
    if result.statistics["bin_saturations"]:
        problems.append("bins saturated %d times" % result.statistics["bin_saturations"])
    if case.hop_drops and result.statistics["pairs_dropped_hop"] != case.hop_drops:
        problems.append("%d pairs dropped on a zero hop, expected %d" % (
            result.statistics["pairs_dropped_hop"], case.hop_drops))
    if case.weak_limit is not None:
        largest = weak_maximum(case, samples)
        if largest >= case.weak_limit[2]:
            problems.append("weak preamble tone sums reach %d" % largest)
    if case.magnitude_wrong:
        wrong = [p for p in case.preambles if p.expect == DETECTED and
                 magnitude_peak(result.search_of(p.sector, p.candidate)) != p.expected_timing]
        if not wrong:
            problems.append("no preamble where a magnitude peak is wrong")
    return problems


def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def make_case(case, output):
    samples = generate_samples(case)
    result = model.run_occasion(case.settings, samples)
    detected = len(result.detected())

    folder = os.path.join(output, case.name)
    os.makedirs(folder, exist_ok=True)
    settings_lines = [case.settings.occasion_register, case.settings.thresholds_register,
                      len(samples), result.flagged_count, detected]
    write_lines(os.path.join(folder, "settings.hex"), settings_lines, 8)
    write_lines(os.path.join(folder, "samples.hex"), [model.sample_word(*s) for s in samples], 12)
    write_lines(os.path.join(folder, "reports.hex"), result.reports, 8)
    return samples, result


def print_summary(case, samples, result):
    settings = case.settings
    print("case %s: R %d, cell_id %d, product_shift %d, T_i %d, T_d %d, %d samples" % (
        case.name, settings.repetitions, settings.cell_id, settings.product_shift,
        settings.interferer_threshold, settings.detect_threshold, len(samples)))
    for preamble in case.preambles:
        search = result.search_of(preamble.sector, preamble.candidate)
        fields = model.decode_report(result.reports[preamble.sector * model.CANDIDATES + preamble.candidate])
        expected = "m %d" % preamble.expected_timing if preamble.expect == DETECTED else preamble.expect
        print("  sector %d candidate %2d delay %6.2f amplitude %5d: %s m %3d e %2d P %5d N %5d (expected %s, magnitude peak %d)" % (
            preamble.sector, preamble.candidate, preamble.delay, preamble.amplitude,
            "detected" if fields["detected"] else "not detected", fields["timing"],
            fields["exponent"], search.peak, search.noise, expected, magnitude_peak(search)))
    if case.interferers:
        print("  interferers (sector, tone): %s" % ", ".join("(%d, %d)" % (i.sector, i.tone) for i in case.interferers))
    for steady in case.steady:
        sums = [abs(model.SYMBOLS * ((part + 2) >> 2)) for part in steady.value]
        energy, carry = split_energy([sums] * model.ANTENNAS)
        print("  steady tone (%d, %d) value %s: E(t) %d, lower-half carry %d, flagged in %d of %d groups" % (
            steady.sector, steady.tone, steady.value, energy, carry,
            sum(1 for r in result.records if r.sector == steady.sector and r.flags[steady.tone]),
            sum(1 for r in result.records if r.sector == steady.sector)))
    print("  FLAGGED %d, detected %d, pairs kept %d, dropped on zero hop %d, dropped on flags %d" % (
        result.flagged_count, len(result.detected()), result.statistics["pairs_kept"],
        result.statistics["pairs_dropped_hop"], result.statistics["pairs_dropped_flag"]))


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases and their expected reports")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()

    cases = build_cases()
    if arguments.case:
        unknown = set(arguments.case) - {case.name for case in cases}
        if unknown:
            parser.error("unknown case %s" % ", ".join(sorted(unknown)))
        cases = [case for case in cases if case.name in arguments.case]

    failures = 0
    for case in cases:
        samples, result = make_case(case, arguments.output)
        print_summary(case, samples, result)
        problems = check_case(case, samples, result)
        for problem in problems:
            print("  FAIL %s" % problem)
        if problems:
            failures += 1
    print("%d cases written to %s, %d failed their checks" % (len(cases), os.path.normpath(arguments.output), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
