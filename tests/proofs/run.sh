#!/bin/bash
# Proves that a surviving mutant changes no output, or proves a lemma that such a proof takes.
set -euo pipefail
name=$1
work=${2:-build/proofs}/$name
proofs=tests/proofs
mkdir -p "$work"

# RTL_DIR names another copy of the RTL, such as the patched one of an ECO.
rtl=${RTL_DIR:-rtl}

# The SystemVerilog reader takes no concurrent assertions, so the copies leave them out.
strip() {
  awk '/assert property \(/ {skip=1} !skip {print} skip && /\);[ ]*$/ {skip=0}' "$rtl/$1.sv" > "$work/$1.sv"
}

# The mutant is the stripped copy with one edit, under a module name of its own.
mutate() {
  sed -e "s/^module $1\$/module $1_mutant/" -e "$2" "$work/$1.sv" > "$work/$1_mutant.sv"
  if [ "$(diff "$work/$1.sv" "$work/$1_mutant.sv" | grep -c '^>')" != 2 ]; then
    echo "run.sh: the mutation of $1 did not apply" >&2
    exit 2
  fi
}

# Flat model of both copies, with every gated flop turned into an enabled one.
flatten() {
  local top=$1
  shift
  cat > "$work/flatten.ys" <<EOF
read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
read_verilog -lib $proofs/macro_boxes.v
read_slang --top $top $*
hierarchy -top $top
proc
flatten
memory_map
opt_clean
write_rtlil $work/flat.il
EOF
  yosys -q -l "$work/flatten.log" "$work/flatten.ys"
  python3 $proofs/clock_enables.py "$work/flat.il" "$work/enabled.il"
}

# k-induction over the flat model, of depth 2 unless given. A fourth argument "free" leaves
# the initial state and undriven signals free instead of zero.
induct() {
  local model
  local undef="-undriven -init -zero"
  model=$(realpath "$work/$1")
  if [ "${4:-}" = free ]; then
    undef="-undriven -anyseq"
  fi
  cat > "$work/prove.sby" <<EOF
[options]
mode prove
depth ${3:-2}

[engines]
smtbmc yices

[script]
read_rtlil $1
prep -top $2
cutpoint -blackbox
setundef $undef

[files]
$model
EOF
  sby -f -d "$work/prove" "$work/prove.sby" > "$work/prove.log" 2>&1 || true
  grep -E 'summary:|DONE' "$work/prove.log"
  grep -q 'DONE (PASS' "$work/prove.log"
}

case $name in

  # Mutant: host port 0, send1 stuck at 1 in '~hold1_busy | send1' (gpf_host_port.sv:185).
  host_hold_send)
    strip gpf_host_port
    mutate gpf_host_port 's/^  assign hold1_free = ~hold1_busy | send1;/  assign hold1_free = ~hold1_busy | 1'"'"'b1;/'
    flatten host_hold_send $rtl/gpf_pkg.sv $rtl/gpf_addr_hash.sv $rtl/gpf_clock_gate.sv \
      "$work/gpf_host_port.sv" "$work/gpf_host_port_mutant.sv" $proofs/host_hold_send.sv
    induct enabled.il host_hold_send
    ;;

  # Mutant: host port 0, the held second beat's leave term stuck at 1 in kept_leaves
  # (gpf_host_port.sv:394, and 403 in the host port ECO's copy).
  host_kept_leaves)
    strip gpf_host_port
    mutate gpf_host_port 's/^      kept_leaves = ~half_next | hold1_free_next;/      kept_leaves = 1'"'"'b1;/'
    flatten host_kept_leaves $rtl/gpf_pkg.sv $rtl/gpf_addr_hash.sv $rtl/gpf_clock_gate.sv \
      "$work/gpf_host_port.sv" "$work/gpf_host_port_mutant.sv" $proofs/host_kept_leaves.sv
    induct enabled.il host_kept_leaves
    ;;

  # Lemma of host_hold_send: the crossbar grants only a requesting port, in every state.
  xbar_grant_request)
    strip gpf_xbar
    cat > "$work/prove.ys" <<EOF
