#!/usr/bin/env python3
"""One simulation library of the kit's RVT cell models and their LVT twins."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the cells without logic")
    parser.add_argument("--clock_to_q", default="0.01", help="ns, on every flop output")
    args = parser.parse_args()

    primitives = {}
    modules = []
    for path in args.models:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))

    # Taps, fill and decap have no model of their own where they have no signal pin.
    named = {re.match(r"module\s+(\w+)", module).group(1) for module in modules}
    named |= {re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_L", name) for name in named}
    for path in args.lef:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"^MACRO\s+(\w+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            signals = [pin for pin in re.findall(r"^\s*PIN\s+\S+(.*?)^\s*END\s", body, re.S | re.M)
                       if not re.search(r"USE\s+(POWER|GROUND)", pin)]
            if name not in named and not signals:
                rvt = re.sub(r"_ASAP7_75t_L$", "_ASAP7_75t_R", name)
                modules.append(f"module {rvt};\nendmodule")
                named |= {rvt, re.sub(r"_ASAP7_75t_R$", "_ASAP7_75t_L", rvt)}

    # Flop outputs change a little after the clock edge, so that a flop behind a clock
    # gate or buffer never samples its neighbour's new value in the same time step.
    delayed = [re.sub(r"^(\s*)buf \((QN?), ", rf"\1buf #({args.clock_to_q}) (\2, ", module, flags=re.M)
               for module in modules]

    with open(args.output, "w") as target:
        target.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            target.write(text + "\n\n")
        for module in delayed:
            target.write("`celldefine\n" + module + "\n`endcelldefine\n\n")
        for module in delayed:
            lvt = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", module)
            target.write("`celldefine\n" + lvt + "\n`endcelldefine\n\n")


if __name__ == "__main__":
    main()
