#!/bin/sh
# The synthesis, layout, simulation and equivalence tools come with the machine image, not from a registry.
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
