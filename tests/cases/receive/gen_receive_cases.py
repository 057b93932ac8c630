#!/usr/bin/env python3
# ============================================================================
# gen_receive_cases.py  Receive unit test cases from the model
# ============================================================================

import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import receive                                   # noqa: E402
from wordlength_receive import gmd, quantize     # noqa: E402

SEED = 7
SNR_DB = 45.0
BANNER_WIDTH = 78


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(elements, bits):
    word = 0
    for k, (re, im) in enumerate(elements):
        word |= (field(re, bits) | (field(im, bits) << bits)) << (2 * bits * k)
    return word


def equalizer_word(w):
    return pack([w[i][j] for i in range(4) for j in range(4)], 14)


def term_word(b):
    return pack(b, 16)


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def gmd_block(rng):
    """Quantized W and b of a random channel, with the float channel and P."""
    while True:
        channel = (rng.standard_normal((4, 4)) + 1j * rng.standard_normal((4, 4))) / np.sqrt(2)
        q, r, p, mean = gmd(channel)
        if mean >= 0.3:
            break
    w_re, w_im = quantize(q.conj().T / mean, 9, 14)
    terms = np.array([r[i, j] / mean for i, j in receive.TERM_ORDER])
    b_re, b_im = quantize(terms, 10, 16)
    w = [[(int(w_re[i, j]), int(w_im[i, j])) for j in range(4)] for i in range(4)]
    b = [(int(b_re[k]), int(b_im[k])) for k in range(6)]
    return {"w": w, "b": b, "channel": channel, "precoder": p}


def random_block(rng):
    """Full-range codes, to reach every saturation."""
    w = [[(int(rng.integers(-8192, 8192)), int(rng.integers(-8192, 8192))) for _ in range(4)]
         for _ in range(4)]
    b = [(int(rng.integers(-32768, 32768)), int(rng.integers(-32768, 32768))) for _ in range(6)]
    return {"w": w, "b": b}


def scaled_identity_block(rng):
    """W a multiple of I with small terms, for chosen pre-slice values."""
    gain = int(rng.integers(400, 700))
    w = [[(gain if i == j else 0, 0) for j in range(4)] for i in range(4)]
    b = [(int(rng.integers(-600, 600)), int(rng.integers(-600, 600))) for _ in range(6)]
    return {"w": w, "b": b}


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def channel_vector(block, rng):
    symbols = (2 * rng.integers(0, 32, 4) - 31) + 1j * (2 * rng.integers(0, 32, 4) - 31)
    sigma = np.sqrt(2.0 * (32 * 32 - 1) / 3.0 / 10 ** (SNR_DB / 10.0))
    noise = sigma * (rng.standard_normal(4) + 1j * rng.standard_normal(4)) / np.sqrt(2)
    received = block["channel"] @ (block["precoder"] @ symbols) + noise
    y = [(int(np.clip(np.round(v.real * 16), -8192, 8191)),
          int(np.clip(np.round(v.imag * 16), -8192, 8191))) for v in received]
    return y, symbols


def random_vector(rng, span=8192):
    return [(int(rng.integers(-span, span)), int(rng.integers(-span, span))) for _ in range(4)]


def boundary_vector(block, rng, wanted):
    """Search a y whose raw pre-slice values meet wanted(raw) on some axis."""
    for _ in range(200000):
        y = random_vector(rng, 1100)
        _, raw = receive.cancel(y, block["w"], block["b"])
        if any(wanted(value) for pair in raw for value in pair):
            return y
    raise RuntimeError("no boundary vector found")


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def build(rng):
    blocks = {}
    for index in (3, 4, 90, 91):
        blocks[index] = dict(gmd_block(rng), valid=True)
    for index in (17, 200):
        blocks[index] = dict(random_block(rng), valid=True)
    blocks[255] = dict(scaled_identity_block(rng), valid=True)
    blocks[0] = dict(gmd_block(rng), valid=False)
    blocks[128] = dict(random_block(rng), valid=False)

    vectors = []

    def add(block_index, y, gap=0, reset=False):
        vectors.append({"block": block_index, "y": y, "gap": gap, "reset": reset})

    # Full rate on alternating blocks with different coefficients
    for n in range(160):
        index = 3 if n % 2 == 0 else 4
        add(index, channel_vector(blocks[index], rng)[0])

    # Full-range codes with random spacing
    for n in range(160):
        index = int(rng.choice([17, 200, 90, 91]))
        y = random_vector(rng) if index in (17, 200) else channel_vector(blocks[index], rng)[0]
        gap = int(rng.choice([0, 0, 0, 1, 3, 7, 9, 40]))
        add(index, y, gap)

    # Reserved value, saturation edge and slicing ties
    identity = blocks[255]
    for wanted in (lambda v: v == -8192, lambda v: v == 8191, lambda v: v == 8192,
                   lambda v: v == -8191):
        for _ in range(3):
            add(255, boundary_vector(identity, rng, wanted))
    for _ in range(12):
        add(255, boundary_vector(identity, rng, lambda v: v % 256 == 0))
    for _ in range(12):
        add(255, boundary_vector(identity, rng, lambda v: abs(v) > 8192 and v % 256 == 0))

    # Blocks that are not valid, mixed in at full rate and after idle stretches
    for n in range(60):
        index = [3, 0, 91, 128][n % 4]
        add(index, random_vector(rng, 2000), gap=120 if n % 15 == 14 else 0)

    # Core reset with vectors in flight
    for n in range(30):
        index = 90 if n % 2 else 4
        add(index, channel_vector(blocks[index], rng)[0], reset=(n in (5, 17)))

    return blocks, vectors


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def banner(name, text):
    rule = "// " + "=" * (BANNER_WIDTH - 3)
    return f"{rule}\n// {name:<20} {text}\n{rule}\n"


def write(path, text, lines):
    with open(path, "w") as handle:
        handle.write(banner(os.path.basename(path), text))
        for line in lines:
            handle.write(line + "\n")


def main():
    rng = np.random.default_rng(SEED)
    blocks, vectors = build(rng)
    generated = "Generated by gen_receive_cases.py"

    # {index[7:0], 0, valid, fb[191:0], eq[447:0]} in 163 hex digits
    lines = []
    for index, block in sorted(blocks.items()):
        word = (index << 644) | (int(block["valid"]) << 640)
        word |= term_word(block["b"]) << 448
        word |= equalizer_word(block["w"])
        lines.append(f"{word:0163x}")
    write(os.path.join(HERE, "blocks.hex"), generated, lines)

    # {reset[3:0], gap[15:0], block[7:0], rx_data[111:0]} in 35 hex digits
    lines = []
    expect = []
    for vector in vectors:
        data = pack(vector["y"], 14)
        word = (int(vector["reset"]) << 136) | (vector["gap"] << 120) | (vector["block"] << 112) | data
        lines.append(f"{word:035x}")

        block = blocks[vector["block"]]
        if block["valid"]:
            labels, values = receive.detect(vector["y"], block["w"], block["b"])
        else:
            labels, values = receive.drop_marker()
        label_word = sum(labels[i] << (10 * i) for i in range(4))
        value_word = pack(values, 14)
        drop = 0 if block["valid"] else 1
        expect.append(f"{(drop << 152) | (label_word << 112) | value_word:039x}")
    write(os.path.join(HERE, "vectors.hex"), generated, lines)
    write(os.path.join(HERE, "expect.hex"), generated, expect)

    print(f"{len(blocks)} blocks, {len(vectors)} vectors")


if __name__ == "__main__":
    main()
