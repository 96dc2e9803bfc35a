#!/usr/bin/env python3
import argparse
import os
import sys


def read_info(path):
    lines = {}
    current = None
    with open(path) as file:
        for text in file:
            text = text.strip()
            if text.startswith("SF:"):
                current = os.path.abspath(text[3:])
                lines.setdefault(current, {})
            elif text.startswith("DA:") and current:
                number, count = text[3:].split(",")[:2]
                counts = lines[current]
                counts[int(number)] = max(counts.get(int(number), 0), int(count))
            elif text == "end_of_record":
                current = None
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", help="lcov file from verilator_coverage --write-info")
    parser.add_argument("--rtl", required=True, help="folder whose files are counted")
    parser.add_argument("--design", help="file list of the design, to name files without coverage points")
    parser.add_argument("--threshold", type=float, default=90.0)
    arguments = parser.parse_args()

    rtl = os.path.abspath(arguments.rtl) + os.sep
    lines = {path: counts for path, counts in read_info(arguments.info).items() if path.startswith(rtl)}
    if not lines:
        print("FAIL no RTL file under %s in %s" % (rtl, arguments.info))
        return 1

    # PER FILE
    total_hit = total_lines = 0
    print("%-44s %7s %7s %7s" % ("file", "lines", "hit", "%"))
    for path in sorted(lines):
        counts = lines[path]
        hit = sum(1 for count in counts.values() if count > 0)
        total_hit += hit
        total_lines += len(counts)
        percent = 100.0 * hit / len(counts) if counts else 100.0
        print("%-44s %7d %7d %7.1f" % (os.path.relpath(path, os.path.dirname(rtl.rstrip(os.sep))),
                                       len(counts), hit, percent))

    # Packages holding only declarations have no coverage points.
    if arguments.design:
        with open(arguments.design) as file:
            design = [os.path.abspath(line.strip()) for line in file if line.strip()]
        for path in design:
            if path.startswith(rtl) and path not in lines:
                print("%-44s %7s" % (os.path.relpath(path, os.path.dirname(rtl.rstrip(os.sep))), "none"))

    # LINES NOT RUN
    for path in sorted(lines):
        missed = sorted(number for number, count in lines[path].items() if count == 0)
        if not missed:
            continue
        ranges = []
        for number in missed:
            if ranges and ranges[-1][1] == number - 1:
                ranges[-1][1] = number
            else:
                ranges.append([number, number])
        print("not run %s: %s" % (os.path.relpath(path, os.path.dirname(rtl.rstrip(os.sep))),
                                  ", ".join(str(a) if a == b else "%d-%d" % (a, b) for a, b in ranges)))

    # TOTAL
    percent = 100.0 * total_hit / total_lines
    print("line coverage %.1f %% (%d of %d lines in %d files), threshold %.1f %%" %
          (percent, total_hit, total_lines, len(lines), arguments.threshold))
    if percent < arguments.threshold:
        print("FAIL line coverage below %.1f %%" % arguments.threshold)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
