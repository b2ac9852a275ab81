#!/usr/bin/env python3
# =============================================================================
#  uhuru_model.py   packet-level reference model of uhuru_sme
# =============================================================================

import argparse
import math
import sys

# -----------------------------------------------------------------------------
#  Sizes
# -----------------------------------------------------------------------------

LEVELS          = 3
POSITIONS       = 8
MODEL_ENTRIES   = 2048
PYRAMID_BANKS   = 8
PYRAMID_WORDS   = 512
LEVEL_BASE      = (0, 384, 480)
SCORE_BITS      = 21
ENTRY_CEILING   = 256
MALFORMED_LIMIT = 255

# -----------------------------------------------------------------------------
#  Packet types and registers
# -----------------------------------------------------------------------------

TYPE_NULL     = 0x00
TYPE_REGISTER = 0x01
TYPE_MODEL    = 0x02
TYPE_ROI      = 0x03

COMMAND        = 0x00
SEARCH_CONTROL = 0x01
ROI_SIZE       = 0x02
POSE_SHAPE     = 0x03
LEVEL_POSES    = (0x04, 0x05, 0x06)
THRESHOLD      = (0x08, 0x09, 0x0A)
REGISTERS      = (COMMAND, SEARCH_CONTROL, ROI_SIZE, POSE_SHAPE) + LEVEL_POSES + THRESHOLD

START        = 1 << 0
ABORT        = 1 << 1
ROI_BEGIN    = 1 << 2
ROI_COMMIT   = 1 << 3
MODEL_BEGIN  = 1 << 4
MODEL_COMMIT = 1 << 5

# -----------------------------------------------------------------------------
#  Trailer status bits
# -----------------------------------------------------------------------------

TRAILER        = 1 << 63
DONE           = 1 << 0
ABORTED        = 1 << 1
RESET          = 1 << 2
REFUSED_ROI    = 1 << 3
REFUSED_MODEL  = 1 << 4
REFUSED_POSES  = 1 << 5
START_DROPPED  = 1 << 6
BOUND_USED     = 1 << 7

SENTINEL = "F" * 17


def cosine_entry(k):
    value = 64.0 * math.cos(2.0 * math.pi * k / 128.0)
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude if value >= 0 else -magnitude)


