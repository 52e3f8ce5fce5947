# Parasitics for the ECO, extracted in a session of their own

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# OpenRCX rewrites the wires of the database that it extracts: it drops the
# detailed router's patches and splits wires into its own segments. In run N8
# the ECO extracted and then wrote its database in one session, and the
# routed layout came out with 23,926 M2 minimum-area markers and 61 nets
# without wires, and a later route of that database started over on the
# whole block. This session writes the SPEF alone and no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_2_eco_input.spef
