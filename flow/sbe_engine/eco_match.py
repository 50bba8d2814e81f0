#!/usr/bin/env python3
"""Functional patch of the routed top from the resynthesized eco netlist.

Both netlists come as flat BLIF from eco_blif.tcl. Registers, latches, clock
gates and macros cut them into combinational logic, and each net gets a
signature: its value under a few thousand input patterns. A register whose
next state differs between the two is changed. The new logic of a changed
register is then rebuilt from the resynthesized cone, down to the first net
whose signature some net of the routed top already has, so only what the
routed top lacks is added. eco.tcl reads the patch and equivalence checking
proves the result.
"""

import argparse
import glob
import gzip
import random
import re
import sys

PATTERNS = 16384
# a match is taken only when proved by every value of the joint support
SUPPORT = 22
CANDIDATES = 8
MASK = (1 << PATTERNS) - 1


class PatchError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise PatchError("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    """Pin directions, output functions and the kind of every wanted cell."""
    cells = {}
    cell_start = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
    pin_start = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    bus_start = re.compile(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{')
    for path in paths:
        text = read_text(path)
        for match in cell_start.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end() - 1:group_end(text, match.end() - 1) + 1]
            kind = "logic"
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                kind = "gate"
            elif re.search(r"\bff\s*\(", body):
                kind = "register"
            elif re.search(r"\blatch\s*\(", body):
                kind = "latch"
            pins = {}
            for bus in bus_start.finditer(body):
                bus_body = body[bus.end() - 1:group_end(body, bus.end() - 1) + 1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            for pin in pin_start.finditer(body):
                pin_body = body[pin.end() - 1:group_end(body, pin.end() - 1) + 1]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            if kind == "logic" and any(direction == "output" and function is None
                                       for direction, function in pins.values()):
                kind = "macro"
            cells[name] = (kind, pins)
    return cells


def parse_function(text):
    """A Liberty function as a Python expression over the pin dictionary v."""
    tokens = re.findall(r"\w+|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(~{primary()} & M)"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise PatchError(f"function {text}: no closing bracket")
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif re.fullmatch(r"\w+", token):
            result = f"v[{token!r}]"
        else:
            raise PatchError(f"function {text}: unexpected {token}")
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def product():
        result = primary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.fullmatch(r"\w+", peek())):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result} ^ {product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    result = expression()
    if position != len(tokens):
        raise PatchError(f"function {text}: trailing {tokens[position:]}")
    return eval(f"lambda v, M: {result}")


def read_blif(path):
    """Cells {name: (type, {pin: net})} and net aliases of a flat BLIF."""
    text = read_text(path).replace("\\\n", " ")
    cells = {}
    parent = {}
    inputs = []
    outputs = []
    last = None

    def root(net):
        while net in parent:
            net = parent[net]
        return net

    for line in text.split("\n"):
        words = line.split()
        if not words:
            continue
        if words[0] == ".inputs":
            inputs.extend(words[1:])
        elif words[0] == ".outputs":
            outputs.extend(words[1:])
        elif words[0] == ".subckt":
            pins = dict(word.split("=", 1) for word in words[2:])
            last = [words[1], pins]
            cells[f"$anonymous{len(cells)}"] = last
        elif words[0] == ".cname":
            anonymous = f"$anonymous{len(cells) - 1}"
            cells[" ".join(words[1:])] = cells.pop(anonymous)
        elif words[0] == ".conn":
            first, second = root(words[1]), root(words[2])
            if first != second:
                parent[first] = second
        elif words[0] == ".names":
            raise PatchError(f"{path}: logic outside cells ({line.strip()})")
    # every alias goes by a port's name where its group has one
    ports = set(inputs) | set(outputs)
    chosen = {}
    for name in list(parent) + list(ports):
        group = root(name)
        if group not in chosen or (name in ports and chosen[group] not in ports):
            chosen[group] = name

    def canonical(net):
        group = root(net)
        return chosen.get(group, group)

    for name, (kind, pins) in cells.items():
        for pin in pins:
            pins[pin] = canonical(pins[pin])
    return {"cells": cells, "inputs": [canonical(n) for n in inputs], "outputs": outputs}


def register_key(name):
    return name.split("$", 1)[0]


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


class Patterns:
    """Input values that reach rare decodes. In each pattern every bus takes
    one of six forms, picked per bus: random bits, zero, all ones, sparse or
    dense bits, or a small number in its lowest eight bits (an address map
    of a few dozen words, for example)."""

    FORMS = 6

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.groups = {}
        self.values = {}

    def value(self, name):
        if name not in self.values:
            self.values[name] = self.draw(name)
        return self.values[name]

    def draw(self, name):
        draw = self.random.getrandbits
        group = group_name(name)
        if group not in self.groups:
            forms = [0] * self.FORMS
            for index in range(PATTERNS):
                forms[self.random.randrange(self.FORMS)] |= 1 << index
            self.groups[group] = forms
        random_mask, zero_mask, ones_mask, sparse_mask, dense_mask, small_mask = self.groups[group]
        match = re.search(r"\[(\d+)\]$", name)
        index = int(match.group(1)) if match else 0
        sparse = draw(PATTERNS) & draw(PATTERNS) & draw(PATTERNS)
        dense = draw(PATTERNS) | draw(PATTERNS) | draw(PATTERNS)
        small = draw(PATTERNS) if index < 8 else 0
        return ((draw(PATTERNS) & random_mask) | ones_mask | (sparse & sparse_mask)
                | (dense & dense_mask) | (small & small_mask))


class Netlist:
    def __init__(self, blif, library, patterns, label):
        self.label = label
        self.cells = blif["cells"]
        self.library = library
        self.driver = {}
        self.registers = {}
        self.values = {}
        for name, (kind, pins) in self.cells.items():
            if kind not in library:
                cell_kind = "macro"
            else:
                cell_kind = library[kind][0]
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    if net in self.driver:
                        raise PatchError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            if cell_kind == "register":
                self.registers[register_key(name)] = name
        self.patterns = patterns
        self.functions = {}

    def function(self, kind, pin):
        if (kind, pin) not in self.functions:
            function = self.library[kind][1][pin][1]
            if function is None:
                raise PatchError(f"{self.label}: {kind}/{pin} has no function")
            self.functions[(kind, pin)] = parse_function(function)
        return self.functions[(kind, pin)]

    def is_output(self, kind, pin):
        if kind not in self.library:
            return None
        entry = self.library[kind][1].get(pin) or self.library[kind][1].get(group_name(pin))
        if entry is None:
            raise PatchError(f"{self.label}: cell {kind} has no pin {pin}")
        return entry[0] == "output"

    def source(self, key):
        return self.patterns.value(key)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("$false", "$undef"):
                self.values[current] = 0
                stack.pop()
                continue
            if current == "$true":
                self.values[current] = MASK
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.source(current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            kind, pins = self.cells[name]
            cell_kind = self.library[kind][0] if kind in self.library else "macro"
            if cell_kind == "register":
                state = self.source(register_key(name))
                function = self.library[kind][1][pin][1] or ""
                self.values[current] = (~state & MASK) if "N" in function else state
                stack.pop()
                continue
            if cell_kind != "logic":
                self.values[current] = self.source(f"{name}/{pin}")
                stack.pop()
                continue
            missing = [net for other, net in pins.items()
                       if not self.is_output(kind, other) and net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {other: self.values[net] for other, net in pins.items() if not self.is_output(kind, other)}
            self.values[current] = self.function(kind, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]

    def variable(self, net):
        """The cut variable that a net is, or None for combinational logic."""
        if net in ("$false", "$undef", "$true"):
            return None
        if net not in self.driver:
            return net
        name, pin = self.driver[net]
        kind = self.cells[name][0]
        cell_kind = self.library[kind][0] if kind in self.library else "macro"
        if cell_kind == "register":
            return register_key(name)
        if cell_kind != "logic":
            return f"{name}/{pin}"
        return None

    def support(self, net, limit):
        """Cut variables of a net's cone, or None past limit of them."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            variable = self.variable(current)
            if variable is not None:
                found.add(variable)
                if len(found) > limit:
                    return None
                continue
            if current not in self.driver:
                continue
            kind, pins = self.cells[self.driver[current][0]]
            stack.extend(other for pin, other in pins.items() if not self.is_output(kind, pin))
        return found

    def exact(self, net, assignment, width, cache):
        """Value of a net with its cut variables set by assignment."""
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in ("$false", "$undef"):
                cache[current] = 0
            elif current == "$true":
                cache[current] = mask
            else:
                variable = self.variable(current)
                if variable is not None:
                    cache[current] = assignment[variable]
                    name = self.driver.get(current, ("", ""))[0]
                    if name and self.cells[name][0] in self.library \
                            and self.library[self.cells[name][0]][0] == "register":
                        function = self.library[self.cells[name][0]][1][self.driver[current][1]][1] or ""
                        if "N" in function:
                            cache[current] = ~assignment[variable] & mask
                else:
                    name, pin = self.driver[current]
                    kind, pins = self.cells[name]
                    missing = [other for other_pin, other in pins.items()
                               if not self.is_output(kind, other_pin) and other not in cache]
                    if missing:
                        stack.extend(missing)
                        continue
                    inputs = {other_pin: cache[other] for other_pin, other in pins.items()
                              if not self.is_output(kind, other_pin)}
                    cache[current] = self.function(kind, pin)(inputs, mask)
            stack.pop()
        return cache[net]

    def next_state(self, key):
        kind, pins = self.cells[self.registers[key]]
        return self.value(pins["D"])


def equal(new, new_net, base, base_net, limit):
    """Whether two nets agree on every value of their joint support, which
    must hold at most limit variables."""
    new_support = new.support(new_net, limit)
    base_support = base.support(base_net, limit)
    if new_support is None or base_support is None:
        return False
    variables = sorted(new_support | base_support)
    if len(variables) > limit:
        return False
    width = 1 << len(variables)
    assignment = {}
    for index, variable in enumerate(variables):
        block = (1 << (1 << index)) - 1
        period = block << (1 << index)
        pattern = period
        length = 2 << index
        while length < width:
            pattern |= pattern << length
            length *= 2
        assignment[variable] = pattern
    return new.exact(new_net, assignment, width, {}) == base.exact(base_net, assignment, width, {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="flat BLIF of the routed top")
    parser.add_argument("--new", required=True, help="flat BLIF of the resynthesized eco top")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--registers", nargs="+", required=True, help="names of the registers expected to change")
    parser.add_argument("--prefix", required=True, help="name prefix of the added cells and nets")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        base_blif = read_blif(arguments.base)
        new_blif = read_blif(arguments.new)
        wanted = {kind for blif in (base_blif, new_blif) for kind, _ in blif["cells"].values()}
        paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
        if not paths:
            raise PatchError("no Liberty file found")
        library = read_liberty(paths, wanted)
        patterns = Patterns(arguments.seed)
        base = Netlist(base_blif, library, patterns, "base")
        new = Netlist(new_blif, library, patterns, "new")

        # changed registers
        # Registers that the routed top lacks (the flow removes those without
        # loads) count as new sources, so logic that reads them fails below.
        missing = sorted(set(new.registers) - set(base.registers))
        changed = sorted(key for key in new.registers
                         if key in base.registers and new.next_state(key) != base.next_state(key))
        expected = sorted(arguments.registers)
        if changed != expected:
            raise PatchError(f"changed registers {changed}, expected {expected}")

        # every net of the routed top by signature
        known = {}
        for net in sorted(set(base.driver) | set(base_blif["inputs"])):
            if not net.startswith("$"):
                known.setdefault(base.value(net), []).append(net)
        for signature, nets in known.items():
            nets.sort(key=lambda net: (not net.startswith(arguments.prefix.split("/")[0] + "/"), len(net), net))

        # new logic, down to nets that the routed top has
        added = []
        made = {}
        serial = 0

        def rebuild(net):
            nonlocal serial
            if net in made:
                return made[net]
            for candidate in known.get(new.value(net), [])[:CANDIDATES]:
                if equal(new, net, base, candidate, SUPPORT):
                    made[net] = ("base", candidate)
                    return made[net]
            if net not in new.driver:
                raise PatchError(f"net {net} of the new netlist has no driver and no match")
            name, pin = new.driver[net]
            kind, pins = new.cells[name]
            if kind not in library or library[kind][0] != "logic":
                raise PatchError(f"net {net} comes from {kind} {name}, which the routed top lacks")
            if kind.startswith("BUF"):
                inputs = [other_net for other, other_net in pins.items() if not new.is_output(kind, other)]
                return rebuild(inputs[0])
            serial += 1
            number = serial
            reference = ("new", f"{arguments.prefix}_net_{number}")
            made[net] = reference
            connections = {}
            for other, other_net in pins.items():
                if other == pin:
                    connections[other] = reference
                elif not new.is_output(kind, other):
                    connections[other] = rebuild(other_net)
            added.append((f"{arguments.prefix}_{number}", kind, name, connections))
            return reference

        drives = []
        for key in changed:
            register = base.registers[key]
            d_net = new.cells[new.registers[key]][1]["D"]
            drives.append((register, rebuild(d_net)))

        # the patched next state, from the routed top's nets and the new cells
        values = {}

        def patched(reference):
            if reference[0] == "base":
                return base.value(reference[1])
            if reference[1] in values:
                return values[reference[1]]
            for cell_name, kind, _, connections in added:
                for pin, target in connections.items():
                    if target == reference and new.is_output(kind, pin):
                        inputs = {other: patched(source) for other, source in connections.items()
                                  if not new.is_output(kind, other)}
                        values[reference[1]] = new.function(kind, pin)(inputs, MASK)
                        return values[reference[1]]
            raise PatchError(f"no driver for {reference[1]}")

        for (register, reference), key in zip(drives, changed):
            if patched(reference) != new.next_state(key):
                raise PatchError(f"the patched next state of {register} differs from the new netlist's")
    except PatchError as error:
        print(f"eco_match: {error}", file=sys.stderr)
        sys.exit(1)

    def tcl(reference):
        return "{" + reference[1] + "}" if reference[0] == "base" else "{" + reference[1] + "} new"

    with open(arguments.patch, "w") as handle:
        for cell_name, kind, source, connections in added:
            pins = " ".join(f"{pin} {{{target[0]} {{{target[1]}}}}}" for pin, target in sorted(connections.items()))
            handle.write(f"cell {{{cell_name}}} {kind} {{{pins}}}\n")
        for register, reference in drives:
            handle.write(f"drive {{{register}}} {{{reference[0]} {{{reference[1]}}}}}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"patterns {PATTERNS}\n")
        handle.write(f"registers_compared {len(new.registers)}\n")
        handle.write(f"registers_changed {len(changed)}\n")
        handle.write(f"registers_missing {len(missing)}\n")
        handle.write(f"cells_added {len(added)}\n")
        for key in changed:
            handle.write(f"changed {key}\n")
        for key in missing:
            handle.write(f"missing {key}\n")
        for cell_name, kind, source, connections in added:
            handle.write(f"added {cell_name} {kind} from {source}\n")
    print(f"eco_match: {len(changed)} registers changed, {len(added)} cells to add")


if __name__ == "__main__":
    main()
