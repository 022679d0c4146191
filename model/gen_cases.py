"""Writes the test vectors in tests/cases/ from the stream model."""

import bisect
import math
import pathlib
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import tva_arith as arith  # noqa: E402
import tva_model as model  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

QN = 4
Q_SCALE = math.log2(math.e) / math.sqrt(128)
Q_SIGMA = 1.5
PFX_SIGMA = 0.5
GENERATED = "Written by model/gen_cases.py.\n"


# Value encoders for realistic inputs

_E4M3_POSITIVE = sorted((arith.e4m3_mag9(c) / 512, c) for c in range(0x80))
_E4M3_VALUES = [v for v, _ in _E4M3_POSITIVE]


def e4m3_code(value):
    mag = min(abs(value), 480.0)
    index = bisect.bisect_left(_E4M3_VALUES, mag)
    if index == len(_E4M3_VALUES) or (index > 0 and mag - _E4M3_VALUES[index - 1] <= _E4M3_VALUES[index] - mag):
        index -= 1
    code = _E4M3_POSITIVE[index][1]
    return code | 0x80 if value < 0 and code else code


def bf16_code(value):
    return arith.bf16_from_fraction(Fraction(value))


def fp32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def row(rng, sigma, scale=1.0):
    return [e4m3_code(rng.gauss(0.0, sigma) * scale) for _ in range(model.DIMS)]


# Trees in depth-first order


def chain_and_leaves():
    parents = [0] + list(range(0, 6)) + [6] * 57
    return finish_tree(parents, list(range(1000, 1064)))


def finish_tree(parents, tokens):
    depths = [1]
    for n in range(1, len(parents)):
        depths.append(depths[parents[n]] + 1)
    return {"parents": parents, "depths": depths, "tokens": tokens}


def random_tree(rng, nodes, depth):
    """A random tree of exactly this depth, numbered in depth-first order."""
    children = {0: []}
    level = {0: 1}
    for n in range(1, depth):
        children[n] = []
        children[n - 1].append(n)
        level[n] = n + 1
    for n in range(depth, nodes):
        parent = rng.choice([k for k in level if level[k] < depth])
        children[n] = []
        children[parent].append(n)
        level[n] = level[parent] + 1

    order = []
    stack = [0]
    while stack:
        n = stack.pop()
        order.append(n)
        kids = children[n][:]
        rng.shuffle(kids)
        stack.extend(reversed(kids))
    number = {old: new for new, old in enumerate(order)}
    parents = [0] * nodes
    for old, kids in children.items():
        for kid in kids:
            parents[number[kid]] = number[old]
    tokens = rng.sample(range(1 << 18), nodes)
    tree = finish_tree(parents, tokens)
    assert max(tree["depths"]) == depth
    return tree


def check_depth_first(tree):
    """The acceptance unit walks a depth stack, so every generated tree is in preorder."""
    depths = tree["depths"]
    for n in range(1, len(depths)):
        last = max(k for k in range(n) if depths[k] == depths[n] - 1)
        assert tree["parents"][n] == last, f"node {n} breaks depth-first order"


def ancestors(tree, n):
    path = [n]
    while path[-1]:
        path.append(tree["parents"][path[-1]])
    return path


def targets_for(rng, tree, accept_node):
    """Targets that accept the path to accept_node and, by construction, nothing deeper."""
    count = len(tree["depths"])
    targets = [rng.randrange(1 << 18) for _ in range(count)]
    path = ancestors(tree, accept_node)
    for child in path[:-1]:
        targets[tree["parents"][child]] = tree["tokens"][child]
    used = set(tree["tokens"])
    for n in range(count):
        while n not in path[1:] and targets[n] in used:
            targets[n] = rng.randrange(1 << 18)
    return targets


def target_words(targets):
    count = len(targets)
    return [model.target_word(n, t, n == count - 1) for n, t in enumerate(targets)]


# Heads and prefix partials


def make_head(rng, tree):
    count = len(tree["depths"])
    return {
        "q": [row(rng, Q_SIGMA, Q_SCALE) for _ in range(count)],
        "k": [row(rng, 1.0) for _ in range(count)],
        "v": [row(rng, 1.0) for _ in range(count)],
    }


def tree_lse_estimate(tree, head, n):
    q = [arith.e4m3_mag9(c) / 512 for c in head["q"][n]]
    scores = []
    for key in ancestors(tree, n):
        k = [arith.e4m3_mag9(c) / 512 for c in head["k"][key]]
        scores.append(sum(a * b for a, b in zip(q, k)))
    top = max(scores)
    return top + math.log2(sum(2.0 ** (s - top) for s in scores))


def make_prefix(rng, tree, head, spread=3.0):
    partials = []
    for n in range(len(tree["depths"])):
        lse = tree_lse_estimate(tree, head, n) + rng.uniform(-spread, spread)
        values = [bf16_code(rng.gauss(0.0, PFX_SIGMA)) for _ in range(model.DIMS)]
        partials.append({"node": n, "lse": fp32_bits(lse), "values": values, "empty": 0})
    return partials


def prefix_stream(number, partials, last=True):
    beats = []
    for index, p in enumerate(partials):
        final = last and index == len(partials) - 1
        beats += model.prefix_beats(number, p["node"], p["lse"], p["values"], p["empty"], final)
    return beats


