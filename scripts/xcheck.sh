#!/usr/bin/env bash
# Four-state reset check
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/xcheck.sh rtl | netlist NETLIST | selftest NETLIST"
work=build/checks/xcheck
[ -n "${PDK_ROOT:-}" ] || { echo "xcheck: PDK_ROOT is not set"; echo "xcheck: FAIL"; exit 1; }
cells=${CELL_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog}
memories=${MEMORY_MODELS:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}
limit=${XCHECK_TIMEOUT:-300}

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

# The simulator command comes from the tool settings, so that this script names no tool.
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set (the four-state simulator command of the tool settings)"
command -v "${SIMULATE%% *}" >/dev/null || fail "simulator command not found: ${SIMULATE%% *}"

# write the file list of a run: kit models, the design, the bench
file_list() {
  local list=$1
  shift
  mkdir -p "$(dirname "$list")"
  {
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$memories/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    printf '%s\n' "$@"
    echo tb/blr_xcheck_tb.sv
  } > "$list"
  local file
  while read -r file; do
    [ -s "$file" ] || fail "missing input $file"
  done < "$list"
}

# The RTL is the one that DESIGN_JSON lists, design.json unless it names another (a patched copy).
design_json=${DESIGN_JSON:-design.json}

rtl_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json" \
    || fail "cannot read the RTL file list from $design_json"
}

check_netlist() {
  [ -s "$1" ] || fail "missing netlist $1"
  grep -q '^ *module blr *(' "$1" || fail "$1 holds no module blr"
}

# Run one bench. Returns 0 on a pass, 1 on a fail, 2 when the run itself broke.
run_bench() {
  local name=$1
  local list=$2
  local log=$work/$name.log
  local start=$SECONDS
  local status=0
  echo "xcheck: $name: $SIMULATE -f $list -top blr_xcheck_tb +define+FUNCTIONAL"
  timeout "$limit" $SIMULATE -f "$list" -top blr_xcheck_tb +define+FUNCTIONAL +seed=1 > "$log" 2>&1 || status=$?
  grep -E '^cycle [0-9]+: (both|checks|frame)' "$log" | sed "s/^/xcheck: $name: /"
  echo "xcheck: $name: exit $status after $((SECONDS - start)) s, log in $log"
  if [ $status -eq 124 ]; then
    echo "xcheck: $name: timed out after $limit s"
    return 2
  fi
  if [ $status -eq 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -qE '^XCHECK (FAIL|ERROR)' "$log"; then
    grep '^XCHECK PASS' "$log" | sed "s/^/xcheck: $name: /"
    return 0
  fi
  if grep -q '^XCHECK FAIL' "$log"; then
    grep '^XCHECK ERROR' "$log" | head -5 | sed "s/^/xcheck: $name: /"
    grep '^XCHECK FAIL' "$log" | sed "s/^/xcheck: $name: /"
    return 1
  fi
  tail -20 "$log" | sed "s/^/xcheck: $name: /"
  echo "xcheck: $name: the run ended without a verdict"
  return 2
}

# Expect a failure that names the given output, so that a crash or another fault can't stand in.
expect_failure() {
  local name=$1
  local message=$2
  local status=0
  run_bench "$name" "$work/$name.f" || status=$?
  if [ $status -eq 1 ] && grep -q "$message" "$work/$name.log"; then
    echo "xcheck: $name: failed as it must ($message)"
    return 0
  fi
  echo "xcheck: $name: expected a failure with '$message', got status $status"
  return 1
}

mkdir -p "$work"
case "${1:-}" in
  rtl)
    mapfile -t sources < <(rtl_files)
    [ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
    file_list "$work/rtl.f" "${sources[@]}"
    run_bench rtl "$work/rtl.f"
    status=$?
    ;;
  netlist)
    [ $# -eq 2 ] || fail "$usage"
    check_netlist "$2"
    name=$(basename "$2" .v)
    file_list "$work/$name.f" "$2"
    run_bench "$name" "$work/$name.f"
    status=$?
    ;;
  selftest)
    [ $# -eq 2 ] || fail "$usage"
    check_netlist "$2"

    # build the RTL with the valid pipeline of the line timer left without reset
    rm -rf "$work/bad_rtl"
    mkdir -p "$work/bad_rtl"
    cp -r rtl "$work/bad_rtl/"
    patch -s -p1 -d "$work/bad_rtl" < tests/cases/xcheck_bad/valid_stage_no_reset.patch \
      || fail "the bad RTL patch no longer applies"
    mapfile -t sources < <(rtl_files | sed "s#^rtl/#$work/bad_rtl/rtl/#")
    file_list "$work/bad_rtl.f" "${sources[@]}"

    # build the netlist with the request level of the register port left without reset
    tclsh tests/cases/xcheck_bad/tie_reset.tcl "$2" "$work/bad_netlist.v" u_reg_front.req_level \
      || fail "cannot build the bad netlist"
    file_list "$work/bad_netlist.f" "$work/bad_netlist.v"

    status=0
    expect_failure bad_rtl "m_axis_tvalid is unknown" || status=1
    expect_failure bad_netlist "reg_ack is unknown" || status=1
    ;;
  *)
    fail "$usage"
    ;;
esac

if [ $status -eq 0 ]; then
  echo "xcheck: PASS"
  exit 0
fi
echo "xcheck: FAIL"
exit 1
