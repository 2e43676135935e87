#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import xattn_model as xm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
HEADER = "// Written by model/gen_vectors.py from model/xattn_model.py; do not edit.\n"

# Codes for twice the E2M1 value, largest first.
K2_CODES = ((12, 7), (8, 6), (6, 5), (4, 4), (3, 3), (2, 2), (1, 1))


def codes_for_sum(total, lanes=xm.BLOCK):
    """E2M1 codes of one block whose k2 values add up to total (Q = 1 on every lane)."""
    negative = total < 0
    remainder = abs(total)
    codes = []
    while remainder:
        for k2, code in K2_CODES:
            if k2 <= remainder:
                codes.append(code | (8 if negative else 0))
                remainder -= k2
                break
    if len(codes) > lanes:
        raise ValueError(f"block sum {total} needs more than {lanes} lanes")
    return codes + [0] * (lanes - len(codes))


def sum_row(block0, block1, kexp, vexp, v):
    """Row whose K block sums are block0 and block1 against a query of all ones."""
    return xm.pack_row(xm.Row(codes_for_sum(block0) + codes_for_sum(block1), list(v),
                              list(kexp), list(vexp)))


# HAND-BUILT CASES

def case_dr3():
    # S = 32, then S = 47 through a K block 1 offset of -3 (A = 128 B0 + 16 B1).
    query = xm.Query([1] * 64, 4096, 127)
    v_first = [2 if j % 2 else 10 for j in range(64)]
    v_second = [7 if j < 32 else 4 for j in range(64)]
    rows = [sum_row(4, 0, (127, 127), (127, 127), v_first),
            sum_row(5, 7, (127, 124), (127, 127), v_second)]
    return query, rows


def case_sat_acc():
    # Equal scores and V offsets of +7 (block 1 clamped from +13) push every
    # lane to a 24-bit limit in 11 rows, then a rescale by 1 starts from the
    # clamped values.
    query = xm.Query([1] * 64, 4096, 127)
    v = [7 if j % 2 == 0 else 15 for j in range(64)]
    v[30:32] = [1, 0]
    rows = [sum_row(0, 0, (127, 127), (134, 140), v) for _ in range(14)]
    rows += [sum_row(2, 0, (127, 127), (134, 140), v)] * 2
    return query, rows


def case_sat_score():
    # Q at both INT8 limits, K at +-6 and offset +7 drive S to both clamps.
    query = xm.Query([127] * 32 + [-128] * 32, 0xFFFF, 120)
    def row(k0, k1, v):
        return xm.pack_row(xm.Row([k0] * 32 + [k1] * 32, [v] * 64, [130, 127], [121, 119]))
    rows = [row(15, 7, 3), row(0, 0, 5), row(7, 15, 11), row(1, 0, 2),
            row(15, 7, 7), row(7, 15, 9), row(2, 9, 6)]
    return query, rows


def case_clamp_high():
    # Reference 5: offsets run up to +250 on K and V and clamp at +7.
    query = xm.Query([1] * 64, 64, 5)
    v = [(j * 5) & 15 for j in range(64)]
    rows = [sum_row(3, -2, kexp, vexp, v)
            for kexp, vexp in (((5, 5), (5, 5)), ((12, 13), (12, 13)), ((13, 12), (255, 0)),
                               ((255, 200), (40, 12)), ((0, 11), (11, 0)), ((100, 4), (4, 100)))]
    return query, rows


def case_clamp_low():
    # Reference 250: offsets reach -250 and clamp at -7.
    query = xm.Query([1] * 64, 256, 250)
    v = [(j * 3 + 1) & 15 for j in range(64)]
    rows = [sum_row(32, 0, kexp, vexp, v)
            for kexp, vexp in (((250, 250), (250, 250)), ((243, 242), (243, 242)),
                               ((0, 255), (0, 255)), ((242, 243), (255, 1)), ((251, 9), (3, 249)),
                               ((249, 0), (242, 245)))]
    return query, rows