class Case:
    def __init__(self, name, seed, use_prefix=1):
        self.name = name
        self.rng = random.Random(seed)
        self.use_prefix = use_prefix
        self.ingress = []
        self.prefix = []
        self.targets = []
        self.close_steps = []
        self.trees = []
        self.text = ""

    def add_tree(self, tree):
        check_depth_first(tree)
        self.trees.append(tree)
        self.ingress += model.tree_beats(tree["parents"], tree["depths"], tree["tokens"])

    def add_heads(self, numbers, with_prefix=True):
        tree = self.trees[-1]
        for number in numbers:
            head = make_head(self.rng, tree)
            self.ingress += model.head_beats(number, head["q"], head["k"], head["v"])
            if with_prefix:
                self.prefix += prefix_stream(number, make_prefix(self.rng, tree, head))

    def add_targets(self, accept_node, tree=None):
        tree = tree or self.trees[-1]
        self.targets += target_words(targets_for(self.rng, tree, accept_node))

    def run(self):
        return model.run(self.ingress, self.prefix, self.targets, self.use_prefix, self.close_steps)


# Cases


def case_small():
    case = Case("small", 101)
    case.add_tree(finish_tree([0, 0, 1, 0, 3], [11, 12, 13, 14, 15]))
    case.add_heads([0, 1, 2])
    case.add_targets(4)
    case.text = "5 nodes, depth 3, 3 heads, prefix for every node. Smoke test. The targets accept the path 0-3-4."
    return case


def case_worst_d8():
    case = Case("worst_d8", 202)
    tree = chain_and_leaves()
    case.add_tree(tree)
    case.add_heads(range(8))
    case.add_targets(4)
    case.text = ("64 nodes, depth 8: a chain of nodes 0 to 6 at depths 1 to 7 and 57 leaves at depth 8, "
                 "all children of node 6. 8 heads back to back, prefix for every node. "
                 "The targets accept the path 0-1-2-3-4 (length 5). This is the throughput workload.")
    return case


def case_random_d8():
    case = Case("random_d8", 303)
    tree = random_tree(case.rng, 64, 8)
    case.add_tree(tree)
    case.add_heads(range(8))
    deepest = max(range(64), key=lambda n: (tree["depths"][n] == 6, n))
    case.add_targets(deepest)
    case.text = (f"64 nodes, random tree of depth 8, 8 heads, prefix for every node. "
                 f"The targets accept the path to node {deepest} (depth {tree['depths'][deepest]}).")
    return case


def case_deep():
    case = Case("deep", 404)
    tree = random_tree(case.rng, 64, 20)
    case.add_tree(tree)
    case.add_heads([0, 1])
    deepest = max(range(64), key=lambda n: (tree["depths"][n], -n))
    case.add_targets(deepest)
    case.text = (f"64 nodes, random tree of depth 20 (valid, there is no depth limit), 2 heads, prefix for "
                 f"every node. The targets accept the path to node {deepest} (depth 20).")
    return case


def case_dup_siblings():
    case = Case("dup_siblings", 505)
    tree = finish_tree([0, 0, 0, 2, 0], [100, 7, 7, 9, 5])
    case.add_tree(tree)
    case.add_heads([0])
    case.targets = target_words([7, 33, 9, 34, 35])
    case.text = ("5 nodes: nodes 1 and 2 are children of the root with the same draft token 7, node 3 is a "
                 "child of node 2 with token 9, node 4 a child of the root. Targets t0 = 7 and t2 = 9 give the "
                 "path 0-2-3 (length 3). A greedy walk from the root would stop at node 1. 1 head.")
    return case


def case_malformed():
    case = Case("malformed", 606)
    tree = random_tree(case.rng, 16, 5)
    case.add_tree(tree)
    heads = [make_head(case.rng, tree) for _ in range(5)]
    streams = [model.head_beats(n, h["q"], h["k"], h["v"]) for n, h in enumerate(heads)]

    # head 1 loses its tlast and is followed by three beats without first
    lost = streams[1]
    lost[-1] = model.Beat(lost[-1].data, lost[-1].user, 0)
    lost += [model.Beat(b.data, b.user, 0) for b in lost[-3:]]

    # head 2 has tlast on node 5's K beat, and the rest of its beats follow as strays
    early = streams[2]
    early[16] = model.Beat(early[16].data, early[16].user, 1)

    # head 3 has a V beat where node 9's K beat belongs
    wrong = streams[3]
    beat = wrong[28]
    wrong[28] = model.Beat(beat.data, model.ing_user(model.KIND_V, 0, 3, 9), beat.last)

    for stream in streams:
        case.ingress += stream

    partials = [make_prefix(case.rng, tree, h) for h in heads]
    case.prefix += prefix_stream(0, [p for p in partials[0] if p["node"] != 6])
    case.prefix += prefix_stream(1, partials[1][:4], last=False)
    case.prefix += prefix_stream(0, [partials[0][10]], last=False)
    case.prefix += prefix_stream(1, partials[1][4:])
    case.prefix += prefix_stream(2, partials[2])
    case.prefix += prefix_stream(3, partials[3])
    case.prefix += prefix_stream(4, partials[4][:3] + partials[4][2:])

    case.add_targets(max(range(16), key=lambda n: (tree["depths"][n], -n)))
    case.text = ("16 nodes, depth 5, 5 heads on one valid tree. Head 0 is normal but its prefix partial of "
                 "node 6 is missing. Head 1 loses its tlast and ends after its 48 beats, and three more beats "
                 "without first are dropped as strays. Head 2 has tlast on node 5's K beat (nodes 0 to 4 "
                 "complete), and its remaining beats are strays. Head 3 has a V beat in place of node 9's K beat "
                 "(nodes 0 to 8 complete), and that beat and the rest of the head are strays. Head 4 is normal, "
                 "with a duplicated prefix partial of node 2. A stray partial of head 0 node 10 arrives inside "
                 "head 1's partials. Two partials are dropped.")
    return case


