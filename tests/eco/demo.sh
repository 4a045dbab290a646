#!/usr/bin/env bash
# ECO stage on a scratch copy of the final database: one resized cell and one
# new buffer, incremental route, fill, GDS, the wire comparison and sign-off's
# routing, lvs and drc. Nothing is written under build/.
set -euo pipefail
cd "$(dirname "$0")/../.."
scratch=${ECO_SCRATCH:-/var/cache/pawnee/eco/demo}
threads=${ECO_THREADS:-6}
export ECO_RESIZE=${ECO_RESIZE:-"u_apb/_05674_ INVx3_ASAP7_75t_R"}
export ECO_BUFFER=${ECO_BUFFER:-"cfg_failed_die[3]"}

# SCRATCH BUILD
# The final database stands in for the routed one. Its fillers are removed by
# the ECO stage and placed again by the finish stage.
build=$scratch/build
rm -rf "$build" "$scratch/signoff"
mkdir -p "$build/reports"
cp build/flow/platform.tcl build/flow/5_2_route.spef "$build/"
cp build/flow/6_final.odb "$build/5_2_route.odb"
run() {
  local stage=$1
  shift
  FLOW_BUILD=$build FLOW_SDC=constraints/func.sdc QT_QPA_PLATFORM=offscreen \
    /usr/bin/time -f "$stage: %e s, %M kB" openroad -no_init -no_splash -threads "$threads" -exit "$@" 2>&1 \
    | tee "$scratch/$stage.log"
}

# ECO AND FILL
run eco flow/eco.tcl
test -f "$build/5_3_eco.odb"
run final flow/finish.tcl
test -f "$build/6_final.gds"

# UNTOUCHED WIRES
# Nets that the stage released after the router stopped on them are counted
# apart. The comparison must fail once on a database in which one untouched
# net has lost its wire.
export ECO_RELEASED=$(sed -n 's/^eco: attempt [0-9]* releases //p' "$scratch/eco.log" | tr '\n' ' ')
ECO_BEFORE=$build/5_2_route.odb ECO_AFTER=$build/6_final.odb run compare tests/eco/compare_wires.tcl
ECO_AFTER=$build/6_final.odb ECO_NET=_00001_ ECO_FAULT=$scratch/fault.odb run fault tests/eco/break_wire.tcl
if ECO_BEFORE=$build/5_2_route.odb ECO_AFTER=$scratch/fault.odb run compare_fault tests/eco/compare_wires.tcl; then
  echo "eco demo: the wire comparison passed a broken net" >&2
  exit 1
fi
rm "$scratch/fault.odb"

# SIGN-OFF
sed -e "s|^odb = .*|odb = \"$build/6_final.odb\"|" -e "s|^gds = .*|gds = \"$build/6_final.gds\"|" \
  signoff/pawnee_ras.toml > "$scratch/eco.toml"
signoff run "$scratch/eco.toml" --only routing,lvs,drc --out "$scratch/signoff" 2>&1 | tee "$scratch/signoff.log"
