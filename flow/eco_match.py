#!/usr/bin/env python3
"""Functional ECO patch: rev B logic that the routed base netlist does not already hold.

Both netlists are simulated with the same random register, port and macro values.
A rev B net whose signature equals a base net (or its complement) is taken from the
base; every other rev B gate in the fan-in of a changed endpoint is copied. The
result is a Tcl file of database edits and a plain-text summary.
"""

import argparse
import collections
import os
import hashlib
import re
import sys

import numpy as np

# 16,384 vectors a salt: at 4,096 a reused base net of head 3's guard that differs in about one
# vector in 5,000 passed the check after the patch, and the proof found it
WORDS = 256
MIN_MINORITY = 16


# liberty: pin directions and output functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == '{':
                    depth += 1
                elif char == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                segment = body[pin.end():pin.end() + 4000]
                cut = re.search(r'\n\s*pin\s*\(', segment)
                if cut:
                    segment = segment[:cut.start()]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]+)"', segment)
                pins[pin.group(1)] = (direction.group(1) if direction else 'input',
                                      function.group(1) if function else None)
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                segment = body[bus.end():bus.end() + 2000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', segment)
                pins[bus.group(1) + '[*]'] = (direction.group(1) if direction else 'input', None)
            area = re.search(r'\n\s*area\s*:\s*([\d.]+)', body)
            pins['@area'] = ('area', float(area.group(1)) if area else 0.0)
            cells.setdefault(name, pins)
    return cells


def truth_tables(library):
    """single-output gates of up to four inputs, by input count and truth table, smallest first"""
    import itertools
    table = {}
    ordered = sorted((pins['@area'][1], name) for name, pins in library.items() if '@area' in pins)
    for area, name in ordered:
        pins = library[name]
        if not name.startswith('sg13g2_') or any(word in name for word in ('dly', 'buf', 'dl', 'df', 'sdf', 'mux4', 'slgcp', 'lgcp', 'tie', 'ebuf', 'einv', 'sighold', 'antenna', 'fill', 'decap')):
            continue
        outputs = [pin for pin, (direction, fn) in pins.items() if direction == 'output' and pin != '@area']
        inputs = sorted(pin for pin, (direction, fn) in pins.items() if direction == 'input' and pin != '@area')
        if len(outputs) != 1 or not pins[outputs[0]][1] or not 1 <= len(inputs) <= 4:
            continue
        code = compile(python_expression(pins[outputs[0]][1]), name, 'eval')
        size = len(inputs)
        for order in itertools.permutations(inputs):
            bits = 0
            for row in range(2 ** size):
                scope = {pin: (row >> index) & 1 for index, pin in enumerate(order)}
                if eval(code, {}, scope) & 1:
                    bits |= 1 << row
            table.setdefault((size, bits), (name, order, outputs[0]))
    return table


def python_expression(function):
    text = function.replace('!', '~').replace('+', '|').replace('*', '&')
    text = re.sub(r'\)\s*\(', ')&(', text)
    text = re.sub(r'(\w)\s+(\w)', r'\1&\2', text)
    text = re.sub(r'(\w)\s+\(', r'\1&(', text)
    text = re.sub(r'\)\s+(\w)', r')&\1', text)
    return text


# netlist

class Netlist:
    def __init__(self, path, library):
        self.instances = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        text = open(path).read()
        header = re.search(r'module\s+\w+\s*\(.*?\);(.*?)(?=\n\s*(sg13g2_|RM_|\\|endmodule))', text, re.S)
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r'\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text):
            for name in names.replace('\n', ' ').split(','):
                name = name.strip()
                if not name:
                    continue
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == 'input' else self.outputs).update(bits)
        for match in re.finditer(r'\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S):
            master, name, body = match.groups()
            if master in ('module', 'input', 'output', 'wire'):
                continue
            pins = {}
            for pin, net in re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', body):
                if net.startswith('{'):
                    bits = [bit.strip() for bit in net.strip('{} \n').split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{index}]'] = bit
                elif net:
                    pins[pin] = net
            self.instances[name] = (master, pins)
            cell = library.get(master, {})
            for pin, net in pins.items():
                direction = self.direction(cell, pin)
                if direction == 'output':
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def direction(cell, pin):
        if pin in cell:
            return cell[pin][0]
        base = re.sub(r'\[\d+\]$', '', pin)
        if base + '[*]' in cell:
            return cell[base + '[*]'][0]
        if re.match(r'[AB]_DOUT', pin):
            return 'output'
        return 'input'


def register_key(name):
    return name.split('$')[0]


def is_register(master):
    return 'dfr' in master or master.startswith('sg13g2_dll') or master.startswith('sg13g2_dlh')


def is_macro(master):
    return master.startswith('RM_')


def random_word(label, salt):
    digest = hashlib.sha256(f'{salt}:{label}'.encode()).digest()
    seed = int.from_bytes(digest[:8], 'little')
    generator = np.random.default_rng(seed)
    return generator.integers(0, 2**64, WORDS, dtype=np.uint64, endpoint=False)


def simulate(netlist, library, salt, bias=None, override=None):
    """signature of every net, with registers, macros and input ports as free values"""
    ones = ~np.zeros(WORDS, np.uint64)
    zeros = np.zeros(WORDS, np.uint64)
    value = {"1'b0": zeros, "1'b1": ones}
    override = override or {}
    gates = []
    compiled = {}
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if is_register(master) and 'Q' in pins:
            registers[register_key(name)] = random_word(register_key(name), salt)
    if bias:
        bias(registers, salt)
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master, {})
        if is_register(master) or is_macro(master) or 'gcp' in master:
            for pin, net in pins.items():
                if Netlist.direction(cell, pin) == 'output':
                    label = register_key(name) if is_register(master) else f'{name}/{pin}'
                    value[net] = registers[label] if label in registers else random_word(label, salt)
        else:
            if master not in compiled:
                compiled[master] = {pin: compile(python_expression(fn), master, 'eval')
                                    for pin, (direction, fn) in cell.items() if direction == 'output' and fn}
            functions = compiled[master]
            if functions:
                gates.append((name, functions))
    for port in netlist.inputs:
        value[port] = random_word(port, salt)
    pending = gates
    while pending:
        waiting = []
        for name, functions in pending:
            master, pins = netlist.instances[name]
            inputs = {pin: net for pin, net in pins.items() if pin not in functions}
            for net in inputs.values():
                if net not in value and net not in netlist.driver:
                    value[net] = random_word(net, salt)
            if all(net in value for net in inputs.values()):
                scope = {pin: value[net] for pin, net in inputs.items()}
                for pin, code in functions.items():
                    if pin in pins:
                        result = eval(code, {}, scope)
                        if isinstance(result, int):
                            result = ones if result else zeros
                        value[pins[pin]] = override.get(pins[pin], result)
            else:
                waiting.append((name, functions))
        if len(waiting) == len(pending):
            raise RuntimeError(f'combinational loop or undriven logic: {len(waiting)} gates left')
        pending = waiting
    return value


