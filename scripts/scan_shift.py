"""Traces the scan chains of a netlist and writes the shift bench that checks every chain."""

import argparse
import glob
import os
import random
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
MACRO_MODELS = os.path.join(REPOSITORY, "tb", "macros")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)

SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
REFERENCE = re.compile(r"^(\d+):(\d+)/(\w+)$")


def local(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        header = self.text.index(");") + 2
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(self.text):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[name] = (direction, width)
        self.cells = {}
        for match in INSTANCE.finditer(self.text, header):
            master, name, body = match.groups()
            pins = {pin: net for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins, match.span())

        self.readers = {}
        for name, (master, pins, _) in self.cells.items():
            if "SI" in pins and SCAN_FLOP.match(master):
                self.readers.setdefault(pins["SI"], []).append(("SI", name))
            elif PASS_CELL.match(master) and "A" in pins and "Y" in pins:
                self.readers.setdefault(pins["A"], []).append(("A", name))
        for target, source in ASSIGN.findall(self.text, header):
            self.readers.setdefault(source, []).append(("assign", target))

    def bits(self, port):
        width = self.ports[port][1]
        return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]


def reach(netlist, start, outputs):
    """Scan inputs and output ports that a net reaches through buffers, inverters and assignments."""
    inputs = []
    ports = []
    stack = [(start, 0, 0)]
    seen = set()
    while stack:
        net, buffers, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            ports.append((outputs[net], buffers, inverters))
        for pin, name in netlist.readers.get(net, ()):
            if pin == "SI":
                inputs.append((name, buffers, inverters))
            elif pin == "assign":
                stack.append((name, buffers, inverters))
            elif INVERTING.match(netlist.cells[name][0]):
                stack.append((netlist.cells[name][1]["Y"], buffers, inverters + 1))
            else:
                stack.append((netlist.cells[name][1]["Y"], buffers + 1, inverters))
    return inputs, ports


