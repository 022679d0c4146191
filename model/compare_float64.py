"""Accuracy of the bit-exact model against a float64 attention."""

import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tva_arith as arith  # noqa: E402
import tva_model as model  # noqa: E402
from gen_cases import case_random_d8, case_worst_d8  # noqa: E402

def e4m3(code):
    return arith.e4m3_mag9(code) / 512


def bf16(code):
    return float(arith.bf16_value(code))


def fp32(bits):
    value = arith.fp32_value(bits)
    return -math.inf if bits == model.LSE_NEG_INF else float(value)


def reference(tree, head, n):
    """Base-2 softmax over the node's ancestors, merged with the prefix by exact log-sum-exp."""
    keys = [k for k in range(tree.nodes) if (tree.ancestors[n] >> k) & 1]
    q = [e4m3(c) for c in head.q_rows[n]]
    scores = [math.fsum(a * e4m3(b) for a, b in zip(q, head.k_rows[k])) for k in keys]
    top = max(scores)
    weights = [2.0 ** (s - top) for s in scores]
    total = math.fsum(weights)
    tree_lse = top + math.log2(total)
    out = [math.fsum(w * e4m3(head.v_rows[k][d]) for w, k in zip(weights, keys)) / total
           for d in range(model.DIMS)]

    entry = head.prefix[n] if head.use_prefix else ('none',)
    if entry[0] != 'taken' or entry[2] or entry[1] == model.LSE_NEG_INF:
        return out, tree_lse
    pfx_lse = fp32(entry[1])
    big = max(tree_lse, pfx_lse)
    lse = big + math.log2(2.0 ** (tree_lse - big) + 2.0 ** (pfx_lse - big))
    tree_weight = 2.0 ** (tree_lse - lse)
    pfx_weight = 2.0 ** (pfx_lse - lse)
    return [o * tree_weight + bf16(p) * pfx_weight for o, p in zip(out, entry[3])], lse


def compare(case):
    result = case.run()
    out_abs, out_rel, lse_abs, lse_rel = [], [], [], []
    beat = 0
    for head, inputs in zip(result.head_results, result.head_inputs):
        for n in range(len(head.nodes)):
            data = [b.data for b in result.egress[beat:beat + 4]]
            lse_bits = model.egr_user_fields(result.egress[beat].user)[0]
            beat += 4
            got = [bf16(c) for c in model.unpack_lanes(data)]
            want, want_lse = reference(inputs.tree, inputs, n)
            # Output errors are taken relative to the row's largest value, because a
            # dim near zero is a sum of signed terms and has no useful ratio of its own.
            scale = max(abs(w) for w in want)
            for g, w in zip(got, want):
                out_abs.append(abs(g - w))
                out_rel.append(abs(g - w) / scale)

            # An LSE error of e is a relative error of 2^e - 1 in the sum it stands for
            error = abs(fp32(lse_bits) - want_lse)
            lse_abs.append(error)
            lse_rel.append(2.0 ** error - 1.0)
    return out_abs, out_rel, lse_abs, lse_rel


def main():
    print(f"{'case':10s} {'quantity':14s} {'max':>10s} {'mean':>10s}")
    for builder in (case_worst_d8, case_random_d8):
        case = builder()
        figures = compare(case)
        names = ("output abs", "output rel", "LSE abs", "LSE rel")
        for name, values in zip(names, figures):
            print(f"{case.name:10s} {name:14s} {max(values):10.3e} {sum(values) / len(values):10.3e}")


if __name__ == "__main__":
    main()
