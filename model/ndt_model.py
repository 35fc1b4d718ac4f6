# ==============================================================================
# ndt_model.py
# Bit-exact reference model of the voxel map builder
# ==============================================================================

import numpy as np

# ==============================================================================
# Parameters
# ==============================================================================

PARTITIONS        = 4
NUM_BANKS         = 4
BINS              = 256
PROBES            = 4
MIN_POINTS        = 6
VOXEL_SHIFT_MAX   = 11
VOXEL_SHIFT_RESET = 10
COUNT_MAX         = 65535
INDEX_MIN         = -512
INDEX_MAX         = 511

CRC_POLY          = 0x1021
CRC_SEED          = 0xFFFF

MARKER_ENTRY      = 1 << 63
SKIP_BIT          = 60

MASK32            = 0xFFFFFFFF
MASK64            = (1 << 64) - 1
MASK128           = (1 << 128) - 1

COUNTER_NAMES = ("POINTS", "SKIPPED", "RANGE_DROPS", "FULL_DROPS",
                 "SAT_HITS", "RECORDS", "FRAMES")

# ==============================================================================
# Point beat and quantizer
# ==============================================================================


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def encode_beat(x, y, z, skip=False, reserved=0):
    tdata = (x & 0xFFFFF) | ((y & 0xFFFFF) << 20) | ((z & 0xFFFFF) << 40)
    tdata |= int(bool(skip)) << SKIP_BIT
    tdata |= (reserved & 0x7) << 61
    return tdata


def decode_beat(tdata):
    x = signed(tdata, 20)
    y = signed(tdata >> 20, 20)
    z = signed(tdata >> 40, 20)
    skip = bool((tdata >> SKIP_BIT) & 1)
    return x, y, z, skip


def quantize(coords, shift):
    """Return (key, offsets) for a point, or None when it is out of range."""
    indices = []
    offsets = []
    for coord in coords:
        index = coord >> shift
        indices.append(index)
        offsets.append(coord - (index << shift))

    if any(index < INDEX_MIN or index > INDEX_MAX for index in indices):
        return None

    ix, iy, iz = (index & 0x3FF for index in indices)
    key = (iz << 20) | (iy << 10) | ix
    return key, tuple(offsets)


def key_indices(key):
    return signed(key, 10), signed(key >> 10, 10), signed(key >> 20, 10)


# ==============================================================================
# Hash and map address
# ==============================================================================


def crc16_bits(value, width, crc=CRC_SEED):
    for i in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


_hash_cache = {}


def hash_key(key):
    h = _hash_cache.get(key)
    if h is None:
        h = crc16_bits(key, 30)
        _hash_cache[key] = h
    return h


def hash_partition(h):
    return h & 0x3


def hash_bank(h, num_banks=NUM_BANKS):
    return (((h >> 2) & 0x3F) * num_banks) >> 6


def hash_slot(h):
    return (h >> 8) & 0xFF


def address(key, num_banks=NUM_BANKS):
    h = hash_key(key)
    return hash_partition(h), hash_bank(h, num_banks), hash_slot(h)


# ==============================================================================
# Queue entry and moment products
# ==============================================================================


def queue_entry(key, offsets):
    off_x, off_y, off_z = offsets
    return key | (off_x << 30) | (off_y << 41) | (off_z << 52)


def moment_products(offsets):
    x, y, z = offsets
    return (x * x, x * y, x * z, y * y, y * z, z * z)


# ==============================================================================
# Bank
# ==============================================================================


class Bin:
    __slots__ = ("key", "count", "sums", "moments")

    def __init__(self, key):
        self.key = key
        self.count = 0
        self.sums = [0, 0, 0]
        self.moments = [0, 0, 0, 0, 0, 0]

    def add(self, offsets):
        self.count += 1
        for i in range(3):
            self.sums[i] += offsets[i]
        for i, product in enumerate(moment_products(offsets)):
            self.moments[i] += product


def new_bank():
    return [None] * BINS


def bank_process(bank, key, offsets, home=None):
    """Apply one point to a bank.

    Returns (outcome, slot) with outcome one of "alloc", "hit", "sat" and
    "full" (slot None).
    """
    if home is None:
        home = hash_slot(hash_key(key))

    for probe in range(PROBES):
        slot = (home + probe) % BINS
        entry = bank[slot]

        if entry is None:
            entry = Bin(key)
            bank[slot] = entry
            entry.add(offsets)
            return "alloc", slot

        if entry.key == key:
            if entry.count == COUNT_MAX:
                return "sat", slot
            entry.add(offsets)
            return "hit", slot

    return "full", None


# ==============================================================================
# Drain link
# ==============================================================================


def bin_image(entry):
    image = entry.key | (entry.count << 32)
    for i, value in enumerate(entry.sums):
        image |= value << (48 + 32 * i)
    for i, value in enumerate(entry.moments):
        image |= value << (144 + 40 * i)
    return image


