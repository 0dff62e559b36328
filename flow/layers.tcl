# Signal and clock layers: Metal1 to Metal5, TopMetal1 and TopMetal2 stay for power
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
