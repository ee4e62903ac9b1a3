#!/bin/sh
# Writes a copy of the L1 fill unit whose request valid has lost its reset, for the four-state reset check to reject
set -eu
out=$1
mkdir -p "$out"
cp rtl/top/rtu_l1_fill.sv "$out/"
patch --quiet -d "$out" -p1 < tests/cases/reset_x_no_reset.patch
echo "rtu_l1_fill.sv without the reset of l1_req_valid in $out"