def case_invalid_tree():
    case = Case("invalid_tree", 707)
    tree = random_tree(case.rng, 16, 4)
    tree["depths"][5] += 1
    case.trees.append(tree)
    case.ingress += model.tree_beats(tree["parents"], tree["depths"], tree["tokens"])
    case.add_heads([0, 1])
    case.targets = target_words(targets_for(case.rng, tree, 5))
    case.text = ("16 nodes; node 5 has a depth one more than its parent's plus one, so the tree is invalid. "
                 "2 heads with prefix partials give zero data, LSE -inf and the error flags. The 16 targets "
                 "are answered with the error word and an empty path.")
    return case


def case_early_tree():
    case = Case("early_tree", 808)
    tree_a = random_tree(case.rng, 12, 4)
    case.add_tree(tree_a)
    case.add_heads([0, 1])
    tree_b = random_tree(case.rng, 20, 6)
    case.add_tree(tree_b)
    case.add_heads([2, 3])
    case.add_targets(max(range(12), key=lambda n: (tree_a["depths"][n], -n)), tree_a)
    case.add_targets(max(range(20), key=lambda n: (tree_b["depths"][n] == 4, n)), tree_b)
    case.text = ("Step 1 is tree A (12 nodes, depth 4) with heads 0 and 1, step 2 is tree B (20 nodes, "
                 "depth 6) with heads 2 and 3, sent back to back on the ingress, so tree B waits at the "
                 "ingress until step 1's heads have left and its path is returned. Targets for step 1, "
                 "then step 2.")
    return case


def case_no_prefix():
    case = Case("no_prefix", 909, use_prefix=0)
    tree = random_tree(case.rng, 12, 5)
    case.add_tree(tree)
    case.add_heads([0, 1], with_prefix=False)
    case.add_targets(max(range(12), key=lambda n: (tree["depths"][n], -n)))
    case.text = ("12 nodes, depth 5, 2 heads with CONFIG.use_prefix = 0 and an empty prefix stream. "
                 "Every output is the tree attention alone, without error flags.")
    return case


def case_empty_prefix():
    case = Case("empty_prefix", 1010)
    tree = random_tree(case.rng, 8, 4)
    case.add_tree(tree)
    for number, changes in ((0, {1: ("empty", None), 3: ("lse", 0xFF800000), 5: ("lse", 0x7F800000)}),
                            (1, {0: ("empty", None), 2: ("lse", 0xFF800000), 4: ("lse", 0x7FC00000),
                                 6: ("both", 0xFF800000)})):
        head = make_head(case.rng, tree)
        case.ingress += model.head_beats(number, head["q"], head["k"], head["v"])
        partials = make_prefix(case.rng, tree, head)
        for node, (what, lse) in changes.items():
            if what in ("empty", "both"):
                partials[node]["empty"] = 1
            if lse is not None:
                partials[node]["lse"] = lse
        case.prefix += prefix_stream(number, partials)
    case.add_targets(max(range(8), key=lambda n: (tree["depths"][n], -n)))
    case.text = ("8 nodes, depth 4, 2 heads. Head 0: node 1 has the empty bit, node 3 an LSE of -inf, node 5 "
                 "an LSE of +inf (node error, tree attention alone). Head 1: node 0 empty, node 2 LSE -inf, "
                 "node 4 a NaN LSE (node error), node 6 empty with LSE -inf. Empty and -inf give the tree "
                 "attention alone without error.")
    return case


def case_close_step():
    case = Case("close_step", 1111)
    tree_a = random_tree(case.rng, 10, 4)
    case.add_tree(tree_a)
    case.add_heads([0, 1])
    case.close_steps = [0]
    tree_b = random_tree(case.rng, 14, 5)
    case.add_tree(tree_b)
    case.add_heads([2, 3])
    case.add_targets(max(range(14), key=lambda n: (tree_b["depths"][n], -n)))
    case.text = ("Step 1 is tree A (10 nodes, depth 4) with heads 0 and 1 and no targets. The bench issues "
                 "close_step after step 1's heads are sent, which lets tree B (14 nodes, depth 5) in once those "
                 "heads have left. Step 2 has heads 2 and 3 and targets.")
    return case


def case_close_no_targets():
    case = Case("close_no_targets", 1414)
    case.add_tree(finish_tree([0, 0, 1, 0], [21, 22, 23, 24]))
    case.add_heads([0])
    case.close_steps = [0]
    case.add_tree(finish_tree([0, 0, 1], [31, 32, 33]))
    case.add_heads([1])
    case.add_targets(2)
    result = case.run()
    assert result.paths == model.path_words(2, 3, 0b111, 0)
    case.text = ("Step 1 is tree A (4 nodes) with head 0 and no targets, closed by close_step once the head has "
                 "left. Step 2 is tree B (3 nodes) with head 1. Its 3 targets accept the path 0-1-2, and the "
                 "bench offers them before tree B is sent, so they must wait for tree B.")
    return case


def case_close_in_targets():
    case = Case("close_in_targets", 1515)
    tree_b = random_tree(case.rng, 11, 4)
    case.add_tree(tree_b)
    case.add_heads([0])
    tree_c = random_tree(case.rng, 7, 3)
    case.add_tree(tree_c)
    case.add_heads([1])
    case.add_targets(max(range(11), key=lambda n: (tree_b["depths"][n], -n)), tree_b)
    case.add_targets(max(range(7), key=lambda n: (tree_c["depths"][n], -n)), tree_c)
    case.text = ("Step 1 is tree B (11 nodes, depth 4) with head 0, step 2 tree C (7 nodes, depth 3, one beat) "
                 "with head 1, each with targets. The bench writes close_step after step 1's first target "
                 "word, which must leave step 1 as it is, so the results are those without the command.")
    return case


