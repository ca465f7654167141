#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 ODB SPEF" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")/.." && pwd)
odb=$1
spef=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libs="$platform/sg13g2_stdcell_slow_1p08V_125C.lib $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $here/signoff/lib/sg13g2_iopadanalog.lib \
  $srams/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib $srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
failures=0

# Each case must end in a FAIL line and a non-zero status.
expect_fail() {
  local name=$1
  shift
  local output
  output=$(env "$@" CORNER_LIBS="$libs" openroad -exit -no_splash -threads 1 "$here/scripts/scan_enable.tcl" 2>&1)
  local status=$?
  local verdict
  verdict=$(echo "$output" | grep "^SCAN ENABLE" | tail -1)
  if [ $status -ne 0 ] && [[ $verdict == "SCAN ENABLE FAIL"* ]]; then
    echo "caught ($name): $verdict"
  else
    echo "MISSED ($name): status $status, ${verdict:-no verdict}"
    failures=$((failures + 1))
  fi
}

# BAD INPUTS
expect_fail "tester wait shorter than the network" ODB="$odb" SPEF="$spef" SDC="$here/constraints/scan_enable.sdc" CLOCK_LOW=0.5
expect_fail "scan_en held by the mode" ODB="$odb" SPEF="$spef" SDC="$here/constraints/shift.sdc" CLOCK_LOW=10
expect_fail "missing parasitics" ODB="$odb" SPEF="$odb.missing.spef" SDC="$here/constraints/scan_enable.sdc" CLOCK_LOW=10
expect_fail "tester wait not set" ODB="$odb" SPEF="$spef" SDC="$here/constraints/scan_enable.sdc" CLOCK_LOW=

if [ $failures -ne 0 ]; then
  echo "BAD INPUTS FAIL: $failures cases not caught"
  exit 1
fi
echo "BAD INPUTS PASS"
