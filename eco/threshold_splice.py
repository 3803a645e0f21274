import re
import sys

patched_path, scratch_path, nets_path, out_path = sys.argv[1:5]


def net_entries(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+).*?;\n", body, re.S | re.M):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return text, start, end, body, entries, order


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


patched, start, end, body, patched_nets, order = net_entries(patched_path)
scratch_nets = net_entries(scratch_path)[4]

reroute = []
for line in open(nets_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "reroute":
        reroute.append(words[1])
    else:
        sys.exit(f"{nets_path}: unknown line: {line.strip()}")

# nets routed again whole take the scratch layout's entry, which must join the same pins
changed = dict(patched_nets)
for name in reroute:
    key = name
    if key not in patched_nets or key not in scratch_nets:
        sys.exit(f"net {name} is missing from a layout")
    if connections(patched_nets[key]) != connections(scratch_nets[key]):
        sys.exit(f"net {name} joins other pins in the scratch layout")
    changed[key] = scratch_nets[key]

out = patched[: start + 1] + patched[start + 1: patched.index("\n", start + 1) + 1]
out += "".join(changed[name] for name in order) + patched[end + 1:]
open(out_path, "w").write(out)
print(f"spliced {len(reroute)} nets routed again into {out_path}")