def case_close_in_store():
    case = Case("close_in_store", 1616)
    tree_a = random_tree(case.rng, 6, 3)
    case.add_tree(tree_a)
    case.add_heads([0])
    tree_b = random_tree(case.rng, 40, 6)
    case.add_tree(tree_b)
    case.add_heads([1])
    case.add_targets(max(range(6), key=lambda n: (tree_a["depths"][n], -n)), tree_a)
    case.add_targets(max(range(40), key=lambda n: (tree_b["depths"][n], -n)), tree_b)
    case.text = ("Step 1 is tree A (6 nodes, depth 3) with head 0, step 2 tree B (40 nodes, depth 6, five "
                 "beats) with head 1, each with targets. The bench writes close_step while tree B is being "
                 "stored, which must not close step 2.")
    return case


# Tree packets that end early, late or at a wrong beat


def padded_tree_beats(tree, beats, last):
    """The tree's packet, padded with beats without valid descriptors to the given length."""
    packet = model.tree_beats(tree["parents"], tree["depths"], tree["tokens"])
    packet += [model.Beat(0, model.ing_user(model.KIND_TREE, 0, 0, 8 * i), 0) for i in range(len(packet), beats)]
    packet = packet[:beats]
    return [model.Beat(b.data, b.user, int(last and i == beats - 1)) for i, b in enumerate(packet)]


def with_user(beat, kind=None, node=None):
    old_kind, first, head, old_node = model.ing_user_fields(beat.user)
    kind = old_kind if kind is None else kind
    node = old_node if node is None else node
    return model.Beat(beat.data, model.ing_user(kind, first, head, node), beat.last)


def prefix_tree(tree, nodes):
    """The first nodes of a depth-first tree, a tree of its own."""
    return {key: values[:nodes] for key, values in tree.items()}


def invalid_tree_case(case, tree, packet, nodes, text):
    """The tree packet, then one head of the valid node count with its partials and targets."""
    case.ingress += packet
    case.trees.append(prefix_tree(tree, nodes))
    case.add_heads([0])
    case.add_targets(0)
    result = case.run()
    assert result.trees == 1 and result.heads == 1 and result.nodes == nodes
    assert len(result.egress) == 4 * nodes
    for beat in result.egress:
        lse, _, _, node_error, _ = model.egr_user_fields(beat.user)
        assert beat.data == 0 and lse == model.LSE_NEG_INF and node_error
    assert model.egr_user_fields(result.egress[-1].user)[4]
    assert result.paths == model.path_words(0, 0, 0, 1)
    assert result.status & model.STATUS_TREE_ERROR and not result.status & model.STATUS_STRAY_BEAT
    case.text = text
    return case


def case_tree_eight():
    case = Case("tree_eight", 1717)
    tree = random_tree(case.rng, 12, 4)
    return invalid_tree_case(
        case, tree, padded_tree_beats(tree, 8, last=False), 12,
        "A tree packet of eight beats, none with tlast. Beats 0 and 1 carry a tree of 12 nodes, beats 2 to 7 "
        "no valid descriptor. The packet ends after beat 7, the tree is invalid with 12 nodes, and the next "
        "beat opens head 0 of 12 nodes: 48 beats of zero data with LSE -inf and the node error flag, the "
        "head error flag on the last. Its 12 partials are consumed and the 12 targets get the error path.")


def tree_eight_next(name, seed, close):
    """The packet of tree_eight, then a valid tree with a head, as two steps."""
    case = Case(name, seed)
    first = random_tree(case.rng, 12, 4)
    case.ingress += padded_tree_beats(first, 8, last=False)
    case.trees.append(first)
    if close:
        case.close_steps = [0]
    else:
        case.add_targets(0)
    second = random_tree(case.rng, 6, 3)
    case.add_tree(second)
    case.add_heads([0])
    case.add_targets(max(range(6), key=lambda n: (second["depths"][n], -n)))
    result = case.run()
    assert result.trees == 2 and result.heads == 1 and result.nodes == 6
    assert not any(model.egr_user_fields(b.user)[3] for b in result.egress)
    assert result.status & model.STATUS_TREE_VALID and not result.status & model.STATUS_STRAY_BEAT
    assert result.paths[-3] & (1 << 31) == 0
    return case


def case_tree_eight_next():
    case = tree_eight_next("tree_eight_next", 1818, close=False)
    case.text = ("The tree packet of eight beats without tlast (12 nodes in beats 0 and 1, invalid), whose "
                 "12 targets get the error path, then a valid tree of 6 nodes in one beat with head 0 and "
                 "its targets. The second packet must be taken as a tree and the head must run on it.")
    return case


def case_tree_eight_close():
    case = tree_eight_next("tree_eight_close", 1919, close=True)
    case.text = "As tree_eight_next, but the first step gets no targets and is closed by close_step."
    return case


def case_tree_first_ends():
    case = Case("tree_first_ends", 2020)
    tree = random_tree(case.rng, 40, 6)
    return invalid_tree_case(
        case, tree, padded_tree_beats(tree, 4, last=False), 32,
        "The first four beats of a 40-node tree packet, the fourth without tlast, then head 0. The head's "
        "first beat ends the tree packet, which is invalid with 32 nodes, and opens the head, which has "
        "96 beats and gives 128 error beats.")


