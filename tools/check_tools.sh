#!/bin/bash
# The team's tools and the open tools that the landing checks call
for command in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout; do
    command -v $command >/dev/null || { echo "missing tool: $command"; exit 1; }
done
