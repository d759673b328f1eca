#!/usr/bin/env bash
# Installs the Debian and Python packages the build uses and checks that the machine's tools are present.
set -euo pipefail

missing=()
for tool in python3 make verilator openroad yosys yosys-abc sby yices-smt2 patch klayout magic netgen ngspice signoff; do
  command -v "$tool" >/dev/null || missing+=("$tool")
done
if ! python3 -c "import numpy" 2>/dev/null; then
  python3 -m pip install --quiet numpy
fi
# The GDS merge uses the klayout module.
if ! python3 -c "import klayout.db" 2>/dev/null; then
  python3 -m pip install --quiet klayout
fi
# Pictures of the layout are scaled with ImageMagick.
if ! command -v magick >/dev/null; then
  apt-get update -qq && apt-get install -y -qq imagemagick >/dev/null
fi
if [ ${#missing[@]} -gt 0 ]; then
  echo "install_deps: missing tools: ${missing[*]}" >&2
  exit 1
fi
if [ -f tools/check_tools.sh ]; then
  bash tools/check_tools.sh
fi
echo "install_deps: ok"
