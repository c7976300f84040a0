# ============================================================================
# test_model.py : checks of the reference model on worked cases
# ============================================================================

import os
import sys
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mlseg_model as mm
from mlseg_model import MlsegModel, pack_beat, unpack_label


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def field_words(vectors, confidence, occlusion=None):
    """Legal beats of a field from H x L arrays of (x, y) and confidence."""
    height, length = confidence.shape
    if occlusion is None:
        occlusion = np.zeros_like(confidence)
    words = []
    for row in range(height):
        for column in range(length):
            x, y = vectors[row][column]
            words.append(pack_beat(x, y, int(confidence[row, column]), int(occlusion[row, column]),
                                   sof=row == 0 and column == 0,
                                   eor=column == length - 1,
                                   eof=row == height - 1 and column == length - 1))
    return words


def stripe_field(length, height, columns, stripe=(32, 0), conf=16):
    vectors = [[stripe if column in columns else (0, 0) for column in range(length)]
               for _ in range(height)]
    return vectors, np.full((height, length), conf)


def run_field(model, words):
    start = len(model.labels)
    for word in words:
        model.accept_beat(word)
    return model.labels[start:]


def planes_of(model):
    return model.fields[-1].planes


def reference_field(vectors, confidence, occlusion, table, weight, min_run, conf_min, stages=mm.STAGES,
                    dist_max=None):
    """Straight reading of the window, scoring and run rules, block by block."""
    height, length = confidence.shape
    incoming = [[mm.CODE_UNLABELLED] * length for _ in range(height)]
    for _ in range(stages):
        decided = [[None] * length for _ in range(height)]
        for row in range(height):
            run = 0
            for column in range(length):
                neighbours = []
                for offset in (-1, 0, 1):
                    if row > 0 and 0 <= column + offset < length:
                        neighbours.append(decided[row - 1][column + offset])
                if column + 1 < length:
                    neighbours.append(incoming[row][column + 1])
                for offset in (-1, 0, 1):
                    if row + 1 < height and 0 <= column + offset < length:
                        neighbours.append(incoming[row + 1][column + offset])
                nb = neighbours.count(0)
                nf = neighbours.count(1)

                v0x, v0y, v1x, v1y, depth = (int(value) for value in table[(row // 32) * 15 + column // 32])
                x, y = vectors[row][column]
                conf = int(confidence[row, column])
                weighted = []
                for vx, vy in ((v0x, v0y), (v1x, v1y)):
                    weighted.append((min(abs(x - vx) + abs(y - vy), 1023) * conf) >> 4)
                if dist_max is not None and min(weighted) > dist_max:
                    decided[row][column] = 2
                    continue

                left_present = column > 0 and decided[row][column - 1] in (0, 1)
                left = decided[row][column - 1] if left_present else None
                cost_bg = weighted[depth] + weight * (nf + (left_present and left == 1))
                cost_fg = weighted[1 - depth] + weight * (nb + (left_present and left == 0))
                pick = 1 if cost_fg < cost_bg else 0
                if left_present and pick != left and run < min_run:
                    plane = left
                else:
                    plane = pick
                run = min(run + 1, 15) if left_present and plane == left else 1
                decided[row][column] = plane
        incoming = decided

    labels = []
    sums = {}
    for row in range(height):
        for column in range(length):
            region = (row // 32) * 15 + column // 32
            v0x, v0y, v1x, v1y, depth = (int(value) for value in table[region])
            layer = 2 if incoming[row][column] == 2 else incoming[row][column] ^ depth
            labels.append(layer | depth << 2 | (v0x & 0x7FF) << 3 | (v0y & 0x7FF) << 14
                          | (v1x & 0x7FF) << 25 | (v1y & 0x7FF) << 36)
            conf = int(confidence[row, column])
            if layer != 2 and conf >= 1 and conf >= conf_min:
                x, y = vectors[row][column]
                entry = sums.setdefault((region, layer), [0, 0, 0, 0])
                entry[0] += x
                entry[1] += y
                entry[2] += 1
                entry[3] += int(occlusion[row, column])
    labels[-1] |= 1 << 47

    updated = table.copy()
    for region in range(mm.REGIONS):
        for layer in (0, 1):
            sx, sy, count, _ = sums.get((region, layer), [0, 0, 0, 0])
            if count:
                updated[region, 2 * layer] = int(sx / count)
                updated[region, 2 * layer + 1] = int(sy / count)
        hits0 = sums.get((region, 0), [0, 0, 0, 0])[3]
        hits1 = sums.get((region, 1), [0, 0, 0, 0])[3]
        if hits0 != hits1:
            updated[region, 4] = 0 if hits0 > hits1 else 1
    return incoming, labels, updated


# ----------------------------------------------------------------------------
# Relabel stage on worked fields
# ----------------------------------------------------------------------------

def test_single_column_stripe_widened_by_minimum_run():
    # Background (0, 0) and one column of (32, 0), both at confidence 16,
    # give weighted distances of 0 and 32 against the initial table.  With
    # W = 16 the stripe column wins on its own distance (16 < 32), and the
    # column to its right is held in the foreground plane because its left
    # run is 1 < M = 2.  Every later stage and row repeats the same counts.
    model = MlsegModel()
    vectors, conf = stripe_field(32, 48, {10})
    labels = run_field(model, field_words(vectors, conf))

    expected = np.zeros((48, 32), dtype=int)
    expected[:, 10:12] = 1
    assert (planes_of(model) == expected).all()
    assert len(labels) == 48 * 32
    for index, label in enumerate(labels):
        fields = unpack_label(label)
        assert fields["class"] == expected[index // 32, index % 32]
        assert (fields["depth"], fields["v0x"], fields["v0y"], fields["v1x"], fields["v1y"]) == (0, 0, 0, 32, 0)
        assert fields["eof"] == (index == len(labels) - 1)

    # Layer 1 holds the stripe and the widened column: (32 * 32 + 0) / 64
    table = model.tables[1]
    assert tuple(table[0]) == (0, 0, 16, 0, 0)
    assert tuple(table[15]) == (0, 0, 16, 0, 0)
    assert tuple(table[1]) == mm.INITIAL_ENTRY


def test_single_column_stripe_absorbed_without_minimum_run():
    # With M = 1 the column right of the stripe stays background.  In row 1
    # of stage 1 the stripe block then sees nb = 2, nf = 1 above and a
    # background left neighbour: cost_bg = 32 + 16 = 48, cost_fg = 0 + 48,
    # and a tie keeps the background.  Stage 2 clears row 0 as well.
    model = MlsegModel()
    model.write_register(mm.ADDR_MIN_RUN, 1)
    vectors, conf = stripe_field(32, 48, {10})
    run_field(model, field_words(vectors, conf))
    assert not planes_of(model).any()

    single = MlsegModel(stages=1)
    single.write_register(mm.ADDR_MIN_RUN, 1)
    run_field(single, field_words(vectors, conf))
    expected = np.zeros((48, 32), dtype=int)
    expected[0, 10] = 1
    assert (planes_of(single) == expected).all()


def test_neighbour_weight_absorbs_outlier():
    vectors, conf = stripe_field(32, 48, set())
    vectors[5][5] = (32, 0)

    model = MlsegModel()
    run_field(model, field_words(vectors, conf))
    assert not planes_of(model).any()

    # W = 0 leaves the distances alone; M = 2 carries the plane one block on
    model = MlsegModel()
    model.write_register(mm.ADDR_WEIGHT, 0)
    run_field(model, field_words(vectors, conf))
    assert sorted(zip(*np.nonzero(planes_of(model)))) == [(5, 5), (5, 6)]

    model = MlsegModel()
    model.write_register(mm.ADDR_WEIGHT, 0)
    model.write_register(mm.ADDR_MIN_RUN, 0)
    run_field(model, field_words(vectors, conf))
    assert sorted(zip(*np.nonzero(planes_of(model)))) == [(5, 5)]


def test_distance_saturation_and_weighting():
    table = mm.initial_table()
    x = np.array([[1023, -1024, 5]])
    y = np.array([[1023, -1024, -3]])
    conf = np.array([[63, 63, 1]])
    background, foreground, depth = mm.weighted_distances(x, y, conf, table, np.zeros((1, 3), dtype=int))
    assert background.tolist() == [[4028, 4028, 0]]
    assert foreground.tolist() == [[4028, 4028, 1]]
    assert depth.tolist() == [[0, 0, 0]]


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_cascade_matches_block_by_block_reading(seed):
    rng = np.random.default_rng(seed)
    length, height = 64, 48
    weight = int(rng.integers(0, 40))
    min_run = int(rng.integers(0, 16))
    conf_min = int(rng.integers(0, 30))
    table = mm.initial_table()
    table[:, 0:4] = rng.integers(-80, 80, (mm.REGIONS, 4))
    table[:, 4] = rng.integers(0, 2, mm.REGIONS)

    centres = rng.integers(-90, 90, (3, 2))
    choice = rng.integers(0, 3, (height, length))
    noise = rng.integers(-12, 13, (height, length, 2))
    vectors = [[(int(centres[choice[r, c], 0] + noise[r, c, 0]), int(centres[choice[r, c], 1] + noise[r, c, 1]))
                for c in range(length)] for r in range(height)]
    conf = rng.integers(0, 64, (height, length))
    occl = rng.integers(0, 2, (height, length))

    model = MlsegModel()
    model.tables[0] = table.copy()
    model.write_register(mm.ADDR_WEIGHT, weight)
    model.write_register(mm.ADDR_MIN_RUN, min_run)
    model.write_register(mm.ADDR_THRESHOLD, conf_min)
    labels = run_field(model, field_words(vectors, conf, occl))

    planes, expected_labels, expected_table = reference_field(vectors, conf, occl, table, weight, min_run, conf_min)
    assert (planes_of(model) == np.array(planes)).all()
    assert labels == expected_labels
    assert (model.tables[1] == expected_table).all()


# ----------------------------------------------------------------------------
# Statistics and table update
# ----------------------------------------------------------------------------

def test_division_rounds_toward_zero():
    table = mm.initial_table()
    statistics = np.zeros((2, mm.REGIONS, 4), dtype=np.int64)
    statistics[0, 3] = (-7, 7, 2, 0)
    statistics[1, 3] = (-1, 5, 3, 0)
    statistics[0, 4] = (-1024 * 1024, 1023 * 1024, 1024, 0)
    statistics[1, 4] = (0, 0, 0, 0)
    updated = mm.update_table(table, statistics)
    assert tuple(updated[3]) == (-3, 3, 0, 1, 0)
    assert tuple(updated[4]) == (-1024, 1023, 32, 0, 0)
    assert tuple(updated[5]) == mm.INITIAL_ENTRY


def test_depth_bit_follows_occlusion_hits():
    length, height = 64, 48
    vectors, conf = stripe_field(length, height, set(range(10, 14)), stripe=(32, 0), conf=40)
    occl = np.zeros((height, length), dtype=int)
    occl[:, 10:14] = 1
    words = field_words(vectors, conf, occl)

    model = MlsegModel()
    first = run_field(model, words)
    assert {unpack_label(label)["depth"] for label in first} == {0}
    assert tuple(model.tables[1][0]) == (0, 0, 32, 0, 1)
    assert tuple(model.tables[1][1]) == mm.INITIAL_ENTRY

    second = run_field(model, words)
    for index, (before, after) in enumerate(zip(first, second)):
        column = index % length
        assert unpack_label(after)["depth"] == (1 if column < 32 else 0)
        assert unpack_label(after)["class"] == unpack_label(before)["class"]
    # Region 0 now takes layer 1 as background, so its planes flip
    assert (model.fields[1].planes[:, :32] == 1 - model.fields[0].planes[:, :32]).all()


def test_confidence_minimum_gates_statistics():
    vectors, conf = stripe_field(32, 48, set(), conf=20)
    for row in range(33):
        vectors[row] = [(-40, 8)] * 32
    conf[:16] = 10

    model = MlsegModel()
    model.write_register(mm.ADDR_THRESHOLD, 11)
    run_field(model, field_words(vectors, conf))
    assert tuple(model.fields[0].statistics[0, 0, :3]) == (-40 * 512, 8 * 512, 512)

    model = MlsegModel()
    model.write_register(mm.ADDR_THRESHOLD, 0)
    conf[0, :] = 0
    run_field(model, field_words(vectors, conf))
    assert model.fields[0].statistics[0, 0, 2] == 1024 - 32


# ----------------------------------------------------------------------------
# Framing and protocol errors
# ----------------------------------------------------------------------------

def test_short_row_completed_with_filler():
    vectors, conf = stripe_field(32, 48, set(), conf=30)
    words = field_words(vectors, conf)
    row_three = words[3 * 32:4 * 32]
    row_three = row_three[:9]
    row_three[-1] |= 1 << 30
    words = words[:3 * 32] + row_three + words[4 * 32:]

    model = MlsegModel()
    labels = run_field(model, words)
    assert len(labels) == 48 * 32
    assert model.read_register(mm.ADDR_STATUS)[0] & 1
    assert model.fields[0].statistics[:, 0, 2].sum() == 1024 - 23
    assert [unpack_label(label)["eof"] for label in labels].count(1) == 1


def test_early_eof_adds_filler_rows():
    vectors, conf = stripe_field(32, 21, set(), conf=30)
    model = MlsegModel()
    labels = run_field(model, field_words(vectors, conf))
    assert len(labels) == 48 * 32
    assert unpack_label(labels[-1])["eof"] == 1
    assert unpack_label(labels[21 * 32 - 1])["eof"] == 0
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x00200003
    assert model.read_register(mm.ADDR_FIELD_COUNT)[0] == 1


def test_legal_field_sets_no_error():
    vectors, conf = stripe_field(32, 48, set(), conf=30)
    model = MlsegModel()
    run_field(model, field_words(vectors, conf))
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x00200002


def test_stray_beats_and_clear():
    model = MlsegModel()
    model.accept_beat(pack_beat(1, 2, 3))
    assert model.labels == []
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x3
    model.write_register(mm.ADDR_STATUS, 0xFFFFFFFE)
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x3
    model.write_register(mm.ADDR_STATUS, 1)
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x2


def test_sof_at_row_start_closes_field():
    vectors, conf = stripe_field(32, 56, set(), conf=30)
    words = field_words(vectors, conf)[:55 * 32]
    model = MlsegModel()
    run_field(model, words)
    assert model.labels == []
    next_vectors, next_conf = stripe_field(32, 48, set(), conf=30)
    run_field(model, field_words(next_vectors, next_conf))
    eof = [index for index, label in enumerate(model.labels) if label >> 47]
    assert eof == [55 * 32 - 1, 103 * 32 - 1]
    assert [field.field_bit for field in model.fields] == [0, 1]


def test_row_length_learning():
    model = MlsegModel()
    words = [pack_beat(0, 0, 5, sof=column == 0, eor=column == 40) for column in range(41)]
    run_field(model, words)
    assert model.read_register(mm.ADDR_STATUS)[0] == (64 << 16) | 0x3

    model = MlsegModel()
    run_field(model, [pack_beat(0, 0, 5, sof=column == 0) for column in range(485)])
    assert model.read_register(mm.ADDR_STATUS)[0] == (480 << 16) | 0x3
    assert model.current_row() == 1


def test_row_269_closes_field():
    vectors, conf = stripe_field(32, 271, set(), conf=30)
    words = field_words(vectors, conf)
    model = MlsegModel()
    run_field(model, words[:270 * 32])
    assert len(model.labels) == 270 * 32
    assert model.read_register(mm.ADDR_STATUS)[0] & 1
    assert not model.field_open


# ----------------------------------------------------------------------------
# Configuration, resets and registers
# ----------------------------------------------------------------------------

def test_configuration_copied_at_field_start():
    vectors, conf = stripe_field(32, 48, set(range(3, 6)), stripe=(20, -10), conf=12)
    vectors[7][20] = (32, 0)
    words = field_words(vectors, conf)

    late = MlsegModel()
    run_field(late, words[:10 * 32])
    late.write_register(mm.ADDR_WEIGHT, 0)
    run_field(late, words[10 * 32:])
    run_field(late, words)

    plain = MlsegModel()
    run_field(plain, words)
    plain.write_register(mm.ADDR_WEIGHT, 0)
    run_field(plain, words)

    assert late.labels == plain.labels
    assert late.fields[0].config == (16, 2, 1)
    assert late.fields[1].config == (0, 2, 1)


def test_core_reset_restores_initial_state():
    rng = np.random.default_rng(7)
    vectors = [[(int(rng.integers(-60, 60)), int(rng.integers(-60, 60))) for _ in range(64)] for _ in range(48)]
    conf = rng.integers(1, 64, (48, 64))
    occl = rng.integers(0, 2, (48, 64))
    words = field_words(vectors, conf, occl)

    model = MlsegModel()
    model.write_register(mm.ADDR_WEIGHT, 9)
    run_field(model, words)
    run_field(model, words[:1500])
    index = model.core_reset()
    assert index == 48 * 64 + 1500
    assert model.read_register(mm.ADDR_STATUS)[0] == 0x2
    assert model.read_register(mm.ADDR_FIELD_COUNT)[0] == 0
    assert model.read_register(mm.ADDR_WEIGHT)[0] == 9

    fresh = MlsegModel()
    fresh.write_register(mm.ADDR_WEIGHT, 9)
    assert run_field(model, words) == run_field(fresh, words)
    assert run_field(model, words) == run_field(fresh, words)
    assert model.fields[-1].field_bit == 1


def test_register_map():
    model = MlsegModel()
    assert model.read_register(mm.ADDR_ID) == (0x4D4C0105, mm.RESP_OKAY)
    assert MlsegModel(stages=6).read_register(mm.ADDR_ID)[0] == 0x4D4C0106
    assert [model.read_register(address)[0] for address in (4, 8, 12, 16, 20)] == [0x10, 2, 1, 2, 0]
    assert model.read_register(0x18) == (0, mm.RESP_SLVERR)
    assert model.write_register(0x40, 5) == mm.RESP_SLVERR
    assert model.write_register(mm.ADDR_ID, 0) == mm.RESP_OKAY
    assert model.read_register(mm.ADDR_ID)[0] == 0x4D4C0105

    model.write_register(mm.ADDR_WEIGHT | 3, 0xFFFFFFFF)
    model.write_register(mm.ADDR_MIN_RUN, 0xFFFFFFFF)
    model.write_register(mm.ADDR_THRESHOLD, 0xFFFFFFFF)
    assert [model.read_register(address)[0] for address in (4, 8, 12)] == [0xFF, 0xF, 0x3F]
    model.write_register(mm.ADDR_WEIGHT, 0x00001200, strobe=0x2)
    assert model.read_register(mm.ADDR_WEIGHT)[0] == 0xFF
    model.write_register(mm.ADDR_WEIGHT, 0x00000012, strobe=0x1)
    assert model.read_register(mm.ADDR_WEIGHT)[0] == 0x12

    model.register_file_reset()
    assert [model.read_register(address)[0] for address in (4, 8, 12)] == [0x10, 2, 1]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    return [int(line, 16) for line in lines[1:]]


def replay(stim, model):
    for word in stim[1:-1]:
        op, field, data = word >> 56, (word >> 32) & 0xFFFFFF, word & 0xFFFFFFFF
        if op == 0x00:
            model.accept_beat(data)
        elif op == 0x01:
            model.write_register(field, data)
        elif op == 0x02:
            assert data == len(model.labels)
        elif op == 0x03:
            assert model.read_register(field)[0] == data
        elif op == 0x05:
            assert model.core_reset() == field
            assert data >= 4
        elif op == 0x06:
            model.register_file_reset()
            assert data >= 4
        else:
            assert op == 0x04


@pytest.mark.parametrize("name", ["bus", "protocol", "reset_sweep"])
def test_case_file_replays(tmp_path, name):
    import gen_cases

    gen_cases.CASES[name]().write_files(tmp_path)
    stim = read_hex(tmp_path / f"{name}.stim.hex")
    expected = read_hex(tmp_path / f"{name}.labels.hex")
    assert stim[0] >> 56 == 0xFE
    assert (stim[0] >> 32) & 0xFFFFFF == len(stim)
    assert stim[0] & 0xFFFFFFFF == len(expected)
    assert stim[-1] >> 56 == 0xFF

    model = MlsegModel()
    replay(stim, model)
    assert model.labels == expected

    again = tmp_path / "again"
    again.mkdir()
    gen_cases.CASES[name]().write_files(again)
    assert (again / f"{name}.stim.hex").read_text() == (tmp_path / f"{name}.stim.hex").read_text()


# ----------------------------------------------------------------------------
# Final revision
# ----------------------------------------------------------------------------

def final_model(dist_max=None, weight=None, min_run=None, stages=mm.STAGES):
    model = MlsegModel(stages=stages, revision=mm.REVISION_FINAL)
    if dist_max is not None:
        model.write_register(mm.ADDR_DISTANCE_LIMIT, dist_max)
    if weight is not None:
        model.write_register(mm.ADDR_WEIGHT, weight)
    if min_run is not None:
        model.write_register(mm.ADDR_MIN_RUN, min_run)
    return model


def classes_of(labels):
    return [label & 0x3 for label in labels]


def test_unreliable_at_the_limit():
    # At conf 16 a weighted distance equals its span. Against the initial
    # table, (16, y) lies 16 + |y| from both (0, 0) and (32, 0), and (17, y)
    # one closer to layer 1. With DIST_MAX = 100: (16, 85) is 101 from both
    # and unreliable, (17, 84) is 101 and 99, and (16, 84) is 100 and 100.
    vectors, conf = stripe_field(32, 48, set(), conf=16)
    vectors[5][4] = (16, 85)
    vectors[5][12] = (17, 84)
    vectors[5][20] = (16, 84)
    vectors[9][4] = (-1, 84)
    model = final_model(dist_max=100)
    labels = run_field(model, field_words(vectors, conf))
    classes = np.array(classes_of(labels)).reshape(48, 32)
    assert sorted(zip(*np.nonzero(classes == 2))) == [(5, 4)]
    assert model.fields[0].unreliable == 1

    model = final_model(dist_max=99)
    run_field(model, field_words(vectors, conf))
    assert sorted(zip(*np.nonzero(model.fields[0].layer == 2))) == [(5, 4), (5, 20)]


def test_unreliable_at_zero_and_full_limit():
    rng = np.random.default_rng(5)
    vectors = [[(int(rng.integers(-200, 200)), int(rng.integers(-200, 200))) for _ in range(64)] for _ in range(48)]
    conf = rng.integers(0, 64, (48, 64))
    vectors[3][3] = (0, 0)
    vectors[3][4] = (32, 0)
    vectors[3][5] = (3, 4)
    conf[3, 3:5] = 63
    conf[3, 5] = 2
    words = field_words(vectors, conf)

    base = MlsegModel()
    model = final_model()
    assert run_field(model, words) == run_field(base, words)
    model = final_model(dist_max=4095)
    assert run_field(model, words) == run_field(MlsegModel(), words)

    # At 0 a block stays reliable only with a distance of 0, which takes a
    # vector on a layer, conf 0, or span * conf below 16.
    model = final_model(dist_max=0)
    run_field(model, words)
    layer = model.fields[0].layer
    assert (layer[conf == 0] != 2).all()
    assert (layer[3, 3:6] != 2).all()
    x, y, c, _ = mm.decode_payload(np.array(words).reshape(48, 64) & mm.PAYLOAD_MASK)
    background, foreground, _ = mm.weighted_distances(x, y, c, mm.initial_table(), mm.region_map(48, 64))
    assert ((layer == 2) == ((background > 0) & (foreground > 0))).all()


def test_saturated_distance_against_limits():
    vectors, conf = stripe_field(32, 48, set(), conf=63)
    vectors[7][7] = (1023, 1023)
    vectors[8][8] = (-1024, 1023)
    for limit, unreliable in ((4095, 0), (4028, 0), (4027, 2)):
        model = final_model(dist_max=limit)
        run_field(model, field_words(vectors, conf))
        assert model.fields[0].unreliable == unreliable


def test_unreliable_neighbour_is_absent():
    # One stage, W = 16, M = 0. In stage 1 the right and lower neighbours
    # are unlabelled, so row 0 sees its left neighbour alone. At conf 16 the
    # block w = (20, 0) is 20 from (0, 0) and 12 from (32, 0), and v = (12, 0)
    # the other way round. After a background block w costs 20 against
    # 12 + 16 and stays background. After an unreliable block it has no left
    # neighbour and takes the foreground, and v stays background, which an
    # unreliable block taken as either plane would overturn.
    symbols = {"b": (0, 0), "u": (-500, 300), "w": (20, 0), "v": (12, 0)}
    rows = ["b" * 32] * 48
    rows[0] = "bbbbbbbbbbuwbbbbbbbbwbbbbbuvbbbb"
    rows[2] = "u" * 32
    rows[3] = "w" * 32
    rows[5] = "u" * 32
    rows[6] = "v" * 32
    vectors = [[symbols[symbol] for symbol in row] for row in rows]
    conf = np.full((48, 32), 16)
    conf[np.array([[symbol == "u" for symbol in row] for row in rows])] = 40
    model = final_model(dist_max=200, weight=16, min_run=0, stages=1)
    run_field(model, field_words(vectors, conf))
    planes = model.fields[0].planes
    assert "".join("bfu"[int(plane)] for plane in planes[0]) == "bbbbbbbbbbufbbbbbbbbbbbbbbubbbbb"
    assert (planes[2] == 2).all() and (planes[5] == 2).all()
    assert (planes[3] == 1).all()
    assert not planes[6].any()


def test_run_rule_restarts_after_unreliable_block():
    # W = 0 leaves the run rule alone. With M = 3 the foreground block after
    # the unreliable one is taken on its own pick with a run of 1, and holds
    # the next two background blocks. If the unreliable block passed its
    # left neighbour's plane on, the run would already be 2 there.
    pattern = "bbbbbbbfufbbbbbbbbbbbbbbbbbbbbbu"
    expected = "bbbbbbbfufffbbbbbbbbbbbbbbbbbbbu"
    symbols = {"b": (0, 0), "f": (32, 0), "u": (-500, 300)}
    vectors = [[symbols[symbol] for symbol in pattern] for _ in range(48)]
    conf = np.full((48, 32), 32)
    model = final_model(dist_max=300, weight=0, min_run=3)
    run_field(model, field_words(vectors, conf))
    decided = "".join("bfu"[int(plane)] for plane in model.fields[0].planes[0])
    assert decided == expected
    assert (model.fields[0].planes == model.fields[0].planes[0]).all()


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_final_cascade_matches_block_by_block_reading(seed):
    rng = np.random.default_rng(seed)
    length, height = 64, 48
    weight = int(rng.integers(0, 40))
    min_run = int(rng.integers(0, 16))
    conf_min = int(rng.integers(0, 30))
    dist_max = int(rng.integers(100, 1500))
    table = mm.initial_table()
    table[:, 0:4] = rng.integers(-80, 80, (mm.REGIONS, 4))
    table[:, 4] = rng.integers(0, 2, mm.REGIONS)

    centres = rng.integers(-400, 400, (4, 2))
    choice = rng.integers(0, 4, (height, length))
    noise = rng.integers(-12, 13, (height, length, 2))
    vectors = [[(int(centres[choice[r, c], 0] + noise[r, c, 0]), int(centres[choice[r, c], 1] + noise[r, c, 1]))
                for c in range(length)] for r in range(height)]
    conf = rng.integers(0, 64, (height, length))
    occl = rng.integers(0, 2, (height, length))

    model = final_model(dist_max=dist_max, weight=weight, min_run=min_run)
    model.tables[0] = table.copy()
    model.write_register(mm.ADDR_THRESHOLD, conf_min)
    labels = run_field(model, field_words(vectors, conf, occl))

    planes, expected_labels, expected_table = reference_field(vectors, conf, occl, table, weight, min_run, conf_min,
                                                              dist_max=dist_max)
    assert 0.05 < (np.array(planes) == 2).mean() < 0.9
    assert (planes_of(model) == np.array(planes)).all()
    assert labels == expected_labels
    assert (model.tables[1] == expected_table).all()


def test_class_code_on_labels():
    vectors, conf = stripe_field(64, 48, set(range(40, 44)), conf=30)
    vectors[2][2] = (-700, 0)
    vectors[47][63] = (600, -600)
    model = final_model(dist_max=500)
    labels = run_field(model, field_words(vectors, conf))
    for index, label in enumerate(labels):
        fields = unpack_label(label)
        unreliable = index in (2 * 64 + 2, len(labels) - 1)
        assert (fields["class"] == 2) == unreliable
        assert fields["class"] in (0, 1, 2)
        assert (fields["depth"], fields["v0x"], fields["v0y"], fields["v1x"], fields["v1y"]) == (0, 0, 0, 32, 0)
    assert unpack_label(labels[-1])["eof"] == 1


def test_unreliable_labels_stay_out_of_statistics():
    # Far blocks inside a foreground stripe carry every occlusion hit. Left
    # in the statistics they pull layer 1's vector and flip region 0's depth.
    vectors, conf = stripe_field(32, 48, set(range(20, 28)), stripe=(32, 0), conf=40)
    occl = np.zeros((48, 32), dtype=int)
    for row in range(0, 48, 2):
        vectors[row][24] = (900, 40)
        occl[row, 24] = 1
    plain = MlsegModel()
    run_field(plain, field_words(vectors, conf, occl))
    assert (plain.fields[0].layer[0::2, 24] == 1).all()
    # region 0 holds 8 x 32 stripe blocks, 16 of them far: (240 * 32 + 16 * 900) / 256
    assert tuple(plain.tables[1][0]) == (0, 0, 86, 2, 1)

    model = final_model(dist_max=1000)
    run_field(model, field_words(vectors, conf, occl))
    assert (model.fields[0].layer[0::2, 24] == 2).all()
    statistics = model.fields[0].statistics
    assert statistics[0, 0, 2] + statistics[1, 0, 2] == 1024 - 16
    assert statistics[:, 0, 3].sum() == 0
    assert tuple(model.tables[1][0]) == (0, 0, 32, 0, 0)


def test_unreliable_count_register():
    vectors, conf = stripe_field(32, 48, set(), conf=40)
    far = [row[:] for row in vectors]
    for row in range(0, 48, 3):
        far[row][row % 32] = (-900, -900)
    far[47][31] = (-900, -900)
    model = final_model(dist_max=2000)
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT) == (0, mm.RESP_OKAY)
    run_field(model, field_words(far, conf))
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 17
    assert unpack_label(model.labels[-1])["class"] == 2
    assert model.write_register(mm.ADDR_UNRELIABLE_COUNT, 0) == mm.RESP_OKAY
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 17

    # a field with none, a register-file reset, a core reset
    run_field(model, field_words(vectors, conf))
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 0
    run_field(model, field_words(far, conf))
    model.register_file_reset()
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 17
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT)[0] == 0xFFF
    run_field(model, field_words(far, conf)[:700])
    model.core_reset()
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 0

    # an open field leaves the count of the last closed one
    model = final_model(dist_max=2000)
    run_field(model, field_words(far, conf))
    run_field(model, field_words(far, conf)[:-1])
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 17
    assert model.read_register(mm.ADDR_FIELD_COUNT)[0] == 1


def test_unreliable_count_of_a_full_field():
    words = [pack_beat(-1000, 1000, 63, sof=index == 0, eor=index % 480 == 479, eof=index == 129599)
             for index in range(129600)]
    model = final_model(dist_max=0)
    run_field(model, words)
    assert model.read_register(mm.ADDR_UNRELIABLE_COUNT)[0] == 129600


def test_distance_limit_copied_at_field_start():
    vectors, conf = stripe_field(32, 48, set(), conf=16)
    vectors[20][5] = (16, 185)
    words = field_words(vectors, conf)
    model = final_model(dist_max=150)
    run_field(model, words[:9 * 32])
    model.write_register(mm.ADDR_DISTANCE_LIMIT, 300)
    run_field(model, words[9 * 32:])
    run_field(model, words)
    assert [field.dist_max for field in model.fields] == [150, 300]
    assert [field.unreliable for field in model.fields] == [1, 0]


def test_final_register_map():
    model = final_model()
    assert model.read_register(mm.ADDR_ID) == (0x4D4C0205, mm.RESP_OKAY)
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT) == (0xFFF, mm.RESP_OKAY)
    assert model.write_register(mm.ADDR_DISTANCE_LIMIT | 3, 0xFFFFF123) == mm.RESP_OKAY
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT)[0] == 0x123
    model.write_register(mm.ADDR_DISTANCE_LIMIT, 0x00000A00, strobe=0x2)
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT)[0] == 0xA23
    model.write_register(mm.ADDR_DISTANCE_LIMIT, 0x000000FF, strobe=0x2)
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT)[0] == 0x023
    assert model.read_register(0x20) == (0, mm.RESP_SLVERR)
    model.register_file_reset()
    assert model.read_register(mm.ADDR_DISTANCE_LIMIT)[0] == 0xFFF

    base = MlsegModel()
    assert base.write_register(mm.ADDR_DISTANCE_LIMIT, 5) == mm.RESP_SLVERR
    assert base.read_register(mm.ADDR_DISTANCE_LIMIT) == (0, mm.RESP_SLVERR)
    assert base.read_register(mm.ADDR_UNRELIABLE_COUNT) == (0, mm.RESP_SLVERR)


