include = "signoff/vpu_eco1_common.toml"
name = "vpu-eco1"
