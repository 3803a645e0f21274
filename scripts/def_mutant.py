#!/usr/bin/env python3
import argparse
import re
import sys

HORIZONTAL = re.compile(r"^(      NEW Metal3 \( )(\d+) (\d+)( \) \( )(\d+)( \* \))$")
VERTICAL = re.compile(r"^(      NEW Metal2 \( )(\d+) (\d+)( \) \( \* )(\d+)( \))$")
VIA = re.compile(r"^      NEW Metal1 \( \d+ \d+ \) Via1_(XY|YY|YX)$")
COMPONENT = re.compile(r"^(    - (\S+) sg13g2_\w+ \+ SOURCE \w+ \+ PLACED \( \d+ \d+ \) )N( ;)$")
PIN_PLACED = re.compile(r"^(        \+ PLACED \( )(\d+)( \d+ \) N ;)$")
STRIPE = re.compile(r"^(      NEW Metal5 2200 \+ SHAPE STRIPE \( \d+ )(\d+)( \) \( \d+ )(\d+)( \))$")
# the design's track step on Metal3 and Metal5 in y and the site width in x, in database units
TRACK_Y = 420
SITE_X = 480


def main():
    parser = argparse.ArgumentParser(description="write a copy of a DEF file with known changes")
    parser.add_argument("mode", choices=("changed", "rewritten", "unread"))
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    section, net, pin = None, None, None
    done = set()
    changes = []
    for number, line in enumerate(lines):
        if line is None:
            continue
        if re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
            section = line.split()[0]
        if line.startswith("    - ") and section in ("NETS", "SPECIALNETS", "PINS"):
            net = line.split()[1]
            pin = net
            head = number + 1
        if arguments.mode == "changed":
            if section == "COMPONENTS" and "component" not in done and (match := COMPONENT.match(line)):
                lines[number] = match.group(1) + "FN" + match.group(3)
                changes.append(f"component {match.group(2)}")
                done.add("component")
            elif section == "PINS" and "pin" not in done and (match := PIN_PLACED.match(line)):
                lines[number] = f"{match.group(1)}{int(match.group(2)) + SITE_X}{match.group(3)}"
                changes.append(f"pin {pin}")
                done.add("pin")
            elif section == "SPECIALNETS" and "stripe" not in done and (match := STRIPE.match(line)):
                lines[number] = (f"{match.group(1)}{int(match.group(2)) + TRACK_Y}{match.group(3)}"
                                 f"{int(match.group(4)) + TRACK_Y}{match.group(5)}")
                changes.append(f"special net {net} layer Metal5")
                done.add("stripe")
            elif section == "NETS" and "segment" not in done and (match := HORIZONTAL.match(line)):
                lines[number] = f"{match.group(1)}{match.group(2)} {int(match.group(3)) + TRACK_Y}{match.group(4)}{match.group(5)}{match.group(6)}"
                changes.append(f"net {net} layer Metal3")
                done.add("segment")
            elif section == "NETS" and "via" not in done and f"net {net} layer Metal3" not in changes and VIA.match(line):
                lines[number] = None
                changes.append(f"net {net} layer Via1")
                done.add("via")
        elif arguments.mode == "rewritten" and section == "NETS" and not done and (match := VERTICAL.match(line)):
            low, high = sorted((int(match.group(3)), int(match.group(5))))
            following = lines[number + 1]
            if high - low < 2 * TRACK_Y or not following.startswith("      NEW ") or following.endswith(";"):
                continue
            middle = low + TRACK_Y
            # the same wire as two pieces, the later one written from its top, then the net's next
            # element moved ahead of them
            first = f"{match.group(1)}{match.group(2)} {low}{match.group(4)}{middle}{match.group(6)}"
            second = f"{match.group(1)}{match.group(2)} {high}{match.group(4)}{middle}{match.group(6)}"
            lines[number] = "\n".join((lines[number + 1], first, second))
            lines[number + 1] = None
            changes.append(f"net {net}")
            done.add("net")
        elif arguments.mode == "unread" and section == "NETS" and not done and line.startswith("      + ROUTED "):
            lines[number] = line.replace("+ ROUTED ", "+ ROUTD ", 1)
            changes.append(f"line {head}")
            done.add("net")
    wanted = {"changed": {"component", "pin", "stripe", "segment", "via"}, "rewritten": {"net"}, "unread": {"net"}}
    if done != wanted[arguments.mode]:
        print(f"found no place for {', '.join(sorted(wanted[arguments.mode] - done))}")
        sys.exit(1)
    with open(arguments.target, "w") as stream:
        stream.write("\n".join(line for line in lines if line is not None))
    for change in changes:
        print(change)


if __name__ == "__main__":
    main()
