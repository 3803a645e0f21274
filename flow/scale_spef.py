#!/usr/bin/env python3
"""Copy a SPEF file with every capacitance multiplied by a factor."""
import sys


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py FACTOR IN.spef OUT.spef")
    factor = float(sys.argv[1])
    nets = 0
    in_caps = False
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"unparsed net line: {line.strip()}")
                line = f"{words[0]} {words[1]} {scaled(words[2], factor)}\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit(f"unparsed capacitance line: {line.strip()}")
                line = " ".join(words[:-1] + [scaled(words[-1], factor)]) + "\n"
            target.write(line)
    if nets == 0:
        sys.exit("no net in the parasitics")
    print(f"{nets} nets, capacitance times {factor}")


if __name__ == "__main__":
    main()
