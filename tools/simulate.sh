#!/bin/sh
# Simulation hook
set -e
tools=$(cd "$(dirname "$0")" && pwd)
if [ $# -lt 4 ]; then
  echo "simulate: usage: simulate.sh rtl|netlist|unit|unit-zero|unit-random FILELIST TOP LOG [NAME=VALUE ...] [seed=N] [+PLUSARG ...]"
  exit 2
fi
mode=$1
list=$2
top=$3
log=$4
shift 4

# The run is in four states, and its exit status is nonzero on $error or a failed assertion.
# The unit-random mode instead builds a two-state model whose registers and memories start from
# values drawn from the seed. The unit modes also show the run's lines as they come.

# sort the words into parameters of the top, a seed and plusargs
parameters=""
seed=""
for word in "$@"; do
  shift
  case $word in
    +*) set -- "$@" "$word" ;;
    seed=*) seed=${word#seed=} ;;
    *=*) parameters="$parameters -G$word" ;;
    *)
      echo "simulate: unknown word $word"
      exit 2
      ;;
  esac
done

# take the commands from the make include unless make passed them
if [ -z "$SIM" ]; then
  SIM=$(sed -n 's/^SIM = //p' "$tools/tools.mk")
fi
if [ -z "$SIM_COMPILE" ]; then
  SIM_COMPILE=$(sed -n 's/^SIM_COMPILE = //p' "$tools/tools.mk")
fi
if [ -z "$SIM" ] || [ -z "$SIM_COMPILE" ]; then
  echo "simulate: no SIM or SIM_COMPILE in $tools/tools.mk"
  exit 2
fi

# pick the options of the mode
# The SRAM views always take their functional model. A netlist runs from X with the timing
# blocks of the cell models left out.
case $mode in
  rtl) options="+define+FUNCTIONAL" ;;
  netlist) options="+define+FUNCTIONAL -nospecify" ;;
  unit) options="+define+FUNCTIONAL --timescale 1ns/1ps" ;;
  unit-zero) options="+define+FUNCTIONAL --timescale 1ns/1ps --x-initial 0" ;;
  unit-random) options="" ;;
  *)
    echo "simulate: unknown mode $mode"
    exit 2
    ;;
esac

# run a whole design into its log
if [ "$mode" = rtl ] || [ "$mode" = netlist ]; then
  $SIM -f "$list" --top "$top" $options $parameters ${seed:+--seed $seed} "$@" > "$log" 2>&1
  exit 0
fi

# run a unit bench in four states
# The status goes through a file because the pipe into tee would hide it.
if [ "$mode" != unit-random ]; then
  (
    status=0
    $SIM -f "$list" --top "$top" $options $parameters ${seed:+--seed $seed} "$@" 2>&1 || status=$?
    echo $status > "$log.status"
  ) | tee "$log"
  exit "$(cat "$log.status")"
fi

# build the two-state model beside the log
build=${log%.log}.obj
echo "simulate: building $top in $build"
status=0
$SIM_COMPILE --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD $parameters \
  -f "$list" --top-module "$top" --Mdir "$build" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -n 20 "$log"
  echo "simulate: the build of $top failed"
  exit $status
fi

# run it from random register and memory contents
(
  status=0
  "$build/V$top" +verilator+rand+reset+2 ${seed:+"+verilator+seed+$seed"} "$@" 2>&1 || status=$?
  echo $status > "$log.status"
) | tee -a "$log"
exit "$(cat "$log.status")"
