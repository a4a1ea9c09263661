#!/usr/bin/env python3
# Ring handshake reset sweep

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

UNITS = ["ring_if", "config_regs"]
WRAPPERS = ["reset_sync", "sync_2ff"]
TIMESCALE = "`timescale 1ns / 1ps\n"

ALWAYS_CLEAR = re.compile(
    r"always\s*@\s*\(\s*(?:posedge\s+\w+\s*(?:or|,)\s*negedge\s+(?P<late>\w+)"
    r"|negedge\s+(?P<early>\w+)\s*(?:or|,)\s*posedge\s+\w+)\s*\)")
INSTANCE = re.compile(rf"\b(?P<module>{'|'.join(WRAPPERS)})\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(?P<name>\w+)\s*\((?P<ports>.*?)\)\s*;",
                      re.DOTALL)
CONSTANT = re.compile(r"^(\d*'[bBhHdD][0-9a-fA-F_]+|\d+)$")


def log(text):
    print(f"handshake-sim: {text}", flush=True)


def clear_ports(text):
    """Input ports that a module uses as asynchronous clears."""
    ports = set()
    for match in ALWAYS_CLEAR.finditer(text):
        ports.add(match.group("late") or match.group("early"))
    return ports


def line_start(text, position):
    return text.rfind("\n", 0, position) + 1


def indent_of(text, position):
    start = line_start(text, position)
    return re.match(r"[ \t]*", text[start:]).group(0)


def always_sites(module, text, delay):
    """One variant per always block with an asynchronous clear, with that clear taken through a delayed copy."""
    sites = []
    for index, match in enumerate(ALWAYS_CLEAR.finditer(text)):
        clear = match.group("late") or match.group("early")
        delayed = f"{clear}_delayed_{index}"
        target = re.search(r"(\w+)\s*(?:\[[^\]]*\])?\s*<=", text[match.end():])
        cleared = target.group(1) if target else "its registers"

        # Route the sensitivity list and the first test of the clear through the copy
        head = text[match.start():match.end()]
        head = re.sub(rf"\bnegedge\s+{clear}\b", f"negedge {delayed}", head)
        body = re.sub(rf"\b{clear}\b", delayed, text[match.end():], count=1)
        start = line_start(text, match.start())
        declaration = f"{indent_of(text, match.start())}wire #({delay}) {delayed} = {clear};\n"
        variant = text[:start] + declaration + text[start:match.start()] + head + body
        line = text.count("\n", 0, match.start()) + 1
        sites.append((f"{module}_always_{index}", f"{module} line {line}: clear {clear} of {cleared}", variant))
    return sites


def instance_sites(module, text, wrapper_clears, delay):
    """One variant per wrapper instance port that carries an asynchronous clear."""
    sites = []
    for match in INSTANCE.finditer(text):
        wrapper = match.group("module")
        if wrapper not in wrapper_clears:
            continue
        for port in sorted(wrapper_clears[wrapper]):
            connection = re.search(rf"\.{port}\s*\(\s*(?P<net>[^()]*?)\s*\)", match.group("ports"))
            if not connection or CONSTANT.match(connection.group("net")):
                continue
            net = connection.group("net")
            delayed = f"{match.group('name')}_{port}_delayed"
            ports_start = match.start("ports")
            position = ports_start + connection.start("net")
            end = ports_start + connection.end("net")
            start = line_start(text, match.start())
            declaration = f"{indent_of(text, match.start())}wire #({delay}) {delayed} = {net};\n"
            variant = text[:start] + declaration + text[start:position] + delayed + text[end:]
            line = text.count("\n", 0, match.start()) + 1
            sites.append((f"{module}_{match.group('name')}_{port}", f"{module} line {line}: {net} into "
                          f"{match.group('name')}.{port}", variant))
    return sites


def late_sites(lateness):
    """One variant per lateness of the core reset at ring_if, swept around a second take."""
    sites = []
    for value in lateness:
        picoseconds = round(float(value) * 1000)
        sites.append((f"core_reset_late_{picoseconds}ps", f"core_reset_n reaches ring_if {value} ns after config_regs, "
                      "core reset around a second take only", {}, [f"+core_reset_late={value}", "+sweeps=take"]))
    return sites


