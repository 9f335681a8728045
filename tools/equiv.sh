#!/usr/bin/env bash
# Equivalence check against the RTL
set -u
root=$(cd "$(dirname "$0")/.." && pwd -P)
cd "$root"
mode=${1:-}
threads=4
budget=200
start=$(date +%s.%N)

elapsed() {
  awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.0f", end - start }'
}

fail() {
  echo "equiv: $mode FAIL $* ($(elapsed) s)"
  exit 1
}

case $mode in
  synth | place | eco-synth) ;;
  fault) budget=120 ;;
  eco) budget=600 ;;
  *)
    echo "equiv: FAIL unknown mode '$mode' (synth, place, eco-synth, eco, or fault for a netlist with one gate changed)"
    exit 1
    ;;
esac

# resolve real paths
# eqcheck refuses a path through a symbolic link, and build/ may be one. EQUIV_ROOT names another
# folder that holds flow/, for a trial beside build/.
[ -d "${EQUIV_ROOT:-build}" ] || fail "no build folder ${EQUIV_ROOT:-build}"
build=$(cd "${EQUIV_ROOT:-build}" && pwd -P)
kit=$(cd "${FLOW_HOME:-}/platforms/ihp-sg13g2/lib" 2>/dev/null && pwd -P) || fail "no kit views under \$FLOW_HOME"
hints=$build/flow/synth/hints
views=$build/flow/views
source_root=""
case $mode in
  synth) netlist=$build/flow/synth/demod_chip.v ;;
  place | fault) netlist=$build/flow/export/demod_chip.v ;;
  eco-synth | eco)
    # The ECO modes read the patched copy of the sources in eco/source, and its synthesis.
    source_root=$build/eco/source/
    views=$build/eco/views
    hints=$build/eco/synth/hints
    netlist=$build/eco/synth/demod_chip.v
    ;;
esac
golden=""
if [ "$mode" = eco ]; then
  golden=$netlist
  netlist=$build/eco/finish/demod_chip.v
fi
description=${source_root}design.json
for file in "$netlist" $golden "$hints/hints.lec" "$description"; do
  [ -f "$file" ] || fail "no $file"
done

