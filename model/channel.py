# Burst channel simulator

import numpy as np

import tables

TAP_POWER = np.array([1.0, 0.6, 0.35, 0.2, 0.1])
COMPONENT_RMS = 96.0
STORED_SYMBOLS = 192

# Gray mapping of 3GPP TS 45.004: symbol index l (phase l pi/4) of bits (b0, b1, b2)
GRAY_BITS = ((1, 1, 1), (0, 1, 1), (0, 1, 0), (0, 0, 0),
             (0, 0, 1), (1, 0, 1), (1, 0, 0), (1, 1, 0))

ACCESS_TAIL = (0, 0, 1, 1, 1, 0, 1, 0)


def normal_layout(mode):
    """(tail, data, training, data, tail) lengths of a normal burst."""
    return (3, 58, 26, 58, 3) if mode == 0 else (4, 69, 26, 69, 4)


def gmsk_burst(rng, mode, pattern, access):
    if access:
        bits = list(ACCESS_TAIL) + [int(b) for b in tables.SYNC_SEQUENCE]
        data = list(rng.integers(0, 2, 36))
        bits += data + [0, 0, 0]
    else:
        tail, length, _, _, end = normal_layout(mode)
        first = list(rng.integers(0, 2, length))
        second = list(rng.integers(0, 2, length))
        bits = [0] * tail + first + [int(b) for b in pattern] + second + [0] * end
        data = first + second
    symbols = np.array([1 - 2 * b for b in bits], dtype=complex)
    rotation = 1j ** np.arange(len(symbols))
    return symbols * rotation, [int(b) for b in data]


def psk_burst(rng, mode, pattern):
    tail, length, _, _, end = normal_layout(mode)
    data = []
    points = []
    for _ in range(2 * length):
        index = int(rng.integers(0, 8))
        data += GRAY_BITS[index]
        points.append(np.exp(1j * np.pi * index / 4))
    training = [1 - 2 * int(b) for b in pattern]
    symbols = np.array([1] * tail + points[:length] + training + points[length:] + [1] * end,
                       dtype=complex)
    rotation = np.exp(1j * 3 * np.pi * np.arange(len(symbols)) / 8)
    return symbols * rotation, data


def make_burst(kind, tsc, mode, delay, snr_db, seed):
    """Simulate one received burst on both antennas.

    kind is 'gmsk', '8psk', 'access', 'dummy' or 'none'; tsc the training
    sequence 0 to 7; mode 0 (N) or 1 (H); delay the symbol of the burst's
    first symbol, relative to its nominal position; snr_db the ratio of
    received signal to noise power on each antenna. Each antenna has its own
    random 5-tap complex channel with the power profile TAP_POWER. The
    samples are scaled to COMPONENT_RMS, rounded and clipped to 10 bits.

    Returns (samples_a0, samples_a1, info), 192 (I, Q) integer pairs per
    antenna and a dict that holds the transmitted data bits in the order of
    the burst's soft values.
    """
    rng = np.random.default_rng(seed)
    if kind == 'gmsk':
        burst, data = gmsk_burst(rng, mode, tables.TRAINING_SEQUENCES[tsc], False)
    elif kind == 'dummy':
        burst, data = gmsk_burst(rng, mode, tables.DUMMY_PATTERN, False)
        data = []
    elif kind == 'access':
        burst, data = gmsk_burst(rng, mode, None, True)
    elif kind == '8psk':
        burst, data = psk_burst(rng, mode, tables.TRAINING_SEQUENCES[tsc])
    elif kind == 'none':
        burst, data = np.zeros(0, dtype=complex), []
    else:
        raise ValueError(f'unknown burst kind {kind}')

    signal_power = 10.0 ** (snr_db / 10.0)
    antennas = []
    taps = []
    for _ in range(2):
        channel = (rng.normal(size=5) + 1j * rng.normal(size=5)) * np.sqrt(TAP_POWER / 2)
        channel /= np.sqrt(np.sum(np.abs(channel) ** 2))
        taps.append(channel)
        received = np.zeros(STORED_SYMBOLS, dtype=complex)
        for k, value in enumerate(burst):
            for l in range(5):
                index = k + delay + l
                if 0 <= index < STORED_SYMBOLS:
                    received[index] += np.sqrt(signal_power) * channel[l] * value
        noise = (rng.normal(size=STORED_SYMBOLS) + 1j * rng.normal(size=STORED_SYMBOLS))
        antennas.append(received + noise * np.sqrt(0.5))

    scale = COMPONENT_RMS / np.sqrt(0.5 * (1.0 + (signal_power if len(burst) else 0.0)))
    samples = []
    for received in antennas:
        real = np.clip(np.round(received.real * scale), -512, 511).astype(int)
        imag = np.clip(np.round(received.imag * scale), -512, 511).astype(int)
        samples.append([(int(i), int(q)) for i, q in zip(real, imag)])

    info = {
        'kind': kind,
        'tsc': tsc,
        'mode': mode,
        'delay': delay,
        'snr_db': snr_db,
        'seed': seed,
        'data_bits': data,
        'taps': taps,
    }
    return samples[0], samples[1], info
