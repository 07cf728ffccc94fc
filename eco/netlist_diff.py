#!/usr/bin/env python3
"""Netlist difference for the functional ECO

Simulates the finished database and the new synthesized netlist on the same
random values of every register output, input port and SRAM output, and
matches nets by their responses. The patch holds the new netlist's gates
whose output has no match, as far as a register, SRAM or output port whose
input changed needs them, and every new register. The match is not a proof:
the sign-off equivalence check proves the patched netlist.
"""

import argparse
import os
import hashlib
import json
import re
import sys
from functools import lru_cache
from collections import defaultdict, deque

import numpy as np

WORDS = int(os.environ.get("ECO_WORDS", "256"))
SUBSTITUTION_DEPTH = int(os.environ.get("ECO_DEPTH", "6"))
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
# The library's fanout limit (max_fanout of the standard cells)
FANOUT_LIMIT = 8
# Scan ports are added by the flow and are not compared
SKIPPED_PORTS = re.compile(r"scan_(in|out)\[\d+\]$")


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def block_end(text, start):
    # Index after the brace that closes the block opened at start
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("netlist_diff: unbalanced braces in the Liberty file")


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end() - 1:block_end(text, match.end() - 1)]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1)]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output" and function:
                pins[pin.group(1)] = function.group(1)
        functions[match.group(1)] = pins
    return functions


@lru_cache(maxsize=None)
def compile_function(expression):
    if expression in ("IQ", "IQN") or "int_" in expression:
        return None
    if expression in ("0", "1"):
        value = np.uint64(0) if expression == "0" else ~np.uint64(0)
        return lambda pins: np.full(WORDS, value, dtype=np.uint64)
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", code)
    return eval(f"lambda pins: {code}")


def read_dump(path):
    ports = {}
    cells = {}
    current = None
    with open(path) as fh:
        for line in fh:
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "port":
                name, io, net = fields
                ports[name] = (io, None if net == "-" else net)
            elif kind == "cell":
                name, master, mtype = fields
                current = {"name": name, "master": master, "type": mtype, "pins": []}
                cells[name] = current
            elif kind == "pin":
                pin, io, net = fields
                current["pins"].append((pin, io, None if net == "-" else net))
            else:
                sys.exit(f"netlist_diff: unparsed line in {path}: {line.strip()}")
    return ports, cells


# Share of the patterns in each kind: uniform, then sparse and dense ones
# (each bit one with probability 1/4, 1/16, 1/256, 3/4, 15/16, 255/256), so
# that a condition such as "all bits of a count are zero" or "two buses are
# equal" occurs often enough to tell nets apart. Uniform patterns alone
# matched a comparison against zero to a net that differs only there.
PATTERN_KINDS = ((8, "uniform", 1), (2, "and", 2), (2, "and", 4), (1, "and", 8),
                 (1, "or", 2), (1, "or", 4), (1, "or", 8))


