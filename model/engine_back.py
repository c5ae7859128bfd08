# Sequence estimator model

CLASS_GMSK = 1
CLASS_8PSK = 2
CLASS_ACCESS = 3

METRIC_BITS = 20
METRIC_MOD = 1 << METRIC_BITS
METRIC_HALF = 1 << (METRIC_BITS - 1)

SOFT_SHIFT_GMSK = 5
SOFT_SHIFT_8PSK = 4
SOFT_LIMIT = 127

# known symbols at the start and end of each format, and its data symbols
NORMAL_N = {'head': 3, 'end': 3, 'data': ((3, 60), (87, 144))}
NORMAL_H = {'head': 4, 'end': 4, 'data': ((4, 72), (99, 167))}
ACCESS = {'head': 8, 'end': 3, 'data': ((49, 84),)}
ACCESS_HEAD_BITS = (0, 0, 1, 1, 1, 0, 1, 0)

# Gray mapping of 3GPP TS 45.004: bits (b0, b1, b2) of symbol index l
GRAY_BITS = ((1, 1, 1), (0, 1, 1), (0, 1, 0), (0, 0, 0),
             (0, 0, 1), (1, 0, 1), (1, 0, 0), (1, 1, 0))

SYMBOL_WORD_BASE = 192
SYMBOLS_PER_WORD = 8


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def metric(value):
    return value % METRIC_MOD


def at_least(first, second):
    """Modulo compare: first >= second when their wrapped difference is not negative."""
    return metric(first - second) < METRIC_HALF


def burst_format(burst_class, mode):
    if burst_class == CLASS_ACCESS:
        return ACCESS
    return NORMAL_H if mode else NORMAL_N


def is_data(fmt, symbol):
    return any(first <= symbol <= last for first, last in fmt['data'])


def known_bit(burst_class, fmt, steps, k):
    """Bit of the known symbol at step k, or None where the symbol is free."""
    if k < fmt['head']:
        return ACCESS_HEAD_BITS[k] if burst_class == CLASS_ACCESS else 0
    if k >= steps - fmt['end']:
        return 0
    return None


def rotate_eighth(real, imag):
    """(real + j imag) times exp(j pi/4), with 0.7071 as 181/256, rounded."""
    return ((181 * (real - imag) + 128) >> 8, (181 * (real + imag) + 128) >> 8)


def corrected_input(z_stream, rho_re, rho_im, k):
    # the path starts from +1 symbols; adding rho_4 at step 3 removes the
    # interference of the one that still reaches symbol 3
    real, imag = z_stream[k]
    if k == 3:
        return real + rho_re[3], imag + rho_im[3]
    return real, imag


# GMSK: state n holds the symbols s_k .. s_k-3 in bits 0 .. 3 (bit 1 for -1)

def gmsk_branches(z_real, rho_re):
    values = []
    for state in range(16):
        value = z_real
        for l in range(4):
            sign = -1 if (state >> l) & 1 else 1
            value -= sign * rho_re[l]
        values.append(value)
    return values


def gmsk_step(metrics, valid, z_real, rho_re, known):
    branch = gmsk_branches(z_real, rho_re)
    new_metrics = [0] * 16
    new_valid = [False] * 16
    decisions = 0
    for state in range(16):
        upper = state >> 1
        lower = upper + 8
        sign = -1 if state & 1 else 1
        allowed = known is None or (state & 1) == known
        cand_upper = metric(metrics[upper] + sign * branch[upper])
        cand_lower = metric(metrics[lower] + sign * branch[lower])
        valid_upper = valid[upper] and allowed
        valid_lower = valid[lower] and allowed
        take_upper = ((not valid_upper and not valid_lower)
                      or (valid_upper and (not valid_lower or at_least(cand_upper, cand_lower))))
        if take_upper:
            new_metrics[state] = cand_upper
            new_valid[state] = valid_upper
        else:
            new_metrics[state] = cand_lower
            new_valid[state] = valid_lower
            decisions |= 1 << state
    return new_metrics, new_valid, decisions


# 8PSK: state n is the symbol index of s_k-1; each state keeps the three
# older symbols of its survivor. Predecessors are visited even ones first.
# The branch value is the Forney metric, expanded so that it needs no
# multiplier: the tap outputs w_l and the tap correlations R_lm only turn by
# multiples of pi/4, picked from each value and the value turned by an eighth.

