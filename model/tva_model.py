"""Stream-level reference model of Lacombe-TVA, bit-exact at the ports."""

from dataclasses import dataclass, field

import tva_arith as arith

DIMS = 128
MAX_NODES = 64
LSE_NEG_INF = 0xFF800000

KIND_TREE = 0
KIND_Q = 1
KIND_K = 2
KIND_V = 3

STATUS_TREE_LOADED = 1 << 0
STATUS_TREE_VALID = 1 << 1
STATUS_PATH_RETURNED = 1 << 2
STATUS_TREE_ERROR = 1 << 8
STATUS_HEAD_ERROR = 1 << 9
STATUS_PFX_DROP = 1 << 10
STATUS_TARGET_ERROR = 1 << 11
STATUS_STRAY_BEAT = 1 << 12


class StreamStall(Exception):
    """The given streams leave a port waiting forever, so no finite result exists."""


@dataclass(frozen=True)
class Beat:
    data: int
    user: int
    last: int


# Ingress fields


def ing_user(kind, first, head, node):
    return (kind & 3) | ((first & 1) << 2) | ((head & 0xFF) << 3) | ((node & 0x3F) << 11)


def ing_user_fields(user):
    return (user & 3, (user >> 2) & 1, (user >> 3) & 0xFF, (user >> 11) & 0x3F)


def pack_row(codes):
    assert len(codes) == DIMS
    data = 0
    for dim, code in enumerate(codes):
        data |= (code & 0xFF) << (8 * dim)
    return data


def unpack_row(data):
    return [(data >> (8 * dim)) & 0xFF for dim in range(DIMS)]


def pack_descriptor(parent, depth, token, valid=1):
    return (parent & 0x3F) | ((depth & 0x7F) << 6) | ((token & 0x3FFFF) << 13) | ((valid & 1) << 31)


def unpack_descriptor(word):
    return (word & 0x3F, (word >> 6) & 0x7F, (word >> 13) & 0x3FFFF, (word >> 31) & 1)


