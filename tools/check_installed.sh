#!/usr/bin/env bash
# Fail when a tool that the build calls is not installed.
set -uo pipefail
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "tools: missing $tool"
    missing=1
  fi
done
exit $missing
