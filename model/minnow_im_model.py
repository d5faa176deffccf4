# ============================================================================
# minnow_im_model.py  Bit-exact reference model of minnow_im
# ============================================================================

import math
from typing import NamedTuple

# ----------------------------------------------------------------------------
# Sizes and tables
# ----------------------------------------------------------------------------

RANGE_BINS    = 64
DOPPLER_BINS  = 64
CHANNELS      = 4
SEGMENT_CELLS = RANGE_BINS * DOPPLER_BINS

LOG_FRACTION  = 64
GAIN_ONE      = 4096
GAIN_SHIFT    = 12
SAMPLE_MIN    = -32768
SAMPLE_MAX    = 32767


def round_half_up(value):
    return math.floor(value + 0.5)


LOGT    = [round_half_up(64 * math.log2(1 + f / 64)) for f in range(64)]
ANTILOG = [round_half_up(4096 * 2 ** (-f / 64)) for f in range(64)]


class Config(NamedTuple):
    k:             int
    raise_margin:  int
    target_margin: int
    ref_floor:     int


RESET_CONFIG = Config(k=16, raise_margin=192, target_margin=128, ref_floor=512)


class SegmentResult(NamedTuple):
    cells:           list
    floors:          list
    raised:          list
    raised_rows:     int
    flagged_samples: int


# ----------------------------------------------------------------------------
# Cell format
# ----------------------------------------------------------------------------

def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_cell(cell):
    samples = []
    for c in range(CHANNELS):
        word = (cell >> (32 * c)) & 0xFFFFFFFF
        samples.append((to_signed16(word >> 16), to_signed16(word)))
    return samples


def pack_cell(samples):
    cell = 0
    for c, (i, q) in enumerate(samples):
        cell |= ((i & 0xFFFF) << 16 | (q & 0xFFFF)) << (32 * c)
    return cell


def input_position(range_bin, doppler_bin):
    return range_bin * DOPPLER_BINS + doppler_bin


def output_position(range_bin, doppler_bin):
    return doppler_bin * RANGE_BINS + range_bin


# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------

def magnitude(i, q):
    a = abs(i)
    b = abs(q)
    larger = max(a, b)
    smaller = min(a, b)
    return larger + (smaller >> 2) + (smaller >> 3)


def log_magnitude(i, q):
    mag = magnitude(i, q)
    if mag == 0:
        return 0

    exponent = mag.bit_length() - 1
    fraction = ((mag << 6) >> exponent) & 63
    return LOG_FRACTION * exponent + LOGT[fraction]


def channel_mean(logs):
    return sum(logs) >> 2


def row_floor(means, k, sort_entries=64):
    if sort_entries == 64:
        entries = list(means)
    elif sort_entries == 32:
        entries = means[0::2]
    else:
        raise ValueError(f"sort_entries must be 64 or 32, not {sort_entries}")

    entries.sort()
    return entries[min(k, sort_entries - 1)]


def row_raised(floor, config):
    return floor > config.ref_floor + config.raise_margin


# ----------------------------------------------------------------------------
# Excision
# ----------------------------------------------------------------------------

def gain(difference):
    return ANTILOG[difference & 63] >> (difference >> 6)


def round_product(product):
    if product >= 0:
        return (product + 2048) >> GAIN_SHIFT
    return -((-product + 2048) >> GAIN_SHIFT)


def saturate16(value):
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def rescale(value, sample_gain):
    return saturate16(round_product(value * sample_gain))


def excise_cell(cell, floor, config):
    samples = unpack_cell(cell)
    logs = [log_magnitude(i, q) for i, q in samples]
    target = min(logs + [config.ref_floor])

    flag = 0
    result = []
    for c, (i, q) in enumerate(samples):
        if logs[c] < floor + config.target_margin:
            flag |= 1 << c
            sample_gain = gain(logs[c] - target)
            result.append((rescale(i, sample_gain), rescale(q, sample_gain)))
        else:
            result.append((i, q))

    return flag, pack_cell(result)


# ----------------------------------------------------------------------------
# Segment
# ----------------------------------------------------------------------------

def check_config(config):
    limits = {"k": 63, "raise_margin": 1023, "target_margin": 1023, "ref_floor": 1023}
    for name, limit in limits.items():
        value = getattr(config, name)
        if not 0 <= value <= limit:
            raise ValueError(f"{name} = {value} is outside 0..{limit}")


def process_segment(cells, config, sort_entries=64):
    if len(cells) != SEGMENT_CELLS:
        raise ValueError(f"a segment holds {SEGMENT_CELLS} cells, not {len(cells)}")
    check_config(config)

    # means per row
    means = [[0] * RANGE_BINS for d in range(DOPPLER_BINS)]
    for r in range(RANGE_BINS):
        for d in range(DOPPLER_BINS):
            samples = unpack_cell(cells[input_position(r, d)])
            means[d][r] = channel_mean([log_magnitude(i, q) for i, q in samples])

    # floors and raise
    floors = [row_floor(means[d], config.k, sort_entries) for d in range(DOPPLER_BINS)]
    raised = [row_raised(floor, config) for floor in floors]

    # output in Doppler-row order
    output = []
    flagged_samples = 0
    for d in range(DOPPLER_BINS):
        for r in range(RANGE_BINS):
            cell = cells[input_position(r, d)]
            if raised[d]:
                flag, cell = excise_cell(cell, floors[d], config)
            else:
                flag = 0
            flagged_samples += bin(flag).count("1")
            output.append((flag, cell))

    return SegmentResult(cells=output, floors=floors, raised=raised,
                         raised_rows=sum(raised), flagged_samples=flagged_samples)


def counts_word(segment, raised_rows, flagged_samples):
    return (segment & 0x3FF) << 22 | (raised_rows & 0x7F) << 15 | (flagged_samples & 0x7FFF)
