# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = PDK / "sg13g2_sram" / "verilog"
BENCH = Path(__file__).resolve().with_suffix(".sv")
THROUGH = {"A": "X", "D": "Q"}
FLUSH_MARGIN = 256

# Register state left by the last shift before leaving scan mode
# Each half of the ring handshake holds a write of 0 to CONTROL that is ready to run, and the
# core's synchronized reset is released. A mode change that lets any of it through shows as a
# CONTROL read other than its reset value or as a reply other than none in the first frame.
PLANTED = {
    "u_core.u_ring_if.shift_register": 0x4001_0000_0000_0000,
    "u_core.u_ring_if.in_frame": 1,
    "u_core.u_ring_if.reply_pending": 1,
    "u_core.u_ring_if.request": 1,
    "u_core.u_ring_if.command_header": 0x4001,
    "u_core.u_ring_if.command_data": 0,
    "u_core.u_ring_if.u_acknowledge_sync.first": 0,
    "u_core.u_ring_if.u_acknowledge_sync.second": 0,
    "u_core.u_ring_if.acknowledge_seen": 0,
    "u_core.u_ring_if.u_ring_reset.first": 1,
    "u_core.u_ring_if.u_ring_reset.second": 1,
    "u_core.u_ring_if.u_core_reset.first": 1,
    "u_core.u_ring_if.u_core_reset.second": 1,
    "u_core.u_config_regs.u_request_sync.first": 1,
    "u_core.u_config_regs.u_request_sync.second": 1,
    "u_core.u_config_regs.u_ring_reset.first": 1,
    "u_core.u_config_regs.u_ring_reset.second": 1,
    "u_core.u_config_regs.taken_request": 1,
    "u_core.u_config_regs.acknowledge": 0,
    "u_core.u_config_regs.active": 1,
    "u_core.u_config_regs.access_pending": 0,
    "u_core.u_config_regs.command_write": 1,
    "u_core.u_config_regs.command_space": 0,
    "u_core.u_config_regs.command_address": 0x001,
    "u_core.u_config_regs.command_data": 0,
    "u_core.u_config_regs.control": 0,
    "u_core.u_reset_sync.first": 1,
    "u_core.u_reset_sync.second": 1,
    "u_core.hold_register": 0,
    "u_core.reset_register": 1,
}


def say(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    say(message)
    print("FAIL")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-30:]))
        fail(f"{command[0]} failed, see {log}")


# Read the netlist

def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = text[text.index("module"):]
    instances = {}
    for statement in re.finditer(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, flags=re.S):
        master, name, pins = statement.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?|\{[^}]*\})\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip()
        instances[net_key(name)] = (master, name, connections)
    return instances


def net_loads(instances):
    loads = {}
    for name, (master, _, connections) in instances.items():
        for pin, net in connections.items():
            loads.setdefault(net_key(net), []).append((name, pin))
    return loads


def pad_net(instances, port, pin):
    for master, _, connections in instances.values():
        if master.startswith("sg13g2_IOPad") and net_key(connections.get("pad", "")) == port:
            return net_key(connections[pin])
    fail(f"no pad on {port}")


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_through(master):
    return master.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_dllrq"))


# Trace a chain from its scan input
# The walk passes buffers, delay cells and lockup latches, and stops at the single SCD pin it
# reaches. A net that reaches two SCD pins, or none before the end, ends the trace.
def trace_chain(instances, loads, head):
    flops = []
    latches = []
    net = head
    while True:
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in loads.get(current, []):
                master, _, connections = instances[name]
                if is_scan_flop(master) and pin == "SCD":
                    found.append(name)
                elif is_through(master) and pin in THROUGH:
                    if master.startswith("sg13g2_dllrq"):
                        latches.append((len(flops), name))
                    frontier.append(net_key(connections[THROUGH[pin]]))
        if len(found) != 1:
            return flops, latches, found
        flops.append(found[0])
        net = net_key(instances[found[0]][2]["Q"])


