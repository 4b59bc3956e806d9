#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of polar_tx.

    eco_patch.py cut OLD.v NEW.v FOLDER
    eco_patch.py patch [--prefix PREFIX] OLD.v NEW.v CHANGED.txt LAYOUT.def PATCH.txt PATCHED.v

Both netlists come from the same synthesis script, so registers keep their
names. 'cut' writes both netlists with the new registers taken out and their
outputs made inputs of the same names, so that an equivalence check can pair
every register and list the endpoints whose function changed. 'patch' takes
that list, copies the new cone of each changed endpoint and each new
register, reusing every net whose cone is built the same way in the old
netlist and whose driver the old layout still holds with the same function,
and writes it as PATCH.txt for the layout. PATCHED.v is the old
netlist with the same patch applied, for a check against NEW.v before the
layout is touched. With LAYOUT.def given as -, every old net may be reused.
New cells and nets take PREFIX (eco11_ by default), and a new name that OLD.v
already holds stops the patch.
"""

import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
PREFIX = "eco11_"
CUT = "eco_cut"


def parse(path):
    text = open(path).read()
    body_start = re.search(r"^[ \t]*(?!module\b|input\b|output\b|wire\b)\w+[ \t]+(\\\S+|\w+)\s*\(",
                           text, flags=re.M).start()
    header = text[:body_start]
    header = re.sub(r"/\*.*?\*/", "", header, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", header, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    pattern = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\n\s*\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text, body_start):
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", body, flags=re.S):
            connection = connection.strip()
            if connection.startswith("{"):
                nets = [net.strip() for net in connection[1:-1].split(",")]
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif connection:
                pins[pin] = connection
        instances[name] = (master, pins)
    return text[:body_start], ports, instances


def base_function(master):
    return re.sub(r"x\d*p?\d+_ASAP7_75t_[A-Z]+$", "", master)


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def is_sequential(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake"))


def write_netlist(path, header, extra_ports, extra_wires, instances):
    if extra_ports:
        header = re.sub(r"\);", ", " + ", ".join(extra_ports) + ");", header, count=1)
        header += "".join(f"  input {port};\n" for port in extra_ports)
    header += "".join(f"  wire {wire};\n" for wire in extra_wires)
    lines = [header]
    for name, (master, pins) in instances.items():
        escaped = name if re.match(r"^\w+$", name) else f"\\{name} "
        groups = defaultdict(dict)
        for pin, net in pins.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                groups[match.group(1)][int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [net[index] for index in sorted(net, reverse=True)]
                connections.append(f"    .{pin}({{ {', '.join(bits)} }})")
            else:
                connections.append(f"    .{pin}({net})")
        lines.append(f"  {master} {escaped} (\n" + ",\n".join(connections) + "\n  );\n")
    lines.append("endmodule\n")
    open(path, "w").write("".join(lines))


class Netlist:
    """A netlist with a structural key for the cone behind every net. Keys
    are interned in a table shared by both netlists, so equal cones get equal
    numbers."""

    def __init__(self, path, table):
        self.header, self.ports, self.instances = parse(path)
        self.table = table
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if is_output(pin):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.keys = {}

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def key(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.keys:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise SystemExit(f"net {current} has no driver")
            if source[0] == "port":
                self.keys[current] = self.intern(("port", source[1]))
                stack.pop()
                continue
            name, pin = source
            master, pins = self.instances[name]
            function = base_function(master)
            if is_sequential(master):
                self.keys[current] = self.intern(("register", name, pin))
                stack.pop()
                continue
            if function.startswith("TIE"):
                self.keys[current] = self.intern(("constant", function))
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if not is_output(p))
            waiting = [n for _, n in inputs if n not in self.keys]
            if waiting:
                stack.extend(waiting)
                continue
            if function == "BUF":
                self.keys[current] = self.keys[inputs[0][1]]
            else:
                self.keys[current] = self.intern(
                    (function, pin, tuple((p, self.keys[n]) for p, n in inputs)))
            stack.pop()
        return self.keys[net]

    def registers(self):
        return {name for name, (master, pins) in self.instances.items() if is_sequential(master)}

    def rename(self, renames):
        self.instances = {renames.get(name, name): cell for name, cell in self.instances.items()}
        self.driver = {net: source if source[0] == "port" else (renames.get(source[0], source[0]), source[1])
                       for net, source in self.driver.items()}
        self.loads = defaultdict(list, {net: [(renames.get(name, name), pin) for name, pin in loads]
                                        for net, loads in self.loads.items()})
        self.keys = {}


def align_registers(old, new):
    """Synthesis names a register after its RTL name and its flop kind, so a
    register that gains an enable is renamed. It takes the old name back."""
    by_rtl_name = defaultdict(list)
    for name in old.registers():
        by_rtl_name[name.split("$")[0]].append(name)
    renames = {}
    for name in sorted(new.registers() - old.registers()):
        matches = by_rtl_name.get(name.split("$")[0], [])
        if len(matches) == 1 and matches[0] not in new.instances:
            renames[name] = matches[0]
    if renames:
        new.rename(renames)
        print(f"eco: {len(renames)} registers take their old names: {', '.join(sorted(renames.values()))}")


def cut(old_path, new_path, folder):
    table = {}
    old = Netlist(old_path, table)
    new = Netlist(new_path, table)
    align_registers(old, new)
    added = sorted(new.registers() - old.registers())
    lost = sorted(old.registers() - new.registers())
    if lost:
        raise SystemExit(f"registers removed by the change: {lost[:5]}")
    for name in added:
        if not new.instances[name][0].startswith("DFF"):
            raise SystemExit(f"new sequential cell {name} is not a register")

    # The new registers' outputs become inputs named after the registers.
    renamed = {}
    ports = []
    for index, name in enumerate(added):
        port = f"{CUT}{index}"
        renamed[new.instances[name][1]["QN"]] = port
        ports.append(port)
    instances = {}
    for name, (master, pins) in new.instances.items():
        if name in added:
            continue
        instances[name] = (master, {pin: renamed.get(net, net) for pin, net in pins.items()})
    header = re.sub(r"^\s*wire (\S+);\n", lambda m: "" if m.group(1) in renamed else m.group(0),
                    new.header, flags=re.M)
    write_netlist(f"{folder}/new_cut.v", header, ports, [], instances)
    write_netlist(f"{folder}/old_cut.v", old.header, ports, [], old.instances)
    with open(f"{folder}/cut.txt", "w") as listing:
        for index, name in enumerate(added):
            listing.write(f"{CUT}{index} {name}\n")
    print(f"eco cut: {len(added)} new registers taken out")


def layout_cells(def_path):
    """Cell names and masters of a DEF's components."""
    cells = {}
    text = open(def_path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, flags=re.M):
        cells[name.replace("\\", "")] = master
    return cells


