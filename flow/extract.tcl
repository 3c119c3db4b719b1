# Parasitics of the routed design for the stage after it, extracted in a session of their own, since extraction
# drops the router's patches from the database it works on
source [file dirname [info script]]/setup.tcl

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
