# A load given after the source set has timed the design through
# at_mean_arrival. OpenSTA would drop the wire capacitance of sym_valid's net
# from its delay, so the flat load must stop here.
set_load 0.030 [get_ports sym_valid]
