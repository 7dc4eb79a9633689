#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# remove_ports.py : netlist copy without the named output ports
# -----------------------------------------------------------------------------

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"remove_ports: no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise SystemExit(f"remove_ports: module {top} has no endmodule")
    body = text[header.end():end]

    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"remove_ports: {top} has no port {port}")
        names.remove(port)

        # The net stays as a wire, because the last register of a chain can
        # also feed functional logic under the port's name.
        declaration = re.compile(r"^(\s*)output(\s+wire)?\s*(\[[^\]]+\])?\s*" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            raise SystemExit(f"remove_ports: {port} is declared in no 'output' line of {top}")
        body = declaration.sub(lambda match: f"{match.group(1)}wire {match.group(3) or ''} {port};", body, count=1)

    module = text[header.start():header.start(2)] + ", ".join(names) + text[header.end(2):header.end()]
    return text[:header.start()] + module + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy without some output ports.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.output, "w") as handle:
        handle.write(remove_ports(text, arguments.top, arguments.port))
    return 0


if __name__ == "__main__":
    sys.exit(main())
