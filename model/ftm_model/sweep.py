OFFSETS = 25
SEED_TABLE = [(1 << 25) // ((1 << 15) + 128 * i + 64) for i in range(256)]


# SWEEP ORDER

def sweep_order():
    """Offsets (dx, dy) in serpentine order: dx rises on even lines and falls on odd ones."""
    order = []
    for dy in range(OFFSETS):
        columns = range(OFFSETS) if dy % 2 == 0 else range(OFFSETS - 1, -1, -1)
        for dx in columns:
            order.append((dx, dy))
    return order


# CORRELATOR

def correlate(template, window):
    """C, S1 and S2 of every offset, as the correlator gives them: a list of (dx, dy, c, s1, s2)."""
    sums = []
    for dx, dy in sweep_order():
        c = 0
        s1 = 0
        s2 = 0
        for r in range(8):
            row = window[dy + r]
            for col in range(8):
                pixel = row[dx + col]
                c += template[r][col] * pixel
                s1 += pixel
                s2 += pixel * pixel
        sums.append((dx, dy, c, s1, s2))
    return sums


# NORMALIZER

def score(c, s1, s2, e, a):
    """Signed squared NCC in Q1.15 and the flat flag (64 S2 - S1^2 = 0), bit for bit."""
    n = 64 * c - e * s1
    b = 64 * s2 - s1 * s1
    flat = b == 0
    p = n * n
    d = a * b
    if d == 0:
        return 0, flat

    shift = 56 - d.bit_length()
    d_top = (d << shift) >> 40
    p_top = (p << shift) >> 40
    seed = SEED_TABLE[(d_top >> 7) & 255]
    error = (1 << 26) - d_top * seed
    reciprocal = (seed * error) >> 19
    m = (p_top * reciprocal + (1 << 15)) >> 16
    if n >= 0:
        return min(m, 32767), flat
    return -min(m, 32768), flat


def sweep(template, e, a, window):
    """Scores of the 625 offsets in sweep order, as (dx, dy, score, flat)."""
    scored = []
    for dx, dy, c, s1, s2 in correlate(template, window):
        value, flat = score(c, s1, s2, e, a)
        scored.append((dx, dy, value, flat))
    return scored


# PEAK, FIT AND GATE

def rha(n, d):
    """n / d rounded half away from zero, 0 where d is 0."""
    if d == 0:
        return 0
    q = (2 * abs(n) + abs(d)) // (2 * abs(d))
    return q if (n < 0) == (d < 0) else -q


def no_sweep(token, status):
    """Result of a record that had no sweep: predicted position, no score."""
    return {'status': status, 'x': token['x'], 'y': token['y'], 'score': 0, 'dx': 0, 'dy': 0}


def _position(origin, offset, fraction, level):
    value = (((origin + offset) << 4) + 56 + fraction) << level
    return max(0, min(65535, value))


def finish(token, scored):
    """Status and measured position of a swept record, from its token and its scores."""
    if token['lost']:
        return no_sweep(token, 1)

    grid = {}
    peak = None
    for dx, dy, value, flat in scored:
        grid[(dx, dy)] = value
        if peak is None or value > peak[2]:
            peak = (dx, dy, value, flat)
    dx, dy, s0, flat = peak
    result = {'status': 0, 'x': token['x'], 'y': token['y'], 'score': s0, 'dx': dx, 'dy': dy}

    if flat:
        result['status'] = 3
        return result
    if dx in (0, OFFSETS - 1) or dy in (0, OFFSETS - 1):
        result['status'] = 4
        return result
    if s0 < token['min_score']:
        result['status'] = 5
        return result

    # Parabolic fit in Q.4
    s_left = grid[(dx - 1, dy)]
    s_right = grid[(dx + 1, dy)]
    s_up = grid[(dx, dy - 1)]
    s_down = grid[(dx, dy + 1)]
    fx4 = rha(8 * (s_left - s_right), s_left - 2 * s0 + s_right)
    fy4 = rha(8 * (s_up - s_down), s_up - 2 * s0 + s_down)
    level = token['level']
    mx = _position(token['origin_x'], dx, fx4, level)
    my = _position(token['origin_y'], dy, fy4, level)

    # Mahalanobis gate
    xx = token['xx']
    xy = token['xy']
    yy = token['yy']
    ex = mx - token['x']
    ey = my - token['y']
    lhs = yy * ex * ex - 2 * xy * ex * ey + xx * ey * ey
    det = xx * yy - xy * xy
    if 256 * lhs > token['g2'] * det:
        result['status'] = 6
        return result

    result['x'] = mx
    result['y'] = my
    return result
