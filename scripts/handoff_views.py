# Hand-off view readers

import bisect
import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    text = open(path, errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position < count and tokens[position] == ":":
            end = tokens.index(";", position)
            value = " ".join(tokens[position + 1:end]).strip('"')
            stack[-1].attrs[name] = value
            position = end + 1
        elif position < count and tokens[position] == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
        else:
            raise ValueError(f"{path}: cannot read the Liberty statement at '{name}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    """A lookup table with OpenSTA's linear interpolation and extrapolation."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        variables = []
        indices = []
        for axis in (1, 2):
            variable = template.attrs.get(f"variable_{axis}") if template else None
            index = group.attrs.get(f"index_{axis}") or (template.attrs.get(f"index_{axis}") if template else None)
            if variable is None and index is None:
                break
            variables.append(variable)
            indices.append(numbers(index))
        self.variables = variables
        self.indices = indices
        self.values = numbers(group.attrs["values"])
        expected = 1
        for index in indices:
            expected *= len(index)
        if len(self.values) != expected:
            raise ValueError(f"table {group.kind}: {len(self.values)} values for {expected} places")

    @staticmethod
    def _segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
        return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

    def lookup(self, **by_variable):
        points = [by_variable[variable] for variable in self.variables]
        if not points:
            return self.values[0]
        if len(points) == 1:
            low, high, weight = self._segment(self.indices[0], points[0])
            return self.values[low] + weight * (self.values[high] - self.values[low])
        low1, high1, weight1 = self._segment(self.indices[0], points[0])
        low2, high2, weight2 = self._segment(self.indices[1], points[1])
        width = len(self.indices[1])
        corner = lambda row, column: self.values[row * width + column]
        top = corner(low1, low2) + weight2 * (corner(low1, high2) - corner(low1, low2))
        bottom = corner(high1, low2) + weight2 * (corner(high1, high2) - corner(high1, low2))
        return top + weight1 * (bottom - top)


class LibertyCell:
    def __init__(self, library, cell):
        self.library = library
        self.cell = cell
        self.templates = {group.name(): group for group in library.find("lu_table_template")}
        self.types = {group.name(): group for group in library.find("type")}
        self.pins = {}
        self.buses = {}
        for pin in cell.find("pin"):
            self.pins[pin.name()] = pin
        for bus in cell.find("bus"):
            kind = self.types.get(bus.attrs.get("bus_type"))
            if kind is None:
                raise ValueError(f"bus {bus.name()} has no type")
            self.buses[bus.name()] = (int(kind.attrs["bit_from"]), int(kind.attrs["bit_to"]), bus.attrs.get("direction"))
            for pin in bus.find("pin"):
                self.pins[pin.name()] = pin
        self.pg_pins = {pin.name(): pin.attrs.get("pg_type") for pin in cell.find("pg_pin")}

    def direction(self, name):
        pin = self.pins[name]
        if "direction" in pin.attrs:
            return pin.attrs["direction"]
        bus = name.split("[")[0]
        return self.buses[bus][2]

    def arcs(self, name):
        return self.pins[name].find("timing")

    def table(self, group):
        return Table(group, self.templates)


def read_liberty_cell(path, cell_name):
    library = read_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise ValueError(f"{path}: no cell {cell_name}")
    return LibertyCell(library, cells[0])


def liberty_directions(path):
    """Pin directions of every cell in a library, by a light scan of the text."""
    text = open(path, errors="replace").read()
    directions = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text):
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{\s*(?:[^{}]*?)direction\s*:\s*"?(\w+)', body):
            pins[pin.group(1)] = pin.group(2)
        directions[match.group(1)] = pins
    return directions


# LEF

class LefMacro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.pins = {}
        self.obstructions = {}


def read_lef(path):
    macros = {}
    macro = None
    pin = None
    section = None
    layer = None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ").split()
        keyword = words[0]
        if keyword == "MACRO":
            macro = LefMacro(words[1])
            macros[macro.name] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE":
            macro.size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and section is None:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro.pins[words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
            if section == "obs":
                macro.obstructions.setdefault(layer, [])
        elif keyword == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro.obstructions[layer].append(box)
        elif keyword == "END":
            if section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
            elif len(words) > 1 and words[1] == macro.name:
                macro = None
    return macros


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|[\[\]():;,.{}=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        declared = self.ports.get(name) or self.wires.get(name)
        if declared and declared[1] is not None:
            msb, lsb = declared[1]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        found = {}
        for name in self.order:
            direction = self.ports[name][0]
            for bit in self.bits(name):
                found[bit] = direction
        return found


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module, at):
        token = tokens[at]
        if token == "{":
            parts = []
            at += 1
            while tokens[at] != "}":
                if tokens[at] == ",":
                    at += 1
                    continue
                bits, at = expression(module, at)
                parts.extend(bits)
            return parts, at + 1
        if "'" in token:
            width = int(token.split("'")[0])
            return [f"1'b{digit}" for digit in token.split("'")[1][1:].zfill(width)[-width:]], at + 1
        name = name_of(token)
        at += 1
        if at < len(tokens) and tokens[at] == "[":
            if tokens[at + 2] == ":":
                msb, lsb = int(tokens[at + 1]), int(tokens[at + 3])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], at + 5
            return [f"{name}[{tokens[at + 1]}]"], at + 3
        return module.bits(name), at

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name_of(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == "(":
            while tokens[position] != ")":
                if tokens[position] not in ("(", ","):
                    module.order.append(name_of(tokens[position]))
                position += 1
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = name_of(tokens[position])
                        if keyword == "wire":
                            module.wires[name] = ("wire", width)
                        else:
                            module.ports[name] = (keyword, width)
                    position += 1
                position += 1
            elif keyword == "assign":
                left, position = expression(module, position + 1)
                right, position = expression(module, position + 1)
                module.assigns.extend(zip(left, right))
                position += 1
            else:
                cell = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 2
                pins = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = name_of(tokens[position + 1])
                        position += 3
                        if tokens[position] == ")":
                            pins[pin] = []
                        else:
                            pins[pin], position = expression(module, position)
                    position += 1
                module.instances[instance] = (cell, pins)
                position = tokens.index(";", position) + 1
        position += 1
    return modules


def expand_bus(text):
    """Bit names of 'name', 'name[3]' or 'name[0:63]', in the order written."""
    match = re.fullmatch(r"([\w$]+)\[(\d+):(\d+)\]", text)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return [f"{match.group(1)}[{bit}]" for bit in range(first, last + step, step)]
    return [text]


def bus_of(bit):
    return bit.split("[")[0]
