#!/bin/bash
# Writes a copy of the top's constraints with one fault, for flat timing that must then fail.
set -euo pipefail
kind=$1
constraints=$2
output=$3
mkdir -p "$output"
cp "$constraints"/gpf_top_*.sdc "$output"/

case $kind in

  # The core clock runs at 1000 ps in place of 1176 ps.
  short_period)
    sed 's/^set core_period 1176$/set core_period 1000/' "$constraints/gpf_top.sdc" > "$output/gpf_top.sdc"
    ;;

  # Hold of core_clk takes 100 ps of uncertainty in place of 10 ps.
  hold_margin)
    sed 's/^set_clock_uncertainty -hold 10 \[get_clocks core_clk\]$/set_clock_uncertainty -hold 100 [get_clocks core_clk]/' \
      "$constraints/gpf_top.sdc" > "$output/gpf_top.sdc"
    ;;

  *)
    echo "damage_constraints.sh: unknown damage $kind" >&2
    exit 2
    ;;
esac

changed=$(diff "$constraints/gpf_top.sdc" "$output/gpf_top.sdc" | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
  echo "damage_constraints.sh: $kind changed $changed lines of $constraints/gpf_top.sdc, not 1" >&2
  exit 1
fi
