# Tugtupite-EQ system model

from dataclasses import dataclass, field

import channel as channel_model
import engine as engine_model

MODE_N = 0
MODE_H = 1
MODE_NAMES = ('N', 'H')

STORED_SYMBOLS = 192
READ_LIMIT = (156, 187)
SENT_SYMBOLS = (156, 187)
LOCAL_CARRIERS = 8
CARRIERS = 32

CLASS_NAMES = ('none', 'gmsk', '8psk', 'access', 'dummy')


@dataclass
class Burst:
    kind: str
    context: int
    tsc: int = 0
    delay: int = 0
    snr_db: float = 30.0
    seed: int = 0


@dataclass
class Slot:
    mode: int
    bursts: dict
    symbols: int = None
    switching: bool = None


@dataclass
class Scenario:
    slots: list
    frame: int = 0
    timeslot: int = 0
    frame_slots: int = 8


@dataclass
class Output:
    slot: int
    timeslot: int
    frame: int
    carrier: int
    mode: int
    switching: bool
    context: int
    words: list
    log_word: int
    sent: tuple
    info: dict = None

    @property
    def header(self):
        return self.words[0]

    @property
    def soft_words(self):
        return self.words[1:]

    @property
    def burst_class(self):
        return (self.words[0] >> 24) & 7

    @property
    def log_address(self):
        return self.timeslot << 5 | self.carrier


@dataclass
class Result:
    streams: dict = field(default_factory=dict)
    outputs: list = field(default_factory=list)
    log: dict = field(default_factory=dict)
    dropped: int = 0


def pack_sample(i, q):
    if not (-512 <= i < 512 and -512 <= q < 512):
        raise ValueError(f'sample ({i}, {q}) is outside 10 bits')
    return (q & 0x3FF) << 10 | (i & 0x3FF)


def unpack_sample(word):
    i = word & 0x3FF
    q = (word >> 10) & 0x3FF
    return i - ((i & 0x200) << 1), q - ((q & 0x200) << 1)


def smp_data(sample, carrier, antenna, slot_start, frame_start):
    return (sample | carrier << 20 | antenna << 25
            | int(slot_start) << 26 | int(frame_start) << 27)


def context_word(enable, window_start, window_length, threshold):
    if not (-32 <= window_start < 32 and 1 <= window_length <= 16 and 0 <= threshold < 256):
        raise ValueError('context field out of range')
    return (int(enable) | (window_start & 0x3F) << 1
            | (window_length - 1) << 7 | threshold << 11)


def log_word(header, late=False):
    return ((header >> 24) & 0x7F | int(late) << 7
            | ((header >> 40) & 0xFFFFFF) << 8)


def fill_header(header, frame, timeslot, carrier):
    return (header & ~0xFFFFFF) | frame & 0xFFFF | timeslot << 16 | carrier << 19


class SampleBuffer:
    def __init__(self):
        self.store = {}

    def write(self, parity, carrier, antenna, symbol, sample):
        self.store[parity, carrier, antenna, symbol] = sample

    def reader(self, parity, carrier, mode):
        limit = READ_LIMIT[mode]

        def read_sample(antenna, symbol):
            if symbol < 0 or symbol >= limit:
                return 0
            # A symbol that this slot did not write would hold stale data from
            # two slots back in the block, so the model refuses to read it.
            key = (parity, carrier, antenna, symbol)
            if key not in self.store:
                raise ValueError(f'engine reads symbol {symbol} of carrier {carrier}'
                                 f' antenna {antenna}, which was never written')
            return self.store[key]

        return read_sample


def check(scenario):
    if not scenario.slots:
        raise ValueError('a scenario needs at least one slot')
    carriers = set(scenario.slots[0].bursts)
    for index, slot in enumerate(scenario.slots):
        if set(slot.bursts) != carriers:
            raise ValueError(f'slot {index} serves another set of carriers')
        if slot.symbols is not None and slot.symbols < SENT_SYMBOLS[slot.mode]:
            raise ValueError(f'slot {index} sends fewer symbols than the engines read')
    if not 1 <= scenario.frame_slots <= 8:
        raise ValueError('frame_slots must be 1 to 8')
    if not all(0 <= carrier < CARRIERS for carrier in carriers):
        raise ValueError('carrier out of range')


def slot_numbers(scenario):
    timeslot = scenario.timeslot
    frame = scenario.frame
    previous_mode = None
    for slot in scenario.slots:
        switching = slot.switching
        if switching is None:
            switching = previous_mode is not None and slot.mode != previous_mode
        if switching and timeslot != 0:
            raise ValueError('a mode switch must fall on a frame boundary')
        yield slot, timeslot, frame & 0xFFFF, switching
        previous_mode = slot.mode
        timeslot += 1
        if timeslot == scenario.frame_slots:
            timeslot = 0
            frame += 1


def run(scenario, engine=None, channel=None):
    engine = engine or engine_model
    channel = channel or channel_model
    check(scenario)
    result = Result()
    buffers = [SampleBuffer() for _ in range(CARRIERS // LOCAL_CARRIERS)]

    for index, (slot, timeslot, frame, switching) in enumerate(slot_numbers(scenario)):
        parity = index & 1
        symbols = slot.symbols or SENT_SYMBOLS[slot.mode]
        first = 2 if switching else 0

        for carrier in sorted(slot.bursts):
            burst = slot.bursts[carrier]
            samples_a0, samples_a1, info = channel.make_burst(
                burst.kind, burst.tsc, slot.mode, burst.delay, burst.snr_db, burst.seed)
            buffer = buffers[carrier // LOCAL_CARRIERS]
            local = carrier % LOCAL_CARRIERS
            sent = ([0] * STORED_SYMBOLS, [0] * STORED_SYMBOLS)

            # send and store each stream
            for antenna, samples in enumerate((samples_a0, samples_a1)):
                stream = result.streams.setdefault(2 * carrier + antenna, [])
                if switching:
                    buffer.write(parity, local, antenna, 0, 0)
                    buffer.write(parity, local, antenna, 1, 0)
                for symbol in range(first, symbols):
                    sample = pack_sample(*samples[symbol]) if symbol < len(samples) else 0
                    mark = symbol == first
                    stream.append(smp_data(sample, carrier, antenna, mark, mark and timeslot == 0))
                    if symbol >= STORED_SYMBOLS:
                        result.dropped += 1
                        continue
                    buffer.write(parity, local, antenna, symbol, sample)
                    sent[antenna][symbol] = sample

            if not burst.context & 1:
                continue

            # equalize one burst
            job = {
                'carrier': local,
                'parity': parity,
                'mode': slot.mode,
                'slot': timeslot,
                'frame': frame,
                'context': burst.context,
            }
            words = engine.equalize(job, buffer.reader(parity, local, slot.mode))
            words = [fill_header(words[0], frame, timeslot, carrier)] + list(words[1:])
            if (words[0] >> 32) & 0xFF != len(words) - 1:
                raise ValueError('header word count differs from the words sent')
            output = Output(index, timeslot, frame, carrier, slot.mode, switching,
                            burst.context, words, log_word(words[0]), sent, info)
            result.outputs.append(output)
            result.log[output.log_address] = output.log_word

    return result
