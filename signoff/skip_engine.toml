# Sign-off configuration of the early-skip decision engine
include = "signoff/skip_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_2048x39"

# The Interface of the early-skip decision engine, Descriptor stream: bits that no field
# names are ignored, and no beat type names desc_data[123:112].
[[allow]]
what = "unread_input"
names = ["desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]"]
reason = "no descriptor beat type has a field in desc_data[123:112]; the Interface says such bits are ignored"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

[power]
workload = "test=workload"

# Hand-off views, written by make views and copied to views/ by make views-commit
[[rebuilt]]
committed = "views/skip_engine.lef"
built = "build/flow/views/skip_engine.lef"

[[rebuilt]]
committed = "views/skip_engine_*.lib"
built = "build/flow/views/skip_engine_*.lib"
