# ------------------------------------------------------------------
# test_model.py    Reference model checks against hand-worked figures
# ------------------------------------------------------------------

import filecmp
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lbp_model as model
import make_cases

CASES = ("workload", "flat", "edges", "ties", "small")


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def flat_region(level=100):
    return [[level] * model.REGION for _ in range(model.REGION)]


def region_with_patch(patch):
    """Flat region with a 3 x 3 patch centred on region pixel (10, 10)."""
    region = flat_region(0)
    for v in range(3):
        for u in range(3):
            region[9 + v][9 + u] = patch[v][u]
    return region


# ------------------------------------------------------------------
# Codes and classes
# ------------------------------------------------------------------

def test_uniform_table():
    uniform = [code for code in range(256) if model.transitions(code) <= 2]
    assert len(uniform) == 58
    assert model.CLASS_OF[0x00] == 0
    assert model.CLASS_OF[0xFF] == 57
    assert model.CLASS_OF[0x01] == 1
    assert model.CLASS_OF[0x0C] == 8
    assert model.CLASS_OF[0x0F] == 10
    assert model.CLASS_OF[0xFE] == 56
    assert model.CLASS_OF[0x05] == 58
    assert model.CLASS_OF[0x56] == 58

    counts = [0] * model.CLASSES
    for code in range(256):
        counts[model.CLASS_OF[code]] += 1
    assert counts[:58] == [1] * 58
    assert counts[58] == 256 - 58


def test_equal_neighbours_set_every_bit():
    region = region_with_patch([[77, 77, 77], [77, 77, 77], [77, 77, 77]])
    assert model.lbp_code(region, 10, 10) == 0xFF
    assert model.CLASS_OF[model.lbp_code(region, 10, 10)] == 57


def test_bit_order():
    # bits 0 to 7: TL 10, T 60, TR 50, R 40, BR 90, B 20, BL 50, L 49 against 50
    patch = [[10, 60, 50],
             [49, 50, 40],
             [50, 20, 90]]
    assert model.lbp_code(region_with_patch(patch), 10, 10) == 0b01010110


@pytest.mark.parametrize("bit, offset", list(enumerate(
    [(-1, -1), (0, -1), (1, -1), (1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0)])))
def test_single_neighbour_bit(bit, offset):
    patch = [[10] * 3 for _ in range(3)]
    patch[1][1] = 100
    patch[1 + offset[1]][1 + offset[0]] = 101
    assert model.lbp_code(region_with_patch(patch), 10, 10) == 1 << bit


def test_flat_region_codes():
    update = model.FrameUpdate(flat_region(3), 20, 20, None, 1, 64, 64, first=True)
    assert all(code == 0xFF for row in update.codes for code in row)
    for p in range(model.PROCESSORS):
        for k in range(model.CANDIDATES):
            assert update.histograms[p][k][57] == 128


# ------------------------------------------------------------------
# Histograms and SAD
# ------------------------------------------------------------------

@pytest.mark.parametrize("step", [1, 2])
def test_candidate_histograms_sum_to_128(step):
    rng = random.Random(step)
    region = [[rng.randrange(256) for _ in range(40)] for _ in range(40)]
    classes = model.class_map(model.code_area(region))
    histograms = model.candidate_histograms(classes, step)
    for p in range(model.PROCESSORS):
        for k in range(model.CANDIDATES):
            assert sum(histograms[p][k]) == 128


def test_candidates_tile_the_shifted_window():
    rng = random.Random(7)
    region = [[rng.randrange(256) for _ in range(40)] for _ in range(40)]
    classes = model.class_map(model.code_area(region))
    for step in (1, 2):
        histograms = model.candidate_histograms(classes, step)
        for k in range(model.CANDIDATES):
            dx, dy = model.candidate_offset(k)
            expected = [0] * model.CLASSES
            for j in range(2 + step * dy, 34 + step * dy):
                for i in range(2 + step * dx, 34 + step * dx):
                    expected[classes[j][i]] += 1
            summed = [sum(histograms[p][k][b] for p in range(8)) for b in range(model.CLASSES)]
            assert summed == expected


def test_partial_sad_limit():
    a = [128] + [0] * 58
    b = [0, 128] + [0] * 57
    assert model.partial_sad(a, b) == 256


def test_two_dots_hand_worked():
    # bright pixels at code-area (2, 33) and (33, 2) of a flat frame, step 1
    frame = [[50] * 64 for _ in range(48)]
    x, y = 16, 8
    ox, oy = model.region_origin(x, y)
    for i, j in ((2, 33), (33, 2)):
        frame[oy + j + 2][ox + i + 2] = 90
    reference = [[0] * 57 + [128, 0] for _ in range(8)]
    update = model.update_frame(frame, x, y, reference, 1, 64, 48)

    assert update.codes[33][2] == 0x00
    assert update.codes[2][33] == 0x00
    assert update.sads == [0, 2, 2, 2, 4, 2, 2, 2, 0]
    assert [update.partials[4][k] for k in range(9)] == [0, 0, 0, 2, 2, 0, 2, 2, 0]
    assert [update.partials[3][k] for k in range(9)] == [0, 2, 2, 0, 2, 2, 0, 0, 0]
    assert update.winner == 0
    assert update.position == (15, 7)
    assert update.data == model.result_data(15, 7, 0)


