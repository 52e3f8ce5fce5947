# Filler cells

source $::env(PROJECT_DIR)/flow/scripts/setup.tcl

# Fill every free site with plain fillers of each threshold, because a gap
# takes fillers of its neighbours' implant (DPL-0050 without them). Decaps are
# left out, because their M1 shapes can break spacing to routed wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
report_design_area

write_db $build/6_1_fill.odb
