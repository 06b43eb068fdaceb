include = ["signoff/moonsnail_trg.limits.toml", "signoff/moonsnail_trg.sources.toml"]
design = "designs/moonsnail_trg.json"
patience = 4

[vars]
odb = "build/moonsnail_trg/6_final.odb"
partition_views = "build/track_partition/views"

[files]
synth = "build/moonsnail_trg/1_synth.v"
odb = "$odb"
gds = "build/moonsnail_trg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moonsnail_trg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moonsnail_trg_shift.sdc"]

# power of the top with its four partitions on the bench workload at the typical corner, 15% under release 1.0
[[goal]]
figure = "power_mw"
max = 150.0

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "track_partition"
lef = "$partition_views/track_partition.lef"
gds = "build/track_partition/6_final.gds"
lib = { slow = "$partition_views/track_partition_slow.lib", typical = "$partition_views/track_partition_typ.lib", fast = "$partition_views/track_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# reset pins into each domain's two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_trg_n", "rst_ro_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_trg_n", "rst_ro_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins reach the registers directly while scan shifts"

# four-phase handshakes: request and acknowledge through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["config_request_reg", "config_acknowledge_reg", "status_request_reg", "status_acknowledge_reg"]
reason = "request and acknowledge of the configuration and status exchanges"

# held data, copied only while the synchronized acknowledge says it is stable
[[crossing]]
scheme = "qualified"
from = ["config_hold*", "status_hold*"]
reason = "holding and snapshot registers load only when the acknowledge rises and stay unchanged until the next exchange"

# scan_en has no entry: the search holds it at 0 as the inserted scan
# enable in every mode, the functional mode bounds it from the pin, and the
# shift mode times it against clk_trg

[[allow]]
what = "constant_output"
names = ["trg_data[25]"]
reason = "the record's hypothesis field is five bits wide for up to 20 hypotheses, and with 12 its top bit is always 0"
