CAMERAS = 6

# Q2.30 one, Q16.32 one, Q2.14 one
ONE30 = 1 << 30
ONE32 = 1 << 32
ONE14 = 1 << 14

IDENTITY_H = (ONE32, 0, 0, 0, ONE32, 0, 0, 0, ONE32)

# Reset settings: g2 = 9.0 in Q8.8, no process noise, minimum score 0
RESET_G2 = 9 << 8
RESET_NOISE = 0
RESET_MIN_SCORE = 0

# Reset image size, level-0 pixels: the whole position range
RESET_WIDTH = 4096
RESET_HEIGHT = 4096
SIZE_MASK = (1 << 13) - 1

# Smallest w the predictor divides by, in units of 2^-36
W_FLOOR = 1 << 24

JACOBIAN_MAX = (1 << 17) - 1
JACOBIAN_MIN = -(1 << 17)


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rha(numerator, denominator):
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return quotient if numerator >= 0 else -quotient


def clamp(value, low, high):
    return max(low, min(high, value))


def sat(value, bits):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def camera_taken(camera):
    return min(camera, CAMERAS - 1)


# ROTATION UNIT

class Camera:
    def __init__(self):
        self.fx = 256 << 16
        self.fy = 256 << 16
        self.cx = 0
        self.cy = 0
        self.ifx = 1 << 24
        self.ify = 1 << 24
        self.e = [[ONE14, 0, 0], [0, ONE14, 0], [0, 0, ONE14]]


class Bank:
    def __init__(self):
        self.h = [list(IDENTITY_H) for _ in range(CAMERAS)]
        self.roll = [(ONE14, 0) for _ in range(CAMERAS)]
        self.g2 = RESET_G2
        self.noise = RESET_NOISE
        self.min_score = RESET_MIN_SCORE
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT


