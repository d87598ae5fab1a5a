#!/bin/bash
# Writes a copy of a good input with one fault, for a check that must then fail.
set -euo pipefail
kind=$1
input=$2
output=$3
mkdir -p "$(dirname "$output")"

case $kind in

  # Every third logic cell of the netlist becomes its SLVT twin.
  slvt)
    awk '/^ [A-Z][A-Za-z0-9]*_ASAP7_75t_[RL] / && $1 !~ /^(TAPCELL|FILLER|DECAP)/ {
           if (++count % 3 == 0) sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")
         } {print}' "$input" > "$output"
    ;;

  # The partition's root clock gate gets its enable tied high, so it gates nothing.
  root_gate_open)
    sed -E "/ \\\\u_root_gate\\.u_icg /s/\\.ENA\\([^)]*\\)/.ENA(1'b1)/" "$input" > "$output"
    ;;

  # The root clock gate never opens outside scan, as in a partition that sleeps through reset.
  root_gate_shut)
    sed -E "/ \\\\u_root_gate\\.u_icg /s/\\.ENA\\([^)]*\\)/.ENA(1'b0)/" "$input" > "$output"
    ;;

  # The scan enable of the 1000th scan flop is cut, so it takes its functional input in shift.
  scan_enable_cut)
    awk '/^ SDFH/ {count++} count == 1000 && !done && /\.SE\(/ {sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); done = 1} {print}' \
      "$input" > "$output"
    ;;

  # A host port's ready keeps its value through reset.
  ready_not_reset)
    sed "0,/host_ready <= 1'b0;/s//host_ready <= host_ready;/" "$input" > "$output"
    ;;

  # Bit 0 of the barrier log SRAM's read data is stuck at 0. Only the register port reads
  # the log, so traffic is untouched and March C- must fail that one macro.
  log_bit_stuck)
    sed 's/rd_out <= mem\[addr_in\];/rd_out <= mem[addr_in] \& ~64'"'"'h1;/' "$input" > "$output"
    ;;

  *)
    echo "damage.sh: unknown damage $kind" >&2
    exit 2
    ;;
esac

if cmp -s "$input" "$output"; then
  echo "damage.sh: $kind changed nothing in $input" >&2
  exit 1
fi
