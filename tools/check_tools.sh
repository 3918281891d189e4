#!/bin/bash
# Tool presence check

# Fail when a tool that the build or the checks run is missing
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout python3 make; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "tools: $tool found at $(command -v "$tool")"
    else
        echo "tools: $tool missing"
        status=1
    fi
done
exit $status
