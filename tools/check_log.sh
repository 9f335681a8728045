#!/bin/sh
# Constraint messages of a layout log
# A constraint that names nothing, or that the tool drops, stops the build.
if grep -E 'STA-(0363|0473|3294)' "$1"; then
  echo "$1: a constraint names nothing or was dropped"
  exit 1
fi
echo "$1: every constraint applies"
