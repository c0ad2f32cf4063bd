source constraints/func.sdc

# A reason for an exception on a port that the design does not have.
set_false_path -from [get_ports no_such_port]
