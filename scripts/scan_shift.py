#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Shift simulation through every scan chain of a netlist
# ------------------------------------------------------------------------------

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

# The shared module is imported from beside this file, without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import write_cell_models

# ==============================================================================
# Cells on a chain
# ==============================================================================

# Scan flops: shift input, output, and whether the output inverts
SCAN_CELLS = {"SDFH": ("SI", "QN", True), "SDFL": ("SI", "QN", True)}

# Cells that a chain passes through within one cycle: input, output, inversion
PASS_CELLS = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True),
              "CKINVDC": ("A", "Y", True), "DLL": ("D", "Q", False), "DHL": ("D", "Q", False)}

FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")


def kind_of(cell, table):
    base = FLAVOUR.match(cell)
    name = base.group(1) if base else cell
    for prefix, pins in table.items():
        if re.match(prefix + r"(x|\d)", name):
            return pins
    return None


# ==============================================================================
# Netlist
# ==============================================================================


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, top):
        text = open(path, encoding="utf-8").read()
        text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", text, flags=re.S))
        found = re.search(r"\bmodule\s+%s\b\s*(?:\(.*?\))?\s*;(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not found:
            raise ValueError(f"{path}: no module {top}")

        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.ports = {}
        alias = {}
        for statement in found.group(1).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                declared = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                for name in declared.group(4).split(","):
                    name = plain(name)
                    if declared.group(2) is None:
                        self.ports[name] = declared.group(1)
                    else:
                        high, low = int(declared.group(2)), int(declared.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = declared.group(1)
                continue
            if word in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            if word == "assign":
                sides = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not sides or "{" in statement:
                    raise ValueError(f"unread assignment: {statement[:80]}")
                alias[plain(sides.group(1))] = plain(sides.group(2))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"unread statement: {statement[:80]}")
            cell, name, body = instance.group(1), plain(instance.group(2)), instance.group(3)
            self.cells[name] = cell
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)", body):
                if net:
                    self.pins[(name, pin)] = plain(net)

        # An assignment joins two names of one net; ports keep their own name
        def root(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        self.alias = {net: root(net) for net in alias}
        for key, net in list(self.pins.items()):
            net = self.alias.get(net, net)
            self.pins[key] = net
            self.loads.setdefault(net, []).append(key)
        self.port_net = {port: self.alias.get(port, port) for port in self.ports}
        self.output_ports = {}
        for port, direction in self.ports.items():
            if direction == "output":
                self.output_ports.setdefault(self.port_net[port], []).append(port)

    def successors(self, net):
        """Scan flops and output ports that a net reaches within one cycle.

        Each is returned as (name, inverted, "flop" or "port"), through
        buffers, inverters and lock-up latches.
        """
        found = []
        stack = [(net, False, 0)]
        while stack:
            net, invert, depth = stack.pop()
            if depth > 64:
                continue
            for port in self.output_ports.get(net, []):
                found.append((port, invert, "port"))
            for instance, pin in self.loads.get(net, []):
                cell = self.cells[instance]
                scan = kind_of(cell, SCAN_CELLS)
                if scan and pin == scan[0]:
                    found.append((instance, invert, "flop"))
                    continue
                passing = kind_of(cell, PASS_CELLS)
                if passing and pin == passing[0]:
                    output = self.pins.get((instance, passing[1]))
                    if output:
                        stack.append((output, invert != passing[2], depth + 1))
        return found


def read_chain_report(path, count):
    """Flops of each chain in shift order, and whether the chain inverts."""
    chains = [{"flops": [], "invert": False} for _ in range(count)]
    header = None
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if not {"chain", "kind", "instance", "inverts"} <= set(header):
                raise ValueError(f"{path}:{number}: no chain, kind, instance and inverts columns")
            continue
        row = dict(zip(header, fields))
        if len(fields) != len(header) or row["kind"] not in ("flop", "lockup") or row["inverts"] not in ("0", "1"):
            raise ValueError(f"{path}:{number}: unread line")
        chain = chains[int(row["chain"])]
        chain["invert"] ^= row["inverts"] == "1"
        if row["kind"] == "flop":
            chain["flops"].append(row["instance"])
    return chains


def trace_chains(netlist, inputs, outputs):
    """Flops in shift order and inversion of each chain, from its scan input."""
    chains = []
    problems = []
    for index, (start, end) in enumerate(zip(inputs, outputs)):
        net = netlist.port_net.get(start)
        flops = []
        invert = False
        visited = set()
        while True:
            steps = netlist.successors(net)
            reached = [step for step in steps if step[2] == "flop"]
            ports = [step for step in steps if step[2] == "port" and step[0] == end]
            if len(reached) + len(ports) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(step[0] for step in reached[:3] + ports[:1]) or "nothing"
                problems.append(f"chain {index}: after {where} ({len(flops)} flops) the shift path reaches {names}")
                chains.append(None)
                break
            step = (reached + ports)[0]
            invert = invert != step[1]
            if step[2] == "port":
                chains.append({"flops": flops, "invert": invert})
                break
            instance = step[0]
            if instance in visited:
                problems.append(f"chain {index}: loops back to {instance}")
                chains.append(None)
                break
            visited.add(instance)
            cell = netlist.cells[instance]
            _, output, inverts = kind_of(cell, SCAN_CELLS)
            invert = invert != inverts
            flops.append(instance)
            net = netlist.pins.get((instance, output))
            if net is None:
                problems.append(f"chain {index}: {instance} has no {output} net")
                chains.append(None)
                break
    return chains, problems


# ==============================================================================
# Testbench
# ==============================================================================

TESTBENCH = """\
`timescale 1ns/10ps
module scan_shift_bench;
  reg          clk       = 1'b0;
  reg          rst_n     = 1'b1;
  reg          upd_valid = 1'b0;
  reg  [95:0]  upd_data  = 96'b0;
  reg          scan_clk  = 1'b0;
  reg          scan_mode = 1'b1;
  reg          scan_en   = 1'b1;
  reg  [{top}:0]   scan_in   = {width}'b0;
  wire         tob_valid;
  wire [127:0] tob_data;
  wire [{top}:0]   scan_out;
  reg  [{top}:0]   pattern [0:{last}];
  integer      cycle;

  price_index dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .upd_valid (upd_valid),
    .upd_data  (upd_data),
    .tob_valid (tob_valid),
    .tob_data  (tob_data),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Each cycle: new scan inputs, settle, sample the outputs, then the edge
  initial begin
    $readmemb("{patterns}", pattern);
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{half};
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_clk = 1'b1;
      #{half};
      scan_clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


def run(command, log, timeout):
    with open(log, "w", encoding="utf-8") as out:
        out.write(" ".join(shlex.quote(word) for word in command) + "\n")
        out.flush()
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\ntimed out after {timeout} s\n")
        except OSError as error:
            out.write(f"\ncannot start: {error}\n")
        return -1


# ==============================================================================
# Main
# ==============================================================================


def main():
    parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="price_index")
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--chain-report", help="chain list of the flow; without it the netlist's own chains are expected")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", required=True,
                        help="command of the simulator, in which {files} stands for the file list and {top} for the top")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    arguments = parser.parse_args()

    if "{files}" not in arguments.simulator or "{top}" not in arguments.simulator:
        print("scan_shift: no simulator command with {files} and {top} is given", file=sys.stderr)
        return 2

    os.makedirs(arguments.work, exist_ok=True)
    inputs = [f"scan_in[{index}]" for index in range(arguments.chains)]
    outputs = [f"scan_out[{index}]" for index in range(arguments.chains)]

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"scan_shift: cannot read the netlist: {error}", file=sys.stderr)
        return 2
    absent = [port for port in inputs + outputs if port not in netlist.ports]
    if absent:
        print(f"scan_shift: the netlist has no port {', '.join(absent)}", file=sys.stderr)
        return 2

    # --------------------------------------------------------------------------
    # Chains in the netlist
    # --------------------------------------------------------------------------

    chains, problems = trace_chains(netlist, inputs, outputs)
    table = os.path.join(arguments.work, "chains.txt")
    with open(table, "w", encoding="utf-8") as out:
        out.write(f"# chain  length  inverts  first flop / last flop, traced in {arguments.netlist}\n")
        for index, chain in enumerate(chains):
            if chain and chain["flops"]:
                out.write(f"{index:<8d} {len(chain['flops']):<7d} {int(chain['invert']):<8d} "
                          f"{chain['flops'][0]} / {chain['flops'][-1]}\n")
            else:
                out.write(f"{index:<8d} {'broken' if chain is None else 'empty'}\n")

    expected = chains
    if arguments.chain_report:
        try:
            expected = read_chain_report(arguments.chain_report, arguments.chains)
        except (OSError, ValueError, IndexError, KeyError) as error:
            print(f"scan_shift: cannot read the chain report: {error}", file=sys.stderr)
            return 2
        for index, (listed, traced) in enumerate(zip(expected, chains)):
            if traced is None:
                continue
            if listed["flops"] != traced["flops"]:
                at = next((position for position, pair in enumerate(zip(listed["flops"], traced["flops"]))
                           if pair[0] != pair[1]), min(len(listed["flops"]), len(traced["flops"])))
                problems.append(f"chain {index}: the netlist differs from the chain report at flop {at} "
                                f"({len(traced['flops'])} flops traced, {len(listed['flops'])} listed)")
            elif listed["invert"] != traced["invert"]:
                problems.append(f"chain {index}: the chain is {'inverted' if traced['invert'] else 'true'} in the netlist "
                                f"and {'inverted' if listed['invert'] else 'true'} in the chain report")
    expected = [(len(chain["flops"]), chain["invert"]) if chain else None for chain in expected]

    flops = sum(1 for cell in netlist.cells.values() if kind_of(cell, SCAN_CELLS))
    on_chains = sum(len(chain["flops"]) for chain in chains if chain)
    if on_chains != flops and not problems:
        problems.append(f"{flops - on_chains} of {flops} scan flops are on no chain")

    # --------------------------------------------------------------------------
    # Simulation
    # --------------------------------------------------------------------------

    longest = max((item[0] for item in expected if item), default=0)
    cycles = longest + arguments.extra_cycles
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(arguments.chains)] for _ in range(cycles)]
    pattern_file = os.path.join(arguments.work, "patterns.txt")
    with open(pattern_file, "w", encoding="utf-8") as out:
        for bits in patterns:
            out.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    bench = os.path.join(arguments.work, "scan_shift_bench.v")
    open(bench, "w", encoding="utf-8").write(TESTBENCH.format(
        top=arguments.chains - 1, width=arguments.chains, last=cycles - 1, patterns=os.path.abspath(pattern_file), half=5))
    cell_file = os.path.join(arguments.work, "cells.v")
    macros = {os.path.splitext(os.path.basename(model))[0] for model in arguments.macro_models}
    connected = {netlist.cells[instance] for instance, _ in netlist.pins}
    try:
        missing = write_cell_models(arguments.cell_models, set(netlist.cells.values()) - macros, connected, cell_file)
    except (OSError, ValueError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 2
    if missing:
        print(f"scan_shift: no model for {', '.join(missing[:5])}", file=sys.stderr)
        return 2

    file_list = os.path.join(arguments.work, "files.f")
    open(file_list, "w", encoding="utf-8").write(
        "\n".join([bench, cell_file, arguments.netlist] + arguments.macro_models) + "\n")
    command = [word.replace("{files}", file_list).replace("{top}", "scan_shift_bench")
               for word in shlex.split(arguments.simulator)]
    run_log = os.path.join(arguments.work, "run.log")
    status = run(command, run_log, arguments.timeout)
    samples = {}
    for line in open(run_log, encoding="utf-8"):
        found = re.match(r"^SHIFT (\d+) ([01xz]+)$", line.strip())
        if found:
            samples[int(found.group(1))] = found.group(2)[::-1]
    if status != 0 or len(samples) != cycles:
        print(f"scan_shift: the simulation failed or ended early ({len(samples)} of {cycles} cycles, exit {status}), "
              f"see {run_log}", file=sys.stderr)
        return 2

    # --------------------------------------------------------------------------
    # Compare
    # --------------------------------------------------------------------------

    lines = []
    failed = len(problems)
    for index in range(arguments.chains):
        if not expected[index] or expected[index][0] == 0:
            lines.append(f"FAIL  chain {index}: no flops to shift through")
            failed += 1
            continue
        length, invert = expected[index]
        wrong = []
        unknown = 0
        for cycle in range(length, cycles):
            seen = samples[cycle][index]
            want = str(patterns[cycle - length][index] ^ int(invert))
            if seen not in "01":
                unknown += 1
            if seen != want:
                wrong.append(cycle)
        checked = cycles - length
        if wrong:
            failed += 1
            lines.append(f"FAIL  chain {index}: {len(wrong)} of {checked} bits wrong ({unknown} unknown), "
                         f"first in cycle {wrong[0]}, length {length}, {'inverted' if invert else 'true'}")
        else:
            lines.append(f"pass  chain {index}: {checked} bits out after {length} cycles, {'inverted' if invert else 'true'}")

    lines = [f"netlist {arguments.netlist}, {flops} scan flops, {cycles} shift cycles",
             f"chain table {table}"] + [f"FAIL  {problem}" for problem in problems] + lines
    lines.append(f"FIGURE scan_chains_failing {failed}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    open(os.path.join(arguments.work, "report.txt"), "w", encoding="utf-8").write(report)
    if failed:
        print(f"scan_shift: {failed} checks failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
