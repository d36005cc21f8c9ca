#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Copy of a netlist whose top has lost some output ports, for eqcheck")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], dest="ports")
parser.add_argument("netlist")
parser.add_argument("copy")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
header = re.search(r"\bmodule\s+" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
if header is None:
    raise SystemExit(f"no module {arguments.top} in {arguments.netlist}")
body_end = text.find("endmodule", header.end())
body = text[header.end():body_end]

ports = [port.strip() for port in header.group(1).split(",")]
for name in arguments.ports:
    if name not in ports:
        raise SystemExit(f"{name} is no port of {arguments.top}")
    ports.remove(name)

    # A removed port stays as a wire, so that its drivers keep their net
    body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;",
                          r"wire\1" + name + ";", body)
    if count != 1:
        raise SystemExit(f"no single output declaration of {name}")

module = "module " + arguments.top + "(" + ", ".join(ports) + ");"
open(arguments.copy, "w").write(text[:header.start()] + module + body + text[body_end:])
