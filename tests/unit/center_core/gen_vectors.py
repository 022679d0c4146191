"""Writes the center core testbench vectors from the arithmetic model."""

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import tva_arith as arith  # noqa: E402

DIMS = 128
HEAD_WORDS = 16384
LSE_NEG_INF = 0xFF800000
Q_SCALE = math.log2(math.e) / math.sqrt(128)

# word offsets inside one head
TREE = 0
BITMAP = 16
Q_ROWS = 256
K_ROWS = 2304
SCORE = 4352
PROB = 8448
MAX = 12544
PSUM = 12608
PFX_LSE = 12672
PFX_EMPTY = 12736
PFX_MISSING = 12800
MRG_WACC = 12864
MRG_WPFX = 12928
MRG_LSE = 12992
MRG_ERR = 13056

E4M3_TABLE = sorted((arith.e4m3_mag9(c) / 512, c) for c in range(0x80))


def e4m3_code(value):
    magnitude = abs(value)
    best = min(E4M3_TABLE, key=lambda item: abs(item[0] - magnitude))[1]
    return best | 0x80 if value < 0 and best else best


def gauss_row(rng, sigma):
    return [e4m3_code(rng.gauss(0.0, sigma)) for _ in range(DIMS)]


def wide_row(rng):
    return [rng.randrange(256) for _ in range(DIMS)]


# trees, as parent lists in depth-first order


def chain_and_leaves():
    return [0] + list(range(0, 6)) + [6] * 57


def chain(count):
    return [0] + list(range(count - 1))


def random_tree(rng, count, depth):
    """Depth-first numbering: a node's parent is on the path of the node before it."""
    parents = [0]
    depths = [1]
    path = [0]
    for n in range(1, count):
        if n < depth:
            level = n + 1
        else:
            level = rng.randint(2, min(len(path) + 1, depth))
        path = path[:level - 1]
        parents.append(path[-1])
        depths.append(level)
        path.append(n)
    return parents


def bitmaps_of(parents):
    maps = []
    for n, parent in enumerate(parents):
        maps.append(1 if n == 0 else maps[parent] | (1 << n))
    return maps


def prefix_entry(rng, tree_lse, mode):
    """(lse, empty, missing) of one node's prefix entry."""
    draw = rng.random()
    if mode == "ideal" or draw < 0.70:
        value = tree_lse / (1 << arith.FRAC) + rng.uniform(-6.0, 6.0)
        return arith.fp32_from_fraction(arith.Fraction(value)), 0, 0
    if draw < 0.78:
        return rng.randrange(1 << 32), 1, 0
    if draw < 0.85:
        return rng.randrange(1 << 32), 0, 1
    if draw < 0.92:
        return LSE_NEG_INF, 0, 0
    return rng.choice([0x7F800000, 0x7FC00000, 0xFFC00001]), 0, 0


