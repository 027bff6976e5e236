import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


class Netlist:
    """One flat module: its instances, the driver of each net and its scan flops."""

    def __init__(self, text, blocks=()):
        self.blocks = set(blocks)
        header = re.search(r"\bmodule\s+(\w+)", text)
        self.module = header.group(1)
        start = text.index(");", header.end()) + 2
        self.chains = scan_ports(text[start:])
        self.drivers = {}
        self.instances = {}
        for match in INSTANCE.finditer(text, start):
            cell, name, body = match.groups()
            if cell in ("input", "output", "wire", "inout", "assign"):
                continue
            pins = read_pins(body)
            self.instances[name] = (cell, name, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (cell in self.blocks and pin.startswith("scan_out[")):
                    self.drivers[net] = (cell, name, pins, pin)
        for lhs, rhs in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
            self.drivers[lhs] = ("assign", lhs, {"A": rhs}, "Y")

        # Scan flops, and flops without a scan twin that take their scan input through a mux ahead of D
        # (A2, selected by scan_en on A1).
        self.flops = [name for name, (cell, _, _) in self.instances.items()
                      if cell.startswith("SDF") or scan_mux(self.instances, name)]


def read_pins(body):
    """Pins by name; a bus pin, written as a concatenation from its top bit down, gives one entry a bit."""
    pins = {}
    for pin, value in PIN.findall(body):
        if value.startswith("{"):
            nets = NET.findall(value[1:-1])
            for position, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - position}]"] = net
        else:
            pins[pin] = value
    return pins


def scan_ports(body):
    match = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", body, re.M)
    return int(match.group(1)) + 1 if match else 0


def scan_mux(instances, name):
    plain = name[1:] if name.startswith("\\") else name
    for key in (f"{plain}_scan_mux", f"\\{plain}_scan_mux"):
        if key in instances:
            return instances[key]
    return None


