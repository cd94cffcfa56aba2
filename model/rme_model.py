#!/usr/bin/env python3
# ======================================================================
#  rme_model.py    Winkle-RME bit-exact reference model
# ======================================================================

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

EXEMPLAR_SIZE  = 6
SEARCH_SIZE    = 21
RESPONSE_SIZE  = 16
CHANNELS       = 128
BEAT_BYTES     = 32
EXEMPLAR_BEATS = EXEMPLAR_SIZE * EXEMPLAR_SIZE * CHANNELS // BEAT_BYTES
SEARCH_BEATS   = SEARCH_SIZE * SEARCH_SIZE * CHANNELS // BEAT_BYTES
TARGET_BEATS   = EXEMPLAR_BEATS + 3 * SEARCH_BEATS
STEPS_PER_MAP  = EXEMPLAR_SIZE * CHANNELS * EXEMPLAR_SIZE

KIND_EXEMPLAR  = 3
UQ_ONE         = 1 << 16
INT32_MIN      = -(1 << 31)
INT32_MAX      = (1 << 31) - 1

REG_INFLUENCE  = 0x014
REG_PENALTY    = 0x018
REG_WINDOW     = 0x040


# ======================================================================
#  Correlation
# ======================================================================

def as_map(values, size):
    array = np.asarray(values, dtype=np.int64)
    if array.shape != (size, size, CHANNELS):
        raise ValueError(f"map shape {array.shape}, expected ({size}, {size}, {CHANNELS})")
    if array.min() < -128 or array.max() > 127:
        raise ValueError("map value outside INT8")
    return array


def check_int32(response):
    if response.min() < INT32_MIN or response.max() > INT32_MAX:
        raise ValueError("response outside INT32")
    return response


def correlate(exemplar, search):
    """Direct form: R[i][j] = sum of Z[u][v][c] * X[i+u][j+v][c]."""
    exemplar = as_map(exemplar, EXEMPLAR_SIZE)
    search = as_map(search, SEARCH_SIZE)
    response = np.zeros((RESPONSE_SIZE, RESPONSE_SIZE), dtype=np.int64)
    for u in range(EXEMPLAR_SIZE):
        for v in range(EXEMPLAR_SIZE):
            window = search[u:u + RESPONSE_SIZE, v:v + RESPONSE_SIZE, :]
            response += window @ exemplar[u, v, :]
    return check_int32(response)


def steps():
    for u in range(EXEMPLAR_SIZE):
        for c in range(CHANNELS):
            for v in range(EXEMPLAR_SIZE):
                yield u, c, v


def correlate_steps(exemplar, search):
    """Step order of the array, reading operands from the stream layout."""
    exemplar_rows = signed_rows(exemplar, EXEMPLAR_SIZE)
    search_rows = signed_rows(search, SEARCH_SIZE)
    accumulator = np.zeros((RESPONSE_SIZE, RESPONSE_SIZE), dtype=np.int64)
    active = np.zeros((RESPONSE_SIZE, SEARCH_SIZE), dtype=np.int64)
    first = True

    for u, c, v in steps():
        offset = EXEMPLAR_SIZE * c + v
        word, byte = offset >> 5, offset & 31
        operand = exemplar_rows[u][BEAT_BYTES * word + byte]

        # slice load at v = 0, else shift one byte toward byte 0
        if v == 0:
            start = SEARCH_SIZE * c
            active[:, :] = search_rows[u:u + RESPONSE_SIZE, start:start + SEARCH_SIZE]
        else:
            active[:, :-1] = active[:, 1:]
            active[:, -1] = 0

        product = operand * active[:, :RESPONSE_SIZE]
        accumulator = product if first else accumulator + product
        first = False

    return check_int32(accumulator)


# ======================================================================
#  Stream layout
# ======================================================================

def map_bytes(values, size):
    """Rows in order, byte offset within a row = width x channel + column."""
    array = as_map(values, size)
    return (array.transpose(0, 2, 1).reshape(-1) & 0xFF).astype(np.uint8).tobytes()


