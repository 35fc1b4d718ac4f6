#!/usr/bin/env python3
# ==============================================================================
# gen_final_program.py
# Schedules the finalize program and writes its ROM
# ==============================================================================

import argparse
import random
import sys

# ==============================================================================
# Machine
# ==============================================================================

UNITS           = {"mul": 2, "add": 2, "div": 1}
# A result passes one register after its unit, so the ring holds the
# divider's latency plus two contexts and a conversion lands one step later.
CONTEXTS        = 11
CONVERT_LATENCY = 3
MUL_LATENCY     = 4
REGISTER_LIMIT  = 28
CONSTANTS       = {"ZERO": 28, "ONE": 29, "PCT": 30, "FLOOR": 31}
ADD_OPS         = {"add": 0, "sub": 1, "absadd": 2, "max": 3, "maxf": 7}
DIV_OPS         = {"div": 0, "divh": 1, "sqrt": 2, "rect": 3}
COMMUTATIVE     = ("mul", "add")
CONV_SOURCES    = ["count", "sum_x", "sum_y", "sum_z",
                   "m_xx", "m_xy", "m_xz", "m_yy", "m_yz", "m_zz",
                   "origin_x", "origin_y", "origin_z"]
RECORD_VALUES   = ["mean_x", "mean_y", "mean_z",
                   "p_xx", "p_xy", "p_xz", "p_yy", "p_yz", "p_zz"]

SWEEPS          = 3
PAIRS           = [(0, 1), (0, 2), (1, 2)]
UPPER           = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
AXES            = "xyz"


class Op:
    def __init__(self, index, unit, op, sources, name):
        self.index = index
        self.unit = unit
        self.op = op
        self.sources = sources
        self.name = name
        self.round = None
        self.slot = None
        self.register = None
        self.users = []


# ==============================================================================
# Data flow of one voxel
# ==============================================================================

class Builder:
    def __init__(self):
        self.ops = []

    def emit(self, unit, op, sources, name):
        node = Op(len(self.ops), unit, op, list(sources), name)
        self.ops.append(node)
        return node

    def mul(self, a, b, name):
        return self.emit("mul", "mul", [a, b], name)

    def add(self, op, a, b, name):
        return self.emit("add", op, [a, b], name)

    def div(self, op, a, b, name):
        return self.emit("div", op, [a, b], name)


