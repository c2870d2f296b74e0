#!/usr/bin/env python3
"""Self-checks of the skip_engine reference model."""

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases as gen  # noqa: E402
import skip_model as model  # noqa: E402


def matmul(a, b):
    return [[sum(a[r][k] * b[k][c] for k in range(len(b))) for c in range(len(b[0]))]
            for r in range(len(a))]


def transpose(a):
    return [list(column) for column in zip(*a)]


def test_issue_order():
    order = list(model.issue_order(2))
    assert order[:6] == [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2)]
    assert len(order) == 128 and len(set(order)) == 128
    assert order[-1] == (15, 7)


def test_transform_against_matrix_product():
    rng = random.Random(1)
    for _ in range(500):
        e = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
        rows = [[(value + 1) >> 1 for value in row] for row in matmul(e, transpose(model.MATRIX))]
        expected = [[(value + 128) >> 8 for value in row] for row in matmul(model.MATRIX, rows)]
        assert model.transform(e) == expected
        exact = matmul(matmul(model.MATRIX, e), transpose(model.MATRIX))
        for m in range(4):
            for k in range(4):
                assert abs(model.transform(e)[m][k] - exact[m][k] / 512) <= 1


def test_transform_dc():
    e = [[3] * 4 for _ in range(4)]
    coeffs = model.transform(e)
    assert coeffs[0][0] == 384
    assert all(coeffs[m][k] == 0 for m in range(4) for k in range(4) if (m, k) != (0, 0))


def test_scan_picks_vertical_before_horizontal():
    coeffs = [[10 * m + k for k in range(4)] for m in range(4)]
    assert model.kept_coefficients(coeffs, 6) == [0, 10, 1, 20, 11, 2]
    assert model.kept_coefficients(coeffs, 12)[6:] == [30, 21, 12, 3, 31, 22]


def test_quantizer_hand_example():
    # QP 4 has a step of 32 in C units, so dead-zone 85 starts level 1 at 26.69.
    assert model.quantize([26, 27, -27, 0], 4, 85) == [0, 1, 1, 0]
    assert model.quantize([1000], 28, 85) == [2]
    assert model.quantize([1000], 28, 0) == [1]
    assert model.quantize([16, 17], 0, 85) == [0, 1]


def test_rate_saturates_at_level_15():
    table = list(range(100, 116))
    assert model.rate([0, 1, 15, 16, 4000], table) == 100 + 101 + 115 + 115 + 115


def test_rounding_ties_and_clamps():
    expected = {2: 1, -2: 0, 6: 2, -6: -1, 1: 0, -3: -1, 97: 24, 98: 24, -98: -24,
                -99: -24, 93: 23, 8191: 24, -8192: -24}
    for cx, fx in expected.items():
        assert model.round_vector(cx, 0)[1][0] == fx, cx
    assert model.round_vector(0, 129)[1][1] == 32
    assert model.round_vector(0, 130)[0][1] == 33
    assert model.round_vector(0, -131)[1][1] == -32
    assert model.round_vector(0, -8192)[1][1] == -32


def test_clamp_example_reads_column_16():
    window = [bytearray(x % 256 for x in range(192)) for _ in range(128)]
    _, (fx, fy) = model.round_vector(-120, 0)
    raw_x, rx, ry = model.locate(5, 0, 0, fx, fy, 192 - 4)
    assert (fx, raw_x, rx) == (-24, 16, 16)
    assert model.predict(window, rx, ry)[0] == [16, 17, 18, 19]
    assert model.locate(0, 0, 1, fx, fy, 188)[1] == 0
    assert model.locate(23, 0, 1, 24, 0, 188)[1] == 188


def test_candidate_example():
    left = model.Context(False, (8, 0), 0, 2)
    above = model.Context(True, (0, 0), 0, 0)
    assert model.candidate(left, above, (40, 0)) == ((0, 0), "above")
    assert model.candidate(model.Context(True, (8, 0), 0, 0), above, (40, 0))[0] == (8, 0)
    assert model.candidate(None, None, (40, 0))[0] == (40, 0)


def test_cost_class_bounds():
    assert [model.cost_class(False, m) for m in (-5, 4095, 4096, 65535, 65536)] == [1, 1, 2, 2, 3]
    assert model.cost_class(True, 10 ** 6) == 0


