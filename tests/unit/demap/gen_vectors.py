"""Writes demapper test vectors and their expected LLRs from the Python model."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import constellation  # noqa: E402
from t2_demap_model import demap  # noqa: E402

# driver modes: random stalls on both sides, full rate, heavy output backpressure
MODE_RANDOM = 0
MODE_FULL = 1
MODE_BACKPRESSURE = 2

CLASSES = ["qpsk", "qam16", "qam64_square", "qam64_line", "qam256_square", "qam256_line", "erased"]
CLASS_CONSTELLATION = {"qpsk": 0, "qam16": 1, "qam64_square": 2, "qam64_line": 2,
                       "qam256_square": 3, "qam256_line": 3, "erased": 3}
CLASS_CANDIDATES = {"qpsk": 4, "qam16": 16, "qam64_square": 25, "qam64_line": 24,
                    "qam256_square": 81, "qam256_line": 80, "erased": 0}


def issue_cycles(name, units):
    return max(1, math.ceil(CLASS_CANDIDATES[name] / units))


def point_class(code, point):
    _, w_i, _, w_q = point
    if w_i == 0 and w_q == 0:
        return "erased"
    if code < 2:
        return CLASSES[code]
    size = "qam64" if code == 2 else "qam256"
    return f"{size}_square" if w_i and w_q else f"{size}_line"


def pack_point(point):
    y_i, w_i, y_q, w_q = point
    return (w_q << 19) | ((y_q & 0x7F) << 12) | (w_i << 7) | (y_i & 0x7F)


def pack_ctx(ctx):
    return ((ctx["constellation"] << 23) | (ctx["rotated"] << 22) | (ctx["scale"] << 14)
            | (ctx["channel"] << 9) | (ctx["frame"] << 1) | ctx["error"])


def random_ctx(rng, code):
    return {
        "constellation": code,
        "rotated": rng.randrange(2),
        "scale": rng.choice([0, 1, 2, 255, 128, rng.randrange(256), rng.randrange(256)]),
        "channel": rng.randrange(32),
        "frame": rng.randrange(256),
        "error": int(rng.random() < 0.2),
    }


def random_weight(rng):
    return rng.choice([0, 1, 31, rng.randrange(1, 32), rng.randrange(1, 32), rng.randrange(1, 32)])


def random_point(rng, name=None):
    y_i = rng.randrange(-64, 64)
    y_q = rng.randrange(-64, 64)
    if name is None:
        return y_i, random_weight(rng), y_q, random_weight(rng)
    w_i = rng.randrange(1, 32)
    w_q = rng.randrange(1, 32)
    if name == "erased":
        return y_i, 0, y_q, 0
    if name.endswith("_line"):
        return (y_i, w_i, y_q, 0) if rng.randrange(2) else (y_i, 0, y_q, w_q)
    return y_i, w_i, y_q, w_q


def corner_points(rng, code, rotated):
    """Samples on and next to every point, thresholds, axes and range ends."""
    levels = constellation.CONSTELLATIONS[code][0]
    values = {-64, -63, -1, 0, 1, 62, 63}
    for index_i in range(levels):
        for index_q in range(levels):
            x_i, x_q = constellation.point(code, rotated, index_i, index_q)
            for delta in (-1, 0, 1):
                values.add(max(-64, min(63, x_i + delta)))
                values.add(max(-64, min(63, x_q + delta)))
    if code >= 2:
        for threshold in constellation.thresholds(code):
            for delta in (-1, 0, 1):
                values.add(max(-64, min(63, threshold + delta)))
    values = sorted(values)
    points = []
    for live in values:
        other = rng.choice(values)
        w = rng.randrange(1, 32)
        points.append((live, w, other, 0))
        points.append((other, 0, live, w))
        points.append((live, w, other, rng.randrange(1, 32)))
        points.append((other, rng.randrange(1, 32), live, w))
    for y_i in (-64, -1, 0, 63):
        for y_q in (-64, -1, 0, 63):
            for w_i, w_q in ((31, 31), (1, 1), (31, 0), (0, 31), (0, 0), (1, 31)):
                points.append((y_i, w_i, y_q, w_q))
    return points


def build(rng, units, random_points):
    records = []
    segments = []

    def add_block(points, ctx, mode, segment):
        for n, point in enumerate(points):
            records.append({"point": point, "ctx": ctx, "first": int(n == 0),
                            "last": int(n == len(points) - 1), "mode": mode, "segment": segment})

    # corner points of every constellation, rotated and not, in random-stall mode
    for code in range(4):
        for rotated in (0, 1):
            points = corner_points(rng, code, rotated)
            rng.shuffle(points)
            while points:
                length = rng.randrange(1, 40)
                ctx = random_ctx(rng, code)
                ctx["rotated"] = rotated
                add_block(points[:length], ctx, MODE_RANDOM, 0)
                points = points[length:]

    # random points and block mixes
    while len(records) < random_points:
        code = rng.randrange(4)
        length = rng.randrange(1, 30)
        mode = rng.choice([MODE_RANDOM, MODE_RANDOM, MODE_FULL, MODE_BACKPRESSURE])
        add_block([random_point(rng) for _ in range(length)], random_ctx(rng, code), mode, 0)

    # full-rate runs of one class each, then one mixed run
    for name in CLASSES:
        segment = len(segments) + 1
        points = [random_point(rng, name) for _ in range(64)]
        ctx = random_ctx(rng, CLASS_CONSTELLATION[name])
        add_block(points, ctx, MODE_FULL, segment)
        segments.append((segment, name, 64 * issue_cycles(name, units) - issue_cycles(name, units)))
    segment = len(segments) + 1
    expected = 0
    mixed = []
    for n in range(96):
        name = rng.choice(CLASSES)
        ctx = random_ctx(rng, CLASS_CONSTELLATION[name])
        point = random_point(rng, name)
        mixed.append((point, ctx))
        if n < 95:
            expected += issue_cycles(name, units)
    for n, (point, ctx) in enumerate(mixed):
        records.append({"point": point, "ctx": ctx, "first": 1, "last": 1, "mode": MODE_FULL, "segment": segment})
    segments.append((segment, "mixed", expected))
    return records, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--units", type=int, default=27)
    parser.add_argument("--points", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    records, segments = build(rng, args.units, args.points)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.hex", "w") as stimulus, open(args.out / "expected.hex", "w") as expected:
        for record in records:
            ctx = record["ctx"]
            code = ctx["constellation"]
            word = (record["segment"] << 53) | (record["mode"] << 51) | (record["first"] << 50) \
                | (record["last"] << 49) | (pack_ctx(ctx) << 24) | pack_point(record["point"])
            stimulus.write(f"{word:016x}\n")
            llrs = demap(code, ctx["rotated"], ctx["scale"], record["point"])
            data = 0
            for lane, llr in enumerate(llrs):
                data |= (llr & 0x3F) << (6 * lane)
            count = constellation.BITS[code]
            word = (data << 31) | (count << 27) | (record["first"] << 26) | (record["last"] << 25) | pack_ctx(ctx)
            expected.write(f"{word:020x}\n")
    with open(args.out / "segments.txt", "w") as handle:
        for segment, name, cycles in segments:
            handle.write(f"{segment} {name} {cycles}\n")
    (args.out / "count.txt").write_text(f"{len(records)}\n")
    classes = {}
    for record in records:
        name = point_class(record["ctx"]["constellation"], record["point"])
        classes[name] = classes.get(name, 0) + 1
    print(f"{len(records)} points:", ", ".join(f"{name} {classes.get(name, 0)}" for name in CLASSES))


if __name__ == "__main__":
    main()
