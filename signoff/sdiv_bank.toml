include = "signoff/sdiv_bank.limits.toml"
design = "designs/sdiv_bank.json"
patience = 3

[files]
synth = "build/sdiv_bank/1_synth.v"
odb = "build/sdiv_bank/6_final.odb"
gds = "build/sdiv_bank/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sdiv_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sdiv_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"
