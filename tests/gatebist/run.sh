#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${GATEBIST_OUT:-build/gatebist/run}
top_netlist=${GATEBIST_TOP:-build/pos_top/final.v}
port_netlist=${GATEBIST_PORT:-build/pos_port/final.v}
run_limit=${GATEBIST_RUN_SECONDS:-240}
fault_port=2
fault_ram=u_ram_data1
fault_bit=17
fault_value=1

fail() {
  echo "gatebist: $1"
  echo "gatebist: FAIL"
  exit 1
}

# OPTIONS
while [ $# -gt 0 ]; do
  case "$1" in
    --top)
      [ $# -ge 2 ] || fail "--top needs a netlist"
      top_netlist=$2
      shift 2
      ;;
    --port)
      [ $# -ge 2 ] || fail "--port needs a netlist"
      port_netlist=$2
      shift 2
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
kit_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=(tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv)
bench=(tests/gatebist/sram_activity.sv tests/gatebist/gatebist_tb.sv)
for file in "$top_netlist" "$port_netlist" "$liberty" "$kit_verilog/sg13g2_stdcell.v" "$kit_verilog/sg13g2_udp.v" \
    rtl/pos_pkg.sv tests/gatebist/liberty_cells.py \
    "${sram_models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# NETLIST LINKAGE
# The top's netlist holds pos_top and instantiates pos_port four times, the partition's netlist
# holds pos_port with the three macros under their RTL instance names.
grep -q '^module pos_top\b' "$top_netlist" || fail "$top_netlist has no module pos_top"
grep -q '^module pos_port\b' "$top_netlist" && fail "$top_netlist defines pos_port itself"
grep -q '^module pos_port\b' "$port_netlist" || fail "$port_netlist has no module pos_port"
for port in 0 1 2 3; do
  grep -Eq "^ *pos_port +u_port$port\b" "$top_netlist" || fail "$top_netlist does not instantiate pos_port as u_port$port"
done
for ram in u_ram_data0 u_ram_data1 u_ram_tag; do
  grep -Fq "\\u_tx_fifo.$ram.u_macro " "$port_netlist" || fail "$port_netlist has no instance u_tx_fifo.$ram.u_macro"
done
for netlist in "$port_netlist" "$top_netlist"; do
  flops=$(grep -Ec '^ *sg13g2_s?df[a-z]*_[0-9]+ ' "$netlist")
  scan_flops=$(grep -Ec '^ *sg13g2_sdf[a-z]*_[0-9]+ ' "$netlist")
  echo "gatebist: $netlist has $flops flip-flops, $scan_flops of them scan flip-flops"
done

case "$out" in
  build/*) ;;
  *) fail "GATEBIST_OUT must be a folder under build/, not $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
tests/gatebist/cell_models.sh --out "$out" | sed 's/^cell models: /gatebist: /' || fail "no usable cell models"

# COMPILE
start=$(date +%s)
timeout 600 iverilog -g2012 -Wportbind -Wfloating-nets -Wimplicit -s gatebist_tb -o "$out/gatebist.vvp" \
  rtl/pos_pkg.sv "$out/cells.v" "${sram_models[@]}" "$port_netlist" "$top_netlist" "${bench[@]}" \
  > "$out/compile.log" 2>&1
compile_status=$?
if [ $compile_status -ne 0 ]; then
  tail -n 20 "$out/compile.log"
  fail "compile error, see $out/compile.log"
fi

# A floating input pin, an undriven net or a port of the wrong width is a broken netlist or a
# broken link between the two, so every compiler message stops the check.
if [ -s "$out/compile.log" ]; then
  head -n 20 "$out/compile.log"
  fail "compiler messages, see $out/compile.log"
fi
echo "gatebist: compiled in $(( $(date +%s) - start )) s"

# RUNS
# The clean run starts every flip-flop at random, the fault run starts them all at 1, so the two
# runs also show that the result does not depend on the start.
fault_args="+sram_fault_port=$fault_port +sram_fault_ram=$fault_ram +sram_fault_bit=$fault_bit +sram_fault_value=$fault_value"
runs=(clean fault)
declare -A run_args=([clean]="" [fault]="+gatebist_ones $fault_args")

simulate() {
  local name=$1
  local run_start
  run_start=$(date +%s)
  # shellcheck disable=SC2086
  timeout "$run_limit" vvp -n "$out/gatebist.vvp" ${run_args[$name]} > "$out/$name.log" 2>&1
  echo $? > "$out/$name.status"
  echo "$(( $(date +%s) - run_start ))" > "$out/$name.seconds"
}

start=$(date +%s)
simulate clean &
simulate fault &
wait
echo "gatebist: both runs took $(( $(date +%s) - start )) s"

# RESULTS
srams=()
for port in 0 1 2 3; do
  for ram in u_ram_data0 u_ram_data1 u_ram_tag; do
    srams+=("u_port$port.u_tx_fifo.$ram")
  done
done
target="u_port$fault_port.u_tx_fifo.$fault_ram"
misses=0

miss() {
  echo "gatebist: $1"
  misses=$((misses + 1))
}

for name in "${runs[@]}"; do
  log=$out/$name.log
  status=$(cat "$out/$name.status")
  echo "gatebist: run $name took $(cat "$out/$name.seconds") s, $(grep -m 1 '^GATEBIST BIST_STATUS' "$log" || echo 'no BIST_STATUS')"
  case "$status" in
    0) ;;
    124) miss "run $name timed out after $run_limit s, see $log" ;;
    *) miss "run $name ended with status $status, see $log" ;;
  esac
  grep -q '^GATEBIST SRAM' "$log" || miss "run $name reported no SRAM, see $log"

  # Every SRAM line must be there, with a whole March seen at the macro
  for sram in "${srams[@]}"; do
    line=$(grep "^GATEBIST SRAM $sram " "$log")
    [ "$(grep -c "^GATEBIST SRAM $sram " "$log")" -eq 1 ] || { miss "run $name: no single result for $sram"; continue; }
    [[ "$line" == *", complete" ]] || miss "run $name: $sram not run through a whole March C-"
    expected=pass
    [ "$name" = fault ] && [ "$sram" = "$target" ] && expected=fail
    [[ "$line" == "GATEBIST SRAM $sram $expected,"* ]] || miss "run $name: $sram is not reported $expected: ${line#GATEBIST SRAM }"
  done

  if [ "$name" = fault ]; then
    # Only the stuck bit may make this run fail
    [ "$(grep -c '^SRAM fault: ' "$log")" -eq 1 ] || miss "run fault: the fault was not placed in exactly one macro"
    grep -q "^SRAM fault: .*u_port$fault_port\..*$fault_ram.* B_DOUT\[$fault_bit\] stuck at $fault_value" "$log" \
      || miss "run fault: the fault is not in $target"
    grep '^GATEBIST ERROR' "$log" | grep -v 'BIST reports failing SRAMs' | sed 's/^/gatebist: run fault: /'
    [ "$(grep '^GATEBIST ERROR' "$log" | grep -vc 'BIST reports failing SRAMs')" -eq 0 ] \
      || miss "run fault failed for more than the stuck bit"
    [ "$(grep '^GATEBIST' "$log" | tail -n 1)" = "GATEBIST FAIL" ] || miss "run fault did not end with GATEBIST FAIL"
  else
    grep '^GATEBIST ERROR' "$log" | sed "s/^/gatebist: run $name: /"
    grep -q '^GATEBIST ERROR' "$log" && miss "run $name has errors"
    [ "$(grep '^GATEBIST' "$log" | tail -n 1)" = "GATEBIST PASS" ] || miss "run $name did not end with GATEBIST PASS"
  fi
done

# SUMMARY
printf 'gatebist: %-30s %-7s %s\n' SRAM clean fault
for sram in "${srams[@]}"; do
  verdicts=()
  for name in "${runs[@]}"; do
    word=$(grep "^GATEBIST SRAM $sram " "$out/$name.log" | head -n 1 | awk '{print $4}' | tr -d ,)
    verdicts+=("${word:-none}")
  done
  printf 'gatebist: %-30s %-7s %s\n' "$sram" "${verdicts[@]}"
done

if [ $misses -ne 0 ]; then
  echo "gatebist: $misses misses"
  echo "gatebist: FAIL"
  exit 1
fi
echo "gatebist: PASS, all twelve SRAMs pass, and the stuck bit is found in $target alone"
