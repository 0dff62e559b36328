#!/bin/sh
# Four-state simulation: tools/simulate.sh TOP FILES.f
# The kit's cell models run without their specify blocks, so a netlist runs in zero delay.
exec poppy sim -f "$2" --top "$1" -nospecify --threads 4 --build-threads 4
