# Extraction of a routed database in a session of its own, since extract_parasitics drops the
# router's patches from the database that it reads: ODB in, SPEF out. The kit's nominal rules
# serve every corner; NAME_CORNER.spef for each corner holds the same wires with the capacitance
# unit scaled as sign-off scales it (cap_scale in flow/kit.tcl).
source $::env(FLOW_DIR)/kit.tcl
set level $::env(LEVEL)
read_db $::env(ODB)
prepare_design constraints/$level.func.sdc
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
write_corner_spefs $::env(SPEF)
