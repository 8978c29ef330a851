# Sign-off of the search partition
include = "signoff/idf_core.limits.toml"
design = "designs/idf_core.json"

# The final database, or the routed one for the extraction that the ECO stage reads
[vars]
final = "6_final"
# The partition's build folder (make's CORE)
core_build = "build/idf_core"

[files]
synth = "$core_build/1_synth.v"
odb = "$core_build/$final.odb"
gds = "$core_build/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# The partition is tested where it stands, in the top's bench, which also needs the top's banks.
[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/idf_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/idf_core_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after placement"

# Port budgets, version 2 (constraints/idf_core_budget_v2.sdc)
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.58]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.66]
output_ns = [0.0, 0.66]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.43]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Inputs that no output depends on
[[allow]]
what = "unread_input"
names = ["cand_data[43]"]
reason = "the top bit of the direction code only gives the sign of (lx, ly), which flips gl, and fusion uses gl squared; the search takes its direction from the mapped segment"

[[allow]]
what = "unread_input"
names = ["cand_data[90]", "cand_data[91]", "cand_data[92]", "cand_data[93]", "cand_data[94]", "cand_data[95]"]
reason = "bits above the band field of a candidate are unused and sent as zero"

[[allow]]
what = "unread_input"
names = ["tile_in_last"]
reason = "the router sends every tile as exactly 256 beats, so the partition counts beats and needs no last flag"
