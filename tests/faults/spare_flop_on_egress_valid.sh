#!/bin/sh
# Netlist fault for the four-state run: the first spare flop of the top gates egr0_valid
set -eu
netlist=$1

# QN net of spare_00_flop0
spare=$(sed -n '/ spare_00_flop0 (/,/;/s/.*\.QN(\([^)]*\)).*/\1/p' "$netlist")
test -n "$spare"

# Input net of the output buffer that drives egr0_valid
valid=$(sed -n '/\.A([^)]*),$/{N;s/.*\.A(\([^)]*\)),\n *\.Y(egr0_valid));/\1/p;}' "$netlist")
test -n "$valid"

# An AND of the two takes the buffer's input
sed -i -e "0,/^ wire /s//\ wire spare_fault;\n wire /" \
    -e "/\.A($valid),\$/{N;s/\.A($valid)\(,\n *\.Y(egr0_valid));\)/.A(spare_fault)\1/;}" \
    -e "\$s/^endmodule/ AND2x2_ASAP7_75t_R spare_fault_and (.A($valid),\n    .B($spare),\n    .Y(spare_fault));\nendmodule/" \
    "$netlist"
echo "egr0_valid is now $valid AND $spare (spare_00_flop0 QN)"
