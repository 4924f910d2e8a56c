import numpy as np

LANES = 2
BEATS = 16 // LANES
ELEMENTS = 16
PARTITIONS = 4
BLOCK_CYCLES = 4096
BLOCK_FRAMES = BLOCK_CYCLES // BEATS
WINDOW_BLOCKS = 64
LATENCY = 8
SHORTEST_BLOCK = 2400
STROBE_LEAD = 4
STROBE_DEAD_BAND = 6
WRITE_BACK_BASE = 256
WRITE_BACK_STEP = 32
RESET_WEIGHT = 127
START_VECTOR = 4096
ACCUMULATOR_BITS = 38
PROJECTION_SHIFT = 18
VECTOR_POINT = 13
WEIGHT_POINT = 6
MAXIMUM_CHIPS = 2048
REVISION = 1
CORE_ID = 0x52580000 | (REVISION << 8) | LANES


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# round to nearest, ties upward, and saturate
def scale_sum(total, out_shift):
    half = (1 << out_shift) >> 1
    high = (1 << 15) - 1
    return np.clip((total + half) >> out_shift, -high - 1, high)


def shift(value, amount):
    if amount >= 0:
        return value >> amount
    return value << -amount


def top_bit(values):
    merged = 0
    for value in values:
        merged |= value if value >= 0 else ~value
    if merged == 0:
        return None
    return merged.bit_length() - 1


def check_width(values, bits, name):
    limit = 1 << (bits - 1)
    for value in values:
        if not -limit <= value < limit:
            raise ArithmeticError(f"{name} {value} exceeds {bits} bits")


