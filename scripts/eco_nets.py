#!/usr/bin/env python3
"""Finds the nets and pins that the beam-disable ECO connects to, by their function."""
import argparse
import gzip
import itertools
import random
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDFH", "DFF", "ICG", "fakeram", "sic_beam", "TIE")
VECTORS = 256


def fail(message):
    sys.exit(f"eco nets: {message}")


# LIBERTY FUNCTIONS
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin[2])
                if function:
                    pins[pin[1]] = function[1]
            functions[match[1]] = pins
    if not functions:
        fail("no cell functions in the libraries")
    return functions


def compile_function(expression):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Z]\w*)\b", lambda match: f"v['{match[1]}']", text)
    return compile(text.strip(), expression, "eval")


# NETLIST
class Netlist:
    def __init__(self, path, top, functions):
        with open(path) as source:
            text = source.read()
        start = text.find("module " + top)
        if start < 0:
            fail(f"no module {top} in {path}")
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text[start:], re.S | re.M):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
            name = name[1:] if name.startswith("\\") else name
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = functions
        self.compiled = {}
        self.support_cache = {}

    def sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def is_source(self, net):
        driver = self.driver.get(net)
        return driver is None or self.sequential(driver[0])

    def support(self, net, limit=64):
        if net in self.support_cache:
            return self.support_cache[net]
        if self.is_source(net):
            result = frozenset([net])
        else:
            name, _ = self.driver[net]
            result = frozenset()
            for pin, source in self.cells[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                result |= self.support(source, limit)
                if len(result) > limit:
                    result = None
                    break
        self.support_cache[net] = result
        return result

    def depth(self, net):
        if self.is_source(net):
            return 0
        name, _ = self.driver[net]
        return 1 + max((self.depth(n) for p, n in self.cells[name][1].items() if p not in OUTPUT_PINS), default=0)

    def value(self, net, inputs, memo):
        if net in inputs:
            return inputs[net]
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, connections = self.cells[name]
        key = (master, pin)
        if key not in self.compiled:
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no function for {master} pin {pin}")
            self.compiled[key] = compile_function(self.functions[master][pin])
        values = {p: self.value(n, inputs, memo) for p, n in connections.items() if p not in OUTPUT_PINS}
        result = bool(eval(self.compiled[key], {}, {"v": values}))
        memo[net] = result
        return result

    def fanout_nets(self, net, depth):
        found = set()
        frontier = {net}
        for _ in range(depth):
            following = set()
            for current in frontier:
                for name, _ in self.loads.get(current, []):
                    if self.sequential(name):
                        continue
                    following |= {n for p, n in self.cells[name][1].items() if p in OUTPUT_PINS}
            found |= following
            frontier = following
        return found

    def endpoints(self, net):
        reached = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.loads.get(current, []):
                if self.sequential(name):
                    reached.add((name, pin))
                else:
                    stack.extend(n for p, n in self.cells[name][1].items() if p in OUTPUT_PINS)
        return reached

    def register_output(self, register):
        name = self.find_register(register)
        return self.cells[name][1]["QN"]

    def find_register(self, register):
        pattern = re.compile(re.escape(register) + r"\$_\w+$")
        names = [name for name in self.cells if pattern.match(name)]
        if len(names) != 1:
            fail(f"register {register} matches {len(names)} cells")
        return names[0]


# SEARCH BY FUNCTION
def search(netlist, name, sources, function, near):
    """The net among the fanout of near whose function of the sources is function."""
    randomizer = random.Random(name)
    if len(sources) <= 8:
        vectors = [dict(zip(sources, bits)) for bits in itertools.product([False, True], repeat=len(sources))]
    else:
        # Biased vectors, so that functions that are true or false for most
        # inputs (a wide zero test) are told apart from their neighbours.
        vectors = []
        for _ in range(VECTORS):
            bias = randomizer.choice((0.05, 0.5, 0.95))
            vectors.append({s: randomizer.random() < bias for s in sources})
    wanted = [function(vector) for vector in vectors]
    candidates = set()
    for net in near:
        candidates |= netlist.fanout_nets(net, 6)
    found = []
    for net in sorted(candidates):
        support = netlist.support(net)
        if support is None or not support <= set(sources):
            continue
        if [netlist.value(net, vector, {}) for vector in vectors] == wanted:
            found.append(net)
    if not found:
        fail(f"no net gives {name}")
    # The copy nearest its sources arrives first, and of those the one with
    # most loads is the main net, not a buffered branch.
    return min(found, key=lambda net: (netlist.depth(net), -len(netlist.loads.get(net, [])), net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sic_top")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top, read_functions(arguments.liberty))
    lines = []

    def role(name, net, note):
        lines.append(f"set eco_net({name}) {{{net}}}   ;# {note}")

    # REGISTER FILE ACCESS
    # Each register holds its inverse on QN, so a source's value is the
    # inverse of its net.
    request = netlist.register_output("u_axi_lite_slave.request_q")
    acknowledge = netlist.register_output("u_register_file.acknowledge_q")
    write = netlist.register_output("u_axi_lite_slave.request_write_q")
    strobe = netlist.register_output("u_axi_lite_slave.write_strobe_q[0]")
    delay = netlist.register_output("core_delay_q[3]")
    write_address = [netlist.register_output(f"u_axi_lite_slave.write_address_q[{bit}]") for bit in range(10)]
    read_address = [netlist.register_output(f"u_axi_lite_slave.read_address_q[{bit}]") for bit in range(10)]
    test_mode = "test_mode"

    def address(vector):
        writing = not vector[write]
        bits = write_address if writing else read_address
        return sum((not vector[net]) << bit for bit, net in enumerate(bits))

    def address_bit(vector, bit):
        return (not vector[write_address[bit]]) if not vector[write] else (not vector[read_address[bit]])

    address_sources = [write] + write_address + read_address
    role("address_high_set", search(netlist, "address_high_set", address_sources,
                                    lambda v: address(v) >> 4 != 0, write_address[4:] + read_address[4:]),
         "request address bits 9:4 not all 0")
    role("address_low_set", search(netlist, "address_low_set", address_sources,
                                   lambda v: address(v) & 3 != 0, write_address[:2] + read_address[:2]),
         "request address bits 1:0 not both 0")
    for bit in (2, 3):
        role(f"address_{bit}", search(netlist, f"address_{bit}", [write, write_address[bit], read_address[bit]],
                                      lambda v, bit=bit: address_bit(v, bit), [write_address[bit]]),
             f"request address bit {bit}")

    def in_reset(vector):
        return vector[delay] and not vector[test_mode]

    role("in_reset", search(netlist, "in_reset", [delay, test_mode], in_reset, [delay]),
         "the core in reset")
    role("hold", search(netlist, "hold", [request, acknowledge, delay, test_mode],
                        lambda v: not in_reset(v) and not (not v[request] and v[acknowledge]), [request, acknowledge]),
         "no access, out of reset, so the read data register holds")
    role("request", search(netlist, "request", [request], lambda v: not v[request], [request]),
         "the AXI slave requests an access")
    role("acknowledge_n", acknowledge, "no acknowledge yet, so a request is an access")
    role("request_write", search(netlist, "request_write", [write], lambda v: not v[write], [write]),
         "the access is a write")
    role("strobe_0", search(netlist, "strobe_0", [strobe], lambda v: not v[strobe], [strobe]),
         "write strobe of byte 0")
    for bit in range(6):
        data = netlist.register_output(f"u_axi_lite_slave.write_data_q[{bit}]")
        role(f"write_data_{bit}", search(netlist, f"write_data_{bit}", [data], lambda v, d=data: not v[d], [data]),
             f"write data bit {bit}")
        read_flop = netlist.find_register(f"u_register_file.read_data_q[{bit}]")
        lines.append(f"set eco_flop(read_data_{bit}) {{{read_flop}}}")

        # The read data leaves the register file to the slave's read data
        # register through the inverter of the register's QN. Only that load
        # moves, the register's own hold keeps the register.
        read_n = netlist.cells[read_flop][1]["QN"]
        inverters = [name for name, pin in netlist.loads.get(read_n, [])
                     if netlist.cells[name][0].startswith("INV")]
        if len(inverters) != 1:
            fail(f"read_data_q[{bit}]: {len(inverters)} inverters on its output")
        read = netlist.cells[inverters[0]][1]["Y"]
        slave = [(name, pin) for name, pin in netlist.loads.get(read, [])
                 if not any(end == read_flop for end, _ in netlist.endpoints(netlist.cells[name][1]["Y"]))]
        if len(slave) != 1 or not all(end.startswith("u_axi_lite_slave.") for end, _ in
                                      netlist.endpoints(netlist.cells[slave[0][0]][1]["Y"])):
            fail(f"read_data_q[{bit}]: no single load toward the slave")
        lines.append(f"set eco_net(read_data_n_{bit}) {{{read_n}}}")
        lines.append(f"set eco_pin(read_data_slave_{bit}) {{{slave[0][0]} {slave[0][1]}}}")

    lines.append(f"set eco_flop(start_ready) {{{netlist.find_register('u_scheduler.start_ready_q')}}}")

    # SCHEDULER MASK USES
    # The candidate mask register keeps the mask as sent for the empty-mask
    # check and its own hold. Its other loads, the window checks and the two
    # mask registers of the pass commands, take the mask less the disabled
    # beams. They are found by the registers that they reach, through the
    # buffers and inverters of the register's output net, and each is listed
    # with the polarity that it reads.
    bad = netlist.find_register("u_scheduler.descriptor_bad_q")
    checks = {netlist.find_register("u_scheduler.u_window_check.all_committed_q"),
              netlist.find_register("u_scheduler.u_window_check.any_stale_q")}
    for bit in range(6):
        flop = netlist.find_register(f"u_scheduler.candidate_mask_q[{bit}]")
        users = checks | {netlist.find_register(f"u_scheduler.cmd_valid_q[{bit}]"),
                          netlist.find_register(f"u_scheduler.current_mask_q[{bit}]")}
        kept = {flop, bad}
        moved = []
        stack = [(netlist.cells[flop][1]["QN"], True)]
        while stack:
            net, inverse = stack.pop()
            for name, pin in netlist.loads.get(net, []):
                master = netlist.cells[name][0]
                if netlist.sequential(name):
                    if name in users:
                        fail(f"candidate_mask_q[{bit}] reaches {name} directly")
                    continue
                outputs = [n for p, n in netlist.cells[name][1].items() if p in OUTPUT_PINS]
                ends = set()
                for output in outputs:
                    ends |= {end for end, _ in netlist.endpoints(output)}
                ends &= users | kept | {end for end in ends if not netlist.cells[end][0].startswith("SDFH")}
                if ends and ends <= users and master.startswith("INV") and inverse:
                    moved.append((name, "Y", False))
                elif ends and ends <= users:
                    moved.append((name, pin, inverse))
                elif ends & users and master.startswith(("BUF", "INV")):
                    stack.extend((output, inverse != master.startswith("INV")) for output in outputs)
                elif ends & users:
                    fail(f"candidate_mask_q[{bit}]: {name} serves both the mask users and other logic")
        if not moved:
            fail(f"candidate_mask_q[{bit}]: no user of the mask found")
        lines.append(f"set eco_net(candidate_mask_n_{bit}) {{{netlist.cells[flop][1]['QN']}}}")
        pins = " ".join(f"{{{name} {pin} {'inverse' if inverse else 'true'}}}" for name, pin, inverse in moved)
        lines.append(f"set eco_pins(mask_users_{bit}) {{{pins}}}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"eco nets: {len(lines)} roles written to {arguments.output}")


if __name__ == "__main__":
    main()
