#!/bin/bash
# Fails unless every tool the flow calls is installed
status=0
for tool in signoff openroad sta yosys verilator klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "required tool $tool is not installed"
    status=1
  fi
done
exit $status
