#!/usr/bin/env python3
# Finds the nets of the frozen top's synthesized netlist that carry the
# dispatcher's row-queue pushes (push_a, push_b) or their inverses, which the
# load-hold ECO gates. Synthesis keeps no name for them, so every net is
# simulated on random register states and compared with the pushes as the
# frozen RTL computes them from the same registers. Writes one line a net:
# driver instance, its output pin, the net, and "and" (a push) or "or" (an
# inverse).
import glob
import random
import re
import sys

WIDTH = 1024
ROUNDS = 8
LINES = 9
QUEUE_DEPTH = 4
SEQUENTIAL = ("DFF", "SDF")


def liberty_functions(liberty_dir):
    functions = {}
    for path in glob.glob(liberty_dir + "/asap7sc7p5t_*_SS_*.lib"):
        text = open(path).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pattern = r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*output\s*;[^{}]*?function\s*:\s*"([^"]+)"'
            for pin in re.finditer(pattern, body, re.S):
                if "IQ" not in pin.group(2):
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def python_expression(function):
    if function.strip() in ("0", "1"):
        return "-" + function.strip()
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def read_netlist(path):
    instances = {}
    pattern = r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);'
    for match in re.finditer(pattern, open(path).read(), re.S | re.M):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def main():
    netlist, liberty_dir, out = sys.argv[1:4]
    functions = liberty_functions(liberty_dir)
    instances = read_netlist(netlist)
    mask = (1 << WIDTH) - 1

    # combinational cells in order from the registers and ports
    gates = {}
    for name, (cell, pins) in instances.items():
        for pin, function in functions.get(cell, {}).items():
            if pin in pins:
                inputs = {p: n for p, n in pins.items() if p not in functions[cell]}
                gates[pins[pin]] = (name, pin, compile(python_expression(function), cell, "eval"), inputs)
    order = []
    state = {}
    sys.setrecursionlimit(200000)

    def visit(net):
        if net not in gates or state.get(net) == 2:
            return
        if state.get(net) == 1:
            sys.exit("load_hold_nets: combinational loop at " + net)
        state[net] = 1
        for source in gates[net][3].values():
            visit(source)
        state[net] = 2
        order.append(net)

    for net in list(gates):
        visit(net)

    registers = {name: pins["QN"] for name, (cell, pins) in instances.items() if cell.startswith(SEQUENTIAL)}
    for needed in ["u_record_buffer.landing_write[%d]_reg" % bit for bit in range(3)] + \
                  ["u_dispatcher.queue_a_count[0]_reg", "u_dispatcher.queue_b_count[0]_reg"]:
        if needed not in registers:
            sys.exit("load_hold_nets: register %s not found in %s" % (needed, netlist))

    candidates = None
    for round_number in range(ROUNDS):
        rng = random.Random(round_number)
        values = {"1'b0": 0, "1'b1": mask}
        q = {}
        for name in sorted(registers):
            q[name] = rng.getrandbits(WIDTH)
            values[registers[name]] = ~q[name] & mask
        for net in sorted(set(n for gate in gates.values() for n in gate[3].values())):
            if net not in gates and net not in values:
                values[net] = rng.getrandbits(WIDTH)
        for net in order:
            name, pin, code, inputs = gates[net]
            values[net] = eval(code, {}, {p: values[n] for p, n in inputs.items()}) & mask

        # the pushes of the frozen dispatcher on the same register states
        push = [0, 0]
        for k in range(WIDTH):
            def bit(name):
                return (q[name] >> k) & 1

            write = [bit("u_record_buffer.landing_write[%d]_reg" % b) for b in range(3)]
            read = [bit("u_record_buffer.landing_read[%d]_reg" % b) for b in range(3)]
            entry = read[0] + 2 * read[1]
            record = sum(bit("u_record_buffer.landing[%d][%d]_reg" % (entry, b)) << b for b in range(64))
            kind = record >> 62
            line = (record >> 51) & 0xF
            length = (record >> 40) & 0x7FF
            good = kind in (0, 1) and line < LINES and not (kind == 0 and length != 0 and length < 64)
            for row, queue in enumerate(("queue_a", "queue_b")):
                count = sum(bit("u_dispatcher.%s_count[%d]_reg" % (queue, b)) << b for b in range(3))
                if write != read and good and (record >> 61) & 1 == row and count != QUEUE_DEPTH:
                    push[row] |= 1 << k

        found = set()
        for net in order:
            for row in (0, 1):
                if values[net] == push[row]:
                    found.add((net, row, "and"))
                elif values[net] == ~push[row] & mask:
                    found.add((net, row, "or"))
        candidates = found if candidates is None else candidates & found

    # a net that a buffer or inverter takes from another such net follows it
    nets = {net for net, row, kind in candidates}
    points = sorted(item for item in candidates if not set(gates[item[0]][3].values()) & nets)
    for row in (0, 1):
        if not any(r == row for _, r, _ in points):
            sys.exit("load_hold_nets: no net carries the row %s push" % "AB"[row])
    with open(out, "w") as handle:
        for net, row, kind in points:
            name, pin = gates[net][0], gates[net][1]
            handle.write("%s %s %s %s\n" % (name, pin, net, kind))
            print("load_hold_nets: row %s %s on %s/%s (%s)" % ("AB"[row], "push" if kind == "and" else "inverse push",
                                                               name, pin, net))


if __name__ == "__main__":
    main()
