import numpy as np

LANES = 2
BEATS = 16 // LANES
PARTITIONS = 4
BLOCK_CYCLES = 4096

# trace scenario
TRACE_BLOCKS = 77
TRACE_ALIGN = 0x4321
STROBE_PHASE = 1000
READ_PHASE = 2400
READ_LIMIT = 4000
IDLE_CYCLES = 24

AMPLITUDE = 48

COSINE = (
    127, 125, 117, 106, 90, 71, 49, 25, 0, -25, -49, -71, -90, -106, -117, -125,
    -127, -125, -117, -106, -90, -71, -49, -25, 0, 25, 49, 71, 90, 106, 117, 125,
)

CALIBRATION = (0, 1, 3, 0, 2, 1, 0, 3, 1, 0, 2, 1, 3, 0, 1, 2)

NOISE_SEEDS = (
    (0x6C078965, 0x5851F42D),
    (0x2545F491, 0x9E3779B9),
    (0x85EBCA6B, 0xC2B2AE35),
    (0x27D4EB2F, 0x165667B1),
)

MASK32 = 0xFFFFFFFF


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def pilot_chips(count):
    register = 0x3FF
    chips = []
    for _ in range(count):
        chips.append(register & 1)
        feedback = ((register >> 9) ^ (register >> 6)) & 1
        register = ((register << 1) & 0x3FF) | feedback
    return chips


REFERENCE_CHIPS = pilot_chips(BLOCK_CYCLES // BEATS)


def offsets(align):
    settings = [(align >> (4 * p)) & 7 for p in range(PARTITIONS)]
    least = min(settings)
    return [a - least for a in settings]


def steering_phase(partition, element, frame):
    drift = frame >> 13
    column = element & 3
    row = element >> 2
    slope_x = 3 + partition + drift
    slope_y = 5 - partition + 2 * drift
    phase = CALIBRATION[element] + slope_x * column + slope_y * row + 8 * partition
    return phase & 31


def wavefront(partition, element, frame):
    phase = steering_phase(partition, element, frame)
    real = (AMPLITUDE * COSINE[phase]) >> 7
    imag = (AMPLITUDE * COSINE[(phase - 8) & 31]) >> 7
    if REFERENCE_CHIPS[frame & 511]:
        return -real, -imag
    return real, imag


def beat_word(partition, offset, position, noise):
    frame = position >> 3
    beat = position & 7
    word = 0
    for lane in range(LANES):
        real, imag = wavefront(partition, LANES * beat + lane, frame + offset)
        real += (noise[lane] & 63) - 32
        imag += ((noise[lane] >> 8) & 63) - 32
        word |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * lane)
    return word


def trace_cycles():
    return IDLE_CYCLES + BEATS + TRACE_BLOCKS * BLOCK_CYCLES + 64


def trace_stimulus():
    cycles = trace_cycles()
    lock = IDLE_CYCLES
    partition_offsets = offsets(TRACE_ALIGN)
    valid = np.zeros((PARTITIONS, cycles), dtype=np.uint8)
    first = np.zeros((PARTITIONS, cycles), dtype=np.uint8)
    data = np.zeros((PARTITIONS, cycles), dtype=np.uint32)

    # fe_first pulses without fe_valid before lock
    for cycle in range(lock):
        if (cycle - lock) % BEATS == 0:
            first[:, cycle] = 1

    for partition in range(PARTITIONS):
        noise = list(NOISE_SEEDS[partition])
        offset = partition_offsets[partition]
        for cycle in range(lock, cycles):
            position = cycle - lock - BEATS
            for lane in range(LANES):
                noise[lane] = xorshift(noise[lane])
            valid[partition, cycle] = 1
            first[partition, cycle] = 1 if position & 7 == 0 else 0
            data[partition, cycle] = beat_word(partition, offset, position, noise)

    strobes = []
    for block in range(TRACE_BLOCKS):
        cycle = lock + 2 * BEATS + block * BLOCK_CYCLES + STROBE_PHASE
        jitter = block % 3 - 1
        strobes.append((cycle, (STROBE_PHASE + jitter) & 4095))

    return {
        "valid": valid,
        "first": first,
        "data": data,
        "align_writes": [(0, TRACE_ALIGN)],
        "strobes": strobes,
        "out_shift": 6,
        "cycles": cycles,
    }


