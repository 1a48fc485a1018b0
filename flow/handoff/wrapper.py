#!/usr/bin/env python3
# ============================================================================
# wrapper.py
# Small top around the block for reading its views back
# ============================================================================

import re
import sys

netlist, design, target = sys.argv[1:4]

text = open(netlist).read()
body = re.search(rf"^module\s+{design}\s*\((.*?)^endmodule", text, re.S | re.M)
if not body:
    sys.exit(f"wrapper: no module {design} in {netlist}")

ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body.group(1), re.M)
if not ports:
    sys.exit(f"wrapper: no ports of {design} in {netlist}")
names = [name for _, _, name in ports]

# Output valids captured by registers of the top, each on its own clock
captures = [("out_valid", "clk"), ("xbus_out_valid", "clk"), ("ring_out_valid", "ring_clk")]
for data, clock in captures:
    if data not in names or clock not in names:
        sys.exit(f"wrapper: the block has no port {data} or {clock}")

lines = [f"module {design}_wrapper ("]
lines.append(",\n".join([f"    {name}" for name in names] + [f"    {data}_q" for data, _ in captures]))
lines.append(");")
for direction, width, name in ports:
    lines.append(f"  {direction} {width or ''}{name};")
for data, _ in captures:
    lines.append(f"  output {data}_q;")
lines.append("")
lines.append(f"  {design} u_{design} (")
lines.append(",\n".join(f"    .{name}({name})" for name in names))
lines.append("  );")
for data, clock in captures:
    lines.append("")
    lines.append(f"  sg13g2_dfrbpq_1 {data}_reg (.CLK({clock}), .D({data}), .RESET_B(1'b1), .Q({data}_q));")
lines.append("")
lines.append("endmodule")

with open(target, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"wrapper: {target}, {len(names)} ports of {design}, {len(captures)} capture registers")
