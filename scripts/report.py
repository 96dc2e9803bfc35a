#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import subprocess
import sys
import zlib
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from check_crossings import Netlist  # noqa: E402

DEVICE_RESOURCES = [
    ("TRELLIS_COMB", "LUT4"),
    ("TRELLIS_FF", "FF"),
    ("TRELLIS_RAMW", "RAMW"),
    ("DP16KD", "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("EHXPLLL", "PLL"),
    ("CLKDIVF", "CLKDIVF"),
    ("ECLKSYNCB", "ECLKSYNCB"),
    ("DCCA", "DCCA"),
    ("TRELLIS_IO", "I/O"),
    ("IOLOGIC", "IOLOGIC"),
]

# requirement row, modules that make up its LUTs, modules that hold its block
# RAMs, LUT and DP16KD estimates, LUT-equivalent and flip-flop budgets
# (specification, Closure, Fill budget)
UNIT_ESTIMATES = [
    ("Lane receiver, alignment, elastic FIFO", ["lane_capture", "lane_fifo", "lane_align", "align_engine"], [],
     8000, 0, 10900, 11550),
    ("Descrambler and RS decoder", ["rs_decoder"], [], 14400, 0, 8960, 5760),
    ("8b/10b decode, block builder, SECDED", ["elink_decoder", "block_builder"], ["lane_slice"], 14400, 128,
     21600, 22400),
    ("Round-robin merge, output block FIFO", ["merge", "output_fifo", "record_fifo", "record_mux"],
     ["output_fifo", "record_fifo"], 3000, 8, 4500, 3600),
    ("Output link transmitter", ["transmitter", "return_receiver"], [], 1800, 0, 2200, 1600),
    ("Trigger channel decoder, counters", ["trigger_decoder"], [], 600, 0, 700, 750),
    ("Register bus, scrubber, monitors", ["register_file", "monitors", "flash_master"], ["monitors"], 2000, 2,
     3700, 1900),
]
CONTROL_ESTIMATE = 6000
OTHER_BUDGET = (4440, 6200)
FILL_BUDGET = (62730, 54366)
TOTAL_ESTIMATE = (50200, 138)


def base_name(module):
    if module.startswith("$paramod"):
        parts = module.split("\\")
        module = parts[1] if len(parts) > 1 else module
    return module.split("$")[0]


# SYNTHESIS STATISTICS

def read_stat(path):
    """Local cell counts and submodule instances per module of a yosys stat."""
    modules = {}
    current = None
    in_submodules = False
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            current = None if name == "design hierarchy" else modules.setdefault(name, ({}, {}))
            in_submodules = False
            continue
        if current is None:
            continue
        row = re.match(r"^\s+(\d+)\s+(\S+)\s*$", line)
        if not row:
            continue
        count, kind = int(row.group(1)), row.group(2)
        if kind == "submodules":
            in_submodules = True
        elif kind in ("cells", "wires", "ports"):
            in_submodules = False
        elif in_submodules:
            current[1][kind] = current[1].get(kind, 0) + count
        elif not kind.startswith("$") or kind == "$scopeinfo":
            current[0][kind] = current[0].get(kind, 0) + count
    return modules


def totals(modules, name, cache):
    if name in cache:
        return cache[name]
    cells, children = modules.get(name, ({}, {}))
    result = defaultdict(int, cells)
    for child, count in children.items():
        for kind, number in totals(modules, child, cache).items():
            result[kind] += count * number
    cache[name] = result
    return result


def luts(cells):
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 2 * cells.get("TRELLIS_DPR16X4", 0)


def instance_totals(modules):
    """Cells summed over every instance of each base module name."""
    cache = {}
    top = [m for m in modules if not any(m in children for _, children in modules.values())]
    instances = defaultdict(int)

    def walk(name, count):
        instances[name] += count
        for child, number in modules.get(name, ({}, {}))[1].items():
            walk(child, count * number)

    for name in top:
        walk(name, 1)
    summed = defaultdict(lambda: defaultdict(int))
    for name, count in instances.items():
        for kind, number in totals(modules, name, cache).items():
            summed[base_name(name)][kind] += count * number
    return summed, top, cache


def over(count, budget):
    return " **over**" if count > budget else ""


def control_luts(design):
    # Copies of either kind and every voter, summed over their instances
    return sum(luts(cells) for name, cells in design.items()
               if name.endswith("_ctrl") or name in ("tmr_register", "vote3"))


# PICTURE

def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise ValueError(f"{path}: not a PNG")
    offset = 8
    width = height = 0
    compressed = b""
    while offset < len(data):
        length, kind = struct.unpack(">I4s", data[offset:offset + 8])
        body = data[offset + 8:offset + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
            if depth != 8 or colour != 2:
                raise ValueError(f"{path}: expected 8-bit RGB")
        elif kind == b"IDAT":
            compressed += body
        offset += 12 + length
    raw = zlib.decompress(compressed)
    stride = width * 3 + 1
    pixels = bytearray()
    for y in range(height):
        if raw[y * stride] != 0:
            raise ValueError(f"{path}: filtered rows are not supported")
        pixels += raw[y * stride + 1:(y + 1) * stride]
    return width, height, pixels


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def shrink_png(source, target, factor):
    # Keep the brightest pixel of each block so that isolated cells stay visible.
    width, height, pixels = read_png(source)
    small_width, small_height = width // factor, height // factor
    out = bytearray(small_width * small_height * 3)
    for y in range(small_height):
        for x in range(small_width):
            best = (0, 0, 0)
            for dy in range(factor):
                row = (y * factor + dy) * width
                for dx in range(factor):
                    offset = (row + x * factor + dx) * 3
                    pixel = tuple(pixels[offset:offset + 3])
                    if sum(pixel) > sum(best):
                        best = pixel
            out[(y * small_width + x) * 3:(y * small_width + x) * 3 + 3] = bytes(best)
    write_png(target, small_width, small_height, out)
    return small_width, small_height


# ONE SEED

def run_check(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines() + result.stderr.splitlines()


def seed_record(seed_dir, out_dir, bounds):
    name = os.path.basename(seed_dir.rstrip("/"))
    lines = [f"# Run record, {name}", ""]
    problems = []

    summary = os.path.join(seed_dir, "summary.txt")
    if os.path.exists(summary):
        words = open(summary).read().split()
        fields = dict(zip(words[0::2], words[1::2]))
        status = fields.get("status", "?")
        lines.append(f"Seed {fields.get('seed', '?')}, nextpnr exit status {status}, "
                     f"{fields.get('seconds', '?')} s of place and route.")
        if status != "0":
            problems.append(f"nextpnr exited with status {status}")
    else:
        lines.append("No summary.txt, so the seed, status and run time are unknown.")
        problems.append("summary.txt missing")
    lines.append("")

    report_path = os.path.join(seed_dir, "report.json")
    routed_path = os.path.join(seed_dir, "routed.json")
    try:
        report = json.load(open(report_path))
    except (OSError, json.JSONDecodeError) as error:
        lines += [f"The timing report cannot be read ({error}).", ""]
        problems.append("report.json missing or unreadable")
        report = None
    try:
        netlist = Netlist(routed_path)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        lines += [f"The routed netlist cannot be read ({error}).", ""]
        problems.append("routed.json missing or unreadable")
        netlist = None

    def clock_label(net):
        if netlist is None:
            return net
        bits = [bit for bit, names in netlist.names.items() if net in names]
        return f"{netlist.clock_name(bits[0])} (`{net}`)" if bits else f"`{net}`"

    if report is not None:
        lines += ["## Clocks", "", "| Clock | Constraint MHz | Fmax MHz | Result |", "|---|---|---|---|"]
        for net, figures in sorted(report.get("fmax", {}).items()):
            passed = figures["achieved"] >= figures["constraint"]
            if not passed:
                problems.append(f"{net} misses its constraint")
            lines.append(f"| {clock_label(net)} | {figures['constraint']:.2f} | {figures['achieved']:.1f} | "
                         f"{'met' if passed else 'FAILED'} |")
        lines.append("")

        used = report.get("utilization", {})
        lines += ["## Utilisation", "", "| Resource | Used | Available | Share |", "|---|---|---|---|"]
        for key, label in DEVICE_RESOURCES:
            if key in used:
                figures = used[key]
                share = 100.0 * figures["used"] / figures["available"] if figures["available"] else 0.0
                lines.append(f"| {label} | {figures['used']} | {figures['available']} | {share:.1f}% |")
        lines.append("")

        paths = []
        for path in report.get("critical_paths", []):
            launch = path["from"].split(" ", 1)[-1]
            capture = path["to"].split(" ", 1)[-1]
            if launch != capture or launch not in report.get("fmax", {}) or not path["path"]:
                continue
            delay = sum(step["delay"] for step in path["path"])
            period = 1000.0 / report["fmax"][launch]["constraint"]
            paths.append((period - delay, delay, launch, path["path"][0]["from"]["cell"],
                          path["path"][-1]["to"]["cell"]))
        lines += ["## Worst paths", "", "| Clock | Delay ns | Slack ns | From | To |", "|---|---|---|---|---|"]
        for slack, delay, clock, first, last in sorted(paths)[:5]:
            lines.append(f"| {clock_label(clock)} | {delay:.2f} | {slack:.2f} | `{first}` | `{last}` |")
        lines.append("")

    if report is not None and netlist is not None:
        status, output = run_check([sys.executable, os.path.join(HERE, "check_crossings.py"),
                                    routed_path, report_path, bounds])
        lines += ["## Clock domain crossings", "", "```"]
        lines += [line for line in output if not line.startswith("FAULT")]
        faults = [line for line in output if line.startswith("FAULT")]
        lines += faults[:10]
        if len(faults) > 10:
            lines.append(f"... {len(faults) - 10} more faults")
        lines += ["```", ""]
        if status != 0:
            problems.append("the crossing check failed")

        status, output = run_check([sys.executable, os.path.join(HERE, "check_hold.py"), routed_path, report_path])
        lines += ["## Hold", "", "```"] + output[:20] + ["```", ""]
        if status != 0:
            problems.append("the hold check failed")

        picture = os.path.join(out_dir, f"{name}.png")
        full_size = os.path.join(out_dir, f".{name}_full.png")
        status, output = run_check([sys.executable, os.path.join(HERE, "placement_png.py"), routed_path, full_size])
        if status == 0:
            width, height = shrink_png(full_size, picture, 2)
            os.remove(full_size)
            lines += ["## Placement", "", f"![placement of {name}]({name}.png)", "",
                      f"Each dot is a placed cell ({width} x {height} pixels), coloured by unit.", ""]
        else:
            problems.append("the placement picture could not be drawn")

    lines += ["## Not met or not checked", ""]
    lines += [f"- {problem}" for problem in problems] or ["- nothing failed in this run"]
    lines.append("- Hold slack rests on an assumed clock skew and an assumed fast-corner routing share.")
    lines.append("")
    with open(os.path.join(out_dir, f"{name}.md"), "w") as handle:
        handle.write("\n".join(lines))
    return name, problems


# UNITS

def units_record(build_dir, out_dir):
    lines = ["# Utilisation per unit", ""]
    ooc = {}
    ooc_dir = os.path.join(build_dir, "ooc")
    if os.path.isdir(ooc_dir):
        for unit in sorted(os.listdir(ooc_dir)):
            stat = os.path.join(ooc_dir, unit, "stat.txt")
            if os.path.exists(stat):
                modules = read_stat(stat)
                summed, top, cache = instance_totals(modules)
                cells = totals(modules, top[0], cache) if top else {}
                ooc[unit] = cells

    synth_stat = os.path.join(build_dir, "breakdown", "stat.txt")
    design = None
    if os.path.exists(synth_stat):
        modules = read_stat(synth_stat)
        design, top, cache = instance_totals(modules)
        whole = totals(modules, top[0], cache) if top else {}
        control = control_luts(design)
    else:
        lines += ["The per-module synthesis statistics (make breakdown) are missing, so only "
                  "out-of-context figures are shown.", ""]

    lines += ["| Unit | Estimate LUTs | Synthesised LUTs | Budget LUTs | Synthesised FF | Budget FF | "
              "Estimate DP16KD | Synthesised DP16KD | Modules |",
              "|---|---|---|---|---|---|---|---|---|"]
    counted_luts = counted_ff = 0
    for row, names, ram_names, lut_estimate, ram_estimate, lut_budget, ff_budget in UNIT_ESTIMATES:
        found = [n for n in names if design is not None and n in design]
        if found:
            lut_count = sum(luts(design[n]) for n in found)
            ff_count = sum(design[n].get("TRELLIS_FF", 0) for n in found)
            ram_count = sum(design[n].get("DP16KD", 0) for n in ram_names if n in design)
            counted_luts += lut_count
            counted_ff += ff_count
            missing = [n for n in names if n not in found]
            note = f" (not built: {', '.join(missing)})" if missing else ""
            lines.append(f"| {row} | {lut_estimate} | {lut_count} | {lut_budget}{over(lut_count, lut_budget)} | "
                         f"{ff_count} | {ff_budget}{over(ff_count, ff_budget)} | {ram_estimate} | {ram_count} | "
                         f"{', '.join(found)}{note} |")
        else:
            lines.append(f"| {row} | {lut_estimate} | not built | {lut_budget} | not built | {ff_budget} | "
                         f"{ram_estimate} | not built | {', '.join(names)} |")
    if design is not None:
        other_luts = luts(whole) - counted_luts
        other_ff = whole.get("TRELLIS_FF", 0) - counted_ff
        lines.append(f"| Other (slice glue, supervisor, clocks, events) | - | {other_luts} | "
                     f"{OTHER_BUDGET[0]}{over(other_luts, OTHER_BUDGET[0])} | {other_ff} | "
                     f"{OTHER_BUDGET[1]}{over(other_ff, OTHER_BUDGET[1])} | 0 | 0 | everything else |")
        lines.append(f"| Control copies and voters (every copy of both kinds and every voter) | "
                     f"{CONTROL_ESTIMATE} | {control} | - | - | - | 0 | 0 | *_ctrl, tmr_register, vote3 |")
        lines.append(f"| Total | {TOTAL_ESTIMATE[0]} | {luts(whole)} | - | {whole.get('TRELLIS_FF', 0)} | "
                     f"{FILL_BUDGET[1]}{over(whole.get('TRELLIS_FF', 0), FILL_BUDGET[1])} | {TOTAL_ESTIMATE[1]} | "
                     f"{whole.get('DP16KD', 0)} | whole design |")
    lines.append("")
    lines += ["Synthesised LUTs count LUT4, two per CCU2C and two per TRELLIS_DPR16X4, summed over every "
              "instance, from a synthesis that keeps every module whole (make breakdown), so a voter "
              "cannot merge into the logic it feeds and the total is a little above the flat netlist's. "
              "The unit rows count each module once wherever it sits, so copies and voters inside a "
              "unit are counted in their unit and again in the control row. The budgets share out "
              f"{FILL_BUDGET[0]} packed logic cells and {FILL_BUDGET[1]} flip-flops (75 % and 65 % of the "
              "device); the packed logic-cell figure of the whole design is in the seed records.", ""]

    if ooc:
        lines += ["## Out of context", "", "| Unit | LUTs | FF | DP16KD | Result |", "|---|---|---|---|---|"]
        for unit, cells in sorted(ooc.items()):
            result = os.path.join(ooc_dir, unit, "result.txt")
            # nextpnr reports each clock after placement and again after
            # routing, so the last figure of a clock is the routed one.
            routed = {}
            if os.path.exists(result):
                for clock, figure, verdict in re.findall(
                        r"clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL)", open(result).read()):
                    routed[clock] = f"{clock} {figure} {verdict}"
            fmax = "; ".join(routed.values()) if routed else "no result"
            lines.append(f"| {unit} | {luts(cells)} | {cells.get('TRELLIS_FF', 0)} | {cells.get('DP16KD', 0)} | "
                         f"{fmax} |")
        lines.append("")
    else:
        lines += ["No out-of-context results were found.", ""]
    with open(os.path.join(out_dir, "units.md"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Write short run records for place-and-route seeds.")
    parser.add_argument("build_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--bounds", default=os.path.join(HERE, "..", "constraints", "crossings.txt"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out_dir, exist_ok=True)
    pnr_dir = os.path.join(arguments.build_dir, "pnr")
    seeds = sorted(d for d in os.listdir(pnr_dir) if re.match(r"seed\d+$", d)) if os.path.isdir(pnr_dir) else []
    if not seeds:
        print(f"report: no seed folders under {pnr_dir}")
        sys.exit(1)

    for seed in seeds:
        name, problems = seed_record(os.path.join(pnr_dir, seed), arguments.out_dir, arguments.bounds)
        print(f"{name}: {'; '.join(problems) if problems else 'clean'}")
    units_record(arguments.build_dir, arguments.out_dir)
    print(f"records written to {arguments.out_dir}")


if __name__ == "__main__":
    main()
