# The top's layout for the kit's extra DRC rules alone (`make drc-extra`, with --only drc),
# which signoff/profiler.toml leaves out as a release does. The files and macros are
# signoff/profiler.toml's.
include = "signoff/profiler.limits.toml"
design = "design.json"
patience = 4
[vars]
variant = "eco2"
[files]
synth = "build/profiler/results/ihp-sg13g2/profiler/base/1_synth.v"
odb = "build/profiler/results/ihp-sg13g2/profiler/$variant/6_final.odb"
gds = "build/profiler/results/ihp-sg13g2/profiler/$variant/6_final.gds"
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
gds = "build/lane/views/lane.gds"
lib = { slow = "build/lane/views/lane_slow.lib", typical = "build/lane/views/lane_typ.lib", fast = "build/lane/views/lane_fast.lib" }
[decks]
extra_rules = true
