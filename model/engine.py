#!/usr/bin/env python3
# ============================================================================
# engine.py            Decomposition engine model and microcode generator
# ============================================================================
"""Bit-accurate model of msp_engine and generator of its microcode table.

The microprogram below is run op by op on integer arrays with the RTL's
CORDIC micro-rotations, shifts, rounding and scalar-unit recurrences, and its
schedule is checked against the pipeline latencies.  `python3 engine.py`
writes rtl/msp_engine_microcode.sv and prints the cycle counts, `--check`
runs the structural self-check.

W and b divide each row by its own diagonal element R(i, i) instead of the
common r.  The two are equal in exact arithmetic, and this keeps W H P
unit-diagonal where the geometric-mean steps are not exact.

A block is degenerate when the smallest |R(i, i)| is below 2^-4 + 2^-10
(code 4160 at 16 fraction bits).  This is the rule r < 2^-4 with a margin of
1.6 %, which keeps every W element inside S4.9 without saturation (largest
|W| code 8066 plus rounding, against 8191).
"""

import math
import sys
from dataclasses import dataclass, replace
from pathlib import Path

import numpy as np

# ============================================================================
# Parameters
# ============================================================================


@dataclass(frozen=True)
class Params:
    matrix_fraction: int = 12        # S5.12 matrix registers
    guard: int = 4                   # lane fraction = matrix + guard
    iterations: int = 14             # CORDIC micro-rotations
    sweeps: int = 5
    lane_integer: int = 6            # lane S6.f

    @property
    def lane_fraction(self):
        return self.matrix_fraction + self.guard

    @property
    def matrix_width(self):
        return self.matrix_fraction + 6

    @property
    def lane_width(self):
        return self.lane_fraction + self.lane_integer + 1

    @property
    def scalar_width(self):
        return self.lane_width - 1

    @property
    def threshold(self):
        return (1 << (self.lane_fraction - 4)) + (1 << (self.lane_fraction - 10))


DEFAULT = Params()

# pipeline latencies (cycles from issue to the first cycle that can read the result)
ROTATOR_LATENCY = 21       # iterations + 7, with the operand and write-back registers
MAC_LATENCY = 14           # from the read of the last row
SCALAR_LATENCY = 29        # from the issue slot
SCALAR_SLOT_SPREAD = 2     # issue falls in beat cycle 0 to 2 (three contexts)
BEAT = 4

# S register map
X0, CR0, CI0, C0, R0 = 0, 1, 2, 3, 4
X1, CR1, CI1, C1, R1 = 5, 6, 7, 8, 9
RC = (10, 11, 12, 13)
RG = 14
LANE_REGS = ((X0, CR0, CI0, C0, R0), (X1, CR1, CI1, C1, R1))

# vectoring operand forms
F_OFF, F_CRCI, F_XC, F_HALF, F_SWAP = 0, 1, 2, 3, 4

# scalar operations
S_GMEAN, S_LEG, S_RECIP = 1, 2, 3


def csd(value):
    """Canonical signed digits of a non-negative integer as (sign, position)."""
    digits = []
    position = 0
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            value -= digit
            digits.append((digit, position))
        value >>= 1
        position += 1
    return digits


def compensation_terms(p=DEFAULT):
    """Fewest signed power-of-two terms of 1/K within 2^-(f+2), as (sign, shift)."""
    gain = 1.0
    for i in range(p.iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    target = 1.0 / gain
    for bits in range(4, 40):
        terms = [(s, bits - k) for s, k in csd(round(target * (1 << bits)))]
        if abs(sum(s * 2.0 ** -k for s, k in terms) - target) < 2.0 ** -(p.lane_fraction + 2):
            return sorted(terms, key=lambda t: t[1])
    raise ValueError('no compensation constant')


# ============================================================================
# Microprogram
# ============================================================================

OPCODES = {'WAIT': 0, 'MAC': 1, 'VEC': 2, 'VECP': 3, 'COLPH': 4, 'COLROT': 5,
           'ROWPH': 6, 'ROWROT': 7, 'SCAL': 8, 'CMP': 9, 'END': 10}


@dataclass
class Instr:
    op: str
    beats: int = 1
    mat: int = 0
    a: int = 0
    b: int = 0
    c: int = 0
    d: int = 0
    ang0: int = 0
    ang1: int = 0
    form0: int = 0
    form1: int = 0
    en1: int = 0
    lane: int = 0
    sop: int = 0
    sa: int = 0
    sb: int = 0
    sd: int = 0
    loop: int = 0
    note: str = ''


def mac(p, q, lane):
    return Instr('MAC', beats=4, a=p, b=q, lane=lane, note=f'mac col {p} {q} lane {lane}')


def vec(form0, form1, ang0=0, ang1=0, note=''):
    return Instr('VEC', form0=form0, form1=form1, ang0=ang0, ang1=ang1, note=note)


def vecp(r0, c0, r1, c1, ang0, ang1, lane, en1=1, note=''):
    return Instr('VECP', a=r0, b=c0, c=r1, d=c1, ang0=ang0, ang1=ang1, en1=en1, lane=lane, note=note)


def colph(q, ang):
    return Instr('COLPH', b=q, ang0=ang, note=f'phase col {q}')


def colrot(mat, p, q, ang):
    return Instr('COLROT', mat=mat, a=p, b=q, ang0=ang, note=f'rotate m{mat} cols {p} {q}')


def rowph(mat, i, j, ang0, ang1, en1=1):
    return Instr('ROWPH', mat=mat, a=i, b=j, ang0=ang0, ang1=ang1, en1=en1, note=f'phase m{mat} rows {i} {j}')


def rowrot(mat, i, j, ang):
    return Instr('ROWROT', mat=mat, a=i, b=j, ang0=ang, note=f'rotate m{mat} rows {i} {j}')


def scal(sop, sa, sb, sd, note=''):
    return Instr('SCAL', sop=sop, sa=sa, sb=sb, sd=sd, note=note)


def cmp(sa, sb):
    return Instr('CMP', sa=sa, sb=sb, note='flag when s{} >= s{}'.format(sa, sb))


ROUNDS = (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2)))


