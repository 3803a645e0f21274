"""Copy a netlist with one output port of the top turned into a wire, for the equivalence check."""
import re
import sys

top, port, source, target = sys.argv[1:5]
text = open(source).read()

header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port: no module {top} in {source}")
ports = [p.strip() for p in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"drop_port: {top} has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
if count != 1:
    sys.exit(f"drop_port: no output declaration of {port}")
open(target, "w").write(text)