# read the design description
read -r top clocks reset <<< "$(python3 - "$description" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
clocks = ",".join("'%s'" % clock["port"] for clock in design["clocks"])
reset = design["reset"]
level = 0 if reset["active"] == "low" else 1
print(design["top"], clocks, "%s:%d" % (reset["port"], level))
EOF
)"
mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(sys.argv[2] + name for name in json.load(open(sys.argv[1]))["files"]))' "$description" "$source_root")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$description")
[ -n "$top" ] && [ -n "$clocks" ] && [ ${#sources[@]} -gt 0 ] || fail "$description gives no top, clocks or sources"

# prove the ECO's synthesized netlist first
# The finished ECO netlist is then compared with it, netlist to netlist. Against the patched RTL
# itself the finished netlist was not decided in 1,800 s.
if [ "$mode" = eco ]; then
  EQUIV_ROOT=$build "$root/tools/equiv.sh" eco-synth \
    || fail "the ECO's synthesized netlist was not proved equal to the patched RTL"
fi

# lay out the working folder
# eqcheck runs in the real folder and refuses inputs that lie in it, so they go one folder below.
work=$build/equiv/$mode
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: $mode check of $netlist in $work"

# gather the libraries
# The pad cells are copied without pad_cell, which makes eqcheck read them as boxes. As boxes
# they would stop scan_en=0 at the pad, and the core would see a free scan enable.
libraries=("$kit/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/pads.lib")
grep -v '^[[:space:]]*pad_cell : true;' "$kit/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$work/in/pads.lib" \
  || fail "the pad library was not copied"
grep -q 'pad_cell' "$work/in/pads.lib" && fail "the pad library copy still marks pad cells"
for macro in "${macros[@]}"; do
  libraries+=("$views/${macro}_slow_1p08V_125C.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no $library"
done

# write the reference
if [ "$mode" = eco ]; then
  cp "$golden" "$work/in/ref.v" && cp "$build/equiv/eco-synth/in/ref.v.boxes" "$work/in/ref.v.boxes" \
    || fail "the synthesized netlist or the boxes of the patched RTL were not copied"
  echo "equiv: the reference is $golden, with the boxes of the patched RTL"
else
  echo "equiv: writing the reference from ${#sources[@]} RTL files${source_root:+ in $source_root}"
  lib_options=()
  for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
  done
  if ! gatesyn ref --top "$top" --threads $threads "${lib_options[@]}" -o "$work/in/ref.v" \
      --findings "$work/in/findings.txt" "${sources[@]}" > "$work/ref.log" 2>&1; then
    tail -5 "$work/ref.log"
    fail "the reference was not written"
  fi
  [ -f "$work/in/ref.v" ] && [ -f "$work/in/ref.v.boxes" ] || fail "the reference or its boxes are missing"
  grep -q '^stop' "$work/in/findings.txt" && fail "the reference findings hold a stop"
  summary=$(awk '$1 ~ /^(x|z|undriven|latch|full_case|parallel_case)$/ { count[$1]++ }
    END { for (kind in count) printf "%s%d %s", (n++ ? ", " : ""), count[kind], kind }' "$work/in/findings.txt")
  echo "equiv: reference findings that bear on the check: ${summary:-none}"
fi

# copy the netlist without bond pads
# A bond pad has no logic view, and its pin on the port net may drive, so it can be neither read
# nor ignored.
awk '/^[[:space:]]*bondpad_70x70[[:space:]]/ { skip = 1; dropped++ }
  !skip { print }
  skip && /\);/ { skip = 0 }
  END { print dropped + 0 > "/dev/stderr" }' "$netlist" > "$work/in/net.v" 2> "$work/bond_pads.txt" \
  || fail "the netlist was not copied"
echo "equiv: netlist copied, $(cat "$work/bond_pads.txt") bond pads left out"

# change one gate for the fault run
# The first two-input AND that reads two equalizer channel-estimate bits becomes an OR.
changed=""
if [ "$mode" = fault ]; then
  line=$(awk '/^[[:space:]]*sg13g2_and2_1[[:space:]]/ { block = $0; first = NR; open = 1 }
    open && NR > first { block = block $0 }
    open && /\);/ {
      open = 0
      if (block ~ /\.A\(\\u_core\.u_equalizer\.prepare_h\[[0-9]+\] \)/ &&
          block ~ /\.B\(\\u_core\.u_equalizer\.prepare_h\[[0-9]+\] \)/) { print first; exit }
    }' "$work/in/net.v")
  [ -n "$line" ] || fail "no AND gate on two equalizer estimate bits was found"
  sed -i "${line}s/sg13g2_and2_1 /sg13g2_or2_1 /" "$work/in/net.v"
  changed=$(sed -n "${line}s/^[[:space:]]*sg13g2_or2_1[[:space:]]*\([^ ]*\).*/\1/p" "$work/in/net.v")
  [ -n "$changed" ] || fail "the gate on line $line was not changed"
  echo "equiv: gate $changed on line $line changed from AND to OR"
fi

# write the job
# A reference that is a netlist holds library cells and needs no synthesis stages.
library_list=$(printf "'%s', " "${libraries[@]}")
reference_cells="coarse_cells: true
hints: ['$hints']"
[ "$mode" = eco ] && reference_cells="coarse_cells: false"
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
reset: {${reset%%:*}: ${reset##*:}}
reset_cycles: 2
clock: [$clocks]
constants: {scan_en: 0}
control_rule: off
golden_x: dont_care
$reference_cells
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# run the check
echo "equiv: running the check with $threads threads and a $budget s budget"
cd "$work"
timeout $((budget + 120)) eqcheck --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered 'search is at work'
status=${PIPESTATUS[0]}
verdict=$(sed -n 's/.*Verdict: //p' eqcheck.out | tail -1 | cut -c1-400)
echo "equiv: eqcheck ended with exit $status: ${verdict:-no verdict}"

# sum up the report
details=$(python3 - <<'EOF' 2>/dev/null
import json
report = json.load(open("report.json"))
points = report["comparison"]["compare_points_compared"]
counted = report["counted"]
boxes = [text.split(": ")[-1] for text in report["assumes"] if text.startswith("boxes")]
stages = "used" if "served" in report["hints"] else "not used"
print("%d compare points, %d outputs, %s black boxes at their pins, synthesis stages %s" % (points, counted["outputs_compared"], boxes[0] if boxes else "no", stages))
EOF
)

if [ "$mode" = fault ]; then
  case $status in
    0) fail "the netlist with $changed changed was proved equal to the RTL" ;;
    1) echo "equiv: fault PASS, the netlist with $changed changed from AND to OR was shown to differ in $(elapsed) s" ;;
    2)
      # An undecided run counts as a catch only where the diagnosis names the changed gate.
      grep -q "suspect: $changed (sg13g2_or2_1)" eqcheck.out \
        || fail "the check ended without an answer and its diagnosis does not name $changed"
      echo "equiv: fault PASS, the netlist with $changed changed from AND to OR was not proved, and the diagnosis names $changed, in $(elapsed) s"
      ;;
    *) fail "eqcheck could not judge the changed netlist (exit $status)" ;;
  esac
  exit 0
fi
reference="the RTL"
[ "$mode" = eco ] && reference="the synthesized ECO netlist"
[ "$status" -eq 0 ] || fail "exit $status, the netlist was not proved equal to $reference"
[ -n "$details" ] || fail "exit 0 but report.json was not read"
[ "$mode" = eco ] && reference="$reference, and so to the patched RTL,"
echo "equiv: $mode PASS, equal to $reference in $(elapsed) s ($details; scan_en held at 0, glitches and crossings not checked)"
