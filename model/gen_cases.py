#!/usr/bin/env python3
# ============================================================================
# gen_cases.py         Writes the top-level testbench case tables
# ============================================================================

import argparse
import os

import numpy as np

import msp_model as model

# ----------------------------------------------------------------------------
# Case plan
# ----------------------------------------------------------------------------

RANDOM_SLOTS      = 34
ILL_SLOTS         = (34, 35)
STRONG_SLOT       = 36
WEAK_SLOT         = 37
ZERO_SLOT         = 38
RANK_SLOT         = 39
SATURATING_SLOT   = 40
SLOTS             = 41
SAMPLES_PER_SLOT  = 2
FULL_SCALE        = 2
SAMPLES           = SLOTS * SAMPLES_PER_SLOT + FULL_SCALE
NOISE_SIGMA       = 0.05
SEED              = 20261221

# Slot pairs (old, new) of the updates that the mixed-set run makes
MIXED_PAIRS = [(10, 12), (12, 10), (11, 13), (13, 11)]


def quantize_channel(matrix):
    real = np.clip(np.round(np.real(matrix) * 512), -2047, 2047).astype(int)
    imag = np.clip(np.round(np.imag(matrix) * 512), -2047, 2047).astype(int)
    return [[(int(real[i, j]), int(imag[i, j])) for j in range(4)] for i in range(4)]


def as_complex(h):
    return np.array([[complex(i, q) / 512 for (i, q) in row] for row in h])


def rayleigh(rng):
    return (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))) / np.sqrt(2)


def unitary(rng):
    q, r = np.linalg.qr(rayleigh(rng))
    return q * (np.diag(r) / np.abs(np.diag(r)))


def make_slots(rng):
    slots = []
    for _ in range(RANDOM_SLOTS):
        slots.append(('random', quantize_channel(rayleigh(rng))))

    for _ in ILL_SLOTS:
        sigma = np.diag([2.0, 1.0, 0.5, 0.08])
        slots.append(('ill-conditioned', quantize_channel(unitary(rng) @ sigma @ unitary(rng).conj().T)))

    strong = rayleigh(rng)
    strong *= 3.9 / np.max(np.abs(np.concatenate([strong.real, strong.imag])))
    slots.append(('strong', quantize_channel(strong)))

    # Smallest scale of one channel that still decomposes, with a 25% margin
    base = rayleigh(rng)
    scale = 1.0
    while not model.BlockSet(quantize_channel(base * scale * 0.8)).degenerate:
        scale *= 0.8
    slots.append(('weak', quantize_channel(base * scale)))

    slots.append(('all-zero', quantize_channel(np.zeros((4, 4)))))

    column = rayleigh(rng)[:, :1]
    row = rayleigh(rng)[:1, :]
    slots.append(('rank-deficient', quantize_channel(column @ row / 2)))

    # A large and a tiny singular value drive some b(i,j) into saturation
    while True:
        sigma = np.diag([rng.uniform(4.0, 6.0), 1.0, 10 ** rng.uniform(-2.0, -1.5), 10 ** rng.uniform(-3.5, -3.0)])
        h = unitary(rng) @ sigma @ unitary(rng).conj().T
        if np.max(np.abs(np.concatenate([h.real, h.imag]))) > 3.99:
            continue
        codes = quantize_channel(h)
        result = model.BlockSet(codes)
        if not result.degenerate and max(max(abs(i), abs(q)) for i, q in result.b) == 32767:
            slots.append(('saturating', codes))
            return slots


def make_samples(rng, slots, sets):
    samples = []
    for m in range(SLOTS * SAMPLES_PER_SLOT):
        home = m // SAMPLES_PER_SLOT
        levels = rng.integers(0, 32, size=(4, 2)) * 2 - 31
        symbols = levels[:, 0] + 1j * levels[:, 1]
        if sets[home].degenerate:
            received = (rng.normal(size=4) + 1j * rng.normal(size=4)) * 20
        else:
            precoder = model.unpack_pairs(sets[home].precoder, 16, 12)
            p = np.array([[complex(*precoder[4 * i + j]) / 1024 for j in range(4)] for i in range(4)])
            received = as_complex(slots[home][1]) @ p @ symbols
            received += (rng.normal(size=4) + 1j * rng.normal(size=4)) * NOISE_SIGMA
        codes = np.clip(np.round(received * 16), -8191, 8191)
        y = [(int(c.real), int(c.imag)) for c in codes]
        samples.append((home, [tuple(int(v) for v in level) for level in levels], y))

    # Full-scale vectors, with no home slot
    samples.append((-1, [], [(8191, 8191)] * 4))
    samples.append((-1, [], [(8191, -8191), (-8191, 8191), (8191, 8191), (-8191, -8191)]))
    return samples


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


