#!/bin/bash
# Tools that the landing checks need

for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done
echo "tools: all found"
