import argparse
import fnmatch
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

SLANG_OPTIONS = "--single-unit --compat vcs --ignore-timing --no-implicit-memories --unroll-limit 100000"
CELL_MODELS = "formal/cell_models.sv"
FREE_WORD = "formal/free_word.v"
MACROS = ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
REGISTER_CELL = re.compile(r"^\$(\w*dff\w*|\w*dlatch\w*)$")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# RTL COPIES
# The RTL's own concurrent assertions are left out, as in the mutation check, because the reader
# takes no SVA and they are no part of the claim. Line numbers are kept.
PROPERTY = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")


def without_properties(text, path):
    while match := PROPERTY.search(text):
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            if depth == 0:
                break
        tail = re.match(r"\s*;", text[end + 1:])
        if depth != 0 or not tail:
            fail(f"{path}: an assertion at offset {match.start()} does not end")
        end += 1 + tail.end()
        text = text[:match.start()] + re.sub(r"[^\n]", " ", text[match.start():end]) + text[end:]
    if re.search(r"\bproperty\b", text):
        fail(f"{path}: a property is left after the assertions were taken out")
    return text


# MUTANT COPIES
# The mutated module and every module above it up to the unit are copied with the suffix _mutant,
# so that both copies elaborate side by side.
def read_mutant(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(":")
            fields[key.strip()] = value.strip()
    for key in ("file", "find", "replace"):
        if key not in fields:
            fail(f"{path}: no '{key}:' line")
    return fields


def module_name(text, path):
    names = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(names) != 1:
        fail(f"{path}: {len(names)} modules, expected one")
    return names[0]


def instantiation(child):
    return re.compile(rf"^(\s*){child}(\s*(#\s*\(|\w+\s*\())", re.MULTILINE)


def mutant_copies(texts, unit, mutant, out):
    modules = {module_name(text, path): path for path, text in texts.items()
               if re.search(r"^\s*module\s", text, re.MULTILINE)}

    mutated_path = mutant["file"]
    if mutated_path not in texts:
        fail(f"{mutated_path} is not a design file")
    text = texts[mutated_path]
    count = text.count(mutant["find"])
    if count != 1:
        fail(f"{mutated_path}: '{mutant['find']}' found {count} times, expected once")
    texts = dict(texts)
    texts[mutated_path] = text.replace(mutant["find"], mutant["replace"])

    # Path from the mutated module up to the unit
    chain = [module_name(texts[mutated_path], mutated_path)]
    while chain[-1] != unit:
        parents = [name for name, path in modules.items() if instantiation(chain[-1]).search(texts[path])]
        if len(parents) != 1:
            fail(f"{chain[-1]} is instantiated in {len(parents)} modules, expected one on the way to {unit}")
        chain.append(parents[0])

    copies = []
    for index, name in enumerate(chain):
        path = modules[name]
        text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{name}_mutant", texts[path], count=1, flags=re.MULTILINE)
        if index > 0:
            text, found = instantiation(chain[index - 1]).subn(rf"\g<1>{chain[index - 1]}_mutant\g<2>", text)
            if found == 0:
                fail(f"{path}: no instance of {chain[index - 1]}")
        copy = out / "mutant" / f"{name}_mutant.sv"
        copy.parent.mkdir(exist_ok=True)
        copy.write_text(f"// Written by formal/miter.py from {path} with the mutant of {mutant['source']}\n" + text)
        copies.append(copy)
    return copies


# UNIT CONTENTS
# Ports, registers, latches and macro instances of the original unit, flattened as Yosys reads it
def discover(files, unit, out):
    netlist = out / "unit.json"
    boxes = " ".join(f"--blackboxed-module {name}" for name in MACROS)
    script = (f"read_verilog -lib {FREE_WORD}; "
              f"read_slang --top {unit} {SLANG_OPTIONS} {boxes} {' '.join(str(path) for path in files)} {CELL_MODELS}; "
              f"proc; flatten; write_json {netlist}")
    log = out / "unit.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the unit {unit} did not elaborate, see {log}")
    return json.loads(netlist.read_text())["modules"][unit]


def macro_pins(module):
    pins = []
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in MACROS:
            pins += [(f"{name}.{pin}", direction) for pin, direction in sorted(cell["port_directions"].items())]
    return pins


# MITER
def port_list(module):
    ports = []
    for name, port in module["ports"].items():
        ports.append((name, port["direction"], len(port["bits"])))
    return ports


def reference(path):
    return ".".join(part if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])*(\[\d+(:\d+)?\])?", part) else f"\\{part} "
                    for part in re.split(r"\.(?![^\[]*\])", path))