# partition trace scenario
# epochs from a reset each: blocks, faint blocks, dropped block and faded block
# (-1 for none), and whether element 0 is dead
PARTITION_EPOCHS = ((4, 0, -1, -1, False), (80, 12, 40, -1, False), (12, 0, -1, 7, True))
PARTITION_FIRST_FRAME = 4
PARTITION_DROP_CYCLES = BLOCK_CYCLES + 64
PARTITION_TAIL = 2600
PARTITION_SEEDS = (0x3C6EF372, 0xA54FF53A)
PARTITION_CHIPS = pilot_chips(2048)


def partition_block_starts(epoch):
    blocks, _, drop_block, _, _ = PARTITION_EPOCHS[epoch]
    starts = [BEATS * PARTITION_FIRST_FRAME]
    for block in range(1, blocks):
        length = PARTITION_DROP_CYCLES if block - 1 == drop_block else BLOCK_CYCLES
        starts.append(starts[-1] + length)
    return starts


def partition_cycles(epoch):
    return partition_block_starts(epoch)[-1] + PARTITION_TAIL


def partition_sample(element, frame, chip, faint, noise):
    drift = frame >> 13
    column = element & 3
    row = element >> 2
    phase = (CALIBRATION[element] + (3 + drift) * column + (5 + 2 * drift) * row) & 31
    if faint:
        real = 0
        imag = 0
        if frame & 31 == 0:
            real = COSINE[phase] >> 6
            imag = COSINE[(phase - 8) & 31] >> 6
        real_noise = (noise & 3) - 1
        imag_noise = ((noise >> 8) & 3) - 1
    else:
        real = (AMPLITUDE * COSINE[phase]) >> 7
        imag = (AMPLITUDE * COSINE[(phase - 8) & 31]) >> 7
        real_noise = (noise & 63) - 32
        imag_noise = ((noise >> 8) & 63) - 32
    if chip:
        real = -real
        imag = -imag
    return real + real_noise, imag + imag_noise


# one row per cycle of the stream: valid, first, data, chip, block start, beat
def partition_stimulus(epoch):
    cycles = partition_cycles(epoch)
    starts = partition_block_starts(epoch)
    _, faint_blocks, _, faded_block, dead_element = PARTITION_EPOCHS[epoch]
    valid = np.zeros(cycles, dtype=np.uint8)
    first = np.zeros(cycles, dtype=np.uint8)
    data = np.zeros(cycles, dtype=np.uint32)
    chips = np.zeros(cycles, dtype=np.uint8)
    block_start = np.zeros(cycles, dtype=np.uint8)
    noise = list(PARTITION_SEEDS)
    block = -1
    chip_index = 0
    for position in range(cycles):
        frame = position >> 3
        beat = position & 7
        for lane in range(LANES):
            noise[lane] = xorshift(noise[lane])
        if block + 1 < len(starts) and position == starts[block + 1]:
            block += 1
            block_start[position] = 1
            chip_index = 0
        elif beat == 0 and block >= 0:
            chip_index += 1
        chip = PARTITION_CHIPS[chip_index] if block >= 0 else 0
        faint = 0 <= block < faint_blocks
        faded = 0 <= faded_block == block
        word = 0
        for lane in range(LANES):
            element = LANES * beat + lane
            real, imag = partition_sample(element, frame, chip, faint, noise[lane])
            if faded or (dead_element and element == 0):
                real = 0
                imag = 0
            word |= ((real & 0xFF) | ((imag & 0xFF) << 8)) << (16 * lane)
        if block == 0:
            valid[position] = 0
        elif block > 0:
            valid[position] = 1 if (noise[0] >> 24) & 31 else 0
        else:
            valid[position] = 1
        first[position] = 1 if beat == 0 else 0
        data[position] = word
        chips[position] = chip
    return {
        "valid": valid,
        "first": first,
        "data": data,
        "chips": chips,
        "block_start": block_start,
        "starts": starts,
        "cycles": cycles,
    }
