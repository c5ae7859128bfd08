# Burst engine front end model

import tables

CLASS_NONE = 0
CLASS_GMSK = 1
CLASS_8PSK = 2
CLASS_ACCESS = 3
CLASS_DUMMY = 4

CORRELATION_SHIFT = 5
SOLVE_SHIFT = tables.GRAM_SHIFT - 3
TAP_LIMIT = 511
RESIDUAL_LIMIT = 511
NOISE_FLOOR = 44
QUALITY_OFFSET = 100
NOISE_OFFSET = 44
TABLE_BOUND = 2048
STREAM_LIMIT = 8191


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unpack(word):
    return signed(word, 10), signed(word >> 10, 10)


def clamp(value, low, high):
    return max(low, min(high, value))


def log_scale(value):
    """Piecewise-linear 8 log2: exponent times 8 plus the 3 bits below the leading one."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    if exponent >= 3:
        fraction = (value >> (exponent - 3)) & 7
    else:
        fraction = (value << (3 - exponent)) & 7
    return 8 * exponent + fraction


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def derotate(sample, k, modulation):
    i, q = sample
    if modulation == 0:
        return ((i, q), (q, -i), (-i, -q), (-q, i))[k & 3]
    index = (3 * k) & 15
    cosine = tables.COSINE[index]
    sine = tables.SINE[index]
    half = 1 << (tables.DEROTATION_BITS - 1)
    return ((i * cosine + q * sine + half) >> tables.DEROTATION_BITS,
            (q * cosine - i * sine + half) >> tables.DEROTATION_BITS)


class Samples:
    def __init__(self, read_sample, mode):
        self.read_sample = read_sample
        self.last = tables.LAST_SYMBOL[mode]
        self.cache = {}

    def raw(self, antenna, k):
        if k < 0 or k > self.last:
            return (0, 0)
        key = (antenna, k)
        if key not in self.cache:
            self.cache[key] = unpack(self.read_sample(antenna, k))
        return self.cache[key]

    def derotated(self, antenna, k, modulation):
        return derotate(self.raw(antenna, k), k, modulation)


def context_fields(context):
    window_start = signed(context >> 1, 6)
    window_length = ((context >> 7) & 0xF) + 1
    threshold = (context >> 11) & 0xFF
    return window_start, window_length, threshold


def training_position(hypothesis, mode):
    _, _, access = tables.HYPOTHESES[hypothesis]
    return tables.ACCESS_TRAINING if access else tables.NORMAL_TRAINING[mode]


CANDIDATES = 3


def is_psk(hypothesis):
    return tables.HYPOTHESES[hypothesis][1] == 1


def correlate(samples, mode, window_start, window_length):
    """Best (energy, hypothesis, index) over every hypothesis and window index,
    and the CANDIDATES best of the hypotheses other than 8PSK, best first."""
    best = None
    others = []
    for hypothesis, (pattern, modulation, _) in enumerate(tables.HYPOTHESES):
        s = tables.PATTERN_SYMBOLS[pattern]
        first = training_position(hypothesis, mode) + window_start
        powers = []
        for index in range(window_length + 4):
            power = 0
            for antenna in (0, 1):
                real = imag = 0
                for n in range(5, 21):
                    i, q = samples.derotated(antenna, first + index + n, modulation)
                    real += s[n] * i
                    imag += s[n] * q
                power += (real >> CORRELATION_SHIFT) ** 2 + (imag >> CORRELATION_SHIFT) ** 2
            powers.append(power)
        for index in range(window_length):
            energy = sum(powers[index:index + 5])
            # largest energy, then lowest hypothesis, then lowest index
            key = (energy, -hypothesis, -index)
            if best is None or key > best:
                best = key
            if not is_psk(hypothesis):
                others = sorted(others + [key], reverse=True)[:CANDIDATES]
    energy, hypothesis, index = best
    return (energy, -hypothesis, -index), [(e, -h, -i) for e, h, i in others]


def estimate(samples, hypothesis, first, modulation):
    """Least-squares taps per antenna and the residual sum."""
    pattern = tables.HYPOTHESES[hypothesis][0]
    s = tables.PATTERN_SYMBOLS[pattern]
    rom = tables.INVERSE_GRAM[pattern]
    taps = []
    noise_sum = NOISE_FLOOR
    for antenna in (0, 1):
        y = {n: samples.derotated(antenna, first + n, modulation) for n in range(4, 26)}
        b = [(sum(s[n - l] * y[n][0] for n in range(4, 26)),
              sum(s[n - l] * y[n][1] for n in range(4, 26))) for l in range(5)]
        quantized = [(real >> 3, imag >> 3) for real, imag in b]
        antenna_taps = []
        for l in range(5):
            real = sum(rom[l][m] * quantized[m][0] for m in range(5))
            imag = sum(rom[l][m] * quantized[m][1] for m in range(5))
            antenna_taps.append(
                (clamp(round_shift(real, SOLVE_SHIFT), -TAP_LIMIT, TAP_LIMIT),
                 clamp(round_shift(imag, SOLVE_SHIFT), -TAP_LIMIT, TAP_LIMIT)))
        for n in range(4, 26):
            real = y[n][0] - sum(s[n - l] * antenna_taps[l][0] for l in range(5))
            imag = y[n][1] - sum(s[n - l] * antenna_taps[l][1] for l in range(5))
            real = clamp(real, -RESIDUAL_LIMIT, RESIDUAL_LIMIT)
            imag = clamp(imag, -RESIDUAL_LIMIT, RESIDUAL_LIMIT)
            noise_sum += real * real + imag * imag
        taps.append(antenna_taps)
    return taps, noise_sum


def classify(hypothesis, quality, threshold):
    if quality < threshold:
        return CLASS_NONE, 0
    if hypothesis < 8:
        return CLASS_GMSK, hypothesis
    if hypothesis < 16:
        return CLASS_8PSK, hypothesis - 8
    if hypothesis == tables.HYPOTHESIS_ACCESS:
        return CLASS_ACCESS, 0
    return CLASS_DUMMY, 0


def burst_steps(burst_class, mode):
    if burst_class in (CLASS_GMSK, CLASS_8PSK):
        return tables.NORMAL_STEPS[mode]
    if burst_class == CLASS_ACCESS:
        return tables.ACCESS_STEPS
    return 0


def table_shift(energy_sum):
    shift = 0
    while (energy_sum >> shift) >= TABLE_BOUND:
        shift += 1
    return shift


def scale(value, shift):
    return clamp(round_shift(value, shift), -STREAM_LIMIT, STREAM_LIMIT)


def ungerboeck(taps, shift):
    rho_re = []
    rho_im = []
    for l in range(1, 5):
        real = imag = 0
        for antenna in (0, 1):
            for m in range(5 - l):
                ar, ai = taps[antenna][m]
                br, bi = taps[antenna][m + l]
                real += ar * br + ai * bi
                imag += ar * bi - ai * br
        rho_re.append(scale(real, shift))
        rho_im.append(scale(imag, shift))
    return rho_re, rho_im


CROSS_PAIRS = ((1, 2), (2, 3), (3, 4), (1, 3), (2, 4), (1, 4))


def tap_correlation(taps, first, second, shift):
    real = imag = 0
    for antenna in (0, 1):
        ar, ai = taps[antenna][first]
        br, bi = taps[antenna][second]
        real += ar * br + ai * bi
        imag += ar * bi - ai * br
    return scale(real, shift), scale(imag, shift)


def forney_tables(taps, shift):
    """R_0m for m = 1 to 4, and R_lm of the cross pairs."""
    head = [tap_correlation(taps, 0, m, shift) for m in range(1, 5)]
    cross = [tap_correlation(taps, l, m, shift) for l, m in CROSS_PAIRS]
    return ([v[0] for v in head], [v[1] for v in head],
            [v[0] for v in cross], [v[1] for v in cross])


def rotate_eighth(real, imag):
    return ((181 * (real - imag) + 128) >> 8, (181 * (real + imag) + 128) >> 8)


def tap_outputs(samples, taps, delay, steps, shift):
    """w_l[k] = sum over antennas of conj(h_l) x'[k + delay] for l = 0 to 4,
    then w_1 to w_4 turned by an eighth."""
    stream = []
    for k in range(steps):
        group = []
        for l in range(5):
            real = imag = 0
            for antenna in (0, 1):
                hr, hi = taps[antenna][l]
                xr, xi = samples.derotated(antenna, k + delay, 1)
                real += hr * xr + hi * xi
                imag += hr * xi - hi * xr
            group.append((scale(real, shift), scale(imag, shift)))
        group += [rotate_eighth(*value) for value in group[1:]]
        stream.append(group)
    return stream


def matched_filter(samples, taps, delay, steps, modulation, shift):
    stream = []
    for k in range(steps):
        real = imag = 0
        for antenna in (0, 1):
            for l in range(5):
                hr, hi = taps[antenna][l]
                xr, xi = samples.derotated(antenna, k + delay + l, modulation)
                real += hr * xr + hi * xi
                imag += hr * xi - hi * xr
        if modulation == 0:
            stream.append((scale(real, shift), 0))
        else:
            stream.append((scale(real, shift), scale(imag, shift)))
    return stream


def header_word(job, burst_class, tsc, quality, timing, noise_level):
    return (job['frame'] & 0xFFFF
            | (job['slot'] & 7) << 16
            | (job['carrier'] & 7) << 19
            | burst_class << 24
            | tsc << 27
            | (job['mode'] & 1) << 30
            | quality << 40
            | (timing & 0xFF) << 48
            | noise_level << 56)


def front(job, read_sample):
    """Run the front end on one burst; returns its header, tables and stream.

    The stream holds one z value per step for the GMSK classes, and for 8PSK
    the tap outputs w_0 to w_4 and w_1 to w_4 turned by an eighth."""
    mode = job['mode']
    window_start, window_length, threshold = context_fields(job['context'])
    samples = Samples(read_sample, mode)

    # Check the best GMSK, access and dummy candidates by their fit: the
    # first one of the highest quality wins. An 8PSK winner is taken as it is.
    best, others = correlate(samples, mode, window_start, window_length)
    candidates = [best] if is_psk(best[1]) else others
    chosen = None
    for peak, hypothesis, index in candidates:
        timing = window_start + index
        modulation = tables.HYPOTHESES[hypothesis][1]
        first = training_position(hypothesis, mode) + timing
        taps, noise_sum = estimate(samples, hypothesis, first, modulation)
        energy_sum = sum(r * r + i * i for antenna in taps for r, i in antenna)
        quality = clamp(log_scale(energy_sum) - log_scale(noise_sum) + QUALITY_OFFSET, 0, 255)
        if chosen is None or quality > chosen[0]:
            chosen = (quality, peak, hypothesis, index, timing, modulation, taps, noise_sum,
                      energy_sum)
    quality, peak, hypothesis, index, timing, modulation, taps, noise_sum, energy_sum = chosen
    noise_level = clamp(log_scale(noise_sum) - NOISE_OFFSET, 0, 255)

    burst_class, tsc = classify(hypothesis, quality, threshold)
    steps = burst_steps(burst_class, mode)
    shift = table_shift(energy_sum)
    cross_re, cross_im = [0] * 6, [0] * 6
    if steps and burst_class == CLASS_8PSK:
        rho_re, rho_im, cross_re, cross_im = forney_tables(taps, shift)
        stream = tap_outputs(samples, taps, timing, steps, shift)
    elif steps:
        rho_re, rho_im = ungerboeck(taps, shift)
        stream = matched_filter(samples, taps, timing, steps, 0, shift)
    else:
        rho_re, rho_im, stream = [0] * 4, [0] * 4, []

    return {
        'class': burst_class,
        'tsc': tsc,
        'mode': mode,
        'steps': steps,
        'header': header_word(job, burst_class, tsc, quality, timing, noise_level),
        'quality': quality,
        'timing': timing,
        'noise': noise_level,
        'rho_re': rho_re,
        'rho_im': rho_im,
        'cross_re': cross_re,
        'cross_im': cross_im,
        'z': stream,
        'hypothesis': hypothesis,
        'trials': len(candidates) + (chosen[2:4] != candidates[-1][1:]),
        'peak': peak,
        'taps': taps,
        'noise_sum': noise_sum,
        'energy_sum': energy_sum,
        'shift': shift,
    }
