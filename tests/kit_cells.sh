#!/bin/sh
# Run-time copies of the kit's clock-gate cell and latch primitive for Verilator, written into DIR
# Usage: tests/kit_cells.sh DIR
set -eu
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$1"

# The clock-gate cell takes its inputs through the delayed_* nets of its specify block, which
# Verilator ignores. The copy connects the pins directly and drops the specify block.
awk '/^`timescale/ {scale = $0}
     /^module sg13g2_slgcp_1 / {print scale; print "`celldefine"; keep = 1}
     keep {print}
     keep && /^endmodule/ {print "`endcelldefine"; exit}' "$cells/sg13g2_stdcell.v" |
  sed 's/delayed_\(GATE\|SCE\|CLK\)/\1/g; /^\s*specify/,/^\s*endspecify/d' > "$1/sg13g2_slgcp_1.v"
awk '/ifdef _udp_def_ihp_latch_$/, /^`endif/' "$cells/sg13g2_udp.v" > "$1/sg13g2_udp_latch.v"
