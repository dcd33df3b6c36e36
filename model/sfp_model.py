#!/usr/bin/env python3
import argparse
import collections
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LANES = 4
LANE_COLS = 8
TILE_COLS = 32
TILE_ROWS = 64
BRICK = 16
REGISTERS = ("T0", "TX", "TY", "D0", "DX", "DY", "Z0", "V0", "ZP", "AMP")

TAU_LOW = -24576
TAU_HIGH = 32767

SUM_LOW = -(1 << 31)
SUM_HIGH = (1 << 31) - 1


def read_cols():
    with open(os.path.join(ROOT, "rtl", "sfp_pkg.sv")) as package:
        match = re.search(r"localparam\s+int\s+COLS\s*=\s*(\d+)\s*;", package.read())
    if not match:
        raise SystemExit("COLS not found in rtl/sfp_pkg.sv")
    return int(match.group(1))


# INTEGER HELPERS
def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def sat(value, low, high):
    return low if value < low else high if value > high else value


def recip(value):
    assert 1 <= value < 1 << 24, value
    return (1 << 32) // value


def depth_q(depth):
    return sat(depth, 1 << 16, (1 << 24) - 1)


def ramp_inverse(width):
    if width == 0:
        return 0
    return min(recip(width * 256) >> 6, 65535)


def signed_register(regs, name):
    """Register value as the core sees it: ZP and AMP unsigned, others s32."""
    value = regs[name]
    if name == "ZP":
        return value & 0xFFFFFF
    if name == "AMP":
        return value & 0xFFFF
    return wrap32(value)


# FOOTPRINT GENERATOR
class Footprint:
    __slots__ = ("i", "j", "tau", "saturated", "rise_inv", "fall_inv",
                 "c_first", "c_last", "col_lo", "col_hi", "vbase", "vstep")

    @property
    def in_tile(self):
        return self.col_lo <= self.col_hi


def footprint(regs, i, j):
    t0, tx, ty = (signed_register(regs, n) for n in ("T0", "TX", "TY"))
    d0, dx, dy = (signed_register(regs, n) for n in ("D0", "DX", "DY"))
    z0, v0 = signed_register(regs, "Z0"), signed_register(regs, "V0")
    zp = signed_register(regs, "ZP")

    result = Footprint()
    result.i, result.j = i, j
    taus = []
    saturated = False
    for a, b in ((i, j), (i + 1, j), (i, j + 1), (i + 1, j + 1)):
        t = wrap32(t0 + a * tx + b * ty)
        d = wrap32(d0 + a * dx + b * dy)
        u = (t * recip(depth_q(d))) >> 16
        tau = sat(u, TAU_LOW, TAU_HIGH)
        saturated |= tau != u
        taus.append(tau)
    taus.sort()
    result.tau = taus
    result.saturated = saturated
    result.rise_inv = ramp_inverse(taus[1] - taus[0])
    result.fall_inv = ramp_inverse(taus[3] - taus[2])

    result.c_first = taus[0] >> 8
    result.c_last = ((taus[3] + 255) >> 8) - 1
    result.col_lo = max(result.c_first, 0)
    result.col_hi = min(result.c_last, TILE_COLS - 1)

    centre = (2 * d0 + (2 * i + 1) * dx + (2 * j + 1) * dy) >> 1
    centre_recip = recip(depth_q(centre))
    result.vbase = sat(((z0 * centre_recip) >> 16) + v0, -(1 << 25), (1 << 25) - 1)
    result.vstep = min((zp * centre_recip) >> 16, 1 << 16)
    return result


def footprints(regs):
    return [footprint(regs, i, j) for i in range(BRICK) for j in range(BRICK)]


# VOXEL EXPANSION
def voxel_rows(fp, z):
    """(row, axial weight) of voxel z, clipped to the tile."""
    if fp.vstep == 0:
        return []
    low = fp.vbase + z * fp.vstep
    high = low + fp.vstep
    first = max(low >> 8, 0)
    last = min(((high + 255) >> 8) - 1, TILE_ROWS - 1)
    return [(r, min(high, 256 * (r + 1)) - max(low, 256 * r)) for r in range(first, last + 1)]


def factor(value, weight, amp):
    return (value * weight * amp + 2048) >> 12


# LANE ARITHMETIC
def cumulative(fp, edge):
    tau0, tau1, tau2, tau3 = fp.tau
    a = sat(edge, tau0, tau1) - tau0
    f = sat(edge, tau1, tau2) - tau1
    b = tau3 - sat(edge, tau2, tau3)
    wf = tau3 - tau2
    return ((a * a * fp.rise_inv) >> 11) + (f << 8) + ((wf << 7) - ((b * b * fp.fall_inv) >> 11))


