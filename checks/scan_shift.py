#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

VT_SUFFIXES = ("L", "SL")
KIT_MODEL_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PATTERN_BITS = 96
# In ns, one step of the kit models' 10 ps precision
CLOCK_TO_OUTPUT = 0.01


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.instances = []


def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def parse_netlist(path):
    """Read the flat cell instances of each module of a structural netlist."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(strip_name(match.group(1)))
        body = match.group(3)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                if kind == "wire":
                    continue
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in declaration.group(5).split(","):
                    name = strip_name(name)
                    module.ports[name] = (kind, width)
                    module.order.append(name)
                continue
            if statement.startswith("assign"):
                raise CheckError(f"{path}: assign statements are not read: {statement[:80]}")
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", instance.group(3)):
                net = strip_name(pin.group(2))
                if net:
                    pins[pin.group(1)] = net
            module.instances.append((instance.group(1), strip_name(instance.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


# Chain tracing

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_latch(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def trace_chains(module, modules, chains_below):
    """Follow every chain of a module from scan_in[k] to scan_out[k]."""
    loads = {}
    for cell, name, pins in module.instances:
        child = modules.get(cell)
        for pin, net in pins.items():
            if child is not None:
                direction = child.ports.get(pin.split("[")[0], ("input", 1))[0]
                is_input = direction == "input"
            else:
                is_input = pin not in OUTPUT_PINS
            if is_input:
                loads.setdefault(net, []).append((cell, name, pin, pins))

    # Map child bus pins, written as .scan_in({a, b}), to single bits
    def child_bit_pins(pins, bus):
        value = pins.get(bus)
        if value is None:
            return {}
        if value.startswith("{"):
            nets = [strip_name(part) for part in value.strip("{} ").split(",")]
            width = len(nets)
            return {f"{bus}[{width - 1 - index}]": net for index, net in enumerate(nets)}
        return {f"{bus}[0]": value}

    expanded = []
    for cell, name, pins in module.instances:
        if cell in modules:
            bits = dict(pins)
            for bus in ("scan_in", "scan_out"):
                bits.update(child_bit_pins(pins, bus))
            expanded.append((cell, name, bits))
            for pin, net in child_bit_pins(pins, "scan_in").items():
                loads.setdefault(net, []).append((cell, name, pin, bits))

    width = module.ports.get("scan_in", ("input", 0))[1]
    if width == 0:
        raise CheckError(f"{module.name} has no scan_in port")

    def successors(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            port = re.match(r"^scan_out\[(\d+)\]$", current)
            if port:
                found.append(("port", int(port.group(1)), parity, None))
            for cell, name, pin, pins in loads.get(current, []):
                # Hold repair's delay cells (HB) sit on the routed chains like buffers
                if cell.startswith(("BUF", "HB")) and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], parity))
                elif cell.startswith("INV") and pin == "A" and "Y" in pins:
                    stack.append((pins["Y"], parity ^ 1))
                elif is_scan_flop(cell) and pin == "SI":
                    found.append(("flop", name, parity, pins.get("QN")))
                elif is_latch(cell) and pin == "D":
                    found.append(("latch", name, parity, pins.get("Q")))
                elif cell in chains_below and pin.startswith("scan_in["):
                    index = int(pin[8:-1])
                    found.append(("block", (cell, name, index), parity, pins.get(f"scan_out[{index}]")))
        return found

    chains = {}
    placed = set()
    for chain in range(width):
        net = f"scan_in[{chain}]"
        length = 0
        parity = 0
        latches = []
        blocks = []
        while True:
            found = successors(net)
            if len(found) != 1:
                kinds = ", ".join(f"{kind} {what}" for kind, what, _, _ in found[:4])
                raise CheckError(f"chain {chain} of {module.name}: {len(found)} successors of net {net} ({kinds})")
            kind, what, step_parity, next_net = found[0]
            parity ^= step_parity
            if kind == "port":
                if what != chain:
                    raise CheckError(f"chain {chain} of {module.name} ends at scan_out[{what}]")
                break
            if kind == "flop":
                if what in placed:
                    raise CheckError(f"chain {chain} of {module.name} passes {what} twice")
                placed.add(what)
                length += 1
                parity ^= 1
            elif kind == "latch":
                latches.append(what)
            else:
                cell, name, index = what
                below = chains_below[cell][index]
                length += below["length"]
                parity ^= below["parity"]
                blocks.append(f"{name}:{index}")
            if next_net is None:
                raise CheckError(f"chain {chain} of {module.name}: {kind} {what} has an open output")
            net = next_net
        chains[chain] = {"length": length, "parity": parity, "latches": latches, "blocks": blocks}

    flops = sum(1 for cell, _, _ in module.instances if is_scan_flop(cell))
    plain = [name for cell, name, _ in module.instances if re.match(r"^(DFF|SDFL)", cell)]
    return chains, flops, len(placed), plain


# Simulation

def write_simulation_copy(path, directory):
    """Copy a netlist with every instance that shares a net's name renamed."""
    with open(path) as handle:
        lines = handle.readlines()
    wires = set()
    for line in lines:
        match = re.match(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\S+?)\s*;", line)
        if match:
            wires.add(strip_name(match.group(1)))
    renamed = 0
    for number, line in enumerate(lines):
        match = re.match(r"^(\s*[A-Za-z]\w*\s+)(\\\S+\s|\w+)(\s*\(.*)$", line, re.S)
        if match and match.group(1).split()[0] not in ("input", "output", "inout", "wire", "module", "assign"):
            if strip_name(match.group(2)) in wires:
                lines[number] = match.group(1) + "\\" + strip_name(match.group(2)) + "__instance " + match.group(3)
                renamed += 1
    copy = os.path.join(directory, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.writelines(lines)
    return copy, renamed


def delay_storage_outputs(text, source):
    """Give the output buffer of every flop and latch model a clock-to-output delay."""
    # The clock tree's buffers and clock gates stay at zero delay, so every clock
    # pin changes in the same time step. A flop or latch output that also changed
    # in that step could reach a flop deeper in the tree before its clock edge.
    storage = [name for name in re.findall(r"^module\s+(\w+)", text, re.M) if not name.startswith("ICG")]
    text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                          rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, \3);", text, flags=re.M)
    if count != len(storage):
        raise CheckError(f"{source}: {count} output buffers delayed for {len(storage)} flops and latches")
    return text


