"""Bit-exact reference model of t2_demap, from DRAM words to LLR beats."""

import functools
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from constellation import BITS, CONSTELLATIONS, NO_CANDIDATE, candidates, point, point_bits  # noqa: E402

NUM_CHANNELS = 28
FEC_BITS = {False: 16200, True: 64800}

CMD_CONFIG = 0b01
CMD_BLOCK = 0b10

# cell order of the configuration packet, bit 44
ORDER_SCATTER = 0
ORDER_GATHER = 1

SAMPLE_LIMIT = 63
WEIGHT_LIMIT = 31
LLR_LIMIT = 31
LLR_WIDTH = 6
LLRS_PER_BEAT = 8
BEAT_BYTES = 16
ADDRESS_MASK = 0xFFFFFFFF

# Feedback taps of R' for each N_d, from ETSI EN 302 755 (DVB-T2 frame structure,
# channel coding and modulation), Bit-interleaved coding and modulation, Cell
# Interleaver. The new bit enters at N_d - 2, and bit N_d - 1 of R_i is i mod 2.
FEEDBACK_TAPS = {
    11: (0, 3),
    12: (0, 2),
    13: (0, 1, 4, 6),
    14: (0, 1, 4, 5, 9, 11),
    15: (0, 1, 2, 12),
}


def _signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def _clamp(value, low, high):
    return max(low, min(high, value))


def _field(value, width, name):
    value = int(value)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value} does not fit in {width} bits")
    return value


# DRAM cells

