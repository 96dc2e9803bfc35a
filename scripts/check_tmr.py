#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

FLIP_FLOPS = {"TRELLIS_FF"}
# Copies written from one source: (input port, output port, storage cells,
# ports that must be the same on all three copies)
SHARED = {
    "tmr_register": ("next", "state_q", {"TRELLIS_FF"}, []),
    "tmr_memory": ("write_data", "read_data", {"TRELLIS_DPR16X4"},
                   ["write", "write_address", "read_address"]),
    # block RAM copies, an ebr_simple instance kept whole
    "ebr_simple": ("write_data", "read_data", {"DP16KD"},
                   ["write_clk", "write_enable", "write_address", "read_clk", "read_enable",
                    "read_address"]),
}
MEMORIES = {"tmr_memory", "ebr_simple"}

# Copies loaded each from its own copy of a source group: (input port,
# output port, source module, source port, source bit)
OWN_SOURCE = {
    "reset_stage_ctrl": ("reset_n", "state_q", "reset_sync_ctrl", "state_q", 1),
}


def base_name(module_type):
    # $paramod$hash\name, $paramod\name\P=V, or name$instance.path
    if module_type.startswith("$paramod"):
        parts = module_type.split("\\")
        module_type = parts[1] if len(parts) > 1 else module_type
    return module_type.split("$")[0]


def count_flip_flops(modules, name, cache, kinds=FLIP_FLOPS):
    key = (name, frozenset(kinds))
    if key in cache:
        return cache[key]
    total = 0
    for cell in modules[name]["cells"].values():
        if cell["type"] in kinds:
            total += 1
        elif cell["type"] in modules:
            total += count_flip_flops(modules, cell["type"], cache, kinds)
    cache[key] = total
    return total


def loads(module):
    # bit -> cells that read it
    readers = defaultdict(set)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "input":
                for bit in bits:
                    readers[bit].add(cell_name)
    return readers


def carried(modules, module, bit, users):
    # A bit read only by flip-flops is carried on per copy, for example into
    # its own synchroniser, and voted further on. A kept submodule carries it
    # when the port it arrives on is read only by flip-flops inside.
    for user in users:
        cell = module["cells"][user]
        if cell["type"] in FLIP_FLOPS:
            continue
        inner = modules.get(cell["type"], {})
        if "keep_hierarchy" not in inner.get("attributes", {}):
            return False
        if "_readers" not in inner:
            inner["_readers"] = loads(inner)
        outputs = {b for port in inner["ports"].values() if port["direction"] != "input" for b in port["bits"]}
        for port, bits in cell["connections"].items():
            for index, outer in enumerate(bits):
                if outer != bit:
                    continue
                inner_bit = inner["ports"][port]["bits"][index]
                if inner_bit in outputs or not carried(modules, inner, inner_bit,
                                                       inner["_readers"].get(inner_bit, set())):
                    return False
    return True


def start_value(modules, cell, where, letter, faults):
    # The start value that tmr_register declares, most significant bit first,
    # checked against the REGSET of the flip-flop behind each bit.
    module = modules.get(cell["type"], {})
    net = module.get("netnames", {}).get("state_reg")
    if net is None:
        faults.append(f"{where}: copy_{letter} has no state_reg")
        return None
    value = net.get("attributes", {}).get("start_value")
    if value is None:
        return None
    if len(value) != len(net["bits"]) or set(value) - set("01xz"):
        faults.append(f"{where}: copy_{letter} start_value {value!r} does not fit state_reg")
        return None
    position = {bit: index for index, bit in enumerate(net["bits"])}
    for name, flop in module["cells"].items():
        if flop["type"] not in FLIP_FLOPS:
            continue
        index = position.get(flop["connections"].get("Q", [None])[0])
        if index is None:
            continue
        wanted = value[len(value) - 1 - index]
        regset = flop.get("parameters", {}).get("REGSET", "RESET").strip()
        if wanted in "01" and regset != ("SET" if wanted == "1" else "RESET"):
            faults.append(f"{where}: copy_{letter} bit {index} starts at {wanted} but {name} has "
                          f"REGSET {regset}")
    return value