def build():
    g = Builder()

    def sym(i, j):
        return UPPER.index((min(i, j), max(i, j)))

    # Conversions
    fn = g.emit("conv", "count", [], "fn")
    fs = [g.emit("conv", "sum_" + AXES[i], [], "fs_" + AXES[i]) for i in range(3)]
    fm = [g.emit("conv", "m_" + AXES[i] + AXES[j], [], "fm_" + AXES[i] + AXES[j])
          for i, j in UPPER]
    origin = [g.emit("conv", "origin_" + AXES[i], [], "origin_" + AXES[i])
              for i in range(3)]

    # Mean and covariance
    rn = g.div("div", "ONE", fn, "rn")
    fn1 = g.add("sub", fn, "ONE", "fn1")
    rn1 = g.div("div", "ONE", fn1, "rn1")
    m = [g.mul(fs[i], rn, "m_" + AXES[i]) for i in range(3)]
    a = []
    for n, (i, j) in enumerate(UPPER):
        q = g.mul(fs[i], m[j], "q_%d" % n)
        e = g.add("sub", fm[n], q, "e_%d" % n)
        a.append(g.mul(e, rn1, "a_%d" % n))
    for i in range(3):
        g.add("add", origin[i], m[i], "mean_" + AXES[i])

    # Jacobi sweeps
    v = [["ONE" if k == i else "ZERO" for i in range(3)] for k in range(3)]

    def rotate(x, y, c, t, name):
        m1 = g.mul(t, y, name + "_m1")
        s1 = g.add("sub", x, m1, name + "_s1")
        m2 = g.mul(t, x, name + "_m2")
        s2 = g.add("add", m2, y, name + "_s2")
        return g.mul(c, s1, name + "_p"), g.mul(c, s2, name + "_q")

    step = 0
    for _ in range(SWEEPS):
        for p, q in PAIRS:
            r = 3 - p - q
            pp, qq, pq = sym(p, p), sym(q, q), sym(p, q)
            rp, rq = sym(r, p), sym(r, q)
            tag = "r%d" % step
            d = g.add("sub", a[qq], a[pp], tag + "_d")
            th = g.div("divh", d, a[pq], tag + "_th")
            th2 = g.mul(th, th, tag + "_th2")
            u = g.add("add", th2, "ONE", tag + "_u")
            sr = g.div("sqrt", "ZERO", u, tag + "_sr")
            gg = g.add("absadd", th, sr, tag + "_g")
            t = g.div("rect", "ONE", gg, tag + "_t")
            t2 = g.mul(t, t, tag + "_t2")
            w = g.add("add", t2, "ONE", tag + "_w")
            sw = g.div("sqrt", "ZERO", w, tag + "_sw")
            c = g.div("div", "ONE", sw, tag + "_c")
            tp = g.mul(t, a[pq], tag + "_tp")
            new_pp = g.add("sub", a[pp], tp, tag + "_app")
            new_qq = g.add("add", a[qq], tp, tag + "_aqq")
            new_rp, new_rq = rotate(a[rp], a[rq], c, t, tag + "_a")
            a[pp], a[qq], a[pq] = new_pp, new_qq, "ZERO"
            a[rp], a[rq] = new_rp, new_rq
            for k in range(3):
                v[k][p], v[k][q] = rotate(v[k][p], v[k][q], c, t, tag + "_v%d" % k)
            step += 1

    # Clamp and inverse
    l = [a[sym(i, i)] for i in range(3)]
    lm = g.add("max", g.add("max", l[0], l[1], "lm01"), l[2], "lm")
    lo = g.mul(lm, "PCT", "lo")
    lo2 = g.add("maxf", lo, "FLOOR", "lo2")
    w = [g.div("div", "ONE", g.add("max", l[i], lo2, "li_%d" % i), "w_%d" % i)
         for i in range(3)]
    uu = [[g.mul(v[j][i], w[i], "uu_%d%d" % (j, i)) for i in range(3)] for j in range(3)]
    for j, k in UPPER:
        name = "p_" + AXES[j] + AXES[k]
        s01 = g.add("add", g.mul(uu[j][0], v[k][0], name + "_0"),
                    g.mul(uu[j][1], v[k][1], name + "_1"), name + "_01")
        g.add("add", s01, g.mul(uu[j][2], v[k][2], name + "_2"), name)
    return g.ops


# ==============================================================================
# Schedule
# ==============================================================================

def link(ops):
    for node in ops:
        for source in node.sources:
            if isinstance(source, Op):
                source.users.append(node)


def heights(ops):
    height = {}
    for node in reversed(ops):
        height[node.index] = 1 + max((height[u.index] for u in node.users), default=0)
    return height


def schedule(ops, priority, window=None, target=None):
    # Converted value i is written at ring position i + 4 while the new
    # context passes it. A value that lands beyond the head counts as written
    # in round 0.
    for node in ops:
        node.round = None
        node.swapped = False
        if node.unit == "conv":
            late = CONV_SOURCES.index(node.op) + CONVERT_LATENCY + 1 > CONTEXTS
            node.round = 0 if late else -1
            node.slot = 0
    waiting = [n for n in ops if n.unit != "conv"]
    current = 0
    while waiting:
        free = dict(UNITS)
        ready = [n for n in waiting
                 if all(s.round is not None and s.round < current
                        for s in n.sources if isinstance(s, Op))]
        ready.sort(key=lambda n: (-priority[n.index], n.index))
        for node in ready:
            # Operations with slack wait, so their results live shorter.
            if window is not None and target - priority[node.index] - current > window:
                continue
            if free[node.unit] > 0:
                node.slot = UNITS[node.unit] - free[node.unit]
                free[node.unit] -= 1
                node.round = current
                waiting.remove(node)
        current += 1
    return max(n.round for n in ops) + 1


def other_use(source, node):
    return max((u.round for u in source.users if u is not node), default=-1)


