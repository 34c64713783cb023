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
