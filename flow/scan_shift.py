# ============================================================================
# scan_shift.py -- scan shift simulation through every stitched chain
# ============================================================================

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

import numpy

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|[(){},;.=]")
FLAVOUR = re.compile(r"_ASAP7_75t_(?:L|SL)\b")
CELL_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")


class Failure(Exception):
    pass


def plain(name):
    """Name without Verilog or DEF escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def join(self, one, other):
        one, other = self.root(one), self.root(other)
        if one != other:
            self.aliases[one] = other


def read_netlist(path):
    """Modules of a structural netlist as OpenROAD writes it."""
    with open(path) as source:
        text = source.read()
    modules, module, statement = {}, None, []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            module, statement = None, []
            continue
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] == "module":
            module = modules.setdefault(words[1], Module(words[1]))
        elif module is None:
            continue
        elif words[0] in ("input", "output", "inout", "wire"):
            width, names = 1, words[1:]
            if names and re.fullmatch(r"\[\d+:\d+\]", names[0]):
                high, low = map(int, names[0][1:-1].split(":"))
                width, names = abs(high - low) + 1, names[1:]
            for name in names:
                if name == ",":
                    continue
                if words[0] != "wire":
                    module.ports[plain(name)] = words[0]
                    module.widths[plain(name)] = width
        elif words[0] == "assign":
            module.join(plain(words[1]), plain(words[3]))
        else:
            read_instance(module, words)
    return modules


def read_instance(module, words):
    cell, name = words[0], plain(words[1])
    module.cells[name] = cell
    position = 3
    while position < len(words):
        if words[position] != ".":
            position += 1
            continue
        pin = words[position + 1]
        position += 3
        nets = []
        while words[position] != ")":
            if words[position] not in "{},":
                nets.append(plain(words[position]))
            position += 1
        if len(nets) == 1 and words[position - 1] != "}":
            module.pins[(name, pin)] = nets[0]
        else:
            for index, net in enumerate(reversed(nets)):
                module.pins[(name, f"{pin}[{index}]")] = net
        position += 1


def read_record(path):
    """Chains as scan_chains.txt lists them."""
    chains = {}
    current = None
    with open(path) as record:
        for number, line in enumerate(record, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 4:
                current = int(words[1])
                chains[current] = {"clock": words[2], "count": int(words[3]), "elements": []}
            elif words[0] in ("flop", "engine") and current is not None:
                chain = int(words[2]) if words[0] == "engine" and len(words) > 2 else None
                chains[current]["elements"].append((words[0], plain(words[1]), chain))
            else:
                raise Failure(f"{path}:{number}: line not understood: {line.rstrip()}")
    for index, chain in chains.items():
        if len(chain["elements"]) != chain["count"]:
            raise Failure(f"{path}: chain {index} lists {len(chain['elements'])} elements against its count {chain['count']}")
    return chains


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def passes(cell):
    """Inversion of a buffer or inverter, None for any other cell."""
    if re.match(r"(BUF|HB)", cell):
        return 0
    if re.match(r"(INV|CKINV)", cell):
        return 1
    return None


def loads_of(module):
    if not hasattr(module, "loads"):
        module.loads = defaultdict(list)
        for (inst, pin), net in module.pins.items():
            module.loads[module.root(net)].append((inst, pin))
    return module.loads


def reach(module, net, index):
    """Chain inputs and the chain's output port behind a net, past buffers and inverters."""
    loads = loads_of(module)
    end = module.root(f"scan_out[{index}]")
    reached, targets, frontier = {net: 0}, [], [net]
    for _ in range(64):
        following = []
        for current in frontier:
            if current == end:
                targets.append(("port", f"scan_out[{index}]", reached[current]))
            for inst, pin in loads[current]:
                cell = module.cells[inst]
                step = passes(cell)
                if step is not None and pin == "A":
                    out = module.pins.get((inst, "Y"))
                    if out is not None and module.root(out) not in reached:
                        reached[module.root(out)] = reached[current] ^ step
                        following.append(module.root(out))
                elif is_scan_flop(cell) and pin == "SI":
                    targets.append(("flop", inst, reached[current]))
                elif cell == "engine" and pin == f"scan_in[{index}]":
                    targets.append(("engine", inst, reached[current]))
        frontier = following
        if not frontier:
            break
    return targets


