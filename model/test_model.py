# Mistley-TME reference model checks

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import mtme_model as model  # noqa: E402


def flat_sads(value=1000):
    return np.full((model.CANDIDATES_Y, model.CANDIDATES_X), value, dtype=np.int64)


def set_sad(sads, dx, dy, value):
    sads[dy + model.SEARCH_Y, dx + model.SEARCH_X] = value


def assert_best(sads, center, vector):
    # Rank every candidate by the documented key, written out apart from the model's loop
    ranked = sorted(
        (int(sads[dy + 4, dx + 6]), abs(center[0] + dx) + abs(center[1] + dy), (dy + 4) * 13 + dx + 6,
         (center[0] + dx, center[1] + dy))
        for dy in range(-4, 5) for dx in range(-6, 7))
    assert ranked[0][3] == tuple(vector), f"expected {ranked[0][3]}, got {tuple(vector)}"


def test_r6_scaling_clips_center():
    entry = model.FieldEntry(mv_x=4096, mv_y=0, td=1, inter=True)
    print("checking R6: mv_x 4096, td 1, tb 8")
    assert model.distance_scale_factor(1, 8) == 2048
    assert model.scale_vector(entry, 8) == (32767, 0)
    assert model.fallback_center(entry, 8) == (8185, 0)


def test_scaling_examples():
    print("checking hand-computed scaling examples")
    entry = model.FieldEntry
    assert model.distance_scale_factor(15, 8) == 137
    assert model.scale_vector(entry(-321, 123, 15, True), 8) == (-172, 66)
    assert model.fallback_center(entry(-321, 123, 15, True), 8) == (-43, 17)
    assert model.distance_scale_factor(-16, 8) == -128
    assert model.scale_vector(entry(1000, -1000, -16, True), 8) == (-500, 500)
    assert model.distance_scale_factor(3, -3) == -256
    assert model.distance_scale_factor(2, 8) == 1024
    assert model.scale_vector(entry(-6, -7, 2, True), 8) == (-24, -28)
    assert model.scale_vector(entry(40, -24, 8, True), 8) == (40, -24)
    assert model.scale_vector(entry(100, 50, 3, False), 8) == (0, 0)
    assert model.scale_vector(entry(77, -33, 0, True), 8) == (0, 0)
    assert model.scale_vector(entry(-4096, 4096, 1, True), 8) == (-32768, 32767)


def test_center_rounding_and_clips():
    print("checking full-pel rounding and final-center clips")
    entry = model.FieldEntry
    assert model.fallback_center(entry(-6, -7, 8, True), 8) == (-1, -2)
    assert model.fallback_center(entry(32740, 32748, 8, True), 8) == (8185, 8187)
    assert model.fallback_center(entry(32742, 32752, 8, True), 8) == (8185, 8187)
    assert model.fallback_center(entry(-32745, -32752, 8, True), 8) == (-8186, -8188)
    assert model.fallback_center(entry(-32768, -32768, 8, True), 8) == (-8186, -8188)


def test_scale_factor_never_reaches_its_clip():
    print("checking the scale factor bound over every td and tb")
    factors = [model.distance_scale_factor(td, tb)
               for td in range(-16, 16) if td != 0
               for tb in range(-8, 9) if tb != 0]
    assert max(abs(value) for value in factors) == 2048


def test_tie_uses_full_pel_vector():
    print("checking center (4,0) with equal SADs at offsets (0,-1) and (-1,0)")
    sads = flat_sads()
    set_sad(sads, 0, -1, 10)
    set_sad(sads, -1, 0, 10)
    sad, x, y = model.best_candidate(sads, 4, 0)
    assert (sad, x, y) == (10, 3, 0)
    assert_best(sads, (4, 0), (x, y))


def test_tie_checker_rejects_offset_order():
    print("checking that the tie check fails on the offset reading")
    sads = flat_sads()
    set_sad(sads, 0, -1, 10)
    set_sad(sads, -1, 0, 10)
    with pytest.raises(AssertionError):
        assert_best(sads, (4, 0), (4, -1))


def test_tie_raster_order():
    print("checking raster order among equal |x|+|y|")
    sads = flat_sads()
    for dx, dy in ((2, 0), (1, -1), (0, -2)):
        set_sad(sads, dx, dy, 5)
    assert model.best_candidate(sads, 0, 0) == (5, 0, -2)
    assert model.best_candidate(flat_sads(), 5, 3) == (1000, 0, 0)


def test_tie_rule_on_random_sads():
    print("checking the tie rule against a sorted ranking")
    rng = np.random.default_rng(7)
    for _ in range(200):
        sads = rng.integers(0, 4, (9, 13))
        center = (int(rng.integers(-40, 41)), int(rng.integers(-20, 21)))
        _, x, y = model.best_candidate(sads, *center)
        assert_best(sads, center, (x, y))


