import math

# CONSTANTS
POINTS = 256
HYPOTHESES = 24
ANTENNAS = 32
SUBBAND_POINTS = 16
CAL_WORDS = 512
CAL_RESET = 0x00007FFF

RECIP = {1: 65536, 2: 32768, 4: 16384, 6: 10923, 8: 8192, 10: 6554, 12: 5461}
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# The quarter-wave table is defined by a formula, so it is built once here.
SINE = tuple(int(math.floor(32767 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5))
             for i in range(256))


# INTEGER HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def bit_length(value):
    return value.bit_length()


# CONFIGURATION
class Config:
    def __init__(self, symbol=0x00030C20, step=0x100, thresh=0, gains=0x10061002, ratio=0):
        self.symbol = symbol & 0x00030F3F
        self.step = step & 0xFFFF
        self.thresh = thresh & 0x1FFFFFF
        self.gains = gains & 0x1F1F1F1F
        self.ratio = ratio & 0xFFFF

    @property
    def antennas(self):
        return self.symbol & 0x3F

    @property
    def average(self):
        return (self.symbol >> 8) & 0xF

    @property
    def offsets(self):
        return ((self.symbol >> 16) & 0x3) + 1

    @property
    def subcarriers(self):
        return POINTS * self.average

    @property
    def valid(self):
        return 1 <= self.antennas <= ANTENNAS and self.average in RECIP

    @property
    def shifts(self):
        return tuple((self.gains >> (8 * field)) & 0x1F for field in range(4))

    @property
    def beats(self):
        return self.antennas * self.subcarriers // 2

    def registers(self):
        return (self.symbol, self.step, self.thresh, self.gains, self.ratio)