def sweep_body():
    body = []
    for (pa, qa), (pb, qb) in ROUNDS:
        body += [
            mac(pa, qa, 0),
            mac(pb, qb, 1),
            vec(F_CRCI, F_CRCI, 0, 1, note='phase angles'),
            colph(qa, 0),
            colph(qb, 1),
            vec(F_XC, F_XC, note='rho'),
            vec(F_HALF, F_HALF, 2, 3, note='rotation angles'),
            colrot(0, pa, qa, 2),
            colrot(0, pb, qb, 3),
            colrot(1, pa, qa, 2),
            colrot(1, pb, qb, 3),
        ]
    return body


def givens(i, j, k, lane=0, ang=(0, 1, 0)):
    """Zero R(j, k) against R(i, k), rows of M0 and M2."""
    return [
        vecp(i, k, j, k, ang[0], ang[1], lane, note=f'pivots rows {i} {j} col {k}'),
        rowph(0, i, j, ang[0], ang[1]),
        rowph(2, i, j, ang[0], ang[1]),
    ], [
        rowrot(0, i, j, ang[2]),
        rowrot(2, i, j, ang[2]),
    ]


def givens_pair(first, second):
    """Two independent Givens rotations interleaved on the two lanes."""
    head1, tail1 = givens(*first, lane=0, ang=(0, 1, 0))
    head2, tail2 = givens(*second, lane=1, ang=(2, 3, 2))
    return head1 + head2 + [vec(F_CRCI, F_CRCI, 0, 2, note='row angles')] + tail1 + tail2


def givens_one(i, j, k):
    head, tail = givens(i, j, k, lane=0, ang=(0, 1, 0))
    return head + [vec(F_CRCI, F_OFF, 0, 0, note='row angle')] + tail


def gmd_step(i, j):
    """Pair diagonal positions i < j: delta1 = |R(i,i)| in CR0, delta2 in CI0."""
    return [
        scal(S_LEG, RG, CI0, CR1, note='sqrt(r^2 - d2^2)'),
        scal(S_LEG, CR0, RG, CI1, note='sqrt(d1^2 - r^2)'),
        vec(F_OFF, F_CRCI, 0, 3, note='mean angle'),
        colrot(0, i, j, 3),
        colrot(1, i, j, 3),
    ] + givens_one(i, j, i)


