include = "signoff/vpu_12_common.toml"
name = "vpu-12"
