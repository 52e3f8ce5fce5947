# ds_fec sign-off configuration

include = "signoff/ds_fec.limits.toml"
design = "design.json"

# Layout folder; -D layout=build/scratch judges another build
[vars]
layout = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/ds_fec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ds_fec_shift.sdc"]

# Memories, simulated by their plain-write models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by its own domain's reset synchronizer"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["cross_request"]
reason = "request of the register handshake, cfg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["cross_acknowledge"]
reason = "acknowledge of the register handshake, core_clk to cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.g_copy[4].reset_copy"]
reason = "core domain reset status for the STATUS register, core_clk to cfg_clk; the fifth copy of the core reset synchronizer serves the register block alone"

[[crossing]]
scheme = "qualified"
from = ["cross_write", "cross_select", "profile_address", "profile_data"]
reason = "held stable by the register block while its request is high; taken by the bridge after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["cross_result"]
reason = "counter value held by the bridge while its acknowledge is high; taken by the register block after the synchronized acknowledge"

# The register port takes byte addresses of 32-bit registers, so the two low
# address bits select nothing
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address of 32-bit registers: the two low bits select no register"

# Scan
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and clock-gate test enables are inserted after synthesis"
