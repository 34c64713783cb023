#!/usr/bin/env python3
# Reference model tests

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsdet_model as model

UP = model.UP
DOWN = model.DOWN
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_equal(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: got {actual!r}, expected {expected!r}")


def expect_failure(check, what):
    try:
        check()
    except AssertionError:
        return
    raise AssertionError(f"{what} was not detected")


# Two coupled layers in the eight-layer format. Layers 0 and 1 have a real
# Gram block [[1600, 640], [640, 1600]] and the received point G (3, -1) on
# the I axes. Layers 2 to 7 are decoupled with a diagonal of 16000 and zero
# residual, so their moves (16000) are never the lowest candidate.
HAND_DIAGONAL = 16000
HAND_START = [(1, 1), (1, 1), (3, -3), (-1, 1), (1, -1), (-3, 3), (3, 3), (-3, -3)]


def hand_example():
    G = [[(0, 0)] * 8 for _ in range(8)]
    for m in range(8):
        G[m][m] = (HAND_DIAGONAL, 0)
    G[0][0] = (1600, 0)
    G[1][1] = (1600, 0)
    G[0][1] = (640, 0)
    G[1][0] = (640, 0)
    y_mf = [(4160, 2240), (320, 2240)]
    y_mf += [(HAND_DIAGONAL * i, HAND_DIAGONAL * q) for i, q in HAND_START[2:]]
    return G, y_mf


def taken_moves(result):
    return [entry.get("taken") for entry in result["trace"]]


def check_hand_tenure_2(result):
    # Worked by hand:
    # t=0  Re f = (-1920, 1920); k0 up and k2 down both cost -320, the tie
    #      goes to k0
    # t=1  Re f = (1280, 3200); k0 down is tabu, k2 down costs -1600
    # t=2  f = 0 on layers 0 and 1, a local minimum at c = -1920, which is a
    #      new best, so the search climbs: k0 down is still tabu, k1 up, k2
    #      down and k3 up tie at 1600 and k1 wins
    # t=3  Im f = (3200, 1280); k1 down is tabu, k3 down costs 320
    # t=4  the flip limit
    expect_equal(taken_moves(result), [(0, UP, -320), (2, DOWN, -1600), (1, UP, 1600), (3, DOWN, 320), None], "moves")
    expect_equal([entry["cost"] for entry in result["trace"]], [0, -320, -1920, -320, 0], "accumulated costs")
    expect_equal(result["flips"], 4, "flips")
    expect_equal(result["exit"], "flip_limit", "exit")
    expect_equal(result["local_min"], False, "local minimum flag")
    expect_equal(result["cost"], -1920, "best cost")
    expect_equal(result["levels"], [(3, 1), (-1, 1)] + HAND_START[2:], "best levels")

    # The best vector has f = 0 on layers 0 and 1: +3 costs 4d for its sign
    # bit and d for its magnitude bit, +-1 costs d for either bit.
    expect_equal(result["magnitude"][0:8], [25, 6, 6, 6, 6, 6, 6, 6], "reliabilities of layers 0 and 1")
    expect_equal(result["magnitude"][8:12], [63, 63, 62, 62], "saturated reliabilities of layer 2")
    expect_equal(any(result["negative"]), False, "negative cost differences")


@test
def hand_search_tenure_2():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 4, 2)
    check_hand_tenure_2(result)


@test
def hand_search_detects_wrong_result():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 4, 2)
    result["levels"] = [(3, 1), (1, 1)] + HAND_START[2:]
    expect_failure(lambda: check_hand_tenure_2(result), "a wrong best vector")
    result = model.search(G, y_mf, HAND_START, 4, 0)
    expect_failure(lambda: check_hand_tenure_2(result), "a search without tabu list")