# ------------------------------------------------------------------
# Winner and position
# ------------------------------------------------------------------

def test_tie_order():
    assert model.select_winner([5] * 9) == 4
    assert model.select_winner([3, 9, 3, 9, 4, 9, 9, 9, 9]) == 0
    assert model.select_winner([9, 9, 9, 9, 9, 9, 9, 2, 2]) == 7
    assert model.select_winner([2, 9, 9, 9, 2, 9, 9, 9, 2]) == 4
    assert model.select_winner([9, 9, 1, 9, 9, 9, 1, 9, 9]) == 2
    assert model.select_winner([9, 9, 9, 9, 9, 9, 9, 9, 8]) == 8


def test_clamp_both_ends():
    assert model.clamp_position(0, 0, 64, 48) == (4, 4)
    assert model.clamp_position(2047, 2047, 64, 48) == (28, 12)
    assert model.clamp_position(28, 12, 64, 48) == (28, 12)
    assert model.clamp_position(4, 4, 64, 48) == (4, 4)
    assert model.clamp_position(17, 900, 40, 40) == (4, 4)
    with pytest.raises(ValueError):
        model.clamp_position(10, 10, 39, 64)


def test_move_clamps():
    assert model.move(4, 4, 0, 2, 64, 48) == (4, 4)
    assert model.move(5, 5, 0, 2, 64, 48) == (4, 4)
    assert model.move(28, 12, 8, 1, 64, 48) == (28, 12)
    assert model.move(27, 11, 8, 2, 64, 48) == (28, 12)
    assert model.move(10, 10, 5, 2, 64, 48) == (12, 10)
    assert model.move(10, 10, 1, 1, 64, 48) == (10, 9)


def test_result_word():
    data = model.result_data(0x7FF, 0x001, 0xABC)
    assert data == (0xABC << 22) | (1 << 11) | 0x7FF
    assert model.split_result(data) == (0x2, 0xAF000FFF)


# ------------------------------------------------------------------
# First frame and adoption
# ------------------------------------------------------------------

def test_first_frame_result():
    rng = random.Random(3)
    frame = [[rng.randrange(256) for _ in range(64)] for _ in range(48)]
    updates = model.run_segment([frame, frame], 64, 48, 0, 2047, 2)
    first = updates[0]
    assert first.position == (4, 12)
    assert first.sad == 0
    assert first.winner == 4
    assert first.partials is None
    assert first.reference == [first.histograms[p][4] for p in range(8)]

    # the same frame again matches its own centre exactly
    second = updates[1]
    assert second.sads[4] == 0
    assert second.winner == 4
    assert second.position == (4, 12)


def test_adoption_takes_the_winner():
    frame = [[50] * 64 for _ in range(48)]
    ox, oy = model.region_origin(16, 8)
    frame[oy + 35][ox + 20] = 200
    reference = [[0] * 57 + [128, 0] for _ in range(8)]
    update = model.update_frame(frame, 16, 8, reference, 1, 64, 48)
    assert update.winner == 0
    assert update.reference == [update.histograms[p][0] for p in range(8)]


# ------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------

@pytest.mark.parametrize("x", [4, 5, 6, 7, 25])
def test_capture_realigns(x):
    rng = random.Random(x)
    frame = [[rng.randrange(256) for _ in range(64)] for _ in range(45)]
    region = model.capture_region(model.stream_of(frame), x, 9)
    assert region == model.extract_region(frame, x, 9)
    words = model.region_words(region)
    assert words[3][2] & 0xFF == frame[5 + 3][x - 4 + 8]
    assert words[3][2] >> 24 == frame[5 + 3][x - 4 + 11]


def test_bank_address():
    assert model.bank_address(0, 0) == (0, 0)
    assert model.bank_address(5, 3) == (1, 23)
    assert model.bank_address(39, 9) == (1, 199)


def test_truncated_frame_never_completes():
    rng = random.Random(11)
    frame = [[rng.randrange(256) for _ in range(52)] for _ in range(44)]
    beats = model.stream_of(frame)
    per_row = 13
    assert model.capture_region(beats[:43 * per_row], 12, 8) is None
    assert model.capture_region(beats[:44 * per_row - 1], 12, 8) is not None
    assert model.capture_region(beats[:44 * per_row - 4], 12, 8) is None


def test_missing_line_start_shifts_rows():
    rng = random.Random(12)
    frame = [[rng.randrange(256) for _ in range(52)] for _ in range(44)]
    beats = model.stream_of(frame)
    per_row = 13
    beats[10 * per_row] = (False, False, beats[10 * per_row][2])
    region = model.capture_region(beats, 8, 4)
    assert region[9] == frame[9][4:44]
    assert region[10] == frame[11][4:44]
    assert model.capture_region(beats, 8, 8) is None


# ------------------------------------------------------------------
# Frame control
# ------------------------------------------------------------------

