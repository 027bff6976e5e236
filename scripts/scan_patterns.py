import argparse
import random
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def read_netlist(path):
    return read_netlist_text(open(path).read())


def read_netlist_text(text):
    start = text.index(");", re.search(r"\bmodule\s+\w+", text).end()) + 2
    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = (cell, name, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = instances[name]
    for lhs, rhs in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        drivers[lhs] = ("assign", lhs, {"A": rhs})

    # Scan flops, and flops without a scan twin that take their scan input through a mux ahead of D
    # (A2, selected by scan_en on A1).
    flops = [name for name, (cell, _, _) in instances.items()
             if cell.startswith("SDF") or scan_mux(instances, name)]
    return drivers, flops, instances


def scan_mux(instances, name):
    plain = name[1:] if name.startswith("\\") else name
    for key in (f"{plain}_scan_mux", f"\\{plain}_scan_mux"):
        if key in instances:
            return instances[key]
    return None


def trace(drivers, instances, index):
    """Walk back from scan_out[index] to scan_in[index]; give the flops in shift order and the parity."""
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
            raise ValueError(f"chain {index}: net {net} has no driver")
        cell, name, pins = drivers[net]
        if cell == "assign" or re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            net = pins["A"]
            parity ^= 1
        elif re.match(r"SDF[HL]", cell) and pins.get("QN") == net:
            chain.append(name)
            parity ^= 1
            net = pins["SI"]
        elif pins.get("QN") == net and scan_mux(instances, name):
            chain.append(name)
            parity ^= 1
            net = scan_mux(instances, name)[2]["A2"]
        else:
            raise ValueError(f"chain {index}: net {net} comes from {cell} {name}, not from the chain")
    chain.reverse()
    return chain, parity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    drivers, flops, instances = read_netlist(args.netlist)
    chains = []
    errors = []
    for index in range(args.chains):
        try:
            chains.append(trace(drivers, instances, index))
        except ValueError as error:
            errors.append(str(error))
            chains.append(None)

    # every scan flop in exactly one chain
    seen = {}
    for index, found in enumerate(chains):
        for flop in (found[0] if found else []):
            if flop in seen:
                errors.append(f"flop {flop} in chains {seen[flop]} and {index}")
            seen[flop] = index
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        errors.append(f"{len(missing)} scan flops in no chain, first {missing[0]}")

    with open(args.report, "w") as report:
        for index, found in enumerate(chains):
            if found:
                report.write(f"chain {index}: {len(found[0])} flops, parity {found[1]}\n")
            else:
                report.write(f"chain {index}: broken\n")
        report.write(f"scan flops: {len(flops)}, in chains: {len(seen)}\n")
        for error in errors:
            report.write(f"error: {error}\n")
    if errors:
        for error in errors:
            print(f"scan_patterns: {error}", file=sys.stderr)
        sys.exit(1)

    # STREAMS
    # Each chain is flushed with zeros and ones, then takes a random pattern and shifts it out.
    longest = max(len(chain) for chain, _ in chains)
    generator = random.Random(args.seed)
    streams = []
    for _ in chains:
        bits = [0] * longest + [1] * longest + [generator.getrandbits(1) for _ in range(2 * longest)]
        streams.append(bits)
    cycles = 4 * longest

    # VECTORS
    # A line a cycle: scan_in, expected scan_out and the mask of chains that are compared.
    with open(args.vectors, "w") as out:
        out.write(f"// cycles {cycles}\n")
        for cycle in range(cycles):
            drive = expect = mask = 0
            for index, (chain, parity) in enumerate(chains):
                drive |= streams[index][cycle] << index
                if cycle >= len(chain):
                    expect |= (streams[index][cycle - len(chain)] ^ parity) << index
                    mask |= 1 << index
            out.write(f"{drive:04x}{expect:04x}{mask:04x}\n")
    print(f"scan_patterns: {args.chains} chains, {len(seen)} flops, longest {longest}, {cycles} cycles")


if __name__ == "__main__":
    main()
