import argparse
import re

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)
FLOP = re.compile(r"(SDF|DFF)([HL])(?:Q(N?))?x\d+_ASAP7_75t_R")


def plain_flop(name):
    """A flop without the kit's UDP, for simulators that run UDP tables as blocking code."""
    scan, edge, inverted = FLOP.fullmatch(name).groups()
    output = "QN" if inverted or scan == "SDF" else "Q"
    data = "(SE ? SI : D)" if scan == "SDF" else "D"
    pins = "QN, D, SE, SI, CLK" if scan == "SDF" else f"{output}, D, CLK"
    inputs = "D, SE, SI, CLK" if scan == "SDF" else "D, CLK"
    value = f"~{data}" if output == "QN" else data
    return (f"module {name} ({pins});\n  output reg {output};\n  input {inputs};\n\n"
            f"  always @({'posedge' if edge == 'H' else 'negedge'} CLK) {output} <= {value};\n\nendmodule")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_files", nargs="+")
    parser.add_argument("--skip", nargs="*", default=[], help="model files whose modules replace the kit's")
    parser.add_argument("--plain-flops", action="store_true", help="flops as always blocks, for Verilator")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = set()
    for path in args.skip:
        own.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    # The kit has Verilog for RVT alone; LVT and SLVT cells share its function under their own suffix.
    blocks = {}
    for path in args.kit_files:
        for match in BLOCK.finditer(open(path).read()):
            kind, name = match.group(1), match.group(2)
            text = match.group(0)
            if kind == "primitive":
                blocks.setdefault(name, text)
                continue
            if not name.endswith("_ASAP7_75t_R"):
                continue
            if args.plain_flops and FLOP.fullmatch(name):
                text = plain_flop(name)
            base = name[: -len("R")]
            for flavour in ("R", "L", "SL"):
                renamed = base + flavour
                if renamed in own or renamed in blocks:
                    continue
                blocks[renamed] = re.sub(rf"\b{name}\b", renamed, text, count=1)

    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in blocks.values():
            out.write(text + "\n\n")


if __name__ == "__main__":
    main()
