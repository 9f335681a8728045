#!/bin/sh
# Scan shift check of the placed netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/scan
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
layout=build/flow/place/demod_chip.def
report=build/flow/place/place.log
mode=${1:-placed}
cd "$root"
mkdir -p "$build"
start=$(date +%s.%N)

elapsed() {
  awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

case $mode in
  placed | swap | cut | open) ;;
  *)
    echo "scan: FAIL unknown mode $mode (placed, or swap, cut or open for a broken copy)"
    exit 1
    ;;
esac
for file in "$layout" "$report" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
  if [ ! -f "$file" ]; then
    echo "scan: FAIL no $file"
    exit 1
  fi
done
if [ -z "$PNR" ]; then
  PNR=$(sed -n 's/^PNR = //p' tools/tools.mk)
fi

# write the placed netlist
netlist=$build/demod_chip.v
echo "scan: writing the netlist of $layout"
if ! SCAN_NETLIST=$netlist $PNR -log "$build/netlist.log" tests/scan/netlist.tcl > /dev/null 2>&1; then
  tail -5 "$build/netlist.log"
  echo "scan: FAIL the netlist was not written"
  exit 1
fi

# read the chain lengths that the layout reported
lengths=$(sed -n 's/^scan: [0-9]* flops in chains of //p' "$report" | tail -1)
if [ "$(echo $lengths | wc -w)" -ne 4 ]; then
  echo "scan: FAIL $report gives no four chain lengths"
  exit 1
fi
echo "scan: the layout reports chains of $lengths"

# trace the chains in the netlist and compare
python3 tests/scan/chains.py trace "$netlist" "$build/order.txt" | tee "$build/trace.log"
traced=$(sed -n 's/^chains: lengths //p' "$build/trace.log")
if [ "$traced" != "$(echo $lengths)" ]; then
  echo "scan: FAIL the netlist has chains of ${traced:-no length}, the layout reports $lengths"
  exit 1
fi

# break a copy of the netlist
# Flops 800 of chains 0 and 1 swap their scan inputs, so both chains keep their length. The cut
# ties the scan input of flop 900 of chain 2 low. The open copy leaves the data input of a flop
# near position 400 of chain 3 undriven, which only the capture can show.
case $mode in
  swap)
    python3 tests/scan/chains.py swap "$netlist" "$build/swap.v" 800
    netlist=$build/swap.v
    ;;
  cut)
    python3 tests/scan/chains.py cut "$netlist" "$build/cut.v" 900
    netlist=$build/cut.v
    ;;
  open)
    python3 tests/scan/chains.py open "$netlist" "$build/open.v" 400
    netlist=$build/open.v
    ;;
esac
if [ "$mode" != placed ]; then
  python3 tests/scan/chains.py trace "$netlist" /dev/null || echo "scan: the trace of the $mode copy fails"
fi

# give each flop 100 ps from clock to Q in a copy of the cell models
# Without a clock tree delay, a flop behind a clock gate or multiplexer could otherwise take its
# neighbour's new bit in the same time step.
models=$build/sg13g2_stdcell_q_delay.v
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models"
delayed=$(grep -c 'buf #(0.1) (Q' "$models" || true)
if [ "$delayed" -eq 0 ]; then
  echo "scan: FAIL no flop output found in the cell models"
  exit 1
fi

# list the kit's models, the netlist and the testbench
list=$build/$mode.f
{
  for depth in 512 1024 2048; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${depth}x64_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models"
  echo "$netlist"
  echo "tests/scan/scan_tb.sv"
} > "$list"

# shift, capture and unload
set -- $lengths
echo "scan: simulating $(basename "$netlist") after $(elapsed) s"
status=0
tools/simulate.sh netlist "$list" scan_tb "$build/$mode.log" \
  "+length0=$1" "+length1=$2" "+length2=$3" "+length3=$4" "+order=$build/order.txt" \
  "+unknown=$build/$mode.unknown.txt" || status=$?
grep -E '^(\[[0-9. ]+us\] )?scan:' "$build/$mode.log" || true
echo "scan: $(elapsed) s, log in $build/$mode.log"

# judge the run
if [ "$mode" = placed ]; then
  if [ $status -eq 0 ] && grep -q '^scan: PASS$' "$build/$mode.log"; then
    echo "scan: PASS"
    exit 0
  fi
  echo "scan: FAIL (exit status $status)"
  exit 1
fi
if [ $status -ne 0 ] && grep -q '^scan: FAIL' "$build/$mode.log"; then
  echo "scan: PASS, the $mode copy fails as it must"
  exit 0
fi
echo "scan: FAIL, the $mode copy was not caught (exit status $status)"
exit 1
