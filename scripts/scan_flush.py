#!/usr/bin/env python3
"""Scan flush of every chain through the placed gate-level netlist in Icarus."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

CHAINS = 16
PROJECT_ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

HEADER = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]+)?\s*\)")
SI_PIN = re.compile(r"\.SI\s*\(\s*(\\\S+|[^\s(){},]+)\s*\)")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Netlist:
    """Flat netlist as OpenROAD writes it, one instance a statement."""

    def __init__(self, text):
        self.statements = text.split(";")
        self.instances = {}
        self.loads = {}
        for index, statement in enumerate(self.statements):
            header = HEADER.match(statement)
            if not header or header.group(1) in KEYWORDS:
                continue
            master, name = header.group(1), header.group(2)
            pins = {pin: net for pin, net in PIN.findall(statement[header.end():]) if net}
            self.instances[name] = (master, pins, index)
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def set_si(self, name, net):
        master, pins, index = self.instances[name]
        statement, count = SI_PIN.subn(lambda match: ".SI(" + net + (" " if net.startswith("\\") else "") + ")",
                                       self.statements[index])
        if count != 1:
            raise RuntimeError(f"flop {name} has {count} SI connections")
        self.statements[index] = statement
        self.loads[pins["SI"]].remove((name, "SI"))
        self.loads.setdefault(net, []).append((name, "SI"))
        pins["SI"] = net

    def text(self):
        return ";".join(self.statements)


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_buffer(master):
    return re.match(r"^(BUF|INV|HB)", master) is not None


def next_loads(netlist, net, inversions):
    """Scan flops and output ports that a net reaches through buffers and inverters."""
    found = []
    for name, pin in netlist.loads.get(net, []):
        master = netlist.master(name)
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", name, inversions))
        elif is_buffer(master) and pin == "A":
            output = netlist.pin_net(name, "Y")
            if output:
                found.extend(next_loads(netlist, output, inversions + master.startswith("INV")))
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inversions))
    return found


def trace_chain(netlist, chain, flop_count):
    """Flops of one chain in order, its inverting stages and where it ends."""
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while len(flops) <= flop_count:
        loads = next_loads(netlist, net, 0)
        flop_loads = [load for load in loads if load[0] == "flop"]
        port_loads = [load for load in loads if load[0] == "port"]
        if len(flop_loads) == 1:
            _, name, buffered = flop_loads[0]
            flops.append(name)
            inversions += buffered + 1
            net = netlist.pin_net(name, "QN")
            if net is None:
                return flops, inversions, f"flop {name} with no QN net"
        elif not flop_loads and len(port_loads) == 1:
            inversions += port_loads[0][2]
            return flops, inversions, port_loads[0][1]
        elif not loads:
            return flops, inversions, "a net with no scan load"
        else:
            return flops, inversions, f"a fork to {len(flop_loads)} flops and {len(port_loads)} ports"
    return flops, inversions, "a loop"


def inject_fault(netlist, traces, fault):
    """Break one chain (tie:N) or exchange the links of two chains halfway (swap:N,M)."""
    kind, _, argument = fault.partition(":")
    if kind == "tie":
        chain = int(argument)
        flops = traces[chain][0]
        victim = flops[len(flops) // 2]
        netlist.set_si(victim, "1'b0")
        return f"SI of flop {len(flops) // 2} of chain {chain} ({victim}) tied low"
    if kind == "swap":
        first, second = (int(chain) for chain in argument.split(","))
        position = min(len(traces[first][0]), len(traces[second][0])) // 2
        first_flop = traces[first][0][position]
        second_flop = traces[second][0][position]
        first_net = netlist.pin_net(first_flop, "SI")
        second_net = netlist.pin_net(second_flop, "SI")
        netlist.set_si(first_flop, second_net)
        netlist.set_si(second_flop, first_net)
        return f"SI of flop {position} exchanged between chains {first} and {second}"
    raise ValueError(f"unknown fault {fault}")


def stimulus_bits(chain, length):
    """Alternating bits, then a walking one at a place of the chain's own, then alternating bits again."""
    bits = [(cycle + 1) % 2 for cycle in range(64)]
    walk = [0] * (length - 128)
    walk[32 + 64 * chain] = 1
    bits += walk
    bits += [(cycle + 1) % 2 for cycle in range(64)]
    return bits


