# ============================================================================
# netlist.py : reader of flat gate-level Verilog netlists
# ============================================================================

import re
import sys


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.assigns = {}


DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b")
INSTANCE    = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN         = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)")
RANGE       = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")


def normal(net):
    """A net as one token, without the blank that ends an escaped name."""
    net = net.strip()
    if net.startswith("\\"):
        net = net.split()[0]
    return net


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    for match in re.finditer(r"\bendmodule\b|;", text):
        statement = text[position:match.start()].strip()
        position = match.end()
        if match.group(0) == "endmodule":
            if statement:
                raise NetlistError("text before endmodule: " + statement[:80])
            yield "endmodule"
        elif statement:
            yield statement
    if text[position:].strip():
        raise NetlistError("text after the last module: " + text[position:].strip()[:80])


def read(path):
    """Modules of one netlist, by name. Anything that is not a port, net,
    assignment or instance stops the reader."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(str(error))
    modules = {}
    module = None
    for statement in statements(text):
        if statement.startswith("`timescale"):
            continue
        if statement == "endmodule":
            if module is None:
                raise NetlistError("endmodule outside a module")
            modules[module.name] = module
            module = None
            continue
        if statement.startswith("module "):
            match = re.match(r"module\s+(\S+)", statement)
            module = Module(match.group(1))
            continue
        if module is None:
            raise NetlistError("statement outside a module: " + statement[:80])
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            if kind in ("input", "output", "inout"):
                rest = statement[len(kind):]
                bits = RANGE.search(rest)
                rest = RANGE.sub(" ", rest)
                for name in rest.replace(",", " ").split():
                    if bits:
                        high, low = int(bits.group(1)), int(bits.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            module.ports["%s[%d]" % (name, bit)] = kind
                    else:
                        module.ports[name] = kind
            continue
        if statement.startswith("assign "):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise NetlistError("unparsed assignment: " + statement[:80])
            module.assigns[normal(match.group(1))] = normal(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError("unparsed statement: " + statement[:80])
        cell, name, body = match.groups()
        pins = {}
        for pin in PIN.finditer(body):
            pins[pin.group(1)] = normal(pin.group(2))
        leftover = PIN.sub("", body).replace(",", "").strip()
        if leftover:
            raise NetlistError("unparsed connection in %s: %s" % (name, leftover[:80]))
        module.instances.append(Instance(cell, normal(name), pins))
    if module is not None:
        raise NetlistError("module %s has no endmodule" % module.name)
    if not modules:
        raise NetlistError("no module in " + path)
    return modules


def fail(message):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(1)
