# Metal1 is opened to signals here, after placement, to add horizontal tracks in the pin channels.
set_routing_layers -signal Metal1-Metal5
