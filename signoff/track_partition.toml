include = ["signoff/track_partition.limits.toml", "signoff/track_partition.sources.toml"]
design = "designs/track_partition.json"
patience = 2

[vars]
odb = "build/track_partition/6_final.odb"

[files]
synth = "build/track_partition/1_synth.v"
odb = "$odb"
gds = "build/track_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_partition_shift.sdc"]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

# power on the bench workload at the typical corner, 15% under release 1.0
[[goal]]
figure = "power_mw"
max = 31.0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the top's memory, needed only by the bench that tests the partition in place
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The top drives the partition's reset and write ports only through its own reset pipe, so
# this bench drives them directly: writes across the reset release and resets of one to five
# edges in a read.
[[extra_bench]]
top = "track_partition_tb"
files = ["model/trg_model_pkg.sv", "tb/track_partition_tb.sv"]
plusargs = ["+test=resets"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"
