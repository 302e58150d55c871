#!/usr/bin/env python3
"""Scan chain tracing and file lists for the netlist simulations."""

import argparse
import os
import re
import sys
from pathlib import Path

CORE_CHAINS = 16
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
OWN_MODELS = sorted(Path("tb/models").glob("*.sv"))
SYNCHRONIZER_STAGES = re.compile(r"^u_(core|lite)_reset\.sync_n\[[01]\]")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Return the instances as (master, name, {pin: net}) and the loads of each net."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = []
    loads = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name.strip().lstrip("\\"), connections))
        for pin, net in connections.items():
            loads.setdefault(net, []).append((len(instances) - 1, pin))
    return instances, loads


def next_link(net, instances, loads, output_port):
    """Follow a net through buffers and inverters to the next scan input or to the scan output port."""
    pending = [(net, 0)]
    found = []
    for _ in range(8):
        following = []
        for current, inversions in pending:
            if current == output_port:
                found.append(("port", None, inversions))
            for index, pin in loads.get(current, []):
                master, _, pins = instances[index]
                if pin == "SI":
                    found.append(("flop", index, inversions))
                elif pin == "A" and re.match(r"^(BUF|HB|INV|CKINV)", master) and "Y" in pins:
                    following.append((pins["Y"], inversions + master.startswith(("INV", "CKINV"))))
        pending = following
        if not pending:
            break
    return found


def clock_root(net, instances, loads):
    """Follow a clock net back through clock gates and buffers to its port."""
    for _ in range(64):
        drivers = [(index, pin) for index, pin in loads.get(net, []) if pin in ("Y", "GCLK")]
        if not drivers:
            return net
        master, _, pins = instances[drivers[0][0]]
        net = pins["CLK"] if master.startswith("ICG") else pins["A"]
    return net


def trace_chains(instances, loads):
    """Trace every chain from its scan input, through SI and QN, to its scan output."""
    ports = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(CORE_CHAINS)]
    ports.append(("scan_lite_in", "scan_lite_out"))
    chains = []
    chained = set()
    for scan_in, scan_out in ports:
        net = scan_in
        flops = []
        inversions = 0
        clocks = set()
        while True:
            found = next_link(net, instances, loads, scan_out)
            if len(found) != 1:
                fail(f"chain {scan_in} splits or stops after {len(flops)} flops ({len(found)} next links)")
            kind, index, extra = found[0]
            inversions += extra
            if kind == "port":
                break
            if index in chained:
                fail(f"chain {scan_in} runs into {instances[index][1]} twice")
            chained.add(index)
            flops.append(index)
            clocks.add(clock_root(instances[index][2]["CLK"], instances, loads))
            inversions += 1
            net = instances[index][2]["QN"]
        chains.append((scan_in, scan_out, len(flops), inversions % 2, sorted(clocks)))
        parity = "inverting" if inversions % 2 else "not inverting"
        say(f"chain {scan_in} to {scan_out}: {len(flops)} flops on {', '.join(sorted(clocks))}, {parity}")
    return chains, chained


def write_cell_wrappers(masters, path):
    """Map the LVT and SLVT cells onto the kit's RVT models, which share their function."""
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    headers = {}
    for name in KIT_MODELS:
        text = (kit / name).read_text()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S | re.M):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in names.split(","):
                    directions[port.strip()] = direction
            headers[match.group(1)] = (ports, directions)
    own = {model.stem for model in OWN_MODELS}
    lines = ["// LVT and SLVT cells on the RVT models", ""]
    for master in sorted(masters):
        match = re.match(r"^(\w+)_ASAP7_75t_(L|SL)$", master)
        if not match or master in own:
            continue
        cell = match.group(1)
        if cell not in headers:
            fail(f"no model for {master}")
        ports, directions = headers[cell]
        if not ports:
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
            continue
        lines.append(f"module {master} ({', '.join(ports)});")
        for port in ports:
            lines.append(f"  {directions[port]} {port};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {cell}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    path.write_text("\n".join(lines))
    return kit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files-only", action="store_true", help="write the cell models and file list, trace no chains")
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.netlist).is_file():
        fail(f"{arguments.netlist} does not exist")

    # Read the netlist
    say(f"reading {arguments.netlist}")
    instances, loads = read_netlist(arguments.netlist)
    masters = {master for master, _, _ in instances}
    say(f"{len(instances)} instances of {len(masters)} cells")

    # Write the cell models and the file list of the netlist
    kit = write_cell_wrappers(masters, out_dir / "cells.v")
    files = [str(kit / name) for name in KIT_MODELS]
    files += [str(out_dir / "cells.v")]
    files += [str(model) for model in OWN_MODELS]
    files += [arguments.netlist]
    (out_dir / "netlist.f").write_text("\n".join(files) + "\n")
    say(f"wrote {out_dir}/cells.v and netlist.f")
    if arguments.files_only:
        return

    # Trace the chains and find the flops that none of them holds
    chains, chained = trace_chains(instances, loads)
    loose = []
    for index, (master, name, _) in enumerate(instances):
        if SEQUENTIAL.match(master) and index not in chained:
            loose.append((name, master))
    for name, master in loose:
        say(f"non-scan flop {name} ({master})")
    strangers = [name for name, _ in loose if not SYNCHRONIZER_STAGES.match(name)]
    if strangers:
        fail(f"{len(strangers)} flops other than the synchronizers' first two stages are on no chain, such as {strangers[:3]}")
    if len(loose) != 4:
        fail(f"{len(loose)} synchronizer stages off the chains, 4 expected")
    for scan_in, _, _, _, clocks in chains:
        if len(clocks) != 1:
            fail(f"chain {scan_in} mixes clocks {clocks}")

    # Write the chain table for the testbench
    lengths = ", ".join(str(length) for _, _, length, _, _ in chains)
    parities = ", ".join(str(parity) for _, _, _, parity, _ in chains)
    (out_dir / "scan_chains.svh").write_text(
        "// Chains traced from the netlist, scan_in[0] to [15], then scan_lite_in\n"
        f"localparam int CHAIN_LENGTH [17] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [17] = '{{{parities}}};\n")
    say(f"{len(chains)} chains, {sum(chain[2] for chain in chains)} scan flops, {len(loose)} non-scan flops")
    say(f"wrote {out_dir}/scan_chains.svh")


if __name__ == "__main__":
    main()
