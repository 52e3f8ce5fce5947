# ds_fec synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep replicated registers apart. A register whose output wire carries a keep
# attribute is a deliberate copy near its loads, and opt_merge would otherwise
# fold every copy of one broadcast into a single flop.
yosys proc
setattr -set keep 1 a:keep %ci1 t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$sdffce %u %u %u %u %i

# Map register arrays to flops word by word
# Done ahead of synth, whose memory_share and opt_mem_widen join words written
# at constant addresses into wider ones. Joined words take the names of other
# RTL registers (u_bch.u_chien.entry[1] held entries 4 to 7), and the sign-off
# rtl check pairs flops by name.
memory_collect
memory_map

# Elaborate and flatten
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)

# Drop what has no gates
chformal -remove
delete t:\$print
opt -purge

# Name registers after their outputs
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# Map adders when a map is given
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Leave the MAC port slice ungated, because an enable driven by a port must not
# be captured at a clock gate whose clock arrives early. Its enables are removed
# here, since clockgate gates nothing at all under a partial selection.
dffunmap -ce-only c:mac_* c:u_bch.u_mac_out.u_slice.* %u

# Gate every enabled register group
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 2

# Map flops, then logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