def compact(ops, length):
    """Move each operation as late as its users allow, where that shortens
    its own result's life without lengthening any operand's."""
    usage = {}
    for node in ops:
        if node.unit != "conv":
            usage.setdefault((node.round, node.unit), []).append(node)
    lifetimes(ops, length)
    for _ in range(4):
        moved = False
        for node in sorted(ops, key=lambda n: -n.round):
            if node.unit == "conv" or node.name in RECORD_VALUES:
                continue
            latest = min(u.round for u in node.users) - 1
            sources = [s for s in node.sources if isinstance(s, Op)]
            for target in range(latest, node.round, -1):
                if len(usage.get((target, node.unit), [])) >= UNITS[node.unit]:
                    continue
                if any(other_use(s, node) < target for s in sources):
                    continue
                usage[(node.round, node.unit)].remove(node)
                usage.setdefault((target, node.unit), []).append(node)
                node.round = target
                moved = True
                break
        for nodes in usage.values():
            for slot, node in enumerate(nodes):
                node.slot = slot
        if not moved:
            break
    lifetimes(ops, length)


def lifetimes(ops, length):
    for node in ops:
        node.last = max((u.round for u in node.users), default=None)
        if node.name in RECORD_VALUES:
            node.last = length
        if node.last is None:
            sys.exit("value %s is never read" % node.name)


def pressure(ops, length):
    lifetimes(ops, length)
    live = [0] * (length + 2)
    for node in ops:
        for t in range(node.round + 1, node.last + 1):
            live[t] += 1
    return max(live)


# ==============================================================================
# Ports and registers
# ==============================================================================

def sides(node):
    return node.sources[::-1] if node.swapped else node.sources


def allocate(ops, length, limit):
    """Registers by start time, preferring one that the same ports touch already."""
    record = {name: index for index, name in enumerate(RECORD_VALUES)}
    lifetimes(ops, length)
    readers = {}
    for node in ops:
        for side, source in zip("ab", sides(node)):
            if isinstance(source, Op):
                readers.setdefault(id(source), set()).add((node.unit, node.slot, side))

    free_from = [-2] * limit
    reserved_from = [None] * limit
    for node in ops:
        if node.name in record:
            reserved_from[record[node.name]] = node.round
    touched = [set() for _ in range(limit)]

    for node in sorted(ops, key=lambda n: (n.round, n.index)):
        ports = readers.get(id(node), set()) | {("write", node.unit, node.slot)}
        if node.name in record:
            choice = record[node.name]
            if free_from[choice] > node.round:
                return None
        else:
            fits = [r for r in range(limit)
                    if free_from[r] <= node.round
                    and (reserved_from[r] is None or node.last <= reserved_from[r])]
            if not fits:
                return None
            choice = min(fits, key=lambda r: (len(ports - touched[r]), -free_from[r], r))
        node.register = choice
        free_from[choice] = node.last
        touched[choice] |= ports
    return sum(len(t) for t in touched)


def assign(ops, length):
    """Smallest register count, then a local search over slots and operand order."""
    limit = pressure(ops, length)
    while allocate(ops, length, limit) is None:
        limit += 1
        if limit > REGISTER_LIMIT:
            sys.exit("more than %d registers needed" % REGISTER_LIMIT)
    cost = allocate(ops, length, limit)

    by_round = {}
    for node in ops:
        if node.round >= 0 and node.unit != "conv":
            by_round.setdefault((node.round, node.unit), []).append(node)
    moves = []
    for key, nodes in sorted(by_round.items()):
        if len(nodes) == 2:
            moves.append(("slots", nodes))
        for node in nodes:
            if node.op in COMMUTATIVE:
                moves.append(("sides", [node]))

    for _ in range(3):
        improved = False
        for kind, nodes in moves:
            flip(kind, nodes)
            trial = allocate(ops, length, limit)
            if trial is not None and trial < cost:
                cost = trial
                improved = True
            else:
                flip(kind, nodes)
        if not improved:
            break
    allocate(ops, length, limit)
    return limit, cost


def flip(kind, nodes):
    if kind == "slots":
        nodes[0].slot, nodes[1].slot = nodes[1].slot, nodes[0].slot
    else:
        nodes[0].swapped = not nodes[0].swapped


def prune(ops):
    # The last rotation's off-diagonal terms reach no record field.
    live = set()
    for node in reversed(ops):
        if node.name in RECORD_VALUES or any(id(u) in live for u in node.users):
            live.add(id(node))
    kept = [n for n in ops if id(n) in live]
    for position, node in enumerate(kept):
        node.index = position
        node.users = [u for u in node.users if id(u) in live]
    return kept