def random_words(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    total = sum(share for share, _, _ in PATTERN_KINDS)
    parts = []
    for number, (share, kind, count) in enumerate(PATTERN_KINDS):
        size = WORDS * share // total if number < len(PATTERN_KINDS) - 1 else WORDS - sum(len(p) for p in parts)
        words = rng.integers(0, 2**64, size=(count, size), dtype=np.uint64)
        if kind == "and":
            part = np.bitwise_and.reduce(words, axis=0)
        elif kind == "or":
            part = np.bitwise_or.reduce(words, axis=0)
        else:
            part = words[0]
        parts.append(part)
    return np.concatenate(parts)


class Netlist:
    def __init__(self, path, functions):
        self.ports, self.cells = read_dump(path)
        self.functions = functions
        self.index_nets()

    def index_nets(self):
        functions = self.functions
        self.driver = {}
        for cell in self.cells.values():
            cell["function"] = functions.get(cell["master"], {})
            for pin, io, net in cell["pins"]:
                if io == "OUTPUT" and net is not None:
                    self.driver[net] = (cell["name"], pin)
        self.registers = {}
        self.base = {}
        for cell in self.cells.values():
            if self.is_source(cell) and cell["type"] != "BLOCK" and any(p in CLOCK_PINS for p, _, _ in cell["pins"]):
                base = register_base(cell["name"])
                # A register that synthesis left unnamed goes by its output net
                if re.fullmatch(r"_\d+_", base):
                    outputs = [n for p, io, n in cell["pins"] if io == "OUTPUT" and n]
                    if outputs:
                        base = outputs[0]
                self.base[cell["name"]] = base
                self.registers.setdefault(base, []).append(cell["name"])

    def is_source(self, cell):
        if cell["type"] == "BLOCK":
            return True
        outputs = [p for p, io, n in cell["pins"] if io == "OUTPUT"]
        return any(compile_function(cell["function"].get(p, "IQ")) is None for p in outputs)

    def pin_net(self, cell, pin):
        for name, _, net in self.cells[cell]["pins"]:
            if name == pin:
                return net
        return None

    def simulate(self, keys=None):
        keys = keys or {}
        values = {}
        for name, (io, net) in self.ports.items():
            if io == "INPUT" and net is not None:
                values[net] = random_words(f"port {name}")
        gates = []
        for cell in self.cells.values():
            outputs = [(p, n) for p, io, n in cell["pins"] if io == "OUTPUT" and n is not None]
            if not outputs:
                continue
            if self.is_source(cell):
                key = cell["name"] if cell["type"] == "BLOCK" else self.base.get(cell["name"], cell["name"])
                key = keys.get(key, key)
                for pin, net in outputs:
                    values[net] = random_words(f"source {key} {pin}")
            else:
                gates.append(cell)
        # Evaluate in order of their inputs
        waiting = {}
        consumers = defaultdict(list)
        for cell in gates:
            count = 0
            for pin, io, net in cell["pins"]:
                if io == "INPUT" and net is not None and net not in values and net in self.driver:
                    count += 1
                    consumers[net].append(cell)
            waiting[cell["name"]] = count
        queue = deque(c for c in gates if waiting[c["name"]] == 0)
        done = 0
        zero = np.zeros(WORDS, dtype=np.uint64)
        while queue:
            cell = queue.popleft()
            done += 1
            pins = {p: values.get(n, zero) for p, io, n in cell["pins"] if io == "INPUT"}
            for pin, io, net in cell["pins"]:
                if io == "OUTPUT" and net is not None:
                    values[net] = compile_function(cell["function"][pin])(pins)
                    for consumer in consumers[net]:
                        waiting[consumer["name"]] -= 1
                        if waiting[consumer["name"]] == 0:
                            queue.append(consumer)
        if done != len(gates):
            raise RuntimeError(f"{len(gates) - done} gates are on a loop or have no function")
        self.values = values

    def register_inputs(self, base):
        zero = np.zeros(WORDS, dtype=np.uint64)
        cell = self.cells[self.registers[base][0]]
        return tuple((p, signature(self.values.get(n, zero))) for p, io, n in sorted(cell["pins"])
                     if io == "INPUT" and p in ("D", "RESET_B", "SET_B"))

    def register_groups(self):
        # Registers with equal inputs hold equal values
        groups = defaultdict(list)
        for base in self.registers:
            groups[self.register_inputs(base)].append(base)
        keys = {}
        for members in groups.values():
            for base in members:
                keys[base] = min(members)
        return keys

    def simulate_merged(self, aliases):
        # Share the values of merged registers until the groups settle
        keys = dict(aliases)
        for _ in range(6):
            self.simulate(keys)
            new_keys = self.register_groups()
            for base, target in aliases.items():
                new_keys[base] = new_keys.get(target, target)
            if new_keys == keys:
                return keys
            keys = new_keys
        sys.exit("netlist_diff: register groups did not settle")


def popcount(words):
    return int(np.unpackbits(words.view(np.uint8)).sum())


def signature(words):
    return words.tobytes()


OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")
# Cells the patch may use after optimization: combinational cells of the
# library less the flow's don't-use list and cells that are no logic
EXCLUDED_CELLS = re.compile(r"sg13g2_(buf_1|tiehi|tielo|antennanp|sighold|lgcp.*|slgcp.*|dly.*|.*lpflow.*)$")


def optimize_gates(gates, used_outside, liberty, functions, work):
    """Map the patch's new gates again with ABC, as one small netlist whose
    inputs are the database nets and new registers it reads and whose outputs
    are the nets that pins outside it use. The copied cones of the new netlist
    carry logic that their cut points (substituted nets, constants) make
    redundant; ABC removes it. Returns the new gates and, for each output
    that became a plain net or constant, its reference."""
    outputs = {}
    for gate in gates:
        for pin, ref in gate["pins"].items():
            if "new" in ref and pin in OUTPUT_PINS:
                outputs[ref["new"]] = (gate, pin)
    inputs = {}
    def wire(ref):
        if "const" in ref:
            return "1'b1" if ref["const"] else "1'b0"
        key = json.dumps(ref, sort_keys=True)
        if "new" in ref and ref["new"] in outputs:
            return f"w{list(outputs).index(ref['new'])}"
        if key not in inputs:
            inputs[key] = (f"i{len(inputs)}", ref)
        return inputs[key][0]
    lines = []
    for gate in gates:
        function = functions[gate["master"]]
        for pin, ref in gate["pins"].items():
            if pin not in OUTPUT_PINS:
                continue
            expression = function[pin].replace("!", "~").replace("*", "&").replace("+", "|")
            pins = {p: wire(r) for p, r in gate["pins"].items() if p not in OUTPUT_PINS}
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: pins[m.group(1)], expression)
            lines.append(f"  assign {wire(ref)} = {expression};")
    kept = [net for net in outputs if net in used_outside]
    ports = [name for name, _ in inputs.values()] + [f"o{k}" for k in range(len(kept))]
    text = [f"module eco_patch({', '.join(ports)});"]
    text += [f"  input {name};" for name, _ in inputs.values()]
    text += [f"  output o{k};" for k in range(len(kept))]
    text += [f"  wire w{k};" for k in range(len(outputs))]
    text += lines
    text += [f"  assign o{k} = w{list(outputs).index(net)};" for k, net in enumerate(kept)]
    text.append("endmodule")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, "eco_patch.v"), "w") as fh:
        fh.write("\n".join(text) + "\n")
    dont_use = " ".join(f"-dont_use {c}" for c in functions if EXCLUDED_CELLS.match(c))
    # Yosys's own ABC script: on revision B's first trials it took the copied
    # cones from 133 gates to 114 (area scripts with choices gave 113 to 126)
    script = (f"read_verilog {work}/eco_patch.v; synth -top eco_patch -flatten; "
              f"abc -liberty {liberty} {dont_use}; "
              f"opt_clean -purge; read_liberty -lib {liberty}; "
              f"write_json {work}/eco_patch_mapped.json; stat")
    import subprocess
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"netlist_diff: yosys failed on the patch: {result.stderr[-2000:]}")
    mapped = json.load(open(os.path.join(work, "eco_patch_mapped.json")))["modules"]["eco_patch"]
    bit_ref = {}
    for name, port in mapped["ports"].items():
        if port["direction"] == "input":
            ref = next(r for n, r in inputs.values() if n == name)
            bit_ref[port["bits"][0]] = ref
    new_gates = []
    cell_outputs = {}
    for number, (name, cell) in enumerate(sorted(mapped["cells"].items())):
        for pin, direction in cell["port_directions"].items():
            if direction == "output":
                cell_outputs[cell["connections"][pin][0]] = f"eco_opt_{number}_{pin}"
    output_bits = []
    for name, port in mapped["ports"].items():
        if port["direction"] == "output":
            output_bits.append((port["bits"][0], kept[int(name[1:])]))
    # An output bit that a cell drives keeps its old net's name
    named = set()
    for bit, net in output_bits:
        if bit in cell_outputs and bit not in named:
            cell_outputs[bit] = net
            named.add(bit)

    def ref_of(bit):
        if bit in ("0", "1"):
            return {"const": int(bit)}
        if bit in bit_ref:
            return bit_ref[bit]
        if bit in cell_outputs:
            return {"new": cell_outputs[bit]}
        sys.exit(f"netlist_diff: bit {bit} of the optimized patch has no driver")
    for number, (name, cell) in enumerate(sorted(mapped["cells"].items())):
        if not cell["type"].startswith("sg13g2_"):
            sys.exit(f"netlist_diff: the optimized patch has an unmapped cell {cell['type']}")
        new_gates.append({"name": f"eco_opt_{number}", "master": cell["type"],
                          "pins": {pin: ref_of(bits[0]) for pin, bits in cell["connections"].items()}})
    # Outputs that are no cell's: a plain input, constant or another output
    aliases = {}
    for bit, net in output_bits:
        if bit not in cell_outputs or cell_outputs[bit] != net:
            aliases[net] = ref_of(bit)
    return new_gates, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("final", help="dump of the finished database")
    parser.add_argument("new", help="dump of the new synthesized netlist")
    parser.add_argument("liberty", help="Liberty file with the cell functions")
    parser.add_argument("patch", help="patch to write (JSON)")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    a = Netlist(args.final, functions)
    b = Netlist(args.new, functions)
    print(f"netlist_diff: {len(a.cells)} cells in the database, {len(b.cells)} in the new netlist")
    # A register that the new netlist merged away keeps its own values; the
    # logic it feeds is then mended like any other change
    aliases = {}
    keys = a.simulate_merged(aliases)
    merged = sum(1 for base, key in keys.items() if base != key)
    print(f"netlist_diff: {merged} registers of the database equal another one")
    # Match the new netlist's registers by name, else by their inputs
    by_inputs = {}
    for base in a.registers:
        by_inputs.setdefault(a.register_inputs(base), keys.get(base, base))
    b_keys = {base: keys[base] for base in b.registers if base in keys}
    for _ in range(6):
        b.simulate(b_keys)
        new_keys = dict(b_keys)
        for base in b.registers:
            if base not in a.registers:
                found = by_inputs.get(b.register_inputs(base))
                if found is not None:
                    new_keys[base] = found
        if new_keys == b_keys:
            break
        b_keys = new_keys
    else:
        sys.exit("netlist_diff: register matches did not settle")
    # A register that holds its value feeds its own input: try each
    # database register that the new netlist lacks in its place
    zero = np.zeros(WORDS, dtype=np.uint64)

    def cone_value(netlist, net, overrides, memo):
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        driver = netlist.driver.get(net)
        if driver is None or netlist.is_source(netlist.cells[driver[0]]):
            value = netlist.values.get(net, zero)
        else:
            cell = netlist.cells[driver[0]]
            pins = {p: cone_value(netlist, n, overrides, memo) if n is not None else zero
                    for p, io, n in cell["pins"] if io == "INPUT"}
            value = compile_function(cell["function"][driver[1]])(pins)
        memo[net] = value
        return value

    sys.setrecursionlimit(100000)
    gone = [base for base in a.registers if base not in b.registers and base not in b_keys.values()]
    unmatched = [base for base in b.registers if base not in a.registers and base not in b_keys]
    for base in unmatched:
        cell = b.cells[b.registers[base][0]]
        outputs = {p: n for p, io, n in cell["pins"] if io == "OUTPUT" and n is not None}
        inputs = {p: n for p, io, n in cell["pins"] if io == "INPUT" and p in ("D", "RESET_B", "SET_B") and n is not None}
        for candidate in gone:
            a_cell = a.cells[a.registers[candidate][0]]
            overrides = {n: a.values[a.pin_net(a_cell["name"], p)] for p, n in outputs.items() if a.pin_net(a_cell["name"], p)}
            memo = {}
            values = tuple((p, signature(cone_value(b, n, overrides, memo))) for p, n in sorted(inputs.items()))
            if values == a.register_inputs(candidate):
                b_keys[base] = keys.get(candidate, candidate)
                gone.remove(candidate)
                break
    b.simulate(b_keys)
    renamed = {base: key for base, key in b_keys.items() if base not in a.registers}
    print(f"netlist_diff: {len(renamed)} registers of the new netlist match a database register of another name")
    print(f"netlist_diff: simulated {len(a.values)} and {len(b.values)} nets on {WORDS * 64} patterns")

    # Index the database's nets by response, skipping nearly constant ones
    index = {}
    for net, words in a.values.items():
        ones = popcount(words)
        if ones < 16 or ones > WORDS * 64 - 16:
            continue
        index.setdefault(signature(words), net)
    # Constant nets of the database, from its tie cells
    constants = {}
    for cell in a.cells.values():
        if cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            for pin, io, net in cell["pins"]:
                if io == "OUTPUT" and net is not None:
                    constants.setdefault(cell["master"], net)

    def match(net):
        words = b.values[net]
        if not words.any():
            return ("const", 0)
        if (~words).any() == False:
            return ("const", 1)
        found = index.get(signature(words))
        return ("net", found) if found else None

    # Sinks whose input changed
    changed = []
    new_registers = []
    for base, names in b.registers.items():
        for name in names:
            cell = b.cells[name]
            if base not in a.registers and base not in renamed:
                new_registers.append(name)
                continue
            a_cell = a.registers[base][0] if base in a.registers else a.registers[renamed[base]][0]
            for pin, io, net in cell["pins"]:
                if io != "INPUT" or pin in CLOCK_PINS or net is None:
                    continue
                a_net = a.pin_net(a_cell, pin)
                if a_net is None or signature(a.values.get(a_net, np.zeros(WORDS, dtype=np.uint64))) != signature(b.values[net]):
                    changed.append((a_cell, pin, net))
    for cell in b.cells.values():
        if cell["type"] != "BLOCK":
            continue
        for pin, io, net in cell["pins"]:
            if io == "INPUT" and pin not in CLOCK_PINS and net is not None:
                a_net = a.pin_net(cell["name"], pin)
                if signature(a.values[a_net]) != signature(b.values[net]):
                    changed.append((cell["name"], pin, net))
    # A register merged into another bit takes that bit's inputs
    for base, target in aliases.items():
        b_cell = b.cells[b.registers[target][0]]
        a_cell = a.registers[base][0]
        for pin, io, net in b_cell["pins"]:
            if io == "INPUT" and pin not in CLOCK_PINS and net is not None:
                a_net = a.pin_net(a_cell, pin)
                if signature(a.values[a_net]) != signature(b.values[net]):
                    changed.append((a_cell, pin, net))
    port_changes = []
    for name, (io, net) in b.ports.items():
        if io == "OUTPUT" and net is not None and not SKIPPED_PORTS.match(name):
            a_net = a.ports[name][1]
            if signature(a.values[a_net]) != signature(b.values[net]):
                port_changes.append((name, net))
    kept = set(b.registers) | set(renamed.values()) | {keys.get(v, v) for v in renamed.values()}
    removed = sorted(base for base in a.registers if base not in kept and keys.get(base, base) not in kept)

    # Take every gate that a changed sink needs and the database lacks
    register_q = {}
    for name in new_registers:
        for pin, io, net in b.cells[name]["pins"]:
            if io == "OUTPUT" and net is not None:
                register_q[net] = name
    gates = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        if net in register_q:
            result = {"new": net}
        else:
            found = match(net)
            complement = None if found is not None else index.get(signature(~b.values[net]))
            if found is not None and found[0] == "const":
                result = {"const": found[1]}
            elif found is not None:
                result = {"net": found[1]}
            elif complement is not None:
                # An inverter on a database net
                name = f"eco_not_{len(gates)}"
                gates[name] = {"name": name, "master": "sg13g2_inv_1",
                               "pins": {"A": {"net": complement}, "Y": {"new": net}}}
                result = {"new": net}
            else:
                result = {"new": net}
                driver = b.driver.get(net)
                if driver is None:
                    sys.exit(f"netlist_diff: {net} has no driver and no match")
                cell = b.cells[driver[0]]
                inputs = [n for p, io, n in cell["pins"] if io == "INPUT" and n is not None]
                if cell["function"].get(driver[1]) == "A" and len(inputs) == 1:
                    # Look through a buffer of the new netlist
                    result = reference(inputs[0])
                    references[net] = result
                    return result
                if cell["name"] not in gates:
                    gates[cell["name"]] = None
                    gates[cell["name"]] = {
                        "name": cell["name"], "master": cell["master"],
                        "pins": {p: reference(n) for p, io, n in cell["pins"] if n is not None and io == "INPUT"}
                        | {p: {"new": n} for p, io, n in cell["pins"] if n is not None and io == "OUTPUT"},
                    }
        references[net] = result
        return result

    sys.setrecursionlimit(100000)
    zero = np.zeros(WORDS, dtype=np.uint64)

    def cone_cost(net, seen):
        # Gates that a reference to a net of the new netlist would add
        if net in seen or net in references or net in register_q or match(net) is not None:
            return 0
        if index.get(signature(~b.values[net])) is not None:
            seen.add(net)
            return 1
        seen.add(net)
        driver = b.driver.get(net)
        if driver is None:
            return 10**6
        cell = b.cells[driver[0]]
        inputs = [n for p, io, n in cell["pins"] if io == "INPUT" and n is not None]
        own = 0 if (cell["function"].get(driver[1]) == "A" and len(inputs) == 1) or cell["name"] in gates else 1
        return own + sum(cone_cost(n, seen) for n in inputs)

    # Candidate nets for a rewired pin: the database's, then the new netlist's
    a_names = list(a.values)
    a_matrix = np.stack([a.values[n] for n in a_names])
    b_names = [n for n in b.values if match(n) is None and n in b.driver]
    b_matrix = np.stack([b.values[n] for n in b_names]) if b_names else np.zeros((0, WORDS), dtype=np.uint64)

    def fanout_nets(net, limit=50000):
        # Nets that a net reaches through gates, up to registers
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            for cell_name, pin in a_loads.get(current, []):
                cell = a.cells[cell_name]
                if a.is_source(cell):
                    continue
                for p, io, n in cell["pins"]:
                    if io == "OUTPUT" and n and n not in seen:
                        seen.add(n)
                        queue.append(n)
                        if len(seen) > limit:
                            return None
        return seen

    a_loads = defaultdict(list)
    for cell in a.cells.values():
        for pin, io, net in cell["pins"]:
            if io == "INPUT" and net is not None:
                a_loads[net].append((cell["name"], pin))

    def real_driver(net):
        # The gate behind a chain of buffers
        while True:
            driver = a.driver.get(net)
            if driver is None:
                return None
            cell = a.cells[driver[0]]
            if a.is_source(cell):
                return None
            inputs = [n for p, io, n in cell["pins"] if io == "INPUT" and n is not None]
            if cell["function"].get(driver[1]) == "A" and len(inputs) == 1:
                net = inputs[0]
                continue
            return cell, driver[1], net

    def private_loads(net):
        # Loads of a net, counted through buffers
        count = 0
        for cell_name, pin in a_loads.get(net, []):
            cell = a.cells[cell_name]
            outputs = [n for p, io, n in cell["pins"] if io == "OUTPUT" and n is not None]
            if not a.is_source(cell) and cell["function"] and all(f == "A" for f in cell["function"].values()) and outputs:
                count += sum(private_loads(n) for n in outputs)
            else:
                count += 1
        return count

    def chain_nets(net):
        # A net and the buffered nets behind it
        nets = {net}
        for cell_name, pin in a_loads.get(net, []):
            cell = a.cells[cell_name]
            if not a.is_source(cell) and cell["function"] and all(f == "A" for f in cell["function"].values()):
                for p, io, n in cell["pins"]:
                    if io == "OUTPUT" and n is not None:
                        nets |= chain_nets(n)
        return nets

    def evaluate(cell, output, overrides, values):
        pins = {p: overrides.get(p, values.get(n, zero)) for p, io, n in cell["pins"] if io == "INPUT"}
        return compile_function(cell["function"][output])(pins)

    def find_net(care, required, forbidden):
        # The cheapest net equal to the required value where it matters
        wanted = required & care
        best = None
        for matrix, names, kind in ((a_matrix, a_names, "a"), (b_matrix, b_names, "b")):
            if len(names) == 0:
                continue
            for inverted in (False, True):
                values = ~matrix if inverted else matrix
                hits = np.nonzero(((values & care) == wanted).all(axis=1))[0]
                for hit in hits[:50]:
                    name = names[hit]
                    if kind == "a":
                        if name in forbidden:
                            continue
                        cost = 1 if inverted else 0
                    else:
                        cost = cone_cost(name, set()) + (1 if inverted else 0)
                    if best is None or cost < best[0]:
                        best = (cost, kind, name, inverted)
                if best is not None and best[0] == 0:
                    return best
        return best

    def rewire(sink_net, target):
        # Try one input pin of the gates behind a changed sink, two levels deep
        found = real_driver(sink_net)
        if found is None:
            return None
        first, first_output, first_net = found
        if private_loads(first_net) != 1:
            return None
        levels = [(first, first_output, None)]
        for pin, io, net in first["pins"]:
            if io == "INPUT" and net is not None:
                inner = real_driver(net)
                if inner is not None and len(a_loads.get(inner[2], [])) == 1:
                    levels.append((inner[0], inner[1], (pin, inner[2])))
        forbidden = fanout_nets(first_net)
        if forbidden is None:
            return None
        best = None
        for cell, output, through in levels:
            for pin, io, net in cell["pins"]:
                if io != "INPUT" or net is None:
                    continue
                outputs = []
                for forced in (zero, ~zero):
                    value = evaluate(cell, output, {pin: forced}, a.values)
                    if through is not None:
                        value = evaluate(first, first_output, {through[0]: value}, a.values)
                    outputs.append(value)
                care = outputs[0] ^ outputs[1]
                # Where the pin does not matter the sink must already agree
                if ((outputs[0] ^ target) & ~care).any():
                    continue
                if popcount(care) < 32:
                    continue
                required = outputs[0] ^ target
                hit = find_net(care, required, forbidden | {n for p, io, n in cell["pins"] if io == "OUTPUT"})
                if hit is not None and (best is None or hit[0] < best[0]):
                    best = (hit[0], cell["name"], pin, hit)
        return best

    # Mend each changed sink by rewiring a private gate pin where a net with
    # the right values exists, else by new logic
    choices = {}
    for number, (inst, pin, net) in enumerate(changed):
        a_net = a.pin_net(inst, pin)
        found = rewire(a_net, b.values[net]) if a_net is not None else None
        if found is not None and found[0] < cone_cost(net, set()):
            choices[number] = found

    # The rewired gates' outputs change, so nothing else may match them
    tainted = set()
    for cost, gate, gate_pin, hit in choices.values():
        for p, io, n in a.cells[gate]["pins"]:
            if io == "OUTPUT" and n is not None:
                tainted |= chain_nets(n)
    for key in [k for k, v in index.items() if v in tainted]:
        del index[key]

    def build(choices):
        rewires = []
        reconnect = []
        inverters = {}
        for key, found in choices.items():
            if isinstance(key, tuple) and found != "mended":
                cost, gate, gate_pin, (hit_cost, kind, name, inverted) = found
                to = {"net": name} if kind == "a" else reference(name)
                if inverted:
                    ref_key = json.dumps(to, sort_keys=True)
                    if ref_key not in inverters:
                        number_inv = len(inverters)
                        inverters[ref_key] = {"name": f"eco_inv_{number_inv}", "master": "sg13g2_inv_1",
                                              "pins": {"A": to, "Y": {"new": f"eco_inv_{number_inv}_y"}}}
                    to = inverters[ref_key]["pins"]["Y"]
                rewires.append({"inst": gate, "pin": gate_pin, "to": to, "sink": "substitution"})
        for number, (inst, pin, net) in enumerate(changed):
            found = choices.get(number)
            if found == "mended":
                continue
            if found is not None and not (found[3][1] == "a" and found[3][2] in tainted):
                cost, gate, gate_pin, (hit_cost, kind, name, inverted) = found
                to = {"net": name} if kind == "a" else reference(name)
                if inverted:
                    key = json.dumps(to, sort_keys=True)
                    if key not in inverters:
                        number_inv = len(inverters)
                        inverters[key] = {"name": f"eco_inv_{number_inv}", "master": "sg13g2_inv_1",
                                          "pins": {"A": to, "Y": {"new": f"eco_inv_{number_inv}_y"}}}
                    to = inverters[key]["pins"]["Y"]
                rewires.append({"inst": gate, "pin": gate_pin, "to": to, "sink": f"{inst}/{pin}"})
            else:
                reconnect.append({"inst": inst, "pin": pin, "to": reference(net)})
        return rewires, reconnect, inverters

    # Substitute a shared net of the database where one new net mends
    # several sinks at once (a changed enable, say)
    def cone_nets(net, depth):
        nets = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = a.driver.get(current)
                if driver is None or a.is_source(a.cells[driver[0]]):
                    continue
                for p, io, n in a.cells[driver[0]]["pins"]:
                    if io == "INPUT" and n is not None and n not in nets:
                        nets.append(n)
                        following.append(n)
            frontier = following
        return nets

    def evaluate_with(net, overrides):
        return cone_value(a, net, overrides, {})

    substitutions = {}
    substitution_values = {}
    mended = set()
    for number, (inst, pin, net) in [item for sweep in range(3) for item in enumerate(changed)]:
        if number in choices or number in mended:
            continue
        a_net = a.pin_net(inst, pin)
        target = b.values[net]
        if signature(evaluate_with(a_net, substitution_values)) == signature(target) and substitution_values:
            mended.add(number)
            continue
        best = None
        debug = os.environ.get("ECO_DEBUG_SINK", "") in inst and os.environ.get("ECO_DEBUG_SINK")
        for x in cone_nets(a_net, SUBSTITUTION_DEPTH):
            if x in substitutions or x in tainted:
                continue
            overrides = dict(substitution_values)
            overrides[x] = zero
            low = evaluate_with(a_net, overrides)
            overrides[x] = ~zero
            high = evaluate_with(a_net, overrides)
            care = low ^ high
            if debug:
                outside = popcount((low ^ target) & ~care)
                print(f"  debug {inst}: {x} care {popcount(care)} wrong outside {outside}")
            if ((low ^ target) & ~care).any() or popcount(care) < 32:
                continue
            forbidden = fanout_nets(x)
            if forbidden is None:
                continue
            hit = find_net(care, low ^ target, forbidden)
            if hit is not None and (best is None or hit[0] < best[1][0]):
                best = (x, hit)
                if hit[0] == 0:
                    break
        if best is not None and best[1][0] < cone_cost(net, set()):
            x, (cost, kind, name, inverted) = best
            value = a.values[name] if kind == "a" else b.values[name]
            substitutions[x] = best[1]
            substitution_values[x] = ~value if inverted else value
            mended.add(number)
    print(f"netlist_diff: {len(substitutions)} shared nets substituted, mending {len(mended)} sinks")
    for x, hit in substitutions.items():
        print(f"  substitute {x} by {hit[1]} net {hit[2]}{' inverted' if hit[3] else ''}, cost {hit[0]}")

    # Rewire the loads of each substituted net that lie in a changed sink's cone
    changed_cones = set()
    for inst, pin, net in changed:
        changed_cones |= set(cone_nets(a.pin_net(inst, pin), SUBSTITUTION_DEPTH + 6))
        changed_cones.add(a.pin_net(inst, pin))
    for x, hit in substitutions.items():
        for cell_name, load_pin in a_loads.get(x, []):
            outputs = [n for p, io, n in a.cells[cell_name]["pins"] if io == "OUTPUT" and n is not None]
            if any(n in changed_cones for n in outputs) or any(
                    a.pin_net(inst, pin) == x and inst == cell_name for inst, pin, net in changed):
                choices[("sub", cell_name, load_pin)] = (hit[0], cell_name, load_pin, hit)
    for number in mended:
        choices.setdefault(number, "mended")

    def net_name(ref):
        if "net" in ref:
            return ref["net"]
        if "const" in ref:
            return constants["sg13g2_tiehi" if ref["const"] else "sg13g2_tielo"]
        return "eco_" + ref["new"]

    def verify(reconnect, flops):
        # Simulate the database with the patch applied, then take it out again
        saved = {name: list(cell["pins"]) for name, cell in a.cells.items()}
        added = []
        for gate in list(gates.values()) + flops:
            cell = {"name": "eco_" + gate["name"], "master": gate["master"], "type": "CORE",
                    "function": b.functions.get(gate["master"], {}),
                    "pins": [(p, "OUTPUT" if ("new" in r and p in ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")) else "INPUT", net_name(r))
                             for p, r in gate["pins"].items()]}
            if gate in flops:
                cell["pins"].append(("CLK", "INPUT", None))
            a.cells[cell["name"]] = cell
            added.append(cell["name"])
        for item in reconnect:
            if "inst" in item:
                cell = a.cells[item["inst"]]
                cell["pins"] = [(p, io, net_name(item["to"]) if p == item["pin"] else n) for p, io, n in cell["pins"]]
        saved_values = a.values
        saved_base = dict(a.base)
        saved_registers = dict(a.registers)
        a.index_nets()
        for flop in flops:
            a.base["eco_" + flop["name"]] = b.base[flop["name"]]
        failures = []
        try:
            a.simulate(keys)
            for base, names in b.registers.items():
                for name in names:
                    if base in saved_registers:
                        target_cell = saved_registers[base][0]
                    elif base in renamed:
                        target_cell = saved_registers[renamed[base]][0]
                    else:
                        target_cell = "eco_" + name
                    for pin, io, net in b.cells[name]["pins"]:
                        if io == "INPUT" and pin not in CLOCK_PINS and net is not None:
                            got = a.values.get(a.pin_net(target_cell, pin), zero)
                            if signature(got) != signature(b.values[net]):
                                failures.append((target_cell, pin, net))
        except RuntimeError as error:
            failures.append((str(error), None, None))
        for name in added:
            del a.cells[name]
        for name, pins in saved.items():
            a.cells[name]["pins"] = pins
        a.index_nets()
        a.values = saved_values
        a.base = saved_base
        a.registers = saved_registers
        return failures

    # Nets behind a rewired gate change, so nothing else may match them
    for key, found in choices.items():
        if found == "mended":
            continue
        for p, io, n in a.cells[found[1]]["pins"]:
            if io == "OUTPUT" and n is not None:
                reached = fanout_nets(n, 20000)
                tainted |= reached if reached is not None else chain_nets(n)
    for key in [k for k, v in index.items() if v in tainted]:
        del index[key]

    def clock_peer(name):
        # A register of the database on the same clock in the new netlist
        clock = b.pin_net(name, "CLK")
        for base, names in b.registers.items():
            for other in names:
                if other == name or b.pin_net(other, "CLK") != clock:
                    continue
                if base in a.registers:
                    return a.registers[base][0]
                if base in renamed:
                    return a.registers[renamed[base]][0]
        sys.exit(f"netlist_diff: no register of the database shares the clock of {name}")

    forced = set()
    for attempt in range(4):
        gates.clear()
        references.clear()
        for number in forced:
            choices.pop(number, None)
        rewires, reconnect, inverters = build(choices)
        for inverter in inverters.values():
            gates[inverter["name"]] = inverter
        reconnect = rewires + reconnect
        reconnect += [{"port": name, "to": reference(net)} for name, net in port_changes]
        flops = []
        for name in new_registers:
            cell = b.cells[name]
            flops.append({"name": name, "master": cell["master"], "clock_peer": clock_peer(name),
                          "pins": {p: (reference(n) if io == "INPUT" else {"new": n})
                                   for p, io, n in cell["pins"] if n is not None and p not in CLOCK_PINS}})
        failures = verify(reconnect, flops)
        print(f"netlist_diff: attempt {attempt + 1}: {len(rewires)} pins rewired, "
              f"{len(reconnect) - len(rewires)} pins driven by new logic, {len(gates)} new gates, "
              f"{len(failures)} register pins differ")
        if not failures:
            break
        before = len(forced)
        for cell_name, pin, net in failures:
            for number, (inst, sink_pin, sink_net) in enumerate(changed):
                if inst == cell_name and sink_pin == pin:
                    forced.add(number)
            if cell_name is not None and pin is not None and all(not (inst == cell_name and sink_pin == pin) for inst, sink_pin, sink_net in changed):
                # An unchanged sink broken by a substitution: drive it anew
                changed.append((cell_name, pin, net))
                forced.add(len(changed) - 1)
        if len(forced) == before:
            break
    # Map the new gates again as one netlist, and keep the result where the
    # simulation still reproduces the new netlist
    if not failures and gates:
        used_outside = set()
        for item in reconnect:
            if "new" in item["to"]:
                used_outside.add(item["to"]["new"])
        for flop in flops:
            for pin, ref in flop["pins"].items():
                if "new" in ref and pin not in OUTPUT_PINS:
                    used_outside.add(ref["new"])
        old_gates = dict(gates)
        old_refs = [(item, "to", item["to"]) for item in reconnect] + [
            (flop["pins"], pin, ref) for flop in flops for pin, ref in flop["pins"].items()]
        new_gates, aliases = optimize_gates(list(gates.values()), used_outside, args.liberty,
                                            functions, os.path.dirname(os.path.abspath(args.patch)))
        gates.clear()
        gates.update({gate["name"]: gate for gate in new_gates})
        for holder, key, ref in old_refs:
            if "new" in ref and ref["new"] in aliases:
                holder[key] = aliases[ref["new"]]
        failures = verify(reconnect, flops)
        print(f"netlist_diff: mapped again, {len(old_gates)} new gates became {len(gates)}; "
              f"{len(failures)} register pins differ")
        if failures:
            gates.clear()
            gates.update(old_gates)
            for holder, key, ref in old_refs:
                holder[key] = ref
            failures = verify(reconnect, flops)
            print("netlist_diff: kept the gates as copied")

    # Keep nets of the database within the fanout limit: a new load on a net
    # that would go over it moves to another net of the same buffer tree (the
    # same value by construction) that has room. What stays over is buffered
    # by the ECO script.
    def balance():
        loads = {net: len(items) for net, items in a_loads.items()}
        for net in a.ports.values():
            if net[0] == "OUTPUT" and net[1] is not None:
                loads[net[1]] = loads.get(net[1], 0) + 1
        holders = defaultdict(list)
        for item in reconnect:
            if "inst" in item:
                old_net = a.pin_net(item["inst"], item["pin"])
                if old_net is not None:
                    loads[old_net] = loads.get(old_net, 0) - 1
            else:
                old_net = a.ports[item["port"]][1]
                if old_net is not None:
                    loads[old_net] = loads.get(old_net, 0) - 1
            if "net" in item["to"]:
                holders[item["to"]["net"]].append((item, "to"))
        for gate in list(gates.values()) + flops:
            for pin, ref in gate["pins"].items():
                if "net" in ref:
                    holders[ref["net"]].append((gate["pins"], pin))
        for net, items in holders.items():
            loads[net] = loads.get(net, 0) + len(items)
        moved = 0
        over = []
        for net, items in holders.items():
            if loads[net] <= FANOUT_LIMIT:
                continue
            found = real_driver(net)
            root = found[2] if found is not None else net
            siblings = sorted((n for n in chain_nets(root) if n != net
                               and signature(a.values.get(n, zero)) == signature(a.values[net])),
                              key=lambda n: loads.get(n, 0))
            for sibling in siblings:
                while loads[net] > FANOUT_LIMIT and items and loads.get(sibling, 0) < FANOUT_LIMIT:
                    holder, key = items.pop()
                    holder[key] = {"net": sibling}
                    loads[net] -= 1
                    loads[sibling] = loads.get(sibling, 0) + 1
                    moved += 1
            if loads[net] > FANOUT_LIMIT:
                over.append(f"{net} {loads[net]}")
        print(f"netlist_diff: {moved} new loads moved within their buffer trees for the fanout limit; "
              f"{len(over)} nets stay over it{': ' + ', '.join(over) if over else ''}")

    def clone_overloaded():
        # A new gate whose output would drive more loads than the limit gets
        # a copy, which takes the loads over it
        holders = defaultdict(list)
        for gate in list(gates.values()) + flops:
            for pin, ref in gate["pins"].items():
                if "new" in ref and pin not in OUTPUT_PINS:
                    holders[ref["new"]].append((gate["pins"], pin))
        for item in reconnect:
            if "new" in item["to"]:
                holders[item["to"]["new"]].append((item, "to"))
        drivers = {}
        for gate in gates.values():
            for pin, ref in gate["pins"].items():
                if "new" in ref and pin in OUTPUT_PINS:
                    drivers[ref["new"]] = (gate, pin)
        clones = 0
        for net, items in holders.items():
            if net not in drivers:
                continue
            while len(items) > FANOUT_LIMIT:
                gate, out_pin = drivers[net]
                name = f"{gate['name']}_copy{clones}"
                copy_net = f"{net}_copy{clones}"
                gates[name] = {"name": name, "master": gate["master"],
                               "pins": {p: (dict(r) if p not in OUTPUT_PINS else {"new": copy_net})
                                        for p, r in gate["pins"].items()}}
                for holder, key in items[FANOUT_LIMIT:FANOUT_LIMIT * 2]:
                    holder[key] = {"new": copy_net}
                del items[FANOUT_LIMIT:FANOUT_LIMIT * 2]
                clones += 1
        print(f"netlist_diff: {clones} new gates copied for the fanout limit")

    if not failures:
        clone_overloaded()
        balance()
        failures = verify(reconnect, flops)
        print(f"netlist_diff: after fanout balance {len(failures)} register pins differ")
    verify_failures = [f"{c}/{p}" for c, p, n in failures]
    for item in verify_failures[:20]:
        print(f"  differs: {item}")

    patch = {"gates": [g for g in gates.values()], "flops": flops, "reconnect": reconnect,
             "removed_registers": removed, "constants": constants, "differences": verify_failures}
    with open(args.patch, "w") as fh:
        json.dump(patch, fh, indent=1)
    print(f"netlist_diff: {len(gates)} new gates, {len(flops)} new registers, {len(removed)} registers gone")
    print(f"netlist_diff: {len(changed)} register and SRAM pins and {len(port_changes)} ports change their driver")
    for item in reconnect:
        print(f"  {item.get('inst', item.get('port'))}/{item.get('pin', '')} -> {item['to']}")
    if verify_failures:
        sys.exit("netlist_diff: the patch does not reproduce the new netlist")
    by_master = defaultdict(int)
    for gate in gates.values():
        by_master[gate["master"]] += 1
    print("netlist_diff: new gates by cell: " + ", ".join(f"{m} {c}" for m, c in sorted(by_master.items())))


if __name__ == "__main__":
    main()