def minority(signature):
    count = sum(bin(int(word)).count('1') for word in signature)
    return min(count, WORDS * 64 - count)


# patch

class Patch:
    """edits to the base netlist, applied to it as they are made"""

    def __init__(self, netlist, library, prefix):
        self.netlist = netlist
        self.library = library
        self.prefix = prefix
        self.edits = []
        self.added = collections.Counter()
        self.added_names = []
        self.removed = []
        self.sources = {}
        self.count = 0

    def _name(self, kind):
        self.count += 1
        return f'{self.prefix}_{kind}{self.count}'

    def new_net(self):
        net = self._name('net')
        self.edits.append(('net', net))
        return net

    def add_cell(self, master, pins, name=None):
        name = name or self._name('cell')
        self.edits.append(('inst', name, master))
        self.netlist.instances[name] = (master, dict(pins))
        cell = self.library.get(master, {})
        for pin, net in pins.items():
            self.edits.append(('connect', name, pin, net))
            if Netlist.direction(cell, pin) == 'output':
                self.netlist.driver[net] = (name, pin)
            else:
                self.netlist.loads[net].append((name, pin))
        self.added[master] += 1
        self.added_names.append(name)
        return name

    def rewire(self, instance, pin, net):
        master, pins = self.netlist.instances[instance]
        old = pins[pin]
        self.netlist.loads[old].remove((instance, pin))
        pins[pin] = net
        self.netlist.loads[net].append((instance, pin))
        self.edits.append(('reconnect', instance, pin, net))

    def remove_dead(self, keep):
        """remove gates that drive nothing, again until none is left"""
        changed = True
        while changed:
            changed = False
            for name, (master, pins) in list(self.netlist.instances.items()):
                if name in keep or is_register(master) or is_macro(master) or 'gcp' in master:
                    continue
                cell = self.library.get(master, {})
                outputs = [net for pin, net in pins.items() if Netlist.direction(cell, pin) == 'output']
                if not outputs or master.startswith(('sg13g2_tie', 'sg13g2_antenna', 'sg13g2_fill', 'sg13g2_decap')):
                    continue
                if any(self.netlist.loads.get(net) for net in outputs) or any(net in self.netlist.outputs for net in outputs):
                    continue
                for pin, net in pins.items():
                    if Netlist.direction(cell, pin) != 'output':
                        self.netlist.loads[net].remove((name, pin))
                    else:
                        self.netlist.driver.pop(net, None)
                del self.netlist.instances[name]
                if name in self.added_names:
                    self.added_names.remove(name)
                    self.added[master] -= 1
                    self.edits = [edit for edit in self.edits if not (len(edit) > 1 and edit[1] == name)]
                else:
                    self.removed.append((name, master))
                    self.edits = [edit for edit in self.edits if not (edit[0] == 'reconnect' and edit[1] == name)]
                    self.edits.append(('remove', name))
                changed = True