def tree_beats(parents, depths, tokens, head=0):
    """Tree packet for nodes 0..N-1, eight descriptors a beat in lane 1."""
    count = len(depths)
    beat_count = max(1, (count + 7) // 8)
    beats = []
    for index in range(beat_count):
        data = 0
        for slot in range(8):
            node = 8 * index + slot
            if node < count:
                word = pack_descriptor(parents[node], depths[node], tokens[node])
                data |= word << (256 + 32 * slot)
        user = ing_user(KIND_TREE, index == 0, head, 8 * index)
        beats.append(Beat(data, user, int(index == beat_count - 1)))
    return beats


def head_beats(head, q_rows, k_rows, v_rows):
    beats = []
    count = len(q_rows)
    for node in range(count):
        for kind, rows in ((KIND_Q, q_rows), (KIND_K, k_rows), (KIND_V, v_rows)):
            first = node == 0 and kind == KIND_Q
            last = node == count - 1 and kind == KIND_V
            beats.append(Beat(pack_row(rows[node]), ing_user(kind, first, head, node), int(last)))
    return beats


# Egress and prefix lane order
# Beat b, lane m carries dims 32m+8b..32m+8b+7, dim 32m+8b+j at bits [128m+16j+15:128m+16j].


def lane_position(dim):
    """(beat, lane, low bit in tdata) of one dim."""
    lane, rest = divmod(dim, 32)
    beat, slot = divmod(rest, 8)
    return beat, lane, 128 * lane + 16 * slot


def pack_lanes(values):
    """128 16-bit codes to the four 512-bit beats of one node."""
    assert len(values) == DIMS
    beats = [0, 0, 0, 0]
    for dim, value in enumerate(values):
        beat, _, low = lane_position(dim)
        beats[beat] |= (value & 0xFFFF) << low
    return beats


def unpack_lanes(beats):
    values = []
    for dim in range(DIMS):
        beat, _, low = lane_position(dim)
        values.append((beats[beat] >> low) & 0xFFFF)
    return values


def egr_user(lse, head, node, node_error, head_error):
    return (lse & 0xFFFFFFFF) | ((head & 0xFF) << 32) | ((node & 0x3F) << 40) | ((node_error & 1) << 46) | ((head_error & 1) << 47)


def egr_user_fields(user):
    return (user & 0xFFFFFFFF, (user >> 32) & 0xFF, (user >> 40) & 0x3F, (user >> 46) & 1, (user >> 47) & 1)


def pfx_user(lse, head, node, empty):
    return (lse & 0xFFFFFFFF) | ((head & 0xFF) << 32) | ((node & 0x3F) << 40) | ((empty & 1) << 46)


def pfx_user_fields(user):
    return (user & 0xFFFFFFFF, (user >> 32) & 0xFF, (user >> 40) & 0x3F, (user >> 46) & 1)


def prefix_beats(head, node, lse, values, empty=0, last=0):
    """The four beats of one node's prefix partial; last marks the head's final node."""
    user = pfx_user(lse, head, node, empty)
    data = pack_lanes(values)
    return [Beat(data[b], user, int(last and b == 3)) for b in range(4)]


def target_word(node, token, last):
    return (token & 0x3FFFF) | ((node & 0x3F) << 24) | ((last & 1) << 31)


# Tree


@dataclass
class Tree:
    nodes: int
    valid: bool
    parents: list
    depths: list
    tokens: list
    ancestors: list


def build_tree(descriptors, beats_in_order=True):
    """Checks a list of descriptor words (slot order) and builds the stored tree."""
    fields = [unpack_descriptor(word) for word in descriptors]
    valid_nodes = [n for n, f in enumerate(fields) if f[3]]
    count = min(max(len(valid_nodes), 1), MAX_NODES)
    ok = beats_in_order and 1 <= len(valid_nodes) <= MAX_NODES
    ok = ok and valid_nodes == list(range(len(valid_nodes)))

    parents = [0] * count
    depths = [0] * count
    tokens = [0] * count
    ancestors = [0] * count
    for n in range(count):
        if n < len(fields):
            parents[n], depths[n], tokens[n], _ = fields[n]
    if ok:
        ok = depths[0] == 1
        ancestors[0] = 1
        for n in range(1, count):
            parent = parents[n]
            if parent >= n or depths[n] != depths[parent] + 1:
                ok = False
                break
            ancestors[n] = ancestors[parent] | (1 << n)
    if not ok:
        ancestors = [0] * count
    return Tree(count, ok, parents, depths, tokens, ancestors)


def accept_path(tree, targets):
    """One pass in node order; deepest accepted node, lowest index on a tie."""
    accepted = [False] * tree.nodes
    accepted[0] = True
    best = 0
    for n in range(1, tree.nodes):
        parent = tree.parents[n]
        accepted[n] = accepted[parent] and tree.tokens[n] == targets[parent]
        if accepted[n] and tree.depths[n] > tree.depths[best]:
            best = n
    return best, tree.depths[best], tree.ancestors[best]


def path_words(node, length, bitmap, error):
    return [(node & 0x3F) | ((length & 0x7F) << 8) | ((error & 1) << 31), bitmap & 0xFFFFFFFF, (bitmap >> 32) & 0xFFFFFFFF]


# Attention of one node


@dataclass
class NodeAttention:
    keys: list
    scores: list
    m_fix: int
    probs: list
    l9: int
    acc: list


def node_attention(tree, q_rows, k_rows, v_rows, node):
    keys = [k for k in range(tree.nodes) if (tree.ancestors[node] >> k) & 1]
    q_mag = [arith.e4m3_mag9(c) for c in q_rows[node]]
    scores = []
    for key in keys:
        total = sum(qm * arith.e4m3_mag9(c) for qm, c in zip(q_mag, k_rows[key]))
        scores.append(arith.score_fp32(total))
    fixed = [arith.fp32_to_fix18_exact(s) for s in scores]
    m_fix = max(fixed)
    probs = [arith.prob_code(s - m_fix) for s in fixed]
    p_mag = [arith.e4m3_mag9(p) for p in probs]
    acc = [0] * DIMS
    for pm, key in zip(p_mag, keys):
        if pm:
            row = v_rows[key]
            for dim in range(DIMS):
                acc[dim] += pm * arith.e4m3_mag9(row[dim])
    return NodeAttention(keys, scores, m_fix, probs, sum(p_mag), acc)


def merge_node(attention, pfx_lse, pfx_values, pfx_empty):
    """Output codes, output LSE and the bad-prefix flag of one node."""
    w_acc, w_pfx, lse, bad = arith.merge_weights(attention.m_fix, attention.l9, pfx_lse, pfx_empty)
    if pfx_values is None:
        pfx_values = [0] * DIMS
    out = [arith.merge_output(a, w_acc, p, w_pfx) for a, p in zip(attention.acc, pfx_values)]
    return out, lse, bad


# Stream model


@dataclass
class Head:
    number: int
    step: int
    tree: Tree
    use_prefix: int
    complete: int = 0
    malformed: bool = False
    q_rows: dict = field(default_factory=dict)
    k_rows: dict = field(default_factory=dict)
    v_rows: dict = field(default_factory=dict)
    prefix: list = field(default_factory=list)


@dataclass
class NodeResult:
    values: list
    lse: int
    error: bool
    attention: object = None
    prefix: object = None


@dataclass
class HeadResult:
    number: int
    step: int
    nodes: list
    error: bool


@dataclass
class Result:
    egress: list
    paths: list
    status: int
    heads: int
    nodes: int
    pfx_dropped: int
    trees: int
    head_results: list
    head_inputs: list


class Unit:
    """The unit between reset and the end of the given streams, in transaction order."""

    def __init__(self, use_prefix=1):
        self.use_prefix = use_prefix & 1
        self.sticky = 0
        self.trees = []
        self.heads = []
        self.pfx_dropped = 0

    # Ingress parser

    def _stray(self):
        self.sticky |= STATUS_STRAY_BEAT

    def parse_ingress(self, beats):
        index = 0
        while index < len(beats):
            kind, first, _, _ = ing_user_fields(beats[index].user)
            if not first:
                self._stray()
                index += 1
            elif kind == KIND_TREE:
                index = self._tree_packet(beats, index)
            elif not self.trees:
                self._stray()
                index += 1
            else:
                index = self._head_packet(beats, index)

    def _tree_packet(self, beats, index):
        descriptors = []
        in_order = True
        count = 0
        while True:
            if index >= len(beats):
                raise StreamStall("tree packet without tlast at the end of the ingress")
            beat = beats[index]
            kind, first, _, node = ing_user_fields(beat.user)
            if count > 0 and first:
                in_order = False
                break
            if kind != KIND_TREE or node != (8 * count) & 0x3F:
                in_order = False
            descriptors += [(beat.data >> (256 + 32 * slot)) & 0xFFFFFFFF for slot in range(8)]
            count += 1
            index += 1
            if beat.last:
                break
            # an eighth beat without tlast ends the packet
            if count == 8:
                in_order = False
                break
        tree = build_tree(descriptors, in_order)
        if not tree.valid:
            self.sticky |= STATUS_TREE_ERROR
        self.trees.append(tree)
        return index

    def _head_packet(self, beats, index):
        tree = self.trees[-1]
        number = ing_user_fields(beats[index].user)[2]
        head = Head(number, len(self.trees) - 1, tree, self.use_prefix)
        total = 3 * tree.nodes
        expected = 0
        while True:
            if index >= len(beats):
                raise StreamStall(f"head {number} still open at the end of the ingress")
            beat = beats[index]
            kind, first, beat_head, node = ing_user_fields(beat.user)
            if expected > 0 and first:
                head.malformed = True
                break
            want_kind = KIND_Q + expected % 3
            want_node = expected // 3
            if kind != want_kind or node != want_node or beat_head != number:
                head.malformed = True
                self._stray()
                index += 1
                break
            rows = {KIND_Q: head.q_rows, KIND_K: head.k_rows, KIND_V: head.v_rows}[kind]
            rows[node] = unpack_row(beat.data)
            if kind == KIND_V:
                head.complete = node + 1
            index += 1
            expected += 1
            if expected == total:
                if not beat.last:
                    head.malformed = True
                break
            if beat.last:
                head.malformed = True
                break
        if head.malformed:
            self.sticky |= STATUS_HEAD_ERROR
        self.heads.append(head)
        return index

    # Prefix pairing

    def pair_prefix(self, beats):
        if len(beats) % 4:
            raise ValueError("prefix stream is not a whole number of partials")
        partials = []
        for start in range(0, len(beats), 4):
            group = beats[start:start + 4]
            if any(b.user != group[0].user for b in group):
                raise ValueError(f"prefix partial at beat {start} has mixed user fields")
            lse, head, node, empty = pfx_user_fields(group[0].user)
            partials.append((head, node, lse, empty, unpack_lanes([b.data for b in group])))

        order = [h for h in self.heads if h.use_prefix]
        position = 0
        expected_node = 0
        for head_number, node, lse, empty, values in partials:
            while True:
                if position >= len(order):
                    raise StreamStall(f"prefix partial of head {head_number} node {node} has no head to pair with")
                head = order[position]
                distance = (head_number - head.number) & 0xFF
                distance = distance - 256 if distance >= 128 else distance
                if distance < 0 or (distance == 0 and node < expected_node):
                    self.pfx_dropped += 1
                    self.sticky |= STATUS_PFX_DROP
                    break
                if distance == 0 and node == expected_node:
                    head.prefix.append(('taken', lse, empty, values))
                    position, expected_node = self._next_pair(order, position, expected_node)
                    break
                if distance == 0:
                    head.prefix.append(('missing',))
                    self.sticky |= STATUS_PFX_DROP
                    position, expected_node = self._next_pair(order, position, expected_node)
                    continue
                while len(head.prefix) < head.tree.nodes:
                    head.prefix.append(('missing',))
                self.sticky |= STATUS_PFX_DROP
                position, expected_node = position + 1, 0
        if position < len(order):
            head = order[position]
            raise StreamStall(f"head {head.number} waits for the prefix partial of node {expected_node}")

    @staticmethod
    def _next_pair(order, position, node):
        if node + 1 >= order[position].tree.nodes:
            return position + 1, 0
        return position, node + 1

    # Results

    def head_result(self, head):
        tree = head.tree
        nodes = []
        for n in range(tree.nodes):
            if not tree.valid or n >= head.complete:
                nodes.append(NodeResult([0] * DIMS, LSE_NEG_INF, True))
                continue
            attention = node_attention(tree, head.q_rows, head.k_rows, head.v_rows, n)
            entry = head.prefix[n] if head.use_prefix else ('none',)
            if entry[0] == 'taken':
                _, lse, empty, values = entry
                out, out_lse, bad = merge_node(attention, lse, values, empty)
                error = bad
            else:
                out, out_lse, _ = merge_node(attention, 0, None, True)
                error = entry[0] == 'missing'
            nodes.append(NodeResult(out, out_lse, error, attention, entry))
        error = head.malformed or not tree.valid or any(r.error for r in nodes)
        return HeadResult(head.number, head.step, nodes, error)

    def egress_beats(self, result):
        beats = []
        count = len(result.nodes)
        for n, node in enumerate(result.nodes):
            data = pack_lanes(node.values)
            for b in range(4):
                last = n == count - 1 and b == 3
                user = egr_user(node.lse, result.number, n, node.error, result.error and last)
                beats.append(Beat(data[b], user, int(last)))
        return beats

    def answer_targets(self, words, close_steps):
        paths = []
        position = 0
        returned = False
        for step, tree in enumerate(self.trees):
            final = step == len(self.trees) - 1
            returned = False
            if step in close_steps:
                continue
            taken = []
            while position < len(words):
                taken.append(words[position])
                position += 1
                if taken[-1] >> 31:
                    break
            if not taken:
                if final:
                    break
                raise StreamStall(f"step {step} is neither answered nor closed, so tree {step + 1} waits")
            if not taken[-1] >> 31:
                raise StreamStall(f"targets of step {step} end without the last bit")
            in_order = len(taken) == tree.nodes and all(((w >> 24) & 0x3F) == n for n, w in enumerate(taken))
            if tree.valid and in_order:
                node, length, bitmap = accept_path(tree, [w & 0x3FFFF for w in taken])
                paths += path_words(node, length, bitmap, 0)
            else:
                self.sticky |= STATUS_TARGET_ERROR
                paths += path_words(0, 0, 0, 1)
            returned = True
        if position < len(words):
            raise StreamStall(f"{len(words) - position} target words are left with no open step")
        return paths, returned


def run(ingress, prefix, targets, use_prefix=1, close_steps=()):
    """Expected port behaviour for one case.

    close_steps lists the steps (0 for the first tree) that are closed with the
    close_step command instead of being answered with targets.
    """
    unit = Unit(use_prefix)
    unit.parse_ingress(ingress)
    if unit.use_prefix:
        unit.pair_prefix(prefix)
    elif prefix:
        raise StreamStall("prefix beats offered while use_prefix is 0")
    paths, returned = unit.answer_targets(targets, set(close_steps))

    head_results = [unit.head_result(h) for h in unit.heads]
    egress = []
    for result in head_results:
        egress += unit.egress_beats(result)

    status = unit.sticky
    if unit.trees:
        status |= STATUS_TREE_LOADED
        if unit.trees[-1].valid:
            status |= STATUS_TREE_VALID
        if returned:
            status |= STATUS_PATH_RETURNED
    nodes = sum(h.tree.nodes for h in unit.heads)
    return Result(egress, paths, status, len(unit.heads), nodes, unit.pfx_dropped,
                  len(unit.trees), head_results, unit.heads)
