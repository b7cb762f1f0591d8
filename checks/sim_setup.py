#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDFH")
OUTPUT_PINS = ("QN", "Q", "GCLK")
SRAMS = {"fakeram7_64x256": (64, 256), "fakeram_256x128": (256, 128)}   # words, bits
TOKENS = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|;", re.S)
ESCAPED = re.compile(r"\\\S*")
NOISE = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
INSTANCE = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
               "localparam", "defparam"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.ports = []
        self.instances = []          # cell, name, start, end of the statement


# NETLIST READING
def read_netlist(path, modules):
    text = Path(path).read_text()
    current = None
    start = 0
    for token in TOKENS.finditer(text):
        if token.group(0) != ";":
            continue
        statement = text[start:token.start()]
        statement_start = start
        start = token.end()
        clean = NOISE.sub(" ", statement)
        words = clean.split()
        while words and words[0] == "endmodule":
            current = None
            words = words[1:]
            clean = clean.replace("endmodule", " ", 1)
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            name = plain(words[1].split("(")[0])
            current = Module(name, path, text)
            modules[name] = current
        elif current is None or keyword in DECLARATION:
            if current is not None and keyword in ("input", "output", "inout"):
                declared = re.sub(r"\[[^\]]*\]", " ", " ".join(words[1:]))
                for port in declared.replace(",", " ").split():
                    if port not in ("wire", "reg", "logic", "signed"):
                        current.ports.append((keyword, plain(port)))
        else:
            match = INSTANCE.match(clean)
            if match is None:
                fail(f"{path}: statement not understood: {clean.strip()[:120]}")
            current.instances.append((plain(match.group(1)), match.group(3), statement_start, token.start()))
    return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        read_netlist(path, modules)
    return modules


def connections(module, instance):
    statement = NOISE.sub(" ", module.text[instance[2]:instance[3]])
    text = INSTANCE.match(statement).group(4)
    pins = {}
    position = 0
    while True:
        dot = text.find(".", position)
        if dot < 0:
            return pins
        pin = re.compile(r"\.\s*(\w+)\s*\(").match(text, dot)
        depth = 1
        position = pin.end()
        while depth:
            if text[position] == "\\":
                position = ESCAPED.match(text, position).end()
                continue
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        pins[pin.group(1)] = text[pin.end():position - 1].strip()


# HIERARCHY
# Each leaf cell comes back with its name below the level's top, joined by
# '/', and its Verilog reference from the testbench.
def leaves(modules, top, prefix, name_prefix="", stop=()):
    for cell, name, start, end in modules[top].instances:
        path = f"{prefix}.{reference(name)}"
        full_name = f"{name_prefix}{plain(name)}"
        if cell in modules and cell not in stop:
            yield from leaves(modules, cell, path, full_name + "/", stop)
        else:
            yield cell, full_name, path, modules[top], (cell, name, start, end)


def output_pin(modules, leaf):
    cell, full_name, path, module, instance = leaf
    pins = connections(module, instance)
    for pin in OUTPUT_PINS:
        if pin in pins:
            return pin
    fail(f"{full_name} ({cell}) has no output pin among {', '.join(OUTPUT_PINS)}")


def normal(name):
    return name.replace("\\", "").replace("/", ".")


def base_name(name):
    return normal(name).split("$")[0]


# A name without the synthesis suffix ($_DFF_P_ and the like) matches any suffix.
def same_instance(name, wanted):
    if "$" in wanted:
        return normal(name) == normal(wanted)
    return base_name(name) == normal(wanted)