def test_base_cases_unchanged_on_the_final_revision(monkeypatch):
    import gen_cases

    base_files = {}
    for name in gen_cases.CASES:
        if name != "workload":
            base_files[name] = gen_cases.CASES[name]()

    def final(stages=mm.STAGES, revision=mm.REVISION_BASE, stepping=mm.STEPPING_FIRST):
        return MlsegModel(stages, mm.REVISION_FINAL)

    monkeypatch.setattr(gen_cases, "MlsegModel", final)
    differ = set()
    for name, base in base_files.items():
        case = gen_cases.CASES[name]()
        assert case.model.labels == base.model.labels
        if case.ops != base.ops:
            differ.add(name)
    assert differ == {"bus"}


@pytest.mark.parametrize("name", ["limit_edge", "reset", "copy", "bus"])
def test_final_case_file_replays(tmp_path, name):
    import gen_cases

    gen_cases.FINAL_CASES[name]().write_files(tmp_path)
    stim = read_hex(tmp_path / f"{name}.stim.hex")
    expected = read_hex(tmp_path / f"{name}.labels.hex")
    model = MlsegModel(revision=mm.REVISION_FINAL)
    replay(stim, model)
    assert model.labels == expected
    assert any(label & 0x3 == 2 for label in expected) == (name != "bus")