def case_tree_node_index():
    case = Case("tree_node_index", 2121)
    tree = random_tree(case.rng, 30, 5)
    packet = padded_tree_beats(tree, 4, last=True)
    packet[1] = with_user(packet[1], node=11)
    return invalid_tree_case(
        case, tree, packet, 30,
        "A 30-node tree in four beats whose beat 1 carries node index 11 instead of 8. The beat stays in "
        "the packet, which ends at tlast on beat 3: the tree is invalid with 30 nodes, and head 0 of 30 "
        "nodes gives 120 error beats.")


def case_tree_kind():
    case = Case("tree_kind", 2222)
    tree = random_tree(case.rng, 30, 5)
    packet = padded_tree_beats(tree, 4, last=True)
    packet[2] = with_user(packet[2], kind=model.KIND_K)
    return invalid_tree_case(
        case, tree, packet, 30,
        "A 30-node tree in four beats whose beat 2 has kind K. The beat stays in the packet: the tree is "
        "invalid with 30 nodes, and head 0 of 30 nodes gives 120 error beats.")


def case_tree_first_index():
    case = Case("tree_first_index", 2323)
    tree = random_tree(case.rng, 20, 4)
    packet = padded_tree_beats(tree, 3, last=True)
    packet[0] = with_user(packet[0], node=8)
    return invalid_tree_case(
        case, tree, packet, 20,
        "A 20-node tree in three beats whose first beat carries node index 8 instead of 0. The packet "
        "ends at tlast on beat 2: the tree is invalid with 20 nodes, and head 0 of 20 nodes gives 80 "
        "error beats.")


# Extreme magnitudes

EXTREME_LSES = [0x4E000000, 0xCE000000, 0x4DFFFFFF, 0xCDFFFFFF, fp32_bits(1e9), fp32_bits(-1e9),
                fp32_bits(1e12), fp32_bits(-1e12), 0x7F7FFFFF, 0xFF7FFFFF, 0x00000001, 0x80000000,
                fp32_bits(1e-30), fp32_bits(-0.2)]

# Exponent ranges of the Q and the K elements and the share of rows with aligned signs, a head each
EXTREME_REGIMES = [(-12, -7, -12, -7, 0.5), (-10, -2, -6, -5, 0.5), (-4, 4, -1, 0, 0.5),
                   (0, 8, 2, 3, 0.5), (2, 10, 4, 5, 0.7), (4, 12, 6, 7, 0.9), (6, 12, 8, 10, 0.9),
                   (8, 12, 8, 12, 1.0), (-11, 10, -11, 10, 0.5), (-11, 10, -11, 10, 0.5)]


def scaled_row(rng, exponent, density, signs):
    codes = []
    for dim in range(model.DIMS):
        if rng.random() < density:
            codes.append(e4m3_code(signs[dim] * abs(rng.gauss(0.0, 1.0)) * 2.0 ** exponent))
        else:
            codes.append(0)
    return codes


def extreme_head(rng, tree, regime):
    """Rows whose scores range from single grid steps to the largest sums, with aligned signs in some."""
    count = len(tree["depths"])
    q_low, q_high, k_low, k_high, aligned = regime
    ranges = {"q": (q_low, q_high), "k": (k_low, k_high)}
    common = [rng.choice((-1, 1)) for _ in range(model.DIMS)]
    head = {"q": [], "k": [], "v": []}
    for _ in range(count):
        for name in ("q", "k"):
            if rng.random() < aligned:
                sign = rng.choice((-1, 1))
                signs = [sign * c for c in common]
            else:
                signs = [rng.choice((-1, 1)) for _ in range(model.DIMS)]
            density = rng.choice((1, 2, 4, 16, 64, 128, 128, 128)) / model.DIMS
            head[name].append(scaled_row(rng, rng.uniform(*ranges[name]), density, signs))
        head["v"].append(row(rng, 1.0, 2.0 ** rng.randrange(-6, 8)))
    return head


def extreme_prefix(rng, tree, head):
    partials = make_prefix(rng, tree, head)
    for partial in partials:
        if rng.random() < 0.4:
            partial["lse"] = rng.choice(EXTREME_LSES)
    return partials


# Sums of one to sixteen grid steps for the grid head, in units of 2^-18
GRID_TOTALS = [1, -2, 2, 3, -3, -4, 5, 7, -5, -8, 8, 15, -9, -16]


