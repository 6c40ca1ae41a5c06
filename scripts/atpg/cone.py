"""SAT check of one stuck-at fault on its cone, in the same three-valued logic as the simulator.

A signal is a pair of literals (one, zero). A known signal has zero == -one; an unknown source has
both false, so the solver can never count on a value that the tester cannot set.
"""

from pysat.solvers import Solver

import model as M


class Cone:
    def __init__(self, test_model, relax=()):
        self.model = test_model
        self.relax = set(relax)

    def encode(self, fault, observed, reach, budget):
        """Returns ('sat', {node: bit}), ('unsat', None) or ('aborted', None)."""
        tm = self.model
        kind, start, pin, stuck = fault[0], fault[1], fault[2], fault[3]

        # Fanout cone of the fault, as far as it reaches an observation
        forward = []
        seen = {start}
        stack = [start]
        while stack:
            node = stack.pop()
            forward.append(node)
            for load in tm.fanout[node]:
                if load not in seen and reach[load]:
                    seen.add(load)
                    stack.append(load)
        targets = [node for node in forward if node in observed]
        if not targets:
            return 'unsat', None
        faulty_nodes = seen

        # Fanin of the fanout cone
        support = set()
        stack = list(forward)
        while stack:
            node = stack.pop()
            if node in support:
                continue
            support.add(node)
            stack.extend(tm.fanin[node])
        position = tm.position
        ordered = sorted(support, key=position.__getitem__)

        clauses = []
        counter = [1]

        def variable():
            counter[0] += 1
            return counter[0]

        true = 1
        clauses.append([true])

        def lit_and(a, b):
            if a == -true or b == -true:
                return -true
            if a == true:
                return b
            if b == true or a == b:
                return a
            if a == -b:
                return -true
            y = variable()
            clauses.extend(([-y, a], [-y, b], [y, -a, -b]))
            return y

        def lit_or(a, b):
            return -lit_and(-a, -b)

        def lit_xor(a, b):
            if a == -true:
                return b
            if b == -true:
                return a
            if a == true:
                return -b
            if b == true:
                return -a
            if a == b:
                return -true
            if a == -b:
                return true
            y = variable()
            clauses.extend(([-y, a, b], [-y, -a, -b], [y, -a, b], [y, a, -b]))
            return y

        def run(program, slots):
            slots = list(slots)
            for op, a, b in tm.programs[program]:
                p = slots[a]
                q = slots[b] if op in (M.AND, M.OR, M.XOR) else None
                if op == M.NOT:
                    r = (p[1], p[0])
                elif op == M.BUF:
                    r = p
                elif op == M.ZERO:
                    r = (-true, true)
                elif op == M.ONE:
                    r = (true, -true)
                elif p[1] == -p[0] and q[1] == -q[0]:
                    y = {M.AND: lit_and, M.OR: lit_or, M.XOR: lit_xor}[op](p[0], q[0])
                    r = (y, -y)
                elif op == M.AND:
                    r = (lit_and(p[0], q[0]), lit_or(p[1], q[1]))
                elif op == M.OR:
                    r = (lit_or(p[0], q[0]), lit_and(p[1], q[1]))
                else:
                    r = (lit_or(lit_and(p[0], q[1]), lit_and(p[1], q[0])),
                         lit_or(lit_and(p[0], q[0]), lit_and(p[1], q[1])))
                slots.append(r)
            return slots[-1]

        known_one = (true, -true)
        known_zero = (-true, true)
        unknown = (-true, -true)
        good = {}
        sources = {}
        for node in ordered:
            k = tm.kind[node]
            if k == M.GATE:
                good[node] = run(tm.program[node], [good[source] for source in tm.fanin[node]])
            elif k == M.CONST0:
                good[node] = known_zero
                if node in tm.tie_nodes and 'tie' in self.relax:
                    v = variable()
                    good[node] = (v, -v)
                    sources[node] = v
            elif k == M.CONST1:
                good[node] = known_one
                if node in tm.tie_nodes and 'tie' in self.relax:
                    v = variable()
                    good[node] = (v, -v)
                    sources[node] = v
            elif k == M.UNKNOWN:
                good[node] = unknown
                if tm.unknown_kind.get(node) in self.relax:
                    v = variable()
                    good[node] = (v, -v)
            else:
                held = tm.held.get(node)
                if held is not None and tm.held_group[node] not in self.relax:
                    good[node] = known_one if held[0] == '1' else known_zero
                else:
                    v = variable()
                    good[node] = (v, -v)
                    sources[node] = v

        # Faulty machine over the fanout cone
        faulty = {}
        stuck_pair = known_one if stuck else known_zero
        for node in ordered:
            if node not in faulty_nodes:
                continue
            if node == start:
                if kind == 0:
                    faulty[node] = stuck_pair
                else:
                    slots = [good[source] for source in tm.fanin[node]]
                    slots[pin] = stuck_pair
                    faulty[node] = run(tm.program[node], slots)
                continue
            slots = [faulty.get(source, good[source]) for source in tm.fanin[node]]
            faulty[node] = run(tm.program[node], slots)

        differences = []
        for node in targets:
            g = good[node]
            f = faulty[node]
            d = lit_or(lit_and(g[0], f[1]), lit_and(g[1], f[0]))
            if d != -true:
                differences.append(d)
        if not differences:
            return 'unsat', None
        clauses.append(differences)

        with Solver(name='minisat22', bootstrap_with=clauses) as solver:
            if budget:
                solver.conf_budget(budget)
                answer = solver.solve_limited()
            else:
                answer = solver.solve()
            if answer is None:
                return 'aborted', None
            if not answer:
                return 'unsat', None
            assignment = solver.get_model()
        values = {}
        for node, v in sources.items():
            if tm.kind[node] in (M.INPUT, M.STATE):
                # a variable that no clause kept is left out of the model
                values[node] = 1 if v <= len(assignment) and assignment[v - 1] > 0 else 0
        return 'sat', values