@test
def hand_search_tenure_0():
    # Without the tabu list the climb at t=2 goes back down at once: k0 down
    # (1600, lowest index of the tie), then k0 up (-1600) returns to the same
    # minimum with c = c_best, and the vector leaves there.
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 8, 0)
    expect_equal(taken_moves(result), [(0, UP, -320), (2, DOWN, -1600), (0, DOWN, 1600), (0, UP, -1600), None], "moves")
    expect_equal(result["flips"], 4, "flips")
    expect_equal(result["exit"], "local_min", "exit")
    expect_equal(result["local_min"], True, "local minimum flag")
    expect_equal(result["cost"], -1920, "best cost")


@test
def hand_search_flip_limit_1():
    # After one flip, Re f = (1280, 3200). Layer 1 I at +1 has the down move
    # at -1600, so its sign bit has a negative cost difference.
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 1, 2)
    expect_equal(result["flips"], 1, "flips")
    expect_equal(result["exit"], "flip_limit", "exit")
    expect_equal(result["levels"][:2], [(3, 1), (1, 1)], "best levels")
    expect_equal(result["magnitude"][0], 3840 >> 8, "two-step sign cost of layer 0 I at +3")
    expect_equal(result["magnitude"][2], 320 >> 8, "magnitude cost of layer 0 I at +3")
    expect_equal(result["negative"][4], True, "layer 1 I sign bit negative")
    expect_equal(result["magnitude"][4], 1600 >> 8, "layer 1 I sign reliability")
    expect_equal(result["magnitude"][6], 4800 >> 8, "layer 1 I magnitude reliability")
    expect_equal(sum(result["negative"]), 1, "negative bits")


@test
def hand_search_flip_limit_0():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 0, 2)
    expect_equal(result["flips"], 0, "flips")
    expect_equal(result["exit"], "flip_limit", "exit")
    expect_equal(result["levels"], HAND_START, "levels")
    expect_equal(result["negative"][0], False, "layer 0 I sign bit")
    expect_equal(result["negative"][2], True, "layer 0 I magnitude bit (up move at -320)")
    expect_equal(result["negative"][4], True, "layer 1 I sign bit (down move at -320)")


@test
def ties_go_to_lowest_index():
    # Decoupled layers with s = -1500 and d = 1000 on every axis, so every
    # up move costs -500 and component 0 wins the tie. With layer 0 at +3 its
    # cheaper up moves are invalid and component 2 wins.
    G = [[(0, 0)] * 8 for _ in range(8)]
    for m in range(8):
        G[m][m] = (1000, 0)
    start = [(-1, -1)] * 8
    y_mf = [(500, 500)] * 8
    result = model.search(G, y_mf, start, 1, 0)
    expect_equal(taken_moves(result)[0], (0, UP, -500), "first move")
    start = [(1, 1)] * 8
    start[0] = (3, 3)
    y_mf = [(6000, 6000)] + [(2500, 2500)] * 7
    result = model.search(G, y_mf, start, 1, 0)
    expect_equal(taken_moves(result)[0], (2, UP, -500), "first valid move")


@test
def code_bits_mapping():
    expect_equal(model.code_bits(HAND_START), 0xFCD21E00, "code word")
    expect_equal(model.levels_from_code(0xFCD21E00), HAND_START, "levels from code")
    for level_i in (-3, -1, 1, 3):
        for level_q in (-3, -1, 1, 3):
            bits = model.code_bits([(level_i, level_q)] + [(1, 1)] * 7)
            for axis, level in enumerate((level_i, level_q)):
                sign = (bits >> axis) & 1
                outer = (bits >> (2 + axis)) & 1
                expect_equal((1 - 2 * sign) * (2 - (1 - 2 * outer)), level, "3GPP level")


def zero_channel():
    return [[(0, 0)] * 8 for _ in range(16)]


@test
def matched_filter_by_hand():
    # conj(3 + 4j)(500 - 300j) + conj(-2 + j)(7 + 9j) = 295 - 2925j, and
    # -2925 >>> 10 = -3 (floor). conj(1000 - 1000j)(500 - 300j) = 800000 +
    # 200000j gives (781, 195).
    H = zero_channel()
    H[0][0] = (3, 4)
    H[1][0] = (-2, 1)
    H[0][1] = (1000, -1000)
    y = [(0, 0)] * 16
    y[0] = (500, -300)
    y[1] = (7, 9)
    y_mf = model.matched_filter(H, y)
    expect_equal(y_mf[:3], [(0, -3), (781, 195), (0, 0)], "matched filter")

    # the one input that reaches 2^21 saturates
    H = [[(-32768, -32768)] * 8 for _ in range(16)]
    y = [(-2048, -2048)] * 16
    y_mf = model.matched_filter(H, y)
    expect_equal(y_mf[0], (2 ** 21 - 1, 0), "saturated matched filter")


