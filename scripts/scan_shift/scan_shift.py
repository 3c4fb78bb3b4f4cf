#!/usr/bin/env python3
# Scan shift simulation of a gate-level netlist

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_WORK = "build/scan_shift"
SRAM_MASTERS = ("RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
CELL_CORNER = "typ_1p20V_25C"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")


class NetlistError(Exception):
    pass


def log(message):
    print("scan: " + message, flush=True)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.drivers = None
        self.sinks = None


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.bits = {}


def bit_names(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


def constant_bits(text):
    width, value = text.split("'", 1)
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return ["1'b%d" % ((number >> bit) & 1) for bit in range(int(width) - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the text ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError("expected %r, found %r at token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def expression(self, module):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return bit_names(name, module.ranges)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(self.name())
            self.skip_statement()
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword in ("input", "output", "inout", "wire"):
                    self.take()
                    span = None
                    if self.peek() == "[":
                        self.take()
                        high = int(self.take())
                        self.take(":")
                        low = int(self.take())
                        self.take("]")
                        span = (high, low)
                    while True:
                        net = self.name()
                        if span:
                            module.ranges[net] = span
                        if keyword != "wire":
                            module.ports[net] = keyword
                        if self.take() == ";":
                            break
                elif keyword == "assign":
                    self.take()
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    self.take(";")
                    module.assigns += zip(target, source)
                else:
                    instance = Instance(self.name(), self.name())
                    self.take("(")
                    while self.peek() != ")":
                        self.take(".")
                        pin = self.name()
                        self.take("(")
                        instance.pins[pin] = self.expression(module)
                        self.take(")")
                        if self.peek() == ",":
                            self.take()
                    self.take(")")
                    self.take(";")
                    module.instances.append(instance)
            self.take("endmodule")
            found[module.name] = module
        return found


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("netlist %s does not exist" % path)
        with open(path) as handle:
            try:
                parsed = Parser(handle.read()).modules()
            except NetlistError as error:
                raise NetlistError("%s: %s" % (path, error))
        if not parsed:
            raise NetlistError("netlist %s holds no module" % path)
        for name in parsed:
            if name in modules:
                raise NetlistError("module %s is defined twice" % name)
        modules.update(parsed)
        log("read %s: %s" % (path, ", ".join("%s (%d cells)" % (name, len(module.instances))
                                             for name, module in parsed.items())))
    return modules


def read_port_directions(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.split(r"\bendmodule\b", text):
            header = re.search(r"\bmodule\s+(\S+?)\s*[(;]", body)
            if not header:
                continue
            ports = {}
            for direction, high, low, names in DECLARATION.findall(body):
                for name in names.split(","):
                    name = name.strip().lstrip("\\")
                    if high:
                        ports[name] = (direction, int(high), int(low))
                    else:
                        ports[name] = (direction, None, None)
            masters[header.group(1).lstrip("\\")] = ports
    return masters


class Design:
    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.directions = {}
        for name, ports in cell_ports.items():
            self.directions[name] = self.expand(ports)
        for name, module in modules.items():
            ports = {}
            for port, direction in module.ports.items():
                span = module.ranges.get(port)
                ports[port] = (direction, span[0], span[1]) if span else (direction, None, None)
            self.directions[name] = self.expand(ports)
        for module in modules.values():
            self.connect(module)

    @staticmethod
    def expand(ports):
        bits = {}
        for port, (direction, high, low) in ports.items():
            if high is None:
                bits[port] = (direction, [port])
            else:
                step = -1 if high >= low else 1
                bits[port] = (direction, ["%s[%d]" % (port, index) for index in range(high, low + step, step)])
        return bits

    def connect(self, module):
        module.drivers = {}
        module.sinks = {}
        for port, direction in module.ports.items():
            for bit in bit_names(port, module.ranges):
                if direction == "input":
                    module.drivers[bit] = ("port", bit)
                else:
                    module.sinks.setdefault(bit, []).append(("port", bit))
        for target, source in module.assigns:
            module.drivers[target] = ("assign", source)
            module.sinks.setdefault(source, []).append(("assign", target))
        for instance in module.instances:
            ports = self.directions.get(instance.master)
            if ports is None:
                raise NetlistError("%s: cell %s of master %s has no model" % (module.name, instance.name,
                                                                             instance.master))
            pins = {}
            for pin, nets in instance.pins.items():
                if pin not in ports:
                    raise NetlistError("%s: %s has no pin %s" % (module.name, instance.master, pin))
                direction, bits = ports[pin]
                if nets and len(nets) != len(bits):
                    raise NetlistError("%s: pin %s of %s takes %d bits, not %d" % (module.name, pin,
                                                                                   instance.name, len(bits),
                                                                                   len(nets)))
                for bit, net in zip(bits, nets):
                    pins[bit] = net
                    if direction == "output":
                        if net in module.drivers:
                            raise NetlistError("%s: net %s has two drivers" % (module.name, net))
                        module.drivers[net] = (instance, bit)
                    else:
                        module.sinks.setdefault(net, []).append((instance, bit))
            instance.bits = pins


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_latch(master):
    return master.startswith("sg13g2_dl") and not master.startswith("sg13g2_dlygate")


def is_sequential(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df")) or is_latch(master)


def is_clock_gate(master):
    return master.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))


class Tracer:
    def __init__(self, design):
        self.design = design
        self.cache = {}
        self.members = {name: set() for name in design.modules}

    def clock_root(self, module, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                return "undriven " + net
            if driver[0] == "port":
                return driver[1]
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            master = instance.master
            if is_buffer(master) or is_inverter(master):
                net = instance.bits.get("A")
            elif is_clock_gate(master):
                net = instance.bits.get("CLK")
            else:
                return "%s %s" % (master, instance.name)
        return "loop at " + net

    def chain(self, module_name, out_port):
        """Walk one chain back from an output port to the input port that feeds it."""
        key = (module_name, out_port)
        if key in self.cache:
            return self.cache[key]
        module = self.design.modules[module_name]
        cells = []
        faults = []
        inverted = False
        seen = set()
        net = out_port
        result = None

        # Step back through buffers, scan flops, latches and lower levels
        while result is None:
            if net in seen:
                result = {"cut": "the chain loops at net %s" % net}
                break
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                result = {"cut": "net %s has no driver" % net}
                break
            if driver[0] == "port":
                result = {"start": driver[1]}
                break
            if driver[0] == "assign":
                if driver[1].startswith("1'b"):
                    result = {"cut": "net %s is tied to %s" % (net, driver[1])}
                    break
                net = driver[1]
                continue
            instance, pin = driver
            master = instance.master
            if is_buffer(master):
                net = instance.bits.get("A")
            elif is_inverter(master):
                inverted = not inverted
                net = instance.bits.get("A")
            elif is_scan_flop(master) and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                domain = self.clock_root(module, instance.bits.get("CLK"))
                cells.append({"name": instance.name, "kind": "flop", "domain": domain, "instance": instance})
                net = instance.bits.get("SCD")
            elif is_latch(master) and pin in ("Q", "Q_N"):
                inverted ^= pin == "Q_N"
                gate = "GATE_N" if "GATE_N" in instance.bits else "GATE"
                domain = self.clock_root(module, instance.bits.get(gate))
                cells.append({"name": instance.name, "kind": "latch", "domain": domain, "gate": gate,
                              "instance": instance})
                net = instance.bits.get("D")
            elif master in self.design.modules:
                inner = self.chain(master, pin)
                for cell in reversed(inner["cells"]):
                    clock = instance.bits.get(cell["domain"])
                    domain = self.clock_root(module, clock) if clock else cell["domain"]
                    cells.append(dict(cell, name=instance.name + "/" + cell["name"], domain=domain))
                faults += ["in %s: %s" % (instance.name, fault) for fault in inner["faults"]]
                if "cut" in inner:
                    result = {"cut": "in %s: %s" % (instance.name, inner["cut"])}
                    break
                inverted ^= inner["inverted"]
                net = instance.bits.get(inner["start"])
            else:
                result = {"cut": "net %s is driven by pin %s of %s %s" % (net, pin, master, instance.name)}
                break
            if net is None:
                result = {"cut": "an input of %s %s is unconnected" % (master, instance.name)}
        # Record the chain from its input port on
        cells.reverse()
        for cell in cells:
            if "/" not in cell["name"]:
                self.members[module_name].add(cell["name"])
        faults += self.branches(module, cells)
        result.update(cells=cells, inverted=inverted, faults=faults)
        self.cache[key] = result
        return result

    def scan_inputs(self, module, net):
        """Scan inputs, latch inputs and output ports reached from a net through buffers."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in module.sinks.get(net, []):
                if sink == "port":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif sink == "assign":
                    pending.append(pin)
                elif is_buffer(sink.master) or is_inverter(sink.master):
                    pending.append(sink.bits.get("X", sink.bits.get("Y")))
                elif is_scan_flop(sink.master) and pin == "SCD":
                    found.append((sink.name, pin))
                elif is_latch(sink.master) and pin == "D":
                    found.append((sink.name, pin))
        return found

    def branches(self, module, cells):
        """Chain cells of this level whose output feeds more than the next scan input."""
        faults = []
        for cell in cells:
            if "/" in cell["name"]:
                continue
            instance = cell["instance"]
            for pin in ("Q", "Q_N"):
                net = instance.bits.get(pin)
                if net is None:
                    continue
                targets = self.scan_inputs(module, net)
                if len(targets) > 1:
                    faults.append("%s feeds %d scan inputs (%s)" % (
                        cell["name"], len(targets), ", ".join("%s.%s" % target for target in targets[:4])))
        return faults

    def unchained(self):
        lost = []
        for name, module in self.design.modules.items():
            if not any(key[0] == name for key in self.cache):
                continue
            for instance in module.instances:
                if is_sequential(instance.master) and instance.name not in self.members[name]:
                    lost.append("%s/%s (%s)" % (name, instance.name, instance.master))
        return lost


def lockup_faults(cells):
    faults = []
    previous = None
    latch = None
    for cell in cells:
        if cell["kind"] == "latch":
            latch = cell
            continue
        if previous and previous["domain"] != cell["domain"]:
            if latch is None:
                faults.append("%s (%s) feeds %s (%s) without a lockup latch" % (
                    previous["name"], previous["domain"], cell["name"], cell["domain"]))
            elif latch["domain"] != previous["domain"] or latch["gate"] != "GATE_N":
                faults.append("lockup latch %s opens on %s %s, not while %s is low" % (
                    latch["name"], latch["domain"], latch["gate"], previous["domain"]))
        previous = cell
        latch = None
    return faults


def run(command, log_path):
    with open(log_path, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(log_path) as handle:
            tail = handle.read().splitlines()[-15:]
        for line in tail:
            print("  " + line)
        raise NetlistError("%s failed with status %d, see %s" % (command[0], status, log_path))


def cell_models(work):
    """Functional models of the standard cells, the clock gate and empty SRAMs."""
    platform = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2/lib"
    sram_lib = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    cell_liberty = "%s/sg13g2_stdcell_%s.lib" % (platform, CELL_CORNER)
    sram_liberties = ["%s/%s_%s.lib" % (sram_lib, master, CELL_CORNER) for master in SRAM_MASTERS]
    for path in [cell_liberty] + sram_liberties:
        if not os.path.isfile(path):
            raise NetlistError("Liberty file %s does not exist" % path)

    # Yosys leaves out the integrated clock gates, which have no function
    # in the Liberty file, so the clock gate model is kept beside this script.
    cells = os.path.join(work, "cells.v")
    srams = os.path.join(work, "srams.v")
    script = "read_liberty -ignore_miss_func %s; write_verilog -noattr %s; design -reset; " % (cell_liberty, cells)
    script += " ".join("read_liberty -lib %s;" % path for path in sram_liberties)
    script += " write_verilog -noattr -blackboxes %s" % srams
    run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log"))
    return [cells, os.path.join(HERE, "clock_gate.v"), srams]


def verilator_build(work, level, chains, sources, threads):
    build = os.path.join(work, "obj_dir")
    shutil.rmtree(build, ignore_errors=True)

    # Verilator's DFG optimizer is left out because it took about 300 of the
    # 410 s that the top with its four slices needed to convert.
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", build,
               "--top-module", "scan_tb", "-o", "scan_tb", "-fno-dfg",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-DSCAN_DUT=" + level, "-DSCAN_CHAINS=%d" % chains,
               "-CFLAGS", "-O1", os.path.join(HERE, "scan_tb.sv")] + sources
    run(command, os.path.join(work, "verilator.log"))
    return os.path.join(build, "scan_tb")


def matching_delay(stimulus, response, chain, limit, compared):
    """Smallest delay and polarity at which the chain's output equals its input."""
    for delay in range(0, limit + 1):
        for invert in (0, 1):
            if all(((response[cycle] >> chain) & 1) == (((stimulus[cycle - delay] >> chain) & 1) ^ invert)
                   for cycle in range(delay, delay + compared)):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain.")
    parser.add_argument("level", help="top module of the netlist, such as rake_slice or rake_top")
    parser.add_argument("netlists", nargs="+", help="gate-level netlists, the level's first")
    parser.add_argument("--work", help="build folder (default %s/LEVEL)" % DEFAULT_WORK)
    parser.add_argument("--seed", type=int, default=1, help="seed of the shifted pattern")
    parser.add_argument("--threads", type=int, default=4, help="build threads, at most 4")
    arguments = parser.parse_args()
    work = arguments.work or os.path.join(DEFAULT_WORK, arguments.level)
    threads = max(1, min(4, arguments.threads))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Read the netlists and the pin directions of their cells
    try:
        models = cell_models(work)
        modules = read_netlists(arguments.netlists)
        if arguments.level not in modules:
            raise NetlistError("no module %s in %s" % (arguments.level, " ".join(arguments.netlists)))
        design = Design(modules, read_port_directions(models))
    except (NetlistError, OSError) as error:
        log("ERROR " + str(error))
        log("FAIL, no chain was checked")
        return 2

    # Trace every chain back from its output port
    top = modules[arguments.level]
    outputs = bit_names("scan_out", top.ranges) if "scan_out" in top.ports else []
    if not outputs or "scan_in" not in top.ports:
        log("ERROR %s has no scan_in and scan_out ports" % arguments.level)
        log("FAIL, no chain was checked")
        return 2
    outputs.sort(key=lambda bit: int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0)
    tracer = Tracer(design)
    chains = []
    for index, port in enumerate(outputs):
        traced = tracer.chain(arguments.level, port)
        cells = traced["cells"]
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        faults = []
        if "cut" in traced:
            faults.append("cut: " + traced["cut"])
        elif traced["start"] != port.replace("scan_out", "scan_in"):
            faults.append("starts at %s" % traced["start"])
        elif not flops:
            faults.append("holds no flop")
        faults += traced["faults"] + lockup_faults(cells)
        notes = []
        if flops and "meta" in flops[-1]["name"]:
            notes.append("ends on synchronizer stage %s" % flops[-1]["name"])
        chains.append({"index": index, "port": port, "traced": traced, "faults": faults, "notes": notes,
                       "length": len(flops)})

        # Count the flops of each clock in chain order
        runs = []
        for cell in flops:
            if not runs or runs[-1][0] != cell["domain"]:
                runs.append([cell["domain"], 0])
            runs[-1][1] += 1
        summary = ", ".join("%d on %s" % (count, domain) for domain, count in runs)
        latches = sum(cell["kind"] == "latch" for cell in cells)
        if latches:
            summary += ", %d lockup latch" % latches
        log("chain %d traced: %d flops (%s)%s" % (index, len(flops), summary, ", broken" if faults else ""))
    lost = tracer.unchained()
    log("traced %d chains in %.0f s" % (len(chains), time.time() - started))

    # Write a random pattern twice as long as the longest chain
    longest = max(chain["length"] for chain in chains)
    pattern_cycles = 2 * max(longest, 8)
    cycles = pattern_cycles + longest
    generator = random.Random(arguments.seed)
    stimulus = [generator.getrandbits(len(chains)) for _ in range(cycles)]
    digits = (len(chains) + 3) // 4
    stimulus_path = os.path.join(work, "stimulus.hex")
    response_path = os.path.join(work, "response.hex")
    with open(stimulus_path, "w") as handle:
        handle.write("".join("%0*x\n" % (digits, value) for value in stimulus))
    if os.path.exists(response_path):
        os.remove(response_path)

    # Build and run the testbench
    build_started = time.time()
    try:
        netlists = [os.path.abspath(path) for path in arguments.netlists]
        binary = verilator_build(work, arguments.level, len(chains), models + netlists, threads)
        log("built the testbench in %.0f s" % (time.time() - build_started))
        run_started = time.time()
        run([binary, "+stimulus=" + stimulus_path, "+response=" + response_path, "+cycles=%d" % cycles],
            os.path.join(work, "simulation.log"))
        with open(response_path) as handle:
            response = [int(line, 16) for line in handle.read().split()]
        if len(response) != cycles:
            raise NetlistError("the testbench wrote %d of %d cycles" % (len(response), cycles))
        log("shifted %d cycles in %.0f s" % (cycles, time.time() - run_started))
    except (NetlistError, OSError, ValueError) as error:
        log("ERROR " + str(error))
        log("%d chains, %d failed" % (len(chains), len(chains)))
        return 2

    # Compare every output bit with the pattern delayed by the traced length
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        if "start" in chain["traced"]:
            invert = 1 if chain["traced"]["inverted"] else 0
            errors = [cycle for cycle in range(length, cycles)
                      if ((response[cycle] >> index) & 1) != (((stimulus[cycle - length] >> index) & 1) ^ invert)]
            if errors:
                chain["faults"].append("%d of %d bits differ from the pattern %d cycles back, first in cycle %d" % (
                    len(errors), cycles - length, length, errors[0]))
        if chain["faults"]:
            found = matching_delay(stimulus, response, index, cycles - pattern_cycles, pattern_cycles)
            if found:
                chain["faults"].append("the output follows the pattern %d cycles back%s" % (
                    found[0], " inverted" if found[1] else ""))
            else:
                chain["faults"].append("the output follows the pattern at no delay up to %d cycles" % (
                    cycles - pattern_cycles))
        verdict = "FAIL" if chain["faults"] else "PASS"
        failed += bool(chain["faults"])
        reach = " to the cut" if "cut" in chain["traced"] else ""
        log("chain %d (%s): length %d%s %s" % (index, chain["port"], length, reach, verdict))
        for line in chain["faults"] + chain["notes"]:
            log("  %s" % line)

    if lost:
        log("FAIL %d sequential cells are on no chain: %s%s" % (len(lost), ", ".join(lost[:5]),
                                                              " ..." if len(lost) > 5 else ""))
    log("checked %d pattern bits a chain in %.0f s in all" % (pattern_cycles, time.time() - started))
    log("%d chains, %d failed" % (len(chains), failed))
    return 1 if failed or lost else 0


if __name__ == "__main__":
    sys.exit(main())
