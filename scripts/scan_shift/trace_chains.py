# ============================================================================
# trace_chains.py    Scan chains traced through a flat netlist
# ============================================================================

import re
from collections import defaultdict

# Chain clocks of the Alsephina-MOS specification, section 16
CHAIN_CLOCKS = ["core_clk"] * 8 + ["ring_clk"]

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dly)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\w+$")


class NetlistError(Exception):
    pass


# ============================================================================
# Liberty pin directions
# ============================================================================

def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read Liberty file {path}: {error.strerror}")
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)"?', text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = name
                directions.setdefault(cell, {})
            elif kind in ("pin", "bus"):
                pin = name
            elif cell is not None and pin is not None:
                directions[cell].setdefault(pin, direction)
        if not directions:
            raise NetlistError(f"no cells in Liberty file {path}")
    return directions


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:#]|\S")


class Netlist:
    def __init__(self):
        self.ports = {}          # bit name -> direction
        self.ranges = {}         # bus name -> list of bit indices, msb first
        self.instances = {}      # name -> (master, {pin: [bits]})
        self.parent = {}

    # nets joined by assign statements share one root
    def root(self, bit):
        path = []
        while self.parent.get(bit, bit) != bit:
            path.append(bit)
            bit = self.parent[bit]
        for step in path:
            self.parent[step] = bit
        return bit

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left == right:
            return
        # constants and ports stay the root, so that names in reports are
        # the ones a reader can find
        if right in self.ports or "'" in right:
            left, right = right, left
        self.parent[right] = left


