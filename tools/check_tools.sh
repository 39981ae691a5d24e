#!/usr/bin/env bash
# Tools that the build and the checks call; each must be on PATH
missing=0
for tool in make verilator yosys openroad klayout signoff gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"