def verilog_expression(function, pins):
    text = function.replace('!', '~').replace('+', '|').replace('*', '&')
    text = re.sub(r'\)\s*\(', ')&(', text)
    text = re.sub(r'(\w)\s+(\w)', r'\1&\2', text)
    text = re.sub(r'(\w)\s+\(', r'\1&(', text)
    text = re.sub(r'\)\s+(\w)', r')&\1', text)
    return re.sub(r'\b([A-Z]\w*)\b', lambda match: pins[match.group(1)], text)


def remap(patch, library, command, folder):
    """map the added gates again as one block, which folds inverters and merges copies"""
    import os
    import subprocess
    netlist = patch.netlist
    cells = [name for name in patch.added_names
             if not is_register(netlist.instances[name][0])]
    if not cells:
        return
    members = set(cells)
    driven = {}
    for name in cells:
        master, pins = netlist.instances[name]
        cell = library[master]
        for pin, net in pins.items():
            if Netlist.direction(cell, pin) == 'output':
                driven[net] = name
    inputs = []
    for name in cells:
        for pin, net in netlist.instances[name][1].items():
            if Netlist.direction(library[netlist.instances[name][0]], pin) != 'output' and net not in driven and net not in inputs:
                inputs.append(net)
    outputs = [net for net in driven if any(load not in members for load, _ in netlist.loads.get(net, []))]
    ports = {net: f'in{index}' for index, net in enumerate(inputs)}
    ports.update({net: f'out{index}' for index, net in enumerate(outputs)})
    wires = {net: ports.get(net, f'w{index}') for index, net in enumerate(driven)}
    lines = ['module eco_patch (' + ', '.join([f'input in{i}' for i in range(len(inputs))] +
                                             [f'output out{i}' for i in range(len(outputs))]) + ');']
    for net, wire in wires.items():
        if net not in outputs:
            lines.append(f'  wire {wire};')
    for name in cells:
        master, pins = netlist.instances[name]
        cell = library[master]
        names = {pin: (ports.get(net) or wires.get(net)) for pin, net in pins.items()}
        for pin, net in pins.items():
            if Netlist.direction(cell, pin) == 'output':
                lines.append(f'  assign {names[pin]} = {verilog_expression(cell[pin][1], names)};')
    lines.append('endmodule')
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, 'eco_patch.v')
    result = os.path.join(folder, 'eco_patch_mapped.v')
    open(source, 'w').write('\n'.join(lines) + '\n')
    run = subprocess.run(command.format(source=source, out=result), shell=True,
                         stdout=open(os.path.join(folder, 'eco_patch.log'), 'w'), stderr=subprocess.STDOUT)
    if run.returncode != 0:
        raise SystemExit(f'remapping the patch failed, see {folder}/eco_patch.log')
    mapped = Netlist(result, library)

    # take the old gates out and the mapped ones in
    for name in cells:
        master, pins = netlist.instances.pop(name)
        cell = library[master]
        for pin, net in pins.items():
            if Netlist.direction(cell, pin) == 'output':
                netlist.driver.pop(net, None)
            else:
                netlist.loads[net].remove((name, pin))
        patch.added[master] -= 1
        patch.added_names.remove(name)
        patch.sources.pop(name, None)
    patch.edits = [edit for edit in patch.edits if not (len(edit) > 1 and edit[1] in members)]
    kept_nets = set(inputs) | set(outputs)
    patch.edits = [edit for edit in patch.edits if not (edit[0] == 'net' and edit[1] in driven and edit[1] not in outputs)]
    by_port = {port: net for net, port in ports.items()}
    internal = {}

    def base_net(net):
        net = net.lstrip('\\').strip()
        if net in by_port:
            return by_port[net]
        if net not in internal:
            internal[net] = patch.new_net()
        return internal[net]

    for name, (master, pins) in mapped.instances.items():
        patch.add_cell(master, {pin: base_net(net) for pin, net in pins.items()})
    for index, net in enumerate(outputs):
        if f'out{index}' not in mapped.driver:
            raise SystemExit(f'mapped patch leaves out{index} undriven')
    return len(cells), len(mapped.instances)


