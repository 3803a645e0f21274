"""Copy a netlist with one input pin of an instance cut from its net and driven by a new input port of the top."""
import re
import sys

top, instance, pin, port, source, target = sys.argv[1:7]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"cut_pin: no module {top} in {source}")
ports = [p.strip() for p in header.group(1).split(",")]
if port in ports or re.search(r"[\s\\(]" + re.escape(port) + r"[\s,;)]", text):
    sys.exit(f"cut_pin: the name {port} is already taken in {source}")

# the instance name may be escaped, and ends at white space either way
name = re.escape(instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance)
starts = [m for m in re.finditer(r"^\s*[A-Za-z_][A-Za-z0-9_$]*\s+" + name + r"\s+\(", text, re.M)]
if len(starts) != 1:
    sys.exit(f"cut_pin: {len(starts)} instances named {instance} in {source}")
depth = 0
for end in range(starts[0].end() - 1, len(text)):
    depth += {"(": 1, ")": -1}.get(text[end], 0)
    if depth == 0:
        break
body = text[starts[0].end():end]
connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
found = connection.findall(body)
if len(found) != 1 or not found[0].strip():
    sys.exit(f"cut_pin: {instance} has no connected pin {pin}")
print(f"cut_pin: {instance}/{pin} taken off net {found[0].strip()} and driven by input {port}")
body = connection.sub(f".{pin}({port})", body)
text = text[:starts[0].end()] + body + text[end:]

text = text[:header.end(1)] + f", {port}" + text[header.end(1):]
declaration = re.search(r"^([ \t]*)input\b", text[header.end():], re.M)
if not declaration:
    sys.exit(f"cut_pin: no input declaration in {top}")
at = header.end() + declaration.start()
text = text[:at] + f"{declaration.group(1)}input {port};\n" + text[at:]
open(target, "w").write(text)
