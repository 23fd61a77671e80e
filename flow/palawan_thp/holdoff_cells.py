#!/usr/bin/env python3
"""holdoff_cells.py NETLIST OUT: the cells of the hold-offs of columns 0 to 2 (thp_coll_holdoff) in the synthesized top,
flattened under their instance names, as a Tcl list for flow/palawan_thp/holdoff_patch.tcl."""
import re
import sys

netlist_path, out_path = sys.argv[1:3]
text = open(netlist_path).read()

# modules by name, each with its ports, cells and assigns
modules = {}
for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
    name, body = match.group(1), match.group(3)
    name = name.lstrip("\\")
    body = re.sub(r"\(\*.*?\*\)", "", body, flags=re.S)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for port in names.split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                ports.update(f"{port}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(port)
    cells = []
    for cell in re.finditer(r"^\s*(\\?\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, instance, pins = cell.group(1), cell.group(2).strip(), cell.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        connections = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        cells.append((master.lstrip("\\"), instance.lstrip("\\"), connections))
    assigns = [(left.strip().lstrip("\\"), right.strip().lstrip("\\"))
               for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)]
    modules[name] = (ports, cells, assigns)


def flatten(module, prefix, bindings, column, out):
    """cells of MODULE under PREFIX, with its ports bound to nets of the level above"""
    ports, cells, assigns = modules[module]
    for master, instance, connections in cells:
        def net_of(net):
            net = net.lstrip("\\")
            if re.fullmatch(r"\d+'[hbd][0-9a-fA-F]+", net):
                raise SystemExit(f"{module}/{instance}: constant {net} needs a tie cell")
            if net in ports:
                return bindings[net]
            return ("wire", prefix + net)
        if master in modules:
            flatten(master, f"{prefix}{instance}/", dict((pin, net_of(net)) for pin, net in connections.items()),
                    column, out)
        else:
            out.append((column, prefix + instance, master, dict((pin, net_of(net)) for pin, net in connections.items())))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


lines = []
found = 0
for name, (ports, cells, assigns) in sorted(modules.items()):
    match = re.fullmatch(r"\$paramod\\thp_coll_holdoff\\COLUMN=s32'([01]+)", name)
    if not match:
        continue
    found += 1
    column = int(match.group(1), 2)
    out = []
    flatten(name, "", dict((port, ("port", port)) for port in ports), column, out)
    for left, right in assigns:
        lines.append(f"assign {column} {{{escape(left)}}} {{{escape(right)}}}")
    for column, instance, master, connections in out:
        pins = " ".join(f"{pin} {kind} {{{escape(net)}}}" for pin, (kind, net) in sorted(connections.items()))
        lines.append(f"cell {column} {{{escape(instance)}}} {master} {{{pins}}}")
if found != 3:
    raise SystemExit(f"{netlist_path}: {found} hold-off modules, expected 3")
with open(out_path, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"{out_path}: {sum(line.startswith('cell') for line in lines)} cells")
