#!/usr/bin/env python3
# Scan chain trace of a netlist

import argparse
import re
import sys
import time

DIRECTIONS = ("input", "output", "inout")
RANGE_RE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
CONNECTION_RE = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s+|[^()\\])*)\)")
ASSIGN_RE = re.compile(r"^\s*assign\s+([A-Za-z_][A-Za-z0-9_]*)\s*=\s*(.+?)\s*;\s*$", re.M)
FLOP_RE = re.compile(r"always\s*@\s*\(\s*posedge\s+(\w+)\s*\)\s*(\w+)\s*<=\s*(.+?);")


def statements(text):
    """Statements of Verilog text without comments, split at semicolons"""
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    return text.split(";")


def port_bits(name, width_range):
    if width_range is None:
        return [name]
    high, low = width_range
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_headers(path):
    """Port directions of every module in a Verilog file, as {module: {port: (direction, range)}}"""
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        stripped = statement.strip()
        if stripped.startswith("endmodule"):
            current = None
            stripped = stripped[len("endmodule"):].strip()
        if stripped.startswith("module"):
            match = re.match(r"module\s+([A-Za-z0-9_]+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", stripped, re.S)
            if not match:
                match = re.match(r"module\s+([A-Za-z0-9_]+)", stripped)
                current = modules.setdefault(match.group(1), {})
                continue
            current = modules.setdefault(match.group(1), {})
            direction = None
            width_range = None
            for item in match.group(2).split(","):
                words = item.split()
                if not words:
                    continue
                if words[0] in DIRECTIONS:
                    direction = words[0]
                    found = RANGE_RE.search(item)
                    width_range = (int(found.group(1)), int(found.group(2))) if found else None
                if direction is not None:
                    current[re.sub(r"\[.*?\]", "", words[-1]).strip()] = (direction, width_range)
            continue
        if current is None:
            continue
        words = stripped.split()
        if words and words[0] in DIRECTIONS:
            found = RANGE_RE.search(stripped)
            width_range = (int(found.group(1)), int(found.group(2))) if found else None
            names = RANGE_RE.sub(" ", stripped)[len(words[0]):]
            for name in names.replace(",", " ").split():
                if name not in ("wire", "reg", "logic"):
                    current[name] = (words[0], width_range)
    return modules


def python_expression(expression):
    """Python text of a cell model's expression, with 0 and 1 as values"""
    text = expression.replace("1'b0", "0").replace("1'b1", "1")
    return text.replace("~", "1^")


