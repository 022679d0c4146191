"""Transactions and expected results for the tile smoke testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import tva_arith  # noqa: E402

QN = 4
ACC_W = 34
PART_W = 40

KIND_Q = 1
KIND_QK = 2
KIND_PV = 3
KIND_PFX = 4
KIND_MERGE = 5


def wrap(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = wrap(value, bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def code_byte(value, index):
    return (value >> (8 * index)) & 0xFF


def random_weight(rng):
    if rng.random() < 0.1:
        return 0
    return (rng.randrange(0, 48) << 16) | rng.randrange(1 << 15, 1 << 16)


def merge_dim(acc, wacc, pfx, wpfx):
    weight_acc = (wacc & 0xFFFF, wacc >> 16)
    weight_pfx = (wpfx & 0xFFFF, wpfx >> 16)
    return tva_arith.merge_output(signed(acc, ACC_W), weight_acc, pfx, weight_pfx)


class Tile:
    def __init__(self):
        self.q = [[0] * QN for _ in range(2)]
        self.acc = [[[0] * 8 for _ in range(QN)] for _ in range(2)]
        self.prefix = []
        self.partials = []
        self.slices = []

    def qk(self, bank, data):
        words = []
        for n in range(QN):
            total = sum(tva_arith.e4m3_product(code_byte(self.q[bank][n], j), code_byte(data, j))
                        for j in range(8))
            words.append(wrap(total, PART_W))
        self.partials.append(sum(word << (PART_W * n) for n, word in enumerate(words)))

    def pv(self, bank, first, data, prob):
        for n in range(QN):
            for j in range(8):
                product = tva_arith.e4m3_product(code_byte(prob, n), code_byte(data, j))
                old = 0 if first else self.acc[bank][n][j]
                self.acc[bank][n][j] = wrap(old + product, ACC_W)

    def do_merge(self, bank, node, wacc, wpfx):
        head = self.prefix.pop(0)
        value = 0
        for d in range(8):
            pfx = (head >> (16 * d)) & 0xFFFF
            value |= merge_dim(self.acc[bank][node][d], wacc, pfx, wpfx) << (16 * d)
        self.slices.append(value)


def random_code(rng, small):
    if small:
        return rng.randrange(0, 0x39)
    return rng.randrange(0, 256)


def build(rng, rounds):
    tile = Tile()
    lines = []

    def emit(kind, bank=0, node=0, first=0, prob=0, wacc=0, wpfx=0, data=0):
        word = (kind << 248) | (bank << 240) | (node << 232) | (first << 224)
        word |= (prob << 192) | (wacc << 160) | (wpfx << 128) | data
        lines.append(word)

    def q_write(bank, node):
        data = rng.getrandbits(64)
        tile.q[bank][node] = data
        emit(KIND_Q, bank=bank, node=node, data=data)

    def qk(bank):
        data = rng.getrandbits(64)
        tile.qk(bank, data)
        emit(KIND_QK, bank=bank, data=data)

    for bank in range(2):
        for node in range(QN):
            q_write(bank, node)

    pushed = 0
    for round_index in range(rounds):
        bank = round_index & 1
        large = rng.random() < 0.15
        for step in range(rng.randrange(1, 13)):
            if rng.random() < 0.3:
                qk(rng.randrange(2))
            if rng.random() < 0.1:
                q_write(rng.randrange(2), rng.randrange(QN))
            data = rng.getrandbits(64)
            prob = 0
            for n in range(QN):
                prob |= random_code(rng, not large) << (8 * n)
            first = 1 if step == 0 else 0
            tile.pv(bank, first, data, prob)
            emit(KIND_PV, bank=bank, first=first, prob=prob, data=data)
        nodes = rng.sample(range(QN), rng.randrange(1, QN + 1))
        for node in nodes:
            while pushed - len(tile.slices) < rng.randrange(1, 9):
                head = rng.getrandbits(128)
                tile.prefix.append(head)
                emit(KIND_PFX, data=head)
                pushed += 1
            if rng.random() < 0.5:
                qk(rng.randrange(2))
            wacc = random_weight(rng)
            wpfx = random_weight(rng)
            tile.do_merge(bank, node, wacc, wpfx)
            emit(KIND_MERGE, bank=bank, node=node, wacc=wacc, wpfx=wpfx)
    return lines, tile


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=60)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines, tile = build(rng, args.rounds)

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "transactions.hex"), lines, 64)
    write_hex(os.path.join(args.out, "partials.hex"), tile.partials, QN * PART_W // 4)
    write_hex(os.path.join(args.out, "slices.hex"), tile.slices, 32)
    write_hex(os.path.join(args.out, "counts.hex"), [len(lines), len(tile.partials), len(tile.slices)], 8)
    print(f"{len(lines)} transactions, {len(tile.partials)} partials, {len(tile.slices)} slices")


if __name__ == "__main__":
    main()