def passes(lanes):
    return -(-HYPOTHESES // lanes)


# FRONT END
def split_beat(word):
    low = word & 0xFFFFFFFF
    high = (word >> 32) & 0xFFFFFFFF
    return [(signed(low, 16), signed(low >> 16, 16)), (signed(high, 16), signed(high >> 16, 16))]


def average_antenna(samples, factor):
    recip = RECIP[factor]
    points = []
    for k in range(POINTS):
        block = samples[k * factor:(k + 1) * factor]
        sum_i = sum(s[0] for s in block)
        sum_q = sum(s[1] for s in block)
        points.append((sat((sum_i * recip) >> 16, 16), sat((sum_q * recip) >> 16, 16)))
    return points


def normalizing_shift(points):
    largest = max(max(abs(i), abs(q)) for i, q in points)
    exponent = bit_length(largest)
    return 15 - exponent if exponent <= 15 else 0


def history_words(points):
    words = []
    for w in range(POINTS // 4):
        word = 0
        for j in range(4):
            i, q = points[4 * w + j]
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * j)
        words.append(word)
    return words


# CALIBRATION
def cal_word_index(antenna, subband):
    return antenna * SUBBAND_POINTS + subband


def calibrate_antenna(points, shift, cal, antenna):
    out = []
    for k, (i, q) in enumerate(points):
        word = cal[cal_word_index(antenna, k // SUBBAND_POINTS)]
        c = signed(word, 16)
        s = signed(word >> 16, 16)
        x_i = signed(i << shift, 16)
        x_q = signed(q << shift, 16)
        out.append((sat((x_i * c - x_q * s) >> 15, 16), sat((x_i * s + x_q * c) >> 15, 16)))
    return out


# LANE
def table_sine(theta):
    quadrant = (theta >> 14) & 3
    index = (theta >> 6) & 0xFF
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[255 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[255 - index]


def phasor(theta):
    return table_sine((theta + 16384) & 0xFFFF), table_sine(theta & 0xFFFF)


PHASORS = tuple(phasor(theta) for theta in range(65536))


def accumulate(points, hypothesis, step):
    increment = (hypothesis * step) & 0xFFFF
    acc_i = 0
    acc_q = 0
    theta = 0
    for y_i, y_q in points:
        cos, sin = PHASORS[theta]
        acc_i += y_i * cos - y_q * sin
        acc_q += y_i * sin + y_q * cos
        theta = (theta + increment) & 0xFFFF
    assert -(1 << 40) <= acc_i < (1 << 40) and -(1 << 40) <= acc_q < (1 << 40)
    return acc_i, acc_q


def correlate(points, hypothesis, step):
    acc_i, acc_q = accumulate(points, hypothesis, step)
    return sat(acc_i >> 30, 10), sat(acc_q >> 30, 10)


# FIRST PATH
def first_peak(power, thresh):
    for d in range(HYPOTHESES):
        if power[d] <= thresh:
            continue
        if d > 0 and power[d] < power[d - 1]:
            continue
        if d < HYPOTHESES - 1 and power[d] < power[d + 1]:
            continue
        return d
    return None


def lobe(profile, peak):
    def at(d):
        return profile[d] if 0 <= d < HYPOTHESES else (0, 0)
    centre = at(peak)
    early = at(peak - 1)
    late = at(peak + 1)
    return (2 * centre[0] + early[0] + late[0], 2 * centre[1] + early[1] + late[1])


# PHASE
def rotate(v_i, v_q):
    x, y, z = signed(v_i, 16), signed(v_q, 16), 0
    if x < 0:
        x, y, z = signed(-x, 16), signed(-y, 16), 32768
    for i, angle in enumerate(ATAN):
        if y >= 0:
            x, y, z = signed(x + (y >> i), 16), signed(y - (x >> i), 16), (z + angle) & 0xFFFF
        else:
            x, y, z = signed(x - (y >> i), 16), signed(y + (x >> i), 16), (z - angle) & 0xFFFF
    return z & 0xFFFF, x


# TRACKER
def gain_term(error, shift):
    return error >> shift if shift < 16 else 0


class Track:
    def __init__(self, unwrapped=0, rate=0, valid=0, tag=0, number=0):
        self.unwrapped = unwrapped
        self.rate = rate
        self.valid = valid
        self.tag = tag
        self.number = number  # back-end occasion of the last update, which the memory word does not hold

    def pack(self):
        return self.unwrapped | (self.rate << 32) | (self.valid << 48) | (self.tag << 49)


def track_update(track, phase, occasion, shifts, number):
    # A track continues only after an update in the occasion that the back end processed just before
    # this one (number - 1), and only when that occasion is occasion - 1. The tag alone repeats after 64.
    a1, a2, b1, b2 = shifts
    if track.valid and track.number == number - 1 and track.tag == (occasion - 1) % 64:
        predicted = (track.unwrapped + signed(track.rate, 16)) & 0xFFFFFFFF
        error = signed(phase - (predicted & 0xFFFF), 16)
        unwrapped = (predicted + gain_term(error, a1) + gain_term(error, a2)) & 0xFFFFFFFF
        rate = (track.rate + gain_term(error, b1) + gain_term(error, b2)) & 0xFFFF
    else:
        unwrapped = phase & 0xFFFF
        rate = 0
    return Track(unwrapped, rate, 1, occasion & 0x3F, number)


def integer_cycles(phase_last, phase_first, ratio):
    delta = signed(phase_last - phase_first, 16)
    product = delta * ratio
    return sat((product - phase_first + 32768) >> 16, 8)


# REPORT
def report_word(antenna, occasion, measured, cycles_valid, cycles, shift, magnitude, phase):
    return ((antenna & 0x1F) << 59 | (occasion & 0x3F) << 53 | (measured & 0xF) << 49
            | (cycles_valid & 1) << 48 | (cycles & 0xFF) << 40 | (shift & 0xF) << 36
            | (magnitude & 0xFF) << 28 | (phase & 0xFFFFFFF))


# SEARCH RESULT
class Search:
    def __init__(self, config, tag, tag_error, shifts, profile, power):
        self.config = config
        self.tag = tag
        self.tag_error = tag_error
        self.shifts = shifts
        self.profile = profile
        self.power = power
        self.peak = first_peak(power, config.thresh)

    @property
    def occasion(self):
        return self.tag >> 2

    @property
    def comb(self):
        return self.tag & 3


def search(beats, config, cal):
    """Front end and search of one symbol; beats are (data, antenna tag, symbol tag)."""
    assert config.valid
    assert len(beats) == config.beats
    per_antenna = config.subcarriers // 2
    tag = beats[0][2]
    tag_error = False
    shifts = []
    profile = []
    power = [0] * HYPOTHESES
    for antenna in range(config.antennas):
        samples = []
        for b in range(per_antenna):
            data, antenna_tag, symbol_tag = beats[antenna * per_antenna + b]
            if antenna_tag != antenna or symbol_tag != tag:
                tag_error = True
            samples.extend(split_beat(data))
        points = average_antenna(samples, config.average)
        shift = normalizing_shift(points)
        calibrated = calibrate_antenna(points, shift, cal, antenna)
        row = [correlate(calibrated, d, config.step) for d in range(HYPOTHESES)]
        for d, (c_i, c_q) in enumerate(row):
            power[d] += c_i * c_i + c_q * c_q
        shifts.append(shift)
        profile.append(row)
    assert max(power) < (1 << 25)
    return Search(config, tag, tag_error, shifts, profile, power)


# CORE
class Core:
    """Core state that outlives a symbol: calibration, tracker memories, measured flags and the occasion count."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.cal = [CAL_RESET] * CAL_WORDS
        self.tracks = [Track() for _ in range(4 * ANTENNAS)]
        self.phases = [[0] * 4 for _ in range(ANTENNAS)]
        self.measured = [0] * ANTENNAS
        self.last_occasion = None
        self.last_comb = None
        self.occasions = 0

    def write_cal(self, word, value):
        self.cal[word] = value & 0xFFFFFFFF

    def search(self, beats, config):
        return search(beats, config, self.cal)

    def back_end(self, result):
        config = result.config
        occasion = result.occasion
        comb = result.comb
        # A tag seen again with a comb offset not above the last one is a new occasion, since tags repeat.
        if self.last_occasion is None or occasion != self.last_occasion or comb <= self.last_comb:
            self.measured = [0] * ANTENNAS
            self.occasions += 1
        self.last_occasion = occasion
        self.last_comb = comb
        measured = result.peak is not None and not result.tag_error
        last = comb == config.offsets - 1
        words = []
        for antenna in range(config.antennas):
            magnitude = 0
            phase_field = 0
            cycles_valid = 0
            cycles = 0
            if measured:
                phase, x = rotate(*lobe(result.profile[antenna], result.peak))
                entry = 4 * antenna + comb
                track = track_update(self.tracks[entry], phase, occasion, config.shifts, self.occasions)
                self.tracks[entry] = track
                phase_first = self.phases[antenna][0]
                self.phases[antenna][comb] = phase
                self.measured[antenna] |= 1 << comb
                magnitude = (x >> 5) & 0xFF
                phase_field = track.unwrapped & 0xFFFFFFF
                if last and config.offsets >= 2 and self.measured[antenna] & 1:
                    cycles_valid = 1
                    cycles = integer_cycles(phase, phase_first, config.ratio)
            if last:
                words.append(report_word(antenna, occasion, self.measured[antenna], cycles_valid,
                                         cycles, result.shifts[antenna], magnitude, phase_field))
        return words

    def symbol(self, beats, config):
        return self.back_end(self.search(beats, config))


# The built pipeline adds exactly this many cycles to P * NA * 256, whatever the antennas and data. The
# specification leaves the figure free within its bounds, so it is the design's own and follows its depth.
SEARCH_EXTRA = {5: 137}


def search_cycles(antennas, lanes):
    return passes(lanes) * antennas * POINTS + SEARCH_EXTRA[lanes]


def search_cycle_bounds(antennas, lanes):
    count = passes(lanes)
    return count * antennas * POINTS, count * (antennas * POINTS + 64)


def first_word_bound(antennas, lanes):
    return passes(lanes) * (antennas * POINTS + 64) + 96
