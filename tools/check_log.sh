#!/bin/sh
# Constraint messages of a layout log

# A query that matches nothing (STA-0349 cells, 0351 clocks, 0361 nets, 0363 pins, 0366 ports),
# an exception left with an empty list (0471 -from, 0472 -through, 0473 -to), a clock argument
# or register list that names no clock (0138, and 0101 from laypnr's all_registers), a library
# query that finds nothing (0353, 0355, 0356) and a dropped constraint (3294) all stop the build.
codes='STA-(0101|0138|0349|0351|0353|0355|0356|0361|0363|0366|0471|0472|0473|3294)\]'

# refuse a missing or empty log, which would otherwise pass
if [ ! -s "$1" ]; then
  echo "$1: no log to check"
  exit 1
fi

# look for the messages
echo "$1: checking constraint messages"
if grep -E "$codes" "$1"; then
  echo "$1: a constraint names nothing or was dropped"
  exit 1
fi
echo "$1: every constraint applies"
