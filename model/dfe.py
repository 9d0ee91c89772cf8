"""Bit-exact functional model of the Latacunga-DFE equalizer and its adaptation."""

from dataclasses import dataclass

SYMBOLS_PER_ROW = 16
COMPONENTS = 4
ROWS_PER_SUBBLOCK = 15
CHAINS = 8
FRAME_CYCLES = 256
SUBBLOCK_SYMBOLS = 256
TAPS = 64
SAMPLE_SYMBOL = 128
HISTORY_DEPTH = 256
ACC_BITS = 28
TAP_ONE_ACC = 1 << 26
CENTRE_DIAGONAL = (16, 21, 26, 31)
HISTORY_WRITE_PHASE = 201
COMMIT_PHASE = 240
ZERO_SYMBOL = (0, 0, 0, 0)


# number formats

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def from_unsigned(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decide(z):
    if z >= 256:
        return 24
    if z >= 0:
        return 8
    if z >= -256:
        return -8
    return -24


def soft_value(z):
    return saturate(z >> 5, 5)


def error_value(z, decision):
    return saturate((z - 16 * decision) >> 1, 8)


def round_tap(accumulator):
    magnitude = (abs(accumulator) + (1 << 21)) >> 22
    return saturate(magnitude if accumulator >= 0 else -magnitude, 6)


def noise_shift(own, other):
    if own <= 2 * other:
        return 0
    if own <= 4 * other:
        return 1
    if own <= 8 * other:
        return 2
    return 3


# packing

def pack_row(symbols):
    value = 0
    for index, symbol in enumerate(symbols):
        for component, sample in enumerate(symbol):
            value |= to_unsigned(sample, 6) << (24 * index + 6 * component)
    return value


def unpack_row(value):
    return [tuple(from_unsigned(value >> (24 * index + 6 * component), 6)
                  for component in range(COMPONENTS))
            for index in range(SYMBOLS_PER_ROW)]


def pack_soft_row(softs):
    value = 0
    for index, symbol in enumerate(softs):
        for component, soft in enumerate(symbol):
            value |= to_unsigned(soft, 5) << (20 * index + 5 * component)
    return value


def pack_tap_set(taps):
    value = 0
    for index, tap in enumerate(taps):
        value |= to_unsigned(tap, 6) << (6 * index)
    return value


def tap_set_words(taps):
    value = pack_tap_set(taps)
    return [(value >> (32 * word)) & 0xFFFFFFFF for word in range(12)]


@dataclass(frozen=True)
class Control:
    adapt_enable: int = 1
    step_shift: int = 8
    start_rows: int = 4

    @property
    def word(self):
        return (self.adapt_enable & 1) | (self.step_shift & 15) << 4 | (self.start_rows & 31) << 8

    @property
    def start_threshold(self):
        return min(max(self.start_rows, 1), 21)


def initial_accumulators():
    accumulators = [0] * TAPS
    for index in CENTRE_DIAGONAL:
        accumulators[index] = TAP_ONE_ACC
    return accumulators


# schedule

def subblock_start(subblock):
    return FRAME_CYCLES * (subblock // CHAINS) + 34 * (subblock % CHAINS)


def slot_time(subblock, slot):
    return subblock_start(subblock) + 16 * slot


def sample_subblock(sample):
    return CHAINS * sample + sample % CHAINS


def history_write_time(sample):
    return FRAME_CYCLES * (sample + 1) + HISTORY_WRITE_PHASE


def commit_time(update):
    return FRAME_CYCLES * (8 * update + 9) + COMMIT_PHASE


# equalizer

def equalize_subblock(taps, symbols, ff_taps=3, first_decisions=ZERO_SYMBOL):
    """Run one chain over x[0..] of a sub-block, where symbols[n] is x[n] and may run to x[256]."""
    feedforward = [[taps[16 * tap + 4 * output:16 * tap + 4 * output + 4] for output in range(COMPONENTS)]
                   for tap in range(3)]
    feedback = [taps[48 + 4 * output:52 + 4 * output] for output in range(COMPONENTS)]
    first_tap = 3 - ff_taps
    results = []
    previous_decisions = first_decisions
    count = min(SUBBLOCK_SYMBOLS, len(symbols) - 1)
    for n in range(count):
        window = (symbols[n + 1], symbols[n], symbols[n - 1] if n > 0 else ZERO_SYMBOL)
        z_values = []
        for output in range(COMPONENTS):
            total = 0
            for tap in range(first_tap, 3):
                weights = feedforward[tap][output]
                x = window[tap]
                total += weights[0] * x[0] + weights[1] * x[1] + weights[2] * x[2] + weights[3] * x[3]
            weights = feedback[output]
            d = previous_decisions
            total += weights[0] * d[0] + weights[1] * d[1] + weights[2] * d[2] + weights[3] * d[3]
            z_values.append(total)
        decisions = tuple(decide(z) for z in z_values)
        softs = tuple(soft_value(z) for z in z_values)
        errors = tuple(error_value(z, d) for z, d in zip(z_values, decisions))
        results.append((tuple(z_values), decisions, softs, errors))
        previous_decisions = decisions
    return results


@dataclass
class Sample:
    errors: tuple
    lookahead: tuple
    centre: tuple
    previous: tuple
    decisions: tuple

    @property
    def energy_x(self):
        return self.errors[0] ** 2 + self.errors[1] ** 2

    @property
    def energy_y(self):
        return self.errors[2] ** 2 + self.errors[3] ** 2

    def regressor(self, tap_index):
        if tap_index >= 48:
            return self.decisions[tap_index % 4]
        symbol = (self.lookahead, self.centre, self.previous)[tap_index // 16]
        return symbol[tap_index % 4]


@dataclass
class Update:
    index: int
    energy_x: int
    energy_y: int
    shift_x: int
    shift_y: int
    accumulators: list
    taps: list


class StreamModel:
    """Equalizer and adaptation over an accepted row stream; rows are lists of 16 four-tuples."""

    # keep_feedback carries each chain's last decisions into its next sub-block instead of zero.
    # The design must never do that, and the dr2 case is checked to catch it.
    def __init__(self, rows, control, ff_taps=3, accumulator_writes=(), keep_feedback=False):
        self.rows = rows
        self.control = control
        self.ff_taps = ff_taps
        self.keep_feedback = keep_feedback
        self.accumulators = initial_accumulators()
        self.initial_taps = [round_tap(value) for value in self.accumulators]
        for index, value in accumulator_writes:
            self.accumulators[index] = saturate(value, ACC_BITS)
        self.tap_sets = [self.initial_taps]
        self.updates = []
        self.samples = []
        self.subblock_sets = []
        self.subblock_results = []
        self.soft_rows = []
        self.run()

    def symbols_of(self, subblock):
        rows = self.rows
        first = ROWS_PER_SUBBLOCK * subblock
        symbols = list(rows[first - 1]) if subblock > 0 else [ZERO_SYMBOL] * SYMBOLS_PER_ROW
        for row in range(first, min(first + ROWS_PER_SUBBLOCK, len(rows))):
            symbols.extend(rows[row])
        if len(symbols) == SUBBLOCK_SYMBOLS and first + ROWS_PER_SUBBLOCK < len(rows):
            symbols.append(rows[first + ROWS_PER_SUBBLOCK][0])
        return symbols

    def run(self):
        subblocks = -(-len(self.rows) // ROWS_PER_SUBBLOCK)
        last_decisions = [ZERO_SYMBOL] * CHAINS
        for subblock in range(subblocks):
            frame = subblock // CHAINS

            # update m serves frames 8m + 10 on
            if subblock % CHAINS == 0 and frame >= 10 and (frame - 10) % 8 == 0:
                if not self.update((frame - 10) // 8):
                    break

            chain = subblock % CHAINS
            taps = self.tap_sets[-1]
            first_decisions = last_decisions[chain] if self.keep_feedback else ZERO_SYMBOL
            results = equalize_subblock(taps, self.symbols_of(subblock), self.ff_taps, first_decisions)
            if results:
                last_decisions[chain] = results[-1][1]
            self.subblock_sets.append(len(self.tap_sets) - 1)
            self.subblock_results.append(results)
            for row in range(1, SUBBLOCK_SYMBOLS // SYMBOLS_PER_ROW):
                symbols = results[SYMBOLS_PER_ROW * row:SYMBOLS_PER_ROW * (row + 1)]
                if len(symbols) < SYMBOLS_PER_ROW:
                    break
                self.soft_rows.append(pack_soft_row([symbol[2] for symbol in symbols]))
            if subblock == sample_subblock(frame) and len(results) > SAMPLE_SYMBOL:
                symbols = self.symbols_of(subblock)
                self.samples.append(Sample(results[SAMPLE_SYMBOL][3], symbols[SAMPLE_SYMBOL + 1],
                                           symbols[SAMPLE_SYMBOL], symbols[SAMPLE_SYMBOL - 1],
                                           results[SAMPLE_SYMBOL - 1][1]))

    def energies(self, written):
        window = self.samples[max(0, written - HISTORY_DEPTH):written]
        return sum(sample.energy_x for sample in window), sum(sample.energy_y for sample in window)

    def update(self, index):
        written = 8 * index + 8
        if len(self.samples) < written:
            return False
        energy_x, energy_y = self.energies(written)
        shift_x = noise_shift(energy_x, energy_y)
        shift_y = noise_shift(energy_y, energy_x)
        shifts = (shift_x, shift_x, shift_y, shift_y)
        samples = self.samples[8 * index:written]
        if self.control.adapt_enable:
            weighted = [[sample.errors[output] >> shifts[output] for output in range(COMPONENTS)]
                        for sample in samples]
            for tap in range(TAPS):
                output = (tap // 4) % 4
                gradient = sum(weights[output] * sample.regressor(tap)
                               for weights, sample in zip(weighted, samples))
                value = self.accumulators[tap] - (gradient << self.control.step_shift)
                self.accumulators[tap] = saturate(value, ACC_BITS)
        taps = [round_tap(value) for value in self.accumulators]
        self.updates.append(Update(index, energy_x, energy_y, shift_x, shift_y,
                                   list(self.accumulators), taps))
        self.tap_sets.append(taps)
        return True

    def registers_at(self, engine_time):
        """Adaptation registers once the engine has run every enabled cycle before engine_time."""
        commits = [update for update in self.updates if commit_time(update.index) < engine_time]
        needed = [update for update in range(len(self.updates), len(self.updates) + 2)
                  if commit_time(update) < engine_time]
        written = sum(1 for sample in range(len(self.samples)) if history_write_time(sample) < engine_time)
        if needed or (written == len(self.samples) and history_write_time(written) < engine_time):
            raise ValueError("stream too short for engine time %d" % engine_time)
        taps = commits[-1].taps if commits else self.initial_taps
        energy_x, energy_y = self.energies(written)
        return {
            "tap_updates": 1 + len(commits),
            "tap_set": taps,
            "committed_sets": [self.initial_taps] + [update.taps for update in commits],
            "noise_x": energy_x,
            "noise_y": energy_y,
            "samples_written": written,
        }