class Rotation:
    def __init__(self):
        self.q = [ONE30, 0, 0, 0]
        self.cameras = [Camera() for _ in range(CAMERAS)]
        self.g2 = RESET_G2
        self.noise = RESET_NOISE
        self.min_score = RESET_MIN_SCORE
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.banks = [Bank(), Bank()]

    def config(self, addr, value):
        low = value & 0xFFFFFFFF
        high = (value >> 32) & 0xFFFFFFFF
        if addr == 0x80:
            self.g2 = value & 0xFFFF
        elif addr == 0x81:
            self.noise = value & 0xFFFFFF
        elif addr == 0x82:
            self.min_score = signed(value, 16)
        elif addr == 0x83:
            self.width = value & SIZE_MASK
            self.height = (value >> 16) & SIZE_MASK
        elif addr < 16 * CAMERAS and addr % 16 < 6:
            camera = self.cameras[addr // 16]
            register = addr % 16
            if register == 0:
                camera.fx, camera.fy = low, high
            elif register == 1:
                camera.cx, camera.cy = low, high
            elif register == 2:
                camera.ifx, camera.ify = low, high
            else:
                camera.e[register - 3] = [signed(value >> (16 * k), 16)
                                          for k in range(3)]

    def gyro(self, rate_x, rate_y, rate_z, interval):
        interval &= 0xFFFF
        tx = signed(rate_x, 16) * interval
        ty = signed(rate_y, 16) * interval
        tz = signed(rate_z, 16) * interval
        w, x, y, z = self.q

        # First-order step, 2^33 takes the half of q (x) (0, theta)
        step = [
            sat(rnd((w << 33) - x * tx - y * ty - z * tz, 33), 32),
            sat(rnd((x << 33) + w * tx + y * tz - z * ty, 33), 32),
            sat(rnd((y << 33) + w * ty + z * tx - x * tz, 33), 32),
            sat(rnd((z << 33) + w * tz + x * ty - y * tx, 33), 32),
        ]

        factor = renorm_factor(sum(c * c for c in step))
        self.q = [sat(rnd(c * factor, 30), 32) for c in step]

    def frame(self, bank):
        rotation = rotation_matrix(self.q)
        target = self.banks[bank & 1]
        for index, camera in enumerate(self.cameras):
            rc = camera_rotation(camera.e, rotation)
            target.h[index] = homography(camera, rc)
            target.roll[index] = roll(rc[0][0], rc[1][0])
        target.g2 = self.g2
        target.noise = self.noise
        target.min_score = self.min_score
        target.width = self.width
        target.height = self.height
        self.q = [ONE30, 0, 0, 0]


def renorm_factor(norm):
    # 1.5 - 0.5 |v|^2 in Q2.30 from |v|^2 in Q4.60
    return rnd((3 << 60) - norm, 31)


def rotation_matrix(q):
    w, x, y, z = q
    one = 1 << 59
    return [
        [sat(rnd(one - y * y - z * z, 29), 32),
         sat(rnd(x * y - w * z, 29), 32),
         sat(rnd(x * z + w * y, 29), 32)],
        [sat(rnd(x * y + w * z, 29), 32),
         sat(rnd(one - x * x - z * z, 29), 32),
         sat(rnd(y * z - w * x, 29), 32)],
        [sat(rnd(x * z - w * y, 29), 32),
         sat(rnd(y * z + w * x, 29), 32),
         sat(rnd(one - x * x - y * y, 29), 32)],
    ]


def camera_rotation(e, r):
    # Rc = E R^T E^T, both products rounded back to Q2.30
    t = [[sat(rnd(sum(e[i][k] * r[j][k] for k in range(3)), 14), 32)
          for j in range(3)] for i in range(3)]
    return [[sat(rnd(sum(t[i][k] * e[j][k] for k in range(3)), 14), 32)
             for j in range(3)] for i in range(3)]


def homography(camera, rc):
    h = [0] * 9
    rows = ((camera.fx, camera.cx), (camera.fy, camera.cy))
    for i, (focal, centre) in enumerate(rows):
        g = [sat(rnd(focal * rc[i][j] + centre * rc[2][j], 26), 36)
             for j in range(3)]
        h[3 * i] = sat(rnd(g[0] * camera.ifx, 20), 48)
        h[3 * i + 1] = sat(rnd(g[1] * camera.ify, 20), 48)
        x0 = sat(rnd(g[0] * camera.cx, 27), 36)
        x1 = sat(rnd(g[1] * camera.cy, 27), 36)
        h[3 * i + 2] = sat(rnd((g[2] << 21) - x0 * camera.ifx
                               - x1 * camera.ify, 9), 48)

    h[6] = sat(rnd(rc[2][0] * camera.ifx, 30), 48)
    h[7] = sat(rnd(rc[2][1] * camera.ify, 30), 48)
    y0 = sat(rnd(rc[2][0] * camera.cx, 28), 36)
    y1 = sat(rnd(rc[2][1] * camera.cy, 28), 36)
    h[8] = sat(rnd((rc[2][2] << 20) - y0 * camera.ifx - y1 * camera.ify, 18),
               48)
    return h


def roll(c, s):
    factor = renorm_factor(c * c + s * s)
    return (sat(rnd(c * factor, 46), 16), sat(rnd(s * factor, 46), 16))


# PREDICTOR

def predict(rot, bank, record):
    b = rot.banks[bank & 1]
    h = b.h[camera_taken(record["camera"])]
    x = record["x"]
    y = record["y"]
    xx = record["xx"]
    xy = signed(record["xy"], 24)
    yy = record["yy"]

    # Position through H, all in units of 2^-36
    u = h[0] * x + h[1] * y + h[2] * 16
    v = h[3] * x + h[4] * y + h[5] * 16
    w_raw = h[6] * x + h[7] * y + h[8] * 16
    w = max(w_raw, W_FLOOR)
    qx = rha(16 * u, w)
    qy = rha(16 * v, w)
    px = clamp(qx, 0, 65535)
    py = clamp(qy, 0, 65535)

    # Behind the camera, at infinity, or off the image: no window is requested
    outside = (w_raw < W_FLOOR or qx < 0 or qy < 0
               or qx >= 16 * b.width or qy >= 16 * b.height)

    # Jacobian in Q3.14 at the clamped prediction
    numerators = (
        16 * h[0] - px * h[6],
        16 * h[1] - px * h[7],
        16 * h[3] - py * h[6],
        16 * h[4] - py * h[7],
    )
    j00, j01, j10, j11 = [clamp(rha(n << 14, w), JACOBIAN_MIN, JACOBIAN_MAX)
                          for n in numerators]

    # S' = (J S) J^T + q I, J S exact, S' rounded from units of 2^-36
    a00 = j00 * xx + j01 * xy
    a01 = j00 * xy + j01 * yy
    a10 = j10 * xx + j11 * xy
    a11 = j10 * xy + j11 * yy
    noise = b.noise << 28
    sxx = clamp(rnd(a00 * j00 + a01 * j01 + noise, 28), 0, (1 << 24) - 1)
    sxy = sat(rnd(a00 * j10 + a01 * j11, 28), 24)
    syy = clamp(rnd(a10 * j10 + a11 * j11 + noise, 28), 0, (1 << 24) - 1)

    spread = b.g2 * max(sxx, syy)
    level = 0
    while level < 4 and spread > (144 << (2 * level)) << 16:
        level += 1
    lost = level == 4 or outside
    if lost:
        level = 0

    return {
        "lost": lost,
        "outside": outside,
        "x": px,
        "y": py,
        "xx": sxx,
        "xy": sxy,
        "yy": syy,
        "level": level,
        "origin_x": (px >> (4 + level)) - 15,
        "origin_y": (py >> (4 + level)) - 15,
        "g2": b.g2,
        "min_score": b.min_score,
    }


# TEMPLATE WARP

def warp(rot, bank, camera, patch, patch_level, search_level):
    cos, sin = rot.banks[bank & 1].roll[camera_taken(camera)]
    shift = 7 - (search_level - patch_level)

    samples = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            a = cos * (2 * c - 7) - sin * (2 * r - 7)
            b = sin * (2 * c - 7) + cos * (2 * r - 7)
            px = clamp(1152 + rnd(a, shift), 0, 2304)
            py = clamp(1152 + rnd(b, shift), 0, 2304)
            ix, fx = px >> 8, px & 255
            iy, fy = py >> 8, py & 255
            ix1 = min(ix + 1, 9)
            iy1 = min(iy + 1, 9)
            v = (patch[iy][ix] * (256 - fx) * (256 - fy)
                 + patch[iy][ix1] * fx * (256 - fy)
                 + patch[iy1][ix] * (256 - fx) * fy
                 + patch[iy1][ix1] * fx * fy)
            samples[r][c] = rnd(v, 16)

    total = sum(sum(row) for row in samples)
    mean = rnd(total, 6)
    template = [[s - mean for s in row] for row in samples]
    e = total - 64 * mean
    t2 = sum(t * t for row in template for t in row)
    return template, e, 64 * t2 - e * e
