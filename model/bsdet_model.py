# Detector slice reference model

LAYERS = 8
BEAMS = 16
COMPONENTS = 2 * LAYERS
SUBCARRIERS = 12
SYMBOLS = 14
TRACKED_SYMBOLS = 13

UP = 0
DOWN = 1

F_BITS = 24
COST_BITS = 25
TWO_STEP_BITS = 27
TOTAL_COST_BITS = 28


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def ssat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check_width(value, bits, what):
    if not fits(value, bits):
        raise OverflowError(f"{what} {value} exceeds {bits} bits")
    return value


# Symbol codes

def code_bits(levels):
    word = 0
    for layer, (level_i, level_q) in enumerate(levels):
        if level_i < 0:
            word |= 1 << (4 * layer)
        if level_q < 0:
            word |= 1 << (4 * layer + 1)
        if abs(level_i) == 3:
            word |= 1 << (4 * layer + 2)
        if abs(level_q) == 3:
            word |= 1 << (4 * layer + 3)
    return word


def levels_from_code(word):
    levels = []
    for layer in range(LAYERS):
        pair = []
        for axis in range(2):
            negative = (word >> (4 * layer + axis)) & 1
            outer = (word >> (4 * layer + 2 + axis)) & 1
            level = 3 if outer else 1
            pair.append(-level if negative else level)
        levels.append(tuple(pair))
    return levels


# Search engine

def gram_column(G, component):
    """Column of component 2m + a: G(:, m) for I, j G(:, m) for Q."""
    layer, axis = component >> 1, component & 1
    if axis == 0:
        return [G[i][layer] for i in range(LAYERS)]
    return [(-G[i][layer][1], G[i][layer][0]) for i in range(LAYERS)]


def add_column(f_re, f_im, column, scale):
    for i in range(LAYERS):
        f_re[i] = wrap(f_re[i] + scale * column[i][0], F_BITS)
        f_im[i] = wrap(f_im[i] + scale * column[i][1], F_BITS)


def bit_costs(level, s, d):
    """Cost differences of the sign and the magnitude bit of one component."""
    up = s + d
    down = -s + d
    if level == 1:
        return down, up
    if level == -1:
        return up, down
    if level == 3:
        return check_width(-2 * s + 4 * d, TWO_STEP_BITS, "two-step cost"), down
    return check_width(2 * s + 4 * d, TWO_STEP_BITS, "two-step cost"), up


