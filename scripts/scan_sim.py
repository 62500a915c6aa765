#!/usr/bin/env python3
# ============================================================================
# scan_sim.py
# Scan shift simulation through every chain of a level
# ============================================================================

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
               "tb/models/fakeregfile_64x64.sv"]
CLOCK_GATE_MODELS = ["tb/models/kit_cells.sv", "tb/models/kit_clock_gates.sv"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFFH|DFFL|ASYNC_DFFH)\w*_ASAP7_75t_(L|R|SL)$")

# Shifts judged once every chain is full
JUDGED_BITS = 512


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, cwd=ROOT):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-15:]
        fail("%s exited with %d, log %s:\n%s" % (command[0], result.returncode, log, "".join(tail)))


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def net_name(tokens, position):
    """Net reference at tokens[position], as a name and the next position"""
    token = tokens[position]
    if token.startswith("\\"):
        return token[1:], position + 1
    if re.match(r"\d+'", token):
        return "const " + token, position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return "%s [%s]" % (token, tokens[position + 2]), position + 4
    return token, position + 1


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.inputs = {}
        self.outputs = {}
        self.instances = {}
        self.assigns = []


def read_netlist(path):
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
    tokens = TOKEN.findall(source)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1].lstrip("\\"))
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            width = 1
            names = tokens[position + 1:end]
            if names and names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if token == "input":
                    module.inputs[name.lstrip("\\")] = width
                elif token == "output":
                    module.outputs[name.lstrip("\\")] = width
            position = end + 1
        elif token == "assign":
            target, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                fail("%s: unread assign to %s" % (path, target))
            source_net, position = net_name(tokens, position + 1)
            if tokens[position] != ";":
                fail("%s: assign to %s is not a plain net" % (path, target))
            module.assigns.append((target, source_net))
            position += 1
        elif module is not None:
            master = token.lstrip("\\")
            name = tokens[position + 1].lstrip("\\")
            if tokens[position + 2] != "(":
                fail("%s: unread line at %s %s" % (path, master, name))
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail("%s: instance %s has a connection by order" % (path, name))
                pin = tokens[position + 1]
                position += 3
                nets = []
                if tokens[position] == "{":
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] == ",":
                            position += 1
                            continue
                        net, position = net_name(tokens, position)
                        nets.append(net)
                    position += 1
                elif tokens[position] != ")":
                    net, position = net_name(tokens, position)
                    nets.append(net)
                if tokens[position] != ")":
                    fail("%s: unread connection %s of %s" % (path, pin, name))
                pins[pin] = nets
                position += 1
            if tokens[position + 1] != ";":
                fail("%s: unread end of instance %s" % (path, name))
            module.instances[name] = (master, pins)
            position += 2
        else:
            fail("%s: unread text near '%s'" % (path, " ".join(tokens[position:position + 6])))
    return modules


