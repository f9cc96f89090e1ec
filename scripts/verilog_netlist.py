import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\-~&|^!?+])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, width, name) in declaration order
        self.instances = []      # (master, instance name without escape)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text, path):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()
    if position != len(text):
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20].strip()}'")


def statements(path):
    with open(path) as handle:
        text = handle.read()
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "name" and value == "endmodule" and not current:
            yield [(kind, value, line)]
            continue
        if kind == "punct" and value == ";":
            if not current:
                raise NetlistError(f"{path}:{line}: empty statement")
            yield current
            current = []
        else:
            current.append((kind, value, line))
    if current:
        raise NetlistError(f"{path}:{current[0][2]}: statement without an end")


def declared_width(items, path, line):
    if items and items[0][1] == "[":
        if len(items) < 5 or items[2][1] != ":" or items[4][1] != "]":
            raise NetlistError(f"{path}:{line}: cannot read a range")
        high = int(items[1][1])
        low = int(items[3][1])
        return abs(high - low) + 1, items[5:]
    return 1, items


# Reads structural Verilog as OpenROAD and Yosys write it. Any statement
# other than a declaration, an assign or a cell instance is an error, so that
# a netlist is never half read. Attributes are skipped.
def read(path):
    modules = {}
    module = None
    for statement in statements(path):
        kind, word, line = statement[0]
        if word == "module":
            if module is not None:
                raise NetlistError(f"{path}:{line}: module inside module {module.name}")
            if len(statement) < 2:
                raise NetlistError(f"{path}:{line}: module without a name")
            module = Module(plain(statement[1][1]))
            continue
        if word == "endmodule":
            if module is None:
                raise NetlistError(f"{path}:{line}: endmodule without module")
            modules[module.name] = module
            module = None
            continue
        if module is None:
            raise NetlistError(f"{path}:{line}: '{word}' outside a module")

        if word in ("input", "output", "inout"):
            width, rest = declared_width(statement[1:], path, line)
            names = [value for kind, value, _ in rest if kind in ("name", "escaped")]
            if not names or len(names) != len([value for _, value, _ in rest if value != ","]):
                raise NetlistError(f"{path}:{line}: cannot read the {word} declaration")
            for name in names:
                module.ports.append((word, width, plain(name)))
        elif word in ("wire", "supply0", "supply1"):
            declared_width(statement[1:], path, line)
        elif word == "assign":
            if not any(value == "=" for _, value, _ in statement):
                raise NetlistError(f"{path}:{line}: assign without '='")
        elif kind in ("name", "escaped") and word not in KEYWORDS:
            if len(statement) < 4 or statement[1][0] not in ("name", "escaped") \
                    or statement[2][1] != "(" or statement[-1][1] != ")":
                raise NetlistError(f"{path}:{line}: cannot read the statement starting '{word}'")
            module.instances.append((plain(word), plain(statement[1][1])))
        else:
            raise NetlistError(f"{path}:{line}: cannot read the statement starting '{word}'")
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules
