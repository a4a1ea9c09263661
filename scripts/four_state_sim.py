# Four-state reset simulation

import argparse
import math
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
PAD_MODELS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
BENCH = ROOT / "tb" / "four_state_tb.sv"
Q_DELAY_NS = 0.1

# Exit codes
UNKNOWN_OUTPUT = 1
NOT_CHECKED = 2

OUTPUTS = ["ring_dout", "out_clk", "out_valid", "out_last", "out_data[15:0]", "st_busy", "st_link_fault",
           "st_bist_done", "st_bist_fail"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT"}
PHYSICAL_ONLY = re.compile(r"fill|decap|tap|antenna|corner|bondpad|seal", re.I)
MODES = {"func": "00", "link": "01", "bist": "10", "scan": "11"}


def say(message):
    print(f"four_state_sim: {message}", flush=True)


def stop(message, code=NOT_CHECKED):
    say(message)
    print("FAIL")
    sys.exit(code)


def run(command, log, limit):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {limit} s, see {log}")
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-30:]))
        stop(f"{command[0]} failed, see {log}")


# Read the netlist

def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part for part in re.split(r",\s*", text[1:-1].strip()) if part]
    return [text]


def read_netlist(path):
    text = Path(path).read_text()
    start = text.index("module")
    instances = {}
    for statement in re.finditer(r"(\w+)\s+(\\\S+|\w+)\s*\(((?:[^;])*?)\)\s*;", text[start:]):
        master, name, pins = statement.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^(){}]*?)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip()
        instances[net_key(name)] = {
            "master": master, "name": name, "pins": connections,
            "span": (start + statement.start(), start + statement.end()),
        }
    return text, instances


def net_drivers(instances):
    drivers = {}
    for key, instance in instances.items():
        for pin, net in instance["pins"].items():
            if pin in OUTPUT_PINS:
                for bit in split_bus(net):
                    drivers[net_key(bit)] = key
    return drivers


def is_register(instance):
    return "RESET_B" in instance["pins"] and "Q" in instance["pins"]


def is_source(instance):
    return instance["master"].startswith(("sg13g2_IOPad", "sg13g2_tie", "RM_IHPSG13"))


# Find the registers behind an output through its combinational cone
def registers_behind(instances, drivers, port):
    pads = [key for key, instance in instances.items()
            if instance["master"].startswith("sg13g2_IOPadOut") and net_key(instance["pins"].get("pad", "")) == port]
    if len(pads) != 1:
        stop(f"no single output pad on {port}")
    found = []
    seen = set()
    frontier = [net_key(instances[pads[0]]["pins"]["c2p"])]
    while frontier:
        driver = drivers.get(frontier.pop())
        if driver is None or driver in seen:
            continue
        seen.add(driver)
        instance = instances[driver]
        if is_register(instance):
            found.append(driver)
        elif not is_source(instance):
            for pin, net in instance["pins"].items():
                if pin not in OUTPUT_PINS:
                    frontier.extend(net_key(bit) for bit in split_bus(net))
    return found


# Write the models

# Delay every flop and latch output in a run-time copy of the cell models
# With zero-delay clock buffers, a flop deep in the clock tree can otherwise capture data that a flop
# nearer the root launched on the same edge.
def delayed_cell_models(work):
    text = CELL_MODELS.read_text()
    text, count = re.subn(r"^(\s*)(buf|not) (\((?:Q|int_fwire_IQN), int_fwire_IQ\);)",
                          rf"\1\2 #{Q_DELAY_NS} \3", text, flags=re.M)
    if count == 0:
        stop(f"no flop or latch output found in {CELL_MODELS}")
    path = work / "sg13g2_stdcell_q_delay.v"
    path.write_text(text)
    return path, count


