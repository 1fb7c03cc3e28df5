#!/bin/sh
# Compiles and runs a testbench on a layout netlist
# Usage: tools/sim_netlist.sh --work DIR --top TOP [--include DIR] [--seed N]
#            [--random-start MODULE] [--threads N] FILE...
set -eu

work=
top=
seed=1
threads=4
random_start=
includes=
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --top) top=$2; shift 2 ;;
        --include) includes="$includes $2"; shift 2 ;;
        --seed) seed=$2; shift 2 ;;
        --random-start) random_start=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        -*) echo "sim_netlist: unknown option $1" >&2; exit 2 ;;
        *) break ;;
    esac
done
if [ -z "$work" ] || [ -z "$top" ] || [ $# -eq 0 ]; then
    echo "sim_netlist: --work, --top and at least one file are needed" >&2
    exit 2
fi
command -v poppy > /dev/null || { echo "sim_netlist: poppy not found" >&2; exit 127; }

# File list
mkdir -p "$work"
files=$work/files.f
: > "$files"
for include in $includes; do
    echo "-I$include" >> "$files"
done
for file in "$@"; do
    [ -r "$file" ] || { echo "sim_netlist: cannot read $file" >&2; exit 2; }
    echo "$file" >> "$files"
done

# With a random start the module runs in two states, its registers and memory
# words drawn from the seed. Otherwise everything starts unknown.
set -- -f "$files" --top "$top" --seed "$seed" --threads "$threads" --build-threads "$threads" -nospecify
if [ -n "$random_start" ]; then
    set -- "$@" --two-state=random:"$seed" --two-state-module "$random_start"
fi
exec poppy sim "$@"
