#!/usr/bin/env python3
"""Copies a netlist with one pin of one instance moved onto the net of another of its pins."""
import re
import sys

source, target, instance, pin, other = sys.argv[1:6]
text = open(source).read()
escaped = "\\" + instance if "." in instance or "[" in instance else instance
start = text.index("(", text.index(escaped + " "))
end = text.index(";", start)
body = text[start:end]
nets = dict(re.findall(r"\.(\w+)\s*\(\s*([^\s()]+)\s*\)", body))
moved = re.sub(rf"\.{pin}\s*\(\s*[^\s()]+\s*\)", f".{pin}({nets[other]} )", body, count=1)
if moved == body:
    sys.exit(f"{instance}/{pin} not found")
open(target, "w").write(text[:start] + moved + text[end:])
print(f"{instance}/{pin} moved from {nets[pin]} to {nets[other]} in {target}")
