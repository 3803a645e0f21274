#!/usr/bin/env python3
"""The reference model's cases with the resampler's positions summed by a bit-level copy of the
position adder's prefix tree in which one generate term of bit 9 is held at 0 (mutant 31 of
sign-off's release 1.6 draw), once for each level of the tree where that term exists. For each
level it prints the periods whose sample index, offset or phase change and the case files that
differ from tests/cases (runs/mutants.rst, section Release 1.6 draw)."""
import argparse
import filecmp
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import acq_model as model  # noqa: E402
import cases  # noqa: E402

WIDTH = 40
LEVELS = 6
TERM_BIT = 9


def prefix_add(a, b, level_cut=None):
    """Sum of the RTL's Kogge-Stone tree; at level_cut, the term generate[level][i-SPAN] with
    i-SPAN = TERM_BIT is 0."""
    g = [(a >> i) & (b >> i) & 1 for i in range(WIDTH)]
    p = [((a >> i) ^ (b >> i)) & 1 for i in range(WIDTH)]
    g0, p0 = list(g), list(p)
    for level in range(LEVELS):
        span = 1 << level
        gn, pn = list(g), list(p)
        for i in range(span, WIDTH):
            term = 0 if (level == level_cut and i - span == TERM_BIT) else g[i - span]
            gn[i] = g[i] | (p[i] & term)
            pn[i] = p[i] & p[i - span]
        g, p = gn, pn
    s = p0[0]
    for i in range(1, WIDTH):
        s |= (p0[i] ^ g[i - 1]) << i
    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for each level's cases")
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS)
    args = parser.parse_args()
    for a, b in [(3, 5), ((1 << WIDTH) - 1, 1), (0x1FF8000, 0x12345678), (0x0FFFFFFF, 1)]:
        if prefix_add(a, b) != (a + b) % (1 << WIDTH):
            print(f"adder_mutant_model: FAIL the unmutated tree sums {a:#x} + {b:#x} wrongly")
            return 1
    reference = os.path.join(HERE, "..", "tests", "cases")
    source = open(model.__file__).read()
    start = source.index("def resample(")
    end = source.index("\ndef ", start + 10)
    body = source[start:end]
    line = "    pos = [(pos_start + int(k) * step) & ((1 << 40) - 1) for k in range(N)]\n"
    if line not in body:
        print("adder_mutant_model: FAIL the model's resample() no longer forms its positions as expected")
        return 1
    body = body.replace(line, "    pos = positions(pos_start, step)\n")
    failed = 0
    for level in range(LEVELS):
        if TERM_BIT + (1 << level) >= WIDTH:
            continue
        counts = {"periods": 0, "changed": 0}

        def positions(pos_start, step, level=level, counts=counts):
            pos = [pos_start]
            for _ in range(1, model.N):
                pos.append(prefix_add(pos[-1], step, level))
            good = [(pos_start + k * step) & ((1 << WIDTH) - 1) for k in range(model.N)]
            counts["periods"] += 1
            if any((x >> 20) != (y >> 20) for x, y in zip(pos, good)):
                counts["changed"] += 1
            return pos

        namespace = dict(model.__dict__, positions=positions)
        exec(body, namespace)
        model.resample = namespace["resample"]
        out = os.path.join(args.out, f"level{level}")
        os.makedirs(out, exist_ok=True)
        saved = sys.stdout
        sys.stdout = open(os.path.join(out, "generator.log"), "w")
        try:
            cases.Cases(out, args.taps).run()
        finally:
            sys.stdout.close()
            sys.stdout = saved
        names = sorted(n for n in os.listdir(reference) if n != "README.md")
        differ = [n for n in names if not filecmp.cmp(os.path.join(reference, n), os.path.join(out, n), shallow=False)]
        if counts["periods"] == 0:
            failed = 1
        print(f"level {level} (bit {TERM_BIT + (1 << level)}): {counts['changed']} of {counts['periods']} periods "
              f"with a changed index, offset or phase; case files differing: {', '.join(differ) or 'none'}")
    if failed:
        print("adder_mutant_model: FAIL no resampler period was run")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