def output_of(module, kind, inst, index):
    pin = "QN" if kind == "flop" else f"scan_out[{index}]"
    net = module.pins.get((inst, pin))
    return module.root(net) if net is not None else None


def trace(module, index, block_parities):
    """Elements of chain INDEX in netlist order, and the chain's inversion."""
    elements, net, parity = [], module.root(f"scan_in[{index}]"), 0
    for _ in range(len(module.cells) + 2):
        targets = reach(module, net, index) if net is not None else []
        if len(targets) != 1:
            where = elements[-1][1] if elements else f"scan_in[{index}]"
            found = ", ".join(name for _, name, _ in targets[:3]) or "nothing"
            raise Failure(f"chain {index} breaks after {where}: it reaches {found}")
        kind, inst, inversion = targets[0]
        parity ^= inversion
        if kind == "port":
            return elements, parity
        elements.append((kind, inst, index if kind == "engine" else None))
        net = output_of(module, kind, inst, index)
        parity ^= 1 if kind == "flop" else block_parities[index]
    raise Failure(f"chain {index} does not end on scan_out[{index}]")


def recorded_inversion(module, index, elements, block_parities):
    """Inversion of a chain in the record's order, and the record's links that the netlist lacks."""
    net, parity, missing = module.root(f"scan_in[{index}]"), 0, []
    previous = f"scan_in[{index}]"
    for kind, inst, _ in elements + [("port", f"scan_out[{index}]", None)]:
        found = [target for target in (reach(module, net, index) if net is not None else []) if target[1] == inst]
        if found:
            parity ^= found[0][2]
        else:
            missing.append(f"{previous} to {inst}")
        if kind == "port":
            break
        net = output_of(module, kind, inst, index)
        parity ^= 1 if kind == "flop" else block_parities[index]
        previous = inst
    return parity, missing


def chain_lengths(module, indices, record=None):
    """Length and inversion of each chain of a block netlist."""
    lengths, parities = {}, {}
    for index in indices:
        elements, parity = trace(module, index, {})
        if record is not None:
            difference = compare(elements, record[index]["elements"])
            if difference:
                raise Failure(f"engine chain {index}: {difference}")
        lengths[index], parities[index] = len(elements), parity
    return lengths, parities


def compare(traced, recorded):
    """First difference between a traced chain and the stitch record."""
    if traced == recorded:
        return ""
    for position, (seen, listed) in enumerate(zip(traced, recorded)):
        if seen != listed:
            return f"element {position} is {seen[1]} in the netlist, {listed[1]} in the stitch record"
    return f"{len(traced)} elements in the netlist, {len(recorded)} in the stitch record"


# ----------------------------------------------------------------------------
# Sequential cells from Liberty
# ----------------------------------------------------------------------------

# The kit's sequential models update their outputs at once (table
# primitives), so in a zero-delay run a chain races through flops on the
# same edge. Models made from the Liberty groups update at the end of the
# time step instead, as every register does.

def group_body(text, start):
    """Text of a group from the brace at START, without the braces."""
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:position]
    raise Failure("Liberty group not closed")


def top_level(body):
    """Attributes of a group without its subgroups."""
    flat, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]*)\"?\s*;", top_level(body))
    return match.group(1).strip() if match else None


def expression(text):
    """Liberty function as a Verilog expression."""
    if re.search(r"[^A-Za-z0-9_!*+^() ]", text):
        raise Failure(f"Liberty function not understood: {text}")
    return text.replace("*", " & ").replace("+", " | ")


