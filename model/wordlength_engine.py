#!/usr/bin/env python3
# ============================================================================
# wordlength_engine.py Engine word-length study, BER against SNR
# ============================================================================
"""Monte Carlo bit error rate of the engine's fixed-point decomposition.

The method is that of the reference dissertation on MIMO channel
decomposition, section 2.4.1: the same channels and noise are run through a
floating-point decomposition and through fixed-point candidates, and a
candidate is accepted where its BER curve stays near the floating-point one.

Channels are 4x4 with unit-variance complex Gaussian taps, quantized to the
S2.9 channel-estimate format, and that estimate is also the channel the
vectors cross, so only the engine's own word lengths are compared.  The
external formats are fixed in every run: P in S1.10, W in S4.9, b in S5.10,
received samples in S9.4 and pre-slice values (after cancellation) in
S6.7; the equalizer output itself is not rounded.  The symbols are
1024-QAM and the SNR is the received signal power per antenna over the
noise power per antenna.
"""

import argparse
import math
import sys
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import engine  # noqa: E402

SYMBOL_POWER = 2 * (32 * 32 - 1) / 3
B_PAIRS = engine.B_PAIRS


# ============================================================================
# Decompositions
# ============================================================================

def channels(count, rng):
    taps = (rng.standard_normal((count, 4, 4, 2)) * math.sqrt(0.5) * 512).round()
    return taps.clip(-2048, 2047).astype(np.int64)


def quantize(v, scale, limit):
    re = np.clip(np.round(v.real * scale), -limit, limit)
    im = np.clip(np.round(v.imag * scale), -limit, limit)
    return (re + 1j * im) / scale


def float_set(h, quantized=True):
    n = h.shape[0]
    p = np.zeros((n, 4, 4), complex)
    w = np.zeros((n, 4, 4), complex)
    b = np.zeros((n, 6), complex)
    deg = np.zeros(n, bool)
    for k in range(n):
        f = engine.decompose_float([[(int(h[k, i, j, 0]), int(h[k, i, j, 1])) for j in range(4)] for i in range(4)])
        p[k], w[k], b[k], deg[k] = f['p'], f['w'], f['b'], f['degenerate']
    if quantized:
        p = quantize(p, 1024, 2047)
        w = quantize(w, 512, 8191)
        b = quantize(b, 1024, 32767)
    return p, w, b, deg


def fixed_set(h, params):
    r = engine.decompose_batch(h, params)
    c = lambda v: v[..., 0] + 1j * v[..., 1]
    return c(r['p']) / 1024, c(r['w']) / 512, c(r['b']) / 1024, r['degenerate']


# ============================================================================
# Link
# ============================================================================

def gray_bits(s):
    k = (s + 31) // 2
    g = k ^ (k >> 1)
    return np.stack([(g >> i) & 1 for i in range(5)], axis=-1)


def slice_axis(v):
    s = 2 * np.floor(v / 2) + 1
    return np.clip(s, -31, 31).astype(np.int64)


def ber(h, dec, snr_db, vectors, rng):
    """Bit error rate over the non-degenerate channels."""
    p, w, b, deg = dec
    keep = ~deg
    hc = (h[..., 0] + 1j * h[..., 1])[keep] / 512
    p, w, b = p[keep], w[keep], b[keep]
    n = hc.shape[0]
    si = rng.integers(0, 32, (n, vectors, 4)) * 2 - 31
    sq = rng.integers(0, 32, (n, vectors, 4)) * 2 - 31
    s = si + 1j * sq
    x = np.einsum('kij,kvj->kvi', p, s)
    y = np.einsum('kij,kvj->kvi', hc, x)
    noise_power = 4 * SYMBOL_POWER / 10 ** (snr_db / 10)
    noise = (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) * math.sqrt(noise_power / 2)
    y = quantize(y + noise, 16, 8191)
    z = np.einsum('kij,kvj->kvi', w, y)

    bmat = np.zeros((n, 4, 4), complex)
    for k, (i, j) in enumerate(B_PAIRS):
        bmat[:, i, j] = b[:, k]
    decided_i = np.zeros((n, vectors, 4), np.int64)
    decided_q = np.zeros((n, vectors, 4), np.int64)
    for i in (3, 2, 1, 0):
        zi = z[:, :, i].copy()
        for j in range(i + 1, 4):
            zi = zi - bmat[:, i, j][:, None] * (decided_i[:, :, j] + 1j * decided_q[:, :, j])
        zi = quantize(zi, 128, 8191)
        decided_i[:, :, i] = slice_axis(zi.real)
        decided_q[:, :, i] = slice_axis(zi.imag)
    errors = (gray_bits(decided_i) != gray_bits(si)).sum() + (gray_bits(decided_q) != gray_bits(sq)).sum()
    return errors / (n * vectors * 4 * 10)


# ============================================================================
# Study
# ============================================================================

CANDIDATES = (
    ('10 / 2 / 12, 5 sweeps', dict(matrix_fraction=10, guard=2, iterations=12)),
    ('12 / 2 / 14, 5 sweeps', dict(matrix_fraction=12, guard=2, iterations=14)),
    ('12 / 3 / 14, 5 sweeps', dict(matrix_fraction=12, guard=3, iterations=14)),
    ('12 / 4 / 12, 5 sweeps', dict(matrix_fraction=12, guard=4, iterations=12)),
    ('12 / 4 / 14, 4 sweeps', dict(matrix_fraction=12, guard=4, iterations=14, sweeps=4)),
    ('12 / 4 / 14, 5 sweeps (chosen)', dict(matrix_fraction=12, guard=4, iterations=14, sweeps=5)),
    ('12 / 4 / 14, 6 sweeps', dict(matrix_fraction=12, guard=4, iterations=14, sweeps=6)),
    ('14 / 4 / 16, 5 sweeps', dict(matrix_fraction=14, guard=4, iterations=16)),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--channels', type=int, default=3000)
    parser.add_argument('--vectors', type=int, default=200)
    parser.add_argument('--snr', type=float, nargs='+', default=[36.0, 38.0, 40.0, 42.0, 44.0])
    parser.add_argument('--seed', type=int, default=2026)
    args = parser.parse_args()

    h = channels(args.channels, np.random.default_rng(args.seed))
    sets = [('floating point, formats unquantized', float_set(h, quantized=False)),
            ('floating point', float_set(h))]
    for name, change in CANDIDATES:
        started = time.time()
        sets.append((name, fixed_set(h, replace(engine.DEFAULT, **change))))
        print(f'# {name}: {time.time() - started:.1f} s', file=sys.stderr)

    head = 'Matrix f / guard / iterations'.ljust(38) + ''.join(f'{s:>10.0f} dB' for s in args.snr)
    print(head)
    print('-' * len(head))
    for name, dec in sets:
        row = [ber(h, dec, snr, args.vectors, np.random.default_rng(args.seed + int(snr))) for snr in args.snr]
        print(name.ljust(38) + ''.join(f'{v:13.3e}' for v in row))


if __name__ == '__main__':
    main()
