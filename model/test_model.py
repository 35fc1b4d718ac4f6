#!/usr/bin/env python3
# ==============================================================================
# test_model.py
# Self-checks of the reference model
# ==============================================================================

import os

# One thread for the linear algebra, so runs repeat exactly
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import binascii
import math
import random
import struct
import sys
from fractions import Fraction

import numpy as np

import ndt_model as model

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(name)
        print(f"FAIL {name} {detail}")


def close(a, b, rel):
    return abs(a - b) <= rel * max(abs(a), abs(b), 1e-30)


def round_f32(value):
    # Binary64 carries more than twice the binary32 precision, so one binary64
    # operation rounded to binary32 is the correctly rounded binary32 result.
    return struct.unpack("<f", struct.pack("<f", value))[0]


def key_of(ix, iy, iz):
    return ((iz & 0x3FF) << 20) | ((iy & 0x3FF) << 10) | (ix & 0x3FF)


# ==============================================================================
# Hash
# ==============================================================================


def gf2_mod(value, poly):
    degree = poly.bit_length() - 1
    while value.bit_length() - 1 >= degree:
        value ^= poly << (value.bit_length() - 1 - degree)
    return value


def test_hash():
    message = b"123456789"
    crc = model.crc16_bits(int.from_bytes(message, "big"), 8 * len(message))
    check("crc check value", crc == 0x29B1, hex(crc))
    check("crc against binascii", crc == binascii.crc_hqx(message, 0xFFFF))

    # Register after n bits is (seed * x^n + key * x^16) mod P
    rng = random.Random(7)
    poly = 0x11021
    for _ in range(500):
        key = rng.getrandbits(30)
        expected = gf2_mod((0xFFFF << 30) ^ (key << 16), poly)
        check("hash polynomial form", model.hash_key(key) == expected, hex(key))

    h = 0xA5C3
    check("partition field", model.hash_partition(h) == 3)
    check("slot field", model.hash_slot(h) == 0xA5)
    for banks in range(2, 6):
        seen = [0] * banks
        for field in range(64):
            seen[model.hash_bank(field << 2, banks)] += 1
        check(f"bank map even at {banks}", max(seen) - min(seen) <= 1, str(seen))


# ==============================================================================
# Quantizer
# ==============================================================================


def test_quantize():
    key, offsets = model.quantize((-1, 8, 1000), 3)
    check("negative floor", key == key_of(-1, 1, 125), hex(key))
    check("offsets", offsets == (7, 0, 0), str(offsets))

    check("inside at shift 0", model.quantize((511, -512, 0), 0) is not None)
    check("outside high", model.quantize((512, 0, 0), 0) is None)
    check("outside low", model.quantize((0, 0, -513), 0) is None)
    check("extremes at shift 11",
          model.quantize((524287, -524288, 524287), 11) is not None)
    check("extreme at shift 9", model.quantize((524287, 0, 0), 9) is None)

    key, offsets = model.quantize((-524288, 524287, 0), 11)
    check("extreme key", key == key_of(-256, 255, 0), hex(key))
    check("extreme offsets", offsets == (0, 2047, 0), str(offsets))

    tdata = model.encode_beat(-5, 6, -524288, skip=True, reserved=7)
    check("beat round trip", model.decode_beat(tdata) == (-5, 6, -524288, True))


# ==============================================================================
# Bank
# ==============================================================================


def test_bank():
    bank = model.new_bank()
    home = 254
    keys = [10, 11, 12, 13, 14]

    outcomes = [model.bank_process(bank, key, (1, 2, 3), home) for key in keys]
    check("allocation order", outcomes[:4] == [("alloc", 254), ("alloc", 255),
                                               ("alloc", 0), ("alloc", 1)],
          str(outcomes))
    check("full window", outcomes[4] == ("full", None))
    check("hit past home", model.bank_process(bank, 12, (1, 1, 1), home) == ("hit", 0))
    check("hit data", bank[0].count == 2 and bank[0].sums == [2, 3, 4])
    check("moments", bank[0].moments == [2, 3, 4, 5, 7, 10], str(bank[0].moments))

    bank[1].count = model.COUNT_MAX - 1
    check("last count", model.bank_process(bank, 13, (1, 1, 1), home)[0] == "hit")
    before = list(bank[1].sums)
    check("saturated", model.bank_process(bank, 13, (1, 1, 1), home) == ("sat", 1))
    check("saturated unchanged", bank[1].sums == before and
          bank[1].count == model.COUNT_MAX)


