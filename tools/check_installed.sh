#!/usr/bin/env bash
# The installed tools that the build and the checks call
missing=0
for tool in signoff gatesyn laypnr eqcheck poppy openroad verilator yosys klayout ngspice; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [[ ! -d "${FLOW_HOME:-/opt/orfs/flow}" || ! -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" ]]; then
  echo "missing the flow scripts or the IHP SG13G2 kit"
  missing=1
fi
exit $missing
