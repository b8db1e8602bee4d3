#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
netlist=${1:-}
if [ $# -gt 1 ] || [[ "$netlist" == -* ]]; then
  echo "usage: scripts/xcheck.sh [--fault] [NETLIST.v | DESIGN.odb]" >&2
  exit 1
fi
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=tests/xcheck/ces_xcheck_tb.sv
limit_seconds=300

for tool in iverilog vvp yosys; do
  command -v $tool >/dev/null || { echo "xcheck: $tool is not installed" >&2; exit 1; }
done
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $bench; do
  [ -f "$file" ] || { echo "xcheck: $file is missing" >&2; exit 1; }
done

# WORK AREA
if [ $fault = 1 ]; then
  name=fault
elif [ -n "$netlist" ]; then
  name=$(basename "${netlist%.*}")
else
  name=rtl
fi
work=build/xcheck/$name
rm -rf "$work"
mkdir -p "$work"

# PLANTED FAULT
# A copy of the RTL loses the reset of the packet output's valid flag. Its next state is plain logic, so the fault is
# not hidden by the optimism of an if or a case on an unknown.
rtl=rtl
if [ $fault = 1 ]; then
  rtl=$work/rtl
  cp -r rtl "$rtl"
  sed -i "/if (!rst_n) begin/,/end else begin/{/^ *out_valid <= '0;\$/d}" "$rtl/ces_packetizer.sv"
  if cmp -s rtl/ces_packetizer.sv "$rtl/ces_packetizer.sv"; then
    echo "xcheck: the reset of out_valid was not found in ces_packetizer.sv, so no fault could be planted" >&2
    exit 1
  fi
  echo "xcheck: planted fault: out_valid has no reset in $rtl/ces_packetizer.sv"
fi

# SOURCES
if [ -n "$netlist" ] && [ $fault = 0 ]; then
  [ -f "$netlist" ] || { echo "xcheck: $netlist is missing" >&2; exit 1; }
  if [[ "$netlist" == *.odb ]]; then
    openroad -no_init -exit <<EOF >"$work/write_verilog.log" 2>&1 || { tail -5 "$work/write_verilog.log"; exit 1; }
read_db $netlist
write_verilog $work/netlist.v
EOF
    netlist=$work/netlist.v
  fi
  design=("$netlist")
else
  design=("$rtl/ces_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/ces_pkg.sv$'))
fi
sources=("${design[@]}" model/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench")
flags=(-g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s ces_xcheck_tb -o "$work/sim.vvp")

compile() {
  iverilog "${flags[@]}" "$@" >"$work/compile.log" 2>&1
}

# ICARUS WORKAROUND
# Icarus 13 cannot elaborate a variable index on any but the last dimension of a packed array. Each RTL file that
# hits this is simulated as Yosys elaborates it (read_slang and proc, with the mux cells that Verilog cannot name
# lowered), at the top level's CIRCUITS. Its X behaviour is then that of a netlist, more pessimistic than the RTL's,
# so a pass still holds and a failure there needs a look.
if ! compile "${sources[@]}"; then
  if [ -n "$netlist" ] && [ $fault = 0 ]; then
    grep -E 'error|sorry' "$work/compile.log" | grep -v 'constant selects' | head -20 || true
    echo "xcheck: FAIL, Icarus cannot compile the netlist ($work/compile.log)"
    exit 1
  fi
  unreadable=$(grep 'Array index expressions must be constant here' "$work/compile.log" | cut -d: -f1 | sort -u || true)
  if [ -z "$unreadable" ]; then
    grep -E 'error|sorry' "$work/compile.log" | grep -v 'constant selects' | head -20 || true
    echo "xcheck: FAIL, Icarus cannot compile the design ($work/compile.log)"
    exit 1
  fi
  circuits=$(sed -n 's/.*parameter int CIRCUITS = \([0-9]*\).*/\1/p' "$rtl/ces_top.sv" | head -1)
  echo 'module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK); endmodule' \
    >"$work/cell_boxes.v"
  elaborated=()
  for file in $unreadable; do
    module=$(basename "$file" .sv)
    echo "xcheck: Icarus cannot read $file (variable index on an outer packed dimension); using Yosys's elaboration"
    yosys -q -l "$work/$module.yosys.log" -p "read_verilog -lib $work/cell_boxes.v; \
      read_slang ${design[*]} --top $module -G CIRCUITS=$circuits; proc; bmuxmap; demuxmap; bwmuxmap; opt_clean; \
      write_verilog -noattr $work/$module.v" >/dev/null
    awk -v circuits="$circuits" \
      'done == 0 && /\);$/ { print; print "  parameter CIRCUITS = " circuits ";"; done = 1; next } { print }' \
      "$work/$module.v" >"$work/$module.elaborated.v"
    elaborated+=("$work/$module.elaborated.v")
  done
  kept=()
  for file in "${design[@]}"; do
    grep -qx "$file" <<<"$unreadable" || kept+=("$file")
  done
  sources=("${kept[@]}" "${elaborated[@]}" model/*.v "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$bench")
  if ! compile "${sources[@]}"; then
    grep -E 'error|sorry' "$work/compile.log" | grep -v 'constant selects' | head -20 || true
    echo "xcheck: FAIL, Icarus cannot compile the design ($work/compile.log)"
    exit 1
  fi
fi

# SIMULATION
start=$(date +%s)
status=0
timeout $limit_seconds vvp -n "$work/sim.vvp" >"$work/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep '^XCHECK' "$work/sim.log" || true
passed=0
if [ $status = 0 ] && [ "$(grep '^XCHECK' "$work/sim.log" | tail -1 | cut -d' ' -f2)" = PASS ] &&
   ! grep -q '^XCHECK FAIL' "$work/sim.log"; then
  passed=1
fi
[ $status = 124 ] && echo "xcheck: simulation stopped after $limit_seconds s"

if [ $fault = 1 ]; then
  if [ $passed = 0 ] && grep -q '^XCHECK FAIL psn_out_valid is' "$work/sim.log"; then
    echo "xcheck: planted fault caught ($seconds s)"
    exit 0
  fi
  echo "xcheck: FAIL, the planted fault was not caught ($work/sim.log)"
  exit 1
fi
if [ $passed = 1 ]; then
  echo "xcheck: PASS on $name ($seconds s)"
  exit 0
fi
echo "xcheck: FAIL on $name ($seconds s, $work/sim.log)"
exit 1
