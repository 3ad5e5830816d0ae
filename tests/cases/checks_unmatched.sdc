# Functional constraints with an exception on a port that the design lacks
source constraints/func.sdc

# A port of an older pin list
set_false_path -to [get_ports link_out_valid]
