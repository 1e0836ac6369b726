include = "signoff/edt_lane.limits.toml"
design = "designs/edt_lane.json"