def signed_rows(values, size):
    data = np.frombuffer(map_bytes(values, size), dtype=np.int8).astype(np.int64)
    return data.reshape(size, size * CHANNELS)


def pack_map(values):
    array = np.asarray(values)
    size = array.shape[0]
    data = map_bytes(array, size)
    return [int.from_bytes(data[k:k + BEAT_BYTES], "little")
            for k in range(0, len(data), BEAT_BYTES)]


def unpack_map(words, size):
    data = b"".join(tdata_bytes(word) for word in words)
    if len(data) != size * size * CHANNELS:
        raise ValueError("wrong number of beats for the map size")
    rows = np.frombuffer(data, dtype=np.int8).astype(np.int64)
    return rows.reshape(size, CHANNELS, size).transpose(0, 2, 1).copy()


def tdata_bytes(tdata):
    if isinstance(tdata, (bytes, bytearray)):
        if len(tdata) != BEAT_BYTES:
            raise ValueError("tdata must be 32 bytes")
        return bytes(tdata)
    if tdata < 0 or tdata >> (8 * BEAT_BYTES):
        raise ValueError("tdata outside 256 bits")
    return int(tdata).to_bytes(BEAT_BYTES, "little")


def tdata_int(tdata):
    return int.from_bytes(tdata_bytes(tdata), "little")


@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: int


def tuser_of(kind, track):
    return (track & 0x7F) << 2 | (kind & 0x3)


def map_beats(values, kind, track):
    words = pack_map(values)
    user = tuser_of(kind, track)
    return [Beat(word, user, int(k == len(words) - 1)) for k, word in enumerate(words)]


def target_beats(exemplar, searches, track):
    beats = map_beats(exemplar, KIND_EXEMPLAR, track)
    for scale, search in enumerate(searches):
        beats += map_beats(search, scale, track)
    return beats


# ======================================================================
#  Post-processor
# ======================================================================

@dataclass
class Config:
    window: list = field(default_factory=lambda: [0xFFFF] * RESPONSE_SIZE)
    influence: int = 0
    penalty: int = 0xFFFF

    def write(self, address, data, strobe=0xF):
        mask = sum(0xFF << (8 * k) for k in range(4) if strobe >> k & 1)
        if address == REG_INFLUENCE:
            self.influence = merge16(self.influence, data, mask)
        elif address == REG_PENALTY:
            self.penalty = merge16(self.penalty, data, mask)
        elif REG_WINDOW <= address < REG_WINDOW + 4 * RESPONSE_SIZE and address % 4 == 0:
            index = (address - REG_WINDOW) // 4
            self.window[index] = merge16(self.window[index], data, mask)


def merge16(old, data, mask):
    return (old & ~mask | data & mask) & 0xFFFF


def rhu(numerator):
    """floor(numerator / 2^16 + 1/2)"""
    return (numerator + (UQ_ONE >> 1)) >> 16


def window_loss(config):
    loss = []
    for weight_row in config.window:
        row = []
        for weight_column in config.window:
            weight = rhu(weight_row * weight_column)
            row.append(config.influence - rhu(config.influence * weight))
        loss.append(row)
    return loss


def score(response, loss):
    return response - rhu(abs(response) * loss)


def score_map(response, loss):
    values = np.asarray(response).tolist()
    return [[score(values[i][j], loss[i][j]) for j in range(RESPONSE_SIZE)]
            for i in range(RESPONSE_SIZE)]


def first_maximum(scores):
    best = None
    for i in range(RESPONSE_SIZE):
        for j in range(RESPONSE_SIZE):
            if best is None or scores[i][j] > scores[best[0]][best[1]]:
                best = (i, j)
    return best


def quarter_offset(before, centre, after):
    """Vertex of the parabola through the three scores, in quarter cells."""
    n = after - before
    d = 2 * (2 * centre - before - after)
    if d == 0:
        return 0
    if d < 0:
        raise ValueError("centre is not a maximum")
    scaled = 8 * abs(n)
    if scaled < d:
        magnitude = 0
    elif scaled < 3 * d:
        magnitude = 1
    else:
        magnitude = 2
    return magnitude if n > 0 else -magnitude


