"""Writes the vectors of the arithmetic unit benches from model/tva_arith.py."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import tva_arith as arith  # noqa: E402

ONE = arith.ONE
SEED = 20260101


# field helpers


def fp32_fields(sign, exp, man):
    return (sign << 31) | (exp << 23) | man


def grid_fp32(rng, limit_log2=26):
    """A random FP32 code on the 2^-18 grid with magnitude below 2^limit_log2."""
    top = rng.randint(-18, limit_log2 - 1)
    low = max(top - 23, -18)
    sig = rng.randint(1 << (top - low), (1 << (top - low + 1)) - 1)
    fix = sig << (low + 18)
    if rng.random() < 0.5:
        fix = -fix
    return arith.fp32_from_fix18(fix)


def fix_of(bits):
    return arith.fp32_to_fix18_exact(bits)


def rand_weight(rng):
    pick = rng.random()
    if pick < 0.05:
        return (0, 0)
    if pick < 0.15:
        man = rng.choice([1 << 15, (1 << 16) - 1, (1 << 15) + 1])
    else:
        man = rng.randint(1 << 15, (1 << 16) - 1)
    pick = rng.random()
    if pick < 0.1:
        exp = rng.choice([0, 1, 126, 127])
    elif pick < 0.6:
        exp = rng.randint(0, 24)
    else:
        exp = rng.randint(0, 127)
    return (man, exp)


def rand_bf16(rng):
    pick = rng.random()
    sign = rng.randint(0, 1) << 15
    if pick < 0.03:
        return sign
    if pick < 0.10:
        return sign | rng.randint(1, 0x7F)
    if pick < 0.17:
        return sign | (0xFF << 7) | rng.randint(0, 0x7F)
    if pick < 0.25:
        return sign | (rng.choice([1, 2, 254]) << 7) | rng.randint(0, 0x7F)
    return rng.randint(0, 0xFFFF)


def rand_acc(rng):
    pick = rng.random()
    if pick < 0.03:
        return rng.choice([0, 1, -1, (1 << 33) - 1, -(1 << 33), -(1 << 33) + 1])
    size = rng.randint(0, 33)
    value = rng.randint(0, (1 << size) - 1) | (1 << size)
    value = min(value, (1 << 33) - 1)
    return -value if rng.random() < 0.5 else value


# tva_merge_dim


def merge_line(acc, w_acc, pfx, w_pfx):
    out = arith.merge_output(acc, w_acc, pfx, w_pfx)
    fields = [
        (acc & ((1 << 36) - 1), 9),
        (arith.pack_weight(w_acc), 6),
        (pfx, 4),
        (arith.pack_weight(w_pfx), 6),
        (out, 4),
    ]
    return "".join(f"{value:0{digits}x}" for value, digits in fields)


def bf16_sig_exp(code):
    exp = (code >> 7) & 0xFF
    man = code & 0x7F
    if exp == 0:
        return man, 1
    return man | 0x80, exp


def cancel_case(rng):
    """acc x w_acc close to minus pfx x w_pfx, often exactly."""
    while True:
        pfx = rand_bf16(rng)
        sig, binade = bf16_sig_exp(pfx)
        if sig == 0:
            continue
        w_pfx = rand_weight(rng)
        if w_pfx[0] == 0:
            continue
        shift = rng.randint(0, 25)
        acc_exp = shift - 33 + 149 + w_pfx[1] - binade
        if not 0 <= acc_exp <= 127:
            continue
        acc = sig << shift
        if acc >= 1 << 33:
            continue
        w_acc = (w_pfx[0], acc_exp)
        acc = -acc if pfx >> 15 == 0 else acc
        pick = rng.random()
        if pick < 0.4:
            acc += rng.choice([-2, -1, 1, 2])
        elif pick < 0.6 and w_acc[0] < (1 << 16) - 1:
            w_acc = (w_acc[0] + 1, w_acc[1])
        acc = max(min(acc, (1 << 33) - 1), -(1 << 33))
        return acc, w_acc, pfx, w_pfx


def tie_case(rng):
    """A value with nine significant bits, so the BF16 rounding is a tie, and a small second term."""
    odd = rng.randint(128, 255) * 2 + 1
    shift = rng.randint(0, 24)
    acc = odd << shift
    if rng.random() < 0.5:
        acc = -acc
    w_acc = (1 << 15, rng.randint(0, 127))
    pick = rng.random()
    if pick < 0.4:
        return acc, w_acc, 0, (0, 0)
    return acc, w_acc, rand_bf16(rng), rand_weight(rng)


def far_case(rng):
    """Terms far apart, tiny results and overflow."""
    pick = rng.random()
    acc = rand_acc(rng)
    if pick < 0.25:
        w_acc = (rng.randint(1 << 15, (1 << 16) - 1), 0)
        w_pfx = (rng.randint(1 << 15, (1 << 16) - 1), 127)
        pfx = (rng.randint(0, 1) << 15) | rng.randint(0, 0x7FF)
    elif pick < 0.5:
        w_acc = (rng.randint(1 << 15, (1 << 16) - 1), rng.randint(100, 127))
        w_pfx = (rng.randint(1 << 15, (1 << 16) - 1), rng.randint(0, 3))
        pfx = (rng.randint(0, 1) << 15) | (rng.randint(250, 255) << 7) | rng.randint(0, 0x7F)
    elif pick < 0.75:
        w_acc = (rng.randint(1 << 15, (1 << 16) - 1), rng.randint(110, 127))
        acc = rng.randint(-(1 << 12), 1 << 12)
        w_pfx = (rng.randint(1 << 15, (1 << 16) - 1), rng.randint(0, 20))
        pfx = (rng.randint(0, 1) << 15) | rng.randint(0, 0x1FF)
    else:
        w_acc = rand_weight(rng)
        w_pfx = (rng.randint((1 << 16) - 600, (1 << 16) - 1), 0)
        pfx = (rng.randint(0, 1) << 15) | 0x7F80 | rng.randint(0x78, 0x7F)
    return acc, w_acc, pfx, w_pfx


def merge_vectors(rng, count):
    lines = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.55:
            case = (rand_acc(rng), rand_weight(rng), rand_bf16(rng), rand_weight(rng))
        elif pick < 0.75:
            case = cancel_case(rng)
        elif pick < 0.87:
            case = tie_case(rng)
        else:
            case = far_case(rng)
        lines.append(merge_line(*case))
    return lines


# tva_prob


def prob_line(score, maximum):
    code = arith.prob_code(fix_of(score) - fix_of(maximum))
    return f"{score:08x}{maximum:08x}{code:02x}"


def prob_pair(rng):
    maximum = grid_fp32(rng)
    pick = rng.random()
    if pick < 0.6:
        gap = rng.randint(0, 11 * ONE)
    elif pick < 0.8:
        index = rng.randrange(len(arith.P_THRESHOLDS))
        gap = max(0, -arith.P_THRESHOLDS[index] + rng.randint(-2, 2))
    else:
        gap = rng.randint(0, 1 << rng.randint(20, 45))
    fix = fix_of(maximum) - gap
    fix = max(min(fix, (1 << 44) - 1), -(1 << 44) + 1)
    score = arith.fp32_from_fix18(fix)
    if fix_of(score) >= (1 << 44) or fix_of(score) <= -(1 << 44):
        score = maximum
    if fix_of(score) > fix_of(maximum):
        score, maximum = maximum, score
    if rng.random() < 0.02:
        score = rng.choice([0, 0x80000000])
        if fix_of(maximum) < 0:
            maximum = rng.choice([0, 0x80000000])
    return score, maximum


def prob_vectors(rng, count):
    lines = []
    for _ in range(count):
        lines.append(prob_line(*prob_pair(rng)))
    return lines


# tva_lse


def lse_line(maximum, psum, pfx_lse, pfx_empty):
    w_acc, w_pfx, lse, bad = arith.merge_weights(fix_of(maximum), psum, pfx_lse, pfx_empty)
    fields = [
        (maximum, 8),
        (psum, 4),
        (pfx_lse, 8),
        (int(pfx_empty), 1),
        (arith.pack_weight(w_acc), 6),
        (arith.pack_weight(w_pfx), 6),
        (lse, 8),
        (int(bad), 1),
    ]
    return "".join(f"{value:0{digits}x}" for value, digits in fields)


def rand_psum(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([512, 513, 1023, 1024, 32767, 32768, 16384, 2048])
    if pick < 0.5:
        return rng.randint(512, 4096)
    return rng.randint(512, 32768)


def rand_fp32_any(rng):
    pick = rng.random()
    sign = rng.randint(0, 1) << 31
    if pick < 0.04:
        return rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001, 0, 0x80000000])
    if pick < 0.1:
        return sign | (0xFF << 23) | rng.randint(0, (1 << 23) - 1)
    if pick < 0.16:
        return sign | rng.randint(1, (1 << 23) - 1)
    if pick < 0.3:
        return sign | (rng.randint(150, 254) << 23) | rng.randint(0, (1 << 23) - 1)
    if pick < 0.4:
        return sign | (rng.randint(80, 110) << 23) | rng.randint(0, (1 << 23) - 1)
    return rng.randint(0, 0xFFFFFFFF)


def near_pfx(rng, maximum, psum):
    """A prefix LSE close to the tree LSE, at a chosen distance."""
    tree = fix_of(maximum) + arith.log2_fix(psum) - 9 * ONE
    pick = rng.random()
    if pick < 0.3:
        gap = rng.randint(-ONE, ONE)
    elif pick < 0.5:
        gap = rng.choice([0, 1, -1, 15 * ONE, -15 * ONE, 16 * ONE, -16 * ONE, 127 * ONE, -127 * ONE,
                          128 * ONE, -128 * ONE]) + rng.randint(-3, 3)
    elif pick < 0.75:
        gap = rng.randint(-20 * ONE, 20 * ONE)
    else:
        gap = rng.randint(-140 * ONE, 140 * ONE)
    return arith.fp32_from_fix18(tree + gap)


def lse_vectors(rng, count):
    lines = []
    for _ in range(count):
        pick = rng.random()
        if pick < 0.1:
            maximum = grid_fp32(rng, rng.choice([4, 8, 26]))
        elif pick < 0.15:
            maximum = rng.choice([0, 0x80000000, arith.fp32_from_fix18((1 << 44) - (1 << 20)),
                                  arith.fp32_from_fix18(-(1 << 44) + (1 << 20))])
        else:
            maximum = grid_fp32(rng)
        psum = rand_psum(rng)
        pick = rng.random()
        if pick < 0.5:
            pfx_lse = near_pfx(rng, maximum, psum)
        else:
            pfx_lse = rand_fp32_any(rng)
        pfx_empty = rng.random() < 0.1
        lines.append(lse_line(maximum, psum, pfx_lse, pfx_empty))
    return lines


def write(path, lines):
    with open(path, "w") as out:
        out.write(f"{len(lines):x}\n")
        out.write("\n".join(lines))
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder for the .hex files")
    parser.add_argument("--count", type=int, default=30000, help="vectors for each unit")
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    write(args.out / "merge_dim.hex", merge_vectors(rng, args.count))
    write(args.out / "prob.hex", prob_vectors(rng, args.count))
    write(args.out / "lse.hex", lse_vectors(rng, args.count))


if __name__ == "__main__":
    main()