def edge(text, what):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", text)
    if not match:
        raise Failure(f"{what} {text} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), f"{match.group(1)}{match.group(2)}"


def sequential_model(name, body):
    pins = []
    for match in re.finditer(r"\bpin\s*\((\w+)\)\s*\{", body):
        pin_body = group_body(body, match.end() - 1)
        pins.append((match.group(1), attribute(pin_body, "direction"), attribute(pin_body, "function"), pin_body))
    ports = [(pin, direction) for pin, direction, _, _ in pins if direction in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in ports)});"]
    lines += [f"  {direction} {pin};" for pin, direction in ports]

    if attribute(body, "clock_gating_integrated_cell") is not None:
        kind = attribute(body, "clock_gating_integrated_cell")
        role = {}
        for pin, _, _, pin_body in pins:
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attribute(pin_body, key) == "true":
                    role[key] = pin
        if not kind.startswith("latch_posedge") or len(role) != 4:
            raise Failure(f"{name}: clock gate {kind} not understood")
        clock, enable, test, out = (role[key] for key in ("clock_gate_clock_pin", "clock_gate_enable_pin",
                                                          "clock_gate_test_pin", "clock_gate_out_pin"))
        lines += ["  reg open;",
                  f"  always @* if (!{clock}) open = {enable} | {test};",
                  f"  assign {out} = {clock} & open;"]
        return "\n".join(lines + ["endmodule", ""])

    match = re.search(r"\bff\s*\((\w+)\s*,\s*(\w+)\)\s*\{", body)
    if not match:
        raise Failure(f"{name}: no ff group")
    state, complement = match.group(1), match.group(2)
    ff = group_body(body, match.end() - 1)
    clocked, _ = edge(attribute(ff, "clocked_on"), "clocked_on")
    events, branches = [clocked], []
    for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if attribute(ff, key):
            event, condition = edge(attribute(ff, key), key)
            events.append(event)
            branches.append((condition, value))
    lines += [f"  reg {state};", f"  wire {complement} = ~{state};", f"  always @({' or '.join(events)})"]
    for number, (condition, value) in enumerate(branches):
        lines.append(f"    {'if' if number == 0 else 'else if'} ({condition}) {state} <= {value};")
    lines.append(f"    {'else ' if branches else ''}{state} <= {expression(attribute(ff, 'next_state'))};")
    for pin, direction, function, _ in pins:
        if direction == "output":
            if not function:
                raise Failure(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function)};")
    return "\n".join(lines + ["endmodule", ""])


def liberty_models(liberty, cells, target):
    """Models of the sequential cells that a netlist uses, from a Liberty file."""
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as source:
        text = source.read()
    models = []
    for name in sorted(cells):
        match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
        if not match:
            raise Failure(f"{name} not in {liberty}")
        models.append(sequential_model(name, group_body(text, match.end() - 1)))
    with open(target, "w") as output:
        output.write("".join(models))


# ----------------------------------------------------------------------------
# Stimulus and check
# ----------------------------------------------------------------------------

def stimulus(chains, longest):
    """Walking one, alternating and walking zero, each longer than the longest chain."""
    span = longest + 16
    columns = []
    for index in range(chains):
        walking = numpy.zeros(2 * span + 1, dtype=numpy.uint8)
        walking[span] = 1
        alternating = (numpy.arange(span + 2 * index + 1) + index) % 2
        zero = numpy.ones(2 * span + 1, dtype=numpy.uint8)
        zero[span] = 0
        # chains differ in the distance between the patterns
        gap = numpy.zeros(3 * index + 1, dtype=numpy.uint8)
        column = numpy.concatenate([walking, gap, alternating.astype(numpy.uint8), gap, zero])
        columns.append(column)
    cycles = max(len(column) for column in columns)
    table = numpy.ones((cycles, chains), dtype=numpy.uint8)
    for index, column in enumerate(columns):
        table[:len(column), index] = column
    return table


