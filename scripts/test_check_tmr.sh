#!/bin/sh
# usage: test_check_tmr.sh OUTDIR "PRIMITIVE NAMES" FILES...
# The triplication check must pass on a unit synthesised by the flow's own
# script and fail on the same unit synthesised with its keep attributes removed.
set -e
out=$1
primitives=$2
shift 2
unit=lane_align
mkdir -p "$out"

echo "$unit 1" > "$out/units.txt"

flow/synth.sh "$out/kept" "$unit" "$primitives" "$@"
python3 scripts/check_tmr.py "$out/kept/$unit.json" "$out/units.txt"

blackboxes=""
for name in $primitives; do
    blackboxes="$blackboxes --blackboxed-module $name"
done
yosys -q -l "$out/stripped.log" -p "
    read_slang $* --top $unit --keep-hierarchy $blackboxes
    setattr -mod -unset keep_hierarchy
    setattr -unset keep
    synth_ecp5 -top $unit -nowidelut -json $out/stripped.json
"
if python3 scripts/check_tmr.py "$out/stripped.json" "$out/units.txt" > "$out/stripped.txt"; then
    echo "triplication check passed a netlist without keep attributes"
    exit 1
fi
tail -3 "$out/stripped.txt"
echo "triplication check rejects the netlist without keep attributes, as it must"

# The supervisor, whose copies no reset reaches, must pass with its start
# value, and fail once the start value is taken out of the RTL and once a
# flip-flop of one copy is mapped to the other start value.
unit=supervisor
echo "$unit 1 start" > "$out/start_units.txt"

flow/synth.sh "$out/start" "$unit" "$primitives" "$@"
python3 scripts/check_tmr.py "$out/start/$unit.json" "$out/start_units.txt"

yosys -q -l "$out/no_start.log" -p "
    read_slang $* --top $unit --keep-hierarchy $blackboxes
    setattr -unset start_value
    setattr -unset init
    synth_ecp5 -top $unit -nowidelut -json $out/no_start.json
"
if python3 scripts/check_tmr.py "$out/no_start.json" "$out/start_units.txt" > "$out/no_start.txt"; then
    echo "triplication check passed copies without a start value"
    exit 1
fi
grep FAULT "$out/no_start.txt"

python3 - "$out/start/$unit.json" "$out/wrong_start.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
copy = next(name for name in netlist["modules"] if name.startswith("tmr_register") and name.endswith("copy_b"))
flop = next(cell for cell in netlist["modules"][copy]["cells"].values() if cell["type"] == "TRELLIS_FF")
flop["parameters"]["REGSET"] = "SET"
json.dump(netlist, open(sys.argv[2], "w"))
PY
if python3 scripts/check_tmr.py "$out/wrong_start.json" "$out/start_units.txt" > "$out/wrong_start.txt"; then
    echo "triplication check passed a flip-flop that starts against its copy's start value"
    exit 1
fi
grep FAULT "$out/wrong_start.txt"
echo "triplication check rejects both start-value faults, as it must"

# Local reset stages must pass, and fail once one stage copy is taken out of
# the netlist and once a copy loads another copy of the synchroniser.
unit=reset_stages
printf 'reset_sync_ctrl 1\nreset_stage_ctrl 2\n' > "$out/stage_units.txt"

flow/synth.sh "$out/stages" "$unit" "$primitives" "$@" tests/cases/tmr/reset_stages.sv
python3 scripts/check_tmr.py "$out/stages/$unit.json" "$out/stage_units.txt"

python3 - "$out/stages/$unit.json" "$out/stage_missing.json" "$out/stage_crossed.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = netlist["modules"]["reset_stages"]["cells"]
missing = json.loads(json.dumps(netlist))
del missing["modules"]["reset_stages"]["cells"]["second.copy_b"]
json.dump(missing, open(sys.argv[2], "w"))
cells["second.copy_b"]["connections"]["reset_n"] = cells["second.copy_a"]["connections"]["reset_n"]
json.dump(netlist, open(sys.argv[3], "w"))
PY
for case in stage_missing stage_crossed; do
    if python3 scripts/check_tmr.py "$out/$case.json" "$out/stage_units.txt" > "$out/$case.txt"; then
        echo "triplication check passed $case"
        exit 1
    fi
    grep FAULT "$out/$case.txt"
done
echo "triplication check rejects a missing and a crossed stage copy, as it must"
