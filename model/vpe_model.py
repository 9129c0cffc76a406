from collections import namedtuple

TONES = 512
LINES = 4
STORES = 6
ACCUMULATOR_BITS = 27
RESULT_MAX = 32767
RESULT_MIN = -32768
ERROR_COUNT_MAX = 0xFFFF
CRC_POLYNOMIAL = 0xEDB88320

# line is 0 on the local line, tid or tdest on the fabric
Beat = namedtuple("Beat", "data user last line")
Item = namedtuple("Item", "data first last symbol")
Release = namedtuple("Release", "symbol tone samples")


# number formats

def signed(value, bits):
    """Two's complement value of the low bits of value."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(sample):
    """Sample word {I, Q} of a complex sample (I, Q)."""
    return (sample[0] & 0xFFFF) << 16 | sample[1] & 0xFFFF


def unpack_sample(word):
    """Complex sample (I, Q) of a sample word."""
    return signed(word >> 16, 16), signed(word, 16)


def pack_coefficient(coefficient):
    """Coefficient half {I, Q} of a complex coefficient (I, Q)."""
    return (coefficient[0] & 0xFF) << 8 | coefficient[1] & 0xFF


def unpack_coefficient(half):
    """Complex coefficient (I, Q) of a coefficient half."""
    return signed(half >> 8, 8), signed(half, 8)


def coefficient_words(matrix):
    """Six store words of one tone from the list c01, c02, c03, c10, ... c32."""
    return [pack_coefficient(matrix[2 * m + 1]) << 16 | pack_coefficient(matrix[2 * m])
            for m in range(STORES)]


def coefficient_matrix(words):
    """List c01, c02, c03, c10, ... c32 from the six store words of one tone."""
    matrix = []
    for word in words:
        matrix += [unpack_coefficient(word), unpack_coefficient(word >> 16)]
    return matrix


def group_shift(shift_register, tone):
    """Shift of the tone's group of 64 in the SHIFT register."""
    return shift_register >> 4 * (tone >> 6) & 0xF


# lane arithmetic

def lane_accumulate(samples, coefficients, k):
    """Exact accumulator (I, Q) of lane k."""
    real = samples[k][0] << 7
    imaginary = samples[k][1] << 7
    others = [j for j in range(LINES) if j != k]
    for position, j in enumerate(others):
        c_i, c_q = coefficients[3 * k + position]
        x_i, x_q = samples[j]
        real += c_i * x_i - c_q * x_q
        imaginary += c_i * x_q + c_q * x_i
    limit = 1 << ACCUMULATOR_BITS - 1
    assert -limit <= real < limit and -limit <= imaginary < limit
    return real, imaginary


def round_shift(accumulator, shift):
    """Arithmetic shift right with round half up."""
    if shift == 0:
        return accumulator
    return accumulator + (1 << shift - 1) >> shift


def saturate(value):
    """Saturation to 16 bits."""
    return max(RESULT_MIN, min(RESULT_MAX, value))


def lane(samples, coefficients, shift):
    """Results of the four lanes for one tone."""
    results = []
    for k in range(LINES):
        real, imaginary = lane_accumulate(samples, coefficients, k)
        results.append((saturate(round_shift(real, shift)), saturate(round_shift(imaginary, shift))))
    return results


# crc-32