def search(G, y_mf, x0, flip_limit, tenure):
    """Search one vector from the start point x0.

    Bit j = 4 l + i of negative and magnitude is b_i of layer l. Each trace
    entry is one evaluation: t, levels, the accumulated cost, costs[2 k + d]
    for component k = 2 m + a and direction d (0 up, 1 down, edge moves
    included as plain single-step costs), the tabu counters in the same
    order, and either taken = (k, d, cost) or exit.
    """
    columns = [gram_column(G, k) for k in range(COMPONENTS)]
    diagonal = [G[m][m][0] for m in range(LAYERS)]
    levels = [x0[k >> 1][k & 1] for k in range(COMPONENTS)]

    # initialization turns
    f_re = [wrap(-y_mf[i][0], F_BITS) for i in range(LAYERS)]
    f_im = [wrap(-y_mf[i][1], F_BITS) for i in range(LAYERS)]
    for k in range(COMPONENTS):
        add_column(f_re, f_im, columns[k], levels[k])

    tabu = [0] * (2 * COMPONENTS)
    t = 0
    cost = 0
    best = None
    trace = []
    while True:
        # move costs and candidates
        costs = []
        candidates = []
        local_min = True
        for k in range(COMPONENTS):
            m = k >> 1
            s = f_im[m] if k & 1 else f_re[m]
            d = diagonal[m]
            up = check_width(s + d, COST_BITS, "candidate cost")
            down = check_width(-s + d, COST_BITS, "candidate cost")
            costs += [up, down]
            valid = (levels[k] < 3, levels[k] > -3)
            if (valid[UP] and up < 0) or (valid[DOWN] and down < 0):
                local_min = False
            order = (DOWN, UP) if s > 0 else (UP, DOWN)
            for direction in order:
                if valid[direction] and tabu[2 * k + direction] == 0:
                    candidates.append((costs[2 * k + direction], k, direction))
                    break

        # best vector and its reliabilities
        new_best = t == 0 or cost < best["cost"]
        previous_best = best["cost"] if best else None
        if new_best:
            negative = [False] * 32
            magnitude = [0] * 32
            for k in range(COMPONENTS):
                m, axis = k >> 1, k & 1
                s = f_im[m] if axis else f_re[m]
                for bit, delta in zip((axis, 2 + axis), bit_costs(levels[k], s, diagonal[m])):
                    j = 4 * m + bit
                    negative[j] = delta < 0
                    magnitude[j] = min(63, abs(delta) >> 8)
            best = {
                "levels": [(levels[2 * m], levels[2 * m + 1]) for m in range(LAYERS)],
                "cost": cost,
                "negative": negative,
                "magnitude": magnitude,
                "residual": list(zip(f_re, f_im)),
            }

        # exit test, first reason that applies
        reason = None
        if local_min and (t == 0 or cost >= previous_best):
            reason = "local_min"
        elif t == flip_limit:
            reason = "flip_limit"
        elif not candidates:
            reason = "no_candidate"

        entry = {
            "t": t,
            "levels": [(levels[2 * m], levels[2 * m + 1]) for m in range(LAYERS)],
            "cost": cost,
            "costs": costs,
            "tabu": list(tabu),
            "new_best": new_best,
            "local_min": local_min,
        }
        trace.append(entry)
        if reason:
            entry["exit"] = reason
            break

        # accept the lowest candidate, ties to the lowest index
        move_cost, k, direction = min(candidates)
        entry["taken"] = (k, direction, move_cost)
        levels[k] += 2 if direction == UP else -2
        cost = check_width(cost + move_cost, TOTAL_COST_BITS, "accumulated cost")
        tabu = [count - 1 if count else 0 for count in tabu]
        tabu[2 * k + (DOWN if direction == UP else UP)] = tenure

        # flip turn
        add_column(f_re, f_im, columns[k], 2 if direction == UP else -2)
        t += 1

    return {
        "levels": best["levels"],
        "negative": best["negative"],
        "magnitude": best["magnitude"],
        "flips": t,
        "local_min": reason == "local_min",
        "exit": reason,
        "cost": best["cost"],
        "residual": best["residual"],
        "trace": trace,
    }


# MAC array

def matched_filter(H, y):
    y_mf = []
    for layer in range(LAYERS):
        acc_re = 0
        acc_im = 0
        for r in range(BEAMS):
            h_re, h_im = H[r][layer]
            y_re, y_im = y[r]
            acc_re += h_re * y_re + h_im * y_im
            acc_im += h_re * y_im - h_im * y_re
        y_mf.append((sat(acc_re >> 10, 22), sat(acc_im >> 10, 22)))
    return y_mf


def nearest_level(value):
    threshold = 1 << 27
    if value >= threshold:
        return 3
    if value >= 0:
        return 1
    if value >= -threshold:
        return -1
    return -3


def mmse_start(W, y_mf):
    x0 = []
    for i in range(LAYERS):
        acc_re = 0
        acc_im = 0
        for j in range(LAYERS):
            w_re, w_im = W[i][j]
            v_re, v_im = y_mf[j]
            acc_re += w_re * v_re - w_im * v_im
            acc_im += w_re * v_im + w_im * v_re
        x0.append((nearest_level(acc_re), nearest_level(acc_im)))
    return x0


def gram(H):
    G = [[None] * LAYERS for _ in range(LAYERS)]
    for i in range(LAYERS):
        for j in range(i, LAYERS):
            acc_re = 0
            acc_im = 0
            for r in range(BEAMS):
                a_re, a_im = H[r][i]
                b_re, b_im = H[r][j]
                acc_re += a_re * b_re + a_im * b_im
                acc_im += a_re * b_im - a_im * b_re
            G[i][j] = (ssat(acc_re >> 18, 16), ssat(acc_im >> 18, 16))
            G[j][i] = (G[i][j][0], -G[i][j][1])
    return G


# Channel tracker

def track_row(row, y, x, step_shift):
    p_re = 0
    p_im = 0
    for (h_re, h_im), (x_re, x_im) in zip(row, x):
        p_re += h_re * x_re - h_im * x_im
        p_im += h_re * x_im + h_im * x_re
    e_re = y[0] - (p_re >> 8)
    e_im = y[1] - (p_im >> 8)
    updated = []
    for (h_re, h_im), (x_re, x_im) in zip(row, x):
        u_re = e_re * x_re + e_im * x_im
        u_im = e_im * x_re - e_re * x_im
        updated.append((sat(h_re + ((u_re << 8) >> step_shift), 16),
                        sat(h_im + ((u_im << 8) >> step_shift), 16)))
    return updated


