# Top constraints with the chain inputs that the top drives held to 60 ps
source constraints/abelia_sc.sdc
set_output_delay {*}$outside -min -60 $driven_chain_inputs