@test
def mmse_thresholds():
    W = [[(0, 0)] * 8 for _ in range(8)]
    for i in range(8):
        W[i][i] = (1 << 12, 0)
    values = [1 << 15, (1 << 15) - 1, 0, -1, -(1 << 15), -(1 << 15) - 1, 1 << 20, -(1 << 20)]
    y_mf = [(v, -v) for v in values]
    x0 = model.mmse_start(W, y_mf)
    expect_equal([pair[0] for pair in x0], [3, 1, 1, -1, -1, -3, 3, -3], "I levels at the thresholds")
    expect_equal([pair[1] for pair in x0], [-1, -1, 1, 1, 3, 3, -3, 3], "Q levels at the thresholds")

    # complex product W y_mf without conjugate: (j 2^12)(2^15) = j 2^27
    W = [[(0, 0)] * 8 for _ in range(8)]
    W[0][1] = (0, 1 << 12)
    y_mf = [(0, 0)] * 8
    y_mf[1] = (1 << 15, 0)
    expect_equal(model.mmse_start(W, y_mf)[0], (1, 3), "complex filter product")


@test
def gram_by_hand():
    H = zero_channel()
    H[0][0] = (1 << 9, 0)
    H[0][1] = (0, 1 << 9)
    H[1][1] = (3 << 9, -(1 << 9))
    G = model.gram(H)
    # conj(2^9) (j 2^9) = j 2^18, so G(0,1) = (0, 1) and G(1,0) = (0, -1)
    expect_equal(G[0][0], (1, 0), "G(0,0)")
    expect_equal(G[0][1], (0, 1), "G(0,1)")
    expect_equal(G[1][0], (0, -1), "G(1,0)")
    expect_equal(G[1][1], (11, 0), "G(1,1)")
    expect_equal(G[2][2], (0, 0), "G(2,2)")

    # symmetric clip on a large imaginary part
    H = [[(32767, 0)] * 8 for _ in range(16)]
    for r in range(16):
        H[r][1] = (0, 32767)
    G = model.gram(H)
    expect_equal(G[0][1], (0, 32767), "clipped G(0,1)")
    expect_equal(G[1][0], (0, -32767), "clipped G(1,0)")
    H = [[(32767, 0)] * 8 for _ in range(16)]
    for r in range(16):
        H[r][0] = (0, 32767)
    G = model.gram(H)
    expect_equal(G[0][1], (0, -32767), "symmetric clip of G(0,1)")


@test
def tracker_by_hand():
    # Row 0 starts at zero with x1 = x2 = (1 + j) on every layer.
    # Update 1: p = 0, e = y = 100 - 50j, u = e conj(x) = 50 - 150j,
    # (u << 8) >>> 10 = (12, -38).
    # Update 2 on the new row: p = 8 (12 - 38j)(1 + j) = 400 - 208j,
    # p >>> 8 = (1, -1), e = (5, -1) - (1, -1) = 4, u = 4 - 4j, so (1, -1)
    # is added.
    H = zero_channel()
    x = [(1, 1)] * 8
    y1 = [(0, 0)] * 16
    y2 = [(0, 0)] * 16
    y1[0] = (100, -50)
    y2[0] = (5, -1)
    updated = model.tracker_update(H, y1, x, y2, x, 10, True)
    expect_equal(updated[0], [(13, -39)] * 8, "row 0")
    expect_equal(updated[1], [(0, 0)] * 8, "row 1")
    expect_equal(model.tracker_update(H, y1, x, y2, x, 10, False), H, "disabled tracker")

    # Step shift 6 multiplies u by 4 and the row saturates at 16 bits. With
    # p >>> 8 = 2000, y = 2047 - 2048j gives u = -2001 - 2095j and
    # y = 2047 + 2047j gives u = 2094 + 2000j.
    row = [(32000, -32000)] * 8
    x = [(1, 1)] * 8
    expect_equal(model.track_row(row, (2047, -2048), x, 6), [(23996, -32768)] * 8, "row clipped low")
    expect_equal(model.track_row(row, (2047, 2047), x, 6), [(32767, -24000)] * 8, "row clipped high")