def tracker_update(H_block, y1, x1, y2, x2, step_shift, enable):
    if not enable:
        return [list(row) for row in H_block]
    updated = []
    for r in range(BEAMS):
        row = track_row(H_block[r], y1[r], x1, step_shift)
        updated.append(track_row(row, y2[r], x2, step_shift))
    return updated


# Output stream

def hard_bits(result):
    word = code_bits(result["levels"])
    for j in range(4 * LAYERS):
        if result["negative"][j]:
            word ^= 1 << j
    return word


def pack_vector(result, block, subc, symbol, slot):
    flips = result["flips"]
    if not 0 <= flips <= 8:
        raise OverflowError(f"flips {flips} outside 0 to 8")
    word = SUBCARRIERS * block + subc
    word |= symbol << 9
    word |= (slot & 0xF) << 13
    word |= flips << 17
    word |= int(result["local_min"]) << 21
    hard = hard_bits(result)
    for layer in range(LAYERS):
        field = (hard >> (4 * layer)) & 0xF
        for i in range(4):
            magnitude = result["magnitude"][4 * layer + i]
            if not 0 <= magnitude <= 63:
                raise OverflowError(f"reliability {magnitude} outside 6 bits")
            field |= magnitude << (4 + 6 * i)
        word |= field << (32 + 28 * layer)
    return word


def unpack_vector(word):
    fields = {
        "index": word & 0x1FF,
        "symbol": (word >> 9) & 0xF,
        "slot": (word >> 13) & 0xF,
        "flips": (word >> 17) & 0xF,
        "local_min": bool((word >> 21) & 1),
        "reserved": (word >> 22) & 0x3FF,
        "hard": 0,
        "magnitude": [],
    }
    for layer in range(LAYERS):
        field = (word >> (32 + 28 * layer)) & ((1 << 28) - 1)
        fields["hard"] |= (field & 0xF) << (4 * layer)
        fields["magnitude"] += [(field >> (4 + 6 * i)) & 0x3F for i in range(4)]
    return fields


# Whole slot