# ==============================================================================
# ROM
# ==============================================================================

PORTS = [("mul", 0), ("mul", 1), ("add", 0), ("add", 1), ("div", 0)]
OP_NAMES = {"add": "ADD_ADD", "sub": "ADD_SUB", "absadd": "ADD_ABSADD", "max": "ADD_MAX",
            "maxf": "ADD_MAXF", "div": "DIV_DIV", "divh": "DIV_HALF", "sqrt": "DIV_SQRT",
            "rect": "DIV_RECT"}


def code(source):
    if isinstance(source, Op):
        return source.register
    return CONSTANTS[source]


def operand(source):
    if isinstance(source, Op):
        return "5'd%d" % source.register
    return "SRC_" + source


def mask(bits_set):
    value = 0
    for bit in bits_set:
        value |= 1 << bit
    return "32'h%08x" % value


def slot_line(node):
    field = "word.%s[%d]" % (node.unit, node.slot) if node.unit != "div" else "word.div"
    parts = ["enable: 1'b1"]
    if node.unit != "mul":
        parts.append("op: %s" % OP_NAMES[node.op])
    parts.append("a: %s" % operand(sides(node)[0]))
    parts.append("b: %s" % operand(sides(node)[1]))
    parts.append("dest: 5'd%d" % node.register)
    return "        %s = '{%s};  // %s" % (field, ", ".join(parts), node.name)


def render(ops, length, registers, script):
    loads = {node.op: node.register for node in ops if node.unit == "conv"}
    reads = {(unit, slot, side): set() for unit, slot in PORTS for side in "ab"}
    writes = {(unit, slot): set() for unit, slot in PORTS}
    by_round = {}
    for node in ops:
        if node.unit == "conv":
            continue
        by_round.setdefault(node.round, []).append(node)
        writes[(node.unit, node.slot)].add(node.register)
        for side, source in zip("ab", sides(node)):
            reads[(node.unit, node.slot, side)].add(code(source))

    out = []
    add = out.append
    add("// generated by %s, do not edit" % script)
    add("// ============================================================================")
    add("// ndt_final_program_pkg.sv")
    add("// Finalize program and its register map")
    add("// ============================================================================")
    add("")
    add("package ndt_final_program_pkg;")
    add("")
    add("  // ==========================================================================")
    add("  // Sizes and codes")
    add("  // ==========================================================================")
    add("")
    add("  localparam int CONTEXTS  = %d;" % CONTEXTS)
    add("  localparam int REGISTERS = %d;" % registers)
    add("  localparam int LENGTH    = %d;" % length)
    add("")
    add("  localparam int MUL_LATENCY = %d;" % MUL_LATENCY)
    add("")
    for name, value in CONSTANTS.items():
        add("  localparam logic [4:0] SRC_%-5s = 5'd%d;" % (name, value))
    add("")
    for name, value in ADD_OPS.items():
        add("  localparam logic [2:0] %-10s = 3'd%d;" % (OP_NAMES[name], value))
    for name, value in DIV_OPS.items():
        add("  localparam logic [1:0] %-10s = 2'd%d;" % (OP_NAMES[name], value))
    add("")
    add("  // Converted inputs, in conversion order, and the record fields")
    add("  localparam int LOAD_REGISTER [%d] = '{%s};"
        % (len(CONV_SOURCES), ", ".join(str(loads[name]) for name in CONV_SOURCES)))
    add("  localparam int RECORD_REGISTER [%d] = '{%s};"
        % (len(RECORD_VALUES), ", ".join(str(i) for i in range(len(RECORD_VALUES)))))
    add("")
    add("  // Registers that each port reads (bits 28 to 31 are the constants) or writes")
    for unit, slot in PORTS:
        suffix = "" if unit == "div" else "_%d" % slot
        name = unit.upper() + suffix
        add("  localparam logic [31:0] READ_%s_A = %s;" % (name, mask(reads[(unit, slot, "a")])))
        add("  localparam logic [31:0] READ_%s_B = %s;" % (name, mask(reads[(unit, slot, "b")])))
        add("  localparam logic [31:0] WRITE_%s  = %s;" % (name, mask(writes[(unit, slot)])))
    add("")
    add("  // ==========================================================================")
    add("  // Instruction word")
    add("  // ==========================================================================")
    add("")
    add("  typedef struct packed {")
    add("    logic       enable;")
    add("    logic [4:0] a;")
    add("    logic [4:0] b;")
    add("    logic [4:0] dest;")
    add("  } mul_slot_t;")
    add("")
    add("  typedef struct packed {")
    add("    logic       enable;")
    add("    logic [2:0] op;")
    add("    logic [4:0] a;")
    add("    logic [4:0] b;")
    add("    logic [4:0] dest;")
    add("  } add_slot_t;")
    add("")
    add("  typedef struct packed {")
    add("    logic       enable;")
    add("    logic [1:0] op;")
    add("    logic [4:0] a;")
    add("    logic [4:0] b;")
    add("    logic [4:0] dest;")
    add("  } div_slot_t;")
    add("")
    add("  typedef struct packed {")
    add("    mul_slot_t [1:0] mul;")
    add("    add_slot_t [1:0] add;")
    add("    div_slot_t       div;")
    add("  } word_t;")
    add("")
    add("  // ==========================================================================")
    add("  // Program")
    add("  // ==========================================================================")
    add("")
    add("  function automatic word_t program_word(input logic [6:0] pc);")
    add("    word_t word;")
    add("    word = '0;")
    add("    case (pc)")
    for r in range(length):
        nodes = sorted(by_round.get(r, []), key=lambda n: (PORTS.index((n.unit, n.slot))))
        add("      7'd%d: begin" % r)
        for node in nodes:
            add(slot_line(node))
        add("      end")
    add("      default: begin")
    add("      end")
    add("    endcase")
    add("    return word;")
    add("  endfunction")
    add("")
    add("endpackage")
    return "\n".join(out) + "\n"


