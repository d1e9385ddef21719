#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${FOURSTATE_GATE_OUT:-build/fourstate_gate/run}
top_netlist=build/pos_top/final.v
port_netlist=build/pos_port/final.v
bench=tests/fourstate/pos_top_xcheck_tb.sv
run_limit=${FOURSTATE_GATE_RUN_SECONDS:-300}
selftest=0

fail() {
  echo "fourstate-gate: $1"
  echo "fourstate-gate: 0 passed, 1 failed"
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
    --selftest)
      selftest=1
      shift
      ;;
    *)
      fail "unknown option $1"
      ;;
  esac
done

# SELF-TEST
# The top's netlist with the APB slave's state register holding its value through the reset
# must fail on apb_pready, and the cause must name that register. The RTL run passes with the
# same reset removed, because the case default takes the state to idle.
if [ $selftest -eq 1 ]; then
  base=build/fourstate_gate/selftest
  rm -rf "$base"
  mkdir -p "$base"
  python3 tests/fourstate/gate_x.py cut --netlist "$top_netlist" --module pos_top --register u_apb_slave.state \
    --reset apb_rst_n --out "$base/pos_top_cut.v" || fail "self-test: cannot cut the reset"
  FOURSTATE_GATE_OUT=$base/run "$0" --top "$base/pos_top_cut.v" --port "$port_netlist" | tee "$base/run.log"
  status=$?
  missed=()
  [ $status -ne 0 ] || missed+=("the run passed")
  grep -q '^XCHECK FAIL apb_pready unknown' "$base/run/xcheck.log" || missed+=("apb_pready was not unknown")
  grep -q '^fourstate-gate: .*stops at .*top u_apb_slave.state\[' "$base/run.log" \
    || missed+=("the cause does not name u_apb_slave.state")
  if [ ${#missed[@]} -gt 0 ]; then
    printf 'fourstate-gate: self-test: %s\n' "${missed[@]}"
    echo "fourstate-gate: self-test FAIL"
    exit 1
  fi
  echo "fourstate-gate: self-test PASS, the cut reset of u_apb_slave.state was caught and traced"
  exit 0
fi

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
sram_models=(tb/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/RM_IHPSG13_2P_256x16_c2_bm_bist.sv)
for file in "$top_netlist" "$port_netlist" "$bench" rtl/pos_pkg.sv tests/fourstate/xcheck_waves.sv \
    tests/fourstate/gate_x.py tests/gatebist/cell_models.sh "${sram_models[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
grep -q '^module pos_top\b' "$top_netlist" || fail "$top_netlist has no module pos_top"
grep -q '^module pos_port\b' "$port_netlist" || fail "$port_netlist has no module pos_port"
for port in 0 1 2 3; do
  grep -Eq "^ *pos_port +u_port$port\b" "$top_netlist" || fail "$top_netlist does not instantiate pos_port as u_port$port"
done

case "$out" in
  build/*) ;;
  *) fail "FOURSTATE_GATE_OUT must be a folder under build/, not $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
tests/gatebist/cell_models.sh --out "$out" --start x | sed 's/^cell models: /fourstate-gate: /' \
  || fail "no usable cell models"

# COMPILE
sources=(rtl/pos_pkg.sv "$out/cells.v" "${sram_models[@]}" "$port_netlist" "$top_netlist" "$bench"
  tests/fourstate/xcheck_waves.sv)

compile() {
  local name=$1
  shift
  timeout 600 iverilog -g2012 -Wportbind -Wfloating-nets -Wimplicit -DGATE_NETLIST -s pos_top_xcheck_tb \
    -s xcheck_waves "$@" -o "$out/$name.vvp" "${sources[@]}" > "$out/$name.compile.log" 2>&1 \
    || { tail -n 20 "$out/$name.compile.log"; fail "compile error, see $out/$name.compile.log"; }
  # A floating input, an undriven net or a port of the wrong width is a broken netlist
  if [ -s "$out/$name.compile.log" ]; then
    head -n 20 "$out/$name.compile.log"
    fail "compiler messages, see $out/$name.compile.log"
  fi
}

start=$(date +%s)
compile reset
echo "fourstate-gate: compiled in $(( $(date +%s) - start )) s"

# PESSIMISM AT THE RESET
# The first run stops inside both resets (240 ns), after the last clk and pclk edges that
# sample them low for every register. Registers still X there are resolved only where their
# next state is the same for every value of their unknown inputs.
start=$(date +%s)
timeout "$run_limit" vvp -n "$out/reset.vvp" +waves="$out/reset.vcd" +stop_ns=230 > "$out/reset.log" 2>&1 \
  || fail "reset run ended with status $?, see $out/reset.log"
grep -q '^XCHECK STOPPED' "$out/reset.log" || fail "reset run did not reach 230 ns, see $out/reset.log"
gate_x=(timeout 600 python3 tests/fourstate/gate_x.py --cells "$out/cells.v" --top "$top_netlist" --port "$port_netlist")
"${gate_x[@]}" --waves "$out/reset.vcd" resolve --at 230000 --out "$out/xcheck_resolve.sv" \
  --report "$out/resolved.txt" | sed 's/^gate_x: /fourstate-gate: /' || fail "reset analysis failed"
echo "fourstate-gate: reset run and analysis took $(( $(date +%s) - start )) s, registers resolved in $out/resolved.txt"

# RUN
start=$(date +%s)
sources+=("$out/xcheck_resolve.sv")
compile xcheck -s xcheck_resolve
timeout "$run_limit" vvp -n "$out/xcheck.vvp" +waves="$out/xcheck.vcd" > "$out/xcheck.log" 2>&1
run_status=$?
echo "fourstate-gate: compile and run took $(( $(date +%s) - start )) s"

# RESULTS
passed=$(grep -c '^XCHECK PASS' "$out/xcheck.log")
failed=$(grep -c '^XCHECK FAIL' "$out/xcheck.log")
grep -E '^XCHECK (FAIL|SKIP|clk|port)' "$out/xcheck.log"
if [ $run_status -ne 0 ]; then
  echo "fourstate-gate: simulation ended with status $run_status, see $out/xcheck.log"
  failed=$((failed + 1))
fi
if ! grep -q '^XCHECK DONE' "$out/xcheck.log"; then
  echo "fourstate-gate: the bench did not reach its result, see $out/xcheck.log"
  failed=$((failed + 1))
fi
if [ "$passed" -eq 0 ] && [ "$failed" -eq 0 ]; then
  failed=1
fi

if [ -f "$out/xcheck.vcd" ]; then
  "${gate_x[@]}" --waves "$out/xcheck.vcd" clocks --after 43404 > "$out/clocks.log" 2>&1 \
    || { tail -n 5 "$out/clocks.log"; failed=$((failed + 1)); }
  sed -n 's/^gate_x: \(.* nets, .*\)/fourstate-gate: \1/p' "$out/clocks.log"
else
  echo "fourstate-gate: the run wrote no waves, so clocks and causes are not checked"
  failed=$((failed + 1))
fi

# CAUSES
# Each unknown output is traced back, from its first unknown sample, to the registers, macros
# or inputs at which the unknown starts.
mapfile -t unknown < <(sed -n 's/^XCHECK FAIL \([a-z0-9_]*\) .* first at \([0-9.]*\) ns .*/\1@\2/p' "$out/xcheck.log" \
  | awk -F@ '{ printf "%s@%d\n", $1, $2 * 1000 + 0.5 }')
if [ ${#unknown[@]} -gt 0 ] && [ -f "$out/xcheck.vcd" ]; then
  "${gate_x[@]}" --waves "$out/xcheck.vcd" cause "${unknown[@]}" > "$out/causes.log" 2>&1 \
    || { tail -n 5 "$out/causes.log"; failed=$((failed + 1)); }
  grep -E '^gate_x: (cause|  stops)' "$out/causes.log" | sed 's/^gate_x: /fourstate-gate: /'
  echo "fourstate-gate: traces in $out/causes.log"
fi

echo "fourstate-gate: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
