#!/bin/sh
# Simulation hook
set -e
tools=$(cd "$(dirname "$0")" && pwd)
if [ $# -lt 4 ]; then
  echo "simulate: usage: simulate.sh rtl|netlist FILELIST TOP LOG [+PLUSARG ...]"
  exit 2
fi
mode=$1
list=$2
top=$3
log=$4
shift 4

# The run is in four states, and its exit status is nonzero on $error or a failed assertion.

# take the command from the make include unless make passed it
if [ -z "$SIM" ]; then
  SIM=$(sed -n 's/^SIM = //p' "$tools/tools.mk")
fi
if [ -z "$SIM" ]; then
  echo "simulate: no SIM in $tools/tools.mk"
  exit 2
fi

# pick the options of the mode
# The SRAM views always take their functional model. A netlist runs from X with the timing
# blocks of the cell models left out.
case $mode in
  rtl) options="+define+FUNCTIONAL" ;;
  netlist) options="+define+FUNCTIONAL -nospecify" ;;
  *)
    echo "simulate: unknown mode $mode"
    exit 2
    ;;
esac

# run
$SIM -f "$list" --top "$top" $options "$@" > "$log" 2>&1