def refined_position(scores, i, j):
    last = RESPONSE_SIZE - 1
    centre = scores[i][j]
    row_offset = 0
    column_offset = 0
    if 0 < i < last:
        row_offset = quarter_offset(scores[i - 1][j], centre, scores[i + 1][j])
    if 0 < j < last:
        column_offset = quarter_offset(scores[i][j - 1], centre, scores[i][j + 1])
    return 4 * i + row_offset, 4 * j + column_offset


def penalize(peak, penalty, scale):
    if scale == 1:
        return peak
    return peak - rhu(abs(peak) * (UQ_ONE - penalty))


def choose_scale(penalized):
    best = 1
    for scale in (0, 2):
        if penalized[scale] > penalized[best]:
            best = scale
    return best


@dataclass(frozen=True)
class Record:
    score: int
    scale: int
    row: int
    column: int
    track: int
    error: int = 0

    @property
    def word(self):
        return ((self.score & 0xFFFFFFFF)
                | (self.column & 0xFF) << 32
                | (self.row & 0xFF) << 40
                | (self.scale & 0x3) << 48
                | (self.track & 0x7F) << 50
                | (self.error & 0x1) << 63)

    @property
    def care(self):
        """Bits a testbench compares; a flagged record leaves score, position and scale open."""
        if self.error:
            return ((1 << 14) - 1) << 50
        return (1 << 64) - 1

    @staticmethod
    def unpack(word):
        score = word & 0xFFFFFFFF
        if score >> 31:
            score -= 1 << 32
        return Record(score=score,
                      scale=word >> 48 & 0x3,
                      row=signed8(word >> 40 & 0xFF),
                      column=signed8(word >> 32 & 0xFF),
                      track=word >> 50 & 0x7F,
                      error=word >> 63 & 0x1)


def signed8(value):
    return value - 256 if value & 0x80 else value


@dataclass
class ScaleResult:
    peak: int
    penalized: int
    row: int
    column: int


def scale_result(response, loss, penalty, scale):
    scores = score_map(response, loss)
    i, j = first_maximum(scores)
    row, column = refined_position(scores, i, j)
    peak = scores[i][j]
    return ScaleResult(peak, penalize(peak, penalty, scale), row, column)


def target_record(responses, config, track, error=0):
    loss = window_loss(config)
    results = [scale_result(response, loss, config.penalty, scale)
               for scale, response in enumerate(responses)]
    scale = choose_scale([result.penalized for result in results])
    winner = results[scale]
    return Record(winner.penalized, scale, winner.row, winner.column, track, int(bool(error)))


# ======================================================================
#  Stream parser
# ======================================================================

@dataclass
class Map:
    position: int
    kind: int
    track: int
    values: object = None
    flags: set = field(default_factory=set)

    @property
    def phantom(self):
        return "phantom" in self.flags


@dataclass
class Target:
    track: int
    maps: list = field(default_factory=list)

    @property
    def error(self):
        return any(item.flags for item in self.maps)


@dataclass
class StreamResult:
    targets: list
    records: list
    maps_computed: int
    flagged_maps: int
    pending_beats: int
    dropped_beats: int = 0


