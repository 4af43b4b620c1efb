include = "signoff/sdiv_engine.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sdiv_engine/1_synth.v"
odb = "build/sdiv_engine/6_final.odb"
gds = "build/sdiv_engine/6_final.gds"

[[macro]]
name = "sdiv_bank"
lef = "build/sdiv_bank/views/sdiv_bank.lef"
gds = "build/sdiv_bank/6_final.gds"
lib = { slow = "build/sdiv_bank/views/sdiv_bank_SS.lib", typical = "build/sdiv_bank/views/sdiv_bank_TT.lib", fast = "build/sdiv_bank/views/sdiv_bank_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdiv_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdiv_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