def test_refused_bundle_keeps_configuration():
    tracker = model.Tracker()
    tracker.send(model.Bundle(64, 48, 10, 10, acquire=1))
    assert tracker.frame_start() == "tracked"
    tracker.send(model.Bundle(39, 48, 4, 4, step2=True, acquire=0))
    assert tracker.frame_start(capture_open=True) == "tracked"
    assert tracker.refused and tracker.counters["refused"] == 1
    assert (tracker.width, tracker.step, tracker.x) == (64, 1, 10)
    assert tracker.counters["abandoned"] == 1
    tracker.send(model.Bundle(0, 0, 0, 0, enable=False))
    assert tracker.frame_start() == "ignored"
    assert not tracker.refused and not tracker.enabled


def test_acquisition_rules():
    tracker = model.Tracker()
    tracker.send(model.Bundle(64, 48, 0, 0, acquire=1))
    tracker.frame_start()
    region = flat_region()
    assert tracker.update(region).data == model.result_data(4, 4, 0)
    tracker.take()

    # step change alone: no acquisition
    tracker.send(model.Bundle(64, 48, 20, 10, step2=True, acquire=1))
    tracker.frame_start()
    assert not tracker.first and (tracker.x, tracker.y) == (4, 4)

    # acquire toggled: acquisition at the clamped initial position
    tracker.send(model.Bundle(64, 48, 2000, 10, step2=True, acquire=0))
    tracker.frame_start()
    assert tracker.first and (tracker.x, tracker.y) == (28, 10)


def test_skipped_and_dropped():
    tracker = model.Tracker()
    tracker.send(model.Bundle(64, 48, 10, 10))
    assert tracker.frame_start() == "tracked"
    pending = model.Bundle(64, 48, 10, 10, step2=True)
    tracker.send(pending)
    assert tracker.frame_start(update_running=True) == "skipped"
    assert tracker.counters["skipped"] == 1 and tracker.pending is pending
    first = tracker.update(flat_region())
    assert tracker.result_valid and tracker.result == first.data

    tracker.frame_start()
    assert tracker.step == 2
    tracker.update(flat_region(9))
    assert tracker.counters["dropped"] == 1
    assert tracker.take() == first.data
    assert tracker.take() is None
    assert tracker.counters["tracked"] == 2


def test_disabled_frame_is_ignored():
    tracker = model.Tracker()
    assert tracker.frame_start(capture_open=True) == "ignored"
    assert all(count == 0 for count in tracker.counters.values())


def test_counter_limits():
    tracker = model.Tracker()
    for name in tracker.counters:
        tracker.counters[name] = model.COUNTER_LIMIT - 1
    tracker.send(model.Bundle(30, 48, 4, 4))
    tracker.frame_start()
    tracker.send(model.Bundle(64, 48, 4, 4))
    for _ in range(3):
        tracker.frame_start(capture_open=True)
        tracker.frame_start(update_running=True)
        tracker.update(flat_region())
        tracker.send(model.Bundle(30, 48, 4, 4))
        tracker.frame_start()
    assert tracker.counters == {"tracked": 1, "skipped": 0xFFFF, "abandoned": 0xFFFF,
                                "dropped": 0xFFFF, "refused": 0xFFFF}

    tracker.reset()
    tracker.send(model.Bundle(64, 48, 4, 4))
    tracker.frame_start()
    tracker.frame_start(capture_open=True)
    assert tracker.counters["abandoned"] == 1


# ------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------

def read_words(path):
    words = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_cases.TITLE
    for line in lines:
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


@pytest.mark.parametrize("case", CASES)
def test_case_file_decodes_to_model(case):
    words = read_words(os.path.join(ROOT, "tests", "cases", case + ".mem"))
    assert len(words) < 20000
    index = 0
    segments = 0
    while words[index] != 0xFFFFFFFF:
        assert words[index] >> 16 == 0x5345
        count = words[index] & 0xFFFF
        height, width = words[index + 1] >> 16, words[index + 1] & 0xFFFF
        initial_y, initial_x = words[index + 2] >> 16, words[index + 2] & 0xFFFF
        step = words[index + 3]
        assert 1 <= count <= 12 and 40 <= width <= 64 and 40 <= height <= 48
        assert step in (1, 2)
        index += 4

        beats = (width + 3) // 4
        frames = []
        for _ in range(count):
            frame = []
            for _ in range(height):
                row = []
                for word in words[index:index + beats]:
                    row += [(word >> (8 * k)) & 0xFF for k in range(4)]
                frame.append(row)
                index += beats
            frames.append(frame)

        updates = model.run_segment(frames, width, height, initial_x, initial_y, step)
        for update in updates:
            assert (words[index], words[index + 1]) == model.split_result(update.data)
            index += 2
        assert updates[0].sad == 0
        segments += 1
    assert index == len(words) - 1 and segments >= 1


def test_cases_regenerate_identically(tmp_path):
    make_cases.main([str(tmp_path)])
    for case in CASES:
        committed = os.path.join(ROOT, "tests", "cases", case + ".mem")
        assert filecmp.cmp(committed, tmp_path / (case + ".mem"), shallow=False), case
    assert sorted(os.listdir(tmp_path)) == sorted(case + ".mem" for case in CASES)
