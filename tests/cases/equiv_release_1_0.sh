#!/usr/bin/env bash
# usage: tests/cases/equiv_release_1_0.sh LOG MAKE_COMMAND...
# the release 1.0 routed netlist against the release 1.1 RTL, which the equivalence job must not pass
log=$1
shift
if "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "equiv_release_1_0: the release 1.0 netlist passed against the release 1.1 RTL"
    exit 1
fi
tail -n 5 "$log"
echo "equiv_release_1_0: refused as it must"
