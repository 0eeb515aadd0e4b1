# Bad input for the flow check: the functional constraints plus one that matches no port
source constraints/keyer_func.sdc
set_false_path -hold -from [get_ports vin_missing]
