# Scan shift helpers

# End the check as one failure
fail() {
  echo "scan_shift: FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# Print the length of each chain of a listing, refusing any line out of
# order or out of form: chain_lengths FILE CHAINS
chain_lengths() {
  awk -F'\t' -v chains="$2" '
    error != "" { next }
    NR == 1 {
      if ($0 != "chain\tposition\tinstance\tclock") error = "bad header: " $0
      next
    }
    NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $3 == "" { error = "line " NR " unreadable: " $0; next }
    $1 >= chains { error = "line " NR " names chain " $1; next }
    $2 != count[$1] + 1 { error = "line " NR " has position " $2 " after " count[$1] + 0 " in chain " $1; next }
    { count[$1] = $2 }
    END {
      if (error == "" && NR < 2) error = "no chains listed"
      for (chain = 0; error == "" && chain < chains; chain++) {
        if (!(chain in count)) error = "chain " chain " missing"
      }
      if (error != "") { print error; exit 1 }
      for (chain = 0; chain < chains; chain++) printf "%d%s", count[chain], chain < chains - 1 ? " " : "\n"
    }' "$1"
}

# Copy the kit's cell models into a folder, once for each threshold voltage.
# The kit ships the RVT models only, and the other flavours differ only in
# their timing.
cell_models() {
  local cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  local sources source vt
  mkdir -p "$1" || fail "cannot make $1"
  sources=$(ls "$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v 2>/dev/null) || fail "no cell models in $cells"
  for vt in R L SL; do
    for source in $sources; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$source" > "$1/${vt}_$(basename "$source")" || fail "cannot copy $source"
    done
  done
}

# Simulate into a log, showing the bench's progress as it runs:
# simulate_logged LOG ARGUMENTS...
simulate_logged() {
  local log=$1
  shift
  "$simulate" "$@" 2>&1 | tee "$log" | grep --line-buffered -E "^scan_shift: (flushing|shifting|[0-9]+ of [0-9]+ cycles)"
  return "${PIPESTATUS[0]}"
}

# Report each chain from the simulation log and end with the count:
# report LOG STATUS
report() {
  local result passed failed
  grep -E "^scan_shift: (pass|FAIL) " "$1"
  grep -E "^scan_shift: note " "$1"
  result=$(grep -E "^scan_shift: [0-9]+ passed, [0-9]+ failed" "$1" | tail -1)
  if [ -z "$result" ]; then
    echo "scan_shift: FAIL the simulation did not finish (exit status $2)"
    tail -5 "$1"
    echo "0 passed, 1 failed"
    exit 1
  fi
  passed=$(echo "$result" | sed -E 's/^scan_shift: ([0-9]+) passed.*/\1/')
  failed=$(echo "$result" | sed -E 's/.* ([0-9]+) failed$/\1/')
  if [ "$2" -ne 0 ] && [ "$failed" -eq 0 ]; then
    echo "scan_shift: FAIL the simulator exited with status $2"
    failed=1
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}