def test_decision_layout():
    ctu = model.Ctu(slot=5, ctu_col=59, first_row=False, last_in_row=True, qp=30, lam=0,
                    ref_idx=9, rate_table=(0,) * 16, offset=0, dead_zone=85)
    word = model.pack_decision(ctu, 8 * 59 + 6, 7, True, False, 0, (-1, -8192), 6120)
    assert word == (5 | 59 << 3 | 6 << 9 | 7 << 12 | 1 << 15 | 9 << 19
                    | 0x3FFF << 23 | 0x2000 << 37 | 6120 << 51)
    assert word >> 64 == 0


def test_fill_and_source_lanes():
    beat = 0
    for k in range(8):
        for b in range(8):
            beat |= (16 * k + b) << (64 * k + 8 * b)
    beats = [0] * 5 + [beat] + [0] * 26
    window, strips = model.decode_window(beats)
    assert strips == 1
    for k in range(8):
        for b in range(8):
            assert window[4 * 5 + k // 2][8 * (k % 2) + b] == 16 * k + b
    source = model.decode_source(sum((4 * v + u) << (8 * (4 * v + u)) for v in range(4) for u in range(4)))
    assert source[2][1] == 9 and source[3][3] == 15


def tiny_stream(first_row=True, ref_idx=0, qp=30, extra=()):
    scene = gen.Scene(42, 1)
    case = gen.Case("tiny")
    case.configure()
    plan = gen.RowPlan(scene, slot=6, r=1, first_row=first_row, qps=[qp], ref_idx=ref_idx,
                       among_vectors={0: {16: list(extra)}})
    case.add_row(plan)
    return case


def test_header_takes_a_copy():
    case = tiny_stream()
    engine = model.SkipEngine()
    header = next(k for k, beat in enumerate(case.desc) if model.bits(beat, 127, 124) == 1)
    late = gen.rate_beat(0, [255] * 8)
    case.desc.insert(header + 1, late)
    results = engine.run(case.desc, case.src, case.fill)
    assert results[0].ctu.rate_table == gen.RATE_TABLE
    assert engine.config.rate_table[:8] == [255] * 8


def test_qp_above_51_and_extra_vectors():
    extra = [gen.vector_beat([(8191, 8191)] * 4)] * 2
    reference = model.SkipEngine().run(*streams(tiny_stream(qp=51)))
    results = model.SkipEngine().run(*streams(tiny_stream(qp=63, extra=extra)))
    assert results[0].ctu.qp == 51
    assert [r.word for r in results] == [r.word for r in reference]


def test_above_context_rules():
    engine = model.SkipEngine()
    first = engine.run(*streams(tiny_stream()))
    assert all(engine.above[6][r.i] == r.context() for r in first if r.j == 7)

    marker = model.Context(True, (-4, 8), 0, 0)
    engine.above[6][0] = marker
    second = engine.run(*streams(tiny_stream(first_row=False)))
    assert (second[0].origin, second[0].vector) == ("above", (-4, 8))

    engine.above[6][0] = marker
    fresh = engine.run(*streams(tiny_stream(first_row=True)))
    assert fresh[0].origin == "coarse"

    engine.above[6][0] = marker
    other = engine.run(*streams(tiny_stream(first_row=False, ref_idx=3)))
    assert other[0].origin == "coarse"

    engine.reset()
    try:
        engine.run(*streams(tiny_stream(first_row=False)))
    except model.StreamError:
        pass
    else:
        raise AssertionError("contexts written before the reset were read")


def test_partial_row_stops_at_missing_ctu():
    scene = gen.Scene(43, 2)
    case = gen.Case("partial")
    case.configure()
    case.add_row(gen.RowPlan(scene, slot=0, r=0, first_row=True, qps=[30, 30],
                             ctus_sent=1, last_diagonal=7, strips=6))
    results = model.SkipEngine().run(case.desc, case.src, case.fill)
    assert [(r.i, r.j) for r in results] == [b for b in model.issue_order(2) if sum(b) <= 7]


def streams(case):
    return case.desc, case.src, case.fill


def main():
    tests = [(name, test) for name, test in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failures} of {len(tests)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
