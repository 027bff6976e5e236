import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {args.netlist}")

    # The outputs become wires, so that the cells that drove them still have a net.
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.ports]
    if len(kept) != len(names) - len(args.ports):
        sys.exit(f"drop_ports: not every port of {args.ports} is in {args.netlist}")
    body = text[header.end():]
    for port in args.ports:
        body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not an output")

    top = re.match(r"module\s+(\w+)", header.group(0)).group(1)
    with open(args.output, "w") as out:
        out.write(text[:header.start()])
        out.write(f"module {top} (")
        out.write(",\n    ".join(kept))
        out.write(");")
        out.write(body)


if __name__ == "__main__":
    main()
