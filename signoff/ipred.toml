# ==============================================================================
# ipred.toml
# Sign-off configuration of the ipred block
# ==============================================================================

include = ["signoff/ipred.limits.toml", "signoff/ipred.power.toml"]
design  = "design.json"

[files]
synth = "build/ipred/synth.v"
def   = "build/ipred/final.def"
gds   = "build/ipred/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Drivers and loads that an integration of the block assumes, at every port
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

# The scan ports reach the tester pins beside the coefficient port
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# In shift mode the tester drives and samples every port at 40% of 5 ns
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["coef_data[128]", "coef_data[129]", "coef_data[130]", "coef_data[131]", "coef_data[132]",
          "coef_data[133]", "coef_data[134]", "coef_data[135]", "coef_data[136]", "coef_data[137]",
          "coef_data[138]", "coef_data[139]", "coef_data[140]", "coef_data[141]", "coef_data[142]",
          "coef_data[143]", "coef_data[144]", "coef_data[145]", "coef_data[146]", "coef_data[147]",
          "coef_data[148]", "coef_data[149]", "coef_data[150]", "coef_data[151]", "coef_data[152]",
          "coef_data[153]", "coef_data[154]", "coef_data[155]", "coef_data[156]"]
reason = "no beat kind uses bits 128 to 156 of a coefficient beat, which the interface ignores"

[[allow]]
what   = "unread_input"
names  = ["pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]",
          "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]",
          "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]",
          "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "the writable fields, ENABLE and the six error flags, lie in bits 5 to 0 of the APB write data"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_seq.u_apb.ctrl_enable", "u_seq.u_apb.req", "u_seq.u_regs.ack"]
reason = "ENABLE and the register handshake's request and acknowledge, each through a two-flop synchronizer (specification, section 8)"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_prst_sync.stage1_q"]
modes  = ["func"]
reason = "presetn is asserted and released through its own two-flop synchronizer in the APB domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1_q", "u_core_rst_apb_sync.stage1_q"]
modes  = ["func"]
reason = "rst_n is synchronized in the core domain, and again in the APB domain, which must see the core's reset"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.u_apb.op_reg", "u_seq.u_apb.op_write", "u_seq.u_apb.op_clear"]
to     = ["u_seq.u_regs.resp", "u_seq.u_regs.errors"]
reason = "operation fields held by the APB side from request to acknowledge, taken in the core domain only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_seq.u_regs.resp"]
to     = ["u_seq.u_apb.prdata"]
reason = "answer held by the core side until the request falls, taken in the APB domain only once the synchronized acknowledge is seen"

