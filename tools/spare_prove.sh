#!/bin/bash
# ============================================================================
# spare_prove.sh : miter of a patch cone reduced by proved synthesis
# ============================================================================
# Called as: tools/spare_prove.sh MITER.v OUT.v
# Synthesis builds the miter and proves its netlist against it. The status
# is 0 only where that proof holds; the caller then reads OUT.v, whose
# output is a constant 0 where the two sides of the miter are equal.
set -o pipefail
miter=$1
out=$2
log=${out%.v}.log

${SYNTHESIZER:-gatesyn} tools/spare_prove.tcl "$miter" "$out" > "$log" 2>&1 || exit 2
grep -q "PROOF-001.*self-check: proved" "$log" || exit 2
