include = ["signoff/vertex_finder.limits.toml", "signoff/vertex_finder.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vertex_finder/1_synth.v"
odb = "build/vertex_finder/6_final.odb"
gds = "build/vertex_finder/6_final.gds"

# PLATFORM
# The flow derives the stack cut at M7 from the kit at build time. The
# technology LEF is the kit's without the layers and vias above M7.
[platform]
lef = [
  "build/vertex_finder/platform/lef/asap7_tech_1x_201209.lef",
  "build/vertex_finder/platform/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/vertex_finder/platform/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/vertex_finder/platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/vertex_finder/platform/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/vertex_finder/platform/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/vertex_finder/platform/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vertex_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vertex_finder.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_apb.request", "u_config_core.acknowledge", "u_config_core.config_wanted", "u_status_core.request", "u_status_apb.acknowledge"]
reason = "request and acknowledge levels of the configuration and status handshakes, and the core's request for the configuration after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_config_apb.transfer_config", "u_status_core.status_events", "u_status_core.status_dropped", "u_status_core.status_split"]
reason = "data words held stable while their request is high and captured once the synchronized request is seen"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after global placement"

# PORTS THAT THE FUNCTION DOES NOT USE
[[allow]]
what = "constant_output"
names = ["vertex_data[0]", "vertex_data[1]", "vertex_data[2]", "vertex_data[3]"]
reason = "bits 3:0 of the vertex word are 0 (specification, Data formats: Vertex word)"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the APB protection signals are ignored (interface description, Ports)"

[[allow]]
what = "unread_input"
names = ["track_a_data[0]", "track_a_data[1]", "track_a_data[2]", "track_a_data[3]", "track_a_data[4]",
         "track_a_data[5]", "track_a_data[6]", "track_a_data[7]", "track_a_data[8]", "track_a_data[9]",
         "track_b_data[0]", "track_b_data[1]", "track_b_data[2]", "track_b_data[3]", "track_b_data[4]",
         "track_b_data[5]", "track_b_data[6]", "track_b_data[7]", "track_b_data[8]", "track_b_data[9]"]
reason = "bits 5:0 of the track word are ignored, and the vote's weight is weight[pt >> 4], so bits 9:6, the low four bits of pt, are never read (specification, Data formats: Track word, and Event processing: Ingest and vote)"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[31]"]
reason = "no register field holds bit 31: the highest written bit is bit 30, the top of weight[4i+3] in WEIGHTi (interface description, Registers)"

# VOTES AT THE SWAP
# The bench reads the ports alone, so it also holds in mutant runs, where the
# design is flattened and its internal names are gone.
[[extra_bench]]
top = "vote_swap_tb"
files = ["tb/vote_swap_tb.sv"]

# STATUS AFTER BOTH RESETS
# The design's bench with a case of its own, since the design's twelve runs
# are all taken: an APB reset and then a core reset, with no event between,
# must leave EVENTS, DROPPED and SPLIT at 0. It reads the ports alone.
[[extra_bench]]
top = "vertex_finder_tb"
files = ["tb/vertex_finder_tb.sv"]
plusargs = ["+test=reset_status"]

# RELEASE 1.2 GOALS
# Power on the workload bench at TT, with each register-file port clocked
# only in the cycles that use it (specification, Power). The cycle counts
# of release 1.1 (635 an event, 104 an iteration) must not grow.
[[goal]]
figure = "power_mw"
max = 90

[[goal]]
figure = "bench_event_cycles"
max = 635

[[goal]]
figure = "bench_max_iteration_cycles"
max = 104
