#!/bin/sh
# usage: test_flash_gate.sh
# make flash-image must pack only seeds that pass every sign-off check. The
# seed folders are built from the hand-made inputs of the timing, crossing and
# region checks; ecppack is replaced by a stand-in that writes a bitstream.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
clocks='$$glbnet$$clk_core $$glbnet$$sclk_out'

# SEED FOLDERS
# seed1 passes every check, seed2 misses a clock, seed4 has a crossing fault,
# seed3 does not exist.
python3 - "$work" <<'PY' || { echo "FAIL cannot build the seed folders"; exit 1; }
import json
import os
import sys

work = sys.argv[1]
crossings = json.load(open("tests/cases/crossings/base.json"))
regions = json.load(open("tests/cases/floorplan/regions/base.json"))

routed = crossings["routed"]
top = routed["modules"]["top"]
for name, cell in regions["placed"]["modules"]["top"]["cells"].items():
    for key in ("connections", "port_directions", "parameters", "attributes"):
        cell.setdefault(key, {})
    top["cells"][name] = cell
open(f"{work}/regions.txt", "w").write("\n".join(regions["regions"]) + "\n")


def seed(number, fmax, change):
    folder = f"{work}/pnr/seed{number}"
    os.makedirs(folder)
    placed = json.loads(json.dumps(routed))
    for path, value in change.get("set", []):
        node = placed
        for key in path[1:-1]:
            node = node[key]
        node[path[-1]] = value
    json.dump(placed, open(f"{folder}/routed.json", "w"))
    report = dict(crossings["report"], fmax=json.load(open(f"tests/cases/timing/{fmax}.json"))["fmax"])
    json.dump(report, open(f"{folder}/report.json", "w"))
    open(f"{folder}/fla_top.config", "w").write(".device LFE5U-85F\n")


seed(1, "met", {})
seed(2, "missed", {})
fault = json.load(open("tests/cases/crossings/fabric_clock.json"))
seed(4, "met", {"set": [p for p in fault["set"] if p[0][0] == "routed"]})
PY

cat > "$work/ecppack" <<'SH'
#!/bin/sh
eval out=\${$#}
python3 -c "
import sys
sys.stdout.buffer.write(b'\xff\x00Part: LFE5U-85F-7CABGA554\x00\xff' + b'\xff\xff\xbd\xb3' + bytes(200000))
" > "$out"
SH
chmod +x "$work/ecppack"

gate() {
    rm -rf "$work/flash"
    make -s flash-image BUILD="$work" REGIONS="$work/regions.txt" CLOCKS="$clocks" \
        ECPPACK="$work/ecppack" OPERATING_SEED="$1" GOLDEN_SEED="$2" > "$work/out.txt" 2>&1
}

expect() {
    name=$1 operating=$2 golden=$3 message=$4
    if gate "$operating" "$golden"; then
        echo "FAIL $name: flash image packed"
        status=1
    elif [ -e "$work/flash/fla_flash.bin" ]; then
        echo "FAIL $name: refused but an image was left"
        status=1
    elif ! grep -qF -- "$message" "$work/out.txt"; then
        echo "FAIL $name: message missing: $message"
        sed 's/^/    /' "$work/out.txt"
        status=1
    else
        echo "ok   $name refused"
    fi
}

# GOOD SEED
if gate 1 1 && [ -s "$work/flash/fla_flash.bin" ]; then
    echo "ok   signed-off seed packed"
else
    sed 's/^/    /' "$work/out.txt"
    echo "FAIL signed-off seed not packed"
    status=1
fi

# BAD SEEDS
expect operating_missed 2 1 "FAILED timing"
expect golden_missed 1 2 "seed 2 is not signed off"
expect golden_absent 1 3 "not found"
expect crossing_fault 4 4 "FAILED crossings"
exit $status