def register_bit(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?\$_", name)
    if not match:
        return None, 0
    return match.group(1), int(match.group(2) or 0)


# Write the cell models

PAD_MODELS = """
module sg13g2_IOPadIn (input pad, output p2c);
  assign p2c = pad;
endmodule
"""

OUTPUT_PAD = """
module {name} (output pad, input c2p);
  assign pad = c2p;
endmodule
"""

# Clock gate models, which the Liberty reader leaves out
GATE_MODELS = """
module sg13g2_slgcp_1 (output GCLK, input GATE, input SCE, input CLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output GCLK, input GATE, input CLK);
  reg enable;
  always @* if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_models(work, masters):
    cells = work / "cells.v"
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func {CELL_LIBERTY}; "
         f"write_verilog -noattr {cells}"],
        work / "yosys.log")
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), flags=re.M))
    defined |= set(re.findall(r"^module\s+(\w+)", PAD_MODELS + GATE_MODELS, flags=re.M))
    extra = [PAD_MODELS, GATE_MODELS]
    for master in sorted(masters):
        if master in defined or master.startswith("RM_IHPSG13"):
            continue
        if master.startswith("sg13g2_IOPadOut"):
            extra.append(OUTPUT_PAD.format(name=master))
        else:
            ports = ", ".join(f"input {pin}" for pin in sorted(masters[master]))
            extra.append(f"module {master} ({ports});\nendmodule\n")
    (work / "extra_cells.v").write_text("\n".join(extra))
    sources = [cells, work / "extra_cells.v", SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    for master in sorted(masters):
        if master.startswith("RM_IHPSG13"):
            sources.append(SRAM_MODELS / f"{master}.v")
    return sources


# Write the chain data for the bench

def reference(net):
    net = net.strip()
    if re.match(r"^\d+'[bh]", net):
        return net
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def write_chain_data(work, lengths, probes):
    shifts = max(lengths) + FLUSH_MARGIN
    lines = [
        f"localparam int SHIFTS = {shifts};",
        f"localparam int LONGEST = {max(lengths)};",
        f"int lengths [4] = '{{{', '.join(str(length) for length in lengths)}}};",
        "logic [LONGEST-1:0] captured [4];",
        "",
        "// Expect D where the reset is high",
    ]
    for chain, chain_probes in enumerate(probes):
        for position, (d_net, reset_net) in enumerate(chain_probes):
            lines.append(f"wire capture_{chain}_{position} = {reference(reset_net)} & {reference(d_net)};")
    lines += ["", "task automatic sample_capture();"]
    for chain, chain_probes in enumerate(probes):
        for position in range(len(chain_probes)):
            lines.append(f"  captured[{chain}][{position}] = capture_{chain}_{position};")
    lines.append("endtask")
    (work / "scan_chains.svh").write_text("\n".join(lines) + "\n")


def write_bits(path, rows, shifts):
    with open(path, "w") as out:
        for row in rows:
            out.write("".join(str(row[cycle]) for cycle in reversed(range(shifts))) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Shift, capture and unload every scan chain of a netlist.")
    parser.add_argument("netlist", help="gate-level netlist (.v) or placed database (.odb) after stitching")
    parser.add_argument("--work", default=str(ROOT / "build" / "scan_sim"), help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted patterns and the start state")
    parser.add_argument("--break-chain", type=int, metavar="N", choices=range(4),
                        help="tie the SCD pin of the middle flop of chain N low in the simulated copy")
    parser.add_argument("--jobs", type=int, default=4, help="compile threads")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist).resolve()

    # Write a netlist from a database
    if netlist.suffix == ".odb":
        say(f"writing the netlist of {netlist}")
        script = work / "write_netlist.tcl"
        script.write_text(f"read_db {netlist}\nwrite_verilog {work / 'netlist.v'}\n")
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)], work / "write_netlist.log")
        netlist = work / "netlist.v"

    # Trace the chains
    say(f"reading {netlist}")
    instances = read_netlist(netlist)
    loads = net_loads(instances)
    scan_flops = [name for name, (master, _, _) in instances.items() if is_scan_flop(master)]
    say(f"{len(instances)} instances, {len(scan_flops)} scan flops")
    chains = []
    failures = []
    for chain in range(4):
        head = pad_net(instances, f"scan_in[{chain}]", "p2c")
        flops, latches, ends = trace_chain(instances, loads, head)
        chains.append(flops)
        if len(ends) > 1:
            failures.append(f"chain {chain} forks into {len(ends)} scan inputs after {len(flops)} flops")
        lockups = ", ".join(f"lockup {name} after flop {index}" for index, name in latches)
        say(f"chain {chain}: {len(flops)} flops, head {flops[0] if flops else '-'}, "
            f"tail {flops[-1] if flops else '-'}{', ' + lockups if lockups else ''}")
    lengths = [len(flops) for flops in chains]
    if min(lengths) == 0:
        fail("a scan input reaches no scan flop: is the netlist stitched?")
    if sum(lengths) != len(scan_flops):
        failures.append(f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chains out of balance: {lengths}")
    for message in failures:
        say(f"structure: {message}")

    # Break one chain in the simulated copy
    text = netlist.read_text()
    if args.break_chain is not None:
        victim = chains[args.break_chain][lengths[args.break_chain] // 2]
        name = instances[victim][1]
        start = text.index(f" {name}" if name.startswith("\\") else f" {name} ")
        end = text.index(";", start)
        statement = re.sub(r"\.SCD\s*\((?:\\\S+\s|[^()]*?)\s*\)", ".SCD(1'b0)", text[start:end])
        text = text[:start] + statement + text[end:]
        say(f"broken: SCD of {victim} (chain {args.break_chain}, flop {lengths[args.break_chain] // 2}) tied low")
    (work / "dut.v").write_text(text)

    # Plant the exit state
    rng = random.Random(args.seed)
    shifts = max(lengths) + FLUSH_MARGIN
    load_rows = [[rng.getrandbits(1) for _ in range(shifts)] for _ in range(4)]
    unload_rows = [[rng.getrandbits(1) for _ in range(shifts)] for _ in range(4)]
    planted = 0
    missing = set(PLANTED)
    for chain, flops in enumerate(chains):
        for position, name in enumerate(flops):
            register, bit = register_bit(name)
            if register in PLANTED:
                unload_rows[chain][shifts - 1 - position] = (PLANTED[register] >> bit) & 1
                planted += 1
                missing.discard(register)
    if missing:
        fail(f"registers of the exit state not found: {sorted(missing)}")
    say(f"exit state: {planted} flops planted")
    write_bits(work / "load_bits.mem", load_rows, shifts)
    write_bits(work / "unload_bits.mem", unload_rows, shifts)

    # Build the bench
    probes = []
    for flops in chains:
        probes.append([(instances[name][2]["D"], instances[name][2].get("RESET_B", "1'b1")) for name in flops])
    write_chain_data(work, lengths, probes)
    masters = {}
    for master, _, connections in instances.values():
        masters.setdefault(master, set()).update(connections)
    sources = write_models(work, masters)
    say(f"compiling with Verilator ({args.jobs} threads)")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
         "-j", str(args.jobs), "--Mdir", str(work / "obj"), "-o", "scan_shift_tb", f"+incdir+{work}",
         *map(str, sources), str(work / "dut.v"), str(BENCH)],
        work / "verilator.log")

    # Run
    say("running")
    result = subprocess.run([str(work / "obj" / "scan_shift_tb"), f"+verilator+seed+{args.seed}",
                             "+verilator+rand+reset+2"], cwd=work, capture_output=True, text=True)
    passed = False
    for line in result.stdout.splitlines():
        if line.startswith("RESULT"):
            passed = line == "RESULT PASS"
        elif not line.startswith("- "):
            print(line, flush=True)
    if result.returncode != 0:
        print(result.stderr)
    passed = passed and result.returncode == 0 and not failures
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
