# Partition instances lose the parameters of their black box, which the
# netlist readers downstream can't take on a cell
setparam -unset LANES -unset lane t:ceq_carrier
