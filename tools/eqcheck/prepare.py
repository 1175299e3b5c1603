#!/usr/bin/env python3
"""Copy a flat netlist of the chip top for the eqcheck job, with pads changed at some ports.

eqcheck compares two such copies, of the netlist and of the reference that gatesyn ref
wrote with --all-boxes. It takes pads as boxes, whose outputs are free on both sides, so:
- an output given with --drop leaves the port list, and its pads go (the scan chain
  ends, which the RTL lacks);
- an input given with --hold keeps its port, and its pad becomes a wire, so that the
  value the job holds at the port reaches the logic (scan_en at the scan cells).
Pads are found by the top's names, u_pad_<port> and u_pad_<port><bit>. Given a folder of
synthesis stages, it copies the folder and treats each netlist in it that has the ports.
"""
import argparse
import pathlib
import re
import shutil


def prepare(text, top, dropped, held, source):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found in {source}")
    end = text.index("endmodule", header.end())
    listed = [port.strip() for port in header.group(1).split(",")]
    body = text[header.end():end]

    # dropped ports leave the list and their declarations become wires, where no wire has the name yet
    for port in dropped:
        declaration = re.compile(rf"\boutput\b(\s*\[[^\]]*\])?\s*\b{re.escape(port)}\s*;")
        if not declaration.search(body):
            raise SystemExit(f"no output {port} in {source}")
        wire = re.search(rf"\bwire\b(\s*\[[^\]]*\])?\s*\b{re.escape(port)}\s*;", body)
        body = declaration.sub("" if wire else rf"wire\1 {port};", body)

    # pads of dropped ports go, and pads of held ports become wires from pad to core side
    statements = []
    for statement in body.split(";"):
        pad = re.match(r"\s*[\w$]+\s+\\?u_pad_(\w+?)\d*\s*\(", statement)
        if pad and pad.group(1) in dropped:
            continue
        if pad and pad.group(1) in held:
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))
            if pins.get("p2c"):
                statements.append(f"\n  assign {pins['p2c']} = {pins['pad']}")
            continue
        statements.append(statement)

    kept = ", ".join(port for port in listed if port not in dropped)
    return text[:header.start(1)] + kept + ");" + ";".join(statements) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    args = parser.parse_args()

    if not args.netlist.is_dir():
        args.copy.write_text(prepare(args.netlist.read_text(), args.top, args.drop, args.hold, args.netlist))
        return
    shutil.copytree(args.netlist, args.copy)
    declared = re.compile(rf"\boutput\b[^;]*\b({'|'.join(map(re.escape, args.drop))})\s*;")
    for stage in args.copy.glob("*.v"):
        text = stage.read_text()
        if re.search(rf"\bmodule\s+{re.escape(args.top)}\b", text) and declared.search(text):
            stage.write_text(prepare(text, args.top, args.drop, args.hold, stage))


if __name__ == "__main__":
    main()