def write_miter(proof, module, macros, out):
    unit = proof["unit"]
    ports = port_list(module)
    constants = proof.get("constants", {})
    clocks = {clock["name"]: clock for clock in proof.get("clock", [])}
    resets = {reset["name"]: reset for reset in proof.get("reset", [])}
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    for name in list(clocks) + list(resets) + list(constants):
        if name not in dict(inputs):
            fail(f"{name} is not an input of {unit}")

    def width_of(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    def clock_of(name):
        for clock in clocks.values():
            if any(fnmatch.fnmatch(name, pattern) for pattern in clock.get("inputs", [])):
                return clock["name"]
        return None

    free = [(name, width) for name, width in inputs if name not in constants]
    lines = ["// Written by formal/miter.py: the original unit and its mutant side by side, with every",
             "// input shared, every output compared, and the proof's invariants. The registers are",
             "// compared in the netlist, see formal/miter.py.",
             "module proof_miter ("]
    lines += [f"  input logic {width_of(width)}{name}," for name, width in free[:-1]]
    lines += [f"  input logic {width_of(free[-1][1])}{free[-1][0]}", ");", ""]

    # Start
    # Registers are assumed equal until the first clock edge, and compared from then on
    lines.append("  // START")
    for name in clocks:
        lines += [f"  logic started_{name} = 1'b0;", f"  always_ff @(posedge {name}) started_{name} <= 1'b1;"]
    lines += [f"  wire started = {' || '.join(f'started_{name}' for name in clocks)};", ""]

    # Input timing
    # A clocked input is registered on its clock, so it changes just after the edge and holds to
    # the next one. A reset is low until the first edge; one with a release clock then rises only
    # at an edge of that clock, as a reset synchronizer releases it.
    lines.append("  // INPUT TIMING")
    driven = {}
    for name, width in free:
        if name in clocks:
            driven[name] = name
        elif name in resets:
            release = resets[name].get("release")
            if release:
                lines += [f"  logic {name}_released = 1'b0;",
                          f"  always_ff @(posedge {release} or negedge {name}) begin",
                          f"    if (!{name}) {name}_released <= 1'b0;",
                          f"    else {name}_released <= 1'b1;", "  end",
                          f"  always_comb assert (started || !{name}_released);"]
                driven[name] = f"{name}_released"
            else:
                driven[name] = f"({name} && started)"
        elif clock_of(name):
            lines += [f"  logic {width_of(width)}{name}_sampled;",
                      f"  always_ff @(posedge {clock_of(name)}) {name}_sampled <= {name};"]
            driven[name] = f"{name}_sampled"
        else:
            driven[name] = name
    lines.append("")

    # Copies
    for copy, suffix in (("original", ""), ("mutant", "_mutant")):
        for name, width in outputs:
            lines.append(f"  logic {width_of(width)}{copy}_{name};")
        lines.append(f"  {unit}{suffix} {copy} (")
        connections = []
        for name, direction, width in ports:
            if direction == "output":
                connections.append(f"    .{name} ({copy}_{name})")
            elif name in constants:
                connections.append(f"    .{name} ({width}'d{constants[name]})")
            else:
                connections.append(f"    .{name} ({driven[name]})")
        lines += [",\n".join(connections), "  );", ""]

    # Shared memory contents
    if macros:
        lines.append("  // MACROS")
    for pin, direction in macros:
        path = reference(pin)
        if direction == "output":
            lines.append(f"  always_comb assume (original.{path} == mutant.{path});")
        else:
            lines.append(f"  always_comb assert (original.{path} == mutant.{path});")
    lines.append("")

    lines.append("  // OUTPUTS")
    for name, _ in outputs:
        lines.append(f"  always_comb assert (original_{name} == mutant_{name});")
    lines.append("")

    lines += ["  // INVARIANTS", '  `include "invariants.sv"', "", "endmodule"]
    (out / "miter.sv").write_text("\n".join(lines) + "\n")


def elaborate(originals, copies, invariants, out):
    include = out / "include"
    include.mkdir(exist_ok=True)
    (include / "invariants.sv").write_text(Path(invariants).read_text())
    sources = [CELL_MODELS] + [str(path) for path in originals + copies] + [str(out / "miter.sv")]
    script = (f"read_verilog -formal {FREE_WORD}; "
              f"read_slang --top proof_miter {SLANG_OPTIONS} -I{include} {' '.join(sources)}; "
              f"write_json {out / 'miter.json'}")
    log = out / "miter.log"
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"the miter did not elaborate, see {log}")
    return json.loads((out / "miter.json").read_text())


# REGISTER CORRESPONDENCE
# Each register of the mutant copy is compared with its twin in the original copy in every step,
# and is assumed equal to it before the first clock edge. Everything that reads the mutant's
# register reads the original's instead, so logic that does not depend on the registers left to
# the invariants is shared by both copies. This reduction is sound: as long as no comparison
# fails, each mutant register holds exactly its twin's value, so reading the twin changes nothing.
def parameter(value):
    return format(value, "032b")