def shared_next(modules, parent, where, unit, copies, faults, found, flip_flops, voted_bits,
                cache, needs_start, started):
    connections = {letter: cell["connections"] for letter, cell in copies.items()}
    source, sink, storage, same = SHARED[base_name(copies["a"]["type"])]
    if any(source not in c or sink not in c for c in connections.values()):
        faults.append(f"{where}: a copy has no {source} or {sink} port")
        return
    for port in [source] + same:
        if not connections["a"].get(port) == connections["b"].get(port) == connections["c"].get(port):
            faults.append(f"{where}: copies differ on {port}")
    counts = [count_flip_flops(modules, cell["type"], cache, storage) if cell["type"] in modules else 0
              for cell in copies.values()]
    if min(counts) == 0 or len(set(counts)) != 1:
        faults.append(f"{where}: storage cells per copy {counts}")

    # Every copy bit that is read must meet the same bit of the other two
    # copies in one cell, which is where its voter was mapped, or be carried
    # on per copy by flip-flops alone.
    module = modules[parent]
    if "_readers" not in module:
        module["_readers"] = loads(module)
    readers = module["_readers"]
    outputs = [connections[letter][sink] for letter in "abc"]
    unvoted = 0
    for bit_a, bit_b, bit_c in zip(*outputs):
        users = readers.get(bit_a, set()) | readers.get(bit_b, set()) | readers.get(bit_c, set())
        if not users:
            continue
        if readers.get(bit_a, set()) & readers.get(bit_b, set()) & readers.get(bit_c, set()):
            continue
        if not all(carried(modules, module, bit, readers.get(bit, set())) for bit in (bit_a, bit_b, bit_c)):
            unvoted += 1
    if unvoted:
        faults.append(f"{where}: {unvoted} state bits read without a voter")

    # Memory copies have no reset and no start value; only register copies
    # are checked against their declared start value.
    if base_name(copies["a"]["type"]) in MEMORIES:
        if needs_start:
            faults.append(f"{where}: memory copies cannot hold a start value")
        values = {}
    else:
        values = {letter: start_value(modules, copies[letter], where, letter, faults) for letter in "abc"}
    if needs_start and values:
        if any(value is None or set(value) & set("xz") for value in values.values()):
            faults.append(f"{where}: copies without a defined start value, start_value "
                          f"{[values[letter] for letter in 'abc']}")
        elif len(set(values.values())) != 1:
            faults.append(f"{where}: copies start from different values")
        else:
            started[unit] += 1
    found[unit] += 1
    flip_flops[unit] += sum(counts)
    voted_bits[unit] += 3 * len(outputs[0])


def drivers(module):
    # bit -> (cell, port, index) of the cell output that drives it
    driven = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for index, bit in enumerate(bits):
                    driven[bit] = (cell_name, port, index)
    return driven