def case_shift():
    # Block 0 offset -3 makes S equal to B0: shift 7 kept, shift 8 cleared,
    # distances of 9 and 10 integer steps, and an S of -32768.
    query = xm.Query([1] * 64, 4096, 127)
    v = [(j * 7 + 3) & 15 for j in range(64)]
    exps = (124, 127)
    rows = [sum_row(0, 0, exps, (129, 125), v),
            sum_row(112, 0, exps, (129, 125), v),
            sum_row(240, 0, exps, (129, 125), v),
            sum_row(96, 0, exps, (134, 120), v),
            sum_row(95, 0, exps, (134, 120), v),
            sum_row(80, 0, exps, (134, 120), v),
            sum_row(-32, 0, (134, 127), (134, 120), v),
            sum_row(241, 0, exps, (127, 127), v),
            sum_row(130, 0, exps, (127, 127), v)]
    return query, rows


def case_round_tie():
    # Block 0 offset -7 makes A equal to B0, so S = rne(B0 / 16).
    query = xm.Query([1] * 64, 4096, 127)
    v = [(j * 11 + 5) & 15 for j in range(64)]
    rows = [sum_row(total, 0, (120, 127), (127, 126), v)
            for total in (24, 40, -24, -8, 8, -40, 9, 7, 56, -56)]
    return query, rows


# SCORE BOUNDS
# One-row scans whose product A * scale has a chosen floor and remainder
# after the division by 2^16, around both ends of the score range and past
# them. The low bits of a floor outside the range can look like 32,767.

SCORE_REMAINDERS = (0x0000, 0x7FFF, 0x8000, 0x8001, 0xC000)
SCORE_NEAR_FLOORS = (32766, 32767, 32768, -32767, -32768, -32769, -32770)
SCORE_FAR_FLOORS = (0x0000FFFF, 0x00017FFF, 0x0001FFFF, 0x00FF7FFF, 0x00FFFFFF,
                    -0x00010001, -0x00018001, -0x00FF0001, -0x00FF8001)
SCORE_ROUNDING = (0x8000, 0x8001, 0xC000)
SCORE_REF = 100


