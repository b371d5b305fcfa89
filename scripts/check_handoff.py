#!/usr/bin/env python3
import re
import sys


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"FAIL {path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\S+) ;", body)
        direction = re.search(r"DIRECTION (\S+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.append((layer, *map(float, found.groups())))
        pins[name] = {"use": use.group(1) if use else None,
                      "direction": direction.group(1) if direction else None,
                      "shapes": shapes}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    obstructed = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return width, height, pins, obstructed


def def_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL {path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL", "shapes": []})
        if placed and layers and placed.group(3) == "N":
            x, y = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in layers:
                pins[name]["shapes"].append((layer, (x + int(x1)) / units, (y + int(y1)) / units,
                                             (x + int(x2)) / units, (y + int(y2)) / units))
    return pins


def check_pins(lef, order, routed, sides):
    failures = []
    width, height, pins, obstructed = lef_macro(lef)
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edges = {side: [] for side in sides}
    for name, pin in signal.items():
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        places = {"south": (abs(y1) < 1e-6, x1 + x2), "north": (abs(y2 - height) < 1e-6, x1 + x2),
                  "west": (abs(x1) < 1e-6, y1 + y2), "east": (abs(x2 - width) < 1e-6, y1 + y2)}
        side = next((side for side in sides if places[side][0]), None)
        if side:
            edges[side].append((places[side][1] / 2, name))
        else:
            failures.append(f"{name} is on none of the edges {' '.join(sides)} ({x1} {y1})")
    found = [f"{side} {name}" for side in sides for _, name in sorted(edges[side])]
    if order:
        wanted = [line.strip() for line in open(order) if line.strip()]
        if found != wanted:
            first = next((i for i, (a, b) in enumerate(zip(found, wanted)) if a != b), min(len(found), len(wanted)))
            failures.append(f"pin order differs from {order} at place {first}: LEF "
                            f"{found[first] if first < len(found) else 'nothing'}, order file "
                            f"{wanted[first] if first < len(wanted) else 'nothing'} "
                            f"({len(found)} LEF pins, {len(wanted)} in the order)")
    routed_pins = def_pins(routed)
    routed_signal = {name for name, pin in routed_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signal) != routed_signal:
        failures.append(f"LEF and DEF signal pins differ: only in LEF {sorted(set(signal) - routed_signal)[:5]}, "
                        f"only in DEF {sorted(routed_signal - set(signal))[:5]}")
    moved = []
    for name in sorted(set(signal) & routed_signal):
        lef_shapes = sorted((s[0], *(round(v, 3) for v in s[1:])) for s in signal[name]["shapes"])
        def_shapes = sorted((s[0], *(round(v, 3) for v in s[1:])) for s in routed_pins[name]["shapes"])
        if lef_shapes != def_shapes:
            moved.append(f"{name} LEF {lef_shapes[:1]} DEF {def_shapes[:1]}")
    if moved:
        failures.append(f"{len(moved)} pins differ in layer or place from the DEF, first {moved[0]}")
    supply = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    layers = {name: sorted({s[0] for s in pin["shapes"]}) for name, pin in supply.items()}
    print(f"pins {lef}: {', '.join(f'{len(edges[side])} {side}' for side in sides)}, supplies {layers}, "
          f"obstructions on {' '.join(obstructed)}")
    return failures, layers, obstructed


def verilog_ports(path, module):
    text = open(path).read()
    body = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        raise SystemExit(f"FAIL {path}: no module {module}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                body.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def liberty_ports(path, cell):
    text = open(path).read()
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        raise SystemExit(f"FAIL {path}: no cell {cell}")
    ports = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;',
                                      text[start.end():], re.M):
        ports[name] = direction
    return ports


def check_ports(liberty, netlist, module, supplies):
    wanted = verilog_ports(netlist, module)
    found = liberty_ports(liberty, module)
    missing = [name for name in supplies if name not in found]
    found = {name: direction for name, direction in found.items() if name not in supplies}
    failures = [f"supply pin {name} missing" for name in missing]
    if not wanted:
        failures.append(f"no ports of {module} read from {netlist}")
    if set(found) != set(wanted):
        failures.append(f"only in the Liberty {sorted(set(found) - set(wanted))[:5]}, "
                        f"only in the netlist {sorted(set(wanted) - set(found))[:5]}")
    turned = [name for name in set(found) & set(wanted) if found[name] != wanted[name]]
    if turned:
        failures.append(f"{len(turned)} ports with another direction, first {turned[0]}")
    print(f"ports {liberty}: {len(found)} Liberty signal pins, {len(wanted)} netlist ports")
    return failures


def main():
    command = sys.argv[1]
    if command == "pins":
        lef, order, routed, sides, supply, obstructed = sys.argv[2:8]
        failures, layers, obstructions = check_pins(lef, order if order != "-" else None, routed, sides.split())
        for name in ("VDD", "VSS"):
            if supply and layers.get(name) != sorted(supply.split()):
                failures.append(f"{name} pin layers {layers.get(name)}, not {supply}")
        if obstructed and [layer for layer in obstructions if layer.startswith("M")] != obstructed.split():
            failures.append(f"metal obstructions {obstructions}, not {obstructed}")
        label = f"pins {lef}"
    elif command == "ports":
        liberty, netlist, module, supplies = sys.argv[2:6]
        failures = check_ports(liberty, netlist, module, supplies.split())
        label = f"ports {liberty}"
    elif command == "wrapper":
        netlist, module = sys.argv[2:4]
        ports = verilog_ports(netlist, module)
        buses = {}
        for port, direction in ports.items():
            base = port.split("[")[0]
            buses.setdefault(base, [direction, 0])
            if "[" in port:
                buses[base][1] = max(buses[base][1], int(port.split("[")[1][:-1]) + 1)
        print(f"module wrapper ({', '.join(buses)});")
        for base, (direction, width) in buses.items():
            print(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{base};")
        print(f"  {module} block ({', '.join(f'.{base}({base})' for base in buses)});")
        print("endmodule")
        return
    else:
        raise SystemExit(f"check_handoff.py: unknown command {command}")
    for failure in failures:
        print(f"  {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {label}")
    sys.exit(1 if failures else 0)


main()
