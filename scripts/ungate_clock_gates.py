#!/usr/bin/env python3
"""Turn every register clocked through a kc_clock_gate into an enable register on the gate's clock."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# GATES
gates = {}
index = 0
while index < len(lines):
    match = re.match(r"\s*cell \\kc_clock_gate (\S+)", lines[index])
    if match:
        ports = {}
        end = index + 1
        while lines[end].strip() != "end":
            port = re.match(r"\s*connect \\(\w+) (.+)$", lines[end])
            if port:
                ports[port.group(1)] = port.group(2).strip()
            end += 1
        if set(ports) != {"clk", "enable", "test_enable", "gated_clk"}:
            sys.exit(f"clock gate {match.group(1)} has ports {sorted(ports)}")
        gates[ports["gated_clk"]] = (match.group(1), ports)
        del lines[index:end + 1]
        continue
    index += 1

if not gates:
    sys.exit("no clock gate found")

# REGISTERS
converted = {}
output = []
serial = 0
index = 0
while index < len(lines):
    match = re.match(r"(\s*)cell \$(\w+) (\S+)$", lines[index])
    if not match:
        output.append(lines[index])
        index += 1
        continue
    end = index
    while lines[end].strip() != "end":
        end += 1
    body = lines[index:end + 1]
    clock = [line.split(None, 2)[2].strip() for line in body if re.match(r"\s*connect \\CLK ", line)]
    if not clock or clock[0] not in gates:
        output.extend(body)
        index = end + 1
        continue
    kind = match.group(2)
    if kind != "dff":
        sys.exit(f"register ${kind} {match.group(3)} on a gated clock")
    name, ports = gates[clock[0]]

    # The gate's enable and test enable become the register's enable.
    indent = match.group(1)
    enable = f"$ungate_enable_{serial}"
    output.append(f"{indent}wire width 1 {enable}")
    output.append(f"{indent}cell $or $ungate_or_{serial}")
    for parameter in ("A_SIGNED 0", "A_WIDTH 1", "B_SIGNED 0", "B_WIDTH 1", "Y_WIDTH 1"):
        output.append(f"{indent}  parameter \\{parameter}")
    output.append(f"{indent}  connect \\A {ports['enable']}")
    output.append(f"{indent}  connect \\B {ports['test_enable']}")
    output.append(f"{indent}  connect \\Y {enable}")
    output.append(f"{indent}end")
    output.append(f"{indent}cell $dffe {match.group(3)}")
    for line in body[1:-1]:
        if re.match(r"\s*connect \\CLK ", line):
            output.append(f"{indent}  connect \\CLK {ports['clk']}")
        else:
            output.append(line)
    output.append(f"{indent}  parameter \\EN_POLARITY 1")
    output.append(f"{indent}  connect \\EN {enable}")
    output.append(f"{indent}end")
    serial += 1
    converted[name] = converted.get(name, 0) + 1
    index = end + 1

unused = sorted(name for name, ports in gates.values() if name not in converted)
if unused:
    sys.exit(f"clock gates driving no register: {unused}")
open(target, "w").write("\n".join(output))
print(f"{len(gates)} clock gates, {serial} registers converted")