def test_sad_window_matches_direct_sum():
    print("checking window SADs against clamped picture reads")
    rng = np.random.default_rng(11)
    picture = rng.integers(0, 256, (48, 64)).astype(np.uint8)
    block = rng.integers(0, 256, (16, 16)).astype(np.uint8)
    for block_x, block_y, center in ((0, 0, (0, 0)), (48, 32, (5, -3)), (16, 16, (-9, 7)), (48, 0, (30, 20))):
        x, y, offset = model.window_corner(block_x, block_y, *center)
        sads = model.sad_window(model.fetch_window(picture, x, y), offset, block)
        for dy in range(-4, 5):
            for dx in range(-6, 7):
                rows = np.clip(np.arange(16) + block_y + center[1] + dy, 0, 47)
                columns = np.clip(np.arange(16) + block_x + center[0] + dx, 0, 63)
                direct = np.abs(picture[np.ix_(rows, columns)].astype(int) - block.astype(int)).sum()
                assert sads[dy + 4, dx + 6] == direct


def one_block_pictures(reference_offset):
    rng = np.random.default_rng(3)
    current = rng.integers(0, 250, (16, 64)).astype(np.uint8)
    reference = np.clip(current.astype(int) + reference_offset, 0, 255).astype(np.uint8)
    return {0: current, 1: reference}


def test_threshold_failure_runs_fallback():
    print("checking a threshold failure and its fallback hop")
    params = model.PictureParams(target_dist=1, sad_threshold=255, width_ctus=1, height_blocks=1)
    pictures = one_block_pictures(1)
    position = next(model.picture_blocks(params))
    trace = model.run_block(pictures, params, position, model.FieldEntry(8, -4, 1, True))
    first, second = (model.unpack_result(word) for word in trace.results)
    assert first["kind"] == model.KIND_THRESHOLD and first["last"] == 0 and first["hop"] == 1
    assert second["kind"] == model.KIND_FALLBACK and second["last"] == 1 and second["hop"] == 2
    assert (trace.hops[1].center_x, trace.hops[1].center_y) == (2, -1)
    assert model.unpack_request(trace.requests[1])["x"] == (0 + 2 - 6) & ~3

    params.sad_threshold = 256
    trace = model.run_block(pictures, params, position, model.FieldEntry())
    assert [model.unpack_result(word)["kind"] for word in trace.results] == [model.KIND_PASSED]


def test_port_word_layout():
    print("checking result and request bit positions")
    assert model.pack_result(-1, 2, 0x1234, 5, 9, 3, True) == 0xF205_1234_0008_FFFC
    assert model.pack_request(-8, -4, -3, 479) == 0x3BE7_7FFE_7FF8
    assert model.unpack_request(0x3BE7_7FFE_7FF8) == {"x": -8, "y": -4, "distance": -3, "buffer": 0, "index": 479}


def test_partial_ctu_block_order():
    print("checking block order of a partial CTU row")
    params = model.PictureParams(target_dist=2, sad_threshold=0, width_ctus=3, height_blocks=6)
    positions = list(model.picture_blocks(params))
    assert len(positions) == 48 + 24
    second_row = positions[48:]
    assert [p.index for p in second_row] == list(range(24))
    assert (second_row[9].ctu_x, second_row[9].x, second_row[9].y) == (1, 64 + 16, 64)
    assert (second_row[7].x, second_row[7].y) == (48, 80)


def read_hex(path):
    words = []
    address = 0
    memory = {}
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            continue
        memory[address] = int(line, 16)
        words.append(int(line, 16))
        address += 1
    return words, memory


def test_case_files_round_trip(tmp_path):
    print("checking that written case files reproduce the expected words")
    params, pictures, field = gen_cases.case_small()
    traces = model.run_picture(pictures, params, field)
    gen_cases.write_case(tmp_path, params, pictures, field, traces)
    for name in ("params.hex", "frames.hex", "field.hex", "expected.hex", "requests.hex"):
        assert (tmp_path / name).read_text().splitlines()[0] == gen_cases.HEADER

    header, _ = read_hex(tmp_path / "params.hex")
    target = model.to_signed(header[0], 5)
    tile = model.PictureParams(target, header[1], header[2] & 0x1F, header[2] >> 16 & 0xFF, header[3])
    _, memory = read_hex(tmp_path / "frames.hex")
    loaded = {}
    for distance in model.used_distances(target):
        base = (distance + 8) * gen_cases.PICTURE_STRIDE
        values = [memory[base + index] for index in range(tile.width * tile.height)]
        loaded[distance] = np.array(values, dtype=np.uint8).reshape(tile.height, tile.width)
    field_words, _ = read_hex(tmp_path / "field.hex")
    expected, _ = read_hex(tmp_path / "expected.hex")
    requests, _ = read_hex(tmp_path / "requests.hex")

    rerun = model.run_picture(loaded, tile, field_words)
    assert [word for trace in rerun for word in trace.results] == expected
    assert [word for trace in rerun for word in trace.requests] == requests
    assert header[4] == len(rerun) and header[5] == len(expected)
