# Parasitics for a rerouting ECO, extracted in a session of their own from the
# routed database ECO_SOURCE and written to ECO_SPEF, with the nets renamed as
# eco_rename_nets renames them in the ECO's own session (see eco_route.tcl).
source flow/common/session.tcl
source flow/common/eco_route.tcl
read_db $::env(ECO_SOURCE)
eco_rename_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
