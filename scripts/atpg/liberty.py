"""Cell functions read from a Liberty file."""

import re

def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    for match in re.finditer(r'"(?:[^"\\]|\\[\s\S])*"|[(){}:;,]|[^\s(){}:;,"\\]+|\\', text):
        word = match.group(0)
        if word == '\\':
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(path):
    with open(path) as handle:
        words = list(tokens(handle.read()))
    root = Group('root', [])
    stack = [root]
    i = 0
    count = len(words)
    while i < count:
        word = words[i]
        if word == '}':
            stack.pop()
            i += 1
            continue
        if i + 1 < count and words[i + 1] == ':':
            value = []
            i += 2
            while words[i] != ';' and words[i] != '}':
                value.append(words[i])
                i += 1
            if i < count and words[i] == ';':
                i += 1
            stack[-1].attributes[word] = ' '.join(value).strip('"')
            continue
        if i + 1 < count and words[i + 1] == '(':
            args = []
            i += 2
            while words[i] != ')':
                if words[i] != ',':
                    args.append(words[i].strip('"'))
                i += 1
            i += 1
            if i < count and words[i] == '{':
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i += 1
            elif i < count and words[i] == ';':
                i += 1
            continue
        i += 1
    return root


# Boolean expressions
# Operators of Liberty: ! and a trailing ' invert, * & or a blank mean and, + | mean or, ^ is xor.
def parse_function(text):
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()~]", text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        word = take()
        if word in ('!', '~'):
            node = ('not', primary())
        elif word == '(':
            node = expression()
            take()
        elif word == '0':
            node = ('const', 0)
        elif word == '1':
            node = ('const', 1)
        else:
            node = ('pin', word)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def term():
        node = primary()
        while peek() is not None and (peek() in ('*', '&') or peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == '^':
            take()
            node = ('xor', node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, xor_term())
        return node

    tree = expression()
    if position[0] != len(items):
        raise ValueError('unparsed function "%s"' % text)
    return tree


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.flop = None
        self.clock_gate = None
        self.memory = False


def read_cells(path):
    cells = {}
    root = parse(path)
    for library in root.find('library'):
        for group in library.find('cell'):
            cell = Cell(group.args[0])
            for pin in group.find('pin'):
                direction = pin.attributes.get('direction', '').strip('"')
                for name in pin.args:
                    if direction == 'input':
                        cell.inputs.append(name)
                    elif direction == 'output':
                        cell.outputs.append(name)
                    if 'function' in pin.attributes:
                        cell.functions[name] = parse_function(pin.attributes['function'])
            for bus in group.find('bus'):
                cell.memory = True
            flops = group.find('ff')
            if flops:
                ff = flops[0]
                cell.flop = {
                    'state': ff.args,
                    'next_state': parse_function(ff.attributes['next_state']),
                    'clocked_on': parse_function(ff.attributes['clocked_on']),
                    'clear': parse_function(ff.attributes['clear']) if 'clear' in ff.attributes else None,
                    'preset': parse_function(ff.attributes['preset']) if 'preset' in ff.attributes else None,
                }
            gating = group.attributes.get('clock_gating_integrated_cell')
            if gating:
                enable = [pin.args[0] for pin in group.find('pin')
                          if pin.attributes.get('clock_gate_enable_pin') == 'true'
                          or pin.attributes.get('clock_gate_test_pin') == 'true']
                clock = [pin.args[0] for pin in group.find('pin')
                         if pin.attributes.get('clock_gate_clock_pin') == 'true']
                out = [pin.args[0] for pin in group.find('pin')
                       if pin.attributes.get('clock_gate_out_pin') == 'true']
                cell.clock_gate = {'kind': gating, 'enables': enable, 'clock': clock[0], 'out': out[0]}
            cells[cell.name] = cell
    return cells
