#!/usr/bin/env bash
# Release declaration

set -u -o pipefail

if [ $# -ne 1 ]; then
  echo "usage: scripts/declare_release.sh VERSION (run from a clean clone of the commit that holds the record)"
  exit 2
fi
version=$1
out=build/declaration/$version
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

# note the commit and the tree
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "declare_release: the work tree of $commit has changes, so the release would not be that commit"
  exit 1
fi
{
  echo "release $version"
  echo "commit $commit"
  echo "started $(date -u +%FT%TZ)"
  echo "HOME ${HOME:-unset}"
} | tee -a "$summary"

# run each goal with its own log and time
failed=0
step=0
run_goal() {
  local name=$1
  shift
  step=$((step + 1))
  local log
  log=$out/$(printf '%02d' $step)_$name.log
  echo "declare_release: step $step, $name: $*"
  local start end status
  start=$(date +%s)
  "$@" > "$log" 2>&1
  status=$?
  end=$(date +%s)
  printf '%2d  %-22s %7d s  exit %d  %s\n' $step "$name" $((end - start)) $status "$log" | tee -a "$summary"
  tail -3 "$log"
  [ $status -eq 0 ] || failed=1
}

# whole sign-off of both levels, record included, and the project's own scripts
run_goal signoff make signoff

# release bars of each level on the same build files
run_goal release_blr signoff run signoff/blr.toml --release --out build/signoff/release_blr
run_goal release_blr_125 signoff run signoff/blr_125.toml --release --out build/signoff/release_blr_125

# hand-off views and the hashes of this build
run_goal handoff make handoff
run_goal build_hashes make build-hashes

echo "finished $(date -u +%FT%TZ)" | tee -a "$summary"
if [ $failed -ne 0 ]; then
  echo "declare_release: FAIL, release $version is not declared (see $summary)"
  exit 1
fi
echo "declare_release: PASS, release $version declared from $commit"