def requantize(word):
    sample_i = _signed(word, 12)
    sample_q = _signed(word >> 12, 12)
    csi = (word >> 24) & 0xFF
    i7 = _clamp((sample_i + 16) >> 5, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
    q7 = _clamp((sample_q + 16) >> 5, -SAMPLE_LIMIT - 1, SAMPLE_LIMIT)
    weight = min((csi + 4) >> 3, WEIGHT_LIMIT)
    return i7, q7, weight


def requantize_beat_error():
    return 0, 0, 0


# block size and cell permutation

def n_cells(constellation, fec64k):
    return FEC_BITS[bool(fec64k)] // BITS[constellation]


def degree(n_cells):
    return (n_cells - 1).bit_length()


@functools.lru_cache(maxsize=None)
def _basic_permutation(cells):
    width = degree(cells)
    if width not in FEEDBACK_TAPS:
        raise ValueError(f"no cell interleaver for {cells} cells")
    taps = FEEDBACK_TAPS[width]
    register = 0
    addresses = []
    for i in range(1 << width):
        if i == 2:
            register = 1
        elif i > 2:
            feedback = 0
            for tap in taps:
                feedback ^= (register >> tap) & 1
            register = (register >> 1) | (feedback << (width - 2))
        value = ((i & 1) << (width - 1)) | register
        if value < cells:
            addresses.append(value)
    return tuple(addresses)


def permutation(n_cells, shift):
    if not 0 <= shift < n_cells:
        raise ValueError(f"shift {shift} is not below N_cells {n_cells}")
    return [(address + shift) % n_cells for address in _basic_permutation(n_cells)]


def drained(cells, shift, order=ORDER_SCATTER):
    """Cells as they leave the banks.

    Scatter order writes cell k at L_r(k) and reads in address order, so
    c[L_r(k)] = d[k]. Gather order writes cell k at k and reads cell q from
    L_r(q), so c[q] = d[L_r(q)].
    """
    addresses = permutation(len(cells), shift)
    if order == ORDER_GATHER:
        return [cells[address] for address in addresses]
    result = [None] * len(cells)
    for k, address in enumerate(addresses):
        result[address] = cells[k]
    return result


# pairing and demapping

def pair(cells, rotated):
    if not rotated:
        return [(i7, weight, q7, weight) for i7, q7, weight in cells]
    count = len(cells)
    points = []
    for k in range(count):
        i7, _, weight_i = cells[k]
        _, q7, weight_q = cells[(k + 1) % count]
        points.append((i7, weight_i, q7, weight_q))
    return points


@functools.lru_cache(maxsize=None)
def _points(constellation, rotated):
    levels = CONSTELLATIONS[constellation][0]
    table = {}
    for index_i in range(levels):
        for index_q in range(levels):
            coordinates = point(constellation, rotated, index_i, index_q)
            table[(index_i, index_q)] = coordinates, tuple(point_bits(constellation, index_i, index_q))
    return table


def _llrs(constellation, rotated, scale, sample, indices):
    y_i, w_i, y_q, w_q = sample
    table = _points(constellation, bool(rotated))
    least = [[NO_CANDIDATE, NO_CANDIDATE] for _ in range(BITS[constellation])]
    for index in indices:
        (x_i, x_q), bits = table[index]
        distance = w_i * (y_i - x_i) ** 2 + w_q * (y_q - x_q) ** 2
        for bit, value in enumerate(bits):
            if distance < least[bit][value]:
                least[bit][value] = distance
    return [_clamp(((d1 - d0) * scale + (1 << 13)) >> 14, -LLR_LIMIT, LLR_LIMIT) for d0, d1 in least]


def demap(constellation, rotated, scale, point):
    y_i, w_i, y_q, w_q = point
    if w_i == 0 and w_q == 0:
        return [0] * BITS[constellation]
    indices = candidates(constellation, bool(rotated), y_i, w_i, y_q, w_q)
    return _llrs(constellation, rotated, scale, point, indices)


def demap_exhaustive(constellation, rotated, scale, point):
    y_i, w_i, y_q, w_q = point
    if w_i == 0 and w_q == 0:
        return [0] * BITS[constellation]
    return _llrs(constellation, rotated, scale, point, _points(constellation, bool(rotated)).keys())


# command words

def config_word(channel, constellation, rotated, fec64k, scale, base, order=ORDER_SCATTER):
    word = CMD_CONFIG << 62
    word |= _field(channel, 5, "channel") << 57
    word |= _field(constellation, 2, "constellation") << 55
    word |= _field(rotated, 1, "rotated") << 54
    word |= _field(fec64k, 1, "fec64k") << 53
    word |= _field(scale, 8, "scale") << 45
    word |= _field(order, 1, "order") << 44
    word |= _field(base, 32, "base")
    return word


def descriptor_word(channel, frame, offset, shift):
    word = CMD_BLOCK << 62
    word |= _field(channel, 5, "channel") << 57
    word |= _field(frame, 8, "frame") << 49
    word |= _field(offset, 24, "offset") << 25
    word |= _field(shift, 15, "shift") << 10
    return word


# LLR beats

def llr_tag(channel, frame, first, last, error):
    return (channel & 0x1F) | ((frame & 0xFF) << 5) | (int(first) << 13) | (int(last) << 14) | (int(error) << 15)


def beat_llrs(llr48):
    return [_signed(llr48 >> (LLR_WIDTH * j), LLR_WIDTH) for j in range(LLRS_PER_BEAT)]


def _pack(llrs, channel, frame, error):
    count = len(llrs) // LLRS_PER_BEAT
    beats = []
    for n in range(count):
        data = 0
        for j, llr in enumerate(llrs[n * LLRS_PER_BEAT:(n + 1) * LLRS_PER_BEAT]):
            data |= (llr & ((1 << LLR_WIDTH) - 1)) << (LLR_WIDTH * j)
        beats.append((data, llr_tag(channel, frame, n == 0, n == count - 1, error)))
    return beats


def _configured(channel_config, channel):
    return channel_config is not None and channel < NUM_CHANNELS


def _first_cell_address(channel_config, offset):
    return ((channel_config["base"] & ~3) + 4 * offset) & ADDRESS_MASK


def beat_address_list(channel_config, offset):
    if channel_config is None:
        return []
    cells = n_cells(channel_config["constellation"], channel_config["fec64k"])
    first = _first_cell_address(channel_config, offset)
    lane = (first >> 2) & 3
    count = (lane + cells + 3) // 4
    start = first & ~(BEAT_BYTES - 1)
    return [(start + BEAT_BYTES * n) & ADDRESS_MASK for n in range(count)]


def block_beats(channel_config, channel, frame, offset, shift, read_cell, erased_beats=frozenset()):
    """LLR beats of one block, as (llr_data, llr_tag) pairs.

    channel_config is the channel's table entry as a dict with constellation,
    rotated, fec64k, scale and base, and optionally order (scatter if absent),
    or None for an unconfigured channel.
    """
    if not _configured(channel_config, channel):
        return [(0, llr_tag(channel, frame, True, True, True))]

    constellation = channel_config["constellation"]
    rotated = bool(channel_config["rotated"])
    scale = channel_config["scale"]
    order = channel_config.get("order", ORDER_SCATTER)
    cells_count = n_cells(constellation, channel_config["fec64k"])

    # fetch and requantize
    first = _first_cell_address(channel_config, offset)
    cells = []
    error = False
    for k in range(cells_count):
        address = (first + 4 * k) & ADDRESS_MASK
        if address & ~(BEAT_BYTES - 1) in erased_beats:
            cells.append(requantize_beat_error())
            error = True
        else:
            cells.append(requantize(read_cell(address)))

    # write, drain in the channel's order, pair and demap
    points = pair(drained(cells, shift, order), rotated)
    llrs = []
    for sample in points:
        llrs += demap(constellation, rotated, scale, sample)
    return _pack(llrs, channel, frame, error)


def aborted_beats(channel_config, channel, frame):
    if not _configured(channel_config, channel):
        return [(0, llr_tag(channel, frame, True, True, True))]
    count = FEC_BITS[bool(channel_config["fec64k"])] // LLRS_PER_BEAT
    return [(0, llr_tag(channel, frame, n == 0, n == count - 1, True)) for n in range(count)]