def endpoints(netlist, library):
    """register data, macro and clock-gate inputs and output ports, by a key common to both netlists"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library.get(master, {})
        if is_register(master):
            if 'D' in pins:
                found[('register', register_key(name), 'D')] = (name, 'D', pins['D'])
        elif is_macro(master) or 'gcp' in master:
            for pin, net in pins.items():
                if Netlist.direction(cell, pin) == 'output' or 'CLK' in pin:
                    continue
                found[('cell', name, pin)] = (name, pin, net)
    for port in netlist.outputs:
        if not port.startswith('scan_out'):
            found[('port', port, '')] = (None, None, port)
    return found


def fanout_endpoints(netlist, library, endpoint_pins):
    """for each net, the endpoints that it reaches through gates"""
    memo = {}
    sys.setrecursionlimit(100000)

    def reach(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        result = set()
        if net in endpoint_pins.get(('port', net), ()):
            result.add(('port', net, ''))
        for instance, pin in netlist.loads.get(net, []):
            key = endpoint_pins.get((instance, pin))
            if key is not None:
                result.add(key)
                continue
            master, pins = netlist.instances[instance]
            if is_register(master) or is_macro(master) or 'gcp' in master:
                continue
            cell = library.get(master, {})
            for other, out in pins.items():
                if Netlist.direction(cell, other) == 'output':
                    result |= reach(out)
        if net in netlist.outputs:
            result.add(('port', net, ''))
        memo[net] = frozenset(result)
        return memo[net]

    return reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='routed base netlist')
    parser.add_argument('--revised', required=True, help='synthesized rev B netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--roles', required=True, help='module that gives the signatures of replaced base signals')
    parser.add_argument('--guard', default='u_guard', help='instance name of the kept module that holds the new signals')
    parser.add_argument('--tcl', required=True, help='database edits to write')
    parser.add_argument('--summary', required=True)
    parser.add_argument('--prefix', default='eco_revb')
    parser.add_argument('--remap', help='command that maps {source} to {out} with the library')
    parser.add_argument('--work', default='.', help='folder for the remapping files')
    parser.add_argument('--mend', action='store_true',
                        help='let one gate mend an endpoint, from nets that read only what the rev B function reads')
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    sys.setrecursionlimit(100000)
    library = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, library)
    revised = Netlist(arguments.revised, library)
    roles = __import__('importlib').import_module(arguments.roles)
    bias = roles.bias
    salts = ('first', 'second')
    revised_values = [simulate(revised, library, salt, bias=bias) for salt in salts]

    def signature(values, net):
        return np.concatenate([values[0][net], values[1][net]])

    def key(array):
        return array.tobytes()

    def inverse(array):
        return ~array

    base_values = [simulate(base, library, salt, bias=bias) for salt in salts]
    original_pins = {name: dict(pins) for name, (master, pins) in base.instances.items()}
    original_nets = set(base.driver) | set(base.loads) | base.inputs | base.outputs
    base_endpoints = endpoints(base, library)
    revised_endpoints = endpoints(revised, library)

    def changed_endpoints(values):
        changed = set()
        base_endpoints = endpoints(base, library)
        for name, (instance, pin, net) in revised_endpoints.items():
            if name not in base_endpoints:
                continue
            base_net = base_endpoints[name][2]
            if net in ("1'b0", "1'b1") or base_net in ("1'b0", "1'b1"):
                if net != base_net and not (name[0] == 'cell' and 'BIST' in name[2]):
                    changed.add(name)
                continue
            if not np.array_equal(signature(revised_values, net), signature(values, base_net)):
                changed.add(name)
        return changed

    changed = changed_endpoints(base_values)
    first_changed = sorted(changed)
    patch = Patch(base, library, arguments.prefix)

    base_registers = {register_key(name): name for name, (master, _) in base.instances.items() if is_register(master)}
    revised_registers = {register_key(name): name for name, (master, _) in revised.instances.items() if is_register(master)}

    # logic levels from the registers, ports and macros, so that of nets that look alike the
    # nearest to the sources is taken: a far one may only agree in states that were not drawn
    depth = {}

    def level(net):
        if net in depth:
            return depth[net]
        depth[net] = 0
        driver = base.driver.get(net)
        if driver is not None:
            master, pins = base.instances[driver[0]]
            if not (is_register(master) or is_macro(master) or 'gcp' in master):
                depth[net] = 1 + max((level(other) for pin, other in pins.items() if pin != driver[1]), default=0)
        return depth[net]

    # base nets by signature, preferring nets not behind hold delay cells, then the shallowest
    def index_signatures(values):
        table = {}

        def rank(net):
            driver = base.driver.get(net)
            master = base.instances[driver[0]][0] if driver else ''
            return ('dlygate' in master, level(net), len(base.loads.get(net, [])), net)

        for net in sorted(values[0], key=rank):
            if net in ("1'b0", "1'b1"):
                continue
            table.setdefault(key(signature(values, net)), net)
        return table

    by_signature = index_signatures(base_values)
    ties = {}
    for name, (master, pins) in base.instances.items():
        if master in ('sg13g2_tielo', 'sg13g2_tiehi'):
            ties.setdefault(master, next(iter(pins.values())))

    resolved = {}
    inverted = {}
    gates = truth_tables(library)

    def invert(net):
        if net not in inverted:
            out = patch.new_net()
            patch.add_cell('sg13g2_inv_1', {'A': net, 'Y': out})
            inverted[net] = out
        return inverted[net]

    def resolve(net):
        """a base net with the function of a rev B net, copying rev B gates where none exists"""
        if net in resolved:
            return resolved[net]
        driver = revised.driver.get(net)
        if driver is None:
            if net in revised.inputs:
                resolved[net] = net
                return net
            raise SystemExit(f'undriven rev B net {net}')
        name, pin = driver
        master, pins = revised.instances[name]
        if is_register(master):
            register = register_key(name)
            if register in base_registers:
                resolved[net] = base.instances[base_registers[register]][1][pin]
                return resolved[net]
            out = patch.new_net()
            resolved[net] = out
            add_register(name, out)
            return out
        if is_macro(master):
            resolved[net] = base.instances[name][1][pin]
            return resolved[net]
        if master in ties:
            resolved[net] = ties[master]
            return resolved[net]
        sig = signature(revised_values, net)
        if minority(sig) >= MIN_MINORITY:
            if key(sig) in by_signature:
                resolved[net] = by_signature[key(sig)]
                return resolved[net]
            if key(inverse(sig)) in by_signature and not master.startswith('sg13g2_inv'):
                resolved[net] = invert(by_signature[key(inverse(sig))])
                return resolved[net]
        out = patch.new_net()
        resolved[net] = out
        inputs = [other for other in pins if other != pin]
        literals = [literal(pins[other]) for other in inputs]
        cell = library.get(master, {})
        if any(negated for _, negated in literals) and cell.get(pin, (None, None))[1] and len(inputs) <= 4:
            # fold the inversions into another gate of the library where one fits
            code = compile(python_expression(cell[pin][1]), master, 'eval')
            bits = 0
            for row in range(2 ** len(inputs)):
                scope = {other: ((row >> index) & 1) ^ int(literals[index][1]) for index, other in enumerate(inputs)}
                if eval(code, {}, scope) & 1:
                    bits |= 1 << row
            found = gates.get((len(inputs), bits))
            if found:
                other_master, order, output = found
                copy = {output: out}
                for index, other_pin in enumerate(order):
                    copy[other_pin] = literals[index][0]
                patch.sources[patch.add_cell(other_master, copy)] = name
                return out
        copy = {pin: out}
        for other, (other_net, negated) in zip(inputs, literals):
            copy[other] = invert(other_net) if negated else other_net
        patch.sources[patch.add_cell(master, copy)] = name
        return out

    def literal(net):
        """a base net for a rev B net, possibly of the opposite polarity"""
        if net in resolved:
            return resolved[net], False
        driver = revised.driver.get(net)
        if driver and not (is_register(revised.instances[driver[0]][0]) or is_macro(revised.instances[driver[0]][0])):
            sig = signature(revised_values, net)
            if minority(sig) >= MIN_MINORITY and key(sig) not in by_signature and key(inverse(sig)) in by_signature:
                return by_signature[key(inverse(sig))], True
        return resolve(net), False

    added_registers = []

    def add_register(name, q_net):
        master, pins = revised.instances[name]
        # scan twin, stitched by the layout stage
        scan_master = master.replace('sg13g2_dfrbpq', 'sg13g2_sdfrbpq')
        reset = reset_net(pins['RESET_B'])
        patch.add_cell(scan_master, {'Q': q_net, 'CLK': '@clock', 'RESET_B': reset,
                                     'SCE': '@scan_enable', 'SCD': '@scan_in'}, name=name)
        added_registers.append((name, pins['D']))

    def reset_net(net):
        candidates = []
        for other, pin in revised.loads.get(net, []):
            register = register_key(other)
            if pin == 'RESET_B' and register in base_registers:
                base_net = base.instances[base_registers[register]][1]['RESET_B']
                candidates.append((len(base.loads.get(base_net, [])), base_net))
        if not candidates:
            raise SystemExit(f'no base register shares the reset net {net}')
        return min(candidates)[1]

    # replaced signals: base nets whose loads now want a new rev B signal
    endpoint_pins = {(instance, pin): name for name, (instance, pin, net) in base_endpoints.items() if instance}
    reach = fanout_endpoints(base, library, endpoint_pins)
    report = []

    def pin_targets(instance, pin):
        if endpoint_pins.get((instance, pin)) is not None:
            return {endpoint_pins[(instance, pin)]}
        master, pins = base.instances[instance]
        cell = library.get(master, {})
        targets = set()
        for other, out in pins.items():
            if Netlist.direction(cell, other) == 'output':
                targets |= reach(out)
        return targets

    for role in roles.roles(base, base_values, base_registers, revised, revised_values, revised_registers):
        old = role['signature']
        family = [(net, False) for net in base_values[0] if np.array_equal(signature(base_values, net), old)]
        family += [(net, True) for net in base_values[0] if np.array_equal(signature(base_values, net), ~old)]
        # where the role asks, the base's buffer trees stay: a net that a buffer or inverter copies from
        # another net of the family keeps its driver, which follows the new signal through that net
        if role.get('through_buffers'):
            members = {net for net, _ in family}

            def copied(net):
                driver = base.driver.get(net)
                if driver is None:
                    return False
                master, pins = base.instances[driver[0]]
                return (re.match(r'sg13g2_(buf|inv)_', master) is not None
                        and any(other in members for pin, other in pins.items() if pin != driver[1]))
            family = [(net, negated) for net, negated in family if not copied(net)]
        loads = []
        for net, negated in family:
            for instance, pin in list(base.loads.get(net, [])):
                if instance in patch.added_names:
                    continue
                loads.append((instance, pin, negated, pin_targets(instance, pin)))
        # endpoints that keep the old signal although they change for another role's sake
        kept = {endpoint for endpoint in changed if any(part in endpoint[1] for part in role.get('keep', []))}
        role_changed = changed - kept
        wanted = [load for load in loads if load[3] & role_changed]
        if not wanted:
            report.append(f'role {role["name"]}: no changed endpoint behind it')
            continue
        toward = set().union(*(load[3] for load in wanted)) & role_changed

        # the new signal: the rev B net of the role's new function, or else the net leaving the
        # head's kept module that makes those endpoints match
        prefix = role['instance'] + '.' + arguments.guard + '.'
        candidates = []
        if 'new_signature' in role:
            wanted_key = key(role['new_signature'])
            candidates = [net for net in revised_values[0] if net in revised.driver
                          and key(signature(revised_values, net)) == wanted_key][:4]
        if not candidates:
            for net, (driver, pin) in revised.driver.items():
                if not driver.lstrip('\\').startswith(prefix):
                    continue
                if any(not load.lstrip('\\').startswith(prefix) for load, _ in revised.loads.get(net, [])):
                    candidates.append(net)
        scores = []
        for candidate in candidates:
            new = [revised_values[index][candidate] for index in range(2)]
            matched = 0
            trial = [simulate(base, library, salts[index], bias=bias,
                              override={net: (~new[index] if negated else new[index]) for net, negated in family})
                     for index in range(2)]
            for endpoint in toward:
                if endpoint in revised_endpoints and np.array_equal(
                        signature(trial, base_endpoints[endpoint][2]),
                        signature(revised_values, revised_endpoints[endpoint][2])):
                    matched += 1
            scores.append((matched, candidate))
        scores.sort(reverse=True)
        report.append(f'role {role["name"]}: {len(toward)} changed endpoints behind it, candidates {scores}')
        best = scores[0][1] if scores and scores[0][0] > 0 else None
        if 'new_options' in role:
            # an AND of nets that carry the parts, taken from the base where it has them
            def available(part):
                if key(part) in by_signature:
                    return 0
                if key(~part) in by_signature:
                    return 1
                if any(key(signature(revised_values, net)) == key(part) for net in revised_values[0] if net in revised.driver):
                    return 2
                return None
            choice = None
            for option in role['new_options']:
                costs = [available(part) for part in option]
                if None not in costs and (choice is None or sum(costs) < choice[0]):
                    choice = (sum(costs), option, costs)
            if choice is None:
                raise SystemExit(f'role {role["name"]}: no option of parts is available')
            parts = []
            for part, cost in zip(choice[1], choice[2]):
                if cost == 0:
                    parts.append(by_signature[key(part)])
                elif cost == 1:
                    parts.append(invert(by_signature[key(~part)]))
                else:
                    parts.append(resolve(next(net for net in revised_values[0] if net in revised.driver
                                              and key(signature(revised_values, net)) == key(part))))
            new_net = patch.new_net()
            gate = {2: 'sg13g2_and2_1', 3: 'sg13g2_and3_1', 4: 'sg13g2_and4_1'}[len(parts)]
            pins = dict(zip('ABCD', parts))
            pins['X'] = new_net
            patch.add_cell(gate, pins)
            best = 'and of ' + ' '.join(parts)
        elif best is None:
            report.append(f'role {role["name"]}: no net of {prefix} serves; left to cone copies')
            continue
        else:
            new_net = resolve(best)
        new_inverted = None

        # base gates that feed the new logic keep their function, so only copies of them may move
        protected = set()
        stack = [net for name in patch.added_names for pin, net in base.instances[name][1].items()
                 if Netlist.direction(library.get(base.instances[name][0], {}), pin) != 'output']
        while stack:
            net = stack.pop()
            driver = base.driver.get(net)
            if driver is None or driver[0] in protected or driver[0] in patch.added_names:
                continue
            master, pins = base.instances[driver[0]]
            if is_register(master) or is_macro(master) or 'gcp' in master:
                continue
            protected.add(driver[0])
            stack.extend(n for p, n in pins.items() if p != driver[1])
        rewired = copied = 0

        def target_net(negated):
            nonlocal new_inverted
            if not negated:
                return new_net
            if new_inverted is None:
                new_inverted = invert(new_net)
            return new_inverted

        def split(instance, pin, source):
            """give a gate's changed fanout a copy whose pin reads the new signal"""
            nonlocal copied
            master, pins = base.instances[instance]
            cell = library.get(master, {})
            outputs = {other: out for other, out in pins.items() if Netlist.direction(cell, other) == 'output'}
            copy_pins = dict(pins)
            copy_pins[pin] = source
            new_outputs = {}
            for other, out in outputs.items():
                new_outputs[other] = patch.new_net()
                copy_pins[other] = new_outputs[other]
            name = patch.add_cell(master, copy_pins)
            copied += 1
            for other, out in outputs.items():
                for load, load_pin in list(base.loads.get(out, [])):
                    if load == name or load in patch.added_names:
                        continue
                    endpoint = endpoint_pins.get((load, load_pin))
                    if endpoint is not None:
                        targets = {endpoint}
                    else:
                        load_master, load_pins = base.instances[load]
                        load_cell = library.get(load_master, {})
                        targets = set()
                        for o, n in load_pins.items():
                            if Netlist.direction(load_cell, o) == 'output':
                                targets |= reach(n)
                    if not targets & role_changed:
                        continue
                    if targets <= role_changed and load not in protected:
                        patch.rewire(load, load_pin, new_outputs[other])
                    else:
                        split(load, load_pin, new_outputs[other])

        for instance, pin, negated, targets in wanted:
            source = target_net(negated)
            if targets <= role_changed and instance not in protected:
                patch.rewire(instance, pin, source)
                rewired += 1
            else:
                split(instance, pin, source)
        report.append(f'role {role["name"]}: {len(family)} base nets, {len(wanted)} loads toward changed endpoints, '
                      f'{rewired} rewired, {copied} gates split, new signal from {best}')

    # what is still unlike the rev B netlist takes a copy of its rev B cone
    patched_values = [simulate(base, library, salt, bias=bias) for salt in salts]
    by_signature = index_signatures(patched_values)
    still = changed_endpoints(patched_values)

    # an endpoint that one gate can mend, from its old function and a net of the same function
    # as the difference, takes that gate
    def rank(net):
        driver = base.driver.get(net)
        master = base.instances[driver[0]][0] if driver else ''
        return ('dlygate' in master, level(net), len(base.loads.get(net, [])), net)

    candidates = sorted((net for net in patched_values[0] if net not in ("1'b0", "1'b1")), key=rank)
    matrix = np.stack([signature(patched_values, net) for net in candidates])
    # registers, ports and macro pins in a net's fan-in, by the names common to both netlists
    def support(netlist, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = netlist.driver.get(net)
        if driver is None:
            found = frozenset([net])
        else:
            master, pins = netlist.instances[driver[0]]
            if is_register(master):
                found = frozenset([register_key(driver[0])])
            elif is_macro(master) or 'gcp' in master:
                found = frozenset([f'{driver[0]}/{driver[1]}'])
            else:
                found = frozenset().union(*(support(netlist, other, memo)
                                            for pin, other in pins.items() if pin != driver[1]))
        memo[net] = found
        return found

    base_memo = {}
    revised_memo = {}
    mended = 0
    for name in sorted(still) if arguments.mend else []:
        instance, pin, net = endpoints(base, library)[name]
        if instance is None:
            raise SystemExit(f'output port {net} changes function')
        old = signature(patched_values, net)
        new = signature(revised_values, revised_endpoints[name][2])
        if minority(new) < MIN_MINORITY:
            continue
        # a mending net may only read what the rev B function reads, and new nets come first
        allowed = support(revised, revised_endpoints[name][2], revised_memo)

        def fits(index):
            return support(base, candidates[index], base_memo) <= allowed

        def first(found):
            found = sorted(found, key=lambda index: (not candidates[index].startswith(arguments.prefix), index))
            return next((index for index in found if fits(index)), None)

        if support(base, net, base_memo) - allowed:
            continue
        same = first(np.flatnonzero((matrix == new).all(axis=1)))
        if same is not None:
            patch.rewire(instance, pin, candidates[same])
            mended += 1
            continue
        for gate, test, pins in (('sg13g2_or2_1', lambda: (old | matrix) == new, ('A', 'B')),
                                 ('sg13g2_and2_1', lambda: (old & matrix) == new, ('A', 'B')),
                                 ('sg13g2_nand2b_1', lambda: (old | ~matrix) == new, ('A_N', 'B')),
                                 ('sg13g2_nor2b_1', lambda: (old & ~matrix) == new, ('B_N', 'A')),
                                 ('sg13g2_xor2_1', lambda: (old ^ matrix) == new, ('A', 'B'))):
            found = first(np.flatnonzero(test().all(axis=1)))
            if found is not None:
                out = patch.new_net()
                output = 'X' if gate in ('sg13g2_or2_1', 'sg13g2_and2_1', 'sg13g2_xor2_1') else 'Y'
                patch.add_cell(gate, {pins[0]: net, pins[1]: candidates[found], output: out})
                patch.rewire(instance, pin, out)
                mended += 1
                break
    report.append(f'endpoints mended by one gate or a net of their own function: {mended}')

    still = changed_endpoints([simulate(base, library, salt, bias=bias) for salt in salts])
    for name in sorted(still):
        instance, pin, net = endpoints(base, library)[name]
        patch.rewire(instance, pin, resolve(revised_endpoints[name][2]))
    index = 0
    while index < len(added_registers):
        name, d_net = added_registers[index]
        patch.rewire(name, 'D', resolve(d_net)) if 'D' in base.instances[name][1] else None
        if 'D' not in base.instances[name][1]:
            base.instances[name][1]['D'] = resolve(d_net)
            base.loads[base.instances[name][1]['D']].append((name, 'D'))
            patch.edits.append(('connect', name, 'D', base.instances[name][1]['D']))
        index += 1

    patch.remove_dead(keep=set())
    modules = collections.Counter()
    for name in patch.added_names:
        source = patch.sources.get(name)
        master = base.instances[name][0]
        if is_register(master):
            modules['new registers'] += 1
        elif source is None:
            modules['split or inverter'] += 1
        else:
            modules['rev B ' + (re.sub(r'\.[^.]*$', '', source.lstrip('\\')) if '.' in source else 'top level')] += 1
    for module, count in sorted(modules.items()):
        report.append(f'added before mapping: {module} {count}')
    reach_now = fanout_endpoints(base, library, {(instance, pin): name for name, (instance, pin, net)
                                                 in endpoints(base, library).items() if instance})
    with open(os.path.join(arguments.work, 'added_before_mapping.txt'), 'w') as out:
        for name in patch.added_names:
            master, pins = base.instances[name]
            outputs = [net for pin, net in pins.items() if Netlist.direction(library.get(master, {}), pin) == 'output']
            targets = sorted({target[1] for net in outputs for target in reach_now(net)})
            out.write(f'{name} {master} {patch.sources.get(name, "-")} -> {" ".join(targets[:6])}\n')
    if arguments.remap:
        before, after = remap(patch, library, arguments.remap, arguments.work)
        report.append(f'patch gates mapped again as one block: {before} before, {after} after')
        patch.remove_dead(keep=set())

    # every endpoint must now equal the rev B netlist's
    final_values = [simulate(base, library, salt, bias=bias) for salt in salts]
    left = changed_endpoints(final_values)
    new_keys = {register_key(name) for name, _ in added_registers}
    missing = sorted(set(revised_registers) - set(base_registers) - new_keys)
    lost = sorted(set(base_registers) - set(revised_registers))
    if lost:
        raise SystemExit(f'the rev B netlist lacks {len(lost)} base registers, such as {lost[0]}')

    def database_name(name):
        if name.startswith('\\'):
            return name[1:].replace('[', '\\[').replace(']', '\\]')
        return name

    # the edits, from the patched netlist as it stands: new nets, new cells, changed pins, removals
    edits = []
    added = [name for name in patch.added_names if name in base.instances]
    wanted_nets = []
    changed_pins = []
    for name, pins in original_pins.items():
        if name not in base.instances:
            continue
        for pin, net in base.instances[name][1].items():
            if pins.get(pin) != net:
                changed_pins.append((name, pin, net))
    for name in added:
        wanted_nets.extend(net for net in base.instances[name][1].values() if not net.startswith('@'))
    wanted_nets.extend(net for _, _, net in changed_pins)
    for net in dict.fromkeys(wanted_nets):
        if net not in original_nets:
            edits.append(('net', net))
    for name in added:
        edits.append(('inst', name, base.instances[name][0]))
        for pin, net in base.instances[name][1].items():
            edits.append(('connect', name, pin, net))
    for name, pin, net in changed_pins:
        edits.append(('reconnect', name, pin, net))
    for name, master in patch.removed:
        edits.append(('remove', name))

    with open(arguments.tcl, 'w') as out:
        for edit in edits:
            fields = [edit[0]] + [database_name(str(field)) for field in edit[1:]]
            out.write(' '.join('{' + field + '}' for field in fields) + '\n')

    with open(arguments.summary, 'w') as out:
        out.write(f'endpoints unlike the rev B netlist before the patch: {len(first_changed)}\n')
        for name in first_changed:
            out.write(f'  {name[1]} {name[2]}\n')
        for line in report:
            out.write(line + '\n')
        out.write(f'endpoints unlike the rev B netlist after the patch: {len(left)}\n')
        for name in sorted(left):
            out.write(f'  {name[1]} {name[2]}\n')
        out.write(f'registers added: {len(added_registers)}\n')
        for name, _ in added_registers:
            out.write(f'  {name}\n')
        out.write(f'base cells removed, left without a load: {len(patch.removed)}\n')
        for name, master in patch.removed:
            out.write(f'  {name} {master}\n')
        out.write(f'gates copied from the rev B netlist: {len(patch.sources)}\n')
        for name, source in sorted(patch.sources.items()):
            if name in patch.added_names:
                out.write(f'  {name} {base.instances[name][0]} from {source}\n')
        out.write(f'cells added: {sum(patch.added.values())}\n')
        for master, count in sorted(patch.added.items()):
            if count:
                out.write(f'  {master} {count}\n')
    print(open(arguments.summary).read())
    if left or missing:
        raise SystemExit('the patched netlist does not match the rev B netlist')


if __name__ == '__main__':
    main()