def write_models(directory, flow_home):
    """Write the kit's cell models once for each threshold voltage."""
    kit = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    path = os.path.join(directory, "cells.v")
    with open(path, "w") as out:
        for file_name in KIT_MODEL_FILES:
            source = os.path.join(kit, file_name)
            if not os.path.isfile(source):
                raise CheckError(f"missing kit model {source}")
            with open(source) as handle:
                text = handle.read()
            if file_name.startswith("asap7sc7p5t_SEQ"):
                text = delay_storage_outputs(text, source)
            out.write(text + "\n")
            cells = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            for suffix in VT_SUFFIXES:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", cells) + "\n")
    return path


def write_bench(directory, top, module, clock, chains, cycles, seed):
    width = module.ports["scan_in"][1]
    rng = random.Random(seed)
    drive = [[0] * width for _ in range(cycles + 1)]
    for cycle in range(1, cycles + 1):
        for chain in range(width):
            # Walk a few fixed runs first, then random bits
            if cycle <= 8:
                drive[cycle][chain] = (cycle >> 1) & 1
            else:
                drive[cycle][chain] = rng.getrandbits(1)
    expect = []
    for cycle in range(cycles + 1):
        word = []
        for chain in range(width):
            length = chains[chain]["length"]
            if cycle < length:
                word.append("x")
            else:
                word.append(str(drive[cycle - length + 1][chain] ^ chains[chain]["parity"]))
        expect.append("".join(reversed(word)))
    with open(os.path.join(directory, "drive.mem"), "w") as handle:
        for word in drive:
            handle.write("".join(str(bit) for bit in reversed(word)) + "\n")
    with open(os.path.join(directory, "expect.mem"), "w") as handle:
        handle.write("\n".join(expect) + "\n")

    lines = ["`timescale 1ns / 1ps", "module scan_shift_tb;"]
    connections = []
    for name in module.order:
        kind, port_width = module.ports[name]
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if kind == "input":
            lines.append(f"  reg {vector}{name} = 0;")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{width - 1}:0] drive [0:{cycles}];",
        f"  reg [{width - 1}:0] expected [0:{cycles}];",
        f"  reg [{width - 1}:0] seen;",
        "  integer cycle;",
        "  integer chain;",
        f"  integer mismatches [0:{width - 1}];",
        f"  integer compared [0:{width - 1}];",
        "  integer total;",
        f"  {top} dut ({', '.join(connections)});",
        "  initial begin",
        f'    $readmemb("{directory}/drive.mem", drive);',
        f'    $readmemb("{directory}/expect.mem", expected);',
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "      mismatches[chain] = 0;",
        "      compared[chain] = 0;",
        "    end",
        "    scan_mode = 1;",
        "    scan_en = 1;",
    ]
    for name in ("rst_n", "core_rst_n", "ref_rst_n"):
        if name in module.ports:
            lines.append(f"    {name} = 1;")
    lines += [
        f"    {clock} = 0;",
        "    scan_in = drive[1];",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        # Strobe scan_out 1 ns before the next rising edge, not at the falling one.
        # Each chain ends on a lockup latch that only opens on the falling edge, so
        # a strobe in that time step reads the bit of the cycle before.
        "      if (cycle > 0) begin",
        f"        #1 {clock} = 1;",
        f"        #5 {clock} = 0;",
        "      end",
        "      #4 seen = scan_out;",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        if (seen[chain] !== expected[cycle][chain]) begin",
        "          mismatches[chain] = mismatches[chain] + 1;",
        "          if (mismatches[chain] <= 3)",
        '            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen[chain], expected[cycle][chain]);',
        "        end",
        "        if (expected[cycle][chain] !== 1'bx)",
        "          compared[chain] = compared[chain] + 1;",
        "      end",
        f"      if (cycle < {cycles})",
        "        scan_in = drive[cycle + 1];",
        "      if (cycle % 500 == 0) begin",
        '        $display("scan_shift: shift cycle %0d", cycle);',
        "        $fflush;",
        "      end",
        "    end",
        "    total = 0;",
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        '      $display("scan_shift: result chain %0d compared %0d mismatches %0d", chain, compared[chain], mismatches[chain]);',
        "      total = total + mismatches[chain];",
        "    end",
        '    $display("scan_shift: done, %0d mismatches", total);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(directory, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, the top's first")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--clock", required=True, help="clock port that shifts")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    try:
        for tool in ("iverilog", "vvp", "timeout"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        for path in arguments.netlist + arguments.model:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        os.makedirs(arguments.out, exist_ok=True)

        # Read the netlists and trace the chains, lowest level first
        modules = {}
        for path in arguments.netlist:
            say(f"reading {path}")
            modules.update(parse_netlist(path))
        if arguments.top not in modules:
            raise CheckError(f"module {arguments.top} not in the netlists")
        chains_below = {}
        for path in reversed(arguments.netlist[1:]):
            for name in parse_netlist(path):
                below, flops, chained, plain = trace_chains(modules[name], modules, chains_below)
                chains_below[name] = below
                say(f"{name}: {len(below)} chains, {chained} of {flops} scan flops chained, "
                    + ", ".join(f"chain {k} {v['length']}" for k, v in below.items()))
                if chained != flops:
                    raise CheckError(f"{name}: {flops - chained} scan flops are on no chain")
        top = modules[arguments.top]
        chains, flops, chained, plain = trace_chains(top, modules, chains_below)
        if len(chains) != arguments.chains:
            raise CheckError(f"{len(chains)} chains found, {arguments.chains} expected")
        for chain, data in chains.items():
            inverting = "inverting" if data["parity"] else "non-inverting"
            extra = ""
            if data["latches"]:
                extra += f", lockup latches {len(data['latches'])}"
            if data["blocks"]:
                extra += f", through {' '.join(data['blocks'])}"
            say(f"chain {chain}: {data['length']} flops, {inverting}{extra}")
        say(f"{arguments.top}: {chained} of {flops} own scan flops chained, {len(plain)} plain flops")
        if chained != flops:
            raise CheckError(f"{flops - chained} scan flops of {arguments.top} are on no chain")

        # Write the models and the bench
        cycles = max(data["length"] for data in chains.values()) + PATTERN_BITS
        models = write_models(arguments.out, flow_home)
        bench = write_bench(arguments.out, arguments.top, top, arguments.clock, chains, cycles, arguments.seed)
        say(f"shifting {cycles} cycles, {PATTERN_BITS} pattern bits past the longest chain")

        # Rename instances that share a net's name
        # The flow names some scan enable buffers after their output nets,
        # which Icarus rejects as a second declaration in one scope.
        copies = []
        for path in arguments.netlist:
            copy, renamed = write_simulation_copy(path, arguments.out)
            copies.append(copy)
            if renamed:
                say(f"{path}: {renamed} instances share a net's name, renamed in the simulation copy")

        # Compile and simulate
        image = os.path.join(arguments.out, "scan_shift.vvp")
        start = time.time()
        compile_log = os.path.join(arguments.out, "compile.log")
        with open(compile_log, "w") as log:
            result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench, models]
                                    + arguments.model + copies, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            raise CheckError(f"iverilog failed, see {compile_log}")
        say(f"compiled in {time.time() - start:.0f} s")
        sim_log = os.path.join(arguments.out, "sim.log")
        with open(sim_log, "w") as log:
            process = subprocess.Popen(["timeout", str(arguments.timeout), "vvp", "-n", image],
                                       stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("scan_shift:"):
                    print(line.rstrip(), flush=True)
            process.wait()
        if process.returncode == 124:
            raise CheckError(f"simulation timed out after {arguments.timeout} s")
        if process.returncode != 0:
            raise CheckError(f"vvp exited with {process.returncode}, see {sim_log}")
        say(f"simulated in {time.time() - start:.0f} s")

        # Judge every chain
        with open(sim_log) as handle:
            text = handle.read()
        results = re.findall(r"^scan_shift: result chain (\d+) compared (\d+) mismatches (\d+)$", text, re.M)
        if len(results) != len(chains):
            raise CheckError(f"{len(results)} chain results in {sim_log}, {len(chains)} expected")
        failed = 0
        for chain, compared, mismatches in results:
            if int(compared) < PATTERN_BITS or int(mismatches) > 0:
                failed += 1
        say(f"figures: {len(chains)} chains, lengths "
            + " ".join(str(chains[k]["length"]) for k in sorted(chains))
            + f", {failed} failing")
        if failed:
            say("FAIL")
            return 1
        say("PASS")
        return 0
    except CheckError as error:
        say(str(error))
        say("FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