# ==============================================================================
# Binary32 operations
# ==============================================================================


def random_f32(rng):
    while True:
        bits = rng.getrandbits(32)
        exponent = (bits >> 23) & 0xFF
        if 64 < exponent < 190:
            return model.f32_from_bits(bits)


def test_float_ops():
    rng = random.Random(11)
    operations = (
        ("add", model.fadd, lambda a, b: a + b),
        ("sub", model.fsub, lambda a, b: a - b),
        ("mul", model.fmul, lambda a, b: a * b),
        ("div", model.fdiv, lambda a, b: a / b),
    )
    for name, model_op, reference in operations:
        wrong = 0
        for _ in range(20000):
            a = random_f32(rng)
            b = random_f32(rng)
            expected = round_f32(reference(float(a), float(b)))
            if float(model_op(a, b)) != expected:
                wrong += 1
        check(f"{name} rounding", wrong == 0, f"{wrong} wrong")

    wrong = 0
    for _ in range(20000):
        a = model.fabs(random_f32(rng))
        if float(model.fsqrt(a)) != round_f32(float(np.sqrt(np.float64(a)))):
            wrong += 1
    check("sqrt rounding", wrong == 0, f"{wrong} wrong")

    tiny = model.F32(1e-20)
    product = model.fmul(tiny, model.F32(-1e-20))
    check("flush result", model.f32_bits(product) == 0x80000000, hex(model.f32_bits(product)))
    subnormal = model.f32_from_bits(0x00000123)
    total = model.fadd(subnormal, model.F32(0.0))
    check("zero input", model.f32_bits(total) == 0, hex(model.f32_bits(total)))

    check("convert even", float(model.f32_int(2**24 + 1)) == 2.0**24)
    check("convert up", float(model.f32_int(2**24 + 3)) == 2.0**24 + 4)
    check("convert wide", float(model.f32_int(2**40 - 1)) == 2.0**40)

    check("pct constant", float(model.PCT) == round_f32(0.01))
    check("floor constant", float(model.FLOOR) == round_f32(1.0 / 12.0))


# ==============================================================================
# Finalize
# ==============================================================================


def voxel_of(points):
    entry = model.Bin(0)
    for point in points:
        entry.add(point)
    return entry


def float64_reference(points):
    data = np.array(points, dtype=np.float64)
    covariance = np.cov(data.T)
    values, vectors = np.linalg.eigh(covariance)
    floor = max(values.max() * 0.01, 1.0 / 12.0)
    clamped = np.maximum(values, floor)
    inverse = vectors @ np.diag(1.0 / clamped) @ vectors.T
    return data.mean(axis=0), covariance, values, inverse


