# The second read of the SPEFs after the constraints, top first and then
# every copy, as the flat load made it up to release 1.1. With a set that
# times nothing, such as one written by write_sdc, each copy's wire
# capacitance then counts twice.
if {$::top_spef ne ""} {
  read_spef $::top_spef
}
foreach instance $::instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
