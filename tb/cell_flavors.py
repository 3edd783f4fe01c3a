import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

# Flop and latch data outputs. Clock gate outputs stay at zero delay, as does all logic.
DELAYED_OUTPUTS = {"Q", "QN"}


def cell_ports(text):
    cells = {}
    for match in MODULE.finditer(text):
        base, port_list, body = match.groups()
        ports = [name.strip() for name in port_list.split(",")]
        directions = {}
        for direction, names in DECLARATION.findall(body):
            for name in names.split(","):
                directions[name.strip()] = direction
        missing = [port for port in ports if port not in directions]
        if missing:
            raise ValueError(f"{base}: no direction for {', '.join(missing)}")
        cells[base] = [(port, directions[port]) for port in ports]
    return cells


def flavor_module(base, flavor, ports, delay):
    lines = [f"module {base}_ASAP7_75t_{flavor} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = []
    for port, direction in ports:
        if direction == "output" and port in DELAYED_OUTPUTS:
            lines.append(f"  wire {port}_model;")
            lines.append(f"  assign #({delay}) {port} = {port}_model;")
            connections.append(f".{port}({port}_model)")
        else:
            connections.append(f".{port}({port})")
    lines.append(f"  {base}_ASAP7_75t_R model ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines)


def main(argv):
    parser = argparse.ArgumentParser(description="LVT and SLVT names for the kit's RVT cell models")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.1", help="clock to output delay of flops and latches, ns")
    arguments = parser.parse_args(argv)

    cells = {}
    for path in arguments.models:
        with open(path) as model:
            cells.update(cell_ports(model.read()))
    if not cells:
        print("no cell models found", file=sys.stderr)
        return 1

    # The kit's models carry zero delays, so a flop's new output would race the clock through
    # the buffers and gates of the clock tree. A small output delay on every flop and latch puts
    # the new data after every clock pin has seen its edge.
    modules = ["`timescale 1ns/1ps"]
    for base in sorted(cells):
        for flavor in ("L", "SL"):
            modules.append(flavor_module(base, flavor, cells[base], arguments.delay))
    with open(arguments.out, "w") as out:
        out.write("\n\n".join(modules) + "\n")
    delayed = sum(any(port in DELAYED_OUTPUTS for port, _ in ports) for ports in cells.values())
    print(f"{arguments.out}: {len(cells)} cells in two flavors, {delayed} with an output delay")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