def trace(drivers, instances, index, blocks=None):
    """Walk back from scan_out[index] to scan_in[index]; give the elements in shift order and the parity.

    An element is a flop's name, or a pair (instance, chain) where the chain passes through a hardened block,
    whose own chains are given in blocks by module name."""
    net = f"scan_out[{index}]"
    source = f"scan_in[{index}]"
    chain = []
    parity = 0
    seen = set()
    while net != source:
        if net in seen:
            raise ValueError(f"chain {index}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                raise ValueError(f"chain {index}: starts at {net}, not at {source}")
            raise ValueError(f"chain {index}: net {net} has no driver")
        cell, name, pins, pin = drivers[net]
        if cell == "assign" or re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            net = pins["A"]
            parity ^= 1
        elif re.match(r"SDF[HL]", cell) and pin == "QN":
            chain.append(name)
            parity ^= 1
            net = pins["SI"]
        elif pin == "QN" and scan_mux(instances, name):
            chain.append(name)
            parity ^= 1
            net = scan_mux(instances, name)[2]["A2"]
        elif blocks and cell in blocks and pin.startswith("scan_out["):
            inner = int(pin[len("scan_out["):-1])
            found = blocks[cell][inner]
            if found is None:
                raise ValueError(f"chain {index}: chain {inner} of {cell} is broken")
            chain.append((name, inner))
            parity ^= found[1]
            net = pins.get(f"scan_in[{inner}]", "")
        else:
            raise ValueError(f"chain {index}: net {net} comes from {cell} {name}, not from the chain")
    chain.reverse()
    return chain, parity


def trace_all(netlist, chains, blocks=None):
    found = []
    errors = []
    for index in range(chains):
        try:
            found.append(trace(netlist.drivers, netlist.instances, index, blocks))
        except ValueError as error:
            errors.append(str(error))
            found.append(None)

    # every scan flop in exactly one chain
    seen = {}
    for index, chain in enumerate(found):
        for element in (chain[0] if chain else []):
            if element in seen:
                what = f"{element[0]} chain {element[1]}" if isinstance(element, tuple) else f"flop {element}"
                errors.append(f"{what} in chains {seen[element]} and {index}")
            seen[element] = index
    missing = [flop for flop in netlist.flops if flop not in seen]
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")
    return found, seen, errors


def length(chain, inner):
    """Flops of a chain, counting those of the block chains that it passes through (inner, by instance)."""
    return sum(len(inner[element[0]][element[1]][0]) if isinstance(element, tuple) else 1 for element in chain)


def write_tied(netlist, text, output):
    """Write the netlist with every block's scan inputs tied low, as the RTL leaves them before stitching."""
    tied = []

    def tie(match):
        cell, name, body = match.groups()
        if cell not in netlist.blocks:
            return match.group(0)
        width = sum(1 for pin in read_pins(body) if pin.startswith("scan_in["))
        body, count = re.subn(r"\.scan_in\s*\(\s*\{[^{}]*\}\s*\)", f".scan_in({width}'b0)", body)
        if count != 1 or not width:
            raise ValueError(f"{name} has no scan_in bus")
        tied.append(name)
        return match.group(0)[:match.start(3) - match.start(0)] + body + ");"

    start = text.index(");", re.search(r"\bmodule\s+\w+", text).end()) + 2
    with open(output, "w") as out:
        out.write(text[:start] + INSTANCE.sub(tie, text[start:]))
    return tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE[=NETLIST]",
                        help="a hardened block that the chains pass through, with the netlist that holds its chains")
    parser.add_argument("--through", action="append", default=[], metavar="INSTANCE",
                        help="block instances in chain order: chain k passes through the (k // n)th on its chain k % n")
    parser.add_argument("--vectors")
    parser.add_argument("--report")
    parser.add_argument("--tie-blocks", metavar="NETLIST", help="only write the netlist with the blocks' scan_in low")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    names = [block.split("=", 1)[0] for block in args.block]
    text = open(args.netlist).read()
    netlist = Netlist(text, names)
    if args.tie_blocks:
        try:
            tied = write_tied(netlist, text, args.tie_blocks)
        except ValueError as error:
            sys.exit(f"scan_patterns: {error}")
        count = sum(1 for cell, _, _ in netlist.instances.values() if cell in names)
        if not names or not tied or len(tied) != count:
            sys.exit(f"scan_patterns: {len(tied)} of {count} instances of {' '.join(names) or 'no block'} tied")
        print(f"scan_patterns: scan_in tied low on {', '.join(tied)}")
        return
    if not args.vectors or not args.report:
        parser.error("--vectors and --report are needed")

    # BLOCKS
    blocks = {}
    errors = []
    report = []
    for block in args.block:
        module, _, path = block.partition("=")
        if not path:
            parser.error(f"--block {module} needs its netlist")
        block_netlist = Netlist(open(path).read())
        if block_netlist.module != module or not block_netlist.chains:
            errors.append(f"{path} holds module {block_netlist.module} with {block_netlist.chains} chains, "
                          f"not {module}")
            continue
        found, seen, block_errors = trace_all(block_netlist, block_netlist.chains)
        blocks[module] = found
        errors.extend(f"{module}: {error}" for error in block_errors)
        for index, chain in enumerate(found):
            report.append(f"{module} chain {index}: " +
                          (f"{len(chain[0])} flops, parity {chain[1]}" if chain else "broken"))
        report.append(f"{module} scan flops: {len(block_netlist.flops)}, in chains: {len(seen)}")
    flop_count = {name: sum(len(chain[0]) for chain in found if chain) for name, found in blocks.items()}

    # CHAINS
    if netlist.chains != args.chains:
        errors.append(f"{netlist.module} has {netlist.chains} scan ports, not {args.chains}")
    chains, seen, top_errors = trace_all(netlist, args.chains, blocks)
    errors.extend(top_errors)
    inner = {name: blocks[cell] for name, (cell, _, _) in netlist.instances.items() if cell in blocks}
    for name, found in inner.items():
        unused = [index for index in range(len(found)) if (name, index) not in seen]
        if unused:
            errors.append(f"chain {unused[0]} of {name} is on no chain of {netlist.module}")
    for index, found in enumerate(chains):
        if not found:
            report.append(f"chain {index}: broken")
            continue
        chain, parity = found
        passes = [element for element in chain if isinstance(element, tuple)]
        line = f"chain {index}: {length(chain, inner)} flops, parity {parity}"
        if passes:
            line += f" ({len(chain) - len(passes)} in {netlist.module}, " + ", ".join(
                f"{len(inner[name][number][0])} in {name} chain {number}" for name, number in passes) + ")"
        report.append(line)
        if args.through:
            per_block = len(inner[args.through[0]]) if args.through[0] in inner else 0
            wanted = [(args.through[index // per_block], index % per_block)] \
                if per_block and index // per_block < len(args.through) else []
            if not wanted or passes != wanted:
                errors.append(f"chain {index} passes through {passes or 'no block'}, not {wanted}")
    flops = len(seen) - sum(1 for element in seen if isinstance(element, tuple))
    within = sum(flop_count[netlist.instances[name][0]] for name in inner)
    report.append(f"scan flops: {len(netlist.flops)}, in chains: {flops}" +
                  (f", {within} more in {len(inner)} blocks" if inner else ""))
    with open(args.report, "w") as out:
        for line in report:
            out.write(line + "\n")
        for error in errors:
            out.write(f"error: {error}\n")
    if errors:
        for error in errors:
            print(f"scan_patterns: {error}", file=sys.stderr)
        sys.exit(1)

    # STREAMS
    # Each chain is flushed with zeros and ones, then takes a random pattern and shifts it out.
    lengths = [length(chain, inner) for chain, _ in chains]
    longest = max(lengths)
    generator = random.Random(args.seed)
    streams = []
    for _ in chains:
        bits = [0] * longest + [1] * longest + [generator.getrandbits(1) for _ in range(2 * longest)]
        streams.append(bits)
    cycles = 4 * longest

    # VECTORS
    # A line a cycle: scan_in, expected scan_out and the mask of chains that are compared.
    digits = (args.chains + 3) // 4
    with open(args.vectors, "w") as out:
        out.write(f"// cycles {cycles}\n")
        for cycle in range(cycles):
            drive = expect = mask = 0
            for index, (_, parity) in enumerate(chains):
                drive |= streams[index][cycle] << index
                if cycle >= lengths[index]:
                    expect |= (streams[index][cycle - lengths[index]] ^ parity) << index
                    mask |= 1 << index
            out.write(f"{drive:0{digits}x}{expect:0{digits}x}{mask:0{digits}x}\n")
    total = flops + within
    print(f"scan_patterns: {args.chains} chains, {total} flops, longest {longest}, {cycles} cycles")


if __name__ == "__main__":
    main()
