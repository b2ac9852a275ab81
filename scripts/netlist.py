# ============================================================================
#  netlist.py   reader of flat gate-level netlists and LEF pins
# ============================================================================

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=]")


class NetlistError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions and classes of every macro in the LEF files."""
    directions = defaultdict(dict)
    classes = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not directions:
        raise NetlistError("no pins in the LEF files %s" % " ".join(paths))
    return directions, classes


def canonical(name):
    """Escaped identifiers lose their backslash, so that names compare."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_paths):
        self.directions, self.classes = read_lef_pins(lef_paths)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self._read(path)
        self._connect()

    # ------------------------------------------------------------------------
    #  Parsing
    # ------------------------------------------------------------------------

    def _read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise NetlistError("%s holds %d modules, not one flat module" % (path, len(modules)))
        body = text[text.index("module"):]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            self._statement(tokens, statement)

    def _range(self, tokens, at):
        if at < len(tokens) and tokens[at] == "[":
            high, low = int(tokens[at + 1]), int(tokens[at + 3])
            return (high, low), at + 5
        return None, at

    def _statement(self, tokens, text):
        head = tokens[0]
        if head in ("module", "endmodule"):
            if head == "endmodule" and len(tokens) > 1:
                self._statement(tokens[1:], text)
            return
        if head in ("input", "output", "inout", "wire"):
            span, at = self._range(tokens, 1)
            for name in tokens[at:]:
                if name == ",":
                    continue
                name = canonical(name)
                self.widths[name] = span
                if head != "wire":
                    self.ports[name] = head
            return
        if head == "assign":
            at = tokens.index("=")
            left = self._bits(tokens[1:at])
            right = self._bits(tokens[at + 1:])
            if len(left) != len(right):
                raise NetlistError("unparsed assignment: %s" % " ".join(tokens))
            for target, source in zip(left, right):
                self.aliases[target] = source
            return
        if len(tokens) >= 3 and tokens[2] == "(":
            cell, name = tokens[0], canonical(tokens[1])
            if cell not in self.directions:
                raise NetlistError("instance %s of %s, a cell that no LEF holds" % (name, cell))
            pins = {}
            at = 3
            while at < len(tokens):
                if tokens[at] == ".":
                    pin = tokens[at + 1]
                    depth, end = 0, at + 2
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = self._bits(tokens[at + 3:end])
                    at = end + 1
                else:
                    at += 1
            self.instances[name] = (cell, pins)
            return
        raise NetlistError("unparsed statement: %s" % " ".join(tokens[:8]))

    def _bits(self, tokens):
        """Bits of an expression, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            bits, part, depth = [], [], 0
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits += self._bits(part)
                    part = []
                    continue
                depth += token in ("{", "[") and 1 or 0
                depth -= token in ("}", "]") and 1 or 0
                part.append(token)
            return bits + self._bits(part)
        if re.match(r"\d+'[bB]", tokens[0]):
            value = tokens[0].split("'")[1][1:].replace("_", "")
            width = int(tokens[0].split("'")[0])
            return ["1'b" + v for v in value.rjust(width, value[0] if value[0] in "xz" else "0")]
        name = canonical(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[":
            return ["%s[%s]" % (name, tokens[2])]
        if len(tokens) == 6 and tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            step = 1 if low >= high else -1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        if len(tokens) == 1:
            span = self.widths.get(name)
            if span is None:
                return [name]
            high, low = span
            step = 1 if low >= high else -1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
        raise NetlistError("unparsed connection: %s" % " ".join(tokens))

    # ------------------------------------------------------------------------
    #  Connectivity
    # ------------------------------------------------------------------------

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 100:
                raise NetlistError("assignment loop at %s" % net)
        return net

    def _connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                count = len(bits)
                for index, net in enumerate(bits):
                    bit = "%s[%d]" % (pin, count - 1 - index)
                    if pin in self.directions[cell]:
                        bit = pin if count == 1 else bit
                    direction = self.directions[cell].get(bit, self.directions[cell].get(pin))
                    if direction is None:
                        raise NetlistError("pin %s of %s is not in the LEF of %s" % (bit, name, cell))
                    net = self.resolve(net)
                    if direction == "OUTPUT":
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        for port, direction in self.ports.items():
            for net in self._bits([port]):
                if direction == "input":
                    self.driver[net] = ("PIN", net)
                else:
                    self.loads[self.resolve(net)].append(("PIN", net))

    def net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin in pins:
            bits = pins[pin]
            if len(bits) != 1:
                raise NetlistError("pin %s of %s is a bus" % (pin, instance))
            return self.resolve(bits[0])
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return self.resolve(bits[len(bits) - 1 - int(match.group(2))])
        return None

    def cell(self, instance):
        return self.instances[instance][0]