# ----------------------------------------------------------------------------
# Metal stepping of revision 1
# ----------------------------------------------------------------------------

def test_stepping_register_map():
    first = MlsegModel()
    metal = MlsegModel(stepping=mm.STEPPING_METAL)
    final = MlsegModel(revision=mm.REVISION_FINAL)
    assert first.read_register(mm.ADDR_ID) == (0x4D4C0105, mm.RESP_OKAY)
    assert metal.read_register(mm.ADDR_ID) == (0x4D4C1105, mm.RESP_OKAY)
    assert final.read_register(mm.ADDR_ID) == (0x4D4C0205, mm.RESP_OKAY)
    assert [model.read_register(mm.ADDR_MIN_RUN)[0] for model in (first, metal, final)] == [2, 3, 2]

    # the same map otherwise, bit 3 of STATUS included
    assert [metal.read_register(address)[0] for address in (4, 12, 16, 20)] == [0x10, 1, 2, 0]
    assert metal.read_register(0x18) == (0, mm.RESP_SLVERR)
    metal.write_register(mm.ADDR_STATUS, 0xFFFFFFFF)
    assert metal.read_register(mm.ADDR_STATUS)[0] == 0x2

    metal.write_register(mm.ADDR_MIN_RUN, 2)
    assert metal.read_register(mm.ADDR_MIN_RUN)[0] == 2
    metal.register_file_reset()
    assert metal.read_register(mm.ADDR_MIN_RUN)[0] == 3
    metal.write_register(mm.ADDR_MIN_RUN, 7)
    metal.core_reset()
    assert metal.read_register(mm.ADDR_MIN_RUN)[0] == 7

    with pytest.raises(ValueError):
        MlsegModel(revision=mm.REVISION_FINAL, stepping=mm.STEPPING_METAL)
    with pytest.raises(ValueError):
        MlsegModel(stepping=2)