def epilogue():
    prog = []
    prog += givens_pair((0, 1, 0), (2, 3, 0))
    prog += givens_pair((0, 2, 0), (1, 3, 1))
    prog += givens_one(1, 2, 1)
    prog += givens_one(2, 3, 2)

    # singular values and their geometric mean
    prog += [
        vecp(0, 0, 3, 3, 0, 1, 0, note='sigma 0 3'),
        vecp(1, 1, 2, 2, 0, 1, 1, note='sigma 1 2'),
        scal(S_GMEAN, CR0, CR1, X0, note='sqrt(s0 s1)'),
        scal(S_GMEAN, CI1, CI0, X1, note='sqrt(s2 s3)'),
        scal(S_GMEAN, X0, X1, RG, note='r'),
    ]

    # first mean step on positions 0 and 3
    prog += gmd_step(0, 3)

    # swap positions 1 and 2 when |R(3,3)| >= r
    prog += [
        vecp(1, 1, 3, 3, 0, 1, 0, note='diagonal 1 3'),
        cmp(CI0, RG),
        vec(F_SWAP, F_OFF, 3, 0, note='swap angle'),
        colrot(0, 1, 2, 3),
        colrot(1, 1, 2, 3),
    ] + givens_one(1, 2, 1)

    prog += [vecp(1, 1, 3, 3, 0, 1, 0, note='diagonal 1 3')]
    prog += gmd_step(1, 3)
    prog += [vecp(2, 2, 3, 3, 0, 1, 0, note='diagonal 2 3')]
    prog += gmd_step(2, 3)

    # clean QR, since the mean steps leave residues below the diagonal
    prog += givens_pair((0, 1, 0), (2, 3, 0))
    prog += givens_pair((0, 2, 0), (1, 3, 1))
    prog += givens_one(1, 2, 1)
    prog += givens_one(2, 3, 2)

    # real diagonal in row 3, then reciprocals
    prog += [
        vecp(3, 3, 0, 0, 0, 0, 0, en1=0, note='phase of R(3,3)'),
        rowph(0, 3, 3, 0, 0, en1=0),
        rowph(2, 3, 3, 0, 0, en1=0),
        vecp(0, 0, 1, 1, 0, 1, 0, note='diagonal 0 1'),
        vecp(2, 2, 3, 3, 0, 1, 1, note='diagonal 2 3'),
        scal(S_RECIP, CR0, 0, RC[0], note='1 / R(0,0)'),
        scal(S_RECIP, CI0, 0, RC[1], note='1 / R(1,1)'),
        scal(S_RECIP, CR1, 0, RC[2], note='1 / R(2,2)'),
        scal(S_RECIP, CI1, 0, RC[3], note='1 / R(3,3)'),
    ]
    return prog


# ============================================================================
# Schedule
# ============================================================================

def accesses(ins):
    """(reads, writes) as lists of (location, cycle offset) and (location, earliest, latest)."""
    reads, writes = [], []
    L = ROTATOR_LATENCY

    def m(mat, r, c):
        return ('M', mat, r, c)

    if ins.op == 'MAC':
        for row in range(4):
            reads += [(m(0, row, ins.a), 4 * row), (m(0, row, ins.b), 4 * row)]
        regs = LANE_REGS[ins.lane]
        for reg in (regs[0], regs[1], regs[2]):
            writes.append((('S', reg), 12 + MAC_LATENCY, 12 + MAC_LATENCY))
        writes.append((('F', ins.lane), 12 + MAC_LATENCY, 12 + MAC_LATENCY))
    elif ins.op == 'VEC':
        for lane, form in ((0, ins.form0), (1, ins.form1)):
            x, cr, ci, c, r = LANE_REGS[lane]
            if form == F_CRCI:
                reads += [(('S', cr), 0), (('S', ci), 0)]
                writes.append((('S', c), L, L))
            elif form == F_XC:
                reads += [(('S', x), 0), (('S', c), 0)]
                writes.append((('S', r), L, L))
            elif form == F_HALF:
                reads += [(('S', x), 0), (('S', c), 0), (('S', r), 0), (('F', lane), 0)]
            elif form == F_SWAP:
                reads += [(('F', lane), 0)]
    elif ins.op == 'VECP':
        reads.append((m(0, ins.a, ins.b), 0))
        writes.append((('S', LANE_REGS[ins.lane][1]), L, L))
        if ins.en1:
            reads.append((m(0, ins.c, ins.d), 0))
            writes.append((('S', LANE_REGS[ins.lane][2]), L, L))
    elif ins.op == 'COLPH':
        for t, (mat, ra, rb) in enumerate(((0, 0, 1), (0, 2, 3), (1, 0, 1), (1, 2, 3))):
            for row in (ra, rb):
                reads.append((m(mat, row, ins.b), t))
                writes.append((m(mat, row, ins.b), t + L, t + L))
    elif ins.op in ('COLROT', 'ROWROT', 'ROWPH'):
        for t in range(4):
            if ins.op == 'COLROT':
                elems = (m(ins.mat, t, ins.a), m(ins.mat, t, ins.b))
            else:
                elems = (m(ins.mat, ins.a, t),) + ((m(ins.mat, ins.b, t),) if (ins.en1 or ins.op == 'ROWROT') else ())
            for e in elems:
                reads.append((e, t))
                writes.append((e, t + L, t + L))
    elif ins.op == 'SCAL':
        reads.append((('S', ins.sa), 0))
        if ins.sop != S_RECIP:
            reads.append((('S', ins.sb), 0))
        writes.append((('S', ins.sd), SCALAR_LATENCY, SCALAR_LATENCY + SCALAR_SLOT_SPREAD))
    elif ins.op == 'CMP':
        reads += [(('S', ins.sa), 0), (('S', ins.sb), 0)]
        writes.append((('F', 0), 1, 1))
    elif ins.op == 'END':
        # the result stream reads every matrix and the diagonal registers
        for mat in range(3):
            for r in range(4):
                for c in range(4):
                    reads.append((m(mat, r, c), 0))
        for reg in RC + (CR0, CI0, CR1, CI1):
            reads.append((('S', reg), 0))
    return reads, writes