def unpack_bin_image(image):
    key = image & 0x3FFFFFFF
    count = (image >> 32) & 0xFFFF
    sums = [(image >> (48 + 32 * i)) & MASK32 for i in range(3)]
    moments = [(image >> (144 + 40 * i)) & ((1 << 40) - 1) for i in range(6)]
    return key, count, sums, moments


def drain_partition(banks):
    """Drain one partition: bins with MIN_POINTS or more, in drain order.

    Every bin is cleared. Returns the list of drained Bin objects.
    """
    drained = []
    for slot in range(BINS):
        for bank in banks:
            entry = bank[slot]
            if entry is not None and entry.count >= MIN_POINTS:
                drained.append(entry)
            bank[slot] = None
    return drained


def drain_beats(drained):
    """Drain link beats (drn_last, drn_data) of one partition."""
    beats = []
    for entry in drained:
        image = bin_image(entry)
        for k in range(6):
            beats.append((0, (image >> (64 * k)) & MASK64))
    beats.append((1, 0))
    return beats


# ==============================================================================
# Binary32 arithmetic
# ==============================================================================

F32 = np.float32

ONE   = F32(1.0)
HALF  = F32(0.5)
ZERO  = F32(0.0)
PCT   = np.uint32(0x3C23D70A).view(np.float32)
FLOOR = np.uint32(0x3DAAAAAB).view(np.float32)

SWEEPS = 3
PAIRS  = ((0, 1), (0, 2), (1, 2))

# Symmetric storage: xx xy xz yy yz zz
UPPER = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
SYM = {}
for n, (i, j) in enumerate(UPPER):
    SYM[(i, j)] = n
    SYM[(j, i)] = n


def f32_bits(value):
    return int(F32(value).view(np.uint32))


def f32_from_bits(bits):
    return np.uint32(bits & MASK32).view(np.float32)