def read_directions(paths):
    """Port directions of every model module, by module and pin"""
    directions = {}
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, flags=re.S):
            pins = {}
            for port in re.finditer(r"\b(input|output)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                                    match.group(2)):
                for name in port.group(2).replace(",", " ").split():
                    if name not in ("logic", "wire", "reg"):
                        pins[name] = port.group(1)
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

class Chains:
    """Scan chains of one module, traced from its scan_in bits to scan_out"""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in module.instances.items():
            if master in blocks:
                pin_directions = {pin: "input" for pin in blocks[master].inputs}
                pin_directions.update({pin: "output" for pin in blocks[master].outputs})
            elif master in directions:
                pin_directions = directions[master]
            else:
                fail("no model for %s (instance %s)" % (master, name))
            for pin, nets in pins.items():
                if pin not in pin_directions:
                    fail("%s has no pin %s (instance %s)" % (master, pin, name))
                table = self.drivers if pin_directions[pin] == "output" else self.loads
                for net in nets:
                    table.setdefault(net, []).append((name, pin))
        for target, source in module.assigns:
            self.loads.setdefault(source, []).append(("assign", target))
            self.drivers.setdefault(target, []).append(("assign", source))
        for port, width in module.inputs.items():
            for bit in self.bits(port, width):
                self.drivers.setdefault(bit, []).append(("port", bit))

    @staticmethod
    def bits(port, width):
        if width == 1:
            return [port]
        return ["%s [%d]" % (port, bit) for bit in range(width)]

    def output_net(self, name, pin):
        nets = self.module.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def single_driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            fail("net %s has %d drivers: %s" % (net, len(drivers),
                                                 ", ".join("%s/%s" % driver for driver in drivers[:4])))

    def successors(self, start, scan_outputs):
        """Chain elements that the net 'start' reaches through buffers and inverters"""
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            self.single_driver(net)
            if net in scan_outputs:
                found.append(("out", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    stack.append((pin, inverted))
                    continue
                master = self.module.instances[name][0]
                if BUFFER.match(master) and pin == "A":
                    stack.append((self.output_net(name, "Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.output_net(name, "Y"), inverted ^ 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif master in self.blocks and pin == "scan_in":
                    found.append(("block", name, inverted))
        return found

    def trace(self, scan_in, scan_out, all_outputs, block_chains):
        """Length and inversion parity of the chain from scan_in to scan_out"""
        flops = []
        blocks = []
        length = 0
        parity = 0
        net = scan_in
        self.single_driver(net)
        while True:
            found = self.successors(net, all_outputs)
            if not found:
                where = flops[-1] if flops else scan_in
                fail("chain %s ends after %s (%d flops) without reaching %s" % (scan_in, where, length, scan_out))
            if len(found) > 1:
                fail("chain %s forks after %d flops: %s" % (scan_in, length,
                                                            ", ".join(item[1] for item in found[:4])))
            kind, name, inverted = found[0]
            parity ^= inverted
            if kind == "out":
                if name != scan_out:
                    fail("chain %s ends at %s, not %s" % (scan_in, name, scan_out))
                return {"length": length, "parity": parity, "flops": flops, "blocks": blocks}
            if kind == "flop":
                if name in flops:
                    fail("chain %s loops at %s" % (scan_in, name))
                flops.append(name)
                length += 1
                parity ^= 1
                net = self.output_net(name, "QN")
            else:
                master = self.module.instances[name][0]
                block_length, block_parity = block_chains[master]
                blocks.append(name)
                length += block_length
                parity ^= block_parity
                net = self.output_net(name, "scan_out")
            if net is None:
                fail("chain %s: %s has no single output net" % (scan_in, name))


# ----------------------------------------------------------------------------
# Models and testbench
# ----------------------------------------------------------------------------

def cell_models(work):
    """Kit cell models from the typical Liberty files, once per work folder"""
    models = os.path.join(work, "kit_cells_liberty.v")
    if os.path.exists(models):
        return models
    libraries = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM",
                                              "asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*")))
    libraries = [path for path in libraries if "_SRAM_" not in path and "DFFHQN" not in path]
    if len(libraries) != 15:
        fail("expected 15 typical cell libraries of the kit, found %d" % len(libraries))
    unpacked = os.path.join(work, "liberty")
    os.makedirs(unpacked, exist_ok=True)
    names = []
    for path in libraries:
        name = os.path.join(unpacked, os.path.basename(path).replace(".gz", ""))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rb") as source, open(name, "wb") as target:
            shutil.copyfileobj(source, target)
        names.append(name)
    commands = " ".join("read_liberty -ignore_miss_func %s;" % name for name in names)
    # The purge drops the unused IQNN flop of each cell and its logic.
    run(["yosys", "-q", "-p", commands + " opt_clean -purge; opt_expr; opt_clean -purge;"
         " write_verilog -noattr %s.new" % models],
        os.path.join(work, "kit_cells_liberty.log"))
    os.rename(models + ".new", models)
    return models


def physical_models(masters, path):
    """Empty modules for cells without logic"""
    with open(path, "w") as out:
        for master in sorted(masters):
            out.write("module %s ();\nendmodule\n" % master)
    return path


def write_testbench(path, top, module, chains, cycles):
    clocks = [port for port in ("clk", "hclk") if port in module.inputs]
    count = len(chains)
    lines = ["module scan_sim_tb;", ""]
    for port, width in sorted(module.inputs.items()):
        if port == "scan_in":
            continue
        lines.append("    logic [%d:0] %s;" % (width - 1, port) if width > 1 else "    logic %s;" % port)
    lines.append("    logic [%d:0] scan_in_bits;" % (count - 1))
    lines.append("    logic [%d:0] scan_out_bits;" % (module.outputs["scan_out"] - 1))
    lines.append("    logic [31:0] pattern [%d];" % count)
    lines.append("")
    connections = ["        .%s (%s)" % (port, port) for port in sorted(module.inputs) if port != "scan_in"]
    connections.append("        .scan_in (scan_in_bits)")
    connections.append("        .scan_out (scan_out_bits)")
    lines.append("    %s dut (\n%s\n    );" % (top, ",\n".join(connections)))
    lines.append("")
    lines.append("    initial begin")
    lines.append("        scan_in_bits = '0;")
    for port in sorted(module.inputs):
        if port == "scan_in":
            continue
        value = "'1" if port in ("scan_en", "test_mode") else "'0"
        lines.append("        %s = %s;" % (port, value))
    for index in range(count):
        lines.append("        pattern[%d] = 32'h%08x;" % (index, 0x9e3779b9 ^ (0x01000193 * (index + 1)) & 0xffffffff))
    lines.append("    end")
    lines.append("")
    for clock in clocks:
        lines.append("    always #5 %s = ~%s;" % (clock, clock))
    lines.append("")
    lines.append("    // Sample every chain output, then apply the next input bit, at each falling edge")
    lines.append("    initial begin")
    lines.append("        for (int cycle = 0; cycle < %d; cycle++) begin" % cycles)
    lines.append("            @(negedge clk);")
    lines.append("            for (int chain = 0; chain < %d; chain++) begin" % count)
    lines.append("                pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21]"
                 " ^ pattern[chain][1] ^ pattern[chain][0]};")
    lines.append("                scan_in_bits[chain] = pattern[chain][0];")
    lines.append("            end")
    lines.append('            $display("S %b %b", scan_out_bits, scan_in_bits);')
    lines.append("        end")
    lines.append('        $display("S END");')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def judge(log, chains, names):
    """Delay and polarity at which each chain's output repeats its input"""
    outputs = []
    inputs = []
    ended = False
    with open(log) as text:
        for line in text:
            if line.startswith("S END"):
                ended = True
            elif line.startswith("S "):
                _, out_bits, in_bits = line.split()
                outputs.append(out_bits[::-1])
                inputs.append(in_bits[::-1])
    if not ended:
        fail("the simulation ended early, see %s" % log)
    results = []
    for index, (name, chain) in enumerate(zip(names, chains)):
        sent = [int(bits[index], 2) if bits[index] in "01" else None for bits in inputs]
        seen = [bits[index] for bits in outputs]
        if any(bit not in "01" for bit in seen[chain["length"]:]):
            first = next(cycle for cycle in range(chain["length"], len(seen)) if seen[cycle] not in "01")
            results.append((name, False, "unknown value at scan_out in cycle %d" % first))
            continue
        received = [int(bit, 2) if bit in "01" else None for bit in seen]
        matches = []
        for delay in range(0, len(received) - JUDGED_BITS + 1):
            for polarity in (0, 1):
                if all(received[cycle] == sent[cycle - delay] ^ polarity
                       for cycle in range(delay, len(received))):
                    matches.append((delay, polarity))
        expected = (chain["length"], chain["parity"])
        if matches == [expected]:
            results.append((name, True, "%d flops, pattern out after %d shifts, %s" %
                            (chain["length"], chain["length"], "inverted" if chain["parity"] else "true")))
        elif not matches:
            results.append((name, False, "%d flops, the pattern never emerged" % chain["length"]))
        else:
            found = ", ".join("%d shifts %s" % (delay, "inverted" if polarity else "true")
                              for delay, polarity in matches[:3])
            results.append((name, False, "%d flops (%s expected), pattern emerged after %s" %
                            (chain["length"], "inverted" if chain["parity"] else "true", found)))
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_netlist(odb, netlist, work):
    if not os.path.exists(odb):
        fail("%s is missing" % odb)
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as out:
        out.write("read_db %s\nwrite_verilog %s\n" % (odb, netlist))
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], netlist + ".log")
    if not os.path.exists(netlist):
        fail("openroad wrote no netlist from %s" % odb)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "slice"], required=True)
    parser.add_argument("--odb", help="placed or final database of the level")
    parser.add_argument("--netlist", help="netlist of the level, in place of --odb")
    parser.add_argument("--bank-odb", help="database of the bank, for the slice")
    parser.add_argument("--bank-netlist", help="netlist of the bank, in place of --bank-odb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    started = time.time()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")

    # Netlists
    netlist = arguments.netlist
    if netlist is None:
        if arguments.odb is None:
            fail("give --odb or --netlist")
        netlist = os.path.join(work, "%s.v" % arguments.level)
        write_netlist(arguments.odb, netlist, work)
    if not os.path.exists(netlist):
        fail("%s is missing" % netlist)
    netlists = [netlist]
    if arguments.level == "slice":
        bank_netlist = arguments.bank_netlist
        if bank_netlist is None:
            if arguments.bank_odb is None:
                fail("give --bank-odb or --bank-netlist for the slice")
            bank_netlist = os.path.join(work, "bank.v")
            write_netlist(arguments.bank_odb, bank_netlist, work)
        if not os.path.exists(bank_netlist):
            fail("%s is missing" % bank_netlist)
        netlists.append(bank_netlist)

    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    top = "fsc_bank" if arguments.level == "bank" else "fsc_slice"
    if top not in modules:
        fail("%s holds no module %s" % (netlist, top))
    if arguments.level == "slice" and "fsc_bank" not in modules:
        fail("the bank netlist holds no module fsc_bank")

    # Models
    library = cell_models(work)
    model_files = [library] + [os.path.join(ROOT, path) for path in CLOCK_GATE_MODELS + SRAM_MODELS]
    directions = read_directions(model_files)
    physical = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            if master not in directions and master not in modules and PHYSICAL_ONLY.match(master):
                physical.add(master)
                directions[master] = {}
    model_files.append(physical_models(physical, os.path.join(work, "physical_cells.v")))

    # Chains
    block_chains = {}
    report = []
    if "fsc_bank" in modules:
        bank = modules["fsc_bank"]
        try:
            bank_chains = Chains(bank, directions, {})
            chain = bank_chains.trace("scan_in", "scan_out", {"scan_out"}, {})
        except CheckFailed as error:
            fail("fsc_bank: %s" % error)
        block_chains["fsc_bank"] = (chain["length"], chain["parity"])
        scan_flops = [name for name, (master, _) in bank.instances.items() if SCAN_FLOP.match(master)]
        off_chain = set(scan_flops) - set(chain["flops"])
        report.append("fsc_bank: %d scan flops, chain of %d, %s" %
                      (len(scan_flops), chain["length"], "inverting" if chain["parity"] else "true"))
        if off_chain:
            fail("fsc_bank: %d scan flops on no chain, first %s" % (len(off_chain), sorted(off_chain)[0]))
    if arguments.level == "bank":
        chains = [dict(chain)]
        names = ["scan_in"]
    else:
        slice_module = modules["fsc_slice"]
        if slice_module.inputs.get("scan_in") != 10 or slice_module.outputs.get("scan_out") != 10:
            fail("fsc_slice has no 10-bit scan_in and scan_out")
        slice_chains = Chains(slice_module, directions, {"fsc_bank": modules["fsc_bank"]})
        outputs = set(Chains.bits("scan_out", 10))
        chains = []
        names = []
        missing = []
        for index in range(10):
            try:
                chains.append(slice_chains.trace("scan_in [%d]" % index, "scan_out [%d]" % index,
                                                 outputs, block_chains))
                names.append("scan_in[%d]" % index)
            except CheckFailed as error:
                missing.append("chain %d: %s" % (index, error))
        if missing:
            fail("chains not found\n  " + "\n  ".join(missing))
        top_flops = [name for name, (master, _) in slice_module.instances.items() if SCAN_FLOP.match(master)]
        chained = set(flop for chain in chains for flop in chain["flops"])
        if set(top_flops) - chained:
            fail("fsc_slice: %d scan flops on no chain" % len(set(top_flops) - chained))
        for index, chain in enumerate(chains):
            report.append("chain %d: %d top flops, banks %s" % (index, len(chain["flops"]),
                                                                 " ".join(chain["blocks"]) or "none"))
    for line in report:
        print("scan_sim.py: " + line)

    # Simulation
    cycles = max(chain["length"] for chain in chains) + JUDGED_BITS + 64
    testbench = os.path.join(work, "scan_sim_tb.sv")
    write_testbench(testbench, top, modules[top], chains, cycles)
    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    # The model runs for a few thousand cycles only, so the C++ is compiled
    # without optimisation, which halves the build.
    run(["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "--x-initial", "unique", "--top-module", "scan_sim_tb",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Mdir", build, "-o", "scan_sim"] + model_files + netlists + [testbench],
        os.path.join(work, "build.log"))
    log = os.path.join(work, "shift.log")
    run([os.path.join(build, "scan_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"], log)

    results = judge(log, chains, names)
    passed = True
    for name, ok, text in results:
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, text))
        passed = passed and ok
    seconds = time.time() - started
    if not passed:
        print("SCAN SHIFT FAIL %s (%.0f s)" % (arguments.level, seconds))
        return 1
    print("SCAN SHIFT PASS %s: %d chains (%.0f s)" % (arguments.level, len(chains), seconds))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print("scan_sim.py: %s" % error)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    except Exception as error:
        print("scan_sim.py: crashed: %r" % error)
        print("SCAN SHIFT FAIL")
        sys.exit(1)