def grid_head(rng, tree):
    """Every K row is 2^-9 in each dim and each Q row holds a few codes of +-2^-9, so all
    scores of a node equal its Q row's sum, a few grid steps, on every node place."""
    count = len(tree["depths"])
    head = {"q": [], "k": [[0x01] * model.DIMS for _ in range(count)], "v": []}
    for n in range(count):
        total = GRID_TOTALS[(n // QN) % len(GRID_TOTALS)]
        codes = [0x01 if total > 0 else 0x81] * abs(total) + [0] * (model.DIMS - abs(total))
        rng.shuffle(codes)
        head["q"].append(codes)
        head["v"].append(row(rng, 1.0))
    return head


def exact_scores(tree, head, n):
    q = [arith.e4m3_mag9(c) for c in head["q"][n]]
    sums = []
    for key in ancestors(tree, n):
        k = [arith.e4m3_mag9(c) for c in head["k"][key]]
        sums.append(sum(a * b for a, b in zip(q, k)))
    return sums


def magnitude_bits(total):
    """Bits of a nonzero sum below its sign, so -2^k counts k bits, as 2^k - 1 does."""
    return (total if total > 0 else ~total).bit_length()


def extreme_reach(tree, heads, partials):
    """By node place: magnitude bits of the scores that reach a result, those of the maxima of
    nodes without a prefix term, where one grid step shows in the output LSE, and the far scores.

    A far score lies 16 or more below its maximum with a whole distance of 0 to 8 modulo 16, so a
    probability unit that looked only at the low bits of the distance would give it a nonzero code.
    """
    reach = [set() for _ in range(QN)]
    bare = [set() for _ in range(QN)]
    far = [0] * QN
    for head, head_partials in zip(heads, partials):
        for n in range(len(tree["depths"])):
            sums = exact_scores(tree, head, n)
            fixed = [arith.fp32_to_fix18_exact(arith.score_fp32(s)) for s in sums]
            top = max(fixed)
            for total, value in zip(sums, fixed):
                distance = top - value
                if total in (0, -1):
                    continue
                if distance < 10 * arith.ONE:
                    reach[n % QN].add(magnitude_bits(total))
                if distance == 0 and head_partials[n]["empty"]:
                    bare[n % QN].add(magnitude_bits(total))
                if distance >= 16 * arith.ONE and (distance >> arith.FRAC) % 16 < 9:
                    far[n % QN] += 1
    return reach, bare, far


def case_extremes():
    case = Case("extremes", 1313)
    tree = random_tree(case.rng, 64, 12)
    case.add_tree(tree)
    heads = []
    partials = []
    for regime in EXTREME_REGIMES:
        heads.append(extreme_head(case.rng, tree, regime))
        partials.append(extreme_prefix(case.rng, tree, heads[-1]))

    # The grid head has no prefix terms, so that one grid step of a maximum shows in the LSE.
    heads.append(grid_head(case.rng, tree))
    partials.append([{"node": n, "lse": 0, "values": [0] * model.DIMS, "empty": 1} for n in range(64)])

    for number, (head, head_partials) in enumerate(zip(heads, partials)):
        case.ingress += model.head_beats(number, head["q"], head["k"], head["v"])
        case.prefix += prefix_stream(number, head_partials)
    reach, bare, far = extreme_reach(tree, heads, partials)
    for place in range(QN):
        missed = set(range(1, 44)) - reach[place]
        assert not missed, f"scores of place {place} reach no result with magnitude bits {sorted(missed)}"
        missed = set(range(1, 5)) - bare[place]
        assert not missed, f"no maximum of place {place} without a prefix term has magnitude bits {sorted(missed)}"
        assert far[place] >= 32, f"only {far[place]} far scores on place {place}"
    case.add_targets(max(range(64), key=lambda n: (tree["depths"][n], -n)))
    case.text = ("64 nodes, random tree of depth 12, 11 heads. In heads 0 to 9 the Q and K elements range "
                 "from subnormal codes to 480, sparse and dense, with signs aligned in some rows, so the scores "
                 "run from single grid steps to the largest sums. On every node place the scores that reach a "
                 "result have every magnitude from 2^-18 to 2^24, and many scores lie 16 or more below their "
                 "node's maximum. About 40% of their prefix partials carry an extreme LSE: +-2^29 (the "
                 "saturation edge), the code just below it, +-1e9, +-1e12, +-FP32 max, the smallest "
                 "subnormal, -0, 1e-30 and -0.2. In head 10 all scores of a node are equal, 1 to 16 grid "
                 "steps of either sign, and every partial is empty, so the output LSE shows each step.")
    return case


STREAM_CASES = [case_small, case_worst_d8, case_random_d8, case_deep, case_dup_siblings, case_malformed,
                case_invalid_tree, case_early_tree, case_no_prefix, case_empty_prefix, case_close_step,
                case_extremes, case_close_no_targets, case_close_in_targets, case_close_in_store, case_tree_eight,
                case_tree_eight_next, case_tree_eight_close, case_tree_first_ends, case_tree_node_index,
                case_tree_kind, case_tree_first_index]


# Files


def write_items(path, values, digits):
    path.write_text("".join(f"{v:0{digits}x}\n" for v in values))


def ing_item(beat):
    return (beat.last << 1041) | (beat.user << 1024) | beat.data


def egr_item(beat):
    return (beat.last << 560) | (beat.user << 512) | beat.data


def write_case(case):
    result = case.run()
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_items(folder / "ing.hex", [ing_item(b) for b in case.ingress], 261)
    write_items(folder / "pfx.hex", [egr_item(b) for b in case.prefix], 141)
    write_items(folder / "egr.hex", [egr_item(b) for b in result.egress], 141)
    write_items(folder / "tgt.hex", case.targets, 8)
    write_items(folder / "acc.hex", result.paths, 8)
    counts = [len(case.ingress), len(case.prefix), len(result.egress), len(case.targets), len(result.paths)]
    write_items(folder / "count.hex", counts, 8)
    write_items(folder / "cfg.hex", [case.use_prefix, int(bool(case.close_steps))], 8)
    status = [result.status, result.heads, result.nodes, result.pfx_dropped, result.trees]
    write_items(folder / "status.hex", status, 8)
    (folder / "case.txt").write_text(GENERATED + case.text + "\n")
    return counts, status


# Tile vectors


def tile_slice(codes):
    return sum((c & 0xFF) << (8 * j) for j, c in enumerate(codes))


def tile_vectors(seed=1212):
    rng = random.Random(seed)
    q_slots = {}
    q_items = []

    def write_q(bank, node, codes):
        q_slots[(bank, node)] = codes
        q_items.append((bank << 66) | (node << 64) | tile_slice(codes))

    # query slices, with edge codes in bank 1
    for node in range(QN):
        write_q(0, node, [e4m3_code(rng.gauss(0, Q_SIGMA) * Q_SCALE) for _ in range(8)])
    write_q(1, 0, [0x7F] * 8)
    write_q(1, 1, [0x7F, 0xFF] * 4)
    write_q(1, 2, [0x01, 0x81, 0x02, 0x07, 0x87, 0x08, 0x88, 0x0F])
    write_q(1, 3, [0x00, 0x80, 0x00, 0x38, 0x80, 0xB8, 0x00, 0x80])

    # slot (0, 3) is written twice, and the second value must stand
    write_q(0, 3, [0x55] * 8)
    write_q(0, 3, [e4m3_code(rng.gauss(0, Q_SIGMA) * Q_SCALE) for _ in range(8)])

    # score partials
    k_edges = [[0x7F] * 8, [0xFF] * 8, [0x00] * 8, [0x80] * 8, [0x01, 0x02, 0x03, 0x04, 0x85, 0x86, 0x87, 0x07]]
    edge_slots = {5 + 7 * i + b: edge for i, edge in enumerate(k_edges) for b in (0, 1)}
    qk_items = []
    qk_expected = []
    for index in range(48):
        bank = index & 1
        k = edge_slots.get(index) or [e4m3_code(rng.gauss(0, 1.0)) for _ in range(8)]
        qk_items.append((bank << 64) | tile_slice(k))
        word = 0
        for node in range(QN):
            total = sum(arith.e4m3_product(a, b) for a, b in zip(q_slots[(bank, node)], k))
            assert -(1 << 39) <= total < (1 << 39)
            word |= (total & ((1 << 40) - 1)) << (40 * node)
        qk_expected.append(word)

    # probability times value
    acc = {(b, n): [0] * 8 for b in range(2) for n in range(QN)}
    pv_items = []

    def pv(bank, first, v, probs):
        pv_items.append((bank << 97) | (first << 96) | (tile_slice(v) << 32) | tile_slice(probs))
        for node in range(QN):
            for d in range(8):
                product = arith.e4m3_product(probs[node], v[d])
                acc[(bank, node)][d] = product if first else acc[(bank, node)][d] + product

    def softmax_codes(keys):
        scores = [[rng.gauss(0, 2.5) for _ in range(keys)] for _ in range(QN)]
        codes = []
        for node_scores in scores:
            top = max(node_scores)
            codes.append([arith.prob_code(round((s - top) * arith.ONE)) for s in node_scores])
        return codes

    short = softmax_codes(4)
    for key in range(4):
        pv(1, int(key == 0), [e4m3_code(rng.gauss(0, 1.0)) for _ in range(8)], [short[n][key] for n in range(QN)])
    # Node 3 of bank 0 takes only the last key, whose V slice spans the E4M3 range, so that
    # each of its dims holds one exact product of a different size for the rounding merges.
    real = softmax_codes(12)
    for key in range(12):
        real[3][key] = 0x08 if key == 11 else 0x00
    spread_v = [0x01, 0x83, 0x0D, 0x9A, 0x2F, 0xC4, 0x5B, 0xFE]
    extreme_v = [0x7F, 0x7F, 0xFF, 0xFF, 0x7F, 0xFF, 0x7F, 0xFF]
    for key in range(64):
        if key < 12:
            v = [e4m3_code(rng.gauss(0, 1.0)) for _ in range(8)]
            pv(0, int(key == 0), spread_v if key == 11 else v, [real[n][key] for n in range(QN)])
        pv(1, int(key == 0), extreme_v, [0x38, 0x37, 0x01 + key % 7, 0x00])
    for values in acc.values():
        assert all(-(1 << 33) <= a < (1 << 33) for a in values)

    # merges
    mrg_items = []
    mrg_expected = []

    def merge(bank, node, w_acc, w_pfx, pfx):
        mrg_items.append((bank << 176) | (node << 174) | (arith.pack_weight(w_acc) << 151)
                         | (arith.pack_weight(w_pfx) << 128) | sum(p << (16 * j) for j, p in enumerate(pfx)))
        out = [arith.merge_output(acc[(bank, node)][j], w_acc, pfx[j], w_pfx) for j in range(8)]
        mrg_expected.append(sum(o << (16 * j) for j, o in enumerate(out)))

    def weight(low, high):
        return arith.exp2_weight(-rng.randrange(low * arith.ONE, high * arith.ONE + 1))

    def pfx_slice():
        return [bf16_code(rng.gauss(0, PFX_SIGMA)) for _ in range(8)]

    for bank in range(2):
        for node in range(QN):
            for _ in range(3):
                merge(bank, node, weight(0, 4), weight(0, 4), pfx_slice())
            merge(bank, node, weight(0, 1), (0, 0), pfx_slice())
            merge(bank, node, (0, 0), weight(0, 1), pfx_slice())
    merge(0, 0, (0x8000, 0), (0x8000, 0), [0x7F80, 0xFF80, 0x7FFF, 0x0001, 0x8001, 0x8000, 0x0000, 0x007F])
    merge(1, 0, (0xFFFF, 0), (0xFFFF, 0), [0x7F7F, 0xFF7F, 0x0080, 0x8080, 0x3F80, 0xBF80, 0x0000, 0x8000])
    merge(1, 1, (0xC000, 100), (0x8000, 1), [0xFF7F] * 8)
    merge(0, 1, (0x8000, 127), (0x9000, 127), pfx_slice())
    merge(0, 2, (0xFFFF, 120), (0x8000, 126), [0x0001, 0x0002, 0x8003, 0x007F, 0x0080, 0x8100, 0x4000, 0xC000])
    merge(1, 2, (0x8001, 0), (0, 0), [0x7F80] * 8)
    merge(1, 3, (0x8000, 0), (0x8000, 0), [0x7F80, 0xFF80, 0x0001, 0x8001] * 2)
    merge(0, 3, (0, 0), (0, 0), [0x7F80] * 8)
    merge(1, 0, (0x8000, 40), (0x8000, 20), pfx_slice())
    merge(1, 1, (0xA000, 3), (0, 0), pfx_slice())

    # Rounding merges. The prefix term is set against each dim's accumulator term so that
    # the exact sum has a chosen shape, at sizes of the accumulator from one product of
    # 2^-15 up to 64 products of 480, and at several weight exponents.
    def floor_log2(value):
        exp = value.numerator.bit_length() - value.denominator.bit_length()
        return exp - 1 if Fraction(2) ** exp > value else exp

    def exact_bf16(value):
        return arith.bf16_value(arith.bf16_from_fraction(value)) == value

    def prefix_term(term, shape, size):
        if term == 0:
            return Fraction(0)
        if not exact_bf16(term):
            return -arith.bf16_value(arith.bf16_from_fraction(term))
        sign = 1 if term > 0 else -1
        top = floor_log2(abs(term))
        half = Fraction(2) ** (top - 8)
        if shape == "tie":
            return sign * size * half
        if shape == "sticky":
            return sign * (half + half / 2 ** size)
        if shape == "above":
            return sign * Fraction(2) ** (top + size)
        step = Fraction(2) ** (top + 1 - size)
        return -int(term / step) * step

    shapes = ([("tie", 1), ("tie", -1)] + [("sticky", d) for d in (1, 2, 4, 7)]
              + [("above", k) for k in (1, 2, 3, 5, 6, 7, 8, 9)] + [("cancel", k) for k in (1, 2, 3, 4, 8)])
    for bank, node in [(0, 3), (1, 0), (1, 1), (1, 2), (0, 1)]:
        for index, (shape, size) in enumerate(shapes):
            w_acc = ((0x8000, 0xC000, 0xA000, 0x9000, 0x8800)[index % 5], (0, 6, 33)[index % 3])
            # an M of 0x8000 + m adds a sticky bit about 15 - log2(m) places under the tie
            extra = (0, 1, 0x10, 0x100)[index % 4] if shape == "tie" else 0
            w_pfx = (0x8000 + extra, w_acc[1])
            terms = [Fraction(acc[(bank, node)][j], arith.ONE) * arith.weight_value(w_acc) for j in range(8)]
            pfx = [arith.bf16_from_fraction(prefix_term(t, shape, size) / arith.weight_value((0x8000, w_acc[1])))
                   for t in terms]
            merge(bank, node, w_acc, w_pfx, pfx)
        # the largest equal weights, the prefix cancelling the accumulator to BF16 precision
        merge(bank, node, (0xFFFF, 0), (0xFFFF, 0),
              [arith.bf16_from_fraction(-Fraction(a, arith.ONE)) for a in acc[(bank, node)]])

    # prefix terms alone, at every exponent of the result from subnormal to overflow
    for first in range(0, 264, 8):
        targets = range(first, first + 8)
        # products below 2, so that each result keeps the exponent it aims at
        w_pfx = (0x8000 | (rng.randrange(16) << 9) | 0x80, min(127, max(0, 255 - max(targets))))
        pfx = []
        for j, target in enumerate(targets):
            exp = min(255, target + w_pfx[1])
            pfx.append((rng.randrange(2) << 15) | (exp << 7) | (rng.randrange(64) if j % 2 else 0))
        merge(1, 3, (0x8000, 0) if first % 16 else (0, 0), w_pfx, pfx)

    folder = CASES / "tile"
    folder.mkdir(parents=True, exist_ok=True)
    write_items(folder / "q.hex", q_items, 17)
    write_items(folder / "qk.hex", qk_items, 17)
    write_items(folder / "qk_exp.hex", qk_expected, 40)
    write_items(folder / "pv.hex", pv_items, 25)
    write_items(folder / "mrg.hex", mrg_items, 45)
    write_items(folder / "mrg_exp.hex", mrg_expected, 32)
    counts = [len(q_items), len(qk_items), len(pv_items), len(mrg_items)]
    write_items(folder / "count.hex", counts, 8)
    (folder / "case.txt").write_text(
        GENERATED + "Tile vectors: Q slices for both banks (bank 1 holds max codes, subnormals and zeros), 48 QK slots "
        "with edge K slices, PV sequences with restarts in both banks (bank 1 ends with 64 accumulations of "
        "the largest products), and merges with random, zero, maximal and very small weights and BF16 prefix "
        "codes of exponent 255, subnormals and negative zero. The rounding merges set the prefix term against "
        "the accumulator term for ties, ties with one sticky bit, carries above it and cancellation, and the "
        "last merges give results at every BF16 exponent.\n")
    return counts


def main(names=None):
    for builder in STREAM_CASES:
        if names and builder.__name__[5:] not in names:
            continue
        case = builder()
        counts, status = write_case(case)
        print(f"{case.name:13s} items {counts} status {status[0]:#06x} heads {status[1]} nodes {status[2]} "
              f"dropped {status[3]} trees {status[4]}")
    if not names or "tile" in names:
        print("tile          items", tile_vectors())


if __name__ == "__main__":
    main(sys.argv[1:])