def detect_slot(load, beams, config):
    """Search results of a slot that runs, as results[symbol][12 b + k].

    load["channel"][b] is block b's 16x8 channel H[r][l] and load["filter"][b]
    its 8x8 filter W[i][j], both as (re, im) pairs, and load["slot"] is the
    slot number. beams[symbol][12 b + k] holds the 16 selected beams of a
    subcarrier. config has blocks, flip_limit, tenure, step_shift and
    track_enable.
    """
    blocks = config["blocks"]
    results = [[None] * (SUBCARRIERS * blocks) for _ in range(SYMBOLS)]
    for block in range(blocks):
        H = [list(row) for row in load["channel"][block]]
        W = load["filter"][block]
        grams = [gram(H), None]
        for symbol in range(SYMBOLS):
            if symbol == 7:
                grams[1] = gram(H)
            G = grams[symbol // 7]
            for subc in range(SUBCARRIERS):
                n = SUBCARRIERS * block + subc
                y = beams[symbol][n]
                y_mf = matched_filter(H, y)
                x0 = mmse_start(W, y_mf)
                result = search(G, y_mf, x0, config["flip_limit"], config["tenure"])
                result["y_mf"] = y_mf
                result["start"] = x0
                results[symbol][n] = result

            # update the channel from the two tracked subcarriers
            if symbol < TRACKED_SYMBOLS:
                k1 = symbol % 6
                k2 = k1 + 6
                first = results[symbol][SUBCARRIERS * block + k1]
                second = results[symbol][SUBCARRIERS * block + k2]
                H = tracker_update(H, beams[symbol][SUBCARRIERS * block + k1], first["levels"],
                                   beams[symbol][SUBCARRIERS * block + k2], second["levels"],
                                   config["step_shift"], config["track_enable"])
    return results


def run_slot(load, beams, config):
    """Output words of a slot that runs, in stream order."""
    results = detect_slot(load, beams, config)
    words = []
    for symbol in range(SYMBOLS):
        for n, result in enumerate(results[symbol]):
            words.append(pack_vector(result, n // SUBCARRIERS, n % SUBCARRIERS, symbol, load["slot"]))
    return words


# Register map

REG_ID = 0x00
REG_SEARCH = 0x01
REG_TRACK = 0x02
REG_BLOCKS = 0x03
REG_STATUS = 0x04
REG_VECTORS = 0x08
REG_SLOTS = 0x09
REG_DROPPED = 0x0A
REG_ABORTED = 0x0B
REG_BAD_PACKETS = 0x0C
REG_BAD_MASKS = 0x0D
REG_BAD_LOADS = 0x0E
REG_FRAMING = 0x0F
REG_LANE_STALLS = 0x10
REG_FIFO_PEAK = 0x11
REG_FLIPS = 0x12

COUNTERS = {
    REG_VECTORS: "vector", REG_SLOTS: "slot", REG_DROPPED: "dropped", REG_ABORTED: "aborted",
    REG_BAD_PACKETS: "bad_packet", REG_BAD_MASKS: "bad_mask", REG_BAD_LOADS: "bad_load",
    REG_FRAMING: "framing", REG_LANE_STALLS: "lane_stall", REG_FLIPS: "flip",
}

SEARCH_RESET = 0x38
TRACK_RESET = 0x10A
DROP_SEEN = 1 << 3
PEAK_CLEAR = 1 << 0


def id_value(lanes, blocks):
    return 0xB5DE0000 | (lanes & 0xFF) << 8 | (blocks & 0xFF)


class RegisterMap:
    """Core-domain registers.

    One call of cycle() is one core cycle, with the write that the core
    performs in it. read() returns what a read performed in the following
    cycle sees. Events of a cycle show from the next cycle, except in
    DROPPED, which shows a drop one cycle after DROP_SEEN does.
    """

    def __init__(self, lanes, blocks):
        self.lanes = lanes
        self.blocks = blocks
        self.reset_core()

    def reset_core(self):
        self.flip_limit = SEARCH_RESET & 0xF
        self.tenure = (SEARCH_RESET >> 4) & 0x7
        self.step_shift = TRACK_RESET & 0xF
        self.track_enable = (TRACK_RESET >> 8) & 1
        self.blocks_in_use = self.blocks
        self.counts = {index: 0 for index in COUNTERS}
        self.peak = 0
        self.drop_seen = False
        self.drop_pending = False

    def read(self, index, running=False, load_pending=False, stream_reset=False):
        if index == REG_ID:
            return id_value(self.lanes, self.blocks)
        if index == REG_SEARCH:
            return self.tenure << 4 | self.flip_limit
        if index == REG_TRACK:
            return self.track_enable << 8 | self.step_shift
        if index == REG_BLOCKS:
            return self.blocks_in_use
        if index == REG_STATUS:
            return (int(self.drop_seen) << 3 | int(stream_reset) << 2 | int(load_pending) << 1
                    | int(running))
        if index in self.counts:
            return self.counts[index]
        if index == REG_FIFO_PEAK:
            return self.peak
        return 0

    def write(self, index, data):
        """Configuration fields of a write; the clears are taken by cycle()."""
        if index == REG_SEARCH:
            self.flip_limit = min(data & 0xF, 8)
            self.tenure = (data >> 4) & 0x7
        elif index == REG_TRACK:
            self.step_shift = data & 0xF
            self.track_enable = (data >> 8) & 1
        elif index == REG_BLOCKS:
            self.blocks_in_use = max(1, min(data & 0x3F, self.blocks))

    def cycle(self, write=None, fifo_level=0, events=()):
        """Advance one core cycle with the write performed in it, if any."""
        index, data = write if write else (None, 0)
        if write:
            self.write(index, data)

        # FIFO_PEAK: a clear wins over a new peak
        if index == REG_FIFO_PEAK and data & PEAK_CLEAR:
            self.peak = 0
        else:
            self.peak = max(self.peak, fifo_level)

        # DROP_SEEN: a drop wins over a clear
        dropped = "dropped" in events
        clear = index == REG_STATUS and bool(data & DROP_SEEN)
        self.drop_seen = dropped or (self.drop_seen and not clear)

        # counters, DROPPED one cycle behind DROP_SEEN
        for register, name in COUNTERS.items():
            if register == REG_DROPPED:
                continue
            if name in events:
                self.counts[register] = (self.counts[register] + 1) & 0xFFFFFFFF
        if self.drop_pending:
            self.counts[REG_DROPPED] = (self.counts[REG_DROPPED] + 1) & 0xFFFFFFFF
        self.drop_pending = dropped