def trace(netlist):
    failures = []
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        return [], {}, ["the netlist has no scan_in or scan_out port"]
    scan_in = netlist.bits("scan_in")
    scan_out = netlist.bits("scan_out")
    if len(scan_in) != len(scan_out):
        failures.append(f"{len(scan_in)} scan inputs against {len(scan_out)} scan outputs")
    outputs = {net: index for index, net in enumerate(scan_out)}

    chains = []
    owner = {}
    for chain, port in enumerate(scan_in):
        flops = []
        buffers = 0
        inverters = 0
        net = port
        while True:
            inputs, ports = reach(netlist, net, outputs)
            where = flops[-1] if flops else port
            if len(inputs) > 1:
                names = ", ".join(name for name, _, _ in inputs[:4])
                failures.append(f"chain {chain} forks after {where} into {len(inputs)} scan inputs ({names})")
                break
            if inputs and ports:
                failures.append(f"scan_out[{ports[0][0]}] is read from inside chain {chain}, after {where}")
            if not inputs:
                own = [item for item in ports if item[0] == chain]
                if own:
                    buffers += own[0][1]
                    inverters += own[0][2]
                elif ports:
                    others = ", ".join(f"scan_out[{index}]" for index, _, _ in ports)
                    failures.append(f"chain {chain} ends at {others}, not at scan_out[{chain}]")
                else:
                    failures.append(f"chain {chain} stops after {where}, whose output reaches no scan input or scan_out")
                break
            name, path_buffers, path_inverters = inputs[0]
            if name in owner:
                failures.append(f"chain {chain} runs into {name}, which chain {owner[name]} already holds")
                break
            owner[name] = chain
            flops.append(name)
            buffers += path_buffers
            inverters += path_inverters
            pins = netlist.cells[name][1]
            if "QN" in pins:
                inverters += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                failures.append(f"chain {chain} stops at {name}, whose output is open")
                break
        chains.append({"flops": flops, "buffers": buffers, "inverters": inverters, "inverted": inverters % 2})

    loose = sorted(name for name, (master, _, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in owner)
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, such as {', '.join(loose[:5])}")

    # the reset synchronizers are the only registers with an asynchronous reset, and the only ones left unscanned
    unscanned = {}
    for name, (master, pins, _) in netlist.cells.items():
        if PLAIN_FLOP.match(master):
            unscanned[name] = master
            if "RESETN" not in pins and "SETN" not in pins:
                failures.append(f"{name} ({master}) is a register without scan")
    return chains, unscanned, failures


def write_report(path, netlist, chains, unscanned, failures, faults):
    with open(path, "w") as report:
        report.write(f"netlist {local(netlist.path)}\n")
        for fault in faults:
            report.write(f"fault {fault}\n")
        report.write("\n")
        rows = [("chain", "length", "inversions", "scan_out", "buffers", "first flop", "last flop")]
        for index, chain in enumerate(chains):
            flops = chain["flops"]
            state = "inverted" if chain["inverted"] else "true"
            ends = (flops[0], flops[-1]) if flops else ("-", "-")
            rows.append((str(index), str(len(flops)), str(chain["inverters"]), state, str(chain["buffers"]), *ends))
        widths = [max(len(row[column]) for row in rows) for column in range(6)]
        for row in rows:
            report.write("  ".join(cell.ljust(width) for cell, width in zip(row[:6], widths)) + "  " + row[6] + "\n")
        scanned = sum(len(chain["flops"]) for chain in chains)
        report.write(f"\nscan flops on chains: {scanned}\n")
        report.write(f"registers without scan: {len(unscanned)}\n")
        for name, master in sorted(unscanned.items()):
            report.write(f"  {name} {master}\n")
        report.write("\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
        if not failures:
            report.write("PASS every scan flop on one chain, every chain from its scan_in to its scan_out\n")


def apply_faults(netlist, fault_file, folder):
    """Applies each fault of the file to a copy of the netlist, named by chain and position in the traced order."""
    chains, _, failures = trace(netlist)
    if failures:
        sys.exit(f"the netlist to be faulted does not trace cleanly: {failures[0]}")

    def locate(reference):
        match = REFERENCE.match(reference)
        if not match:
            sys.exit(f"{fault_file}: {reference} is not CHAIN:POSITION/PIN")
        chain, position, pin = int(match.group(1)), int(match.group(2)), match.group(3)
        if chain >= len(chains) or not 1 <= position <= len(chains[chain]["flops"]):
            sys.exit(f"{fault_file}: {reference} is outside the chains")
        name = chains[chain]["flops"][position - 1]
        if pin not in netlist.cells[name][1]:
            sys.exit(f"{fault_file}: {name} has no pin {pin}")
        return name, pin

    edits = {}
    faults = []
    for line in open(fault_file):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "swap" and len(words) == 3:
            first, second = locate(words[1]), locate(words[2])
            first_net = netlist.cells[first[0]][1][first[1]]
            second_net = netlist.cells[second[0]][1][second[1]]
            edits.setdefault(first[0], {})[first[1]] = second_net
            edits.setdefault(second[0], {})[second[1]] = first_net
            faults.append(f"{first[0]}/{first[1]} on {second_net} and {second[0]}/{second[1]} on {first_net}")
        elif words[0] == "tie" and len(words) == 3 and words[2] in ("0", "1"):
            name, pin = locate(words[1])
            edits.setdefault(name, {})[pin] = f"1'b{words[2]}"
            faults.append(f"{name}/{pin} tied to {words[2]}")
        else:
            sys.exit(f"{fault_file}: cannot read '{line.strip()}'")

    pieces = []
    cursor = 0
    for name in sorted(edits, key=lambda item: netlist.cells[item][2][0]):
        start, end = netlist.cells[name][2]
        text = netlist.text[start:end]
        for pin, net in edits[name].items():
            text = re.sub(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", text, count=1)
        pieces.append(netlist.text[cursor:start])
        pieces.append(text)
        cursor = end
    pieces.append(netlist.text[cursor:])
    path = os.path.join(folder, "netlist_fault.v")
    with open(path, "w") as copy:
        copy.write("".join(pieces))
    return path, faults


def stimulus(lengths, seed):
    """Zeros, ones, a distinct random sequence for each chain, then zeros to bring the random bits out."""
    longest = max(lengths)
    generator = random.Random(seed)
    streams = []
    for _ in lengths:
        bits = [0] * longest + [1] * longest
        bits += [generator.getrandbits(1) for _ in range(2 * longest)]
        bits += [0] * longest
        streams.append(bits)
    randoms = [tuple(bits[2 * longest:4 * longest]) for bits in streams]
    if len(set(randoms)) != len(randoms):
        sys.exit("two chains drew the same random sequence")
    return [[bits[cycle] for bits in streams] for cycle in range(len(streams[0]))]


def cell_models(netlist, flow_home):
    files = sorted(glob.glob(os.path.join(flow_home, CELL_MODELS)))
    if not files:
        sys.exit(f"no cell models under {flow_home}")
    modules = {}
    for path in files:
        for name, ports, body in MODULE.findall(open(path).read()):
            modules[name] = ([port.strip() for port in ports.split(",")], DECLARATION.findall(body))

    macros = {os.path.basename(path)[:-2]: path for path in glob.glob(os.path.join(MACRO_MODELS, "*.v"))}
    aliases = []
    missing = set()
    used = set()
    for master, _, _ in netlist.cells.values():
        if master in modules or master in macros:
            if master in macros:
                used.add(macros[master])
            continue
        match = VT_SUFFIX.match(master)
        if match and match.group(1) + "R" in modules:
            aliases.append(master)
        else:
            missing.add(master)
    if missing:
        sys.exit(f"no simulation model for {', '.join(sorted(missing))}")

    # the kit models only the regular threshold, and the other thresholds share its function
    lines = ["`timescale 1ns / 1ps", ""]
    for master in sorted(set(aliases)):
        regular = VT_SUFFIX.match(master).group(1) + "R"
        ports, declarations = modules[regular]
        lines.append(f"module {master} ({', '.join(ports)});")
        for direction, names in declarations:
            lines.append(f"  {direction} {' '.join(names.split())};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {regular} model ({connections});")
        lines.append("endmodule")
        lines.append("")
    return files, sorted(used), "\n".join(lines)


def bench(netlist, chains, stimulus_path, cycles):
    count = len(chains)
    inverted = "".join(str(chain["inverted"]) for chain in reversed(chains))
    connections = []
    declarations = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        kind = "reg" if direction == "input" else "wire"
        size = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {kind} {size}{port};")
        connections.append(f"    .{port}({port})")
    held = [port for port, (direction, _) in sorted(netlist.ports.items())
            if direction == "input" and port not in ("scan_clk", "scan_mode", "scan_en", "scan_in")]

    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scc_scan_tb;",
        "",
        f"  localparam CHAINS = {count};",
        f"  localparam CYCLES = {cycles};",
        f"  localparam [CHAINS-1:0] INVERTED = {count}'b{inverted};",
        "",
        *declarations,
        "",
        "  scc dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  reg [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "  integer length [0:CHAINS-1];",
        "  integer compared [0:CHAINS-1];",
        "  integer mismatches [0:CHAINS-1];",
        "  integer cycle;",
        "  integer chain;",
        "  integer failed;",
        "  reg expected;",
        "",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {len(chain['flops'])};")
    lines += [
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      compared[chain] = 0;",
        "      mismatches[chain] = 0;",
        "    end",
        f'    $readmemh("{stimulus_path}", stimulus);',
        "",
        "    // shift mode, with the functional clocks held low as the shift constraints hold them, and both",
        "    // resets asserted, which scan_mode must override",
    ]
    for port in held:
        lines.append(f"    {port} = 0;")
    lines += [
        "    scan_clk = 0;",
        "    scan_mode = 1;",
        "    scan_en = 1;",
        "    scan_in = 0;",
        "",
        "    // after n rising edges, scan_out of a chain of length L shows the bit driven before edge n - L",
        "    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin",
        "      #1;",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = stimulus[cycle - length[chain]][chain] ^ INVERTED[chain];",
        "          compared[chain] = compared[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            if (mismatches[chain] < 4)",
        '              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);',
        "            mismatches[chain] = mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        "      if (cycle < CYCLES) begin",
        "        scan_in = stimulus[cycle];",
        "        #4 scan_clk = 1;",
        "        #5 scan_clk = 0;",
        "      end",
        "    end",
        "",
        "    failed = 0;",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        '      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain], '
        "compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || compared[chain] != CYCLES + 1 - length[chain])",
        "        failed = failed + 1;",
        "    end",
        "    if (failed != 0) begin",
        '      $display("scan shift failed on %0d of %0d chains", failed, CHAINS);',
        '      $error("scan shift failed");',
        "    end",
        "    else begin",
        '      $display("scan shift passed: %0d chains, %0d cycles", CHAINS, CYCLES);',
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("folder")
    parser.add_argument("--fault", help="netlist fault to apply to a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.netlist):
        sys.exit(f"no netlist at {arguments.netlist}")
    os.makedirs(arguments.folder, exist_ok=True)
    folder = local(arguments.folder)
    for name in ("chains.rpt", "bench.f", "scc_scan_tb.v", "stimulus.hex", "cells_vt.v", "netlist_fault.v"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))

    netlist = Netlist(arguments.netlist)
    faults = []
    if arguments.fault:
        path, faults = apply_faults(netlist, arguments.fault, folder)
        for fault in faults:
            print(f"fault: {fault}")
        netlist = Netlist(path)

    chains, unscanned, failures = trace(netlist)
    write_report(os.path.join(folder, "chains.rpt"), netlist, chains, unscanned, failures, faults)
    for index, chain in enumerate(chains):
        state = "inverted" if chain["inverted"] else "true"
        print(f"chain {index}: {len(chain['flops'])} flops, scan_out {state}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    lengths = [len(chain["flops"]) for chain in chains]
    words = stimulus(lengths, arguments.seed)
    digits = (len(chains) + 3) // 4
    stimulus_path = os.path.join(folder, "stimulus.hex")
    with open(stimulus_path, "w") as output:
        for word in words:
            value = sum(bit << index for index, bit in enumerate(word))
            output.write(f"{value:0{digits}x}\n")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models, macros, aliases = cell_models(netlist, flow_home)
    with open(os.path.join(folder, "cells_vt.v"), "w") as output:
        output.write(aliases)
    with open(os.path.join(folder, "scc_scan_tb.v"), "w") as output:
        output.write(bench(netlist, chains, stimulus_path, len(words)))
    with open(os.path.join(folder, "bench.f"), "w") as output:
        for path in [*models, os.path.join(folder, "cells_vt.v"), *macros, netlist.path,
                     os.path.join(folder, "scc_scan_tb.v")]:
            output.write(local(path) + "\n")
    print(f"bench: {len(words)} shift cycles, {sum(lengths)} scan flops, top scc_scan_tb in {folder}")


if __name__ == "__main__":
    main()
