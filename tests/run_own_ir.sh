#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${OWN_IR_DIR:-$root/build/own/ir}
signoff=${OWN_IR_SIGNOFF_DIR:-$root/build/signoff}
scale=${OWN_IR_SLICE_SCALE:-1}
defect=0
if [ "${1:-}" = --defect ]; then
  defect=1
  shift
fi
database=$(realpath -m "${1:-${OWN_IR_DB:-$signoff/sge_top/layout/final.odb}}")
signoff=$(realpath -m "$signoff")
mkdir -p "$work"
cd "$work" || exit 1
rm -f ./*.log ./*.csv ./*.vsrc sources.txt inputs.txt

fail() {
  echo "FAIL own IR drop: $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$signoff/sge_top/power/instances.tsv" ] || fail "no power table $signoff/sge_top/power/instances.tsv"
[ -f "$signoff/sge_slice/layout/final.odb" ] || fail "no slice database $signoff/sge_slice/layout/final.odb"

# INPUTS
# Bump feed points and the limit from the top's configuration, and the
# slice's power from its own sign-off report, else from the top's notes.
python3 - "$root" "$signoff" > inputs.txt <<'EOF' || fail "cannot read the configuration"
import json, re, sys, tomllib
root, signoff = sys.argv[1:]
with open(f"{root}/signoff/sge_top.toml", "rb") as file:
    config = tomllib.load(file)
with open(f"{root}/signoff/sge_top.limits.toml", "rb") as file:
    limits = tomllib.load(file)
with open("sources.txt", "w") as file:
    for net in ("VDD", "VSS"):
        points = config["power"]["sources"][net]
        if not points:
            sys.exit(f"no sources for {net}")
        for layer, x, y in points:
            file.write(f"{net} {layer} {float(x)} {float(y)}\n")
print("limit_pct", float(limits["limits"]["ir_drop_pct"]))
for level in ("top", "slice"):
    with open(f"{root}/signoff/sge_{level}.limits.toml", "rb") as file:
        macros = tomllib.load(file).get("power", {}).get("macro_mw", {})
    print(f"{level}_macro_mw", " ".join(f"{cell} {float(mw)}" for cell, mw in macros.items()) or "none")
try:
    with open(f"{signoff}/sge_slice/report.json") as file:
        figure = json.load(file)["checks"]["power"]["figures"]["power_mw"]["value"]
    print("slice_mw", float(figure))
    print("slice_from", "the slice's power report")
except (OSError, KeyError, TypeError, ValueError):
    with open(f"{signoff}/sge_top/report.json") as file:
        notes = json.load(file)["checks"]["power"]["notes"]
    found = [re.search(r"each sge_slice counts with the ([0-9.]+) mW", note) for note in notes]
    found = [match for match in found if match]
    if not found:
        sys.exit("no slice power in either report")
    print("slice_mw", float(found[0].group(1)))
    print("slice_from", "the top's power notes")
EOF
limit_pct=$(awk '$1 == "limit_pct" {print $2}' inputs.txt)
slice_mw=$(awk '$1 == "slice_mw" {print $2}' inputs.txt)
top_macro_mw=$(awk '$1 == "top_macro_mw" {$1 = ""; print substr($0, 2)}' inputs.txt)
slice_macro_mw=$(awk '$1 == "slice_macro_mw" {$1 = ""; print substr($0, 2)}' inputs.txt)
[ -n "$limit_pct" ] && [ -n "$slice_mw" ] && [ -n "$top_macro_mw" ] && [ -n "$slice_macro_mw" ] \
  || fail "inputs.txt is incomplete"
echo "database  $database"
echo "sources   $(grep -c '^VDD ' sources.txt) VDD and $(grep -c '^VSS ' sources.txt) VSS feed points"
echo "slice     $slice_mw mW from $(awk '$1 == "slice_from" {$1 = ""; print substr($0, 2)}' inputs.txt), scaled by $scale"
echo "macros    top: $top_macro_mw, slice: $slice_macro_mw (mW added to each)"
echo "limit     $limit_pct %"

# DEFECT
# For the check's own test: a copy of the database in which only every fourth
# M7 column of VDD over u_slice3 keeps its vias up to M8. The check must fail
# on it with a worse VDD drop over u_slice3, where the worst drop is.
if [ "$defect" -eq 1 ]; then
  cat > defect.tcl <<EOF
read_db $database
set block [ord::get_db_block]
set slice [[\$block findInst u_slice3] getBBox]
set removed 0
foreach wire [[\$block findNet VDD] getSWires] {
  foreach box [\$wire getWires] {
    if {![\$box isVia]} continue
    set via [\$box getTechVia]
    if {\$via eq "NULL"} { set via [\$box getBlockVia] }
    if {[[\$via getBottomLayer] getName] ne "M7"} continue
    set x [expr {([\$box xMin] + [\$box xMax]) / 2}]
    set y [expr {([\$box yMin] + [\$box yMax]) / 2}]
    if {\$x < [\$slice xMin] || \$x > [\$slice xMax] || \$y < [\$slice yMin] || \$y > [\$slice yMax]} continue
    if {(\$x - [\$slice xMin]) / 5400 % 4 == 0} continue
    odb::dbSBox_destroy \$box
    incr removed
  }
}
puts "REMOVED \$removed"
write_db $work/defect.odb
EOF
  timeout 900 openroad -no_splash -no_init -threads 1 -exit defect.tcl > defect.log 2>&1 \
    || { tail -n 20 defect.log; fail "cannot make the defective copy"; }
  grep '^REMOVED' defect.log
  database=$work/defect.odb
  echo "DEFECT: checking $database"
fi

# SESSIONS
# One session per rail, two threads each.
for net in VDD VSS; do
  OWN_IR_NET=$net OWN_IR_DB=$database OWN_IR_OUT=$work \
    OWN_IR_TOP_POWER=$signoff/sge_top/power/instances.tsv \
    OWN_IR_SLICE_DB=$signoff/sge_slice/layout/final.odb \
    OWN_IR_SLICE_POWER=$signoff/sge_slice/power/instances.tsv \
    OWN_IR_SLICE_MW=$slice_mw OWN_IR_SLICE_SCALE=$scale \
    OWN_IR_TOP_MACRO_MW="$top_macro_mw" OWN_IR_SLICE_MACRO_MW="$slice_macro_mw" \
    OWN_IR_SOURCES=$work/sources.txt OWN_IR_SUPPLY=0.7 OWN_IR_LIMIT_PCT=$limit_pct \
    timeout 2400 openroad -no_splash -no_init -threads 2 -exit "$root/tests/own_ir_top.tcl" > $net.log 2>&1 &
done
wait

# RESULTS
# Besides the terminals' figures, the solver's own worst node is judged, and
# its total power must match what was set.
failures=0
for net in VDD VSS; do
  log=$net.log
  echo
  echo "== $net"
  grep -E '^(SLICE|TOP POWER|SOURCES|SPREAD|LOADS)' "$log"
  awk '/^Layer resistance:/ { n++; next } n == 1 && /^  (M[0-9]|V[0-9]|Pad):/ { printf " %s %s", $1, $2 } n == 1 && !/^  / { n++ }
    END { print "" }' "$log" | sed 's/^/resistance:/'
  if ! grep -qE "^(PASS|FAIL) $net\$" "$log"; then
    grep -E 'Error|ERROR' "$log" | head -n 10
    echo "FAIL $net: the session did not finish ($work/$log)"
    failures=$((failures + 1))
    continue
  fi
  grep -E '^RESULT' "$log" | sed 's/^RESULT //'
  if grep -qE 'PSM-00(38|39)' "$log"; then
    echo "FAIL $net: unconnected shapes or instances ($(grep -cE 'PSM-00(38|39)' "$log") warnings)"
    failures=$((failures + 1))
  fi
  expected=$(awk '/^EXPECTED POWER/ {print $3}' "$log")
  total=$(awk -F: '/^Total power/ {gsub(/[ W]/, "", $2); print $2}' "$log")
  solver=$(awk -F: '/^Worstcase IR drop/ {gsub(/[ V]/, "", $2); print $2}' "$log")
  if [ -z "$expected" ] || [ -z "$total" ] || [ -z "$solver" ]; then
    echo "FAIL $net: no power or worst drop in the solver's report"
    failures=$((failures + 1))
    continue
  fi
  # The solver prints three digits, so a match within 1 % is all it can show.
  if ! awk -v a="$expected" -v b="$total" 'BEGIN { exit !(b > 0.99 * a && b < 1.01 * a) }'; then
    echo "FAIL $net: the solver took $total W, but $expected W was set"
    failures=$((failures + 1))
  fi
  awk -v drop="$solver" -v limit="$limit_pct" -v net="$net" -v total="$total" 'BEGIN {
    printf "%s solver: total %s W, worst node %.1f mV %.2f %%\n", net, total, drop * 1e3, drop / 0.7 * 100 }'
  if awk -v drop="$solver" -v limit="$limit_pct" 'BEGIN { exit !(drop / 0.7 * 100 > limit) }' \
      || grep -qx "FAIL $net" "$log"; then
    failures=$((failures + 1))
  fi
done

echo
if [ "$failures" -gt 0 ]; then
  echo "FAIL own IR drop: $failures failures"
  exit 1
fi
if [ "$scale" != 1 ] || [ "$defect" -eq 1 ]; then
  echo "FAIL own IR drop: a probe run (slice power scaled by $scale, defect $defect) is no pass"
  exit 1
fi
echo "PASS own IR drop"