class Loader:
    """Frames maps and assembles targets as the loader does.

    A map ends at its TLAST beat or at its beat count, whichever comes first.
    A map cut short by TLAST is flagged, and its missing beats count as
    written. A map that reaches its count without TLAST is flagged, and the
    beats that follow are dropped up to and including the next TLAST.
    """

    def __init__(self):
        self.targets = []
        self.dropped = 0
        self.reset()

    def reset(self):
        """Core reset: the open map and target are lost, and the next beat
        is taken as the first beat of a map at position E."""
        self.current = None
        self.beats = []
        self.kind = None
        self.track = None
        self.flags = set()
        self.discarding = False

    def push(self, beat):
        tdata, tuser, tlast = beat if isinstance(beat, tuple) else (beat.tdata, beat.tuser, beat.tlast)
        if self.discarding:
            self.dropped += 1
            self.discarding = not tlast
            return
        if not self.beats:
            self.kind = tuser & 0x3
            self.track = tuser >> 2 & 0x7F
            self.flags = set()
        self.beats.append(tdata_int(tdata))
        length = EXEMPLAR_BEATS if self.kind == KIND_EXEMPLAR else SEARCH_BEATS
        if len(self.beats) == length:
            if not tlast:
                self.flags.add("tlast")
                self.discarding = True
            self.close_map()
        elif tlast:
            self.flags.add("tlast")
            self.close_map()

    def close_map(self):
        size = EXEMPLAR_SIZE if self.kind == KIND_EXEMPLAR else SEARCH_SIZE
        length = EXEMPLAR_BEATS if self.kind == KIND_EXEMPLAR else SEARCH_BEATS
        # The rows of a cut map keep what their slots held. The map is
        # flagged, so zeros stand in for the missing beats.
        values = unpack_map(self.beats + [0] * (length - len(self.beats)), size)
        self.beats = []

        if self.kind == KIND_EXEMPLAR:
            if self.current is not None:
                self.close_target()
            self.current = Target(self.track)
            self.current.maps.append(Map(0, self.kind, self.track, values, self.flags))
            return

        if self.current is None:
            self.current = Target(self.track)
            self.current.maps.append(Map(0, KIND_EXEMPLAR, self.track, None, {"phantom"}))
        position = len(self.current.maps)
        flags = set(self.flags)
        if self.kind != position - 1:
            flags.add("kind")
        if self.track != self.current.track:
            flags.add("track")
        self.current.maps.append(Map(position, self.kind, self.track, values, flags))
        if position == 3:
            self.targets.append(self.current)
            self.current = None

    def close_target(self):
        while len(self.current.maps) < 4:
            position = len(self.current.maps)
            self.current.maps.append(Map(position, position - 1, self.current.track, None, {"phantom"}))
        self.targets.append(self.current)
        self.current = None


CORE_RESET = "core reset"


def run_stream(beats, config=None, correlator=correlate):
    """Records of a beat stream. config is one Config or one per target.
    CORE_RESET in the stream stands for a core reset between two beats."""
    loader = Loader()
    for beat in beats:
        if beat is CORE_RESET:
            loader.reset()
        else:
            loader.push(beat)

    records = []
    zero_exemplar = np.zeros((EXEMPLAR_SIZE, EXEMPLAR_SIZE, CHANNELS), dtype=np.int64)
    zero_search = np.zeros((SEARCH_SIZE, SEARCH_SIZE, CHANNELS), dtype=np.int64)
    for index, target in enumerate(loader.targets):
        # A phantom map is computed on whatever its slots held; the record is flagged, so zeros stand in.
        exemplar = target.maps[0].values if not target.maps[0].phantom else zero_exemplar
        responses = []
        for item in target.maps[1:]:
            search = item.values if not item.phantom else zero_search
            responses.append(correlator(exemplar, search))
        if config is None:
            target_config = Config()
        elif isinstance(config, Config):
            target_config = config
        else:
            target_config = config[index]
        records.append(target_record(responses, target_config, target.track, target.error))

    flagged = sum(1 for target in loader.targets for item in target.maps if item.flags)
    pending = len(loader.beats)
    return StreamResult(loader.targets, records, 3 * len(loader.targets), flagged, pending, loader.dropped)


def checked_correlate(exemplar, search):
    direct = correlate(exemplar, search)
    stepped = correlate_steps(exemplar, search)
    if not np.array_equal(direct, stepped):
        raise AssertionError("step order and direct form disagree")
    return direct


# ======================================================================
#  Case files
# ======================================================================

