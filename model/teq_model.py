"""Bit-exact reference model of Menkar-TEQ at one or two lanes.

Integer arithmetic only. Block formation, set selection and the edge
neighbours follow the input timing; everything else is cycle-independent.
"""

import bisect

BLOCK_CYCLES = 256
SLOT_HOLD_CYCLES = 896
LLR_MAX = (1 << 25) - 1
RECIP_MAX = (1 << 14) - 1

# Folded-frame trigonometry, 12 fraction bits
COS45 = 2896
COS15 = 3956
SIN15 = 1060
COS22 = 3784
SIN22 = 1567
TAN15 = 1098
TAN22 = 1697

# Bit labels by ring and angle in steps of 7.5 degrees (DVB-S2 figures)
LABELS_16APSK = {
    'A': {6: 12, 18: 14, 30: 15, 42: 13},
    'B': {2: 4, 6: 0, 10: 8, 14: 10, 18: 2, 22: 6,
          26: 7, 30: 3, 34: 11, 38: 9, 42: 1, 46: 5},
}
LABELS_32APSK = {
    'A': {6: 17, 18: 21, 30: 23, 42: 19},
    'B': {2: 16, 6: 0, 10: 1, 14: 5, 18: 4, 22: 20,
          26: 22, 30: 6, 34: 7, 38: 3, 42: 2, 46: 18},
    'C': {0: 24, 3: 8, 6: 25, 9: 9, 12: 13, 15: 29, 18: 12, 21: 28,
          24: 30, 27: 14, 30: 31, 33: 15, 36: 11, 39: 27, 42: 10, 45: 26},
}


def rnd(value, shift):
    """Shift right by `shift`, rounding to nearest with ties away from zero."""
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


def sat(value, width):
    """Saturate to a signed two's-complement word of `width` bits."""
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def fold_product(radius, constant):
    return (radius * constant + 2048) >> 12


def point_table(coef_set):
    """Folded-frame coordinates of every candidate, from the ring radii."""
    r1 = coef_set['radius'][0]
    r2 = coef_set['radius'][1]
    r3 = coef_set['radius'][2]
    a45 = fold_product(r1, COS45)
    b_c15 = fold_product(r2, COS15)
    b_s15 = fold_product(r2, SIN15)
    b_c45 = fold_product(r2, COS45)
    c_c22 = fold_product(r3, COS22)
    c_s22 = fold_product(r3, SIN22)
    c_c45 = fold_product(r3, COS45)
    return {
        # (ring, angle in 7.5-degree steps, x, y)
        'A+45': ('A', 6, a45, a45),
        'A-45': ('A', -6, a45, -a45),
        'B-15': ('B', -2, b_c15, -b_s15),
        'B+15': ('B', 2, b_c15, b_s15),
        'B+45': ('B', 6, b_c45, b_c45),
        'C0': ('C', 0, r3, 0),
        'C+22': ('C', 3, c_c22, c_s22),
        'C+45': ('C', 6, c_c45, c_c45),
        'r2_squared': r2 * r2,
    }


def demap(sample_i, sample_q, coef_set, table=None):
    """Max-log demapper over the four nearest points by ring and sector.

    Returns the per-bit distance differences (index 0 is the label's first
    bit), the nearest point in the sample frame and its squared distance.
    """
    if table is None:
        table = point_table(coef_set)
    mod32 = coef_set['mod'] == 1
    bits = 5 if mod32 else 4

    mag_i = abs(sample_i)
    mag_q = abs(sample_q)
    swap = mag_q > mag_i
    u = mag_q if swap else mag_i
    v = mag_i if swap else mag_q

    low_b = v * 4096 < u * TAN15
    low_c = v * 4096 < u * TAN22
    upper = mod32 and (u * u + v * v >= table['r2_squared'])

    ring_a = ['A+45', 'A-45']
    ring_b = ['B-15', 'B+15'] if low_b else ['B+15', 'B+45']
    ring_c = ['C0', 'C+22'] if low_c else ['C+22', 'C+45']
    if upper:
        names = ring_b + ring_c
    else:
        names = ring_a + ring_b

    labels = LABELS_32APSK if mod32 else LABELS_16APSK
    distances = []
    points = []
    codes = []
    for name in names:
        ring, angle, x, y = table[name]
        distances.append((u - x) ** 2 + (v - y) ** 2)
        unfolded = 12 - angle if swap else angle
        unfolded = 24 - unfolded if sample_i < 0 else unfolded
        unfolded = -unfolded if sample_q < 0 else unfolded
        codes.append(labels[ring][unfolded % 48])
        px, py = (y, x) if swap else (x, y)
        px = -px if sample_i < 0 else px
        py = -py if sample_q < 0 else py
        points.append((px, py))

    nearest = 0
    for j in range(1, 4):
        if distances[j] < distances[nearest]:
            nearest = j

    llrs = []
    for k in range(5):
        if k >= bits:
            llrs.append(0)
            continue
        shift = bits - 1 - k
        best = [None, None]
        for j in range(4):
            bit = (codes[j] >> shift) & 1
            if best[bit] is None or distances[j] < best[bit]:
                best[bit] = distances[j]
        if best[1] is None:
            llrs.append(LLR_MAX)
        elif best[0] is None:
            llrs.append(-LLR_MAX)
        else:
            llrs.append(best[1] - best[0])
    return llrs, points[nearest], distances[nearest]


