#!/bin/bash
set -u
build=build/units_f

# Each fault is planted in a copy of the RTL; its unit test must then fail.
# name | file | sed expression | bench | test
faults=(
  "wrap_late|scrub_controller.sv|s/(c3_offset_inc >= cfg_region_size)/(c3_offset_inc > cfg_region_size)/|scrub|walk_single"
  "no_settle|scrub_controller.sv|s/settle_done <= (settle_cnt == 16'd1);/settle_done <= (settle_cnt <= 16'd7);/|scrub|walk_single"
  "abort_drop|scrub_controller.sv|/abort_pend\\[s\\] <= 1'b1;/{n;s/ST_PEND/ST_FREE/}|scrub|timeout"
  "commit_ignored|scrub_cmd_port.sv|s/grant_packet \\& (in_packet . commit_ok)/grant_packet/|scrub|port"
  "offset_carry|scrub_controller.sv|s/c2_data\[23:16\] + 8'(c2_carry\[1\])/c2_data[23:16]/|scrub|walk_carry"
  "queue_skip|scrub_controller.sv|s/(rx_beat == 6'd39)/(rx_beat == 6'd38)/|scrub|walk_single"
  "no_quiet|scrub_controller.sv|s/(since_accept >= cfg_read_timeout)/1'b1/|scrub|timeout"
  "skid_lost|scrub_cmd_port.sv|s/skid_valid <= push \& skid_load;/skid_valid <= 1'b0;/|scrub|port"
  "log_no_full|error_log.sv|s/(log_count == 6'd32)/1'b0/|log|full"
  "no_pslverr|apb_regs.sv|s/req_valid \& !mapped/1'b0/|apb|pslverr"
  "no_reset_err|apb_bridge.sv|s/start \& !core_up/start \& 1'b0/|apb|resets"
  "toggle_apb_reset|apb_bridge.sv|s/if (!apb_rst_n \& !core_up) begin/if (!apb_rst_n) begin/|apb|abandoned"
  "no_carry|apb_regs.sv|s/if (low_ones\[c\]) begin/if (1'b0) begin/|apb|counters"
)

# An argument names the only fault to plant
status=0
for f in "${faults[@]}"; do
  IFS='|' read -r name file expr bench test <<< "$f"
  if [ $# -gt 0 ] && [ "$1" != "$name" ]; then
    continue
  fi
  dir=$build/fault_$name
  rm -rf "$dir"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -e "$expr" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL fault $name was not planted"
    status=1
    continue
  fi
  case $bench in
    scrub) top=scrub_controller_tb; src=$SCRUB_SRC ;;
    log)   top=error_log_tb; src=$LOG_SRC ;;
    apb)   top=apb_regs_tb; src=$APB_SRC ;;
  esac
  src=$(echo "$src" | sed "s#\brtl/#$dir/rtl/#g")
  if ! $VERILATOR --Mdir "$dir/obj" --top-module $top -o $top $src > "$dir/build.log" 2>&1; then
    echo "FAIL fault $name did not build"
    status=1
    continue
  fi
  "$dir/obj/$top" +test=$test > "$dir/run.log" 2>&1
  if grep -q "BENCH FAIL" "$dir/run.log"; then
    echo "PASS fault $name caught by $bench $test: $(grep -m1 'ERROR\|BENCH FAIL' "$dir/run.log")"
  else
    echo "FAIL fault $name not caught by $bench $test"
    status=1
  fi
done
exit $status
