#!/usr/bin/env python3
# Reference model tests

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsdet_model as model
import gen_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
BUILD = os.path.join(ROOT, "build", "model")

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


# Register map

def check_reset_values(registers):
    expect_equal(registers.read(model.REG_ID), 0xB5DE0410, "ID")
    expect_equal(registers.read(model.REG_SEARCH), 0x38, "SEARCH")
    expect_equal((registers.flip_limit, registers.tenure), (8, 3), "flip limit and tenure")
    expect_equal(registers.read(model.REG_TRACK), 0x10A, "TRACK")
    expect_equal(registers.read(model.REG_BLOCKS), 16, "BLOCKS_IN_USE")
    expect_equal(registers.read(model.REG_STATUS), 0, "STATUS")
    for index in list(model.COUNTERS) + [model.REG_FIFO_PEAK]:
        expect_equal(registers.read(index), 0, f"register {index:02x}")


def check_fifo_peak(registers):
    for level in (10, 97, 30):
        registers.cycle(fifo_level=level)
    expect_equal(registers.read(model.REG_FIFO_PEAK), 97, "peak of 10, 97, 30")

    # bit 0 at 0 leaves the peak, at 1 clears it
    for data in (0x0, 0xFFFFFFFE):
        registers.cycle(write=(model.REG_FIFO_PEAK, data), fifo_level=30)
        expect_equal(registers.read(model.REG_FIFO_PEAK), 97, f"peak after a write of {data:08x}")
    registers.cycle(write=(model.REG_FIFO_PEAK, 0x1), fifo_level=30)
    expect_equal(registers.read(model.REG_FIFO_PEAK), 0, "peak in the cycle after a clear")
    registers.cycle(fifo_level=30)
    expect_equal(registers.read(model.REG_FIFO_PEAK), 30, "level taken again after the clear")

    # a new peak in the cycle of a clear is taken in the next cycle
    registers.cycle(write=(model.REG_FIFO_PEAK, 0xFFFFFFFF), fifo_level=60)
    expect_equal(registers.read(model.REG_FIFO_PEAK), 0, "peak after a clear that met a new peak")
    registers.cycle(fifo_level=60)
    expect_equal(registers.read(model.REG_FIFO_PEAK), 60, "new peak one cycle after the clear")


def check_drop_seen(registers):
    registers.cycle(events=("dropped",))
    expect_equal(registers.read(model.REG_STATUS), 0x8, "STATUS in the cycle after a drop")
    expect_equal(registers.read(model.REG_DROPPED), 0, "DROPPED in the cycle after a drop")
    registers.cycle()
    expect_equal(registers.read(model.REG_DROPPED), 1, "DROPPED two cycles after a drop")

    # bit 3 at 0 leaves DROP_SEEN, at 1 clears it, and bits 2:0 are read-only
    registers.cycle(write=(model.REG_STATUS, 0xFFFFFFF7))
    expect_equal(registers.read(model.REG_STATUS), 0x8, "STATUS after a write with bit 3 at 0")
    registers.cycle(write=(model.REG_STATUS, 0x8))
    expect_equal(registers.read(model.REG_STATUS), 0x0, "STATUS after a clear")
    expect_equal(registers.read(model.REG_STATUS, True, True, True), 0x7, "read-only bits")

    # a drop one cycle ahead of a clear is cleared, one in its cycle stays
    registers.cycle(events=("dropped",))
    registers.cycle(write=(model.REG_STATUS, 0xFFFFFFFF))
    expect_equal(registers.read(model.REG_STATUS), 0x0, "drop one cycle ahead of the clear")
    registers.cycle(write=(model.REG_STATUS, 0x8), events=("dropped",))
    expect_equal(registers.read(model.REG_STATUS), 0x8, "drop in the cycle of the clear")
    registers.cycle()
    expect_equal(registers.read(model.REG_STATUS), 0x8, "DROP_SEEN held")
    expect_equal(registers.read(model.REG_DROPPED), 3, "DROPPED after three drops")

    # the core reset clears it
    registers.reset_core()
    expect_equal(registers.read(model.REG_STATUS), 0x0, "STATUS after a core reset")


def check_register_map(make):
    check_reset_values(make())
    registers = make()
    registers.write(model.REG_SEARCH, 0x3F)
    expect_equal(registers.read(model.REG_SEARCH), 0x38, "SEARCH written 3F")
    registers.write(model.REG_SEARCH, 0xFFFFFFFF)
    expect_equal(registers.read(model.REG_SEARCH), 0x78, "SEARCH written all ones")
    registers.write(model.REG_BLOCKS, 0)
    expect_equal(registers.read(model.REG_BLOCKS), 1, "BLOCKS_IN_USE written 0")
    registers.write(model.REG_BLOCKS, 63)
    expect_equal(registers.read(model.REG_BLOCKS), 16, "BLOCKS_IN_USE written 63")
    registers.reset_core()
    check_reset_values(registers)
    check_fifo_peak(make())
    check_drop_seen(make())


