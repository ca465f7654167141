#!/usr/bin/env bash
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 FLOORPLAN_ODB PLACED_ODB [CONFIG_MK]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
floorplan=$(realpath "$1")
placed=$(realpath "$2")
config=$(realpath "${3:-$root/flow/config.mk}")
check=$root/scripts/check_floorplan.py
work=$(mktemp -d "${TMPDIR:-/tmp}/check_floorplan.XXXXXX")
trap '[ -n "${KEEP_WORK:-}" ] || rm -rf "$work"' EXIT

openroad_python() {
  openroad -exit -no_splash -threads 1 -python "$@" 2>&1 | grep -v '^\[\(INFO\|WARNING\) ORD-00\(30\|39\)\]'
  return "${PIPESTATUS[0]}"
}

# DATABASE EDITS
cat > "$work/edit.py" <<'EOF'
import os
import sys

import odb

sys.path.insert(0, os.environ["CHECK_DIR"])
from check_floorplan import SCAN_INPUTS, SYNC_FIRST_STAGE, ClockTracer, Design, find_keepout, is_flop

source, target, case = sys.argv[1:4]
design = Design(source)
block = design.block


def pad_of(port):
    net = block.findBTerm(port).getNet()
    return next(iterm.getInst() for iterm in net.getITerms()
                if iterm.getMTerm().getName() == "pad" and iterm.getInst().getMaster().isPad())


if case == "rotated_macro":
    macro = block.findInst("u_core.u_error_terms.u_bank0.u_macro")
    location = macro.getLocation()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R90")
    macro.setLocation(location[0], location[1])