# NETLIST EDITS
# A case file holds one edit a line:
#   tie <instance> <pin> <0|1>        drive the pin from a constant
#   join <instance> <pin> <from pin>  drive the pin from the net on another pin
#   bypass <chain> <position>          skip a flop of a scan chain
def edit_netlists(modules, case_file, chains, out_dir):
    edits = {}
    count = 0
    for line in Path(case_file).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "bypass":
            chain, position = int(words[1]), int(words[2])
            flops = chains.get(chain)
            if flops is None or position + 1 >= len(flops):
                fail(f"case {case_file}: chain {chain} has no flop after position {position}")
            target, source = flops[position + 1], flops[position]
            words = ["join_other", target.full_name, "SI", source.full_name, "SI"]
        found = 0
        for module in modules.values():
            for instance in module.instances:
                if not same_instance(instance[1], words[1]):
                    continue
                pins = connections(module, instance)
                if words[0] == "tie":
                    value = f"1'b{words[3]}"
                elif words[0] == "join":
                    value = pins[words[3]]
                elif words[0] == "join_other":
                    other = find_instance(modules, words[3])
                    value = connections(other[0], other[1])[words[4]]
                else:
                    fail(f"case {case_file}: unknown edit {words[0]}")
                edits.setdefault(module.path, []).append((instance, words[2], value))
                found += 1
        if found != 1:
            fail(f"case {case_file}: '{line}' matches {found} instances")
        count += 1
    renamed = {}
    for number, (path, changes) in enumerate(edits.items()):
        text = Path(path).read_text()
        for instance, pin, value in sorted(changes, key=lambda change: -change[0][2]):
            statement = text[instance[2]:instance[3]]
            statement, replaced = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()])*\)", lambda match: f".{pin}({value} )",
                                          statement, count=1)
            if replaced != 1:
                fail(f"case {case_file}: pin {pin} of {plain(instance[1])} not found")
            text = text[:instance[2]] + statement + text[instance[3]:]
        copy = Path(out_dir) / f"edited_{number}_{Path(path).name}"
        copy.write_text(text)
        renamed[path] = str(copy)
        print(f"edited {path} into {copy}")
    return renamed, count


def find_instance(modules, name):
    for module in modules.values():
        for instance in module.instances:
            if normal(instance[1]) == normal(name):
                return module, instance
    fail(f"no instance {name}")


# SCAN CHAINS
class Flop:
    def __init__(self, chain, position, full_name):
        self.chain = chain
        self.position = position
        self.full_name = full_name


def read_chains(path, offset):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        fail(f"{path}: header is not 'chain clock position instance'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number}: line not understood: {line}")
        chain = int(fields[0]) + offset
        flops = chains.setdefault(chain, [])
        if int(fields[2]) != len(flops):
            fail(f"{path}:{number}: position {fields[2]} out of order in chain {fields[0]}")
        flops.append(Flop(chain, int(fields[2]), fields[3].replace("\\", "")))
    return chains


# Reads both levels, applies the case file to copies and names the netlists
# to compile in sources.f.
def load_netlists(arguments, chains):
    netlists = [arguments.top, arguments.partition]
    modules = read_netlists(netlists)
    renamed, edits = {}, 0
    if arguments.case:
        renamed, edits = edit_netlists(modules, arguments.case, chains, arguments.out)
        netlists = [renamed.get(path, path) for path in netlists]
        modules = read_netlists(netlists)
    with open(Path(arguments.out) / "sources.f", "w") as sources:
        sources.write("\n".join(netlists) + "\n")
    if "ore" not in modules or "ore_lanes" not in modules:
        fail("the netlists must define both ore and ore_lanes")
    return modules, edits


