#!/bin/sh
# Scan shift check of the routed netlist
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$root/build/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
description=${SCAN_DESCRIPTION:-build/views/demod_chip_scan.txt}
mode=${1:-routed}
cd "$root"
mkdir -p "$build"
start=$(date +%s.%N)

elapsed() {
  awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }'
}

case $mode in
  routed | swap | cut | open | misorder | fold) ;;
  *)
    echo "scan: FAIL unknown mode $mode (routed, or swap, cut, open, misorder or fold for a broken copy)"
    exit 1
    ;;
esac
for file in "$description" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; do
  if [ ! -s "$file" ]; then
    echo "scan: FAIL no $file"
    exit 1
  fi
done

# swap two neighbours in a copy of the description
# The netlist stays right, so only the check of each flop against its position can catch it.
if [ "$mode" = misorder ]; then
  python3 tests/scan/chains.py misorder "$description" "$build/misorder.txt" 800
  description=$build/misorder.txt
fi
echo "scan: reading $description"

# find the netlist that the description was made from
set -- $(awk '$1 == "netlist" { print $2, $3 }' "$description")
netlist=$1
recorded=$2
if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
  echo "scan: FAIL $description names no netlist that exists (${netlist:-none})"
  exit 1
fi
if [ "$(sha256sum "$netlist" | cut -d' ' -f1)" != "$recorded" ]; then
  echo "scan: FAIL $netlist has changed since $description was made from it"
  exit 1
fi

# read the chain lengths and the test settings
lengths=$(awk '$1 == "chain" && $(NF - 1) == "length" { print $NF }' "$description")
if [ "$(echo $lengths | wc -w)" -ne 4 ]; then
  echo "scan: FAIL $description gives no four chain lengths"
  exit 1
fi
setting() {
  awk -v mode="$1" -v kind="$2" -v name="$3" -v field="$4" \
    '$1 == "mode" && $2 == mode && $3 == kind && $4 == name { print $field; found = 1 } END { exit !found }' "$description" \
    || { echo "scan: FAIL $description has no $1 $2 $3" >&2; exit 1; }
}
shift_period=$(setting shift clock core_clk 8)
capture_period=$(setting capture clock core_clk 8)
shift_test_mode=$(setting shift pin test_mode 5)
shift_scan_en=$(setting shift pin scan_en 5)
shift_rst_n=$(setting shift pin rst_n 5)
capture_test_mode=$(setting capture pin test_mode 5)
capture_scan_en=$(setting capture pin scan_en 5)
echo "scan: chains of $(echo $lengths), shift at $shift_period ns with test_mode $shift_test_mode and scan_en $shift_scan_en," \
  "capture at $capture_period ns with scan_en $capture_scan_en"

# write the flop order and the module that shows each flop's output
python3 tests/scan/chains.py flops "$description" "$netlist" "$build/order.txt" "$build/scan_flops.sv" \
  > "$build/flops.log" || { cat "$build/flops.log"; exit 1; }
cat "$build/flops.log"

# write the capture loads and the flops that the memory bypass feeds, with their predicted values
# The prediction reads the registers in front of each wrapper, never the macro pins, and is made
# before any copy of the netlist is broken.
patterns=$build/$mode.patterns.txt
python3 tests/scan/chains.py patterns "$description" "$netlist" "$patterns" \
  > "$build/patterns.log" || { cat "$build/patterns.log"; exit 1; }
cat "$build/patterns.log"

# break a copy of the netlist
# Flops 800 of chains 0 and 1 swap their scan inputs, so both chains keep their length. The cut
# ties the scan input of flop 900 of chain 2 low. The open copy leaves the data input of a flop
# near position 400 of chain 3 undriven, which only the capture can show.
case $mode in
  swap | cut | open)
    python3 tests/scan/chains.py "$mode" "$description" "$netlist" "$build/$mode.v" \
      "$(case $mode in swap) echo 800 ;; cut) echo 900 ;; open) echo 400 ;; esac)"
    netlist=$build/$mode.v
    ;;
esac

# give each flop 100 ps from clock to Q in a copy of the cell models
# Without a delay, a flop behind a clock gate, a test clock multiplexer or a clock tree buffer
# could otherwise take its neighbour's new bit in the same time step.
models=$build/sg13g2_stdcell_q_delay.v
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #(0.1) (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$models"
delayed=$(grep -c 'buf #(0.1) (Q' "$models" || true)
if [ "$delayed" -eq 0 ]; then
  echo "scan: FAIL no flop output found in the cell models"
  exit 1
fi

# list the models, the netlist and the testbench
list=$build/$mode.f
{
  echo "tests/models/sram_macros.sv"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$models"
  echo "$netlist"
  echo "$build/scan_flops.sv"
  echo "tests/scan/scan_tb.sv"
} > "$list"

# shift, check the order, capture and unload
set -- $lengths
echo "scan: simulating $(basename "$netlist") after $(elapsed) s"
status=0
tools/simulate.sh netlist "$list" scan_tb "$build/$mode.log" \
  "+length0=$1" "+length1=$2" "+length2=$3" "+length3=$4" "+order=$build/order.txt" \
  "+shift_period=$shift_period" "+capture_period=$capture_period" \
  "+shift_test_mode=$shift_test_mode" "+shift_scan_en=$shift_scan_en" "+shift_rst_n=$shift_rst_n" \
  "+capture_test_mode=$capture_test_mode" "+capture_scan_en=$capture_scan_en" \
  "+patterns=$patterns" "+unknown=$build/$mode.unknown.txt" || status=$?
grep -E '^(\[[0-9. ]+us\] )?scan:' "$build/$mode.log" || true
echo "scan: $(elapsed) s, log in $build/$mode.log"

# judge the run
if [ "$mode" = routed ]; then
  if [ $status -eq 0 ] && grep -q '^scan: PASS$' "$build/$mode.log"; then
    echo "scan: PASS"
    exit 0
  fi
  echo "scan: FAIL (exit status $status)"
  exit 1
fi

# The fold copy is a layout of the sources with tests/faults/scan_fold_swap.patch, which comes
# with its own description, and it must fail on the one bank whose fold the patch swaps.
if [ "$mode" = fold ] && ! grep -Eq '^scan: u_dint_bank2 bypass .* [1-9][0-9]* differ$' "$build/$mode.log"; then
  echo "scan: FAIL, the fold copy shows no difference at u_dint_bank2 (exit status $status)"
  exit 1
fi
if [ $status -ne 0 ] && grep -q '^scan: FAIL' "$build/$mode.log"; then
  echo "scan: PASS, the $mode copy fails as it must"
  exit 0
fi
echo "scan: FAIL, the $mode copy was not caught (exit status $status)"
exit 1