elif case == "cell_in_keepout":
    keepout = find_keepout(design)
    cell = next(inst for inst in block.getInsts()
                if inst.getMaster().isCore() and not is_flop(inst.getMaster()))
    cell.setPlacementStatus("PLACED")
    cell.setLocation((keepout[0] + keepout[2]) // 2, (keepout[1] + keepout[3]) // 2)
    print(f"moved {cell.getName()}")

elif case == "pad_wrong_side":
    # irq (east) and test_mode (north) trade places.
    first = pad_of("irq")
    second = pad_of("test_mode")
    first_place = (first.getLocation(), first.getOrient())
    second_place = (second.getLocation(), second.getOrient())
    for pad, (location, orient) in ((first, second_place), (second, first_place)):
        pad.setPlacementStatus("PLACED")
        pad.setOrient(orient)
        pad.setLocation(location[0], location[1])

elif case == "keepout_metal3_open":
    metal3 = design.tech.findLayer("Metal3")
    for obstruction in list(block.getObstructions()):
        if obstruction.getBBox().getTechLayer() == metal3:
            odb.dbObstruction_destroy(obstruction)

elif case == "upsized":
    # Every cell that has a larger drive strength with the same pins takes
    # the largest, flops included.
    masters = {master.getName(): master for lib in design.db.getLibs() for master in lib.getMasters()}

    def pins(master):
        return sorted(mterm.getName() for mterm in master.getMTerms())

    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        base = name.rsplit("_", 1)[0]
        if not master.isCore() or name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            continue
        choices = [other for other_name, other in masters.items()
                   if other_name.rsplit("_", 1)[0] == base and pins(other) == pins(master)]
        largest = max(choices, key=lambda other: other.getWidth())
        if largest.getWidth() > master.getWidth():
            inst.swapMaster(largest)

elif case == "balanced":
    # Scan insertion moves flops between group clocks until the groups are
    # even. Here ungated flops are moved one at a time from the largest group
    # mux net to the smallest, and a chain file is written for the result.
    nets = [block.findInst(f"u_clock_reset.u_group_mux{group}.u_cell").findITerm("X").getNet()
            for group in range(3)]
    tracer = ClockTracer()
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    groups = {inst.getName(): tracer.trace(inst.findITerm("CLK")) for inst in flops}
    sizes = [sum(1 for group, _ in groups.values() if group == index) for index in range(3)]
    direct = [[iterm for iterm in net.getITerms()
               if iterm.getMTerm().getName() == "CLK" and is_flop(iterm.getInst().getMaster())]
              for net in nets]
    while max(sizes) - min(sizes) > 1:
        large = sizes.index(max(sizes))
        small = sizes.index(min(sizes))
        iterm = direct[large].pop()
        iterm.disconnect()
        iterm.connect(nets[small])
        groups[iterm.getInst().getName()] = (small, 0)
        sizes[large] -= 1
        sizes[small] += 1

    with open(sys.argv[4], "w") as chains:
        for group in range(3):
            members = sorted((inst.getName() for inst in flops if groups[inst.getName()][0] == group),
                             key=lambda name: (groups[name][1] % 2 == 0, name))
            half = (len(members) + 1) // 2
            for index, part in enumerate((members[:half], members[half:])):
                last = len(part) - 1
                if SYNC_FIRST_STAGE.search(part[last]):
                    swap = next(position for position in range(last - 1, -1, -1)
                                if not SYNC_FIRST_STAGE.search(part[position]) and groups[part[position]][1] % 2 == 0)
                    part[last], part[swap] = part[swap], part[last]
                chain = 2 * group + index
                chains.write(f"chain {SCAN_INPUTS[chain]} scan_out[{chain}]\n")
                chains.write("\n".join(part) + "\n\n")

else:
    sys.exit(f"unknown case {case}")

odb.write_db(design.db, target)
EOF

# CHAIN FILE EDITS
unequal_chains() {
  # The last two flops of chain 0 move to the end of chain 1.
  awk '
    /^chain / { block++ }
    { line[NR] = $0; owner[NR] = block }
    END {
      for (n = NR; n > 0 && moved < 2; n--) {
        if (owner[n] == 1 && line[n] != "" && line[n] !~ /^chain /) { take[n] = 1; moved++ }
      }
      for (n = 1; n <= NR; n++) {
        if (take[n]) continue
        if (owner[n] == 2 && line[n] == "" && !done) {
          for (m = 1; m <= NR; m++) if (take[m]) print line[m]
          done = 1
        }
        print line[n]
      }
    }' "$1" > "$2"
}

# RUNS
run_check() {
  local log=$1
  shift
  openroad_python "$check" "$@" > "$log"
}

export CHECK_DIR=$root/scripts
export PYTHONDONTWRITEBYTECODE=1
failures=0

report() {
  local status=$1 name=$2 detail=$3
  printf '%-4s %-22s %s\n' "$status" "$name" "$detail"
  [ "$status" = PASS ] || failures=$((failures + 1))
}

# A bad copy must fail the whole check with a FAIL line that names its
# fault, and that line must be absent from the run on the good input. Other
# misses of the good input do not mask a case this way.
expect_fail() {
  local name=$1 reference=$2 log=$3 status=$4 pattern=$5
  local line
  line=$(grep -m1 -E "^FAIL $pattern" "$log")
  if [ "$status" -eq 0 ] || ! tail -n1 "$log" | grep -qx 'CHECK FAIL'; then
    report FAIL "$name" "the check did not fail (exit $status)"
  elif [ -z "$line" ]; then
    report FAIL "$name" "no FAIL line matching '$pattern'"
  elif [ -n "$reference" ] && grep -qE "^FAIL $pattern" "$reference"; then
    report FAIL "$name" "the good input fails the same way"
  else
    report PASS "$name" "${line:0:150}"
  fi
}

# GOOD INPUTS
run_check "$work/good.log" "$floorplan" "$placed" "$config"
good_status=$?
echo "good input: $(tail -n1 "$work/good.log") (exit $good_status)"
grep '^FAIL' "$work/good.log" | sed 's/^/  /'

if grep -qx 'SKIP chains: not stitched yet' "$work/good.log" && ! grep -q '^PASS chain' "$work/good.log"; then
  report PASS "chains omitted" "listed as not run without --chains"
else
  report FAIL "chains omitted" "no 'chains: not stitched yet' line"
fi

openroad_python "$work/edit.py" "$placed" "$work/balanced.odb" balanced "$work/chains.txt" > "$work/balanced.log" || {
  cat "$work/balanced.log"
  report FAIL "balanced chains" "could not build the balanced copy"
}
run_check "$work/chains.log" "$floorplan" "$work/balanced.odb" "$config" --chains "$work/chains.txt"
chain_failures=$(grep -cE '^FAIL (chain|shift|negative)' "$work/chains.log")
if [ "$chain_failures" -eq 0 ] && grep -q '^PASS chain lengths' "$work/chains.log"; then
  report PASS "good chains" "$(grep -c '^PASS \(chain\|shift\|negative\)' "$work/chains.log") chain checks pass"
else
  report FAIL "good chains" "$chain_failures chain checks fail"
  grep -E '^FAIL (chain|shift|negative)' "$work/chains.log" | sed 's/^/  /'
fi

# BAD INPUTS
for case in rotated_macro cell_in_keepout pad_wrong_side keepout_metal3_open; do
  openroad_python "$work/edit.py" "$placed" "$work/$case.odb" "$case" > "$work/$case.edit.log" \
    || cat "$work/$case.edit.log"
done
moved_cell=$(sed -n 's/^moved //p' "$work/cell_in_keepout.edit.log")

openroad_python "$work/edit.py" "$floorplan" "$work/upsized.odb" upsized > "$work/upsized.edit.log" \
  || cat "$work/upsized.edit.log"
run_check "$work/upsized.log" "$work/upsized.odb" "$placed" "$config"
expect_fail "upsized cells" "$work/good.log" "$work/upsized.log" $? "utilization:.*flops [0-9]+ sg13g2_sdfrbpq_2"

run_check "$work/rotated_macro.log" "$floorplan" "$work/rotated_macro.odb" "$config"
expect_fail "rotated macro" "$work/good.log" "$work/rotated_macro.log" $? "macro orientation:.*R90"

run_check "$work/cell_in_keepout.log" "$floorplan" "$work/cell_in_keepout.odb" "$config"
expect_fail "cell in keep-out" "$work/good.log" "$work/cell_in_keepout.log" $? \
  "keep-out cells:.*${moved_cell:-no cell moved}"

run_check "$work/pad_wrong_side.log" "$floorplan" "$work/pad_wrong_side.odb" "$config"
expect_fail "pad on wrong side" "$work/good.log" "$work/pad_wrong_side.log" $? "pin sides:.*irq on N"

run_check "$work/keepout_metal3_open.log" "$floorplan" "$work/keepout_metal3_open.odb" "$config"
expect_fail "keep-out Metal3 open" "$work/good.log" "$work/keepout_metal3_open.log" $? \
  "keep-out routing blockages:.*Metal3"

sed 's/^\(export \)\?MAX_ROUTING_LAYER *=.*/export MAX_ROUTING_LAYER = TopMetal1/' "$config" > "$work/config_top.mk"
run_check "$work/config_top.log" "$floorplan" "$placed" "$work/config_top.mk"
expect_fail "MAX_ROUTING_LAYER" "$work/good.log" "$work/config_top.log" $? "routing layers:.*TopMetal1"

unequal_chains "$work/chains.txt" "$work/chains_unequal.txt"
run_check "$work/chains_unequal.log" "$floorplan" "$work/balanced.odb" "$config" --chains "$work/chains_unequal.txt"
expect_fail "unequal chains" "$work/chains.log" "$work/chains_unequal.log" $? "chain lengths:"

{ cat "$work/chains.txt"; echo "chain scan_out[9]"; } > "$work/chains_garbled.txt"
run_check "$work/chains_garbled.log" "$floorplan" "$work/balanced.odb" "$config" --chains "$work/chains_garbled.txt"
expect_fail "unreadable chain line" "" "$work/chains_garbled.log" $? "chains: could not run.*cannot be read"

run_check "$work/missing.log" "$floorplan" "$work/missing.odb" "$config"
expect_fail "missing database" "" "$work/missing.log" $? "keep-out: could not run.*no readable database"

echo
if [ "$failures" -eq 0 ]; then
  echo "BAD INPUTS PASS"
else
  echo "BAD INPUTS FAIL ($failures)"
  exit 1
fi
