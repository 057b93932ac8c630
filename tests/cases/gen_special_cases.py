#!/usr/bin/env python3
# ============================================================================
# gen_special_cases.py Edge-case channels for the top-level testbench
# ============================================================================

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import msp_model as model                        # noqa: E402

SEED             = 20261222
SAMPLES_PER_SLOT = 4
NOISE_SIGMA      = 0.05

# ----------------------------------------------------------------------------
# Channels, S2.9 codes as (I, Q), row = receive antenna
# ----------------------------------------------------------------------------

# Columns 0 and 1 have nearly equal power and an inner product whose real part
# is exactly -2048 in squared codes. The engine's first inner-product sum is
# then -2^17 with both other sums below 2^18, the one value at which the
# normalization shift rests on the magnitude of a negative sum alone. Among
# such estimates this one was kept because a shift one larger would change
# every element of its precoder.
NORMALIZATION_EDGE = [
    [(-220, 258), (-167, 146), (148, -1164), (35, -502)],
    [(165, 102), (8, -231), (235, 299), (-165, -251)],
    [(-4, 38), (-437, -235), (475, 198), (-655, -122)],
    [(-266, 368), (44, -96), (-211, 71), (332, -383)],
]

# Singular values near 6, 4, 0.003 and 0.0014 (r about 0.1), so that b(2,3)
# saturates at +32767 and b(0,1) at -32767
BOTH_SATURATIONS = [
    [(-1329, 1449), (-461, 100), (-340, -79), (548, -1335)],
    [(639, -506), (-213, -403), (-164, -570), (-548, 190)],
    [(824, 218), (-570, -916), (-303, -1383), (-980, -773)],
    [(-157, -2), (-294, 257), (-436, 181), (-109, 124)],
]

SLOTS = [("normalization edge", NORMALIZATION_EDGE), ("both saturations", BOTH_SATURATIONS)]


# ----------------------------------------------------------------------------
# Checks on the typed-in channels
# ----------------------------------------------------------------------------

def check_normalization_edge(h):
    a = [h[i][0] for i in range(4)]
    b = [h[i][1] for i in range(4)]
    real = sum(ai * bi + aq * bq for (ai, aq), (bi, bq) in zip(a, b))
    imag = sum(ai * bq - aq * bi for (ai, aq), (bi, bq) in zip(a, b))
    power = sum(ai * ai + aq * aq - bi * bi - bq * bq for (ai, aq), (bi, bq) in zip(a, b))
    if real != -2048 or abs(imag) >= 4096 or abs(power) >= 4096:
        raise SystemExit(f"normalization edge: sums {real}, {imag}, {power}")


def as_complex(h):
    return np.array([[complex(i, q) / 512 for (i, q) in row] for row in h])


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_hex(name, description, width_bits, words):
    digits = (width_bits + 3) // 4
    rule = "// " + "=" * 76
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write(f"{rule}\n// {name:<20} {description}\n{rule}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    rng = np.random.default_rng(SEED)
    check_normalization_edge(NORMALIZATION_EDGE)

    sets = []
    for kind, h in SLOTS:
        result = model.BlockSet(h)
        if result.degenerate:
            raise SystemExit(f"{kind}: degenerate")
        sets.append(result)
    terms = [value for pair in sets[1].b for value in pair]
    if max(terms) != 32767 or min(terms) != -32767:
        raise SystemExit("both saturations: b(i,j) does not reach +32767 and -32767")

    # Vectors homed on each slot, as H P s plus noise
    samples = []
    detect = []
    for (kind, h), result in zip(SLOTS, sets):
        precoder = model.unpack_pairs(result.precoder, 16, 12)
        p = np.array([[complex(*precoder[4 * i + j]) / 1024 for j in range(4)] for i in range(4)])
        for _ in range(SAMPLES_PER_SLOT):
            levels = rng.integers(0, 32, size=(4, 2)) * 2 - 31
            symbols = levels[:, 0] + 1j * levels[:, 1]
            received = as_complex(h) @ p @ symbols
            received += (rng.normal(size=4) + 1j * rng.normal(size=4)) * NOISE_SIGMA
            codes = np.clip(np.round(received * 16), -8191, 8191)
            y = [(int(c.real), int(c.imag)) for c in codes]
            labels, values = model.detect_words(y, result.w, result.b)
            samples.append(model.rx_word(y))
            detect.append(labels << 112 | values)

    source = "from tests/cases/gen_special_cases.py"
    write_hex("special_channel.hex", f"Edge-case channel words, {source}", 384,
              [model.channel_word(h) for _, h in SLOTS])
    write_hex("special_precoder.hex", f"Edge-case precoder words, {source}", 384,
              [s.precoder for s in sets])
    write_hex("special_samples.hex", f"Edge-case vectors, {source}", 112, samples)
    write_hex("special_detect.hex", f"Edge-case decisions, {source}", 152, detect)


if __name__ == "__main__":
    main()
