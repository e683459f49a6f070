#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            sequential = re.search(r'\b(ff|latch|statetable)\s*\(', body) is not None
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else 'internal',
                                      function.group(1) if function else None)
            cells[name] = {'sequential': sequential, 'pins': pins}
    return cells


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        index += 1
    return text[start:index - 1]


def compile_function(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    expression = re.sub(r'\b1\b', 'MASK', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)) - {'MASK'})
    code = compile(expression.strip(), function, 'eval')
    return names, code


# NETLIST
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-F_]+|[()\[\].,;=:{}]')


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
    instances = []
    assigns = []
    inputs = []
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] in ('input', 'output', 'wire', 'inout'):
            if words[0] == 'input':
                inputs.extend(expand_declaration(statement))
            continue
        if words[0] == 'assign':
            left, right = statement.split('assign', 1)[1].split('=', 1)
            assigns.append((left.strip(), right.strip()))
            continue
        if words[0] in ('module', 'endmodule'):
            continue
        master = words[0]
        rest = statement[len(statement) - len(statement.lstrip()) + len(master):].strip()
        if rest.startswith('\\'):
            name, rest = rest.split(None, 1)
            name = name[1:]
        else:
            name, rest = rest.split('(', 1)
            rest = '(' + rest
            name = name.strip()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)', rest):
            if net:
                connections[pin] = normal_net(net)
        instances.append((master, name, connections))
    return instances, assigns, inputs


def normal_net(net):
    net = net.strip()
    if net.startswith('\\'):
        return net[1:]
    return net.replace(' ', '')


def expand_declaration(statement):
    words = statement.replace(',', ' ').split()[1:]
    names = []
    bus = None
    for word in words:
        range_match = re.match(r'\[(\d+):(\d+)\]', word)
        if range_match:
            bus = (int(range_match.group(1)), int(range_match.group(2)))
            continue
        if bus:
            high, low = bus
            for bit in range(min(high, low), max(high, low) + 1):
                names.append(f'{word}[{bit}]')
        else:
            names.append(word)
    return names


# REGISTER NAMES
REGISTER = re.compile(r'^(.*?)((?:\[\d+\])*)\$')


def register_key(instance_name):
    match = REGISTER.match(instance_name)
    if not match:
        return None
    indices = tuple(int(index) for index in re.findall(r'\[(\d+)\]', match.group(2)))
    return match.group(1), indices


# SIMULATION
def simulate(cells, instances, assigns, inputs, states, rng):
    values = {'1\'b0': 0, '1\'b1': MASK}
    drivers = {}
    compiled = {}
    registers = {}
    for port in inputs:
        values[port] = rng.getrandbits(VECTORS)
    for master, name, connections in instances:
        cell = cells.get(master)
        if cell is None or cell['sequential'] or not any(
                direction == 'output' and function for direction, function in cell['pins'].values()):
            key = register_key(name)
            outputs = [pin for pin, (direction, _) in (cell['pins'].items() if cell else [])
                       if direction == 'output']
            if not cell:
                outputs = [pin for pin in connections if pin.startswith(('Q', 'rd_out', 'GCLK'))]
            state = states.get(key) if key else None
            if state is None:
                state = rng.getrandbits(VECTORS)
            if key:
                registers[key] = name
            for pin in outputs:
                if pin in connections:
                    values[connections[pin]] = (~state & MASK) if pin == 'QN' else state
            continue
        for pin, (direction, function) in cell['pins'].items():
            if direction == 'output' and pin in connections:
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = compile_function(function)
                drivers[connections[pin]] = (master, pin, connections)
    for left, right in assigns:
        drivers[normal_net(left)] = ('assign', normal_net(right), None)

    sys.setrecursionlimit(100000)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                values[current] = rng.getrandbits(VECTORS)
                stack.pop()
                continue
            master, pin, connections = driver
            if master == 'assign':
                pending = [pin] if pin not in values else []
            else:
                names, _ = compiled[(master, pin)]
                pending = [connections.get(name) for name in names
                           if connections.get(name) is not None and connections.get(name) not in values]
            if pending:
                if len(stack) > 200000:
                    raise RuntimeError(f'combinational loop near {current}')
                stack.extend(pending)
                continue
            if master == 'assign':
                values[current] = values[pin]
            else:
                names, code = compiled[(master, pin)]
                scope = {'MASK': MASK}
                for name in names:
                    scope[name] = values.get(connections.get(name), 0)
                values[current] = eval(code, scope) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return values, drivers, registers


# TERMS
# Each term is written in the RTL's register names, which the netlist keeps,
# and every net is compared with it and its complement over random register
# states biased so that the term is often 0 and often 1. A match rests on
# these vectors alone, and the ECO's equivalence proof settles it.
def bits(states, name, start, width):
    # packed arrays are flattened in the netlist's names
    return [states.get((name, (start + bit,)), 0) for bit in range(width)]


def equal_constant(word, constant):
    result = MASK
    for bit, value in enumerate(word):
        result &= value if (constant >> bit) & 1 else ~value & MASK
    return result


def greater(left, right):
    # left > right, unsigned, least significant bit first
    result = 0
    equal = MASK
    for bit in reversed(range(max(len(left), len(right)))):
        a = left[bit] if bit < len(left) else 0
        b = right[bit] if bit < len(right) else 0
        result |= equal & a & ~b
        equal &= ~(a ^ b) & MASK
    return result & MASK


def random_word(rng, width):
    return [rng.getrandbits(VECTORS) for _ in range(width)]