def column_values(fp):
    """v(c) for every tile column of the footprint."""
    values = {}
    for c in range(fp.col_lo, fp.col_hi + 1):
        v = cumulative(fp, 256 * (c + 1)) - cumulative(fp, 256 * c)
        assert 0 <= v < 1 << 17, (fp.i, fp.j, c, v)
        values[c] = v
    return values


def scaled(factor_value, v):
    return (factor_value * v + (1 << 15)) >> 16


# SATURATING SUMS
# A clamped sum depends on the order of its adds, so this mode deals the
# tokens as the engines issue them and adds them in the order that each lane
# accepts them. Tokens of one engine keep their issue order in every lane.
def visit(n):
    """Voxel column (i, j) that fp_gen deals n-th, by the interleaved bit reversal."""
    i = j = 0
    for m in range(4):
        i |= ((n >> (2 * m)) & 1) << (3 - m)
        j |= ((n >> (2 * m + 1)) & 1) << (3 - m)
    return i, j


class Token:
    __slots__ = ("row", "first_col", "last_col", "lanes", "factor", "values")

    def __init__(self, fp, row, first_col, factor_value, values, cols):
        self.row = row
        self.first_col = first_col
        self.last_col = min(first_col + cols - 1, fp.col_hi)
        self.lanes = Pass.lanes_of(first_col, fp.col_hi, cols)
        self.factor = factor_value
        self.values = values

    def addends(self, lane):
        """p of every lane column that the token covers in this lane."""
        return {c - LANE_COLS * lane: scaled(self.factor, self.values[c])
                for c in range(self.first_col, self.last_col + 1) if c // LANE_COLS == lane}


def engine_tokens(regs, brick, cols):
    """Accumulate tokens of each engine in issue order."""
    amp = signed_register(regs, "AMP")
    streams = [[] for _ in range(LANES)]
    for n in range(BRICK * BRICK):
        fp = footprint(regs, *visit(n))
        if not fp.in_tile:
            continue
        values = column_values(fp)
        engine = fp.col_lo // LANE_COLS
        for z in range(BRICK):
            value = brick[fp.i][fp.j][z]
            for row, weight in voxel_rows(fp, z):
                f = factor(value, weight, amp)
                for first in range(fp.col_lo, fp.col_hi + 1, cols):
                    streams[engine].append(Token(fp, row, first, f, values, cols))
    return streams


def engine_turns(streams):
    """One accepted order of a lane: the engines with tokens left, one token each in turn."""
    order = []
    heads = [0] * len(streams)
    total = sum(len(stream) for stream in streams)
    while len(order) < total:
        for engine, stream in enumerate(streams):
            if heads[engine] < len(stream):
                order.append(stream[heads[engine]])
                heads[engine] += 1
    return order


def clamped_add(total, addend):
    """Saturating add of one column sum; returns the sum and whether it clamped."""
    exact = total + addend
    return sat(exact, SUM_LOW, SUM_HIGH), not SUM_LOW <= exact <= SUM_HIGH


def accumulate(adds):
    """Sums of one lane from zero and its flag, from (row, {column: addend}) in accepted order."""
    sums = [[0] * LANE_COLS for _ in range(TILE_ROWS)]
    flag = False
    for row, addends in adds:
        for column, addend in addends.items():
            sums[row][column], clamped = clamped_add(sums[row][column], addend)
            flag |= clamped
    return sums, flag


def order_free(streams, lane):
    """True when every accepted order of the lane gives the same sums and flag.

    That holds for one engine, and for a sum whose addends share one sign
    (it ends at the exact sum clamped once) or whose positive and negative
    addends each stay inside the range (it never clamps).
    """
    if sum(1 for stream in streams if stream) <= 1:
        return True
    positive = collections.defaultdict(int)
    negative = collections.defaultdict(int)
    for stream in streams:
        for token in stream:
            for column, addend in token.addends(lane).items():
                if addend > 0:
                    positive[token.row, column] += addend
                elif addend < 0:
                    negative[token.row, column] += addend
    for key in set(positive) & set(negative):
        if positive[key] > SUM_HIGH or negative[key] < SUM_LOW:
            return False
    return True


def lane_status(results):
    """LANE_STATUS in EVENTS after the tiles of these passes have left, from a clear."""
    status = 0
    for result in results:
        status |= result.lane_flags
    return status


# PASS
# The tile is the sum of p(c) over every tile column of every footprint. It is
# never formed by dealing columns into tokens, so a fault in the dealing can't
# hide behind the same fault here. Only the lane acceptance count, which
# depends on COLS, follows the tokens. The saturating mode deals the tokens,
# and its unclamped sums must equal this tile.
class Pass:
    """Everything the bench checks about one pass."""

    def __init__(self, regs, brick, cols, saturating=False, order=engine_turns):
        self.regs = dict(regs)
        amp = signed_register(regs, "AMP")
        sums = [[0] * TILE_COLS for _ in range(TILE_ROWS)]
        self.tau_sat_any = False
        self.tau_sat_tile = False
        self.tokens = 0
        self.acceptances = 0
        self.lane_acceptances = [0] * LANES
        for fp in footprints(regs):
            self.tau_sat_any |= fp.saturated
            if not fp.in_tile:
                continue
            self.tau_sat_tile |= fp.saturated
            values = column_values(fp)
            groups = [self.lanes_of(first, fp.col_hi, cols)
                      for first in range(fp.col_lo, fp.col_hi + 1, cols)]
            for z in range(BRICK):
                value = brick[fp.i][fp.j][z]
                for row, weight in voxel_rows(fp, z):
                    f = factor(value, weight, amp)
                    for c, v in values.items():
                        sums[row][c] += scaled(f, v)
                    self.tokens += len(groups)
                    for lanes in groups:
                        for k in lanes:
                            self.lane_acceptances[k] += 1
        self.acceptances = sum(self.lane_acceptances)
        self.wrapped = any(not -(1 << 31) <= s < 1 << 31 for row in sums for s in row)
        self.exact = sums
        self.lane_flags = 0
        self.order_free = [True] * LANES
        if saturating:
            sums = self.saturate(brick, cols, order)
        self.sums = [[s & 0xFFFFFFFF for s in row] for row in sums]

    def saturate(self, brick, cols, order):
        """Clamped tile in the order given for each lane; sets lane_flags and order_free.

        order maps the lane's tokens from each engine, in issue order, to the
        order in which the lane accepts them.
        """
        streams = engine_tokens(self.regs, brick, cols)
        sums = [[0] * TILE_COLS for _ in range(TILE_ROWS)]
        unclamped = [[0] * TILE_COLS for _ in range(TILE_ROWS)]
        for k in range(LANES):
            lane_streams = [[t for t in stream if k in t.lanes] for stream in streams]
            accepted = order(lane_streams)
            engine_of = {id(t): e for e, stream in enumerate(lane_streams) for t in stream}
            assert len(accepted) == len(engine_of), "an order must take every token once"
            for engine, stream in enumerate(lane_streams):
                assert [t for t in accepted if engine_of[id(t)] == engine] == stream, \
                    "an order must keep each engine's issue order"
            lane_sums, flag = accumulate((t.row, t.addends(k)) for t in accepted)
            for token in accepted:
                for column, addend in token.addends(k).items():
                    unclamped[token.row][LANE_COLS * k + column] += addend
            for row in range(TILE_ROWS):
                sums[row][LANE_COLS * k:LANE_COLS * (k + 1)] = lane_sums[row]
            self.lane_flags |= int(flag) << k
            self.order_free[k] = order_free(lane_streams, k)
        assert unclamped == self.exact, "dealt tokens do not add up to the tile"
        return sums

    @staticmethod
    def lanes_of(first, col_hi, cols):
        # A token's columns end at the footprint's last tile column.
        last = min(first + cols - 1, col_hi)
        return [k for k in range(LANES) if first < LANE_COLS * (k + 1) and last >= LANE_COLS * k]

    def beats(self):
        return tile_beats(self.sums)


# STREAM FORMATS
def tile_beats(sums):
    beats = []
    for n in range(256):
        row = n >> 2
        word = 0
        for k in range(LANES):
            for h in range(2):
                column = LANE_COLS * k + 2 * (n & 3) + h
                word |= sums[row][column] << (64 * k + 32 * h)
        beats.append(word)
    return beats


def brick_beats(brick):
    """Beat n writes word n of the four banks; bank k holds x = 4k to 4k+3."""
    beats = []
    for n in range(256):
        x_low, y, zw = n >> 6, (n >> 2) & 15, n & 3
        word = 0
        for k in range(4):
            x = 4 * k + x_low
            for m in range(4):
                word |= (brick[x][y][4 * zw + m] & 0xFFFF) << (64 * k + 16 * m)
        beats.append(word)
    return beats


# ISSUE ORDER INSIDE ONE COLUMN
def column_rows(fp, cols):
    """Rows of one column's tokens in issue order, for the repeat-distance survey."""
    rows = []
    for z in range(BRICK):
        for row, _ in voxel_rows(fp, z):
            rows.extend([row] * len(range(fp.col_lo, fp.col_hi + 1, cols)))
    return rows


# SATURATING SELF-CHECK
def check_saturating(cols):
    """Hand-worked clamps, then the edges passes whose sums leave the range."""
    import make_cases

    sums, flag = accumulate([(5, {0: SUM_HIGH - 5}), (5, {0: 10}), (5, {0: -20})])
    assert sums[5][0] == SUM_HIGH - 20 and flag
    sums, flag = accumulate([(9, {7: SUM_LOW + 5}), (9, {7: -10}), (9, {7: 7})])
    assert sums[9][7] == SUM_LOW + 7 and flag
    sums, flag = accumulate([(0, {3: 1000}), (0, {3: -3000}), (0, {3: 500})])
    assert sums[0][3] == -1500 and not flag
    sums, flag = accumulate([(0, {0: SUM_HIGH}), (0, {0: 10}), (0, {0: -10})])
    assert sums[0][0] == SUM_HIGH - 10 and flag
    sums, flag = accumulate([(0, {0: -10}), (0, {0: SUM_HIGH}), (0, {0: 10})])
    assert sums[0][0] == SUM_HIGH and not flag

    bricks, passes = make_cases.edges()
    results = []
    for index in (0, 12, 13):
        brick, regs = passes[index]
        frozen = Pass(regs, bricks[brick], cols)
        result = Pass(regs, bricks[brick], cols, saturating=True)
        assert all(result.order_free)
        flags = 0
        for row in range(TILE_ROWS):
            for column in range(TILE_COLS):
                exact = result.exact[row][column]
                assert result.sums[row][column] == sat(exact, SUM_LOW, SUM_HIGH) & 0xFFFFFFFF
                if exact != sat(exact, SUM_LOW, SUM_HIGH):
                    flags |= 1 << (column // LANE_COLS)
        assert result.lane_flags == flags
        assert (result.sums == frozen.sums) == (flags == 0)
        results.append(result)
        print(f"edges pass {index:2d}: lane flags {result.lane_flags:04b}")
    assert lane_status(results) == results[1].lane_flags | results[2].lane_flags

    # Lane 1 takes tokens from engines 0 and 1 here, and a sum that one order
    # clamps at the upper limit ends back inside the range in another.
    def engine_by_engine(streams):
        return [token for stream in streams for token in stream]

    def engines_reversed(streams):
        return engine_by_engine(streams[::-1])

    split = [[[32767 if z < 8 else -32768 for z in range(BRICK)] for _ in range(BRICK)]
             for _ in range(BRICK)]
    regs = passes[12][1]
    first = Pass(regs, split, cols, saturating=True, order=engine_by_engine)
    second = Pass(regs, split, cols, saturating=True, order=engines_reversed)
    assert not first.order_free[1]
    moved = [(row, column) for row in range(TILE_ROWS) for column in range(TILE_COLS)
             if first.sums[row][column] != second.sums[row][column]]
    assert moved and all(column // LANE_COLS == 1 for _, column in moved)
    row, column = moved[0]
    assert first.exact[row][column] > SUM_HIGH
    assert max(first.sums[row][column], second.sums[row][column]) == SUM_HIGH
    print(f"z-split brick: lane flags {first.lane_flags:04b}, {len(moved)} sums depend on the order")
    print(f"saturating mode checked, LANE_STATUS {lane_status(results):04b}")


def main():
    import sys
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import geometry

    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="check the saturating mode and stop")
    args = parser.parse_args()

    cols = read_cols()
    if args.check:
        check_saturating(cols)
        return

    brick = [[[1000] * BRICK for _ in range(BRICK)] for _ in range(BRICK)]
    total = 0
    for _, angle in geometry.workload_views():
        result = Pass(geometry.view_registers(angle), brick, cols)
        total += result.acceptances
        print(f"{angle:7.2f}  tokens {result.tokens:6d}  acceptances {result.acceptances:6d}"
              f"  lanes {result.lane_acceptances}")
    print(f"COLS {cols}: {total} lane acceptances over the workload")


if __name__ == "__main__":
    main()