def head_words(rng, parents, complete=None, tree_ok=True, wide=False, mode="random"):
    count = len(parents)
    complete = count if complete is None else complete
    maps = bitmaps_of(parents)
    if wide:
        q_rows = [wide_row(rng) for _ in range(count)]
        k_rows = [wide_row(rng) for _ in range(count)]
    else:
        q_rows = [gauss_row(rng, 1.5 * Q_SCALE) for _ in range(count)]
        k_rows = [gauss_row(rng, 1.5) for _ in range(count)]

    words = [0] * HEAD_WORDS
    words[TREE] = count
    words[TREE + 1] = int(tree_ok)
    words[TREE + 2] = complete
    for n in range(count):
        words[BITMAP + 2 * n] = maps[n] & 0xFFFFFFFF
        words[BITMAP + 2 * n + 1] = maps[n] >> 32
        for d in range(DIMS):
            words[Q_ROWS + 32 * n + d // 4] |= q_rows[n][d] << (8 * (d % 4))
            words[K_ROWS + 32 * n + d // 4] |= k_rows[n][d] << (8 * (d % 4))

    for n in range(count):
        live = tree_ok and n < complete
        tree_lse = 0
        if live:
            keys = [k for k in range(count) if (maps[n] >> k) & 1]
            q_mag = [arith.e4m3_mag9(c) for c in q_rows[n]]
            scores = {}
            for k in keys:
                total = sum(a * arith.e4m3_mag9(c) for a, c in zip(q_mag, k_rows[k]))
                scores[k] = arith.score_fp32(total)
                words[SCORE + 64 * n + k] = scores[k]
            fixed = {k: arith.fp32_to_fix18_exact(s) for k, s in scores.items()}
            m_fix = max(fixed.values())
            m_bits = max(scores.values(), key=lambda s: arith.fp32_to_fix18_exact(s))
            l9 = 0
            for k in keys:
                code = arith.prob_code(fixed[k] - m_fix)
                words[PROB + 64 * n + k] = code
                l9 += arith.e4m3_mag9(code)
            words[MAX + n] = m_bits
            words[PSUM + n] = l9
            tree_lse = m_fix + arith.log2_fix(l9) - (9 << arith.FRAC)

        lse, empty, missing = prefix_entry(rng, tree_lse, mode)
        words[PFX_LSE + n] = lse
        words[PFX_EMPTY + n] = empty
        words[PFX_MISSING + n] = missing
        if live:
            w_acc, w_pfx, out_lse, bad = arith.merge_weights(m_fix, l9, lse, empty or missing)
            words[MRG_WACC + n] = arith.pack_weight(w_acc)
            words[MRG_WPFX + n] = arith.pack_weight(w_pfx)
            words[MRG_LSE + n] = out_lse
            words[MRG_ERR + n] = int(missing or bad)
        else:
            words[MRG_LSE + n] = LSE_NEG_INF
            words[MRG_ERR + n] = 1
    return words


def round_cases(rng):
    """Four hub sums and the expected score, with ties, powers of two and the range ends."""
    hub_min, hub_max = -(1 << 41), (1 << 41) - 1
    totals = [0, 1, -1, (1 << 42) + 1, (1 << 42) + (1 << 18), (1 << 42) + (1 << 18) + (1 << 17),
              -(1 << 43), (1 << 43) - 4, 1 << 24, (1 << 24) + 1, (1 << 25) + 1, (1 << 25) + 3]
    for shift in range(44):
        for delta in (-1, 0, 1):
            totals.append((1 << shift) + delta)
            totals.append(-(1 << shift) + delta)
        if shift > 24:
            half = 1 << (shift - 24)
            for base in ((1 << shift) + half, (1 << shift) + 3 * half, (1 << shift) - half // 2):
                totals += [base, -base]
    lines = []
    while len(lines) < 4096:
        if totals:
            total = max(min(totals.pop(), 4 * hub_max), 4 * hub_min)
            parts = [total // 4] * 3
            parts.append(total - sum(parts))
        else:
            width = rng.randint(1, 42)
            parts = [rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1) for _ in range(4)]
        parts = [max(min(p, hub_max), hub_min) for p in parts]
        word = arith.score_fp32(sum(parts))
        for index, part in enumerate(parts):
            word |= (part & ((1 << 42) - 1)) << (32 + 42 * index)
        lines.append(f"{word:045x}")
    return lines


def case_heads(name, rng):
    if name == "smoke":
        return [
            head_words(rng, random_tree(rng, 13, 5)),
            head_words(rng, random_tree(rng, 6, 3), complete=3),
            head_words(rng, random_tree(rng, 5, 3), tree_ok=False),
            head_words(rng, random_tree(rng, 9, 4), wide=True),
            head_words(rng, [0]),
            head_words(rng, chain(23)),
            head_words(rng, random_tree(rng, 64, 8), complete=41),
        ]
    if name == "deep":
        return [head_words(rng, chain(64)), head_words(rng, random_tree(rng, 64, 20))]
    if name == "worst":
        return [head_words(rng, chain_and_leaves(), mode="ideal") for _ in range(4)]
    if name == "random8":
        tree = random_tree(rng, 64, 8)
        return [head_words(rng, tree, mode="ideal") for _ in range(4)]
    raise ValueError(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.cases:
        rng = random.Random(f"{name}-{args.seed}")
        if name == "round":
            lines = ["// Written by tests/unit/center_core/gen_vectors.py, case round"] + round_cases(rng)
            (args.out / "round.hex").write_text("\n".join(lines) + "\n")
            continue
        heads = case_heads(name, rng)
        lines = [f"// Written by tests/unit/center_core/gen_vectors.py, case {name}, {len(heads)} heads"]
        for words in heads:
            lines += [f"{w:08x}" for w in words]
        (args.out / f"{name}.hex").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