def classify_cells(path):
    """Buffers, inverters and scan flops among the cell models"""
    with open(path) as handle:
        text = handle.read()
    kinds = {}
    for match in re.finditer(r"module\s+([A-Za-z0-9_]+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name, header, body = match.groups()
        inputs = re.findall(r"input\s+([A-Za-z0-9_]+)", header)
        outputs = re.findall(r"output\s+([A-Za-z0-9_]+)", header)
        assigns = dict(ASSIGN_RE.findall(body))
        flop = FLOP_RE.search(body)
        if flop is None and len(inputs) == 1 and len(outputs) == 1:
            expression = python_expression(assigns[outputs[0]])
            values = [eval(expression, {}, {inputs[0]: value}) & 1 for value in (0, 1)]
            if values == [0, 1]:
                kinds[name] = ("buffer", inputs[0], outputs[0])
            elif values == [1, 0]:
                kinds[name] = ("inverter", inputs[0], outputs[0])
        elif flop is not None and {"SE", "SI"} <= set(inputs) and len(outputs) == 1:
            clock, state, next_state = flop.groups()
            others = [pin for pin in inputs if pin not in ("SE", "SI", clock)]
            output_expression = python_expression(assigns[outputs[0]])
            polarity = set()
            for scan_value in (0, 1):
                for other_values in range(1 << len(others)):
                    scope = {pin: (other_values >> index) & 1 for index, pin in enumerate(others)}
                    scope.update({"SE": 1, "SI": scan_value})
                    stored = eval(python_expression(next_state), {}, scope) & 1
                    shown = eval(output_expression, {}, {state: stored}) & 1
                    polarity.add(shown ^ scan_value)
            if len(polarity) != 1:
                sys.exit(f"chain trace: {name} does not pass its scan input when SE is 1")
            kinds[name] = ("flop", "SI", outputs[0], polarity.pop(), clock)
    return kinds


class Netlist:
    def __init__(self, path, top, headers):
        start = time.time()
        with open(path) as handle:
            text = handle.read()
        self.top = top
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        in_top = False
        for statement in statements(text):
            stripped = statement.strip()
            if stripped.startswith("endmodule"):
                in_top = False
                stripped = stripped[len("endmodule"):].strip()
            if stripped.startswith("module"):
                in_top = re.match(r"module\s+([A-Za-z0-9_]+)", stripped).group(1) == top
                continue
            if not in_top or not stripped:
                continue
            words = stripped.split(None, 1)
            if words[0] in DIRECTIONS or words[0] in ("wire", "reg"):
                found = RANGE_RE.search(stripped)
                width_range = (int(found.group(1)), int(found.group(2))) if found else None
                names = RANGE_RE.sub(" ", stripped)[len(words[0]):]
                for name in names.replace(",", " ").split():
                    self.widths[name] = width_range
                    if words[0] in DIRECTIONS:
                        self.ports[name] = words[0]
                        for bit in port_bits(name, width_range):
                            if words[0] == "input":
                                self.drivers[bit] = ("port", name)
                continue
            if words[0] == "assign":
                sys.exit(f"chain trace: {path} has assign statements, which the trace does not follow")
            self.add_instance(stripped, headers, path)
        if top not in headers and not self.ports:
            sys.exit(f"chain trace: no module {top} in {path}")
        print(f"chain trace: read {len(self.instances)} instances of {top} in {time.time() - start:.1f} s",
              flush=True)

    def expression_bits(self, expression):
        """Bit names of a connection, most significant first"""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits.extend(self.expression_bits(part))
            return bits
        if expression.startswith("\\"):
            return [expression.split()[0] + " "]
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if not match:
            sys.exit(f"chain trace: cannot read connection '{expression}'")
        name, high, low = match.groups()
        if high is not None and low is None:
            return [f"{name}[{high}]"]
        if high is not None:
            return port_bits(name, (int(high), int(low)))
        return port_bits(name, self.widths.get(name))

    def add_instance(self, statement, headers, path):
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"chain trace: cannot read statement '{statement[:120]}' in {path}")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        if master not in headers:
            sys.exit(f"chain trace: no model or module for {master} ({name})")
        header = headers[master]
        pins = {}
        for pin, expression in CONNECTION_RE.findall(body):
            if pin not in header:
                sys.exit(f"chain trace: {master} has no pin {pin} ({name})")
            direction, width_range = header[pin]
            bits = self.expression_bits(expression)
            expected = port_bits(pin, width_range)
            if bits and len(bits) != len(expected):
                sys.exit(f"chain trace: {name}.{pin} joins {len(bits)} bits to a {len(expected)}-bit pin")
            for pin_bit, net in zip(expected, bits):
                pins[pin_bit] = net
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"chain trace: net {net} has two drivers")
                    self.drivers[net] = ("pin", name, pin_bit)
        self.instances[name] = (master, pins)


def split_concatenation(text):
    parts = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return parts


def read_macro_chains(specs):
    """Chains of hard macros, as {module: {chain: (length, polarity)}}"""
    chains = {}
    for spec in specs:
        module, path = spec.split("=", 1)
        table = {}
        with open(path) as handle:
            for index, line in enumerate(handle):
                words = line.split()
                if len(words) >= 2:
                    table[index] = (int(words[0]), int(words[1]))
        chains[module] = table
    return chains


def trace_enable(netlist, kinds, net, port):
    """Whether a net is the scan enable port through buffers and pairs of inverters"""
    inverted = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        if driver[0] == "port":
            return driver[1] == port and not inverted
        master, pins = netlist.instances[driver[1]]
        kind = kinds.get(master)
        if kind is None or kind[0] not in ("buffer", "inverter"):
            return False
        if kind[0] == "inverter":
            inverted = not inverted
        net = pins[kind[1]]
    return False


def clock_port(netlist, kinds, net):
    """Input port behind a clock net, through buffers and clock gates"""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        master, pins = netlist.instances[driver[1]]
        kind = kinds.get(master)
        if kind is not None and kind[0] == "buffer":
            net = pins[kind[1]]
        elif driver[2] == "GCLK" and "CLK" in pins:
            net = pins["CLK"]
        else:
            return None
    return None


