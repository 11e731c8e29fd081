#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one.

usage: netlist_patch.py ROUTED.v NEW.v PATCH.tcl REPORT.txt LIBERTY...

Both netlists are simulated on the same random values at every register output, port and macro
pin, which are matched by name. A pin of a register, macro or port whose value in the new netlist
differs from the routed one (or that only the new netlist has) is changed. Its fan-in cone is
copied from the new netlist back to nets that the routed netlist already carries, or to registers,
ports and macro pins. The patch lists the cells to add, the pins to connect, and for each net that
it reuses the routed drivers that carry it. The equivalence check of the patched netlist against
the new RTL is the proof: a wrong match here shows up there.
"""

import gzip
import hashlib
import re
import sys

import numpy as np

WORDS = 256
BITS = WORDS * 64
# A net that is almost always 0 or 1 on random values is not matched, since such nets can agree
# on every pattern and still differ. Its driver is copied instead.
LEAST_ONES = 64
# Scan outputs are tied low in the RTL and driven by the chains in the layout.
INSERTED_PORTS = r"scan_out\["


# Liberty: output functions and pin directions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            pins = {}
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                pin_body = pin_body[:_block_end(pin_body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = body[bus.end():]
                bus_body = bus_body[:_block_end(bus_body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1) + "[*]"] = (direction.group(1) if direction else "input", None)
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def _block_end(text):
    depth = 1
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    return len(text)


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over a dictionary of word arrays."""
    text = expression.replace("'", " ~").strip()
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^&|()~01]", text)
    out = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]", token) or token in "01"
        if operand or token in "(!~":
            # adjacent operands mean AND
            if previous is not None and (re.match(r"[A-Za-z_]", previous) or previous in ")01"):
                out.append("&")
        if token in ("!", "~"):
            out.append("~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "1":
            out.append("ONES")
        elif token == "0":
            out.append("ZEROS")
        else:
            if token not in inputs:
                return None
            out.append(f"v[{token!r}]")
        previous = token
    return compile("".join(out), expression, "eval")


# structural Verilog of one flat module
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    # escaped names become plain keys
    text = re.sub(r"\\(\S+)\s", lambda m: "\x00" + m.group(1).replace(",", "\x01") + "\x02 ", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "supply0", "supply1"):
            if head == "endmodule" and len(statement.split()) > 1:
                statement = statement.split(None, 1)[1]
                head = statement.split(None, 1)[0]
            else:
                continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            for name in match.group(4).split(","):
                name = _plain(name.strip())
                if match.group(2) is None:
                    ports[name] = head
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = head
            continue
        match = re.match(r"([\w$]+)\s+(\x00[^\x02]*\x02|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist_patch: unparsed statement in {path}: {statement[:120]}")
        master, name, body = match.group(1), _plain(match.group(2)), match.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            bits = _bits(pin.group(2))
            if len(bits) == 1 and not pin.group(2).startswith("{"):
                connections[pin.group(1)] = bits[0]
            else:
                width = len(bits)
                for index, bit in enumerate(bits):
                    connections[f"{pin.group(1)}[{width - 1 - index}]"] = bit
        instances[name] = (master, connections)
    return ports, instances


def _plain(name):
    return name.replace("\x00", "").replace("\x02", "").replace("\x01", ",").strip()


def _bits(expression):
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
        bits = []
        for part in parts:
            bits.extend(_bits(part))
        return bits
    constant = re.match(r"(\d+)'b([01xz]+)$", expression)
    if constant:
        return ["1'b" + bit for bit in constant.group(2)]
    constant = re.match(r"(\d+)'h([0-9a-fA-F]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(2), 16)
        return ["1'b" + str((value >> bit) & 1) for bit in reversed(range(width))]
    return [_plain(expression)]


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.free = {}
        for name, (master, connections) in self.instances.items():
            cell = library.get(master)
            for pin, net in connections.items():
                if net is None:
                    continue
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)

    def pin_direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return "input"
        pins = cell["pins"]
        if pin in pins:
            return pins[pin][0]
        bus = re.sub(r"\[\d+\]$", "[*]", pin)
        if bus in pins:
            return pins[bus][0]
        return "input"

    def is_gate(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        return cell is not None and not cell["sequential"] and "[*]" not in "".join(cell["pins"])

    def simulate(self):
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        self.value = {"1'b1": ones, "1'b0": zeros, "1'bx": zeros, "1'bz": zeros}
        compiled = {}
        order = []
        state = {}
        for net in list(self.driver) + list(self.loads):
            if net in state or net in self.value:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.value or state.get(current) == 2:
                    stack.pop()
                    continue
                driver = self.driver.get(current)
                if driver is None or driver[0] == "" or not self.is_gate(driver[0]):
                    self.value[current] = free_value(driver, current)
                    state[current] = 2
                    stack.pop()
                    continue
                if state.get(current) == 1:
                    state[current] = 2
                    order.append(current)
                    stack.pop()
                    continue
                state[current] = 1
                master, connections = self.instances[driver[0]]
                for pin, net_in in connections.items():
                    if net_in is not None and self.pin_direction(master, pin) != "output":
                        if net_in not in self.value and state.get(net_in) != 2:
                            if state.get(net_in) == 1:
                                raise SystemExit(f"netlist_patch: combinational loop at {net_in}")
                            stack.append(net_in)
        for net in order:
            name, pin = self.driver[net]
            master, connections = self.instances[name]
            key = (master, pin)
            if key not in compiled:
                inputs = [p for p, (d, f) in self.library[master]["pins"].items() if d != "output"]
                function = self.library[master]["pins"][pin][1]
                compiled[key] = compile_function(function, inputs) if function else None
            code = compiled[key]
            if code is None:
                self.value[net] = free_value((name, pin), net)
                continue
            values = {p: self.value[n] for p, n in connections.items()
                      if n is not None and self.pin_direction(master, p) != "output"}
            self.value[net] = eval(code, {"ONES": ones, "ZEROS": zeros}, {"v": values})


def free_value(driver, net):
    key = f"{driver[0]}/{driver[1]}" if driver else f"undriven/{net}"
    if driver and driver[0] == "":
        key = f"port/{driver[1]}"
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**64, WORDS, dtype=np.uint64)


def signature(value):
    return value.tobytes()


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def endpoints(design):
    """Pins whose value matters: inputs of registers, macros and partitions, and output ports."""
    pins = {}
    for name, (master, connections) in design.instances.items():
        if design.is_gate(name):
            continue
        for pin, net in connections.items():
            if net is not None and design.pin_direction(master, pin) != "output":
                pins[(name, pin)] = net
    for port, direction in design.ports.items():
        if direction == "output":
            pins[("", port)] = port
    return pins


def tcl(text):
    return "{" + text + "}"


def main():
    sys.setrecursionlimit(1000000)
    routed_path, new_path, patch_path, report_path = sys.argv[1:5]
    library = read_liberty(sys.argv[5:])
    routed = Design(routed_path, library)
    new = Design(new_path, library)
    routed.simulate()
    new.simulate()

    # routed nets by value, with their drivers, gate outputs after registers and ports
    by_value = {}
    for net, driver in routed.driver.items():
        value = routed.value.get(net)
        if value is None:
            continue
        count = ones(value)
        if count < LEAST_ONES or count > BITS - LEAST_ONES:
            continue
        by_value.setdefault(signature(value), []).append(driver)

    # changed and new pins. Scan pins exist only in the routed netlist, and clock pins are
    # taken from the routed clock tree by the apply script.
    routed_pins = endpoints(routed)
    changed = []
    for (name, pin), net in sorted(endpoints(new).items()):
        master = new.instances[name][0] if name else ""
        if not name and re.match(INSERTED_PORTS, pin):
            continue
        if name and library.get(master, {}).get("sequential") and pin in ("CLK", "GCLK"):
            continue
        if (name, pin) in routed_pins:
            if signature(new.value[net]) == signature(routed.value[routed_pins[(name, pin)]]):
                continue
        changed.append((name, pin, net))

    new_registers = sorted(name for name in new.instances
                           if name not in routed.instances and not new.is_gate(name))

    # fan-in cones, copied back to nets that the routed netlist carries
    references = {}
    copied = {}

    def reference(net):
        if net in references:
            return references[net]
        if net.startswith("1'b"):
            references[net] = ("const", net[-1])
            return references[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"netlist_patch: undriven net {net} in the new netlist")
        if driver[0] == "":
            references[net] = ("port", driver[1])
            return references[net]
        if not new.is_gate(driver[0]):
            if driver[0] in routed.instances:
                references[net] = ("pins", [driver])
            else:
                references[net] = ("new", driver[0], driver[1])
            return references[net]
        candidates = by_value.get(signature(new.value[net]))
        if candidates:
            references[net] = ("pins", candidates[:64])
            return references[net]
        # copy the driver, once for all its outputs
        name, pin = driver
        master, pins = new.instances[name]
        if name not in copied:
            copied[name] = [f"eco1_{len(copied)}", master, {}]
            for input_pin, input_net in pins.items():
                if input_net is not None and new.pin_direction(master, input_pin) == "output":
                    copied[name][2][input_pin] = ("net", f"{copied[name][0]}_{input_pin}")
            references[net] = copied[name][2][pin]
            for input_pin, input_net in pins.items():
                if input_net is not None and new.pin_direction(master, input_pin) != "output":
                    copied[name][2][input_pin] = reference(input_net)
        references[net] = copied[name][2][pin]
        return references[net]

    connections = []
    for name, pin, net in changed:
        connections.append((name, pin, reference(net)))
    for register in new_registers:
        master, pins = new.instances[register]
        for pin, net in pins.items():
            if net is None or new.pin_direction(master, pin) == "output":
                continue
            if pin in ("CLK", "GCLK"):
                continue
            if (register, pin) not in [(n, p) for n, p, _ in changed]:
                connections.append((register, pin, reference(net)))

    def format_reference(ref):
        if ref[0] == "pins":
            return tcl("pins " + tcl(" ".join(tcl(f"{tcl(i)} {p}") for i, p in ref[1])))
        if ref[0] == "new":
            return tcl(f"new {tcl(ref[1])} {ref[2]}")
        return tcl(f"{ref[0]} {tcl(ref[1])}")

    with open(patch_path, "w") as out:
        out.write("# generated by eco/netlist_patch.py from\n")
        out.write(f"# {routed_path} and {new_path}\n")
        out.write("set patch_registers {\n")
        for register in new_registers:
            master, pins = new.instances[register]
            outputs = " ".join(f"{p} {tcl(n)}" for p, n in pins.items()
                               if n is not None and new.pin_direction(master, p) == "output")
            out.write(f"  {{{tcl(register)} {master} {{{outputs}}}}}\n")
        out.write("}\n")
        # Registers of the routed netlist on the same clock net as a new register, whose leaf
        # nets the new register may share.
        clocks = {}
        for register in new_registers:
            clocks.setdefault(new.instances[register][1].get("CLK"), []).append(register)
        out.write("set patch_clock_peers {\n")
        for clock, registers in sorted(clocks.items()):
            peers = sorted(name for name, (m, p) in new.instances.items()
                           if name in routed.instances and p.get("CLK") == clock
                           and "D" in p and not new.is_gate(name))
            out.write(f"  {{{' '.join(tcl(register) for register in registers)}}}\n")
            out.write(f"  {{{' '.join(tcl(peer) for peer in peers)}}}\n")
        out.write("}\n")
        out.write("set patch_cells {\n")
        for original, (cell, master, pins) in copied.items():
            body = " ".join(f"{p} {format_reference(r)}" for p, r in pins.items())
            out.write(f"  {{{cell} {master} {{{body}}} {tcl(original)}}}\n")
        out.write("}\n")
        out.write("set patch_connections {\n")
        for name, pin, ref in connections:
            out.write(f"  {{{tcl(name)} {pin} {format_reference(ref)}}}\n")
        out.write("}\n")

    with open(report_path, "w") as out:
        out.write(f"routed netlist: {routed_path}, {len(routed.instances)} instances\n")
        out.write(f"new netlist: {new_path}, {len(new.instances)} instances\n")
        out.write(f"random patterns: {BITS}\n")
        out.write(f"new registers: {len(new_registers)}\n")
        out.write(f"changed pins: {len(changed)}\n")
        groups = {}
        for name, pin, net in changed:
            key = re.sub(r"\[\d+\]", "[*]", name) + "/" + re.sub(r"\[\d+\]", "[*]", pin)
            groups[key] = groups.get(key, 0) + 1
        for key, count in sorted(groups.items()):
            out.write(f"  {count:6d} {key}\n")
        out.write(f"copied cells: {len(copied)}\n")
        masters = {}
        for cell, master, pins in copied.values():
            masters[master] = masters.get(master, 0) + 1
        for master, count in sorted(masters.items()):
            out.write(f"  {count:6d} {master}\n")
        reused = sum(1 for ref in references.values() if ref[0] == "pins")
        out.write(f"reused routed nets: {reused}\n")


if __name__ == "__main__":
    # deep cones recurse far
    import threading
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
