#!/usr/bin/env python3
"""Copies of a final netlist with three clock gates broken, and with a line that cannot be read."""
import re
import sys

MUX_GATE = "u_afe_clk_mux.u_test_gate"
INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def pin_net(body, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", body)
    if not match:
        sys.exit(f"no {pin} in '{body[:80]}'")
    return match.group(1).strip()


def set_pin(text, instance, pin, net):
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip("\\") == instance:
            body = re.sub(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", f".{pin}({net} )", match.group(3), count=1)
            return text[:match.start(3)] + body + text[match.end(3):]
    sys.exit(f"{instance} not found")


source, bad, unread = sys.argv[1:4]
text = open(source).read()
instances = [(match.group(1), match.group(2).lstrip("\\"), match.group(3)) for match in INSTANCE.finditer(text)]
bodies = {name: body for _, name, body in instances}

scan_enable = next(pin_net(body, "p2c") for cell, name, body in instances if name == "u_pad_scan_en")
text = set_pin(text, MUX_GATE, "SCE", scan_enable)
print(f"moved {MUX_GATE}/SCE from {pin_net(bodies[MUX_GATE], 'SCE')} to {scan_enable}")

# Gates that synthesis named itself are register gates, whose SCE synthesis tied low.
synthesized = [name for cell, name, _ in instances if cell == "sg13g2_slgcp_1" and re.fullmatch(r"_\d+_", name)]
tie_cell, tie_net = next((name, pin_net(body, "L_LO")) for cell, name, body in instances if cell == "sg13g2_tielo")
text = set_pin(text, synthesized[0], "SCE", tie_net)
print(f"tied {synthesized[0]}/SCE to {tie_net} of {tie_cell}")

removed = next(match for match in INSTANCE.finditer(text) if match.group(2) == synthesized[1])
text = text[:removed.start()] + text[removed.end():]
print(f"removed {synthesized[1]}")
open(bad, "w").write(text)

# A positional connection, which the check does not read
first = next(match for match in INSTANCE.finditer(text) if match.group(1) != "module")
open(unread, "w").write(text[:first.start(3)] + re.sub(r"^\s*\.\w+\s*\(", "(", first.group(3)) + text[first.end(3):])
print(f"wrote {first.group(2)} with a positional connection")
