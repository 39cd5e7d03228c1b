#!/bin/bash
set -euo pipefail
out=$FOURSTATE_DIR
mkdir -p "$out"

# GATED FLOP CHECKS
python3 scripts/gated_flops.py --binds "$out/rtl_binds.sv" --netlist "$NETLIST" \
  --netlist-binds "$out/netlist_binds.sv" $RTL

# FILE LISTS
# The RTL instantiates kit cells in its reset selects and clock gates.
bench=tests/fourstate
printf '%s\n' $RTL $MACROS "$CELLS" "$GATES" $bench/u3a_known_check.sv "$out/rtl_binds.sv" \
  $bench/u3a_reset_x_tb.sv > "$out/rtl.f"
printf '%s\n' "$NETLIST" "$CELLS" "$GATES" $MACROS $bench/u3a_known_check.sv "$out/netlist_binds.sv" \
  $bench/u3a_reset_x_tb.sv > "$out/netlist.f"

# RUNS
# A run passes on its own PASS line with exit 0, so a crash that prints
# nothing fails too.
failed=0
for design in rtl netlist; do
  for reset in both core ring; do
    log=$out/${design}_$reset.log
    if poppy sim -f "$out/$design.f" --top u3a_reset_x_tb --timescale 1ps/1ps --threads 1 \
         +reset=$reset > "$log" 2>&1 && grep -q '^FOURSTATE PASS' "$log"; then
      echo "$design: $(grep '^FOURSTATE' "$log")"
    else
      echo "$design: FOURSTATE FAIL reset=$reset ($log)"
      grep -m4 -A1 'ERROR' "$log" || tail -4 "$log"
      failed=1
    fi
  done
done
exit $failed