read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
read_slang --top xbar_grant_request $rtl/gpf_pkg.sv $rtl/gpf_clock_gate.sv $work/gpf_xbar.sv $proofs/xbar_grant_request.sv
hierarchy -top xbar_grant_request
proc
flatten
chformal -lower
opt -fast
sat -prove-asserts -seq 1 -verify
EOF
    yosys -q -l "$work/prove.log" "$work/prove.ys"
    grep 'SAT proof finished' "$work/prove.log"
    ;;

  # Mutant: staging send-order entry 48, grant_decide stuck at 1 in its gate enable (gpf_staging.sv:335).
  # The mutant's entry stands in the proof module beside the RTL, which is the rest of the mutant.
  staging_entry_gate)
    strip gpf_staging
    flatten staging_entry_gate $rtl/gpf_pkg.sv $rtl/gpf_clock_gate.sv $rtl/gpf_sram_64x256.sv \
      "$work/gpf_staging.sv" $proofs/staging_entry_gate.sv
    induct enabled.il staging_entry_gate
    ;;

  # Mutant: bank line state, 'event_valid && line_valid[line]' stuck at 1 (gpf_bank_lines.sv:178).
  # The SMT engine stalls on the 128 lines, so the bit-level induction of the synthesis tool runs.
  lines_event_match)
    strip gpf_bank_lines
    mutate gpf_bank_lines 's/if (event_valid \&\& line_valid\[line\] \&\& line_ctx\[line\] == event_ctx) begin/if (1'"'"'b1 \&\& line_ctx[line] == event_ctx) begin/'
    cat > "$work/prove.ys" <<EOF
read_slang --top lines_event_match $rtl/gpf_pkg.sv $rtl/gpf_bank_pkg.sv $work/gpf_bank_lines.sv $work/gpf_bank_lines_mutant.sv $proofs/lines_event_match.sv
prep -top lines_event_match
flatten
memory_map
chformal -lower
async2sync
dffunmap
opt -fast
sat -tempinduct -prove-asserts -set-assumes -set-init-zero -seq 1 -maxsteps 4 -timeout 3000
EOF
    yosys -q -l "$work/prove.log" "$work/prove.ys"
    grep -E 'Base case for induction|Induction step|TIMEOUT|FAIL' "$work/prove.log"
    grep -q 'Induction step proven: SUCCESS' "$work/prove.log"
    ;;

  # Mutant: bank 3's finished flag inverted in the fail write (gpf_bist_top.sv:207), read through the TAP.
  # The mutant's fail bits stand in the proof module beside the RTL, which is the rest of the mutant.
  bist_fail_write)
    strip gpf_tap
    strip gpf_bist_top
    strip gpf_mbist
    flatten bist_fail_write $rtl/gpf_pkg.sv $rtl/gpf_clock_gate.sv $rtl/gpf_sync.sv "$work/gpf_mbist.sv" \
      "$work/gpf_tap.sv" "$work/gpf_bist_top.sv" $proofs/bist_fail_write.sv
    induct enabled.il bist_fail_write
    ;;

  # Mutant: data SRAM 0 of a bank, functional address bit 1 inverted (gpf_sram_256x128.sv:23).
  # Part one: the bank reads data SRAM 0 only where it has written since reset and BIST, and
  # the macro output reaches ret_data and the March compare only while it holds a read.
  # The cover run shows that its environment still lets a line be read and returned.
  bank_data_reads | bank_data_reads_cover)
    for unit in gpf_bank gpf_bank_input gpf_bank_lookup gpf_bank_slots gpf_bank_lines gpf_bank_pick \
      gpf_bank_return gpf_bank_flags gpf_bank_memories gpf_mbist gpf_sram_256x128 gpf_sram_32x46 gpf_sram_128x64; do
      strip $unit
    done
    flatten bank_data_reads $rtl/gpf_pkg.sv $rtl/gpf_bank_pkg.sv $rtl/gpf_clock_gate.sv \
      "$work"/gpf_bank*.sv "$work/gpf_mbist.sv" "$work"/gpf_sram_*.sv $proofs/bank_data_reads.sv
    if [ "$name" = bank_data_reads ]; then
      induct enabled.il bank_data_reads 3 free
    else
      cat > "$work/prove.sby" <<EOF