def soft_map(llrs, point, coef_set):
    """Nearest point weighted by the weakest bit, in 8-bit soft units."""
    bits = 5 if coef_set['mod'] == 1 else 4
    weakest = min(abs(llrs[k]) for k in range(bits))
    weight = min(weakest >> 10, 255)
    soft_i = sat(rnd(point[0] * weight, 12), 8)
    soft_q = sat(rnd(point[1] * weight, 12), 8)
    return soft_i, soft_q


def cubic(symbol):
    """|x|^2 x of a soft symbol, rounded to 12 bits."""
    power = symbol[0] * symbol[0] + symbol[1] * symbol[1]
    return (sat(rnd(power * symbol[0], 11), 12),
            sat(rnd(power * symbol[1], 11), 12))


def regenerate(window, coef_set):
    """Volterra estimate of the distortion on the centre symbol.

    window is (previous, centre, next) soft symbols; the result is in
    sample units. Complex products are exact, so three or four real
    multiplications give the same sum.
    """
    acc_i = 0
    acc_q = 0
    for m in range(3):
        x_i, x_q = window[m]
        h_i, h_q = coef_set['lin'][m]
        acc_i += h_i * x_i - h_q * x_q
        acc_q += h_i * x_q + h_q * x_i
        c_i, c_q = cubic(window[m])
        g_i, g_q = coef_set['cub'][m]
        acc_i += g_i * c_i - g_q * c_q
        acc_q += g_i * c_q + g_q * c_i
    return rnd(acc_i, 6), rnd(acc_q, 6)


def cancel(sample, estimate):
    return sat(sample[0] - estimate[0], 12), sat(sample[1] - estimate[1], 12)


