# ----------------------------------------------------------------------------
# netlist_views.py  Flat gate-level Verilog read into ports and instances
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|([\w$]+)|(\S))", re.S)
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


class NetlistError(Exception):
    pass


# ============================================================================
# Statements
# ============================================================================

# Tokens of each statement up to its semicolon. endmodule has none, so it
# is a statement of its own.
def statements(text):
    tokens = []
    for match in TOKEN.finditer(text):
        comment, escaped, constant, word, symbol = match.groups()
        if comment:
            continue
        if escaped:
            tokens.append(escaped)
        elif word == "endmodule" and not tokens:
            yield [word]
        elif symbol == ";":
            yield tokens
            tokens = []
        else:
            tokens.append(constant or word or symbol)
    if tokens:
        raise NetlistError(f"statement without a semicolon: {' '.join(tokens[:8])}")


# ============================================================================
# Netlist
# ============================================================================

class Netlist:
    def __init__(self, path):
        self.header = []
        self.ports = {}
        self.buses = {}
        self.ranges = {}
        self.instances = {}
        self.parent = {}
        with open(path) as netlist:
            text = netlist.read()
        for tokens in statements(text):
            self.statement(tokens)

    # Bits of an expression, most significant first, None for a constant bit
    def bits(self, tokens):
        if not tokens:
            return []
        if tokens[0] == "{" and tokens[-1] == "}":
            result = []
            depth = 0
            part = []
            for token in tokens[1:-1] + [","]:
                depth += {"{": 1, "}": -1}.get(token, 0)
                if token == "," and depth == 0:
                    result += self.bits(part)
                    part = []
                else:
                    part.append(token)
            return result
        if "'" in tokens[0] and len(tokens) == 1:
            return [None] * int(tokens[0].split("'")[0])
        name = tokens[0]
        if len(tokens) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{int(tokens[2])}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                msb, lsb = int(tokens[2]), int(tokens[4])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        raise NetlistError(f"expression not read: {' '.join(tokens)}")

    def declare(self, tokens):
        msb = lsb = None
        names = tokens[1:]
        if names[:1] == ["["]:
            if len(names) < 5 or names[2] != ":" or names[4] != "]":
                raise NetlistError(f"range not read: {' '.join(tokens[:8])}")
            msb, lsb = int(names[1]), int(names[3])
            names = names[5:]
        names = [name for name in names if name != ","]
        for name in names:
            if msb is not None:
                self.ranges[name] = (msb, lsb)
        return names, msb, lsb

    def statement(self, tokens):
        key = tokens[0]
        if key == "module":
            self.name = tokens[1]
            self.header = [token for token in tokens[3:-1] if token != ","]
        elif key in DIRECTIONS:
            names, msb, lsb = self.declare(tokens)
            for name in names:
                if msb is None:
                    self.ports[name] = DIRECTIONS[key]
                else:
                    self.buses[name] = abs(msb - lsb) + 1
                    for bit in self.bits([name]):
                        self.ports[bit] = DIRECTIONS[key]
        elif key == "wire":
            self.declare(tokens)
        elif key == "assign":
            equal = tokens.index("=")
            left, right = self.bits(tokens[1:equal]), self.bits(tokens[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}: {' '.join(tokens[:8])}")
            for target, source in zip(left, right):
                if source is not None:
                    self.parent[self.find(target)] = self.find(source)
        elif key == "endmodule":
            pass
        elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
            self.instances[tokens[1]] = (key, self.connections(tokens[3:-1]))
        else:
            raise NetlistError(f"statement not read: {' '.join(tokens[:8])}")

    # Named connections only, each bit of a bus under the pin's bit name
    def connections(self, tokens):
        result = {}
        position = 0
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError(f"connection not read: {' '.join(tokens[position:position + 6])}")
            pin = tokens[position + 1]
            depth = 0
            for end in range(position + 2, len(tokens)):
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                if depth == 0:
                    break
            nets = self.bits(tokens[position + 3:end])
            if len(nets) == 1:
                result[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    result[f"{pin}[{len(nets) - 1 - index}]"] = net
            position = end + 1
        return result

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net
