include = "signoff/txsch.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "6_final"                      # -D stage=3_place reads an earlier database while working

[files]
synth = "build/flow/results/asap7/txsch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/txsch/base/$stage.odb"
gds = "build/flow/results/asap7/txsch/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["flow/constraints/txsch.sdc", "flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[29]", "reg_wdata[30]"]
reason = "no register of the register map has a field at bits 30 and 29, so writes ignore them"

[[crossing]]
scheme = "synchroniser"
from = ["reg_port.cdc_req"]
reason = "register request into the clk domain, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["regs.cdc_ack", "regs.cdc_busy"]
reason = "acknowledge and busy flag back into the reg_clk domain"

[[crossing]]
scheme = "qualified"
from = ["reg_port.cdc_we", "reg_port.cdc_addr", "reg_port.cdc_wdata"]
reason = "request fields held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["regs.cdc_rdata"]
reason = "read data held stable while the synchronized acknowledge is up"

[power]
mode = "func"