def test_six_points():
    points = [(10, 20, 30), (12, 25, 31), (15, 22, 40),
              (11, 28, 33), (19, 21, 35), (13, 24, 38)]
    entry = voxel_of(points)
    key = key_of(3, -2, 1)
    shift = 6
    trace = {}
    record = model.finalize_bin(key, entry.count, entry.sums, entry.moments,
                                shift, trace)

    # Mean and covariance worked by hand
    hand_mean = [Fraction(80, 6), Fraction(140, 6), Fraction(207, 6)]
    hand_cov = [Fraction(32, 3), Fraction(-53, 15), Fraction(34, 5),
                Fraction(26, 3), Fraction(-4, 5), Fraction(31, 2)]
    for i in range(3):
        check(f"mean offset {i}", close(float(trace["m"][i]), float(hand_mean[i]), 1e-6))
    for n in range(6):
        check(f"covariance {n}", close(float(trace["a"][n]), float(hand_cov[n]), 1e-5),
              f"{trace['a'][n]} against {float(hand_cov[n])}")

    _, _, values, inverse = float64_reference(points)
    eigen = sorted(float(value) for value in trace["l"])
    for i in range(3):
        check(f"eigenvalue {i}", close(eigen[i], values[i], 1e-4),
              f"{eigen[i]} against {values[i]}")

    v = np.array([[float(value) for value in row] for row in trace["v"]])
    check("eigenvectors orthonormal", np.abs(v.T @ v - np.eye(3)).max() < 1e-5)

    for n, (j, k) in enumerate(model.UPPER):
        check(f"inverse {n}", close(float(trace["p"][n]), inverse[j, k], 1e-4),
              f"{trace['p'][n]} against {inverse[j, k]}")

    fields = model.unpack_record(record)
    origin = (3 * 64, -2 * 64, 1 * 64)
    for i in range(3):
        check(f"record mean {i}",
              close(float(fields["mean"][i]), origin[i] + float(hand_mean[i]), 1e-6))
    check("record key", fields["key"] == key)
    check("record flags", fields["floor_flag"] == 0 and fields["saturated"] == 0)


def test_identical_points():
    entry = voxel_of([(5, 6, 7)] * 6)
    trace = {}
    record = model.finalize_bin(key_of(-1, 0, 2), entry.count, entry.sums,
                                entry.moments, 3, trace)
    fields = model.unpack_record(record)
    check("floor flag", fields["floor_flag"] == 1)
    diagonal = [float(fields["p"][n]) for n in (0, 3, 5)]
    off = [float(fields["p"][n]) for n in (1, 2, 4)]
    check("floor inverse", diagonal == [12.0, 12.0, 12.0], str(diagonal))
    check("floor off diagonal", off == [0.0, 0.0, 0.0], str(off))
    check("identical mean", [float(value) for value in fields["mean"]] == [-3.0, 6.0, 23.0])


def test_clamp():
    cases = {
        "collinear": [(i * 100, i * 50, 3) for i in range(8)],
        "planar": [(i * 37 % 500, i * 91 % 700, 2 + i % 2) for i in range(20)],
        "spread": [(i * 37 % 500, i * 91 % 700, i * 53 % 300) for i in range(20)],
    }
    for name, points in cases.items():
        entry = voxel_of(points)
        trace = {}
        model.finalize_bin(key_of(0, 0, 0), entry.count, entry.sums,
                           entry.moments, 10, trace)
        _, _, _, inverse = float64_reference(points)
        scale = np.abs(inverse).max()
        worst = max(abs(float(trace["p"][n]) - inverse[j, k])
                    for n, (j, k) in enumerate(model.UPPER)) / scale
        check(f"{name} inverse", worst < 1e-3, f"relative error {worst:.2e}")
        check(f"{name} no floor", not trace["floor_flag"])


def binary64_operations():
    """Binary32 operations done in binary64 and rounded once."""

    def finish(value):
        if math.isnan(value) or math.isinf(value):
            return model.F32(value)
        try:
            rounded = round_f32(value)
        except OverflowError:
            rounded = math.copysign(math.inf, value)
        return model.ftz(model.F32(rounded))

    def divide(a, b):
        if b == 0.0:
            if a == 0.0 or math.isnan(a):
                return math.nan
            return math.copysign(math.inf, a) * math.copysign(1.0, b)
        return a / b

    def wrap(operation):
        return lambda *args: finish(operation(*(float(model.ftz(arg)) for arg in args)))

    return {
        "fadd": wrap(lambda a, b: a + b),
        "fsub": wrap(lambda a, b: a - b),
        "fmul": wrap(lambda a, b: a * b),
        "fdiv": wrap(divide),
        "fsqrt": wrap(math.sqrt),
    }


