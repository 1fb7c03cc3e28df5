#!/bin/sh
# The SLVT share must fail on a netlist with too many SLVT cells
set -e
cd "$(dirname "$0")/../../.."
source_netlist=${CHECK_NETLIST:-build/hilo_fhm/layout/finish.v}
case_dir=${CASE_DIR:-build/cases/slvt_share_bad}
mkdir -p "$case_dir"
damaged=$case_dir/damaged.v
log=$case_dir/slvt_share.log

if [ ! -r "$source_netlist" ]; then
    echo "slvt_share_bad: cannot read $source_netlist"
    exit 1
fi
sh tests/cases/slvt_share_bad/damage.sh "$source_netlist" "$damaged"
if CHECK_NETLIST=$damaged openroad -no_init -no_splash -exit scripts/slvt_share.tcl > "$log" 2>&1; then
    echo "slvt_share_bad: the check passed a damaged netlist"
    exit 1
fi
grep -v '^\[' "$log"
if ! grep -q '^FAIL SLVT share' "$log"; then
    echo "slvt_share_bad: no SLVT share failure"
    exit 1
fi
echo "slvt_share_bad: the check failed as it must"