def fit(sent, seen, longest):
    """Delay and inversion that explain a chain's output, or None."""
    cycles = len(sent)
    for delay in range(0, min(cycles, 2 * longest + 64)):
        if cycles - delay < longest:
            break
        difference = sent[:cycles - delay] ^ seen[delay:]
        if not difference.any():
            return delay, 0
        if difference.all():
            return delay, 1
    return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def bench_text(top, module, chains, cycles, stimulus_file, response_file):
    connections = []
    for port, direction in sorted(module.ports.items()):
        width = module.widths[port]
        if port in ("det_clk", "reg_clk"):
            value = "clock"
        elif port == "scan_en":
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "output":
            value = ""
        elif port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{port}({value})")
    joined = ",\n".join(connections)
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
  logic clock = 1'b0;
  logic [{chains - 1}:0] stimulus [{cycles}];
  logic [{chains - 1}:0] scan_in = '0;
  wire  [{chains - 1}:0] scan_out;
  integer response, cycle;

  {top} dut (
{joined}
  );

  // 100 MHz, as in scan shift
  initial begin
    $readmemb("{stimulus_file}", stimulus);
    response = $fopen("{response_file}", "w");
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      $fwrite(response, "%b\\n", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
"""


def stand_in(module, lengths, parities):
    """Behavioural engine of the block's chain lengths and inversions."""
    declarations = []
    for port, direction in sorted(module.ports.items()):
        width = module.widths[port]
        kind = "logic" if direction == "output" else "wire"
        declarations.append(f"  {direction} {kind} {'' if width == 1 else f'[{width - 1}:0] '}{port}")
    body = []
    for index in sorted(lengths):
        length, parity = lengths[index], parities[index]
        body.append(f"  logic [{length - 1}:0] chain_{index};")
        body.append(f"  always_ff @(posedge det_clk) chain_{index} <= scan_en ? {{chain_{index}[{length - 2}:0], scan_in[{index}]}} : ~chain_{index};")
        body.append(f"  assign scan_out[{index}] = chain_{index}[{length - 1}]{' ^ 1' if parity else ''};")
    tied = [port for port, direction in module.ports.items() if direction == "output" and port != "scan_out"]
    body += [f"  assign {port} = '0;" for port in sorted(tied)]
    return ("module engine (\n" + ",\n".join(declarations) + "\n);\n" + "\n".join(body) + "\nendmodule\n")


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s; see {log}")
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited {result.returncode}; see {log}")


def snapshot(source, folder):
    """Copy of an input, so that a later rewrite of the flow's file does not change it mid-run."""
    if not os.path.isfile(source):
        raise Failure(f"no {source}")
    target = os.path.join(folder, os.path.basename(source))
    if os.path.abspath(source) != os.path.abspath(target):
        shutil.copyfile(source, target)
    with open(target, "rb") as copy:
        digest = hashlib.sha256(copy.read()).hexdigest()
    return target, digest


def write_netlist(options, def_file, lefs, netlist, log):
    env = dict(os.environ, NETLIST_DEF=def_file, NETLIST_OUT=netlist, LEF_FILES=" ".join(lefs))
    with open(log, "w") as output:
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_netlist.tcl")
        result = subprocess.run(options.openroad + [script], env=env,
                                stdout=output, stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise Failure(f"netlist not written from {def_file}; see {log}")


def simulation_copy(netlist, target):
    """Netlist whose cells all name the kit's RVT models, which share the other flavours' functions."""
    with open(netlist) as source, open(target, "w") as output:
        for line in source:
            output.write(FLAVOUR.sub("_ASAP7_75t_R", line))


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed level; exit 1 on a mismatch.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", help="placed, stitched DEF")
    parser.add_argument("--chains", required=True, help="stitch record, scan_chains.txt")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--netlist", help="stitched netlist to use instead of one written from --def")
    parser.add_argument("--block-def", help="the engine's placed DEF, at the top")
    parser.add_argument("--block-lef", nargs="+", default=[])
    parser.add_argument("--block-chains", help="the engine's stitch record, at the top")
    parser.add_argument("--block-netlist", help="the engine's netlist to use instead of one written from --block-def")
    parser.add_argument("--blocks", choices=("netlist", "stand-in"), default="netlist",
                        help="engines at the top: their own netlist linked in, or a behavioural stand-in of its chains")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--liberty", required=True, help="the kit's Liberty of the sequential cells, for their models")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the SRAM macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    options.openroad = options.openroad.split()

    start = time.time()
    os.makedirs(options.out, exist_ok=True)
    try:
        failed = check(options)
    except Failure as failure:
        print(f"scan shift {options.level}: FAIL: {failure}")
        return 1
    except subprocess.TimeoutExpired as expired:
        print(f"scan shift {options.level}: FAIL: {expired}")
        return 1
    print(f"scan shift {options.level}: {'FAIL' if failed else 'pass'} in {time.time() - start:.0f} s")
    return 1 if failed else 0


def check(options):
    out = options.out
    record_file, record_digest = snapshot(options.chains, out)
    record = read_record(record_file)
    if options.netlist:
        netlist = options.netlist
    else:
        if not options.def_file:
            raise Failure("neither --def nor --netlist given")
        def_file, digest = snapshot(options.def_file, out)
        print(f"input {options.def_file} sha256 {digest[:16]}")
        netlist = os.path.join(out, "netlist.v")
        write_netlist(options, def_file, options.lef, netlist, os.path.join(out, "netlist.log"))
    print(f"input {options.chains} sha256 {record_digest[:16]}")
    modules = read_netlist(netlist)
    top = "engine" if options.level == "engine" else "detector"
    if top not in modules:
        raise Failure(f"{netlist} holds no module {top}")
    module = modules[top]

    sources = [os.path.abspath(netlist)]
    block_lengths, block_parities = {}, {}
    if any(cell == "engine" for cell in module.cells.values()):
        if not options.block_chains:
            raise Failure("the top instantiates engines; --block-chains is needed")
        os.makedirs(os.path.join(out, "block"), exist_ok=True)
        block_record = read_record(snapshot(options.block_chains, os.path.join(out, "block"))[0])
        if options.block_netlist:
            block_netlist = options.block_netlist
        else:
            if not options.block_def:
                raise Failure("the top instantiates engines; --block-def or --block-netlist is needed")
            block_def, digest = snapshot(options.block_def, os.path.join(out, "block"))
            print(f"input {options.block_def} sha256 {digest[:16]}")
            block_netlist = os.path.join(out, "block", "netlist.v")
            write_netlist(options, block_def, options.block_lef, block_netlist, os.path.join(out, "block", "netlist.log"))
        block = read_netlist(block_netlist).get("engine")
        if block is None:
            raise Failure(f"{block_netlist} holds no module engine")
        block_lengths, block_parities = chain_lengths(block, sorted(block_record), block_record)
        for index in sorted(block_lengths):
            print(f"engine chain {index}: {block_lengths[index]} flops, "
                  f"{'inverting' if block_parities[index] else 'not inverting'}, from the engine's own netlist")
        if options.blocks == "netlist":
            block_sim = os.path.join(out, "block", "netlist_sim.v")
            simulation_copy(block_netlist, block_sim)
            sources.append(os.path.abspath(block_sim))
            print("engines simulated with their own netlist linked in")
        else:
            stand = os.path.join(out, "engine_stand_in.sv")
            with open(stand, "w") as output:
                output.write(stand_in(block, block_lengths, block_parities))
            sources.append(os.path.abspath(stand))
            print("engines simulated as behavioural stand-ins of the chain lengths and inversions above")

    # Expected length and inversion from the record's order; the netlist's
    # own order is compared with the record apart from the simulation.
    expected, structure = {}, {}
    for index in sorted(record):
        elements = record[index]["elements"]
        length = sum(block_lengths[chain] if kind == "engine" else 1 for kind, _, chain in elements)
        parity, missing = recorded_inversion(module, index, elements, block_parities)
        try:
            traced, _ = trace(module, index, block_parities)
            difference = compare(traced, elements)
        except Failure as failure:
            difference = str(failure)
        if missing:
            difference = "; ".join(filter(None, [difference, f"{len(missing)} of the record's links missing, first {missing[0]}"]))
        expected[index], structure[index] = (length, parity), difference

    sim_netlist = os.path.join(out, "netlist_sim.v")
    simulation_copy(netlist, sim_netlist)
    sources[0] = os.path.abspath(sim_netlist)
    simulated = [module] + ([block] if block_lengths and options.blocks == "netlist" else [])
    macros = []
    if options.blocks == "netlist" or not block_lengths:
        macros = [os.path.abspath(path) for path in options.macros]
    defined = {"engine"}
    for path in [os.path.join(options.cells, name) for name in CELL_MODELS] + macros:
        if not os.path.isfile(path):
            raise Failure(f"no models {path}")
        with open(path) as models:
            defined |= set(re.findall(r"^\s*module\s+(\w+)", models.read(), re.MULTILINE))
        sources.append(path)
    used = {FLAVOUR.sub("_ASAP7_75t_R", cell) for part in simulated for cell in part.cells.values()}
    sequential = os.path.join(out, "sequential_cells.v")
    liberty_models(options.liberty, used - defined, sequential)
    sources.append(os.path.abspath(sequential))
    print(f"cells: {len((used & defined) - {'engine'})} kinds from the kit's models and the macro models, "
          f"{len(used - defined)} sequential kinds from Liberty ({', '.join(sorted(used - defined))})")

    chains = module.widths.get("scan_in", 0)
    if chains != len(record):
        raise Failure(f"scan_in has {chains} bits, the stitch record {len(record)} chains")
    longest = max(length for length, _ in expected.values())
    table = stimulus(chains, longest)
    with open(os.path.join(out, "stimulus.mem"), "w") as output:
        for row in table:
            output.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(out, "bench.sv"), "w") as output:
        output.write(bench_text(top, module, chains, len(table), "stimulus.mem", "response.txt"))

    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = options.verilator.split() + [
        "--binary", "--timing", "-j", str(options.threads), "--Mdir", build, "-o", "bench",
        "--top-module", "scan_shift_bench", "--x-initial", "unique", "--x-assign", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTITOP",
        os.path.abspath(os.path.join(out, "bench.sv"))] + sources
    began = time.time()
    run(command, os.path.join(out, "build.log"), options.timeout)
    print(f"built in {time.time() - began:.0f} s")
    began = time.time()
    response_file = os.path.join(out, "response.txt")
    if os.path.exists(response_file):
        os.remove(response_file)
    with open(os.path.join(out, "run.log"), "w") as output:
        result = subprocess.run([os.path.abspath(os.path.join(build, "bench")), "+verilator+rand+reset+2",
                                 f"+verilator+seed+{options.seed}"], cwd=out, stdout=output,
                                stderr=subprocess.STDOUT, timeout=options.timeout)
    if result.returncode != 0:
        raise Failure(f"simulation exited {result.returncode}; see {out}/run.log")
    print(f"simulated {len(table)} cycles in {time.time() - began:.0f} s")

    with open(response_file) as responses:
        rows = [line.strip() for line in responses if line.strip()]
    if len(rows) != len(table) or any(not re.fullmatch(r"[01]{%d}" % chains, row) for row in rows):
        raise Failure(f"response has {len(rows)} rows for {len(table)} cycles, or bits other than 0 and 1")
    seen = numpy.array([[int(bit) for bit in reversed(row)] for row in rows], dtype=numpy.uint8)

    failed = 0
    results = {}
    for index in sorted(expected):
        length, parity = expected[index]
        flops = sum(1 for kind, _, _ in record[index]["elements"] if kind == "flop")
        engines = len(record[index]["elements"]) - flops
        sent, got = table[:, index], seen[:, index]
        # Row k of the response follows edge k + 1, so a chain of LENGTH
        # flops shows row k of the stimulus in row k + LENGTH - 1; the rows
        # before hold the chain's start state.
        checked = len(table) - length + 1
        match = checked > longest and not (sent[:checked] ^ got[length - 1:] ^ parity).any()
        found = fit(sent, got, longest)
        shown = f"{found[0] + 1} {'inverting' if found[1] else 'not inverting'}" if found else "no length fits"
        parts = f"{flops} flops" + (f" and {engines} engines" if engines else "")
        status = "pass" if match and not structure[index] else "FAIL"
        note = f"; netlist against the record: {structure[index]}" if structure[index] else ""
        print(f"chain {index} {record[index]['clock']}: {parts}, expected {length} {'inverting' if parity else 'not inverting'}, "
              f"seen {shown}, {checked} cycles compared{note}: {status}")
        results[index] = {"clock": record[index]["clock"], "length": length, "inverting": bool(parity),
                          "seen": [found[0] + 1, found[1]] if found else None, "compared": checked, "structure": structure[index],
                          "pass": status == "pass"}
        failed += status != "pass"
    with open(os.path.join(out, "result.json"), "w") as output:
        json.dump({"level": options.level, "chains": results, "blocks": options.blocks if block_lengths else None}, output, indent=1)
    return failed


if __name__ == "__main__":
    sys.exit(main())