def check_word(word, result, block, subc, symbol, slot):
    """Decode a vector word field by field, independently of the packer."""
    expect_equal(word >> 256, 0, "bits above 255")
    expect_equal(word & 0x1FF, 12 * block + subc, "subcarrier index")
    expect_equal((word >> 9) & 0xF, symbol, "symbol")
    expect_equal((word >> 13) & 0xF, slot & 0xF, "slot number")
    expect_equal((word >> 17) & 0xF, result["flips"], "flips")
    expect_equal((word >> 21) & 1, int(result["local_min"]), "local minimum flag")
    expect_equal((word >> 22) & 0x3FF, 0, "reserved bits")
    for layer in range(8):
        field = (word >> (32 + 28 * layer)) & ((1 << 28) - 1)
        for i in range(4):
            level = result["levels"][layer][i & 1]
            code = int(level < 0) if i < 2 else int(abs(level) == 3)
            hard = code ^ int(result["negative"][4 * layer + i])
            expect_equal((field >> i) & 1, hard, f"hard bit {i} of layer {layer}")
            expect_equal((field >> (4 + 6 * i)) & 0x3F, result["magnitude"][4 * layer + i],
                         f"reliability {i} of layer {layer}")


@test
def packing_fields():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 1, 2)
    word = model.pack_vector(result, 32, 11, 13, 19)
    check_word(word, result, 32, 11, 13, 19)
    fields = model.unpack_vector(word)
    expect_equal((fields["index"], fields["symbol"], fields["slot"]), (395, 13, 3), "unpacked position")
    expect_equal(fields["hard"], model.code_bits(result["levels"]) ^ (1 << 4), "hard bits with the inverted sign")


@test
def wrong_packing_is_detected():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 1, 2)
    word = model.pack_vector(result, 1, 2, 3, 4)

    # code bits without the inversion of negative bits
    plain = dict(result, negative=[False] * 32)
    wrong = model.pack_vector(plain, 1, 2, 3, 4)
    expect_failure(lambda: check_word(wrong, result, 1, 2, 3, 4), "hard bits without inversion")

    # reliabilities of b0 and b1 swapped
    swapped = list(result["magnitude"])
    for layer in range(8):
        swapped[4 * layer], swapped[4 * layer + 1] = swapped[4 * layer + 1], swapped[4 * layer]
    wrong = model.pack_vector(dict(result, magnitude=swapped), 1, 2, 3, 4)
    expect_failure(lambda: check_word(wrong, result, 1, 2, 3, 4), "swapped reliabilities")

    # one corrupted bit anywhere in the word
    for bit in (0, 13, 21, 40, 255):
        expect_failure(lambda: check_word(word ^ (1 << bit), result, 1, 2, 3, 4), f"bit {bit} corrupted")


@test
def field_overflow_is_refused():
    G, y_mf = hand_example()
    result = model.search(G, y_mf, HAND_START, 1, 2)
    for bad in (dict(result, flips=9), dict(result, magnitude=[64] + result["magnitude"][1:])):
        try:
            model.pack_vector(bad, 0, 0, 0, 0)
        except OverflowError:
            continue
        raise AssertionError("an overflowing field was packed")
    expect_equal(model.wrap(1 << 23, 24), -(1 << 23), "24-bit wrap")
    expect_equal(model.ssat(-(1 << 20), 16), -32767, "symmetric clip")
    expect_equal(model.sat(-(1 << 20), 16), -32768, "clip")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        name = function.__name__
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
