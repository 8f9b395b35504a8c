#!/usr/bin/env python3
# Petalite-NPD reference model

import argparse
import os
import sys

from twiddles import twiddle_table

SECTORS = 3
ANTENNAS = 4
TONES = 48
SYMBOLS = 5
CANDIDATES = 48
SET_SIZE = 12
DISTANCES = 11
POINTS = 128
GROUP_SAMPLES = ANTENNAS * TONES * SYMBOLS
HISTORY_WORDS = 2 * ANTENNAS * TONES
FLAGGED_MAX = 0xFFFF

COSINE, SINE = twiddle_table()


# Integer arithmetic

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Settings and register images

class Settings:
    def __init__(self, log2_repetitions=0, product_shift=9, cell_id=0,
                 interferer_threshold=0, detect_threshold=0):
        if not 0 <= log2_repetitions <= 7:
            raise ValueError("log2_repetitions out of range")
        if not 0 <= product_shift <= 31:
            raise ValueError("product_shift out of range")
        if not 0 <= cell_id <= 511:
            raise ValueError("cell_id out of range")
        if not (0 <= interferer_threshold <= 255 and 0 <= detect_threshold <= 255):
            raise ValueError("threshold out of range")
        self.log2_repetitions = log2_repetitions
        self.product_shift = product_shift
        self.cell_id = cell_id
        self.interferer_threshold = interferer_threshold
        self.detect_threshold = detect_threshold

    @property
    def repetitions(self):
        return 1 << self.log2_repetitions

    @property
    def groups(self):
        return 4 << self.log2_repetitions

    @property
    def occasion_register(self):
        return self.log2_repetitions | (self.product_shift << 8) | (self.cell_id << 16)

    @property
    def thresholds_register(self):
        return self.interferer_threshold | (self.detect_threshold << 8)

    @classmethod
    def from_registers(cls, occasion, thresholds):
        return cls(occasion & 0x7, (occasion >> 8) & 0x1F, (occasion >> 16) & 0x1FF,
                   thresholds & 0xFF, (thresholds >> 8) & 0xFF)

    def __repr__(self):
        return ("Settings(log2_repetitions=%d, product_shift=%d, cell_id=%d, "
                "interferer_threshold=%d, detect_threshold=%d)" % (
                    self.log2_repetitions, self.product_shift, self.cell_id,
                    self.interferer_threshold, self.detect_threshold))


# Sample packing

def pack_sample(sector, antenna, tone, symbol, in_phase, quadrature):
    tdata = ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)
    tuser = ((sector & 0x3) << 11) | ((antenna & 0x3) << 9) | ((tone & 0x3F) << 3) | (symbol & 0x7)
    return tdata, tuser


def unpack_sample(tdata, tuser):
    return ((tuser >> 11) & 0x3, (tuser >> 9) & 0x3, (tuser >> 3) & 0x3F, tuser & 0x7,
            to_signed(tdata >> 16, 16), to_signed(tdata, 16))


def sample_word(tdata, tuser):
    return (tdata << 16) | tuser


def split_word(word):
    return (word >> 16) & 0xFFFFFFFF, word & 0x1FFF


# Gold sequence and hopping

def gold_sequence(c_init, length):
    total = length + 1600
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def hopping_offsets(cell_id, count):
    sequence = gold_sequence(cell_id, 10 * count + 10)
    offsets = []
    previous = 0
    for t in range(count):
        word = 0
        for n in range(10 * t + 1, 10 * t + 10):
            word += sequence[n] << (n - (10 * t + 1))
        previous = (previous + word % (SET_SIZE - 1) + 1) % SET_SIZE
        offsets.append(previous)
    return offsets


