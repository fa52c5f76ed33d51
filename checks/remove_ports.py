#!/usr/bin/env python3
"""Copy a netlist with output ports of one module turned into wires and block pins tied low."""

import argparse
import re
import sys


def tie_pin(body, cell, pin):
    count = 0
    pieces = []
    position = 0
    for instance in re.finditer(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(", body, re.M):
        end = body.find(");", instance.end())
        connection = re.compile(r"\." + re.escape(pin) + r"\s*\(")
        found = connection.search(body, instance.end(), end)
        if not found:
            continue
        depth = 1
        index = found.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        value = body[found.end():index - 1].strip()
        width = value.count(",") + 1 if value.startswith("{") else 1
        pieces.append(body[position:found.end()] + f"{width}'b0")
        position = index - 1
        count += 1
    pieces.append(body[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--module", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--tie", action="append", default=[], metavar="CELL.PIN",
                        help="input pin of every instance of CELL to tie low")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"^module\s+" + re.escape(args.module) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"module {args.module} not found in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in args.port]
    if len(kept) + len(args.port) != len(names):
        sys.exit(f"not every port of {args.port} is a port of {args.module}")

    # the declaration stays as a wire, so that the drivers left behind still connect
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.module}")

    # Scan inputs of hard blocks are tied low as in the RTL. The block's own check
    # proves that they do nothing with the scan enable low.
    for tie in args.tie:
        cell, pin = tie.split(".")
        body, count = tie_pin(body, cell, pin)
        if count == 0:
            sys.exit(f"no instance of {cell} with a pin {pin} in {args.module}")

    new_header = f"module {args.module}({', '.join(kept)});"
    with open(args.output, "w") as target:
        target.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
