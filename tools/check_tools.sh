#!/usr/bin/env bash
# Presence of the tools the build needs
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
    if command -v "$tool" >/dev/null; then
        echo "found $tool: $("$tool" --version 2>/dev/null | head -n 1)"
    else
        echo "missing $tool"
        missing=1
    fi
done
exit $missing