def ftz(value):
    bits = int(value.view(np.uint32))
    if (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0:
        return f32_from_bits(bits & 0x80000000)
    return value


def fadd(a, b):
    return ftz(ftz(a) + ftz(b))


def fsub(a, b):
    return ftz(ftz(a) - ftz(b))


def fmul(a, b):
    return ftz(ftz(a) * ftz(b))


def fdiv(a, b):
    return ftz(ftz(a) / ftz(b))


def fsqrt(a):
    return ftz(np.sqrt(ftz(a)))


def fabs(a):
    return f32_from_bits(f32_bits(a) & 0x7FFFFFFF)


def fmax(a, b):
    a = ftz(a)
    b = ftz(b)
    return b if b > a else a


def fsign_xor(a, b):
    return f32_from_bits(f32_bits(a) ^ (f32_bits(b) & 0x80000000))


def f32_int(value):
    # Integers below 2^53 reach float64 exactly, so this is one rounding.
    return ftz(F32(float(value)))


# ==============================================================================
# Finalize
# ==============================================================================


def covariance(count, sums, moments):
    """Mean offsets m[3] and covariance a[6] (xx xy xz yy yz zz)."""
    fn = f32_int(count)
    fs = [f32_int(value) for value in sums]
    fm = [f32_int(value) for value in moments]

    rn = fdiv(ONE, fn)
    rn1 = fdiv(ONE, fsub(fn, ONE))
    m = [fmul(fs[i], rn) for i in range(3)]

    a = []
    for n, (i, j) in enumerate(UPPER):
        q = fmul(fs[i], m[j])
        e = fsub(fm[n], q)
        a.append(fmul(e, rn1))
    return m, a


def rotate(x, y, c, t):
    m1 = fmul(t, y)
    s1 = fsub(x, m1)
    m2 = fmul(t, x)
    s2 = fadd(m2, y)
    return fmul(c, s1), fmul(c, s2)


def jacobi(a):
    """Cyclic Jacobi solve. Returns eigenvalues l[3] and V[k][i]."""
    a = list(a)
    v = [[ONE if k == i else ZERO for i in range(3)] for k in range(3)]

    for _sweep in range(SWEEPS):
        for p, q in PAIRS:
            r = 3 - p - q
            pp, qq, pq = SYM[(p, p)], SYM[(q, q)], SYM[(p, q)]
            rp, rq = SYM[(r, p)], SYM[(r, q)]

            # The quotient is Inf or NaN when a[pq] is zero, and t is then forced to +0.
            d = fsub(a[qq], a[pp])
            hd = fmul(d, HALF)
            th = fdiv(hd, a[pq])
            th2 = fmul(th, th)
            u = fadd(th2, ONE)
            sr = fsqrt(u)
            g = fadd(fabs(th), sr)
            t0 = fdiv(ONE, g)
            t = fsign_xor(t0, th)
            if a[pq] == ZERO:
                t = ZERO

            t2 = fmul(t, t)
            w = fadd(t2, ONE)
            sw = fsqrt(w)
            c = fdiv(ONE, sw)
            tp = fmul(t, a[pq])

            a[pp] = fsub(a[pp], tp)
            a[qq] = fadd(a[qq], tp)
            a[pq] = ZERO
            a[rp], a[rq] = rotate(a[rp], a[rq], c, t)

            for k in range(3):
                v[k][p], v[k][q] = rotate(v[k][p], v[k][q], c, t)

    return [a[SYM[(i, i)]] for i in range(3)], v


def clamp_inverse(l, v):
    """Clamped inverse covariance P[6] and the floor flag."""
    lm = fmax(fmax(l[0], l[1]), l[2])
    lo = fmul(lm, PCT)
    floor_flag = bool(lo < FLOOR)
    lo2 = fmax(lo, FLOOR)

    w = [fdiv(ONE, fmax(l[i], lo2)) for i in range(3)]
    uu = [[fmul(v[j][i], w[i]) for i in range(3)] for j in range(3)]

    p = []
    for j, k in UPPER:
        s01 = fadd(fmul(uu[j][0], v[k][0]), fmul(uu[j][1], v[k][1]))
        p.append(fadd(s01, fmul(uu[j][2], v[k][2])))
    return p, floor_flag


def voxel_mean(key, shift, m):
    origin = [f32_int(index << shift) for index in key_indices(key)]
    return [fadd(origin[i], m[i]) for i in range(3)]


def pack_record(key, floor_flag, saturated, mean, p):
    record = key | (int(floor_flag) << 30) | (int(saturated) << 31)
    for i, value in enumerate(list(mean) + list(p)):
        record |= f32_bits(value) << (32 + 32 * i)
    return record


def finalize_bin(key, count, sums, moments, shift, trace=None):
    """Return the 320-bit record of one bin.

    When trace is a dict it receives the intermediate values by name.
    """
    with np.errstate(all="ignore"):
        m, a = covariance(count, sums, moments)
        l, v = jacobi(a)
        p, floor_flag = clamp_inverse(l, v)
        mean = voxel_mean(key, shift, m)

    saturated = count == COUNT_MAX
    if trace is not None:
        trace.update(m=m, a=a, l=l, v=v, p=p, mean=mean,
                     floor_flag=floor_flag, saturated=saturated)
    return pack_record(key, floor_flag, saturated, mean, p)


def unpack_record(record):
    fields = {
        "key": record & 0x3FFFFFFF,
        "floor_flag": (record >> 30) & 1,
        "saturated": (record >> 31) & 1,
    }
    values = [f32_from_bits(record >> (32 + 32 * i)) for i in range(9)]
    fields["mean"] = values[0:3]
    fields["p"] = values[3:9]
    return fields


# ==============================================================================
# Record stream
# ==============================================================================


def record_beats(record):
    return [(0, record & MASK128),
            (0, (record >> 128) & MASK128),
            (1, record >> 256)]


def marker_beats(records):
    return [(0, records & MASK32), (0, 0), (1, 1 << 64)]


# ==============================================================================
# Whole block
# ==============================================================================


class Result:
    def __init__(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.frame_records = []
        self.frame_occupancy = []
        self.frame_shifts = []
        self.record_beats = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32


class Block:
    """Block state kept across frames, as between two resets."""

    def __init__(self, num_banks=NUM_BANKS):
        self.num_banks = num_banks
        self.banks = [[new_bank() for _ in range(num_banks)]
                      for _ in range(PARTITIONS)]
        self.result = Result()

    def occupancy(self):
        return sum(entry is not None
                   for partition in self.banks
                   for bank in partition
                   for entry in bank)

    def point(self, tdata, shift):
        result = self.result
        result.count("POINTS")

        x, y, z, skip = decode_beat(tdata)
        if skip:
            result.count("SKIPPED")
            return

        quantized = quantize((x, y, z), shift)
        if quantized is None:
            result.count("RANGE_DROPS")
            return

        key, offsets = quantized
        partition, bank, slot = address(key, self.num_banks)
        outcome, _ = bank_process(self.banks[partition][bank], key, offsets, slot)
        if outcome == "full":
            result.count("FULL_DROPS")
        elif outcome == "sat":
            result.count("SAT_HITS")

    def frame_end(self, shift):
        result = self.result
        result.frame_occupancy.append(self.occupancy())
        result.frame_shifts.append(shift)

        records = []
        for partition in self.banks:
            for entry in drain_partition(partition):
                records.append(finalize_bin(entry.key, entry.count, entry.sums,
                                            entry.moments, shift))

        for record in records:
            result.record_beats.extend(record_beats(record))
            result.count("RECORDS")
        result.record_beats.extend(marker_beats(len(records)))
        result.count("FRAMES")
        result.frame_records.append(records)


def run_frames(beats, shifts, num_banks=NUM_BANKS):
    """Run a point stream from reset.

    beats is a list of (tlast, tdata). shifts holds the voxel shift of each
    frame in order. A stream that ends without tlast leaves its last frame
    open, with no drain.
    """
    block = Block(num_banks)
    frame = 0
    for tlast, tdata in beats:
        shift = shifts[frame]
        block.point(tdata, shift)
        if tlast:
            block.frame_end(shift)
            frame += 1
    return block.result