def schedule(prog):
    """Insert WAITs so that every read sees its producer; return (program, beats)."""
    ready = {}        # location -> (earliest, latest) availability of the last write
    out = []
    beat = 0
    for ins in prog:
        reads, writes = accesses(ins)
        start = beat * BEAT
        need = start
        for loc, off in reads:
            if loc in ready:
                need = max(need, ready[loc][1] - off)
        for loc, early, late in writes:
            if loc in ready:
                need = max(need, ready[loc][1] - early + 1)
        wait_beats = -(-(need - start) // BEAT)
        while wait_beats > 0:
            chunk = min(wait_beats, 16)
            out.append(Instr('WAIT', beats=chunk, note='wait'))
            beat += chunk
            wait_beats -= chunk
        start = beat * BEAT
        for loc, early, late in writes:
            ready[loc] = (start + early, start + late)
        out.append(ins)
        beat += ins.beats
    return out, beat, ready


def check_schedule(prog):
    """Unrolled timing check: every read must come after its producer is available."""
    ready = {}
    beat = 0
    for ins in prog:
        reads, writes = accesses(ins)
        start = beat * BEAT
        for loc, off in reads:
            if loc in ready and start + off < ready[loc][1]:
                raise AssertionError(f'read of {loc} at {start + off} before {ready[loc][1]}: {ins.note}')
        for loc, early, late in writes:
            if loc in ready and start + early <= ready[loc][1]:
                raise AssertionError(f'write order of {loc}: {ins.note}')
            ready[loc] = (start + early, start + late)
        beat += ins.beats
    return beat


def build_program(p=DEFAULT):
    """Microprogram as (rom, loop_start, unrolled, beats).

    The sweep body is scheduled behind a copy of itself, so its waits hold
    for every pass of the loop, including the first.
    """
    first = [replace(i) for i in sweep_body()]
    second = [replace(i) for i in sweep_body()]
    both, _, _ = schedule(first + second)
    k = next(n for n, i in enumerate(both) if i is second[0])
    while both[k - 1].op == 'WAIT':
        k -= 1
    body = both[k:]

    sweeps = []
    for _ in range(p.sweeps):
        sweeps += [replace(i) for i in body]
    full, _, _ = schedule(sweeps + epilogue() + [Instr('END', note='end')])
    assert all(a is b for a, b in zip(full, sweeps)), 'sweep body needs more waits'
    tail = full[len(sweeps):]

    rom = [replace(i) for i in body] + tail
    rom[len(body) - 1] = replace(rom[len(body) - 1], loop=1)
    beats = check_schedule(sweeps + tail)
    return rom, 0, sweeps + tail, beats


# ============================================================================
# Fixed-point primitives (vectorized over a batch)
# ============================================================================

def cordic_vector(x, y, p):
    """Vectoring: returns (x, y, quadrant, directions); directions[:, i] True = clockwise."""
    x = x.copy()
    y = y.copy()
    neg = x < 0
    up = y >= 0
    quad = np.where(neg, np.where(up, 1, 2), 0)
    nx = np.where(neg, np.where(up, y, -y), x)
    ny = np.where(neg, np.where(up, -x, x), y)
    x, y = nx, ny
    dirs = np.zeros(x.shape + (p.iterations,), dtype=bool)
    for i in range(p.iterations):
        d = y >= 0
        dirs[..., i] = d
        xs = x >> i
        ys = y >> i
        x, y = np.where(d, x + ys, x - ys), np.where(d, y - xs, y + xs)
    return x, y, quad, dirs


def cordic_rotate(x, y, quad, dirs, p):
    nx = np.where(quad == 1, y, np.where(quad == 2, -y, x))
    ny = np.where(quad == 1, -x, np.where(quad == 2, x, y))
    x, y = nx, ny
    for i in range(p.iterations):
        d = dirs[..., i]
        xs = x >> i
        ys = y >> i
        x, y = np.where(d, x + ys, x - ys), np.where(d, y - xs, y + xs)
    return x, y


def compensate(v, p):
    out = np.zeros_like(v)
    for sign, shift in compensation_terms(p):
        out = out + sign * (v >> shift)
    return out


def to_matrix(v, p):
    return (v + (1 << (p.guard - 1))) >> p.guard


def to_lane(v, p):
    return v << p.guard


def isqrt(n):
    """Integer square root, elementwise, on non-negative int64 arrays below 2^62."""
    n = np.asarray(n, dtype=np.int64)
    r = np.floor(np.sqrt(n.astype(np.float64))).astype(np.int64)
    r = np.where(r * r > n, r - 1, r)
    r = np.where((r + 1) * (r + 1) <= n, r + 1, r)
    return r


def scalar_op(sop, a, b, p):
    width = p.scalar_width
    mask = (1 << width) - 1
    a = a & mask
    b = b & mask
    if sop == S_GMEAN:
        return isqrt(a * b)
    if sop == S_LEG:
        return isqrt(np.abs(a - b) * (a + b))
    start = 1 << (2 * p.lane_fraction - width)
    sat = a <= start
    q = (1 << (2 * p.lane_fraction)) // np.maximum(a, 1)
    return np.where(sat, mask, q)


def bit_length(v):
    v = np.asarray(v, dtype=np.int64)
    out = np.zeros(v.shape, dtype=np.int64)
    for s in range(63):
        out = np.where(v >> s != 0, s + 1, out)
    return out


# ============================================================================
# Interpreter
# ============================================================================

class State:
    def __init__(self, h, p):
        n = h.shape[0]
        self.p = p
        self.m = np.zeros((n, 3, 4, 4, 2), dtype=np.int64)
        self.m[:, 0] = h.astype(np.int64) << (p.matrix_fraction - 9)
        unit = 16 << p.matrix_fraction
        for k in range(4):
            self.m[:, 1, k, k, 0] = unit
            self.m[:, 2, k, k, 0] = unit
        self.s = np.zeros((n, 16), dtype=np.int64)
        self.quad = np.zeros((n, 4), dtype=np.int64)
        self.dirs = np.ones((n, 4, p.iterations), dtype=bool)
        self.flag = np.zeros((n, 2), dtype=bool)
        self.max_lane = 0

    def lane_in(self, v):
        self.max_lane = max(self.max_lane, int(np.abs(v).max()) if v.size else 0)
        return v

    def vector(self, x, y, ang):
        p = self.p
        xo, _, q, d = cordic_vector(self.lane_in(x), self.lane_in(y), p)
        self.quad[:, ang] = q
        self.dirs[:, ang] = d
        return compensate(xo, p)

    def rotate(self, x, y, ang):
        p = self.p
        q = self.quad[:, ang]
        d = self.dirs[:, ang]
        if x.ndim == 2:
            q = q[:, None]
            d = d[:, None, :]
        xo, yo = cordic_rotate(self.lane_in(x), self.lane_in(y), q, d, p)
        return compensate(xo, p), compensate(yo, p)

    def form(self, lane, form):
        x, cr, ci, c, r = LANE_REGS[lane]
        s = self.s
        one = np.full(s.shape[0], 1 << self.p.lane_fraction, dtype=np.int64)
        zero = np.zeros_like(one)
        flag = self.flag[:, lane]
        if form == F_CRCI:
            return s[:, cr], s[:, ci], c
        if form == F_XC:
            return s[:, x], 2 * s[:, c], r
        if form == F_HALF:
            u = s[:, r] + s[:, x]
            v = 2 * s[:, c]
            return np.where(flag, v, u), np.where(flag, u, v), None
        return np.where(flag, zero, one), np.where(flag, one, zero), None

    def run(self, prog):
        p = self.p
        g = p.guard
        for ins in prog:
            op = ins.op
            mm = self.m
            if op == 'MAC':
                a = mm[:, 0, :, ins.a]
                b = mm[:, 0, :, ins.b]
                xacc = (a[..., 0] ** 2 + a[..., 1] ** 2 - b[..., 0] ** 2 - b[..., 1] ** 2).sum(axis=1)
                cr = (a[..., 0] * b[..., 0] + a[..., 1] * b[..., 1]).sum(axis=1)
                ci = (a[..., 0] * b[..., 1] - a[..., 1] * b[..., 0]).sum(axis=1)
                ax = np.abs(xacc)
                top = bit_length(ax | np.abs(cr) | np.abs(ci))
                sh = np.maximum(0, top - (p.lane_fraction + 2))
                regs = LANE_REGS[ins.lane]
                self.s[:, regs[0]] = ax >> sh
                self.s[:, regs[1]] = cr >> sh
                self.s[:, regs[2]] = ci >> sh
                self.flag[:, ins.lane] = xacc < 0
            elif op == 'VEC':
                results = []
                for lane, form, ang in ((0, ins.form0, ins.ang0), (1, ins.form1, ins.ang1)):
                    if form == F_OFF:
                        continue
                    x, y, dest = self.form(lane, form)
                    results.append((dest, self.vector(x, y, ang)))
                for dest, mag in results:
                    if dest is not None:
                        self.s[:, dest] = mag
            elif op == 'VECP':
                regs = LANE_REGS[ins.lane]
                e0 = mm[:, 0, ins.a, ins.b]
                mag0 = self.vector(to_lane(e0[:, 0], p), to_lane(e0[:, 1], p), ins.ang0)
                if ins.en1:
                    e1 = mm[:, 0, ins.c, ins.d]
                    mag1 = self.vector(to_lane(e1[:, 0], p), to_lane(e1[:, 1], p), ins.ang1)
                    self.s[:, regs[2]] = mag1
                self.s[:, regs[1]] = mag0
            elif op == 'COLPH':
                for mat in (0, 1):
                    e = mm[:, mat, :, ins.b]
                    xo, yo = self.rotate(to_lane(e[..., 0], p), to_lane(e[..., 1], p), ins.ang0)
                    mm[:, mat, :, ins.b, 0] = to_matrix(xo, p)
                    mm[:, mat, :, ins.b, 1] = to_matrix(yo, p)
            elif op == 'COLROT':
                ea = mm[:, ins.mat, :, ins.a].copy()
                eb = mm[:, ins.mat, :, ins.b].copy()
                for part in (0, 1):
                    xo, yo = self.rotate(to_lane(ea[..., part], p), to_lane(eb[..., part], p), ins.ang0)
                    mm[:, ins.mat, :, ins.a, part] = to_matrix(xo, p)
                    mm[:, ins.mat, :, ins.b, part] = to_matrix(yo, p)
            elif op == 'ROWROT':
                ea = mm[:, ins.mat, ins.a, :].copy()
                eb = mm[:, ins.mat, ins.b, :].copy()
                for part in (0, 1):
                    xo, yo = self.rotate(to_lane(ea[..., part], p), to_lane(eb[..., part], p), ins.ang0)
                    mm[:, ins.mat, ins.a, :, part] = to_matrix(xo, p)
                    mm[:, ins.mat, ins.b, :, part] = to_matrix(yo, p)
            elif op == 'ROWPH':
                rows = ((ins.a, ins.ang0),) + (((ins.b, ins.ang1),) if ins.en1 else ())
                for row, ang in rows:
                    e = mm[:, ins.mat, row, :].copy()
                    xo, yo = self.rotate(to_lane(e[..., 0], p), to_lane(e[..., 1], p), ang)
                    mm[:, ins.mat, row, :, 0] = to_matrix(xo, p)
                    mm[:, ins.mat, row, :, 1] = to_matrix(yo, p)
            elif op == 'SCAL':
                self.s[:, ins.sd] = scalar_op(ins.sop, self.s[:, ins.sa], self.s[:, ins.sb], p)
            elif op == 'CMP':
                self.flag[:, 0] = self.s[:, ins.sa] >= self.s[:, ins.sb]
        return self


# ============================================================================
# Results
# ============================================================================

B_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def round_shift(v, shift):
    return (v + (1 << (shift - 1))) >> shift


def results(st):
    p = st.p
    m = st.m
    f = p.matrix_fraction
    lf = p.lane_fraction
    diag = np.stack([st.s[:, CR0], st.s[:, CI0], st.s[:, CR1], st.s[:, CI1]], axis=1)
    recip = st.s[:, RC[0]:RC[3] + 1] & ((1 << (lf + 5)) - 1)
    degenerate = diag.min(axis=1) < p.threshold

    # P = M1 / 16 in S1.10
    pcode = round_shift(m[:, 1] << 15, f + 9)
    # W = M2 / 16 / R(i,i) in S4.9
    wcode = round_shift(m[:, 2] * recip[:, :, None, None], 4 + f + lf - 9)
    # b = R(i,j) / R(i,i) in S5.10, saturating
    bcode = np.stack([round_shift(m[:, 0, i, j] * recip[:, i, None], f + lf - 10) for i, j in B_PAIRS], axis=1)
    bcode = np.clip(bcode, -32767, 32767)
    return {'degenerate': degenerate, 'p': pcode, 'w': wcode, 'b': bcode, 'diag': diag}


_PROGRAM_CACHE = {}


def program(p=DEFAULT):
    key = p.sweeps
    if key not in _PROGRAM_CACHE:
        _PROGRAM_CACHE[key] = build_program(p)
    return _PROGRAM_CACHE[key]


def decompose_batch(h, p=DEFAULT):
    """h: int array (n, 4, 4, 2) of S2.9 codes.  Returns arrays of codes."""
    rom, loop, unrolled, beats = program(p)
    st = State(np.asarray(h), p).run(unrolled)
    out = results(st)
    out['max_lane'] = st.max_lane
    return out


def decompose(h, p=DEFAULT):
    """h: 4x4 list of (i, q) S2.9 codes.  Returns the words the RTL writes."""
    arr = np.array([[[h[i][j][0], h[i][j][1]] for j in range(4)] for i in range(4)], dtype=np.int64)[None]
    r = decompose_batch(arr, p)
    pair = lambda v: (int(v[0]), int(v[1]))
    return {
        'degenerate': bool(r['degenerate'][0]),
        'p': [[pair(r['p'][0, i, j]) for j in range(4)] for i in range(4)],
        'w': [[pair(r['w'][0, i, j]) for j in range(4)] for i in range(4)],
        'b': [pair(r['b'][0, k]) for k in range(6)],
    }


# ============================================================================
# Floating-point reference
# ============================================================================

def gmd_float(hc):
    """Geometric mean decomposition H = Q R P^H (Jiang, Hager and Li)."""
    u, sig, vh = np.linalg.svd(hc)
    v = vh.conj().T
    n = 4
    r = float(np.exp(np.mean(np.log(np.maximum(sig, 1e-300)))))
    R = np.diag(sig).astype(complex)
    Q = u.copy()
    P = v.copy()
    d = sig.copy()
    for k in range(n - 1):
        if d[k] >= r:
            cand = [j for j in range(k + 1, n) if d[j] <= r]
            j = cand[-1] if cand else n - 1
        else:
            cand = [j for j in range(k + 1, n) if d[j] >= r]
            j = cand[0] if cand else k + 1
        perm = list(range(n))
        perm[k + 1], perm[j] = perm[j], perm[k + 1]
        R = R[np.ix_(perm, perm)]
        Q = Q[:, perm]
        P = P[:, perm]
        d = d[perm]
        d1, d2 = d[k], d[k + 1]
        if abs(d1 - d2) < 1e-15:
            c, s = 1.0, 0.0
        else:
            c = math.sqrt(max(0.0, (r * r - d2 * d2) / (d1 * d1 - d2 * d2)))
            s = math.sqrt(max(0.0, 1.0 - c * c))
        g2 = np.eye(n, dtype=complex)
        g2[k, k], g2[k, k + 1], g2[k + 1, k], g2[k + 1, k + 1] = c, -s, s, c
        g1 = np.eye(n, dtype=complex)
        if r > 0:
            g1[k, k], g1[k, k + 1] = c * d1 / r, -s * d2 / r
            g1[k + 1, k], g1[k + 1, k + 1] = s * d2 / r, c * d1 / r
        R = g1.T @ R @ g2
        Q = Q @ g1
        P = P @ g2
        d[k + 1] = d1 * d2 / r if r > 0 else 0.0
        d[k] = r
    return Q, R, P, r


def decompose_float(h):
    """Floating-point reference: P, W = Q^H / r, b(i,j) = R(i,j) / r, true units."""
    hc = np.array([[complex(h[i][j][0], h[i][j][1]) / 512 for j in range(4)] for i in range(4)])
    q, R, P, r = gmd_float(hc)
    degenerate = r < 2.0 ** -4
    w = q.conj().T / r if r > 0 else np.zeros((4, 4), complex)
    b = [R[i, j] / r if r > 0 else 0 for i, j in B_PAIRS]
    return {'degenerate': bool(degenerate), 'p': P, 'w': w, 'b': b, 'r': r}


# ============================================================================
# Cycle counts
# ============================================================================

# load, bus pick, 38 result beats and 8 cycles of result pipeline
BLOCK_OVERHEAD = 48
# a degenerate block sends no results and asks for its commit 45 cycles sooner
DEGENERATE_SAVING = 45
# commit done to the next read request when dirty blocks wait
SELECT_CYCLES = 4


def cycle_counts(p=DEFAULT, read_latency=3, commit_latency=3, degenerate_commit_latency=2):
    """Cycles from read grant to commit done, with the store port's latencies.

    read_latency is eng_cs_rd_grant to eng_cs_rd_valid, commit_latency is
    eng_commit_req rising to eng_commit_done, and degenerate_commit_latency
    the same for a degenerate commit, which writes no store word.  The
    program is counted from the cycle after the load, including the implicit
    first beat.
    """
    rom, loop, unrolled, beats = program(p)
    program_cycles = BEAT * beats
    block = read_latency + program_cycles + BLOCK_OVERHEAD + commit_latency
    degenerate_block = read_latency + program_cycles + BLOCK_OVERHEAD - DEGENERATE_SAVING + degenerate_commit_latency
    out = {'program_beats': beats, 'program_cycles': program_cycles, 'block': block,
           'degenerate_block': degenerate_block, 'rom_words': len(rom)}
    for n in (1, 2, 3):
        out[f'sustained_{n}'] = (block + SELECT_CYCLES) / n
    out['sustained_x_n'] = block + SELECT_CYCLES
    return out


# ============================================================================
# Microcode table
# ============================================================================

FIELDS = (('op', 4), ('beats', 4), ('loop', 1), ('mat', 2), ('a', 2), ('b', 2), ('c', 2), ('d', 2),
          ('ang0', 2), ('ang1', 2), ('form0', 3), ('form1', 3), ('en1', 1), ('lane', 1),
          ('sop', 2), ('sa', 4), ('sb', 4), ('sd', 4))


def encode(ins):
    word = 0
    pos = 0
    for name, width in FIELDS:
        value = OPCODES[ins.op] if name == 'op' else (ins.beats - 1 if name == 'beats' else getattr(ins, name))
        assert 0 <= value < (1 << width), (name, value)
        word |= value << pos
        pos += width
    return word, pos


def microcode_sv(p=DEFAULT):
    rom, loop, unrolled, beats = program(p)
    width = encode(rom[0])[1]
    lines = [
        '// ============================================================================',
        '// msp_engine_microcode.sv  Engine microprogram, generated by model/engine.py',
        '// ============================================================================',
        '',
        'module msp_engine_microcode (',
        '    input  logic [7:0]  address,',
        f'    output logic [{width - 1}:0] word,',
        '    output logic [2:0]  passes',
        ');',
        '',
        '    // sweeps after the first',
        f"    assign passes = 3'd{p.sweeps - 1};",
        '',
        '    always_comb begin',
        '        case (address)',
    ]
    for k, ins in enumerate(rom):
        word, _ = encode(ins)
        lines.append(f"            8'd{k:<3}: word = {width}'h{word:0{(width + 3) // 4}x};  // {ins.op.lower():<6} {ins.note}")
    lines += [
        f"            default: word = {width}'h{encode(Instr('END'))[0]:0{(width + 3) // 4}x};",
        '        endcase',
        '    end',
        '',
        'endmodule',
        '',
    ]
    return '\n'.join(lines)


def field_layout():
    pos = 0
    out = {}
    for name, width in FIELDS:
        out[name] = (pos + width - 1, pos)
        pos += width
    return out


# ============================================================================
# Self-check
# ============================================================================

# accepted fixed-point error, r = geometric mean of the singular values
LIMITS = {
    'below diagonal of Q^H H P / r': 2.0 ** -8,
    'R(i,i) / r - 1': 0.05,
    'below diagonal of W H P': 0.01,
    'diagonal of W H P - 1': 0.01,
    'W H P - b above diagonal': 0.01,
}


def self_check(p=DEFAULT, count=2000, seed=7):
    """Structure of the decomposition over Rayleigh channels; returns (figures, passed)."""
    rng = np.random.default_rng(seed)
    h = (rng.standard_normal((count, 4, 4, 2)) * math.sqrt(0.5) * 512).round().clip(-2048, 2047).astype(np.int64)
    rom, loop, unrolled, beats = program(p)
    st = State(h, p).run(unrolled)
    out = results(st)
    keep = ~out['degenerate']
    hc = (h[..., 0] + 1j * h[..., 1])[keep] / 512
    scale = 16 << p.matrix_fraction
    g = (st.m[keep, 2, ..., 0] + 1j * st.m[keep, 2, ..., 1]) / scale
    v = (st.m[keep, 1, ..., 0] + 1j * st.m[keep, 1, ..., 1]) / scale
    r = np.exp(np.log(np.linalg.svd(hc, compute_uv=False)).mean(axis=1))
    t = g @ hc @ v
    c = lambda a: a[..., 0] + 1j * a[..., 1]
    w = c(out['w'][keep]) / 512
    pp = c(out['p'][keep]) / 1024
    b = c(out['b'][keep]) / 1024
    u = w @ hc @ pp
    above = np.stack([u[:, i, j] - b[:, k] for k, (i, j) in enumerate(B_PAIRS)], axis=1)
    figures = {
        'below diagonal of Q^H H P / r': np.abs(np.tril(t, -1)).max(axis=(1, 2)) / r,
        'R(i,i) / r - 1': np.abs(np.abs(np.diagonal(t, axis1=1, axis2=2)) / r[:, None] - 1).max(axis=1),
        'below diagonal of W H P': np.abs(np.tril(u, -1)).max(axis=(1, 2)),
        'diagonal of W H P - 1': np.abs(np.diagonal(u, axis1=1, axis2=2) - 1).max(axis=1),
        'W H P - b above diagonal': np.abs(above).max(axis=1),
    }
    passed = all(figures[k].max() <= LIMITS[k] for k in LIMITS)
    return figures, int(keep.sum()), passed


if __name__ == '__main__':
    root = Path(__file__).resolve().parent.parent
    target = root / 'rtl' / 'msp_engine_microcode.sv'
    if len(sys.argv) > 1 and sys.argv[1] == '--fields':
        for name, (hi, lo) in field_layout().items():
            print(f'{name:6} [{hi}:{lo}]')
        sys.exit(0)
    if len(sys.argv) > 1 and sys.argv[1] == '--check':
        params = replace(DEFAULT, sweeps=int(sys.argv[2])) if len(sys.argv) > 2 else DEFAULT
        figures, kept, passed = self_check(params)
        print(f'{kept} channels, {params.sweeps} sweeps')
        for name, values in figures.items():
            print(f'{name:32} max {values.max():.5f}  99% {np.percentile(values, 99):.5f}  limit {LIMITS[name]:.5f}')
        print('PASS' if passed else 'FAIL')
        sys.exit(0 if passed else 1)
    target.write_text(microcode_sv())
    counts = cycle_counts()
    for key, value in counts.items():
        print(f'{key:18} {value}')