def own_source(modules, parent, where, unit, copies, faults, found, flip_flops, voted_bits, cache):
    # Each copy must load the same copy letter of one source group, and the
    # three outputs must meet in one cell (the local voter).
    source, sink, source_module, source_port, source_bit = OWN_SOURCE[unit]
    module = modules[parent]
    if "_readers" not in module:
        module["_readers"] = loads(module)
    if "_drivers" not in module:
        module["_drivers"] = drivers(module)
    inputs = {}
    for letter, cell in copies.items():
        bits = cell["connections"].get(source)
        if not bits or sink not in cell["connections"]:
            faults.append(f"{where}: copy_{letter} has no {source} or {sink} port")
            return
        inputs[letter] = bits
    prefixes = set()
    for letter in "abc":
        for bit in inputs[letter]:
            driver = module["_drivers"].get(bit) if isinstance(bit, int) else None
            if driver is None:
                faults.append(f"{where}: copy_{letter}.{source} is not driven by a cell")
                continue
            cell_name, port, index = driver
            match = re.match(r"(.*?)copy_([abc])$", cell_name)
            if (base_name(module["cells"][cell_name]["type"]) != source_module or port != source_port
                    or index != source_bit or not match or match.group(2) != letter):
                faults.append(f"{where}: copy_{letter}.{source} comes from {cell_name}.{port}[{index}], "
                              f"not from copy_{letter} of a {source_module}")
                continue
            prefixes.add(match.group(1))
    if len(prefixes) > 1:
        faults.append(f"{where}: copies load from different source groups {sorted(prefixes)}")

    counts = [count_flip_flops(modules, cell["type"], cache) if cell["type"] in modules else 0
              for cell in copies.values()]
    if min(counts) == 0 or len(set(counts)) != 1:
        faults.append(f"{where}: flip-flops per copy {counts}")

    readers = module["_readers"]
    outputs = [copies[letter]["connections"][sink] for letter in "abc"]
    unvoted = 0
    for bit_a, bit_b, bit_c in zip(*outputs):
        if not (readers.get(bit_a, set()) & readers.get(bit_b, set()) & readers.get(bit_c, set())):
            unvoted += 1
    if unvoted:
        faults.append(f"{where}: {unvoted} state bits without a voter")
    found[unit] += 1
    flip_flops[unit] += sum(counts)
    voted_bits[unit] += 3 * len(outputs[0])


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_tmr.py NETLIST.json UNITS.txt")
    netlist = json.load(open(sys.argv[1]))
    modules = netlist["modules"]

    # A third field "start" marks groups that no reset reaches, whose copies
    # must take a start value from configuration.
    expected = {}
    needs_start = set()
    for line in open(sys.argv[2]):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) not in (2, 3) or not fields[1].isdigit() or fields[2:] not in ([], ["start"]):
            sys.exit(f"check_tmr: cannot read units line {line.strip()!r}")
        expected[fields[0]] = int(fields[1])
        if fields[2:]:
            needs_start.add(fields[0])

    # A unit's own copy module (name ending in _ctrl) computes its next state
    # from its voter. A tmr_register copy is loaded from next state computed
    # once, a tmr_memory copy is written from one source, and either group is
    # named by its instance path.
    groups = defaultdict(dict)          # (parent, unit, prefix) -> copy -> cell
    for parent, module in modules.items():
        for cell_name, cell in module["cells"].items():
            unit = base_name(cell["type"])
            match = re.match(r"(.*?)copy_([abc])$", cell_name)
            if unit in SHARED:
                if not match:
                    groups[(parent, cell_name, cell_name)]["?"] = cell
                    continue
                prefix = match.group(1)
                label = re.sub(r"\[\d+\]", "[*]", prefix).rstrip("._") or base_name(parent)
                groups[(parent, label, prefix)][match.group(2)] = cell
                continue
            if not unit.endswith("_ctrl"):
                continue
            if not match:
                groups[(parent, unit, cell_name)]["?"] = cell
                continue
            groups[(parent, unit, match.group(1))][match.group(2)] = cell

    faults = []
    found = defaultdict(int)
    flip_flops = defaultdict(int)
    voted_bits = defaultdict(int)
    started = defaultdict(int)
    cache = {}
    for (parent, unit, prefix), copies in sorted(groups.items()):
        where = f"{base_name(parent)}/{prefix}{unit}"
        if sorted(copies) != ["a", "b", "c"]:
            faults.append(f"{where}: copies {sorted(copies)}, expected a, b, c")
            continue
        if base_name(copies["a"]["type"]) in SHARED:
            shared_next(modules, parent, where, unit, copies, faults, found, flip_flops,
                        voted_bits, cache, unit in needs_start, started)
            continue
        if unit in OWN_SOURCE:
            if unit in needs_start:
                faults.append(f"{where}: a start value is required, but the copies are not tmr_register")
            own_source(modules, parent, where, unit, copies, faults, found, flip_flops, voted_bits, cache)
            continue
        if unit in needs_start:
            faults.append(f"{where}: a start value is required, but the copies are not tmr_register")
        outputs = {}
        for letter, cell in copies.items():
            if "state_q" not in cell["connections"]:
                faults.append(f"{where}: copy_{letter} has no state_q port")
                break
            outputs[letter] = cell["connections"]["state_q"]
        else:
            for letter, cell in copies.items():
                for source in "abc":
                    port = f"state_{source}"
                    if cell["connections"].get(port) != outputs[source]:
                        faults.append(f"{where}: copy_{letter}.{port} is not driven by copy_{source}.state_q")
            counts = [count_flip_flops(modules, cell["type"], cache) if cell["type"] in modules else 0
                      for cell in copies.values()]
            if min(counts) == 0 or len(set(counts)) != 1:
                faults.append(f"{where}: flip-flops per copy {counts}")
            found[unit] += 1
            flip_flops[unit] += sum(counts)
            voted_bits[unit] += 3 * len(outputs["a"])

    print(f"{'unit':28s} {'groups':>7s} {'expected':>9s} {'storage':>11s} {'voted bits':>11s} "
          f"{'started':>8s}")
    for unit in sorted(set(expected) | set(found)):
        start = f"{started[unit]}" if unit in needs_start else "-"
        print(f"{unit:28s} {found[unit]:7d} {expected.get(unit, 0):9d} {flip_flops[unit]:11d} "
              f"{voted_bits[unit]:11d} {start:>8s}")
        if found[unit] != expected.get(unit, 0):
            faults.append(f"{unit}: {found[unit]} triplicated groups, expected {expected.get(unit, 0)}")
        if unit in needs_start and started[unit] != expected.get(unit, 0):
            faults.append(f"{unit}: {started[unit]} groups with a start value, expected "
                          f"{expected.get(unit, 0)}")

    for fault in faults:
        print("FAULT", fault)
    if faults:
        sys.exit(1)
    print("triplication check passed")


main()
