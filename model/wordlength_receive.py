#!/usr/bin/env python3
# ============================================================================
# wordlength_receive.py  Receive path word lengths by Monte Carlo BER
# ============================================================================

import argparse
import sys

import numpy as np

import receive


# ----------------------------------------------------------------------------
# Channel and GMD
# ----------------------------------------------------------------------------

def gmd(channel):
    """Float GMD H = Q R P^H by the rotation method of Jiang, Hager and Li."""
    left, sigma, right_h = np.linalg.svd(channel)
    size = len(sigma)
    mean = float(np.prod(sigma) ** (1.0 / size))
    q = left.astype(complex)
    p = right_h.conj().T.astype(complex)
    r = np.diag(sigma).astype(complex)
    diagonal = sigma.astype(float).copy()

    for k in range(size - 1):
        rest = np.arange(k + 1, size)
        if diagonal[k] >= mean:
            partner = rest[np.argmin(diagonal[rest])]
        else:
            partner = rest[np.argmax(diagonal[rest])]

        swap = [k + 1, partner]
        order = [partner, k + 1]
        r[:, swap] = r[:, order]
        r[swap, :] = r[order, :]
        q[:, swap] = q[:, order]
        p[:, swap] = p[:, order]
        diagonal[swap] = diagonal[order]

        first, second = diagonal[k], diagonal[k + 1]
        if abs(first * first - second * second) < 1e-12:
            cosine, sine = 1.0, 0.0
        else:
            ratio = (mean * mean - second * second) / (first * first - second * second)
            cosine = np.sqrt(min(max(ratio, 0.0), 1.0))
            sine = np.sqrt(1.0 - cosine * cosine)
        right_rotation = np.array([[cosine, -sine], [sine, cosine]])
        left_rotation = np.array([[cosine * first, -sine * second],
                                  [sine * second, cosine * first]]) / mean

        pair = [k, k + 1]
        r[:, pair] = r[:, pair] @ right_rotation
        r[pair, :] = left_rotation.T @ r[pair, :]
        q[:, pair] = q[:, pair] @ left_rotation
        p[:, pair] = p[:, pair] @ right_rotation
        diagonal[k] = mean
        diagonal[k + 1] = first * second / mean

    return q, np.triu(r), p, mean


def quantize(values, fraction, bits):
    """Round to nearest and saturate to a two's complement field."""
    limit = (1 << (bits - 1)) - 1
    real = np.clip(np.round(values.real * (1 << fraction)), -limit - 1, limit)
    imag = np.clip(np.round(values.imag * (1 << fraction)), -limit - 1, limit)
    return real.astype(np.int64), imag.astype(np.int64)


def make_blocks(count, rng):
    """Random 4x4 Rayleigh channels with their quantized P, W and b."""
    blocks = []
    while len(blocks) < count:
        channel = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)
        q, r, p, mean = gmd(channel)
        if mean < receive.DEGENERATE_R:
            continue
        assert np.allclose(q @ r @ p.conj().T, channel, atol=1e-9)
        equalizer = q.conj().T / mean
        terms = np.array([r[i, j] / mean for i, j in receive.TERM_ORDER])
        blocks.append({
            "channel": channel,
            "p_float": p,
            "w_float": equalizer,
            "b_float": terms,
            "p": quantize(p, 10, 12),
            "w": quantize(equalizer, 9, 14),
            "b": quantize(terms, 10, 16),
        })
    return blocks


# ----------------------------------------------------------------------------
# Vectorized receive chains
# ----------------------------------------------------------------------------

def slice_float(values):
    """Nearest odd integer, ties up, clamped to +-31, for each axis."""
    def axis(x):
        return np.clip(2.0 * np.floor(x / 2.0) + 1.0, -31, 31)
    return axis(values.real) + 1j * axis(values.imag)


def detect_float(received, equalizer, terms):
    layer = np.einsum("nij,nj->ni", equalizer, received)
    decided = np.zeros_like(layer)
    for i in (3, 2, 1, 0):
        value = layer[:, i].copy()
        for j in range(i + 1, 4):
            value -= terms[:, receive.TERM_INDEX[(i, j)]] * decided[:, j]
        decided[:, i] = slice_float(value)
    return decided


def floor_shift(values, shift):
    return values >> shift if shift >= 0 else values << -shift


def saturate(values, bits):
    limit = (1 << (bits - 1)) - 1
    return np.clip(values, -limit - 1, limit)


