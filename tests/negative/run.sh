#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh : own checks run on deliberately bad inputs
# -----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/negative
cd "$root"

node_final=${NODE_FINAL:-build/flow/results/asap7/svd_node/base_eco}
top_final=${TOP_FINAL:-build/flow/results/asap7/svd_top/base_vt}
node_placed=${NODE_PLACED_ODB:-build/flow/results/asap7/svd_node/base/3_place.odb}
top_placed=${TOP_PLACED_ODB:-build/flow/results/asap7/svd_top/base/3_place.odb}
top_routed_global=${TOP_GRT_ODB:-build/flow/results/asap7/svd_top/base/5_1_grt.odb}
frozen_lef=${FROZEN_LEF:-build/flow/results/asap7/svd_node/base/svd_node.lef}
late_lef=${LATE_LEF:-build/flow/results/asap7/svd_node/base_late/svd_node.lef}
work=${NEGATIVE_WORK:-build/negative}
selected=${NEGATIVE_CASES:-}
slow=${NEGATIVE_SLOW:-0}
limit=${NEGATIVE_TIMEOUT:-1800}

failures=0

# =============================================================================
# Tools
# =============================================================================
for tool in openroad sta yosys iverilog vvp verilator python3 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL harness: $tool not found"
    exit 1
  fi
done
mkdir -p "$work"
work=$(cd "$work" && pwd)

# =============================================================================
# Case steps
# =============================================================================
# Each step reports its own failure and returns non-zero, so that a case
# stops at the first step that does not work
miss() {
  echo "FAIL $name $*"
  failures=$((failures + 1))
  return 1
}

need() {
  local file
  for file; do
    [[ -f $file ]] || miss "has no input $file" || return 1
  done
}

make_input() {
  if ! "$@" >> "$folder/input.log" 2>&1; then
    miss "could not make its bad input: $(tail -n 1 "$folder/input.log")" || return 1
  fi
}

layout_fault() {
  make_input env FAULT=$1 FAULT_INPUT=$2 FAULT_OUTPUT=$3 \
    openroad -exit -no_init "$here/layout_faults.tcl"
}

text_fault() {
  make_input python3 "$here/text_faults.py" "$@"
}

# The check must exit non-zero and print the line that names the fault. A
# time-out fails the case, because a check that cannot finish proves nothing.
expect() {
  local pattern=$1
  shift
  local status=0
  timeout "$limit" "$@" > "$folder/check.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))
  local line
  line=$(grep -m 1 -E -- "$pattern" "$folder/check.log" | sed 's/^ *//' || true)
  if [[ $status -eq 124 ]]; then
    miss "timed out after $limit s"
  elif [[ $status -eq 0 ]]; then
    miss "passed on its bad input ($seconds s): $(tail -n 1 "$folder/check.log")"
  elif [[ -z $line ]]; then
    miss "exited $status without a line matching '$pattern' ($seconds s): $(tail -n 1 "$folder/check.log")"
  else
    echo "ok   $name failed as expected: $line ($seconds s)"
  fi
}