def build_variants(rtl, work, delay, lateness, only):
    sources = {name: (rtl / f"{name}.v").read_text() for name in UNITS + WRAPPERS}
    wrapper_clears = {name: clear_ports(sources[name]) for name in WRAPPERS}
    for name in WRAPPERS:
        log(f"{name} clears asynchronously on {', '.join(sorted(wrapper_clears[name])) or 'no port'}")

    # List every clear site of the two units
    variants = [("as_written", "no clear delayed", {}, [])]
    for module in UNITS:
        sites = always_sites(module, sources[module], delay) + instance_sites(module, sources[module], wrapper_clears,
                                                                               delay)
        if not sites:
            log(f"{module} has no asynchronous clear to delay")
        for identifier, description, text in sites:
            variants.append((identifier, description, {module: text}, []))

    # Add the late core resets and the reply timing, short runs placed last
    variants += late_sites(lateness)
    variants.append(("reply_latency", "no clear delayed, final reply timed across the clock phase", {},
                     ["+sweeps=latency"]))

    # Keep the chosen variants
    if only:
        variants = [variant for variant in variants if variant[0].startswith(tuple(only))]

    # Write each variant with the other files as they stand
    for identifier, _, changed, _ in variants:
        folder = work / identifier
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for name, text in sources.items():
            (folder / f"{name}.v").write_text(TIMESCALE + changed.get(name, text))
    return variants


def run_variant(bench, folder, identifier, plusargs, timeout):
    files = [str(bench)] + [str(folder / f"{name}.v") for name in UNITS + WRAPPERS]
    compile_log = folder / "compile.log"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(folder / "sim.vvp")] + files,
                            capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return identifier, "ERROR", [f"compile failed, see {compile_log}"]
    try:
        result = subprocess.run(["vvp", "-n", str(folder / "sim.vvp"), f"+variant={identifier}"] + plusargs,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return identifier, "ERROR", [f"simulation stopped after {timeout} s"]
    (folder / "sim.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("HANDSHAKE ")]
    if result.returncode != 0 or len(verdicts) != 1:
        return identifier, "ERROR", [f"simulation ended without a verdict, exit {result.returncode}"]
    report = [line for line in lines if line.startswith("FAIL ") or line.startswith("handshake: ")]
    return identifier, "PASS" if verdicts[0].startswith("HANDSHAKE PASS") else "FAIL", report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench", default="tb/handshake_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--delay", default="0.2")
    parser.add_argument("--late", nargs="*", default=["0.2", "1", "10", "45"])
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            log(f"FAIL: {tool} not found")
            return 1
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    began = time.time()

    # Check the lateness values
    for value in args.late:
        try:
            if float(value) <= 0.0:
                raise ValueError
        except ValueError:
            log(f"FAIL: lateness {value} is not a positive number of ns")
            return 1

    # Make the variants
    variants = build_variants(pathlib.Path(args.rtl), work, args.delay, args.late, args.only)
    if not variants:
        log(f"FAIL: no variant starts with {' or '.join(args.only)}")
        return 1
    log(f"{len(variants)} variants, each clear delayed by {args.delay} ns, core reset late at ring_if by "
        f"{', '.join(args.late) or 'none'} ns, in {work}")
    for identifier, description, _, _ in variants:
        log(f"  {identifier}: {description}")

    # Sweep every variant
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_variant, pathlib.Path(args.bench).resolve(), work / identifier, identifier,
                               plusargs, args.timeout) for identifier, _, _, plusargs in variants]
        for future in concurrent.futures.as_completed(futures):
            identifier, verdict, report = future.result()
            outcomes[identifier] = (verdict, report)
            log(f"{identifier} {verdict} ({len(outcomes)} of {len(variants)} done, {time.time() - began:.0f} s)")
            for line in report:
                print(f"  {line}", flush=True)

    # Summarize
    summary = [{"variant": identifier, "clear": description, "verdict": outcomes[identifier][0],
                "report": outcomes[identifier][1]} for identifier, description, _, _ in variants]
    (work / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    failing = [entry["variant"] for entry in summary if entry["verdict"] != "PASS"]
    for entry in summary:
        print(f"{entry['verdict']} {entry['variant']}: {entry['clear']}", flush=True)
    if failing:
        log(f"FAIL: {len(failing)} of {len(variants)} variants failed or did not run, {time.time() - began:.0f} s")
        return 1
    log(f"PASS: {len(variants)} variants, {time.time() - began:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