def hopping_tones(cell_id, groups):
    offsets = hopping_offsets(cell_id, (groups + 3) // 4)
    tones = []
    for candidate in range(CANDIDATES):
        local = [candidate % SET_SIZE]
        for i in range(1, groups):
            previous = local[-1]
            if i % 4 == 0:
                local.append((local[0] + offsets[i // 4]) % SET_SIZE)
            elif i % 4 == 2:
                local.append(previous + 6 if previous < 6 else previous - 6)
            else:
                local.append(previous + 1 if previous % 2 == 0 else previous - 1)
        base = SET_SIZE * (candidate // SET_SIZE)
        tones.append([base + n for n in local])
    return tones


# Pair product

def pair_product(previous_i, previous_q, current_i, current_q, hop):
    real = current_i * previous_i + current_q * previous_q
    imaginary = current_q * previous_i - current_i * previous_q
    if hop < 0:
        imaginary = -imaginary
    return real, imaginary


# Transform, peak and noise floor

def transform(real, imaginary, statistics=None):
    data_re = list(real)
    data_im = list(imaginary)
    for stage in range(7):
        span = 64 >> stage
        for n in range(POINTS):
            if n & span:
                continue
            k = (n & (span - 1)) << stage
            a_re = data_re[n]
            a_im = data_im[n]
            b_re = data_re[n + span]
            b_im = data_im[n + span]
            sum_re = a_re + b_re
            sum_im = a_im + b_im
            data_re[n] = saturate(sum_re, 16)
            data_im[n] = saturate(sum_im, 16)
            difference_re = a_re - b_re
            difference_im = a_im - b_im
            product_re = (difference_re * COSINE[k] - difference_im * SINE[k] + 8192) >> 14
            product_im = (difference_re * SINE[k] + difference_im * COSINE[k] + 8192) >> 14
            data_re[n + span] = saturate(product_re, 16)
            data_im[n + span] = saturate(product_im, 16)
            if statistics is not None:
                for value in (sum_re, sum_im, product_re, product_im):
                    if saturate(value, 16) != value:
                        statistics["transform_saturations"] += 1
    output_re = [0] * POINTS
    output_im = [0] * POINTS
    for position in range(POINTS):
        m = bit_reverse(position, 7)
        output_re[m] = data_re[position]
        output_im[m] = data_im[position]
    return output_re, output_im


def find_peak(spectrum_re):
    timing = 0
    peak = spectrum_re[0]
    for m in range(1, POINTS):
        if spectrum_re[m] > peak:
            timing = m
            peak = spectrum_re[m]
    return timing, peak


def noise_floor(spectrum_re, spectrum_im):
    total = 0
    for m in range(POINTS):
        total += abs(spectrum_re[m]) + abs(spectrum_im[m])
    return total >> 7


# Candidate search

class Search:
    def __init__(self, sector, candidate, bins, log2_repetitions, statistics=None):
        self.sector = sector
        self.candidate = candidate
        self.counts = [bins[d][2] for d in range(1, DISTANCES + 1)]
        self.any = any(self.counts)

        # normalize by count and undo the repetition shift
        self.quotient_re = []
        self.quotient_im = []
        for d in range(1, DISTANCES + 1):
            real, imaginary, count = bins[d]
            if count == 0:
                self.quotient_re.append(0)
                self.quotient_im.append(0)
            else:
                self.quotient_re.append(divide_toward_zero(real, count))
                self.quotient_im.append(divide_toward_zero(imaginary, count))
        self.scaled_re = [q << log2_repetitions for q in self.quotient_re]
        self.scaled_im = [q << log2_repetitions for q in self.quotient_im]

        # common exponent
        largest = max(abs(v) for v in self.scaled_re + self.scaled_im)
        self.exponent = 0 if largest == 0 else max(0, largest.bit_length() - 11)
        self.input_re = [0] * POINTS
        self.input_im = [0] * POINTS
        for d in range(1, DISTANCES + 1):
            self.input_re[d] = round_shift(self.scaled_re[d - 1], self.exponent)
            self.input_im[d] = round_shift(self.scaled_im[d - 1], self.exponent)

        self.spectrum_re, self.spectrum_im = transform(self.input_re, self.input_im, statistics)
        self.timing, self.peak = find_peak(self.spectrum_re)
        self.noise = noise_floor(self.spectrum_re, self.spectrum_im)

    def detected(self, detect_threshold):
        return self.any and self.noise != 0 and self.peak * 16 > detect_threshold * self.noise

    def report(self, detect_threshold):
        word = (1 << 31) if self.detected(detect_threshold) else 0
        word |= self.sector << 29
        word |= self.candidate << 23
        word |= self.timing << 16
        word |= self.exponent << 11
        word |= (self.peak >> 4) & 0x7FF
        return word


def decode_report(word):
    return {
        "detected": (word >> 31) & 1,
        "sector": (word >> 29) & 0x3,
        "candidate": (word >> 23) & 0x3F,
        "timing": (word >> 16) & 0x7F,
        "exponent": (word >> 11) & 0x1F,
        "power": word & 0x7FF,
    }


# Per-sector ingress and tracker state

class SectorState:
    def __init__(self):
        self.history_i = [0] * HISTORY_WORDS
        self.history_q = [0] * HISTORY_WORDS
        self.energy = [0] * TONES
        self.restart()

    def restart(self):
        self.counted = 0
        self.groups = 0
        self.average = 0
        self.flags_previous = [False] * TONES
        self.flags_current = [False] * TONES


class GroupRecord:
    def __init__(self, sector, group, energy, band_sum, average, flags, dropped):
        self.sector = sector
        self.group = group
        self.energy = energy
        self.band_sum = band_sum
        self.average = average
        self.flags = flags
        self.dropped = dropped


# Core datapath from the sample stream to the reports

class Core:
    def __init__(self, keep_records=True):
        self.keep_records = keep_records
        self.active = False
        self.sectors = [SectorState() for _ in range(SECTORS)]
        self.settings = None

    def strobe(self, settings):
        self.active = True
        self.settings = settings
        self.groups = settings.groups
        self.tones = hopping_tones(settings.cell_id, settings.groups)
        self.offsets = hopping_offsets(settings.cell_id, settings.repetitions)
        self.bins = [[[[0, 0, 0] for _ in range(DISTANCES + 1)] for _ in range(CANDIDATES)]
                     for _ in range(SECTORS)]
        self.flagged_total = 0
        self.records = []
        self.statistics = {"discarded": 0, "product_saturations": 0, "bin_saturations": 0,
                           "transform_saturations": 0, "pairs_kept": 0, "pairs_dropped_hop": 0,
                           "pairs_dropped_flag": 0}
        for sector in self.sectors:
            sector.restart()

    def sample(self, tdata, tuser):
        if not self.active:
            self.discard()
            return
        sector_index, antenna, tone, symbol, in_phase, quadrature = unpack_sample(tdata, tuser)
        if sector_index == 3 or tone >= TONES or symbol >= SYMBOLS:
            self.discard()
            return
        sector = self.sectors[sector_index]
        if sector.groups == self.groups:
            self.discard()
            return

        # scale and combine the five symbols
        scaled_i = (in_phase + 2) >> 2
        scaled_q = (quadrature + 2) >> 2
        address = (sector.groups % 2) * (ANTENNAS * TONES) + antenna * TONES + tone
        if symbol == 0:
            sector.history_i[address] = scaled_i
            sector.history_q[address] = scaled_q
        else:
            sector.history_i[address] = saturate(sector.history_i[address] + scaled_i, 16)
            sector.history_q[address] = saturate(sector.history_q[address] + scaled_q, 16)

        sector.counted += 1
        if sector.counted == GROUP_SAMPLES:
            sector.counted = 0
            self.end_group(sector_index)

    def discard(self):
        if self.settings is not None:
            self.statistics["discarded"] += 1

    def end_group(self, sector_index):
        sector = self.sectors[sector_index]
        settings = self.settings
        group = sector.groups
        base = (group % 2) * (ANTENNAS * TONES)

        # energy per tone
        for tone in range(TONES):
            total = 0
            for antenna in range(ANTENNAS):
                address = base + antenna * TONES + tone
                total += sector.history_i[address] ** 2 + sector.history_q[address] ** 2
            sector.energy[tone] = total >> 2
        band_sum = sum(sector.energy)

        # long-term average, then flags
        if group == 0:
            sector.average = band_sum
        else:
            sector.average = sector.average + ((band_sum - sector.average) >> 3)
        threshold = settings.interferer_threshold
        flags = [threshold != 0 and energy * 768 > threshold * sector.average
                 for energy in sector.energy]
        self.flagged_total += sum(flags)
        sector.flags_previous = sector.flags_current
        sector.flags_current = flags

        dropped = []
        if group >= 1:
            dropped = self.pair_job(sector_index, group)
        if self.keep_records:
            self.records.append(GroupRecord(sector_index, group, list(sector.energy), band_sum,
                                            sector.average, flags, dropped))
        sector.groups += 1

    def pair_job(self, sector_index, group):
        sector = self.sectors[sector_index]
        shift = self.settings.product_shift
        previous_base = ((group - 1) % 2) * (ANTENNAS * TONES)
        current_base = (group % 2) * (ANTENNAS * TONES)
        bins = self.bins[sector_index]
        statistics = self.statistics
        dropped = []
        for candidate in range(CANDIDATES):
            previous_tone = self.tones[candidate][group - 1]
            current_tone = self.tones[candidate][group]
            hop = current_tone - previous_tone
            if hop == 0:
                statistics["pairs_dropped_hop"] += 1
                dropped.append(candidate)
                continue
            if sector.flags_previous[previous_tone] or sector.flags_current[current_tone]:
                statistics["pairs_dropped_flag"] += 1
                dropped.append(candidate)
                continue
            statistics["pairs_kept"] += 1
            entry = bins[candidate][abs(hop)]
            for antenna in range(ANTENNAS):
                previous_address = previous_base + antenna * TONES + previous_tone
                current_address = current_base + antenna * TONES + current_tone
                real, imaginary = pair_product(
                    sector.history_i[previous_address], sector.history_q[previous_address],
                    sector.history_i[current_address], sector.history_q[current_address], hop)
                rounded_re = round_shift(real, shift)
                rounded_im = round_shift(imaginary, shift)
                product_re = saturate(rounded_re, 27)
                product_im = saturate(rounded_im, 27)
                if product_re != rounded_re or product_im != rounded_im:
                    statistics["product_saturations"] += 1
                sum_re = entry[0] + product_re
                sum_im = entry[1] + product_im
                entry[0] = saturate(sum_re, 27)
                entry[1] = saturate(sum_im, 27)
                if entry[0] != sum_re or entry[1] != sum_im:
                    statistics["bin_saturations"] += 1
                if antenna == 0:
                    entry[2] += 1
        return dropped

    def sectors_complete(self):
        complete = 0
        for sector in self.sectors:
            if sector.groups != self.groups:
                break
            complete += 1
        return complete

    def search(self):
        searches = []
        for sector in range(self.sectors_complete()):
            for candidate in range(CANDIDATES):
                searches.append(Search(sector, candidate, self.bins[sector][candidate],
                                       self.settings.log2_repetitions, self.statistics))
        return searches

    @property
    def flagged_count(self):
        return min(self.flagged_total, FLAGGED_MAX)


class OccasionResult:
    def __init__(self, core, searches):
        self.settings = core.settings
        self.tones = core.tones
        self.offsets = core.offsets
        self.bins = core.bins
        self.records = core.records
        self.statistics = core.statistics
        self.flagged_total = core.flagged_total
        self.flagged_count = core.flagged_count
        self.searches = searches
        self.reports = [search.report(core.settings.detect_threshold) for search in searches]
        self.complete = len(searches) == SECTORS * CANDIDATES

    def search_of(self, sector, candidate):
        return self.searches[sector * CANDIDATES + candidate]

    def detected(self):
        return [decode_report(word) for word in self.reports if word >> 31]


def run_occasion(settings, samples, keep_records=True):
    core = Core(keep_records)
    core.strobe(settings)
    for tdata, tuser in samples:
        core.sample(tdata, tuser)
    return OccasionResult(core, core.search())


def bank_words(bins):
    banks = []
    for bank in range(CANDIDATES // SET_SIZE):
        words = {}
        for sector in range(SECTORS):
            for local in range(SET_SIZE):
                for d in range(1, DISTANCES + 1):
                    real, imaginary, count = bins[sector][bank * SET_SIZE + local][d]
                    address = (sector * SET_SIZE + local) * DISTANCES + (d - 1)
                    real_word = (real & 0x7FFFFFF) | ((count & 0x1F) << 27)
                    imaginary_word = (imaginary & 0x7FFFFFF) | (((count >> 5) & 0x1F) << 27)
                    words[address] = (real_word, imaginary_word)
        banks.append(words)
    return banks


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def load_case(folder):
    settings_lines = read_hex(os.path.join(folder, "settings.hex"))
    settings = Settings.from_registers(settings_lines[0], settings_lines[1])
    samples = [split_word(word) for word in read_hex(os.path.join(folder, "samples.hex"))]
    reports = read_hex(os.path.join(folder, "reports.hex"))
    return settings, settings_lines, samples, reports


def describe_report(word):
    fields = decode_report(word)
    return "sector %d candidate %2d %s m %3d e %2d power %4d" % (
        fields["sector"], fields["candidate"], "detected" if fields["detected"] else "-       ",
        fields["timing"], fields["exponent"], fields["power"])


def check_case(folder):
    settings, settings_lines, samples, expected = load_case(folder)
    print("case %s: %r, %d samples" % (folder, settings, len(samples)))
    result = run_occasion(settings, samples, keep_records=False)
    errors = 0
    if settings_lines[2] != len(samples):
        print("  sample count line %d, file has %d" % (settings_lines[2], len(samples)))
        errors += 1
    if settings_lines[3] != result.flagged_count:
        print("  FLAGGED expected %d, model %d" % (settings_lines[3], result.flagged_count))
        errors += 1
    if settings_lines[4] != len(result.detected()):
        print("  detected expected %d, model %d" % (settings_lines[4], len(result.detected())))
        errors += 1
    if len(expected) != len(result.reports):
        print("  %d reports expected, model gives %d" % (len(expected), len(result.reports)))
        errors += 1
    for index, (want, got) in enumerate(zip(expected, result.reports)):
        if want != got:
            errors += 1
            if errors <= 10:
                print("  report %3d expected %08x (%s)" % (index, want, describe_report(want)))
                print("             model    %08x (%s)" % (got, describe_report(got)))
    for word in result.reports:
        if word >> 31:
            print("  %s" % describe_report(word))
    print("  FLAGGED %d, %d detected, %s" % (result.flagged_count, len(result.detected()),
                                            "match" if errors == 0 else "%d mismatches" % errors))
    return errors == 0


def print_hopping(cell_id, groups):
    repetitions = (groups + 3) // 4
    print("cell_id %d" % cell_id)
    print("f(t), t = 0..%d: %s" % (repetitions - 1, " ".join(str(f) for f in hopping_offsets(cell_id, repetitions))))
    tones = hopping_tones(cell_id, groups)
    for candidate in range(CANDIDATES):
        print("candidate %2d tones %s" % (candidate, " ".join("%2d" % t for t in tones[candidate])))


def print_trace(folder, sector, candidate):
    settings, _, samples, _ = load_case(folder)
    result = run_occasion(settings, samples)
    print("%r" % settings)
    for record in result.records:
        if record.sector == sector:
            print("group %3d band_sum %d average %d flagged tones %s dropped candidates %s" % (
                record.group, record.band_sum, record.average,
                [t for t in range(TONES) if record.flags[t]], record.dropped))
    print("candidate %d tones %s" % (candidate, result.tones[candidate]))
    bank = candidate // SET_SIZE
    for d in range(1, DISTANCES + 1):
        real, imaginary, count = result.bins[sector][candidate][d]
        address = (sector * SET_SIZE + candidate % SET_SIZE) * DISTANCES + (d - 1)
        print("bin d %2d bank %d address %3d: real %9d imag %9d count %3d" % (d, bank, address, real, imaginary, count))
    search = result.search_of(sector, candidate)
    print("quotient %s" % list(zip(search.quotient_re, search.quotient_im)))
    print("exponent %d, transform input %s" % (search.exponent, list(zip(search.input_re[1:12], search.input_im[1:12]))))
    print("peak %d at m %d, noise %d, report %08x (%s)" % (
        search.peak, search.timing, search.noise, result.reports[sector * CANDIDATES + candidate],
        describe_report(result.reports[sector * CANDIDATES + candidate])))


def main():
    parser = argparse.ArgumentParser(description="Petalite-NPD bit-accurate reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    case_parser = commands.add_parser("case", help="run case folders and compare with their expected files")
    case_parser.add_argument("folders", nargs="+")
    hopping_parser = commands.add_parser("hopping", help="print f(t) and the tone of every candidate per group")
    hopping_parser.add_argument("cell_id", type=int)
    hopping_parser.add_argument("--groups", type=int, default=8)
    trace_parser = commands.add_parser("trace", help="print the tracker, bins and search values of one candidate of a case")
    trace_parser.add_argument("folder")
    trace_parser.add_argument("sector", type=int)
    trace_parser.add_argument("candidate", type=int)
    arguments = parser.parse_args()

    if arguments.command == "hopping":
        print_hopping(arguments.cell_id, arguments.groups)
        return 0
    if arguments.command == "trace":
        print_trace(arguments.folder, arguments.sector, arguments.candidate)
        return 0
    failures = 0
    for folder in arguments.folders:
        if not check_case(folder):
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
