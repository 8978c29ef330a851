# Sign-off of the top level
include = ["signoff/idf_top.limits.toml", "signoff/idf_top_core_$core_views.toml", "signoff/idf_top_power.toml"]
design = "design.json"

# The partition as placed and routed, or as RTL alone for early checks of the top
[vars]
core_views = "built"
# The final database, or the routed one for the extraction that the ECO stage reads
final = "6_final"
# The top's build folder (make's TOP)
top_build = "build/idf_top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/$final.odb"
gds = "$top_build/6_final.gds"

# Signals stop at M7, and the chip grid on M8 and M9 carries only the supplies.
[routing]
top_supply_layer = "M9"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/idf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idf_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"