def trace_chain(netlist, kinds, macro_chains, chain, in_port, out_port, enable_port, visited):
    """Length, inverting links and polarity of one chain, traced back from its output"""
    net = f"{out_port}[{chain}]"
    length = 0
    polarity = 0
    inverting_links = 0
    flops = []
    clocks = set()
    while True:
        driver = netlist.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net.strip()} has no driver")
        if driver[0] == "port":
            expected = f"{in_port}[{chain}]"
            if net != expected:
                raise ValueError(f"reaches input {net.strip()}, not {expected}")
            break
        _, name, pin = driver
        master, pins = netlist.instances[name]
        kind = kinds.get(master)
        if kind is not None and kind[0] == "buffer":
            net = pins[kind[1]]
        elif kind is not None and kind[0] == "inverter":
            polarity ^= 1
            inverting_links += 1
            net = pins[kind[1]]
        elif kind is not None and kind[0] == "flop":
            if name in visited:
                raise ValueError(f"passes {name} a second time")
            visited.add(name)
            if not trace_enable(netlist, kinds, pins.get("SE"), enable_port):
                raise ValueError(f"{name} does not take its SE from {enable_port}")
            length += 1
            polarity ^= kind[3]
            flops.append(name)
            clocks.add(clock_port(netlist, kinds, pins.get(kind[4])))
            net = pins.get(kind[1])
            if net is None:
                raise ValueError(f"{name} has no scan input")
        elif master in macro_chains:
            match = re.match(rf"{out_port}\[(\d+)\]$", pin)
            if not match:
                raise ValueError(f"reaches {name} at {pin}, not a scan output")
            inner = int(match.group(1))
            inner_length, inner_polarity = macro_chains[master][inner]
            length += inner_length
            polarity ^= inner_polarity
            flops.append(f"{name}:{inner}")
            clocks.add(clock_port(netlist, kinds, pins.get("clk")))
            net = pins.get(f"{in_port}[{inner}]")
            if net is None:
                raise ValueError(f"{name} has no net on {in_port}[{inner}]")
        else:
            raise ValueError(f"is cut at {name} ({master}, pin {pin})")
    if None in clocks:
        raise ValueError("holds a flop whose clock does not come from a port")
    if len(clocks) != 1:
        raise ValueError(f"mixes the clocks {', '.join(sorted(clocks))}")
    flops.reverse()
    return length, inverting_links, polarity, clocks.pop(), flops


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist from scan_out back to scan_in")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--module", action="append", default=[], help="Verilog file that defines other modules")
    parser.add_argument("--macro-chains", action="append", default=[], help="MODULE=CHAINS of a hard macro")
    parser.add_argument("--chains", type=int, help="number of chains, by default the width of the output port")
    parser.add_argument("--in-port", default="scan_in")
    parser.add_argument("--out-port", default="scan_out")
    parser.add_argument("--enable-port", default="scan_en")
    parser.add_argument("--table", required=True, help="chain table for the reader")
    parser.add_argument("--lengths", required=True, help="length and polarity of each chain, one line a chain")
    args = parser.parse_args()

    headers = read_headers(args.cells)
    for path in args.module:
        headers.update(read_headers(path))
    kinds = classify_cells(args.cells)
    macro_chains = read_macro_chains(args.macro_chains)
    netlist = Netlist(args.netlist, args.top, headers)

    # Trace each chain
    chains = args.chains
    if chains is None:
        width_range = netlist.widths.get(args.out_port)
        if args.out_port not in netlist.ports or width_range is None:
            sys.exit(f"chain trace: {args.top} has no bus {args.out_port}")
        chains = abs(width_range[0] - width_range[1]) + 1
    visited = set()
    results = []
    failures = 0
    for chain in range(chains):
        try:
            results.append((chain,) + trace_chain(netlist, kinds, macro_chains, chain, args.in_port,
                                                  args.out_port, args.enable_port, visited))
        except ValueError as error:
            print(f"chain trace: chain {chain} {error}")
            failures += 1

    # Count the scan flops that no chain passes
    flop_names = {name for name, (master, _) in netlist.instances.items()
                  if kinds.get(master, ("",))[0] == "flop"}
    left_out = sorted(flop_names - visited)
    for name in left_out[:10]:
        print(f"chain trace: flop {name} is on no chain")
    if left_out:
        print(f"chain trace: {len(left_out)} of {len(flop_names)} scan flops are on no chain")

    if failures or left_out:
        sys.exit(f"chain trace: {failures} chains failed, {len(left_out)} flops are off the chains")

    # Write the tables
    with open(args.table, "w") as handle:
        handle.write(f"{'chain':>5} {'length':>6} {'inverting':>9} {'polarity':>8} {'clock':>8}  "
                     "first and last element\n")
        for chain, length, inverting, polarity, clock, flops in results:
            handle.write(f"{chain:>5} {length:>6} {inverting:>9} {'inverted' if polarity else 'true':>8} {clock:>8}  "
                         f"{flops[0]} .. {flops[-1]}\n")
    with open(args.lengths, "w") as handle:
        for chain, length, _, polarity, _, _ in results:
            handle.write(f"{length} {polarity}\n")
    lengths = [length for _, length, _, _, _, _ in results]
    inverted = sum(polarity for _, _, _, polarity, _, _ in results)
    print(f"chain trace: {len(results)} chains, {len(flop_names)} scan flops, lengths {min(lengths)} to "
          f"{max(lengths)}, {inverted} inverted, wrote {args.table}")


if __name__ == "__main__":
    main()
