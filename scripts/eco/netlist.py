import re

CONSTANTS = {"1'b0", "1'b1"}

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
TERM = re.compile(r"\\\S+|[^\s,{}()]+")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def canonical(token):
    """The database name of a Verilog identifier or bit select."""
    if token.startswith("\\"):
        name = token[1:].rstrip()
        return name.replace("[", "\\[").replace("]", "\\]")
    return token


PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$")


def verilog_name(name):
    """The Verilog spelling of a database name."""
    if PLAIN.match(name) or name in CONSTANTS:
        return name
    return "\\" + name.replace("\\", "") + " "


def read_pins(connections, name):
    """Pin -> net. A bus pin given as a concatenation becomes one pin per bit, most significant first."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(connections, position)
        if not match:
            return pins
        pin = match.group(1)
        depth = 1
        index = match.end()
        while depth:
            if index >= len(connections):
                raise ValueError(f"{name}: unbalanced connection of {pin}")
            character = connections[index]
            if character == "\\":
                while index < len(connections) and not connections[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            index += 1
        expression = connections[match.end():index - 1].strip()
        position = index
        if expression.startswith("{"):
            terms = TERM.findall(expression)
            for bit, term in enumerate(terms):
                pins[f"{pin}[{len(terms) - 1 - bit}]"] = canonical(term)
        else:
            pins[pin] = canonical(expression) if expression else ""


class Instance:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins  # pin -> net name, "" where unconnected


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        body_start = text.index(";") + 1
        end = text.rindex("endmodule")
        self.head = text[:body_start]
        self.declarations = []
        self.instances = {}
        self.raw = {}
        self.order = []
        for raw in text[body_start:end].split(";"):
            statement = raw.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout", "wire"):
                # An escaped name ends at white space, which is kept.
                self.declarations.append(raw.lstrip())
                continue
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: cannot read statement: {statement[:80]}")
            master, raw_name, connections = match.groups()
            name = canonical(raw_name)
            if name in self.instances:
                raise ValueError(f"{path}: instance {name} appears twice")
            self.instances[name] = Instance(name, master, read_pins(connections, name))
            self.raw[name] = raw.strip()
            self.order.append(name)

    def nets(self):
        """Net name -> list of (instance, pin)."""
        table = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net and net not in CONSTANTS:
                    table.setdefault(net, []).append((instance.name, pin))
        return table

    def port_nets(self):
        """Nets that are ports, one name per bit."""
        names = set()
        for statement in self.declarations:
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)", statement.strip(), re.S)
            if not match:
                continue
            _, msb, lsb, rest = match.groups()
            for token in re.findall(r"\\\S+|[^\s,]+", rest):
                name = canonical(token)
                if msb is None:
                    names.add(name)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        return names

    def write(self, path, new_wires=(), changed=()):
        with open(path, "w") as file:
            file.write(self.head + "\n")
            for statement in self.declarations:
                file.write(f" {statement};\n")
            for name in new_wires:
                file.write(f" wire {verilog_name(name)};\n")
            file.write("\n")
            for name in self.order:
                instance = self.instances[name]
                if name in self.raw and name not in changed:
                    file.write(f" {self.raw[name]};\n")
                    continue
                if any("[" in pin for pin in instance.pins):
                    raise ValueError(f"{name}: a changed bus connection cannot be written")
                connections = ",\n    ".join(
                    f".{pin}({verilog_name(net) if net else ''})" for pin, net in instance.pins.items())
                file.write(f" {instance.master} {verilog_name(name)} ({connections});\n")
            file.write("endmodule\n")


OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def drivers(netlist):
    """Net -> (instance, pin) of the cell output that drives it."""
    table = {}
    for name, instance in netlist.instances.items():
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS and net:
                table[net] = (name, pin)
    return table


def cone(netlist, driver_of, net, seen=None):
    """The fan-in cone of a net as text: masters and pins down to registers and ports."""
    seen = set() if seen is None else seen
    driver = driver_of.get(net)
    if driver is None:
        return f"<{net}>"
    name, _ = driver
    instance = netlist.instances[name]
    if "__sdf" in instance.master or "__df" in instance.master or name in seen:
        return f"[{name}]"
    seen.add(name)
    inputs = ",".join(f"{pin}={cone(netlist, driver_of, other, seen)}"
                      for pin, other in sorted(instance.pins.items()) if pin not in OUTPUT_PINS)
    return f"{instance.master}({inputs})"


class Placement:
    """Instance origins in microns and the die, read from a DEF."""

    def __init__(self, path):
        self.location = {}
        self.units = 1000.0
        self.die = None
        section = None
        with open(path) as file:
            for line in file:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        numbers = [float(value) / self.units for value in re.findall(r"-?\d+", line)]
                        self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                    elif line.startswith("COMPONENTS"):
                        section = "components"
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                match = COMPONENT.match(line)
                if match:
                    name, _, x, y, _ = match.groups()
                    self.location[name] = (int(x) / self.units, int(y) / self.units)
        if section is None:
            raise ValueError(f"{path}: no COMPONENTS section")


SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")


def spares(netlist):
    """Spare cells by kind: kind -> list of (name, group). Tie cells are left out."""
    table = {}
    for name in netlist.order:
        match = SPARE.match(name)
        if match:
            table.setdefault(match.group(2), []).append((name, int(match.group(1))))
    return table


def spare_masters(netlist):
    """Master -> kind, from the spare cells that the netlist holds."""
    masters = {}
    for kind, cells in spares(netlist).items():
        for name, _ in cells:
            master = netlist.instances[name].master
            if masters.setdefault(master, kind) != kind:
                raise ValueError(f"master {master} serves two spare kinds")
    return masters


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Library:
    """Pin direction and use of every master, and the macros, from LEF files."""

    def __init__(self, paths):
        self.pins = {}
        self.macros = set()
        for path in paths:
            master = pin = None
            with open(path) as file:
                for line in file:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        master, pin = words[1], None
                        self.pins[master] = {}
                    elif master is None:
                        continue
                    elif words[0] == "CLASS" and pin is None and words[1] == "BLOCK":
                        self.macros.add(master)
                    elif words[0] == "PIN":
                        pin = words[1]
                        self.pins[master][pin] = ["INPUT", "SIGNAL"]
                    elif words[0] == "DIRECTION" and pin:
                        self.pins[master][pin][0] = words[1]
                    elif words[0] == "USE" and pin:
                        self.pins[master][pin][1] = words[1]
                    elif words[0] == "END" and len(words) > 1:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == master:
                            master = None

    def direction(self, master, pin):
        pins = self.pins.get(master)
        if pins is None:
            raise KeyError(f"no LEF for {master}")
        entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if entry is None:
            raise KeyError(f"{master} has no pin {pin}")
        return entry[0]

    def is_clock(self, master, pin):
        entry = self.pins.get(master, {}).get(pin)
        return entry is not None and entry[1] == "CLOCK"
