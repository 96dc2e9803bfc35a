#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
SOURCES = ["rtl/vote3.sv", "rtl/common/tmr_register.sv", "rtl/merge/merge_pkg.sv",
           "rtl/merge/merge_group.sv", "rtl/merge/merge.sv"]

# name, file, original text, planted text, bench arguments that must fail
FAULTS = [
    ("read_slot_unmasked", "rtl/merge/merge_group.sv",
     "&& !(lane_read[elink / SLOTS] && slot_read[elink % SLOTS]);", "&& 1'b1;",
     "--test random --seed 1 --cycles 200000"),
    ("quiet_short", "rtl/merge/merge_pkg.sv",
     "QUIET_CYCLES = 3'd4", "QUIET_CYCLES = 3'd3",
     "--test random --seed 1 --cycles 200000"),
    ("release_early", "rtl/merge/merge.sv",
     ".read_final,", ".read_final(read_valid && read_word == 7'd126),",
     "--test random --seed 1 --cycles 200000"),
    ("grant_ignores_space", "rtl/merge/merge.sv",
     "grant = !next_valid && of_block_space && !of_flush",
     "grant = !next_valid && !of_flush",
     "--test random --seed 1 --cycles 200000"),
    ("grant_after_read", "rtl/merge/merge.sv",
     "quiet == 3'd0 && !last_read", "quiet == 3'd0 && !read_valid",
     "--test idle --cycles 100000"),
    ("groups_unmasked", "rtl/merge/merge.sv",
     "lane_pick(answer_valid, answer_upper)", "lane_pick(answer_valid, answer_valid)",
     "--test random --seed 1 --cycles 200000"),
    ("slot_round_ignored", "rtl/merge/merge_group.sv",
     "slot_pick(waiting_q[SLOTS*index +: SLOTS], slot_round_q)",
     "slot_pick(waiting_q[SLOTS*index +: SLOTS], 2'd0)",
     "--test random --seed 1 --cycles 200000"),
    ("tree_lane_dropped", "rtl/merge/merge_group.sv",
     "| b_rdata[144 +: 72] | b_rdata[216 +: 72];",
     "| b_rdata[144 +: 72];",
     "--test random --seed 1 --cycles 200000"),
    ("no_abandon", "rtl/merge/merge.sv",
     "assign abandon = of_flush && read_valid && !read_final;",
     "assign abandon = 1'b0;",
     "--test flush --seed 4 --cycles 300000"),
    ("state_vote_one_copy", "rtl/merge/merge.sv",
     ".a(state_a), .b(state_b), .c(state_c)",
     ".a(state_a), .b(state_b), .c(state_a)",
     "--test flip --seed 2 --cycles 100000 --flips 2000"),
    ("group_vote_one_copy", "rtl/merge/merge_group.sv",
     ".a(state_a), .b(state_b), .c(state_c)",
     ".a(state_a), .b(state_b), .c(state_a)",
     "--test flip --seed 2 --cycles 100000 --flips 2000"),
    ("wr_vote_one_copy", "rtl/merge/merge_group.sv",
     ".a(wr_ptr_a), .b(wr_ptr_b), .c(wr_ptr_c)",
     ".a(wr_ptr_a), .b(wr_ptr_b), .c(wr_ptr_a)",
     "--test flip --seed 2 --cycles 100000 --flips 2000"),
    ("next_grant_in_flight", "rtl/merge/merge_group.sv",
     "&& !(lane_read[elink / SLOTS] && slot_read[elink % SLOTS]);", "&& 1'b1;",
     "--test cex_next_grant"),
    ("release_at_word_125", "rtl/merge/merge.sv",
     ".read_final,", ".read_final(read_valid && read_word == 7'd125),",
     "--test cex_release_early"),
]


def plant(build, fault):
    name, path, original, planted, _ = fault
    folder = os.path.join(build, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "rtl"))
    sources = []
    for source in SOURCES:
        text = open(os.path.join(ROOT, source)).read()
        if source == path:
            if text.count(original) != 1:
                raise SystemExit(f"{name}: '{original}' found {text.count(original)} times in {path}")
            text = text.replace(original, planted)
        target = os.path.join(folder, "rtl", os.path.basename(source))
        open(target, "w").write(text)
        sources.append(target)
    return folder, sources


def run(build, fault):
    name, _, _, _, arguments = fault
    folder, sources = plant(build, fault)
    log = open(os.path.join(folder, "run.log"), "w")
    built = subprocess.run(
        ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O2", "-Wall", "-Wno-fatal",
         "--public-flat-rw", "--top-module", "merge", "-Mdir", os.path.join(folder, "obj"),
         "-o", "Vmerge", "-CFLAGS", "-O2 -std=c++17", *sources,
         os.path.join(HERE, "merge_tb.cpp")], stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return name, "does not build", False
    try:
        bench = subprocess.run([os.path.join(folder, "obj", "Vmerge"), *arguments.split()],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               timeout=600)
    except subprocess.TimeoutExpired:
        return name, "bench timed out", False
    log.write(bench.stdout)
    first = next((line for line in bench.stdout.splitlines() if "ERROR" in line), "no error line")
    return name, first, bench.returncode != 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "merge", "faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("names", nargs="*", help="faults to plant, all when none is named")
    args = parser.parse_args()
    faults = [fault for fault in FAULTS if not args.names or fault[0] in args.names]
    unknown = set(args.names) - {fault[0] for fault in FAULTS}
    if unknown:
        raise SystemExit(f"faults: no fault named {', '.join(sorted(unknown))}")
    os.makedirs(args.build, exist_ok=True)

    missed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, line, caught in pool.map(lambda fault: run(args.build, fault), faults):
            print(f"{'caught' if caught else 'MISSED'} {name}: {line[:110]}")
            missed += not caught
    if missed:
        print(f"FAIL {missed} of {len(faults)} planted faults missed")
        sys.exit(1)
    print(f"PASS all {len(faults)} planted faults caught")


main()
