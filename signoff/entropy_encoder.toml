include = ["signoff/entropy_encoder.limits.toml", "signoff/entropy_encoder.common.toml"]
design = "design.json"

[files]
synth = "build/synth/entropy_encoder/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"
