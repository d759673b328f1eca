import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
PHYSICAL_MASTER = re.compile(r"__(decap|fill|tap)")


def figure(name, value, limit, ok):
    print(f"{name} {value} {limit} {'PASS' if ok else 'FAIL'}")
    return ok


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# NETLIST
class Netlist:
    def __init__(self, path, top=None):
        self.ports = {}
        self.instances = []
        self.assigns = []
        with open(path) as f:
            tokens = [t for t in TOKEN.findall(f.read()) if not t.startswith(("/*", "//"))]
        modules = self.split_modules(tokens)
        if not modules:
            fail(f"{path}: no module found")
        if top is None:
            top = list(modules)[-1]
        if top not in modules:
            fail(f"{path}: no module {top}")
        for statement in modules[top]:
            self.read_statement(statement)

    @staticmethod
    def split_modules(tokens):
        modules = {}
        current = None
        statement = []
        for token in tokens:
            if token == "module" and current is None:
                current = []
                statement = []
                continue
            if current is None:
                continue
            if token == "endmodule":
                modules[name_of(current[0][0])] = current[1:]
                current = None
                continue
            if token == ";":
                current.append(statement)
                statement = []
            else:
                statement.append(token)
        return modules

    def read_statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout"):
            rest = [t for t in tokens[1:] if t not in ("wire", "logic", "reg")]
            width = None
            if rest[0] == "[":
                close = rest.index("]")
                msb, lsb = int(rest[1]), int(rest[3])
                width = (msb, lsb)
                rest = rest[close + 1:]
            for name in rest:
                if name != ",":
                    self.ports[name_of(name)] = (head, width)
        elif head == "assign":
            equals = tokens.index("=")
            self.assigns.append((self.expression(tokens[1:equals]), self.expression(tokens[equals + 1:])))
        elif head in ("wire", "supply0", "supply1", "tri", "reg"):
            return
        elif len(tokens) > 2 and tokens[1] != "=":
            self.read_instance(tokens)

    @staticmethod
    def expression(tokens):
        text = "".join(name_of(t) if t.startswith("\\") else t for t in tokens)
        return text

    def read_instance(self, tokens):
        cell = name_of(tokens[0])
        index = 1
        if tokens[index] == "#":
            depth = 0
            while True:
                index += 1
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = name_of(tokens[index])
        pins = {}
        body = tokens[index + 2:-1]
        position = 0
        while position < len(body):
            if body[position] == ".":
                pin = body[position + 1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if body[end] == "(":
                        depth += 1
                    elif body[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = self.expression(body[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances.append((cell, name, pins))


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as f:
            text = f.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", match.group(2))
            masters[match.group(1)] = {
                "area": float(size.group(1)) * float(size.group(2)) if size else 0.0,
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1) if kind else "CORE",
            }
    return masters


def read_sites(paths):
    sites = {}
    for path in paths:
        with open(path) as f:
            text = f.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sites


def is_macro(master):
    return master["class"].startswith(("BLOCK", "RING", "PAD"))


def is_logic(name, master):
    # Fill, decap and taps are left out, as the sign-off cell area does.
    return not is_macro(master) and master["class"] == "CORE" and not PHYSICAL_MASTER.search(name)


# DEF
def read_def(path):
    with open(path) as f:
        text = f.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        fail(f"{path}: no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "components": {}}

    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, across, up, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                               int(step_x) / scale, int(step_y) / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
            design["components"][name_of(match.group(1)).replace("\\", "")] = match.group(2)
    return design


# LIBERTY
def asynchronous_cells(path):
    cells = set()
    with open(path) as f:
        text = f.read()
    parts = re.split(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, flags=re.M)
    for index in range(1, len(parts), 2):
        body = parts[index + 1]
        state = re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(", body, re.M)
        if state and re.search(r"^\s*(clear|preset)\s*:", body, re.M):
            cells.add(parts[index])
    return cells
