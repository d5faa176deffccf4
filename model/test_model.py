#!/usr/bin/env python3
# ============================================================================
# test_model.py  Known-value checks of the minnow_im model
# ============================================================================

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import minnow_im_model as model
from minnow_im_model import Config, RESET_CONFIG

# Hand-worked cell. Logs 101, 101, 666, 436, target 37 from REF, so channels 0
# and 1 get gain 2048 (exact ties) and channel 3 gets ANTILOG[15] >> 6 = 54.
HAND_SAMPLES = [(3, 0), (-3, 1), (1000, -1000), (-100, 37)]
HAND_RESULT  = [(2, 0), (-2, 1), (1000, -1000), (-1, 0)]
HAND_CONFIG  = Config(k=0, raise_margin=100, target_margin=200, ref_floor=37)


# ----------------------------------------------------------------------------
# Tables and arithmetic
# ----------------------------------------------------------------------------

def test_table_endpoints():
    assert len(model.LOGT) == 64
    assert len(model.ANTILOG) == 64
    assert model.LOGT[0] == 0
    assert model.LOGT[32] == 37
    assert model.LOGT[63] == 63
    assert model.ANTILOG[0] == 4096
    assert model.ANTILOG[32] == 2896
    assert model.ANTILOG[63] == 2070


def test_log_magnitude():
    assert model.log_magnitude(0, 0) == 0
    assert model.log_magnitude(1, 0) == 0
    assert model.log_magnitude(0, -3) == 101
    assert model.log_magnitude(32767, 0) == 959
    assert model.log_magnitude(0, -32768) == 960
    assert model.log_magnitude(-32768, -32768) == 989
    assert model.log_magnitude(1000, -1000) == 666
    assert model.log_magnitude(-100, 37) == 436


def test_gain():
    assert model.gain(0) == 4096
    assert model.gain(64) == 2048
    assert model.gain(399) == 54
    assert model.gain(1023) == 0


def test_rounding_ties():
    assert model.round_product(2048) == 1
    assert model.round_product(-2048) == -1
    assert model.round_product(2047) == 0
    assert model.round_product(-2047) == 0
    assert model.round_product(10240) == 3
    assert model.round_product(-10240) == -3
    assert model.rescale(3, 2048) == 2
    assert model.rescale(-3, 2048) == -2
    assert model.rescale(-32768, 4096) == -32768


# ----------------------------------------------------------------------------
# Floor and raise
# ----------------------------------------------------------------------------

def test_row_floor():
    means = [63 - r for r in range(64)]
    assert model.row_floor(means, 16, 64) == 16
    assert model.row_floor(means, 63, 64) == 63
    assert model.row_floor(means, 0, 32) == 1
    assert model.row_floor(means, 16, 32) == 33
    assert model.row_floor(means, 63, 32) == 63
    assert model.row_floor([5] * 32 + [1] * 32, 40, 64) == 5


def test_raise_compare():
    assert not model.row_raised(704, RESET_CONFIG)
    assert model.row_raised(705, RESET_CONFIG)
    assert not model.row_raised(1023, Config(k=1, raise_margin=1, target_margin=1, ref_floor=1023))
    assert not model.row_raised(989, Config(k=63, raise_margin=1023, target_margin=0,
                                            ref_floor=1023))


# ----------------------------------------------------------------------------
# Cells and segments
# ----------------------------------------------------------------------------

def test_hand_worked_cell():
    cell = model.pack_cell(HAND_SAMPLES)
    flag, data = model.excise_cell(cell, 300, HAND_CONFIG)
    assert flag == 0b1011
    assert model.unpack_cell(data) == HAND_RESULT

    # channel 2 sits exactly on the flag threshold at floor 466, one above it at 467
    flag, data = model.excise_cell(cell, 466, HAND_CONFIG)
    assert flag == 0b1011
    flag, data = model.excise_cell(cell, 467, HAND_CONFIG)
    assert flag == 0b1111
    assert model.unpack_cell(data) == [(2, 0), (-2, 1), (1, -1), (-1, 0)]


def test_hand_worked_segment():
    cells = [model.pack_cell(HAND_SAMPLES)] * model.SEGMENT_CELLS
    result = model.process_segment(cells, HAND_CONFIG)
    assert result.floors == [326] * 64
    assert result.raised_rows == 64
    assert result.flagged_samples == 3 * 4096
    assert result.cells[0] == (0b1011, model.pack_cell(HAND_RESULT))
    assert model.counts_word(1, result.raised_rows, result.flagged_samples) == 0x00603000


def test_output_order():
    assert model.input_position(9, 5) == 9 * 64 + 5
    assert model.output_position(9, 5) == 5 * 64 + 9

    cells = [model.pack_cell([(p, 0)] * 4) for p in range(model.SEGMENT_CELLS)]
    result = model.process_segment(cells, RESET_CONFIG)
    assert result.raised_rows == 0
    assert result.cells[1] == (0, cells[64])
    assert result.cells[64] == (0, cells[1])
    assert result.cells[5 * 64 + 9] == (0, cells[9 * 64 + 5])


def test_cell_format():
    cell = model.pack_cell([(1, -1), (-32768, 32767), (0, 0), (-2, 2)])
    assert cell == 0xfffe0002_00000000_80007fff_0001ffff
    assert model.unpack_cell(cell) == [(1, -1), (-32768, 32767), (0, 0), (-2, 2)]


# ----------------------------------------------------------------------------
# Plain run
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    failures = 0
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        try:
            function()
            print(f"PASS  {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(tests) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)