run_case() {
  name=$1
  if [[ -n $selected && " $selected " != *" $name "* ]]; then
    return 0
  fi
  folder=$work/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  start=$SECONDS
  local before=$failures
  if ! case_${name//-/_} && [[ $failures -eq $before ]]; then
    miss "stopped before its check ran" || true
  fi
}

# =============================================================================
# Layout figures
# =============================================================================
case_figures_channel() {
  need $node_final/6_final.odb $top_final/6_final.odb || return 1
  layout_fault node_west $top_final/6_final.odb $folder/svd_top.odb || return 1
  expect '^FAIL channel from u_node_0 to u_node_1' \
    env FIGURES_NODE_ODB=$node_final/6_final.odb FIGURES_TOP_ODB=$folder/svd_top.odb \
    openroad -threads 2 -exit -no_init scripts/layout_figures.tcl
}

case_figures_utilization() {
  need $node_final/6_final.odb $top_final/6_final.odb || return 1
  layout_fault node_upsized $node_final/6_final.odb $folder/svd_node.odb || return 1
  expect '^FAIL node utilization' \
    env FIGURES_NODE_ODB=$folder/svd_node.odb FIGURES_TOP_ODB=$top_final/6_final.odb \
    openroad -threads 2 -exit -no_init scripts/layout_figures.tcl
}

case_figures_slvt() {
  need $node_final/6_final.odb $top_final/6_final.odb || return 1
  layout_fault top_slvt $top_final/6_final.odb $folder/svd_top.odb || return 1
  expect '^FAIL SLVT share of svd_top' \
    env FIGURES_NODE_ODB=$node_final/6_final.odb FIGURES_TOP_ODB=$folder/svd_top.odb \
    openroad -threads 2 -exit -no_init scripts/layout_figures.tcl
}

case_figures_missing() {
  need $node_final/6_final.odb || return 1
  expect '^FAIL FIGURES_TOP_ODB is unset or names no file' \
    env FIGURES_NODE_ODB=$node_final/6_final.odb FIGURES_TOP_ODB=$folder/absent.odb \
    openroad -threads 2 -exit -no_init scripts/layout_figures.tcl
}

# =============================================================================
# Latency stages
# =============================================================================
case_latency_reduce() {
  need $top_final/6_final.v $node_final/6_final.v || return 1
  text_fault insert-stage $top_final/6_final.v $folder/svd_top.v \
    --instance u_node_4 --port reduce_in_data --bit 5 || return 1
  expect '^FAIL reduce: 18 stages' \
    env LATENCY_TOP_NETLIST=$folder/svd_top.v LATENCY_NODE_NETLIST=$node_final/6_final.v \
    sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl
}

case_latency_broadcast() {
  need $top_final/6_final.v $node_final/6_final.v || return 1
  text_fault insert-stage $top_final/6_final.v $folder/svd_top.v \
    --instance u_node_2 --port bcast_in_data --bit 9 || return 1
  expect '^FAIL broadcast: 19 stages' \
    env LATENCY_TOP_NETLIST=$folder/svd_top.v LATENCY_NODE_NETLIST=$node_final/6_final.v \
    sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl
}

# Bit 5 of every node's reduce output skips its register, so a node holds
# that bit one cycle instead of two
case_latency_bypass() {
  need $top_final/6_final.v $node_final/6_final.v || return 1
  text_fault bypass-register $node_final/6_final.v $folder/svd_node.v \
    --instance '\u_chain_ports/reduce_out_data[5]$_DFF_P_' || return 1
  expect '^FAIL reduce' \
    env LATENCY_TOP_NETLIST=$top_final/6_final.v LATENCY_NODE_NETLIST=$folder/svd_node.v \
    sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl
}

case_latency_truncated() {
  need $top_final/6_final.v $node_final/6_final.v || return 1
  head -c 4000000 $node_final/6_final.v > $folder/svd_node.v
  expect '^FAIL .*does not read' \
    env LATENCY_TOP_NETLIST=$top_final/6_final.v LATENCY_NODE_NETLIST=$folder/svd_node.v \
    sta -no_init -no_splash -threads 2 -exit scripts/latency_stages.tcl
}

# =============================================================================
# Scan shift
# =============================================================================
case_scan_node_open() {
  need $node_final/6_final.odb || return 1
  layout_fault si_open $node_final/6_final.odb $folder/svd_node.odb || return 1
  expect '^  chain [0-9]+: ends after' \
    env NODE_DB=$folder/svd_node.odb SCAN_SHIFT_WORK=$folder/work \
    scripts/scan_shift/scan_shift.sh node
}

case_scan_node_enable() {
  need $node_final/6_final.odb || return 1
  layout_fault se_tied_low $node_final/6_final.odb $folder/svd_node.odb || return 1
  expect '^chain +[0-9]+: length .*FAIL' \
    env NODE_DB=$folder/svd_node.odb SCAN_SHIFT_WORK=$folder/work \
    scripts/scan_shift/scan_shift.sh node
}

case_scan_top_swapped() {
  need $node_final/6_final.odb $top_final/6_final.odb || return 1
  layout_fault scan_in_swapped $top_final/6_final.odb $folder/svd_top.odb || return 1
  expect '^  chain [0-9]+: reaches scan_out' \
    env NODE_DB=$node_final/6_final.odb TOP_DB=$folder/svd_top.odb SCAN_SHIFT_WORK=$folder/work \
    scripts/scan_shift/scan_shift.sh top
}

case_scan_missing() {
  expect '^scan_shift: no database' \
    env NODE_DB=$folder/absent.odb SCAN_SHIFT_WORK=$folder/work \
    scripts/scan_shift/scan_shift.sh node
}

# =============================================================================
# Four-state reset
# =============================================================================
rtl_copy() {
  need rtl/top/basis_fifo.sv rtl/top/ahb_regs.sv || return 1
  cp -r rtl $folder/rtl
}

case_reset_core() {
  rtl_copy || return 1
  text_fault replace rtl/top/basis_fifo.sv $folder/rtl/top/basis_fifo.sv \
    --old $'      count         <= \'0;\n' --new '' || return 1
  expect 'basis_valid is .* after reset' \
    env RTL_ROOT=$folder RESET_FOUR_STATE_WORK=$folder/work \
    scripts/reset_four_state/reset_four_state.sh
}

case_reset_fabric() {
  rtl_copy || return 1
  text_fault replace rtl/top/ahb_regs.sv $folder/rtl/top/ahb_regs.sv \
    --old $'      enable        <= 1\'b0;\n' --new '' || return 1
  expect 'hrdata of the read at 0x004 is .* after reset' \
    env RTL_ROOT=$folder RESET_FOUR_STATE_WORK=$folder/work \
    scripts/reset_four_state/reset_four_state.sh
}

case_reset_missing() {
  rtl_copy || return 1
  rm $folder/rtl/top/basis_fifo.sv
  expect '^reset_four_state: no file .*basis_fifo.sv' \
    env RTL_ROOT=$folder RESET_FOUR_STATE_WORK=$folder/work \
    scripts/reset_four_state/reset_four_state.sh
}

# =============================================================================
# Floorplan and placement
# =============================================================================
floorplan_check() {
  expect "$1" env CHECK_LEVEL=svd_node CHECK_ODB=$2 CHECK_CONFIG=$3 \
    openroad -exit -no_init scripts/check_floorplan.tcl
}

case_floorplan_macro() {
  need $node_placed || return 1
  layout_fault macro_flipped $node_placed $folder/svd_node.odb || return 1
  floorplan_check '^FAIL u_basis_store/u_basis_ram_0/u_macro is R0' $folder/svd_node.odb flow/node/config.mk
}

case_floorplan_clock_pin() {
  need $node_placed || return 1
  layout_fault clock_pin_south $node_placed $folder/svd_node.odb || return 1
  floorplan_check '^FAIL pin clk is on the south edge' $folder/svd_node.odb flow/node/config.mk
}

case_floorplan_layer() {
  need $node_placed flow/node/config.mk || return 1
  text_fault replace flow/node/config.mk $folder/config.mk \
    --old 'export MAX_ROUTING_LAYER     = M5' --new 'export MAX_ROUTING_LAYER     = M7' || return 1
  floorplan_check '^FAIL MAX_ROUTING_LAYER is M7' $node_placed $folder/config.mk
}

case_floorplan_chain() {
  need $node_placed || return 1
  layout_fault si_open $node_placed $folder/svd_node.odb || return 1
  floorplan_check '^FAIL chain from scan_in\[[0-9]+\] ends at' $folder/svd_node.odb flow/node/config.mk
}

case_floorplan_missing() {
  need $node_placed || return 1
  floorplan_check '^FAIL CHECK_CONFIG names' $node_placed $folder/absent.mk
}

case_floorplan_top_die() {
  need $top_placed || return 1
  layout_fault top_die_wide $top_placed $folder/svd_top.odb || return 1
  expect '^FAIL die of [0-9]+ um2 is over the goal' env CHECK_LEVEL=svd_top CHECK_ODB=$folder/svd_top.odb \
    CHECK_CONFIG=flow/top/config.mk openroad -exit -no_init scripts/check_floorplan.tcl
}

# =============================================================================
# Trunk layers
# =============================================================================
case_trunk_layers() {
  need $top_routed_global || return 1
  layout_fault trunk_guide_m4 $top_routed_global $folder/svd_top.odb || return 1
  printf 'read_db %s\nsource %s\n' $folder/svd_top.odb flow/top/trunk_layers.tcl > $folder/check.tcl
  expect '^trunk_layers: clock_trunk_[0-9]+ runs on M4' openroad -exit -no_init $folder/check.tcl
}

placed_check() {
  expect "$1" env CHECK_ODB=$2 openroad -exit -no_init scripts/check_placed.tcl
}

case_placed_supply() {
  need $node_placed || return 1
  layout_fault supply_open $node_placed $folder/svd_node.odb || return 1
  placed_check '^FAIL .* has no supply net' $folder/svd_node.odb
}

case_placed_off_site() {
  need $node_placed || return 1
  layout_fault cell_off_site $node_placed $folder/svd_node.odb || return 1
  placed_check '^FAIL check_placement' $folder/svd_node.odb
}

case_placed_macro() {
  need $node_placed || return 1
  layout_fault macro_unfixed $node_placed $folder/svd_node.odb || return 1
  placed_check '^FAIL macro .* is not fixed' $folder/svd_node.odb
}

case_placed_missing() {
  placed_check '^FAIL CHECK_ODB is unset or names no file' $folder/absent.odb
}

# =============================================================================
# Flat timing
# =============================================================================
flat_check() {
  expect "$1" env FLAT_CORNER=ss FLAT_MODE=func FLAT_SDC=$2 \
    FLAT_TOP_NETLIST=$top_final/6_final.v FLAT_NODE_NETLIST=$node_final/6_final.v \
    FLAT_TOP_SPEF=$3 FLAT_NODE_SPEF=$4 FLAT_REPORTS=$folder/reports \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl
}

case_flat_missing() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef || return 1
  flat_check '^FAIL FLAT_NODE_SPEF names' constraints/svd_top.func.sdc $top_final/6_final.spef $folder/absent.spef
}