def choose(rng, choices):
    # each vector takes one of the choices, as words of equal width
    width = len(choices[0])
    word = [0] * width
    pick = [rng.randrange(len(choices)) for _ in range(VECTORS)]
    for index, choice in enumerate(choices):
        lanes = 0
        for vector, picked in enumerate(pick):
            if picked == index:
                lanes |= 1 << vector
        for bit in range(width):
            word[bit] |= choice[bit] & lanes
    return word


def constant_word(value, width):
    return [MASK if (value >> bit) & 1 else 0 for bit in range(width)]


def biased_states(rng, ports):
    states = {}

    # register core: address, access kind and state, with the STATUS and ID
    # addresses and the BUSY state frequent
    address = choose(rng, [constant_word(0x0040, 16), constant_word(0x0000, 16), constant_word(0x0044, 16),
                           constant_word(0x0004, 16), constant_word(0x0041, 16), constant_word(0x1040, 16),
                           random_word(rng, 16), random_word(rng, 16)])
    for bit in range(16):
        states[('regs.core.access_address', (bit,))] = address[bit]
    state = choose(rng, [constant_word(1, 3), constant_word(1, 3), random_word(rng, 3)])
    for bit in range(3):
        states[('regs.core.state', (bit,))] = state[bit]

    # crossbar: outstanding counts near each port's limit
    for port in range(ports):
        limit = random_word(rng, 6)
        near = choose(rng, [limit + [0], add_small(limit, 1), add_small(limit, -1), random_word(rng, 7),
                            limit + [0]])
        for bit in range(6):
            states[('regs.core.credit_limit', (6 * port + bit,))] = limit[bit]
        for bit in range(7):
            states[('crossbar.outstanding', (7 * port + bit,))] = near[bit]
    return states


def add_small(word, step):
    # word + step on every vector, seven bits wide
    vectors = [sum(((word[bit] >> vector) & 1) << bit for bit in range(len(word))) for vector in range(VECTORS)]
    result = [0] * 7
    for vector, value in enumerate(vectors):
        value = (value + step) % 128
        for bit in range(7):
            if (value >> bit) & 1:
                result[bit] |= 1 << vector
    return result


def terms(states, ports):
    access = bits(states, 'regs.core.access_address', 0, 16)
    state = bits(states, 'regs.core.state', 0, 3)
    write = states.get(('regs.core.access_write', ()), 0)
    busy = equal_constant(state, 1)
    read = busy & ~write & MASK
    found = {
        'core_reset': ~states.get(('core_reset_sync.q', ()), 0) & MASK,
        'busy': busy,
        'busy_read': read,
        'busy_write': busy & write,
        'address_status': equal_constant(access, 0x0040),
        'address_id': equal_constant(access, 0x0000),
        'status_read': read & equal_constant(access, 0x0040),
        'id_read': read & equal_constant(access, 0x0000),
        'status_write': busy & write & equal_constant(access, 0x0040),
    }
    for port in range(ports):
        limit = bits(states, 'regs.core.credit_limit', 6 * port, 6)
        outstanding = bits(states, 'crossbar.outstanding', 7 * port, 7)
        found[f'credit_free_{port}'] = greater(limit, outstanding)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    instances, assigns, inputs = read_netlist(arguments.netlist)
    rng = random.Random(arguments.seed)
    ports = 8

    # registers are read from the netlist's names, and the bias applies only to those found
    names = {register_key(name) for _, name, _ in instances if register_key(name)}
    states = {key: value for key, value in biased_states(rng, ports).items() if key in names}
    missing = [key for key in biased_states(random.Random(0), ports) if key not in names]
    if missing:
        sys.exit(f'eco_m1_nets: registers not in the netlist: {missing[:5]}')
    # sorted, since a set's order changes with the interpreter's hash seed
    for key in sorted(names):
        states.setdefault(key, rng.getrandbits(VECTORS))
    if ('regs.core.access_write', ()) not in names or ('core_reset_sync.q', ()) not in names:
        sys.exit('eco_m1_nets: regs.core.access_write or core_reset_sync.q is not in the netlist')

    values, drivers, registers = simulate(cells, instances, assigns, inputs, states, rng)
    wanted = terms(states, ports)

    lines = []
    failed = []
    for term, function in wanted.items():
        if function in (0, MASK):
            failed.append(f'{term} is constant under the bias')
            continue
        true_nets = sorted(net for net in drivers if values.get(net) == function)
        inverted = ~function & MASK
        false_nets = sorted(net for net in drivers if values.get(net) == inverted)
        lines.append(f'set eco_term({term},true) {{{" ".join(tcl_word(net) for net in true_nets)}}}')
        lines.append(f'set eco_term({term},inverted) {{{" ".join(tcl_word(net) for net in false_nets)}}}')
        print(f'{term:20s} {len(true_nets):4d} true {len(false_nets):4d} inverted')
    for name in ('regs.core.core_rdata',):
        flops = sorted((key, instance) for key, instance in registers.items() if key[0] == name)
        lines.append(f'set eco_flops({name}) {{{" ".join(tcl_word(instance) for _, instance in flops)}}}')
    if failed:
        sys.exit('eco_m1_nets: ' + '; '.join(failed))
    with open(arguments.out, 'w') as handle:
        handle.write('# Generated by flow/eco_m1_nets.py from the grade\'s final netlist.\n')
        handle.write('\n'.join(lines) + '\n')


def tcl_word(name):
    return '{' + name + '}'


if __name__ == '__main__':
    main()
