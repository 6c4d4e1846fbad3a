include = ["signoff/honolulu_tme.limits.toml", "signoff/honolulu_tme_common.toml"]
design = "designs/honolulu_tme.json"
patience = 3

[vars]
build = "build"
layout = "$build/honolulu_tme/results"
port = "$build/channel_port"

[files]
synth = "$build/honolulu_tme/synth/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