# About seven minutes and 6 GB: functional mode without its scan enable case
# analysis, so the scan inputs reach flops whose SE is unknown
case_flat_scan_inputs() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef $node_final/6_final.spef || return 1
  text_fault replace constraints/svd_top.func.sdc $folder/svd_top.func.sdc \
    --old $'set_case_analysis 0 [get_ports scan_en]\n' --new '' || return 1
  flat_check 'paths from the scan inputs are functional' $folder/svd_top.func.sdc \
    $top_final/6_final.spef $node_final/6_final.spef
}

# About four minutes and 5 GB. The last span into u_node_3/clk at 35 times
# its resistance puts that node about 20 ps behind the others, so its latest
# sinks take the skew across both levels over 100 ps.
case_flat_trunk() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef $node_final/6_final.spef || return 1
  text_fault scale-resistance $top_final/6_final.spef $folder/svd_top.spef \
    --net clock_node_3_out --by 35 || return 1
  flat_check '^FAIL skew [0-9.]+ ps over [0-9]+ sinks' \
    constraints/svd_top.func.sdc $folder/svd_top.spef $node_final/6_final.spef
}

# About four minutes and 5 GB. A source latency of 100 ps on the core clock
# moves every sink alike, so the insertion delay goes over 595 ps while the
# skew stays as it was.
case_flat_insertion() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef $node_final/6_final.spef || return 1
  text_fault replace constraints/svd_top.func.sdc $folder/svd_top.func.sdc \
    --old $'create_clock -name clk  -period $core_period   [get_ports clk]\n' \
    --new $'create_clock -name clk  -period $core_period   [get_ports clk]\nset_clock_latency -source 100 [get_clocks clk]\n' || return 1
  flat_check '^FAIL insertion delay [0-9.]+ ps' $folder/svd_top.func.sdc \
    $top_final/6_final.spef $node_final/6_final.spef
}

