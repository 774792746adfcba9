# ===========================================================================
# syncache.toml : top-level sign-off
# ===========================================================================

include = ["signoff/syncache.limits.toml", "signoff/syncache.bumps.toml"]

# The top is judged with the late change in every shard
design  = "design_eco.json"

[files]
synth = "build/syncache/synth/syncache.v"
def   = "build/syncache/finish.def"
gds   = "build/syncache/syncache.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/syncache.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/syncache.sdc"]
vars = { SDC_MODE = "shift" }

# SRAM macros inside the shards, with the project's own models
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Hardened shard with the late change, eight instances
[[macro]]
name   = "syncache_shard"
lef    = "build/syncache_shard_eco/views/syncache_shard.lef"
gds    = "build/syncache_shard_eco/syncache_shard.gds"
report = "build/signoff/syncache_shard_eco/report.json"

[macro.lib]
slow    = "build/syncache_shard_eco/views/syncache_shard_slow.lib"
typical = "build/syncache_shard_eco/views/syncache_shard_typical.lib"
fast    = "build/syncache_shard_eco/views/syncache_shard_fast.lib"

# Scan ports have 4 ns outside the die in shift. In func, where scan_en
# and scan_mode are held at 0, the scan data ports keep the parser link's
# budget.
[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Shift keeps the functional port budgets
[[timing.port]]
name      = ["rx_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["promo_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["synack_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched by location after global placement"

# Reserved and unused fields of the links (interface, sections 3.1 and 3.2):
# the descriptor's TSecr and reserved bits are ignored, and the reserved
# bits of the record and the request are driven to 0.
[[allow]]
what   = "unread_input"
names  = [
    "rx_data[256]", "rx_data[257]", "rx_data[258]", "rx_data[259]", "rx_data[260]", "rx_data[261]", "rx_data[262]", "rx_data[263]",
    "rx_data[264]", "rx_data[265]", "rx_data[266]", "rx_data[267]", "rx_data[268]", "rx_data[269]", "rx_data[270]", "rx_data[271]",
    "rx_data[272]", "rx_data[273]", "rx_data[274]", "rx_data[275]", "rx_data[276]", "rx_data[277]", "rx_data[278]", "rx_data[279]",
    "rx_data[280]", "rx_data[281]", "rx_data[282]", "rx_data[283]", "rx_data[284]", "rx_data[285]", "rx_data[286]", "rx_data[287]",
    "rx_data[311]", "rx_data[312]", "rx_data[313]", "rx_data[314]", "rx_data[315]", "rx_data[316]", "rx_data[317]", "rx_data[318]",
    "rx_data[319]", "rx_data[320]", "rx_data[321]", "rx_data[322]", "rx_data[323]", "rx_data[324]", "rx_data[325]", "rx_data[326]",
    "rx_data[327]", "rx_data[328]", "rx_data[329]", "rx_data[330]", "rx_data[331]", "rx_data[332]", "rx_data[333]", "rx_data[334]",
    "rx_data[335]", "rx_data[336]", "rx_data[337]", "rx_data[338]", "rx_data[339]", "rx_data[340]", "rx_data[341]", "rx_data[342]",
    "rx_data[343]", "rx_data[344]", "rx_data[345]", "rx_data[346]", "rx_data[347]", "rx_data[348]", "rx_data[349]", "rx_data[350]",
    "rx_data[351]", "rx_data[352]", "rx_data[353]", "rx_data[354]", "rx_data[355]", "rx_data[356]", "rx_data[357]", "rx_data[358]",
    "rx_data[359]", "rx_data[360]", "rx_data[361]", "rx_data[362]", "rx_data[363]", "rx_data[364]", "rx_data[365]", "rx_data[366]",
    "rx_data[367]", "rx_data[368]", "rx_data[369]", "rx_data[370]", "rx_data[371]", "rx_data[372]", "rx_data[373]", "rx_data[374]",
    "rx_data[375]", "rx_data[376]", "rx_data[377]", "rx_data[378]", "rx_data[379]", "rx_data[380]", "rx_data[381]", "rx_data[382]",
    "rx_data[383]", "rx_data[384]", "rx_data[385]", "rx_data[386]", "rx_data[387]", "rx_data[388]", "rx_data[389]", "rx_data[390]",
    "rx_data[391]", "rx_data[392]", "rx_data[393]", "rx_data[394]", "rx_data[395]", "rx_data[396]", "rx_data[397]", "rx_data[398]",
    "rx_data[399]", "rx_data[400]", "rx_data[401]", "rx_data[402]", "rx_data[403]", "rx_data[404]", "rx_data[405]", "rx_data[406]",
    "rx_data[407]", "rx_data[408]", "rx_data[409]", "rx_data[410]", "rx_data[411]", "rx_data[412]", "rx_data[413]", "rx_data[414]",
    "rx_data[415]", "rx_data[416]", "rx_data[417]", "rx_data[418]", "rx_data[419]", "rx_data[420]", "rx_data[421]", "rx_data[422]",
    "rx_data[423]", "rx_data[424]", "rx_data[425]", "rx_data[426]", "rx_data[427]", "rx_data[428]", "rx_data[429]", "rx_data[430]",
    "rx_data[431]", "rx_data[432]", "rx_data[433]", "rx_data[434]", "rx_data[435]", "rx_data[436]", "rx_data[437]", "rx_data[438]",
    "rx_data[439]", "rx_data[440]", "rx_data[441]", "rx_data[442]", "rx_data[443]", "rx_data[444]", "rx_data[445]", "rx_data[446]",
    "rx_data[447]", "rx_data[448]", "rx_data[449]", "rx_data[450]", "rx_data[451]", "rx_data[452]", "rx_data[453]", "rx_data[454]",
    "rx_data[455]", "rx_data[456]", "rx_data[457]", "rx_data[458]", "rx_data[459]", "rx_data[460]", "rx_data[461]", "rx_data[462]",
    "rx_data[463]", "rx_data[464]", "rx_data[465]", "rx_data[466]", "rx_data[467]", "rx_data[468]", "rx_data[469]", "rx_data[470]",
    "rx_data[471]", "rx_data[472]", "rx_data[473]", "rx_data[474]", "rx_data[475]", "rx_data[476]", "rx_data[477]", "rx_data[478]",
    "rx_data[479]", "rx_data[480]", "rx_data[481]", "rx_data[482]", "rx_data[483]", "rx_data[484]", "rx_data[485]", "rx_data[486]",
    "rx_data[487]", "rx_data[488]", "rx_data[489]", "rx_data[490]", "rx_data[491]", "rx_data[492]", "rx_data[493]", "rx_data[494]",
    "rx_data[495]", "rx_data[496]", "rx_data[497]", "rx_data[498]", "rx_data[499]", "rx_data[500]", "rx_data[501]", "rx_data[502]",
    "rx_data[503]", "rx_data[504]", "rx_data[505]", "rx_data[506]", "rx_data[507]", "rx_data[508]", "rx_data[509]", "rx_data[510]",
    "rx_data[511]",
]
reason = "TSecr (bits 287 to 256) and the reserved bits 511 to 311 of the parser descriptor are ignored by the interface's definition"

[[allow]]
what   = "constant_output"
names  = [
    "promo_data[292]", "promo_data[293]", "promo_data[294]", "promo_data[295]", "promo_data[296]", "promo_data[297]", "promo_data[298]", "promo_data[299]",
    "promo_data[300]", "promo_data[301]", "promo_data[302]", "promo_data[303]", "promo_data[304]", "promo_data[305]", "promo_data[306]", "promo_data[307]",
    "promo_data[308]", "promo_data[309]", "promo_data[310]", "promo_data[311]", "promo_data[312]", "promo_data[313]", "promo_data[314]", "promo_data[315]",
    "promo_data[316]", "promo_data[317]", "promo_data[318]", "promo_data[319]", "promo_data[320]", "promo_data[321]", "promo_data[322]", "promo_data[323]",
    "promo_data[324]", "promo_data[325]", "promo_data[326]", "promo_data[327]", "promo_data[328]", "promo_data[329]", "promo_data[330]", "promo_data[331]",
    "promo_data[332]", "promo_data[333]", "promo_data[334]", "promo_data[335]", "promo_data[336]", "promo_data[337]", "promo_data[338]", "promo_data[339]",
    "promo_data[340]", "promo_data[341]", "promo_data[342]", "promo_data[343]", "promo_data[344]", "promo_data[345]", "promo_data[346]", "promo_data[347]",
    "promo_data[348]", "promo_data[349]", "promo_data[350]", "promo_data[351]", "promo_data[352]", "promo_data[353]", "promo_data[354]", "promo_data[355]",
    "promo_data[356]", "promo_data[357]", "promo_data[358]", "promo_data[359]", "promo_data[360]", "promo_data[361]", "promo_data[362]", "promo_data[363]",
    "promo_data[364]", "promo_data[365]", "promo_data[366]", "promo_data[367]", "promo_data[368]", "promo_data[369]", "promo_data[370]", "promo_data[371]",
    "promo_data[372]", "promo_data[373]", "promo_data[374]", "promo_data[375]", "promo_data[376]", "promo_data[377]", "promo_data[378]", "promo_data[379]",
    "promo_data[380]", "promo_data[381]", "promo_data[382]", "promo_data[383]", "promo_data[384]", "promo_data[385]", "promo_data[386]", "promo_data[387]",
    "promo_data[388]", "promo_data[389]", "promo_data[390]", "promo_data[391]", "promo_data[392]", "promo_data[393]", "promo_data[394]", "promo_data[395]",
    "promo_data[396]", "promo_data[397]", "promo_data[398]", "promo_data[399]", "promo_data[400]", "promo_data[401]", "promo_data[402]", "promo_data[403]",
    "promo_data[404]", "promo_data[405]", "promo_data[406]", "promo_data[407]", "promo_data[408]", "promo_data[409]", "promo_data[410]", "promo_data[411]",
    "promo_data[412]", "promo_data[413]", "promo_data[414]", "promo_data[415]", "promo_data[416]", "promo_data[417]", "promo_data[418]", "promo_data[419]",
    "promo_data[420]", "promo_data[421]", "promo_data[422]", "promo_data[423]", "promo_data[424]", "promo_data[425]", "promo_data[426]", "promo_data[427]",
    "promo_data[428]", "promo_data[429]", "promo_data[430]", "promo_data[431]", "promo_data[432]", "promo_data[433]", "promo_data[434]", "promo_data[435]",
    "promo_data[436]", "promo_data[437]", "promo_data[438]", "promo_data[439]", "promo_data[440]", "promo_data[441]", "promo_data[442]", "promo_data[443]",
    "promo_data[444]", "promo_data[445]", "promo_data[446]", "promo_data[447]", "promo_data[448]", "promo_data[449]", "promo_data[450]", "promo_data[451]",
    "promo_data[452]", "promo_data[453]", "promo_data[454]", "promo_data[455]", "promo_data[456]", "promo_data[457]", "promo_data[458]", "promo_data[459]",
    "promo_data[460]", "promo_data[461]", "promo_data[462]", "promo_data[463]", "promo_data[464]", "promo_data[465]", "promo_data[466]", "promo_data[467]",
    "promo_data[468]", "promo_data[469]", "promo_data[470]", "promo_data[471]", "promo_data[472]", "promo_data[473]", "promo_data[474]", "promo_data[475]",
    "promo_data[476]", "promo_data[477]", "promo_data[478]", "promo_data[479]", "promo_data[480]", "promo_data[481]", "promo_data[482]", "promo_data[483]",
    "promo_data[484]", "promo_data[485]", "promo_data[486]", "promo_data[487]", "promo_data[488]", "promo_data[489]", "promo_data[490]", "promo_data[491]",
    "promo_data[492]", "promo_data[493]", "promo_data[494]", "promo_data[495]", "promo_data[496]", "promo_data[497]", "promo_data[498]", "promo_data[499]",
    "promo_data[500]", "promo_data[501]", "promo_data[502]", "promo_data[503]", "promo_data[504]", "promo_data[505]", "promo_data[506]", "promo_data[507]",
    "promo_data[508]", "promo_data[509]", "promo_data[510]", "promo_data[511]", "synack_data[292]", "synack_data[293]", "synack_data[294]", "synack_data[295]",
    "synack_data[296]", "synack_data[297]", "synack_data[298]", "synack_data[299]", "synack_data[300]", "synack_data[301]", "synack_data[302]", "synack_data[303]",
    "synack_data[304]", "synack_data[305]", "synack_data[306]", "synack_data[307]", "synack_data[308]", "synack_data[309]", "synack_data[310]", "synack_data[311]",
    "synack_data[312]", "synack_data[313]", "synack_data[314]", "synack_data[315]", "synack_data[316]", "synack_data[317]", "synack_data[318]", "synack_data[319]",
    "synack_data[320]", "synack_data[321]", "synack_data[322]", "synack_data[323]", "synack_data[324]", "synack_data[325]", "synack_data[326]", "synack_data[327]",
    "synack_data[328]", "synack_data[329]", "synack_data[330]", "synack_data[331]", "synack_data[332]", "synack_data[333]", "synack_data[334]", "synack_data[335]",
    "synack_data[336]", "synack_data[337]", "synack_data[338]", "synack_data[339]", "synack_data[340]", "synack_data[341]", "synack_data[342]", "synack_data[343]",
    "synack_data[344]", "synack_data[345]", "synack_data[346]", "synack_data[347]", "synack_data[348]", "synack_data[349]", "synack_data[350]", "synack_data[351]",
    "synack_data[352]", "synack_data[353]", "synack_data[354]", "synack_data[355]", "synack_data[356]", "synack_data[357]", "synack_data[358]", "synack_data[359]",
    "synack_data[360]", "synack_data[361]", "synack_data[362]", "synack_data[363]", "synack_data[364]", "synack_data[365]", "synack_data[366]", "synack_data[367]",
    "synack_data[368]", "synack_data[369]", "synack_data[370]", "synack_data[371]", "synack_data[372]", "synack_data[373]", "synack_data[374]", "synack_data[375]",
    "synack_data[376]", "synack_data[377]", "synack_data[378]", "synack_data[379]", "synack_data[380]", "synack_data[381]", "synack_data[382]", "synack_data[383]",
    "synack_data[384]", "synack_data[385]", "synack_data[386]", "synack_data[387]", "synack_data[388]", "synack_data[389]", "synack_data[390]", "synack_data[391]",
    "synack_data[392]", "synack_data[393]", "synack_data[394]", "synack_data[395]", "synack_data[396]", "synack_data[397]", "synack_data[398]", "synack_data[399]",
    "synack_data[400]", "synack_data[401]", "synack_data[402]", "synack_data[403]", "synack_data[404]", "synack_data[405]", "synack_data[406]", "synack_data[407]",
    "synack_data[408]", "synack_data[409]", "synack_data[410]", "synack_data[411]", "synack_data[412]", "synack_data[413]", "synack_data[414]", "synack_data[415]",
    "synack_data[416]", "synack_data[417]", "synack_data[418]", "synack_data[419]", "synack_data[420]", "synack_data[421]", "synack_data[422]", "synack_data[423]",
    "synack_data[424]", "synack_data[425]", "synack_data[426]", "synack_data[427]", "synack_data[428]", "synack_data[429]", "synack_data[430]", "synack_data[431]",
    "synack_data[432]", "synack_data[433]", "synack_data[434]", "synack_data[435]", "synack_data[436]", "synack_data[437]", "synack_data[438]", "synack_data[439]",
    "synack_data[440]", "synack_data[441]", "synack_data[442]", "synack_data[443]", "synack_data[444]", "synack_data[445]", "synack_data[446]", "synack_data[447]",
    "synack_data[448]", "synack_data[449]", "synack_data[450]", "synack_data[451]", "synack_data[452]", "synack_data[453]", "synack_data[454]", "synack_data[455]",
    "synack_data[456]", "synack_data[457]", "synack_data[458]", "synack_data[459]", "synack_data[460]", "synack_data[461]", "synack_data[462]", "synack_data[463]",
    "synack_data[464]", "synack_data[465]", "synack_data[466]", "synack_data[467]", "synack_data[468]", "synack_data[469]", "synack_data[470]", "synack_data[471]",
    "synack_data[472]", "synack_data[473]", "synack_data[474]", "synack_data[475]", "synack_data[476]", "synack_data[477]", "synack_data[478]", "synack_data[479]",
    "synack_data[480]", "synack_data[481]", "synack_data[482]", "synack_data[483]", "synack_data[484]", "synack_data[485]", "synack_data[486]", "synack_data[487]",
    "synack_data[488]", "synack_data[489]", "synack_data[490]", "synack_data[491]", "synack_data[492]", "synack_data[493]", "synack_data[494]", "synack_data[495]",
    "synack_data[496]", "synack_data[497]", "synack_data[498]", "synack_data[499]", "synack_data[500]", "synack_data[501]", "synack_data[502]", "synack_data[503]",
    "synack_data[504]", "synack_data[505]", "synack_data[506]", "synack_data[507]", "synack_data[508]", "synack_data[509]", "synack_data[510]", "synack_data[511]",
]
reason = "bits 511 to 292 of the promotion record and of the SYN-ACK request are reserved and driven to 0 by the interface's definition"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode holds every synchronized reset inactive during shift"

# Level signals through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.enable*", "u_apb.counter_request*"]
reason = "ENABLE and the counter read request toggle, each held until the core answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.active*", "u_control.idle*", "u_control.copy_used*", "u_core_reset.delayed_second*", "u_counters.acknowledge*"]
reason = "core status, the use of a copy and the counter read acknowledge, each held until APB has seen it"

# Words held while a synchronized signal qualifies them
[[crossing]]
scheme = "qualified"
from   = ["u_apb.config_word*value*", "u_apb.rto*", "u_apb.retx_limit*", "u_apb.dirty*"]
reason = "configuration held by APB while ENABLE is 1, copied through a clock gate that the synchronized enable opens"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.counter_index*"]
reason = "counter index held by APB while its request is open, loaded when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot*"]
reason = "snapshot loaded with the acknowledge toggle and read by APB only after the synchronized acknowledge"
