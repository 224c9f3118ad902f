# Loads a stage's database, plants one fault of flow_faults.tcl and runs the
# flow check named by LAMONI_CHECK on it, for make check-flow-fails.
read_db $::env(LAMONI_ODB)
source tests/cases/flow_faults.tcl
source $::env(LAMONI_CHECK)
