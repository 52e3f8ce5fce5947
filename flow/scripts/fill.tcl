# Filler cells

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Fill every free site with plain fillers. Decaps are left out, because their
# M1 shapes can break spacing to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
report_design_area

write_db $build/6_1_fill.odb