def block_lanes(total):
    """Q elements and K codes of one block whose products add up to total.

    Lane 0 carries total mod 12 at K = 0.5, the other 31 lanes the rest at K = 6.
    """
    low = total % 12
    high = (total - low) // 12
    if not -128 * 31 <= high <= 127 * 31:
        raise ValueError(f"block sum {total} is out of reach")
    q = [low] + [high // 31 + (1 if lane < high % 31 else 0) for lane in range(31)]
    return q, [1] + [7] * 31


def sum_scan(block0, block1, offsets, scale, v):
    """Query and one row with block sums block0 and block1 at K offsets dk0 and dk1."""
    q0, k0 = block_lanes(block0)
    q1, k1 = block_lanes(block1)
    query = xm.Query([xm.int8(value) for value in q0 + q1], scale, SCORE_REF)
    kexp = [SCORE_REF + offset for offset in offsets]
    row = xm.pack_row(xm.Row(k0 + k1, list(v), kexp, [SCORE_REF, SCORE_REF - 1]))
    return query, [row]


def product_scan(floor, remainder, v):
    """A one-row scan with floor(A * scale / 2^16) = floor and that remainder."""
    target = floor * 65536 + remainder
    for scale in range(65535, 1, -1):
        if target % scale:
            continue
        aligned = target // scale
        for shift in range(15):
            block0 = aligned >> shift
            block1 = aligned - (block0 << shift)
            if abs(block0) <= 40000 and block1 < 4096:
                query, rows = sum_scan(block0, block1, (shift - 7, -7), scale, v)
                trace = xm.score(query, xm.unpack_row(rows[0]))
                assert trace.aligned * scale == target
                return query, rows
    return None


def case_score_bounds():
    v = [(j * 5 + 1) & 15 for j in range(64)]
    scans = [sum_scan(-4737, 0, (7, -7), 11649, v),
             sum_scan(-39321, 0, (-7, -7), 54615, v)]
    for floor in SCORE_NEAR_FLOORS:
        for remainder in SCORE_REMAINDERS:
            scans.append(product_scan(floor, remainder, v))
    for floor in SCORE_FAR_FLOORS:
        for remainder in SCORE_ROUNDING:
            scan = product_scan(floor, remainder, v)
            if scan:
                scans.append(scan)
    if None in scans:
        raise ValueError("a score bound near the range has no scale and A")
    return scans


# RANDOM CASES

def random_query(rng, scale, ref):
    return xm.Query([rng.randint(-128, 127) for _ in range(64)], scale, ref)


def random_rows(rng, count, ref, spread, v_bias=0, k_drift=0, v_positive=False):
    """Random rows with exponents near ref. k_drift raises the K offsets
    over the scan, so that the running max keeps moving. v_positive keeps
    the V elements of block 0 positive."""
    rows = []
    for index in range(count):
        k_bias = (2 * k_drift * index) // count - k_drift
        exps = [ref + k_bias + rng.randint(-spread, spread) for _ in range(2)]
        exps += [ref + v_bias + rng.randint(-spread, spread) for _ in range(2)]
        exps = [min(255, max(0, exponent)) for exponent in exps]
        rows.append(xm.pack_row(xm.Row([rng.randrange(16) for _ in range(64)],
                                       [rng.randrange(8 if v_positive and j < 32 else 16)
                                        for j in range(64)],
                                       exps[:2], exps[2:])))
    return rows


def case_random_long():
    rng = random.Random(101)
    query = random_query(rng, 3, 127)
    return query, random_rows(rng, 1024, 127, 1, k_drift=3)


def case_random_mid():
    # V offsets near +7 and positive V in block 0, so that those lanes saturate.
    rng = random.Random(202)
    query = random_query(rng, 1, 60)
    return query, random_rows(rng, 384, 60, 2, v_bias=7, v_positive=True)


def case_random_wild():
    # Exponents, scale and reference drawn over their full ranges.
    rng = random.Random(303)
    query = random_query(rng, rng.randrange(65536), rng.randrange(256))
    rows = [rng.getrandbits(xm.ROW_W) for _ in range(200)]
    return query, rows


def case_single():
    rng = random.Random(404)
    query = random_query(rng, 700, 90)
    return query, random_rows(rng, 1, 90, 3)


def case_window():
    rng = random.Random(505)
    query = random_query(rng, 300, 140)
    return query, random_rows(rng, 7, 140, 3)


CASE_BUILDERS = {
    "dr3": case_dr3,
    "sat_acc": case_sat_acc,
    "sat_score": case_sat_score,
    "clamp_high": case_clamp_high,
    "clamp_low": case_clamp_low,
    "shift": case_shift,
    "round_tie": case_round_tie,
    "random_long": case_random_long,
    "random_mid": case_random_mid,
    "random_wild": case_random_wild,
    "single": case_single,
    "window": case_window,
}


# Cases of several scans, one after another in the same two files
SCAN_SET_BUILDERS = {
    "score_bounds": case_score_bounds,
}


def build(name):
    """(query, rows, ScanResult) of one named case."""
    query, rows = CASE_BUILDERS[name]()
    return query, rows, xm.scan_query(query, rows)


def build_scans(name):
    """[(query, rows, ScanResult)] of a case of one or more scans."""
    if name in SCAN_SET_BUILDERS:
        return [(query, rows, xm.scan_query(query, rows)) for query, rows in SCAN_SET_BUILDERS[name]()]
    return [build(name)]


# Each case is two $readmemh files. NAME.rows.hex holds 544-bit words (the
# query beat, the start beat, then N row beats, for each scan in turn) and
# NAME.result.hex the 25 result beats of each scan that the model expects.
def render(name):
    """Text of the two files of a case."""
    scans = build_scans(name)
    digits = xm.ROW_W // 4
    rows_text = HEADER
    result_text = HEADER
    for number, (query, rows, result) in enumerate(scans):
        label = f"case {name}" if len(scans) == 1 else f"case {name} scan {number}"
        words = [xm.pack_query(query), xm.pack_start(len(rows))] + rows
        rows_text += f"// {label}: query beat, start beat, {len(rows)} rows\n"
        rows_text += "".join(f"{word:0{digits}x}\n" for word in words)
        result_text += f"// {label}: 25 result beats, den {result.den}, m {result.m}\n"
        result_text += "".join(f"{beat:016x}\n" for beat in result.beats())
    return {f"{name}.rows.hex": rows_text, f"{name}.result.hex": result_text}


def main():
    parser = argparse.ArgumentParser(description="Write the tile testbench vectors into tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases and write nothing")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()

    stale = []
    for name in list(CASE_BUILDERS) + list(SCAN_SET_BUILDERS):
        for file_name, text in render(name).items():
            path = args.out / file_name
            if args.check:
                if not path.is_file() or path.read_text() != text:
                    stale.append(file_name)
            else:
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(text)

    if stale:
        print("gen_vectors: out of date: " + ", ".join(stale), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
