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
