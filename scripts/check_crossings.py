#!/usr/bin/env python3
import fnmatch
import json
import re
import sys
from collections import defaultdict

BC_MHZ = 40.08

# name, frequency in MHz, reached through a CLKDIVF, side of the divider
CLOCK_NAMES = [
    ("core", 72.144, False, None),
    ("trigger", 40.08, False, None),
    ("capture_l", 120.24, True, "left"),
    ("capture_r", 120.24, True, "right"),
    ("output", 100.2, True, "right"),
]

CLOCK_BUFFERS = {
    "DCCA": "CLKI",
    "DCSC": "CLK0",
    "TRELLIS_ECLKBUF": "ECLKI",
    "ECLKSYNCB": "ECLKI",
    "ECLKBRIDGECS": "CLK0",
}

COMBINATIONAL = {"TRELLIS_COMB"}
ASYNC_PRIMITIVES = {"EHXPLLL", "USRMCLK", "DTR", "SEDGA", "JTAGG", "GSR", "OSCG", "CLKDIVF"}
IOLOGIC_DATA = re.compile(r"^(TXDATA|TSDATA|RXDATA)\d$")
RAM_PORT = re.compile(r"^(AD|DI|DO|CE|OCE|WE|CS|RST)([AB])\d*$")
DPRAM_WRITE = re.compile(r"^(WD|WAD)\d*$|^WRE$")
# TRELLIS_RAMW is fixed wiring in the slice, one input to each output
RAMW_INPUT = {
    "WADO0": "D0", "WADO1": "B0", "WADO2": "C0", "WADO3": "A0",
    "WDO0": "C1", "WDO1": "A1", "WDO2": "D1", "WDO3": "B1",
}
FF_DATA = {"DI", "M"}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "ECLK"}


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        modules = design["modules"]
        top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
        if top is None:
            if len(modules) != 1:
                raise ValueError(f"{path}: no top module")
            top = next(iter(modules.values()))
        self.cells = top["cells"]
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.sinks[bit].append((name, port))
        self.names = defaultdict(list)
        for name, net in top.get("netnames", {}).items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        self.clock_cache = {}
        self.source_index = {}
        self.source_list = []

    def type(self, cell):
        return self.cells[cell]["type"]

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def param(self, cell, name, default=None):
        value = self.cells[cell].get("parameters", {}).get(name)
        if value is None:
            return default
        value = value.strip()
        if value and set(value) <= {"0", "1"} and len(value) >= 8:
            return int(value, 2)
        try:
            return float(value)
        except ValueError:
            return value

    def is_constant(self, bit):
        cell, _ = self.driver[bit]
        return self.type(cell) == "TRELLIS_COMB" and self.mode(cell) == "LOGIC" and not any(
            self.bit(cell, pin) is not None for pin in "ABCD")

    def mode(self, cell):
        return self.param(cell, "MODE", "LOGIC")

    def side(self, cell):
        match = re.match(r"X(\d+)/", self.cells[cell].get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            return None
        return "left" if int(match.group(1)) < 63 else "right"

    def label(self, bit):
        names = self.names.get(bit)
        if names:
            return min(names, key=lambda n: (n.startswith("$"), len(n)))
        return f"net{bit}"

    # CLOCKS

    def clock_pin(self, cell, port):
        kind = self.type(cell)
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM" and DPRAM_WRITE.match(port):
            return "WCK"
        if kind == "DP16KD":
            match = RAM_PORT.match(port)
            return "CLK" + match.group(2) if match else None
        if kind in ("IOLOGIC", "SIOLOGIC") and IOLOGIC_DATA.match(port):
            return "CLK"
        return None

    def clock_of(self, cell, port):
        pin = self.clock_pin(cell, port)
        if pin is None:
            return None
        bit = self.bit(cell, pin)
        return self.clock_name(bit) if bit is not None else "unclocked"

    def clock_name(self, bit):
        if bit not in self.clock_cache:
            self.clock_cache[bit] = self.find_clock(bit)
        return self.clock_cache[bit]

    def find_clock(self, bit):
        start = self.label(bit)
        divide = 1.0
        divider_side = None
        for _ in range(16):
            if bit not in self.driver:
                return f"unknown({start})"
            cell, port = self.driver[bit]
            kind = self.type(cell)
            if kind in CLOCK_BUFFERS:
                bit = self.bit(cell, CLOCK_BUFFERS[kind])
            elif kind == "CLKDIVF":
                divide *= float(self.param(cell, "DIV", 2.0))
                divider_side = self.side(cell)
                bit = self.bit(cell, "CLKI")
            elif kind == "OSCG":
                return "supervisor"
            elif kind == "TRELLIS_IO":
                if self.feeds_pll(bit):
                    return "bc"
                return f"unknown({start})"
            elif kind == "EHXPLLL":
                return self.pll_clock(cell, port, divide, divider_side, start)
            else:
                return f"unknown({start})"
            if bit is None:
                return f"unknown({start})"
        return f"unknown({start})"

    def feeds_pll(self, bit, depth=0):
        for cell, port in self.sinks.get(bit, []):
            kind = self.type(cell)
            if kind == "EHXPLLL" and port == "CLKI":
                return True
            if kind in CLOCK_BUFFERS and depth < 4:
                out = self.bit(cell, "CLKO" if kind in ("DCCA", "DCSC") else "ECLKO")
                if out is not None and self.feeds_pll(out, depth + 1):
                    return True
        return False

    def pll_clock(self, cell, port, divide, divider_side, start):
        reference = self.bit(cell, "CLKI")
        if reference is None or self.clock_name(reference) != "bc":
            return f"unknown({start})"
        feedback = str(self.param(cell, "FEEDBK_PATH", "CLKOP")).replace("INT_", "CLK")
        if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            return f"unknown({start})"
        vco = BC_MHZ * self.param(cell, "CLKFB_DIV", 1) / self.param(cell, "CLKI_DIV", 1) \
            * self.param(cell, feedback + "_DIV", 1)
        if port not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            return f"unknown({start})"
        frequency = vco / self.param(cell, port + "_DIV", 1) / divide
        divided = divide != 1.0
        for name, mhz, through_divider, side in CLOCK_NAMES:
            if abs(frequency - mhz) < mhz * 1e-3 and divided == through_divider \
                    and (side is None or side == divider_side):
                return name
        return f"unknown({start}, {frequency:.3f} MHz)"

    # SOURCES

    def is_register_output(self, cell, port):
        kind = self.type(cell)
        if kind == "TRELLIS_FF":
            return port == "Q"
        if kind == "DP16KD":
            return port.startswith("DO")
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return bool(IOLOGIC_DATA.match(port))
        return False

    def is_majority(self, cell):
        # An inverted vote is accepted too. Both are monotone, so three copies
        # switching together cannot make the output glitch.
        if self.type(cell) != "TRELLIS_COMB" or self.mode(cell) != "LOGIC":
            return False
        used = [index for index, pin in enumerate("ABCD") if self.bit(cell, pin) is not None]
        init = self.param(cell, "INITVAL", 0)
        if len(used) != 3 or not isinstance(init, int):
            return False
        table = set()
        for address in range(16):
            if any((address >> index) & 1 for index in range(4) if index not in used):
                continue
            ones = sum((address >> index) & 1 for index in used)
            table.add(((init >> address) & 1) ^ (ones >= 2))
        return len(table) == 1

    def source_id(self, source):
        if source not in self.source_index:
            self.source_index[source] = len(self.source_list)
            self.source_list.append(source)
        return self.source_index[source]

    def sources(self, bit, cache):
        """Registers and asynchronous outputs behind a net.

        Each source is (kind, cell, port, clock, path), kind one of register,
        memory, async or pin, and path one of direct, voted or logic.
        """
        return [self.source_list[index] for index in self.source_ids(bit, cache)]

    def source_ids(self, bit, cache):
        # Sources are kept as small integers because the cones of a full
        # design hold millions of them.
        if bit in cache:
            return cache[bit]
        cache[bit] = frozenset()
        found = set()
        if bit in self.driver:
            cell, port = self.driver[bit]
            kind = self.type(cell)
            if self.is_register_output(cell, port):
                clock = self.clock_name(self.bit(cell, "CLKA" if port.startswith("DOA") else
                                                 "CLKB" if port.startswith("DOB") else "CLK"))
                found.add(self.source_id(("register", cell, port, clock, "direct")))
            elif kind == "TRELLIS_IO":
                found.add(self.source_id(("pin", cell, port, "none", "direct")))
            elif kind in ASYNC_PRIMITIVES:
                found.add(self.source_id(("async", cell, port, "none", "direct")))
            elif kind == "TRELLIS_RAMW":
                inner = self.bit(cell, RAMW_INPUT.get(port, ""))
                if inner is not None:
                    found.update(self.source_ids(inner, cache))
            elif kind in COMBINATIONAL:
                dpram = kind == "TRELLIS_COMB" and self.mode(cell) == "DPRAM"
                if dpram and port.startswith("F"):
                    clock = self.clock_name(self.bit(cell, "WCK"))
                    found.add(self.source_id(("memory", cell, port, clock, "logic")))
                voter = self.is_majority(cell)
                for pin, bits in self.cells[cell]["connections"].items():
                    if self.cells[cell]["port_directions"].get(pin) != "input" or pin == "WCK":
                        continue
                    # The write port stores, only the read address reaches F
                    if dpram and DPRAM_WRITE.match(pin):
                        continue
                    for inner in bits:
                        if not isinstance(inner, int):
                            continue
                        for index in self.source_ids(inner, cache):
                            source = self.source_list[index]
                            if source[4] == "logic":
                                found.add(index)
                            else:
                                path = "voted" if voter and source[4] == "direct" else "logic"
                                found.add(self.source_id(source[:4] + (path,)))
            else:
                found.add(self.source_id(("async", cell, port, "none", "direct")))
        cache[bit] = frozenset(found)
        return cache[bit]

    def synchroniser_fault(self, cell, clock):
        """None if the flop can be the first stage of a synchroniser on clock."""
        q = self.bit(cell, "Q")
        loads = self.sinks.get(q, []) if q is not None else []
        if not loads:
            return "its output is unused"
        for load, port in loads:
            if self.type(load) == "TRELLIS_FF" and port in FF_DATA and self.clock_of(load, port) == clock:
                continue
            if self.is_majority(load):
                out = self.bit(load, "F")
                second = self.sinks.get(out, []) if out is not None else []
                if second and all(self.type(c) == "TRELLIS_FF" and p in FF_DATA and self.clock_of(c, p) == clock
                                  for c, p in second):
                    continue
            return f"its output reaches {load}.{port} ({self.type(load)}), not a second stage"
        return None


# BOUNDS

def read_bounds(path):
    pairs = []
    timed_inputs = set()
    held = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "input":
            timed_inputs.update(words[1:])
            continue
        if words[0] == "held":
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: expected held FROM TO SOURCE SINK")
            held.append(tuple(words[1:]))
            continue
        if len(words) < 4:
            raise ValueError(f"{path}:{number}: expected FROM TO BOUND NAME")
        bound = None if words[2] == "-" else float(words[2])
        pairs.append((words[0], words[1], bound, " ".join(words[3:])))
    return pairs, timed_inputs, held


def match_bound(pairs, origin, destination):
    for first, second, bound, name in pairs:
        if first in (origin, "*") and second in (destination, "*"):
            return bound, name
    return None


def match_held(held, origin, destination, source, sink):
    for line in held:
        first, second, source_pattern, sink_pattern = line
        if first == origin and second == destination and fnmatch.fnmatchcase(source, source_pattern) \
                and fnmatch.fnmatchcase(sink, sink_pattern):
            return line
    return None


# ROUTED DELAYS

def read_delays(path):
    report = json.load(open(path))
    if "detailed_net_timings" not in report:
        raise ValueError(f"{path}: no detailed_net_timings, run nextpnr with --detailed-timing-report")
    delays = {}
    for net in report["detailed_net_timings"]:
        launch = net["event"].split(" ", 1)[-1]
        for endpoint in net["endpoints"]:
            capture = endpoint["event"].split(" ", 1)[-1]
            key = (endpoint["cell"], endpoint["port"], launch)
            low, high = endpoint["delay"]
            if key in delays:
                low = min(low, delays[key][0])
                high = max(high, delays[key][1])
            delays[key] = (low, high, capture)
    return report, delays


def pin_name(netlist, cell):
    attributes = netlist.cells[cell].get("attributes", {})
    return cell.split("$")[0] if "$" in cell else attributes.get("hdlname", cell)


def main():
    sys.setrecursionlimit(100000)
    if len(sys.argv) != 4:
        sys.exit("usage: check_crossings.py ROUTED.json REPORT.json BOUNDS.txt")
    try:
        netlist = Netlist(sys.argv[1])
        _, delays = read_delays(sys.argv[2])
        pairs, timed_inputs, held = read_bounds(sys.argv[3])
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAULT cannot run the crossing check: {error}")
        sys.exit(1)

    faults = []
    classes = defaultdict(lambda: {"count": 0, "worst": None, "bound": None})
    memories = defaultdict(int)
    unchecked = defaultdict(int)
    held_count = {line: 0 for line in held}
    cache = {}

    # DUAL-CLOCK MEMORIES
    for cell in netlist.cells:
        if netlist.type(cell) == "DP16KD":
            clock_a = netlist.clock_of(cell, "ADA0")
            clock_b = netlist.clock_of(cell, "ADB0")
            if clock_a != clock_b:
                memories[("DP16KD", clock_a, clock_b)] += 1

    # CROSSINGS INTO CLOCKED INPUTS
    for sink in netlist.cells:
        sink_type = netlist.type(sink)
        for port, bits in netlist.cells[sink]["connections"].items():
            if netlist.cells[sink]["port_directions"].get(port) != "input" or not bits:
                continue
            bit = bits[0]
            if not isinstance(bit, int) or port in CLOCK_PINS:
                continue
            clock = netlist.clock_of(sink, port)
            if clock is None:
                if sink_type in ("IOLOGIC", "SIOLOGIC") and port not in ("CLK", "ECLK"):
                    foreign = {s[3] for s in netlist.sources(bit, cache) if s[0] == "register"}
                    if foreign:
                        unchecked[f"{sink_type}.{port}"] += 1
                continue
            if clock.startswith("unknown"):
                faults.append(f"{sink}: clocked by {clock}")
                continue
            for kind, cell, source_port, origin, path in sorted(netlist.sources(bit, cache)):
                if kind == "pin" and pin_name(netlist, cell) in timed_inputs:
                    continue
                if origin == clock:
                    continue
                where = f"{cell}.{source_port} -> {sink}.{port}"
                if origin.startswith("unknown"):
                    faults.append(f"{where}: source clocked by {origin}")
                    continue
                if kind == "memory":
                    memories[("distributed RAM", origin, clock)] += 1
                    continue
                entry = match_bound(pairs, origin, clock)
                if entry is None:
                    faults.append(f"{where}: {origin} to {clock} is not in the crossing table")
                    continue
                bound, name = entry
                record = classes[(origin, clock, name)]
                record["count"] += 1
                record["bound"] = bound
                if sink_type != "TRELLIS_FF" or port not in FF_DATA:
                    faults.append(f"{where}: {name} lands on a {sink_type} {port} pin, not a synchroniser")
                    continue
                if path == "logic":
                    faults.append(f"{where}: {name} passes through logic before the synchroniser")
                    continue
                # Held data is sampled on an enable from a synchronised toggle, and
                # the source keeps it still until then. Only listed registers qualify.
                line = match_held(held, origin, clock, cell, sink)
                if line is not None:
                    enable = netlist.bit(sink, "CE")
                    if enable is None or enable not in netlist.driver or netlist.is_constant(enable):
                        faults.append(f"{where}: {name} held data sampled without an enable")
                        continue
                    held_count[line] += 1
                else:
                    reason = netlist.synchroniser_fault(sink, clock)
                    if reason:
                        faults.append(f"{where}: {name} lands on a flop that is no synchroniser, {reason}")
                        continue
                clock_bit = netlist.bit(cell, "CLKA" if source_port.startswith("DOA") else
                                        "CLKB" if source_port.startswith("DOB") else "CLK")
                found = [delays[key] for key in
                         ((sink, port, launch) for launch in netlist.names.get(clock_bit, []))
                         if key in delays]
                if not found:
                    if bound is not None:
                        faults.append(f"{where}: {name} has no routed delay in the report")
                    continue
                delay = max(high for _, high, _ in found)
                if record["worst"] is None or delay > record["worst"]:
                    record["worst"] = delay
                if bound is not None and delay > bound:
                    faults.append(f"{where}: {name} routed {delay:.2f} ns, bound {bound:.2f} ns")

    # SUMMARY
    print(f"{'from':<12} {'to':<12} {'crossing':<30} {'count':>6} {'worst ns':>9} {'bound ns':>9}")
    for (origin, clock, name), record in sorted(classes.items()):
        worst = "-" if record["worst"] is None else f"{record['worst']:.2f}"
        bound = "async" if record["bound"] is None else f"{record['bound']:.2f}"
        print(f"{origin:<12} {clock:<12} {name:<30} {record['count']:>6} {worst:>9} {bound:>9}")
    if not classes:
        print("no crossings found")
    for (kind, write, read), count in sorted(memories.items()):
        print(f"dual-clock {kind}: {count} between {write} and {read}, timed by its own FIFO pointers")
    for (origin, clock, source, sink), count in held_count.items():
        print(f"held data: {count} inputs {sink} from {source}, {origin} to {clock}")
        if count == 0:
            faults.append(f"held line {origin} {clock} {source} {sink} matches no crossing")
    for pin, count in sorted(unchecked.items()):
        print(f"not checked: {count} {pin} inputs driven from fabric registers")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{sum(r['count'] for r in classes.values())} crossings, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
