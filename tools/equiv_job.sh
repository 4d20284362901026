#!/usr/bin/env bash
# usage: tools/equiv_job.sh WORK_DIR NETLIST STAGES_DIR LIB_LIST RTL...
set -euo pipefail

work=$1
netlist=$2
stages=$3
lib_list=$4
shift 4
rtl=("$@")

top=${TOP:?TOP must name the top module}
threads=${THREADS:-4}
wall_s=${WALL_S:-1800}
clocks=${CLOCKS:?CLOCKS must list the clock ports}
held_low=${HELD_LOW:-}
scan_outputs=${SCAN_OUTPUTS:-}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}

fail() {
    echo "equiv: $*" >&2
    exit 1
}

# inputs
test -s "$netlist" || fail "no netlist at $netlist"
test -s "$stages/ladder.txt" || fail "no synthesis stages in $stages, so synthesis has to run again with tools/synth.tcl"
test -s "$lib_list" || fail "no library list at $lib_list"
mapfile -t libs < "$lib_list"
for file in "${libs[@]}" "${rtl[@]}"; do
    test -s "$file" || fail "missing input $file"
done

# the checker refuses paths through a symbolic link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"
mkdir "$work/in"
cp -r "$stages" "$work/in/stages"

# reference from the rtl
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
remove_args=()
for port in $scan_outputs; do
    remove_args+=(--remove-port "$port")
done
"$synth" ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" --threads "$threads" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1 \
    || { tail -n 20 "$work/ref.log"; fail "the reference could not be written"; }
test -s "$work/in/ref.v" || fail "no reference written, see $work/ref.log"

# netlist copy without the scan outputs, which the rtl ties to 0
export SCAN_OUTPUTS="$scan_outputs"
perl -0777 -pe '
    for my $port (split " ", $ENV{SCAN_OUTPUTS}) {
        s/^(module\s+\S+\s*\()(.*?)(\);)/$1 . join(",", grep { !\/^\s*\Q$port\E\s*$\/ } split(\/,\/, $2)) . $3/mse
            or die "no port list\n";
        s/^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\Q$port\E\s*;)/$1wire$2/m
            or die "no output $port\n";
    }
' "$netlist" > "$work/in/net.v" || fail "could not take the scan outputs off $netlist"

# registers that a metal-only change put on spare flops take their names from the rtl in the checker's
# copy, one "spare rtl_register" pair a line in RENAME, so that the proof pairs them
if [ -n "${RENAME:-}" ]; then
    test -s "$RENAME" || fail "no register names at $RENAME"
    python3 - "$RENAME" "$work/in/net.v" <<'PAIRS' || fail "could not name the spare registers in the netlist copy"
import re, sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip()]
text = open(sys.argv[2]).read()
for spare, register in pairs:
    pattern = re.compile(r'(^\s*\w+\s+)' + re.escape(spare) + r'(\s*\()', re.M)
    text, count = pattern.subn(lambda match: match.group(1) + '\\' + register + ' ' + match.group(2), text)
    if count != 1:
        sys.exit(f'{spare}: {count} instances in the netlist')
open(sys.argv[2], 'w').write(text)
print(f'equiv: {len(pairs)} spare registers named after the rtl')
PAIRS
fi

# a value that the rtl leaves open would let the netlist take any value there, so the job refuses it.
# "x Const" marks the default arm of a choice whose arms cover every case that is used; the proof, with
# golden_x: free, must then hold the netlist for every value that arm could take, so it is left to the proof.
open_values=$(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | grep -v -E '^x Const ' || true)
grep -E '^x Const ' "$work/in/ref.findings" | sed 's/^/equiv: left to the proof: /' || true
if [ -n "$open_values" ]; then
    echo "$open_values" | sed 's/^/  /' >&2
    grep -E '^warning .*(pass the end|undriven|full_case|parallel_case)' "$work/in/ref.findings" | sed 's/^/  /' >&2 || true
    fail "the rtl leaves values open, and the proof takes golden_x: free only"
fi

# job
quote_list() {
    local item list=""
    for item in "$@"; do
        list+="${list:+, }'$item'"
    done
    echo "[$list]"
}
constants=""
for port in $held_low; do
    constants+="${constants:+, }$port: 0"
done
cat > "$work/in/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list $clocks)
control_rule: off
constants: {$constants}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# check
# the hard limit leaves the checker five minutes past its own budget to write its report
status=0
start=$SECONDS
(cd "$work" && timeout --kill-after=30 $((wall_s + 300)) "$equiv" --config in/job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
echo "equiv: $((SECONDS - start)) s in $work"
grep -E 'Verdict|Found difference|REJECTED|budget' "$work/eqcheck.out" | cut -c1-2000 || true

# what stayed open
if [ "$status" = 2 ] && [ -s "$work/report.json" ]; then
    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("equiv:", report["why"]); print("equiv:", report["hints"][:1500])' \
        "$work/report.json" || true
fi

case $status in
    0) ;;
    1) fail "not equivalent (exit 1), see $work/eqcheck.log and $work/report.json" ;;
    2) fail "no answer (exit 2), the points left open are in $work/report.json" ;;
    3) fail "the netlist was refused (exit 3)" ;;
    4) fail "the job, a library or the reference was refused (exit 4)" ;;
    124|137) fail "no verdict within $((wall_s + 300)) s" ;;
    *) fail "the checker could not run (exit $status)" ;;
esac

# only tap, filler and decap cells may be dropped from the netlist
physical=$(grep -cE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s' "$work/in/net.v" || true)
dropped=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["counted"]["instances_dropped"])' "$work/report.json") \
    || fail "no count of dropped instances in $work/report.json"
test "$dropped" = "0 $physical" || fail "instances dropped (reference, netlist): $dropped, where only the $physical physical cells may go"

echo "equiv: PASS"
