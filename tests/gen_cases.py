#!/usr/bin/env python3
import argparse
import collections
import math
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ftm_model import front, packets, stream  # noqa: E402

MASK64 = (1 << 64) - 1
WORKLOAD = 1


def clamp(value, low, high):
    return max(low, min(high, value))


def mix(value):
    value &= MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


class Random:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        return mix(self.state)

    def below(self, count):
        return self.next() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)


# SCENE

class Scene:
    """Lattice-noise texture of each camera, in level-0 coordinates in Q.8.

    The image at level L keeps octaves L to L + 2 of the noise, so it is
    smooth at its own pixel pitch and shares its coarser octaves with the
    levels above it. A scene with a finest octave keeps the same three
    octaves at every level, so that its levels show one image at different
    pitches, as a pyramid of a smooth image does.
    """

    def __init__(self, seed, finest=None):
        self.seed = seed
        self.finest = finest
        self.nodes = {}

    def node(self, camera, octave, i, j):
        key = (camera, octave, i, j)
        value = self.nodes.get(key)
        if value is None:
            value = mix(self.seed * 0x100000001B3 + camera * 0x9E3779B1
                        + octave * 0x85EBCA77 + i * 0xC2B2AE3D
                        + j * 0x27D4EB2F) >> 56
            self.nodes[key] = value
        return value

    def pixel(self, camera, level, x, y):
        total = 0
        base = level if self.finest is None else self.finest
        for octave, weight in ((base, 4), (base + 1, 2), (base + 2, 1)):
            size = 1024 << octave
            i, fx = divmod(x, size)
            j, fy = divmod(y, size)
            top = (self.node(camera, octave, i, j) * (size - fx)
                   + self.node(camera, octave, i + 1, j) * fx)
            bottom = (self.node(camera, octave, i, j + 1) * (size - fx)
                      + self.node(camera, octave, i + 1, j + 1) * fx)
            total += weight * ((top * (size - fy) + bottom * fy) // (size * size))
        # Contrast 1.5 around mid grey, so about 1% of pixels clip
        return clamp(128 + (total - 896) * 3 // 14, 0, 255)

    def patch(self, camera, level, x, y, image=None):
        # Patch centre (4.5, 4.5) sits on the record position, and the sender repeats the
        # image's edge pixels
        width, height = image or (1 << 20, 1 << 20)
        return [[self.pixel(camera, level,
                            clamp(16 * x + ((256 * j - 1152) << level), 0, (width - 1) * 256),
                            clamp(16 * y + ((256 * i - 1152) << level), 0, (height - 1) * 256))
                 for j in range(10)] for i in range(10)]

    def window(self, camera, level, origin_x, origin_y, shift_x, shift_y, image=None):
        # The next frame's image is this one moved by (shift_x, shift_y). Outside the image the
        # fetch unit repeats the edge pixels of the level, without moving the window.
        width, height = image or (1 << 20, 1 << 20)
        last_x = (width - 1) >> level
        last_y = (height - 1) >> level
        return [[self.pixel(camera, level,
                            (clamp(origin_x + j, 0, last_x) << level) * 256 - shift_x,
                            (clamp(origin_y + i, 0, last_y) << level) * 256 - shift_y)
                 for j in range(32)] for i in range(32)]


# CAMERAS

C60 = 8192
S60 = 14189
UNIT = 16384

# Yaw 0, +60, -60, +120 and -120 degrees, and a pitch of 30 degrees
ROTATIONS = (
    ((UNIT, 0, 0), (0, UNIT, 0), (0, 0, UNIT)),
    ((C60, 0, S60), (0, UNIT, 0), (-S60, 0, C60)),
    ((C60, 0, -S60), (0, UNIT, 0), (S60, 0, C60)),
    ((-C60, 0, S60), (0, UNIT, 0), (-S60, 0, -C60)),
    ((-C60, 0, -S60), (0, UNIT, 0), (S60, 0, -C60)),
    ((UNIT, 0, 0), (0, S60, C60), (0, -C60, S60)),
)

# Roll of 20 degrees about the optical axis
C20 = 15396
S20 = 5604


def compose(first, second):
    return tuple(tuple((sum(first[i][k] * second[k][j] for k in range(3)) + (1 << 13)) >> 14
                       for j in range(3)) for i in range(3))


def about_z(cos, sin):
    return ((cos, -sin, 0), (sin, cos, 0), (0, 0, UNIT))


# The same mounts turned about their optical axes, so that rows 0 and 1 of E both mix x and y
ROLLED = tuple(compose(rotation, about_z(C20, S20 if k % 2 else -S20))
               for k, rotation in enumerate(ROTATIONS))

FOCALS = (400.0, 380.5, 420.25, 450.0, 360.75, 512.0)

# Image size in level-0 pixels, written to the block from frame 2 of the directed case
IMAGE = (640, 480)
CENTRES = ((320.0, 240.0), (318.5, 241.25), (322.0, 238.5),
           (320.25, 240.75), (319.0, 239.0), (321.5, 242.0))


def q16(value):
    return int(value * 65536)


def inverse(focal):
    return ((1 << 48) + focal // 2) // focal


def pack16(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * k)
    return word


# BANK REPLAY

class Settings(stream.Stream):
    """The parser and rotation unit alone, to read a bank while a case is built."""

    def __init__(self):
        super().__init__(None)

    def record(self, record):
        pass


# PREDICTOR ROUNDING

def depends_on_low_bits(numerator, shift, w, limit):
    # The divider's dividend is (|n| << shift) + w over 2w. A quotient within 2^18 of a step
    # changes when the last 18 dividend bits are cleared or all set.
    dividend = (abs(numerator) << shift) + w
    quotient = dividend // (2 * w)
    if quotient >= limit:
        return False
    cleared = dividend >> 18 << 18
    return cleared // (2 * w) != quotient or (cleared | 0x3FFFF) // (2 * w) != quotient


def on_rounding_edge(h, x, y):
    u = h[0] * x + h[1] * y + h[2] * 16
    v = h[3] * x + h[4] * y + h[5] * 16
    w = h[6] * x + h[7] * y + h[8] * 16
    if u <= 0 or v <= 0 or w < front.W_FLOOR:
        return False
    px = front.rha(16 * u, w)
    py = front.rha(16 * v, w)
    if px > 65535 or py > 65535:
        return False
    numerators = (16 * h[0] - px * h[6], 16 * h[1] - px * h[7],
                  16 * h[3] - py * h[6], 16 * h[4] - py * h[7])
    return (depends_on_low_bits(u, 5, w, 65536) or depends_on_low_bits(v, 5, w, 65536)
            or any(depends_on_low_bits(n, 15, w, 1 << 17) for n in numerators))


# PREDICTIONS PAST THE IMAGE

# Ranges of a rounded quotient before the clamp, in Q12.4: inside the reset image of 4096 x
# 4096, past it below 2^18, and from 2^18 on, where the divider saturates
INSIDE = (0, 65535)
BEYOND = (65536, (1 << 18) - 1)
SATURATED = (1 << 18, None)
RESET_IMAGE = (front.RESET_WIDTH, front.RESET_HEIGHT)


def quotients(h, x, y):
    # The predictor's rounded x' and y' in Q12.4 before the clamp, and its divisor before
    # the floor
    u = h[0] * x + h[1] * y + h[2] * 16
    v = h[3] * x + h[4] * y + h[5] * 16
    w = h[6] * x + h[7] * y + h[8] * 16
    floored = max(w, front.W_FLOOR)
    return front.rha(16 * u, floored), front.rha(16 * v, floored), w


def at(axis, along, across):
    return (along, across) if axis == 0 else (across, along)


def reaching(h, axis, across, target):
    # The least position along an axis, the other coordinate fixed, whose quotient on that
    # axis reaches target or whose divisor falls under its floor. Along its own axis the
    # quotient's numerator grows and the divisor falls, so the search can halve.
    low, high = 0, 65535
    while low < high:
        middle = (low + high) // 2
        got = quotients(h, *at(axis, middle, across))
        if got[2] < front.W_FLOOR or got[axis] >= target:
            high = middle
        else:
            low = middle + 1
    return at(axis, low, across)


def reaching_exactly(h, axis, target, acrosses, other=INSIDE):
    # A position whose quotient on the axis is exactly target, with the other quotient in
    # the range other. Where a step along the axis moves the quotient by more than one, the
    # other coordinate can move the divisor and so tries other steps.
    for across in acrosses:
        position = reaching(h, axis, across, target)
        got = quotients(h, *position)
        if (got[axis] == target and got[2] >= front.W_FLOOR
                and other[0] <= got[1 - axis]
                and (other[1] is None or got[1 - axis] <= other[1])):
            return position
    raise SystemExit(f"no position has {'xy'[axis]}' = {target}")


# CASE BUILDER

class Case:
    def __init__(self, name, seed, flags=0):
        self.name = name
        self.flags = flags
        self.random = Random(seed)
        self.scene = Scene(seed)
        self.smooth = Scene(seed, finest=1)
        self.beats = []
        self.plans = {}
        self.next_id = 0x100 + (seed & 0xFF) * 0x100
        self.shadow = {"g2": 2304, "q": 0}
        self.active = dict(self.shadow)
        self.frames = 0
        self.minimums = []
        self.pairs = []

    # PACKETS

    def send(self, beats):
        self.beats.extend(beats)

    def filler(self, wanted):
        return self.random.next() | (self.random.next() << 64) if wanted else 0

    def config(self, address, value, reserved=False):
        if address == 0x80:
            self.shadow["g2"] = value & 0xFFFF
        elif address == 0x81:
            self.shadow["q"] = value & 0xFFFFFF
        self.send(packets.config_packet(address, value, self.filler(reserved)))

    def settings(self, gate, noise, minimum):
        self.config(0x80, int(gate * 256))
        self.config(0x81, int(noise * 256))
        self.config(0x82, int(minimum * 32768) & 0xFFFF)

    def cameras(self, focals=FOCALS, centres=CENTRES, rotations=ROTATIONS, keep=()):
        # Cameras in keep leave their intrinsics at the reset values
        for camera in range(6):
            base = 16 * camera
            if camera not in keep:
                focal = q16(focals[camera])
                centre_x, centre_y = centres[camera]
                self.config(base + 0, focal | focal << 32)
                self.config(base + 1, q16(centre_x) | q16(centre_y) << 32)
                self.config(base + 2, inverse(focal) | inverse(focal) << 32, reserved=True)
            for row in range(3):
                self.config(base + 3 + row, pack16(rotations[camera][row]))

    def minimum_between_scores(self):
        # The value is chosen in run(), once the scores of the next frame are known
        self.minimums.append((len(self.beats), self.frames + 1))
        self.config(0x82, 0x8000)

    def gyro(self, count, rate, interval=3495, bias=(0, 0, 0)):
        for _ in range(count):
            rates = [mean + self.random.between(-rate, rate) for mean in bias]
            self.send(packets.gyro_packet(*rates, interval, self.filler(True)))

    def frame(self):
        self.send(packets.frame_packet(self.filler(True)))
        self.active = dict(self.shadow)
        self.frames += 1

    def bank(self):
        settings = Settings()
        for last, data in self.beats:
            settings.beat(last, data)
        return settings.rotation.banks[settings.parity]

    # RECORDS

    def limit(self, level):
        return ((144 << (2 * level)) << 16) // self.active["g2"] - self.active["q"]

    def covariance(self, level, low=35, high=75):
        limit = self.limit(level)
        if level == 0:
            low = 20
        xx = self.random.between(limit * low // 100, limit * high // 100)
        yy = self.random.between(limit * low // 100, limit * high // 100)
        reach = math.isqrt(xx * yy) // 3
        return xx, self.random.between(-reach, reach), yy

    def record(self, camera, level, patch_level=None, x=None, y=None,
               covariance=None, patch=None, reserved=None, identity=None, flags=None, **plan):
        if patch_level is None:
            patch_level = level
        if x is None:
            x = self.random.between(48 * 16, 592 * 16)
        if y is None:
            y = self.random.between(48 * 16, 432 * 16)
        if covariance is None:
            covariance = self.covariance(level)
        if patch is None:
            scene = self.smooth if plan.get("smooth") else self.scene
            patch = scene.patch(camera, patch_level, x, y, plan.get("image"))
        if reserved is None:
            reserved = self.random.below(3) == 0

        if identity is None:
            identity = self.next_id
            self.next_id += 1
        if identity in self.plans:
            raise SystemExit(f"{self.name}: record {identity:#06x} is sent twice")
        if flags is None:
            flags = self.random.below(8)
        record = {"id": identity, "camera": camera, "patch_level": patch_level,
                  "flags": flags, "x": x, "y": y,
                  "xx": covariance[0], "xy": covariance[1], "yy": covariance[2],
                  "patch": patch}
        if "error" not in plan and "peak" not in plan:
            reach = 320 << level
            plan["error"] = (self.random.between(-reach, reach),
                             self.random.between(-reach, reach))
        self.plans[identity] = plan
        self.send(packets.record_packet(record, self.filler(reserved)))
        return record

    def lost(self, camera=0):
        return self.record(camera, 0, covariance=(5000 << 8, 0, 4000 << 8),
                           expect=stream.NO_LEVEL)

    def rounding_edges(self, camera, count):
        # Lost records report x', y' and S' = J S J^T, so a quotient that is one off shows
        homography = self.bank().h[camera]
        found = 0
        while found < count:
            x = self.random.between(48 * 16, 592 * 16)
            y = self.random.between(48 * 16, 432 * 16)
            if on_rounding_edge(homography, x, y):
                self.record(camera, 0, x=x, y=y, covariance=(5000 << 8, 900 << 8, 4000 << 8),
                            expect=stream.NO_LEVEL)
                found += 1

    def predicted_at(self, camera, want_x, want_y):
        # A record position whose prediction is exactly (want_x, want_y) in Q12.4, found by
        # stepping the position by the prediction's error and then searching close by
        settings = Settings()
        for last, data in self.beats:
            settings.beat(last, data)
        bank = settings.parity

        def predicted(x, y):
            token = front.predict(settings.rotation, bank, {"camera": camera, "x": x, "y": y,
                                                            "xx": 256, "xy": 0, "yy": 256})
            return token["x"], token["y"]

        x, y = want_x, want_y
        for _ in range(20):
            got_x, got_y = predicted(x, y)
            x, y = x + want_x - got_x, y + want_y - got_y
        for step_x in range(-4, 5):
            for step_y in range(-4, 5):
                if predicted(x + step_x, y + step_y) == (want_x, want_y):
                    return x + step_x, y + step_y
        raise SystemExit(f"{self.name}: no position predicts to ({want_x}, {want_y})")

    def aimed(self, camera, level, x, y, want_x, want_y, **plan):
        # A record on the reset image whose rounded quotients x' and y' before the clamp
        # must lie in the ranges want_x and want_y, checked here against the bank that the
        # frame mark formed, so that a change of the model cannot move it out of its range.
        # The model must then find the record outside the image (status 8) with the clamped
        # prediction, or track it.
        qx, qy, w = quotients(self.bank().h[camera], x, y)
        for name, value, (low, high) in (("x'", qx, want_x), ("y'", qy, want_y)):
            if value < low or (high is not None and value > high):
                raise SystemExit(f"{self.name}: record at ({x}, {y}) has {name} = {value}, "
                                 f"outside {low} to {high}")
        if w < front.W_FLOOR:
            raise SystemExit(f"{self.name}: record at ({x}, {y}) has its divisor under the floor")
        inside = want_x == INSIDE and want_y == INSIDE
        plan.setdefault("expect", stream.TRACKED if inside else stream.OUTSIDE)
        return self.record(camera, level, x=x, y=y, image=RESET_IMAGE,
                           predicted=(clamp(qx, 0, 65535), clamp(qy, 0, 65535)), **plan)

    # WINDOWS

    def fetch(self, record, token, frame):
        plan = self.plans[record["id"]]
        level = token["level"]

        # Feature centre in the next frame, level 0 in Q.8
        if "peak" in plan:
            peak_x, peak_y = plan["peak"]
            target_x = ((token["origin_x"] << 8) + peak_x + 896) << level
            target_y = ((token["origin_y"] << 8) + peak_y + 896) << level
        else:
            target_x = 16 * token["x"] + plan["error"][0]
            target_y = 16 * token["y"] + plan["error"][1]
        plan["target"] = (target_x, target_y)
        scene = self.smooth if plan.get("smooth") else self.scene
        window = scene.window(min(record["camera"], 5), level,
                              token["origin_x"], token["origin_y"],
                              target_x - 16 * record["x"],
                              target_y - 16 * record["y"], plan.get("image"))
        if "paint" in plan:
            plan["paint"](window)
        return window, plan.get("mode", stream.NORMAL)

    # RUN AND WRITE

    def run(self):
        model = stream.run(self.beats, self.fetch)
        if self.minimums:
            # Scores do not depend on the minimum, so a second run only moves statuses 0, 5 and 6
            for index, frame in self.minimums:
                value = self.closest_pair(model, frame)
                self.beats[index] = packets.config_packet(0x82, value & 0xFFFF)[0]
            model = stream.run(self.beats, self.fetch)
        modes = list(model.modes)
        for k, mode in enumerate(modes):
            if stream.delivery(mode) == stream.DUPLICATE:
                if k == 0 or stream.delivery(modes[k - 1]) != stream.NORMAL:
                    raise SystemExit(f"{self.name}: a duplicate needs a normal request before it")
                modes[k - 1] |= stream.HOLD
        self.check(model)
        return model, modes

    def closest_pair(self, model, frame):
        # The minimum is the higher of the two closest peak scores that reach the score test,
        # taken from the lower half so that most records of the frame pass it
        scores = sorted((entry["result"]["score"], entry["record"]["id"]) for entry in model.trace
                        if entry["frame"] == frame and entry["result"]["status"] in (0, 6))
        lower = scores[:(len(scores) + 1) // 2]
        gaps = [(high[0] - low[0], low, high) for low, high in zip(lower, lower[1:])
                if high[0] > low[0]]
        if not gaps:
            raise SystemExit(f"{self.name}: frame {frame} has no two distinct peak scores")
        gap, low, high = min(gaps)
        self.pairs.append((frame, low[1], high[1], high[0]))
        return high[0]

    def check(self, model):
        statuses = {entry["record"]["id"]: entry["result"]["status"] for entry in model.trace}
        for frame, low, high, minimum in self.pairs:
            if statuses[low] != 5 or statuses[high] == 5:
                raise SystemExit(f"{self.name}: the minimum {minimum} of frame {frame} does not "
                                 f"split records {low:#06x} and {high:#06x}")
        for entry in model.trace:
            plan = self.plans[entry["record"]["id"]]
            result = entry["result"]
            where = f"{self.name}: record {result['id']:#06x}"
            if "expect" in plan and result["status"] != plan["expect"]:
                raise SystemExit(f"{where} has status {result['status']}, "
                                 f"not {plan['expect']}")
            if "peak" in plan:
                want_x = (plan["peak"][0] + 128) >> 8
                want_y = (plan["peak"][1] + 128) >> 8
                if abs(result["dx"] - want_x) > 1 or abs(result["dy"] - want_y) > 1:
                    raise SystemExit(f"{where} peaks at ({result['dx']}, {result['dy']}), "
                                     f"not near ({want_x}, {want_y})")
            if "near" in plan:
                # Measured position against the true one, in pixels of the search level
                reach = plan["near"] * (256 << result["level"])
                target_x, target_y = plan["target"]
                if (abs(16 * result["x"] - target_x) > reach
                        or abs(16 * result["y"] - target_y) > reach):
                    raise SystemExit(f"{where} is measured at ({result['x'] / 16}, "
                                     f"{result['y'] / 16}), not within {plan['near']} pixels of "
                                     f"level {result['level']} of ({target_x / 256}, "
                                     f"{target_y / 256})")
            predicted = (entry["token"]["x"], entry["token"]["y"])
            if "predicted" in plan and predicted != plan["predicted"]:
                raise SystemExit(f"{where} is predicted at {predicted}, "
                                 f"not at {plan['predicted']}")
            if plan.get("distinct") and len(set(map(tuple, model.windows[entry["request"]]))) != 32:
                raise SystemExit(f"{where} has a window with repeated rows")

    def write(self, folder):
        model, modes = self.run()
        folder.mkdir(parents=True, exist_ok=True)
        counts = (len(self.beats), len(model.requests), len(model.results), self.flags)
        rows = [f"{packets.encode_row(row):064x}" for window in model.windows for row in window]
        files = {
            "count.hex": [f"{value:08x}" for value in counts],
            "rec.hex": [f"{last:x}{data:032x}" for last, data in self.beats],
            "req.hex": [f"{word:016x}" for word in model.requests],
            "win.hex": rows,
            "wmode.hex": [f"{mode:04x}" for mode in modes],
            "res.hex": [f"{beat:032x}" for beat in model.results],
        }
        for name, lines in files.items():
            (folder / name).write_text("".join(line + "\n" for line in lines))

        statuses = collections.Counter(entry["result"]["status"] for entry in model.trace)
        summary = " ".join(f"{status}:{count}" for status, count in sorted(statuses.items()))
        print(f"{self.name:10s} beats {counts[0]:5d}  records {len(model.trace):4d}  "
              f"requests {counts[1]:4d}  status {summary}")


# WINDOW PAINTS

def fill(value, spot=None):
    def paint(window):
        for row in window:
            row[:] = [value] * 32
        if spot:
            window[spot[0]][spot[1]] += 1
    return paint


def region(value, columns, spot=None):
    def paint(window):
        for row in window:
            row[columns[0]:columns[1]] = [value] * (columns[1] - columns[0])
        if spot:
            window[spot[0]][spot[1]] += 1
    return paint


def stamp(pattern, value, dx, dy, spot=None):
    def paint(window):
        fill(value, spot)(window)
        for r in range(8):
            window[dy + r][dx:dx + 8] = pattern[r]
    return paint


def mode(delivery, parameter=0):
    return (delivery << 12) | parameter


# PATCHES

def speckle(random, base, ones):
    cells = list(range(64))
    for k in range(63, 0, -1):
        swap = random.below(k + 1)
        cells[k], cells[swap] = cells[swap], cells[k]
    raised = set(cells[:ones])
    pattern = [[base + (8 * r + c in raised) for c in range(8)] for r in range(8)]
    patch = [[base] * 10 for _ in range(10)]
    for r in range(8):
        patch[r + 1][1:9] = pattern[r]
    return patch, pattern


def residual(patch):
    total = sum(sum(row[1:9]) for row in patch[1:9])
    return total - 64 * ((total + 32) >> 6)


def textured(case, camera, sign):
    while True:
        x = case.random.between(48 * 16, 592 * 16)
        y = case.random.between(48 * 16, 432 * 16)
        patch = case.scene.patch(camera, 0, x, y)
        if residual(patch) * sign > 0:
            return x, y, patch


# CASES

def directed():
    case = Case("directed", 11)
    steady = (9 << 8, 0, 9 << 8)

    # Frame 0 runs on the reset banks, since configuration waits for a frame mark
    case.cameras()
    case.settings(gate=12.25, noise=0.25, minimum=0.25)

    # Unlisted addresses are ignored
    for address in (0x06, 0x0F, 0x60, 0x84, 0xFF):
        case.config(address, case.random.next())

    # Residual e of both signs against bright flat and clipped areas
    plus_patch, plus = speckle(case.random, 100, 31)
    minus_patch, minus = speckle(case.random, 100, 33)
    case.record(0, 0, covariance=steady, patch=plus_patch,
                paint=stamp(plus, 200, 12, 13, spot=(5, 27)), expect=0, peak=(12 << 8, 13 << 8))
    case.record(1, 0, covariance=steady, patch=minus_patch,
                paint=stamp(minus, 255, 11, 12), expect=0, peak=(11 << 8, 12 << 8))
    case.record(2, 0, covariance=steady, patch=plus_patch, paint=fill(200, spot=(15, 15)))
    case.lost(3)
    case.record(3, 0, covariance=steady, patch=minus_patch, paint=fill(255), expect=3)
    case.record(4, 0, covariance=steady, patch=minus_patch, paint=fill(200, spot=(16, 14)))

    x, y, patch = textured(case, 0, 1)
    case.record(0, 0, x=x, y=y, covariance=steady, patch=patch,
                paint=region(200, (0, 10), spot=(20, 4)), expect=0)
    x, y, patch = textured(case, 1, -1)
    case.record(1, 0, x=x, y=y, covariance=steady, patch=patch,
                paint=region(255, (22, 32)), expect=0)
    x, y, patch = textured(case, 2, -1)
    case.record(2, 0, x=x, y=y, covariance=steady, patch=patch, paint=fill(200, spot=(9, 20)))
    x, y, patch = textured(case, 3, 1)
    case.record(3, 0, x=x, y=y, covariance=steady, patch=patch, paint=fill(255), expect=3)

    # Malformed packets, every one dropped whole
    dropped = packets.split_beats(packets.encode_record({
        "id": 0xDEAD, "camera": 1, "patch_level": 0, "flags": 0, "x": 0x1000,
        "y": 0x1000, "xx": 0x100, "xy": 0, "yy": 0x100,
        "patch": [[7] * 10 for _ in range(10)]}), 8)
    case.send(packets.framed([0x5A0, 1, 2]))
    case.send(packets.framed([0xF]))
    case.send(packets.framed(dropped[:1]))
    case.send(packets.framed(dropped[:5]))
    case.send(packets.framed(dropped + dropped[:1]))
    case.send(packets.framed([packets.FRAME, packets.FRAME]))
    case.send(packets.framed([packets.CONFIG | 0x8000, 0]))
    case.send(packets.framed([packets.GYRO | (700 << 16), 0, 0]))

    # Flat templates, a plain one and a clipped one
    case.record(4, 0, covariance=steady, patch=[[77] * 10 for _ in range(10)], expect=2)
    case.record(5, 0, covariance=steady, patch=[[255] * 10 for _ in range(10)], expect=2)

    # Negative origin near the image corner
    case.record(5, 1, x=40, y=24, expect=0)

    # Frame 1 on the configured cameras
    case.gyro(10, 600)
    case.frame()
    for camera in range(6):
        for level in (camera % 4, (camera + 2) % 4):
            case.record(camera, level, expect=0)
    case.record(0, 1, patch_level=0)
    case.record(3, 0, patch_level=2)
    case.record(2, 2, patch_level=3)

    # Peaks on even and odd lines past line 2, rows all distinct
    peaks = ((12, 3), (8, 4), (15, 5), (10, 6), (6, 9), (19, 10), (13, 11),
             (4, 12), (17, 14), (9, 15), (20, 16), (14, 18), (11, 19), (7, 20),
             (16, 21))
    for k, (dx, dy) in enumerate(peaks):
        fraction_x = (0, 77, -90, 40)[k % 4]
        fraction_y = (0, -60, 100, 20)[k % 4]
        level = k % 4
        case.record(k % 6, level, covariance=(case.limit(level) * 72 // 100, 0,
                                              case.limit(level) * 72 // 100),
                    peak=((dx << 8) + fraction_x, (dy << 8) + fraction_y),
                    distinct=True, expect=0)
        if k == 7:
            case.lost(k % 6)

    # Peaks next to the serpentine turns, gated or not
    for dx, dy in ((1, 7), (23, 8), (23, 3), (1, 14)):
        case.record(dy % 6, 0, covariance=(case.limit(0) * 7 // 10, 0,
                                           case.limit(0) * 7 // 10),
                    peak=(dx << 8, dy << 8), distinct=True)

    # One record lost for each reason
    case.lost(2)
    case.record(0, 1, patch=[[140] * 10 for _ in range(10)], expect=2)
    case.record(1, 0, paint=fill(90), expect=3)
    case.record(2, 0, peak=(24 << 8, 10 << 8), expect=4)
    case.record(3, 1, peak=(13 << 8, 0), expect=4)
    case.record(4, 0, paint=fill(90, spot=(15, 15)), expect=5)
    case.record(5, 0, covariance=(256, 0, 256), error=(5 << 8, 0), expect=6)
    case.record(0, 0, expect=0)

    # Frame 2 rewrites bank 0 once frame 0 has retired
    case.gyro(12, 400, bias=(2500, -1500, 3000))
    case.config(0x00, q16(405.0) | q16(405.0) << 32)
    case.config(0x02, inverse(q16(405.0)) | inverse(q16(405.0)) << 32)
    case.config(0x31, q16(300.0) | q16(250.0) << 32)
    case.settings(gate=9.0, noise=0.5, minimum=0.1)
    case.frame()
    for camera in range(6):
        case.record(camera, camera % 4, expect=0)
    case.record(1, 0, peak=(18 << 8, 17 << 8), distinct=True, expect=0)
    case.lost(4)
    case.record(2, 1, expect=0)

    return case


def frame():
    case = Case("frame", 23)
    case.cameras()
    case.settings(gate=9.0, noise=0.125, minimum=0.2)
    case.gyro(10, 700)
    case.frame()
    for k in range(20):
        case.record(k % 6, (0, 0, 1, 2, 0, 1, 3)[k % 7])

    # Frame N fills the queue
    case.gyro(10, 1200)
    case.frame()
    for k in range(64):
        case.record(case.random.below(6), (0, 1, 0, 2, 1, 3, 0, 1)[k % 8])

    # Frame N+1 changes intrinsics and settings, and writes again right behind its mark
    case.gyro(8, 1500)
    case.gyro(4, 300, interval=9000)
    case.config(0x10, q16(392.0) | q16(394.0) << 32)
    case.config(0x12, inverse(q16(392.0)) | inverse(q16(394.0)) << 32)
    case.config(0x41, q16(330.0) | q16(230.0) << 32)
    case.settings(gate=16.0, noise=1.0, minimum=0.3)
    case.frame()
    case.config(0x11, q16(300.0) | q16(200.0) << 32)
    case.settings(gate=6.25, noise=0.0, minimum=0.0)
    for k in range(40):
        case.record(case.random.below(6), (0, 1, 2, 0, 1, 0, 3, 0)[k % 8])

    case.gyro(6, 500)
    case.frame()
    for k in range(8):
        case.record(k % 6, k % 3)
    return case


def framing():
    case = Case("framing", 37)
    flat = [[60] * 10 for _ in range(10)]

    case.record(0, 0, expect=0)
    case.record(1, 0, mode=mode(stream.SHORT, 1), expect=7)
    case.record(2, 1, expect=0)
    case.lost(3)
    case.record(3, 0, mode=mode(stream.LONG), expect=7)
    case.record(4, 0, expect=0)
    case.record(5, 2, mode=mode(stream.DUPLICATE), expect=7)
    case.record(0, 0, mode=mode(stream.EXTRA, 15), expect=0)
    case.record(1, 1, mode=mode(stream.SHORT, 31), expect=7)
    case.record(2, 0, expect=0)
    case.record(3, 0, patch=flat, mode=mode(stream.SHORT, 20), expect=7)
    case.record(4, 1, patch=flat, mode=mode(stream.LONG), expect=7)
    case.lost(5)
    case.record(5, 0, expect=0)
    case.record(0, 3, mode=mode(stream.SHORT, 16), expect=7)
    case.record(1, 0, expect=0)
    return case


def workload():
    case = Case("workload", 51, flags=WORKLOAD)
    levels = (0, 0, 1, 0, 2, 1, 0, 1, 0, 3)
    case.cameras()
    case.settings(gate=9.0, noise=0.25, minimum=0.1)
    for _ in range(2):
        case.gyro(10, 800)
        case.frame()
        for k in range(75):
            case.record(case.random.below(6), levels[k % 10])
    return case


def banks():
    case = Case("banks", 67)

    # Frame 0 on the reset banks, with the patch scaled by 8 and by 1/8
    for camera in range(6):
        case.record(camera, 3, patch_level=0)
        case.record(camera, 0, patch_level=3)

    # Rolled mounts, camera 0 on its reset intrinsics, and a turn that rolls every camera
    case.cameras(rotations=ROLLED, keep=(0,))
    case.minimum_between_scores()
    case.config(0x80, 10 << 8)
    case.config(0x81, 64)
    case.gyro(5, 300, interval=16000, bias=(3000, 5000, 12000))
    case.frame()
    for k in range(24):
        case.record(k % 6, (0, 1, 0, 2)[k // 6])

    # Frame 2 turns the other way, and an unlisted write follows the minimum
    case.gyro(4, 300, interval=16000, bias=(-6000, 2000, -9000))
    case.config(0x80, 12 << 8)
    case.minimum_between_scores()
    case.config(0x57, case.random.next())
    case.frame()
    for k in range(12):
        case.record(k % 6, k % 3)
    for camera in (0, 3):
        case.rounding_edges(camera, 2)

    # Frame 3 takes its gyro samples after the minimum
    case.minimum_between_scores()
    case.gyro(3, 300, interval=20000, bias=(0, -4000, 10000))
    case.frame()
    for k in range(12):
        case.record((k + 3) % 6, k % 2)
    return case


def geometry():
    case = Case("geometry", 79)

    # The gate at levels 1 to 3 with g^2 = 9. Each record lies half a search pixel off the
    # pixel grid, so offset 12 is the prediction, and d counts 2^L level-0 pixels per offset.
    # The failing displacements pass if d were taken in search-level pixels.
    for level, variance, far, x, y in ((1, 36, 10, 301, 201), (2, 100, 10, 302, 202),
                                        (3, 400, 8, 300, 196)):
        covariance = (variance << 8, 0, variance << 8)
        case.record(level, level, x=16 * x, y=16 * y, covariance=covariance,
                    peak=((12 + far) << 8, 12 << 8), expect=6)
        case.record(level + 1, level, x=16 * x, y=16 * y, covariance=covariance,
                    peak=(13 << 8, 11 << 8), expect=0)

    # Positions against the true motion in a pyramid of a smooth image, with the patch at the
    # search level and one level coarser, where the template samples the patch at half pitch
    for k, (level, patch_level) in enumerate(((0, 0), (1, 1), (2, 2), (3, 3),
                                              (0, 1), (1, 2), (2, 3))):
        case.record(k % 6, level, patch_level=patch_level, smooth=True, near=1, expect=0)

    # Frame 1 on the configured cameras and a 640 x 480 image
    case.cameras()
    case.settings(gate=9.0, noise=0.25, minimum=0.1)
    case.config(0x83, IMAGE[0] | IMAGE[1] << 16)
    case.gyro(10, 600)
    case.frame()

    # Windows across the image's edges, filled by repeating edge pixels
    for camera, level, x, y in ((0, 0, 10, 200), (1, 1, 630, 20), (2, 0, 300, 472),
                                (3, 1, 6, 5)):
        case.record(camera, level, x=16 * x, y=16 * y, image=IMAGE,
                    error=(case.random.between(-256, 256), case.random.between(-256, 256)),
                    near=1, expect=0)

    # Predictions on the last pixel inside the right and lower edges, and on the first outside
    for camera, level, want_x, want_y, status in (
            (1, 0, 16 * IMAGE[0] - 1, 16 * 200, None), (2, 0, 16 * IMAGE[0], 16 * 200, stream.OUTSIDE),
            (3, 1, 16 * 300, 16 * IMAGE[1] - 1, None), (4, 1, 16 * 300, 16 * IMAGE[1], stream.OUTSIDE)):
        x, y = case.predicted_at(camera, want_x, want_y)
        plan = {"expect": status} if status is not None else {}
        case.record(camera, level, x=x, y=y, image=IMAGE, **plan)

    # Predictions past the right and lower edges of the 640 x 480 image, and one inside
    case.record(0, 0, x=16 * 700, y=16 * 240, expect=stream.OUTSIDE)
    case.record(3, 1, x=16 * 320, y=16 * 560, expect=stream.OUTSIDE)
    case.lost(5)
    case.record(5, 0, x=16 * 320, y=16 * 240, expect=0)

    # Frame 2 turns by about 2 rad, so that most points map behind the camera
    case.gyro(4, 0, interval=65535, bias=(0, 32767, 0))
    case.frame()
    for camera in range(6):
        case.record(camera, 0, x=16 * 320, y=16 * 240, expect=stream.OUTSIDE)
    case.record(0, 0, x=16 * 20, y=16 * 20)
    return case


def peaks():
    # A smooth peak at every inner offset of a line, on lines of both parities near the
    # middle, so that every entry of the peak unit's line buffer feeds a fit with high
    # neighbour scores and the record passes the gate
    case = Case("peaks", 97)
    case.cameras()
    case.settings(gate=12.25, noise=0.25, minimum=0.1)
    case.gyro(10, 600)
    case.frame()
    for dx in range(1, 24):
        for dy in (11 + dx % 3, 12 + (dx + 1) % 2):
            level = (dx + dy) % 3
            case.record((dx + dy) % 6, level,
                        covariance=(case.limit(level) * 95 // 100, 0, case.limit(level) * 95 // 100),
                        peak=(dx << 8, dy << 8), smooth=True, expect=0)
    return case


def beyond():
    # From reset, with every setting at its reset value: a 4096 x 4096 image, and cameras
    # with f = 256 px and c = 0. Predictions whose rounded quotient before the clamp reaches
    # 65,536 are outside the image, in x, in y or in both, below 2^18 and from 2^18 on,
    # where the divider saturates; tracked records between them keep order and slots busy.
    case = Case("beyond", 109)
    steady = (4 << 8, 0, 4 << 8)

    def tracked(camera):
        # A small covariance keeps the search at the patch level where the turn stretches
        x = case.random.between(48 * 16, 592 * 16)
        y = case.random.between(48 * 16, 432 * 16)
        case.aimed(camera, 0, x, y, INSIDE, INSIDE, covariance=steady, near=1)

    # Frame 1 turns about y by about 0.006 rad, so that x' reaches about 72,300 at the right
    # end of the position range and y' reaches 65,536 at its lower end. Every camera keeps
    # its reset intrinsics and mount, so all share one homography.
    case.gyro(1, 0, interval=10000, bias=(0, -2500, 0))
    case.frame()
    tracked(1)
    case.aimed(0, 0, 64000, 8000, BEYOND, INSIDE, identity=7, flags=0,
               covariance=(16384, 0, 16384), reserved=False)
    tracked(2)
    h = case.bank().h[0]
    for axis, acrosses in ((0, range(8000, 8100)), (1, range(16000, 16100))):
        # The last position inside, tracked, then the first outside. The feature lands 5 px
        # inside the edge, so that its patch lies wholly in the image.
        case.aimed(3, 0, *reaching_exactly(h, axis, 65535, acrosses), INSIDE, INSIDE,
                   covariance=steady, error=at(axis, -5 << 8, 1 << 6), near=1)
        case.aimed(4, 0, *reaching_exactly(h, axis, 65536, acrosses),
                   *at(axis, BEYOND, INSIDE))
        tracked(5)
    # x' on its last value inside with y' past the lower edge, and both past their edges
    case.aimed(0, 0, *reaching_exactly(h, 0, 65535, range(65535, 65000, -1), BEYOND),
               INSIDE, BEYOND)
    case.aimed(1, 0, 65535, 65535, BEYOND, BEYOND)
    tracked(0)

    # Frame 2 turns about y by about 0.07 rad and frame 3 about x, each with a slight turn
    # about the other axis, so that the divisor falls to its floor within the image and a
    # position near there can be found for each quotient
    for axis, rates in ((0, (2000, -30000, 0)), (1, (30000, -2000, 0))):
        case.gyro(1, 0, interval=10000, bias=rates)
        case.frame()
        h = case.bank().h[0]
        tracked(0)
        case.aimed(0, 0, *reaching(h, axis, 300, 150000), *at(axis, BEYOND, INSIDE))
        case.aimed(1, 0, *reaching_exactly(h, axis, (1 << 18) - 1, range(0, 4000, 7)),
                   *at(axis, BEYOND, INSIDE))
        tracked(2)
        case.aimed(3, 0, *reaching_exactly(h, axis, 1 << 18, range(0, 4000, 7)),
                   *at(axis, SATURATED, INSIDE))
        case.aimed(4, 0, *reaching_exactly(h, axis, 1 << 20, range(0, 4000, 7)),
                   *at(axis, SATURATED, INSIDE))
        tracked(5)
        # The last position before the divisor's floor, both quotients saturated
        floor = reaching(h, axis, 40000, math.inf)
        if quotients(h, *floor)[2] >= front.W_FLOOR:
            raise SystemExit("beyond: the divisor stays above its floor in the image")
        case.aimed(0, 0, *at(axis, floor[axis] - 1, 40000), SATURATED, SATURATED)
        case.aimed(1, 0, *reaching(h, axis, 40000, 1 << 19), SATURATED, SATURATED)
        tracked(2)
        case.aimed(3, 0, *reaching_exactly(h, axis, 1 << 19, range(1 << 14, 1 << 16, 7),
                                           BEYOND), *at(axis, SATURATED, BEYOND))
        tracked(4)
    return case


CASES = {"directed": directed, "frame": frame, "framing": framing, "workload": workload,
         "banks": banks, "geometry": geometry, "peaks": peaks, "beyond": beyond}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--invert-scale", action="store_true",
                        help="sample templates at 2^(patch level - search level), which the "
                             "position checks must reject")
    arguments = parser.parse_args()
    if arguments.invert_scale:
        warp = front.warp

        def inverted(rotation, bank, camera, patch, patch_level, search_level):
            return warp(rotation, bank, camera, patch, search_level, patch_level)

        front.warp = inverted
    for name in arguments.names:
        if name not in CASES:
            parser.error(f"no case {name}; cases are {', '.join(CASES)}")
    for name in arguments.names or CASES:
        CASES[name]().write(arguments.out / name)


if __name__ == "__main__":
    main()
