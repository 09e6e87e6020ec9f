RECORD = 1
CONFIG = 2
GYRO = 3
FRAME = 4

BEATS = {RECORD: 8, CONFIG: 1, GYRO: 1, FRAME: 1}

BEAT_MASK = (1 << 128) - 1
ROW_MASK = (1 << 256) - 1

# Reserved fields of a record word as (low bit, width), filled lowest first
RECORD_RESERVED = ((108, 20), (152, 72))
CONFIG_RESERVED = ((4, 4), (16, 48))
GYRO_RESERVED = ((4, 12), (80, 48))
FRAME_RESERVED = ((4, 124),)


# FIELD HELPERS

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def place(value, low, width):
    return (value & ((1 << width) - 1)) << low


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def spread(filler, fields):
    word = 0
    for low, width in fields:
        word |= place(filler, low, width)
        filler >>= width
    return word


# BEATS

def split_beats(word, count):
    return [(word >> (128 * k)) & BEAT_MASK for k in range(count)]


def join_beats(beats):
    word = 0
    for k, beat in enumerate(beats):
        word |= (beat & BEAT_MASK) << (128 * k)
    return word


def framed(beats):
    last = len(beats) - 1
    return [(int(k == last), beat) for k, beat in enumerate(beats)]


# RECORDS

def encode_record(record, filler=0):
    word = RECORD
    word |= place(record["id"], 4, 16)
    word |= place(record["camera"], 20, 3)
    word |= place(record["patch_level"], 23, 2)
    word |= place(record["flags"], 25, 3)
    word |= place(record["x"], 28, 16)
    word |= place(record["y"], 44, 16)
    word |= place(record["xx"], 60, 24)
    word |= place(record["xy"], 84, 24)
    word |= place(record["yy"], 128, 24)
    for i in range(10):
        for j in range(10):
            word |= place(record["patch"][i][j], 224 + 8 * (10 * i + j), 8)
    word |= spread(filler, RECORD_RESERVED)
    return word


def decode_record(word):
    return {
        "id": field(word, 4, 16),
        "camera": field(word, 20, 3),
        "patch_level": field(word, 23, 2),
        "flags": field(word, 25, 3),
        "x": field(word, 28, 16),
        "y": field(word, 44, 16),
        "xx": field(word, 60, 24),
        "xy": signed(field(word, 84, 24), 24),
        "yy": field(word, 128, 24),
        "patch": [[field(word, 224 + 8 * (10 * i + j), 8) for j in range(10)]
                  for i in range(10)],
    }


def record_packet(record, filler=0):
    return framed(split_beats(encode_record(record, filler), 8))


# CONFIGURATION, GYRO AND FRAME PACKETS

def config_packet(address, value, filler=0):
    beat = CONFIG | place(address, 8, 8) | place(value, 64, 64)
    return framed([beat | spread(filler, CONFIG_RESERVED)])


def gyro_packet(rate_x, rate_y, rate_z, interval, filler=0):
    beat = GYRO
    beat |= place(rate_x, 16, 16)
    beat |= place(rate_y, 32, 16)
    beat |= place(rate_z, 48, 16)
    beat |= place(interval, 64, 16)
    return framed([beat | spread(filler, GYRO_RESERVED)])


def frame_packet(filler=0):
    return framed([FRAME | spread(filler, FRAME_RESERVED)])


def decode_config(beat):
    return field(beat, 8, 8), field(beat, 64, 64)


def decode_gyro(beat):
    return (signed(field(beat, 16, 16), 16),
            signed(field(beat, 32, 16), 16),
            signed(field(beat, 48, 16), 16),
            field(beat, 64, 16))


# WINDOW REQUESTS

def encode_request(slot, camera, level, origin_x, origin_y, parity):
    word = place(slot, 0, 4)
    word |= place(camera, 4, 3)
    word |= place(level, 7, 2)
    word |= place(parity, 9, 1)
    word |= place(origin_x, 16, 16)
    word |= place(origin_y, 32, 16)
    return word


def decode_request(word):
    return {
        "slot": field(word, 0, 4),
        "camera": field(word, 4, 3),
        "level": field(word, 7, 2),
        "parity": field(word, 9, 1),
        "origin_x": signed(field(word, 16, 16), 16),
        "origin_y": signed(field(word, 32, 16), 16),
    }


# WINDOW ROWS

def encode_row(pixels):
    word = 0
    for i, pixel in enumerate(pixels):
        word |= place(pixel, 8 * i, 8)
    return word


def decode_row(word):
    return [field(word, 8 * i, 8) for i in range(32)]


# RESULTS

def encode_result(result):
    first = place(result["id"], 0, 16)
    first |= place(result["status"], 16, 4)
    first |= place(result["level"], 20, 2)
    first |= place(result["camera"], 22, 3)
    first |= place(result["flags"], 25, 3)
    first |= place(result["x"], 28, 16)
    first |= place(result["y"], 44, 16)
    first |= place(result["score"], 60, 16)
    first |= place(result["dx"], 76, 5)
    first |= place(result["dy"], 81, 5)
    second = place(result["xx"], 0, 24)
    second |= place(result["xy"], 24, 24)
    second |= place(result["yy"], 48, 24)
    return first, second


def decode_result(first, second):
    return {
        "id": field(first, 0, 16),
        "status": field(first, 16, 4),
        "level": field(first, 20, 2),
        "camera": field(first, 22, 3),
        "flags": field(first, 25, 3),
        "x": field(first, 28, 16),
        "y": field(first, 44, 16),
        "score": signed(field(first, 60, 16), 16),
        "dx": field(first, 76, 5),
        "dy": field(first, 81, 5),
        "xx": field(second, 0, 24),
        "xy": signed(field(second, 24, 24), 24),
        "yy": field(second, 48, 24),
    }
