# changed nets route on the signal layers, below the supply straps of M8 and M9
set share_off_route_layers M1-M7
