#!/usr/bin/env python3
# ============================================================================
# remove_ports.py
# Turn top-level ports of a netlist into internal nets
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a gate netlist in which the named ports of the top module are plain wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Top module
    start = re.search(r"^\s*module\s+" + re.escape(arguments.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"remove_ports: module {arguments.top} not found in {arguments.netlist}")
    end = text.find("endmodule", start.end())
    header_end = text.find(");", start.end())
    if end < 0 or header_end < 0 or header_end > end:
        sys.exit(f"remove_ports: the header of {arguments.top} is not closed")

    # Port list
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in arguments.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not among the ports of {arguments.top}")
    kept = [name for name in names if name not in arguments.ports]
    header = text[:start.end()] + ", ".join(kept)

    # Declarations
    body = text[header_end:end]
    for port in arguments.ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = declaration.findall(body)
        if len(found) != 1:
            sys.exit(f"remove_ports: {port} is declared {len(found)} times as a port of {arguments.top}")
        has_wire = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", body, re.M)
        if has_wire:
            body = declaration.sub("", body)
        else:
            body = declaration.sub(lambda match: f"{match[1]}wire{match[2].replace('wire', '', 1)}{port};", body)

    open(arguments.output, "w").write(header + body + text[end:])


if __name__ == "__main__":
    main()