def test_workload_voxels():
    import gen_cases

    shift = 9
    beats = gen_cases.merged_frame(seed=1, rings=16, columns=80, fov=40.0, vehicle_x=0)
    block = model.Block()
    points = {}
    for tdata in beats:
        block.point(tdata, shift)
        x, y, z, skip = model.decode_beat(tdata)
        quantized = None if skip else model.quantize((x, y, z), shift)
        if quantized is not None:
            points.setdefault(quantized[0], []).append(quantized[1])

    worst = 0.0
    voxels = 0
    for partition in block.banks:
        for entry in model.drain_partition(partition):
            trace = {}
            model.finalize_bin(entry.key, entry.count, entry.sums, entry.moments,
                               shift, trace)
            _, _, _, inverse = float64_reference(points[entry.key])
            error = max(abs(float(trace["p"][n]) - inverse[j, k])
                        for n, (j, k) in enumerate(model.UPPER))
            worst = max(worst, error / np.abs(inverse).max())
            voxels += 1
    check("workload voxels", voxels > 250, str(voxels))
    check("workload inverse", worst < 1e-3, f"relative error {worst:.2e}")

    # Same voxels again on the binary64 operations, which must match bit for bit
    bins = [(key, voxel_of(offsets)) for key, offsets in points.items()]
    bins = [(key, entry) for key, entry in bins if entry.count >= model.MIN_POINTS]
    numpy_records = [model.finalize_bin(key, entry.count, entry.sums, entry.moments, shift)
                     for key, entry in bins]
    saved = {name: getattr(model, name) for name in ("fadd", "fsub", "fmul", "fdiv", "fsqrt")}
    try:
        for name, operation in binary64_operations().items():
            setattr(model, name, operation)
        other_records = [model.finalize_bin(key, entry.count, entry.sums, entry.moments, shift)
                         for key, entry in bins]
    finally:
        for name, operation in saved.items():
            setattr(model, name, operation)
    differ = sum(a != b for a, b in zip(numpy_records, other_records))
    check("binary64 operations agree", differ == 0 and len(bins) > 250,
          f"{differ} of {len(bins)} records differ")


# ==============================================================================
# Stream
# ==============================================================================


def test_stream():
    shift = 4
    beats = []
    voxels = [(0, 0, 0), (50, -20, 7), (-300, 100, -90)]
    for repeat in range(7):
        for ix, iy, iz in voxels:
            beats.append((0, model.encode_beat(ix * 16 + repeat, iy * 16, iz * 16 + 1)))
    beats.append((0, model.encode_beat(0, 0, 0, skip=True)))
    beats.append((0, model.encode_beat(16 * 600, 0, 0)))
    beats.append((1, model.encode_beat(16 * 600, 0, 0, skip=True)))

    result = model.run_frames(beats, [shift])
    counters = result.counters
    check("points", counters["POINTS"] == 24, str(counters))
    check("skipped", counters["SKIPPED"] == 2)
    check("range drops", counters["RANGE_DROPS"] == 1)
    check("records", counters["RECORDS"] == 3 and counters["FRAMES"] == 1)
    check("occupancy", result.frame_occupancy == [3])

    order = [model.address(record & 0x3FFFFFFF) for record in result.frame_records[0]]
    check("drain order", order == sorted(order, key=lambda a: (a[0], a[2], a[1])), str(order))

    check("record beats", len(result.record_beats) == 12)
    check("tlast pattern", [beat[0] for beat in result.record_beats] == [0, 0, 1] * 4)
    marker = result.record_beats[-3:]
    check("marker", marker == [(0, 3), (0, 0), (1, 1 << 64)], str(marker))
    first = result.frame_records[0][0]
    check("record split", result.record_beats[2][1] == first >> 256 and
          result.record_beats[0][1] == first & model.MASK128)

    repeat = model.run_frames(beats + beats, [shift, shift])
    check("bins cleared between frames",
          repeat.frame_records[0] == repeat.frame_records[1])


def main():
    test_hash()
    test_quantize()
    test_bank()
    test_float_ops()
    test_six_points()
    test_identical_points()
    test_clamp()
    test_workload_voxels()
    test_stream()
    if failures:
        print(f"{len(failures)} checks failed")
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