class Reader:
    def __init__(self, text, top):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.top = top

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def read(self):
        modules = []
        netlist = None
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"expected 'module' but found '{token}'")
            name = self.take()
            modules.append(name)
            if name == self.top:
                netlist = self.read_module()
            else:
                self.skip_to("endmodule")
        if netlist is None:
            raise NetlistError(f"no module {self.top} in the netlist")
        for master, _ in netlist.instances.values():
            if master in modules:
                raise NetlistError(f"netlist is hierarchical ({master} is defined in it)")
        return netlist

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def read_module(self):
        netlist = Netlist()
        self.skip_to(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return netlist
            if token in ("input", "output", "inout", "wire"):
                bits = self.read_range()
                while True:
                    name = self.take()
                    if bits is not None:
                        netlist.ranges[name] = bits
                    if token != "wire":
                        for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                            netlist.ports[bit] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.read_expression(netlist)
                self.take("=")
                right = self.read_expression(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    netlist.join(target, source)
            else:
                self.read_instance(netlist, token)

    def read_instance(self, netlist, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {master} is not expected in a flat netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.read_expression(netlist)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in netlist.instances:
            raise NetlistError(f"instance {name} appears twice")
        netlist.instances[name] = (master, pins)

    def read_expression(self, netlist):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.read_expression(netlist))
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            if re.search(r"[xXzZ?]", digits):
                return [f"1'b{digits[-1].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            if self.peek() == "[":
                indices = self.read_range_select()
                return [f"{token}[{index}]" for index in indices]
            if token in netlist.ranges:
                return [f"{token}[{index}]" for index in netlist.ranges[token]]
            return [token]
        raise NetlistError(f"cannot read connection '{token}' at token {self.position}")

    def read_range_select(self):
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))
        self.take("]")
        return [msb]


# ============================================================================
# Connectivity
# ============================================================================

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = defaultdict(list)   # net -> [(instance, pin)] or [("port", name)]
        self.loads = defaultdict(list)
        self.pin_net = {}                  # (instance, pin) -> net
        unknown = set()
        for name, (master, pins) in netlist.instances.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, bits in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{master} has no pin {pin} in the Liberty files ({name})")
                for offset, bit in enumerate(bits):
                    net = netlist.root(bit)
                    key = (name, pin if len(bits) == 1 else f"{pin}[{offset}]")
                    self.pin_net[key] = net
                    if direction == "output":
                        self.drivers[net].append(key)
                    else:
                        self.loads[net].append(key)
        if unknown:
            raise NetlistError("cells with no Liberty view: " + ", ".join(sorted(unknown)))
        for port, direction in netlist.ports.items():
            net = netlist.root(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            else:
                self.loads[net].append(("port", port))

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    # port reached backwards from a pin through buffers, inverters and,
    # when clock is set, clock gates
    def source_port(self, instance, pin, clock=False):
        net = self.pin_net.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            if net.startswith("1'b"):
                return net
            source = self.driver(net)
            if source is None:
                return None
            owner, output = source
            if owner == "port":
                return output
            master = self.master(owner)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((owner, "A"))
            elif clock and CLOCK_GATE.match(master):
                net = self.pin_net.get((owner, "CLK"))
            else:
                return f"{owner} ({master} {output})"
        return None

    # scan data loads reached forward from a net through buffers and
    # inverters, each with the inversion on its way
    def scan_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for owner, pin in self.loads.get(net, []):
                if owner == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = self.master(owner)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((owner, pin, inverted))
                elif BUFFER.match(master):
                    pending.append((self.pin_net.get((owner, "X")), inverted))
                elif INVERTER.match(master):
                    pending.append((self.pin_net.get((owner, "Y")), inverted ^ 1))
        return found


# ============================================================================
# Chains
# ============================================================================

def trace(graph, chains):
    failures = []
    results = []
    on_chain = {}
    for index in range(chains):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        if scan_in not in graph.netlist.ports or scan_out not in graph.netlist.ports:
            failures.append(f"chain {index}: port {scan_in} or {scan_out} is missing")
            continue

        flops = []
        inverted = 0
        net = graph.netlist.root(scan_in)
        broken = None
        while True:
            loads = graph.scan_loads(net)
            if len(loads) == 0:
                where = f"after {flops[-1]}" if flops else f"at {scan_in}"
                broken = f"chain {index} is broken {where}: no scan data pin or scan output follows"
                break
            if len(loads) > 1:
                names = ", ".join(f"{owner}.{pin}" if owner != "port" else pin for owner, pin, _ in loads[:4])
                where = f"after {flops[-1]}" if flops else f"at {scan_in}"
                broken = f"chain {index} forks {where} into {names}"
                break
            owner, pin, flipped = loads[0]
            inverted ^= flipped
            if owner == "port":
                if pin != scan_out:
                    broken = f"chain {index} ends on {pin}"
                break
            if owner in on_chain:
                broken = f"chain {index} reaches {owner}, already on chain {on_chain[owner]}"
                break
            on_chain[owner] = index
            flops.append(owner)
            net = graph.pin_net.get((owner, "Q"))
            if net is None:
                broken = f"chain {index} is broken after {owner}: Q is open"
                break
        if broken:
            failures.append(broken)
            continue
        if not flops:
            failures.append(f"chain {index} has no flop: {scan_in} reaches {scan_out} directly")
            continue

        clocks = defaultdict(list)
        for flop in flops:
            clocks[graph.source_port(flop, "CLK", clock=True)].append(flop)
            enable = graph.source_port(flop, "SCE")
            if enable != "scan_en":
                failures.append(f"chain {index}: scan enable of {flop} comes from {enable}, not scan_en")
        if len(clocks) > 1:
            counts = ", ".join(f"{len(members)} on {clock}" for clock, members in sorted(clocks.items(), key=str))
            failures.append(f"chain {index} mixes clock domains: {counts}")
        clock = next(iter(clocks))
        if len(clocks) == 1 and clock != CHAIN_CLOCKS[index]:
            failures.append(f"chain {index} is clocked from {clock}, not from {CHAIN_CLOCKS[index]}")
        results.append({"index": index, "flops": flops, "inverted": inverted,
                        "clock": clock if len(clocks) == 1 else "mixed"})

    # Spare flops are on no chain until an ECO uses them.
    scan_flops = [name for name, (master, _) in graph.netlist.instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith("spare_")]
    plain_flops = [name for name, (master, _) in graph.netlist.instances.items() if PLAIN_FLOP.match(master)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain and not failures:
        failures.append(f"{len(off_chain)} scan flops are on no chain, first {off_chain[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops have no scan input, first {plain_flops[0]}")
    return results, failures, len(scan_flops)


# ============================================================================
# Chain description for the bench
# ============================================================================

def write_header(path, results, chains):
    by_index = {result["index"]: result for result in results}
    lengths = ", ".join(str(len(by_index[index]["flops"])) for index in range(chains))
    inverted = ", ".join(f"1'b{by_index[index]['inverted']}" for index in range(chains))
    on_ring = ", ".join("1'b1" if by_index[index]["clock"] == "ring_clk" else "1'b0" for index in range(chains))
    with open(path, "w") as header:
        header.write("// Generated by scripts/scan_shift/trace_chains.py, do not edit\n")
        header.write(f"localparam int CHAINS = {chains};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n")
        header.write(f"localparam bit CHAIN_ON_RING [CHAINS] = '{{{on_ring}}};\n")
