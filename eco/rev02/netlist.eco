# Register map revision 0x02 on release 1.1's spare cells
#
# connect SPARE PIN SOURCE   an input of a spare cell leaves its tie cell for SOURCE
# drive REGISTER PIN SPARE   a register input leaves its net for the spare's output
# loads NET SPARE            every load of a synthesized net moves to the spare's output
#
# Sources: {net NAME} a net of the synthesized netlist, {port NAME} an input port after its
# buffer, {out SPARE} a spare's output, {was REGISTER PIN} the net that a driven register
# pin had, {clock NAME} and {reset REGISTER} bound by rule when the patch is applied.

# Reserved addresses join the error entry
connect spare_bus_0_nand1 A {net _00597_}
connect spare_bus_0_nand1 B {net _00557_}
connect spare_bus_0_oai A1 {net _00559_}
connect spare_bus_0_oai A2 {net _00559_}
connect spare_bus_0_oai B1 {net _00588_}
connect spare_bus_0_nor1 A {out spare_bus_0_nand1}
connect spare_bus_0_nor1 B {out spare_bus_0_oai}
loads _00597_ spare_bus_0_nor1

# ID version 0x02
connect spare_bus_1_mux S {net _00835_}
connect spare_bus_1_mux A1 {was u_ahb_regs.ahb_hrdata[8] D}
drive u_ahb_regs.ahb_hrdata[8] D spare_bus_1_mux
connect spare_bus_0_xnor A {was u_ahb_regs.ahb_hrdata[9] D}
connect spare_bus_0_xnor B {net _00835_}
drive u_ahb_regs.ahb_hrdata[9] D spare_bus_0_xnor

# IRQ_STATUS[6] BUS_ERROR
connect spare_bus_0_nor2 A {net _00549_}
connect spare_bus_0_nor2 B {net _00550_}
connect spare_bus_1_nand1 A {net _00633_}
connect spare_bus_1_nand1 B {port ahb_hwdata[6]}
connect spare_bus_1_aoi A1 {out spare_bus_1_flop1}
connect spare_bus_1_aoi A2 {out spare_bus_1_nand1}
connect spare_bus_1_aoi B1 {out spare_bus_0_nor2}
connect spare_bus_1_inv1 A {out spare_bus_1_aoi}
connect spare_bus_1_flop1 D {out spare_bus_1_inv1}
connect spare_bus_1_flop1 CLK {clock hclk}
connect spare_bus_1_flop1 RESET_B {reset u_ahb_regs.irq_status[5]}

# IRQ_ENABLE[6]
connect spare_bus_0_mux S {net _00640_}
connect spare_bus_0_mux A0 {out spare_bus_0_flop2}
connect spare_bus_0_mux A1 {port ahb_hwdata[6]}
connect spare_bus_0_flop2 D {out spare_bus_0_mux}
connect spare_bus_0_flop2 CLK {clock hclk}
connect spare_bus_0_flop2 RESET_B {reset u_ahb_regs.irq_enable[5]}

# ahb_irq with bit 6
connect spare_bus_0_aoi A1 {out spare_bus_1_inv1}
connect spare_bus_0_aoi A2 {out spare_bus_0_mux}
connect spare_bus_0_aoi B1 {was u_ahb_regs.ahb_irq D}
connect spare_bus_0_inv1 A {out spare_bus_0_aoi}
drive u_ahb_regs.ahb_irq D spare_bus_0_inv1

# Bit 6 of IRQ_STATUS and IRQ_ENABLE reads
connect spare_bus_1_nand2 A {net _00639_}
connect spare_bus_1_nand2 B {out spare_bus_0_mux}
connect spare_bus_1_oai A1 {net _00638_}
connect spare_bus_1_oai A2 {out spare_bus_1_aoi}
connect spare_bus_1_oai B1 {out spare_bus_1_nand2}
connect spare_bus_0_nand2 A {net _00600_}
connect spare_bus_0_nand2 B {out spare_bus_1_oai}
connect spare_bus_1_xnor A {was u_ahb_regs.ahb_hrdata[6] D}
connect spare_bus_1_xnor B {out spare_bus_0_nand2}
drive u_ahb_regs.ahb_hrdata[6] D spare_bus_1_xnor
