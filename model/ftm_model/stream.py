from . import front, packets, sweep

# Window delivery modes, bits [15:12] of a mode word
NORMAL = 0
SHORT = 1
LONG = 2
DUPLICATE = 3
EXTRA = 4

# Bit 11 of the parameter: send this window after the next request's window
HOLD = 1 << 11

TRACKED = 0
NO_LEVEL = 1
FLAT_TEMPLATE = 2
WINDOW_ERROR = 7
OUTSIDE = 8


def delivery(mode):
    return mode >> 12


def unswept(token, status):
    return {"status": status, "x": token["x"], "y": token["y"],
            "score": 0, "dx": 0, "dy": 0}


class Stream:
    """Packet stream in, requests and result beats out, in record order.

    fetch(record, token, frame) is called once for every record that is
    kept at prediction and returns (window, mode): the 32 rows that the
    fetch unit delivers for its request and the delivery mode word.
    """

    def __init__(self, fetch):
        self.fetch = fetch
        self.rotation = front.Rotation()
        self.parity = 0
        self.frames = 0
        self.partial = []
        self.requests = []
        self.windows = []
        self.modes = []
        self.results = []
        self.trace = []

    # PARSER

    def beat(self, tlast, tdata):
        self.partial.append(tdata & packets.BEAT_MASK)
        if tlast:
            beats = self.partial
            self.partial = []
            self.packet(beats)

    def packet(self, beats):
        kind = beats[0] & 15
        if packets.BEATS.get(kind) != len(beats):
            return

        if kind == packets.RECORD:
            self.record(packets.decode_record(packets.join_beats(beats)))
        elif kind == packets.CONFIG:
            self.rotation.config(*packets.decode_config(beats[0]))
        elif kind == packets.GYRO:
            self.rotation.gyro(*packets.decode_gyro(beats[0]))
        else:
            self.parity ^= 1
            self.frames += 1
            self.rotation.frame(self.parity)

    # RECORDS

    def record(self, record):
        bank = self.parity
        camera = min(record["camera"], 5)
        taken = dict(record, camera=camera)
        token = front.predict(self.rotation, bank, taken)
        entry = {"record": record, "bank": bank, "frame": self.frames,
                 "token": token, "request": None}

        if token["lost"]:
            level = 0
            outcome = unswept(token, OUTSIDE if token["outside"] else NO_LEVEL)
        else:
            level = token["level"]
            entry["request"] = len(self.requests)
            self.requests.append(packets.encode_request(
                0, camera, level, token["origin_x"], token["origin_y"], bank))
            window, mode = self.fetch(record, token, self.frames)
            self.windows.append(window)
            self.modes.append(mode)

            template, e, a = front.warp(self.rotation, bank, camera,
                                        record["patch"], record["patch_level"],
                                        level)
            entry.update(template=template, e=e, a=a, mode=mode)

            # A window error outranks a flat template, and neither is swept
            if delivery(mode) in (SHORT, LONG, DUPLICATE):
                outcome = unswept(token, WINDOW_ERROR)
            elif a == 0:
                outcome = unswept(token, FLAT_TEMPLATE)
            else:
                outcome = sweep.finish(token, sweep.sweep(template, e, a, window))

        result = {
            "id": record["id"],
            "status": outcome["status"],
            "level": level,
            "camera": record["camera"],
            "flags": record["flags"],
            "x": outcome["x"],
            "y": outcome["y"],
            "score": outcome["score"],
            "dx": outcome["dx"],
            "dy": outcome["dy"],
            "xx": token["xx"],
            "xy": token["xy"],
            "yy": token["yy"],
        }
        entry["result"] = result
        self.trace.append(entry)
        self.results.extend(packets.encode_result(result))


def run(beats, fetch):
    stream = Stream(fetch)
    for tlast, tdata in beats:
        stream.beat(tlast, tdata)
    return stream
