# Top constraints with the chain inputs that the top drives held to 90 ps
source constraints/abelia_sc.sdc
set_output_delay {*}$outside -min -90 $driven_chain_inputs