def crc_table():
    """Byte table of the reflected CRC-32."""
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = crc >> 1 ^ (CRC_POLYNOMIAL if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = crc_table()


def crc32_frame(beats):
    """CRC-32 of a frame of 64-bit data beats, each least significant byte first."""
    crc = 0xFFFFFFFF
    for beat in beats:
        for byte in beat.to_bytes(8, "little"):
            crc = crc >> 8 ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# output framing

def line_egress(results):
    """m_line beats of the released tones."""
    return [Beat(pack_sample(outputs[0]), symbol << 1 | (tone == 0), int(tone == TONES - 1), 0)
            for symbol, tone, outputs in results]


def fabric_egress(results):
    """m_fab beats of the released tones."""
    beats = []
    frames = {dest: [] for dest in (1, 2, 3)}
    pair = None
    for symbol, tone, outputs in results:
        if tone % 2 == 0:
            pair = (symbol, tone, outputs)
            continue

        # odd tone without its even partner
        if pair is None or pair[:2] != (symbol, tone - 1):
            pair = None
            continue

        for dest in (1, 2, 3):
            data = pack_sample(outputs[dest]) << 32 | pack_sample(pair[2][dest])
            if tone == 1:
                frames[dest] = []
            frames[dest].append(data)
            beats.append(Beat(data, symbol << 1 | (tone == 1), 0, dest))
        if tone == TONES - 1:
            for dest in (1, 2, 3):
                beats.append(Beat(crc32_frame(frames[dest]), symbol << 1, 1, dest))
                frames[dest] = []
        pair = None
    return beats


# items presented to the store

def local_items(beats):
    """One item per s_line beat."""
    return [Item(beat.data, beat.user & 1, beat.last, beat.user >> 1) for beat in beats]


def peer_items(beats, line):
    """Two items per s_fab beat of the line, low word first."""
    items = []
    for beat in beats:
        if beat.line != line:
            continue
        symbol = beat.user >> 1
        items.append(Item(beat.data & 0xFFFFFFFF, beat.user & 1, 0, symbol))
        items.append(Item(beat.data >> 32, 0, beat.last, symbol))
    return items


# store

def align(streams):
    """Symbol number N at which all four lines first show one number, and each line's index of that tone-0 item."""
    starts = [[index for index, item in enumerate(items) if item.first] for items in streams]
    position = [0] * len(streams)
    while True:
        current = [items[marks[place]].symbol for items, marks, place in zip(streams, starts, position)]
        if len(set(current)) == 1:
            return current[0], [marks[place] for marks, place in zip(starts, position)]

        # a line one symbol number behind another meets the shared number at its next tone-0 item
        behind = [line for line in range(len(streams)) if any((other - current[line]) % 4 == 1 for other in current)]
        if not behind or any(position[line] + 1 >= len(starts[line]) for line in behind):
            raise ValueError("the lines never show one symbol number, so the block stays in ALIGN")
        for line in behind:
            position[line] += 1


def write_line(items, target):
    """Words written from tone 0 of symbol target on, and the framing-error count."""
    words = []
    errors = 0
    running = False
    index = 0
    while index < len(items):
        item = items[index]
        tone = len(words) % TONES
        symbol = (target + len(words) // TONES) % 4

        # tone-0 item against the expected symbol
        if tone == 0 and item.first:
            distance = (item.symbol - symbol) % 4
            if distance == 3:
                index += 1
                running = False
                continue
            if distance:
                errors += 1
                words += [0] * TONES * distance
                continue
            running = True

        # discard up to the next tone-0 item
        if not running:
            index += 1
            continue

        # framing check
        # An item with a tone-0 mark is kept and taken again at tone 0 after the fill.
        # A last mark on the tone-0 item itself is not checked.
        if item.first != (tone == 0) or item.symbol != symbol or (tone and item.last != (tone == TONES - 1)):
            errors += 1
            words += [0] * (TONES - tone)
            if not item.first:
                index += 1
                running = False
            continue

        words.append(item.data)
        index += 1
    return words, min(errors, ERROR_COUNT_MAX)


def store(streams):
    """Released tones and framing-error counts from the four lines' item streams after reset."""
    # ALIGN ends once all lines show one symbol number N, and the release starts at N + 1
    shared, marks = align(streams)
    target = (shared + 1) % 4
    remaining = [items[mark + 1:] for items, mark in zip(streams, marks)]

    written = [write_line(items, target) for items in remaining]
    count = min(len(words) for words, _ in written)
    releases = []
    for position in range(count):
        samples = [unpack_sample(words[position]) for words, _ in written]
        releases.append(Release((target + position // TONES) % 4, position % TONES, samples))
    return releases, [errors for _, errors in written]


def precode(releases, coefficients, shift_register):
    """Lane results of the released tones; coefficients[m][t] is word t of store m."""
    results = []
    for symbol, tone, samples in releases:
        matrix = coefficient_matrix([coefficients[m][tone] for m in range(STORES)])
        results.append(Release(symbol, tone, lane(samples, matrix, group_shift(shift_register, tone))))
    return results


def run(local_beats, fabric_beats, coefficients, shift_register):
    """Expected m_line beats, m_fab beats and framing-error counts of one stimulus."""
    streams = [local_items(local_beats)] + [peer_items(fabric_beats, line) for line in (1, 2, 3)]
    releases, errors = store(streams)
    results = precode(releases, coefficients, shift_register)
    return line_egress(results), fabric_egress(results), errors


# port words of the vector files

def pack_local(beat):
    """36-bit word {tlast, tuser, tdata}."""
    return beat.last << 35 | beat.user << 32 | beat.data


def pack_fabric(beat):
    """72-bit word {2'b00, tid or tdest, tlast, tuser, tdata}."""
    return beat.line << 68 | beat.last << 67 | beat.user << 64 | beat.data