PSK_ORDER = (0, 2, 4, 6, 1, 3, 5, 7)
CROSS_PAIRS = ((1, 2), (2, 3), (3, 4), (1, 3), (2, 4), (1, 4))


def rotated_rho(rho_re, rho_im):
    return [rotate_eighth(rho_re[l], rho_im[l]) for l in range(4)]


def rho_times_symbol(rho, rho_rotated, l, symbol):
    real, imag = rho_rotated[l] if symbol & 1 else rho[l]
    for _ in range(symbol >> 1):
        real, imag = -imag, real
    return real, imag


def eighth_term(value, rotated, turn):
    """Re(exp(-j pi turn / 4) v), with rotated = v exp(j pi / 4) as rotate_eighth gives it."""
    real, imag = value
    rotated_real, rotated_imag = rotated
    return (real, rotated_imag, imag, -rotated_real,
            -real, -rotated_imag, -imag, rotated_real)[turn & 7]


def survivor_term(w_group, cross, cross_rotated, symbols, k):
    """Part of the branch value that does not depend on s_k."""
    total = 0
    for l in range(1, 5):
        if l <= k:
            total += eighth_term(w_group[l], w_group[l + 4], symbols[l - 1])
    for (l, m), value, rotated in zip(CROSS_PAIRS, cross, cross_rotated):
        if m <= k:
            total -= eighth_term(value, rotated, symbols[l - 1] - symbols[m - 1])
    return total


def psk_branches(w_group, rho, rho_rotated, cross, cross_rotated, previous, history, k):
    symbols = (previous, history[0], history[1], history[2])
    e_real, e_imag = w_group[0]
    for l in range(4):
        if l < k:
            real, imag = rho_times_symbol(rho, rho_rotated, l, symbols[l])
            e_real -= real
            e_imag -= imag
    r_real, r_imag = rotate_eighth(e_real, e_imag)
    a = survivor_term(w_group, cross, cross_rotated, symbols, k)
    return (a + e_real, a + r_imag, a + e_imag, a - r_real,
            a - e_real, a - r_imag, a - e_imag, a + r_real)


def psk_step(metrics, valid, histories, w_group, rho, rho_rotated, cross, cross_rotated,
             known, k):
    branch = [psk_branches(w_group, rho, rho_rotated, cross, cross_rotated, p, histories[p], k)
              for p in range(8)]
    new_metrics = [0] * 8
    new_valid = [False] * 8
    new_histories = [None] * 8
    candidates = [[0] * 8 for _ in range(8)]
    decisions = 0
    for state in range(8):
        allowed = known is None or state == 0
        best = 0
        best_valid = False
        best_from = 0
        for p in PSK_ORDER:
            cand = metric(metrics[p] + branch[p][state])
            candidates[state][p] = cand
            valid_p = valid[p] and allowed
            if p == 0 or (valid_p and (not best_valid or at_least(cand, best))):
                best = cand
                best_valid = valid_p
                best_from = p
        new_metrics[state] = best
        new_valid[state] = best_valid
        new_histories[state] = (best_from, histories[best_from][0], histories[best_from][1])
        decisions |= best_from << (3 * state)
    return new_metrics, new_valid, new_histories, decisions, candidates


def soft_value(difference, bit, shift):
    difference = signed(difference, METRIC_BITS)
    magnitude = 0 if difference < 0 else min(SOFT_LIMIT, difference >> shift)
    return -magnitude if bit else magnitude