def defined_modules(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


def physical_stubs(work, instances, defined):
    missing = {}
    for instance in instances.values():
        if instance["master"] not in defined:
            missing.setdefault(instance["master"], []).append(instance)
    stubs = []
    for master, members in sorted(missing.items()):
        connected = any(instance["pins"] for instance in members)
        if connected or not PHYSICAL_ONLY.search(master):
            stop(f"no model for {master} ({len(members)} instances)")
        stubs.append(f"module {master} ();\nendmodule\n")
        say(f"{master}: {len(members)} physical-only instances, empty model")
    path = work / "physical_cells.v"
    path.write_text("\n".join(stubs))
    return path


# Write the register probes for the bench

def reference(name):
    return f"dut.{name} .Q" if name.startswith("\\") else f"dut.{name}.Q"


def write_probes(work, instances):
    registers = sorted(key for key, instance in instances.items() if is_register(instance))
    lines = [
        f"localparam int REGISTERS = {len(registers)};",
        "",
        "function int unknown_registers(input int listed);",
        "  int count;",
        "  count = 0;",
    ]
    for key in registers:
        lines.append(f"  if ($isunknown({reference(instances[key]['name'])})) begin")
        lines.append("    count++;")
        lines.append(f"    if (count <= listed) $display(\"    unknown: {key.replace(chr(92), '')}\");")
        lines.append("  end")
    lines += ["  return count;", "endfunction"]
    (work / "four_state_probes.svh").write_text("\n".join(lines) + "\n")
    return len(registers)


# Run one mode with its output shown as it comes

def simulate(command, log, limit):
    lines = []
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=log.parent, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        expired = threading.Event()

        def expire():
            expired.set()
            process.kill()

        timer = threading.Timer(limit, expire)
        timer.start()
        for line in process.stdout:
            out.write(line)
            lines.append(line.rstrip("\n"))
            print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if expired.is_set():
        return lines, f"vvp timed out after {limit} s, see {log}"
    if process.returncode != 0:
        return lines, f"vvp failed with code {process.returncode}, see {log}"
    return lines, None


# Judge one mode from the bench's report
# Every line must match one of these, so that a message from a model or from vvp cannot pass unread.
BENCH_LINES = [re.compile(pattern) for pattern in (
    r"MODE \w+: test_mode [01]{2}, adc_clk [\d.]+ ns, adc_data \w+, ring and shot inputs low, scan_en low",
    r"MODE ERROR: .*",
    r"RESET both low at 0 ns, \d+ registers in the netlist",
    r"RESET (ring_rst_n|rst_n) released at [\d.]+ ns",
    r"REGISTERS at [\d.]+ ns: \d+ of \d+ unknown",
    r"OUTPUTS at [\d.]+ ns:",
    r"  [\w\[\]:]+ +\S+, (unknown|known since [\d.]+ ns)",
    r"    unknown: \S+",
    r"CHECK START at [\d.]+ ns, \d+ adc_clk cycles",
    r"  UNKNOWN [\w\[\]:]+ = \S+ at [\d.]+ ns \([\w ]+\)",
    r"BIST not done at [\d.]+ ns",
    r"BIST done at [\d.]+ ns, st_bist_fail [01xz]",
    r"  [\w\[\]:]+ unknown in \d+ checks",
    r"CHECK DONE at [\d.]+ ns, \d+ samples over [\d.]+ ns, \d+ unknown",
    r"RESULT (PASS|FAIL|FAIL timeout at [\d.]+ ns)",
    r"\S+:\d+: \$finish called at \d+ \(1ps\)",
)]


def matches(pattern, lines):
    return [match for match in (re.fullmatch(pattern, line) for line in lines) if match]


def judge(mode, lines, cycles):
    unparsed = [line for line in lines if not any(pattern.fullmatch(line) for pattern in BENCH_LINES)]
    if unparsed:
        return "ERROR", f"{len(unparsed)} unparsed lines, the first: {unparsed[0]!r}"

    ran = [match.groups() for match in matches(r"MODE (\w+): test_mode (\d+),.*", lines)]
    if ran != [(mode, MODES[mode])]:
        return "ERROR", f"the bench ran as {ran} instead of {mode} with test_mode {MODES[mode]}"

    starts = matches(r"CHECK START .*, (\d+) adc_clk cycles", lines)
    done = matches(r"CHECK DONE .*, (\d+) samples .*, (\d+) unknown", lines)
    results = matches(r"RESULT .*", lines)
    if len(starts) != 1 or len(done) != 1 or len(results) != 1:
        return "ERROR", "the simulation did not reach the end of the check"
    if int(starts[0].group(1)) != cycles:
        return "ERROR", f"{starts[0].group(1)} cycles checked instead of {cycles}"
    samples, unknown = int(done[0].group(1)), int(done[0].group(2))
    if samples < 2 * cycles:
        return "ERROR", f"only {samples} samples checked"

    if mode == "bist" and not matches(r"BIST done .*", lines):
        return "ERROR", f"the memory BIST did not end within {cycles} cycles"

    result = results[0].group(0)
    if result == "RESULT PASS" and unknown == 0:
        return "PASS", f"{samples} samples, no output unknown"
    if result == "RESULT FAIL" and unknown > 0:
        outputs = [match.group(1) for match in matches(r"  (\S+) unknown in \d+ checks", lines)]
        return "UNKNOWN", " ".join(outputs)
    return "ERROR", f"{result} with {unknown} unknown samples"


def main():
    parser = argparse.ArgumentParser(description="Reset the chip from all-X state in each mode and check that no "
                                                 "output is X or Z afterwards.")
    parser.add_argument("netlist", help="final gate-level netlist (.v)")
    parser.add_argument("--work", default=str(ROOT / "build" / "four_state" / "run"), help="work folder")
    parser.add_argument("--unreset", metavar="PORT",
                        help="tie the reset of every register behind output PORT inactive in a copy of the netlist. "
                             "PORT stays unknown only if its register holds its value, as ring_dout's does "
                             "between frames")
    parser.add_argument("--modes", default=",".join(MODES), help="comma-separated modes to run, all by default")
    parser.add_argument("--check-cycles", type=int, default=200, help="adc_clk cycles checked after the settling")
    parser.add_argument("--bist-cycles", type=int, default=10600,
                        help="adc_clk cycles checked in memory BIST mode, enough for the whole BIST")
    parser.add_argument("--timeout", type=int, default=100,
                        help="seconds allowed for the compile and for every 1,000 cycles of a mode")
    args = parser.parse_args()

    started = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "summary.txt"
    summary.unlink(missing_ok=True)
    modes = args.modes.split(",")
    if not modes or any(mode not in MODES for mode in modes):
        stop(f"modes must be among {', '.join(MODES)}, not {args.modes}")
    netlist = Path(args.netlist).resolve()
    if not netlist.is_file():
        stop(f"no netlist at {netlist}")

    say("checked outputs: " + ", ".join(OUTPUTS))
    say("these are all 24 output pins. ring_dout and the stream and status outputs have reset values and out_clk "
        "follows adc_clk. out_data is included because it must be zero whenever out_valid is low")
    say("modes: " + ", ".join(f"{mode} (test_mode {MODES[mode]})" for mode in modes))

    # Read the netlist
    say(f"reading {netlist}")
    text, instances = read_netlist(netlist)
    say(f"{len(instances)} instances")

    # Take the reset away from one output in a copy
    if args.unreset:
        drivers = net_drivers(instances)
        victims = registers_behind(instances, drivers, args.unreset)
        if not victims:
            stop(f"no register drives {args.unreset}")
        for key in sorted(victims, key=lambda key: instances[key]["span"][0], reverse=True):
            begin, end = instances[key]["span"]
            statement = re.sub(r"\.RESET_B\s*\((?:\\\S+\s|[^()]*?)\s*\)", ".RESET_B(1'b1)", text[begin:end])
            text = text[:begin] + statement + text[end:]
            say(f"unreset: RESET_B of {key} tied high")
        netlist = work / "unreset.v"
        netlist.write_text(text)
        say(f"wrote {netlist}")

    # Write the models and probes
    cells, delayed = delayed_cell_models(work)
    say(f"flop and latch outputs delayed by {Q_DELAY_NS} ns in {cells} ({delayed} primitives)")
    srams = sorted({instance["master"] for instance in instances.values()
                    if instance["master"].startswith("RM_IHPSG13")})
    models = [cells, CELL_PRIMITIVES, PAD_MODELS, SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    models += [SRAM_MODELS / f"{master}.v" for master in srams]
    for path in models:
        if not Path(path).is_file():
            stop(f"no model file {path}")
    stubs = physical_stubs(work, instances, defined_modules(models))
    registers = write_probes(work, instances)
    say(f"{registers} registers probed, macros {', '.join(srams)}")

    # Compile once, with the functional branch of the SRAM models
    say("compiling with Icarus Verilog")
    run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb",
         f"-Pfour_state_tb.CHECK_CYCLES={args.check_cycles}", f"-Pfour_state_tb.BIST_CYCLES={args.bist_cycles}",
         f"-I{work}", "-o", str(work / "four_state.vvp"),
         *map(str, models), str(stubs), str(netlist), str(BENCH)],
        work / "iverilog.log", args.timeout)
    say(f"compiled in {time.monotonic() - started:.0f} s")

    # Run and judge each mode
    outcomes = {}
    for mode in modes:
        cycles = args.bist_cycles if mode == "bist" else args.check_cycles
        limit = args.timeout * max(1, math.ceil(cycles / 1000))
        say(f"mode {mode}: running, test_mode {MODES[mode]}, {cycles} adc_clk cycles checked")
        begun = time.monotonic()
        lines, error = simulate(["vvp", "-n", str(work / "four_state.vvp"), f"+mode={mode}"],
                                work / f"run_{mode}.log", limit)
        status, detail = ("ERROR", error) if error else judge(mode, lines, cycles)
        outcomes[mode] = (status, detail)
        say(f"mode {mode}: {status} {detail} ({time.monotonic() - begun:.0f} s)")
        with open(summary, "a") as out:
            out.write(f"{mode} {status} {detail}\n")

    # Summarize
    say(f"finished in {time.monotonic() - started:.0f} s")
    for mode, (status, detail) in outcomes.items():
        say(f"  {mode:5} {status:8} {detail}")
    if any(status == "ERROR" for status, _ in outcomes.values()):
        stop("a mode could not be checked")
    if any(status == "UNKNOWN" for status, _ in outcomes.values()):
        stop("an output is unknown after reset", UNKNOWN_OUTPUT)
    print("PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        stop(f"internal error: {error!r}")