def check(ops):
    # A rotation's flags live from its half-divide to its reciprocal.
    order = sorted((n for n in ops if n.op in ("divh", "rect")), key=lambda n: n.round)
    for first, second in zip(order[0::2], order[1::2]):
        if first.op != "divh" or second.op != "rect":
            sys.exit("rotation flags overlap at %s" % first.name)
    for node in ops:
        for source in node.sources:
            if isinstance(source, Op) and source.round >= node.round and node.unit != "conv":
                sys.exit("%s reads %s too early" % (node.name, source.name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="rtl/ndt_final_program_pkg.sv")
    parser.add_argument("--trials", type=int, default=600)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length-limit", type=int, default=126)
    args = parser.parse_args()

    # A product is written two steps after it leaves the multiplier and
    # must land before its context comes round again.
    if MUL_LATENCY + 2 >= CONTEXTS:
        sys.exit("multiplier latency %d does not fit %d contexts" % (MUL_LATENCY, CONTEXTS))

    ops = build()
    link(ops)
    ops = prune(ops)
    height = heights(ops)

    # Priorities are the height to the end, broken by a seeded draw. The
    # shortest program wins unless a longer one within the limit needs fewer
    # registers.
    rng = random.Random(args.seed)
    best = None
    for trial in range(args.trials):
        spread = rng.choice([0.5, 1.0, 2.0, 3.0, 5.0, 8.0]) if trial else 0.0
        priority = {i: h + rng.random() * spread for i, h in height.items()}
        window = rng.choice([None, 2, 3, 4, 6, 8, 12])
        target = rng.choice([120, 122, 124, 126])
        length = schedule(ops, priority, window, target)
        if length > args.length_limit:
            continue
        compact(ops, length)
        score = (pressure(ops, length), length)
        if best is None or score < best[0]:
            best = (score, priority, window, target)
    if best is None:
        sys.exit("no schedule within %d rounds" % args.length_limit)
    length = schedule(ops, best[1], best[2], best[3])
    compact(ops, length)
    registers, pairs = assign(ops, length)
    check(ops)

    counts = {}
    for node in ops:
        counts[node.unit] = counts.get(node.unit, 0) + 1
    print("length %d rounds, %d registers, %d port-register pairs, critical path %d, ops %s"
          % (length, registers, pairs, max(height.values()), counts))
    with open(args.out, "w") as handle:
        handle.write(render(ops, length, registers, "scripts/gen_final_program.py"))


if __name__ == "__main__":
    main()