[options]
mode cover
depth 20

[engines]
smtbmc yices

[script]
read_rtlil enabled.il
prep -top bank_data_reads
cutpoint -blackbox
setundef -undriven -anyseq

[files]
$(realpath "$work/enabled.il")
EOF
      sby -f -d "$work/prove" "$work/prove.sby" > "$work/prove.log" 2>&1 || true
      grep -E 'reached cover|unreached|DONE' "$work/prove.log"
      grep -q 'DONE (PASS' "$work/prove.log"
    fi
    ;;

  # Part two: under the reads of part one, the wrapper and its mutant give the same output.
  # The SRAM model is taken without its fault and clock-edge hooks, which only the testbench uses.
  sram_address_swap)
    strip gpf_sram_256x128
    # The wrapper's header carries its port list, so the rename is part of the edit.
    mutate gpf_sram_256x128 's/^module gpf_sram_256x128 (/module gpf_sram_256x128_mutant (/; s/^  assign macro_addr = bist_sel ? bist_addr : addr;/  assign macro_addr = bist_sel ? bist_addr : {addr[7:2], ~addr[1], addr[0]};/'
    sed -e '/`include/d' -e '/int  *macro;/d' -e '/initial macro/d' -e '/injected fault/,/^        end$/d' -e '/gpf_sram_clock_pkg/d' \
      sim/fakeram_256x128.v > "$work/fakeram_256x128.v"
    cat > "$work/prove.sby" <<EOF
[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top sram_address_swap fakeram_256x128.v gpf_sram_256x128.sv gpf_sram_256x128_mutant.sv sram_address_swap.sv
prep -top sram_address_swap

[files]
$(realpath "$work/fakeram_256x128.v")
$(realpath "$work/gpf_sram_256x128.sv")
$(realpath "$work/gpf_sram_256x128_mutant.sv")
$(realpath $proofs/sram_address_swap.sv)
EOF
    sby -f -d "$work/prove" "$work/prove.sby" > "$work/prove.log" 2>&1 || true
    grep -E 'summary:|DONE' "$work/prove.log"
    grep -q 'DONE (PASS' "$work/prove.log"
    ;;

  # Join of the two parts: data SRAM 0's output reaches these three registers and no port.
  data_sram_fanout)
    for unit in gpf_bank gpf_bank_input gpf_bank_lookup gpf_bank_slots gpf_bank_lines gpf_bank_pick \
      gpf_bank_return gpf_bank_flags gpf_bank_memories gpf_mbist gpf_sram_256x128 gpf_sram_32x46 gpf_sram_128x64; do
      strip $unit
    done
    cat > "$work/fanout.ys" <<EOF
read_verilog -lib sim/ICGx1_ASAP7_75t_R.v
read_verilog -lib $proofs/macro_boxes.v
read_slang --top gpf_bank $rtl/gpf_pkg.sv $rtl/gpf_bank_pkg.sv $rtl/gpf_clock_gate.sv $(ls "$work"/gpf_*.sv | tr '\n' ' ')
hierarchy -top gpf_bank
proc
flatten
memory_map
opt_clean
select -set cone c:*g_data*0*u_sram.u_macro %co*:-\$dff
tee -q -o $work/registers.txt select -list @cone %co1 t:\$dff %i
tee -q -o $work/ports.txt select -list @cone x:* %i
EOF
    yosys -q -l "$work/fanout.log" "$work/fanout.ys"
    sort "$work/registers.txt" | tee /dev/stderr | sed 's/^gpf_bank\/\$driver\$//' | tr '\n' ' ' > "$work/found.txt"
    [ "$(cat "$work/found.txt")" = "u_memories.g_data[0].u_bist.group_bad u_return.ret_data u_return.second_data " ]
    [ ! -s "$work/ports.txt" ]
    ;;

  *)
    echo "run.sh: unknown proof $name" >&2
    exit 2
    ;;
esac