def reciprocal(symbols, error_sum):
    """Noise reciprocal: symbols * 2^28 / sum of decision errors, 14 bits."""
    if error_sum == 0:
        return RECIP_MAX
    return min((symbols << 28) // error_sum, RECIP_MAX)


def recip_saturated(symbols, error_sum):
    """The status bit: the quotient was clamped, or the error sum was 0."""
    return error_sum == 0 or (symbols << 28) // error_sum > RECIP_MAX


def scale(llr, recip):
    reduced = sat(rnd(llr, 10), 14)
    return sat(rnd(reduced * recip, 17), 6)


def pack_lane(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0x3F) << (6 * k)
    return word


def pack_input(samples):
    """in_data of one cycle: {Q, I} per lane, lane 0 low."""
    word = 0
    for lane, (sample_i, sample_q) in enumerate(samples):
        word |= ((sample_q & 0xFFF) << 12 | (sample_i & 0xFFF)) << (24 * lane)
    return word


def lane_field(word, lane):
    """The five signed LLRs of one lane of an output word."""
    values = []
    for k in range(5):
        value = (word >> (30 * lane + 6 * k)) & 0x3F
        values.append(value - 64 if value & 0x20 else value)
    return values


def process_block(pairs, coef_set, previous, following, lanes=2):
    """Both passes over one block.

    pairs: per cycle with in_valid, a tuple of one sample per lane, earlier
    symbol first. previous: soft symbol before the block's first symbol.
    following: soft symbol after its last symbol. Returns (LLR words, last
    soft symbol, first soft symbol, reciprocal, error sum).
    """
    if any(len(pair) != lanes for pair in pairs):
        raise ValueError('a cycle does not hold %d samples' % lanes)
    table = point_table(coef_set)
    symbols = [s for pair in pairs for s in pair]

    soft = []
    error_sum = 0
    for sample in symbols:
        llrs, point, error = demap(sample[0], sample[1], coef_set, table)
        soft.append(soft_map(llrs, point, coef_set))
        error_sum += error
    recip = reciprocal(len(symbols), error_sum)

    scaled = []
    for index, sample in enumerate(symbols):
        before = soft[index - 1] if index > 0 else previous
        after = soft[index + 1] if index + 1 < len(soft) else following
        estimate = regenerate((before, soft[index], after), coef_set)
        clean = cancel(sample, estimate)
        llrs, _, _ = demap(clean[0], clean[1], coef_set, table)
        scaled.append([scale(llr, recip) for llr in llrs])

    words = []
    for pair in range(len(pairs)):
        word = 0
        for lane in range(lanes):
            word |= pack_lane(scaled[lanes * pair + lane]) << (30 * lane)
        words.append(word)
    return words, soft[-1], soft[0], recip, error_sum


def form_blocks(valid, data):
    """Time-closed blocks: (opening cycle, [(cycle, pair)]) in order."""
    blocks = []
    cycle = 0
    total = len(valid)
    while cycle < total:
        if not valid[cycle]:
            cycle += 1
            continue
        opening = cycle
        members = []
        for t in range(opening, min(opening + BLOCK_CYCLES, total)):
            if valid[t]:
                members.append((t, data[t]))
        blocks.append((opening, members))
        cycle = opening + BLOCK_CYCLES
    return blocks


def assign_sets(openings, commits, initial=None):
    """Coefficient set of each block under the commit rule.

    commits: list of (cycle at which the clk side has the request, set),
    in order. A commit applies at the first block opening after it at which
    the other slot is free, or at once when no block is open and both slots
    are free. A block opening in cycle t keeps its slot busy up to and
    including cycle t + SLOT_HOLD_CYCLES.
    """
    zero = {'mod': 0, 'radius': [0, 0, 0], 'lin': [(0, 0)] * 3,
            'cub': [(0, 0)] * 3}
    slots = [initial or zero, zero]
    last_open = [None, None]
    current = 0
    pending = list(commits)
    sets = []
    applied = []

    def free(slot, t):
        return last_open[slot] is None or t - last_open[slot] > SLOT_HOLD_CYCLES

    def idle(t):
        latest = bisect.bisect_right(openings, t)
        if latest > 0 and openings[latest - 1] + BLOCK_CYCLES > t:
            return False
        return free(0, t) and free(1, t)

    for opening in openings:
        while pending and pending[0][0] < opening:
            seen, new_set = pending[0]
            times = [seen]
            for slot in (0, 1):
                if last_open[slot] is not None:
                    times.append(last_open[slot] + SLOT_HOLD_CYCLES + 1)
            first = bisect.bisect_left(openings, seen - BLOCK_CYCLES + 1)
            last = bisect.bisect_left(openings, opening)
            for earlier in openings[first:last]:
                times.append(earlier + BLOCK_CYCLES)
            at_once = None
            for t in sorted(set(times)):
                if seen <= t < opening and idle(t):
                    at_once = t
                    break
            if at_once is None:
                break
            current = 1 - current
            slots[current] = new_set
            applied.append(at_once)
            pending.pop(0)
        if pending and pending[0][0] < opening and free(1 - current, opening):
            current = 1 - current
            slots[current] = pending[0][1]
            applied.append(opening)
            pending.pop(0)
        last_open[current] = opening
        sets.append((current, slots[current]))
    return sets, applied


def run(valid, data, commits=(), initial=None, lanes=2):
    """Expected LLR stream of a whole trace.

    valid[t], data[t]: the sample port in clk cycles counted from the first
    cycle in which the port accepts; data[t] holds one (i, q) per lane, as
    ((i0, q0), (i1, q1)) at two lanes and ((i, q),) at one. Returns one
    record per block with its opening, tag, entry cycles, reciprocal and
    LLR words.
    """
    if lanes not in (1, 2):
        raise ValueError('the core has one or two lanes, not %r' % lanes)
    blocks = form_blocks(valid, data)
    openings = [opening for opening, _ in blocks]
    sets, _ = assign_sets(openings, list(commits), initial)

    # Pass 1 of block n+1 gives the symbol after block n's last symbol
    firsts = []
    for index, (opening, members) in enumerate(blocks):
        coef_set = sets[index][1]
        sample = members[0][1][0]
        llrs, point, _ = demap(sample[0], sample[1], coef_set)
        firsts.append(soft_map(llrs, point, coef_set))

    previous = (0, 0)
    results = []
    for index, (opening, members) in enumerate(blocks):
        pairs = [pair for _, pair in members]
        tag, coef_set = sets[index]
        following = (0, 0)
        following_used = False
        if index + 1 < len(blocks):
            gap = openings[index + 1] - (opening + BLOCK_CYCLES)
            if gap <= len(pairs):
                following = firsts[index + 1]
                following_used = True
        words, last, _, recip, error_sum = process_block(
            pairs, coef_set, previous, following, lanes)
        previous = last
        results.append({
            'opening': opening,
            'tag': tag,
            'parity': index & 1,
            'entries': [cycle for cycle, _ in members],
            'recip': recip,
            'error_sum': error_sum,
            'symbols': len(pairs) * lanes,
            'words': words,
            'following_used': following_used,
        })
    return results
