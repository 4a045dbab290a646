#!/bin/bash

set -u
mkdir -p "$OUT"

# name|perl substitution on the RTL
faults=(
  'hold-hit-blocks-commit|s/~go_hit\[slot\];/~hit[slot];/'
  'one-bit-writing|s/entry_writes\[slot\] \+ 2.d1;/2'"'"'d1;/; s/entry_writes\[slot\] - 2.d1;/2'"'"'d0;/'
  'previous-cycle-compare|s/(  \/\/ COMMIT\n)/  logic [5:0] go_hit_q;\n  always_ff \@(posedge clk) go_hit_q <= go_hit;\n\n$1/; s/~go_hit\[slot\];/~go_hit_q[slot];/'
  'go-hit-wins-over-allocation|s/(entry_writes\[slot\] <= 2.d0;\n\s+overwritten\[slot\] <= )1.b0;(\n\s+end else if \(free_mask)/${1}go_hit[slot];$2/'
  'hold-on-any-hit|s/hw_rsp_hold <= hold;/hw_rsp_hold <= |hit;/'
  'closed-port-answers|s/assign req_live = req_valid & port_enable;/assign req_live = req_valid;/'
  'top-bit-not-compared|s/\(entry_stripe\[slot\] == req_stripe\)/(entry_stripe[slot][30:0] == req_stripe[30:0])/'
  'writing-does-not-hold|s/\|\(hit & \(entry_rebuild \| writing\)\)/|(hit \& entry_rebuild)/'
)

missed=0
for fault in "${faults[@]}"; do
  name=${fault%%|*}
  expr=${fault#*|}
  dir="$OUT/$name"
  mkdir -p "$dir"
  perl -0pe "$expr" rtl/stripe_lock.sv > "$dir/stripe_lock.sv"
  if cmp -s rtl/stripe_lock.sv "$dir/stripe_lock.sv"; then
    echo "test-lock-faults: $name could not be planted"
    exit 1
  fi
  if ! $VERILATOR --Mdir "$dir" --top-module stripe_lock_tb -o stripe_lock_tb \
       "$dir/stripe_lock.sv" tests/lock/stripe_lock_tb.sv > "$dir/build.log" 2>&1; then
    tail -5 "$dir/build.log"
    echo "test-lock-faults: $name does not build"
    exit 1
  fi
  failed=""
  for t in $TESTS; do
    timeout 60 "$dir/stripe_lock_tb" +test="$t" > "$dir/$t.log" 2>&1
    if ! grep -q "^BENCH PASS" "$dir/$t.log" || grep -q "BENCH FAIL\|Assertion failed" "$dir/$t.log"; then
      failed="$failed $t"
    fi
  done
  if [ -n "$failed" ]; then
    echo "test-lock-faults: $name caught by$failed"
  else
    echo "test-lock-faults: $name NOT caught"
    missed=$((missed + 1))
  fi
done
[ "$missed" -eq 0 ] || { echo "test-lock-faults: $missed fault(s) not caught"; exit 1; }
