# Signal and clock layers: Metal1 to Metal5, TopMetal1 and TopMetal2 stay for power
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Global routing capacity
# Capacity is held back most on Metal2 and Metal3, where the cells' pins crowd
# the tracks, and least on Metal4 and Metal5, which carry the long wires. The
# holdback keeps detailed routing short. At 0.65 on Metal2 the strip's vertical
# wires beside the bank channels (the dump logic and the bank readback) stood a
# track over in a few gcells where detailed routing could still fill 97%, so
# Metal2 is held back by half. With the spare groups in, two gcells on the
# spine beside the hub stood one horizontal track over at 0.5 on Metal3, so
# Metal3 kept 0.45 back, about one track more a gcell. At 6.25 ns the
# mouth registers of the dump and the tracking stage add about 400 flops in
# the fixed outline, and five gcells on the spine beside the trunk's hub,
# between bands 1 and 2, stood a horizontal track over, where the trunk's
# branches leave the hub on Metal5 at double width and spacing. So Metal5
# keeps 0.05 back; with it at 0.1 two gcells were still over. The planned
# reset trees add about 33 mm of branch wire, and a gcell in the array beside
# band 2 then stood a horizontal track over, so Metal3 keeps 0.35 back. The
# strip beside the bank pairs 1 and 2 carries the peak search's bank
# words north and south past the reset and control wires, and two gcells there
# stood one vertical track over at 0.15 on Metal4, so Metal4 keeps 0.1 back.
# Placement reads the same figures, so that its room for wires answers to the
# router's.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
