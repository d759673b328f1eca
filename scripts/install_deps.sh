#!/usr/bin/env bash
# Installs the Debian and Python packages the build uses and checks that the machine's tools are present.
set -euo pipefail

missing=()
for tool in python3 make verilator openroad yosys klayout signoff; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if ! python3 -c "import numpy" 2>/dev/null; then
  python3 -m pip install --quiet numpy
fi
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_deps: missing tools: ${missing[*]}" >&2
  exit 1
fi
if [ -f tools/check_tools.sh ]; then
  bash tools/check_tools.sh
fi
echo "install_deps: ok"
