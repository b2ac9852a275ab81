#!/usr/bin/env python3
# =============================================================================
#  gen_cases.py   directed cases and expected beats for the testbench
# =============================================================================

import argparse
import os
import random
import shutil
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.dont_write_bytecode = True

import uhuru_model as model  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
GENERATOR = "tests/gen_cases.py"
MAX_LINES = 20000

HIGHEST = (1 << 20) - 1
LOWEST = 1 << 20


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# =============================================================================
#  Poses
# =============================================================================

def pack_pose(points):
    """Entries of a pose, one point of each row class per entry."""
    classes = [[], [], [], []]
    for point in points:
        classes[point[1] % 4].append(point)
    count = max(len(members) for members in classes)
    packed = []
    for index in range(count):
        entry = []
        for members in classes:
            if index < len(members):
                dx, dy, direction = members[index][:3]
                entry.append(model.encode_point(dx, dy, direction))
            else:
                entry.append(model.encode_point(0, 0, 0, valid=False))
        packed.append(entry)
    return packed


def box_pose(rng, columns, rows, count, x_sign=1, y_sign=1):
    """Balanced random points in a box that grows east and south by default."""
    cells = [[], [], [], []]
    for dy in range(rows):
        for dx in range(columns):
            cells[dy % 4].append((x_sign * dx, y_sign * dy))
    points = []
    for members in cells:
        for dx, dy in rng.sample(members, count // 4):
            points.append((dx, dy, rng.randrange(128)))
    return points


def quadrant_pose(rng, rotation, count=16):
    x_sign = 1 if rotation in (0, 2) else -1
    y_sign = 1 if rotation in (0, 1) else -1
    return box_pose(rng, 8, 4, count, x_sign, y_sign)


# =============================================================================
#  Pixels
# =============================================================================

class Scene:

    def __init__(self, roi_words, roi_rows):
        self.roi_words = roi_words
        self.roi_rows = roi_rows
        self.planted = [{}, {}, {}]
        self.images = None

    def size(self, level):
        words, rows = model.level_size(self.roi_words, self.roi_rows, level)
        return 8 * words, rows

    def fits(self, level, points, x, y):
        columns, rows = self.size(level)
        for dx, dy, direction in points:
            place = (x + dx, y + dy)
            if not (0 <= place[0] < columns and 0 <= place[1] < rows):
                return False
            pixel = 0x80 | direction
            if self.planted[level].get(place, pixel) != pixel:
                return False
        return True

    def plant(self, level, points, x, y, twist=None):
        """Set the pixels that a pose at (x, y) matches, or twist some of them."""
        require(self.fits(level, points, x, y),
                "part at level %d (%d, %d) does not fit" % (level, x, y))
        for index, (dx, dy, direction) in enumerate(points):
            if twist and index in twist:
                direction = (direction + twist[index]) % 128
            self.planted[level][(x + dx, y + dy)] = 0x80 | direction

    def fill(self, rng, valid_fraction):
        fractions = valid_fraction
        if not isinstance(fractions, (list, tuple)):
            fractions = [fractions] * model.LEVELS
        self.images = []
        for level in range(model.LEVELS):
            columns, rows = self.size(level)
            image = []
            for y in range(rows):
                line = []
                for x in range(columns):
                    background = rng.randrange(128)
                    if rng.random() < fractions[level]:
                        background |= 0x80
                    line.append(self.planted[level].get((x, y), background))
                image.append(line)
            self.images.append(image)

    def row_words(self, level, y):
        line = self.images[level][y]
        words = []
        for w in range(len(line) // 8):
            value = 0
            for k in range(8):
                value |= line[8 * w + k] << (8 * k)
            words.append(value)
        return words


# =============================================================================
#  Input stream
# =============================================================================

class Stream:

    def __init__(self):
        self.beats = [(1, 0)]
        self.entries = {}

    def raw(self, beats):
        self.beats.extend(beats)

    def idle(self, count):
        self.beats.extend([(1, 0)] * count)

    def write(self, address, value, last=True):
        self.beats.append((int(last), (model.TYPE_REGISTER << 56) | (address << 40)
                           | (value & 0xFFFFFFFF)))

    def command(self, bits):
        self.write(model.COMMAND, bits)

    def roi_size(self, words, rows):
        self.write(model.ROI_SIZE, words | (rows << 8))

    def roi_row(self, level, y, words, last_on=None):
        header = (model.TYPE_ROI << 56) | (level << 48) | (y << 32)
        packet = [header] + list(words)
        final = len(packet) - 1 if last_on is None else last_on
        for index, data in enumerate(packet):
            self.beats.append((int(index == final), data))

    def load_scene(self, scene, skip=(), begin=True, commit=True):
        if begin:
            self.command(model.ROI_BEGIN)
        for level in range(model.LEVELS):
            rows = scene.size(level)[1]
            for y in range(rows):
                if (level, y) not in skip:
                    self.roi_row(level, y, scene.row_words(level, y))
        if commit:
            self.command(model.ROI_COMMIT)

    def model_packet(self, first, entries, count=None, beats=None, extra=()):
        count = len(entries) if count is None else count
        data = [(model.TYPE_MODEL << 56) | (first << 32) | (count << 16)]
        for entry in entries:
            data.append(entry[0] | (entry[1] << 32))
            data.append(entry[2] | (entry[3] << 32))
        data += list(extra)
        if beats is not None:
            data = data[:beats]
        for index, word in enumerate(data):
            self.beats.append((int(index == len(data) - 1), word))

    def load_model(self, table, skip=(), begin=True, commit=True):
        if begin:
            self.command(model.MODEL_BEGIN)
        indices = sorted(index for index in table if index not in skip)
        run = []
        for index in indices + [None]:
            if run and (index is None or index != run[-1] + 1):
                self.model_packet(run[0], [table[i] for i in run])
                run = []
            if index is not None:
                run.append(index)
        self.entries.update({index: table[index] for index in indices})
        if commit:
            self.command(model.MODEL_COMMIT)

    def configure(self, rotations, scales, levels, thresholds, bound):
        if bound is not None:
            self.write(model.SEARCH_CONTROL, int(bound))
        self.write(model.POSE_SHAPE, rotations | (scales << 8))
        for level in range(model.LEVELS):
            entries, base = levels[level]
            self.write(model.LEVEL_POSES[level], entries | (base << 16))
            self.write(model.THRESHOLD[level], thresholds[level] & 0x1FFFFF)

    def barrier(self, commit=True):
        # A model packet waits at its header until the running search ends,
        # so the next start cannot arrive while that search still runs.
        last = model.MODEL_ENTRIES - 1
        entry = self.entries.get(last, [model.encode_point(0, 0, 0, valid=False)] * 4)
        self.load_model({last: entry}, commit=commit)


def pose_table(poses_by_level, bases):
    """Model entries for every level, from a list of packed poses per level."""
    table = {}
    for level in range(model.LEVELS):
        index = bases[level]
        for packed in poses_by_level[level]:
            for entry in packed:
                require(index not in table, "entry %d written twice" % index)
                table[index] = entry
                index += 1
    return table


def result_keys(record):
    return [candidate.key() for candidate in record.outcome.results]


def searches(engine):
    return [record for record in engine.records if record.outcome is not None]


# =============================================================================
#  Cases
# =============================================================================

def case_idle():
    return Stream(), None


def case_workload():
    rng = random.Random(101)
    scene = Scene(24, 128)
    scene.fill(rng, 1.0)

    poses = []
    for pose in range(8):
        points = []
        for index in range(16):
            for row_class in range(4):
                dy = row_class - 4 * rng.randrange(2)
                dx = rng.choice([d for d in range(-12, 13) if d % 8])
                points.append((dx, dy, rng.randrange(128)))
        poses.append(pack_pose(points))
    table = pose_table([poses, [], []], [0, 0, 0])

    stream = Stream()
    stream.roi_size(24, 128)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(4, 1, [(16, 0)] * 3, [HIGHEST] * 3, bound=False)
    stream.command(model.START)
    stream.barrier()
    stream.write(model.POSE_SHAPE, 8 | (1 << 8))
    stream.command(model.START)

    def check(engine):
        first, second = searches(engine)
        for record, poses_run in ((first, 4), (second, 8)):
            jobs = record.outcome.jobs
            require(len(jobs[2]) == 192 * poses_run, "top-level job count")
            require(all(job.issued == 16 for job in jobs[2]), "every entry issued")
            require(not record.outcome.candidates[2], "nothing may pass at level 2")
        for packed in poses:
            require(len(packed) == 16, "a pose of 16 entries")
            for entry in packed:
                require(all(word >> 24 & 1 for word in entry), "four valid points")
                banks = set()
                for word in entry:
                    dx, dy, direction, valid = model.decode_point(word)
                    for bank, address in model.span_locations(2, 6, 32, 12 + dy, 24 + dx):
                        banks.add(bank)
                require(banks == set(range(8)), "an entry reads fewer than 8 banks")
        return "jobs 768 and 1536"

    return stream, check


def case_roi_load():
    rng = random.Random(102)
    scene = Scene(24, 128)
    scene.fill(rng, 0.8)

    spread = [(90, 60), (45, 30), (22, 15)]
    poses = []
    for level in range(model.LEVELS):
        columns, rows = spread[level]
        points = []
        for index in range(4):
            for row_class in range(4):
                dy = rng.randrange(-rows, rows + 1)
                dy += (row_class - dy) % 4
                points.append((rng.randrange(-columns, columns + 1), dy, rng.randrange(128)))
        poses.append([pack_pose(points)])
    table = pose_table(poses, [0, 4, 8])

    stream = Stream()
    stream.roi_size(24, 128)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(1, 1, [(4, 0), (4, 4), (4, 8)], [-LOWEST] * 3, bound=False)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        require(len(record.outcome.results) == 192, "every block gives a result")
        return "192 results"

    return stream, check


def case_bound():
    rng = random.Random(103)
    scene = Scene(8, 32)
    poses = [[box_pose(rng, 8, 8, 32) for rotation in range(2)] for level in range(3)]
    part = (22, 1)
    for level in range(model.LEVELS):
        points = poses[level][1]
        scene.plant(level, points, part[0] >> level, part[1] >> level, twist={0: 32})
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    table = pose_table(packed, [0, 16, 32])
    exact = 31 * 64

    stream = Stream()
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(table)
    levels = [(8, 0), (8, 16), (8, 32)]
    stream.configure(2, 1, levels, [400] * 3, bound=True)
    stream.command(model.START)
    stream.barrier()
    stream.configure(2, 1, levels, [exact] * 3, bound=True)
    stream.command(model.START)

    def check(engine):
        loose, tight = searches(engine)
        wanted = [(part[0], part[1], 1, 0, exact)]
        require(wanted[0] in result_keys(loose), "loose search result")
        require(result_keys(tight) == wanted, "tight search result")
        jobs = tight.outcome.jobs[2]
        stopped = sum(job.stopped for job in jobs)
        require(2 * stopped > len(jobs), "the bound must stop most top-level jobs")
        planted = [job for job in jobs if job.row == part[1] >> 2 and job.pose == 1
                   and job.first == 0]
        require(planted and not planted[0].stopped, "the part's job must run to its end")
        loose_issued = sum(job.issued for job in loose.outcome.jobs[2])
        tight_issued = sum(job.issued for job in jobs)
        return "results %d and 1, top-level entries issued %d and %d of %d" % (
            len(loose.outcome.results), loose_issued, tight_issued, 8 * len(jobs))

    return stream, check


def case_block_order():
    rng = random.Random(104)
    scene = Scene(8, 32)
    poses = []
    for level in range(model.LEVELS):
        level_poses = []
        for pose in range(9):
            packed = pack_pose(box_pose(rng, 8, 8, 64))
            if pose:
                packed[0] = [model.encode_point(0, 0, 0, valid=False)] * 4
            level_poses.append(packed)
        poses.append(level_poses)
    table = pose_table(poses, [0, 144, 288])

    pattern = []
    for level in range(model.LEVELS):
        points = []
        for entry in poses[level][0]:
            for word in entry:
                dx, dy, direction, valid = model.decode_point(word)
                points.append((dx, dy, direction))
        pattern.append(points)
    parts = [(2, 1), (33, 2)]
    for x, y in parts:
        for level in range(model.LEVELS):
            scene.plant(level, pattern[level], x >> level, y >> level)
    scene.fill(rng, 0.7)

    stream = Stream()
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(9, 1, [(16, 0), (16, 144), (16, 288)], [3900] * 3, bound=True)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        require(result_keys(record) == [(x, y, 0, 0, 4096) for x, y in parts], "results")
        block = [job for job in record.outcome.jobs[2] if job.row == 0 and job.first == 0]
        require(block[0].issued == 16 and block[1].issued == 1, "pose 0 runs, pose 1 stops")
        require(block[8].issued <= 2, "the block's last job ends early")
        return "block 0: entries issued per pose %s" % [job.issued for job in block]

    return stream, check


def case_refine():
    rng = random.Random(105)
    rotations, scales = 4, 3
    poses = [[[quadrant_pose(rng, rotation) for rotation in range(rotations)]
              for scale in range(scales)] for level in range(3)]

    # One direction for every point, so that copies of the part can overlap
    for level in (0, 1):
        poses[level][0][1] = [(dx, dy, 77) for dx, dy, direction in poses[level][0][1]]

    # Level 0 position, top-level pose, pose at the finer levels
    parts = [
        ((0, 0), (0, 0), (0, 0)),
        ((127, 0), (1, 1), (1, 1)),
        ((0, 63), (2, 1), (2, 1)),
        ((127, 63), (3, 2), (3, 2)),
        ((37, 21), (0, 1), (3, 1)),
        ((113, 45), (3, 1), (0, 1)),
        ((5, 37), (2, 0), (2, 1)),
    ]
    scene = Scene(16, 64)
    for (x, y), top, fine in parts:
        for level in range(model.LEVELS):
            rotation, scale = top if level == 2 else fine
            scene.plant(level, poses[level][scale][rotation], x >> level, y >> level)

    # Ties: two copies in one level-1 job, two rows at level 0
    tied = poses[0][0][1]
    scene.plant(2, poses[2][0][1], 19, 0)
    scene.plant(1, poses[1][0][1], 36, 0)
    scene.plant(1, poses[1][0][1], 38, 0)
    scene.plant(0, tied, 70, 1)
    scene.plant(0, tied, 71, 0)
    parts.append(((71, 0), (1, 0), (1, 0)))
    scene.fill(rng, 0.7)

    packed = [[pack_pose(poses[level][scale][rotation])
               for scale in range(scales) for rotation in range(rotations)]
              for level in range(3)]
    table = pose_table(packed, [0, 64, 128])

    stream = Stream()
    stream.roi_size(16, 64)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(rotations, scales, [(4, 0), (4, 64), (4, 128)], [700] * 3, bound=False)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        wanted = sorted(((x, y, fine[0], fine[1], 1024) for (x, y), top, fine in parts),
                        key=lambda key: (key[1] >> 2, key[0] >> 5))
        require(result_keys(record) == wanted, "results %s" % result_keys(record))
        level1 = [c.key() for c in record.outcome.candidates[1]]
        require((36, 0, 1, 0, 1024) in level1, "tie within a job keeps the lower x")
        return "%d results" % len(wanted)

    return stream, check


def case_largest_pose():
    rng = random.Random(106)
    direction = [[(17 * dx + 29 * dy + 3) % 128 for dy in range(4)] for dx in range(8)]
    table = {}
    for index in range(model.MODEL_ENTRIES):
        entry = []
        for row in range(4):
            dx = (index + 3 * row) % 8
            entry.append(model.encode_point(dx, row, direction[dx][row]))
        table[index] = entry

    part = (5, 0)
    scene = Scene(4, 4)
    for level in range(model.LEVELS):
        columns, rows = scene.size(level)
        x = part[0] >> level
        first = [model.decode_point(word) for word in table[0]]
        if level == 0:
            points = [(dx, dy, direction[dx][dy]) for dx in range(8) for dy in range(4)]
        else:
            points = [(dx, dy, d) for dx, dy, d, valid in first if dy < rows]
        scene.plant(level, points, x, 0)
    scene.fill(rng, [0.8, 0.0, 0.0])
    full = model.MODEL_ENTRIES * 4 * 64

    stream = Stream()
    stream.roi_size(4, 4)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(1, 1, [(2048, 0), (1, 0), (1, 0)], [full, 128, 64], bound=True)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        require(result_keys(record) == [(part[0], part[1], 0, 0, full)], "full match")
        require(full == 1 << 19, "score needs 21 signed bits")
        return "score %d" % full

    return stream, check


def case_many_candidates():
    rng = random.Random(107)
    rotations = 8
    offsets = [0, 1, 2, 3]
    bases = [[rng.randrange(128) for dx in offsets] for level in range(3)]

    def pose_points(level, rotation):
        return [(dx, 0, (bases[level][i] + 4 * rotation) % 128) for i, dx in enumerate(offsets)]

    packed = [[pack_pose(pose_points(level, rotation)) for rotation in range(rotations)]
              for level in range(3)]
    table = pose_table(packed, [0, 32, 64])

    scene = Scene(24, 128)
    parts = []
    for y in range(32):
        while True:
            columns = [rng.randrange(8) for block in range(6)]
            steps = all(columns[b] - columns[b + 1] <= 4 for b in range(5))
            if steps and columns[5] <= 4:
                break
        for block in range(6):
            x = 8 * block + columns[block]
            rotation = rng.randrange(rotations)
            x0 = 4 * x + rng.randrange(4)
            y0 = 4 * y + rng.randrange(2)
            for level in range(model.LEVELS):
                scene.plant(level, pose_points(level, rotation), x0 >> level, y0 >> level)
            parts.append((x0, y0, rotation, 0, 256))
    scene.fill(rng, 0.3)

    stream = Stream()
    stream.roi_size(24, 128)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(rotations, 1, [(4, 0), (4, 32), (4, 64)], [200] * 3, bound=False)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        passing = sum(job.best is not None for job in record.outcome.jobs[2])
        require(passing > 256, "passing top-level jobs %d" % passing)
        require(len(record.outcome.candidates[2]) == 192, "one candidate per block")
        require(result_keys(record) == parts, "every part found")
        return "passing top-level jobs %d, results %d" % (passing, len(parts))

    return stream, check


def case_errors():
    rng = random.Random(108)
    scene = Scene(4, 16)
    poses = [[box_pose(rng, 8, 4, 16) for rotation in range(2)] for level in range(3)]
    part = (2, 3)
    for level in range(model.LEVELS):
        scene.plant(level, poses[level][1], part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    table = pose_table(packed, [0, 8, 16])
    levels = [(4, 0), (4, 8), (4, 16)]
    thresholds = [700, 1024, 1024]

    def garbage_entry():
        return [model.encode_point(rng.randrange(-8, 8), row, rng.randrange(128))
                for row in range(4)]

    def garbage_words(count):
        return [rng.getrandbits(64) for index in range(count)]

    rejected = 5
    long_target = 21
    closed_target = 13
    short_written = 14
    kept = (rejected, long_target, closed_target, short_written)
    row_long, row_long_target, row_closed = 2, 6, 5

    stream = Stream()

    # Refused for every reason at once
    stream.command(model.START)

    # Framing errors
    stream.raw([(0, 0x7F << 56), (0, 1), (1, 2)])
    stream.raw([(1, 0x05 << 56)])
    stream.write(model.SEARCH_CONTROL, 1, last=False)
    stream.raw([(1, 0)])
    stream.write(0x07, 5)
    stream.write(0x0B, 5)
    stream.raw([(0, 0), (0, 0x1234), (1, 0)])
    stream.command(model.START)

    # Saturating count
    stream.raw([(1, 0xFF << 56)] * 300)
    stream.command(model.START)

    # ROI loads with errors
    stream.roi_size(4, 16)
    stream.roi_row(0, 0, scene.row_words(0, 0))
    stream.command(model.ROI_COMMIT)
    stream.load_scene(scene, commit=False)
    stream.roi_row(0, row_long, scene.row_words(0, row_long) + garbage_words(1))
    stream.roi_row(0, row_closed, garbage_words(4))
    stream.command(model.ROI_BEGIN)
    stream.roi_row(1, 1, scene.row_words(1, 1)[:1])
    stream.command(model.ROI_BEGIN)
    stream.raw([(0, (model.TYPE_ROI << 56) | (3 << 48)), (1, 0)])
    stream.command(model.ROI_BEGIN)
    stream.roi_row(0, 16, garbage_words(4))

    # Model loads with errors, ROI still invalid
    stream.configure(2, 1, levels, thresholds, bound=True)
    stream.load_model({i: e for i, e in table.items() if i != short_written})
    stream.command(model.START)
    stream.command(model.MODEL_BEGIN)
    bad = garbage_entry()
    bad[3] = model.encode_point(1, -2, 7)
    stream.model_packet(rejected - 2, [table[rejected - 2], table[rejected - 1], bad,
                                       garbage_entry()])
    stream.model_packet(closed_target, [garbage_entry()])
    stream.command(model.MODEL_COMMIT)

    # Clean ROI, so that only the model refuses
    stream.load_scene(scene, skip={(0, row_long_target), (0, row_closed)})
    stream.roi_size(6, 16)
    stream.roi_size(4, 0)
    stream.roi_size(28, 16)
    stream.command(model.START)

    stream.command(model.MODEL_BEGIN)
    stream.model_packet(long_target - 2, [table[long_target - 2], table[long_target - 1]],
                        extra=garbage_words(2))
    stream.command(model.MODEL_BEGIN)
    stream.model_packet(short_written, [table[short_written], garbage_entry()], beats=4)
    stream.command(model.MODEL_BEGIN)
    stream.model_packet(0, [], count=0, extra=[0])
    stream.command(model.MODEL_BEGIN)
    stream.model_packet(2040, [table[0]], count=9)

    # Clean model, poses that do not fit
    stream.load_model({i: e for i, e in table.items() if i not in kept})
    stream.write(model.POSE_SHAPE, 129 | (1 << 8))
    stream.command(model.START)
    stream.write(model.POSE_SHAPE, 2 | (9 << 8))
    stream.command(model.START)
    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
    stream.write(model.LEVEL_POSES[1], 1020 | (9 << 16))
    stream.command(model.START)
    stream.write(model.LEVEL_POSES[1], 4 | (8 << 16))
    stream.command(model.START)

    expected_refusals = [
        model.REFUSED_ROI | model.REFUSED_MODEL | model.REFUSED_POSES,
        model.REFUSED_ROI | model.REFUSED_MODEL | model.REFUSED_POSES,
        model.REFUSED_ROI | model.REFUSED_MODEL | model.REFUSED_POSES,
        model.REFUSED_ROI,
        model.REFUSED_MODEL,
        model.REFUSED_POSES,
        model.REFUSED_POSES,
        model.REFUSED_POSES,
    ]
    expected_malformed = [0, 5, 255, 6, 5, 4, 0, 0, 0]

    def check(engine):
        records = engine.records
        require([r.status for r in records[:-1]] == expected_refusals,
                "refusals %s" % [hex(r.status) for r in records])
        counts = [(r.trailer >> 8) & 0xFF for r in records]
        require(counts == expected_malformed, "malformed counts %s" % counts)
        require(records[-1].status == model.DONE | model.BOUND_USED, "final search runs")
        require(result_keys(records[-1]) == [(part[0], part[1], 1, 0, 1024)], "final result")
        return "malformed counts %s" % counts

    return stream, check


def small_setup(rng, stream, roi=(4, 16), part=(2, 3), bound=True, load_roi=True, size=True):
    """A small ROI with one part, its model and registers."""
    scene = Scene(*roi)
    poses = [[box_pose(rng, 8, 4, 16) for rotation in range(2)] for level in range(3)]
    for level in range(model.LEVELS):
        scene.plant(level, poses[level][1], part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    if size:
        stream.roi_size(*roi)
    if load_roi:
        stream.load_scene(scene)
    stream.load_model(pose_table(packed, [0, 8, 16]))
    stream.configure(2, 1, [(4, 0), (4, 8), (4, 16)], [700] * 3, bound)
    return scene


def case_load_interrupt():
    rng = random.Random(109)
    stream = Stream()
    part = (3, 2)
    scene = small_setup(rng, stream, part=part, load_roi=False)
    stream.command(model.ROI_BEGIN)
    for y in range(8):
        stream.roi_row(0, y, scene.row_words(0, y))
    stream.command(model.ROI_BEGIN)
    stream.command(model.START)
    stream.load_scene(scene, skip={(0, y) for y in range(8)}, begin=False)
    stream.command(model.START)

    def check(engine):
        refused, record = engine.records
        require(refused.status == model.REFUSED_ROI, "start during the second load")
        require(result_keys(record) == [(part[0], part[1], 1, 0, 1024)], "result")
        return "refused, then 1 result"

    return stream, check


def case_start_drop():
    rng = random.Random(110)
    stream = Stream()
    part = (1, 2)
    small_setup(rng, stream, part=part)
    stream.command(model.START)
    stream.command(model.START)

    def check(engine):
        record, = engine.records
        require(record.status == model.DONE | model.START_DROPPED | model.BOUND_USED,
                "dropped start")
        require(result_keys(record) == [(part[0], part[1], 1, 0, 1024)], "result")
        return "one trailer"

    return stream, check


def case_abort():
    rng = random.Random(111)
    scene = Scene(8, 32)
    poses = [[box_pose(rng, 8, 8, 64) for rotation in range(8)] for level in range(3)]
    part = (9, 1)
    for level in range(model.LEVELS):
        scene.plant(level, poses[level][6], part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    table = pose_table(packed, [0, 128, 256])

    stream = Stream()
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(8, 1, [(16, 0), (16, 128), (16, 256)], [3000] * 3, bound=False)
    stream.command(model.START)
    stream.command(model.ABORT)
    stream.barrier()
    stream.write(model.SEARCH_CONTROL, 1)
    stream.command(model.START)

    def check(engine):
        aborted, record = engine.records
        require(aborted.status == model.ABORTED, "aborted")
        require(len(aborted.outcome.jobs[2]) == 128, "long search")
        require(result_keys(record) == [(part[0], part[1], 6, 0, 4096)], "result after abort")
        return "aborted, then 1 result"

    return stream, check


def case_after_reset():
    rng = random.Random(112)
    stream = Stream()
    parts = [(6, 2), (33, 17)]
    scene = Scene(8, 32)
    poses = [[box_pose(rng, 8, 4, 16) for rotation in range(2)] for level in range(3)]
    for (x, y), rotation in zip(parts, (1, 0)):
        for level in range(model.LEVELS):
            scene.plant(level, poses[level][rotation], x >> level, y >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(pose_table(packed, [0, 8, 16]))
    stream.configure(2, 1, [(4, 0), (4, 8), (4, 16)], [700] * 3, bound=True)
    stream.command(model.START)

    def check(engine):
        record, = engine.records
        wanted = [(6, 2, 1, 0, 1024), (33, 17, 0, 0, 1024)]
        require(result_keys(record) == wanted, "results %s" % result_keys(record))
        return "2 results"

    return stream, check


def case_cosine_table():
    rng = random.Random(113)
    scene = Scene(4, 4)
    scene.fill(rng, 1.0)

    # Entry e puts difference order[slot][e] on every pixel under each slot,
    # so one job adds all 128 table entries in each engine. The sum over a
    # full period is 0, so every inside position scores exactly 0.
    base = [rng.randrange(128) for slot in range(4)]
    order = [rng.sample(range(128), 128) for slot in range(4)]
    pose = []
    for entry in range(128):
        pose.append([model.encode_point(0, slot, (base[slot] + order[slot][entry]) % 128)
                     for slot in range(4)])
    table = {index: entry for index, entry in enumerate(pose)}

    stream = Stream()
    stream.roi_size(4, 4)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(1, 1, [(128, 0)] * 3, [0] * 3, bound=False)
    stream.command(model.START)

    def check(engine):
        record, = searches(engine)
        require(sum(model.COS) == 0, "cosine table sums to 0")
        results = result_keys(record)
        require(len(results) == 1 and results[0][1] == 0 and results[0][4] == 0,
                "one result on row 0 with score 0, got %s" % results)
        return "result %s" % (results[0],)

    return stream, check


PAIRS = [(first, second) for first in range(4) for second in range(first + 1, 4)]


def case_entry_rows():
    rng = random.Random(114)

    # Entry i leaves slot v invalid, in the row class of slot w
    pose = []
    cells = {slot: rng.sample(range(16), 9) for slot in range(4)}
    points = []
    for index, (invalid, shared) in enumerate(
            [(v, w) for v in range(4) for w in range(4) if v != w]):
        entry = []
        for slot in range(4):
            if slot == invalid:
                dy = shared - 4 * rng.randrange(2)
                entry.append(model.encode_point(rng.randrange(16), dy, rng.randrange(128),
                                                valid=False))
            else:
                point = (cells[slot].pop(), slot, rng.randrange(128))
                points.append(point)
                entry.append(model.encode_point(*point))
        pose.append(entry)
    table = {index: entry for index, entry in enumerate(pose)}
    exact = 64 * len(points)

    scene = Scene(12, 16)
    part = (16, 0)
    for level in range(model.LEVELS):
        scene.plant(level, points, part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)

    def good_entry():
        return [model.encode_point(rng.randrange(-8, 8), slot - 4 * rng.randrange(2),
                                   rng.randrange(128)) for slot in range(4)]

    def clash_entry(first, second):
        entry = good_entry()
        dy = first - 4 * rng.randrange(2)
        entry[second] = model.encode_point(rng.randrange(-8, 8), dy, rng.randrange(128))
        return entry

    stream = Stream()
    stream.roi_size(12, 16)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(1, 1, [(len(pose), 0)] * 3, [exact] * 3, bound=False)
    stream.command(model.START)

    # One clash per pair, in a packet of its own, each followed by a refused START
    for first, second in PAIRS:
        stream.command(model.MODEL_BEGIN)
        stream.model_packet(40, [good_entry(), clash_entry(first, second), good_entry()])
        stream.command(model.MODEL_COMMIT)
        stream.command(model.START)

    stream.load_model(table)
    stream.command(model.START)

    def check(engine):
        records = engine.records
        require(len(records) == 8, "%d trailers" % len(records))
        wanted = [(part[0], part[1], 0, 0, exact)]
        for record in (records[0], records[-1]):
            require(record.status == model.DONE, "search runs")
            require(result_keys(record) == wanted, "results %s" % result_keys(record))
        for record in records[1:-1]:
            require(record.status == model.REFUSED_MODEL, "clash refused")
            require((record.trailer >> 8) & 0xFF == 1, "one malformed packet")
        return "6 clashes refused, %d points match" % len(points)

    return stream, check


def case_register_writes():
    rng = random.Random(115)
    scene = Scene(8, 32)
    poses = [[box_pose(rng, 8, 8, 64) for rotation in range(8)] for level in range(3)]
    part = (34, 1)
    for level in range(model.LEVELS):
        scene.plant(level, poses[level][3], part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]
    table = pose_table(packed, [0, 128, 256])
    levels = [(16, 0), (16, 128), (16, 256)]

    stream = Stream()
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(table)
    stream.configure(8, 1, levels, [3000] * 3, bound=False)
    stream.command(model.START)

    # Bit 1 set in every value, written while the first search runs
    stream.write(model.SEARCH_CONTROL, 0x2)
    stream.write(model.ROI_SIZE, 0x2012)
    stream.write(model.POSE_SHAPE, 0x106)
    stream.write(model.THRESHOLD[0], 0xBBA)
    stream.write(model.THRESHOLD[1], 0xBBA)
    stream.write(model.THRESHOLD[2], 0x1002)
    stream.write(0x07, 0x2)
    stream.write(0x0B, 0xFFFFFFFF)
    stream.barrier()
    stream.command(model.START)
    stream.barrier()
    stream.write(model.THRESHOLD[2], 0xBBA)
    stream.command(model.START)

    def check(engine):
        first, second, third = engine.records
        wanted = [(part[0], part[1], 3, 0, 4096)]
        require(first.status == model.DONE, "first search runs to its end")
        require(result_keys(first) == wanted, "first results %s" % result_keys(first))
        require((first.trailer >> 8) & 0xFF == 3, "three malformed writes")
        require(second.status == model.DONE and not second.outcome.candidates[2],
                "new level-2 threshold taken")
        require(second.config.rotations == 6, "new rotations taken")
        require(result_keys(third) == wanted, "third results %s" % result_keys(third))
        return "no abort, registers taken by the next search"

    return stream, check


# =============================================================================
#  Trailer BOUND_USED
# =============================================================================

DONE       = model.DONE
ABORTED    = model.ABORTED
DROPPED    = model.START_DROPPED
BOUND      = model.BOUND_USED
SMALL_PART = (2, 3)

# Null beats between a START and its ABORT, so that the ABORT reaches the
# search after the pose table check, in the top-level walk
RUN_DELAY = 64


def statuses(engine):
    return [record.status for record in engine.records]


def require_statuses(engine, wanted):
    got = statuses(engine)
    require(got == wanted, "trailer status %s, expected %s" % (
        [hex(status) for status in got], [hex(status) for status in wanted]))
    return "trailers %s" % " ".join("%02X" % status for status in got)


def require_small_results(engine):
    for record in searches(engine):
        if record.status & DONE:
            require(result_keys(record) == [SMALL_PART + (1, 0, 1024)],
                    "results %s" % result_keys(record))


def case_bound_done():
    rng = random.Random(116)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=False)
    stream.command(model.START)
    for bound in (1, 0):
        stream.barrier()
        stream.write(model.SEARCH_CONTROL, bound)
        stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        return require_statuses(engine, [DONE, DONE | BOUND, DONE])

    return stream, check


def case_bound_abort():
    rng = random.Random(117)
    scene = Scene(8, 32)
    poses = [[box_pose(rng, 8, 8, 64) for rotation in range(8)] for level in range(3)]
    part = (33, 2)
    for level in range(model.LEVELS):
        scene.plant(level, poses[level][2], part[0] >> level, part[1] >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]

    stream = Stream()
    stream.roi_size(8, 32)
    stream.load_scene(scene)
    stream.load_model(pose_table(packed, [0, 128, 256]))
    stream.configure(8, 1, [(16, 0), (16, 128), (16, 256)], [3000] * 3, bound=True)

    # During the start's pose table check
    for bound in (1, 0):
        stream.write(model.SEARCH_CONTROL, bound)
        stream.command(model.START)
        stream.command(model.ABORT)
        stream.barrier()

    # During the top-level walk
    for bound in (1, 0):
        stream.write(model.SEARCH_CONTROL, bound)
        stream.command(model.START)
        stream.idle(RUN_DELAY)
        stream.command(model.ABORT)
        stream.barrier()

    # In the START's own write, and after a dropped START
    stream.write(model.SEARCH_CONTROL, 1)
    stream.command(model.START | model.ABORT)
    stream.barrier()
    stream.command(model.START)
    stream.command(model.START)
    stream.command(model.ABORT)
    stream.barrier()
    stream.command(model.START)

    def check(engine):
        records = engine.records
        require(len(records[0].outcome.jobs[2]) == 128, "long search")
        require(result_keys(records[-1]) == [part + (2, 0, 4096)], "result after the aborts")
        return require_statuses(engine, [
            ABORTED | BOUND, ABORTED, ABORTED | BOUND, ABORTED, ABORTED | BOUND,
            DROPPED | ABORTED | BOUND, DONE | BOUND])

    return stream, check


def case_bound_drop():
    rng = random.Random(118)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=True)
    stream.command(model.START)
    stream.command(model.START)
    stream.barrier()
    stream.write(model.SEARCH_CONTROL, 0)
    stream.command(model.START)
    stream.command(model.START)
    stream.barrier()

    # The write between the two STARTs is taken by the next search
    stream.write(model.SEARCH_CONTROL, 1)
    stream.command(model.START)
    stream.write(model.SEARCH_CONTROL, 0)
    stream.command(model.START)
    stream.barrier()
    stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        return require_statuses(engine, [
            DROPPED | DONE | BOUND, DROPPED | DONE, DROPPED | DONE | BOUND, DONE])

    return stream, check


def case_bound_refused():
    rng = random.Random(119)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=True)
    stream.command(model.START)
    stream.barrier()

    # Each refusal alone, then all three, with BOUND_ENABLE at 1. A commit
    # right after its begin makes the kept store valid again.
    stream.command(model.ROI_BEGIN | model.START)
    stream.command(model.ROI_COMMIT)
    stream.command(model.MODEL_BEGIN | model.START)
    stream.command(model.MODEL_COMMIT)
    stream.write(model.POSE_SHAPE, 0 | (1 << 8))
    stream.command(model.START)
    stream.write(model.POSE_SHAPE, 2 | (9 << 8))
    stream.command(model.START)
    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
    stream.write(model.LEVEL_POSES[1], 0 | (8 << 16))
    stream.command(model.START)
    stream.write(model.LEVEL_POSES[1], 4 | (2041 << 16))
    stream.command(model.START)
    stream.write(model.POSE_SHAPE, 0 | (1 << 8))
    stream.command(model.ROI_BEGIN | model.MODEL_BEGIN | model.START)
    stream.command(model.ROI_COMMIT | model.MODEL_COMMIT)
    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
    stream.write(model.LEVEL_POSES[1], 4 | (8 << 16))
    stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        poses = model.REFUSED_POSES
        return require_statuses(engine, [
            DONE | BOUND, model.REFUSED_ROI, model.REFUSED_MODEL, poses, poses, poses, poses,
            model.REFUSED_ROI | model.REFUSED_MODEL | poses, DONE | BOUND])

    return stream, check


def case_bound_reset():
    rng = random.Random(120)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=None)
    stream.command(model.START)
    stream.barrier()
    stream.write(model.SEARCH_CONTROL, 1)
    stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        return require_statuses(engine, [DONE, DONE | BOUND])

    return stream, check


def case_bound_at_start():
    rng = random.Random(121)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=True)

    # The write right behind the START reaches the register in the cycle in
    # which the search takes its values, and belongs to the next search
    stream.command(model.START)
    stream.write(model.SEARCH_CONTROL, 0)
    stream.barrier()
    stream.command(model.START)
    stream.write(model.SEARCH_CONTROL, 1)
    stream.barrier()
    stream.command(model.START)
    stream.barrier()
    stream.write(model.SEARCH_CONTROL, 0)
    stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        return require_statuses(engine, [DONE | BOUND, DONE, DONE | BOUND, DONE])

    return stream, check


def case_bound_queued():
    rng = random.Random(122)
    stream = Stream()
    small_setup(rng, stream, part=SMALL_PART, bound=True)

    # A write that reaches the register during the search
    stream.command(model.START)
    stream.idle(8)
    stream.write(model.SEARCH_CONTROL, 0)
    stream.barrier()
    stream.command(model.START)

    # A write queued behind a model packet that waits for the search's end
    stream.barrier(commit=False)
    stream.write(model.SEARCH_CONTROL, 1)
    stream.command(model.MODEL_COMMIT)
    stream.command(model.START)

    def check(engine):
        require_small_results(engine)
        return require_statuses(engine, [DONE | BOUND, DONE, DONE | BOUND])

    return stream, check


def case_roi_empty():
    rng = random.Random(123)
    stream = Stream()
    scene = small_setup(rng, stream, part=SMALL_PART, bound=False, load_roi=False, size=False)

    # ROI_SIZE at its reset value, so the top level has no row
    stream.command(model.ROI_BEGIN | model.ROI_COMMIT)
    stream.command(model.START)
    stream.barrier()
    stream.roi_size(4, 16)
    stream.load_scene(scene)
    stream.command(model.START)

    def check(engine):
        empty, record = engine.records
        require(not any(empty.outcome.jobs), "jobs on an empty ROI")
        require(empty.trailer == model.TRAILER | DONE, "empty ROI trailer %016X" % empty.trailer)
        require(result_keys(record) == [SMALL_PART + (1, 0, 1024)],
                "results %s" % result_keys(record))
        return require_statuses(engine, [DONE, DONE])

    return stream, check


def case_refused_queue():
    rng = random.Random(124)
    parts = [(0, 0), (32, 0), (64, 0), (96, 0), (0, 16), (32, 16)]
    scene = Scene(16, 32)
    poses = [[box_pose(rng, 8, 4, 16) for rotation in range(2)] for level in range(3)]
    for x, y in parts:
        for level in range(model.LEVELS):
            scene.plant(level, poses[level][1], x >> level, y >> level)
    scene.fill(rng, 0.7)
    packed = [[pack_pose(points) for points in level_poses] for level_poses in poses]

    stream = Stream()
    stream.roi_size(16, 32)
    stream.load_scene(scene)
    stream.load_model(pose_table(packed, [0, 8, 16]))
    stream.configure(2, 1, [(4, 0), (4, 8), (4, 16)], [700] * 3, bound=False)
    stream.command(model.START)
    stream.barrier()

    # Twelve refused starts, more than the result FIFO holds beside the packet
    stream.write(model.POSE_SHAPE, 0)
    for count in range(12):
        stream.command(model.START)
    stream.write(model.POSE_SHAPE, 2 | (1 << 8))
    stream.command(model.START)

    def check(engine):
        wanted = [(x, y, 1, 0, 1024) for x, y in parts]
        for record in searches(engine):
            require(result_keys(record) == wanted, "results %s" % result_keys(record))
        return require_statuses(engine, [DONE] + [model.REFUSED_POSES] * 12 + [DONE])

    return stream, check


CASES = [
    ("workload", case_workload),
    ("roi_load", case_roi_load),
    ("idle", case_idle),
    ("bound", case_bound),
    ("block_order", case_block_order),
    ("refine", case_refine),
    ("largest_pose", case_largest_pose),
    ("many_candidates", case_many_candidates),
    ("errors", case_errors),
    ("load_interrupt", case_load_interrupt),
    ("start_drop", case_start_drop),
    ("abort", case_abort),
    ("after_reset", case_after_reset),
    ("cosine_table", case_cosine_table),
    ("entry_rows", case_entry_rows),
    ("register_writes", case_register_writes),
    ("bound_done", case_bound_done),
    ("bound_abort", case_bound_abort),
    ("bound_drop", case_bound_drop),
    ("bound_at_start", case_bound_at_start),
    ("bound_queued", case_bound_queued),
    ("bound_refused", case_bound_refused),
    ("bound_reset", case_bound_reset),
    ("roi_empty", case_roi_empty),
    ("refused_queue", case_refused_queue),
]


# =============================================================================
#  Output
# =============================================================================

def case_text(name, beats, kind):
    lines = ["// %s %s beats, written by %s" % (name, kind, GENERATOR)]
    lines += [model.format_beat(last, data) for last, data in beats]
    lines.append(model.SENTINEL)
    require(len(lines) < MAX_LINES, "%s.%s.hex has %d lines" % (name, kind, len(lines)))
    return "\n".join(lines) + "\n"


def generate(folder, verbose):
    os.makedirs(folder, exist_ok=True)
    for name, build in CASES:
        stream, check = build()
        engine = model.run(stream.beats)
        note = check(engine) if check else "no search"
        files = {"in": case_text(name, stream.beats, "input"),
                 "out": case_text(name, engine.output, "output")}
        for kind, text in files.items():
            with open(os.path.join(folder, "%s.%s.hex" % (name, kind)), "w") as handle:
                handle.write(text)
        if verbose:
            issued = sum(job.issued for record in searches(engine)
                         for jobs in record.outcome.jobs for job in jobs)
            print("%-16s in %5d  out %4d  entries %6d  %s" % (
                name, files["in"].count("\n"), files["out"].count("\n"), issued, note))


def compare(reference, candidate):
    """Names of case files that differ, are missing or are extra."""
    wanted = sorted(f for f in os.listdir(reference) if f.endswith(".hex"))
    present = sorted(f for f in os.listdir(candidate) if f.endswith(".hex"))
    problems = ["missing " + f for f in wanted if f not in present]
    problems += ["extra " + f for f in present if f not in wanted]
    for name in wanted:
        if name in present:
            with open(os.path.join(reference, name)) as a, open(os.path.join(candidate, name)) as b:
                if a.read() != b.read():
                    problems.append("differs " + name)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a temporary folder and compare")
    parser.add_argument("--cases", default=CASES_DIR, help="case folder")
    options = parser.parse_args()

    started = time.time()
    try:
        if options.check:
            scratch = tempfile.mkdtemp(prefix="uhuru_cases_")
            try:
                generate(scratch, verbose=False)
                problems = compare(scratch, options.cases)
            finally:
                shutil.rmtree(scratch)
            for problem in problems:
                print("FAIL " + problem)
            print("check %s in %.1f s" % ("failed" if problems else "passed",
                                           time.time() - started))
            return 1 if problems else 0
        generate(options.cases, verbose=True)
    except (CaseError, model.UnknownData) as error:
        print("FAIL %s" % error)
        return 1
    print("generated in %.1f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