def hex_words(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            try:
                words.append([int(item.replace("_", ""), 16) for item in text.split()])
            except ValueError:
                raise ValueError(f"{path}:{number}: not hex: {line.strip()}")
    return words


def read_beats(path):
    beats = []
    for number, line in enumerate(hex_words(path), 1):
        if len(line) != 3:
            raise ValueError(f"{path}: beat {number} has {len(line)} fields, expected 3")
        beats.append(Beat(*line))
    return beats


def read_writes(path):
    writes = []
    for line in hex_words(path):
        if len(line) != 2:
            raise ValueError(f"{path}: a register write needs address and data")
        writes.append(tuple(line))
    return writes


def config_from_writes(writes):
    config = Config()
    for address, data in writes:
        config.write(address, data)
    return config


def format_beat(beat):
    return f"{beat.tdata:064x} {beat.tuser:03x} {beat.tlast:x}"


def format_record(record):
    return f"{record.word:016x} {record.care:016x}"


# ======================================================================
#  Self-checks
# ======================================================================

def random_map(generator, size, low=-128, high=127):
    return generator.integers(low, high + 1, size=(size, size, CHANNELS), dtype=np.int64)


def zero_target():
    exemplar = np.zeros((EXEMPLAR_SIZE, EXEMPLAR_SIZE, CHANNELS), dtype=np.int64)
    search = np.zeros((SEARCH_SIZE, SEARCH_SIZE, CHANNELS), dtype=np.int64)
    return exemplar, search


def zero_map_beats(kind, track):
    exemplar, search = zero_target()
    return map_beats(exemplar if kind == KIND_EXEMPLAR else search, kind, track)


def with_tlast(beats, index, value):
    beats = list(beats)
    beat = beats[index]
    beats[index] = Beat(beat.tdata, beat.tuser, value)
    return beats


def stream_of(*maps):
    beats = []
    for item in maps:
        beats += item
    return beats


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {message}")


def check_correlation(checker):
    generator = np.random.default_rng(2024)
    pairs = [(random_map(generator, EXEMPLAR_SIZE), random_map(generator, SEARCH_SIZE))
             for _ in range(3)]
    pairs.append((np.full((6, 6, 128), -128), np.full((21, 21, 128), -128)))
    pairs.append((np.full((6, 6, 128), 127), np.full((21, 21, 128), -128)))
    for index, (exemplar, search) in enumerate(pairs):
        checker.expect(np.array_equal(correlate(exemplar, search), correlate_steps(exemplar, search)),
                       f"pair {index}: step order and direct form disagree")

    checker.expect(len(list(steps())) == STEPS_PER_MAP == 4608, "a map is not 4,608 steps")
    checker.expect(list(steps())[:7] == [(0, 0, 0), (0, 0, 1), (0, 0, 2), (0, 0, 3), (0, 0, 4), (0, 0, 5), (0, 1, 0)],
                   "steps are not v innermost, then c")

    # largest magnitudes, exact
    extremes = [(-128, -128, 75_497_472), (127, 127, 74_322_432), (127, -128, -74_907_648)]
    for z, x, expected in extremes:
        response = correlate(np.full((6, 6, 128), z), np.full((21, 21, 128), x))
        checker.expect(set(response.reshape(-1).tolist()) == {expected},
                       f"Z = {z}, X = {x} should give {expected} everywhere")

    # scalar definition at one lane
    exemplar, search = pairs[0]
    i, j = 11, 4
    total = sum(int(exemplar[u, v, c]) * int(search[i + u, j + v, c])
                for u in range(6) for v in range(6) for c in range(CHANNELS))
    checker.expect(total == correlate(exemplar, search)[i, j], "direct form differs from the scalar sum")


def check_layout(checker):
    generator = np.random.default_rng(7)
    exemplar = random_map(generator, EXEMPLAR_SIZE)
    search = random_map(generator, SEARCH_SIZE)
    for values, size, beats in ((exemplar, EXEMPLAR_SIZE, EXEMPLAR_BEATS), (search, SEARCH_SIZE, SEARCH_BEATS)):
        words = pack_map(values)
        checker.expect(len(words) == beats, f"{size}x{size} map packs into {len(words)} beats, expected {beats}")
        checker.expect(np.array_equal(unpack_map(words, size), values), f"{size}x{size} map does not round-trip")

    # Z[u][v][c] is byte 6c + v of exemplar row u, X[r][col][c] byte 21c + col of search row r
    words = pack_map(exemplar)
    u, v, c = 4, 5, 97
    offset = 24 * u * BEAT_BYTES + 6 * c + v
    byte = words[offset // BEAT_BYTES] >> (8 * (offset % BEAT_BYTES)) & 0xFF
    checker.expect(signed8(byte) == exemplar[u, v, c], "exemplar byte address rule broken")
    words = pack_map(search)
    r, column, c = 17, 20, 127
    offset = 84 * r * BEAT_BYTES + 21 * c + column
    byte = words[offset // BEAT_BYTES] >> (8 * (offset % BEAT_BYTES)) & 0xFF
    checker.expect(signed8(byte) == search[r, column, c], "search byte address rule broken")
    checker.expect(words[0] & 0xFF == int(search[0, 0, 0]) & 0xFF, "byte 0 is not in bits 7:0")

    beats = target_beats(exemplar, [search] * 3, 0x2A)
    checker.expect(len(beats) == TARGET_BEATS == 5436, f"a target is {len(beats)} beats")
    checker.expect([beat.tuser for beat in beats[143:146]] == [0xAB, 0xA8, 0xA8]
                   and [beat.tlast for beat in beats[142:145]] == [0, 1, 0],
                   "TUSER or TLAST wrong at the end of the exemplar")

    record = Record(score=-9800, scale=1, row=27, column=30, track=0x15, error=0)
    checker.expect(record.word == 0x0055_1B1E_FFFF_D9B8, f"record packs to {record.word:016x}")
    checker.expect(Record.unpack(record.word) == record, "record does not round-trip")
    flagged = Record(score=0, scale=0, row=0, column=0, track=0x7F, error=1)
    checker.expect(flagged.word == 0x81FC_0000_0000_0000, f"flagged record packs to {flagged.word:016x}")
    checker.expect(flagged.care == 0xFFFC_0000_0000_0000, f"flagged care mask {flagged.care:016x}")


def cut(beats, count):
    """The first count beats of a map, with TLAST on the last of them."""
    return with_tlast(beats[:count], count - 1, 1)


def lengthened(beats):
    """A map one beat long: TLAST moves to an extra beat after the last."""
    last = beats[-1]
    return with_tlast(beats, -1, 0) + [Beat(0, last.tuser, 1)]


def check_stream(checker):
    good = [zero_map_beats(3, 0x11)] + [zero_map_beats(k, 0x11) for k in range(3)]
    target = stream_of(*good)
    exemplar = zero_map_beats(3, 0x22)
    scales = [zero_map_beats(k, 0x22) for k in range(3)]
    next_target = stream_of(exemplar, *scales)

    # name, beats, flags of the records, tracks of the records, dropped beats
    scenarios = [
        ("good targets", target + next_target, [0, 0], [0x11, 0x22], 0),
        ("early TLAST in the exemplar", stream_of(cut(good[0], 51), *good[1:]) + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("early TLAST in a search map", stream_of(good[0], good[1], cut(good[2], 701), good[3]) + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("a map one beat short", stream_of(good[0], good[1], good[2], cut(good[3], SEARCH_BEATS - 1))
         + next_target, [1, 0], [0x11, 0x22], 0),
        ("TLAST on a map's first beat", stream_of(good[0], cut(good[1], 1), good[2], good[3]) + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("a map one beat long", stream_of(good[0], good[1], lengthened(good[2]), good[3]) + next_target,
         [1, 0], [0x11, 0x22], 1),
        ("a map one beat long across targets",
         stream_of(good[0], good[1], good[2], lengthened(good[3])) + next_target,
         [1, 0], [0x11, 0x22], 1),
        # scale 1 is dropped, so scale 2 takes S1 with the wrong kind and a phantom closes the target
        ("missing TLAST", stream_of(good[0], with_tlast(good[1], -1, 0), good[2], good[3]) + next_target,
         [1, 0], [0x11, 0x22], SEARCH_BEATS),
        ("wrong kind", stream_of(good[0], good[1], zero_map_beats(2, 0x11), zero_map_beats(1, 0x11)) + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("wrong track", stream_of(good[0], good[1], good[2], zero_map_beats(2, 0x33)) + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("missing exemplar", stream_of(*good[1:]) + next_target, [1, 0], [0x11, 0x22], 0),
        ("missing exemplar, scale 1 first", stream_of(zero_map_beats(1, 0x44), good[2], good[3]) + next_target,
         [1, 0], [0x44, 0x22], 0),
        ("exemplar inside a target", stream_of(good[0], good[1]) + next_target, [1, 0], [0x11, 0x22], 0),
        ("scale 2 missing", stream_of(good[0], good[1], good[2]) + next_target, [1, 0], [0x11, 0x22], 0),
        ("scale after a whole target", target + stream_of(*scales), [0, 1], [0x11, 0x22], 0),
        # a core reset 1,000 beats into scale 0, then the source sends the other 764 beats
        ("resumed after a core reset",
         stream_of(good[0], good[1][:1000]) + [CORE_RESET] + good[1][1000:] + next_target,
         [1, 0], [0x11, 0x22], 0),
        ("resumed after a core reset, read as an exemplar",
         stream_of(good[0], good[1][:1000]) + [CORE_RESET]
         + [Beat(good[1][1000].tdata, tuser_of(3, 0x55), 0)] + good[1][1001:] + next_target,
         [1, 0], [0x55, 0x22], SEARCH_BEATS - 1000 - EXEMPLAR_BEATS),
    ]
    for name, beats, flags, tracks, dropped in scenarios:
        result = run_stream(beats)
        got_flags = [record.error for record in result.records]
        got_tracks = [record.track for record in result.records]
        checker.expect(got_flags == flags and got_tracks == tracks and result.maps_computed == 6
                       and not result.pending_beats and result.dropped_beats == dropped,
                       f"{name}: flags {got_flags}, tracks {[hex(t) for t in got_tracks]}, "
                       f"maps {result.maps_computed}, pending {result.pending_beats}, "
                       f"dropped {result.dropped_beats}")

    # a TLAST one beat late flags only its own map
    result = run_stream(stream_of(good[0], lengthened(good[1]), good[2], good[3]))
    flags = [bool(item.flags) for item in result.targets[0].maps]
    checker.expect(flags == [False, True, False, False], f"late TLAST inside a target flags maps {flags}")

    # a cut map keeps its beats in place, the missing ones counted as written
    result = run_stream(stream_of(good[0], cut(good[1], 701), good[2], good[3]))
    maps = result.targets[0].maps
    checker.expect(len(maps) == 4 and maps[1].flags == {"tlast"} and not maps[2].flags,
                   "a cut map is not followed by a map at its own position")

    # an unfinished target gives no record yet
    result = run_stream(stream_of(good[0], good[1]) + good[2][:10])
    checker.expect(not result.records and result.pending_beats == 10, "an unfinished target gave a record")


def self_check():
    checker = Checker()
    check_correlation(checker)
    check_layout(checker)
    check_stream(checker)
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


# ======================================================================
#  Command line
# ======================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(description="Winkle-RME reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("check", help="run the model's self-checks")
    records = commands.add_parser("records", help="print the records of a beat file")
    records.add_argument("beats", help="beat file: tdata tuser tlast in hex, one beat a line")
    records.add_argument("--regs", help="register writes applied before the stream: address data in hex")
    records.add_argument("--steps", action="store_true", help="use the step-order correlation as well")
    arguments = parser.parse_args(argv)

    if arguments.command == "check":
        return self_check()

    config = config_from_writes(read_writes(arguments.regs)) if arguments.regs else Config()
    correlator = checked_correlate if arguments.steps else correlate
    result = run_stream(read_beats(arguments.beats), config, correlator)
    for record in result.records:
        print(format_record(record))
    if result.pending_beats:
        print(f"// {result.pending_beats} beats of an unfinished map", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