# a move leaves at most 4 cycles, 5 with one cycle of jitter, inside the dead band
def round_frames(diff):
    if abs(diff) <= STROBE_DEAD_BAND:
        return 0
    frames = (abs(diff) + BEATS // 2) // BEATS
    return frames if diff >= 0 else -frames


def pilot_chips(count):
    register = 0x3FF
    chips = []
    for _ in range(count):
        chips.append(register & 1)
        feedback = ((register >> 9) ^ (register >> 6)) & 1
        register = ((register << 1) & 0x3FF) | feedback
    return chips


CHIP_SIGNS = np.array([1 - 2 * chip for chip in pilot_chips(MAXIMUM_CHIPS)], dtype=np.int64)


def tracker_pass(window, newest, vector):
    vector_re = [v[0] for v in vector]
    vector_im = [v[1] for v in vector]
    sum_re = [0] * ELEMENTS
    sum_im = [0] * ELEMENTS

    # projection and accumulation
    for history in window:
        projection_re = 0
        projection_im = 0
        for e, (h_re, h_im) in enumerate(history):
            projection_re += h_re * vector_re[e] + h_im * vector_im[e]
            projection_im += h_re * vector_im[e] - h_im * vector_re[e]
        check_width([projection_re, projection_im], ACCUMULATOR_BITS, "projection")
        q_re = saturate(projection_re >> PROJECTION_SHIFT, 16)
        q_im = saturate(projection_im >> PROJECTION_SHIFT, 16)
        for e, (h_re, h_im) in enumerate(history):
            sum_re[e] += h_re * q_re - h_im * q_im
            sum_im[e] += h_re * q_im + h_im * q_re
    check_width(sum_re + sum_im, ACCUMULATOR_BITS, "accumulator")

    # normalization
    position = top_bit(sum_re + sum_im)
    if position is None:
        return None
    normal_re = [shift(x, position - VECTOR_POINT) for x in sum_re]
    normal_im = [shift(x, position - VECTOR_POINT) for x in sum_im]

    # combined pilot of the newest block
    pilot_re = 0
    pilot_im = 0
    for e, (h_re, h_im) in enumerate(newest):
        pilot_re += normal_re[e] * h_re + normal_im[e] * h_im
        pilot_im += normal_re[e] * h_im - normal_im[e] * h_re
    check_width([pilot_re, pilot_im], ACCUMULATOR_BITS, "combined pilot")
    position = top_bit([pilot_re, pilot_im])
    if position is None:
        return None
    rotation_re = shift(pilot_re, position - VECTOR_POINT)
    rotation_im = shift(pilot_im, position - VECTOR_POINT)

    # rotation
    turned_re = [normal_re[e] * rotation_re - normal_im[e] * rotation_im for e in range(ELEMENTS)]
    turned_im = [normal_re[e] * rotation_im + normal_im[e] * rotation_re for e in range(ELEMENTS)]
    position = top_bit(turned_re + turned_im)
    if position is None:
        return None

    new_vector = [(shift(turned_re[e], position - VECTOR_POINT),
                   shift(turned_im[e], position - VECTOR_POINT)) for e in range(ELEMENTS)]
    check_width([x for pair in new_vector for x in pair], 16, "vector")
    weights = [(shift(turned_re[e], position - WEIGHT_POINT),
                saturate(-shift(turned_im[e], position - WEIGHT_POINT), 8)) for e in range(ELEMENTS)]
    check_width([x for pair in weights for x in pair], 8, "weight")
    return new_vector, weights


class HistoryMemory:
    # two 512x32 banks: bank element[0], row {slot, element[3:1]}

    def __init__(self):
        self.banks = [np.zeros(512, dtype=np.uint32) for _ in range(2)]

    @staticmethod
    def place(slot, element):
        return element & 1, (slot << 3) | (element >> 1)

    def write(self, slot, words):
        for element, (real, imag) in enumerate(words):
            bank, row = self.place(slot, element)
            self.banks[bank][row] = (real & 0xFFFF) | ((imag & 0xFFFF) << 16)

    def read(self, slot):
        words = []
        for element in range(ELEMENTS):
            bank, row = self.place(slot, element)
            word = int(self.banks[bank][row])
            words.append((signed(word, 16), signed(word >> 16, 16)))
        return words


def reset_weights():
    return [(RESET_WEIGHT, 0)] + [(0, 0)] * (ELEMENTS - 1)


# each skipped update moves the start vector on by one element
def start_vector(skipped=0):
    vector = [(0, 0)] * ELEMENTS
    vector[skipped % ELEMENTS] = (START_VECTOR, 0)
    return vector


class PartitionModel:

    def __init__(self, samples_re, samples_im, block_starts):
        self.samples_re = samples_re
        self.samples_im = samples_im
        self.block_starts = block_starts
        self.memory = HistoryMemory()
        frames = samples_re.shape[0]
        self.partial_re = np.zeros(frames, dtype=np.int64)
        self.partial_im = np.zeros(frames, dtype=np.int64)
        self.block_weights = []
        self.updates = []
        self.skips = []
        self.writes = []
        self.drops = []

    def correlate(self, begin, end):
        signs = CHIP_SIGNS[: end - begin][:, None]
        sum_re = (self.samples_re[begin:end] * signs).sum(axis=0)
        sum_im = (self.samples_im[begin:end] * signs).sum(axis=0)
        words = []
        for e in range(ELEMENTS):
            real = signed(int(sum_re[e]), 20)
            imag = signed(int(sum_im[e]), 20)
            words.append((signed(real >> 2, 16), signed(imag >> 2, 16)))
        return words

    def run(self):
        frames = self.samples_re.shape[0]
        active = reset_weights()
        shadow = reset_weights()
        vector = start_vector()
        written = 0
        copy_pending = False

        for index, start in enumerate(self.block_starts):
            if start >= frames:
                break
            following = self.block_starts[index + 1] if index + 1 < len(self.block_starts) else None
            end = frames if following is None else min(following, frames)

            if copy_pending:
                active = shadow
            copy_pending = False

            if index > 0:
                previous = self.block_starts[index - 1]
                if (start - previous) * BEATS == BLOCK_CYCLES:
                    slot = written % WINDOW_BLOCKS
                    self.memory.write(slot, self.correlate(previous, start))
                    written += 1
                    self.writes.append(start * BEATS)
                    window_blocks = min(written, WINDOW_BLOCKS)
                    window = [self.memory.read((written - 1 - b) % WINDOW_BLOCKS)
                              for b in range(window_blocks)]
                    result = tracker_pass(window, self.memory.read(slot), vector)
                    if result is None:
                        self.skips.append(start * BEATS)
                        vector = start_vector(len(self.skips))
                    else:
                        vector, weights = result
                        phase = WRITE_BACK_BASE + WRITE_BACK_STEP * window_blocks + ELEMENTS - 1
                        if following is not None and phase >= (following - start) * BEATS:
                            raise ValueError(f"block at {start * BEATS} too short for its write-back")
                        shadow = weights
                        copy_pending = True
                        self.updates.append({
                            "position": start * BEATS + phase,
                            "block_start": start * BEATS,
                            "phase": phase,
                            "window": window_blocks,
                            "count": len(self.updates) + 1,
                            "weights": weights,
                        })
                else:
                    self.drops.append(start * BEATS)

            self.block_weights.append((start * BEATS, active))
            weight_re = np.array([w[0] for w in active], dtype=np.int64)
            weight_im = np.array([w[1] for w in active], dtype=np.int64)
            x_re = self.samples_re[start:end]
            x_im = self.samples_im[start:end]
            self.partial_re[start:end] = x_re @ weight_re - x_im @ weight_im
            self.partial_im[start:end] = x_re @ weight_im + x_im @ weight_re

    def weights_at(self, position):
        current = reset_weights()
        for start, weights in self.block_weights:
            if start <= position:
                current = weights
        return current


class ReferenceTimeline:

    def __init__(self):
        self.lengths = {}
        self.starts = [0]

    def start(self, block):
        while len(self.starts) <= block:
            last = len(self.starts) - 1
            self.starts.append(self.starts[last] + self.lengths.get(last, BLOCK_CYCLES))
        return self.starts[block]

    def block_of(self, position):
        block = 0
        while self.start(block + 1) <= position:
            block += 1
        return block

    def set_length(self, block, length):
        self.start(block)
        self.lengths[block] = length
        del self.starts[block + 1:]


def word_of_pair(real, imag, bits):
    mask = (1 << bits) - 1
    return (real & mask) | ((imag & mask) << bits)


def weight_words(weights):
    words = []
    for k in range(ELEMENTS // 2):
        low = word_of_pair(weights[2 * k][0], weights[2 * k][1], 8)
        high = word_of_pair(weights[2 * k + 1][0], weights[2 * k + 1][1], 8)
        words.append(low | (high << 16))
    return words


def align_settings(value):
    return [(value >> (4 * p)) & 7 for p in range(PARTITIONS)]


# cycles count from the lock cycle L, positions R from L + 8
class ReferenceModel:

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.out_shift = stimulus["out_shift"]

    def shadow_align(self, cycle):
        value = 0
        for write_cycle, written in sorted(self.stimulus["align_writes"]):
            if write_cycle < cycle:
                value = written
        return value

    def run(self):
        valid = self.stimulus["valid"]
        first = self.stimulus["first"]
        data = self.stimulus["data"]
        cycles = self.stimulus["cycles"]

        locking = np.nonzero((valid[0] == 1) & (first[0] == 1))[0]
        if len(locking) == 0:
            raise ValueError("fe0 never locks")
        self.lock = int(locking[0])
        positions = cycles - self.lock - BEATS
        self.frames = positions // BEATS

        self.run_strobes()
        self.timeline.start(self.timeline.block_of(positions) + 1)
        self.run_alignment()
        self.run_partitions(valid, first, data)
        self.run_final_sum()

    def run_strobes(self):
        self.timeline = ReferenceTimeline()
        self.evaluations = []
        self.moves = []
        ignore_until = None
        for cycle, code_phase in sorted(self.stimulus["strobes"]):
            position = cycle - self.lock - BEATS
            if position < LATENCY:
                continue
            if ignore_until is not None and position < ignore_until:
                continue
            output = position - LATENCY
            block = self.timeline.block_of(output)
            out_phase = output - self.timeline.start(block)
            diff = (out_phase - code_phase + 2048) % 4096 - 2048
            self.evaluations.append((position, diff))
            frames = round_frames(diff)
            if frames == 0:
                continue
            moved = self.timeline.block_of(position + STROBE_LEAD - 1) + 1
            if frames > 0 or BLOCK_CYCLES + BEATS * frames >= SHORTEST_BLOCK:
                length = BLOCK_CYCLES + BEATS * frames
            else:
                length = 2 * BLOCK_CYCLES + BEATS * frames
            self.timeline.set_length(moved, length)
            self.moves.append((position, moved))
            ignore_until = self.timeline.start(moved + 1) + LATENCY

    def run_alignment(self):
        self.lock_align = self.shadow_align(self.lock)
        self.block_align = []
        for block in range(len(self.timeline.starts)):
            cycle = self.lock + BEATS + self.timeline.starts[block]
            self.block_align.append(self.shadow_align(cycle))

    def offsets(self, block):
        value = self.lock_align if block < 0 else self.block_align[block]
        settings = align_settings(value)
        least = min(settings)
        return [a - least for a in settings]

    def run_partitions(self, valid, first, data):
        begin = self.lock + BEATS
        count = self.frames * BEATS
        self.partitions = []
        self.first_errors = []
        self.partition_starts = []
        for p in range(PARTITIONS):
            starts = []
            for block in range(len(self.timeline.starts)):
                position = self.timeline.starts[block] - BEATS * self.offsets(block - 1)[p]
                if 0 <= position < count:
                    starts.append(position // BEATS)
            self.partition_starts.append(starts)

            words = data[p, begin:begin + count].astype(np.int64)
            gate = valid[p, begin:begin + count].astype(np.int64)
            samples_re = np.zeros((self.frames, ELEMENTS), dtype=np.int64)
            samples_im = np.zeros((self.frames, ELEMENTS), dtype=np.int64)
            for lane in range(LANES):
                real = ((words >> (16 * lane)) & 0xFF) ^ 0x80
                imag = ((words >> (16 * lane + 8)) & 0xFF) ^ 0x80
                real = (real - 0x80) * gate
                imag = (imag - 0x80) * gate
                for beat in range(BEATS):
                    samples_re[:, LANES * beat + lane] = real[beat::BEATS]
                    samples_im[:, LANES * beat + lane] = imag[beat::BEATS]
            if starts:
                samples_re[: starts[0]] = 0
                samples_im[: starts[0]] = 0
            else:
                samples_re[:] = 0
                samples_im[:] = 0

            partition = PartitionModel(samples_re, samples_im, starts)
            partition.run()
            self.partitions.append(partition)

            error = None
            if starts:
                checked = np.arange(begin + starts[0] * BEATS, begin + count)
                beat_zero = (checked - self.lock) % BEATS == 0
                wrong = (valid[p, checked] == 1) & ((first[p, checked] == 1) != beat_zero)
                if wrong.any():
                    error = int(checked[np.argmax(wrong)]) - begin
            self.first_errors.append(error)

    def run_final_sum(self):
        total_re = np.zeros(self.frames, dtype=np.int64)
        total_im = np.zeros(self.frames, dtype=np.int64)
        for block in range(len(self.timeline.starts) - 1):
            low = self.timeline.starts[block] // BEATS
            high = min(self.timeline.starts[block + 1] // BEATS, self.frames)
            if low >= high:
                break
            frames = np.arange(low, high)
            for p, offset in enumerate(self.offsets(block)):
                source = frames - offset
                keep = source >= 0
                total_re[frames[keep]] += self.partitions[p].partial_re[source[keep]]
                total_im[frames[keep]] += self.partitions[p].partial_im[source[keep]]
        out_re = scale_sum(total_re, self.out_shift)
        out_im = scale_sum(total_im, self.out_shift)
        self.dm_data = [int((r & 0xFFFF) | ((i & 0xFFFF) << 16)) for r, i in zip(out_re, out_im)]

    def partition_registers(self, p, position):
        partition = self.partitions[p]
        words = weight_words(partition.weights_at(position))
        done = [u for u in partition.updates if u["position"] <= position]
        words.append(len(done) & 0xFFFF)
        words.append(done[-1]["phase"] & 0x1FFF if done else 0)
        starts = self.partition_starts[p]
        started = bool(starts) and starts[0] * BEATS <= position
        error = self.first_errors[p] is not None and self.first_errors[p] <= position
        words.append(int(error) | (int(started) << 1))
        words.append(sum(1 for w in partition.writes if w <= position) & 0xFFFF)
        words.append(sum(1 for d in partition.drops if d <= position) & 0xFFFF)
        return words

    def top_registers(self, position):
        block = self.timeline.block_of(position) if position >= 0 else -1
        align = self.lock_align if block < 0 else self.block_align[block]
        scheduled = any(strobe <= position < self.timeline.starts[moved]
                        for strobe, moved in self.moves)
        moves = sum(1 for _, moved in self.moves if self.timeline.starts[moved] <= position)
        diffs = [diff for strobe, diff in self.evaluations if strobe <= position]
        last_diff = diffs[-1] & 0x1FFF if diffs else 0
        blocks = sum(1 for start in self.timeline.starts if start <= position)
        return [align, 1 | (int(scheduled) << 1), moves & 0xFFFF, last_diff, blocks & 0xFFFF]

    def registers(self, position):
        words = []
        for p in range(PARTITIONS):
            words.extend(self.partition_registers(p, position))
        words.extend(self.top_registers(position))
        return words
