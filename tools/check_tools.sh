#!/usr/bin/env bash
# Fails when a tool of the flow is missing from PATH.
set -euo pipefail
missing=()
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "check_tools: missing: ${missing[*]}" >&2
  exit 1
fi