COS = [cosine_entry(k) for k in range(128)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class UnknownData(Exception):
    pass


# =============================================================================
#  Points and entries
# =============================================================================

def encode_point(dx, dy, direction, valid=True):
    return ((dx & 0x1FF) | ((dy & 0xFF) << 9) | ((direction & 0x7F) << 17)
            | (int(bool(valid)) << 24))


def decode_point(word):
    return (signed(word, 9), signed(word >> 9, 8), (word >> 17) & 0x7F, (word >> 24) & 1)


def entry_points(low, high):
    return [low & 0xFFFFFFFF, low >> 32, high & 0xFFFFFFFF, high >> 32]


def distinct_rows(points):
    classes = [(word >> 9) & 3 for word in points if (word >> 24) & 1]
    return len(classes) == len(set(classes))


# =============================================================================
#  Pyramid store
# =============================================================================

def level_size(roi_words, roi_rows, level):
    return roi_words >> level, roi_rows >> level


def word_location(level, words, y, w):
    bank = 2 * (y % 4) + (w % 2)
    address = LEVEL_BASE[level] + (y // 4) * ((words + 1) // 2) + w // 2
    return bank, address


def span_locations(level, words, rows, y, column):
    """Bank and address of every word that a span at (column, y) reads."""
    if y < 0 or y >= rows:
        return []
    first = column // 8
    needed = [first] if column % 8 == 0 else [first, first + 1]
    return [word_location(level, words, y, w) for w in needed if 0 <= w < words]


def refinement_window(x, y, rotation, scale, words, rows, rotations, scales):
    """Rows, poses and first position of the group for one candidate."""
    row_list = [r for r in (2 * y - 1, 2 * y, 2 * y + 1) if 0 <= r < rows]
    scale_list = [s for s in (scale - 1, scale, scale + 1) if 0 <= s < scales]
    rotation_list = [(rotation - 1) % rotations, rotation, (rotation + 1) % rotations]
    first = min(max(2 * x - 3, 0), 8 * words - 8)
    return row_list, scale_list, rotation_list, first


class PyramidStore:

    def __init__(self):
        self.banks = [[None] * PYRAMID_WORDS for _ in range(PYRAMID_BANKS)]

    def write(self, level, words, y, w, value):
        bank, address = word_location(level, words, y, w)
        self.banks[bank][address] = value

    def level_pixels(self, level, words, rows):
        """Pixels of one level as rows of bytes, None where never written."""
        image = []
        for y in range(rows):
            line = []
            for w in range(words):
                bank, address = word_location(level, words, y, w)
                value = self.banks[bank][address]
                for k in range(8):
                    line.append(None if value is None else (value >> (8 * k)) & 0xFF)
            image.append(line)
        return image


# =============================================================================
#  Search
# =============================================================================

class SearchConfig:

    def __init__(self, registers):
        self.bound = registers[SEARCH_CONTROL] & 1
        self.roi_words = registers[ROI_SIZE] & 0x1F
        self.roi_rows = (registers[ROI_SIZE] >> 8) & 0xFF
        self.rotations = registers[POSE_SHAPE] & 0xFF
        self.scales = (registers[POSE_SHAPE] >> 8) & 0xF
        self.entries = [registers[a] & 0xFFF for a in LEVEL_POSES]
        self.base = [(registers[a] >> 16) & 0x7FF for a in LEVEL_POSES]
        self.threshold = [signed(registers[a], SCORE_BITS) for a in THRESHOLD]

    def poses_fit(self):
        if not 1 <= self.rotations <= 128 or not 1 <= self.scales <= 8:
            return False
        poses = self.rotations * self.scales
        for level in range(LEVELS):
            if self.entries[level] == 0:
                return False
            if self.base[level] + poses * self.entries[level] > MODEL_ENTRIES:
                return False
        return True


class Job:

    __slots__ = ("level", "row", "first", "pose", "scores", "issued", "stopped", "best")

    def __init__(self, level, row, first, pose):
        self.level = level
        self.row = row
        self.first = first
        self.pose = pose


class Candidate:

    __slots__ = ("x", "y", "rotation", "scale", "score")

    def __init__(self, x, y, rotation, scale, score):
        self.x = x
        self.y = y
        self.rotation = rotation
        self.scale = scale
        self.score = score

    def key(self):
        return (self.x, self.y, self.rotation, self.scale, self.score)


class SearchOutcome:

    def __init__(self):
        self.candidates = [[], [], []]
        self.jobs = [[], [], []]

    @property
    def results(self):
        return self.candidates[0]


class Search:
    """One search over a snapshot of both stores, in issue order."""

    def __init__(self, config, pyramid, model):
        self.config = config
        self.model = model
        self.images = []
        for level in range(LEVELS):
            words, rows = level_size(config.roi_words, config.roi_rows, level)
            self.images.append(pyramid.level_pixels(level, words, rows))
        self.pose_cache = {}

    def pose_entries(self, level, pose):
        key = (level, pose)
        if key not in self.pose_cache:
            count = self.config.entries[level]
            first = self.config.base[level] + pose * count
            decoded = []
            for index in range(first, first + count):
                entry = self.model[index]
                if entry is None:
                    raise UnknownData("model entry %d is read but was never written" % index)
                decoded.append([decode_point(word) for word in entry])
            self.pose_cache[key] = decoded
        return self.pose_cache[key]

    def run_job(self, level, row, first, pose):
        config = self.config
        image = self.images[level]
        rows = len(image)
        columns = len(image[0]) if rows else 0
        threshold = config.threshold[level]
        entries = self.pose_entries(level, pose)
        scores = [0] * POSITIONS
        issued = None
        for index, points in enumerate(entries):
            for dx, dy, direction, valid in points:
                if not valid:
                    continue
                y = row + dy
                if y < 0 or y >= rows:
                    continue
                line = image[y]
                for position in range(POSITIONS):
                    x = first + position + dx
                    if x < 0 or x >= columns:
                        continue
                    pixel = line[x]
                    if pixel is None:
                        raise UnknownData("level %d pixel (%d, %d) is read but was never written"
                                          % (level, x, y))
                    if pixel & 0x80:
                        scores[position] += COS[(direction - (pixel & 0x7F)) % 128]
            remaining = len(entries) - index - 1
            if issued is None and config.bound and remaining:
                if all(s + ENTRY_CEILING * remaining < threshold for s in scores):
                    issued = index + 1
        job = Job(level, row, first, pose)
        job.scores = scores
        job.stopped = issued is not None
        job.issued = issued if issued is not None else len(entries)
        job.best = None
        for position, score in enumerate(scores):
            if score >= threshold and (job.best is None or score > scores[job.best]):
                job.best = position
        return job

    def best_of(self, jobs):
        best = None
        for job in jobs:
            if job.best is None:
                continue
            score = job.scores[job.best]
            if best is None or score > best[0]:
                best = (score, job)
        return best

    def candidate(self, best):
        score, job = best
        rotations = self.config.rotations
        return Candidate(job.first + job.best, job.row, job.pose % rotations,
                         job.pose // rotations, score)

    def run(self):
        config = self.config
        outcome = SearchOutcome()
        poses = config.rotations * config.scales

        # Top level
        words, rows = level_size(config.roi_words, config.roi_rows, 2)
        for y in range(rows):
            for block in range(words):
                jobs = [self.run_job(2, y, 8 * block, pose) for pose in range(poses)]
                outcome.jobs[2].extend(jobs)
                best = self.best_of(jobs)
                if best is not None:
                    outcome.candidates[2].append(self.candidate(best))

        # Refinement
        for level in (1, 0):
            words, rows = level_size(config.roi_words, config.roi_rows, level)
            for parent in outcome.candidates[level + 1]:
                row_list, scale_list, rotation_list, first = refinement_window(
                    parent.x, parent.y, parent.rotation, parent.scale,
                    words, rows, config.rotations, config.scales)
                jobs = []
                for row in row_list:
                    for scale in scale_list:
                        for rotation in rotation_list:
                            pose = scale * config.rotations + rotation
                            jobs.append(self.run_job(level, row, first, pose))
                outcome.jobs[level].extend(jobs)
                best = self.best_of(jobs)
                if best is not None:
                    outcome.candidates[level].append(self.candidate(best))
        return outcome


def result_beat(candidate):
    return (((candidate.score & ((1 << SCORE_BITS) - 1)) << 25) | (candidate.scale << 22)
            | (candidate.rotation << 15) | (candidate.y << 8) | candidate.x)


# =============================================================================
#  Engine
# =============================================================================

class SearchRecord:

    def __init__(self, config, outcome):
        self.config = config
        self.outcome = outcome
        self.status = 0
        self.trailer = None

    def ended(self, status):
        """Status of the trailer that ends a search that ran."""
        self.status |= status
        if self.config.bound:
            self.status |= BOUND_USED
        return self.status


class Engine:
    """State right after a core reset, fed one input beat at a time."""

    def __init__(self):
        self.pyramid = PyramidStore()
        self.model = [None] * MODEL_ENTRIES
        self.registers = {address: 0 for address in REGISTERS}
        self.roi_valid = False
        self.model_valid = False
        self.roi_open = False
        self.model_open = False
        self.malformed = 0
        self.state = "discard"
        self.load = None
        self.running = None
        self.records = []
        self.output = []
        self.trailer(RESET)

    # Result stream

    def trailer(self, status, levels=(0, 0, 0)):
        data = (TRAILER | (levels[2] << 32) | (levels[1] << 24) | (levels[0] << 16)
                | (self.malformed << 8) | status)
        self.output.append((1, data))
        self.malformed = 0
        return data

    def count_malformed(self):
        self.malformed = min(self.malformed + 1, MALFORMED_LIMIT)

    # Parser

    def beat(self, last, data):
        if self.state in ("discard", "skip"):
            if last:
                self.state = "header"
        elif self.state == "header":
            self.header(last, data)
        elif self.state == "model":
            self.model_beat(last, data)
        elif self.state == "roi":
            self.roi_beat(last, data)

    def drop(self, last, store=None):
        self.count_malformed()
        if store == "model":
            self.model_valid = False
            self.model_open = False
        elif store == "roi":
            self.roi_valid = False
            self.roi_open = False
        self.state = "header" if last else "skip"

    def header(self, last, data):
        kind = data >> 56

        # Store packets wait at their header while a search runs.
        if kind in (TYPE_MODEL, TYPE_ROI) and self.running is not None:
            self.finish_search()

        if kind == TYPE_NULL:
            self.state = "header" if last else "skip"

        elif kind == TYPE_REGISTER:
            if not last:
                self.drop(last)
            else:
                self.register_write((data >> 40) & 0xFF, data & 0xFFFFFFFF)

        elif kind == TYPE_MODEL:
            first = (data >> 32) & 0x7FF
            count = (data >> 16) & 0xFFF
            if not self.model_open:
                self.drop(last)
            elif count == 0 or first + count > MODEL_ENTRIES or last:
                self.drop(last, "model")
            else:
                self.load = {"first": first, "count": count, "index": 0, "low": 0}
                self.state = "model"

        elif kind == TYPE_ROI:
            level = (data >> 48) & 3
            y = (data >> 32) & 0x7F
            words, rows = level_size(self.registers[ROI_SIZE] & 0x1F,
                                     (self.registers[ROI_SIZE] >> 8) & 0xFF, min(level, 2))
            if not self.roi_open:
                self.drop(last)
            elif level == 3 or y >= rows or last:
                self.drop(last, "roi")
            else:
                self.load = {"level": level, "y": y, "words": words, "index": 0}
                self.state = "roi"

        else:
            self.drop(last)

    def model_beat(self, last, data):
        load = self.load
        index = load["index"]
        load["index"] += 1
        if index >= 2 * load["count"]:
            self.drop(last, "model")
            return
        if index % 2 == 0:
            load["low"] = data
        else:
            points = entry_points(load["low"], data)
            if not distinct_rows(points):
                self.drop(last, "model")
                return
            self.model[load["first"] + index // 2] = points
        if last:
            if index + 1 < 2 * load["count"]:
                self.drop(last, "model")
            else:
                self.state = "header"

    def roi_beat(self, last, data):
        load = self.load
        index = load["index"]
        load["index"] += 1
        roi_words = self.registers[ROI_SIZE] & 0x1F
        if index >= load["words"]:
            self.drop(last, "roi")
            return
        self.pyramid.write(load["level"], roi_words >> load["level"], load["y"], index, data)
        if last:
            if index + 1 < load["words"]:
                self.drop(last, "roi")
            else:
                self.state = "header"

    # Registers

    def register_write(self, address, value):
        if address == COMMAND:
            self.command(value)
        elif address == ROI_SIZE:
            words = value & 0x1F
            rows = (value >> 8) & 0xFF
            if 4 <= words <= 24 and words % 4 == 0 and 4 <= rows <= 128 and rows % 4 == 0:
                self.registers[ROI_SIZE] = value
                self.roi_valid = False
                self.roi_open = False
            else:
                self.count_malformed()
        elif address in REGISTERS:
            self.registers[address] = value
        else:
            self.count_malformed()

    def command(self, value):
        if value & ROI_BEGIN:
            self.roi_valid = False
            self.roi_open = True
        if value & MODEL_BEGIN:
            self.model_valid = False
            self.model_open = True
        if value & ROI_COMMIT:
            if self.roi_open:
                self.roi_valid = True
            self.roi_open = False
        if value & MODEL_COMMIT:
            if self.model_open:
                self.model_valid = True
            self.model_open = False
        if value & START:
            self.start()
        if value & ABORT:
            self.abort()

    # Search control

    def start(self):
        # The model has no time, so a search is taken to run until the next
        # ROI or model packet or the end of the input.
        if self.running is not None:
            self.running.status |= START_DROPPED
            return
        config = SearchConfig(self.registers)
        refusal = 0
        if not self.roi_valid:
            refusal |= REFUSED_ROI
        if not self.model_valid:
            refusal |= REFUSED_MODEL
        if not config.poses_fit():
            refusal |= REFUSED_POSES
        if refusal:
            record = SearchRecord(config, None)
            record.status = refusal
            record.trailer = self.trailer(refusal)
            self.records.append(record)
            return
        outcome = Search(config, self.pyramid, self.model).run()
        self.running = SearchRecord(config, outcome)
        self.records.append(self.running)

    def abort(self):
        record = self.running
        if record is None:
            return
        # Counts depend on timing, so an abort is taken as arriving before
        # the first candidate.
        record.trailer = self.trailer(record.ended(ABORTED))
        self.running = None

    def finish_search(self):
        record = self.running
        outcome = record.outcome
        for candidate in outcome.results:
            self.output.append((0, result_beat(candidate)))
        counts = tuple(len(outcome.candidates[level]) for level in range(LEVELS))
        record.trailer = self.trailer(record.ended(DONE), counts)
        self.running = None

    def finish(self):
        if self.running is not None:
            self.finish_search()
        return self.output


def run(beats):
    engine = Engine()
    for last, data in beats:
        engine.beat(last, data)
    engine.finish()
    return engine


# =============================================================================
#  Case files
# =============================================================================

def format_beat(last, data):
    return "%d%016X" % (last, data)


def read_beats(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.upper() == SENTINEL:
                return beats
            if len(text) != 17 or text[0] not in "01":
                raise ValueError("%s:%d: not a beat: %r" % (path, number, text))
            beats.append((int(text[0]), int(text[1:], 16)))
    raise ValueError("%s: no sentinel line" % path)


# =============================================================================
#  Self-test
# =============================================================================

def self_test():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))

    # Cosine table
    expect("COS[0]", COS[0], 64)
    expect("COS[32]", COS[32], 0)
    expect("COS[64]", COS[64], -64)
    expect("COS[96]", COS[96], 0)
    expect("COS[1]", COS[1], 64)
    expect("COS[63]", COS[63], -64)
    expect("COS[16]", COS[16], 45)
    expect("COS symmetry", all(COS[k] == COS[128 - k] for k in range(1, 128)), True)

    # Banking of spans
    expect("aligned span", span_locations(0, 24, 128, 5, 16), [(2, 13)])
    expect("unaligned span", span_locations(0, 24, 128, 5, 13), [(3, 12), (2, 13)])
    expect("level 2 span", span_locations(2, 6, 32, 31, 33), [(6, 503), (7, 503)])
    expect("span west of ROI", span_locations(1, 12, 64, 2, -3), [(4, 384)])
    expect("span east of ROI", span_locations(2, 6, 32, 0, 45), [(1, 482)])
    expect("row outside ROI", span_locations(0, 24, 128, 128, 8), [])
    last_level = word_location(2, 6, 31, 5)
    expect("last word of level 2", last_level, (7, 503))

    # Refinement window at x = 0 and at the east edge
    rows, scales, rotations, first = refinement_window(0, 0, 0, 0, 12, 64, 4, 3)
    expect("window rows at row 0", rows, [0, 1])
    expect("window scales at scale 0", scales, [0, 1])
    expect("window start at x = 0", first, 0)
    rows, scales, rotations, first = refinement_window(47, 31, 2, 2, 12, 64, 4, 3)
    expect("window rows at last row", rows, [61, 62, 63])
    expect("window scales at last scale", scales, [1, 2])
    expect("window start at east edge", first, 88)

    # Rotation wrap
    expect("wrap below 0", refinement_window(5, 5, 0, 0, 12, 64, 36, 1)[2], [35, 0, 1])
    expect("wrap above last", refinement_window(5, 5, 35, 0, 12, 64, 36, 1)[2], [34, 35, 0])
    expect("single rotation", refinement_window(5, 5, 0, 0, 12, 64, 1, 1)[2], [0, 0, 0])

    # Point fields and the distinct-row rule
    expect("point fields", decode_point(encode_point(-256, -128, 127)), (-256, -128, 127, 1))
    expect("distinct rows", distinct_rows([encode_point(0, dy, 0) for dy in (-1, 0, 1, 2)]), True)
    expect("shared row class", distinct_rows([encode_point(0, dy, 0) for dy in (-4, 0, 1, 2)]), False)

    # Trailer status, BOUND_USED from the value that the search took
    def write(address, value):
        return (1, (TYPE_REGISTER << 56) | (address << 40) | value)

    def model_load():
        return [write(COMMAND, MODEL_BEGIN), (0, (TYPE_MODEL << 56) | (1 << 16)), (0, 0), (1, 0),
                write(COMMAND, MODEL_COMMIT)]

    stores = [(1, 0), write(ROI_SIZE, 0x0404), write(COMMAND, ROI_BEGIN)]
    for level in range(LEVELS):
        words = 4 >> level
        for y in range(4 >> level):
            stores.append((0, (TYPE_ROI << 56) | (level << 48) | (y << 32)))
            stores += [(int(w == words - 1), 0) for w in range(words)]
    stores += [write(COMMAND, ROI_COMMIT)] + model_load()
    stores += [write(POSE_SHAPE, 0x101)] + [write(a, 1) for a in LEVEL_POSES + THRESHOLD]
    bound_on = [write(SEARCH_CONTROL, 1)]

    def statuses(beats):
        return [data & 0xFF for kind, data in run(beats).output if kind]

    expect("reset trailer", run([]).output, [(1, TRAILER | RESET)])
    expect("done, bound off", statuses(stores + [write(COMMAND, START)]), [RESET, DONE])
    expect("done, bound on", statuses(stores + bound_on + [write(COMMAND, START)]),
           [RESET, DONE | BOUND_USED])
    expect("aborted, bound on", statuses(stores + bound_on + [write(COMMAND, START),
                                                              write(COMMAND, ABORT)]),
           [RESET, ABORTED | BOUND_USED])
    expect("start and abort in one write",
           statuses(stores + bound_on + [write(COMMAND, START | ABORT)]),
           [RESET, ABORTED | BOUND_USED])
    expect("start dropped", statuses(stores + bound_on + [write(COMMAND, START)] * 2),
           [RESET, START_DROPPED | DONE | BOUND_USED])
    expect("refused starts", statuses(stores + bound_on + [
        write(POSE_SHAPE, 0), write(COMMAND, START), write(POSE_SHAPE, 0x101),
        write(COMMAND, MODEL_BEGIN | START), write(COMMAND, ROI_BEGIN | START)]),
           [RESET, REFUSED_POSES, REFUSED_MODEL, REFUSED_ROI | REFUSED_MODEL])
    expect("write behind the start", statuses(stores + bound_on + [
        write(COMMAND, START), write(SEARCH_CONTROL, 0)] + model_load() + [write(COMMAND, START)]),
           [RESET, DONE | BOUND_USED, DONE])
    expect("write during the search", statuses(stores + [
        write(COMMAND, START), (1, 0), write(SEARCH_CONTROL, 1)] + model_load()
        + [write(COMMAND, START)]),
           [RESET, DONE, DONE | BOUND_USED])

    # ROI_SIZE at its reset value, committed, leaves the top level no row
    empty = [(1, 0), write(COMMAND, ROI_BEGIN | ROI_COMMIT)] + model_load()
    empty += [write(POSE_SHAPE, 0x101)] + [write(a, 1) for a in LEVEL_POSES + THRESHOLD]
    expect("empty ROI", run(empty + [write(COMMAND, START)]).output,
           [(1, TRAILER | RESET), (1, TRAILER | DONE)])

    for failure in failures:
        print("FAIL " + failure)
    print("self-test %s (%d failures)" % ("passed" if not failures else "failed", len(failures)))
    return not failures


# =============================================================================
#  Command line
# =============================================================================

def summary(engine, stream):
    for number, record in enumerate(engine.records):
        if record.outcome is None:
            stream.write("// search %d refused, trailer %016X\n" % (number, record.trailer))
            continue
        jobs = record.outcome.jobs
        stream.write("// search %d trailer %016X, candidates %s, jobs %s, stopped %s\n" % (
            number, record.trailer,
            [len(record.outcome.candidates[level]) for level in (2, 1, 0)],
            [len(jobs[level]) for level in (2, 1, 0)],
            [sum(job.stopped for job in jobs[level]) for level in (2, 1, 0)]))


def main():
    parser = argparse.ArgumentParser(description="Expected result beats of an input case.")
    parser.add_argument("input", nargs="?", help="input beats (.in.hex)")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--summary", action="store_true", help="describe each search on stderr")
    options = parser.parse_args()

    if options.self_test:
        return 0 if self_test() else 1
    if options.input is None:
        parser.error("an input file is needed")

    engine = run(read_beats(options.input))
    for last, data in engine.output:
        print(format_beat(last, data))
    print(SENTINEL)
    if options.summary:
        summary(engine, sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
