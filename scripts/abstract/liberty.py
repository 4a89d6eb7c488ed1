"""A strict reader of Liberty files, which fails on any token outside the grammar."""

import bisect
import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[A-Za-z0-9_.+\-!'\[\]$]+)
""", re.S | re.X)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.end_line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        for group in self.groups:
            if group.kind == kind and group.args and group.args[0] == name:
                return group
        return None


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text, path):
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        line = bisect.bisect_right(starts, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup in ("space", "comment"):
            continue
        yield match.lastgroup, match.group(), line
    yield "eof", "", len(starts)


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.stream = tokens(text, path)
        self.advance()

    def advance(self):
        self.previous_line = getattr(self, "line", 0)
        self.kind, self.text, self.line = next(self.stream)

    def expect(self, text):
        if self.text != text:
            self.fail(f"expected {text!r}")
        self.advance()

    def fail(self, message):
        raise LibertyError(f"{self.path}:{self.line}: {message}, found {self.text!r}")

    def value(self):
        if self.kind not in ("word", "string"):
            self.fail("expected a value")
        text = self.text
        self.advance()
        return text

    def arguments(self):
        self.expect("(")
        args = []
        while self.text != ")":
            args.append(unquote(self.value()))
            if self.text == ",":
                self.advance()
            elif self.text != ")":
                self.fail("expected ',' or ')'")
        self.advance()
        return args

    def body(self, group):
        while self.text != "}":
            if self.kind != "word":
                self.fail("expected a statement")
            name, line = self.text, self.line
            self.advance()
            if self.text == ":":
                self.advance()
                group.attributes.setdefault(name, []).append(unquote(self.value()))
                self.expect(";")
            elif self.text == "(":
                args = self.arguments()
                closed = self.previous_line
                if self.text == "{":
                    self.advance()
                    child = Group(name, args, line)
                    self.body(child)
                    child.end_line = self.line
                    self.expect("}")
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
                    # readers take a complex attribute that ends its line without the semicolon
                    if self.text == ";":
                        self.advance()
                    elif self.line == closed:
                        self.fail("expected ';'")
            else:
                self.fail(f"expected ':' or '(' after {name!r}")

    def library(self):
        if self.text != "library":
            self.fail("expected a library group")
        self.advance()
        library = Group("library", self.arguments(), self.line)
        self.expect("{")
        self.body(library)
        library.end_line = self.line
        self.expect("}")
        if self.kind != "eof":
            self.fail("expected the end of the file after the library")
        return library


def read(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = stream.read()
    except OSError as error:
        raise LibertyError(f"cannot read {path}: {error}")
    return Reader(text, path).library()


UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
CAPACITANCE = {"pf": 1e3, "ff": 1.0, "nf": 1e6}


def time_scale(library):
    """Factor from the library's time unit to ps."""
    text = library.attribute("time_unit", "1ns")
    match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([a-z]+)", text.strip().lower())
    if not match or match[2] not in UNITS:
        raise LibertyError(f"unknown time unit {text!r}")
    return float(match[1]) * UNITS[match[2]]


def capacitance_scale(library):
    """Factor from the library's load unit to fF."""
    args = (library.complex.get("capacitive_load_unit") or [["1", "pf"]])[-1]
    if len(args) != 2 or args[1].lower() not in CAPACITANCE:
        raise LibertyError(f"unknown load unit {args}")
    return float(args[0]) * CAPACITANCE[args[1].lower()]


def numbers(text):
    return [float(item) for item in text.replace(" ", "").split(",") if item]


class Table:
    """An NLDM table, looked up and extrapolated along its end segments as timers do."""

    def __init__(self, group, templates, scales):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise LibertyError(f"line {group.line}: unknown table template {group.args[0]}")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            index = group.complex.get(f"index_{number}") or (template.complex.get(f"index_{number}") if template else None)
            variable = template.attribute(f"variable_{number}") if template else None
            if variable is None and index is None:
                break
            if variable is None or index is None:
                raise LibertyError(f"line {group.line}: index_{number} without its variable")
            if variable not in scales:
                raise LibertyError(f"line {group.line}: unknown table variable {variable}")
            self.variables.append(variable)
            self.axes.append([value * scales[variable] for value in numbers(index[-1][0])])
        rows = group.complex.get("values")
        if not rows:
            raise LibertyError(f"line {group.line}: table without values")
        self.values = [numbers(text) for text in rows[-1]]
        if len(self.axes) > 2:
            raise LibertyError(f"line {group.line}: tables of three variables are not read")
        if len(self.axes) == 2 and (len(self.values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.values)):
            raise LibertyError(f"line {group.line}: values do not fill the table")
        if len(self.axes) == 1 and (len(self.values) != 1 or len(self.values[0]) != len(self.axes[0])):
            raise LibertyError(f"line {group.line}: values do not fill the table")
        self.scale = scales["value"]

    @staticmethod
    def locate(axis, x):
        if len(axis) == 1:
            return 0, 0.0
        index = max(0, min(bisect.bisect_right(axis, x) - 1, len(axis) - 2))
        return index, (x - axis[index]) / (axis[index + 1] - axis[index])

    def lookup(self, **point):
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"table of {variable} looked up without it")
            coordinates.append(point[variable])
        if not self.axes:
            return self.values[0][0] * self.scale
        if len(self.axes) == 1:
            i, f = self.locate(self.axes[0], coordinates[0])
            row = self.values[0]
            high = row[i + 1] if len(row) > 1 else row[i]
            return (row[i] + f * (high - row[i])) * self.scale
        i, f = self.locate(self.axes[0], coordinates[0])
        j, g = self.locate(self.axes[1], coordinates[1])
        rows = self.values
        i1 = i + 1 if len(rows) > 1 else i
        j1 = j + 1 if len(rows[0]) > 1 else j
        low = rows[i][j] + g * (rows[i][j1] - rows[i][j])
        high = rows[i1][j] + g * (rows[i1][j1] - rows[i1][j])
        return (low + f * (high - low)) * self.scale
