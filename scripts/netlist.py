import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.DOTALL)
CONSTANT = re.compile(r"(\d+)'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+")
DIRECTIONS = ("input", "output", "inout")

# ASAP7 names end in the flavour (R, L, SL or SRAM)
CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DFH|DHL|DLL|ICG)")
LOGIC = re.compile(r"^(INV|BUF|HB\d|CKINV|NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI|AO|OA|A2O1A1|O2A1O1|MAJ|FA|HA|TIE)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PIN = re.compile(r"^(Y|QN?\d*|GCLK|H|L|CON|SN)$")

# macros and partitions of the design, listed rather than classified
BLOCKS = {"fakeram7_128x64", "fakeregfile_128x64", "acs_channel"}


class NetlistError(Exception):
    pass


def cell_kind(cell):
    if cell in BLOCKS:
        return "block"
    match = CELL.match(cell)
    if not match:
        raise NetlistError(f"unknown cell {cell}")
    base = match.group("base")
    for kind, pattern in (("physical", PHYSICAL), ("register", REGISTER), ("logic", LOGIC)):
        if pattern.match(base):
            return kind
    raise NetlistError(f"unknown cell {cell}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, select=None):
        if select is not None:
            high, low = select
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in self.ranges:
            return self.bits(name, self.ranges[name])
        return [name]


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")

        text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
        self.tokens = []
        for number, line in enumerate(text.split("\n"), 1):
            self.tokens += [(token, number) for token in TOKEN.findall(line)]
        self.position = 0

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", token):
            self.fail(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a number, found '{token}'")
        return int(token)

    def select(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek() == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            following = self.tokens[self.position + 1][0] if self.position + 1 < len(self.tokens) else None
            if (self.peek() or "").isdigit() and following == "{":
                count = self.number()
                self.take("{")
                bits = self.expression(module) * count
                self.take("}")
                self.take("}")
                return bits
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        constant = CONSTANT.fullmatch(token or "")
        if constant:
            self.take()
            return [None] * int(constant.group(1))
        name = self.name()
        if self.peek() == "[":
            high, low = self.select()
            return module.bits(name, (high, low))
        return module.bits(name)

    def declaration(self, module, keyword):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        select = self.select() if self.peek() == "[" else None
        while True:
            name = self.name()
            if select is not None:
                module.ranges[name] = select
            if keyword in DIRECTIONS:
                module.ports[name] = keyword
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module, cell):
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "logic"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        self.fail("assignment widths differ")
                    module.assigns += zip(target, source)
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif token is not None and (token.startswith("\\") or re.match(r"^[A-Za-z_]\w*$", token)):
                self.instance(module, self.name())
            else:
                self.fail(f"cannot parse '{token}'")

    def read(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.fail(f"cannot parse '{self.peek()}'")
            module = self.module()
            modules[module.name] = module
        if not modules:
            raise NetlistError(f"{self.path}: no module")
        return modules


def read_verilog(path):
    return Reader(path).read()