def patch(old_path, new_path, changed_path, layout_path, patch_path, patched_path, prefix=PREFIX):
    table = {}
    old = Netlist(old_path, table)
    new = Netlist(new_path, table)
    align_registers(old, new)
    layout = layout_cells(layout_path) if layout_path != "-" else \
        {name: master for name, (master, pins) in old.instances.items()}
    new_registers = sorted(new.registers() - old.registers())

    # changed endpoints, as register and pin
    changed = []
    for line in open(changed_path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, pin = line.rsplit(" ", 1)
        if name not in new.instances or pin not in new.instances[name][1]:
            raise SystemExit(f"{changed_path}: no endpoint {name} {pin} in {new_path}")
        changed.append((name, pin))

    # old nets by cone key, kept with their driver so that the layout can
    # find them after repair renamed or split them
    reusable = {}
    for net, source in old.driver.items():
        if source[0] == "port":
            continue
        name, pin = source
        function = base_function(old.instances[name][0])
        if function in ("BUF", "TIELO", "TIEHI"):
            continue
        if name not in layout or base_function(layout[name]) != function:
            continue
        reusable.setdefault(old.key(net), (net, name, pin))

    cells = {}
    netspec = {}

    def resolve(net):
        if net in netspec:
            return netspec[net]
        source = new.driver[net]
        if source[0] == "port":
            spec = f"port:{source[1]}"
        else:
            name, pin = source
            master = new.instances[name][0]
            function = base_function(master)
            if name in new_registers:
                spec = f"new:{prefix}{net}"
            elif is_sequential(master):
                spec = f"pin:{name}/{pin}"
            elif function == "TIELO":
                spec = "tie:0"
            elif function == "TIEHI":
                spec = "tie:1"
            elif new.key(net) in reusable:
                old_net, old_name, old_pin = reusable[new.key(net)]
                spec = f"pin:{old_name}/{old_pin}"
            else:
                spec = f"new:{prefix}{net}"
                cells[name] = master
        netspec[net] = spec
        return spec

    # cone copy, stopping at old nets, ports, registers and constants
    stack = [new.instances[name][1][pin] for name, pin in changed]
    for name in new_registers:
        stack.extend(net for pin, net in new.instances[name][1].items()
                     if pin != "CLK" and not is_output(pin))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if resolve(net).startswith("new:") and new.driver[net][0] not in new_registers:
            name = new.driver[net][0]
            stack.extend(input_net for pin, input_net in new.instances[name][1].items()
                         if not is_output(pin))

    # A name that the old netlist holds would replace its cell or join its net.
    taken = set(old.instances) | set(old.driver) | set(old.loads) | set(old.ports)
    taken |= set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;", old.header, flags=re.M))
    created = set(new_registers) | {f"{prefix}{name}" for name in cells}
    created |= {spec[4:] for spec in netspec.values() if spec.startswith("new:")}
    for name in new_registers:
        created |= {f"{prefix}{net}" for pin, net in new.instances[name][1].items() if is_output(pin)}
    clashes = sorted(created & taken)
    if clashes:
        raise SystemExit(f"{old_path} already holds {len(clashes)} names of the patch: {clashes[:5]}")

    lines = [f"# generated by flow/eco_patch.py from {old_path} and {new_path}\n"]
    for name in new_registers:
        master, pins = new.instances[name]
        siblings = sorted(other for other, _ in new.loads[pins["CLK"]]
                          if other in old.instances and other not in new_registers
                          and old.instances[other][0].startswith("DFF"))
        if not siblings:
            raise SystemExit(f"new register {name} has no clock sibling in the old netlist")
        lines.append(f"register {{{name}}} {master} {{{' '.join(siblings)}}}\n")
        for pin, net in sorted(pins.items()):
            if pin != "CLK":
                spec = f"new:{prefix}{net}" if is_output(pin) else resolve(net)
                lines.append(f"connect {{{name}}} {pin} {{{spec}}}\n")
    for name, master in sorted(cells.items()):
        lines.append(f"cell {{{prefix}{name}}} {master}\n")
        for pin, net in sorted(new.instances[name][1].items()):
            spec = f"new:{prefix}{net}" if is_output(pin) else resolve(net)
            lines.append(f"connect {{{prefix}{name}}} {pin} {{{spec}}}\n")
    for name, pin in changed:
        lines.append(f"reconnect {{{name}}} {pin} {{{resolve(new.instances[name][1][pin])}}}\n")
    open(patch_path, "w").write("".join(lines))

    # the same patch on the old netlist
    def net_of(spec):
        kind, value = spec.split(":", 1)
        if kind == "new":
            return value
        if kind == "port":
            return value
        if kind == "tie":
            return "1'b1" if value == "1" else "1'b0"
        name, pin = value.rsplit("/", 1)
        return old.instances[name][1][pin]

    instances = {name: (master, dict(pins)) for name, (master, pins) in old.instances.items()}
    wires = set()
    for name in new_registers:
        master, pins = new.instances[name]
        sibling = next(other for other, _ in new.loads[pins["CLK"]] if other in old.instances)
        connections = {"CLK": old.instances[sibling][1]["CLK"]}
        for pin, net in pins.items():
            if pin != "CLK":
                connections[pin] = f"{prefix}{net}" if is_output(pin) else net_of(resolve(net))
        instances[name] = (master, connections)
    for name, master in cells.items():
        connections = {}
        for pin, net in new.instances[name][1].items():
            connections[pin] = f"{prefix}{net}" if is_output(pin) else net_of(resolve(net))
        instances[f"{prefix}{name}"] = (master, connections)
    for name, pin in changed:
        instances[name][1][pin] = net_of(resolve(new.instances[name][1][pin]))
    for name in list(new_registers) + [f"{prefix}{name}" for name in cells]:
        wires.update(net for net in instances[name][1].values() if net.startswith(prefix))
    write_netlist(patched_path, old.header, [], sorted(wires), instances)

    reused = sum(1 for spec in netspec.values() if spec.startswith("pin:"))
    print(f"eco patch: {len(changed)} endpoints changed, {len(new_registers)} new registers, "
          f"{len(cells)} new cells, {reused} nets reused")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "cut":
        cut(*sys.argv[2:5])
    elif len(sys.argv) == 8 and sys.argv[1] == "patch":
        patch(*sys.argv[2:8])
    elif len(sys.argv) == 10 and sys.argv[1] == "patch" and sys.argv[2] == "--prefix":
        patch(*sys.argv[4:10], prefix=sys.argv[3])
    else:
        raise SystemExit(__doc__)
