#!/usr/bin/env python3
import argparse
import ast
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

# NETLIST READER
CELL_RE = re.compile(r'([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S)
PIN_RE = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)', re.S)
NAME_RE = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+\'[bh][0-9a-fA-F]+')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'wire', 'inout', 'assign', 'reg'}


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}            # instance -> (master, {pin: net})
        self.driver = {}           # net -> (instance, pin)
        self.loads = {}            # net -> [(instance, pin)]
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r'\(\*.*?\*\)', ' ', text, flags=re.S)
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        header, _, body = text.partition(');')
        body = body.rsplit('endmodule', 1)[0]
        statements = body.split(';')
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout'):
                self.declare(word, statement)
            elif word in ('wire', 'reg'):
                continue
            elif word == 'assign':
                self.assign(statement)
            else:
                self.instance(statement + ';')

    def declare(self, word, statement):
        match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$', statement, re.S)
        if not match:
            raise SystemExit(f"eco_patch: unparsed declaration: {statement[:80]}")
        names = [name.strip() for name in match.group(5).split(',')]
        bits = [None]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            bits = range(min(high, low), max(high, low) + 1)
        for name in names:
            for bit in bits:
                net = name if bit is None else f"{name}[{bit}]"
                (self.inputs if word == 'input' else self.outputs).add(normal(net))

    def assign(self, statement):
        match = re.match(r'assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$', statement)
        if not match:
            raise SystemExit(f"eco_patch: unparsed assign: {statement[:80]}")
        target, source = normal(match.group(1)), normal(match.group(2))
        self.cells[f"assign:{target}"] = ('ASSIGN', {'A': source, 'Y': target})
        self.connect(f"assign:{target}", 'A', source, False)
        self.connect(f"assign:{target}", 'Y', target, True)

    def instance(self, statement):
        match = CELL_RE.match(statement)
        if not match:
            raise SystemExit(f"eco_patch: unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), normal(match.group(2)), match.group(3)
        if master in KEYWORDS:
            raise SystemExit(f"eco_patch: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, value in PIN_RE.findall(body):
            value = value.strip()
            if value.startswith('{'):
                parts = NAME_RE.findall(value[1:-1])
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = normal(part)
            elif value:
                pins[pin] = normal(value)
        if master not in self.directions:
            raise SystemExit(f"eco_patch: no pin directions for {master} ({name})")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            self.connect(name, pin, net, self.is_output(master, pin))

    def is_output(self, master, pin):
        if master == 'ASSIGN':
            return pin == 'Y'
        base = pin.split('[')[0]
        direction = self.directions[master].get(base)
        if direction is None:
            raise SystemExit(f"eco_patch: {master} has no pin {base}")
        return direction == 'OUTPUT'

    def connect(self, instance, pin, net, output):
        if output:
            if net in self.driver:
                raise SystemExit(f"eco_patch: {net} has two drivers")
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return re.sub(r'\s+', '', name)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    master = words[1]
                    directions[master] = {}
                elif words[0] == 'PIN' and master:
                    pin = words[1].split('[')[0]
                elif words[0] == 'DIRECTION' and master and pin:
                    directions[master][pin] = words[1]
    return directions


# CELL FUNCTIONS
def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    if re.search(r'[^\w\s!*+()]', function):
        raise SystemExit(f"eco_patch: unknown operator in {function}")
    return function.replace('!', '~').replace('*', '&').replace('+', '|')


# CONE SIGNATURES
# Every net is simulated on the same random patterns in both netlists, from
# registers, macros, ports and constants, which keep their names. Synthesis
# restructures and resizes shared logic each run, so nets are matched by
# function, not by cell. The patterns come in blocks, each with its own
# chance of a one: the same for every leaf in the first half, so that a whole
# counter is full or empty at once, and drawn for each leaf in the second.
# A second, independent set of patterns checks the result.
WIDTH = 1 << 15
MASK = (1 << WIDTH) - 1
BLOCKS = 64
BLOCK = WIDTH // BLOCKS
BIASES = [('zero', 0), ('one', 0), ('and', 1), ('and', 2), ('or', 2), ('and', 3), ('or', 3), ('and', 6), ('or', 6)]


def instance_key(name):
    return name.split('$')[0]


def leaf_value(key, salt):
    generator = random.Random(hashlib.sha1((salt + key).encode()).digest())
    value = 0
    for block in range(BLOCKS):
        if block < BLOCKS // 2:
            kind, count = BIASES[(block + len(salt)) % len(BIASES)]
        else:
            kind, count = generator.choice(BIASES)
        if kind == 'zero':
            continue
        bits = (1 << BLOCK) - 1
        if kind != 'one':
            bits = generator.getrandbits(BLOCK)
            for _ in range(count - 1):
                more = generator.getrandbits(BLOCK)
                bits = bits & more if kind == 'and' else bits | more
        value |= bits << (block * BLOCK)
    return value


class Signatures:
    def __init__(self, netlist, sequential, functions, salt='match'):
        self.salt = salt
        self.netlist = netlist
        self.sequential = sequential
        self.functions = functions
        self.code = {}
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if re.match(r"\d+'[bh]", net):
            return f"const:{int(net.split(chr(39))[1][1:], 16 if 'h' in net[:4] else 2)}"
        if net not in netlist.driver:
            if net in netlist.inputs:
                return f"port:{net}"
            return "undriven"
        instance, pin = netlist.driver[net]
        master = netlist.cells[instance][0]
        if master in self.sequential:
            return f"cell:{instance_key(instance)}/{pin}"
        return None

    def leaf_bits(self, leaf):
        if leaf.startswith('const:'):
            return MASK if leaf.endswith(':1') else 0
        if leaf == 'undriven':
            raise SystemExit("eco_patch: an undriven net is read")
        return leaf_value(leaf, self.salt)

    def evaluate(self, master, pin, values):
        if master == 'ASSIGN':
            return values['A']
        key = (master, pin)
        if key not in self.code:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: no function for {master} {pin}")
            self.code[key] = compile(python_expression(function), master, 'eval')
        return eval(self.code[key], {}, values) & MASK

    def bits(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.leaf_bits(leaf)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[instance]
            inputs = {p: n for p, n in pins.items() if not self.netlist.is_output(master, p)}
            waiting = [n for n in inputs.values() if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            self.memo[current] = self.evaluate(master, pin, {p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]

    def of(self, net):
        return hashlib.sha1(self.bits(net).to_bytes(WIDTH // 8, 'little')).hexdigest()


def is_buffer(master):
    return re.match(r'(BUF|HB\d)x', master) is not None


# PROOF
# Random patterns seldom reach a wide condition such as a full counter that
# counts while the loop ends a pass, so every pair of nets that the change
# takes as equal, or as different, is settled by ABC on a miter of the two
# cones, in which registers, macros and ports are free inputs shared by name.
class Miter:
    def __init__(self):
        self.leaves = {}
        self.ands = []
        self.strash = {}
        self.outputs = []

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = ('leaf', len(self.leaves))
        return (self.leaves[key], 0)

    def gate(self, a, b):
        if a == FALSE or b == FALSE:
            return FALSE
        if a == TRUE:
            return b
        if b == TRUE:
            return a
        key = tuple(sorted([a, b]))
        if key not in self.strash:
            self.ands.append(key)
            self.strash[key] = (('and', len(self.ands) - 1), 0)
        return self.strash[key]

    def cone(self, netlist, signatures, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = signatures.leaf(current)
            if leaf is not None:
                if leaf.startswith('const:'):
                    memo[current] = TRUE if leaf.endswith(':1') else FALSE
                elif leaf == 'undriven':
                    raise SystemExit(f"eco_patch: {current} has no driver")
                else:
                    memo[current] = self.leaf(leaf)
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.cells[instance]
            inputs = {p: n for p, n in pins.items() if not netlist.is_output(master, p)}
            waiting = [n for n in inputs.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if master == 'ASSIGN':
                memo[current] = memo[inputs['A']]
            else:
                function = signatures.functions[master][pin]
                tree = ast.parse(python_expression(function), mode='eval').body
                memo[current] = self.expression(tree, {p: memo[n] for p, n in inputs.items()})
            stack.pop()
        return memo[net]

    def expression(self, node, values):
        if isinstance(node, ast.Name):
            return values[node.id]
        if isinstance(node, ast.Constant):
            return TRUE if node.value else FALSE
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return invert(self.expression(node.operand, values))
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.BitAnd):
            return self.gate(self.expression(node.left, values), self.expression(node.right, values))
        if isinstance(node, ast.BinOp) and isinstance(node.op, ast.BitOr):
            return invert(self.gate(invert(self.expression(node.left, values)),
                                    invert(self.expression(node.right, values))))
        raise SystemExit(f"eco_patch: cannot read {ast.dump(node)}")

    def differ(self, a, b):
        return invert(self.gate(invert(self.gate(a, invert(b))), invert(self.gate(invert(a), b))))

    def write(self, path):
        number = {}
        for key, index in self.leaves.values():
            number[(key, index)] = 1 + index
        base = 1 + len(self.leaves)
        for index in range(len(self.ands)):
            number[('and', index)] = base + index

        def literal(value):
            node, negated = value
            if node == 'const':
                return negated
            return 2 * number[node] + negated

        with open(path, 'wb') as handle:
            count = len(self.leaves) + len(self.ands)
            handle.write(f"aig {count} {len(self.leaves)} 0 {len(self.outputs)} {len(self.ands)}\n".encode())
            for output in self.outputs:
                handle.write(f"{literal(output)}\n".encode())
            for index, (a, b) in enumerate(self.ands):
                lhs = 2 * (base + index)
                first, second = sorted([literal(a), literal(b)], reverse=True)
                for delta in (lhs - first, first - second):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7f) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


TRUE = ('const', 1)
FALSE = ('const', 0)


def invert(value):
    return (value[0], value[1] ^ 1)


def prove(pairs, work):
    """Splits pairs of (netlist, signatures, net) into equal, different and undecided."""
    miter = Miter()
    memos = {}
    for left, right in pairs:
        sides = []
        for netlist, signatures, net in (left, right):
            memo = memos.setdefault(id(netlist), {})
            sides.append(miter.cone(netlist, signatures, net, memo))
        miter.outputs.append(miter.differ(*sides))
    os.makedirs(work, exist_ok=True)
    miter.write(os.path.join(work, 'miter.aig'))
    for name in ('rest.aig', 'cases'):
        if os.path.exists(os.path.join(work, name)):
            os.remove(os.path.join(work, name))
    command = ['yosys-abc', '-s', '-c', '&r miter.aig; &st; &fraig -x -C 1000; &sat -a -z -C 1000; '
               '&w rest.aig; &put; write_cex cases']
    result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    with open(os.path.join(work, 'abc.log'), 'w') as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(os.path.join(work, 'rest.aig')):
        raise SystemExit(f"eco_patch: ABC failed, see {work}/abc.log")
    different = set()
    if os.path.exists(os.path.join(work, 'cases')):
        with open(os.path.join(work, 'cases')) as handle:
            for line in handle:
                match = re.match(r'# CEX for output (\d+)', line)
                if match:
                    different.add(int(match.group(1)))
    with open(os.path.join(work, 'rest.aig'), 'rb') as handle:
        header = handle.readline().split()
        if header[0] != b'aig' or int(header[4]) != len(pairs):
            raise SystemExit("eco_patch: ABC's remaining miter does not match the pairs")
        remaining = [int(handle.readline()) for _ in range(int(header[4]))]
    undecided = {index for index, literal in enumerate(remaining) if literal != 0} - different
    equal = set(range(len(pairs))) - different - undecided
    return equal, different, undecided


# ENDPOINTS
# Data inputs of registers and macros, and output ports.
def endpoints(netlist, sequential):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        if master not in sequential:
            continue
        for pin, net in pins.items():
            if pin.split('[')[0] in ('CLK', 'wclk', 'rclk'):
                continue
            if not netlist.is_output(master, pin):
                result[(instance_key(name), pin)] = net
    for port in netlist.outputs:
        result[('port', port)] = port
    return result


# The database escapes the brackets of a bus index in an instance name.
def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# CHANGES
# The endpoints whose function differs between the frozen and the patched
# synthesis are rebuilt in the routed database from the patched netlist. A
# net of the patched netlist with the function of a frozen net that the
# routed database still drives is taken from there, found by its driver, so
# only the new logic is added. The dead logic that the change leaves is
# swept by the ECO stage.
def build_plan(changed, patched, patched_signatures, patched_ends, layout, layout_instances,
               reusable, banned):
    commands = []
    built = {}
    new_cells = []
    virtual = {}            # patched net -> what carries it in the changed layout
    reused = {}             # patched net -> the frozen net taken for it

    def source_of(net):
        """Tcl words that name the layout net carrying this patched net."""
        if net in built:
            return built[net]
        leaf = patched_signatures.leaf(net)
        if leaf is not None and leaf.startswith('const:'):
            value = leaf.split(':')[1]
            cell = f"eco_tie_{len(new_cells)}"
            master = 'TIEHIx1_ASAP7_75t_L' if value == '1' else 'TIELOx1_ASAP7_75t_L'
            output = 'H' if value == '1' else 'L'
            new_cells.append((cell, master))
            commands.append(f"eco_cell {cell} {master}")
            commands.append(f"eco_net {cell}_net")
            commands.append(f"eco_connect {cell}_net {cell} {output}")
            built[net] = f"[eco_new_net {cell}_net]"
            virtual[net] = ('const', int(value))
            return built[net]
        if leaf is not None and leaf.startswith('port:'):
            built[net] = f"[eco_port_net {{{net}}}]"
            virtual[net] = ('layout', net)
            return built[net]
        if leaf is not None and leaf.startswith('cell:'):
            instance, pin = patched.driver[net]
            if instance_key(instance) not in layout_instances:
                raise SystemExit(f"eco_patch: the layout has no {instance}")
            layout_instance = layout_instances[instance_key(instance)]
            built[net] = f"[eco_pin_net {{{database_name(layout_instance)}}} {pin}]"
            virtual[net] = ('layout', layout.cells[layout_instance][1][pin])
            return built[net]
        if leaf == 'undriven':
            raise SystemExit(f"eco_patch: {net} has no driver in the patched netlist")
        signature = patched_signatures.of(net)
        if signature in reusable and net not in banned:
            instance, pin, frozen_net = reusable[signature]
            built[net] = f"[eco_pin_net {{{database_name(instance)}}} {pin}]"
            virtual[net] = ('layout', layout.cells[instance][1][pin])
            reused[net] = frozen_net
            return built[net]
        instance, pin = patched.driver[net]
        master, pins = patched.cells[instance]
        if is_buffer(master):
            built[net] = source_of(pins['A'])
            virtual[net] = virtual[pins['A']]
            return built[net]
        cell = f"eco_cell_{len(new_cells)}"
        new_cells.append((cell, master))
        output_net = f"eco_net_{len(new_cells) - 1}"
        built[net] = f"[eco_new_net {output_net}]"
        inputs = [(p, n) for p, n in sorted(pins.items()) if not patched.is_output(master, p)]
        virtual[net] = ('cell', master, pin, inputs)
        sources = [(p, source_of(n)) for p, n in inputs]
        commands.append(f"eco_cell {cell} {master}")
        commands.append(f"eco_net {output_net}")
        commands.append(f"eco_connect {output_net} {cell} {pin}")
        for p, source in sources:
            commands.append(f"eco_connect {source} {cell} {p}")
        return built[net]

    sys.setrecursionlimit(100000)
    for end in changed:
        net = patched_ends[end]
        source = source_of(net)
        if end[0] == 'port':
            commands.append(f"eco_drive_port {{{end[1]}}} {source}")
        else:
            instance = layout_instances.get(end[0])
            if instance is None:
                raise SystemExit(f"eco_patch: the layout has no {end[0]}")
            commands.append(f"eco_reconnect {{{database_name(instance)}}} {end[1]} {source}")

    return {'commands': commands, 'new_cells': new_cells, 'virtual': virtual, 'reused': reused}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist written from the routed database')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='netlist changes for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--work', required=True, help='folder for the proofs')
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    sequential = {m for m, pins in directions.items()
                  if 'CLK' in pins or 'wclk' in pins or m.startswith('fakeregfile')}
    frozen = Netlist(arguments.frozen, directions)
    patched = Netlist(arguments.patched, directions)
    layout = Netlist(arguments.layout, directions)
    functions = read_functions(arguments.liberty)
    frozen_signatures = Signatures(frozen, sequential, functions)
    patched_signatures = Signatures(patched, sequential, functions)
    frozen_check = Signatures(frozen, sequential, functions, 'check')
    patched_check = Signatures(patched, sequential, functions, 'check')
    layout_check = Signatures(layout, sequential, functions, 'check')

    # Changed endpoints
    frozen_ends = endpoints(frozen, sequential)
    patched_ends = endpoints(patched, sequential)
    if set(frozen_ends) != set(patched_ends):
        missing = sorted(set(frozen_ends) ^ set(patched_ends))[:10]
        raise SystemExit(f"eco_patch: the registers or ports differ, for example {missing}")
    changed = {end for end in patched_ends
               if patched_signatures.of(patched_ends[end]) != frozen_signatures.of(frozen_ends[end])
               or patched_check.of(patched_ends[end]) != frozen_check.of(frozen_ends[end])}
    same = sorted(set(patched_ends) - changed)
    equal, different, undecided = prove([((frozen, frozen_signatures, frozen_ends[end]),
                                          (patched, patched_signatures, patched_ends[end])) for end in same],
                                        os.path.join(arguments.work, 'endpoints'))
    print(f"eco_patch: {len(changed)} endpoints differ on the patterns; of the other {len(same)}, "
          f"{len(equal)} proved equal, {len(different)} different, {len(undecided)} undecided")
    changed = sorted(changed | {same[index] for index in different | undecided})

    # Nets of the frozen netlist that the layout still has, by signature
    layout_instances = {instance_key(name): name for name in layout.cells}
    reusable = {}
    for net in frozen.driver:
        instance, pin = frozen.driver[net]
        if instance.startswith('assign:') or instance_key(instance) not in layout_instances:
            continue
        if frozen_signatures.bits(net) in (0, MASK):
            continue
        reusable.setdefault(frozen_signatures.of(net), (layout_instances[instance_key(instance)], pin, net))

    # New logic, from each changed endpoint back to nets that can be reused.
    # Every reuse is proved, and a net that fails its proof is built anew.
    banned = set()
    for round_number in range(1, 6):
        plan = build_plan(changed, patched, patched_signatures, patched_ends, layout, layout_instances,
                          reusable, banned)
        pairs = sorted(plan['reused'].items())
        equal, different, undecided = prove(
            [((frozen, frozen_signatures, frozen_net), (patched, patched_signatures, patched_net))
             for patched_net, frozen_net in pairs], os.path.join(arguments.work, f'reuse_{round_number}'))
        print(f"eco_patch: round {round_number}, {len(pairs)} nets reused, {len(different)} different, "
              f"{len(undecided)} undecided")
        if not different and not undecided:
            break
        banned |= {pairs[index][0] for index in different | undecided}
    else:
        raise SystemExit("eco_patch: the reused nets were not all proved in five rounds")
    commands, new_cells, virtual = plan['commands'], plan['new_cells'], plan['virtual']

    # CHECK
    # The changed layout, as these commands leave it, must give every changed
    # endpoint the patched function on the second set of patterns.
    values = {}

    def value_of(net):
        if net not in values:
            kind = virtual[net]
            if kind[0] == 'const':
                values[net] = MASK if kind[1] else 0
            elif kind[0] == 'layout':
                values[net] = layout_check.bits(kind[1])
            else:
                _, master, pin, inputs = kind
                values[net] = patched_check.evaluate(master, pin, {p: value_of(n) for p, n in inputs})
        return values[net]

    for end in changed:
        if value_of(patched_ends[end]) != patched_check.bits(patched_ends[end]):
            raise SystemExit(f"eco_patch: the change gives {end[0]} {end[1]} another function")

    with open(arguments.tcl, 'w') as handle:
        handle.write('\n'.join(commands) + '\n')
    masters = {}
    for _, master in new_cells:
        masters[master] = masters.get(master, 0) + 1
    with open(arguments.report, 'w') as handle:
        handle.write(f"eco_patch: {len(changed)} endpoints changed, {len(new_cells)} cells to add\n")
        for end in changed:
            handle.write(f"changed {end[0]} {end[1]}\n")
        for master in sorted(masters):
            handle.write(f"master {master} {masters[master]}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(new_cells)} cells to add")


if __name__ == '__main__':
    main()