# About four minutes and 5 GB. The rst_n port net at 100,000 times its
# resistance delays the synchronizer's preset, so chan_ready follows rst_n
# later than one core period.
case_flat_reset() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef $node_final/6_final.spef || return 1
  text_fault scale-resistance $top_final/6_final.spef $folder/svd_top.spef --net rst_n --by 100000 || return 1
  flat_check '^FAIL rst_n to chan_ready [0-9.]+ ps through .*slack -[0-9.]+ ps' \
    constraints/svd_top.func.sdc $folder/svd_top.spef $node_final/6_final.spef
}

# About four minutes and 5 GB. A functional SDC that holds rst_n at 1 leaves
# no path from it to trace, which must fail rather than pass.
case_flat_reset_held() {
  need $top_final/6_final.v $node_final/6_final.v $top_final/6_final.spef $node_final/6_final.spef || return 1
  text_fault replace constraints/svd_top.func.sdc $folder/svd_top.func.sdc \
    --old $'set_case_analysis 0 [get_ports test_mode]\n' \
    --new $'set_case_analysis 0 [get_ports test_mode]\nset_case_analysis 1 [get_ports rst_n]\n' || return 1
  flat_check '^FAIL no path from rst_n to chan_ready is traced' $folder/svd_top.func.sdc \
    $top_final/6_final.spef $node_final/6_final.spef
}