def reduce_registers(netlist, differs, out):
    module = netlist["modules"]["proof_miter"]
    nets = module["netnames"]
    names = {}
    for name, net in nets.items():
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names.setdefault(bit, []).append((name, position))
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
    started = nets["started"]["bits"]
    twin = {}
    pairs = []
    faithful = 0
    for cell_name, cell in list(module["cells"].items()):
        if not REGISTER_CELL.match(cell["type"]):
            continue
        bits = cell["connections"]["Q"]
        aliases = [name for bit in bits for name, _ in names.get(bit, []) if name.startswith("mutant.")]
        if not aliases:
            continue
        if any(name.removeprefix("mutant.") in differs for name in aliases):
            continue
        partners = []
        for bit in bits:
            partner = None
            for name, position in names.get(bit, []):
                other = nets.get("original." + name.removeprefix("mutant."))
                if name.startswith("mutant.") and other and len(other["bits"]) == len(nets[name]["bits"]):
                    partner = other["bits"][position]
                    break
            partners.append(partner)
        if None in partners:
            faithful += 1
            continue
        fresh = list(range(next_bit, next_bit + len(bits)))
        next_bit += len(bits)
        twin.update(zip(bits, partners))
        cell["connections"]["Q"] = fresh
        pairs.append((cell_name, fresh, partners))

    # Every reader of a mutant register now reads its twin
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if pin != "Q" or not REGISTER_CELL.match(cell["type"]):
                cell["connections"][pin] = [twin.get(bit, bit) for bit in bits]
    for net in nets.values():
        net["bits"] = [twin.get(bit, bit) for bit in net["bits"]]

    for index, (cell_name, fresh, partners) in enumerate(pairs):
        width = len(fresh)
        equal = next_bit
        either = next_bit + 1
        next_bit += 2
        source = {"src": f"register {cell_name}"}
        module["cells"][f"$register_equal_{index}"] = {
            "hide_name": 1, "type": "$eq", "attributes": source,
            "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(width), "B_SIGNED": parameter(0),
                           "B_WIDTH": parameter(width), "Y_WIDTH": parameter(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": fresh, "B": partners, "Y": [equal]}}
        module["cells"][f"$register_start_{index}"] = {
            "hide_name": 1, "type": "$or", "attributes": source,
            "parameters": {"A_SIGNED": parameter(0), "A_WIDTH": parameter(1), "B_SIGNED": parameter(0),
                           "B_WIDTH": parameter(1), "Y_WIDTH": parameter(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [equal], "B": started, "Y": [either]}}
        module["cells"][f"$register_assert_{index}"] = {
            "hide_name": 1, "type": "$assert", "attributes": source, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [equal], "EN": ["1"]}}
        module["cells"][f"$register_assume_{index}"] = {
            "hide_name": 1, "type": "$assume", "attributes": source, "parameters": {},
            "port_directions": {"A": "input", "EN": "input"},
            "connections": {"A": [either], "EN": ["1"]}}
        nets[f"mutant_register_{index}"] = {"hide_name": 0, "bits": fresh,
                                            "attributes": {"src": f"register {cell_name}"}}
    (out / "reduced.json").write_text(json.dumps(netlist))
    return len(pairs), faithful


def write_sby(proof, out):
    text = f"""[options]
mode prove
multiclock on
depth {proof.get('depth', 4)}
timeout {proof.get('timeout', 1200)}

[engines]
{proof.get('engine', 'smtbmc yices')}

[script]
read_json reduced.json
prep -top proof_miter
opt_merge -share_all
opt_clean

[files]
{(out / 'reduced.json').resolve()}
"""
    (out / "proof.sby").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof")
    parser.add_argument("--mutant")
    parser.add_argument("--invariants")
    parser.add_argument("--depth", type=int)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    proof = tomllib.loads(Path(args.proof).read_text())
    design = json.loads(Path("design.json").read_text())
    out = Path(args.out)
    (out / "original").mkdir(parents=True, exist_ok=True)

    mutant_path = args.mutant or proof["mutant"]
    mutant = read_mutant(mutant_path)
    mutant["source"] = mutant_path
    invariants = args.invariants or proof["invariants"]
    if args.depth:
        proof["depth"] = args.depth

    # RTL as read, by name from design.json
    texts = {path: without_properties(Path(path).read_text(), path) for path in design["files"]}
    originals = []
    for path, text in texts.items():
        copy = out / "original" / Path(path).name
        copy.write_text(text)
        originals.append(copy)

    copies = mutant_copies(texts, proof["unit"], mutant, out)
    module = discover(originals, proof["unit"], out)
    differs = set(proof.get("differs", []))
    missing = differs - set(module["netnames"])
    if missing:
        fail(f"{', '.join(sorted(missing))} not found in {proof['unit']}")
    macros = macro_pins(module)
    write_miter(proof, module, macros, out)
    netlist = elaborate(originals, copies, invariants, out)
    pairs, faithful = reduce_registers(netlist, differs, out)
    write_sby(proof, out)
    print(f"{proof['unit']}: {pairs} mutant registers compared with their twins, {faithful} kept apart, "
          f"{sum(direction == 'output' for _, direction in macros)} macro outputs shared, "
          f"{len(differs)} registers left to the invariants")


if __name__ == "__main__":
    main()
