#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Only the first module's header and declarations are touched.
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]

    for port in args.port:
        header, removed = re.subn(r"\s*\b%s\b\s*,|,\s*\b%s\b\s*$" % (port, port), "", header)
        if removed != 1:
            sys.exit("%s: %s is not in the port list" % (args.netlist, port))

        body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, count=1, flags=re.M)
        if declared != 1:
            sys.exit("%s: %s has no output declaration of its own" % (args.netlist, port))

    with open(args.copy, "w") as copy:
        copy.write(header + body)


if __name__ == "__main__":
    main()
