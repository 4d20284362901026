#!/usr/bin/env bash
# a netlist under build/ that names the withdrawn shape must stop the kit set-up
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/build/withdrawn_case
mkdir -p "$case_dir"
printf 'module planted;\n  fakeram_256x64 u_macro ();\nendmodule\n' > "$case_dir/synth.v"

if bash "$root/flow/kit_setup.sh" "$case_dir/kit" fakeram7_128x64 > "$case_dir/kit.log" 2>&1; then
    echo "withdrawn_shape: the kit set-up passed with the withdrawn shape in a netlist"
    status=1
else
    cat "$case_dir/kit.log"
    echo "withdrawn_shape: the kit set-up failed as it must"
    status=0
fi

rm -rf "$case_dir"
exit $status
