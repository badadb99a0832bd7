# Tile constraints with the chain outputs held to 70 ps, more than the layout gives them
source constraints/road_tile.sdc
set_output_delay {*}$outside -min -70 $chain_outputs
