#!/usr/bin/env bash
# unit benches on the RTL, with the kit's cell and SRAM models at run time
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/unit
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
rtl=$(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if 'pad_ring' not in f and 'urtite_anc' not in f))")

for tool in verilator python3; do
  command -v $tool >/dev/null || { echo "unit: missing $tool"; exit 1; }
done
[ -f "$cells/sg13g2_stdcell.v" ] || { echo "unit: missing kit cell models"; exit 1; }

passed=0
failed=0

# bench [plusargs], expect PASS or FAIL
run() {
  bench=$1
  expect=$2
  shift 2
  work=$out/$bench
  mkdir -p $work
  # a bench is built again whenever the content of any of its sources or the shared includes changes
  sources=$(cat $models $rtl tb/link_driver.sv tests/unit/*.svh tests/unit/$bench.sv | sha256sum | cut -d' ' -f1)
  if [ ! -x "$work/obj/V$bench" ] || [ "$(cat $work/sources.sha 2>/dev/null)" != "$sources" ]; then
    rm -rf $work/obj $work/sources.sha
    if ! timeout 900 verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
        -Wno-UNOPTFLAT -Wno-SPECIFYIGN -DFUNCTIONAL -Itests/unit --top-module $bench -Mdir $work/obj \
        $models $rtl tb/link_driver.sv tests/unit/$bench.sv > $work.build.log 2>&1; then
      echo "unit: $bench does not build, see $work.build.log"
      failed=$((failed + 1))
      return
    fi
    echo "$sources" > $work/sources.sha
  fi
  timeout 600 $work/obj/V$bench "$@" > $work.$expect.log 2>&1
  if grep -q "^PASS" $work.$expect.log && ! grep -q "^FAIL\|Assertion failed\|%Error" $work.$expect.log; then
    seen=PASS
  else
    seen=FAIL
  fi
  if [ $seen = $expect ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "unit: $bench $* expected $expect, saw $seen"
}

run cdc_fifo_tb PASS
run cdc_fifo_tb PASS +case=flush_window
run cdc_fifo_tb PASS +verilator+rand+reset+2 +verilator+seed+5
run rx_port_tb PASS
run line_timer_tb PASS
run line_timer_tb PASS +half_line=100
run line_timer_tb PASS +half_line=720
run tx_port_tb PASS
run tx_port_tb PASS +case=wrapped_keep
run tx_port_tb FAIL +keep_ignored
run tx_port_tb FAIL +pulse_after=1
run spi_slave_tb PASS
run reg_file_tb PASS
run sram_512x32_tb PASS
run sram_512x32_tb FAIL +bad_access
run deskew_queue_tb PASS
run deskew_queue_tb FAIL +bad_release
run tx_queue_tb PASS
run tx_queue_tb FAIL +issue_delay=7
run tx_queue_tb FAIL +keep_ignored
run mbist_tb PASS
run merger_tb PASS
run anc_core_tb PASS
run anc_core_tb FAIL +merge_bound=5
run output_lines_tb PASS +case=held_back
run output_lines_tb PASS +case=overload
run output_lines_tb PASS +case=move
run output_lines_tb PASS +case=spurious
run output_lines_tb PASS +case=reference_trs +word=20
run output_lines_tb PASS +case=reference_trs +word=720
run output_lines_tb PASS +case=late_rest
run output_lines_tb PASS +case=rest_random
run output_lines_tb PASS +case=line_records
run output_lines_tb PASS +case=short_tail
run output_lines_tb PASS +case=short_tail_random +seed=6
run output_lines_tb PASS +case=short_tail_random +seed=10
run wake_channel_tb PASS
run wake_channel_tb FAIL +event_spacing=1
run wake_channel_tb FAIL +link_clocked_limit=5
run spurious_trs_tb PASS +skew=near
run spurious_trs_tb PASS +skew=far
run spurious_trs_tb PASS +skew=half
run spurious_trs_tb PASS +skew=short_timeout +word=380
run spurious_trs_tb PASS +skew=short_timeout +word=435
run spurious_trs_tb PASS +skew=short_timeout +word=560
run spurious_trs_tb PASS +skew=short_timeout +word=700
run link_reset_tb PASS +reset=link
run link_reset_tb PASS +reset=core
run link_reset_tb PASS +reset=bist
run link_reset_tb PASS +reset=link_sweep

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