@test
def register_map():
    check_register_map(lambda: model.RegisterMap(4, 16))


class OldTenure(model.RegisterMap):
    def reset_core(self):
        super().reset_core()
        self.tenure = 2


class AnyWriteClearsPeak(model.RegisterMap):
    def cycle(self, write=None, fifo_level=0, events=()):
        if write and write[0] == model.REG_FIFO_PEAK:
            write = (write[0], write[1] | model.PEAK_CLEAR)
        super().cycle(write, fifo_level, events)


class PeakWinsOverClear(model.RegisterMap):
    def cycle(self, write=None, fifo_level=0, events=()):
        super().cycle(write, fifo_level, events)
        self.peak = max(self.peak, fifo_level)


class ClearWinsOverDrop(model.RegisterMap):
    def cycle(self, write=None, fifo_level=0, events=()):
        super().cycle(write, fifo_level, events)
        if write and write[0] == model.REG_STATUS and write[1] & model.DROP_SEEN:
            self.drop_seen = False


class DropSeenKeptByReset(model.RegisterMap):
    def reset_core(self):
        seen = getattr(self, "drop_seen", False)
        super().reset_core()
        self.drop_seen = seen


@test
def wrong_register_maps_are_detected():
    for variant in (OldTenure, AnyWriteClearsPeak, PeakWinsOverClear, ClearWinsOverDrop, DropSeenKeptByReset):
        expect_failure(lambda: check_register_map(lambda: variant(4, 16)), variant.__name__)
    print("  old tenure, any write clearing FIFO_PEAK, a peak or a clear winning, DROP_SEEN through a reset")


# Whole slots

@test
def detection_without_noise():
    # Zero noise and a still channel leave only the rounding of y.
    case = gen_cases.build_case("clean", 1, 2, gen_cases.DEFAULT_SETTINGS, 0, 11, 0.0, 0.0, layer_spread_db=3.0)
    vectors = model.SYMBOLS * model.SUBCARRIERS * 2
    errors = 0
    for _, symbol, n, result in gen_cases.vectors_of(case):
        sent = case["sent"][symbol * model.SUBCARRIERS * 2 + n]
        errors += result["levels"] != sent
    expect_equal(errors, 0, f"vectors of {vectors} detected wrongly")
    shifted = sum(result["levels"] != case["sent"][(symbol * model.SUBCARRIERS * 2 + n + 1) % vectors]
                  for _, symbol, n, result in gen_cases.vectors_of(case))
    if shifted == 0:
        raise AssertionError("the comparison does not see symbols of the wrong subcarrier")


def small_case():
    return gen_cases.build_case("small", 1, 2, gen_cases.DEFAULT_SETTINGS, 14, 2, gen_cases.NOISE_RMS,
                                gen_cases.DRIFT_RATE, layer_spread_db=gen_cases.SPREAD_DB)


def check_order_of_updates(case, block, buffer_1_after):
    """Rebuild one block's channels from its decisions and check every vector."""
    slot = case["slots"][0]
    config = case["config"]
    results = slot["results"]
    W = slot["load"]["filter"][block]
    channels = [slot["load"]["channel"][block]]
    for symbol in range(13):
        first = model.SUBCARRIERS * block + symbol % 6
        second = first + 6
        channels.append(model.tracker_update(
            channels[-1], slot["beams"][symbol][first], results[symbol][first]["levels"],
            slot["beams"][symbol][second], results[symbol][second]["levels"], config["step_shift"], True))
    grams = (model.gram(channels[0]), model.gram(channels[buffer_1_after]))
    for symbol in range(model.SYMBOLS):
        for k in range(model.SUBCARRIERS):
            n = model.SUBCARRIERS * block + k
            y_mf = model.matched_filter(channels[symbol], slot["beams"][symbol][n])
            reference = model.search(grams[symbol >= 7], y_mf, model.mmse_start(W, y_mf),
                                     config["flip_limit"], config["tenure"])
            for key in ("levels", "negative", "magnitude", "flips", "local_min"):
                expect_equal(results[symbol][n][key], reference[key], f"{key} of symbol {symbol} subcarrier {n}")


@test
def order_of_updates():
    case = small_case()
    check_order_of_updates(case, 1, 7)
    expect_failure(lambda: check_order_of_updates(case, 1, 8), "Gram buffer 1 taken one tracker job late")


@test
def tracking_changes_decisions():
    case = small_case()
    untracked = gen_cases.with_settings(case, "small_notrack", track_enable=0)
    hard, words = gen_cases.differences(case, untracked)
    print(f"  one slot of small: {hard} vectors with other hard bits, {words} with other results without tracking")
    if hard == 0:
        raise AssertionError("tracking changes no decision")