# POWER SIMULATION
def power(arguments):
    modules, edits = load_netlists(arguments, {})

    partition = list(leaves(modules, "ore_lanes", "dut.u_lanes"))
    always_on = list(leaves(modules, "ore", "dut", stop=("ore_lanes",)))
    lost = [leaf for leaf in partition if SEQUENTIAL.match(leaf[0])]
    srams = [leaf for leaf in partition if leaf[0] in SRAMS]
    kept = [leaf for leaf in always_on if SEQUENTIAL.match(leaf[0])]
    kept_srams = [leaf for leaf in always_on if leaf[0] in SRAMS]
    outputs = [port for direction, port in modules["ore_lanes"].ports if direction == "output"]
    clamp_flop = [leaf for leaf in kept if base_name(leaf[1]) == "clamp_enable_q"]
    if not lost or not kept or not outputs or len(clamp_flop) != 1:
        fail(f"netlists not as expected: {len(lost)} partition registers, {len(kept)} always-on registers, "
             f"{len(outputs)} partition outputs, {len(clamp_flop)} clamp enable flops")

    probes = []
    for leaf in kept:
        probes.append((f"{leaf[2]}.{output_pin(modules, leaf)}", 1, leaf[1]))
    for leaf in kept_srams:
        probes.append((f"{leaf[2]}.rd_out", SRAMS[leaf[0]][1], leaf[1] + " read data"))
    width = sum(bits for _, bits, _ in probes)

    # Flops with an asynchronous reset are left out of the state check, since
    # sw_rst_n holds them while the rail comes back.
    flops = [leaf for leaf in lost if not leaf[0].startswith(("ICG", "DFFASR"))]

    with open(Path(arguments.out) / "power_probes.svh", "w") as include:
        include.write(f"localparam int ALWAYS_ON_BITS = {width};\n")
        include.write(f"wire clamp_enable_qn = {clamp_flop[0][2]}.{output_pin(modules, clamp_flop[0])};\n\n")
        include.write(f"localparam int PARTITION_FLOPS = {len(flops)};\n")
        include.write("wire [PARTITION_FLOPS-1:0] partition_flop_state = {\n  ")
        include.write(",\n  ".join(f"{leaf[2]}.{output_pin(modules, leaf)}" for leaf in flops))
        include.write("\n};\n\n")
        include.write("wire [ALWAYS_ON_BITS-1:0] always_on_state = {\n  ")
        include.write(",\n  ".join(path for path, _, _ in probes))
        include.write("\n};\n\n")

        include.write("task automatic list_unknown(input logic [ALWAYS_ON_BITS-1:0] mask);\n")
        include.write("  int shown;\n  shown = 0;\n")
        bit = width
        for path, bits, name in probes:
            bit -= bits
            include.write(f"  if ((^({path} & mask[{bit + bits - 1}:{bit}])) === 1'bx && shown++ < 20)\n")
            include.write(f"    $display(\"ERROR always-on register unknown: {name}\");\n")
        include.write("endtask\n\n")

        include.write("task automatic power_off_partition;\n")
        for port in outputs:
            include.write(f"  force dut.u_lanes.{port} = 'x;\n")
        for leaf in lost:
            include.write(f"  force {leaf[2]}.{output_pin(modules, leaf)} = 1'bx;\n")
            include.write(f"  {leaf[2]}.notifier = {leaf[2]}.notifier !== 1'b1;\n")
        for leaf in srams:
            include.write(f"  for (int word = 0; word < {SRAMS[leaf[0]][0]}; word++)\n")
            include.write(f"    {leaf[2]}.mem[word] = 'x;\n")
            include.write(f"  force {leaf[2]}.rd_out = 'x;\n")
        include.write("endtask\n\n")

        include.write("task automatic power_on_partition;\n")
        for port in outputs:
            include.write(f"  release dut.u_lanes.{port};\n")
        for leaf in lost:
            include.write(f"  release {leaf[2]}.{output_pin(modules, leaf)};\n")
        for leaf in srams:
            include.write(f"  release {leaf[2]}.rd_out;\n")
        include.write("endtask\n")

    print(f"FIGURE partition_registers {len(lost)}")
    print(f"FIGURE partition_srams {len(srams)}")
    print(f"FIGURE partition_outputs {len(outputs)}")
    print(f"FIGURE always_on_registers {len(kept)}")
    print(f"FIGURE always_on_sram_outputs {len(kept_srams)}")
    print(f"FIGURE netlist_edits {edits}")


# RESET SIMULATION
def reset(arguments):
    modules, edits = load_netlists(arguments, {})

    groups = {
        "ALWAYS_ON": [leaf for leaf in leaves(modules, "ore", "dut", stop=("ore_lanes",))
                      if SEQUENTIAL.match(leaf[0])],
        "PARTITION": [leaf for leaf in leaves(modules, "ore_lanes", "dut.u_lanes") if SEQUENTIAL.match(leaf[0])],
    }
    with open(Path(arguments.out) / "reset_probes.svh", "w") as include:
        for group, registers in groups.items():
            include.write(f"localparam int {group}_REGISTERS = {len(registers)};\n")
            include.write(f"wire [{group}_REGISTERS-1:0] {group.lower()}_state = {{\n  ")
            include.write(",\n  ".join(f"{leaf[2]}.{output_pin(modules, leaf)}" for leaf in registers))
            include.write("\n};\n\n")
    print(f"FIGURE always_on_registers {len(groups['ALWAYS_ON'])}")
    print(f"FIGURE partition_registers {len(groups['PARTITION'])}")
    print(f"FIGURE netlist_edits {edits}")