def detect_fixed(y_re, y_im, w_re, w_im, b_re, b_im, config):
    """Integer receive chain with the widths in config, vectorized."""
    lane_drop = 13 - config["lane_frac"]
    z_shift = config["lane_frac"] - config["z_frac"]
    c_frac = config["c_frac"]
    z_bits = 1 + config["z_int"] + config["z_frac"]
    bias_in_lane = config["z_frac"] >= 8 and c_frac >= 8

    constant = 0
    if lane_drop > 0:
        constant += 2
    if z_shift > 0:
        constant += 1 << (z_shift - 1)
    if bias_in_lane:
        constant += 1 << (config["lane_frac"] - 8)

    product_re = w_re * y_re[:, None, :] - w_im * y_im[:, None, :]
    product_im = w_re * y_im[:, None, :] + w_im * y_re[:, None, :]
    acc_re = constant + floor_shift(product_re, lane_drop).sum(axis=2)
    acc_im = constant + floor_shift(product_im, lane_drop).sum(axis=2)
    z_re = saturate(floor_shift(acc_re, z_shift), z_bits)
    z_im = saturate(floor_shift(acc_im, z_shift), z_bits)

    scale = c_frac - config["z_frac"]
    half = 0 if bias_in_lane or c_frac == 7 else 1 << (c_frac - 8)
    decided_re = np.zeros_like(z_re)
    decided_im = np.zeros_like(z_im)
    for i in (3, 2, 1, 0):
        t_re = (z_re[:, i] << scale) + half
        t_im = (z_im[:, i] << scale) + half
        for j in range(i + 1, 4):
            k = receive.TERM_INDEX[(i, j)]
            br, bi = b_re[:, k], b_im[:, k]
            sr, si = decided_re[:, j], decided_im[:, j]
            t_re -= floor_shift(br * sr - bi * si, 10 - c_frac)
            t_im -= floor_shift(br * si + bi * sr, 10 - c_frac)
        v_re = np.clip(floor_shift(t_re, c_frac - 7), -8191, 8191)
        v_im = np.clip(floor_shift(t_im, c_frac - 7), -8191, 8191)
        decided_re[:, i] = 2 * np.clip(v_re >> 8, -16, 15) + 1
        decided_im[:, i] = 2 * np.clip(v_im >> 8, -16, 15) + 1
    return decided_re, decided_im


# ----------------------------------------------------------------------------
# Monte Carlo
# ----------------------------------------------------------------------------

def gray_bits(symbols):
    index = (symbols.astype(np.int64) + 31) // 2
    return index ^ (index >> 1)


def bit_errors(sent, decided):
    diff = gray_bits(sent) ^ gray_bits(decided)
    return sum(int(((diff >> bit) & 1).sum()) for bit in range(5))


def run(args):
    rng = np.random.default_rng(args.seed)
    blocks = make_blocks(args.channels, rng)
    per_block = args.vectors
    total = len(blocks) * per_block
    symbol_power = 2.0 * (32 * 32 - 1) / 3.0

    stack = {key: np.repeat(np.array([blk[key] for blk in blocks]), per_block, axis=0)
             for key in ("channel", "p_float", "w_float", "b_float")}
    p_re = np.repeat(np.array([blk["p"][0] for blk in blocks]), per_block, axis=0)
    p_im = np.repeat(np.array([blk["p"][1] for blk in blocks]), per_block, axis=0)
    w_re = np.repeat(np.array([blk["w"][0] for blk in blocks]), per_block, axis=0)
    w_im = np.repeat(np.array([blk["w"][1] for blk in blocks]), per_block, axis=0)
    b_re = np.repeat(np.array([blk["b"][0] for blk in blocks]), per_block, axis=0)
    b_im = np.repeat(np.array([blk["b"][1] for blk in blocks]), per_block, axis=0)

    sent = (2 * rng.integers(0, 32, (total, 4)) - 31) + 1j * (2 * rng.integers(0, 32, (total, 4)) - 31)
    noise_unit = (rng.standard_normal((total, 4)) + 1j * rng.standard_normal((total, 4))) / np.sqrt(2)
    precoder_q = (p_re + 1j * p_im) / 1024.0
    clean_float = np.einsum("nij,nj->ni", stack["channel"],
                            np.einsum("nij,nj->ni", stack["p_float"], sent))
    clean_fixed = np.einsum("nij,nj->ni", stack["channel"],
                            np.einsum("nij,nj->ni", precoder_q, sent))

    configs = [dict(name, **values) for name, values in CANDIDATES]
    print(f"channels {len(blocks)}, vectors {total}, bits per point {total * 40}")

    results = {"float": []}
    for config in configs:
        results[config["label"]] = []
    for snr in args.snr:
        sigma = np.sqrt(symbol_power / 10 ** (snr / 10.0))
        noise = sigma * noise_unit
        received_float = clean_float + noise
        decided = detect_float(received_float, stack["w_float"], stack["b_float"])
        results["float"].append(bit_errors(sent.real, decided.real) + bit_errors(sent.imag, decided.imag))

        received = clean_fixed + noise
        y_re = np.clip(np.round(received.real * 16), -8192, 8191).astype(np.int64)
        y_im = np.clip(np.round(received.imag * 16), -8192, 8191).astype(np.int64)
        for config in configs:
            d_re, d_im = detect_fixed(y_re, y_im, w_re, w_im, b_re, b_im, config)
            errors = bit_errors(sent.real, d_re) + bit_errors(sent.imag, d_im)
            results[config["label"]].append(errors)

    layer = np.einsum("nij,nj->ni", (w_re + 1j * w_im) / 512.0, received)
    peak = np.maximum(np.abs(layer.real), np.abs(layer.imag))
    print("layer values beyond +-2^k at the last SNR: " + ", ".join(
        f"k={k} {np.mean(peak > 2 ** k):.1e}" for k in (6, 7, 8, 9, 10)))

    bits = total * 40
    print(f"{'candidate':<34}" + "".join(f"{snr:>10.0f}" for snr in args.snr))
    for label, counts in results.items():
        print(f"{label:<34}" + "".join(f"{c / bits:>10.2e}" for c in counts))

    return blocks


# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------

FULL = {"lane_frac": 13, "z_int": 13, "z_frac": 10, "c_frac": 10}
CHOSEN = {
    "lane_frac": receive.LANE_FRAC,
    "z_int": receive.LAYER_INT,
    "z_frac": receive.LAYER_FRAC,
    "c_frac": receive.CANCEL_FRAC,
}

CANDIDATES = [
    ({"label": "store formats only"}, FULL),
    ({"label": "lane 10 fraction bits"}, dict(FULL, lane_frac=10)),
    ({"label": "lane 8 fraction bits"}, dict(FULL, lane_frac=8)),
    ({"label": "lane 7 fraction bits"}, dict(FULL, lane_frac=7, z_frac=7)),
    ({"label": "lane 6 fraction bits"}, dict(FULL, lane_frac=6, z_frac=6)),
    ({"label": "layer value 8 fraction bits"}, dict(FULL, z_frac=8)),
    ({"label": "layer value 6 fraction bits"}, dict(FULL, z_frac=6)),
    ({"label": "layer value 5 fraction bits"}, dict(FULL, z_frac=5)),
    ({"label": "layer value 4 fraction bits"}, dict(FULL, z_frac=4)),
    ({"label": "layer value 10 integer bits"}, dict(FULL, z_int=10)),
    ({"label": "layer value 9 integer bits"}, dict(FULL, z_int=9)),
    ({"label": "layer value 8 integer bits"}, dict(FULL, z_int=8)),
    ({"label": "layer value 7 integer bits"}, dict(FULL, z_int=7)),
    ({"label": "cancellation 8 fraction bits"}, dict(FULL, z_frac=8, c_frac=8)),
    ({"label": "cancellation 7 fraction bits"}, dict(FULL, z_frac=7, c_frac=7)),
    ({"label": "chosen"}, CHOSEN),
]


# ----------------------------------------------------------------------------
# Agreement of the vector chain with the scalar model
# ----------------------------------------------------------------------------

def check_model(blocks, rng, count):
    """The chosen candidate must give the scalar model's decisions."""
    mismatches = 0
    for _ in range(count):
        blk = blocks[rng.integers(len(blocks))]
        y = [(int(rng.integers(-2000, 2000)), int(rng.integers(-2000, 2000))) for _ in range(4)]
        w = [[(int(blk["w"][0][i, j]), int(blk["w"][1][i, j])) for j in range(4)] for i in range(4)]
        b = [(int(blk["b"][0][k]), int(blk["b"][1][k])) for k in range(6)]
        labels, _ = receive.detect(y, w, b)

        y_re = np.array([[v[0] for v in y]], dtype=np.int64)
        y_im = np.array([[v[1] for v in y]], dtype=np.int64)
        d_re, d_im = detect_fixed(y_re, y_im, blk["w"][0][None], blk["w"][1][None],
                                  blk["b"][0][None], blk["b"][1][None], CHOSEN)
        for i in range(4):
            expect = receive.label(int(d_re[0, i]), int(d_im[0, i]))
            mismatches += expect != labels[i]
    return mismatches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=4000)
    parser.add_argument("--vectors", type=int, default=50)
    parser.add_argument("--snr", type=float, nargs="+", default=[36, 40, 44, 48])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    blocks = run(args)
    mismatches = check_model(blocks, np.random.default_rng(args.seed + 1), 2000)
    print(f"scalar model against vector chain: {mismatches} label mismatches in 8000")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
