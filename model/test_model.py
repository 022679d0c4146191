"""Self-checks of the stream model."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tva_arith as arith  # noqa: E402
import tva_model as model  # noqa: E402

ONE_E4M3 = 0x38
TEN_E4M3 = 0x52


def flat_tree(parents, tokens):
    depths = [1]
    for n in range(1, len(parents)):
        depths.append(depths[parents[n]] + 1)
    return parents, depths, tokens


def plain_head(number, nodes, seed=1):
    rng = random.Random(seed)
    rows = [[[rng.choice([0x00, 0x30, 0x38, 0xB0, 0x28]) for _ in range(model.DIMS)] for _ in range(nodes)]
            for _ in range(3)]
    return rows, model.head_beats(number, *rows)


def fields(beat):
    return model.egr_user_fields(beat.user)


def test_lane_order_example():
    assert model.lane_position(45) == (1, 1, 208)
    assert model.lane_position(8) == (1, 0, 0)
    assert model.lane_position(127) == (3, 3, 496)

    values = [0] * model.DIMS
    values[45] = 0xBEEF
    beats = model.pack_lanes(values)
    assert beats[1] == 0xBEEF << 208
    assert beats[0] == beats[2] == beats[3] == 0

    rng = random.Random(7)
    values = [rng.randrange(1 << 16) for _ in range(model.DIMS)]
    assert model.unpack_lanes(model.pack_lanes(values)) == values


def test_duplicate_sibling_tokens():
    parents, depths, tokens = flat_tree([0, 0, 0, 2, 0], [100, 7, 7, 9, 5])
    tree = model.build_tree([model.pack_descriptor(p, d, t) for p, d, t in zip(parents, depths, tokens)])
    assert tree.valid
    assert model.accept_path(tree, [7, 33, 9, 34, 35]) == (3, 3, 0b1101)

    _, head = plain_head(0, 5)
    targets = [model.target_word(n, t, n == 4) for n, t in enumerate([7, 33, 9, 34, 35])]
    result = model.run(model.tree_beats(parents, depths, tokens) + head, [], targets, use_prefix=0)
    assert result.paths == [0x303, 0b1101, 0]


def test_probability_tie():
    assert arith.prob_code(-10 * arith.ONE) == 0
    assert arith.prob_code(-10 * arith.ONE + 1) == 1

    # node 1 scores 0 against the root and exactly 10 against itself
    q = [[0] * model.DIMS, [ONE_E4M3] + [0] * 127]
    k = [[0] * model.DIMS, [TEN_E4M3] + [0] * 127]
    v = [[0x38] * model.DIMS, [0x30] * model.DIMS]
    tree = model.build_tree([model.pack_descriptor(0, 1, 0), model.pack_descriptor(0, 2, 0)])
    attention = model.node_attention(tree, q, k, v, 1)
    assert attention.keys == [0, 1]
    assert attention.m_fix == 10 * arith.ONE
    assert attention.probs == [0, ONE_E4M3]
    assert attention.l9 == 512
    assert attention.acc == [512 * 256] * model.DIMS


def test_invalid_tree():
    parents, depths, tokens = flat_tree([0, 0, 1], [1, 2, 3])
    depths[2] = 5
    _, head = plain_head(4, 3)
    targets = [model.target_word(n, 2, n == 2) for n in range(3)]
    prefix = []
    for n in range(3):
        prefix += model.prefix_beats(4, n, 0x3F800000, [0x3F80] * model.DIMS, last=n == 2)
    result = model.run(model.tree_beats(parents, depths, tokens) + head, prefix, targets)

    assert len(result.egress) == 12
    for index, beat in enumerate(result.egress):
        lse, number, node, node_error, head_error = fields(beat)
        assert beat.data == 0
        assert (lse, number, node, node_error) == (model.LSE_NEG_INF, 4, index // 4, 1)
        assert head_error == beat.last == (index == 11)
    assert result.paths == [0x80000000, 0, 0]
    want = model.STATUS_TREE_LOADED | model.STATUS_PATH_RETURNED | model.STATUS_TREE_ERROR | model.STATUS_TARGET_ERROR
    assert result.status == want
    assert (result.heads, result.nodes, result.pfx_dropped, result.trees) == (1, 3, 0, 1)


def test_early_tlast_and_prefix_pairing():
    parents, depths, tokens = flat_tree([0, 0, 1, 0], [1, 2, 3, 4])
    _, head0 = plain_head(0, 4, seed=2)
    _, head1 = plain_head(1, 4, seed=3)
    head0[7] = model.Beat(head0[7].data, head0[7].user, 1)
    ingress = model.tree_beats(parents, depths, tokens) + head0 + head1

    def partial(head, node):
        return model.prefix_beats(head, node, 0x3F800000, [0x3F80] * model.DIMS)

    # head 0: node 1 missing, node 0 repeated; head 1 then skips to node 2
    prefix = partial(0, 0) + partial(0, 2) + partial(0, 0) + partial(0, 3) + partial(1, 2) + partial(1, 3)
    result = model.run(ingress, prefix, [])

    errors = [[fields(result.egress[16 * h + 4 * n])[3] for n in range(4)] for h in range(2)]
    assert errors == [[0, 1, 1, 1], [1, 1, 0, 0]]
    lse = [fields(result.egress[4 * n])[0] for n in range(4)]
    assert lse[2:] == [model.LSE_NEG_INF] * 2 and model.LSE_NEG_INF not in lse[:2]
    assert [fields(result.egress[i])[4] for i in (15, 31)] == [1, 1]
    assert result.pfx_dropped == 1
    assert result.status & model.STATUS_HEAD_ERROR and result.status & model.STATUS_PFX_DROP
    assert result.status & model.STATUS_STRAY_BEAT


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_"):
            test()
            print("pass", name)