def write_hex(folder, name, description, width_bits, words):
    digits = (width_bits + 3) // 4
    path = os.path.join(folder, name)
    rule = '// ' + '=' * 76
    with open(path, 'w') as handle:
        handle.write(f'{rule}\n// {name:<20} {description}\n{rule}\n')
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(SEED)

    slots = make_slots(rng)
    layout = {ILL_SLOTS[0]: 'ill-conditioned', STRONG_SLOT: 'strong', WEAK_SLOT: 'weak', ZERO_SLOT: 'all-zero',
              RANK_SLOT: 'rank-deficient', SATURATING_SLOT: 'saturating'}
    if len(slots) != SLOTS or any(slots[index][0] != kind for index, kind in layout.items()):
        raise SystemExit('slot layout differs from the one the testbench expects')
    sets = [model.BlockSet(h) for _, h in slots]
    for index, (kind, _) in enumerate(slots):
        expect_degenerate = kind in ('all-zero', 'rank-deficient')
        if sets[index].degenerate != expect_degenerate:
            raise SystemExit(f'slot {index} ({kind}): degenerate is {sets[index].degenerate}')
    for old, new in MIXED_PAIRS:
        if sets[old].degenerate or sets[new].degenerate:
            raise SystemExit(f'mixed pair ({old}, {new}) uses a degenerate slot')

    samples = make_samples(rng, slots, sets)

    drop = model.drop_words()
    drop_entry = drop[0] << 112 | drop[1]

    detect = []
    home_hits = 0
    home_total = 0
    saturated = 0
    for home, levels, y in samples:
        for s in range(SLOTS):
            if sets[s].degenerate:
                detect.append(drop_entry)
                continue
            labels, values = model.detect_words(y, sets[s].w, sets[s].b)
            detect.append(labels << 112 | values)
            saturated += any(abs(v) == 8191 for pair in model.unpack_pairs(values, 4, 14) for v in pair)
            if s == home:
                for stream in range(4):
                    sent = model.symbol_label(*levels[stream])
                    home_hits += int(labels >> (10 * stream) & 0x3FF) == sent
                    home_total += 1

    mixed = []
    for old, new in MIXED_PAIRS:
        for _, _, y in samples:
            labels, values = model.detect_words(y, sets[new].w, sets[old].b)
            mixed.append(labels << 112 | values)

    source = 'from model/gen_cases.py'
    write_hex(args.out, 'channel.hex', f'Channel words by slot, {source}', 384,
              [model.channel_word(h) for _, h in slots])
    write_hex(args.out, 'precoder.hex', f'Precoder words by slot, {source}', 384,
              [s.precoder or 0 for s in sets])
    write_hex(args.out, 'degenerate.hex', f'Degenerate flags by slot, {source}', 1,
              [int(s.degenerate) for s in sets])
    write_hex(args.out, 'samples.hex', f'Received vectors, {source}', 112,
              [model.rx_word(y) for _, _, y in samples])
    write_hex(args.out, 'detect.hex', f'Decisions by vector and slot, {source}', 152, detect)
    write_hex(args.out, 'mixed_pairs.hex', f'Mixed-set slot pairs, {source}', 16,
              [old << 8 | new for old, new in MIXED_PAIRS])
    write_hex(args.out, 'mixed.hex', f'Decisions with a mixed set, {source}', 152, mixed)
    write_hex(args.out, 'drop.hex', f'Drop marker decision, {source}', 152, [drop_entry])

    # Readable summary
    with open(os.path.join(args.out, 'cases.txt'), 'w') as handle:
        rule = '# ' + '=' * 76
        handle.write(f'{rule}\n# cases.txt            Case table summary, {source}\n{rule}\n\n')
        handle.write(f'slots {SLOTS}, samples {SAMPLES} ({SAMPLES_PER_SLOT} a slot, sample m is homed on '
                     f'slot m / {SAMPLES_PER_SLOT}, the last {FULL_SCALE} at full scale), seed {SEED}\n')
        handle.write(f'decision table index m * {SLOTS} + slot; mixed table index pair * {SAMPLES} + m\n')
        handle.write(f'home decisions equal to the sent symbol: {home_hits} of {home_total}\n')
        handle.write(f'decisions with a saturated pre-slice value: {saturated} of {len(detect)}\n\n')
        handle.write(f'{"slot":>4}  {"kind":<16}{"r":>9}  {"condition":>10}  degenerate\n')
        for index, (kind, h) in enumerate(slots):
            sigma = np.linalg.svd(as_complex(h), compute_uv=False)
            r = float(np.prod(sigma)) ** 0.25
            condition = sigma[0] / sigma[-1] if sigma[-1] > 0 else float('inf')
            handle.write(f'{index:>4}  {kind:<16}{r:>9.4f}  {condition:>10.1f}  {int(sets[index].degenerate)}\n')
        handle.write('\nmixed pairs (old, new): ' + ', '.join(f'({o}, {n})' for o, n in MIXED_PAIRS) + '\n')


if __name__ == '__main__':
    main()
