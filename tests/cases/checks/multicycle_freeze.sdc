# Bad input for the broadcast check: a multicycle path on the decoder's freeze control
set_multicycle_path 2 -setup -from [get_cells {u_core.freeze_control*}]
set_multicycle_path 1 -hold -from [get_cells {u_core.freeze_control*}]