def model_sources(platform):
    """Kit models of the combinational cells, the project's sequential cell and SRAM models.
    The kit's sequential file is left out, because its flops switch in the
    same time step as their clock and race the gated clocks."""
    kit = sorted(path for path in glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v"))
                 if "_SEQ_" not in path)
    if len(kit) != 4:
        raise RuntimeError(f"expected 4 combinational model files of the kit, found {len(kit)}")
    project = [os.path.join(PROJECT_ROOT, "sim", "asap7_sequential_cells.v")]
    project += sorted(glob.glob(os.path.join(PROJECT_ROOT, "sim", "fakeram*.sv")))
    return kit, project


def model_names(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def simulation_master(master):
    """Kit models exist for RVT only, so every threshold flavour maps to it.
    Scan flops and clock gates of every drive strength map to the project's
    models of the x1 cells."""
    if is_scan_flop(master):
        return "SDFHx1_ASAP7_75t_R"
    if master.startswith("ICG"):
        return "ICGx1_ASAP7_75t_R"
    match = VT_SUFFIX.match(master)
    return match.group(1) + "R" if match else master


def write_simulation_netlist(netlist, path, known):
    missing = set()
    for name, (master, pins, index) in netlist.instances.items():
        mapped = simulation_master(master)
        if mapped not in known:
            missing.add(master)
        if mapped != master:
            statement = netlist.statements[index]
            header = HEADER.match(statement)
            netlist.statements[index] = statement[:header.start(1)] + mapped + statement[header.end(1):]
    if missing:
        raise RuntimeError(f"no simulation model for {', '.join(sorted(missing))}")
    with open(path, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        output.write(netlist.text())


def run(command, log_path, timeout):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read()[-2000:]
        raise RuntimeError(f"{command[0]} exited with {result.returncode}:\n{tail}")


def check(arguments, say):
    """Returns the failure lines."""
    started = time.time()
    failures = []

    # Netlist and chains
    with open(arguments.netlist) as source:
        netlist = Netlist(source.read())
    flop_count = sum(1 for master, _, _ in netlist.instances.values() if is_scan_flop(master))
    say(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {flop_count} scan flops")
    if flop_count == 0:
        raise RuntimeError("no scan flops in the netlist")
    traces = [trace_chain(netlist, chain, flop_count) for chain in range(CHAINS)]
    if arguments.fault:
        say("fault: " + inject_fault(netlist, traces, arguments.fault))
        traces = [trace_chain(netlist, chain, flop_count) for chain in range(CHAINS)]

    # Stimulus
    # Every chain gets a stream longer than the longest chain, with its walking
    # one at its own place, so that exchanged links between two chains show.
    longest = max(len(trace[0]) for trace in traces)
    length = max(longest + 64, 32 + 64 * CHAINS + 128)
    cycles = length + longest + 8
    streams = [stimulus_bits(chain, length) for chain in range(CHAINS)]
    stimulus_path = os.path.join(arguments.work, "scan_stimulus.mem")
    with open(stimulus_path, "w") as output:
        for cycle in range(cycles):
            word = "".join(str(streams[chain][cycle]) if cycle < length else "0" for chain in reversed(range(CHAINS)))
            output.write(word + "\n")

    # Simulation
    kit, project = model_sources(arguments.platform)
    netlist_path = os.path.join(arguments.work, "scan_netlist_sim.v")
    write_simulation_netlist(netlist, netlist_path, model_names(kit + project))
    executable = os.path.join(arguments.work, "scan_flush.vvp")
    response_path = os.path.join(arguments.work, "scan_response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    testbench = os.path.join(PROJECT_ROOT, "tb", "scan_flush_tb.sv")
    run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", executable, testbench] + project + kit + [netlist_path],
        os.path.join(arguments.work, "scan_compile.log"), arguments.timeout)
    run(["vvp", "-n", executable, f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}"],
        os.path.join(arguments.work, "scan_simulate.log"), arguments.timeout)
    with open(response_path) as source:
        response = source.read().split("\n")
    if f"end {cycles}" not in response:
        raise RuntimeError("the simulation stopped before its last cycle")
    words = response[:cycles]
    if any(not re.fullmatch(r"[01xz]{16}", word) for word in words):
        raise RuntimeError("malformed response file")
    say("Icarus with the kit's RVT models (all threshold flavours mapped to them) and the project's SDFH, ICG and SRAM models")
    say(f"{cycles} shift cycles at 10 ns, scan_en high, rst_n high, functional inputs low, all flops unknown at start")
    say(f"pattern of {length} bits a chain: 64 alternating, a walking one at bit 96 + 64 x chain, 64 alternating")
    say("")

    # Comparison
    say(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'output':>8} {'lag':>6}  result")
    total = 0
    for chain in range(CHAINS):
        flops, inversions, end = traces[chain]
        total += len(flops)
        observed = [word[CHAINS - 1 - chain] for word in words]
        stream = streams[chain]

        # Measured lag: where the stream comes back whole, in either polarity
        lag = None
        for candidate in range(1, cycles - length + 1):
            window = observed[candidate:candidate + length]
            for polarity in (0, 1):
                if all(bit == str(expected ^ polarity) for bit, expected in zip(window, stream)):
                    lag = (candidate, polarity)
            if lag:
                break

        problems = []
        polarity = inversions % 2
        if end != f"scan_out[{chain}]":
            problems.append(f"the trace from scan_in[{chain}] ends at {end} after {len(flops)} flops")
        else:
            for cycle in range(length):
                bit = observed[cycle + len(flops)]
                if bit != str(stream[cycle] ^ polarity):
                    problems.append(f"scan_out[{chain}] is {bit} in cycle {cycle + len(flops)}, "
                                    f"expected {stream[cycle] ^ polarity} from scan_in[{chain}] in cycle {cycle}")
                    break
        if lag is None:
            settled = set(observed[longest:])
            held = f", which holds {settled.pop()} from cycle {longest} on" if len(settled) == 1 else ""
            problems.append(f"the pattern never comes back at scan_out[{chain}]{held}")
        elif end == f"scan_out[{chain}]" and lag != (len(flops), polarity):
            problems.append(f"the pattern comes back after {lag[0]} cycles, the chain has {len(flops)} flops")
        measured = f"{lag[0]}" if lag else "none"
        result = "PASS" if not problems else "FAIL"
        say(f"{chain:>5} {len(flops):>6} {inversions:>9} {'inverted' if polarity else 'true':>8} {measured:>6}  {result}")
        failures += [f"FAIL scan chain {chain}: {problem}" for problem in problems]

    if total != flop_count:
        failures.append(f"FAIL scan flops: the chains hold {total} of {flop_count}")
    say("")
    for line in failures:
        say(line)
    say(f"chains of {min(len(trace[0]) for trace in traces)} to {longest} flops, {total} of {flop_count} scan flops chained, "
        f"{time.time() - started:.0f} s")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist written from the placed database")
    parser.add_argument("--work", required=True, help="folder for the simulation files")
    parser.add_argument("--report", required=True)
    parser.add_argument("--fault", help="tie:CHAIN or swap:CHAIN,CHAIN, applied to a copy of the netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each Icarus step")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    # A check that cannot run fails, with its reason in the report
    try:
        failures = check(arguments, say)
        status = 1 if failures else 0
        say(f"scan_flush: {'FAIL' if failures else 'PASS'}")
    except (RuntimeError, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        say(f"FAIL scan_flush: {error}")
        say("scan_flush: FAIL (the check did not run to its end)")
        status = 2
    with open(arguments.report, "w") as output:
        output.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