# SCAN SHIFT SIMULATION
def scan(arguments):
    chains = read_chains(arguments.top_chains, 0)
    partition_chains = read_chains(arguments.partition_chains, 0)
    top_chain_count = arguments.chains - len(partition_chains)
    if sorted(chains) != list(range(top_chain_count)):
        fail(f"{arguments.top_chains} lists chains {sorted(chains)}, expected 0 to {top_chain_count - 1}")
    if sorted(partition_chains) != list(range(len(partition_chains))):
        fail(f"{arguments.partition_chains} lists chains {sorted(partition_chains)}")
    for chain, flops in partition_chains.items():
        chains[top_chain_count + chain] = flops

    modules, edits = load_netlists(arguments, chains)

    # Every scan flop of each level must sit on exactly one chain of that level.
    levels = {
        "ore": ({normal(leaf[1]): leaf for leaf in leaves(modules, "ore", "dut", stop=("ore_lanes",))},
                range(top_chain_count)),
        "ore_lanes": ({normal(leaf[1]): leaf for leaf in leaves(modules, "ore_lanes", "dut.u_lanes")},
                      range(top_chain_count, arguments.chains)),
    }
    problems = 0
    for level, (cells, level_chains) in levels.items():
        listed = set()
        for chain in level_chains:
            for flop in chains[chain]:
                key = normal(flop.full_name)
                if key not in cells:
                    print(f"ERROR chain {chain} position {flop.position}: {flop.full_name} is not in the {level} netlist")
                    problems += 1
                elif not SCAN_FLOP.match(cells[key][0]):
                    print(f"ERROR chain {chain} position {flop.position}: {flop.full_name} is a {cells[key][0]}")
                    problems += 1
                elif key in listed:
                    print(f"ERROR chain {chain} position {flop.position}: {flop.full_name} is listed twice")
                    problems += 1
                flop.leaf = cells.get(key)
                listed.add(key)
        scan_flops = [key for key, leaf in cells.items() if SCAN_FLOP.match(leaf[0])]
        missing = [key for key in scan_flops if key not in listed]
        for key in missing[:20]:
            print(f"ERROR {level}: scan flop {key} is on no chain")
        problems += len(missing)
        print(f"FIGURE {level}_scan_flops {len(scan_flops)}")
        print(f"FIGURE {level}_scan_flops_on_no_chain {len(missing)}")
    if problems:
        fail(f"{problems} problems between the chain files and the netlists")

    clamp = [flop for chain in chains.values() for flop in chain if base_name(flop.full_name) == "clamp_enable_q"]
    if len(clamp) != 1:
        fail(f"{len(clamp)} clamp enable flops (clamp_enable_q) on the chains")

    with open(Path(arguments.out) / "scan_chains.svh", "w") as include:
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LONGEST = {max(len(flops) for flops in chains.values())};\n")
        include.write(f"localparam int CLAMP_CHAIN = {clamp[0].chain};\n")
        include.write(f"localparam int CLAMP_POSITION = {clamp[0].position};\n")
        include.write(f"wire clamp_enable_qn = {clamp[0].leaf[2]}.QN;\n\n")
        include.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain in sorted(chains):
            include.write(f"    {chain}: return {len(chains[chain])};\n")
        include.write("    default: return 0;\n  endcase\nendfunction\n\n")
        include.write("task automatic check_positions(input int last_edge);\n")
        for chain in sorted(chains):
            for flop in chains[chain]:
                include.write(f"  check_flop({chain}, {flop.position}, last_edge, {flop.leaf[2]}.QN, "
                              f"\"{flop.full_name}\");\n")
        include.write("endtask\n")
    for chain in sorted(chains):
        print(f"FIGURE chain_{chain}_length {len(chains[chain])}")
    print(f"FIGURE clamp_enable_flop chain {clamp[0].chain} position {clamp[0].position} {clamp[0].full_name}")
    print(f"FIGURE netlist_edits {edits}")


# COMMAND LINE
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for command in ("power", "reset", "scan"):
    options = commands.add_parser(command)
    options.add_argument("--top", required=True)
    options.add_argument("--partition", required=True)
    options.add_argument("--out", required=True)
    options.add_argument("--case")
    if command == "scan":
        options.add_argument("--top-chains", required=True)
        options.add_argument("--partition-chains", required=True)
        options.add_argument("--chains", type=int, default=6)
arguments = parser.parse_args()
inputs = [arguments.top, arguments.partition, arguments.case]
if arguments.command == "scan":
    inputs += [arguments.top_chains, arguments.partition_chains]
for path in inputs:
    if path is not None and not Path(path).is_file():
        fail(f"missing input {path}")
Path(arguments.out).mkdir(parents=True, exist_ok=True)
{"power": power, "reset": reset, "scan": scan}[arguments.command](arguments)
