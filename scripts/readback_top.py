#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The commands that the functional hand-off SDC holds, and what the top keeps of each
KEPT = ("current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_max_delay", "set_false_path", "set_driving_cell", "set_load", "set_timing_derate")
DELAYS = ("set_input_delay", "set_output_delay")


class TopError(Exception):
    pass


def read_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not module:
        raise TopError(f"{path}: no module {top}")
    ports = re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", module.group(1), re.M)
    if not ports:
        raise TopError(f"{path}: module {top} declares no ports")
    return [(kind, width.strip(), name) for kind, width, name in ports]


def write_top(ports, block, top):
    lines = [f"module {top} ("]
    lines += [f"    {kind} {width + ' ' if width else ''}{name}{',' if number < len(ports) - 1 else ''}"
              for number, (kind, width, name) in enumerate(ports)]
    lines += [");", "", f"  {block} u_block ("]
    lines += [f"    .{name}({name}){',' if number < len(ports) - 1 else ''}" for number, (_, _, name) in enumerate(ports)]
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def write_sdc(text, top, early, late):
    """The hand-off SDC for a top that holds the block as one cell. Port delays move from the block's reference
    register to a virtual clock whose source latency is that register's arrival."""
    out = []
    reference = None
    for line in statements(text):
        command = line.split()[0]
        if command == "current_design":
            out.append(f"current_design {top}")
        elif command in DELAYS:
            match = re.search(r" -reference_pin \[get_pins \{([^}]*)\}\]", line)
            if not match or "-clock [get_clocks {core_clk}]" not in line:
                raise TopError(f"port delay not understood: {line[:100]}")
            if reference not in (None, match.group(1)):
                raise TopError(f"a second reference register {match.group(1)}")
            reference = match.group(1)
            out.append(line.replace(match.group(0), "").replace("{core_clk}", "{core_clk_outside}"))
        elif command == "set_timing_derate" and "get_lib_cells" in line:
            # The SRAMs lie inside the view, whose arcs already hold their derate.
            continue
        elif command in KEPT:
            out.append(line)
            if command == "set_clock_uncertainty":
                out.append(line.replace(" core_clk", " core_clk_outside"))
            if command == "create_clock":
                period = re.search(r"-period ([0-9.]+)", line)
                if not period:
                    raise TopError(f"clock not understood: {line}")
                out.append(f"create_clock -name core_clk_outside -period {period.group(1)}")
                out.append(f"set_clock_latency -source -early {early:.3f} [get_clocks {{core_clk_outside}}]")
                out.append(f"set_clock_latency -source -late {late:.3f} [get_clocks {{core_clk_outside}}]")
        else:
            raise TopError(f"command not understood: {line[:100]}")
    if reference is None:
        raise TopError("no port delay with a reference register")
    return "\n".join(out) + "\n", reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the block's hand-off netlist, for its ports")
    parser.add_argument("--sdc", required=True, help="the block's functional hand-off SDC")
    parser.add_argument("--reference", required=True, help="figures of the flat run with the reference arrival")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", default="hoolock_fme")
    parser.add_argument("--top", default="hoolock_fme_top")
    parser.add_argument("--out-verilog", required=True)
    parser.add_argument("--out-sdc", required=True)
    args = parser.parse_args()
    try:
        pattern = rf"^{re.escape(args.corner)} flat reference (\S+) early ([-0-9.]+) late ([-0-9.]+)$"
        found = re.findall(pattern, Path(args.reference).read_text(), re.M)
        if len(found) != 1:
            raise TopError(f"{args.reference}: {len(found)} reference lines for {args.corner}")
        pin, early, late = found[0]
        sdc, reference = write_sdc(Path(args.sdc).read_text(), args.top, float(early), float(late))
        if reference != pin:
            raise TopError(f"the SDC references {reference}, the flat run measured {pin}")
        Path(args.out_verilog).write_text(write_top(read_ports(args.netlist, args.block), args.block, args.top))
        Path(args.out_sdc).write_text(sdc)
    except (OSError, TopError) as error:
        print(f"readback_top: {error}")
        return 1
    print(f"readback_top: {args.corner} outside clock at {float(early):.2f} / {float(late):.2f} ps, from {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