# The clock port's net of the routed top with its M6 and M7 wires on M4
case_trunk_wires() {
  need $top_final/6_final.def $frozen_lef || return 1
  text_fault relayer $top_final/6_final.def $folder/svd_top.def --net clock_trunk_26_out --layer M4 || return 1
  expect '^FAIL trunk_wires: [0-9]+ wire segments of trunk nets leave M6 and M7' \
    python3 scripts/trunk_wires.py $folder/svd_top.def $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef \
    $frozen_lef
}

# =============================================================================
# Hand-off SDC
# =============================================================================
handoff_script=(sta -no_init -no_splash -threads 2 -exit scripts/handoff_sdc.tcl)

# The node's functional SDC in the case folder, against the SPEF given
handoff_settings() {
  handoff=(env HANDOFF_NETLIST=$node_final/6_final.v HANDOFF_SPEF=$1
           HANDOFF_SDC=constraints/svd_node.func.sdc HANDOFF_TOP=svd_node HANDOFF_CORNER=ss
           HANDOFF_OUT=$folder/svd_node.func.sdc HANDOFF_REPORTS=$folder/reports)
}

# The node's functional SDC is written and passes its own check, then the
# setup budget of one input is made 10 ps later in the written copy
case_handoff_delay() {
  need $node_final/6_final.v $node_final/6_final.spef || return 1
  handoff_settings $node_final/6_final.spef
  make_input "${handoff[@]}" "${handoff_script[@]}" || return 1
  text_fault shift-delay $folder/svd_node.func.sdc $folder/shifted.sdc \
    --command set_input_delay --side max --port 'bcast_in_data[5]' --by 10 || return 1
  expect '^FAIL input bcast_in_data\[5\] setup slack' \
    "${handoff[@]}" HANDOFF_CHECK=$folder/shifted.sdc "${handoff_script[@]}"
}

case_handoff_missing() {
  need $node_final/6_final.v || return 1
  handoff_settings $folder/absent.spef
  expect '^FAIL HANDOFF_SPEF names' "${handoff[@]}" "${handoff_script[@]}"
}

# =============================================================================
# Abstract of the late change
# =============================================================================
abstract_check() {
  expect "$1" python3 scripts/check_abstract.py $frozen_lef $2
}

case_abstract_pin() {
  need $frozen_lef $late_lef || return 1
  text_fault replace $late_lef $folder/svd_node.lef \
    --old 'RECT  0 155.52 0.24 155.544 ;' --new 'RECT  0 155.556 0.24 155.58 ;' || return 1
  abstract_check '^FAIL pin clk has shapes' $folder/svd_node.lef
}

case_abstract_outline() {
  need $frozen_lef $late_lef || return 1
  text_fault replace $late_lef $folder/svd_node.lef \
    --old 'SIZE 65.178 BY 311.04 ;' --new 'SIZE 65.178 BY 311.58 ;' || return 1
  abstract_check '^FAIL outline statement SIZE 65.178 BY 311.58' $folder/svd_node.lef
}

case_abstract_missing() {
  need $frozen_lef || return 1
  abstract_check '^FAIL no abstract' $folder/absent.lef
}

# =============================================================================
# Cases
# =============================================================================
cases=(figures-channel figures-utilization figures-slvt figures-missing
       latency-reduce latency-broadcast latency-bypass latency-truncated
       scan-node-open scan-node-enable scan-top-swapped scan-missing
       reset-core reset-fabric reset-missing
       floorplan-macro floorplan-clock-pin floorplan-layer floorplan-chain floorplan-missing
       floorplan-top-die trunk-layers trunk-wires
       placed-supply placed-off-site placed-macro placed-missing
       flat-missing handoff-delay handoff-missing
       abstract-pin abstract-outline abstract-missing)
for case_name in flat-scan-inputs flat-trunk flat-insertion flat-reset flat-reset-held; do
  if [[ $slow == 1 || " $selected " == *" $case_name "* ]]; then
    cases+=($case_name)
  fi
done

for case_name in "${cases[@]}"; do
  run_case $case_name
done

if [[ -n $selected ]]; then
  for case_name in $selected; do
    if [[ " ${cases[*]} " != *" $case_name "* ]]; then
      name=$case_name
      miss "is not a case of this harness" || true
    fi
  done
fi

if [[ $failures -gt 0 ]]; then
  echo "negative checks: $failures cases FAILED"
  exit 1
fi
echo "negative checks: every case failed as expected"
