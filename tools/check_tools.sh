#!/usr/bin/env bash
# Tools that the flow, the benches and the checks call; exits 1 on the first missing one
set -u

for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all present"