def run_pass(params, z_stream, decided=None):
    """One forward pass. Without decided symbols it returns the decisions per
    step and the end state; with them it returns the soft values."""
    burst_class = params['class']
    steps = params['steps']
    rho_re = list(params['rho_re'])
    rho_im = list(params['rho_im'])
    fmt = burst_format(burst_class, params['mode'])
    words = []
    values = []

    if burst_class == CLASS_8PSK:
        rho = list(zip(rho_re, rho_im))
        rho_rotated = rotated_rho(rho_re, rho_im)
        cross = list(zip(params['cross_re'], params['cross_im']))
        cross_rotated = [rotate_eighth(real, imag) for real, imag in cross]
        metrics = [0] * 8
        valid = [True] + [False] * 7
        histories = [(0, 0, 0)] * 8
        for k in range(steps):
            known = known_bit(burst_class, fmt, steps, k)
            old_valid = valid
            metrics, valid, histories, decisions, candidates = psk_step(
                metrics, valid, histories, z_stream[k], rho, rho_rotated, cross, cross_rotated,
                known, k)
            words.append(decisions)
            if decided is not None and k >= 1 and is_data(fmt, k - 1):
                values += psk_soft(candidates[decided[k]], old_valid, decided[k - 1])
        end_state = 0
    else:
        metrics = [0] * 16
        valid = [True] + [False] * 15
        for k in range(steps):
            z_real = corrected_input(z_stream, rho_re, rho_im, k)[0]
            known = known_bit(burst_class, fmt, steps, k)
            if decided is not None and k >= 4 and is_data(fmt, k - 4):
                upper = (decided[k - 1] | decided[k - 2] << 1 | decided[k - 3] << 2)
                sign = -1 if decided[k] else 1
                difference = metrics[upper] - metrics[upper + 8] - 2 * sign * rho_re[3]
                if decided[k - 4]:
                    difference = -difference
                values.append(soft_value(difference, decided[k - 4], SOFT_SHIFT_GMSK))
            metrics, valid, decisions = gmsk_step(metrics, valid, z_real, rho_re, known)
            words.append(decisions)
        lower_wins = valid[8] and (not valid[0] or not at_least(metrics[0], metrics[8]))
        end_state = 8 if lower_wins else 0
        if decided is not None and steps >= 4 and is_data(fmt, steps - 4):
            difference = metrics[0] - metrics[8]
            if decided[steps - 4]:
                difference = -difference
            values.append(soft_value(difference, decided[steps - 4], SOFT_SHIFT_GMSK))

    if decided is not None:
        return values
    return words, end_state


def psk_soft(candidates, valid, decided_from):
    chosen = candidates[decided_from]
    values = []
    for b in range(3):
        bit = GRAY_BITS[decided_from][b]
        rival = None
        for p in PSK_ORDER:
            if valid[p] and GRAY_BITS[p][b] != bit:
                if rival is None or at_least(candidates[p], rival):
                    rival = candidates[p]
        if rival is None:
            values.append(-SOFT_LIMIT if bit else SOFT_LIMIT)
        else:
            values.append(soft_value(chosen - rival, bit, SOFT_SHIFT_8PSK))
    return values


def traceback(burst_class, words, end_state):
    """Decided symbols per step: the bit of s_k for GMSK, the symbol index for 8PSK."""
    steps = len(words)
    decided = [0] * steps
    state = end_state
    for k in range(steps - 1, -1, -1):
        if burst_class == CLASS_8PSK:
            decided[k] = state
            state = (words[k] >> (3 * state)) & 7
        else:
            decided[k] = state & 1
            state = (state >> 1) | (((words[k] >> state) & 1) << 3)
    return decided


def estimate(params, z_stream):
    """Decided symbols and soft values of one burst, before packing."""
    if params['class'] not in (CLASS_GMSK, CLASS_8PSK, CLASS_ACCESS) or params['steps'] == 0:
        return [], []
    words, end_state = run_pass(params, z_stream)
    decided = traceback(params['class'], words, end_state)
    values = run_pass(params, z_stream, decided)
    return decided, values


def pack(values):
    words = []
    for start in range(0, len(values), 8):
        word = 0
        for j, value in enumerate(values[start:start + 8]):
            word |= (value & 0xFF) << (8 * j)
        words.append(word)
    return words


def back(params, z_stream):
    """Output words of one burst: the header with its word count in bits 39:32,
    then the soft words.

    params holds 'class', 'mode', 'steps', 'header', 'rho_re' and 'rho_im'
    (rho_1 to rho_4, or R_01 to R_04 for 8PSK) and 'cross_re' and 'cross_im'
    (R_lm of CROSS_PAIRS, 8PSK only). z_stream holds 'steps' entries: a
    (re, im) pair for GMSK, and for 8PSK nine pairs, w_0 to w_4 and then
    w_1 to w_4 turned by an eighth (rotate_eighth).
    """
    _, values = estimate(params, z_stream)
    soft_words = pack(values)
    header = (params['header'] & ~(0xFF << 32)) | (len(soft_words) << 32)
    return [header] + soft_words
