#!/usr/bin/env python3
"""Copy a flat netlist without some outputs of its top and their pads.

eqcheck compares two such copies, of the netlist and of the reference that gatesyn ref
wrote with --all-boxes, so that the scan chain ends, which the RTL lacks, and their pads
are left out on both sides. Given a folder of synthesis stages, it copies the folder and
treats each netlist in it that has these outputs.
"""
import argparse
import pathlib
import re
import shutil


def drop(text, top, ports, source):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found in {source}")
    end = text.index("endmodule", header.end())
    listed = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():end]

    # the ports leave the list and their declarations become wires, where no wire has the name yet
    names = "|".join(map(re.escape, ports))
    for port in ports:
        declaration = re.compile(rf"\boutput\b(\s*\[[^\]]*\])?\s*\b{re.escape(port)}\s*;")
        if not declaration.search(body):
            raise SystemExit(f"no output {port} in {source}")
        wire = re.search(rf"\bwire\b(\s*\[[^\]]*\])?\s*\b{re.escape(port)}\s*;", body)
        body = declaration.sub("" if wire else rf"wire\1 {port};", body)

    # their pads go too (u_pad_<port> and u_pad_<port><bit>), so that neither side has one without a partner
    pads = re.compile(rf"\s*[\w$]+\s+\\?u_pad_({names})\d*\s*\(")
    statements = [statement for statement in body.split(";") if not pads.match(statement)]

    kept = ", ".join(port for port in listed if port not in ports)
    return text[:header.start(1)] + kept + ");" + ";".join(statements) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    args = parser.parse_args()

    if not args.netlist.is_dir():
        args.copy.write_text(drop(args.netlist.read_text(), args.top, args.port, args.netlist))
        return
    shutil.copytree(args.netlist, args.copy)
    declared = re.compile(rf"\boutput\b[^;]*\b({'|'.join(map(re.escape, args.port))})\s*;")
    for stage in args.copy.glob("*.v"):
        text = stage.read_text()
        if re.search(rf"\bmodule\s+{re.escape(args.top)}\b", text) and declared.search(text):
            stage.write_text(drop(text, args.top, args.port, stage))


if __name__ == "__main__":
    main()