# Case files

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != gen_cases.HEADER:
        raise AssertionError(f"{path}: missing header line")
    return lines[1:]


def check_case(directory):
    """Check the line counts, widths and every expected word of one case."""
    meta = [int(value, 16) for value in read_hex(os.path.join(directory, "meta.hex"))]
    expect_equal(len(meta), 8, "meta lines")
    slots, blocks, flip_limit, tenure, step_shift, track_enable, first_slot, total = meta
    vectors = model.SYMBOLS * model.SUBCARRIERS * blocks
    expect_equal(total, slots * vectors, "total vectors")
    slot_lines = read_hex(os.path.join(directory, "slots.hex"))
    expect_equal(len(slot_lines), slots, "slot lines")
    loads = read_hex(os.path.join(directory, "loads.hex"))
    beams = read_hex(os.path.join(directory, "beams.hex"))
    expected = read_hex(os.path.join(directory, "expect.hex"))
    expect_equal(len(loads), slots * (1 + 48 * blocks), "load lines")
    expect_equal(len(beams), slots * vectors, "beam lines")
    expect_equal(len(expected), slots * vectors, "expect lines")
    expect_equal({len(line) for line in loads}, {33}, "load line widths")
    expect_equal({len(line) for line in beams}, {96}, "beam line widths")
    expect_equal({len(line) for line in expected}, {64}, "expect line widths")

    for index, line in enumerate(slot_lines):
        dropped = int(line[0], 16)
        number = int(line[1], 16)
        expect_equal(number, (first_slot + index) % 16, f"slot number of slot {index}")
        header = loads[index * (1 + 48 * blocks)]
        mask = int(header[1:], 16) & ((1 << 64) - 1)
        expect_equal(header[0], "1", "load_first of the header")
        expect_equal((int(header[1:], 16) >> 64) & 0xF, number, "slot number of the load")
        expect_equal(dropped, int(bin(mask).count("1") != 16), f"drop flag of slot {index}")
        for position in range(vectors):
            word = int(expected[index * vectors + position], 16)
            if dropped:
                expect_equal(word, 0, "word of a dropped slot")
                continue
            fields = model.unpack_vector(word)
            symbol, n = divmod(position, model.SUBCARRIERS * blocks)
            expect_equal((fields["symbol"], fields["index"], fields["slot"]), (symbol, n, number),
                         f"position of slot {index} word {position}")
            expect_equal(fields["reserved"], 0, "reserved bits")
            if fields["flips"] > flip_limit:
                raise AssertionError(f"flips {fields['flips']} above the limit {flip_limit}")
    return meta


@test
def committed_cases_are_well_formed():
    for name in gen_cases.CASE_NAMES:
        meta = check_case(os.path.join(CASES, name))
        print(f"  {name}: {meta[0]} slots, {meta[7]} vectors")


def compare_cases(expected_root, actual_root, name):
    """Lines of one case that differ between two trees, as (file, line)."""
    differences = []
    for file_name in sorted(os.listdir(os.path.join(expected_root, name))):
        with open(os.path.join(expected_root, name, file_name)) as handle:
            expected = handle.read().splitlines()
        path = os.path.join(actual_root, name, file_name)
        if not os.path.exists(path):
            differences.append((file_name, "missing"))
            continue
        with open(path) as handle:
            actual = handle.read().splitlines()
        if len(actual) != len(expected):
            differences.append((file_name, f"{len(actual)} lines, expected {len(expected)}"))
        differences += [(file_name, number + 1) for number, (a, b) in enumerate(zip(expected, actual)) if a != b]
    return differences


def regenerate(folder, names):
    import subprocess
    out = os.path.join(BUILD, folder)
    command = [sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--out", out] + list(names)
    completed = subprocess.run(command, capture_output=True, text=True, timeout=300)
    if completed.returncode != 0:
        raise AssertionError(f"generator failed: {completed.stderr.strip()}")
    return out


@test
def cases_regenerate_from_the_model():
    out = regenerate("regenerated", gen_cases.CASE_NAMES)
    for name in gen_cases.CASE_NAMES:
        differences = compare_cases(CASES, out, name)
        if differences:
            raise AssertionError(f"{name} differs from the model at {differences[:5]}")
        print(f"  {name}: same as regenerated")


@test
def corrupted_expectation_is_detected():
    import shutil
    out = os.path.join(BUILD, "corrupted")
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(os.path.join(CASES, "search_l1"), os.path.join(out, "search_l1"))
    path = os.path.join(out, "search_l1", "expect.hex")
    with open(path) as handle:
        lines = handle.read().splitlines()
    line = lines[100]
    lines[100] = line[:40] + format(int(line[40], 16) ^ 2, "x") + line[41:]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    expect_equal(compare_cases(CASES, out, "search_l1"), [("expect.hex", 101)], "differences found")

    # a word of another symbol, and a missing line
    directory = os.path.join(out, "search_l1")
    lines[100] = format(int(lines[100], 16) ^ (1 << 9), "064x")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    expect_failure(lambda: check_case(directory), "a word of another symbol")
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:-1]) + "\n")
    expect_failure(lambda: check_case(directory), "a missing expect line")


