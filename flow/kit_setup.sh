#!/usr/bin/env bash
# usage: flow/kit_setup.sh OUTPUT_DIR MACRO...
set -euo pipefail

out=$1
shift
used_macros=("$@")
platform=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7
withdrawn=fakeram_256x64

test -d "$platform/lef" || { echo "kit: no ASAP7 platform under $platform" >&2; exit 1; }
mkdir -p "$out"

# every macro the kit ships, less the withdrawn shape
available=()
for lef in "$platform"/lef/fake*.lef; do
    name=$(basename "$lef" .lef)
    [ "$name" = "$withdrawn" ] && continue
    available+=("$name")
done
printf '%s\n' "${available[@]}" > "$out/available.txt"

# liberty of one macro at one corner, or its typical view where the kit has no other
macro_lib() {
    local name=$1 corner=$2 file
    for file in "$platform/lib/NLDM/${name}_${corner}.lib" "$platform/lib/NLDM/${name}_${corner^^}.lib" "$platform/lib/NLDM/${name}.lib"; do
        if [ -f "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    return 1
}

# standard cells of one Vt flavor and corner
cell_libs() {
    local vt=$1 corner=$2 family file
    for family in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | sort | tail -n 1)
        [ -n "$file" ] || { echo "kit: no $family $vt $corner library" >&2; exit 1; }
        echo "$file"
    done
}

# macro abstracts for routing
# the fakeregfile's M4 obstruction leaves a strip free between its signal pins and its supply pins, which
# start 24 nm from the pins, and the router drops vias there that break M4 spacing to the supplies. A
# run-time copy extends the obstruction over the strip to the macro edge, as the fakeram's does; no shape
# of the kit's abstract is moved or removed.
routing_lef() {
    local name=$1 lef=$2
    awk '
        /^  OBS/ { obs = 1 }
        obs && $1 == "LAYER" { m4 = ($2 == "M4") }
        obs && m4 && $1 == "RECT" && $2 + 0 > 0 { $2 = "0"; $0 = "    " $0 }
        { print }' "$lef" > "$out/$name.lef"
    echo "$out/$name.lef"
}

# design macros
: > "$out/macros.tsv.new"
for name in "${used_macros[@]}"; do
    if [ "$name" = "$withdrawn" ]; then
        echo "kit: $name is withdrawn from the kit" >&2
        exit 1
    fi
    printf '%s\n' "${available[@]}" | grep -qx "$name" || { echo "kit: $name is not in the kit" >&2; exit 1; }
    lef="$platform/lef/$name.lef"
    ss=$(macro_lib "$name" ss) || { echo "kit: no liberty for $name" >&2; exit 1; }
    tt=$(macro_lib "$name" tt)
    ff=$(macro_lib "$name" ff)
    # the LEF and the liberty must list the same signal pins
    lef_pins=$(awk '/^  PIN /{p=$2} /USE SIGNAL/{sub(/\[.*/,"",p); print p}' "$lef" | sort -u)
    lib_pins=$(grep -oE '^\s*(pin|bus)\s*\(\s*[A-Za-z0-9_]+' "$ss" | sed -E 's/.*\(\s*//' | sort -u)
    if [ "$lef_pins" != "$lib_pins" ]; then
        echo "kit: $name has other pins in its LEF than in its liberty" >&2
        diff <(echo "$lef_pins") <(echo "$lib_pins") >&2 || true
        exit 1
    fi
    typical=no
    [ "$ss" = "$tt" ] && typical=yes
    lef=$(routing_lef "$name" "$lef")
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$lef" "$ss" "$tt" "$ff" "$typical" >> "$out/macros.tsv.new"
done
mv "$out/macros.tsv.new" "$out/macros.tsv"

# LEF list, technology first
{
    echo "$platform/lef/asap7_tech_1x_201209.lef"
    for vt in R L SL; do
        echo "$platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    done
    cut -f 2 "$out/macros.tsv"
} > "$out/lef.list"

# liberty lists, macros last
for corner in SS TT FF; do
    column=$(case $corner in SS) echo 3 ;; TT) echo 4 ;; FF) echo 5 ;; esac)
    {
        for vt in LVT RVT SLVT; do
            cell_libs "$vt" "$corner"
        done
        cut -f "$column" "$out/macros.tsv"
    } > "$out/lib_${corner,,}.list"
done

# the withdrawn shape must not appear in anything the build reads
root=$(cd "$(dirname "$0")/.." && pwd)
self=$(basename "$0")
hits=$(grep -rIl --exclude="$self" "$withdrawn" \
    "$root/rtl" "$root/flow" "$root/tools" "$root/constraints" "$root/scripts" "$root/Makefile" \
    "$out"/*.list "$out/macros.tsv" \
    $(ls "$root"/build/*/synth.v "$root"/build/*/final.v "$root"/build/*/*.def 2>/dev/null) 2>/dev/null || true)
hits="$hits$(grep -al "$withdrawn" $(ls "$root"/build/*/*.gds 2>/dev/null) /dev/null 2>/dev/null || true)"
if [ -n "$hits" ]; then
    echo "kit: the withdrawn $withdrawn is still referenced in:" >&2
    echo "$hits" >&2
    exit 1
fi

wc -l "$out"/*.list "$out/macros.tsv"