def test_stepping_field_after_reset_runs_at_three():
    # As in the outlier case above: at W = 0 the outlier at (5, 5) starts a
    # run that M carries on for M - 1 blocks.
    vectors, conf = stripe_field(32, 48, set())
    vectors[5][5] = (32, 0)
    words = field_words(vectors, conf)

    for stepping, planes in ((mm.STEPPING_FIRST, [(5, 5), (5, 6)]),
                             (mm.STEPPING_METAL, [(5, 5), (5, 6), (5, 7)])):
        model = MlsegModel(stepping=stepping)
        model.write_register(mm.ADDR_WEIGHT, 0)
        run_field(model, words)
        assert sorted(zip(*np.nonzero(planes_of(model)))) == planes
        model.register_file_reset()
        model.write_register(mm.ADDR_WEIGHT, 0)
        run_field(model, words)
        assert model.fields[-1].config == (0, 2 + stepping, 1)
        assert sorted(zip(*np.nonzero(planes_of(model)))) == planes


def test_stepping_labels_follow_min_run_alone():
    import gen_cases

    payload = gen_cases.narrow_scene(32, 42).payload(0, 48)
    words = gen_cases.flatten(gen_cases.field_rows(payload))
    metal = MlsegModel(stepping=mm.STEPPING_METAL)
    written = MlsegModel()
    written.write_register(mm.ADDR_MIN_RUN, 3)
    plain = MlsegModel()
    labels = run_field(metal, words)
    assert labels == run_field(written, words)
    assert labels != run_field(plain, words)
    assert all((mine == theirs).all() for mine, theirs in zip(metal.tables, written.tables))


def test_metal_cases_are_the_changed_runs():
    import gen_cases

    changed = {name for name in gen_cases.CASES if gen_cases.label_changes(name)[1]}
    assert changed == set(gen_cases.METAL_CASES)


@pytest.mark.parametrize("name", ["min_run", "bus_reset", "reset_sweep"])
def test_metal_case_file_replays(tmp_path, name):
    import gen_cases

    case = gen_cases.case_min_run() if name == "min_run" else gen_cases.METAL_CASES[name](stepping=1)
    case.write_files(tmp_path)
    stim = read_hex(tmp_path / f"{name}.stim.hex")
    expected = read_hex(tmp_path / f"{name}.labels.hex")
    model = MlsegModel(stepping=mm.STEPPING_METAL)
    replay(stim, model)
    assert model.labels == expected
    reads = [word & 0xFFFFFFFF for word in stim if word >> 56 == 0x03 and (word >> 32) & 0xFC == mm.ADDR_MIN_RUN]
    assert 3 in reads
    if name == "min_run":
        assert [differ > 0 for _, differ, _ in case.reset_fields] == [True, True, True]

    first = MlsegModel()
    with pytest.raises(AssertionError):
        replay(stim, first)