def search_notes():
    with open(os.path.join(CASES, "search_t2", "notes.txt")) as handle:
        text = handle.read()
    seed = int(text.split("(seed ")[1].split(",")[0])
    noise_rms = float(text.split("noise rms ")[1].split(",")[0])
    sections = {}
    label = None
    for line in text.splitlines():
        if line and not line.startswith(" ") and line.rstrip()[-1].isdigit() and ": " in line:
            label = line.rsplit(": ", 1)[0]
            sections[label] = []
        elif label and line.startswith("  symbol "):
            symbol, indices = line.strip()[len("symbol "):].split(": ")
            sections[label] += [(int(symbol), int(n)) for n in indices.split()]
    return seed, noise_rms, sections


@test
def tabu_list_finds_lower_minima():
    seed, noise_rms, sections = search_notes()
    chosen = sections["tenure 0 leaves at a local minimum, tenure 2 reports a lower cost"]
    if len(chosen) < 3:
        raise AssertionError(f"only {len(chosen)} vectors listed")
    case = gen_cases.build_case("search_t2", 1, 2, gen_cases.SEARCH_SETTINGS, 0, seed, noise_rms,
                                gen_cases.DRIFT_RATE, layer_spread_db=gen_cases.SEARCH_SPREAD_DB)
    slot = case["slots"][0]
    words = {}
    for name in ("search_t0", "search_t2"):
        words[name] = [int(line, 16) for line in read_hex(os.path.join(CASES, name, "expect.hex"))]
    for symbol, n in chosen:
        G = model.gram(slot["load"]["channel"][n // model.SUBCARRIERS])
        result = slot["results"][symbol][n]
        without = model.search(G, result["y_mf"], result["start"], 8, 0)
        with_tabu = model.search(G, result["y_mf"], result["start"], 8, 2)
        expect_equal(without["exit"], "local_min", f"tenure 0 exit at symbol {symbol} subcarrier {n}")
        if not with_tabu["cost"] < without["cost"]:
            raise AssertionError(f"tenure 2 finds no lower cost at symbol {symbol} subcarrier {n}")
        position = symbol * 2 * model.SUBCARRIERS + n
        expect_equal(model.unpack_vector(words["search_t0"][position])["local_min"], True, "local minimum flag")
        if words["search_t0"][position] == words["search_t2"][position]:
            raise AssertionError(f"same word at both tenures at symbol {symbol} subcarrier {n}")
    print(f"  {len(chosen)} vectors where tenure 2 beats the first local minimum")


@test
def edge_case_reaches_every_reliability_edge():
    case = gen_cases.build_edge_case()
    slot = case["slots"][0]
    d = model.gram(slot["load"]["channel"][0])[0][0][0]
    words = [int(line, 16) for line in read_hex(os.path.join(CASES, "search_edges", "expect.hex"))]
    seen = set()
    for symbol, n, result in ((s, n, r) for _, s, n, r in gen_cases.vectors_of(case)):
        fields = model.unpack_vector(words[symbol * model.SUBCARRIERS + n])
        expect_equal(fields["flips"], 0, f"flips at symbol {symbol} subcarrier {n}")
        for m in range(model.LAYERS):
            for axis in range(2):
                level = result["levels"][m][axis]
                costs = model.bit_costs(level, result["residual"][m][axis], d)
                for bit, delta in enumerate(costs):
                    j = 4 * m + 2 * bit + axis
                    hard = (fields["hard"] >> j) & 1
                    coded = (model.code_bits(result["levels"]) >> j) & 1
                    expect_equal(fields["magnitude"][j], min(63, abs(delta) >> 8), f"reliability of bit {j} at {delta}")
                    expect_equal(hard, coded ^ int(delta < 0), f"hard bit {j} at {delta}")
                    seen.add((j, level, delta))
    missing = []
    for j in range(4 * model.LAYERS):
        for level, bit, delta in gen_cases.edge_targets():
            if bit == (j >> 1) & 1 and (j, level, delta) not in seen:
                missing.append((j, level, delta))
    if missing:
        raise AssertionError(f"{len(missing)} cost differences never reached, first {missing[:3]}")
    print(f"  each bit takes {len(gen_cases.EDGE_SINGLE)} single-step cost differences at every level, "
          f"the sign bit {len(gen_cases.EDGE_DOUBLE)} two-step ones at +-3, with -16384 among them")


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
