#!/usr/bin/env python3
"""Write a faulty copy of a constraint file for the checks that must fail on one."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("old", help="text that must occur exactly once")
    parser.add_argument("new")
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    count = text.count(arguments.old)
    if count != 1:
        sys.exit(f"{arguments.source}: '{arguments.old}' occurs {count} times, not once")
    open(arguments.target, "w").write(text.replace(arguments.old, arguments.new))
    print(f"{arguments.target}: '{arguments.old}' became '{arguments.new}'")


if __name__ == "__main__":
    main()
